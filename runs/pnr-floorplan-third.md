# Floorplan on the seventh run's netlist

## What was run

The synthesized netlist of the seventh full place and route (commit
`58bde17`, not synthesized again) through `make pnr SEED=1` and
`make pnr SEED=2`, side by side, with the floorplan of `doc/floorplan.rst`
as it now stands. The synthesis stamp was current, so the rule ran nextpnr
directly. It differs from the second floorplan run (`pnr-floorplan-second.md`)
in four ways:

- The output FIFO memory is in the readout block RAM rectangle, which now
  reaches up to row 46, and the FIFO's read side is free.
- The command unit is free.
- The fill limit is 78 %, because the packed design now fills 77.0 % of the
  die's LUTs and the shared band 76.5 %.
- `scripts/flow/floorplan_repair.py` runs before routing and moves the cells
  that the placer left outside their regions back inside.

```
floorplan: 23850 clusters, 3455 cells follow their cluster's region
floorplan: 114426 cells constrained
floorplan: left+merge+right share 9143 tiles, 76.5% full
floorplan: every region within its limits
```

Seed 2 routed in 71 router2 iterations (259 s). Seed 1 had not routed by
the time this record was written (23 overused wires after 153 iterations),
so it has no figures here. Seed 2 of the seventh run (no floorplan) is the
comparison. Its seed 1 had not routed either, with 4,508 overused wires
after 273 iterations.

## Frequency after routing (MHz)

| Clock | Target | Seventh run, seed 2 | Floorplan, seed 2 |
|---|---|---|---|
| Word, left | 100 | 81.1 | 76.4 |
| Word, right | 100 | 84.5 | 81.0 |
| Merge | 75 | 75.3 | 78.5 |
| SRAM | 125 | 90.5 | 84.0 |
| Bridge | 100 | 98.8 | 67.4 |
| Command | 50 | 63.8 | 53.1 |

```
ERROR: Max frequency for clock      '$glbnet$clk_word_left': 76.43 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock     '$glbnet$clk_word_right': 81.00 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock           '$glbnet$clk_sram': 83.98 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                 'clk_bridge': 67.37 MHz (FAIL at 100.00 MHz)
```

Only the merge clock gains (3.2 MHz). Every other clock is slower than
without a floorplan, and the bridge clock loses 31.4 MHz.

## Worst paths

| Clock | Seventh run, seed 2 | Floorplan, seed 2 |
|---|---|---|
| Word, left | Decoder 13 into decoder 2 (3.13 / 9.21) | Request address at (23, 19) into the peak read register through (23, 75) (1.71 / 11.38) |
| Word, right | Request counter into the peak read register (3.10 / 8.73) | The same (3.10 / 9.25) |
| Merge | Node 22 into the clock enable of node 11 (3.55 / 9.73) | Node 20 into its own clock enable (2.83 / 9.90) |
| SRAM | Framer port request into the controller (1.50 / 9.55) | Burst FIFO read reset at (71, 86) into the controller at (14, 92) (1.71 / 10.20) |
| Bridge | Bridge address into register crossing 4 (1.71 / 8.42) | Output FIFO read register at (14, 90) to the bridge at (44, 9), back to the FIFO fetch enable at (45, 45) and its head register at (45, 12) (1.50 / 13.34) |
| Command | `sync_go` into the training register (3.16 / 12.52) | Receiver 12 at (84, 28) through the command unit at (33, 27), back to (84, 28), to receivers 13 and 8 at (39, 25) and to receiver 12 at (84, 20) (2.54 / 16.30) |

Figures are logic and routing delay in ns, and the coordinates are nextpnr
tiles.

## Findings

The free read side of the output FIFO is the cause of the bridge loss. The
memory went to row 46 (columns 46 to 53) as intended, but the placer put most
of the free read-side cells at the bottom left (62 `fetch` flip-flops with a
median tile of (14, 92), spread from row 12 to row 93), far from both the
memory and the bridge. One bridge cycle now crosses the die three times
(5.80, 2.62 and 2.33 ns hops). A free
group of a few hundred cells is not kept together by the static placer, so
the read side needs a region of its own. The read-side path from the
bridge's registered request through the fetch decode to the block RAM clock
enable and the head registers has to be kept short by placing the read
side, the memory, or both, near the bridge, or be registered in the RTL.

The free command unit does not recover the 63.8 MHz of the run without a
floorplan. Its worst path runs from a receiver on the right through the
command unit's board decode and back to receivers on both sides in one
command clock cycle, so it crosses the die four times wherever the command
unit sits. With the link sides held to their halves, the receivers of the
two sides are always at least 42 columns apart. The clock still meets
50 MHz.

The word clock paths are inside the link side regions. The left one is the
request address of the counters into the peak memory 56 rows away, which the
84-row link side region allows. The SRAM path runs 57 columns along the
readout band.

The repair step moved 2 cells on seed 1 and 4 on seed 2, all LUTs of the
receivers' command handshake and one link FIFO read-data enable, by 1 to 23
tiles:

```
floorplan repair: 4 constrained cells placed outside their regions
floorplan repair: core.link_side[0].receivers.receivers[8].receiver.held_opcode_..._LUT4_D moved from X65/Y20 to X42/Y20
floorplan repair: core.link_side[0].receivers.receivers[5].receiver.held_opcode_..._LUT4_Z moved from X43/Y13 to X42/Y12
```

On the second floorplan run's seed 1 none of the cells outside was tied to
its slice by a dedicated connection or shared a net with the other cells of
its slice, so the cluster grouping is not the cause. Which stage of the
static placer moves them was not found.

The picture step passes on seed 2:

```
placement: 117426 cells in 10573 tiles, 114468 constrained, drawn in build/flow/placed_seed2.png (1828 bytes)
placement: every constrained cell lies in its region
```

![placement of seed 2](img/pnr-floorplan-third-seed2.png)

The picture was drawn by `scripts/flow/placement_picture.py` from the routed
netlist of seed 2. Blue is the left side, green the right side, red the merge
region, yellow the readout region, purple the host region, cyan the start
copies and grey the free cells. `make floorplan-selftest` gives the expected
verdict on all four of its cases, including the one with a cell outside its
region.

## What failed or was not checked

- Seed 1 had not finished routing when this record was written.
- The word, SRAM and bridge clocks miss on seed 2, and the bridge clock is
  31.4 MHz slower than without a floorplan.
- The routed checks (`make signoff`) were not run. Seeds 3 and 4 were not
  run.
- No variant with the output FIFO read side in the host region was run.
