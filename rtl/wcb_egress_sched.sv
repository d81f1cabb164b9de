// We pop the head of the flush queue (the flush grant, L0) when the link has the credits it needs,
// the issue slot is free, and the slot-return and fence-completion FIFOs have room for it on top of
// every record already granted. A full line costs one credit, a partial line two credits and two
// issue slots, and a fence marker neither. The granted record is registered here for the link side.
module wcb_egress_sched (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        sweeping,

  input  logic        fq_valid,
  input  logic [54:0] fq_record,
  output logic        fq_ready,

  input  logic [5:0]  sr_space,
  input  logic [3:0]  fc_space,

  input  logic        link_credit,

  output logic        grant_valid,
  output logic        grant_marker,
  output logic        grant_partial,
  output logic        grant_fence,
  output logic [5:0]  grant_slot,
  output logic [33:0] grant_line,
  output logic [5:0]  grant_core,
  output logic [5:0]  grant_stream
);

  logic       head_marker;
  logic       head_partial;
  logic       head_fence;
  logic       credit_in;
  logic [4:0] credits;
  logic [5:0] credits_available;
  logic [5:0] credits_spent;
  logic [5:0] credits_left;
  logic       issue_busy;
  logic [2:0] slot_stages;
  logic [2:0] fence_stages;
  logic       grant_holds_slot;
  logic       grant_holds_fence;
  logic [2:0] slots_in_flight;
  logic [2:0] fences_in_flight;
  logic       credit_ok;
  logic       slot_room;
  logic       fence_room;
  logic       grant;
  logic       record_clk;

  // Head of the flush queue
  assign head_marker = fq_record[54];
  assign head_partial = fq_record[53];
  assign head_fence = fq_record[52];

  // Credit return
  // The pin is sampled into a flop first. Samples taken in reset or during the sweep are dropped,
  // because the adapter's buffers are empty then and the counter already holds all 16 credits.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= link_credit & ~sweeping;
    end
  end

  assign credits_available = {1'b0, credits} + {5'd0, credit_in};

  // Records in flight
  // Records are counted from L0 to L3 against the free counts. The pushes are made from L2, so L3
  // adds one cycle of margin in case a FIFO's free count lags its writes.
  assign grant_holds_slot = grant_valid & ~grant_marker;
  assign grant_holds_fence = grant_valid & grant_fence;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_stages <= 3'b000;
      fence_stages <= 3'b000;
    end else begin
      slot_stages <= {slot_stages[1:0], grant_holds_slot};
      fence_stages <= {fence_stages[1:0], grant_holds_fence};
    end
  end

  assign slots_in_flight = {2'b00, grant_holds_slot} + {2'b00, slot_stages[0]}
                         + {2'b00, slot_stages[1]} + {2'b00, slot_stages[2]};
  assign fences_in_flight = {2'b00, grant_holds_fence} + {2'b00, fence_stages[0]}
                          + {2'b00, fence_stages[1]} + {2'b00, fence_stages[2]};

  // Grant
  assign credit_ok = head_marker | (head_partial ? (credits_available >= 6'd2)
                                                 : (credits_available != 6'd0));
  assign slot_room = head_marker | (sr_space > {3'b000, slots_in_flight});
  assign fence_room = ~head_fence | (fc_space > {1'b0, fences_in_flight});
  assign grant = fq_valid & ~reset & ~sweeping & ~issue_busy & credit_ok & slot_room & fence_room;
  assign fq_ready = grant;

  // Credit counter
  // The counter never goes above the adapter's 16 buffers, even if the adapter returns too many.
  always_comb begin
    credits_spent = 6'd0;
    if (grant & ~head_marker) begin
      credits_spent = head_partial ? 6'd2 : 6'd1;
    end
  end

  assign credits_left = credits_available - credits_spent;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 5'd16;
    end else if (credits_left > 6'd16) begin
      credits <= 5'd16;
    end else begin
      credits <= credits_left[4:0];
    end
  end

  // Issue slot
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_busy <= 1'b0;
    end else begin
      issue_busy <= grant & head_partial;
    end
  end

  // Granted record (L0)
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= grant;
    end
  end

  wcb_clock_gate record_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    grant_marker <= fq_record[54];
    grant_partial <= fq_record[53];
    grant_fence <= fq_record[52];
    grant_slot <= fq_record[51:46];
    grant_line <= fq_record[45:12];
    grant_core <= fq_record[11:6];
    grant_stream <= fq_record[5:0];
  end

endmodule
