# Twenty-third full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` and
`make signoff-seeds` on a clean clone of commit `07ed95f`, which returns the
RTL, its tests and the kept-copy list to those of `95423e9` (the eighteenth
run) after the trials of the nineteenth to twenty-second runs. The flow
differs from that run only in the floorplan script's subset option, which
tag mode does not use. The run checks that the landed commit gives the
eighteenth run's result from an empty build folder.

## Result

The synthesized netlist is byte for byte that of `95423e9`, and every clock
of every seed is the same as in the eighteenth run. Every seed routes, in 79
to 91 router2 iterations, at 68.3 % of the logic cells (57,159
`TRELLIS_COMB`, 56,058 flip-flops), and packs into a bitstream.

```
pnr-seeds: seed 1: summary: every timed clock meets its target; closure NOT shown, unchecked: clk_edge_bank7, clk_edge_bank6, clk_edge_bank2, clk_edge_bank3, hold
pnr-seeds: seed 2: summary: FAIL: clk_word_right
pnr-seeds: seed 3: summary: FAIL: clk_word_right, clk_merge
pnr-seeds: seed 4: summary: FAIL: clk_word_right, clk_merge, clk_bridge
pnr-seeds: FAIL: none of seeds 2 3 4 meets timing
```

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Word, left | 100 | 103.3 | 106.7 | 106.5 | 106.5 |
| Word, right | 100 | 108.0 | 96.8 | 89.5 | 96.4 |
| Merge | 75 | 81.3 | 78.8 | 72.0 | 74.3 |
| SRAM | 125 | 139.0 | 126.1 | 127.2 | 135.2 |
| Bridge | 100 | 123.2 | 117.7 | 111.2 | 88.9 |
| Command | 50 | 63.7 | 69.1 | 65.3 | 64.4 |

`make signoff-seeds` passes on every seed: hold with 0.383 ns, 2,306 crossing
paths and 70 Gray pointers within their limits, none unclassified, and the
start pins within 1.247 to 2.838 ns of each other against 5 ns. The setup
report finds 1, 6, 25 and 7 endpoints with negative slack, the one of seed 1
in the merge root at -0.033 ns, as in the eighteenth run.

![placement of seed 1, coloured by floorplan region](img/pnr-full-twenty-third-seed1.png)

## Critical paths

The paths are those of `runs/pnr-full-eighteenth.md`: the decoder's entry
into its link FIFO's stage register and the receiver side's phase counter on
the right word clock, single routes of 4 to 5 ns in the merge root and nodes
on the merge clock, and the bridge's transmit word multiplexer on seed 4.

## What follows

`make pnr-seeds` still fails, because no second seed meets every clock. The
known issues of the README give the causes and the trials that did not hold.
