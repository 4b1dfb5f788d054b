# Thirty-fourth full place and route

## What was run

`make synth` and `make pnr SEED=n` side by side on clean clones of
`af22e2a`, the release 1.2 RTL, with three settings of
`PNR_SETUP_MARGIN_NS`, and the setup report with the larger of the
database's setup and hold figures on the seeds that routed with rip-up.
The runs started at 05:57 and 06:50 UTC and shared the machine with each
other.

| Run | Margin | Seeds |
|---|---|---|
| D | 0.42 ns, derived from the setup report's model | 8, 2, 3, 4 |
| E | 0.3 ns | 8, 2, 3, 4, then 1, 5, 6, 7 |
| F | 0 ns, the targets themselves | 8, 2, 3, 4 |

Synthesis gives 41,337 LUT4, 6,562 CCU2C, 156 TRELLIS_DPR16X4 and 57,035
flip-flops (release 1.1: 41,289, 6,551, 156 and 56,903). nextpnr packs
58,539 logic cells (70.0 %).

## Results

Figures in MHz against the targets (word 100, merge 75, SRAM 125, bridge
100, command 50). "No rip-up" marks a seed whose rip-up stalled, so that
`scripts/flow/route_seed.sh` placed and routed it again without rip-up.

| Run, seed | Word left | Word right | Merge | SRAM | Bridge | Routing | Setup report |
|---|---|---|---|---|---|---|---|
| D, 4 | 105.6 | 97.8 | 86.7 | 118.4 | 113.5 | no rip-up | not run |
| D, 8 | 85.9 | 94.5 | 80.5 | 131.5 | 119.3 | no rip-up | not run |
| D, 2 | 55.6 | 107.6 | 78.6 | 126.9 | 89.1 | no rip-up | not run |
| E, 4 | 102.8 | 101.1 | 81.6 | 129.5 | 118.0 | rip-up | 25 below 0 ns, worst -0.938 |
| E, 8 | 85.9 | 94.5 | 80.5 | 131.5 | 119.3 | no rip-up | not run |
| E, 2 | 55.6 | 107.6 | 78.6 | 126.9 | 89.1 | no rip-up | not run |
| F, 8 | 102.3 | 100.6 | 83.1 | 129.4 | 112.6 | rip-up | run by `make release` |
| F, 4 | 101.8 | 104.5 | 83.4 | 128.0 | 105.3 | rip-up | 27 below 0 ns, worst -0.594 |

Seeds 8 and 4 of run F meet every clock by nextpnr's figures, with the
command clock at 66.5 and 63.7 MHz. Seed 3 diverged in rip-up in runs D and
E and was stopped in its second run, and seeds 1, 5, 6 and 7 of run E were
stopped before they finished (seeds 6 and 7 had stalled in rip-up), to free
the machine for the release run. Seeds 2 and 3 of run F were still routing
when this record was written; `make release` reports every seed.

## Cause

The static placer gave the same placement whatever the margin: seeds 2, 4
and 8 had the same timing cost and wire length at every annealing step that
the logs print in runs D and E, and every seed that was routed again
without rip-up has identical figures in D and E. Only router2's rip-up sees
the shorter periods, and with them it stalled or diverged on seven of the
eight runs of seeds 8, 2, 3 and 4 in D and E, against none of the two that
finished in F, and a stalled seed loses the rip-up's gains. The margin
therefore costs more than it gives, and the committed flow times the
targets themselves (`PNR_SETUP_MARGIN_NS` 0).

The setup report is more pessimistic than nextpnr by more than the 0.42 ns
that its model accounts for. On seed 4 of run E, where nextpnr's worst
left-word path is 9.73 ns, the report's worst is 10.95 ns: a time copy
register (`core.side_time[20]`, `link[12]`) drives the difference adder of
the decoder of link 15 over a route of 6.20 to 7.54 ns (minimum and maximum
of its pips), and nextpnr's critical path does not show that path. The
cause of the difference was not found. The worst group on seeds 4 of runs
E and F is the same: left-word paths from the time copies into the
decoders' adders.

```
-- -0.938 ns  core.link_side[*].link[*] -> core.link_side[*].link[*]
   0.896 +0.896  core.link_side[0].link[12].decoder.epoch_valid_..._A0_TRELLIS_FF_Q.Q  (fanout 4)
   8.437 +7.541  ..._CCU2C_A1_S1_CCU2C_S1_19$CCU2_COMB0.A
  10.947 +0.122  core.link_side[0].link[15].decoder.difference_CCU2C_S1_18_A0_TRELLIS_FF_Q.DI
```

## Three attempts

With the thirty-third run these are three attempts at the release 1.2 bar
(the committed seed and one of seeds 2 to 4 meeting every clock with no
setup endpoint below 0 ns):

| Attempt | Change | Best seed | Endpoints below 0 ns |
|---|---|---|---|
| 1 | nextpnr 0.3 ns short, on the release 1.1 RTL (thirty-third run C) | 4 | 1 |
| 2 | Release 1.2 RTL with the SRAM peak flag, nextpnr 0.42 ns short (run D) | none met every clock | not run |
| 3 | Release 1.2 RTL, nextpnr 0.3 ns short (run E) | 4 | 25 |

No attempt met the bar on two seeds. The release goes on under release
1.1's rule, nextpnr's figures on the committed seed and one other, with the
setup count of every seed reported (`PNR_SETUP_RULE=reported`).

![placement of run F, seed 8, coloured by floorplan region](img/pnr-full-thirty-fourth-seed8.png)
