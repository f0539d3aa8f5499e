// Loop filters and channel contexts

module zo_loops (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctx_load,
  input  logic        ctx_save,
  input  logic [2:0]  ctx_chan,
  input  logic [7:0]  ctx_adj,
  input  logic        sym_restart,
  input  logic        sym_acq,
  input  logic [2:0]  sym_size,
  input  logic [13:0] sym_guard_len,
  output logic [16:0] ld_offset,
  output logic [31:0] ld_freq,
  output logic [23:0] ld_delta,
  output logic [2:0]  ld_dsize,
  input  logic        loops_start,
  output logic        loops_done,
  input  logic [15:0] rs_adv,
  input  logic        g_valid,
  input  logic [11:0] g_err,
  input  logic        p1_found,
  input  logic [15:0] p1_corr_i,
  input  logic [15:0] p1_corr_q,
  input  logic        pl_valid,
  input  logic [27:0] pl_a_i,
  input  logic [27:0] pl_a_q,
  input  logic [27:0] pl_b_i,
  input  logic [27:0] pl_b_q,
  input  logic [3:0]  cfg_gain_t,
  input  logic [3:0]  cfg_gain_f,
  output logic        st_tlock,
  output logic        st_flock,
  output logic        st_restored,
  output logic [11:0] st_terr,
  output logic [15:0] st_ferr,
  output logic [11:0] st_drift
);

  typedef enum logic [3:0] {
    IDLE,
    OFFSET_LOW,
    OFFSET_HIGH,
    OPERAND,
    ANGLE,
    COMBINE_LOW,
    COMBINE_HIGH,
    DRIFT,
    ROUND,
    ADD_LOW,
    ADD_HIGH,
    FINISH
  } state_t;

  localparam logic [1:0] TERM_FREQ  = 2'd0;
  localparam logic [1:0] TERM_P1    = 2'd1;
  localparam logic [1:0] TERM_DELTA = 2'd2;

  state_t      state;
  logic [1:0]  job;
  logic [1:0]  term;
  logic        hold;
  logic        jump_new;
  logic [1:0]  pending_new;
  logic [1:0]  pending;
  logic [15:0] offset_new;
  logic [31:0] freq_new;
  logic [23:0] delta_new;
  logic [2:0]  dsize_new;

  // context bank valid bits
  logic [7:0]  entry_valid;
  logic        entry_jump   [8];
  logic [1:0]  entry_pending [8];
  logic [15:0] entry_offset [8];
  logic [31:0] entry_freq   [8];
  logic [23:0] entry_delta  [8];
  logic [2:0]  entry_dsize  [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (ctx_save) begin
      entry_valid[ctx_chan] <= 1'b1;
    end
  end

  // context bank fields, one gated entry per channel
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic        entry_clk;
    logic        jump_q;
    logic [1:0]  pending_q;
    logic [15:0] offset_q;
    logic [31:0] freq_q;
    logic [23:0] delta_q;
    logic [2:0]  dsize_q;

    zo_clock_gate u_gate (
      .clk         (clk),
      .enable      (ctx_save && (ctx_chan == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Fields carry no reset because a clear valid bit masks them at load.
    always_ff @(posedge entry_clk) begin
      jump_q    <= jump_new;
      pending_q <= pending_new;
      offset_q  <= offset_new;
      freq_q    <= freq_new;
      delta_q   <= delta_new;
      dsize_q   <= dsize_new;
    end

    assign entry_jump[k]    = jump_q;
    assign entry_pending[k] = pending_q;
    assign entry_offset[k]  = offset_q;
    assign entry_freq[k]    = freq_q;
    assign entry_delta[k]   = delta_q;
    assign entry_dsize[k]   = dsize_q;
  end

  // load shadow registers
  logic        load_clear;
  logic [16:0] load_offset;
  logic [16:0] adj_samples;

  // Keep the difference in 17 bits, because adj can move a saturated offset
  // past the 16-bit range for this one symbol.
  assign load_clear  = sym_restart || !entry_valid[ctx_chan];
  assign load_offset = load_clear ? 17'd0 : 17'($signed(entry_offset[ctx_chan]));
  assign adj_samples = {{6{ctx_adj[7]}}, ctx_adj, 3'b000};

  // Leave the pilot terms out after a window move and on acquisition
  // windows, where the pilot comparison is not usable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_offset   <= '0;
      ld_freq     <= '0;
      ld_delta    <= '0;
      ld_dsize    <= '0;
      hold        <= 1'b0;
      pending     <= '0;
      st_restored <= 1'b0;
    end else if (ctx_load) begin
      ld_offset   <= load_offset - adj_samples;
      ld_freq     <= load_clear ? 32'd0 : entry_freq[ctx_chan];
      ld_delta    <= load_clear ? 24'd0 : entry_delta[ctx_chan];
      ld_dsize    <= load_clear ? 3'd0 : entry_dsize[ctx_chan];
      hold        <= (!load_clear && entry_jump[ctx_chan]) || sym_acq;
      pending     <= load_clear ? 2'b00 : entry_pending[ctx_chan];
      st_restored <= !load_clear;
    end
  end

  // symbol results
  logic        pilot_valid;
  logic        p1_valid;
  logic [28:0] pilot_a_i;
  logic [28:0] pilot_a_q;
  logic [27:0] pilot_b_i;
  logic [27:0] pilot_b_q;
  logic [15:0] corr_i;
  logic [15:0] corr_q;
  logic [15:0] advance;
  logic [15:0] symbol_length;
  logic        late;
  logic        early;
  logic        apply;

  // Ignore the guard error of an acquisition window, so that the next window
  // starts where this one ended and the P1 sums carry on.
  assign late  = g_valid && !sym_acq && ($signed(g_err) > 12'sd2);
  assign early = g_valid && !sym_acq && ($signed(g_err) < -12'sd2);
  assign apply = (late && pending[0]) || (early && pending[1]);

  // capture at loops_start
  always_ff @(posedge clk) begin
    if (state == IDLE && loops_start) begin
      pilot_valid   <= pl_valid;
      p1_valid      <= p1_found;
      pilot_b_i     <= pl_b_i;
      pilot_b_q     <= pl_b_q;
      corr_i        <= p1_corr_i;
      corr_q        <= p1_corr_q;
      advance       <= rs_adv;
      // Ng is below N, so Ng + N is an OR of the two.
      symbol_length <= (16'd1024 << sym_size) | {2'b00, sym_guard_len};
      jump_new      <= apply;
      pending_new   <= apply ? 2'b00 : {early, late};
      // record the size whose pilots set D
      dsize_new     <= (pl_valid && !hold) ? sym_size : ld_dsize;
    end
  end

  // timing result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_terr  <= '0;
      st_tlock <= 1'b0;
    end else if (state == IDLE && loops_start) begin
      st_terr  <= g_valid ? g_err : 12'd0;
      st_tlock <= g_valid && ($signed(g_err) >= -12'sd2) && ($signed(g_err) <= 12'sd2);
    end
  end

  // Reduce the four offset terms to two with carry-save adders and ripple
  // the sum in two halves. The constant 1 completes the length negation.
  logic [17:0] offset_term;
  logic [17:0] advance_term;
  logic [17:0] length_term;
  logic [17:0] error_term;
  logic [17:0] first_sum;
  logic [17:0] first_carry;
  logic [17:0] second_sum;
  logic [17:0] second_carry;
  logic [9:0]  offset_low;
  logic [8:0]  offset_high;
  logic        offset_carry;

  assign offset_term  = 18'($signed(ld_offset));
  assign advance_term = 18'(advance);
  assign length_term  = ~18'(symbol_length);
  assign error_term   = jump_new ? 18'($signed(st_terr)) : 18'd0;
  assign first_sum    = offset_term ^ advance_term ^ length_term;
  assign first_carry  = {(offset_term[16:0] & advance_term[16:0])
                         | (offset_term[16:0] & length_term[16:0])
                         | (advance_term[16:0] & length_term[16:0]), 1'b1};
  assign second_sum   = first_sum ^ first_carry ^ error_term;
  assign second_carry = {(first_sum[16:0] & first_carry[16:0])
                         | (first_sum[16:0] & error_term[16:0])
                         | (first_carry[16:0] & error_term[16:0]), 1'b0};
  assign offset_low   = 10'(second_sum[8:0]) + 10'(second_carry[8:0]);
  assign offset_high  = second_sum[17:9] + second_carry[17:9] + 9'(offset_carry);

  // saturate the offset
  always_ff @(posedge clk) begin
    if (state == OFFSET_LOW) begin
      offset_new[8:0] <= offset_low[8:0];
      offset_carry    <= offset_low[9];
    end else if (state == OFFSET_HIGH) begin
      if (offset_high[8:6] == 3'b000 || offset_high[8:6] == 3'b111) begin
        offset_new[15:9] <= offset_high[6:0];
      end else begin
        offset_new <= offset_high[8] ? 16'h8000 : 16'h7FFF;
      end
    end
  end

  // CORDIC operands: A, B, A + B, P1 correlation
  logic [28:0] operand_x;
  logic [28:0] operand_y;

  always_comb begin
    case (job)
      2'd1: begin
        operand_x = 29'($signed(pilot_b_i));
        operand_y = 29'($signed(pilot_b_q));
      end
      2'd3: begin
        operand_x = 29'($signed(corr_i));
        operand_y = 29'($signed(corr_q));
      end
      default: begin
        operand_x = pilot_a_i;
        operand_y = pilot_a_q;
      end
    endcase
  end

  // angle of each operand
  logic        cordic_start;
  logic        cordic_done;
  logic [19:0] cordic_angle;

  zo_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .x_in  (operand_x),
    .y_in  (operand_y),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  // Between the angles of B and A + B, A becomes A + B and the angle of A
  // becomes z(B) - z(A), each added in two halves.
  logic [19:0] angle_a;
  logic [15:0] sum_i_low;
  logic [15:0] sum_q_low;
  logic [13:0] sum_i_high;
  logic [13:0] sum_q_high;
  logic [10:0] angle_low;
  logic [9:0]  angle_high;
  logic        sum_i_carry;
  logic        sum_q_carry;
  logic        angle_carry;

  assign sum_i_low  = 16'(pilot_a_i[14:0]) + 16'(pilot_b_i[14:0]);
  assign sum_q_low  = 16'(pilot_a_q[14:0]) + 16'(pilot_b_q[14:0]);
  assign sum_i_high = pilot_a_i[28:15] + 14'($signed(pilot_b_i[27:15])) + 14'(sum_i_carry);
  assign sum_q_high = pilot_a_q[28:15] + 14'($signed(pilot_b_q[27:15])) + 14'(sum_q_carry);
  assign angle_low  = 11'(cordic_angle[9:0]) + {1'b0, ~angle_a[9:0]} + 11'd1;
  assign angle_high = cordic_angle[19:10] + ~angle_a[19:10] + 10'(angle_carry);

  always_ff @(posedge clk) begin
    if (state == IDLE && loops_start) begin
      pilot_a_i <= 29'($signed(pl_a_i));
      pilot_a_q <= 29'($signed(pl_a_q));
    end else if (state == COMBINE_LOW) begin
      pilot_a_i[14:0] <= sum_i_low[14:0];
      pilot_a_q[14:0] <= sum_q_low[14:0];
      sum_i_carry     <= sum_i_low[15];
      sum_q_carry     <= sum_q_low[15];
    end else if (state == COMBINE_HIGH) begin
      pilot_a_i[28:15] <= sum_i_high;
      pilot_a_q[28:15] <= sum_q_high;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ANGLE && cordic_done && job == 2'd0) begin
      angle_a <= cordic_angle;
    end else if (state == COMBINE_LOW) begin
      angle_a[9:0] <= angle_low[9:0];
      angle_carry  <= angle_low[10];
    end else if (state == COMBINE_HIGH) begin
      angle_a[19:10] <= angle_high;
    end
  end

  // angle rounding
  logic [15:0] angle_turn16;
  logic [11:0] angle_turn12;
  logic [15:0] p1_angle;

  assign angle_turn16 = cordic_angle[19:4] + 16'(cordic_angle[3] && (cordic_angle[2:0] != 3'd0 || cordic_angle[4]));
  assign angle_turn12 = angle_a[19:8] + 12'(angle_a[7] && (angle_a[6:0] != 7'd0 || angle_a[8]));

  // collect angles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_ferr  <= '0;
      st_drift <= '0;
      st_flock <= 1'b0;
    end else if (state == DRIFT) begin
      st_drift <= pilot_valid ? angle_turn12 : 12'd0;
    end else if (state == ANGLE && cordic_done && job == 2'd2) begin
      st_ferr <= pilot_valid ? angle_turn16 : 16'd0;
    end else if (state == ROUND && term == TERM_FREQ) begin
      st_flock <= pilot_valid && ($signed(st_ferr) > -16'sd256) && ($signed(st_ferr) < 16'sd256);
    end
  end

  always_ff @(posedge clk) begin
    if (state == ANGLE && cordic_done && job == 2'd3) begin
      p1_angle <= angle_turn16;
    end
  end

  // Loop steps are rounded with the common factor 2^10 taken out of both
  // the value and the shift, so the shifter is 22 bits wide.
  logic [21:0] round_value;
  logic [4:0]  round_shift;
  logic [22:0] round_wide;
  logic [21:0] round_low_mask;
  logic [21:0] round_floor;
  logic        round_up;
  logic [21:0] step_floor;
  logic        step_up;

  always_comb begin
    case (term)
      TERM_FREQ: begin
        round_value = hold ? 22'd0 : {st_ferr, 6'd0};
        round_shift = {2'b00, sym_size} + {1'b0, cfg_gain_f};
      end
      TERM_P1: begin
        round_value = p1_valid ? {p1_angle, 6'd0} : 22'd0;
        round_shift = {1'b0, cfg_gain_f};
      end
      default: begin
        round_value = hold ? 22'd0 : {{7{st_drift[11]}}, st_drift, 3'd0};
        round_shift = {2'b00, sym_size} + {1'b0, cfg_gain_t};
      end
    endcase
  end

  assign round_wide     = 23'($signed({round_value, 1'b0}) >>> round_shift);
  assign round_floor    = round_wide[22:1];
  assign round_low_mask = ~(22'h3F_FFFF << (round_shift - 5'd1));
  assign round_up       = round_wide[0] && ((round_value & round_low_mask) != 22'd0 || round_wide[1]);

  always_ff @(posedge clk) begin
    if (state == ROUND) begin
      step_floor <= round_floor;
      step_up    <= round_up;
    end
  end

  // Accumulate the frequency word in two halves, starting from ld_freq
  // copied at loops_start.
  logic [31:0] freq_addend;
  logic [16:0] freq_low;
  logic [15:0] freq_high;
  logic        freq_carry;

  assign freq_addend = 32'($signed(step_floor));
  assign freq_low    = 17'(freq_new[15:0]) + 17'(freq_addend[15:0]) + 17'(step_up);
  assign freq_high   = freq_new[31:16] + freq_addend[31:16] + 16'(freq_carry);

  always_ff @(posedge clk) begin
    if (state == IDLE && loops_start) begin
      freq_new <= ld_freq;
    end else if (state == ADD_LOW && term != TERM_DELTA) begin
      freq_new[15:0] <= freq_low[15:0];
      freq_carry     <= freq_low[16];
    end else if (state == ADD_HIGH && term != TERM_DELTA) begin
      freq_new[31:16] <= freq_high;
    end
  end

  // add the delta step in two halves and saturate
  logic [12:0] delta_low;
  logic [12:0] delta_high;
  logic        delta_carry;

  assign delta_low  = 13'(ld_delta[11:0]) + 13'(step_floor[11:0]) + 13'(step_up);
  assign delta_high = 13'($signed(ld_delta[23:12])) + 13'($signed(step_floor[21:12])) + 13'(delta_carry);

  always_ff @(posedge clk) begin
    if (state == ADD_LOW && term == TERM_DELTA) begin
      delta_new[11:0] <= delta_low[11:0];
      delta_carry     <= delta_low[12];
    end else if (state == ADD_HIGH && term == TERM_DELTA) begin
      if (delta_high[12] == delta_high[11]) begin
        delta_new[23:12] <= delta_high[11:0];
      end else begin
        delta_new <= delta_high[12] ? 24'h80_0000 : 24'h7F_FFFF;
      end
    end
  end

  // sequence the update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      job          <= '0;
      term         <= '0;
      cordic_start <= 1'b0;
      loops_done   <= 1'b0;
    end else begin
      cordic_start <= 1'b0;
      loops_done   <= 1'b0;
      case (state)
        IDLE: begin
          if (loops_start) begin
            job   <= '0;
            term  <= TERM_FREQ;
            state <= OFFSET_LOW;
          end
        end
        OFFSET_LOW: begin
          state <= OFFSET_HIGH;
        end
        OFFSET_HIGH: begin
          state <= OPERAND;
        end
        OPERAND: begin
          cordic_start <= 1'b1;
          state        <= ANGLE;
        end
        ANGLE: begin
          if (cordic_done) begin
            job <= job + 2'd1;
            if (job == 2'd1) begin
              state <= COMBINE_LOW;
            end else if (job == 2'd3) begin
              state <= ROUND;
            end else begin
              state <= OPERAND;
            end
          end
        end
        COMBINE_LOW: begin
          state <= COMBINE_HIGH;
        end
        COMBINE_HIGH: begin
          state <= DRIFT;
        end
        DRIFT: begin
          state <= OPERAND;
        end
        ROUND: begin
          state <= ADD_LOW;
        end
        ADD_LOW: begin
          state <= ADD_HIGH;
        end
        ADD_HIGH: begin
          term <= term + 2'd1;
          if (term == TERM_DELTA) begin
            state <= FINISH;
          end else begin
            state <= ROUND;
          end
        end
        default: begin
          loops_done <= 1'b1;
          state      <= IDLE;
        end
      endcase
    end
  end

endmodule
