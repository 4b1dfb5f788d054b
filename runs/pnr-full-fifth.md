# Fifth full place and route: second round of path fixes, two seeds do not route

## What was run

Commit `58bde17` from a clean clone, `make pnr-seeds` (seeds 1 to 4 side by
side, `--placer static --router router2`, no placement constraints). Against
the fourth run (`pnr-full-fourth.md`) it adds the time copy per four
decoders, the pipelined peak scanner and counter registers, the SRAM reset
tree, the registered write decisions of the output FIFO, the registered hub
inputs and eye memory read port, block RAM output registers in the large
FIFOs and an input stage in every merge leaf.

| Resource | Fourth run | Fifth run |
|---|---|---|
| Logic cells (`TRELLIS_COMB`) | 61,550 (73.6 %) | 64,442 (77.0 %) |
| Flip-flops | 47,320 | 52,667 |
| DP16KD | 152 | 152 |

Seeds 2 and 4 routed. Seeds 1 and 3 did not: router2's overuse fell to 26
and 275 wires by iteration 230 to 260 and then grew again, to 10,548 and
11,217 wires at iteration 290 to 300, when the runs were stopped.

```
Info:     iter=290 wires=1355679 overused=10548 overuse=10761 archfail=NA
Info:     iter=299 wires=1354280 overused=11217 overuse=11458 archfail=NA
```

## Frequency after routing (MHz)

| Clock | Target | Fourth run, seeds 1 to 4 | Fifth, seed 2 | Seed 4 |
|---|---|---|---|---|
| Word, left | 100 | 67.9 to 73.9 | 81.1 | 80.5 |
| Word, right | 100 | 69.2 to 71.2 | 84.5 | 82.4 |
| Merge | 75 | 71.1 to 80.7 | 75.3 | 78.8 |
| SRAM | 125 | 62.4 to 96.6 | 90.5 | 87.4 |
| Bridge | 100 | 83.6 to 94.9 | 98.8 | 101.2 |
| Command | 50 | 63.1 to 68.1 | 63.8 | 65.9 |

The word clocks gained about 10 MHz and the bridge clock meets its target on
seed 4. The routed checks were not run on this design.

## Critical paths

| Clock | Seed | Path | Logic / routing (ns) |
|---|---|---|---|
| Word, left | 2 | Named `decoder.stuck` into `decoder.down` of another link; traced by source line to the side's 16-link event sum and batch adder in `link_counters` | 3.13 / 9.21 |
| Word, left | 4 | One merged write-side reset synchronizer for all 16 link FIFOs of the side, fanout 1,147 | 1.50 / 10.93 |
| SRAM | 2, 4 | The register crossing's request and address through the combinational register split into both the framer's and the controller's status ports | 1.5 to 1.9 / 9.5 |
| Bridge | 2, 4 | The bridge's access address into the hub's response and every register crossing | 1.7 to 2.1 / 7.8 to 8.4 |
| Merge | 2, 4 | A node's head into another node's last-key clock enable, inside the tree | 2.5 to 3.6 / 9.7 to 10.2 |

## What follows

The third round keeps every reset synchronizer (synthesis had kept 63 of
252 synchronizer registers), registers the side's event sum, gives every
status port its own registered request, and registers the bridge's access at
the hub and at each register crossing. The growth to 77 % of the logic cells
is the likely cause of the two seeds that did not route.

![placement of seed 2](img/pnr-full-fifth-seed2.png)

The picture shows every placed cell in one colour, because this run had no
floorplan regions to colour by.
