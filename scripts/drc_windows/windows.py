# Window grid of the ASAP7 drc check

import math
import re

COLUMNS = 13
ROWS = 19
DIE_WIDTH = 122.04
DIE_HEIGHT = 183.06
WINDOW_WIDTH = DIE_WIDTH / COLUMNS
WINDOW_HEIGHT = DIE_HEIGHT / ROWS
CLIP_BORDER = 1.0


def all_windows():
    return [(column, row) for row in range(ROWS) for column in range(COLUMNS)]


def window_box(column, row, border=0.0):
    return (column * WINDOW_WIDTH - border, row * WINDOW_HEIGHT - border,
            (column + 1) * WINDOW_WIDTH + border, (row + 1) * WINDOW_HEIGHT + border)


def window_of_point(x, y):
    # Points beyond the die belong to the edge window
    column = min(max(math.floor(x / WINDOW_WIDTH), 0), COLUMNS - 1)
    row = min(max(math.floor(y / WINDOW_HEIGHT), 0), ROWS - 1)
    return column, row


def clip_name(column, row):
    return "w%02d_%02d" % (column, row)


def parse_clip_name(name):
    match = re.match(r"w(\d\d)_(\d\d)\.gds", name)
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def window_label(window):
    return "(%d, %d)" % window


def read_window_list(path):
    windows = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            column, row = line.replace(",", " ").split()[:2]
            windows.add((int(column), int(row)))
    return windows


def write_window_list(path, windows, header=None):
    with open(path, "w") as handle:
        if header:
            handle.write("# %s\n" % header)
        for column, row in sorted(windows, key=lambda window: (window[1], window[0])):
            handle.write("%d %d\n" % (column, row))


def coverage_map(drawn, marks=(".", "#")):
    lines = []
    for row in reversed(range(ROWS)):
        cells = [marks[1] if (column, row) in drawn else marks[0] for column in range(COLUMNS)]
        lines.append("row %2d   %s" % (row, " ".join(cells)))
    lines.append("column   " + " ".join(str(column % 10) for column in range(COLUMNS)))
    return "\n".join(lines)
