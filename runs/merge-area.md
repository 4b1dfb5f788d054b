# Merge tree area

## Result

The merge tree now drops late records in the root only, compares entries with the floor on bits 47:24 in the leaves, and registers the leaf's test for a stale promise. Its ordering rules at the ports are unchanged. It uses about 4,100 fewer LUT positions (LUT4 plus two per CCU2C) when synthesized alone and about 5,300 fewer logic cells in the full die, and the merge clock meets 75 MHz on seeds 3 and 4 with at least 1.1 ns of slack to spare.

| Figure | Before | After |
|---|---|---|
| `merge_tree` alone, LUT4 | 11,580 | 11,409 |
| `merge_tree` alone, CCU2C | 3,640 | 1,683 |
| `merge_tree` alone, LUT positions | 18,860 | 14,775 |
| `merge_tree` alone, TRELLIS_FF | 15,399 | 13,361 |
| `make ooc UNIT=merge_tree UNIT_MHZ=75`, Fmax at a 100 MHz target | 106.2 | 126.8 |
| Full die, nextpnr logic cells (`TRELLIS_COMB`) | 64,407 (77.0 %) | 59,106 (70.7 %) |
| Full die, flip-flops | 53,271 | 51,233 |
| Full die seed 3, merge clock | 81.4 MHz | 84.8 MHz |
| Full die seed 4, merge clock | 74.1 MHz | 87.4 MHz |

The figures for `merge_tree` alone come from yosys 0.69 (`synth_ecp5 -nowidelut -top merge_tree`, read as in `make ooc`). The before column is the RTL of the release candidate `718a459`, and its full-die figures are those of its release run (`runs/release-1.0-candidate.md`). The after column for the full die is `make pnr SEED=3` and `make pnr SEED=4` on this RTL with nextpnr 0.11.1. In that netlist the cells under `core.merge_tree` take 14,084 LUT positions: 9,414 in the 32 leaves, 4,075 in the 30 nodes below the root, 314 in the root and 281 in the tree's control.

The setup report (`setup_report.py --depth 4 --margin-ns 2.0`) finds no merge-clock endpoint below 1 ns of slack on either seed. The worst on seed 3 are these:

```
      1.387     16  clock_unit.pll_left.CLKOS2: core.merge_tree.g_leaf[*].leaf -> core.merge_tree.g_leaf[*].leaf
      1.558      3  clock_unit.pll_left.CLKOS2: core.merge_tree.g_node[*].node -> core.merge_tree.g_node[*].node
```

On seed 4 the worst merge-clock group is node to node at 1.103 ns (77 endpoints), and leaf to leaf follows at 1.729 ns. On seed 3 the leaf path runs from the output buffer's fill level (fanout 47) through the read decision into the promise select (fanout 49) and the head register. The node path runs from node 2's head through a 4.4 ns route into the root's select compare, whose result (fanout 32) selects the root's head.

On seed 3 the word clocks reach 81.9 and 78.6 MHz and the SRAM clock 80.4 MHz, all below their targets, while the bridge (109.8 MHz) and command (63.6 MHz) clocks pass. On seed 4 the figures are 86.2, 80.5, 75.8, 109.2 and 65.6 MHz. None of those units was changed, and their failing paths lie outside the merge tree.

## Changes

Every node used to keep its own last key and drop a record below it. That took two 37-bit late compares, a 32-bit compare against the floor, a 37-bit last-key register with its multiplexer and a 32-bit floor copy in each of the 31 nodes. Only the root now drops. A node below the root forwards every record it takes, so a late record climbs the tree behind every record that its subtree sent before it. By the time it reaches the root, the root's last key is at least as large as any of those, and the root drops it. A late record that is forwarded can only be smaller than the views it passes, so it never holds back or drops a record that the ordering rules require. Synthesized alone, a node below the root went from 73 to 19 CCU2C, and its paths no longer run through a late compare into a last key.

The leaf compared each hit and marker with the floor in a 48-bit subtraction. It now compares the time high with bits 47:24 of the floor in 24 bits. An entry that shares bits 47:24 with the floor can enter the tree up to 2^24 units below it, which is the margin that a promise already had. Such a hit is dropped in the root, whose last key never stays below the root's copy of the floor. The key span that the 37-bit compares need is unchanged.

The leaf's test for a stale promise ran from the promise register through a 24-bit compare into the promise select. The result is now registered, and the raise is skipped in the cycle after the promise has moved, because the registered flag still describes the old value.

## Checks

| Check | Result |
|---|---|
| `make unit-test` | 60 passed, 0 failed, planted runs failed as required |
| `make tb-short TB_JOBS=3` | 28 passed, 0 failed, planted faults caught |
| `make model` | `merge_protocol` PASS, 44,354,882 states (204 s), `merge_pipeline` PASS, 18,772,185 states (98 s) |
| `merge_pipeline` with the root's drop removed | FAIL, "output out of order", as it must |
| `make lint` | passed |
| `make fourstate` | PASS, planted fault caught |
| `make signoff-hold SEED=3` | PASS, worst hold slack 0.383 ns |
| `make docs-check` | 7 passed, 0 failed |
| `make ooc UNIT=merge_tree UNIT_MHZ=75` | 126.8 MHz at 100 MHz, PASS |

Both models were changed so that only the root drops late records. The model times were taken on a loaded machine. Hold is not checked by `make ooc`. The last RTL edit moved the root's drop signal into the root's own block and changes no logic. It came after the synthesis for both seeds, the out-of-context run and the four-state run, and `make unit-test`, `make tb-short` and `make lint` were run again after it.

## Open points

- The 31 merge units are planned at 12,400 LUTs, and the tree still takes about 14,100 positions in the full die. The leaves are most of it. Their promise and head multiplexers take about 150 LUT4 each, because abc splits the three-way promise select into several LUTs per bit.
- Out of context a node maps its 48-bit select multiplexer to four LUT4 per bit, because abc duplicates the select decision to save a level. In the full die a node below the root takes about 136 positions, so the loss is smaller there.
- The root's inputs come from nodes 2 and 3 on opposite halves of the die, and the route into the root's compare takes 4.4 ns of the 13.3 ns period on seed 3. A two-entry relay in front of the root would take that route off the compare path at the cost of one cycle of latency.
- Seeds 1 and 2 were not routed with this RTL, and hold was checked on seed 3 only.
