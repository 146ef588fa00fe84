Top: slew on the scan_en tree
=============================

The whole sign-off run of the top (run record "Top: whole sign-off run on the final top") failed ``electrical`` on
17 ``SE`` pins at SS, 16 of them in slice 4's beat assembler and one in slice 3's channel, all on one net:

::

  fail slew/func/SS: 17 pins over; worst u_data_collect.g_slice[4].u_assembler.g_entry[2].entry_n[20]$_DFF_P_/SE
  0.3354 ns (at most 0.32)

This record compares the flow's parasitics with sign-off's on that layout (run ``top_0a9fcd8``, flow d834d36), and
then rebuilds the tree's lower levels in the top's ECO stage (run ``top_scan_leaves``). All slews are at SS.

Comparison
----------

The final DEF of ``top_0a9fcd8`` was read three ways: the flow's placement estimate (the kit's layer values, which is
how the ECO's repair reads a net it has just made), the flow's extraction (the kit's RC rules, as the ECO and final
stages extract), and sign-off's extraction (the same rules in OpenRCX, with via resistances set on the cut layers).
Sample nets, total capacitance and resistance:

========================  ==========  ========================  ========================
Net                       Routed um   C (fF) est / flow / s-o   R (ohm) est / flow / s-o
========================  ==========  ========================  ========================
``_018688_``              5.0         0.83 / 1.08 / 0.96        195 / 246 / 252
``_022463_``              20.9        3.44 / 5.08 / 4.70        682 / 573 / 580
``dout_tdata[136]``       48.4        8.37 / 8.27 / 7.61        1587 / 1002 / 1009
``net22215``              100.2       15.40 / 24.66 / 21.44     2897 / 3855 / 3899
``net19627``              209.8       28.96 / 32.47 / 31.95     5439 / 3135 / 3162
``scan_en_trunk``         33.4        5.81 / 3.44 / 3.17        1123 / 839 / 845
``scan_en_leaf_524``      162.2       24.17 / 33.54 / 32.20     4705 / 4872 / 4952
``scan_en_branch_2``      159.7       21.74 / 39.54 / 35.90     4146 / 6801 / 6926
``net57367`` (17 pins)    97.2        13.59 / 22.42 / 20.70     2785 / 4445 / 4547
========================  ==========  ========================  ========================

Over all 91,358 nets, the medians of flow over sign-off, with the 10th and 90th percentiles of the estimate:

==============  =======  ===============  ===========================  ===========================
Routed length   Nets     Extraction C, R  Estimate C (p10 to p90)      Estimate R (p10 to p90)
==============  =======  ===============  ===========================  ===========================
under 5 um      46,293   1.19, 0.98       1.05 (0.81 to 1.38)          0.67 (0.51 to 0.85)
5 to 20 um      14,274   1.11, 0.99       1.00 (0.77 to 1.28)          0.83 (0.64 to 1.09)
20 to 50 um     7,803    1.07, 0.99       0.86 (0.66 to 1.22)          1.08 (0.69 to 1.46)
50 to 100 um    8,693    1.04, 0.99       0.78 (0.63 to 1.16)          1.25 (0.87 to 2.03)
100 to 200 um   4,132    1.03, 0.99       0.74 (0.55 to 1.39)          1.26 (0.78 to 2.34)
==============  =======  ===============  ===========================  ===========================

The flow's extraction has 3 to 19% more capacitance than sign-off's and 1 to 2% less resistance, so it reads slew
slightly slow: on the 281 tree nets whose sign-off slew exceeded 150 ps, sign-off read at most 1.05 times the
flow's extraction (median 0.98). Setting the kit's via resistances on the cut layers, a coupling threshold of 0.1 fF,
``-cc_model 10`` and ``-context_depth 5`` left the flow's figures unchanged, and the layout tool's older extraction
engines only moved the short nets' capacitance from +19% to +12%, so the extraction was left as it is. The estimate
is another matter. Its errors run both ways, by net and by length, because it prices a Steiner tree on averaged
layers and the router detours and climbs through vias. No single change of the per-length values fits both ends of
the table, so the wire values were left as they are too.

At the worst pin, ``u_data_collect.g_slice[4].u_assembler.g_entry[2].entry_n[20]$_DFF_P_/SE``:

=====================================================================  ===========
Reading                                                                Slew (ps)
=====================================================================  ===========
ECO's repair, as it sized the net (estimate, wires not drawn)          215.7
Flow's estimate of the final layout                                    235.1
Flow's extraction, ``scan_en`` free                                    344.8
Flow's extraction, ``scan_en`` held at 0 as the corner report has it   218.6
Sign-off's extraction (OpenROAD's timer reproduces sign-off's figure)  335.4
=====================================================================  ===========

Over the whole tree, sign-off's slew came out at most 1.28 times the flow's estimate on nets routed under 50 um, 1.61
on 50 to 100 um and 2.17 beyond (from ``scan_en_branch_2``: estimate 133.5 ps, sign-off 289.8 ps, routed 160 um over
a half-perimeter of 125 um).

Cause
-----

The scan stage bins the ``SE`` pins into leaves of 6 um before the final placement, which then moves the flops. On
the routed top the leaves ran over up to 364 um of wire, and on the flow's extraction before the ECO the worst ``SE``
pin read 943.7 ps. The ECO's ``repair_design`` split them with 205 new buffers. It sizes a net that it has just made
on the estimate, and it put ``load_slew58665`` (``BUFx3``) 65 um from its 18 loads. The estimate read 215.7 ps
against the repair's target of 272 ps, and the router drew 97 um, 20.7 fF and 4.5 kOhm, which sign-off reads as
335.4 ps.

The flow never read the tree after the route. Its corner reports hold ``scan_en`` at 0, and the layout tool then
passes over the constant nets in ``report_check_types -max_slew``, while sign-off's timer checks them all. Freed, the
same report lists 18 pins, worst 344.8 ps. The flow's extraction was not the cause: it reads the failing pins 2.8%
slower than sign-off.

Fix
---

The top's ECO now builds the tree again below the branch buffers on the placed flops, before any other repair:

- The 1,140 buffers below the branch buffers go, with their nets.
- A leaf ``BUFx4f`` takes at most 24 ``SE`` pins within 8 um (2,089 leaves over 25,338 pins), and a group ``BUFx8``
  at most 8 leaves within 20 um (379 groups), each on the nearest branch buffer.
- Branch and trunk buffers left without loads go (77 of them).
- Every driver of the tree grows until its loads meet a budget, which is the 320 ps limit divided by the worst
  factor of the comparison for its kind of net ("Naxos-LZE specification", section Scan): 250 ps for leaf and group
  nets, 147 ps for branch nets and for trunk nets that lost a load, 305 ps for trunk nets that keep their wires. The
  stage fails if a net stays over. Here the nearest was a trunk net at 146.9 ps against 147.5 ps.
- The tree's nets and buffers are then held, so that the later repairs leave them.

The general ``repair_design -slew_margin 15`` and the setup repair follow as before. The hold repair now keeps 40 ps
of setup in hand (``-setup_margin 40``). Without it, the second build of this fix missed setup at sign-off by 1.4 ps
on ``dout_tready`` to the output queue's clock gate, through two hold buffers that the ECO had put on the port. The
ECO's two-corner session reads that port's budget 17.6 ps looser than sign-off's SS session (the mean clock arrival
that the input delay counts from differs), and the path lost about 13 ps more from the ECO's estimate to the route. Nothing in the shared flow
library, the stage scripts or the extraction settings changed.

Result
------

The top was rebuilt from its ECO stage in a clone of the repository (``make final-lze_top report-lze_top``, then the
GDS), on the routed database and the slice of ``top_0a9fcd8``, which stayed as they were. The ECO stage took about two minutes. The
router left no violation, and the global route no overflow. Sign-off ran ``signoff run signoff/lze_top.toml --only
electrical,slack``, and both checks passed:

::

  PASS  electrical   13 of 13 items passed, 1903 s
  PASS  slack        42 of 42 items passed, 1905 s
  figures: period_ns=1.111 setup_slack_ns=0.013108 hold_slack_ns=0.008214

The tree on sign-off's extraction at SS, by the buffer that drives each net:

====================  =====  =================  ================  ==========
Driver                Nets   Routed, longest    Slew, worst (ps)  Most loads
====================  =====  =================  ================  ==========
leaf                  2,089  31.3 um            113.4             24
group                 379    47.6 um            45.7              8
branch                126    142.2 um           137.3             15
trunk and root        46     123.6 um           159.5             8
====================  =====  =================  ================  ==========

The budget check was seen to fail once on a bad input: with the limit set to 100 ps in a copy of the script, the
stage stopped on ``eco: scan_en tree nets over their slew budget, driven by rebuffer2539 (BUFx24_ASAP7_75t_L, 48.4 ps
against 46.1), ...``.

Leaf and group nets stayed under 50 um, as the budget of 250 ps assumes. On the nets over 100 ps at sign-off, its
slew came out at most 1.14 times the ECO's reading on leaves, 1.19 on branch nets and 1.16 on trunk nets, all within
the factors of the budgets.

==================================================  ==============================  ==============================
Item                                                Before (``top_0a9fcd8``)        After (``top_scan_leaves``)
==================================================  ==============================  ==============================
Leaf level                                          1,140 leaves, 205 ECO buffers   2,089 leaves, 379 groups
Branch buffers                                      199                             126
Longest leaf net, routed                            364 um                          31.3 um
ECO's general slew repair                           143 nets, 238 buffers           35 nets, 31 buffers
Worst ``SE`` pin, sign-off SS                       335.4 ps                        113.4 ps
``slew/func/SS`` at sign-off                        17 pins over, 0.3354 ns         0 over, 0.2955 ns (not the tree)
Flow's extraction, ``scan_en`` free                 18 pins over, 344.8 ps          0 over
Cells, utilization                                  89,849, 65.85%                  91,241, 65.89%
Flow, two-corner session: setup, hold               -3.6 ps, +5.4 ps                +24.9 ps, +8.6 ps
Flow at SS: setup, hold                             +7.9 ps, +31.4 ps               +8.2 ps, +31.4 ps
Flow at TT: setup, hold                             +150.5 ps, +16.3 ps             +205.6 ps, +16.4 ps
Flow at FF: setup, hold                             +248.8 ps, +8.3 ps              +259.8 ps, +8.4 ps
Hold buffers                                        21,300                          21,648
Sign-off: worst setup, worst hold                   +11.2 ps, +6.3 ps               +13.1 ps, +8.2 ps
==================================================  ==============================  ==============================

The worst slew at sign-off is now ``rebuffer1511/A``, on a data net outside the tree (0.2955 ns at SS).

Not checked, or failed
----------------------

- Only ``electrical`` and ``slack`` ran on the new layout. DRC, LVS, equivalence, IR drop and the other checks were
  not run, and the top's views and bumps were not written again.
- The last run was made with the row ``lze_top:electrical`` taken out of the pending list in the clone. An earlier
  build of the fix, run with the row in place (``--only electrical``), passed all 13 items and failed only on the
  row itself (``nothing fails under the pending row lze_top:electrical: remove the row``).
- The flow's corner report still holds ``scan_en`` at 0, so its electrical report cannot see the tree. The figures
  of the tree here come from a separate session with ``scan_en`` freed, and from OpenROAD's timer on sign-off's
  parasitics.
- Setup at SS keeps 8 to 13 ps, as before. The margin of the hold repair covers the known gap between the flow's
  two-corner session and sign-off, not a larger one.
