// Continual-pilot unit

module zo_pilot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ctx_load,
  input  logic         ctx_save,
  input  logic [2:0]   ctx_chan,
  input  logic         sym_start,
  input  logic         sym_restart,
  input  logic [2:0]   sym_size,
  input  logic [19:0]  sym_carrier_addr,
  input  logic [47:0]  cfg_cp_base,
  input  logic [65:0]  cfg_cp_count,
  input  logic         cw_fire,
  input  logic [19:0]  cw_addr,
  input  logic [255:0] cw_data,
  input  logic         fft_done,
  output logic         pr_valid,
  input  logic         pr_ready,
  output logic [19:0]  pr_addr,
  output logic [2:0]   pr_lane,
  input  logic         prsp_valid,
  input  logic [31:0]  prsp_data,
  output logic         pl_done,
  output logic         pl_valid,
  output logic [27:0]  pl_a_i,
  output logic [27:0]  pl_a_q,
  output logic [27:0]  pl_b_i,
  output logic [27:0]  pl_b_q,
  input  logic         cp_req,
  input  logic         cp_write,
  input  logic [9:0]   cp_addr,
  input  logic [31:0]  cp_wdata,
  output logic         cp_ack,
  output logic [31:0]  cp_rdata
);

  localparam int CHANNELS = 8;
  localparam int REQUEST_DEPTH = 6;
  localparam int PREVIOUS_DEPTH = 32;

  localparam logic [1:0] KIND_CURRENT = 2'd0;
  localparam logic [1:0] KIND_PREVIOUS = 2'd1;
  localparam logic [1:0] KIND_WINDOW = 2'd2;

  typedef struct packed {
    logic [19:0] carrier_addr;
    logic [2:0]  size;
  } context_t;

  typedef struct packed {
    logic [19:0] word;
    logic [2:0]  lane;
  } request_t;

  logic [CHANNELS-1:0] bank_valid;
  context_t            bank [CHANNELS];
  context_t            saved;
  context_t            loaded;
  logic [19:0]         previous_addr;

  logic        active;
  logic        running;
  logic        fft_seen;
  logic        fft_now;
  logic        failed;
  logic [7:0]  table_first;
  logic [10:0] table_count;
  logic [9:0]  half_count;

  logic         window_pending;
  logic         window_busy;
  logic         window_write;
  logic [9:0]   window_addr;
  logic [31:0]  window_data;
  logic         writeback;

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_addr;
  logic [127:0] ram_rdata;
  logic [127:0] word;

  logic        want_previous;
  logic        issue_current;
  logic        issue_previous;
  logic        issue_window;
  logic        issue_read;
  logic [7:0]  issue_word;
  logic [2:0]  issue_lane;
  logic [1:0]  issue_kind;
  logic        stage_a_valid;
  logic [1:0]  stage_a_kind;
  logic [2:0]  stage_a_lane;
  logic        stage_b_valid;
  logic [1:0]  stage_b_kind;
  logic [2:0]  stage_b_lane;
  logic        stage_c_valid;
  logic [1:0]  stage_c_kind;
  logic [2:0]  stage_c_lane;
  logic        stage_d_valid;
  logic [15:0] request_index;
  logic        pipe_busy;

  logic [127:0] table_words [2];
  logic [1:0]   table_word_full;
  logic         current_reading;
  logic [8:0]   fetch_word;
  logic         fetch_left;
  logic [10:0]  current_pos;
  logic         current_left;
  logic [15:0]  current_index;
  logic [12:0]  carrier_count;
  logic         hit;
  logic         current_in_valid;
  logic [31:0]  current_in;

  logic [10:0] previous_pos;
  logic [2:0]  previous_inflight;
  logic        previous_room;
  logic        previous_busy;
  request_t    request;
  request_t    new_request;
  logic [2:0]  request_count;
  logic        request_push;
  logic        request_pop;
  logic [5:0]  reserved;
  logic [5:0]  outstanding;
  logic        previous_in_valid;
  logic [31:0] previous_in;

  logic [15:0] previous_rounded;
  logic [PREVIOUS_DEPTH-1:0][15:0] previous_fifo;
  logic [4:0]  previous_write_ptr;
  logic [4:0]  previous_read_ptr;
  logic [5:0]  previous_fill;

  logic               pair_take;
  logic               pair_valid;
  logic               pair_lower;
  logic [10:0]        pair_pos;
  logic signed [7:0]  current_i;
  logic signed [7:0]  current_q;
  logic signed [7:0]  previous_i;
  logic signed [7:0]  previous_q;
  logic               part_valid;
  logic               part_lower;
  logic signed [15:0] part_ii;
  logic signed [15:0] part_qq;
  logic signed [15:0] part_qi;
  logic signed [15:0] part_iq;
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;
  logic               product_valid;
  logic               product_lower;
  logic               pipe_empty;
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic               finish;
  logic               finish_normal;
  logic               finish_failed;

  // Round a 16-bit carrier to 8 bits, half to even, saturating
  function automatic logic [7:0] round8(input logic [15:0] value);
    logic up;
    up = value[7] && (value[6:0] != '0 || value[8]);
    if (up && value[15:8] == 8'h7F) begin
      return 8'h7F;
    end
    return value[15:8] + 8'(up);
  endfunction

  function automatic logic [15:0] round_point(input logic [31:0] point);
    return {round8(point[31:16]), round8(point[15:0])};
  endfunction

  // Bank the contexts, one clock gate per channel
  assign saved.carrier_addr = sym_carrier_addr;
  assign saved.size = sym_size;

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
    if (ctx_load) begin
      previous_addr <= loaded.carrier_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pl_valid <= 1'b0;
    end else if (ctx_load) begin
      pl_valid <= bank_valid[ctx_chan] && !sym_restart && loaded.size == sym_size;
    end else if (finish_failed) begin
      pl_valid <= 1'b0;
    end
  end

  // Select the table of this size
  always_ff @(posedge clk) begin
    if (sym_start) begin
      table_first <= cfg_cp_base[8*sym_size +: 8];
      table_count <= cfg_cp_count[11*sym_size +: 11];
      half_count <= cfg_cp_count[11*sym_size+1 +: 10];
    end
  end

  // Track the symbol
  assign running = active && pl_valid;
  assign fft_now = fft_done && !sym_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fft_seen <= 1'b0;
    end else if (sym_start) begin
      active <= 1'b1;
      fft_seen <= 1'b0;
    end else begin
      active <= active && !finish;
      fft_seen <= fft_seen || (active && fft_now);
    end
  end

  // A current carrier without its previous partner, or a CP word never written, fails the symbol.
  always_ff @(posedge clk) begin
    if (!rst_n || sym_start) begin
      failed <= 1'b0;
    end else if (current_in_valid && previous_fill == '0) begin
      failed <= 1'b1;
    end else if (running && fft_seen && current_left) begin
      failed <= 1'b1;
    end
  end

  // Finish after fft_done, once every index is summed or the requests have drained
  assign finish_normal = active
                      && (fft_now || fft_seen)
                      && (!pl_valid || (!failed && pair_pos == table_count && pipe_empty));
  assign finish_failed = active && failed && fft_seen && outstanding == '0 && !previous_busy && pipe_empty;
  assign finish = finish_normal || finish_failed;

  always_ff @(posedge clk) begin
    if (!rst_n || sym_start) begin
      pl_done <= 1'b0;
    end else if (finish) begin
      pl_done <= 1'b1;
    end
  end

  // Hold a window access until no symbol runs
  always_ff @(posedge clk) begin
    if (cp_req) begin
      window_write <= cp_write;
      window_addr <= cp_addr;
      window_data <= cp_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_busy <= 1'b0;
    end else if (cp_req) begin
      window_pending <= 1'b1;
    end else if (issue_window) begin
      window_pending <= 1'b0;
      window_busy <= 1'b1;
    end else if (cp_ack) begin
      window_busy <= 1'b0;
    end
  end

  // Choose the memory access of this cycle
  assign pipe_busy = stage_a_valid || stage_b_valid || stage_c_valid;
  assign previous_inflight = 3'(stage_a_valid && stage_a_kind == KIND_PREVIOUS)
                           + 3'(stage_b_valid && stage_b_kind == KIND_PREVIOUS)
                           + 3'(stage_c_valid && stage_c_kind == KIND_PREVIOUS)
                           + 3'(stage_d_valid);
  assign previous_room = 4'(request_count) + 4'(previous_inflight) < 4'(REQUEST_DEPTH);
  assign previous_busy = request_count != '0 || previous_inflight != '0;

  // The current walk reads a whole table word into the free half of its two-word buffer.
  assign fetch_left = {fetch_word, 3'd0} < {1'b0, table_count};
  assign issue_current = running && !window_busy && !current_reading && fetch_left
                      && !table_word_full[fetch_word[0]];
  assign want_previous = running && !window_busy && !failed
                      && previous_pos != table_count && reserved < 6'(PREVIOUS_DEPTH) && previous_room;
  assign issue_previous = want_previous && !issue_current;
  assign issue_window = window_pending && !window_busy && !active && !sym_start && !pipe_busy;
  assign issue_read = issue_current || issue_previous || issue_window;
  assign issue_word = issue_current ? fetch_word[7:0] : previous_pos[10:3];
  assign issue_lane = issue_current ? {2'd0, fetch_word[0]} : previous_pos[2:0];
  assign issue_kind = issue_window ? KIND_WINDOW : issue_current ? KIND_CURRENT : KIND_PREVIOUS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= issue_read || writeback;
      ram_write <= writeback;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_window || writeback) begin
      ram_addr <= window_addr[9:2];
    end else if (issue_read) begin
      ram_addr <= table_first + issue_word;
    end
  end

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
    end else begin
      stage_a_valid <= issue_read;
      stage_b_valid <= stage_a_valid;
      stage_c_valid <= stage_b_valid && stage_b_kind != KIND_CURRENT;
    end
  end

  always_ff @(posedge clk) begin
    stage_a_kind <= issue_kind;
    stage_a_lane <= issue_lane;
    stage_b_kind <= stage_a_kind;
    stage_b_lane <= stage_a_lane;
    stage_c_kind <= stage_b_kind;
    stage_c_lane <= stage_b_lane;
  end

  zo_sram_256x128 u_cp_pos (
    .clk          (clk),
    .test_enable  (scan_en),
    .clock_enable (ram_enable),
    .enable       (ram_enable),
    .write        (ram_write),
    .addr         (ram_addr),
    .wdata        (word),
    .rdata        (ram_rdata)
  );

  // Register the word, and merge a window write into it
  always_ff @(posedge clk) begin
    if (stage_b_valid && stage_b_kind != KIND_CURRENT) begin
      word <= ram_rdata;
    end else if (stage_c_valid && stage_c_kind == KIND_WINDOW && window_write) begin
      // Decode the lane with constant selects. Yosys writes a variable
      // part-select as a negative-base select, which Verilator reads as zero.
      for (int lane = 0; lane < 4; lane++) begin
        if (window_addr[1:0] == lane) begin
          word[32*lane +: 32] <= window_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback <= 1'b0;
    end else begin
      writeback <= stage_c_valid && stage_c_kind == KIND_WINDOW && window_write;
    end
  end

  // Answer the window access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cp_ack <= 1'b0;
    end else begin
      cp_ack <= (stage_c_valid && stage_c_kind == KIND_WINDOW && !window_write) || (ram_enable && ram_write);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_c_valid && stage_c_kind == KIND_WINDOW) begin
      cp_rdata <= word[32*window_addr[1:0] +: 32];
    end
  end

  // Keep two table words for the current walk, even words in half 0
  for (genvar half = 0; half < 2; half++) begin : g_table_word
    always_ff @(posedge clk) begin
      if (stage_b_valid && stage_b_kind == KIND_CURRENT && stage_b_lane[0] == 1'(half)) begin
        table_words[half] <= ram_rdata;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || sym_start) begin
        table_word_full[half] <= 1'b0;
      end else if (stage_b_valid && stage_b_kind == KIND_CURRENT && stage_b_lane[0] == 1'(half)) begin
        table_word_full[half] <= 1'b1;
      end else if (hit && current_pos[3] == 1'(half) && current_pos[2:0] == 3'd7) begin
        table_word_full[half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sym_start) begin
      current_reading <= 1'b0;
    end else if (stage_b_valid && stage_b_kind == KIND_CURRENT) begin
      current_reading <= 1'b0;
    end else if (issue_current) begin
      current_reading <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_start) begin
      fetch_word <= '0;
    end else if (issue_current) begin
      fetch_word <= fetch_word + 9'd1;
    end
  end

  // Match the carrier writes in table order
  assign current_left = current_pos != table_count;
  assign current_index = table_words[current_pos[3]][16*current_pos[2:0] +: 16];

  always_ff @(posedge clk) begin
    if (sym_start) begin
      carrier_count <= '0;
    end else if (cw_fire) begin
      carrier_count <= carrier_count + 13'd1;
    end
  end

  // Carrier words arrive in ascending order from sym_carrier_addr, so their count gives the word.
  assign hit = cw_fire && current_left && table_word_full[current_pos[3]]
            && carrier_count == current_index[15:3];

  always_ff @(posedge clk) begin
    if (sym_start) begin
      current_pos <= '0;
    end else if (hit) begin
      current_pos <= current_pos + 11'd1;
    end
  end

  // Snoop the carrier write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_in_valid <= 1'b0;
    end else begin
      current_in_valid <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      current_in <= cw_data[32*current_index[2:0] +: 32];
    end
  end

  // Walk the table for the previous carriers
  always_ff @(posedge clk) begin
    if (sym_start) begin
      previous_pos <= '0;
    end else if (issue_previous) begin
      previous_pos <= previous_pos + 11'd1;
    end
  end

  // Reserve a FIFO entry for every request until its carrier leaves the FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n || sym_start) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 6'(issue_previous) - 6'(pair_take);
    end
  end

  // Take the index from the word, then add the address in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_d_valid <= 1'b0;
    end else begin
      stage_d_valid <= stage_c_valid && stage_c_kind == KIND_PREVIOUS;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_c_valid && stage_c_kind == KIND_PREVIOUS) begin
      request_index <= word[16*stage_c_lane +: 16];
    end
  end

  // Queue the requests for the read port
  assign new_request.word = previous_addr + 20'(request_index[15:3]);
  assign new_request.lane = request_index[2:0];
  assign request_push = stage_d_valid;
  assign request_pop = pr_valid && pr_ready;

  zo_pilot_queue #(
    .WIDTH ($bits(request_t)),
    .DEPTH (REQUEST_DEPTH)
  ) u_requests (
    .clk       (clk),
    .clear     (!rst_n || sym_start),
    .push      (request_push),
    .push_data (new_request),
    .pop       (request_pop),
    .head      (request),
    .count     (request_count)
  );

  assign pr_valid = request_count != '0;
  assign pr_addr = request.word;
  assign pr_lane = request.lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 6'(pr_valid && pr_ready) - 6'(previous_in_valid);
    end
  end

  // Register the previous carrier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_in_valid <= 1'b0;
    end else begin
      previous_in_valid <= prsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (prsp_valid) begin
      previous_in <= prsp_data;
    end
  end

  // Queue the previous carriers rounded to 8 bits
  assign previous_rounded = round_point(previous_in);

  for (genvar entry = 0; entry < PREVIOUS_DEPTH; entry++) begin : g_previous
    always_ff @(posedge clk) begin
      if (previous_in_valid && previous_write_ptr == 5'(entry)) begin
        previous_fifo[entry] <= previous_rounded;
      end
    end
  end

  assign pair_take = current_in_valid && previous_fill != '0 && !failed;

  always_ff @(posedge clk) begin
    if (!rst_n || sym_start) begin
      previous_write_ptr <= '0;
      previous_read_ptr <= '0;
      previous_fill <= '0;
    end else begin
      previous_write_ptr <= previous_write_ptr + 5'(previous_in_valid);
      previous_read_ptr <= previous_read_ptr + 5'(pair_take);
      previous_fill <= previous_fill + 6'(previous_in_valid) - 6'(pair_take);
    end
  end

  // Pair each current carrier with the head of the FIFO, one pair per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pair_take;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_take) begin
      {current_q, current_i} <= round_point(current_in);
      {previous_q, previous_i} <= previous_fifo[previous_read_ptr];
      pair_lower <= pair_pos < 11'(half_count);
    end
  end

  always_ff @(posedge clk) begin
    if (sym_start) begin
      pair_pos <= '0;
    end else if (pair_take) begin
      pair_pos <= pair_pos + 11'd1;
    end
  end

  // Multiply the four parts
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      part_ii <= current_i * previous_i;
      part_qq <= current_q * previous_q;
      part_qi <= current_q * previous_i;
      part_iq <= current_i * previous_q;
      part_lower <= pair_lower;
    end
  end

  // Form the current carrier times the conjugate of the previous one
  always_ff @(posedge clk) begin
    if (part_valid) begin
      product_i <= 17'(part_ii) + 17'(part_qq);
      product_q <= 17'(part_qi) - 17'(part_iq);
      product_lower <= part_lower;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      part_valid <= pair_valid;
      product_valid <= part_valid;
    end
  end

  // Sum the lower and upper halves, sharing one adder pair
  assign sum_i = (product_lower ? pl_a_i : pl_b_i) + 28'(product_i);
  assign sum_q = (product_lower ? pl_a_q : pl_b_q) + 28'(product_q);

  always_ff @(posedge clk) begin
    if (!rst_n || sym_start || finish_failed) begin
      pl_a_i <= '0;
      pl_a_q <= '0;
    end else if (product_valid && product_lower) begin
      pl_a_i <= sum_i;
      pl_a_q <= sum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sym_start || finish_failed) begin
      pl_b_i <= '0;
      pl_b_q <= '0;
    end else if (product_valid && !product_lower) begin
      pl_b_i <= sum_i;
      pl_b_q <= sum_q;
    end
  end

  assign pipe_empty = !pair_valid && !part_valid && !product_valid;

endmodule
