// Sequencer testbench with behavioural units

module zo_seq_tb;

  import zo_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        port_rst_n = 1'b0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [63:0] desc_data = '0;
  logic        stat_valid;
  logic        stat_ready = 1'b0;
  logic [63:0] stat_data;
  logic        cfg_enable = 1'b0;
  logic        rd_draining = 1'b1;
  logic        busy;
  logic        ctx_load;
  logic        ctx_save;
  logic [2:0]  ctx_chan;
  logic [7:0]  ctx_adj;
  logic [16:0] ld_offset = '0;
  logic        sym_start;
  logic [2:0]  sym_chan;
  logic [2:0]  sym_size;
  logic [13:0] sym_guard_len;
  logic        sym_acq;
  logic        sym_restart;
  logic [3:0]  sym_tag;
  logic [22:0] sym_sample_base;
  logic [19:0] sym_carrier_addr;
  logic        ms_start;
  logic [22:0] ms_addr;
  logic [15:0] ms_count;
  logic        rs_done = 1'b0;
  logic        g_done = 1'b0;
  logic        p1_done = 1'b0;
  logic        fft_done = 1'b0;
  logic        wr_idle = 1'b1;
  logic        pl_done = 1'b0;
  logic        loops_start;
  logic        loops_done = 1'b0;
  logic        p1_found = 1'b0;
  logic [15:0] p1_pos = '0;
  logic [31:0] p1_position;
  logic        st_tlock = 1'b0;
  logic        st_flock = 1'b0;
  logic        st_restored = 1'b0;
  logic [11:0] st_terr = '0;
  logic [15:0] st_ferr = '0;
  logic [11:0] st_drift = '0;
  logic [7:0]  fft_sat_count = '0;
  logic [3:0]  sym_drop_count = '0;
  logic [31:0] symbol_count;

  always #1 clk = !clk;

  zo_seq u_dut (.*);

  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 30) begin
      $display("seq: cycle %0d: %s", cycle, message);
    end
  endtask

  // descriptor fields
  function automatic logic [63:0] make_desc(int chan, int size, int guard, bit acq, bit restart,
                                            int adj, int sample, int carrier, int tag);
    logic [63:0] d;
    d = '0;
    d[2:0]   = 3'(chan);
    d[5:3]   = 3'(size);
    d[8:6]   = 3'(guard);
    d[9]     = acq;
    d[10]    = restart;
    d[19:12] = 8'(adj);
    d[39:20] = 20'(sample);
    d[59:40] = 20'(carrier);
    d[63:60] = 4'(tag);
    return d;
  endfunction

  function automatic bit desc_is_valid(logic [63:0] d);
    return d[5:3] <= 3'd5 && d[8:6] != 3'd7 && !(d[5:3] == 3'd5 && d[8:6] == 3'd6);
  endfunction

  function automatic int guard_len(logic [63:0] d);
    int per_1k [7] = '{8, 32, 64, 76, 128, 152, 256};
    return per_1k[d[8:6]] << d[5:3];
  endfunction

  // behavioural units
  int  rs_delay, g_delay, p1_delay, fft_delay, pl_delay, loops_delay, queue_time;
  int  since_start;
  int  loops_count;
  bit  loops_running;
  bit  wr_settled;
  logic [63:0] expected_fields;
  logic [31:0] expected_position = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    loops_done <= 1'b0;
    if (ctx_load) begin
      ld_offset <= 17'($urandom);
    end
    if (sym_start) begin
      rs_done        <= 1'b0;
      g_done         <= 1'b0;
      p1_done        <= 1'b0;
      fft_done       <= 1'b0;
      pl_done        <= 1'b0;
      wr_idle        <= 1'b1;
      wr_settled     = 1'b0;
      since_start    = 0;
      rs_delay       = $urandom_range(2, 300);
      g_delay        = $urandom_range(2, 300);
      p1_delay       = ($urandom_range(0, 1) == 1) ? 1 : $urandom_range(2, 300);
      fft_delay      = $urandom_range(2, 300);
      pl_delay       = $urandom_range(2, 300);
      queue_time     = $urandom_range(1, 12);
      p1_found       <= 1'($urandom);
      p1_pos         <= 16'($urandom);
      fft_sat_count  <= 8'($urandom);
      sym_drop_count <= 4'($urandom);
    end else begin
      since_start = since_start + 1;
      if (since_start == rs_delay) rs_done <= 1'b1;
      if (since_start == g_delay) g_done <= 1'b1;
      if (since_start == p1_delay) p1_done <= 1'b1;
      if (since_start == pl_delay) pl_done <= 1'b1;
      if (since_start == fft_delay) fft_done <= 1'b1;
      // The last carrier word reaches the write queue one cycle after fft_done.
      if (since_start == fft_delay + 1) wr_idle <= 1'b0;
      if (since_start == fft_delay + 1 + queue_time) wr_idle <= 1'b1;
      if (since_start == fft_delay + 2 + queue_time) wr_settled = 1'b1;
    end
    if (loops_start) begin
      loops_running = 1'b1;
      loops_count   = $urandom_range(5, 100);
      st_tlock      <= 1'($urandom);
      st_flock      <= 1'($urandom);
      st_restored   <= 1'($urandom);
      st_terr       <= 12'($urandom);
      st_ferr       <= 16'($urandom);
      st_drift      <= 12'($urandom);
    end else if (loops_running) begin
      loops_count--;
      if (loops_count == 0) begin
        loops_running = 1'b0;
        loops_done    <= 1'b1;
      end
    end
  end

  // checker
  logic [63:0] current;
  bit          in_flight = 1'b0;
  bit          loaded;
  bit          started;
  bit          looped;
  bit          done_seen;
  bit          saved;
  int          load_cycle;
  int          taken = 0;
  int          accepted = 0;
  int          invalid_count = 0;
  int          status_count = 0;
  int          in_reset = 1;
  bit          enable_before = 1'b0;
  bit          draining_before = 1'b1;
  bit          busy_before = 1'b0;
  bit          port_reset_before = 1'b1;

  always @(negedge clk) begin
    if (in_reset == 0) begin
      // descriptor intake rules
      if (desc_ready && (!enable_before || draining_before || busy_before || port_reset_before)) begin
        fail($sformatf("desc_ready high while disabled %0b, draining %0b, busy %0b or in reset %0b", !enable_before, draining_before, busy_before, port_reset_before));
      end
      if (busy !== in_flight) begin
        fail($sformatf("busy %0b, expected %0b", busy, in_flight));
      end

      if (ctx_load) begin
        if (!in_flight || !desc_is_valid(current) || loaded) fail("unexpected ctx_load");
        if (ctx_chan !== current[2:0] || ctx_adj !== current[19:12]) fail("ctx_chan or ctx_adj wrong");
        loaded = 1'b1;
        load_cycle = cycle;
      end

      if (in_flight && desc_is_valid(current) && (loaded || ctx_load)) begin
        if (sym_chan !== current[2:0] || sym_size !== current[5:3] || sym_acq !== current[9]
            || sym_restart !== current[10] || sym_tag !== current[63:60]
            || sym_carrier_addr !== current[59:40] || 32'(sym_guard_len) != guard_len(current)) begin
          fail("symbol parameters wrong or not held");
        end
      end

      if (sym_start || ms_start) begin
        logic [22:0] base;
        base = {current[39:20], 3'b000} + 23'($signed(ld_offset));
        if (!loaded || started || cycle != load_cycle + 2 || !sym_start || !ms_start) begin
          fail("sym_start not two cycles after ctx_load");
        end
        if (sym_sample_base !== base || ms_addr !== base - 23'd1) begin
          fail($sformatf("base %h ms_addr %h, expected %h", sym_sample_base, ms_addr, base));
        end
        if (32'(ms_count) != guard_len(current) + (1024 << current[5:3]) + 64) fail("ms_count wrong");
        started = 1'b1;
      end

      if (started && !looped) begin
        done_seen = rs_done && g_done && p1_done && fft_done && pl_done && wr_settled;
      end

      if (loops_start) begin
        if (!started || looped || !done_seen) fail("loops_start before every unit was done");
        looped = 1'b1;
      end

      if (ctx_save) begin
        if (!looped || loops_running || saved) fail("ctx_save before loops_done");
        saved = 1'b1;
        expected_fields = '0;
        expected_fields[2:0]   = current[2:0];
        expected_fields[6:3]   = current[63:60];
        expected_fields[7]     = p1_found;
        if (p1_found) begin
          expected_position = '0;
          expected_position[17:0]  = 18'($signed(ld_offset)) + 18'(p1_pos);
          expected_position[22:20] = current[2:0];
          expected_position[27:24] = current[63:60];
          expected_position[31]    = 1'b1;
        end
        expected_fields[9]     = st_tlock;
        expected_fields[10]    = st_flock;
        expected_fields[11]    = st_restored;
        expected_fields[23:12] = st_terr;
        expected_fields[39:24] = st_ferr;
        expected_fields[51:40] = st_drift;
        expected_fields[59:52] = fft_sat_count;
        expected_fields[63:60] = sym_drop_count;
      end

      if (stat_valid) begin
        if (!in_flight) fail("status without a descriptor");
        if (desc_is_valid(current) && !saved) fail("status before ctx_save");
      end

      // status taken at the next edge
      if (stat_valid && stat_ready) begin
        logic [63:0] expected;
        if (desc_is_valid(current)) begin
          expected = expected_fields;
        end else begin
          expected = '0;
          expected[2:0] = current[2:0];
          expected[6:3] = current[63:60];
          expected[8]   = 1'b1;
          if (loaded || started) fail("invalid descriptor started a symbol");
        end
        if (stat_data !== expected) fail($sformatf("status %h, expected %h", stat_data, expected));
        if (p1_position !== expected_position) begin
          fail($sformatf("p1_position %h, expected %h", p1_position, expected_position));
        end
        if (symbol_count != 32'(taken)) fail($sformatf("symbol_count %0d, expected %0d", symbol_count, taken));
        taken++;
        status_count++;
        in_flight = 1'b0;
      end

      // descriptor taken at the next edge
      if (desc_valid && desc_ready) begin
        current   = desc_data;
        in_flight = 1'b1;
        loaded    = 1'b0;
        started   = 1'b0;
        looped    = 1'b0;
        done_seen = 1'b0;
        saved     = 1'b0;
        accepted++;
        if (!desc_is_valid(desc_data)) invalid_count++;
      end
    end
    enable_before     = cfg_enable;
    draining_before   = rd_draining;
    busy_before       = busy || (desc_valid && desc_ready);
    port_reset_before = !port_rst_n;
  end

  // descriptor source
  logic [63:0] queue [$];
  bit          hold_status = 1'b0;

  task automatic offer(int count, int invalid_percent);
    for (int n = 0; n < count; n++) begin
      int size = $urandom_range(0, 5);
      int guard = $urandom_range(0, 6);
      if (size == 5 && guard == 6) guard = 5;
      if ($urandom_range(1, 100) <= invalid_percent) begin
        case ($urandom_range(0, 2))
          0: size = $urandom_range(6, 7);
          1: guard = 7;
          default: begin
            size = 5;
            guard = 6;
          end
        endcase
      end
      queue.push_back(make_desc($urandom_range(0, 7), size, guard, 1'($urandom), 1'($urandom),
                                $urandom_range(0, 255), $urandom, $urandom, $urandom_range(0, 15)));
    end
  endtask

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      desc_valid <= 1'b0;
    end else if (!desc_valid && queue.size() > 0 && $urandom_range(0, 3) == 0) begin
      desc_valid <= 1'b1;
      desc_data  <= queue.pop_front();
    end
    stat_ready <= !hold_status && ($urandom_range(0, 2) != 0);
  end

  // reset with the drain that zo_mem_rd applies
  task automatic core_reset();
    @(negedge clk);
    port_rst_n <= 1'b0;
    @(negedge clk);
    in_reset  = 1;
    in_flight = 1'b0;
    taken     = 0;
    if (desc_ready || stat_valid) fail("handshake high after port_rst_n");
    @(negedge clk);
    rst_n       <= 1'b0;
    rd_draining <= 1'b1;
    repeat (4) @(negedge clk);
    port_rst_n <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    in_reset  = 0;
    if (symbol_count != 0) fail("symbol_count not cleared by reset");
    if (p1_position != 0) fail("p1_position not cleared by reset");
    expected_position = '0;
    repeat (64) @(negedge clk);
    rd_draining <= 1'b0;
  endtask

  task automatic wait_idle(int limit);
    int waited = 0;
    while ((queue.size() > 0 || desc_valid || in_flight) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail("sequencer hung");
  endtask

  initial begin
    $display("seq: reset and drain");
    repeat (3) @(negedge clk);
    port_rst_n <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    in_reset = 0;
    repeat (64) @(negedge clk);
    rd_draining <= 1'b0;

    $display("seq: descriptors wait while ENABLE is 0");
    offer(1, 0);
    repeat (50) @(negedge clk);
    if (accepted != 0) fail("descriptor accepted while disabled");
    cfg_enable <= 1'b1;

    $display("seq: 200 valid descriptors");
    offer(199, 0);
    wait_idle(400000);
    $display("seq: %0d status words", status_count);

    $display("seq: 200 descriptors, a quarter invalid");
    offer(200, 25);
    wait_idle(400000);
    $display("seq: %0d status words, %0d invalid", status_count, invalid_count);

    $display("seq: core reset in mid symbol");
    offer(3, 0);
    repeat (400) @(negedge clk);
    queue.delete();
    core_reset();
    desc_valid <= 1'b0;
    offer(20, 20);
    wait_idle(100000);

    $display("seq: core reset with a status word offered");
    hold_status = 1'b1;
    offer(1, 100);
    while (!stat_valid) @(negedge clk);
    core_reset();
    hold_status = 1'b0;
    offer(10, 0);
    wait_idle(100000);

    $display("seq: ENABLE cleared in mid symbol");
    offer(2, 0);
    repeat (100) @(negedge clk);
    cfg_enable <= 1'b0;
    repeat (3000) @(negedge clk);
    if (queue.size() + desc_valid != 1) fail("descriptor accepted after ENABLE cleared");
    cfg_enable <= 1'b1;
    wait_idle(100000);

    $display("seq: %0d descriptors accepted, %0d status words, %0d errors", accepted, status_count, errors);
    if (errors == 0) begin
      $display("SEQ PASS");
    end else begin
      $display("SEQ FAIL");
    end
    $finish;
  end

endmodule
