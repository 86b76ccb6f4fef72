#!/usr/bin/env python3
"""Copy the sources, apply patches in order, and write the copy's design.json (bad copies for the tests)."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

TREES = ["rtl", "tb", "model", "design.json"]


def fail(message):
    sys.exit(f"patched_copy: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for tree in TREES:
        if Path(tree).is_dir():
            shutil.copytree(tree, out / tree, ignore=shutil.ignore_patterns("__pycache__"))
        elif Path(tree).is_file():
            shutil.copy(tree, out / tree)
        else:
            fail(f"no {tree}")

    # a patch that needs fuzz or leaves a reject does not apply
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--forward", "-d", str(out),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout.rstrip())
        if result.returncode != 0 or list(out.rglob("*.rej")):
            fail(f"{patch} does not apply: {result.stderr.strip()}")

    # the copy's design.json names the copy's files; data and documents stay the project's
    design = json.loads((out / "design.json").read_text())
    prefix = out.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["model"] = prefix + design["model"]
    Path(args.design).write_text(json.dumps(design, indent=2) + "\n")
    for name in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not Path(name).is_file():
            fail(f"the patched copy names {name}, which is missing")
    print(f"patched_copy: {len(args.patches)} patches applied to {out}")


if __name__ == "__main__":
    main()
