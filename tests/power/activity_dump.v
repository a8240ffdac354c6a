`timescale 1ns / 1ps
module activity_dump;
  reg [8*512-1:0] file;

  // DUMP
  // Only the design's own level is dumped. Its nets name every cell pin of the flat netlist, and
  // the cells' models below would multiply the file.
  initial begin
    if (!$value$plusargs("activity_file=%s", file))
      file = "activity.vcd";
    $dumpfile(file);
    $dumpvars(1, conon_fex_tb.dut);
  end
endmodule
