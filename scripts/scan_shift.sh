#!/bin/bash
# Scan shift simulation
#
# usage: scripts/scan_shift.sh [--netlist FILE] [--out DIR] [--seed N] [--clk-lag NS] [ODB]
#   ODB           placed database with stitched chains, default the flow's 3_place.odb
#   --netlist     simulate this netlist instead of one written from ODB
#   --out         work folder, default build/scansim
#   --seed        pattern and start-state seed, default 1
#   --clk-lag     delay clk behind cfg_clk by NS nanoseconds, default 0

set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

verdict=""
fail() {
  echo "scan_shift: $*" >&2
  verdict=fail
  echo "SCAN FAIL"
  exit 1
}

# Fail on any command that stops the script without a verdict
trap 'status=$?; if [ $status -ne 0 ] && [ -z "$verdict" ]; then
  echo "scan_shift: stopped with status $status" >&2; echo "SCAN FAIL"; fi' EXIT

# Arguments
odb="$root/build/flow/base/results/asap7/corydon_nle/base/3_place.odb"
netlist=""
out="$root/build/scansim"
seed=1
clk_lag=0
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="$(realpath -m "${2:?--netlist needs a file}")"; shift 2 ;;
    --out) out="$(realpath -m "${2:?--out needs a folder}")"; shift 2 ;;
    --seed) seed="${2:?--seed needs a number}"; shift 2 ;;
    --clk-lag) clk_lag="${2:?--clk-lag needs nanoseconds}"; shift 2 ;;
    -h|--help) sed -n '4,9p' "$0" | sed 's/^# \{0,1\}//'; exit 0 ;;
    -*) fail "unknown option $1" ;;
    *) odb="$(realpath -m "$1")"; shift ;;
  esac
done
mkdir -p "$out"

# Check the tools and inputs
for tool in openroad yosys verilator make; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$odb" ] || fail "missing database $odb"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "missing netlist $netlist"
bench="$root/tests/scan_shift_tb.sv"
[ -f "$bench" ] || fail "missing $bench"
macros=("$root"/tb/macros/*.v)
[ -f "${macros[0]}" ] || fail "no macro models in tb/macros"
gate_model="$root/tb/cells/ICGx1_ASAP7_75t_L.v"
[ -f "$gate_model" ] || fail "missing clock gate model $gate_model"

# Trace the chains in the database
# Each chain is followed back from scan_out to scan_in. An SDFH stage counts
# as a flop and inverts, since the cell has only QN. Buffers pass, inverters
# invert, and a lockup latch passes without adding a shift cycle.
cat >"$out/trace_chains.tcl" <<'EOF'
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

proc chain_error {message} {
  puts "scan_shift: $message"
  exit 1
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set report [open $::env(SCAN_CHAINS) w]
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    chain_error "no port scan_out\[$chain\]"
  }
  set net [$port getNet]
  set flops 0
  set latches 0
  set inverting 0
  set visited {}
  while 1 {
    if {$net eq "NULL"} {
      chain_error "chain $chain is open after $flops flops"
    }
    set name [$net getName]
    if {[dict exists $visited $name]} {
      chain_error "chain $chain loops at net $name"
    }
    dict set visited $name 1

    # Stop at the chain's own input
    set source ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} {
      if {$source ne "scan_in\[$chain\]"} {
        chain_error "chain $chain starts at $source"
      }
      break
    }

    # Step back through the driving cell
    set driver [net_driver $net]
    if {$driver eq ""} {
      chain_error "chain $chain: net $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      SDFH* { set pin SI; incr flops; incr inverting }
      DLL* - DHL* { set pin D; incr latches }
      BUF* - HB* { set pin A }
      INV* { set pin A; incr inverting }
      default { chain_error "chain $chain passes through [$inst getName] ($master)" }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  puts $report "$chain $flops $latches $inverting"
  puts "scan_shift: chain $chain traced, flops $flops, lockup latches $latches, inverting stages $inverting"
  incr chained $flops
}
close $report

# Every scan flop must sit on a chain
# Spare flops are tied low and join no chain until a metal change uses them.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
if {$spare_flops} {
  puts "scan_shift: $spare_flops spare scan flops left out"
}
puts "scan_shift: $chained of $scan_flops scan flops are on the chains"
if {$chained != $scan_flops} {
  chain_error "[expr {$scan_flops - $chained}] scan flops are on no chain"
}

# Write the netlist without the physical-only cells
if {$::env(SCAN_NETLIST) ne ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
  puts "scan_shift: wrote $::env(SCAN_NETLIST)"
}
EOF

# Copy the database first, so that a flow run started meanwhile can't
# change it under the trace.
echo "scan_shift: tracing the chains in $odb"
cp "$odb" "$out/placed.odb" || fail "could not copy $odb"
written=""
[ -z "$netlist" ] && written="$out/corydon_nle_scan.v"
rm -f "$out/chains.txt"
SCAN_ODB="$out/placed.odb" SCAN_CHAINS="$out/chains.txt" SCAN_NETLIST="$written" \
  openroad -exit -no_init -no_splash -threads 1 "$out/trace_chains.tcl" >"$out/trace.log" 2>&1 \
  || { grep '^scan_shift:' "$out/trace.log" >&2 || true; fail "chain trace failed, see $out/trace.log"; }
grep '^scan_shift:' "$out/trace.log" || true
[ -f "$out/chains.txt" ] && [ "$(wc -l <"$out/chains.txt")" -eq 8 ] || fail "the trace did not give eight chains, see $out/trace.log"
if [ -z "$netlist" ]; then
  netlist="$written"
  [ -f "$netlist" ] || fail "openroad wrote no netlist, see $out/trace.log"
fi
echo "scan_shift: simulating $netlist"

# Make the cell models from the Liberty functions
# A cell's function is the same at every corner, so the typical libraries
# serve. read_liberty leaves out the clock gate, whose Liberty gives a state
# table, so its model comes from tb/cells, renamed for each threshold flavour.
library="$FLOW_HOME/platforms/asap7/lib/NLDM"
flavours=$(grep -oE '_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u | sed 's/.*_//' || true)
[ -n "$flavours" ] || fail "no ASAP7 cells in $netlist"
libraries=()
gate_models=()
for flavour in $flavours; do
  case $flavour in
    R) threshold=RVT ;;
    L) threshold=LVT ;;
    SL) threshold=SLVT ;;
  esac
  for group in AO INVBUF OA SIMPLE SEQ; do
    file=$(ls "$library"/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib* 2>/dev/null | sort | head -1 || true)
    [ -n "$file" ] || fail "no $group Liberty for $threshold in $library"
    libraries+=("$file")
  done
  echo "scan_shift: cell models for the ${threshold} flavour"
done

# Copy the clock gate model for each drive strength in the netlist
# Every ICG size has the same function, so one model serves them all.
gates=$(grep -oE '\bICGx[0-9a-zA-Z]+_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u || true)
for gate in $gates; do
  sed "s/ICGx1_ASAP7_75t_L\b/$gate/g" "$gate_model" >"$out/clock_gate_$gate.v"
  gate_models+=("$out/clock_gate_$gate.v")
  echo "scan_shift: clock gate model for $gate"
done
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $out/cells.v" \
  >/dev/null 2>&1 || fail "yosys could not read the Liberty, see $out/cells.log"
if grep -q '^module ICG' "$out/cells.v"; then
  fail "read_liberty now gives a clock gate model, which would clash with tb/cells"
fi

# Build with Verilator
echo "scan_shift: building with Verilator"
start=$SECONDS
rm -rf "$out/obj"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-assign unique --x-initial unique \
  --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift_sim \
  "$bench" "$netlist" "$out/cells.v" "${gate_models[@]}" "${macros[@]}" \
  >"$out/build.log" 2>&1 || { tail -20 "$out/build.log" >&2; fail "Verilator build failed, see $out/build.log"; }
[ -x "$out/obj/scan_shift_sim" ] || fail "no simulator was built, see $out/build.log"
echo "scan_shift: built in $((SECONDS - start)) s"

# Shift
plusargs=("+seed=$seed" "+clk_lag_ns=$clk_lag" "+verilator+rand+reset+2" "+verilator+seed+$seed")
while read -r chain flops latches inverting; do
  plusargs+=("+flops$chain=$flops" "+latches$chain=$latches" "+inverting$chain=$inverting")
done <"$out/chains.txt"
start=$SECONDS
set +o pipefail
"$out/obj/scan_shift_sim" "${plusargs[@]}" 2>&1 | tee "$out/sim.log"
simulator=${PIPESTATUS[0]}
set -o pipefail
echo "scan_shift: simulated in $((SECONDS - start)) s"
[ "$simulator" -eq 0 ] || fail "the simulator exited with $simulator, see $out/sim.log"
if grep -q '^SCAN FAIL' "$out/sim.log"; then
  verdict=fail
  exit 1
fi
grep -q '^SCAN PASS' "$out/sim.log" || fail "no SCAN PASS line in $out/sim.log"
