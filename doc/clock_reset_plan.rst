Clock and reset plan
====================

The concentrator has two clock families and one free-running oscillator. The
acquisition side (reference, edge, word, merge and command clocks) is derived
from the 50 MHz reference that the chips share, so it is frequency-locked to
them. The output side (SRAM and bridge clocks) is derived from the bridge's
own 100 MHz clock. The supervisor runs from the on-chip oscillator, so it can
see either external clock stop. The behaviour of each clock and reset is
specified in the Clocks and resets section of the specification. This
document gives you the implementation: which primitive makes each clock, which
network carries it, and which synchronizer releases each reset.

Clock generation
----------------

======================  ===========  ==============================================================
Clock                   Frequency    Primitive and settings (``rtl/top/clock_unit.sv``)
======================  ===========  ==============================================================
Reference               50 MHz       LVDS input, the left PLL's ``CLKI``
Command                 50 MHz       Left ``EHXPLLL``, VCO 600 MHz (``CLKOP`` feedback, divide 12),
                                     ``CLKOP``, then its own ``DCCA``; the feedback is taken after
                                     the ``DCCA`` so the command clock keeps the reference's phase
Edge, left              200 MHz      Left ``EHXPLLL`` ``CLKOS``, divide 3, into the ``ECLKSYNCB``
                                     of banks 7 and 6
Merge                   75 MHz       Left ``EHXPLLL`` ``CLKOS2``, divide 8
Edge, right             200 MHz      Right ``EHXPLLL``, VCO 600 MHz (internal feedback, divide 4),
                                     ``CLKOP`` divide 3, into the ``ECLKSYNCB`` of banks 2 and 3
Word, left and right    100 MHz      ``CLKDIVF`` divide 2 on each side's edge clock
Bridge                  100 MHz      Output ``EHXPLLL``, VCO 500 MHz from the bridge clock pin,
                                     ``CLKOS`` divide 5 with its phase set 3.0 ns ahead of the pin
SRAM                    125 MHz      Output ``EHXPLLL`` ``CLKOS2``, divide 4
Oscillator              38.75 MHz    ``OSCG`` divide 8
======================  ===========  ==============================================================

The output PLL's ``CLKOP`` is its feedback only and runs through its own
``DCCA``, so the bridge and SRAM clocks keep a fixed phase to the bridge clock
pin. The command, merge, word, SRAM, bridge and oscillator clocks are on
primary clock networks. The edge clocks run on the edge clock networks of their banks, and every
``IDDRX2F`` of a side takes its word clock from that side's ``CLKDIVF``.

Resets
------

Every domain has its own reset. The supervisor asserts it asynchronously,
and a three-stage ``reset_sync`` in the domain releases it on the domain's
clock. The supervisor's register can reset one domain alone, and a lost clock
resets the group of domains that depend on it, as the specification
describes.

======================  ========================  ========================================
Reset                   Synchronizer              Held by
======================  ========================  ========================================
Word, left and right    ``word_left_reset``,      Power-up, reference or PLL loss, the
                        ``word_right_reset``      controlled start until ``start_done``,
                                                  the domain-reset register
Filter settings, left   ``settings_reset`` of     Configuration and the domain-reset
and right               ``link_side[0]`` and      register's bit of the side only. Not
                        ``link_side[1]``          the reference or PLL loss nor the
                                                  controlled start
Merge                   ``merge_reset``           As the word domains
Burst FIFO write side   ``merge_burst_reset``     The merge reset, synchronized a second
                                                  time beside the burst FIFO
Command                 ``command_reset``         Power-up, reference or PLL loss, the
                                                  domain-reset register. The command
                                                  unit enters reset two cycles after it
Start sequencer         ``start_reset``           The whole acquisition side only, so a
                                                  command reset alone leaves the word
                                                  clocks running. The command unit
                                                  enters reset two cycles after it too
Command outputs         ``command_output_reset``  Power-up, and from a reference loss
                                                  until the command domain is released.
                                                  The only reset of the serializers, the
                                                  output registers in the core and the
                                                  I/O cells, and the training mask
SRAM                    ``sram_reset``            Power-up, bridge clock or output PLL
                                                  loss, the domain-reset register
Bridge                  ``bridge_reset``          As the SRAM domain
Supervisor              None                      Configuration only
======================  ========================  ========================================

The command unit takes all three command-domain resets. The command output
reset clears the serializers, their SYNC hold counter, the output registers
and the training mask directly, and the I/O registers of ``command_p`` at
the top level through the core's ``command_out_reset``. The rest of the unit
(request synchronizers, opcode copies, frame owners, done flags, SYNC and raw
requests, register port) takes an internal reset, ``rst_unit``. The OR of the
command and start resets passes a two-stage ``sync_bits`` (``reset_seen``)
that only the command output reset clears, and ``rst_unit`` is that OR while
the synchronizer's output (``running``) is low. ``running`` falls on the
second edge after either reset asserts, and from then on no frame starts and
``rst_unit`` is asserted, so no input of a serializer changes between clock
edges. ``rst_unit`` falls with the later release, and ``running`` rises two
edges after it. The command domain reset lasts at least 64 oscillator cycles
and the start reset longer, far more than the two stages, so the AND cannot
glitch. On a reference loss the command output reset clears ``reset_seen``
at once, so the unit is in reset even when the command clock has stopped.

The SRAM reset reaches its units through five copies of ``rst_sram``, one
each for the burst and side FIFO read sides, the SRAM controller, the framer,
the output FIFO write side and the SRAM register path (register split,
register crossing target and ``reference_lost`` synchronizer). Each copy is a
flip-flop marked ``keep`` that is set asynchronously by ``rst_sram`` and
cleared on the next clock edge after it. Every copy therefore asserts with
``rst_sram`` and all copies are released on the same edge, one cycle after
``rst_sram``, while each copy drives only the registers of its own unit.
The controller and the framer copy their resets once more per register
group, so both leave reset on the same edge, one cycle after the other units
of the domain. Their status counters and register ports take their copy from
the register side's copy instead, because they are placed by the register
bus, and release on the same edge. The framer requests no record until seven
cycles after its release. The output FIFO
synchronizes its copy again and leaves reset two or three cycles after the
framer. The burst and side FIFOs synchronize it too, copy it through a
middle level on their read sides and leave reset three cycles after the
framer. Each ``async_fifo`` copies the last stage of its read-side
synchronizer once per register group, and every copy is released on the
same edge. The controller waits for the crossings' ``read_in_reset`` to
fall, and the framer cannot write its first word until five cycles after its
release, so neither depends on the order.

The bridge reset reaches its units through nine copies of ``rst_bridge``
built the same way: one each for the output FIFO read side, the bridge and
the register hub, and one for each of the six register crossings. All bridge
units therefore leave reset on the same edge, one cycle after ``rst_bridge``.
The running counts of the output FIFO and the bridge and the bridge's epoch
of the last data block delivered have no reset, so they survive every reset
of the SRAM and bridge domains. The bridge side of each register crossing
keeps its request line, request fields and acknowledge synchronizer out of
this reset, so that no handshake is cut, and it sees its target domain's
reset through a ``reset_sync`` of its own on the bridge clock, set by the
target side's reset.

Each word reset reaches its side through a tree of the same kind, built from
``rst_word_left`` or ``rst_word_right``:

=======================================  =================================================  ======
Register                                 Drives                                             Copies
=======================================  =================================================  ======
``link_side[s].word_rst[0]`` to ``[3]``  Four decoders each and the write sides of their    4
                                         link FIFOs
``link_side[s].word_rst[4]`` to ``[9]``  Register split, counters, FIFO peaks, time base    6
                                         fan-out, the side's time copy and the filter
                                         unit, one each
``receivers.group_rst[0]`` to ``[3]``    Four receivers each                                4
``receivers.side_rst``                   Eye scan, sample point choice, period calibration  1
                                         and the receiver registers
=======================================  =================================================  ======

That makes 15 copies per side and 30 in all. Every copy is set with the
synchronized reset and released one cycle after it, so the whole side leaves
reset on one edge, and each copy drives only the registers of its own group.
Two groups of registers take the synchronized reset itself. The register
crossing's target side waits for the request line after its reset, so its
first request reaches the split several cycles after the split's release. The
receivers' request registers take it so that a request in the first cycle
after the reset is not lost.

The link filter registers of a side (channel masks, energy thresholds and
their written flags) take a reset of their own and no copy of the word reset.
The supervisor asserts it with the power-on reset and with the word domain's
bit of a domain-reset write, in the same oscillator cycle as the word reset,
and a ``reset_sync`` beside the filter unit releases it on the word clock. It
is never asserted without the word reset. After a domain-reset write both
synchronizers release within one word cycle of each other, long before the
hub's 255-cycle wait lets a request through, and at power-up the settings
reset ends first while the word domain is still held. The load enables of the filter registers are on the
word reset, so no write loads while the domain is in reset, and while the
controlled start stops the word clock the registers hold their values.

Every crossing holds both of its sides in reset while either side's domain is
in reset. Each ``async_fifo`` and ``bus_sync`` therefore has one
``reset_sync`` per side, fed by the OR of both domains' resets. The routed
crossing check bounds every path into a synchronizer's reset pin to one
destination clock period (Timing Sign-Off, Clock crossings).

Controlled start
----------------

The start sequencer runs in the command domain and drives ``eclk_stop`` of
the four ``ECLKSYNCB``, the reset of both ``CLKDIVF`` and the reset of every
``IDDRX2F``. Its outputs are copied in flip-flops at the top level, all
marked ``keep``: one copy per bank for the stops, one per side for the
dividers, and for the deserializers one per bank followed by one per link.
The word phase counters of each side take the deserializer reset from a copy
of their own in the core (``link_side[s].phase_reset``). No placement
constraint holds the copies. The routed start check requires every start pin
to change within one edge clock period (5 ns) of its command edge, so every
divider and deserializer leaves reset in the same edge clock cycle. In the
twenty-fifth full place and route (``runs/pnr-full-twenty-fifth.md``, commit
``750b6a3``) the 38 start pins change within 1.140 to 1.463 ns of each other
on the four seeds.
