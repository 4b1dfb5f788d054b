#!/bin/sh
# Link decoder against an earlier version, every output in every cycle
set -u
root=$(cd "$(dirname "$0")/../../../.." && pwd)
build=${BUILD:-$root/build/decoder_every_cycle}
reference=fde04c0
plant=""
runs=24
cycles=2000000
long_runs=2
long_cycles=20000000

while [ $# -gt 0 ]; do
  case $1 in
    --reference) reference=$2; shift 2 ;;
    --plant) plant=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --long-runs) long_runs=$2; shift 2 ;;
    --long-cycles) long_cycles=$2; shift 2 ;;
    *) echo "usage: run.sh [--reference COMMIT] [--plant energy|train] [--runs N] [--cycles N] [--long-runs N] [--long-cycles N]"; exit 1 ;;
  esac
done

for tool in verilator git; do
  command -v $tool >/dev/null 2>&1 || { echo "FAIL: $tool not found"; exit 1; }
done
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# Take the reference decoder from history under a module name of its own
commit=$(git rev-parse --verify -q "$reference^{commit}") || { echo "FAIL: no commit $reference"; exit 1; }
echo "== every-cycle: reference $commit"
if ! git show "$commit:rtl/link/link_decoder.sv" > "$build/reference_source.sv"; then
  echo "FAIL: no link decoder at $reference"
  exit 1
fi
sed 's/^module link_decoder$/module link_decoder_reference/' "$build/reference_source.sv" > "$build/reference.sv"
grep -q '^module link_decoder_reference$' "$build/reference.sv" || { echo "FAIL: reference module not renamed"; exit 1; }
grep -q 'energy_threshold' "$build/reference.sv" || { echo "FAIL: the reference at $reference has no channel filter"; exit 1; }

# Plant a difference in a copy of the design. Every use of the line is
# changed, so the decoder's own simulation checks still agree with it.
design=rtl/link/link_decoder.sv
if [ -n "$plant" ]; then
  case $plant in
    energy) pattern='s/word0\[26:20\] < energy_threshold/word0[26:20] <= energy_threshold/g' ;;
    train) pattern='s/fault     = !timed \&\& !word_zero \&\& !idle \&\& !ack;/fault     = !timed \&\& !word_zero \&\& !idle \&\& !ack \&\& !train;/' ;;
    *) echo "FAIL: unknown fault $plant"; exit 1 ;;
  esac
  sed "$pattern" $design > "$build/planted.sv"
  if cmp -s $design "$build/planted.sv"; then
    echo "FAIL: the $plant fault did not apply"
    exit 1
  fi
  design="$build/planted.sv"
  echo "== every-cycle: planted $plant"
fi

echo "== every-cycle: building"
if ! verilator --cc --exe --build -j 0 -O3 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style --top-module every_cycle_top \
     -Mdir "$build/obj" -o every_cycle rtl/abiuret_pkg.sv "$design" "$build/reference.sv" \
     tests/unit/decoder/every_cycle/every_cycle_top.sv "$root/tests/unit/decoder/every_cycle/every_cycle.cpp" \
     > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL: every-cycle bench did not build"
  exit 1
fi

# Run the short seeds, then the long ones
failed=0
total=0
run() {
  total=$((total + 1))
  if ! "$build/obj/every_cycle" "$1" "$2" > "$build/seed_$1.log" 2>&1; then
    failed=$((failed + 1))
  fi
  tail -n 1 "$build/seed_$1.log"
}
for seed in $(seq 1 "$runs"); do run "$seed" "$cycles"; done
for seed in $(seq 101 $((100 + long_runs))); do run "$seed" "$long_cycles"; done

if [ -n "$plant" ]; then
  if [ $failed -eq 0 ]; then
    echo "FAIL: the planted $plant fault passed $total runs"
    exit 1
  fi
  echo "PASS every-cycle: the planted $plant fault failed $failed of $total runs"
  exit 0
fi
if [ $failed -ne 0 ]; then
  echo "FAIL every-cycle: $failed of $total runs differ"
  exit 1
fi
echo "PASS every-cycle: $total runs agree in every output and every cycle"
