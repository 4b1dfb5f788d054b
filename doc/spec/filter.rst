Channel filter
--------------

Each link has a channel mask and an energy threshold, which you set in one
register of its word domain. The link decoder drops every hit that the
filter rejects, so the hit never reaches the merge, and counts it for its
link. After reset every hit passes, and the decoder behaves as it does
without a filter.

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

The register is at ``0x040 + n`` of the side's decoder unit (``0x5840 + n``
on the left, ``0x6840 + n`` on the right) for link ``n`` of the side. Bits
31:23 read as 0 and ignore writes. Both fields are written together by one
register write, so the decoder never judges a hit by the mask of one setting
and the threshold of another.

Dropped hits
~~~~~~~~~~~~

A chip sends a marker only when it has had no hit for 1 us, so a link whose
hits are all dropped would otherwise look silent to the supervision and hold
back the merge. The decoder therefore treats every hit that the filter drops
exactly as a marker with the hit's extended time:

* The hit is classified and extended as a hit. It must lie in the window
  for a hit (k = 20), and a hit outside it is a window error whatever the
  filter says. The identical-word test compares the received words as
  before.
* A dropped hit that the decoder takes restarts the silence limit, and it
  counts as an advance when it is later than every earlier hit or marker. It
  never brings a down link up, because a down link ignores every word but a
  marker.
* The decoder writes, holds or compacts it by the marker rules (FIFO writes),
  as a marker entry with bits 23:0 of its time, and counts it in the marker
  counters there. The merge therefore takes it as the link's promise that no
  later hit is earlier.

A dropped hit is counted in the link's filtered-hits counter when the decoder
takes it, that is, when the link is up and the hit lies in the window and is
not identical to the previous word. A hit that the decoder ignores or counts
as an error is not counted there.

When settings apply
~~~~~~~~~~~~~~~~~~~

The decoder judges a hit by the settings that its link's register holds in
the cycle after the hit's ``word_valid``. The register takes a write in the
cycle in which the decoder unit performs it, before its answer leaves the
unit. Every hit that the receiver delivers after the register block of the
write has reached you is therefore judged by the new settings, and every hit
delivered before the write was sent by the old ones. A hit in between is
judged wholly by one of the two.

A reset of the word domain, alone or as part of the controlled start at
power-up, after a PLL has lost lock or when the reference returns, sets every
register of the side to 0, so every hit passes until you write the settings
again. A status block with the reference-lost flag tells you that this has
happened. Nothing else changes the settings. A retrain of one link or of the
side, a link going down or up, a SYNC and a reset of any other domain leave
them as they are.

Filtered-hit counters
~~~~~~~~~~~~~~~~~~~~~

Each link has a 32-bit counter of the hits that its filter dropped, at
``0x030 + n`` of the side's decoder unit. It saturates and is cleared when it
is read, like the other counters, and a hit dropped in the cycle of the
clearing read is counted in the next value. The counters of a side are kept
in a small RAM that one adder updates, so a count can reach the counter up
to 20 cycles after its hit is dropped. A read is answered within 16 cycles.
A reset of the word domain clears the counters.
