#!/bin/bash
# Whole-die DRC stand-in for one level
#
# usage: scripts/drc_windows/standin.sh LEVEL [REFERENCE_LEVEL]
# LEVEL is the flow variant (base, 1g25, eco1 or 1g25_eco1). The drc check
# of signoff runs the flow's deck on 50 of the die's 247 windows a run; this
# cuts the level's GDS into all 247 windows (each widened by 1 um), runs a
# flat copy of the same deck on each, keeps every marker in the window of its
# centre, and checks the two long-range rules on the whole die. With a
# reference level, every marker that the reference layout lacks is listed,
# and a new marker of a rule outside the stock list fails. The stock list is
# the rules of the markers in the level's own signoff run
# (build/signoff/corydon_nle[_GRADE][_eco1]/drc/violations.txt).
# JOBS (default 4) clips run at a time, one thread each.
set -uo pipefail
cd "$(dirname "$0")/../.."
here=scripts/drc_windows
level=${1:?usage: standin.sh LEVEL [REFERENCE_LEVEL]}
reference=${2:-}
jobs=${JOBS:-4}
work=build/drc_windows
folder=$work/$level
deck=$work/asap7_flat.lydrc
gds=build/flow/$level/results/asap7/corydon_nle/$level/6_final.gds
case $level in
  base) config=corydon_nle ;;
  *) config=corydon_nle_$level ;;
esac
fail() {
  echo "standin: FAIL $*" >&2
  exit 1
}
[ -f "$gds" ] || fail "no layout $gds"
PYTHON=${PYTHON_EXE:-python3}
mkdir -p "$folder"
[ -s "$deck" ] || "$here/make_deck.sh" "$deck" >"$work/make_deck.log" || fail "make_deck.sh, see $work/make_deck.log"

# Run the deck again only when the GDS changed
sum=$(sha256sum "$gds" | cut -d' ' -f1)
if [ "$(cat "$folder/gds.sha256" 2>/dev/null)" != "$sum" ] || [ ! -s "$folder/clips/markers.tsv" ]; then
  rm -rf "$folder/clips" "$folder/gds.sha256"
  echo "standin: $level, GDS $sum"
  "$PYTHON" "$here/clip.py" "$gds" "$folder/clips" >"$folder/clip.log" || fail "clip.py, see $folder/clip.log"
  DECK=$deck "$here/run_windows.sh" "$folder/clips" "$jobs" >"$folder/run_windows.log" \
    || fail "$(tail -n 1 "$folder/run_windows.log")"
  tail -n 1 "$folder/run_windows.log"
  violations=build/signoff/$config/drc/violations.txt
  [ -s "$violations" ] || fail "no $violations: run the level's signoff first"
  awk '{print $1}' "$violations" | sort -u >"$folder/stock.txt"
  "$PYTHON" "$here/tally.py" "$folder/clips" --stock "$folder/stock.txt" >"$folder/tally.log" \
    || fail "tally.py, see $folder/tally.log"
  echo "$sum" >"$folder/gds.sha256"
fi
grep -E "clips,|outside the stock" "$folder/tally.log"
"$PYTHON" "$here/long_range.py" "$gds" >"$folder/long_range.log" 2>&1 || { tail -n 3 "$folder/long_range.log"; fail "long_range.py"; }
tail -n 2 "$folder/long_range.log"
if [ -n "$reference" ]; then
  [ -s "$work/$reference/clips/markers.tsv" ] || fail "no stand-in of $reference: run standin.sh $reference first"
  "$PYTHON" "$here/new_markers.py" "$folder/clips" "$work/$reference/clips" --stock "$folder/stock.txt" \
    | tee "$folder/new_markers.log"
  [ "${PIPESTATUS[0]}" = 0 ] || fail "new markers against $reference"
fi
echo "standin: $level done"
