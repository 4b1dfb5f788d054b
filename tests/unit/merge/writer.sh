#!/bin/sh
# Build and run the burst writer testbench, then a copy with too small an in-flight count
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/writer}
mkdir -p "$build"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }

# build NAME WRITER_SOURCE
build() {
  verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/$1" -o writer_tb --top-module writer_tb \
    "$root/rtl/abiuret_pkg.sv" "$root/rtl/lib/sync_bits.sv" "$root/rtl/lib/reset_sync.sv" \
    "$root/rtl/lib/status_port.sv" "$root/rtl/lib/async_fifo.sv" "$root/rtl/lib/logic_cut.sv" "$root/rtl/readout/ecc_encoder.sv" \
    "$2" "$root/tests/unit/merge/writer_tb.sv" >"$build/$1.build.log" 2>&1
}

echo "building the writer testbench"
build normal "$root/rtl/readout/burst_writer.sv" || { tail -20 "$build/normal.build.log"; echo "FAIL: testbench build"; exit 1; }

echo "running the writer testbench"
timeout 600 "$build/normal/writer_tb" >"$build/normal.log" 2>&1
sed 's/^/  /' "$build/normal.log" | grep -v -e '^  - ' -e '^  $'
grep -q '^PASS writer$' "$build/normal.log" || { echo "FAIL: writer testbench"; exit 1; }

# Plant an in-flight count one short, which must let a write meet a full FIFO
echo "building the planted copy (in-flight count 2)"
sed 's/localparam int IN_FLIGHT   = 3;/localparam int IN_FLIGHT   = 2;/' "$root/rtl/readout/burst_writer.sv" > "$build/planted_burst_writer.sv"
grep -q 'IN_FLIGHT   = 2;' "$build/planted_burst_writer.sv" || { echo "FAIL: could not plant the in-flight count"; exit 1; }
build planted "$build/planted_burst_writer.sv" || { tail -20 "$build/planted.build.log"; echo "FAIL: planted build"; exit 1; }
timeout 600 "$build/planted/writer_tb" >"$build/planted.log" 2>&1
if grep -q 'write into a full burst FIFO' "$build/planted.log" && ! grep -q '^PASS writer$' "$build/planted.log"; then
  echo "  planted copy failed as it must: $(grep -m1 'write into a full' "$build/planted.log")"
else
  tail -5 "$build/planted.log" | sed 's/^/  /'
  echo "FAIL: planted copy was not caught"
  exit 1
fi

echo "PASS writer"
