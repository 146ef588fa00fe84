Top: first detailed routes, the port paths and the hold buffers
===============================================================

The top was taken past global route for the first time, on the netlist of cafe598 (47,246 cells), to see what
detailed routing, extraction and the ECO stage make of it. What it showed went into the RTL (4ada518), the
layout tool's settings and the top's flow (f863759 and after). All figures are at SS on the flow's own
extraction unless said otherwise; the slices are timed by their views (estimates of the slice's own layout).

Slice pins off the M3 tracks
----------------------------

The first detailed route stopped at once:

::

  [ERROR DRT-0073] No access point for g_slice\[4\].u_slice/in_count[0] (lze_slice). 3220 pins have none
  (lze_slice/cmd_credit FS: 2, lze_slice/cmd_credit N: 3, ...)

The slice's signal pins sit on its M3 tracks (0.036 um pitch from 0.009 um). The spine (25.002 um) and the step
from slice to slice (130.302 um) were whole sites of 0.054 um but odd multiples of half an M3 pitch, so every
other slice had its pins between two tracks. Both are now rounded to 0.108 um, the least common multiple of
site and track pitch, and the channel is the step less the slice (12.042 um). All 3,220 pins then had access.

First route of cafe598
----------------------

The route itself was clean: no violations after 2.5 minutes, 92,017 cells at 65.9% utilization, setup -22.7 ps
(TNS -348 ps) and hold -22.6 ps, against -146.6 ps at global route, whose estimates are this far pessimistic at
the top. Timed in a session of its own on that extraction, the port groups were:

==================  ===========
Ports               Worst (ps)
==================  ===========
``dout_*``          -41.2
``cmpl_*``          -18.6
``din_tready``      +4.7
``desc_*``          +11.3
==================  ===========

``dout_`` came from the output queue's read multiplexer, ``cmpl_`` from a register placed away from its pins,
and inside, the channel's word reached the assemblers' byte registers through the queue's bypass (-18.2 ps).
The RTL of 4ada518 puts a register at each of these (output register of ``dout_``, port register of
``cmpl_``, input register of ``desc_``, head register in each assembler) for 310 more cells (47,556).

The ECO stage then found 13,751 pins over their slew limit, nearly all ``SE`` pins behind ``scan_en`` leaves of
up to 240 pins (4.2 ns at the worst), 1,072 long wires, and 6,221 nets into or over the slices that the layout
tool wants sharper edges on against crosstalk (RSZ-9972). Its repair inserted 7,135 buffers and 3,543 hold
buffers, the incremental route was left 518 gcell edges over, and the detailed route went from 59,387
violations down to about 6,000 and back up to 43,000 in its next pass. It was stopped. Since then:

- the crosstalk cures are off (``tools/pnr_settings.tcl``); no limit asks for them and sign-off does not judge
  crosstalk, while slew, capacitance and fanout are still repaired
- the top's ``scan_en`` leaves are built over bins of 6 um instead of 12 (1,135 leaves, 200 branches)

Hold buffers and the chains
---------------------------

On the 4ada518 netlist the tree stage found 9,361 hold violations and stopped at its buffer limit after 16,431
buffers, with setup at -35.0 ps. The worst were shift paths between flops of one assembler, such as
``g_entry[2].entry_n[71]`` to ``g_entry[4].entry_n[68]``: the chains are stitched by place before the tree
exists, so neighbours in a chain hang on different clock gates. The top's chains are now stitched again once
the tree stands, leaf by leaf of the tree, with each chain keeping its strip of flops. The 8,068 flops of a
chain then cross 674 to 925 leaves.

Routed that way, the same netlist missed by 110 ps: ``cmpl_data`` (-108.8 ps, its port register 540 ps of
wire from the pins and clocked 78 ps after the mean) and ``din_tready`` (-107.4 ps, its logic in the middle of
the spine). The cells from the west ports to their first registers now go into an inclusive region of the spine
beside the pins. With the 512-bit data ports' registers in it too (2,285 cells) global routing overflowed by 27
at the channel's mouth beside slice 0, where 1,894 nets had to cross; without them (556 cells) it routes.

Stages
------

``make build/flow/lze_top/5_2_route.odb`` (runs ``top_cafe598_route``, ``top_4ada518``, ``top_4ada518_leaves``):

======================================  ==========  ===========  ==========  ========  ========  ========
Stage                                   Setup (ps)  TNS (ps)     Hold (ps)   Overflow  Cells     Time
======================================  ==========  ===========  ==========  ========  ========  ========
cafe598, global route                   -146.6      -29,439.4    5.1         0
cafe598, detailed route                 -22.7       -348.0       -22.6       0         92,017    178 s
4ada518, clock tree                     -35.0       -61.2        -31.3                 85,558
4ada518, detailed route                 -110.4      -2,409.8     -28.9       0         105,882   354 s
4ada518, chains by leaf, clock tree     +13.7       0.0          +8.5                  74,549
4ada518, chains by leaf, global route   +3.7        0.0          +6.8        0         87,450
4ada518, chains by leaf, detailed       -17.4       -18.9        -4.5        0         87,450    86 s
======================================  ==========  ===========  ==========  ========  ========  ========

On the last route, timed alone at SS, ``dout_`` had +57.0 ps, ``cmpl_`` +11.1 ps and ``din_tready`` +3.5 ps;
the seven endpoints that fail are the input credit counters and the route count of ``u_data_dist``, reached
from ``din_tvalid`` (-13.8 ps at the worst). The top's ECO stage now repairs setup as well as slew and hold.
