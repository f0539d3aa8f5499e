// Zurna-OFE top-level testbench

module zurna_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.37;
  localparam int WORDS = 65536;
  localparam int LATENCY_MAX = 64;
  localparam int DRAIN_CYCLES = 64;
  localparam int SYMBOL_TIME_32K = 4063548;
  localparam int P1_TOLERANCE = 4;

  // register map
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_HSTATUS      = 16'h0004;
  localparam logic [15:0] REG_CTRL         = 16'h0100;
  localparam logic [15:0] REG_STATE        = 16'h0104;
  localparam logic [15:0] REG_INTER_BASE   = 16'h0108;
  localparam logic [15:0] REG_SHIFT        = 16'h010C;
  localparam logic [15:0] REG_P1_THRESH    = 16'h0110;
  localparam logic [15:0] REG_GAINS        = 16'h0114;
  localparam logic [15:0] REG_DROP_COUNT   = 16'h0118;
  localparam logic [15:0] REG_SYMBOL_COUNT = 16'h011C;
  localparam logic [15:0] REG_P1_POSITION  = 16'h0120;
  localparam logic [15:0] REG_CP_TABLE0    = 16'h0140;
  localparam logic [15:0] CP_WINDOW        = 16'h1000;
  localparam logic [31:0] ID_VALUE         = 32'h5A4F_4645;

  // clocks and resets
  real  clk_period = 0.888889;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // descriptor and status ports
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;
  logic         stat_valid;
  logic         stat_ready = 1'b0;
  logic [63:0]  stat_data;

  // memory ports
  logic         mem_rd_req_valid;
  logic         mem_rd_req_ready;
  logic [19:0]  mem_rd_req_addr;
  logic [5:0]   mem_rd_req_tag;
  logic         mem_rd_rsp_valid;
  logic [5:0]   mem_rd_rsp_tag;
  logic [255:0] mem_rd_rsp_data;
  logic         mem_wr_valid;
  logic         mem_wr_ready;
  logic [19:0]  mem_wr_addr;
  logic [255:0] mem_wr_data;

  // AHB-Lite
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // scan, held inactive
  logic [15:0]  scan_out;

  zurna_ofe dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .stat_valid       (stat_valid),
    .stat_ready       (stat_ready),
    .stat_data        (stat_data),
    .mem_rd_req_valid (mem_rd_req_valid),
    .mem_rd_req_ready (mem_rd_req_ready),
    .mem_rd_req_addr  (mem_rd_req_addr),
    .mem_rd_req_tag   (mem_rd_req_tag),
    .mem_rd_rsp_valid (mem_rd_rsp_valid),
    .mem_rd_rsp_tag   (mem_rd_rsp_tag),
    .mem_rd_rsp_data  (mem_rd_rsp_data),
    .mem_wr_valid     (mem_wr_valid),
    .mem_wr_ready     (mem_wr_ready),
    .mem_wr_addr      (mem_wr_addr),
    .mem_wr_data      (mem_wr_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  zo_tb_memory u_memory (
    .clk          (clk),
    .rd_req_valid (mem_rd_req_valid),
    .rd_req_ready (mem_rd_req_ready),
    .rd_req_addr  (mem_rd_req_addr),
    .rd_req_tag   (mem_rd_req_tag),
    .rd_rsp_valid (mem_rd_rsp_valid),
    .rd_rsp_tag   (mem_rd_rsp_tag),
    .rd_rsp_data  (mem_rd_rsp_data),
    .wr_valid     (mem_wr_valid),
    .wr_ready     (mem_wr_ready),
    .wr_addr      (mem_wr_addr),
    .wr_data      (mem_wr_data)
  );

  zo_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // run settings
  string test_name = "workload";
  string case_name = "";
  string next_case = "";
  string cases_run = "";
  int    seed = 1;

  // case files
  logic [47:0]  config_words [0:4095];
  logic [63:0]  desc_words [0:1023];
  logic [63:0]  status_words [0:1023];
  logic [19:0]  carrier_addr [0:65535];
  logic [255:0] carrier_data [0:65535];
  logic [31:0]  p1_words [0:63];
  int config_count = 0;
  int case_count = 0;
  int desc_count = 0;
  int status_count = 0;
  int carrier_count = 0;

  // symbol table from the descriptors, and the descriptors of the run in issue order
  int sym_channel [0:1023];
  int sym_n [0:1023];
  int sym_ng [0:1023];
  bit sym_valid [0:1023];
  int sym_carrier [0:1023];
  int sym_entry [0:1023];
  int issue [0:1023];
  int pick [$];
  int largest_n = 0;
  int inter_config = 0;
  longint budget_total = 0;

  // P1 symbols of the case and the reports that found them
  int p1_count = 0;
  int p1_reports [0:62];
  int p1_queue [$];

  // SYMBOL_COUNT when the case started
  int symbol_count_base = 0;

  // register values written by the bench
  logic [31:0] reg_shadow [logic [15:0]];
  logic [31:0] cp_shadow [0:1023];
  bit          cp_written [0:1023];

  // port behaviour
  int  stat_stall_pct = 0;
  int  desc_gap_max = 0;
  int  stall_factor = 1;
  bit  poison_each_symbol = 1;
  bit  accept_watch = 1;

  // descriptor and symbol state
  bit     desc_enable = 0;
  bit     restart_request = 0;
  int     desc_next = 0;
  int     desc_gap = 0;
  bit     in_flight = 0;
  int     current = 0;
  int     status_next = 0;
  int     accepted_total = 0;
  int     inter_next = 0;
  int     inter_current = 0;
  int     carriers_done = 0;
  longint inter_writes = 0;
  int     symbol_reads = 0;
  int     symbol_inter_writes = 0;
  longint offer_cycle = 0;
  longint idle_since = 0;
  longint accept_cycle = 0;
  longint first_read_cycle = -1;
  longint first_carrier_cycle = -1;
  longint last_carrier_cycle = -1;
  longint status_cycle = -1;
  longint symbol_budget = 0;
  longint run_limit = 64'h7FFF_FFFF_FFFF;

  // results
  longint cycle = 0;
  longint read_requests = 0;
  longint write_count = 0;
  longint carrier_total = 0;
  longint status_total = 0;
  int     cycles_4k_max = 0;
  int     cycles_32k = 0;
  int     cost_read_max = 0;
  int     cost_first_write_max = 0;
  int     cost_write_span_max = 0;
  int     cost_status_max = 0;
  int     cost_tail_max = 0;

  // reset tracking on clk
  bit     reset_at_edge = 1;
  int     low_edges = 0;
  int     high_edges = 0;
  int     reset_check_from = 3;
  bit     tag_known = 0;
  logic [5:0] tag_expected = '0;
  bit     checks_armed = 0;
  realtime last_clk_edge = 0.0;
  realtime rst_rise_time = 0.0;
  longint rise_cycle = 0;

  // handshake hold tracking
  bit          desc_held = 0;
  bit          stat_held = 0;
  logic [63:0] stat_held_data = '0;
  bit          read_held = 0;
  logic [25:0] read_held_word = '0;
  bit          write_held = 0;
  logic [275:0] write_held_word = '0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s, at clk cycle %0d", reason, cycle);
    $finish;
  endfunction

  // clocks
  initial begin
    longint edges = 0;
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.6f ns", clk_period);
    forever begin
      edges++;
      #(edges * clk_period / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    longint edges = 0;
    #(HCLK_OFFSET);
    forever begin
      edges++;
      #(HCLK_OFFSET + edges * HCLK_PERIOD / 2.0 - $realtime);
      hclk = ~hclk;
    end
  end

  // descriptor fields
  function automatic int fft_size(logic [63:0] descriptor);
    return 1024 << descriptor[5:3];
  endfunction

  function automatic bit descriptor_valid(logic [63:0] descriptor);
    if (descriptor[5:3] > 3'd5)
      return 0;
    if (descriptor[8:6] == 3'd7)
      return 0;
    if (descriptor[5:3] == 3'd5 && descriptor[8:6] == 3'd6)
      return 0;
    return 1;
  endfunction

  function automatic int guard_length(int n, logic [2:0] guard);
    case (guard)
      3'd0: return n / 128;
      3'd1: return n / 32;
      3'd2: return n / 16;
      3'd3: return n * 19 / 256;
      3'd4: return n / 8;
      3'd5: return n * 19 / 128;
      default: return n / 4;
    endcase
  endfunction

  function automatic int log2(int n);
    int result = 0;
    while ((1 << result) < n)
      result++;
    return result;
  endfunction

  function automatic string status_fields(logic [63:0] word);
    return $sformatf("ch %0d tag %0d p1 %0b err %0b tlock %0b flock %0b restored %0b terr %0d ferr %0d drift %0d sat %0d drops %0d",
                     word[2:0], word[6:3], word[7], word[8], word[9], word[10], word[11],
                     $signed(word[23:12]), $signed(word[39:24]), $signed(word[51:40]), word[59:52], word[63:60]);
  endfunction

  // read the case files and build the symbol table
  task automatic load_case();
    string folder = {"tests/cases/", case_name, "/"};
    int entry = 1;
    int file;
    file = $fopen({folder, "desc.hex"}, "r");
    if (file == 0)
      fail($sformatf("case %s not found under tests/cases", case_name));
    $fclose(file);
    for (int i = 0; i < 4096; i++)
      config_words[i] = '0;
    for (int i = 0; i < 1024; i++)
      cp_written[i] = 0;
    for (int i = 0; i < 1024; i++) begin
      desc_words[i] = '0;
      status_words[i] = '0;
    end
    p1_count = 0;
    largest_n = 0;
    budget_total = 0;
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "desc.hex"}, desc_words);
    $readmemh({folder, "status.hex"}, status_words);
    $readmemh({folder, "carrier_addr.hex"}, carrier_addr);
    $readmemh({folder, "carrier_data.hex"}, carrier_data);

    // the P1 list is optional
    file = $fopen({folder, "p1.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "p1.hex"}, p1_words);
      p1_count = int'(p1_words[0]);
      for (int k = 0; k < p1_count; k++)
        p1_reports[k] = 0;
    end
    config_count = int'(config_words[0]);
    case_count = int'(desc_words[0]);
    status_count = int'(status_words[0]);
    carrier_count = int'(carrier_addr[0]);
    if (case_count == 0 || case_count > 1023 || status_count != case_count)
      fail($sformatf("case %s: %0d descriptors and %0d status words", case_name, case_count, status_count));
    if (config_count == 0 || config_count > 4095)
      fail($sformatf("case %s: %0d configuration writes", case_name, config_count));

    // track the configured intermediate region
    for (int i = 1; i <= config_count; i++)
      if (config_words[i][47:32] == REG_INTER_BASE)
        inter_config = int'(config_words[i][19:0]);

    for (int j = 0; j < case_count; j++) begin
      logic [63:0] descriptor = desc_words[1 + j];
      sym_channel[j] = int'(descriptor[2:0]);
      sym_valid[j] = descriptor_valid(descriptor);
      sym_n[j] = sym_valid[j] ? fft_size(descriptor) : 0;
      sym_ng[j] = sym_valid[j] ? guard_length(sym_n[j], descriptor[8:6]) : 0;
      sym_carrier[j] = int'(descriptor[59:40]);
      sym_entry[j] = entry;
      if (sym_valid[j]) begin
        for (int k = 0; k < sym_n[j] / 8; k++)
          if (entry + k > carrier_count || int'(carrier_addr[entry + k]) != sym_carrier[j] + k)
            fail($sformatf("case %s: carrier list does not follow descriptor %0d", case_name, j));
        entry += sym_n[j] / 8;
      end
    end
    if (entry != carrier_count + 1)
      fail($sformatf("case %s: %0d carrier words listed, descriptors give %0d", case_name, carrier_count, entry - 1));

    // issue every descriptor, or those that the test picks
    if (pick.size() == 0)
      for (int j = 0; j < case_count; j++)
        pick.push_back(j);
    desc_count = pick.size();
    foreach (pick[i]) begin
      if (pick[i] >= case_count)
        fail($sformatf("case %s has no descriptor %0d", case_name, pick[i]));
      issue[i] = pick[i];
      if (sym_valid[pick[i]] && sym_n[pick[i]] > largest_n)
        largest_n = sym_n[pick[i]];
      budget_total += symbol_cycles_limit(pick[i]);
    end
    $display("case %s: %0d configuration writes, %0d descriptors, %0d carrier words, %0d descriptors issued, largest N %0d",
             case_name, config_count, case_count, carrier_count, desc_count, largest_n);
  endtask

  // generous cycle limit of one symbol
  function automatic longint symbol_cycles_limit(int j);
    longint n = sym_n[j];
    if (!sym_valid[j])
      return 2000 * stall_factor;
    return 2 * stall_factor * (n + sym_ng[j] + n / 2 * log2(sym_n[j]) + n + 4000);
  endfunction

  // fill the memory model and poison the intermediate region
  task automatic load_memory();
    u_memory.load({"tests/cases/", case_name, "/memory.hex"});
    if (largest_n > 4096)
      u_memory.poison(inter_config, largest_n / 8);
  endtask

  // clk domain monitor, descriptor driver and status checker
  always @(posedge clk) begin
    logic [63:0] expected;
    int offset;
    cycle++;
    last_clk_edge = $realtime;

    // count edges in and after core reset
    if (!rst_n) begin
      if (!reset_at_edge)
        low_edges = 0;
      low_edges++;
      high_edges = 0;
      reset_at_edge = 1;
    end else begin
      high_edges++;
      reset_at_edge = 0;
      if (high_edges == 1)
        rise_cycle = cycle;
    end

    // no descriptor or read taken while draining
    if (!reset_at_edge && high_edges <= DRAIN_CYCLES) begin
      if (desc_valid && desc_ready)
        fail($sformatf("descriptor taken %0d cycles after rst_n rose", high_edges));
      if (mem_rd_req_valid)
        fail($sformatf("read request %0d cycles after rst_n rose", high_edges));
    end

    // hold rules of every handshake, which last until the third clk edge of a core reset
    if (checks_armed && ((rst_n && high_edges > 1) || (!rst_n && low_edges <= 3))) begin
      string when;
      when = (!rst_n && low_edges > 1) ? $sformatf(" (clk edge %0d of the core reset)", low_edges - 1) : "";
      if (desc_held && !desc_valid)
        fail("bench dropped desc_valid");
      if (stat_held && (!stat_valid || stat_data !== stat_held_data))
        fail({"stat_valid or stat_data changed before stat_ready", when});
      if (read_held && (!mem_rd_req_valid || {mem_rd_req_addr, mem_rd_req_tag} !== read_held_word))
        fail({"read request changed before mem_rd_req_ready", when});
      if (write_held && (!mem_wr_valid || {mem_wr_addr, mem_wr_data} !== write_held_word))
        fail({"write changed before mem_wr_ready", when});
    end
    desc_held = desc_valid && !desc_ready;
    stat_held = stat_valid && !stat_ready;
    stat_held_data = stat_data;
    read_held = mem_rd_req_valid && !mem_rd_req_ready;
    read_held_word = {mem_rd_req_addr, mem_rd_req_tag};
    write_held = mem_wr_valid && !mem_wr_ready;
    write_held_word = {mem_wr_addr, mem_wr_data};

    // status word
    if (stat_valid && stat_ready) begin
      if (!in_flight)
        fail($sformatf("status word %h with no descriptor in flight", stat_data));
      expected = status_words[1 + current];
      if (stat_data !== expected) begin
        $display("status of descriptor %0d: got      %h %s", current, stat_data, status_fields(stat_data));
        $display("status of descriptor %0d: expected %h %s", current, expected, status_fields(expected));
        fail($sformatf("status word of descriptor %0d differs from the model", current));
      end
      if (sym_valid[current] && carriers_done != sym_n[current] / 8)
        fail($sformatf("status of descriptor %0d taken after %0d of %0d carrier words", current,
                       carriers_done, sym_n[current] / 8));
      if (status_cycle < 0)
        status_cycle = cycle;
      if (p1_count > 0 && stat_data[7])
        p1_queue.push_back(current);
      symbol_done();
      in_flight = 0;
      status_next++;
      status_total++;
    end else if (stat_valid && in_flight && status_cycle < 0) begin
      status_cycle = cycle;
    end

    // read request
    if (mem_rd_req_valid && mem_rd_req_ready) begin
      if (!in_flight)
        fail($sformatf("read request of 0x%05h with no symbol in flight", mem_rd_req_addr));
      if (!sym_valid[current])
        fail($sformatf("read request of 0x%05h for invalid descriptor %0d", mem_rd_req_addr, current));
      if (tag_known && mem_rd_req_tag != tag_expected)
        fail($sformatf("read tag %0d, expected %0d", mem_rd_req_tag, tag_expected));
      tag_known = 1;
      tag_expected = mem_rd_req_tag + 6'd1;
      if (first_read_cycle < 0)
        first_read_cycle = cycle;
      read_requests++;
      symbol_reads++;
    end

    // write
    if (mem_wr_valid && mem_wr_ready) begin
      write_count++;
      if (!in_flight)
        fail($sformatf("write of 0x%05h with no symbol in flight", mem_wr_addr));
      if (!sym_valid[current])
        fail($sformatf("write of 0x%05h for invalid descriptor %0d", mem_wr_addr, current));
      offset = int'(mem_wr_addr) - sym_carrier[current];
      if (offset >= 0 && offset < sym_n[current] / 8) begin
        check_carrier(offset);
      end else if (sym_n[current] > 4096 && int'(mem_wr_addr) >= inter_current
                   && int'(mem_wr_addr) < inter_current + sym_n[current] / 8) begin
        inter_writes++;
        symbol_inter_writes++;
      end else begin
        fail($sformatf("write of 0x%05h outside the carriers (0x%05h, %0d words) and intermediate region (0x%05h) of descriptor %0d",
                       mem_wr_addr, sym_carrier[current], sym_n[current] / 8, inter_current, current));
      end
    end

    // descriptor taken
    if (desc_valid && desc_ready) begin
      if (in_flight)
        fail($sformatf("descriptor %0d taken while descriptor %0d is in flight", issue[desc_next], current));
      start_symbol();
      desc_next++;
      desc_gap = desc_gap_max > 0 ? u_memory.random_below(desc_gap_max + 1) : 0;
    end

    // abandon the symbol at the third edge of a core reset
    if (reset_at_edge && low_edges == 3) begin
      if (in_flight)
        $display("cycle %0d: descriptor %0d abandoned by the core reset", cycle, current);
      in_flight = 0;
      tag_known = 0;
      u_memory.new_epoch();
    end

    // restart the case from its first descriptor
    if (restart_request) begin
      restart_request = 0;
      desc_held = 0;
      desc_next = 0;
      status_next = 0;
      in_flight = 0;
      desc_valid <= 1'b0;
    end else if (desc_valid && !desc_ready) begin
      desc_valid <= 1'b1;
    end else if (desc_enable && desc_next < desc_count && desc_gap == 0) begin
      desc_valid <= 1'b1;
      desc_data <= desc_words[1 + issue[desc_next]];
      offer_cycle = cycle;
    end else begin
      desc_valid <= 1'b0;
      if (desc_gap > 0)
        desc_gap--;
    end

    // watchdogs
    if (cycle > run_limit)
      fail($sformatf("watchdog: run not finished after %0d clk cycles", run_limit));
    if (in_flight && cycle - accept_cycle > symbol_budget)
      fail($sformatf("watchdog: descriptor %0d not finished after %0d cycles", current, cycle - accept_cycle));
    if (in_flight || !rst_n)
      idle_since = cycle;
    if (accept_watch && desc_valid && cycle - idle_since > 20000 + DRAIN_CYCLES && cycle - offer_cycle > 20000 + DRAIN_CYCLES)
      fail($sformatf("watchdog: descriptor %0d not taken after %0d cycles", issue[desc_next], cycle - idle_since));

    stat_ready <= checks_armed && (stat_stall_pct == 0 || u_memory.random_below(100) >= stat_stall_pct);
  end

  // start the bookkeeping of one symbol
  function automatic void start_symbol();
    current = issue[desc_next];
    in_flight = 1;
    accepted_total++;
    accept_cycle = cycle;
    first_read_cycle = -1;
    first_carrier_cycle = -1;
    last_carrier_cycle = -1;
    status_cycle = -1;
    carriers_done = 0;
    symbol_reads = 0;
    symbol_inter_writes = 0;
    symbol_budget = symbol_cycles_limit(current);
    inter_current = inter_next;
    if (sym_valid[current] && sym_n[current] > 4096 && poison_each_symbol)
      u_memory.poison(inter_current, sym_n[current] / 8);
  endfunction

  // compare one carrier word with the model
  function automatic void check_carrier(int offset);
    int entry = sym_entry[current] + carriers_done;
    logic [255:0] expected = carrier_data[entry];
    if (offset < carriers_done)
      fail($sformatf("carrier word 0x%05h of descriptor %0d written twice", mem_wr_addr, current));
    if (offset > carriers_done)
      fail($sformatf("carrier word 0x%05h of descriptor %0d written before word 0x%05h", mem_wr_addr, current,
                     sym_carrier[current] + carriers_done));
    if (mem_wr_data !== expected) begin
      for (int p = 0; p < 8; p++)
        if (mem_wr_data[32*p +: 32] !== expected[32*p +: 32])
          $display("carrier %0d: got I %0d Q %0d, expected I %0d Q %0d", 8 * offset + p,
                   $signed(mem_wr_data[32*p +: 16]), $signed(mem_wr_data[32*p+16 +: 16]),
                   $signed(expected[32*p +: 16]), $signed(expected[32*p+16 +: 16]));
      fail($sformatf("carrier word %0d of descriptor %0d (channel %0d, %0dK) differs from the model", offset, current,
                     sym_channel[current], sym_n[current] / 1024));
    end
    if (first_carrier_cycle < 0)
      first_carrier_cycle = cycle;
    last_carrier_cycle = cycle;
    carriers_done++;
    carrier_total++;
  endfunction

  // report one finished symbol and keep its figures
  function automatic void symbol_done();
    int total;
    if (!sym_valid[current]) begin
      $display("cycle %0d: descriptor %0d invalid, status after %0d cycles", cycle, current, cycle - accept_cycle);
      return;
    end
    total = int'(last_carrier_cycle - accept_cycle);
    $display("cycle %0d: descriptor %0d done, channel %0d, %0dK, guard %0d, %0d cycles to the last carrier, status after %0d, %0d reads, %0d intermediate writes",
             cycle, current, sym_channel[current], sym_n[current] / 1024, sym_ng[current], total, status_cycle - accept_cycle,
             symbol_reads, symbol_inter_writes);
    if (sym_n[current] == 4096) begin
      $display("  costs: descriptor to first read %0d, first read to first carrier write %0d, carrier writes %0d, last carrier write to status %0d, fixed %0d",
               first_read_cycle - accept_cycle, first_carrier_cycle - first_read_cycle,
               last_carrier_cycle - first_carrier_cycle, status_cycle - last_carrier_cycle,
               total - sym_n[current] - sym_ng[current] - sym_n[current] / 2 * log2(sym_n[current]));
      if (total > cycles_4k_max)
        cycles_4k_max = total;
      if (first_read_cycle - accept_cycle > cost_read_max)
        cost_read_max = int'(first_read_cycle - accept_cycle);
      if (first_carrier_cycle - first_read_cycle > cost_first_write_max)
        cost_first_write_max = int'(first_carrier_cycle - first_read_cycle);
      if (last_carrier_cycle - first_carrier_cycle > cost_write_span_max)
        cost_write_span_max = int'(last_carrier_cycle - first_carrier_cycle);
      if (status_cycle - last_carrier_cycle > cost_tail_max)
        cost_tail_max = int'(status_cycle - last_carrier_cycle);
      if (status_cycle - accept_cycle > cost_status_max)
        cost_status_max = int'(status_cycle - accept_cycle);
    end
    if (sym_n[current] == 32768 && total > cycles_32k)
      cycles_32k = total;
  endfunction

  // Read P1_POSITION after each status word that reports a P1, before the
  // next acquisition symbol can find another one
  initial begin
    forever begin
      @(posedge clk);
      if (p1_queue.size() > 0) begin
        check_p1_position(p1_queue[0]);
        void'(p1_queue.pop_front());
      end
    end
  end

  task automatic check_p1_position(int j);
    logic [63:0] descriptor = desc_words[1 + j];
    logic [31:0] data;
    int position;
    int address;
    int nearest = -1;
    reg_read(REG_P1_POSITION, data);
    if (data[31] !== 1'b1 || data[22:20] !== descriptor[2:0] || data[27:24] !== descriptor[63:60])
      fail($sformatf("P1_POSITION 0x%08h after the P1 report of descriptor %0d (channel %0d, tag %0d) belongs to another symbol",
                     data, j, descriptor[2:0], descriptor[63:60]));
    position = int'($signed(data[17:0]));
    address = (8 * int'(descriptor[39:20]) + position) & 32'h7F_FFFF;
    for (int k = 0; k < p1_count; k++)
      if (int'(p1_words[1 + k][26:24]) == int'(descriptor[2:0])
          && (nearest < 0 || magnitude(address - int'(p1_words[1 + k][22:0])) < magnitude(address - int'(p1_words[1 + nearest][22:0]))))
        nearest = k;
    if (nearest >= 0 && magnitude(address - int'(p1_words[1 + nearest][22:0])) <= P1_TOLERANCE) begin
      p1_reports[nearest]++;
      $display("cycle %0d: descriptor %0d reports the P1 of channel %0d at sample %0d, peak at %0d", cycle, j,
               descriptor[2:0], address, p1_words[1 + nearest][22:0]);
    end else begin
      fail($sformatf("descriptor %0d reports a P1 at sample %0d of channel %0d, more than %0d samples from every P1 peak of the channel",
                     j, address, descriptor[2:0], P1_TOLERANCE));
    end
  endtask

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // Each P1 of a channel's back-to-back acquisition windows is reported once, near its peak
  task automatic check_p1_reports();
    int missed = 0;
    while (p1_queue.size() > 0)
      @(posedge clk);
    for (int k = 0; k < p1_count; k++) begin
      if (p1_reports[k] != 1) begin
        $display("P1 of channel %0d peaking at sample %0d reported %0d times, expected once within %0d samples of the peak",
                 p1_words[1 + k][26:24], p1_words[1 + k][22:0], p1_reports[k], P1_TOLERANCE);
        missed++;
      end
    end
    if (missed > 0)
      fail($sformatf("%0d of %0d P1 symbols not reported exactly once", missed, p1_count));
    else
      $display("cycle %0d: each of %0d P1 symbols reported once near its peak", cycle, p1_count);
  endtask

  // levels during and after a core reset
  always @(negedge clk) begin
    if (reset_at_edge && low_edges >= reset_check_from
        && (desc_ready !== 1'b0 || stat_valid !== 1'b0 || mem_rd_req_valid !== 1'b0 || mem_wr_valid !== 1'b0))
      fail($sformatf("handshake output high %0d clk edges into the core reset: desc_ready %b stat_valid %b mem_rd_req_valid %b mem_wr_valid %b",
                     low_edges, desc_ready, stat_valid, mem_rd_req_valid, mem_wr_valid));
    if (reset_at_edge && low_edges >= reset_check_from)
      checks_armed = 1;
    if (!reset_at_edge && checks_armed) begin
      if ($isunknown({desc_ready, stat_valid, mem_rd_req_valid, mem_wr_valid}))
        fail("unknown handshake output after reset");
      if (stat_valid && $isunknown(stat_data))
        fail("unknown stat_data");
      if (mem_rd_req_valid && $isunknown({mem_rd_req_addr, mem_rd_req_tag}))
        fail("unknown read request");
      if (mem_wr_valid && $isunknown({mem_wr_addr, mem_wr_data}))
        fail("unknown write");
    end
  end

  // handshake outputs move only at clk edges
  always @(desc_ready or stat_valid or mem_rd_req_valid or mem_wr_valid) begin
    if (checks_armed && $realtime != last_clk_edge)
      fail($sformatf("handshake output changed at %0.3f ns, the last clk edge was at %0.3f ns", $realtime, last_clk_edge));
  end

  // AHB outputs known after the fabric reset
  always @(negedge hclk) begin
    if (hresetn && u_ahb.reset_check_from == 4 && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail("unknown HREADYOUT or HRESP");
    if (hresetn && ahb_hreadyout && !ahb_hresp && u_ahb.data_active && u_ahb.data_ours && $isunknown(ahb_hrdata)
        && !u_ahb.data_phase.write)
      fail("unknown HRDATA");
  end

  // wait until the slave has left reset, three hclk edges after hresetn rises
  task automatic wait_fabric_left_reset();
    repeat (3) @(posedge hclk);
  endtask

  // register access tasks
  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    bit is_error;
    u_ahb.write(addr, data, is_error);
    if (is_error)
      fail($sformatf("ERROR response to the write of 0x%08h to 0x%04h", data, addr));
    note_write(addr, data);
  endtask

  function automatic void note_write(logic [15:0] addr, logic [31:0] data);
    if (addr >= CP_WINDOW && addr < CP_WINDOW + 16'h1000) begin
      cp_shadow[(addr - CP_WINDOW) >> 2] = data;
      cp_written[(addr - CP_WINDOW) >> 2] = 1;
    end else begin
      reg_shadow[addr] = data;
    end
    if (addr == REG_INTER_BASE)
      inter_next = int'(data[19:0]);
  endfunction

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    bit is_error;
    u_ahb.read(addr, data, is_error);
    if (is_error)
      fail($sformatf("ERROR response to the read of 0x%04h", addr));
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic expect_error(logic [15:0] addr, bit write, logic [2:0] size, string what);
    bit is_error;
    bit is_aborted;
    logic [31:0] data;
    u_ahb.wait_done(u_ahb.push(1'b1, 2'd2, addr, write, size, 32'hFFFF_FFFF, 0), is_error, data, is_aborted);
    if (!is_error)
      fail($sformatf("%s: %s of 0x%04h with size %0d got OKAY", what, write ? "write" : "read", addr, size));
  endtask

  // register field masks
  function automatic logic [31:0] reg_mask(logic [15:0] addr);
    case (addr)
      REG_CTRL: return 32'h0000_0001;
      REG_INTER_BASE: return 32'h000F_FFFF;
      REG_SHIFT: return 32'h0000_0F0F;
      REG_P1_THRESH: return 32'hFFFF_FFFF;
      REG_GAINS: return 32'h0000_0F0F;
      16'h0140, 16'h0144, 16'h0148, 16'h014C, 16'h0150, 16'h0154: return 32'h07FF_00FF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // wait until HSTATUS shows the core out of reset
  task automatic wait_core_ready(string what);
    logic [31:0] data;
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_HSTATUS, data);
      if (data[0] == 1'b0)
        return;
    end
    fail($sformatf("%s: HSTATUS bit 0 stays 1", what));
  endtask

  // power-up reset of both domains
  task automatic boot();
    repeat (12) @(posedge clk);
    u_memory.active = 1;
    @(posedge hclk);
    #(0.9);
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #(clk_period * 0.35);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    reset_check_from = 3;
    wait_core_ready("power-up");
    $display("cycle %0d: out of reset", cycle);
  endtask

  // apply the case configuration, holding back the last write that sets ENABLE
  task automatic configure(bit hold_enable);
    int ids [$];
    bit is_error;
    bit is_aborted;
    logic [31:0] data;
    int last = hold_enable ? config_count - 1 : config_count;
    for (int i = 1; i <= last; i++) begin
      ids.push_back(u_ahb.push_write(config_words[i][47:32], config_words[i][31:0]));
      note_write(config_words[i][47:32], config_words[i][31:0]);
      if (ids.size() == 8 || i == last) begin
        foreach (ids[k]) begin
          u_ahb.wait_done(ids[k], is_error, data, is_aborted);
          if (is_error || is_aborted)
            fail($sformatf("configuration write %0d got ERROR", i));
        end
        ids.delete();
      end
    end
    $display("cycle %0d: %0d configuration writes applied", cycle, last);
  endtask

  task automatic enable();
    reg_write(config_words[config_count][47:32], config_words[config_count][31:0]);
  endtask

  // run the descriptors until every status word is in
  task automatic run_all(string what);
    desc_enable = 1;
    wait (status_next == desc_count);
    repeat (300) @(posedge clk);
    desc_enable = 0;
    $display("cycle %0d: %s done, %0d status words, %0d carrier words", cycle, what, status_total, carrier_total);
  endtask

  // drop the case state and reload the memory for a replay
  task automatic restart_case();
    desc_enable = 0;
    restart_request = 1;
    @(posedge clk);
    @(posedge clk);
    inter_next = 0;
    load_memory();
  endtask

  // final checks and summary
  task automatic finish_run();
    logic [31:0] data;
    if (status_next != desc_count)
      fail($sformatf("%0d of %0d status words received", status_next, desc_count));
    reg_expect(REG_STATE, 32'h0, "engine idle at the end");
    $display("summary: test %s case %s seed %0d, %0d descriptors, %0d status words, %0d carrier words, %0d reads, %0d writes (%0d intermediate), %0d forwarded, peak outstanding %0d, peak latency %0d, %0d cycles",
             test_name, cases_run, seed, accepted_total, status_total, carrier_total, read_requests, write_count,
             inter_writes, u_memory.forwarded, u_memory.outstanding_peak, u_memory.latency_peak, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // P1 reports and counters of the case just run
  task automatic check_case();
    if (p1_count > 0)
      check_p1_reports();
    reg_expect(REG_SYMBOL_COUNT, symbol_count_base + desc_count, {"symbol count of case ", case_name});
    reg_expect(REG_DROP_COUNT, 32'h0, {"drop count of case ", case_name});
    $display("cycle %0d: case %s checked, %0d symbols, no drops, %0d P1 symbols", cycle, case_name, desc_count, p1_count);
  endtask

  // Take the idle block to the start of the next case as a user would: clear
  // ENABLE, reload the memory and rewrite the configuration. A restart keeps
  // a channel's derotator phase and resampler position, so the next case
  // must use none of the channels of this one to start as from reset.
  task automatic start_next_case();
    bit used [0:7];
    int shared = -1;
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_STATE, 32'h0, {"engine idle after case ", case_name});
    for (int i = 0; i < 8; i++)
      used[i] = 0;
    for (int i = 0; i < desc_count; i++)
      if (sym_valid[issue[i]])
        used[sym_channel[issue[i]]] = 1;
    symbol_count_base += desc_count;

    // drop the bookkeeping of the case
    restart_request = 1;
    @(posedge clk);
    @(posedge clk);
    pick.delete();

    case_name = next_case;
    next_case = "";
    cases_run = {cases_run, ", ", case_name};
    load_case();
    for (int j = 0; j < case_count && shared < 0; j++)
      if (sym_valid[j] && used[sym_channel[j]])
        shared = sym_channel[j];
    if (shared >= 0)
      fail($sformatf("case %s uses channel %0d of the case before it, whose derotator and resampler state a restart keeps",
                     case_name, shared));
    load_memory();
    run_limit = cycle + 4 * budget_total + 200000;
    $display("cycle %0d: block idle with ENABLE clear, memory reloaded for case %s", cycle, case_name);
    configure(0);
  endtask

  // a complete case with the port settings of the test, and the case that follows it
  task automatic test_case();
    boot();
    configure(0);
    run_all(case_name);
    check_case();
    if (test_name == "workload") begin
      $display("fixed costs of the 4K symbols (largest): descriptor to first read %0d, first read to first carrier write %0d, first to last carrier write %0d, last carrier write to status %0d, descriptor to status %0d",
               cost_read_max, cost_first_write_max, cost_write_span_max, cost_tail_max, cost_status_max);
      $display("FIGURE symbol_cycles_4k %0d", cycles_4k_max);
    end
    if (test_name == "sizes") begin
      if (cycles_32k == 0)
        fail("the sizes case has no 32K symbol");
      $display("32K symbol: %0d cycles to the last carrier, symbol time %0d cycles", cycles_32k, SYMBOL_TIME_32K);
      $display("FIGURE engine_share_32k_pct %0.1f", 100.0 * 8.0 * cycles_32k / SYMBOL_TIME_32K);
    end
    if (next_case != "") begin
      start_next_case();
      run_all(case_name);
      check_case();
    end
    finish_run();
  endtask

  // core register readback after a core reset
  task automatic expect_core_reset_values(int drops_min, int drops_max);
    logic [31:0] data;
    reg_expect(REG_CTRL, 32'h0, "CTRL after core reset");
    reg_expect(REG_STATE, 32'h0, "STATE after core reset");
    reg_expect(REG_INTER_BASE, 32'h0, "INTER_BASE after core reset");
    reg_expect(REG_SHIFT, 32'h0, "SHIFT after core reset");
    reg_expect(REG_P1_THRESH, 32'h0, "P1_THRESH after core reset");
    reg_expect(REG_GAINS, 32'h0, "GAINS after core reset");
    reg_expect(REG_SYMBOL_COUNT, 32'h0, "SYMBOL_COUNT after core reset");
    for (int i = 0; i < 6; i++)
      reg_expect(REG_CP_TABLE0 + 16'(4 * i), 32'h0, "CP_TABLE after core reset");
    reg_read(REG_DROP_COUNT, data);
    if (int'(data) < drops_min || int'(data) > drops_max)
      fail($sformatf("DROP_COUNT %0d after the core reset, %0d to %0d stale responses arrived after rst_n rose",
                     data, drops_min, drops_max));
    $display("cycle %0d: core registers at reset values, DROP_COUNT %0d (stale responses %0d to %0d)", cycle, data,
             drops_min, drops_max);
  endtask

  // AHB view while the core is in reset
  task automatic check_core_in_reset();
    logic [31:0] data;
    repeat (4) @(posedge hclk);
    reg_expect(REG_ID, ID_VALUE, "ID during core reset");
    reg_expect(REG_HSTATUS, 32'h1, "HSTATUS during core reset");
    expect_error(REG_CTRL, 1'b0, 3'd2, "core register during core reset");
    expect_error(REG_GAINS, 1'b1, 3'd2, "core register during core reset");
    expect_error(CP_WINDOW, 1'b0, 3'd2, "CP window during core reset");
  endtask

  // first accesses after rst_n rises, issued at the release
  task automatic release_core_reset();
    int id_ctrl;
    int id_status;
    bit error_ctrl;
    bit error_status;
    bit is_aborted;
    logic [31:0] data_ctrl;
    logic [31:0] data_status;
    logic [31:0] data;
    realtime bound;
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    bound = rst_rise_time + 4 * clk_period + 4 * HCLK_PERIOD;
    id_ctrl = u_ahb.push_read(REG_CTRL);
    id_status = u_ahb.push_read(REG_HSTATUS);
    u_ahb.wait_done(id_ctrl, error_ctrl, data_ctrl, is_aborted);
    u_ahb.wait_done(id_status, error_status, data_status, is_aborted);
    if (error_status)
      fail("ERROR response to HSTATUS after the core reset");
    if (data_status[0] && !error_ctrl)
      fail("core register answered OKAY while HSTATUS still shows the core in reset");
    if (!error_ctrl && data_ctrl !== 32'h0)
      fail($sformatf("CTRL reads 0x%08h in the first access after the core reset", data_ctrl));
    $display("cycle %0d: first access after rst_n rose: CTRL %s, HSTATUS %0d", cycle, error_ctrl ? "ERROR" : "OKAY",
             data_status[0]);

    // poll until the core is out of reset, within the stated bound
    while (data_status[0]) begin
      realtime issued = $realtime;
      reg_read(REG_HSTATUS, data_status);
      if (data_status[0] && issued > bound)
        fail($sformatf("HSTATUS bit 0 still 1 in a read issued %0.1f ns after rst_n rose", issued - rst_rise_time));
    end
    reg_expect(REG_CTRL, 32'h0, "CTRL once HSTATUS shows the core out of reset");
  endtask

  // stale responses that the core saw after rst_n rose
  function automatic void stale_window(output int must, output int may);
    must = 0;
    may = 0;
    foreach (u_memory.stale_cycles[i]) begin
      if (u_memory.stale_cycles[i] >= rise_cycle + 4)
        must++;
      else if (u_memory.stale_cycles[i] >= rise_cycle - 1)
        may++;
    end
    u_memory.stale_cycles.delete();
  endfunction

  // nonzero configured register for the reset checks
  function automatic logic [15:0] known_register();
    logic [15:0] candidates [5] = '{REG_GAINS, REG_SHIFT, REG_P1_THRESH, REG_INTER_BASE, REG_CTRL};
    foreach (candidates[i])
      if (reg_shadow.exists(candidates[i]) && (reg_shadow[candidates[i]] & reg_mask(candidates[i])) != 0)
        return candidates[i];
    return REG_CTRL;
  endfunction

  // replay the case from its start after a core reset
  task automatic replay(bit hold_enable);
    restart_case();
    configure(hold_enable);
  endtask

  // a read request waiting for mem_rd_req_ready stays offered until the third clk edge of the core reset
  task automatic expect_read_held(logic [25:0] word);
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(negedge clk);
      if (edge_count < 3 && (mem_rd_req_valid !== 1'b1 || {mem_rd_req_addr, mem_rd_req_tag} !== word))
        fail($sformatf("held read request %s at clk edge %0d of the core reset",
                       mem_rd_req_valid ? "changed" : "withdrawn", edge_count));
      if (edge_count == 3 && mem_rd_req_valid !== 1'b0)
        fail("read request still offered after the third clk edge of the core reset");
    end
    $display("cycle %0d: held read request kept at clk edges 1 and 2 of the core reset, withdrawn at edge 3", cycle);
  endtask

  task automatic test_core_reset();
    int must;
    int may;
    int id;
    bit is_error;
    bit is_aborted;
    logic [31:0] data;
    logic [15:0] known;
    logic [25:0] held_read;
    boot();
    configure(0);
    desc_enable = 1;

    // reset while a descriptor is offered and desc_ready is high
    $display("cycle %0d: core reset 1, descriptor handshake", cycle);
    do
      @(negedge clk);
    while (!(status_next >= 1 && desc_valid && desc_ready));
    #(clk_period * 0.1);
    rst_n = 1'b0;
    check_core_in_reset();
    wait (low_edges >= 8);
    @(negedge clk);
    #(clk_period * 0.2);
    release_core_reset();
    repeat (DRAIN_CYCLES + 40) @(posedge clk);
    stale_window(must, may);
    expect_core_reset_values(must, must + may);

    // reset with reads outstanding and a read request held by the port, the responses return late with reused tags
    replay(0);
    desc_enable = 1;
    $display("cycle %0d: core reset 2, reads outstanding", cycle);
    wait (in_flight && u_memory.outstanding >= 40);
    u_memory.read_stall_pct = 100;
    do
      @(negedge clk);
    while (!(mem_rd_req_valid && !mem_rd_req_ready));
    known = known_register();
    id = u_ahb.push_read(known);
    wait (u_ahb.data_phase.id == id);
    repeat (2) @(posedge hclk);
    @(negedge clk);
    $display("cycle %0d: %0d reads outstanding at the core reset, read request of 0x%05h tag %0d held", cycle,
             u_memory.outstanding, mem_rd_req_addr, mem_rd_req_tag);
    held_read = {mem_rd_req_addr, mem_rd_req_tag};
    #(clk_period * 0.1);
    rst_n = 1'b0;
    expect_read_held(held_read);
    u_memory.read_stall_pct = 0;
    u_ahb.wait_done(id, is_error, data, is_aborted);
    if (!is_error && data !== reg_shadow[known])
      fail($sformatf("read of 0x%04h waiting at the core reset returned OKAY with 0x%08h", known, data));
    $display("cycle %0d: register read waiting at the core reset ended with %s", cycle, is_error ? "ERROR" : "OKAY");
    wait (low_edges >= 6);
    #(clk_period * 0.6);
    release_core_reset();
    repeat (DRAIN_CYCLES + 40) @(posedge clk);
    stale_window(must, may);
    if (must + may == 0)
      fail("no stale response reached the block after the core reset");
    expect_core_reset_values(must, must + may);

    // reset while a carrier write is offered and a register read waits for the core
    replay(0);
    desc_enable = 1;
    $display("cycle %0d: core reset 3, write offered", cycle);
    do
      @(negedge clk);
    while (!(in_flight && carriers_done > 0 && mem_wr_valid));
    u_memory.write_stall_pct = 100;
    do
      @(negedge clk);
    while (!(mem_wr_valid && !mem_wr_ready));
    known = known_register();
    id = u_ahb.push_read(known);
    wait (u_ahb.data_phase.id == id);
    @(negedge clk);
    if (!mem_wr_valid)
      fail("bench lost the offered write before the core reset");
    #(clk_period * 0.05);
    rst_n = 1'b0;
    u_ahb.wait_done(id, is_error, data, is_aborted);
    if (!is_error && data !== reg_shadow[known])
      fail($sformatf("read of 0x%04h waiting at the core reset returned OKAY with 0x%08h", known, data));
    $display("cycle %0d: register read waiting at the core reset ended with %s", cycle, is_error ? "ERROR" : "OKAY");
    wait (low_edges >= 2);
    u_memory.write_stall_pct = 0;
    wait (low_edges >= 10);
    #(clk_period * 0.45);
    release_core_reset();
    repeat (DRAIN_CYCLES + 40) @(posedge clk);
    stale_window(must, may);
    expect_core_reset_values(must, must + may);

    // whole case again, bit-exact
    replay(0);
    run_all("replay after three core resets");
    reg_expect(REG_SYMBOL_COUNT, desc_count, "symbol count");
    finish_run();
  endtask

  // register that the case never uses, for writes during a fabric reset
  function automatic logic [15:0] free_register();
    bit used [6];
    bit acquisition = 0;
    for (int j = 0; j < case_count; j++) begin
      if (sym_valid[j])
        used[desc_words[1 + j][5:3]] = 1;
      if (desc_words[1 + j][9])
        acquisition = 1;
    end
    if (largest_n <= 4096)
      return REG_INTER_BASE;
    if (!acquisition)
      return REG_P1_THRESH;
    for (int i = 5; i >= 0; i--)
      if (!used[i])
        return REG_CP_TABLE0 + 16'(4 * i);
    return 16'h0;
  endfunction

  // configured registers unchanged
  task automatic expect_registers_kept(string what);
    foreach (reg_shadow[addr])
      reg_expect(addr, reg_shadow[addr] & reg_mask(addr), what);
  endtask

  task automatic test_fabric_reset();
    logic [15:0] target;
    logic [15:0] other;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    bit is_error;
    bit is_aborted;
    int id;
    longint completed;
    boot();
    configure(0);
    target = free_register();
    if (target == 16'h0)
      fail("the case leaves no register free for the fabric reset writes");
    other = known_register();
    reg_write(target, 32'h0005_A5A5 & reg_mask(target));
    previous = 32'h0005_A5A5 & reg_mask(target);
    desc_enable = 1;
    wait (in_flight);

    // writes cut by the fabric reset at several points of their wait
    for (int attempt = 0; attempt < 6; attempt++) begin
      value = (32'h0003_1C00 + 32'h0001_1111 * attempt) & reg_mask(target);
      id = u_ahb.push_write(target, value);
      wait (u_ahb.data_phase.id == id);
      repeat (attempt) @(posedge hclk);
      #(0.3 + 0.35 * attempt);
      hresetn = 1'b0;
      u_ahb.wait_done(id, is_error, data, is_aborted);
      repeat (6) @(posedge hclk);
      #(1.1);
      hresetn = 1'b1;
      wait_fabric_left_reset();
      u_ahb.read(target, data, is_error);
      if (is_error)
        fail("ERROR response to the first access after the fabric reset");
      if (data !== previous && data !== value) begin
        logic [31:0] again;
        u_ahb.read(target, again, is_error);
        if (!is_error && (again === previous || again === value))
          fail($sformatf("first read after the fabric reset returned 0x%08h with OKAY, a second read 0x%08h", data, again));
        fail($sformatf("write cut by the fabric reset left 0x%04h at 0x%08h, expected 0x%08h or 0x%08h", target, data,
                       previous, value));
      end
      $display("cycle %0d: write cut after %0d wait cycles %s", cycle, attempt, data === value ? "applied" : "dropped");
      previous = data;
      reg_shadow[target] = data;
      if (target == REG_INTER_BASE)
        inter_next = int'(data[19:0]);
    end

    // reads cut by the fabric reset, the next access must not take their answer
    for (int attempt = 0; attempt < 4; attempt++) begin
      id = u_ahb.push_read(target);
      wait (u_ahb.data_phase.id == id);
      repeat (attempt) @(posedge hclk);
      #(0.7 + 0.4 * attempt);
      hresetn = 1'b0;
      u_ahb.wait_done(id, is_error, data, is_aborted);
      repeat (5) @(posedge hclk);
      #(0.6);
      hresetn = 1'b1;
      wait_fabric_left_reset();
      u_ahb.read(other, data, is_error);
      if (is_error || data !== (reg_shadow[other] & reg_mask(other)))
        fail($sformatf("first read after the fabric reset got %s 0x%08h from 0x%04h, expected 0x%08h",
                       is_error ? "ERROR" : "OKAY", data, other, reg_shadow[other] & reg_mask(other)));
      $display("cycle %0d: read cut after %0d wait cycles, next read correct", cycle, attempt);
    end

    // ERROR responses cut by the fabric reset in their first cycle
    for (int attempt = 0; attempt < 2; attempt++) begin
      completed = u_ahb.reset_error_count;
      id = attempt == 0 ? u_ahb.push_read(16'h0008) : u_ahb.push(1'b1, 2'd2, REG_ID, 1'b0, 3'd1, '0, 0);
      wait (u_ahb.data_phase.id == id);
      #(0.4 + 1.2 * attempt);
      hresetn = 1'b0;
      u_ahb.wait_done(id, is_error, data, is_aborted);
      repeat (5) @(posedge hclk);
      #(0.8);
      hresetn = 1'b1;
      wait_fabric_left_reset();
      if (u_ahb.reset_error_count != completed + 1)
        fail($sformatf("ERROR response %0d was not under way when the fabric reset fell", attempt));
      reg_expect(other, reg_shadow[other] & reg_mask(other), "first read after an ERROR cut by the fabric reset");
      $display("cycle %0d: ERROR response cut in its first cycle, second cycle seen", cycle);
    end

    // fabric reset while idle, then a write in the first cycle
    @(posedge hclk);
    #(0.5);
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #(1.7);
    hresetn = 1'b1;
    wait_fabric_left_reset();
    reg_write(target, previous ^ (32'h0000_0101 & reg_mask(target)));
    reg_expect(target, previous ^ (32'h0000_0101 & reg_mask(target)), "write in the first cycle after the fabric reset");
    reg_expect(REG_ID, ID_VALUE, "ID after the fabric reset");
    expect_registers_kept("core register across fabric resets");

    run_all(case_name);
    reg_expect(REG_SYMBOL_COUNT, desc_count, "symbol count");
    reg_expect(REG_DROP_COUNT, 32'h0, "drop count");
    finish_run();
  endtask

  // free memory region for a moved intermediate area
  function automatic int free_region(int count);
    int run = 0;
    for (int addr = WORDS - 1; addr >= 0; addr--) begin
      bit busy = u_memory.loaded[addr];
      if (addr >= inter_config && addr < inter_config + largest_n / 8)
        busy = 1;
      for (int j = 0; j < case_count && !busy; j++) begin
        int sample = int'(desc_words[1 + j][39:20]) - int'($signed(desc_words[1 + j][19:12]));
        int span = (sym_n[j] + sym_ng[j]) / 8 + 64;
        if (addr >= sym_carrier[j] && addr < sym_carrier[j] + sym_n[j] / 8)
          busy = 1;
        if (addr >= sample - span && addr <= sample + span + 32)
          busy = 1;
      end
      run = busy ? 0 : run + 1;
      if (run == count)
        return addr;
    end
    return -1;
  endfunction

  task automatic test_ahb();
    logic [15:0] rw [10] = '{REG_INTER_BASE, REG_SHIFT, REG_P1_THRESH, REG_GAINS, 16'h0140, 16'h0144, 16'h0148,
                             16'h014C, 16'h0150, 16'h0154};
    logic [15:0] ro [6] = '{REG_ID, REG_HSTATUS, REG_STATE, REG_DROP_COUNT, REG_SYMBOL_COUNT, REG_P1_POSITION};
    logic [15:0] unmapped [10] = '{16'h0008, 16'h00FC, 16'h0124, 16'h013C, 16'h0158, 16'h0200, 16'h0FFC, 16'h2000,
                                   16'h8000, 16'hFFFC};
    int cp_words [8] = '{0, 1, 2, 3, 4, 5, 255, 1023};
    logic [31:0] cp_saved [8];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] ro_values [6];
    int ids [$];
    bit is_error;
    bit is_aborted;
    int retarget = -1;
    int new_base;
    logic [31:0] shift_value;
    logic [31:0] gains_value;
    boot();

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_HSTATUS, 32'h0, "HSTATUS");
    reg_expect(REG_CTRL, 32'h0, "CTRL reset value");
    foreach (rw[i])
      reg_expect(rw[i], 32'h0, "reset value");
    foreach (ro[i])
      reg_read(ro[i], ro_values[i]);
    if (ro_values[2] != 0 || ro_values[3] != 0 || ro_values[4] != 0 || ro_values[5] != 0)
      fail($sformatf("STATE 0x%08h DROP_COUNT 0x%08h SYMBOL_COUNT 0x%08h P1_POSITION 0x%08h after reset",
                     ro_values[2], ro_values[3], ro_values[4], ro_values[5]));
    $display("cycle %0d: reset values correct", cycle);

    // read and write every register
    foreach (rw[i]) begin
      reg_write(rw[i], 32'hFFFF_FFFF);
      reg_expect(rw[i], reg_mask(rw[i]), "all ones");
      reg_write(rw[i], 32'hA5A5_5A5A);
      reg_expect(rw[i], 32'hA5A5_5A5A & reg_mask(rw[i]), "pattern");
    end
    foreach (rw[i])
      reg_expect(rw[i], 32'hA5A5_5A5A & reg_mask(rw[i]), "pattern kept");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h1, "CTRL");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL");

    // read-only registers ignore writes
    foreach (ro[i]) begin
      u_ahb.wait_done(u_ahb.push_write(ro[i], ~ro_values[i]), is_error, data, is_aborted);
      reg_expect(ro[i], ro_values[i], "read-only register after a write");
    end
    $display("cycle %0d: register read and write correct", cycle);

    // back-to-back transfers with no idle cycle
    foreach (rw[i])
      ids.push_back(u_ahb.push_write(rw[i], 32'h0101_0101 * (i + 1)));
    foreach (rw[i])
      ids.push_back(u_ahb.push_read(rw[i]));
    ids.push_back(u_ahb.push_read(REG_ID));
    foreach (ids[k]) begin
      u_ahb.wait_done(ids[k], is_error, data, is_aborted);
      if (is_error)
        fail($sformatf("ERROR in back-to-back transfer %0d", k));
      if (k >= 10 && k < 20 && data !== ((32'h0101_0101 * (k - 9)) & reg_mask(rw[k - 10])))
        fail($sformatf("back-to-back read of 0x%04h gave 0x%08h", rw[k - 10], data));
      if (k == 20 && data !== ID_VALUE)
        fail("back-to-back read of ID");
    end
    ids.delete();

    // IDLE and BUSY cycles, SEQ beats and another slave with wait states
    ids.push_back(u_ahb.push(1'b1, 2'd0, REG_SHIFT, 1'b1, 3'd2, 32'h0, 0));
    ids.push_back(u_ahb.push(1'b1, 2'd2, REG_SHIFT, 1'b1, 3'd2, 32'h0000_0305, 0));
    ids.push_back(u_ahb.push(1'b1, 2'd1, REG_P1_THRESH, 1'b1, 3'd2, 32'hDEAD_BEEF, 0));
    ids.push_back(u_ahb.push(1'b1, 2'd3, REG_P1_THRESH, 1'b1, 3'd2, 32'h1234_5678, 0));
    ids.push_back(u_ahb.push(1'b1, 2'd1, REG_GAINS, 1'b1, 3'd2, 32'hFFFF_FFFF, 0));
    ids.push_back(u_ahb.push(1'b1, 2'd1, REG_GAINS, 1'b1, 3'd2, 32'hFFFF_FFFF, 0));
    ids.push_back(u_ahb.push(1'b1, 2'd3, REG_GAINS, 1'b1, 3'd2, 32'h0000_0A03, 0));
    ids.push_back(u_ahb.push(1'b0, 2'd2, REG_GAINS, 1'b1, 3'd2, 32'h0000_0000, 3));
    ids.push_back(u_ahb.push(1'b1, 2'd2, REG_SHIFT, 1'b0, 3'd2, 32'h0, 0));
    ids.push_back(u_ahb.push(1'b0, 2'd2, REG_SHIFT, 1'b0, 3'd2, 32'h0, 2));
    ids.push_back(u_ahb.push(1'b1, 2'd0, REG_SHIFT, 1'b0, 3'd2, 32'h0, 0));
    ids.push_back(u_ahb.push(1'b1, 2'd2, REG_P1_THRESH, 1'b0, 3'd2, 32'h0, 0));
    ids.push_back(u_ahb.push(1'b1, 2'd1, REG_GAINS, 1'b0, 3'd2, 32'h0, 0));
    ids.push_back(u_ahb.push(1'b1, 2'd3, REG_GAINS, 1'b0, 3'd2, 32'h0, 0));
    ids.push_back(u_ahb.push(1'b0, 2'd1, REG_GAINS, 1'b0, 3'd2, 32'h0, 0));
    foreach (ids[k]) begin
      u_ahb.wait_done(ids[k], is_error, data, is_aborted);
      if (is_error)
        fail($sformatf("ERROR in IDLE and BUSY sequence, step %0d", k));
      if (k == 8 && data !== 32'h0000_0305)
        fail($sformatf("SHIFT reads 0x%08h after a burst with BUSY cycles", data));
      if (k == 11 && data !== 32'h1234_5678)
        fail($sformatf("P1_THRESH reads 0x%08h, a BUSY cycle wrote it", data));
      if (k == 13 && data !== 32'h0000_0A03)
        fail($sformatf("GAINS reads 0x%08h after BUSY cycles", data));
    end
    ids.delete();
    $display("cycle %0d: IDLE, BUSY, SEQ and other-slave transfers correct", cycle);

    // ERROR for wrong size, unaligned and unmapped addresses
    reg_write(REG_INTER_BASE, 32'h0000_1234);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(REG_INTER_BASE, 1'b1, 3'(size), "wrong size");
        expect_error(REG_INTER_BASE, 1'b0, 3'(size), "wrong size");
        expect_error(REG_ID, 1'b0, 3'(size), "wrong size");
      end
    for (int byte_offset = 1; byte_offset < 4; byte_offset++) begin
      expect_error(REG_INTER_BASE + 16'(byte_offset), 1'b1, 3'd2, "unaligned");
      expect_error(REG_INTER_BASE + 16'(byte_offset), 1'b0, 3'd2, "unaligned");
      expect_error(CP_WINDOW + 16'(byte_offset), 1'b0, 3'd2, "unaligned");
    end
    foreach (unmapped[i]) begin
      expect_error(unmapped[i], 1'b0, 3'd2, "unmapped");
      expect_error(unmapped[i], 1'b1, 3'd2, "unmapped");
    end
    reg_expect(REG_INTER_BASE, 32'h0000_1234, "INTER_BASE after refused writes");

    // back-to-back errors and an OKAY straight after an error
    ids.push_back(u_ahb.push(1'b1, 2'd2, 16'h0008, 1'b0, 3'd2, 32'h0, 0));
    ids.push_back(u_ahb.push(1'b1, 2'd2, REG_INTER_BASE, 1'b0, 3'd1, 32'h0, 0));
    ids.push_back(u_ahb.push(1'b1, 2'd2, REG_INTER_BASE, 1'b0, 3'd2, 32'h0, 0));
    foreach (ids[k]) begin
      u_ahb.wait_done(ids[k], is_error, data, is_aborted);
      if (is_error != (k < 2))
        fail($sformatf("response %0d of the error sequence is %s", k, is_error ? "ERROR" : "OKAY"));
      if (k == 2 && data !== 32'h0000_1234)
        fail("INTER_BASE read after two ERROR responses");
    end
    ids.delete();

    // restore the reset values
    foreach (rw[i])
      reg_write(rw[i], 32'h0);
    $display("cycle %0d: ERROR responses correct", cycle);

    // CP window, each word changes only its own 32 bits
    foreach (cp_words[i])
      reg_read(CP_WINDOW + 16'(4 * cp_words[i]), cp_saved[i]);
    foreach (cp_words[i])
      reg_write(CP_WINDOW + 16'(4 * cp_words[i]), 32'hC0DE_0000 ^ (32'h0101_0101 * cp_words[i]));
    foreach (cp_words[i])
      reg_expect(CP_WINDOW + 16'(4 * cp_words[i]), 32'hC0DE_0000 ^ (32'h0101_0101 * cp_words[i]), "CP window");
    foreach (cp_words[i])
      reg_write(CP_WINDOW + 16'(4 * cp_words[i]), cp_saved[i]);
    for (int i = 0; i < 1024; i++)
      cp_written[i] = 0;
    $display("cycle %0d: CP window read and write correct", cycle);

    // configuration, read back before ENABLE
    configure(1);
    foreach (reg_shadow[addr])
      reg_expect(addr, reg_shadow[addr] & reg_mask(addr), "configured register");
    for (int i = 0; i < 1024; i++)
      if (cp_written[i])
        reg_expect(CP_WINDOW + 16'(4 * i), cp_shadow[i], "configured CP word");
    enable();
    $display("cycle %0d: configuration read back", cycle);

    // CP window refused while ENABLE is set
    expect_error(CP_WINDOW, 1'b0, 3'd2, "CP window with ENABLE set");
    expect_error(CP_WINDOW + 16'h0004, 1'b1, 3'd2, "CP window with ENABLE set");

    // register writes during the first symbol, undone before the next descriptor, must leave it unchanged
    for (int j = 0; j + 1 < desc_count; j++)
      if (retarget < 0 && sym_valid[j] && sym_valid[j + 1] && sym_n[j] > 4096 && sym_n[j + 1] > 4096)
        retarget = j;
    new_base = -1;
    if (retarget >= 0) begin
      new_base = free_region(largest_n / 8);
      if (new_base < 0)
        fail("no free memory region for the moved intermediate area");
      u_memory.poison(new_base, largest_n / 8);
    end
    shift_value = reg_shadow.exists(REG_SHIFT) ? reg_shadow[REG_SHIFT] : 32'h0;
    gains_value = reg_shadow.exists(REG_GAINS) ? reg_shadow[REG_GAINS] : 32'h0;
    desc_enable = 1;
    wait (in_flight);
    reg_read(REG_STATE, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATE 0x%08h while a symbol is in flight", data));
    expect_error(CP_WINDOW, 1'b0, 3'd2, "CP window while busy");
    reg_write(REG_SHIFT, shift_value ^ 32'h0000_0303);
    reg_write(REG_GAINS, gains_value ^ 32'h0000_0505);
    reg_expect(REG_SHIFT, (shift_value ^ 32'h0000_0303) & reg_mask(REG_SHIFT), "SHIFT written during a symbol");
    reg_expect(REG_GAINS, (gains_value ^ 32'h0000_0505) & reg_mask(REG_GAINS), "GAINS written during a symbol");
    if (retarget == 0) begin
      reg_write(REG_INTER_BASE, 32'(new_base));
      $display("cycle %0d: INTER_BASE moved to 0x%05h during descriptor 0", cycle, new_base);
    end
    accept_watch = 0;
    reg_write(REG_CTRL, 32'h0);
    if (!(in_flight && current == 0))
      fail("descriptor 0 ended before the register writes, the case is too short for this test");
    expect_error(CP_WINDOW, 1'b1, 3'd2, "CP window while busy with ENABLE clear");
    expect_error(CP_WINDOW, 1'b0, 3'd2, "CP window while busy with ENABLE clear");

    // the symbol in flight finishes, no new descriptor is taken
    wait (status_next == 1);
    repeat (2000) @(posedge clk);
    if (in_flight || accepted_total != 1)
      fail("descriptor taken with ENABLE clear");
    reg_expect(REG_STATE, 32'h0, "STATE after the symbol with ENABLE clear");
    reg_write(REG_SHIFT, shift_value);
    reg_write(REG_GAINS, gains_value);
    if (cp_written[0])
      reg_expect(CP_WINDOW, cp_shadow[0], "CP word after refused writes");
    if (cp_written[1])
      reg_expect(CP_WINDOW + 16'h0004, cp_shadow[1], "CP word after refused writes");
    reg_write(REG_CTRL, 32'h1);
    accept_watch = 1;
    $display("cycle %0d: ENABLE and busy rules of the CP window correct", cycle);

    // move the intermediate area during a later symbol
    if (retarget > 0) begin
      wait (accepted_total == retarget + 1);
      reg_write(REG_INTER_BASE, 32'(new_base));
      if (!(in_flight && current == retarget))
        fail("descriptor ended before the INTER_BASE write, the case is too short for this test");
      $display("cycle %0d: INTER_BASE moved to 0x%05h during descriptor %0d", cycle, new_base, retarget);
    end
    if (retarget < 0)
      $display("note: case %s has no two large symbols in a row, INTER_BASE is not moved", case_name);

    run_all(case_name);
    reg_expect(REG_SYMBOL_COUNT, desc_count, "symbol count");
    reg_expect(REG_DROP_COUNT, 32'h0, "drop count");
    finish_run();
  endtask

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "workload", "sizes", "p1", "timing", "inter", "pilots", "offset", "acquisition", "acquisition_cp":
        case_name = test_name;
      "stalls": case_name = "workload";
      "ahb": case_name = "inter";
      "core_reset", "fabric_reset": case_name = "timing";
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_name));
    cases_run = case_name;

    // The acquisition run goes on with the acquisition_cp case, because the sign-off bench takes twelve runs at most
    if (test_name == "acquisition")
      next_case = "acquisition_cp";
    void'($value$plusargs("then=%s", next_case));
    u_memory.seed(seed);
    if (next_case != "")
      $display("test %s, case %s then case %s, seed %0d", test_name, case_name, next_case, seed);
    else
      $display("test %s, case %s, seed %0d", test_name, case_name, seed);

    // port behaviour of each test
    case (test_name)
      "workload", "sizes": begin
        u_memory.read_latency = LATENCY_MAX;
      end
      "p1", "timing": begin
        u_memory.read_latency = 0;
        u_memory.post_delay_max = 16;
      end
      "inter": begin
        u_memory.read_latency = 0;
        u_memory.post_delay_max = 1500;
        u_memory.junk_when_idle = 1;
      end
      "ahb": begin
        u_memory.read_latency = 0;
        u_memory.post_delay_max = 32;

        // Take the 8K and the 16K symbol, which the register writes need.
        if (case_name == "inter")
          pick = '{0, 1};
      end
      "stalls": begin
        u_memory.read_latency = 0;
        u_memory.read_stall_pct = 30;
        u_memory.write_stall_pct = 30;
        u_memory.post_delay_max = 200;
        u_memory.junk_when_idle = 1;
        stat_stall_pct = 50;
        desc_gap_max = 300;
        stall_factor = 4;

        // Take both symbols of channels 0 and 1, so that the second symbols read their pilots under the stalls.
        if (case_name == "workload")
          pick = '{0, 1, 8, 9};
      end
      "core_reset": begin
        u_memory.read_latency = LATENCY_MAX;
        u_memory.post_delay_max = 32;
      end
      default: begin
        u_memory.read_latency = 0;
        u_memory.post_delay_max = 32;
      end
    endcase

    load_case();
    load_memory();
    run_limit = 4 * budget_total + 200000;

    case (test_name)
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      default: test_case();
    endcase
  end

endmodule
