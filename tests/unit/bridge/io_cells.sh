#!/bin/sh
# Pack the bridge I/O cells alone on their pins and check every register's place
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BRIDGE_BUILD:-$root/build/bridge}/io_cells
bridge_io=${BRIDGE_IO:-$root/rtl/top/bridge_io.sv}
mkdir -p "$build"

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "io-cells: FAIL $tool not found"; exit 1; }
done

# Take the bridge pins from the board constraints and put the check output
# on the spare pin W1
grep -E '^(LOCATE COMP|IOBUF PORT) "bridge_' "$root/constraints/abiuret.lpf" > "$build/bridge.lpf"
cat >> "$build/bridge.lpf" <<'END'
FREQUENCY PORT "bridge_clock" 100.0 MHz;
LOCATE COMP "check" SITE "W1";
IOBUF PORT "check" IO_TYPE=LVCMOS25;
END

echo "io-cells: synthesizing the bridge I/O cells"
rm -f "$build/io_top.json" "$build/packed.json"
if ! yosys -q -l "$build/synth.log" -p "
    read_slang $root/scripts/flow/ecp5_cells.sv $bridge_io $root/tests/unit/bridge/io_top.sv --top io_top
    synth_ecp5 -nowidelut -top io_top -json $build/io_top.json" >/dev/null 2>&1; then
  tail -5 "$build/synth.log"
  echo "io-cells: FAIL yosys"
  exit 1
fi

echo "io-cells: packing on the bridge pins"
if ! nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$build/io_top.json" --lpf "$build/bridge.lpf" \
    --pack-only --write "$build/packed.json" -q -l "$build/pack.log" >/dev/null 2>&1; then
  grep -i error "$build/pack.log" | head -5
  echo "io-cells: FAIL nextpnr"
  exit 1
fi

# Each flag's fabric register sits at a fixed BEL, so its route is the same
# in the whole design unless the router has to go round other nets. make
# signoff-flags checks the routes of the whole design.
echo "io-cells: placing and routing on the bridge pins"
rm -f "$build/report.json" "$build/export.json"
if ! SIGNOFF_EXPORT="$build/export.json" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$build/io_top.json" --lpf "$build/bridge.lpf" --seed 1 --report "$build/report.json" \
    --detailed-timing-report --post-route "$root/scripts/signoff/export_routing.py" \
    -q -l "$build/route.log" >/dev/null 2>&1; then
  grep -i error "$build/route.log" | head -5
  echo "io-cells: FAIL nextpnr routing"
  exit 1
fi

# Give the routed export too, so that nextpnr's arrival is compared with the
# exported route that the whole-design check reads
python3 "$root/tests/unit/bridge/io_cells.py" --netlist "$build/packed.json" --lpf "$build/bridge.lpf" \
  --report "$build/report.json" --export "$build/export.json"
