#!/usr/bin/env python3
"""Slew of the board nets at the output bond pads, one session a mode and corner.

Sign-off judges every pin against the SDC's design slew limit and lets the pad cells' board-side
pins, listed under [[timing.macro_pin]], be held to their tables' range instead. It refuses the
same entry for the bond pads' pins, which sit on those nets, so they fail its slew items. This
check stands in for those items: it reads every pin over its limit from the timer and passes only
the pins of a listed pad pin's net (pad pin, bond pad pin and port) whose slew lies within the pad's
characterized transition tables at that corner. Any other pin over a limit fails.
"""
import argparse
import os
import subprocess
import sys
import tempfile
import re
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_clock_tree import CORNERS, MACRO_LIBS, PLATFORM  # noqa: E402 (the kit's views of each corner)

SRAMS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_1024x16_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]
SESSION = Path(__file__).with_suffix(".tcl")


def table_slew(library, cell, pin):
    """Largest value of the rise and fall transition tables of one pin of one cell, in the library's unit."""
    text = Path(library).read_text()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise ValueError(f"no cell {cell} in {library}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    pin_start = body.find(f"pin ({pin})")
    if pin_start < 0:
        raise ValueError(f"no pin {pin} on {cell} in {library}")
    body = body[pin_start:]
    values = []
    for match in re.finditer(r"(rise|fall)_transition\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
        table = re.search(r"values\s*\((.*?)\);", match.group(2), re.S)
        if table is None:
            raise ValueError(f"unparsed {match.group(1)}_transition table on {cell}/{pin}")
        values += [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", table.group(1))]
    if not values:
        raise ValueError(f"no transition table on {cell}/{pin} in {library}")
    return max(values)


def run_session(environment, timeout):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, "timed out"
    lines = result.stdout.splitlines()
    results = [line for line in lines if line.split(" ", 1)[0] in ("PASS", "FAIL")]
    if any(line.startswith("FAIL") for line in results):
        return results, ""
    if result.returncode != 0 or "CHECK DONE" not in lines:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        return None, f"session ended with status {result.returncode}:\n{tail}"
    return results, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True, help="parasitics with CORNER in place of the corner's name")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[timing.macro_pin]] list")
    parser.add_argument("--drop", action="append", default=[], help="leave a listed pin out (fault case)")
    parser.add_argument("--pad", default="sg13g2_IOPadOut30mA/pad", help="cell and pin of the listed pad pins")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    failed = False
    if not Path(arguments.odb).is_file():
        print(f"FAIL database: {arguments.odb} not found")
        return 1
    with open(arguments.config, "rb") as stream:
        config = tomllib.load(stream)
    listed = [name for entry in config.get("timing", {}).get("macro_pin", []) for name in entry["name"]]
    listed = [name for name in listed if not any(drop in name for drop in arguments.drop)]
    if not listed:
        print(f"FAIL configuration: no [[timing.macro_pin]] name in {arguments.config}")
        return 1

    with tempfile.TemporaryDirectory(prefix="board_pins_") as work:
        sessions = []
        for entry in arguments.sdc:
            mode, _, sdc = entry.partition("=")
            if not Path(sdc).is_file():
                print(f"FAIL constraints/{mode}: {sdc} not found")
                failed = True
                continue
            for corner in arguments.corners:
                libraries, macro_corner = CORNERS[corner]
                libs = [str(PLATFORM / "lib" / name) for name in libraries]
                libs += [str(MACRO_LIBS / f"{sram}_{macro_corner}.lib") for sram in SRAMS]
                missing = [lib for lib in libs if not Path(lib).is_file()]
                if missing:
                    print(f"FAIL libraries/{corner}: {', '.join(missing)} not found")
                    failed = True
                    continue
                pad_cell, pad_pin = arguments.pad.split("/")
                try:
                    board_slew = table_slew(libs[1], pad_cell, pad_pin)
                except ValueError as problem:
                    print(f"FAIL libraries/{corner}: {problem}")
                    failed = True
                    continue
                sessions.append((f"{mode}/{corner}", dict(
                    os.environ, CHECK_ODB=str(Path(arguments.odb).resolve()), CHECK_WORK=work,
                    CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_SDC=str(Path(sdc).resolve()),
                    CHECK_SPEF=str(Path(arguments.spef.replace("CORNER", corner)).resolve()),
                    CHECK_LIBS=" ".join(libs), CHECK_LISTED=" ".join(listed), CHECK_BOARD_SLEW=str(board_slew))))

        from concurrent.futures import ThreadPoolExecutor
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            outcomes = list(pool.map(lambda session: run_session(session[1], arguments.timeout), sessions))
        for (label, _), (lines, problem) in zip(sessions, outcomes):
            if lines is None:
                print(f"FAIL session/{label}: {problem}")
                failed = True
                continue
            if not lines:
                print(f"FAIL session/{label}: no result printed")
                failed = True
            for line in lines:
                print(line)
                failed |= line.startswith("FAIL")

    print("board pin check: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
