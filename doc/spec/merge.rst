Merge
-----

The merge tree reads the 32 link FIFOs on the 75 MHz merge clock and sends one
stream of records, ordered by merge key, to the ECC encoder. Each link has a
leaf, which turns FIFO entries into records and into a promise. The leaves
feed a binary tree of 31 nodes in five levels, so every leaf is exactly five
levels below the root. Link ``n`` enters level 1 at node ``n / 2`` of that
level, on input ``n mod 2``, and input A of every node is the lower-numbered
subtree. The root sends at most one record per cycle, so the tree carries
75 M records/s against the 60 M/s burst rate.

A promise is a key that every later record of a leaf or subtree will reach
or exceed. The record at the head of a unit's output buffer is also that
unit's promise, so every unit shows its parent one key, its *view*. A node
forwards a record only when it knows that nothing smaller can still arrive on
its other input.

Leaf
~~~~

The leaf of link ``n`` keeps the last time-high value, a promise, an 8-bit
*link epoch* and a two-entry output buffer. A hit becomes a record with
timestamp ``{time high, bits 23:0}``, chip number ``n`` and the entry's channel
and energy. Its key is also the new promise. A marker only sets the promise to
``{timestamp, n}`` and takes no output slot. The leaf reads at most one entry
per cycle, and reads a hit for a running link only when its output buffer has
a free entry. A hit or marker older than the floor (see Floor rule) sets the
promise to the floor instead, and such a hit is dropped as late. Below the
root a record keeps only timestamp bits 31:0 (see Key width).

The leaf takes entries from its link FIFO into a two-entry input stage and
reads them from there. The stage acts as two more FIFO entries. It takes an
entry (``fifo_read``) while it has room and the leaf is neither frozen nor
ahead, so the leaf reads an entry at least one cycle after ``fifo_read`` for
it.

The link epoch is taken from every link-up and epoch entry. It is compared
with bits 7:0 of the tree's epoch number, modulo 256, and places the leaf in
one of four states:

==========  ===========================  ========  ===========================
State       Condition                    Reads     Seen by its node as
==========  ===========================  ========  ===========================
Absent      Link down, or after reset    Yes       Absent
Running     Link up, link epoch equal    Yes       Present
Ahead       Link up, link epoch newer    No        Absent, and epoch done
Behind      Link up, link epoch older    Yes       Absent
==========  ===========================  ========  ===========================

A link epoch is newer when ``(link epoch - tree epoch) mod 256`` lies in 1 to
127, and older when it lies in 128 to 255. The entries are handled as follows:

==========  =============================================  ====================
Entry       Running                                        Absent or behind
==========  =============================================  ====================
Hit         Record into the buffer, promise set, or        Dropped as late
            dropped as late if older than the floor
Marker      Promise set                                    Ignored
Time high   Stored                                         Stored
Link down   Leaf absent, promise cleared                   Leaf absent
Link up     Link epoch set, promise cleared                Same
Epoch       Link epoch set, promise cleared                Same, ignored if
                                                           absent
==========  =============================================  ====================

A running leaf that reads its epoch entry is therefore ahead and stops. A link
that comes up in a newer epoch than the tree's (it retrained through the
SYNC) is ahead from its link-up entry on, and waits like a link that has
reached its epoch entry. A link whose link-up entry carries an older epoch is
behind. It reads on, dropping and counting its hits, until its own epoch
entry brings it level with the tree. Records already in a leaf's output buffer
leave normally in every state.

Node
~~~~

Every unit (leaf or node) shows its parent the signals below. The parent pulls
the head record with ``take``, its only combinational signal into the child,
so no handshake path spans more than one level.

=================  =========  ================================================
Signal             Direction  Meaning
=================  =========  ================================================
``valid``          Up         A record is at the head of the output buffer
``payload[10:0]``  Up         Head record's channel and energy
``view_valid``     Up         ``view`` is valid
``view[36:0]``     Up         Head record's key ``{timestamp[31:0], chip}``
                              if ``valid``, else the promise
``idle``           Up         No record is buffered, and the unit is absent,
                              ahead or behind, or both its inputs are idle
``take``           Down       The parent removes the head record this cycle
=================  =========  ================================================

The head record is ``{view, payload}``. Each unit keeps it in one register
whose key field is the view, so the parent reads a record without a
multiplexer.

In each cycle a node looks at its two inputs. Input A's
head record can go when A is ``valid`` and B is ``idle``, or B's view is valid
and not smaller than A's view. The same rule holds for B. Keys of different
chips are never equal, so when both inputs hold records exactly one can go. A
node takes a record only when its output buffer held fewer than two records
at the start of the cycle. That fill level is a register, so a node's ready
never depends on its parent in the same cycle. With one record buffered and
the parent taking one each cycle, a node still moves one record per cycle.

Of the nodes only the root drops late records. It keeps the key of the last
record it sent, its *last key*. A record whose key is smaller than the last
key is dropped and counted as late. Otherwise it enters the root's output
buffer and its key becomes the last key. An equal key (two hits of one chip in
the same 1.25 ns unit) is forwarded. The nodes below the root forward every
record they take, so a late record reaches the root behind every record that
its own subtree sent before it. The root's last key is then at least the key
of each of those records, which is why the root drops every record that a node
below would have dropped against its own last key. The leaves drop only the
hits that they read while absent or behind and the hits older than the floor
(see Floor rule).

A late record that a lower node forwards can wait there for the other input's
view. For example, link 0 sends hits at 1,000 and then 900 while link 2 is
down, and hit 1,000 passes the level 2 node of links 0 to 3. Link 2 then joins
with a first marker at 800, so hit 900 waits in that node until link 2's view
reaches 900, and the root then drops it. The wait never costs a record that
the ordering rules require. A record behind hit 900 on the same input either
has a key of at least 900, so it waits for the same view anyway, or has a
smaller key and is dropped in the root as well, because hit 1,000 left before
it.

The node's view for the next cycle is its head record's key if a record will
be buffered, otherwise the smaller of its inputs' views. It is invalid when an
input that is not idle has no valid view. The node is idle when no record will
be buffered and both inputs are idle. Both are computed from the inputs of the
current cycle, so a view can lag a cycle behind the state below it. A lagging
view is never larger than the current one, so it can only make a node wait
longer. A leaf's ``idle`` and ``view_valid`` follow its state registers
directly.

Compare-and-select is one registered stage. A node below the root makes one
compare, the select compare (``view B < view A``), from registers. In the root
the two late compares (each input's view against the last key) run in parallel
with it. Whenever a record goes, its key
is the smaller of the two views, so one select signal loads both the record
and the next view. The head register is loaded when the parent takes or the
buffer is empty, from the second entry if two records were buffered, else from
the selected input. The second register loads the selected input in every cycle
in which it does not hold a record, and it is read only when two records are
buffered.

Ordering rules
~~~~~~~~~~~~~~

Keys are ordered as stated in the Records section: timestamp modulo 2^48
over a half range, then chip number. The tree reaches the same order with
32-bit compares (see Key width). You can check the merge from outside
with the following rules, where a hit is *read* in the cycle its leaf takes it
from the input stage. From outside that cycle is known only to lie at least
one cycle after ``fifo_read`` for the hit, which leaves rule 3b a margin of
the stage's delay.

1. Within one epoch, the key of every record at the output is not smaller
   than the key of the record before it.
2. Every hit that a leaf reads is either sent once or counted once in
   ``late_count``.
3. A hit may be dropped only if at least one of these holds. Otherwise it
   must be sent.

   a. Its key is smaller than the key of an earlier hit or marker of its own
      link, read since the link last joined.
   b. Its key is smaller than the key of a hit of any link, read in the same
      epoch before the cycle in which this link last joined.
   c. Its timestamp is more than ``FLOOR_LAG`` units older than the merge time.
   d. The leaf was absent or behind when it read the hit.

A link *joins* in the cycle in which its leaf becomes running. This happens
when it reads a link-up or epoch entry whose epoch equals the tree's, or at
the tree's epoch release. Rule 3b covers the cycles in which the nodes above a
joining leaf still see it as absent. The join reaches a node at level ``k``
``k`` cycles after it is read, and a hit read in the same cycle reaches that
node no earlier, so a hit read in or after the join cycle can never overtake
the joining link. This depends on every leaf being five levels deep. A node
that waits for a joining link (running, no view yet) holds every record of
the other input until the link's first marker or hit.

Records are ordered only within an epoch. Every record of an epoch leaves
before its boundary item, and no record of the next epoch leaves before it.

Absence and leaving the merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Absence is a flag (``idle``), never a large key, because keys wrap. A node
never waits for an idle input. It waits for a present input only while that
input's view is missing or smaller than the other head. A running leaf reads
one entry per cycle, so the tree waits on a live link only while that link's
FIFO is empty.

The leaf reads a link-down entry in the cycle it reaches the head of its input
stage, even when its output buffer is full. The root stops waiting on that
link at most seven merge cycles (93 ns) after ``fifo_read`` for the entry.
With the decoder's silence limit of 4 to 5 us (Link supervision) and the
FIFO's pointer synchronizer, the merge stops waiting on a dead link about
5.2 us after its last word,
within the 10 us that the requirements set.

Floor rule
~~~~~~~~~~

The root's last key changes only when a record is sent. If every chip sends
only markers for more than half the key range, the half-range compare calls
every new hit smaller than the stale last key, and the root drops hits.
With the 32-bit keys of the tree (see Key width) half the range is 2^31 units
(2.7 s). To avoid this the tree keeps a
merge time (``time_base`` minus the epoch start) and a floor of merge time
minus ``FLOOR_LAG`` (2^30 units, 1.34 s). The floor and its valid flag are
copied once for each half of the tree and once for the root. Each pair of
leaves that meets in a level 1 node registers one copy of the floor from the
region's, each leaf its own copy of the valid flag, and the root its own copy
of both. The floor they see is therefore two cycles older and never higher
than the tree's.
In every cycle without a push, the root raises its last key to ``{floor, 0}``
when it is below the floor. A push loads the record's key, which can itself
lie below the floor. In the cycle after such a push the root takes no record,
so that the raise comes first. Every record that the root sends therefore has
a key not below the root's floor of the cycle before. A leaf compares bits
47:24 of each hit and marker (its time high) with those of the floor. It drops
a hit whose bits 47:24 are behind the floor's as late and sets its promise to
``{floor, n}`` instead. Such an entry is *older than the floor*. A hit or
marker that shares bits 47:24 with the floor enters the tree even when it lies
below the floor, so an entry can enter up to 2^24 units below the floor and
never further. A hit that enters below the floor is dropped as late in the
root, because the root's floor of the cycle before it arrives has passed the
leaf's floor of its read. Records are never near the floor in operation, so
the root's hold costs no throughput there.
The leaf raises a stale promise to ``{floor, n}`` once bits 47:24 of the
promise fall behind those of the floor. That compare is registered, so the
raise comes a cycle after the promise falls behind, and a promise is never
more than 2^24 units (21 ms) below the floor. Node views
are recomputed every cycle from the leaves, so they follow the floor a few
cycles behind.

The merge time stays in the old epoch until the tree's epoch release. For
four cycles after a release the floor is marked invalid while the new merge
time settles, and nothing is raised or dropped against it.

Key width
~~~~~~~~~

Below the root a record carries timestamp bits 31:0, the chip number, the
channel and the energy (48 bits), and a key is ``{timestamp[31:0], chip}``
(37 bits). The root's late compares take the top bit of one 37-bit
subtraction. This gives the order of the 48-bit compare for any two timestamps
less than 2^31 units apart, because the chip number can move the result
across the top bit only at a difference of exactly 2^31. The select compare
subtracts timestamp bits 31:0 alone. Every chip under input B of a node is
numbered above every chip under input A, so the chip field of ``view B -
view A`` never borrows, and the top bit of the 32-bit difference equals that
of the 37-bit one.

The floor keeps every key in the tree inside that span. Only hits and markers
at most 2^24 units below the floor enter the tree, and the
decoder's window places no timestamp more than ``WINDOW_FORWARD`` (1.28 us)
ahead of the time base. The root's last key and the promises are raised
behind the floor as stated above. Every key
therefore lies between the floor less 2^24 units and the merge time plus the
window, a span of less than 2^30 + 2^25 units, as long as no record waits in
the tree for more than 1.3 s. A record waits only for a live link's view,
which the decoder's silence limit ends within 5 us, or for ``out_ready``, so
``out_ready`` must never stay low for 1.3 s.

The root rebuilds timestamp bits 47:32 as it takes a record. Of the three
48-bit values that end in the record's 32 bits and have bits 47:32 equal to
those of the merge time less one, equal, or plus one, it keeps the one that
lies within 2^31 units of the merge time. The output record is the full
64-bit record of the Records section.

In operation the time base advances by about 11 units a cycle. A testbench
that steps it (``jump`` in a case file) must do so while the tree holds no
record, and by a multiple of 2^32 plus less than 2^29 units, because the
nodes see only bits 31:0 of the step. ``floor-long-idle.case`` steps by
2^47 + 2^20 and the ``fifty_hours`` test by 2^40. The top-level testbench
steps the whole core through its test port (see Time base step).

In simulation (``SYNTHESIS`` not defined) two checks stop the run with
``$fatal``:

* a leaf that accepts a hit or marker 2^30 + 2^29 units or more above its
  floor, which is 2^29 units or more ahead of the merge time;
* a node whose two valid views differ by 2^30 + 2^29 or more in their 32
  timestamp bits, or a root whose valid input view and valid last key do.

Epoch barrier
~~~~~~~~~~~~~

The barrier moves the whole tree from epoch ``N`` to ``N + 1``. It starts
when no leaf is running, at least one leaf is ahead, and a new epoch is
pending (``epoch_next_valid`` high and ``epoch_next_number`` different from
``N``). It then runs these steps:

1. Freeze. Leaves stop reading their FIFOs one cycle after the tree
   freezes. Five cycles after the freeze the start condition is checked
   again on the frozen leaves. If it no longer holds (a link joined just
   before the freeze), the freeze ends and the tree runs on.
2. Drain. The tree waits until no leaf or node buffer holds a record.
3. Boundary. The tree offers a boundary item with ``out_epoch`` equal to
   ``N + 1`` and ``out_record`` equal to zero.
4. Release. When the boundary is taken, the tree's epoch becomes ``N + 1`` and
   the epoch start is loaded from ``epoch_next_start``. The release reaches
   every unit through its region's copy two cycles later and clears every
   last key and promise, and the leaves read again in the cycle after that.
   Leaves whose link epoch now equals the tree's join, and the others stay
   ahead or behind.

Absent and behind leaves never hold the barrier. A link that is down through
the SYNC comes up later, ahead if its link-up entry carries the new epoch, and
loses nothing. This covers the case in which link 5 retrains during the SYNC
and comes up with new-epoch times 20 us after the other 31 links have reached
their epoch entries. Its leaf waits, counted as done, until the release.

A link-up entry of the old epoch that reaches an absent leaf during the
freeze is read only after the release, so the leaf is behind and drops the
old-epoch hits that follow it until its epoch entry. Outside the freeze an
absent leaf reads such an entry at once and holds the barrier as a running
leaf.

If two SYNCs come before the first barrier ends, the first release loads the
newest epoch start. The merge time is then too small for the first of the two
epochs, which only lowers the floor.

Ports
~~~~~

``merge_tree`` runs on ``clk_merge``.

=============================  =========  ======================================
Port                           Direction  Description
=============================  =========  ======================================
``clk``                        In         Merge clock, 75 MHz
``reset``                      In         Merge domain reset, asynchronous assert,
                                          synchronous release
``fifo_empty[31:0]``           In         Link FIFO ``n`` is empty
``fifo_data[31:0][35:0]``      In         Head entry of link FIFO ``n``
``fifo_read[31:0]``            Out        Remove the head entry (first-word
                                          fall-through)
``time_base[47:0]``            In         Merge domain copy of the time base
``epoch_next_valid``           In         ``epoch_next_*`` hold the newest epoch
``epoch_next_start[47:0]``     In         Time base value at the newest epoch's
                                          start
``epoch_next_number[11:0]``    In         Newest epoch's number
``out_valid``                  Out        An item is offered
``out_ready``                  In         The item is taken in this cycle if
                                          ``out_valid`` is high
``out_boundary``               Out        The item is an epoch boundary
``out_record[63:0]``           Out        Record, zero for a boundary
``out_epoch[11:0]``            Out        Epoch of the record, or the new epoch
``epoch_number[11:0]``         Out        Tree's current epoch
``late_count[31:0]``           Out        Records dropped as late, saturating
``link_present[31:0]``         Out        Leaf ``n`` is not absent
``link_done[31:0]``            Out        Leaf ``n`` is ahead (epoch done)
=============================  =========  ======================================

An item is transferred in every cycle in which ``out_valid`` and
``out_ready`` are both high. Once offered, an item stays on the outputs
unchanged until it is transferred. ``out_valid`` does not depend on
``out_ready``, and ``out_ready`` may stay low for any time. ``fifo_read`` is
decoded in the same cycle from ``fifo_empty`` and the leaf's registers.
``out_valid`` and ``out_record`` are gated from registers, and the other
outputs are registers.

The ``epoch_next_*`` inputs come from the command domain's time base through
its toggle handshake and change together. The tree loads its first epoch from
them when ``epoch_next_valid`` is first high after reset, and no leaf reads
its FIFO before then. ``late_count`` counts the drops of the leaves and the
root together and reaches its new value four cycles after a drop.

Reset
~~~~~

A merge domain reset clears every buffer, last key and promise, sets every
leaf absent and clears ``late_count``. Each region's copy of the reset is
asserted with it and released one cycle after it. While reset is asserted
``out_valid`` and ``fifo_read`` are low. The link FIFOs' read sides are in
reset with it, through a copy of the reset for each side, so their contents
are lost. After the reset every leaf stays absent until it
reads a link-up entry, so a link that was up before the reset rejoins only
when its decoder writes a link-up entry and a time-high entry as the first
entries after the FIFO leaves reset.

Timing
~~~~~~

A hit read in cycle ``c`` reaches the output no earlier than cycle ``c + 6``:
one cycle in the leaf and one in each of the five levels. The input stage
adds at least one cycle between ``fifo_read`` and the read, so no path runs
from the link FIFO's output registers into the leaf's compares. The paths that
limit the clock run from a child's view register through the parent's 32-bit
select compare, then either back down as ``take`` into the child's load
enables, or into the parent's head register. In the root they also run
through the late compares into its last key. The root's hold after a push
below the floor comes from its own last key and floor registers, so it adds
no compare to the paths from its inputs.

Control that feeds a long path reaches each unit through a register of its
own. The tree is split into three regions: the half under node 2 (links 0 to
15), the half under node 3 (links 16 to 31) and the root. The reset, the
release, the floor and its valid flag are copied once per region, so that no
control net spans the die, and every unit takes its region's copies. Each
leaf registers its own copies of the freeze, bits 7:0 of the tree epoch and
the floor's valid flag, each pair of leaves under a level 1 node shares one
copy of the floor, and the root registers its own copy of the floor and its
own rebuild values. Synthesis keeps every copy apart (``keep`` attribute).
The barrier's running, ahead and busy flags are gathered in each half before
the tree's own, and the late count is summed in groups of eight units of one
half before the total. A leaf decodes a control entry apart from its read of a
hit and selects its next link state with its own ``ahead`` flag last.

A leaf's read reaches the barrier's flags three cycles after the read,
which is why the start condition is checked again five cycles after the
freeze. Both halves sample the same cycle, so the barrier sees one consistent
state of the tree. Once frozen, the tree can only empty, so a late busy flag
only delays the boundary.

Model checking
~~~~~~~~~~~~~~

Two Murphi models in ``model/murphi/`` were checked with Rumur before the RTL
was written (``make model``). Both use three links, two chips meeting in one
node and a third entering above, with timestamps 0 to 2 (the final marker
carries 2) and keys ``3 t + chip``. They check that no message reaches a
state that does not expect it, that the output key never decreases within an
epoch, that every dropped record is one the ordering rules allow (a ghost
flag computed when the hit is read), that every hit is sent or counted, and
that no state short of the finished one is stuck.

======================  ======================================================
Model                   Scope
======================  ======================================================
``merge_protocol``      Atomic steps. Hits, markers, ties, one out-of-order
                        hit, one link down and one link up, one SYNC with a
                        separate acknowledge per chip, the four leaf states,
                        late drop in the root and the epoch barrier
``merge_pipeline``      One rule per clock cycle. Two-entry buffers, the
                        registered fill level, registered views and idle
                        flags, ``take``, the root's last key and late drop,
                        link down and up, random ``out_ready``. FIFO writes
                        interleave with the clock
======================  ======================================================

To keep each run under five minutes the models leave out the following:

* Only 3 to 4 hits and markers in a run, and FIFO depth 1 (2 for link 2 in
  the protocol model).
* No wrap and no floor. Timestamps do not wrap, and the floor rule is tested
  in the RTL with a preset time base instead.
* No time-high entries, because the models carry whole timestamps. For the
  same reason the 32-bit key compare and the root's rebuild of bits 47:32 are
  tested only in the unit bench.
* No epochs in the pipeline model, and the barrier is one atomic step in the
  protocol model. The freeze is what makes it atomic in the RTL.
* Deadlock is checked as a stuck state. The protocol model cannot cycle,
  because every rule except the final one uses up a budget or moves an entry
  toward the output. The pipeline model asserts that the tree moves a record
  within seven cycles of ``out_ready`` once its inputs are quiet.

These rules were settled while writing the models:

* The epoch entry and the link-up entry set one link epoch, compared with the
  tree's over a half range. This gives the ahead and behind states.
* A behind leaf keeps reading and drops its hits, so an old link-up entry
  after the release cannot block the tree.
* Only the root drops late records. The nodes below it forward every record,
  so they need no last key and no floor. The models first dropped in every
  node and were changed to this rule along with the RTL, and both pass with
  it.
* The drop compare is strictly smaller-than, so hits of one chip with equal
  timestamps are both sent.
* Rule 3b is stated against hits read before the join cycle.

The checks found these counterexamples. Each is kept as a case file in
``tests/cases/merge/``.

=============================  ===============================================
Case file                      Counterexample
=============================  ===============================================
``link-up-new-epoch.case``     A leaf that joined at every link-up entry ran
                               in the old epoch with new-epoch times, so the
                               tree never finished the epoch (stuck state)
``link-up-old-epoch.case``     A leaf with no behind state sent an old-epoch
                               hit after the boundary
``tie-same-chip.case``         A node that dropped equal keys lost the second
                               of two hits of one chip in the same unit
``barrier-drain.case``         A barrier that did not wait for the drain let
                               old-epoch records follow the boundary
``join-same-cycle.case``       With leaf 2 feeding the root directly, a hit of
                               link 2 read in the join cycle of link 1
                               overtook it, and link 1's hit was dropped
                               against rule 3b
=============================  ===============================================

The first four were found on variants of the rules that were considered and
rejected. The last was found on the first version of the pipeline model. It
led to the equal-depth condition under rule 3b, and the model now gives leaf
2 its own node with an absent second input. ``floor-long-idle.case`` tests
the floor rule and is not a model counterexample.

Case files
~~~~~~~~~~

A case file is written for a testbench that drives the FIFO ports directly.
It has one statement per line, and ``#`` starts a comment. Cycle 0 is the
first cycle after reset is released. Numbers are decimal unless written with
``0x``.

================================  ============================================
Statement                         Meaning
================================  ============================================
``time_base T``                   ``time_base`` is ``T`` in cycle 0 and advances
                                  by 32 every three cycles (cycles 3, 6, ...)
``jump CYCLE DELTA``              From ``CYCLE`` on, ``DELTA`` is added to
                                  ``time_base``
``epoch CYCLE NUMBER START``      From ``CYCLE`` on, ``epoch_next_valid`` is high
                                  with the given number and start
``write CYCLE LINK ENTRY``        A 36-bit entry enters link FIFO ``LINK`` and
                                  is at its read port from ``CYCLE`` on,
                                  behind earlier entries of that link
``stall FIRST LAST``              ``out_ready`` is low in cycles ``FIRST`` to
                                  ``LAST``, and high otherwise
``expect record R``               The next item is record ``R`` (64 bits)
``expect boundary E``             The next item is a boundary of epoch ``E``
``expect late COUNT``             ``late_count`` once the tree is idle
``expect end``                    No further item within 200 cycles of the
                                  last write, stall or jump
================================  ============================================

A case needs a ``time_base`` and at least one ``epoch`` statement. The
``write`` statements of one link are in FIFO order. The entries of a case are
spaced widely enough that the expected items follow from the rules above and
do not depend on the tree's internal timing.
