// Two-flop synchronizer for a level or a Gray-coded bus.
module fex_sync #(
  parameter WIDTH = 1,
  parameter RESET_VALUE = 0
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  localparam [WIDTH-1:0] RESET_WORD = RESET_VALUE[WIDTH-1:0];

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_WORD;
      stage2 <= RESET_WORD;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
