// AXI4 read master for the slices' line misses, with the fill bus back to the slices.
module dce_axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [27:0]  fm_base,          // in 16-byte lines
  input  logic [19:0]  row_stride,
  input  logic [19:0]  cg_stride,

  // slice misses, one field a slice
  input  logic [3:0]   miss_valid,
  output logic [3:0]   miss_ready,
  input  logic [15:0]  miss_entry,
  input  logic [31:0]  miss_x,
  input  logic [31:0]  miss_y,
  input  logic [11:0]  miss_cg,

  // read address channel
  output logic         arvalid,
  input  logic         arready,
  output logic [31:0]  araddr,
  output logic [5:0]   arid,

  // read data channel
  input  logic         rvalid,
  output logic         rready,
  input  logic [127:0] rdata,
  input  logic [5:0]   rid,
  input  logic [1:0]   rresp,

  // fill bus
  output logic [3:0]   fill_valid,
  input  logic [3:0]   fill_ready,
  output logic [3:0]   fill_entry,
  output logic [127:0] fill_data,
  output logic         resp_error_set
);

  localparam int AR_DEPTH = 5;

  // MISS INPUT REGISTERS
  wire  [3:0]  head_valid;
  logic [3:0]  head_take;
  wire  [91:0] heads;
  logic [22:0] head [4];

  for (genvar s = 0; s < 4; s++) begin : g_miss
    dce_port_queue #(
      .WIDTH (23),
      .DEPTH (3)
    ) u_input (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (miss_valid[s]),
      .in_ready  (miss_ready[s]),
      .in_data   ({miss_entry[4*s +: 4], miss_cg[3*s +: 3], miss_y[8*s +: 8], miss_x[8*s +: 8]}),
      .out_valid (head_valid[s]),
      .out_ready (head_take[s]),
      .out_data  (heads[23*s +: 23])
    );

    assign head[s] = heads[23*s +: 23];
  end

  // ARBITER
  // Issue needs a free place in the address queue, counting the reads still in
  // the address pipeline.
  logic [2:0] occupancy;
  logic       issue;
  logic [1:0] grant;
  logic       ar_pop;

  dce_round_robin u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .allow   (occupancy != AR_DEPTH[2:0]),
    .issue   (issue),
    .granted (head_take),
    .grant   (grant)
  );

  assign ar_pop = arvalid & arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + {2'd0, issue} - {2'd0, ar_pop};
    end
  end

  // ADDRESS PIPELINE
  // Line address = base + y * row stride + cg * cg stride + x, all in lines,
  // added two terms at a time over three stages.
  logic        select_valid;
  logic [5:0]  select_id;
  logic [7:0]  select_x;
  logic [7:0]  select_y;
  logic [2:0]  select_cg;
  logic        product_valid;
  logic [5:0]  product_id;
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [22:0] product_cg;
  logic [27:0] product_base;
  logic        sum_valid;
  logic [5:0]  sum_id;
  logic [27:0] sum_rows;
  logic [27:0] sum_rest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      select_valid <= issue;
      product_valid <= select_valid;
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      select_id <= {grant, head[grant][22:19]};
      select_cg <= head[grant][18:16];
      select_y <= head[grant][15:8];
      select_x <= head[grant][7:0];
    end
    if (select_valid) begin
      product_id <= select_id;
      product_low <= {4'd0, row_stride} * {20'd0, select_y[3:0]};
      product_high <= {4'd0, row_stride} * {20'd0, select_y[7:4]};
      product_cg <= {3'd0, cg_stride} * {20'd0, select_cg};
      product_base <= fm_base + {20'd0, select_x};
    end
    if (product_valid) begin
      sum_id <= product_id;
      sum_rows <= {4'd0, product_low} + {product_high, 4'd0};
      sum_rest <= product_base + {5'd0, product_cg};
    end
  end

  dce_shift_queue #(
    .WIDTH      (34),
    .DEPTH      (AR_DEPTH),
    .RESET_DATA (1'b1)
  ) u_address_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (sum_valid),
    .push_data ({sum_id, sum_rows + sum_rest}),
    .out_valid (arvalid),
    .out_ready (arready),
    .out_data  ({arid, araddr[31:4]})
  );

  assign araddr[3:0] = 4'd0;

  // READ DATA INPUT REGISTERS
  logic         beat_valid;
  logic         beat_take;
  logic [135:0] beat;
  logic [1:0]   beat_slice;

  dce_skid_buffer #(
    .WIDTH (136)
  ) u_read_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .allow     (1'b1),
    .in_valid  (rvalid),
    .in_ready  (rready),
    .in_data   ({rresp, rid, rdata}),
    .out_valid (beat_valid),
    .out_ready (beat_take),
    .out_data  (beat)
  );

  assign beat_slice = beat[133:132];

  // FILL BUS
  // A slice's fill ready reaches the top a cycle late, so each line is offered
  // once and kept for a cycle as the offer in flight. When the registered ready
  // shows that the offer was refused, the line is offered again in place of a
  // new beat. Lines to one slice may then arrive out of order, which their
  // entry numbers allow.
  logic [3:0]   ready_seen;
  logic [3:0]   offer_valid;
  logic [3:0]   offer_entry;
  logic [127:0] offer_data;
  logic         refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= fill_ready;
    end
  end

  assign refused = (offer_valid & ~ready_seen) != 4'd0;
  assign beat_take = beat_valid & ~refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      offer_valid <= '0;
      resp_error_set <= 1'b0;
    end else begin
      offer_valid <= fill_valid;
      if (refused) begin
        fill_valid <= offer_valid;
      end else begin
        for (int n = 0; n < 4; n++) begin
          fill_valid[n] <= beat_valid & (beat_slice == 2'(n));
        end
      end
      resp_error_set <= beat_take & (beat[135:134] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    offer_entry <= fill_entry;
    offer_data <= fill_data;
    fill_entry <= refused ? offer_entry : beat[131:128];
    fill_data <= refused ? offer_data : beat[127:0];
  end

endmodule
