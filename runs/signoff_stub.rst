Sign-Off Checks on the Stub Core and Planted Faults
===================================================

This run brings up the hold, crossing and start checks of
``scripts/signoff`` with nextpnr-ecp5 0.11.1 and yosys with ``read_slang``.
The full core was not integrated yet, so the checks ran on the clocking stub
core of the first top-level run (not committed) and on the test designs in
``tests/cases/signoff``. The figures describe the checks and the top level,
not the design.

What nextpnr does for hold
--------------------------

nextpnr-ecp5 0.11.1 has a hold analysis, but it gives every route on the
global and edge clock networks zero delay, uses one route delay for both the
early and the late path, and treats a clock delayed through LUTs as a related
domain whose clock-to-clock delay counts the LUTs only. It adds that delay to
the setup budget instead of the hold requirement. On the planted design
(``hold_case.sv``, capture clock through six LUTs) the log shows::

   Info: Clock to clock delay posedge $glbnet$clk$TRELLIS_IO_IN -> posedge capture_clock : 1.25 ns

and no hold line. The Python API of the post-route hook exposes each net's
routed pips with their minimum and maximum delays, but no cell delay or hold
time. The export script therefore writes the routed connections, and the
checks add the cell timing from the Trellis database.

The first export failed on every global clock net::

   export: FAIL: route of $glbnet$clk$TRELLIS_IO_IN to launch_TRELLIS_FF_Q.CLK starts at X6/Y2/G_HPBX0000, not at X0/Y0/G_CLKO_TDCC2

The global and edge clock routers bind branch wires without pips. The export
now ends such a route at the branch, the checks give every branch a 150 ps
allowance (assumed), and nextpnr's zero route delay is accepted on those nets
only. The fabric flip-flops carry no ``async_reg`` attribute after synthesis,
so the crossing check reads it from the nets of the synthesis netlist.

Results
-------

``make signoff-selftest`` builds seven test designs and runs ten checks and
eight broken inputs. Every verdict matched:

===========================  ==========  ============================================
Design                       Check       Result
===========================  ==========  ============================================
``hold_clean``               hold        PASS, worst slack 0.389 ns
``hold_late_clock``          hold        FAIL, 1 violation, -5.747 ns (6.321 ns of
                                         skew against 0.465 ns of data path)
``crossing_clean``           crossings   PASS, 28 paths, 3 Gray pointers
``crossing_slow_gray``       crossings   FAIL, one Gray bit at 14.175 ns against
                                         5.0 ns, pointer spread 13.133 ns
``crossing_unsynchronized``  crossings   FAIL, one unclassified crossing
``start_clean``              start       PASS
``start_late_reset``         start       FAIL, spread 13.945 ns against 5.0 ns
Broken inputs (8)            all three   FAIL each, with the cause named
===========================  ==========  ============================================

``make pnr-seeds`` and ``make signoff-seeds`` on the stub core, seeds 1
(committed) to 4. The export of every seed matched the flow's configuration
byte for byte.

======================  ================  =========  =========  =========  =========
Check                   Before            Seed 1     Seed 2     Seed 3     Seed 4
======================  ================  =========  =========  =========  =========
Hold, worst slack       unchecked         0.383 ns   0.383 ns   0.383 ns   0.383 ns
Crossings (9 paths)     unchecked         PASS       PASS       PASS       PASS
Start pin spread        unchecked         4.012 ns   3.302 ns   3.281 ns   3.851 ns
Start check, default    unchecked         FAIL       FAIL       FAIL       FAIL
======================  ================  =========  =========  =========  =========

The start check fails on the stub because the stub drives the start pins from
its own counter and not from the start sequencer. The spread row comes from
running the check outside make with ``--sequencer '^core\.'``. Of the 38 start
pins, the 32 deserializer resets spread the most (up to 4.012 ns on seed 1),
which is close to the 5 ns limit.

What failed or went unchecked
-----------------------------

- The full design was not checked, and the stub has no FIFO, so no Gray
  pointer of the real design has been bounded.
- The start check cannot show on which edge each ``ECLKSYNCB`` resumes.
- The spine allowance, the exchanged setup and hold values of the database
  and every interface figure marked as assumed in the timing document remain
  open.
