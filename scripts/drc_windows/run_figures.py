#!/usr/bin/env python3
# Verdict and figures of one signoff drc run
#   run_figures.py RUN_OUT

import json
import os
import sys


def figures(run):
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        return "error no report.json in %s" % run
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        return "error cannot read %s: %s" % (path, error)
    check = report.get("checks", {}).get("drc")
    if check is None:
        return "error %s has no drc check (verdict %s)" % (path, report.get("verdict"))

    values = {name: figure.get("value") for name, figure in check.get("figures", {}).items()}
    failed = [item for item in check.get("items", []) if item.get("status") != "pass"]
    summary = "violations=%s stock=%s seconds=%s verdict=%s" % (
        values.get("drc_violations"), values.get("drc_stock_markers"), check.get("seconds"), report.get("verdict"))
    if check.get("status") == "pass" and not failed and values.get("drc_violations") == 0:
        return "pass " + summary
    rules = [item for item in failed if item.get("name", "").startswith("rule/")]
    if rules and len(rules) == len(failed):
        return "violations %s; %s" % (
            ", ".join("%s: %s" % (item["name"], item.get("text", "")) for item in rules), summary)
    return "error drc %s, failed items %s; %s" % (
        check.get("status"), "; ".join("%s: %s" % (item.get("name"), item.get("text", "")) for item in failed), summary)


if __name__ == "__main__":
    print(figures(sys.argv[1]))
