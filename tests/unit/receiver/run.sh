#!/usr/bin/env bash
# Receiver side unit test against the training model

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${RECEIVER_BUILD:-$root/build/receiver/unit}
dwell=${DWELL:-64}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"

for tool in verilator iverilog vvp; do
  command -v $tool >/dev/null || { echo "receiver-unit: $tool not found"; echo "receiver-unit: FAIL"; exit 1; }
done

# Retry a dead link after about two trainings, so that the dead links are
# settled whenever the testbench looks at every link.
retry_ticks=$(( dwell * 256 / 16384 + 2 ))

# build the side with a short dwell and retry
echo "receiver-unit: building with dwell $dwell, retry after $retry_ticks ticks of 16384 cycles"
verilator --cc --exe --build -j 4 -Wall -Wno-fatal --public-flat-rw \
  -GDWELL="$dwell" -GRETRY_TICKS="$retry_ticks" -GTICK_BITS=14 \
  -CFLAGS "-O2 -std=c++17 -I$root/model/training -DTB_DWELL=$dwell -DTB_RETRY_TICKS=$retry_ticks -DTB_TICK_BITS=14" \
  --Mdir "$out/obj" -o receiver_tb --top-module receiver_side \
  "$root/rtl/abiuret_pkg.sv" "$root/rtl/lib/sync_bits.sv" "$root/rtl/lib/select4.sv" \
  "$root/rtl/link/eye_memory.sv" "$root/rtl/link/period_calibration.sv" "$root/rtl/link/sample_point.sv" \
  "$root/rtl/link/link_receiver.sv" "$root/rtl/link/receiver_side.sv" \
  "$root/tests/unit/receiver/receiver_tb.cpp" \
  "$root/model/training/sampler.cpp" "$root/model/training/training.cpp" \
  > "$out/build.log" 2>&1 || { echo "receiver-unit: build failed, see $out/build.log"; echo "receiver-unit: FAIL"; exit 1; }

# run every seed at the three tap steps and at the shortest and longest delay latency
status=0
run_case() {
  local name=$1; shift
  echo "receiver-unit: $name"
  if ! "$out/obj/receiver_tb" "$@" > "$out/$name.log" 2>&1; then
    status=1
    echo "receiver-unit: $name failed, see $out/$name.log"
  fi
  grep -E "rules:|PASS|FAIL," "$out/$name.log" | tail -3
}
for seed in $seeds; do
  for step in 25 22 28; do
    run_case "seed$seed-${step}ps" --seed "$seed" --tap-ps "$step" --latency 2
  done
  run_case "seed$seed-latency1" --seed "$seed" --latency 1
  run_case "seed$seed-latency8" --seed "$seed" --latency 8
done

# a tap change later than the settle allows must be caught
echo "receiver-unit: negative case, delay latency 12"
if "$out/obj/receiver_tb" --seed 1 --latency 12 > "$out/negative.log" 2>&1; then
  echo "receiver-unit: negative case passed, the testbench does not see late taps"
  status=1
else
  echo "receiver-unit: negative case failed as expected ($(grep -c FAIL "$out/negative.log") failures)"
fi

# a stale length test in the sample point must stop the run
echo "receiver-unit: planted stale length test"
mkdir -p "$out/planted"
sed 's/longest_none <= longest_length == 8.d0;/longest_none <= 1'"'"'b0;/' "$root/rtl/link/sample_point.sv" > "$out/planted/sample_point.sv"
if cmp -s "$root/rtl/link/sample_point.sv" "$out/planted/sample_point.sv"; then
  status=1
  echo "receiver-unit: the planted length test did not apply to sample_point.sv"
elif ! verilator --cc --exe --build -j 4 -Wall -Wno-fatal --public-flat-rw \
    -GDWELL="$dwell" -GRETRY_TICKS="$retry_ticks" -GTICK_BITS=14 \
    -CFLAGS "-O2 -std=c++17 -I$root/model/training -DTB_DWELL=$dwell -DTB_RETRY_TICKS=$retry_ticks -DTB_TICK_BITS=14" \
    --Mdir "$out/planted/obj" -o receiver_tb --top-module receiver_side \
    "$root/rtl/abiuret_pkg.sv" "$root/rtl/lib/sync_bits.sv" "$root/rtl/lib/select4.sv" \
    "$root/rtl/link/eye_memory.sv" "$root/rtl/link/period_calibration.sv" "$out/planted/sample_point.sv" \
    "$root/rtl/link/link_receiver.sv" "$root/rtl/link/receiver_side.sv" \
    "$root/tests/unit/receiver/receiver_tb.cpp" \
    "$root/model/training/sampler.cpp" "$root/model/training/training.cpp" \
    > "$out/planted/build.log" 2>&1; then
  status=1
  echo "receiver-unit: the planted copy did not build, see $out/planted/build.log"
elif "$out/planted/obj/receiver_tb" --seed 1 --latency 2 > "$out/planted/run.log" 2>&1 \
     || ! grep -q "sample_point: length tests" "$out/planted/run.log"; then
  status=1
  echo "receiver-unit: the planted length test was not caught, see $out/planted/run.log"
else
  echo "receiver-unit: planted length test caught: $(grep -m 1 -o 'sample_point: length tests.*' "$out/planted/run.log")"
fi

# no unknown control output after reset, in a four-state simulator
echo "receiver-unit: four-state run"
if iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb "$root/tests/unit/receiver/fourstate_tb.sv" \
     "$root/rtl/abiuret_pkg.sv" "$root/rtl/lib/sync_bits.sv" "$root/rtl/lib/select4.sv" \
     "$root/rtl/link/eye_memory.sv" \
     "$root/rtl/link/period_calibration.sv" "$root/rtl/link/sample_point.sv" \
     "$root/rtl/link/link_receiver.sv" "$root/rtl/link/receiver_side.sv" > "$out/fourstate.log" 2>&1 &&
   vvp -n "$out/fourstate.vvp" >> "$out/fourstate.log" 2>&1 &&
   grep -q "fourstate: PASS" "$out/fourstate.log"; then
  grep "fourstate: .*sweeps" "$out/fourstate.log"
else
  status=1
  echo "receiver-unit: four-state run failed, see $out/fourstate.log"
fi

if [ $status -eq 0 ]; then echo "receiver-unit: PASS"; else echo "receiver-unit: FAIL"; fi
exit $status
