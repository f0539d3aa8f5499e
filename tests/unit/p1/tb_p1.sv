// P1 detector unit testbench

module tb_p1;

  localparam int MAX_SYMBOLS = 256;
  localparam int MAX_SAMPLES = 1 << 20;
  localparam int FIELDS = 13;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        ctx_load = 1'b0;
  logic        ctx_save = 1'b0;
  logic [2:0]  ctx_chan = '0;
  logic        sym_start = 1'b0;
  logic        sym_acq = 1'b0;
  logic        sym_restart = 1'b0;
  logic [22:0] sym_sample_base = '0;
  logic [15:0] n_in = '0;
  logic        rs_fire = 1'b0;
  logic [15:0] rs_i = '0;
  logic [15:0] rs_q = '0;
  logic [31:0] cfg_p1_thresh = '0;
  logic        p1_done;
  logic        p1_found;
  logic [15:0] p1_pos;
  logic [15:0] p1_corr_i;
  logic [15:0] p1_corr_q;

  logic [31:0] symbols [0:FIELDS*MAX_SYMBOLS];
  logic [31:0] samples [0:MAX_SAMPLES-1];

  localparam int LATE = 32;
  localparam int EARLY = 64;
  localparam int PEAK_BEFORE = 8;
  localparam int PEAK_AFTER = 21;
  localparam int MODEL_PEAK = 1;
  localparam int PLACED_PEAK = 2;

  int errors = 0;
  int group_reports = 0;
  int gap_percent = 30;
  string vectors;

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  zo_p1 u_p1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .ctx_load        (ctx_load),
    .ctx_save        (ctx_save),
    .ctx_chan        (ctx_chan),
    .sym_start       (sym_start),
    .sym_acq         (sym_acq),
    .sym_restart     (sym_restart),
    .sym_sample_base (sym_sample_base),
    .n_in            (n_in),
    .rs_fire         (rs_fire),
    .rs_i            (rs_i),
    .rs_q            (rs_q),
    .cfg_p1_thresh   (cfg_p1_thresh),
    .p1_done         (p1_done),
    .p1_found        (p1_found),
    .p1_pos          (p1_pos),
    .p1_corr_i       (p1_corr_i),
    .p1_corr_q       (p1_corr_q)
  );

  // SRAM accesses, counted at each rising edge with ce_in high. Since the
  // macros' clocks are gated by their enables, every access costs a clock
  // edge, so the count of each symbol is checked against the samples fed.
  int lag0_accesses = 0;
  int lag1_accesses = 0;
  int align_accesses = 0;

  always @(posedge clk) begin
    if (u_p1.lag0_enable) lag0_accesses++;
    if (u_p1.lag1_enable) lag1_accesses++;
    if (u_p1.align_enable) align_accesses++;
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("p1 tb:   MISMATCH %s: got %0d (0x%08h), expected %0d (0x%08h)", what, got, got, want, want);
      errors++;
    end
  endtask

  // Run one symbol through the symbol phases
  task automatic run_symbol(input int number);
    logic [31:0] field [0:FIELDS-1];
    int          offset;
    int          fed;
    int          cycles;
    int          slot_03;
    int          slot_3;
    logic [31:0] report;
    for (int k = 0; k < FIELDS; k++) begin
      field[k] = symbols[1 + FIELDS * number + k];
    end
    offset = int'(field[8]);

    // Load the context and start
    @(negedge clk);
    ctx_load = 1'b1;
    ctx_chan = field[0][2:0];
    @(negedge clk);
    ctx_load = 1'b0;
    @(negedge clk);
    sym_start = 1'b1;
    sym_acq = field[1][0];
    sym_restart = field[9][0];
    sym_sample_base = field[2][22:0];
    n_in = field[3][15:0];
    cfg_p1_thresh = field[4];
    @(negedge clk);
    sym_start = 1'b0;
    lag0_accesses = 0;
    lag1_accesses = 0;
    align_accesses = 0;

    // Check the early done of a symbol without acquisition
    @(negedge clk);
    if (!field[1][0]) begin
      check("done one cycle after sym_start", 32'(p1_done), 32'd1);
      check("found without acquisition", 32'(p1_found), 32'd0);
    end else begin
      check("done low after sym_start", 32'(p1_done), 32'd0);
    end

    // Feed the samples with random gaps
    repeat (1 + $urandom_range(3)) @(negedge clk);
    fed = 0;
    while (fed < int'(field[3][15:0])) begin
      if ($urandom_range(99) < gap_percent) begin
        rs_fire = 1'b0;
        if ($urandom_range(199) == 0) begin
          repeat ($urandom_range(40)) @(negedge clk);
        end
      end else begin
        rs_fire = 1'b1;
        rs_i = samples[offset + fed][15:0];
        rs_q = samples[offset + fed][31:16];
        fed++;
      end
      @(negedge clk);
      if (field[1][0] && p1_done) begin
        $display("p1 tb:   MISMATCH done before the last sample");
        errors++;
      end
    end
    rs_fire = 1'b0;

    // Wait for done and compare
    cycles = 0;
    while (!p1_done && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    @(negedge clk);
    check("p1_done", 32'(p1_done), 32'd1);
    // u_lag0 once a sample, u_lag1 at address slots 0 and 3, u_align one
    // write and one read at slot 3
    slot_03 = 0;
    slot_3 = 0;
    for (int k = 0; k < int'(field[3][15:0]); k++) begin
      if ((field[2] + 32'(k)) % 4 == 0 || (field[2] + 32'(k)) % 4 == 3) slot_03++;
      if ((field[2] + 32'(k)) % 4 == 3) slot_3++;
    end
    check("u_lag0 accesses", 32'(lag0_accesses), field[1][0] ? field[3][15:0] : 32'd0);
    check("u_lag1 accesses", 32'(lag1_accesses), field[1][0] ? 32'(slot_03) : 32'd0);
    check("u_align accesses", 32'(align_accesses), field[1][0] ? 32'(2 * slot_3) : 32'd0);
    check("p1_found", 32'(p1_found), field[5]);
    if (field[1][0]) begin
      check("p1_pos", 32'(p1_pos), field[6]);
      check("p1_corr_i", 32'(p1_corr_i), 32'(field[7][15:0]));
      check("p1_corr_q", 32'(p1_corr_q), 32'(field[7][31:16]));
    end

    // Check the group's reports against its P1 peak. A peak from the model
    // is met exactly, at the first sample of a later window at most LATE
    // after it, or, when it lies beyond the reporting window, at most EARLY
    // before it. A placed peak is met from PEAK_BEFORE before to PEAK_AFTER
    // after, or with the same EARLY allowance beyond the reporting window.
    if (field[10] != 0) begin
      if (p1_found) begin
        group_reports++;
        report = field[2] + 32'(p1_pos);
        if (field[10] == MODEL_PEAK &&
            !(report == field[11] || (p1_pos == 16'd0 && report > field[11] && report - field[11] <= LATE)
              || (field[11] >= field[2] + field[3] && report < field[11] && field[11] - report <= EARLY))) begin
          $display("p1 tb:   MISMATCH report at %0d, the P1 peak is at %0d", report, field[11]);
          errors++;
        end
        if (field[10] == PLACED_PEAK &&
            !(int'(report) - int'(field[11]) >= -PEAK_BEFORE && int'(report) - int'(field[11]) <= PEAK_AFTER)
            && !(field[11] >= field[2] + field[3] && report < field[11] && field[11] - report <= EARLY)) begin
          $display("p1 tb:   MISMATCH symbol %0d: report at %0d, %0d from the placed P1 peak at %0d, allowed -%0d to +%0d",
                   number, report, int'(report) - int'(field[11]), field[11], PEAK_BEFORE, PEAK_AFTER);
          errors++;
        end
      end
      if (field[12][0]) begin
        if (group_reports != 1) begin
          $display("p1 tb:   MISMATCH symbol %0d: the P1 at %0d is reported %0d times, expected once",
                   number, field[11], group_reports);
          errors++;
        end
        group_reports = 0;
      end
    end
    $display("p1 tb: symbol %0d channel %0d acq %0d restart %0d base %0d n_in %0d: found %0d pos %0d corr (%0d, %0d), done after %0d cycles",
             number, field[0], field[1], field[9], field[2], field[3], p1_found, p1_pos,
             $signed(p1_corr_i), $signed(p1_corr_q), cycles);

    // Hold done, then save the context
    repeat ($urandom_range(6)) @(negedge clk);
    check("p1_done held", 32'(p1_done), 32'd1);
    ctx_save = 1'b1;
    @(negedge clk);
    ctx_save = 1'b0;
  endtask

  initial begin
    int count;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    void'($value$plusargs("gaps=%d", gap_percent));
    $readmemh({vectors, "/symbols.hex"}, symbols);
    $readmemh({vectors, "/samples.hex"}, samples);
    count = int'(symbols[0]);
    $display("p1 tb: %0d symbols, gaps %0d%%", count, gap_percent);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int number = 0; number < count; number++) begin
      run_symbol(number);
    end

    if (errors == 0) begin
      $display("p1 tb: %0d symbols PASS", count);
    end else begin
      $display("p1 tb: %0d errors FAIL", errors);
    end
    $finish;
  end

endmodule
