Naxos-LZE interface
===================

The block takes page jobs as descriptors, the pages or compressed frames on an input stream, and returns the results
on an output stream with one completion per job. Everything here is seen at the ports of ``lze_top`` and is enough to
verify the block from outside. The inside is described in the specification (Naxos-LZE specification).

Ports
-----

All ports except the register port are timed to ``eng_clk``. The register port is timed to ``reg_clk``, which is
asynchronous to ``eng_clk``.

=================  =====  =====  =========  ===================================================================
Port               Dir    Width  Clock      Meaning
=================  =====  =====  =========  ===================================================================
``eng_clk``        in     1                 Engine clock, 900 MHz
``eng_rst_n``      in     1      async      Engine reset, active low
``reg_clk``        in     1                 Register port clock, 100 MHz
``reg_rst_n``      in     1      async      Register port reset, active low
``desc_data``      in     128    eng_clk    Descriptor
``desc_valid``     in     1      eng_clk    Descriptor valid
``desc_ready``     out    1      eng_clk    Descriptor accepted when valid and ready
``din_tdata``      in     512    eng_clk    Input data, byte i in bits 8i+7 to 8i
``din_tkeep``      in     64     eng_clk    Valid bytes of the beat
``din_tlast``      in     1      eng_clk    Last beat of a frame
``din_tvalid``     in     1      eng_clk    Beat valid
``din_tready``     out    1      eng_clk    Beat accepted when valid and ready
``dout_tdata``     out    512    eng_clk    Output data
``dout_tkeep``     out    64     eng_clk    Valid bytes of the beat
``dout_tlast``     out    1      eng_clk    Last beat of a job's output
``dout_tid``       out    8      eng_clk    Tag of the job
``dout_tvalid``    out    1      eng_clk    Beat valid
``dout_tready``    in     1      eng_clk    Beat accepted when valid and ready
``cmpl_data``      out    64     eng_clk    Completion
``cmpl_valid``     out    1      eng_clk    Completion valid
``cmpl_ready``     in     1      eng_clk    Completion accepted when valid and ready
``csr_req``        in     1      reg_clk    Register request
``csr_we``         in     1      reg_clk    1 for a write
``csr_addr``       in     12     reg_clk    Byte address, a multiple of 4
``csr_wdata``      in     32     reg_clk    Write data
``csr_ack``        out    1      reg_clk    Acknowledge
``csr_rdata``      out    32     reg_clk    Read data, valid while ``csr_ack`` is high
``scan_en``        in     1                 Scan shift enable, 0 in functional mode
``scan_in``        in     36                Scan chain inputs
``scan_out``       out    36                Scan chain outputs
=================  =====  =====  =========  ===================================================================

Scan chains 0 to 31 are the slices' own, four per slice (chain 4s + k is chain k of slice s). Chains 32 to 34 are the
top's ``eng_clk`` chains and chain 35 is its ``reg_clk`` chain. The scan flops have only an inverted output, so a
chain with an odd number of flops inverts the data it shifts and one with an even number does not.

The stream, descriptor and completion ports follow the valid and ready rules of AXI4-Stream. A beat or completion,
once offered, stays unchanged until it is taken, and no ready output depends on the valid input beside it. Only an
engine reset withdraws an offer (see Resets).

Jobs
----

A job is one descriptor, one input frame and one output, followed by one completion. The host sends descriptors on
``desc_`` and the frames on ``din_`` in the same order, one frame per descriptor.

Descriptor
~~~~~~~~~~

==========  ======  =================================================
Bits        Field   Meaning
==========  ======  =================================================
0           op      0 compress a page, 1 decompress a frame
15:8        tag     Returned on ``dout_tid`` and in the completion
others      \-      Reserved, ignored
==========  ======  =================================================

The block does not check tags. The host keeps them unique among the jobs in flight if it wants to tell their beats
apart.

Dispatch
~~~~~~~~

Accepted descriptors wait in a queue and go to the slices one at a time, in the order in which they were accepted.
At most four descriptors wait undispatched, and ``desc_ready`` is low while four wait. The descriptor at the head goes
to a slice that meets all of these:

* its bit of the slice enable in ``CTRL`` is 1, and so is the dispatch enable
* it is ready (``STATUS``)
* it holds no job, or it holds one decompression job and the descriptor is a decompression

A slice with no job is taken before a slice with one. Among equal candidates the first slice at or after a rotating
pointer wins, and the pointer then moves to the slice after it. After an engine reset the pointer is at slice 0. A
head that no slice can take waits, and every descriptor behind it waits too. Dispatch also waits while 15 dispatched
jobs still wait for the last beat of their frames.

A slice holds a job from its dispatch until the job's completion has been accepted on ``cmpl_``, so it never holds
more than two, and its jobs end in dispatch order. The ports do not show the dispatch itself. It always falls after
the descriptor's handshake and before the first beat of the job's frame is accepted, because ``din_tready`` stays low
for a frame until its descriptor has gone to a slice, and also while that slice has no room for another beat. Whether
a slice counts as idle or ready in a given cycle is not visible at the ports either, so where the choice turns on it,
any slice that these rules allow is correct.

Each port must therefore move on its own. A descriptor must not wait for its frame to be taken, a frame must not wait
for its job's output or completion, an output beat must not wait for its job's completion, and a completion must not
wait for anything of a later job. A host that waits the other way round can stall together with the block.

Input frames
~~~~~~~~~~~~

A frame is a run of ``din_`` beats that ends with ``din_tlast``. The valid bytes of a beat are the lowest ones
(``din_tkeep`` is all ones up to some byte and zero above it). Every beat but the last is full. The last beat may hold
no byte at all, as long as the frame has at least one beat.

A compression frame holds exactly 4096 bytes, the page. A decompression frame holds a compressed page in the Plain
LZ77 format of [MS-XCA] section 2.4, which must decode to exactly 4096 bytes. A frame that breaks these rules ends its
job with an error status. The block still takes the whole frame up to its last beat, so the next frame is never
shifted.

Output
~~~~~~

Each job's output goes out as beats on ``dout_`` with ``dout_tid`` set to the job's tag. Byte i of beat k is byte
64k + i of the job's output: the compressed frame for a compression job, and the page for a decompression job. Every
beat but the last is full. The last beat carries ``dout_tlast``, and its valid bytes are the lowest ones. It may hold
no byte (``dout_tkeep`` zero), which only happens when a failed job has nothing left to send.

Beats of one job leave in order. Beats of different jobs may interleave, beat by beat, in any order. When the output
saturates, the slices take turns in a fixed rotation, so no slice is starved.

A failed job still ends with exactly one ``dout_tlast`` beat. Its output is the bytes of every token before the one
that failed, for a decompression job. For a compression job its bytes are not defined, but the completion still
gives their count. A failed compression job's ``dout_tlast`` beat can come before the rest of its frame has been
taken, while its completion comes only after the frame's last beat.

Completion
~~~~~~~~~~

===========  ========  ==================================================================
Bits         Field     Meaning
===========  ========  ==================================================================
7:0          tag       The job's tag
8            op        The job's operation
11:9         status    0 ok, 1 offset, 2 overrun, 3 truncated, 4 length, 5 frame
14:12        slice     The slice that did the job
28:16        bytes     Output bytes of the job, equal to the bytes sent on ``dout_``
63:29, 15    \-        Zero
===========  ========  ==================================================================

============  ===========  ===================================================================================
Status        Name         Cause
============  ===========  ===================================================================================
0             ok           The job completed
1             offset       A match of the frame reaches before the start of the page
2             overrun      A token of the frame would write past output byte 4096
3             truncated    The frame ends inside a flag word or a token, or ends short of 4096 output bytes
4             length       The frame uses the 32-bit length form, or a 16-bit length below 22
5             frame        A compression frame holds other than 4096 bytes
============  ===========  ===================================================================================

When a frame has several faults, the first in stream order gives the status.

A completion leaves only after its job's ``dout_tlast`` beat has been accepted, and completions leave in the order of
those beats. While ``dout_tready`` is low, no completion of a job with output still held can leave.

Throughput
~~~~~~~~~~

Each slice compresses ``HASH_LANES`` bytes per cycle (three in release 1.0, four in the four-lane derivative) and
decompresses up to eight. The eight slices together decompress up to 64 bytes per cycle, which is 57.6 GB/s at
900 MHz. A decompressed byte reaches the slice's output at most nine cycles after the compressed beat that holds it has entered an idle slice.

Registers
---------

The register port is a four-phase handshake. The host sets ``csr_we``, ``csr_addr`` and ``csr_wdata`` and raises
``csr_req``. The block does the access and raises ``csr_ack``, with ``csr_rdata`` valid for a read. The host then
drops ``csr_req``, and the block drops ``csr_ack``. The host keeps the request's fields stable while ``csr_req`` is
high and raises it again only after ``csr_ack`` has fallen. With ``eng_clk`` at 900 MHz, ``csr_ack`` rises on the third
``reg_clk`` edge after the one that first sees ``csr_req`` high, and falls on the first edge that sees it low. After
``reg_rst_n`` rises, the ``reg_clk`` half leaves reset at the second ``reg_clk`` edge, and the count starts at the
first later edge that sees ``csr_req`` high. The access itself is done at one ``eng_clk`` edge between the rise of
``csr_req`` and the rise of ``csr_ack``.

=======  ===============  ======  ==========  =========================================================
Offset   Name             Access  Reset       Fields
=======  ===============  ======  ==========  =========================================================
0x000    ``ID``           RO      0x4C5A0103  31:16 0x4C5A, 15:8 version 1, 3:0 hash lanes (3, and 4 with
                                              reset value 0x4C5A0104 in the four-lane derivative)
0x004    ``CTRL``         RW      0x0000FF01  0 dispatch enable, 15:8 slice enable
0x008    ``STATUS``       RO      \-          7:0 slice busy, 15:8 slice ready, 16 descriptor queue empty,
                                              17 completion queue empty
0x010    ``JOBS_DONE``    RO      0           Completions accepted on ``cmpl_``, wrapping at 2^32
0x014    ``JOBS_FAILED``  RO      0           Of those, the ones with a status other than 0
=======  ===============  ======  ==========  =========================================================

Unused bits read as zero. Reads of other offsets return zero. Writes to read-only registers and to other offsets are
ignored, and are acknowledged like any access.

A slice is busy from the dispatch of a job to it until that job's completion has been accepted on ``cmpl_``. It is ready
once it has returned its credits after reset. With dispatch enable at 0 the block keeps taking descriptors into its
queue but sends none to a slice, and jobs already sent go on. A slice whose enable bit is 0 gets no new job and
finishes the ones it has.

Requests that meet
------------------

Where two requests can meet on one register, slice or port, the outcome is given below, or it is stated that the
order is free. Meetings with a reset are under Resets.

=================================  ====================================================================================
Meeting                            Outcome
=================================  ====================================================================================
A ``CTRL`` write while jobs run    The write is done at one ``eng_clk`` edge between the rise of ``csr_req`` and the
                                   rise of ``csr_ack``, and every dispatch from that edge on uses the new value. A job
                                   whose descriptor is accepted after ``csr_ack`` rose obeys the new value, and a job
                                   whose frame's first beat was accepted before ``csr_req`` rose obeys the old one. For
                                   a job in between, either is correct. A job already dispatched ends on its slice, with
                                   its output and completion, whatever the write says.
Dispatch stopped with frames       Frames of jobs already dispatched are taken in full. The next frame waits with
still to come                      ``din_tready`` low, and ``desc_ready`` falls once four descriptors wait. Nothing is
                                   lost, and the jobs go on once a slice may take them again. This holds for a dispatch
                                   enable of 0 and for slice enables that no waiting descriptor can use.
A frame offered before or with     ``din_tready`` stays low until the descriptor has been dispatched, and the frame is
its descriptor                     then taken as its slice has room.
A descriptor for a slice that      It waits at the head of the queue under the rules of Dispatch. No slice ever gets a
holds jobs                         third job, and a compression never joins a slice that holds one.
Two jobs that end together         On different slices, their last beats leave one per cycle in an order that the merge
                                   picks, which is free, and their completions follow that order.
A read of a register that is       All 32 bits come from the one ``eng_clk`` edge at which the access is done.
changing                           ``JOBS_DONE`` and ``JOBS_FAILED`` count every completion accepted before ``csr_req``
                                   rose and none accepted after ``csr_ack`` rose, and a completion in between may or
                                   may not be counted. A failed completion moves both counters at the same edge, but
                                   they are read in two accesses, so a pair of reads can fall on either side of one
                                   completion. ``STATUS`` is a snapshot of one edge in the same way.
``cmpl_ready`` held low            Completions wait in the order of their last beats. A slice keeps its job until the
                                   completion is taken, so dispatch stops once every enabled slice holds all the jobs
                                   it may, while the output of the jobs already running goes on.
ECO 1: a cut job and jobs that     The cut job's completion comes after the completion of every uncut job whose
end during its discard             ``dout_tlast`` beat was accepted before its cut beat, and after its own cut beat.
                                   Against uncut jobs whose ``dout_tlast`` beat is accepted after its cut beat, and
                                   against any other cut job, the order is free, and their completions are never held
                                   until the cut job's slice has finished its page.
ECO 1: a ``CTRL`` write of         The same rule as for the other ``CTRL`` fields, since a job reads the enable at its
``limit_enable`` while jobs run    dispatch. A job whose descriptor is accepted after ``csr_ack`` rose obeys the new
                                   value, and a job whose frame's first beat was accepted before ``csr_req`` rose
                                   obeys the old one. For a job in between, either is correct. A job already cut is
                                   not made whole by a write of 0, and a job dispatched with the enable at 0 is never
                                   cut.
ECO 1: ``dout_tready`` held low    The cut beat and the beats before it wait on ``dout_`` like any beats, and the
during a discard                   slice waits with them, as any slice whose output is held. Once the cut beat has
                                   been accepted, the rest of the frame is dropped beside the slice, before the
                                   output merge, so the discard goes on whatever ``dout_tready`` does, and no
                                   discarded byte reaches ``dout_``. The cut job's completion can then leave, once the
                                   slice has finished the page, while ``dout_tready`` is still low.
ECO 1: ``cmpl_ready`` held low     The discard goes on and the cut job's completion waits behind the completions
during a discard                   ahead of it. The slice keeps the cut job until its completion is taken, as for
                                   every job.
=================================  ====================================================================================

Resets
------

Each reset asserts asynchronously and releases synchronously in its own clock domain. While a domain is in reset, its
ready, valid and acknowledge outputs are low, so no port takes a transfer: ``desc_ready``, ``din_tready``,
``dout_tvalid`` and ``cmpl_valid`` follow ``eng_rst_n``, and ``csr_ack`` follows ``reg_rst_n``.

===============  ====================  ===========================================================================
Reset            Minimum low time      Why
===============  ====================  ===========================================================================
``eng_rst_n``    8 ``eng_clk`` cycles  The two stages of each ``eng_clk`` synchronizer, which must flush, and one
                                       clearing edge at the top. The slices see the reset through two to four
                                       channel stages and their input register, and hold it for as long as the
                                       top's synchronizer does plus its two release edges
``reg_rst_n``    4 ``reg_clk`` cycles  One clearing edge and the two stages of the acknowledge synchronizer, with
                                       one cycle of margin
===============  ====================  ===========================================================================

The clock of the domain must run during its reset. The two resets may assert and release in any order.

With ECO 1, an engine reset clears a cut job like any job in flight, whatever phase its discard is in: before the cut
beat leaves, while the cut beat is offered on ``dout_``, during the discard, or after the slice has finished the page
while the completion waits. The cut job gets no completion, and no beat of it appears after the reset. ``CTRL``
returns to its reset value, so ``limit_enable`` is 0 again, and a job dispatched after the reset is cut only if the
host has written the enable again before its dispatch.

Engine reset alone
~~~~~~~~~~~~~~~~~~

``eng_rst_n`` clears every job, the descriptor and completion queues, all data in flight and the registers. Jobs in
flight are lost and get no completion. A beat or completion that is offered when the reset asserts is withdrawn at
once, taken or not. The block keeps nothing of a frame cut by the reset, so the host must not send the rest of it.
The first beat after the reset starts the frame of the first descriptor accepted after the reset.

After the release each slice returns its credits and shows ready in ``STATUS``, the far slices last. ``desc_ready``
can rise before any slice is ready. A descriptor accepted then waits in the queue and goes by the rules of Dispatch
as the slices become ready.

The ``reg_clk`` half of the register port is not cleared by this reset, and the host sees exactly one acknowledge for
each access. The access itself meets the engine reset in one of three ways:

* An access whose ``csr_ack`` rose before ``eng_rst_n`` asserted was done before the reset and is not done again,
  even while the host still holds ``csr_req``, because the ``reg_clk`` half drops its crossing request as soon as the
  acknowledge arrives and holds ``csr_ack`` itself.
* An access whose ``csr_req`` rose while ``eng_rst_n`` was low waits, is done once after the reset ends, and is
  acknowledged after that.
* An access that is open when ``eng_rst_n`` asserts (``csr_req`` high, ``csr_ack`` not yet) is done exactly once,
  with the address and data it started with: before the reset, if the ``eng_clk`` half had already taken it, and
  otherwise after the reset ends. A write done before the reset is then cleared by it, like every register, and a
  read returns the register's value from before the reset or from after it, never one from during it. The host
  writes again, once the reset has ended, any register that must hold a value.

``csr_rdata`` holds its value from the rise of ``csr_ack`` until the next access, whatever the engine reset does,
because the ``eng_clk`` half does no access while the engine reset is asserted and keeps its answer to a request
that is still up.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` clears the ``reg_clk`` half of the register port. Jobs and registers go on unchanged. An access in flight
gets no acknowledge. It is done once if the first ``reg_clk`` edge that saw ``csr_req`` came before the reset
asserted, and not at all otherwise. If the host still holds ``csr_req`` when the reset ends, the access starts again,
which for a write stores the same value a second time.

ECO 1 of the four-lane block: output limit
------------------------------------------

ECO 1 lets the host bound the output of a compression job. The hypervisor stores a page raw when it does not
compress below a threshold, and with the limit it learns that after the threshold's beats rather than after the whole
frame. Everything above holds for ECO 1, except what this section changes. It applies to the four-lane block alone
(``lze_top_lanes4_eco1``). Releases 1.0 and 1.1 have no limit.

==========  =========  ========================================================================================
Item        Field      ECO 1
==========  =========  ========================================================================================
Descriptor  23:16      ``limit``: the most output beats that a compression job may send. 0 is no limit. A
                       decompression job ignores it. Read only while ``limit_enable`` is 1, and a reserved bit
                       otherwise
``CTRL``    1          ``limit_enable``, RW, reset 0. ``CTRL`` keeps its reset value 0x0000FF01
``ID``      15:8       Version 2, reset value 0x4C5A0204
Completion  11:9       Status 6, ``limit``, added
==========  =========  ========================================================================================

A job reads ``limit_enable`` at its dispatch, so a driver written for release 1.1, which may carry other data in the
reserved bits, sees the released behaviour as long as it leaves the enable at 0. The limit applies to a compression
job whose descriptor has a ``limit`` other than 0 and that is dispatched while ``limit_enable`` is 1.

Such a job sends its frame unchanged when the frame fits in ``limit`` beats, exactly or with room. A frame that needs
more beats is cut. The job sends its first ``limit`` beats, every one of them full (``dout_tkeep`` all ones), and the
last of them carries ``dout_tlast``. This is the cut beat. The rest of the frame is discarded inside the block and
never reaches ``dout_``. The completion of a cut job has status 6 and ``bytes`` = 64 x ``limit``, which is the number
of bytes sent. A slice's own error status outranks the cut: a compression frame of other than 4096 bytes whose
output is cut completes with status 5, and ``bytes`` is still 64 x ``limit``. ``JOBS_FAILED`` counts status 6 like any
status other than 0. No compressed page needs more than 73 beats, so a limit of 73 or more never cuts.

=============  ===========  ===================================================================================
Status         Name         Cause
=============  ===========  ===================================================================================
6              limit        The compressed frame needs more than ``limit`` beats and was cut after the first
                            ``limit`` beats
=============  ===========  ===================================================================================

Examples, for a page that compresses to 130 bytes (three beats, the last with two bytes):

=========  =========================================  =========================================
``limit``  Beats on ``dout_``                         Completion
=========  =========================================  =========================================
0          three, the last with 2 bytes               status 0, ``bytes`` 130
1          one full beat with ``dout_tlast``          status 6, ``bytes`` 64
2          two full beats, the second with            status 6, ``bytes`` 128
           ``dout_tlast``
3 or more  three, the last with 2 bytes               status 0, ``bytes`` 130
=========  =========================================  =========================================

The discarded part of the frame takes no ``dout_`` cycle, and the slice that made it is not slowed beyond its own
output rate of eight bytes a cycle, so the other slices' beats are never held up by a discard.

A cut job takes its place in the completion order when its cut beat has been accepted and its slice has finished
the page, not at the cut beat alone, because the slice only reports its own status at the end of the page. Its
completion therefore comes after the completions of every uncut job whose ``dout_tlast`` beat was accepted before
its cut beat, and never before its cut beat. Against uncut jobs whose ``dout_tlast`` beat is accepted after its cut
beat, and against any other cut job, the order is free. This is the one exception to the rule of section Completion
that completions leave in the order of the ``dout_tlast`` beats. A completion still never leaves before its job's
``dout_tlast`` beat, and it never waits for ``dout_`` once that beat has been accepted, so a host may hold
``dout_tready`` low while it waits for a completion.

At the cut beat the host sees ``limit`` full beats ending with ``dout_tlast``. The job was either cut or fits in
exactly ``limit`` full beats, and only the completion tells which. For a cut job the completion comes when the slice
has finished the page, about as late as it would without the limit. What the limit saves is the rest of the frame on
``dout_`` and in the host's buffers.

A slice holds a cut job, and shows busy, until its completion has been accepted, as for every job. The meetings of a
cut job with other requests and with the resets are in the tables above, marked ECO 1.
