Naxos-LZE integration notes
===========================

Naxos-LZE reaches the chip as one hard block, ``lze_top``. It is an L-shaped macro that holds the eight
``lze_slice`` partitions and the top's own logic in one layout, with its pins on the west and south edges and its
supply on M9. This note gives the chip team what it needs to place, power, clock, reset and test the block. What the
block does at its ports and registers is in the interface document (Naxos-LZE interface), and its inside in the
specification (Naxos-LZE specification).

Both levels give SIGNOFF PASS in release 1.0, at commit 5ef1aef. The figures below come from that release's runs,
named by their rows in the run table, or from the same layout's final flow reports and views where a section says so.
Figures that rest on the register files' typical-only view or their stated power are estimates.

=================  =============  ============================  ================================================
Run                Level          Layout                        Run record
=================  =============  ============================  ================================================
``release_1.0``    ``lze_top``    Clean clone of 5ef1aef        Release 1.0
``release_1.0``    ``lze_slice``  Clean clone of 5ef1aef (the   Release 1.0
                                  same GDS as RTL 137c40b)
=================  =============  ============================  ================================================

Four-lane derivative
--------------------

The four-lane derivative (``lze_top_lanes4`` with its slices ``lze_slice_lanes4``) can take the place of release
1.0. Its design is still the module ``lze_top`` with eight ``lze_slice``, and its ports, pins, outline, notch,
abstract, bumps, straps, layers and clock and reset ports are those of release 1.0: the hand-off check found its
abstracts equal to the released ones in outline, blockages and every pin (run record *Hand-off views and their check*, section
Four-lane derivative). Everything in these notes holds for it, except the figures below. They come from
release 1.1's clean run of commit 32b9565, with every patch of ``eco/lanes4`` (run record *Release 1.1*), its
sign-off runs (figures in ``runs/signoff.csv``) and its own checks. Power and IR drop rest on the register files'
stated power and are estimates, as for release 1.0.

=================================  ==============================  ==============================
Item                               Release 1.0                     Four-lane derivative
=================================  ==============================  ==============================
``ID`` register                    0x4C5A0103 (hash lanes 3)       0x4C5A0104 (hash lanes 4)
Compression, slowest page class    2.897 a slice, 22.645 block     3.892 a slice, 30.173 block
Decompression                      7.877 a slice, 61.644 block     7.877 a slice, 61.692 block
Cells, final layout                63,765 a slice, 76,674 top      70,312 a slice, 80,290 top
Hold buffers in the top            8,552                           11,082
Power at TT, workload              77.9 mW a slice, 649.0 block    80.3 mW a slice, 672.0 block
Supply current at 0.70 V           927.1 mA                        960.0 mA
Static IR drop                     0.39% slice, 1.27% / 1.35% top  0.40% slice, 1.31% VDD, 1.40% VSS top
Insertion delay at the pin, SS     525.0 ps                        571.1 ps
Insertion delay at the pin, TT     399.8 ps                        429.5 ps
Insertion delay at the pin, FF     328.7 ps                        347.6 ps
Slice scan chains                  2,443 or 2,444 flops            2,697 or 2,698 flops
Top scan chains 32 to 34           8,068 flops                     8,076 or 8,077 flops
Scan flops in the block            102,412                         110,582
=================================  ==============================  ==============================

The derivative's insertion delay is 19 to 46 ps longer than the release's, so a chip that takes it in place of
release 1.0 must move its tree's lead at the ``eng_clk`` pin by as much at every corner. The longest chain takes
8,077 shift cycles to load.

Sign-off's whole runs in release 1.1's clean run gave SIGNOFF PASS: the slice with ``--record`` (28 checks) and
``--release`` (29), and the top with ``--record`` (29) and ``--release`` (30). The top's worst setup slack is
+47.3 ps at SS, on the path from g_slice[5].u_slice/done_bytes[7], and its worst hold +7.8 ps at FF.

ECO 1 of the four-lane block
----------------------------

ECO 1 (``lze_top_lanes4_eco1``) adds an output limit to compression jobs of the four-lane block (interface
document, section ECO 1 of the four-lane block). It is not signed off yet and not released, so the chip still takes
release 1.1. What it changes at the ports:

* Descriptor bits 23:16 become ``limit``, read only while ``CTRL`` bit 1 (``limit_enable``, reset 0) is 1 at a
  job's dispatch. A driver written for release 1.1 that leaves the enable at 0 sees no change.
* A cut job sends ``limit`` full beats and completes with status 6 and ``bytes`` = 64 x ``limit``, after every uncut
  job whose last beat came before its cut beat. ``JOBS_FAILED`` counts it.
* ``ID`` reads 0x4C5A0204 (version 2).

What stays: the slices (the derivative's ``lze_slice_lanes4``, its views and GDS), the pins, the pin order, the outline
and the placement of every cell of the four-lane top's final layout, which sign-off's ``frozen`` check compares
with the ECO's. The change is a stage on that layout: new cells in free sites beside their connections, new
registers on leaves of the top's clock tree and in its ``eng_clk`` chains 32 to 34, and the touched nets routed
again. Its latest layout (run ``eco1_6d72359``, on the four-lane top of commit 6d72359, not signed off) adds 2,329
cells to the top and removes 271. Its timing, chain lengths, power and IR drop are given here once its sign-off run
has been made.

Known defect of releases 1.0 and 1.1
------------------------------------

In both releases the completion of a compression job that ends with status 5 can give ``bytes`` up to 7 more than
the bytes sent on ``dout_``. It takes a frame of more than 4,096 bytes whose 65th beat is taken in exactly the cycle
in which the slice issues the page's last output word, one cycle in each page, and only a last word of fewer than
8 bytes is counted wrong. The status, the bytes sent and every later job are right. A driver that needs the count of
a failed compression job can take it from the beats it received, or drop a failed job's output, whose bytes are
not defined anyway.

The token packer of commit 6d72359 counts such a job right, and the layouts of both blocks from that commit on carry
it (run record *Abort at a page's last word: the completion's byte count*). They are not released yet.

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
horizontal channel between the rows. The channels are 11.934 um wide, the west spine 25.380 um and the south strip
53.190 um. Releases 1.0 and 1.1 have channels of 12.042 um, with the slices' origins at 24.948 + 130.356 s; outline, notch
and pins are the same. The layouts with 11.934 um channels are not yet released; of those of commit 6d72359,
``lze_top`` gives SIGNOFF PASS in its whole run, and ``lze_top_lanes4`` has not had its whole run yet.

=========  =====  ====================================  ==============  ===========
Slices     Row    Origin x (um)                         Origin y (um)   Orientation
=========  =====  ====================================  ==============  ===========
0 to 4     lower  25.380 + 130.248 s                    53.190          N
5 to 7     upper  25.380 + 130.248 (s - 5)              240.084         FS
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

M8 and M9 carry only power. The top's signals cross the slices on M6 and M7. In run ``release_1.0`` sign-off found no
signal wire above M7, and 44% of the top's 1.662 m of signal wire lay on M6 and M7.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The kit's corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The supply pins are the top's M9 straps, 123 for each rail, 1.6 um wide at a pitch of 5.4 um, with
the ``VDD`` straps at x = 5.14 + 5.4 k um and each ``VSS`` strap 2.6 um west of its ``VDD`` strap. East of x = 432 um
the straps end below the notch. Below M9 the top has 2.0 um M8 straps at 6.0 um, M7 straps that are four times as
dense over the slices as in the channels, and M6 straps that land on the slices' M5 straps at every crossing (Naxos-LZE
specification, section Power grid and IR drop).

Bumps
~~~~~

The block is fed by a checkerboard of ``VDD`` and ``VSS`` bumps on a 50 um pitch with 25 um pads. The chip's bump
map must feed the block at least this well, because the drop below was measured with it. Every bump site over the L
is a supply bump, since the block's signals leave on chip wires at its west and south edges.

======  =====  =========================================================================================
Rail    Bumps  Sites
======  =====  =========================================================================================
VDD     45     Columns at x = 25 + 50 c um (c = 0 to 12), rows at y = 34.171 + 50 r um (r = 0 to 7), where
               c + r is even. Rows 5 to 7 have only columns 0 to 7, west of the notch
VSS     44     The same columns and rows, where c + r is odd
======  =====  =========================================================================================

The rows are phased so that the middle lines of both slice rows lie 6.5 um from a row of pads. In the analysis each
pad feeds its rail at the crossings of that rail's M9 and M8 straps under it, 12 to 20 points a pad.

Supply current
~~~~~~~~~~~~~~

Sign-off computed the power of run ``release_1.0`` at TT from the activity of the top bench's ``workload`` run, with
each slice counted at the 77.87 mW of the slice's own run. The activity comes from a run without cell delays, so glitch
power is left out, and no other corner or peak current was computed. The register files' power is the figure that
the specification states for them, so these are estimates.

====================  ==========  ======================
Part                  Power (mW)  Current at 0.70 V (mA)
====================  ==========  ======================
One slice             77.87       111.2
Eight slices          623.0       890.0
Top's own logic       26.0        37.2
Block                 649.0       927.1
====================  ==========  ======================

The block's 927.1 mA enters on ``VDD`` and leaves on ``VSS``, on average 20.6 mA for each ``VDD`` bump and 21.1 mA
for each ``VSS`` bump.

IR drop
~~~~~~~

The specification allows a static drop of 3% per rail and splits it between the levels, because their drops add:
1.0% in the slice and 2.0% in the top.

==============  ======  ================================================================  ===================
Level           Share   Measured                                                          Run
==============  ======  ================================================================  ===================
``lze_slice``   1.0%    0.39% (2.75 mV), fed over all of its M5 straps                    ``release_1.0``
``lze_top``     2.0%    1.27% on ``VDD`` (8.90 mV, in slice 1), 1.35% on ``VSS``          ``release_1.0``
                        (9.48 mV, in slice 5)
==============  ======  ================================================================  ===================

The worst points lie on the middle lines of the slices, because the analysis draws each slice's current from the
middle of its M5 straps. The two levels' worst drops add to 1.74% of 0.70 V. The top's drop was split by segment on
a layout with the previous slice and the same grid (run record *Top: power grid and static IR drop*): about 1.8 mV
lay in the slices' M5 straps to the top's band of M6 straps, 1.1 to 1.3 mV in the vias into the slices, and the rest
in the top's M6 to M9 mesh and under the pads. That split is an estimate outside sign-off.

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
SS      525.0                   536.9                   -12.2 to +16.4              -10.0 to +17.8
TT      399.8                   408.2                   -13.2 to +13.0              -4.9 to +14.4
FF      328.7                   334.8                   -14.1 to +11.1              -2.9 to +13.7
======  ======================  ======================  ==========================  ==========================

The first column is the mean arrival that the block's timing views were written with, from an ideal edge at the pin,
one corner a session. The other three are from the flow's final report of the same layout, with the pin driven by the
``BUFx4_ASAP7_75t_L`` that the constraints assume. Both come from the layout of run ``release_1.0``. Sign-off holds
every port register within 5% of the period (55.6 ps) of the mean.

The insertion delay falls by 196 ps from SS to FF. A chip tree made of other buffers and wires will not scale the same
way, so if it is balanced at one corner it is off at the other. We met this at the slice pins inside the block: a
trunk that led the pins at SS came 11 to 22 ps late at FF, until the flow set the trunk's taps on its routed wires
(run record *Top: the clock at the slice boundaries, and the hold buffers*). Every port's minimum delay is 0, so hold
binds at FF. We suggest setting the chip's lead at FF and then checking setup at SS.

Timed flat with the slices, the mean arrival of all registers lies later than the top's own, because the slices'
registers count. The project's flat timing shows the port paths against that mean apart and does not judge them,
since the budgets are set against the top's own registers.

``reg_clk`` reaches the register port's flops after 21.4, 16.5 and 13.8 ps on average at SS, TT and FF (31.8, 23.4
and 18.8 ps behind the driver), against budgets of 5 ns, so it needs no close balancing.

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

Every flop except the eight synchronizer stages of the top is a rising-edge scan flop, 102,412 in all. The slices'
chains go straight through the top to its scan pins, and no chain mixes clocks. The scan flops have only an inverted
output, so a chain with an odd number of flops inverts the data it shifts and one with an even number does not.

=============  ========================  ===========  ===============  ================================
Chains         Ports                     Clock        Flops per chain  Where
=============  ========================  ===========  ===============  ================================
0 to 31        ``scan_in[4s+k]``,        ``eng_clk``  2,443 or 2,444   Chain k of slice s, with 2,444 flops
               ``scan_out[4s+k]``                                      in chain 3
32 to 34       ``scan_in[32:34]``,       ``eng_clk``  8,068            Top
               ``scan_out[32:34]``
35             ``scan_in[35]``,          ``reg_clk``  24               Top's register port
               ``scan_out[35]``
=============  ========================  ===========  ===============  ================================

The longest chain takes 8,068 shift cycles to load, 80.7 us at 100 MHz. In run ``release_1.0`` the project's shift
simulation passed 256 bits through every chain of the final netlists with both resets released, and sign-off's timing
in shift mode had +315.0 ps setup at SS and +8.4 ps hold at FF. The tester's side takes 2,000 ps of the shift period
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

In run ``release_1.0`` the worst setup path of the whole block started at ``cmpl_ready`` (+38.1 ps at SS, into the
completion queue), the worst output setup was ``din_tready`` (+100.1 ps at SS) and the worst output hold
``scan_out[35]`` (+72.0 ps at FF).

What was checked
----------------

=================================  =============  ===================  ===========================================
Check                              Level          Run                  Result
=================================  =============  ===================  ===========================================
Sign-off, every check              ``lze_slice``  ``release_1.0``      SIGNOFF PASS, 28 checks passed, and 29 in
                                                                       the release run
Sign-off, every check              ``lze_top``    ``release_1.0``      SIGNOFF PASS, 29 checks passed
Timing, setup and hold, both       ``lze_top``    ``release_1.0``      Pass, setup +38.1 ps at SS and hold
modes, SS, TT and FF                                                   +8.4 ps at FF, top paths timed against
                                                                       the slices' views
Slew, capacitance and fanout       both           ``release_1.0``      Pass
Static IR drop                     both           ``release_1.0``      Pass (see Power)
DRC, LVS, equivalence, bench on    both           ``release_1.0``      Pass
the RTL and the netlists,
coverage, mutants, crossings
Flat timing across both levels     both           ``release_1.0``      Pass in both modes at SS and FF, hold
                                                                       inside the slices +9.6 ps and across the
                                                                       boundary +22.3 ps at FF
Boundary clock skew                both           ``release_1.0``      Pass, -8.3 to +2.5 ps at FF against 20 ps
Shift through every chain          both           ``release_1.0``      Pass, 256 bits through each of 36 chains
No unknown control output after    both           ``release_1.0``      Pass, 400 cycles
reset
Approved cell list, SLVT share     both           ``release_1.0``      Pass on the final and ECO netlists, SLVT
                                                                       at 0.01% of the top and 0.70% of the
                                                                       slice
Hand-off files in a plain timer    both           ``release_1.0``      Pass, 12 sessions (see Hand-off)
=================================  =============  ===================  ===========================================

What was not checked, or only in part:

- The register files are the kit's placeholders (``fakeregfile_128x64`` and ``fakeregfile_64x64``), with no layout
  and a typical-only timing view. Slack on every path through them is an estimate, and DRC and LVS saw only their LEF
  pins.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no device, and at
  the top it traced the slices only to their pins.
- The DRC deck ran on 563 of the top's 2,814 windows and on 44 of the slice's 216. Markers of the rules that stock
  blocks also break (727,351 in 17 rules at the top, nearly all at the M7 to M8 via arrays over the slices, and 21,876
  in 10 rules in the slice) were not judged, and the kit has no antenna rules.
- Power was computed at TT only, without glitch power. Peak current, dynamic drop and electromigration were not
  judged, and crosstalk was not analysed.
- Equivalence was proved with ``scan_en`` at 0 and the scan outputs left out. Of the RTL comparison's 77,283 points,
  317 rest on 20,000 random cycles instead of a proof.
- The crossing check judges structure only. The read data's crossing is listed with its reason and not verified.
- One set of RC rules served every corner, so the extracted parasitics are the same at SS and FF.

Hand-off
--------

``make handoff`` writes the hand-off files of both levels from their final databases into ``build/handoff/``, with a
manifest (``manifest.tsv``) that gives each file's size, sha256, level, corner and mode, the commit, and the flow stage
and stamp it came from. ``make handoff-check`` then reads each level's files in a plain timer (see What was checked).

==========================  ==========  =============================================================================
File                        Levels      Notes
==========================  ==========  =============================================================================
``LEVEL.gds``               top, slice  The top's GDS holds the eight slices. The 72 register files (64 of 128x64 and 8
                                        of 64x64) are empty cells, and the integrator must merge their layout under
                                        the same cell names before DRC, LVS and mask data
``LEVEL.lef``               top, slice  Abstracts with the outline, pins and blockage. The top's blockage covers the L
                                        on M1 to M9 and leaves the notch free. The slice's covers M1 to M5
``LEVEL_CORNER.lib``        top, slice  Timing models at SS, TT and FF, each written in a session of its own from
                                        constraints without the clock port's driving cell. Paths through the
                                        register files rest on their typical-only view and are estimates
``LEVEL.v``                 top, slice  Final netlists with the scan chains stitched. The top instantiates
                                        ``lze_slice``
``LEVEL.spef``              top, slice  Extracted from the final routing. The kit has one set of RC rules, so one
                                        file serves every corner
``LEVEL_MODE_CORNER.sdc``   top, slice  ``func`` and ``shift`` at each corner. The port delays are numbers counted
                                        from the pin's clock edge, with the register they were taken from and its
                                        arrivals in a comment, and they need no procedure of this repository.
                                        The top's shift files hold ``scan_en`` at pins (see Shift constraints)
``manifest.tsv``                        The list of these files, with a header on the register files
==========================  ==========  =============================================================================

Shift constraints
~~~~~~~~~~~~~~~~~

In shift mode ``scan_en`` is 1, which selects every flop's scan input and holds every clock gate open. The project's
constraints say so with one case analysis on the port. The top's hand-off constraints set the constant at the pins
that ``scan_en`` reaches through its buffers instead, and leave out the test enables (``SE``) of the clock gates:

=============  ==========================================  ==================================================
Level          Set to 1 in ``LEVEL_shift_CORNER.sdc``      Left out
=============  ==========================================  ==================================================
``lze_top``    24,236 pins: ``SE`` of the 24,228 scan      ``SE`` of the 1,102 clock gates (``ICGx*``), with
               flops and ``scan_en`` of the 8 slices       a false path to each
``lze_slice``  The ``scan_en`` port, as in the project's   Nothing, since the slice has no clock gate
               constraints
=============  ==========================================  ==================================================

The reason lies in how OpenSTA reads the kit's clock gates. Their Liberty gives ``GCLK`` three arcs from ``CLK``:
an unconditional one that passes both edges, and two conditional ones (when ``ENA + !ENA * SE`` and when
``!ENA * !SE``) that pass only the falling edge. With ``SE`` at a constant 1 the first condition always holds, so
the timer disables the unconditional arc and keeps the conditional one. No rising edge then passes a gate, and
with the case analysis on the port 20,179 of the top's 24,236 flops were left untimed in shift mode. With
``SE`` left free, the unconditional arc stays and the rising edge reaches them. The gates are open in shift either
way, so nothing is lost. The false path keeps ``scan_en`` from being timed to the gates, as the constant does, and
``scan_en`` gets an input delay of 0 on ``eng_clk`` only because this timer otherwise lists the gates' test enables
as unconstrained endpoints. In the functional mode ``scan_en`` is 0, the enable (``ENA``) decides, and the
constant stays on the port.

In run ``handoff_shift`` the plain timer timed every flop of the top and the eight slices in shift mode, and its
worst slacks came within 0.6 ps of the flow's at every corner (setup +313.8 ps at SS, hold +8.3 ps at FF). The flow's timer
gives the same slacks under either form. An integrator who merges these constraints into the chip's must keep
``scan_en``'s constant off the gates' test enables in the same way, or time shift mode in a timer that keeps the
gate's unconditional arc (run record *Hand-off views and their check*, section Shift mode in the plain timer).

The cell-list report is committed (run record *Cell report*) and is written again by ``make cell-report``.
