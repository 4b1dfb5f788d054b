Timing Sign-Off
===============

nextpnr-ecp5 times every register-to-register path inside each fabric clock
and reports the result per clock. Four more checks run on the routed design
and cover what nextpnr leaves out: hold, the clock-domain crossings, the
controlled deserializer start and the half-period paths of the bridge flags.
The interfaces to the SRAM, the bridge, the links and the front-end commands
are not timed by any tool here, so each has a budget below. Every figure in a budget is marked with its source:

=========  ==================================================================
Mark       Source
=========  ==================================================================
(db)       Project Trellis timing database for the LFE5U, speed grade 7, which
           is also what nextpnr uses
(ds)       A public data sheet or technical note, named in the text
(a)        Assumed. No document was read for it, and it must be replaced by a
           measured or data-sheet figure
=========  ==================================================================

Running the checks
------------------

The checks read the routed design of one seed in ``FLOW_DIR``. You first
place and route with ``make pnr`` or ``make pnr-seeds``, then run:

==========================  ====================================================
Target                      Result
==========================  ====================================================
``make signoff SEED=n``     Hold, crossings, start and flag check of seed ``n``
``make signoff-seeds``      The same for the committed seed and the three others,
                            then one verdict for each seed
``make signoff-selftest``   The checks on planted faults in
                            ``tests/cases/signoff``, where each must fail
==========================  ====================================================

nextpnr keeps no routing delays in its outputs, so ``make pnr`` loads
``scripts/signoff/export_routing.py`` as a post-route script, and the script
writes ``export_seed<n>.json`` next to the configuration. nextpnr-ecp5 0.11.1
runs the post-route script and writes the configuration and the report before
it exits with an error on a missed clock target, so every routed seed has its
export. The checks refuse an export that is older than the synthesis netlist.

``make signoff-seeds`` runs the four checks on every seed in
``SIGNOFF_SEEDS`` (the committed seed and the three others by default),
whether or not nextpnr met its clock targets on that seed, and prints the
result of every check of every seed. It then gives each seed one verdict
(``scripts/flow/seed_verdict.py``). A seed passes when nextpnr meets every
clock on it and all four checks pass on it, and the release needs the
committed seed and at least one of the others to pass. ``make pnr-seeds``
only reports nextpnr's figures and the setup count of each seed.
``make gate-selftest`` runs both steps on stand-in results in
``tests/cases/gate`` and fails unless each case gives its expected verdict.

Every check fails when it cannot run. A missing or truncated export, netlist
or timing database, a cell type or I/O register mode without a timing model, a
clock gated by logic, a combinational loop, a design without registers,
crossings or start pins, and a crossing that fits no known type all end the
check with ``FAIL``.

Delay model
~~~~~~~~~~~

Routing delays are the sum of the minimum or maximum pip delays along each
routed connection, as nextpnr reports them through ``getPipDelay``. For every
connection outside the dedicated clock networks the export checks that its
maximum sum equals nextpnr's own route delay. Cell delays, clock-to-output
times and hold times come from the timing database (db). A block RAM output
takes the clock-to-output entry of its ``REGMODE_A`` and ``REGMODE_B``
setting, as nextpnr does, so a read through the output register starts at
0.78 to 0.86 ns and a read without it at 4.80 to 5.05 ns. A setting without an
entry in the database ends the check with ``FAIL``. The self-test routes one
block RAM (``tests/cases/signoff/ram_case.sv``), passes its hold check, and
then sets ``REGMODE_A`` of that RAM in a copy of the export to a mode that the
database does not hold, which the check must refuse.

nextpnr gives every route on the global and edge clock networks zero delay.
The global router binds the spine and branch wires without pips, so only the
leaf pips after the branch carry a delay. The checks add 150 ps (a) to the late
arrival of every clock pin fed through such a branch, and two pins on
different branches never share a common clock path.

Note that the database lists a setup time of 0 ps and a hold time of 215 to
269 ps for the fabric flip-flop inputs ``M`` and ``DI``, while the I/O and
block RAM registers have both. The fabric values look exchanged. The hold
check uses the listed hold time, which is pessimistic if they are. nextpnr
uses the listed setup time of 0 ps, so its setup slack on fabric paths is
optimistic by up to 0.27 ns if they are. The setup report (``make
setup-report``) therefore times every fabric input against the larger of
the two figures: 0.27 ns on ``M`` and ``DI``, 0.13 ns on ``CE`` and up to
0.32 ns on the distributed RAM's write inputs. Together with the 150 ps of
clock branch delay above, a path that nextpnr meets by less than 0.42 ns
can fail the report.

Hold
----

nextpnr-ecp5 0.11.1 prints hold violations only when it finds some, and its
analysis misses a capture clock that is delayed through logic. Such a clock
becomes a separate domain related to the source clock, and nextpnr applies
the clock-to-clock delay with the wrong sign. The planted design in
``tests/cases/signoff/hold_case.sv`` clocks one register through six LUTs.
nextpnr reports it as a path with 1.25 ns of added setup budget and no hold
violation, while the hold check finds the violation.

The hold check traces every clock pin back through LUTs and clock buffers to
its root, which is a PLL output, a divider output, the oscillator or an
input pin. For every register input it takes every launching register of the
same root and computes:

.. code-block:: text

   slack = (launch clock, early) + clock-to-output (min) + data path (min)
         - (capture clock, late) - hold time

The common part of the two clock paths is removed before the difference is
taken. A first pass bounds every input without that removal, and the inputs
with a negative bound, plus the ten worst, are searched exactly. Paths between
opposite clock edges are checked as same-edge paths, without the half-period
credit. Paths between different roots are crossings and are left to the
crossing check.

The check covers fabric flip-flops, distributed RAM writes, block RAM ports
and the I/O registers. It does not time the ``ECLK`` to ``SCLK`` transfer
inside ``IDDRX2F``, the ``DELAYF`` controls, or any asynchronous reset.

Clock-domain crossings
----------------------

The crossing check finds every path from a register of one clock root to a
register of another, and every path from an unclocked source (a PLL lock or a
pin) to a register. Synthesis often renames a register after the logic next to
it (the last stage of a ``reset_sync`` takes the name of the reset it drives),
so the check looks up every name that the synthesis netlist gives the net on
each register output. Synchronizer registers are recognized by the
``async_reg`` attribute, which yosys keeps on those nets. Each path is
classified by these names, by cell type or by the source files of its two
registers, and must stay below its limit:

==================  ======================================  ================================
Type                Recognized by                           Limit on the routed delay
==================  ======================================  ================================
Reset assertion     Any path into the ``LSR`` pin of a      One destination period
                    synchronizer
Gray pointer        ``*gray*`` into a synchronizer named    Shorter of the two clock
                    ``*pointer_sync.stage`` or              periods, and the same for the
                    ``*count_sync.stage``                   spread over the bits of one
                                                            pointer
Handshake data      A register named ``held*`` or           One destination period
                    ``answer_*``, or
                    a register of ``link_receiver.sv``
                    into one of ``command_unit.sv``
Level               Any other path into a synchronizer      One destination period
Start reset         The sequencer's ``deserializer_reset``  One destination period
                    or a side's copy of it
                    (``link_side[s].phase_reset``) into
                    an ``LSR`` pin
FIFO memory read    The read output of a distributed RAM    One destination period
PLL lock            A PLL ``LOCK`` into a synchronizer      One destination period
==================  ======================================  ================================

The training opcode needs the rule by source file because synthesis merges
the receiver's ``command_opcode`` register into its state registers and folds
the opcode into the command unit's logic, so no net of that name is left.
The receiver changes the opcode only in the cycle in which it raises the
request, and the command unit reads it only while the synchronized request is
up and its done is not yet set, at least two command cycles after the change.

The check prints every crossing path with its routed delay and limit, and
then the path of each type with the least margin.

The Gray pointer limit keeps the spread between the bits of one pointer below
one period of either clock, so every sampled value is a true count. It also
keeps the pointers of the burst FIFO and the side FIFO within one SRAM clock
period of each other, which the burst writer's ordering rule relies on. The
handshake fields are sampled two destination cycles after their handshake
line changes, so one period of routing leaves one full cycle of margin. The
level limit has no functional reason beyond keeping each synchronizer's
latency at its stated cycle count. The deserializer reset also clears the
receivers' phase registers in the word domains. It is asserted and released
while every edge clock is stopped, so no word clock edge can meet it, and the
limit only keeps it well inside its eight-cycle step.

The crossings of the design are these:

======================================  ==================  =====================================
Crossing                                Clocks              Method and check type
======================================  ==================  =====================================
Link FIFOs (32)                         Word to merge       ``async_fifo``, Gray pointer. The
                                                            memory is block RAM, no fabric path
Burst FIFO                              Merge to SRAM       ``async_fifo``, Gray pointer. The
                                                            memory is block RAM, no fabric path
Side FIFO                               Merge to SRAM       ``async_fifo``, Gray pointer and
                                                            FIFO memory read
FIFO resets                             Each side to the    ``reset_sync`` on both sides, with
                                        other               a copy of the last stage per
                                                            register group, reset assertion
Output FIFO word pointer                Bridge to SRAM      Gray pointer
Output FIFO finished block count        SRAM to bridge      Gray pointer, steps once a block
Output FIFO and eye-scan memories       SRAM or word to     Block RAM, no fabric path
                                        bridge
Register request and fields             Bridge to each      Level and handshake data
                                        domain
Register acknowledge and answer         Each domain to      Level and handshake data
                                        bridge
Register target free flag               Each domain to      ``sync_bits``, level
                                        bridge
Register target reset                   Each domain to      ``reset_sync`` in each crossing,
                                        bridge              reset assertion
Link filter settings                    Bridge to word      Part of the register request fields,
                                                            handshake data. The settings
                                                            registers are in the word domain
SYNC event and time base                Command to word     ``bus_sync``, level and handshake
                                        and merge           data
Training command requests               Word to command     ``sync_bits``, level
Training command opcode                 Word to command     Copied every command cycle and used
                                                            under the synchronized request,
                                                            handshake data
Training command done                   Command to word     ``sync_bits``, level
Deserializer reset of the receivers     Command to word     Start sequencer, start reset
Start request                           Oscillator to       ``sync_bits``, level
                                        command
Domain resets and filter settings       Oscillator to each  ``reset_sync``, reset assertion
resets                                  domain
Clock and lock status                   Each to oscillator  ``sync_bits``, level and PLL lock
Domain status                           Oscillator to       ``sync_bits``, level
                                        bridge
Reference loss flag                     Oscillator to SRAM  ``sync_bits``, level
Bridge reset at the output FIFO         Bridge to SRAM      ``reset_sync``, reset assertion
======================================  ==================  =====================================

The filter settings have no crossing of their own. A write reaches the word
domain as one 32-bit field of a register request, which the register
crossing samples two word cycles after its request line, and the decoder
unit loads mask and threshold from it into word-domain registers in one
cycle. The routed check therefore sees the settings only as request fields.

The block RAM crossings (the link FIFOs, the burst FIFO, the output FIFO and
the eye-scan memories) have no fabric path to check. Their safety rests on
the protocol: a word is read only after the count or pointer that covers it
has crossed.

Controlled start
----------------

The start sequencer in the command domain stops all four edge clocks
(``eclk_stop`` to every ``ECLKSYNCB``), asserts and releases the divider
reset (both ``CLKDIVF``) and the deserializer reset (every ``IDDRX2F``), and
starts the edge clocks again. Its steps are eight command cycles (160 ns)
apart. The requirement on the routing is:

   Every start pin (4 ``STOP``, 2 ``CLKDIVF`` ``RST``, 32 ``IDDRX2F``
   reset) must be reached within one edge clock period (5 ns) after the
   command clock edge that launches its step, counted from the earliest
   arrival to the latest over all 38 pins.

The sequencer sits in the core, and a route from one register to pins on
both sides of the die spreads over most of an edge clock cycle. The top level
therefore copies each start signal in the command domain next to its pins:

==================================  ====================================  ======
Register                            Drives                                Copies
==================================  ====================================  ======
``start_bank[b].eclk_stop_copy``    ``STOP`` of the bank's ``ECLKSYNCB``  4
``start_side[s].reset_copy``        ``RST`` of the side's ``CLKDIVF``     2
``start_bank[b].reset_copy``        The link copies of its bank           4
``link_cell[n].phy.start_reset``    ``RST`` of the link's ``IDDRX2F``     32
==================================  ====================================  ======

Each copy delays its signal by one command cycle, and the deserializer reset
passes two copies. Every step is eight cycles long, so the steps keep their
order and their fixed distance from the reference edge. The copies carry the
``keep`` attribute, because synthesis would otherwise merge registers with the
same input. No placement constraint holds them. Each copy is the only driver
of nets that end at its own bank or side, which draws the placer towards its
pins, but nothing keeps it there (see the start copies in the Floorplan). In
the twenty-fifth full place and route (``runs/pnr-full-twenty-fifth.md``,
commit ``750b6a3``) the 38 start pins change within 1.463, 1.140, 1.248 and
1.373 ns of each other on seeds 1 to 4.

The start check computes each pin's arrival from the command clock at the
copy that drives it, through its clock-to-output time and the routed data
path, and fails when the spread exceeds 5 ns or when a start pin is driven by
anything but a copy. The copies are recognized by their netlist names, with
the pattern ``START_COPIES`` in ``scripts/signoff/timing_check.py``.

This shows that the two stops of one side change within one edge clock cycle
of each other, and that the resets change long before the stops are
released. It does not show that both ``ECLKSYNCB`` of one side resume on the
same edge clock edge. That needs the phase of the edge clocks at the
``ECLKSYNCB`` relative to the command clock, and nextpnr models neither the
PLL output phases nor the clock network delay. A stop released within the
sampling window of an edge can resume one cycle early or late at a given
power-up.

Word phase counter reset
~~~~~~~~~~~~~~~~~~~~~~~~

The deserializer reset also clears the word phase counter of each side
(``cycle``, its retry tick and the group copies in ``receiver_side``)
asynchronously. The command and word clocks both come from the reference, and
this path must act at a fixed point of the start sequence, so it has a budget
instead of a synchronizer. The sequencer releases the reset while the edge
clocks are stopped and restarts them eight command cycles (160 ns) later. The
release must therefore reach every counter register within 160 ns of the
command clock edge that launches it, less the recovery time.

Each side takes the reset from a copy of its own (``link_side[s].phase_reset``,
one command cycle after the sequencer, like the bank copies). The crossing
check classifies these paths as start reset and bounds them by one word clock
period (10 ns), far inside the budget. With one copy for both sides the
longest of them reached 10.27 ns on seed 2 of the fifteenth full place and
route (``runs/pnr-full-fifteenth.md``, commit ``51cc7ee``). With a copy per
side no crossing is over its limit on any seed of
``runs/pnr-full-twenty-fifth.md`` (commit ``750b6a3``).

Interface budgets
-----------------

All budgets use 0 ns for the clock edge at the register in the I/O cell that
launches or captures the interface. Board trace delays are not in any
document of the project, so every one of them is assumed.

The I/O cell figures used below are:

==============================================  ================  ======
Figure                                          Value             Mark
==============================================  ================  ======
Output register clock to pad input (``OREG``)   1.109 ns          (db)
Tristate register to pad input (``TSREG``)      0.898 ns          (db)
``ODDRX1F`` clock to pad input                  0.861-0.865 ns    (db)
Input register setup, hold (``IREG``)           0.378, 0.285 ns   (db)
LVCMOS25 output                                 1.841-1.844 ns    (db)
LVCMOS25 tristate enable                        1.792-2.050 ns    (db)
LVCMOS25 input                                  0.857-0.940 ns    (db)
LVCMOS33 output                                 1.903-2.433 ns    (db)
LVCMOS33 tristate enable                        2.158-2.783 ns    (db)
LVCMOS33 input                                  0.956-1.055 ns    (db)
LVDS output                                     1.011-1.013 ns    (db)
LVDS input                                      0.465-0.467 ns    (db)
Skew between I/O cells of one global clock      0.15 ns           (a)
Global clock insertion, pin to I/O register     2.0-3.9 ns        (a)
==============================================  ================  ======

Note that the database gives almost one value for each I/O figure, so its
minimum and maximum do not span the process and temperature corners.

SRAM
~~~~

The SRAM runs at 125 MHz (8 ns). Address, control and write data leave from
output registers in the I/O cells on ``clk_sram``, and the data pins are
released and driven from a tristate register in each I/O cell. The SRAM
clock is forwarded inverted by an ``ODDRX1F`` on the same clock, so its
rising edge leaves half a period after the data and the global clock delay
cancels. Read data is captured by the input register of each I/O cell on
``clk_sram``. ``make unit-readout`` packs the SRAM I/O cells alone on their
pins (``tests/unit/sram/io_cells.sh``) and fails unless every one of these
registers sits in its I/O cell in the packed netlist. You can run the same
check on the whole design with ``tests/unit/sram/io_cells.py``, given the
netlist that ``nextpnr-ecp5 --pack-only --write`` produces. The assumed
SRAM is a 2M x 36 pipelined SRAM with no turnaround cycles at the 200 MHz
speed grade. Its clock to output time of 3.0 ns is the maximum given for the
fastest grade of the CY7C1470BV33 family in its data sheet (ds), so the
slower grade is covered only if its own value is no larger. The other SRAM
figures are assumed.

==============================  ===========  ======
SRAM figure                     Value        Mark
==============================  ===========  ======
Clock to output, tCO            3.0 ns       (ds)
Output hold, tDOH               1.3 ns       (a)
Setup, tS (address, data)       1.4 ns       (a)
Hold, tH                        0.4 ns       (a)
Clock to low impedance, tCLZ    1.3 ns       (a)
Clock to high impedance, tCHZ   3.0 ns       (a)
Clock trace                     0.5-0.7 ns   (a)
Address and data traces         0.3-1.0 ns   (a)
==============================  ===========  ======

The SRAM clock reaches the SRAM at 4.0 + 0.861 + 1.841 + 0.5 = 7.20 ns at the
earliest and at 4.0 + 0.865 + 1.844 + 0.7 = 7.41 ns at the latest. Data
launched at 0 ns reaches it between 1.109 + 1.841 + 0.3 = 3.25 ns and
1.109 + 1.844 + 1.0 = 3.95 ns.

==========================  ===========================================  ========
Check                       Derivation                                   Margin
==========================  ===========================================  ========
Write setup at the SRAM     7.20 - 3.95 - 1.4 - 0.15                     1.70 ns
Write hold at the SRAM      8.0 + 3.25 - 7.41 - 0.4 - 0.15               3.29 ns
Read setup at the FPGA      24.0 - (15.41 + 3.0 + 1.0 + 0.940) - 0.378   3.12 ns
                            - 0.15
Read hold at the FPGA       (23.20 + 1.3 + 0.3 + 0.857) - 24.0 - 0.285   1.22 ns
                            - 0.15
Write, deselect, read       FPGA off by 24.0 + 0.898 + 2.050 + 1.0       4.40 ns
                            = 27.95 ns, SRAM on from 31.20 + 1.3
                            = 32.50 ns, at the SRAM, less 0.15
Read, deselect, write       SRAM off by 23.41 + 3.0 = 26.41 ns, FPGA on  8.43 ns
                            from 32.0 + 0.898 + 1.792 + 0.3 = 34.99 ns,
                            at the SRAM, less 0.15
==========================  ===========================================  ========

The read rows count from the I/O cell edge that launches the read command.
The SRAM takes it with the clock edge at 7.20 to 7.41 ns, drives the data
after its next edge (15.20 to 15.41 ns) until after the edge after that
(23.20 to 23.41 ns), and the input register takes it at 24.0 ns, three cycles
after the command left. Write data leaves two cycles after its command
(16.0 ns) and is taken by the SRAM clock edge at 23.20 to 23.41 ns. The
turnaround rows count from the first command and put the second one two
cycles later, with the deselect cycle that the External buses section
requires between them.

The deselect is needed in both directions. Without it, a read straight after
a write finds the FPGA still driving the data pins when the SRAM starts, for
up to 3.45 ns, because the tristate register releases the bus on the
``clk_sram`` edge that follows the write data, 0.6 to 0.8 ns after the SRAM
clock edge at which the SRAM turns on. A write straight after a read would
have 0.43 ns, and that margin would rest on the assumed tCHZ alone. One
deselect cycle adds a whole period to both. The controller keeps to one
direction for a run of records, so this costs two cycles for every pair of
runs (Rates and sizes in the Buffering and readout section).

The capture edge stays at 24.0 ns. The valid read data window at the input
registers runs from 20.88 ns (the latest arrival plus setup and skew) to
25.22 ns (the earliest change less hold and skew), and the falling edge at
20.0 ns would miss it by 0.88 ns.

The table below gives, for every assumed figure, how far it may differ from
the value used above before a check fails, taking one figure at a time. When
several figures are off together, their errors add, and the smallest margin
(1.22 ns, read hold) bounds the sum. The same 1.22 ns must also cover the
spread of the I/O buffer delays over process and temperature, which the
database does not give.

============================  =====================  =====================================
Assumed figure                First check to fail    Allowed error
============================  =====================  =====================================
tDOH, 1.3 ns                  Read hold              1.22 ns shorter (down to 0.08 ns)
tS, 1.4 ns                    Write setup            1.70 ns longer (up to 3.10 ns)
tH, 0.4 ns                    Write hold             3.29 ns longer (up to 3.69 ns)
tCLZ, 1.3 ns                  None                   Any value from 0 ns leaves 3.10 ns
tCHZ, 3.0 ns                  Read, deselect, write  8.43 ns longer (up to 11.43 ns)
Clock trace, 0.7 ns at most   Read setup             3.12 ns longer (up to 3.82 ns)
Clock trace, 0.5 ns at least  None                   At 0 ns, 0.72 ns of read hold is left
Data traces, 1.0 ns at most   Write setup            1.70 ns longer (up to 2.70 ns)
Data traces, 0.3 ns at least  None                   At 0 ns, 0.92 ns of read hold is left
I/O cell skew, 0.15 ns        Read hold              1.22 ns larger (up to 1.37 ns)
============================  =====================  =====================================

The global clock insertion delay does not enter any of these checks, because
the forwarded clock and every SRAM register in the I/O cells are clocked by
``clk_sram``. Only their skew against each other counts, which is the 0.15 ns
figure.

Bridge
~~~~~~

The bridge drives the 100 MHz (10 ns) bridge clock. Every bridge word input
is captured in an input register and every output is launched from an output
register, both on the rising edge of ``clk_bridge``. The flags ``txe_n`` and
``rxf_n`` are captured on the falling edge in their I/O cells and taken again
on the rising edge by a fabric register beside each pin. The bridge is
assumed to be a USB 3.0 FIFO bridge of the FT600 and FT601 class. No timing
table of such a part was read, so all its figures are assumed. The bridge is
also assumed to drive a word within its clock to output time after the edge
on which it sees ``oe_n`` low, and to take at least three more words after
the cycle in which it raises ``txe_n``.

=====================================  ===========  ======
Bridge figure                          Value        Mark
=====================================  ===========  ======
Clock to output                        1.0-7.0 ns   (a)
Input setup                            1.0 ns       (a)
Input hold                             0.0 ns       (a)
Clock and data traces                  0.3-0.6 ns   (a)
Words taken after ``txe_n`` rises      3            (a)
=====================================  ===========  ======

Clocked straight from the global network, the I/O registers see the bridge
clock edge 0.3 + 2.0 = 2.3 ns to 0.6 + 3.9 = 4.5 ns after the bridge does. A
bit that the bridge launches on an edge reaches the input register between
1.0 + 0.3 + 0.956 = 2.26 ns and 7.0 + 0.6 + 1.055 = 8.66 ns after it. For a
single-cycle capture the register clock must fall between
8.66 + 0.378 - 10.0 = -0.97 ns and 2.26 - 0.285 = 1.97 ns. That window is
2.94 ns wide and starts 3.3 ns too early for the clock tree.

``clk_bridge`` therefore comes from the output PLL, which moves the register
clock 3.0 ns earlier. The PLL takes the bridge clock from the pin through a
``DCCA`` and a global network, and its feedback (``CLKOP``) runs through a
second ``DCCA`` and global network back to ``CLKFB``. The two network delays
cancel, so ``CLKOP`` at the I/O registers would carry the same 2.0 to 3.9 ns
insertion delay as the plain clock tree. ``clk_bridge`` is ``CLKOS``, which
lags ``CLKOP`` by 7.0 ns (``CPHASE`` 3 VCO cycles and ``FPHASE`` 4 eighths at
500 MHz), and so leads it by 3.0 ns in the 10 ns period.

Note that the explicit ``DCCA`` on the feedback is needed. When ``CLKFB`` is
tied to the PLL output net, nextpnr 0.11.1 keeps the ``CLKFB`` load off the
global network it creates and routes it through the fabric, and the network
delay is then not compensated. The pin is also not a PLL input pin, so
``CLKI`` cannot bypass the global network. The PLL only shifts the phase, and
it does not remove the spread of the insertion delay.

==============================================  ================  ======
Output PLL figure                               Value             Mark
==============================================  ================  ======
``CLKOS`` lead over ``CLKOP``                   3.00 ns
``CLKI`` against ``CLKFB`` entry into the PLL   +0.10 ns          (db)
(0.30 against 0.20 ns of routing)
Mismatch of the two global networks             +-0.15 ns         (a)
PLL static phase error and jitter               +-0.20 ns         (a)
``clk_bridge`` high time                        4.5-5.5 ns        (a)
==============================================  ================  ======

The I/O registers now see the bridge clock edge between
2.3 + 0.10 - 3.0 - 0.35 = -0.95 ns and 4.5 + 0.10 - 3.0 + 0.35 = 1.95 ns.
This spread of 2.90 ns is less than the 2.94 ns window by only 0.04 ns, so no
phase and no input delay can give a single-cycle capture more than 0.02 ns on
each side. The receive pipeline is therefore arranged so that no input needs
a single-cycle capture.

The received words are taken one cycle early. The core holds ``oe_n`` low for
four cycles and pulses ``rd_n`` in the last of them. The bridge drives the
word from the edge on which it sees ``oe_n`` low and changes it only after
the edge on which it sees ``rd_n`` low. The input register takes the word
on the edge between, two cycles after the word was launched and one cycle
before it changes. The core confirms the word with ``rxf_n`` in the same
cycle.

A flag can change at any time in the period at its register, so no edge can
take it with margin. Each flag therefore goes through a synchronizer, and
the design is correct whichever of two edges one period apart takes a
change. The falling edge reaches the I/O registers one high time after the
rising edge, between -0.95 + 4.5 = 3.55 ns and 1.95 + 5.5 = 7.45 ns. A change
that the bridge launches at 0 ns is taken by the falling edge in the same
period or by the one after it, never by an edge one period earlier or two
periods later. The fabric register takes it on the next rising edge, so a
change on the pins in cycle ``c`` reaches the core in cycle ``c + 1`` or
``c + 2``. The bridge logic allows either:

- ``rxf_n`` falls when the host writes, which has no timing relation to the
  bridge clock, so a late change only delays the read. It rises in answer to
  the read strobe, and the core can see it two cycles after the ``rd_n``
  cycle. The core therefore waits two cycles after each capture before it
  looks at ``rxf_n`` again, so it never starts a read on a sample taken
  before the bridge removed the last word. Without the wait, a word that
  arrives in the ``rd_n`` cycle of such a read is removed by the bridge and
  never captured. The confirmation in the capture cycle shows the pins one
  or two cycles before the ``rd_n`` cycle, while the word is still there.
- ``txe_n`` falls when the host reads, with the same effect. It rises in
  answer to the core's writes. After the cycle in which ``txe_n`` rises, two
  words reach the pins when the first falling edge takes the rise and three
  when the next one does, which the assumed bridge takes.

The bridge testbench (``make unit-bridge``) delays every flag change by 0.25
to 9.75 ns in steps of 0.5 ns and then by a random delay, and settles a
change that lands in the input register's setup and hold window at random.
It checks both word limits, that every word the bridge gives up is captured
in the same cycle, and that reads are at least eight cycles apart.

==========================  ===========================================  ========
Check                       Derivation                                   Margin
==========================  ===========================================  ========
Word setup                  20.0 - 0.95 - (7.0 + 0.6 + 1.055) - 0.378    10.02 ns
Word hold                   10.0 + (1.0 + 0.3 + 0.956) - 1.95 - 0.285    10.02 ns
Flag setup                  10.0 + 3.55 - (7.0 + 0.6 + 1.055) - 0.378    4.52 ns
Flag hold                   (1.0 + 0.3 + 0.956) - 0.285 - (7.45 - 10.0)  4.52 ns
Output setup at the bridge  10.0 - (1.95 + 1.109 + 2.433 + 0.6) - 1.0    3.91 ns
Output hold at the bridge   -0.95 + 1.109 + 1.903 + 0.3 - 0.0            2.36 ns
==========================  ===========================================  ========

The flag rows count from the two falling edges that may take a change, so a
flag check that fails means that a change can be taken two periods late or
one period early. For comparison, the same checks with the clock tree alone,
with the single-cycle word capture that the design used before, and with the
flags taken on the rising edge are:

==========================  ==========  ==========  ==========  ==========
Check                       Clock tree  PLL, word   PLL, word   PLL, flags
                                        with rd_n   early       on falling
                                                                edge
==========================  ==========  ==========  ==========  ==========
Word setup                  13.27 ns    0.02 ns     10.02 ns    10.02 ns
Word hold                   7.47 ns     0.02 ns     10.02 ns    10.02 ns
Flag setup                  3.27 ns     0.02 ns     0.02 ns     4.52 ns
Flag hold                   -2.53 ns    0.02 ns     0.02 ns     4.52 ns
Output setup at the bridge  0.36 ns     3.91 ns     3.91 ns     3.91 ns
Output hold at the bridge   5.61 ns     2.36 ns     2.36 ns     2.36 ns
==========================  ==========  ==========  ==========  ==========

The first three columns count the flags against one rising edge, and the
clock tree column takes the word one cycle early as well. With the word
taken early, ``CLKOS`` can move from a lag of 0.91 ns to a lead of 5.36 ns
over ``CLKOP`` before an output check fails, and the flag checks allow
4.52 ns either way.

Flag synchronizers
^^^^^^^^^^^^^^^^^^

The falling-edge register can go metastable, and it has the low half of the
period to settle before the fabric register takes it. Its clock to output
time, its route and the fabric register's setup come out of that time:

=================================================  ==========  ==================
Resolution time figure                             Value       Mark
=================================================  ==========  ==================
Low time of ``clk_bridge``, at least               4.5 ns      (a)
PLL jitter over half a period                      0.20 ns     (a)
I/O register clock to ``INFF`` (``IREG``)          0.419 ns    (db)
Route to the fabric register, limit                1.40 ns     checked, see below
Fabric register setup (listed hold of ``M``)       0.269 ns    (db)
Skew between the I/O cell and the fabric register  0.15 ns     (a)
Resolution time                                    2.06 ns
=================================================  ==========  ==================

The failure rate of one synchronizer stage is the rate of changes that land
in the register's window, each of which fails with a probability that falls
exponentially with the resolution time:

MTBF = exp(2.06 ns / tau) / (window x clock x changes)

==========================================  ============  ======
MTBF figure                                 Value         Mark
==========================================  ============  ======
Resolution time constant, tau               50 ps         (a)
Window (``IREG`` setup 0.378 plus hold      0.663 ns      (a)
0.285 ns from the db)
Clock                                       100 MHz
Flag changes, both flags                    125 M/s
==========================================  ============  ======

No document gives tau or the window for the ECP5, so the window is taken as
the register's setup plus hold. ``txe_n`` changes at most once a cycle
(100 M/s), and ``rxf_n`` at most twice for each word read, one read every
eight cycles (25 M/s). The changes land in the window 0.663 ns x 100 MHz x
125 M/s = 8.3 million times a second, and the MTBF is
exp(41.2) / 8.3e6 s = 9.8e10 s, about 3,100 years. This budget counts an
MTBF below 1,000 years as a failure, which leaves 0.057 ns of the resolution
time and a factor of 3.1 on the rate of changes.

nextpnr-ecp5 0.11.1 gives every I/O register a rising-edge clock and a fixed
clock to output time of 0.5 ns, and its report of the bridge I/O cells lists
no falling-edge path. It therefore gives the path from the falling-edge
register a whole period and would place the fabric register anywhere. Each
fabric register is therefore fixed at a BEL beside its pin (``X74/Y2`` for
C14, ``X76/Y2`` for B13), and the flag check bounds the path on the routed
design. For each flag it requires:

- the input register in the I/O cell, on the falling edge, with exactly one
  load, the data input of a fabric register on the rising edge of the same
  clock;
- that register fixed by its constraint within two tiles of the pin;
- nextpnr's arrival at that register, its 0.5 ns clock to output plus the
  routed delay, of at most 1.40 ns.

The arrival counts nextpnr's 0.5 ns where the resolution time above counts
the database's 0.419 ns on its own line, so the rule holds the route itself
to 0.90 ns, and the route line of 1.40 ns keeps 0.5 ns in hand. The check
also requires every other bridge pin to be registered in its I/O cell.

The check is ``tests/unit/bridge/io_cells.py``, and two targets run it:

- ``make unit-bridge`` places and routes the bridge I/O cells alone on their
  pins (``tests/unit/bridge/io_cells.sh``). There it also requires nextpnr's
  reported arrival to equal the exported route plus 0.5 ns, which ties the
  added clock to output time to the tool.
- ``make signoff-flags SEED=n`` reads the routed export of seed ``n``, and
  ``make signoff`` and ``make signoff-seeds`` include it. The result line
  gives the arrival of both flags.

It fails on a missing or unreadable export, a bridge pin line of the
constraints that it cannot parse, a flag path that is missing or not routed,
and an arrival over 1.40 ns. ``make signoff-selftest`` shows each of these on
copies of the I/O cells' export, one with the ``rxf_n`` route lengthened to
1.0 ns.

The routed seeds of ``b5c09a2`` give these arrivals, with the route in
parentheses (``make signoff-seeds SIGNOFF_SEEDS="8 1 2 3 4"`` with the check
of ``de692ce``, and ``make unit-bridge`` for the I/O cells alone):

======================  ===================  ===================  ======
Routed design           ``rxf_n``            ``txe_n``            Result
======================  ===================  ===================  ======
I/O cells alone         1.317 (0.817) ns     1.342 (0.842) ns     Pass
Seeds 1, 3, 4 and 8     1.317 (0.817) ns     1.342 (0.842) ns     Pass
Seed 2                  1.567 (1.067) ns     1.342 (0.842) ns     Fail
======================  ===================  ===================  ======

On seed 2 the router took the ``rxf_n`` route round a wire that another net
held, through two more pips. The route of 1.067 ns still leaves about 2.4 ns
of resolution time against the 2.06 ns above, but the arrival is over the
check's limit.

Every figure enters each check once, so it can be wrong by the margin of the
checks that it worsens before the budget fails:

==================================  ==========  ======================================
Assumed figure                      Value       Can be wrong by, limiting check
==================================  ==========  ======================================
Bridge clock to output, maximum     7.0 ns      Up to 11.51 ns (flag setup)
Bridge clock to output, minimum     1.0 ns      Any lower value (word and flag hold)
Bridge input setup                  1.0 ns      Up to 4.91 ns (output setup)
Bridge input hold                   0.0 ns      Up to 2.36 ns (output hold)
Clock trace, maximum                0.6 ns      Up to 4.51 ns (output setup)
Clock trace, minimum                0.3 ns      Any lower value (output hold)
Data trace, maximum                 0.6 ns      Up to 4.51 ns (output setup)
Data trace, minimum                 0.3 ns      Any lower value (output hold)
Global clock insertion, maximum     3.9 ns      Up to 7.81 ns (output setup)
Global clock insertion, minimum     2.0 ns      Any lower value (output hold)
Network mismatch with PLL error     +-0.35 ns   Up to +-2.71 ns (output hold)
PLL jitter over half a period       0.20 ns     Up to 0.25 ns (MTBF)
``clk_bridge`` high time, maximum   5.5 ns      Up to 5.55 ns (MTBF)
``clk_bridge`` high time, minimum   4.5 ns      Any lower value (flag setup)
I/O cell skew                       0.15 ns     Up to 0.20 ns (MTBF)
Resolution time constant, tau       50 ps       Up to 51.4 ps (MTBF)
Metastability window                0.663 ns    Up to 2.06 ns (MTBF)
Words taken after ``txe_n`` rises   3           Must be at least 3. With 2, a flag
                                                taken one period late loses a word
==================================  ==========  ======================================

The MTBF is the weakest part of the budget. It changes by a factor of e for
every 2.06 ns / 41.2 = 0.05 ns of resolution time, and tau enters it as the
divisor, so the bound of 1,000 years holds only while tau stays within 3 %
of the assumed value.

The routes were read from a stub-core place and route on seed 1
(``make synth pack pnr`` with a file list that replaces the core by a stub,
then ``make signoff``). nextpnr placed the output PLL at ``EHXPLL_UL``. Its
``CLKI`` came from ``DCCA`` ``TDCC2`` through global branch ``HPBX0600``
(0.30 ns of tile routing), its ``CLKFB`` from ``TDCC0`` through ``HPBX0700``
(0.20 ns) and ``clk_bridge`` left through ``TDCC3``. The configuration holds
``FEEDBK_PATH CLKOP``, ``CLKOS_CPHASE 7`` and ``CLKOS_FPHASE 4``. nextpnr
times neither the global networks nor the PLL phase, so no tool checks the
margins above.

Bridge clock loss
^^^^^^^^^^^^^^^^^

A PLL whose input stops keeps its VCO running, and its lock output is not
reliable without an input clock. The clock unit therefore divides the raw
bridge clock by four and watches it from the oscillator. After 32 oscillator
cycles (0.72 to 0.97 us) without an edge it holds the output PLL in reset,
which drops its lock at once. The core port ``pll_sram_lock`` carries this
lock, which covers both ``clk_bridge`` and ``clk_sram``. The supervisor
holds the SRAM and bridge domains in reset while the lock is low or its own
bridge toggle in ``clk_bridge`` stops, as before. When the bridge clock
returns the PLL leaves reset at its first edge seen, locks again, and both
domains leave reset after 1,024 oscillator cycles of lock. Until the reset
takes effect (about 1 us) the PLL outputs can run at any frequency, so the
SRAM and bridge domains are not timed in that interval.

Links
~~~~~

Each link is sampled by an ``IDDRX2F`` on the 200 MHz edge clock behind a
``DELAYF``, at 400 Mb/s (2.5 ns a bit). The training sets the sampling point
in the middle of the widest error-free run of taps, so every static offset
(board, cable, clock tree and chip output delay) is removed, and the budget
only has to hold the sampling window, the tap granularity and what changes
after training.

==========================================  ===========  ====================
Figure                                      Value        Mark
==========================================  ===========  ====================
Bit period                                  2.500 ns
``IDDRX2F`` setup and hold window           0.640 ns     (ds), see below
Sampling point error, two taps of 25 ps     0.100 ns     (a) for the tap size
Chip output jitter, peak to peak            0.500 ns     (a)
Reference jitter between chip and FPGA      0.100 ns     (a)
Drift between retrains                      0.200 ns     (a)
Margin                                      0.960 ns
==========================================  ===========  ====================

The sampling window is the 0.32 ns input setup and 0.32 ns hold that the
technical note ECP5 and ECP5-5G High-Speed I/O Interface gives for a
centered ``GDDRX2`` receive interface at its maximum speed. The margin
of 0.96 ns is split evenly on both sides of the sampling point, so each side
has 0.48 ns. The drift figure sets how often links must be retrained, which
no requirement states.

Command outputs
~~~~~~~~~~~~~~~

The four command outputs leave from output registers on the 50 MHz command
clock, one bit per reference period (20 ns), as LVDS. The left PLL aligns
the command clock at its feedback input to the reference, so the command
launch edge is within the global clock skew of the reference edge at the
FPGA. The chips sample with their own copy of the reference.

==========================================  ===========  ======
Figure                                      Value        Mark
==========================================  ===========  ======
Output register and LVDS output             2.12 ns      (db)
Board and cable to the chip                 2.0-8.0 ns   (a)
Reference skew, chip against FPGA           +-1.0 ns     (a)
Chip input setup and hold                   1.0, 1.0 ns  (a)
==========================================  ===========  ======

A command bit changes at the chip between 4.1 and 10.1 ns after the
reference edge. It is sampled by the chip's next edge at 20 +- 1 ns, which
leaves 20 - 1 - 10.1 - 1.0 = 7.9 ns of setup margin and
4.1 - 1 - 1.0 = 2.1 ns of hold margin. All four outputs are launched by the
same clock edge from registers of one type, so their skew at the pins is the
I/O skew of 0.15 ns (a), and a SYNC leaves all four outputs in the same
reference cycle.

Open points
-----------

- The board trace delays, the SRAM figures other than tCO, the bridge figures,
  the chip figures and the global clock insertion are assumed and must be
  replaced by measured or data-sheet figures. Release 1.0 still uses them,
  and the README lists them among its known issues.
- The bridge word inputs and outputs have margins of 2.36 ns or more with
  the assumed figures, and the flag inputs 4.52 ns against the two falling
  edges that may take them. The flag synchronizers' MTBF of about 3,100
  years rests on an assumed resolution time constant and keeps its bound of
  1,000 years only up to 51.4 ps. The flag check holds their arrival at
  the fabric registers to 1.40 ns on every routed seed, and seed 2 of
  ``b5c09a2`` fails it on ``rxf_n`` at 1.567 ns. The PLL reset
  pulse on a short bridge clock loss has not been checked against the data
  sheet's minimum reset width.
- The start check shows the spread of the start pins, not the edge on which
  each ``ECLKSYNCB`` resumes.
- The hold and crossing checks depend on register names for the crossing
  types and on the Trellis database for cell timing. The database's fabric
  setup and hold values look exchanged.
