# Thirty-third full place and route

## What was run

Three runs of `make synth`, then `make pnr SEED=n` side by side, on clean
clones, with the flow change of `edef6b8`: nextpnr times every clock 0.3 ns
shorter than its target (`scripts/flow/pnr_constraints.py`), and a seed
passes only when nextpnr meets every target and the setup report finds no
endpoint below 0 ns (`scripts/flow/seed_verdict.py`).

| Run | Commit | RTL | nextpnr margin | Seeds |
|---|---|---|---|---|
| A | `edef6b8` | `b5c09a2` with one word reset copy per link | 0.3 ns | 1 to 8 |
| B | `edef6b8` | as A | 0 ns | 1 to 4 |
| C | `e00ce95` | `b5c09a2` | 0.3 ns | 1 to 4 |

## Cause

The release 1.1 seeds that met every clock by nextpnr's figures failed the
setup report on single long routes: the side FIFO's read reset into its
middle copies (7.1 ns of route), the SRAM controller's peak compare into
the enables of the peak register, and a link FIFO's stage register. nextpnr
times a fabric input with the database's listed setup time of 0 ps and
every clock route with zero delay, so it treats such a path as met once it
fits the period, and stops improving it. The setup report adds the clock
branch delay and, as the release bar requires, the larger of the
database's setup and hold figures. A shorter period for nextpnr alone makes
it work on those paths.

## Results

With a word reset copy per link (runs A and B), the static placer's strict
legalisation of 71,454 cells did not finish on any seed: 20 minutes on all
eight seeds of run A and 14 minutes on all four of run B, where every
earlier netlist legalised in a few minutes. Run C, the same flow with the
copy per four links of release 1.1, legalised on every seed. The copy per
link raises the number of distinct reset nets of the word domains from 8
to 32, and the flip-flops of a slice share one reset net, which is the
likely cause. The copy per four links stays (README, known issue 30).

Run C, seed 4, against the shortened periods:

```
clock '$glbnet$clk_word_left': 103.32 MHz (PASS at 103.09 MHz)
clock '$glbnet$clk_word_right': 105.20 MHz (PASS at 103.09 MHz)
clock '$glbnet$clk_merge': 79.54 MHz (PASS at 76.73 MHz)
clock '$glbnet$clk_sram': 130.19 MHz (PASS at 129.87 MHz)
clock 'clk_bridge': 110.11 MHz (PASS at 103.09 MHz)
clock 'clk_command': 64.45 MHz (PASS at 50.76 MHz)
```

| Figure | Release 1.1 seed 4 | Run C seed 4 |
|---|---|---|
| Word, left / right (MHz) | 107.5 / 106.2 | 103.3 / 105.2 |
| Merge (MHz) | 86.0 | 79.5 |
| SRAM (MHz) | 126.2 | 130.2 |
| Bridge (MHz) | 110.1 | 110.1 |
| Setup report, listed setup times (0 ps), endpoints below 0 ns | 3 | 0 |
| Setup report, larger figure, endpoints below 0 ns | not run | 1 (-0.106 ns) |

The one endpoint left is inside a decoder, whose first register routes
4.5 ns to its first LUT:

```
-- -0.106 ns  core.link_side[*].link[*] -> core.link_side[*].link[*]
   0.896 +0.896  core.link_side[0].link[5].decoder.word0_TRELLIS_FF_Q_29.Q  (fanout 10)
   5.439 +4.543  ...link[5].decoder.illegal_LUT4_Z_C_..._LUT4_Z_1.C
  10.115 +0.122  core.link_side[0].link[5].decoder.kept_hit_TRELLIS_FF_Q.DI
```

Seeds 1 to 3 of run C placed with much lower estimates (SRAM 68 to 104 MHz
before routing) and their rip-up went on past iteration 770 with 0 or 1
overused wires and 8 to 93 failing arcs. Their wrappers
(`scripts/flow/route_seed.sh`) had been stopped at 05:18 UTC together with
run B, which was started from the same shell and shared their process
group, so nothing applied the stall rule, although the log of seed 2 held
690 iterations without overuse. They were stopped by hand at 05:56 UTC with
no routed result, and seeds 1 to 3 are therefore not reported.

With the larger figure, the setup report also fails release 1.1's
committed seed 8 with 22 endpoints (worst -0.285 ns, the SRAM controller's
peak compare), where the listed setup times gave 14.

![placement of run C, seed 4, coloured by floorplan region](img/pnr-full-thirty-third-seed4.png)

## What followed

The next runs take the release 1.2 RTL, which replaces the SRAM
controller's peak compare by a registered flag, and derive the margin from
the setup report's own model: 0.27 ns of setup figure plus 0.15 ns of clock
branch delay, 0.42 ns (`af22e2a`). A run with 0.3 ns on the same netlist is
kept beside it for comparison.
