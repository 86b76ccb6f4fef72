#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

# metal layers whose pin shapes (datatype 16) are drawn again as metal (datatype 20)
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
METAL_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the layouts of its cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells and macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.cells:
        if not Path(path).is_file():
            sys.exit(f"gds: missing {path}")

    # the LEF paths are given in full, because the technology file counts its own from the DEF's folder
    technology = db.Technology()
    technology.load(str(Path(args.tech).resolve()))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds: {args.def_file} gives no single top cell")

    # cell layouts from the kit
    library = db.Layout()
    for path in args.cells:
        library.read(path)
    if library.dbu != layout.dbu:
        sys.exit(f"gds: database units differ, {library.dbu} in the cells and {layout.dbu} in the DEF")

    # every abstract cell that the DEF places takes the drawn layout of the same name
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    missing = []
    for name in sorted(placed):
        if name.startswith("VIA_") or name.startswith("via"):
            continue
        source = library.cell(name)
        if source is None:
            missing.append(name)
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[:5]}")

    # pin shapes on the metal datatype too, so that the decks and a parent's wires see them as metal
    copied = 0
    for name, number in PIN_LAYERS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        metal = layout.layer(number, METAL_DATATYPE)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(metal).insert(shape)
                copied += 1

    layout.write(args.out)
    print(f"gds: {len(placed)} cell masters, {copied} pin shapes copied to datatype {METAL_DATATYPE}, wrote {args.out}")


if __name__ == "__main__":
    main()
