Design review
=============

The plan was reviewed against the requirements alone, in passes that each looked for one kind of fault: ordinary
operation, then limits, errors and mode changes, then the budgets. A second review read the plan and the requirements
again and raised the cases S1 to S5. Every fault below was shown with a failing case, and the plan was fixed before
the RTL was written. Two faults came later and were fixed in the RTL after the freeze: the parse rate on pages dense
in long matches (the second half of S3), which a bench run found, and S6, which a reading of the interface document
against the RTL found. The changed parse was then reviewed again from the requirements and the changed section
alone, which raised S7 to S11. The RTL already behaved as those rows require, so only the specification changed.
Running the cases of that review at four lanes then showed the packer fault S12, which was fixed in the RTL.
The four-lane derivative changes the parse in its own patches, and each such patch was reviewed again from the
requirements, the specification and the changed section alone: S13 and S14 come from the review of patch
``0002-premeasure-14``. The review of patch ``0003-premeasure-11-12`` worked released and page-end 11- and
12-byte matches, groups short of host lanes and mixed codes through the compression unit bench and found no fault
that it could show. The review of patch ``0004-ring-current-words`` compared every word that the extension took
from the ring with the page bytes, in a copy of the compression unit bench over 35 generated page sets of 15 to 25
bytes, and found no wrong byte. It raised the two wording faults S15 and S16. It also named the new paths into the
extension's data registers as a timing risk, without a failing path: on the derivative's routed slice at SS
(layout of release 1.1's clean run), the worst path into those registers has 119.9 ps of slack and the worst into
the page buffer's read enables 80.7 ps, against 25.7 ps for the slice's worst path. The last column names the test
or run that covers each.

The four-lane derivative runs the tests and runs of the last column on its own build: the same bench runs with its
case vectors, its own flat timing and clock report (R4, R13), its workload runs at four lanes (R6, R10) and sign-off's
tap check on its placed layout (R7). Its patch ``0010-tap-hold`` gives the far slices extra input credits that count
buffer places in the top's taps, not in the slice, so each slice still starts with zero credits of its own and
returns them after its reset (R3), and the top bench's ``test=resets`` passes on it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 28 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a nibble release the next long match is cut at 10. A rest of 11 or 12 bytes leaves 1 or 2, which no match can code. Coded as length 6 it copies 9 bytes, and the page decodes to 4,104 bytes.
     - serious
     - A rest of 1 or 2 bytes is coded as literals, a rest of 3 or more as a match at the same offset.
     - Model tests of lengths 10 to 13 and 25 after a release. Slice bench run ``test=lengths``. Every compressed page of the benches is also decoded by the bench's own decoder.
   * - R2
     - An error ends a decompression job while its frame still arrives. Refusing the rest deadlocks ``din_``, dropping it leaks credits, and taking it into the next job shifts every later page.
     - serious
     - The slice takes and discards the rest of the frame up to its last beat, returns the credits, then sends ``done_``. Input pointers restart at every command.
     - Slice and top bench runs ``test=errors``: errors in the first and the last beat, compression frames of 4,000 and 4,160 bytes, each followed by a good job on the same slice.
   * - R3
     - The first command after reset reaches a slice that is one reset stage deeper and still in reset. The job is lost and the slice stays busy.
     - serious
     - Credits start at zero. A slice returns its credits and raises ``done_idle`` once its own reset has ended.
     - Top bench run ``test=resets``: a descriptor waiting at reset release, sent to the nearest and to the farthest slice.
   * - R4
     - A clock trunk balanced to the slice clock pins clocks the slice's registers 85 to 120 ps late at FF. About 4,400 inbound bits then miss hold by 48 to 75 ps.
     - serious
     - The top's own trunk reaches each slice pin early by the slice's insertion delay at each corner.
     - Flat timing at SS and FF across both levels, with the hold-buffer count of each routed run (``make own-flat-timing`` on the release top: hold across the boundary +22.3 ps at FF), and the clock report's boundary skew (``make own-clock-report``: -8.3 to +2.5 ps at FF against 20 ps), both in the run record *Release 1.0*.
   * - R5
     - A completion leaves before its page's last ``dout_`` beat, by up to 8 cycles, and without bound while ``dout_tready`` is low.
     - moderate
     - A completion leaves only after its ``dout_tlast`` beat is accepted, in the order of those beats.
     - Top bench assertion, with long ``dout_tready`` stalls in run ``test=stalls``.
   * - R6
     - Loading the page before compressing gives 1,152 cycles a page, 3.56 bytes per cycle per slice, under the 0.95 target.
     - moderate
     - Hashing trails the write pointer. The per-page overhead is budgeted at 42 cycles.
     - ``FIGURE compress_bytes_per_cycle`` of the slice and top ``workload`` runs.
   * - R7
     - Registers in the 12 um channels get no well taps, because the stock tap step skips short rows closed by slices.
     - moderate
     - The floorplan script places taps in every channel row segment.
     - Sign-off's early tap check in CI, and the floorplan check's tap rows item on each top that ``make signoff`` builds.
   * - R8
     - ``SDFL`` clocks on the falling edge. In a chain it shifts two stages a cycle and halves a path's budget.
     - moderate
     - Only ``SDFH`` cells serve as scan flops.
     - The shift simulation through every chain, and the cell report, which fails on a falling-edge flop.
   * - R9
     - The plan's example slice, 89 by 134 um, has an aspect of 1.506, over the limit of 1.5.
     - moderate
     - The slice is sized from its netlist instead, and the outline was fixed at RTL freeze: a core of 644 rows (173.88 um) by 117.234 um, aspect 1.483, 52.0% full (specification, Floorplan).
     - The floorplan script stops on an aspect over 1.5. The floorplan check of utilization, and sign-off's die-area goal of the slice.
   * - R10
     - The aggregate decompression bar of 57.6 bytes per cycle is only 51.8 GB/s. The channel's 57.6 GB/s is 64 bytes per cycle.
     - moderate
     - Peak 64 bytes per cycle and sustained at least 60.8. A slice may take its next decompression frame while its page drains.
     - Top ``workload`` run, ``FIGURE decompress_bytes_per_cycle`` and ``decompress_peak_bytes_per_cycle``.
   * - R11
     - The crossing's holding registers took the synchronous reset. A reset of one side tears the address and data that the other side samples.
     - moderate
     - The holding registers have no reset and load only when a handshake starts.
     - Top bench run ``test=csr_resets``: each reset alone at its minimum length in every cycle of a register access.
   * - R12
     - A ready output from a synchronous-reset flop still shows ready at the first edge after the reset asserts, so a beat is accepted and dropped.
     - moderate
     - Every ready, acknowledge and valid output is gated by its domain's asynchronously asserted reset.
     - Top bench run ``test=resets``: resets asserted at several points within a cycle during transfers.
   * - R13
     - Skew at port registers was listed among the project's own scripts, although sign-off judges it.
     - moderate
     - The project's scripts measure skew and insertion delay across both levels, which sign-off does not.
     - The project's flat clock report.
   * - S1
     - A failed page has no last output word, so its completion never leaves and its bytes join the next page's beat.
     - serious
     - Every job ends with exactly one ``out_`` word flagged last, count 0 allowed. The top flushes the partial beat with ``dout_tlast``.
     - Slice and top bench runs ``test=errors``.
   * - S2
     - A page that starts with literals fills its first output word only after three cycles, and its first byte leaves at cycle 10.
     - moderate
     - The first bytes leave at once as a partial word. Words carry their start lane, and the top places bytes by lane.
     - Slice ``workload`` run, latency also measured on a literal-first page.
   * - S3
     - The greedy parse needs a page-buffer read inside its one-cycle loop, or every match of 7 to 9 bytes stalls it. With the window in place, pages dense in matches of 14 bytes or more still compressed at 1.51 to 2.64 bytes a cycle on the slice, against 0.95 x 3 = 2.85. Each such match held the parse 8 to 13 cycles, because the hash search's early extension took the page-buffer banks first, so match select compared only every other cycle, and a request, a result register and a skip over the covered groups came on top.
     - serious
     - Extension window: after a six-byte hit at y no match starts at y+6 to y+13, and the positions there that the match does not cover are literals. Match select's next compare has the first claim on the banks, and the hash search's reader goes before the early extension when its words run low. The hash search marks matches known to reach 14 bytes and measures every lane of the source run it reads. The parse resumes in the cycle of the last compare with the covered groups popped. The tokens are unchanged.
     - Model tests of the window. Slice bench run ``test=lengths`` with 7-byte matches. Every slice and top bench run, whose pages must give the model's bytes. The rates of 22 page classes at both levels in the run record "Compression parse on pages dense in matches" (section Figures), from pages built for that run outside the repository: 2.897 bytes a cycle or more on the slice and 22.677 or more at the top.
   * - S4
     - Output credits sent while a far slice is still in reset are lost, and with few buffer words the slice hangs.
     - moderate
     - The top gives a slice its output credits only after that slice's ``done_idle`` has arrived.
     - Top bench run ``test=resets``: full output rate after each reset.
   * - S5
     - An engine reset while the host still holds ``csr_req`` after ``csr_ack`` repeats a write that was already acknowledged.
     - moderate
     - The ``reg_clk`` half drops its crossing request when the acknowledge arrives and holds ``csr_ack`` until ``csr_req`` falls.
     - Top bench run ``test=csr_resets``: an engine reset after the acknowledge while ``csr_req`` stays high.
   * - S6
     - An engine reset that asserts while a register access crosses clears the ``eng_clk`` half's answer while the request is still up. The access is then done again in every cycle of the reset and once after it, and ``csr_rdata`` changes while ``csr_ack`` is high: a read of ``JOBS_DONE`` (5) turned to 0 up to 1.6 ns after ``csr_ack`` rose, with a 40-cycle reset asserted 1.5 to 2.8 ns before it.
     - moderate
     - The ``eng_clk`` half does no access while the engine reset is asserted, and keeps its answer to a request that is still up, so each access is done exactly once and ``csr_rdata`` holds while ``csr_ack`` is high.
     - Top bench run ``test=csr_resets``: engine resets of 8, 40 and 200 cycles asserted at every engine edge of a ``CTRL`` access, with a read and a write at each edge for 8 cycles and reads and writes in turn for 40 and 200, and ``csr_rdata`` checked at every ``reg_clk`` edge from the rise of ``csr_ack`` to the next request. The run fails 71 times on the crossing before the fix.
   * - S7
     - The window literals ran to y+13 even at the page end. A page of bytes 01 to ff with 11 22 33 44 55 66 at 4000 and at 4090 has a six-byte match at 4090 (group 1363, lane 1). As written, positions 4096 to 4103 became eight zero literals, and the page gave 4,607 bytes that decode to 4,104.
     - serious
     - The literals stop at min(y+13, 4095) and the next token starts at min(y+14, 4096) (specification, Compression, Parse). The model and the RTL already stopped there. Both give that page as 4,599 bytes that decode to it (model, and the compression unit bench at three lanes).
     - Case pages "match from 4083, 4086, 4088 and 4090 to the page end" of group ``lengths`` (slice bench runs ``test=lengths``, ``test=stalls`` and ``test=backpressure``, top bench run ``test=basic``) and the same pages in the compression unit bench at three and four lanes. The model tests fail on a model whose window runs past the page.
   * - S8
     - The pre-measure compared bytes past the page end, which read as zero. On the S7 page the source at 4000 is followed by zeros at 4006 to 4013, so the candidate at 4090 would pass as 14 bytes or more. It became a 14-byte match, and the page gave 4,600 bytes that decode to 4,104.
     - serious
     - Bytes past the page read as zero only in the hash and the stored bytes, and no compare reads them, so a candidate at 4083 or later never gets code 14 (specification, Compression, Pre-measure). The hash search already stopped its compare at the page end and passes code 6 for the candidate at 4090 (cycle trace of the compression unit bench).
     - The S7 case pages. With the page-end stop removed from the hash search, the compression unit bench hangs on each of them, while its former pages all pass.
   * - S9
     - No rule held compares behind the write pointer or the next page's load. The page buffer still holds a zero page, the new page is 32 zero bytes and then bytes 01 to ff, and the loader stops after its first 32 bytes. The candidate at 3 gives a match of 29 bytes, but compares that read the old zeros from byte 32 on make it longer, and the page decodes wrong.
     - serious
     - A word counts as written from the cycle after its write. The sequential reader and the extension read only written words and wait for the rest, the pre-measure reads only bytes that the group's own words cover, and the next page's first write waits until the engine is idle (specification, Compression, Page-buffer reads). The RTL already did so.
     - Held run of the compression unit bench, which loads that page over the zero page and stops the loader for 40 cycles after its first write. With the extension's write-pointer check removed, that page gives 4,273 bytes instead of 4,582 in the held run. The stalled run, whose loader pauses at random, already failed that change on other pages.
   * - S10
     - The read plan and the loop latency were not stated, so the rate of 2.85 bytes a cycle was not shown. A page of 283 back-to-back 14-byte matches, 237 of them at offsets whose two sides share banks, took 1,456 cycles (2.81 bytes a cycle) in a cycle model of the text with a three-cycle loop.
     - serious
     - The read order, the write-pointer rule and the loop are stated as built (specification, Compression, Page-buffer reads). The extension's next compare reads first, the pre-measure takes leftover banks, and three cycles pass from a token's last read to the next token's first read. The RTL compresses that page in 1,393 cycles back to back (2.940), bound by the hash search, and pre-measures 172 of its 283 matches (compression unit bench with a cycle trace). No bound is shown for every page.
     - Pages 4 to 7 of class ``exact_14``, whose matches share banks in both compares. The class gives 2.942 on the slice and 23.044 at the top (runs ``test=workload``), and those four pages alone 2.940 and 23.027. The review's two pages and two pages chosen to slow the RTL gave 2.937 and 22.963 in the same runs with a case folder of their own.
   * - S11
     - "Source run" and the result that the pre-measure passes were undefined. For the 14-byte match at 110 (group 36, lane 2) from 19, one reading measures bytes 25 to 32 and another does not. Both give L = 14, but the rate depends on the reading.
     - minor
     - The term is gone. The pre-measure measures the group's first six-byte candidate and the later lanes at its offset whose bytes lie in the same two words, and passes code 6 to 10, 13, 14 or 15 (specification, Compression, Pre-measure).
     - Text only. Every bench page checks its tokens against the model, whichever codes the hash search passes.
   * - S12
     - A long match that opens a new nibble byte, such as the 30-byte rest of a released 40-byte match, while the output is held and the old nibble byte's word has already left, over about 530 bytes back. The pending-nibble hold still names the old word until compose runs, and compose waits for staging room that only a release can free, so the engine hangs. The compression unit bench hung at four lanes on "nibble release page 1" for 7 of 40 seeds, and at three lanes on pages of released 40-byte copies 900 bytes apart for 10 of 40.
     - serious
     - While compose holds a bundle that opens a nibble byte, the pending-nibble hold is dropped, since the new byte lies past every word in staging. The packed bytes are unchanged (run record "Token packer deadlock under held output").
     - Compression unit bench at four and three lanes over seeds 1 to 40 (``LZE_COMPRESS_SEED``), and the case pages "released chain page 1 and 2" of group ``lengths`` in the slice runs ``test=stalls`` and ``test=backpressure``.
   * - S13
     - Back-to-back matches of 11 or 12 bytes from sources that share page-buffer banks with the match, each followed by its window literals (282 or 283 matches a page), get code 15 and stop the parse for each match. At four lanes they run at 3.426 and 3.439 bytes a cycle, below 0.95 x 4 = 3.8, with or without patch 0002. No page class of the benches holds such pages.
     - moderate
     - The derivative's hash search measures 11 and 12 as well and sends the bytes at p+10 and p+11 with the group, so match select codes them, and a released split, in the parse cycle (patch ``0003-premeasure-11-12``, specification, Compression, Pre-measure). The tokens are unchanged.
     - Step ``unit-lze_compress-shared-bank`` of the compression unit bench on the derivative's sources, four pages of 11- and 12-byte matches: 3.902 bytes a cycle (3.431 with patch 0002 alone). The step checks every byte, and fails below 3.8 bytes a cycle where the parameter header builds four lanes, which the released RTL does not.
   * - S14
     - The specification said a later lane at the same offset is coded when its first differing byte or the page end lies within the two source words. The RTL also codes it when the page ends at the first byte past the words: on a page whose bytes 4080 to 4095 are copied from 3920, the lane at 4083 gets code 13, its true length, where a checker written from the text expects code 15.
     - minor
     - The text states the rule as the RTL applies it: the lane is coded when its match ends inside the words, at a differing byte or at a page end no later than the first byte past them (specification, Compression, Pre-measure).
     - Text only. Every bench page checks its tokens against the model, whichever codes the hash search passes.
   * - S15
     - The specification quoted 3.893 to 3.894 bytes a cycle for step ``unit-lze_compress-shared-bank-long`` of the compression unit bench, which prints 3.892 with its first case seed. The range came from the two-length runs of step ``unit-lze_compress-shared-bank``. Without the patch the step gives 3.734 to 3.755 over case seeds 1 to 5, not the quoted 3.719 to 3.760.
     - minor
     - The text gives each step's figure with its seed and lengths (specification, Compression, Page-buffer reads).
     - Text only. The step fails below 3.8 at four lanes.
   * - S16
     - The specification said that a code-14 match reads only its source words and takes three cycles. In the step's timed run, 192 of 962 extension requests found both current words of the next compare in the ring; the other code-14 matches read the page buffer as before and took 1.93 cycles on average from request to finish. The parse follows the hash search closely, so the second word is often not yet written.
     - minor
     - The text says when the ring holds both words (groups up to 2w+3 written), that the ring lets the parse catch up after it falls behind rather than bounding each match, and that matches can still take four cycles (specification, Compression, Page-buffer reads).
     - Text only. The rate is held by the step's floor of 3.8 and by the slice bench's classes.

ECO 1 of the four-lane block
----------------------------

ECO 1 (output limit, specification section ECO 1 of the four-lane block) was reviewed twice before its RTL. The
plan's own review raised E1 to E4. A second review read the requirements, the specification and the changed sections
of the interface document alone, worked the cases of the change by hand, and raised E5 to E10. Each row's fix is in
the specification and the interface document.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 28 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A cut job entered the completion order at its cut beat, but its slice's record comes only at the end of the page. An incompressible page cut at 16 beats leaves its cut beat about 270 cycles into a 1,080-cycle page, and every job that ends in the next 785 cycles waits behind it, with its slice held. With one such page in eight the block compresses about 24.5 bytes a cycle against 28.8.
     - serious
     - A cut job takes its place in the completion order when its slice has finished the page. Jobs that end in between may pass it, and none leaves before its own last beat.
     - Top bench run ``test=limit_workload`` (one cut page in every eight dispatches, limits 1 and 16), whose compression figure must reach 28.8, and the check of run ``test=limit`` that an uncut job's completion leaves within a fixed bound of its last beat while a cut page is still compressed.
   * - E2
     - The change was judged against the released top's size bar. Release 1.1's top synthesized to 47,486 cells against 48,000, and a limit carried through every slice's command stages costs about 264 flops and 700 cells.
     - serious
     - The ECO level's size limit follows the corrected estimate of 48,000 cells. The limit stays at the west edge, where dispatch, merge and completion queue meet, and a trial resynthesis counts the change against the specification's budget.
     - The trial resynthesis's count in the specification, and sign-off's size check on ``lze_top_lanes4_eco1``.
   * - E3
     - ``desc_data[23:16]`` get new input registers. In release 1.1 the flow's two-corner ECO session read input ports' hold about 10 ps looser at FF than sign-off, and 68 port paths first failed sign-off by up to 2.6 ps.
     - moderate
     - The ECO stage repairs the ports' hold as sign-off reads it, and the new port registers' hold is read in sign-off's timing before the route is accepted.
     - Sign-off's hold check at FF on ``lze_top_lanes4_eco1``: on the layout of run ``eco1_e2319fd`` every hold item of its slack check passed (worst +4.7 ps). The correlation before and after is in run record *ECO 1: input-port hold in the ECO session*.
   * - E4
     - The released interface called the descriptor bits above the tag reserved and ignored. A driver that carries a sequence number 0x0105 in bits 31:16 would have set limit 5 and had incompressible pages cut.
     - moderate
     - ``CTRL`` bit 1 (``limit_enable``, reset 0) enables the field, and a job reads it at its dispatch.
     - The released bench's random reserved bits in every run with the enable at 0, and run ``test=limit``'s cases with the field set and the enable at 0 and with a ``CTRL`` write while jobs run.
   * - E5
     - The cut job's completion waited for the drop of its last discarded beat at the merge, which needs the conveyor and so ``dout_``. A host that takes the cut beat and then holds ``dout_tready`` low until that job's completion arrives stops the conveyor once other slices fill the output queue, and the completion never comes. The same host works on release 1.1.
     - serious
     - The cut and the discard move from the merge to the beat assemblers beside the slices, so the slice's words are dropped before the merge whatever ``dout_tready`` does. The cut job's end is the later of its cut beat's acceptance and the arrival of its slice's ``done_`` record, which comes over the channel.
     - The top unit bench on the ECO's tree (``make eco1-unit-lze_top``): a host that takes a cut beat and then holds ``dout_tready`` low while seven other slices fill the output queue must get that job's completion within 4,000 cycles. It came 627 cycles after the cut beat with seed 1, and the check fails on a copy of the RTL that drops the discarded beats at the merge, as the first RTL did. Run ``test=limit`` of the top bench checks that a completion follows its waiting cut beat within 40 cycles once the beat is taken.
   * - E6
     - The interface placed the cut job's completion at the end of its page in the slice, which no port shows, so a verifier could not check its order against jobs that end after the cut beat.
     - serious
     - The interface states the order in port terms: after every completion whose last beat was accepted before the cut beat, after the cut beat itself, and free against jobs whose last beat is accepted after it.
     - The completion-order check of the top bench in every run.
   * - E7
     - With a limit of 2, pages of 128 and 130 bytes both show two full beats with ``dout_tlast``. Only the completion tells the cut from the exact fit, and for the cut page it comes at the page's end, so the host learns the cut no earlier than without the limit.
     - moderate
     - The interface says what the host can learn at the cut beat and when, and that the limit saves ``dout_`` and the host's buffers. The completion timing is the one E1 asks for.
     - Run ``test=limit``: limits of exactly and one under a frame's beats, with the status of each.
   * - E8
     - The specification budgeted 900 cells against the 506 cells that release 1.1's top left under the release's size bar.
     - moderate
     - The specification states the ECO level's size limit (E2) and the state that the change needs.
     - As E2.
   * - E9
     - Nothing said which state marks a job as cut or when the per-slice state clears. Read one way, a cut job whose completion waits behind ``cmpl_ready`` goes out with status 0 and the slice's own byte count; read another, a limited job that fits gets status 6.
     - minor
     - A cut bit for each slice, set at the cut beat's acceptance and cleared when the job's record leaves, drives the patch. The beat count clears with each job's last beat, and a limit of 0 disables the compare.
     - Run ``test=limit``: a cut job whose completion waits behind ``cmpl_ready`` low, a limited job that fits, and a decompression job on the same slice after a cut.
   * - E10
     - The specification referred to a section on the ECO's layout stage that did not exist, and "the placement stays" could be read two ways.
     - minor
     - The specification's section ECO 1 stage says what moves, what is routed again and what is checked.
     - Sign-off's ``frozen`` check on ``lze_top_lanes4_eco1`` (placement, pins, pin order, outline).
