`timescale 1ns / 1ps
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int STRIPE_BITS = 64;           // 0011 repeated, then ones for as long again
  localparam int REPORTED_ERRORS = 4;        // mismatches printed per chain

  // PORTS
  logic clock = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  wire busy;
  wire [31:0] frg_data;
  wire frg_valid;

  conon_fex dut (
    .sclk(clock),
    .pclk(clock),
    .lclk(clock),
    .sclk_rst_n(1'b1),
    .pclk_rst_n(1'b1),
    .lclk_rst_n(1'b1),
    .smp_data(192'd0),
    .smp_valid(1'b0),
    .cmd_byte(8'd0),
    .cmd_strobe(1'b0),
    .cmd_accept(1'b0),
    .busy(busy),
    .frg_data(frg_data),
    .frg_valid(frg_valid),
    .frg_ready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // EXPECTED LENGTHS
  int expected [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
        $fatal(1, "scan shift: no length given for chain %0d (+length%0d=N)", chain, chain);
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
  end

  function automatic logic stimulus(int cycle);
    if (cycle < STRIPE_BITS) begin
      return cycle % 4 >= 2;
    end
    return 1'b1;
  endfunction

  // SHIFT
  // Every flop starts unknown, so the first known bit at scan_out is the first bit shifted in,
  // and the cycle in which it appears is the chain's length.
  int measured [CHAINS];
  int mismatches [CHAINS];
  int failures;

  initial begin
    int cycles;
    logic seen;
    logic wanted;

    #1;
    cycles = longest + 2 * STRIPE_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen = scan_out[chain];
        if (measured[chain] < 0 && !$isunknown(seen)) begin
          measured[chain] = cycle;
        end
        if (cycle >= expected[chain]) begin
          wanted = stimulus(cycle - expected[chain]);
          if (seen !== wanted) begin
            if (mismatches[chain] < REPORTED_ERRORS) begin
              $display("chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle, seen, wanted);
            end
            mismatches[chain]++;
          end
        end
      end
      scan_in = {CHAINS{stimulus(cycle)}};
      #(PERIOD / 4) clock = 1;
      #(PERIOD / 2) clock = 0;
      #(PERIOD / 4);
    end

    // RESULT
    failures = 0;
    $display("chain  expected  measured  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %8d  %8d  %10d", chain, expected[chain], measured[chain], mismatches[chain]);
      if (measured[chain] != expected[chain] || mismatches[chain] != 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("scan shift: pass, %0d cycles", cycles);
    $finish;
  end
endmodule
