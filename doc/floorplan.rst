Floorplan
=========

The floorplan gives each part of the data path a region beside the pins and
block RAMs that it uses. The two link sides sit against their own banks, the
merge tree fills the middle of the die between them, the SRAM side runs along
the bottom edge, and the bridge with the register hub sits under the top
banks. The regions are given to nextpnr by ``scripts/flow/floorplan.py``,
which the flow loads as a ``--pre-place`` script. When the regions are bound,
``scripts/flow/floorplan_repair.py`` returns the few cells that the placer
leaves outside them before routing starts.

The committed flow runs the script with ``FLOORPLAN_MODE=tag``. Every cell is
then named with its region, but no cell is bound to it, the repair step has
nothing to move, and the placement picture shows where each unit lands when
the placer is free. Three floorplans were measured, each on the netlist of the
full run before it (``runs/pnr-floorplan.md`` on commit ``c0a9fe5``,
``runs/pnr-floorplan-second.md`` on ``e251e58`` and
``runs/pnr-floorplan-third.md`` on ``58bde17``). Each lifted the merge clock
by 3 to 17 MHz against the same seed without regions, and each cost the word,
SRAM, bridge or command clock between 1 and 31 MHz, so the regions are not
bound. You can bind them with ``make pnr FLOORPLAN_MODE=constrain``, and the
region sizes below are checked in that mode only.

Coordinates are nextpnr's tile grid of the LFE5U-85F. Column 0 is the left
edge and column 126 the right edge. Row 0 is the top edge (banks 0 and 1) and
row 95 the bottom edge (banks 4 and 8). Logic tiles fill columns 2 to 124 and
rows 2 to 93, except rows 10, 34 and 58, which hold the multipliers, and rows
22, 46, 70 and 82, which hold 52 DP16KD sites each. That leaves 123 columns by
85 rows, or 10,455 logic tiles. A logic tile holds four slices, so eight LUT4
and eight flip-flops.

Regions
-------

Every region has a rectangle for its logic and, where it holds block RAMs, a
second rectangle for its DP16KD cells. Rectangles are inclusive.

=======  =============================================  ==============  ======  ======  ==============  =====
Region   Contents                                       Logic (x, y)    Tiles   Slices  Block RAM       Sites
                                                                                        (x, y)
=======  =============================================  ==============  ======  ======  ==============  =====
left     Receivers, decoders, counters and link FIFO    2-42, 2-85      3,157   12,628  2-44, 2-82      76
         write sides of links 0 to 15, left time copy
right    The same for links 16 to 31, right time copy   84-124, 2-85    3,157   12,628  82-124, 2-82    72
merge    Merge tree, link FIFO read sides, merge        31-95, 11-85    4,485   17,940  none            0
         status and register split, merge time copy
readout  Burst writer, burst and side FIFOs, framer,    2-124, 86-93    984     3,936   46-80, 46-82    45
         SRAM controller, SRAM pin logic, output FIFO
         write side and memory
host     Bridge, register hub, bridge pin logic         43-83, 2-9      328     1,312   none            0
=======  =============================================  ==============  ======  ======  ==============  =====

The merge region overlaps each link side by twelve columns (31 to 42 and 84
to 95). The link FIFOs cross these boundaries, and the overlap lets the placer
even out the density of the three regions instead of packing each one to its
own edge. The three together cover 9,143 tiles. No other logic rectangles
overlap. The block RAM rectangle of the readout region lies inside the merge
rectangle, which is allowed because only DP16KD cells are constrained to it
and the merge region holds no block RAM. Block RAM rectangles never overlap
each other.

The command unit stays free. It serves the receivers of both sides, and its
four command pairs are split between bank 6 on the left and bank 3 on the
right, so no small rectangle lies near all of its loads. In the merge region
of the second floorplan its registers were spread over up to 39 columns and
its clock lost about 12 MHz (``runs/pnr-floorplan-second.md``). The reset
synchronizer of the burst FIFO's write side (``core.merge_burst_reset``)
belongs to the readout region beside that FIFO. Cells that no rule names stay
free and can be placed anywhere, including the free space of a region. These
are the command unit, the output FIFO read side, the supervisor, the register
crossings, the clock unit, the start sequencer and the shared part of the time
base.

The start copies at the top level (``start_bank[n]``, ``start_side[n]`` and
``link_cell[n].phy.start_reset``) drive the deserializers, edge clock
synchronizers and clock dividers of one bank or side. Each copy gets its own
small region, the bounding box of the I/O cells that it drives (through at
most one more copy) widened by three tiles and clipped to the logic grid. The
I/O cells carry their sites from the constraint file before placement, so the
box is known when the script runs. The script stops nextpnr if a copy drives
no such cell. In tag mode the copies carry only a tag, like every other cell,
and the start check measures the spread that the free placement gives. On seed
1 of the tenth full run the copy of link 28 was placed at column 81, 40
columns from its box, and the start spread grew to 3.712 ns of the 5 ns limit
(``runs/pnr-full-tenth.md``, commit ``1ba6351``). In the twenty-fifth full run
the spread is 1.140 to 1.463 ns on the four seeds
(``runs/pnr-full-twenty-fifth.md``, commit ``750b6a3``). Two ways of keeping
the copies in their boxes in tag mode were tried on the eleventh full run
(``runs/pnr-full-eleventh.md``). Bound, they kept the static placer's strict
legaliser busy for more than 12 minutes on three seeds of four. Moved by the
repair step before routing, five to seven copies a seed found no free
flip-flop in their boxes whose slice takes the command clock, because the
word-side logic fills those tiles.

Rules
~~~~~

A cell belongs to the first rule whose hierarchy prefix matches its name.
The asynchronous FIFOs are split by side, because the read side of a link FIFO
runs on the merge clock and feeds a merge leaf. Registers named
``read_*``, ``fetch*``, ``next_held``, ``spare``, ``pop``, ``held`` and the
write pointer synchronizer of ``core.link_side[n].link[m].fifo`` go to the
merge region, and the rest of the FIFO, with its memory, goes to the link side.

The output FIFO is written on the SRAM clock at the bottom edge and read on
the bridge clock under the top banks, about 80 rows away. Its write side
drives the memory from registers alone, so the memory goes with the write
side into the readout block RAM rectangle. The read side is not registered at
the memory. The fetch enable that drives the block RAM clock enable is
decoded from the bridge's read request, and the block RAM output feeds the
fabric head register without an output register. Its registers (``fetch*``,
``fill``, ``read_*``, ``block_pending``, ``consumed_last``,
``block_consumed`` and the block count synchronizer) therefore stay free, so
the placer can put them between the memory and the bridge, and the readout
block RAM rectangle reaches up to row 46, halfway down the die, so that the
memory can move towards them. The placer did not keep the free read side
together, and the bridge clock lost 31 MHz (see `Measured effect`_).

nextpnr keeps some cells together as clusters, for example the two halves of
every carry cell and the carry chain that they belong to, including the
carry-in cell that nextpnr adds at the start of a chain and names
``$nextpnr_CCU2C_*``. The placers cannot legalise a cluster whose cells lie in
regions that do not overlap. The script therefore joins cells that are linked
by a dedicated connection (carry ``FCI``, wide-function ``FXA`` and ``FXB``,
distributed RAM ``WAD0``, and a flip-flop's ``DI`` from the LUT in its slice)
and moves every member of such a group to the region of most of its named
members. On the netlist of commit ``e251e58`` this moved 3,440 cells of 21,074
groups (``runs/pnr-floorplan-second.md``).

Sizing
------

A region's fill is the larger of its LUT and flip-flop counts divided by the
eight of each that a tile holds, over the tiles of its logic rectangle. The
LUT count includes two LUT positions for every distributed RAM write port,
which takes slice C of its tile. The counts below are nextpnr's packed cells
of the synthesized netlist at commit ``58bde17`` (the netlist of the fifth
full place and route, ``runs/pnr-full-fifth.md``, and of
``runs/pnr-floorplan-third.md``), as the script prints them. They were not
taken again on the release netlist.

=================  ======  ======  ======  ======  =====  ======  =====
Region             LUT4    FF      Tiles   Tiles   Fill   Block   Sites
                                   needed  given          RAMs
=================  ======  ======  ======  ======  =====  ======  =====
left               15,043  11,505  1,881   3,157   59.6%  65      76
right              15,309  11,668  1,914   3,157   60.6%  65      72
merge              25,618  22,922  3,203   4,485   71.4%  0       0
left, merge and    55,970  46,095  6,997   9,143   76.5%
right together
readout            5,713   4,024   715     984     72.6%  22      45
host               1,639   998     205     328     62.5%  0       0
free               1,450   1,550
=================  ======  ======  ======  ======  =====  ======  =====

The fill limit is 78 %, for every region and for the band that the link
sides and the merge region share. It was set just above the fill of the
netlist of ``58bde17``, which packed into 77.0 % of the die's LUTs (64,442 of
83,640, ``runs/pnr-full-fifth.md``). The band covers 87 % of the logic tiles,
so its fill cannot be much lower than the die's. The release netlist packs
into 68.6 % (57,410 of 83,640, ``runs/pnr-full-twenty-fifth.md``, commit
``750b6a3``). An older netlist did not route at 87 %, and a floorplan of it
with the link sides and the merge region side by side at 74.5 % to 75.7 % and
no overlap did not route either (``runs/pnr-floorplan.md``, commit
``c0a9fe5``).

Block RAM counts set the block RAM rectangles:

* Each link side holds 16 link FIFOs of four DP16KD and one eye-scan memory,
  so 65 sites. The rectangle reaches column 44 in the left half and column 82
  in the right half to find them in four rows.
* The readout region holds the burst FIFO (16), the two framer buffers and
  the output FIFO (4), so 22 sites. Its rectangle covers columns 46 to 80 of
  rows 46, 70 and 82, above the SRAM pins, and row 46 is there for the
  output FIFO memory.
* The host region holds no block RAM.

The merge region reaches down to row 85 so that the root of the tree, which
meets the burst writer, can sit at its bottom edge next to the readout region.
It starts at row 11, below the host region.

Checks
------

The script stops nextpnr with an error when a rule matches no cell (a renamed
hierarchy), when a start copy drives no placed I/O cell, or when the device
grid that nextpnr loaded differs from the grid above. With the regions bound
it also stops when a region or the shared band is fuller than 78 %, when a
region holds more block RAMs than its sites, or when two logic rectangles
overlap that are not listed as overlapping. In tag mode it only prints these
three. A failed check ends the place and route run.

You can estimate the table before place and route from the synthesized
netlist:

.. code-block:: sh

   python3 scripts/flow/floorplan.py --netlist build/flow/abiuret.json

The estimate counts two LUTs a carry cell and six a distributed RAM, and it
does not see the cells that nextpnr adds, so its fill is a few percent lower
than the packed figure.

The script also writes each constrained cell's region into its
``floorplan_region`` attribute (``anchor`` for a start copy, whose rectangle
goes into ``floorplan_box``), which nextpnr keeps in the routed netlist
(``build/flow/routed_seed<n>.json``). After routing,
``scripts/flow/placement_picture.py`` reads that netlist and writes
``build/flow/placed_seed<n>.png``, four pixels a tile (508 by 384, a few kB).
Every occupied tile takes the colour of the region that holds most of its
cells, and the logic rectangles are outlined in black.

=======  ==========
Region   Colour
=======  ==========
left     blue
right    green
merge    red
readout  yellow
host     purple
anchor   cyan
free     grey
=======  ==========

The picture step fails, and names the first cells, if any constrained cell
lies outside its rectangle. In tag mode it prints, for each region, how many of
its cells the free placement put outside the rectangle, and does not fail on
them. It also fails if no cell carries the attribute, a
cell is not placed or a block RAM belongs to a region without a block RAM
rectangle. ``make floorplan-selftest`` runs the picture step on four small
placed netlists in ``tests/cases/floorplan`` (one correct, one with a cell
outside its region, one with an unplaced cell and one with no region
attribute) and fails unless each gives its expected verdict. The pnr rule makes the picture and the bitstream after
a run that misses timing too, and it still ends with an error, so the seed
fails the seed verdict of ``make signoff-seeds``.

You can try a subset of the regions without editing the script. The
``FLOORPLAN_ONLY`` environment variable lists the regions to constrain,
separated by commas, and ``.logic`` or ``.bram`` after a name limits it to
that rectangle (for example ``FLOORPLAN_ONLY=readout,host,left.bram,right.bram``).
A subset binds the start copies only when it names them with the entry
``start``; otherwise they are tagged as in tag mode.

Placer behaviour
----------------

nextpnr-ecp5 0.11.1 honours region constraints in all three placers, but at
different stages, and the static placer does not hold every cell to its
region:

=========  =================================  ================================
Placer     Global placement                   Legalisation and refinement
=========  =================================  ================================
static     Ignores regions. Cells spread as   The strict legaliser accepts only
           if unconstrained.                  bels inside the cell's region and
                                              searches outward from the solver
                                              position until it reaches one.
                                              The annealer that follows moves
                                              cells only within their regions.
heap       The spreader limits every cell to  The legaliser searches a window
           its region's bounding box.         no wider than half the region
                                              around the cell.
sa         Places and moves cells only        Same.
           within their regions.
=========  =================================  ================================

A small design (two blocks of about 770 cells, one constrained to tiles 2 to
15 in both directions) placed every constrained cell inside the corner with
each placer, while without the constraint none of them landed there. On the
full design, before the script kept clusters whole, the static legaliser ran
for more than twelve minutes without finishing and was stopped, and HeAP
stopped with ``Unable to find legal placement`` on a carry-in cell whose chain
lay in another region.

The flow keeps the static placer. Because its global placement does not see
the regions, its legaliser moves many cells a long way, and the annealer then
has more to repair. The run records ``runs/pnr-floorplan.md`` and
``runs/pnr-floorplan-second.md`` give the cost.

With the second floorplan bound (``runs/pnr-floorplan-second.md``), the static
placer left six or seven LUTs outside their regions, one to three tiles over
the edge of a neighbouring region. They were LUTs of the receivers' command
handshake and of the command unit, the same cells on both seeds. On seed 1
none of them was tied to a slice neighbour by a dedicated connection, and none
shared a net with the other cells of its slice, so the cluster grouping was
not the cause. The stage of the placer that moves them was not found.
``scripts/flow/floorplan_repair.py`` runs as the ``--pre-route`` script and
moves every constrained cell that lies outside its rectangle to the nearest
free bel of its type inside, keeping the slice legal. It does not move a cell
that is tied to its slice by a carry, a wide-function mux, a distributed RAM
port or a flip-flop ``DI`` from its LUT, and it reports such a cell as a
failure, which the picture step then also fails.

Routing
-------

The flow routes with router2 and its timing-driven rip-up (``--tmg-ripup``,
``PNR_ROUTER_OPTIONS`` in ``mk/flow.mk``). Without it, router2 routes again
only the nets on overused wires, so an arc that took a detour while the
routing was congested keeps it once the congestion is gone. With it, every
net with an arc of negative slack is routed again on every iteration. The
option changes only the routing: on the same placements it met every clock
on seeds that had missed one by up to 3 % (``runs/pnr-full-twenty-fourth.md``).

When a clock cannot be met on a placement, router2 goes on ripping up the
same failing arcs on a legal routing, and nextpnr 0.11.1 gives up with an
error at iteration 1000, leaving no routed design. ``scripts/flow/route_seed.sh``
therefore stops a run after 40 iterations without overuse and with failing
arcs, or when it gives up or reaches the time limit, and places and routes
that seed again from the start without the option. It also stops a run
whose fewest overused wires has not fallen for 80 iterations, because on the
netlist with the channel filter the rip-up let the overuse grow past 10,000
wires on one seed and crawl from 409 to 0 over 600 iterations on another
(``runs/pnr-full-twenty-sixth.md``). The summary of such a
seed names the first run's log (``pnr_seedN_ripup.log``) and says that its
figures come from the second run. ``make route-seed-selftest`` checks the
wrapper against a stand-in for nextpnr.

In the twenty-fifth full run (``runs/pnr-full-twenty-fifth.md``, commit
``750b6a3``) seeds 1, 2 and 4 routed with rip-up in 57 to 72 iterations and
meet every clock. The rip-up of seed 3 kept 12 failing arcs on a legal
routing, the wrapper stopped it at iteration 164, and the seed routed again
without rip-up in 118 iterations and misses three clocks.

Measured effect
---------------

On the netlist of commit ``e251e58``, seeds 1 and 2, the floorplan with the
command unit in the merge region and the output FIFO memory in row 22 raised
the merge clock by 4.6 and 6.8 MHz over the same seeds without it
(``runs/pnr-floorplan-second.md``). The command clock lost about 12 MHz and
the SRAM clock up to 10.8 MHz.

On the netlist of commit ``58bde17``, seed 2, the floorplan above raises the
merge clock from 75.3 to 78.5 MHz, and every other clock is slower than
without a floorplan. The bridge clock falls from 98.8 to 67.4 MHz, because
the free read side of the output FIFO is spread from the bottom edge to the
top and one bridge cycle crosses the die three times. The command clock falls
from 63.8 to 53.1 MHz and still meets 50 MHz. The read side of the output
FIFO therefore needs a region of its own near the bridge, and the free read
side is not a working layout. The run record ``runs/pnr-floorplan-third.md``
gives the paths.

A fourth trial bound only a compact readout region (logic in columns 43 to 83
and rows 66 to 93, block RAMs in columns 42 to 82 and rows 46 to 82, 60.6 %
full) on the netlist of commit ``750a50a``, seeds 2 and 4, where the SRAM
clock had reached 91.8 and 86.7 MHz without regions
(``runs/pnr-full-sixth.md``). This trial has no run record of its own. The
SRAM data pins sit on both side edges (18 on bank 6 and 18 on bank 3, rows 56
to 92), so the box was centred between them. The static placer's strict
legaliser had not finished after 23 minutes on either seed, and both runs were
stopped. The readout units therefore stay free as well.
