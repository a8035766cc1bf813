import argparse
import os
import sys

import odb

SUPPLY_PADS = {
    "sg13g2_IOPadVdd": ("VDD", "core", "supply"),
    "sg13g2_IOPadVss": ("VSS", "core", "ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "I/O", "supply"),
    "sg13g2_IOPadIOVss": ("IOVSS", "I/O", "ground"),
}
SIGNAL_PADS = {"sg13g2_IOPadIn": "in", "sg13g2_IOPadOut30mA": "out"}
SUPPLY_PINS = ("vdd", "vss", "iovdd", "iovss")
SIDES = ("west", "south", "east", "north")
CORE_SUPPLY_PER_NET = 6
TEST_CONTROL = {
    "clk": "shift and capture clock",
    "test_mode": "test control, 1 in test mode",
    "scan_en": "test control, 1 to shift",
    "rst_n": "reset of every flip-flop, bypassing the synchronizers",
    "link_clk": "not used, its domain runs on clk",
    "spi_sclk": "not used, its domain runs on clk",
    "out_clk": "forwarded clk",
}
SCAN_CHAINS = 8
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate")


class PinoutError(Exception):
    pass


def microns(value, dbu):
    return value / dbu


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source(net):
    # buffers and hold delay cells are looked through
    while True:
        iterm = driver(net)
        if iterm is None or not iterm.getInst().getMaster().getName().startswith(PASS_THROUGH):
            return iterm
        net = iterm.getInst().findITerm("A").getNet()


def falling_edge(flop):
    net = flop.findITerm("CLK").getNet()
    falling = False
    while True:
        iterm = driver(net)
        if iterm is None:
            return falling
        master = iterm.getInst().getMaster().getName()
        if master.startswith("sg13g2_inv_"):
            falling = not falling
        elif not master.startswith("sg13g2_buf_"):
            return falling
        net = iterm.getInst().findITerm("A").getNet()


def read_pads(block, dbu):
    die = block.getDieArea()
    bond_pads = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("bondpad"):
            bond_pads[inst.getName()] = inst

    pads = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("sg13g2_IOPad"):
            continue
        if master not in SUPPLY_PADS and master not in SIGNAL_PADS:
            raise PinoutError(f"pad {inst.getName()} has an unknown cell {master}")
        bond = bond_pads.pop("IO_BOND_" + inst.getName(), None)
        if bond is None:
            raise PinoutError(f"pad {inst.getName()} has no bond pad")
        x, y = centre(inst.getBBox())
        distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        side = min(distances, key=distances.get)
        bond_x, bond_y = centre(bond.getBBox())
        pad = {
            "instance": inst,
            "cell": master,
            "side": side,
            "along": bond_y if side in ("west", "east") else bond_x,
            "x": microns(bond_x - die.xMin(), dbu),
            "y": microns(bond_y - die.yMin(), dbu),
            "bond": bond.getMaster().getName(),
        }
        if master in SUPPLY_PADS:
            net, domain, kind = SUPPLY_PADS[master]
            pad.update(signal=net, direction=kind, supply=domain, net=net)
        else:
            pad_net = inst.findITerm("pad").getNet()
            ports = [bterm.getName() for bterm in pad_net.getBTerms()] if pad_net else []
            if len(ports) != 1:
                raise PinoutError(f"pad {inst.getName()} reaches {len(ports)} ports")
            rails = []
            for pin in SUPPLY_PINS:
                rail = inst.findITerm(pin).getNet()
                rails.append(rail.getName() if rail else "open")
            pad.update(signal=ports[0], direction=SIGNAL_PADS[master], supply=", ".join(rails), net=None)
        pads.append(pad)
    if bond_pads:
        raise PinoutError(f"bond pads without a pad cell: {' '.join(sorted(bond_pads))}")

    ported = {pad["signal"] for pad in pads if pad["net"] is None}
    for bterm in block.getBTerms():
        if bterm.getSigType() == "SIGNAL" and bterm.getName() not in ported:
            raise PinoutError(f"port {bterm.getName()} has no pad")

    # numbering runs anticlockwise from the north end of the west side
    sequence = []
    for side in SIDES:
        members = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["along"])
        for order, pad in enumerate(members, 1):
            pad["order"] = order
        sequence += list(reversed(members)) if side in ("west", "north") else members
    for number, pad in enumerate(sequence, 1):
        pad["number"] = number
    return sequence


def trace_chains(block, pads):
    by_port = {pad["signal"]: pad for pad in pads if pad["net"] is None}
    test_mode = by_port["test_mode"]["instance"].findITerm("p2c")
    chains = []
    for name, pad in sorted(by_port.items()):
        if not name.startswith("out_data["):
            continue
        mux = source(pad["instance"].findITerm("c2p").getNet())
        if mux is None or not mux.getInst().getMaster().getName().startswith("sg13g2_mux2"):
            continue
        select = source(mux.getInst().findITerm("S").getNet())
        if select is None or select.getInst().getName() != test_mode.getInst().getName():
            raise PinoutError(f"the output mux of {name} is not selected by test_mode")

        flops = []
        lockups = 0
        iterm = source(mux.getInst().findITerm("A1").getNet())
        while iterm is not None:
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("sg13g2_sdf"):
                flops.append(inst)
                iterm = source(inst.findITerm("SCD").getNet())
            elif master.startswith("sg13g2_dllrq"):
                lockups += 1
                iterm = source(inst.findITerm("D").getNet())
            else:
                break
        if iterm is None or iterm.getMTerm().getName() != "p2c":
            raise PinoutError(f"the scan path into {name} does not start at an input pad")
        scan_in = next(bterm.getName() for bterm in iterm.getInst().findITerm("pad").getNet().getBTerms())

        # a falling-edge flop takes its bit half a period after the flop ahead, so it adds no shift cycle
        length = 0
        was_falling = False
        for flop in reversed(flops):
            falling = falling_edge(flop)
            if not falling or was_falling:
                length += 1
            was_falling = falling
        chains.append({"in": scan_in, "out": name, "flops": len(flops), "lockups": lockups, "length": length})
    chains.sort(key=lambda chain: int(chain["out"][9:-1]))
    for number, chain in enumerate(chains):
        chain["number"] = number
        by_port[chain["in"]]["test"] = f"scan in, chain {number}"
        by_port[chain["out"]]["test"] = f"scan out, chain {number}"
    for name, use in TEST_CONTROL.items():
        by_port[name]["test"] = use
    return chains


def read_keepout(block, dbu):
    core = block.getCoreArea()
    corners = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and box.xMax() == core.xMax() and box.yMax() == core.yMax():
            corners.append(box)
    if len(corners) != 1:
        raise PinoutError(f"{len(corners)} hard placement blockages at the north-east corner of the core")
    box = corners[0]
    return {
        "x": (box.xMin(), box.xMax()),
        "y": (box.yMin(), box.yMax()),
        "side": microns(box.xMax() - box.xMin(), dbu),
    }


def check_plan(pads, chains):
    results = []
    totals = {"VDD": 0, "VSS": 0}
    for side in SIDES:
        counts = {net: sum(1 for pad in pads if pad["side"] == side and pad["net"] == net) for net in totals}
        for net in totals:
            totals[net] += counts[net]
        results.append((min(counts.values()) >= 1, f"supply_pair/{side}",
                        f"{counts['VDD']} VDD and {counts['VSS']} VSS core pads, at least one of each required"))
    for net, count in totals.items():
        results.append((count == CORE_SUPPLY_PER_NET, f"core_{net.lower()}",
                        f"{count} {net} pads, {CORE_SUPPLY_PER_NET} required"))
    expected = [(f"port{number // 2}_data[{number % 2}]", f"out_data[{number}]") for number in range(SCAN_CHAINS)]
    found = [(chain["in"], chain["out"]) for chain in chains]
    results.append((found == expected, "scan_pads",
                    f"{len(chains)} chains, {SCAN_CHAINS} required, chain 2P+B from portP_data[B] to out_data[2P+B]"))
    return results


def span(values, dbu):
    return f"{microns(values[0], dbu):.2f} to {microns(values[1], dbu):.2f}"


def table(header, rows, title=None):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def literal(name):
    return f"``{name}``"


def write_document(path, odb_path, block, dbu, pads, chains, keepout, results):
    die = block.getDieArea()
    core = block.getCoreArea()
    die_x = microns(die.xMax() - die.xMin(), dbu)
    die_y = microns(die.yMax() - die.yMin(), dbu)
    bond = pads[0]["bond"]
    lines = [
        "Pinout",
        "======",
        "",
        f"This document is generated by ``scripts/pinout.py`` from ``{odb_path}``. It is",
        "regenerated from the final database of every layout and is not edited by hand.",
        "",
        f"The die of ``{block.getName()}`` is {die_x:.2f} um by {die_y:.2f} um, and its core spans",
        f"x {span((core.xMin() - die.xMin(), core.xMax() - die.xMin()), dbu)} um and "
        f"y {span((core.yMin() - die.yMin(), core.yMax() - die.yMin()), dbu)} um.",
        f"The ring holds {len(pads)} pads, each with a ``{bond}`` bond pad. Coordinates are those of",
        "the bond pad centre in microns from the south-west corner of the die, seen from",
        "above. Pads are numbered anticlockwise from the north end of the west side. The",
        "order on a side runs from the south end on the west and east sides and from the",
        "west end on the south and north sides. Every pad cell joins the four rails (VDD,",
        "VSS, IOVDD, IOVSS) by abutment, and the supply pads feed the rail that they name.",
        "",
        "Sides",
        "-----",
        "",
    ]

    kx0, kx1 = keepout["x"]
    ky0, ky1 = keepout["y"]
    rows = []
    for side in SIDES:
        members = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["number"])
        supplies = [f"{pad['net']} {pad['number']}" for pad in members if pad["net"]]
        positions = sorted(pad["along"] for pad in members)
        pitch = min(b - a for a, b in zip(positions, positions[1:])) if len(positions) > 1 else 0
        low, high = (ky0, ky1) if side in ("west", "east") else (kx0, kx1)
        facing = [str(pad["number"]) for pad in members if low <= pad["along"] <= high]
        borders = {"west": kx0 == core.xMin(), "south": ky0 == core.yMin(),
                   "east": kx1 == core.xMax(), "north": ky1 == core.yMax()}[side]
        rows.append([
            side,
            str(len(members)),
            str(sum(1 for pad in members if pad["net"] is None)),
            ", ".join(supplies) if supplies else "none",
            f"{microns(pitch, dbu):.2f}",
            ("pads " + ", ".join(facing) if facing else "no pad") if borders else "not adjacent",
        ])
    lines += table(["Side", "Pads", "Signal pads", "Supply pads (net and number)", "Minimum pitch (um)",
                    "Facing the keep-out"], rows)
    lines += [
        f"The keep-out is the {keepout['side']:.0f} um square at the north-east corner of the core, at",
        f"x {span((kx0 - die.xMin(), kx1 - die.xMin()), dbu)} um and y {span((ky0 - die.yMin(), ky1 - die.yMin()), dbu)} um.",
        "It borders the core ring on the north and east sides. The pads listed against it",
        "have their bond pad centre within its span along that side.",
        "",
        "Checks",
        "------",
        "",
        f"The core is fed by {CORE_SUPPLY_PER_NET} VDD and {CORE_SUPPLY_PER_NET} VSS pads, with at least one",
        "VDD and one VSS pad on each side, and the scan chains start and end at the pads",
        "that the Interface document assigns to them. The generator checks both on the",
        "database and writes this document only when every item passes.",
        "",
    ]
    lines += table(["Item", "Result", "Detail"], [[name, "pass" if ok else "fail", detail] for ok, name, detail in results])

    lines += ["Scan chains", "-----------", "",
              "The chains are traced in the netlist of the database from each test-mode",
              "output mux back to its input pad. Shift cycles count the scan flip-flops less",
              "those falling-edge flip-flops that follow a rising-edge one, which take their",
              "bit in the same cycle.", ""]
    lines += table(["Chain", "Scan in", "Scan out", "Scan flip-flops", "Lockup latches", "Shift cycles"],
                   [[str(chain["number"]), literal(chain["in"]), literal(chain["out"]), str(chain["flops"]),
                     str(chain["lockups"]), str(chain["length"])] for chain in chains])

    lines += ["Pads", "----", ""]
    rows = []
    for pad in pads:
        rows.append([
            str(pad["number"]),
            pad["side"],
            str(pad["order"]),
            f"{pad['x']:.2f}",
            f"{pad['y']:.2f}",
            literal(pad["cell"]),
            pad["signal"] if pad["net"] else literal(pad["signal"]),
            pad["direction"],
            pad["supply"],
            pad.get("test", "none" if pad["net"] else "functional"),
        ])
    lines += table(["No.", "Side", "Order", "x (um)", "y (um)", "Pad cell", "Signal", "Direction", "Supply",
                    "Test mode"], rows)
    with open(path, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.odb):
        print(f"FAIL database: {arguments.odb} not found")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    try:
        pads = read_pads(block, dbu)
        chains = trace_chains(block, pads)
        keepout = read_keepout(block, dbu)
    except PinoutError as error:
        print(f"FAIL database: {error}")
        print("PINOUT FAIL")
        return 1

    results = check_plan(pads, chains)
    for ok, name, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    print(f"pads: {len(pads)}, scan chains: {len(chains)}")
    if not all(ok for ok, _, _ in results):
        print(f"PINOUT FAIL, {arguments.output} not written")
        return 1

    write_document(arguments.output, arguments.odb, block, dbu, pads, chains, keepout, results)
    print(f"PINOUT PASS, {arguments.output} written")
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    # openroad's interpreter reports SystemExit with a traceback, so the status is passed on directly
    if status:
        os._exit(status)
