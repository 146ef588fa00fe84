Naxos-LZE specification
=======================

Naxos-LZE compresses and decompresses 4 KB memory pages in the Plain LZ77 format of [MS-XCA] (Xpress Compression
Algorithm, sections 2.3 and 2.4). One block serves one DDR5-7200 channel. It holds eight identical slice partitions
(``lze_slice``) around shared top logic (``lze_top``) and runs at 900 MHz (``eng_clk``, 1.111 ns) on ASAP7 with the
approved cell list. Each slice works on one page job at a time, and the top spreads descriptors over the slices.

What is seen at the block's ports and registers is specified in the interface document (*Naxos-LZE interface*). This
document covers the inside: the slice's units and rules, the top's units, clocking and reset, and the floorplan.

Plain LZ77 in brief
-------------------

A compressed page is a sequence of tokens. A 32-bit little-endian flag word comes before every group of 32 tokens, and
its bits are read from bit 31 down. A flag bit of 0 is a literal byte, and a 1 is a match. A match starts with a 16-bit
little-endian word, whose upper 13 bits hold the offset minus one and whose lower 3 bits hold the length minus three.
The value 7 in those bits means that the length continues ([MS-XCA] section 2.4):

=================  ================================================================================
Length L           Coded as
=================  ================================================================================
3 to 9             L - 3 in the 3-bit field
10 to 24           7 in the field, then L - 10 in a shared nibble
25 to 279          7, nibble 15, then one byte of L - 25
280 and above      7, nibble 15, byte 255, then 16 bits of L - 3
=================  ================================================================================

The nibble is shared by two long matches. The first long match writes a new byte and uses its lower nibble, and the
next long match fills the upper nibble of that byte, wherever it now lies behind. A page never needs the 32-bit length
form, so the decoder treats it as malformed.

At the end of a page the last flag word gets a 1 in every unused bit, as the compressor of [MS-XCA] section 2.3.4 does.
When the last group has exactly 32 tokens, the slot reserved after it still goes out, as a flag word of all ones.

Compression
-----------

Overview
~~~~~~~~

The stream port writes the page into the page buffer at up to 32 bytes per cycle. Hashing starts on the first bytes
written and trails the write pointer, so loading and compressing overlap. The hash search then takes ``HASH_LANES``
positions every cycle (a *group*), whatever the data. Each lane looks up one candidate in the dictionary and inserts its
own position. Match select checks the candidate against the six bytes stored with it, parses greedily, and extends
six-byte matches from the page buffer. The token packer turns tokens into bytes in the staging memory, back-patches the
flag words and shared nibbles there, and releases finished words to the output. A page ends once the parse has
coded its last byte, which can come before the last group when a match reaches the page end.

The compressed output is a function of the page alone. Stalls, backpressure and other slices change only when bytes
appear, never which bytes. The rules below are exact, and the reference model (``model/``) follows them to the byte.

Hash and dictionary
~~~~~~~~~~~~~~~~~~~

Positions run from 0 to 4095. Group *g* holds positions ``N*g`` to ``N*g + N - 1``, where N is ``HASH_LANES``, and
lane *i* takes position ``p = N*g + i``. Bytes past the end of the page read as zero in the hash and in the six bytes
stored with a position. No compare reads them. With three lanes the last group reaches past position 4095. Its lanes
beyond the page take no part in bank arbitration, lookups or inserts.

The lane hashes the three bytes at p, p+1 and p+2::

    t    = b[p] | b[p+1] << 8 | b[p+2] << 16
    h    = (t ^ (t >> 9) ^ (t >> 18)) & 0x1FF
    bank = h & 3
    word = h >> 2

The dictionary is four banks of 128 words. A word holds a 12-bit position, the six bytes from that position and a
valid bit. The valid bits sit in flops and clear at the start of every page, so a word written during an earlier page
is never used.

Each bank serves one read and one write per cycle. When several lanes of a group want the same bank, the lowest lane
wins it for both its lookup and its insert. The other lanes get no candidate and insert nothing in that group, even when
they want the same word.

Every position inserts, also positions inside a match. An insert by group *g* is visible to the lookups of group *g+1*
and later. Lookups of a group never see inserts of the same group.

Candidate length
~~~~~~~~~~~~~~~~

A lane that won its bank and read a valid word at position q compares the six stored bytes with the page bytes at p to
p+5. Its candidate length n is the number of leading bytes that are equal, counting only bytes inside the page (so n is
at most 4096 - p). A lane with no candidate has n = 0. The offset is ``p - q``, from 1 to 4095.

Parse
~~~~~

The parse is greedy and runs in position order. At a position y that starts a token:

* If n < 3, the token is a literal and the next token starts at y + 1.
* If n is 3, 4 or 5, the token is a match of length n at offset ``y - q``. The next token starts at y + n.
* If n is 6, the match is extended. Its length L is 6 plus the number of equal bytes ``b[q+6+k] == b[y+6+k]`` for
  k = 0, 1, ... until the first difference or the end of the page.

Extension needs a page-buffer read after the candidate is known, and the result comes back some cycles later. We
therefore fix an *extension window* E = 8. After a six-byte candidate at y, no match may start at positions y+6 to
y+13, so the parse never waits on a short extension:

* If L >= 14, the next token starts at y + L.
* If L < 14, positions y+L to min(y+13, 4095) are coded as literals, and the next token starts at min(y+14, 4096).

For example, a match of length 7 at y is followed by seven literals at y+7 to y+13, even if one of them has a candidate.
Near the end the window is cut at the page: a six-byte match at 4090, or a match of 10 at 4086, is the last token of
the page, with no literal after it.

Pre-measure
~~~~~~~~~~~

The tokens do not depend on which unit measures L. The hash search compares the eight bytes after the first six-byte
candidate of each group, ``b[q+6..q+13]`` with ``b[p+6..p+13]``, and passes its candidate to match select with one of
these codes:

==========  ========================================================================================
Code        Meaning
==========  ========================================================================================
6 to 10     L is the code, so match select needs no page-buffer read
13          L is 13
14          L is 14 or more, and match select compares from byte 14 on
15          Not measured, and match select compares from byte 6 on
==========  ========================================================================================

Lengths 11 and 12 are passed as 15, because a released nibble codes their last one or two bytes as literals, which
match select then reads from the page. The compare stops at the page end like L itself, so a candidate at 4083 or
later never gets code 14. A candidate at 4090 whose source is followed by zeros gets code 6.

The pre-measure takes its current-side bytes from the three words that the hash search holds for the group, and
reads the two words that hold ``q+6`` to ``q+13``. Every later lane of the group with a six-byte candidate at the
same offset is measured from the same two words, when its eight bytes lie in them. Every other six-byte candidate
gets code 15: a lane at another offset, a group whose two banks are taken (see Page-buffer reads), and a group that
lies wholly inside the match being extended.

For example, a match of 15 bytes at y whose bytes y+6 to y+13 the hash search found equal reaches match select with
code 14, and match select compares from y+14 on. The same match with code 15 is compared from y+6, and both end at
y+15. Bank arbitration, stalls and backpressure therefore change when a token is coded, never which token.

The four-lane derivative (``eco/lanes4``, patches ``0002-premeasure-14`` and ``0003-premeasure-11-12``) differs
here. Its hash search compares nine bytes, ``b[q+6..q+14]`` with ``b[p+6..p+14]``, and codes every length that it
measures:

==========  ========================================================================================
Code        Meaning
==========  ========================================================================================
0           No candidate (n < 3)
2           L is exactly 14: the first eight bytes are equal and the ninth differs or lies past the page end
3 to 5      A short match of n bytes
6 to 13     L is the code
14          L is 14 or more, and match select compares from byte 14 on
15          Not measured, and match select compares from byte 6 on
==========  ========================================================================================

Match select codes 2 and 6 to 13 in the parse cycle, with no page-buffer read and no stop. Since the first lane's
ninth byte always lies in the two words, code 14 from that lane means 15 or more. A later lane at the same offset
whose bytes run past the two words is also coded when its match ends inside them, that is, when its first
differing byte lies in the words, or when every byte that it compares equal lies in the words and the page ends
at the first byte past them or earlier. Otherwise it keeps code 15 (or 14 when its eight bytes are in the words
and equal).

A released nibble cuts a match of 11 or 12 bytes at 10 and codes the rest as one or two literals, whose bytes
match select cannot read in the parse cycle. The hash search therefore sends the bytes at p+10 and p+11 of the
group's lowest lane with code 11 or 12 along with the group. The candidate interface has no field for them, so
they travel in the low bytes of the offset fields of the group's first two other lanes with code 0, 2, 6 to 10,
13 or 14. A lane with code 0 does not use its offset, and the others share the offset of the 11 or 12 lane,
which match select writes back into them before the ring. A group without two such lanes sends its 11 and 12 as
code 15. Two lanes of a group can have code 11 or 12 only as a 12 and the 11 right after it, and the 11 then takes
the byte at p+11 of the 12. For example, a group with a 12 in lane 0 and run lanes 1 to 3 (codes 11, 10 and 9)
sends its two bytes in the offsets of lanes 2 and 3, and lane 1 takes the second one. The tokens are those of the
rules above, so the reference model serves both lane counts, and the four-lane case vectors come from the same
generator.

Page-buffer reads
~~~~~~~~~~~~~~~~~

Three units read the page buffer during compression. The hash search's sequential reader reads every page word once,
in order, into a queue of six words, from which the hash and the current side of the pre-measure take their bytes.
The pre-measure reads two source words. Match select's extension reads both of its sides itself, eight bytes a
compare, and keeps four words of each side. Each bank serves one read a cycle and goes to the first of:

#. The extension's next compare, two words of the current side and two of the source side
#. The sequential reader, while it holds four words or fewer
#. The pre-measure, when both of its banks are free, or else its candidate gets code 15
#. The extension's next two words of each side
#. The sequential reader otherwise

A word counts as written from the cycle after the loader writes it. The sequential reader and the extension read only
written words and wait for the others, so no compare sees a byte of the previous page. The pre-measure needs no such
check, because its words hold bytes that the group's three words already cover. The page buffer holds one page, and
the next page's first write waits until the engine is idle after the current page's last output word, which comes
after its last page-buffer read.

The parse stops at a token start with code 14 or 15 in cycle A. The extension sends its reads in A+1 and compares in
A+2, and the parse resumes in the cycle of the last compare, so after a single compare it takes the next token in A+3.
From a token's last read to the next token's first read is therefore three cycles. A match with code 14 takes three
cycles when its four words lie in four banks, and a match of 14 to 21 bytes with code 15 takes four, which needs the
words of its second compare read ahead. Every word that waits for its bank adds a cycle. Two consecutive words never
share a bank, but the current side and the source side share one whenever their first words are not two apart mod 4.

At three lanes a match of 14 bytes has 14 / 3 = 4.7 cycles of hashing, and the parse can fall behind for a while,
since the ring of sixteen groups keeps the hash search running. Class ``exact_14`` of the benches, whose pages 4 to 7
are back-to-back 14-byte matches whose sides share banks in both compares, runs at 2.942 bytes a cycle on the slice,
the pace of the hash search (slice bench run ``test=workload``). The read order above gives no bound for every page,
so the rate rests on the page classes of the benches.

At four lanes a match of 14 bytes has only 14 / 4 = 3.5 cycles of hashing, so back-to-back 14-byte matches that
stop the parse for three or four cycles each would set its pace, and back-to-back matches of 11 or 12 bytes with
their window literals have the same budget. In the four-lane derivative a measured match of 11, 12 or exactly 14
bytes (codes 11, 12 and 2, see Pre-measure) takes one parse cycle, also when a released nibble splits it, and
pages 4 to 7 of class ``exact_14`` run at the pace of the hash search. The slowest class of the slice bench is
``exact_14`` at 3.864 bytes a cycle against the limit of 3.8 (slice bench run ``test=workload`` with
``+cases=tests/cases/lanes4``, run record "Compression parse at four lanes: class exact_14", section "Matches of
11 and 12 bytes"). Its slowest pages are 0 to 3, which the parse codes mostly as matches of 7 to 13 bytes and window
literals, and which wait whenever the hash search could not measure a token start. No class of the slice and top
benches holds back-to-back matches of 11 or 12 bytes from sources that share banks with the match, and the
compression unit bench times such pages in its step ``unit-lze_compress-shared-bank`` (3.902 bytes a cycle).
Matches of 15 bytes or more still stop the parse.

In the derivative (patch ``0004-ring-current-words``) the extension takes the current side of a match from match
select's ring where it can, so that only its source side reads the page buffer. Every ring entry holds its
position's page byte, and at four lanes a page word is exactly two groups, so word w lies in ring slots 2w and
2w+1 (mod 16). The extension takes word w from the ring while the ring holds both groups, that is, once group 2w+1
has been written (2w+1 < tail) and until group 2w+16 writes over slot 2w (2w+16 >= tail). It reads the word only
when the ring does not hold it. The word enters the same data register in the same cycle as a read would, so the
compares and the resume are unchanged, and so are the tokens. A match with code 14 whose two current words are
both in the ring (the hash search has written groups up to 2w+3) reads only its two source words, which never
share a bank, and takes three cycles. When the parse follows the hash search closely the second word is often
not yet written, so it is read as before and the match can still take four cycles. The ring therefore does not
bound each match. It lets the parse catch up whenever it has fallen behind, so that back-to-back matches run at
the pace of the hash search. Back-to-back matches from sources that share banks with the match, in the
compression unit bench with its first case seed, run at 3.893 bytes a cycle for lengths 15 and 16, 3.894 for 17
and 18, and 3.892 for 15 to 18 in one run (step ``unit-lze_compress-shared-bank-long``, which fails below 3.8).
Without the patch they ran at 3.719, 3.760 and 3.755, and at 3.734 to 3.755 over case seeds 1 to 5 of the last
step. At three lanes a word does not fall on groups, and the extension reads both sides as before.

Tokens to bytes
~~~~~~~~~~~~~~~

Tokens are coded in order as [MS-XCA] section 2.3.4 codes them: a new flag word slot is reserved at the start of the
stream and after every 32nd token, and each flag word is written back when its 32 tokens are known. A long match that
finds no pending nibble byte writes a new byte with its value in the lower nibble, and the byte stays pending. The next
long match puts its value in the upper nibble of the pending byte.

Nibble release
~~~~~~~~~~~~~~

A pending nibble byte holds up a staging word, and a page may have no later long match to fill it. The packer therefore
releases a pending nibble byte once the output has moved 256 bytes past it, with its upper nibble zero. The decoder
still reads that zero nibble at the next long match, so the next long match must be coded with a nibble of 0, which is
length 10.

The rule, checked when a long match (L >= 10) is coded with its 16-bit match word at output offset o (the offset of
its first byte, after any flag slot reserved before it), and a nibble byte is pending at offset m:

* If o - m < 256, the match is coded normally and fills the upper nibble.
* Otherwise the byte was released. The match is coded as length 10 (field 7, nibble 0 from the released byte). The rest,
  R = L - 10 bytes at the same offset, follows at once: as a new match of length R when R >= 3 (a long one starts a new
  nibble byte), and as R literal tokens when R is 1 or 2, since no match shorter than 3 has a code.

Each token of the split takes its own flag bit. For example, with a released nibble, a match of 11 bytes becomes a
match of 10 and one literal, and a match of 25 becomes a match of 10 and a match of 15.

End of page
~~~~~~~~~~~

After position 4095 the last flag word is completed with ones, and a still pending nibble byte keeps its zero upper
nibble. The job's output is the whole byte stream, in order. A page of 4096 literals gives the largest output, 4612
bytes, which end in the all-ones flag word that follows a full last group. A compression frame that is not exactly
4096 bytes ends the job with the frame status (see Errors).

Decompression
-------------

The compressed frame arrives on ``in_`` into the dictionary, which serves as a 4 KB input FIFO in this mode and is
bypassed when empty. The decoder resolves two tokens per cycle from a window of 16 input bytes, which holds two tokens
of the largest size and a flag word. The copy unit writes literals and match copies into the page buffer, eight bytes
per cycle, and sends them to ``out_``. It keeps the last 32 output bytes in flops, because a byte written to the page
buffer is not readable in the same cycle and offsets below 8 repeat within one output word.

Decoding follows [MS-XCA] section 2.4, with these rules at the edges of a frame:

* When a new flag word is due and the frame has no bytes left, the frame has ended. When 1 to 3 bytes are left, the
  frame is truncated.
* When a token starts and the frame has no bytes left, the frame has ended. The remaining flag bits are not examined.
* A frame that ends with exactly 4096 output bytes is good. One that ends with fewer is truncated.
* A token that needs more bytes than the frame has left (a match word, a nibble, a length byte or the 16-bit length)
  is truncated.

A slice may take its next decompression command and frame into the FIFO while the current page drains, as long as the
FIFO has room.

Errors
~~~~~~

The first error in stream order ends the job, with one status. Within one token the fields are checked as they are
read: a missing byte (truncated) or a bad length form comes first, then the offset, then the overrun.

======  ===========  =========================================================================
Code    Name         Cause
======  ===========  =========================================================================
0       ok           The job completed
1       offset       A match reaches before the start of the page
2       overrun      A token would write past output byte 4096
3       truncated    The frame ends inside a flag word or a token, or ends short of 4096 bytes
4       length       The 32-bit length form, or a 16-bit length below 22
5       frame        A compression frame of other than 4096 bytes
======  ===========  =========================================================================

After an error the slice still accepts the rest of the frame up to its last beat, returns the credits, discards the
bytes and then sends ``done_``. The output ends with a last word after the frame's last beat for a decompression
error, and as soon as the fault is seen for a compression frame. The bytes already sent stay sent, and the
completion gives their count. The slice never writes outside its page buffer and never waits for input that the
frame will not bring.

Slice
-----

Units
~~~~~

=====================  ====================  ====================================================================
Unit                   Module                Job
=====================  ====================  ====================================================================
Stream ports           ``lze_slice_port``    Commands, input beats and credits, page loading, output words,
                                             completions, mode of the shared memories
Hash search            ``lze_hash_search``   ``HASH_LANES`` lookups and inserts per cycle over the four banks
Match select           ``lze_match_select``  Candidate check, greedy parse, extension from the page buffer
Token packer           ``lze_token_pack``    Tokens to bytes in staging, flag and nibble back-patching, release
Decoder                ``lze_decoder``       Input window, FIFO and bypass, two tokens per cycle
Copy unit              ``lze_copy_unit``     Literal and match bytes, eight per cycle, page-buffer history
=====================  ====================  ====================================================================

Memories
~~~~~~~~

All memories are 1R1W macros behind wrappers (``lze_ram_128x64`` around ``fakeregfile_128x64`` and ``lze_ram_64x64``
around ``fakeregfile_64x64``). A read returns the word in the next cycle and holds it until the next read. A read and a
write of one address in the same cycle return the old word.

============  ================  ===============================================  =================================
Memory        Macros            Compression                                      Decompression
============  ================  ===============================================  =================================
Page buffer   4 x 128x64        Input page; word w in bank w mod 4               Output page, the copy history
Dictionary    4 x 128x64        Hash table                                       Input FIFO for the frame
Staging       1 x 64x64         Packer output window (512 bytes)                 Held idle
============  ================  ===============================================  =================================

Word w of the page buffer holds page bytes 8w to 8w+7 and sits at address w >> 2 of bank w mod 4, so eight
consecutive bytes never need more than two banks.

Slice interface
~~~~~~~~~~~~~~~

The slice's ports are registered on both sides and use valid with credit return, so the top can add channel stages
without touching the slice. Credits start at zero after reset on both sides. Once its own reset has ended, a slice
returns its full credits (two command slots and four beat slots) and raises ``done_idle``. The top gives a slice its
eight output-word credits only after it has seen that slice's ``done_idle``, so no credit is lost to a slice still in
reset. The slice takes up to 16. The output credit loop (slice output register, two channel stages, the assembler's
head register, which a word enters the cycle after it arrives and leaves with its credit, and two stages back) is
eight cycles, so eight credits keep one word a cycle flowing. The assembler holds the eight words in the head
register and a queue of seven entries behind it.

A command slot is held from the command's arrival until its completion, and its credit returns with ``done_valid``.
A slice therefore never holds more than two jobs. A compression frame is legal only as 64 full beats, the last of
them flagged, or 64 full beats followed by an empty last beat. Any other shape ends the job with the frame status.

Every job ends with exactly one ``out_`` word with ``out_last``, failed jobs included. An output word carries the
bytes of its aligned 8-byte slot of the job's byte stream, from lane ``out_start`` for ``out_count`` bytes, and each
word starts where the previous one ended. The first bytes of a page go out at once as a partial word, so the
decode latency holds for any data. A word with no bytes only occurs as the last word.

Compression mode and decompression mode change only when the slice is idle, because the dictionary changes its role.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

=====================================  ============================================================================
Figure                                 Target
=====================================  ============================================================================
``compress_bytes_per_cycle``           at least 0.95 x ``HASH_LANES`` per slice, back-to-back pages
``decompress_bytes_per_cycle``         at least 7.6 per slice on long-match pages; 60.8 for the block
``decompress_peak_bytes_per_cycle``    8 per slice, 64 for the block, in the best 64-cycle window
``decode_latency_cycles``              at most 9
=====================================  ============================================================================

Decode latency is counted from the clock edge at which the slice's input register takes a compressed beat to the edge
at which its output register presents the first output byte, on an idle slice. The budget is:

=====  ==================================================================
Edge   Stage
=====  ==================================================================
0      input register takes the beat
1      decoder window loaded, the beat's bytes bypassing the FIFO
2      decoder stage 1, boundaries of two tokens and the flag word
3      decoder stage 2, lengths, offsets, output position and errors
4      copy unit stage 1, word cut, source lanes, page-buffer read
5      copy unit stage 2, word built and written
6      output register
=====  ==================================================================

This leaves three cycles of margin against the limit of 9. The slice bench measures 6 (run ``test=workload``).

Per-page overhead in compression. A page takes at most 4096 / ``HASH_LANES`` cycles of hashing, 1,366 at three lanes,
and the stream fills it in 128 cycles. Every cycle between pages costs throughput. For the slice figure of 0.95 the
overhead must stay under 1366 x (1/0.95 - 1), about 72 cycles at three lanes (53 at four), and for the block figure of
0.9 under about 150 (110 at four). We budget it as:

================================================  =======
Item                                              Cycles
================================================  =======
Hash and parse pipeline drain                     10
Last flag group and words out of staging          26
Next page's first bytes loaded and first hash     6
Command already queued in the slice               0
Total                                             42
================================================  =======

The rate must hold whatever the data, so the benches measure it on eleven page classes back to back (run
``test=workload``): random bytes, text, one repeated byte, dense copies of 7 to 13, 14 to 20 and 30 bytes and more,
exact 6 and 14-byte copies, copies that end one byte before a candidate and 15-byte copies aligned to lane 0. At three
lanes the slowest class on the slice is random bytes at 2.897 bytes per cycle (0.966 of the lane count), and the
workload's mean is 2.942 (run record "Compression rate by page class").

Top
---

======================  =======================  ==================================================================
Unit                    Module                   Job
======================  =======================  ==================================================================
Descriptor dispatch     ``lze_desc_dispatch``    Descriptor queue, slice choice, ``cmd_`` with credits
Data distribution       ``lze_data_dist``        Routes each input frame to its slice over the 512-bit trunk
Data collection         ``lze_data_collect``     Assembles each slice's words into 64-byte beats, fair merge
Completions             ``lze_cmpl_queue``       ``done_`` records, released in ``dout_tlast`` order on ``cmpl_``
Registers               ``lze_csr``              Register file in ``eng_clk``
Register crossing       ``lze_csr_cdc``          Request and acknowledge handshake between ``reg_clk`` and ``eng_clk``
======================  =======================  ==================================================================

Dispatch sends a descriptor to an enabled, ready slice. An idle slice (no job) is preferred. A decompression
descriptor may also go to a slice whose only job is a decompression, so the next frame fills its FIFO while the page
drains. Among equal candidates the first at or after a rotating pointer wins, and the pointer then moves past it.
Input frames arrive in descriptor order, so the distributor sends each frame to the slice of the oldest descriptor
whose frame has not ended.

Each slice's words are assembled near the slice into 64-byte beats, with the bytes at their lanes within the beat. A
beat leaves when its 64 bytes are present and the job's next word has shown that it is not the last one empty, or
when the job's last word has arrived. A good job therefore never ends with an empty beat.

The merge onto ``dout_`` is a conveyor of beat slots along the channel, in a fixed rotation that gives every slice
one 64-byte slot in every eight cycles. That equals a slice's peak of 8 bytes per cycle, so no slice waits for
another and all eight together fill ``dout_`` at 64 bytes per cycle. A closed beat waits at most seven cycles for its
slot. Lower-row slices are numbered 0 to 4 from west to east and upper-row slices 5 to 7 from west to east, so the
slices stand in five columns along the channel. The conveyor has one stage in each column, and a slice's beats enter
at the stage of its own column. A stop is decided at the west edge from the output queue's room and reaches every
stage three cycles later, through a middle register and a copy of the stop at each stage. The queue holds four
beats, in the output register that drives ``dout_`` and three entries behind it, and covers the three stops in
flight, because a beat that leaves in the deciding cycle frees its place. A beat from the conveyor goes straight into
the output register when that is free and no entry waits, so it reaches ``dout_`` one cycle after it leaves the
conveyor either way.

Every port of the top's data interfaces starts or ends at a register beside the west edge, or passes a few gates
only: ``dout_`` from the output register, ``cmpl_`` from a port register behind the completion queue's staging
register, ``desc_`` into an input register that holds an accepted descriptor for a cycle before the dispatch queue
(whose ready counts it), and ``din_`` into the trunk's input register. ``din_tready`` is the one port output that
comes through logic: the frame's slice and its credit count.

No register stage spans more than one column, about 130 um of channel, because a wide hop over several columns
cannot meet the cycle at SS. The input trunk is registered at the west edge and then runs east through one tap per
column. A tap loads only for beats bound for its own column or further east, and every slice takes its beats from the
tap of its column. Descriptors, the slice reset, credits and completion records cross a slice's own channel in two,
three or four register stages, one for each 130 um between the slice and the west edge. Between a slice and its beat
assembler, which is placed beside it, there are always two stages.

======  ==========  ==========  ===============  ===============  ==============  ==============
Column  Slices      West edge   ``din_`` beat    Descriptor       Channel stages  ``in_`` credit
                    x (um)      (edges)          (edges)          to the west     loop (cycles)
======  ==========  ==========  ===============  ===============  ==============  ==============
0       0, 5        25          2                4                2               7
1       1, 6        157         3                4                2               8
2       2, 7        289         4                4                2               9
3       3           421         5                5                3               11
4       4           553         6                6                4               13
======  ==========  ==========  ===============  ===============  ==============  ==============

The edges count from the acceptance on the port to the slice's input pin. A word from a slice reaches its beat buffer
three edges after the slice's output register. The credit loop runs from a beat's acceptance to the cycle in which
the credit for its slot can be spent again: the edges to the slice, three cycles in the slice (input register, the
beat's second half written, credit register) and the channel stages back. In the top testbench at four lanes, the
fifth beat of a frame follows the first by 9, 11 and 13 cycles in columns 2, 3 and 4 (run record "Top compression
rate at four lanes"). A slice takes a 64-byte beat every two cycles and has four beat slots, so a loop of up to
eight cycles keeps one slice at 32 bytes per cycle. A slice in column 2, 3 or 4 therefore loads a compression frame
in 142, 172 or 202 cycles instead of 128, at 29, 24 or 20 bytes per cycle. At three lanes the eight slices together
compress only about 24 bytes per cycle, and the frames go to them in turn, so this costs the block little.

The four-lane derivative (``eco/lanes4``, patch ``0010-tap-hold``) differs here, because at four lanes it costs the
block directly. A page takes 1,024 cycles of hashing, and eight frames at 32 bytes per cycle take as long on the
input stream, so the stream has no time to spare. With the loads above, eight frames took 1,164 cycles of the stream,
every slice waited about 88 cycles a page for its frame, and the block compressed 28.0 to 28.4 bytes per cycle on
the classes that the slices compress at full rate.

In the derivative a slice in column 2 has one input credit more than its four beat slots, and a slice in column 3 or
4 has two more. Its credit counter at the west edge starts at that number. A beat that reaches the slice's tap when
the slice has no free slot waits in the tap. With two extra credits, the next beat waits in the tap one column west
until the first has gone on. The free slots are counted next to the slice, from its own ``in_`` credits taken through
one register, so the loop that decides the hold is four cycles long:

======  ======  =============  ==============  ===================
Column  Slices  ``in_``        Taps that hold  Frame load (cycles)
                credits
======  ======  =============  ==============  ===================
0, 1    0, 1,   4              none            126 to 128
        5, 6
2       2, 7    5              2               126
3       3       6              3 and 2         126
4       4       6              4 and 3         137
======  ======  =============  ==============  ===================

A tap that holds a beat must not load another, and it can hold one only while its slice has more than four credits
out. After the last beat of a frame for such a slice, a later frame whose beats pass one of that slice's holding
taps therefore waits until the slice has no more than four credits out at the west edge. This takes at most a few
cycles, and ``din_tready`` depends on these drain flags as well as on the frame's slice and its credit count. A slice never
gets more than four beats, so the slice and its interface are unchanged.

The added registers sit in the channel of their own column: the slot counter, its credit register and the hold flag
beside the slice's tap, the second hold flag beside the tap one column west, and the drain flags beside the credit
counters at the west edge. No signal of the hold logic crosses more than one column in a cycle. There are 26
registers in all, and synthesis counts 212 cells more than for the derivative without the patch.

Eight frames then take about 1,025 cycles of the stream, and the block runs at the slices' own pace of about 1,080
cycles a page, at 30.1 to 30.5 bytes per cycle on every class but ``exact_14`` (top testbench run ``test=workload``
with ``+cases=tests/cases/lanes4``, all patches of ``eco/lanes4`` applied). Of the cycles beyond the 1,024 of
hashing, about 30 pass from the first beat to the slice's completion and about 27 from the completion through
``cmpl_`` to the next dispatch and its first beat.

A completion is released only after its descriptor's ``dout_tlast`` beat has been accepted, and completions leave in
the order of those beats.

Clocks and resets
-----------------

``eng_clk`` runs every slice and all top logic except the register port. ``reg_clk`` (100 MHz, asynchronous) runs only
the register port and its half of the crossing. The register port's request is synchronized into ``eng_clk``, the
access is done there, and the acknowledge is synchronized back. Address, write data and read data are held stable
across the handshake and cross as qualified data. Their holding registers have no reset and load only when a handshake
starts.

The ``reg_clk`` half drops its crossing request as soon as the acknowledge comes back, and holds ``csr_ack`` itself
until the host drops ``csr_req``. The engine therefore never sees a request twice, even when an engine reset clears
its own half while the host still holds ``csr_req``.

Each reset asserts asynchronously and releases through a two-stage synchronizer in its own domain. Every other flop
uses a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The top pipelines the synchronized
``eng_rst_n`` to each slice through two to four register stages in the channels (more for the far columns), and the
slice takes it as a synchronous input.
Every ready, acknowledge and valid output of the block is gated by its domain's asynchronously asserted reset, so no
port accepts a transfer while the logic behind it is in reset.

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns. In ``func`` mode ``scan_en`` is 0.

Size
----

The requirements estimate 26,000 cells a slice and 16,000 for the top's own logic, until trial synthesis. Synthesis at
SS counts, without fill, taps and macros:

=================  ===============================  ===============================  ==========================
Level              First synthesis                  With three hash lanes            Planned size from now on
=================  ===============================  ===============================  ==========================
``lze_slice``      56,984 cells, 10,368 flops       55,534 cells, 9,792 flops        56,000
``lze_top`` (own)  90,649 cells, 26,562 flops       47,246 cells, 24,188 flops       48,000
=================  ===============================  ===============================  ==========================

The four-lane derivative (section Four-lane derivative) was counted again at its first synthesis, on the released
RTL with ``HASH_LANES`` = 4 and no other change, beside the released netlists of the same synthesis run:

=================  ===============================  ===============================  ==========================
Level              Release 1.0 (three lanes)        Derivative, first synthesis      Derivative, all patches
=================  ===============================  ===============================  ==========================
``lze_slice``      55,862 cells, 9,773 flops        58,615 cells, 10,359 flops       59,984 cells, 10,791 flops
``lze_top`` (own)  47,492 cells, 24,236 flops       47,282 cells, 24,236 flops       47,494 cells, 24,262 flops
=================  ===============================  ===============================  ==========================

Four lanes cost the slice 5% more cells (7% with the derivative's patches), well inside the locked planned size of
52,000 times sign-off's bar of 1.5.

The slice's first count was 2.2 times the estimate at four lanes. The lane count sets the size, and three lanes come
nearest the estimate, so ``HASH_LANES`` is 3. The rest is function that the estimate left out: the compression
engine alone is about 29,000 cells at three lanes (hash search 8,000, match select with extension 13,000, packer
8,800), because the parse, the candidate ring and the packer's decide loop must each fit one 1.1 ns cycle at SS. The
decompression engine is about 14,400 cells, most of them in the 16-byte window select and the copy unit's per-lane
sources, and the port about 5,700, of which 3,000 are flops of the beat buffer.

The top's first count came from 16 word credits a slice backed by word queues and wide channel stages. Eight credits,
clock-gated beat buffers and flop chains that store true and complement values in turn brought it to 43,737, and a
trunk tap and a conveyor stage for each column of slices, which the layout asked for, raised it to 47,246. Head
registers in the assemblers, the output register of ``dout_``, the port register of ``cmpl_`` and the input register
of ``desc_``, which the first routed top asked for (run record *Top: first detailed routes, the port paths and the hold buffers*), brought it to 47,556. About
half of the top's cells are flops of the 512-bit trunk, the beat assembly and the output queue. The locked planned sizes
are 52,000 cells for the slice and 32,000 for the top, and both levels stay inside sign-off's bar of 1.5 times them.

Floorplan
---------

Slice
~~~~~

The slice is a rectangle. Its core holds the cells and the nine macros at the starting utilization of 52%:

.. code-block:: text

    macros   8 x (8.36 x 33.6) + 8.36 x 28.0        = 2,481 um2
    cells    synthesis area with scan flops          = about 8,200 um2
    core     (2,481 + 8,200) / 0.52                  = about 20,500 um2
    shape    aspect 1.48, so about 117 um x 174 um

The outline was derived once, at RTL freeze, from the frozen netlist in this way, and the floorplan script now
takes it as a number: a die of 118.314 by 174.960 um (20,701 um2, the specification's die-area goal for the slice),
a core of 117.234 by 173.880 um inside a 0.54 um margin (2,171 sites by 644 rows, aspect 1.48), 52.0% full with
scan flops on the netlist of RTL 4ada518. A later netlist is laid out in the same outline.

The pins are all on the north edge, which faces the top's channel, with ``eng_clk`` and ``eng_rst_n`` in the middle. A
column of four 128x64 banks is 134 um, too tall beside the logic, so the west edge holds three banks and the staging
memory, the east edge three banks, and the last two dictionary banks stand back to back on the south edge. The macros'
pins (M4, all on one edge) face inward, toward the units that use them, and 4 um in front of each pin edge stay half
free during global placement for hold buffers.

Top
~~~

The top is an L. Its bounding box is W by H with W = 1.6 H, and the northeast notch (0.35 W by 0.4 H) belongs to the
PHY control macro. With slice width w, slice height h, channel c, west spine p and south strip s:

.. code-block:: text

    W = p + 5w + 4c = 25 + 5 x 120.7 + 4 x 12     = about 677 um
    H = W / 1.6                                    = about 423 um
    s = H - 2h - c = 423 - 2 x 178.5 - 12          = about 54 um
    notch: x from 0.65 W = 440 um, y from 0.6 H = 254 um
    upper row ends at p + 3w + 2c = 411 um         < 440, clear of the notch
    lower row top at s + h = 232 um                < 254, under the notch

The outline was fixed at RTL freeze from these sizes on the frozen slice, and the floorplan script takes it as a
number: an L in a box of 665.226 by 415.800 um (276,601 um2, ratio 1.600, the specification's die-area goal for the
top), notched from x = 432.378 um and y = 249.210 um.

Five slices form the lower row across the full width (slices 0 to 4 from west to east) and three form the upper row
in the west part (slices 5 to 7). The upper row is mirrored so that every pin edge faces the one horizontal channel,
where the trunk, the beat assembly and the merge run. The slices' pins stand on their M3 tracks, so the step from
slice to slice is a multiple of 0.108 um, the common multiple of the site and the M3 pitch. The step is 130.248 um,
the largest such multiple that keeps the channel at most 12 um, and every channel, between the rows and between the
slices, is 11.934 um wide. The west spine takes what the slices and channels leave of the fixed width, 25.380 um.
Cells of the top sit only in the channels, the west spine and the south strip. The channel rows are closed by slices
at both ends, so the floorplan script puts taps into every channel row segment itself.

The streams, descriptors and completions are on the west edge, and the register port, clocks, resets and scan pins on
the south edge. Slices route on M1 to M5, so the top's signals cross them on M6 and M7. M8 and M9 carry only power.

Slice port budgets
------------------

Every slice input and output is registered inside the slice, and the top adds two channel register stages in front
of it. The top's clock trunk reaches each slice clock pin early by the slice's own insertion delay, so a channel flop
and the slice's port register are clocked together. A slice port therefore sees one channel flop at the far end of at
most about 150 um of wire. Its budget is what that flop and wire take at SS, with the 5% derate, rounded up:

=================================================  ========  ========
Item                                               Input     Output
=================================================  ========  ========
Channel flop clock to output (SDFHx2)              70 ps
Its driver (INVx3) into the wire                   31 ps
150 um of wire (32 ohm/um, 0.17 fF/um)             64 ps     64 ps
Channel flop setup at the wire's slew                        43 ps
Sum, with the 5% derate                            173 ps    112 ps
Budget                                             180 ps    120 ps
=================================================  ========  ========

The load on each slice output is 27 fF. Minimum delays are 0, so the slice meets hold without credit from the channel.
The scan ports of the slice get 800 ps in the functional mode, since their chains run unregistered from the top's
scan pins, and 2,500 ps in shift mode. These figures come from the kit's SS Liberty and the flow's wire values on an
RC ladder. They are estimates until flat timing of the routed top with its slices confirms them.

Power grid and IR drop
----------------------

The static IR-drop limit of 3% is split as 1.0% in the slice and 2.0% in the top, because the drops of the two levels
add. Macros count 1.5 mW for each 128x64 and 1.0 mW for each 64x64 instance. The slice's grid has M1 and M2 rails and
M5 straps, 0.12 um wide and 2.976 um apart for each rail, and these 39 straps a rail are its supply pins. The top's
share is 14 mV at 0.7 V, from the bumps to every load, as sign-off's static analysis measures it.

Top grid
~~~~~~~~

Each pitch below holds one VDD and one VSS strap. M8 and M9 carry no signals, so their straps are wide and close.
Over the slices the top's M6 straps land on the slices' M5 straps at every crossing, and M7 is four times as dense as
in the channels. The cut pitches above M6 are those that the kit's rules accept.

======  ===============================  =====================================================  =======================
Layer   Channels, spine and south strip  Over the slices                                        Vias to the layer above
======  ===============================  =====================================================  =======================
M1, M2  Rails along the cell rows                                                               Stacked to M5
M5      0.12 um at 5.4 um                The slices' own straps                                 Two 0.288 um bars
M6      0.288 um at 5.4 um               0.288 um pairs at 5.4 um, and five pairs at 0.72 um    6 cuts, or 4 bars
                                         across the slices' middle line
M7      0.544 um at 10.8 um              0.288 um at 2.7 um                                     Cut pitch 0.078 um
M8      2.0 um at 6.0 um                 2.0 um at 6.0 um                                       Cut pitch 0.114 um
M9      1.6 um at 5.4 um                 1.6 um at 5.4 um                                       To the bump pads
======  ===============================  =====================================================  =======================

The band of M6 pairs answers the way sign-off loads a slice. It takes a slice's current (76.0 mW, so 108.6 mA on each
rail) out of the middle of each of its 39 M5 straps and joins those points into one node. A slice is therefore a line
load of 0.92 mA/um across its middle, and the slice's drop is the drop of that line. A slice strap has 3.86 ohm/um, so
every micron of M5 between the line and the next M6 strap adds a large drop. The band puts a strap of each rail 0.18
um from the line and four more within 1.62 um of it, M7 collects the band every 2.7 um, and an M8 strap of each rail
lies within 1.5 um of the band in both slice rows.

Bumps
~~~~~

The block is fed by a checkerboard of VDD and VSS bumps at a 50 um pitch with 25 um pads, a fine-pitch copper pillar
flip-chip pattern. A coarser pitch leaves the slices' middle lines too far from the pads for M8 and M7 to carry their
current. Every site over the block is a supply bump, since the block's signals leave on chip wires at its edges. The
rows are phased so that the middle lines of both slice rows lie 6.5 um from a row of pads, under the pads, and the
first column is half a pitch from the west edge. The L outline then holds 45 VDD and 44 VSS bumps.

A pad reaches its rail's M9 straps through V9 over its whole area, and the current leaves M9 through the V8 arrays
where those straps cross the rail's M8 straps. Each pad is therefore modelled as feed points at those crossings under
it, 12 to 20 a pad. Note that sign-off's network joins each piece of M9 between two V8 arrays to one of them only, so
M9 carries no current between arrays and the spreading is left to M8 and M7.

Budget
~~~~~~

The budget is for the worst slice, at 108.6 mA a rail. Resistances are sign-off's: 0.463 ohm a square on M5, 0.380 on
M6 and 0.401 on M7 to M9, and 11.8 ohm a cut on V5, 8.2 on V6 and V7 and 6.3 on V8, where a 0.288 um bar counts as
eight cuts.

=============================  ======  =====  ==========================================================================
Segment                        Share   mV     Reasoning
=============================  ======  =====  ==========================================================================
Slices' M5 straps to the band  0.30%   2.10   0.18 um of strap (0.69 ohm) to the nearest band strap, with the band's
                                              further straps 0.54 to 1.62 um away in parallel, make 0.88 ohm a strap
                                              with its vias. The 39 straps in parallel give 0.023 ohm and 2.4 mV, of
                                              which about 60% is in M5
V5 into the slices             0.20%   1.40   0.74 ohm a crossing (two bars), the rest of those 2.4 mV
M6                             0.15%   1.05   A band strap carries up to 2.5 mA between M7 straps 2.7 um apart
                                              (3.6 ohm), 1.1 mV for one strap, shared by the band
V6                             0.10%   0.70   Four bars (0.26 ohm) at each of 220 crossings of M7 with the band
M7                             0.20%   1.40   2.5 mA a strap (1.39 ohm/um) into the rail's M8 straps 0.5 to 1.5 um away,
                                              above and below the band
V7                             0.10%   0.70   104 cuts (0.08 ohm) a crossing of M7 and M8, 2.5 mA or less each
M8                             0.25%   1.75   909 mA a rail over 45 pads, 20 mA a pad on average, spread on 2.0 um
                                              straps of 0.20 ohm/um
Pads to M8 (M9 and V8)         0.25%   1.75   238 cuts (0.026 ohm) at each of 12 to 20 crossings under a pad
Reserve                        0.45%   3.15   The top's cells on their rails, changes of the workload's power, and the
                                              spread between slices and rails
Total                          2.00%   14.0
=============================  ======  =====  ==========================================================================

The spreading on M8 and M7 between the pads has no simple closed form, so its share was set from analysis of the whole
grid and is checked by sign-off's ir check. The grid that the flow builds, its drop by segment and the top's timing
and routing with it stand in the run record *Top: power grid and static IR drop*.

Scan
----

Every flop except the synchronizer stages is a rising-edge ``SDFH`` scan flop, swapped in after the floorplan. Each
slice has four chains, stitched by location, and the top has three ``eng_clk`` chains and one ``reg_clk`` chain, so no
chain mixes clocks and none ends on a synchronizer's first stage. ``SDFH`` has only an inverted output, so a chain
with an odd number of flops inverts the data it shifts and one with an even number does not. The slices' chains go
straight to the top's scan ports. The clock gates' test enable is ``scan_en``.

At the top the chains are stitched a second time once the clock tree stands. Each chain keeps its strip of flops,
but takes them leaf by leaf of the tree (the buffer or clock gate that drives the clock pins), so that most shift
paths start and end on one leaf. Stitched by location only, neighbours hung on different clock gates, and the tree
stage needed 16,431 hold buffers; along the leaves it needed 6,385 (run record *Top: first detailed routes, the port paths and the hold buffers*).

The ``scan_en`` tree runs from a root at the port through a trunk, which the layout repairs like any long net, to
branch buffers and leaves. The scan stage bins the flops before the final placement moves them, so the top's ECO
stage builds the levels below the branch buffers again on the placed flops. A leaf takes at most 24 ``SE`` pins within
8 um, and a group buffer takes at most 8 leaves within 20 um and hangs on the nearest branch buffer. Branch and trunk
buffers that are left without loads are removed. The new nets are sized before the router draws them, so the flow
reads them on its wire estimate, while the trunk nets that keep their wires are read on the flow's extraction. On the
routed top of run ``top_0a9fcd8``, sign-off's slew on the tree's nets came out at most the factor below times the
flow's reading of the same layout. Each kind of net is held to the 320 ps limit at SS divided by its factor:

==============================================  ===============  ============================  ========
Nets                                            Flow's reading   Sign-off / flow, worst        Budget
==============================================  ===============  ============================  ========
Leaf and group nets, routed under 50 um         estimate         1.28                          250 ps
Branch nets, and trunk nets that lost a load    estimate         2.17 (routed over 100 um)     147 ps
Trunk nets that keep their wires                extraction       1.05                          305 ps
==============================================  ===============  ============================  ========

The extraction's factor is taken over the nets whose sign-off slew exceeded 150 ps, since only those come near the
limit. Nets that the estimate reads within 50 um are not safe by their span alone: a route that detours can double
their length, so the short-net factor holds only where the routed length stays under 50 um. The run record "Top: slew
on the scan_en tree" checks this on the rebuilt tree (section Result).

A driver is grown through the buffer sizes up to ``BUFx24`` until its net meets its budget. A branch net that still
misses it at ``BUFx24`` is split: its loads are cut in two at their median along the longer side, each half hangs on a
new buffer at its centre, and the branch buffer drives the two. With the grid of the final top this happened once, on
``scan_en_branch_1`` (15 group buffers, 199.5 ps against 147 ps before the split).

Every other net of either level gets a last look once the ECO's route is extracted. A repair buffer that the router
led round the crowded spine beside slice 0 came out 187 um long for 56 um between its pins, and read 358 ps at SS.
Pins still over their slew limit on the extraction are repaired there (``repair_design`` with a 10% margin), the
changed nets are routed again and extracted, and the stage stops if any pin is still over.

At the top, two more steps of the ECO act only on a layout that misses. A port path short of setup before the
repair loses each one-load buffer of its chain that the cell before it can drive past within 80 um, the reach at
which a large buffer takes the least delay a micron on M4 and M5. Once the route is extracted, and before the look
at slew, an end short of hold has the constraints read again on the extracted wires, so that the port budgets
count from the register that sign-off picks; hold is repaired there and the touched nets are routed again.

RTL freeze
----------

The RTL was frozen at commit 4ada518 and the outline of each level was derived from that netlist. Three faults then
changed it, each with its failing figure or case: the parse rate on pages dense in matches (70ae1b0, run record
"Compression parse on pages dense in matches"), the register crossing during an engine reset (51bc24a, design review
S6) and a token packer hang under held output (137c40b, design review S12). The RTL is frozen again at 137c40b, the
RTL of the signed-off slice. A later change to ``rtl/`` needs a reason from a sign-off report, a review or a failing
test, named in its commit message and in ``runs/``.

Four-lane derivative
--------------------

The four-lane derivative is the same block with ``HASH_LANES`` = 4, so a slice compresses four bytes a cycle in
place of three. The chip can take it in place of release 1.0: its ports, pins, outlines, macro scheme and power grid
are those of the release, and it is held to the same targets, with the compression limits of four lanes (3.8 bytes a
cycle a slice and 28.8 for the block, on the slowest page class). Its levels are ``lze_slice_lanes4`` and
``lze_top_lanes4``, whose designs are still the modules ``lze_slice`` and ``lze_top``.

The released RTL and scripts stay as they are, so make still rebuilds release 1.0 to its released bytes
(``make check-release-1.0`` compares them with the list in ``runs/``). The derivative is a copy of the released
sources with the patches of ``eco/lanes4`` applied in the order of their names (``make lanes4-tree``), built by the
same make rules in ``build/lanes4/tree`` (``make lanes4-TARGET`` runs any target there):

==============================  ==========================================  ==========================================
Patch                           Files                                       Change
==============================  ==========================================  ==========================================
``0001-hash-lanes``             ``lze_params.vh``                           ``HASH_LANES`` = 4, so ``ID`` reads
                                                                            0x4C5A0104
``0002-premeasure-14``          ``lze_hash_search``, ``lze_match_select``   Nine-byte pre-measure, exactly 14 coded
``0003-premeasure-11-12``       ``lze_hash_search``, ``lze_match_select``   11 and 12 coded with their rest bytes
``0004-ring-current-words``     ``lze_match_extend``, ``lze_match_select``  Extension takes the current side's
                                                                            words from the ring
``0010-tap-hold``               ``lze_data_dist``, ``lze_top``              Far columns' taps hold beats
``0100-slice-floorplan-figure`` ``flow/lze_slice/setup.tcl``                Floorplan check at 57% utilization
``0101-eco-slew-rounds``        ``flow/scripts/eco.tcl``                    Up to three slew rounds in the ECO
``0102-eco-port-hold``          ``flow/lze_top/eco.tcl``                    Input ports' hold repaired again
                                                                            with 12 ps more minimum delay
==============================  ==========================================  ==========================================

Patches 0002, 0003 and 0004 change only when the parse finds a token, so the tokens, the reference model and the case
vectors' generator serve both lane counts (section Compression, Pre-measure and Page-buffer reads). Patch 0010 lets
the far slices load a frame at the full 32 bytes a cycle, which the block needs at four lanes (section Top). The
benches are those of the release, run with the four-lane case vectors of ``tests/cases/lanes4``.

The slice's netlist fills the released outline to 57.0% at the floorplan (56.95% with patch 0004), against 52.0% for release 1.0, with the
same macro places, pins, grid and settings. The top places the derivative's slices by their own views in the
released floorplan, so its abstract must equal the released one in outline, blockages and pins, which the hand-off
check compares (``make handoff-compare-lanes4``).


ECO 1 of the four-lane block: output limit
------------------------------------------

ECO 1 adds a limit on the output of a compression job to the released four-lane top (interface document, section ECO
1 of the four-lane block). The hypervisor stores a page raw when it does not compress below a threshold, and with the
limit it learns that as soon as the threshold's beats have left. The slices, the outline, the pins and the placement
of release 1.1 stay as they are. Its level is ``lze_top_lanes4_eco1``, still the module ``lze_top``, with the released
``lze_slice_lanes4`` as its macro.

The released sources, benches and scripts stay unchanged, so make still rebuilds releases 1.0 and 1.1 to their
listed bytes. ECO 1 is a copy of the derivative's tree with the patches of ``eco/eco1`` applied after those of
``eco/lanes4`` (``make eco1-tree``, built in ``build/eco1/tree``), and its layout is a scripted stage on the released
top's final routed database (section ECO 1 stage below).

What the top does
~~~~~~~~~~~~~~~~~

The slice still compresses the whole page and sends every word, so its time per job is unchanged. The top sends each
job's limit from its dispatch to the job's beat assembler beside the slice. The assembler counts the beats that it
closes for the job, marks the beat at the limit as the last one, and then takes the slice's later words and drops
them, up to and including the job's own last word.

* Dispatch. The descriptor's input register takes bits 23:16 as well (eight new port registers). The queue keeps a
  seven-bit limit with each entry, 0 for a field of 128 or more, since no page needs more than 73 beats. The new bits
  stand above the released ones, so that every released bit keeps its register. The command register takes the
  limit with the operation and the tag: the queued limit for a compression dispatched while ``limit_enable`` is 1,
  and 0 otherwise.
* Limit bus. The limit of the command in flight travels east on one seven-bit bus along the channel, with the same
  number of register stages to each column as the command's own channel stages (two to columns 0 to 2, three to
  column 3, four to column 4). A slice's assembler therefore finds its command's limit on its column's stage in the
  cycle in which the command reaches the slice, and loads it then. The first stage stands between the west edge and
  column 1 and feeds the stages of columns 0 to 2, so no hop is much longer than a column.
* Assembler. With each command the assembler loads a seven-bit count of the beats left with the limit, and
  counts it down, to 0 and no further, as the job's beats close. A limit of 0 therefore never cuts. A full buffer
  closes when the next word arrives. If the count is 1, so that the buffer holds the beat at the limit, and that
  word has bytes, the beat closes as the job's last, marked as a cut beat, and the assembler starts discarding. The
  word and every later word of the job are then taken, returning their credits, as in the released assembler: they
  are written into the open buffer, which does not close again, and the word that carries the job's last flag ends
  the discard. Taking a word and the byte enables of the buffers are decided exactly as in the release, so the ECO
  changes no cone of the 1,024 buffer flops, their 128 clock gates or the word queue, only the buffers' closing and
  fill state. The beat at the limit is full, because a beat closes short only on the job's last word. A frame that
  fits in the limit, exactly or with room, is unchanged.
* Merge. The beat fields gain a cut bit, which rides the conveyor and the output queue with the beat. The
  acceptance of a beat with ``dout_tlast`` and the cut bit is the cut beat's acceptance, not the end of the job.
* Completion order. For an uncut job the place in the order is its ``dout_tlast`` beat's acceptance, as before. For
  a cut job it is the later of the cut beat's acceptance and the arrival of its slice's ``done_`` record at the
  completion queue, which shows that the slice has finished the page. A compression job is alone on its slice, so
  the record then present is its own. A cut job's end waits in a flag of its slice beside the output queue, and
  then goes into the collection's released end register, which the order queue reads one entry a cycle. The
  flags and the records that arrive come from every column, so they are registered once as ready flags before the
  choice, and a cut job's completion leaves a cycle later for it. Where several cut ends wait, the lowest slice
  goes first. An uncut job's last beat accepted in the cycle of a cut end has its end held for one cycle, and no
  cut end goes while one is held, so ``dout_tready`` reaches only the end register's valid bit and the hold flag.
  With the enable at 0 no cut end exists, and the ends are as released. The order queue itself keeps its released
  logic.
* Completion record. The completion queue keeps each slice's limit from its dispatch, and a cut bit for each slice,
  set while the cut job's end waits and cleared when the job's record leaves for the staging register. As the record
  leaves, the set cut bit makes the status 6 unless the slice reported an error, and ``bytes`` 64 x the limit. The
  slice takes no new job before this completion is accepted, so the limit is still the job's.
* Registers. ``CTRL`` bit 1 is ``limit_enable``, and ``ID`` reads version 2.

Like any full beat, the cut beat closes only once the beat before it has left the other buffer. From then on the
discard needs nothing of the merge or of ``dout_``, so a cut job's slice finishes its page at its own pace whatever
``dout_tready`` does, and its completion can leave while ``dout_`` is held. A host sees the cut beat only after both
beats have left the assembler, so a host that waits for the cut job's completion with ``dout_tready`` low never
holds up its discard. The assembler may still be
dropping the last words of a cut job when its completion is accepted and the slice's next command arrives. That is
harmless: the slice's words leave in order, so every word before the old job's last word belongs to the old job,
and the new job's count starts with its own first word.

Why beside the assemblers
~~~~~~~~~~~~~~~~~~~~~~~~~

The cut could also sit beside the merge at the west edge, where the dispatch, the output queue and the completion
queue already meet, and no new wire would run along the channel. It was first planned there, and the review of
ECO 1 showed why it fails (design review E5). Discarded beats at the merge still ride the conveyor, which stops
while ``dout_tready`` is low. The cut job's slice then cannot send the rest of its page, never sends its ``done_``
record, and a host that takes the cut beat and holds ``dout_`` until that job's completion waits forever. Beside
the assemblers the discard frees the slice's words at the channel, before the merge.

The cost is the bus and the assemblers' state in the channels. The bus has one seven-bit stage near the west edge
and one for each column, beside the column's assemblers. Each assembler adds a seven-bit
count, the discard flag and a cut bit for each of its two beat buffers. The cut decision uses the
count and the buffer state that the assembler already has for closing a beat, so it adds a few gates to the
buffer-closing logic, which starts and ends at registers beside the slice. At the west edge the cut bit adds one
bit, above the others so that every released bit keeps its place, to the conveyor's stages, the output queue and
its output register, and the completion queue's patch adds a
two-way select and a seven-bit select by slice number ahead of its staging register.

The change is budgeted at 330 flops and 1,100 cells of synthesis at SS, and it is counted by a trial resynthesis
before any layout work. The state it needs is eight port registers, 28 bits in the descriptor queue and seven in
the command register, 42 bits of limit bus, for each assembler 7 bits of count, the discard flag and two cut bits,
nine cut bits in the conveyor and output queue, eight cut-wait flags, and in the completion queue 7 bits of limit
and a cut bit for each slice, plus the enable: about 250 flops. The ECO level's size limit follows the top's corrected estimate of
48,000 cells (section Size and design review E2), not the release's planned size of 32,000, which release 1.1's top
already fills to 47,494 cells against sign-off's bar of 1.5 times it. The column "Planned size from now on" of
section Size gives that corrected estimate.

The trial resynthesis of the patched RTL (``make eco1-netlist``, the released synthesis at SS) counts 48,694 cells
with 24,515 registers, against release 1.1's 47,494 and 24,262: 253 flops, within the budget, and 1,200 cells, 100
over it. Part of the cell count is synthesis mapping released logic differently once anything changes: with the
``ID`` version alone changed it counted 36 cells more. Two earlier forms of the RTL counted more and were made
leaner before any layout work: the cut at the merge (first form, +1,241 cells, +189 flops, and design review E5),
and the cut in the assemblers with a limit and a beat number in each and the cut ends joining the completion
queue's order through new logic (+1,653 cells, +305 flops). The released bits of the descriptor registers and of
the conveyor keep their places in the final form, so that the layout's netlist change stays small (run record
*ECO 1: the layout stage*).

ECO 1 stage
~~~~~~~~~~~

The ECO's layout starts from the released four-lane top's final database, as make rebuilds it to the bytes of
release 1.1 (``make check-release-1.1``). One scripted stage (``flow/eco1/eco.tcl``, ``make eco1-layout``) changes
it, and ``make eco1-final`` writes the DEF, netlist and parasitics that sign-off reads.

No tool computes the netlist change, so we derive it from two syntheses: the released top's and the patched RTL's
(``make eco1-netlist``). Synthesis maps even unchanged logic differently after a small change, so
``scripts/eco/cone_patch.py`` compares the cones of the two netlists by function rather than by structure. Every
register, clock gate, block pin and port keeps its name from synthesis to layout, and these are the cones' inputs.
Every net of both netlists is simulated over the same 8,192 patterns of those inputs, a quarter of them with each
input at 1 in one pattern out of ten and a quarter at 9 in ten, so that compares with constants are reached. A
register, clock gate, block input or output port whose cone gives other values in the new netlist, and every new
register, gets its cone from the new netlist. The copy stops at nets whose values equal those of a net that the
routed layout still has under its synthesis name and driver, which are reused. Equal values do not prove equal
functions, so sign-off's equivalence check then proves the final netlist equal to the new synthesis. With only the
``ID`` version changed, 2 of 56,872 cone ends differ and 10 gates are copied.

The stage then works as follows, and writes its figures to ``reports/eco1.change``:

* The old driver of each rewired pin, and every gate that then drives nothing, is removed. The removed cells are
  listed in the ``[frozen]`` table of the ECO's sign-off configuration (``make eco1-frozen``).
* A new register becomes the ``SDFH`` twin of its synthesized flop. It takes the clock leaf and the ``scan_en``
  leaf of the nearest released flop whose clock comes from the same source (the ``eng_clk`` port, or the same clock
  gate) and follows that flop in its chain, so its shift path starts and ends on one leaf. The top's ``eng_clk``
  chains (32 to 34) grow by the new registers.
* Each new cell starts at the mean of the pins that it connects to, over six rounds so that chains of new cells
  settle, and is legalized with every released cell locked in place. Clock, scan and supply nets and nets of more
  than 24 pins do not pull.
* Repair touches only the new cells: the released cells keep their sizes and places (``dont_touch`` and the layout
  tool's ECO options in ``tools/``). Slew and setup are repaired first, then hold, with the input ports read as
  sign-off reads them (run record *ECO 1: input-port hold in the ECO session*).
* The nets whose pins changed lose their wires and are routed again, globally and in detail, within M2 to M7. The
  stage stops on any router violation, and extracts the result.

The ``[frozen]`` check keeps the released pins, pin order, outline and placement: no released cell may move or go,
except the removed cells that the table names. The equivalence checks compare the final netlist with the new
synthesis (``equiv``) and with the patched RTL (``rtl``).
