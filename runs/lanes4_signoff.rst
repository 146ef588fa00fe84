Four-lane derivative: whole sign-off runs
=========================================

These runs judged the derivative with patches 0001 to 0003 and 0010 to 0101. Release 1.1 adds patches 0004 and
0102 and was signed off from a clean clone (run record *Release 1.1*), so the figures below are those of the
earlier layouts.

Sign-off ran whole on both levels of the derivative's working build, with every patch of ``eco/lanes4``, the layouts
of run ``lanes4`` in the run table, which a clean clone of 56079f7 rebuilt to the same bytes (run record *Four-lane
derivative: first layouts*). The slice ran first with ``--record``, then the top with ``--record``, and then the
slice's release run. The top's release run was not made.

=============================================  =========  ==========================================================
Run                                            Time       Verdict
=============================================  =========  ==========================================================
``signoff run lze_slice_lanes4 --record``      14 min     SIGNOFF PASS lze_slice_lanes4: 28 passed
``signoff run lze_top_lanes4 --record``        148 min    SIGNOFF PASS lze_top_lanes4: 29 passed
``signoff run lze_slice_lanes4 --release``     15 min     SIGNOFF PASS lze_slice_lanes4: 29 passed (record 21 of 21)
=============================================  =========  ==========================================================

Lines from the top's run::

    PASS  levels       1 of 1 items passed, 0 s
    slack setup/func/SS 0.00855 ns (at least 0), cmpl_ready to u_cmpl_queue.count_done_q$_SDFF_PP0_/D
    slack hold/func/FF 0.008044 ns (at least 0), csr_addr[8] to u_csr_cdc.hold_addr[8]$_DFFE_PP_/D
    ir drop/VDD 1.3047 % (at most 2), 9.13 mV at g_slice[1].u_slice (214.08, 140.67)
    ir drop/VSS 1.39 % (at most 2), 9.73 mV at g_slice[5].u_slice (83.532, 327.669)
    power total 668.9 mW on the run test=workload,cases=lanes4, mode func, corner TT
    mutants all 90 % (at least 85), 27 of 30 caught
    coverage lines 99.363 % (at least 90), 1872 of 1884 covered

Lines from the slice's record run::

    ir drop/VDD 0.34814 % (at most 1), 2.44 mV at u_stage.u_macro (4.72, 115.824)
    ir drop/VSS 0.38886 % (at most 1), 2.72 mV at clkbuf_macro_0 (11.34, 66.42)
    power total 79.89 mW on the run test=workload,cases=lanes4, mode func, corner TT
    mutants all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)

=============================  ======================  ======================
Figure                         ``lze_slice_lanes4``    ``lze_top_lanes4``
=============================  ======================  ======================
Setup slack, worst             +34.3 ps                +8.6 ps (SS, ``cmpl_ready``)
Hold slack, worst              +9.3 ps                 +8.0 ps (FF)
Compression, slowest class     3.864 bytes a cycle     29.980 bytes a cycle
Decompression                  7.877                   61.692
Power, TT                      79.9 mW                 668.9 mW
=============================  ======================  ======================

Before these runs, a whole run of the slice on the layout of patch 0002 failed two checks that the next runs
mended: ``power`` and ``ir`` could not find the workload run, because the derivative's runs are named with their
case folder (``test=workload,cases=lanes4``), and ``bench`` failed a pending row under which nothing failed any
more. The top's setup slack is 29.5 ps below release 1.0's; it sits on an input port path whose budget is 500 ps,
and the flow's own figure on the same layout was +16.9 ps in the hand-off check's session. The own checks of the
same build passed (run record *Four-lane derivative: first layouts*, section Result).

Not run: the top's release run, and the clean release run of both levels that release 1.1 needs.
