// Core side of the ring crossings, the layer shadow registers and the layer counters.
module dce_core_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_req_async,
  input  logic [104:0] start_config_async,   // held by the ring while its request is high
  output logic         status_req,
  output logic [98:0]  status_data,
  input  logic         status_ack_async,
  output logic         layer_start,          // shadow registers load in this cycle
  output logic         layer_go,             // shadow registers and pixel count valid
  output logic [7:0]   fm_width_last,
  output logic [7:0]   fm_height_last,
  output logic [7:0]   out_width_last,
  output logic [2:0]   cg_last,
  output logic [1:0]   stride_code,
  output logic [27:0]  fm_base,
  output logic [19:0]  row_stride,
  output logic [19:0]  cg_stride,
  output logic [16:0]  pixel_count,
  input  logic [11:0]  slice_hits,           // three bits a slice, registered at the top
  input  logic [11:0]  slice_misses,
  input  logic [3:0]   slice_idle,
  input  logic         word_sent,
  input  logic         layer_done,
  input  logic         resp_error_set
);

  // START CROSSING
  logic       start_sync;
  logic       start_ack;
  logic [7:0]  out_height_last;
  logic [11:0] product_low;
  logic [11:0] product_high;
  logic [2:0]  go_delay;

  dce_sync u_start_sync (
    .clk      (clk),
    .async_in (start_req_async),
    .sync_out (start_sync)
  );

  // The last-seen copy follows the synchronizer in reset, so a request that
  // is high across a core reset is dropped instead of starting a layer.
  always_ff @(posedge clk) begin
    start_ack <= start_sync;
  end

  assign layer_start = rst_n & start_sync & ~start_ack;

  // SHADOW REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fm_width_last <= '0;
      fm_height_last <= '0;
      out_width_last <= '0;
      out_height_last <= '0;
      cg_last <= '0;
      stride_code <= '0;
      fm_base <= '0;
      row_stride <= '0;
      cg_stride <= '0;
    end else if (layer_start) begin
      fm_width_last <= start_config_async[7:0];
      fm_height_last <= start_config_async[15:8];
      out_width_last <= start_config_async[23:16];
      out_height_last <= start_config_async[31:24];
      cg_last <= start_config_async[34:32];
      stride_code <= start_config_async[36:35];
      fm_base <= start_config_async[64:37];
      row_stride <= start_config_async[84:65];
      cg_stride <= start_config_async[104:85];
    end
  end

  // PIXEL COUNT
  // (w + 1)(h + 1) is formed as w h + w + h + 1 over two cycles, with w h
  // taken as two 8 x 4 products in the first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      pixel_count <= '0;
      go_delay <= '0;
    end else begin
      product_low <= {4'd0, out_width_last} * {8'd0, out_height_last[3:0]};
      product_high <= {4'd0, out_width_last} * {8'd0, out_height_last[7:4]};
      pixel_count <= {5'd0, product_low} + {1'b0, product_high, 4'd0}
                   + {9'd0, out_width_last} + {9'd0, out_height_last} + 17'd1;
      go_delay <= {go_delay[1:0], layer_start};
    end
  end

  assign layer_go = go_delay[2];

  // LAYER STATE
  logic        running;
  logic        drained;
  logic        resp_error;
  logic [31:0] pixels_done;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [4:0]  hits_sum;
  logic [4:0]  misses_sum;

  // A layer ends once its last word is sent and every slice is idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      drained <= 1'b0;
    end else begin
      if (layer_start) begin
        running <= 1'b1;
        drained <= 1'b0;
      end else begin
        if (layer_done) begin
          drained <= 1'b1;
        end
        if (drained && slice_idle == 4'hF) begin
          running <= 1'b0;
        end
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits_sum <= '0;
      misses_sum <= '0;
    end else begin
      hits_sum <= {2'd0, slice_hits[2:0]} + {2'd0, slice_hits[5:3]}
                + {2'd0, slice_hits[8:6]} + {2'd0, slice_hits[11:9]};
      misses_sum <= {2'd0, slice_misses[2:0]} + {2'd0, slice_misses[5:3]}
                  + {2'd0, slice_misses[8:6]} + {2'd0, slice_misses[11:9]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_error <= 1'b0;
      pixels_done <= '0;
      hits <= '0;
      misses <= '0;
    end else if (layer_start) begin
      resp_error <= 1'b0;
      pixels_done <= '0;
      hits <= '0;
      misses <= '0;
    end else begin
      if (resp_error_set) begin
        resp_error <= 1'b1;
      end
      if (word_sent) begin
        pixels_done <= pixels_done + 32'd1;
      end
      hits <= hits + {27'd0, hits_sum};
      misses <= misses + {27'd0, misses_sum};
    end
  end

  // STATUS CROSSING
  // After a core reset the first request waits long enough for the ring to
  // have acknowledged any request that the reset cut short, so the held data
  // never changes under a capture.
  localparam logic [5:0] RESET_QUIET = 6'd48;

  logic       status_ack_sync;
  logic [5:0] quiet;
  logic       loaded;

  dce_sync u_status_ack_sync (
    .clk      (clk),
    .async_in (status_ack_async),
    .sync_out (status_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
      loaded <= 1'b0;
      quiet <= RESET_QUIET;
    end else begin
      if (quiet != 6'd0) begin
        quiet <= quiet - 6'd1;
      end
      if (status_req) begin
        if (status_ack_sync) begin
          status_req <= 1'b0;
        end
      end else if (!status_ack_sync && quiet == 6'd0) begin
        loaded <= ~loaded;
        status_req <= loaded;
      end
    end
  end

  // The snapshot reports busy while the start acknowledge is high, so the
  // ring never allows a start that the core could not see as a new edge.
  always_ff @(posedge clk) begin
    if (rst_n && !status_req && !status_ack_sync && quiet == 6'd0 && !loaded) begin
      status_data <= {running | start_ack, resp_error, pixels_done, hits, misses, start_ack};
    end
  end

endmodule
