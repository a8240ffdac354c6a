// One 512 x 32 pipeline or derandomizer memory, port 0 writing and port 1 reading.
module fex_sram_512x32 #(
  parameter GATE_WRITE = 0
) (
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

  // PORT CLOCK GATES
  // The macro draws power on every clock edge, selected or not, so its clock pins only see
  // the edges of an access. A port written every cycle keeps the plain clock (GATE_WRITE = 0).
  wire write_port_clk;
  wire read_port_clk;

  generate
    if (GATE_WRITE) begin : g_write
      fex_clock_gate u_gate_write (
        .clk       (write_clk),
        .enable    (write_enable),
        .scan_en   (scan_en),
        .gated_clk (write_port_clk)
      );
    end else begin : g_write_free
      assign write_port_clk = write_clk;
    end
  endgenerate

  fex_clock_gate u_gate_read (
    .clk       (read_clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_port_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_port_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_port_clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
