# Thirty-second full place and route

## What was run

`make synth` and `make pnr-seeds` with the committed flow (router2 with
timing-driven rip-up, `scripts/flow/route_seed.sh` falling back to a run
without it), on two clean clones of commit `b5c09a2`: one with seeds 1 to 4,
one with `SEED=5 FLOW_OTHER_SEEDS="6 7 8"`. Then `make signoff SEED=n` and
`make setup-report SEED=n` on every routed seed. The run started at 00:23 UTC.

The netlist takes the fixes that the reports of the thirty-first run named:

| Path in the thirty-first run | Fix in `b5c09a2` |
|---|---|
| Crossing answer flags on the bridge side, enabled by the state machine (-2.7 ns, bridge clock) | The flags load with the read data whenever the acknowledge is seen |
| Crossing answer registers on the target side, enabled through the state decode and a 9.5 ns route (-3.9 ns, SRAM clock) | The port's answer is staged in every cycle and loaded one cycle later from the register `answer_load` |
| Burst and side FIFO read-reset copies, 7.5 and 9.1 ns routes from the synchronizer (-2.0 ns) | A middle level of copies (`READ_RESET_TREE`), the read side leaves reset one edge later |
| Bank select registers of the burst FIFO fed from one group's room select | Each group takes its own select |
| Framer drain: `words_left == 1` before 57 enables (-0.5 ns); within compare behind a 4.3 ns route | Registered `words_last`; kept copies of the two differences for the compare |
| Sample point: `longest_length == 0` into the reset of `rule_held` (-0.8 ns) | Registered length tests, read two cycles after the lengths settle |
| Filter unit request fields enabled by the side's request decode (-0.9 ns) | Loaded while no access is open and held to the answer |

Synthesis gives 41,289 LUT4, 6,551 CCU2C, 156 TRELLIS_DPR16X4 and 56,903
flip-flops (thirty-first run: 41,349, 6,547, 156 and 56,680). nextpnr packs
58,469 logic cells (69.9 %), 56,658 flip-flops and 152 of 208 block RAMs.

## Results

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 8 |
|---|---|---|---|---|---|---|---|
| Word, left | 100 | 97.4 | 99.5 | 88.0 | 107.5 | 99.5 | 103.0 |
| Word, right | 100 | 91.4 | 103.5 | 95.8 | 106.2 | 105.8 | 101.4 |
| Merge | 75 | 81.2 | 75.6 | 76.5 | 86.0 | 76.3 | 84.2 |
| SRAM | 125 | 108.4 | 123.4 | 102.2 | 126.2 | 132.0 | 125.1 |
| Bridge | 100 | 100.9 | 108.2 | 96.3 | 110.1 | 102.3 | 105.6 |
| Command | 50 | 65.3 | 63.8 | 61.9 | 63.6 | 60.8 | 62.4 |
| Router2 iterations | | 116 | 82 | 114 | 88 | 111 | 84 |
| Setup report, endpoints below 0 ns | | 40 | 31 | 62 | 3 | 20 | 14 |
| Hold | | 0.383 ns | 0.383 ns | 0.383 ns | 0.154 ns | 0.383 ns | 0.383 ns |
| Crossings (1,973 paths) | | pass | pass | pass | pass | pass | pass |
| Controlled start | | pass | pass | pass | pass | pass | pass |

Seeds 4 and 8 meet every clock. Seed 5 misses only the left word clock
(99.5 MHz), and seed 2 the left word clock (99.5 MHz) and the SRAM clock
(123.4 MHz). The rip-up of seeds 1, 3 and 7 stalled (the fewest overused
wires did not fall for 80 iterations, at 5 to 8 overused wires and 35 to 68
failing arcs), so the wrapper placed and routed them again without it.
Without rip-up seed 1 misses both word clocks and the SRAM clock (97.4, 91.4
and 108.4 MHz) and seed 3 four clocks. Seed 6 had
been in the static placer's strict legalisation for about 20 minutes, and
seeds 6 and 7 were stopped at 01:03 to free the cores for the release run;
they are informational seeds outside `make pnr-seeds`.

Every path that the table above aimed at is off the failing lists. The
worst remaining paths of the passing seeds are single long routes:

```
seed 4  clk_word_left   9.30 ns  link[10].fifo.full_next -> link[10].fifo.stage_data (route 6.87 ns)
seed 4  clk_sram        7.93 ns  side_fifo.read_reset.rst_out -> read_reset_tree.read_rst_middle (route 7.11 ns)
seed 8  clk_word_right  9.86 ns  counters.counter_request -> filters.reg_request enable (route 2.33 ns)
seed 8  clk_sram        7.99 ns  sram_controller.fill_seen -> port.strobe
```

The setup report finds 3 and 14 endpoints below zero on seeds 4 and 8
(worst -0.085 ns into the side FIFO's middle reset copies on seed 4, -0.152
ns in the SRAM controller on seed 8), because it adds the flip-flops' setup
time that nextpnr takes as zero (README, known issues).

Seed 8 is made the committed seed (`mk/flow.mk`), so that `make pnr-seeds`
on this netlist runs seeds 8, 2, 3 and 4, of which 8 and 4 meet every
clock. Seed 1 misses three clocks on this netlist.

![placement of seed 8, coloured by floorplan region](img/pnr-full-thirty-second-seed8.png)
