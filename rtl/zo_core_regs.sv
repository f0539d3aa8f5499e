// Core registers

module zo_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic        busy,
  input  logic        rd_draining,
  input  logic [15:0] drop_count,
  input  logic [31:0] symbol_count,
  input  logic [31:0] p1_position,
  output logic        cp_req,
  output logic        cp_write,
  output logic [9:0]  cp_addr,
  output logic [31:0] cp_wdata,
  input  logic        cp_ack,
  input  logic [31:0] cp_rdata,
  output logic        cfg_enable,
  output logic [19:0] cfg_inter_base,
  output logic [3:0]  cfg_shift1,
  output logic [3:0]  cfg_shift2,
  output logic [31:0] cfg_p1_thresh,
  output logic [3:0]  cfg_gain_t,
  output logic [3:0]  cfg_gain_f,
  output logic [47:0] cfg_cp_base,
  output logic [65:0] cfg_cp_count
);

  logic [19:0] inter_base;
  logic [3:0]  shift1;
  logic [3:0]  shift2;
  logic [31:0] p1_thresh;
  logic [3:0]  gain_t;
  logic [3:0]  gain_f;
  logic [47:0] cp_base;
  logic [65:0] cp_count;

  logic        window;
  logic        register_page;
  logic [4:0]  index;
  logic        table_entry;
  logic [2:0]  table_index;
  logic        mapped;
  logic        store;
  logic [31:0] read_value;
  logic        cp_wait;

  // Decode the byte address
  assign window = (reg_addr[15:12] == 4'h1);
  assign register_page = (reg_addr[15:8] == 8'h01) & (reg_addr[1:0] == 2'b00);
  assign index = reg_addr[6:2];
  assign table_entry = register_page & reg_addr[6] & (reg_addr[5:2] <= 4'd5) & ~reg_addr[7];
  assign table_index = reg_addr[4:2];
  assign mapped = table_entry | (register_page & ~reg_addr[7] & ~reg_addr[6] & (~reg_addr[5] | reg_addr[4:2] == 3'd0));
  assign store = reg_req & reg_write & mapped;

  // Write the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      inter_base <= '0;
      shift1 <= '0;
      shift2 <= '0;
      p1_thresh <= '0;
      gain_t <= '0;
      gain_f <= '0;
      cp_base <= '0;
      cp_count <= '0;
    end else if (store) begin
      if (table_entry) begin
        // Decode the entry with constant selects. Yosys writes a variable
        // part-select as a negative-base select, which Verilator reads as zero.
        for (int entry = 0; entry < 6; entry++) begin
          if (table_index == entry) begin
            cp_base[8*entry +: 8] <= reg_wdata[7:0];
            cp_count[11*entry +: 11] <= reg_wdata[26:16];
          end
        end
      end else begin
        case (index)
          5'd0: begin
            cfg_enable <= reg_wdata[0];
          end
          5'd2: begin
            inter_base <= reg_wdata[19:0];
          end
          5'd3: begin
            shift1 <= reg_wdata[3:0];
            shift2 <= reg_wdata[11:8];
          end
          5'd4: begin
            p1_thresh <= reg_wdata;
          end
          5'd5: begin
            gain_t <= reg_wdata[3:0];
            gain_f <= reg_wdata[11:8];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Apply the configuration only between symbols
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_inter_base <= '0;
      cfg_shift1 <= '0;
      cfg_shift2 <= '0;
      cfg_p1_thresh <= '0;
      cfg_gain_t <= '0;
      cfg_gain_f <= '0;
      cfg_cp_base <= '0;
      cfg_cp_count <= '0;
    end else if (!busy) begin
      cfg_inter_base <= inter_base;
      cfg_shift1 <= shift1;
      cfg_shift2 <= shift2;
      cfg_p1_thresh <= p1_thresh;
      cfg_gain_t <= gain_t;
      cfg_gain_f <= gain_f;
      cfg_cp_base <= cp_base;
      cfg_cp_count <= cp_count;
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    if (table_entry) begin
      read_value[7:0] = cp_base[8*table_index +: 8];
      read_value[26:16] = cp_count[11*table_index +: 11];
    end else begin
      case (index)
        5'd0: begin
          read_value[0] = cfg_enable;
        end
        5'd1: begin
          read_value[1:0] = {rd_draining, busy};
        end
        5'd2: begin
          read_value[19:0] = inter_base;
        end
        5'd3: begin
          read_value[3:0] = shift1;
          read_value[11:8] = shift2;
        end
        5'd4: begin
          read_value = p1_thresh;
        end
        5'd5: begin
          read_value[3:0] = gain_t;
          read_value[11:8] = gain_f;
        end
        5'd6: begin
          read_value[15:0] = drop_count;
        end
        5'd7: begin
          read_value = symbol_count;
        end
        5'd8: begin
          read_value = p1_position;
        end
        default: begin
        end
      endcase
    end
  end

  // Forward window accesses to the CP memory while the engine is stopped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cp_req <= 1'b0;
      cp_wait <= 1'b0;
    end else begin
      cp_req <= reg_req & window & ~cfg_enable & ~busy;
      if (reg_req && window && !cfg_enable && !busy) begin
        cp_wait <= 1'b1;
      end else if (cp_ack) begin
        cp_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req && window) begin
      cp_write <= reg_write;
      cp_addr <= reg_addr[11:2];
      cp_wdata <= reg_wdata;
    end
  end

  // Answer registers at once and the window when the CP memory answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= (reg_req & ~(window & ~cfg_enable & ~busy)) | (cp_wait & cp_ack);
      reg_error <= reg_req & (window ? (cfg_enable | busy) : ~mapped);
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      reg_rdata <= read_value;
    end else if (cp_wait && cp_ack) begin
      reg_rdata <= cp_rdata;
    end
  end

endmodule
