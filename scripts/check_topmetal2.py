#!/usr/bin/env python3
import os
import sys
from pathlib import Path

import klayout.db as kdb

WIDE_LINE_UM = 5.0
PARALLEL_RUN_UM = 50.0
SPACING_UM = 5.0


def layer_number(map_path, layer):
    for line in map_path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] == layer and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    sys.exit(f"FAIL {layer} not found in {map_path}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_topmetal2.py LAYOUT.gds")
    gds = Path(sys.argv[1])
    if not gds.is_file():
        sys.exit(f"FAIL missing layout {gds}")
    layer_map = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
    if not layer_map.is_file():
        sys.exit(f"FAIL missing layer map {layer_map}")
    number, drawing = layer_number(layer_map, "TopMetal2")

    layout = kdb.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        sys.exit(f"FAIL cannot read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    # SHAPES ON ANY DATATYPE
    shapes = 0
    texts = 0
    region = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            if iterator.shape().is_text():
                texts += 1
            else:
                shapes += 1
            iterator.next()
        if info.datatype == drawing:
            region.insert(top.begin_shapes_rec(index))
    print(f"top cell {top.name}, TopMetal2 is layer {number}")
    print(f"{'PASS' if shapes == 0 else 'FAIL'} TopMetal2 shapes in {gds.name}: {shapes} ({texts} labels)")

    # WIDE LINE SPACING
    # Opening by half the width keeps the parts of the drawing wider than the limit. A pair counts when
    # either of its edges lies on the outline of such a part.
    half = round(WIDE_LINE_UM / 2 / dbu)
    wide_edges = region.sized(-half).sized(half).edges()
    close = region.space_check(round(SPACING_UM / dbu), False, kdb.Metrics.Euclidian, None,
                               round(PARALLEL_RUN_UM / dbu) + 1, None)
    violations = kdb.EdgePairs()
    for pair in close.each():
        if not (kdb.Edges([pair.first, pair.second]) & wide_edges).is_empty():
            violations.insert(pair)
    for pair in list(violations.each())[:20]:
        box = pair.bbox()
        print(f"  spacing {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
              f" to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    count = violations.count()
    note = " (no TopMetal2 drawn, so nothing to measure)" if region.is_empty() else ""
    print(f"{'PASS' if count == 0 else 'FAIL'} TopMetal2 wide-line spacing under {SPACING_UM} um"
          f" over a run above {PARALLEL_RUN_UM} um: {count}{note}")

    failed = shapes > 0 or count > 0
    print("TopMetal2 check " + ("failed" if failed else "passed"))
    sys.exit(1 if failed else 0)


main()
