// P1 detector

module zo_p1 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctx_load,
  input  logic        ctx_save,
  input  logic [2:0]  ctx_chan,
  input  logic        sym_start,
  input  logic        sym_acq,
  input  logic        sym_restart,
  input  logic [22:0] sym_sample_base,
  input  logic [15:0] n_in,
  input  logic        rs_fire,
  input  logic [15:0] rs_i,
  input  logic [15:0] rs_q,
  input  logic [31:0] cfg_p1_thresh,
  output logic        p1_done,
  output logic        p1_found,
  output logic [15:0] p1_pos,
  output logic [15:0] p1_corr_i,
  output logic [15:0] p1_corr_q
);

  localparam int PREFIX_LAG = 542;
  localparam int POSTFIX_LAG = 482;
  localparam int ALIGN_DELAY = 964;
  localparam int FILL_LIMIT = 2 * PREFIX_LAG;
  localparam int LEAD_SHIFT = 4;

  // Symbol control on the free clock
  logic        running;
  logic        starting;
  logic        finishing;
  logic        ran_p1;
  logic        owner_valid;
  logic [2:0]  owner;
  logic [22:0] saved_end;
  logic        owner_match;
  logic        continues;
  logic        restore;
  logic        above;
  logic        report;
  logic        reported;

  // Gated datapath
  logic datapath_clk;

  logic [9:0]  position;
  logic        valid [1:14];
  logic [15:0] sample [1:7];
  logic [9:0]  place [1:3];
  logic [1:0]  lane;
  logic [1:0]  slot;
  logic [7:0]  word;

  logic        lag0_enable;
  logic        lag0_write;
  logic [7:0]  lag0_addr;
  logic [63:0] lag0_wdata;
  logic [63:0] lag0_rdata;
  logic        lag1_enable;
  logic        lag1_write;
  logic [7:0]  lag1_addr;
  logic [63:0] lag1_rdata;
  logic [1:0]  read_slot [2:3];
  logic [63:0] tap542_stage;
  logic [63:0] tap482_stage;
  logic [63:0] tap964_stage;
  logic [63:0] tap1084_stage;

  logic [15:0] tap542 [4:6];
  logic [15:0] tap482 [5:6];
  logic [15:0] tap964;
  logic [15:0] tap1084;
  logic [9:0]  prefix_enter_index;
  logic [9:0]  prefix_leave_index;
  logic [9:0]  postfix_enter_index;
  logic [9:0]  postfix_leave_index;

  logic [10:0] fill;
  logic [15:0] prefix_leave_sample;
  logic [15:0] postfix_leave_sample;
  logic        aligned [7:10];

  logic signed [7:0] shifted542_i;
  logic signed [7:0] shifted542_q;
  logic signed [7:0] shifted1084_i;
  logic signed [7:0] shifted1084_q;
  logic signed [7:0] shifted482_i;
  logic signed [7:0] shifted482_q;
  logic signed [7:0] shifted964_i;
  logic signed [7:0] shifted964_q;

  logic signed [17:0] prefix_operand_i;
  logic signed [17:0] prefix_operand_q;
  logic signed [17:0] postfix_operand_i;
  logic signed [17:0] postfix_operand_q;
  logic signed [25:0] prefix_sum_i;
  logic signed [25:0] prefix_sum_q;
  logic signed [24:0] postfix_sum_i;
  logic signed [24:0] postfix_sum_q;
  logic signed [11:0] prefix12_i;
  logic signed [11:0] prefix12_q;
  logic signed [11:0] postfix12_i;
  logic signed [11:0] postfix12_q;

  logic [9:0]  read_position;
  logic [9:0]  write_position;
  logic        align_enable;
  logic        align_write;
  logic [7:0]  align_addr;
  logic [95:0] align_wdata;
  logic [127:0] align_rdata;
  logic        align_read [9:10];
  logic [95:0] delay_stage;
  logic [23:0] delayed_word;
  logic signed [11:0] delayed_i;
  logic signed [11:0] delayed_q;

  logic [23:0]        metric;
  logic signed [15:0] corr_i;
  logic signed [15:0] corr_q;
  logic [23:0]        metric_held;
  logic [15:0]        corr_held_i;
  logic [15:0]        corr_held_q;
  logic [15:0]        index;
  logic [23:0]        peak_metric;
  logic               last_update;
  logic               peak_early;

  logic [15:0]        lead_start;
  logic [15:0]        lead_count;
  logic               leading;
  logic [11:0]        prefix_level;
  logic [11:0]        lead;
  logic [11:0]        delayed_level [12:14];
  logic [11:0]        peak_level;
  logic [13:0]        margin_level;
  logic [13:0]        margin_part;
  logic [13:0]        margin_lead;
  logic [13:0]        margin_sum;
  logic [13:0]        margin_carry;
  logic [13:0]        margin_total;
  logic               lead_within;

  // Round half to even to 8 bits and saturate
  function automatic logic [15:0] round_to_8 (input logic [15:0] value_i, input logic [15:0] value_q);
    logic              up_i;
    logic              up_q;
    logic signed [8:0] whole_i;
    logic signed [8:0] whole_q;
    logic [7:0]        out_i;
    logic [7:0]        out_q;
    up_i = value_i[7] & ((|value_i[6:0]) | value_i[8]);
    up_q = value_q[7] & ((|value_q[6:0]) | value_q[8]);
    whole_i = 9'($signed(value_i[15:8])) + 9'(up_i);
    whole_q = 9'($signed(value_q[15:8])) + 9'(up_q);
    out_i = (whole_i > 9'sd127) ? 8'd127 : whole_i[7:0];
    out_q = (whole_q > 9'sd127) ? 8'd127 : whole_q[7:0];
    return {out_q, out_i};
  endfunction

  // Round half to even to 12 bits and saturate to +-2047
  function automatic logic [11:0] round_sum (input logic signed [25:0] value);
    logic               up;
    logic signed [18:0] whole;
    up = value[7] & ((|value[6:0]) | value[8]);
    whole = 19'($signed(value[25:8])) + 19'(up);
    if (whole > 19'sd2047) begin
      return 12'sd2047;
    end else if (whole < -19'sd2047) begin
      return -12'sd2047;
    end else begin
      return whole[11:0];
    end
  endfunction

  // Add the magnitudes of I and Q, |x| = (x ^ s) + s, with one carry-save step.
  // Both parts stay within +-2047, so the sum fits 12 bits.
  function automatic logic [11:0] magnitude (input logic signed [11:0] value_i, input logic signed [11:0] value_q);
    logic [11:0] flipped_i;
    logic [11:0] flipped_q;
    logic [11:0] signs;
    logic [11:0] part_sum;
    logic [11:0] part_carry;
    flipped_i = value_i ^ {12{value_i[11]}};
    flipped_q = value_q ^ {12{value_q[11]}};
    signs = {10'd0, value_i[11] & value_q[11], value_i[11] ^ value_q[11]};
    part_sum = flipped_i ^ flipped_q ^ signs;
    part_carry = {(flipped_i[10:0] & flipped_q[10:0]) | (flipped_i[10:0] & signs[10:0]) | (flipped_q[10:0] & signs[10:0]), 1'b0};
    return part_sum + part_carry;
  endfunction

  // Symbol control

  // Compare the owner when the channel context is loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_match <= 1'b0;
    end else if (ctx_load) begin
      owner_match <= owner_valid && owner == ctx_chan;
    end
  end

  // Latch the symbol and decide restore
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      starting <= 1'b0;
      ran_p1 <= 1'b0;
      continues <= 1'b0;
    end else begin
      starting <= sym_start && sym_acq;
      if (sym_start) begin
        running <= sym_acq;
        ran_p1 <= sym_acq;
        continues <= sym_sample_base == saved_end && !sym_restart;
      end else if (finishing) begin
        running <= 1'b0;
      end
    end
  end

  assign restore = owner_match && continues;

  // Save the owner and the end position.
  // sym_sample_base and n_in hold until the status word, so they are read here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid <= 1'b0;
      owner <= '0;
      saved_end <= '0;
    end else if (ctx_save && ran_p1) begin
      owner_valid <= 1'b1;
      owner <= ctx_chan;
      saved_end <= sym_sample_base + 23'(n_in);
    end
  end

  // Report a peak that no larger prefix output follows. In the first 482
  // samples after a report the peak is the falling side of the reported P1.
  assign above = peak_metric > cfg_p1_thresh[31:8];
  assign report = above && lead_within && (!reported || !peak_early);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      p1_done <= 1'b0;
      p1_found <= 1'b0;
    end else begin
      finishing <= last_update;
      if (sym_start) begin
        p1_done <= !sym_acq;
        p1_found <= 1'b0;
      end else if (finishing) begin
        p1_done <= 1'b1;
        p1_found <= report;
      end
    end
  end

  // Carry the report flag on with the sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reported <= 1'b0;
    end else if (starting && !restore) begin
      reported <= 1'b0;
    end else if (finishing) begin
      reported <= report;
    end
  end

  // Open the gate during reset so that the datapath control clears.
  zo_clock_gate u_gate (
    .clk         (clk),
    .enable      (running || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Input and 8-bit rounding

  // Count the address of the next sample
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (starting) begin
      position <= sym_sample_base[9:0];
    end else if (rs_fire) begin
      position <= position + 10'd1;
    end
  end

  // Carry each sample with its valid bit and address
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 14; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[1] <= rs_fire;
      for (int stage = 2; stage <= 14; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
    sample[1] <= round_to_8(rs_i, rs_q);
    for (int stage = 2; stage <= 7; stage++) begin
      sample[stage] <= sample[stage-1];
    end
    place[1] <= position;
    place[2] <= place[1];
    place[3] <= place[2];
    lane <= place[3][1:0];
  end

  // Lag lines: u_lag0 holds the samples for taps 482, 542 and 964, and
  // u_lag1 the tap 542 words again for tap 1,084.

  assign slot = place[1][1:0];
  assign word = place[1][9:2];

  // Stage the samples of one word in the write register
  always_ff @(posedge datapath_clk) begin
    for (int column = 0; column < 4; column++) begin
      if (valid[1] && slot == 2'(column)) begin
        lag0_wdata[16*column +: 16] <= sample[1];
      end
    end
  end

  // Issue one operation per sample in the slot of its address.
  // Tap 542 is read by the last sample that needs the old word, taps 482, 964
  // and 1,084 by the first that needs the new one, and the lane select of tap
  // 542 sits one stage earlier to match. The staging registers then change
  // between those two samples whatever the gaps.
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      lag0_enable <= 1'b0;
      lag0_write <= 1'b0;
      lag1_enable <= 1'b0;
      lag1_write <= 1'b0;
      read_slot[2] <= 2'd3;
      read_slot[3] <= 2'd3;
    end else begin
      lag0_enable <= valid[1];
      lag0_write <= valid[1] && slot == 2'd3;
      lag1_enable <= valid[1] && (slot == 2'd0 || slot == 2'd3);
      lag1_write <= valid[1] && slot == 2'd3;
      read_slot[2] <= valid[1] ? slot : 2'd3;
      read_slot[3] <= read_slot[2];
    end
    case (slot)
      2'd0: lag0_addr <= word + 8'd15;
      2'd1: lag0_addr <= word - 8'd135;
      2'd2: lag0_addr <= word - 8'd120;
      default: lag0_addr <= word;
    endcase
    lag1_addr <= slot[0] ? word - 8'd135 : word - 8'd15;
  end

  zo_sram_256x64 u_lag0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .clock_enable (lag0_enable),
    .enable       (lag0_enable),
    .write        (lag0_write),
    .addr         (lag0_addr),
    .wdata        (lag0_wdata),
    .rdata        (lag0_rdata)
  );

  // The tap 542 staging register is also the write register of u_lag1.
  zo_sram_256x64 u_lag1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .clock_enable (lag1_enable),
    .enable       (lag1_enable),
    .write        (lag1_write),
    .addr         (lag1_addr),
    .wdata        (tap542_stage),
    .rdata        (lag1_rdata)
  );

  // Capture each read word in the staging register of its tap
  always_ff @(posedge datapath_clk) begin
    if (read_slot[3] == 2'd0) begin
      tap964_stage <= lag0_rdata;
      tap1084_stage <= lag1_rdata;
    end
    if (read_slot[3] == 2'd1) begin
      tap542_stage <= lag0_rdata;
    end
    if (read_slot[3] == 2'd2) begin
      tap482_stage <= lag0_rdata;
    end
  end

  // Tap selection

  // Pick the lane of each tap
  always_ff @(posedge datapath_clk) begin
    tap542[4] <= tap542_stage[16*(2'(place[3][1:0] + 2'd2)) +: 16];
    tap542[5] <= tap542[4];
    tap542[6] <= tap542[5];
    tap482[5] <= tap482_stage[16*(2'(lane + 2'd2)) +: 16];
    tap482[6] <= tap482[5];
    tap964 <= tap964_stage[16*lane +: 16];
    tap1084 <= tap1084_stage[16*lane +: 16];
  end

  // Phase index of each shifted tap, conjugate legs by negation
  always_ff @(posedge datapath_clk) begin
    prefix_enter_index <= 10'(PREFIX_LAG) - place[3];
    prefix_leave_index <= 10'(2 * PREFIX_LAG) - place[3];
    postfix_enter_index <= place[3];
    postfix_leave_index <= place[3] - 10'(POSTFIX_LAG);
  end

  // Fill count and term masks

  // Count the samples of this stream up to 1,084 as they leave stage 6
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (starting && !restore) begin
      fill <= '0;
    end else if (valid[6] && fill != 11'(FILL_LIMIT)) begin
      fill <= fill + 11'd1;
    end
  end

  // Clear the unshifted leaving samples with their terms
  always_ff @(posedge datapath_clk) begin
    prefix_leave_sample <= fill >= 11'(2 * PREFIX_LAG) ? tap542[6] : '0;
    postfix_leave_sample <= fill >= 11'(2 * POSTFIX_LAG) ? tap482[6] : '0;
    aligned[7] <= fill >= 11'(ALIGN_DELAY);
    aligned[8] <= aligned[7];
    aligned[9] <= aligned[8];
    aligned[10] <= aligned[9];
  end

  // Frequency shift of the earlier legs

  zo_p1_shift u_shift542 (
    .clk       (datapath_clk),
    .index     (prefix_enter_index),
    .sample_i  (tap542[5][7:0]),
    .sample_q  (tap542[5][15:8]),
    .clear     (fill < 11'(PREFIX_LAG)),
    .shifted_i (shifted542_i),
    .shifted_q (shifted542_q)
  );

  zo_p1_shift u_shift1084 (
    .clk       (datapath_clk),
    .index     (prefix_leave_index),
    .sample_i  (tap1084[7:0]),
    .sample_q  (tap1084[15:8]),
    .clear     (fill < 11'(2 * PREFIX_LAG)),
    .shifted_i (shifted1084_i),
    .shifted_q (shifted1084_q)
  );

  zo_p1_shift u_shift482 (
    .clk       (datapath_clk),
    .index     (postfix_enter_index),
    .sample_i  (tap482[5][7:0]),
    .sample_q  (tap482[5][15:8]),
    .clear     (fill < 11'(POSTFIX_LAG)),
    .shifted_i (shifted482_i),
    .shifted_q (shifted482_q)
  );

  zo_p1_shift u_shift964 (
    .clk       (datapath_clk),
    .index     (postfix_leave_index),
    .sample_i  (tap964[7:0]),
    .sample_q  (tap964[15:8]),
    .clear     (fill < 11'(2 * POSTFIX_LAG)),
    .shifted_i (shifted964_i),
    .shifted_q (shifted964_q)
  );

  // Moving sums (loop B)

  zo_p1_conjugate_product u_prefix_operand (
    .clk             (datapath_clk),
    .enter_i         (sample[7][7:0]),
    .enter_q         (sample[7][15:8]),
    .enter_shifted_i (shifted542_i),
    .enter_shifted_q (shifted542_q),
    .leave_i         (prefix_leave_sample[7:0]),
    .leave_q         (prefix_leave_sample[15:8]),
    .leave_shifted_i (shifted1084_i),
    .leave_shifted_q (shifted1084_q),
    .operand_i       (prefix_operand_i),
    .operand_q       (prefix_operand_q)
  );

  zo_p1_conjugate_product u_postfix_operand (
    .clk             (datapath_clk),
    .enter_i         (sample[7][7:0]),
    .enter_q         (sample[7][15:8]),
    .enter_shifted_i (shifted482_i),
    .enter_shifted_q (shifted482_q),
    .leave_i         (postfix_leave_sample[7:0]),
    .leave_q         (postfix_leave_sample[15:8]),
    .leave_shifted_i (shifted964_i),
    .leave_shifted_q (shifted964_q),
    .operand_i       (postfix_operand_i),
    .operand_q       (postfix_operand_q)
  );

  // Keep the sums of the last P1 channel, or clear them for a new stream
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      prefix_sum_i <= '0;
      prefix_sum_q <= '0;
      postfix_sum_i <= '0;
      postfix_sum_q <= '0;
    end else if (starting && !restore) begin
      prefix_sum_i <= '0;
      prefix_sum_q <= '0;
      postfix_sum_i <= '0;
      postfix_sum_q <= '0;
    end else if (valid[9]) begin
      prefix_sum_i <= prefix_sum_i + 26'(prefix_operand_i);
      prefix_sum_q <= prefix_sum_q + 26'(prefix_operand_q);
      postfix_sum_i <= postfix_sum_i + 25'(postfix_operand_i);
      postfix_sum_q <= postfix_sum_q + 25'(postfix_operand_q);
    end
  end

  // Alignment delay of the prefix output

  // Count the addresses at the read and write stages
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      read_position <= '0;
      write_position <= '0;
    end else if (starting) begin
      read_position <= sym_sample_base[9:0];
      write_position <= sym_sample_base[9:0];
    end else begin
      if (valid[8]) begin
        read_position <= read_position + 10'd1;
      end
      if (valid[10]) begin
        write_position <= write_position + 10'd1;
      end
    end
  end

  // Round the outputs to 12 bits, the prefix into its lane of the write register
  always_ff @(posedge datapath_clk) begin
    for (int column = 0; column < 4; column++) begin
      if (valid[10] && write_position[1:0] == 2'(column)) begin
        align_wdata[24*column +: 24] <= {round_sum(prefix_sum_q), round_sum(prefix_sum_i)};
      end
    end
    prefix12_i <= round_sum(prefix_sum_i);
    prefix12_q <= round_sum(prefix_sum_q);
    postfix12_i <= round_sum(26'(postfix_sum_i));
    postfix12_q <= round_sum(26'(postfix_sum_q));
  end

  // Write the word from stage 10 as its last lane is loaded, and read the
  // delayed word from stage 8 for the next sample. The two samples are at most two apart and
  // both in slot 3, so the operations never meet.
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      align_enable <= 1'b0;
      align_write <= 1'b0;
      align_read[9] <= 1'b0;
      align_read[10] <= 1'b0;
    end else begin
      align_enable <= (valid[10] && write_position[1:0] == 2'd3) || (valid[8] && read_position[1:0] == 2'd3);
      align_write <= valid[10] && write_position[1:0] == 2'd3;
      align_read[9] <= valid[8] && read_position[1:0] == 2'd3;
      align_read[10] <= align_read[9];
    end
    if (valid[10] && write_position[1:0] == 2'd3) begin
      align_addr <= write_position[9:2];
    end else begin
      align_addr <= read_position[9:2] - 8'd240;
    end
    if (align_read[10]) begin
      delay_stage <= align_rdata[95:0];
    end
  end

  zo_sram_256x128 u_align (
    .clk          (clk),
    .test_enable  (scan_en),
    .clock_enable (align_enable),
    .enable       (align_enable),
    .write        (align_write),
    .addr         (align_addr),
    .wdata        ({32'd0, align_wdata}),
    .rdata        (align_rdata)
  );

  // Pick the delayed output, zero until the delay holds this stream
  assign delayed_word = delay_stage[24*write_position[1:0] +: 24];

  always_ff @(posedge datapath_clk) begin
    delayed_i <= aligned[10] ? delayed_word[11:0] : 12'sd0;
    delayed_q <= aligned[10] ? delayed_word[23:12] : 12'sd0;
  end

  // Prefix look-ahead: the undelayed prefix output leads the metric by 964
  // samples, so the last 964 outputs of the window are the prefix side of
  // the first 964 metric samples of the next one.

  // Mark the last 964 prefix outputs of the window
  always_ff @(posedge datapath_clk) begin
    if (starting) begin
      lead_start <= n_in - 16'(ALIGN_DELAY);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n || starting) begin
      lead_count <= '0;
    end else if (valid[11]) begin
      lead_count <= lead_count + 16'd1;
    end
    leading <= lead_count >= lead_start;
    prefix_level <= magnitude(prefix12_i, prefix12_q);
  end

  // Keep the largest of them
  always_ff @(posedge datapath_clk) begin
    if (!rst_n || starting) begin
      lead <= '0;
    end else if (valid[12] && leading && prefix_level > lead) begin
      lead <= prefix_level;
    end
  end

  // Carry the delayed prefix magnitude beside the metric
  always_ff @(posedge datapath_clk) begin
    delayed_level[12] <= magnitude(delayed_i, delayed_q);
    delayed_level[13] <= delayed_level[12];
    delayed_level[14] <= delayed_level[13];
  end

  // Combination and peak search

  zo_p1_combine u_combine (
    .clk       (datapath_clk),
    .prefix_i  (delayed_i),
    .prefix_q  (delayed_q),
    .postfix_i (postfix12_i),
    .postfix_q (postfix12_q),
    .metric    (metric),
    .corr_i    (corr_i),
    .corr_q    (corr_q)
  );

  // Hold the metric, because its adders and the peak compare do not fit one cycle
  always_ff @(posedge datapath_clk) begin
    metric_held <= metric;
    corr_held_i <= corr_i;
    corr_held_q <= corr_q;
  end

  // Keep the first largest metric of the symbol
  always_ff @(posedge datapath_clk) begin
    if (!rst_n || starting) begin
      index <= '0;
      peak_metric <= '0;
      p1_pos <= '0;
      p1_corr_i <= '0;
      p1_corr_q <= '0;
      last_update <= 1'b0;
      peak_early <= 1'b1;
      peak_level <= '0;
    end else begin
      last_update <= valid[14] && index == n_in - 16'd1;
      if (valid[14]) begin
        index <= index + 16'd1;
        if (metric_held > peak_metric) begin
          peak_metric <= metric_held;
          p1_pos <= index;
          p1_corr_i <= corr_held_i;
          p1_corr_q <= corr_held_q;
          peak_early <= index < 16'(POSTFIX_LAG);
          peak_level <= delayed_level[14];
        end
      end
    end
  end

  // Test lead <= peak level + peak level / 16 with one carry-save step,
  // after the last peak update
  assign margin_level = 14'(peak_level);
  assign margin_part = 14'(peak_level[11:LEAD_SHIFT]);
  assign margin_lead = ~14'(lead);
  assign margin_sum = margin_level ^ margin_part ^ margin_lead;
  assign margin_carry = {(margin_level[12:0] & margin_part[12:0]) | (margin_level[12:0] & margin_lead[12:0])
                         | (margin_part[12:0] & margin_lead[12:0]), 1'b1};
  assign margin_total = margin_sum + margin_carry;

  always_ff @(posedge datapath_clk) begin
    lead_within <= !margin_total[13];
  end

endmodule
