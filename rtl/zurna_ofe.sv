// Zurna-OFE top level

module zurna_ofe #(
  parameter int FFT_BUTTERFLIES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  output logic         stat_valid,
  input  logic         stat_ready,
  output logic [63:0]  stat_data,

  output logic         mem_rd_req_valid,
  input  logic         mem_rd_req_ready,
  output logic [19:0]  mem_rd_req_addr,
  output logic [5:0]   mem_rd_req_tag,
  input  logic         mem_rd_rsp_valid,
  input  logic [5:0]   mem_rd_rsp_tag,
  input  logic [255:0] mem_rd_rsp_data,

  output logic         mem_wr_valid,
  input  logic         mem_wr_ready,
  output logic [19:0]  mem_wr_addr,
  output logic [255:0] mem_wr_data,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_port_rst_n;
  logic core_rst_n;
  logic fabric_port_rst_n;
  logic fabric_rst_n;

  zo_reset_sync u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .scan_mode  (scan_mode),
    .port_rst_n (core_port_rst_n),
    .core_rst_n (core_rst_n)
  );

  zo_reset_sync u_fabric_reset (
    .clk        (hclk),
    .rst_in_n   (hresetn),
    .scan_mode  (scan_mode),
    .port_rst_n (fabric_port_rst_n),
    .core_rst_n (fabric_rst_n)
  );

  // register access
  logic        h_req;
  logic        h_write;
  logic [15:0] h_addr;
  logic [31:0] h_wdata;
  logic        h_ack;
  logic [31:0] h_rdata;
  logic        h_error;
  logic        h_core_in_reset;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // configuration
  logic        cfg_enable;
  logic [19:0] cfg_inter_base;
  logic [3:0]  cfg_shift1;
  logic [3:0]  cfg_shift2;
  logic [31:0] cfg_p1_thresh;
  logic [3:0]  cfg_gain_t;
  logic [3:0]  cfg_gain_f;
  logic [47:0] cfg_cp_base;
  logic [65:0] cfg_cp_count;

  // CP window
  logic        cp_req;
  logic        cp_write;
  logic [9:0]  cp_addr;
  logic [31:0] cp_wdata;
  logic        cp_ack;
  logic [31:0] cp_rdata;

  // sequencing
  logic        busy;
  logic        rd_draining;
  logic [15:0] drop_count;
  logic [3:0]  sym_drop_count;
  logic [31:0] symbol_count;
  logic [31:0] p1_position;
  logic        ctx_load;
  logic        ctx_save;
  logic [2:0]  ctx_chan;
  logic [7:0]  ctx_adj;
  logic        sym_start;
  logic [2:0]  sym_chan;
  logic [2:0]  sym_size;
  logic [13:0] sym_guard_len;
  logic        sym_acq;
  logic        sym_restart;
  logic [3:0]  sym_tag;
  logic [22:0] sym_sample_base;
  logic [19:0] sym_carrier_addr;
  logic [15:0] sym_length;
  logic        loops_start;
  logic        loops_done;

  // loop context
  logic [16:0] ld_offset;
  logic [31:0] ld_freq;
  logic [23:0] ld_delta;
  logic [2:0]  ld_dsize;

  // main stream
  logic        ms_start;
  logic [22:0] ms_addr;
  logic [15:0] ms_count;
  logic        ms_valid;
  logic        ms_ready;
  logic [11:0] ms_i;
  logic [11:0] ms_q;

  // guard streams
  logic        gs_start;
  logic [22:0] gs_addr0;
  logic [22:0] gs_addr1;
  logic [22:0] gs_addr2;
  logic [22:0] gs_addr3;
  logic [15:0] gs_count;
  logic        gs_valid;
  logic        gs_ready;
  logic [63:0] gs_data;

  // derotated and resampled streams
  logic        dr_valid;
  logic        dr_ready;
  logic [15:0] dr_i;
  logic [15:0] dr_q;
  logic        rs_valid;
  logic        rs_ready;
  logic [15:0] rs_i;
  logic [15:0] rs_q;
  logic        rs_done;
  logic [15:0] rs_adv;

  // estimates
  logic        p1_done;
  logic        p1_found;
  logic [15:0] p1_pos;
  logic [15:0] p1_corr_i;
  logic [15:0] p1_corr_q;
  logic        g_done;
  logic        g_valid;
  logic [11:0] g_err;
  logic [31:0] g_metric;
  logic        pl_done;
  logic        pl_valid;
  logic [27:0] pl_a_i;
  logic [27:0] pl_a_q;
  logic [27:0] pl_b_i;
  logic [27:0] pl_b_q;
  logic        st_tlock;
  logic        st_flock;
  logic        st_restored;
  logic [11:0] st_terr;
  logic [15:0] st_ferr;
  logic [11:0] st_drift;

  // FFT traffic
  logic         fft_done;
  logic [7:0]   fft_sat_count;
  logic         fw_valid;
  logic         fw_ready;
  logic [19:0]  fw_addr;
  logic [255:0] fw_data;
  logic         fw_carrier;
  logic         wr_idle;
  logic         fr_valid;
  logic         fr_ready;
  logic         fr_valid_ordered;
  logic         fr_ready_ordered;
  logic [19:0]  fr_addr;
  logic         frsp_valid;
  logic [255:0] frsp_data;

  // pilot reads
  logic        pr_valid;
  logic        pr_ready;
  logic [19:0] pr_addr;
  logic [2:0]  pr_lane;
  logic        prsp_valid;
  logic [31:0] prsp_data;

  // fabric side
  zo_ahb_regs u_ahb (
    .hclk            (hclk),
    .hrst_n          (fabric_rst_n),
    .port_rst_n      (fabric_port_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .h_req           (h_req),
    .h_write         (h_write),
    .h_addr          (h_addr),
    .h_wdata         (h_wdata),
    .h_ack           (h_ack),
    .h_rdata         (h_rdata),
    .h_error         (h_error),
    .h_core_in_reset (h_core_in_reset)
  );

  zo_cdc u_cdc (
    .hclk            (hclk),
    .hrst_n          (fabric_rst_n),
    .h_req           (h_req),
    .h_write         (h_write),
    .h_addr          (h_addr),
    .h_wdata         (h_wdata),
    .h_ack           (h_ack),
    .h_rdata         (h_rdata),
    .h_error         (h_error),
    .h_core_in_reset (h_core_in_reset),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  zo_core_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .busy           (busy),
    .rd_draining    (rd_draining),
    .drop_count     (drop_count),
    .symbol_count   (symbol_count),
    .p1_position    (p1_position),
    .cp_req         (cp_req),
    .cp_write       (cp_write),
    .cp_addr        (cp_addr),
    .cp_wdata       (cp_wdata),
    .cp_ack         (cp_ack),
    .cp_rdata       (cp_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_inter_base (cfg_inter_base),
    .cfg_shift1     (cfg_shift1),
    .cfg_shift2     (cfg_shift2),
    .cfg_p1_thresh  (cfg_p1_thresh),
    .cfg_gain_t     (cfg_gain_t),
    .cfg_gain_f     (cfg_gain_f),
    .cfg_cp_base    (cfg_cp_base),
    .cfg_cp_count   (cfg_cp_count)
  );

  // sequencing and loops
  zo_seq u_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (core_port_rst_n),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .stat_valid       (stat_valid),
    .stat_ready       (stat_ready),
    .stat_data        (stat_data),
    .cfg_enable       (cfg_enable),
    .rd_draining      (rd_draining),
    .busy             (busy),
    .ctx_load         (ctx_load),
    .ctx_save         (ctx_save),
    .ctx_chan         (ctx_chan),
    .ctx_adj          (ctx_adj),
    .ld_offset        (ld_offset),
    .sym_start        (sym_start),
    .sym_chan         (sym_chan),
    .sym_size         (sym_size),
    .sym_guard_len    (sym_guard_len),
    .sym_acq          (sym_acq),
    .sym_restart      (sym_restart),
    .sym_tag          (sym_tag),
    .sym_sample_base  (sym_sample_base),
    .sym_carrier_addr (sym_carrier_addr),
    .ms_start         (ms_start),
    .ms_addr          (ms_addr),
    .ms_count         (ms_count),
    .rs_done          (rs_done),
    .g_done           (g_done),
    .p1_done          (p1_done),
    .fft_done         (fft_done),
    .wr_idle          (wr_idle),
    .pl_done          (pl_done),
    .loops_start      (loops_start),
    .loops_done       (loops_done),
    .p1_found         (p1_found),
    .p1_pos           (p1_pos),
    .st_tlock         (st_tlock),
    .st_flock         (st_flock),
    .st_restored      (st_restored),
    .st_terr          (st_terr),
    .st_ferr          (st_ferr),
    .st_drift         (st_drift),
    .fft_sat_count    (fft_sat_count),
    .sym_drop_count   (sym_drop_count),
    .symbol_count     (symbol_count),
    .p1_position      (p1_position)
  );

  // symbol length, Ng + N
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      sym_length <= '0;
    else
      sym_length <= 16'(sym_guard_len) + (16'd1024 << sym_size);
  end

  zo_loops u_loops (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ctx_load      (ctx_load),
    .ctx_save      (ctx_save),
    .ctx_chan      (ctx_chan),
    .ctx_adj       (ctx_adj),
    .sym_restart   (sym_restart),
    .sym_acq       (sym_acq),
    .sym_size      (sym_size),
    .sym_guard_len (sym_guard_len),
    .ld_offset     (ld_offset),
    .ld_freq       (ld_freq),
    .ld_delta      (ld_delta),
    .ld_dsize      (ld_dsize),
    .loops_start   (loops_start),
    .loops_done    (loops_done),
    .rs_adv        (rs_adv),
    .g_valid       (g_valid),
    .g_err         (g_err),
    .p1_found      (p1_found),
    .p1_corr_i     (p1_corr_i),
    .p1_corr_q     (p1_corr_q),
    .pl_valid      (pl_valid),
    .pl_a_i        (pl_a_i),
    .pl_a_q        (pl_a_q),
    .pl_b_i        (pl_b_i),
    .pl_b_q        (pl_b_q),
    .cfg_gain_t    (cfg_gain_t),
    .cfg_gain_f    (cfg_gain_f),
    .st_tlock      (st_tlock),
    .st_flock      (st_flock),
    .st_restored   (st_restored),
    .st_terr       (st_terr),
    .st_ferr       (st_ferr),
    .st_drift      (st_drift)
  );

  // memory ports
  zo_mem_rd u_mem_rd (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (core_port_rst_n),
    .mem_rd_req_valid (mem_rd_req_valid),
    .mem_rd_req_ready (mem_rd_req_ready),
    .mem_rd_req_addr  (mem_rd_req_addr),
    .mem_rd_req_tag   (mem_rd_req_tag),
    .mem_rd_rsp_valid (mem_rd_rsp_valid),
    .mem_rd_rsp_tag   (mem_rd_rsp_tag),
    .mem_rd_rsp_data  (mem_rd_rsp_data),
    .rd_draining      (rd_draining),
    .drop_count       (drop_count),
    .sym_start        (sym_start),
    .sym_drop_count   (sym_drop_count),
    .ms_start         (ms_start),
    .ms_addr          (ms_addr),
    .ms_count         (ms_count),
    .ms_valid         (ms_valid),
    .ms_ready         (ms_ready),
    .ms_i             (ms_i),
    .ms_q             (ms_q),
    .gs_start         (gs_start),
    .gs_addr0         (gs_addr0),
    .gs_addr1         (gs_addr1),
    .gs_addr2         (gs_addr2),
    .gs_addr3         (gs_addr3),
    .gs_count         (gs_count),
    .gs_valid         (gs_valid),
    .gs_ready         (gs_ready),
    .gs_data          (gs_data),
    .pr_valid         (pr_valid),
    .pr_ready         (pr_ready),
    .pr_addr          (pr_addr),
    .pr_lane          (pr_lane),
    .prsp_valid       (prsp_valid),
    .prsp_data        (prsp_data),
    .fr_valid         (fr_valid_ordered),
    .fr_ready         (fr_ready_ordered),
    .fr_addr          (fr_addr),
    .frsp_valid       (frsp_valid),
    .frsp_data        (frsp_data)
  );

  // Hold intermediate reads while a write is still queued, so that a
  // read-back always follows the write of the same word at the ports.
  assign fr_valid_ordered = fr_valid & wr_idle;
  assign fr_ready         = fr_ready_ordered & wr_idle;

  zo_mem_wr u_mem_wr (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (core_port_rst_n),
    .fw_valid     (fw_valid),
    .fw_ready     (fw_ready),
    .fw_addr      (fw_addr),
    .fw_data      (fw_data),
    .wr_idle      (wr_idle),
    .mem_wr_valid (mem_wr_valid),
    .mem_wr_ready (mem_wr_ready),
    .mem_wr_addr  (mem_wr_addr),
    .mem_wr_data  (mem_wr_data)
  );

  // front end
  zo_derot u_derot (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .ctx_load  (ctx_load),
    .ctx_save  (ctx_save),
    .ctx_chan  (ctx_chan),
    .ld_freq   (ld_freq),
    .sym_start (sym_start),
    .n_save    (sym_length),
    .ms_valid  (ms_valid),
    .ms_ready  (ms_ready),
    .ms_i      (ms_i),
    .ms_q      (ms_q),
    .dr_valid  (dr_valid),
    .dr_ready  (dr_ready),
    .dr_i      (dr_i),
    .dr_q      (dr_q)
  );

  zo_resamp u_resamp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .ctx_load  (ctx_load),
    .ctx_save  (ctx_save),
    .ctx_chan  (ctx_chan),
    .ld_delta  (ld_delta),
    .sym_start (sym_start),
    .n_out     (sym_length),
    .dr_valid  (dr_valid),
    .dr_ready  (dr_ready),
    .dr_i      (dr_i),
    .dr_q      (dr_q),
    .rs_valid  (rs_valid),
    .rs_ready  (rs_ready),
    .rs_i      (rs_i),
    .rs_q      (rs_q),
    .rs_done   (rs_done),
    .rs_adv    (rs_adv)
  );

  zo_p1 u_p1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ctx_load        (ctx_load),
    .ctx_save        (ctx_save),
    .ctx_chan        (ctx_chan),
    .sym_start       (sym_start),
    .sym_acq         (sym_acq),
    .sym_restart     (sym_restart),
    .sym_sample_base (sym_sample_base),
    .n_in            (sym_length),
    .rs_fire         (rs_valid & rs_ready),
    .rs_i            (rs_i),
    .rs_q            (rs_q),
    .cfg_p1_thresh   (cfg_p1_thresh),
    .p1_done         (p1_done),
    .p1_found        (p1_found),
    .p1_pos          (p1_pos),
    .p1_corr_i       (p1_corr_i),
    .p1_corr_q       (p1_corr_q)
  );

  zo_guard u_guard (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ctx_load        (ctx_load),
    .ctx_save        (ctx_save),
    .ctx_chan        (ctx_chan),
    .sym_start       (sym_start),
    .sym_restart     (sym_restart),
    .sym_sample_base (sym_sample_base),
    .sym_size        (sym_size),
    .sym_guard_len   (sym_guard_len),
    .ld_delta        (ld_delta),
    .ld_dsize        (ld_dsize),
    .gs_start        (gs_start),
    .gs_addr0        (gs_addr0),
    .gs_addr1        (gs_addr1),
    .gs_addr2        (gs_addr2),
    .gs_addr3        (gs_addr3),
    .gs_count        (gs_count),
    .gs_valid        (gs_valid),
    .gs_ready        (gs_ready),
    .gs_data         (gs_data),
    .g_done          (g_done),
    .g_valid         (g_valid),
    .g_err           (g_err),
    .g_metric        (g_metric)
  );

  // transform
  zo_fft #(
    .FFT_BUTTERFLIES (FFT_BUTTERFLIES)
  ) u_fft (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sym_start        (sym_start),
    .sym_size         (sym_size),
    .sym_guard_len    (sym_guard_len),
    .sym_carrier_addr (sym_carrier_addr),
    .cfg_shift1       (cfg_shift1),
    .cfg_shift2       (cfg_shift2),
    .cfg_inter_base   (cfg_inter_base),
    .rs_valid         (rs_valid),
    .rs_ready         (rs_ready),
    .rs_i             (rs_i),
    .rs_q             (rs_q),
    .fw_valid         (fw_valid),
    .fw_ready         (fw_ready),
    .fw_addr          (fw_addr),
    .fw_data          (fw_data),
    .fw_carrier       (fw_carrier),
    .fr_valid         (fr_valid),
    .fr_ready         (fr_ready),
    .fr_addr          (fr_addr),
    .frsp_valid       (frsp_valid),
    .frsp_data        (frsp_data),
    .fft_done         (fft_done),
    .fft_sat_count    (fft_sat_count)
  );

  // pilots
  zo_pilot u_pilot (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ctx_load         (ctx_load),
    .ctx_save         (ctx_save),
    .ctx_chan         (ctx_chan),
    .sym_start        (sym_start),
    .sym_restart      (sym_restart),
    .sym_size         (sym_size),
    .sym_carrier_addr (sym_carrier_addr),
    .cfg_cp_base      (cfg_cp_base),
    .cfg_cp_count     (cfg_cp_count),
    .cw_fire          (fw_valid & fw_ready & fw_carrier),
    .cw_addr          (fw_addr),
    .cw_data          (fw_data),
    .fft_done         (fft_done),
    .pr_valid         (pr_valid),
    .pr_ready         (pr_ready),
    .pr_addr          (pr_addr),
    .pr_lane          (pr_lane),
    .prsp_valid       (prsp_valid),
    .prsp_data        (prsp_data),
    .pl_done          (pl_done),
    .pl_valid         (pl_valid),
    .pl_a_i           (pl_a_i),
    .pl_a_q           (pl_a_q),
    .pl_b_i           (pl_b_i),
    .pl_b_q           (pl_b_q),
    .cp_req           (cp_req),
    .cp_write         (cp_write),
    .cp_addr          (cp_addr),
    .cp_wdata         (cp_wdata),
    .cp_ack           (cp_ack),
    .cp_rdata         (cp_rdata)
  );

  // scan outputs are driven by the chains after stitching
  assign scan_out = '0;

endmodule
