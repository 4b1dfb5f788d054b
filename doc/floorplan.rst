Floorplan
=========

The floorplan keeps each part of the data path beside the pins and block RAMs
that it uses. The two link sides sit against their own banks, the merge tree
fills the middle of the die between them, the SRAM side runs along the bottom
edge, and the bridge with the register hub sits under the top banks. The
regions are given to nextpnr by ``scripts/flow/floorplan.py``, which the flow
loads as a ``--pre-place`` script.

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
         status and register split, merge time copy,
         command unit
readout  Burst writer, burst and side FIFOs, framer,    2-124, 86-93    984     3,936   46-80, 70-82    30
         SRAM controller, SRAM pin logic, output FIFO
         write side
host     Bridge, register hub, bridge pin logic,        43-83, 2-9      328     1,312   46-80, 14-23    15
         output FIFO read side
=======  =============================================  ==============  ======  ======  ==============  =====

The merge region overlaps each link side by twelve columns (31 to 42 and 84
to 95). The link FIFOs cross these boundaries, and the overlap lets the placer
even out the density of the three regions instead of packing each one to its
own edge. The three together cover 9,143 tiles. No other logic rectangles
overlap. The block RAM rectangles of the readout and host regions lie inside
the merge rectangle, which is allowed because only DP16KD cells are
constrained to them and the merge region holds no block RAM. Block RAM
rectangles never overlap each other.

The command unit is placed in the merge region because it serves the
receivers of both sides and drives command pins at both lower corners. The
reset synchronizer of the burst FIFO's write side (``core.merge_burst_reset``)
is placed in the readout region beside that FIFO. Cells that no rule names
stay free and can be placed anywhere, including the free space of a region.
These are the supervisor, the register crossings, the clock unit, the start
sequencer and the shared part of the time base.

The start copies at the top level (``start_bank[n]``, ``start_side[n]`` and
``link_cell[n].phy.start_reset``) drive the deserializers, edge clock
synchronizers and clock dividers of one bank or side. Each copy gets its own
small region, the bounding box of the I/O cells that it drives (through at
most one more copy) widened by three tiles and clipped to the logic grid.
The I/O cells carry their sites from the constraint file before placement,
so the box is known when the script runs. The script stops nextpnr if a copy
drives no such cell.

Rules
~~~~~

A cell belongs to the first rule whose hierarchy prefix matches its name.
The asynchronous FIFOs are split by side, because the read side of a link FIFO
runs on the merge clock and feeds a merge leaf. Registers named
``read_*``, ``fetch*``, ``next_held``, ``spare``, ``pop``, ``held`` and the
write pointer synchronizer of ``core.link_side[n].link[m].fifo`` go to the
merge region, and the rest of the FIFO, with its memory, goes to the link side.
The output FIFO is split the same way between the readout and host regions.

nextpnr keeps some cells together as clusters, for example the two halves of
every carry cell and the carry chain that they belong to, including the
carry-in cell that nextpnr adds at the start of a chain and names
``$nextpnr_CCU2C_*``. The placers cannot legalise a cluster whose cells lie
in regions that do not overlap. The script therefore joins cells that are
linked by a dedicated connection (carry ``FCI``, wide-function ``FXA`` and
``FXB``, distributed RAM ``WAD0``, and a flip-flop's ``DI`` from the LUT in its
slice) and moves every member of such a group to the region of most of its
named members. On the current netlist this moves 3,440 cells of 21,074
groups.

Sizing
------

A region's fill is the larger of its LUT and flip-flop counts divided by the
eight of each that a tile holds, over the tiles of its logic rectangle. The
LUT count includes two LUT positions for every distributed RAM write port,
which takes slice C of its tile. The counts below are nextpnr's packed cells
of the synthesized netlist at commit ``e251e58`` (the netlist of the fourth
full place and route), as the script prints them.

=================  ======  ======  ======  ======  =====  ======  =====
Region             LUT4    FF      Tiles   Tiles   Fill   Block   Sites
                                   needed  given          RAMs
=================  ======  ======  ======  ======  =====  ======  =====
left               15,001  10,965  1,876   3,157   59.4%  65      76
right              15,145  11,008  1,894   3,157   60.0%  65      72
merge              23,473  19,561  2,935   4,485   65.4%  0       0
left, merge and    53,619  41,534  6,703   9,143   73.3%
right together
readout            5,640   3,768   705     984     71.6%  18      30
host               1,839   1,070   230     328     70.1%  4       15
free               770     948
=================  ======  ======  ======  ======  =====  ======  =====

The fill limit is 76 %, for every region and for the band that the link
sides and the merge region share. The design fills 73.6 % of the die's logic
cells and routed there without a floorplan on four seeds, while it did not
route at 87 %. A floorplan of the older netlist with the link sides and the
merge region side by side at 74.5 % to 75.7 % and no overlap did not route
either (see the run record ``runs/pnr-floorplan.md``). No region can be much
emptier than the die as a whole without another being fuller, so the limit
sits a little above the whole design's density.

Block RAM counts set the block RAM rectangles:

* Each link side holds 16 link FIFOs of four DP16KD and one eye-scan memory,
  so 65 sites. The rectangle reaches column 44 in the left half and column 82
  in the right half to find them in four rows.
* The readout region holds the burst FIFO (16) and the two framer buffers, so
  18 sites in rows 70 and 82 at the middle of the die, above the SRAM pins.
* The host region holds the output FIFO (4) in row 22, the first block RAM
  row below the bridge pins.

The merge region reaches down to row 85 so that the root of the tree, which
meets the burst writer, can sit at its bottom edge next to the readout region.
It starts at row 11, below the host region.

Checks
------

The script stops nextpnr with an error when a region or the shared band is
fuller than 76 %, when a region holds more block RAMs than its sites, when two
logic rectangles overlap that are not listed as overlapping, when a rule
matches no cell (a renamed hierarchy), or when the device grid that nextpnr
loaded differs from the grid above. A failed check ends the
place and route run.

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
lies outside its rectangle. It also fails if no cell carries the attribute or
a cell is not placed. The pnr rule makes the picture and the bitstream after
a run that misses timing too, and it still ends with an error, so
``make pnr-seeds`` still fails.

You can try a subset of the regions without editing the script. The
``FLOORPLAN_ONLY`` environment variable lists the regions to constrain,
separated by commas, and ``.logic`` or ``.bram`` after a name limits it to
that rectangle (for example ``FLOORPLAN_ONLY=readout,host,left.bram,right.bram``).
The start copies are constrained in every case.

Placer behaviour
----------------

nextpnr-ecp5 0.11.1 honours region constraints in all three placers, but at
different stages:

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

Measured effect
---------------

On the netlist of commit ``e251e58``, seeds 1 and 2, the floorplan raises the
merge clock by 4.6 and 6.8 MHz over the same seeds without it, and both seeds
meet 75 MHz. The word clocks move by less than 3.5 MHz either way. The command
clock loses about 12 MHz because the command unit spreads over the wide merge
region, and it still meets 50 MHz. The SRAM clock loses 10.8 MHz on seed 2
because the output FIFO memory sits in the host block RAM rectangle, far from
the write side in the readout region. A few LUTs of the receivers' command
handshake and of the command unit are placed outside their rectangles, so the
picture step fails on both seeds.
