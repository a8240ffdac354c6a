// Gray-pointer crossing FIFO with a request, stop and acknowledge handshake on each side.
module fex_async_fifo #(
  parameter WIDTH = 32,
  parameter DEPTH_LOG2 = 2,
  parameter HELD = 0               // 1: a popped word counts as held until read_release
) (
  input  wire                  scan_en,
  input  wire                  write_clk,
  input  wire                  write_rst_n,
  input  wire                  write_enable,
  input  wire [WIDTH-1:0]      write_data,
  output wire                  write_full,
  output wire                  write_active,
  output wire [DEPTH_LOG2:0]   write_level,
  input  wire                  read_clk,
  input  wire                  read_rst_n,
  input  wire                  read_enable,
  input  wire                  read_release,
  output wire [WIDTH-1:0]      read_data,
  output wire                  read_empty,
  output wire                  read_active
);

  localparam DEPTH = 1 << DEPTH_LOG2;
  localparam [DEPTH_LOG2:0] FULL_MASK = 3 << (DEPTH_LOG2 - 1);  // top two Gray bits differ when full

  function [DEPTH_LOG2:0] gray_to_binary(input [DEPTH_LOG2:0] gray);
    integer i;
    begin
      gray_to_binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
      for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1)
        gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
    end
  endfunction

  // HANDSHAKE FLAGS

  reg  write_request;
  reg  read_request;
  reg  write_closing;
  reg  read_closing;
  wire write_stop;
  wire read_stop;
  reg  write_stopped;
  reg  read_stopped;
  wire write_acknowledge;
  wire read_acknowledge;

  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n)
      write_request <= 1'b1;
    else if (write_acknowledge && !write_closing)
      write_request <= 1'b0;
  end

  always @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n)
      read_request <= 1'b1;
    else if (read_acknowledge && !read_closing)
      read_request <= 1'b0;
  end

  // The request reaches the other side through a register without reset. Once a handshake
  // is done it stays low until the acknowledge has fallen, even if a new reset sets the
  // request, so the other side never misses a short low and an acknowledge left over from
  // the old handshake is never taken for the new one. A reset within the cycle after the
  // handshake leaves it high, and the other side then never leaves its stop.
  reg write_request_out;
  reg read_request_out;

  always @(posedge write_clk) begin
    write_request_out <= write_request && !write_closing;
    if (!write_acknowledge)
      write_closing <= 1'b0;
    else if (write_request_out && !write_request)
      write_closing <= 1'b1;
  end

  always @(posedge read_clk) begin
    read_request_out <= read_request && !read_closing;
    if (!read_acknowledge)
      read_closing <= 1'b0;
    else if (read_request_out && !read_request)
      read_closing <= 1'b1;
  end

  fex_sync u_write_stop_sync (
    .clk      (write_clk),
    .rst_n    (1'b1),
    .data_in  (read_request_out),
    .data_out (write_stop)
  );

  fex_sync u_read_stop_sync (
    .clk      (read_clk),
    .rst_n    (1'b1),
    .data_in  (write_request_out),
    .data_out (read_stop)
  );

  // The other side is acknowledged from stop delayed by one edge, the first clear edge.
  // Taken from stop itself, a fast side can see the acknowledge within one period of a
  // slow side and take up its pointer before the slow side has cleared.
  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n)
      write_stopped <= 1'b0;
    else
      write_stopped <= write_stop;
  end

  always @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n)
      read_stopped <= 1'b0;
    else
      read_stopped <= read_stop;
  end

  fex_sync u_write_acknowledge_sync (
    .clk      (write_clk),
    .rst_n    (1'b1),
    .data_in  (read_stopped),
    .data_out (write_acknowledge)
  );

  fex_sync u_read_acknowledge_sync (
    .clk      (read_clk),
    .rst_n    (1'b1),
    .data_in  (write_stopped),
    .data_out (read_acknowledge)
  );

  wire write_clear = write_stop || (write_request && write_acknowledge && !write_closing);
  wire read_clear  = read_stop || (read_request && read_acknowledge && !read_closing);

  assign write_active = !write_request && !write_stop;
  assign read_active  = !read_request && !read_stop;

  // WRITE SIDE

  // The pointers and their synchronizers have no asynchronous reset. They are cleared on
  // their own clock by the handshake, because a reset would move them under the other
  // side's running synchronizer.
  reg [DEPTH_LOG2:0] write_binary;
  reg [DEPTH_LOG2:0] write_gray;
  reg [DEPTH_LOG2:0] read_gray_stage1;
  reg [DEPTH_LOG2:0] read_gray_stage2;
  reg [DEPTH_LOG2:0] read_binary;
  reg [DEPTH_LOG2:0] read_gray;
  reg [DEPTH_LOG2:0] write_gray_stage1;
  reg [DEPTH_LOG2:0] write_gray_stage2;
  wire [DEPTH_LOG2:0] sent_gray;
  wire [WIDTH*DEPTH-1:0] storage_flat;

  wire [DEPTH_LOG2:0] write_binary_next = write_binary + 1'b1;
  wire                write_full_pointer = (write_gray ^ read_gray_stage2) == FULL_MASK;
  wire                write_push = write_enable && !write_full;

  assign write_full  = !write_active || write_full_pointer;
  assign write_level = write_binary - gray_to_binary(read_gray_stage2);

  always @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= {(DEPTH_LOG2 + 1){1'b0}};
      write_gray   <= {(DEPTH_LOG2 + 1){1'b0}};
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always @(posedge write_clk) begin
    if (write_clear) begin
      read_gray_stage1 <= {(DEPTH_LOG2 + 1){1'b0}};
      read_gray_stage2 <= {(DEPTH_LOG2 + 1){1'b0}};
    end else begin
      read_gray_stage1 <= sent_gray;
      read_gray_stage2 <= read_gray_stage1;
    end
  end

  // STORAGE
  // Each word has a clock gate opened by its own write, or two for a word wider than 48 bits, one
  // for each half, so that no gate drives more than three leaf buffers. The words stay in a scope
  // named storage, which the crossing constraints select.
  localparam HALVES = WIDTH > 48 ? 2 : 1;
  localparam LOW_WIDTH = WIDTH / HALVES;

  wire [DEPTH-1:0] word_load;

  genvar w;
  genvar h;

  generate
    for (w = 0; w < DEPTH; w = w + 1) begin : g_word
      localparam [DEPTH_LOG2-1:0] ADDRESS = w;

      assign word_load[w] = write_push && write_binary[DEPTH_LOG2-1:0] == ADDRESS;
    end

    for (w = 0; w < DEPTH; w = w + 1) begin : storage
      for (h = 0; h < HALVES; h = h + 1) begin : g_half
        localparam LSB = h * LOW_WIDTH;
        localparam MSB = h == HALVES - 1 ? WIDTH - 1 : LSB + LOW_WIDTH - 1;

        wire            half_clk;
        reg [MSB-LSB:0] word;

        fex_clock_gate u_gate_word (
          .clk       (write_clk),
          .enable    (word_load[w]),
          .scan_en   (scan_en),
          .gated_clk (half_clk)
        );

        always @(posedge half_clk) begin
          if (word_load[w])
            word <= write_data[MSB:LSB];
        end

        assign storage_flat[WIDTH*w + LSB +: MSB - LSB + 1] = word;
      end
    end
  endgenerate

  // READ SIDE

  wire [DEPTH_LOG2:0] read_binary_next = read_binary + 1'b1;
  wire                read_pop = read_enable && !read_empty;

  assign read_empty = !read_active || (read_gray == write_gray_stage2);
  assign read_data  = storage_flat[WIDTH*read_binary[DEPTH_LOG2-1:0] +: WIDTH];

  always @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= {(DEPTH_LOG2 + 1){1'b0}};
      read_gray   <= {(DEPTH_LOG2 + 1){1'b0}};
    end else if (read_pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // RELEASE POINTER
  // With HELD, the pointer sent to the write side follows the words released by the reader's
  // own register rather than those popped, so the write side's level counts that register too.
  // A release with no word held, such as one left over from before a clear, is ignored.
  generate
    if (HELD) begin : g_release
      reg  [DEPTH_LOG2:0] release_binary;
      reg  [DEPTH_LOG2:0] release_gray;
      wire [DEPTH_LOG2:0] release_binary_next = release_binary + 1'b1;
      wire                release_push = read_release && release_binary != read_binary;

      always @(posedge read_clk) begin
        if (read_clear) begin
          release_binary <= {(DEPTH_LOG2 + 1){1'b0}};
          release_gray   <= {(DEPTH_LOG2 + 1){1'b0}};
        end else if (release_push) begin
          release_binary <= release_binary_next;
          release_gray   <= release_binary_next ^ (release_binary_next >> 1);
        end
      end

      assign sent_gray = release_gray;
    end else begin : g_popped
      assign sent_gray = read_gray;
    end
  endgenerate

  always @(posedge read_clk) begin
    if (read_clear) begin
      write_gray_stage1 <= {(DEPTH_LOG2 + 1){1'b0}};
      write_gray_stage2 <= {(DEPTH_LOG2 + 1){1'b0}};
    end else begin
      write_gray_stage1 <= write_gray;
      write_gray_stage2 <= write_gray_stage1;
    end
  end

endmodule
