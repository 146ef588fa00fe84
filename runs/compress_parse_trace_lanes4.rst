Compression parse at four lanes: class exact_14
=================================================

RTL: the released ``rtl/`` with ``eco/lanes4/0001-hash-lanes.patch`` (before) and with
``eco/lanes4/0002-premeasure-14.patch`` applied after it (after). Patch 0002 changes ``lze_hash_search`` and
``lze_match_select`` only. The parse rule and the reference model are unchanged, so every page compresses to the
same bytes before and after, and ``tests/cases/lanes4`` stays as ``make cases-lanes4`` wrote it. The released
``rtl/`` is untouched (``git diff --stat rtl/`` is empty).

All runs are Verilator, in a build folder outside the repository. The slice and top figures come from the locked
benches with ``+cases=tests/cases/lanes4``. The figures after the fix come from ``make bench-lze_slice`` and
``make bench-lze_top`` (``BENCH_ARGS=+cases=tests/cases/lanes4``), run on a copy of the repository with both patches
applied. The figures before come from the same benches built on the 0001-only RTL, using the command that the
derivative's first measurement used. The unit figures come from ``tests/unit/lze_compress_tb.sv`` at
``-GHASH_LANES=4``: for each class, a case folder of that class's pages, run back to back last (the bench's
``FIGURE compress_bytes_per_cycle``). The traces come from a copy of that unit bench with a cycle trace of match
select, the extension and the hash search's pre-measure. The copy was not committed.

Failing figures
---------------

Slice bench run ``test=workload``: every class 3.88 to 3.92 bytes a cycle, except ``exact_14`` at 3.423 (8 pages),
against 0.95 x 4 = 3.8. Unit bench, per page of ``exact_14`` (cycles for one page back to back; 1,024 is the hash
search's own pace):

====  =====================================================  ======  =====
Page  Pages built as                                         Before  After
====  =====================================================  ======  =====
0     14-byte blocks from a pool of four                     1,089   1,075
1     the same                                               1,141   1,103
2     the same                                               1,072   1,059
3     the same                                               1,106   1,064
4     back-to-back 14-byte matches, sources in shared banks  1,277   1,052
5     the same                                               1,302   1,052
6     the same                                               1,289   1,049
7     the same                                               1,290   1,054
====  =====================================================  ======  =====

Pages 4 to 7 were the failing ones. Each holds 282 or 283 matches of exactly 14 bytes and 134 to 148 literals. At
four lanes, pages 0 to 3 are a different kind of page. With the window of 14, the parse codes them mostly as matches
of 7 to 13 bytes followed by window literals (page 1: 281 matches of 7 and 2,055 literals), so 14-byte matches are
few there.

Where the parse waits
---------------------

Page 4, before. ``start`` is the next token start, ``head`` and ``tail`` are the ring's groups (parse and hash
search), ``go`` and ``long`` show a parse cycle and its stop, ``res`` shows the resume, ``rdy`` shows the extension's
current and source streams, ``lead`` and ``fin`` its compare, ``npos`` its position, ``need`` the banks of its next
compare, and ``eg`` a granted pre-measure::

    29279 RUN  start=1300 head=325 tail=335 go=1 long=1 res=0 rdy=11 step=0 lead=0 fin=0 npos=1300 need=0 eg=0
    29280 WAIT start=1300 head=325 tail=336 go=0 long=1 res=0 rdy=11 step=0 lead=0 fin=0 npos=1300 need=b eg=0
    29281 WAIT start=1300 head=328 tail=337 go=0 long=1 res=0 rdy=10 step=0 lead=0 fin=0 npos=1314 need=1 eg=0
    29282 WAIT start=1300 head=328 tail=337 go=0 long=1 res=1 rdy=11 step=1 lead=0 fin=1 npos=1314 need=0 eg=1
    29283 RUN  start=1314 head=328 tail=338 go=1 long=1 res=0 rdy=11 step=0 lead=0 fin=0 npos=1314 need=0 eg=1
    29284 WAIT start=1314 head=328 tail=339 go=0 long=1 res=0 rdy=11 step=0 lead=0 fin=0 npos=1314 need=e eg=0
    29285 WAIT start=1314 head=330 tail=340 go=0 long=0 res=0 rdy=01 step=0 lead=8 fin=0 npos=1320 need=4 eg=0
    29286 WAIT start=1314 head=330 tail=341 go=0 long=0 res=0 rdy=11 step=1 lead=8 fin=0 npos=1320 need=0 eg=1
    29287 WAIT start=1314 head=330 tail=342 go=0 long=0 res=1 rdy=11 step=1 lead=0 fin=1 npos=1328 need=0 eg=0
    29288 RUN  start=1328 head=332 tail=343 go=1 long=1 res=0 rdy=11 step=0 lead=0 fin=0 npos=1328 need=0 eg=1

The match at 1300 reaches match select with code 14, since the pre-measure found bytes 6 to 13 equal. Match select
still has to read bytes 14 to 21 to find that the match ends at 14. Its two words share a bank with the two source
words (``rdy=10`` in 29281), so the match takes four cycles. The match at 1314 lost its pre-measure to the
extension's banks and has code 15. It takes five cycles: bytes 6 to 13 first, after one cycle waiting for the
current side (``rdy=01``), then bytes 14 to 21. Fourteen positions in four or five cycles is 2.8 to 3.5 bytes a
cycle, below the hash search's four. The parse falls ten groups behind (``head`` 325, ``tail`` 335), the ring of
sixteen groups fills, and the hash search stops. The counters of the page, in cycles:

======  =====  =====  ====  =================  =========  ==============  ======================================
RTL     Page   Parse  Wait  of it, no words    Hash full  Parse stops     Of them code 15 (bank of ext, reader)
======  =====  =====  ====  =================  =========  ==============  ======================================
before  1,277  316    933   287                217        283             80 (45, 35)
after   1,052  316    18    6                  0          4               4 (0, 4)
======  =====  =====  ====  =================  =========  ==============  ======================================

Every stop before the fix was a match of exactly 14 bytes. The pre-measure had measured 203 of them, but code 14
could not say that the match ends at 14. The cause is the length code, not the read order: at four lanes a
14-byte match has 3.5 cycles of hashing, and no extension, even with its four words in four banks (three cycles),
leaves enough room for the 80 of them that also lose their pre-measure.

Fix
---

Patch ``eco/lanes4/0002-premeasure-14.patch``. The tokens stay as they are, and only the moment each one is found
changes:

* ``lze_hash_search``: the pre-measure compares nine bytes after the six-byte candidate instead of eight. Eight
  equal bytes followed by a different ninth byte, or by the page end, give the new code 12, which means L is
  exactly 14. The first lane's nine bytes always lie in the two source words that it reads. A later lane at the
  same offset whose bytes run past those words is now also coded when its first differing byte (or the page end)
  lies within them. It used to stay at code 15 whenever its eighth byte was outside them. The span of the group's
  current-side bytes grows by one byte (``SPAN`` = N + 14, ``RUN_BYTES`` = N + 8), which the three-word window still
  holds at three and four lanes.
* ``lze_match_select``: each ring entry carries two flags, computed from the incoming code as it is written into
  the ring: measured six-byte match (codes 6 to 13) and extension needed (14, 15). Code 12 is stored as length 14.
  The parse tests these flags instead of comparing the code with 6, 13 and 14, and codes a length-14 entry like the
  others, in the parse cycle (``reach`` grows by 14, no window literals follow). The token packer already takes any
  length up to 15 from ``tok_len`` and splits a released 14 into 10 and a rest match of 4, which needs no page byte.
  The entry grows from 24 to 26 bits a lane.

The same stretch after the fix::

    26752 RUN  start=1300 head=325 tail=327 go=1 long=0 res=0 ...
    26753 RUN  start=1314 head=328 tail=328 go=0 long=0 res=0 ...
    26754 RUN  start=1314 head=328 tail=329 go=0 long=0 res=0 ...
    26755 RUN  start=1314 head=328 tail=330 go=1 long=0 res=0 ...
    26756 RUN  start=1328 head=332 tail=331 go=0 long=0 res=0 ...

Every match takes one parse cycle, and the parse waits for the hash search's groups (``head`` at ``tail``), so the
page runs at the hash search's pace.

Paths that the change touches
-----------------------------

* In match select, the parse reads the two new flags from the ring's flops where it used to compare the 4-bit code
  (``code >= 6 && code <= 13`` and ``code >= 14``), so the parse's decision logic is one comparator shallower and
  nothing is added to it. The decoding (two comparisons and a 4-bit select) sits between the hash search's
  ``cand_code`` register and the ring's flops, so it is registered. The extension (``lze_match_extend``), the
  resume logic, ``mode``, ``ext_req`` and ``head_pos`` have no changed logic, so the path from
  ``u_extend.next_pos`` to ``u_select.mode`` is unchanged.
* In the hash search, the compare stage from the page-buffer data through the source shift to the ``cand_code``
  register gains a ninth byte compare, an "ended" term beside the eight-byte equal chain, and one more input to the
  code select. It also holds 8 more span bits in each of ``look_span``, ``check_span`` and ``early_span``.
* Slice synthesis of the derivative (``make synth-lze_slice`` on the copy): 58,615 cells and 10,359 registers before,
  and 59,645 cells and 10,519 registers after. FLOW-040 meets the 1,111 ps clock with 2 ps to spare in both. Before,
  the latest path runs from ``u_compress.u_select.u_extend.next_pos[1]`` to ``u_compress.u_select.mode[0]``. After,
  it runs from ``u_decompress.u_decoder.u_input.rd_onehot[23]`` to ``u_decompress.u_decoder.u_input.ring[2][63]``
  (slack 1.9 ps). Synthesis sizes to a 2 ps aim, so this shows only that no compression path became the latest. The
  slack of the hash search's compare stage was not measured on its own.

Figures
-------

``compress_bytes_per_cycle`` per class. Slice: slice bench run ``test=workload`` (eight workload pages, then every
class back to back; each page is timed from the completion before it). Top: top bench run ``test=workload``, summed
over the eight slices. Unit: the compression unit bench per class as described above.

======================  =====  ===========  ==========  ============  ===========  ==========  ===========
Class                   Pages  Unit before  Unit after  Slice before  Slice after  Top before  Top after
======================  =====  ===========  ==========  ============  ===========  ==========  ===========
random                  3      3.901        3.901       3.897         3.897        28.103      28.103
text                    4      3.902        3.902       3.898         3.898        28.248      28.248
dense_14_20             4      3.886        3.894       3.882         3.891        28.007      28.079
dense_long              4      3.908        3.911       3.905         3.907        28.371      28.322
exact_6                 4      3.903        3.903       3.899         3.899        28.079      28.055
dense_7_13              4      3.889        3.889       3.885         3.885        28.079      28.079
exact_14                8      3.425        3.851       3.423         3.848        25.052      27.864
long_near_far           4      3.902        3.902       3.898         3.898        29.441      28.469
end_before_candidate    4      3.903        3.903       3.899         3.899        26.619      28.273
lane_aligned            4      3.895        3.895       3.892         3.892        28.055      28.055
repeated_byte           4      3.920        3.920       3.916         3.916        28.371      28.371
Slowest class                                           3.423         3.848        25.052      27.864
Limit                                                   3.8           3.8          28.8        28.8
======================  =====  ===========  ==========  ============  ===========  ==========  ===========

At the top, 8 pages are timed per class (the top bench submits eight of each class), and a class's figure also
moves with the pages before it on the trunk, which is why ``long_near_far`` and ``end_before_candidate`` move although
their slice figures do not. Every class, random bytes
included, stays below 28.8 before and after. This is the open item in ``tb/pending`` ("the far columns' frames load
below 32 bytes a cycle"). In the top bench's workload run, counted from the first workload descriptor to the last
completion, the input trunk moved 7,680 beats in 18,393 cycles. It was held with a beat waiting (``din_tvalid``
without ``din_tready``) for 9,784 of those cycles and idle for 929. A slice writes a 64-byte beat at 32 bytes a
cycle, and frames go one at a time in descriptor order, so eight pages need 8 x 128 = 1,024 trunk cycles, which is
as long as one page of hashing at four lanes. The compression path cannot lift the top figure above the trunk's
limit, so top bench run ``test=workload`` still fails at four lanes, on every class.

The slice bench's other ten runs and the top bench's other nine runs pass on the patched RTL, all with
``+cases=tests/cases/lanes4``. The compression unit bench (``make unit-lze_compress``: 4 and 3 lanes, the vectors at
four lanes, the Yosys netlist at four lanes) passes, with 3.892, 2.944, 3.901 and 3.892 bytes a cycle. Its cases now
include a page whose nibble is released before a match of exactly 14 bytes. At four lanes the RTL codes that match
with code 12 in the parse cycle, as 10 and a rest match of 4.

Not checked
-----------

The derivative was not placed, routed or signed off with the patch. Equivalence, coverage, mutants and gate-level
runs were not done. Pages 0 to 3 of ``exact_14`` still stop on the token starts that the hash search does not
measure. Sometimes the group's first six-byte lane lies at another offset inside the previous match; sometimes the
pre-measure loses its banks to the extension or to a reader holding four words or fewer; sometimes the length is
11 or 12. The class therefore passes by 1.3% (3.848 against 3.8). Letting the reader claim first only at three
words or fewer cut those losses, but it starved the hash search (``lane_aligned`` fell to 3.771 in the unit bench),
so it was not kept.
Matches of 15 bytes or more still stop the parse for three or four cycles. Back to back, from sources that share
banks with the match (``model/gen_cases.py`` ``shared_bank_page`` with length 15), they run at 3.556 bytes a cycle
in the unit bench before and after (lengths 16 and 21: 3.894 and 3.900). No class of the benches has such pages.

Matches of 11 and 12 bytes
--------------------------

With patch 0002, a six-byte match of 11 or 12 bytes still reached match select with code 15 and stopped the parse,
since a released nibble codes its last one or two bytes as literals that match select would have to read from the
page. Back to back, from sources that share banks with the match (``model/gen_cases.py`` ``shared_bank_page`` at
length 11 or 12, 282 or 283 matches a page, each followed by its window literals), such pages fell below 3.8 at
four lanes. No class of the slice and top benches holds them.

Patch ``eco/lanes4/0003-premeasure-11-12.patch`` (``lze_hash_search`` and ``lze_match_select`` only) codes them
like the other measured lengths. The hash search now gives codes 6 to 13 as the length itself and moves the
exact 14 of 0002 from code 12 to the free code 2. The bytes at p+10 and p+11 of the group's lowest lane with 11
or 12 go to match select in the low offset bytes of two other lanes of the group, lanes with code 0 or lanes of
the same source run, whose offset match select writes back before the ring. The candidate port has no spare
field, and a new port would have changed ``lze_compress``. A group without two such lanes keeps code 15. Match
select keeps the two bytes and a flag (a 12 leads the group) in a ring of 17 bits a group beside the entries,
and puts the taken lane's bytes on ``tok_rest`` in a parse bundle. The token packer already splits any long lane
of a bundle with ``tok_rest`` as the literal rest, so it is unchanged. The parse reads the same two flags from
the ring's flops as with 0002, and the decoding of code 2 and of 11 and 12 sits before the ring.

``tok_rest`` first took the parse bundle's bytes when ``parse_go`` was set. Synthesis then missed the clock by
53 ps (latest path ``u_compress.u_select.u_extend.base[1][0]`` to ``u_compress.u_select.head_pos[10]``), and a
run with the 0002 match select and the new hash search met it with 5 ps. Selecting on ``mode == RUN`` instead,
which gives the same value in every cycle that sends a bundle, meets the clock again.

Figures with 0003, all on a copy of the repository with 0001, 0002 and 0003 applied, and before, on a copy with
0001 and 0002 applied. Slice: ``make bench-lze_slice BENCH_ARGS=+cases=tests/cases/lanes4``, run
``test=workload``. Unit: ``make unit-lze_compress-shared-bank``, the new step that times four pages of this
class (11, 12, 11 and 12 bytes, drawn from their own generator) back to back at four lanes. The bench has no
limit on the rate, so the step prints it and fails only on wrong bytes.

======================  =====  ============  ===========
Class                   Pages  Slice before  Slice after
======================  =====  ============  ===========
random                  3      3.897         3.897
text                    4      3.898         3.899
dense_14_20             4      3.891         3.901
dense_long              4      3.907         3.907
exact_6                 4      3.899         3.899
dense_7_13              4      3.885         3.893
exact_14                8      3.848         3.864
long_near_far           4      3.898         3.898
end_before_candidate    4      3.899         3.900
lane_aligned            4      3.892         3.892
repeated_byte           4      3.916         3.916
Slowest class                  3.848         3.864
======================  =====  ============  ===========

====================================  ======  =====
Unit bench, four lanes                Before  After
====================================  ======  =====
Shared-bank matches of 11 and 12      3.431   3.902
====================================  ======  =====

No class got slower. ``exact_14`` gains on pages 0 to 3, whose 11- and 12-byte matches no longer stop the
parse. The slice bench's eleven runs pass. ``make unit-lze_compress`` passes at four lanes (3.892), three lanes
(2.944), on the vectors (3.902), on the Yosys netlist (3.892) and on the new class (3.902). Two changes to
match select were each seen to fail the four-lane unit step (18 errors): wrong rest bytes, and offsets of the
host lanes not written back. ``git diff --stat rtl/`` stays empty.

Slice synthesis of the derivative (``make synth-lze_slice`` on the copy)::

    0002: [FLOW-040] 59645 cells, 10519 of them registers, area 10413.8; the clock of 1111 ps is met with 2 ps to spare
    0002: [FLOW-046] the latest path runs from u_decompress.u_decoder.u_input.rd_onehot[23]$_SDFF_PP0_/QN to
          u_decompress.u_decoder.u_input.ring[2][63]$_DFFE_PP_/D
    0003: [FLOW-040] 59984 cells, 10791 of them registers, area 10618.4; the clock of 1111 ps is met with 2 ps to spare
    0003: [FLOW-046] the latest path runs from u_compress.u_select.u_extend.flight[1][0]$_DFF_P_/QN to
          u_compress.u_select.remain[12]$_SDFFE_PP1P_/D

The 272 new registers are the 17 bits of each of the sixteen ring slots. Synthesis sizes to a 2 ps aim, so the
figures show only that the clock is met. The latest path is again the resume path of match select. The slack of
the hash search's compare stage was not measured on its own.

Not checked: the top bench, placement, routing and sign-off of the derivative with 0003, equivalence and
gate-level runs. No trace was taken, so the share of 11- and 12-byte matches that keep code 15 (for want of two
host lanes or of the pre-measure's banks) is not known. The slowest class of the slice bench passes by 1.7%.

Matches of 15 to 18 bytes
-------------------------

The pre-measure ends at 14 bytes, so a match of 15 bytes or more still stops the parse while match select reads
the rest from the page buffer. At four lanes a match of 15 to 18 bytes leaves only four cycles of hashing to cover
that stop. We timed such pages in the same step as the 11 and 12 class, on the derivative's sources with patches
0001 to 0003 (``make unit-lze_compress-shared-bank LZE_COMPRESS_SHARED_LENGTHS=...``, four shared-bank pages back
to back, every byte checked):

==================  ================
Match lengths       Bytes a cycle
==================  ================
11, 12              3.902
13                  3.894
15, 16              3.719
17, 18              3.760
20, 24              3.901
==================  ================

Back-to-back matches of 15 to 18 bytes from sources that share banks with them run 1 to 2% below the slice's limit
of 3.8. No page class of the benches holds such pages, so the sign-off runs do not see it. It stood on the pending
list with this figure until patch 0004 (next section). Carrying the pre-measure further than the nine bytes that
the group's two words hold was not tried, since it would widen the hash search's span and need a third source
word and new codes.

Current side from the ring
--------------------------

Patch ``eco/lanes4/0004-ring-current-words.patch`` (``lze_match_extend`` and ``lze_match_select`` only) lets the
extension take the current side of a match from the page bytes in match select's ring. Every ring entry carries
its position's byte for literals, and at four lanes a page-buffer word is exactly two groups, so word w lies in
ring slots 2w and 2w+1 (mod 16). The extension takes a current word from there, in place of a read, while the
ring holds both its groups: the second has landed (2w+1 < tail) and the first has not been written over by the
group sixteen on (2w+16 >= tail). The word goes into the same register, in the same cycle, as a read would, so the
compare, the resume and the source stream are unchanged. Only the source words then read the page buffer, and two
consecutive words never share a bank. At three lanes a word does not fall on groups, match select passes a tail
of zero, and the extension reads every word as before. The tokens are unchanged, so the model and
``tests/cases/lanes4`` stay as they are.

We took the trace of the shared-bank pages of 15 and 16 bytes (``--shared-bank --lengths 15,16,15,16``) with the
copy of the unit bench described above. Before the patch, a code-14 match needs one compare. Its two current and
two source words share banks, so one read waits a cycle (``rdy=01``) and the match takes four cycles::

    34139 RUN  start=336 head=84 tail=93 go=1 long=1 res=0 rdy=11 lead=0 fin=0 npos=335 need=0
    34140 WAIT start=336 head=84 tail=94 go=0 long=1 res=0 rdy=11 lead=0 fin=0 npos=335 need=d
    34141 WAIT start=336 head=87 tail=95 go=0 long=1 res=0 rdy=01 lead=1 fin=0 npos=350 need=8
    34142 WAIT start=336 head=87 tail=96 go=0 long=1 res=1 rdy=11 lead=1 fin=1 npos=350 need=0
    34143 RUN  start=351 head=87 tail=97 go=1 long=1 res=0 rdy=11 lead=0 fin=0 npos=350 need=0

Four cycles for 15 or 16 positions is slower than the hash search, so the parse falls about ten groups behind and
the ring fills. The same stretch with the patch::

    32815 RUN  start=336 head=84 tail=89 go=1 long=1 res=0 rdy=11 lead=0 fin=0 npos=335 need=0
    32816 WAIT start=336 head=84 tail=90 go=0 long=1 res=0 rdy=11 lead=0 fin=0 npos=335 need=c
    32817 WAIT start=336 head=87 tail=91 go=0 long=1 res=1 rdy=11 lead=1 fin=1 npos=350 need=0
    32818 RUN  start=351 head=87 tail=92 go=1 long=1 res=0 rdy=11 lead=0 fin=0 npos=350 need=0
    32819 WAIT start=351 head=87 tail=93 go=0 long=1 res=0 rdy=11 lead=0 fin=0 npos=350 need=6
    32820 WAIT start=351 head=91 tail=94 go=0 long=1 res=0 rdy=01 lead=1 fin=0 npos=365 need=4
    32821 WAIT start=351 head=91 tail=95 go=0 long=1 res=1 rdy=11 lead=1 fin=1 npos=365 need=0

The match at 336 reads only its two source words (``need=c``) and takes three cycles. The match at 351 takes four,
because group 93 of its second current word has not landed yet (``tail=93``), so that word is read and meets a
source word in its bank. The parse now runs five or six groups behind the hash search, so many matches still take
four cycles, but the parse no longer sets the pace. Counters of the four pages:

=======  ======  ===========================  ================================  =========
RTL      Cycles  Code 14 stops (3 cycles, 4)  Code 15 stops (4 cycles, 5 more)  Hash full
=======  ======  ===========================  ================================  =========
0003     4,405   953 (0, 953)                 68 (0, 68)                        187
0004     4,209   775 (187, 588)               246 (183, 63)                     0
=======  ======  ===========================  ================================  =========

The pre-measure loses its banks more often with the patch (68 to 246 code-15 stops), since it now runs in the
cycles in which the extension reads the source of the match before. The pages of 17 and 18 bytes behave alike:
134 cycles with the hash search full before, none after.

Per current word slot, the patch adds two comparisons with the tail, beside the existing comparison with
``loaded``, and an 8-to-1 word select into the extension's data registers. No register is added. Slice synthesis
of the derivative (``make lanes4-synth-lze_slice``)::

    0003: [FLOW-040] 59984 cells, 10791 of them registers, area 10618.4; the clock of 1111 ps is met with 2 ps to spare
    0003: [FLOW-046] the latest path runs from u_compress.u_select.u_extend.flight[1][0]$_DFF_P_/QN to
          u_compress.u_select.remain[12]$_SDFFE_PP1P_/D
    0004: [FLOW-040] 61528 cells, 10791 of them registers, area 10772.5; the clock of 1111 ps is met with 5 ps to spare
    0004: [FLOW-046] the latest path runs from u_decompress.u_decoder.u_input.rd_onehot[26]$_SDFF_PP0_/QN to
          u_decompress.u_decoder.u_input.rd_onehot[27]$_SDFF_PP0_/D

Synthesis sizes to a 2 ps aim, so the figures show only that the clock is met. In synthesis's path estimate the
latest compression path moved from ``flight[1][0]`` to ``remain[12]`` (2.3 ps) to ``head[1]`` to ``remain[12]``
(4.5 ps), and the path from ``u_select.ext_req`` to the page buffer's read address is at 5.6 ps. The equivalence
checker proves the netlist equal to the RTL.

=====================================  ======  =====
Compression unit bench, four lanes     Before  After
=====================================  ======  =====
Shared-bank matches of 11 and 12       3.902   3.902
Shared-bank matches of 15 and 16       3.719   3.893
Shared-bank matches of 17 and 18       3.760   3.894
=====================================  ======  =====

The other unit steps give 3.894 (four lanes), 2.944 (three lanes), 3.902 (vectors) and 3.894 (the synthesized
netlist). In the slice bench's workload run, ``exact_14`` rises from 3.864 to 3.893 and ``dense_7_13`` from 3.893
to 3.896. No class is slower, and the slowest is now ``lane_aligned`` at 3.892. The unit bench now holds the
shared-bank steps to 3.8 bytes a cycle where ``rtl/lze_params.vh`` builds four lanes, and times matches of 15 to 18
bytes in a step of their own (``unit-lze_compress-shared-bank-long``, 3.892). That step fails at 3.755 without the
patch, and with 28,969 errors when the extension takes the wrong ring word.

The top bench's slowest class rose from 29.980 to 30.173 bytes a cycle, and three classes are 0.1 to 0.4% lower
(``end_before_candidate`` 30.341, ``lane_aligned`` 30.229, ``repeated_byte`` 30.454). Their slice figures are
unchanged, and the sum of all class intervals fell, so we take this to be trunk waits moved from the earlier
classes, which now finish sooner. That was not traced. No test reaches the written-over bound (2w+16 >= tail), and
a copy without it passed every unit page set. The bound is kept so that the rule does not rest on the hash search's
issue limit.
