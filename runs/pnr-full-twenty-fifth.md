# Twenty-fifth full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` and
`make signoff-seeds` on a clean clone of commit `750b6a3`, with an empty
build folder. Its link-side RTL is that of `8ccef0d` (`c64db13`), and its
flow routes with `--tmg-ripup` through `scripts/flow/route_seed.sh`
(`d884325`, `0c32f6f`). No make variable was set. The same commands on
`d884325`, whose flow differs only in a usage error of the summary step,
gave the same frequencies on every seed.

`make test` (`.ci/run` with an empty HOME) passed 18 of 18 checks in 645 s
on a clean clone of `750b6a3`. Its new check, `route-seed-selftest`, was
seen to fail on three planted faults before it was committed: a wrapper that
never runs a seed again (3 of its cases failed), a patience of 1,000
iterations (the stall case failed) and the summary given the router options
as two words. In its `tb-short`, 1,213 of 1,213 trainings
equal the model, the longest merge stall after a stuck input is 0.63 us and
the link FIFO peak of the latest link in `burst_latest` is 1,105 of 2,048
entries.

## Result

The synthesized design has 57,410 `TRELLIS_COMB` (68.6 % of the logic
cells) and 56,340 flip-flops, as on `8ccef0d`. Seeds 1, 2 and 4 routed with
rip-up in 69, 72 and 57 router2 iterations (194 to 229 s) and meet every
clock. The rip-up of seed 3 reached a legal routing at iteration 125 and then
kept 12 failing arcs; the wrapper stopped it at iteration 164 and placed and
routed the seed again without rip-up, in 118 iterations (282 s). Every seed packs
into a bitstream.

```
pnr-seeds: seed 1: summary: every timed clock meets its target; closure NOT shown, unchecked: clk_edge_bank7, clk_edge_bank6, clk_edge_bank2, clk_edge_bank3, hold
pnr-seeds: seed 2: summary: every timed clock meets its target; closure NOT shown, unchecked: clk_edge_bank7, clk_edge_bank6, clk_edge_bank2, clk_edge_bank3, hold
pnr-seeds: seed 3: summary: FAIL: clk_word_right, clk_merge, clk_sram
pnr-seeds: seed 4: summary: every timed clock meets its target; closure NOT shown, unchecked: clk_edge_bank7, clk_edge_bank6, clk_edge_bank2, clk_edge_bank3, hold
pnr-seeds: committed seed and 2 of the other seeds meet every timed clock
```

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 (without rip-up) | Seed 4 | Seed 1 on `07ed95f` |
|---|---|---|---|---|---|---|
| Word, left | 100 | 101.9 | 104.6 | 101.4 | 108.8 | 103.3 |
| Word, right | 100 | 105.3 | 104.8 | 90.4 | 100.6 | 108.0 |
| Merge | 75 | 81.5 | 81.2 | 73.1 | 83.7 | 81.3 |
| SRAM | 125 | 134.4 | 134.1 | 117.5 | 131.4 | 139.0 |
| Bridge | 100 | 117.2 | 119.0 | 104.3 | 114.3 | 123.2 |
| Command | 50 | 68.6 | 61.0 | 63.8 | 65.2 | 63.7 |

Before, on `07ed95f` (`runs/pnr-full-twenty-third.md`), only seed 1 met every
clock; seeds 2 to 4 missed the right word clock (96.8, 89.5, 96.4 MHz), two
the merge clock and one the bridge clock. Seeds 2 to 4 here have the figures
of `8ccef0d` without rip-up (`runs/pnr-full-twentieth.md`): seeds 2 and 4
had no failing arc to rip up, and seed 3 is routed without it. Seed 1 rose
from 96.9 to 101.9 MHz on the left word clock.

`make signoff-seeds` passes on all four seeds: hold with 0.383 ns of slack,
2,306 crossing paths and 70 Gray pointers within their limits with none
unclassified, and the 38 start pins within 1.463, 1.140, 1.248 and
1.373 ns of each other on seeds 1 to 4, against 5 ns.

```
signoff-seeds: seed 1 hold: PASS: no violation, worst slack 0.383 ns
signoff-seeds: seed 1 crossings: PASS: 2306 paths, 70 Gray pointers, every one within its limit
signoff-seeds: seed 1 start: PASS: every start pin changes within one edge clock cycle of its command edge
signoff-seeds: committed seed and 3 of the other seeds pass sign-off
```

The setup report, which takes the flip-flops' setup time from the timing
database where nextpnr takes 0 ps (known issue 3 of the README), finds 1,
0, 35 and 1 endpoints with negative slack on seeds 1 to 4: -0.038 ns on
seed 1 (link 6's sample into the left side's `all_ready_next`), -0.099 ns on
seed 4 (a decoder into the right side's receivers) and down to -1.219 ns on
seed 3.

![placement of seed 1, coloured by floorplan region](img/pnr-full-twenty-fifth-seed1.png)

## Critical paths

| Seed | Clock | Path | ns |
|---|---|---|---|
| 1 | word left | link 6's sample from its I/O cell into the side's `all_ready_next` | 9.81 |
| 1 | word right | link 14's retrain request into `group_status[3]` | 9.49 |
| 1 | merge | leaf 31's head into node 31 | 12.27 |
| 1 | SRAM | the framer's ECC `decoded_valid` into a descriptor slice | 7.44 |
| 1 | bridge | the transmit state into the transmit word | 8.54 |
| 2 | word right | the sample point's `choice_rule` into `group_status[3]` | 9.54 |
| 2 | merge | leaf 30's head into its `second` enable | 12.32 |
| 3 | word right | link 0's FIFO full logic into a stage register's reset input | 11.06 |
| 3 | merge | leaf 7's head into node 19 | 13.67 |
| 3 | SRAM | the controller's source count | 8.51 |
| 4 | word right | link 15's retrain request into `group_status[3]` | 9.94 |

## What follows

`make pnr-seeds` and `make signoff-seeds` pass on this commit. The margins
of the passing seeds are small (100.6 MHz on the right word clock of seed 4,
101.9 MHz on the left word clock of seed 1), and seed 3 misses three clocks,
so the families above stay in the README's known issues.
