`timescale 1ns/1ps

module dce_tb;

  // CLOCKS AND RESETS
  real period_ns = 0.937;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int cycle = 0;                    // core edges since time 0

  initial begin
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // The ring clock starts at 3.3 ns so that its edges drift across the core clock.
  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [31:0]  m_axi_araddr;
  logic [5:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata = '0;
  logic [5:0]   m_axi_rid = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         psum_valid;
  logic         psum_ready = 1'b0;
  logic [127:0] psum_data;
  logic         psum_last;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [127:0] load_data = '0;
  logic         load_kind = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         test_mode = 1'b0;
  logic [10:0]  scan_out;

  dce_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .psum_valid     (psum_valid),
    .psum_ready     (psum_ready),
    .psum_data      (psum_data),
    .psum_last      (psum_last),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_data      (load_data),
    .load_kind      (load_kind),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (11'b0),
    .scan_out       (scan_out)
  );

  // VERDICT
  int errors = 0;
  string test = "workload";

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR test=%s cycle %0d (%0.3f ns): %s", test, cycle, $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // LAYER CASES
  // A case is written by the reference model as four files: registers and counts, load words, output words in
  // order, and every line of the feature map with its address and the slices that may fetch it. A case that
  // feeds the slices one pixel at a time has a fifth, with each slice's reads in the order of the victim rule.
  typedef struct packed {
    logic [5:0][31:0] regs;        // FM_SIZE, OUT_SIZE, LAYER, FM_BASE, ROW_STRIDE, CG_STRIDE
    int               weight_words;
    int               offset_words;
    int               pixels;
    int               line_count;
    int               lookups;
    int               slice_lines; // lines each slice must fetch at least once
    int               tag;
    int               cgs;
    int               set_load;    // most lines that one slice maps to one set of one bank
    int               reads;       // reads in the victim rule's order, 0 when the order is not checked
    int               slow_latency;
    int               hits;        // HITS of a case whose reads are checked in order
  } layer_case_t;

  logic [31:0]  cfg_image [0:31];
  logic [143:0] load_image [0:8191];
  logic [127:0] psum_image [0:2047];
  logic [167:0] line_image [0:4095];
  logic [35:0]  reads_image [0:4095];

  // Partial sums depend on COLUMNS, and the cases hold them at the package's setting. A run at another setting names
  // the folder where the model wrote that setting's partial sums, with +psum_dir=FOLDER/ (make bench-columns).
  string psum_dir = "tests/cases/";
  initial void'($value$plusargs("psum_dir=%s", psum_dir));

  function automatic layer_case_t read_case(string name);
    layer_case_t c;
    $readmemh({"tests/cases/", name, ".cfg.hex"}, cfg_image);
    for (int k = 0; k < 6; k++) c.regs[k] = cfg_image[k];
    c.weight_words = cfg_image[6];
    c.offset_words = cfg_image[7];
    c.pixels = cfg_image[8];
    c.line_count = cfg_image[9];
    c.lookups = cfg_image[10];
    c.slice_lines = cfg_image[11];
    c.tag = cfg_image[12];
    c.cgs = cfg_image[13];
    c.set_load = cfg_image[14];
    c.reads = cfg_image[15];
    c.slow_latency = cfg_image[16];
    c.hits = cfg_image[17];
    if (c.pixels <= 0 || c.pixels > 2048 || c.line_count > 4096 || c.weight_words + c.offset_words > 8192 ||
        c.reads > 4096) begin
      fail({"case file unreadable: ", name});
      $display("BENCH FAIL");
      $finish;
    end
    return c;
  endfunction

  // LOAD STREAM SOURCE
  logic [143:0] load_queue [$];    // idle cycles before the word, load_kind and load_data
  int  load_gap_pct = 0;
  int  load_wait = -1;
  bit  load_junk = 0;              // offer a junk weight word while the core is in reset
  bit  load_junk_shown = 0;
  bit  load_after_offset = 1;
  int  weight_starts [$];          // edge of each first weight word of a layer
  int  load_cycles [$];            // edge of every load word taken
  int  first_load_after_reset = -1;
  int  progress = 0;               // edge of the last transfer on any core port

  always @(posedge clk) begin
    if (load_valid && load_ready) begin
      if (!rst_n || load_junk_shown) begin
        fail("load word accepted during core reset");
      end else if (load_queue.size() == 0) begin
        fail("load word accepted that was never offered");
      end else begin
        void'(load_queue.pop_front());
        load_wait = -1;
        if (load_kind && load_after_offset) weight_starts.push_back(cycle);
        load_after_offset = !load_kind;
        load_cycles.push_back(cycle);
        progress = cycle;
        if (first_load_after_reset < 0) first_load_after_reset = cycle;
      end
    end

    if (!rst_n) begin
      load_valid <= load_junk;
      load_kind <= 1'b1;
      load_data <= {4{32'hDEAD_BEEF}};
      load_after_offset = 1;
      load_junk_shown = load_junk;
    end else if (load_junk_shown || !(load_valid && !load_ready)) begin
      load_junk_shown = 0;
      if (load_queue.size() > 0 && load_wait < 0) load_wait = int'(load_queue[0][143:132]);
      if (load_wait > 0) begin
        load_wait--;
        load_valid <= 1'b0;
      end else if (load_queue.size() > 0 && $urandom_range(99) >= load_gap_pct) begin
        load_valid <= 1'b1;
        load_kind <= load_queue[0][128];
        load_data <= load_queue[0][127:0];
      end else begin
        load_valid <= 1'b0;
      end
    end
  end

  function automatic void queue_loads(string name);
    layer_case_t c = read_case(name);
    $readmemh({"tests/cases/", name, ".load.hex"}, load_image);
    for (int k = 0; k < c.weight_words + c.offset_words; k++) load_queue.push_back(load_image[k]);
  endfunction

  // AXI READ SLAVE
  // Every line of the running layer is held by address. A read must name a line of that layer that the slice in
  // its id looks up, with an id that is not in flight. Lines that the case marks slow answer after its slow
  // latency, so that a pixel's later samples wait behind its first.
  logic [127:0] line_data [bit [31:0]];
  logic [3:0]   line_slices [bit [31:0]];
  bit           line_slow [bit [31:0]];
  int           line_tag [bit [31:0]];
  int  active_tag = -1;

  logic         out_busy [64];
  logic [127:0] out_data [64];
  int           out_due [64];
  int  outstanding = 0;
  int  layer_reads = 0;
  int  read_mode = 0;              // 0 random order, 1 oldest first, 2 slice bursts, 3 gathered
  int  gather_count = 16;          // reads held back in mode 3 before all are answered
  int  last_read_cycle = 0;
  int  latency_min = 2;
  int  latency_max = 20;
  int  fixed_latency = 0;
  int  arready_pct = 100;
  int  rgap_pct = 0;
  bit  inject_resp_error = 0;
  int  last_slice = 0;
  bit  ar_waiting = 0;
  logic [31:0] ar_held_address;
  logic [5:0]  ar_held_id;
  int  read_cycles [$];            // edge of every accepted read of the layer
  int  first_reads [4];            // edge of each slice's first read of the layer, -1 before it
  int  slice_reads [bit [33:0]];   // reads of the layer by {slice, address}
  bit  read_once = 0;              // every line of a slice stays cached once fetched
  int  slow_latency = 0;           // latency of the lines that the case marks slow
  bit  read_order = 0;
  logic [31:0] order_queue [4][$]; // lines each slice must read next, in order

  initial for (int k = 0; k < 64; k++) out_busy[k] = 1'b0;

  function automatic void release_reads();
    for (int k = 0; k < 64; k++) if (out_busy[k]) out_due[k] = cycle;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 64; k++) out_busy[k] = 1'b0;
      outstanding = 0;
      ar_waiting = 0;
      m_axi_rvalid <= 1'b0;
    end else begin
      // address channel
      if (ar_waiting && (!m_axi_arvalid || m_axi_araddr !== ar_held_address || m_axi_arid !== ar_held_id)) begin
        fail($sformatf("AR dropped or changed before arready: was id %0d address %08x", ar_held_id, ar_held_address));
      end
      ar_waiting = 0;
      if (m_axi_arvalid) begin
        if (m_axi_arlen !== 8'd0 || m_axi_arsize !== 3'b100 || m_axi_arburst !== 2'b01) begin
          fail($sformatf("AR len %0d size %0d burst %0d", m_axi_arlen, m_axi_arsize, m_axi_arburst));
        end
        if (m_axi_arready) begin
          if (out_busy[m_axi_arid]) begin
            fail($sformatf("AR id %0d reused while in flight", m_axi_arid));
          end else if (!line_data.exists(m_axi_araddr) || line_tag[m_axi_araddr] != active_tag) begin
            fail($sformatf("AR address %08x is no line of the running layer", m_axi_araddr));
          end else begin
            if (!line_slices[m_axi_araddr][m_axi_arid[5:4]]) begin
              fail($sformatf("AR address %08x: slice %0d looks up no corner on that line", m_axi_araddr,
                             m_axi_arid[5:4]));
            end
            if (read_once && slice_reads.exists({m_axi_arid[5:4], m_axi_araddr})) begin
              fail($sformatf("AR address %08x read again by slice %0d, which holds every line it has fetched",
                             m_axi_araddr, m_axi_arid[5:4]));
            end
            slice_reads[{m_axi_arid[5:4], m_axi_araddr}] = 1;
            if (read_order) begin
              if (order_queue[m_axi_arid[5:4]].size() == 0) begin
                fail($sformatf("AR address %08x: slice %0d reads more lines than the victim rule gives",
                               m_axi_araddr, m_axi_arid[5:4]));
              end else begin
                logic [31:0] next_line;
                next_line = order_queue[m_axi_arid[5:4]].pop_front();
                if (next_line !== m_axi_araddr) begin
                  fail($sformatf("AR address %08x: slice %0d should read %08x next, by the victim rule",
                                 m_axi_araddr, m_axi_arid[5:4], next_line));
                end
              end
            end
            out_busy[m_axi_arid] = 1'b1;
            out_data[m_axi_arid] = line_data[m_axi_araddr];
            case (read_mode)
              0: out_due[m_axi_arid] = cycle + $urandom_range(latency_max, latency_min);
              1: out_due[m_axi_arid] = cycle + fixed_latency;
              3: out_due[m_axi_arid] = cycle + 1000000;
              default: out_due[m_axi_arid] = cycle + 24;
            endcase
            if (line_slow[m_axi_araddr] && slow_latency > 0) out_due[m_axi_arid] = cycle + slow_latency;
            outstanding++;
            last_read_cycle = cycle;
            if (read_mode == 3 && outstanding >= gather_count) release_reads();
          end
          layer_reads++;
          read_cycles.push_back(cycle);
          if (first_reads[m_axi_arid[5:4]] < 0) first_reads[m_axi_arid[5:4]] = cycle;
          progress = cycle;
        end else begin
          ar_waiting = 1;
          ar_held_address = m_axi_araddr;
          ar_held_id = m_axi_arid;
        end
      end

      // data channel
      if (m_axi_rvalid && m_axi_rready) begin
        out_busy[m_axi_rid] = 1'b0;
        outstanding--;
        progress = cycle;
      end
      // gathered reads that stay short of the count are answered once reads stop
      if (read_mode == 3 && outstanding > 0 && cycle - last_read_cycle > 40) release_reads();
      if (!m_axi_rvalid || m_axi_rready) begin
        int pick;
        int count;
        pick = -1;
        count = 0;
        for (int k = 0; k < 64; k++) begin
          if (out_busy[k] && out_due[k] <= cycle) begin
            case (read_mode)
              0: begin
                count++;
                if ($urandom_range(count - 1) == 0) pick = k;
              end
              1, 3: if (pick < 0 || out_due[k] < out_due[pick]) pick = k;
              default: begin
                if (pick < 0 || (k[5:4] == last_slice[1:0] && pick[5:4] != last_slice[1:0])) pick = k;
              end
            endcase
          end
        end
        if (pick >= 0 && (read_mode != 0 || $urandom_range(99) >= rgap_pct)) begin
          m_axi_rvalid <= 1'b1;
          m_axi_rid <= pick[5:0];
          m_axi_rdata <= out_data[pick];
          m_axi_rresp <= inject_resp_error ? 2'b10 : 2'b00;
          m_axi_rlast <= 1'b1;
          inject_resp_error = 0;
          last_slice = pick[5:4];
        end else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rdata <= {8{16'hBAD0}};
        end
      end
    end
    m_axi_arready <= ($urandom_range(99) < arready_pct);
  end

  // PARTIAL SUM SINK
  logic [128:0] expect_queue [$];
  int  psum_ready_pct = 100;
  int  psum_run = 0;
  bit  psum_waiting = 0;
  logic [128:0] psum_held;
  int  layer_words = 0;
  int  psum_cycles [$];            // edge of every word of the layer
  int  last_cycles [$];            // edge of every word with psum_last
  bit  layer_last_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      psum_waiting = 0;
    end else begin
      if (psum_waiting && (!psum_valid || {psum_last, psum_data} !== psum_held)) begin
        fail("psum word changed or dropped while psum_ready was low");
      end
      psum_waiting = 0;
      if (psum_valid && psum_ready) begin
        if (expect_queue.size() == 0) begin
          fail($sformatf("psum word not expected: %032x last %0d", psum_data, psum_last));
        end else begin
          logic [128:0] expected;
          expected = expect_queue.pop_front();
          if ({psum_last, psum_data} !== expected) begin
            fail($sformatf("psum word %0d: expected %032x last %0d, seen %032x last %0d", layer_words,
                           expected[127:0], expected[128], psum_data, psum_last));
          end
        end
        psum_cycles.push_back(cycle);
        layer_words++;
        progress = cycle;
        if (psum_last) begin
          last_cycles.push_back(cycle);
          layer_last_seen = 1;
        end
      end else if (psum_valid) begin
        psum_waiting = 1;
        psum_held = {psum_last, psum_data};
      end
    end

    // ready comes in runs, so that the collector also sees long stalls
    if (psum_run > 0) begin
      psum_run--;
    end else begin
      psum_ready <= ($urandom_range(99) < psum_ready_pct);
      psum_run = (psum_ready_pct >= 100) ? 0 : $urandom_range(24, 0);
    end
  end

  // CORE RESET WINDOW
  // The valid and ready outputs must be low at every edge from the first one at which rst_n is low until four
  // edges after it rises, or two in test mode.
  int core_quiet = 0;
  int first_rready_after_reset = 0;

  always @(posedge clk) begin
    if (m_axi_rready && first_rready_after_reset < 0) first_rready_after_reset = cycle;
    if (!rst_n || core_quiet > 0) begin
      if (m_axi_arvalid || m_axi_rready || psum_valid || load_ready) begin
        fail($sformatf("core reset: arvalid %0d rready %0d psum_valid %0d load_ready %0d",
                       m_axi_arvalid, m_axi_rready, psum_valid, load_ready));
      end
    end
    if (!rst_n) begin
      core_quiet = test_mode ? 2 : 4;
    end else if (core_quiet > 0) begin
      core_quiet--;
    end
  end

  // REGISTER RING
  logic [47:0] ring_queue [$];     // packets seen on ring_out, byte 0 in bits [7:0]
  logic [47:0] ring_assembly;
  int  ring_count = 0;
  int  ring_low_edges = 0;
  int  ring_quiet = 0;
  int  ring_gap_pct = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_quiet = 2;
      if (ring_low_edges >= 4 && ring_out_valid) fail("ring_out_valid high during ring reset");
    end else begin
      ring_low_edges = 0;
      if (ring_quiet > 0) begin
        if (ring_out_valid) fail("ring_out_valid high in the two ring cycles after ring reset");
        ring_quiet--;
      end
      if (ring_out_valid) begin
        ring_assembly[8 * ring_count +: 8] = ring_out_data;
        ring_count++;
        if (ring_count == 6) begin
          ring_queue.push_back(ring_assembly);
          ring_count = 0;
        end
      end
    end
  end

  logic [8:0] ring_tx [$];          // one entry a ring cycle: valid and byte

  always @(posedge ring_clk) begin
    if (ring_tx.size() > 0) begin
      {ring_in_valid, ring_in_data} <= ring_tx.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // Every packet goes through this one process, which keeps the generated model small.
  logic [47:0] ring_request;
  logic [47:0] ring_reply;
  bit  ring_busy = 0;

  initial forever begin
    int waited;
    wait (ring_busy);
    for (int k = 0; k < 6; k++) begin
      while (ring_gap_pct > 0 && $urandom_range(99) < ring_gap_pct) ring_tx.push_back(9'h0);
      ring_tx.push_back({1'b1, ring_request[8 * k +: 8]});
    end
    waited = 0;
    while (ring_queue.size() == 0 && waited < 60) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_queue.size() == 0) begin
      fail($sformatf("ring packet %012x never came out", ring_request));
      ring_reply = '0;
    end else begin
      ring_reply = ring_queue.pop_front();
    end
    ring_busy = 0;
  end

  task automatic ring_packet(input logic [47:0] packet, output logic [47:0] seen);
    ring_request = packet;
    ring_busy = 1;
    wait (!ring_busy);
    seen = ring_reply;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [47:0] seen;
    ring_packet({value, address, 8'h40}, seen);
    if (seen !== {value, address, 8'hC0}) begin
      fail($sformatf("write %02x: response %012x, expected %012x", address, seen, {value, address, 8'hC0}));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [47:0] seen;
    ring_packet({$urandom(), address, 8'h80}, seen);
    if (seen[15:0] !== {address, 8'hC0}) fail($sformatf("read %02x: response header %04x", address, seen[15:0]));
    value = seen[47:16];
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %02x reads %08x, expected %08x under mask %08x", address, value, expected, mask));
    end
  endtask

  // LAYER SEQUENCE
  bit  resp_error_expected = 0;
  int  layer_start_cycle = 0;

  task automatic configure(layer_case_t c);
    for (int k = 0; k < 6; k++) reg_write(8'h08 + k, c.regs[k]);
  endtask

  task automatic start_layer(string name, layer_case_t c);
    logic [31:0] status;
    $readmemh({psum_dir, name, ".psum.hex"}, psum_image);
    $readmemh({"tests/cases/", name, ".lines.hex"}, line_image);
    for (int k = 0; k < c.pixels; k++) expect_queue.push_back({k == c.pixels - 1, psum_image[k]});
    for (int k = 0; k < c.line_count; k++) begin
      line_data[line_image[k][159:128]] = line_image[k][127:0];
      line_slices[line_image[k][159:128]] = line_image[k][163:160];
      line_tag[line_image[k][159:128]] = c.tag;
      line_slow[line_image[k][159:128]] = line_image[k][164];
    end
    for (int s = 0; s < 4; s++) order_queue[s].delete();
    if (c.reads > 0) begin
      $readmemh({"tests/cases/", name, ".reads.hex"}, reads_image);
      for (int k = 0; k < c.reads; k++) order_queue[reads_image[k][33:32]].push_back(reads_image[k][31:0]);
    end
    read_order = (c.reads > 0);
    slow_latency = c.slow_latency;
    active_tag = c.tag;
    slice_reads.delete();
    // A slice reads each line once wherever no set of a bank receives more than four of its lines.
    read_once = (c.set_load <= 4);
    layer_words = 0;
    layer_reads = 0;
    layer_last_seen = 0;
    psum_cycles.delete();
    read_cycles.delete();
    for (int s = 0; s < 4; s++) first_reads[s] = -1;
    layer_start_cycle = cycle;
    reg_write(8'h00, 32'h1);
    reg_read(8'h01, status);
    if (!status[0] && !layer_last_seen) fail($sformatf("%s: STATUS.busy reads 0 right after the start", name));
  endtask

  task automatic wait_last(string name, int limit = 40000);
    while (!layer_last_seen) begin
      @(posedge clk);
      if (cycle - progress > limit) begin
        fail($sformatf("%s: no progress for %0d cycles, %0d words out, %0d loads queued, %0d reads in flight",
                       name, limit, layer_words, load_queue.size(), outstanding));
        finish_bench();
      end
    end
  endtask

  task automatic wait_idle(string name, real limit_ns = 3000.0);
    logic [31:0] status;
    realtime begin_ns = $realtime;
    do begin
      reg_read(8'h01, status);
      if ($realtime - begin_ns > limit_ns) begin
        fail($sformatf("%s: STATUS.busy still 1 %0.0f ns after the last word", name, limit_ns));
        return;
      end
    end while (status[0]);
  endtask

  task automatic finish_layer(string name, layer_case_t c);
    logic [31:0] status;
    logic [31:0] done;
    logic [31:0] hits;
    logic [31:0] misses;
    wait_last(name);
    wait_idle(name);
    reg_read(8'h01, status);
    reg_read(8'h02, done);
    reg_read(8'h03, hits);
    reg_read(8'h04, misses);
    if (layer_words != c.pixels) fail($sformatf("%s: %0d words out, expected %0d", name, layer_words, c.pixels));
    if (expect_queue.size() != 0) fail($sformatf("%s: %0d words missing", name, expect_queue.size()));
    if (done != c.pixels) fail($sformatf("%s: PIXELS_DONE %0d, expected %0d", name, done, c.pixels));
    if (c.reads > 0 && hits != c.hits) fail($sformatf("%s: HITS %0d, expected %0d", name, hits, c.hits));
    if (hits + misses != c.lookups) begin
      fail($sformatf("%s: HITS %0d + MISSES %0d, expected %0d lookups", name, hits, misses, c.lookups));
    end
    if (layer_reads > misses) fail($sformatf("%s: %0d reads but only %0d misses", name, layer_reads, misses));
    if (layer_reads < c.slice_lines) begin
      fail($sformatf("%s: %0d reads, fewer than the %0d lines the slices need", name, layer_reads, c.slice_lines));
    end
    if (read_once && layer_reads != c.slice_lines) begin
      fail($sformatf("%s: %0d reads, expected each of the %0d slice lines once", name, layer_reads, c.slice_lines));
    end
    if (outstanding != 0) fail($sformatf("%s: %0d reads still unanswered at the end", name, outstanding));
    for (int s = 0; s < 4; s++) begin
      if (read_order && order_queue[s].size() != 0) begin
        fail($sformatf("%s: slice %0d read %0d lines fewer than the victim rule gives", name, s,
                       order_queue[s].size()));
      end
    end
    read_order = 0;
    if (status[1] !== resp_error_expected) fail($sformatf("%s: STATUS.resp_error %0d", name, status[1]));
    $display("layer %s: %0d words, %0d reads, hits %0d, misses %0d, %0d cycles from start", name, layer_words,
             layer_reads, hits, misses, cycle - layer_start_cycle);
    active_tag = -1;
    resp_error_expected = 0;
  endtask

  task automatic wait_loads(int remaining);
    int begin_cycle = cycle;
    while (load_queue.size() > remaining) begin
      @(posedge clk);
      if (cycle - begin_cycle > 20000) begin
        fail("load stream stalled");
        return;
      end
    end
  endtask

  task automatic expect_quiet(string name, int cycles);
    int words = layer_words;
    int reads = layer_reads;
    logic [31:0] status;
    repeat (cycles) @(posedge clk);
    if (layer_words != words || layer_reads != reads) fail($sformatf("%s: port activity with no layer running", name));
    reg_read(8'h01, status);
    if (status[0]) fail($sformatf("%s: STATUS.busy reads 1 with no layer running", name));
  endtask

  // Layer steps run in this one process, for the same reason as the ring's.
  string layer_command;
  string layer_name;
  bit  layer_busy = 0;

  initial forever begin
    layer_case_t c;
    wait (layer_busy);
    c = read_case(layer_name);
    case (layer_command)
      "configure": configure(c);
      "load": queue_loads(layer_name);
      "preload": begin
        queue_loads(layer_name);
        wait_loads(0);
      end
      "start": start_layer(layer_name, c);
      "finish": finish_layer(layer_name, c);
      default: fail({"unknown layer step ", layer_command});
    endcase
    layer_busy = 0;
  end

  task automatic layer(string command, string name);
    layer_command = command;
    layer_name = name;
    layer_busy = 1;
    wait (!layer_busy);
  endtask

  task automatic run_layer(string name, bit preload = 0);
    layer("configure", name);
    layer(preload ? "preload" : "load", name);
    layer("start", name);
    layer("finish", name);
  endtask

  // RESETS
  task automatic power_on();
    logic [31:0] status;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #25.7 ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(period_ns * 0.3) rst_n = 1'b1;
    #100.0;
    reg_read(8'h01, status);
    if (status[0]) fail("STATUS.busy reads 1 after power-on reset");
  endtask

  // Reset the core in the middle of a cycle, hold it, and release it a quarter period after edge C0. The first
  // load word is offered from edge C1 and must be taken at edge C5, the first that the interface allows. In test
  // mode the two synchronizer stages are bypassed, which brings that edge forward to C3.
  task automatic core_reset(string next_layer, int hold, logic [31:0] fm_size);
    logic [31:0] value;
    int c0;
    int edge_index;
    int first_edge = test_mode ? 3 : 5;
    #(period_ns * 0.41) rst_n = 1'b0;
    load_junk = 1;
    load_queue.delete();
    load_wait = -1;
    expect_queue.delete();
    active_tag = -1;
    first_rready_after_reset = -1;
    reg_read(8'h08, value);
    if (value !== fm_size) fail($sformatf("core reset: FM_SIZE reads %08x during the reset", value));
    repeat (hold) @(posedge clk);
    load_junk = 0;
    queue_loads(next_layer);
    load_gap_pct = 0;
    first_load_after_reset = -1;
    @(posedge clk);
    #(period_ns * 0.25) rst_n = 1'b1;
    c0 = cycle;
    wait (cycle >= c0 + 5);
    edge_index = first_load_after_reset - c0 + 1;
    if (first_load_after_reset < 0 || edge_index != first_edge) begin
      fail($sformatf("core reset: first load word not taken at edge C%0d (%0d)", first_edge, edge_index));
    end else begin
      $display("core reset: first load word taken at edge C%0d", edge_index);
    end
    edge_index = first_rready_after_reset - c0 + 1;
    if (first_rready_after_reset < 0 || edge_index != first_edge) begin
      fail($sformatf("core reset: m_axi_rready not first high at edge C%0d (%0d)", first_edge, edge_index));
    end
    #90.0;
    reg_read(8'h01, value);
    if (value[0]) fail("core reset: STATUS.busy still 1 about 100 ns after the reset");
  endtask

  // Reset the ring after three bytes of a packet. The next packet's first byte is driven right after edge E2, in
  // the first ring cycle out of reset, and must be taken.
  task automatic ring_reset_mid_packet(output logic [31:0] first_value);
    logic [47:0] seen;
    int gaps = ring_gap_pct;
    ring_tx.push_back(9'h180);
    ring_tx.push_back(9'h101);
    ring_tx.push_back(9'h100);
    wait (ring_tx.size() == 0);
    @(posedge ring_clk);
    #3.1 ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #2.2 ring_rst_n = 1'b1;
    @(posedge ring_clk);
    #5.0;
    ring_count = 0;
    ring_queue.delete();
    ring_gap_pct = 0;
    ring_packet({32'h0, 8'h08, 8'h80}, seen);
    ring_gap_pct = gaps;
    if (seen[15:0] !== 16'h08C0) fail($sformatf("ring reset: first packet came back as %012x", seen));
    first_value = seen[47:16];
  endtask

  // FIGURES
  // Rates are least-squares slopes of the word times, which the collector's buffering does not bias at the ends.
  function automatic real slope(int first, int last, int step);
    real n = 0.0;
    real sum_x = 0.0;
    real sum_y = 0.0;
    real sum_xy = 0.0;
    real sum_xx = 0.0;
    for (int k = first; k <= last; k += step) begin
      real x = real'((k - first) / step);
      real y = real'(psum_cycles[k] - psum_cycles[first]);
      n += 1.0;
      sum_x += x;
      sum_y += y;
      sum_xy += x * y;
      sum_xx += x * x;
    end
    return (n * sum_xy - sum_x * sum_y) / (n * sum_xx - sum_x * sum_x);
  endfunction

  task automatic throughput(int first, int last, int cgs, output real pixel_cycles, output real sample_cycles);
    pixel_cycles = slope(first, last, 1) / cgs;
    sample_cycles = slope(first + (4 - first % 4) % 4, last, 4) / (9 * cgs);
  endtask

  function automatic int reads_between(int from_cycle, int to_cycle);
    int count = 0;
    foreach (read_cycles[k]) if (read_cycles[k] > from_cycle && read_cycles[k] <= to_cycle) count++;
    return count;
  endfunction

  // RUNS
  initial begin
    int seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns COLUMNS %0d partial sums from %s", test, seed, period_ns,
             dce_pkg::COLUMNS, psum_dir);
    fork
      begin
        #(40000.0 + (test == "registers" ? 50000.0 : 0.0) + (test == "workload" ? 30000 : 20000) * period_ns +
          (test == "set_conflict" ? 230000 : 0) * period_ns);
        fail("watchdog");
        finish_bench();
      end
    join_none
    power_on();
    case (test)
      "workload": run_workload();
      "misses": run_misses();
      "wide_map": run_wide_map();
      "edges": run_edges();
      "backpressure": run_backpressure();
      "layers": run_layers();
      "partial_group": run_partial_group();
      "set_conflict": run_set_conflict();
      "fill_timing": run_fill_timing();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "registers": run_registers();
      default: fail({"unknown test ", test});
    endcase
    finish_bench();
  end

  // Steady state starts at output row 8, when every slice holds the lines of its folded band.
  task automatic run_workload();
    layer_case_t c = read_case("workload");
    real pixel_cycles;
    real sample_cycles;
    latency_min = 8;
    latency_max = 24;
    layer("configure", "workload");
    layer("load", "workload");
    layer("start", "workload");
    layer("finish", "workload");
    throughput(256, c.pixels - 1, c.cgs, pixel_cycles, sample_cycles);
    $display("steady state: words 256 to %0d, %0d reads in that window", c.pixels - 1,
             reads_between(psum_cycles[256], psum_cycles[c.pixels - 1]));
    $display("FIGURE pixel_cycles %0.3f", pixel_cycles);
    $display("FIGURE sample_cycles %0.3f", sample_cycles);
    if (pixel_cycles > 9.0) $display("note: pixel_cycles above the 9.0 target");
    if (sample_cycles > 4.0) $display("note: sample_cycles above the 4.0 target");
  endtask

  task automatic run_misses();
    latency_min = 10;
    latency_max = 60;
    arready_pct = 70;
    rgap_pct = 20;
    psum_ready_pct = 90;
    load_gap_pct = 10;
    layer("configure", "misses");
    layer("load", "misses");
    layer("start", "misses");
    inject_resp_error = 1;
    resp_error_expected = 1;
    layer("finish", "misses");
    run_layer("edges_c");
  endtask

  task automatic run_wide_map();
    layer_case_t c = read_case("wide_map");
    real pixel_cycles;
    real sample_cycles;
    latency_min = 10;
    latency_max = 30;
    layer("configure", "wide_map");
    layer("load", "wide_map");
    layer("start", "wide_map");
    layer("finish", "wide_map");
    throughput(0, c.pixels - 1, c.cgs, pixel_cycles, sample_cycles);
    $display("FIGURE fills_per_sample %0.3f", real'(layer_reads) / (c.pixels * 9 * c.cgs));
    $display("FIGURE wide_map_pixel_cycles %0.3f", pixel_cycles);
  endtask

  task automatic run_edges();
    latency_min = 0;
    latency_max = 40;
    arready_pct = 80;
    rgap_pct = 10;
    psum_ready_pct = 80;
    run_layer("edges_a");
    run_layer("edges_b", 1);
    run_layer("edges_c");
  endtask

  task automatic run_backpressure();
    latency_min = 4;
    latency_max = 50;
    arready_pct = 40;
    rgap_pct = 40;
    psum_ready_pct = 20;
    load_gap_pct = 60;
    ring_gap_pct = 30;
    run_layer("backpressure");
    psum_ready_pct = 5;
    load_gap_pct = 0;
    run_layer("partial_11");
  endtask

  // A preloaded layer runs while the next two layers' words wait in the load stream. The input buffer may take a
  // layer's first two weight words early, and no more, before the layer ahead has sent its last word.
  task automatic run_layers();
    latency_min = 2;
    latency_max = 30;
    psum_ready_pct = 70;
    layer("configure", "layers_a");
    layer("load", "layers_a");
    wait_loads(0);
    layer("load", "layers_b");
    layer("start", "layers_a");
    layer("configure", "layers_b");
    layer("finish", "layers_a");
    layer("start", "layers_b");
    layer("load", "layers_c");
    layer("configure", "layers_c");
    layer("finish", "layers_b");
    layer("start", "layers_c");
    layer("finish", "layers_c");
    if (weight_starts.size() != 3 || last_cycles.size() != 3) begin
      fail($sformatf("layers: %0d weight starts and %0d last words", weight_starts.size(), last_cycles.size()));
    end else begin
      for (int k = 1; k < 3; k++) begin
        int early = 0;
        foreach (load_cycles[n]) begin
          if (load_cycles[n] >= weight_starts[k] && load_cycles[n] <= last_cycles[k - 1]) early++;
        end
        if (early > 2) begin
          fail($sformatf("layers: weights of layer %0d taken at edge %0d, %0d words before layer %0d ended",
                         k, weight_starts[k], early, k - 1));
          $display("last word of layer %0d at edge %0d", k - 1, last_cycles[k - 1]);
        end
      end
    end
  endtask

  // With its offsets preloaded, every slice has a pixel ready at the start. The generator deals the samples in turn and
  // the read master serves the slices' line requests in turn. The first sample of each slice of this case reads a
  // line, so the four slices' first reads fall within a few frames.
  task automatic first_read_spread(string name, int limit);
    int first = first_reads[0];
    int last = first_reads[0];
    for (int s = 1; s < 4; s++) begin
      if (first_reads[s] < first) first = first_reads[s];
      if (first_reads[s] > last) last = first_reads[s];
    end
    if (first < 0 || last - first > limit) begin
      fail($sformatf("%s: first reads of slices 0 to 3 at %0d, %0d, %0d and %0d cycles from the start, over %0d apart",
                     name, first_reads[0] - layer_start_cycle, first_reads[1] - layer_start_cycle,
                     first_reads[2] - layer_start_cycle, first_reads[3] - layer_start_cycle, limit));
    end
  endtask

  // The last layer is started before the sequencer sends any of its words. It must wait for them without a read or
  // an output word, and report busy meanwhile.
  task automatic run_partial_group();
    latency_min = 1;
    latency_max = 16;
    psum_ready_pct = 60;
    run_layer("partial_49", 1);
    first_read_spread("partial_49", 12);
    run_layer("partial_11");
    layer("configure", "partial_1");
    layer("start", "partial_1");
    repeat (300) @(posedge clk);
    if (layer_reads != 0 || layer_words != 0) begin
      fail($sformatf("start before load: %0d reads and %0d words before the first load word", layer_reads,
                     layer_words));
    end
    reg_expect(8'h01, 32'h1, 32'h1);
    layer("load", "partial_1");
    layer("finish", "partial_1");
  endtask

  task automatic run_set_conflict();
    latency_min = 5;
    latency_max = 40;
    run_layer("set_five");
    read_mode = 1;
    fixed_latency = 40;
    run_layer("miss_hits");
    fixed_latency = 4;
    run_layer("serial");
    run_layer("victim_order");
  endtask

  task automatic run_fill_timing();
    read_mode = 1;
    for (int latency = 0; latency <= 4; latency++) begin
      fixed_latency = latency;
      $display("fill latency %0d", latency);
      run_layer("fill");
    end
    read_mode = 2;
    run_layer("fill");
    read_mode = 3;
    run_layer("fill_burst");
  endtask

  // Resets in mid-layer, after an odd and after an even number of starts, each followed by a whole layer. The third
  // is taken in test mode, with the core clock still at speed.
  task automatic run_core_reset();
    layer_case_t a = read_case("core_a");
    latency_min = 2;
    latency_max = 30;
    for (int round = 0; round < 3; round++) begin
      if (round == 1) run_layer("partial_1");
      layer("configure", "core_a");
      layer("load", "core_a");
      layer("start", "core_a");
      wait (layer_words >= (round == 0 ? 40 : 3));
      for (int k = 0; k < 300 && outstanding == 0; k++) @(posedge clk);
      test_mode = (round == 2);
      core_reset("core_b", round == 1 ? 90 : 12, a.regs[0]);
      expect_quiet("core reset", 300);
      test_mode = 1'b0;
      layer("configure", "core_b");
      layer("start", "core_b");
      layer("finish", "core_b");
    end
  endtask

  task automatic run_ring_reset();
    logic [31:0] value;
    latency_min = 2;
    latency_max = 30;
    layer("configure", "ring_a");
    layer("load", "ring_a");
    layer("start", "ring_a");
    wait (layer_words >= 30);
    ring_reset_mid_packet(value);
    if (value !== 32'h0) fail($sformatf("ring reset: FM_SIZE reads %08x after the reset", value));
    reg_read(8'h01, value);
    if (!value[0] && !layer_last_seen) fail("ring reset: STATUS.busy reads 0 while the layer runs");
    layer("finish", "ring_a");
    expect_quiet("ring reset", 2000);

    layer("configure", "ring_b");
    layer("load", "ring_b");
    layer("start", "ring_b");
    wait (layer_words >= 10);
    ring_reset_mid_packet(value);
    layer("finish", "ring_b");
    expect_quiet("ring reset", 2000);

    // with the core idle, busy reads 0 once a snapshot has arrived
    ring_reset_mid_packet(value);
    #150.0;
    reg_expect(8'h01, 32'h1, 32'h0);
  endtask

  task automatic run_registers();
    layer_case_t c = read_case("registers");
    logic [47:0] seen;
    logic [47:0] packet;
    logic [31:0] saved [4];
    logic [31:0] known [14];
    logic [7:0] unknown [8] = '{8'h05, 8'h06, 8'h07, 8'h0E, 8'h0F, 8'h10, 8'h7F, 8'hFF};
    logic [31:0] masks [6] = '{32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_0037, 32'hFFFF_FFF0, 32'h00FF_FFF0,
                               32'h00FF_FFF0};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    ring_gap_pct = 25;

    // start while busy
    layer("configure", "registers");
    layer("load", "registers");
    layer("start", "registers");
    reg_write(8'h00, 32'h1);
    layer("finish", "registers");
    expect_quiet("start while busy", 1500);
    reg_write(8'h00, 32'h0);
    expect_quiet("start bit clear", 200);

    // read and write of every register
    foreach (patterns[p]) begin
      for (int k = 0; k < 6; k++) reg_write(8'h08 + k, patterns[p] ^ (32'h0101_0101 << k));
      for (int k = 0; k < 6; k++) begin
        logic [31:0] value;
        logic [31:0] expected = patterns[p] ^ (32'h0101_0101 << k);
        reg_read(8'h08 + k, value);
        if ((value & masks[k]) !== (expected & masks[k])) begin
          fail($sformatf("register %02x reads %08x after writing %08x", 8'h08 + k, value, expected));
        end
        if (k >= 3 && (value & ~masks[k]) !== 32'h0) begin
          fail($sformatf("register %02x: unused bits read %08x", 8'h08 + k, value));
        end
      end
    end
    for (int k = 0; k < 4; k++) reg_read(8'h01 + k, saved[k]);
    for (int k = 0; k < 4; k++) reg_write(8'h01 + k, 32'hFFFF_FFFF);
    for (int k = 0; k < 4; k++) reg_expect(8'h01 + k, 32'hFFFF_FFFF, saved[k]);
    foreach (unknown[k]) begin
      reg_write(unknown[k], 32'hFFFF_FFFF);
      reg_expect(unknown[k], 32'hFFFF_FFFF, 32'h0);
    end
    reg_expect(8'h02, 32'hFFFF_FFFF, c.pixels);

    // packets for other nodes pass with the hop count less one, and nothing is written
    reg_write(8'h08, 32'h0000_1234);
    for (int hop = 1; hop < 64; hop += 9) begin
      packet = {$urandom(), 8'h08, 2'b01, hop[5:0]};
      ring_packet(packet, seen);
      if (seen !== {packet[47:8], 2'b01, hop[5:0] - 6'd1}) begin
        fail($sformatf("write hop %0d came out as %012x", hop, seen));
      end
      packet = {$urandom(), 8'h08, 2'b10, hop[5:0]};
      ring_packet(packet, seen);
      if (seen !== {packet[47:8], 2'b10, hop[5:0] - 6'd1}) begin
        fail($sformatf("read hop %0d came out as %012x", hop, seen));
      end
    end
    packet = {$urandom(), 8'h08, 2'b01, 6'd63};
    ring_packet(packet, seen);
    if (seen !== {packet[47:8], 2'b01, 6'd62}) fail($sformatf("write hop 63 came out as %012x", seen));
    reg_expect(8'h08, 32'hFFFF, 32'h1234);

    // empty packets and responses pass unchanged
    for (int k = 0; k < 6; k++) begin
      packet = {$urandom(), k[1] ? 8'h08 : 8'($urandom()), k[0] ? 2'b11 : 2'b00, k[2] ? 6'd0 : 6'($urandom())};
      ring_packet(packet, seen);
      if (seen !== packet) fail($sformatf("packet %012x came out as %012x", packet, seen));
    end
    reg_expect(8'h08, 32'hFFFF, 32'h1234);
    reg_expect(8'h01, 32'h1, 32'h0);

    // every address: unknown ones read 0, and writing them changes no register
    ring_gap_pct = 0;
    for (int k = 0; k < 6; k++) reg_write(8'h08 + k, patterns[2] ^ (32'h0103_0507 << k));
    for (int k = 0; k < 14; k++) reg_read(8'(k), known[k]);
    for (int address = 0; address < 256; address++) begin
      logic [31:0] value;
      reg_read(8'(address), value);
      if (address >= 1 && address < 14 && address != 5 && address != 6 && address != 7) begin
        if (value !== known[address]) begin
          fail($sformatf("register %02x reads %08x, earlier %08x", address, value, known[address]));
        end
      end else if (value !== 32'h0) begin
        fail($sformatf("address %02x reads %08x, expected 0", address, value));
      end
    end
    for (int address = 1; address < 256; address++) begin
      if (address >= 8 && address < 14) continue;
      reg_write(8'(address), 32'hFFFF_FFFF);
    end
    for (int k = 0; k < 14; k++) begin
      if (k >= 5 && k < 8) continue;
      reg_expect(8'(k), 32'hFFFF_FFFF, known[k]);
    end
    expect_quiet("writes to unknown addresses", 200);
  endtask

endmodule
