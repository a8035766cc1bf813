#!/usr/bin/env python3
"""Compare the fan-in cones of every register in two flat gate-level netlists."""

import argparse
import collections
import hashlib
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")
SEQUENTIAL = re.compile(r"sg13g2_(df|sdf|dl[hl]|slgcp|lgcp|IOPad)|RM_IHPSG13")
CONSTANT = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def cell_kind(cell_type):
    return re.sub(r"_\d+$", "", cell_type)


def register_name(instance):
    return instance.lstrip("\\").split("$")[0]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for match in CELL.finditer(body):
        cell_type, instance, pins = match.groups()
        if cell_type in ("wire", "input", "output", "assign", "module"):
            continue
        cells[instance] = (cell_type, dict(PIN.findall(pins)))
    drivers = {}
    for instance, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or cell_type in CONSTANT:
                drivers[net] = instance
    # plain assigns join two names of one net
    aliases = dict(re.findall(r"assign\s+(\S+(?: \[\d+\])?|\S+)\s*=\s*([^;]+);", body))
    return cells, drivers, aliases


class Cones:
    def __init__(self, path):
        self.cells, self.drivers, self.aliases = read_netlist(path)
        self.signatures = {}

    def resolve(self, net):
        seen = 0
        while net not in self.drivers and net in self.aliases and seen < 16:
            net = self.aliases[net].strip()
            seen += 1
        return net

    def signature(self, net):
        net = self.resolve(net)
        if net in self.signatures:
            return self.signatures[net]
        instance = self.drivers.get(net)
        if instance is None:
            text = "port " + net
        else:
            cell_type, pins = self.cells[instance]
            if cell_type in CONSTANT:
                text = "const " + CONSTANT[cell_type]
            elif SEQUENTIAL.match(cell_type):
                text = "register " + register_name(instance)
            elif PASS_THROUGH.match(cell_type):
                text = self.signature(pins["A"])
            else:
                inputs = sorted((pin, self.signature(driver)) for pin, driver in pins.items() if pin not in OUTPUT_PINS)
                text = cell_kind(cell_type) + repr(inputs)
        digest = hashlib.sha1(text.encode()).hexdigest() if not text.startswith(("port", "const", "register")) else text
        self.signatures[net] = digest
        return digest

    def registers(self):
        result = {}
        for instance, (cell_type, pins) in self.cells.items():
            if SEQUENTIAL.match(cell_type) and not cell_type.startswith("sg13g2_IOPad"):
                inputs = sorted((pin, self.signature(net)) for pin, net in pins.items() if pin not in OUTPUT_PINS)
                result[register_name(instance)] = (cell_kind(cell_type), inputs)
        return result

    def cone(self, instance):
        cells = []
        stack = [net for pin, net in self.cells[instance][1].items() if pin not in OUTPUT_PINS]
        seen = set()
        leaves = set()
        while stack:
            net = self.resolve(stack.pop())
            driver = self.drivers.get(net)
            if driver is None:
                leaves.add("port " + net)
                continue
            if driver in seen:
                continue
            seen.add(driver)
            cell_type, pins = self.cells[driver]
            if SEQUENTIAL.match(cell_type) or cell_type in CONSTANT:
                leaves.add(register_name(driver))
                continue
            cells.append((driver, cell_type))
            stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
        return cells, leaves


def instance_of(cones, name):
    for instance, (cell_type, _) in cones.cells.items():
        if register_name(instance) == name and SEQUENTIAL.match(cell_type):
            return instance
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--show", nargs="*", default=[], help="registers whose cones are listed cell by cell")
    args = parser.parse_args()
    sys.setrecursionlimit(1000000)

    before = Cones(args.before)
    after = Cones(args.after)
    registers_before = before.registers()
    registers_after = after.registers()

    names = sorted(set(registers_before) | set(registers_after))
    changed = [name for name in names if registers_before.get(name) != registers_after.get(name)]
    print(f"registers: {len(registers_before)} before, {len(registers_after)} after, {len(changed)} with another cone")
    for name in changed:
        instance_before = instance_of(before, name)
        instance_after = instance_of(after, name)
        cells_before, leaves_before = before.cone(instance_before) if instance_before else ([], set())
        cells_after, leaves_after = after.cone(instance_after) if instance_after else ([], set())
        kinds_before = collections.Counter(cell_kind(cell_type) for _, cell_type in cells_before)
        kinds_after = collections.Counter(cell_kind(cell_type) for _, cell_type in cells_after)
        removed = kinds_before - kinds_after
        added = kinds_after - kinds_before
        print(f"{name}: {len(cells_before)} cells before, {len(cells_after)} after;"
              f" removed {dict(sorted(removed.items()))}; added {dict(sorted(added.items()))}")
        if leaves_before != leaves_after:
            print(f"  inputs only before: {sorted(leaves_before - leaves_after)}")
            print(f"  inputs only after: {sorted(leaves_after - leaves_before)}")
    for name in args.show:
        for label, cones in (("before", before), ("after", after)):
            instance = instance_of(cones, name)
            if instance is None:
                print(f"{name} {label}: absent")
                continue
            cells, leaves = cones.cone(instance)
            print(f"{name} {label}: {instance} {cones.cells[instance][1]}")
            for driver, cell_type in cells:
                print(f"  {cell_type} {driver} {cones.cells[driver][1]}")
            print(f"  inputs: {sorted(leaves)}")


if __name__ == "__main__":
    main()
