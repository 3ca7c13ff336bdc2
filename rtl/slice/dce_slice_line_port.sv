// Line macros of the slice with their port arbitration: lookup read, then fill write, then replay read.
module dce_slice_line_port (
  input  logic              clk,

  // lookup read in the reserved slot
  input  logic [3:0]        lookup_read,
  input  logic [3:0][5:0]   lookup_set,
  input  logic [3:0][1:0]   lookup_way,

  // fill write
  input  logic              fill_valid,
  input  logic [1:0]        fill_bank,
  input  logic [5:0]        fill_set,
  input  logic [1:0]        fill_way,
  input  logic [127:0]      fill_data,
  input  logic [3:0]        tag_busy,
  output logic              fill_commit,
  output logic [3:0]        fill_write,

  // replay read at the head
  input  logic              replay_ready,
  input  logic [3:0]        replay_active,
  input  logic [3:0][5:0]   replay_set,
  input  logic [3:0][1:0]   replay_way,
  output logic              replay_go,

  output logic [3:0][127:0] bank_data
);

  logic [3:0]      replay_here;
  logic [3:0]      enable;
  logic [3:0][7:0] address;

  // ARBITRATION
  // A fill commits its line and its tag in one cycle, so it waits for both ports of its bank.
  // Each bank decides on its own signals, with no mux by the fill's bank on the way.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fill_write[b] = fill_valid & (fill_bank == 2'(b)) & ~lookup_read[b] & ~tag_busy[b];
    end
  end

  assign fill_commit = |fill_write;
  assign replay_go = replay_ready & ~(|(fill_write & replay_active));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      replay_here[b] = replay_go & replay_active[b];
      enable[b] = lookup_read[b] | fill_write[b] | replay_here[b];
      if (lookup_read[b]) begin
        address[b] = {lookup_set[b], lookup_way[b]};
      end else if (fill_write[b]) begin
        address[b] = {fill_set, fill_way};
      end else begin
        address[b] = {replay_set[b], replay_way[b]};
      end
    end
  end

  // LINE MACROS
  for (genvar b = 0; b < 4; b++) begin : g_line
    dce_ram_256x128 u_line (
      .clk        (clk),
      .enable     (enable[b]),
      .write      (fill_write[b]),
      .address    (address[b]),
      .write_data (fill_data),
      .read_data  (bank_data[b])
    );
  end

endmodule
