// Guard correlator unit testbench

`timescale 1ns / 1ps

module tb_guard;

  localparam int MEMORY_SAMPLES = 1 << 21;
  localparam int MAX_SYMBOLS = 128;
  localparam int TERR_BOUND = 16;
  localparam int RANGE_BEFORE = 1;
  localparam int RANGE_AFTER = 192;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctx_load = 1'b0;
  logic        ctx_save = 1'b0;
  logic [2:0]  ctx_chan = '0;
  logic        sym_start = 1'b0;
  logic        sym_restart = 1'b0;
  logic [22:0] sym_sample_base = '0;
  logic [2:0]  sym_size = '0;
  logic [13:0] sym_guard_len = '0;
  logic [23:0] ld_delta = '0;
  logic [2:0]  ld_dsize = '0;
  logic        gs_start;
  logic [22:0] gs_addr0;
  logic [22:0] gs_addr1;
  logic [22:0] gs_addr2;
  logic [22:0] gs_addr3;
  logic [15:0] gs_count;
  logic        gs_valid = 1'b0;
  logic        gs_ready;
  logic [63:0] gs_data = '0;
  logic        g_done;
  logic        g_valid;
  logic [11:0] g_err;
  logic [31:0] g_metric;

  logic [15:0]  samples [MEMORY_SAMPLES];
  logic [191:0] symbols [MAX_SYMBOLS + 1];

  logic [22:0] stream_addr [4];
  int          stream_left = 0;
  int          stream_index = 0;
  int          stream_total = 0;
  int          stall_run = 0;
  logic [31:0] lfsr = 32'h1234_5678;
  int          errors = 0;

  always #0.5 clk = ~clk;

  zo_guard dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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

  function automatic logic [63:0] bundle(int index);
    logic [63:0] word;
    for (int k = 0; k < 4; k++) begin
      word[16*k +: 16] = samples[(stream_addr[k] + 23'(index)) % MEMORY_SAMPLES];
    end
    return word;
  endfunction

  // Serve the four streams with random stalls
  always @(posedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (gs_start) begin
      stream_addr[0] <= gs_addr0;
      stream_addr[1] <= gs_addr1;
      stream_addr[2] <= gs_addr2;
      stream_addr[3] <= gs_addr3;
      stream_left <= int'(gs_count);
      stream_total <= int'(gs_count);
      stream_index <= 0;
      gs_valid <= 1'b0;
    end else if (gs_valid && !gs_ready) begin
      gs_valid <= 1'b1;
    end else begin
      if (gs_valid) begin
        stream_left <= stream_left - 1;
        stream_index <= stream_index + 1;
      end
      if (stall_run > 0) begin
        stall_run <= stall_run - 1;
        gs_valid <= 1'b0;
      end else if (stream_left - int'(gs_valid) > 0 && lfsr[2:0] != 3'd0) begin
        gs_valid <= 1'b1;
        gs_data <= bundle(stream_index + int'(gs_valid));
      end else begin
        gs_valid <= 1'b0;
        if (lfsr[9:4] == 6'd0) begin
          stall_run <= 20;
        end
      end
    end
  end

  // Flag a bundle taken beyond the count
  always @(posedge clk) begin
    if (rst_n && gs_valid && gs_ready && stream_left <= 0) begin
      $display("tb_guard: ERROR bundle taken beyond the count");
      errors++;
    end
  end

  // Every stream must stay in base - N - Ng - 1 to base + Ng + N + 192
  task automatic check_range(input int number, input logic [22:0] base, input logic [2:0] size,
                             input logic [13:0] guard_len);
    logic [22:0] low;
    logic [22:0] high;
    logic [22:0] start [4];
    logic [22:0] last;
    low = base - 23'((1024 << size) + guard_len + RANGE_BEFORE);
    high = base + 23'((1024 << size) + guard_len + RANGE_AFTER);
    start = '{gs_addr0, gs_addr1, gs_addr2, gs_addr3};
    for (int k = 0; k < 4; k++) begin
      last = start[k] + 23'(gs_count) - 23'd1;
      if (23'(start[k] - low) > 23'(high - low) || 23'(last - low) > 23'(high - low)) begin
        $display("tb_guard: ERROR symbol %0d stream %0d reads samples %0d to %0d, outside the stated range %0d to %0d (base %0d - N - Ng - 1 to base + Ng + N + 192)",
                 number, k, start[k], last, low, high, base);
        errors++;
      end
    end
  endtask

  task automatic run_symbol(input int number, input logic [191:0] record);
    logic [2:0]  chan;
    logic [2:0]  size;
    logic [13:0] guard_len;
    logic        restart;
    logic [22:0] base;
    logic [22:0] first;
    logic [15:0] count;
    logic [11:0] err;
    logic [31:0] metric;
    logic [23:0] delta;
    logic [15:0] lag;
    logic [2:0]  dsize;
    logic        bounded;
    int          cycles;

    chan = record[2:0];
    size = record[5:3];
    guard_len = record[19:6];
    restart = record[20];
    base = record[43:21];
    first = record[66:44];
    count = record[82:67];
    err = record[94:83];
    metric = record[126:95];
    delta = record[151:128];
    lag = record[167:152];
    dsize = record[170:168];
    bounded = record[171];

    // Accept the descriptor, load the context, start the symbol
    @(negedge clk);
    sym_size = size;
    sym_guard_len = guard_len;
    sym_restart = restart;
    sym_sample_base = 23'h7FFFFF;
    ld_delta = ~delta;
    ld_dsize = ~dsize;
    @(negedge clk);
    ctx_load = 1'b1;
    ctx_chan = chan;
    @(negedge clk);
    ctx_load = 1'b0;
    ctx_chan = 3'(~chan);
    ld_delta = delta;
    ld_dsize = dsize;
    @(negedge clk);
    sym_start = 1'b1;
    sym_sample_base = base;
    @(negedge clk);
    sym_start = 1'b0;
    ld_delta = ~delta;
    ld_dsize = ~dsize;
    if (g_done) begin
      $display("tb_guard: ERROR g_done still high after sym_start");
      errors++;
    end

    // Check the stream starts
    while (!gs_start) begin
      @(negedge clk);
    end
    if (gs_addr0 !== first
        || gs_addr1 !== first - 23'(lag)
        || gs_addr2 !== first - 23'(guard_len)
        || gs_addr3 !== first - 23'(lag) - 23'(guard_len)
        || gs_count !== count) begin
      $display("tb_guard: ERROR symbol %0d streams %h %h %h %h count %0d, expected first %h lag %0d count %0d",
               number, gs_addr0, gs_addr1, gs_addr2, gs_addr3, gs_count, first, lag, count);
      errors++;
    end
    check_range(number, base, size, guard_len);

    // Wait for the peak
    cycles = 0;
    while (!g_done && cycles < 200000) begin
      @(negedge clk);
      cycles++;
      if (g_done && stream_left != 0) begin
        $display("tb_guard: ERROR g_done before the last bundle");
        errors++;
      end
    end
    if (!g_done || g_valid !== 1'b1 || g_err !== err || g_metric !== metric) begin
      $display("tb_guard: ERROR symbol %0d done %b valid %b err %0d metric %0d, expected err %0d metric %0d",
               number, g_done, g_valid, $signed(g_err), g_metric, $signed(err), metric);
      errors++;
    end else begin
      $display("tb_guard: symbol %0d chan %0d lag %0d restore %0d count %0d err %0d metric %0d ok",
               number, chan, lag, record[127], count, $signed(g_err), g_metric);
    end

    // Symbols placed at their true starts find them within the bound
    if (bounded && ($signed(g_err) > TERR_BOUND || $signed(g_err) < -TERR_BOUND)) begin
      $display("tb_guard: ERROR symbol %0d at its true start, delta %0d learned at %0dK, gives err %0d, beyond +-%0d",
               number, $signed(delta), 1 << dsize, $signed(g_err), TERR_BOUND);
      errors++;
    end

    // Save the context a few cycles later
    repeat (5) @(negedge clk);
    ctx_save = 1'b1;
    ctx_chan = chan;
    @(negedge clk);
    ctx_save = 1'b0;
    ctx_chan = 3'(~chan);
    repeat (3) @(negedge clk);
  endtask

  // Stop a hung run
  int watchdog = 0;

  always @(posedge clk) begin
    watchdog <= watchdog + 1;
    if (watchdog == 16_000_000) begin
      $display("tb_guard: FAIL, timeout");
      $finish;
    end
  end

  initial begin
    string path;
    int    count;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = ".";
    end
    $readmemh({path, "/samples.hex"}, samples);
    $readmemh({path, "/symbols.hex"}, symbols);
    count = int'(symbols[0]);

    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    // Reduce with XOR, because Icarus mis-evaluates $isunknown in a condition.
    if ((^{gs_start, gs_ready, g_done, g_valid, g_err, g_metric}) === 1'bx) begin
      $display("tb_guard: ERROR output unknown after reset");
      errors++;
    end

    for (int number = 1; number <= count; number++) begin
      run_symbol(number, symbols[number]);
    end

    if (errors == 0) begin
      $display("tb_guard: PASS, %0d symbols", count);
    end else begin
      $display("tb_guard: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
