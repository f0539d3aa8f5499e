// Loops unit testbench

module zo_loops_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctx_load = 1'b0;
  logic        ctx_save = 1'b0;
  logic [2:0]  ctx_chan = '0;
  logic [7:0]  ctx_adj = '0;
  logic        sym_restart = 1'b0;
  logic        sym_acq = 1'b0;
  logic [2:0]  sym_size = '0;
  logic [13:0] sym_guard_len = '0;
  logic [16:0] ld_offset;
  logic [31:0] ld_freq;
  logic [23:0] ld_delta;
  logic [2:0]  ld_dsize;
  logic        loops_start = 1'b0;
  logic        loops_done;
  logic [15:0] rs_adv = '0;
  logic        g_valid = 1'b0;
  logic [11:0] g_err = '0;
  logic        p1_found = 1'b0;
  logic [15:0] p1_corr_i = '0;
  logic [15:0] p1_corr_q = '0;
  logic        pl_valid = 1'b0;
  logic [27:0] pl_a_i = '0;
  logic [27:0] pl_a_q = '0;
  logic [27:0] pl_b_i = '0;
  logic [27:0] pl_b_q = '0;
  logic [3:0]  cfg_gain_t = '0;
  logic [3:0]  cfg_gain_f = '0;
  logic        st_tlock;
  logic        st_flock;
  logic        st_restored;
  logic [11:0] st_terr;
  logic [15:0] st_ferr;
  logic [11:0] st_drift;

  always #1 clk = !clk;

  zo_loops u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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

  string path;
  int    file;
  int    count;
  int    errors = 0;
  int    spec_misses = 0;

  // loads that the specification fixes
  int          spec_file;
  int          spec_count;
  int          spec_next = 0;
  logic [31:0] s_index;
  logic [16:0] s_offset;
  logic [31:0] s_freq;
  logic [23:0] s_delta;
  string       s_reason;
  int    latency;
  int    worst_latency = 0;

  // vector fields
  logic [2:0]  v_chan;
  logic [7:0]  v_adj;
  logic        v_restart;
  logic [2:0]  v_size;
  logic [13:0] v_ng;
  logic [15:0] v_adv;
  logic        v_gvalid;
  logic [11:0] v_gerr;
  logic        v_acq;
  logic        v_p1;
  logic [15:0] v_p1i;
  logic [15:0] v_p1q;
  logic        v_plvalid;
  logic [27:0] v_ai;
  logic [27:0] v_aq;
  logic [27:0] v_bi;
  logic [27:0] v_bq;
  logic [3:0]  v_gaint;
  logic [3:0]  v_gainf;
  logic [16:0] e_offset;
  logic [31:0] e_freq;
  logic [23:0] e_delta;
  logic        e_tlock;
  logic        e_flock;
  logic        e_restored;
  logic [11:0] e_terr;
  logic [15:0] e_ferr;
  logic [11:0] e_drift;

  task automatic check(string name, int n, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 20) begin
        $display("loops: vector %0d %s %h, expected %h", n, name, got, want);
      end
    end
  endtask

  // Hold the load to the specification, not only to the model
  task automatic check_spec(int n);
    if (spec_next >= spec_count || n != int'(s_index)) begin
      return;
    end
    if (ld_offset !== s_offset || ld_freq !== s_freq || ld_delta !== s_delta) begin
      spec_misses++;
      $display("loops: vector %0d channel %0d (%s) loads O %0d F %0d D %0d, the specification gives O %0d F %0d D %0d",
               n, ctx_chan, s_reason, $signed(ld_offset), $signed(ld_freq), $signed(ld_delta),
               $signed(s_offset), $signed(s_freq), $signed(s_delta));
    end
    spec_next++;
    if (spec_next < spec_count) begin
      void'($fscanf(spec_file, "%h %h %h %h %s\n", s_index, s_offset, s_freq, s_delta, s_reason));
    end
  endtask

  // Change the symbol results after loops_start, which the unit must have
  // captured by then.
  task automatic scramble_results();
    rs_adv    <= 16'($urandom);
    g_valid   <= 1'($urandom);
    g_err     <= 12'($urandom);
    p1_found  <= 1'($urandom);
    p1_corr_i <= 16'($urandom);
    p1_corr_q <= 16'($urandom);
    pl_valid  <= 1'($urandom);
    pl_a_i    <= 28'($urandom);
    pl_a_q    <= 28'($urandom);
    pl_b_i    <= 28'($urandom);
    pl_b_q    <= 28'($urandom);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    file = $fopen({path, "/loops.txt"}, "r");
    void'($fscanf(file, "%d\n", count));
    spec_file = $fopen({path, "/loads.txt"}, "r");
    void'($fscanf(spec_file, "%d\n", spec_count));
    if (spec_count > 0) begin
      void'($fscanf(spec_file, "%h %h %h %h %s\n", s_index, s_offset, s_freq, s_delta, s_reason));
    end
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    for (int n = 0; n < count; n++) begin
      void'($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                    v_chan, v_adj, v_restart, v_size, v_ng, v_adv, v_gvalid, v_gerr, v_acq, v_p1,
                    v_p1i, v_p1q, v_plvalid, v_ai, v_aq, v_bi, v_bq, v_gaint, v_gainf));
      void'($fscanf(file, "%h %h %h %h %h %h %h %h %h\n",
                    e_offset, e_freq, e_delta, e_tlock, e_flock, e_restored, e_terr, e_ferr, e_drift));

      // load the channel
      ctx_chan      <= v_chan;
      ctx_adj       <= v_adj;
      sym_restart   <= v_restart;
      sym_acq       <= v_acq;
      sym_size      <= v_size;
      sym_guard_len <= v_ng;
      cfg_gain_t    <= v_gaint;
      cfg_gain_f    <= v_gainf;
      @(negedge clk);
      ctx_load <= 1'b1;
      @(negedge clk);
      ctx_load <= 1'b0;
      @(negedge clk);
      check("ld_offset", n, 32'(ld_offset), 32'(e_offset));
      check("ld_freq", n, ld_freq, e_freq);
      check("ld_delta", n, 32'(ld_delta), 32'(e_delta));
      check_spec(n);

      // symbol results from the other units
      rs_adv    <= v_adv;
      g_valid   <= v_gvalid;
      g_err     <= v_gerr;
      p1_found  <= v_p1;
      p1_corr_i <= v_p1i;
      p1_corr_q <= v_p1q;
      pl_valid  <= v_plvalid;
      pl_a_i    <= v_ai;
      pl_a_q    <= v_aq;
      pl_b_i    <= v_bi;
      pl_b_q    <= v_bq;
      repeat (2) @(negedge clk);
      loops_start <= 1'b1;
      @(negedge clk);
      loops_start <= 1'b0;
      latency = 1;
      while (!loops_done) begin
        scramble_results();
        @(negedge clk);
        latency++;
      end
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      check("st_tlock", n, 32'(st_tlock), 32'(e_tlock));
      check("st_flock", n, 32'(st_flock), 32'(e_flock));
      check("st_restored", n, 32'(st_restored), 32'(e_restored));
      check("st_terr", n, 32'(st_terr), 32'(e_terr));
      check("st_ferr", n, 32'(st_ferr), 32'(e_ferr));
      check("st_drift", n, 32'(st_drift), 32'(e_drift));

      // the shadow values hold until the save
      check("ld_offset held", n, 32'(ld_offset), 32'(e_offset));
      check("ld_freq held", n, ld_freq, e_freq);
      ctx_save <= 1'b1;
      @(negedge clk);
      ctx_save <= 1'b0;
      if (n % 200 == 0) begin
        $display("loops: %0d of %0d updates checked", n, count);
      end
    end
    $display("loops: %0d updates, %0d cycles from loops_start to loops_done, %0d mismatches", count, worst_latency, errors);
    $display("loops: %0d of %0d loads fixed by the specification differ from it", spec_misses, spec_next);
    if (spec_next != spec_count) begin
      $display("loops: only %0d of %0d loads fixed by the specification were reached", spec_next, spec_count);
      spec_misses++;
    end
    if (errors == 0 && spec_misses == 0) begin
      $display("LOOPS PASS");
    end else begin
      $display("LOOPS FAIL");
    end
    $finish;
  end

endmodule
