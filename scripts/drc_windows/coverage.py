#!/usr/bin/env python3
# Window coverage of a level's drc runs
#   coverage.py LEVEL RUN_NAME ...    (in the order the coverage is counted)

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import run_figures
import windows as grid

HERE = os.path.dirname(os.path.abspath(__file__))
SIGNOFF = os.path.join(HERE, "..", "..", "build", "signoff")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()
    folder = os.path.join(HERE, "..", "..", "build", "drc_windows", arguments.level)

    covered = set()
    stock_rules = collections.Counter()
    rules_by_run = {}
    print("%-28s %-8s %7s %5s %7s %10s %7s %7s" % ("run", "verdict", "windows", "new", "covered", "violations", "stock", "time"))
    for name in arguments.runs:
        drawn = grid.read_window_list(os.path.join(folder, "runs", name + ".txt"))
        new = drawn - covered
        covered |= drawn
        summary = run_figures.figures(os.path.join(SIGNOFF, name))
        fields = dict(part.split("=") for part in summary.split(";")[-1].split() if "=" in part)
        print("%-28s %-8s %7d %5d %7d %10s %7s %7s" % (
            name, summary.split()[0], len(drawn), len(new), len(covered),
            fields.get("violations"), fields.get("stock"), fields.get("seconds")))

        # Rules of the run's stock markers
        rules = collections.Counter()
        with open(os.path.join(SIGNOFF, name, "drc", "violations.txt")) as handle:
            for line in handle:
                rules[line.split()[0]] += 1
        rules_by_run[name] = rules
        stock_rules.update(rules)

    undrawn = set(grid.all_windows()) - covered
    grid.write_window_list(os.path.join(folder, "drawn.txt"), covered, "windows drawn by " + " ".join(arguments.runs))
    grid.write_window_list(os.path.join(folder, "undrawn.txt"), undrawn, "windows drawn by no run")
    with open(os.path.join(folder, "stock.txt"), "w") as handle:
        handle.write("# rules of the markers in drc/violations.txt of %d runs\n" % len(arguments.runs))
        for rule, _ in stock_rules.most_common():
            handle.write(rule + "\n")

    print()
    print("%d of %d windows covered, %d never drawn" % (len(covered), len(grid.all_windows()), len(undrawn)))
    print(grid.coverage_map(covered))
    print()
    print("stock rules of all runs (markers summed over runs, runs that show the rule):")
    for rule, count in stock_rules.most_common():
        shown = [name for name in arguments.runs if rules_by_run[name][rule]]
        print("  %-18s %8d  %d runs%s" % (rule, count, len(shown), "" if len(shown) == len(arguments.runs) else ": " + " ".join(shown)))


if __name__ == "__main__":
    main()
