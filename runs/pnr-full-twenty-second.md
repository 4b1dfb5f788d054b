# Twenty-second full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` and
`make signoff-seeds` on a clean clone of commit `36ad79c`, the twentieth
run's design (`8ccef0d`) with an input register in every link FIFO's write
path (`INPUT_STAGE`): the write goes into registers meant to sit beside the
decoder, then into the stage register beside the block RAM, and the Gray
pointer follows the memory write a cycle later. `make tb-short` (28 of 28)
and `make unit-test` (63 of 63) passed on the change. The floorplan is in tag
mode, as committed.

## Result

Seeds 1, 2 and 4 route at 68.7 % of the logic cells (57,450 `TRELLIS_COMB`,
58,260 flip-flops); seed 3 did not route within the 55-minute limit
(8,161 overused wires after 86 router2 iterations, still rising). No seed
meets every clock.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Word, left | 100 | 84.8 | 90.7 | not routed | 99.6 |
| Word, right | 100 | 93.8 | 100.7 | not routed | 95.5 |
| Merge | 75 | 82.0 | 79.9 | not routed | 76.3 |
| SRAM | 125 | 112.0 | 123.2 | not routed | 131.3 |
| Bridge | 100 | 103.7 | 112.2 | not routed | 101.7 |
| Command | 50 | 61.5 | 60.7 | not routed | 63.8 |

![placement of seed 1, coloured by floorplan region](img/pnr-full-twenty-second-seed1.png)

## Critical paths

The input register did not stay beside the decoder. On seed 1 yosys mapped
the entry's zero condition onto the LSR inputs of the new register instead
of the stage register, and the placer put it beside the block RAM, so the
worst left word path is the FIFO's full logic into `input_data`'s LSR,
11.80 ns with 1.23 ns of logic. The other misses are the decoder's new
`high_differs` input (10.66 ns), a receiver's `word_valid` into the
decoder's chain operands (10.04 ns) and the framer on the SRAM side.

## What follows

The input register is taken back with the other trials, and the RTL returns
to that of `95423e9` (`runs/pnr-full-twenty-third.md`).
