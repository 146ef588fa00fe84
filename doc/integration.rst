Naxos-LZE integration notes
===========================

Naxos-LZE reaches the chip as one hard block, ``lze_top``. It is an L-shaped macro that holds the eight
``lze_slice`` partitions and the top's own logic in one layout, with its pins on the west and south edges and its
supply on M9. This note gives the chip team what it needs to place, power, clock, reset and test the block. What the
block does at its ports and registers is in the interface document (Naxos-LZE interface), and its inside in the
specification (Naxos-LZE specification).

The block is not signed off. The slice passes sign-off on its own, and the top misses the static IR drop and the slew
of 17 scan-enable pins (see What was checked). The figures below come from the last recorded run of each level, named
by its row in the run table. Figures that will move with the next layout, the IR drop and the clock insertion delay
above all, are those of these runs.

=====================  =============  ===========================  ===============================================
Run                    Level          Layout                       Run record
=====================  =============  ===========================  ===============================================
``top_0a9fcd8``        ``lze_top``    RTL 4ada518, flow d834d36    Top: whole sign-off run on the final top
``slice_scan_mean``    ``lze_slice``  RTL 64d811d, flow 376aa43    Slice sign-off runs at three lanes: a scan_en
                                                                   tree that the timer could not see, section
                                                                   Fourth run: SIGNOFF PASS on the rebuilt slice
=====================  =============  ===========================  ===============================================

Where a run record does not give a figure, it was read from that run's final DEF, its timing views or its sign-off
reports, as each section says.

Outline
-------

The top is a 665.226 by 415.800 um box (ratio 1.600) with its northeast corner cut away for the memory controller's
PHY control macro. The notch starts at x = 432.378 um and y = 249.210 um and runs to the east and north edges, so it
is 232.848 by 166.590 um (35.0% of the width, 40.1% of the height). The L covers 237,811 um2. Its corners, in um:

::

    (0, 0)  (0, 415.800)  (432.378, 415.800)  (432.378, 249.210)  (665.226, 249.210)  (665.226, 0)

Nothing of the block lies in the notch. The abstract blocks every layer from M1 to the pad layer over the whole L,
so the chip routes nothing across the block, and the notch is free for the PHY macro.

Inside, five slices stand in a lower row and three in an upper row, mirrored so that every slice's pins face the one
horizontal channel between the rows. The channels are 12.042 um wide, the west spine 24.948 um and the south strip
53.190 um.

=========  =====  ====================================  ==============  ===========
Slices     Row    Origin x (um)                         Origin y (um)   Orientation
=========  =====  ====================================  ==============  ===========
0 to 4     lower  24.948 + 130.356 s                    53.190          N
5 to 7     upper  24.948 + 130.356 (s - 5)              240.192         FS
=========  =====  ====================================  ==============  ===========

The slice is a 118.314 by 174.960 um rectangle (aspect 1.479). It is only ever placed inside the top, and its views
come with the hand-off for hierarchical checks.

Pins
----

All signal pins of the top sit on two edges. The streams, descriptors and completions are on the west edge, on M4,
and the register port, clocks, resets and scan pins on the south edge, on M5. Both edges use a pitch of 0.096 um,
and bit 0 of every bus is at the south or west end of its run.

=========  =====  =====  ====================================================================================
Edge       Layer  Pins   Order, with the pin centres in um
=========  =====  =====  ====================================================================================
West       M4     1,362  From y = 168.780 northwards: ``din_tdata`` (to 217.836), ``din_tkeep``, ``din_tlast``,
                         ``din_tready``, ``din_tvalid``, ``desc_data`` (224.364 to 236.556), ``desc_ready``,
                         ``desc_valid``, ``cmpl_ready``, ``dout_tready``, ``cmpl_data`` (237.036 to 243.084),
                         ``cmpl_valid``, ``dout_tdata`` (243.276 to 292.332), ``dout_tid``, ``dout_tkeep``,
                         ``dout_tlast``, ``dout_tvalid`` (299.436)
South      M5     156    From x = 264.732 eastwards: ``csr_ack``, ``csr_addr``, ``csr_rdata``, ``csr_req``,
                         ``csr_wdata``, ``csr_we``, ``reg_clk`` (272.316), ``reg_rst_n``, ``scan_en``,
                         ``scan_in`` (272.604 to 275.964), ``scan_out`` (276.060 to 279.420), ``eng_rst_n``,
                         ``eng_clk`` (279.612)
=========  =====  =====  ====================================================================================

The west pins are centred on the channel, where the data enters and leaves the slices. ``eng_clk`` sits under the
vertical channel between slices 1 and 2, so that the clock trunk starts near the middle of the block. ``VDD`` and
``VSS`` are on M9 (see Power).

The slice has all its signal pins on its north edge on M3, at a pitch of 0.108 um, from ``scan_en`` at x = 28.269 um
to ``done_valid`` at x = 97.713 um, with ``eng_clk`` at 59.157 um. Its supply pins are its M5 straps (39 for each
rail, 0.12 um wide, the full height of the slice).

Layers
------

==============  ==============  ============  ==============================================================
Level           Signals         Clock tree    Supply
==============  ==============  ============  ==============================================================
``lze_slice``   M2 to M5        M4 and M5     M1 and M2 rails, M5 straps, which are the supply pins
``lze_top``     M2 to M7        M4 to M7      M1 and M2 rails, M5 straps in the channels, an M6 to M9 mesh
==============  ==============  ============  ==============================================================

M8 and M9 carry only power. The top's signals cross the slices on M6 and M7. In run ``top_0a9fcd8`` sign-off found no
signal wire above M7, and 47% of the top's 1.815 m of signal wire lay on M6 and M7.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The kit's corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The supply pins are the top's M9 straps, 31 for each rail, 1.6 um wide and 21.6 um apart, with each
``VSS`` strap 2.6 um west of its ``VDD`` strap. East of x = 432 um the straps end below the notch.

Bumps
~~~~~

The IR-drop analysis feeds the grid at bumps on a square grid of 43.2 um for each rail, every second strap of the
rail. The chip's bump map must feed the block at least this well, because the drop below was measured with it.

======  =====  ==============================================  ===========================================
Rail    Bumps  Columns, x in um                                Rows, y in um
======  =====  ==============================================  ===========================================
VDD     126    16, from 7.14 to 655.14                         9, from 21.6 to 367.2 (6 east of the notch
                                                               edge, up to 237.6)
VSS     120    15, from 26.14 to 630.94 (19.0 um east of VDD)  the same rows
======  =====  ==============================================  ===========================================

Each bump is modelled as a 16 um pad, five feed points along its strap.

Supply current
~~~~~~~~~~~~~~

Sign-off computed the power of run ``top_0a9fcd8`` at TT from the activity of the top bench's ``workload`` run, with
each slice counted at the 75.99 mW of its own run. The activity comes from a run without cell delays, so glitch power
is left out, and no other corner or peak current was computed.

====================  ==========  ======================
Part                  Power (mW)  Current at 0.70 V (mA)
====================  ==========  ======================
One slice             75.99       108.6
Eight slices          607.9       868.4
Top's own logic       28.7        41.0
Block                 636.6       909.5
====================  ==========  ======================

The block's 909.5 mA enters on ``VDD`` and leaves on ``VSS``, on average 7.2 mA for each ``VDD`` bump and 7.6 mA for
each ``VSS`` bump.

IR drop
~~~~~~~

The specification allows a static drop of 3% per rail and splits it between the levels, because their drops add:
1.0% in the slice and 2.0% in the top. The top misses its share by far.

==============  ======  ================================================================  ===================
Level           Share   Measured                                                          Run
==============  ======  ================================================================  ===================
``lze_slice``   1.0%    0.39% (2.75 mV), fed over all of its M5 straps                    ``slice_scan_mean``
``lze_top``     2.0%    7.58% on VDD (53.1 mV, in slice 1), 7.92% on VSS (55.5 mV, in     ``top_0a9fcd8``
                        slice 4)
==============  ======  ================================================================  ===================

The worst points of the top's analysis lie inside the slices, which take their supply from the top's M6 straps
through their own M5 straps. In the same analysis the top's own cells saw at most 27.9 mV on VDD (4.0%) and 27.2 mV
on VSS (3.9%), in the channels between the slices, as read from its voltage map. The average drop was 2.95 mV on VDD
and 2.79 mV on VSS. How the worst drop divides between the top's mesh, the M6 to M5 vias and the slices' grid has
not been analysed, and the item stays open on the project's pending list.

Clocks
------

``eng_clk`` (900 MHz, 1,111 ps) runs every slice and all of the top except the register port. ``reg_clk`` (100 MHz)
runs the register port and is asynchronous to ``eng_clk``. The block divides no clock and has no clock output.

The port budgets count from the mean clock arrival at the block's registers, not from the ``eng_clk`` pin. The chip
must therefore clock its registers on the other side of every ``eng_clk`` port at that mean arrival, which means that
its tree reaches the block's ``eng_clk`` pin early by the insertion delay below, at every corner.

======  ======================  ======================  ==========================  ==========================
Corner  Insertion delay, edge   Insertion delay behind  Registers behind inputs     Registers behind outputs
        at the pin (ps)         a BUFx4 driver (ps)     (ps from the mean)          (ps from the mean)
======  ======================  ======================  ==========================  ==========================
SS      491.7                   517.1                   -16.0 to +9.3               -18.0 to +21.3
TT      371.0                   386.9                   -11.6 to +9.5               -9.9 to +28.3
FF      302.4                   313.2                   -8.5 to +8.6                -8.5 to +31.8
======  ======================  ======================  ==========================  ==========================

The first column is the mean arrival that the block's timing views were written with, from an ideal edge at the pin.
The second is the flow's report on the final database of run ``top_0a9fcd8``, with the pin driven by the
``BUFx4_ASAP7_75t_L`` that the constraints assume, and sign-off's clock check of that run agrees with it within 3 ps.
The two right-hand columns are from the same report. Sign-off holds every port register within 5% of the period
(55.6 ps) of the mean, and found at most 30.9 ps (at FF). The timing views also give the tree's shortest and longest
paths for a rising edge, 445.2 and 582.1 ps at SS and 267.5 and 380.2 ps at FF at the smallest input slew.

The insertion delay falls by 189 ps from SS to FF. A chip tree made of other buffers and wires will not scale the same
way, so if it is balanced at one corner it is off at the other. We met this at the slice pins inside the block: a
trunk that led the pins at SS came 11 to 22 ps late at FF (Top: the slices' clock trunk, and where the top stops,
section Trunk). Every port's minimum delay is 0, so hold binds at FF. We suggest setting the chip's lead at FF and
then checking setup at SS.

Timed flat with the slices, the mean arrival of all registers lies later than the top's own, because the slices'
78,336 registers count. Against that mean the port paths read -16.9 ps setup at SS and -12.0 ps hold at FF in run
``top_0a9fcd8``. The project's flat timing shows these paths apart and does not judge them, since the budgets are set
against the top's own registers.

``reg_clk`` reaches the register port's flops after 21.5, 16.5 and 13.8 ps on average at SS, TT and FF (31.8, 23.4
and 18.7 ps behind the driver), against budgets of 5 ns, so it needs no close balancing.

In shift mode both clocks run at 10 ns through the same trees.

Resets
------

Both resets are active low. Each asserts asynchronously and is released through a two-stage synchronizer inside the
block, so the chip may release them at any point of the cycle. The clock of each domain must run while its reset is
low, and the two resets may come in any order.

=============  =====================  ======================================================================
Reset          Minimum low time       Timing at the pin
=============  =====================  ======================================================================
``eng_rst_n``  8 ``eng_clk`` cycles   At most 1,111 ps to its synchronizer and to the ready and valid gates,
                                      with +730.6 ps of recovery at the synchronizer at SS
``reg_rst_n``  4 ``reg_clk`` cycles   At most 10,000 ps to its synchronizer and to the ``csr_ack`` gate
=============  =====================  ======================================================================

Each reset also gates its domain's ready, valid and acknowledge outputs directly, which is why its path from the pin
is bounded instead of timed against a clock. What each reset clears, and how it meets a transfer or a register access,
is in the interface document (Naxos-LZE interface, section Resets).

Test
----

``scan_en`` is the only mode pin. There is no separate test mode. The clock gates take ``scan_en`` as their test
enable, so they are open while it is 1.

==============  ==============  ===================================================================
Mode            ``scan_en``     Clocks
==============  ==============  ===================================================================
``func``        0               ``eng_clk`` at 900 MHz, ``reg_clk`` at 100 MHz
``shift``       1               Both at 100 MHz (10 ns)
==============  ==============  ===================================================================

Every flop except the eight synchronizer stages of the top is a rising-edge scan flop, 102,564 in all. The slices'
chains go straight through the top to its scan pins, and no chain mixes clocks. Every chain inverts, because the scan
flops have only an inverted output.

=============  ========================  ===========  ===============  ================================
Chains         Ports                     Clock        Flops per chain  Where
=============  ========================  ===========  ===============  ================================
0 to 31        ``scan_in[4s+k]``,        ``eng_clk``  2,448            Chain k of slice s
               ``scan_out[4s+k]``
32 to 34       ``scan_in[32:34]``,       ``eng_clk``  8,068            Top
               ``scan_out[32:34]``
35             ``scan_in[35]``,          ``reg_clk``  24               Top's register port
               ``scan_out[35]``
=============  ========================  ===========  ===============  ================================

The longest chain takes 8,068 shift cycles to load, 80.7 us at 100 MHz. In run ``top_0a9fcd8`` the project's shift
simulation passed 256 bits through every chain of the final netlists with both resets released, and sign-off's timing
in shift mode had +231.1 ps setup at SS and +6.3 ps hold at FF. The tester's side takes 2,000 ps of the shift period
at the scan pins. In the functional mode the scan pins carry no data but keep a budget of 300 ps, so that no port is
left untimed. Patterns and fault coverage are not part of this hand-off.

Port budgets
------------

These are the specification's input and output delays. Each counts from the mean clock arrival of the port's clock
(see Clocks), and every minimum is 0. Sign-off assumed a ``BUFx4_ASAP7_75t_L`` driving every input and 10 fF on every
output.

=========================================================  ===========  =========  ==================================
Ports                                                      Clock        Direction  Delay (ps)
=========================================================  ===========  =========  ==================================
``din_tdata``, ``din_tkeep``, ``din_tlast``,               ``eng_clk``  in         444
``din_tvalid``, ``dout_tready``
``din_tready``, ``dout_tdata``, ``dout_tkeep``,            ``eng_clk``  out        444
``dout_tlast``, ``dout_tvalid``, ``dout_tid``
``desc_data``, ``desc_valid``, ``cmpl_ready``              ``eng_clk``  in         500
``desc_ready``, ``cmpl_data``, ``cmpl_valid``              ``eng_clk``  out        500
``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``       ``reg_clk``  in         5,000
``csr_ack``, ``csr_rdata``                                 ``reg_clk``  out        5,000
``scan_in[0:34]``, ``scan_out[0:34]``                      ``eng_clk``  both       300 in ``func``, 2,000 in ``shift``
``scan_in[35]``, ``scan_out[35]``                          ``reg_clk``  both       300 in ``func``, 2,000 in ``shift``
=========================================================  ===========  =========  ==================================

Every data port meets a register beside the west edge, directly or through a few gates, and ``din_tready`` comes
from registers through the frame's slice and its credit count. The timing views hold no path from an input to an
output. ``csr_rdata`` leaves an ``eng_clk`` register that loads before ``csr_ack`` rises, so it is bounded at 6,111 ps
from ``eng_clk`` (the crossing's 1,111 ps and the port's 5,000 ps) instead of being timed against ``reg_clk``.

In run ``top_0a9fcd8`` the worst setup path of the whole block started at ``din_tvalid`` (+11.2 ps at SS, into the
input credit counters), the worst output setup was ``din_tready`` (+75.8 ps at SS) and the worst output hold
``dout_tdata`` (+56.8 ps at FF).

What was checked
----------------

=================================  =============  ===================  ===========================================
Check                              Level          Run                  Result
=================================  =============  ===================  ===========================================
Sign-off, every check              ``lze_slice``  ``slice_scan_mean``  SIGNOFF PASS, 28 checks passed
Sign-off, every check              ``lze_top``    ``top_0a9fcd8``      SIGNOFF FAIL, 26 passed, three failed
                                                                       (below)
Timing, setup and hold, both       ``lze_top``    ``top_0a9fcd8``      Pass, setup +11.2 ps at SS and hold
modes, SS, TT and FF                                                   +6.3 ps at FF, top paths timed against
                                                                       the slices' views
DRC, LVS, equivalence, bench on    ``lze_top``    ``top_0a9fcd8``      Pass
the RTL and the netlists,
coverage, mutants
Slew, capacitance and fanout       ``lze_top``    ``top_0a9fcd8``      Fail, 17 ``SE`` pins in slice 4's
                                                                       assembler at 0.3354 ns against 0.32 ns
                                                                       at SS
Static IR drop                     ``lze_top``    ``top_0a9fcd8``      Fail (see Power)
Clock-domain crossings             ``lze_top``    ``top_0a9fcd8``      Failed on a configuration entry that
                                                                       matched no crossing, and passed alone
                                                                       (6 of 6) on the same layout once the
                                                                       entry was fixed
Flat timing across both levels     both           ``top_0a9fcd8``      Pass in both modes at SS and FF
Boundary clock skew                both           ``top_0a9fcd8``      Fail at FF, 26.0 to 46.2 ps against 20 ps
                                                                       at six slices, although flat hold across
                                                                       the boundary is +18.5 ps
Shift through every chain          both           ``top_0a9fcd8``      Pass
No unknown control output after    both           ``top_0a9fcd8``      Pass, 400 cycles
reset
Approved cell list, SLVT share     both           ``top_0a9fcd8``      Pass on the final and ECO netlists, SLVT
                                                                       at 0.02% of the top and 0.68% of the
                                                                       slice
=================================  =============  ===================  ===========================================

What was not checked, or only in part:

- The register files are the kit's placeholders (``fakeregfile_128x64`` and ``fakeregfile_64x64``), with no layout
  and a typical-only timing view. Slack on every path through them is an estimate, and DRC and LVS saw only their LEF
  pins.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no device, and at
  the top it traced the slices only to their pins.
- The DRC deck ran on 563 of the top's 2,814 windows and on 44 of the slice's 216. Markers of the rules that stock
  blocks also break (364,060 in 17 rules at the top) were not judged, and the kit has no antenna rules.
- Power was computed at TT only, without glitch power. Peak current, dynamic drop and electromigration were not
  judged, and crosstalk was not analysed.
- Equivalence was proved with ``scan_en`` at 0 and the scan outputs left out. Of the RTL comparison's 77,283 points,
  317 rest on 20,000 random cycles instead of a proof.
- The crossing check judges structure only. The read data's crossing is listed with its reason and not verified.
- One set of RC rules served every corner, so the extracted parasitics are the same at SS and FF.

Hand-off
--------

``make handoff`` collects the hand-off files from the final databases of the runs above. It is being written now,
and the list below is what it is to deliver.

========================  ==========  ===============================================================================
File                      Levels      Notes
========================  ==========  ===============================================================================
GDS                       top, slice  The top's GDS holds the eight slices. The 72 register files (64 of 128x64 and 8
                                      of 64x64) are empty cells, and the integrator must merge their own layout
LEF                       top, slice  Abstracts with the outline, pins and the obstruction over every layer
Liberty, SS, TT and FF    top, slice  Timing models of the final databases. Paths through the register files rest on
                                      their typical-only view and are estimates
Netlist                   top, slice  Final netlists with the scan chains stitched. The top instantiates ``lze_slice``
SPEF, one per corner      top, slice  Extracted from the final routing
SDC, one per mode         top, slice  ``func`` and ``shift``. The port delays count from the mean clock arrival, which
                                      the repository's constraints compute with a procedure of the sign-off
                                      installation. The chip's tools lack it, so the hand-off copy must state the
                                      arrival as a number
Cell-list report          top, slice  No cell off the approved list in the final or ECO netlists, clock and hold
                                      buffers included
Manifest                              The list of these files
========================  ==========  ===============================================================================
