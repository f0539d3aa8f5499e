Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second set of cases came from a later reading of
the plan. Each row gives the failing case, its severity, the fix and the test
or run that covers it. The runs are those of ``tb/zurna_tb.sv`` (see
:doc:`testplan`), and the unit tests are under ``tests/unit``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 4K, guard 1/4, two butterflies: 5,120 + 12,288 + 2,000 cycles exceed the
       19,000 of the sizing rule.
     - high
     - Fixed costs are capped at 1,500 cycles and listed item by item in
       :doc:`plan`.
     - run ``test=workload`` (``FIGURE symbol_cycles_4k``, fixed costs
       printed by item)
   * - R2
     - Core reset with tags 0 to 11 outstanding. The controller returns the old
       words later, they match new tags and enter the symbol.
     - high
     - No read and ``desc_ready`` low for 64 cycles after a core reset. Every
       response in that time, and every response whose tag is not the oldest
       outstanding one, is dropped and counted.
     - run ``test=core_reset``, unit test of ``zo_mem_rd``
   * - R3
     - A domain reset clears the crossing's held data while the other side
       samples it, and the core writes zero.
     - high
     - Held data registers of ``zo_cdc`` have no reset and load only while the
       handshake is idle. A reset clears the request, the acknowledge and their
       synchronizers. The AHB side answers ERROR if it sees the core reset
       before the acknowledge.
     - run ``test=fabric_reset``, run ``test=core_reset``, unit test of the
       crossing
   * - R4
     - ``rst_n`` falls while ``desc_valid`` and ``desc_ready`` are high. The
       ready flop stays high to the next edge, the descriptor is taken and lost.
     - medium
     - Superseded by case S5. The handshake flops clear on the second ``clk``
       edge after ``rst_n`` falls, one cycle ahead of the logic behind them. A
       transfer completed before that edge belongs to the abandoned symbol, and
       :doc:`interface` says so.
     - run ``test=core_reset`` (handshake outputs change only on ``clk``
       edges), four-state reset simulation
   * - R5
     - The guard peak moves the timing offset, or a frame gap or acquisition
       hand-over intervenes. The restored correlator sum keeps products that no
       leaving term removes.
     - high
     - The context records where each sum ends. It is restored only when the
       new stream continues there (for P1, only while the lag lines hold that
       channel's samples). Otherwise the sum restarts at zero and the leaving
       term is masked by a fill count for one window.
     - run ``test=timing`` (offset changes, restart, hand-over), unit tests of
       ``zo_guard`` and ``zo_p1``
   * - R6
     - The P1 prefix leaving term needs the sample at n - 1,084, older than the
       1,024 samples of a lag line.
     - medium
     - ``u_lag0`` serves taps 482, 542 and 964. ``u_lag1`` is written from the
       542 tap and serves tap 1,084. The shift is applied after each read, with
       the same rounding on both legs.
     - run ``test=p1``, unit test of ``zo_p1``
   * - R7
     - 4K, guard 1/4, true start 5 samples late. The peak lies outside the
       searched range and the search returns its edge.
     - high
     - The guard correlator runs 128 samples past the end of the symbol and
       searches from 128 before to 128 after the expected peak.
     - run ``test=timing`` (start early and late), unit test of ``zo_guard``
   * - R8
     - 32K, pass 2 reads words that pass 1 posted just before, with no
       ordering between the ports.
     - medium
     - :doc:`interface` requires that a read returns the data of every write
       taken before it, and :doc:`integration` repeats it.
     - run ``test=inter`` (poisoned intermediate region, posted writes queued
       in the memory model)
   * - R9
     - The stacked lag lines need 88 um with halos, which the height above the
       keep-out does not leave at small outlines.
     - medium
     - Both P1 columns stay above the keep-out only while three fifths of the
       height is 88 um or more. Otherwise ``u_align`` moves to the south row.
       Utilization is taken over the core less the keep-out.
     - floorplan check in CI, utilization script
   * - R10
     - With every input registered, the AHB slave sees the address phase one
       cycle late and cannot answer in the first data-phase cycle.
     - high
     - The address-phase decode may feed the ``ahb_hreadyout`` and
       ``ahb_hresp`` flops, inside the 1.25 ns input budget.
     - run ``test=ahb``; AHB port timing at sign-off in run r14: the worst
       ``hclk`` setup path in ``func`` starts at ``ahb_haddr`` with +752.2 ps
       at SS, and the address-phase decode reaches ``ahb_hreadyout`` with
       +759.6 ps and ``ahb_hresp`` with +779.3 ps, inside the 1.25 ns input
       budget; ``hclk`` hold +30.5 ps at SS and +7.2 ps at FF

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - 4K, guard 1/4, read latency 64. The guard correlator needs 32 reads in
       flight, and 4-bit tags allow 16, so the symbol takes over 34,000 cycles.
     - high
     - Tags are 6 bits wide. Each of the five sample streams reserves 10 words
       of buffer and keeps only the bits that it uses (24 bits a sample on the
       main stream, 16 on the guard streams).
     - run ``test=workload`` at a read latency of 64, unit test of
       ``zo_mem_rd`` (sustained rate of all streams)
   * - S2
     - Sampling clock 20 ppm fast, fraction starting at 0.95. After 2,500
       outputs the position must advance by two samples, which consume-or-hold
       cannot do.
     - high
     - The resampler consumes a second sample in an extra cycle with no valid
       output. Downstream units count valid outputs only.
     - run ``test=timing`` (fast clock, fraction near 1), unit test of
       ``zo_resamp``
   * - S3
     - The block rereads the previous symbol's carriers and the samples before
       the symbol, but nothing tells the user to keep them.
     - medium
     - :doc:`interface` states the retention rules for samples and carriers.
     - specification; the testbench memory keeps both
   * - S4
     - With drift, the descriptor cannot say whether the sequencer has already
       moved the sample address, so the offset is applied twice or grows
       without bound.
     - medium
     - The descriptor carries ``adj``, the whole-word correction already in the
       sample address, and the block subtracts it from its offset. The status
       timing estimate has a stated unit and sign.
     - run ``test=timing`` (``adj`` of +1 and -1)
   * - S5
     - The core is reset alone while the memory controller runs. The
       asynchronous clear drops ``mem_wr_valid`` inside the controller's setup
       window, and its queue is corrupted.
     - high
     - Reset assertion is synchronized as well as release. The four handshake
       flops clear on a ``clk`` edge and the logic behind them one cycle later.
     - run ``test=core_reset``, crossings check at sign-off (reset scheme)
