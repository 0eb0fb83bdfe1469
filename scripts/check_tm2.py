#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb
import klayout.rdb as krdb

TOPMETAL2 = 134
TOPMETAL2_DRAWING = 0
INDUCTOR = (27, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(text):
    print(f"check-tm2: FAIL: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell (default: the only top cell)")
parser.add_argument("--markers", help="write the TM2.bR markers to this report database")
args = parser.parse_args()

# LAYOUT
layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
if args.top:
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells, name one with --top")
    top = tops[0]
dbu = layout.dbu
print(f"check-tm2: read {args.gds}, top cell {top.name}, dbu {dbu} um, {layout.cells()} cells")

# TOPMETAL2 SHAPES
total = 0
drawing = kdb.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2:
        continue
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    print(f"check-tm2: TopMetal2 {info.layer}/{info.datatype}: {count} shapes")
    total += count
    if info.datatype == TOPMETAL2_DRAWING:
        drawing = kdb.Region(top.begin_shapes_rec(index))
print(f"check-tm2: TopMetal2 shapes in all: {total}")

# TM2.bR
# As in the kit's deck, lines are wide where they survive an opening by half the width, and inductors are left out.
inductor_index = layout.find_layer(*INDUCTOR)
lines = drawing.merged()
if inductor_index is not None:
    lines -= kdb.Region(top.begin_shapes_rec(inductor_index))
half = round(WIDE_UM / 2 / dbu)
wide = lines.sized(-half).sized(half)
markers = lines.separation_check(wide, round(SPACE_UM / dbu), False, kdb.Metrics.Euclidian, None,
                                 round(RUN_UM / dbu) + 1, None)
print(f"check-tm2: TM2.bR ({SPACE_UM} um beside lines over {WIDE_UM} um wide, run over {RUN_UM} um): "
      f"{wide.count()} wide shapes, {markers.count()} markers")
for pair in list(markers.each())[:10]:
    box = pair.bbox()
    print(f"check-tm2:   at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um, "
          f"space {pair.distance() * dbu:.3f} um")

if args.markers:
    report = krdb.ReportDatabase("check-tm2")
    report_cell = report.create_cell(top.name)
    category = report.create_category("TM2.bR")
    report.create_items(report_cell.rdb_id(), category.rdb_id(), kdb.CplxTrans(dbu), markers)
    report.save(args.markers)
    print(f"check-tm2: markers written to {args.markers}")

if total or markers.count():
    fail(f"{total} TopMetal2 shapes and {markers.count()} TM2.bR markers; the block must have neither")
print("check-tm2: PASS")
