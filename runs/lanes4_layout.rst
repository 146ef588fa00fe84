Four-lane derivative: first layouts
===================================

We laid out the derivative in the released outlines with the released flow, first on the released RTL with only
``HASH_LANES`` = 4 (patch 0001), then with every patch of ``eco/lanes4``. All runs are in the working build
(``make lanes4-...``), 8 threads unless said otherwise.

Timing at placement
-------------------

The specification names the four-lane match select as the timing risk, so we read the worst paths of the placed
slice before routing it. With patch 0001 alone the placed slice met the clock with 67.3 ps at SS. Its worst paths
ran from match select's token register into the packer, and in the decompressor::

    Startpoint: u_compress.u_select.tok_long$_DFFE_PP_
    Endpoint: u_compress.u_pack.in_tokens_released[1]$_DFFE_PP_
                                  67.3   slack (MET)
    Startpoint: u_decompress.u_decoder.queue_read[2]$_SDFF_PP0_
    Endpoint: u_decompress.u_copy.a_index[9]$_DFFE_PP_
                                  70.0   slack (MET)

After global route the worst was 19.5 ps, from the decoder to the copy unit, with a page-bank write from match
select's extension next at 22.8 ps. No path of the select's own decision logic came near the clock, so the
derivative needed no RTL patch for timing. With patches 0002 and 0003, which add the pre-measure's codes and the
rest bytes in front of the candidate ring, the placed slice had 65.9 ps, again in the packer::

    Startpoint: u_compress.u_pack.comp_long_offset[0]$_DFFE_PP_
    Endpoint: u_compress.u_pack.asm_packet[110]$_DFFE_PP_
                                  65.9   slack (MET)

Synthesis had reported its latest path from ``u_extend.flight[1][0]`` to ``u_select.remain[12]``, but that is
where its sizing stops (2 ps over its aim in both builds, as the design review of patch 0003 also measured), not a
real margin.

The top's ECO and its slew round
--------------------------------

A trial of the top with patch 0010, run by mistake with 6 threads, stopped in its ECO stage with 6 pins still over
their slew limit after the one repair round that the released ECO makes on the extracted wires. Its first round had
repaired 13 drivers with 9 new buffers, and the router then led some of those nets round the crowded spine as well.
The derivative's ECO (patch 0101) repeats the round up to three times. In the layout of all patches (8 threads) it
went from 22 pins to 6, 2 and none. The stage counts in the flow's stamps, so the 6-thread trial is not the layout
that was signed off.

Result
------

==========================  =======================  =======================  ===================  ===================
Figure                      ``lze_slice`` 1.0        ``lze_slice_lanes4``     ``lze_top`` 1.0      ``lze_top_lanes4``
==========================  =======================  =======================  ===================  ===================
Cells at the floorplan      55,853                   59,975                   47,484               47,486
Utilization at floorplan    52.60%                   56.57%                   64.36%               64.36%
Placed WNS (ps)             51.9                     65.9                     110.0                103.2
Global route WNS (ps)       17.5                     15.5                     25.3                 -4.6
Final WNS / hold (ps)       28.6 / 9.6               26.7 / 8.2               30.4 / 8.6           20.7 / 7.4
Final cells                 63,765                   67,906                   76,674               81,339
Router violations           0                        0                        0                    0
==========================  =======================  =======================  ===================  ===================

The flow's figures are at SS for setup and at FF for hold, in one session. Sign-off's own figures are in
``runs/signoff.csv``. The slice's whole sign-off run with ``--record`` gave SIGNOFF PASS lze_slice_lanes4 (28 checks,
setup +34.3 ps, hold +9.3 ps, 79.9 mW). The own checks on the derivative passed: flat timing across both levels in
both modes at SS and FF (worst hold +11.4 ps inside a slice and +23.0 ps across the boundary, at FF), boundary skew
-13.5 to +7.0 ps at SS and -10.1 to -1.4 ps at FF, the shift simulation through all 36 chains of the top and 4 of
the slice, no unknown control output after reset, no off-list cell and 0.82% SLVT in the slice, 0.02% in the top.

Rebuild from a clean clone
--------------------------

A clean clone of commit 56079f7 with an empty ``build/`` ran synthesis and layout of both released levels, then
``make check-release-1.0`` (8 files equal to the released sha256), then the derivative's layouts of both levels
(``make lanes4-gds-lze_slice lanes4-views-lze_slice lanes4-gds-lze_top lanes4-views-lze_top
lanes4-check-bumps-lze_top``), in 57 minutes on a shared machine. Its derivative gave the same bytes as the working
build that sign-off judged:

=====================================  ====================
File (in ``build/lanes4/tree``)        sha256, first digits
=====================================  ====================
``build/flow/lze_slice/6_final.gds``   da979e3a7de16919
``build/flow/lze_slice/6_final.v``     cd703b2a87ce6f6d
``build/flow/lze_top/6_final.gds``     93a7993ad5d3677d
``build/flow/lze_top/6_final.v``       6312427070b56a21
=====================================  ====================

The later commits of this record change documents, the hand-off and report scripts and CI only, none of them an
input of a layout stage.
