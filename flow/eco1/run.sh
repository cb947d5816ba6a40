#!/bin/bash
# ECO 1 stages on a released routed database
#
# usage: flow/eco1/run.sh [GRADE]
# Each stage writes its own database under build/flow/VARIANT/results and
# runs again only when the content of one of its inputs has changed, so a
# change to one stage restarts the flow from there.
set -euo pipefail
cd "$(dirname "$0")/../.."

grade=${1:-}
threads=${FLOW_CORES:-8}
flow=$PWD/flow
eco=$flow/eco1
if [ -n "$grade" ]; then
  variant=${grade}_eco1
  released=build/flow/$grade/results/asap7/corydon_nle/$grade
  grade_sdc=$PWD/constraints/corydon_nle_$grade.tcl
  setup_period=$(sed -n 's/^set ::corydon_core_period \([0-9]*\)$/\1/p' "$grade_sdc")
else
  variant=eco1
  released=build/flow/base/results/asap7/corydon_nle/base
  grade_sdc=
  setup_period=889
fi
work=build/flow/$variant
results=$work/results/asap7/corydon_nle/$variant
logs=$work/logs/asap7/corydon_nle/$variant
reports=$work/reports/asap7/corydon_nle/$variant
netlist=build/flow/eco1/results/asap7/corydon_nle/eco1/1_2_yosys.v
mkdir -p "$results" "$logs" "$reports"
export FLOW_HOME

fail() {
  echo "eco1: FAIL $*" >&2
  exit 1
}

# Run a stage unless its inputs are those of its last run
# stage NAME OUTPUT INPUT... -- COMMAND...
stage() {
  local name=$1 output=$2
  shift 2
  local inputs=()
  while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
  done
  shift
  local stamp=$output.inputs
  local digest
  digest=$( (sha256sum "${inputs[@]}" | sed "s|$PWD/||"; echo "grade=$grade threads=$threads") | sha256sum)
  if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "eco1: $name is up to date"
    return
  fi
  rm -f "$stamp"
  echo "eco1: $name"
  local start=$SECONDS
  if ! "$@" >"$logs/eco1_$name.log" 2>&1; then
    grep -h '^eco1' "$logs/eco1_$name.log" >&2 || true
    fail "stage $name, see $logs/eco1_$name.log"
  fi
  grep -h '^eco1' "$logs/eco1_$name.log" || true
  [ -f "$output" ] || fail "stage $name wrote no $output"
  echo "$digest" >"$stamp"
  echo "eco1: $name took $((SECONDS - start)) s"
}

[ -f "$released/6_final.odb" ] || fail "no released database $released/6_final.odb; run make final${grade:+ GRADE=$grade} first"
[ -f "$netlist" ] || fail "no resynthesized netlist $netlist; run make synth ECO=eco1 first"

# Start: the released database, its netlist and extracted wires
stage start_dump "$results/eco1_0_start.dump" "$released/6_final.odb" "$eco/dump.tcl" -- \
  env ODB="$released/6_final.odb" DUMP="$results/eco1_0_start.dump" openroad -exit -no_init "$eco/dump.tcl"
stage start_spef "$results/eco1_0_start.spef" "$released/6_final.odb" "$flow/eco_extract.tcl" "$flow/via_resistance.tcl" -- \
  env ECO_ODB="$released/6_final.odb" ECO_SPEF="$results/eco1_0_start.spef" CORYDON_FLOW="$flow" \
  RCX_RULES="$FLOW_HOME/platforms/asap7/rcx_patterns.rules" openroad -exit -no_init -threads "$threads" "$flow/eco_extract.tcl"

# The clock tree of the release, for the clock report
cmp -s "$released/4_cts.odb" "$results/4_cts.odb" || cp "$released/4_cts.odb" "$results/4_cts.odb"

# Functional patch
cp "$netlist" "$results/1_2_yosys.v.new"
if cmp -s "$results/1_2_yosys.v.new" "$results/1_2_yosys.v"; then
  rm "$results/1_2_yosys.v.new"
else
  mv "$results/1_2_yosys.v.new" "$results/1_2_yosys.v"
fi
stage patch_plan "$results/eco1_1_patch.tcl" "$results/eco1_0_start.dump" "$results/1_2_yosys.v" "$eco/patch.py" -- \
  python3 "$eco/patch.py" --lib "$FLOW_HOME/platforms/asap7/lib/NLDM" --netlist "$results/1_2_yosys.v" \
  --dump "$results/eco1_0_start.dump" --tcl "$results/eco1_1_patch.tcl" --report "$reports/eco1_1_patch_plan.rpt"
stage functional "$results/eco1_1_functional.odb" "$released/6_final.odb" "$results/eco1_1_patch.tcl" \
  "$eco/functional.tcl" "$eco/common.tcl" -- \
  env START_ODB="$released/6_final.odb" PATCH_TCL="$results/eco1_1_patch.tcl" OUT_ODB="$results/eco1_1_functional.odb" \
  REPORT="$reports/eco1_1_functional.rpt" openroad -exit -no_init "$eco/functional.tcl"

# Check the patched database against the netlist
stage functional_dump "$results/eco1_1_functional.dump" "$results/eco1_1_functional.odb" "$eco/dump.tcl" -- \
  env ODB="$results/eco1_1_functional.odb" DUMP="$results/eco1_1_functional.dump" openroad -exit -no_init "$eco/dump.tcl"
stage functional_check "$reports/eco1_1_functional_check.rpt" "$results/eco1_1_functional.dump" "$results/1_2_yosys.v" "$eco/patch.py" -- \
  python3 "$eco/patch.py" --lib "$FLOW_HOME/platforms/asap7/lib/NLDM" --netlist "$results/1_2_yosys.v" \
  --dump "$results/eco1_1_functional.dump" --tcl /dev/null --report "$reports/eco1_1_functional_check.rpt" --expect-equal

# New cells next to their loads, new registers on the chains
stage place "$results/eco1_2_place.odb" "$results/eco1_1_functional.odb" "$results/eco1_1_patch.tcl" \
  "$eco/place.tcl" "$eco/common.tcl" -- \
  env IN_ODB="$results/eco1_1_functional.odb" PATCH_TCL="$results/eco1_1_patch.tcl" OUT_ODB="$results/eco1_2_place.odb" \
  REPORT="$reports/eco1_2_place.rpt" openroad -exit -no_init "$eco/place.tcl"

# Spare cells
stage spares "$results/eco1_3_spares.odb" "$results/eco1_2_place.odb" "$eco/spares.tcl" "$eco/common.tcl" -- \
  env IN_ODB="$results/eco1_2_place.odb" OUT_ODB="$results/eco1_3_spares.odb" REPORT="$reports/eco1_3_spares.rpt" \
  openroad -exit -no_init "$eco/spares.tcl"

# Constraints of the level, as one file for the flow's own sessions
pre_sdc="$grade_sdc $PWD/constraints/corydon_nle_eco1.tcl"
cat $pre_sdc constraints/corydon_nle_func.sdc >"$results/eco1_func.sdc.new"
if cmp -s "$results/eco1_func.sdc.new" "$results/eco1_func.sdc"; then
  rm "$results/eco1_func.sdc.new"
else
  mv "$results/eco1_func.sdc.new" "$results/eco1_func.sdc"
fi

# Threshold voltage first in the grade, with the grade's own swap
# The grade's ECO swaps LVT cells on paths below +10 ps at SS to their SLVT
# twins and swaps back those that take hold at FF below +6 ps.
hold_in=$results/eco1_3_spares.odb
if [ -n "$grade" ]; then
  stage vt "$results/eco1_4_vt.odb" "$results/eco1_3_spares.odb" "$results/eco1_0_start.spef" \
    "$flow/grade_eco.tcl" "$flow/grade_eco_session.tcl" "$flow/vt_swap.tcl" "$grade_sdc" \
    constraints/corydon_nle_func.sdc constraints/corydon_nle_shift.sdc -- \
    bash -c "rm -rf '$work/vt' && mkdir -p '$work/vt' \
      && GRADE=$grade BASE_ODB='$results/eco1_3_spares.odb' SPEF='$results/eco1_0_start.spef' OUT='$work/vt' \
         THREADS=$threads openroad -exit -no_init '$flow/grade_eco.tcl' \
      && cp '$work/vt/5_route.odb' '$results/eco1_4_vt.odb' && cp '$work/vt/grade_eco.swaps' '$reports/eco1_4_vt.swaps'"
  hold_in=$results/eco1_4_vt.odb
fi

# Hold repair last, guarded by setup at SS at the level's period
stage hold "$results/eco1_5_hold.odb" "$hold_in" "$results/eco1_0_start.spef" "$results/eco1_func.sdc" \
  "$eco/hold.tcl" "$eco/session.tcl" "$eco/common.tcl" constraints/corydon_nle_shift.sdc -- \
  env IN_ODB="$hold_in" OUT_ODB="$results/eco1_5_hold.odb" SPEF="$results/eco1_0_start.spef" \
  WORK="$work/hold" REPORT="$reports/eco1_5_hold.rpt" PRE_SDC="$pre_sdc" THREADS="$threads" \
  openroad -exit -no_init "$eco/hold.tcl"

# Incremental global and detailed route, then fill
stage route "$results/eco1_6_route.odb" "$results/eco1_5_hold.odb" "$results/eco1_func.sdc" "$results/eco1_0_start.dump" \
  "$eco/route.sh" "$eco/route_prepare.tcl" "$eco/route_detail.tcl" "$eco/wire_copy.py" "$eco/route_finish.tcl" \
  "$eco/common.tcl" -- \
  "$eco/route.sh" "$variant" "$threads" "$results/eco1_5_hold.odb" "$results/eco1_0_start.dump" eco1_6 \
  "$results/eco1_6_route.odb"

# Repair on the routed wires
# The copied cones and the delay cells were placed and sized without wires;
# with the route's extracted wires, setup is repaired on the new cells alone
# and hold again on the short branch, and the nets that change are routed
# again with every other wire held.
stage route_dump "$results/eco1_6_route.dump" "$results/eco1_6_route.odb" "$eco/dump.tcl" -- \
  env ODB="$results/eco1_6_route.odb" DUMP="$results/eco1_6_route.dump" openroad -exit -no_init "$eco/dump.tcl"
stage route_spef "$results/eco1_6_route.spef" "$results/eco1_6_route.odb" "$flow/eco_extract.tcl" "$flow/via_resistance.tcl" -- \
  env ECO_ODB="$results/eco1_6_route.odb" ECO_SPEF="$results/eco1_6_route.spef" CORYDON_FLOW="$flow" \
  RCX_RULES="$FLOW_HOME/platforms/asap7/rcx_patterns.rules" openroad -exit -no_init -threads "$threads" "$flow/eco_extract.tcl"
stage setup "$results/eco1_7_setup.odb" "$results/eco1_6_route.odb" "$results/eco1_6_route.spef" "$results/eco1_0_start.dump" \
  "$results/eco1_func.sdc" "$eco/setup.tcl" "$eco/common.tcl" -- \
  env IN_ODB="$results/eco1_6_route.odb" OUT_ODB="$results/eco1_7_setup.odb" SPEF="$results/eco1_6_route.spef" \
  START_DUMP="$results/eco1_0_start.dump" PRE_SDC="$pre_sdc" REPORT="$reports/eco1_7_setup.rpt" \
  DONT_USE="$(sed -n 's/^FLOW_DONT_USE := //p' "$flow/flow.mk")" \
  openroad -exit -no_init -threads "$threads" "$eco/setup.tcl"
stage hold_routed "$results/eco1_7_hold.odb" "$results/eco1_7_setup.odb" "$results/eco1_6_route.spef" "$results/eco1_func.sdc" \
  "$eco/hold.tcl" "$eco/session.tcl" "$eco/common.tcl" constraints/corydon_nle_shift.sdc -- \
  env IN_ODB="$results/eco1_7_setup.odb" OUT_ODB="$results/eco1_7_hold.odb" SPEF="$results/eco1_6_route.spef" \
  WORK="$work/hold_routed" REPORT="$reports/eco1_7_hold.rpt" PRE_SDC="$pre_sdc" THREADS="$threads" \
  HOLD_NAME=eco1_hold2 openroad -exit -no_init "$eco/hold.tcl"
stage route_again "$results/eco1_8_route.odb" "$results/eco1_7_hold.odb" "$results/eco1_6_route.dump" "$results/eco1_func.sdc" \
  "$eco/route.sh" "$eco/route_prepare.tcl" "$eco/route_detail.tcl" "$eco/wire_copy.py" "$eco/route_finish.tcl" \
  "$eco/common.tcl" -- \
  "$eco/route.sh" "$variant" "$threads" "$results/eco1_7_hold.odb" "$results/eco1_6_route.dump" eco1_8 \
  "$results/eco1_8_route.odb"

# Last hold repair on the finished route
# The hold repair before the second route reads the first route's wires,
# and the nets that the setup stage changed keep the wires they had there
# (on a net that lost new loads to a buffer, more than it has), so its
# hold figures at FF are too good there: run r24 found 7.6 ps after the
# second route on paths that it had at 13 ps or more. The delay cells of
# this repair are judged on the extracted wires of the second route, and
# only their own nets are routed again; with no path below the target the
# second route is the final one.
stage routed_dump "$results/eco1_8_route.dump" "$results/eco1_8_route.odb" "$eco/dump.tcl" -- \
  env ODB="$results/eco1_8_route.odb" DUMP="$results/eco1_8_route.dump" openroad -exit -no_init "$eco/dump.tcl"
stage routed_spef "$results/eco1_8_route.spef" "$results/eco1_8_route.odb" "$flow/eco_extract.tcl" "$flow/via_resistance.tcl" -- \
  env ECO_ODB="$results/eco1_8_route.odb" ECO_SPEF="$results/eco1_8_route.spef" CORYDON_FLOW="$flow" \
  RCX_RULES="$FLOW_HOME/platforms/asap7/rcx_patterns.rules" openroad -exit -no_init -threads "$threads" "$flow/eco_extract.tcl"
stage unfill "$results/eco1_9_unfilled.odb" "$results/eco1_8_route.odb" "$eco/unfill.tcl" "$eco/common.tcl" -- \
  env IN_ODB="$results/eco1_8_route.odb" OUT_ODB="$results/eco1_9_unfilled.odb" openroad -exit -no_init "$eco/unfill.tcl"
stage hold_final "$results/eco1_9_hold.odb" "$results/eco1_9_unfilled.odb" "$results/eco1_8_route.spef" "$results/eco1_func.sdc" \
  "$eco/hold.tcl" "$eco/session.tcl" "$eco/common.tcl" constraints/corydon_nle_shift.sdc -- \
  env IN_ODB="$results/eco1_9_unfilled.odb" OUT_ODB="$results/eco1_9_hold.odb" SPEF="$results/eco1_8_route.spef" \
  WORK="$work/hold_final" REPORT="$reports/eco1_9_hold.rpt" PRE_SDC="$pre_sdc" THREADS="$threads" \
  HOLD_NAME=eco1_hold3 openroad -exit -no_init "$eco/hold.tcl"
stage route_final "$results/5_route.odb" "$results/eco1_9_hold.odb" "$results/eco1_8_route.odb" "$results/eco1_8_route.dump" \
  "$results/eco1_func.sdc" "$eco/route.sh" "$eco/route_prepare.tcl" "$eco/route_detail.tcl" "$eco/wire_copy.py" \
  "$eco/route_finish.tcl" "$eco/common.tcl" -- \
  bash -c "if grep -qx 'delay cells: 0' '$reports/eco1_9_hold.rpt'; then \
      echo 'eco1 route: no delay cell added, the second route is final'; cp '$results/eco1_8_route.odb' '$results/5_route.odb'; \
    else '$eco/route.sh' '$variant' '$threads' '$results/eco1_9_hold.odb' '$results/eco1_8_route.dump' eco1_10 \
      '$results/5_route.odb'; fi"

# Extract the routed wires and time every corner and mode
stage final_spef "$results/eco1_10_route.spef" "$results/5_route.odb" "$flow/eco_extract.tcl" "$flow/via_resistance.tcl" -- \
  env ECO_ODB="$results/5_route.odb" ECO_SPEF="$results/eco1_10_route.spef" CORYDON_FLOW="$flow" \
  RCX_RULES="$FLOW_HOME/platforms/asap7/rcx_patterns.rules" openroad -exit -no_init -threads "$threads" "$flow/eco_extract.tcl"
for corner in slow fast; do
  for mode in func shift; do
    stage "timing_${corner}_$mode" "$reports/eco1_11_${corner}_$mode.txt" "$results/5_route.odb" "$results/eco1_10_route.spef" \
      "$results/eco1_func.sdc" "$eco/session.tcl" constraints/corydon_nle_shift.sdc -- \
      env ODB="$results/5_route.odb" SPEF="$results/eco1_10_route.spef" PRE_SDC="$pre_sdc" CORNER=$corner MODE=$mode \
      ACTION=report OUT="$reports/eco1_11_${corner}_$mode.txt" openroad -exit -no_init -threads "$threads" "$eco/session.tcl"
  done
done
echo "eco1: routed $variant:"
cat "$reports"/eco1_11_*.txt
