"""Layer XOR of the respin's GDS against the base's: only M1 to M7 and V1 to V6 may differ."""

import argparse
import sys

import klayout.db as db

# ASAP7 GDS layer numbers
METAL = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7",
         21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6"}
NAMES = {1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gate cut", 11: "active",
         12: "nselect", 13: "pselect", 16: "LIG", 17: "LISD", 18: "V0", 75: "V7",
         80: "M8", 85: "V8", 90: "M9"}


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL xor: {path} has {len(tops)} top cells")
    return tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.respin):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"FAIL xor: can't read {path}: {error}")
        layouts.append(layout)
    base, respin = layouts
    base_top = top_cell(base, args.base)
    respin_top = top_cell(respin, args.respin)
    if base.dbu != respin.dbu:
        sys.exit(f"FAIL xor: database units {base.dbu} and {respin.dbu} differ")
    if base_top.name != respin_top.name:
        sys.exit(f"FAIL xor: top cells {base_top.name} and {respin_top.name} differ")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    lines = []
    failed = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in ((base, base_top), (respin, respin_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = (regions[0] ^ regions[1]).merged()
        shapes = difference.count() if difference.is_empty() else difference.flatten().count()
        area = difference.area() * base.dbu ** 2 if shapes else 0.0
        name = METAL.get(layer, NAMES.get(layer, f"layer {layer}"))
        allowed = layer in METAL
        verdict = "changed" if shapes else "equal"
        if shapes and not allowed:
            verdict = "CHANGED, not allowed"
            failed.append(f"{name} {layer}/{datatype}")
        lines.append(f"{layer:>3}/{datatype:<3} {name:<9} {shapes:>7} shapes {area:>10.4f} um2  {verdict}")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print(f"FAIL xor: {', '.join(failed)} differ")
        return 1
    changed = sum(1 for line in lines if line.endswith("changed"))
    print(f"PASS xor: {len(lines)} layers compared, {changed} metal or via layers changed, no other layer differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
