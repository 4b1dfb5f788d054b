# Twenty-fourth full place and route

## What was run

`make synth` and `make pnr-seeds PNR_ROUTER_OPTIONS=--tmg-ripup` on clean
clones of three commits, side by side. Each commit adds only the
`PNR_ROUTER_OPTIONS` variable to `mk/flow.mk` to the RTL of an earlier run,
so the synthesized netlists and the placements are those of that run and
only the routing differs:

* `0ffacdd`: the RTL of `07ed95f` (the twenty-third run, the landed state).
* `eb1acc4`: the RTL of `8ccef0d` (the twentieth run).
* `d8477cd`: the RTL of `bbe205c` (the fourteenth run).

`--tmg-ripup` makes router2 route again, on every iteration, each net with an
arc of negative slack, and not only the nets on overused wires. The runs
before this one named worst paths of 80 to 90 % routing, among them single
routes of 4 to 5 ns inside one side. `make setup-report` and
`make signoff-seeds` ran on `d8477cd` only.

## Result

| Clock | Target (MHz) | `0ffacdd` seeds 1 / 4 | `eb1acc4` seeds 1 / 2 / 4 | `d8477cd` seeds 1 / 2 / 3 / 4 |
|---|---|---|---|---|
| Word, left | 100 | 103.3 / 99.3 | 101.9 / 104.6 / 108.8 | 104.0 / 106.0 / 108.9 / 98.2 |
| Word, right | 100 | 108.0 / 100.8 | 105.3 / 104.8 / 100.6 | 105.2 / 100.2 / 104.3 / 105.4 |
| Merge | 75 | 81.3 / 78.8 | 81.5 / 81.2 / 83.7 | 85.4 / 77.2 / 80.0 / 78.5 |
| SRAM | 125 | 139.0 / 135.8 | 134.4 / 134.1 / 131.4 | 132.7 / 126.7 / 124.0 / 127.5 |
| Bridge | 100 | 123.2 / 116.1 | 117.2 / 119.0 / 114.3 | 115.5 / 111.9 / 121.3 / 114.1 |
| Command | 50 | 63.7 / 66.8 | 68.6 / 61.0 / 65.2 | 63.4 / 58.3 / 71.8 / 68.7 |

* `eb1acc4`: seeds 1, 2 and 4 meet every clock. Without the option the same
  placements gave 96.9 MHz on the left word clock of seed 1; seeds 2 and 4
  are unchanged, because their routing had no failing arc to rip up.
* `d8477cd`: seeds 1 and 2 meet every clock; seed 3 misses the SRAM clock
  (124.0 MHz) and seed 4 the left word clock (98.2 MHz). `make signoff-seeds`
  passes on seeds 1 and 2 (hold 0.383 ns, 2,306 crossings, start pins within
  1.227 ns of each other on seed 1) and fails the crossing check on seeds 3
  and 4: the deserializer start reset reaches its far pins in 11.386 ns
  against 10 ns. That RTL lacks the per-side copies of that reset that
  `95423e9` added for this path.
* `0ffacdd`: seed 1 is unchanged, seed 4 meets every clock except the left
  word clock (99.3 MHz, it was 106.5 without the option, while its right
  word, merge and bridge clocks rose from 96.4, 74.3 and 88.9 MHz).

On every seed that finished, router2 ended on the first iteration without
overused wires, in 57 to 102 iterations and 184 to 284 s. Seeds 2 and 3 of
`0ffacdd` and seed 3 of `eb1acc4` did not finish: after a legal routing
(iterations 82, 79 and 125) they went on ripping up the same 4, 5 and 12
failing arcs without reducing them, and were stopped outside the flow at iterations
555, 530 and 461. nextpnr 0.11.1 gives up with an error at iteration 1000 and
then leaves no routed design, so the flow cannot take the option as it is.

![placement of seed 2 of d8477cd, coloured by floorplan region](img/pnr-full-twenty-fourth-seed2.png)

## Critical paths

The worst paths are of the same families as before: on `d8477cd`, the
merge root's `release_epoch` enable (12.94 ns, seed 2) and the node's
`last_key` reset input (12.49 ns, seed 3), the register crossing's read data
reset input on the SRAM clock (8.06 ns, seed 3), and the decoder's
`ack_pending` into the FIFO's write data enable on the left word clock
(10.18 ns, seed 4).

## What follows

Take the option into the flow with a wrapper that stops a stalled rip-up and
places and routes that seed again without it (`scripts/flow/route_seed.sh`),
and run the full flow on the RTL of `8ccef0d`, which has the start reset
copies and met every clock on three seeds here.
