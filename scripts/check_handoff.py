#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from lefdef import read_lef, unescape  # noqa: E402

GDS_HEADER = b"\x00\x06\x00\x02"
TOLERANCE = 0.001
PASS_LAYER = "met3"
PASS_GROUPS = ("valid", "ecc", "data")
PROCESSES = ("ff", "tt", "ss")
CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}

# the corners' clock-to-output delays are compared at one clock slew (ns) and one load (pF)
CLOCK_SLEW = 0.1
LOAD = 0.01

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
NET = re.compile(r"\d+'[bBhHdDoO]\w+|\\(\S+)|([A-Za-z_][\w$]*)(?:\s*\[(\d+)(?::(\d+))?\])?")
LIBERTY = re.compile(r'\s*(?:([\w.]+)\s*\(([^)]*)\)\s*([{;])|(\})|([\w.]+)\s*:\s*("[^"]*"|[^;]*?)\s*;)')
DEF_RECT = re.compile(r"\+ LAYER\s+(\S+)(?:\s+\+\s+\w+\s+\S+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def bits(name, high, low):
    step = 1 if high < low else -1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def listed(names, limit=8):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def module_body(path, design):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    module = re.search(rf"^\s*module\s+{re.escape(design)}\b.*?\);(.*?)^\s*endmodule", text, re.S | re.M)
    return module.group(1) if module else None


def netlist_ports(body):
    ports = {}
    for way, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            for bit in bits(name, int(high), int(low)) if high else [name]:
                ports[bit] = way
    return ports


def netlist_nets(body, ports, masters, faults):
    # nets with at least one driver and one load, the block's own ports counted
    pins = {name: {re.sub(r"\[\d+\]$", "", pin): master.pins[pin] for pin in master.pins} for name, master in masters.items()}
    drivers = {port for port, way in ports.items() if way != "output"}
    loads = {port for port, way in ports.items() if way != "input"}
    unknown = set()
    for statement in body.split(";"):
        if re.match(r"\s*(input|output|inout|wire)\b|\s*$", statement):
            continue
        match = re.fullmatch(r"\s*(\S+)\s+(?:\\\S+|[\w$]+)\s*\((.*)\)\s*", statement, re.S)
        if not match or match.group(1) not in pins or CONNECTION.sub("", match.group(2)).strip(", \n"):
            unknown.add(match.group(1) if match else statement.strip()[:60])
            continue
        for name, expression in CONNECTION.findall(match.group(2)):
            pin = pins[match.group(1)].get(name)
            if pin is None:
                unknown.add(f"{match.group(1)} pin {name}")
            if pin is None or pin.use in ("POWER", "GROUND"):
                continue
            nets = []
            for escaped, net, high, low in NET.findall(expression):
                if high:
                    nets += bits(net, int(high), int(low or high))
                elif escaped or net:
                    nets.append(escaped or net)
            if pin.direction != "INPUT":
                drivers.update(nets)
            if pin.direction != "OUTPUT":
                loads.update(nets)
    faults += [f"netlist: {name} is not understood or has no cell LEF" for name in sorted(unknown)]
    return drivers & loads, drivers | loads


def def_pins(path, faults):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        faults.append(f"{path}: no units, rectangular DIEAREA or PINS section")
        return None, {}, Counter()
    units, die = int(units.group(1)), [int(value) for value in die.groups()]

    pins, counts = {}, Counter()
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            faults.append(f"{path}: pin statement not understood: {statement.strip()[:60]}")
            continue
        name = unescape(words[1])
        if "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        counts[name] += 1
        pins[name] = []
        for port in statement.split("+ PORT")[1:] or [statement]:
            rects, places = DEF_RECT.findall(port), DEF_PLACE.findall(port)
            if len(rects) != 1 or len(places) != 1 or places[0][2] != "N":
                faults.append(f"{path}: pin {name} is not one shape placed N")
                continue
            x, y = int(places[0][0]) - die[0], int(places[0][1]) - die[1]
            rect = [int(value) + (y if index % 2 else x) for index, value in enumerate(rects[0][1:])]
            pins[name].append((rects[0][0], tuple(value / units for value in rect)))
    return ((die[2] - die[0]) / units, (die[3] - die[1]) / units), pins, counts


def edge(rect, width, height):
    x1, y1, x2, y2 = rect
    sides = [side for side, touches in (("west", x1 <= TOLERANCE), ("east", x2 >= width - TOLERANCE),
                                        ("south", y1 <= TOLERANCE), ("north", y2 >= height - TOLERANCE)) if touches]
    if len(sides) == 1:
        return f"the {sides[0]} edge"
    return f"the {' and '.join(sides)} edges" if sides else "no edge"


def centre(rect):
    return round((rect[0] + rect[2]) / 2, 3), round((rect[1] + rect[3]) / 2, 3)


class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attrs, self.lists, self.groups = {}, {}, []

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/|\\\r?\n", lambda match: "\n" * match.group().count("\n"), path.read_text(), flags=re.S)
    stack, position = [Group("", "")], 0
    while (match := LIBERTY.match(text, position)) and not (match.group(4) and len(stack) == 1):
        name, args, opener, closer, key, value = match.groups()
        if opener == "{":
            stack[-1].groups.append(Group(name, args.strip().strip('"')))
            stack.append(stack[-1].groups[-1])
        elif opener:
            stack[-1].lists.setdefault(name, []).append(args)
        elif closer and len(stack) > 1:
            stack.pop()
        else:
            stack[-1].attrs[key] = value.strip('"')
        position = match.end()
    if text[position:].strip() or len(stack) != 1 or len(stack[0].groups) != 1:
        raise ValueError(f"{path.name} is not understood after line {text.count(chr(10), 0, position) + 1}")
    return stack[0].groups[0]


def numbers(args):
    rows = re.findall(r'"([^"]*)"', args) or [args]
    return [[float(value) for value in row.split(",") if value.strip()] for row in rows]


def interpolate(xs, ys, x):
    if len(xs) != len(ys) or len(xs) < 2:
        raise ValueError("a table needs two points or more on each index")
    i = max(0, min(len(xs) - 2, bisect.bisect_right(xs, x) - 1))
    return ys[i] + (ys[i + 1] - ys[i]) * (x - xs[i]) / (xs[i + 1] - xs[i])


def table_value(table, templates):
    # a two-variable delay table at the comparison point
    template = templates[table.name]
    point = {"input_net_transition": CLOCK_SLEW, "total_output_net_capacitance": LOAD}
    first, second = (numbers((table.lists.get(f"index_{n}") or template.lists[f"index_{n}"])[0])[0] for n in "12")
    column = [interpolate(second, row, point[template.attrs["variable_2"]]) for row in numbers(table.lists["values"][0])]
    return interpolate(first, column, point[template.attrs["variable_1"]])


def corner_conditions(corner):
    # process, volts and degrees from a name such as ff_n40C_1v95
    match = re.fullmatch(r"(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d\d)", corner)
    return match and (match[1], int(match[4]) + int(match[5]) / 100, int(match[3]) * (-1 if match[2] else 1))


def read_spef(path, faults):
    design, scale, names, nets, total, section = None, None, {}, set(), 0.0, None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("*"):
                continue
            words = line.split()
            if re.fullmatch(r"\*[A-Z_]+", words[0]):
                section = words[0]
            if words[0] == "*DESIGN":
                design = line.split('"')[1] if '"' in line else words[1]
            elif words[0] == "*C_UNIT" and len(words) == 3 and words[2].upper() in CAP_UNITS:
                scale = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif words[0] in ("*C_UNIT", "*R_NET", "*D_PNET", "*R_PNET"):
                faults.append(f"{path.name} line {number}: {words[0]} not handled")
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = unescape(words[1])
            elif words[0] == "*D_NET":
                try:
                    nets.add(names[words[1]] if words[1].startswith("*") else unescape(words[1]))
                    total += float(words[2])
                except (KeyError, IndexError, ValueError):
                    faults.append(f"{path.name} line {number}: net not understood: {line.strip()[:60]}")
    if scale is None:
        faults.append(f"{path.name} has no capacitance unit")
    return design, nets, total * (scale or 0.0)


def compare(what, found, ports, faults):
    wrong = {name for name in set(found) & set(ports) if found[name] != ports[name]}
    for label, names in (("lacks", set(ports) - set(found)), ("has extra", set(found) - set(ports)),
                         ("has the wrong direction on", wrong)):
        if names:
            faults.append(f"{what} {label} {len(names)} ports: {listed(names)}")


def read_table(path, columns, numeric, faults):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    try:
        if rows and all(column in rows[0] for column in columns):
            return [dict(row, **{column: float(row[column]) for column in numeric}) for row in rows]
    except (TypeError, ValueError):
        pass
    faults.append(f"{path.name} has no rows with {', '.join(columns)} or a number not understood")
    return []


def ordered(values, corners):
    # whether the values rise from ff to tt to ss, or None without one value for each
    by_process = [values.get(corners.get(process)) for process in PROCESSES]
    if None in by_process:
        return None
    return by_process[0] < by_process[1] < by_process[2]


def check_pins(ports, macro, lef_counts, layout, table, faults):
    die, layout_pins, layout_counts = def_pins(layout, faults)
    planned = read_table(table, ("port", "edge", "layer", "x_um", "y_um"), ("x_um", "y_um"), faults)
    plan, plan_counts = {row["port"]: row for row in planned}, Counter(row["port"] for row in planned)
    faults += [f"{layout.name} has pin {name}, which is no port" for name in sorted(set(layout_pins) - set(ports))]
    faults += [f"{table.name} places {name}, which is no port" for name in sorted(set(plan) - set(ports))]
    if die is None:
        return
    if abs(macro.width - die[0]) > TOLERANCE or abs(macro.height - die[1]) > TOLERANCE:
        faults.append(f"the LEF is {macro.width} x {macro.height} um, the DEF's die {die[0]} x {die[1]} um")

    for port in ports:
        counts = (lef_counts[port], layout_counts[port], plan_counts[port])
        if counts != (1, 1, 1):
            faults.append(f"{port} has {counts[0]} pins in the LEF, {counts[1]} in the DEF and {counts[2]} in the pin table")
            continue
        shapes, layout_shapes = macro.pins[port].rects, layout_pins[port]
        if len(shapes) != 1 or len(layout_shapes) != 1:
            faults.append(f"{port} has {len(shapes)} shapes in the LEF and {len(layout_shapes)} in the DEF")
            continue
        (layer, rect), (layout_layer, layout_rect) = shapes[0], layout_shapes[0]
        side, lef_side = edge(layout_rect, *die), edge(rect, macro.width, macro.height)
        if lef_side != side:
            faults.append(f"{port} is on {lef_side} of the LEF, on {side} of the DEF")
        elif layer != layout_layer or any(abs(a - b) > TOLERANCE for a, b in zip(rect, layout_rect)):
            faults.append(f"{port} is at {centre(rect)} on {layer} in the LEF, "
                          f"at {centre(layout_rect)} on {layout_layer} in the DEF")
        row = plan[port]
        x, y = row["x_um"], row["y_um"]
        x1, y1, x2, y2 = layout_rect
        if (f"the {row['edge']} edge", row["layer"]) != (side, layout_layer) or not (x1 <= x <= x2 and y1 <= y <= y2):
            faults.append(f"{port} is planned on the {row['edge']} edge on {row['layer']} at ({x}, {y}), "
                          f"the DEF has it on {side} on {layout_layer} at {centre(layout_rect)}")


def pass_position(bit):
    match = re.fullmatch(r"([a-z]+)(?:\[(\d+)\])?", bit)
    return PASS_GROUPS.index(match.group(1)), -int(match.group(2) or 0)


def check_order(ports, macro, path, faults):
    rows = read_table(path, ("order", "bit", "west_port", "east_port", "y_um", "layer"), ("order", "y_um"), faults)
    rows.sort(key=lambda row: row["order"])
    try:
        expected = sorted((name[len("dma_in_"):] for name in ports if name.startswith("dma_in_")), key=pass_position)
    except (AttributeError, ValueError):
        faults.append(f"the netlist's dma_in_* bits are not all of {', '.join(PASS_GROUPS)}")
        return
    if [row["bit"] for row in rows] != expected or [row["order"] for row in rows] != list(range(len(rows))):
        faults.append(f"{path.name} does not list the bits from {expected[0]} down to {expected[-1]} "
                      f"at positions 0 to {len(expected) - 1}")

    heights = []
    for row in rows:
        places = {}
        for side, way in (("west", "in"), ("east", "out")):
            port = row[f"{side}_port"]
            rects = macro.pins[port].rects if port in macro.pins else []
            if port != f"dma_{way}_{row['bit']}" or len(rects) != 1:
                faults.append(f"{path.name} position {row['order']:g} names {port}, which is not one LEF pin of its bit")
                continue
            layer, rect = rects[0]
            places[side] = centre(rect)[1]
            found = (edge(rect, macro.width, macro.height), layer, places[side])
            if found != (f"the {side} edge", row["layer"], row["y_um"]) or layer != PASS_LAYER:
                faults.append(f"{port} is on {found[0]} on {layer} at y {found[2]} um, "
                              f"the table gives the {side} edge on {row['layer']} at {row['y_um']} um")
        if len(places) == 2 and places["west"] != places["east"]:
            faults.append(f"bit {row['bit']} enters the west edge at y {places['west']} um, "
                          f"leaves the east edge at {places['east']} um")
        heights.append(places.get("west"))
    steps = sorted({round(a - b, 3) for a, b in zip(heights, heights[1:]) if a is not None and b is not None})
    if steps and steps[0] <= 0:
        faults.append(f"{path.name} does not run from north to south")
    print(f"pass-through: {len(rows)} bits, pitch {', '.join(map(str, steps))} um")


def check_library(path, design, corner, conditions, ports, faults):
    # returns the clock-to-output delays of the pass-through at this corner
    try:
        library = read_liberty(path)
    except (OSError, ValueError) as error:
        faults.append(str(error))
        return {}
    if library.name != f"{design}_{corner}":
        faults.append(f"{path.name} holds library {library.name}")
    cell = next((group for group in library.walk("cell") if group.name == design), None)
    if cell is None:
        faults.append(f"{path.name} has no cell {design}")
        return {}
    pins = {pin.name: pin for pin in cell.walk("pin")}
    compare(path.name, {name: pin.attrs.get("direction") for name, pin in pins.items()}, ports, faults)

    # operating conditions
    if conditions:
        _, volts, degrees = conditions
        found = [("nom_voltage", library.attrs.get("nom_voltage"), volts),
                 ("nom_temperature", library.attrs.get("nom_temperature"), degrees)]
        for group in library.walk("operating_conditions"):
            found += [("voltage", group.attrs.get("voltage"), volts), ("temperature", group.attrs.get("temperature"), degrees)]
        faults += [f"{path.name}: {name} is {value}, the corner's is {want}" for name, value, want in found
                   if value is None or abs(float(value) - want) > 0.005]

    # pass-through arcs
    templates = {group.name: group for group in library.walk("lu_table_template")}
    delays = {}
    for name in (name for name in ports if name.startswith(("dma_in_", "dma_out_"))):
        arcs = [(timing, set(timing.attrs.get("related_pin", "").split()), timing.attrs.get("timing_type", "combinational"))
                for timing in (pins[name].walk("timing") if name in pins else [])]
        if name.startswith("dma_in_"):
            kinds = {kind for _, related, kind in arcs if "clk_sys" in related}
            faults += [f"{path.name}: {name} has no {kind} arc from clk_sys" for kind in ("setup_rising", "hold_rising")
                       if kind not in kinds]
            continue
        faults += [f"{path.name}: {name} has a {kind} arc from {', '.join(sorted(related))}" for _, related, kind in arcs
                   if any(pin.startswith("dma_in_") for pin in related)]
        launches = [timing for timing, related, kind in arcs if related == {"clk_sys"} and kind == "rising_edge"]
        if not launches:
            faults.append(f"{path.name}: {name} has no rising_edge arc from clk_sys")
        for timing in launches:
            for table in ("cell_rise", "cell_fall"):
                key = f"{name} {'early' if 'sdf_cond' in timing.attrs else 'late'} {table}"
                try:
                    delays[key] = table_value(next(group for group in timing.groups if group.kind == table), templates)
                except (StopIteration, KeyError, IndexError, ValueError, ZeroDivisionError):
                    faults.append(f"{path.name}: the {table} table of {name} cannot be read")
    return delays


def main():
    parser = argparse.ArgumentParser(description="hold the hand-off views to each other and to the layout")
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--def", dest="layout", required=True, type=Path, help="final DEF of the layout")
    parser.add_argument("--pins", required=True, type=Path, help="pin table of the layout")
    parser.add_argument("--cell-lefs", nargs="+", required=True, type=Path, help="LEFs of the cells and macros")
    args = parser.parse_args()
    design, folder = args.design, args.dir

    # views and inputs
    views = [folder / f"{design}{suffix}" for suffix in (".gds", ".lef", ".v", "_func.sdc", "_shift.sdc")]
    views.append(folder / "pin_order.csv")
    for corner in args.corners:
        views += [folder / f"{design}_{corner}.spef", folder / f"{design}_{corner}.lib"]
    inputs = views + [args.layout, args.pins, *args.cell_lefs]
    faults = [f"{path} is missing" for path in inputs if not path.is_file()]
    faults += [f"{path} is empty" for path in inputs if path.is_file() and path.stat().st_size == 0]
    if faults:
        sys.exit("check_handoff: " + "\n".join(["FAIL", *faults]))

    body = module_body(folder / f"{design}.v", design)
    ports = netlist_ports(body) if body else None
    lef = folder / f"{design}.lef"
    macro = read_lef([lef]).get(design)
    if not ports or macro is None:
        sys.exit(f"check_handoff: FAIL\nno module {design} with ports in {design}.v or no macro {design} in {lef.name}")

    with open(folder / f"{design}.gds", "rb") as handle:
        if handle.read(4) != GDS_HEADER:
            faults.append(f"{design}.gds does not start with a GDSII header")

    # abstract
    signals = {pin.name: pin.direction.lower() for pin in macro.pins.values() if pin.use not in ("POWER", "GROUND")}
    compare(lef.name, signals, ports, faults)
    faults += [f"{lef.name} has no {use.lower()} pin" for use in ("POWER", "GROUND")
               if use not in {pin.use for pin in macro.pins.values()}]
    lef_counts = Counter(re.findall(r"^\s*PIN\s+(\S+)", lef.read_text(), re.M))
    check_pins(ports, macro, lef_counts, args.layout, args.pins, faults)
    check_order(ports, macro, folder / "pin_order.csv", faults)

    # timing models
    conditions = {corner: corner_conditions(corner) for corner in args.corners}
    corners = {found[0]: corner for corner, found in conditions.items() if found}
    if len(corners) != len(args.corners):
        faults.append(f"the corners {', '.join(args.corners)} do not each name a process of their own, "
                      "with its temperature and voltage")
    delays = {corner: check_library(folder / f"{design}_{corner}.lib", design, corner, conditions[corner], ports, faults)
              for corner in args.corners}
    arcs = set().union(*delays.values())
    results = {arc: ordered({corner: values.get(arc) for corner, values in delays.items()}, corners) for arc in arcs}
    for result, label in ((None, "lack a value in some corner"), (False, "do not rise from ff to tt to ss")):
        failing = [arc for arc, value in results.items() if value is result]
        if failing:
            faults.append(f"clk_sys to dma_out_* delays {label} on {len(failing)} arcs: {listed(failing, 4)}")
    for corner, values in delays.items():
        late = [value for arc, value in values.items() if " late " in arc] or [0.0]
        print(f"{corner}: clk_sys to dma_out_* {min(late):.3f} to {max(late):.3f} ns (late, {CLOCK_SLEW} ns, {LOAD} pF)")
    if not arcs:
        faults.append("no clk_sys to dma_out_* delays to compare between corners")

    # parasitics
    connected, named = netlist_nets(body, ports, read_lef(args.cell_lefs), faults)
    totals = {}
    for corner in args.corners:
        spef = folder / f"{design}_{corner}.spef"
        name, nets, totals[corner] = read_spef(spef, faults)
        if name != design:
            faults.append(f"{spef.name} names the design {name}")
        if connected - nets:
            faults.append(f"{spef.name} lacks {len(connected - nets)} of the netlist's nets with a driver and a load: "
                          f"{listed(connected - nets)}")
        if nets - named:
            faults.append(f"{spef.name} has {len(nets - named)} nets that the netlist lacks: {listed(nets - named)}")
        print(f"{spef.name}: {len(nets)} nets, {totals[corner]:.3f} pF in all")
    if not ordered(totals, corners):
        faults.append("total capacitance does not rise from ff (min rules) to tt (nominal) to ss (max rules): "
                      + ", ".join(f"{corner} {total:.3f} pF" for corner, total in totals.items()))

    if faults:
        sys.exit("check_handoff: " + "\n".join(["FAIL", *faults]))
    print(f"check_handoff: PASS, {len(views)} views of {design}, {len(ports)} ports on their DEF edges, "
          f"{len(connected)} nets in each SPEF, {len(args.corners)} timing views in corner order")


if __name__ == "__main__":
    main()
