# Eighth full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` for every seed and
`make signoff-seeds` on clean clones of two commits, with the flow of the
seventh run (`runs/pnr-full-seventh.md`):

* `bbbd197`, the design of `69197df`. Since the seventh run the checker's
  output valid has a copy per group of loads, the framer's descriptor queue
  is flip-flops with a kept write enable per 16-bit slice, the framer's
  snapshot compare ends at a flip-flop, the controller's slot decision is
  three LUT levels from a registered decision, and the controller and the
  FIFOs' read sides have a reset copy per register group.
* `d046c42`, the same with the link decoder's window flags and one-hot item
  state (decoder alone 177.8 MHz out of context against 133.3).

## Result

Every seed of both commits routes, in 45 to 91 router2 iterations. Hold,
crossings and the controlled start pass on all eight routed designs.

| Clock | Target (MHz) | Seventh run | `bbbd197` seeds 1 / 2 / 3 / 4 | `d046c42` seeds 1 / 2 / 3 / 4 |
|---|---|---|---|---|
| Word, left | 100 | 95.9 to 101.5 | 108.5 / 102.2 / 100.8 / 102.6 | 105.5 / 90.5 / 101.4 / 102.7 |
| Word, right | 100 | 94.0 to 103.8 | 93.9 / 87.0 / 89.1 / 101.6 | 95.1 / 97.3 / 91.0 / 100.7 |
| Merge | 75 | 78.8 to 86.4 | 80.3 / 82.0 / 78.1 / 84.3 | 82.0 / 83.2 / 83.5 / 76.4 |
| SRAM | 125 | 92.9 to 110.6 | 116.2 / 108.4 / 114.3 / 110.5 | 106.3 / 113.2 / 112.3 / 112.3 |
| Bridge | 100 | 102.1 to 128.8 | 122.5 / 103.5 / 119.8 / 120.4 | 100.1 / 123.6 / 124.9 / 122.6 |
| Command | 50 | 61.0 to 69.1 | 69.5 / 65.5 / 65.2 / 66.7 | 63.9 / 67.2 / 64.4 / 68.1 |

`bbbd197` packs into 57,069 `TRELLIS_COMB` (68.2 %) and 52,028 flip-flops,
`d046c42` into 56,384 (67.4 %) and 51,548. The SRAM clock misses on every
seed, and the right word clock on three seeds of each commit. Seed 4 of
`bbbd197` misses only the SRAM clock. The start pins lie within 1.224 to
3.290 ns of each other against 5 ns (margin 1.710 ns on seed 1 of
`bbbd197`, 2.793 ns or more on the others). Hold passes with 0.383 ns.

![placement of seed 1 of bbbd197, coloured by floorplan region](img/pnr-full-eighth-seed1.png)

## Critical paths

| Clock | Commit, seed | Worst path | Setup report (ns) |
|---|---|---|---|
| SRAM | `bbbd197` 1 | The framer's `discarded` count through a 6.1 ns route into the subtraction of `discarded_after_status` | -1.234 |
| SRAM | `bbbd197` 2 | The framer's `block_end` through a 6.1 ns route to its status port's request logic, then a 31-load carry output | -1.381 |
| SRAM | both, every seed | The controller's `fill` through a 5.8 ns route into `plan_keep` and `drop_next` | -0.04 to -0.99 |
| Word, right | `bbbd197` 2 | The link FIFO's registered `full_next` through eleven LUT levels of the decoder's write control | -1.651 |
| Word, right | `d046c42` 3 | The decoder's `word0` through a 5.0 ns route into the extension's `difference` carry chain, then two LUTs | -1.613 |
| Word, left | `d046c42` 2 | The same decoder paths on the left side | -1.475 |

The setup report takes the fabric flip-flop setup time from the database
(`doc/timing.rst`), so it shows a few merge-tree endpoints at -0.3 to
-0.8 ns where nextpnr, which takes 0 ps, meets 75 MHz.

The placement puts the framer's and the controller's status ports, and the
controller's `fill` register, at rows 5 to 25 beside the register hub and
the register crossings, while the rest of the framer and controller sits at
rows 82 to 93 above the SRAM pins (median positions of the routed cells on
seed 1). The status ports have a 32-bit bus to the crossings and a few
signals to their own unit, so the placer pulls them to the top, and every
signal between a port and its unit crosses the die inside one SRAM cycle.

## What follows

Register every signal between the SRAM-side units and their status ports at
both ends, so that the crossing of the die is a route between two
flip-flops, and take the controller's `fill` compare from a copy beside the
decision logic. Cut the decoder's write-control depth on the word side: the
link FIFO's accept must reach the decoder as a registered flag, and the
extension's difference must start from registers next to its carry chain.
The decoder change of `d046c42` does not lift the word clocks on these
seeds.
