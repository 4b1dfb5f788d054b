# Tenth full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` for every seed and
`make signoff-seeds` on a clean clone of commit `1ba6351`, with the flow of
the ninth run (`runs/pnr-full-ninth.md`). `make test` passed on the same
commit (17 of 17), and every unit met its target out of context
(`runs/ooc-units.md`).

Since the ninth run (`dbbbc83`), the bridge decides its advance from flags
decoded a cycle ahead, the decoder's extension chain starts from kept span
registers and its take decision has a second copy for the item enables,
the link counters saturate from the low bits, the sample-point choice is
registered before it is sent, and the framer and the controller register
their wide updates and pass their counted events through two registers to
counters beside their status ports.

## Result

Every seed routes, in 65 to 114 router2 iterations, at 68.0 % of the logic
cells (56,910 `TRELLIS_COMB`). Hold passes on every seed, no crossing is over
its limit or unclassified, and the start pins lie within 1.625 to 3.712 ns
of each other against 5 ns.

| Clock | Target (MHz) | Ninth run, `dbbbc83` | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| Word, left | 100 | 92.3 to 106.8 | 99.0 | 110.2 | 106.5 | 96.5 |
| Word, right | 100 | 92.4 to 102.6 | 102.5 | 89.8 | 99.1 | 97.1 |
| Merge | 75 | 75.8 to 82.3 | 72.3 | 79.5 | 82.7 | 78.8 |
| SRAM | 125 | 88.5 to 120.3 | 91.9 | 120.2 | 114.9 | 103.4 |
| Bridge | 100 | 93.3 to 118.8 | 108.0 | 102.8 | 112.5 | 117.3 |
| Command | 50 | 58.0 to 64.8 | 67.8 | 62.4 | 63.4 | 59.5 |

The bridge clock meets its target on every seed. The other clocks move by
as much between seeds as between commits.

![placement of seed 1, coloured by floorplan region](img/pnr-full-tenth-seed1.png)

## Critical paths

| Clock | Seed | Worst path | Setup report (ns) |
|---|---|---|---|
| SRAM | 1, 4 | The controller's reset copy `rst_status` (229 loads) through an 8.5 to 10.1 ns route to the resets of the counted-event registers beside the controller and of the counters and port near the register bus | -3.039, -1.487 |
| SRAM | 4 | The framer's reset copy for the checker (208 loads) through an 8.9 ns route into its status port | -1.833 |
| Merge | 1 | The burst writer's `absent` (row 8) through its write decision (row 92) into the counter logic of its status port (row 35), 1.29 ns of logic and 12.54 ns of routing | nextpnr 72.3 MHz |
| Word, right | 2, 3 | The decoder's span copy through a 3.6 ns route into the extension's `difference` carry chain | -1.740, -0.946 |

On seed 1 the latest start pin is the deserializer reset of link 28
(4.494 ns): its start copy carried only a tag in this flow and was placed at
column 81, 40 columns from its box at the right edge.

## What follows

A reset copy must serve loads in one place. The counted-event registers
beside the controller and the framer take the copy of their own logic, and
the counters and ports near the register bus keep theirs. The burst
writer's counted events and absent flag get registers beside its decision.
The start copies are bound to their boxes in tag mode as well.
