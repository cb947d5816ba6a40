#!/usr/bin/env python3
# Windows checked by a signoff drc run
#   find_windows.py RUN_OUT [RUN_OUT ...] --save DIR

import argparse
import glob
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import windows as grid

# V1 to V3 end about 0.6 um outside the window in the check's clips
VIA_LAYERS = [(21, 0), (25, 0), (35, 0)]
SLACK = 0.7


def via_box(path):
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for number, (layer, datatype) in enumerate(VIA_LAYERS):
        layer_map.map(db.LayerInfo(layer, datatype), number)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    box = db.Box()
    for index in layout.layer_indexes():
        box += top.bbox_per_layer(index)
    if box.empty():
        return None
    return box.to_dtype(layout.dbu)


def enclosing_windows(box):
    found = []
    for column, row in grid.all_windows():
        left, bottom, right, top = grid.window_box(column, row, SLACK)
        if left <= box.left and bottom <= box.bottom and box.right <= right and box.top <= top:
            found.append((column, row))
    return found


def run_windows(run):
    clips = glob.glob(os.path.join(run, "drc", "window*.gds"))
    clips.sort(key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not clips:
        raise RuntimeError("no drc/window*.gds in %s" % run)
    found = []
    for path in clips:
        box = via_box(path)
        if box is None:
            raise RuntimeError("%s has no V1 to V3 shape" % path)
        candidates = enclosing_windows(box)
        if len(candidates) != 1:
            raise RuntimeError("%s: V1 to V3 box %s fits %d windows %s" % (path, box, len(candidates), candidates))
        found.append((os.path.basename(path), candidates[0]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--save", help="folder for one window list per run")
    arguments = parser.parse_args()

    failed = 0
    for run in arguments.runs:
        try:
            found = run_windows(run)
        except RuntimeError as error:
            print("find_windows: FAIL %s" % error)
            failed += 1
            continue
        drawn = {window for _, window in found}
        if len(drawn) != len(found):
            print("find_windows: FAIL %s has %d clips in %d windows" % (run, len(found), len(drawn)))
            failed += 1
        print("find_windows: %s %d clips, %d windows: %s" % (
            run, len(found), len(drawn),
            " ".join("%s=%d,%d" % (name.replace(".gds", ""), *window) for name, window in found)))
        if arguments.save:
            os.makedirs(arguments.save, exist_ok=True)
            path = os.path.join(arguments.save, os.path.basename(os.path.normpath(run)) + ".txt")
            grid.write_window_list(path, drawn, "windows of %s" % os.path.abspath(run))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
