Token packer deadlock under held output
=======================================

RTL: commit 3886415 (before) and the same RTL with the change to ``lze_token_pack`` described below (after). The
reference model is unchanged, and every page that completed gave the model's bytes in both.

The hang
--------

At four lanes the vectors step of the compression unit test (``unit-lze_compress-vectors``) timed out in its slow
run, where the loader is sixteen times slower than the engine and the output is held for 600 of every 900 cycles.
The page was "nibble release page 1" of the case vectors. We added a packer dump at the time-out and a line per long
match at the decide stage to a copy of the testbench, and ran it with ``+verilator+seed+4``::

    [95627000] decide page 7 out_pos 112 gap 108 reach 108 released 0 nibble_new 1 total 4 nibble_at 2 | nibble_pos 132 release_word 9 written 13 fill 8
    [95628000] compose page 7 nibble_pos <= 114
    [95887000] decide page 7 out_pos 656 gap 511 reach 511 released 1 nibble_new 1 total 5 nibble_at 4 | nibble_pos 114 release_word 15 written 79 fill 19
    DUMP written 79 release_word 15 fill 19 flushing 0 room 0
    DUMP pending 1 gap 1 ended 0 in_valid 1 comp_valid 1 asm_valid 1
    DUMP nibble_pos 114 (word 14) comp_nibble_new 1 comp_nibble_fill 0 comp_released 1 comp_base 656 comp_nibble_at 4
    DUMP hold_on 000111 clear_of_hold 0 asm_go 0 comp_go 0 decide_go 0 word_valid 0 word_ready 1

The nibble byte at 114 was left pending, and 544 bytes of output followed before the next long match. The gap
saturated at 511, so the hold on word 14 was dropped and the word went out. While the output was held, staging
filled (written 79 is release_word 15 plus 64) and the assembly buffer went over its limit of 16 bytes. The match at
656 then released the old nibble, and its rest of 10 bytes or more opened a new one. The decide stage set
``pending`` and a gap of 1 in that cycle, but ``nibble_pos`` is written only at compose, so it still named byte 114.
``hold_on[1]`` then asked for ``release_word < 14``, which can never hold. Release waited for compose, compose for
the assembly buffer, the buffer for room in staging, and the room for a release.

The same stale position follows every long match that opens a nibble byte, released or not, for as long as that
bundle waits in compose. It only hangs when the old nibble word is already out and the assembly stage is stuck at the
same time. That needs a held output and more than about 530 bytes between the two nibble bytes (the 512 bytes that
staging holds ahead of the output, plus the assembly buffer), as with 542 bytes in the trace above. Nothing in it
depends on the lane count.

Fix
---

While compose holds a bundle that opens a nibble byte (``comp_valid && comp_nibble_new``), the pending-nibble hold is
dropped. The new byte lies at or past ``comp_base``, and every word in staging lies below it, so no word that the new
byte can touch is released in that window. From the next compose on, ``nibble_pos`` names the new byte and the hold
applies again. This adds one AND term from two registers to ``hold_on[1]``, in parallel with its compare. The packed
bytes are unchanged, since the hold only decides when a finished word leaves.

Three-lane case
---------------

The three-lane vectors never hung. We built pages for the hazard: 64 random bytes, a copy of their first 40 bytes
(which leaves a nibble byte pending), then, as long as the page has room, 900 random bytes followed by a 40-byte copy
from 100 to 250 bytes back. Each of these copies is released, and its rest of 30 bytes opens the next nibble byte.
The model releases four on each page. Eight such pages (Python ``random.Random(7)``, the last one as the
back-to-back page) hung the old RTL at three lanes for 10 of 40 seeds, each time on the second page. The trace was
the same, with a stale ``nibble_pos`` of 1100 (word 137) against ``release_word`` 198 and staging full (written 262).
The hang depends on where the hold phase falls: the same pages with 600, 750, 800 to 850 and 950 to 1300 random bytes
between copies hung 0 to 2 seeds in 40.

Seeds
-----

Each cell counts seeds 1 to 40 that passed, with the seed given as ``+verilator+seed+N`` to the unit test's
simulation. ``make unit-lze_compress-vectors LZE_COMPRESS_SEED=N`` now passes it the same way. The three-lane
vectors are the same case vectors written with ``--lanes 3`` and run on the three-lane build of the unit test.
Every failure was a time-out.

================================  ==========================================  =====
Pages                             Before                                      After
================================  ==========================================  =====
Case vectors, four lanes          33 (hung on 4 10 15 16 24 31 32)            40
Case vectors, three lanes         40                                          40
Unit pages, four lanes            40                                          40
Unit pages, three lanes           40                                          40
Three-lane case above             30 (hung on 5 6 11 17 18 20 24 25 29 34)    40
================================  ==========================================  =====

Without a seed argument the old RTL also hung at four lanes on the vectors of commit 3886415. After the fix the slice
bench passed every run (``make bench-lze_slice``, 2.897 bytes a cycle for the lowest class), ``make model-test``
passed, and the top bench passed every run except ``test=csr_resets``. That run fails in the same way on the RTL of
3886415 (an engine reset 8 cycles into a register write leaves the engine not done), so it is not related to the
packer. Synthesis and timing were not run for this change.

Netlist step
------------

``unit-lze_compress-netlist`` gives wrong lengths on most pages, the zero page among them (13 bytes, expected 14). It
is neither an RTL construct nor the Yosys version. Since the change to three lanes the parameter header sets
``LZE_HASH_LANES`` to 3, Yosys elaborates the engine at that default, and the parameter added to the written netlist
changes nothing. The expected frames are written for four lanes, and the model gives 13 bytes for the zero page at
three lanes and 14 at four. With ``-G HASH_LANES=4`` given to ``read_slang`` the same step passed (198,442 bytes
checked, the RTL figure at four lanes). The test file was left as it is.
