// Scan shift bench for the top netlist with its four slices, all eleven chains at once.
`timescale 1ns/1ps

module scan_top_tb;

  // SHIFT CLOCKS
  // Both clocks shift at about 100 MHz. The ring clock runs 4% slow, so a chain that mixed the two clocks
  // would drift against its stream.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5.0 clk = ~clk;

  initial begin
    #3.3;
    forever begin
      #5.2 ring_clk = ~ring_clk;
    end
  end

  // DUT
  logic [10:0] scan_in;
  wire  [10:0] scan_out;
  logic [10:0] done;
  logic [10:0] failed;

  dce_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .m_axi_arvalid  (),
    .m_axi_arready  (1'b0),
    .m_axi_araddr   (),
    .m_axi_arid     (),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (),
    .m_axi_rdata    (128'd0),
    .m_axi_rid      (6'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .psum_valid     (),
    .psum_ready     (1'b0),
    .psum_data      (),
    .psum_last      (),
    .load_valid     (1'b0),
    .load_ready     (),
    .load_data      (128'd0),
    .load_kind      (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAINS
  // Chains 0 to 7 run through the slices, 8 and 9 through the top's core registers and 10 through the ring's.
  for (genvar c = 0; c < 10; c++) begin : g_core_chain
    scan_chain_check #(.INDEX(c)) u_check (
      .clk      (clk),
      .scan_in  (scan_in[c]),
      .scan_out (scan_out[c]),
      .done     (done[c]),
      .failed   (failed[c])
    );
  end

  scan_chain_check #(.INDEX(10)) u_ring_check (
    .clk      (ring_clk),
    .scan_in  (scan_in[10]),
    .scan_out (scan_out[10]),
    .done     (done[10]),
    .failed   (failed[10])
  );

  // VERDICT
  initial begin
    wait (&done);
    if (|failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("SCAN FAIL: time-out");
    $finish;
  end

endmodule
