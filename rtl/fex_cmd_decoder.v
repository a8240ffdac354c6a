// Command port decoder with bunch and event counters, accept records and configuration requests.
module fex_cmd_decoder (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hold_rst_n,          // low only while the sclk and pclk resets meet
  input  wire [7:0]  cmd_byte,
  input  wire        cmd_strobe,
  input  wire        cmd_accept,
  input  wire [8:0]  write_row,
  input  wire [8:0]  fill_count,
  output wire        accept_write,
  output wire [61:0] accept_record,
  input  wire        accept_full,
  input  wire        accept_active,
  input  wire [2:0]  accept_level,
  output wire        request_write,
  output wire [25:0] request,
  input  wire        request_full,
  input  wire        request_active,
  input  wire [2:0]  request_level,
  input  wire        busy_request_synced,
  output wire        busy
);

  localparam [11:0] LAST_BUNCH = 12'd3563;

  localparam [7:0] OPCODE_BUNCH_RESET = 8'h01;
  localparam [7:0] OPCODE_EVENT_RESET = 8'h02;
  localparam [7:0] OPCODE_WRITE       = 8'h03;
  localparam [7:0] OPCODE_READ        = 8'h04;
  localparam [7:0] OPCODE_CLEAR_LOST  = 8'h05;

  // PORT REGISTERS

  reg [7:0] command_byte;
  reg       command_strobe;
  reg       accept_seen;

  always @(posedge clk) begin
    command_byte <= cmd_byte;
  end

  // The strobe and the packet state clear at the first edge in reset, not at the assertion,
  // so that a request completed just before an sclk reset meets the stopped FIFO and sets
  // the lost-request flag.
  always @(posedge clk) begin
    if (!rst_n)
      command_strobe <= 1'b0;
    else
      command_strobe <= cmd_strobe;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      accept_seen <= 1'b0;
    else
      accept_seen <= cmd_accept;
  end

  // PACKET PARSING

  reg [1:0] bytes_left;       // 0 while an opcode is expected
  reg       write_packet;
  reg [7:0] packet_address;
  reg [7:0] packet_data_high;

  wire opcode_strobe = command_strobe && (bytes_left == 2'd0);
  wire packet_byte   = command_strobe && (bytes_left != 2'd0);
  wire bunch_reset   = opcode_strobe && (command_byte == OPCODE_BUNCH_RESET);
  wire event_reset   = opcode_strobe && (command_byte == OPCODE_EVENT_RESET);
  wire clear_lost    = opcode_strobe && (command_byte == OPCODE_CLEAR_LOST);
  wire request_ready = packet_byte && (bytes_left == 2'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      bytes_left   <= 2'd0;
      write_packet <= 1'b0;
    end else if (opcode_strobe) begin
      if (command_byte == OPCODE_WRITE) begin
        bytes_left   <= 2'd3;
        write_packet <= 1'b1;
      end else if (command_byte == OPCODE_READ) begin
        bytes_left   <= 2'd1;
        write_packet <= 1'b0;
      end
    end else if (packet_byte) begin
      bytes_left <= bytes_left - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (packet_byte && bytes_left == 2'd3)
      packet_address <= command_byte;
    if (packet_byte && bytes_left == 2'd2)
      packet_data_high <= command_byte;
  end

  // CONFIGURATION REQUESTS

  reg lost_request;
  reg request_was_active;

  wire request_stopping = request_was_active && !request_active;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request_was_active <= 1'b0;
    else
      request_was_active <= request_active;
  end

  // The flag outlasts an sclk reset alone, so that a loss is still reported after it.
  always @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n)
      lost_request <= 1'b0;
    else if ((request_ready && request_full) || (request_stopping && request_level != 3'd0))
      lost_request <= 1'b1;  // a loss in the same cycle as a clear byte is kept
    else if (clear_lost)
      lost_request <= 1'b0;
  end

  wire [7:0]  request_address = write_packet ? packet_address : command_byte;
  wire [15:0] request_data    = write_packet ? {packet_data_high, command_byte} : 16'd0;

  assign request_write = request_ready && !request_full;
  assign request       = {lost_request, write_packet, request_address, request_data};

  // BUNCH AND EVENT NUMBERS

  // The counters hold the numbers of the crossing in the port registers. The numbers of
  // the crossing now at the port are formed from them, so that its accept is written at
  // the edge that registers it. The bunch counter resets to the last bunch, so the
  // first crossing after reset takes 0.
  reg [11:0] bunch_count;
  reg [23:0] event_count;

  wire [11:0] bunch_number = (bunch_reset || bunch_count == LAST_BUNCH) ? 12'd0 : bunch_count + 12'd1;
  wire [23:0] event_number = event_reset ? 24'd0 : (accept_seen ? event_count + 24'd1 : event_count);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch_count <= LAST_BUNCH;
      event_count <= 24'd0;
    end else begin
      bunch_count <= bunch_number;
      event_count <= event_number;
    end
  end

  // ACCEPT RECORDS AND DROP COUNT

  reg  [7:0] drop_count;
  reg        accept_was_active;

  // records still queued when the write side stops are counted as dropped
  wire       accept_stopping = accept_was_active && !accept_active;
  wire [2:0] accept_thrown   = accept_stopping ? accept_level : 3'd0;
  wire       accept_dropped  = cmd_accept && accept_full;
  wire [8:0] drop_sum        = {1'b0, drop_count} + {6'd0, accept_thrown} + {8'd0, accept_dropped};

  assign accept_write  = cmd_accept && !accept_full;
  assign accept_record = {drop_count, fill_count, write_row, bunch_number, event_number};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count        <= 8'd0;
      accept_was_active <= 1'b0;
    end else begin
      accept_was_active <= accept_active;
      if (accept_write)
        drop_count <= 8'd0;
      else if (drop_sum[8])
        drop_count <= 8'd255;
      else
        drop_count <= drop_sum[7:0];
    end
  end

  // BUSY

  reg busy_register;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy_register <= 1'b1;
    else
      busy_register <= !accept_active || busy_request_synced;
  end

  assign busy = busy_register;

endmodule
