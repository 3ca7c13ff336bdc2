// Top level of the deformable convolution engine with its four slices.
module dce_top (
  input  logic         clk,
  input  logic         rst_n,

  // AXI4 read master
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [5:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [5:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  // Every read is one beat, so the last flag carries nothing.
  // verilator lint_off UNUSEDSIGNAL
  input  logic         m_axi_rlast,
  // verilator lint_on UNUSEDSIGNAL

  // partial sums
  output logic         psum_valid,
  input  logic         psum_ready,
  output logic [127:0] psum_data,
  output logic         psum_last,

  // load stream
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [127:0] load_data,
  input  logic         load_kind,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 8 to 10 are stitched at scan insertion.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [10:0]  scan_out
);

  import dce_pkg::*;

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;

  dce_reset_sync u_core_reset (
    .clk         (clk),
    .test_mode   (test_mode),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  // Each unit and each slice takes the core reset from a register of its own,
  // which is placed beside it, so that no reset net spans the spine in one
  // cycle. The copies carry keep, because synthesis merges equal registers.
  (* keep *) logic control_rst_n;
  (* keep *) logic load_rst_n;
  (* keep *) logic offset_rst_n;
  (* keep *) logic generator_rst_n;
  (* keep *) logic axi_rst_n;
  (* keep *) logic collector_rst_n;
  (* keep *) logic slice_control_rst_n;
  (* keep *) logic slice0_rst_n;
  (* keep *) logic slice1_rst_n;
  (* keep *) logic slice2_rst_n;
  (* keep *) logic slice3_rst_n;
  (* keep *) logic relay_rst_n;

  always_ff @(posedge clk) begin
    control_rst_n <= core_rst_n;
    load_rst_n <= core_rst_n;
    offset_rst_n <= core_rst_n;
    generator_rst_n <= core_rst_n;
    axi_rst_n <= core_rst_n;
    collector_rst_n <= core_rst_n;
    slice_control_rst_n <= core_rst_n;
    slice0_rst_n <= core_rst_n;
    slice1_rst_n <= core_rst_n;
    slice2_rst_n <= core_rst_n;
    slice3_rst_n <= core_rst_n;
    relay_rst_n <= core_rst_n;
  end

  dce_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .test_mode   (test_mode),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_core_rst_n)
  );

  // REGISTER RING
  logic         start_req;
  logic [104:0] start_config;
  logic         status_req;
  logic [98:0]  status_data;
  logic         status_ack;
  logic         ring_valid;

  dce_ring_node u_ring (
    .clk               (ring_clk),
    .rst_n             (ring_core_rst_n),
    .in_valid          (ring_in_valid),
    .in_data           (ring_in_data),
    .out_valid         (ring_valid),
    .out_data          (ring_out_data),
    .start_req         (start_req),
    .start_config      (start_config),
    .status_req_async  (status_req),
    .status_data_async (status_data),
    .status_ack        (status_ack)
  );

  // The ring's output valid comes straight from its register. The ring has no ready, and a
  // gate on the raw ring reset would need a bound shorter than the ring's 4 ns port budget.
  assign ring_out_valid = ring_valid;

  // LAYER CONTROL
  logic        layer_start;
  logic        layer_go;
  logic [7:0]  fm_width_last;
  logic [7:0]  fm_height_last;
  logic [7:0]  out_width_last;
  logic [2:0]  cg_last;
  logic [1:0]  stride_code;
  logic [27:0] fm_base;
  logic [19:0] row_stride;
  logic [19:0] cg_stride;
  logic [16:0] pixel_count;
  logic [11:0] hits_seen;
  logic [11:0] misses_seen;
  logic [3:0]  idle_seen;
  logic        word_sent;
  logic        layer_done;
  logic        resp_error_set;

  dce_core_control u_control (
    .clk                (clk),
    .rst_n              (control_rst_n),
    .start_req_async    (start_req),
    .start_config_async (start_config),
    .status_req         (status_req),
    .status_data        (status_data),
    .status_ack_async   (status_ack),
    .layer_start        (layer_start),
    .layer_go           (layer_go),
    .fm_width_last      (fm_width_last),
    .fm_height_last     (fm_height_last),
    .out_width_last     (out_width_last),
    .cg_last            (cg_last),
    .stride_code        (stride_code),
    .fm_base            (fm_base),
    .row_stride         (row_stride),
    .cg_stride          (cg_stride),
    .pixel_count        (pixel_count),
    .slice_hits         (hits_seen),
    .slice_misses       (misses_seen),
    .slice_idle         (idle_seen),
    .word_sent          (word_sent),
    .layer_done         (layer_done),
    .resp_error_set     (resp_error_set)
  );

  // LOAD STREAM
  logic         load_ready_reg;
  logic         group_return;
  logic         weight_write;
  logic [7:0]   weight_address;
  logic [127:0] weight_data;
  logic         word_valid;
  logic [101:0] word_data;
  logic         word_ready;
  logic         layer_reset;

  dce_load_demux u_load (
    .clk            (clk),
    .rst_n          (load_rst_n),
    .load_valid     (load_valid),
    .load_ready     (load_ready_reg),
    .load_data      (load_data),
    .load_kind      (load_kind),
    .layer_done     (layer_done),
    .group_return   (group_return),
    .weight_write   (weight_write),
    .weight_address (weight_address),
    .weight_data    (weight_data),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_ready     (word_ready),
    .layer_reset    (layer_reset)
  );

  assign load_ready = load_ready_reg & rst_n;

  // OFFSET BUFFER AND ADDRESS GENERATOR
  logic        read_valid;
  logic [1:0]  read_bank;
  logic [7:0]  read_address;
  logic [33:0] read_data;
  logic [16:0] pixels_complete;

  dce_offset_buffer u_offsets (
    .clk             (clk),
    .rst_n           (offset_rst_n),
    .layer_reset     (layer_reset),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_ready      (word_ready),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_data       (read_data),
    .pixels_complete (pixels_complete)
  );

  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [175:0] req_sample;

  dce_address_generator u_generator (
    .clk             (clk),
    .rst_n           (generator_rst_n),
    .layer_go        (layer_go),
    .layer_reset     (layer_reset),
    .fm_width_last   (fm_width_last),
    .fm_height_last  (fm_height_last),
    .out_width_last  (out_width_last),
    .cg_last         (cg_last),
    .stride_code     (stride_code),
    .pixel_count     (pixel_count),
    .pixels_complete (pixels_complete),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_data       (read_data),
    .group_return    (group_return),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_sample      (req_sample)
  );

  // AXI READ MASTER
  logic [3:0]   miss_valid;
  logic [3:0]   miss_ready;
  logic [15:0]  miss_entry;
  logic [31:0]  miss_x;
  logic [31:0]  miss_y;
  logic [11:0]  miss_cg;
  logic [3:0]   fill_valid;
  logic [3:0]   fill_ready;
  logic [3:0]   fill_entry;
  logic [127:0] fill_data;
  logic         arvalid_reg;
  logic         rready_reg;

  dce_axi_master u_axi (
    .clk            (clk),
    .rst_n          (axi_rst_n),
    .fm_base        (fm_base),
    .row_stride     (row_stride),
    .cg_stride      (cg_stride),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_entry     (miss_entry),
    .miss_x         (miss_x),
    .miss_y         (miss_y),
    .miss_cg        (miss_cg),
    .arvalid        (arvalid_reg),
    .arready        (m_axi_arready),
    .araddr         (m_axi_araddr),
    .arid           (m_axi_arid),
    .rvalid         (m_axi_rvalid),
    .rready         (rready_reg),
    .rdata          (m_axi_rdata),
    .rid            (m_axi_rid),
    .rresp          (m_axi_rresp),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_entry     (fill_entry),
    .fill_data      (fill_data),
    .resp_error_set (resp_error_set)
  );

  assign m_axi_arvalid = arvalid_reg & rst_n;
  assign m_axi_rready = rready_reg & rst_n;
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'b100;
  assign m_axi_arburst = 2'b01;

  // PARTIAL SUM COLLECTOR
  logic [3:0]   slice_psum_valid;
  logic [3:0]   slice_psum_ready;
  logic [127:0] slice_psum_data;
  logic         psum_valid_reg;

  dce_psum_collector u_collector (
    .clk         (clk),
    .rst_n       (collector_rst_n),
    .layer_go    (layer_go),
    .pixel_count (pixel_count),
    .slice_valid (slice_psum_valid),
    .slice_ready (slice_psum_ready),
    .slice_data  (slice_psum_data),
    .psum_valid  (psum_valid_reg),
    .psum_ready  (psum_ready),
    .psum_data   (psum_data),
    .psum_last   (psum_last),
    .word_sent   (word_sent),
    .layer_done  (layer_done)
  );

  assign psum_valid = psum_valid_reg & rst_n;

  // SLICE CONTROL REGISTERS
  // Each slice has its own start register, so that each can be placed toward
  // its slice. The copies carry keep, because synthesis merges equal
  // registers. The slices leave reset at the same edge as the top's units,
  // which hold every request and ready to them low until then.
  (* keep *) logic slice0_start;
  (* keep *) logic slice1_start;
  (* keep *) logic slice2_start;
  (* keep *) logic slice3_start;
  logic [3:0]  ctl_start;
  logic [11:0] slice_hits;
  logic [11:0] slice_misses;
  logic [3:0]  slice_idle;

  assign ctl_start = {slice3_start, slice2_start, slice1_start, slice0_start};

  always_ff @(posedge clk) begin
    if (!slice_control_rst_n) begin
      slice0_start <= 1'b0;
      slice1_start <= 1'b0;
      slice2_start <= 1'b0;
      slice3_start <= 1'b0;
      hits_seen <= '0;
      misses_seen <= '0;
      idle_seen <= '0;
    end else begin
      slice0_start <= layer_start;
      slice1_start <= layer_start;
      slice2_start <= layer_start;
      slice3_start <= layer_start;
      hits_seen <= slice_hits;
      misses_seen <= slice_misses;
      idle_seen <= slice_idle;
    end
  end

  // SLICE 3 RELAYS
  // Slice 3's request and fill buses are registered once more, beside slice 3's pins. The
  // address generator pops a sample a cycle after its transfer and shows the old one in
  // that cycle, so the request relay drops its ready for the cycle after every transfer,
  // as the slice does. The fill relay needs no such hold, because the AXI master offers
  // a line once and offers it again only when the registered ready shows a refusal.
  logic         request_taken;
  logic         slice3_req_valid;
  logic         slice3_req_ready;
  logic [43:0]  slice3_req_sample;
  logic         slice3_fill_valid;
  logic         slice3_fill_ready;
  logic [3:0]   slice3_fill_entry;
  logic [127:0] slice3_fill_data;

  assign request_taken = req_valid[3] & req_ready[3];

  dce_skid_buffer #(
    .WIDTH (44)
  ) u_slice3_request_relay (
    .clk       (clk),
    .rst_n     (relay_rst_n),
    .allow     (~request_taken),
    .in_valid  (req_valid[3]),
    .in_ready  (req_ready[3]),
    .in_data   (req_sample[175:132]),
    .out_valid (slice3_req_valid),
    .out_ready (slice3_req_ready),
    .out_data  (slice3_req_sample)
  );

  dce_skid_buffer #(
    .WIDTH (132)
  ) u_slice3_fill_relay (
    .clk       (clk),
    .rst_n     (relay_rst_n),
    .allow     (1'b1),
    .in_valid  (fill_valid[3]),
    .in_ready  (fill_ready[3]),
    .in_data   ({fill_entry, fill_data}),
    .out_valid (slice3_fill_valid),
    .out_ready (slice3_fill_ready),
    .out_data  ({slice3_fill_entry, slice3_fill_data})
  );

  // SLICES AND WEIGHT COPIES
  // A slice reads its own copy straight from its port registers and takes the
  // word two cycles later. Load writes come only between layers.
  logic [3:0]   wgt_enable;
  logic [7:0]   wgt_address [SLICES];
  wire  [511:0] wgt_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_weights
    dce_ram_256x128 u_weights (
      .clk        (clk),
      .enable     (weight_write | wgt_enable[s]),
      .write      (weight_write),
      .address    (weight_write ? weight_address : wgt_address[s]),
      .write_data (weight_data),
      .read_data  (wgt_data[128*s +: 128])
    );
  end

  dce_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice0_rst_n),
    .req_valid   (req_valid[0]),
    .req_ready   (req_ready[0]),
    .req_x       (req_sample[43:36]),
    .req_y       (req_sample[35:28]),
    .req_fx      (req_sample[27:24]),
    .req_fy      (req_sample[23:20]),
    .req_mask    (req_sample[19:12]),
    .req_cg      (req_sample[11:9]),
    .req_tap     (req_sample[8:5]),
    .req_skip    (req_sample[4:1]),
    .req_last    (req_sample[0]),
    .wgt_enable  (wgt_enable[0]),
    .wgt_address (wgt_address[0]),
    .wgt_data    (wgt_data[127:0]),
    .miss_valid  (miss_valid[0]),
    .miss_ready  (miss_ready[0]),
    .miss_entry  (miss_entry[3:0]),
    .miss_x      (miss_x[7:0]),
    .miss_y      (miss_y[7:0]),
    .miss_cg     (miss_cg[2:0]),
    .fill_valid  (fill_valid[0]),
    .fill_ready  (fill_ready[0]),
    .fill_entry  (fill_entry),
    .fill_data   (fill_data),
    .psum_valid  (slice_psum_valid[0]),
    .psum_ready  (slice_psum_ready[0]),
    .psum_data   (slice_psum_data[31:0]),
    .ctl_start   (ctl_start[0]),
    .ctl_idle    (slice_idle[0]),
    .ctl_hits    (slice_hits[2:0]),
    .ctl_misses  (slice_misses[2:0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  dce_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice1_rst_n),
    .req_valid   (req_valid[1]),
    .req_ready   (req_ready[1]),
    .req_x       (req_sample[87:80]),
    .req_y       (req_sample[79:72]),
    .req_fx      (req_sample[71:68]),
    .req_fy      (req_sample[67:64]),
    .req_mask    (req_sample[63:56]),
    .req_cg      (req_sample[55:53]),
    .req_tap     (req_sample[52:49]),
    .req_skip    (req_sample[48:45]),
    .req_last    (req_sample[44]),
    .wgt_enable  (wgt_enable[1]),
    .wgt_address (wgt_address[1]),
    .wgt_data    (wgt_data[255:128]),
    .miss_valid  (miss_valid[1]),
    .miss_ready  (miss_ready[1]),
    .miss_entry  (miss_entry[7:4]),
    .miss_x      (miss_x[15:8]),
    .miss_y      (miss_y[15:8]),
    .miss_cg     (miss_cg[5:3]),
    .fill_valid  (fill_valid[1]),
    .fill_ready  (fill_ready[1]),
    .fill_entry  (fill_entry),
    .fill_data   (fill_data),
    .psum_valid  (slice_psum_valid[1]),
    .psum_ready  (slice_psum_ready[1]),
    .psum_data   (slice_psum_data[63:32]),
    .ctl_start   (ctl_start[1]),
    .ctl_idle    (slice_idle[1]),
    .ctl_hits    (slice_hits[5:3]),
    .ctl_misses  (slice_misses[5:3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  dce_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice2_rst_n),
    .req_valid   (req_valid[2]),
    .req_ready   (req_ready[2]),
    .req_x       (req_sample[131:124]),
    .req_y       (req_sample[123:116]),
    .req_fx      (req_sample[115:112]),
    .req_fy      (req_sample[111:108]),
    .req_mask    (req_sample[107:100]),
    .req_cg      (req_sample[99:97]),
    .req_tap     (req_sample[96:93]),
    .req_skip    (req_sample[92:89]),
    .req_last    (req_sample[88]),
    .wgt_enable  (wgt_enable[2]),
    .wgt_address (wgt_address[2]),
    .wgt_data    (wgt_data[383:256]),
    .miss_valid  (miss_valid[2]),
    .miss_ready  (miss_ready[2]),
    .miss_entry  (miss_entry[11:8]),
    .miss_x      (miss_x[23:16]),
    .miss_y      (miss_y[23:16]),
    .miss_cg     (miss_cg[8:6]),
    .fill_valid  (fill_valid[2]),
    .fill_ready  (fill_ready[2]),
    .fill_entry  (fill_entry),
    .fill_data   (fill_data),
    .psum_valid  (slice_psum_valid[2]),
    .psum_ready  (slice_psum_ready[2]),
    .psum_data   (slice_psum_data[95:64]),
    .ctl_start   (ctl_start[2]),
    .ctl_idle    (slice_idle[2]),
    .ctl_hits    (slice_hits[8:6]),
    .ctl_misses  (slice_misses[8:6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  dce_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice3_rst_n),
    .req_valid   (slice3_req_valid),
    .req_ready   (slice3_req_ready),
    .req_x       (slice3_req_sample[43:36]),
    .req_y       (slice3_req_sample[35:28]),
    .req_fx      (slice3_req_sample[27:24]),
    .req_fy      (slice3_req_sample[23:20]),
    .req_mask    (slice3_req_sample[19:12]),
    .req_cg      (slice3_req_sample[11:9]),
    .req_tap     (slice3_req_sample[8:5]),
    .req_skip    (slice3_req_sample[4:1]),
    .req_last    (slice3_req_sample[0]),
    .wgt_enable  (wgt_enable[3]),
    .wgt_address (wgt_address[3]),
    .wgt_data    (wgt_data[511:384]),
    .miss_valid  (miss_valid[3]),
    .miss_ready  (miss_ready[3]),
    .miss_entry  (miss_entry[15:12]),
    .miss_x      (miss_x[31:24]),
    .miss_y      (miss_y[31:24]),
    .miss_cg     (miss_cg[11:9]),
    .fill_valid  (slice3_fill_valid),
    .fill_ready  (slice3_fill_ready),
    .fill_entry  (slice3_fill_entry),
    .fill_data   (slice3_fill_data),
    .psum_valid  (slice_psum_valid[3]),
    .psum_ready  (slice_psum_ready[3]),
    .psum_data   (slice_psum_data[127:96]),
    .ctl_start   (ctl_start[3]),
    .ctl_idle    (slice_idle[3]),
    .ctl_hits    (slice_hits[11:9]),
    .ctl_misses  (slice_misses[11:9]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  assign scan_out[10:8] = 3'd0;

endmodule
