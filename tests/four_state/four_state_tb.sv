`timescale 1ns / 1ps
module four_state_tb;
  localparam real SCLK_PERIOD = 24.950;
  localparam real PCLK_PERIOD = 11.764;
  localparam real LCLK_PERIOD = 12.475;
  localparam int SCLK = 0;
  localparam int PCLK = 1;
  localparam int LCLK = 2;
  localparam int REPORTED_ERRORS = 8;

  // PORTS
  // The resets start inactive, so every register powers up unknown until a reset reaches it.
  logic sclk = 0;
  logic pclk = 0;
  logic lclk = 0;
  logic sclk_rst_n = 1;
  logic pclk_rst_n = 1;
  logic lclk_rst_n = 1;
  logic [191:0] smp_data = '0;
  logic smp_valid = 0;
  logic [7:0] cmd_byte = 0;
  logic cmd_strobe = 0;
  logic cmd_accept = 0;
  wire busy;
  wire [31:0] frg_data;
  wire frg_valid;
  logic frg_ready = 0;
  wire [7:0] scan_out;

  conon_fex dut (
    .sclk(sclk),
    .pclk(pclk),
    .lclk(lclk),
    .sclk_rst_n(sclk_rst_n),
    .pclk_rst_n(pclk_rst_n),
    .lclk_rst_n(lclk_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .cmd_byte(cmd_byte),
    .cmd_strobe(cmd_strobe),
    .cmd_accept(cmd_accept),
    .busy(busy),
    .frg_data(frg_data),
    .frg_valid(frg_valid),
    .frg_ready(frg_ready),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    #7.001;
    forever begin
      sclk = 1;
      #(SCLK_PERIOD / 2) sclk = 0;
      #(SCLK_PERIOD / 2);
    end
  end

  initial begin
    #3.000;
    forever begin
      pclk = 1;
      #(PCLK_PERIOD / 2) pclk = 0;
      #(PCLK_PERIOD / 2);
    end
  end

  initial begin
    #5.003;
    forever begin
      lclk = 1;
      #(LCLK_PERIOD / 2) lclk = 0;
      #(LCLK_PERIOD / 2);
    end
  end

  // RESETS
  // A reset is asserted and released 0.3 of a period after a rising edge of its own clock. The
  // outputs of its domain are checked from the assertion on, since the reset sets them at once.
  bit sclk_checked = 0;
  bit lclk_checked = 0;

  task automatic pulse_reset(input int domain, input int cycles);
    case (domain)
      SCLK: begin
        @(posedge sclk) #(0.3 * SCLK_PERIOD) sclk_rst_n = 0;
        sclk_checked = 1;
        repeat (cycles) @(posedge sclk);
        #(0.3 * SCLK_PERIOD) sclk_rst_n = 1;
      end
      PCLK: begin
        @(posedge pclk) #(0.3 * PCLK_PERIOD) pclk_rst_n = 0;
        repeat (cycles) @(posedge pclk);
        #(0.3 * PCLK_PERIOD) pclk_rst_n = 1;
      end
      LCLK: begin
        @(posedge lclk) #(0.3 * LCLK_PERIOD) lclk_rst_n = 0;
        lclk_checked = 1;
        repeat (cycles) @(posedge lclk);
        #(0.3 * LCLK_PERIOD) lclk_rst_n = 1;
      end
    endcase
  endtask

  // SAMPLES AND LINK
  always @(negedge sclk) begin
    smp_valid <= 1'b1;
    for (int word = 0; word < 6; word++) begin
      smp_data[32 * word +: 32] <= $urandom;
    end
  end

  always @(negedge lclk) begin
    frg_ready <= $urandom_range(0, 3) != 0;
  end

  // COMMANDS AND ACCEPTS
  task automatic send_byte(input logic [7:0] value);
    @(negedge sclk);
    cmd_byte = value;
    cmd_strobe = 1;
    @(negedge sclk);
    cmd_strobe = 0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    send_byte(8'h03);
    send_byte(address);
    send_byte(value[15:8]);
    send_byte(value[7:0]);
  endtask

  // Energy weights of the high gain at 1/16, so that channels pass zero suppression and carry
  // sample data out to frg_data. The lost-request flag is cleared first, since a write that
  // carries it cannot set the run enable.
  task automatic start_run;
    send_byte(8'h05);
    for (int tap = 0; tap < 7; tap++) begin
      write_register(8'h20 + tap, 16'h0100);
    end
    write_register(8'h00, 16'h0001);
  endtask

  // Accepts a few crossings apart. One that meets busy is held back, as by the trigger system.
  int accepts = 0;

  task automatic send_accepts(input int count, input int spacing);
    repeat (count) begin
      repeat (spacing) @(negedge sclk);
      if (busy === 1'b0) begin
        cmd_accept = 1;
        accepts++;
        @(negedge sclk);
        cmd_accept = 0;
      end
    end
  endtask

  // CHECKS
  int unknowns = 0;
  int sclk_cycles = 0;
  int lclk_cycles = 0;
  int words = 0;

  task automatic report_unknown(input string name, input string value);
    if (unknowns < REPORTED_ERRORS) begin
      $display("%0.3f ns: %s is unknown (%s)", $realtime, name, value);
    end
    unknowns++;
  endtask

  always @(negedge sclk) begin
    if (sclk_checked) begin
      sclk_cycles++;
      if ($isunknown(busy)) begin
        report_unknown("busy", $sformatf("%b", busy));
      end
      if ($isunknown(scan_out)) begin
        report_unknown("scan_out", $sformatf("%b", scan_out));
      end
    end
  end

  always @(negedge lclk) begin
    if (lclk_checked) begin
      lclk_cycles++;
      if ($isunknown(frg_valid)) begin
        report_unknown("frg_valid", $sformatf("%b", frg_valid));
      end else if (frg_valid && $isunknown(frg_data)) begin
        report_unknown("frg_data", $sformatf("%h", frg_data));
      end
    end
  end

  always @(posedge lclk) begin
    if (frg_valid === 1'b1 && frg_ready === 1'b1) begin
      words++;
    end
  end

  // SEQUENCE
  initial begin
    #200;

    // every domain from power-up
    fork
      pulse_reset(SCLK, 8);
      pulse_reset(PCLK, 16);
      pulse_reset(LCLK, 16);
    join
    repeat (10) @(negedge sclk);
    start_run();

    // early windows reach unwritten rows and are stale
    send_accepts(4, 8);
    repeat (110) @(negedge sclk);
    send_accepts(6, 8);
    repeat (60) @(negedge sclk);

    // each domain alone, with accepts in flight
    fork
      pulse_reset(SCLK, 4);
      send_accepts(4, 6);
    join
    send_accepts(4, 8);
    repeat (60) @(negedge sclk);

    fork
      pulse_reset(PCLK, 8);
      send_accepts(2, 6);
    join
    repeat (10) @(negedge sclk);
    start_run();
    send_accepts(4, 8);
    repeat (60) @(negedge sclk);

    fork
      pulse_reset(LCLK, 8);
      send_accepts(4, 6);
    join
    send_accepts(4, 8);
    repeat (100) @(negedge sclk);

    // RESULT
    $display("checked %0d sclk and %0d lclk cycles, %0d accepts, %0d fragment words", sclk_cycles, lclk_cycles,
      accepts, words);
    if (unknowns != 0) begin
      $fatal(1, "four-state: %0d unknown control outputs since the first reset", unknowns);
    end
    if (words == 0) begin
      $fatal(1, "four-state: no fragment word left the block, so frg_data was never checked");
    end
    $display("four-state: pass");
    $finish;
  end
endmodule
