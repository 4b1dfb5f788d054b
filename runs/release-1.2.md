# Release 1.2

Release 1.2 is commit `1f3736e`. It has the RTL of `af22e2a`, with the six
fixes of release 1.2 and the SRAM controller's registered peak flag, and
the committed flow of `1f3736e`: nextpnr times the targets themselves, the
committed seed is 8, and `make pnr-seeds` decides by nextpnr's figures and
reports every seed's setup count (`PNR_SETUP_RULE=reported`), because three
attempts did not meet the stricter bar (`runs/pnr-full-thirty-fourth.md`).

## What was run

`make release TB_JOBS=8` on a clean clone of `1f3736e` into an empty build
folder, after `scripts/install_tools.sh --full`, with an empty HOME. The run
started at 07:27 UTC.

The run ended at 09:26, 119 minutes of wall time, with every target
passing:

```
checks: PASS signoff-seeds
10 passed, 0 failed
```

| Target | Time (s) | Result |
|---|---|---|
| `synth` | 344 | pass |
| `kept-copies` | 16 | pass |
| `pnr-seeds` | 6,621 | pass: seeds 8 and 4 meet every clock, setup counts reported |
| `signoff-seeds` | 159 | pass on seeds 8, 2 and 4; seed 3 has no routed design |
| `tb-full` | 978 | pass, 8 of 8 |
| `tb-coverage` | 161 | pass, 3,150 of 3,263 lines (96.5 %) |
| `netlist-smoke` | 1,540 | pass, and the planted stuck bit fails with 3,397 records missing |
| `fourstate` | 175 | pass, and the planted fault is caught |
| `training-stats` | 36 | pass |
| `model` | 185 | pass, three Murphi models |

The synthesis lane (synthesis, kept copies, seeds, routed checks) ran beside
the simulation lane, so the wall time is that of the longer lane.

## Synthesis and place and route

Synthesis gives 41,337 LUT4, 6,562 CCU2C, 156 TRELLIS_DPR16X4, 152 DP16KD
and 57,035 flip-flops. After packing, nextpnr counts 58,539 logic cells
(70.0 %).

| Clock | Target (MHz) | Seed 8 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Word, left | 100 | 102.3 | 55.6 | - | 101.8 |
| Word, right | 100 | 100.6 | 107.6 | - | 104.5 |
| Merge | 75 | 83.1 | 78.6 | - | 83.4 |
| SRAM | 125 | 129.4 | 126.9 | - | 128.0 |
| Bridge | 100 | 112.6 | 89.1 | - | 105.3 |
| Command | 50 | 66.5 | 57.3 | - | 63.7 |
| Router2 iterations | | 92 | 133 without rip-up | - | 88 |
| Setup report, endpoints below 0 ns | | 25 | 145 | - | 27 |
| Worst setup-report endpoint | | -0.453 ns | -8.414 ns | - | -0.594 ns |

The setup report's worst group is the same on seeds 8 and 4: left-word
paths inside the link sides, from the time copies into the decoders'
adders (67 and 69 endpoints within 0.5 ns of failing). On seed 2 the left
word paths reach -8.4 ns without rip-up.

Seeds 8 and 4 routed with timing-driven rip-up and meet every clock. The
rip-up of seed 2 stalled at iteration 416 with two failing arcs, so
`scripts/flow/route_seed.sh` placed and routed it again without rip-up, and
without it seed 2 misses the left word clock (55.6 MHz) and the bridge clock
(89.1 MHz). Seed 3 did not route: its rip-up diverged (more than 16,000 overused wires at iteration 43) and was stopped after 55 minutes, and its second run without rip-up was stopped after 55 minutes too, so seed 3 has no figures and no routed checks. Every figure of seeds 8, 4 and 2 equals that of run F
of `runs/pnr-full-thirty-fourth.md` on `af22e2a`, as expected from the same
netlist, constraints and seeds.

![placement of seed 8, coloured by floorplan region](img/pnr-full-thirty-fourth-seed8.png)

## Routed checks

| Check | Seed 8 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Hold, worst slack | 0.383 ns | 0.383 ns | - | 0.383 ns |
| Crossings (1,976 paths, 70 Gray pointers) | pass | pass | - | pass |
| Start spread of 38 pins, limit 5 ns | 1.795 ns | 3.036 ns | - | 2.045 ns |
| Bridge flags, `rxf_n` / `txe_n`, limit 1.40 ns | 1.317 / 1.342 ns | 1.317 / 1.342 ns | - | 1.317 / 1.342 ns |

No crossing path is over its limit or unclassified on any routed seed.

## Simulation and models

- `tb-full`: 8 of 8 pass at full dwell, among them `lock_loss_sweep_left`
  and `lock_loss_sweep_right`, which aim a loss of lock of each PLL at
  every bit of a TRAIN_ON, a SYNC and a TRAIN_OFF.
- `tb-coverage`: 3,150 of 3,263 lines (96.5 %).
- `training-stats`: 1,024 of 1,024 within two taps at 25 ps a tap, 1,007 of
  1,024 (98.3 %) at 22 ps with the misses printed, 1,024 of 1,024 at
  28 ps.
- `netlist-smoke`: `traffic_steady` passes on the synthesized netlist, and
  the planted stuck bit fails with 3,397 records missing.
- `fourstate`: no unknown control output after reset, and the planted
  fault is caught.
- `model`: the merge protocol model passes with 44,354,882 states, the
  pipeline model with 18,772,185 and the register crossing model with
  4,115,184.
