Interface
=========

``zurna_ofe`` has two clocks, ``clk`` (1.125 GHz, the core) and ``hclk``
(400 MHz, the AHB-Lite fabric), which are asynchronous. Every output is driven
from a flop. Every input is registered in the cycle that it arrives. Handshake
inputs (``*_ready``, ``*_valid``) also enable the port registers that they
qualify. The AHB address phase is decoded ahead of the ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata`` flops, because AHB-Lite needs the answer in
the first data-phase cycle. No input reaches an output in the same cycle.

Ports
-----

=========================  =====  ===  ======  ========================================
port                       width  dir  clock   use
=========================  =====  ===  ======  ========================================
``clk``                    1      in           core clock
``rst_n``                  1      in           core reset, active low
``hclk``                   1      in           fabric clock
``hresetn``                1      in           fabric reset, active low
``desc_valid``             1      in   clk     descriptor offered
``desc_ready``             1      out  clk     descriptor accepted when both are high
``desc_data``              64     in   clk     descriptor
``stat_valid``             1      out  clk     status word offered
``stat_ready``             1      in   clk     status word taken when both are high
``stat_data``              64     out  clk     status word
``mem_rd_req_valid``       1      out  clk     read request
``mem_rd_req_ready``       1      in   clk     read request taken when both are high
``mem_rd_req_addr``        20     out  clk     word address
``mem_rd_req_tag``         6      out  clk     request tag
``mem_rd_rsp_valid``       1      in   clk     read response, cannot be stalled
``mem_rd_rsp_tag``         6      in   clk     tag of the request answered
``mem_rd_rsp_data``        256    in   clk     read data
``mem_wr_valid``           1      out  clk     write offered
``mem_wr_ready``           1      in   clk     write taken when both are high
``mem_wr_addr``            20     out  clk     word address
``mem_wr_data``            256    out  clk     write data
``ahb_hsel``               1      in   hclk    AHB-Lite slave select
``ahb_haddr``              16     in   hclk    byte address
``ahb_htrans``             2      in   hclk    transfer type
``ahb_hwrite``             1      in   hclk    write
``ahb_hsize``              3      in   hclk    transfer size, only 2 (word) is served
``ahb_hwdata``             32     in   hclk    write data
``ahb_hready``             1      in   hclk    previous transfer complete
``ahb_hreadyout``          1      out  hclk    transfer complete
``ahb_hresp``              1      out  hclk    ERROR response
``ahb_hrdata``             32     out  hclk    read data
``scan_en``                1      in   clk     scan shift enable, 0 in functional use
``scan_mode``              1      in           test mode, 0 in functional use
``scan_in``                16     in   clk     scan chain inputs
``scan_out``               16     out  clk     scan chain outputs
=========================  =====  ===  ======  ========================================

Memory words
------------

A 256-bit word holds eight 32-bit points. Point ``p`` of a word takes bits
``32p+31:32p``, with I in the low half and Q in the high half. A sample is a
12-bit two's complement value in bits 11:0 of its half, and the block ignores
bits 15:12. A carrier is a 16-bit two's complement value in each half. The
sample address of point ``p`` in word ``w`` is ``8w + p``.

Descriptor
----------

==========  ===========  ==================================================
bits        field        meaning
==========  ===========  ==================================================
2:0         channel      0 to 7
5:3         size         FFT size N = 1024 << size, 0 (1K) to 5 (32K)
8:6         guard        guard fraction: 0 = 1/128, 1 = 1/32, 2 = 1/16,
                         3 = 19/256, 4 = 1/8, 5 = 19/128, 6 = 1/4
9           acquisition  run the P1 detector on this symbol
10          restart      clear the channel's loops before the symbol
11          reserved     write 0
19:12       adj          signed whole-word timing correction already made in
                         the sample address (see Timing ownership)
39:20       sample       word address of the symbol's nominal first sample
59:40       carrier      word address of carrier 0
63:60       tag          copied to the status word
==========  ===========  ==================================================

The guard length is ``Ng = N x fraction``. A descriptor with size 6 or 7,
guard 7, or size 5 with guard 6 is invalid. It causes no memory traffic, leaves
the channel's context unchanged, and returns a status word with the error bit
set and the channel and tag copied. Every other field of that status word is 0.

Status
------

==========  ===========  ==================================================
bits        field        meaning
==========  ===========  ==================================================
2:0         channel      from the descriptor
6:3         tag          from the descriptor
7           p1           a P1 symbol was found (acquisition symbols only)
8           error        the descriptor was invalid
9           tlock        this symbol's guard error is valid and within
                         +-2 samples
10          flock        this symbol's pilot comparison is valid and
                         ``|ferr|`` < 256
11          restored     the channel's loop context from its previous symbol
                         was used (not its first symbol since reset, and no
                         restart)
23:12       terr         guard correlation peak minus its expected position,
                         signed samples. Positive means the symbol arrived late
39:24       ferr         residual frequency from the continual pilots, signed,
                         phase change per symbol in units of 2 pi / 65536
51:40       drift        timing drift from the continual pilots, signed, in
                         units of 2 pi / 4096 across the pilot band
59:52       sat          FFT saturation events in this symbol, saturating at 255
63:60       drops        read responses dropped during this symbol, saturating
==========  ===========  ==================================================

Symbol processing
-----------------

You issue a descriptor for one symbol of one channel. The block accepts it
when ``CTRL.ENABLE`` is 1, no symbol is in flight and the post-reset drain has
ended. From acceptance until its status word is taken, ``desc_ready`` stays
low, so a descriptor offered while the block is busy simply waits. Status
words leave in descriptor order.

For a valid descriptor the block reads the symbol's samples from
``8 x (sample - adj) + offset``, where ``offset`` is the channel's timing
offset in samples. It corrects frequency and timing, removes the guard, takes
the FFT of the next N resampled samples and writes carrier ``k`` (FFT bin
``k``, DC at 0) to word ``carrier + k / 8``, point ``k mod 8``. Carrier words
are written in ascending address order, each once. For N above 4K the block
also writes and reads back the intermediate region, N / 8 words from
``INTER_BASE``.

The block relies on these rules of the memory side:

* Read responses come back in request order, one per cycle at most, with the
  request's tag, at most 64 cycles after the edge that takes the request.
* A read returns the data of every write taken before the read request, on
  either port.
* The samples from ``8 x (sample - adj) + offset - N - Ng - 1`` to
  ``8 x (sample - adj) + offset + Ng + N + 192`` are in memory when the
  descriptor is issued and stay unchanged until its status word is taken.
* A channel's carriers stay unchanged until the status word of that channel's
  next symbol is taken, because the block reads the previous symbol's
  continual pilots from them. A channel's next symbol therefore writes its
  carriers to another address.

Timing ownership
----------------

The channel's timing offset belongs to the block. After each symbol it adds
the resampler's drift and the timing loop's correction. If you move the sample
address by a whole number of words to follow the reported timing, put that
number in ``adj``: the block subtracts ``8 x adj`` samples from the offset, so
the symbol is read where it was before your correction. With ``adj`` at 0 the
block alone follows the drift until the offset saturates at +-32,767 samples.
Beyond that, you follow the drift by moving the sample address and setting
``adj``.

Acquisition
-----------

With the acquisition bit set, the block also runs the P1 detector on the
``Ng + N`` resampled samples of the symbol. On such a symbol the guard error
and the pilot estimates are reported but left out of the loops, so if you
issue a channel's acquisition descriptors back to back (restart on the first,
sample address advanced by ``(Ng + N) / 8`` words, ``adj`` at 0), the
detector sees one continuous stream and reports each P1 once, even one that
straddles two windows. A window reports a P1 that ends in it, whether or not
the next descriptor continues the stream. A P1 whose peak lies in the next
window is held for that window, because it does not lie in this one, and it
is not reported if the channel's next descriptor does not continue the
stream. A P1 that ends a few tens of samples after a boundary can be reported
by the earlier window, at a position up to a few tens of samples before the
P1's last sample. A P1 that a second P1 follows closely in the same window
can go unreported (:doc:`numerics/p1`, Reports across windows).

When a P1 is found, the status word's p1 bit is 1 and P1_POSITION holds the
coarse timing estimate, with the channel and tag of that symbol. The metric
peaks at the last sample of the P1 symbol, which lies at sample address
``8 x sample + position`` of the descriptor that reported it (the position
includes the channel's offset and ``-8 x adj``), so the P1 symbol starts
2,047 samples earlier. The register keeps its value until another acquisition symbol finds a
P1, so read it after the status word that reports the P1 and before the next
acquisition symbol ends. The tag tells you which symbol the value belongs to.

Read requests and tags
----------------------

The block issues a read only when it has buffer space for the answer. Tags
count up modulo 64, so at most 64 reads are outstanding. A response whose tag
is not that of the oldest outstanding request is dropped and counted, and the
oldest request stays outstanding.

Registers
---------

The AHB-Lite slave serves word accesses (``ahb_hsize`` = 2) at word-aligned
addresses. Any other size, an unaligned address or an unmapped address gets
the two-cycle ERROR response. A transfer starts when ``ahb_htrans[1]`` is
high: IDLE and BUSY are no transfer, and NONSEQ and SEQ are served alike, so
``ahb_htrans[0]`` is not read. Accesses to core registers and to the CP window
cross to ``clk`` and take several ``hclk`` cycles with ``ahb_hreadyout`` low.
Core registers keep their value while the fabric alone is reset.

=========  ==============  ======  ==========  ========================================
address    name            access  domain      content
=========  ==============  ======  ==========  ========================================
0x0000     ID              RO      hclk        0x5A4F4645
0x0004     HSTATUS         RO      hclk        bit 0: the core is in reset
0x0100     CTRL            RW      clk         bit 0 ENABLE
0x0104     STATE           RO      clk         bit 0 BUSY, bit 1 DRAINING
0x0108     INTER_BASE      RW      clk         19:0 intermediate region word address
0x010C     SHIFT           RW      clk         3:0 pass 1 shift, 11:8 pass 2 shift
0x0110     P1_THRESH       RW      clk         31:0 P1 metric threshold
0x0114     GAINS           RW      clk         3:0 timing gain, 11:8 frequency gain
0x0118     DROP_COUNT      RO      clk         15:0 responses dropped since reset,
                                               saturating
0x011C     SYMBOL_COUNT    RO      clk         31:0 status words sent since reset
0x0120     P1_POSITION     RO      clk         17:0 position of the last P1 found,
                                               signed samples, 22:20 its channel,
                                               27:24 its tag, 31 a P1 was found
0x0140     CP_TABLE0       RW      clk         7:0 first CP word, 26:16 count, for 1K;
  to                                           0x0144 is 2K and so on to 0x0154 (32K)
0x0154
0x1000     CP window       RW      clk         1,024 words, see below
  to
0x1FFC
=========  ==============  ======  ==========  ========================================

Every core register resets to 0. Bits outside a register's fields are ignored
on write and read as 0. A write to INTER_BASE, SHIFT, P1_THRESH,
GAINS or a CP_TABLE register while a symbol is in flight is kept and takes
effect at the next descriptor. Clearing ENABLE lets the symbol in flight
finish.

CP window. The continual-pilot memory holds 256 words of eight 16-bit carrier
indices. Window word ``w`` (byte address ``0x1000 + 4w``) is bits
``32(w mod 4)+31 : 32(w mod 4)`` of memory word ``w / 4``. A write changes only
those 32 bits. The window can be read and written only while ENABLE is 0 and
no symbol is in flight; otherwise the access gets an ERROR response and the
memory is unchanged. For each FFT size the table names ``count`` indices
starting at memory word ``first``, in ascending order, at most one in each
carrier word (eight carriers) and each below N. The first ``count / 2``
(rounded down) form the lower half and the rest the upper half of the pilot
band. Any ``33 + 16j`` consecutive indices of a table (``j`` = 0, 1, 2 ...)
must span at least ``88 + 72j`` carrier words, counted from the word of the
first index to the word of the last, inclusive. A table with at most 32
indices in every run of 88 carrier words and at most one index in five words
over every longer run keeps this rule. With a table that breaks it, or with
a memory that answers later than 64 cycles or holds ``mem_rd_req_ready`` low
during the carrier writes, the pilot comparison can fail. The status word
then carries ferr and drift at 0 and flock at 0.

Resets
------

Each reset is asserted and released on edges of its own clock, through a
two-stage synchronizer. Hold each reset low for at least four cycles of its
own clock and two of the other, with both clocks running. Counting the first
edge at which the synchronizer sees the
new level as edge 1, the port handshake flops change at edge 3 and the rest of
the domain at edge 4. A domain has left reset after edge 3 following the rise
of its reset, and a transfer whose address or valid cycle follows that edge is
served.

Core reset alone (``rst_n``). At the third ``clk`` edge after ``rst_n``
falls, ``desc_ready``, ``stat_valid``, ``mem_rd_req_valid`` and
``mem_wr_valid`` go low, and one cycle later the rest of the core is reset.
Any transfer completed at that edge or an earlier one belongs to the abandoned
symbol. A descriptor accepted then is lost and returns no status. Every channel's context
and every core register return to 0. After ``rst_n`` rises, the block issues
no read for 64 cycles and keeps ``desc_ready`` low until then. Every read
response that arrives in that time is dropped and counted. While the core is in
reset, as seen on ``hclk``, accesses to core registers and to the CP window get
an ERROR response, and ID and HSTATUS stay readable. An access that was waiting
for the core when the reset arrived also ends with ERROR. The first access
after ``rst_n`` rises gets ERROR until HSTATUS bit 0 reads 0, which happens
within 4 ``clk`` and 3 ``hclk`` cycles.

Fabric reset alone (``hresetn``). The core keeps running with its registers.
The AHB master must not start a transfer before the slave has left reset,
three ``hclk`` edges after ``hresetn`` rises. The slave's own reset arrives
three ``hclk`` edges after ``hresetn`` falls, and the slave reads ``hresetn``
only through its reset synchronizer. It takes the write data of a core write
at the first edge of the data phase. If ``hresetn`` is already low at that
edge, the write is dropped and never reaches the core. A core read, and a
core write whose data was taken while ``hresetn`` was high, are either
completed whole in the core or not started, and the answer is dropped. The
crossing's data registers have no reset and load only while the handshake is
idle, so a reset never delivers reset data. ``ahb_hreadyout`` is high and
``ahb_hresp`` low once the slave's reset has arrived. The first access after
the slave leaves reset is served normally, with wait states until any answer
from before the reset has been dropped. A write to a read-only register is
ignored and answered OKAY.

Throughput
----------

With ports that never stall and a read latency of 64 cycles, a 4K symbol takes
at most 32,000 cycles from the acceptance of its descriptor to the acceptance
of its last carrier write. The front end takes one sample per cycle,
``Ng + N`` cycles. The FFT takes ``N/2 x log2 N`` butterfly cycles at one
butterfly per cycle. The fixed costs are listed in the plan.
