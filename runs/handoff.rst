Hand-off views and their check
==============================

Run ``handoff_6deb42f``: ``make handoff``, ``make handoff-check`` and the self-tests at commit 6deb42f with the
hand-off scripts added, on the final databases of both levels (slice of 2026-12-25 22:14 UTC, top of 22:18 UTC).
These are the layouts of the record "Top: whole sign-off run on the final top": the GDS of both levels and the
slice's LEF and Liberty that sign-off read there have the same sha256 as the hand-off copies in the manifest.
``make handoff`` took 185 s from an empty hand-off folder, ``make handoff-check`` 579 s (12 sessions at 4 threads).

Port delays as numbers
----------------------

The project's constraints set every port delay against the register nearest the clock's mean arrival, so the
timer adds that register's clock arrival to each port path. With the 5% derates the arrival has two values. At SS
on the top, ``eng_clk`` reaches ``u_data_dist.g_tap[1].tap_q[433]`` at 479.2 ps early and 554.9 ps late, around
a mean of 517.1 ps. The hand-off constraints write these in, one file per mode and corner. An input's ``-max 444``
becomes 998.9 ps and its ``-min 0`` 479.2 ps, and an output's ``-max 444`` becomes -35.2 ps and its ``-min 0``
-554.9 ps. The register and its arrivals are listed in a comment of each file.

That was not enough for the outputs. Timed against a register pin, an output path gets back the pessimism of the
clock path that its own register shares with that register, which a number can't carry. Without it the top's
worst setup slack at SS read -2.1 ps in place of the flow's +7.9 ps (``din_tready``, 16.8 ps of credit). A
second session therefore times the numbers, and each output gets its own credit in a block at the end of the
file (up to 35.9 ps at SS, 48.6 ps at TT and 26.0 ps at FF on the top, up to 8.5 ps on the slice). A third
session times the finished files as the flow's final report does. In all 12 sessions (two levels, two modes,
three corners) every port came within 0.05 ps of its slack under the project's constraints, and check_setup
found nothing.

Plain timer check
-----------------

``make handoff-check`` reads each level's hand-off netlist, SPEF and constraints in OpenSTA (sta 3.1.0), with
the kit's own Liberty, the register files' and, at the top, the slice's hand-off Liberty, one session per mode
and corner. Every session read without an error or an unmatched object, and the only warnings were 30 from the
kit's Liberty (1212, timing groups on output pins). The 50 drivers of the top and 20 of the slice without
parasitics all drive nothing (such as unused carry outputs of adders and tie cells). In the functional mode check_setup found no
unconstrained endpoint, and the worst slacks agree with the flow's final report:

======  ============  ======================  ======================  ======================
Level   Corner        Final report (ps)       Hand-off in sta (ps)    Difference (ps)
======  ============  ======================  ======================  ======================
top     SS            setup 7.9, hold 31.4    setup 7.8, hold 31.4    0.1, 0.0
top     TT            setup 150.5, hold 16.3  setup 150.5, hold 16.7  0.0, 0.4
top     FF            setup 248.8, hold 8.3   setup 248.9, hold 8.3   0.1, 0.0
slice   SS            setup 24.1, hold 33.6   setup 25.1, hold 33.6   1.0, 0.0
slice   TT            setup 112.0, hold 19.4  setup 112.0, hold 19.4  0.0, 0.0
slice   FF            setup 158.5, hold 9.6   setup 158.5, hold 9.6   0.0, 0.0
======  ============  ======================  ======================  ======================

The check fails beyond 3 ps. Port by port the two timers agree within 0.9 ps on the slice, and on the top within
10.2 ps, on a few inputs of high fanout such as ``din_tkeep[15]`` (hold at TT). The same spread shows when sta
reads the project's own constraints (``desc_valid`` hold at SS: 182.7 ps in the flow's timer, 189.9 ps in sta
under the project's constraints, 188.9 ps under the hand-off ones), so it comes from the timers and is shown,
not judged. Unread inputs (the reserved bits) carry no slack in the flow's timer and are left out.

Two findings concern the integrator. In shift mode ``scan_en`` holds every clock gate open through its test
enable, and OpenSTA then passed no rising edge through the kit's ICG cells: 20,179 registers of the top went
untimed there, with 36,727 unconstrained endpoints. This run's check accepted that in shift mode. The section
*Shift mode in the plain timer* below gives the cause and the constraints that time every register. Second,
OpenSTA reads an output delay against a register pin more leniently than the flow's timer:
under the project's constraints sta gave most of the top's outputs about 52 ps more slack at SS than the flow's
timer (up to 75 ps on the scan outputs), and sign-off's own timing gave ``din_tready`` 75.8 ps of output setup
slack against the flow's 14.7 ps. The hand-off numbers follow the flow's timer, the stricter reading.

Shift mode in the plain timer
-----------------------------

Run ``handoff_shift``: ``make handoff``, ``make handoff-check``, ``make handoff-selftest`` and
``make handoff-compare-selftest`` on the working tree of commit 154fabb with the changes of this section, on the
1.0 layouts in ``build/flow`` (their GDS re-dated at 15:29 UTC, every other input as before). No layout stage was
started. On a machine shared with other builds, ``make handoff`` took 624 s and ``make handoff-check`` 501 s.

The cause is in the kit's clock gates. In every ``ICGx*`` cell of the nine ``asap7sc7p5t_SEQ`` Liberty files,
``GCLK`` has three arcs from ``CLK``. Two are conditional and carry only a falling edge, and the third has no
condition and carries both. In ``ICGx1_ASAP7_75t_R`` at SS (RVT):

::

        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
        cell_fall (delay_template_7x7) {
    ...
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
        cell_fall (delay_template_7x7) {
    ...
        timing_sense : positive_unate;
        cell_rise (delay_template_7x7) {

With ``SE`` at a constant 1 the first condition always holds, and OpenSTA then disables the arc without a
condition, as well as the second one. ``make handoff-gate-case`` shows it on one gate and two scan flops
(``tests/cases/handoff_gate.v``) at SS, with ``scan_en`` at 1 on the port:

::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 14.51:15.36
      v -> v 14.65:15.35
    ...
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 14.41:15.08
    gate-case: port rise -INF fall 5015.084473

Only the falling edge reaches the flop behind the gate, so as a rising-edge flop it is never clocked. With the
constant on the two flops' ``SE`` pins only, no arc is disabled and the flop's clock pin sees both edges
(``gate-case: pins rise 15.360578 fall 5015.345215``). With ``ENA`` at a constant 1 the gate would fail in the
same way. In the functional mode ``SE`` is 0 and ``ENA`` comes from logic, so neither condition is constant and
the plain arc stays. The flow's timer keeps the plain arc in both modes, so the project's constraints need no
change.

The fix is in the constraint generator. Where a case analysis on a port reaches a clock gate's ``SE`` at 1
through buffers and inverters of the hand-off netlist, the hand-off constraints set the constant on every other
pin it reaches and leave the gates' ``SE`` free. Each gate's ``SE`` gets a false path, and ``scan_en`` an input
delay of 0, because without an arrival OpenSTA lists the 1,102 pins as unconstrained endpoints even under the
false path. A logic gate on the way stops the generator, since the constant could pass it to a clock gate unseen.
At the top that is 24,236 pins at 1 (24,228 flops' ``SE`` and 8 slices' ``scan_en``) and 1,102 gates left out.
The slice has no clock gate, and its shift constraints came out byte for byte as before. In the third session,
which times the finished files in the flow's timer, every port came within 0.05 ps of the project's constraints
and the worst slacks were the same (at SS setup 313.733 ps and hold 26.176 ps under both).

The check now counts, in every session, the edge-triggered registers whose clock pin lacks a rising or a falling
arrival, and names the first 20. It fails on any such register, and on a log without the count. The allowance for
shift mode is gone, and worst slacks are compared in both modes.

======  ======  ================  ================  ===============  ===============  ===============
Mode    Corner  Registers timed,  Registers timed,  Setup/hold       Setup/hold       Flow session
                before            after             before (ps)      after (ps)       (ps)
======  ======  ================  ================  ===============  ===============  ===============
shift   SS      4,065 of 24,244   24,244 of 24,244  313.8 / 31.8     313.8 / 26.2     313.7 / 26.2
shift   TT      4,065 of 24,244   24,244 of 24,244  550.1 / 15.8     550.1 / 15.8     550.1 / 15.2
shift   FF      4,065 of 24,244   24,244 of 24,244  684.4 / 8.3      684.4 / 8.3      684.2 / 8.2
======  ======  ================  ================  ===============  ===============  ===============

These are the top's shift sessions, against the flow's session on the same database under the project's
constraints. At SS the old form read the worst hold 5.6 ps too high, since that path lies behind a gate. The 24,244
registers are the 24,236 flops and the 8 slice models. The other nine sessions pass too, with every register timed
(9,782 in the slice), and all 12 pass within the 3 ps tolerance. The before column is ``make handoff-check`` on
the old form, which this run's first ``make handoff`` wrote. Its top sessions ran with the new count already, and
its verdict stopped on the option that was removed, so the judge was run on those logs by hand.

``make handoff-selftest`` appends ``set_case_analysis 1 [get_ports scan_en]`` to the new top constraints at SS
(``tests/cases/handoff_scan_en_port.sdc``), which is the old form again, and the check fails on it:

::

    20179 of 24244 registers untimed (20179 behind a clock gate), such as
    u_data_collect.g_out_entry[0].entry[0]$_DFF_P_, u_data_collect.g_out_entry[0].entry[100]$_DFF_P_, ...
    check_setup: Warning: There are 36727 unconstrained endpoints, such as dout_tdata[0], ...

The abstract comparison for a derivative that must take the 1.0 block's place (``make handoff-compare-lanes4``)
reads two LEF files of one macro each and compares size, origin, every pin's direction, use and port shapes by
layer, and the blockage of every layer. ``make handoff-compare-selftest`` passes the 1.0 top against itself
(1,520 pins, blockage on 20 layers), fails on a copy with ``din_tdata[0]`` moved one M4 track (0.048 um) north
(``pin din_tdata[0]: port 1 differs on layer M4``), and fails with exit 2 on a missing file. The derivative's
abstracts do not exist yet, so ``make handoff-compare-lanes4`` was run only to see it fail for that reason.

Not run: sign-off, any other timer, and the derivative's comparison. Nothing times ``scan_en`` to the gates'
test enables in shift mode, as in the project's constraints.

Abstracts, GDS and register files
---------------------------------

The abstract check reads each LEF against its final DEF. The top's size is the die's box (665.226 x 415.8 um),
its blockage on M1 to M9 covers exactly the L, and the northeast notch (38,790 um2) is free. The 1,518 signal
pins all sit on outer edges, none on the notch's two edges. The slice is blocked on M1 to M5 only, since the top
routes over it on M6 and M7. The kit's technology LEF defines no overlap layer, so the L is given by the blockage
alone, and a placer that keeps macro boxes apart keeps the notch empty too.

The top's GDS has one top cell and the eight slices merged with their own layout. The only empty cells are the
register files, ``fakeregfile_128x64`` (64 placements) and ``fakeregfile_64x64`` (8), which the kit ships without
layout, and the integrator must merge them. Their timing view is typical only, so slack on paths to and from
them is an estimate: inside the slice, in the functional mode, the worst is 44.2 ps setup and 82.1 ps hold at SS,
275.5 and 40.8 ps at TT, 397.5 and 12.9 ps at FF. The manifest's header says so.

Self-tests and sign-off
-----------------------

``make handoff-selftest`` appends an output delay on ``dout_tvaild`` to the top's constraints at SS, and the
check fails on ``Warning 366 ... port 'dout_tvaild' not found``. It also reads an abstract of the top blocked
over its whole box, which fails on every layer (``blockage covers parts outside the die, such as the notch``).
``make cell-report-selftest`` fails on the off-list cells of the case netlist.

Sign-off's help offers no way to point a run at other files and has no views check of its own: a block's views
are judged in its macros and corners checks through the paths of the top's configuration. No sign-off run was
made for this record. Its whole run of the top read the same slice views and GDS files and passed macros (LEF,
Liberty and model of ``lze_slice``, no differences), corners, DRC and LVS.

Not checked: the files in the integrator's own tools and the top's Liberty model against flat timing. The kit has one set of RC rules, so one SPEF serves every corner.

Four-lane derivative
--------------------

``make handoff-lanes4`` wrote the derivative's hand-off files and manifest into
``build/lanes4/tree/build/handoff``, from the final layouts of release 1.1's clean run (commit 32b9565, with every
patch of ``eco/lanes4``), and ``make handoff-check-lanes4`` read them in the plain timer. Every session passed,
with every register timed in both modes:

=========  ======  ===========================  ===========================  ==================
Level      Mode    Setup / hold, SS (ps)        Setup / hold, FF (ps)        Registers timed
=========  ======  ===========================  ===========================  ==================
slice      func    25.8 / 32.4 (flow 25.7)      159.0 / 12.4 (flow 12.4)     10,800 of 10,800
slice      shift   7,235.2 / 32.4               7,348.0 / 12.4               10,800 of 10,800
top        func    12.9 / 30.3 (flow 12.8)      232.1 / 7.7 (flow 7.6)       24,270 of 24,270
top        shift   276.4 / 30.3                 536.4 / 7.7                  24,270 of 24,270
=========  ======  ===========================  ===========================  ==================

On the same clone's first top layout, before patch 0102, the check also passed all 12 sessions, and its FF
sessions read the hold miss that sign-off failed (-1.9 ps against the flow's -2.1 ps, run record *Release 1.1*).
The check then compared the plain timer with the flow and counted untimed registers, but did not judge slack, so a
miss that both timers saw passed it. It judges slack since (section Slack judged).

The top's shift constraints left the 1,102 clock gates' test enables out of the case analysis, as in the released
block. Up to three output ports of the top read 7.8 to 14.6 ps apart from the flow, the known difference between the
two timers on output delays; the worst slacks agree within the check's 3 ps.

``make handoff-compare-lanes4`` found the derivative's abstracts equal to the released ones: the slice with 646 pins
and blockage on 11 layers, the top with 1,520 pins and blockage on 20 layers, the same outline and notch. The
comparison was seen to fail on a copy of the released top with ``din_tdata[0]`` moved by one M4 track
(``make handoff-compare-selftest``).

Slack judged
------------

Since the derivative's first top layout passed the check with a hold miss, ``scripts/handoff/judge_timing.py`` now
also fails a session whose worst setup or hold slack is below 0, or that times no path. ``make handoff-selftest``
(run on the working tree of this change, on the release 1.0 layouts in ``build/flow``, with the hand-off files
and flow sessions already built) appends 48 ps of hold uncertainty on ``eng_clk`` to the top's functional
constraints at SS (``tests/cases/handoff_hold_uncertainty.sdc``): the session read hold -13.8 ps and the check
failed on it, as it must; the misspelt port, the ``scan_en`` case and the notch also failed as before. The new
judge, given the logs of the last sessions, passed all 12 of release 1.0's (``build/handoff_work/check``) and all
12 of the derivative's from release 1.1's clean run (the table above). No session was run again for this.
