// Derandomizer slots, occupancy, busy request and the engine read schedule.
module fex_derandomizer #(
  parameter ENGINES = 2
) (
  input  wire               clk,             // ungated pclk
  input  wire               rst_n,
  input  wire               run,
  input  wire [6:0]         busy_depth,
  input  wire               window_reserve,  // window started at the pop
  input  wire               window_staged,   // its rows go to the write register from the next edge
  input  wire               window_written,  // its last row is written at the next edge
  output wire               full,
  output reg  [6:0]         occupancy,
  output reg                busy_request,
  output reg  [8:0]         write_base,
  output wire               read_enable,
  output reg  [8:0]         read_address,
  output reg                row_valid,
  output reg  [2:0]         row_index,
  output reg                window_start,
  input  wire [ENGINES-1:0] rows_ready,
  input  wire               packer_room,
  output wire               rows_coming,
  output wire [ENGINES-1:0] want_engine
);

  localparam [6:0] SLOTS        = 7'd73;
  localparam [8:0] LAST_BASE    = 9'd504;             // row 7 x 72
  localparam CHANNELS           = (8 + ENGINES - 1) / ENGINES;
  localparam PERIOD             = 8 * CHANNELS;       // cycles between window starts
  localparam RESULT_DELAY_LIMIT = 24;                 // largest result delay an engine may have
  localparam [5:0] ISSUE_AFTER  = PERIOD - 9;

  // SLOT POINTERS
  reg [8:0] read_base;
  reg [6:0] ready_count;                              // written, not yet read out
  reg       issue_active;
  reg [2:0] issue_count;
  reg       start_waiting;
  reg [5:0] since_start;

  wire issue_start = !issue_active && !row_valid && !start_waiting && !window_start &&
                     ready_count != 7'd0 && since_start >= ISSUE_AFTER;
  wire issue_row   = issue_active && (issue_count != 3'd0 || &rows_ready);
  wire last_row    = row_valid && row_index == 3'd6;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_base <= 9'd0;
    end else if (window_staged) begin
      write_base <= write_base == LAST_BASE ? 9'd0 : write_base + 9'd7;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= 7'd0;
    end else if (window_written && !issue_start) begin
      ready_count <= ready_count + 7'd1;
    end else if (!window_written && issue_start) begin
      ready_count <= ready_count - 7'd1;
    end
  end

  // OCCUPANCY AND BUSY
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 7'd0;
    end else if (window_reserve && !last_row) begin
      occupancy <= occupancy + 7'd1;
    end else if (!window_reserve && last_row) begin
      occupancy <= occupancy - 7'd1;
    end
  end

  assign full = occupancy == SLOTS;

  // A pclk reset raises the request at once, before the registers are reloaded.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_request <= 1'b1;
    end else begin
      busy_request <= !run || occupancy > busy_depth;
    end
  end

  // ROW ISSUE
  // Row 0 is read again every cycle until all engines show rows_ready, so the
  // first row reaches them in the cycle after they allow it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_count  <= 3'd0;
      read_address <= 9'd0;
      read_base    <= 9'd0;
    end else if (issue_start) begin
      issue_active <= 1'b1;
      issue_count  <= 3'd0;
      read_address <= read_base;
    end else if (issue_row) begin
      if (issue_count == 3'd6) begin
        issue_active <= 1'b0;
        read_base    <= read_base == LAST_BASE ? 9'd0 : read_base + 9'd7;
      end else begin
        issue_count  <= issue_count + 3'd1;
        read_address <= read_address + 9'd1;
      end
    end
  end

  assign read_enable = issue_active;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_index <= 3'd0;
    end else begin
      row_valid <= issue_row;
      row_index <= issue_count;
    end
  end

  // WINDOW START
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start  <= 1'b0;
      start_waiting <= 1'b0;
    end else begin
      window_start  <= (last_row || start_waiting) && packer_room;
      start_waiting <= (last_row || start_waiting) && !packer_room;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 6'd63;
    end else if (window_start) begin
      since_start <= 6'd1;
    end else if (since_start != 6'd63) begin
      since_start <= since_start + 6'd1;
    end
  end

  // REGION REQUESTS
  wire sending = issue_start || issue_active || row_valid || start_waiting || window_start;

  assign rows_coming = issue_active || row_valid || start_waiting || window_start;

  genvar k;
  generate
    for (k = 0; k < ENGINES; k = k + 1) begin : g_want
      localparam [5:0] SPAN = RESULT_DELAY_LIMIT + 8 * ((8 - k + ENGINES - 1) / ENGINES - 1) + 2;
      assign want_engine[k] = sending || since_start < SPAN;
    end
  endgenerate

endmodule
