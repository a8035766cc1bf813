#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
MACRO_LIBS = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
SESSION = Path(__file__).with_suffix(".tcl")

# The kit names its pad and SRAM views with their own supply and temperature, so each corner of the
# specification is spelled out.
CORNERS = {
    "slow": (["sg13g2_stdcell_slow_1p08V_125C.lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib"], "slow_1p08V_125C"),
    "typ": (["sg13g2_stdcell_typ_1p20V_25C.lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"], "typ_1p20V_25C"),
    "fast": (["sg13g2_stdcell_fast_1p32V_m40C.lib", "sg13g2_io_fast_1p32V_3p6V_m40C.lib"], "fast_1p32V_m55C"),
}


def run_session(environment, timeout):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, "timed out"
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "CHECK DONE" not in lines:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        return None, f"session ended with status {result.returncode}:\n{tail}"
    return [line for line in lines if line.split(" ", 1)[0] in ("PASS", "FAIL", "N/A") or line.startswith("parasitics")], ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    failed = False
    with tempfile.TemporaryDirectory(prefix="clock_tree_") as work:
        base = dict(os.environ, CHECK_ODB=str(Path(arguments.odb).resolve()), CHECK_WORK=work,
                    CHECK_RCX_RULES=str(PLATFORM / "rcx_patterns.rules"), CHECK_RC=str(PLATFORM / "setRC.tcl"))
        if not Path(arguments.odb).is_file():
            print(f"FAIL database: {arguments.odb} not found")
            return 1

        sessions = [("trunk", dict(base, CHECK_PART="trunk"))]
        for entry in arguments.sdc:
            mode, _, sdc = entry.partition("=")
            if not Path(sdc).is_file():
                print(f"FAIL constraints/{mode}: {sdc} not found")
                failed = True
                continue
            for corner in arguments.corners:
                libraries, macro_corner = CORNERS[corner]
                sessions.append((f"{mode}/{corner}", dict(
                    base, CHECK_PART="slew", CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_SDC=str(Path(sdc).resolve()),
                    CHECK_LIBS=" ".join(str(PLATFORM / "lib" / name) for name in libraries),
                    CHECK_MACRO_LIB_DIR=str(MACRO_LIBS), CHECK_MACRO_CORNER=macro_corner)))

        for label, environment in sessions:
            lines, problem = run_session(environment, arguments.timeout)
            if lines is None:
                print(f"FAIL session/{label}: {problem}")
                failed = True
                continue
            for line in lines:
                print(line)
                failed |= line.startswith("FAIL")
            if label != "trunk" and not any(line.split(" ", 1)[0] in ("PASS", "FAIL", "N/A") for line in lines):
                print(f"FAIL session/{label}: no result printed")
                failed = True

    print("clock tree check: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
