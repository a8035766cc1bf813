#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIBERTY = KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"
LINK_RESET = "u_clock_reset.rst_link_n"
REQUEST = "u_clock_reset.link_reset_request"
CORE_CLOCK = "clk"

# registers that may sample link-reset state without being held in reset
ASSEMBLY = ("No reset, shifts every link cycle. After a link reset the first hold load comes at phase 7 of the "
            "first frame, when strips 0 to 6 have all been shifted in again.")
STATUS = ("First stage of a status synchronizer read through the status register. A link reset only takes the "
          "level low, which is a true change of status.")
LISTED = {
    **{f"u_link_frontend.u_port_assembler{port}.assembly": ASSEMBLY for port in range(4)},
    "u_readout_core.u_trigger_fifo.storage": (
        "No reset. The read side takes an entry only while the synchronized write pointer is past it, and after a "
        "link reset every entry is written again before the write pointer passes it."),
    **{f"u_register_file.frame_error_sync[{port}].u_sync_frame_error.stage": STATUS for port in range(4)},
    "u_register_file.u_sync_link_aligned.stage": STATUS,
}

FLOPS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe"}
IGNORED = {"$scopeinfo"}
SEQUENTIAL = re.compile(r"^\$(.*ff.*|.*latch.*|sr|mem.*|fsm|check|assert|assume|cover|print)$")
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}


def fail(message):
    print(message)
    print("FAIL link reset: the structure could not be checked")
    sys.exit(1)


def clock_gate_cells(path):
    gates = {}
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r"\s*clock_gate_(enable|clock|out|test)_pin\s*:\s*\"?true", line)
        if found:
            gates.setdefault(cell, {})[found.group(1)] = pin
    return gates


def read_design(source, work):
    design = json.loads((ROOT / "design.json").read_text())
    top = design["top"]
    liberties = [CELL_LIBERTY, IO_LIBERTY] + [KIT / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib"
                                              for macro in design["macros"]]
    files = [str(source / path) for path in design["files"]]
    netlist = work / "netlist.json"
    netlist.unlink(missing_ok=True)
    script = "".join(f"read_liberty -lib {path}; " for path in liberties)
    script += (f"read_slang {' '.join(files)} --top {top}; hierarchy -top {top}; proc; flatten; chformal -remove; "
               f"memory -nomap; opt_clean; write_json {netlist}")
    log = work / "yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not netlist.exists():
        errors = [line for line in log.read_text().splitlines() if "error" in line.lower()] if log.exists() else []
        fail("\n".join([f"yosys failed on {source}, see {log}"] + errors[:20]))
    module = json.loads(netlist.read_text())["modules"].get(top)
    if module is None:
        fail(f"no module {top} in the netlist")
    return module, design["macros"]


class Netlist:
    def __init__(self, module, macros, gates):
        self.cells = module["cells"]
        self.gates = gates
        self.driver = {}
        self.readers = defaultdict(list)
        self.names = {}
        self.ports = {name: port["bits"] for name, port in module["ports"].items()}
        for name, net in module["netnames"].items():
            self.names[name] = net["bits"]
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if SEQUENTIAL.match(kind) and kind not in FLOPS and kind != "$mem_v2":
                fail(f"unexpected cell {kind} ({name})")
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.driver[bit] = (name, pin, index)
                    elif direction == "input" and isinstance(bit, int):
                        self.readers[bit].append((name, pin, index))
        self.registers = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in FLOPS:
                self.registers[name] = self.flop(name, cell)
            elif kind == "$mem_v2":
                sampled = {"WR_ADDR", "WR_CLK", "WR_DATA", "WR_EN"}
                if "1" in cell["parameters"]["RD_CLK_ENABLE"]:
                    sampled |= {"RD_ADDR", "RD_EN"}
                self.registers[name] = {"name": cell["parameters"]["MEMID"].lstrip("\\"), "kind": "memory",
                                        "width": int(cell["parameters"]["WIDTH"], 2), "reset": [], "sampled": sampled,
                                        "clock": cell["connections"]["WR_CLK"][0]}
            elif kind in macros:
                clock = next(pin for pin in sorted(cell["connections"]) if pin.endswith("CLK"))
                outputs = [pin for pin, direction in cell["port_directions"].items() if direction == "output"]
                self.registers[name] = {"name": name.lstrip("\\"), "kind": "macro", "reset": [],
                                        "width": sum(len(cell["connections"][pin]) for pin in outputs),
                                        "clock": cell["connections"][clock][0]}
        for register in self.registers.values():
            register["root"], register["chain"] = self.clock_root(register["clock"])

    def flop(self, name, cell):
        connections = cell["connections"]
        parameters = cell["parameters"]
        register = {"name": re.sub(r"^\$driver\$", "", name).lstrip("\\"), "kind": "flop",
                    "width": len(connections["Q"]), "clock": connections["CLK"][0], "reset": [], "value": None}
        if cell["type"] in ("$adff", "$adffe"):
            register["reset"] = connections["ARST"]
            register["value"] = [int(bit) for bit in reversed(parameters["ARST_VALUE"])]
        elif cell["type"] in ("$aldff", "$aldffe"):
            if any(bit not in ("0", "1") for bit in connections["AD"]):
                fail(f"asynchronous load of a variable value in {name}")
            register["reset"] = connections["ALOAD"]
            register["value"] = [int(bit) for bit in connections["AD"]]
        return register

    def combinational(self, name):
        kind = self.cells[name]["type"]
        return name not in self.registers and kind not in self.gates and kind not in IGNORED

    # clock net seen through clock gates and single-input cells (pads), with the gates passed
    def clock_root(self, bit):
        chain = []
        while bit in self.driver:
            name, _, _ = self.driver[bit]
            cell = self.cells[name]
            if cell["type"] in self.gates:
                chain.append(name)
                bit = cell["connections"][self.gates[cell["type"]]["clock"]][0]
                continue
            inputs = [bits for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input"]
            if len(inputs) != 1 or len(inputs[0]) != 1 or not self.combinational(name):
                break
            bit = inputs[0][0]
        return bit, chain

    def fanout(self, name, pin, index):
        cell = self.cells[name]
        outputs = [bits for port, bits in cell["connections"].items() if cell["port_directions"][port] == "output"]
        widths = {len(bits) for bits in cell["connections"].values()}
        if cell["type"] in BITWISE and len(widths) == 1:
            return [outputs[0][index]]
        if cell["type"] == "$mux" and pin != "S":
            return [outputs[0][index]]
        return [bit for bits in outputs for bit in bits]

    def cone(self, bits):
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.driver and self.combinational(self.driver[bit][0]):
                cell = self.cells[self.driver[bit][0]]
                stack.extend(bit for pin, bits in cell["connections"].items()
                             if cell["port_directions"][pin] == "input" for bit in bits)
        return seen

    # registers and clock gates reached from a register output through logic
    def reached(self, name):
        cell = self.cells[name]
        stack = list(cell["connections"]["Q"])
        seen = set()
        found = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for reader, pin, index in self.readers[bit]:
                register = self.registers.get(reader)
                if register is not None and register["kind"] == "memory" and pin not in register["sampled"]:
                    stack.extend(self.fanout(reader, pin, index))
                elif register is not None or self.cells[reader]["type"] in self.gates:
                    found.add(reader)
                elif self.combinational(reader):
                    stack.extend(self.fanout(reader, pin, index))
        return found

    # ternary value of a bit, with some bits fixed and a register's own outputs kept as symbols
    def value(self, bit, fixed, cache):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        if bit in fixed:
            return fixed[bit]
        if bit not in cache:
            cache[bit] = None
            name, pin, index = self.driver.get(bit, (None, None, None))
            if pin == "Y" and self.cells[name]["type"].startswith("$") and self.combinational(name):
                cache[bit] = self.evaluate(name, fixed, cache)[index]
        return cache[bit]

    def evaluate(self, name, fixed, cache):
        cell = self.cells[name]
        kind = cell["type"]
        width = len(cell["connections"]["Y"])
        signed = cell["parameters"].get("A_SIGNED", "0") == "1"

        def word(pin, size=width):
            values = [self.value(bit, fixed, cache) for bit in cell["connections"][pin]]
            pad = values[-1] if signed and values else 0
            return values + [pad] * (size - len(values))

        def boolean(values):
            return 1 if 1 in values else 0 if all(value == 0 for value in values) else None

        def result(bit):
            return [bit] + [0] * (width - 1)

        if kind in ("$pos", "$buf"):
            return word("A")[:width]
        if kind == "$not":
            return [None if value not in (0, 1) else 1 - value for value in word("A")[:width]]
        if kind in ("$and", "$or"):
            absorb = 0 if kind == "$and" else 1
            out = []
            for left, right in zip(word("A"), word("B")):
                if absorb in (left, right):
                    out.append(absorb)
                elif left == 1 - absorb or left == right:
                    out.append(right)
                elif right == 1 - absorb:
                    out.append(left)
                else:
                    out.append(None)
            return out
        if kind in ("$xor", "$xnor"):
            flip = 1 if kind == "$xnor" else 0
            return [left ^ right ^ flip if left in (0, 1) and right in (0, 1) else None
                    for left, right in zip(word("A"), word("B"))]
        if kind == "$mux":
            select = self.value(cell["connections"]["S"][0], fixed, cache)
            choices = (word("A"), word("B"))
            if select in (0, 1):
                return choices[select]
            return [left if left == right else None for left, right in zip(*choices)]
        if kind == "$pmux":
            selects = word("S", len(cell["connections"]["S"]))
            options = word("B", len(cell["connections"]["B"]))
            if all(select == 0 for select in selects):
                return word("A")
            if selects.count(1) == 1 and all(select in (0, 1) for select in selects):
                start = selects.index(1) * width
                return options[start:start + width]
            return [None] * width
        if kind in ("$reduce_or", "$reduce_bool", "$logic_not"):
            value = boolean(word("A", 0))
            return result(value if kind != "$logic_not" or value is None else 1 - value)
        if kind == "$reduce_and":
            values = word("A", 0)
            return result(0 if 0 in values else 1 if all(value == 1 for value in values) else None)
        if kind in ("$logic_and", "$logic_or"):
            left, right = boolean(word("A", 0)), boolean(word("B", 0))
            absorb = 0 if kind == "$logic_and" else 1
            return result(absorb if absorb in (left, right) else None if None in (left, right) else 1 - absorb)
        if kind in ("$eq", "$ne"):
            size = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
            pairs = list(zip(word("A", size), word("B", size)))
            if any(left in (0, 1) and right in (0, 1) and left != right for left, right in pairs):
                equal = 0
            elif all(left == right and left in (0, 1) for left, right in pairs):
                equal = 1
            else:
                return [None] * width
            return result(equal if kind == "$eq" else 1 - equal)
        return [None] * width

    # true if the register keeps its value while the fixed bits hold: its clock gate is off, its load
    # enable is off, or its data input is its own output
    def enable_held(self, name, fixed):
        cell = self.cells[name]
        register = self.registers[name]
        for gate in register["chain"]:
            pin = self.gates[self.cells[gate]["type"]]["enable"]
            if self.value(self.cells[gate]["connections"][pin][0], fixed, {}) == 0:
                return True
        if register["kind"] == "memory":
            return all(self.value(bit, fixed, {}) == 0 for bit in cell["connections"]["WR_EN"])
        if register["kind"] != "flop":
            return False
        own = dict(fixed)
        own.update((bit, ("own", bit)) for bit in cell["connections"]["Q"])
        cache = {}
        if "EN" in cell["connections"]:
            active = int(cell["parameters"]["EN_POLARITY"], 2)
            if self.value(cell["connections"]["EN"][0], own, cache) == 1 - active:
                return True
        return all(self.value(data, own, cache) == ("own", out)
                   for data, out in zip(cell["connections"]["D"], cell["connections"]["Q"]))


def name_of(bits, names):
    candidates = [name for name, net in names.items() if net == bits and not name.startswith("$")]
    return min(candidates, key=lambda name: (name.count("."), len(name))) if candidates else str(bits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", type=Path, default=ROOT, help="folder holding rtl/")
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    module, macros = read_design(arguments.source, arguments.work)
    netlist = Netlist(module, macros, clock_gate_cells(CELL_LIBERTY))
    registers = netlist.registers
    flops = [name for name, register in registers.items() if register["kind"] == "flop"]
    if not flops:
        fail("no registers in the netlist")
    for net in (LINK_RESET, REQUEST):
        if len(netlist.names.get(net, [])) != 1:
            fail(f"no one-bit net {net}")
    if len(netlist.ports.get(CORE_CLOCK, [])) != 1:
        fail(f"no clock port {CORE_CLOCK}")
    link_reset = netlist.names[LINK_RESET][0]
    request = netlist.names[REQUEST][0]
    core_root = netlist.ports[CORE_CLOCK][0]

    # registers that the request resets asynchronously, directly or through a reset synchronizer
    reset_cones = {name: netlist.cone(registers[name]["reset"]) for name in flops}
    synchronizers = {name for name in flops if request in reset_cones[name]}
    synchronizer_outputs = {bit for name in synchronizers for bit in netlist.cells[name]["connections"]["Q"]}
    held = {name for name in flops if reset_cones[name] & (synchronizer_outputs | {request})}
    cleared = {name for name in flops if link_reset in reset_cones[name]}
    link_cone = netlist.cone([link_reset])
    link_sources = [name for name in synchronizers if set(netlist.cells[name]["connections"]["Q"]) & link_cone]
    if not cleared:
        fail(f"no register is reset by {LINK_RESET}")
    if not link_sources:
        fail(f"{LINK_RESET} does not come from a synchronizer that {REQUEST} resets asynchronously")
    link_roots = {registers[name]["root"] for name in link_sources}
    if len(link_roots) != 1:
        fail(f"{LINK_RESET} comes from synchronizers on {len(link_roots)} clocks")
    link_root = link_roots.pop()
    core_held = {name for name in held if registers[name]["root"] == core_root}
    fixed = {}
    for name in core_held:
        fixed.update(zip(netlist.cells[name]["connections"]["Q"], registers[name]["value"]))

    # registers that sample cleared state, and what they sample
    gated = defaultdict(set)
    for name, register in registers.items():
        for gate in register["chain"]:
            gated[gate].add(name)
    samples = defaultdict(set)
    for source in cleared:
        for reader in netlist.reached(source):
            for name in gated.get(reader, {reader}):
                if name not in cleared:
                    samples[name].add(registers[source]["name"])

    # verdicts: held with the request, enabled only by held registers, one link flop, or listed
    clock_names = {core_root: CORE_CLOCK, link_root: name_of([link_root], netlist.names)}
    offending = 0
    listed_found = set()
    for name in sorted(samples, key=lambda name: registers[name]["name"]):
        register = registers[name]
        title = register["name"]
        clock = clock_names.get(register["root"], name_of([register["root"]], netlist.names))
        sources = ", ".join(sorted(samples[name]))
        if name in core_held:
            verdict = "held"
        elif register["kind"] == "flop" and register["width"] == 1 and register["root"] == link_root:
            verdict = "single"
        elif netlist.enable_held(name, fixed):
            verdict = "enable held"
        elif title in LISTED:
            verdict = "listed"
            listed_found.add(title)
        else:
            verdict = "offending"
            offending += 1
        bits = f"{register['width']} bit" + ("s" if register["width"] != 1 else "")
        print(f"{verdict:11} {title} ({bits} on {clock}) samples {sources}")
    stale = sorted(set(LISTED) - listed_found)
    for title in stale:
        print(f"{'stale':11} {title} is listed but samples no cleared state or passes without the list")

    verdict = "FAIL" if offending or stale else "PASS"
    print(f"{verdict} link reset: {len(samples)} registers sample the {len(cleared)} registers that {LINK_RESET} "
          f"clears, {offending} offending, {len(stale)} stale list entries")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    try:
        main()
    except (KeyError, IndexError, ValueError, StopIteration) as error:
        fail(f"unexpected netlist structure: {error!r}")
