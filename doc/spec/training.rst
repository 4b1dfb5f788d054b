Link training
-------------

Each link pair enters a DELAYF input delay and then an IDDRX2F deserializer.
The IDDRX2F samples the pair on both edges of the 200 MHz edge clock and
delivers four samples in every 100 MHz word clock cycle on ``link_sample[i]``,
bit 3 first in time. The delay has 128 taps. Raising the tap delays the data,
so the sample instant moves earlier within the bit. At the assumed step of
25 ps the taps span 3.2 ns against a bit period of 2.5 ns, so a bit period is
about 100 taps and a sweep over all taps always holds at least one whole eye
or one whole error region.

Training sets the tap at the centre of the eye and then finds the word
boundary. The chip sends the training word ``0x0F5AC3B1`` for the whole
training. Each receiver trains on its own, so one link can retrain while the
other links carry data. In a full retrain all receivers of a side start in the
same cycle and share one calibration of the bit period.

Word clock cycles are numbered from the controlled deserializer start. Cycle 0
is the first word clock cycle after the CLKDIVF and IDDRX2F resets are
released, and the sample of cycle ``n`` is the value of ``link_sample[i]``
during cycle ``n``. Each side keeps a 3-bit word phase counter that equals
``n mod 8``.

================  =======  ==================================================
Constant          Value    Use
================  =======  ==================================================
TAPS              128      DELAYF taps, 0 to 127
TAP_SETTLE        16       Cycles after a tap change that are not counted
TAP_DWELL         1024     Counted cycles per tap (core parameter ``DWELL``)
RUN_MIN           16       Shortest zero run between error taps that is an eye
NOMINAL_PERIOD    100      Bit period in taps after reset
PERIOD_MIN        75       Shortest accepted period report, in taps
PERIOD_MAX        125      Longest accepted period report, in taps
ALIGN_MATCHES     8        Consecutive training words that align a link
ALIGN_SKIP        2        Strobes ignored after each slip
ALIGN_MISMATCHES  64       Mismatches that make a link dead
TRAIN_WAIT        256      Cycles from the TRAIN_ON frame to the sweep
RETRY_INTERVAL    10 ms    Wait before a dead link is trained again
================  =======  ==================================================

Tap sweep
~~~~~~~~~

The sweep starts in cycle ``S``, in which the receiver asserts
``delay_load_n`` to load tap 0. Tap ``t`` owns the ``TAP_SETTLE + DWELL``
cycles that begin in cycle ``S_t = S + t (TAP_SETTLE + DWELL)``, and for
``t > 0`` the receiver pulses ``delay_move`` upward in cycle ``S_t``. Errors
are counted in cycles ``S_t + 16`` to ``S_t + 15 + DWELL``. The product uses a
dwell of 1,024 cycles (4,096 bits), and short simulations use 64. The new tap
must be in effect at the IDDRX2F within 8 cycles of ``S_t``, because the error
test in the first counted cycle looks back 32 bits.

The error test needs no word alignment, because the training word repeats
every 32 bits. The receiver keeps a 36-bit history ``h`` that takes
``h = {h[31:0], sample}`` in every cycle, settle cycles included. In each
counted cycle it adds the number of ones in ``h[3:0] ^ h[35:32]`` after the
shift, which compares every new bit with the bit 32 positions earlier. The sum
saturates at 255. A single wrong bit counts twice, once against the bit before
it and once against the bit after it. At the end of the step the count is
written to the eye-scan memory for that link and tap.

Note that a constant input counts no errors at any tap. A sweep therefore
never proves a link, and only the word alignment does.

Sample point
~~~~~~~~~~~~

After the sweep the receiver chooses its tap from the 128 counts and from the
bit period ``P`` of its side, in taps. All divisions round down.

A tap is clean when its count is zero and its run of zero-count taps touches
tap 0 or tap 127 or is at least RUN_MIN taps long. A shorter zero run between
error taps is treated as errors, because a tap in the tail of an edge can count
zero by chance and the gap it leaves is no eye. A run is a maximal sequence of
clean taps, and an error region is a maximal sequence of taps that are not
clean. A run or region is interior when it touches neither tap 0 nor tap 127.
The rules are applied in this order:

=====  ===============  ====================================================
Rule   Name             Sample tap
=====  ===============  ====================================================
1      Dead             No run at all. The link is dead
2      Full eye         The longest interior run from ``s`` to ``e`` (lowest
                        ``s`` on a tie) gives ``(s + e) / 2``
3      Truncated eye    The first interior error region from ``s`` to ``e``
                        gives two candidates, ``(s + e - P) / 2`` and
                        ``(s + e + P) / 2``. A candidate is kept when it lies
                        in 0 to 127 on a clean tap. If both are kept, the one
                        in the longer run wins, the lower one on a tie
4      Longest run      Otherwise the longest run (lowest start on a tie)
                        gives the centre of that run
=====  ===============  ====================================================

Rule 3 covers about two thirds of all phases at the nominal step. There the
eye is cut off by an end of the range, and its centre is placed half a bit
period from the centre of the one error region that is seen whole. The
candidates are computed from ``s + e`` directly, so that only one rounding
falls on the result. A candidate that falls outside 0 to 127 or on a
non-clean tap is never used.

You can evaluate every rule in one pass over the taps in order. In rule 3
every run touches an end of the range, so a candidate is clean exactly when
it lies at or below the end of a run that starts at tap 0, or at or above the
start of a run that ends at tap 127.

Bit period calibration
~~~~~~~~~~~~~~~~~~~~~~

Each side holds a bit period register ``P``, which is NOMINAL_PERIOD after
reset and is changed only by a full retrain. When a receiver of a full retrain
finishes its sweep, it forms a report, in half taps, from its first two error
regions ``A`` (from ``sA`` to ``eA``) and ``B`` (from ``sB`` to ``eB``), as
shown below. A receiver with fewer than two error regions does not report.

====================  ======================  ==========================
``A`` touches tap 0   ``B`` touches tap 127   Report
====================  ======================  ==========================
No                    No                      ``(sB + eB) - (sA + eA)``
Yes                   No                      ``2 (eB - eA)``
No                    Yes                     ``2 (sB - sA)``
Yes                   Yes                     None
====================  ======================  ==========================

A report below ``2 PERIOD_MIN`` or above ``2 PERIOD_MAX`` (150 and 250 half
taps, steps of 33 ps and 20 ps) is discarded. When every receiver of the side
has finished its sweep, the side adds up its ``count`` reports to ``sum``. If
``count`` is not zero, ``P`` becomes ``(sum + count) / (2 count)``, which is
the mean rounded to the nearest tap with halves rounded up. Otherwise ``P``
keeps its value. Only then do the receivers of the side choose their taps. A
single-link retrain makes no report and uses ``P`` as it stands.

A report uses a boundary of a region that an end of the range cuts off,
because two whole error regions rarely fit in the range when the step is
short. At 22 ps the period is 114 taps, and two whole regions fit for only a
few taps of phase in 114. The distance between the same boundaries of two
regions is also one bit period, because every edge of the training word has
the same jitter. The window discards distances to a stray error tap and any
report from a link that is not sending the training word.

Note that the calibration needs at least one link of the side with two error
regions in the range. Below about 22 ps this becomes unlikely (see Training
statistics), and the side then keeps its old ``P``.

Word alignment
~~~~~~~~~~~~~~

After the choice the receiver loads and moves the delay to the chosen tap in
any order. It waits at least TAP_SETTLE cycles after the last move and then
starts the alignment in a cycle ``A``. A gearbox register ``g[63:0]`` takes
``g = {g[59:0], sample}`` in every cycle. Let ``G_n`` be its value after the
sample of cycle ``n`` has been shifted in. The word strobe is in every cycle
``n`` with ``n mod 8 = 7``, and the word at a strobe is
``G_n[slip + 31 : slip]``, with bit 31 received first. In the register itself
that word is seen in the following cycle, in which the word phase counter is
0. The slip is 0 when the alignment starts. At every strobe with ``n >= A``
the receiver does the following:

* It ignores the strobe if it is one of the ALIGN_SKIP strobes that follow a
  slip.
* It counts a match if the word is the training word. After ALIGN_MATCHES
  consecutive matches the link is aligned, and slip and strobe stay as they
  are for data.
* Otherwise it clears the matches, sets ``slip = (slip + 1) mod 32`` and
  counts a mismatch. At ALIGN_MISMATCHES mismatches the link is dead.

The training word differs from each of its 31 rotations in at least 12 bits,
so exactly one slip matches. An aligned link needs at most
``31 x 3 + 8 = 101`` strobes.

Because the strobe is tied to the controlled start, and the start releases on
a reference edge, the word boundary that the slip selects is the same at every
power-up. The slip itself also counts from the release, and a reference cycle
is 8 bits, so a release ``k`` reference cycles later raises the slip by ``8 k``
modulo 32 while the chip's word framing stays where it was. The slip less 8
for each reference cycle of the release, modulo 32, is therefore the same at
every power-up. The testbench checks this on every link over four power-ups
with different oscillator phases and PLL lock times, whose releases fall on
three of the four reference cycles of a word (``word_phase_power_up``).

Failure and retry
~~~~~~~~~~~~~~~~~

A link is dead when its sweep finds no run or its alignment reaches
ALIGN_MISMATCHES. A dead link stays out of the merge, and a single-link
retrain is started RETRY_INTERVAL after the failure and again after every
further failure. A link that the decoder takes down is retrained at once, and
the interval applies only after a training has failed. A retry sends two
command frames to one chip and leaves the other links alone.

A full retrain runs at power-up, after the reference clock returns, and when
the host requests it. It restarts every receiver, including one that is in a
single-link retrain.

Retrain time
~~~~~~~~~~~~

A full retrain must fit in a 5 ms spill gap. The receivers train in parallel,
so the time of one training is the time of the full retrain.

=====================================================  =========  ==========
Step                                                   Cycles     Time
=====================================================  =========  ==========
TRAIN_ON frame, switch-over at the chip (TRAIN_WAIT)   256        2.6 us
Sweep, 128 x (16 + 1,024)                              133,120    1,331.2 us
Period reports and choices, 32 passes, at most         4,900      49 us
Tap load, moves and settle, at most                    512        5.1 us
Alignment, 101 strobes of 8 cycles                     808        8.1 us
TRAIN_OFF frame and the chip's first marker            150        1.5 us
Total                                                  139,746    1,397 us
=====================================================  =========  ==========

This leaves a margin of 3.5 against 5 ms. Each side has one sample-point
unit, which takes the links of a full retrain one after another, first for
their period reports and then for their choices. A pass waits up to 16 cycles
for its link in the scan, reads the 128 taps in 128 cycles and needs about
eight more to finish, so 32 passes take at most about 4,900 cycles. The TRAIN_ON frame takes 180 ns,
the chip starts the training word at its next word boundary within 80 ns, and
the link latency is assumed below 100 ns, so TRAIN_WAIT holds about five times
what it must cover. A link that goes dead in the alignment stops after 190
strobes (15.2 us) and does not delay the others.

Sampling model and assumed figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench replaces DELAYF and IDDRX2F with the sampling model of the C++
link training model. Sample ``j`` (0 first) of cycle ``n`` is taken at
``n x 10 ns + j x 2.5 ns``, and the data reach it delayed by the tap times the
step. Bit ``k`` of the chip's stream, counted from the first bit the chip
sends, lies between its edges ``k x 2.5 ns + phi(t) + J_k`` and
``(k + 1) x 2.5 ns + phi(t) + J_k+1``. Here ``phi`` is the link's phase offset
plus its drift and ``J_k`` is the jitter of edge ``k``. The sample takes the
bit whose interval holds the instant, and a random bit when an edge between
two different bits lies within half the aperture. Every random value is a
function of the link's seed and of the edge or sample index, so a sample can be
taken again in any order. The eye centre is the tap at which the instant is in
the middle of a bit, and it repeats every bit period.

On every training the RTL must produce the same 128 counts, the same ``P``, the
same tap and the same slip as the model.

=============================  ==============================  ============
Figure                         Value                           Status
=============================  ==============================  ============
DELAYF step                    25 ps (22 and 28 ps also run)   Assumed
New tap in effect              Within 8 cycles of the move     Assumed
Random jitter                  30 ps rms Gaussian per edge     Assumed
Flip-flop aperture             50 ps                           Assumed
Phase drift                    Up to 5 ps/ms, either sign      Assumed
Link latency                   Below 100 ns                    Assumed
Phase offset                   Uniform over the bit period     Shared reference
=============================  ==============================  ============

Training statistics
~~~~~~~~~~~~~~~~~~~

The statistics run (``make training-stats``) trains 1,024 links in 64 full
retrains of 16 links at full dwell. The phases are spread evenly over the bit
period, with the assumed jitter, aperture and drift. A training passes when
its tap is within two taps of the true eye centre, modulo the bit period. The
target is 95 %.

=========  ===========  ==============  =============  =================
Step       Trainings    Passed          Worst pass     Alignment errors
=========  ===========  ==============  =============  =================
25 ps      1,024        1,024 (100 %)   1.54 taps      0
22 ps      1,024        1,007 (98.3 %)  1.88 taps      0
28 ps      1,024        1,024 (100 %)   1.50 taps      0
=========  ===========  ==============  =============  =================

At 22 ps sixteen of the misses come from one side in which no link had two
error regions in the range, so ``P`` stayed at 100. At 21 ps the same happens
more often and 87.8 % pass, which is below the target.
