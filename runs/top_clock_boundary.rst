Top: the clock at the slice boundaries, and the hold buffers
============================================================

The top's trunk leads each slice pin by the slice's insertion delay, so that the slice's port registers and the
channel flops that face them are clocked together. The lead is set in the clock tree stage on placement
estimates. On the final top of the whole sign-off run (flow d834d36, 89,849 cells) the project's clock report
failed at FF, with the slices' port registers clocked 26.0 to 46.2 ps after the flops facing them on six
slices (limit 20 ps). Everything below was run on the same netlist and the same slice database, which was not
rebuilt. The run after the fix is ``top_clock_boundary`` (78,560 cells). A second run from the floorplan gave the
same final DEF bit for bit.

Cause
-----

We timed the final database at FF twice, once on placement estimates and once on the flow's extraction. On the
extraction the slice pins came 24.3 to 42.0 ps later (36.0 to 54.7 ps at SS), and the top's registers 8.9 ps
earlier on average. Of the pins' delay, 21.1 to 37.1 ps sat in the wire of the trunk's four long hops and 4.2
to 5.9 ps in the cells driving them:

=============================  ===============  ===========  ===================  ====================
Hop                            Pins apart (um)  Routed (um)  C est. / extr. (fF)  R est. / extr. (ohm)
=============================  ===============  ===========  ===================  ====================
Riser top to first columns     188              243          29.0 / 45.2          2,862 / 3,642
West column to next            137              152          22.1 / 32.0          2,228 / 2,319
East column to next            136              165          21.8 / 30.6          2,202 / 2,447
Next east column to the last   133              133          21.4 / 28.1          2,081 / 1,884
=============================  ===============  ===========  ===================  ====================

Each hop runs almost wholly on M6 and M7, and the estimate already prices those layers: resistance per micron
agrees within 10%. The excess is capacitance, 31 to 56% over the estimate. Up to 29% of it is detour, and the
rest is 16 to 31% more capacitance per micron than the estimate gives, from the neighbours in the channel.

The long hops also kept the corners apart. Wire delay stays the same from FF to SS while the trees of the top
and the slice grow by a factor of about 1.6, so slice 4 was 46.2 ps late at FF but only 23.9 ps at SS. A delay
buffer moves a pin by 9.5 ps at FF and 17.5 ps at SS, so the best count for slice 4, three buffers fewer, would
have left 17.7 ps at FF and -28.6 ps at SS, 88% of the FF limit.

Fix
---

The clock stage now splits every trunk hop longer than 70 um with a buffer at the riser's corner or halfway
along the channel, five buffers in all. The trunk is then mostly cells, so its delay grows with the corner as
the trees do. Routed, the skews before any correction were 17.2 to 40.1 ps at FF and 21.0 to 36.8 ps at SS, and
the correction below left the worst slice at 54% of its limit.

A new stage, ``5_2_trunk``, runs between the detailed route and the ECO round. It extracts the routed top and
measures each slice's boundary skew at SS and FF as the clock report does: the pin's arrival plus the
insertion delay of the slice's view, less the mean arrival of the flops on the top's side of the slice's data
pins, each arrival midway between early and late. It picks the number of delay buffers at the root of the top's
tree and at each tap that keeps the worst slice furthest inside its limits, routes the touched nets again,
extracts, and repeats until nothing changes. The trunk's cells are then locked, so that later legalizing leaves
their wires. The ECO stage takes the name of its input from make, so the slice's ECO stage ran again after this
change. It gave the slice's database bit for bit, and nothing after it ran again. From the trunk stage's log:

::

  trunk: g_slice\[4\].u_slice     routed  FF  +40.1 ps  SS  +27.5 ps
  trunk: round 1, root +3, taps 1 1 1 0 0 1 1 1, worst block at 53% of its limit
  trunk: g_slice\[4\].u_slice     round 1  FF  +10.9 ps  SS  -24.1 ps
  trunk: round 2, root +0, taps 0 0 0 0 0 0 0 0, worst block at 54% of its limit

Boundary skew (ps) from the flat clock report, before and after. The report judges SS and FF. It has no limit
for TT, so TT was timed in a session of its own and held against the FF limit, which is the tighter one.

=====  ======  ======  ======  ======  ======  ======
Slice  SS      SS      TT      TT      FF      FF
       before  after   before  after   before  after
=====  ======  ======  ======  ======  ======  ======
0      32.3    -13.3   36.3    -6.8    38.3    -3.0
1      32.9    2.4     28.5    3.2     26.0    2.9
2      19.0    -3.3    16.1    -0.6    14.3    0.2
3      11.9    -20.6   25.0    -1.5    33.7    9.9
4      23.9    -23.9   37.4    -3.0    46.2    10.4
5      32.3    -13.2   36.3    -6.7    38.4    -2.8
6      34.4    1.4     30.5    2.5     28.1    2.3
7      21.3    -2.8    18.4    0.1     16.6    1.2
Limit  50      50                      20      20
=====  ======  ======  ======  ======  ======  ======

The clock report passes at SS and FF. The trunk now has 6 delay buffers at the root of the top's tree instead
of 2 and 50 at the taps instead of 32, and the top's registers are reached 38 ps later at FF (351.1 ps) and 68
ps later at SS (584.8 ps). The slice pin farthest from the clock port is 555 um away and eleven buffers down
the trunk, so the lead could only come from a later tree.

Hold buffers
------------

The hold buffers (instances named ``hold*``) were sorted by a short script on the routed database, which is not
part of the repository. Each buffer was followed forward through buffers and inverters to the pins it feeds,
and back to the cell that drives its path. A buffer that feeds only scan inputs serves shift mode, and any other
serves the functional mode. A port or a slice pin at either end sets the class, and the slices' scan pins count
with the ports. Between two flops of the top, a shift path whose flops hang below different clock gates is
counted apart. The middle column is the same flow without the trimming described below.

========  ========================================  ===========  ===============  ===========
Mode      Path class                                Before       Trunk, chains    After
========  ========================================  ===========  ===============  ===========
func      inside the top                            14,883       13,946           6,768
func      slice boundary                            554          95               19
func      ports                                     2,958        3,016            2,921
shift     between differently gated leaves          2,754        162              129
shift     within one gate                           30           54               45
shift     ports and slice scan pins                 17           25               19
both      data and scan input behind one buffer     104          5                3
Total                                               21,300       17,303           9,904
========  ========================================  ===========  ===============  ===========

**Boundary.** Before the fix 406 of the 554 came from the ECO round, which saw the slice pins late on the
extracted wires and padded the inbound bits. The ECO round now sees the corrected pins.

**Shift paths between gated leaves.** These were less a matter of skew than of the derates. Of the 1,048 shift
pairs that had buffers, 419 had the capturing flop clocked earlier than the launching one and 649 within 10 ps
of it (midway times at FF). The early and late derates cost the hold, because two flops under different gates
share only the upper tree:

::

    93.3 ^ clkbuf_2_0_0_eng_clk/Y   (last common buffer)
   282.2 ^ u_data_collect.g_stage[0].entry[262]$_DFF_P_/CLK               launch, early
   324.0 ^ u_data_collect.g_slice[1].u_assembler.g_byte[22].byte0_n[7]$_DFF_P_/CLK   capture, late
   -13.0   clock reconvergence pessimism

That path carried four hold buffers. The chains were stitched leaf by leaf in serpentine order of the leaves'
centres, and 2,187 links went from one gate to another. They now walk the clock tree depth first, nearest child
next, so that each link from one leaf to the next ends under their nearest common branch. On the old placement
that order gave 1,212 links between gates and 8% less chain wire (95 against 103 mm between flop centres). The
top's 36 chains still shift 256 bits each in the project's shift check. Lock-up latches would have cost one cell
a link, but that check follows a chain only through buffers and inverters and would stop at a latch.

**Spare buffers.** The clock tree and global route stages pad hold on estimates, whose wires are lighter than
the extracted ones, as the trunk's were, so data arrives later than they expected. On the run without trimming,
17,151 of the 17,303 hold buffers sat on paths with more hold slack on the extraction than their own delay plus
10 ps. The four at ``u_data_dist.credits[5][0]`` gave 58 ps at FF to a path with 86.1 ps of slack, and cost its
port path from ``din_tvalid`` 143 ps at SS. The trunk stage now takes such buffers out, up to half of a
chain's slack above the ECO margin plus 5 ps, because the chain at the other end of the same paths may take the
other half. Three passes took out 5,669, 1,761 and 268, and the ECO round put back 1,055 (756 without the
trimming). The trunk stage also repairs setup once on the extracted wires before the ECO round.

**Not addressed.** Of the 6,768 buffers left inside the top, 3,035 sit between registers under different gates
of the top's own tree and 3,654 behind logic. The 2,921 at the ports follow from the port budgets, which count
from the mean clock arrival with a minimum delay of 0.

Timing
------

The flow's final timing, one corner a session (ps):

======  ============  ===========  ===========  ===========
Corner  Setup before  Setup after  Hold before  Hold after
======  ============  ===========  ===========  ===========
SS      +7.9          +4.2         +31.4        +29.3
TT      +150.5        +185.0       +16.3        +16.4
FF      +248.8        +280.5       +8.3         +8.7
======  ============  ===========  ===========  ===========

The SS figure is ``din_tvalid`` to ``u_data_dist.credits[7][2]``. Flat timing passes in both modes at SS and FF,
with hold across the slice boundaries at +24.1 ps at FF (+18.5 before).

Without the trimming and the setup repair in the trunk stage, the same flow ended at -9.5 ps at SS in its own
report, and ``signoff run signoff/lze_top.toml --only slack`` failed on the paths from ``din_tvalid`` into the
credit counters (-9.2 ps, 6 endpoints). Those paths count from a register clocked at the mean and get no
reconvergence credit, so the 5% derates on both clock paths cost about a tenth of the tree's latency, and the
68 ps added at the root cost them about 7 ps.

``signoff run signoff/lze_top.toml --only slack`` on the final DEF passes, 42 of 42 items in 1,468 s. Its
figures (ps):

=====  ==============  =============  ===============  ==============
Mode   Setup SS        Setup FF       Hold SS          Hold FF
=====  ==============  =============  ===============  ==============
func   +3.6 (+11.2)    +291.8         +28.6 (+31.4)    +8.9 (+6.3)
shift  +242.7          +644.8         +28.6            +8.9
=====  ==============  =============  ===============  ==============

The figures in brackets are those of the whole sign-off run before. At TT functional setup is +199.6 ps and
hold +16.6 ps. ``--only clocks`` on the same DEF passes too, 16 of 16 items in 4,726 s, with the mean clock
arrival at 585.7 ps at SS, the registers on port paths within 36.3 ps of it and clock slew at most 44.8 ps.

Not done
--------

The top's GDS, views and bumps were not written again, and the whole sign-off run was not repeated. The
equivalence check of the layout reads the placed top, before the chains are stitched again.
