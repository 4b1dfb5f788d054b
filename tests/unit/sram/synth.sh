#!/bin/sh
# Out-of-context synthesis and timing of the readout units
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/sram}
mkdir -p "$build"
status=0

for tool in yosys nextpnr-ecp5; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# unit, clock port, target frequency in MHz
for entry in burst_writer:clk:100 sram_controller:clk:167 framer:clk:167; do
  unit=${entry%%:*}
  rest=${entry#*:}
  clock=${rest%%:*}
  frequency=${rest#*:}

  echo "synthesizing $unit"
  yosys -q -l "$build/$unit.synth.log" -p "
    read_slang $root/scripts/flow/ecp5_cells.sv \
      $root/rtl/abiuret_pkg.sv $root/rtl/lib/sync_bits.sv $root/rtl/lib/reset_sync.sv $root/rtl/lib/status_port.sv \
      $root/rtl/lib/async_fifo.sv $root/rtl/lib/logic_cut.sv $root/rtl/readout/ecc_encoder.sv $root/rtl/readout/ecc_checker.sv \
      $root/rtl/readout/$unit.sv --top $unit
    synth_ecp5 -nowidelut -top $unit -json $build/$unit.json
    tee -o $build/$unit.stat.txt stat
  " || { echo "FAIL: yosys on $unit"; status=1; continue; }
  luts=$(awk '$2 == "LUT4" {print $1; exit}' "$build/$unit.stat.txt")
  rams=$(awk '$2 == "DP16KD" {print $1; exit}' "$build/$unit.stat.txt")
  lutrams=$(awk '$2 == "TRELLIS_DPR16X4" {print $1; exit}' "$build/$unit.stat.txt")
  [ -n "$luts" ] || { echo "FAIL: no LUT4 count for $unit"; status=1; continue; }
  echo "  LUT4 $luts, DP16KD ${rams:-0}, DPR16X4 ${lutrams:-0}"

  echo "placing and routing $unit out of context at $frequency MHz"
  if ! nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1 \
      --json "$build/$unit.json" --freq "$frequency" \
      --report "$build/$unit.timing.json" -l "$build/$unit.pnr.log" >/dev/null 2>&1; then
    achieved=$(grep "Max frequency for clock" "$build/$unit.pnr.log" | tail -1)
    echo "FAIL: nextpnr on $unit: ${achieved:-no timing figure} (see $build/$unit.pnr.log)"
    status=1
    continue
  fi
  fmax=$(python3 -c "
import json, sys
report = json.load(open('$build/$unit.timing.json'))
clocks = report.get('fmax', {})
if not clocks: sys.exit('no fmax section')
print(min(value['achieved'] for value in clocks.values()))
") || { echo "FAIL: no timing figures for $unit"; status=1; continue; }
  if python3 -c "import sys; sys.exit(0 if $fmax >= $frequency else 1)"; then
    echo "  PASS $unit fmax $fmax MHz against $frequency MHz"
  else
    echo "  FAIL $unit fmax $fmax MHz against $frequency MHz"
    status=1
  fi
done

exit $status
