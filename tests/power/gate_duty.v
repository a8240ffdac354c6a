`timescale 1ns / 1ps
module gate_duty (
  input wire clk,
  input wire enable
);
  integer clock_edges = 0;   // at the gate's own clock pin
  integer open_edges = 0;    // of those, with the enable high
  integer pclk_enabled = 0;  // pclk edges with the enable high
  integer sclk_enabled = 0;  // sclk edges with the enable high

  // COUNTS
  // The enable is read as the gate's latch takes it, before the edge's own updates.
  always @(posedge clk) begin
    clock_edges = clock_edges + 1;
    if (enable === 1'b1)
      open_edges = open_edges + 1;
  end

  always @(posedge conon_fex_tb.pclk)
    if (enable === 1'b1)
      pclk_enabled = pclk_enabled + 1;

  always @(posedge conon_fex_tb.sclk)
    if (enable === 1'b1)
      sclk_enabled = sclk_enabled + 1;

  final
    $display("GATE %m clock_edges=%0d open_edges=%0d pclk_enabled=%0d sclk_enabled=%0d",
             clock_edges, open_edges, pclk_enabled, sclk_enabled);
endmodule

module gate_duty_clocks;
  integer pclk_edges = 0;
  integer sclk_edges = 0;

  always @(posedge conon_fex_tb.pclk)
    pclk_edges = pclk_edges + 1;

  always @(posedge conon_fex_tb.sclk)
    sclk_edges = sclk_edges + 1;

  final
    $display("CLOCKS pclk_edges=%0d sclk_edges=%0d", pclk_edges, sclk_edges);
endmodule

// Every instance of the wrapper gets a counter, the regional gates included.
bind fex_clock_gate gate_duty u_duty (
  .clk    (clk),
  .enable (enable)
);
