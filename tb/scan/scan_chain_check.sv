// Shifts a pseudo-random stream through one scan chain and compares what comes out.
module scan_chain_check #(
  parameter int INDEX = 0,
  parameter int WINDOW = 512,       // bits compared after the chain has filled
  parameter int RUN = 16,           // shift cycles that each random bit is held
  parameter int DEPTH = 16384
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic failed
);

  int length = 0;
  int edges = 0;
  int compared = 0;
  int errors = 0;
  int unknowns = 0;
  logic [31:0] lfsr;
  logic sent [DEPTH];

  initial begin
    done = 1'b0;
    failed = 1'b0;
    scan_in = 1'b0;
    sent[0] = 1'b0;
    lfsr = 32'hACE1_0001 + 32'(INDEX) * 32'h9E37_79B9;
    if (!$value$plusargs($sformatf("length%0d=%%d", INDEX), length) || length <= 0) begin
      $display("SCAN chain %0d: no expected length given", INDEX);
      failed = 1'b1;
      done = 1'b1;
    end else if (length + WINDOW > DEPTH) begin
      $display("SCAN chain %0d: length %0d is beyond the bench's depth", INDEX, length);
      failed = 1'b1;
      done = 1'b1;
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // COMPARE AND DRIVE
  // Both happen on the falling edge, half a period away from the shift edge. A bit sent before
  // edge k leaves the chain after edge k + length - 1, inverted once for each flop. Each random bit
  // is held for RUN cycles, because a stream that changes every cycle toggles every flop and its
  // logic cone, and Icarus then needs ten minutes for one slice. A chain of the wrong length still
  // shows at every change of the stream, and one of the wrong parity at every bit.
  always @(negedge clk) begin
    if (!done) begin
      if (edges >= length) begin
        compared = compared + 1;
        if (scan_out !== 1'b0 && scan_out !== 1'b1) begin
          if (unknowns < 5) begin
            $display("SCAN chain %0d: scan_out is %b after %0d shift edges", INDEX, scan_out, edges);
          end
          unknowns = unknowns + 1;
        end else if (scan_out !== (sent[edges - length] ^ length[0])) begin
          if (errors < 5) begin
            $display("SCAN chain %0d: bit %0d came out as %b, %b expected", INDEX, edges - length, scan_out,
                     sent[edges - length] ^ length[0]);
          end
          errors = errors + 1;
        end
      end

      if (compared >= WINDOW) begin
        failed = (errors != 0) || (unknowns != 0);
        $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown", INDEX, length, compared,
                 errors, unknowns);
        done = 1'b1;
      end else begin
        sent[edges] = lfsr[0];
        scan_in = lfsr[0];
        if (edges % RUN == RUN - 1) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        end
      end
    end
  end

endmodule
