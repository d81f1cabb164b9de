// Reset synchronizer: active-low pin in, active-high reset out, both edges on clk.
module wcb_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= !reset_n_pin;
    reset <= first_stage;
  end

endmodule
