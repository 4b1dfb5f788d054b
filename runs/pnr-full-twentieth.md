# Twentieth full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` and
`make signoff-seeds` on a clean clone of commit `8ccef0d`, the nineteenth
run's design (`506da28`) with the decoder's decision stage flattened:

* `up` and `ack_pending` come from three groups of down reasons, and the
  error limit is folded into the deciding flags a cycle early, with a
  simulation assertion.
* The time-high compare (`high_differs`) is a register loaded from the next
  item time and time high, with a simulation assertion against the compare
  it replaces, so the compare is out of the FIFO's write data path.

The lockstep harness (`tests/unit/decoder/lockstep/run.sh`) ran the new
decoder against `95423e9` in 40 runs of 2 million and 12 of 30 million
cycles with no difference, and caught a planted fault in 13 of 13 runs.

## Result

Every seed routes, in 57 to 118 router2 iterations, at 68.6 % of the logic
cells (57,410 `TRELLIS_COMB`, 56,340 flip-flops). Seeds 2 and 4 meet every
clock, the first commit on which two seeds do, but the committed seed 1
misses the left word clock, so `make pnr-seeds` fails.

```
pnr-seeds: seed 1: summary: FAIL: clk_word_left
pnr-seeds: seed 2: summary: every timed clock meets its target; closure NOT shown, unchecked: clk_edge_bank7, clk_edge_bank6, clk_edge_bank2, clk_edge_bank3, hold
pnr-seeds: seed 3: summary: FAIL: clk_word_right, clk_merge, clk_sram
pnr-seeds: seed 4: summary: every timed clock meets its target; closure NOT shown, unchecked: clk_edge_bank7, clk_edge_bank6, clk_edge_bank2, clk_edge_bank3, hold
pnr-seeds: FAIL: committed seed 1 does not meet timing
```

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Word, left | 100 | 96.9 | 104.6 | 101.4 | 108.8 |
| Word, right | 100 | 100.4 | 104.8 | 90.4 | 100.6 |
| Merge | 75 | 84.1 | 81.2 | 73.1 | 83.7 |
| SRAM | 125 | 134.4 | 134.1 | 117.5 | 131.4 |
| Bridge | 100 | 117.2 | 119.0 | 104.3 | 114.3 |
| Command | 50 | 68.2 | 61.0 | 63.8 | 65.2 |

`make signoff-seeds` passes on every seed: hold with 0.383 ns, every crossing
within its limit and none unclassified, start pins within 1.140 to 1.463 ns.
The setup report of seed 2 has no endpoint with negative slack.

![placement of seed 2, coloured by floorplan region](img/pnr-full-twentieth-seed2.png)

## Critical paths

* Word left, seed 1 (96.9 MHz): a link's sample from its I/O cell through the
  receiver's step logic into the side's `all_ready_next`, 10.32 ns.
* Word right, seed 3: the link FIFO's full logic into the stage register's
  reset input, 11.06 ns. Merge, seed 3: leaf 7 into node 19, 13.67 ns.
  SRAM, seed 3: the controller's source count, 8.51 ns.

## What follows

The same as after the nineteenth run: bind the link FIFOs' block RAMs to
their sides, and give the link FIFOs an input register.
