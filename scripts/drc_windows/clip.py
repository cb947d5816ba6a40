#!/usr/bin/env python3
# Window clips of a layout

import argparse
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import windows as grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("clips")
    parser.add_argument("--windows", nargs="*", default=None,
                        help="windows as C,R (default: all 247)")
    parser.add_argument("--border", type=float, default=grid.CLIP_BORDER, help="um added on every side")
    arguments = parser.parse_args()

    # Read the layout and hold it to the expected die
    start = time.time()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    die = top.dbbox()
    print("clip: read %s, top cell %s, bbox %s, dbu %g" % (arguments.gds, top.name, die, layout.dbu))
    if (abs(die.left) > 1e-6 or abs(die.bottom) > 1e-6
            or abs(die.right - grid.DIE_WIDTH) > 1e-6 or abs(die.top - grid.DIE_HEIGHT) > 1e-6):
        sys.exit("clip: FAIL the top cell's box %s is not the die 0,0;%g,%g" % (die, grid.DIE_WIDTH, grid.DIE_HEIGHT))

    if arguments.windows:
        selected = [tuple(int(value) for value in text.split(",")) for text in arguments.windows]
    else:
        selected = grid.all_windows()
    os.makedirs(arguments.clips, exist_ok=True)

    for column, row in selected:
        # Cut the widened window and flatten it
        box = db.DBox(*grid.window_box(column, row, arguments.border))
        clipped_index = layout.clip(top.cell_index(), box)
        layout.cell(clipped_index).flatten(True)

        # Copy into a layout of its own under the top cell's name
        clip_layout = db.Layout()
        clip_layout.dbu = layout.dbu
        clip_top = clip_layout.create_cell(top.name)
        clip_top.copy_tree(layout.cell(clipped_index))
        layout.delete_cell(clipped_index)

        name = grid.clip_name(column, row)
        path = os.path.join(arguments.clips, name + ".gds")
        clip_layout.write(path)
        shapes = sum(clip_top.shapes(index).size() for index in clip_layout.layer_indexes())
        print("clip: %s window (%d, %d) box %s, %d shapes" % (name, column, row, box, shapes), flush=True)

    print("clip: %d clips in %s, %.0f s" % (len(selected), arguments.clips, time.time() - start))


if __name__ == "__main__":
    main()
