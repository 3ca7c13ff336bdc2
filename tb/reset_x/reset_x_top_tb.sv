// Four-state reset bench for the top netlist with its four slices, both resets together, then idle.
`timescale 1ns/1ps

module reset_x_top_tb;

  localparam real RELEASE_NS = 60.2;  // six ring cycles, over sixty core cycles
  localparam int IDLE_CYCLES = 2000;
  localparam int CONTROLS = 9;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int edges = 0;                    // core edges since time 0
  int ring_edges = 0;               // ring edges since time 0
  int released_edges = 0;           // core edges since rst_n rose
  int ring_released_edges = 0;      // ring edges since ring_rst_n rose

  always #0.4685 clk = ~clk;

  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    if (rst_n) begin
      released_edges <= released_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (ring_rst_n) begin
      ring_released_edges <= ring_released_edges + 1;
    end
  end

  // Both resets are asynchronous at the top and are released between edges of both clocks.
  initial begin
    #(RELEASE_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // DUT
  wire         m_axi_arvalid;
  wire [31:0]  m_axi_araddr;
  wire [5:0]   m_axi_arid;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_rready;
  wire         psum_valid;
  wire [127:0] psum_data;
  wire         psum_last;
  wire         load_ready;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire [10:0]  scan_out;

  dce_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (128'd0),
    .m_axi_rid      (6'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .psum_valid     (psum_valid),
    .psum_ready     (1'b1),
    .psum_data      (psum_data),
    .psum_last      (psum_last),
    .load_valid     (1'b0),
    .load_ready     (load_ready),
    .load_data      (128'd0),
    .load_kind      (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (11'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  // The valid, ready and last outputs of the top port table, and the AR channel's fixed burst fields.
  // Addresses, ids, partial sums and ring bytes are qualified by a valid. scan_out carries a chain only in
  // shift mode.
  string names [CONTROLS] = '{"m_axi_arvalid", "m_axi_rready", "psum_valid", "load_ready", "psum_last",
                              "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "ring_out_valid"};
  int unknowns = 0;
  int highs = 0;
  int known_from [CONTROLS];

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      known_from[i] = -1;
    end
  end

  // A sample is taken on the falling edge and stands for the rising edge that follows. An unknown sample
  // fails once the output must work, and a sample that must be low fails when it is not.
  task automatic check(input int index, input logic [7:0] value, input bit working, input bit low,
                       input string clock_edge);
    if ((^value) === 1'bx) begin
      known_from[index] = -1;
      if (working) begin
        if (unknowns < 10) begin
          $display("RESET_X %s is %0b at %s", names[index], value, clock_edge);
        end
        unknowns = unknowns + 1;
      end
    end else begin
      if (known_from[index] < 0) begin
        known_from[index] = (index == CONTROLS - 1) ? ring_edges + 1 : edges + 1;
      end
      if (low && value != 8'd0) begin
        if (highs < 10) begin
          $display("RESET_X %s is high at %s, where it must be low", names[index], clock_edge);
        end
        highs = highs + 1;
      end
    end
  endtask

  // CORE OUTPUTS
  // The raw reset gates the four valid and ready outputs, so they are checked from time 0 and must be low
  // until the fourth edge after rst_n rises. The other outputs must be known from the first edge after it.
  always @(negedge clk) begin
    string clock_edge;
    bit in_reset;
    if (rst_n) begin
      clock_edge = $sformatf("clk edge %0d, edge %0d after rst_n rose", edges + 1, released_edges + 1);
    end else begin
      clock_edge = $sformatf("clk edge %0d, in reset", edges + 1);
    end
    in_reset = !rst_n || released_edges + 1 <= 4;
    check(0, {7'd0, m_axi_arvalid}, 1'b1, in_reset, clock_edge);
    check(1, {7'd0, m_axi_rready}, 1'b1, in_reset, clock_edge);
    check(2, {7'd0, psum_valid}, 1'b1, in_reset, clock_edge);
    check(3, {7'd0, load_ready}, 1'b1, in_reset, clock_edge);
    check(4, {7'd0, psum_last}, rst_n, 1'b0, clock_edge);
    check(5, m_axi_arlen, rst_n, 1'b0, clock_edge);
    check(6, {5'd0, m_axi_arsize}, rst_n, 1'b0, clock_edge);
    check(7, {6'd0, m_axi_arburst}, rst_n, 1'b0, clock_edge);
  end

  // RING OUTPUT
  // ring_out_valid must be low from the second ring edge after ring_rst_n falls, which is at time 0, and
  // known at every ring edge after the reset.
  always @(negedge ring_clk) begin
    string clock_edge;
    if (ring_rst_n) begin
      clock_edge = $sformatf("ring_clk edge %0d, edge %0d after ring_rst_n rose", ring_edges + 1,
                             ring_released_edges + 1);
    end else begin
      clock_edge = $sformatf("ring_clk edge %0d, in reset", ring_edges + 1);
    end
    check(8, {7'd0, ring_out_valid}, ring_edges >= 2, !ring_rst_n && ring_edges >= 2, clock_edge);
  end

  // VERDICT
  initial begin
    wait (rst_n);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;
    for (int i = 0; i < CONTROLS - 1; i++) begin
      $display("RESET_X %-15s known from clk edge %0d", names[i], known_from[i]);
    end
    $display("RESET_X %-15s known from ring_clk edge %0d", names[CONTROLS-1], known_from[CONTROLS-1]);
    if (unknowns == 0 && highs == 0) begin
      $display("RESET_X PASS %0d outputs, %0d clk and %0d ring_clk edges", CONTROLS, edges, ring_edges);
    end else begin
      $display("RESET_X FAIL %0d unknown and %0d high samples", unknowns, highs);
    end
    $finish;
  end

endmodule
