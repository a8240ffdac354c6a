// East port register fed from the fragment FIFO, with the abort trailer after a lost fragment.
module fex_link_out (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] fifo_data,
  input  wire        fifo_empty,
  input  wire        fifo_active,
  output wire        fifo_read,
  output wire        fifo_release,       // a FIFO word leaves the port register
  output wire [31:0] frg_data,
  output wire        frg_valid,
  input  wire        frg_ready
);

  localparam [3:0]  TYPE_HEADER  = 4'hA;
  localparam [3:0]  TYPE_TRAILER = 4'hE;
  localparam [3:0]  TYPE_ABORT   = 4'hF;
  localparam [31:0] ABORT_WORD   = 32'hF000_0000;

  reg [31:0] output_data;
  reg        output_valid;
  reg        output_from_fifo;
  reg        fragment_open;  // header loaded and no trailer since
  reg        abort_pending;

  wire output_free = !output_valid || frg_ready;

  // The FIFO read side was cleared under an open fragment. The abort is kept pending
  // until it is loaded, even if the FIFO comes back first.
  wire abort_needed = fragment_open && (abort_pending || !fifo_active);
  wire load_abort   = output_free && abort_needed;
  wire load_word    = output_free && !abort_needed && !fifo_empty;

  assign fifo_read = load_word;

  // OUTPUT REGISTER

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_data      <= 32'd0;
      output_valid     <= 1'b0;
      output_from_fifo <= 1'b0;
    end else if (load_abort) begin
      output_data      <= ABORT_WORD;
      output_valid     <= 1'b1;
      output_from_fifo <= 1'b0;
    end else if (load_word) begin
      output_data      <= fifo_data;
      output_valid     <= 1'b1;
      output_from_fifo <= 1'b1;
    end else if (frg_ready) begin
      output_valid <= 1'b0;
    end
  end

  // The FIFO counts a word as held until it is taken here, so that the packer's lost-read
  // test also covers the word offered at the port.
  assign fifo_release = output_valid && output_from_fifo && frg_ready;

  // FRAGMENT TRACKING

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_open <= 1'b0;
      abort_pending <= 1'b0;
    end else if (load_abort) begin
      fragment_open <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      abort_pending <= abort_needed;
      if (load_word && fifo_data[31:28] == TYPE_HEADER)
        fragment_open <= 1'b1;
      else if (load_word && (fifo_data[31:28] == TYPE_TRAILER || fifo_data[31:28] == TYPE_ABORT))
        fragment_open <= 1'b0;
    end
  end

  assign frg_data  = output_data;
  assign frg_valid = output_valid;

endmodule
