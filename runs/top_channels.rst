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

The released block's top misses setup on one path, from slice 5's ``scan_out[2]`` to the port ``scan_out[22]``,
which crosses 430 um of channel from the upper row to the south edge through 20 buffers, against the 300 ps that the
func constraints leave that port. Its ECO's setup repair stopped at the layout tool's area trade (RSZ-9933, as ECO
1's did), with free area to spare. It is not signed off yet, and the README lists it.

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

Not run
-------

The release run (``--release``) was not made on the new four-lane top, so release 1.1 stays the released
derivative. The released block's top was not signed off, since its layout misses setup. Neither top was rebuilt
from a clean clone.
