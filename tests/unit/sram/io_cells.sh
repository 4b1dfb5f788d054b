#!/bin/sh
# Pack the SRAM I/O cells on their pins and check every register's place
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/sram}/io_cells
sram_io=${SRAM_IO:-$root/rtl/top/sram_io.sv}
mkdir -p "$build"

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "io-cells: FAIL $tool not found"; exit 1; }
done

# Take the SRAM pins from the board constraints. The stand-alone top takes
# its clock on the bridge clock pin and puts its check output on the spare
# pin W1.
grep -E '^(LOCATE COMP|IOBUF PORT) "sram_' "$root/constraints/abiuret.lpf" > "$build/sram.lpf"
cat >> "$build/sram.lpf" <<'END'
LOCATE COMP "clk_sram" SITE "A12";
IOBUF PORT "clk_sram" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_sram" 125.0 MHz;
LOCATE COMP "check" SITE "W1";
IOBUF PORT "check" IO_TYPE=LVCMOS25;
END

echo "io-cells: synthesizing the SRAM I/O cells"
if ! yosys -q -l "$build/synth.log" -p "
    read_slang $root/scripts/flow/ecp5_cells.sv $sram_io $root/tests/unit/sram/io_top.sv --top io_top
    synth_ecp5 -nowidelut -top io_top -json $build/io_top.json" >/dev/null 2>&1; then
  tail -5 "$build/synth.log"
  echo "io-cells: FAIL yosys"
  exit 1
fi

echo "io-cells: packing on the SRAM pins"
if ! nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$build/io_top.json" --lpf "$build/sram.lpf" \
    --pack-only --write "$build/packed.json" -q -l "$build/pack.log" >/dev/null 2>&1; then
  grep -i error "$build/pack.log" | head -5
  echo "io-cells: FAIL nextpnr"
  exit 1
fi

python3 "$root/tests/unit/sram/io_cells.py" --netlist "$build/packed.json" --lpf "$build/sram.lpf"
