// Regional pclk gates and their enable registers.
module fex_clock_control #(
  parameter ENGINES = 2
) (
  input  wire               clk,           // pclk port
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               want_window,
  input  wire [ENGINES-1:0] want_engine,
  input  wire               want_packer,
  input  wire               want_config,
  output wire               free_clk,
  output wire               window_clk,
  output wire [ENGINES-1:0] engine_clk,
  output wire               packer_clk,
  output wire               config_clk
);

  // UNGATED BRANCH
  // The always-enabled gate gives the ungated logic the same insertion as the regions.
  fex_clock_gate u_gate_free (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .gated_clk (free_clk)
  );

  // ENABLE REGISTERS
  reg               window_enable;
  reg [ENGINES-1:0] engine_enable;
  reg               packer_enable;
  reg               config_enable;

  // Every region is clocked while the reset is asserted. The reset needs no
  // clock, but a simulator that misses the first reset edge at time zero then
  // still applies it at the next clock edge.
  always @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_enable <= 1'b1;
      engine_enable <= {ENGINES{1'b1}};
      packer_enable <= 1'b1;
      config_enable <= 1'b1;
    end else begin
      window_enable <= want_window;
      engine_enable <= want_engine;
      packer_enable <= want_packer;
      config_enable <= want_config;
    end
  end

  // REGIONAL GATES
  fex_clock_gate u_gate_window (
    .clk       (clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // Engines 0 and 1 are instantiated by name so that the layout scripts find them; a generate
  // loop would put them under a generate scope.
  fex_clock_gate u_gate_engine_0 (
    .clk       (clk),
    .enable    (engine_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (engine_clk[0])
  );

  fex_clock_gate u_gate_engine_1 (
    .clk       (clk),
    .enable    (engine_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (engine_clk[1])
  );

  generate
    if (ENGINES == 3) begin : g_engine_2
      fex_clock_gate u_gate_engine_2 (
        .clk       (clk),
        .enable    (engine_enable[2]),
        .scan_en   (scan_en),
        .gated_clk (engine_clk[2])
      );
    end
  endgenerate

  fex_clock_gate u_gate_packer (
    .clk       (clk),
    .enable    (packer_enable),
    .scan_en   (scan_en),
    .gated_clk (packer_clk)
  );

  fex_clock_gate u_gate_config (
    .clk       (clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

endmodule
