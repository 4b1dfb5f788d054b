# Fifteenth full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` and
`make signoff-seeds` on a clean clone of commit `51cc7ee`. It is the design
of the fourteenth run (`bbe205c`) with three SRAM-clock changes aimed at the
paths that missed on seeds 3 and 4 there:

* The register crossing's time-out compare is registered a cycle ahead
  (`answer_late`), with a simulation check that it always equals the compare.
* The SRAM controller's match, side go and every registered decision copy are
  LUT4 cells of their own (`logic_cut`), because abc had folded the kept terms
  into chains of four to six LUTs.
* The open mark's loss registers both saturated sums and the choice between
  them, instead of a choice in front of the 33-bit adder.

## Result

Every seed routes, in 62 to 112 router2 iterations, at 68.5 % of the logic
cells (57,305 `TRELLIS_COMB`, 54,456 flip-flops). No seed meets every clock.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Word, left | 100 | 106.7 | 95.4 | 90.4 | 105.2 |
| Word, right | 100 | 98.1 | 104.0 | 106.0 | 100.8 |
| Merge | 75 | 78.2 | 80.8 | 74.1 | 88.8 |
| SRAM | 125 | 123.5 | 123.6 | 134.1 | 124.8 |
| Bridge | 100 | 111.9 | 122.7 | 111.0 | 113.6 |
| Command | 50 | 60.0 | 59.5 | 60.5 | 62.4 |

Fourteenth run (`bbe205c`) for comparison: SRAM 132.7, 125.4, 121.2 and
119.7 MHz, word right 105.2, 98.6, 100.6 and 91.7 MHz.

Hold passes on every seed with 0.383 ns, and the start pins lie within 1.262
to 1.739 ns of each other. The crossing check fails on seed 2:

```
  start reset         10.268    10.000  core.deserializer_start.deserializer_reset_TRELLIS_FF_Q.Q -> core.link_side[1].receivers.receivers[13]...LSR  FAIL
crossings: FAIL: 0 unclassified, 3 over their limit
```

![placement of seed 1, coloured by floorplan region](img/pnr-full-fifteenth-seed1.png)

## Critical paths

None of the old SRAM paths is the worst any more. The new worst SRAM paths are:

* Seed 1: the burst FIFO's read reset into the reset of its write pointer
  synchronizer, 7.28 ns of routing.
* Seed 2: the burst pop copy (`pop_term[1]`) at column 28 into the burst
  FIFO's control copy at column 85, 3.46 ns, then 3.20 ns into `read_empty`.
* Seed 4: `advance` in the burst FIFO's read side through six LUTs into
  `fetch_ready`. abc had put `advance` at the head of the pointer compare
  tree.

The word clocks miss in the decoder's link state (`ack_pending` into `up`,
seed 3), from a decoder output into its receiver's restart logic (seed 1), in
the left time copy (`target_data` into the `epoch_silent` enable, seed 2) and
in the receiver side's phase counter into the eye memory write data. The
merge clock misses on seed 3 in leaf 29 at the bottom edge, with a 5.17 ns
route between neighbouring tiles.

## What follows

The fetch_ready select becomes a LUT of its own in every FIFO, each side gets
its own copy of the deserializer reset, and the decoder's retrain request is
registered at the receiver.
