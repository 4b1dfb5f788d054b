# Ninth full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` for every seed and
`make signoff-seeds` on a clean clone of commit `dbbbc83`, with the flow of
the eighth run (`runs/pnr-full-eighth.md`). `make test` passed on the same
commit (17 of 17).

Since the eighth run (`bbbd197`), the commit has the decoder change of
`d046c42` and these changes:

* The decoder registers `link_ready` and `epoch_valid` itself and folds
  them into the flags of its up, acknowledge and down decisions (decoder
  alone 187.3 MHz out of context against 133.3).
* The link counters add the four group sums into a register of their own
  (unit alone 190.2 MHz instead of 147.5).
* The framer takes the reference loss through two registers, clamps the
  discard count on the borrow of one subtraction, and the controller keeps
  its full flag in a register of its own. The status ports pass their clear
  strobes through one more register per counter and answer a cycle later.
  The SRAM I/O copies the data enable once per six data pins.

## Result

Every seed routes, in 61 to 94 router2 iterations, at 67.3 % of the logic
cells (56,301 `TRELLIS_COMB`). Hold passes with 0.383 ns, no crossing is over
its limit or unclassified, and the start pins lie within 1.215 to 2.591 ns of
each other against 5 ns.

| Clock | Target (MHz) | Eighth run, `bbbd197` | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| Word, left | 100 | 100.8 to 108.5 | 101.2 | 94.8 | 92.3 | 106.8 |
| Word, right | 100 | 87.0 to 101.6 | 102.6 | 96.5 | 92.9 | 92.4 |
| Merge | 75 | 78.1 to 84.3 | 80.1 | 82.3 | 81.7 | 75.8 |
| SRAM | 125 | 108.4 to 116.2 | 115.5 | 98.1 | 88.5 | 120.3 |
| Bridge | 100 | 103.5 to 122.5 | 93.3 | 118.8 | 103.5 | 109.7 |
| Command | 50 | 65.2 to 69.5 | 58.0 | 64.5 | 64.8 | 64.0 |

Both word clocks meet 100 MHz on seed 1 for the first time, and the SRAM
clock reaches 120.3 MHz on seed 4. The spread between seeds is larger than
any gain: the SRAM clock ranges over 32 MHz and the bridge clock misses on
seed 1 only.

![placement of seed 1, coloured by floorplan region](img/pnr-full-ninth-seed1.png)

## Critical paths

| Clock | Seed | Worst path | Setup report (ns) |
|---|---|---|---|
| SRAM | 3 | The controller's reset copy `rst_slot` (212 loads) through a 10.5 ns route into the reset of `open_loss` | -3.452 |
| SRAM | 2 | The framer's `make_block` (134 loads) through a 4.1 ns route and six LUT levels into `nothing_waiting` | -2.352 |
| SRAM | 1 | The controller's `take_armed` through a 3.4 ns route into the burst FIFO's bank select and `next_held` | -0.820 |
| Word, left and right | 2, 3 | The decoder's `word0` through a 3.7 to 4.1 ns route into the extension's `difference` carry chain, then a 3.3 ns route | -1.079 to -1.399 |
| Bridge | 1 | `rxf_n` from its input register through five LUT levels (`advance` with 38 loads, `head_last` with 139) into the prefetch buffer's enable | -0.635 |

## What follows

The worst SRAM paths now start at registers with a hundred or more loads
(a reset copy, the framer's block decision), so those need copies by load
group, and the controller's reset copies must not reach registers that need
no reset. The decoder's `word0` must feed the extension's subtraction from a
copy of its own beside the carry chain. The bridge's advance decision must
not depend on the flag input in the same cycle as its 139-load select.
