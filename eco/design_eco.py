#!/usr/bin/env python3
"""Write an ECO's design description and sign-off configuration for the patched sources."""

import argparse
import json
import re
from pathlib import Path

# New runs go behind short ones, because the bench takes twelve runs at most. Each ECO keeps those of
# the ECOs before it.
CHAINED = {
    1: {"+test=resets": "+test=resets +then=spi_cut_frames"},
    2: {"+test=test_mode": "+test=test_mode +then=bist_end_triggers",
        "+test=overlap_busy": "+test=overlap_busy +then=link_reset_bin0"},
}


def moved(path, source):
    for folder in ("rtl/", "tb/"):
        if path.startswith(folder):
            return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", type=int, choices=sorted(CHAINED), required=True)
    parser.add_argument("--source", required=True, help="patched copy, relative to the project root")
    parser.add_argument("--out", required=True, help="folder for design.json and hodonin_roc.toml")
    parser.add_argument("--frozen-rtl", action="store_true", help="keep the released RTL, patch only the bench")
    parser.add_argument("--runs", nargs="*", help="plusargs entries that replace the list")
    args = parser.parse_args()

    design = json.loads(Path("design.json").read_text())
    if not args.frozen_rtl:
        design["files"] = [moved(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]
    if args.runs:
        bench["plusargs"] = args.runs
    else:
        chained = {}
        for eco in range(1, args.eco + 1):
            chained.update(CHAINED[eco])
        bench["plusargs"] = [chained.get(entry, entry) for entry in bench["plusargs"]]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    config = Path("signoff/hodonin_roc.toml").read_text()
    config, count = re.subn(r'^design = ".*"$', f'design = "{out}/design.json"', config, flags=re.M)
    if count != 1:
        raise SystemExit("signoff/hodonin_roc.toml: no design line")
    (out / "hodonin_roc.toml").write_text(config)


if __name__ == "__main__":
    main()
