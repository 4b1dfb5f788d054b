# Seventeenth full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` and
`make signoff-seeds` on a clean clone of commit `e1b8cae`, the sixteenth
run's design (`b29aefb`) with the link decoder's extension chain ending in
flip-flops (`difference_late`) and the word classes registered a stage ahead
of the decisions (`runs/decoder-area.md`, last section). Each word is now
decided in the fifth cycle after `word_valid` instead of the third.

## Result

Every seed routes, in 75 to 125 router2 iterations, at 68.4 % of the logic
cells (57,235 `TRELLIS_COMB`, 56,024 flip-flops). No seed meets every clock.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Word, left | 100 | 111.9 | 106.2 | 92.8 | 98.9 |
| Word, right | 100 | 88.8 | 106.1 | 98.8 | 92.0 |
| Merge | 75 | 81.8 | 69.7 | 78.2 | 80.0 |
| SRAM | 125 | 132.3 | 108.3 | 133.0 | 120.8 |
| Bridge | 100 | 113.7 | 116.6 | 106.0 | 118.8 |
| Command | 50 | 68.6 | 65.2 | 57.3 | 68.3 |

`make signoff-seeds` passes on every seed (hold 0.383 ns, 2,306 crossing
paths within their limits, start pins within 1.463 to 3.894 ns).

![placement of seed 1, coloured by floorplan region](img/pnr-full-seventeenth-seed1.png)

## Critical paths

No worst path lies inside the decoder's extension chain or classification
any more, but the word clocks are no better taken over the four seeds: the
misses moved to other single long routes of the link sides.

* Word right, seed 1: the receiver side's phase counter (`cycle`) into the
  eye memory write data, 11.26 ns with 1.08 ns of logic.
* Word left, seed 3: a decoder's acknowledge terms into the epoch logic,
  10.77 ns. Word right, seed 3: `full_retrain` into the enable of the
  sample-point choice, 10.13 ns with 0.88 ns of logic.
* Word, seed 4: the decoder's entry into the FIFO stage register's LSR and
  the link FIFO's full logic, 10.11 and 10.87 ns.
* SRAM, seeds 2 and 4: the burst pop copy into the burst FIFO's control copy
  (9.23 ns, mostly one route across 57 columns) and `fetched_valid` into
  `group_room_next`.
* Merge, seed 2: the root's `last_key` into its own LSR, 14.34 ns.

## What follows

The decoder's decision stage and its paths to and from the link FIFO, and
the side-wide routes of the receiver side and the time copies, each get
their own registers.
