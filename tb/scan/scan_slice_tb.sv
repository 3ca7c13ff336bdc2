// Scan shift bench for the slice netlist, both chains at once.
`timescale 1ns/1ps

module scan_slice_tb;

  // SHIFT CLOCK
  logic clk = 1'b0;

  always #5.0 clk = ~clk;

  // DUT
  logic [1:0] scan_in;
  wire  [1:0] scan_out;
  logic [1:0] done;
  logic [1:0] failed;

  dce_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .req_valid   (1'b0),
    .req_ready   (),
    .req_x       (8'd0),
    .req_y       (8'd0),
    .req_fx      (4'd0),
    .req_fy      (4'd0),
    .req_mask    (8'd0),
    .req_cg      (3'd0),
    .req_tap     (4'd0),
    .req_skip    (4'd0),
    .req_last    (1'b0),
    .wgt_enable  (),
    .wgt_address (),
    .wgt_data    (128'd0),
    .miss_valid  (),
    .miss_ready  (1'b0),
    .miss_entry  (),
    .miss_x      (),
    .miss_y      (),
    .miss_cg     (),
    .fill_valid  (1'b0),
    .fill_ready  (),
    .fill_entry  (4'd0),
    .fill_data   (128'd0),
    .psum_valid  (),
    .psum_ready  (1'b0),
    .psum_data   (),
    .ctl_start   (1'b0),
    .ctl_idle    (),
    .ctl_hits    (),
    .ctl_misses  (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAINS
  for (genvar c = 0; c < 2; c++) begin : g_chain
    scan_chain_check #(.INDEX(c)) u_check (
      .clk      (clk),
      .scan_in  (scan_in[c]),
      .scan_out (scan_out[c]),
      .done     (done[c]),
      .failed   (failed[c])
    );
  end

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
