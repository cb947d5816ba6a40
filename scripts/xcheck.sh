#!/bin/bash
# Four-state reset check
#
# usage: scripts/xcheck.sh [--netlist FILE] [--source DIR] [--out DIR] [--period NS] [--id HEX]
#   --netlist FILE  simulate a gate netlist of corydon_nle with the ASAP7 cell models
#   --source DIR    take the RTL files of design.json from DIR instead of the checkout
#   --out DIR       work folder, default build/scripts/xcheck (or xcheck_gate)
#   --period NS     clk period, default 0.889
#   --id HEX        value that the ID register must read, default 4E4C0104
#                   (release 1.0; release 1.2 reads 4E4C0204)

set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

fail() {
  echo "xcheck: $*" >&2
  echo "XCHECK FAIL"
  exit 1
}

# Arguments
netlist=""
source_root="$root"
out=""
period=0.889
id_value=4E4C0104
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="$(realpath -m "${2:?--netlist needs a file}")"; shift 2 ;;
    --source) source_root="$(realpath -m "${2:?--source needs a folder}")"; shift 2 ;;
    --out) out="${2:?--out needs a folder}"; shift 2 ;;
    --period) period="${2:?--period needs a value in ns}"; shift 2 ;;
    --id) id_value="${2:?--id needs a hexadecimal value}"; shift 2 ;;
    -h|--help) sed -n '4,10p' "$0" | sed 's/^# \{0,1\}//'; exit 0 ;;
    *) fail "unknown argument $1" ;;
  esac
done
if [ -z "$out" ]; then
  out="$root/build/scripts/xcheck"
  [ -n "$netlist" ] && out="$root/build/scripts/xcheck_gate"
fi
mkdir -p "$out"
out="$(realpath "$out")"
[ -d "$source_root" ] || fail "missing source folder $source_root"

# Check the tools
tools="iverilog vvp python3"
[ -z "$netlist" ] && tools="$tools yosys"
for tool in $tools; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

bench="$root/tests/xcheck_tb.sv"
macros=("$root"/tb/macros/*.v)
[ -f "$bench" ] || fail "missing $bench"
[ -f "${macros[0]}" ] || fail "no macro models in tb/macros"

if [ -z "$netlist" ]; then
  # Elaborate the RTL with yosys
  # Icarus rejects the named assignment patterns in the lanes, so read_slang
  # elaborates the RTL and writes plain Verilog for Icarus. The clock gate and
  # the macros stay instances and are simulated from their own models.
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  [ "${#rtl[@]}" -gt 0 ] || fail "design.json lists no RTL files"
  sources=()
  for file in "${rtl[@]}"; do
    [ -f "$source_root/$file" ] || fail "missing $source_root/$file"
    sources+=("$source_root/$file")
  done
  cells=("$root"/tb/cells/*.v)
  echo "xcheck: elaborating ${#sources[@]} RTL files from $source_root"
  yosys -q -l "$out/yosys.log" -p "read_verilog -lib ${cells[*]} ${macros[*]}; \
    read_slang ${sources[*]} --top corydon_nle; hierarchy -top corydon_nle; proc; \
    write_verilog -noattr $out/rtl_flat.v" >/dev/null 2>&1 \
    || fail "yosys could not elaborate the RTL, see $out/yosys.log"
  design=("$out/rtl_flat.v" "${cells[@]}")
else
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  models="$FLOW_HOME/platforms/asap7/verilog/stdcell"
  kit_models=("$models"/asap7sc7p5t_*_RVT_*.v "$models/empty.v")
  [ -f "${kit_models[0]}" ] || fail "no ASAP7 cell models in $models"

  # Build cell models for every threshold flavour in the netlist
  # The kit ships RVT models only. The LVT and SLVT cells share their function,
  # so their modules are made by renaming, and the UDPs are kept once.
  echo "xcheck: gate netlist $netlist"
  awk '/^primitive/ { name = $2; keep = !(name in seen); seen[name] = 1 }
       /^primitive/, /^endprimitive/ { if (keep) print; next }' \
    "${kit_models[@]}" >"$out/primitives.v"
  awk '/^primitive/, /^endprimitive/ { next } { print }' "${kit_models[@]}" >"$out/cells_R.v"
  design=("$netlist" "$out/primitives.v")
  flavours=$(grep -oE '_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u | sed 's/.*_//')
  [ -n "$flavours" ] || fail "no ASAP7 cells in $netlist"
  for flavour in $flavours; do
    if [ "$flavour" != R ]; then
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$out/cells_R.v" >"$out/cells_$flavour.v"
    fi
    design+=("$out/cells_$flavour.v")
    echo "xcheck: cell models for the ${flavour}VT flavour"
  done
fi

# Compile
# The bench comes first so that its timescale also covers the files without one.
echo "xcheck: compiling with iverilog -g2012"
[[ "$id_value" =~ ^[0-9A-Fa-f]{8}$ ]] || fail "--id $id_value is not eight hexadecimal digits"
half=$(awk -v period="$period" 'BEGIN { if (period + 0 <= 0) exit 1; printf "%.6g", period / 2 }') \
  || fail "--period $period is not a positive number of ns"
iverilog -g2012 -P xcheck_tb.CLK_HALF_NS="$half" -P xcheck_tb.ID_VALUE="32'h$id_value" -o "$out/xcheck.vvp" -s xcheck_tb "$bench" "${design[@]}" "${macros[@]}" \
  >"$out/compile.log" 2>&1 || { cat "$out/compile.log" >&2; fail "compile error, see $out/compile.log"; }

# Simulate
echo "xcheck: simulating"
set +o pipefail
vvp -n "$out/xcheck.vvp" 2>&1 | tee "$out/sim.log"
simulator=${PIPESTATUS[0]}
set -o pipefail
[ "$simulator" -eq 0 ] || fail "vvp exited with $simulator, see $out/sim.log"
if grep -q '^XCHECK FAIL' "$out/sim.log"; then
  exit 1
fi
grep -q '^XCHECK PASS' "$out/sim.log" || fail "no XCHECK PASS line in $out/sim.log"
