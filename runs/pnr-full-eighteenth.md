# Eighteenth full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` and
`make signoff-seeds` on a clean clone of commit `95423e9`. It is the
seventeenth run's design (`e1b8cae`) with three more changes:

* Each link side takes the deserializer reset from a copy of its own in the
  command domain (`link_side[s].phase_reset`), and the crossing check takes
  these copies as start-reset launches.
* The receiver takes the decoder's retrain request through a register of its
  own before the restart logic.
* `PNR_PLACER` stays `static`.

## Result

Every seed routes, in 79 to 91 router2 iterations, at 68.3 % of the logic
cells (57,159 `TRELLIS_COMB`, 56,058 flip-flops). Seed 1 meets every clock,
with more margin on the SRAM and bridge clocks than seed 1 of the fourteenth
run (`bbe205c`). Seeds 2 to 4 miss the right word clock, and seeds 3 and 4 the
merge clock.

```
pnr-seeds: seed 1: summary: every timed clock meets its target; closure NOT shown, unchecked: clk_edge_bank7, clk_edge_bank6, clk_edge_bank2, clk_edge_bank3, hold
pnr-seeds: seed 2: summary: FAIL: clk_word_right
pnr-seeds: seed 3: summary: FAIL: clk_word_right, clk_merge
pnr-seeds: seed 4: summary: FAIL: clk_word_right, clk_merge, clk_bridge
```

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 1 of `bbe205c` |
|---|---|---|---|---|---|---|
| Word, left | 100 | 103.3 | 106.7 | 106.5 | 106.5 | 104.0 |
| Word, right | 100 | 108.0 | 96.8 | 89.5 | 96.4 | 105.2 |
| Merge | 75 | 81.3 | 78.8 | 72.0 | 74.3 | 85.4 |
| SRAM | 125 | 139.0 | 126.1 | 127.2 | 135.2 | 132.7 |
| Bridge | 100 | 123.2 | 117.7 | 111.2 | 88.9 | 115.5 |
| Command | 50 | 63.7 | 69.1 | 65.3 | 64.4 | 63.4 |

`make signoff-seeds` passes on every seed: hold with 0.383 ns, 2,306 crossing
paths and 70 Gray pointers within their limits, none unclassified, and the
start pins within 1.247 to 2.838 ns of each other against 5 ns. The setup
report, which takes the flip-flop setup times from the timing database and is
stricter than nextpnr, finds 1, 6, 25 and 7 endpoints with negative slack;
the one of seed 1 is in the merge root, at -0.033 ns.

![placement of seed 1, coloured by floorplan region](img/pnr-full-eighteenth-seed1.png)

## Critical paths

* Word right, seed 3 (89.5 MHz): the decoder's entry into the link FIFO's
  write data and stage register, 11.18 ns. Seed 4: `item_time` into the LSR
  of the FIFO's stage register, 10.37 ns. Seed 2: the side's phase counter
  into the eye memory write address, 10.32 ns with 1.29 ns of logic.
* Merge, seeds 3 and 4: the root's `last_key` and a node's `head` into the
  epoch release enable and the next node's `head`, 13.46 to 13.88 ns, with
  single routes of 4 to 5 ns.
* Bridge, seed 4 (88.9 MHz): `bridge_data_out` into the transmit word
  multiplexer, 11.25 ns over six LUT levels.

## What follows

The decoder's decision stage and FIFO handshake, and the receiver side's and
time copies' side-wide routes, get registers of their own in the next run.
