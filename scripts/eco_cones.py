#!/usr/bin/env python3
import argparse
import json
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Leaves are simulated in chunks of different bias, so that wide AND and OR terms also toggle. A chunk
# takes the AND (or the OR) of that many random words, so a bit is set with 2**-n (or 1 - 2**-n).
CHUNK = 512
# the gate with both inputs inverted
TWINS = {"sg13g2_or2_1": "sg13g2_nand2_1", "sg13g2_nand2_1": "sg13g2_or2_1", "sg13g2_nor2_1": "sg13g2_and2_1",
         "sg13g2_and2_1": "sg13g2_nor2_1", "sg13g2_xor2_1": "sg13g2_xor2_1", "sg13g2_xnor2_1": "sg13g2_xnor2_1"}
COMPLEMENTS = {"sg13g2_or2_1": "sg13g2_nor2_1", "sg13g2_nor2_1": "sg13g2_or2_1", "sg13g2_and2_1": "sg13g2_nand2_1",
               "sg13g2_nand2_1": "sg13g2_and2_1", "sg13g2_xor2_1": "sg13g2_xnor2_1", "sg13g2_xnor2_1": "sg13g2_xor2_1"}
BIASES = [("and", 1)] * 4 + [(kind, depth) for depth in (2, 3, 5, 7) for kind in ("and", "or")]
WIDTH = CHUNK * len(BIASES)
MASK = (1 << WIDTH) - 1


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def read_liberty(path):
    cells = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
        tristate = "three_state" in body
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
        if sequential or tristate or len(outputs) != 1 or pins[outputs[0]][1] is None:
            continue
        function = pins[outputs[0]][1]
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b1\b", "MASK", expression)
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        cells[name] = {"output": outputs[0], "inputs": inputs, "function": function,
                       "code": compile(f"({expression}) & MASK", name, "eval")}
    return cells


def read_netlist(path, liberties, work):
    output = Path(work) / (Path(path).stem + ".json")
    script = "".join(f"read_liberty -lib {lib}; " for lib in liberties)
    script += f"read_verilog {path}; hierarchy -top hodonin_roc; write_json {output}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    design = json.loads(output.read_text())
    return design["modules"]["hodonin_roc"]


class Netlist:
    def __init__(self, module, cells):
        self.cells = module["cells"]
        self.library = cells
        self.driver = {}
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                key = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                if port["direction"] == "input":
                    self.driver[bit] = ("port", key)
                else:
                    self.ports[key] = bit
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    self.driver[bit] = ("cell", name, pin, index, len(bits))

    def is_logic(self, name):
        return self.cells[name]["type"] in self.library

    def is_buffer(self, name):
        return self.library[self.cells[name]["type"]]["function"] == "A"

    # every input of a register, latch, clock gate, pad or macro, and every output port
    def endpoints(self):
        found = {}
        for name, cell in self.cells.items():
            if self.is_logic(name):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "input":
                    continue
                for index, bit in enumerate(bits):
                    mterm = f"{pin}[{index}]" if len(bits) > 1 else pin
                    found[(register_base(name), mterm)] = (name, mterm, bit)
        for port, bit in self.ports.items():
            found[("port", port)] = ("port", port, bit)
        return found

    def leaf_key(self, bit):
        if bit in ("0", "1"):
            return ("const", bit)
        if bit in ("x", "z"):
            return ("const", "0")
        source = self.driver.get(bit)
        if source is None:
            return ("undriven", bit)
        if source[0] == "port":
            return source
        _, name, pin, index, width = source
        if self.is_logic(name):
            return None
        return ("pin", register_base(name), f"{pin}[{index}]" if width > 1 else pin)

    def inputs(self, name):
        cell = self.cells[name]
        return {pin: cell["connections"][pin][0] for pin in self.library[cell["type"]]["inputs"]}

    # random simulation value and structural hash of each net, leaves alike in both netlists
    def evaluate(self, leaf_values):
        value = {}
        shape = {}
        for start in list(self.driver) + [bit for bits in self.ports.values() for bit in [bits]]:
            stack = [start]
            while stack:
                bit = stack[-1]
                if bit in value:
                    stack.pop()
                    continue
                key = self.leaf_key(bit)
                if key is not None:
                    if key[0] == "const":
                        value[bit] = MASK if key[1] == "1" else 0
                    else:
                        value[bit] = leaf_values(key)
                    shape[bit] = hash(key)
                    stack.pop()
                    continue
                name = self.driver[bit][1]
                pending = [net for net in self.inputs(name).values() if net not in value]
                if pending:
                    stack.extend(pending)
                    continue
                cell = self.library[self.cells[name]["type"]]
                arguments = {pin: value[net] for pin, net in self.inputs(name).items()}
                arguments["MASK"] = MASK
                value[bit] = eval(cell["code"], {}, arguments)
                if self.is_buffer(name):
                    shape[bit] = shape[self.inputs(name)["A"]]
                else:
                    shape[bit] = hash((re.sub(r"_\d+$", "", self.cells[name]["type"]),
                                       tuple(sorted((pin, shape[net]) for pin, net in self.inputs(name).items()))))
                stack.pop()
        return value, shape


def leaf_source(seed):
    cache = {}

    def values(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            word = 0
            for index, (kind, depth) in enumerate(BIASES):
                chunk = generator.getrandbits(CHUNK)
                for _ in range(depth - 1):
                    if kind == "and":
                        chunk &= generator.getrandbits(CHUNK)
                    else:
                        chunk |= generator.getrandbits(CHUNK)
                word |= chunk << (index * CHUNK)
            cache[key] = word
        return cache[key]
    return values


def cone_bits(netlist, bits):
    seen = set()
    stack = list(bits)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        source = netlist.driver.get(bit)
        if source and source[0] == "cell" and netlist.is_logic(source[1]):
            stack.extend(netlist.inputs(source[1]).values())
    return seen


# A register output of the frozen cones is replaced, inside the changed cones only, by a two-input gate
# of it and another register output of the changed cones. The gate (or its complement) feeds every pin
# of those cones that reads the register output (or its complement) through buffers and inverters, so
# the cells in between stay. Every endpoint that the change reaches is simulated again: the changed
# ones must take their new response and all others keep theirs.
def rectify(frozen, frozen_value, frozen_ends, targets, support, library):
    loads = {}
    for name in frozen.cells:
        if frozen.is_logic(name):
            for pin, bit in frozen.inputs(name).items():
                loads.setdefault(bit, []).append((name, pin))
    ends_by_bit = {}
    for key, (name, mterm, bit) in frozen_ends.items():
        ends_by_bit.setdefault(bit, []).append(key)

    order = {}
    for start in frozen.cells:
        if not frozen.is_logic(start) or start in order:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            pending = []
            for bit in frozen.inputs(name).values():
                source = frozen.driver.get(bit)
                if source and source[0] == "cell" and frozen.is_logic(source[1]) and source[1] not in order:
                    pending.append(source[1])
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if name not in order:
                order[name] = len(order)

    def output_bit(name):
        cell = frozen.cells[name]
        return cell["connections"][library[cell["type"]]["output"]][0]

    target_bits = {frozen_ends[key][2] for key in targets}
    cone = cone_bits(frozen, target_bits)
    gates = sorted(master for master, cell in library.items()
                   if master.endswith("_1") and len(cell["inputs"]) == 2 and not master.startswith("sg13g2_mux"))

    # buffered or inverted copies of a register output inside the changed cones, deepest first, so that
    # a new gate can take its inputs near the pins that it feeds
    def copies(bit):
        word = frozen_value[bit]
        found = []
        for copy in cone:
            source = frozen.driver.get(copy)
            if copy != bit and frozen_value[copy] in (word, word ^ MASK) and source and source[0] == "cell" \
                    and frozen.is_logic(source[1]):
                found.append((order[source[1]], source[1], source[2], frozen_value[copy] == word))
        return [(name, pin, plain) for _, name, pin, plain in sorted(found, reverse=True)]

    def trial(overrides):
        value = {}
        queue = sorted({name for name, _ in overrides}, key=order.get)
        pending = set(queue)
        while queue:
            name = queue.pop(0)
            pending.discard(name)
            arguments = {pin: overrides.get((name, pin), value.get(bit, frozen_value[bit]))
                         for pin, bit in frozen.inputs(name).items()}
            arguments["MASK"] = MASK
            bit = output_bit(name)
            result = eval(library[frozen.cells[name]["type"]]["code"], {}, arguments)
            if result == value.get(bit, frozen_value[bit]):
                continue
            value[bit] = result
            for load, _ in loads.get(bit, []):
                if load not in pending:
                    pending.add(load)
                    queue.append(load)
            queue.sort(key=order.get)
        reached = {}
        for bit, result in value.items():
            for key in ends_by_bit.get(bit, []):
                reached[key] = result
        if set(targets) - set(reached):
            return False
        return all(result == (targets[key] if key in targets else frozen_value[frozen_ends[key][2]])
                   for key, result in reached.items())

    for leaf_key, leaf_bit in support:
        if leaf_bit is None:
            continue
        true_word = frozen_value[leaf_bit]
        # pins of the changed cones that read the register output through buffers and inverters
        consumers = []
        for bit in cone:
            word = frozen_value[bit]
            if word not in (true_word, true_word ^ MASK):
                continue
            for name, pin in loads.get(bit, []):
                out = output_bit(name)
                if out in cone and frozen_value[out] not in (true_word, true_word ^ MASK):
                    consumers.append((name, pin, word == true_word))
        if not consumers:
            continue
        for other_key, other_bit in support:
            if other_key == leaf_key:
                continue
            other_word = frozen_value[other_bit] if other_bit is not None else None
            if other_word is None:
                continue
            for master in gates:
                first, second = library[master]["inputs"]
                for pins in ((first, second), (second, first)):
                    word = eval(library[master]["code"], {}, {pins[0]: true_word, pins[1]: other_word, "MASK": MASK})
                    if word in (true_word, true_word ^ MASK):
                        continue
                    overrides = {(name, pin): word if plain else word ^ MASK for name, pin, plain in consumers}
                    if trial(overrides):
                        return {"leaf": leaf_key, "support": other_key, "master": master, "pins": pins,
                                "consumers": consumers, "leaf_copies": copies(leaf_bit),
                                "support_copies": copies(other_bit)}
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesis netlist of the frozen design")
    parser.add_argument("--synth", required=True, help="synthesis netlist of the changed design")
    parser.add_argument("--inventory", required=True, help="instance and master of each cell in the database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--max-fanout", type=int, default=8, help="loads of one new gate at most")
    parser.add_argument("--rectify", action="store_true",
                        help="try one new two-input gate on a frozen net before copying changed cones")
    parser.add_argument("--skip", nargs="*", default=[],
                        help="registers whose cones an earlier ECO has already changed in the database")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = {}
    for path in arguments.liberty:
        library.update(read_liberty(path))
    with tempfile.TemporaryDirectory() as work:
        frozen = Netlist(read_netlist(arguments.frozen, arguments.liberty, work), library)
        changed = Netlist(read_netlist(arguments.synth, arguments.liberty, work), library)

    database = {}
    by_base = {}
    for line in Path(arguments.inventory).read_text().splitlines():
        name, master = line.split()
        plain = name.replace("\\", "")
        database[plain] = (name, master)
        by_base.setdefault(register_base(plain), []).append(name)

    leaves = leaf_source("hodonin")
    frozen_value, frozen_shape = frozen.evaluate(leaves)
    changed_value, changed_shape = changed.evaluate(leaves)

    frozen_ends = frozen.endpoints()
    changed_ends = changed.endpoints()
    added = sorted(set(changed_ends) - set(frozen_ends))
    removed = sorted(set(frozen_ends) - set(changed_ends))
    same_shape = 0
    same_value = 0
    differing = []
    skipped = []
    for key in sorted(set(changed_ends) & set(frozen_ends)):
        old_bit = frozen_ends[key][2]
        new_bit = changed_ends[key][2]
        if frozen_shape[old_bit] == changed_shape[new_bit]:
            same_shape += 1
        elif frozen_value[old_bit] == changed_value[new_bit]:
            same_value += 1
        elif key[0] in arguments.skip:
            skipped.append(key)
        else:
            differing.append(key)

    report = open(arguments.report, "w")
    print(f"endpoints {len(changed_ends)}: same structure {same_shape}, other structure and same response "
          f"{same_value}, different {len(differing) + len(skipped)}", file=report)
    for key in skipped:
        print(f"changed in the database already: {' '.join(key)}", file=report)
    unmatched = set(arguments.skip) - {key[0] for key in skipped}
    if unmatched:
        report.close()
        sys.exit(f"registers to skip whose cones do not differ: {' '.join(sorted(unmatched))}")
    for key in added:
        print(f"endpoint only in the changed netlist: {' '.join(key)}", file=report)
    for key in removed:
        print(f"endpoint only in the frozen netlist: {' '.join(key)}", file=report)
    if added or removed:
        report.close()
        sys.exit(f"registers or pins added or removed, which this stage does not handle: see {arguments.report}")

    # frozen nets that the database still has, by response, for reuse in the new cones
    def balanced(word):
        ones = bin(word).count("1")
        return WIDTH // 64 < ones < WIDTH - WIDTH // 64

    reusable = {}
    for bit, source in frozen.driver.items():
        word = frozen_value.get(bit)
        if word is None or not balanced(word):
            continue
        if source[0] == "cell" and frozen.is_logic(source[1]):
            name = source[1]
            if frozen.is_buffer(name) or name not in database:
                continue
            instance, master = database[name]
            if re.sub(r"_\d+$", "", master) != re.sub(r"_\d+$", "", frozen.cells[name]["type"]):
                continue
            reusable.setdefault(word, ("pin", instance, source[2]))

    cells = []
    pins = []
    made = {}
    counter = {"cell": 0, "net": 0}

    def reference(key):
        kind, base, mterm = key
        names = by_base.get(base, [])
        if len(names) != 1:
            sys.exit(f"{base}: {len(names)} cells of that name in the database")
        return ("pin", names[0], mterm)

    def build(bit):
        if bit in made:
            return made[bit]
        key = changed.leaf_key(bit)
        if key is not None:
            if key[0] == "const":
                made[bit] = ("const", key[1])
            elif key[0] == "pin":
                made[bit] = reference(key)
            else:
                sys.exit(f"cone reaches {key}, which the database cannot provide")
            return made[bit]
        name = changed.driver[bit][1]
        if changed.is_buffer(name):
            made[bit] = build(changed.inputs(name)["A"])
            return made[bit]
        word = changed_value[bit]
        if word in reusable:
            made[bit] = reusable[word]
            return made[bit]
        counter["net"] += 1
        net = ("new", f"{arguments.prefix}net_{counter['net']}")
        made[bit] = net
        counter["cell"] += 1
        instance = f"{arguments.prefix}{counter['cell']}"
        master = changed.cells[name]["type"]
        cells.append((instance, master))
        pins.append((instance, library[master]["output"], net))
        for pin, source in changed.inputs(name).items():
            pins.append((instance, pin, build(source)))
        return net

    endpoints = []
    rectified = set()
    if arguments.rectify:
        def direct(bit):
            key = changed.leaf_key(bit)
            if key is None and changed.is_buffer(changed.driver[bit][1]):
                return direct(changed.inputs(changed.driver[bit][1])["A"])
            return key is not None or changed_value[bit] in reusable

        rest = {key: changed_value[changed_ends[key][2]] for key in differing if not direct(changed_ends[key][2])}

        def leaf_keys(netlist, keys, ends):
            found = set()
            for bit in cone_bits(netlist, [ends[key][2] for key in keys]):
                key = netlist.leaf_key(bit)
                if key is not None and key[0] == "pin":
                    found.add(key)
            return found

        # frozen register outputs that read the same in both netlists
        frozen_pins = {frozen.leaf_key(bit): bit for bit in frozen.driver if frozen.leaf_key(bit)}
        support = [(key, frozen_pins.get(key)) for key in sorted(leaf_keys(changed, rest, changed_ends))]
        found = rectify(frozen, frozen_value, frozen_ends, rest, support, library) if rest else None
        if found:
            missing = sorted({name for name, _, _ in found["consumers"] if name not in database})
            if missing:
                print(f"rectification needs cells that the database lacks: {' '.join(missing)}", file=report)
                found = None
        # a copy of the wanted polarity that the database still holds
        def nearest(copies, plain):
            for name, pin, polarity in copies:
                if polarity == plain and name in database and re.sub(r"_\d+$", "", database[name][1]) == \
                        re.sub(r"_\d+$", "", frozen.cells[name]["type"]):
                    return ("pin", database[name][0], pin)
            return None

        if found:
            master = found["master"]
            # Both inputs come from copies of one polarity where the database has them, and inverted
            # inputs take the De Morgan twin of each gate. Otherwise the registers drive the gates.
            plain_inputs = [nearest(found["leaf_copies"], True), nearest(found["support_copies"], True)]
            inverted_inputs = [nearest(found["leaf_copies"], False), nearest(found["support_copies"], False)]
            inverted = False
            if None not in plain_inputs:
                inputs = plain_inputs
            elif None not in inverted_inputs and master in TWINS and COMPLEMENTS.get(master) in TWINS:
                inputs = inverted_inputs
                inverted = True
            else:
                inputs = [reference(found["leaf"]), reference(found["support"])]
            # one gate for each polarity, and a copy for each further group of loads over the fanout limit
            for plain in (True, False):
                group = [(name, pin) for name, pin, polarity in found["consumers"] if polarity == plain]
                copies_needed = -(-len(group) // arguments.max_fanout)
                for index in range(copies_needed):
                    counter["net"] += 1
                    net = ("new", f"{arguments.prefix}net_{counter['net']}")
                    counter["cell"] += 1
                    instance = f"{arguments.prefix}{counter['cell']}"
                    gate = master if plain else COMPLEMENTS.get(master)
                    if gate is None:
                        sys.exit(f"{master} has no complement in this stage's list")
                    if inverted:
                        gate = TWINS[gate]
                    cells.append((instance, gate))
                    pins.append((instance, library[gate]["output"], net))
                    pins.append((instance, found["pins"][0], inputs[0]))
                    pins.append((instance, found["pins"][1], inputs[1]))
                    for name, pin in group[index::copies_needed]:
                        endpoints.append((database[name][0], pin, net))
                        print(f"rectified pin: {database[name][0]}/{pin} from {instance}", file=report)
            print(f"rectified {len(rest)} endpoints with {master} of {' '.join(found['leaf'][1:])} and "
                  f"{' '.join(found['support'][1:])}, taken from {' '.join(inputs[0][1:])} and "
                  f"{' '.join(inputs[1][1:])}{' with both inputs inverted' if inverted else ''}", file=report)
            rectified = set(rest)

            # frozen synthesis cells that the moved pins leave without a load
            readers = {}
            for name, cell in frozen.cells.items():
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) == "input":
                        for bit in bits:
                            readers.setdefault(bit, set()).add((name, pin))
            for bit in frozen.ports.values():
                readers.setdefault(bit, set()).add(("port", bit))
            gone = {(name, pin) for name, pin, _ in found["consumers"]}
            dead = []
            queue = [frozen.inputs(name)[pin] for name, pin, _ in found["consumers"]]
            while queue:
                bit = queue.pop()
                source = frozen.driver.get(bit)
                if not source or source[0] != "cell" or not frozen.is_logic(source[1]) or source[1] in dead:
                    continue
                if all(reader in gone or reader[0] in dead for reader in readers.get(bit, ())):
                    dead.append(source[1])
                    queue.extend(frozen.inputs(source[1]).values())
            print(f"frozen synthesis cells left without a load: {len(dead)} {' '.join(sorted(dead))}", file=report)
        elif rest:
            print("no single gate rectifies the changed cones, which are copied", file=report)

    for key in differing:
        if key in rectified:
            target = reference(("pin",) + key)
            print(f"changed: {target[1]}/{key[1]}", file=report)
            continue
        name, mterm, bit = changed_ends[key]
        if key[0] == "port":
            sys.exit(f"output port {mterm} changes, which this stage does not handle")
        if mterm in ("CLK", "GATE"):
            sys.exit(f"the clock of {name} changes, which this stage does not handle")
        if changed.cells[name]["port_directions"].get(mterm.split("[")[0]) != "input":
            sys.exit(f"{name}/{mterm} is not an input")
        target = reference(("pin", register_base(name), mterm))
        endpoints.append((target[1], mterm, build(bit)))
        print(f"changed: {target[1]}/{mterm}", file=report)
    for instance, master in cells:
        print(f"added: {instance} {master}", file=report)
    print(f"cells added {len(cells)}, cone inputs reused {sum(1 for *_, ref in pins if ref[0] == 'pin')}", file=report)
    report.close()

    def quote(ref):
        return "{" + " ".join("{" + word + "}" for word in ref) + "}"

    with open(arguments.patch, "w") as stream:
        stream.write("set eco_cells {\n")
        for instance, master in cells:
            stream.write(f"  {{{instance} {master}}}\n")
        stream.write("}\nset eco_pins {\n")
        for instance, pin, ref in pins:
            stream.write(f"  {{{{{instance}}} {pin} {quote(ref)}}}\n")
        stream.write("}\nset eco_endpoints {\n")
        for instance, pin, ref in endpoints:
            stream.write(f"  {{{{{instance}}} {pin} {quote(ref)}}}\n")
        stream.write("}\n")


if __name__ == "__main__":
    main()
