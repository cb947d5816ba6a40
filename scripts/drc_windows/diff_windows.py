#!/usr/bin/env python3
# Windows where two layouts differ
#   diff_windows.py START_GDS ECO_GDS OUT_TSV

import collections
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import windows as grid


def main():
    start_path, eco_path, out_path = sys.argv[1:4]
    start = time.time()
    layouts = []
    for path in (start_path, eco_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    first, second = layouts
    if first.dbu != second.dbu:
        sys.exit("diff_windows: FAIL the layouts have different database units")

    # XOR every layer of either layout over the whole die
    infos = {(info.layer, info.datatype) for layout in layouts for info in
             (layout.get_info(index) for index in layout.layer_indexes())}
    changed = collections.defaultdict(collections.Counter)
    area = collections.Counter()
    for layer, datatype in sorted(infos):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        name = "%d/%d" % (layer, datatype)
        for polygon in difference.each():
            box = polygon.bbox().to_dtype(first.dbu)
            window = grid.window_of_point(box.center().x, box.center().y)
            changed[window][name] += 1
            area[window] += polygon.area() * first.dbu * first.dbu
        print("diff_windows: layer %s, %d differing shapes, %.0f s" % (name, difference.count(), time.time() - start), flush=True)

    with open(out_path, "w") as handle:
        handle.write("column\trow\tshapes\tarea_um2\tlayers\n")
        for window in sorted(changed, key=lambda window: (window[1], window[0])):
            layers = changed[window]
            handle.write("%d\t%d\t%d\t%.4f\t%s\n" % (window + (sum(layers.values()), area[window],
                         " ".join("%s:%d" % item for item in sorted(layers.items())))))
    print("diff_windows: %d of %d windows differ, written to %s" % (len(changed), grid.COLUMNS * grid.ROWS, out_path))


if __name__ == "__main__":
    main()
