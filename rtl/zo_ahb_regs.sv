// AHB-Lite register slave

module zo_ahb_regs (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        port_rst_n,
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
  logic accept;
  logic [2:0] data_phase;
  logic request_allowed;

  // Decode the address phase. This logic alone may load the response flops
  // and the read data of the two hclk registers, because AHB-Lite needs them
  // in the first data-phase cycle.
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign accept = ahb_hreadyout & transfer;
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

  // Keep the address phase of the access being served
  always_ff @(posedge hclk) begin
    if (accept) begin
      h_addr <= ahb_haddr;
      h_write <= ahb_hwrite;
    end
  end

  // Track the first three data-phase edges of a core access
  always_ff @(posedge hclk) begin
    if (!port_rst_n) begin
      data_phase <= '0;
    end else begin
      data_phase <= {data_phase[1:0], accept & core_register & ~fault};
    end
  end

  // Take the write data at the first data-phase edge
  always_ff @(posedge hclk) begin
    if (data_phase[0]) begin
      h_wdata <= ahb_hwdata;
    end
  end

  // Let a write raise h_req no earlier than the third data-phase edge. That
  // is where port_rst_n acts on hresetn as it was at the first, so a write
  // whose data came from a master already in reset finds h_req held clear.
  assign request_allowed = ~h_write | data_phase[2] | h_req;

  // Raise the crossing request. It falls with the acknowledge or the core
  // reset, and stays clear until the crossing has left reset too.
  always_ff @(posedge hclk) begin
    if (!port_rst_n || !hrst_n) begin
      h_req <= 1'b0;
    end else begin
      h_req <= waiting & request_allowed & ~h_ack & ~h_core_in_reset;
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
