// Free list of the 64 combining-buffer slots.
// An allocating write takes the slot that was chosen in the cycle before, and the link side gives each
// slot back through the slot-return FIFO after reading it. We choose the next slot from the list as it
// will be after this cycle's return, once for the case that the current choice is taken and once for
// the case that it is not, so the merge decision only selects between the two.
module wcb_slots (
  input  logic       clk,
  input  logic       reset,
  input  logic       link_reset,

  input  logic       slot_take,
  output logic       slot_ready,
  output logic [5:0] slot_next,

  input  logic       sr_valid,
  input  logic [5:0] sr_slot,
  output logic       sr_ready,

  output logic [6:0] free_slots
);

  logic [63:0] free;
  logic [63:0] returned;
  logic [63:0] chosen;
  logic [63:0] free_kept;
  logic [63:0] free_taken;
  logic        return_new;
  logic        kept_ready;
  logic [5:0]  kept_slot;
  logic        taken_ready;
  logic [5:0]  taken_slot;

  // lowest free slot, with a found flag on top
  function automatic logic [6:0] lowest(input logic [63:0] bits);
    lowest = '0;
    for (int i = 63; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = {1'b1, 6'(i)};
      end
    end
  endfunction

  // returns are accepted every cycle
  assign sr_ready = 1'b1;

  always_comb begin
    returned = '0;
    returned[sr_slot] = sr_valid;
    chosen = '0;
    chosen[slot_next] = 1'b1;
  end

  // A return of a slot that is already free is not counted. It can only come from a record granted
  // just before a fabric reset, and counting it would push the free count past 64.
  assign return_new = sr_valid && !free[sr_slot];

  assign free_kept = free | returned;
  assign free_taken = free_kept & ~chosen;
  assign {kept_ready, kept_slot} = lowest(free_kept);
  assign {taken_ready, taken_slot} = lowest(free_taken);

  always_ff @(posedge clk) begin
    if (reset || link_reset) begin
      free <= '1;
      slot_ready <= 1'b1;
      slot_next <= '0;
      free_slots <= 7'd64;
    end else if (slot_take) begin
      free <= free_taken;
      slot_ready <= taken_ready;
      slot_next <= taken_slot;
      free_slots <= free_slots + 7'(return_new) - 7'd1;
    end else begin
      free <= free_kept;
      slot_ready <= kept_ready;
      slot_next <= kept_slot;
      free_slots <= free_slots + 7'(return_new);
    end
  end

endmodule
