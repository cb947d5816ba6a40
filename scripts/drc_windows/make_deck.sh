#!/bin/bash
# Flat copy of the flow's ASAP7 deck
set -euo pipefail

# usage: make_deck.sh OUT_DECK
source_deck=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/drc/asap7.lydrc
flat_deck=${1:?usage: make_deck.sh OUT_DECK}
mkdir -p "$(dirname "$flat_deck")"

# Drop the tiling, deep mode, thread and verbose lines (the file has CRLF ends)
pattern=$'^(tiles\\(.*|tile_borders\\(.*|deep|threads\\(.*|verbose\\(.*)\r?$'
grep -Ev "$pattern" "$source_deck" >"$flat_deck"

# Check that exactly those five lines went
removed=$(( $(wc -l <"$source_deck") - $(wc -l <"$flat_deck") ))
if [ "$removed" -ne 5 ]; then
    echo "make_deck: FAIL removed $removed lines, expected 5" >&2
    rm -f "$flat_deck"
    exit 1
fi
echo "make_deck: wrote $flat_deck from $source_deck (5 lines removed)"
{ diff "$source_deck" "$flat_deck" || true; } | grep "^<" | tr -d "\r"
