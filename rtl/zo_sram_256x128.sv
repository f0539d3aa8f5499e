// Single-port 256x128 SRAM wrapper with a clock gate ahead of the macro
//
// The gate passes only the clock edges at which the macro is accessed: its
// enable comes from the register that drives ce_in, or from one that is
// high in a wider window. The kit's macro views charge every clock edge
// alike, whether ce_in is high or not (power report of release 1.0), so an
// idle macro's clock is stopped here. scan_en opens the gate in scan shift.

module zo_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         clock_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  zo_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // The gate is open at every clock edge at which the macro is enabled.
  always_ff @(posedge clk) begin
    assert (!enable || clock_enable)
      else $error("zo_sram_256x128: ce_in high with the clock gate closed");
  end

endmodule
