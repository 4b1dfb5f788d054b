#!/bin/sh
# Link decoder lockstep runs against an earlier version
set -u
root=$(cd "$(dirname "$0")/../../../.." && pwd)
build=${BUILD:-$root/build/decoder_lockstep}
reference=cd4054ab231921f96e1ac407f83f666ff867e5d3
plant=""
runs=40
cycles=2000000
long_runs=8
long_cycles=30000000

while [ $# -gt 0 ]; do
  case $1 in
    --reference) reference=$2; shift 2 ;;
    --plant) plant=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --long-runs) long_runs=$2; shift 2 ;;
    --long-cycles) long_cycles=$2; shift 2 ;;
    *) echo "usage: run.sh [--reference COMMIT] [--plant borrow|age] [--runs N] [--cycles N] [--long-runs N] [--long-cycles N]"; exit 1 ;;
  esac
done

for tool in verilator git; do
  command -v $tool >/dev/null 2>&1 || { echo "FAIL: $tool not found"; exit 1; }
done
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# take the reference under its own module name
echo "== lockstep: reference $reference"
if ! git show "$reference:rtl/link/link_decoder.sv" > "$build/reference_source.sv"; then
  echo "FAIL: no link decoder at $reference"
  exit 1
fi
sed 's/^module link_decoder$/module link_decoder_reference/' "$build/reference_source.sv" > "$build/reference.sv"
grep -q '^module link_decoder_reference$' "$build/reference.sv" || { echo "FAIL: reference module not renamed"; exit 1; }

# plant a fault in a copy of the design
design=rtl/link/link_decoder.sv
if [ -n "$plant" ]; then
  case $plant in
    borrow) pattern='s/!(borrow \&\& young)/!(!borrow \&\& young)/' ;;
    age) pattern='/if (age_forget) high_valid <= 1.b0;/d' ;;
    *) echo "FAIL: unknown fault $plant"; exit 1 ;;
  esac
  sed "$pattern" $design > "$build/planted.sv"
  if cmp -s $design "$build/planted.sv"; then
    echo "FAIL: the $plant fault did not apply"
    exit 1
  fi
  design="$build/planted.sv"
  echo "== lockstep: planted $plant"
fi

echo "== lockstep: building"
if ! verilator --cc --exe --build -j 0 -O3 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style --top-module lockstep_top \
     -Mdir "$build/obj" -o lockstep rtl/abiuret_pkg.sv "$design" "$build/reference.sv" \
     tests/unit/decoder/lockstep/lockstep_top.sv "$root/tests/unit/decoder/lockstep/lockstep.cpp" \
     > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL: lockstep did not build"
  exit 1
fi

# run the short seeds, the long ones and those of a link that stays up
failed=0
total=0
run() {
  total=$((total + 1))
  if ! "$build/obj/lockstep" "$1" "$2" > "$build/seed_$1.log" 2>&1; then
    failed=$((failed + 1))
  fi
  tail -n 1 "$build/seed_$1.log"
}
for seed in $(seq 1 "$runs"); do run "$seed" "$cycles"; done
for seed in $(seq 101 $((100 + long_runs))); do run "$seed" "$long_cycles"; done
for seed in $(seq 1000 $((999 + long_runs / 2))); do run "$seed" "$long_cycles"; done

if [ -n "$plant" ]; then
  if [ $failed -eq 0 ]; then
    echo "FAIL: the planted $plant fault passed $total runs"
    exit 1
  fi
  echo "PASS lockstep: the planted $plant fault failed $failed of $total runs"
  exit 0
fi
if [ $failed -ne 0 ]; then
  echo "FAIL lockstep: $failed of $total runs differ"
  exit 1
fi
echo "PASS lockstep: $total runs agree"
