module dce_deal_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic [2:0]   cg_last,
  input logic         issue,
  input logic [1:0]   grant,
  input logic [3:0]   req_valid,
  input logic [3:0]   req_ready,
  input logic [175:0] req_sample
);

  typedef struct {
    int due;                        // first cycle at the request output
    int index;                      // sample number within its pixel
    int samples;                    // samples in that pixel
    bit taken;
  } place_t;

  place_t places [4][$];            // held places of each slice, oldest first
  int  in_pixel [4] = '{default: 0}; // samples of the pixel in progress granted so far
  int  pixel_samples [4];
  int  last_grant = 3;
  int  now = 0;
  bit  armed = 0;

  function automatic void fail(string message);
    dce_tb.fail({"deal: ", message});
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      armed = 1;
      last_grant = 3;
      for (int s = 0; s < 4; s++) begin
        places[s].delete();
        in_pixel[s] = 0;
      end
    end else if (armed) begin
      logic [3:0] requesting;

      // SLICES THAT MUST REQUEST
      // Only a slice inside a pixel is known to have its offsets, so the first sample of a pixel is not awaited.
      for (int s = 0; s < 4; s++) requesting[s] = in_pixel[s] != 0 && places[s].size() < 3;

      // GRANT
      if (!issue && requesting != 4'd0) begin
        fail($sformatf("no grant while slices %b request", requesting));
      end
      if (issue) begin
        for (int step = 1; step < 4; step++) begin
          int skipped;
          skipped = (last_grant + step) % 4;
          if (skipped == int'(grant)) break;
          if (requesting[skipped]) begin
            fail($sformatf("grant to slice %0d after slice %0d passes over slice %0d, which requests",
                           grant, last_grant, skipped));
          end
        end
        if (places[grant].size() >= 3) fail($sformatf("grant to slice %0d with its three places held", grant));
        if (in_pixel[grant] == 0) pixel_samples[grant] = 9 * (int'(cg_last) + 1);
        places[grant].push_back('{due: now + 5, index: in_pixel[grant], samples: pixel_samples[grant], taken: 0});
        in_pixel[grant] = (in_pixel[grant] + 1) % pixel_samples[grant];
        last_grant = int'(grant);
      end

      // REQUEST OUTPUTS
      // A taken sample is shown for one more cycle and leaves the queue at its end.
      for (int s = 0; s < 4; s++) begin
        logic [43:0] sample;
        bit shown;
        sample = req_sample[44 * s +: 44];
        shown = places[s].size() > 0 && places[s][0].due <= now;
        if (req_valid[s] !== shown) begin
          fail($sformatf("slice %0d req_valid %0d, expected %0d", s, req_valid[s], shown));
        end else if (req_valid[s] && req_ready[s]) begin
          place_t head;
          int cgs;
          head = places[s][0];
          cgs = head.samples / 9;
          if (head.taken) begin
            fail($sformatf("slice %0d took its sample a second time", s));
          end else if (sample[8:5] != 4'(head.index / cgs) || sample[11:9] != 3'(head.index % cgs) ||
                       sample[0] != (head.index == head.samples - 1)) begin
            fail($sformatf("slice %0d took tap %0d cg %0d last %0d as sample %0d of its pixel", s, sample[8:5],
                           sample[11:9], sample[0], head.index));
          end
          places[s][0].taken = 1;
        end else if (shown && places[s][0].taken) begin
          void'(places[s].pop_front());
        end
      end
    end
    now++;
  end

endmodule

// Bound to the generator's own signals, so the checks stand ahead of any register stage on a slice's request bus.
bind dce_address_generator dce_deal_monitor u_deal_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .cg_last    (cg_last),
  .issue      (issue),
  .grant      (grant),
  .req_valid  (req_valid),
  .req_ready  (req_ready),
  .req_sample (req_sample)
);
