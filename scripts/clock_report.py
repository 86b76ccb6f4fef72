#!/usr/bin/env python3
import argparse
import csv
import os
import shlex
import statistics
import subprocess
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SCRIPT = Path(__file__).resolve().parent / "clock_report.tcl"

# targets of the plan, in ns, at every corner
INSERTION = {"clk_sys": 3.5, "clk_smp": 3.0, "clk_ring": None}
SKEW = 0.6
PORT_SPREAD = 0.4

DATA_INPUTS = "dma_in_* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* " \
              "ahb_hmastlock ahb_hwdata* ahb_hready ring_in_*"
DATA_OUTPUTS = "dma_out_* ahb_hrdata* ahb_hreadyout ahb_hresp irq* ring_out_* fr_*_txd fr_*_txen_n"


def fail(message):
    sys.exit(f"clock_report: {message}")


def read_arrivals(path):
    sinks = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "clock,pin,cell,port_register,arrival_ns":
        fail(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split(",")
        try:
            clock, pin, cell, port, arrival = fields
            sinks.setdefault(clock, []).append((pin, cell.startswith("sky130_sram_"), port == "1", float(arrival)))
        except ValueError:
            fail(f"{path}: unparsed line {line}")
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", default="", help="parasitics, with {corner} for the corner's name; estimated if left out")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-libs", required=True, help="folder of the cell libraries, one file a corner")
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--rc", required=True, help="wire resistance and capacitance, for estimates")
    parser.add_argument("--sta", required=True, help="timer command, with its thread count")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    needed = [args.def_file, args.sdc, args.rc, SCRIPT] + args.lef + args.macro_libs
    needed += [args.spef.format(corner=corner) for corner in CORNERS if args.spef]
    needed += [Path(args.cell_libs) / f"sky130_fd_sc_hd__{corner}.lib" for corner in CORNERS]
    for path in needed:
        if not Path(path).is_file():
            fail(f"missing {path}")

    rows, failed = [], []
    for corner in CORNERS:
        arrivals = out / f"arrivals_{corner}.csv"
        arrivals.unlink(missing_ok=True)
        environment = dict(os.environ, CLOCK_THREADS=args.threads, CLOCK_DEF=args.def_file, CLOCK_SDC=args.sdc,
                           CLOCK_SPEF=args.spef.format(corner=corner) if args.spef else "", CLOCK_RC=args.rc,
                           CLOCK_LEFS=" ".join(args.lef), CLOCK_OUT=str(arrivals),
                           CLOCK_LIBS=" ".join([str(Path(args.cell_libs) / f"sky130_fd_sc_hd__{corner}.lib")]
                                               + args.macro_libs),
                           CLOCK_DATA_INPUTS=DATA_INPUTS, CLOCK_DATA_OUTPUTS=DATA_OUTPUTS)
        log = out / f"timer_{corner}.log"
        command = shlex.split(args.sta) + [str(SCRIPT)]
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
        except FileNotFoundError:
            fail(f"cannot run {command[0]}")
        except subprocess.TimeoutExpired:
            fail(f"the timer ran past {args.timeout} s at {corner}, see {log}")
        text = log.read_text(errors="replace")
        if result.returncode != 0 or not arrivals.is_file() or "[ERROR" in text or "Error:" in text:
            fail(f"the timer failed at {corner}, see {log}")
        if args.spef and "clock_report: 0 clock drivers without parasitics" not in text:
            fail(f"clock nets without parasitics at {corner}, see {log}")
        sinks = read_arrivals(arrivals)

        for clock, limit in INSERTION.items():
            if clock not in sinks:
                fail(f"no sinks of {clock} at {corner}")
            times = [arrival for _, _, _, arrival in sinks[clock]]
            registers = [arrival for _, macro, _, arrival in sinks[clock] if not macro]
            macros = [arrival for _, macro, _, arrival in sinks[clock] if macro]
            ports = [arrival for _, macro, port, arrival in sinks[clock] if port and not macro]
            mean = statistics.fmean(registers)
            skew = max(times) - min(times)
            spread = max((abs(arrival - mean) for arrival in ports), default=0.0)
            checks = [skew <= SKEW, spread <= PORT_SPREAD, bool(ports)]
            if limit is not None:
                checks.append(max(times) <= limit)
            passed = all(checks)
            rows.append([corner, clock, len(registers), len(macros), len(ports), f"{statistics.fmean(times):.3f}",
                         f"{min(times):.3f}", f"{max(times):.3f}", f"{skew:.3f}", f"{mean:.3f}", f"{spread:.3f}",
                         "" if limit is None else limit, SKEW, PORT_SPREAD, "pass" if passed else "fail",
                         "estimate, typical-only SRAM views" if macros else ""])
            if not passed:
                failed.append(f"{clock} at {corner}")
            print(f"{'PASS' if passed else 'FAIL'}  {corner} {clock}: {len(registers)} registers and {len(macros)} macro pins, "
                  f"insertion mean {statistics.fmean(times):.3f} max {max(times):.3f} ns"
                  + (f" (limit {limit})" if limit is not None else "")
                  + f", skew {skew:.3f} ns, {len(ports)} port registers within {spread:.3f} ns of the mean")

    table = out / "clock_report.csv"
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["corner", "clock", "registers", "macro_pins", "port_registers", "insertion_mean_ns",
                         "insertion_min_ns", "insertion_max_ns", "skew_ns", "register_mean_ns", "port_spread_ns",
                         "insertion_limit_ns", "skew_limit_ns", "port_spread_limit_ns", "result", "note"])
        writer.writerows(rows)
    print(f"parasitics {'from ' + args.spef if args.spef else 'estimated from placement'}; SRAM timing is typical only, so "
          f"figures at macro pins are estimates; {table}")
    print(f"{len(failed)} of {len(rows)} clock figures miss a target" if failed else "every clock meets its targets")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
