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
       1.4 ms and takes no hit before it is up. No shadow copy is kept
       outside the word domain, because it would double the settings
       storage.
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
