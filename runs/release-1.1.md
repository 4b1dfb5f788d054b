# Release 1.1

Release 1.1 has the RTL of `b5c09a2` and the flow of `32bdcea`, which
commits seed 8. The release commit adds the documents and the planted runs
of the new simulation checks on top of `32bdcea`; it changes no RTL,
constraint or flow file, and no file that `make release` reads apart from
the documents. The release commit is `ced3200`, the commit that added this record.

## What was run

`make release TB_JOBS=8` on a clean clone of `32bdcea` into an empty build
folder, after `scripts/install_tools.sh --full`, with an empty HOME. The run
started at 01:03 UTC and ended at 01:55, 51 minutes of wall time, with every
target passing:

```
checks: PASS signoff-seeds
10 passed, 0 failed
```

| Target | Time (s) | Result |
|---|---|---|
| `synth` | 271 | pass |
| `kept-copies` | 15 | pass |
| `pnr-seeds` | 2,636 | pass: seeds 8 and 4 meet every clock |
| `signoff-seeds` | 168 | pass on all four seeds |
| `tb-full` | 864 | pass, 6 of 6 |
| `tb-coverage` | 148 | pass, 3,231 of 3,353 lines (96.4 %) |
| `netlist-smoke` | 1,546 | pass, and the planted stuck bit fails with 3,397 records missing |
| `fourstate` | 184 | pass, and the planted missing reset on `eclk_stop` is caught at 30 ns |
| `training-stats` | 45 | pass |
| `model` | 116 | pass, both Murphi models |

The synthesis lane (synthesis, kept copies, seeds, routed checks) ran beside
the simulation lane, so the wall time is that of the longer lane.

## Synthesis and place and route

Synthesis gives 41,289 LUT4, 6,551 CCU2C, 156 TRELLIS_DPR16X4, 152 DP16KD
and 56,903 flip-flops. After packing, nextpnr counts 58,469 logic cells
(69.9 %) and 56,658 flip-flops on every seed. Each routed seed packed into a
bitstream of 1.69 to 1.70 MB, which is not kept.

| Clock | Target (MHz) | Seed 8 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Word, left | 100 | 103.0 | 99.5 | 88.0 | 107.5 |
| Word, right | 100 | 101.4 | 103.5 | 95.8 | 106.2 |
| Merge | 75 | 84.2 | 75.6 | 76.5 | 86.0 |
| SRAM | 125 | 125.1 | 123.4 | 102.2 | 126.2 |
| Bridge | 100 | 105.6 | 108.2 | 96.3 | 110.1 |
| Command | 50 | 62.4 | 63.8 | 61.9 | 63.6 |
| Setup report, endpoints below 0 ns | | 14 | 31 | 62 | 3 |
| Router2 iterations | | 84 | 82 | 114 | 88 |

Seeds 8, 2 and 4 routed with timing-driven rip-up. The rip-up of seed 3
stalled, so `scripts/flow/route_seed.sh` placed and routed it again without
rip-up. Every figure equals that of `runs/pnr-full-thirty-second.md` on
`b5c09a2`, as expected from the same netlist and seeds. The setup report
figures are those of that run, on the same routed designs; it is not a
release target.

![placement of seed 8, coloured by floorplan region](img/pnr-full-thirty-second-seed8.png)

## Routed checks

| Check | Seed 8 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Hold, worst slack | 0.383 ns | 0.383 ns | 0.383 ns | 0.154 ns |
| Crossings (1,973 paths, 70 Gray pointers) | pass | pass | pass | pass |
| Start spread of 38 pins, limit 5 ns | 1.804 ns | 3.127 ns | 1.397 ns | 1.887 ns |

No crossing path is over its limit or unclassified on any seed.

## Simulation and models

- `tb-full`: `burst_rate`, `filter_full`, `host_stall`,
  `reference_loss_full`, `sustained_rate` and `training_retrains` pass at
  full dwell.
- `training-stats`: 1,024 of 1,024 within two taps at 25 ps a tap, 1,007 of
  1,024 (98.3 %) at 22 ps with the 17 misses printed, 1,024 of 1,024 at
  28 ps.
- `model`: the merge protocol model passes with 44,354,882 states and the
  pipeline model with 18,772,185.

## Run on the release commit

`make release TB_JOBS=8` ran again on a clean clone of `ced3200`, the
release commit, in the same way. It started at 01:57 UTC and ended at
02:45, 48 minutes of wall time, with every target passing
(`10 passed, 0 failed`). Every figure above came out the same: seeds 8 and
4 meet every clock with the frequencies of the table, seeds 2 and 3 miss
the same clocks, hold, crossings and start pass on all four seeds with the
same slacks and spreads, `tb-full` passes 6 of 6, coverage is 3,231 of
3,353 lines (96.4 %), the netlist smoke test passes and its planted stuck
bit leaves 3,397 records missing, the four-state run, the training
statistics and both Murphi models pass.

| Target | Time (s) |
|---|---|
| `synth` | 268 |
| `kept-copies` | 11 |
| `pnr-seeds` | 2,453 |
| `signoff-seeds` | 175 |
| `tb-full` | 881 |
| `tb-coverage` | 155 |
| `netlist-smoke` | 1,384 |
| `fourstate` | 176 |
| `training-stats` | 35 |
| `model` | 115 |

## Not run here

`make test` and `make ooc-units` are not part of `make release`. `make test`
passes 19 of 19 on clean clones of `695efbe` (875 s) and of the release
commit `ced3200` (824 s), and `runs/ooc-units.md` gives the
units out of context on the RTL of `b5c09a2`.
