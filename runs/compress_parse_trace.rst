Compression parse on pages dense in matches
===========================================

RTL: the frozen RTL of commit 4ada518 (before) and the same RTL with the changes to ``lze_compress``,
``lze_hash_search``, ``lze_match_select`` and ``lze_match_extend`` described below (after). The parse rule and the
reference model are unchanged, so every page compresses to the same bytes before and after.

Failing figures
---------------

A bench run outside the repository had measured 2.38 to 2.69 bytes a cycle on pages dense in long matches, below
the slice limit of 0.95 x 3 = 2.85. We built page classes for the measurement (random pages, one repeated byte,
back-to-back copies of 6 to 13, 14 to 20, exactly 14 and 30 to 200 bytes at near and far offsets, pages made of
a few repeated blocks of one size, and blocks of 15 bytes back to back at lane 0) and ran each through the
committed slice and top testbenches as the eight back-to-back pages of run ``test=workload``. The frozen RTL gave
1.51 to 2.64 bytes a cycle on every class with matches of 14 bytes or more (table under Figures).

Where the parse waits
---------------------

A copy of the slice testbench with a cycle trace of match select, the extension, the hash search and the packer
handshake showed the waits. Below, a page of copies of 30 to 60 bytes from 300 to 3000 bytes back (class
``long_far``, third page). ``ready`` is the current-position stream then the source stream of the extension,
``banks ext`` the page-buffer banks the extension reads and ``early`` those of the hash search's early extension.

::

    399 RUN start=1016 head=338 tail=343 go=1 long=1 resume=0 skip=0 pops=0 | ready=10 step=0 lead=0 matched=38 | banks ext=0 early=0
    400 WAIT start=1017 head=339 tail=344 go=0 long=0 resume=0 skip=0 pops=0 | ready=10 step=0 lead=0 matched=38 | banks ext=9 early=6
    401 WAIT start=1017 head=339 tail=344 go=0 long=0 resume=0 skip=0 pops=0 | ready=10 step=0 lead=5 matched= 6 | banks ext=9 early=6
    402 WAIT start=1017 head=339 tail=344 go=0 long=0 resume=0 skip=0 pops=0 | ready=11 step=1 lead=8 matched= 6 | banks ext=2 early=c
    403 WAIT start=1017 head=339 tail=345 go=0 long=0 resume=0 skip=0 pops=2 | ready=10 step=0 lead=5 matched=14 | banks ext=2 early=c
    404 WAIT start=1017 head=341 tail=346 go=0 long=0 resume=0 skip=0 pops=2 | ready=11 step=1 lead=8 matched=14 | banks ext=c early=0
    405 WAIT start=1017 head=343 tail=347 go=0 long=0 resume=0 skip=0 pops=2 | ready=10 step=0 lead=5 matched=22 | banks ext=4 early=9
    406 WAIT start=1017 head=345 tail=348 go=0 long=0 resume=0 skip=0 pops=1 | ready=11 step=1 lead=8 matched=22 | banks ext=0 early=9
    407 WAIT start=1017 head=346 tail=349 go=0 long=0 resume=0 skip=0 pops=2 | ready=10 step=0 lead=2 matched=30 | banks ext=8 early=3
    408 WAIT start=1017 head=348 tail=350 go=0 long=0 resume=0 skip=0 pops=1 | ready=11 step=1 lead=2 matched=30 | banks ext=3 early=0
    409 WAIT start=1017 head=349 tail=351 go=0 long=0 resume=1 skip=0 pops=0 | ready=10 step=0 lead=0 matched=38 | banks ext=0 early=0
    410 RUN start=1049 head=349 tail=352 go=1 long=1 resume=0 skip=0 pops=0 | ready=10 step=0 lead=0 matched=38 | banks ext=0 early=0
    ...
    421 WAIT start=1049 head=359 tail=360 go=0 long=0 resume=1 skip=0 pops=0 | ready=11 step=0 lead=0 matched=38 | banks ext=0 early=c
    422 RUN start=1085 head=359 tail=361 go=0 long=0 resume=0 skip=1 pops=0 | ready=11 step=0 lead=0 matched=38 | banks ext=0 early=0

The match of 32 bytes at 1017 holds the parse from cycle 399 to 409, eleven cycles for 32 positions, and the next
one of 36 bytes takes thirteen with its skip. Three things add up:

* The extension compares only every other cycle. The early extension of the hash search had the first claim on
  every page-buffer bank, and on these pages almost every group has a six-byte candidate, so it takes two banks
  in most cycles. The source stream then misses its word (``ready=10``) between steps.
* Every wait carries fixed cycles: the request register, the extension's result register and the resume cycle,
  and then skips over the groups that the match covered, since the head followed the extension at no more than
  two groups a cycle and only behind its last full step. A match of 14 bytes or more also compared bytes 6 to 13
  again, although the hash search had already found them equal.
* With the parse behind, the ring of sixteen groups fills and the hash search stops (``limit``), and its
  sequential reader, last in line for the banks, starves it further (``fifo<3``).

The counters of that page, in cycles:

=====================  ======  ======  ======  =================  ======  ============  ==============
RTL                    Page    Parse   Wait    of it, no words    Skip    Hash full     Hash unfed
=====================  ======  ======  ======  =================  ======  ============  ==============
before                 1,678   302     1,082   439                249     231           68
after                  1,377   302     606     159                14      0             5
=====================  ======  ======  ======  =================  ======  ============  ==============

On back-to-back blocks of 15 bytes at lane 0 (``lane_aligned``) the page took 2,675 cycles, with the hash search
stopped for 1,279 of them.

Fix
---

The tokens stay as they are, and only when each is found changes:

* The two words that the extension compares next have the first claim on each bank. The early extension comes
  next and takes its two banks only when both are free, and otherwise leaves its candidate at code 15, which
  match select extends to the same length. The extension's reads further ahead come after it, and the hash
  search's reader goes before the early extension once it holds four words or fewer.
* The hash search codes a six-byte candidate whose next eight bytes are equal as 14 (14 bytes or more), and match
  select then extends it from its 15th byte. Later lanes of the group with a six-byte candidate at the same offset
  as the measured lane are measured from the same two words.
* The extension reports its last step as it happens. Match select resumes in that cycle, with the pops and the
  offset for each count of equal bytes in the step worked out beforehand from registers, so the count only picks
  one. While the extension runs, the head follows the extension's position by up to four groups a cycle.

The same stretch after the fix:

::

    351 RUN start=1016 head=338 tail=340 go=1 long=1 resume=0 skip=0 pops=0 | ready=11 step=0 lead=0 matched=30 | banks ext=0 early=3
    352 WAIT start=1017 head=339 tail=341 go=0 long=0 resume=0 skip=0 pops=4 | ready=11 step=0 lead=0 matched=30 | banks ext=f early=0
    353 WAIT start=1017 head=343 tail=342 go=0 long=0 resume=0 skip=0 pops=0 | ready=10 step=0 lead=0 matched=14 | banks ext=f early=0
    354 WAIT start=1017 head=343 tail=343 go=0 long=0 resume=0 skip=0 pops=0 | ready=11 step=1 lead=8 matched=14 | banks ext=0 early=6
    355 WAIT start=1017 head=343 tail=344 go=0 long=0 resume=0 skip=0 pops=3 | ready=11 step=1 lead=8 matched=22 | banks ext=1 early=c
    356 WAIT start=1017 head=346 tail=345 go=0 long=0 resume=1 skip=0 pops=0 | ready=11 step=1 lead=2 matched=30 | banks ext=3 early=c
    357 RUN start=1049 head=349 tail=346 go=0 long=0 resume=0 skip=0 pops=0 | ready=11 step=0 lead=0 matched=30 | banks ext=0 early=0
    ...
    362 RUN start=1049 head=349 tail=351 go=1 long=1 resume=0 skip=0 pops=0 | ready=11 step=0 lead=0 matched=30 | banks ext=0 early=6
    ...
    367 WAIT start=1049 head=357 tail=356 go=0 long=0 resume=1 skip=0 pops=0 | ready=11 step=1 lead=6 matched=30 | banks ext=3 early=c
    368 RUN start=1085 head=361 tail=357 go=0 long=0 resume=0 skip=0 pops=0 | ready=11 step=0 lead=0 matched=30 | banks ext=0 early=0

Both matches now take six cycles. The parse runs ahead of the hash search (``head`` past ``tail``) and waits for
its groups, so the page takes the hash search's 1,366 groups and the pipeline around them.

Figures
-------

Slice: ``compress_bytes_per_cycle`` of slice bench run ``test=workload`` with the case folder of each class (eight
back-to-back pages). Top: the same figure of top bench run ``test=workload``, summed over the eight slices. The
committed case folder gives 2.915 before and 2.942 after on the slice, 22.735 and 22.900 at the top.

======================  ======================================  ============  ============  ===========  ===========
Class                   Pages                                   Slice before  Slice after   Top before   Top after
======================  ======================================  ============  ============  ===========  ===========
random                  random bytes                            2.897         2.897         22.677       22.677
one_byte                one repeated byte                       5.697         7.571         31.760       28.151
short_6_13              copies of 6 to 13 bytes, back to back   2.888         2.941         22.409       23.092
exact_7_9               copies of 7 to 9 bytes                  2.890         2.934         22.537       22.952
exact_11_12             copies of 11 or 12 bytes                2.758         2.940         21.568       23.065
exact_14                copies of exactly 14 bytes              1.967         2.944         15.268       23.065
mid_14_20               copies of 14 to 20 bytes                2.634         2.943         20.372       23.055
long_near               copies of 30 to 60 bytes, 8 to 64 back  2.585         2.944         20.139       23.114
long_far                the same, 300 to 3000 back              2.334         2.945         18.062       23.087
long_mixed              copies of 30 to 200 bytes, 1 to 3000    2.474         2.946         19.131       23.093
chunks_11               blocks of 11 bytes from a pool of 16    2.336         2.941         18.119       23.055
chunks_14               blocks of 14 bytes                      2.257         2.943         17.289       23.065
chunks_17               blocks of 17 bytes                      1.836         2.945         14.178       23.076
chunks_22               blocks of 22 bytes                      2.190         2.937         17.223       23.027
chunks_30               blocks of 30 bytes                      2.519         2.941         19.654       23.038
dense_14_20             blocks of 14 to 20 bytes, gaps 0 to 3   2.079         2.945         16.248       23.147
dense_long              copies of 30 to 160 bytes, 16 to 512    2.579         2.961         20.040       23.207
exact_6                 six-byte matches with their window      2.943         2.943         23.092       23.092
dense_7_13              blocks of 7 to 13 bytes, no gap         2.661         2.941         20.611       23.038
end_before_candidate    blocks of 14 to 40 bytes, gap 1         2.328         2.946         18.001       23.082
long_near_far           copies of 30 to 80, near and far        2.637         2.941         20.181       23.092
lane_aligned            blocks of 15 bytes at lane 0            1.514         2.937         11.872       23.011
======================  ======================================  ============  ============  ===========  ===========

The last eight classes use the block and copy builders that were being added to the bench case generator at the
time, with the committed generator's other cases around them. A further 81 folders of eight pages, made of blocks
of 6 to 32 bytes from pools of 4, 16 and 64 blocks, gave 2.932 to 2.956 on the slice after the fix and 1.779 to
2.943 before, in the traced copy of the slice testbench.

Every class above the random page's 2.897 is now limited by the hash search, which no longer stops. On repeated-byte
pages the top is limited by the input trunk, which brings one frame at a time in descriptor order. There the 32
pages end at cycle 5,123 against 5,549 before, but the summed figure falls because each slice now finishes early
and waits evenly for its next frame. For the same reason, a top run that times each page from the completion
before it on the same slice charges the wait for frames to the pages that follow repeated-byte pages.

Synthesis and placement
-----------------------

``make synth-lze_slice`` and ``make place-lze_slice`` at four threads, on the frozen RTL and on the changed RTL:

=================================  ===========  ===========
Figure                             Before       After
=================================  ===========  ===========
Synthesized cells                  55,496       56,052
Registers                          9,792        9,773
Synthesis layout estimate (ps)     2 to spare   7 to spare
Placed cells                       59,414       60,953
Placed setup WNS at SS (ps)        57.2         68.9
=================================  ===========  ===========

After placement the worst path of the changed slice runs from a page-buffer bank through the extension's last
compare to ``head_pos`` of match select, at 68.9 ps. Before it was the parse loop into ``head_pos``, at 57.2 ps.

Not checked
-----------

The changed slice was not routed and has no sign-off run, so its routed slack (+36.0 ps on the frozen RTL) is
unknown. Equivalence, coverage, mutant and gate-level checks did not run. Pages on which the hash search measures
few token starts (blocks of 7 bytes from a pool of 4) still wait for the extension on about half their matches,
and no page class that stops the parse long enough to slow the hash search was found, though one may exist.
