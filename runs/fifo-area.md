# Asynchronous FIFO area

## Result

The asynchronous FIFO keeps its behaviour at every port, and a link FIFO as
the core instantiates it (2,048 x 36, `read_level` and `read_in_reset` left
open) drops from 302 to 280 flip-flops with the same LUT4 and CCU2C count.
The full core loses 740 flip-flops, 704 of them in the 32 link FIFOs.

| Figure | Before | After |
|---|---|---|
| Link FIFO as instantiated, LUT4 | 128 | 128 |
| Link FIFO as instantiated, CCU2C | 24 | 24 |
| Link FIFO as instantiated, TRELLIS_FF | 302 | 280 |
| Link FIFO as instantiated, LUT positions | 176 | 176 |
| `async_fifo` default (2,048 x 36), LUT4 / CCU2C / TRELLIS_FF | 150 / 36 / 366 | 144 / 36 / 342 |
| Burst FIFO (4,096 x 72), LUT4 / CCU2C / TRELLIS_FF | 280 / 42 / 578 | 279 / 42 / 552 |
| Side FIFO (16 x 61), LUT4 / CCU2C / DPR16X4 / TRELLIS_FF | 120 / 18 / 16 / 436 | 120 / 18 / 16 / 426 |
| Full design (`make synth`), LUT4 | 41,968 | 41,877 |
| Full design, CCU2C / DPR16X4 | 6,579 / 156 | 6,579 / 156 |
| Full design, TRELLIS_FF | 57,913 | 57,173 |
| Full design, LUT positions | 56,062 | 55,971 |

The unit figures come from yosys 0.69 with `read_slang -D SYNTHESIS` and
`synth_ecp5 -nowidelut`, read as in `make ooc`. LUT positions count a LUT4
as one, a CCU2C as two and a TRELLIS_DPR16X4 as six. The 91 LUT4 of the full
design are within the spread of abc's mapping, and the link FIFO alone
shows no LUT change.

## Changes

The memory is now addressed by the binary top bit of the pointer and the Gray
bits below it. Each address still holds exactly one entry, and both ports use
the same map. `write_gray` is loaded from the write pointer in the same cycle
as the staged address was, so it now serves as the staged address below its
top bit. On the read side `read_gray` addresses the memory and only the top
bit of the binary read pointer is kept. The read level takes its count from
`read_pointer_ahead`, which is the read pointer plus one. This saves ten
flip-flops on each side of a link FIFO and adds no logic between a register
and a memory port.

`write_rst`, `write_in_reset` and `read_in_reset` are now copies of the second
synchronizer stage, as the read side's reset copies already were, in place of
separate three-stage synchronizers. Every copy still leaves reset on the third
edge after the reset input falls, and the in-reset flags are still registers
of their own. This saves two flip-flops on the write side of every FIFO and
two on the read side where `read_in_reset` is used.

## Timing

`make ooc UNIT=async_fifo UNIT_MHZ=125` (166.7 MHz target) gives these
figures. Seeds 1 to 11 were run with the same nextpnr command and `--seed`,
which `make ooc` does not pass.

| Seed | Before, write / read (MHz) | After, write / read (MHz) |
|---|---|---|
| Default (`make ooc`) | 259.4 / 248.3 | 261.2 / 232.8 |
| 1 | 250.7 / 221.5 | 255.7 / 225.3 |
| 2 | 268.3 / 232.3 | 261.1 / 250.9 |
| 3 | 256.5 / 235.7 | 258.5 / 233.9 |
| 4 | 264.4 / 241.6 | 252.0 / 234.5 |
| Default and seeds 1 to 11, mean | 262.9 / 236.4 | 256.2 / 237.1 |
| Default and seeds 1 to 11, lowest | 242.4 / 215.6 | 243.7 / 219.7 |

The worst paths have the same logic as before. On the write side it is the
pointer through the level carry chain and the select into `write_level`, and
on the read side the synchronized write pointer through three compare LUTs
and `fetch_ready_cut` into `fetch_ready`. The differences between the runs
are in routing. The write side's mean is 6.7 MHz lower, while its lowest seed
is 1.3 MHz higher, and every seed keeps at least 46 % over the target.

## Checks

| Check | Result |
|---|---|
| `make lint` | passed |
| `make unit-readout` | 10 scenarios passed, planted runs failed as required |
| `make unit-test` | 70 passed, 0 failed |
| `make tb-short TB_JOBS=3` | 34 passed, 0 failed, planted faults caught |
| `make netlist-model-check` | 2,048 x 36 and 4,096 x 72 netlists match the RTL, 0 mismatches |
| `make kept-copies` | PASS, 247 FIFO reset copies and 68 full flags kept |
| `make signoff-selftest` | PASS, the FIFO's pointers in `crossing_case` are Gray pointer crossings |
| `make docs-check` | 7 passed, 0 failed |
| `make fourstate` | PASS, planted fault caught |

The full design was not placed and routed, so the routed crossing check did
not run on the link FIFOs themselves.

## Gray addressing taken back

The memory address from the Gray pointers was taken back after the
twenty-ninth full run (`runs/pnr-full-twenty-ninth.md`). There the burst
FIFO's read Gray register, which now drove the addresses of its 16 block
RAMs as well as the empty compare, was placed among the block RAMs, and the
worst SRAM-clock path of seed 2 ran from it through the compare with 6.6 ns
of routing. The memories are addressed from the binary pointers again, and
the shared reset synchronizers stay. Of the savings above, the ten
flip-flops on each side of every FIFO return, so the link FIFOs keep 2 of
their 22 saved flip-flops each and the burst and side FIFOs their reset
savings.
