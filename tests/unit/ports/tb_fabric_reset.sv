// Fabric reset under a waiting core access

`timescale 1ns / 1ps

module tb_fabric_reset;

  typedef struct {
    logic [15:0] addr;
    logic        write;
    logic [31:0] wdata;
    bit          cut;
  } transfer_t;

  typedef struct {
    logic        resp;
    logic [31:0] rdata;
    longint      waits;
  } result_t;

  localparam logic [15:0] P1_THRESH = 16'h0110;
  localparam logic [15:0] GAINS = 16'h0114;
  localparam logic [15:0] SYMBOL_COUNT = 16'h011C;

  logic        hclk = 1'b0;
  logic        clk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hport_rst_n;
  logic        hrst_n;
  logic        rst_n = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        h_req;
  logic        h_write;
  logic [15:0] h_addr;
  logic [31:0] h_wdata;
  logic        h_ack;
  logic [31:0] h_rdata;
  logic        h_error;
  logic        h_core_in_reset;

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic        cp_req;
  logic        cp_write;
  logic [9:0]  cp_addr;
  logic [31:0] cp_wdata;
  logic        cfg_enable;
  logic [19:0] cfg_inter_base;
  logic [3:0]  cfg_shift1;
  logic [3:0]  cfg_shift2;
  logic [31:0] cfg_p1_thresh;
  logic [3:0]  cfg_gain_t;
  logic [3:0]  cfg_gain_f;
  logic [47:0] cfg_cp_base;
  logic [65:0] cfg_cp_count;

  int          errors = 0;
  longint      hcycle = 0;

  // Master and interconnect state
  transfer_t   todo [$];
  result_t     done [$];
  bit          address_active = 1'b0;
  bit          data_active = 1'b0;
  longint      data_start = 0;
  bit          hready_high_in_reset = 1'b0;
  bit          hold_outputs_in_reset = 1'b0;
  int          fall_delay = 0;
  int          low_cycles = 4;
  int          fall_edge = 0;
  longint      cut_waits = -1;

  // hclk 400 MHz and clk 1.125 GHz, asynchronous
  always #1.25 hclk = ~hclk;
  initial begin
    #0.137;
    forever #0.4445 clk = ~clk;
  end

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
  end

  zo_reset_sync u_fabric_reset (
    .clk        (hclk),
    .rst_in_n   (hresetn),
    .scan_mode  (1'b0),
    .port_rst_n (hport_rst_n),
    .core_rst_n (hrst_n)
  );

  // Interconnect: HREADY follows the slave, or is held high in reset
  assign ahb_hready = (hready_high_in_reset && !hresetn) ? 1'b1 : ahb_hreadyout;

  zo_ahb_regs u_ahb (
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .port_rst_n      (hport_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .h_req           (h_req),
    .h_write         (h_write),
    .h_addr          (h_addr),
    .h_wdata         (h_wdata),
    .h_ack           (h_ack),
    .h_rdata         (h_rdata),
    .h_error         (h_error),
    .h_core_in_reset (h_core_in_reset)
  );

  zo_cdc u_cdc (
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .h_req           (h_req),
    .h_write         (h_write),
    .h_addr          (h_addr),
    .h_wdata         (h_wdata),
    .h_ack           (h_ack),
    .h_rdata         (h_rdata),
    .h_error         (h_error),
    .h_core_in_reset (h_core_in_reset),
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  zo_core_regs u_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .busy           (1'b0),
    .rd_draining    (1'b0),
    .drop_count     (16'h0),
    .symbol_count   (32'h0000_0042),
    .p1_position    (32'h0),
    .cp_req         (cp_req),
    .cp_write       (cp_write),
    .cp_addr        (cp_addr),
    .cp_wdata       (cp_wdata),
    .cp_ack         (1'b0),
    .cp_rdata       (32'h0),
    .cfg_enable     (cfg_enable),
    .cfg_inter_base (cfg_inter_base),
    .cfg_shift1     (cfg_shift1),
    .cfg_shift2     (cfg_shift2),
    .cfg_p1_thresh  (cfg_p1_thresh),
    .cfg_gain_t     (cfg_gain_t),
    .cfg_gain_f     (cfg_gain_f),
    .cfg_cp_base    (cfg_cp_base),
    .cfg_cp_count   (cfg_cp_count)
  );

  // Master, reset with the fabric. In reset it drives IDLE, and either HWDATA
  // 0 or its last address and data phase unchanged.
  always @(negedge hresetn) begin
    address_active = 1'b0;
    data_active = 1'b0;
    todo.delete();
    ahb_htrans = 2'b00;
    if (!hold_outputs_in_reset) begin
      ahb_hwdata = '0;
    end
  end

  // Drop the fabric reset for low_cycles cycles
  task automatic fall();
    hresetn <= 1'b0;
    fork
      begin
        repeat (low_cycles) @(posedge hclk);
        hresetn <= 1'b1;
      end
    join_none
  endtask

  // Pipelined AHB-Lite master. The fabric reset falls fall_delay edges after
  // the edge that takes the cut transfer's address phase.
  always @(posedge hclk) begin
    if (fall_edge > 0) begin
      fall_edge--;
      if (fall_edge == 0) begin
        fall();
      end
    end

    if (hresetn && ahb_hready) begin
      if (data_active) begin
        result_t result;
        result.resp = ahb_hresp;
        result.rdata = ahb_hrdata;
        result.waits = hcycle - data_start - 1;
        done.push_back(result);
        data_active = 1'b0;
      end
      if (address_active) begin
        data_active = 1'b1;
        data_start = hcycle;
        ahb_hwdata <= todo[0].wdata;
        if (todo[0].cut) begin
          cut_waits = done.size() > 0 ? done[done.size() - 1].waits : -1;
          if (fall_delay == 0) begin
            fall();
          end else begin
            fall_edge = fall_delay;
          end
        end
        void'(todo.pop_front());
      end
      address_active = 1'b0;
      if (todo.size() > 0) begin
        address_active = 1'b1;
        ahb_hsel <= 1'b1;
        ahb_haddr <= todo[0].addr;
        ahb_hwrite <= todo[0].write;
        ahb_htrans <= 2'b10;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
    end
  end

  // Queue one transfer
  task automatic queue(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                       input bit cut = 1'b0);
    transfer_t transfer;
    transfer.addr = addr;
    transfer.write = write;
    transfer.wdata = wdata;
    transfer.cut = cut;
    todo.push_back(transfer);
  endtask

  // Wait for a number of results
  task automatic wait_results(input int count);
    int waited;
    waited = 0;
    while (done.size() < count && waited < 2000) begin
      @(posedge hclk);
      waited++;
    end
    if (done.size() < count) begin
      $display("tb_fabric_reset: ERROR transfer hangs");
      errors++;
      $finish;
    end
  endtask

  // Wait for the reset to fall and rise, then the slave's three edges
  task automatic wait_reset();
    int waited;
    waited = 0;
    while (hresetn && waited < 200) begin
      @(posedge hclk);
      waited++;
    end
    if (hresetn) begin
      $display("tb_fabric_reset: ERROR fabric reset never fell");
      errors++;
      $finish;
    end
    @(posedge hresetn);
    repeat (3) @(posedge hclk);
    done.delete();
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    queue(addr, 1'b1, data);
    wait_results(1);
    if (done[0].resp !== 1'b0) begin
      $display("tb_fabric_reset: ERROR write %h answered ERROR", addr);
      errors++;
    end
    done.delete();
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    queue(addr, 1'b0, '0);
    wait_results(1);
    if (done[0].resp !== 1'b0) begin
      $display("tb_fabric_reset: ERROR read %h answered ERROR", addr);
      errors++;
    end
    data = done[0].rdata;
    done.delete();
  endtask

  // Check GAINS against the values that accepted transfers allow
  task automatic check_gains(input string name, input logic [31:0] allowed [$]);
    logic [31:0] value;
    string list;
    read_register(GAINS, value);
    list = "";
    foreach (allowed[index]) begin
      list = {list, (index > 0) ? " or " : "", $sformatf("%h", allowed[index])};
    end
    if (!(value inside {allowed})) begin
      $display("tb_fabric_reset: ERROR %s: GAINS reads %h, expected %s", name, value, list);
      errors++;
    end else begin
      $display("tb_fabric_reset: %s: GAINS reads %h", name, value);
    end
  endtask

  // Write GAINS, then a pair of writes with the second one cut
  task automatic cut_write(input int delay);
    string name;
    fall_delay = delay;
    hready_high_in_reset = 1'b0;
    hold_outputs_in_reset = 1'b0;
    write_register(GAINS, 32'h0000_0F0F);
    queue(GAINS, 1'b1, 32'h0000_0305);
    queue(GAINS, 1'b1, 32'h0000_0A0C, 1'b1);
    wait_reset();
    name = $sformatf("cut write, reset %0d edges after its address phase", delay);
    if (delay == 0) begin
      $display("tb_fabric_reset: %s, first write took %0d wait states", name, cut_waits);
    end
    check_gains(name, '{32'h0000_0305, 32'h0000_0A0C});
  endtask

  // Read, then a read and a write, with the reset under the second read
  task automatic cut_read(input int delay);
    string name;
    fall_delay = delay;
    hready_high_in_reset = 1'b1;
    hold_outputs_in_reset = 1'b1;
    write_register(GAINS, 32'h0000_0F0F);
    queue(P1_THRESH, 1'b0, '0);
    queue(SYMBOL_COUNT, 1'b0, 32'h0000_0A0C, 1'b1);
    queue(GAINS, 1'b1, 32'h0000_0305);
    wait_reset();
    name = $sformatf("cut read, reset %0d edges after its address phase", delay);
    if (delay == 0) begin
      check_gains(name, '{32'h0000_0F0F});
    end else begin
      check_gains(name, '{32'h0000_0F0F, 32'h0000_0305});
    end
  endtask

  initial begin
    // Both resets
    $display("tb_fabric_reset: reset");
    repeat (3) @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    while (h_core_in_reset !== 1'b0) @(posedge hclk);
    repeat (4) @(posedge hclk);

    // Cases of the fault statement
    $display("tb_fabric_reset: write cut by the fabric reset");
    cut_write(0);
    $display("tb_fabric_reset: read cut by the fabric reset, HREADY high in reset");
    cut_read(0);

    // Same cases with the reset falling later
    $display("tb_fabric_reset: reset falling 1 to 10 edges later");
    for (int delay = 1; delay <= 10; delay++) begin
      cut_write(delay);
      cut_read(delay);
    end

    if (errors == 0) begin
      $display("tb_fabric_reset: PASS");
    end else begin
      $display("tb_fabric_reset: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
