// Register path unit testbench: AHB slave, crossing and core registers

`timescale 1ns / 1ps

module tb_regs;

  typedef struct {
    logic [15:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [1:0]  trans;
  } transfer_t;

  typedef struct {
    logic        resp;
    logic [31:0] rdata;
    longint      cycles;
  } result_t;

  localparam logic OKAY = 1'b0;
  localparam logic ERROR = 1'b1;

  logic        hclk = 1'b0;
  logic        clk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hrst_n;
  logic        hport_rst_n;
  logic        rst_n = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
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

  logic        busy = 1'b0;
  logic        rd_draining = 1'b0;
  logic [15:0] drop_count = 16'h1234;
  logic [31:0] symbol_count = 32'hCAFE_0042;
  logic        cp_req;
  logic        cp_write;
  logic [9:0]  cp_addr;
  logic [31:0] cp_wdata;
  logic        cp_ack = 1'b0;
  logic [31:0] cp_rdata = '0;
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
  int          cp_delay = 2;
  int          cp_accesses = 0;
  int          cp_writes [1024];
  logic [31:0] cp_memory [1024];
  int          reg_requests = 0;
  realtime     released_time = 0;
  realtime     cleared_time = 0;

  // Master state
  transfer_t   todo [$];
  result_t     done [$];
  bit          address_active = 1'b0;
  bit          data_active = 1'b0;
  longint      data_start = 0;
  int          idle_percent = 0;

  // hclk 400 MHz and clk 1.125 GHz, asynchronous
  always #1.25 hclk = ~hclk;
  initial begin
    #0.137;
    forever #0.4445 clk = ~clk;
  end

  zo_reset_sync u_fabric_reset (
    .clk        (hclk),
    .rst_in_n   (hresetn),
    .scan_mode  (1'b0),
    .port_rst_n (hport_rst_n),
    .core_rst_n (hrst_n)
  );

  zo_ahb_regs u_ahb (
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .port_rst_n      (hport_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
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
    .busy           (busy),
    .rd_draining    (rd_draining),
    .drop_count     (drop_count),
    .symbol_count   (symbol_count),
    .p1_position    (32'h0),
    .cp_req         (cp_req),
    .cp_write       (cp_write),
    .cp_addr        (cp_addr),
    .cp_wdata       (cp_wdata),
    .cp_ack         (cp_ack),
    .cp_rdata       (cp_rdata),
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

  // CP memory stand-in on clk, answering after cp_delay cycles
  initial begin
    foreach (cp_memory[word]) begin
      cp_memory[word] = 32'h0C00_0000 + word;
      cp_writes[word] = 0;
    end
  end

  always @(posedge clk) begin
    static int countdown = -1;
    cp_ack <= 1'b0;
    if (!rst_n) begin
      countdown = -1;
    end else if (cp_req) begin
      cp_accesses++;
      if (countdown >= 0) begin
        $display("tb_regs: ERROR CP request while one is pending");
        errors++;
      end
      if (cp_write) begin
        cp_memory[cp_addr] = cp_wdata;
        cp_writes[cp_addr]++;
      end
      countdown = cp_delay;
    end else if (countdown == 0) begin
      cp_ack <= 1'b1;
      cp_rdata <= cp_memory[cp_addr];
      countdown = -1;
    end else if (countdown > 0) begin
      countdown--;
    end
  end

  // Count core requests and check that each is a single pulse
  always @(posedge clk) begin
    if (rst_n && reg_req) begin
      reg_requests++;
    end
  end

  // AHB protocol checks: an error takes two cycles, the second one ready
  always @(posedge hclk) begin
    static logic first_error = 1'b0;
    hcycle <= hcycle + 1;
    if (first_error && hport_rst_n && !(ahb_hresp && ahb_hreadyout)) begin
      $display("tb_regs: ERROR error response not completed in its second cycle");
      errors++;
    end
    first_error = hport_rst_n & ahb_hresp & ~ahb_hreadyout;
  end

  // Time the core reset as seen on hclk
  always @(posedge rst_n) begin
    released_time = $realtime;
  end

  always @(negedge h_core_in_reset) begin
    cleared_time = $realtime;
  end

  // Pipelined AHB-Lite master, out of reset with the slave's port flops
  always @(posedge hclk) begin
    if (!hport_rst_n) begin
      address_active = 1'b0;
      data_active = 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hsel <= 1'b0;
    end else if (ahb_hreadyout) begin
      if (data_active) begin
        result_t result;
        result.resp = ahb_hresp;
        result.rdata = ahb_hrdata;
        result.cycles = hcycle - data_start;
        done.push_back(result);
        data_active = 1'b0;
      end
      if (address_active && ahb_htrans[1]) begin
        data_active = 1'b1;
        data_start = hcycle;
        ahb_hwdata <= todo[0].wdata;
        void'(todo.pop_front());
      end else if (address_active) begin
        void'(todo.pop_front());
      end
      address_active = 1'b0;
      if (todo.size() > 0 && $urandom_range(99) >= idle_percent) begin
        address_active = 1'b1;
        ahb_hsel <= 1'b1;
        ahb_haddr <= todo[0].addr;
        ahb_hwrite <= todo[0].write;
        ahb_hsize <= todo[0].size;
        ahb_htrans <= todo[0].trans;
      end else begin
        ahb_hsel <= $urandom_range(1);
        ahb_htrans <= 2'b00;
        ahb_haddr <= 16'($urandom);
      end
    end
  end

  // Queue one transfer
  task automatic queue(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                       input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10);
    transfer_t transfer;
    transfer.addr = addr;
    transfer.write = write;
    transfer.wdata = wdata;
    transfer.size = size;
    transfer.trans = trans;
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
      $display("tb_regs: ERROR transfer hangs");
      errors++;
      $finish;
    end
  endtask

  task automatic check_result(input string name, input logic resp, input logic check_data,
                              input logic [31:0] data);
    result_t result;
    wait_results(1);
    result = done.pop_front();
    if (result.resp !== resp || (check_data && resp == OKAY && result.rdata !== data)) begin
      $display("tb_regs: ERROR %s: resp %0d data %h, expected resp %0d data %h", name,
               result.resp, result.rdata, resp, data);
      errors++;
    end
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data,
                                input logic resp = OKAY);
    queue(addr, 1'b1, data);
    check_result($sformatf("write %h", addr), resp, 1'b0, '0);
  endtask

  task automatic read_register(input logic [15:0] addr, input logic [31:0] data,
                               input logic resp = OKAY);
    queue(addr, 1'b0, '0);
    check_result($sformatf("read %h", addr), resp, 1'b1, data);
  endtask

  // Drop hresetn until the port flops have been in reset for a number of cycles
  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (3) @(posedge hclk);
    todo.delete();
    repeat (cycles - 3) @(posedge hclk);
    done.delete();
    hresetn <= 1'b1;
  endtask

  // Wait until the slave has left reset
  task automatic fabric_release();
    while (hrst_n !== 1'b1) @(posedge hclk);
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // Register table: address, writable mask, value read back
  task automatic check_registers();
    logic [15:0] addresses [6] = '{16'h0108, 16'h010C, 16'h0110, 16'h0114, 16'h0140, 16'h0154};
    logic [31:0] masks [6] = '{32'h000F_FFFF, 32'h0000_0F0F, 32'hFFFF_FFFF, 32'h0000_0F0F,
                               32'h07FF_00FF, 32'h07FF_00FF};
    for (int index = 0; index < 6; index++) begin
      logic [31:0] value;
      value = $urandom;
      write_register(addresses[index], value);
      read_register(addresses[index], value & masks[index]);
    end
    for (int entry = 0; entry < 6; entry++) begin
      write_register(16'h0140 + 16'(4 * entry), 32'h0100_0010 * (entry + 1) + 32'h0300_0003);
    end
    for (int entry = 0; entry < 6; entry++) begin
      read_register(16'h0140 + 16'(4 * entry),
                    (32'h0100_0010 * (entry + 1) + 32'h0300_0003) & 32'h07FF_00FF);
    end
    repeat (4) @(posedge clk);
    for (int entry = 0; entry < 6; entry++) begin
      logic [31:0] value;
      value = (32'h0100_0010 * (entry + 1) + 32'h0300_0003);
      if (cfg_cp_base[8*entry +: 8] !== value[7:0] || cfg_cp_count[11*entry +: 11] !== value[26:16]) begin
        $display("tb_regs: ERROR CP table %0d not on the configuration outputs", entry);
        errors++;
      end
    end
  endtask

  initial begin
    int accesses_before;
    int requests_before;
    logic [31:0] value;
    longint start;

    // Both resets
    $display("tb_regs: reset");
    repeat (3) @(posedge hclk);
    hresetn <= 1'b1;
    fabric_release();
    @(posedge clk);
    rst_n <= 1'b1;
    while (h_core_in_reset !== 1'b0) @(posedge hclk);
    repeat (4) @(posedge hclk);

    // hclk registers with zero wait states
    $display("tb_regs: ID and HSTATUS");
    queue(16'h0000, 1'b0, '0);
    queue(16'h0004, 1'b0, '0);
    wait_results(2);
    if (done[0].rdata !== 32'h5A4F_4645 || done[0].cycles != 1 || done[1].rdata !== 32'h0
        || done[1].cycles != 1 || done[0].resp != OKAY || done[1].resp != OKAY) begin
      $display("tb_regs: ERROR ID or HSTATUS: %h in %0d, %h in %0d", done[0].rdata,
               done[0].cycles, done[1].rdata, done[1].cycles);
      errors++;
    end
    done.delete();

    // Core registers after reset
    $display("tb_regs: core registers");
    read_register(16'h0100, 32'h0);
    read_register(16'h0108, 32'h0);
    read_register(16'h0118, 32'h0000_1234);
    read_register(16'h011C, 32'hCAFE_0042);
    busy <= 1'b1;
    rd_draining <= 1'b1;
    repeat (4) @(posedge clk);
    read_register(16'h0104, 32'h3);
    busy <= 1'b0;
    rd_draining <= 1'b0;
    repeat (4) @(posedge clk);
    read_register(16'h0104, 32'h0);
    check_registers();
    write_register(16'h0118, 32'hFFFF_FFFF);
    read_register(16'h0118, 32'h0000_1234);

    // Held configuration while a symbol is in flight
    $display("tb_regs: configuration held while busy");
    write_register(16'h0108, 32'h0001_1111);
    busy <= 1'b1;
    repeat (4) @(posedge clk);
    write_register(16'h0108, 32'h0002_2222);
    write_register(16'h0114, 32'h0000_0305);
    read_register(16'h0108, 32'h0002_2222);
    if (cfg_inter_base !== 20'h1_1111 || cfg_gain_t === 4'h5) begin
      $display("tb_regs: ERROR configuration changed while busy");
      errors++;
    end
    busy <= 1'b0;
    repeat (3) @(posedge clk);
    if (cfg_inter_base !== 20'h2_2222 || cfg_gain_t !== 4'h5 || cfg_gain_f !== 4'h3) begin
      $display("tb_regs: ERROR held configuration not applied when busy fell");
      errors++;
    end

    // Errors
    $display("tb_regs: size, alignment and unmapped errors");
    queue(16'h0000, 1'b0, '0, 3'd1);
    queue(16'h0100, 1'b1, 32'h1, 3'd0);
    queue(16'h0102, 1'b0, '0);
    queue(16'h0008, 1'b0, '0);
    queue(16'h0200, 1'b1, 32'h1);
    queue(16'h2000, 1'b0, '0);
    queue(16'h0124, 1'b0, '0);
    queue(16'h0158, 1'b1, 32'h1);
    queue(16'h0004, 1'b0, '0);
    wait_results(9);
    for (int index = 0; index < 8; index++) begin
      if (done[index].resp !== ERROR) begin
        $display("tb_regs: ERROR transfer %0d of the error list answered OKAY", index);
        errors++;
      end
    end
    if (done[8].resp !== OKAY || done[8].rdata !== 32'h0) begin
      $display("tb_regs: ERROR HSTATUS after the errors");
      errors++;
    end
    done.delete();
    read_register(16'h0100, 32'h0);

    // IDLE and BUSY transfers
    $display("tb_regs: IDLE and BUSY transfers");
    queue(16'h0100, 1'b1, 32'h1, 3'd2, 2'b00);
    queue(16'h0100, 1'b1, 32'h1, 3'd2, 2'b01);
    repeat (10) @(posedge hclk);
    read_register(16'h0100, 32'h0);

    // CP window
    $display("tb_regs: CP window");
    accesses_before = cp_accesses;
    for (int word = 0; word < 16; word++) begin
      write_register(16'h1000 + 16'(word * 68), 32'hA000_0000 + word);
    end
    for (int word = 0; word < 16; word++) begin
      read_register(16'h1000 + 16'(word * 68), 32'hA000_0000 + word);
    end
    read_register(16'h1FFC, 32'h0C00_03FF);
    if (cp_accesses - accesses_before != 33) begin
      $display("tb_regs: ERROR %0d CP accesses, expected 33", cp_accesses - accesses_before);
      errors++;
    end
    write_register(16'h0100, 32'h1);
    accesses_before = cp_accesses;
    write_register(16'h1010, 32'h5555_5555, ERROR);
    read_register(16'h1010, 32'h0, ERROR);
    write_register(16'h0100, 32'h0);
    busy <= 1'b1;
    repeat (4) @(posedge clk);
    write_register(16'h1010, 32'h6666_6666, ERROR);
    busy <= 1'b0;
    repeat (4) @(posedge clk);
    if (cp_accesses != accesses_before) begin
      $display("tb_regs: ERROR CP memory accessed while enabled or busy");
      errors++;
    end
    read_register(16'h1010, 32'h0C00_0004);

    // Back-to-back transfers with random gaps
    $display("tb_regs: back-to-back transfers");
    idle_percent = 30;
    for (int run = 0; run < 40; run++) begin
      value = $urandom;
      queue(16'h0110, 1'b1, value);
      queue(16'h0000, 1'b0, '0);
      queue(16'h0003, 1'b0, '0);
      queue(16'h0110, 1'b0, '0);
      queue(16'h0004, 1'b0, '0);
      check_result("pipelined write", OKAY, 1'b0, '0);
      check_result("pipelined ID", OKAY, 1'b1, 32'h5A4F_4645);
      check_result("pipelined unaligned", ERROR, 1'b0, '0);
      check_result("pipelined read", OKAY, 1'b1, value);
      check_result("pipelined HSTATUS", OKAY, 1'b1, 32'h0);
    end
    idle_percent = 0;

    // Fabric reset in the middle of a core access, at every offset
    $display("tb_regs: fabric reset during core accesses");
    cp_delay = 6;
    for (int offset = 0; offset < 14; offset++) begin
      int writes_before;
      writes_before = cp_writes[20];
      requests_before = reg_requests;
      queue(16'h1050, 1'b1, 32'hB000_0000 + offset);
      repeat (offset) @(posedge hclk);
      fabric_reset(4);
      // First cycle after the reset: read back at once
      queue(16'h1050, 1'b0, '0);
      fabric_release();
      wait_results(1);
      value = done[0].rdata;
      if (done[0].resp !== OKAY) begin
        $display("tb_regs: ERROR access after fabric reset answered ERROR");
        errors++;
      end
      done.delete();
      if (cp_writes[20] - writes_before > 1 || reg_requests - requests_before > 2) begin
        $display("tb_regs: ERROR request applied twice");
        errors++;
      end
      if (cp_writes[20] - writes_before == 1 && value !== 32'hB000_0000 + offset) begin
        $display("tb_regs: ERROR write applied but not read back");
        errors++;
      end
      if (cp_writes[20] - writes_before == 0 && value === 32'hB000_0000 + offset) begin
        $display("tb_regs: ERROR read back a write that was never applied");
        errors++;
      end
      $display("tb_regs: reset after %0d cycles: write %s", offset,
               (cp_writes[20] - writes_before == 1) ? "applied" : "dropped");
    end
    cp_delay = 2;

    // Core reset in the middle of a core access, at every offset
    $display("tb_regs: core reset during core accesses");
    cp_delay = 12;
    for (int offset = 0; offset < 12; offset++) begin
      write_register(16'h0110, 32'h1357_9BDF);
      queue(16'h1060, 1'b0, '0);
      repeat (offset) @(posedge hclk);
      core_reset(5);
      wait_results(1);
      if (done[0].resp === OKAY && done[0].rdata !== 32'h0C00_0018) begin
        $display("tb_regs: ERROR access across a core reset answered OKAY with wrong data");
        errors++;
      end
      $display("tb_regs: core reset after %0d cycles: access answered %s", offset,
               done[0].resp ? "ERROR" : "OKAY");
      done.delete();
      // Access in the first cycle after the reset: an error until HSTATUS reads 0
      queue(16'h0110, 1'b0, '0);
      wait_results(1);
      if (done[0].resp === OKAY && done[0].rdata !== 32'h0) begin
        $display("tb_regs: ERROR register kept its value across a core reset");
        errors++;
      end
      done.delete();
      start = hcycle;
      do begin
        queue(16'h0004, 1'b0, '0);
        wait_results(1);
        value = done[0].rdata;
        done.delete();
      end while (value[0] == 1'b1 && hcycle - start < 50);
      read_register(16'h0110, 32'h0);
      read_register(16'h1060, 32'h0C00_0018);
    end
    cp_delay = 2;

    // Core reset seen on hclk
    $display("tb_regs: registers during a core reset");
    fork
      core_reset(60);
      begin
        repeat (8) @(posedge hclk);
        read_register(16'h0004, 32'h1);
        read_register(16'h0000, 32'h5A4F_4645);
        read_register(16'h0100, 32'h0, ERROR);
        write_register(16'h1000, 32'h0, ERROR);
      end
    join
    repeat (10) @(posedge hclk);
    $display("tb_regs: HSTATUS cleared %0.2f ns after the core reset",
             cleared_time - released_time);
    if (cleared_time - released_time > 4 * 0.889 + 3 * 2.5) begin
      $display("tb_regs: ERROR HSTATUS slow to clear");
      errors++;
    end

    // Core reset while idle, then an access in its first hclk cycle
    $display("tb_regs: access right after a core reset");
    core_reset(4);
    queue(16'h0100, 1'b0, '0);
    wait_results(1);
    $display("tb_regs: first access after the core reset answered %s",
             done[0].resp ? "ERROR" : "OKAY");
    done.delete();
    repeat (8) @(posedge hclk);
    read_register(16'h0004, 32'h0);
    read_register(16'h0100, 32'h0);

    if (errors == 0) begin
      $display("tb_regs: PASS");
    end else begin
      $display("tb_regs: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
