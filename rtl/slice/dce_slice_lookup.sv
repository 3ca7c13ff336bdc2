// Lookup pipeline of the slice: set hash, tag compare, then miss allocation and victim choice.
module dce_slice_lookup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       phase,
  input  logic             start,
  output logic             invalidating,

  // request port
  input  logic             sample_valid,
  input  logic [3:0][6:0]  bank_x,
  input  logic [3:0][6:0]  bank_y,
  input  logic [3:0]       bank_active,
  input  logic [3:0][8:0]  corner_weight,
  input  logic [7:0]       mask,
  input  logic [2:0]       cg,
  input  logic [5:0]       weight_base,
  input  logic [1:0]       parity,
  input  logic             last,
  output logic             launch,

  // reorder buffer
  input  logic             rob_full,
  input  logic             rob_empty,
  input  logic [3:0]       rob_tail,
  input  logic [3:0]       rob_head,
  output logic             sample_write,
  output logic [3:0]       sample_id,
  output logic [3:0][7:0]  sample_weight,
  output logic [5:0]       sample_base,
  output logic             sample_last,
  output logic [1:0]       sample_parity,
  output logic [3:0]       sample_active,
  input  logic [3:0][3:0]  pinned,
  output logic             commit_write,
  output logic [3:0]       commit_id,
  output logic [3:0][5:0]  commit_set,
  output logic [3:0][1:0]  commit_way,
  output logic [3:0]       commit_present,
  output logic [3:0][3:0]  commit_entry,
  input  logic             psum_free,
  output logic             slot_release,

  // miss queue
  output logic             hash_valid,
  output logic [3:0][1:0]  hash_bank,
  output logic [3:0][5:0]  hash_set,
  output logic [3:0][10:0] hash_tag,
  output logic [3:0][1:0]  probe_bank,
  output logic [3:0][5:0]  probe_set,
  input  logic [3:0]       match,
  input  logic [3:0][3:0]  match_entry,
  input  logic [3:0]       match_filled,
  input  logic [3:0][1:0]  match_way,
  input  logic [3:0][3:0]  inflight,
  input  logic [3:0][3:0]  free_entry,
  input  logic [4:0]       free_count,
  input  logic             filled_valid,
  input  logic [3:0]       filled_entry,
  output logic [3:0]       alloc,
  output logic [3:0]       alloc_write,
  output logic [2:0]       alloc_count,
  output logic [3:0][3:0]  alloc_entry,
  output logic [3:0][1:0]  alloc_bank,
  output logic [3:0][5:0]  alloc_set,
  output logic [3:0][10:0] alloc_tag,
  output logic [3:0][1:0]  alloc_way,
  output logic [3:0][7:0]  alloc_x,
  output logic [3:0][7:0]  alloc_y,
  output logic [2:0]       alloc_cg,

  // fill commit
  input  logic             fill_commit,
  input  logic [3:0]       fill_entry,
  input  logic [3:0]       fill_write,
  input  logic [5:0]       fill_set,
  input  logic [1:0]       fill_way,
  input  logic [10:0]      fill_tag,

  // line port
  output logic [3:0]       lookup_read,
  output logic [3:0][1:0]  lookup_way,
  output logic [3:0]       tag_busy,

  // counters
  output logic [2:0]       hits,
  output logic [2:0]       misses,
  output logic             busy
);

  localparam int POINTER_LSB = 48;

  // HASH STAGE
  logic             retry;
  logic             reload;
  logic             s1_valid;
  logic             s1_first;
  logic [3:0]       s1_id;
  logic             s1_reserved;
  logic [2:0]       s1_cg;
  logic             s1_last;
  logic [3:0][6:0]  s1_x;
  logic [3:0][6:0]  s1_y;
  logic [3:0]       s1_active;
  logic [3:0][8:0]  s1_weight;
  logic [7:0]       s1_mask;
  logic [5:0]       s1_base;
  logic [1:0]       s1_parity;
  logic [3:0][15:0] weight_product;

  // COMPARE STAGE
  logic             s2_valid;
  logic [3:0]       s2_id;
  logic             s2_reserved;
  logic [2:0]       s2_cg;
  logic             s2_last;
  logic [3:0][6:0]  s2_x;
  logic [3:0][6:0]  s2_y;
  logic [3:0]       s2_active;
  logic [3:0][1:0]  s2_bank;
  logic [3:0][5:0]  s2_set;
  logic [3:0][10:0] s2_tag;
  logic [3:0][63:0] tag_word;
  logic [3:0][3:0]  way_valid;
  logic [3:0][3:0]  way_hit;
  logic [3:0]       tag_hit;
  logic [3:0]       filled_hit;
  logic [3:0]       hit;
  logic [3:0][1:0]  hit_way;
  logic [3:0]       merge;
  logic             all_hit;

  // ALLOCATION STAGE
  logic             s3_valid;
  logic [3:0]       s3_id;
  logic             s3_released;
  logic [2:0]       s3_cg;
  logic             s3_last;
  logic [3:0][6:0]  s3_x;
  logic [3:0][6:0]  s3_y;
  logic [3:0]       s3_active;
  logic [3:0][1:0]  s3_bank;
  logic [3:0][5:0]  s3_set;
  logic [3:0][10:0] s3_tag;
  logic [3:0]       s3_hit;
  logic [3:0][1:0]  s3_hit_way;
  logic [3:0]       s3_merge;
  logic [3:0][3:0]  s3_match_entry;
  logic [3:0][1:0]  s3_match_way;
  logic [3:0][3:0]  s3_blocked;
  logic [3:0]       s3_no_victim;
  logic [3:0]       s3_need;
  logic [3:0][3:0]  s3_way_valid;
  logic [3:0][1:0]  s3_pointer;
  logic [3:0][3:0]  eligible;
  logic [3:0][1:0]  victim;
  logic [3:0]       way_ok;
  logic [3:0][1:0]  need_index;
  logic [2:0]       need_count;
  logic             success;
  logic [3:0]       merge_ready;

  // TAG PORTS
  logic [3:0]       tag_read;
  logic [3:0]       tag_write;
  logic [3:0][5:0]  tag_address;
  logic [3:0][63:0] tag_data;
  logic [3:0][63:0] tag_mask;
  logic [5:0]       clear_set;

  // LAUNCH
  // A sample whose allocation failed takes the next lookup slot again, ahead of the request port.
  assign launch = (phase == 2'd2) & sample_valid & ~retry & ~rob_full & ~invalidating;
  assign reload = (phase == 2'd2) & retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= launch | reload;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      s1_first <= 1'b1;
      s1_id <= rob_tail;
      s1_reserved <= rob_empty;
      s1_cg <= cg;
      s1_last <= last;
      s1_x <= bank_x;
      s1_y <= bank_y;
      s1_active <= bank_active;
      s1_weight <= corner_weight;
      s1_mask <= mask;
      s1_base <= weight_base;
      s1_parity <= parity;
    end else if (reload) begin
      s1_first <= 1'b0;
      s1_id <= s3_id;
      s1_reserved <= (rob_head == s3_id);
      s1_cg <= s3_cg;
      s1_last <= s3_last;
      s1_x <= s3_x;
      s1_y <= s3_y;
      s1_active <= s3_active;
    end
  end

  // SET HASH
  for (genvar b = 0; b < 4; b++) begin : g_hash
    dce_set_hash u_hash (
      .x    ({s1_x[b], b[0]}),
      .y    ({s1_y[b], b[1]}),
      .cg   (s1_cg),
      .bank (hash_bank[b]),
      .set  (hash_set[b]),
      .tag  (hash_tag[b])
    );
  end

  assign tag_read = {4{s1_valid}} & s1_active;

  // The miss queue compares the hashed lines with its entries a cycle ahead of the tag compare.
  assign hash_valid = s1_valid;

  // MASKED CORNER WEIGHTS
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      weight_product[k] = 16'(s1_weight[k]) * 16'(s1_mask);
      sample_weight[k] = 8'(weight_product[k] >> 8);
    end
  end

  assign sample_write = s1_valid & s1_first;
  assign sample_id = s1_id;
  assign sample_base = s1_base;
  assign sample_last = s1_last;
  assign sample_parity = s1_parity;
  assign sample_active = s1_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_id <= s1_id;
      s2_reserved <= s1_reserved;
      s2_cg <= s1_cg;
      s2_last <= s1_last;
      s2_x <= s1_x;
      s2_y <= s1_y;
      s2_active <= s1_active;
      s2_bank <= hash_bank;
      s2_set <= hash_set;
      s2_tag <= hash_tag;
    end
  end

  // TAG COMPARE
  // A line whose fill committed in the previous cycle counts as a hit, because the tag read may
  // have missed its tag write. The miss queue keeps the entry matchable for that cycle.
  for (genvar b = 0; b < 4; b++) begin : g_compare
    for (genvar w = 0; w < 4; w++) begin : g_way
      assign way_valid[b][w] = tag_word[b][12 * w + 11];
      assign way_hit[b][w] = way_valid[b][w] & (tag_word[b][12 * w +: 11] == s2_tag[b]);
    end
    assign tag_hit[b] = |way_hit[b];
    assign filled_hit[b] = match[b] & match_filled[b];
    assign hit[b] = tag_hit[b] | filled_hit[b];
    assign merge[b] = match[b] & ~match_filled[b];
    assign hit_way[b][1] = way_hit[b][3] | way_hit[b][2] | (filled_hit[b] & match_way[b][1]);
    assign hit_way[b][0] = way_hit[b][3] | way_hit[b][1] | (filled_hit[b] & match_way[b][0]);
  end

  assign all_hit = &(~s2_active | hit);
  assign probe_bank = s2_bank;
  assign probe_set = s2_set;

  // RESERVED SLOT
  // The line read is issued on the early reserved flag and the way arrives late from the compare.
  assign lookup_read = {4{s2_valid & s2_reserved}} & s2_active;
  assign lookup_way = hit_way;
  assign slot_release = s2_valid & s2_reserved & all_hit & (~s2_last | psum_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_id <= s2_id;
      s3_released <= slot_release;
      s3_cg <= s2_cg;
      s3_last <= s2_last;
      s3_x <= s2_x;
      s3_y <= s2_y;
      s3_active <= s2_active;
      s3_bank <= s2_bank;
      s3_set <= s2_set;
      s3_tag <= s2_tag;
      s3_hit <= hit;
      s3_hit_way <= hit_way;
      s3_merge <= merge;
      s3_match_entry <= match_entry;
      s3_match_way <= match_way;
      s3_blocked <= pinned | inflight;
      s3_need <= s2_active & ~hit & ~merge;
      s3_way_valid <= way_valid;
      for (int b = 0; b < 4; b++) begin
        s3_no_victim[b] <= &(pinned[b] | inflight[b]);
        s3_pointer[b] <= tag_word[b][POINTER_LSB +: 2];
      end
    end
  end

  // VICTIM CHOICE
  // An empty way is taken first, otherwise the first eligible way from the round-robin pointer.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      eligible[b] = ~s3_blocked[b];
      way_ok[b] = ~s3_need[b] | ~s3_no_victim[b];
      victim[b] = 2'd0;
      for (int i = 3; i >= 0; i--) begin
        if (eligible[b][s3_pointer[b] + 2'(i)]) begin
          victim[b] = s3_pointer[b] + 2'(i);
        end
      end
      for (int w = 3; w >= 0; w--) begin
        if (eligible[b][w] & ~s3_way_valid[b][w]) begin
          victim[b] = 2'(w);
        end
      end
    end
  end

  // ENTRY ASSIGNMENT
  always_comb begin
    need_index[0] = 2'd0;
    need_index[1] = 2'(s3_need[0]);
    need_index[2] = 2'(s3_need[0]) + 2'(s3_need[1]);
    need_index[3] = 2'(s3_need[0]) + 2'(s3_need[1]) + 2'(s3_need[2]);
    need_count = 3'(need_index[3]) + 3'(s3_need[3]);
  end

  // Allocation is all or nothing. A sample that cannot get a way and an entry for every missing
  // corner commits nothing and retries, so no way is pinned by a half-allocated sample.
  assign success = s3_valid & (&way_ok) & ({2'd0, need_count} <= free_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry <= 1'b0;
    end else if (s3_valid) begin
      retry <= ~success;
    end else if (reload) begin
      retry <= 1'b0;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      alloc[b] = success & s3_need[b];
      alloc_write[b] = s3_valid & s3_need[b] & ({3'd0, need_index[b]} < free_count);
      alloc_entry[b] = free_entry[need_index[b]];
      alloc_bank[b] = s3_bank[b];
      alloc_set[b] = s3_set[b];
      alloc_tag[b] = s3_tag[b];
      alloc_way[b] = victim[b];
      alloc_x[b] = {s3_x[b], 1'(b)};
      alloc_y[b] = {s3_y[b], 1'(b >> 1)};
    end
  end

  assign alloc_cg = s3_cg;
  assign alloc_count = success ? need_count : 3'd0;

  // REORDER BUFFER COMMIT
  // A merge whose entry fills in this cycle or the last one is recorded as present, because the
  // wakeup has already passed the reorder buffer.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      merge_ready[b] = (filled_valid & (filled_entry == s3_match_entry[b])) |
                       (fill_commit & (fill_entry == s3_match_entry[b]));
      commit_set[b] = s3_set[b];
      commit_way[b] = s3_need[b] ? victim[b] : (s3_hit[b] ? s3_hit_way[b] : s3_match_way[b]);
      commit_present[b] = s3_hit[b] | (s3_merge[b] & merge_ready[b]);
      commit_entry[b] = s3_merge[b] ? s3_match_entry[b] : alloc_entry[b];
    end
  end

  assign commit_write = success & ~s3_released;
  assign commit_id = s3_id;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits <= 3'd0;
      misses <= 3'd0;
    end else if (success) begin
      hits <= 3'($countones(s3_active & s3_hit));
      misses <= 3'($countones(s3_active & ~s3_hit));
    end else begin
      hits <= 3'd0;
      misses <= 3'd0;
    end
  end

  // INVALIDATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidating <= 1'b1;
      clear_set <= 6'd0;
    end else if (start) begin
      invalidating <= 1'b1;
      clear_set <= 6'd0;
    end else if (invalidating) begin
      invalidating <= (clear_set != 6'd63);
      clear_set <= clear_set + 6'd1;
    end
  end

  // TAG WRITE PORT
  // Invalidation comes first, then the valid clear of a new victim, then a fill. The fill is
  // held back by tag_busy, so it never loses its write. Only the write enables wait for the
  // allocation result and the fill's commit, and the other pins follow the early selects.
  assign tag_busy = {4{invalidating}} | ({4{s3_valid}} & s3_need);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      tag_write[b] = 1'b0;
      tag_address[b] = s3_set[b];
      tag_data[b] = 64'd0;
      tag_mask[b] = 64'd0;
      if (invalidating) begin
        tag_write[b] = 1'b1;
        tag_address[b] = clear_set;
        tag_mask[b] = '1;
      end else if (s3_valid & s3_need[b]) begin
        tag_write[b] = success;
        tag_data[b][POINTER_LSB +: 2] = victim[b] + 2'd1;
        tag_mask[b][POINTER_LSB +: 2] = 2'b11;
        for (int w = 0; w < 4; w++) begin
          if (victim[b] == 2'(w)) begin
            tag_mask[b][12 * w + 11] = 1'b1;
          end
        end
      end else begin
        tag_write[b] = fill_write[b];
        tag_address[b] = fill_set;
        for (int w = 0; w < 4; w++) begin
          if (fill_way == 2'(w)) begin
            tag_data[b][12 * w +: 12] = {1'b1, fill_tag};
            tag_mask[b][12 * w +: 12] = 12'hfff;
          end
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_tag
    dce_tag_ram u_tag (
      .clk           (clk),
      .read_enable   (tag_read[b]),
      .read_address  (hash_set[b]),
      .read_data     (tag_word[b]),
      .write_enable  (tag_write[b]),
      .write_address (tag_address[b]),
      .write_data    (tag_data[b]),
      .write_mask    (tag_mask[b])
    );
  end

  assign busy = s1_valid | s2_valid | s3_valid | retry;

endmodule
