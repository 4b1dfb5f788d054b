#!/bin/sh
# Decoder, counter, filter, FIFO peak, time base and command unit testbenches
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/decoder}

for tool in verilator iverilog vvp; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# build one testbench
build() {
  name=$1; top=$2; shift 2
  rm -rf "$build/$name"
  mkdir -p "$build/$name"
  echo "== $name: building"
  if ! verilator --binary --timing -O2 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$top" -Mdir "$build/$name" -o sim "$@" >"$build/$name/build.log" 2>&1; then
    tail -20 "$build/$name/build.log"
    echo "FAIL: $name did not build"
    exit 1
  fi
}

# run it and look for its PASS line
run() {
  name=$1; top=$2; log=$3; shift 3
  echo "== $name: running $*"
  "$build/$name/sim" "$@" 2>&1 | tee "$build/$name/$log"
  if ! grep -q "^PASS $top\$" "$build/$name/$log"; then
    echo "FAIL: $name $*"
    exit 1
  fi
}

cd "$root"
build link_decoder link_decoder_tb \
  rtl/abiuret_pkg.sv rtl/link/link_decoder.sv tests/unit/decoder/link_decoder_tb.sv
run link_decoder link_decoder_tb run.log

# the same testbench four-state, which also flags unknown control outputs
echo "== link_decoder: Icarus"
if ! iverilog -g2012 -o "$build/link_decoder/four_state.vvp" rtl/abiuret_pkg.sv \
     rtl/link/link_decoder.sv tests/unit/decoder/link_decoder_tb.sv \
     >"$build/link_decoder/four_state_build.log" 2>&1; then
  cat "$build/link_decoder/four_state_build.log"
  echo "FAIL: link_decoder did not build in Icarus"
  exit 1
fi
vvp -n "$build/link_decoder/four_state.vvp" 2>&1 | tee "$build/link_decoder/four_state.log"
if ! grep -q "^PASS link_decoder_tb\$" "$build/link_decoder/four_state.log"; then
  echo "FAIL: link_decoder four-state"
  exit 1
fi

build link_counters link_counters_tb \
  rtl/abiuret_pkg.sv rtl/link/link_counters.sv tests/unit/decoder/link_counters_tb.sv
run link_counters link_counters_tb run.log

build link_filters link_filters_tb \
  rtl/abiuret_pkg.sv rtl/link/link_filters.sv tests/unit/decoder/link_filters_tb.sv
run link_filters link_filters_tb run.log

build fifo_peaks fifo_peaks_tb \
  rtl/link/fifo_peaks.sv tests/unit/decoder/fifo_peaks_tb.sv
run fifo_peaks fifo_peaks_tb run.log

# four phases of the left word clock against the command clock
build command command_tb \
  rtl/abiuret_pkg.sv rtl/lib/sync_bits.sv rtl/lib/reset_sync.sv rtl/lib/bus_sync.sv \
  rtl/command/command_unit.sv rtl/command/deserializer_start.sv \
  rtl/link/time_base.sv rtl/link/time_copy.sv rtl/link/time_fanout.sv tests/unit/decoder/command_tb.sv
for phase in 0.5 2.5 4.9 9.5; do
  run command command_tb run_$phase.log "+left_phase=$phase"
done

echo "PASS decoder unit tests"
