Compression rate by page class
==============================

RTL: the frozen RTL of commit 4ada518 (before the parse fix), exported from that commit, and the RTL of commit
cc13cc2 (after it), whose compression RTL is that of 70ae1b0. Benches and case vectors: those committed with this
record. Verilator 5.046 with the options of ``tb/bench.mk``, seed 1, run ``test=workload`` of both benches::

    make cases
    make bench-lze_slice bench-lze_top BENCH_JOBS=4

Why the figure changed
----------------------

The slice met its compression limit of 0.95 x 3 = 2.85 bytes a cycle on the eight workload pages (2.915), but a
bench run outside the repository had seen 2.38 to 2.69 on pages dense in long matches. The architecture asks for
``HASH_LANES`` bytes a cycle whatever the data, so the case vectors now hold eleven page classes (case README, bits
8 to 18), and the ``workload`` run of each bench times every class in one back-to-back stream behind the workload
pages. ``compress_bytes_per_cycle`` is now the lowest class rate, and the workload's mean moved to
``compress_mean_bytes_per_cycle``. The decompression figures, ``hash_lanes`` and ``decode_latency_cycles`` are
measured as before.

Before the classes were fixed, a first pass over about 40 kinds of dense page (vectors not kept) looked for the
slowest on the frozen RTL. Pages of a few 15-byte blocks repeated back to back came out at 1.48 to 1.58 bytes a
cycle over pools of three to eight blocks, the lowest of all, so they make the class ``lane_aligned``. At three
lanes every such match starts at lane 0, so the search finds nearly all of them. The other classes are the kinds
named in the case README.

Results
-------

Slice lines of the log on 4ada518::

    RATE class=exact_14 bytes_per_cycle=1.984 pages=4
    RATE class=long_near_far bytes_per_cycle=2.624 pages=4
    RATE class=end_before_candidate bytes_per_cycle=2.320 pages=4
    RATE class=lane_aligned bytes_per_cycle=1.513 pages=4
    RATE class=repeated_byte bytes_per_cycle=5.697 pages=4
    FIGURE hash_lanes 3
    FIGURE compress_bytes_per_cycle 1.513
    FIGURE compress_mean_bytes_per_cycle 2.915

Rates in bytes a cycle. The top runs eight pages of each class, one on each slice, and its rate is eight times the
rate of one slice. Rates below the limit are marked with an asterisk. The last column is the class mean in the
model's parse.

=====================  =====  =========  =======  =========  =======  ==========================
Class                  Pages  Slice                Top                 Matches a page
---------------------  -----  ------------------  ------------------  --------------------------
\                             4ada518    cc13cc2  4ada518    cc13cc2
=====================  =====  =========  =======  =========  =======  ==========================
random                 3      2.897      2.897    22.677     22.645   none
text                   4      2.927      2.931    22.947     22.995   405, none of 14 bytes or more
dense_14_20            4      2.092 *    2.945    16.475 *   23.158   247, 170 long
dense_long             4      2.572 *    2.960    19.896 *   23.256   135, 71 long
exact_6                4      2.943      2.943    22.979     23.060   285, none long
dense_7_13             4      2.656 *    2.941    20.858 *   22.995   352, 5 long
exact_14               4      1.984 *    2.944    15.559 *   23.109   274, 24 long
long_near_far          4      2.624 *    2.940    20.215 *   23.044   193, 80 long
end_before_candidate   4      2.320 *    2.946    18.114 *   23.060   196, 133 long
lane_aligned           4      1.513 *    2.937    11.933 *   23.060   268, all of 15 bytes
repeated_byte          4      5.697      7.571    41.270     49.799   1 of 4,093 bytes
Limit                         2.85                21.6
=====================  =====  =========  =======  =========  =======  ==========================

=========================================  ==============  ==============  ==============
Figure                                     Workload only,  Classes,        Classes,
                                           4ada518         4ada518         cc13cc2
=========================================  ==============  ==============  ==============
Slice ``compress_bytes_per_cycle``         2.915           1.513           2.897
Slice ``compress_mean_bytes_per_cycle``                    2.915           2.942
Slice ``decompress_bytes_per_cycle``       7.877           7.877           7.877
Slice ``decode_latency_cycles``            6               6               6
Top ``compress_bytes_per_cycle``           22.735          11.933          22.645
Top ``compress_mean_bytes_per_cycle``                      22.735          22.900
Top ``decompress_bytes_per_cycle``         61.692          61.648          61.644
=========================================  ==============  ==============  ==============

The peak decompression figures stayed at 8.000 and 64.000. The top's decompression pages now start after the class
stream, and their rate moved by 0.04. Every class page matched its reference bytes and decoded back to its page at
both levels on both RTLs. On 4ada518 the same runs in the project's simulator gave the same lines.

On 4ada518, seven of the eleven classes miss the slice limit and the same seven miss the top's. A ``lane_aligned``
page holds about 268 matches of 15 bytes and takes 2,707 cycles on one slice, ten cycles a match, where three lanes
need five for 15 positions. Across the classes the time grows with the number of matches of 14 bytes or more. The
``exact_14`` pages show a second cost. The model parses most of them as 7-byte matches: once a match starts in the
middle of a block it ends at the block's end, and the window takes the first half of the next block as literals, so
the next match starts in the middle again. Nearly all of those window literals hide a candidate (650 to 1,460 a
page). Six-byte matches with their eight window literals (``exact_6``) keep full rate. On cc13cc2 every class meets
both limits, and the lowest is the random class, whose pages have no match at all.

At the top, the class after the repeated-byte pages first measured 21.061 for text pages on 4ada518, against 22.947
once the repeated-byte class was moved to the end of the stream (16.891 against 22.995 on cc13cc2). Those pages end
within 720 cycles on a slice, sooner than the top can bring the next frames to all eight slices, so the next page
on each slice was charged the wait for its frame. The class order now keeps that wait out of every class but the
last.

Run time
--------

Times on a shared machine, so the spread between repeats is large.

=============================================  ==============  ==============  =========
Run                                            Workload only   Classes         Classes
                                               (4ada518)       (4ada518)       (cc13cc2)
=============================================  ==============  ==============  =========
Slice ``workload``                             0.25 to 0.36 s  0.70 to 0.77 s  0.41 s
Top ``workload``                               2.87 to 3.16 s  6.57 to 8.23 s  5.25 s
All top runs, one after another                31.4 to 34.8 s  31.9 to 36.6 s  30.5 s
Sign-off's design, bench, coverage and         265 s           285 s, 207 s
mutants checks of the slice, four cores
The same checks of the top, four cores         826 s           891 s, 761 s
=============================================  ==============  ==============  =========

What failed or was not checked
------------------------------

On 4ada518, sign-off's goal ``compress_bytes_per_lane_cycle`` would fail at both levels (0.504 for the slice, 0.497
for the top). On cc13cc2 sign-off's bench and goals checks gave 0.966 and 0.944, both within their goals. On cc13cc2
the top's ``csr_resets`` run fails (an engine reset 8 cycles into a write leaves ``CTRL`` at its reset value), with
or without the page classes, so the top's bench check fails there. It does not touch the figures above. Sign-off's
record check and the gate-level runs of the benches were not run.
