"""Copies the design sources into a build folder and applies an ECO's RTL and bench patches, or the patches given."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "design.json"]
PATCHES = ["rtl.patch", "bench.patch"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", help="the ECO's folder, such as eco/1.2.1")
    parser.add_argument("--patch", action="append", default=[],
                        help="a patch to apply in place of an ECO's, such as tests/cases/release_1.2_defects.patch")
    parser.add_argument("--out", required=True, help="the folder for the patched copy, relative to the project")
    parser.add_argument("--bench-only", action="store_true",
                        help="leave the RTL as it is, and let every bench run expect the IDCODE of that RTL")
    arguments = parser.parse_args()
    if bool(arguments.eco) == bool(arguments.patch):
        sys.exit("eco_source: give either --eco or --patch")

    out = Path(arguments.out)
    if out.is_absolute():
        sys.exit("eco_source: give --out relative to the project, since the copy's design lists paths from there")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        if Path(name).is_dir():
            shutil.copytree(name, out / name)
        else:
            shutil.copy2(name, out / name)

    if arguments.patch:
        patches = [Path(name) for name in arguments.patch]
        missing = [str(patch) for patch in patches if not patch.exists()]
        if missing:
            sys.exit(f"eco_source: no patch {' '.join(missing)}")
    else:
        patches = [Path(arguments.eco) / name for name in PATCHES
                   if not (arguments.bench_only and name != "bench.patch")]
        patches = [patch for patch in patches if patch.exists()]

    applied = []
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(patch.resolve())],
                                cwd=out, capture_output=True, text=True)
        if result.returncode != 0 or list(out.rglob("*.rej")):
            sys.exit(f"eco_source: {patch} does not apply\n{result.stdout}{result.stderr}")
        applied.append(str(patch))
    if not applied:
        sys.exit(f"eco_source: {arguments.eco or 'the command line'} gives no patch")

    # PATHS FROM THE PROJECT ROOT
    # The bench reads its case data from the project, so only the source
    # files move to the copy.
    design = json.loads((out / "design.json").read_text())
    design["files"] = [str(out / name) for name in design["files"]]
    design["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
    if arguments.bench_only:
        match = re.search(r"localparam\s*\[31:0\]\s*IDCODE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", (out / "rtl/tap.v").read_text())
        if match is None:
            sys.exit("eco_source: no IDCODE in rtl/tap.v")
        idcode = match.group(1).replace("_", "")
        design["bench"]["plusargs"] = [f"{entry} +idcode={idcode}" for entry in design["bench"]["plusargs"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    for name in applied:
        print(f"eco_source: applied {name}")


if __name__ == "__main__":
    main()
