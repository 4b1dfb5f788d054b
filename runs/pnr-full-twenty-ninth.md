# Twenty-ninth full place and route

## What was run

`make synth`, `make pnr-seeds` and `make setup-report SEED=n` on a clean
clone of commit `528808d`. Its netlist is that of the twenty-eighth run with
five area cuts and two timing fixes:

| Change | Record |
|---|---|
| Link decoder flags and compares | `runs/decoder-area.md`, "Flag and compare trim" |
| Four-way selects of the receiver side in two LUTs per bit, narrower receiver counters | commits `6344d54` to `1eea5b5` |
| FIFO memory addressed from the Gray pointers, FIFO reset synchronizers shared | `runs/fifo-area.md` |
| One floor copy for the two leaves of each level 1 merge node, 32-bit node compare | `doc/spec/merge.rst` |
| A kept copy of the bridge reset for each bridge-domain unit | `doc/clock_reset_plan.rst` |
| The filter read-back RAM addressed from a link register of its own | commit `082fd17` |

The flow is that of the twenty-sixth run: static placer, router2 with
timing-driven rip-up, and the seed wrapper. The run started at 21:41 UTC.

| Figure | Twenty-eighth run (`c8da7d5`) | This run |
|---|---|---|
| LUT4 | 41,968 | 41,278 |
| CCU2C | 6,579 | 6,547 |
| TRELLIS_DPR16X4 | 156 | 156 |
| LUT positions | 56,062 | 55,308 |
| Flip-flops | 57,913 | 55,976 |
| Logic cells after packing | 59,200 (70.8 %) | 58,446 (69.9 %) |
| Flip-flops after packing | 57,668 (68.9 %) | 55,731 (66.6 %) |

## Results

Every seed was placed and routed, and every seed's rip-up reached a legal
routing, which no seed of the twenty-seventh run did. The rip-up then kept
9 to 75 failing arcs, so the wrapper's stall rules stopped each seed (at
iterations 159 to 230) and routed it again without rip-up, in 75 to 102
iterations. No seed meets every clock.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Word, left | 100 | 99.8 | 98.1 | 91.8 | 99.0 |
| Word, right | 100 | 88.0 | 86.2 | 100.4 | 85.0 |
| Merge | 75 | 72.3 | 78.4 | 80.1 | 76.8 |
| SRAM | 125 | 92.5 | 124.0 | 101.5 | 115.7 |
| Bridge | 100 | 73.7 | 97.2 | 93.4 | 100.5 |
| Command | 50 | 60.9 | 59.8 | 60.2 | 62.4 |
| Setup report, endpoints below 0 ns | | 132 | 67 | 66 | 35 |

## Causes

The worst word-clock path on seeds 1, 2 and 4 is one path of the filter unit.
The side's register request runs from the register split through the unit
decode and the crossing's request into `link_filters`, where it chooses the
next visit of the counter adder, seven LUT levels with 9.5 ns of routing:

```
     -1.929     16  clock_unit.divider_right.CDIVX: core.link_side[*].counters -> core.link_side[*].link[*]
     -1.754     16  clock_unit.divider_right.CDIVX: core.link_side[*].register_split -> core.link_side[*].link[*]
```

The worst SRAM-clock path of seed 2 starts at the burst FIFO's read Gray
pointer, which now also addresses the FIFO's 16 block RAMs and was placed
among them, 3.0 ns of routing away from the empty compare that it feeds
(8.07 ns in all). On seed 4 the same compare is reached from the
synchronized write pointer (8.64 ns). On seeds 1 and 3 the SRAM clock misses on the
controller's read request into the burst FIFO's read control copies (-2.0
to -3.0 ns, 3.6 ns and 4.1 to 4.5 ns routes). The bridge clock misses inside
the register crossings, from the abort flag through the answer check into
the clock enables of the 32 read-data registers (-3.57 ns on seed 1, with an
8.3 ns route to the enables). Seed 1 also misses the merge clock inside the
merge leaves (-1.10 ns, 88 endpoints).

## What follows

The thirtieth run takes the filter visit from the registered request, and
addresses the FIFO memories from the binary pointers again, as before
`abb2d47`.

## Trials on the way

Two shorter runs were made before this one and stopped outside the flow.
The heap placer (`make pnr-seeds PNR_PLACER=heap` on `fde04c0`) had not
finished the first iteration's legalisation on any seed after 35 minutes.
A merge of the decoder, receiver and FIFO cuts and the two fixes, without
the merge tree change (58,805 logic cells, 70.3 %), legalised seeds 1 and 2
and left seeds 3 and 4 legalising after 30 minutes, and the rip-up on
seeds 1 and 2 grew from 3,370 to 7,800 overused wires between iterations 41
and 47.

![placement of seed 4, coloured by floorplan region](img/pnr-full-twenty-ninth-seed4.png)
