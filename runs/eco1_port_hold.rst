ECO 1: input-port hold in the ECO session
=========================================

In release 1.1 the flow's ECO session read the ``eng_clk`` input ports' hold at FF about 10 ps looser than sign-off,
so that the first layout passed the flow's hold repair and failed sign-off's ``hold/func/FF`` by 2.6 ps on 68
``din_`` endpoints. Patch 0102 worked round it with a 12 ps allowance on the ports' minimum input delay, taken from
that one layout (run record *Release 1.1*). ECO 1 adds input registers behind ``desc_data[23:16]``, so before its
stage we looked for the cause (design review E3).

What was run
------------

All sessions timed release 1.1's final top (``6_final`` of the derivative's tree) at FF, 4 threads, one session at
a time, for the worst hold path from each ``eng_clk`` input port (``din_``, ``desc_``, ``dout_tready``,
``cmpl_ready``, ``scan_in[0..34]``) to each of its 643 endpoints, and compared them endpoint by endpoint with the
path split into its parts. Sign-off's own FF session was run again from its script and matched its recorded slacks to
0.01 ps on every endpoint. The flow's sessions read the final database and the flow's own extraction of it.

=====================================================  ======================  =============================
Session                                                Worst port hold at FF   Launch clock at the reference
=====================================================  ======================  =============================
Sign-off, func/FF                                      +9.8 ps                 337.1 ps
Sign-off's order on the flow's extraction              +9.4 ps                 335.9 ps
ECO session as released (SS and FF, constraints first) +34.8 ps                361.3 ps
The same with FF alone                                 -5.3 ps                 321.2 ps
ECO session, extraction read before the constraints    +9.4 ps                 335.9 ps
The same on sign-off's extraction                      +10.2 ps                337.6 ps
ECO session as released, no driving cell               +33.6 ps                349.0 ps
Sign-off, no driving cell                              +8.5 ps                 324.6 ps
=====================================================  ======================  =============================

Cause
-----

The port budgets count from the register whose clock arrival is nearest the mean of all registers, which the
constraints pick (``at_mean_arrival``) as they are read. The ECO session read its constraints before any
parasitics, so it picked that register on a clock tree without wires. On the routed top that register's clock
arrives 25.6 ps after the routed mean at FF (36.5 ps at SS), and every input port's hold read that much looser. At
``din_tdata[386]`` every other part of the path (driving cell 0.90 against 0.94 ps, wire, cells, capture clock,
library hold) agrees with sign-off to within 0.7 ps, and over all 643 endpoints the gap is one constant shift
(median +25.35 ps, 607 endpoints within 1 ps of it). The number of corners is not the cause: with FF alone the same
order picks another register, 14.6 ps early. The release record's one-corner figure agreed with sign-off only
because the flow's corner report reads the extraction before the constraints. The driving cell is not the cause
either: the two-corner session already uses FF's ``BUFx4`` at FF, and with the driving cell removed the gap stays
(+33.6 against +8.5 ps).

Fix
---

ECO 1's stage reads the released extraction before its constraints, and again once the clocks are propagated,
which is sign-off's order, and the ECO's final stage times its own extraction the same way. On the released
layout that session reads the worst port hold as +9.4 ps against sign-off's +9.8 ps, and the 20 endpoints
tightest at sign-off within 1.3 ps (0.5 ps on sign-off's extraction). The wider gaps left on the flow's extraction,
up to 14 ps, are on ``scan_in`` paths into the slices with over 120 ps of slack, and come from the two extractions:
OpenSTA on the flow's extraction shows the same gaps. No allowance is needed on this layout, and the ECO stage uses
none.

The same reference register also shifted the released ECO session's setup budgets at SS. By reading the scripts
(not measured), patch 0102's second repair counted from a routed reference, since its own ``at_mean_arrival`` ran
after the extraction, so its 12 ps allowance came on top of a correct reference. The released flow and the
derivative's patch stay as they are, so that releases 1.0 and 1.1 keep their bytes.
