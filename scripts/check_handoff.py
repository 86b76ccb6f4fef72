#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

GDS_HEADER = b"\x00\x06\x00\x02"


def bits(name, high, low):
    step = 1 if high < low else -1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def netlist_ports(path, design):
    text = path.read_text()
    module = re.search(rf"^module\s+{re.escape(design)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        return None
    ports = {}
    for way, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                             module.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            for bit in bits(name, int(high), int(low)) if high else [name]:
                ports[bit] = way
    return ports


def lef_pins(path, design):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        return None, {}, []
    signals, supplies, shapeless = {}, {}, []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        way = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        if not re.search(r"^\s*RECT\s", body, re.M):
            shapeless.append(name)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = use.group(1)
        else:
            signals[name] = way.group(1).lower() if way else "none"
    return signals, supplies, shapeless


def liberty_pins(path, design):
    text = path.read_text()
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(design)}"?\s*\)\s*{{', text, re.M)
    if not cell:
        return None
    pins = {}
    for name, way in re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*{\s*direction\s*:\s*(\w+)\s*;',
                                text[cell.end():], re.M):
        pins[name] = way
    return pins


def spef_design(path):
    design, nets = None, False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1] if '"' in line else line.split()[1]
            if line.startswith("*D_NET"):
                nets = True
                break
    return design, nets


def compare(what, found, ports, faults):
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    wrong = sorted(name for name in set(found) & set(ports) if found[name] != ports[name])
    for label, names in (("lacks", missing), ("has extra", extra), ("has the wrong direction on", wrong)):
        if names:
            shown = ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
            faults.append(f"{what} {label} {len(names)} ports: {shown}")


def main():
    parser = argparse.ArgumentParser(description="hold the hand-off views to each other and to the netlist")
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()
    design, folder = args.design, args.dir

    views = [folder / f"{design}{suffix}" for suffix in (".gds", ".lef", ".v", "_func.sdc", "_shift.sdc")]
    views.append(folder / "pin_order.csv")
    for corner in args.corners:
        views += [folder / f"{design}_{corner}.spef", folder / f"{design}_{corner}.lib"]
    faults = [f"{view} is missing" for view in views if not view.is_file()]
    faults += [f"{view} is empty" for view in views if view.is_file() and view.stat().st_size == 0]
    if faults:
        sys.exit("check_handoff: " + "\n".join(["FAIL", *faults]))

    ports = netlist_ports(folder / f"{design}.v", design)
    if not ports:
        sys.exit(f"check_handoff: FAIL\nno module {design} with ports in {folder / f'{design}.v'}")

    with open(folder / f"{design}.gds", "rb") as handle:
        if handle.read(4) != GDS_HEADER:
            faults.append(f"{design}.gds does not start with a GDSII header")

    signals, supplies, shapeless = lef_pins(folder / f"{design}.lef", design)
    if signals is None:
        faults.append(f"{design}.lef has no macro {design}")
    else:
        compare(f"{design}.lef", signals, ports, faults)
        faults += [f"{design}.lef has no {kind.lower()} pin" for kind in ("POWER", "GROUND") if kind not in supplies.values()]
        faults += [f"{design}.lef: pin {name} has no shape" for name in shapeless]

    for corner in args.corners:
        lib = folder / f"{design}_{corner}.lib"
        pins = liberty_pins(lib, design)
        if pins is None:
            faults.append(f"{lib.name} has no cell {design}")
        else:
            compare(lib.name, pins, ports, faults)
        spef = folder / f"{design}_{corner}.spef"
        name, nets = spef_design(spef)
        if name != design or not nets:
            faults.append(f"{spef.name} is no parasitics of {design} (design {name}, nets {'found' if nets else 'none'})")

    with open(folder / "pin_order.csv") as handle:
        rows = list(csv.DictReader(handle))
    named = [row.get(side) for row in rows for side in ("west_port", "east_port")]
    if not rows or None in named:
        faults.append("pin_order.csv has no rows with west_port and east_port")
    else:
        faults += [f"pin_order.csv names {name}, which is no port" for name in named if name not in ports]

    if faults:
        sys.exit("check_handoff: " + "\n".join(["FAIL", *faults]))
    print(f"check_handoff: PASS, {len(views)} views of {design}, {len(ports)} ports in the netlist, "
          f"the abstract and {len(args.corners)} timing views")


if __name__ == "__main__":
    main()
