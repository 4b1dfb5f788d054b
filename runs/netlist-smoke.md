# Netlist smoke test

## Setup

You run the test with `make netlist-smoke`. The target synthesizes `concentrator_core` from every file of `rtl/files.f` outside `rtl/top/`, reading `scripts/flow/ecp5_cells.sv` first as the flow does. It uses `read_slang -G DWELL=64`, then `synth_ecp5 -nowidelut` and `write_verilog -noattr`. The netlist keeps no parameter, so it is synthesized with the dwell of the short testbench scenarios. The netlist is then verilated with the cell models and the top-level testbench harness (`tests/tb`, with the same Verilator and compiler flags as `make tb-build`). It runs one scenario, `tests/cases/tb/short/traffic_steady.tb`, which covers training, steady traffic with quiet and dead links, a SYNC, host stalls and drifting clocks. The test passes when that scenario ends in `RESULT: PASS` and the planted run below fails.

The planted fault is made from the same netlist: yosys ties `bridge_data_out[0]` to zero (`connect -set`) and writes a second netlist, which is verilated and run on the same scenario. It must end in `RESULT: FAIL` with a block CRC miss at the host or with more required records missing than the clean run. The netlists, binaries and logs stay in `build/gate/netlist/`.

## Cell models

The logic cells (`LUT4`, `CCU2C`, `TRELLIS_FF`, `TRELLIS_DPR16X4`) come from the yosys library (`common_sim.vh`, `ccu2c_sim.vh`). The `DP16KD` in that library's `cells_sim.v` declares its ports and parameters but has no behaviour, so every block RAM of the netlist read as zero in the first run. `tests/netlist/dp16kd_model.v` replaces it. It models the two forms the netlist contains and stops the simulation on any other:

| Form | Instances | Use |
|---|---|---|
| 2,048 x 9, no output register, read before write | 150 | Memories that yosys infers from the RTL |
| 512 x 36, output register, byte enables on ADA3:0 | 2 | The framer's buffer, instantiated in the RTL |

`make netlist-model-check` runs first. It synthesizes a 2,048 x 36 link FIFO (`async_fifo`, four DP16KD) and compares it with the RTL FIFO in Icarus under random traffic on a 100 MHz and a 75 MHz clock. It gave 21,074 writes, 19,892 reads and no mismatch. With port B of the model reading through port A's address, the same check reported 29,977 mismatches and failed. The 36-bit form is exercised only by the full scenario.

## Build

The netlist was synthesized once from the working tree (yosys 0.69, 6 min 17 s) and then held fixed for the runs below. Verilator 5.046 took 13 to 17 min to build each netlist bench on 15 cores. The clean run of the scenario takes about 2 min 20 s and the planted run, which waits longer for records that never come, about 6 min, against 5 s for the RTL bench. `make netlist-smoke` took 9 min 25 s with both benches already built.

| Cells | Count |
|---|---|
| LUT4 | 53,121 |
| CCU2C | 9,094 |
| TRELLIS_FF | 46,791 |
| TRELLIS_DPR16X4 | 153 |
| DP16KD | 152 |

## Runs

| Run | Netlist | Result | Misses | Records received | Trainings differing from the model |
|---|---|---|---|---|---|
| 1 | Clean, yosys `DP16KD` | FAIL | 306,751 | 0 | 32 of 33 |
| 2 | Clean, block RAM model | FAIL | 111,253 | 4,046 | 0 of 32 |
| 3 | Planted, block RAM model | FAIL | 224,483 | 1,140 | 0 of 32 |
| 4 | SRAM controls tied to 0, block RAM model | FAIL | 2 | 4,046 | 0 of 32 |
| RTL | `make tb-build` bench of the same hour | FAIL | 2 | 4,007 | 0 of 32 |

Run 1 showed that the yosys `DP16KD` has no behaviour, which led to the model above. Run 2 is what `make netlist-smoke` gives now. Every one of its misses that is printed comes from the SRAM model:

```
netlist-smoke:   [    807.200 us] records: 4552 hits sent, 4046 records received, 0 required missing, 506 allowed losses, 0 unexpected, 0 duplicates, 0 order errors, 0 losses reported in headers
netlist-smoke:   RESULT: FAIL (111253 misses)
netlist-smoke:   miss      50 SRAM: clock enable deasserted
```

The cause is in the netlist. `sram_clock_enable_n` and `sram_advance_load` are set only in the reset branch of `sram_controller.sv` and hold their value afterwards. Yosys replaces such a flip-flop, which has an asynchronous reset, no initial value and its own output as its input, by an undefined constant:

```
assign sram_clock_enable_n = 1'hx;
assign sram_advance_load = 1'hx;
```

A five-line module with the same form gives `assign q = 1'hx;` in the same flow. On the board, both SRAM pins would then carry whatever value the tools choose for an undefined bit. Verilator's `--x-assign unique` turns each into a fixed random value, here a deasserted clock enable. The RTL simulators cannot show this, because in RTL the register holds its reset value. The fix belongs in the RTL (drive both outputs from constants or assign them in every cycle).

Run 4 is a diagnostic copy of the same netlist with both outputs tied to 0. It leaves exactly the two misses of the RTL run, which are the known skew of the receivers' sweep starts:

```
[    182.880 us] MISS: training: the 16 receivers of the left side in one full retrain start their sweeps over 182 cycles (306 to 488), not in the same cycle
[    186.400 us] MISS: training: the 16 receivers of the right side in one full retrain start their sweeps over 182 cycles (306 to 488), not in the same cycle
```

The hit counts of run 4 and the RTL run differ slightly because the RTL bench was built from an earlier state of the testbench sources.

The target ends as follows:

```
netlist-smoke: planted fault caught, 3728 records missing against 0 in the clean run
netlist-smoke: FAIL
```

The planted run (3) fails with a block CRC error at the host and 3,728 required records missing, against none in run 2. The test was also shown to fail when it cannot run: a missing bench binary or scenario file, a run cut off by `NETLIST_TIMEOUT` (5 s), and no yosys on the path each end in FAIL.

## What is not covered

Only one scenario runs on the netlist. The netlist is the core alone, so the I/O registers, PLLs and clock cells of `rtl/top` are not in it. The 512 x 36 form of the block RAM model is checked only through the scenario. Unknown values in the netlist are not visible in Verilator, which runs two-state. An Icarus run of the four-state testbench on the netlist was tried and abandoned after 15 min of elaboration.

## Run at commit 94caafe, after the SRAM pin fix

`make netlist-smoke` from a clean export of commit `94caafe`, in which the
SRAM advance and clock-enable pins are driven from constants:

```
netlist-smoke: clean run ended with code 0 after 74 s
  records: 4487 hits sent, 3981 records received, 0 required missing, 506 allowed losses, 0 unexpected, 0 duplicates, 0 order errors, 0 losses reported in headers
  training: 32 trainings compared, 0 differ from the model, 0 not compared; 31 of 31 model choices within two taps of the eye center
  RESULT: PASS (0 misses)
netlist-smoke: planted fault caught, 3751 records missing against 0 in the clean run
netlist-smoke: PASS
```

The smoke test passes on the synthesized netlist of that commit. Later
commits changed the FIFOs, the decoder and the SRAM controller, and the test
has not been run on them.

## Release candidate `718a459`

On the release candidate `718a459`, after the block RAM model learned the
ports' clock enables (`c03667f`), `traffic_steady` passes on the netlist with
no miss, 4,072 records received of 4,587 hits sent (515 in allowed loss
windows), and the planted netlist fails with 3,356 records missing. The run
is recorded in `release-1.0-candidate.md`.
