Channel filter
--------------

Each link has a channel mask and an energy threshold, which you set in one
register of its word domain. The link decoder drops every hit that the
filter rejects, so the hit never reaches the merge, and counts it for its
link. After configuration every hit passes, and the decoder behaves as it
does without a filter.

Settings
~~~~~~~~

================  ======  ==================================================
Field             Bits    Meaning
================  ======  ==================================================
Channel mask      15:0    Bit ``c`` set drops every hit of channel ``c``
                          (hit bits 30:27)
Energy threshold  22:16   Hits whose energy (hit bits 26:20) is below this
                          value are dropped
================  ======  ==================================================

A hit with channel ``c`` and energy ``e`` is dropped when mask bit ``c`` is
set or when ``e < threshold``. A hit whose energy equals the threshold
passes. A threshold of 0 passes every energy, and the largest threshold, 127,
passes only hits of energy 127. Markers and control words are never
filtered.

The register of link ``n`` of a side is at ``0x040 + n`` of the side's
decoder unit (``0x5840 + n`` on the left, ``0x6840 + n`` on the right). Bits
31:23 read as 0 and ignore writes. Both fields are written together by one
register write, so the decoder never judges a hit by the mask of one setting
and the threshold of another.

Dropped hits
~~~~~~~~~~~~

A chip sends a marker only when it has had no hit for 1 us, so a link whose
hits are all dropped would otherwise look silent to the supervision and hold
back the merge. The decoder therefore treats every hit that the filter drops
exactly as a marker with the hit's extended time, once it has taken the hit:

* While the link is up, a hit is classified and extended as a hit, whatever
  the filter says. It must lie in the window for a hit (k = 20). A hit
  outside the window is a window error, and a stuck or identical word is
  handled as before. While the link is down, every hit is ignored, as
  before.
* A hit that the decoder takes (the link is up, and the hit is neither
  stuck nor identical to the previous word and lies in the window) and that
  the filter drops restarts the silence limit. It counts as an advance when
  it is later than every earlier hit or marker.
* The decoder writes, holds or compacts it by the marker rules (FIFO writes),
  as a marker entry with bits 23:0 of its time, and counts it in the marker
  counters there. The merge therefore takes it as the link's promise that no
  later hit is earlier.

Every hit that the decoder takes and drops is counted in the link's
filtered-hit counter. A hit that it ignores or counts as an error is not.

The decoder decides the filter from the word's channel and energy fields in
a registered stage of its own, in the word's second cycle, and the decision
about the hit takes that result from a register.

When settings apply
~~~~~~~~~~~~~~~~~~~

The decoder judges a hit by the values at its ``channel_mask`` and
``energy_threshold`` ports in the cycle after the hit's ``word_valid``. The
ports come straight from the link's filter register, which loads a write in
the second cycle after the request reaches the decoder unit, one cycle
before the unit answers. Seen from the host, every hit that the receiver
delivers after the register block of the write has arrived is judged by the
new settings, and every hit delivered before the write command was sent by
the old ones. A hit in between is judged wholly by one of the two.

Decision latency
~~~~~~~~~~~~~~~~

The latency from the line to the filter decision is fixed by the link's
slip. Let ``n`` be the word clock cycle in which ``link_sample`` of the link
holds the word's last bit, and ``k`` the link's slip divided by four (bits
4:2 of the chosen slip, link status register bits 20:18). The word then
passes these steps:

==========================================================  ===============
Step                                                        Cycle
==========================================================  ===============
Last bit of the word at ``link_sample``                     ``n``
Receiver captures the word                                  ``n + 1``
``word_valid`` at the decoder                               ``n + 2 + k``
Settings at the decoder's ports judge the hit               ``n + 3 + k``
``filter_event`` for a dropped hit                          ``n + 8 + k``
==========================================================  ===============

The receiver hands each captured word to the decoder at its next word
strobe, 1 to 8 cycles later by the slip. The decoder takes its filter
decision at the end of cycle ``n + 3 + k``, so 4 to 11 word clock cycles
(40 to 110 ns) after cycle ``n`` begins.

You can bound the latency from the line in the testbench, whose sampling
model takes sample ``j`` of cycle ``n`` at ``n x 10 ns + j x 2.5 ns``
behind the tap delay (Link training, Sampling model). The last bit of a
word lies 77.5 to 80 ns after the word starts on the line, and the tap
delay adds at most 127 taps, 3.6 ns at 28 ps a tap. Its cycle begins at
most 7.5 ns before its sample, so the decision is taken between
77.5 - 7.5 + 40 = 110 ns and 80 + 3.6 + 110 = 193.6 ns after the word
starts on the line, plus the jitter of its last edge. A hit whose word
starts on the line 200 ns or more before a write's command is sent is
therefore judged by the old settings. On the device, the path from the pin
to ``link_sample`` through the ``DELAYF`` and the ``IDDRX2F`` is part of the
link latency that Link training assumes, and the testbench does not model
the ``IDDRX2F``'s own delay.

Resets
~~~~~~

The settings are cleared only at configuration and by a write of the
supervisor's domain-reset register (``0x1004``) that selects the word domain
(bit 0 for the left side, bit 1 for the right side). Every reset that the
design starts by itself keeps them. This includes the controlled start after
a reference loss and return, after either acquisition PLL has lost lock, and
the hold of the word domains until ``start_done``. A retrain of one link or
of the side, a link going down or up, a SYNC and a reset of any other domain
leave them as they are too.

The filter registers of a side have a reset of their own that follows only
these two causes, and they are off the word domain's reset. While a
controlled start stops the word clock they hold their values. Once the
domain is out of reset, a read of a link filter register returns the
settings, and every hit that the decoders take after their links come up
again is judged by them.

After a domain-reset write that selects the word domain, write the settings
again as soon as the domain status register (``0x0002``) shows the domain out
of reset. A write that arrives earlier is answered with status 1 and changes
nothing. Every link of the domain then trains for about 1.4 ms (Link
training, Retrain time) and takes no hit before it is up, so settings written
within that time apply to every hit.

A write that a reset cuts off is answered with status 1, and the unit may
have loaded it before the reset. A domain-reset write clears the register
anyway, but a reset that the design starts keeps whatever the register
holds. If the reset asserts in the cycle in which the write loads, some bits
can take the new value and others keep the old one, and the read-back copy
can differ from the decoder's settings. If a filter write is answered with
status 1 around a reference loss or a PLL loss of lock, write it again once
the domain is out of reset.

Filtered-hit counters
~~~~~~~~~~~~~~~~~~~~~

Each link has a 32-bit counter of the hits that its filter dropped, at
``0x030 + n`` of the side's decoder unit. It saturates and is cleared when it
is read, like the other counters. A hit is dropped in the cycle in which the
decoder's ``filter_event`` is high. A read returns every hit of its link
dropped before the cycle in which the request reaches the decoder unit, and
a hit dropped in that cycle or later is counted in the next value. A read is
answered within eight cycles. Every reset of the word domain clears the
counters, the resets that the design starts by itself included, so after a
reference loss or a PLL loss of lock each counter restarts at 0 while the
settings are kept.

The counters of a side are kept in a small RAM that one adder updates, and
each link keeps its latest drops in a pending count of its own. The adder
visits the links in turn and adds each pending count to its counter, and a
read adds its link's pending count to the stored value. A link drops at most
one hit every eight cycles, so two bits of pending count hold every drop
between two visits of the adder.
