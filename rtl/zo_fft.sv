// FFT unit, 1K to 32K points in two passes

module zo_fft #(
  parameter int FFT_BUTTERFLIES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sym_start,
  input  logic [2:0]   sym_size,
  input  logic [13:0]  sym_guard_len,
  input  logic [19:0]  sym_carrier_addr,
  input  logic [3:0]   cfg_shift1,
  input  logic [3:0]   cfg_shift2,
  input  logic [19:0]  cfg_inter_base,
  input  logic         rs_valid,
  output logic         rs_ready,
  input  logic [15:0]  rs_i,
  input  logic [15:0]  rs_q,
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

  // Butterfly pipeline taps, in cycles after the issue cycle. The tile read
  // of a group is issued TAP_READ cycles after its first butterfly so that
  // the twiddle generator, which is TAP_READ + 6 deep, meets the data at the
  // multipliers. The write-back of a group follows its last insert at tap
  // TAP_INSERT, which must not fall on a read cycle of the 4-cycle frame.
  localparam int TAP_READ = 2;
  localparam int TAP_SELECT = 5;
  localparam int TAP_ROUND = 7;
  localparam int TAP_INSERT = 12;
  localparam int PIPE_DEPTH = 12;

  // Cycles from the last issue of a stage to the stage change. The last group
  // writes back 15 cycles after its first issue, and the registered stage
  // settings must hold until then.
  localparam int DRAIN_CYCLES = 11;

  localparam int MAX_OUTSTANDING = 64;
  localparam int BATCH_WORDS = 512;

  localparam logic [1:0] KIND_SMALL = 2'd0;
  localparam logic [1:0] KIND_PASS1 = 2'd1;
  localparam logic [1:0] KIND_PASS2 = 2'd2;
  localparam logic [1:0] KIND_COPY = 2'd3;

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_INPUT,
    PH_LOAD,
    PH_STAGE,
    PH_STORE,
    PH_DONE
  } phase_t;

  // Functions

  // Tile word index to bank. Every index bit flips bank bit 0, so the two
  // words of a pair always sit in one even and one odd tile.
  function automatic logic [1:0] bank_of(input logic [9:0] word);
    bank_of = {^(word & 10'h2AA), ^word};
  endfunction

  // Insert a zero bit at position pos
  function automatic logic [9:0] insert_zero(input logic [8:0] value, input logic [3:0] pos);
    logic [9:0] result;
    for (int i = 0; i < 10; i++) begin
      if (i < pos) begin
        result[i] = value[i];
      end else if (i == pos) begin
        result[i] = 1'b0;
      end else begin
        result[i] = value[i - 1];
      end
    end
    insert_zero = result;
  endfunction

  function automatic logic [7:0] reverse_bits(input logic [7:0] value, input logic [3:0] bits);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      if (i < bits) begin
        result[i] = value[bits - 1 - i];
      end
    end
    reverse_bits = result;
  endfunction

  // Symbol settings

  phase_t      phase;
  logic [1:0]  kind;
  logic [2:0]  batch;
  logic [2:0]  size;
  logic        big;
  logic [3:0]  stages1;
  logic [3:0]  stages2;
  logic [3:0]  log_points;
  logic [3:0]  n1_shift;
  logic [2:0]  last_batch;
  logic [9:0]  word_count;
  logic [14:0] last_sample;

  always_comb begin
    case (size)
      3'd0: begin
        stages1 = 4'd5;
        stages2 = 4'd5;
      end
      3'd1: begin
        stages1 = 4'd6;
        stages2 = 4'd5;
      end
      3'd2: begin
        stages1 = 4'd6;
        stages2 = 4'd6;
      end
      3'd3: begin
        stages1 = 4'd7;
        stages2 = 4'd6;
      end
      3'd4: begin
        stages1 = 4'd7;
        stages2 = 4'd7;
      end
      default: begin
        stages1 = 4'd8;
        stages2 = 4'd7;
      end
    endcase
    log_points = stages1 + stages2;
    big = size > 3'd2;
    n1_shift = big ? 4'd12 - stages1 : stages2;
    last_batch = big ? 3'((4'd1 << (size - 3'd2)) - 4'd1) : 3'd0;
    word_count = big ? 10'(BATCH_WORDS) : 10'(128 << size);
    last_sample = 15'((17'd1024 << size) - 17'd1);
  end

  // Stage settings

  logic        pass2;
  logic [3:0]  stage;
  logic [3:0]  pair_next;
  logic [1:0]  span_next;
  logic        shift_next;
  logic [3:0]  pair_pos;
  logic [1:0]  span_pos;
  logic        last_of_pass1;
  logic        stage_shift;
  logic        last_stage;
  logic [3:0]  exponent_shift;

  // Pair bit of a group, as a tile word index bit, and the span bit inside
  // the group of eight points (2: across the pair, 1 and 0: inside a word).
  // The last two stages of pass 2 move the lane bits to the bits that the
  // store wants in one word.
  always_comb begin
    span_next = 2'd2;
    if (!pass2) begin
      pair_next = big ? 4'd9 - stage : log_points - 4'd3 - stage;
      last_stage = stage == stages1 - 4'd1;
      shift_next = stage < cfg_shift1;
    end else begin
      pair_next = stages2 - 4'd3 - stage;
      if (stage == stages2 - 4'd2) begin
        span_next = 2'd1;
        pair_next = big ? stages2 - 4'd2 : log_points - 4'd3;
      end
      if (stage == stages2 - 4'd1) begin
        span_next = 2'd0;
        pair_next = big ? stages2 - 4'd1 : log_points - 4'd4;
      end
      last_stage = stage == stages2 - 4'd1;
      shift_next = stage < cfg_shift2;
    end
  end

  // Register the settings, they follow a stage change by one cycle
  always_ff @(posedge clk) begin
    pair_pos <= pair_next;
    span_pos <= span_next;
    stage_shift <= shift_next;
    last_of_pass1 <= !pass2 && last_stage;
    exponent_shift <= pass2 ? stage + 4'd8 - stages2 : stage + 4'd8 - stages1;
  end

  // Group point positions of butterfly b, as {word, lane}
  function automatic logic [5:0] pair_points(input logic [1:0] b, input logic [1:0] span);
    logic [2:0] upper;
    case (span)
      2'd2: upper = {1'b0, b};
      2'd1: upper = {b[1], 1'b0, b[0]};
      default: upper = {b, 1'b0};
    endcase
    pair_points = {upper | 3'(3'd1 << span), upper};
  endfunction

  // Position of a point in the written pair
  function automatic logic [2:0] placed(input logic [2:0] point, input logic [1:0] span);
    case (span)
      2'd2: placed = point;
      2'd1: placed = {point[1], point[2], point[0]};
      default: placed = {point[0], point[2], point[1]};
    endcase
  endfunction

  // Phase control

  logic [13:0]  guard_left;
  logic [14:0]  sample_count;
  logic [31:0]  pack [7];
  logic         take;
  logic         sample_last;
  logic [31:0]  sample;
  logic         input_tile_write;
  logic         input_word_ready;

  logic         issuing;
  logic         stages_done;
  logic [10:0]  issue_count;
  logic [3:0]   drain_count;
  logic [10:0]  issue_last;

  logic         fr_fire;
  logic [9:0]   request_count;
  logic [9:0]   request_next;
  logic [6:0]   outstanding;
  logic [9:0]   response_count;
  logic         load_done;

  logic [9:0]   read_count;
  logic [9:0]   expect_count;
  logic         store_issue;
  logic         store_take;
  logic         store_rewind;
  logic         store_done;
  logic         fw_free;
  logic         fw_valid_next;

  assign take = rs_valid && rs_ready;
  assign sample = {rs_q, rs_i};
  assign sample_last = take && guard_left == 14'd0 && sample_count == last_sample;
  assign input_tile_write = take && guard_left == 14'd0 && !big && sample_count[1:0] == 2'd3;
  assign input_word_ready = take && guard_left == 14'd0 && big && sample_count[2:0] == 3'd7;
  assign issue_last = 11'((12'(word_count) << 2) - 12'd1);
  assign fw_free = !fw_valid || fw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      kind <= KIND_SMALL;
      batch <= 3'd0;
      size <= 3'd0;
      pass2 <= 1'b0;
      stage <= 4'd0;
      issuing <= 1'b0;
      stages_done <= 1'b0;
      issue_count <= 11'd0;
      drain_count <= 4'd0;
      fft_done <= 1'b0;
    end else if (sym_start) begin
      phase <= PH_INPUT;
      kind <= sym_size > 3'd2 ? KIND_PASS1 : KIND_SMALL;
      batch <= 3'd0;
      size <= sym_size;
      pass2 <= 1'b0;
      stage <= 4'd0;
      issuing <= 1'b0;
      stages_done <= 1'b0;
      issue_count <= 11'd0;
      drain_count <= 4'd0;
      fft_done <= 1'b0;
    end else begin
      case (phase)
        PH_INPUT: begin
          if (sample_last && big) begin
            phase <= PH_LOAD;
          end else if (sample_last) begin
            phase <= PH_STAGE;
          end
        end

        PH_LOAD: begin
          if (load_done) begin
            if (kind == KIND_COPY) begin
              phase <= PH_STORE;
            end else begin
              phase <= PH_STAGE;
              pass2 <= kind == KIND_PASS2;
              stage <= 4'd0;
            end
          end
        end

        PH_STAGE: begin
          if (issuing) begin
            issue_count <= issue_count + 11'd1;
            if (issue_count == issue_last) begin
              issuing <= 1'b0;
              issue_count <= 11'd0;
              drain_count <= 4'(DRAIN_CYCLES);
            end
          end else if (drain_count > 4'd1) begin
            drain_count <= drain_count - 4'd1;
          end else if (drain_count == 4'd1) begin
            drain_count <= 4'd0;
            if (!last_stage) begin
              stage <= stage + 4'd1;
            end else if (!big && !pass2) begin
              pass2 <= 1'b1;
              stage <= 4'd0;
            end else begin
              stages_done <= 1'b1;
            end
          end else if (stages_done) begin
            stages_done <= 1'b0;
            phase <= PH_STORE;
          end else begin
            issuing <= 1'b1;
          end
        end

        PH_STORE: begin
          if (store_done) begin
            if (kind == KIND_SMALL || (kind == KIND_COPY && batch == last_batch)) begin
              phase <= PH_DONE;
              fft_done <= 1'b1;
            end else begin
              phase <= PH_LOAD;
              if (batch == last_batch) begin
                batch <= 3'd0;
                kind <= kind + 2'd1;
              end else begin
                batch <= batch + 3'd1;
              end
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Input samples

  // Drop the guard, then pack four samples per tile word up to 4K, or eight
  // per memory word above 4K.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_left <= 14'd0;
      sample_count <= 15'd0;
      rs_ready <= 1'b0;
    end else if (sym_start) begin
      guard_left <= sym_guard_len;
      sample_count <= 15'd0;
      rs_ready <= 1'b1;
    end else begin
      if (take) begin
        if (guard_left != 14'd0) begin
          guard_left <= guard_left - 14'd1;
        end else begin
          sample_count <= sample_count + 15'd1;
        end
      end
      // Hold the stream when the eighth sample would find the write port busy
      rs_ready <= phase == PH_INPUT
               && !sample_last
               && !(big && (sample_count[2:0] + 3'(take && guard_left == 14'd0)) == 3'd7
                    && fw_valid_next);
    end
  end

  logic [2:0] pack_index;

  assign pack_index = big ? sample_count[2:0] : {1'b0, sample_count[1:0]};

  always_ff @(posedge clk) begin
    if (take && guard_left == 14'd0 && pack_index != 3'd7) begin
      pack[pack_index] <= sample;
    end
  end

  // Butterfly issue

  logic [8:0]  issue_group;
  logic [1:0]  issue_butterfly;
  logic [9:0]  issue_word;
  logic [5:0]  issue_points;
  logic [11:0] issue_address;
  logic [7:0]  issue_n1;
  logic [6:0]  issue_exponent;
  logic [6:0]  issue_n2;
  logic [7:0]  issue_k1;

  assign issue_group = issue_count[10:2];
  assign issue_butterfly = issue_count[1:0];
  assign issue_word = insert_zero(issue_group, pair_pos);
  assign issue_points = pair_points(issue_butterfly, span_pos);

  // Twiddle exponent of the upper point, in steps of 2 pi / 256
  always_comb begin
    issue_address = {issue_word | (10'(issue_points[2]) << pair_pos), issue_points[1:0]};
    issue_n1 = 8'(issue_address >> n1_shift);
    if (!pass2) begin
      issue_exponent = 7'(issue_n1 << exponent_shift);
    end else begin
      issue_exponent = 7'(issue_address << exponent_shift);
    end
    issue_k1 = reverse_bits(issue_n1, stages1);
    issue_n2 = 7'((issue_address & ((12'd1 << n1_shift) - 12'd1)) | (12'(batch) << n1_shift));
  end

  // Twiddle exponents

  logic        inter_t0;
  logic [6:0]  exponent_t0;
  logic [6:0]  n2_t0;
  logic [7:0]  k1_t0;
  logic        inter_t1;
  logic [6:0]  exponent_t1;
  logic [6:0]  n2_t1;
  logic [14:0] product_t1;
  logic [14:0] exponent_upper;
  logic [14:0] exponent_lower;
  logic signed [17:0] upper_cos;
  logic signed [17:0] upper_sin;
  logic signed [17:0] lower_cos;
  logic signed [17:0] lower_sin;

  // The last stage of pass 1 has a unit butterfly twiddle, so both lanes
  // carry the inter-pass twiddle W_N^(n2 k1) of its two outputs. Elsewhere
  // the upper lane holds 1 and the lower lane the butterfly twiddle.
  always_ff @(posedge clk) begin
    inter_t0 <= last_of_pass1;
    exponent_t0 <= issue_exponent;
    n2_t0 <= issue_n2;
    k1_t0 <= issue_k1;
  end

  always_ff @(posedge clk) begin
    inter_t1 <= inter_t0;
    exponent_t1 <= exponent_t0;
    n2_t1 <= n2_t0;
    product_t1 <= 15'(n2_t0) * 15'(k1_t0);
  end

  always_ff @(posedge clk) begin
    if (inter_t1) begin
      exponent_upper <= 15'(product_t1 << (3'd5 - size));
      exponent_lower <= 15'(product_t1 << (3'd5 - size)) + 15'(15'(n2_t1) << (4'd14 - stages2));
    end else begin
      exponent_upper <= 15'd0;
      exponent_lower <= {1'b0, exponent_t1, 7'd0};
    end
  end

  zo_fft_twiddle u_twiddle (
    .clk            (clk),
    .exponent_upper (exponent_upper),
    .exponent_lower (exponent_lower),
    .upper_cos      (upper_cos),
    .upper_sin      (upper_sin),
    .lower_cos      (lower_cos),
    .lower_sin      (lower_sin)
  );

  // Butterfly pipeline control

  logic        pipe_valid [1:PIPE_DEPTH];
  logic [10:0] pipe_count [1:PIPE_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= PIPE_DEPTH; i++) begin
        pipe_valid[i] <= 1'b0;
      end
    end else begin
      pipe_valid[1] <= phase == PH_STAGE && issuing;
      for (int i = 2; i <= PIPE_DEPTH; i++) begin
        pipe_valid[i] <= pipe_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_count[1] <= issue_count;
    for (int i = 2; i <= PIPE_DEPTH; i++) begin
      pipe_count[i] <= pipe_count[i - 1];
    end
  end

  logic        group_read;
  logic [9:0]  read_word;
  logic [9:0]  read_partner;

  assign group_read = pipe_valid[TAP_READ] && pipe_count[TAP_READ][1:0] == 2'd0;
  assign read_word = insert_zero(pipe_count[TAP_READ][10:2], pair_pos);
  assign read_partner = read_word | 10'(10'd1 << pair_pos);

  // Point selection for the butterfly, one tap ahead
  logic [9:0]  select_word;
  logic [5:0]  select_points;
  logic [1:0]  select_bank_upper;
  logic [1:0]  select_bank_lower;
  logic [1:0]  select_lane_upper;
  logic [1:0]  select_lane_lower;

  assign select_word = insert_zero(pipe_count[TAP_SELECT - 1][10:2], pair_pos);
  assign select_points = pair_points(pipe_count[TAP_SELECT - 1][1:0], span_pos);

  always_ff @(posedge clk) begin
    select_bank_upper <= bank_of(select_word | (10'(select_points[2]) << pair_pos));
    select_bank_lower <= bank_of(select_word | (10'(select_points[5]) << pair_pos));
    select_lane_upper <= select_points[1:0];
    select_lane_lower <= select_points[4:3];
  end

  // Write-back positions, one tap ahead
  logic [9:0]  place_word;
  logic [5:0]  place_points;
  logic [2:0]  place_upper;
  logic [2:0]  place_lower;
  logic        place_write;
  logic [1:0]  place_bank0;
  logic [1:0]  place_bank1;
  logic [7:0]  place_row0;
  logic [7:0]  place_row1;

  assign place_word = insert_zero(pipe_count[TAP_INSERT - 1][10:2], pair_pos);
  assign place_points = pair_points(pipe_count[TAP_INSERT - 1][1:0], span_pos);

  always_ff @(posedge clk) begin
    place_upper <= placed(place_points[2:0], span_pos);
    place_lower <= placed(place_points[5:3], span_pos);
    place_bank0 <= bank_of(place_word);
    place_bank1 <= bank_of(place_word | 10'(10'd1 << pair_pos));
    place_row0 <= place_word[7:0];
    place_row1 <= 8'(place_word | 10'(10'd1 << pair_pos));
  end

  assign place_write = pipe_valid[TAP_INSERT] && pipe_count[TAP_INSERT][1:0] == 2'd3;

  // Tiles

  logic         bank_enable [4];
  logic         bank_write;
  logic [7:0]   parity_row [2];
  logic [127:0] parity_wdata [2];
  logic [127:0] bank_rdata [4];
  logic         read_issued [4];
  logic [127:0] capture [4];

  logic         request_valid;
  logic         request_write;
  logic         request_both;
  logic [1:0]   request_bank0;
  logic [1:0]   request_bank1;
  logic [7:0]   request_row0;
  logic [7:0]   request_row1;

  logic [9:0]   input_word;
  logic [9:0]   response_word;
  logic [9:0]   store_word;
  logic [9:0]   store_partner;
  logic [3:0]   store_pair_pos;

  assign input_word = 10'(sample_count >> 2);
  assign response_word = {response_count[8:0], 1'b0};

  // One tile request a cycle: phases never overlap, and inside a stage the
  // group reads and write-backs fall on different cycles of the 4-cycle frame
  always_comb begin
    request_valid = 1'b0;
    request_write = 1'b0;
    request_both = 1'b1;
    request_bank0 = 2'd0;
    request_bank1 = 2'd0;
    request_row0 = 8'd0;
    request_row1 = 8'd0;
    if (input_tile_write) begin
      request_valid = 1'b1;
      request_write = 1'b1;
      request_both = 1'b0;
      request_bank0 = bank_of(input_word);
      request_row0 = input_word[7:0];
    end
    if (phase == PH_LOAD && frsp_valid) begin
      request_valid = 1'b1;
      request_write = 1'b1;
      request_bank0 = bank_of(response_word);
      request_bank1 = bank_of(response_word | 10'd1);
      request_row0 = response_word[7:0];
      request_row1 = response_word[7:0] | 8'd1;
    end
    if (group_read) begin
      request_valid = 1'b1;
      request_bank0 = bank_of(read_word);
      request_bank1 = bank_of(read_partner);
      request_row0 = read_word[7:0];
      request_row1 = read_partner[7:0];
    end
    if (place_write) begin
      request_valid = 1'b1;
      request_write = 1'b1;
      request_bank0 = place_bank0;
      request_bank1 = place_bank1;
      request_row0 = place_row0;
      request_row1 = place_row1;
    end
    if (store_issue) begin
      request_valid = 1'b1;
      request_bank0 = bank_of(store_word);
      request_bank1 = bank_of(store_partner);
      request_row0 = store_word[7:0];
      request_row1 = store_partner[7:0];
    end
  end

  // Register every tile input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        bank_enable[i] <= 1'b0;
      end
      bank_write <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        bank_enable[i] <= request_valid
                       && (request_bank0 == 2'(i) || (request_both && request_bank1 == 2'(i)));
      end
      bank_write <= request_write;
    end
  end

  // Even tiles share one row and data register, odd tiles the other
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (request_valid && request_bank0[0] == 1'(i)) begin
        parity_row[i] <= request_row0;
      end else if (request_valid && request_both) begin
        parity_row[i] <= request_row1;
      end
    end
  end

  zo_sram_256x128 u_tile0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .clock_enable (bank_enable[0]),
    .enable       (bank_enable[0]),
    .write        (bank_write),
    .addr         (parity_row[0]),
    .wdata        (parity_wdata[0]),
    .rdata        (bank_rdata[0])
  );

  zo_sram_256x128 u_tile1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .clock_enable (bank_enable[1]),
    .enable       (bank_enable[1]),
    .write        (bank_write),
    .addr         (parity_row[1]),
    .wdata        (parity_wdata[1]),
    .rdata        (bank_rdata[1])
  );

  zo_sram_256x128 u_tile2 (
    .clk          (clk),
    .test_enable  (scan_en),
    .clock_enable (bank_enable[2]),
    .enable       (bank_enable[2]),
    .write        (bank_write),
    .addr         (parity_row[0]),
    .wdata        (parity_wdata[0]),
    .rdata        (bank_rdata[2])
  );

  zo_sram_256x128 u_tile3 (
    .clk          (clk),
    .test_enable  (scan_en),
    .clock_enable (bank_enable[3]),
    .enable       (bank_enable[3]),
    .write        (bank_write),
    .addr         (parity_row[1]),
    .wdata        (parity_wdata[1]),
    .rdata        (bank_rdata[3])
  );

  // Capture read data the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        read_issued[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        read_issued[i] <= bank_enable[i] && !bank_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (read_issued[i]) begin
        capture[i] <= bank_rdata[i];
      end
    end
  end

  // Butterfly datapath

  logic signed [15:0] upper_i;
  logic signed [15:0] upper_q;
  logic signed [15:0] lower_i;
  logic signed [15:0] lower_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic               shift_bf;
  logic signed [15:0] scaled [4];
  logic               scaled_saturated [4];
  logic signed [15:0] upper_scaled_i;
  logic signed [15:0] upper_scaled_q;
  logic signed [15:0] lower_scaled_i;
  logic signed [15:0] lower_scaled_q;
  logic [3:0]         butterfly_saturated;
  logic signed [15:0] upper_out_i;
  logic signed [15:0] upper_out_q;
  logic signed [15:0] lower_out_i;
  logic signed [15:0] lower_out_q;
  logic               upper_saturated_i;
  logic               upper_saturated_q;
  logic               lower_saturated_i;
  logic               lower_saturated_q;
  logic [3:0]         product_saturated;

  // Select the two points from the captured words
  always_ff @(posedge clk) begin
    {upper_q, upper_i} <= capture[select_bank_upper][32 * select_lane_upper +: 32];
    {lower_q, lower_i} <= capture[select_bank_lower][32 * select_lane_lower +: 32];
  end

  always_ff @(posedge clk) begin
    sum_i <= 17'(upper_i) + 17'(lower_i);
    sum_q <= 17'(upper_q) + 17'(lower_q);
    difference_i <= 17'(upper_i) - 17'(lower_i);
    difference_q <= 17'(upper_q) - 17'(lower_q);
    shift_bf <= stage_shift;
  end

  // Halve with round half to even, then saturate. A difference of 65535
  // rounds to 32768, so a halved output can saturate too.
  always_comb begin
    logic signed [16:0] value [4];
    logic signed [16:0] rounded;
    value[0] = sum_i;
    value[1] = sum_q;
    value[2] = difference_i;
    value[3] = difference_q;
    for (int i = 0; i < 4; i++) begin
      if (shift_bf) begin
        rounded = {value[i][16], value[i][16:1]} + 17'(value[i][0] & value[i][1]);
      end else begin
        rounded = value[i];
      end
      scaled_saturated[i] = rounded[16] != rounded[15];
      if (scaled_saturated[i]) begin
        scaled[i] = rounded[16] ? -16'sd32768 : 16'sd32767;
      end else begin
        scaled[i] = rounded[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    upper_scaled_i <= scaled[0];
    upper_scaled_q <= scaled[1];
    lower_scaled_i <= scaled[2];
    lower_scaled_q <= scaled[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      butterfly_saturated <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        butterfly_saturated[i] <= pipe_valid[TAP_ROUND] && scaled_saturated[i];
      end
    end
  end

  zo_fft_cmul u_cmul_upper (
    .clk         (clk),
    .data_i      (upper_scaled_i),
    .data_q      (upper_scaled_q),
    .twiddle_cos (upper_cos),
    .twiddle_sin (upper_sin),
    .product_i   (upper_out_i),
    .product_q   (upper_out_q),
    .saturated_i (upper_saturated_i),
    .saturated_q (upper_saturated_q)
  );

  zo_fft_cmul u_cmul_lower (
    .clk         (clk),
    .data_i      (lower_scaled_i),
    .data_q      (lower_scaled_q),
    .twiddle_cos (lower_cos),
    .twiddle_sin (lower_sin),
    .product_i   (lower_out_i),
    .product_q   (lower_out_q),
    .saturated_i (lower_saturated_i),
    .saturated_q (lower_saturated_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_saturated <= 4'd0;
    end else begin
      product_saturated <= {4{pipe_valid[TAP_INSERT]}}
                         & {upper_saturated_i, upper_saturated_q, lower_saturated_i, lower_saturated_q};
    end
  end

  // Write data. Butterfly results go straight into the lanes of the data
  // registers, which hold the group until its write-back.
  logic input_parity;
  logic response_parity;
  logic upper_parity;
  logic lower_parity;

  assign input_parity = ^input_word;
  assign response_parity = ^response_word;
  assign upper_parity = place_bank0[0] ^ place_upper[2];
  assign lower_parity = place_bank0[0] ^ place_lower[2];

  always_ff @(posedge clk) begin
    if (input_tile_write) begin
      parity_wdata[input_parity] <= {sample, pack[2], pack[1], pack[0]};
    end
    if (phase == PH_LOAD && frsp_valid) begin
      parity_wdata[response_parity] <= frsp_data[127:0];
      parity_wdata[!response_parity] <= frsp_data[255:128];
    end
    if (pipe_valid[TAP_INSERT]) begin
      // Decode the lanes with constant selects. Yosys writes a variable
      // part-select as a negative-base select, which Verilator reads as zero.
      for (int lane = 0; lane < 4; lane++) begin
        if (place_upper[1:0] == lane) begin
          parity_wdata[upper_parity][32 * lane +: 32] <= {upper_out_q, upper_out_i};
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (place_lower[1:0] == lane) begin
          parity_wdata[lower_parity][32 * lane +: 32] <= {lower_out_q, lower_out_i};
        end
      end
    end
  end

  // Count saturation events, clear at sym_start
  logic [3:0] saturation_events;

  always_comb begin
    saturation_events = 4'd0;
    for (int i = 0; i < 4; i++) begin
      saturation_events = saturation_events + 4'(butterfly_saturated[i]) + 4'(product_saturated[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sym_start) begin
      fft_sat_count <= 8'd0;
    end else if (9'(fft_sat_count) + 9'(saturation_events) > 9'd255) begin
      fft_sat_count <= 8'd255;
    end else begin
      fft_sat_count <= fft_sat_count + 8'(saturation_events);
    end
  end

  // Intermediate and carrier addresses

  // Pass 1 batch word: row n1 (or k1 when stored), then batch, then group
  function automatic logic [11:0] pass1_offset(input logic [8:0] index, input logic store,
                                               input logic [2:0] code, input logic [2:0] part);
    logic [7:0] row;
    case (code)
      3'd3: begin
        row = store ? reverse_bits({1'b0, index[8:2]}, 4'd7) : {1'b0, index[8:2]};
        pass1_offset = {2'd0, row[6:0], part[0], index[1:0]};
      end
      3'd4: begin
        row = store ? reverse_bits({1'b0, index[8:2]}, 4'd7) : {1'b0, index[8:2]};
        pass1_offset = {1'b0, row[6:0], part[1:0], index[1:0]};
      end
      default: begin
        row = store ? reverse_bits(index[8:1], 4'd8) : index[8:1];
        pass1_offset = {row, part, index[0]};
      end
    endcase
  endfunction

  // Copy source word of carrier word (part, index)
  function automatic logic [11:0] copy_offset(input logic [8:0] index, input logic [2:0] code,
                                              input logic [2:0] part);
    logic [11:0] carrier_word;
    logic [6:0]  k2;
    logic [7:0]  reversed;
    carrier_word = {part, index};
    case (code)
      3'd3: begin
        k2 = {1'b0, carrier_word[9:4]};
        reversed = reverse_bits({4'd0, k2[3:0]}, 4'd4);
        copy_offset = {2'd0, carrier_word[3], carrier_word[2:0], k2[5], k2[4], reversed[3:0]};
      end
      3'd4: begin
        k2 = carrier_word[10:4];
        reversed = reverse_bits({3'd0, k2[4:0]}, 4'd5);
        copy_offset = {1'b0, carrier_word[3:2], carrier_word[1:0], k2[6], k2[5], reversed[4:0]};
      end
      default: begin
        k2 = carrier_word[11:5];
        reversed = reverse_bits({3'd0, k2[4:0]}, 4'd5);
        copy_offset = {carrier_word[4:2], carrier_word[1:0], k2[6], k2[5], reversed[4:0]};
      end
    endcase
  endfunction

  // Readout word of carrier word index up to 4K, pair bit clear
  function automatic logic [9:0] readout_word(input logic [8:0] index, input logic [2:0] code);
    logic [7:0] reversed;
    case (code)
      3'd0: begin
        reversed = reverse_bits({3'd0, index[4:0]}, 4'd5);
        readout_word = {2'd0, index[5], index[6], 1'b0, reversed[4:0]};
      end
      3'd1: begin
        reversed = reverse_bits({2'd0, index[5:0]}, 4'd6);
        readout_word = {1'b0, index[6], index[7], 1'b0, reversed[5:0]};
      end
      default: begin
        reversed = reverse_bits({1'b0, index[6:0]}, 4'd7);
        readout_word = {index[7], index[8], 1'b0, reversed[6:0]};
      end
    endcase
  endfunction

  // Batch loads

  logic [11:0] load_offset;

  assign fr_fire = fr_valid && fr_ready;
  assign request_next = request_count + 10'(fr_fire);
  assign load_done = phase == PH_LOAD && response_count == 10'(BATCH_WORDS);

  always_comb begin
    case (kind)
      KIND_PASS1: load_offset = pass1_offset(request_next[8:0], 1'b0, size, batch);
      KIND_PASS2: load_offset = {batch, request_next[8:0]};
      default: load_offset = copy_offset(request_next[8:0], size, batch);
    endcase
  end

  // Requests wait for the last input word to leave, because a read sees only
  // the writes handed over before it
  always_ff @(posedge clk) begin
    if (!rst_n || sym_start) begin
      fr_valid <= 1'b0;
      request_count <= 10'd0;
      outstanding <= 7'd0;
      response_count <= 10'd0;
    end else begin
      request_count <= request_next;
      outstanding <= outstanding + 7'(fr_fire) - 7'(frsp_valid && phase == PH_LOAD);
      if (phase == PH_LOAD && frsp_valid) begin
        response_count <= response_count + 10'd1;
      end
      if (fr_fire || !fr_valid) begin
        fr_valid <= phase == PH_LOAD
                 && !fw_valid
                 && request_next < 10'(BATCH_WORDS)
                 && outstanding + 7'(fr_fire) < 7'(MAX_OUTSTANDING);
      end
      if (load_done) begin
        request_count <= 10'd0;
        response_count <= 10'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fr_fire || !fr_valid) begin
      fr_addr <= cfg_inter_base + 20'(load_offset);
    end
  end

  // Stores and carrier readout

  logic       store_valid [1:3];
  logic [9:0] store_index [1:3];
  logic [1:0] store_bank0 [1:3];
  logic [1:0] store_bank1 [1:3];
  logic [11:0] store_offset;
  logic        store_carrier;

  always_comb begin
    case (kind)
      KIND_SMALL: begin
        store_word = readout_word(read_count[8:0], size);
        store_pair_pos = log_points - 4'd5;
      end
      KIND_PASS2: begin
        store_word = insert_zero(read_count[8:0], stages2);
        store_pair_pos = stages2;
      end
      default: begin
        store_word = {read_count[8:0], 1'b0};
        store_pair_pos = 4'd0;
      end
    endcase
    store_partner = store_word | 10'(10'd1 << store_pair_pos);
  end

  // Reads run ahead of the write port. A word that arrives while the port
  // is still busy is dropped and read again, with every word behind it.
  assign store_issue = phase == PH_STORE
                    && read_count < word_count
                    && !store_rewind
                    && !(fw_valid && !fw_ready);
  assign store_take = store_valid[3] && store_index[3] == expect_count && fw_free;
  assign store_rewind = store_valid[3] && store_index[3] == expect_count && !fw_free;
  assign store_done = phase == PH_STORE && expect_count == word_count && fw_free;

  always_ff @(posedge clk) begin
    if (!rst_n || sym_start) begin
      read_count <= 10'd0;
      expect_count <= 10'd0;
      for (int i = 1; i <= 3; i++) begin
        store_valid[i] <= 1'b0;
      end
    end else begin
      store_valid[1] <= store_issue;
      store_valid[2] <= store_valid[1];
      store_valid[3] <= store_valid[2];
      if (store_rewind) begin
        read_count <= expect_count;
      end else if (store_issue) begin
        read_count <= read_count + 10'd1;
      end
      if (store_take) begin
        expect_count <= expect_count + 10'd1;
      end
      if (store_done) begin
        read_count <= 10'd0;
        expect_count <= 10'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    store_index[1] <= read_count;
    store_bank0[1] <= bank_of(store_word);
    store_bank1[1] <= bank_of(store_partner);
    for (int i = 2; i <= 3; i++) begin
      store_index[i] <= store_index[i - 1];
      store_bank0[i] <= store_bank0[i - 1];
      store_bank1[i] <= store_bank1[i - 1];
    end
  end

  always_comb begin
    store_carrier = kind == KIND_SMALL || kind == KIND_COPY;
    case (kind)
      KIND_PASS1: store_offset = pass1_offset(store_index[3][8:0], 1'b1, size, batch);
      default: store_offset = {batch, store_index[3][8:0]};
    endcase
  end

  // Write port

  assign fw_valid_next = (fw_valid && !fw_ready) || input_word_ready || store_take;

  always_ff @(posedge clk) begin
    if (!rst_n || sym_start) begin
      fw_valid <= 1'b0;
      fw_carrier <= 1'b0;
    end else begin
      fw_valid <= fw_valid_next;
      if (input_word_ready) begin
        fw_carrier <= 1'b0;
      end else if (store_take) begin
        fw_carrier <= store_carrier;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_word_ready) begin
      fw_addr <= cfg_inter_base + 20'(sample_count >> 3);
      fw_data <= {sample, pack[6], pack[5], pack[4], pack[3], pack[2], pack[1], pack[0]};
    end else if (store_take) begin
      fw_addr <= (store_carrier ? sym_carrier_addr : cfg_inter_base) + 20'(store_offset);
      fw_data <= {capture[store_bank1[3]], capture[store_bank0[3]]};
    end
  end

endmodule
