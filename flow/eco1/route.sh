#!/bin/bash
# ECO 1 route: global route, detailed route of the changed nets
# with every released wire held, and the wires copied back
#
# usage: flow/eco1/route.sh VARIANT THREADS IN_ODB REFERENCE_DUMP TAG OUT_ODB
# Called by run.sh: IN_ODB is the database to route, REFERENCE_DUMP the
# netlist dump of the routed database it was made from (the released one,
# or the first ECO route), TAG names the files of this route and OUT_ODB
# the routed database it writes. Each round:
#   1. route_prepare.tcl: wires of the changed nets and of the released nets
#      listed so far taken off, global route, a held DEF and its guides.
#   2. route_detail.tcl: detailed route of those nets alone, read from the
#      DEF, with every other wire a fixed shape.
# A round that leaves violations on held nets, or stops at a held pin the
# router cannot reach (DRT-1231), adds those nets to the list and starts
# again. After a clean round:
#   3. wire_copy.py: the routed wires copied into the global route's
#      database, which keeps every released wire as it was.
#   4. route_finish.tcl: a wire on every net, fill, supplies, OUT_ODB.
set -euo pipefail
cd "$(dirname "$0")/../.."

variant=$1
threads=$2
in_odb=$3
reference=$4
tag=$5
out_odb=$6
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
release=$results/${tag}_release.txt
: >"$release"
clean=0
passes=${ECO_ROUND_PASSES:-6}
for round in $(seq 1 "$rounds"); do
  last_try=0
  [ "$passes" -gt "${ECO_ROUND_PASSES:-6}" ] && last_try=1
  echo "eco1 route: round $round, $(wc -l <"$release") released nets to route again, $passes passes"
  orfs_run "$flow/eco1/route_prepare.tcl" ${tag}_prepare \
    ECO_IN_ODB="$in_odb" ECO_SDC="$results/eco1_func.sdc" \
    START_DUMP="$reference" ECO_RELEASE="$release" \
    ECO_GRT_ODB="$results/${tag}_grt.odb" ECO_HELD_DEF="$results/${tag}_held.def" \
    ECO_HELD_GUIDE="$results/${tag}_held.guide" ECO_ROUTED_NETS="$results/${tag}_routed.txt" \
    ROUTE_REPORT="$reports/${tag}_route.rpt" \
    || fail "round $round, step 1, see $logs/${tag}_prepare.log"
  grep -h '^eco1' "$logs/${tag}_prepare.log" || true
  orfs_run "$flow/eco1/route_detail.tcl" ${tag}_detail \
    ECO_HELD_DEF="$results/${tag}_held.def" ECO_HELD_GUIDE="$results/${tag}_held.guide" \
    ECO_ROUTED_NETS="$results/${tag}_routed.txt" ECO_DETAIL_ODB="$results/${tag}_detail.odb" \
    ECO_RELEASE_MORE="$results/${tag}_release_more.txt" ECO_DRC_REPORT="$reports/${tag}_route_drc.rpt" \
    ECO_END_ITER="$passes" ECO_LAST_TRY="$last_try" ROUTE_LOG="$logs/${tag}_detail.log" \
    || fail "round $round, step 2, see $logs/${tag}_detail.log"
  grep -h '^eco1' "$logs/${tag}_detail.log" || true
  cp "$logs/${tag}_detail.log" "$logs/${tag}_detail_round$round.log"
  cp "$reports/${tag}_route_drc.rpt" "$reports/${tag}_route_drc_round$round.rpt" 2>/dev/null || true
  if [ -f "$results/${tag}_detail.odb" ]; then
    clean=1
    break
  fi
  [ -f "$results/${tag}_release_more.txt" ] || fail "round $round left no database and no list of nets"
  if [ -s "$results/${tag}_release_more.txt" ]; then
    cat "$results/${tag}_release_more.txt" >>"$release"
    sort -u -o "$release" "$release"
  else
    passes=${ECO_LAST_PASSES:-30}
  fi
done
[ "$clean" = 1 ] || fail "no clean detailed route in $rounds rounds"

env SOURCE_ODB="$results/${tag}_detail.odb" TARGET_ODB="$results/${tag}_grt.odb" \
  NETS="$results/${tag}_routed.txt" OUT_ODB="$results/${tag}_spliced.odb" \
  REPORT="$reports/${tag}_wire_copy.rpt" \
  openroad -python -exit "$flow/eco1/wire_copy.py" >"$logs/${tag}_wire_copy.log" 2>&1 \
  || { cat "$logs/${tag}_wire_copy.log" >&2; fail "step 3, see $logs/${tag}_wire_copy.log"; }
grep -h '^eco1' "$logs/${tag}_wire_copy.log" || true
cat "$reports/${tag}_wire_copy.rpt" >>"$reports/${tag}_route.rpt"
echo "detailed route rounds: $round, the last with $passes passes" >>"$reports/${tag}_route.rpt"
echo "released nets routed again: $(wc -l <"$release")" >>"$reports/${tag}_route.rpt"

orfs_run "$flow/eco1/route_finish.tcl" ${tag}_finish \
  ECO_SPLICED_ODB="$results/${tag}_spliced.odb" ECO_SDC="$results/eco1_func.sdc" \
  ROUTE_REPORT="$reports/${tag}_route.rpt" ECO_OUT_ODB="$out_odb" \
  || fail "step 4, see $logs/${tag}_finish.log"
grep -h '^eco1' "$logs/${tag}_finish.log" || true
