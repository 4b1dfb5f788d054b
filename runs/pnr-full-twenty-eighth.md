# Twenty-eighth full place and route

## What was run

`make synth`, `make pnr-seeds PNR_ROUTER_OPTIONS=` and `make setup-report
SEED=4` on a clean clone of commit `c8da7d5`, whose RTL and netlist are those
of the twenty-seventh run. Router2 ran without timing-driven rip-up, because
on the filter netlist the rip-up did not converge on five of the six seeds
that reached routing in the two runs before. The run started at 16:34 UTC.

## Results

| Clock | Target (MHz) | Seed 4 |
|---|---|---|
| Word, left | 100 | 88.2 |
| Word, right | 100 | 89.2 |
| Merge | 75 | 73.2 |
| SRAM | 125 | 101.7 |
| Bridge | 100 | 98.4 |
| Command | 50 | 63.6 |
| Setup report, endpoints below 0 ns | | 122 |

Seed 4 routed in 95 iterations at 70.8 % of the logic cells (59,200) and
misses five clocks. Seeds 2 and 3 did not converge without rip-up either:
their overused wires grew to 6,197 and 15,228 by iteration 58, when the
55-minute limit stopped them. Seed 1 was still in strict legalisation at the
limit, as on the twenty-seventh run.

On seed 4, hold passes with 0.383 ns and the start check passes, but three
crossings are over their limit: the bridge reset reaches the output FIFO's
SRAM-side reset synchronizer in 9.314 ns against one SRAM period.

```
  reset assertion      9.314     8.000  core.bridge.rst_TRELLIS_FF_Q.Q -> core.output_fifo.hold_TRELLIS_FF_Q.LSR  FAIL
crossings: FAIL: 0 unclassified, 3 over their limit
```

The setup report of seed 4 spreads the misses over the whole design:

```
setup: FAIL: 122 endpoints with negative slack
     -1.991     18  clock_unit.pll_output.CLKOS2: core.crossing[*].register_crossing -> core.crossing[*].register_crossing
     -1.501      5  clock_unit.divider_left.CDIVX: core.link_side[*].receivers -> core.link_side[*].peaks
     -1.492     28  clock_unit.divider_left.CDIVX: core.link_side[*].receivers -> core.link_side[*].receivers
     -0.857     68  clock_unit.pll_left.CLKOS2: core.merge_tree.g_node[*] -> core.merge_tree.g_node[*]
```

![placement of seed 4, coloured by floorplan region](img/pnr-full-twenty-eighth-seed4.png)

## Summary of the three runs

| Run | Commit | Router | Seeds routed | Best seed |
|---|---|---|---|---|
| Twenty-sixth | `0bdaeeb` | rip-up | 1 and 2 | Seed 1: SRAM 123.4, bridge 99.6, every other clock met |
| Twenty-seventh | `f14e490` | rip-up | none | - |
| Twenty-eighth | `c8da7d5` | without rip-up | 4 | Seed 4: five clocks missed |

The filter makes the packed design 2.2 % fuller than release 1.0, and at
that density the static placer's legalisation and router2 fail on most
seeds. Timing is not closed on the current design. The rip-up helps on a
placement that routes (seed 1 of the twenty-sixth run), and the divergence
rule of the seed wrapper now stops the runs that diverge, but no run yet
shows a seed 1 placement of the current netlist.
