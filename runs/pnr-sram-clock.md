# SRAM clock, registered far loads

## What was run

`make synth` and `make pnr SEED=n` on each commit below, two seeds side by
side, then `make setup-report SEED=n` and a wider report of the same export
(`scripts/signoff/setup_report.py --margin-ns 0.6 --paths 200`). The
starting point is a full run of the four seeds of commit `bbbd197`. The seed
4 run of `53a8a00` was stopped before routing and is missing. On `5552fba`
seeds 2 and 3 were routed too, and `make signoff SEED=n` was run on seeds 1
and 4 of `5552fba` and `c858f61`.

## Cause

On the four seeds of `bbbd197` the SRAM clock reached 108.4 to 116.2 MHz,
and 196 to 299 SRAM endpoints of each seed had less than 0.6 ns of slack.
Nearly all of them were single long routes between register groups that the
placer keeps apart: the slot logic and the framer's checker by the SRAM data
pins at the bottom, and the status counters and register ports by the
register bus at the top.

```
-1.234 ns  framer.discarded[18] -> discarded_after_status (4.68 ns route)
-1.381 ns  framer block_end -> status counters (6.15 ns route, seed 2)
-0.910 ns  rst_sram_copy[2] -> framer sample registers (7.93 ns route, seed 3)
-0.491 ns  controller counter -> counter, 32-bit saturation compare
-0.457 ns  controller mark_read_index (fanout 138) -> mark memory
```

Each fix registers one of these routes at both ends or takes logic off it:

- reset copies per register group in the framer, and the status groups of
  both units reset from the register side's copy;
- status events through two registers, counters that saturate on a flag bit
  instead of a 32-bit compare, and a fill count of the status side's own;
- the controller's full flag, level flag and count enables on registers of
  their own beside the slot decision, the settled flag from a small count,
  the port registers without reset, and the mark memory in four slices with
  their own read index;
- the framer's head descriptor, epoch and snapshot compares, fold and
  discard sums and sample-period flags in registered steps, its records
  registered where they arrive and the checker's parities reduced over two
  cycles;
- in the asynchronous FIFO the output-stage flags for both outcomes of
  `read_enable`, selected per register group, and in the output FIFO a late
  step of the block count.

## Result

SRAM clock in MHz against 125, and the SRAM endpoints below 0.6 ns of slack
in the setup report with the worst slack:

| Commit | Seed 1 | Seed 4 | Endpoints, worst (seed 1) | Endpoints, worst (seed 4) |
|---|---|---|---|---|
| `bbbd197` (start) | 116.2 | 110.5 | 299, -1.234 ns | 273, -1.210 ns |
| `53a8a00` | 106.7 | not routed | 402, -1.557 ns | |
| `7639956` | | 115.3 | | 233, -0.835 ns |
| tree before `906ad71` | 116.6 | 121.6 | 281, -0.736 ns | 132, -0.380 ns |
| `906ad71` | 117.3 | 107.0 | 67, -0.688 ns | 70, -1.504 ns |
| `5552fba` | 130.6 | 127.0 | 8, +0.182 ns | 20, -0.150 ns |
| `c858f61` | 127.6 | 126.1 | 18, +0.005 ns | 24, -0.091 ns |

Seeds 2 and 3 of `5552fba` reach 124.9 and 136.7 MHz, with 33 and 16 SRAM
endpoints below 0.6 ns and a worst slack of -0.166 and -0.385 ns.

On `5552fba` nextpnr meets the SRAM clock on seeds 1, 3 and 4 and misses it
by 0.1 MHz on seed 2. The setup report, which adds 150 ps of clock branch
delay that nextpnr leaves out, still finds the open mark's loss sum (the
side entry's restart flag through the loss amount into the 33-bit sum) at
-0.385, -0.150 and -0.001 ns on seeds 3, 4 and 2, the merge reset of the
side FIFO reaching its SRAM-side synchronizer at -0.032 ns on seed 4 through
a gate shared with the burst FIFO, and on seed 2 the checker's valid through
the descriptor push into the queue's write enables at -0.166 ns. The burst
FIFO's read count keeps +0.182 ns on seed 1. Hold, crossings and the
controlled start pass on seeds 1 and 4.

`c858f61` takes the open mark's loss from a registered sum a cycle late,
gives the side FIFO its own reset synchronizer and copy, and registers the
burst FIFO's read count inputs. On its seed 1 no SRAM endpoint has negative
slack in the setup report. On seed 4 the peak fill compare is left, 13
endpoints at -0.091 ns from the status side's fill count through a 21-bit
compare to the peak register's clock enable. Hold, crossings and the
controlled start pass on both seeds.

```
-0.150 ns  core.sram_controller -> core.sram_controller
     0.896   side_restart.Q (fanout 6)
     3.598   side_restart_LUT4_D_1.F (fanout 47)
     8.427   open_sum_TRELLIS_FF_Q_32.DI
```

The other clocks on the same runs:

| Run | Word left | Word right | Merge | Bridge | Command |
|---|---|---|---|---|---|
| `bbbd197`, seeds 1 to 4 | 100.8 to 108.5 | 87.0 to 101.6 | 78.1 to 84.3 | 103.5 to 122.5 | 65.2 to 69.5 |
| `53a8a00` seed 1 | 102.5 | 101.2 | 70.3 | 105.9 | 66.2 |
| `7639956` seed 4 | 91.7 | 96.4 | 84.0 | 112.4 | 70.9 |
| tree before `906ad71`, seeds 1, 4 | 103.3, 94.0 | 97.2, 102.2 | 83.8, 79.0 | 113.3, 92.9 | 62.1, 62.9 |
| `906ad71` seeds 1, 4 | 94.3, 96.0 | 94.5, 96.6 | 81.2, 86.2 | 89.6, 109.3 | 58.8, 69.1 |
| `5552fba` seeds 1 to 4 | 85.1, 107.5, 104.5, 92.1 | 97.7, 100.5, 94.6, 74.6 | 71.8, 80.4, 75.4, 72.5 | 93.7, 118.9, 108.9, 116.1 | 62.6, 64.3, 61.8, 62.2 |
| `c858f61` seeds 1, 4 | 97.5, 96.6 | 98.0, 93.3 | 80.9, 76.9 | 84.6, 107.7 | 68.2, 70.4 |

## What failed or was not checked

On `5552fba` the merge clock misses 75 MHz on seeds 1 and 4 (71.8 and
72.5 MHz) and meets it on seeds 2 and 3. Its worst paths on seeds 1 and 4
are node-to-node paths of the merge tree in rows 89 to 92, at the bottom
edge beside the SRAM side, with 10 to 12 ns of routing. The word clocks fall
to 85.1 and 74.6 MHz on one seed each, in the decoders. Seed 2 meets every
clock but the SRAM clock. The merge clock fell to 70.3 MHz on one seed of
`53a8a00` too, so the spread of the seeds alone may explain it, but no run
here separates the two. On `c858f61` the merge clock meets 75 MHz on both
seeds and the word clocks miss 100 MHz on both (93.3 to 98.0 MHz).

The bridge clock fell below 100 MHz on four of the twelve runs (84.6 to
93.7 MHz). Its worst path is the output FIFO's fetch enable from the
bridge's request to the block RAM clock enable, the free read side that the
floorplan section describes, and the block RAM sat 40 rows below the bridge
on those seeds.

Seeds 2 and 3 of `c858f61` were not routed. `tb-full`, coverage, the netlist
smoke test and the four-state run were not run on any of these commits.
