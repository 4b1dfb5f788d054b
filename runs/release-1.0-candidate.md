# Release candidate `718a459`

Commit `718a459` was put forward as release 1.0 and did not pass the
release bars, so it stays a failed release candidate. Three targets of
its `make release` run failed:

| Target | Cause |
|---|---|
| `pnr-seeds` | No seed met every clock. At 77 % of the logic cells the word clocks reached 83 to 87 MHz against 100 and the SRAM clock 77.5 MHz against 125, and seeds 1 and 2 did not route, because router2's overuse shrank and then grew again |
| `signoff-seeds` | Seeds 1 and 2 had no routed design to check, and on seed 3 the bridge reset level reached the output FIFO's SRAM-side synchronizer 0.015 ns over its one-period limit |
| `netlist-smoke` | The bench's DP16KD model refused the clock enable that the output FIFO's read port uses, so the test stopped before its first cycle. With the model corrected (`c03667f`) the test passed on the same netlist |

Timing closed later on other RTL (`runs/pnr-full-twenty-fifth.md`), and
release 1.0 is the commit that the README names.

## What was run

`make release TB_JOBS=8` on a clean clone of commit `718a459`, after
`scripts/install_tools.sh --full`. One lane ran synthesis, the four seeds
(`--placer static --router router2`, the floorplan script tagging regions
without binding them) and the routed checks; the other ran `tb-full`,
coverage, the netlist smoke test, the four-state run, the training
statistics and the Murphi models. The run started at 15:01 UTC and ended
at 15:45.

```
checks: failed: netlist-smoke pnr-seeds signoff-seeds
6 passed, 3 failed
```

| Target | Time (s) | Result |
|---|---|---|
| `synth` | 320 | pass |
| `pnr-seeds` | 1,635 | fail: no seed meets every clock; seeds 1 and 2 did not route |
| `signoff-seeds` | 94 | fail: seeds 1 and 2 not routed, seed 3 one crossing 0.015 ns over its limit, seed 4 pass |
| `tb-full` | 601 | pass, 5 of 5 (`tb-full.md`) |
| `tb-coverage` | 110 | pass, 95.6 % |
| `netlist-smoke` | 1,571 | fail: the bench's block RAM model stopped on a clock enable (see below) |
| `fourstate` | 82 | pass |
| `training-stats` | 41 | pass |
| `model` | 143 | pass |

## Synthesis

| Cell | Count |
|---|---|
| LUT4 | 43,607 |
| CCU2C | 8,248 |
| TRELLIS_FF | 53,516 |
| TRELLIS_DPR16X4 | 165 |
| DP16KD | 152 |

After packing, nextpnr counts 64,407 logic cells (`TRELLIS_COMB`, 77.0 %),
of which 43,607 are logic LUTs and the rest carry and distributed RAM, and
53,271 flip-flops (63.7 %).

## Place and route

Seeds 3 and 4 routed in 87 router2 iterations or fewer and packed into
bitstreams of 1,701,820 and 1,697,769 bytes, which are not kept. Seeds 1
and 2 did not route: router2's overuse shrank to 3,873 and 744 wires and then
grew again, and the runs were stopped outside the flow at iterations 80 and 134 with
6,941 and 6,704 overused wires. The same netlist behaved the same way in an
earlier run.

```
Info:     iter=80 wires=1355144 overused=6941 overuse=7055 archfail=NA
Info:     iter=134 wires=1342887 overused=6704 overuse=6829 archfail=NA
pnr-seeds: seed 3: summary: FAIL: clk_word_left, clk_word_right, clk_sram
pnr-seeds: seed 4: summary: FAIL: clk_word_left, clk_word_right, clk_merge, clk_sram
pnr-seeds: FAIL: committed seed 1 does not meet timing
```

| Clock | Target (MHz) | Seed 3 | Seed 4 | Fifth run, seeds 2 / 4 |
|---|---|---|---|---|
| Word, left | 100 | 83.9 | 86.0 | 81.1 / 80.5 |
| Word, right | 100 | 86.5 | 83.3 | 84.5 / 82.4 |
| Merge | 75 | 81.4 | 74.1 | 75.3 / 78.8 |
| SRAM | 125 | 77.5 | 77.6 | 90.5 / 87.4 |
| Bridge | 100 | 117.5 | 116.4 | 98.8 / 101.2 |
| Command | 50 | 65.4 | 67.0 | 63.8 / 65.9 |

| Clock | Seed | Worst path | Logic / routing (ns) |
|---|---|---|---|
| Word, right | 3 | A link FIFO's read-pointer synchronizer through the level into another decoder's take decision | 3.61 / 7.96 |
| Word, left and right | 3, 4 | The counters' registered request index into the peak scanner's read port logic | 2.12 / 9.79 to 9.87 |
| SRAM | 3, 4 | The burst and side FIFOs' read-side in-reset flags into the controller's mark memory write enable and loss count | 1.41 to 1.71 / 11.18 to 11.49 |
| Merge | 3, 4 | A node's head into another node's last key or head | 2.42 to 2.71 / 9.58 to 11.08 |
| Bridge | 3, 4 | The `rxf_n` input register into the bridge's transmit state and prefetch buffer | 1.54 / 7.0 |
| Command | 3, 4 | The SYNC and board decode into the training register, 12.4 to 12.6 ns of routing | 2.5 to 2.8 / 12.4 to 12.6 |

The bridge clock now meets its target with 16 % margin. The SRAM clock fell
from 87 to 91 MHz to 77.5 MHz: the FIFOs' in-reset flags, which every
SRAM-side unit reads, now route across the bottom half of the die.

![placement of seed 3, coloured by floorplan region](img/release-1.0-candidate-seed3.png)

The picture colours each tile by the region that its cells are tagged with
(blue left link side, green right, red merge, yellow readout, purple host).
Without binding, the merge tree spreads over the lower middle and the
readout units over the lower left, and 36,856 of 114,866 tagged cells lie
outside their region.

## Routed checks

| Check | Seed 3 | Seed 4 |
|---|---|---|
| Hold, worst slack (ns) | 0.383 | 0.154 |
| Start spread of 38 pins, limit 5 ns | 1.830 | 2.502 |
| Crossings | 2,200 paths, 1 over its limit | 2,200 paths, all within their limits |
| Unclassified crossings | 0 | 0 |

```
level                8.015     8.000  core.bridge.rst_TRELLIS_FF_Q.Q -> core.output_fifo.bridge_reset_level.stage_TRELLIS_FF_Q.M  FAIL
```

On seed 3 the bridge-domain reset level reaches the output FIFO's SRAM-side
synchronizer in 8.015 ns against one SRAM period. Seeds 1 and 2 were not
checked, because they have no routed export.

## Simulation and models

- `tb-full`: 5 of 5 cases pass (`tb-full.md`).
- `tb-coverage`: 2,450 of 2,562 lines, 95.6 %, over the short set.
- `fourstate`: no unknown on any control output after reset, and the
  planted missing reset on `eclk_stop` is caught at 30 ns.
- `training-stats`: 1,024 of 1,024 within two taps at 25 ps, 1,007 of 1,024
  (98.3 %) at 22 ps with the 17 misses printed, 1,024 of 1,024 at 28 ps.
- `model`: both Murphi models pass.

## Netlist smoke test

The netlist smoke test failed in this run before it simulated a cycle:

```
DP16KD model: port B write, reset, chip select or clock enable is used
[0] %Fatal: dp16kd_model.v:84: Assertion failed in TOP.concentrator_core.output_fifo.memory.0.0
```

The output FIFO's read port now uses the block RAM's clock enable, which the
bench's DP16KD model refused. The model was given both ports' clock enables
(commit `c03667f`), `make netlist-model-check` passed on both FIFO sizes, and
the smoke test was run again on the same synthesized netlist of the release
design:

```
netlist-smoke:   [    805.400 us] records: 4587 hits sent, 4072 records received, 0 required missing, 515 allowed losses, 0 unexpected, 0 duplicates, 0 order errors, 0 losses reported in headers
netlist-smoke:   RESULT: PASS (0 misses)
netlist-smoke: planted fault caught, 3356 records missing against 0 in the clean run
netlist-smoke: PASS
```

`traffic_steady` passes on the netlist with no miss and every training equal
to the model, and the netlist with `bridge_data_out[0]` stuck at zero fails
with 3,356 records missing.

## What follows

Timing was not closed, and two seeds of four did not route at 77 % of the
logic cells. The sixth to twenty-fifth full runs record the work that
closed it.
