# Sixteenth full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` and
`make signoff-seeds` on two clean clones of commit `b29aefb`, side by side.
The design is that of the fifteenth run (`51cc7ee`) with the select in front
of every FIFO's `fetch_ready` a LUT of its own, so that `advance` stays at the
last LUT level. The placer is now the flow variable `PNR_PLACER`:

* the committed flow, `PNR_PLACER=static`;
* a trial with `PNR_PLACER=heap`, the default placer of nextpnr-ecp5.

## Result

With the static placer every seed routes, in 62 to 102 router2 iterations, at
68.2 % of the logic cells (57,076 `TRELLIS_COMB`, 54,456 flip-flops). The SRAM
clock meets its target on all four seeds for the first time, by 10 to 16 %.
No seed meets every clock.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Word, left | 100 | 98.1 | 112.1 | 106.7 | 102.2 |
| Word, right | 100 | 96.9 | 105.8 | 90.8 | 92.5 |
| Merge | 75 | 68.5 | 65.3 | 78.8 | 81.4 |
| SRAM | 125 | 138.2 | 141.6 | 144.4 | 138.8 |
| Bridge | 100 | 101.7 | 118.4 | 109.6 | 120.1 |
| Command | 50 | 67.9 | 61.4 | 69.5 | 66.8 |

`make signoff-seeds` passes on every seed (hold 0.383 ns, 2,306 crossing
paths within their limits, start pins within 1.074 to 2.999 ns).

With the heap placer no seed gets past placement. Every seed stops after
about four minutes in the legaliser:

```
ERROR: Unable to find legal placement for cell 'core.bridge.pull_next_TRELLIS_FF_DI_Q_LUT4_D_3_Z_LUT4_D_Z_LUT4_C_Z_LUT4_Z_4' of type 'TRELLIS_COMB' after 10001 attempts
```

The flow keeps the static placer.

![placement of seed 1, coloured by floorplan region](img/pnr-full-sixteenth-seed1.png)

## Critical paths

* Merge, seeds 1 and 2: inside leaves 29 and 30, whose cells are spread along
  the bottom row from column 81 to 107, with single routes of 4.5 to 7.0 ns
  (for example `floor` into `head`, 15.30 ns with 1.96 ns of logic).
* Word, seeds 2 to 4: the decoder's entry into the link FIFO's stage
  register, where yosys maps a shared zero condition of `write_data` onto
  the flip-flops' LSR (9.38 to 10.81 ns), `up` into `down` inside the decoder,
  and the sample-point choice (`fetch_valid` into `run_center`, 11.01 ns,
  with a 3.19 ns route from column 105 to column 50).
* Word, seed 1: the decoder's `up` into its receiver's tap register, and the
  receiver side's register port (`operation_index` into `counter_value`).

## What follows

The decoder's pipelined extension chain and classification (next run), then
the decoder's decision stage and FIFO handshake and the side-wide routes of
the receiver side and the time copies.
