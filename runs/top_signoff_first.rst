Top: first whole sign-off run
=============================

``signoff run signoff/lze_top.toml`` on the first final top (RTL 4ada518, netlist 47,556 cells, flow f863759 and
300d04b: routed, ECO at -1.8 ps setup at one endpoint and +5.8 ps hold, 89,731 cells, GDS with the eight slices
merged). It took 49 minutes on the machine's cores, most of it in the DRC deck (2,972 s, 563 windows) and the
``rtl`` check (1,285 s). The verdict was SIGNOFF FAIL:

::

  SIGNOFF FAIL lze_top (not signed off): 7 passed; failed: gatesim, equiv, placement, macros, grid, routing,
  drc, lvs, sdc, constrained, exceptions, levels; open: rtl, structure, crossings, power, ir, corners, parasitics,
  slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Most of the failures were rows of ``signoff/pending`` written before the top had a layout. The checks behind
them passed, and the rows were removed:

=============  ======================================================================================
Check          Result
=============  ======================================================================================
equiv          netlist equal to the RTL, scan_en at 0
gatesim        the synthesized and final netlists run the bench
placement      legal, with taps
macros         the slice's views agree
grid           supply grid connected
routing        no open, short or wire outside the die
drc            258 rules of the deck, no marker; GDS and database agree
lvs            0 of 91,481 nets open, no short, every port labelled
levels         the slice's passing run on the same GDS and RTL
size           47,506 cells, buffers and ties aside (at most 48,000)
coverage       99.599% of lines, 98.955% of branches
mutants        27 of 30 and 18 of 20
=============  ======================================================================================

What failed for real:

- Sign-off's extraction wrote the trunk's tap nets with the backslashes of the slices' escaped instance names
  (``clktap_g_slice\_0\__u_slice_out``), and the SPEF reader stopped at them (STA-1670), so ``parasitics``,
  ``corners``, ``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``, ``power`` and
  ``ir`` could not run. The top's clock stage now renames the taps and their nets.
- ``crossings`` stopped at the func SDC: ``scan_in[35]`` had an ``eng_clk`` budget with a reference pin before its
  ``reg_clk`` one, which OpenSTA cannot replace. The ``eng_clk`` scan budgets now leave chain 35 out, in both
  modes.
- ``structure`` listed 142 unread inputs (reserved descriptor bits and CTRL write bits) and 36 constant outputs
  (reserved completion bits). They are allowed in the configuration, each group with its reason.
- ``rtl`` could not pair 147 registers with the RTL, all through the dispatch's credit counters and pointer,
  which synthesis recodes. ``u_desc_dispatch.*`` is listed as recoded; ``equiv`` proves the netlist.
- ``record`` needs a whole run made with ``--record``.

The own checks on the same layout: the shift simulation passed through all 36 chains of the top (102,564 flops),
the four-state reset check, the cell list and the SLVT share (0.02% at the top) passed. Flat timing showed no
violation inside the slices or across their boundaries in either mode or corner, but failed on port paths: the
constraints' reference, the mean arrival of all registers, lies 60 ps later flat than at the top (the slices'
78,336 registers count), so ``dout_`` hold read -13.0 ps at FF. Port paths are now shown apart and not judged by
that script. The clock report failed at FF: the trunk leads the slice pins by 67 to 100 ps against the slices'
116 ps insertion delay, so the boundary skew is 27 to 47 ps against the script's 20 ps. At the tree stage, on
placement estimates, every lead was within 7 ps of its aim; the routed trunk is 17 to 39 ps slower, the more the
further a column lies from the clock pin. Flat hold across the boundary is still +17.5 ps at FF.

The layout was rebuilt with these fixes and sign-off run again (run record *Top: whole sign-off run on the final top*).
