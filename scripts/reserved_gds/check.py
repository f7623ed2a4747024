#!/usr/bin/env python3
"""Metal5 shapes on the reserved tracks of a final GDS.

The specification (Manufacturability rules) keeps every fourth Metal5 track empty,
at y = 1.68k um from the die origin. The flow obstructs those tracks in its
database; this reads the streamed GDS instead, every cell merged and flattened, and
counts Metal5 drawing and pin shapes (67/0, 67/2) that reach into the 0.20 um band
of any reserved y across the die. It fails on any such shape, on a GDS that cannot
be read and on a layout with no Metal5 at all. --offset moves every band by the
given distance, so that the check can be seen to find shapes: at 0.84 um the bands
lie on the Metal5 supply straps.

    python3 scripts/reserved_gds/check.py GDS TOPCELL [--offset UM]
"""
import argparse
import sys

import klayout.db as kdb

PITCH_UM = 1.68
BAND_UM = 0.20
METAL5 = [(67, 0), (67, 2)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--offset", type=float, default=0.0)
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"FAIL cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL no cell {args.top} in {args.gds}")
    dbu = layout.dbu

    metal5 = kdb.Region()
    for layer, datatype in METAL5:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal5.insert(kdb.Region(top.begin_shapes_rec(index)))
    metal5.merge()
    if metal5.is_empty():
        sys.exit(f"FAIL no Metal5 shape in {args.top}")

    box = top.bbox()
    pitch = round(PITCH_UM / dbu)
    half = round(BAND_UM / dbu / 2)
    offset = round(args.offset / dbu)
    bands = kdb.Region()
    count = 0
    y = 0 + offset
    while y <= box.top:
        if y >= box.bottom:
            bands.insert(kdb.Box(box.left, y - half, box.right, y + half))
            count += 1
        y += pitch
    hits = metal5 & bands
    pieces = hits.count()
    print(f"{args.top}: {metal5.count()} merged Metal5 shapes, {count} reserved bands"
          f" (offset {args.offset:.2f} um), {pieces} pieces on them")
    for polygon in list(hits.each())[:5]:
        b = polygon.bbox()
        print(f"  on a band: x {b.left * dbu:.3f} to {b.right * dbu:.3f}, y {b.bottom * dbu:.3f} to {b.top * dbu:.3f} um")
    if pieces:
        print("RESERVED GDS FAIL")
        return 1
    print("RESERVED GDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
