Top: whole sign-off run on the final top
========================================

Layout: RTL 4ada518, flow d834d36 (tap names without backslashes, scan budgets of chain 35, ECO slew repair with
15% in hand), ``make build/flow/lze_top/6_final.gds views-lze_top bumps-lze_top`` with eight threads; 89,849 cells,
65.85% utilization, router violations 0. The slice is the signed-off one (run record *Slice sign-off runs at three lanes: a scan_en tree that the timer could not see*),
with its GDS of that run. Sign-off: ``signoff run signoff/lze_top.toml --record``, whole, in both modes at SS, TT
and FF.

The flow's own timing of the final database, one corner a session (``make report-lze_top``):

========  ==========  ==========  ===============  ==============================  ==============================
Corner    Setup (ps)  Hold (ps)   Insertion (ps)   Registers behind inputs (ps)    Registers behind outputs (ps)
========  ==========  ==========  ===============  ==============================  ==============================
SS        +7.9        +31.4       517.1            -16.0 to +9.3 from the mean     -18.0 to +21.3 from the mean
TT        +150.5      +16.3       386.9            -11.6 to +9.5                   -9.9 to +28.3
FF        +248.8      +8.3        313.2            -8.5 to +8.6                    -8.5 to +31.8
========  ==========  ==========  ===============  ==============================  ==============================

The flow's two-corner session reads -3.6 ps at one endpoint (``din_tready``), since with both corners loaded the
fast corner's latency mixes into the slow one's.

Result
------

The run took 1 hour 35 minutes and ended:

::

  SIGNOFF FAIL lze_top (not signed off): 26 passed; failed: crossings, ir, electrical; not applicable: frozen,
  antenna, rebuilt, faults, record

Also passed: routing, sdc, constrained, exceptions, clocks (16 of 16), levels and goals; the record wrote 18
figures to runs/signoff.csv. Its checks as they ended:

::

  PASS  size         2 of 2 items passed      PASS  placement    4 of 4 items passed
  PASS  structure    7 of 7 items passed      PASS  macros       7 of 7 items passed
  PASS  design       14 of 14 items passed    FAIL  crossings    5 of 6 items passed
  PASS  bench        14 of 14 items passed    PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed      PASS  power        4 of 4 items passed
  PASS  coverage     3 of 3 items passed      FAIL  electrical   11 of 13 items passed
  PASS  gatesim      20 of 20 items passed    PASS  parasitics   3 of 3 items passed
  PASS  grid         7 of 7 items passed      PASS  corners      11 of 11 items passed
  PASS  mutants      2 of 2 items passed      PASS  slack        42 of 42 items passed
  PASS  rtl          7 of 7 items passed      PASS  drc          3 of 3 items passed
                                              FAIL  ir           0 of 2 items passed

Sign-off's own timing, one corner a session, top paths against the slices' views:

========  ==========  ===========  ==========  ===========
Corner    func setup  func hold    shift setup shift hold
========  ==========  ===========  ==========  ===========
SS        +11.2 ps    +31.4 ps     +231.1 ps   +31.4 ps
TT        +198.0 ps   +16.5 ps     +518.0 ps   +16.5 ps
FF        +263.2 ps   +6.3 ps      +676.8 ps   +6.3 ps
========  ==========  ===========  ==========  ===========

What failed:

- ``crossings``: with ``csr_rdata`` under its own entry of scheme other, the qualified entry still named
  ``u_csr_cdc.hold_rdata``, which then matched no crossing. Without it, ``signoff run --only crossings`` passes on
  the same layout (6 of 6).
- ``electrical``: 17 ``SE`` pins of slice 4's assembler read 0.3354 ns of slew at SS against 0.32 ns. The flow's
  ECO repairs slew with 15% in hand on its own extraction, and saw none of them.

  ::

    fail slew/func/SS: 17 pins over; worst u_data_collect.g_slice[4].u_assembler.g_entry[2].entry_n[20]$_DFF_P_/SE
    0.3354 ns (at most 0.32)

- ``ir``: the static drop is far over the top's 2%:

  ::

    fail drop/VDD: 7.5827 % (at most 2), 53.1 mV at g_slice[1].u_slice (214.08, 140.67)
    fail drop/VSS: 7.9241 % (at most 2), 55.5 mV at g_slice[4].u_slice (604.956, 140.672)

  The worst points lie inside the slices, which take their supply from the top's M6 through their own M5 straps;
  the slice alone dropped 0.39% fed over all its straps. How the drop divides between the top's mesh, the M6 to
  M5 vias and the slices' grid was not analysed in this pass.

Power passed (each slice counted at the 75.99 mW of its own run).

Own checks
----------

``make own-checks`` on the same layout (3 minutes 47 seconds):

=====================  ==========================================================================================
Check                  Result
=====================  ==========================================================================================
own-flat-timing        pass: no violation inside the slices, across their boundaries or within the top, in both
                       modes at SS and FF (worst setup +13.9 ps inside a slice at SS, worst hold +9.6 ps inside a
                       slice and +18.5 ps across a boundary at FF); port paths, shown apart, read -16.9 ps setup at
                       SS and -12.0 ps hold at FF against the mean of all registers, slices included
own-clock-report       FAIL, 6 misses at FF: boundary skew 26.0 to 46.2 ps against 20 ps (the trunk leads the pins
                       by 68.5 to 88.7 ps where the slices' insertion delay is 116.6 ps); SS within its 50 ps
own-shift-sim          pass: 36 chains of the top and 4 of the slice shift 256 bits each
own-reset-x            pass: no control output unknown in 400 cycles after the resets, at both levels
own-cells              pass at both levels, final and ECO netlists
own-slvt               pass: 0.02% of the top's cells, 0.68% of the slice's
=====================  ==========================================================================================

Notes
-----

A report target called with four threads in place of the flow's eight rebuilt both levels from the floorplan,
because a stage's stamp holds the thread count. The rebuild with eight threads gave the slice's final DEF bit for
bit (sha256 6c0f53fa...), but the GDS writer stamps the time into the file, so the slice's GDS of its passing run
was put back before the top's GDS was merged, and the run above read that one. The GDS writer should write no
time, so that a rebuild gives the same bytes.
