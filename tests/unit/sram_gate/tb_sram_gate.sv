// SRAM clock gate unit test
//
// Drives zo_sram_256x128 with bursts of accesses, as the units' registers
// do. With +cut the clock enable closes one cycle before the last
// access of each burst, and the wrapper's assertion must stop the run.
// Without it the run checks that the macro sees exactly one clock edge for
// each access, that the data read back are the data written, and that
// test_enable opens the gate.

module tb_sram_gate;

  logic         clk = 1'b0;
  logic         test_enable = 1'b0;
  logic         enable = 1'b0;
  logic         clock_enable;
  logic         write = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata;
  logic         cut;
  logic         last = 1'b0;
  int           edges = 0;
  int           accesses = 0;
  int           errors = 0;

  always #0.5 clk = ~clk;

  assign clock_enable = cut ? enable && !last : enable;

  zo_sram_256x128 dut (
    .clk          (clk),
    .test_enable  (test_enable),
    .clock_enable (clock_enable),
    .enable       (enable),
    .write        (write),
    .addr         (addr),
    .wdata        (wdata),
    .rdata        (rdata)
  );

  always @(posedge dut.macro_clk) edges++;

  // Inputs change at the falling edge, away from the macro's rising edge.
  task automatic access(input logic is_write, input logic [7:0] address, input logic is_last);
    @(negedge clk);
    enable <= 1'b1;
    write <= is_write;
    addr <= address;
    wdata <= {16{address}};
    last <= is_last;
    accesses++;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      enable <= 1'b0;
      write <= 1'b0;
      last <= 1'b0;
    end
  endtask

  initial begin
    cut = $test$plusargs("cut");
    idle(4);
    for (int burst = 0; burst < 8; burst++) begin
      for (int word = 0; word < 4; word++) access(1'b1, 8'(4 * burst + word), word == 3);
      idle(3 + burst);
    end
    for (int word = 0; word < 32; word++) begin
      access(1'b0, 8'(word), word == 31);
      @(negedge clk);
      enable <= 1'b0;
      last <= 1'b0;
      if (rdata !== {16{8'(word)}}) begin
        $display("sram_gate: word %0d read %h", word, rdata);
        errors++;
      end
    end
    idle(4);
    if (edges != accesses) begin
      $display("sram_gate: %0d clock edges at the macro for %0d accesses", edges, accesses);
      errors++;
    end
    // scan shift opens the gate in every cycle
    edges = 0;
    test_enable <= 1'b1;
    idle(10);
    test_enable <= 1'b0;
    idle(2);
    if (edges < 10) begin
      $display("sram_gate: %0d clock edges in 10 cycles of test_enable", edges);
      errors++;
    end
    if (errors == 0) $display("sram_gate: %0d accesses, one clock edge each, PASS", accesses);
    else $display("sram_gate: FAIL");
    $finish;
  end

endmodule
