#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description="copy the RTL and bench, apply the revision's patches, and write its design file")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--patch", type=Path, action="append", default=[])
    parser.add_argument("--join", action="append", default=["+test=onestate:free_low"],
                        help="a test that the revision appends to a run of the base, as RUN:TEST")
    arguments = parser.parse_args()

    out = arguments.out
    if out.exists():
        shutil.rmtree(out)
    design = json.loads((ROOT / "design.json").read_text())
    copied = design["files"] + design["bench"]["files"]
    for name in copied:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)

    # a patch that does not apply exactly stops the build
    for patch in arguments.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", str(out),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"{patch} does not apply exactly")

    # absolute paths, which read the same from the project and from this folder
    folder = Path(os.path.abspath(out))
    design["files"] = [str(folder / name) for name in design["files"]]
    design["bench"]["files"] = [str(folder / name) for name in design["bench"]["files"]]
    design["spec"] = str(ROOT / design["spec"])
    design["model"] = str(ROOT / design["model"])
    design["flow"]["config"] = str(ROOT / design["flow"]["config"])
    design["flow"]["sdc"] = [str(ROOT / name) for name in design["flow"]["sdc"]]

    # the revision's test joins the end of a short run, whose own tests keep their watchdogs
    runs = design["bench"]["plusargs"]
    for join in arguments.join:
        run, test = join.split(":")
        if run not in runs:
            sys.exit(f"no run {run} to join")
        runs[runs.index(run)] = f"{run},{test}"
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
