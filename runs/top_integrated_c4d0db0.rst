Top on the new slice, with the scan_en and trunk fixes (c4d0db0)
================================================================

The top was laid out again at commit c4d0db0: the slice of the packer fix (signed off, run record *Slice sign-off
on the parse fix*), the register crossing fix of design review S6 in the top's RTL, the ECO that rebuilds the scan_en
tree on the placed flops (run record *Top: slew on the scan-enable tree*) and the new stage that sets the trunk's
delays on the routed wires (run record *Top: clock at the slice boundary*). The grid and bumps were those of the
last whole run, so the IR drop of that run still stands (7.58% VDD, 7.92% VSS) and was not run again.

Sign-off ran only the checks that these changes move (``--only slack,clocks,electrical,parasitics,corners``), and
the project's own checks ran whole (``make own-checks``, 4 minutes). The four timing checks passed after 29
minutes; the ``clocks`` check had not ended after 70 minutes and was stopped, so it has no verdict on this layout
(it passed on the last whole run and, for the new trunk, in the run record *Top: clock at the slice boundary*). The whole sign-off run of this layout, with
its DRC, LVS, IR drop, equivalence and function checks, was not made.

::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed

===============================  ========================  ========================
Figure                           Last whole run (0a9fcd8)  c4d0db0
===============================  ========================  ========================
Sign-off setup, worst (SS)       +11.2 ps                  +49.9 ps
Sign-off hold, worst (FF)        +6.3 ps                   +7.7 ps
Slew failures at SS              17 SE pins (0.3354 ns)    none
Boundary skew at FF, own report  26.0 to 46.2 ps           -5.4 to +2.7 ps
Hold buffers                     21,300                    8,497
Placed cells                     89,849                    76,676
Utilization of the free rows     65.85%                    65.46%
Flow SS / TT / FF setup          +7.9 / +150.5 / +248.8    +30.7 / +219.5 / +282.0
Flow FF hold                     +8.3 ps                   +7.6 ps
eng_clk insertion SS / TT / FF   517.1 / 386.9 / 313.2     585.8 / 436.2 / 350.8 ps
===============================  ========================  ========================

All own checks passed: flat timing inside, across and within the top in both modes at SS and FF; the clock report
(boundary skew inside 20 ps at FF and 50 ps at SS for all eight slices); the shift simulation through all 36 top
chains and 4 slice chains; no unknown control output after reset; no off-list cell; SLVT 0.70% of the slice and
0.02% of the top. The insertion delay grew by about 70 ps at SS, since the trunk now has a buffer in every long
hop and its root and taps are set on the extracted wires.
