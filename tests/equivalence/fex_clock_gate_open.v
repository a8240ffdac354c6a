// The local gate wrapper held open, for the equivalence of revision C with release 1.1.
module fex_clock_gate_open (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);

  assign gated_clk = clk;

endmodule
