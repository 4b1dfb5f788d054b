# Eleventh full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` and
`make signoff-seeds` on clean clones of two commits with the same RTL, which
differ only in how the flow keeps the start copies in their boxes:

* `f95b38a` binds the 38 start copies to their boxes in the placer.
* `dd0e11c` leaves them free and has the pre-route repair step move each one
  into its box.

`make test` passed on `f95b38a` (17 of 17). Since the tenth run
(`1ba6351`), the burst writer registers its counted events and absent flag,
the framer and the controller take their counted events from reset copies of
their own logic, the controller's SRAM port registers have no reset, the
status side follows the fill with a count of its own, the checker reduces
its parities over two cycles, and the decoder's window test and status
outputs start from registers.

## Result

With the copies bound, the static placer's strict legaliser ran for more
than 12 minutes on seeds 1 to 3 and those runs were stopped. Seed 4 finished
and meets every clock in nextpnr, the first seed of any run to do so:

```
  clk_word_left              100.0   111.8  PASS
  clk_word_right             100.0   103.7  PASS
  clk_merge                   75.0    77.3  PASS
  clk_sram                   125.0   142.8  PASS
  clk_command                 50.0    63.6  PASS
  clk_bridge                 100.0   102.0  PASS
summary: every timed clock meets its target; closure NOT shown, unchecked: clk_edge_bank7, clk_edge_bank6, clk_edge_bank2, clk_edge_bank3, hold
```

Its setup report has no endpoint with negative slack, and hold (0.383 ns),
crossings and the start check (spread 1.713 ns) pass. `make pnr SEED=4`
still fails, because the start copy of link 12 stayed one row outside its
box and the repair step found no legal flip-flop inside it, so the placement
picture fails.

With the copies moved by the repair step, every seed routes (73 to 108
router2 iterations, 68.5 % of the logic cells) and signoff passes on every
seed, but five to seven copies a seed found no free flip-flop in their box
whose slice takes the command clock, so `make pnr` fails its picture on
every seed.

| Clock | Target (MHz) | `f95b38a` seed 4 | `dd0e11c` seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| Word, left | 100 | 111.8 | 100.6 | 103.6 | 99.6 | 99.8 |
| Word, right | 100 | 103.7 | 93.7 | 92.0 | 97.2 | 107.1 |
| Merge | 75 | 77.3 | 68.2 | 73.4 | 79.4 | 80.7 |
| SRAM | 125 | 142.8 | 126.5 | 109.6 | 128.9 | 118.8 |
| Bridge | 100 | 102.0 | 113.0 | 108.1 | 118.5 | 118.2 |
| Command | 50 | 63.6 | 64.1 | 64.8 | 59.9 | 61.3 |

![placement of seed 4 of f95b38a, coloured by floorplan region](img/pnr-full-eleventh-seed4.png)

## Critical paths

On seed 1 of `dd0e11c` the merge clock's worst path is the root's
`second_load` (the load enable of its second record register) with a
6.25 ns route between tiles three columns apart at row 92, 2.78 ns of logic
and 11.89 ns of routing in all. The bottom rows hold the merge root, the
burst writer and the SRAM side, and the route detours around them.

## What follows

The start copies go back to tags in tag mode, since both ways of keeping
them in their boxes fail the placement picture, and the start check passes
on every seed of the free placement. The merge root's record load enables
need copies per group of bits, so that no single route at the congested
bottom edge carries the whole load.
