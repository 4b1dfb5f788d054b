# Thirtieth full place and route

## What was run

`make synth`, `make pnr-seeds PNR_ROUTER_OPTIONS=`, `make setup-report
SEED=n` and `make signoff-seeds` on a clean clone of commit `6c310fd`. It
adds two fixes from the reports of the twenty-ninth run
(`runs/pnr-full-twenty-ninth.md`) to its netlist: the filter counters take
their visit from the registered request (`e66589e`, `4fa817c`), and the FIFO
memories are addressed from the binary pointers again (`6c310fd`). router2
ran without timing-driven rip-up, because on the twenty-ninth run the rip-up
stalled with failing arcs on every seed and each seed was routed a second
time without it. The run started at 22:38 UTC.

Synthesis gives 41,285 LUT4, 6,547 CCU2C, 156 TRELLIS_DPR16X4 and 56,680
flip-flops, and nextpnr packs 58,453 logic cells (69.9 %) and 56,435
flip-flops.

## Results

Seed 4 routed in 135 iterations. Seeds 1 and 3 were still in the static
placer's strict legalisation of 71,198 cells after 15 minutes, and the
overused wires of seed 2 grew from 231 at iteration 49 to 3,478 at
iteration 77. These three seeds were stopped outside the flow at 23:10,
because the thirty-first run on the next commit had started.

| Clock | Target (MHz) | Seed 4 | Seed 4 of the twenty-ninth run |
|---|---|---|---|
| Word, left | 100 | 97.1 | 99.0 |
| Word, right | 100 | 93.7 | 85.0 |
| Merge | 75 | 80.6 | 76.8 |
| SRAM | 125 | 112.9 | 115.7 |
| Bridge | 100 | 75.8 | 100.5 |
| Command | 50 | 64.2 | 62.4 |
| Setup report, endpoints below 0 ns | | 100 | 35 |

The filter unit's visit path no longer appears among the failing groups.
The right word clock rose from 85.0 to 93.7 MHz, and its worst path now
runs from a decoder through its entry logic into the LSR inputs of its link
FIFO's stage register with a 6.75 ns route. The worst left word path is one
route of 9.51 ns from a receiver's `word_valid` into its decoder, and the
worst SRAM path the route of 8.04 ns from `rst_sram` to the controller's
reset copy.

The bridge clock misses inside the register crossings, on the same path as
on seed 1 of the twenty-ninth run:

```
     -3.187     80  clock_unit.pll_output.CLKOS: core.crossing[*].register_crossing -> core.crossing[*].register_crossing
```

On seed 4 hold passes with 0.383 ns and the start check passes, but seven
crossing paths are over their limit, all of them from a crossing's answer
parity into the clock enables of its read-data registers (up to 11.108 ns
against 10 ns):

```
  handshake data      11.108    10.000  core.crossing[1].register_crossing.answer_parity_TRELLIS_FF_Q.Q -> core.crossing[1].register_crossing.bridge_read_data_TRELLIS_FF_Q_24.CE  FAIL
crossings: FAIL: 0 unclassified, 7 over their limit
```

## What follows

The thirty-first run loads the crossings' read data in every cycle in which
the synchronized acknowledge is high, so that the clock enables of those
registers come straight from the synchronizer (`5a46feb`).

![placement of seed 4, coloured by floorplan region](img/pnr-full-thirtieth-seed4.png)
