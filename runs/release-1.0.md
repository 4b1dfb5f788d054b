# Release 1.0

Release 1.0 is commit `7e57833`. Its RTL, constraints and flow are those of
`750b6a3`, and it brings the documents up to date on that design.

## What was run

`make release TB_JOBS=8` on a clean clone of `7e57833` into an empty build
folder, after `scripts/install_tools.sh --full`, with an empty HOME. The run
started at 15:01 UTC and ended at 15:47, 46 minutes of wall time, with every
target passing:

```
checks: PASS signoff-seeds
10 passed, 0 failed
```

| Target | Time (s) | Result |
|---|---|---|
| `synth` | 243 | pass |
| `kept-copies` | 13 | pass |
| `pnr-seeds` | 1,998 | pass: seeds 1, 2 and 4 meet every clock |
| `signoff-seeds` | 192 | pass on all four seeds |
| `tb-full` | 691 | pass, 5 of 5 |
| `tb-coverage` | 145 | pass, 3,038 of 3,175 lines (95.7 %) |
| `netlist-smoke` | 1,511 | pass, and the planted stuck bit fails with 1,391 misses |
| `fourstate` | 206 | pass, and the planted missing reset on `eclk_stop` is caught at 30 ns |
| `training-stats` | 38 | pass |
| `model` | 170 | pass, both Murphi models |

The synthesis lane (synthesis, kept copies, seeds, routed checks) ran beside
the simulation lane, so the wall time is that of the longer lane.

## Synthesis and place and route

Synthesis gives 40,782 LUT4, 6,437 CCU2C, 126 TRELLIS_DPR16X4, 152 DP16KD and
56,585 flip-flops. After packing, nextpnr counts 57,410 logic cells (68.6 %)
and 56,340 flip-flops on every seed. Each seed packed into a bitstream of
1.66 to 1.67 MB, which is not kept.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Word, left | 100 | 101.9 | 104.6 | 101.4 | 108.8 |
| Word, right | 100 | 105.3 | 104.8 | 90.4 | 100.6 |
| Merge | 75 | 81.5 | 81.2 | 73.1 | 83.7 |
| SRAM | 125 | 134.4 | 134.1 | 117.5 | 131.4 |
| Bridge | 100 | 117.2 | 119.0 | 104.3 | 114.3 |
| Command | 50 | 68.6 | 61.0 | 63.8 | 65.2 |
| Setup report, endpoints below 0 ns | | 1 | 0 | 35 | 1 |
| Router2 iterations | | 69 | 72 | 118 | 57 |

Seeds 1, 2 and 4 routed with timing-driven rip-up. The rip-up of seed 3
reached no overuse at iteration 125 and then kept 12 failing arcs, so
`scripts/flow/route_seed.sh` stopped it at iteration 165 and placed and
routed the seed again without rip-up. Every figure
equals that of `runs/pnr-full-twenty-fifth.md` on `750b6a3`, as expected
from the same netlist and seeds.

The setup report (`make setup-report SEED=n`, run afterwards on the same
routed exports) times the fabric setup from the database, which nextpnr
takes as 0 ps. It finds one endpoint below zero on seeds 1 and 4 and 35 on
seed 3:

```
setup: 96 endpoints below 1.000 ns of slack in 16 unit pairs
     -0.038     18  clock_unit.divider_left.CDIVX: (top) -> core.link_side[*].receivers
setup: 236 endpoints below 1.000 ns of slack in 28 unit pairs
     -1.219     23  clock_unit.divider_right.CDIVX: core.link_side[*].link[*] -> core.link_side[*].link[*]
     -1.071     61  clock_unit.pll_left.CLKOS2: core.merge_tree.g_node[*] -> core.merge_tree.g_node[*]
```

![placement of seed 1, coloured by floorplan region](img/release-1.0-seed1.png)

## Routed checks

| Check | Every seed |
|---|---|
| Hold, worst slack | 0.383 ns |
| Crossings | 2,306 paths and 70 Gray pointers, every one within its limit, none unclassified |
| Start spread of 38 pins, limit 5 ns | 1.463, 1.140, 1.248 and 1.373 ns on seeds 1 to 4 |

## Simulation and models

- `tb-full`: `burst_rate`, `host_stall`, `reference_loss_full`,
  `sustained_rate` and `training_retrains` pass at full dwell.
- `training-stats`: 1,024 of 1,024 within two taps at 25 ps a tap, 1,007 of
  1,024 (98.3 %) at 22 ps with the 17 misses printed, 1,024 of 1,024 at
  28 ps.
- `model`: the merge protocol model passes with 44,354,882 states and the
  pipeline model with 18,772,185.

## Not run here

`make test` and `make ooc-units` are not part of `make release`. The OOC
figures of the release RTL are those of `runs/ooc-units.md` (commit
`d884325`). The setup report is not a release target.
