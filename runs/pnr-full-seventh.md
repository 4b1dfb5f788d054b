# Seventh full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` for every seed and
`make signoff-seeds` on a clean clone of commit `661a7aa`, with the flow of
the sixth run (`runs/pnr-full-sixth.md`).

Since the sixth run, each word side has a reset tree (14 kept registers a
side, one per group of four links and one per shared unit, released on the
same edge), the receivers' status read and the counters' epoch read go
through a register per group of four, the link FIFO's write level is chosen
from registered candidates, so the decoder's write enable only selects, and
the merge root holds for a cycle after it pushes a key below the floor.

## Result

Every seed routes, in 44 to 75 router2 iterations, at 68.4 % of the logic
cells (57,246 `TRELLIS_COMB`, 51,587 flip-flops).

```
pnr-seeds: seed 1: summary: FAIL: clk_word_left, clk_sram
pnr-seeds: seed 2: summary: FAIL: clk_word_left, clk_sram
pnr-seeds: seed 3: summary: FAIL: clk_word_left, clk_word_right, clk_sram
pnr-seeds: seed 4: summary: FAIL: clk_sram
signoff-seeds: committed seed and 3 of the other seeds pass sign-off
```

| Clock | Target (MHz) | Sixth run, seeds 1 to 4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| Word, left | 100 | 80.8 to 86.4 | 95.9 | 99.0 | 99.0 | 101.5 |
| Word, right | 100 | 72.0 to 88.2 | 100.6 | 101.2 | 94.0 | 103.8 |
| Merge | 75 | 75.9 to 82.1 | 78.9 | 78.8 | 85.2 | 86.4 |
| SRAM | 125 | 86.7 to 111.0 | 103.1 | 92.9 | 100.2 | 110.6 |
| Bridge | 100 | 104.9 to 124.7 | 128.8 | 108.4 | 102.1 | 112.2 |
| Command | 50 | 66.0 to 70.2 | 61.0 | 65.3 | 69.1 | 62.0 |

Both word clocks meet 100 MHz on seed 4 and the right word clock on seeds 1
and 2. Hold passes with 0.383 ns on every seed, no crossing is over its limit
or unclassified, and the start pins lie within 1.109 to 1.289 ns of each
other against 5 ns.

![placement of seed 1, coloured by floorplan region](img/pnr-full-seventh-seed1.png)

## Critical paths

| Clock | Seed | Worst path | Logic / routing (ns) |
|---|---|---|---|
| Word, left | 1, 2, 3 | Decoder paths of five to six LUT levels into `item_state` and the control-entry write, from `take_item`, `link_ready` or `ack_pending` | 2.12 to 2.54 / 7.56 to 8.31 |
| Word, right | 3 | The right time copy's epoch flag through the decoder's take decision into `item_state` | 1.92 / 8.72 |
| SRAM | 1, 4 | The controller's reset copy into the clock enables of its slot registers | 0.82 / 8.22 to 8.89 |
| SRAM | 2, 3 | The framer's snapshot compare (`snap_waiting`, `snap_mark_ahead`) through five LUT levels into `available` | 2.33 / 7.65 to 8.44 |
| Merge | 1, 3, 4 | The burst writer's side-write and absent flags into its status port request | 1.29 to 1.71 / 10.28 to 10.96 |
| Command | 1 to 4 | The SYNC decode into the training register | 2.75 to 3.16 / 11.30 to 13.43 |

The setup reports put the remaining word-clock endpoints in the decoders
(up to -0.59 ns over 50 endpoints on seed 1), one group-sum path of the
counters (-1.00 ns on seed 3) and the time copy into a decoder (-0.80 ns).
The SRAM clock still fails in the framer's own logic (-2.93 ns on seed 2),
the checker's output into the descriptor writes (-2.63 ns), the controller's
slot decision (-1.86 ns) and the framer buffer RAM read (-1.50 ns).

## What follows

The decoder's decisions cut to four LUT levels, and on the SRAM side the
checker's output valid copied per group of loads, the framer's buffer RAM
read through its output register, the framer's snapshot compares and the
controller's decision registered a cycle ahead, and reset copies that do not
reach clock enables.
