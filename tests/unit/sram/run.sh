#!/bin/sh
# Build the readout testbench and run its scenarios
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/sram}
scenarios=${*:-basic backlog timeout rate burst ecc merge_reset full sram_reset joint_reset bridge_reset_losses}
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

# Plant a break of each simulation check. A run passes only when it stops
# with the message of the check that its plant breaks.
echo "running the planted breaks"
missed=0
while read -r plant rule; do
  log="$build/planted_$plant.log"
  timeout 600 "$build/obj/readout_tb" +scenario=planted +plant=$plant >"$log" 2>&1
  code=$?
  stop=$(grep -m 1 "%Fatal" "$log")
  if [ $code -ne 0 ] && [ $code -ne 124 ] && printf '%s\n' "$stop" | grep -qF "$rule"; then
    echo "  $plant: $stop"
  else
    tail -3 "$log" | sed 's/^/  /'
    echo "FAIL planted $plant: the run did not stop on \"$rule\" (exit $code)"
    missed=$((missed + 1))
  fi
done <<EOF
fold             framer: write_pointer, loss_total or block_end moved
fold_loss        framer: write_pointer, loss_total or block_end moved
fold_block_end   framer: write_pointer, loss_total or block_end moved
pending_loss     framer: pending_loss changed without apply_mark or make_block
decision_spacing sram_controller: decisions one cycle apart
fill_step        sram_controller: fill stepped in consecutive cycles
unstored         records written and not stored, settled needs fewer than 16
side_match       sram_controller: side_match differs from records_seen
restart_loss     sram_controller: restart_loss differs from the counts
status_discard   framer: discarded or head_value moved
words_last       framer: words_last
fill_above       sram_controller: fill_above
EOF
if [ $missed -eq 0 ]; then
  echo "PASS planted runs failed as required"
else
  echo "FAIL $missed planted runs not stopped by their checks"
  status=1
fi
exit $status
