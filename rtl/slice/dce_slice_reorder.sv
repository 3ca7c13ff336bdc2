// Reorder buffer of the slice: samples in arrival order, with their corners' ways and fill state.
module dce_slice_reorder (
  input  logic            clk,
  input  logic            rst_n,

  // allocation at launch
  input  logic            allocate,
  output logic [3:0]      tail,
  output logic            full,
  output logic            empty,

  // sample fields after the hash
  input  logic            sample_write,
  input  logic [3:0]      sample_id,
  input  logic [3:0][7:0] sample_weight,
  input  logic [5:0]      sample_base,
  input  logic            sample_last,
  input  logic [1:0]      sample_parity,
  input  logic [3:0]      sample_active,

  // lookup result
  input  logic            commit_write,
  input  logic [3:0]      commit_id,
  input  logic [3:0][5:0] commit_set,
  input  logic [3:0][1:0] commit_way,
  input  logic [3:0]      commit_present,
  input  logic [3:0][3:0] commit_entry,

  // fill wakeup
  input  logic            wake,
  input  logic [3:0]      wake_entry,

  // pins for victim choice
  input  logic [3:0][5:0] probe_set,
  output logic [3:0][3:0] pinned,

  // release at the head
  input  logic            slot,
  input  logic            psum_free,
  input  logic            release_head,
  output logic            replay_ready,
  output logic [3:0]      head,
  output logic [3:0][7:0] head_weight,
  output logic [5:0]      head_base,
  output logic            head_last,
  output logic [1:0]      head_parity,
  output logic [3:0]      head_active,
  output logic [3:0][5:0] head_set,
  output logic [3:0][1:0] head_way
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0]           valid;
  logic [DEPTH-1:0]           looked;
  logic [DEPTH-1:0][3:0][7:0] weight;
  logic [DEPTH-1:0][5:0]      base;
  logic [DEPTH-1:0]           last;
  logic [DEPTH-1:0][1:0]      parity;
  logic [DEPTH-1:0][3:0]      active;
  logic [DEPTH-1:0][3:0][5:0] set;
  logic [DEPTH-1:0][3:0][1:0] way;
  logic [DEPTH-1:0][3:0]      present;
  logic [DEPTH-1:0][3:0][3:0] entry;
  logic [DEPTH-1:0]           occupied;   // thermometer count of the samples held
  logic                       head_present;

  // The replay address reads the set and way through its own copy of the head pointer, which
  // carries keep so that synthesis does not merge it back into head.
  (* keep *) logic [3:0]      replay_head;

  // POINTERS
  // The count is a thermometer code that shifts by one place, because release arrives late in
  // the cycle and must be the last select. A binary count let synthesis share one adder between
  // the steps up and down, with the release in front of its carry chain.
  logic [DEPTH-1:0] occupied_up;
  logic [DEPTH-1:0] occupied_down;
  logic [DEPTH-1:0] occupied_keep;
  logic [DEPTH-1:0] occupied_release;

  assign occupied_up = {occupied[DEPTH-2:0], 1'b1};
  assign occupied_down = {1'b0, occupied[DEPTH-1:1]};
  assign occupied_keep = allocate ? occupied_up : occupied;
  assign occupied_release = allocate ? occupied : occupied_down;
  assign full = occupied[DEPTH-1];
  assign empty = ~occupied[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 4'd0;
      replay_head <= 4'd0;
      tail <= 4'd0;
      occupied <= '0;
    end else begin
      if (allocate) begin
        tail <= tail + 4'd1;
      end
      if (release_head) begin
        head <= head + 4'd1;
        replay_head <= replay_head + 4'd1;
      end
      occupied <= release_head ? occupied_release : occupied_keep;
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      looked <= '0;
    end else begin
      if (release_head) begin
        valid[head] <= 1'b0;
      end
      if (allocate) begin
        valid[tail] <= 1'b1;
        looked[tail] <= 1'b0;
      end
      if (commit_write) begin
        looked[commit_id] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_write) begin
      weight[sample_id] <= sample_weight;
      base[sample_id] <= sample_base;
      last[sample_id] <= sample_last;
      parity[sample_id] <= sample_parity;
      active[sample_id] <= sample_active;
    end
  end

  // A non-present corner always names an entry still in flight, so the wakeup needs no bank or
  // state check. The commit of the same cycle already folds in this wakeup.
  always_ff @(posedge clk) begin
    for (int r = 0; r < DEPTH; r++) begin
      for (int b = 0; b < 4; b++) begin
        if (wake & (entry[r][b] == wake_entry)) begin
          present[r][b] <= 1'b1;
        end
      end
    end
    if (commit_write) begin
      set[commit_id] <= commit_set;
      way[commit_id] <= commit_way;
      present[commit_id] <= commit_present;
      entry[commit_id] <= commit_entry;
    end
  end

  // PINS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pinned[b] = 4'd0;
      for (int r = 0; r < DEPTH; r++) begin
        if (valid[r] & looked[r] & active[r][b] & (set[r][b] == probe_set[b])) begin
          pinned[b][way[r][b]] = 1'b1;
        end
      end
    end
  end

  // HEAD
  assign head_weight = weight[head];
  assign head_base = base[head];
  assign head_last = last[head];
  assign head_parity = parity[head];
  assign head_active = active[head];
  assign head_set = set[replay_head];
  assign head_way = way[replay_head];
  assign head_present = &(~active[head] | present[head]);

  // A sample that missed its reserved slot reads its lines again once it is the oldest.
  assign replay_ready = slot & valid[head] & looked[head] & head_present & (~head_last | psum_free);

endmodule
