#!/usr/bin/env bash
# Bridge unit tests

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/bridge
out=${BRIDGE_BUILD:-$root/build/bridge/unit}
mkdir -p "$out"
cd "$root"

for tool in verilator python3; do
  command -v $tool >/dev/null || { echo "bridge tests: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

common="rtl/abiuret_pkg.sv rtl/lib/sync_bits.sv rtl/lib/reset_sync.sv"
design="rtl/bridge/crc32.sv rtl/bridge/bridge.sv rtl/control/register_hub.sv rtl/control/register_crossing.sv rtl/readout/output_fifo.sv"
design+=" rtl/link/eye_memory.sv"
verilator_flags="--binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY"

passed=0
failed=0
rm -f "$out/host_words.txt"

# lint every unit alone
for top in crc32 output_fifo bridge register_hub register_crossing eye_memory; do
  echo "bridge tests: lint $top"
  if verilator --lint-only -Wall "$here/package.vlt" $common $design --top-module $top > "$out/lint_$top.log" 2>&1; then
    passed=$((passed + 1))
  else
    echo "bridge tests: lint $top failed, see $out/lint_$top.log"
    failed=$((failed + 1))
  fi
done

# build and run one testbench, then take its closing count
run_bench() {
  local bench=$1; shift
  echo "bridge tests: build $bench"
  rm -rf "$out/$bench" "$out/$bench.log"
  if ! verilator $verilator_flags --Mdir "$out/$bench" -o $bench --top-module $bench \
       $common $design "$@" > "$out/$bench.build.log" 2>&1; then
    echo "bridge tests: build $bench failed, see $out/$bench.build.log"
    failed=$((failed + 1)); return
  fi
  echo "bridge tests: run $bench"
  (cd "$out" && timeout 600 "$out/$bench/$bench" ${BENCH_ARGS:-}) > "$out/$bench.log" 2>&1
  local status=$?
  grep -E "^$bench:|^FAIL" "$out/$bench.log"
  local counts
  counts=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$bench.log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$counts" ]; then
    echo "bridge tests: $bench ended without its count (status $status), see $out/$bench.log"
    failed=$((failed + 1)); return
  fi
  local bench_passed bench_failed
  read -r bench_passed _ bench_failed _ <<< "$counts"
  passed=$((passed + bench_passed))
  failed=$((failed + bench_failed))
}

run_bench tb_register "$here/tb_register_unit.sv" "$here/tb_register.sv"
run_bench tb_bridge rtl/top/bridge_io.sv "$here/io_buffer.sv" "$here/tb_register_unit.sv" "$here/tb_bridge.sv"
run_bench tb_bus_sync rtl/lib/bus_sync.sv "$here/tb_bus_sync.sv"

# check where the bridge I/O registers are packed and placed
echo "bridge tests: I/O cells"
if "$here/io_cells.sh"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# check the host's words again with zlib
echo "bridge tests: zlib check of the blocks the host received"
python3 "$here/check_blocks.py" "$out/host_words.txt" > "$out/check_blocks.log" 2>&1
check_status=$?
cat "$out/check_blocks.log"
counts=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/check_blocks.log" | tail -1)
if [ $check_status -ne 0 ] || [ -z "$counts" ]; then
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
