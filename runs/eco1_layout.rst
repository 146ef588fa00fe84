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

==============================================  =========  ============  ==========  ============  =============
RTL                                             Cone ends  New           Gates       Nets reused   Pins rewired
                                                changed    registers     copied
==============================================  =========  ============  ==========  ============  =============
``ID`` version only (trial)                     2          0             10          14            2
Cut at the merge (first RTL)                    472        189           1,014       190           94
Cut in the assemblers, entry bits shifted       5,343      305           7,164       3,983         4,733
Cut in the assemblers, cut bit above the rest   762        305           1,411       380           152
==============================================  =========  ============  ==========  ============  =============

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
