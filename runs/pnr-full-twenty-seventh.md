# Twenty-seventh full place and route

## What was run

`make synth` and `make pnr-seeds` on a clean clone of commit `f14e490`,
which adds to the netlist of the twenty-sixth run the bridge flag capture
(falling edge in the I/O cell, fabric register placed beside each pin) and
the side's register data taken in one level of logic. The flow is that of
release 1.0, with timing-driven rip-up and the wrapper's stall rule of that
release. The run started at 16:13 UTC.

Synthesis gives 41,968 LUT4, 6,579 CCU2C, 156 TRELLIS_DPR16X4 and 57,913
flip-flops. The bridge capture adds 95 LUT4 to the 41,873 of the same RTL
without it.

## Results

No seed routed. The wrapper stopped every seed at its 55-minute limit and
started it again without rip-up, and those second runs were stopped outside
the flow at 17:16, because their placements and routing are those of the
twenty-eighth run (`runs/pnr-full-twenty-eighth.md`, same netlist and seeds,
no rip-up).

| Seed | What the rip-up run did in 55 minutes |
|---|---|
| 1 | Still in the static placer's strict legalisation of 72,746 cells |
| 2 | Overused wires fell to 740 at iteration 24, then grew to 6,260 at iteration 57 |
| 3 | Overused wires fell to 588 at iteration 33, then grew to 15,375 at iteration 61 |
| 4 | Overused wires reached 2 at iteration 603 and stayed at 2 or 3 with 57 failing arcs until iteration 1,318 |

```
Info:     iter=61 wires=1402400 overused=15375 overuse=15737 tmgfail=6041 archfail=NA
Info:     iter=1318 wires=1345877 overused=2 overuse=2 tmgfail=57 archfail=NA
route_seed: stopped after 55m
```

Nextpnr 0.11.1 gives up at iteration 1,000 only on a legal routing, so the
run of seed 4 went past it. The wrapper's divergence rule, added after the
twenty-sixth run and not yet in this commit's flow, would have stopped
seeds 2, 3 and 4 at iterations 104, 113 and 683.

## What follows

The committed seed did not finish its placement within the limit on this
netlist, as seed 3 did not on the twenty-sixth run's. The legalisation of
every seed that finished moved the cells by 200,000 to 235,000 wire-length
units, against 173,000 on release 1.0. Which cells make it slow was not
found. The 30 distributed RAMs that the filter units add were one
candidate, because each needs a whole logic block in RAM mode. A copy of
`c8da7d5` with `(* ram_style = "logic" *)` on the two memories of
`link_filters` synthesized to 126 DPR16X4, as many as release 1.0, and
43,537 LUT4. Its placement of seed 1 alone (`--no-route`, floorplan tags as
in the flow) was still in the strict legalisation of 76,041 cells when a
45-minute limit stopped it, so the added RAMs are not the cause on their own,
and the fuller die remains the likelier one.
