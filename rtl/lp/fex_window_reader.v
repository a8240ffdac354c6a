// Accept record pop, pipeline SRAM window read and the staging register.
module fex_window_reader (
  input  wire          clk,                // ungated pclk
  input  wire          window_clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          run,
  input  wire [8:0]    offset,
  input  wire [61:0]   record,
  input  wire          record_empty,
  output wire          record_pop,
  input  wire          derandomizer_full,
  output wire          window_reserve,
  output reg           drop_event,
  output reg  [8:0]    drop_add,
  output wire          read_enable,
  output wire [8:0]    read_address,
  input  wire [191:0]  read_data,
  output reg           capture_valid,
  output reg  [2:0]    capture_index,
  output wire [191:0]  capture_data,
  output wire [1343:0] staging,
  output reg           window_staged,      // all seven rows in staging
  output reg  [23:0]   window_event,
  output reg  [11:0]   window_bunch,
  output reg           window_stale,
  output reg           window_dropped,
  output reg  [15:0]   window_stamp,
  output wire          want_window
);

  // RECORD FIELDS
  wire [23:0] record_event      = record[23:0];
  wire [11:0] record_bunch      = record[35:24];
  wire [8:0]  record_row        = record[44:36];
  wire [8:0]  record_fill       = record[53:45];
  wire [7:0]  record_drop_count = record[61:54];

  // POP AND DROP DECISION
  // Pops are held at least seven edges apart, so that row k of the next window
  // lands in staging no earlier than row k of this one is copied out.
  reg [2:0] holdoff;
  reg       dropped_pending;

  assign record_pop     = !record_empty && holdoff == 3'd0;
  assign window_reserve = record_pop && run && !derandomizer_full;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 3'd0;
    end else if (record_pop) begin
      holdoff <= 3'd6;
    end else if (holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event      <= 1'b0;
      drop_add        <= 9'd0;
      dropped_pending <= 1'b0;
    end else begin
      drop_event <= record_pop;
      if (record_pop) begin
        drop_add <= {1'b0, record_drop_count} + {8'd0, !window_reserve};
      end
      if (window_reserve) begin
        dropped_pending <= 1'b0;
      end else if (record_pop) begin
        dropped_pending <= 1'b1;
      end
    end
  end

  // READ STAGE
  reg       reading;
  reg [2:0] read_count;
  reg [8:0] read_row;
  reg [23:0] current_event;
  reg [11:0] current_bunch;
  reg        current_stale;
  reg        current_dropped;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_count <= 3'd0;
      read_row   <= 9'd0;
    end else if (window_reserve) begin
      reading    <= 1'b1;
      read_count <= 3'd0;
      read_row   <= record_row - offset;
    end else if (reading) begin
      if (read_count == 3'd6) begin
        reading <= 1'b0;
      end else begin
        read_count <= read_count + 3'd1;
        read_row   <= read_row + 9'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_event   <= 24'd0;
      current_bunch   <= 12'd0;
      current_stale   <= 1'b0;
      current_dropped <= 1'b0;
    end else if (window_reserve) begin
      current_event   <= record_event;
      current_bunch   <= record_bunch;
      current_stale   <= record_fill < offset;
      current_dropped <= dropped_pending || record_drop_count != 8'd0;
    end
  end

  assign read_enable  = reading;
  assign read_address = read_row;

  // CAPTURE STAGE
  reg capture_stale;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_index <= 3'd0;
      capture_stale <= 1'b0;
      window_staged <= 1'b0;
    end else begin
      capture_valid <= reading;
      capture_index <= read_count;
      capture_stale <= current_stale;
      window_staged <= capture_valid && capture_index == 3'd6;
    end
  end

  // A stale window reaches rows not written since the sclk reset, so its
  // samples are replaced by zeros before anything uses them.
  assign capture_data = capture_stale ? 192'd0 : read_data;

  // CYCLE COUNTER
  reg [15:0] cycle_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // STAGING REGISTER
  // Each staging row is loaded in quarters of 48 bits, each behind a clock gate of its own that
  // opens on the row's load condition, so that no gate drives more than three leaf buffers. The
  // window fields and the stamp have gates of their own on the conditions of rows 0 and 6.
  wire [6:0] row_load;
  genvar row;
  genvar quarter;

  generate
    for (row = 0; row < 7; row = row + 1) begin : g_row
      localparam [2:0] INDEX = row;

      assign row_load[row] = capture_valid && capture_index == INDEX;

      for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
        wire       quarter_clk;
        reg [47:0] staging_quarter;

        fex_clock_gate u_gate_quarter (
          .clk       (window_clk),
          .enable    (row_load[row]),
          .scan_en   (scan_en),
          .gated_clk (quarter_clk)
        );

        always @(posedge quarter_clk) begin
          if (row_load[row]) begin
            staging_quarter <= capture_data[48*quarter +: 48];
          end
        end

        assign staging[192*row + 48*quarter +: 48] = staging_quarter;
      end
    end
  endgenerate

  // WINDOW FIELDS
  wire fields_clk;
  wire stamp_clk;

  fex_clock_gate u_gate_fields (
    .clk       (window_clk),
    .enable    (row_load[0]),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  fex_clock_gate u_gate_stamp (
    .clk       (window_clk),
    .enable    (row_load[6]),
    .scan_en   (scan_en),
    .gated_clk (stamp_clk)
  );

  always @(posedge fields_clk) begin
    if (row_load[0]) begin
      window_event   <= current_event;
      window_bunch   <= current_bunch;
      window_stale   <= current_stale;
      window_dropped <= current_dropped;
    end
  end

  always @(posedge stamp_clk) begin
    if (row_load[6]) begin
      window_stamp <= cycle_count;
    end
  end

  // WINDOW REGION REQUEST
  // The region must see the SRAM read edge right after the pop, so the request
  // is raised as soon as a record is visible and would start a window.
  assign want_window = (!record_empty && run && !derandomizer_full) || reading || capture_valid || window_staged;

endmodule
