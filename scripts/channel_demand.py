#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from lefdef import _statements, placed_size, read_def, read_lef, unescape  # noqa: E402

MACRO = re.compile(r"^sky130_sram_")
PATH_START = {"ROUTED", "FIXED", "COVER", "NEW"}


def read_layers(paths, names):
    layers = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            if name not in names or not re.search(r"TYPE\s+ROUTING", body):
                continue
            direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body)
            pitch = re.search(r"PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", body)
            offset = re.search(r"OFFSET\s+([\d.]+)(?:\s+([\d.]+))?\s*;", body)
            if not direction or not pitch:
                continue
            horizontal = direction.group(1) == "HORIZONTAL"

            # a pair of values is x then y, and the tracks of a horizontal layer step in y
            def pick(found):
                if found is None:
                    return 0.0
                return float(found.group(2) if horizontal and found.group(2) else found.group(1))

            layers[name] = {"horizontal": horizontal, "pitch": pick(pitch), "offset": pick(offset)}
    missing = [name for name in names if name not in layers]
    if missing:
        sys.exit(f"channel_demand: no direction or pitch in the LEF for {', '.join(missing)}")
    return layers


def short_name(instance):
    parts = unescape(instance).split(".")
    index = re.search(r"\[(\d+)\]", parts[0])
    if len(parts) > 1 and index:
        return parts[1].removeprefix("u_") + index.group(1)
    return unescape(instance)


def find_macros(design, masters, units):
    macros = []
    for component in design.components.values():
        if not MACRO.match(component.master):
            continue
        if component.master not in masters:
            sys.exit(f"channel_demand: no LEF for the macro master {component.master}")
        width, height = placed_size(masters[component.master], component.orient)
        x0, y0 = round(component.x * units), round(component.y * units)
        macros.append({"name": short_name(component.name), "rect": (x0, y0, x0 + round(width * units), y0 + round(height * units))})
    if not macros:
        sys.exit("channel_demand: the DEF places no sky130_sram macros")
    return macros


def core_area(design, units):
    if not design.rows:
        return tuple(round(v * units) for v in design.die)
    starts = sorted({row[3] for row in design.rows})
    pitch = min((b - a for a, b in zip(starts, starts[1:])), default=0.0)
    x0 = min(row[2] for row in design.rows)
    x1 = max(row[2] + row[5] * row[7] for row in design.rows)
    return tuple(round(v * units) for v in (x0, starts[0], x1, starts[-1] + pitch))


def group_tiers(macros):
    tiers = []
    for macro in sorted(macros, key=lambda m: m["rect"][1]):
        bottom, top = macro["rect"][1], macro["rect"][3]
        if tiers and bottom < tiers[-1]["top"]:
            tiers[-1]["macros"].append(macro)
            tiers[-1]["top"] = max(tiers[-1]["top"], top)
            tiers[-1]["bottom"] = min(tiers[-1]["bottom"], bottom)
        else:
            tiers.append({"macros": [macro], "bottom": bottom, "top": top})
    for tier in tiers:
        tier["macros"].sort(key=lambda m: m["rect"][0])
    return tiers


def build_regions(tiers, core):
    if len(tiers) == 2:
        tier_names = ["south", "north"]
    else:
        tier_names = [f"tier{index}" for index in range(len(tiers))]
    regions = []

    # vertical channels of each tier
    for name, tier in zip(tier_names, tiers):
        edges = [("west_edge", core[0], tier["macros"][0]["rect"][0])]
        for left, right in zip(tier["macros"], tier["macros"][1:]):
            edges.append((f"{left['name']}_{right['name']}", left["rect"][2], right["rect"][0]))
        edges.append(("east_edge", tier["macros"][-1]["rect"][2], core[2]))
        for label, x0, x1 in edges:
            if x1 > x0:
                regions.append({"name": f"{name}_{label}", "rect": (x0, tier["bottom"], x1, tier["top"]), "kind": "channel"})

    # horizontal bands
    bands = [("south_band", core[1], tiers[0]["bottom"])]
    for index, (below, above) in enumerate(zip(tiers, tiers[1:])):
        label = "middle_band" if len(tiers) == 2 else f"band{index + 1}"
        bands.append((label, below["top"], above["bottom"]))
    bands.append(("north_strip", tiers[-1]["top"], core[3]))
    for label, y0, y1 in bands:
        if y1 > y0:
            regions.append({"name": label, "rect": (core[0], y0, core[2], y1), "kind": "band"})
    return regions


def read_wires(path, wanted):
    # wire segments of the signal nets, in DEF units, as (net, layer, x0, y0, x1, y1)
    wires = []
    nets = []
    section = False
    with open(path) as handle:
        for statement in _statements(handle):
            if not section:
                section = statement.startswith("NETS ")
                continue
            if statement.startswith("END NETS"):
                break
            if not statement.startswith("- ") or " + " not in statement:
                continue
            net = len(nets)
            nets.append(statement.split()[1])
            words = statement[statement.index(" + "):].replace("(", " ( ").replace(")", " ) ").split()
            layer, last, after_via, index = None, None, False, 0
            while index < len(words):
                word = words[index]
                if word in PATH_START:
                    layer, last, after_via = words[index + 1], None, False
                    index += 2
                    continue
                if word == "+":
                    layer, last = None, None
                elif word in ("TAPERRULE", "MASK", "STYLE"):
                    index += 1
                elif word in ("RECT", "VIRTUAL"):
                    close = words.index(")", index)
                    if word == "VIRTUAL" and layer is not None:
                        values = words[index + 2:close]
                        last = (int(values[0]) if values[0] != "*" else last[0], int(values[1]) if values[1] != "*" else last[1])
                    index = close
                elif word == "(" and layer is not None:
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if after_via:
                        sys.exit(f"channel_demand: net {nets[-1]} continues a path after a via, which is not read")
                    point = (int(values[0]) if values[0] != "*" else last[0], int(values[1]) if values[1] != "*" else last[1])
                    if last is not None and layer in wanted and point != last:
                        if point[0] != last[0] and point[1] != last[1]:
                            sys.exit(f"channel_demand: net {nets[-1]} has a diagonal wire on {layer}")
                        wires.append((net, layer, last[0], last[1], point[0], point[1]))
                    last = point
                    index = close
                elif layer is not None and word not in ("TAPER", ";") and not re.fullmatch(r"-?\d+", word):
                    after_via = last is not None
                index += 1
    if not section:
        sys.exit(f"channel_demand: {path} has no NETS section")
    return nets, wires


def clipped(wire, rect):
    _, _, x0, y0, x1, y1 = wire
    if y0 == y1:
        if not rect[1] <= y0 < rect[3]:
            return 0
        return max(0, min(max(x0, x1), rect[2]) - max(min(x0, x1), rect[0]))
    if not rect[0] <= x0 < rect[2]:
        return 0
    return max(0, min(max(y0, y1), rect[3]) - max(min(y0, y1), rect[1]))


def tracks(rect, layer, units):
    low, high = (rect[1], rect[3]) if layer["horizontal"] else (rect[0], rect[2])
    pitch, offset = round(layer["pitch"] * units), round(layer["offset"] * units)
    first = max(0, -((offset - low) // pitch))
    last = -((offset - high) // pitch) - 1
    return max(0, last - first + 1)


def crossing(wires, cut, horizontal_cut):
    # nets whose wires cross a cut, per layer; a horizontal cut is (y, x0, x1), a vertical one (x, y0, y1)
    found = defaultdict(set)
    position, low, high = cut
    for net, layer, x0, y0, x1, y1 in wires:
        if horizontal_cut:
            if x0 == x1 and low <= x0 < high and min(y0, y1) <= position < max(y0, y1):
                found[layer].add(net)
        elif y0 == y1 and low <= y0 < high and min(x0, x1) <= position < max(x0, x1):
            found[layer].add(net)
    return found


def percent(wire, capacity):
    return 100.0 * wire / capacity if capacity else 0.0


def main():
    parser = argparse.ArgumentParser(description="routing usage of the channels and bands between the macros of a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", default=["met1", "met2", "met3", "met4"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = read_layers(args.lef, args.layers)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design.units
    macros = find_macros(design, masters, units)
    core = core_area(design, units)
    tiers = group_tiers(macros)
    regions = build_regions(tiers, core)
    nets, wires = read_wires(args.def_file, set(layers))
    if not wires:
        sys.exit(f"channel_demand: {args.def_file} has no routed signal wires on {', '.join(args.layers)}")

    # usage of each region
    groups = {"horizontal": [n for n in args.layers if layers[n]["horizontal"]],
              "vertical": [n for n in args.layers if not layers[n]["horizontal"]],
              "all": list(args.layers)}
    rows = []
    centre = (design.die[0] + design.die[2]) / 2 * units
    quarter = (design.die[2] - design.die[0]) / 4 * units
    cuts = []
    for region in regions:
        rect = region["rect"]
        wire = defaultdict(int)
        for item in wires:
            length = clipped(item, rect)
            if length:
                wire[item[1]] += length
        capacity = {}
        for name, layer in layers.items():
            along = (rect[2] - rect[0]) if layer["horizontal"] else (rect[3] - rect[1])
            capacity[name] = along * tracks(rect, layer, units)
        if region["kind"] == "channel":
            region["crossing"] = crossing(wires, ((rect[1] + rect[3]) // 2, rect[0], rect[2]), True)
        else:
            region["crossing"] = crossing(wires, (centre, rect[1], rect[3]), False)
        if region["name"] == "middle_band":
            for label, x in (("middle_band_q1", centre - quarter), ("middle_band_q3", centre + quarter)):
                cuts.append({"name": label, "rect": (round(x), rect[1], round(x), rect[3]),
                             "crossing": crossing(wires, (x, rect[1], rect[3]), False)})
        width = (rect[2] - rect[0]) if region["kind"] == "channel" else (rect[3] - rect[1])
        region["width"] = width / units
        region["usage"] = {}
        for label, members in [(n, [n]) for n in args.layers] + list(groups.items()):
            total_wire = sum(wire[n] for n in members)
            total_capacity = sum(capacity[n] for n in members)
            nets_crossing = set().union(*(region["crossing"][n] for n in members))
            region["usage"][label] = percent(total_wire, total_capacity)
            region.setdefault("crossing_count", {})[label] = len(nets_crossing)
            rows.append([region["name"], *(f"{v / units:.3f}" for v in rect), f"{width / units:.3f}", label,
                         f"{total_wire / units:.1f}", f"{total_capacity / units:.1f}",
                         f"{percent(total_wire, total_capacity):.2f}", len(nets_crossing)])
    for cut in cuts:
        for label, members in [(n, [n]) for n in args.layers] + list(groups.items()):
            count = len(set().union(*(cut["crossing"][n] for n in members)))
            cut.setdefault("count", {})[label] = count
            rows.append([cut["name"], *(f"{v / units:.3f}" for v in cut["rect"]), f"{(cut['rect'][3] - cut['rect'][1]) / units:.3f}",
                         label, "", "", "", count])

    table = Path(args.out)
    table.parent.mkdir(parents=True, exist_ok=True)
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["region", "x0", "y0", "x1", "y1", "width_um", "layer", "wire_um", "capacity_um", "usage_pct",
                         "crossing_nets"])
        writer.writerows(rows)

    # wire outside the regions
    totals, in_regions, over_macros, in_core = (defaultdict(int) for _ in range(4))
    for item in wires:
        layer = item[1]
        totals[layer] += abs(item[4] - item[2]) + abs(item[5] - item[3])
        in_core[layer] += clipped(item, core)
        for region in regions:
            in_regions[layer] += clipped(item, region["rect"])
        for macro in macros:
            over_macros[layer] += clipped(item, macro["rect"])

    # summary
    names = list(args.layers)
    print(f"{'region':<24} {'width':>8} " + " ".join(f"{n:>6}" for n in names) + f" {'H':>6} {'V':>6} {'cross':>6}")
    for region in regions:
        usage = region["usage"]
        print(f"{region['name']:<24} {region['width']:>8.1f} " + " ".join(f"{usage[n]:>6.1f}" for n in names)
              + f" {usage['horizontal']:>6.1f} {usage['vertical']:>6.1f} {region['crossing_count']['all']:>6}")
    for cut in cuts:
        print(f"{cut['name']:<24} {'':>8} " + " ".join(f"{'':>6}" for _ in names) + f" {'':>6} {'':>6} {cut['count']['all']:>6}")
    print()
    print(f"{'wire um':<24} {'total':>10} {'regions':>10} {'macros':>10} {'core gaps':>10} {'off core':>10}")
    for name in names:
        gaps = in_core[name] - in_regions[name] - over_macros[name]
        print(f"{name:<24} " + " ".join(f"{v / units:>10.0f}" for v in
                                        (totals[name], in_regions[name], over_macros[name], gaps, totals[name] - in_core[name])))
    print(f"{len(nets)} routed nets, {len(wires)} wires, {len(regions)} regions, table {table}")


if __name__ == "__main__":
    main()
