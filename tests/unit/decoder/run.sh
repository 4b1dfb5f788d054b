#!/bin/sh
# Decoder, counter, filter, FIFO peak, time base and command unit testbenches
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/decoder}

for tool in verilator iverilog vvp perl; do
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

# the held request fields must stop the run when they move inside an access
echo "== link_filters: planted field change"
"$build/link_filters/sim" +plant_fields >"$build/link_filters/planted.log" 2>&1
if grep -q "link_filters: request fields changed before the answer" "$build/link_filters/planted.log"; then
  echo "  planted field change stopped the run as it must"
else
  tail -3 "$build/link_filters/planted.log"
  echo "FAIL: link_filters ran on with request fields that moved inside an access"
  exit 1
fi

# settings that take the word reset, as before, must fail the reset checks
echo "== link_filters: planted settings on the word reset"
mkdir -p "$build/planted"
if ! perl -pe 'BEGIN { $count = 0 }
    $count += s/posedge clk or posedge settings_rst\)/posedge clk or posedge rst)/;
    $count += s/if \(settings_rst\) begin/if (rst) begin/;
    END { exit($count == 2 ? 0 : 1) }' rtl/link/link_filters.sv >"$build/planted/link_filters.sv"; then
  echo "FAIL: the settings plant did not apply to rtl/link/link_filters.sv"
  exit 1
fi
build link_filters_planted link_filters_tb \
  rtl/abiuret_pkg.sv "$build/planted/link_filters.sv" tests/unit/decoder/link_filters_tb.sv
"$build/link_filters_planted/sim" >"$build/link_filters_planted/run.log" 2>&1
if grep -q "FAIL a word reset keeps every setting" "$build/link_filters_planted/run.log" \
   && grep -q "^FAIL link_filters_tb" "$build/link_filters_planted/run.log"; then
  echo "  planted settings on the word reset failed the reset checks as they must"
else
  tail -3 "$build/link_filters_planted/run.log"
  echo "FAIL: link_filters_tb passed settings that a word reset clears"
  exit 1
fi

build fifo_peaks fifo_peaks_tb \
  rtl/lib/status_port.sv rtl/link/fifo_peaks.sv tests/unit/decoder/fifo_peaks_tb.sv
run fifo_peaks fifo_peaks_tb run.log

# four phases of the left word clock against the command clock
build command command_tb \
  rtl/abiuret_pkg.sv rtl/lib/sync_bits.sv rtl/lib/reset_sync.sv rtl/lib/bus_sync.sv \
  rtl/command/command_unit.sv rtl/command/deserializer_start.sv \
  rtl/link/time_base.sv rtl/link/time_copy.sv rtl/link/time_fanout.sv tests/unit/decoder/command_tb.sv
for phase in 0.5 2.5 4.9 9.5; do
  run command command_tb run_$phase.log "+left_phase=$phase"
done

# decoder bench against its model, on the shipped design and on planted copies
edges="ready_fall ready_rise epoch_fall epoch_rise"

# build_bench NAME DESIGN
build_bench() {
  rm -rf "$build/$1"
  mkdir -p "$build/$1"
  echo "== $1: building the decoder bench"
  if ! verilator --cc --exe --build -j 0 -Wno-fatal --x-assign unique --x-initial unique \
       -CFLAGS "-O2 -std=c++17 -I$root/tests/unit/decoder" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
       --top-module link_decoder -Mdir "$build/$1" -o decoder_bench rtl/abiuret_pkg.sv "$2" \
       "$root/tests/unit/decoder/decoder_bench.cpp" "$root/tests/unit/decoder/decoder_model.cpp" \
       >"$build/$1/build.log" 2>&1; then
    tail -20 "$build/$1/build.log"
    echo "FAIL: $1 did not build"
    exit 1
  fi
}

# must_fail NAME TEST [DELAY]: the run must end in an entry mismatch
must_fail() {
  name=$1; test=$2; run="$name $test"; log="$build/$name/$test.log"; options=""
  if [ $# -gt 2 ]; then
    run="$run, model delay $3"; log="$build/$name/${test}_delay$3.log"; options="--ready-delay $3"
  fi
  status=0
  timeout 300 "$build/$name/decoder_bench" --test "$test" $options >"$log" 2>&1 || status=$?
  if [ $status = 1 ] && grep -q "^FAIL $test\$" "$log" && grep -q "error: entry" "$log"; then
    echo "  $run failed as it must: $(grep -m1 'error: entry' "$log" | sed 's/^decoder: //')"
  else
    tail -5 "$log"
    echo "FAIL: $run was not caught (status $status)"
    exit 1
  fi
}

build_bench edges rtl/link/link_decoder.sv
for test in $edges; do
  echo "== edges: running $test"
  log="$build/edges/$test.log"
  timeout 300 "$build/edges/decoder_bench" --test "$test" >"$log" 2>&1
  tail -1 "$log"
  if ! grep -q "^PASS $test\$" "$log"; then
    tail -5 "$log"
    echo "FAIL: edges $test"
    exit 1
  fi
done

# let the model act one cycle early and one cycle late
echo "== edges: model with link_ready and epoch_valid delayed by 0 and 2 cycles"
for test in $edges; do
  must_fail edges "$test" 0
  must_fail edges "$test" 2
done

# plant NAME COUNT PERL: copy the design with COUNT substitutions made
plant() {
  mkdir -p "$build/planted"
  if ! perl -pe "BEGIN { \$count = 0 } $3 END { exit(\$count == $2 ? 0 : 1) }" \
       rtl/link/link_decoder.sv >"$build/planted/$1.sv"; then
    echo "FAIL: the $1 plant did not apply to rtl/link/link_decoder.sv"
    exit 1
  fi
  echo "== $1: planted in a copy of rtl/link/link_decoder.sv"
}

# Act on link_ready in the cycle it changes, by taking it out of the
# registered flags and ANDing the port where they are used.
plant ready_early 11 '
  $count += s/<= link_ready && /<= /g;
  $count += s/&& may_rise;/&& may_rise && link_ready;/;
  $count += s/\|\| !ready_valid;/|| !(ready_valid && link_ready);/;
  $count += s/ack_next = ready_valid &&/ack_next = ready_valid && link_ready &&/;
  $count += s/&& ready_settled\)/&& ready_settled && link_ready)/;
  $count += s/&& may_rise_copy\)/&& may_rise_copy && link_ready)/;
  $count += s/&& may_rise\) begin/&& may_rise && link_ready) begin/;'

# act on link_ready or epoch_valid a cycle late, through one more register
plant ready_late 5 '
  $count += s/<= link_ready &&/<= link_ready_late &&/g;
  $count += s/^(\s*assign settling_next)/  logic link_ready_late;\n  always_ff \@(posedge clk or posedge rst)\n    if (rst) link_ready_late <= 1\x27b0;\n    else     link_ready_late <= link_ready;\n\n$1/;'
plant epoch_late 6 '
  $count += s/<= epoch_valid;/<= epoch_valid_late;/;
  $count += s/&& epoch_valid\b/&& epoch_valid_late/ if /<=/;
  $count += s/^(\s*assign settling_next)/  logic epoch_valid_late;\n  always_ff \@(posedge clk or posedge rst)\n    if (rst) epoch_valid_late <= 1\x27b0;\n    else     epoch_valid_late <= epoch_valid;\n\n$1/;'

for fault in ready_early ready_late epoch_late; do
  build_bench "$fault" "$build/planted/$fault.sv"
  case $fault in
    ready_*) tests="ready_fall ready_rise" ;;
    *) tests="epoch_fall epoch_rise" ;;
  esac
  for test in $tests; do must_fail "$fault" "$test"; done
done

echo "PASS decoder unit tests"
