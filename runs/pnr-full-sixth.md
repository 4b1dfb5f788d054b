# Sixth full place and route

## What was run

`make synth` and `make pnr-seeds`, then `make setup-report SEED=n` for every
seed and `make signoff-seeds`, on a clean clone of commit `750a50a`. The flow
is that of the release candidate `718a459` (`--placer static --router router2`, regions tagged
and not bound).

The reports of the candidate's release run (`runs/release-1.0-candidate.md`) were read with the new setup report
(`scripts/signoff/setup_report.py`) first. It times every register input and
showed 1,550 failing endpoints in 38 unit pairs on seed 3, where nextpnr
names one path a clock. Four units were reworked against those groups before
this run:

- The merge nodes below the root make one compare and forward every record,
  and only the root drops a late record (`runs/merge-area.md`).
- The asynchronous FIFO converts Gray pointers in one XOR level per bit,
  registers the converted pointer before the write level, and moves its read
  pipeline on a registered decision. The link FIFO shrank by a third.
- The SRAM controller registers every input from the FIFOs and decides each
  slot a cycle ahead.
- The word side registers ticks, epoch flags and controls per decoder and per
  group of four links, and the decoder compares each half word a cycle
  ahead.

## Result

Every seed routes, in 59 to 91 router2 iterations, at 66.8 % of the logic
cells (55,908 `TRELLIS_COMB`, 50,282 flip-flops) against 77.0 % in the
release run. Synthesis counts 39,742 LUT4 and 6,173 CCU2C against 43,607 and
8,248.

```
pnr-seeds: seed 1: summary: FAIL: clk_word_left, clk_word_right, clk_sram
pnr-seeds: seed 2: summary: FAIL: clk_word_left, clk_word_right, clk_sram
pnr-seeds: seed 3: summary: FAIL: clk_word_left, clk_word_right, clk_sram
pnr-seeds: seed 4: summary: FAIL: clk_word_left, clk_word_right, clk_sram
signoff-seeds: committed seed and 3 of the other seeds pass sign-off
```

| Clock | Target (MHz) | Release, seeds 3 / 4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| Word, left | 100 | 83.9 / 86.0 | 86.4 | 80.8 | 84.7 | 84.3 |
| Word, right | 100 | 86.5 / 83.3 | 72.0 | 85.3 | 81.3 | 88.2 |
| Merge | 75 | 81.4 / 74.1 | 78.9 | 75.9 | 78.7 | 82.1 |
| SRAM | 125 | 77.5 / 77.6 | 106.5 | 91.8 | 111.0 | 86.7 |
| Bridge | 100 | 117.5 / 116.4 | 110.8 | 104.9 | 107.8 | 124.7 |
| Command | 50 | 65.4 / 67.0 | 68.1 | 66.0 | 70.2 | 67.6 |

The merge, bridge and command clocks meet their targets on every seed. The
routed checks pass on all four seeds: hold with 0.383 ns, no crossing over
its limit or unclassified among 2,340 paths, and the start pins within 1.000
to 1.326 ns of each other against 5 ns.

![placement of seed 1, coloured by floorplan region](img/pnr-full-sixth-seed1.png)

## Critical paths

| Clock | Seed | Worst path | Logic / routing (ns) |
|---|---|---|---|
| Word, right | 1, 2, 3 | The side's synchronized reset (9,733 loads) into the reset of a link FIFO, decoder or receiver register | 0.82 / 10.90 to 13.07 |
| Word, left and right | 1, 3, 4 | The counters' request index into the peak scanner's read logic | 2.12 / 9.21 to 9.74 |
| SRAM | 1, 2, 4 | The ECC checker's output valid (fan-out 34) into the framer's descriptor writes | 1.29 to 1.41 / 8.09 to 10.12 |
| SRAM | 3 | The controller's fill count into its read decision | 1.29 / 7.71 |
| Merge | 3, 4 | The burst writer's synchronized absent flag into its drop logic | 1.29 / 10.89 to 11.41 |
| Command | 1 to 4 | The SYNC and board decode into the training register | 2.75 to 3.16 / 11.08 to 12.39 |

The setup reports add, below zero: on the word side the register-bus request
into the receivers', counters' and peaks' read logic, and decoder paths of up
to nine LUT levels; on the SRAM side the controller's slot decision (seven
LUT levels, -2.05 ns on seed 4), the side FIFO's read-side reset (35 loads,
8.7 ns of routing), a framer buffer RAM read without its output register,
and framer-internal paths. The placement picture shows the readout units split
between the upper middle and the bottom right of the die, while the SRAM data
pins sit on both side edges (18 on bank 6, 18 on bank 3) between rows 56 and
92.

## What follows

A reset tree for each word side (a kept register per group of four links,
released on the same edge), registered two-level read multiplexers for the
counters, peaks and receivers, a copy of the checker's output valid for each
group of its loads, the framer buffer RAM read through its output register,
and a controller decision of at most three LUT levels.
