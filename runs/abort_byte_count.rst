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

The new layouts
---------------

The packer lies inside the slice, so every level of both blocks was laid out again from RTL on the flow as it
stands (``make gds-lze_top views-lze_top check-floorplan-lze_top`` and the same targets of the derivative, at 8
threads, 26 and 27 minutes). The top's ECO stage found no port path short of setup and met hold on the routed
wires, so its chain thinning and second hold repair changed nothing on this layout. The floorplan check passed on
both tops, with 7 channels of 11.934 um. The figures are the flow's final reports and views, with sign-off's where
named.

==========================  ================  ================  ======================  ======================
Figure                      ``lze_slice``     ``lze_top``       ``lze_slice_lanes4``    ``lze_top_lanes4``
==========================  ================  ================  ======================  ======================
Setup, flow                 +28.8 ps          +38.0 ps          +32.8 ps                +13.0 ps
Hold, flow                  +11.4 ps          +7.6 ps           +11.1 ps                +7.6 ps
Cells placed                63,034            75,174            71,589                  81,654
Hold buffers                1,939             6,661             2,523                   10,178
Router violations           0                 0                 0                       0
Setup, sign-off             +36.4 ps          +53.1 ps          +41.7 ps                +26.9 ps (1)
Hold, sign-off              +8.6 ps           +7.5 ps           +10.9 ps                +7.6 ps (1)
Whole run                   SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS            not made
==========================  ================  ================  ======================  ======================

(1) From a run of the four-lane top's slack and electrical checks alone (``--only slack,electrical``), which both
passed. The hold buffers are those of the cell reports. The previous layouts had 63,765 cells in the slice, 80,618 in the
top (commit 47befc8), 70,312 in the four-lane slice and 78,000 in the four-lane top (0b989bd).

ECO 1's stage was made again on the new four-lane top (run ``eco1_6d72359``). It adds 2,329 cells, removes 271 and
routes, and misses setup at SS by 30.1 ps in the flow's extracted timing (hold +6.4 ps). Its frozen table was
written again from the stage's removed cells, and ``make check-eco1-frozen`` passes.

Not run
-------

The whole runs passed for ``lze_slice`` and ``lze_slice_lanes4`` (28 checks each) and for ``lze_top`` (29 checks,
IR drop 1.27% on VDD and 1.28% on VSS, 646.4 mW). Every own check passed on both blocks, and the bump feed points
match ``signoff/lze_top.power.toml``. The flat timing's port column, which times ports against the mean of all
registers and is shown but not judged, reads -1.1 ps from ``u_data_dist.route[3][0]`` to ``din_tready`` at SS in the
released top. Sign-off's slack check, which judges the ports against their budgets, passed on it.

Not run:

- The whole run of ``lze_top_lanes4`` on its new layout. One was started beside the released top's run and stopped
  after 2.5 hours, when the runs side by side used up the machine's 48 GB. Two earlier runs of the released slice
  and top had been ended by the kernel's out-of-memory killer in the same way, and were made again one after the
  other.
- ``--release`` runs on any level, a clean-clone rebuild of the new layouts and their hand-off views.
- Sign-off's checks on ECO 1's new stage layout.
- The failing case at the top's ports (a frame of 4,156 bytes whose 65th beat is taken in that cycle). The locked
  top testbench has no such run, and the unit test drives the engine alone.
