// Symbol sequencer

module zo_seq
  import zo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  output logic        stat_valid,
  input  logic        stat_ready,
  output logic [63:0] stat_data,
  input  logic        cfg_enable,
  input  logic        rd_draining,
  output logic        busy,
  output logic        ctx_load,
  output logic        ctx_save,
  output logic [2:0]  ctx_chan,
  output logic [7:0]  ctx_adj,
  input  logic [16:0] ld_offset,
  output logic        sym_start,
  output logic [2:0]  sym_chan,
  output logic [2:0]  sym_size,
  output logic [13:0] sym_guard_len,
  output logic        sym_acq,
  output logic        sym_restart,
  output logic [3:0]  sym_tag,
  output logic [22:0] sym_sample_base,
  output logic [19:0] sym_carrier_addr,
  output logic        ms_start,
  output logic [22:0] ms_addr,
  output logic [15:0] ms_count,
  input  logic        rs_done,
  input  logic        g_done,
  input  logic        p1_done,
  input  logic        fft_done,
  input  logic        wr_idle,
  input  logic        pl_done,
  output logic        loops_start,
  input  logic        loops_done,
  input  logic        p1_found,
  input  logic [15:0] p1_pos,
  input  logic        st_tlock,
  input  logic        st_flock,
  input  logic        st_restored,
  input  logic [11:0] st_terr,
  input  logic [15:0] st_ferr,
  input  logic [11:0] st_drift,
  input  logic [7:0]  fft_sat_count,
  input  logic [3:0]  sym_drop_count,
  output logic [31:0] symbol_count,
  output logic [31:0] p1_position
);

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    CHECK,
    LOAD,
    OFFSET,
    START,
    RUN,
    LOOPS,
    SAVE,
    STATUS
  } state_t;

  state_t      state;
  logic        accept;
  logic        stat_taken;
  logic [2:0]  guard_code;
  logic [19:0] sample_addr;
  logic        desc_ok;

  assign accept   = desc_valid && desc_ready;
  assign ctx_chan = sym_chan;

  // descriptor intake
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= cfg_enable && !rd_draining && (state == IDLE) && !accept;
    end
  end

  // Reset the fields that steer other units, so that no control path sees an
  // unknown value before the first descriptor. Addresses are used only after
  // sym_start and carry no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_chan    <= '0;
      sym_size    <= '0;
      guard_code  <= '0;
      sym_acq     <= 1'b0;
      sym_restart <= 1'b0;
      ctx_adj     <= '0;
      sym_tag     <= '0;
    end else if (accept) begin
      sym_chan    <= desc_data[DESC_CHAN_LSB +: 3];
      sym_size    <= desc_data[DESC_SIZE_LSB +: 3];
      guard_code  <= desc_data[DESC_GUARD_LSB +: 3];
      sym_acq     <= desc_data[DESC_ACQ_BIT];
      sym_restart <= desc_data[DESC_RESTART_BIT];
      ctx_adj     <= desc_data[DESC_ADJ_LSB +: 8];
      sym_tag     <= desc_data[DESC_TAG_LSB +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      sample_addr      <= desc_data[DESC_SAMPLE_LSB +: 20];
      sym_carrier_addr <= desc_data[DESC_CARRIER_LSB +: 20];
    end
  end

  // guard length, Ng = N x fraction
  logic [8:0] guard_per_1k;

  always_comb begin
    case (guard_code)
      GUARD_1_128:  guard_per_1k = 9'd8;
      GUARD_1_32:   guard_per_1k = 9'd32;
      GUARD_1_16:   guard_per_1k = 9'd64;
      GUARD_19_256: guard_per_1k = 9'd76;
      GUARD_1_8:    guard_per_1k = 9'd128;
      GUARD_19_128: guard_per_1k = 9'd152;
      default:      guard_per_1k = 9'd256;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_guard_len <= '0;
      desc_ok       <= 1'b0;
    end else if (state == DECODE) begin
      sym_guard_len <= 14'(guard_per_1k) << sym_size;
      desc_ok       <= (sym_size <= 3'd5) && (guard_code != 3'd7) && !(sym_size == 3'd5 && guard_code == GUARD_1_4);
    end
  end

  // main stream length, Ng + N + 64
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ms_count <= '0;
    end else if (state == CHECK) begin
      ms_count <= (16'd1024 << sym_size) + 16'(sym_guard_len) + 16'd64;
    end
  end

  // sample base from the loaded offset
  logic [22:0] base_sum;

  assign base_sum = {sample_addr, 3'b000} + 23'($signed(ld_offset));

  always_ff @(posedge clk) begin
    if (state == OFFSET) begin
      sym_sample_base <= base_sum;
      ms_addr         <= base_sum - 23'd1;
    end
  end

  // unit completion, seen once per symbol
  logic rs_seen;
  logic g_seen;
  logic p1_seen;
  logic fft_seen;
  logic pl_seen;
  logic wr_seen;
  logic [1:0] fft_age;

  // Wait two cycles after fft_done before trusting wr_idle, because the last
  // carrier word is still on its way into the write port queue.
  always_ff @(posedge clk) begin
    if (state != RUN) begin
      rs_seen  <= 1'b0;
      g_seen   <= 1'b0;
      p1_seen  <= 1'b0;
      fft_seen <= 1'b0;
      pl_seen  <= 1'b0;
      wr_seen  <= 1'b0;
      fft_age  <= '0;
    end else begin
      rs_seen  <= rs_seen || rs_done;
      g_seen   <= g_seen || g_done;
      p1_seen  <= p1_seen || p1_done;
      fft_seen <= fft_seen || fft_done;
      pl_seen  <= pl_seen || pl_done;
      fft_age  <= {fft_age[0], fft_seen};
      wr_seen  <= wr_seen || (fft_age[1] && wr_idle);
    end
  end

  // phase control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      ctx_load    <= 1'b0;
      ctx_save    <= 1'b0;
      sym_start   <= 1'b0;
      ms_start    <= 1'b0;
      loops_start <= 1'b0;
    end else begin
      ctx_load    <= 1'b0;
      ctx_save    <= 1'b0;
      sym_start   <= 1'b0;
      ms_start    <= 1'b0;
      loops_start <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= CHECK;
        end
        CHECK: begin
          if (desc_ok) begin
            ctx_load <= 1'b1;
            state    <= LOAD;
          end else begin
            state <= STATUS;
          end
        end
        LOAD: begin
          state <= OFFSET;
        end
        OFFSET: begin
          sym_start <= 1'b1;
          ms_start  <= 1'b1;
          state     <= START;
        end
        START: begin
          state <= RUN;
        end
        RUN: begin
          if (rs_seen && g_seen && p1_seen && fft_seen && pl_seen && wr_seen) begin
            loops_start <= 1'b1;
            state       <= LOOPS;
          end
        end
        LOOPS: begin
          if (loops_done) begin
            ctx_save <= 1'b1;
            state    <= SAVE;
          end
        end
        SAVE: begin
          state <= STATUS;
        end
        default: begin
          if (stat_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // status word
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      stat_valid <= 1'b0;
    end else if ((state == CHECK && !desc_ok) || state == SAVE) begin
      stat_valid <= 1'b1;
    end else if (stat_ready) begin
      stat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_data <= '0;
    end else if (state == CHECK && !desc_ok) begin
      stat_data                          <= '0;
      stat_data[STAT_CHAN_LSB +: 3]      <= sym_chan;
      stat_data[STAT_TAG_LSB +: 4]       <= sym_tag;
      stat_data[STAT_ERROR_BIT]          <= 1'b1;
    end else if (state == SAVE) begin
      stat_data[STAT_CHAN_LSB +: 3]      <= sym_chan;
      stat_data[STAT_TAG_LSB +: 4]       <= sym_tag;
      stat_data[STAT_P1_BIT]             <= p1_found;
      stat_data[STAT_ERROR_BIT]          <= 1'b0;
      stat_data[STAT_TLOCK_BIT]          <= st_tlock;
      stat_data[STAT_FLOCK_BIT]          <= st_flock;
      stat_data[STAT_RESTORE_BIT]        <= st_restored;
      stat_data[STAT_TERR_LSB +: 12]     <= st_terr;
      stat_data[STAT_FERR_LSB +: 16]     <= st_ferr;
      stat_data[STAT_DRIFT_LSB +: 12]    <= st_drift;
      stat_data[STAT_SAT_LSB +: 8]       <= fft_sat_count;
      stat_data[STAT_DROP_LSB +: 4]      <= sym_drop_count;
    end
  end

  // P1 position of the last acquisition symbol that found one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_position <= '0;
    end else if (state == SAVE && p1_found) begin
      p1_position[17:0]  <= 18'($signed(ld_offset)) + 18'(p1_pos);
      p1_position[19:18] <= 2'b00;
      p1_position[22:20] <= sym_chan;
      p1_position[23]    <= 1'b0;
      p1_position[27:24] <= sym_tag;
      p1_position[30:28] <= 3'b000;
      p1_position[31]    <= 1'b1;
    end
  end

  // busy and symbol count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      stat_taken   <= 1'b0;
      symbol_count <= '0;
    end else begin
      stat_taken <= stat_valid && stat_ready;
      if (accept) begin
        busy <= 1'b1;
      end else if (stat_valid && stat_ready) begin
        busy <= 1'b0;
      end
      if (stat_taken) begin
        symbol_count <= symbol_count + 32'd1;
      end
    end
  end

endmodule
