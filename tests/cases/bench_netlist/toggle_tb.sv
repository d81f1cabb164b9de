// Toggle flop with a synchronous reset: q falls in reset and toggles on every clock after it
module toggle_tb;
  logic clk = 0;
  logic reset = 1;
  logic q;
  int errors = 0;

  toggle dut (.clk(clk), .reset(reset), .q(q));

  always #0.5 clk = ~clk;

  initial begin
    repeat (3) @(posedge clk);
    #0.1 reset = 0;
    if (q !== 1'b0) begin
      $display("BENCH FAIL toggle: q is %b after reset", q);
      errors++;
    end
    for (int cycle = 1; cycle <= 8; cycle++) begin
      @(posedge clk);
      #0.1;
      if (q !== 1'(cycle % 2)) begin
        $display("BENCH FAIL toggle: q is %b in cycle %0d", q, cycle);
        errors++;
      end
    end
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end
endmodule
