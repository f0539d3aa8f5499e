Memory ports and register path
==============================

The read port (``zo_mem_rd``) fetches words for six clients over one request
port and returns each answer to its client in request order. The write port
(``zo_mem_wr``) carries FFT words to the memory. The register path joins the
AHB-Lite slave (``zo_ahb_regs``) on ``hclk`` to the core registers
(``zo_core_regs``) on ``clk`` through a four-phase crossing (``zo_cdc``).

Read port
---------

Clients and buffers
~~~~~~~~~~~~~~~~~~~

A read is issued only when its answer has reserved space. The main stream owns
a buffer of ten words and each guard stream a buffer of seven words, and every
buffer keeps only the bits that its client uses.

==============  ==========  ============  ==========================================
client          buffer      bits a word   answer
==============  ==========  ============  ==========================================
main stream     10 words    192           one 12-bit I/Q sample a transfer
guard 0 to 3    7 words     128 each      one bundle of four 8-bit I/Q samples
pilot           16 lanes    none          the 32-bit point of the lane, on ``prsp``
FFT             none        none          the whole word, on ``frsp``
==============  ==========  ============  ==========================================

A stream starts at ``ms_start`` (or ``gs_start``) from the word that holds the
start address and skips the first ``addr mod 8`` points. It fetches
``(addr mod 8 + count + 7) / 8`` words and delivers exactly ``count``
samples, so the count must be at least 1. A start flushes the stream: the
stored words and the output register are dropped at once, and the words still
in flight are received and dropped as they arrive. Guard samples are rounded
when they are written to the buffer, with
``s8 = saturate8(round_half_even(x12 / 2^4))`` for I and Q. Only 127.5 and
above saturate.

The pilot unit may have 16 reads in flight and two more queued. It takes every answer, so only
the lane of each read is queued. The FFT limits its own outstanding reads and
also takes every answer.

Arbitration and credits
~~~~~~~~~~~~~~~~~~~~~~~

An FFT read wins whenever one is waiting. The main stream, the four guard
streams and the pilot unit share the rest in round robin, starting after the
client served last. A stream competes while it has words left to fetch and
fewer words reserved than its buffer holds. A word is reserved when its read is
granted and released when its last sample leaves the buffer.

Buffer depth
~~~~~~~~~~~~

A stream keeps its rate when its buffer covers the round trip of a reserved
word, from the grant to the release, at the rate at which its client takes
words. The main stream is taken at one sample per cycle, so a word lasts eight
cycles. The guard correlator takes one bundle every two cycles, so a guard word
lasts 16 cycles. With a 64-cycle latency and a port that never stalls, the
first sample of a word is ready 68 cycles after the grant.

==============================================  ==========  ==========
step                                            main        guard
==============================================  ==========  ==========
grant to port register                          1           1
read latency, from the port register            64          64
response stages (port, match, buffer stage)     3           3
first to last sample, then release              8           15
round trip in cycles                            76          83
cycles per word at the client rate              8           16
words in flight and in use                      9.5         5.2
buffer                                          10 words    7 words
==============================================  ==========  ==========

The main buffer leaves half a word for arbitration. The guard buffers leave
about two words (29 cycles), which cover the round-robin wait of up to five
cycles, FFT reads taking the port and bursts of pilot reads. Six guard words
would still sustain the rate with a never-stalling port, and five would not. A
guard consumer that takes a bundle in every cycle gets about 0.7 bundle per
cycle from seven words.

Request port and tags
~~~~~~~~~~~~~~~~~~~~~

A granted read goes into a two-entry queue in front of the port register, or
straight into the port register when the queue is empty and the register is
free. ``mem_rd_req_ready`` only enables the port register and the queue read
pointer. ``mem_rd_req_valid`` is cleared by ``port_rst_n``.

The tag is the number of reads taken modulo 64, so ``mem_rd_req_tag`` also
counts taken reads. The match stage keeps the tag of the oldest outstanding
read. A read is outstanding while the two tags differ, and at most 63 reads
may be granted and not yet answered, so the tags never alias. The client of
each read is recorded in a 64-entry table, in grant order, and read back at
the oldest tag.

A response is accepted when a read is outstanding and its tag equals the
oldest tag. Any other response is dropped, counted in ``drop_count`` (since
reset) and ``sym_drop_count`` (since the last ``sym_start``), and the oldest
read stays outstanding. Both counters saturate. ``sym_start`` clears
``sym_drop_count``, and a drop in the same cycle counts only in
``drop_count``.

Response path
~~~~~~~~~~~~~

=====  ===================================================================
stage  action
=====  ===================================================================
1      response valid, tag and data registered at the port
2      tag compared with the oldest tag, client looked up
3      word registered near the buffers, ``frsp`` driven from this register
4      word written to the buffer, or the pilot point registered on ``prsp``
=====  ===================================================================

The port register loads only with ``mem_rd_rsp_valid``. The stage 3 register
and the ``prsp_data`` register load in every cycle, which saves their hold
logic, so ``frsp_data`` and ``prsp_data`` are defined only while
``frsp_valid`` and ``prsp_valid`` are high.

Post-reset drain
~~~~~~~~~~~~~~~~

For 64 cycles after ``rst_n`` rises, ``rd_draining`` is high and no read is
issued. The sequencer keeps ``desc_ready`` low for that time. No read is
outstanding then, so every response that arrives is dropped and counted. A
read taken before the reset is answered at most 64 cycles after the edge that
takes it, so every stale response falls inside the drain.

Write port
----------

An FFT word is registered on the FFT side, crosses the block and lands in a
two-entry queue beside the port register, or goes straight into the port
register when the queue is empty and the register is free.
``mem_wr_ready`` only enables the port register and the queue pointers, and
``mem_wr_valid`` is cleared by ``port_rst_n``. ``fw_ready`` is high while the
input register, the queue and the port register hold at most two words, so
every accepted word has room with the port stalled and a free-running port
takes one word per cycle. ``wr_idle`` is high when no word is in any of
them.

Register path
-------------

AHB slave
~~~~~~~~~

The response state is held in the ``ahb_hreadyout`` and ``ahb_hresp`` flops,
which the address phase loads directly. The read data of ID and HSTATUS is
also loaded from the address phase, so both answer with zero wait states.

An address phase is accepted at an ``hclk`` edge where ``ahb_hreadyout``,
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are all high. Only an
accepted address phase loads ``h_addr`` and ``h_write``, so both hold while
the access waits. At the first edge of a core access's data phase the slave
registers ``ahb_hwdata`` in ``h_wdata``, which the crossing loads from. A read
takes nothing from the data phase and raises ``h_req`` at that edge. A write
raises ``h_req`` no earlier than the third edge, because ``port_rst_n`` acts
there on ``hresetn`` as it was at the first. If ``hresetn`` was low when the
write data was taken, ``h_req`` is held low at that edge and the write never
reaches the core. The slave's reset then ends the access. ``h_req`` is reset
by ``port_rst_n`` as well as ``hrst_n``, and the slave sees ``hresetn`` only
through ``zo_reset_sync``.

With ``hclk`` at 400 MHz and ``clk`` at 1.125 GHz, a core read takes 7 wait
states and a core write 9, alone or back to back.

==============================================  =========================================
access                                          response
==============================================  =========================================
IDLE or BUSY transfer, or ``ahb_hsel`` low      OKAY, no wait
ID (0x0000) or HSTATUS (0x0004)                 OKAY, no wait
size other than word, or unaligned address      ERROR, two cycles
address outside 0x0000 to 0x0007, 0x0100 to
0x01FF and 0x1000 to 0x1FFF                     ERROR, two cycles
0x0100 to 0x01FF or the CP window, core in
reset                                           ERROR, two cycles, no wait
0x0100 to 0x01FF or the CP window               wait states, then OKAY, or ERROR if the
                                                core answers with an error
core reset seen before the acknowledge          ERROR, two cycles
==============================================  =========================================

Writes to ID and HSTATUS are ignored. Addresses in 0x0100 to 0x01FF that hold
no register are sent to the core, which answers ERROR. While ``port_rst_n``
is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0.

Clock crossing
~~~~~~~~~~~~~~

A request is a level from ``hclk`` to ``clk`` and an acknowledge a level back.
The address, write data and write flag are held in ``hclk`` registers, and the
read data and error in ``clk`` registers. The held registers have no reset and
load only while the handshake is idle, so the other side never samples a
changing or reset value.

#. The hclk side waits for ``h_req`` with the request low, the synchronized
   acknowledge low and the previous acknowledge to ``zo_ahb_regs`` cleared.
   It loads the held data and raises the request.
#. The core side sees the request through two flops and pulses ``reg_req``
   once. On ``reg_ack`` it loads the answer and raises the acknowledge.
#. The hclk side sees the acknowledge, lowers the request and holds ``h_ack``
   until ``h_req`` falls.
#. The core side sees the request fall and lowers the acknowledge.

The request and the acknowledge cross inverted. A synchronizer leaving reset
reads as request high on the core side and as acknowledge high on the hclk
side, so each side waits until it has seen the other side low before it
starts. The core sends its reset state as a flop that is 1 while ``rst_n`` is
low, synchronized into ``hclk`` as ``h_core_in_reset``.

Fabric reset alone. The request falls. A request that the core has already
seen is completed whole in the core. If the request falls before the access
ends, the answer is dropped and no acknowledge is raised. After the reset the
hclk side waits until its synchronizer shows the acknowledge low, so the next
request never takes an old answer. A request that the core had not yet seen
is never applied.

Core reset alone. The core side restarts idle and ignores a request until it
has seen it low. The hclk side answers every core access with ERROR while
``h_core_in_reset`` is 1, and cancels a pending request so that the handshake
returns to idle. A request pending across the reset is therefore never
applied after it. ``h_core_in_reset`` falls within one ``clk`` and three
``hclk`` cycles after ``rst_n`` rises.

Core registers
~~~~~~~~~~~~~~

The register map is given in the interface specification, under Registers.
Every register resets to 0. Writes to STATE, DROP_COUNT and SYMBOL_COUNT are
ignored, and unmapped addresses answer ERROR. A register access is answered
one cycle after ``reg_req``.

INTER_BASE, SHIFT, P1_THRESH, GAINS and the CP table are written into their
registers at once and read back as written. The ``cfg_*`` outputs copy them in
every cycle in which ``busy`` is 0, so they never change while a symbol is in
flight, and a write made during a symbol takes effect when ``busy`` falls.
``cfg_enable`` follows CTRL at once.

A CP window access while ENABLE is 0 and ``busy`` is 0 becomes one ``cp_req``
pulse with ``cp_addr`` = byte address bits 11:2, and is answered when
``cp_ack`` returns, with ``cp_rdata`` for a read. At any other time it is
answered ERROR without a memory access.

Unit tests
----------

``tests/unit/ports/run.sh`` builds the four testbenches with Verilator and
runs each with three seeds (``SEEDS`` sets them). The read port test uses a
memory model with random latency up to 64 cycles and random request stalls.
The register test and the fabric reset test run ``hclk`` at 400 MHz and
``clk`` at 1.125 GHz with a pipelined AHB-Lite master. Both drive ``hresetn``
through ``zo_reset_sync``. In the fabric reset test the master is reset with
the fabric and drives IDLE from the moment ``hresetn`` falls.

===================================================  =================================
check                                                result
===================================================  =================================
five streams, 64-cycle latency, port never stalls,   main 1.000 sample and guard 0.500
guard bundle taken at most every second cycle        bundle per cycle after the first
                                                     two words
five streams, 64-cycle latency, port never stalls,   main 1.000 sample per cycle, guard
guard bundle taken in every cycle                    at least 0.5 (about 0.71)
five streams with 25% request stalls, pilot and      main about 0.89 sample and guard
FFT reads interleaved, 3% bogus tags                 about 0.70 bundle per cycle, every
                                                     answer in order, every bogus tag
                                                     dropped and counted
start at every ``ms_addr mod 8``, counts 1 to 92     every sample exact
flush by a new start with words in flight            every sample exact
tags 0 to 11 outstanding, reset, answers 30          12 dropped and counted, drain of
cycles later                                         64 cycles, next streams exact
write port, port never stalls                        1 word per cycle
write port, stalls up to 80% on both sides           every word in order
AHB errors, CP window while enabled or busy          ERROR, no CP access
fabric reset at every point of a CP write            applied once or not at all, next
                                                     access OKAY
GAINS written 0x0F0F, then 0x0305 and 0x0A0C back    GAINS reads 0x0305 or 0x0A0C
to back, ``hresetn`` falling 0 to 10 edges after
the edge that takes the 0x0A0C address phase,
HWDATA 0 in reset
GAINS written 0x0F0F, then reads of P1_THRESH and    GAINS reads 0x0F0F when the reset
SYMBOL_COUNT and a write of 0x0305 back to back,     falls right after the read's
``hresetn`` falling 0 to 10 edges after the edge     address phase, else 0x0F0F or
that takes the SYMBOL_COUNT address phase, HREADY    0x0305
high in reset with the GAINS phase and HWDATA
0x0A0C left on the bus
core reset at every point of a CP read               ERROR, or OKAY with the right data
                                                     when the read ended first, and
                                                     registers at 0 afterwards
===================================================  =================================
