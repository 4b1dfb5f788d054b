# Floorplan on the fourth run's netlist

## What was run

The synthesized netlist of the fourth full place and route
(`pnr-full-fourth.md`, commit `e251e58`, not synthesized again) through
nextpnr-ecp5 0.11.1 with the pnr rule's options (`--placer static --router
router2`) and `scripts/flow/floorplan.py` loaded with `--pre-place`, on seeds
1 and 2 side by side. The runs were started outside make with the rule's nextpnr
command, without `--post-route`, so no routed export was written and the
routed checks (hold, crossings, start skew) were not run. Seeds 3 and 4 were
not run, and no second variant was run. The bitstreams were packed with
`ecppack --compress` from the written configurations, and the pictures were
drawn by `scripts/flow/placement_picture.py`.

The floorplan differs from the one in `pnr-floorplan.md` in these ways:

- The host rectangle is 41 columns wide (43 to 83), because the bridge and
  the register hub had grown to 78 % of the old one.
- The fill limit is 76 %. The packed design fills 73.3 % of the band that the
  link sides and the merge region share, and the whole design fills 73.6 % of
  the die.
- The 42 start copies at the top level get their own small regions beside the
  I/O cells that they drive, and `core.merge_burst_reset` goes to the readout
  region.

```
floorplan: 21074 clusters, 3440 cells follow their cluster's region
floorplan: 42 start copies placed beside their I/O cells
floorplan: 107463 cells constrained
floorplan: left+merge+right share 9143 tiles, 73.3% full
```

Both seeds routed, in 79 and 77 router2 iterations (314 s and 318 s).

## Frequency after routing (MHz)

| Clock | Target | Fourth run, seed 1 | Seed 2 | Floorplan, seed 1 | Seed 2 |
|---|---|---|---|---|---|
| Word, left | 100 | 67.9 | 73.7 | 69.1 | 73.2 |
| Word, right | 100 | 69.2 | 70.8 | 72.4 | 69.2 |
| Merge | 75 | 75.1 | 71.1 | 79.7 | 77.9 |
| SRAM | 125 | 84.7 | 94.8 | 87.8 | 84.0 |
| Bridge | 100 | 92.0 | 83.6 | 86.6 | 85.5 |
| Command | 50 | 65.0 | 68.0 | 52.1 | 55.8 |
| Oscillator | 44.6 | 135.0 | 147.0 | 128.0 | 159.4 |

```
summary: FAIL: clk_word_left, clk_word_right, clk_sram, clk_bridge
```

Both floorplanned seeds fail the same four clocks as the fourth run. The merge
clock meets its target on both seeds, where the fourth run missed it on
seed 2.

## Worst paths

| Clock | Fourth run, seed 1 | Seed 2 | Floorplan, seed 1 | Seed 2 |
|---|---|---|---|---|
| Word, left | Request counter into the peak memory (3.12 / 11.62) | Receiver 13 into link FIFO 13 (1.92 / 11.65) | Left time copy at (32, 20) into link FIFO 13 at (20, 85) (2.12 / 12.35) | Register crossing 4 at (58, 11) into the peak memory (2.33 / 11.33) |
| Word, right | Request counter into the peak memory (3.31 / 11.15) | The same (3.57 / 10.56) | The same (2.96 / 10.85) | The same (3.18 / 11.27) |
| Merge | Link FIFO 11 memory at (28, 46) into its read data at (114, 72) (5.25 / 8.06) | Leaf 2 (1.92 / 12.15) | Leaf 0 into the clock enable of node 16 (2.55 / 10.01) | Node 14 into the clock enable of node 7 (3.19 / 9.65) |
| SRAM | Output FIFO framer flag into its block gray pointer (2.33 / 9.47) | Burst FIFO read reset into the controller (0.82 / 9.73) | Output FIFO framer flag at (2, 90) into its memory at (53, 22) (2.13 / 9.26) | The same (2.19 / 9.71) |
| Bridge | Prefetch flag into the output FIFO fetch pointer (1.92 / 8.95) | Register hub response (2.54 / 9.42) | Register hub response (2.33 / 9.21) | Left eye-scan memory at (13, 22) into the register hub at (68, 7) (5.88 / 5.82) |
| Command | Register synchronizer into receiver 12 (2.75 / 12.64) | `sync_go` into the training register (3.16 / 11.54) | `sync_go` at (41, 21) into the training register at (79, 18) (2.75 / 16.43) | The same, (39, 20) to (78, 18) (3.16 / 14.76) |

Figures are logic and routing delay in ns, and the coordinates are nextpnr
tiles.

## Which regions help and which hurt

- The merge region helps. The merge clock gained 4.6 and 6.8 MHz, and the
  fourth run's cross-die link FIFO read (memory at column 28, read register at
  column 114) is gone. The worst merge paths now lie inside the tree.
- The link side regions are neutral. The word clocks moved by -1.6 to
  +3.2 MHz, and their worst paths are the same request counter into the peak
  memory as without the floorplan, which a floorplan cannot shorten.
- The output FIFO split hurts the SRAM clock. Its memory sits in the host
  block RAM rectangle in row 22, and its write side in the readout region,
  so the write enable crosses about 70 rows on both seeds. Seed 2 lost
  10.8 MHz on this path. The memory belongs in the readout block RAM rectangle
  with the write side, and the read side can take the register after the
  memory output on the bridge clock, which has more margin.
- The command unit in the merge region hurts the command clock. It lost 12.9
  and 12.2 MHz, with 14.8 ns to 16.4 ns of routing between two of its own
  registers that the placer put 38 and 39 columns apart, because the region is 65
  columns wide. The clock still meets 50 MHz, at 52.1 and 55.8 MHz.
- The host region is mixed for the bridge clock (-5.4 and +1.9 MHz). Seed 2's
  worst path is the eye-scan memory of the left side read into the register
  hub, which the host region does not hold.

The figures support keeping the link side, merge and readout regions, moving
the output FIFO memory into the readout block RAM rectangle, and either
freeing the command unit or giving it a small region of its own. These
changes have not been run.

## Cells outside their regions

`placement_picture.py` fails on both seeds. Seven constrained cells of seed 1
(3 left, 2 merge, 2 right) and six of seed 2 (3 left, 1 merge, 2 right) lie
outside their logic rectangles, between 1 and 13 tiles away.

```
placement: FAIL: 3 cells of region left placed outside it, first core.link_side[0].receivers.receivers[8].receiver.held_opcode_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_D_Z_LUT4_Z at X45/Y17, ...
placement: FAIL: 2 cells of region merge placed outside it, first core.command_unit.board_train_LUT4_Z_2_D_LUT4_Z_D_LUT4_D_Z_LUT4_Z at X96/Y15, ...
placement: FAIL: 2 cells of region right placed outside it, first core.link_side[1].receivers.receivers[12].receiver.command_done_LUT4_C_Z_LUT4_D_1_Z_TRELLIS_FF_Q_DI_LUT4_C_Z_LUT4_Z_17_C_TRELLIS_FF_DI...
```

Every one of them is a LUT of the receivers' command handshake or of the
command unit, the same cells on both seeds, and each shares its slice with
cells of the neighbouring region. The script's cluster grouping did not join
them to those cells, since their `floorplan_region` attribute is their own
region. The cause of the move is not traced further. The 25 cells of the
first record were counted by replaying the rules on the cell names, which
does not see the cluster grouping. The same replay on these runs puts 149 and
150 cells outside, so most of that count came from the replay.

![placement of seed 1](img/pnr-floorplan-second-seed1.png)

The picture was drawn by `scripts/flow/placement_picture.py` from the routed
netlist of seed 1. Blue is the left side, green the right side, red the merge
region, yellow the readout region, purple the host region, cyan the start
copies and grey the free cells.

## What failed or was not checked

- The word, SRAM and bridge clocks miss on both seeds.
- The picture step fails on both seeds because of the cells above.
- The routed checks, seeds 3 and 4, and a second variant were not run.
- The rule's own run (`make pnr`) was not run on the full design. Its
  handling of a timing failure, a crash and a cell outside its region was
  run with a stand-in for nextpnr that writes the fourth run's seed 1 outputs.
