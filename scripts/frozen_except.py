#!/usr/bin/env python3
# Frozen table of an ECO level

# Writes the [frozen] table of signoff/NAME.toml from the functional stage's
# report, or with --check fails when the committed table differs from it.
# The removed gates come from the report by name; the added clock sinks are
# the new registers and the spare flip-flops, given by pattern.
#
# usage: scripts/frozen_except.py [--check] GRADE_OR_BASE
import re
import sys

MARK_BEGIN = "# Frozen table, written by scripts/frozen_except.py\n"
MARK_END = "# End of the frozen table\n"


def table(level):
    variant = level + "_eco1" if level != "base" else "eco1"
    start = "build/flow/%s/results/asap7/corydon_nle/%s/6_final.odb" % (level, level)
    report = "build/flow/%s/reports/asap7/corydon_nle/%s/eco1_1_functional.rpt" % (variant, variant)
    removed = []
    for line in open(report):
        found = re.match(r"^  removed (\S+) ", line)
        if found:
            removed.append(found.group(1))
    if not removed:
        print("frozen_except: FAIL no removed cells in %s" % report)
        sys.exit(1)
    names = sorted(removed) + ["*length_copy*", "*burst_length*", "spare_*_flop_*"]
    lines = [MARK_BEGIN,
             "# Placement: the gates that the functional patch removed, because the\n",
             "# changed cones no longer use them (%d, from the functional stage's report).\n" % len(removed),
             "# Clock tree: the 16 new registers of the BURST register and its copy,\n",
             "# each on a leaf of an existing tree, and the spare flip-flops, whose\n",
             "# clock pins are tied low.\n",
             "[frozen]\n",
             'start = "%s"\n' % start,
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n',
             "except = [\n"]
    for index in range(0, len(names), 6):
        chunk = ", ".join('"%s"' % name for name in names[index:index + 6])
        lines.append("  %s,\n" % chunk)
    lines.append("]\n")
    lines.append('reason = "release 1.2 is a functional ECO: the changed cones remove released gates, '
                 'and the new registers and the spare flip-flops add clock sinks; logic and netlist '
                 'change by design, so they are not kept"\n')
    lines.append(MARK_END)
    return "".join(lines)


def main():
    check = "--check" in sys.argv
    levels = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    status = 0
    for level in levels or ["base", "1g25"]:
        name = "corydon_nle_eco1" if level == "base" else "corydon_nle_%s_eco1" % level
        path = "signoff/%s.toml" % name
        text = open(path).read()
        new = table(level)
        if MARK_BEGIN in text:
            old = text[text.index(MARK_BEGIN):text.index(MARK_END) + len(MARK_END)]
        else:
            old = ""
        if check:
            if old != new:
                print("frozen_except: FAIL the frozen table of %s differs from the functional report" % path)
                status = 1
            else:
                print("frozen_except: %s matches the functional report" % path)
            continue
        if old:
            text = text.replace(old, new)
        else:
            text = text.rstrip("\n") + "\n\n" + new
        open(path, "w").write(text)
        print("frozen_except: wrote the frozen table of %s" % path)
    sys.exit(status)


main()
