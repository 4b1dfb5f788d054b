# Thirteenth full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` and
`make signoff-seeds` on a clean clone of commit `b831232`, with the flow of
the twelfth run (`runs/pnr-full-twelfth.md`). `make test` passed on the same
commit (17 of 17).

Since `9c99767`, each group of four receivers selects its eye-memory slot on
its own phase copy and the group is chosen a cycle later, and the register
crossing's target side no longer clears its answer on a timeout (the bridge
side returns zero for a missing answer instead).

## Result

Every seed routes, in 68 to 93 router2 iterations, at 68.7 % of the logic
cells (57,495 `TRELLIS_COMB`). Hold, crossings and the start check pass on
every seed, and the start pins lie within 1.098 to 3.634 ns of each other.
No seed meets every clock.

| Clock | Target (MHz) | `2e9439d` seed 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| Word, left | 100 | 104.0 | 98.1 | 104.5 | 107.2 | 99.1 |
| Word, right | 100 | 105.2 | 101.4 | 88.0 | 101.2 | 88.9 |
| Merge | 75 | 85.4 | 72.6 | 73.4 | 77.0 | 77.1 |
| SRAM | 125 | 132.7 | 125.2 | 132.4 | 108.6 | 124.8 |
| Bridge | 100 | 115.5 | 118.1 | 98.6 | 102.0 | 119.7 |
| Command | 50 | 63.4 | 59.3 | 62.6 | 60.5 | 63.6 |

![placement of seed 1, coloured by floorplan region](img/pnr-full-thirteenth-seed1.png)

## Critical paths

| Clock | Seed | Worst path |
|---|---|---|
| Merge | 1, 2 | A node's head through a 3.4 to 3.8 ns route along rows 90 and 91 into the next node's pick compare |
| Word, left | 1 | The decoder's `difference` chain through a 4.82 ns route into its illegal-word decision |
| Word, right | 2 | The decoder's `difference` chain through a 2.91 ns route and its carry |
| Bridge | 2 | The output FIFO's block-ready flag through a 2.44 ns route and the FIFO's read accept into the bridge's pull |

## What follows

Both steps after `2e9439d` lost its seed 1 without closing a second seed,
and the paths that they aimed at do not appear among the worst of this run.
The RTL therefore returns to that of `2e9439d`, the only state whose
committed seed meets every clock, and the next changes must keep seed 1
meeting while they move a second seed.
