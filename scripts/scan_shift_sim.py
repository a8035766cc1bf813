#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = [KIT / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in (
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
)]
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def fail(message):
    print(message)
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            values = dict(zip(fields[2::2], fields[3::2]))
            chains.append({"number": int(fields[1]), "in": values["in"], "out": values["out"],
                           "length": int(values["length"]), "flops": []})
        else:
            chains[-1]["flops"].append(fields[0].replace("\\", ""))
    return chains


def check_chains(chains, netlist_text):
    if [chain["number"] for chain in chains] != list(range(8)):
        fail("the chain list does not hold chains 0 to 7")
    for chain in chains:
        number = chain["number"]
        if chain["in"] != f"port{number // 2}_data[{number % 2}]" or chain["out"] != f"out_data[{number}]":
            fail(f"chain {number} runs from {chain['in']} to {chain['out']}")
    listed = [flop for chain in chains for flop in chain["flops"]]
    present = [name.lstrip("\\") for master, name in INSTANCE.findall(netlist_text)
               if master.startswith("sg13g2_sdf")]
    if len(set(listed)) != len(listed):
        fail("a flop is listed in two places of the chain list")
    missing = set(present) - set(listed)
    unknown = set(listed) - set(present)
    if missing or unknown:
        fail(f"{len(missing)} scan flops of the netlist are in no chain, "
             f"{len(unknown)} listed flops are not in the netlist")
    lengths = [chain["length"] for chain in chains]
    print(f"{len(present)} scan flops in 8 chains of {min(lengths)} to {max(lengths)} cycles")


def break_chain(netlist_text, chains):
    # the scan input of one flop moved onto its predecessor's, which drops that flop from chain 3
    flops = chains[3]["flops"]
    victim = flops[len(flops) // 2]
    predecessor = flops[len(flops) // 2 - 1]
    pins = {}
    for name in (victim, predecessor):
        escaped = re.escape(name) if re.fullmatch(r"\w+", name) else r"\\" + re.escape(name) + " "
        pattern = re.compile(r"(\s" + escaped + r"\s*\([^;]*?\.SCD\()([^)]*)\)", re.S)
        match = pattern.search(netlist_text)
        if match is None:
            fail(f"no scan input on {name}")
        pins[name] = (pattern, match.group(2))
    pattern, _ = pins[victim]
    print(f"fault: the scan input of {victim} is moved to that of {predecessor}")
    return pattern.sub(lambda match: match.group(1) + pins[predecessor][1] + ")", netlist_text, count=1)


def main():
    parser = argparse.ArgumentParser(description="scan shift through the eight chains of a netlist")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/scan/scan_stitch.v")
    parser.add_argument("--chains", type=Path, default=ROOT / "build/scan/chains.txt")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan/shift_sim")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", action="store_true", help="break chain 3 in a copy of the netlist")
    arguments = parser.parse_args()
    for name in ("netlist", "chains", "work"):
        setattr(arguments, name, getattr(arguments, name).resolve())

    for path in [arguments.netlist, arguments.chains, CELL_LIBERTY, *SRAM_LIBERTY]:
        if not path.is_file():
            fail(f"missing {path}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"missing {tool}")

    chains = read_chains(arguments.chains)
    netlist_text = arguments.netlist.read_text()
    check_chains(chains, netlist_text)

    work = arguments.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    netlist = work / "netlist.v"
    netlist.write_text(break_chain(netlist_text, chains) if arguments.fault else netlist_text)

    # cell models from the Liberty; the macros are empty, since no chain passes through them
    cells = work / "cells.v"
    macros = work / "macros.v"
    commands = [
        (["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
         "cell models"),
        (["yosys", "-q", "-p", "; ".join(f"read_liberty -lib {path}" for path in SRAM_LIBERTY)
          + f"; write_verilog -noattr -blackboxes {macros}"], "macro stubs"),
    ]
    for command, what in commands:
        if subprocess.run(command, cwd=work).returncode != 0:
            fail(f"yosys failed on the {what}")
    macros.write_text(macros.read_text().replace("(* blackbox *)", ""))

    build = [
        "verilator", "--binary", "--timing", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
        "-o", "scan_shift", "--Mdir", str(work / "obj"),
        str(ROOT / "scripts/scan_shift_tb.sv"), str(ROOT / "scripts/scan_shift_cells.v"),
        str(cells), str(macros), str(netlist),
    ]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, cwd=work).returncode != 0:
            fail(f"verilator failed, see {work / 'build.log'}")

    plusargs = [f"+length{chain['number']}={chain['length']}" for chain in chains] + [f"+seed={arguments.seed}"]
    try:
        run = subprocess.run([str(work / "obj" / "scan_shift"), *plusargs], capture_output=True, text=True,
                             timeout=600, cwd=work)
    except subprocess.TimeoutExpired:
        fail("the simulation timed out")
    (work / "run.log").write_text(run.stdout + run.stderr)
    verdicts = [line for line in run.stdout.splitlines() if line.startswith("SCAN SHIFT ")]
    for line in run.stdout.splitlines():
        if not line.startswith("SCAN SHIFT ") and not line.startswith("- "):
            print(line)
    if run.returncode != 0 or verdicts != ["SCAN SHIFT PASS"]:
        print(run.stderr, end="")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
