# Thirty-first full place and route

## What was run

`make synth`, `make pnr-seeds PNR_ROUTER_OPTIONS=`, then `make setup-report
SEED=n` and `make signoff SEED=n` on the two routed seeds, on a clean clone
of commit `5a46feb`. It adds to the netlist of the thirtieth run the
crossings' read-data load from the synchronized acknowledge. The run started
at 22:50 UTC, beside the thirtieth.

Synthesis gives 41,349 LUT4, 6,547 CCU2C, 156 TRELLIS_DPR16X4 and 56,680
flip-flops, and nextpnr packs 58,517 logic cells (70.0 %) and 56,435
flip-flops.

## Results

Seeds 2 and 3 routed in 99 and 92 iterations. The overused wires of seed 4
fell to 353 at iteration 40 and grew to 6,944 at iteration 75, and seed 1
had been in strict legalisation for more than 20 minutes. Both were stopped
outside the flow at 23:28 so that the results could be recorded.

| Clock | Target (MHz) | Seed 2 | Seed 3 |
|---|---|---|---|
| Word, left | 100 | 94.0 | 92.8 |
| Word, right | 100 | 101.6 | 91.5 |
| Merge | 75 | 76.5 | 79.4 |
| SRAM | 125 | 101.3 | 85.2 |
| Bridge | 100 | 78.5 | 91.6 |
| Command | 50 | 66.7 | 67.1 |
| Setup report, endpoints below 0 ns | | 39 | 50 |
| Hold | | 0.383 ns, pass | 0.383 ns, pass |
| Crossings | | 1,985 paths within their limits | 1 over its limit |
| Controlled start | | pass | pass |

The read-data registers of the crossings are no longer on any failing path,
and seed 2 passes the crossing check. The crossings still hold the worst
paths of the bridge and SRAM clocks, now on the registers that the state
machines still enable: on the bridge side the answer flags
(`bridge_no_answer`, `bridge_address_error`), and on the target side the 32
answer registers, whose enable comes from the target state through two LUT
levels and a route of 9.5 ns:

```
     -2.736     27  clock_unit.pll_output.CLKOS: core.crossing[*].register_crossing -> core.crossing[*].register_crossing
     -3.891     22  clock_unit.pll_output.CLKOS2: core.crossing[*].register_crossing -> core.crossing[*].register_crossing
  handshake data      10.656    10.000  core.crossing[1].register_crossing.answer_parity_TRELLIS_FF_Q.Q -> core.crossing[1].register_crossing.bridge_no_answer_TRELLIS_FF_Q.CE  FAIL
```

The word clocks miss on single routes of 8 to 10 ns: on seed 2 inside the
receiver side's sample-point choice into `rule_held`, on seed 3 from a link
FIFO's full flag into the LSR inputs of its stage register and between two
decoders' registers. The merge clock passes on both seeds. The SRAM clock
of seed 2 misses on the burst FIFO's read reset copy (9.05 ns route).

## What is left

Across the twenty-ninth to thirty-first runs every fix removed the path it
aimed at, and the next worst paths are single routes of 8 to 11 ns in other
units. The placements spread a unit over a large part of the die; the
remaining crossing paths above can take the same treatment as the
read-data registers.

![placement of seed 2, coloured by floorplan region](img/pnr-full-thirty-first-seed2.png)
