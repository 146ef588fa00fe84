Top: power grid and static IR drop
==================================

The last whole sign-off of the top (run record *Top: whole sign-off run on the final top*) measured a static drop of
7.58% on VDD and 7.92% on VSS against the top's 2.0%, worst at the middle of the slices:

::

  Total power      : 6.37e-01 W
  Worstcase IR drop: 5.31e-02 V
  Percentage drop  : 7.58 %

This record covers what that layout showed, the grid and bumps that replaced it, and the top rebuilt from the
floorplan with them. The top's netlist and the slice's views are those of that run.

Cause
-----

The top's straps do reach the slices. Over slice 0 the final layout has, on VDD:

=========================  =======  =======
Over slice 0 (VDD)         Before   After
=========================  =======  =======
M6 straps                  32       37
V5 vias (two bars each)    1,248    1,443
M7 straps                  11       44
V6 arrays                  320      1,628
V7 arrays                  80       1,287
M8 straps                  8        30
V8 arrays                  48       638
M9 straps                  6        22
=========================  =======  =======

Before, all 1,248 crossings of the 32 M6 straps with the slice's 39 M5 straps had a via. The slices were not fed from
their edges. Two things in sign-off's analysis made the middle of each slice the worst point instead.

First, the analysis hangs a slice's whole current (76.0 mW, 108.6 mA a rail) on one point in the middle of each of its
39 M5 straps and joins those points into one node. The current files show it: the slice straps have nodes only at the
M6 crossings and at y = 140.67 um (the middle line), where 2.3 to 3.9 mA leaves each strap. With the nearest M6 straps
2.2 and 3.2 um away, this current ran along 3.86 ohm/um of M5, and the M6 straps over the middle line were fed through
M7 from M8 straps that no bump lay over.

Second, the analysis joins each piece of M9 between two V8 arrays to one of those arrays only. Along a VDD strap at x
= 93.54 um the pieces from 116.9 to 137.7 um carry no current at all. M9 therefore spreads no current, and a bump feeds
only the M8 straps under its own pad.

Fix
---

The grid over the slices now has a band of five M6 pairs across the middle line, with a strap of each rail 0.18 um
from it, and 0.288 um M7 straps every 2.7 um. M8 became 2.0 um straps at 6.0 um and M9 1.6 um straps at 5.4 um. The
bumps are a checkerboard of VDD and VSS on a 50 um pitch with 25 um pads, with the rows phased so that both slice
rows' middle lines lie under the pads. Each pad is modelled as points at the crossings of its rail's M9 and M8 straps
under it. The specification's section *Power grid and IR drop* gives the grid, the bumps and the budget.

A first layout with 0.544 um M7 straps at 2.7 um over the slices overflowed global routing by one track near (317, 227)
um, at the pin edge of slice 2. The 0.288 um straps routed.

Results
-------

The top was rebuilt from the floorplan in the flow (``final-lze_top``, ``gds-lze_top``, ``bumps-lze_top``) at its
default thread count, and sign-off's ir check was run alone on it (``--only ir``), which works out the power itself:

::

  drop/VDD  1.241 % (at most 2), 8.69 mV at g_slice[1].u_slice (214.08, 140.67)
  drop/VSS  1.3223 % (at most 2), 9.26 mV at g_slice[5].u_slice (83.532, 327.669)

The split below shares the worst slice's drop out by segment, in proportion to each segment's current times its
voltage across it. The voltages come from a shortest-path pass over the current files with sign-off's resistances, so
the split adds up to 97 to 98% of the loads' current times their drop before and 89 to 93% after, and it is good to
about a tenth of each figure.

==============================  ======  ==========  =========  ==========  =========
Segment, mV at the worst slice  Budget  VDD before  VDD after  VSS before  VSS after
==============================  ======  ==========  =========  ==========  =========
Pads to M8 (M9 and V8)          1.75    6.40        1.41       5.72        1.50
M8                              1.75    8.22        1.50       7.73        1.62
V7                              0.70    0.13        0.26       0.16        0.38
M7                              1.40    8.37        1.43       10.46       1.33
V6                              0.70    3.25        0.34       3.27        0.41
M6                              1.05    3.38        0.90       3.75        0.93
V5 into the slices              1.40    0.52        1.06       0.53        1.26
Slices' M5 straps               2.10    22.62       1.75       23.64       1.78
Channels, M5 and below                  0.20        0.05       0.20        0.05
Total                           14.0    53.08       8.69       55.47       9.26
Share of 0.7 V                  2.00%   7.58%       1.24%      7.92%       1.32%
==============================  ======  ==========  =========  ==========  =========

The power came to 636.2 mW, the slices' 76.0 mW each included, against 636.6 mW before. The largest bump now
carries 76.9 mA on VDD and 86.1 mA on VSS (20.0 and 20.6 mA on average), against 24.9 and 26.2 mA on the 126 and 120
bumps of the grid before.

The top's timing and routing with the new grid, from the flow's final reports, against the layout of the last whole
sign-off:

================================  ====================  ====================
Figure                            Before                After
================================  ====================  ====================
Setup WNS at SS, TT, FF (ps)      7.9, 150.5, 248.8     21.5, 179.9, 271.8
Hold WNS at SS, TT, FF (ps)       31.4, 16.3, 8.3       30.3, 16.1, 8.4
TNS (ps)                          0.0                   0.0
Hold buffers                      21,300                19,540
Cells                             89,849                86,781
Global route overflow             0                     0
Router violations, route and ECO  0 and 0               0 and 0
Signal wire (um)                  1,811,825             1,767,616
M6 and M7 wire (um)               479,965 and 384,370   457,990 and 340,416
Vias                              1,155,652             1,137,089
================================  ====================  ====================

Global routing now warns that 5% of the die asks for more than detailed routing can fill, up to 154% near (25.1,
221.2) um beside slice 0, where the last layout gave no such warning. Detailed routing still ended clean.

Sign-off's routing and drc checks were run on the new layout too. The first such run (``--only routing,drc``) was
killed in its routing step when the machine ran short of memory. The second (``-j 2``) passed routing and was stopped
in its drc step, which ran too slowly at two cores, and drc then ran alone (``--only drc -j 8``):

::

  PASS  routing      6 of 6 items passed, 2723 s
  PASS  drc          3 of 3 items passed, 3299 s
        note: the deck ran on 563 of the die's 2814 windows; --seed draws others
        note: 735420 markers lie in 17 rules that stock blocks break too, and are not judged

The markers that stock blocks share rose from 364,060 in the last whole run, nearly all of them V7.M8.AUX.2 at the
new M7 to M8 via arrays over the slices.

Not checked
-----------

Only the ir, routing and drc checks ran on this layout. The first ir run took no current for the slices, because the
working copy had no report of the slice's own run, and gave 1.11% on VDD from the top's 28.3 mW alone. It was stopped
and the slice's report copied in. The drc deck saw a fifth of the die's windows, as in every run. Sign-off judges no
current density, and no bump current was held to a package's rating. The bump pitch and the phasing of the rows to the
slices are this block's choice and still need the chip's bump map to agree. The split by segment rests on a reading
of the current files outside sign-off and is an estimate.

The grid was also laid into the top flow of commit 6a0f5a3, on the slice with the packer fix (77.9 mW against 76.0),
whose ECO stage rebuilds the scan_en tree and checks its slew. That stage stopped there, with ``scan_en_branch_1`` at
199.5 ps against its budget of 147.5 ps, where the flow of that commit with the old grid came to 145.3 ps on its
nearest net. The drop, timing and routing above are therefore those of the top before that commit, and the grid has
not yet been carried through the current flow.
