// Sample port registers, pipeline SRAM writes, write row and fill counter.
module fex_sample_capture (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hold_rst_n,         // low only while the sclk and pclk resets meet
  input  wire [191:0] smp_data,
  input  wire         smp_valid,
  output wire         write_enable,
  output wire [8:0]   write_address,
  output wire [191:0] write_data,
  output wire [8:0]   write_row,
  output wire [8:0]   fill_count
);

  // PORT REGISTERS

  reg [191:0] sample_data;
  reg         sample_valid;

  always @(posedge clk) begin
    sample_data <= smp_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= smp_valid;
  end

  assign write_data = sample_valid ? sample_data : 192'd0;

  // ROW AND FILL COUNTERS

  // next_row and fill already describe the crossing at the port, so the accept
  // registered at the coming edge takes them without delay
  reg       row_write;
  reg [8:0] row_address;
  reg [8:0] next_row;
  reg [8:0] fill;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= 1'b0;
      fill      <= 9'd0;
    end else begin
      row_write <= 1'b1;
      if (fill != 9'd511)
        fill <= fill + 9'd1;
    end
  end

  // The write row holds through an sclk reset alone and goes on from there, so that a window
  // whose record was popped before the reset is never overwritten while it is read.
  always @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      row_address <= 9'd0;
      next_row    <= 9'd0;
    end else if (rst_n) begin
      row_address <= next_row;
      next_row    <= next_row + 9'd1;
    end
  end

  assign write_enable  = row_write;
  assign write_address = row_address;
  assign write_row     = next_row;
  assign fill_count    = fill;

endmodule
