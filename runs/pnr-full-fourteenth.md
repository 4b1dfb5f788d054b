# Fourteenth full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` and
`make signoff-seeds` on a clean clone of commit `bbe205c`, whose RTL,
constraints and flow scripts are those of `2e9439d` (the twelfth run,
`runs/pnr-full-twelfth.md`). The run checks that the same inputs give the
same result from an empty build folder.

## Result

The synthesized netlist is byte for byte that of `2e9439d`, the placer and
router steps print the same figures, and every clock of every seed is the
same as in the twelfth run. Every seed routes, in 68 to 89 router2
iterations, at 68.4 % of the logic cells (57,249 `TRELLIS_COMB`, 54,418
flip-flops), and packs into a bitstream.

```
pnr-seeds: seed 1: summary: every timed clock meets its target; closure NOT shown, unchecked: clk_edge_bank7, clk_edge_bank6, clk_edge_bank2, clk_edge_bank3, hold
pnr-seeds: seed 2: summary: FAIL: clk_word_right
pnr-seeds: seed 3: summary: FAIL: clk_sram
pnr-seeds: seed 4: summary: FAIL: clk_word_right, clk_sram
pnr-seeds: FAIL: none of seeds 2 3 4 meets timing
```

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Word, left | 100 | 104.0 | 102.4 | 101.3 | 107.4 |
| Word, right | 100 | 105.2 | 98.6 | 100.6 | 91.7 |
| Merge | 75 | 85.4 | 78.0 | 79.0 | 78.4 |
| SRAM | 125 | 132.7 | 125.4 | 121.2 | 119.7 |
| Bridge | 100 | 115.5 | 106.7 | 130.1 | 115.7 |
| Command | 50 | 63.4 | 61.6 | 72.2 | 67.3 |

`make signoff-seeds` passes on every seed: hold with 0.383 ns, 2,306
crossing paths and 70 Gray pointers each within its limit, none
unclassified, and the start pins within 1.077 to 2.745 ns of each other
against 5 ns. The setup report of seed 1 has no endpoint with negative
slack, and those of seeds 2 to 4 have 18 to 21.

```
signoff-seeds: seed 1 PASS
signoff-seeds: seed 2 PASS
signoff-seeds: seed 3 PASS
signoff-seeds: seed 4 PASS
signoff-seeds: committed seed and 3 of the other seeds pass sign-off
```

![placement of seed 1, coloured by floorplan region](img/pnr-full-fourteenth-seed1.png)

## Critical paths

The paths are those of the twelfth run. Seed 2 misses the right word clock
in the decoder's extension chain (-0.556 ns in the setup report), seed 3
the SRAM clock in the controller's decision (-0.683 ns) and the register
crossing's answer clear (-0.534 ns), and seed 4 both, with the decoder at
-1.067 ns and the controller at -0.512 ns.

## What follows

`make pnr-seeds` still fails, because no second seed meets every clock.
The changes that follow must keep seed 1 meeting while they move seed 2
(0.14 ns on the right word clock) or seed 3 (0.25 ns on the SRAM clock).
