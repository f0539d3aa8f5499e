// AHB-Lite master model

module zo_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;
  localparam int WAIT_LIMIT = 2000;

  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic [15:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          waits;
    int          id;
  } transfer_t;

  transfer_t queue [$];
  transfer_t address_phase;
  transfer_t data_phase;

  // results by transfer id
  bit          done [int];
  bit          error [int];
  bit          aborted [int];
  logic [31:0] rdata [int];

  int next_id = 0;
  longint hcycle = 0;
  longint okay_count = 0;
  longint error_count = 0;
  longint wait_count = 0;
  longint reset_error_count = 0;

  // data phase ownership, driven to the ready mux
  logic data_ours;
  logic other_ready;
  bit   data_active;
  bit   error_first;
  int   other_waits;
  int   reset_edges;
  int   reset_check_from = 5;
  int   wait_run;
  int unsigned random_state = 32'h0BAD_CAFE;

  assign hready = data_ours ? hreadyout : other_ready;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    data_ours = 1'b0;
    other_ready = 1'b1;
    data_active = 0;
    error_first = 0;
    other_waits = 0;
    reset_edges = 0;
    wait_run = 0;
    address_phase = idle_transfer();
    data_phase = idle_transfer();
  end

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic transfer_t idle_transfer();
    transfer_t transfer;
    transfer.sel = 1'b0;
    transfer.trans = IDLE;
    transfer.addr = '0;
    transfer.write = 1'b0;
    transfer.size = 3'd2;
    transfer.wdata = '0;
    transfer.waits = 0;
    transfer.id = -1;
    return transfer;
  endfunction

  // queue one bus cycle and return its id
  function automatic int push(logic sel, logic [1:0] trans, logic [15:0] addr, logic write,
                              logic [2:0] size, logic [31:0] wdata, int waits);
    transfer_t transfer;
    transfer.sel = sel;
    transfer.trans = trans;
    transfer.addr = addr;
    transfer.write = write;
    transfer.size = size;
    transfer.wdata = wdata;
    transfer.waits = waits;
    transfer.id = next_id;
    next_id++;
    queue.push_back(transfer);
    return transfer.id;
  endfunction

  function automatic int push_write(logic [15:0] addr, logic [31:0] wdata);
    return push(1'b1, NONSEQ, addr, 1'b1, 3'd2, wdata, 0);
  endfunction

  function automatic int push_read(logic [15:0] addr);
    return push(1'b1, NONSEQ, addr, 1'b0, 3'd2, '0, 0);
  endfunction

  // wait for the end of one transfer
  task automatic wait_done(int id, output bit is_error, output logic [31:0] data, output bit is_aborted);
    int cycles = 0;
    while (!done.exists(id)) begin
      @(posedge hclk);
      cycles++;
      if (cycles > WAIT_LIMIT)
        fail($sformatf("AHB transfer %0d did not end within %0d hclk cycles", id, WAIT_LIMIT));
    end
    is_error = error[id];
    data = rdata[id];
    is_aborted = aborted[id];
  endtask

  task automatic write(logic [15:0] addr, logic [31:0] wdata, output bit is_error);
    logic [31:0] data;
    bit is_aborted;
    wait_done(push_write(addr, wdata), is_error, data, is_aborted);
    if (is_aborted)
      fail($sformatf("AHB write of 0x%04h aborted by a fabric reset", addr));
  endtask

  task automatic read(logic [15:0] addr, output logic [31:0] data, output bit is_error);
    bit is_aborted;
    wait_done(push_read(addr), is_error, data, is_aborted);
    if (is_aborted)
      fail($sformatf("AHB read of 0x%04h aborted by a fabric reset", addr));
  endtask

  // end a transfer without a response
  function automatic void abort(transfer_t transfer);
    if (transfer.id >= 0) begin
      done[transfer.id] = 1;
      error[transfer.id] = 0;
      aborted[transfer.id] = 1;
      rdata[transfer.id] = '0;
    end
  endfunction

  // wait until every queued transfer has ended
  task automatic drain();
    int cycles = 0;
    while (queue.size() > 0 || address_phase.id >= 0 || data_phase.id >= 0) begin
      @(posedge hclk);
      cycles++;
      if (cycles > WAIT_LIMIT)
        fail("AHB master queue did not drain");
    end
  endtask

  always @(posedge hclk) begin
    bit ready;
    hcycle++;

    if (!hresetn) begin
      // bus reset, every transfer in flight is lost
      reset_edges++;
      if (reset_edges >= reset_check_from && (!hreadyout || hresp))
        fail($sformatf("HREADYOUT %0b HRESP %0b at hclk edge %0d of the fabric reset", hreadyout, hresp, reset_edges));

      // The port flops clear only at the third edge, so an ERROR response
      // that has begun must still show its second cycle until then.
      if (reset_check_from == 4 && reset_edges <= 3 && error_first) begin
        if (!(hresp && hreadyout))
          fail($sformatf("ERROR response cut at hclk edge %0d of the fabric reset: HRESP %0b HREADYOUT %0b",
                         reset_edges, hresp, hreadyout));
        reset_error_count++;
      end
      error_first = reset_edges < 3 && hresp && !hreadyout;

      abort(data_phase);
      abort(address_phase);
      while (queue.size() > 0)
        abort(queue.pop_front());
      address_phase = idle_transfer();
      data_phase = idle_transfer();
      data_active = 0;
      other_waits = 0;
      wait_run = 0;
      hsel <= 1'b0;
      htrans <= IDLE;
      data_ours <= 1'b0;
      other_ready <= 1'b1;
    end else begin
      reset_edges = 0;
      reset_check_from = 4;
      ready = data_ours ? hreadyout : other_ready;

      // check the response of this slave
      if (data_ours) begin
        if (error_first && !(hresp && hreadyout))
          fail($sformatf("ERROR response not completed: HRESP %0b HREADYOUT %0b after the first cycle", hresp, hreadyout));
        if (!error_first && hresp && hreadyout)
          fail($sformatf("one-cycle ERROR response at 0x%04h", data_phase.addr));
        if (!data_active && (!hreadyout || hresp))
          fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
        error_first = hresp && !hreadyout;
        if (!hreadyout) begin
          wait_count++;
          wait_run++;
          if (wait_run > WAIT_LIMIT)
            fail($sformatf("HREADYOUT low for %0d hclk cycles", wait_run));
        end else begin
          wait_run = 0;
        end
      end

      if (ready) begin
        // end the data phase
        if (data_active) begin
          done[data_phase.id] = 1;
          error[data_phase.id] = hresp;
          aborted[data_phase.id] = 0;
          rdata[data_phase.id] = hrdata;
          if (hresp)
            error_count++;
          else
            okay_count++;
        end else if (data_phase.id >= 0) begin
          done[data_phase.id] = 1;
          error[data_phase.id] = 0;
          aborted[data_phase.id] = 0;
          rdata[data_phase.id] = '0;
        end
        error_first = 0;

        // the address phase becomes the data phase
        data_phase = address_phase;
        data_active = address_phase.sel && address_phase.trans[1];
        data_ours <= address_phase.sel;
        other_waits = (!address_phase.sel && address_phase.trans[1]) ? address_phase.waits : 0;
        if (address_phase.trans[1] && address_phase.write)
          hwdata <= address_phase.wdata;
        else
          hwdata <= random32();

        // next address phase
        if (queue.size() > 0)
          address_phase = queue.pop_front();
        else
          address_phase = idle_transfer();
        hsel <= address_phase.sel;
        haddr <= address_phase.addr;
        htrans <= address_phase.trans;
        hwrite <= address_phase.write;
        hsize <= address_phase.size;
      end

      // wait states of the other slave
      if (other_waits > 0) begin
        other_ready <= 1'b0;
        other_waits--;
      end else begin
        other_ready <= 1'b1;
      end
    end
  end

endmodule
