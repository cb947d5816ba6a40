#!/bin/bash
# ECO 1 route: incremental global route, detailed route of the changed nets
# with every released wire held, and the wires copied back
#
# usage: flow/eco1/route.sh VARIANT THREADS
# Called by run.sh with the hold stage's database in place. Each round:
#   1. route_prepare.tcl: incremental global route of the changed nets and
#      of the released nets listed so far; a held DEF and its guides.
#   2. route_detail.tcl: detailed route of those nets alone, read from the
#      DEF, with every other wire a fixed shape.
# A round that leaves violations on held nets, or stops at a held pin the
# router cannot reach (DRT-1231), adds those nets to the list and starts
# again. After a clean round:
#   3. wire_copy.py: the routed wires copied into the global route's
#      database, which keeps every released wire as it was.
#   4. route_finish.tcl: a wire on every net, fill, supplies, 5_route.odb.
set -euo pipefail
cd "$(dirname "$0")/../.."

variant=$1
threads=$2
flow=$PWD/flow
work=$PWD/build/flow/$variant
results=$work/results/asap7/corydon_nle/$variant
logs=$work/logs/asap7/corydon_nle/$variant
reports=$work/reports/asap7/corydon_nle/$variant
rounds=${ECO_ROUTE_ROUNDS:-6}

fail() {
  echo "eco1 route: FAIL $*" >&2
  exit 1
}

orfs_run() {
  local script=$1 stem=$2
  shift 2
  env "$@" make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$flow/config_$variant.mk" \
    WORK_HOME="$work" FLOW_VARIANT="$variant" NUM_CORES="$threads" RUN_SCRIPT="$script" \
    RUN_LOG_NAME_STEM="$stem" run
}

# A round stops after a few passes of the router when held nets are in the
# way, since a held wire does not move; once the violations left are
# between routed nets alone, the next round gives the router more passes.
release=$results/eco1_6_release.txt
: >"$release"
clean=0
passes=${ECO_ROUND_PASSES:-6}
for round in $(seq 1 "$rounds"); do
  last_try=0
  [ "$passes" -gt "${ECO_ROUND_PASSES:-6}" ] && last_try=1
  echo "eco1 route: round $round, $(wc -l <"$release") released nets to route again, $passes passes"
  orfs_run "$flow/eco1/route_prepare.tcl" eco1_6_prepare \
    ECO_IN_ODB="$results/eco1_5_hold.odb" ECO_SDC="$results/eco1_func.sdc" \
    START_DUMP="$results/eco1_0_start.dump" ECO_RELEASE="$release" \
    ECO_GRT_ODB="$results/eco1_6_grt.odb" ECO_HELD_DEF="$results/eco1_6_held.def" \
    ECO_HELD_GUIDE="$results/eco1_6_held.guide" ECO_ROUTED_NETS="$results/eco1_6_routed.txt" \
    ROUTE_REPORT="$reports/eco1_6_route.rpt" \
    || fail "round $round, step 1, see $logs/eco1_6_prepare.log"
  grep -h '^eco1' "$logs/eco1_6_prepare.log" || true
  orfs_run "$flow/eco1/route_detail.tcl" eco1_6_detail \
    ECO_HELD_DEF="$results/eco1_6_held.def" ECO_HELD_GUIDE="$results/eco1_6_held.guide" \
    ECO_ROUTED_NETS="$results/eco1_6_routed.txt" ECO_DETAIL_ODB="$results/eco1_6_detail.odb" \
    ECO_RELEASE_MORE="$results/eco1_6_release_more.txt" ECO_DRC_REPORT="$reports/eco1_6_route_drc.rpt" \
    ECO_END_ITER="$passes" ECO_LAST_TRY="$last_try" ROUTE_LOG="$logs/eco1_6_detail.log" \
    || fail "round $round, step 2, see $logs/eco1_6_detail.log"
  grep -h '^eco1' "$logs/eco1_6_detail.log" || true
  cp "$logs/eco1_6_detail.log" "$logs/eco1_6_detail_round$round.log"
  cp "$reports/eco1_6_route_drc.rpt" "$reports/eco1_6_route_drc_round$round.rpt" 2>/dev/null || true
  if [ -f "$results/eco1_6_detail.odb" ]; then
    clean=1
    break
  fi
  [ -f "$results/eco1_6_release_more.txt" ] || fail "round $round left no database and no list of nets"
  if [ -s "$results/eco1_6_release_more.txt" ]; then
    cat "$results/eco1_6_release_more.txt" >>"$release"
    sort -u -o "$release" "$release"
  else
    passes=${ECO_LAST_PASSES:-30}
  fi
done
[ "$clean" = 1 ] || fail "no clean detailed route in $rounds rounds"

env SOURCE_ODB="$results/eco1_6_detail.odb" TARGET_ODB="$results/eco1_6_grt.odb" \
  NETS="$results/eco1_6_routed.txt" OUT_ODB="$results/eco1_6_spliced.odb" \
  REPORT="$reports/eco1_6_wire_copy.rpt" \
  openroad -python -exit "$flow/eco1/wire_copy.py" >"$logs/eco1_6_wire_copy.log" 2>&1 \
  || { cat "$logs/eco1_6_wire_copy.log" >&2; fail "step 3, see $logs/eco1_6_wire_copy.log"; }
grep -h '^eco1' "$logs/eco1_6_wire_copy.log" || true
cat "$reports/eco1_6_wire_copy.rpt" >>"$reports/eco1_6_route.rpt"
echo "detailed route rounds: $round, the last with $passes passes" >>"$reports/eco1_6_route.rpt"
echo "released nets routed again: $(wc -l <"$release")" >>"$reports/eco1_6_route.rpt"

orfs_run "$flow/eco1/route_finish.tcl" eco1_6_finish \
  ECO_SPLICED_ODB="$results/eco1_6_spliced.odb" ECO_SDC="$results/eco1_func.sdc" \
  ROUTE_REPORT="$reports/eco1_6_route.rpt" \
  || fail "step 4, see $logs/eco1_6_finish.log"
grep -h '^eco1' "$logs/eco1_6_finish.log" || true
