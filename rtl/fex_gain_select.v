// Gain choice per channel and the derandomizer row writes of one window.
module fex_gain_select (
  input  wire          clk,              // window region
  input  wire          rst_n,
  input  wire          capture_valid,
  input  wire [2:0]    capture_index,
  input  wire [191:0]  capture_data,
  input  wire [1343:0] staging,
  input  wire [23:0]   window_event,
  input  wire [11:0]   window_bunch,
  input  wire          window_stale,
  input  wire          window_dropped,
  input  wire [15:0]   window_stamp,
  input  wire [8:0]    write_base,       // row 7 x slot of the window being written
  output reg           write_enable,
  output reg  [8:0]    write_address,
  output reg  [127:0]  write_data,
  output wire          window_written,
  output wire          want_window
);

  // SATURATION FLAGS
  reg  [7:0] flags;
  wire [7:0] saturated;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_saturated
      assign saturated[c] = &capture_data[24*c +: 12];
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 8'd0;
    end else if (capture_valid) begin
      if (capture_index == 3'd0) begin
        flags <= saturated;
      end else begin
        flags <= flags | saturated;
      end
    end
  end

  // ROW SELECT
  // One-hot row to copy at the next edge. It starts as row 6 lands in staging,
  // so row k is copied at the same edge as row k of the next window arrives.
  reg [6:0] copy_select;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_select <= 7'd0;
    end else if (capture_valid && capture_index == 3'd6) begin
      copy_select <= 7'd1;
    end else begin
      copy_select <= {copy_select[5:0], 1'b0};
    end
  end

  // WRITE-SIDE COPY
  // The next window's pop and row 0 arrive while rows 1 to 6 are still written,
  // so its flags and fields are kept here from the row 0 copy on.
  reg [7:0]  write_flags;
  reg [11:0] write_bunch;
  reg        write_stale;
  reg        write_dropped;
  reg [15:0] write_stamp;

  always @(posedge clk) begin
    if (copy_select[0]) begin
      write_flags   <= flags;
      write_bunch   <= window_bunch;
      write_stale   <= window_stale;
      write_dropped <= window_dropped;
      write_stamp   <= window_stamp;
    end
  end

  // ROW ASSEMBLY
  wire [7:0] gains = copy_select[0] ? flags : write_flags;
  reg [191:0] row;
  reg [95:0]  samples;
  reg [23:0]  tag;
  integer k;
  integer channel;

  always @(*) begin
    row = 192'd0;
    for (k = 0; k < 7; k = k + 1) begin
      row = row | (staging[192*k +: 192] & {192{copy_select[k]}});
    end
  end

  always @(*) begin
    for (channel = 0; channel < 8; channel = channel + 1) begin
      samples[12*channel +: 12] = gains[channel] ? row[24*channel+12 +: 12] : row[24*channel +: 12];
    end
  end

  always @(*) begin
    tag = 24'd0;
    if (copy_select[0]) begin
      tag = window_event;
    end
    if (copy_select[1]) begin
      tag = {write_bunch, 10'd0, write_stale, write_dropped};
    end
    if (copy_select[2]) begin
      tag = {8'd0, write_stamp};
    end
  end

  // DERANDOMIZER WRITE REGISTER
  reg write_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_last   <= 1'b0;
    end else begin
      write_enable <= |copy_select;
      write_last   <= copy_select[6];
    end
  end

  always @(posedge clk) begin
    if (|copy_select) begin
      write_address <= copy_select[0] ? write_base : write_address + 9'd1;
      write_data    <= {tag, gains, samples};
    end
  end

  assign window_written = write_enable && write_last;
  assign want_window    = write_enable && !write_last;

endmodule
