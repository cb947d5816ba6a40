#!/usr/bin/env python3
# ACTIVE.LUP.1 and GATE.AUX.2 over the whole die
#   long_range.py GDS [--reach UM]
#
# Both rules size shapes far past a clip's 1 um border (30 um and 1 mm), so
# they are checked here on the whole layout. Each device active must lie within
# the reach of a tap of its own kind, which is stricter than the deck's merged
# 30 um regions.

import argparse
import sys
import time

import klayout.db as db


def layer(layout, top, number):
    index = layout.find_layer(number, 0)
    if index is None:
        sys.exit("long_range: FAIL layer %d/0 is missing" % number)
    return db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--reach", type=float, default=29.0, help="um from a device active to a tap")
    arguments = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    reach = int(round(arguments.reach / layout.dbu))

    # Read the layers as the deck names them
    nwell = layer(layout, top, 1)
    gate = layer(layout, top, 7)
    active = layer(layout, top, 11)
    nselect = layer(layout, top, 12)
    pselect = layer(layout, top, 13)
    print("long_range: read %s in %.0f s" % (arguments.gds, time.time() - start), flush=True)

    # Find device actives and taps of each kind
    device = active.interacting(gate)
    kinds = {
        "n-type": (device & nselect, (active & pselect) - nwell),
        "p-type": (device & pselect, active & nselect & nwell),
    }

    failed = False
    for kind, (devices, taps) in kinds.items():
        far = devices.not_interacting(taps.sized(reach))
        print("long_range: ACTIVE.LUP.1 %s, %d device actives, %d taps, %d without a tap within %g um, %.0f s" % (
            kind, devices.count(), taps.count(), far.count(), arguments.reach, time.time() - start), flush=True)
        if taps.is_empty() or devices.is_empty():
            print("long_range: FAIL no %s devices or taps found" % kind)
            failed = True
        if not far.is_empty():
            failed = True
            for polygon in list(far.each())[:5]:
                print("long_range:   far %s %s" % (kind, polygon.bbox().to_dtype(layout.dbu)))

    # Merged gate shapes with two holes or more
    merged = gate.merged()
    holed = merged.with_holes(2, None)
    print("long_range: GATE.AUX.2, %d merged gate shapes, %d with two holes or more, %.0f s" % (
        merged.count(), holed.count(), time.time() - start))
    if not holed.is_empty():
        failed = True

    print("long_range: %s in %.0f s" % ("FAIL" if failed else "PASS", time.time() - start))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
