// Miss queue of the slice: lines in flight, their line requests and the entries' free list.
module dce_slice_miss_queue (
  input  logic             clk,
  input  logic             rst_n,

  // probe from the tag compare
  input  logic [3:0][1:0]  probe_bank,
  input  logic [3:0][5:0]  probe_set,
  input  logic [3:0][10:0] probe_tag,
  output logic [3:0]       match,
  output logic [3:0][3:0]  match_entry,
  output logic [3:0]       match_filled,
  output logic [3:0][1:0]  match_way,
  output logic [3:0][3:0]  inflight,

  // free entries
  output logic [3:0][3:0]  free_entry,
  output logic [4:0]       free_count,
  output logic             filled_valid,
  output logic [3:0]       filled_entry,

  // allocation
  input  logic [3:0]       alloc,
  input  logic [3:0][3:0]  alloc_entry,
  input  logic [3:0][1:0]  alloc_bank,
  input  logic [3:0][5:0]  alloc_set,
  input  logic [3:0][10:0] alloc_tag,
  input  logic [3:0][1:0]  alloc_way,
  input  logic [3:0][7:0]  alloc_x,
  input  logic [3:0][7:0]  alloc_y,
  input  logic [2:0]       alloc_cg,

  // fill
  input  logic [3:0]       lookup_entry,
  output logic [1:0]       lookup_bank,
  output logic [5:0]       lookup_set,
  output logic [1:0]       lookup_way,
  output logic [10:0]      lookup_tag,
  input  logic             fill_commit,
  input  logic [3:0]       fill_entry,

  // line requests
  output logic             miss_valid,
  input  logic             miss_ready,
  output logic [3:0]       miss_entry,
  output logic [7:0]       miss_x,
  output logic [7:0]       miss_y,
  output logic [2:0]       miss_cg,

  output logic             busy
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0]        used;
  logic [DEPTH-1:0][1:0]   bank;
  logic [DEPTH-1:0][5:0]   set;
  logic [DEPTH-1:0][10:0]  tag;
  logic [DEPTH-1:0][1:0]   way;
  logic [DEPTH-1:0][7:0]   line_x;
  logic [DEPTH-1:0][7:0]   line_y;
  logic [DEPTH-1:0][2:0]   line_cg;
  logic [DEPTH-1:0]        filled;

  logic [DEPTH-1:0][3:0]   free_list;
  logic [3:0]              free_head;
  logic [3:0]              free_tail;
  logic [DEPTH-1:0][3:0]   send_list;
  logic [3:0]              send_head;
  logic [3:0]              send_tail;
  logic [4:0]              send_count;
  logic                    send_take;
  logic [3:0][3:0]         push_index;
  logic [2:0]              alloc_count;

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      if (filled_valid) begin
        used[filled_entry] <= 1'b0;
      end
      for (int b = 0; b < 4; b++) begin
        if (alloc[b]) begin
          used[alloc_entry[b]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (alloc[b]) begin
        bank[alloc_entry[b]] <= alloc_bank[b];
        set[alloc_entry[b]] <= alloc_set[b];
        tag[alloc_entry[b]] <= alloc_tag[b];
        way[alloc_entry[b]] <= alloc_way[b];
        line_x[alloc_entry[b]] <= alloc_x[b];
        line_y[alloc_entry[b]] <= alloc_y[b];
        line_cg[alloc_entry[b]] <= alloc_cg;
      end
    end
  end

  // FILLED WINDOW
  // An entry stays matchable for the cycle after its fill commits, until its tag write can be
  // seen by every tag read. Fills commit one a cycle, so one register holds that entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_valid <= 1'b0;
      filled_entry <= 4'd0;
    end else begin
      filled_valid <= fill_commit;
      filled_entry <= fill_entry;
    end
  end

  always_comb begin
    filled = '0;
    filled[filled_entry] = filled_valid;
  end

  // PROBE
  // A line is in flight in at most one entry, so a bank's matching entry is
  // found by OR over the entries. A priority search kept a 16-deep chain on
  // the path from the probe into the slot release.
  logic [3:0][DEPTH-1:0] set_hit;
  logic [3:0][DEPTH-1:0] line_hit;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      match_entry[b] = 4'd0;
      match_way[b] = 2'd0;
      inflight[b] = 4'd0;
      for (int e = 0; e < DEPTH; e++) begin
        set_hit[b][e] = used[e] & (bank[e] == probe_bank[b]) & (set[e] == probe_set[b]);
        line_hit[b][e] = set_hit[b][e] & (tag[e] == probe_tag[b]);
        if (set_hit[b][e]) begin
          inflight[b][way[e]] = 1'b1;
        end
        match_entry[b] = match_entry[b] | ({4{line_hit[b][e]}} & 4'(e));
        match_way[b] = match_way[b] | ({2{line_hit[b][e]}} & way[e]);
      end
      match[b] = |line_hit[b];
      match_filled[b] = |(line_hit[b] & filled);
    end
  end

  // FREE LIST
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      free_entry[j] = free_list[free_head + 4'(j)];
    end
    alloc_count = 3'($countones(alloc));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        free_list[e] <= 4'(e);
      end
      free_head <= 4'd0;
      free_tail <= 4'd0;
      free_count <= 5'd16;
    end else begin
      if (filled_valid) begin
        free_list[free_tail] <= filled_entry;
        free_tail <= free_tail + 4'd1;
      end
      free_head <= free_head + 4'(alloc_count);
      free_count <= free_count + 5'(filled_valid) - 5'(alloc_count);
    end
  end

  // LINE REQUESTS
  always_comb begin
    push_index[0] = 4'd0;
    push_index[1] = 4'(alloc[0]);
    push_index[2] = 4'(alloc[0]) + 4'(alloc[1]);
    push_index[3] = 4'(alloc[0]) + 4'(alloc[1]) + 4'(alloc[2]);
  end

  assign send_take = (send_count != 5'd0) & (~miss_valid | miss_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_head <= 4'd0;
      send_tail <= 4'd0;
      send_count <= 5'd0;
    end else begin
      send_tail <= send_tail + 4'(alloc_count);
      if (send_take) begin
        send_head <= send_head + 4'd1;
      end
      send_count <= send_count + 5'(alloc_count) - 5'(send_take);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (alloc[b]) begin
        send_list[send_tail + push_index[b]] <= alloc_entry[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else if (send_take) begin
      miss_valid <= 1'b1;
    end else if (miss_ready) begin
      miss_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_take) begin
      miss_entry <= send_list[send_head];
      miss_x <= line_x[send_list[send_head]];
      miss_y <= line_y[send_list[send_head]];
      miss_cg <= line_cg[send_list[send_head]];
    end
  end

  // FILL LOOKUP
  assign lookup_bank = bank[lookup_entry];
  assign lookup_set = set[lookup_entry];
  assign lookup_way = way[lookup_entry];
  assign lookup_tag = tag[lookup_entry];

  assign busy = (|used) | miss_valid;

endmodule
