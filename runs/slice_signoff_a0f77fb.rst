Slice sign-off on the parse fix (a0f77fb)
=========================================

The slice was synthesized and laid out again after the compression parse fix (70ae1b0) and the register-file input
buffer of the slice ECO (453cdbd), in the outline fixed at RTL freeze. The whole sign-off run (``signoff run
signoff/lze_slice.toml --record``) ran on a clean clone of commit a0f77fb with the layout of that commit, and took
16 minutes.

::

    SIGNOFF PASS lze_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first ECO of the new netlist stopped with 16 router violations, all on one net: a buffer 60 um away drove the
eight byte-mask pins of page bank 0 (``wmask_in[24]`` to ``[31]``), and the router reached them with short M4 stubs
between the register file's supply pins. The ECO now puts a buffer beside such a row of input pins, as it already
did for outputs, and the route closed with no violation.

=================================  ================  ================
Figure                             f0ab4d4 (before)  a0f77fb
=================================  ================  ================
Synthesized cells                  55,487            56,043
Setup slack, worst mode and corner +36.0 ps          +37.0 ps
Hold slack, worst mode and corner  +9.9 ps           +10.9 ps
Compression, lowest page class     2.915 (workload)  2.897 (random)
Compression, workload mean                           2.942
Power (TT, workload)               76.0 mW           77.7 mW
Static IR drop, worst rail         0.39%             0.39% (VSS)
Die area                           20,700 um2        20,700 um2
Coverage, lines / branches         99.6% / 99.1%     99.6% / 99.1%
Mutants, all / control             28/30, 16/20      29/30, 16/20
=================================  ================  ================

The figures are in ``runs/signoff.csv``. Power and IR drop rest on the register files' stated power and typical-only
timing views, so they are estimates. The page cases added after a0f77fb (3886415) were not part of this run.
The surviving mutants are listed by the run: 22 (the early extension's bank claim stuck at 1, which only costs
rate), 94 and 99 (control).

Run on the packer fix (137c40b)
-------------------------------

The token packer fix (design review S12) and the released-chain case pages followed. The slice was synthesized and
laid out again, and a second whole run on a clean clone of commit 137c40b gave the same verdict in 15 minutes:

::

    SIGNOFF PASS lze_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Synthesis gave 55,853 cells, setup +37.3 ps, hold +8.8 ps, 77.9 mW, IR drop 0.39%, the same compression figures
(lowest class 2.897, mean 2.942) and the same coverage and mutant counts. The ECO stage of the slice was run again
later for a change of the ECO script that does not touch the slice, and gave the same database, DEF and GDS (GDS
sha256 9b0522b0...), so this run stands for the slice of that commit too.
