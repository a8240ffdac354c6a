// One 512 x 32 pipeline or derandomizer memory, port 0 writing and port 1 reading.
module fex_sram_512x32 (
  input  wire        scan_en,
  input  wire        write_clk,
  input  wire        write_enable,
  input  wire [8:0]  write_address,
  input  wire [31:0] write_data,
  input  wire        read_clk,
  input  wire        read_enable,
  input  wire [8:0]  read_address,
  output wire [31:0] read_data
);

  // Chip selects are held inactive in shift so that scan patterns never touch the array.
  wire write_select_n = !(write_enable && !scan_en);
  wire read_select_n  = !(read_enable && !scan_en);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
