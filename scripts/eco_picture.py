# Picture of the area that a functional ECO changed, drawn with KLayout from the ECO's final DEF.
#   klayout -zz -rd eco=eco1 -rd eco_def=ECO.def -rd frozen_def=FROZEN.def -rd log=eco1.log -rd outfile=PNG \
#     -r scripts/eco_picture.py
# The log of the ECO stage names the cells that it added ("eco1 added:" or the eco1_ prefix), the cells that
# it removed ("eco1 removed:") and the nets that it routed again ("eco1 rerouted:"), for ECO 1. The window is the box of
# the added and removed cells with a margin, made square; longer wires are cut at its edge. Drawn: every cell outline in the window, the added cells,
# the outlines of the removed cells taken from the frozen DEF, the rerouted nets' wires by layer, and the
# other nets' wires in grey. Fill and filler cells are left out.
import os
import re
import sys
import pya

for name in ["eco", "eco_def", "frozen_def", "log", "outfile"]:
    if name not in globals():
        sys.exit("eco_picture: -rd %s is missing" % name)

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
macros = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_1024x16_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]
margin_um = float(globals().get("margin", "12"))

# what the stage changed
rerouted = []
removed = []
added = []
with open(log) as handle:
    for line in handle:
        match = re.match(eco + r" (rerouted|removed|added): (\S+)", line)
        if match:
            {"rerouted": rerouted, "removed": removed, "added": added}[match.group(1)].append(match.group(2))
if not rerouted:
    sys.exit("eco_picture: no '%s rerouted:' line in %s" % (eco, log))

# outlines of the removed cells in the frozen DEF: component lines only, so the file is read as text
def component_boxes(def_file, names):
    wanted = set(names)
    found = {}
    with open(def_file) as handle:
        in_components = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if match and match.group(1).replace("\\", "") in wanted:
                    found[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return found

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "sg13g2_tech.lef"),
    os.path.join(platform, "sg13g2_stdcell.lef"),
    os.path.join(platform, "sg13g2_io.lef"),
    os.path.join(platform, "bondpad_70x70.lef"),
] + [os.path.join(sram, name + ".lef") for name in macros]
config.produce_routing = True
config.produce_special_routing = False
config.produce_cell_outlines = True
config.net_property_name = "net"
config.instance_property_name = "name"

source = pya.Layout()
source.read(eco_def, options)
top = source.top_cell()
dbu = source.dbu

# cell sizes from the LEF masters that the DEF read in
def master_box(master, x, y):
    cell = source.cell(master)
    if cell is None:
        sys.exit("eco_picture: master %s of a removed cell is not in the libraries" % master)
    box = cell.bbox()
    return pya.Box(x, y, x + box.width(), y + box.height())

# DEF coordinates are in the DEF's own units
def_units = None
with open(frozen_def) as handle:
    for line in handle:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            def_units = int(match.group(1))
            break
if def_units is None:
    sys.exit("eco_picture: no UNITS line in %s" % frozen_def)

removed_boxes = []
frozen_components = component_boxes(frozen_def, removed)
for name in removed:
    if name not in frozen_components:
        sys.exit("eco_picture: removed cell %s is not in %s" % (name, frozen_def))
    master, x, y = frozen_components[name]
    removed_boxes.append((name, master_box(master, round(x / def_units / dbu), round(y / def_units / dbu))))

# routing layers and the shapes of each rerouted net
routing = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
routing_layers = {}
for index in source.layer_indexes():
    info = source.get_info(index)
    base = (info.name or "").split(".")[0]
    if base in routing or base.startswith("Via"):
        routing_layers.setdefault(base, []).append(index)

net_cache = {}

def net_of(prop_id):
    if prop_id == 0:
        return None
    if prop_id not in net_cache:
        net_cache[prop_id] = None
        for key, value in source.properties(prop_id):
            if str(key) == "net":
                net_cache[prop_id] = str(value)
    return net_cache[prop_id]

net_set = set(rerouted)
extent = pya.Box()
for base, indexes in routing_layers.items():
    for index in indexes:
        for shape in top.shapes(index).each():
            if net_of(shape.prop_id) in net_set:
                extent += shape.bbox()
added_boxes = []
for instance in top.each_inst():
    inst_name = instance.property("name")
    inst_name = None if inst_name is None else str(inst_name)
    if inst_name is not None and (inst_name in added or inst_name.startswith(eco + "_")):
        added_boxes.append((inst_name, instance.bbox()))
if extent.empty():
    sys.exit("eco_picture: the rerouted nets have no wire in %s" % eco_def)
if not added_boxes and not removed_boxes:
    sys.exit("eco_picture: no added or removed cell found")

# a square window around the added and removed cells; longer rerouted wires are cut at its edge
window = pya.Box()
for name, box in added_boxes + removed_boxes:
    window += box
window = window.enlarged(int(margin_um / dbu), int(margin_um / dbu))
side = max(window.width(), window.height())
centre = window.center()
window = pya.Box(centre.x - side // 2, centre.y - side // 2, centre.x + side // 2, centre.y + side // 2)

picture = pya.Layout()
picture.dbu = dbu
picture_top = picture.create_cell("picture")
colours = {
    "Metal1": "#1f77b4", "Metal2": "#d62728", "Metal3": "#2ca02c", "Metal4": "#9467bd", "Metal5": "#ff7f0e",
    "TopMetal1": "#8c564b",
}
groups = [("window", "#ffffff", "#808080", 1), ("cells", "#f0f0f0", "#b0b0b0", 0),
          ("other", "#dcdcdc", "#dcdcdc", 0), ("removed", "#ffffff", "#000000", 5), ("added", "#ffd54f", "#c62828", 0)]
groups += [(base, colours[base], colours[base], 0) for base in routing]
groups += [("vias", "#000000", "#000000", 0)]
layer_of = {}
for number, (name, fill, frame, pattern) in enumerate(groups):
    layer_of[name] = picture.layer(number + 1, 0)
picture_top.shapes(layer_of["window"]).insert(window)

for instance in top.each_inst():
    box = instance.bbox()
    if not box.touches(window):
        continue
    master = instance.cell.name
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    picture_top.shapes(layer_of["cells"]).insert(box & window)
for name, box in added_boxes:
    picture_top.shapes(layer_of["added"]).insert(box)
for name, box in removed_boxes:
    picture_top.shapes(layer_of["removed"]).insert(box)

counts = {}
for base, indexes in routing_layers.items():
    for index in indexes:
        for shape in top.shapes(index).each_touching(window):
            value = net_of(shape.prop_id)
            target = "other"
            if value is not None and value in net_set:
                target = "vias" if base.startswith("Via") else base
                counts[value] = counts.get(value, 0) + 1
            elif base.startswith("Via"):
                continue
            picture_top.shapes(layer_of[target]).insert(shape.bbox() & window)

missing = [net for net in rerouted if net not in counts]
print("eco_picture: window %.1f x %.1f um at (%.1f, %.1f), %d added and %d removed cells, %d of %d rerouted nets drawn"
      % (window.width() * dbu, window.height() * dbu, window.left * dbu, window.bottom * dbu,
         len(added_boxes), len(removed_boxes), len(counts), len(rerouted)))
print("eco_picture: the rerouted nets' wires span %.1f x %.1f um from (%.1f, %.1f)"
      % (extent.width() * dbu, extent.height() * dbu, extent.left * dbu, extent.bottom * dbu))
if missing:
    print("eco_picture: nets without a wire in the window: " + ", ".join(missing))

picture_file = outfile + ".gds"
picture.write(picture_file)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(picture_file, False)
view.clear_layers()
for name, fill, frame, pattern in groups:
    properties = pya.LayerPropertiesNode()
    properties.source_layer = picture.get_info(layer_of[name]).layer
    properties.source_datatype = 0
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 2 if name in ("added", "removed") else 1
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu))
view.save_image(outfile, 1000, 1000)
os.remove(picture_file)
