Link supervision
----------------

The link decoder classifies every word that the receiver delivers, extends the
hits and markers, and writes the link FIFO. It also decides when the link is
up. A link is down after reset and after any failure below, and it is up from
its first good marker until the next failure. Only an up link writes hits and
markers.

Words
~~~~~

=============  ===========================================================
Class          Word
=============  ===========================================================
Hit            Bit 31 set
Marker         Bits 31:30 equal to 01
Idle           ``0x2C5A93A5``
Training       ``0x0F5AC3B1``
SYNC ack       ``0x1B2D9CA7``
Illegal        Any other word with bits 31:30 equal to 00
Stuck          ``0x00000000`` or ``0xFFFFFFFF``
=============  ===========================================================

A stuck word is also counted as an illegal word. While the link is down,
every word except a marker is ignored. While it is up, a training word and a
SYNC acknowledge that no SYNC event has announced are control errors.

Link up
~~~~~~~

The link comes up at the first marker that arrives while ``link_ready`` is
high and the word domain has a valid epoch, and that lies in the window of the
link's epoch (see Timestamp extension). The decoder then writes three
entries: a link-up entry with the link's epoch number bits 7:0, a time-high
entry, and the marker. A marker that is outside the window is counted as a
window error and the link stays down. While its local time settles, a down
link ignores markers decided in the seven cycles from a SYNC event (the
event's cycle and the six after it), and in the seven cycles from the first
cycle in which ``epoch_valid`` is high at its port.

Link down
~~~~~~~~~

An up link goes down when any of the following happens. The microsecond tick
comes every 100 word clock cycles, counted from the word domain's reset, and
the error interval is 1,000 ticks (1 ms).

=====================================  ==========================  ===========
Cause                                  Limit                       Retrain
=====================================  ==========================  ===========
No hit or marker in the window         5th tick after the last     Yes
                                       one, 4 to 5 us
No hit or marker later than the        9th tick after the last     Yes
latest, while words arrive             advance, 8 to 9 us
Errors                                 8th error in one interval   Yes
Hit or marker equal to the previous    At once                     Yes
hit or marker word
Stuck word                             At once                     Yes
SYNC event finding the link silent or  At once                     Yes
still waiting for an acknowledge
``link_ready`` low                     One cycle later             No
No valid epoch in the word domain      One cycle later             No
=====================================  ==========================  ===========

The decoder takes ``link_ready`` and ``epoch_valid`` through registers of its
own, so it acts on a change of either one cycle after it appears at the port.
This holds for the link-up, acknowledge and SYNC decisions too. A hit or
marker whose decision falls in that cycle is still taken, and the link-down
entry follows it.

The errors are window errors, illegal words and control errors. The identical
test compares whole received words, in or out of the window. The time advances
when a hit or marker is later than every earlier one since the link came up or
since its last epoch entry, compared over bits 23:0 of the extended time as a
half range.

When the link goes down, the decoder writes a link-down entry with the link's
epoch number, behind every hit and marker that it took before the failure. A
held marker is dropped. For the causes marked in the table, ``retrain_request``
is pulsed for one cycle so that the receiver retrains the link.

The merge waits on a link only while its FIFO is empty, so a dead link leaves
the merge soon after its last word. A link whose words stop is taken down at
most 5 us after its last hit or marker. The down entry reaches the merge
domain within a few merge cycles through the FIFO's pointer synchronizer, and
the merge stops waiting at most seven merge cycles (93 ns) after that. The total
is about 5.2 us, inside the 10 us that the requirements allow. An input stuck
high or low is caught at its first word.

FIFO writes
~~~~~~~~~~~

The decoder writes at most one entry per cycle, in the order in which the
entries arise. A time-high entry goes ahead of a hit or marker whose bits
47:24 differ from the last ones written, and ahead of the first hit or marker
after a link-up or epoch entry.

A marker is written when the FIFO's write level (``write_level``, which can
only overstate the level of the FIFO memory and leaves out the up to four
entries in its read pipeline and output stage) is below 16 entries. Otherwise it is held.
A later marker replaces a held one, and so does a hit, which is then written.
In both cases the held marker is counted as compacted. A held marker is
written once the level falls below 16 and no control entry is waiting. It is
dropped and counted as compacted when the link goes down or moves to a new
epoch, and dropped uncounted when the FIFO is reset. The marker that brings a
link up is written unless the link goes down before its link-up entry is
written (see below).

A hit, marker or time-high entry that finds ``write_full`` high is dropped and
counted as an overflow. When a time-high entry is dropped, the hit or marker
behind it is dropped with it and the pair counts once, so the merge never
combines a low part with the wrong high part. A hit or marker that is still waiting when the next one
arrives is dropped and counted in the same way.

Control entries are never dropped. A link-up, epoch or link-down entry that
finds the FIFO full waits, and the hits and markers behind it wait too. A hit
or marker never passes the control entry ahead of it. Only one control entry
waits at a time. A link-up replaces a waiting entry, and any other new control
entry turns the waiting one into a link down. When a link down is written
while the link is up again, a link-up entry with the current epoch follows
it. The merge therefore always ends up with the link's true state.

When a link-down replaces a waiting link-up or epoch entry, the hit or marker
waiting behind that entry is dropped, because it belongs to an up period or
an epoch that the FIFO never announces. A held marker counts as compacted and
any other item as an overflow. The FIFO then holds the link-down entry alone,
and every hit or marker in it follows the link-up or epoch entry of its own
period. An epoch entry waits when the acknowledge finds the FIFO full, as it
does while the merge cannot keep up with the links, and a link that fails
within a few words of its acknowledge then has it replaced. A link-up entry
waits only when a link comes up into a full FIFO. A down link writes nothing
and its leaf reads on, so only a leaf that has stopped reading can leave the
FIFO full until then. The decoder testbench covers the link-up case
(``link_decoder_tb``) and the top-level testbench the epoch case
(``entries_at_full_fifos``).

While the FIFO is in reset (``write_in_reset``), every entry is dropped and
counted as an overflow, and waiting control entries are discarded. When the
FIFO leaves reset, an up link writes a link-up entry with its epoch, and its
next hit or marker is preceded by a time-high entry. A down link writes
nothing until it comes up.

Counters and status
~~~~~~~~~~~~~~~~~~~

Each word domain has one set of counters for its 16 links, in the domain's
own register block. Every counter is 32 bits wide, saturates, and is cleared
when it is read.

=======  ===================================================================
Address  Counter
=======  ===================================================================
0x000    Hits written
0x001    Markers written
0x002    Markers compacted
0x003    Window errors
0x004    Illegal words
0x005    Control errors
0x006    Link-down events
0x007    FIFO overflows (hits and markers dropped)
=======  ===================================================================

The counters add up the events of the 16 links in two registered steps, so a
read returns every event up to the cycle before the request and possibly some
from the few cycles after it. Every event that it does not return lands in
the next value. A read waits up to eight cycles for its counter's turn at the
counter memory and is answered within 11 cycles at the unit's port.

=========  ======  =========================================================
Address    Access  Contents
=========  ======  =========================================================
0x008      R       Bit ``n`` set while link ``n`` of the side is up
0x009      R       Bit ``n`` set while link ``n`` waits for an acknowledge
0x00A      R       Bit ``n`` set when link ``n`` went down since the last
                   read. Cleared on read
0x00B      R       Bit ``n`` set when link ``n`` had an error since the last
                   read. Cleared on read
0x010 ...  R       Epoch number bits 7:0 of link ``n``, at address
0x01F              ``0x010 + n``
0x020 ...  R       Highest write-side level of the FIFO of link ``n`` since
0x02F              the last read, at address ``0x020 + n``. Cleared on read
0x030 ...  R       Hits of link ``n`` dropped by its filter, at address
0x03F              ``0x030 + n``. Cleared on read (Channel filter)
0x040 ...  R/W     Filter settings of link ``n``, at address ``0x040 + n``
0x04F              (Channel filter)
=========  ======  =========================================================

One comparator per side visits the 16 write levels in turn, one per cycle,
and keeps the peaks in a small RAM. A level is therefore sampled every 16
cycles, in which a decoder writes at most six entries, so a peak can read up
to six entries below the true one. The level passes two registers on its
way to the comparator, and a higher level is written into the RAM in the
cycle after the compare. A read clears the peak it returns and takes the RAM's
write port for that cycle, so the one update due in that cycle is lost. A
level sampled in the few cycles before the read that is higher than the
returned peak lands after the clear and counts toward the next value. The
peaks are cleared in the 16 cycles after the word domain's reset.

Writes to addresses other than ``0x040`` to ``0x04F``, and every other
address, return ``reg_address_error``. The marks at 0x00A
and 0x00B never lose an event that meets the read. It sets the mark again.

Ports
~~~~~

``link_decoder`` runs on the word clock of its side, one instance per link.
``link_counters`` runs on the same clock, one instance per side, and takes the
decoders' ``count_event`` outputs in link order.

==========================  =========  ===========================================
Port                        Direction  Description
==========================  =========  ===========================================
``word_valid``              In         A word from the receiver, at most once
                                       every eight cycles
``word[31:0]``              In         The word
``link_ready``              In         Receiver trained, aligned and TRAIN_OFF sent
``retrain_request``         Out        One-cycle pulse when the decoder takes the
                                       link down for a cause marked in the table
``time_base[47:0]``         In         Word clock copy of the time base, from
                                       the decoder's group register
``tick_microsecond``        In         One cycle every 100 cycles
``tick_interval``           In         One cycle every 1,000 ticks
``epoch_valid``             In         The word domain has an epoch
``epoch_start[47:0]``       In         Newest epoch start
``epoch_number[11:0]``      In         Newest epoch number, bits 7:0 used
``epoch_event``             In         One cycle per SYNC, while ``epoch_start``
                                       and ``epoch_number`` still show the old
                                       epoch. They change in the next cycle
``epoch_silent``            In         The link's silent bit, valid with
                                       ``epoch_event``
``write_enable``            Out        Write ``write_data`` into the link FIFO
``write_data[35:0]``        Out        FIFO entry
``write_level[11:0]``       In         FIFO write-side level
``write_full``              In         FIFO full, also high during its reset
``write_in_reset``          In         FIFO write side in reset
``channel_mask[15:0]``      In         The link's channel mask (Channel filter)
``energy_threshold[6:0]``   In         The link's energy threshold
``filter_event``            Out        One-cycle pulse for every hit taken and
                                       dropped by the filter
``link_up``                 Out        The link is up
``link_ack_pending``        Out        The link waits for an acknowledge
``link_epoch[7:0]``         Out        The link's epoch number bits 7:0
``count_event[7:0]``        Out        One-cycle events in the order of the
                                       counter addresses
==========================  =========  ===========================================

``write_enable`` is combinational from registers. An entry is written in a
cycle in which ``write_enable`` is high and ``write_full`` is low. The status
outputs ``link_up``, ``link_ack_pending`` and ``link_epoch`` come from
registers of their own and follow the link state one cycle late.
