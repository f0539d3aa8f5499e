// Guard correlator

module zo_guard
  import zo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctx_load,
  input  logic        ctx_save,
  input  logic [2:0]  ctx_chan,
  input  logic        sym_start,
  input  logic        sym_restart,
  input  logic [22:0] sym_sample_base,
  input  logic [2:0]  sym_size,
  input  logic [13:0] sym_guard_len,
  input  logic [23:0] ld_delta,
  input  logic [2:0]  ld_dsize,
  output logic        gs_start,
  output logic [22:0] gs_addr0,
  output logic [22:0] gs_addr1,
  output logic [22:0] gs_addr2,
  output logic [22:0] gs_addr3,
  output logic [15:0] gs_count,
  input  logic        gs_valid,
  output logic        gs_ready,
  input  logic [63:0] gs_data,
  output logic        g_done,
  output logic        g_valid,
  output logic [11:0] g_err,
  output logic [31:0] g_metric
);

  // The sum holds at most 4,864 products of magnitude 2^15 or less, so 29 bits never overflow.
  localparam int SUM_W = 29;
  localparam int CHANNELS = 8;
  localparam int SEARCH_SPAN = 2 * GUARD_TAIL + 1;

  logic [15:0] fft_len;
  logic [15:0] span;
  logic [15:0] restore_limit;
  logic [15:0] full_count;

  typedef struct packed {
    logic [SUM_W-1:0] sum_i;
    logic [SUM_W-1:0] sum_q;
    logic [22:0]      end_position;
    logic [2:0]       size;
    logic [13:0]      guard_len;
    logic [15:0]      correction;
  } context_t;

  logic [CHANNELS-1:0] bank_valid;
  context_t            bank [CHANNELS];
  context_t            saved;
  context_t            loaded;

  logic [SUM_W-1:0] shadow_sum_i;
  logic [SUM_W-1:0] shadow_sum_q;
  logic [22:0]      shadow_end;
  logic [15:0]      shadow_correction;
  logic             shadow_match;

  logic [4:0]  setup;
  logic [22:0] base;
  logic [22:0] distance;
  logic [22:0] end_position;
  logic        restore;
  logic [15:0] skip;
  logic [22:0] first;
  logic [15:0] count;
  logic        sum_init;

  logic [2:0]         lag_size;
  logic [15:0]        delta_steps;
  logic [15:0]        correction;
  logic [15:0]        lag;
  logic [15:0]        lag_span;

  logic        fire;
  logic [15:0] receive_left;
  logic        in_valid;
  logic        in_window;
  logic        in_last;
  logic [63:0] in_data;

  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [7:0]  lagged_i;
  logic signed [7:0]  lagged_q;
  logic signed [15:0] part_ii;
  logic signed [15:0] part_qq;
  logic signed [15:0] part_qi;
  logic signed [15:0] part_iq;
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;

  logic               entering_phase;
  logic               entering_window;
  logic               entering_last;
  logic signed [16:0] entering_i;
  logic signed [16:0] entering_q;
  logic               leaving_phase;
  logic               leaving_window;
  logic               leaving_last;

  logic [13:0]        fill_left;
  logic               leave_masked;
  logic signed [17:0] operand_i;
  logic signed [17:0] operand_q;
  logic               operand_window;
  logic               operand_last;

  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  logic                    sum_window;
  logic                    sum_last;

  logic [SUM_W-1:0] magnitude_i;
  logic [SUM_W-1:0] magnitude_q;
  logic             magnitude_valid;
  logic             magnitude_last;
  logic [SUM_W:0]   metric;
  logic             metric_valid;
  logic             metric_last;

  logic [8:0]     window_pos;
  logic [SUM_W:0] best_metric;
  logic [8:0]     best_pos;
  logic           peak_last;

  // Decode lengths from the symbol parameters
  assign fft_len = 16'd1024 << sym_size;

  always_ff @(posedge clk) begin
    span <= {2'b00, sym_guard_len} + fft_len;
    restore_limit <= span - 16'(GUARD_TAIL + 1);
    full_count <= span + 16'(GUARD_TAIL);
  end

  // Bank the contexts, one clock gate per channel
  assign saved.sum_i = sum_i;
  assign saved.sum_q = sum_q;
  assign saved.end_position = end_position;
  assign saved.size = sym_size;
  assign saved.guard_len = sym_guard_len;
  assign saved.correction = correction;

  for (genvar entry = 0; entry < CHANNELS; entry++) begin : g_bank
    logic     write;
    logic     entry_clk;
    logic     valid;
    context_t stored;

    // Open the gate during reset so that the valid bit clears.
    assign write = (ctx_save && ctx_chan == 3'(entry)) || !rst_n;

    zo_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= 1'b1;
      end
    end

    always_ff @(posedge entry_clk) begin
      stored <= saved;
    end

    assign bank_valid[entry] = valid;
    assign bank[entry] = stored;
  end

  assign loaded = bank[ctx_chan];

  // Load the shadow at ctx_load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_match <= 1'b0;
    end else if (ctx_load) begin
      shadow_match <= bank_valid[ctx_chan]
                    && !sym_restart
                    && loaded.size == sym_size
                    && loaded.guard_len == sym_guard_len;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_load) begin
      shadow_sum_i <= loaded.sum_i;
      shadow_sum_q <= loaded.sum_q;
      shadow_end <= loaded.end_position;
      shadow_correction <= loaded.correction;
    end
  end

  // Step through the symbol setup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup <= '0;
    end else begin
      setup <= {setup[3:0], sym_start};
    end
  end

  assign sum_init = setup[4];

  always_ff @(posedge clk) begin
    if (sym_start) begin
      base <= sym_sample_base;
    end
  end

  // Take the smaller of this symbol's size and the size whose pilots set
  // delta, because a step measured on short symbols is not precise enough
  // for a longer one. Register it in the cycle before sym_start, in which
  // ld_dsize is already valid.
  always_ff @(posedge clk) begin
    lag_size <= (ld_dsize < sym_size) ? ld_dsize : sym_size;
  end

  // Scale the step deviation to (1024 << lag_size) x delta / 2**23 samples
  always_ff @(posedge clk) begin
    if (sym_start) begin
      case (lag_size)
        3'd0:    delta_steps <= {{5{ld_delta[23]}}, ld_delta[23:13]};
        3'd1:    delta_steps <= {{4{ld_delta[23]}}, ld_delta[23:12]};
        3'd2:    delta_steps <= {{3{ld_delta[23]}}, ld_delta[23:11]};
        3'd3:    delta_steps <= {{2{ld_delta[23]}}, ld_delta[23:10]};
        3'd4:    delta_steps <= {ld_delta[23], ld_delta[23:9]};
        default: delta_steps <= ld_delta[23:8];
      endcase
    end
  end

  // Round half up to the lag correction k, clamped to one sample, then form
  // N + k and Ng + N + k. The clamp leaves only the sign to find, so
  // delta_steps >= 1 gives +1 and delta_steps <= -2 gives -1.
  always_ff @(posedge clk) begin
    if (setup[0]) begin
      if (!delta_steps[15] && delta_steps != 16'd0) begin
        correction <= 16'd1;
      end else if (delta_steps[15] && delta_steps != 16'hFFFF) begin
        correction <= 16'hFFFF;
      end else begin
        correction <= 16'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup[1]) begin
      lag <= fft_len + correction;
    end
  end

  always_ff @(posedge clk) begin
    if (setup[2]) begin
      lag_span <= {2'b00, sym_guard_len} + lag;
    end
  end

  // Measure the saved end from the base
  always_ff @(posedge clk) begin
    if (setup[0]) begin
      distance <= shadow_end - base;
      end_position <= base + 23'(full_count);
    end
  end

  // Restore only with the same k and the saved end in [base, E - 128]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore <= 1'b0;
    end else if (setup[1]) begin
      restore <= shadow_match
              && shadow_correction == correction
              && distance[22:16] == '0
              && distance[15:0] <= restore_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (setup[2]) begin
      skip <= restore ? distance[15:0] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (setup[3]) begin
      first <= base + 23'(skip);
      count <= full_count - skip;
    end
  end

  // Start the four streams
  assign gs_addr0 = first;
  assign gs_count = count;

  assign gs_addr1 = first - 23'(lag);
  assign gs_addr2 = first - 23'(sym_guard_len);
  assign gs_addr3 = first - 23'(lag_span);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gs_start <= 1'b0;
    end else begin
      gs_start <= setup[4];
    end
  end

  // Accept count bundles, at most one every two cycles
  assign fire = gs_valid && gs_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gs_ready <= 1'b0;
    end else if (setup[4]) begin
      gs_ready <= 1'b1;
    end else if (fire) begin
      gs_ready <= 1'b0;
    end else begin
      gs_ready <= receive_left != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_left <= '0;
    end else if (setup[4]) begin
      receive_left <= count;
    end else if (fire) begin
      receive_left <= receive_left - 16'd1;
    end
  end

  // Register the bundle and mark the search range
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_window <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= fire;
      in_window <= fire && receive_left <= 16'(SEARCH_SPAN);
      in_last <= fire && receive_left == 16'd1;
    end
  end

  // Shift streams 2 and 3 down after one cycle, so that the multipliers see no mux
  always_ff @(posedge clk) begin
    if (fire) begin
      in_data <= gs_data;
    end else if (in_valid) begin
      in_data[31:0] <= in_data[63:32];
    end
  end

  assign sample_i = in_data[7:0];
  assign sample_q = in_data[15:8];
  assign lagged_i = in_data[23:16];
  assign lagged_q = in_data[31:24];

  // Multiply: streams 0 and 1 first, then streams 2 and 3
  always_ff @(posedge clk) begin
    if (in_valid || entering_phase) begin
      part_ii <= sample_i * lagged_i;
      part_qq <= sample_q * lagged_q;
      part_qi <= sample_q * lagged_i;
      part_iq <= sample_i * lagged_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entering_phase <= 1'b0;
      entering_window <= 1'b0;
      entering_last <= 1'b0;
      leaving_phase <= 1'b0;
      leaving_window <= 1'b0;
      leaving_last <= 1'b0;
    end else begin
      entering_phase <= in_valid;
      entering_window <= in_window;
      entering_last <= in_last;
      leaving_phase <= entering_phase;
      leaving_window <= entering_window;
      leaving_last <= entering_last;
    end
  end

  // Sum the entering product, sample times the conjugate of its lag
  assign product_i = 17'(part_ii) + 17'(part_qq);
  assign product_q = 17'(part_qi) - 17'(part_iq);

  always_ff @(posedge clk) begin
    if (entering_phase) begin
      entering_i <= product_i;
      entering_q <= product_q;
    end
  end

  // Mask the leaving term until Ng products have entered
  assign leave_masked = fill_left != '0;

  always_ff @(posedge clk) begin
    if (sum_init) begin
      fill_left <= restore ? 14'd0 : sym_guard_len;
    end else if (leaving_phase && leave_masked) begin
      fill_left <= fill_left - 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!leaving_phase) begin
      operand_i <= '0;
      operand_q <= '0;
    end else if (leave_masked) begin
      operand_i <= 18'(entering_i);
      operand_q <= 18'(entering_q);
    end else begin
      operand_i <= 18'(entering_i) - 18'(product_i);
      operand_q <= 18'(entering_q) - 18'(product_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_window <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_window <= leaving_window;
      operand_last <= leaving_last;
    end
  end

  // Run the moving sum, loop B
  always_ff @(posedge clk) begin
    if (sum_init) begin
      sum_i <= restore ? shadow_sum_i : '0;
      sum_q <= restore ? shadow_sum_q : '0;
    end else begin
      sum_i <= sum_i + SUM_W'(operand_i);
      sum_q <= sum_q + SUM_W'(operand_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_window <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_window <= operand_window;
      sum_last <= operand_last;
    end
  end

  // Take magnitudes
  always_ff @(posedge clk) begin
    if (sum_window) begin
      magnitude_i <= sum_i[SUM_W-1] ? -sum_i : sum_i;
      magnitude_q <= sum_q[SUM_W-1] ? -sum_q : sum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_last <= 1'b0;
    end else begin
      magnitude_valid <= sum_window;
      magnitude_last <= sum_last;
    end
  end

  // Form the metric
  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      metric <= {1'b0, magnitude_i} + {1'b0, magnitude_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
      metric_last <= 1'b0;
    end else begin
      metric_valid <= magnitude_valid;
      metric_last <= magnitude_last;
    end
  end

  // Keep the first maximum
  always_ff @(posedge clk) begin
    if (sum_init) begin
      window_pos <= '0;
    end else if (metric_valid) begin
      window_pos <= window_pos + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (metric_valid && (window_pos == '0 || metric > best_metric)) begin
      best_metric <= metric;
      best_pos <= window_pos;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_last <= 1'b0;
    end else begin
      peak_last <= metric_valid && metric_last;
    end
  end

  // Report the peak
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_done <= 1'b0;
      g_valid <= 1'b0;
    end else if (sym_start) begin
      g_done <= 1'b0;
      g_valid <= 1'b0;
    end else if (peak_last) begin
      g_done <= 1'b1;
      g_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_err <= '0;
      g_metric <= '0;
    end else if (peak_last) begin
      g_err <= 12'({3'b000, best_pos} - 12'(GUARD_TAIL));
      g_metric <= 32'(best_metric);
    end
  end

endmodule
