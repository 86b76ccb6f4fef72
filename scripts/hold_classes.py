#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from hold_area import LIMIT_PCT, UNCOUNTED, def_instances, liberty_areas  # noqa: E402
from lefdef import read_lef  # noqa: E402

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
DATABASES = ["final", "unrepaired"]
SCRIPT = Path(__file__).resolve().parent / "hold_classes.tcl"
MACRO = re.compile(r"^sky130_sram_")

CLASSES = ["reg_to_reg", "reg_to_sram", "sram_to_reg", "input_to_reg", "reg_to_output", "scan_lockup", "scan_tree",
           "reset_removal", "other"]
TITLES = {
    "reg_to_reg": "register to register, one clock domain",
    "reg_to_sram": "register to SRAM input pin",
    "sram_to_reg": "SRAM output to register",
    "input_to_reg": "input port to register",
    "reg_to_output": "register to output port",
    "scan_lockup": "scan shift from one tree to another, through a lockup latch",
    "scan_tree": "scan shift within one tree",
    "reset_removal": "removal at an asynchronous clear or set pin",
    "other": "none of the above",
    "untimed": "hold buffers on no timed hold path",
}
SRAM_CLASSES = {"reg_to_sram", "sram_to_reg"}
ESTIMATE = "estimate, typical-only SRAM views"

FIELDS = ["record", "group", "start_pin", "start_kind", "start_cell", "start_lib_pin", "start_clock", "end_pin",
          "end_kind", "end_cell", "end_lib_pin", "end_async", "end_clock", "end_clock_pin", "slack_ns", "hold_buffers"]
RECORD_FIELDS = {"clock_pin": 3, "hold_buffer": 3, "path": len(FIELDS), "untimed_buffer": 2, "lockups": 2,
                 "srams": 2, "sram_margin": 2, "sram_uncertainty": 3, "bare_paths": 2, "end": 2}


def fail(message):
    sys.exit(f"hold_classes: {message}")


def digest(paths, names=True):
    hashes = hashlib.sha256()
    for path in paths:
        if names:
            hashes.update(str(path).encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hashes.update(block)
    return hashes.hexdigest()


def pairs(words, option):
    if len(words) % 2:
        fail(f"{option} takes names and files in turn, not {' '.join(words)}")
    return dict(zip(words[::2], words[1::2]))


def scan_in_pins(path):
    pins, cell, pin = set(), None, None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if cell and pin and re.match(r'\s*nextstate_type\s*:\s*"?scan_in"?\s*;', line):
            pins.add((cell, pin))
    if not pins:
        fail(f"no scan inputs (nextstate_type scan_in) in {path}")
    return pins


def sram_margins(sdc):
    text = Path(sdc).read_text()
    table = re.search(r"set\s+sram_hold_margins\s+\{([^}]*)\}", text)
    base = re.search(r"set_clock_uncertainty\s+-hold\s+\[expr\s+\{([\d.]+)\s*\+\s*\$sram_hold_margin\}\]", text)
    if not table or not base:
        fail(f"{sdc} has no hold margin at the SRAM input pins (sram_hold_margins and its clock uncertainty)")
    words = table.group(1).split()
    return {corner: float(margin) for corner, margin in zip(words[::2], words[1::2])}, float(base.group(1))


# timer runs

def run(command, log, timeout, environment=None, what=""):
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"cannot run {command[0]}")
    except subprocess.TimeoutExpired:
        fail(f"{what} ran past {timeout} s, see {log}")
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0 or "[ERROR" in text or re.search(r"^Error", text, re.M):
        fail(f"{what} failed, see {log}")
    return time.time() - start


def extract(args, corner, work):
    spef = work / f"frcc_{corner}.spef"
    stamp = Path(f"{spef}.sha256")
    inputs = [args.final_def, args.rules[corner], args.cut_lefs[corner], args.extraction] + args.lef
    key = digest(inputs)
    if spef.is_file() and stamp.is_file() and stamp.read_text().strip() == key:
        print(f"hold_classes: {spef.name} is up to date")
        return spef
    stamp.unlink(missing_ok=True)
    environment = dict(os.environ, HANDOFF_THREADS=str(args.session_threads), HANDOFF_DEF=args.final_def,
                       HANDOFF_LEFS=" ".join(args.lef), HANDOFF_CORNER=corner, HANDOFF_RULES=args.rules[corner],
                       HANDOFF_CUT_LEF=args.cut_lefs[corner], HANDOFF_SPEF=str(spef))
    seconds = run(shlex.split(args.sta) + [args.extraction], work / f"extract_{corner}.log", args.timeout, environment,
                  f"the extraction at {corner}")
    if not spef.is_file():
        fail(f"the extraction at {corner} wrote no {spef}")
    stamp.write_text(key + "\n")
    print(f"hold_classes: extracted {spef.name} in {seconds:.0f} s")
    return spef


# the layout may be run again while the check reads it, so each input is copied once and only the copy is read
def snapshot(source, target):
    before = os.stat(source)
    shutil.copyfile(source, target)
    after = os.stat(source)
    if (before.st_size, before.st_mtime_ns) != (after.st_size, after.st_mtime_ns):
        fail(f"{source} changed while it was copied; the layout is being run again")
    return target


def unrepaired_def(args, work):
    layout = work / "unrepaired.def"
    stamp = Path(f"{layout}.sha256")
    key = digest([args.unrepaired])
    if layout.is_file() and stamp.is_file() and stamp.read_text().strip() == key:
        return layout
    stamp.unlink(missing_ok=True)
    script = work / "unrepaired_def.tcl"
    script.write_text(f"read_db {{{Path(args.unrepaired).resolve()}}}\nwrite_def {{{layout.resolve()}}}\n")
    run(shlex.split(args.layout_tool) + [str(script)], work / "unrepaired_def.log", args.timeout,
        what="writing the DEF of the database before hold repair")
    if not layout.is_file():
        fail(f"no {layout} written")
    stamp.write_text(key + "\n")
    return layout


def session(args, database, layout, spef, corner, mode, work, trees=""):
    table = work / f"{database}_{corner}_{mode}.tsv"
    table.unlink(missing_ok=True)
    libraries = [str(Path(args.cell_libs) / f"sky130_fd_sc_hd__{corner}.lib")] + args.macro_libs
    environment = dict(os.environ, SIGNOFF_CORNER=corner, HOLD_THREADS=str(args.session_threads),
                       HOLD_LEFS=" ".join(args.lef), HOLD_LIBS=" ".join(libraries), HOLD_DEF=str(layout),
                       HOLD_SPEF=str(spef or ""), HOLD_RC=args.rc, HOLD_SDC=args.sdc[mode], HOLD_PREFIX=args.prefix,
                       HOLD_SRAM_CELLS=args.sram_cells, HOLD_LOCKUP_CELL=args.lockup_cell, HOLD_TREES=str(trees),
                       HOLD_OUT=str(table))
    log = work / f"{database}_{corner}_{mode}.log"
    seconds = run(shlex.split(args.sta) + [str(SCRIPT)], log, args.timeout, environment,
                  f"the timer on the {database} layout at {corner} in {mode}")
    if spef and not re.search(r"^hold_classes: \d+ drivers without parasitics", log.read_text(errors="replace"), re.M):
        fail(f"no parasitic annotation report in {log}")
    print(f"hold_classes: {database} {corner} {mode} timed in {seconds:.0f} s")
    return table


# in shift every tree runs on clk_scan, so the shift session takes each register's tree from the functional one
def sessions_of_corner(args, database, layout, spef, corner, work):
    functional = session(args, database, layout, spef, corner, "func", work)
    trees = work / f"{database}_{corner}_trees.tsv"
    with open(trees, "w") as handle:
        for pin, clocks in Session(functional).clocks.items():
            handle.write(f"{pin}\t{' '.join(sorted(clocks))}\n")
    session(args, database, layout, spef, corner, "shift", work, trees)


# tables

class Session:
    def __init__(self, path):
        self.path = path
        self.clocks = {}
        self.buffers = {}
        self.untimed = set()
        self.paths = []
        self.counts = {}
        self.margin = None
        self.uncertainty = None
        if not Path(path).is_file():
            fail(f"missing {path}")
        lines = Path(path).read_text().splitlines()
        if not lines or lines[0].split("\t") != FIELDS:
            fail(f"{path} has no header")
        ended = None
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            record = fields[0]
            if ended is not None or RECORD_FIELDS.get(record) != len(fields):
                fail(f"{path}:{number}: unparsed line {line[:120]}")
            try:
                if record == "clock_pin":
                    self.clocks[fields[1]] = frozenset(fields[2].split())
                elif record == "hold_buffer":
                    self.buffers[fields[1]] = fields[2]
                elif record == "untimed_buffer":
                    self.untimed.add(fields[1])
                elif record in ("lockups", "srams", "bare_paths"):
                    self.counts[record] = int(fields[1])
                elif record == "sram_margin":
                    self.margin = float(fields[1])
                elif record == "sram_uncertainty":
                    self.uncertainty = float(fields[2])
                elif record == "path":
                    path_fields = dict(zip(FIELDS, fields))
                    path_fields["slack_ns"] = float(path_fields["slack_ns"])
                    path_fields["end_async"] = {"0": False, "1": True}[path_fields["end_async"]]
                    path_fields["hold_buffers"] = path_fields["hold_buffers"].split()
                    self.paths.append(path_fields)
                elif record == "end":
                    ended = int(fields[1])
            except (KeyError, ValueError):
                fail(f"{path}:{number}: unparsed line {line[:120]}")
        if ended is None:
            fail(f"{path} ends early, with no end record")
        if ended != len(self.paths):
            fail(f"{path}: {len(self.paths)} paths read of {ended}")
        if set(self.counts) != {"lockups", "srams", "bare_paths"}:
            fail(f"{path} does not count the lockup latches, the SRAMs and the paths over nets without parasitics")
        if self.counts["bare_paths"]:
            fail(f"{path}: {self.counts['bare_paths']} hold paths cross nets without parasitics")


def instance(pin):
    return pin.rsplit("/", 1)[0]


def classify(path, mode, trees, scan_pins):
    start, end = path["start_kind"], path["end_kind"]
    if path["end_async"]:
        return "reset_removal"
    if "lockup" in (start, end):
        return "scan_lockup"
    if start == "flop" and end == "sram":
        return "reg_to_sram"
    if start == "sram" and end == "flop":
        return "sram_to_reg"
    if start == "port" and end == "flop":
        return "input_to_reg"
    if start == "flop" and end == "port":
        return "reg_to_output"
    if start == "flop" and end == "flop":
        if mode == "shift":
            start_tree = trees.get(instance(path["start_pin"]))
            same_tree = bool(start_tree) and start_tree == trees.get(instance(path["end_pin"]))
            if (path["end_cell"], path["end_lib_pin"]) in scan_pins:
                return "scan_tree" if same_tree else "other"
            return "reg_to_reg" if same_tree else "other"
        if path["start_clock"] and path["start_clock"] == path["end_clock"]:
            return "reg_to_reg"
    return "other"


def other_reason(path, mode, trees):
    start = re.sub(r"_\d+$", "", path["start_cell"]) if path["start_kind"] == "cell" else path["start_kind"]
    end = re.sub(r"_\d+$", "", path["end_cell"]) if path["end_kind"] == "cell" else path["end_kind"]
    if mode == "shift":
        clocks = [" ".join(sorted(trees.get(instance(path[pin]), []))) for pin in ("start_pin", "end_pin")]
        clocks = [f"{clock or 'no'} tree" for clock in clocks]
    else:
        clocks = [path["start_clock"] or "no clock", path["end_clock"] or "no clock"]
    return f"{start} to {end} {path['end_lib_pin']} ({clocks[0]} to {clocks[1]})".replace("  ", " ")


def instance_trees(session):
    trees = defaultdict(set)
    for pin, clocks in session.clocks.items():
        trees[instance(pin)] |= clocks
    return {cell: frozenset(clocks) for cell, clocks in trees.items()}


def summarize(session, mode, trees, scan_pins):
    worst = {name: {} for name in CLASSES}
    reasons = defaultdict(set)
    buffer_paths = {}
    for path in session.paths:
        name = classify(path, mode, trees, scan_pins)
        slack = path["slack_ns"]
        ends = worst[name]
        if path["end_pin"] not in ends or slack < ends[path["end_pin"]]:
            ends[path["end_pin"]] = slack
        if name == "other":
            reasons[other_reason(path, mode, trees)].add(path["end_pin"])
        for buffer in path["hold_buffers"]:
            if buffer not in buffer_paths or slack < buffer_paths[buffer][0]:
                buffer_paths[buffer] = (slack, name)
    return worst, reasons, buffer_paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final-def", required=True, help="routed layout")
    parser.add_argument("--unrepaired", required=True, help="database written just before hold repair")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-libs", required=True, help="folder of the cell libraries, one file a corner")
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--area-lib", required=True, help="cell library with the areas")
    parser.add_argument("--sdc", nargs="+", required=True, help="each mode and its constraints, func and shift")
    parser.add_argument("--rc", required=True, help="wire resistance and capacitance, for estimates")
    parser.add_argument("--rules", nargs="+", default=[], help="each corner and its extraction rules")
    parser.add_argument("--cut-lefs", nargs="+", default=[], help="each corner and the LEF with its via resistance")
    parser.add_argument("--extraction", default="flow/handoff_parasitics.tcl")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold repair's cells")
    parser.add_argument("--lockup-cell", required=True)
    parser.add_argument("--sram-cells", default="sky130_sram_*")
    parser.add_argument("--sta", default="openroad -no_init -no_splash -exit", help="timer command")
    parser.add_argument("--layout-tool", default="", help="command that reads the database and writes its DEF")
    parser.add_argument("--threads", type=int, default=4, help="threads in all")
    parser.add_argument("--jobs", type=int, default=1, help="timer sessions at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--tables", help="output folder of an earlier run, judged again without the timer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    args.sdc = pairs(args.sdc, "--sdc")
    args.rules = pairs(args.rules, "--rules")
    args.cut_lefs = pairs(args.cut_lefs, "--cut-lefs")
    args.jobs = max(1, min(args.jobs, args.threads))
    args.session_threads = max(1, args.threads // args.jobs)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    work = Path(args.tables) if args.tables else out
    sources = []
    if args.tables:
        args.final_def = str(work / "final.def")
        sources.append(f"{args.tables} (the timer's tables and the layout copy of an earlier run)")

    # inputs
    if set(args.sdc) != set(MODES):
        fail(f"--sdc must name {' and '.join(MODES)}")
    needed = [args.final_def, args.area_lib, *args.sdc.values(), *args.lef]
    if not args.tables:
        needed += [args.unrepaired, args.rc, args.extraction, SCRIPT, *args.macro_libs]
        needed += [Path(args.cell_libs) / f"sky130_fd_sc_hd__{corner}.lib" for corner in args.corners]
        for corner in args.corners:
            if corner not in args.rules or corner not in args.cut_lefs:
                fail(f"no extraction rules or via resistance for {corner}")
            needed += [args.rules[corner], args.cut_lefs[corner]]
        if not args.layout_tool:
            fail("--layout-tool is needed to read the database before hold repair")
    for path in needed:
        if not Path(path).is_file():
            fail(f"missing {path}")
    margins = {}
    for mode, sdc in args.sdc.items():
        margins[mode] = sram_margins(sdc)
        for corner in args.corners:
            if corner not in margins[mode][0]:
                fail(f"{sdc} gives no SRAM hold margin for {corner}")

    # timer sessions, one database, corner and mode each
    if not args.tables:
        if os.stat(args.unrepaired).st_mtime > os.stat(args.final_def).st_mtime:
            fail(f"{args.unrepaired} is newer than {args.final_def}; the layout is being run again")
        for name, source in (("final.def", "final_def"), ("unrepaired.odb", "unrepaired")):
            copy = snapshot(getattr(args, source), out / name)
            sources.append(f"{getattr(args, source)} (sha256 {digest([copy], False)[:12]})")
            setattr(args, source, str(copy))
        with ThreadPoolExecutor(args.jobs) as pool:
            spefs = dict(zip(args.corners, pool.map(lambda corner: extract(args, corner, out), args.corners)))
        layouts = {"final": args.final_def, "unrepaired": unrepaired_def(args, out)}

        def corner_run(key):
            database, corner = key
            spef = spefs[corner] if database == "final" else None
            sessions_of_corner(args, database, layouts[database], spef, corner, out)

        with ThreadPoolExecutor(args.jobs) as pool:
            list(pool.map(corner_run, [(database, corner) for database in DATABASES for corner in args.corners]))

    # hold buffers and the standard-cell area, counted as the hold area check counts them
    areas = liberty_areas(args.area_lib)
    masters = read_lef(args.lef)
    scan_pins = scan_in_pins(args.area_lib)
    cell_area, buffer_area, unknown = 0.0, {}, set()
    for name, master in def_instances(args.final_def):
        if MACRO.match(master) or UNCOUNTED.search(master):
            continue
        if master in areas:
            area = areas[master]
        elif master in masters:
            area = masters[master].width * masters[master].height
        else:
            unknown.add(master)
            continue
        cell_area += area
        if name.lstrip("\\").startswith(args.prefix):
            buffer_area[name.lstrip("\\")] = area
    if unknown:
        fail(f"no area for {sorted(unknown)[:5]}")
    if not cell_area:
        fail(f"no standard cells in {args.final_def}")
    total_area = sum(buffer_area.values())
    share = 100 * total_area / cell_area

    # classes
    rows, failures = [], []
    notes, others = defaultdict(list), defaultdict(dict)
    for corner in args.corners:
        sessions = {(database, mode): Session(work / f"{database}_{corner}_{mode}.tsv")
                    for database in DATABASES for mode in MODES}
        for database in DATABASES:
            trees = instance_trees(sessions[(database, "func")])
            for mode in MODES:
                table = sessions[(database, mode)]
                margin, base = margins[mode][0][corner], margins[mode][1]
                if table.counts["srams"]:
                    if table.margin is None or abs(table.margin - margin) > 1e-6:
                        fail(f"{table.path}: the constraints took an SRAM hold margin of {table.margin} ns, "
                             f"not {margin} ns")
                    if table.uncertainty is None or abs(table.uncertainty - (base + margin)) > 5e-4:
                        fail(f"{table.path}: the hold uncertainty at the SRAM clock pins is {table.uncertainty} ns, "
                             f"not {base + margin:.3f} ns")
                table.summary = summarize(table, mode, trees, scan_pins)
        final = sessions[("final", MODES[0])]
        if final.counts["srams"]:
            notes[f"SRAM hold margin {final.margin:.3f} ns, hold uncertainty at the SRAM clock pins "
                  f"{final.uncertainty:.3f} ns"].append(corner)
        for mode in MODES:
            final = sessions[("final", mode)]
            before = sessions[("unrepaired", mode)]
            worst, reasons, buffer_paths = final.summary
            worst_before = before.summary[0]
            expected = ["reg_to_reg", "input_to_reg", "reg_to_output", "reset_removal"]
            if final.counts["srams"]:
                expected += ["reg_to_sram", "sram_to_reg"]
            if mode == "shift":
                expected += ["scan_tree"] + (["scan_lockup"] if final.counts["lockups"] else [])
            for name in expected:
                if not worst[name] or not worst_before[name]:
                    fail(f"no {TITLES[name]} paths in {mode} at {corner}; the class cannot be judged")
            if set(final.buffers) != set(buffer_area):
                fail(f"{final.path}: the timer sees {len(final.buffers)} hold buffers and the DEF "
                     f"{len(buffer_area)}")
            served = defaultdict(list)
            for buffer in buffer_area:
                served[buffer_paths[buffer][1] if buffer in buffer_paths else "untimed"].append(buffer)
            for name in CLASSES + ["untimed"]:
                ends = worst.get(name, {})
                slack = min(ends.values()) if ends else None
                failing = sum(1 for value in worst_before.get(name, {}).values() if value < 0)
                buffers = served.get(name, [])
                rows.append([mode, corner, name, "" if slack is None else f"{slack:.3f}",
                             "" if name == "untimed" else failing, len(buffers),
                             f"{sum(buffer_area[buffer] for buffer in buffers):.1f}", len(ends),
                             ESTIMATE if name in SRAM_CLASSES else ""])
                if slack is not None and slack < 0:
                    failures.append(f"{TITLES[name]} at {corner} in {mode}: worst hold slack {slack:.3f} ns")
            for reason, ends in reasons.items():
                others[(mode, reason)][corner] = len(ends)
            if final.untimed:
                notes[f"{len(final.untimed)} hold buffers lie on no timed hold path in {mode}"].append(corner)
            if before.buffers:
                count = len(before.buffers)
                notes[f"the database before hold repair already holds {count} {'cell' if count == 1 else 'cells'} "
                      f"named {args.prefix}*"].append(corner)

    # outputs
    table = out / "hold_classes.csv"
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "corner", "class", "worst_hold_slack_ns", "failing_endpoints_before_repair",
                         "hold_buffers", "hold_buffer_area_um2", "endpoints", "note"])
        writer.writerows(rows)
    if share >= LIMIT_PCT:
        failures.append(f"hold buffers take {share:.2f} % of the standard-cell area, the budget is {LIMIT_PCT:g} %")
    lines = [f"{'FAIL' if failures else 'PASS'}  hold by endpoint class at {', '.join(args.corners)} in "
             f"{' and '.join(MODES)}",
             f"hold buffers ({args.prefix}*): {len(buffer_area)}, {total_area:.1f} um2 of {cell_area:.1f} um2 of "
             f"standard cells, {share:.2f} % against {LIMIT_PCT:g} %",
             f"read: {', '.join(sources)}"]
    for mode in MODES:
        lines.append(f"{mode}:")
        lines.append(f"  {'class':<14} {'corner':<13} {'worst_ns':>9} {'fail_before':>11} {'buffers':>7} "
                     f"{'area_um2':>9} {'endpoints':>9}")
        for row in rows:
            if row[0] == mode and (row[7] or row[5]):
                lines.append(f"  {row[2]:<14} {row[1]:<13} {row[3]:>9} {row[4]:>11} {row[5]:>7} {row[6]:>9} {row[7]:>9}"
                             + ("  estimate" if row[8] else ""))
    if others:
        lines.append(f"endpoints of class other ({', '.join(args.corners)}):")
        for (mode, reason), counts in sorted(others.items(), key=lambda item: (item[0][0], -max(item[1].values()))):
            lines.append(f"  {mode:<5} {'/'.join(str(counts.get(corner, 0)) for corner in args.corners):>12}  {reason}")
    for note, corners in notes.items():
        lines.append(f"{note}, at {', '.join(dict.fromkeys(corners))}")
    lines += [f"FAIL  {failure}" for failure in failures]
    lines.append(f"SRAM classes rest on the SRAMs' typical-only views and are estimates; {table}; "
                 f"{time.time() - started:.0f} s")
    (out / "hold_classes.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
