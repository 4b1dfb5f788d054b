# Routed checks on seeds 1 and 2, export from the flow's own routing

## What was run

The tree of commit `0444875` with the changes recorded here: the export
script is loaded by `make pnr` as its post-route script, the start signals are
copied next to their banks, and the crossing check classifies by netlist
names, cell type and source file. Commands:

```
make synth
make pnr SEED=1 & make pnr SEED=2      (side by side)
make signoff-seeds SIGNOFF_SEEDS="1 2"
```

Seeds 3 and 4 were not routed. Both seeds routed at 59,686 logic cells
(71.4 %) and 45,895 flip-flops, and nextpnr exited with an error on five
clocks on both. The output of `make pnr SEED=2` shows that nextpnr printed
its clock errors first, then ran the export, and wrote the configuration
and the report after it:

```
ERROR: Max frequency for clock                 'clk_bridge': 67.72 MHz (FAIL at 100.00 MHz)
export: reading the routed design for build/flow/export_seed2.json
export: 106203 cells, 129062 nets, 336169 routed connections written
```

| Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|
| Word, left | 100 | 68.6 | 69.1 |
| Word, right | 100 | 70.9 | 74.6 |
| Merge | 75 | 51.0 | 62.0 |
| SRAM | 125 | 83.3 | 87.6 |
| Bridge | 100 | 79.4 | 67.7 |
| Command | 50 | 63.8 | 67.9 |

## Results

```
signoff-seeds: seed 1 hold: PASS: no violation, worst slack 0.383 ns
signoff-seeds: seed 1 crossings: FAIL: 0 unclassified, 3 over their limit
signoff-seeds: seed 1 start: PASS: every start pin changes within one edge clock cycle of its command edge
signoff-seeds: seed 2 hold: PASS: no violation, worst slack 0.383 ns
signoff-seeds: seed 2 crossings: PASS: 2269 paths, 70 Gray pointers, every one within its limit
signoff-seeds: seed 2 start: PASS: every start pin changes within one edge clock cycle of its command edge
signoff-seeds: FAIL: committed seed 1 fails or was not checked
```

Routed delay of the crossing path with the least margin in each type, against its limit (ns):

| Type | Paths | Seed 1 | Seed 2 | Limit |
|---|---|---|---|---|
| Gray pointer | 828 | 2.055 | 2.064 | 8.000 |
| Handshake data | 1,215 | 5.135 | 5.191 | 10.000 |
| FIFO memory read | 61 | 0.945 | 0.945 | 8.000 |
| Level | 95 | 1.925 | 1.865 | 8.000 |
| Reset assertion | 39 | 9.455 | 7.120 | 8.000 |
| Start reset | 28 | 3.855 | 4.081 | 10.000 |
| PLL lock | 3 | 7.981 | 7.068 | none |

For the paths shown, the Gray pointer, FIFO memory read, level and reset
assertion limits are SRAM clock periods. The handshake data path is a
register answer parity into the bridge domain, and the start reset limit is
a word clock period.

| Start pins | Second run, seed 1 | Seed 1 | Seed 2 |
|---|---|---|---|
| Edge clock stop (4) | 1.921 | 1.109 | 1.464 |
| Divider reset (2) | 1.365 | 0.895 | 0.429 |
| Deserializer reset (32) | 4.525 | 1.194 | 1.153 |
| All 38 pins | 4.525 | 1.584 | 1.464 |

Every copy of the start signals was placed at the die edge next to its own
bank on seed 1 (`X2` and `X3` on the left, `X122` to `X124` on the right),
with no placement constraint.

## Crossings before and after

The second run's seed 1 left 385 unclassified paths, because synthesis had
renamed reset synchronizer stages and merged the receivers' training opcode
into their state registers. The new classification was also run outside make on
that run's export and netlist, and left none:

```
crossings: PASS: 2269 paths, 70 Gray pointers, every one within its limit
```

The 20 paths fewer than the second run's 2,289 are distributed RAM write
ports whose data input is unused, which the check no longer takes as
unclocked sources.

## What failed and what was not checked

On seed 1 the merge-domain reset of the burst FIFO (`write_rst_in`) reaches
the SRAM-side reset synchronizers of the burst FIFO and the side FIFO after
9.455 ns, against one SRAM period of 8 ns. Seed 2 passes the same paths with
0.880 ns to spare. A copy of that reset in the merge domain next to the
SRAM-side synchronizers, like the start copies, would shorten the route. No
fix was tried, so `make signoff-seeds` fails on the committed seed.

`make signoff-selftest` gave the expected verdict in all 19 of its cases,
including a new one where a stop pin is driven straight from the sequencer,
and `make docs-check` passed. The start copies are outside the simulated
core, so no testbench runs them. Seeds 3 and 4, `make test` as a whole and the top-level testbench were not
run for this record.
