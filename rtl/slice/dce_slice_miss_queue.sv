// Miss queue of the slice: lines in flight, their line requests and the entries' free list.
module dce_slice_miss_queue (
  input  logic             clk,
  input  logic             rst_n,

  // lines from the hash stage, and the probe from the tag compare
  input  logic             hash_valid,
  input  logic [3:0][1:0]  hash_bank,
  input  logic [3:0][5:0]  hash_set,
  input  logic [3:0][10:0] hash_tag,
  input  logic [3:0][1:0]  probe_bank,
  input  logic [3:0][5:0]  probe_set,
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
  input  logic [3:0]       alloc_write,
  input  logic [2:0]       alloc_count,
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
  logic [7:0][3:0]         free_ahead;
  logic [DEPTH-1:0][3:0]   send_list;
  logic [3:0]              send_head;
  logic [3:0]              send_tail;
  logic [4:0]              send_count;
  logic [4:0]              send_sum;
  logic [4:0]              send_less;
  logic [4:0]              ready_count;
  logic [4:0]              stall_count;
  logic                    send_take;
  logic [3:0]              send_first;     // entry at the head of the send list
  logic [3:0]              send_next;
  logic [3:0]              send_hold;
  logic [3:0][3:0]         push_index;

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

  // A free entry takes its fields before the allocation result, because nothing reads them until it is allocated.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (alloc_write[b]) begin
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
  // The entries are compared with the hashed lines while the sample is in the hash stage, and
  // the tag compare reads the result. Entry fields are written only in the frame's allocation
  // cycle, so they cannot change between the two stages. A line is in flight in at most one
  // entry, so a bank's matching entry is found by OR over the entries.
  logic [3:0][DEPTH-1:0] line_equal;
  logic [3:0][DEPTH-1:0] set_hit;
  logic [3:0][DEPTH-1:0] line_hit;

  always_ff @(posedge clk) begin
    if (hash_valid) begin
      for (int b = 0; b < 4; b++) begin
        for (int e = 0; e < DEPTH; e++) begin
          line_equal[b][e] <= (bank[e] == hash_bank[b]) & (set[e] == hash_set[b]) & (tag[e] == hash_tag[b]);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      match_entry[b] = 4'd0;
      match_way[b] = 2'd0;
      inflight[b] = 4'd0;
      for (int e = 0; e < DEPTH; e++) begin
        set_hit[b][e] = used[e] & (bank[e] == probe_bank[b]) & (set[e] == probe_set[b]);
        line_hit[b][e] = used[e] & line_equal[b][e];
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
  // The next four free entries are registers kept in step with the list, so that allocation
  // does not wait for the list's 16-way mux. The place at the tail reads the entry returned
  // in the same cycle.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      free_ahead[k] = free_list[free_head + 4'(k)];
      if (filled_valid & (free_count == 5'(k))) begin
        free_ahead[k] = filled_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        free_list[e] <= 4'(e);
      end
      for (int j = 0; j < 4; j++) begin
        free_entry[j] <= 4'(j);
      end
      free_head <= 4'd0;
      free_tail <= 4'd0;
      free_count <= 5'd16;
    end else begin
      if (filled_valid) begin
        free_list[free_tail] <= filled_entry;
        free_tail <= free_tail + 4'd1;
      end
      for (int j = 0; j < 4; j++) begin
        free_entry[j] <= free_ahead[alloc_count + 3'(j)];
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

  // The count is chosen by miss_ready at the last mux, because the port leaves little of the cycle.
  assign send_sum = send_count + 5'(alloc_count);
  assign send_less = send_sum - 5'd1;
  assign ready_count = (send_count != 5'd0) ? send_less : send_sum;
  assign stall_count = ((send_count != 5'd0) & ~miss_valid) ? send_less : send_sum;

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
      send_count <= miss_ready ? ready_count : stall_count;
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

  // The head entry is held in a register, so a take reads the line fields through one mux.
  // A list that is empty, or empties with this take, is next headed by the first entry
  // allocated, which is the free list's first.
  assign send_next = (send_count > 5'd1) ? send_list[send_head + 4'd1] : free_entry[0];
  assign send_hold = (send_count != 5'd0) ? send_first : free_entry[0];

  always_ff @(posedge clk) begin
    send_first <= send_take ? send_next : send_hold;
  end

  always_ff @(posedge clk) begin
    if (send_take) begin
      miss_entry <= send_first;
      miss_x <= line_x[send_first];
      miss_y <= line_y[send_first];
      miss_cg <= line_cg[send_first];
    end
  end

  // FILL LOOKUP
  assign lookup_bank = bank[lookup_entry];
  assign lookup_set = set[lookup_entry];
  assign lookup_way = way[lookup_entry];
  assign lookup_tag = tag[lookup_entry];

  assign busy = (|used) | miss_valid;

endmodule
