// Fill buffer of the slice: four returned lines waiting for a free cycle of their line macro.
module dce_slice_fill_buffer (
  input  logic          clk,
  input  logic          rst_n,

  // fill port
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [3:0]    fill_entry,
  input  logic [127:0]  fill_data,

  // entry fields from the miss queue
  output logic [3:0]    lookup_entry,
  input  logic [1:0]    lookup_bank,
  input  logic [5:0]    lookup_set,
  input  logic [1:0]    lookup_way,
  input  logic [10:0]   lookup_tag,

  // oldest line
  output logic          head_valid,
  output logic [3:0]    head_entry,
  output logic [1:0]    head_bank,
  output logic [5:0]    head_set,
  output logic [1:0]    head_way,
  output logic [10:0]   head_tag,
  output logic [127:0]  head_data,
  input  logic          commit,

  output logic          busy
);

  localparam int DEPTH = 4;

  logic                      port_valid;
  logic [3:0]                port_entry;
  logic [127:0]              port_data;
  logic [DEPTH-1:0][3:0]     entry;
  logic [DEPTH-1:0][1:0]     bank;
  logic [DEPTH-1:0][5:0]     set;
  logic [DEPTH-1:0][1:0]     way;
  logic [DEPTH-1:0][10:0]    tag;
  logic [DEPTH-1:0][127:0]   data;
  logic [1:0]                read_pointer;
  logic [1:0]                write_pointer;
  logic [2:0]                count;
  logic [2:0]                space_used;
  logic [1:0]                read_next;
  logic [24:0]               arriving;     // entry, bank, set, way and tag of the line in the port register
  logic [24:0]               following;
  logic [24:0]               leading;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fill_valid & fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid & fill_ready) begin
      port_entry <= fill_entry;
      port_data <= fill_data;
    end
  end

  // The ready register assumes a line arrives whenever ready is high, so it never depends on
  // fill_valid and the buffer cannot overflow.
  assign space_used = count + 3'(port_valid) + 3'(fill_ready) - 3'(commit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= (space_used < 3'd4);
    end
  end

  // LINE STORE
  assign lookup_entry = port_entry;

  always_ff @(posedge clk) begin
    if (port_valid) begin
      entry[write_pointer] <= port_entry;
      bank[write_pointer] <= lookup_bank;
      set[write_pointer] <= lookup_set;
      way[write_pointer] <= lookup_way;
      tag[write_pointer] <= lookup_tag;
      data[write_pointer] <= port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (port_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (commit) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(port_valid) - 3'(commit);
    end
  end

  // HEAD FIELDS
  // The oldest line's entry, bank, set, way and tag are registers kept in step with the store,
  // so the commit and the macro addresses do not wait for the read pointer's mux. A store that
  // is empty, or empties with this commit, is next headed by the line in the port register.
  assign read_next = read_pointer + 2'd1;
  assign arriving = {port_entry, lookup_bank, lookup_set, lookup_way, lookup_tag};
  assign following = {entry[read_next], bank[read_next], set[read_next], way[read_next], tag[read_next]};
  assign leading = {head_entry, head_bank, head_set, head_way, head_tag};

  always_ff @(posedge clk) begin
    if (commit) begin
      {head_entry, head_bank, head_set, head_way, head_tag} <= (count > 3'd1) ? following : arriving;
    end else begin
      {head_entry, head_bank, head_set, head_way, head_tag} <= (count != 3'd0) ? leading : arriving;
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_data = data[read_pointer];

  assign busy = head_valid | port_valid;

endmodule
