#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

ERROR_LINE = re.compile(r"^\s*%?(error|fatal)\b|assert\w*\b.*\bfail", re.IGNORECASE)


def fail(message):
    sys.exit(f"long_bench: {message}")


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9_.=-]+", "_", plusargs.replace("+", " ").strip())


def verdict(returncode, stdout_path, stderr_path):
    """None for a pass, else the reason"""
    if returncode != 0:
        return f"exit {returncode}"
    lines = stdout_path.read_text(errors="replace").splitlines()
    lines += stderr_path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("FAIL ") or "BENCH FAIL" in line or ERROR_LINE.search(line):
            return f"failing line: {line.strip()}"
    printed = [line.strip() for line in stdout_path.read_text(errors="replace").splitlines() if line.strip()]
    if not printed:
        return "no output"
    if printed[-1] != "BENCH PASS":
        return f"last line is not BENCH PASS: {printed[-1]}"
    return None


def main():
    parser = argparse.ArgumentParser(description="bench runs too long for the sign-off's bench")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--simulator", required=True,
                        help="simulator command that compiles and runs, with {threads} where its thread count goes")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", required=True, help="folder of the SRAM models")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run, repeated for more")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    args = parser.parse_args()

    if args.threads < 1:
        fail(f"thread count {args.threads}")
    if "{threads}" not in args.simulator:
        fail("the simulator command has no {threads} field")
    # design.json names its files from the project's root, where the runs start
    root = Path.cwd()
    try:
        design = json.load(open(args.design))
        bench = design["bench"]
        sources = [root / name for name in design["files"] + bench["files"]]
        data = [root / name for name in bench.get("data", [])]
        includes = [root / name for name in design.get("inc", []) + bench.get("inc", [])]
        top = bench["top"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {args.design}: {error}")
    cells = [Path(args.cells) / "primitives.v", Path(args.cells) / "sky130_fd_sc_hd.v"]
    macros = [Path(args.macros) / f"{name}.v" for name in design.get("macros") or []]
    for path in sources + data + cells + macros:
        if not path.is_file():
            fail(f"missing {path}")

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # The SRAM models print every access unless VERBOSE is 0, which would make a log of a long run
    # tens of megabytes, so quiet copies are read instead.
    quiet = out / "macros"
    quiet.mkdir(exist_ok=True)
    for index, path in enumerate(macros):
        macros[index] = quiet / path.name
        macros[index].write_text(re.sub(r"(parameter\s+VERBOSE\s*=\s*)\d+", r"\g<1>0", path.read_text()))

    files = out / "files.f"
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY="] + [f"-I{path}" for path in includes]
    for path in cells:
        lines += ["-v", str(path)]
    lines += [str(path) for path in macros + sources]
    files.write_text("\n".join(lines) + "\n")
    simulator = shlex.split(args.simulator.replace("{threads}", str(args.threads)))

    results = []
    for plusargs in args.run:
        name = run_name(plusargs)
        stdout_path = out / f"{name}.log"
        stderr_path = out / f"{name}.err"
        command = simulator + ["-f", str(files), "--top", top] + shlex.split(plusargs)
        (out / f"{name}.cmd").write_text(shlex.join(command) + "\n")
        start = time.monotonic()
        try:
            with open(stdout_path, "w") as stdout, open(stderr_path, "w") as stderr:
                process = subprocess.Popen(command, cwd=root, stdout=stdout, stderr=stderr, start_new_session=True)
                try:
                    returncode = process.wait(timeout=args.timeout)
                    reason = verdict(returncode, stdout_path, stderr_path)
                except subprocess.TimeoutExpired:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
                    reason = f"ran past {args.timeout} s"
        except OSError as error:
            reason = f"cannot run {command[0]}: {error}"
        seconds = time.monotonic() - start
        results.append(reason is None)
        state = "PASS" if reason is None else f"FAIL ({reason})"
        print(f"{state} {plusargs}: {seconds:.1f} s, log {stdout_path}", flush=True)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
