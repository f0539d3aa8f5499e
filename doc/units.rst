Unit interfaces
===============

This page fixes the ports between the units of ``zurna_ofe``, the order of a
symbol's phases and the Python interface of each unit's part of the reference
model. Every unit runs on ``clk`` unless its table says ``hclk``. ``rst_n`` of a
unit is the synchronous core reset (``core_rst_n`` of ``zo_reset_sync``), and
``port_rst_n`` is the same reset one cycle earlier, used only by the flops that
drive a handshake at a block port. ``scan_en`` reaches every ``zo_clock_gate``.
Streams between units use ``valid`` and ``ready``; a word moves on a rising
edge where both are high, and ``valid`` never waits for ``ready``.

Symbol phases
-------------

#. ``zo_seq`` accepts a descriptor and pulses ``ctx_load`` with ``ctx_chan``.
   Each unit copies its bank entry for that channel into its shadow registers
   on the next edge. ``zo_loops`` drives ``ld_offset``, ``ld_freq``,
   ``ld_delta`` and ``ld_dsize`` from its registers one cycle after
   ``ctx_load``.
#. Two cycles later ``zo_seq`` pulses ``sym_start``. The symbol parameters
   (``sym_*``) are registered when the descriptor is accepted, one cycle
   before ``ctx_load``, and hold until the status word has gone. Only
   ``sym_sample_base`` waits for ``ld_offset`` and is valid from
   ``sym_start``.
#. ``zo_seq`` starts the main sample stream of ``zo_mem_rd`` and ``zo_guard``
   starts the four guard streams. Samples pass ``zo_derot`` and ``zo_resamp``.
   ``zo_resamp`` delivers exactly ``Ng + N`` outputs. ``zo_fft`` drops the
   first ``Ng`` and takes ``N``. ``zo_p1`` sees every output when
   ``sym_acq`` is set.
#. ``zo_fft`` runs its two passes and writes the carriers in ascending word
   order through ``zo_mem_wr``. ``zo_pilot`` fetches the previous symbol's
   continual-pilot (CP) carriers while the butterflies run and takes the
   current ones from the carrier writes.
#. When ``rs_done``, ``g_done``, ``p1_done``, ``fft_done`` (and ``zo_mem_wr``
   idle) and ``pl_done`` have all been seen, ``zo_seq`` pulses
   ``loops_start``. ``zo_loops`` computes the channel's new context and
   pulses ``loops_done``.
#. ``zo_seq`` pulses ``ctx_save``. Every unit writes its shadow state back to
   its bank entry for ``ctx_chan``. ``zo_seq`` then offers the status word.

A ``done`` output is a level that rises once per symbol after ``sym_start`` and
falls at the next ``sym_start``. ``fft_done`` rises only after the last carrier
word has been handed to ``zo_mem_wr``, so no carrier write follows it. A unit that has nothing to do in a symbol
(``zo_p1`` without ``sym_acq``) raises its ``done`` one cycle after
``sym_start``.

Symbol parameters
-----------------

=====================  =====  ==================================================
signal                 width  meaning
=====================  =====  ==================================================
``sym_chan``           3      channel
``sym_size``           3      FFT size code, N = 1024 << code (0 to 5)
``sym_guard_len``      14     Ng in samples
``sym_acq``            1      acquisition flag
``sym_restart``        1      loop restart flag
``sym_tag``            4      symbol tag, copied to the status word
``sym_sample_base``    23     sample address of the symbol's first guard sample,
                              (sample word address - adj) x 8 + channel offset
``sym_carrier_addr``   20     word address of carrier 0
=====================  =====  ==================================================

Configuration from ``zo_core_regs`` (static while a symbol runs):
``cfg_enable``, ``cfg_inter_base[19:0]``, ``cfg_shift1[3:0]``,
``cfg_shift2[3:0]``, ``cfg_p1_thresh[31:0]``, ``cfg_gain_t[3:0]``,
``cfg_gain_f[3:0]``, ``cfg_cp_base`` (six 8-bit fields, packed,
size 0 in bits 7:0) and ``cfg_cp_count`` (six 11-bit fields, packed).

Module ports
------------

The port lists below are the contract. A unit may add a parameter, never a
port, without changing this page.

.. code-block:: systemverilog

   module zo_seq (
     input  logic        clk, rst_n, port_rst_n,
     input  logic        desc_valid,
     output logic        desc_ready,
     input  logic [63:0] desc_data,
     output logic        stat_valid,
     input  logic        stat_ready,
     output logic [63:0] stat_data,
     input  logic        cfg_enable,
     input  logic        rd_draining,
     output logic        busy,
     output logic        ctx_load, ctx_save,
     output logic [2:0]  ctx_chan,
     output logic [7:0]  ctx_adj,          // descriptor adj, signed words
     input  logic [16:0] ld_offset,        // signed samples, from zo_loops
     output logic        sym_start,
     output logic [2:0]  sym_chan, sym_size,
     output logic [13:0] sym_guard_len,
     output logic        sym_acq, sym_restart,
     output logic [3:0]  sym_tag,
     output logic [22:0] sym_sample_base,
     output logic [19:0] sym_carrier_addr,
     output logic        ms_start,         // main stream of zo_mem_rd
     output logic [22:0] ms_addr,          // sym_sample_base - 1
     output logic [15:0] ms_count,         // Ng + N + 64
     input  logic        rs_done, g_done, p1_done, fft_done, wr_idle, pl_done,
     output logic        loops_start,
     input  logic        loops_done,
     input  logic        p1_found,
     input  logic [15:0] p1_pos,
     input  logic        st_tlock, st_flock, st_restored,
     input  logic [11:0] st_terr,
     input  logic [15:0] st_ferr,
     input  logic [11:0] st_drift,
     input  logic [7:0]  fft_sat_count,
     input  logic [3:0]  sym_drop_count,
     output logic [31:0] symbol_count,
     output logic [31:0] p1_position       // P1_POSITION register
   );

   module zo_loops (
     input  logic        clk, rst_n, scan_en,
     input  logic        ctx_load, ctx_save,
     input  logic [2:0]  ctx_chan,
     input  logic [7:0]  ctx_adj,
     input  logic        sym_restart, sym_acq,
     input  logic [2:0]  sym_size,
     input  logic [13:0] sym_guard_len,
     output logic [16:0] ld_offset,
     output logic [31:0] ld_freq,
     output logic [23:0] ld_delta,
     output logic [2:0]  ld_dsize,         // size code of the symbol that last set ld_delta
     input  logic        loops_start,
     output logic        loops_done,
     input  logic [15:0] rs_adv,           // input samples advanced over Ng + N outputs
     input  logic        g_valid,
     input  logic [11:0] g_err,            // signed, samples
     input  logic        p1_found,
     input  logic [15:0] p1_corr_i, p1_corr_q,
     input  logic        pl_valid,
     input  logic [27:0] pl_a_i, pl_a_q, pl_b_i, pl_b_q,
     input  logic [3:0]  cfg_gain_t, cfg_gain_f,
     output logic        st_tlock, st_flock, st_restored,
     output logic [11:0] st_terr,
     output logic [15:0] st_ferr,
     output logic [11:0] st_drift
   );

   module zo_mem_rd (
     input  logic         clk, rst_n, port_rst_n,
     output logic         mem_rd_req_valid,
     input  logic         mem_rd_req_ready,
     output logic [19:0]  mem_rd_req_addr,
     output logic [5:0]   mem_rd_req_tag,
     input  logic         mem_rd_rsp_valid,
     input  logic [5:0]   mem_rd_rsp_tag,
     input  logic [255:0] mem_rd_rsp_data,
     output logic         rd_draining,
     output logic [15:0]  drop_count,       // saturating, since reset
     input  logic         sym_start,
     output logic [3:0]   sym_drop_count,   // saturating, since sym_start
     input  logic         ms_start,
     input  logic [22:0]  ms_addr,
     input  logic [15:0]  ms_count,
     output logic         ms_valid,
     input  logic         ms_ready,
     output logic [11:0]  ms_i, ms_q,
     input  logic         gs_start,
     input  logic [22:0]  gs_addr0, gs_addr1, gs_addr2, gs_addr3,
     input  logic [15:0]  gs_count,
     output logic         gs_valid,
     input  logic         gs_ready,
     output logic [63:0]  gs_data,          // stream k in bits 16k+15:16k, {q8, i8}
     input  logic         pr_valid,
     output logic         pr_ready,
     input  logic [19:0]  pr_addr,
     input  logic [2:0]   pr_lane,
     output logic         prsp_valid,
     output logic [31:0]  prsp_data,
     input  logic         fr_valid,
     output logic         fr_ready,
     input  logic [19:0]  fr_addr,
     output logic         frsp_valid,
     output logic [255:0] frsp_data
   );

   module zo_mem_wr (
     input  logic         clk, rst_n, port_rst_n,
     input  logic         fw_valid,
     output logic         fw_ready,
     input  logic [19:0]  fw_addr,
     input  logic [255:0] fw_data,
     output logic         wr_idle,
     output logic         mem_wr_valid,
     input  logic         mem_wr_ready,
     output logic [19:0]  mem_wr_addr,
     output logic [255:0] mem_wr_data
   );

   module zo_derot (
     input  logic        clk, rst_n, scan_en,
     input  logic        ctx_load, ctx_save,
     input  logic [2:0]  ctx_chan,
     input  logic [31:0] ld_freq,
     input  logic        sym_start,
     input  logic [15:0] n_save,           // Ng + N
     input  logic        ms_valid,
     output logic        ms_ready,
     input  logic [11:0] ms_i, ms_q,
     output logic        dr_valid,
     input  logic        dr_ready,
     output logic [15:0] dr_i, dr_q
   );

   module zo_resamp (
     input  logic        clk, rst_n, scan_en,
     input  logic        ctx_load, ctx_save,
     input  logic [2:0]  ctx_chan,
     input  logic [23:0] ld_delta,
     input  logic        sym_start,
     input  logic [15:0] n_out,            // Ng + N
     input  logic        dr_valid,
     output logic        dr_ready,
     input  logic [15:0] dr_i, dr_q,
     output logic        rs_valid,
     input  logic        rs_ready,
     output logic [15:0] rs_i, rs_q,
     output logic        rs_done,
     output logic [15:0] rs_adv
   );

   module zo_p1 (
     input  logic        clk, rst_n, scan_en,
     input  logic        ctx_load, ctx_save,
     input  logic [2:0]  ctx_chan,
     input  logic        sym_start, sym_acq, sym_restart,
     input  logic [22:0] sym_sample_base,
     input  logic [15:0] n_in,             // Ng + N
     input  logic        rs_fire,          // rs_valid & rs_ready
     input  logic [15:0] rs_i, rs_q,
     input  logic [31:0] cfg_p1_thresh,
     output logic        p1_done, p1_found,
     output logic [15:0] p1_pos,
     output logic [15:0] p1_corr_i, p1_corr_q
   );

   module zo_guard (
     input  logic        clk, rst_n, scan_en,
     input  logic        ctx_load, ctx_save,
     input  logic [2:0]  ctx_chan,
     input  logic        sym_start, sym_restart,
     input  logic [22:0] sym_sample_base,
     input  logic [2:0]  sym_size,
     input  logic [13:0] sym_guard_len,
     input  logic [23:0] ld_delta,         // step deviation, from zo_loops
     input  logic [2:0]  ld_dsize,         // its size code, from zo_loops
     output logic        gs_start,
     output logic [22:0] gs_addr0, gs_addr1, gs_addr2, gs_addr3,
     output logic [15:0] gs_count,
     input  logic        gs_valid,
     output logic        gs_ready,
     input  logic [63:0] gs_data,
     output logic        g_done, g_valid,
     output logic [11:0] g_err,
     output logic [31:0] g_metric
   );

   module zo_fft #(parameter int FFT_BUTTERFLIES = 1) (
     input  logic         clk, rst_n, scan_en,
     input  logic         sym_start,
     input  logic [2:0]   sym_size,
     input  logic [13:0]  sym_guard_len,
     input  logic [19:0]  sym_carrier_addr,
     input  logic [3:0]   cfg_shift1, cfg_shift2,
     input  logic [19:0]  cfg_inter_base,
     input  logic         rs_valid,
     output logic         rs_ready,
     input  logic [15:0]  rs_i, rs_q,
     output logic         fw_valid,
     input  logic         fw_ready,
     output logic [19:0]  fw_addr,
     output logic [255:0] fw_data,
     output logic         fw_carrier,
     output logic         fr_valid,
     input  logic         fr_ready,
     output logic [19:0]  fr_addr,
     input  logic         frsp_valid,
     input  logic [255:0] frsp_data,
     output logic         fft_done,
     output logic [7:0]   fft_sat_count
   );

   module zo_pilot (
     input  logic         clk, rst_n, scan_en,
     input  logic         ctx_load, ctx_save,
     input  logic [2:0]   ctx_chan,
     input  logic         sym_start, sym_restart,
     input  logic [2:0]   sym_size,
     input  logic [19:0]  sym_carrier_addr,
     input  logic [47:0]  cfg_cp_base,
     input  logic [65:0]  cfg_cp_count,
     input  logic         cw_fire,          // fw_valid & fw_ready & fw_carrier
     input  logic [19:0]  cw_addr,
     input  logic [255:0] cw_data,
     input  logic         fft_done,
     output logic         pr_valid,
     input  logic         pr_ready,
     output logic [19:0]  pr_addr,
     output logic [2:0]   pr_lane,
     input  logic         prsp_valid,
     input  logic [31:0]  prsp_data,
     output logic         pl_done, pl_valid,
     output logic [27:0]  pl_a_i, pl_a_q, pl_b_i, pl_b_q,
     input  logic         cp_req, cp_write,
     input  logic [9:0]   cp_addr,          // 32-bit word of the CP window
     input  logic [31:0]  cp_wdata,
     output logic         cp_ack,
     output logic [31:0]  cp_rdata
   );

   module zo_core_regs (
     input  logic        clk, rst_n,
     input  logic        reg_req,           // from zo_cdc, one pulse per access
     input  logic        reg_write,
     input  logic [15:0] reg_addr,
     input  logic [31:0] reg_wdata,
     output logic        reg_ack,           // one pulse, with reg_rdata and reg_error
     output logic [31:0] reg_rdata,
     output logic        reg_error,
     input  logic        busy,
     input  logic        rd_draining,
     input  logic [15:0] drop_count,
     input  logic [31:0] symbol_count,
     input  logic [31:0] p1_position,
     output logic        cp_req, cp_write,
     output logic [9:0]  cp_addr,
     output logic [31:0] cp_wdata,
     input  logic        cp_ack,
     input  logic [31:0] cp_rdata,
     output logic        cfg_enable,
     output logic [19:0] cfg_inter_base,
     output logic [3:0]  cfg_shift1, cfg_shift2,
     output logic [31:0] cfg_p1_thresh,
     output logic [3:0]  cfg_gain_t, cfg_gain_f,
     output logic [47:0] cfg_cp_base,
     output logic [65:0] cfg_cp_count
   );

   module zo_cdc (
     input  logic        hclk, hrst_n,      // hclk side
     input  logic        h_req,             // level, four-phase
     input  logic        h_write,
     input  logic [15:0] h_addr,
     input  logic [31:0] h_wdata,
     output logic        h_ack,             // level, four-phase
     output logic [31:0] h_rdata,
     output logic        h_error,
     output logic        h_core_in_reset,   // synchronized core reset
     input  logic        clk, rst_n,        // core side
     output logic        reg_req,
     output logic        reg_write,
     output logic [15:0] reg_addr,
     output logic [31:0] reg_wdata,
     input  logic        reg_ack,
     input  logic [31:0] reg_rdata,
     input  logic        reg_error
   );

   module zo_ahb_regs (
     input  logic        hclk, hrst_n, port_rst_n,
     input  logic        ahb_hsel,
     input  logic [15:0] ahb_haddr,
     input  logic [1:0]  ahb_htrans,
     input  logic        ahb_hwrite,
     input  logic [2:0]  ahb_hsize,
     input  logic [31:0] ahb_hwdata,
     input  logic        ahb_hready,
     output logic        ahb_hreadyout,
     output logic        ahb_hresp,
     output logic [31:0] ahb_hrdata,
     output logic        h_req,
     output logic        h_write,
     output logic [15:0] h_addr,
     output logic [31:0] h_wdata,
     input  logic        h_ack,
     input  logic [31:0] h_rdata,
     input  logic        h_error,
     input  logic        h_core_in_reset
   );

Reference model interface
-------------------------

The model is the package ``model/zurna``. Arrays are NumPy ``int64`` arrays of
shape ``(n, 2)`` holding I and Q. Every function is pure: it takes the
channel's context as a dictionary and returns the new one.

=====================  ==========================================================
module                 functions
=====================  ==========================================================
``fixed``              ``round_half_even_shift(x, s)``, ``saturate(x, bits)``
``derot``              ``run(samples12, ctx, n_save) -> (out16, ctx)``
``resamp``             ``run(in16, ctx, n_out) -> (out16, adv, ctx)``
``p1``                 ``run(rs16, base, ctx, thresh, channel, restart) -> (found, pos, corr, ctx)``
``guard``              ``run(memory, base, size, ng, restart, ctx, delta, dsize) -> (valid, err, metric, ctx)``
``fft``                ``run(x16, size, shift1, shift2) -> (carriers16, sat_count)``
``pilot``              ``run(cur16, prev16, positions) -> (valid, a, b)``
``loops``              ``update(ctx, inputs, cfg) -> (ctx, status_fields)``
``top``                ``run_symbols(memory, descriptors, cfg) -> (writes, status)``
=====================  ==========================================================
