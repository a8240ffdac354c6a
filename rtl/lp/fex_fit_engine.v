// Fit engine: energy, time and quality of its own channels, one channel every eight cycles.
module fex_fit_engine #(
  parameter INDEX = 0,
  parameter ENGINES = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         row_valid,
  input  wire [2:0]   row_index,
  input  wire [95:0]  row_samples,
  input  wire [7:0]   row_gains,
  input  wire         window_start,
  output wire         rows_ready,
  input  wire [191:0] pedestals,
  output wire [2:0]   coefficient_tap,
  input  wire [95:0]  coefficients,                 // {shape, time, energy} of gain 1, then gain 0
  input  wire [31:0]  shape_norm,
  output wire         result_valid,
  output wire [2:0]   result_channel,
  output wire         result_gain,
  output wire [15:0]  result_energy,
  output wire [11:0]  result_time,
  output wire [11:0]  result_quality
);

  localparam CHANNELS = (8 - INDEX + ENGINES - 1) / ENGINES;
  localparam LAST_PHASE = 8 * CHANNELS - 1;
  localparam READY_PHASE = 8 * CHANNELS - 9;
  localparam RESULT_DELAY = 18;                       // window_start cycle to the first result_valid
  localparam RESULT_STEP = RESULT_DELAY - 10;         // step 1 is ten cycles after a first tap

  // WINDOW SCHEDULE

  reg  [5:0] phase;                                   // {slot, tap}, 0 when idle
  reg  [5:0] next_phase;
  reg        ready;

  wire [2:0] tap = phase[2:0];
  wire [2:0] slot = phase[5:3];
  wire       tap_valid = (window_start | (phase != 6'd0)) & (tap != 3'd7);

  always @* begin
    if (window_start)
      next_phase = 6'd1;
    else if (phase == 6'd0 || phase == LAST_PHASE[5:0])
      next_phase = 6'd0;
    else
      next_phase = phase + 6'd1;
  end

  // The last channel reads tap k at the edge that may write row k of the
  // next window, so rows may follow from phase 8 * (CHANNELS - 1) on.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 6'd0;
      ready <= 1'b1;
    end else begin
      phase <= next_phase;
      ready <= (next_phase == 6'd0) || (next_phase >= READY_PHASE[5:0]);
    end
  end

  assign rows_ready = ready;

  // ROW CLOCK GATES
  // Row r of every lane loads on the same condition, so the lanes share one gate per row.
  wire [6:0] row_load;
  wire [6:0] row_clk;

  assign row_load[0] = row_valid && row_index == 3'd0;
  assign row_load[1] = row_valid && row_index == 3'd1;
  assign row_load[2] = row_valid && row_index == 3'd2;
  assign row_load[3] = row_valid && row_index == 3'd3;
  assign row_load[4] = row_valid && row_index == 3'd4;
  assign row_load[5] = row_valid && row_index == 3'd5;
  assign row_load[6] = row_valid && row_index == 3'd6;

  fex_clock_gate u_gate_row_0 (
    .clk       (clk),
    .enable    (row_load[0]),
    .scan_en   (scan_en),
    .gated_clk (row_clk[0])
  );

  fex_clock_gate u_gate_row_1 (
    .clk       (clk),
    .enable    (row_load[1]),
    .scan_en   (scan_en),
    .gated_clk (row_clk[1])
  );

  fex_clock_gate u_gate_row_2 (
    .clk       (clk),
    .enable    (row_load[2]),
    .scan_en   (scan_en),
    .gated_clk (row_clk[2])
  );

  fex_clock_gate u_gate_row_3 (
    .clk       (clk),
    .enable    (row_load[3]),
    .scan_en   (scan_en),
    .gated_clk (row_clk[3])
  );

  fex_clock_gate u_gate_row_4 (
    .clk       (clk),
    .enable    (row_load[4]),
    .scan_en   (scan_en),
    .gated_clk (row_clk[4])
  );

  fex_clock_gate u_gate_row_5 (
    .clk       (clk),
    .enable    (row_load[5]),
    .scan_en   (scan_en),
    .gated_clk (row_clk[5])
  );

  fex_clock_gate u_gate_row_6 (
    .clk       (clk),
    .enable    (row_load[6]),
    .scan_en   (scan_en),
    .gated_clk (row_clk[6])
  );

  // INPUT BUFFER

  wire [11:0] buffer_sample [0:63];                   // by {slot, tap}
  wire        lane_gain [0:7];
  wire [11:0] lane_pedestal [0:15];                   // by {slot, gain}
  wire [2:0]  lane_channel [0:7];

  genvar lane;
  genvar row;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : buffer
      if (lane < CHANNELS) begin : used
        localparam CHANNEL = INDEX + ENGINES * lane;

        reg low_gain;

        // Every row carries the gain flags. Taking them from row 6 alone
        // keeps the last channel's gain until its own tap 6 has been read.
        always @(posedge row_clk[6])
          if (row_load[6])
            low_gain <= row_gains[CHANNEL];

        for (row = 0; row < 7; row = row + 1) begin : tap_row
          localparam [2:0] ROW = row;

          reg [11:0] value;

          always @(posedge row_clk[row])
            if (row_load[row])
              value <= row_samples[12*CHANNEL +: 12];

          assign buffer_sample[8*lane+row] = value;
        end

        assign buffer_sample[8*lane+7] = 12'd0;
        assign lane_gain[lane] = low_gain;
        assign lane_pedestal[2*lane] = pedestals[24*CHANNEL +: 12];
        assign lane_pedestal[2*lane+1] = pedestals[24*CHANNEL+12 +: 12];
        assign lane_channel[lane] = CHANNEL[2:0];
      end else begin : unused
        for (row = 0; row < 8; row = row + 1) begin : tap_row
          assign buffer_sample[8*lane+row] = 12'd0;
        end

        assign lane_gain[lane] = 1'b0;
        assign lane_pedestal[2*lane] = 12'd0;
        assign lane_pedestal[2*lane+1] = 12'd0;
        assign lane_channel[lane] = 3'd0;
      end
    end
  endgenerate

  // PEDESTAL SUBTRACTION

  wire        gain = lane_gain[slot];
  wire [11:0] sample = buffer_sample[phase];
  wire [11:0] pedestal = lane_pedestal[{slot, gain}];

  assign coefficient_tap = tap;

  reg signed [12:0] y;
  reg signed [15:0] energy_weight;
  reg signed [15:0] time_weight;
  reg signed [15:0] shape_weight;
  reg               tap_loaded;
  reg               first_tap;
  reg               last_tap;
  reg               fit_gain;
  reg        [2:0]  fit_channel;

  always @(posedge clk) begin
    y <= {1'b0, sample} - {1'b0, pedestal};
    energy_weight <= gain ? coefficients[63:48] : coefficients[15:0];
    time_weight <= gain ? coefficients[79:64] : coefficients[31:16];
    shape_weight <= gain ? coefficients[95:80] : coefficients[47:32];
  end

  always @(posedge clk)
    if (tap_valid && tap == 3'd6) begin
      fit_gain <= gain;
      fit_channel <= lane_channel[slot];
    end

  // PRODUCTS, FIRST STAGE

  // Each product is formed in two halves, split at bit 7 of y, and the
  // halves are added in the accumulate stage. A multiply thus spans two
  // cycles and neither half needs a full one.
  wire signed [7:0] y_low = {1'b0, y[6:0]};
  wire signed [5:0] y_high = y[12:7];

  reg signed [22:0] energy_low;
  reg signed [21:0] energy_high;
  reg signed [22:0] time_low;
  reg signed [21:0] time_high;
  reg signed [22:0] shape_low;
  reg signed [21:0] shape_high;
  reg signed [19:0] square_low;
  reg signed [17:0] square_high;                      // never negative
  reg               products_valid;
  reg               products_first;
  reg               products_last;

  always @(posedge clk) begin
    energy_low <= energy_weight * y_low;
    energy_high <= energy_weight * y_high;
    time_low <= time_weight * y_low;
    time_high <= time_weight * y_high;
    shape_low <= shape_weight * y_low;
    shape_high <= shape_weight * y_high;
    square_low <= y * y_low;
    square_high <= y * y_high;
  end

  // TAP SUMS

  wire [28:0] energy_term = {energy_high, 7'd0} + {{6{energy_low[22]}}, energy_low};
  wire [28:0] time_term = {time_high, 7'd0} + {{6{time_low[22]}}, time_low};
  wire [28:0] shape_term = {shape_high, 7'd0} + {{6{shape_low[22]}}, shape_low};
  wire [24:0] square_term = {square_high, 7'd0} + {{5{square_low[19]}}, square_low};

  reg [30:0] energy_sum;                              // Sa
  reg [30:0] time_sum;                                // Sb
  reg [30:0] shape_sum;                               // Sg
  reg [26:0] square_sum;                              // Syy
  reg        sums_ready;

  always @(posedge clk)
    if (products_valid) begin
      energy_sum <= (products_first ? 31'd0 : energy_sum) + {{2{energy_term[28]}}, energy_term};
      time_sum <= (products_first ? 31'd0 : time_sum) + {{2{time_term[28]}}, time_term};
      shape_sum <= (products_first ? 31'd0 : shape_sum) + {{2{shape_term[28]}}, shape_term};
      square_sum <= (products_first ? 27'd0 : square_sum) + {2'b00, square_term};
    end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_loaded <= 1'b0;
      first_tap <= 1'b0;
      last_tap <= 1'b0;
      products_valid <= 1'b0;
      products_first <= 1'b0;
      products_last <= 1'b0;
      sums_ready <= 1'b0;
    end else begin
      tap_loaded <= tap_valid;
      first_tap <= tap == 3'd0;
      last_tap <= tap == 3'd6;
      products_valid <= tap_loaded;
      products_first <= first_tap;
      products_last <= last_tap;
      sums_ready <= products_valid & products_last;
    end
  end

  // RESULT CLOCK GATE
  // Registers loaded on sums_ready alone take the gated clock. Those that also change at later
  // steps stay on clk.
  // The divisor and its flags have a gate of their own, so that no gate drives more than three
  // leaf buffers.
  wire result_clk;
  wire divisor_clk;

  fex_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (sums_ready),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  fex_clock_gate u_gate_divisor (
    .clk       (clk),
    .enable    (sums_ready),
    .scan_en   (scan_en),
    .gated_clk (divisor_clk)
  );

  // POST-PROCESSING STEPS

  // A channel's sums are taken while the next channel accumulates. Its
  // result leaves at RESULT_STEP, the cycle in which the next sums arrive.
  reg [3:0] step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step <= 4'd0;
    else if (sums_ready)
      step <= 4'd1;
    else if (step == RESULT_STEP[3:0])
      step <= 4'd0;
    else if (step != 4'd0)
      step <= step + 4'd1;
  end

  // ENERGY

  wire        energy_fits = energy_sum[30:27] == {4{energy_sum[27]}};
  wire [15:0] energy = energy_fits ? energy_sum[27:12] : {energy_sum[30], {15{~energy_sum[30]}}};

  reg [15:0] post_energy;
  reg        post_gain;
  reg [2:0]  post_channel;

  always @(posedge result_clk)
    if (sums_ready) begin
      post_energy <= energy;
      post_gain <= fit_gain;
      post_channel <= fit_channel;
    end

  // TIME DIVISION

  // The dividend is 16 |Sb|. Its part above bit 11 starts the remainder,
  // and the low 12 bits (|Sb| bits 7:0 and four zeros) are shifted in two
  // bits a step while the quotient digits are shifted in behind them. A
  // quotient of 4096 or more always gives 3 as its first digit, so bit 11
  // of the quotient flags every quotient that must be clamped.
  wire [29:0] time_magnitude = time_sum[30] ? 30'd0 - time_sum[29:0] : time_sum[29:0];

  reg        time_negative;
  reg        time_zero;                               // Sa <= 0
  reg [29:0] divisor;
  reg [29:0] remainder;
  reg [11:0] quotient;

  wire [31:0] partial = {remainder, quotient[11:10]};
  wire [32:0] less_one = {1'b0, partial} - {3'b000, divisor};
  wire [32:0] less_two = {1'b0, partial} - {2'b00, divisor, 1'b0};
  wire [32:0] less_three = {1'b0, partial} - {3'b000, divisor} - {2'b00, divisor, 1'b0};

  reg [1:0]  digit;
  reg [29:0] next_remainder;

  // radix-4 digit select
  always @* begin
    if (!less_three[32]) begin
      digit = 2'd3;
      next_remainder = less_three[29:0];
    end else if (!less_two[32]) begin
      digit = 2'd2;
      next_remainder = less_two[29:0];
    end else if (!less_one[32]) begin
      digit = 2'd1;
      next_remainder = less_one[29:0];
    end else begin
      digit = 2'd0;
      next_remainder = partial[29:0];
    end
  end

  always @(posedge divisor_clk)
    if (sums_ready) begin
      time_negative <= time_sum[30];
      time_zero <= energy_sum[30] || energy_sum == 31'd0;
      divisor <= energy_sum[29:0];
    end

  always @(posedge clk) begin
    if (sums_ready) begin
      remainder <= {8'd0, time_magnitude[29:8]};
      quotient <= {time_magnitude[7:0], 4'd0};
    end else if (step != 4'd0 && step <= 4'd6) begin
      remainder <= next_remainder;
      quotient <= {quotient[9:0], digit};
    end
  end

  // QUALITY

  // The sum is taken as 4096 Syy + E (E S - 2 Sg). A 33 x 9 multiplier
  // takes one byte of E a cycle: E S at steps 1 and 2, then E W at steps 5
  // and 6, where W = E S - 2 Sg has been formed in the quality sum.
  reg [32:0] factor;                                  // S, then W
  reg [26:0] post_square;
  reg [40:0] slice;
  reg [48:0] quality_sum;

  wire        low_slice_ready = step == 4'd2 || step == 4'd6;
  wire        high_slice_ready = step == 4'd3 || step == 4'd7;
  wire [8:0]  energy_byte = low_slice_ready ? {post_energy[15], post_energy[15:8]} : {1'b0, post_energy[7:0]};
  wire [15:0] norm = fit_gain ? shape_norm[31:16] : shape_norm[15:0];
  wire [48:0] twice_shape = {{17{shape_sum[30]}}, shape_sum, 1'b0};

  always @(posedge result_clk)
    if (sums_ready)
      post_square <= square_sum;

  always @(posedge clk) begin
    if (sums_ready) begin
      factor <= {17'd0, norm};
    end else if (step == 4'd4) begin
      factor <= quality_sum[32:0];
    end
  end

  always @(posedge clk)
    slice <= $signed(factor) * $signed(energy_byte);

  always @(posedge clk) begin
    if (sums_ready)
      quality_sum <= 49'd0 - twice_shape;
    else if (step == 4'd4)
      quality_sum <= {10'd0, post_square, 12'd0};
    else if (low_slice_ready)
      quality_sum <= quality_sum + {{8{slice[40]}}, slice};
    else if (high_slice_ready)
      quality_sum <= quality_sum + {slice, 8'd0};
  end

  // RESULT

  wire        result_step = step == RESULT_STEP[3:0];

  // clamp and sign
  wire [11:0] time_positive = quotient[11] ? 12'h7ff : quotient;
  wire [11:0] time_negative_value = quotient[11] ? 12'h800 : 12'd0 - quotient;
  wire [11:0] time_value = time_zero ? 12'd0 : time_negative ? time_negative_value : time_positive;
  wire [11:0] quality_value = quality_sum[48] ? 12'd0 : (|quality_sum[47:24]) ? 12'hfff : quality_sum[23:12];

  reg        valid_out;
  reg [2:0]  channel_out;
  reg        gain_out;
  reg [15:0] energy_out;
  reg [11:0] time_out;
  reg [11:0] quality_out;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      channel_out <= 3'd0;
      gain_out <= 1'b0;
      energy_out <= 16'd0;
      time_out <= 12'd0;
      quality_out <= 12'd0;
    end else begin
      valid_out <= result_step;
      if (result_step) begin
        channel_out <= post_channel;
        gain_out <= post_gain;
        energy_out <= post_energy;
        time_out <= time_value;
        quality_out <= quality_value;
      end
    end
  end

  assign result_valid = valid_out;
  assign result_channel = channel_out;
  assign result_gain = gain_out;
  assign result_energy = energy_out;
  assign result_time = time_out;
  assign result_quality = quality_out;

endmodule
