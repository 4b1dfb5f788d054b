Clocks and resets
-----------------

=============  ==========  ================================================  ==========================================
Clock          Frequency   Source                                            Use
=============  ==========  ================================================  ==========================================
Reference      50 MHz      Board clock distributor, LVDS, lower-left PLL     PLL input, loss detection
Edge, left     200 MHz     Left PLL, ECLKSYNCB in banks 7 and 6              IDDRX2F sampling, links 0 to 15
Edge, right    200 MHz     Right PLL, ECLKSYNCB in banks 2 and 3             IDDRX2F sampling, links 16 to 31
Word, left     100 MHz     CLKDIVF of the left side                          Receivers and decoders, links 0 to 15
Word, right    100 MHz     CLKDIVF of the right side                         Receivers and decoders, links 16 to 31
Merge          75 MHz      Left PLL, VCO 600 MHz divided by 8                Leaves, merge nodes, burst FIFO write side
Command        50 MHz      Left PLL, VCO 600 MHz divided by 12               Command outputs, time base, start sequence
SRAM           125 MHz     Output PLL from the bridge clock input            SRAM controller, framer
Bridge         100 MHz     Output PLL, 3.0 ns ahead of the bridge clock pin  Bridge, register hub, output FIFO read side
Oscillator     38.75 MHz   OSCG, 310 MHz divided by 8                        Supervisor
=============  ==========  ================================================  ==========================================

The reference, edge, word, merge and command clocks form the acquisition
side. They all come from the reference, so they are frequency-locked to the
chips. The SRAM and bridge clocks form the output side and come from the
bridge's own crystal. The supervisor runs from the internal oscillator, so it
works when either external clock is missing.

Power-up and controlled start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After configuration every domain is held in reset. The supervisor watches the
reference (through a toggle, the reference divided by two), the bridge clock (through a toggle in
the bridge domain) and the three PLL locks. A clock is present when its
toggle has changed within the last 32 oscillator cycles (0.83 us).

When the reference is present and both acquisition PLLs have been locked for
1,024 oscillator cycles (26 us), the command domain leaves reset. The
supervisor then raises the start request, and the start sequencer in the
command domain runs the controlled deserializer start. Because the command
clock has the reference's phase, each step of the sequence falls at a fixed
reference edge:

====  ===============================================================
Step  Action
====  ===============================================================
1     Assert ``eclk_stop`` to the ECLKSYNCB of all four banks
2     Assert ``divider_reset`` (both CLKDIVF) and ``deserializer_reset``
      (every IDDRX2F)
3     Release both resets
4     Release ``eclk_stop``, so every edge clock restarts on the same
      reference edge
5     Report ``start_done``
====  ===============================================================

The cycle counts of each step are given by the start sequencer. The top
level copies ``eclk_stop`` and ``divider_reset`` once and
``deserializer_reset`` twice in the command domain, next to the pins they
drive, which delays each step by a fixed one or two command cycles. The word
domains and the merge domain leave reset after ``start_done``. Every divider
and deserializer therefore leaves reset on the same edge clock cycle, and the
word phase is the same at every power-up. The routed delays from these copies
to the four ECLKSYNCB, the two CLKDIVF and the 32 IDDRX2F must fall within one
edge clock cycle of each other, which the run records check.

When the word domains leave reset, every receiver trains its link.

Reference loss and return
~~~~~~~~~~~~~~~~~~~~~~~~~

When the reference stops, or either acquisition PLL loses lock, the
supervisor holds the command, word and merge domains in reset and raises the
reference-lost flag. A reference loss also clears the command outputs and
the training mask, and a loss of lock does not (Command outputs through
resets). The burst FIFO crossing then restarts. Records that were
accepted before the loss are still delivered from the SRAM, then a
reference-loss status block is sent and the output holds. When the reference
returns the power-up sequence above is repeated, the controlled start runs
again, every link retrains and a new epoch starts. The link filter settings
are kept (Channel filter, Resets).

Bridge clock loss
~~~~~~~~~~~~~~~~~

The bridge clock is expected to run whenever the board is powered. The clock
unit watches the raw bridge clock from the oscillator and holds the output PLL
in reset after 32 quiet oscillator cycles, because a PLL without input may keep
running with a lock that cannot be trusted. When the bridge clock stops, or the
output PLL loses lock, the SRAM and bridge domains are held in reset. Acquisition continues, and the burst FIFO's write side drops and
counts records while the SRAM side is absent. When the bridge clock has been
present and the SRAM PLL locked for 1,024 oscillator cycles, both domains
leave reset. The output FIFO is emptied, and the blocks that waited in it
are counted in the loss count of the next data block delivered whole (Loss
counts).

Domain resets
~~~~~~~~~~~~~

Every domain has its own reset, asserted asynchronously by the supervisor and
released synchronously by a three-stage synchronizer in the domain. A
register in the supervisor (domain 1, address ``0x004``) resets one domain
alone for 64 oscillator cycles, starting 32 cycles after the write so that the
write's own answer leaves first. A FIFO or ``bus_sync`` crossing whose one
side is in reset is held in reset on both sides: it is empty and not ready on
either side until both sides are out of reset. A register crossing instead
finishes the handshake of an open access (Clock-domain crossings). The start sequencer runs on the command clock but has
a reset of its own, which the supervisor holds only with the whole
acquisition side, so the controlled start never runs after a command domain
reset alone. The command outputs and the training mask have a third reset of
the command domain, the command output reset, which the supervisor asserts
only at configuration and from a reference loss until the command domain is
released.

.. include:: reset_effects.rst

.. include:: crossings.rst
