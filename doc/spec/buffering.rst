Buffering and readout
---------------------

The merged stream leaves the merge clock domain through the burst writer,
which adds the check bits and writes each record into the burst FIFO. The
SRAM controller reads the burst FIFO on the 125 MHz SRAM clock and stores
every record in a circular buffer of 1,048,576 records in the external SRAM.
The framer decides the size of each block from the records that are already
stored, reads them back, checks and corrects them, and writes whole blocks
into the output FIFO. The bridge then fills in the sequence number and
appends the CRC word as it sends each block.

===================  =============  =============================================
Unit                 Clock          Function
===================  =============  =============================================
``burst_writer``     Merge, 75 MHz  Encodes records, writes the burst FIFO and
                                    the side FIFO, drops and counts records
                                    while the SRAM side is absent
Burst FIFO           75 to 125 MHz  ``async_fifo``, 4,096 x 72, 16 block RAMs
Side FIFO            75 to 125 MHz  ``async_fifo``, 16 x 61, distributed RAM
``sram_controller``  SRAM, 125 MHz  Circular buffer, write priority, drops at a
                                    full buffer, places epoch boundaries and
                                    losses in the record sequence
``framer``           SRAM, 125 MHz  Block decisions, ECC check, 512 x 64 block
                                    buffer in 2 block RAMs, output FIFO writes
===================  =============  =============================================

Rates and sizes
~~~~~~~~~~~~~~~

A record takes two SRAM words, so the controller moves one record every two
cycles in either direction. A read that follows a write, and a write that
follows a read, wait one deselect cycle more, as the SRAM bus rule in the
External buses section requires. The controller keeps to one direction for a
run of up to 32 records, so it pays this cycle once at each change of
direction. Writes alone carry 62.5 M records/s when reads are suspended,
against the 60 M/s that the merge sends for a whole burst of 1,000 hits on
every link (32,000 records in 533 us). The figures that size the buffer
follow.

=========================  ================================================  ======
Figure                     Derivation                                        Margin
=========================  ================================================  ======
SRAM bandwidth             36 bits x 125 MHz x 0.7 = 3.15 Gb/s against       1.37
                           2 x 16 M/s x 72 bits = 2.30 Gb/s
Writes with reads          125 MHz / 2 words = 62.5 M records/s against      1.04
suspended                  60 M/s
Capacity                   1,048,576 records against 50 ms x 16 M/s =        1.31
                           800,000
Bus use with both          Runs of 32 records each way take 128 cycles and   1.41
directions busy            two deselects, 128 / 130 = 0.985 of the cycles,
                           against the planning figure of 0.7
Catch-up after a 50 ms     With both directions busy the SRAM carries        
host stall                 62.5 x 0.985 = 61.5 M records/s, so reads get
                           61.5 - 16 = 45.5 M records/s, below the 49.6 M
                           records/s that the bridge carries in full blocks
                           (510 records per 1,029 cycles at 100 MHz). The
                           backlog of 800,000 records falls at 45.5 - 16 =
                           29.5 M/s and is gone in 27.1 ms
=========================  ================================================  ======

The host can therefore stall for 50 ms without loss. The 0.7 efficiency is
the requirements' planning figure. The controller loses only the deselect
cycles while work is waiting, and it kept the bus busy in 0.980 of those
cycles in the mixed run below.

A read returns its data eight cycles after its command at the core ports,
because the SRAM's own pipeline takes two cycles and the registers between
the core and the pins take six. The record reaches the framer 13 cycles
(104 ns) after the controller decides its slot. This latency costs no bus
cycles, because the controller issues the commands of a read run back to back
without waiting for data, and the framer reserves buffer space for every
request it makes. The bandwidth figures above therefore hold at any read
latency, and the 104 ns add nothing that the 100 us block timeout would
notice.

Reads are suspended while the burst FIFO holds more than 1,024 records (the
low mark). Below the mark, when both are waiting, the controller takes up to
32 records in one direction and then switches. The mark is placed as follows:

- A block read of 510 records takes 16 read runs. Each run of 64 cycles can
  be followed by a write run of 64 cycles, with a deselect cycle at each
  change of direction, so the read takes at most 16 x 130 = 2,080 cycles
  (16.6 us). At 16 M/s, 266 records arrive in that time, well below the
  mark, so reads are never suspended in sustained operation.
- The 3,072 records above the mark absorb the merge root's peak of 75 M/s
  over the 62.5 M/s of writes for 246 us. Only after that does the burst FIFO
  fill and hold the merge back, and no record is lost by it.

Crossing
~~~~~~~~

The burst FIFO and the side FIFO are two ``async_fifo`` instances with the
same resets. Both write sides take the merge domain reset and both read
sides the SRAM domain reset, so both FIFOs restart together whenever either
domain is reset.

===========  ==========  =====  ===========================================
FIFO         Width       Depth  Connections
===========  ==========  =====  ===========================================
Burst FIFO   72          4,096  ``burst_write_*`` of the burst writer,
                                ``burst_read_*`` of the controller
                                (``read_level`` to ``burst_read_level``)
Side FIFO    61          16     ``side_write_*`` of the burst writer,
                                ``side_read_*`` of the controller
===========  ==========  =====  ===========================================

The burst FIFO word is ``{check bits 7:0, record 63:0}``. The burst writer
counts every record it writes into a running 24-bit record count. It also
counts every record that it takes from the merge, and its running 24-bit drop
count is that count less the records written and the records still in its
input buffer. The drop count therefore covers the records dropped while the
SRAM side is absent and those that a merge reset clears from the buffer. The
counts wrap and are never reset. A side FIFO entry has this layout:

=======  ============================================================
Bits     Contents
=======  ============================================================
60       Kind: 1 restart, 0 epoch boundary
59:48    Epoch of the records that follow the entry
47:24    Running record count when the entry is written
23:0     Running drop count (restart), zero (boundary)
=======  ============================================================

The SRAM side keeps its own copies of both counts. It counts every record it
takes from the burst FIFO, whether it stores or drops it. A boundary entry
is placed where the SRAM side's record count equals the entry's record
count, which is the boundary's index in the record sequence. After every
restart of the crossing the burst writer waits for the next item from the
merge. It first writes a restart entry carrying the item's epoch and both
running counts, and only then writes records, so a SYNC during a reset of the
SRAM side is not lost. A boundary item that arrives as the first item after a
restart is carried by the restart entry. The SRAM side takes the difference
between the entry's counts and its own copies as records lost in the
crossing, and then loads the entry's counts. A restart entry lost in a second
restart is therefore covered by the next one.

Note that the side FIFO and the burst FIFO have separate pointer
synchronizers, so an entry and the record written just after it could reach
the SRAM clock in the wrong order. To avoid this, the burst writer writes no
record for three merge cycles (40 ns) after a side entry, and the controller
takes nothing from either FIFO until both read sides have been out of reset
for eight cycles. This relies on the routed skew of the Gray-coded pointers
of both FIFOs staying below one SRAM clock period (8 ns), which the
constraints for the clock crossings must bound.

Burst writer
~~~~~~~~~~~~

The burst writer takes the items of the merge root into a two-entry buffer.
Its ``merge_ready`` is a register, high when the buffer will hold fewer than
two items in the next cycle, so the root's ready never waits on the FIFOs.
In the cycle after an item reaches the head of the buffer, the writer decides
from its own registers whether to write the item to the burst FIFO, write a
side entry, drop it or hold it. Both FIFO write ports are driven from
registers, and the FIFO levels and in-reset flags are registered before any
decision uses them, so every path between the writer and the FIFOs starts and
ends at a register. The writer moves one item in every cycle.

The writer's decisions never use ``write_full``. It writes a record only
while the burst FIFO level that it registered is at most 4,092 (2^12 - 4),
and a side entry only while the side FIFO level is at most 12 (2^4 - 4). The
limits cover every write in flight:

=========  =========================================================
Cycle      Step
=========  =========================================================
``t``      ``write_level`` counts the writes of cycles before ``t``
``t + 1``  The writer holds a copy of that level
``t + 2``  The writer holds the result of the limit compare and
           decides the write
``t + 3``  The write reaches the FIFO
=========  =========================================================

The writes of cycles ``t``, ``t + 1`` and ``t + 2`` are missing from the
level, and reads only lower it. When the write arrives the FIFO therefore
holds at most the limit plus three entries, 2^n - 1, and accepts it. With the
reader stopped the burst FIFO fills to exactly 4,096 entries, so three is
also the smallest count that is safe. In simulation the writer stops the run
on any write that meets ``write_full`` while the FIFO is out of reset.

The in-reset flags of both FIFOs rise with an SRAM domain reset at any time,
so the writer takes them through two synchronizer stages, which read as
absent from the writer's own reset on. Because the flags arrive two cycles
late, a few records can go to a FIFO that is already in reset. They count as
written, so the SRAM side counts them as lost in the crossing at the next
restart entry. The records in the writer's buffer at a merge domain reset
leave its held count, so its drop count covers them (Crossing).

The writer testbench (``tests/unit/merge/writer.sh``) connects the writer to
both FIFOs and reads them like the SRAM controller. It fills the burst FIFO
with the reader stopped, reads at full rate, resets the SRAM side alone and
then the merge side alone in mid-traffic, and fills the FIFO again. It
checks that the FIFO stops at exactly 4,096 entries both times, that no
record is read before the restart entry that follows a reset, that records
keep their order, and that every record handed over is read, dropped while
absent, lost in the crossing or lost in the writer's buffer. The script then
builds a copy with an in-flight count of two, which must stop on a write into
the full FIFO.

SRAM bus use
~~~~~~~~~~~~

The controller uses the bus exactly as the External buses section states.
Record ``k`` of the circular buffer is stored at words ``2(k mod 2^20)`` and
``2(k mod 2^20) + 1`` in the layout of the Error correction section. Each
record takes a two-cycle slot. The controller decides a slot in the cycle
before it and registers the decision, so the slot's own logic starts at
flip-flops. The decision uses the controller's registers and the live empty
flags of both FIFOs, and nothing else from the FIFOs. It takes three LUT
levels, with the side FIFO's empty flag entering at the second and the burst
FIFO's at the third. The in-reset flags, the
burst FIFO level and the side entry are registered first. The controller
judges a side entry from its registered copy two cycles after the entry
reaches the head of the side FIFO, or four cycles after a pop, and takes no
record from the burst FIFO while a side entry waits to be judged, so a record
never passes the entry at its index. Either FIFO can enter reset between a
decision and its slot. The slot then still takes the entry, which the FIFO's
output register keeps through the reset, with the same effect as a reset one
cycle later. In the slot's second cycle the controller decodes the first
word's command into registers, and the core ports copy them one cycle later,
so every port that feeds the I/O registers is driven straight from a
flip-flop. The second word's command follows one cycle after the first. A
slot that changes the direction of the bus is stretched by one deselect cycle
ahead of its first command. The write data follows two cycles after each
command. A stored record is offered to the framer three cycles after its
second data word has been driven, so no read ever addresses a word whose
write data is still in the SRAM pipeline.
``sram_advance_load`` and ``sram_clock_enable_n`` are held low, and
``sram_output_enable_n`` is low except while the SRAM domain is in reset.

Full buffer and losses
~~~~~~~~~~~~~~~~~~~~~~

When the buffer holds 1,048,576 records, the controller keeps taking records
from the burst FIFO and drops them, so the merge and the link FIFOs keep
running. It goes on dropping until 4,096 records are free again, so one
overflow loses one contiguous run of records. The burst writer drops records
instead while the SRAM side is absent, which is while either FIFO's write
side is in reset. When the SRAM side is present but the burst FIFO is at its
limit, the burst writer holds the merge back and drops nothing.

Every loss and every epoch boundary becomes a mark at a position in the
record sequence: the position of the next record that is stored after it.
Marks at the same position merge into one. The controller queues up to 32
marks. While the queue is full, a record that would need a new mark is
dropped and counted as dropped at a full buffer, and its loss joins the
pending mark. The framer never builds a block across a mark. The data block
that starts at a mark carries the mark's loss count in word 2 (saturating at
65,535) and the loss flag. The records that the framer counts there lie
immediately before the block's first record. The bridge can add the blocks
lost at the bridge to that count (Loss counts).

Blocks
~~~~~~

The framer decides one data block at a time from the records that are
stored and not yet given to a block (the *waiting* records). It takes the
first of these rules that applies:

1. A mark at the first waiting record is applied. Its loss count is added
   to the next data block's, and its epoch becomes the current epoch. The
   next data block gets the epoch start flag when the epoch differs from the
   previous one.
2. 510 records are waiting before the next mark. The block takes 510.
3. Fewer than 510 are waiting before a mark. The block takes them and gets
   the boundary flag if the mark changes the epoch.
4. An epoch boundary is pending and no record has been stored after it. The
   block takes the waiting records and gets the boundary flag.
5. The oldest waiting record has waited 100 us (12,500 cycles), or the
   reference is lost. The block takes the waiting records, with the timeout
   flag in the first case.

The framer samples the count of stored records every 500 cycles (4 us).
The oldest waiting record was stored before the first sample that counts
it, so the framer treats it as 100 us old once 25 more samples have been
taken. A timed-out block therefore starts when its oldest record has waited
between 100 us and 108 us, unless the framer is still reading the previous
block or the host has stalled the output.

The ECC flags of a block are known only after its records have been read and
checked, and header word 0 must hold them. The framer therefore reads each
block into its 512-record buffer first and writes the block to the output
FIFO only when it is complete. It reads the next block while the previous
one drains. A block is written as header word 0, a zero placeholder for the
sequence number, word 2 and the payload, with ``block_end`` on the last
payload word. A finished block's header is counted in the two-entry header
queue in the cycle in which its last record leaves the checker and is
written into the queue one cycle later. The head header is copied into
registers, from which the framer writes the header words, and the framer
therefore takes a new head header only after the queue has held it for four
cycles. The framer
starts a block only when ``write_space`` is at least the block's length,
checked in the third cycle after its last write.
The output FIFO counts a word in ``write_space`` from the fifth cycle after
the framer writes it, so at the check the last two words written may still be
missing, which the FIFO's margin of four words covers.

The checker corrects a non-zero syndrome with odd overall parity. A zero
syndrome with odd parity is a flip of check bit 7 and is also counted as
corrected. A syndrome above 71 is uncorrectable in either case, as is a
non-zero syndrome with even parity. Corrected and uncorrectable records are
counted, and they set flags 4 and 3 of their block.

Status blocks
~~~~~~~~~~~~~

A status block has a two-word payload, the event code and the event data.

=====  ================  =================================================
Code   Event             Data
=====  ================  =================================================
1      Reference lost    0
2      SRAM reset        Records discarded or lost by the SRAM side and
                         not yet reported (saturating at 2^32 - 1)
=====  ================  =================================================

While ``reference_lost`` is high, the framer sends every stored record in
blocks without waiting for the timeout. When no record waits it sends one
reference-lost status block and then no further block until
``reference_lost`` falls. The reference-lost flag is set in every block
that the framer writes while ``reference_lost``, synchronized to the SRAM
clock, is high. A block that was already in the output FIFO is sent
without it. ``reference_lost`` is an input of the framer and must be
synchronized to the SRAM clock.

After every SRAM domain reset, including the one at configuration, the
framer's first block is an SRAM-reset status block. Its count covers the
records that the controller had taken from the burst FIFO and that were not
in a finished data block, together with the losses not yet reported in a
finished data block header. The next data block's loss count then covers
the records lost in the burst FIFO and those dropped while the SRAM side was
absent. A status block is finished when the output FIFO takes its last word.
If it is then lost at the bridge, the next data block delivered whole counts
its event data (Loss counts).

Checking from outside
~~~~~~~~~~~~~~~~~~~~~

You can check the readout against the items that the merge hands to the
burst writer (``merge_valid`` and ``merge_ready`` both high) with the rules
below. They count only the blocks that you receive whole, and you ignore
each block that fails its CRC.

1. Every record handed over is delivered in a data block or counted exactly
   once, in the loss count of a data block or in the event data of an
   SRAM-reset status block (Loss counts). This is exact while no loss count
   reads 65,535.
2. Delivered records keep the merge's order. The records missing between two
   delivered records are counted in the SRAM-reset status blocks that lie
   between them plus the loss count of the later record's block.
3. A data block holds records of one epoch, the epoch of its header. The
   epoch start flag is set exactly when no earlier data block was delivered
   whole since configuration, or when the epoch differs from that of the
   previous data block delivered whole (Epoch start flag). This holds
   through every reset of the SRAM and bridge domains, alone or together.
4. After a block with the boundary flag, the next record delivered belongs
   to another epoch.
5. A data block holds 510 records unless it ends at a mark, was closed by the
   timeout or was sent while the reference was lost.

Resets
~~~~~~

Every unit holds its transfer outputs inactive while its own domain is in
reset. ``merge_ready``, ``read_request``, ``mark_pop``, ``write_enable`` and
``block_end`` are low, the SRAM is deselected with ``sram_output_enable_n``
high, and no register port answers. The controller's SRAM port registers
follow its reset one cycle late, so a command that has reached them
completes, a write with its data. No port of these units therefore
accepts a transfer while the logic behind it is in reset.

The framer takes the epoch start flag from a pending flag that it clears when
it decides a block. A reset of the SRAM domain can discard that block, so
after every reset the framer sets the pending flag again when its epoch
differs from that of the last data block that the output FIFO finished, or
when no data block has been finished since configuration. The framer flags
only blocks that the bridge's rule flags too, and the bridge sets the flag
on every other block that its rule requires, so a block of the framer's
that is lost at the bridge takes no flag from the blocks after it (Epoch
start flag).

The framer's ``write_data`` has no reset and changes only at clock edges.
The output FIFO samples it without reset, so an SRAM domain reset that
asserts close to a clock edge can cut a block short but never change a word
that is being sampled.

==================  =============================================================
Reset               Effect
==================  =============================================================
SRAM domain alone   The crossing restarts, and the burst writer drops and counts
                    records until it is up again. The buffered records are
                    discarded, the output FIFO restarts at its last finished
                    block, and the framer's first block is an SRAM-reset status
                    block. The first data block afterwards carries the records
                    lost in the crossing. Record positions, the epoch and the
                    loss accounting are kept through the reset.
Merge domain alone  The crossing restarts and the records in the burst FIFO and
                    in the burst writer's input buffer are lost. The controller and framer keep running, and every
                    record already taken from the burst FIFO is delivered. The
                    records lost are counted at the restart point, and a new
                    epoch starts there if the epoch number changed, as it does
                    after a reference loss.
Reference loss      The merge domain is reset as above and ``reference_lost``
                    rises. The stored records are delivered, then the
                    reference-lost status block is sent, and the output holds
                    until the reference returns.
==================  =============================================================

The record positions, the loss totals, the epoch, the running counts and the
delivery accounting are registers without reset, so they survive the reset
of their own domain. A reset that asserts within the setup window of a clock
edge can leave one of their updates half done. Register ports answer again
from the first cycle after their domain's reset ends.

Registers
~~~~~~~~~

Every counter is 32 bits, saturates, clears on read and is cleared by its
domain's reset. A count that meets a read in the same cycle lands in the
value after the read. Writes and unknown addresses return an address error.
``reg_done`` follows ``reg_request`` by one cycle.

Burst writer, merge domain:

=======  ==================  ==================================================
Address  Name                Contents
=======  ==================  ==================================================
0x000    Dropped absent      Records dropped while the SRAM side was absent
0x001    Records written     Records written into the burst FIFO
0x002    Status              Bit 0, SRAM side absent (live, after the
                             synchronizer)
=======  ==================  ==================================================

SRAM controller, SRAM domain:

=======  ==================  ==================================================
Address  Name                Contents
=======  ==================  ==================================================
0x000    Dropped full        Records dropped at the burst FIFO's read side
0x001    Fill level          Records in the buffer (live)
0x002    Peak fill level     Highest fill level since the last read. A read
                             restarts it from the current fill level
0x003    Write words         SRAM write commands
0x004    Read words          SRAM read commands
0x005    Demand cycles       Cycles with a command issued, a deselect cycle
                             at a change of direction, or a record or read
                             waiting. Efficiency is (write words + read
                             words) / demand cycles
=======  ==================  ==================================================

Framer, SRAM domain:

=======  ==================  ==================================================
Address  Name                Contents
=======  ==================  ==================================================
0x000    ECC corrected       Records corrected
0x001    ECC uncorrectable   Records with an uncorrectable error
0x002    Data blocks         Data blocks written to the output FIFO
0x003    Status blocks       Status blocks written to the output FIFO
=======  ==================  ==================================================

Controller to framer
~~~~~~~~~~~~~~~~~~~~

Both units run on the SRAM clock and are connected by name. Every signal in
the table leaves its unit from a flip-flop, because the two units are placed
apart. The controller registers ``read_request`` and ``mark_pop`` again where
they arrive, so the next head mark appears on the controller's outputs three
cycles after the framer raises ``mark_pop``.

==========================================  =========  =====================================
Signal                                      Direction  Meaning
==========================================  =========  =====================================
``read_request``                            To ctrl.   One more record to read, in order
``record_valid``, ``record_code[71:0]``     To framer  Record read back, in request order
``write_pointer[20:0]``                     To framer  Records taken for storing (kept
                                                       through reset)
``stored_pointer[20:0]``                    To framer  Records readable
``settled``                                 To framer  Every record taken for storing is
                                                       readable, in the same cycle as the
                                                       two pointers
``loss_total[31:0]``                        To framer  Records lost on the SRAM side (kept
                                                       through reset)
``mark_valid``, ``mark_position[20:0]``,    To framer  Head of the mark queue
``mark_epoch[11:0]``, ``mark_loss[31:0]``
``mark_pop``                                To ctrl.   Remove the head mark
``open_pending``, ``open_epoch[11:0]``      To framer  A mark waits for the next record,
                                                       and the epoch of the records
                                                       after it
==========================================  =========  =====================================

Measured results
~~~~~~~~~~~~~~~~

The figures below come from the unit testbench (``tests/unit/sram/run.sh``,
scenario named in the first column) and the out-of-context script
(``tests/unit/sram/synth.sh``). The testbench connects the units to the
output FIFO and reads whole blocks from it on a 100 MHz bridge clock. Its
SRAM model follows the External buses section and fails a run on a read and
a write in consecutive cycles.

================================  ================================================
Run                               Result
================================  ================================================
Write only, host stalled          62.50 M records/s stored, bus busy in 1.000 of
(``rate``)                        the demand cycles
Mixed, 40 M/s in, host draining   40.00 M records/s stored and 21.25 M records/s
(``rate``)                        read, bus busy in 0.980 of the demand cycles
Burst, 32,000 records at          533.4 us, merge never held back, no loss
60 M/s over 16 M/s (``burst``)
Epoch boundaries behind a full    Every boundary on its record, with 3,994 to
burst FIFO, 75 M/s offered        4,092 entries queued ahead of the side entry
(``backlog``)
Timeout, 0.15 M/s (``timeout``)   19 of 19 blocks timed out, longest wait 104.1 us
Timeout, 28 M/s (``timeout``)     1 of 59 blocks timed out (the last), longest
                                  wait 108.0 us
SRAM reset alone in word 10 of a  930 records discarded, 122 lost in the crossing,
block, after 10 M records at      boundary on the expected record, every record
28 M/s, then SYNC                 accounted for, output word unchanged by the
(``sram_reset``)                  reset
================================  ================================================

The mixed run loses 0.020 of its demand cycles to the deselect cycles at the
changes of direction. The ``rate`` scenario fails below 0.97.

Out of context on the LFE5U-85F, speed grade 7, the units use the following
resources. The burst FIFO and side FIFO instances are not included. The
rows are from ``make ooc UNIT=burst_writer UNIT_MHZ=75``,
``make ooc UNIT=sram_controller UNIT_MHZ=125`` and
``make ooc UNIT=framer UNIT_MHZ=125`` on the release 1.0 RTL, with the same
figures as the run on ``d884325`` in ``runs/ooc-units.md``.

====================  =====  =====  =======  ======  ==============  =========
Unit                  LUT4   CCU2C  DPR16X4  DP16KD  Fmax            Target
====================  =====  =====  =======  ======  ==============  =========
``burst_writer``      321    67     0        0       185.0 MHz       100 MHz
``sram_controller``   783    312    38       0       176.3 MHz       167 MHz
``framer``            1,289  332    12       2       197.8 MHz       167 MHz
====================  =====  =====  =======  ======  ==============  =========

The framer's block buffer is two ``DP16KD`` in the 36-bit mode with the
output register enabled (``REGMODE`` set to ``OUTREG``), instantiated when
``SYNTHESIS`` is defined. yosys maps only one read register into a block
RAM, and the inferred buffer reached 161.5 MHz because the block RAM's
clock to output without the output register (5.05 ns) left about 1 ns for
routing. With the output register it is 0.84 ns. Simulation uses a model
of the two registers, because the installed yosys cell library has no
behavioural ``DP16KD``.

The framer meets its target by 18.7 % and the controller by 5.8 %. The
controller's worst path runs from a fill flag through a carry chain into a
count register (1.50 ns of logic and 4.17 ns of routing), and the framer's
from a read strobe copy through a status counter's increment. Note that
nextpnr takes a fabric setup time of 0 ns (see the Delay model in Timing
Sign-Off). If the database's fabric setup and hold values are exchanged, as
that section suspects, up to 0.27 ns is missing from paths that end at a
data or clock enable input. The controller keeps 0.33 ns of slack and the
framer 0.94 ns.
