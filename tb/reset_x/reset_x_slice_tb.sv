// Four-state reset bench for the slice netlist, idle after a five-cycle reset.
`timescale 1ns/1ps

module reset_x_slice_tb;

  localparam int RESET_CYCLES = 5;
  localparam int IDLE_CYCLES = 400;
  localparam int CONTROLS = 12;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int edges = 0;                    // rising edges since time 0

  always #0.4685 clk = ~clk;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // The slice's reset is synchronous, so it is released between edges.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  end

  // DUT
  wire       req_ready;
  wire       wgt_enable;
  wire [7:0] wgt_address;
  wire       miss_valid;
  wire [3:0] miss_entry;
  wire [7:0] miss_x;
  wire [7:0] miss_y;
  wire [2:0] miss_cg;
  wire       fill_ready;
  wire       psum_valid;
  wire [31:0] psum_data;
  wire       ctl_idle;
  wire [2:0] ctl_hits;
  wire [2:0] ctl_misses;
  wire [1:0] scan_out;

  dce_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (1'b0),
    .req_ready   (req_ready),
    .req_x       (8'd0),
    .req_y       (8'd0),
    .req_fx      (4'd0),
    .req_fy      (4'd0),
    .req_mask    (8'd0),
    .req_cg      (3'd0),
    .req_tap     (4'd0),
    .req_skip    (4'd0),
    .req_last    (1'b0),
    .wgt_enable  (wgt_enable),
    .wgt_address (wgt_address),
    .wgt_data    (128'd0),
    .miss_valid  (miss_valid),
    .miss_ready  (1'b1),
    .miss_entry  (miss_entry),
    .miss_x      (miss_x),
    .miss_y      (miss_y),
    .miss_cg     (miss_cg),
    .fill_valid  (1'b0),
    .fill_ready  (fill_ready),
    .fill_entry  (4'd0),
    .fill_data   (128'd0),
    .psum_valid  (psum_valid),
    .psum_ready  (1'b1),
    .psum_data   (psum_data),
    .ctl_start   (1'b0),
    .ctl_idle    (ctl_idle),
    .ctl_hits    (ctl_hits),
    .ctl_misses  (ctl_misses),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  // The valid, ready and enable outputs of the slice's port table, its idle flag and its per-cycle hit and miss
  // counts, which the top adds into the HITS and MISSES registers. Addresses, line fields and partial sums are
  // qualified by a valid or enable. scan_out carries a chain only in shift mode.
  wire [CONTROLS-1:0] control = {req_ready, wgt_enable, miss_valid, fill_ready, psum_valid, ctl_idle, ctl_hits,
                                 ctl_misses};
  string names [CONTROLS] = '{"req_ready", "wgt_enable", "miss_valid", "fill_ready", "psum_valid", "ctl_idle",
                              "ctl_hits[2]", "ctl_hits[1]", "ctl_hits[0]", "ctl_misses[2]", "ctl_misses[1]",
                              "ctl_misses[0]"};

  // CHECK
  // Outputs are sampled on the falling edge for the rising edge that follows. Every sample from the first edge
  // out of reset must be known. The edge from which each output stays known is printed for the record.
  int unknowns = 0;
  int known_from [CONTROLS];

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      known_from[i] = -1;
    end
  end

  // Icarus 13 gets $isunknown wrong on a bit select with a loop index, so each bit is compared instead.
  always @(negedge clk) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[CONTROLS-1-i] !== 1'b0 && control[CONTROLS-1-i] !== 1'b1) begin
        known_from[i] = -1;
        if (edges >= RESET_CYCLES) begin
          if (unknowns < 10) begin
            $display("RESET_X %s is %b at edge %0d, edge %0d out of reset", names[i],
                     control[CONTROLS-1-i], edges + 1, edges + 1 - RESET_CYCLES);
          end
          unknowns = unknowns + 1;
        end
      end else if (known_from[i] < 0) begin
        known_from[i] = edges + 1;
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES + IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;
    for (int i = 0; i < CONTROLS; i++) begin
      $display("RESET_X %-14s known from edge %0d", names[i], known_from[i]);
    end
    if (unknowns == 0) begin
      $display("RESET_X PASS %0d outputs, %0d edges", CONTROLS, edges);
    end else begin
      $display("RESET_X FAIL %0d unknown samples", unknowns);
    end
    $finish;
  end

endmodule
