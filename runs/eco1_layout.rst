ECO 1: the layout stage
=======================

ECO 1's layout is one scripted stage on release 1.1's final top (``make eco1-layout``, specification section ECO 1
stage). The trials below ran in the working build, 8 threads, on the released ``6_final`` rebuilt to its listed
bytes (``make check-release-1.1`` found 8 of 8 files equal first).

The netlist change
------------------

``scripts/eco/cone_patch.py`` compares the cones of the released and the new synthesis by simulation values. With
only the ``ID`` version changed, a first structural comparison flagged 5,161 of 52,624 cone ends, because synthesis
maps unchanged logic differently after any change. By values it flagged the 2 ends that changed (two bits of the
register crossing's read data), and the stage added 11 cells, removed 8 and routed 40 nets again, with no released
cell moved or resized.

===============================================  =========  ============  ==========  ============  =============
RTL                                              Cone ends  New           Gates       Nets reused   Pins rewired
                                                 changed    registers     copied
===============================================  =========  ============  ==========  ============  =============
``ID`` version only (trial)                      2          0             10          14            2
Cut at the merge (first RTL)                     472        189           1,014       190           94
Cut in the assemblers, entry bits shifted        5,343      305           7,164       3,983         4,733
Cut in the assemblers, cut bit above the rest    762        305           1,411       380           152
One count a slice, cut ends in the end register  588        248           1,141       330           92
===============================================  =========  ============  ==========  ============  =============

The third row put the new cut bit among the conveyor's fields, so every data bit of every conveyor stage and output
queue entry took a new register name, and the comparison, which pairs registers by name, saw 2,570 changed entry
registers and 512 changed ``dout_tdata`` bits. With the cut bit above the released bits, they keep their names. The
assemblers also keep the released decision of taking a word and the byte enables (specification, What the top
does), so none of their 1,024 buffer flops or 128 clock gates changes.

First trials of the stage
-------------------------

The first trial on the merge-side RTL stopped before placement: no released flop near the CSR's new enable register
could share its leaf and chain, because the hold buffers on the released chains hid each flop's successor. The stage
now follows a chain through hold buffers that serve only the shift path, and places each new register beside the
released flop whose leaf it takes. The scan_en leaf nets are held against repair, so a new SE pin joins one with
the hold lifted for that moment.

On the assembler-side RTL the placed design first read -28,342 ps at SS. The new cells' inputs had joined released
nets at their roots, such as the registered reset, which then drove 49 pins across the die. Joining each input to
the copy of its net behind the released repair buffers that is nearest the cell, and chaining new registers that
stand near each other behind one released flop, up to four on a clock leaf, brought the placed figure to -2,279 ps
and the hold buffers of the repair from 147 to 39. The first full stage then routed with no violation:

============================  ==========================================================
Figure                        Trial on the assembler-side RTL (cut bit above the rest)
============================  ==========================================================
Cells added, removed          2,043, 372
Hold buffers added            39
Nets routed again             3,089
Global route overflow         25 (562 before the router's own passes)
Router violations             0
Legalization of new cells     3.3 um at the median, 26.2 um at the 90th percentile
Setup, hold (flow, extracted) -308.8 ps, -18.3 ps
============================  ==========================================================

The setup misses sat on new logic: the assembler's compare of its limit and beat number into the discard flag
(-308.8 ps), the released reset tree into a new assembler gate of drive 1 that drove 27 fF (-307.2 ps), and the
dispatch's head operation, whose queue bit had moved to another index (-293.3 ps). The hold misses were the flow's
own paths from the freed ``scan_en`` port, which sign-off holds constant in both modes.

The leaner RTL
--------------

Three changes then shortened the change and its paths (specification, section What the top does). Each assembler
keeps one count of the beats left instead of a limit and a beat number; the cut ends join the collection's released
end register, so the completion queue's order queue keeps its released logic; and the descriptor registers' new
bits stand above the released ones, which had moved the operation bit and renamed it. The cut beat's acceptance is
registered before its slice is decoded, and the completion patch moved to the port register, off the paths from
``dout_tready`` and the order read. The stage's repair rounds on the extracted wires then ran:

=====================================  ================  ================  =====================
After                                  Setup (SS)        Hold (FF)         Pins over slew limit
=====================================  ================  ================  =====================
Repair before the route (estimates)    -290.1 ps         +7.3 ps
Route                                  -310.3 ps         -2.0 ps           261
First repair round on extraction       -138.5 ps         +4.2 ps           1
Second repair round                    -136.4 ps         +4.9 ps           0
=====================================  ================  ================  =====================

The figures are the flow's two-corner session on its own extraction. The stage added 1,841 cells and removed 249,
with 58 hold buffers, routed 3,142 nets again, and left no router violation (16 min, 8 threads). The top has 81,882
cells against release 1.1's 80,290.

The setup misses are on new logic whose cells the legalizer spread over the free sites: from ``dout_tready`` (444 ps
of input budget) through the cut ends into the collection's end register, from the order read into the completion
patch, and inside the assemblers into the count of beats left. The new cells sit 2.7 um from their targets at the
median and 28 um at the 90th percentile, and the worst paths cross the channel on wires that repair had to buffer
(``load_slew`` buffers on 25 fF). None of these paths was near the clock in synthesis (worst +8 ps, on a released
path). Still open: placing the new cells of a path near each other rather than at the mean of their connections,
and further registers on the ``dout_tready`` and order paths. The layout is not signed off.

Sign-off's first look and the own checks
----------------------------------------

Sign-off's ``frozen`` and ``equiv`` checks (``signoff run signoff/lze_top_lanes4_eco1.toml --only
frozen,slack,equiv``) on that layout failed::

    FAIL  equiv        5 of 6 items passed, 278 s
            fail registers: 25 of 24515 registers' next states differ from the synthesised netlist:
            u_cmpl_queue.out_cut, u_csr.limit_enable_q, u_csr_cdc.hold_rdata[1], ... and 20 more
    FAIL  frozen       4 of 5 items passed, 397 s
            fail placement: 5 changes: _063051_ (was 278.154 87.75 MX, is 278.1 87.75 MX), ...

The 25 registers sat mostly in slice 7's assembler. Simulating the routed layout's netlist beside the two
syntheses showed the cause: the netlist change reused released nets that still had their synthesis name and
driver, but release 1.1's layout repair had rebuilt some of those cones, and net ``_028649_`` no longer carried the
values of the synthesis's ``_028649_``. The comparison now also simulates the routed layout and reuses a net only
where the layout gives it the synthesis's values. The five moved cells shifted by one or two sites after the first
legalization: repair moved them while they were only held ``dont_touch``. The released cells now stay locked from
the start of each repair until its legalization.

Its ``slack`` check on the same layout (2,278 s) passed 41 of 42 items, hold in both modes at every corner among
them, so the new input registers behind ``desc_data[23:16]`` meet hold as sign-off reads it (design review E3).
It failed setup at SS as the flow did::

    FAIL  slack        41 of 42 items passed, 2278 s
            fail setup/func/SS: -0.13344 ns (at least 0), dout_tready to u_data_collect.tlast_slice_q[0]$_DFF_P_/D;
            56 of 54416 endpoints miss, by 3.543 ns in all
    figures: period_ns=1.111 setup_slack_ns=-0.13344 hold_slack_ns=0.004697

The own checks of the ECO's top beside release 1.1's slices (``make eco1-own-checks``) on that layout passed the
clock report, the shift simulation through all 36 chains (the top's ``eng_clk`` chains 32 to 34 of 8,103, 8,106
and 8,273 flops, against 8,076 or 8,077 in release 1.1), the reset check, the cell list and the SLVT share (0.06% of
the top's final netlist). Flat timing failed as the flow's own figures did: setup at SS -136.4 ps inside the top
and -137.0 ps from the ports, 66 endpoints.

The layout after those fixes
----------------------------

With the reuse checked against the routed layout (21 released nets were refused, whose values had changed there)
and the released cells locked through each repair, the netlist change is 598 cone ends, 253 new registers, 1,154
copied gates, 316 reused nets and 92 rewired pins. The stage then gave:

=====================================  ================  ================  =====================
After                                  Setup (SS)        Hold (FF)         Pins over slew limit
=====================================  ================  ================  =====================
Repair before the route (estimates)    -290.7 ps         +7.3 ps
Route                                  -312.1 ps         -0.8 ps           257
First repair round on extraction       -146.5 ps         -10.1 ps          6
Second repair round                    -147.7 ps         +4.4 ps           3
=====================================  ================  ================  =====================

It added 1,908 cells and removed 249, with 103 hold buffers, routed 3,233 nets again with no router violation, and
leaves the top at 81,949 cells.

Sign-off's ``equiv`` on that layout (``--only frozen,equiv``) still finds 9 registers whose next states differ from
the new synthesis::

    FAIL  equiv        5 of 6 items passed, 286 s
            fail registers: 9 of 24515 registers' next states differ from the synthesised netlist:
            u_csr.limit_enable_q, u_csr_cdc.hold_rdata[1], u_data_collect.g_slice[0].u_assembler.closed[0], ...

The rebuilt-cone fix brought it from 25 to 9. The remaining 9 agree with the new synthesis on all 8,192 simulated
patterns, so they differ only where a rare combination holds, such as a ``CTRL`` write, which needs the access, the
write and one address together. The reuse of a net by equal values is therefore not safe enough: a reused net or an
unchanged cone end can differ from the synthesis outside the patterns. The next step is to prove each reuse and each
end judged unchanged (a SAT check of the two cones over the same inputs) before the stage uses it. This session did
not make it, and the layout is not used for sign-off.

On the top with 11.934 um channels
----------------------------------

The four-lane top was laid out again on channels of 11.934 um (run record *Top: channels under 12 um*), so the
stage now starts from that final database: setup +19.5 ps at SS and hold +3.6 ps in the stage's own session.

The netlist change now proves what it used to take from equal values. Each cone end that the values call unchanged
is proved equal, in the routed layout and in the new synthesis, over the registers, ports and block pins that both
share, and so is each released net before it is reused. Then the finished change is proved once more end by end. An
undecided proof counts as a difference, and a failed final proof stops the stage. On ECO 1 the proofs refuted 2 ends
that the values had called unchanged (``u_csr_cdc.hold_rdata[1]`` and slice 7's assembler ``last1``) and refused 11
reuses, and all 347 final proofs passed (105 s on one core, 5,959 solver calls). Its self-test cases in
``tests/cases/cone_patch`` hold a cone that differs only where 24 registers take one value each: the value-only
script took it as unchanged, and the proving one changes it.

Sign-off's ``frozen`` and ``equiv`` checks on the first stage layout on the new top, with the RTL of the last
section, pass::

    PASS  equiv        6 of 6 items passed, 129 s
    PASS  frozen       5 of 5 items passed, 441 s
            note: placement: frozen.except allows 273 changes

Setup still missed (``eco1_9c09423`` below). The worst paths ran from ``dout_tready`` through the choice between an
uncut and a cut end, whose gates stood in four different channels, and the tool's setup repair stopped after 21
resizes at its default area trade with 171 ends short (RSZ-9933). Three changes followed. The ECO's repair may now
spend area for slack (``tools/eco_repair.tcl``). In the RTL, a cut end goes first and an uncut end accepted in its
cycle is held for one cycle, so ``dout_tready`` no longer reaches the choice (``eco1_7be783f``), and then the wait
flags and records from every column are registered as ready flags before the choice (``eco1_1788489``). A gate with
only new or wide nets is placed by nets of any fanout, which the second RTL needed.

A trial that placed the new gates again with nets weighted by their slack on placement estimates was worse (-2,036
ps after repair, on a path from the reset tree into the new completion flags) and was dropped: before repair every
long new net looks critical, and the reset tree's nets pulled the gates across the die.

==========================  ==================  ==================  ==================  ==================
Stage figure                ``eco1_9c09423``    ``eco1_7be783f``    ``eco1_1788489``         ``eco1_156148e``
==========================  ==================  ==================  ==================  ==================
Repair before the route     -343.1 ps           -147.4 ps           -22.7 ps            -15.4 ps
Route (extracted)           -439.9 ps           -74.6 ps            -216.0 ps           -141.3 ps
Final, setup and hold       -192.8, +7.1 ps     -21.0, +5.0 ps      -50.0, +7.1 ps      -23.9, +7.1 ps
Cells added and removed     1,776 and 273       2,516 and 270       2,312 and 276       2,434 and 276
Hold buffers                41                  40                  38                  38
==========================  ==================  ==================  ==================  ==================

On ``eco1_1788489`` the last misses were in the completion queue: from ``cmpl_ready`` into the port register's patched
bits (-50.0 ps), whose new gate stood some 250 um from the register at the mean of its inputs, and from the order
read into ``out_valid_q`` (-40.1 ps), a released path that the new loads on the record flags slowed. The net into a
rewired released pin now pulls its gate eight times as hard as any other connection (``eco1_156148e``).

On ``eco1_156148e`` the stage added 2,434 cells and removed 276, routed 3,922 nets again with no router violation,
and left the top at 80,158 cells. Sign-off's ``frozen`` and ``equiv`` pass on it too (86 s and 315 s, 276 removed
cells in the frozen table), and so does the floorplan check of its final top (channels of 11.934 um, no signal
above M7). Setup still misses at SS on five ends::

    u_cmpl_queue.order_rd[2] to u_cmpl_queue.out_valid_q                -23.9 ps   released path, new loads
    cmpl_ready to u_cmpl_queue.port_record[4] and [3]                   -10.7 ps, -5.5 ps
    u_csr.slice_enable_q[3] to u_data_dist.route[11][2] and [12][2]     -6.9 ps, -5.2 ps   released paths

The order path is released logic that the stage may not touch: the new read of the cut flags by the order's head
loads its nets. A trial RTL that kept each slice's cut flag until its record left the staging register, and read
it there by the staging register's slice instead of by the order's head, was worse before the route (-190.5 ps, now
from ``cmpl_ready`` into the port register and the flags, and from ``dout_tready``) and was dropped; its bench was
not finished.
Sign-off's ``slack`` check on it (``--only slack``, 2,260 s) passes 41 of its 42 items, hold in both modes at every
corner among them (worst +6.6 ps), and fails setup at SS on 3 ends::

    FAIL  slack        41 of 42 items passed, 2260 s
            fail setup/func/SS: -0.019009 ns (at least 0), u_cmpl_queue.order_rd[2]$_DFFE_PP_/QN to
            u_cmpl_queue.out_valid_q$_DFFE_PP_/D; 3 of 54434 endpoints miss, by 0.02581 ns in all

Its whole run has not been made, and the layout is not signed off.

The sign-off bench's runs never hold an uncut end (the held branch of ``tlast_slice_q`` is among the uncovered
branches, at 98.386% in all), while the top unit bench holds one one to three times in each of its three seeds and
passes. Coverage is 99.381% of lines, and mutants 26 of 30 and 18 of 20 on the RTL of ``eco1_1788489``.

Port buffers and the released order path
----------------------------------------

The stage's layout on the four-lane top of 6d72359 (``eco1_6d72359``) failed two items of sign-off::

    electrical:port_buffers: 1 ports meet logic with no buffer or pad between: csr_wdata[1]
    slack:setup/func/SS: -0.02513 ns (at least 0), u_cmpl_queue.order_rd[0]$_DFFE_PP_/QN to
        u_cmpl_queue.out_valid_q$_DFFE_PP_/D; 1 of 54434 endpoints miss, by 0.02513 ns in all

These trials ran on a new build of the four-lane top from the committed sources, whose final figures equal those
of run ``lanes4_6d72359`` (81,654 cells, flow setup +13.0 ps, hold +7.6 ps), and reproduced that stage's -30.1 ps.

Ports. The four-lane top leaves ``csr_wdata[1]`` and ``desc_data[23:16]`` unread, so its flow gave them no port
buffer, and the netlist change connected its new gates to those ports directly. The stage now gives each such port
a buffer of the port buffers' cell at the port, moves new loads of a port that has a released buffer behind that
buffer, and stops if any port still meets a new cell other than a buffer. With the buffering call taken out of a
scratch copy of the stage, the stage stopped as it must::

    eco1: ports meet new cells with no buffer between: csr_wdata[1] (eco1_071491/B1), desc_data[16] (eco1_067386/B1),
    ... desc_data[23] (eco1_067394/B1)

Setup. The missing path runs through released cells only. Timed in the stage's session on the released top and on
the ECO's, it had +26.7 ps on the released top and -30.1 ps after the stage: repair had split three of its nets
(``_051537_``, ``_051575_`` and ``rebuffer26415`` outputs) to reach new loads of the cut logic, and put the released
loads behind its buffers (``rebuffer45402``, ``rebuffer45532``, ``rebuffer45800``), about 25 ps each. The stage now
reads the setup slack of each released net's driver before the change (0.3 s for 82,611 nets), gives the new loads
of each net under 40 ps one buffer at the driver, and holds those nets against repair as it holds the released
cells.

==========================================  ================  ====================  =======================
Stage figure                                ``eco1_6d72359``  ``eco1_all_44ffe10``  ``eco1_44ffe10``
==========================================  ================  ====================  =======================
Released nets given a buffer at the driver  none              609 (all)             26 (of 256 under 40 ps)
Repair before the route                     -40.4 ps          -127.3 ps             +4.1 ps
Final, setup and hold (flow, extracted)     -30.1, +6.4 ps    not routed            -0.7, +7.0 ps
Cells added and removed                     2,329 and 271                           2,205 and 271
Hold buffers                                35                                      26
==========================================  ================  ====================  =======================

The trial that buffered every released net's new loads was stopped after repair: its buffers stood at drivers far
from the new loads, and the new path from ``u_cmpl_queue.out_slice[1]`` into the port record read -127.3 ps behind a
released buffer of drive 2 on 16.8 fF. In ``eco1_44ffe10`` the 26 buffers stand 0.4 to 2.2 um from their drivers,
the worst path is the same released order path at -0.7 ps (launch clock 6.3 ps later than on the released top, as
new registers load its leaves, and 0.7 to 0.8 fF more on four of its nets), and the router left no violation.
The frozen table is unchanged (271 removed cells), and the floorplan check of the final top passes (channels of
11.934 um, no signal above M7).

Sign-off's slack and electrical checks alone on that layout (``--only slack,electrical``, 1,460 s) pass::

    PASS  electrical   13 of 13 items passed, 1457 s
    PASS  slack        42 of 42 items passed, 1460 s
    figures: period_ns=1.111 setup_slack_ns=0.002719 hold_slack_ns=0.007179

Its whole run with ``--record`` (``signoff run signoff/lze_top_lanes4_eco1.toml --record``, 7,314 s beside the
project's own checks) gives::

    PASS  slack        42 of 42 items passed, 3668 s
    PASS  electrical   13 of 13 items passed, 3659 s
    PASS  ir           2 of 2 items passed, 6518 s
    PASS  routing      6 of 6 items passed, 7314 s
    figures: ... synth_cells=48702 ... cell_area_um2=14919 ... power_mw=672.11 period_ns=1.111
             setup_slack_ns=0.002719 hold_slack_ns=0.007179 ...
    SIGNOFF PASS lze_top_lanes4_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

IR drop is 1.32% on VDD and on VSS, coverage 99.381% of lines and 98.386% of branches, and mutants 26 of 30 (all)
and 17 of 20 (control) caught. The own checks of the ECO's top (``make eco1-own-checks``) pass the clock report,
the shift simulation through all 36 chains, the reset check, the cell list and the SLVT share (0.04%), and fail flat
timing on the same released path that the stage's session reads::

    func   SS     setup  top          -0.7          1  u_cmpl_queue.order_rd[0]$_DFFE_PP_/QN -> u_cmpl_queue.out_valid_q$_DFFE_PP_/D
    FAIL flat timing: 1 misses

That path stays a miss of the own checks, at -0.7 ps in the layout tool's timer against +2.7 ps in sign-off's.

