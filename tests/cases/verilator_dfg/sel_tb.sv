`timescale 1ns/1ps
// Drives the selector's s from a class through a virtual interface, as the wcb bench drove fab_stream on run freeze-3
interface sel_if;
  logic [1:0] s;
endinterface

class driver;
  virtual sel_if vif;
  function new(virtual sel_if bus);
    vif = bus;
  endfunction
  task put(logic [1:0] value);
    vif.s = value;
  endtask
endclass

module sel_tb;
  // A clock whose period is read at run time, as the wcb bench reads +period_ns
  logic clk = 0;
  real half = 0.5;
  initial begin
    if (!$value$plusargs("half_ns=%f", half))
      half = 0.5;
    forever begin
      clk = 1;
      #(half);
      clk = 0;
      #(half);
    end
  end

  sel_if bus();
  wire [3:0] q;
  wire [1:0] r;
  sel dut (.clk(clk), .s(bus.s), .q(q), .r(r));

  driver drv;
  int errors = 0;
  logic [3:0] q_then;
  initial begin
    drv = new(bus);
    drv.put(2'd0);
    repeat (2) @(posedge clk);
    for (int i = 0; i < 16; i++) begin
      // Drive s 0.2 ns after the edge; the next edge registers ~q[s] and ~q[s + 1]
      #0.2;
      drv.put(2'(i));
      q_then = q;
      @(posedge clk);
      #0.1;
      if (r !== ~{q_then[2'(i + 1)], q_then[2'(i)]}) begin
        errors++;
        $display("BENCH FAIL s=%0d: r=%b, expected %b", i % 4, r, ~{q_then[2'(i + 1)], q_then[2'(i)]});
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end
endmodule
