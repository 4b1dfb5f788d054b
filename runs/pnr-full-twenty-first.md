# Twenty-first full place and route

## What was run

`make synth`, `make pnr-seeds`, `make setup-report SEED=n` and
`make signoff-seeds`, all with `FLOORPLAN_MODE=constrain
FLOORPLAN_ONLY=left.bram,right.bram`, on clean clones of two commits:

* `181a3b6`: the RTL of the eighteenth run (`95423e9`) with the floorplan
  script letting a subset leave the start copies unbound.
* `c01b978`: the RTL of the twentieth run (`8ccef0d`) with the same script.

The block RAMs of the link sides (130, the link FIFOs and the eye memories)
are bound to the block RAM rectangles of their side. Every other cell is
placed freely. The nineteenth run had shown a link FIFO's block RAM, and with
it the stage register of its write port, at the far corner of the die from
its decoder.

## Result

Every seed of both commits routes (68 to 121 router2 iterations). No seed
meets every clock, and the SRAM clock misses on all eight.

| Clock | Target (MHz) | `181a3b6` seeds 1 to 4 | `c01b978` seeds 1 to 4 |
|---|---|---|---|
| Word, left | 100 | 96.2, 90.8, 104.7, 109.9 | 107.5, 108.7, 106.6, 91.0 |
| Word, right | 100 | 84.9, 104.8, 107.9, 105.2 | 85.9, 109.1, 102.1, 103.3 |
| Merge | 75 | 88.1, 82.8, 83.0, 81.6 | 81.9, 79.3, 80.2, 73.4 |
| SRAM | 125 | 110.6, 84.9, 106.1, 104.6 | 111.7, 84.8, 108.4, 99.0 |
| Bridge | 100 | 107.2, 110.6, 108.7, 107.9 | 106.2, 117.8, 119.5, 111.6 |
| Command | 50 | 60.9, 55.9, 62.1, 51.8 | 66.0, 62.5, 59.7, 64.0 |

Without the binding, the same RTL gave SRAM clocks of 126 to 139 MHz
(`95423e9`) and 117 to 134 MHz (`8ccef0d`). `make signoff-seeds` passes on
every seed of both commits.

![placement of seed 1 of c01b978, coloured by floorplan region](img/pnr-full-twenty-first-seed1.png)

## Critical paths

The SRAM side's worst paths move into the framer (`reference_status` into
`block_flags`, 10.10 to 11.80 ns) and the controller's reset copies, because
the readout's own block RAMs (burst FIFO, framer, output FIFO) now take the
sites that the sides leave free. The word clocks still miss on the decoder's
entry into the stage register's reset input (11.01 to 11.77 ns) and on the
link reset copies into the link FIFOs' reset synchronizers (11.64 ns), so
the binding did not remove that family either.

## What follows

The block RAMs stay free in the committed flow. The option stays for trials.
