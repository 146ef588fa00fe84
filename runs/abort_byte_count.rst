Abort at a page's last word: the completion's byte count
========================================================

RTL: commit 8dde2b9 (before) and 6d72359 (after). Test: commit 83e2959. Layouts: every level of both blocks laid out
again from the RTL of 6d72359.

A compression frame of more than 4,096 bytes ends its job with status 5, and the completion's ``bytes`` must give
the bytes already sent on ``dout_`` (interface document, section Completion). The slice port aborts the engine in
the cycle after it sees the frame fault, and the host decides that cycle by when it offers the frame's 65th beat.

The fault
---------

The token packer sets ``aborting`` on an abort in any cycle before the last word has been issued. That included
the cycle in which ``read_word && is_last`` issues the last word. The word still went out with its own count
(``last_count``, 1 to 8 bytes), but at its handshake ``done_bytes`` took ``{release_word, 3'b000}``, which counts
every released word as 8 bytes. So for an abort in exactly that cycle the count was up to 7 bytes too high. An abort
one cycle earlier stops the last word, and one cycle later finds ``last_issued`` set, so both were counted right.
The status was right in every case, because it comes from the slice port's frame check.

The fix
-------

An abort in the cycle that issues the last word no longer sets ``aborting``. That word can't be held back any more,
so the job ends as a whole one and ``done_bytes`` is ``out_pos``, the bytes sent. The slice port still completes
the job with status 5. The change is one term in the enable of one register.

Every other count of an aborted job comes from the same register: before the last word is issued, only full words
leave, and the closing word of an abort carries no bytes.

The test
--------

The compression unit test (``make unit-lze_compress``) has a new step after its fixed aborts. It picks the first
page from page 3 on whose frame length is not a multiple of 8, times its last word in a clean run, and then aborts
the page once in each cycle from four cycles before that word to two after, each run followed by a good page. The
loader and the output run without gaps in this step, so the timing repeats. Each run checks ``done_bytes`` against
the bytes counted at the output. A run counts as a hit when the abort reached the job before the last word showed
and that word was partial, and the step fails if no run hits.

==========================  ============================================  ==========================
Unit test                   RTL of 8dde2b9                                RTL of 6d72359
==========================  ============================================  ==========================
Four lanes                  FAIL: aborted page reports 3040 bytes, sent   PASS, 317,901 bytes checked
                            3037
Three lanes                 FAIL: aborted page reports 3008 bytes, sent   PASS, 316,154 bytes checked
                            3002
Vectors, netlist, shared    not run                                       PASS
bank (four lanes)
==========================  ============================================  ==========================

Each sweep ran 7 aborts on page 3, one of them a hit. The step is in the unit test and not in the testbench of
either level, since those are locked.
