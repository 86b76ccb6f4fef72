#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def digest(command, inputs):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for name in inputs:
        path = Path(name)
        files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
        if not files or not all(p.is_file() for p in files):
            sys.exit(f"stage input missing: {name}")
        for one in files:
            total.update(str(one).encode() + b"\0" + hashlib.sha256(one.read_bytes()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="redo a build step when the content of its inputs changes")
    parser.add_argument("stamp")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    words = sys.argv[1:]
    if "--" not in words or words.index("--") == len(words) - 1:
        sys.exit("usage: stage.py STAMP --in FILES --out FILES -- COMMAND")
    args = parser.parse_args(words[:words.index("--")])
    command = words[words.index("--") + 1:]

    stamp = Path(args.stamp)
    wanted = digest(command, args.inputs)
    if stamp.is_file() and stamp.read_text().strip() == wanted and all(Path(out).exists() for out in args.outputs):
        print(f"up to date: {stamp.name}")
        return

    stamp.unlink(missing_ok=True)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    result = subprocess.run(command)
    seconds = time.monotonic() - start
    missing = [out for out in args.outputs if not Path(out).exists()]
    if result.returncode != 0 or missing:
        sys.exit(f"{stamp.name}: failed after {seconds:.0f} s" + (f", missing {' '.join(missing)}" if missing else ""))
    stamp.write_text(wanted + "\n")
    print(f"{stamp.name}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
