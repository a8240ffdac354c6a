`timescale 1ns / 1ps
// Accepts at random spacing and the requirements' average rate, with the block in normal running.
module accept_rate_tb;
  import fex_model_pkg::*;
  import fex_tb_pkg::*;

  localparam real TARGET_MHZ = 1.0;
  localparam real RATE_TOLERANCE = 0.15;      // about three standard deviations at 300 accepts
  localparam int MIN_SPACING = 4;             // crossings, from the requirements
  localparam int FIRST_ACTIVE_EDGE = 3;       // first sclk edge after the reset synchronizer
  localparam int MIN_ACCEPTS = 100;
  localparam bit [31:0] FIRST_HEADER_MASK = 32'hFCFF_FFFF;   // pclk-reset and resumed flags of the first fragment
  localparam bit [31:0] STAMP_MASK = 32'hFFFF_0000;

  // NORMAL RUN SETTINGS
  localparam int OFFSET = 100;
  localparam int THRESHOLD = 40;
  localparam int BUSY_DEPTH = 64;
  localparam int SHAPE [WINDOW_LENGTH] = '{410, 2458, 4096, 3277, 2048, 1024, 410};
  localparam int ENERGY_TAPS [WINDOW_LENGTH] = '{176, 1054, 1756, 1405, 878, 439, 176};
  localparam int TIME_TAPS [WINDOW_LENGTH] = '{-600, -1800, 0, 1500, 900, 300, 100};
  localparam int SHAPE_NORM = 9554;
  localparam int LOW_GAIN_SCALE = 8;

  // PORTS
  logic sclk = 0;
  logic pclk = 0;
  logic lclk = 0;
  logic sclk_rst_n = 0;
  logic pclk_rst_n = 0;
  logic lclk_rst_n = 0;
  logic [191:0] smp_data = '0;
  logic smp_valid = 0;
  logic [7:0] cmd_byte = 0;
  logic cmd_strobe = 0;
  logic cmd_accept = 0;
  wire busy;
  wire [31:0] frg_data;
  wire frg_valid;
  logic frg_ready = 1;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  real sclk_period = 24.95;
  real pclk_period = 11.764;
  real lclk_period = 12.475;
  int accept_seed_value = 6;                  // accepts within 2% of the target rate over 300 us
  int sample_seed_value = 1;
  real mean_gap = 40.08;                      // crossings between accepts
  int min_gap = MIN_SPACING;
  real run_us = 300.0;                        // time with accepts flowing
  string activity_file;

  integer accept_seed;
  integer sample_seed;

  // FAILURES
  int errors = 0;
  string first_failure = "";

  function void fail(string message);
    errors++;
    if (first_failure == "")
      first_failure = message;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // ACTIVITY DUMP
  // Only the design's own level is dumped, because the nets of the flat netlist already name every
  // cell pin. The dump starts at time 0, where the power report takes its window to begin.
  initial
    if ($value$plusargs("activity_file=%s", activity_file)) begin
      $dumpfile(activity_file);
      $dumpvars(1, dut);
    end

  // CLOCKS
  // Half a period rounded to the 1 ps step would stretch lclk by 1 ps a cycle, so the high phase
  // takes the half rounded up and the low phase the rest.
  function automatic real high_time(real period);
    return $ceil(period * 500.0) / 1000.0;
  endfunction

  initial begin
    #2.500;
    forever begin
      pclk = 1;
      #(high_time(pclk_period));
      pclk = 0;
      #(pclk_period - high_time(pclk_period));
    end
  end

  initial begin
    #4.100;
    forever begin
      lclk = 1;
      #(high_time(lclk_period));
      lclk = 0;
      #(lclk_period - high_time(lclk_period));
    end
  end

  initial begin
    #6.300;
    forever begin
      sclk = 1;
      #(high_time(sclk_period));
      sclk = 0;
      #(sclk_period - high_time(sclk_period));
    end
  end

  int sclk_edges = 0;                         // since sclk_rst_n rose

  // SAMPLES
  int pulse_signal [CHANNELS][WINDOW_LENGTH];

  function int baseline(int channel, int gain);
    return gain == 0 ? 200 + 12 * channel : 110 + 6 * channel;
  endfunction

  function int draw_below(int limit);
    return int'($unsigned($random(sample_seed)) % limit);
  endfunction

  // About one crossing in ten starts a pulse in a channel, and one pulse in sixteen is large
  // enough to saturate the high gain.
  function void drive_samples();
    bit [191:0] data;
    int amplitude;
    int signal;
    int high;
    int low;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (draw_below(256) < 25) begin
        amplitude = draw_below(16) == 0 ? 1500 + draw_below(12000) : 20 + draw_below(880);
        for (int tap = 0; tap < WINDOW_LENGTH; tap++)
          pulse_signal[channel][tap] += amplitude * SHAPE[tap] / 4096;
      end
      signal = pulse_signal[channel][0];
      for (int tap = 0; tap < WINDOW_LENGTH - 1; tap++)
        pulse_signal[channel][tap] = pulse_signal[channel][tap + 1];
      pulse_signal[channel][WINDOW_LENGTH - 1] = 0;

      high = baseline(channel, 0) + draw_below(7) - 3 + signal;
      low = baseline(channel, 1) + draw_below(7) - 3 + signal / LOW_GAIN_SCALE;
      data[(2 * channel) * 12 +: 12] = 12'(high > SATURATED ? SATURATED : high);
      data[(2 * channel + 1) * 12 +: 12] = 12'(low > SATURATED ? SATURATED : low);
    end
    smp_data = data;
    smp_valid = 1;
  endfunction

  // COMMANDS
  bit [7:0] command_bytes [$];

  task automatic write_register(bit [7:0] address, int value);
    command_bytes.push_back(OPCODE_WRITE);
    command_bytes.push_back(address);
    command_bytes.push_back(8'(value >> 8));
    command_bytes.push_back(8'(value));
  endtask

  function void drive_command();
    cmd_strobe = 0;
    if (command_bytes.size() > 0 && sclk_rst_n) begin
      cmd_strobe = 1;
      cmd_byte = command_bytes.pop_front();
    end
  endfunction

  // ACCEPTS
  // After the minimum spacing each crossing accepts with a fixed probability, so the gaps are the
  // minimum plus a geometric number of crossings, and the mean is mean_gap exactly. This is also
  // what a Poisson trigger held off for the minimum spacing gives.
  bit traffic_on = 0;
  real accept_probability;
  int traffic_crossings = 0;
  int since_accept = 1000;
  int busy_crossings = 0;
  int held_accepts = 0;

  function void drive_accept();
    real draw;
    cmd_accept = 0;
    if (!traffic_on)
      return;
    traffic_crossings++;
    since_accept++;
    if (busy === 1'b1)
      busy_crossings++;
    if (since_accept < min_gap)
      return;
    draw = $unsigned($random(accept_seed)) / 4294967296.0;
    if (draw >= accept_probability)
      return;
    if (busy !== 1'b0) begin
      held_accepts++;
      return;
    end
    cmd_accept = 1;
    since_accept = 0;
  endfunction

  always @(negedge sclk) begin
    drive_samples();
    drive_command();
    drive_accept();
    if (sclk_rst_n && sclk_edges >= FIRST_ACTIVE_EDGE && busy !== 1'b0 && busy !== 1'b1)
      fail($sformatf("busy is %b", busy));
  end

  // REFERENCE MODEL
  fex_model model;
  expected_fragment expected [$];
  int accepts = 0;
  int last_accept_crossing = -1;
  int min_spacing_seen = 1 << 30;
  longint spacing_sum = 0;

  always @(posedge sclk) begin
    fex_crossing_result result;
    expected_fragment entry;
    if (sclk_rst_n)
      sclk_edges++;
    if (model != null && sclk_rst_n && sclk_edges >= FIRST_ACTIVE_EDGE) begin
      result = model.crossing(smp_valid, smp_data, cmd_strobe, cmd_byte, cmd_accept, 0, 0);
      if (result.accepted) begin
        entry = new();
        entry.window = result.window;
        entry.number = accepts;
        entry.accept_time = $realtime;
        build_fragment(entry.window, model.registers, entry.words);
        expected.push_back(entry);
        if (last_accept_crossing >= 0) begin
          if (int'(model.crossings) - last_accept_crossing < min_spacing_seen)
            min_spacing_seen = int'(model.crossings) - last_accept_crossing;
          spacing_sum += int'(model.crossings) - last_accept_crossing;
        end
        last_accept_crossing = int'(model.crossings);
        accepts++;
      end
    end
  end

  // EAST PORT
  expected_fragment open_fragment;
  int position = 0;
  int fragments = 0;
  int words = 0;
  bit [31:0] records [$];

  always @(posedge lclk)
    if (lclk_rst_n) begin
      if (frg_valid !== 1'b0 && frg_valid !== 1'b1)
        fail($sformatf("frg_valid is %b", frg_valid));
      else if (frg_valid && frg_ready)
        receive_word(frg_data);
    end

  function void compare(bit [31:0] seen, bit [31:0] mask, string what);
    bit [31:0] wanted;
    wanted = open_fragment.words[position];
    if ((seen & mask) != (wanted & mask))
      fail($sformatf("%s of accept %0d (event %0d): expected %08x, seen %08x", what, open_fragment.number,
                     open_fragment.window.event_number, wanted & mask, seen & mask));
  endfunction

  function void receive_word(bit [31:0] word);
    words++;
    if (open_fragment == null) begin
      case (word[31:28])
        TYPE_HEADER0: begin
          if (expected.size() == 0) begin
            fail($sformatf("header %08x with no accept outstanding", word));
            return;
          end
          open_fragment = expected.pop_front();
          position = 0;
          if (word[24 + FLAG_DROPPED])
            fail($sformatf("dropped flag in header %08x", word));
          compare(word, fragments == 0 ? FIRST_HEADER_MASK : 32'hFFFF_FFFF, "header 0");
          position = 1;
        end
        TYPE_STATUS: records.push_back(word);
        default: fail($sformatf("word %08x outside a fragment", word));
      endcase
      return;
    end

    if (word[31:28] == TYPE_ABORT || word[31:28] == TYPE_HEADER0 || word[31:28] == TYPE_STATUS) begin
      fail($sformatf("fragment of accept %0d cut at word %0d by %08x", open_fragment.number, position, word));
      open_fragment = null;
      return;
    end
    compare(word, position == 1 ? STAMP_MASK : 32'hFFFF_FFFF, $sformatf("word %0d", position));
    position++;
    if (word[31:28] == TYPE_TRAILER || position >= open_fragment.words.size()) begin
      if (word[31:28] != TYPE_TRAILER || position != open_fragment.words.size())
        fail($sformatf("fragment of accept %0d: %0d words up to %08x, expected %0d", open_fragment.number,
                       position, word, open_fragment.words.size()));
      fragments++;
      open_fragment = null;
    end
  endfunction

  // HOST ACCESS
  task automatic wait_commands();
    while (command_bytes.size() > 0)
      @(posedge sclk);
    repeat (16) @(posedge sclk);
  endtask

  task automatic read_register(bit [7:0] address, output bit [15:0] value);
    realtime start;
    records.delete();
    command_bytes.push_back(OPCODE_READ);
    command_bytes.push_back(address);
    start = $realtime;
    while (records.size() == 0 && $realtime - start < 20000.0)
      @(posedge sclk);
    value = 0;
    if (records.size() == 0) begin
      fail($sformatf("no status record for the read of %02x", address));
      return;
    end
    if (records[0][23:16] != address || records[0][27:26] != 2'b00)
      fail($sformatf("status record for the read of %02x: %08x", address, records[0]));
    value = records[0][15:0];
  endtask

  task automatic configure();
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int gain = 0; gain < GAINS; gain++)
        write_register(ADDRESS_PEDESTAL + 8'(2 * channel + gain), baseline(channel, gain));
    for (int gain = 0; gain < GAINS; gain++) begin
      for (int tap = 0; tap < WINDOW_LENGTH; tap++) begin
        write_register(ADDRESS_ENERGY_WEIGHT + 8'(8 * gain + tap), ENERGY_TAPS[tap] * (gain ? LOW_GAIN_SCALE : 1));
        write_register(ADDRESS_TIME_WEIGHT + 8'(8 * gain + tap), TIME_TAPS[tap] * (gain ? LOW_GAIN_SCALE : 1));
        write_register(ADDRESS_PULSE_SHAPE + 8'(8 * gain + tap), SHAPE[tap]);
      end
      write_register(ADDRESS_SHAPE_NORM + 8'(8 * gain), SHAPE_NORM);
    end
    write_register(ADDRESS_THRESHOLD, THRESHOLD);
    write_register(ADDRESS_OFFSET, OFFSET);
    write_register(ADDRESS_BUSY_DEPTH, BUSY_DEPTH);
    write_register(ADDRESS_CONTROL, 1);
    wait_commands();
  endtask

  // WATCHDOG
  initial begin
    void'($value$plusargs("run_us=%f", run_us));
    #((run_us + 200.0) * 1000.0);
    fail("watchdog: the run did not end");
    finish();
  end

  // RESULTS
  real traffic_us;
  real rate_mhz;

  task automatic finish();
    $display("accepts %0d, fragments %0d, words %0d, fragments outstanding %0d", accepts, fragments, words,
             expected.size());
    $display("traffic %0d crossings (%0.3f us), mean accept rate %0.4f MHz, minimum spacing %0d crossings, mean spacing %0.2f crossings",
             traffic_crossings, traffic_us, rate_mhz, min_spacing_seen,
             accepts > 1 ? real'(spacing_sum) / (accepts - 1) : 0.0);
    $display("busy in %0d crossings of the traffic, %0d accepts held", busy_crossings, held_accepts);
    $display("run %0.3f ns, accepts over the whole run %0.4f MHz", $realtime, accepts * 1000.0 / $realtime);
    if (errors == 0) begin
      $display("ACCEPT RATE PASS accepts=%0d fragments=%0d rate_mhz=%0.4f min_spacing=%0d", accepts, fragments,
               rate_mhz, min_spacing_seen);
    end else begin
      $display("ACCEPT RATE FAIL %s", first_failure);
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  // MAIN
  initial begin
    bit [15:0] value;
    realtime start;

    void'($value$plusargs("seed=%d", accept_seed_value));
    void'($value$plusargs("sample_seed=%d", sample_seed_value));
    void'($value$plusargs("mean_gap=%f", mean_gap));
    void'($value$plusargs("min_gap=%d", min_gap));
    void'($value$plusargs("run_us=%f", run_us));
    void'($value$plusargs("period_ns=%f", sclk_period));
    void'($value$plusargs("pclk_period_ns=%f", pclk_period));
    void'($value$plusargs("lclk_period_ns=%f", lclk_period));
    accept_seed = accept_seed_value;
    sample_seed = sample_seed_value;
    foreach (pulse_signal[channel, tap])
      pulse_signal[channel][tap] = 0;
    model = new();
    $display("accept seed %0d, sample seed %0d, mean gap %0.2f crossings, minimum gap %0d, %0.1f us of accepts",
             accept_seed_value, sample_seed_value, mean_gap, min_gap, run_us);
    $display("sclk period %0.3f ns, pclk period %0.3f ns, lclk period %0.3f ns", sclk_period, pclk_period,
             lclk_period);
    if (min_gap < 1 || mean_gap < min_gap) begin
      fail($sformatf("mean gap %0.2f below the minimum gap %0d", mean_gap, min_gap));
      finish();
    end
    accept_probability = 1.0 / (mean_gap - min_gap + 1.0);

    // resets
    repeat (4) @(posedge sclk);
    @(posedge lclk);
    #(0.3 * lclk_period);
    lclk_rst_n = 1;
    @(posedge pclk);
    #(0.3 * pclk_period);
    pclk_rst_n = 1;
    @(posedge sclk);
    #(0.3 * sclk_period);
    sclk_rst_n = 1;
    repeat (24) @(posedge sclk);

    // configuration
    configure();
    start = $realtime;
    while (busy !== 1'b0 && $realtime - start < 5000.0)
      @(posedge sclk);
    if (busy !== 1'b0)
      fail("busy still high after the run enable was set");
    while (int'(model.crossings) < OFFSET + 8)
      @(posedge sclk);

    // accepts
    @(negedge sclk);
    #1;
    traffic_on = 1;
    while (traffic_crossings < int'(run_us * 1000.0 / sclk_period))
      @(negedge sclk);
    #1;
    traffic_on = 0;
    traffic_us = traffic_crossings * sclk_period / 1000.0;
    rate_mhz = accepts / traffic_us;

    // drain
    start = $realtime;
    while ((expected.size() > 0 || open_fragment != null) && $realtime - start < 50000.0)
      @(posedge lclk);
    if (expected.size() > 0 || open_fragment != null)
      fail($sformatf("%0d accepts without a fragment at the end of the run", expected.size()));

    // state at the end
    read_register(ADDRESS_DROP_COUNT, value);
    if (value != 0)
      fail($sformatf("DROP_COUNT is %0d", value));
    read_register(ADDRESS_FRAGMENT_COUNT, value);
    if (value != 16'(fragments))
      fail($sformatf("FRAGMENT_COUNT is %0d, %0d fragments received", value, fragments));
    read_register(ADDRESS_STATUS, value);
    if (value != 16'h0001)
      fail($sformatf("STATUS is %04x, expected run enable alone", value));

    // figures
    if (accepts != fragments)
      fail($sformatf("%0d accepts, %0d fragments", accepts, fragments));
    if (accepts < MIN_ACCEPTS)
      fail($sformatf("%0d accepts, fewer than %0d", accepts, MIN_ACCEPTS));
    if (min_spacing_seen < MIN_SPACING)
      fail($sformatf("accepts %0d crossings apart, closer than %0d", min_spacing_seen, MIN_SPACING));
    if (rate_mhz < TARGET_MHZ * (1.0 - RATE_TOLERANCE) || rate_mhz > TARGET_MHZ * (1.0 + RATE_TOLERANCE))
      fail($sformatf("mean accept rate %0.4f MHz, more than %0.0f%% from %0.1f MHz", rate_mhz,
                     100.0 * RATE_TOLERANCE, TARGET_MHZ));
    finish();
  end

endmodule
