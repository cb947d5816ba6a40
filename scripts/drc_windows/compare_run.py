#!/usr/bin/env python3
# Stand-in markers against a signoff drc run, window by window
#   compare_run.py RUN_OUT CLIPS [--windows C,R ...] [--whole]

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import find_windows
import markers
import windows as grid


def read_violations(path):
    found = collections.defaultdict(set)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.rstrip()))
            rule = fields[0]
            box = tuple(float(value) for value in fields[1:])
            window = grid.window_of_point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            found[window].add(markers.box_key(rule, box))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("clips")
    parser.add_argument("--windows", nargs="*", default=None, help="windows as C,R (default: every drawn window with a clip)")
    parser.add_argument("--whole", action="store_true", help="also look up every marker of the run in the tally's markers.tsv")
    arguments = parser.parse_args()

    drawn = {window for _, window in find_windows.run_windows(arguments.run)}
    run_markers = read_violations(os.path.join(arguments.run, "drc", "violations.txt"))
    stock = {key[0] for keys in run_markers.values() for key in keys}

    # The run also keeps markers that only touch a window, so some centres lie in undrawn windows
    stray = sum(len(run_markers[window]) for window in set(run_markers) - drawn)
    print("compare_run: %s drew %d windows, %d stock markers in %d rules, %d of them centred outside the drawn windows" % (
        arguments.run, len(drawn), sum(len(keys) for keys in run_markers.values()), len(stock), stray))
    if arguments.whole:
        tally = set()
        with open(os.path.join(arguments.clips, "markers.tsv")) as handle:
            next(handle)
            for line in handle:
                fields = line.split("\t")
                tally.add(markers.box_key(fields[0], tuple(float(value) for value in fields[3:7])))
        all_run = set().union(*run_markers.values())
        not_found = all_run - tally
        print("compare_run: whole die, %d of %d markers of the run found in the stand-in tally, %d not found" % (
            len(all_run) - len(not_found), len(all_run), len(not_found)))
        for key in sorted(not_found)[:10]:
            print("compare_run:   not found %s %s" % (key[0], [value / 4000 for value in key[1:]]))
        if not_found:
            sys.exit(1)

    if arguments.windows:
        selected = [tuple(int(value) for value in text.split(",")) for text in arguments.windows]
    else:
        selected = sorted(window for window in drawn
                          if os.path.exists(os.path.join(arguments.clips, grid.clip_name(*window) + ".gds.lyrdb")))
    if not selected:
        sys.exit("compare_run: FAIL no window of the run has a stand-in report in %s" % arguments.clips)

    failed = 0
    for window in selected:
        if window not in drawn:
            print("compare_run: FAIL window %s was not drawn by the run" % grid.window_label(window))
            failed += 1
            continue
        report = os.path.join(arguments.clips, grid.clip_name(*window) + ".gds.lyrdb")
        own = set()
        other = collections.Counter()
        for rule, box in markers.read_markers(report):
            if grid.window_of_point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) != window:
                continue
            if rule in stock:
                own.add(markers.box_key(rule, box))
            else:
                other[rule] += 1
        theirs = run_markers.get(window, set())
        missing = theirs - own
        extra = own - theirs
        by_rule = collections.Counter(key[0] for key in theirs)
        print("compare_run: window %s run %d stock markers, stand-in %d, same %d, missing %d, extra %d; %s" % (
            grid.window_label(window), len(theirs), len(own), len(theirs & own), len(missing), len(extra),
            ", ".join("%s %d" % item for item in sorted(by_rule.items()))))
        if other:
            print("compare_run:   stand-in markers of rules that the run does not list: %s" % (
                ", ".join("%s %d" % item for item in sorted(other.items()))))
        for key in sorted(missing)[:5]:
            print("compare_run:   missing %s %s" % (key[0], [value / 4000 for value in key[1:]]))
        for key in sorted(extra)[:5]:
            print("compare_run:   extra %s %s" % (key[0], [value / 4000 for value in key[1:]]))
        if missing or extra:
            failed += 1
    print("compare_run: %d windows compared, %d differ" % (len(selected), failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
