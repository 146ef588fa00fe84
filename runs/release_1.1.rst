Release 1.1
===========

Release 1.1 is the four-lane derivative (``lze_slice_lanes4``, ``lze_top_lanes4``) at commit 32b9565, built from the
released sources and the patches of ``eco/lanes4``. Its run was made in a clean clone with an empty ``build/`` and
the locked limits beside it. Release 1.0 stays as released, and the same clone rebuilt it to its released bytes.
Both levels give SIGNOFF PASS in their whole runs with ``--record`` and in their release runs. The top's release run
was made in a later session on the same clone and layouts (section The top's release run).

::

    SIGNOFF PASS lze_slice_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lze_slice_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
    SIGNOFF PASS lze_top_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lze_top_lanes4: 30 passed; not applicable: frozen, antenna, rebuilt, faults                (--release)

How it ran
----------

The clone was made of 0385f6a, which holds patch ``0004-ring-current-words``, and ``make signoff
SIGNOFF_BUILDS=lanes4`` was started in it. Beside it, ``make check-release-1.0`` on the released levels, built in the
same clone, found all 8 files equal to the released bytes. The derivative's slice and top were laid out in 233 s and
774 s, and the slice's whole run with ``--record`` gave SIGNOFF PASS (699 s). Its release run then gave SIGNOFF PASS
with the record check comparing 21 of 21 figures (29 min, beside the top's first run).

The top's whole run on that layout failed one check::

    FAIL  slack        40 of 42 items passed, 2196 s
            fail hold/func/FF: -0.002591 ns (at least 0), din_tdata[33] to u_data_dist.input_data[33]$_DFF_P_/D; 68 of 53908 endpoints miss, by 0.09756 ns in all

The 68 endpoints are registers behind the ``eng_clk`` inputs (63 of ``din_tdata``, and ``din_tlast``,
``dout_tready``, ``desc_data``, ``desc_valid`` and one ``scan_in``). The flow's own report of the same layout, one
corner a session, read -2.1 ps at FF on the same kind of path, while the ECO stage's two-corner session, which
repairs hold, read +7.5 ps. The ECO's comment already noted that this session reads the port budgets some 18 ps
looser at SS. Patch ``0102-eco-port-hold`` repairs the inputs' hold a second time in the ECO, with their minimum
input delay raised by 12 ps and then set back, and the clone moved to 32b9565. make reran the top from its ECO
stage only (9 min), and the slice kept its bytes. The second repair added 929 hold buffers (11,082 in all), and the
one-corner reports then read +12.8 ps of setup at SS and +7.6 ps of hold at FF.

The top's whole run with ``--record`` on the layout of 32b9565 then gave SIGNOFF PASS (158 min). Its slack
check read::

    slack setup/func/SS 0.047347 ns (at least 0), g_slice[5].u_slice/done_bytes[7] to g_slice[5].u_channel.u_done_data.stage[0][7]$_DFF_P_/D
    slack hold/func/FF 0.007777 ns (at least 0), csr_wdata[0] to u_csr_cdc.hold_wdata[0]$_DFFE_PP_/D

Beside each of the top's two record runs a release run of the top was started with 4 cores. The first was stopped
when its record run failed, and the second after 31 minutes, since the two runs would not end within the session
together. In an earlier try on the layouts before patch 0004, a top release run beside the top's record run and
the slice's release run brought the machine's free memory down to 2.3 GB within ten minutes, and was stopped.

The own checks ran on the final layouts of 32b9565 (``make lanes4-own-checks``, 268 s) and passed:

==============================  =====================================================================
Check                           Result
==============================  =====================================================================
Flat timing, both modes         inside a slice +25.7 ps setup at SS and +12.4 ps hold at FF; across
                                the boundary +51.4 and +24.5 ps; top logic +73.8 and +10.1 ps
Clock report                    boundary skew -19.2 to +4.9 ps at SS (limit 50) and -7.8 to +2.9 ps
                                at FF (limit 20)
Shift simulation                256 bits through all 36 chains of the top and 4 of the slice
Reset                           no control output unknown 400 cycles after the resets
Cell list                       no off-list master in the synthesized, ECO and final netlists
SLVT share                      0.63% of the slice, 0.02% of the top
==============================  =====================================================================

Flat timing shows port slacks without judging them, since it times the ports against the mean of all registers.
There ``din_tready`` reads -22.8 ps of setup at SS, and sign-off, which times the ports by their budgets, passed
every port of the top.

Figures
-------

==================================  ======================  ======================
Figure                              ``lze_slice_lanes4``    ``lze_top_lanes4``
==================================  ======================  ======================
Setup slack, worst mode and corner  +35.3 ps (SS)           +47.3 ps (SS)
Hold slack, worst mode and corner   +12.2 ps (FF)           +7.8 ps (FF)
Compression, lowest class           3.892 bytes/cycle       30.173 bytes/cycle
Compression, workload mean          3.901                   30.313
Decompression                       7.877                   61.692
Power (TT, workload)                80.3 mW                 672.0 mW
Static IR drop                      0.35% VDD, 0.40% VSS    1.31% VDD, 1.40% VSS
Synthesized and placed cells        61,519 and 70,312       47,486 and 80,290
Coverage, lines and branches        99.7% and 99.1%         99.4% and 98.4%
Mutants, all and control            28 of 30, 17 of 20      26 of 30, 18 of 20
==================================  ======================  ======================

The figures are in ``runs/signoff.csv``, which the record runs wrote. Power and IR drop rest on the register files'
stated power and their typical-only timing views, so they are estimates, and so is slack on paths through them.

Hand-off
--------

``make handoff-lanes4`` wrote the 26 hand-off files of both levels and their manifest on the final layouts.
``make handoff-check-lanes4`` passed all 12 sessions with every register timed (top 24,270 and slice 10,800 in
each mode), and ``make handoff-compare-lanes4`` found both abstracts equal to release 1.0's (slice 646 pins, top
1,520 pins, outline and blockages). ``make cell-report-lanes4`` found no off-list cell in any netlist of either
level (the derivative's *Cell report*).

======  ======  ==============================  ==============================
Level   Corner  Final report (setup, hold, ps)  Hand-off in sta (setup, hold)
======  ======  ==============================  ==============================
top     SS      12.8, 30.2                      12.9, 30.3
top     TT      149.6, 15.4                     149.9, 16.0
top     FF      231.9, 7.6                      232.1, 7.7
slice   SS      25.7, 32.5                      25.8, 32.4
slice   TT      123.1, 20.7                     123.1, 20.7
slice   FF      159.0, 12.4                     159.0, 12.4
======  ======  ==============================  ==============================

The top's release run
---------------------

``signoff run signoff/lze_top_lanes4.toml --release --out build/signoff/lze_top_lanes4.release`` ran alone in the
same clone, moved to 725a1c7 (commits after 32b9565 change only documents and run records, and ``runs/signoff.csv``
equalled the record runs' output), on the layouts of 32b9565 that the record runs had judged (top GDS sha256
3f06c5c6...). It gave SIGNOFF PASS with 30 checks in 171 min, the record check comparing 21 of 21 figures::

    PASS  record       21 of 21 items passed, 0 s
    slack setup/func/SS 0.047347 ns (at least 0), g_slice[5].u_slice/done_bytes[7] to g_slice[5].u_channel.u_done_data.stage[0][7]$_DFF_P_/D
    slack output_setup/func/SS 0.063422 ns (at least 0), g_slice[4].u_channel.u_up_control.stage[3][2]$_DFF_P_/QN to din_tready
    mutants all 86.667 % (at least 85), 26 of 30 caught
    mutants control 90 % (at least 70), 18 of 20 caught
    figures: ... power_mw=672.01 ... setup_slack_ns=0.047347 hold_slack_ns=0.007777 ... compress_bytes_per_lane_cycle=0.94291
    SIGNOFF PASS lze_top_lanes4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutant draw and its six survivors are those of the record run (bench document *Testbenches*, section Four-lane
derivative). In the same clone, ``sha256sum --check`` of ``runs/release_1.1.sha256`` (``make check-release-1.1``)
found the eight files of both derivative levels equal to the bytes listed there, and ``runs/release_1.0.sha256``
still found release 1.0's eight files equal.

A second clean clone, of a8c8628, built only the derivative's levels (``make lanes4-gds-lze_slice
lanes4-gds-lze_top``, 1,335 s at the flow's 8 threads), and ``make check-release-1.1`` there found all eight files
equal to the listed bytes, so the release rebuilds byte for byte. CI (``.ci/run`` with an empty HOME) on a clean
clone of the same commit: 14 passed, 0 failed, 19.8 min.

Commits a0d595f and b26a4e8 changed comments in the top's flow files and the layout tool's settings (citations by
title), which reran the top's layout stages of both blocks. On b26a4e8 the release clone rebuilt release 1.0's top
(969 s) and the second clone the derivative's (959 s); ``make check-release-1.0`` and ``make check-release-1.1``
then found all eight files of each release equal to the listed bytes.

Open
----

Nothing is on the pending lists. The DRC deck saw a fraction of the top's windows, as in every run, and the register
files have no layout. Patch 0102's 12 ps allowance on the input ports' hold was taken from this layout; another layout
of the derivative can need another figure, which sign-off's hold check would show.
