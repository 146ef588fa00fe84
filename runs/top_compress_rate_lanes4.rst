Top compression rate at four lanes
==================================

RTL: the released ``rtl/`` with the patches of ``eco/lanes4`` applied in name order. The runs before the fix use
``0001-hash-lanes`` alone, and the fix is ``0010-tap-hold`` (``lze_data_dist`` and ``lze_top`` only). The final
runs use ``0001``, ``0002-premeasure-14`` and ``0010``. The released ``rtl/`` is untouched (``git diff --stat rtl/``
is empty).

All runs are Verilator, in a build folder outside the repository, on copies of the repository's files with the
patches applied. The rates come from the locked top bench, run ``test=workload`` with ``+cases=tests/cases/lanes4``.
The traces come from a copy of that bench with a cycle trace of dispatch, the ``din_`` handshake, each slice's
command, start, beats, page load and completion, the ``done_`` records at the west edge, the last beats and the
accepted completions. The copy was not committed.

Failing figures
---------------

Sign-off's bench run at four lanes gave 28.0 to 28.4 bytes a cycle on most classes, 26.619 on
``end_before_candidate`` and 25.052 on ``exact_14``, against 0.9 x 8 x 4 = 28.8. The slice bench gives 3.88 to 3.92
a slice on every class but ``exact_14``, so the block lost about 10% against eight slices.

Where the cycles go
-------------------

Each slice compresses one page per round of eight. The table gives the mean cycles of a page over the classes that
the slices compress at full rate (``random`` to ``dense_7_13``, ``lane_aligned`` and ``repeated_byte``, 64 pages),
from the first beat of the frame (F), the slice's completion (E), the last beat on ``dout_`` (T), the completion
accepted on ``cmpl_`` (K) and the next dispatch to the slice (D):

================================================  ======  ==========
Step                                              Before  With 0010
================================================  ======  ==========
First beat to completion (F to E)                 1,054   1,054
Completion to last beat on ``dout_`` (E to T)     17      17
Last beat to completion accepted (T to K)         4       4
Completion accepted to next dispatch (K to D)     1       1
Dispatch to first beat (D to F)                   88      5
Page, completion to completion                    1,164   1,081
================================================  ======  ==========

Before the fix every slice waited 88 cycles a page for the input stream, and the stream carried frames without a
gap: eight frames took 1,164 cycles in every round of those classes. The loads were 126 and 127 cycles in columns 0
and 1, but 142, 172 and 202 in columns 2, 3 and 4, which is 154 cycles a round more than 126 a frame. The trace
shows the credit loop in the beats of slice 4 (column 4), four beats and then a wait for the first one's credit::

    released top    beats 8 to 20 accepted at 5298 5300 5302 5304 5311 5313 5315 5317 5324 5326 5328 5330 5337
    with 0010       beats 8 to 20 accepted at 4916 4918 4920 4922 4925 4927 4929 4931 4933 4935 4938 4940 4942

In columns 2, 3 and 4 the fifth beat followed the first by 9, 11 and 13 cycles, one more than the specification's
table gave. The loop counts the edges to the slice, three cycles in the slice (input register, the beat's second
half written, credit register) and the channel stages back. Four beat slots cover a loop of eight cycles at a beat
every two cycles.

The dispatch and completion round trip (E to D) is 22 cycles a page, with 3 to 5 of them for ``done_`` to reach the
west edge. The interface keeps a slice's job until its completion is accepted, and a compression goes only to a
slice with no job, so this round trip stays. Before the fix it was hidden behind the wait for the stream. After it,
the round trip and the 30 cycles from the first beat to the completion beyond the 1,024 of hashing set the pace, and
eight frames take about 1,025 cycles of the stream, with about 57 cycles a round in which no frame was dispatched.

``end_before_candidate`` follows ``exact_14`` and ``long_near_far`` in the bench's stream. Without patch 0002, the
``exact_14`` pages take 1,283 to 1,304 cycles on slices 4 to 7 and 1,076 to 1,144 on slices 0 to 3. The later pages
then arrive out of turn: slice 0 gets two ``long_near_far`` pages, and the stream waited 166 cycles (302 with 0010)
for a dispatch in the frames of ``long_near_far``. Six slices then became free within about 420 cycles, and their
next frames queued on the stream, 256, 254 and 259 cycles from dispatch to first beat for pages
97 to 99 before the fix. A class page is timed from the completion before it on its slice, so the class pays for
that queue. A frame cannot load faster than 126 cycles, and the fix leaves the stream about 57 cycles a round to
catch up, so without 0002 the class still reaches only 28.420. With 0002 the ``exact_14`` pages run near the others'
pace and the class reaches 30.285.

Fix
---

Patch ``0010-tap-hold`` gives a slice in column 2 one input credit more than its four beat slots, and a slice in
column 3 or 4 two more. A beat that finds the slice full waits in the slice's tap, and the second extra beat waits in
the tap one column west. The slice's free slots are counted next to it from its own ``in_`` credits, through one
register. After a frame's last beat, the next frame waits while the slice of that frame has more than four credits
out, if its beats pass one of that slice's holding taps, because a tap holds a beat only in that state and must not
load another. That wait was 0 to 2 cycles a round in the workload run (``din_tvalid`` without ``din_tready``
between frames that had been dispatched). The slice still never holds more than four beats, and the ports, the slice's pins and the interface timing
are unchanged. The specification's Top section has the details.

The registers sit in the channel of their own column. Slices 2, 7, 3 and 4 each have a credit register, a 3-bit slot
counter and a hold flag beside their tap (20), slices 3 and 4 a second hold flag beside the tap one column west (2),
and the four have a drain flag beside the credit counters at the west edge (4). Synthesis of the top (``make
synth-lze_top`` on the copy with all three patches) gives 47,494 cells and 24,262 registers, against 47,282 and 24,236
for the derivative with ``0001`` alone, with no path of the distribution among the ten latest. Sign-off's size bar is
48,000 cells.

Results
-------

``compress_bytes_per_cycle`` by class, top bench run ``test=workload`` with ``+cases=tests/cases/lanes4``:

======================  ==========  ===========  ===========  ====================
Class                   0001        0001, 0002   0001, 0010   0001, 0002, 0010
======================  ==========  ===========  ===========  ====================
random                  28.103      28.103       30.173       30.173
text                    28.248      28.248       30.425       30.425
dense_14_20             28.007      28.079       30.313       30.369
dense_long              28.371      28.322       30.369       30.397
exact_6                 28.079      28.055       30.229       30.341
dense_7_13              28.079      28.079       30.229       30.229
exact_14                25.052      27.864       26.706       29.898
long_near_far           29.441      28.469       29.735       30.090
end_before_candidate    26.619      28.273       28.420       30.285
lane_aligned            28.055      28.055       30.285       30.341
repeated_byte           28.371      28.371       30.510       30.539
Mean                    28.151                   30.257       30.257
======================  ==========  ===========  ===========  ====================

The first column is sign-off's run (``build/signoff/ci-lze_top_lanes4``), which the trace copy of the bench
reproduced exactly. The second is from the run record "Compression parse at four lanes: class exact_14". The third
is the trace copy on the RTL with ``0001`` and ``0010``, and the fourth is ``make bench-lze_top`` on the copy with all
three patches. Decompression stays at 61.692 bytes a cycle, with a peak of 64.0.

On the copy with all three patches, the top bench's ten runs and the slice bench's eleven runs pass with
``+cases=tests/cases/lanes4``. The top unit bench (``make unit-lze_top``) has a new check at four lanes: a 4,096-byte
compression frame on every slice, with no stalls, must be taken at 2.25 cycles a beat or faster. With ``0010`` every
slice takes 1.97 to 2.00. On the RTL with ``0001`` alone the check fails on slice 3 (2.50) and slice 4 (3.00).
The check is skipped at three lanes. On the released RTL, ``make bench-lze_top`` passes its ten runs with the
release's figures (22.645 and 22.900 bytes a cycle, 61.644 in decompression).

Not checked
-----------

The top unit bench fails on three seeds in every tree, the released RTL included, on the same two errors of the
register crossing at offset 3 of its engine-reset sweep ("write lost across the engine reset" and "read after the
reset returned 0000aa01"). Its other checks pass, and this was not looked into. The derivative was not placed,
routed or signed off with the patch, and equivalence, coverage, mutants and gate-level runs were not done. The
timing of the hold logic was judged only from synthesis with ideal clocks and the one-column rule. Whether the
stream keeps up after other disturbances than the slow ``exact_14`` pages of the released parse was not measured.
