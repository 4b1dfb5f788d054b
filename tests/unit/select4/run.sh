#!/usr/bin/env bash
# Four-way select truth tables
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/select4
build=${SELECT_BUILD:-$root/build/select4}
widths="1 3 17"

for tool in yosys yosys-config iverilog vvp; do
  command -v $tool >/dev/null || { echo "select-check: FAIL $tool not found"; exit 1; }
done
cell_models=$(yosys-config --datdir)/ecp5
[ -f "$cell_models/common_sim.vh" ] || { echo "select-check: FAIL no LUT4 model in $cell_models"; exit 1; }
rm -rf "$build"
mkdir -p "$build"

# Map one source of select4 at one width and compare it with the plain select
# of rtl/lib/select4.sv over its truth table. The LUT4 model is yosys's own.
check() {
  local source=$1 name=$2 width=$3
  local work=$build/$name/width$width
  mkdir -p "$work"
  if ! yosys -q -l "$work/synth.log" -p "
      read_slang -D SYNTHESIS $root/scripts/flow/ecp5_cells.sv $root/rtl/lib/logic_cut.sv $source \
        --top select4 -G WIDTH=$width
      synth_ecp5 -nowidelut -top select4
      rename select4 select4_mapped
      tee -q -o $work/stat.txt stat
      write_verilog -noattr $work/mapped.v" > /dev/null 2>&1; then
    tail -n 5 "$work/synth.log"
    echo "select-check: FAIL yosys on $name at width $width"
    return 1
  fi

  # Count the cells: two kept LUT4 a bit and nothing else
  local luts others
  luts=$(awk '$2 == "LUT4" {print $1}' "$work/stat.txt")
  others=$(awk '/ cells$/ {on = 1; next} on && NF == 2 && $2 != "LUT4" {print $2}' "$work/stat.txt" | tr '\n' ' ')
  if [ "${luts:-0}" != $((2 * width)) ] || [ -n "$others" ]; then
    echo "select-check: FAIL $name at width $width maps to ${luts:-0} LUT4, expected $((2 * width))${others:+, and to $others}"
    return 1
  fi

  if ! iverilog -g2012 -P select4_tb.WIDTH=$width -I "$cell_models" -o "$work/sim" "$here/select4_tb.sv" \
      "$work/mapped.v" "$root/rtl/lib/select4.sv" "$cell_models/common_sim.vh" > "$work/build.log" 2>&1; then
    tail -n 5 "$work/build.log"
    echo "select-check: FAIL iverilog on $name at width $width"
    return 1
  fi
  timeout 60 vvp -n "$work/sim" > "$work/sim.log" 2>&1
  grep '^select4_tb:' "$work/sim.log" | sed 's/^/select-check: /'
  grep -q '^PASS select4_tb$' "$work/sim.log"
}

failed=0
for width in $widths; do
  echo "select-check: rtl/lib/select4.sv at width $width, $((2 * width)) LUT4"
  check "$root/rtl/lib/select4.sv" select4 "$width" || failed=$((failed + 1))
done

# Plant a wrong INIT in a copy of the first LUT, which the tables must catch
sed "s/16'hF0CA;/16'hF0CB;/" "$root/rtl/lib/select4.sv" > "$build/planted.sv"
if cmp -s "$root/rtl/lib/select4.sv" "$build/planted.sv"; then
  echo "select-check: FAIL the planted INIT did not apply"
  failed=$((failed + 1))
else
  echo "select-check: planted copy, first LUT INIT F0CB for F0CA"
  if check "$build/planted.sv" planted 3; then
    echo "select-check: FAIL the planted INIT passed"
    failed=$((failed + 1))
  else
    echo "select-check: the planted INIT failed as it must"
  fi
fi

if [ $failed -ne 0 ]; then
  echo "select-check: FAIL $failed checks"
  exit 1
fi
echo "select-check: PASS"
