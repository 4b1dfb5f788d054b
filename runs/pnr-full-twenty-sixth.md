# Twenty-sixth full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` and `make
signoff-seeds` on a clean clone of commit `0bdaeeb`, the first netlist with
the channel filter and with four of the six defect fixes of release 1.1
(command frames, reset losses, pipeline assertions, decoder bench and shared
request block, but not the bridge flag capture). The flow is that of release
1.0: static placer, router2 with timing-driven rip-up, and the seed wrapper.

Synthesis gives 41,921 LUT4, 6,579 CCU2C, 156 TRELLIS_DPR16X4 and 57,910
flip-flops, against 40,782, 6,437, 126 and 56,585 in release 1.0. nextpnr
packs 59,153 logic cells (70.7 %, release 1.0 68.6 %) and 57,665 flip-flops.

## Results

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Word, left | 100 | 100.8 | 84.9 | - | - |
| Word, right | 100 | 105.7 | 96.0 | - | - |
| Merge | 75 | 78.6 | 69.3 | - | - |
| SRAM | 125 | 123.4 | 124.8 | - | - |
| Bridge | 100 | 99.6 | 110.6 | - | - |
| Command | 50 | 67.7 | 70.0 | - | - |
| Setup report, endpoints below 0 ns | | 11 | 231 | - | - |
| Routing | | rip-up, 91 iterations | without rip-up, 71 iterations | not placed | not routed |

No seed meets every clock. Seed 1 misses the SRAM clock by 1.3 % and the
bridge clock by 0.4 %. Its word clocks pass, and the setup report finds no
failing endpoint in the decoders, whose worst group has 0.190 ns of slack:

```
setup: FAIL: 11 endpoints with negative slack
     -0.264     11  clock_unit.pll_output.CLKOS2: core.sram_controller -> core.sram_controller
     -0.201     12  clock_unit.pll_output.CLKOS2: core.burst_fifo -> core.burst_fifo
     -0.044      1  clock_unit.pll_output.CLKOS: core.bridge -> core.register_hub
      0.190     75  clock_unit.divider_left.CDIVX: core.link_side[*].link[*] -> core.link_side[*].link[*]
```

The worst SRAM path runs inside the SRAM controller (1.50 ns of logic and
6.61 ns of routing), and the worst bridge path from the bridge's access
address through the register hub's decode, with routes of 3.63 and 4.05 ns
between tiles two and seven columns apart in rows 2 and 3. Both units meet
their targets out of context, so the routes are detours around congestion.
Seed 2 misses four clocks across the merge tree, the receivers and the
decoders (merge tree nodes at -1.974 ns).

![placement of seed 1, coloured by floorplan region](img/pnr-full-twenty-sixth-seed1.png)

## What went wrong in the flow

The static placer's strict legalisation moved cells much further than on
the release netlist: the wire length grew by 200,000 to 228,000 units in
legalisation on seeds 1, 2 and 4, against 173,000 on release 1.0. On seed 3
the strict legalisation of 72,698 cells had not finished after 50 minutes,
and the seed was stopped outside the flow.

The rip-up diverged on two seeds. On seed 4 the overused wires fell to 1,114
at iteration 20 and then grew to 15,208 at iteration 52, where the seed was
stopped outside the flow. On seed 2 they crawled from 409 at iteration 20 to
0 at iteration 536 and then alternated between 0 and 1 with up to 117
failing arcs, until the wrapper's stall rule stopped the run at iteration
639 and the seed was routed again without rip-up. The wrapper waits only for
legal iterations, so it let both runs go on.

## Routed checks

On seeds 1 and 2, hold passes with 0.383 ns, 2,319 crossings and 70 Gray
pointers are within their limits, and the start check passes. Seeds 3 and 4
have no routed design.

## What follows

- The wrapper now also stops a rip-up whose fewest overused wires has not
  fallen for 80 iterations (`scripts/flow/route_seed.sh`), which would have
  stopped seed 4 at about iteration 100 and seed 2 at about iteration 320.
- The side's register data of the decoder unit took two levels of logic for
  three units. The filter and FIFO peak units now give 0 outside their
  answers, which saves 48 LUT4.
- The design is 2.1 % fuller than release 1.0 after packing, and both the
  legalisation and the rip-up show it. The filter itself cannot shrink much
  within its budget (`runs/decoder-area.md`).
