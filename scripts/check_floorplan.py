#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from lefdef import REPEATER, SEQUENTIAL, Netlist, placed_size, read_def, read_lef, read_vias, turned, unescape  # noqa: E402

# floorplan and scan targets
UTILIZATION = 45.0
UTILIZATION_BELOW = 10.0
UTILIZATION_ROUTED = 0.5
ASPECT = (1.35, 1.65)
CHAINS = 8
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYERS = ("met1", "met4", "met5")
LEAST_CHANNEL = 60.0
TAP_ROW = 14.0
MUX_REACH = 30.0
BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"
CLOCK_ROOTS = {"u_clkmux_sys.u_cell": ("sys", "clk_sys"), "u_clkmux_ring.u_cell": ("ring", "clk_ring"),
               "u_clkmux_smp.u_cell": ("smp", "clk_smp")}
SIDES = [
    ("north", r"ahb_\w+(\[\d+\])?|irq\[\d+\]|ring_\w+(\[\d+\])?|clk_sys|clk_ring|rst_sys_n|rst_ring_n"),
    ("west", r"dma_in_\w+(\[\d+\])?"),
    ("east", r"dma_out_\w+(\[\d+\])?"),
    ("south", r"fr_[ab]_\w+|clk_smp|rst_smp_n|clk_scan|scan_\w+(\[\d+\])?"),
]
UNCOUNTED = re.compile(r"__(fill|decap)")


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name:24s} {figure}")
        if not passed:
            self.failed.append(name)


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).replace("$$", "$")
    return settings


def setting(settings, name):
    if name not in settings:
        sys.exit(f"check_floorplan: the settings lack {name}")
    return settings[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="later files override earlier ones")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", help="the chain table of the flow, compared with the DEF")
    parser.add_argument("--routed", action="store_true", help="the final layout, held to the target within half a point")
    args = parser.parse_args()

    for path in [args.def_file] + args.settings + args.lef + ([args.chains] if args.chains else []):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: missing {path}")
    settings = read_settings(args.settings)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    if design.die is None or not design.rows or not design.components or not design.pins or not design.nets:
        sys.exit("check_floorplan: the DEF lacks its die, rows, components, pins or nets")
    unknown = sorted({c.master for c in design.components.values() if c.master not in masters})
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {unknown[:5]}")
    report = Report()

    die_x1, die_y1, die_x2, die_y2 = design.die
    core = [min(r[2] for r in design.rows), min(r[3] for r in design.rows), 0.0, 0.0]
    row_height = masters[setting(settings, "TAP_CELL_NAME")].height
    for _, site, x, y, _, count_x, count_y, step_x in design.rows:
        core[2] = max(core[2], x + count_x * step_x)
        core[3] = max(core[3], y + count_y * row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    halo_x, halo_y = (float(v) for v in setting(settings, "MACRO_PLACE_HALO").split())
    macros, cells = {}, {}
    for name, component in design.components.items():
        master = masters[component.master]
        if component.status == "UNPLACED":
            report.check("placed", False, f"{unescape(name)} has no place")
            continue
        width, height = placed_size(master, component.orient)
        box = (component.x, component.y, component.x + width, component.y + height)
        (macros if master.kind.startswith("BLOCK") else cells)[name] = (component, box)

    # outline
    ratio = core_width / core_height
    report.check("outline", ASPECT[0] <= ratio <= ASPECT[1],
                 f"core {core_width:.1f} x {core_height:.1f} um, {ratio:.2f}:1, long side east-west")

    # utilization: cells with taps and buffers, over the core less each macro and its keep-out
    cell_area = sum(masters[component.master].width * masters[component.master].height
                    for component, _ in cells.values() if not UNCOUNTED.search(component.master))
    blocked = 0.0
    for _, (x1, y1, x2, y2) in macros.values():
        bx1, by1 = max(x1 - halo_x, core[0]), max(y1 - halo_y, core[1])
        bx2, by2 = min(x2 + halo_x, core[2]), min(y2 + halo_y, core[3])
        blocked += max(0.0, bx2 - bx1) * max(0.0, by2 - by1)
    utilization = 100 * cell_area / (core_width * core_height - blocked)
    target = float(setting(settings, "CORE_UTILIZATION"))
    report.check("utilization target", target == UTILIZATION, f"setting {target:g} %, plan {UTILIZATION:g} %")
    # a placed design still lacks the trees, hold buffers and repairs, so only its top is bounded
    if args.routed:
        lowest, highest = UTILIZATION - UTILIZATION_ROUTED, UTILIZATION + UTILIZATION_ROUTED
    else:
        lowest, highest = UTILIZATION - UTILIZATION_BELOW, UTILIZATION + UTILIZATION_ROUTED
    report.check("utilization", lowest <= round(utilization, 1) <= highest,
                 f"{utilization:.1f} % ({cell_area / 1e6:.4f} mm2 of cells over {(core_width * core_height - blocked) / 1e6:.4f} mm2)")

    # keep-outs: no cell in a macro's halo, and no row piece too short for a tap beside a macro
    intruders = []
    for name, (component, (x1, y1, x2, y2)) in cells.items():
        for _, (mx1, my1, mx2, my2) in macros.values():
            if x1 < mx2 + halo_x and x2 > mx1 - halo_x and y1 < my2 + halo_y and y2 > my1 - halo_y:
                intruders.append(unescape(name))
    report.check("keep-outs", not intruders and halo_x > 0 and halo_y > 0,
                 f"halo {halo_x:g} x {halo_y:g} um, {len(intruders)} cells inside" + (f", such as {intruders[0]}" if intruders else ""))
    slivers = []
    channel = float(setting(settings, "MACRO_PLACE_CHANNEL").split()[0])
    for name, (_, (x1, y1, x2, y2)) in macros.items():
        gaps = (x1 - halo_x - core[0], core[2] - x2 - halo_x, y1 - halo_y - core[1], core[3] - y2 - halo_y)
        if any(0.001 < gap < TAP_ROW for gap in gaps):
            slivers.append(unescape(name))
    narrow = []
    for first, (_, a) in macros.items():
        for second, (_, b) in macros.items():
            if first < second:
                gap_x = max(b[0] - a[2], a[0] - b[2])
                gap_y = max(b[1] - a[3], a[1] - b[3])
                if max(gap_x, gap_y) < channel:
                    narrow.append(f"{unescape(first)}/{unescape(second)} {max(gap_x, gap_y):.1f} um")
    report.check("channels", channel >= LEAST_CHANNEL and not narrow and not slivers,
                 f"least {channel:g} um between macros; {len(narrow)} narrower, {len(slivers)} macros leave row pieces under {TAP_ROW:g} um"
                 + (f", such as {narrow[0] if narrow else slivers[0]}" if narrow or slivers else ""))

    # macros: banks turned, top edges on the routing grid
    pitch, offset = (float(v) for v in setting(settings, "MACRO_TOP_GRID").split())
    banks = [(name, component.orient) for name, (component, _) in macros.items() if component.master == BANK]
    flat = [unescape(name) for name, orient in banks if not turned(orient)]
    report.check("bank orientation", len(banks) == 4 and not flat,
                 f"{len(banks)} banks, orientations {sorted({o for _, o in banks})}" + (f", unturned {flat}" if flat else ""))
    off_grid = [unescape(n) for n, (_, box) in macros.items() if abs(((box[3] - offset) / pitch) - round((box[3] - offset) / pitch)) > 1e-3]
    report.check("macro top edges", not off_grid, f"{len(macros)} macros, top edges at {offset:g} um above a multiple of {pitch:g} um"
                 + (f", off: {off_grid}" if off_grid else ""))

    # pins: sides, the two FlexRay channels in their halves, the pass-through straight across
    wrong, unplaced, layers = [], [], set()
    centre_x = (die_x1 + die_x2) / 2
    for name, pin in design.pins.items():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.x is None:
            unplaced.append(name)
            continue
        layers.add(pin.layer)
        distances = {"west": pin.x - die_x1, "east": die_x2 - pin.x, "south": pin.y - die_y1, "north": die_y2 - pin.y}
        side = min(distances, key=distances.get)
        expected = next((s for s, pattern in SIDES if re.fullmatch(pattern, name)), None)
        if expected is None:
            wrong.append(f"{name} (no side in the plan)")
        elif side != expected:
            wrong.append(f"{name} on the {side}")
        elif name.startswith("fr_a_") and pin.x > centre_x or name.startswith("fr_b_") and pin.x < centre_x:
            wrong.append(f"{name} in the other half")
    skewed = [name for name, pin in design.pins.items() if name.startswith("dma_in_") and pin.y is not None and
              abs(pin.y - design.pins.get(name.replace("dma_in_", "dma_out_"), pin).y) > 0.001]
    report.check("pin sides", not wrong and not unplaced and not skewed,
                 f"{len(design.pins)} pins; {len(wrong)} on a wrong side, {len(unplaced)} unplaced, "
                 f"{len(skewed)} pass-through bits not straight across" + (f": {(wrong + unplaced + skewed)[:3]}" if wrong or unplaced or skewed else ""))

    # routing layers: signals on met1 to met4, supplies on met1, met4 and met5
    low, high = setting(settings, "MIN_ROUTING_LAYER"), setting(settings, "MAX_ROUTING_LAYER")
    pin_layers = {setting(settings, "IO_PLACER_H"), setting(settings, "IO_PLACER_V")} | layers
    vias = {**read_vias(args.lef), **design.vias}
    wires = set().union(set(), *design.wire_layers.values())
    for used in design.wire_vias.values():
        for via in used:
            if via not in vias:
                sys.exit(f"check_floorplan: no definition of the via {via}")
            wires |= set(vias[via])
    supply = set().union(*design.special_layers.values()) if design.special_layers else set()
    # li1 only in the vias down to the cell pins
    signals_ok = ((low, high) == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]) and pin_layers <= set(SIGNAL_LAYERS)
                  and wires <= {"li1", *SIGNAL_LAYERS})
    report.check("routing layers", signals_ok and supply and supply <= set(SUPPLY_LAYERS),
                 f"signals {low} to {high}, pins on {sorted(pin_layers)}, wires on {sorted(wires) or 'none yet'}, supplies on {sorted(supply)}")

    # clock muxes at their clock pins
    far = []
    for name, (domain, port) in CLOCK_ROOTS.items():
        component = next((c for raw, (c, _) in cells.items() if unescape(raw) == name), None)
        pin = design.pins.get(port)
        if component is None or pin is None or pin.x is None or abs(component.x - pin.x) + abs(component.y - pin.y) > MUX_REACH:
            far.append(name)
    report.check("clock muxes", not far, f"each within {MUX_REACH:g} um of its clock pin" + (f", not: {far}" if far else ""))

    check_chains(report, design, masters, settings, args.chains)

    print(f"{len(report.failed)} of the checks fail" if report.failed else "all checks pass")
    sys.exit(1 if report.failed else 0)


def check_chains(report, design, masters, settings, table):
    # each chain back from scan_out through the scan inputs, as the DEF connects them
    count = int(setting(settings, "SCAN_CHAINS"))
    lockup_cell = setting(settings, "SCAN_LOCKUP_CELL")
    gate_cell = setting(settings, "SCAN_OUT_GATE_CELL")
    first_stage = re.compile(setting(settings, "SCAN_SYNC_FIRST_STAGE"))
    netlist = Netlist(design, masters)

    def family(cell):
        return re.sub(r"_\d+$", "", cell)

    roots = {raw: CLOCK_ROOTS[unescape(raw)][0] for raw in design.components if unescape(raw) in CLOCK_ROOTS}
    flops = {name for name, component in design.components.items() if SEQUENTIAL.match(component.master)}
    report.check("chain count", count == CHAINS, f"setting {count}, plan {CHAINS}")

    domains = {}
    unclocked = []
    for flop in flops:
        pin = "CLK_N" if (flop, "CLK_N") in netlist.pin_net else "CLK"
        root, _ = netlist.clock_root(flop, pin, roots)
        if root is None:
            unclocked.append(unescape(flop))
        else:
            domains[flop] = roots[root]
    report.check("flop clocks", not unclocked, f"{len(domains)} flops traced to a clock mux" + (f", not: {unclocked[:3]}" if unclocked else ""))

    chains, faults = [], []
    for index in range(count):
        out_net = netlist.pin_net.get(("PIN", f"scan_out[{index}]"))
        gate = netlist.driver.get(out_net, ("", ""))[0]
        # the repairs may buffer the long net from the gate to the port
        while gate in design.components and REPEATER.match(design.components[gate].master):
            gate = netlist.driver.get(netlist.pin_net.get((gate, "A")), ("", ""))[0]
        if not gate or family(design.components[gate].master) != family(gate_cell):
            faults.append(f"scan_out[{index}] is not driven by {gate_cell}")
            continue
        select, select_pin = netlist.driver.get(netlist.pin_net.get((gate, "B")), ("", ""))
        while select in design.components and REPEATER.match(design.components[select].master):
            select, select_pin = netlist.driver.get(netlist.pin_net.get((select, "A")), ("", ""))
        if (select, select_pin) != ("PIN", "scan_mode"):
            faults.append(f"scan_out[{index}] is not gated by scan_mode")
        chain, lockups, net = [], [], netlist.pin_net.get((gate, "A"))
        while True:
            inst, pin = netlist.driver.get(net, ("", ""))
            if inst == "PIN":
                if pin != f"scan_in[{index}]":
                    faults.append(f"chain {index} starts at {pin}")
                break
            if inst in design.components and REPEATER.match(design.components[inst].master):
                net = netlist.pin_net.get((inst, "A"))
            elif inst in flops and pin in ("Q", "Q_N"):
                chain.append(inst)
                net = netlist.pin_net.get((inst, "SCD"))
            elif inst and family(design.components[inst].master) == family(lockup_cell):
                lockups.append((len(chain), inst))
                net = netlist.pin_net.get((inst, "D"))
            else:
                faults.append(f"chain {index} passes {unescape(inst) or 'nothing'}")
                break
            if len(chain) > len(flops):
                faults.append(f"chain {index} loops")
                break
        chain.reverse()
        lockups = [(len(chain) - position, inst) for position, inst in lockups]
        chains.append((chain, lockups))

    on_chains = [flop for chain, _ in chains for flop in chain]
    lengths = [len(chain) for chain, _ in chains]
    report.check("chains", not faults and len(chains) == count and sorted(on_chains) == sorted(flops)
                 and max(lengths) - min(lengths) <= 1,
                 f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{len(on_chains)} of {len(flops)} flops on them" + (f"; {faults[:2]}" if faults else ""))

    # a lockup latch exactly where a chain passes to another tree, open while the launching clock is low
    missing, extra, ends = [], [], []
    for index, (chain, lockups) in enumerate(chains):
        places = {position: inst for position, inst in lockups}
        for position in range(1, len(chain)):
            change = domains.get(chain[position - 1]) != domains.get(chain[position])
            latch = places.get(position)
            if change and latch is None:
                missing.append(f"chain {index} at {position}")
            elif latch is not None and (not change or netlist.pin_net.get((latch, "GATE_N"))
                                        != netlist.pin_net.get((chain[position - 1], "CLK"))):
                extra.append(f"chain {index} at {position}")
        if chain and first_stage.search(unescape(chain[-1])):
            ends.append(f"chain {index} ends on {unescape(chain[-1])}")
    report.check("lockup latches", not missing and not extra,
                 f"{sum(len(l) for _, l in chains)} latches; {len(missing)} changes of tree without one, {len(extra)} misplaced"
                 + (f": {(missing + extra)[:3]}" if missing or extra else ""))
    report.check("chain ends", not ends, "no chain ends on a synchronizer's first stage" + (f": {ends}" if ends else ""))

    # scan_en reaches every scan enable through buffers, none of which drives more than the tree's leaf fanout
    enable = netlist.pin_net.get(("PIN", "scan_en"))
    limit = int(setting(settings, "SCAN_ENABLE_FANOUT"))
    reached, widest, queue, strays = set(), 0, [enable], []
    while queue:
        net = queue.pop()
        loads = netlist.loads.get(net, [])
        widest = max(widest, len(loads))
        for inst, pin in loads:
            master = design.components[inst].master if inst in design.components else ""
            if pin == "SCE":
                reached.add(inst)
            elif REPEATER.match(master) and pin == "A":
                queue.append(netlist.pin_net.get((inst, "X")) or netlist.pin_net.get((inst, "Y")))
            else:
                strays.append(f"{unescape(inst)}/{pin}")
    unreached = flops - reached
    report.check("scan enable tree", not unreached and not strays and widest <= limit,
                 f"{len(reached)} scan enables, widest net {widest} loads (limit {limit}), {len(unreached)} flops not reached"
                 + (f", other loads {strays[:3]}" if strays else ""))

    if table:
        with open(table) as handle:
            rows = [row for row in csv.DictReader(handle) if row["kind"] == "flop"]
        listed = {}
        for row in rows:
            listed.setdefault(int(row["chain"]), []).append(row["instance"])
        matches = all(listed.get(i, []) == [unescape(f) for f in chain] for i, (chain, _) in enumerate(chains))
        report.check("chain table", matches, f"{len(rows)} flops listed, {'as' if matches else 'not as'} the DEF connects them")


if __name__ == "__main__":
    main()
