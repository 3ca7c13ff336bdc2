// Slice of the deformable convolution engine: tile cache, reorder buffer, interpolator and MAC array.
module dce_slice (
  input  logic                          clk,
  input  logic                          rst_n,

  // samples
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [7:0]                    req_x,
  input  logic [7:0]                    req_y,
  input  logic [3:0]                    req_fx,
  input  logic [3:0]                    req_fy,
  input  logic [7:0]                    req_mask,
  input  logic [2:0]                    req_cg,
  input  logic [3:0]                    req_tap,
  input  logic [3:0]                    req_skip,
  input  logic                          req_last,

  // weight copy
  output logic                          wgt_enable,
  output logic [7:0]                    wgt_address,
  input  logic [127:0]                  wgt_data,

  // line requests
  output logic                          miss_valid,
  input  logic                          miss_ready,
  output logic [3:0]                    miss_entry,
  output logic [7:0]                    miss_x,
  output logic [7:0]                    miss_y,
  output logic [2:0]                    miss_cg,

  // returned lines
  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [3:0]                    fill_entry,
  input  logic [127:0]                  fill_data,

  // partial sums
  output logic                          psum_valid,
  input  logic                          psum_ready,
  output logic [31:0]                   psum_data,

  // control
  input  logic                          ctl_start,
  output logic                          ctl_idle,
  output logic [2:0]                    ctl_hits,
  output logic [2:0]                    ctl_misses,

  // test
  // verilator lint_off UNUSEDSIGNAL
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [dce_pkg::SLICE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [dce_pkg::SLICE_CHAINS-1:0] scan_out
);

  // SLOT PHASE
  logic [1:0]              phase;
  logic                    start;

  // REQUEST PORT
  logic                    sample_valid;
  logic [3:0][6:0]         bank_x;
  logic [3:0][6:0]         bank_y;
  logic [3:0]              bank_active;
  logic [3:0][8:0]         corner_weight;
  logic [7:0]              mask;
  logic [2:0]              cg;
  logic [5:0]              weight_base;
  logic [1:0]              parity;
  logic                    last;
  logic                    launch;
  logic                    invalidating;

  // REORDER BUFFER
  logic                    rob_full;
  logic                    rob_empty;
  logic [3:0]              rob_tail;
  logic [3:0]              rob_head;
  logic                    sample_write;
  logic [3:0]              sample_id;
  logic [3:0][7:0]         sample_weight;
  logic [5:0]              sample_base;
  logic                    sample_last;
  logic [1:0]              sample_parity;
  logic [3:0]              sample_active;
  logic [3:0][3:0]         pinned;
  logic                    commit_write;
  logic [3:0]              commit_id;
  logic [3:0][5:0]         commit_set;
  logic [3:0][1:0]         commit_way;
  logic [3:0]              commit_present;
  logic [3:0][3:0]         commit_entry;
  logic                    slot_release;
  logic                    replay_ready;
  logic                    replay_go;
  logic                    release_sample;
  logic [3:0][7:0]         head_weight;
  logic [5:0]              head_base;
  logic                    head_last;
  logic [1:0]              head_parity;
  logic [3:0]              head_active;
  logic [3:0][5:0]         head_set;
  logic [3:0][1:0]         head_way;

  // MISS QUEUE
  logic                    hash_valid;
  logic [3:0][1:0]         hash_bank;
  logic [3:0][5:0]         hash_set;
  logic [3:0][10:0]        hash_tag;
  logic [3:0][1:0]         probe_bank;
  logic [3:0][5:0]         probe_set;
  logic [3:0]              match;
  logic [3:0][3:0]         match_entry;
  logic [3:0]              match_filled;
  logic [3:0][1:0]         match_way;
  logic [3:0][3:0]         inflight;
  logic [3:0][3:0]         free_entry;
  logic [4:0]              free_count;
  logic                    filled_valid;
  logic [3:0]              filled_entry;
  logic [3:0]              alloc;
  logic [3:0]              alloc_write;
  logic [2:0]              alloc_count;
  logic [3:0][3:0]         alloc_entry;
  logic [3:0][1:0]         alloc_bank;
  logic [3:0][5:0]         alloc_set;
  logic [3:0][10:0]        alloc_tag;
  logic [3:0][1:0]         alloc_way;
  logic [3:0][7:0]         alloc_x;
  logic [3:0][7:0]         alloc_y;
  logic [2:0]              alloc_cg;

  // FILL BUFFER
  logic [3:0]              lookup_entry;
  logic [1:0]              lookup_bank;
  logic [5:0]              lookup_set;
  logic [1:0]              lookup_way;
  logic [10:0]             lookup_tag;
  logic                    fill_head_valid;
  logic [3:0]              fill_head_entry;
  logic [1:0]              fill_head_bank;
  logic [5:0]              fill_head_set;
  logic [1:0]              fill_head_way;
  logic [10:0]             fill_head_tag;
  logic [127:0]            fill_head_data;
  logic                    fill_commit;
  logic [3:0]              fill_write;

  // LINE PORT
  logic [3:0]              lookup_read;
  logic [3:0][1:0]         lookup_way_select;
  logic [3:0]              tag_busy;
  logic [3:0][127:0]       bank_data;

  // DATA PATH
  logic                    weight_arrive;
  logic                    channel_valid;
  logic                    channel_last;
  logic [3:0][7:0]         channel;
  logic                    pixel_end;
  logic                    result_valid;
  logic [dce_pkg::COLUMNS-1:0][31:0] result;
  logic                    psum_free;

  // BUSY
  logic                    lookup_busy;
  logic                    queue_busy;
  logic                    fill_busy;
  logic                    interpolator_busy;
  logic                    mac_busy;
  logic                    psum_busy;

  // CONTROL PORT REGISTERS
  // Every stage runs on a four-cycle frame. Lookups launch in phase 2 and every release reads
  // its lines in phase 0, so one sample a frame reaches the interpolator.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      start <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      start <= ctl_start;
    end
  end

  dce_slice_request u_request (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_x         (req_x),
    .req_y         (req_y),
    .req_fx        (req_fx),
    .req_fy        (req_fy),
    .req_mask      (req_mask),
    .req_cg        (req_cg),
    .req_tap       (req_tap),
    .req_skip      (req_skip),
    .req_last      (req_last),
    .hold          (invalidating | start),
    .launch        (launch),
    .sample_valid  (sample_valid),
    .bank_x        (bank_x),
    .bank_y        (bank_y),
    .bank_active   (bank_active),
    .corner_weight (corner_weight),
    .mask          (mask),
    .cg            (cg),
    .weight_base   (weight_base),
    .parity        (parity),
    .last          (last)
  );

  dce_slice_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .start          (start),
    .invalidating   (invalidating),
    .sample_valid   (sample_valid),
    .bank_x         (bank_x),
    .bank_y         (bank_y),
    .bank_active    (bank_active),
    .corner_weight  (corner_weight),
    .mask           (mask),
    .cg             (cg),
    .weight_base    (weight_base),
    .parity         (parity),
    .last           (last),
    .launch         (launch),
    .rob_full       (rob_full),
    .rob_empty      (rob_empty),
    .rob_tail       (rob_tail),
    .rob_head       (rob_head),
    .sample_write   (sample_write),
    .sample_id      (sample_id),
    .sample_weight  (sample_weight),
    .sample_base    (sample_base),
    .sample_last    (sample_last),
    .sample_parity  (sample_parity),
    .sample_active  (sample_active),
    .pinned         (pinned),
    .commit_write   (commit_write),
    .commit_id      (commit_id),
    .commit_set     (commit_set),
    .commit_way     (commit_way),
    .commit_present (commit_present),
    .commit_entry   (commit_entry),
    .psum_free      (psum_free),
    .slot_release   (slot_release),
    .hash_valid     (hash_valid),
    .hash_bank      (hash_bank),
    .hash_set       (hash_set),
    .hash_tag       (hash_tag),
    .probe_bank     (probe_bank),
    .probe_set      (probe_set),
    .match          (match),
    .match_entry    (match_entry),
    .match_filled   (match_filled),
    .match_way      (match_way),
    .inflight       (inflight),
    .free_entry     (free_entry),
    .free_count     (free_count),
    .filled_valid   (filled_valid),
    .filled_entry   (filled_entry),
    .alloc          (alloc),
    .alloc_write    (alloc_write),
    .alloc_count    (alloc_count),
    .alloc_entry    (alloc_entry),
    .alloc_bank     (alloc_bank),
    .alloc_set      (alloc_set),
    .alloc_tag      (alloc_tag),
    .alloc_way      (alloc_way),
    .alloc_x        (alloc_x),
    .alloc_y        (alloc_y),
    .alloc_cg       (alloc_cg),
    .fill_commit    (fill_commit),
    .fill_entry     (fill_head_entry),
    .fill_write     (fill_write),
    .fill_set       (fill_head_set),
    .fill_way       (fill_head_way),
    .fill_tag       (fill_head_tag),
    .lookup_read    (lookup_read),
    .lookup_way     (lookup_way_select),
    .tag_busy       (tag_busy),
    .hits           (ctl_hits),
    .misses         (ctl_misses),
    .busy           (lookup_busy)
  );

  assign release_sample = slot_release | replay_go;

  dce_slice_reorder u_reorder (
    .clk            (clk),
    .rst_n          (rst_n),
    .allocate       (launch),
    .tail           (rob_tail),
    .full           (rob_full),
    .empty          (rob_empty),
    .sample_write   (sample_write),
    .sample_id      (sample_id),
    .sample_weight  (sample_weight),
    .sample_base    (sample_base),
    .sample_last    (sample_last),
    .sample_parity  (sample_parity),
    .sample_active  (sample_active),
    .commit_write   (commit_write),
    .commit_id      (commit_id),
    .commit_set     (commit_set),
    .commit_way     (commit_way),
    .commit_present (commit_present),
    .commit_entry   (commit_entry),
    .wake           (fill_commit),
    .wake_entry     (fill_head_entry),
    .probe_set      (probe_set),
    .pinned         (pinned),
    .slot           (phase == 2'd0),
    .psum_free      (psum_free),
    .release_head   (release_sample),
    .replay_ready   (replay_ready),
    .head           (rob_head),
    .head_weight    (head_weight),
    .head_base      (head_base),
    .head_last      (head_last),
    .head_parity    (head_parity),
    .head_active    (head_active),
    .head_set       (head_set),
    .head_way       (head_way)
  );

  dce_slice_miss_queue u_miss_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .hash_valid    (hash_valid),
    .hash_bank     (hash_bank),
    .hash_set      (hash_set),
    .hash_tag      (hash_tag),
    .probe_bank    (probe_bank),
    .probe_set     (probe_set),
    .match         (match),
    .match_entry   (match_entry),
    .match_filled  (match_filled),
    .match_way     (match_way),
    .inflight      (inflight),
    .free_entry    (free_entry),
    .free_count    (free_count),
    .filled_valid  (filled_valid),
    .filled_entry  (filled_entry),
    .alloc         (alloc),
    .alloc_write   (alloc_write),
    .alloc_count   (alloc_count),
    .alloc_entry   (alloc_entry),
    .alloc_bank    (alloc_bank),
    .alloc_set     (alloc_set),
    .alloc_tag     (alloc_tag),
    .alloc_way     (alloc_way),
    .alloc_x       (alloc_x),
    .alloc_y       (alloc_y),
    .alloc_cg      (alloc_cg),
    .lookup_entry  (lookup_entry),
    .lookup_bank   (lookup_bank),
    .lookup_set    (lookup_set),
    .lookup_way    (lookup_way),
    .lookup_tag    (lookup_tag),
    .fill_commit   (fill_commit),
    .fill_entry    (fill_head_entry),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_entry    (miss_entry),
    .miss_x        (miss_x),
    .miss_y        (miss_y),
    .miss_cg       (miss_cg),
    .busy          (queue_busy)
  );

  dce_slice_fill_buffer u_fill_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_entry   (fill_entry),
    .fill_data    (fill_data),
    .lookup_entry (lookup_entry),
    .lookup_bank  (lookup_bank),
    .lookup_set   (lookup_set),
    .lookup_way   (lookup_way),
    .lookup_tag   (lookup_tag),
    .head_valid   (fill_head_valid),
    .head_entry   (fill_head_entry),
    .head_bank    (fill_head_bank),
    .head_set     (fill_head_set),
    .head_way     (fill_head_way),
    .head_tag     (fill_head_tag),
    .head_data    (fill_head_data),
    .commit       (fill_commit),
    .busy         (fill_busy)
  );

  dce_slice_line_port u_line_port (
    .clk           (clk),
    .lookup_read   (lookup_read),
    .lookup_set    (probe_set),
    .lookup_way    (lookup_way_select),
    .fill_valid    (fill_head_valid),
    .fill_bank     (fill_head_bank),
    .fill_set      (fill_head_set),
    .fill_way      (fill_head_way),
    .fill_data     (fill_head_data),
    .tag_busy      (tag_busy),
    .fill_commit   (fill_commit),
    .fill_write    (fill_write),
    .replay_ready  (replay_ready),
    .replay_active (head_active),
    .replay_set    (head_set),
    .replay_way    (head_way),
    .replay_go     (replay_go),
    .bank_data     (bank_data)
  );

  dce_slice_interpolator u_interpolator (
    .clk            (clk),
    .rst_n          (rst_n),
    .release_sample (release_sample),
    .weight         (head_weight),
    .base           (head_base),
    .last           (head_last),
    .parity         (head_parity),
    .read           (head_active),
    .bank_data      (bank_data),
    .wgt_enable     (wgt_enable),
    .wgt_address    (wgt_address),
    .weight_arrive  (weight_arrive),
    .channel_valid  (channel_valid),
    .channel_last   (channel_last),
    .channel        (channel),
    .busy           (interpolator_busy),
    .pixel_end      (pixel_end)
  );

  dce_slice_mac u_mac (
    .clk           (clk),
    .rst_n         (rst_n),
    .weight_arrive (weight_arrive),
    .wgt_data      (wgt_data),
    .channel_valid (channel_valid),
    .channel_last  (channel_last),
    .channel       (channel),
    .result_valid  (result_valid),
    .result        (result),
    .busy          (mac_busy)
  );

  dce_slice_psum u_psum (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result       (result),
    .pixel_end    (pixel_end),
    .psum_free    (psum_free),
    .psum_valid   (psum_valid),
    .psum_ready   (psum_ready),
    .psum_data    (psum_data),
    .busy         (psum_busy)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_idle <= 1'b0;
    end else begin
      ctl_idle <= ~(sample_valid | start | invalidating | ~rob_empty | lookup_busy | queue_busy |
                    fill_busy | interpolator_busy | mac_busy | psum_busy);
    end
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
