#!/usr/bin/env python3
# Release 1.2 design files
# Writes design_eco1.json and design_1g25_eco1.json from the released design
# files: the RTL, bench and model point at the patched copies in
# build/eco1/src, and the bench runs the release 1.2 tests as well.
import json
import sys

SOURCE = "build/eco1/src/"
# The writes and resets tests share one run, to keep the bench within its
# limit of twelve runs.
NEW_RUNS = ["burst_length", "burst_writes,burst_resets"]


def eco_design(released, variant):
    design = json.load(open(released))
    sdc = design["flow"]["sdc"]
    design["flow"] = {"config": "flow/config_%s.mk" % variant,
                      "sdc": sdc[:-1] + ["constraints/corydon_nle_eco1.tcl"] + sdc[-1:]}
    design["files"] = [SOURCE + path for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [SOURCE + path for path in bench["files"]]
    plusargs = [arg for arg in bench["plusargs"] if not arg.startswith("+test=workload")]
    plusargs += ["+test=%s +seed=1" % test for test in NEW_RUNS]
    plusargs += [arg for arg in bench["plusargs"] if arg.startswith("+test=workload")]
    bench["plusargs"] = plusargs
    design["model"] = SOURCE + design["model"]
    return design


check = "--check" in sys.argv
status = 0
for released, eco, variant in [("design.json", "design_eco1.json", "eco1"),
                               ("design_1g25.json", "design_1g25_eco1.json", "1g25_eco1")]:
    text = json.dumps(eco_design(released, variant), indent=2, ensure_ascii=False) + "\n"
    if check:
        if open(eco).read() != text:
            print("eco_design: FAIL %s is not what %s gives" % (eco, released))
            status = 1
        else:
            print("eco_design: %s matches %s" % (eco, released))
    else:
        open(eco, "w").write(text)
        print("eco_design: wrote %s" % eco)
sys.exit(status)
