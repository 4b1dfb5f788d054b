# Fourth full place and route: the named paths cut, no floorplan

## What was run

Commit `e251e58` from a clean clone, `make pnr-seeds` (seeds 1 to 4 side by
side, `--placer static --router router2`, no placement constraints), then
`make signoff-seeds` on the four routed exports. Against the third run
(`pnr-full-third.md`) the design adds the registered root ready and delayed
burst FIFO decision in the burst writer, copies of the merge tree's control
per half, the SRAM pins in I/O registers with the command decode a cycle
earlier, the bridge's prefetch buffer, the registered full-retrain barrier
of the receivers, and the monitoring and reset changes of the same period.
Every seed routed.

| Resource | Third run | Fourth run |
|---|---|---|
| Logic cells (`TRELLIS_COMB`) | 59,916 (71.6 %) | 61,550 (73.6 %) |
| Flip-flops | 45,853 | 47,320 |
| DP16KD | 152 | 152 |

## Frequency after routing (MHz)

| Clock | Target | Third run, seeds 1 to 4 | Fourth, seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| Word, left | 100 | 69.5 to 77.8 | 67.9 | 73.7 | 72.3 | 73.9 |
| Word, right | 100 | 69.9 to 79.1 | 69.2 | 70.8 | 69.3 | 71.2 |
| Merge | 75 | 55.3 to 61.6 | 75.1 | 71.1 | 80.7 | 80.2 |
| SRAM | 125 | 87.6 to 95.0 | 84.7 | 94.8 | 62.4 | 96.6 |
| Bridge | 100 | 78.0 to 84.7 | 92.1 | 83.6 | 94.9 | 90.7 |
| Command | 50 | 60.3 to 69.0 | 65.0 | 68.0 | 68.1 | 63.1 |

The merge clock meets its target on seeds 1, 3 and 4. The word, SRAM and
bridge clocks still miss on every seed.

## Routed checks

```
signoff-seeds: seed 1 hold: PASS: no violation, worst slack 0.383 ns
signoff-seeds: seed 1 crossings: PASS: 2011 paths, 70 Gray pointers, every one within its limit
signoff-seeds: seed 1 start: PASS: every start pin changes within one edge clock cycle of its command edge
signoff-seeds: seed 2 hold: PASS: no violation, worst slack 0.154 ns
signoff-seeds: committed seed and 3 of the other seeds pass sign-off
```

| Check | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Hold, worst slack (ns) | 0.383 | 0.154 | 0.383 | 0.383 |
| Start spread of 38 pins, limit 5 ns | 1.492 | 1.280 | 1.643 | 1.052 |
| Reset assertion, worst of 66, limit 8 ns | 6.153 | 4.630 | 6.566 | 6.940 |

No crossing is unclassified on any seed. The burst FIFO's merge reset, which
reached the SRAM-side synchronizers in 9.455 ns on a seed of the routed
check record (`signoff-routed-seeds.md`), now has its own synchronizer beside
the FIFO.

## Critical paths

| Clock | Seeds | Path | Logic / routing (ns) |
|---|---|---|---|
| Word | 1, 2, 3 | The side's register request through the link FIFO peak scanner into its distributed RAM | 2.9 to 3.6 / 10.6 to 11.6 |
| Word | 2, 4 | A receiver's command request into the decoders and link FIFO write accept of other links | 1.9 to 2.3 / 11.4 to 11.7 |
| Word | 3 | The side's time copy into a link FIFO's write accept | 2.33 / 11.51 |
| SRAM | 2, 3 | The SRAM-domain reset into the reset pins of the controller and the framer | 0.82 / 9.73 and 15.21 |
| SRAM | 1, 4 | The output FIFO's block decision through a carry chain into the clock enable of its block pointer | 2.33 / 8.0 to 9.5 |
| Bridge | 3, 4 | The eye-scan block RAM's read port into the register hub's response | 5.88 / 4.7 to 5.2 |
| Bridge | 1, 2 | The prefetch pull into the output FIFO's fetch pointer, and the hub's response logic | 1.9 to 2.5 / 9.0 to 9.4 |
| Merge | 1, 4 | A link FIFO's block RAM read port into the read stage | 5.25 / 7.2 to 8.1 |

![placement of seed 1](img/pnr-full-fourth-seed1.png)

The placement is one even block over the die, as in the third run, because
no unit is constrained.

## What follows

The remaining worst paths are of two kinds. High-fanout nets (the SRAM
reset, the time copy, the register request of each side) reach loads across
the die, and block RAM read ports without their output register feed logic
in the same cycle. The next round copies the first per group of loads and
registers the second, and measures the floorplan on this netlist.
