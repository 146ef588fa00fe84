Release 1.0
===========

Release 1.0 is commit 5ef1aef. It was made in a clean clone of that commit with an empty ``build/`` and the locked
limits beside it, in this order: ``make signoff``, ``signoff run --release`` on each level, ``make handoff``,
``make handoff-check`` and ``make cell-report``.

::

    SIGNOFF PASS lze_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lze_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lze_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (--release)
    SIGNOFF PASS lze_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                (--release)

The release runs took 891 s for the slice and 7,244 s for the top. Their record checks compared every recorded figure
with ``runs/signoff.csv`` (21 of 21 items at each level).

How it ran
----------

The first call was ``make signoff SIGNOFF_ARGS='--record --release'``. It built both levels from RTL to GDS (272 s
for the slice, 723 s for the top, synthesis included) and ran every own check, which passed, but sign-off refused both
runs at once (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``).
``make signoff`` was then called again in the same clone. It found both layouts up to date by their stage stamps, ran
sign-off's whole run on each level with ``--record``, and the own checks, whose reports were up to date from the
first call. The release runs followed on the recorded figures.

=============================  =========  ======
Step of ``make signoff``       Result     Time
=============================  =========  ======
layout lze_slice               pass       272 s
layout lze_top                 pass       723 s
signoff lze_slice              pass       646 s
signoff lze_top                pass       6765 s
own-flat-timing                pass       145 s
own-clock-report               pass       3 s
own-shift-sim                  pass       24 s
own-reset-x                    pass       1 s
own-cells                      pass       17 s
own-slvt                       pass       15 s
=============================  =========  ======

The layout and own-check times are those of the first call. Both levels' GDS and netlists are byte for byte those of
the working build the fixes below were made on, and the slice's GDS is that of the RTL freeze at 137c40b (sha256
9b0522b0...), so the slice's layout did not move.

What changed to get here
------------------------

A first clean run, on commit d0e8362, gave the slice SIGNOFF PASS but counted it as a failure, since ``make signoff``
compared the whole verdict line with ``SIGNOFF PASS``. It now matches the line's start and level (a62f41e). That run
was stopped in the top's sign-off, because checks of the same layout in the working build had meanwhile shown:

- The new power grid of 97bc9cf moves the top's placement, and one ``scan_en`` branch net then needed 199.5 ps
  against its 147.5 ps budget at ``BUFx24``. The ECO now splits such a net in two behind new buffers at the halves of
  its loads (e202583). That happened once, on ``scan_en_branch_1`` (15 loads), and the tree then met every budget.
- Sign-off's electrical check found three repair buffers over the slew limit at SS (337 to 358 ps against 320 ps).
  The router had led their nets round the crowded spine beside slice 0, 175 to 187 um of wire for 56 um between the
  pins. The ECO stage now repairs pins still over the limit on the extracted wires and routes the changed nets again
  (2d73c5f): 10 violations, 11 resizes, 7 buffers, and none left. Sign-off's electrical check on that layout passed.
- Sign-off's ir check on the top with the new grid read 1.27% on VDD and 1.35% on VSS, and failed only the stale
  pending row, so the pending list was emptied (5ef1aef).

Figures
-------

==================================  ======================  ======================
Figure                              ``lze_slice``           ``lze_top``
==================================  ======================  ======================
Setup slack, worst mode and corner  +37.3 ps (SS)           +38.1 ps (SS)
Hold slack, worst mode and corner   +8.8 ps (FF)            +8.4 ps (FF)
Compression, lowest class           2.897 bytes/cycle       22.645 bytes/cycle
Compression, workload mean          2.942                   22.900
Decompression and its peak          7.877, 8.0              61.644, 64.0
Power (TT, workload)                77.9 mW                 649.0 mW
Static IR drop                      0.39%                   1.27% VDD, 1.35% VSS
Synthesized and placed cells        55,853 and 63,765       47,484 and 76,674
Die area                            20,700 um2              276,601 um2
Signal wire                         0.451 m                 1.662 m
Coverage, lines and branches        99.6% and 99.1%         99.6% and 98.6%
Mutants, all and control            96.7% and 80%           86.7% and 85%
==================================  ======================  ======================

The figures are in ``runs/signoff.csv``, which the top's run wrote again. Power and IR drop rest on the register
files' stated power and their typical-only timing views, so they are estimates, and so is slack on paths through
them. The top times the slices by their views.

Report excerpts of the top::

    PASS  crossings    6 of 6 items passed, 2329 s
    PASS  drc          3 of 3 items passed, 2627 s
          note: the deck ran on 563 of the die's 2814 windows; --seed draws others
          note: 727351 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  electrical   13 of 13 items passed, 2983 s
    PASS  slack        42 of 42 items passed, 2988 s
    PASS  clocks       16 of 16 items passed, 5737 s
          port_skew/func/FF/eng_clk: 0.018634 ns (at most 0.05555), 0 of 1215 port registers over
    PASS  ir           2 of 2 items passed, 6083 s
          drop/VDD: 1.2709 % (at most 2), 8.9 mV at g_slice[1].u_slice (214.08, 140.67)
          drop/VSS: 1.3541 % (at most 2), 9.48 mV at g_slice[5].u_slice (83.532, 327.669)
    PASS  routing      6 of 6 items passed, 6754 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s

The own checks: flat timing passed in both modes at SS and FF, with hold inside the slices +9.6 ps and across the
boundary +22.3 ps at FF. The clock report's boundary skew was -8.3 to +2.5 ps at FF against 20 ps. The shift
simulation passed 256 bits through all 36 chains of the top and 4 of the slice, and no control output was unknown
400 cycles after the resets. No cell is off the approved list, and SLVT is 0.01% of the top and 0.70% of the slice.

Hand-off
--------

``make handoff`` wrote the 26 hand-off files of both levels and their manifest (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, and the constraints of each mode and corner). The manifest names commit 5ef1aef with one local change,
``runs/signoff.csv``, which the recorded runs had just written. The slice's LEF and three Liberty files in the
hand-off have the same sha256 as the views that the top's sign-off run read in its macros and corners checks, and
the GDS of both levels are those that sign-off judged (top 1e3c270a..., slice 9b0522b0...).

``make handoff-check`` read each level's hand-off netlist, SPEF and constraints in OpenSTA, one session a mode and
corner, with the kit's Liberty and the slice's hand-off models, and passed all 12 sessions:

======  ======  ==============================  ==============================  ===============================
Level   Corner  Final report (setup, hold, ps)  Hand-off in sta (setup, hold)   Ports against the flow's timer
======  ======  ==============================  ==============================  ===============================
top     SS      30.4, 26.2                      30.4, 26.2                      within 14.4 ps
top     TT      189.7, 15.2                     189.7, 15.8                     within 10.4 ps
top     FF      283.8, 8.2                      283.8, 8.3                      within 7.7 ps
slice   SS      28.6, 17.6                      28.7, 17.4                      within 0.8 ps
slice   TT      120.3, 14.4                     120.3, 14.5                     within 0.8 ps
slice   FF      160.2, 9.2                      160.2, 9.3                      within 0.7 ps
======  ======  ==============================  ==============================  ===============================

These are the functional mode's sessions. In shift mode the top's registers behind held-open clock gates go untimed in
OpenSTA, as the run record *Hand-off views and their check* explains, and their slacks are not compared. ``make
cell-report`` found no off-list cell in the synthesized, ECO or final netlist of either level, with 8,552 hold buffers
and 1,849 clock-tree cells in the top and SLVT at 0.01% of the top and 0.70% of the slice (*Cell report* of release 1.0).

Open
----

Nothing is on the pending lists. The mutant draws of the release runs left survivors, each listed with its outcome in
the bench document (section Mutants). Two of them only slow compression and stay above the specification's rate, and
still survive. The bench gained tests against two others after the release (16cef7d), which the release's RTL passes.
The DRC deck saw a fifth of the top's windows, as in every run, and the register files have no layout.
