#!/usr/bin/env python3
# Markers of a layout's stand-in that its reference layout's stand-in lacks
#   new_markers.py LEVEL_CLIPS REFERENCE_CLIPS --stock FILE
#
# Reads markers.tsv of both tallies (tally.py) and compares them rule by
# rule and box by box, on the 0.25 nm grid. Markers of the stock rules (the
# rules whose markers sign-off lists and does not judge) are counted apart;
# any other new marker fails. A missing or unreadable file fails.

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import markers


def read_tally(folder):
    path = os.path.join(folder, "markers.tsv")
    if not os.path.exists(path):
        sys.exit("new_markers: FAIL no %s (run tally.py first)" % path)
    found = collections.Counter()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["rule", "column", "row", "left", "bottom", "right", "top"]:
            sys.exit("new_markers: FAIL %s has the header %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit("new_markers: FAIL %s:%d cannot be read: %s" % (path, number, line.rstrip()))
            found[markers.box_key(fields[0], tuple(float(value) for value in fields[3:7]))] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("clips")
    parser.add_argument("reference")
    parser.add_argument("--stock", required=True, help="stock rules, one a line")
    arguments = parser.parse_args()
    with open(arguments.stock) as handle:
        stock = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if not stock:
        sys.exit("new_markers: FAIL no stock rule in %s" % arguments.stock)

    level = read_tally(arguments.clips)
    reference = read_tally(arguments.reference)
    new = level - reference
    gone = reference - level
    new_by_rule = collections.Counter()
    for key, count in new.items():
        new_by_rule[key[0]] += count
    gone_by_rule = collections.Counter()
    for key, count in gone.items():
        gone_by_rule[key[0]] += count
    print("new_markers: %d markers in %s, %d in the reference %s" % (
        sum(level.values()), arguments.clips, sum(reference.values()), arguments.reference))
    for rule in sorted(set(new_by_rule) | set(gone_by_rule)):
        print("new_markers: %-18s %-6s new %6d, gone %6d" % (
            rule, "stock" if rule in stock else "other", new_by_rule[rule], gone_by_rule[rule]))
    judged = {key: count for key, count in new.items() if key[0] not in stock}
    for key in sorted(judged)[:20]:
        print("new_markers:   new %s at %s um" % (key[0], " ".join("%.4f" % (value / 4000) for value in key[1:])))
    if judged:
        print("new_markers: FAIL %d new markers of rules outside the stock list" % sum(judged.values()))
        sys.exit(1)
    print("new_markers: PASS no new marker outside the stock rules (%d new stock markers, counted apart)"
          % sum(count for key, count in new.items() if key[0] in stock))


if __name__ == "__main__":
    main()
