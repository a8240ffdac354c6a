// Configuration registers, request pop and the pending status record.
module fex_config_regs (
  input  wire         clk,
  input  wire         config_clk,
  input  wire         rst_n,
  input  wire [25:0]  request,
  input  wire         request_empty,
  output wire         request_pop,
  output wire         want_config,
  output wire         status_valid,
  output wire [31:0]  status_word,
  input  wire         status_taken,
  input  wire         status_lost,
  input  wire         drop_event,
  input  wire [8:0]   drop_add,
  input  wire         fragment_started,
  input  wire [6:0]   occupancy,
  input  wire         busy_request,
  output wire         run,
  output wire [8:0]   offset,
  output wire [6:0]   busy_depth,
  output wire [15:0]  threshold,
  output wire         coefficient_write,
  output wire [191:0] pedestals,
  input  wire [2:0]   coefficient_tap,
  output wire [95:0]  coefficients,             // {shape, time, energy} of gain 1, then gain 0
  output wire [31:0]  shape_norm
);

  localparam [7:0] ADDRESS_CONTROL        = 8'h00;
  localparam [7:0] ADDRESS_STATUS         = 8'h01;
  localparam [7:0] ADDRESS_OFFSET         = 8'h02;
  localparam [7:0] ADDRESS_BUSY_DEPTH     = 8'h03;
  localparam [7:0] ADDRESS_THRESHOLD      = 8'h04;
  localparam [7:0] ADDRESS_DROP_COUNT     = 8'h05;
  localparam [7:0] ADDRESS_FRAGMENT_COUNT = 8'h06;
  localparam [7:0] BASE_PEDESTAL          = 8'h10;
  localparam [7:0] BASE_ENERGY_WEIGHT     = 8'h20;
  localparam [7:0] BASE_SHAPE_NORM        = 8'h27;
  localparam [7:0] BASE_TIME_WEIGHT       = 8'h30;
  localparam [7:0] BASE_PULSE_SHAPE       = 8'h40;

  localparam [15:0] OFFSET_MIN     = 16'd7;
  localparam [15:0] OFFSET_MAX     = 16'd480;
  localparam [15:0] OFFSET_RESET   = 16'd100;
  localparam [15:0] BUSY_DEPTH_MIN = 16'd1;
  localparam [15:0] BUSY_DEPTH_MAX = 16'd72;
  localparam [15:0] BUSY_DEPTH_RESET = 16'd64;

  localparam [3:0] TYPE_STATUS = 4'h8;

  integer i;

  // weight entry 7g + k sits at base + 8g + k
  function [7:0] weight_offset(input integer entry);
    weight_offset = (entry >= 7) ? entry[7:0] + 8'd1 : entry[7:0];
  endfunction

  // REQUEST POP

  reg        popped_valid;
  reg        popped_lost;
  reg        popped_write;
  reg [7:0]  popped_address;
  reg [15:0] popped_data;

  assign request_pop = !request_empty;
  assign want_config = !request_empty;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped_valid   <= 1'b0;
      popped_lost    <= 1'b0;
      popped_write   <= 1'b0;
      popped_address <= 8'd0;
      popped_data    <= 16'd0;
    end else begin
      popped_valid <= request_pop;
      if (request_pop) begin
        popped_lost    <= request[25];
        popped_write   <= request[24];
        popped_address <= request[23:16];
        popped_data    <= request[15:0];
      end
    end
  end

  wire apply_write = popped_valid && popped_write;
  wire apply_read  = popped_valid && !popped_write;

  // COEFFICIENT WRITES
  // Writes to the registers that the fit and zero suppression read: the threshold, pedestals,
  // weights, shape norms and pulse shapes. The unlisted addresses 0x37, 0x3F, 0x47 and 0x4F
  // store nothing and are left out.
  wire [3:0] address_group = popped_address[7:4];
  wire       threshold_address = popped_address == ADDRESS_THRESHOLD;
  wire       table_address = address_group == 4'h1 || address_group == 4'h2;
  wire       weight_address = (address_group == 4'h3 || address_group == 4'h4) && popped_address[2:0] != 3'd7;

  assign coefficient_write = apply_write && (threshold_address || table_address || weight_address);

  // READ-WRITE REGISTERS

  reg         run_enable;
  reg [8:0]   offset_value;
  reg [6:0]   busy_depth_value;
  reg [15:0]  threshold_value;
  reg [191:0] pedestal_bank;
  reg [223:0] energy_bank;
  reg [223:0] time_bank;
  reg [223:0] shape_bank;
  reg [31:0]  norm_bank;

  wire [8:0] offset_clamped =
    (popped_data < OFFSET_MIN) ? OFFSET_MIN[8:0] :
    (popped_data > OFFSET_MAX) ? OFFSET_MAX[8:0] : popped_data[8:0];
  wire [6:0] busy_depth_clamped =
    (popped_data < BUSY_DEPTH_MIN) ? BUSY_DEPTH_MIN[6:0] :
    (popped_data > BUSY_DEPTH_MAX) ? BUSY_DEPTH_MAX[6:0] : popped_data[6:0];

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable       <= 1'b0;
      offset_value     <= OFFSET_RESET[8:0];
      busy_depth_value <= BUSY_DEPTH_RESET[6:0];
      threshold_value  <= 16'd0;
    end else if (apply_write) begin
      // a write that carries the lost-request flag may clear the run enable but not set it
      if (popped_address == ADDRESS_CONTROL)
        run_enable <= popped_data[0] && (run_enable || !popped_lost);
      if (popped_address == ADDRESS_OFFSET)
        offset_value <= offset_clamped;
      if (popped_address == ADDRESS_BUSY_DEPTH)
        busy_depth_value <= busy_depth_clamped;
      if (popped_address == ADDRESS_THRESHOLD)
        threshold_value <= popped_data;
    end
  end

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      pedestal_bank <= 192'd0;
    end else if (apply_write) begin
      for (i = 0; i < 16; i = i + 1)
        if (popped_address == BASE_PEDESTAL + i[7:0])
          pedestal_bank[12*i +: 12] <= popped_data[11:0];
    end
  end

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_bank <= 224'd0;
      time_bank   <= 224'd0;
      shape_bank  <= 224'd0;
      norm_bank   <= 32'd0;
    end else if (apply_write) begin
      for (i = 0; i < 14; i = i + 1) begin
        if (popped_address == BASE_ENERGY_WEIGHT + weight_offset(i))
          energy_bank[16*i +: 16] <= popped_data;
        if (popped_address == BASE_TIME_WEIGHT + weight_offset(i))
          time_bank[16*i +: 16] <= popped_data;
        if (popped_address == BASE_PULSE_SHAPE + weight_offset(i))
          shape_bank[16*i +: 16] <= popped_data;
      end
      for (i = 0; i < 2; i = i + 1)
        if (popped_address == BASE_SHAPE_NORM + 8'd8 * i[7:0])
          norm_bank[16*i +: 16] <= popped_data;
    end
  end

  // COUNTERS

  reg  [15:0] drop_total;
  reg  [15:0] fragment_total;
  wire [16:0] drop_sum = {1'b0, drop_total} + {8'd0, drop_add};

  // a clear in the same cycle as a drop wins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drop_total <= 16'd0;
    else if (apply_write && popped_address == ADDRESS_DROP_COUNT)
      drop_total <= 16'd0;
    else if (drop_event)
      drop_total <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fragment_total <= 16'd0;
    else if (fragment_started)
      fragment_total <= fragment_total + 16'd1;
  end

  // READ MUX

  reg [15:0] read_value;

  always @(*) begin
    read_value = 16'd0;
    case (popped_address)
      ADDRESS_CONTROL:        read_value = {15'd0, run_enable};
      ADDRESS_STATUS:         read_value = {1'b0, occupancy, 5'd0, popped_lost, busy_request, run_enable};
      ADDRESS_OFFSET:         read_value = {7'd0, offset_value};
      ADDRESS_BUSY_DEPTH:     read_value = {9'd0, busy_depth_value};
      ADDRESS_THRESHOLD:      read_value = threshold_value;
      ADDRESS_DROP_COUNT:     read_value = drop_total;
      ADDRESS_FRAGMENT_COUNT: read_value = fragment_total;
      default:                read_value = 16'd0;
    endcase
    for (i = 0; i < 16; i = i + 1)
      if (popped_address == BASE_PEDESTAL + i[7:0])
        read_value = {4'd0, pedestal_bank[12*i +: 12]};
    for (i = 0; i < 14; i = i + 1) begin
      if (popped_address == BASE_ENERGY_WEIGHT + weight_offset(i))
        read_value = energy_bank[16*i +: 16];
      if (popped_address == BASE_TIME_WEIGHT + weight_offset(i))
        read_value = time_bank[16*i +: 16];
      if (popped_address == BASE_PULSE_SHAPE + weight_offset(i))
        read_value = shape_bank[16*i +: 16];
    end
    for (i = 0; i < 2; i = i + 1)
      if (popped_address == BASE_SHAPE_NORM + 8'd8 * i[7:0])
        read_value = norm_bank[16*i +: 16];
  end

  // PENDING STATUS RECORD

  reg        pending_valid;
  reg        pending_lost;
  reg [7:0]  pending_address;
  reg [15:0] pending_data;
  reg        lost_read;

  wire pending_free = !pending_valid || status_taken;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid   <= 1'b0;
      pending_lost    <= 1'b0;
      pending_address <= 8'd0;
      pending_data    <= 16'd0;
    end else if (apply_read && pending_free) begin
      pending_valid   <= 1'b1;
      pending_lost    <= popped_lost;
      pending_address <= popped_address;
      pending_data    <= read_value;
    end else if (status_taken) begin
      pending_valid <= 1'b0;
    end
  end

  // a loss in the cycle that reports the bit is kept for the next record
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lost_read <= 1'b0;
    else
      lost_read <= (lost_read && !status_taken) || (apply_read && !pending_free) || status_lost;
  end

  assign status_valid = pending_valid;
  assign status_word  = {TYPE_STATUS, lost_read, pending_lost, 2'b00, pending_address, pending_data};

  // OUTPUTS

  assign run            = run_enable;
  assign offset         = offset_value;
  assign busy_depth     = busy_depth_value;
  assign threshold      = threshold_value;
  assign pedestals      = pedestal_bank;
  assign shape_norm     = norm_bank;

  // COEFFICIENT LOOKUP
  // One lookup serves every engine. The engines start together on each window and step their
  // taps together, so each needs only the current tap's weights of its channel's gain.
  wire       tap_used = coefficient_tap != 3'd7;
  wire [3:0] low_entry = tap_used ? {1'b0, coefficient_tap} : 4'd0;
  wire [3:0] high_entry = low_entry + 4'd7;

  assign coefficients[15:0]  = tap_used ? energy_bank[16*low_entry +: 16] : 16'd0;
  assign coefficients[31:16] = tap_used ? time_bank[16*low_entry +: 16] : 16'd0;
  assign coefficients[47:32] = tap_used ? shape_bank[16*low_entry +: 16] : 16'd0;
  assign coefficients[63:48] = tap_used ? energy_bank[16*high_entry +: 16] : 16'd0;
  assign coefficients[79:64] = tap_used ? time_bank[16*high_entry +: 16] : 16'd0;
  assign coefficients[95:80] = tap_used ? shape_bank[16*high_entry +: 16] : 16'd0;

endmodule
