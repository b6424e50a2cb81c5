# ============================================================================
# gds_layer_xor.py : layers that differ between two GDS files
# ============================================================================
"""Print, for every layer and datatype of either file, the area of the XOR
of the two top cells' flattened shapes, and the layers that differ.

    python gds_layer_xor.py FIRST.gds SECOND.gds [ALLOWED_LAYER...]

With allowed layers named (M2, V1 and so on), a difference on any other
layer fails.
"""

import sys

import klayout.db as db

# Drawing layers of the kit's layer map, by GDS layer number.
LAYER_NAMES = {
    1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gcut", 11: "active", 12: "nselect",
    13: "pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 20: "M2", 21: "V1",
    25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5", 60: "M6",
    65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 88: "SDT",
    97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "boundary", 101: "text", 110: "SRAMVT",
}


def flat_regions(path):
    """The layout, whose regions read from it while it lives, and its
    flattened region of each layer and datatype."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        regions[(info.layer, info.datatype)] = db.Region(top.begin_shapes_rec(index))
    return layout, regions


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    allowed = set(sys.argv[3:])
    first_layout, first = flat_regions(sys.argv[1])
    second_layout, second = flat_regions(sys.argv[2])
    dbu = first_layout.dbu
    differing = []
    for key in sorted(set(first) | set(second)):
        left = first.get(key, db.Region())
        right = second.get(key, db.Region())
        area = (left ^ right).area() * dbu * dbu
        name = f"{LAYER_NAMES.get(key[0], 'layer')} {key[0]}/{key[1]}"
        print(f"gds_layer_xor: {name} xor area {area:.4f} um2")
        if area > 0:
            differing.append(name.replace(" ", "("))
            differing[-1] += ")"
    print(f"gds_layer_xor: {len(differing)} layers differ: {' '.join(differing) if differing else 'none'}")
    if allowed:
        outside = [name for name in differing if name.split("(")[0] not in allowed]
        if outside:
            print(f"FAIL gds_layer_xor: layers outside {' '.join(sorted(allowed))} differ: {' '.join(outside)}")
            sys.exit(1)
        print(f"PASS gds_layer_xor: only {' '.join(sorted(allowed))} may differ")


if __name__ == "__main__":
    main()
