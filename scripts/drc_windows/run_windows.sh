#!/bin/bash
# Flat deck over window clips
#   DECK=FLAT_DECK run_windows.sh CLIPS [JOBS] [wCC_RR ...]
# FLAT_DECK is written by make_deck.sh.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
deck=${DECK:?set DECK to the flat deck of make_deck.sh}
clips=$(cd "${1:?usage: run_windows.sh CLIPS [JOBS] [wCC_RR ...]}" && pwd)
jobs=${2:-4}
shift $(( $# < 2 ? $# : 2 ))

if [ ! -s "$deck" ]; then
    echo "run_windows: FAIL no deck $deck (run make_deck.sh)" >&2
    exit 1
fi

# Pick the clips
if [ $# -gt 0 ]; then
    names=("$@")
else
    names=()
    for path in "$clips"/w??_??.gds; do
        names+=("$(basename "$path" .gds)")
    done
fi
if [ ${#names[@]} -eq 0 ]; then
    echo "run_windows: FAIL no clips in $clips" >&2
    exit 1
fi

# Run one clip; the report path must be absolute, or KLayout puts it beside the GDS
run_clip() {
    local name=$1
    local gds=$clips/$name.gds
    local report=$gds.lyrdb
    local start=$(date +%s)
    rm -f "$report" "$clips/$name.status"
    klayout -b -r "$deck" -rd in_gds="$gds" -rd report_file="$report" >"$clips/$name.log" 2>&1
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    if [ $status -eq 0 ] && [ ! -s "$report" ]; then
        status=99
    fi
    echo "$status $seconds" >"$clips/$name.status"
    echo "run_windows: $name exit $status, $seconds s"
}
export -f run_clip
export clips deck

echo "run_windows: ${#names[@]} clips of $clips, $jobs at a time"
start=$(date +%s)
printf '%s\n' "${names[@]}" | xargs -P "$jobs" -I{} bash -c 'run_clip {}'

# Every clip must have finished with a report
failed=0
for name in "${names[@]}"; do
    read -r status seconds <"$clips/$name.status" 2>/dev/null || status=missing
    if [ "$status" != 0 ]; then
        echo "run_windows: FAIL $name (status $status, log $clips/$name.log)"
        failed=$((failed + 1))
    fi
done
echo "run_windows: ${#names[@]} clips, $failed failed, $(( $(date +%s) - start )) s"
[ $failed -eq 0 ]
