Top: channels under 12 um
=========================

The requirements' Floorplan section limits the channels between slices to 12 um. Every top that the flow built up
to commit 862eb39 had channels of 12.042 um: the floorplan script rounded the step from slice to slice *up* to the
slices' pin pitch of 0.108 um (run record *Top: first detailed routes, the port paths and the hold buffers* gives
that pitch), so that ``ceil((118.314 + 12.0) / 0.108) x 0.108 = 130.356`` um less the slice left 12.042 um. The
channel between the rows was made from the same figure. No running check measured it: the floorplan check was run
on the slice alone, and its top branch judged only the channel between the rows.

Cause and fix
-------------

The step is now the largest multiple of 0.108 um that keeps the channel at most 12 um (1,206 pitches, 130.248 um),
so every channel is 11.934 um. The west spine takes the 0.432 um that the four steps give back (25.380 um), so the
outline and the notch stay. The pins no longer follow the channel, since they are the block's interface: the west
run starts at y = 168.780 um and ``eng_clk`` stands at x = 279.612 um, where release 1.0 put them, and the
floorplan stops if they leave the channels. All 1,520 pins of the new floorplan are where they were.

The floorplan check now measures every channel, between the rows and between neighbouring slices of each row, and
fails one wider than 12 um. ``make signoff`` runs it (``check-floorplan-lze_top``) in the layout step of each top,
and on ECO 1's final top (``eco1-check-floorplan``). On the released top's floorplan before the fix it failed::

    FAIL channel_width: 7 channels of 12.042 um against at most 12.0 um, 7 over {horizontal 12.042 um}
         {vertical north-facing 1 12.042 um} {vertical north-facing 2 12.042 um} {vertical north-facing 3 12.042 um}

and on the new floorplan and placement of both tops it passes::

    PASS channel_width: 7 channels of 11.934 um against at most 12.0 um, 0 over

The new layouts
---------------

Both tops were laid out again from RTL on the new floorplan (commit 0b989bd), with the slices of releases 1.0 and
1.1, which kept their bytes (``runs/release_1.1.sha256`` lists the derivative's slice files, and all four matched).
The figures are the flow's one-corner reports of the final layouts.

=================================  ======================  ======================  ======================
Figure                             ``lze_top_lanes4``,     ``lze_top_lanes4``,     ``lze_top``, 11.934 um
                                   release 1.1             11.934 um
=================================  ======================  ======================  ======================
Setup at SS                        +12.8 ps                +19.5 ps                -36.0 ps (1 endpoint)
Hold at FF                         +7.6 ps                 +4.2 ps                 +0.3 ps
Hold buffers                       11,082                  8,595                   9,476
Cells                              80,290                  78,000                  80,576
Global route overflow, violations  0, 0                    0, 0                    0, 0
=================================  ======================  ======================  ======================

On the first layout of the released block's top, one path missed setup: from slice 5's ``scan_out[2]`` to the
port ``scan_out[22]``, against the 300 ps that the func constraints leave that port. Its hold at FF kept 0.3 ps. The
next section reads both and mends them.

The released top's port paths
-----------------------------

The path to ``scan_out[22]`` runs about 190 um east along the channel between the rows and 235 um south down the
channel between slices 1 and 2. The placement's repair had laid 20 one-load ``BUFx12f`` along it, 5 to 40 um
apart (two pairs under 5 um apart), so that the buffers' own delays made up most of its 556 ps from pin to port.
The four-lane top's same path has 5 cells, 77 to 126 um apart. The ECO stage's setup repair found no move that
paid (RSZ-9933), and a trial on the same routed database with ECO 1's area trade (``-area_per_period 30``) still
found none (-41.1 ps before and after the repair).

The kit's layer RC (M4 and M5, about 20 ohm and 0.19 fF a micron) gives a large buffer the least delay a micron
when it drives 80 to 120 um. The top's ECO edits now take out, on each port path that misses setup before the
repair, every one-load buffer that the cell before it can drive past within 80 um (commit 4369cd2): 13 of the 20,
and the cells that stay keep their places and sizes. A trial that took all 19 chain buffers out left the repair to
buffer the 425 um again with three ``BUFx3`` (slew 211 ps), and the route then left two pins over their slew limit,
so it was dropped.

With the path mended, the stage's session read ``din_tdata[494]`` 4.8 ps short of hold after the route, where the
repair on estimated wires had left every end at least 7.5 ps of hold; with the constraints read again on the extracted
wires, so that the port budgets count from the register that sign-off picks, it read 1.6 ps short. The shared ECO
script now calls a level's ``routed_repair`` after the extraction, and the top's, where an end misses hold in the
session, reads the constraints again, repairs hold to the stage's 5 ps margin and routes the touched nets again
(commit 47befc8): 108 nets, and hold read 7.6 ps after it.

Neither step acts on a layout that meets setup and hold at that point. The slice's ECO stage and the four-lane
top's were run again with both steps, and gave the same ``5_3_eco.odb``, ``.def`` and ``.spef`` bytes as before
(the four-lane top: no port path short of setup, routed hold 3.8 ps), so the four-lane top's layout and sign-off
stand, and ``make check-release-1.0`` still finds the slice's four files equal.

=================================  =========================  =========================
Figure (flow, final layout)        ``lze_top``, 0b989bd       ``lze_top``, 47befc8
=================================  =========================  =========================
Setup at SS (one-corner report)    -36.0 ps (1 endpoint)      +12.6 ps
Hold at FF (one-corner report)     +0.3 ps                    +7.6 ps
Hold buffers                       9,476                      9,531
Cells                              80,576                     80,618
Router violations                  0                          0
=================================  =========================  =========================

Sign-off
--------

The four-lane slice's whole run with ``--record`` gave SIGNOFF PASS (28 checks, 1,195 s), and then the four-lane
top's whole run with ``--record`` on the new layout (10,515 s, beside the ECO 1 work)::

    SIGNOFF PASS lze_top_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slack setup/func/SS 0.029715 ns (at least 0), u_desc_dispatch.ready_flag[6]$_DFFE_PP_/QN to u_cmpl_queue.ops[6][0]$_DFFE_PP_/D
    slack hold/func/FF 0.001547 ns (at least 0), din_tdata[480] to u_data_dist.input_data[480]$_DFF_P_/D
    ir drop/VDD 1.3219 % (at most 2), ir drop/VSS 1.3236 % (at most 2)
    power total 671.3 mW on the run test=workload,cases=lanes4, mode func, corner TT

Its figures replace release 1.1's in ``runs/signoff.csv``. Hold at FF has 1.5 ps left on the ``din_tdata`` inputs,
against 7.8 ps in release 1.1, with patch ``0102-eco-port-hold`` still applied.

The own checks on the same layouts (``make lanes4-own-checks``) passed:

==============================  =====================================================================
Check                           Result
==============================  =====================================================================
Flat timing, both modes         inside a slice +25.7 ps setup at SS and +12.4 ps hold at FF; across
                                the boundary +72.3 and +23.5 ps; top logic +19.5 and +10.9 ps; ports
                                +27.3 and +6.2 ps
Clock report                    boundary skew -29.1 to -5.3 ps at SS (limit 50) and +0.2 to +5.3 ps at
                                FF (limit 20)
Shift simulation                all 36 chains of the top and 4 of the slice
Reset                           no control output unknown 400 cycles after the resets
Cell list, SLVT share           no off-list master; 0.63% of the slice, 0.02% of the top
==============================  =====================================================================

``make handoff-lanes4`` wrote the 26 hand-off files of both levels with their manifest, and
``make handoff-check-lanes4`` passed all 12 sessions with every register timed (top 24,270 and slice 10,800; the top
at SS +19.4 ps setup, at FF +4.1 ps hold, within 0.1 ps of the flow's final reports). ``make
handoff-compare-lanes4`` found the new four-lane abstracts equal to those of the released block built in the same
tree (top 1,520 pins, outline, notch and blockages on 20 layers; slice 646 pins).

Sign-off of the released top
----------------------------

On the layout of 47befc8, sign-off's ``--only slack,electrical`` (``build/signoff/top-slack``, 2,447 s) passed
both checks: setup +27.6 ps at SS and hold +7.6 ps at FF. The own checks (``make own-checks``) then passed on the
released build:

==============================  =====================================================================
Check                           Result
==============================  =====================================================================
Flat timing, both modes         inside a slice +28.6 ps setup at SS and +9.6 ps hold at FF; across
                                the boundary +79.9 and +23.7 ps; top logic +24.5 and +10.1 ps; ports
                                +17.8 and +7.6 ps
Clock report                    boundary skew -9.8 to +14.1 ps at SS (limit 50) and -8.2 to +2.9 ps at
                                FF (limit 20)
Shift simulation                all 36 chains of the top and 4 of the slice
Reset                           no control output unknown 400 cycles after the resets
Cell list, SLVT share           no off-list master in the final and ECO netlists; 0.70% of the slice,
                                0.03% of the top
==============================  =====================================================================

The top's whole run with ``--record`` (11,200 s) was started on its own, without the slice's whole run before
it, and failed on that::

    SIGNOFF FAIL lze_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail lze_slice: no run of its own has judged this GDS; see 'signoff help levels'
    figures: ... setup_slack_ns=0.027642 hold_slack_ns=0.00756 ... power_mw=26.753 ...

Every other check passed, slack, DRC, LVS, grid and routing among them. Without the slice's run, the slices
count for no power (``macro_power_mw`` 0), so that run's 26.8 mW and 0.557% IR drop are the top's logic alone and
say nothing of the block. Its figures were therefore not kept in ``runs/signoff.csv``, which still holds release
1.0's. The slice's whole run with ``--record`` then gave ``SIGNOFF PASS lze_slice: 28 passed`` (the same figures as
release 1.0, since its files are the released bytes), and the top's ``levels``, ``power`` and ``ir`` were run again
after it (``--only levels,power,ir``, ``build/signoff/top-levels``, which gave SIGNOFF PARTIAL, 3 passed)::

    PASS  ir           2 of 2 items passed, 1901 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  power        4 of 4 items passed, 677 s
    drop/VDD 1.2803 % (at most 2), drop/VSS 1.2831 % (at most 2)
    total 649.7 mW on the run test=workload, mode func, corner TT
    lze_slice: build/signoff/lze_slice/report.json says PASS

Release 1.0 had 649.0 mW and 1.27% / 1.35%. With these three, every check of the top had passed on this layout,
but in two runs.

The top's whole run with ``--record`` was then made again on the same files (every input's sha256 in the earlier
reports matched), with the slice's passing run in ``build/signoff/lze_slice`` (11,640 s, beside the clean rebuild
below)::

    SIGNOFF PASS lze_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slack setup/func/SS 0.027642 ns (at least 0), u_csr.slice_enable_q[5]$_DFFE_PP_/QN to u_cmpl_queue.ops[0][0]$_DFFE_PP_/D
    slack hold/func/FF 0.00756 ns (at least 0), csr_addr[0] to u_csr_cdc.hold_addr[0]$_DFFE_PP_/D
    ir drop/VDD 1.2803 % (at most 2), ir drop/VSS 1.2831 % (at most 2)
    power total 649.7 mW on the run test=workload, mode func, corner TT

Its figures replace release 1.0's for ``lze_top`` in ``runs/signoff.csv``.

Rebuild from a clean clone
--------------------------

A clean clone of 54b17e4 with an empty ``build/`` rebuilt both blocks from RTL at 8 threads, beside the released
top's whole sign-off run: ``make gds-lze_top views-lze_top check-floorplan-lze_top`` in 1,937 s, and then ``make
lanes4-gds-lze_top lanes4-views-lze_top lanes4-check-floorplan-lze_top`` in 2,029 s. The floorplan check passed on
both tops (``7 channels of 11.934 um against at most 12.0 um, 0 over``). For both blocks the synthesized netlists of
both levels, the final DEF, GDS, SPEF and database of the top, the slice's DEF and GDS, and the slice's abstract and
timing views at SS, TT and FF are byte for byte those of the builds that the sign-off runs of this record judged;
the released slice's SPEF and the top's abstract matched too.

Not run
-------

The release run (``--release``) was not made on either new top, so releases 1.0 and 1.1 stay the released
blocks. ``make signoff`` was not run whole in the clean clone: its layouts were rebuilt there and compared by
bytes, and the sign-off runs and own checks of this record were made in the working build.
