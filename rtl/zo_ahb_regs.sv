// AHB-Lite register slave

module zo_ahb_regs (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        port_rst_n,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        h_req,
  output logic        h_write,
  output logic [15:0] h_addr,
  output logic [31:0] h_wdata,
  input  logic        h_ack,
  input  logic [31:0] h_rdata,
  input  logic        h_error,
  input  logic        h_core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h5A4F_4645;

  logic transfer;
  logic word_access;
  logic local_register;
  logic core_register;
  logic fault;
  logic waiting;
  logic data_first;
  logic data_taken;
  logic request_live;
  logic live;

  // Decode the address phase. This logic alone may load the response flops
  // and the read data of the two hclk registers, because AHB-Lite needs them
  // in the first data-phase cycle. hresetn is read raw because the slave's
  // own reset arrives three edges after it, while the bus is already in reset.
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1] & hresetn;
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  assign local_register = (ahb_haddr[15:3] == '0);
  assign core_register = (ahb_haddr[15:8] == 8'h01) | (ahb_haddr[15:12] == 4'h1);
  assign fault = ~word_access | ~(local_register | core_register)
               | (core_register & h_core_in_reset);

  // The response state is {hreadyout, hresp}: ready, wait, first and second
  // error cycle.
  assign waiting = ~ahb_hreadyout & ~ahb_hresp;

  always_ff @(posedge hclk) begin
    if (!port_rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (ahb_hreadyout) begin
      ahb_hreadyout <= ~(transfer & (fault | core_register));
      ahb_hresp <= transfer & fault;
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (h_ack) begin
      ahb_hreadyout <= ~h_error;
      ahb_hresp <= h_error;
    end else if (h_core_in_reset) begin
      ahb_hresp <= 1'b1;
    end
  end

  // Keep the address phase of accepted transfers
  always_ff @(posedge hclk) begin
    if (transfer) begin
      h_addr <= ahb_haddr;
      h_write <= ahb_hwrite;
    end
  end

  // Mark the first data-phase cycle of a core access
  always_ff @(posedge hclk) begin
    if (!port_rst_n) begin
      data_first <= 1'b0;
    end else begin
      data_first <= ahb_hreadyout & transfer & core_register & ~fault;
    end
  end

  // Take the write data at the first data-phase edge. A data phase that
  // begins with hresetn low belongs to a master already in reset, so it is
  // never sent to the core and waits for the slave's reset.
  assign data_taken = data_first & hresetn;

  always_ff @(posedge hclk) begin
    if (data_taken) begin
      h_wdata <= ahb_hwdata;
    end
  end

  // Keep whether the access may reach the core
  always_ff @(posedge hclk) begin
    if (!port_rst_n) begin
      live <= 1'b0;
    end else if (data_first) begin
      live <= hresetn;
    end
  end

  assign request_live = data_first ? hresetn : live;

  // Raise the crossing request from the first data-phase cycle of a live
  // access; it falls with the acknowledge or the core reset.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      h_req <= 1'b0;
    end else begin
      h_req <= waiting & request_live & ~h_ack & ~h_core_in_reset;
    end
  end

  // Load the read data
  always_ff @(posedge hclk) begin
    if (ahb_hreadyout && transfer && local_register) begin
      ahb_hrdata <= ahb_haddr[2] ? {31'd0, h_core_in_reset} : ID_VALUE;
    end else if (waiting && h_ack) begin
      ahb_hrdata <= h_rdata;
    end
  end

endmodule
