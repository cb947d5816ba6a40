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
#   2. route_detail.tcl: detailed route of those nets, read from the DEF,
#      against every other wire, held without a guide.
#   3. wire_copy.py: the routed wires, and any held wire that the router
#      moved, copied into the global route's database.
# The nets that a round leaves violations on are routed again in the next
# round, on the last round's database (see below). After a clean round:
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

# Each round routes its nets with ECO_ROUND_PASSES passes of the router and
# copies the wires into its global route's database. The nets that
# violations are left on after those passes, routed or held, are routed
# again in the next round on that database, alone (ECO_ONLY=1), until a
# round is clean. A round that stops at a held pin the router cannot reach
# (DRT-1231) runs again with that pin's net added.
release=$results/${tag}_release.txt
: >"$release"
input=$in_odb
only=0
clean=0
passes=${ECO_ROUND_PASSES:-5}
: >"$reports/${tag}_route_rounds.rpt"
for round in $(seq 1 "$rounds"); do
  echo "eco1 route: round $round, $( [ "$only" = 1 ] && echo "the $(wc -l <"$release") nets of the last round's violations" \
    || echo "the changed nets and $(wc -l <"$release") more")"
  orfs_run "$flow/eco1/route_prepare.tcl" ${tag}_prepare \
    ECO_IN_ODB="$input" ECO_SDC="$results/eco1_func.sdc" ECO_ONLY="$only" \
    START_DUMP="$reference" ECO_RELEASE="$release" \
    ECO_GRT_ODB="$results/${tag}_grt.odb" ECO_HELD_DEF="$results/${tag}_held.def" \
    ECO_HELD_GUIDE="$results/${tag}_held.guide" ECO_ROUTED_NETS="$results/${tag}_routed.txt" \
    ROUTE_REPORT="$reports/${tag}_route.rpt" \
    || fail "round $round, step 1, see $logs/${tag}_prepare.log"
  grep -h '^eco1' "$logs/${tag}_prepare.log" || true
  [ "$round" = 1 ] && cp "$reports/${tag}_route.rpt" "$reports/${tag}_route_first.rpt"
  rm -f "$results/${tag}_detail.odb" "$results/${tag}_release_more.txt"
  orfs_run "$flow/eco1/route_detail.tcl" ${tag}_detail \
    ECO_HELD_DEF="$results/${tag}_held.def" ECO_HELD_GUIDE="$results/${tag}_held.guide" \
    ECO_ROUTED_NETS="$results/${tag}_routed.txt" ECO_DETAIL_ODB="$results/${tag}_detail.odb" \
    ECO_RELEASE_MORE="$results/${tag}_release_more.txt" ECO_DRC_REPORT="$reports/${tag}_route_drc.rpt" \
    ECO_END_ITER="$passes" ROUTE_LOG="$logs/${tag}_detail.log" \
    || fail "round $round, step 2, see $logs/${tag}_detail.log"
  grep -h '^eco1' "$logs/${tag}_detail.log" | tee -a "$reports/${tag}_route_rounds.rpt" || true
  cp "$logs/${tag}_detail.log" "$logs/${tag}_detail_round$round.log"
  cp "$reports/${tag}_route_drc.rpt" "$reports/${tag}_route_drc_round$round.rpt" 2>/dev/null || true
  [ -f "$results/${tag}_release_more.txt" ] || fail "round $round left no list of nets"
  if [ ! -f "$results/${tag}_detail.odb" ]; then
    # DRT-1231: the same round again with that net
    cat "$results/${tag}_release_more.txt" >>"$release"
    sort -u -o "$release" "$release"
    continue
  fi

  # Copy the round's wires into its global route's database
  env SOURCE_ODB="$results/${tag}_detail.odb" TARGET_ODB="$results/${tag}_grt.odb" COPY_CHANGED=1 \
    NETS="$results/${tag}_routed.txt" OUT_ODB="$results/${tag}_spliced.odb" \
    REPORT="$reports/${tag}_wire_copy.rpt" \
    openroad -python -exit "$flow/eco1/wire_copy.py" >"$logs/${tag}_wire_copy.log" 2>&1 \
    || { cat "$logs/${tag}_wire_copy.log" >&2; fail "round $round, step 3, see $logs/${tag}_wire_copy.log"; }
  grep -h '^eco1' "$logs/${tag}_wire_copy.log" | tee -a "$reports/${tag}_route_rounds.rpt" || true
  if [ ! -s "$results/${tag}_release_more.txt" ]; then
    clean=1
    break
  fi
  cp "$results/${tag}_release_more.txt" "$release"
  input=$results/${tag}_round$round.odb
  mv "$results/${tag}_spliced.odb" "$input"
  only=1
done
[ "$clean" = 1 ] || fail "no clean detailed route in $rounds rounds"

cat "$reports/${tag}_route_first.rpt" "$reports/${tag}_route_rounds.rpt" "$reports/${tag}_wire_copy.rpt" \
  >"$reports/${tag}_route.rpt"
echo "detailed route rounds: $round, $passes passes each" >>"$reports/${tag}_route.rpt"

orfs_run "$flow/eco1/route_finish.tcl" ${tag}_finish \
  ECO_SPLICED_ODB="$results/${tag}_spliced.odb" ECO_SDC="$results/eco1_func.sdc" \
  ROUTE_REPORT="$reports/${tag}_route.rpt" ECO_OUT_ODB="$out_odb" \
  || fail "step 4, see $logs/${tag}_finish.log"
grep -h '^eco1' "$logs/${tag}_finish.log" || true
