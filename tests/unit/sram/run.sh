#!/bin/sh
# Build the readout testbench and run its scenarios
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/sram}
scenarios=${*:-basic backlog timeout rate burst ecc merge_reset full sram_reset joint_reset}
mkdir -p "$build"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }

echo "linting the readout units"
for unit in burst_writer sram_controller framer; do
  if ! verilator --lint-only -Wall "$root/tests/unit/sram/lint.vlt" \
      "$root/rtl/abiuret_pkg.sv" "$root/rtl/lib/sync_bits.sv" "$root/rtl/lib/reset_sync.sv" "$root/rtl/lib/status_port.sv" \
      "$root/rtl/lib/logic_cut.sv" "$root/rtl/readout/ecc_encoder.sv" "$root/rtl/readout/ecc_checker.sv" \
      "$root/rtl/readout/$unit.sv" --top-module $unit >/dev/null; then
    echo "FAIL: lint of $unit"
    exit 1
  fi
done

echo "checking the SRAM I/O registers"
if ! "$root/tests/unit/sram/io_cells.sh"; then
  echo "FAIL: SRAM I/O registers"
  exit 1
fi

echo "building the testbench"
if ! verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" -o readout_tb --top-module readout_tb \
    "$root/rtl/abiuret_pkg.sv" "$root/rtl/lib/sync_bits.sv" "$root/rtl/lib/reset_sync.sv" "$root/rtl/lib/status_port.sv" \
    "$root/rtl/lib/async_fifo.sv" "$root/rtl/lib/logic_cut.sv" "$root/rtl/readout/ecc_encoder.sv" "$root/rtl/readout/ecc_checker.sv" \
    "$root/rtl/readout/burst_writer.sv" "$root/rtl/readout/sram_controller.sv" \
    "$root/rtl/readout/framer.sv" "$root/rtl/readout/output_fifo.sv" "$root/tests/unit/sram/readout_tb.sv" >"$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL: testbench build"
  exit 1
fi

status=0
for scenario in $scenarios; do
  echo "running $scenario"
  log="$build/$scenario.log"
  timeout 1800 "$build/obj/readout_tb" +scenario=$scenario ${TB_ARGS:-} >"$log" 2>&1
  grep -E "^(scenario|  |RESULT|ERROR|sent|dropped|discarded|lost|peak|resetting|SYNC|streaming|waiting|write-only|mixed|host|reference|single|10 M|32000)" "$log" | sed 's/^/  /'
  if grep -q "^PASS $scenario\$" "$log"; then
    echo "PASS $scenario"
  else
    tail -3 "$log" | sed 's/^/  /'
    echo "FAIL $scenario"
    status=1
  fi
done
exit $status
