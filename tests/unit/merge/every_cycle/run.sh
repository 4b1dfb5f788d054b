#!/bin/sh
# Merge tree against an earlier version, every output in every cycle
set -u
root=$(cd "$(dirname "$0")/../../../.." && pwd)
build=${BUILD:-$root/build/merge_every_cycle}
# The parent of the shared floor copy, the last change to the tree's structure
reference=eb96535^
plant=""
seeds=20
tests="random_ties random_backpressure random_wrap quiet_links link_down_queued link_leave sync_barrier
  link_up_epoch_change behind_link fifty_hours throughput merge_reset floor_run"

while [ $# -gt 0 ]; do
  case $1 in
    --reference) reference=$2; shift 2 ;;
    --plant) plant=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --tests) tests=$2; shift 2 ;;
    *) echo "usage: run.sh [--reference COMMIT] [--plant floor|tie] [--seeds N] [--tests 'NAME ...']"; exit 1 ;;
  esac
done

for tool in verilator git; do
  command -v $tool >/dev/null 2>&1 || { echo "FAIL: $tool not found"; exit 1; }
done
rm -rf "$build"
mkdir -p "$build/reference" "$build/design"
cd "$root"

# Take the reference tree from history with module names of its own
commit=$(git rev-parse --verify -q "$reference^{commit}") || { echo "FAIL: no commit $reference"; exit 1; }
echo "== every-cycle: reference $commit"
for unit in merge_tree merge_node merge_leaf; do
  if ! git show "$commit:rtl/merge/$unit.sv" > "$build/reference/source_$unit.sv"; then
    echo "FAIL: no $unit at $reference"
    exit 1
  fi
  sed -E 's/\bmerge_(tree|node|leaf)\b/merge_\1_reference/g' "$build/reference/source_$unit.sv" \
    > "$build/reference/$unit.sv"
  grep -q "^module ${unit}_reference\b" "$build/reference/$unit.sv" || { echo "FAIL: $unit not renamed"; exit 1; }
done
git diff --quiet "$commit" -- rtl/abiuret_pkg.sv || { echo "FAIL: abiuret_pkg.sv differs from $reference"; exit 1; }

# Plant a difference in a copy of the design
cp rtl/merge/merge_tree.sv rtl/merge/merge_node.sv rtl/merge/merge_leaf.sv "$build/design/"
if [ -n "$plant" ]; then
  case $plant in
    floor) file=merge_tree.sv
      pattern='s/assign pair_floor\[pair\] = floor_copy;/assign pair_floor[pair] = region_floor[region_of(LINKS + 2 * pair)];/' ;;
    tie) file=merge_node.sv
      pattern='s/assign b_before_a      = view_difference\[31\];/assign b_before_a      = view_difference[31] || view_difference == 32'"'"'d0;/' ;;
    *) echo "FAIL: unknown fault $plant"; exit 1 ;;
  esac
  sed "$pattern" "rtl/merge/$file" > "$build/design/$file"
  if cmp -s "rtl/merge/$file" "$build/design/$file"; then
    echo "FAIL: the $plant fault did not apply"
    exit 1
  fi
  echo "== every-cycle: planted $plant in $file"
fi

echo "== every-cycle: building"
if ! verilator --cc --exe --build -j 0 -Wno-fatal -Wno-lint -Wno-style --top-module every_cycle_top \
     -CFLAGS "-O2 -std=c++17 -I$root/tests/unit/merge" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
     -Mdir "$build/obj" -o every_cycle rtl/abiuret_pkg.sv "$build"/design/*.sv "$build"/reference/merge_*.sv \
     tests/unit/merge/every_cycle/every_cycle_top.sv "$root/tests/unit/merge/every_cycle/every_cycle.cpp" \
     "$root/tests/unit/merge/scenarios.cpp" "$root/tests/unit/merge/reference.cpp" \
     > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL: every-cycle bench did not build"
  exit 1
fi

# Run every scenario generator on each seed
failed=0
total=0
for test in $tests; do
  for seed in $(seq 1 "$seeds"); do
    total=$((total + 1))
    if ! "$build/obj/every_cycle" --test "$test" --seed "$seed" > "$build/${test}_$seed.log" 2>&1; then
      failed=$((failed + 1))
    fi
    tail -n 1 "$build/${test}_$seed.log"
  done
done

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
