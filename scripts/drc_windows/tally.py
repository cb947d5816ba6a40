#!/usr/bin/env python3
# Marker tally over window clips
#   tally.py CLIPS [--stock FILE] [--undrawn FILE] [--partial]

import argparse
import collections
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import markers
import windows as grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("clips")
    parser.add_argument("--stock", help="stock rules, one a line")
    parser.add_argument("--undrawn", help="windows that no run drew, 'C R' a line")
    parser.add_argument("--partial", action="store_true", help="allow fewer than 247 clips")
    arguments = parser.parse_args()

    stock = set()
    if arguments.stock:
        with open(arguments.stock) as handle:
            stock = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    undrawn = grid.read_window_list(arguments.undrawn) if arguments.undrawn else set()

    # Every clip needs a clean run and a report
    clips = sorted(glob.glob(os.path.join(arguments.clips, "w??_??.gds")))
    problems = []
    for path in clips:
        status_path = path[:-4] + ".status"
        status = open(status_path).read().split()[0] if os.path.exists(status_path) else "missing"
        if status != "0" or not os.path.exists(path + ".lyrdb"):
            problems.append("%s (status %s)" % (os.path.basename(path), status))
    if problems:
        sys.exit("tally: FAIL %d clips without a clean report: %s" % (len(problems), ", ".join(problems)))
    if len(clips) != grid.COLUMNS * grid.ROWS and not arguments.partial:
        sys.exit("tally: FAIL %d clips, expected %d" % (len(clips), grid.COLUMNS * grid.ROWS))

    # Keep each marker in the window that holds the centre of its box
    kept = collections.Counter()
    dropped = collections.Counter()
    by_window = collections.defaultdict(collections.Counter)
    marker_lines = []
    for path in clips:
        window = grid.parse_clip_name(os.path.basename(path))
        for rule, box in markers.read_markers(path + ".lyrdb"):
            centre_x = (box[0] + box[2]) / 2
            centre_y = (box[1] + box[3]) / 2
            if grid.window_of_point(centre_x, centre_y) != window:
                dropped[rule] += 1
                continue
            kept[rule] += 1
            by_window[window][rule] += 1
            marker_lines.append("%s\t%d\t%d\t%.4f\t%.4f\t%.4f\t%.4f\n" % ((rule,) + window + box))
        print("tally: %s %d markers kept" % (os.path.basename(path), sum(by_window[window].values())), flush=True)

    # Write the markers and the counts by window
    with open(os.path.join(arguments.clips, "markers.tsv"), "w") as handle:
        handle.write("rule\tcolumn\trow\tleft\tbottom\tright\ttop\n")
        handle.writelines(marker_lines)
    with open(os.path.join(arguments.clips, "by_window.tsv"), "w") as handle:
        handle.write("column\trow\trule\tmarkers\n")
        for window in sorted(by_window, key=lambda window: (window[1], window[0])):
            for rule, count in sorted(by_window[window].items()):
                handle.write("%d\t%d\t%s\t%d\n" % (window + (rule, count)))

    # Summarise by rule
    in_undrawn = collections.Counter()
    for window in undrawn:
        in_undrawn.update(by_window.get(window, {}))
    rules = sorted(set(kept) | set(dropped), key=lambda rule: (-kept[rule], rule))
    summary_path = os.path.join(arguments.clips, "by_rule.tsv")
    with open(summary_path, "w") as handle:
        handle.write("rule\tdie\tundrawn\tclass\tdropped_in_border\n")
        for rule in rules:
            rule_class = "stock" if rule in stock else "other"
            handle.write("%s\t%d\t%d\t%s\t%d\n" % (rule, kept[rule], in_undrawn[rule], rule_class, dropped[rule]))
    print("tally: %-20s %9s %9s %6s %9s" % ("rule", "die", "undrawn", "class", "border"))
    for rule in rules:
        if kept[rule]:
            print("tally: %-20s %9d %9d %6s %9d" % (
                rule, kept[rule], in_undrawn[rule], "stock" if rule in stock else "other", dropped[rule]))
    border_only = [rule for rule in rules if not kept[rule]]
    print("tally: %d more rules have markers in the borders only (%d markers, listed in by_rule.tsv)" % (
        len(border_only), sum(dropped[rule] for rule in border_only)))
    other = {rule: kept[rule] for rule in kept if rule not in stock}
    print("tally: %d clips, %d markers kept in %d rules, %d in the %d undrawn windows, %d dropped in borders" % (
        len(clips), sum(kept.values()), len(kept), sum(in_undrawn.values()), len(undrawn), sum(dropped.values())))
    if stock:
        print("tally: %d markers of %d rules outside the stock list: %s" % (
            sum(other.values()), len(other), ", ".join("%s %d" % item for item in sorted(other.items())) or "none"))
    print("tally: wrote %s, by_window.tsv and markers.tsv" % summary_path)


if __name__ == "__main__":
    main()
