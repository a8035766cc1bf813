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
SRAM = KIT / "sg13g2_sram" / "verilog"
MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
    SRAM / "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    SRAM / "RM_IHPSG13_1P_1024x16_c2_bm_bist.v",
    SRAM / "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    SRAM / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
FAULT_FLOP = "u_readout_core.u_output_link.sending"


def fail(message):
    print(message)
    print("FOUR STATE FAIL")
    sys.exit(1)


def untimed(text):
    # Icarus cannot read the kits' specify blocks, and without them the delayed copies of the inputs that
    # the timing checks drive are left floating, so the blocks are dropped and the inputs used directly.
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+(\[[^\]]*\]\s*)?\w+_DELAY\s*;\s*$", "", text, flags=re.M)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    return re.sub(r"\b(\w+)_DELAY\b", r"\1", text)


def lose_reset(netlist_text):
    pattern = re.compile(r"(\\" + re.escape(FAULT_FLOP) + r"\S* \s*\([^;]*?\.RESET_B\()([^)]*)\)", re.S)
    if pattern.search(netlist_text) is None:
        fail(f"no flop {FAULT_FLOP} in the netlist")
    print(f"fault: the reset pin of {FAULT_FLOP} is tied high")
    return pattern.sub(lambda match: match.group(1) + "1'b1)", netlist_text, count=1)


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of a netlist in Icarus")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/flow/synth.v")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan/four_state")
    parser.add_argument("--fault", action="store_true", help=f"tie the reset of {FAULT_FLOP} high in a copy")
    arguments = parser.parse_args()
    arguments.netlist = arguments.netlist.resolve()
    arguments.work = arguments.work.resolve()

    for path in [arguments.netlist, *MODELS]:
        if not path.is_file():
            fail(f"missing {path}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"missing {tool}")

    work = arguments.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # run-time copies of the kit's models
    sources = []
    for path in MODELS:
        copy = work / path.name
        copy.write_text(untimed(path.read_text()))
        sources.append(copy)
    bond_pad = work / "bondpad_70x70.v"
    bond_pad.write_text("module bondpad_70x70 (pad);\n  inout pad;\nendmodule\n")
    sources.append(bond_pad)

    netlist_text = arguments.netlist.read_text()
    netlist = work / "netlist.v"
    netlist.write_text(lose_reset(netlist_text) if arguments.fault else netlist_text)

    build = ["iverilog", "-g2012", "-o", str(work / "four_state"), "-s", "four_state_tb",
             str(ROOT / "scripts/four_state_tb.sv"), *map(str, sources), str(netlist)]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"iverilog failed, see {work / 'build.log'}")

    try:
        run = subprocess.run(["vvp", "-n", str(work / "four_state")], capture_output=True, text=True,
                             timeout=1800, cwd=work)
    except subprocess.TimeoutExpired:
        fail("the simulation timed out")
    (work / "run.log").write_text(run.stdout + run.stderr)
    verdicts = [line for line in run.stdout.splitlines() if line.startswith("FOUR STATE ")]
    for line in run.stdout.splitlines():
        if not line.startswith("FOUR STATE ") and "$finish" not in line:
            print(line)
    if run.returncode != 0 or verdicts != ["FOUR STATE PASS"]:
        print(run.stderr, end="")
        print("FOUR STATE FAIL")
        sys.exit(1)
    print("FOUR STATE PASS")


if __name__ == "__main__":
    main()
