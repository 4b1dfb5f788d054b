# Floorplanned place and route

## What was run

The synthesized netlist of commit `c0a9fe5` (the netlist of `pnr-full-third.md`,
not synthesized again) through nextpnr-ecp5 0.11.1 with the pnr rule's options
(`--placer static --router router2`) and `scripts/flow/floorplan.py` loaded
with `--pre-place`. The runs were started outside make with the rule's nextpnr
command, because the make rule would have synthesized the netlist again.
At most two runs were in progress at a time.

## First floorplan: did not route

The first floorplan put the link sides and the merge region side by side
without overlap, at 74.5 %, 75.2 % and 75.7 % of their own tiles (fill limit
78 %), the readout region across the bottom at 50.9 % and the host region at
46.5 %. The command unit was left free. Seed 1 was placed, and router2 did not
converge. The overuse stopped falling after the ninth iteration and grew
again, so the run was stopped after iteration 15. Seed 2 was stopped during
its placement to free the slot for the second floorplan.

| Router2 overuse | Third run, seed 1 | First floorplan, seed 1 |
|---|---|---|
| Iteration 1 | 92,682 | 100,525 |
| Iteration 3 | 26,013 | 36,002 |
| Iteration 8 | 2,208 | 12,811 |
| Iteration 10 | 1,111 | 11,889 |
| Iteration 15 | 194 | 13,816 |
| Routed | iteration 53 | stopped |

The post-placement estimates of the same run show what the regions did to
timing before routing:

| Clock (MHz) | Target | Third run, seed 1 | First floorplan, seed 1 |
|---|---|---|---|
| Word, left | 100 | 71.2 | 66.2 |
| Word, right | 100 | 69.1 | 69.1 |
| Merge | 75 | 47.4 | 62.6 |
| SRAM | 125 | 84.8 | 68.7 |
| Bridge | 100 | 65.4 | 80.2 |
| Command | 50 | 59.8 | 40.5 |

The merge and bridge clocks gained about 15 MHz each, while the free command
unit, spread between both link sides, fell below its target. The static
placer's legaliser moved cells a long way into their regions (wirelength
after legalisation 563,080 against 469,965 in the third run), and its annealer
then took 923 s against 544 s and ended at 469,605 against 417,934.

A HeAP run of the same floorplan on seed 1 finished global placement in 484 s
at a legal wirelength of 607,101 and was stopped during its annealing, to free
the slot. It was not routed, so HeAP's effect on timing is not known.

## Second floorplan

The cause was read as density. The design fills 71.6 % of the die, and the
first floorplan left the readout and host regions half empty, so the link
sides and the merge region sat above the density that has routed, with the
free cells on top. The second floorplan makes these changes:

- The fill limit is 72 %, the density at which the third run routed.
- The merge region overlaps each link side by twelve columns. The three share
  9,143 tiles at 71.8 %, and each is at 57.6 % to 64.9 % of its own rectangle.
- The readout region is eight rows high (70.0 %) and the host region 35
  columns wide (62.4 %), which gives the link sides and the merge region four
  more rows.
- The command unit is placed in the merge region.

Seeds 1 and 2 both routed (router2 converged in 51 and 55 iterations, in
290 s to 302 s). The routed checks (hold, crossings, start skew) and the
bitstream were not run on these seeds, and seeds 3 and 4 were not run.

| Clock (MHz) | Target | Third run, seed 1 | Seed 2 | Floorplan, seed 1 | Seed 2 |
|---|---|---|---|---|---|
| Word, left | 100 | 75.9 | 69.5 | 69.6 | 75.1 |
| Word, right | 100 | 72.1 | 69.9 | 68.4 | 66.2 |
| Merge | 75 | 57.1 | 61.6 | 68.7 | 79.0 |
| SRAM | 125 | 88.8 | 87.6 | 81.3 | 84.1 |
| Bridge | 100 | 83.4 | 82.8 | 78.9 | 81.8 |
| Command | 50 | 60.3 | 64.6 | 54.1 | 52.7 |
| Oscillator | 44.6 | 143.3 | 138.3 | 124.0 | 129.3 |

The merge clock gained 11.6 and 17.4 MHz and meets its target on seed 2.
Every other clock lost between 1 and 10 MHz, and the word, SRAM and bridge
clocks still miss on both seeds.

## Critical paths after floorplanning

| Clock | Seed 1 (logic / routing, ns) | Seed 2 (logic / routing, ns) |
|---|---|---|
| Merge | `merge_tree.floor_time` into the head register of node 1 (2.77 / 11.79) | Head of node 29 into the last-key reset of node 14 (2.96 / 9.69) |
| Word, left | Receiver 6's `delay_move` decision (2.96 / 11.42) | The same (2.96 / 10.36) |
| Word, right | Receiver 13's `delay_load_n` into receiver 15 (2.96 / 11.67) | The same (2.96 / 12.16) |
| SRAM | Side FIFO read data into the controller's drop plan (2.33 / 9.96) | Output FIFO write enable into its memory (1.63 / 10.26) |
| Bridge | Eye-scan memory of the left side into the register hub's response (6.09 / 6.58) | The same on the right side (6.09 / 6.13) |
| Command | Receiver 9's `command_done` into the command unit's training register (2.96 / 15.52) | The same (3.16 / 15.82) |

The burst writer path that limited the merge clock in the third run is gone.
The merge clock is now limited inside the tree. The bridge clock is limited
by the eye-scan memories, which sit in the link sides' block RAM rectangles
while the register hub is under the top banks. The command unit sits in the
merge region and its worst path comes from a receiver on the left edge.

![placement of seed 1](img/pnr-floorplan-seed1.png)

Blue is the left side, green the right side, red the merge region, yellow
the readout region, purple the host region and grey the free cells.

## What failed or was not checked

- `placement_svg.py` reports 25 constrained cells of seed 1 outside their
  logic rectangles (6 left, 15 merge, 1 readout, 3 right). The picture was
  drawn from a replay of the script's grouping on the routed netlist, because
  these runs predate the `floorplan_region` attribute. The cause is not
  traced here. The same replay counts 149 and 150 cells outside on the runs
  of `pnr-floorplan-second.md`, where the attribute counts 7 and 6.
- The eye-scan memories are read by the register hub on the bridge clock.
  Moving them into the host block RAM rectangle is the next change, and it has
  not been tried.
- The HeAP placer was not routed with either floorplan.
