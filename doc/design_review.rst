Design Review Findings
======================

The plan was reviewed before design work by working concrete cases through
it: rates, buffer depths, clock crossings, resources and pins. Each finding
below was shown with a failing case, and the plan was changed. The last
column names the test or run in this repository that covers the fix. A row
whose test does not exist yet says so, and the README lists it as open.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - SYNC after a 10-minute run. Every node still holds a last key near the
       old time, so the first new-epoch record compares as smaller and is
       dropped, and so is every record until the new time passes the old one.
     - Serious
     - The chip sends a SYNC acknowledge, the decoder writes an epoch entry
       there, leaves stop at it, the tree clears its keys when every present
       leaf has reported and marks the boundary for the framer.
     - Top-level scenario ``sync_mid_traffic`` (three SYNCs with records held
       in the FIFOs and the SRAM), merge unit tests ``sync_barrier`` and case
       ``barrier-drain``, and the Murphi protocol model.
   * - 2
     - The SYNC event reaches the word clock before the chip's last old
       marker, which is then extended from zero, and the chip runs 2^30 units
       (1.34 s) late for the whole epoch.
     - Serious
     - The extender switches epoch at the chip's SYNC acknowledge word, not at
       the SYNC event.
     - Top-level scenario ``sync_mid_traffic`` with link phases spread over
       the bit period. No scenario forces the last old marker to either side
       of the SYNC event, so this row is only partly covered.
   * - 3
     - A retrain takes 1.33 ms, longer than the 1.31 ms span of the 20 hit
       bits, so the first hit after it is extended one span early. A single
       flipped bit 19 has the same effect.
     - Serious
     - Every word is extended against the word clock's copy of the time base
       in a window just behind local time, and a word outside the window is a
       link error that leaves the state unchanged.
     - Top-level scenario ``retrain_busy``, and the decoder unit tests for a
       1.4 ms retrain and single flipped timestamp bits. The top-level
       ``dead_link_returns`` steps the time base by 5.41 s through the test
       port while the link is down.
   * - 4
     - A stuck-high input gives ``0xFFFFFFFF``, a valid hit with one
       timestamp, so the silence timer never fires and the other 31 links
       stall.
     - Serious
     - All-zeros and all-ones words are illegal, and identical consecutive
       words or time that does not advance for 8 us take the link down.
     - Top-level scenario ``stuck_inputs`` (longest merge stall 0.63 us
       against 10 us in ``make test`` on commit ``750b6a3``,
       ``runs/pnr-full-twenty-fifth.md``) and the decoder unit tests
       ``down_stuck_zero``, ``down_stuck_one`` and the identical-word cases.
   * - 5
     - The output FIFO's write pointer jumps by a whole block in Gray code, so
       several bits change at once and the bridge can read past the block.
     - Serious
     - An ordinary Gray-coded word pointer plus a separate Gray-coded count of
       finished blocks that steps by one.
     - Top-level scenario ``block_lengths``, the bridge unit bench (every
       length from 1 to 510 records), and the routed clock-crossing check
       ``make signoff-crossings``, which passes on all four seeds of the
       twenty-fifth full run with every Gray pointer within its limit
       (``runs/pnr-full-twenty-fifth.md``, commit ``750b6a3``).
   * - 6
     - A reset of the SRAM domain while the bridge sends a block cuts the
       block, restarts the sequence number and loses the buffered records
       uncounted.
     - Serious
     - The output FIFO memory and read side are outside the SRAM reset, the
       write side restarts at the last finished block, the sequence number
       continues, and a loss status block reports the discarded records.
     - Top-level scenario ``sram_reset`` and the bridge unit bench's SRAM-
       domain reset in mid-block, followed by accesses in the first cycles
       after the reset.
   * - 7
     - A register read is under way when its target enters reset. No
       acknowledge comes, the bridge hangs, and the read is repeated after the
       reset, clearing a clear-on-read counter twice.
     - Serious
     - The hub watches the target's reset and clock for the whole access and
       answers with an error, backed by a timeout. A target accepts again only
       after it has seen the request line low.
     - Bridge unit bench ``tb_register`` (target resets swept across
       accesses). Top-level scenarios ``register_resets``
       (reads swept across repeated resets of five domains) and
       ``reset_each_domain`` (a read in the first cycle after each domain's
       reset ends).
   * - 8
     - At 60 M records/s the merge needs 4.32 Gb/s of SRAM writes, but 70 %
       efficiency shared with 16 M/s of reads leaves 27.75 M records/s, so the
       burst FIFO fills after 127 us of a 533 us burst.
     - Serious
     - Writes first. Reads are suspended above a low mark of the burst FIFO,
       so back-to-back writes give 62.5 M records/s.
     - SRAM unit bench scenarios ``burst`` (32,000 records at 60 M/s, which
       fails above 540 us or on any merge stall) and ``rate``, and the
       top-level ``burst_all``. The full-length ``burst_rate`` case of
       ``tb-full`` writes 62.5 M records/s into the SRAM over 400 us with no
       required record missing (``runs/release-checks-c64db13.md``, commit
       ``c64db13``, whose RTL is that of ``750b6a3``).
   * - 9
     - Chip 31's burst is the latest in time, so its FIFO holds 1,000 hits
       plus a marker every microsecond plus sustained hits, about 2,150
       entries of 2,048.
     - Serious
     - Marker compaction in the decoder together with write priority. The
       case then needs about 1,260 entries.
     - Top-level scenario ``burst_latest`` (no required loss). The link FIFO
       peak register of the latest link reads 1,105 of 2,048 entries in
       ``make test`` on commit ``750b6a3`` (``runs/pnr-full-twenty-fifth.md``).
   * - 10
     - A 40 ms host stall leaves 640,000 records in the SRAM, then the
       reference drops out for 1 ms. With the SRAM clock taken from the
       reference, its reset on return clears the buffer.
     - Moderate
     - The SRAM side runs from a PLL fed by the bridge clock. A reference loss
       stops acquisition only, buffered records are delivered, then a
       reference-loss status block, then the output holds.
     - Top-level scenario ``reference_loss``, which checks that the
       reference-lost status block follows every stored record.
   * - 11
     - A link fails with 930 entries queued, and its down entry is read about
       1.1 ms later.
     - Moderate
     - Leaving the merge is defined as the merge no longer waiting on the
       link, which it does only while the link's FIFO is empty, so within the
       4 us silence timer plus the crossing.
     - Top-level scenario ``link_killed``, which fails if the merge waits on a
       killed link for more than 10 us, and merge unit test
       ``link_down_queued``.
   * - 12
     - Eye-scan counts are written by the word clocks into a memory in the
       oscillator domain with no crossing, so writes are missed or torn.
     - Moderate
     - One block RAM per side, written on the word clock and read on the
       bridge clock.
     - Top-level scenario ``training_all`` reads the eye-scan memory back
       through the registers and compares it with the bit-exact model's
       counts.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Two chips sharing a first-level node send only markers for 50 hours.
       The node's last key changes only when it sends, so after half the key
       range (48.9 hours) every new hit compares as smaller and is dropped
       until about hour 98.
     - Serious
     - The merge domain keeps the epoch time, and the root raises its last
       key and every leaf its promise to at least that time minus 2^30 units
       (1.34 s), which no live record is older than.
     - Merge unit test ``fifty_hours`` and case ``floor-long-idle`` (preset
       merge time). The top-level ``quiet_pair`` steps the time base twice by
       25 hours through the test port.
   * - 14
     - SYNC arrives 20 us into a burst of 1,000 hits on every chip, with 750
       old-epoch hits still queued behind an acknowledge that went first. The
       decoder has moved to the new epoch, so the old hits fall outside the
       window and the links go down.
     - Serious
     - The chip queues the acknowledge behind every hit stamped before its
       counter was zeroed, so old hits are extended in the old epoch.
     - Top-level scenario ``sync_during_burst`` and the decoder unit test of
       the 750-hit case.
   * - 15
     - A link retraining during SYNC comes up 20 us later with new-epoch
       times. Nodes holding old keys drop its hits, and the tree never clears
       because the leaf has no epoch entry to reach.
     - Serious
     - The link-up entry carries the epoch number. A leaf whose epoch is newer
       than the tree's counts as done and is held until the tree has cleared.
     - Top-level scenario ``link_joins_epoch``, merge unit test
       ``link_up_epoch_change``, case ``link-up-new-epoch`` and the Murphi
       protocol model.
   * - 16
     - The deserializer start is timed from the free-running oscillator, so
       the release can fall on an even or odd 200 MHz cycle of the reference
       and the word clock moves by 5 ns between power-ups.
     - Serious
     - The supervisor only requests the start. The sequencer runs in the
       command domain, which has the reference's phase, and releases STOP and
       the resets at fixed reference edges.
     - The routed start-skew check ``make signoff-start``. On the four seeds
       of the twenty-fifth full run the 38 start pins change within 1.140 to
       1.463 ns of each other against 5 ns (``runs/pnr-full-twenty-fifth.md``,
       commit ``750b6a3``). The top-level ``word_phase_power_up`` checks over
       four power-ups that every link's slip, less 8 bits per reference cycle
       of the start release, stays the same.
   * - 17
     - After a reset of one side, the root's record index and the framer's
       count differ, so the next epoch boundary lands up to 10 M records off.
     - Serious
     - Both counts restart together whenever the burst FIFO crossing
       restarts, and the write side sends the current epoch at index 0 before
       it accepts records.
     - Top-level scenario ``domain_reset_sync`` and the SRAM unit bench
       ``sram_reset`` (reset after 10 M records, then SYNC).
   * - 18
     - SYNC during another link's retrain. The acknowledge interrupts the
       training pattern at the eye centre, the longest error-free run is
       split and the sample point lands 22 taps off centre.
     - Serious
     - A chip in training zeroes its counter but sends no acknowledge. Its
       first marker after TRAIN_OFF is in the new epoch, which the decoder
       takes from the recorded SYNC.
     - Top-level scenario ``sync_during_sweep``.

Late drop in the root
---------------------

These rows cover the change in which only the root keeps a last key and the
leaf compares bits 47:24 of each entry with the floor.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - Link 0 alone sends 1,000 hits of one timestamp, 100 units above the
       floor when the first is read, while the root sends one record a cycle.
       The floor passes the timestamp after about ten reads. Every later hit
       still shares bits 47:24 with the floor, so it enters the tree, and it
       is not smaller than the root's last key, which is raised to the floor
       only in a cycle without a push. All 1,000 are sent, 964 of them more
       than 256 units and up to 10,556 units below the floor of their read,
       where the Floor rule says that they are dropped in the root. The tree
       before the change sends 15 and drops 985. Output order holds and rule
       3c only permits the drop. No record is 1.34 s old in operation,
       because the decoder's window reaches 163.84 us back, so only a stepped
       time base can show it.
     - Minor
     - The root takes no record in the cycle after a push whose key lies
       below its floor, so the raise of its last key comes before the next
       push and every record below the floor is dropped. The hold is decided
       from the root's own last key and floor registers and adds no compare
       to the paths from its inputs.
     - Merge unit test ``floor_run`` seed 19, now 10 sent and 990 counted
       late with none more than 256 units below the floor of its read. Seed
       20 stalls the output across the run and sends 2 with 998 counted
       late. When the change was made, ``make ooc UNIT=merge_tree
       UNIT_MHZ=75`` gave 126.6 MHz against 126.8 MHz before. On the release
       RTL it gives 126.6 MHz (``runs/ooc-units.md``, commit ``d884325``), and
       the full die meets the merge clock on seeds 1, 2 and 4 at 81.5, 81.2
       and 83.7 MHz and misses it on seed 3 at 73.1 MHz
       (``runs/pnr-full-twenty-fifth.md``, commit ``750b6a3``).
   * - 20
     - A hit that is late against its own chip's previous hit climbs to the
       root and is counted there. The Ports section still says that
       ``late_count`` counts drops in leaves and nodes, the Node section says
       that only the root drops late records, and row 13 still raises a last
       key in every node. In the RTL the nodes below the root never drop, and
       the leaves still drop the hits of absent and behind links and hits
       older than the floor. The count keeps its meaning, because each of
       these records is dropped once, in the leaf or the root, and counted
       four cycles later.
     - Minor
     - The Ports and Node sections name the leaves and the root as the units
       that drop, and row 13 names the root's last key and the leaves'
       promises.
     - Case ``unit_own_late`` and the generated merge unit tests, which
       compare ``late_count`` exactly. The planted ``late`` run shows that
       the comparison fails on a wrong count.
   * - 21
     - Link 0 sends hits at 1,000 and then 900 while link 2 is down. Hit
       1,000 passes the level 2 node of links 0 to 3. Link 2 then joins and
       shows a first marker at 800, so hit 900 waits in that node until
       link 2's view reaches 900, and the root then drops it. The Node
       section gives as its reason that a forwarded late record can only be
       smaller than the views it passes, which this case contradicts. The
       conclusion holds for another reason. A record behind hit 900 in that
       node either has a key of at least 900, so it waits for the same view,
       or has a smaller key and is dropped in the root as well, because hit
       1,000 left before it.
     - Minor
     - The Node section gives this reason, with this case as its example.
     - Order and count only, in the generated merge unit tests with 1 % of
       hits out of order and links that join. No test measures how long a
       late record waits.

Channel filter review
---------------------

These rows cover the per-link channel mask and energy threshold. The change
was reviewed in the specification before any RTL was written, and the text
of the Channel filter section already carries each fix. The review also
worked through the energy boundaries, a link with every channel masked
during a burst on every link, equal times of dropped and kept hits, dropped
hits at a FIFO level of 16 or more, the first item after a link-up, an
acknowledge or a FIFO reset, and the merge floor, and found no fault there.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A host reads the filtered-hit counter of a link that drops a hit every
       eight cycles. The first text let a count reach the counter up to 20
       cycles after its hit, where the Registers section says a read returns
       every event up to the cycle before it, so a drop five cycles before
       the read could appear in either value.
     - Medium
     - Each link keeps its latest drops in a pending count, and a read adds
       that count to the stored value. A read returns every hit dropped
       before the request reaches the unit.
     - Unit bench ``link_filters_tb`` (reads at every offset from a drop)
       and the filter scenarios of ``tb-short``, which compare every counter
       with the reference model.
   * - 2
     - A filter write while hits of the link are in the decoder, and a
       counter read while the link drops hits, are not in the interface's
       table of meeting requests, so by its rule their order would be free.
     - Medium
     - Both cases are rows of that table.
     - ``filter_change_mid_traffic`` in ``tb-short``.
   * - 3
     - A read that waits for the adder's visit of its link, as the other
       counters wait for their slot, takes up to 19 cycles and breaks the
       16-cycle answer rule of the Registers section.
     - Low
     - The read does not wait for the visit. It is answered within eight
       cycles, and two bits of pending count per link hold every drop
       between visits.
     - ``link_filters_tb``, which fails on an answer after eight cycles, and
       an assertion on the pending count.
   * - 4
     - A hit with its mask bit set still "becomes one record" by the Records
       section and writes "one entry for each hit" by the FIFO entries
       section.
     - Low
     - Both sections say each hit that passes its link's filter.
     - Every filter scenario, whose reference model expects no record of a
       dropped hit.
   * - 5
     - After a word-domain reset the first text set "every register of the
       side" to 0, but the bit period reads 100 and the side control 1.
     - Low
     - The text names the filter registers only.
     - ``filter_word_reset`` in ``tb-short``.
   * - 6
     - After a reference loss and return every filter register reads 0, and
       a masked channel reaches the host until the host writes again, with
       no mark in the stream of where that stops.
     - Low
     - The section tells you to write the settings once the domain status
       shows the domain out of reset. Every link then trains for about
       1.4 ms and takes no hit before it is up. Since release 1.2 the
       settings are kept through every reset that the design starts by
       itself (Release 1.2 fixes, row 4).
     - ``filter_word_reset`` in ``tb-short``, which rewrites the settings
       after the domain status clears and expects no masked hit.
   * - 7
     - A masked hit outside the window on a down link could count as a
       window error by one sentence and be ignored by another.
     - Low
     - A down link ignores every hit, and only an up link applies the
       window to a hit.
     - Decoder unit bench, filter cases.
   * - 8
     - The first text did not say in which cycle the decoder samples its
       settings, so a hit in the write's cycle could be judged either way.
     - Low
     - The decoder samples its ports in the cycle after ``word_valid``, and
       the filter register loads a write in the second cycle after the
       request reaches the unit.
     - Decoder unit bench, filter cases, and ``link_filters_tb``.
   * - 9
     - The first text did not place the filter decision, so it could land in
       the deciding cycle of the decoder.
     - Low
     - The filter is decided in a registered stage of its own in the word's
       second cycle.
     - ``make ooc UNIT=link_decoder UNIT_MHZ=100`` and the full runs.

Timing changes of release 1.1
-----------------------------

These rows cover the changes of ``b5c09a2``: the staged answers of the
register crossings, the middle level of read-side reset copies in the burst
and side FIFOs, and the registered flags of the framer, the sample point
and the filter units. The review worked cycle by cycle through a target
reset at every cycle around ``reg_done``, a time-out followed by a late
``reg_done``, a bridge reset at every point of an access, back-to-back
accesses, a read-side FIFO reset while the SRAM controller runs, and a word
reset in mid-access of a filter write, and found no fault in the logic.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The registers section said that a crossing holds its request fields
       until the next request, but a target reset in mid-access clears
       ``reg_address`` without a new request.
     - Low
     - The section names the reset as the other end of the hold.
     - No logic depends on it: the filter unit takes the fields at the
       request and is reset on the same edge.
   * - 2
     - The clock and reset plan gave the burst and side FIFOs two release
       times after the framer.
     - Low
     - The plan gives three cycles after the framer for both.
     - The release edges of the flat and the tree FIFO (third and fourth
       read edge), traced in a bench kept outside the repository.
       ``make unit-readout`` builds both FIFOs with the tree.

Release 1.2 fixes
-----------------

These rows cover the faults of release 1.1 that release 1.2 fixes, and the
faults that the review of those fixes found. Each fix was written into the
specification before its RTL. The review worked through resets of every
domain at every point of an access and of a frame, clock stops with and
without a flag, time-outs, back-to-back accesses, the first cycle after each
reset, loss-count saturation and the epoch flag after every kind of reset.
Every test named below fails on release 1.1 unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One acquisition PLL loses lock, with the reference present, during a
       TRAIN_OFF. The start reset clears the serializer after bit 6, and the
       chip reads a TRAIN_ON with good parity. The training mask is cleared
       while the chips stay in training.
     - High
     - Only the command output reset, asserted at configuration and from a
       reference loss until the command domain is released, clears the
       serializers, the outputs and the mask. The command unit stops new
       frames two edges after the command or start reset and finishes the
       frame under way.
     - ``lock_loss_frames`` in ``tb-short`` (both PLLs, four frame bits), and
       ``lock_loss_sweep_left`` and ``lock_loss_sweep_right`` in ``tb-full``
       (every bit of TRAIN_ON, SYNC and TRAIN_OFF)
   * - 2
     - The top-level chip model took a cut frame with good parity and a
       known opcode for a whole one.
     - Medium
     - The bench checks every frame bit by bit against the SYNC and the
       training frames that the receivers requested, requires the idle gap
       and requires the startup SYNC first after a command or start reset.
     - Self-test frames cut after bits 2 and 6 and a short gap, all caught,
       and every ``tb-short`` scenario
   * - 3
     - The reference stops while a command bit is 1. The ``command_p`` I/O
       register had no reset and could hold the 1 until the left PLL locked
       again.
     - Medium
     - The I/O registers are cleared asynchronously by ``command_out_reset``
       36 to 38 oscillator edges after the last reference edge.
     - ``reference_loss_frames`` (release 1.1 passes it too, because its
       chips lose the same reference), and ``make fourstate``, which watches
       ``command_out_reset``. No bench simulates ``abiuret_top``.
   * - 4
     - A reference loss or a PLL loss of lock restarts a word domain, every
       filter register returns to 0, and masked hits reach the host with no
       mark in the stream.
     - High
     - A settings reset per side, asserted only at configuration and by a
       host domain reset of the side. The controlled start keeps the
       settings, and the filtered-hit counters restart at 0.
     - ``filter_recovery`` in ``tb-short``, and ``link_filters_tb`` with its
       planted run
   * - 5
     - A filter write whose load edge meets the asynchronous start of an
       automatic reset can load only some of its bits, and the read-back copy
       can differ from the settings that the decoder uses.
     - Low
     - The write is answered with status 1, and the specification tells you
       to write it again after the return.
     - None, because no simulation places a reset edge inside a setup window
   * - 6
     - A filter write during a reset of its word domain: the specification
       did not say what the register holds afterwards.
     - Low
     - Status 1 and no change. A host domain reset clears the register, and
       a loss of lock keeps it.
     - ``filter_write_in_reset`` in ``tb-short``
   * - 7
     - The top-level filter checks assumed a receiver and decoder latency of
       1 us that the specification did not state.
     - Low
     - The Channel filter section gives the decision latency, at most 200 ns
       from the word's start on the line in the testbench.
     - The latency check on every hit of every scenario, and
       ``expect filter_latency 200ns`` in ``filter_recovery``. Release 1.1
       passes it, because its latency is the same.
   * - 8
     - A host cannot tell release 1.2 from 1.1, because the identification
       register reads ``0xAB1E0001`` in both.
     - Low
     - Release register at ``0x0005``, ``0x00010002``. Releases 1.0 and 1.1
       answer it with status 3, and a read of ``0x5840`` tells 1.0 from 1.1.
     - ``release_register`` in ``tb-short``, and the release read of
       ``tb_register``
   * - 9
     - A target clock stops without a flag across two timed-out accesses.
       The late answer to the first access carries the parity of the third
       and is taken for it (status 0 with the first access's data).
     - High
     - One access at a time per crossing. The request is lowered only on the
       answer or a target reset, and the hub answers an access to a held
       crossing with status 2 at once.
     - ``tb_register``, late answer after two timed-out accesses at 17
       restart offsets, in ``make unit-bridge``, and
       ``make model-register_crossing``
   * - 10
     - A bridge reset within two target cycles of a request clears the
       request fields while the target's synchronizer holds a high sample,
       so the target performs a read of ``0x000`` that was never sent, which
       clears the counter at ``0x4000`` in the SRAM domain.
     - High
     - The request line, the fields and the acknowledge synchronizer are
       kept out of the bridge reset, and the answer is discarded.
     - ``make model-register_crossing`` (no error in 4,115,184 states) and
       ``make model-breaks``, which plants the release 1.1 bridge reset and
       sees the model fail. ``tb_register`` resets the bridge only after the
       target has taken the fields, so it does not reach this window.
   * - 11
     - The fix of row 10 loaded the fields and raised the request on one
       edge from registers that the bridge reset clears without a clock
       edge. A reset that reaches some of them before the edge and others
       after it can raise the request on mixed fields, for example a write
       of ``0x00330F00`` to ``0x840`` in place of ``0x00330F0F`` to ``0x841``,
       with no answer sent.
     - Low
     - The request rises one edge after the fields load, from a register
       that the bridge reset clears, so a reset that meets the load edge
       holds the request low.
     - ``tb_register`` runs the crossing with the extra edge. No simulation
       places a reset edge inside a setup window.
   * - 12
     - A bridge reset empties the output FIFO while a data block whose
       header counts 80 records lost at an SRAM reset waits in it. The next
       block counts the lost block's 510 records but not the 80.
     - High
     - The output FIFO and the bridge keep running counts of the records,
       loss counts and status event data of every block, and the next data
       block delivered whole counts their difference.
     - ``lost_block_loss_count`` in ``tb-short``, ``tb_bridge`` and
       ``bridge_reset_losses`` in ``make unit-readout``
   * - 13
     - A bridge reset loses an SRAM-reset status block that reports 413
       discarded records, and no block counts them.
     - High
     - As row 12, with the status block's event data in both counts.
     - ``lost_status_block`` in ``tb-short``, ``tb_bridge`` joint-reset case
   * - 14
     - A joint SRAM and bridge reset loses the first data block of an epoch
       and clears the bridge's last delivered epoch, so the next block of
       that epoch has no epoch start flag.
     - Medium
     - The bridge keeps the epoch of the last data block delivered whole
       with no reset, and flags every data block whose epoch differs from it.
     - ``lost_epoch_start`` in ``tb-short``, ``tb_bridge`` joint-reset case
   * - 15
     - A lost status block that reports 800,000 discarded records lands in a
       16-bit loss count.
     - Low
     - None. The count saturates at 65,535, and the specification says that
       the excess is counted nowhere.
     - None
   * - 16
     - A bridge reset that asserts within the setup window of the edge on
       which a CRC word leaves can make the bridge's count and the host
       disagree about that block.
     - Low
     - None. The Resets and the bridge subsection states it.
     - None
   * - 17
     - The half-period path from each bridge flag's falling-edge I/O
       register to its fabric register was checked only on the I/O cells
       alone. On seed 2 of ``b5c09a2`` the route of ``rxf_n`` goes round a
       held wire and arrives at 1.567 ns against 1.40 ns.
     - Medium
     - ``make signoff-flags`` runs the check on every routed seed, as part of
       ``make signoff`` and ``make signoff-seeds``. The routes are not bound.
     - ``make signoff-seeds``, and the flag cases of ``make signoff-selftest``
   * - 18
     - The unit flag check read nextpnr's arrival, which includes 0.5 ns of
       clock-to-output, and the timing document called it a route.
     - Low
     - The document gives both figures, and ``make unit-bridge`` requires the
       arrival to equal the exported route plus 0.5 ns.
     - ``make unit-bridge``
   * - 19
     - The truth tables of ``select4`` and the every-cycle comparisons of the
       filter decoder and the merge tree were run from benches outside the
       repository.
     - Low
     - ``make select-check`` in ``make test``, and
       ``tests/unit/decoder/every_cycle/run.sh`` and
       ``tests/unit/merge/every_cycle/run.sh``.
     - ``runs/comparison-harnesses.md``, each with a planted difference
   * - 20
     - The ``loss_total`` and ``block_end`` parts of the framer's fold check
       had never been seen to fail.
     - Low
     - Planted runs ``fold_loss`` and ``fold_block_end``.
     - ``make unit-readout``
   * - 21
     - The comment on nextpnr's period margin took the database's hold
       figure for a listed setup time, and the setup report used the listed
       0 ps, so neither gave the bar's figure.
     - Low
     - The setup report takes the larger of the setup and hold figures for
       every fabric input, and the margin is derived from that figure and the
       report's clock branch delay (0.27 + 0.15 ns).
     - The setup report's figures on seed 8 of ``b5c09a2`` (22 endpoints
       below 0 ns where it found 14), ``runs/pnr-full-thirty-third.md``
   * - 22
     - The README and one row of the channel filter review still described
       the release 1.1 behaviour of the fixed faults.
     - Medium
     - Both were brought up to date.
     - Read against the specification
