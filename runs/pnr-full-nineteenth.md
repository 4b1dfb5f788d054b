# Nineteenth full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` and
`make signoff-seeds` on a clean clone of commit `506da28`, the eighteenth
run's design (`95423e9`) with the side-wide routes of the receiver side and
the time copies cut:

* The eye memory writes are gathered per group of four links before the side
  select, so the side's phase counter drives 4 loads instead of 106. A write
  lands one word clock cycle later.
* The sample-point choice registers the eye memory count before its zero
  test, which adds one cycle to each pass.
* The choice and the period calibration take kept copies of the full retrain
  flag.
* The receivers space their delay moves with a kept copy of the pulse
  outputs.
* The time copy compares against a kept copy of the epoch number and loads
  the next epoch on every transfer, so only 18 flip-flops sit behind the
  compare instead of 78.

Each copy has a simulation check that stops when it differs from what it
copies, and each was seen to fire on a planted fault.

## Result

Every seed routes, in 62 to 76 router2 iterations, at 68.3 % of the logic
cells (57,145 `TRELLIS_COMB`, 56,276 flip-flops). No seed meets every clock.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Word, left | 100 | 105.5 | 107.1 | 99.8 | 107.9 |
| Word, right | 100 | 72.8 | 97.5 | 104.2 | 87.9 |
| Merge | 75 | 81.4 | 89.6 | 84.0 | 77.7 |
| SRAM | 125 | 119.2 | 126.2 | 127.7 | 132.9 |
| Bridge | 100 | 109.3 | 113.9 | 113.5 | 117.7 |
| Command | 50 | 57.5 | 63.5 | 58.8 | 64.3 |

Hold passes on every seed and the start pins lie within 1.400 to 4.771 ns of
each other. The crossing check fails on seeds 2 and 4, each with one reset
assertion 0.07 ns over its one-period limit, from a link reset copy into a
link FIFO's reset synchronizer four links away:

```
  reset assertion     10.070    10.000  core.link_side[1].link[0].fifo.read_reset.rst_in_LUT4_Z_D_TRELLIS_FF_Q.Q -> core.link_side[1].link[5].fifo.write_reset_flag.stage_TRELLIS_FF_Q_1.LSR  FAIL
```

![placement of seed 1, coloured by floorplan region](img/pnr-full-nineteenth-seed1.png)

## Critical paths

Seed 1 loses the right word clock on one route: the decoder of link 18 lies
at column 102, row 7, and the stage register of its link FIFO's write port
beside its block RAM at column 8, row 93, so the decoder's entry reaches the
stage's reset input through a 8.96 ns route (13.74 ns in all). The static
placer puts the link FIFOs' block RAMs wherever sites are free, and the
stage registers follow them. On seeds 3 and 4 the same family (entry into
the stage register) and the sample-point choice's report pass
(`candidate_report`, 11.37 ns) are the worst.

## What follows

The link FIFOs' block RAMs are bound to their side's block RAM rows
(`FLOORPLAN_ONLY=left.bram,right.bram`), and the link FIFOs take each write
into an input register beside the decoder.
