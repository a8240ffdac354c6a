// Conon-FEX read-out block: pipeline, window read, fit engines and fragment link.
module conon_fex #(
  parameter ENGINES = 3                   // 2 or 3
) (
  input  wire         sclk,
  input  wire         pclk,
  input  wire         lclk,
  input  wire         sclk_rst_n,
  input  wire         pclk_rst_n,
  input  wire         lclk_rst_n,
  input  wire [191:0] smp_data,
  input  wire         smp_valid,
  input  wire [7:0]   cmd_byte,
  input  wire         cmd_strobe,
  input  wire         cmd_accept,
  output wire         busy,
  output wire [31:0]  frg_data,
  output wire         frg_valid,
  input  wire         frg_ready,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // Chains are stitched in the layout flow.
  assign scan_out = 8'd0;

  // CLOCKS AND RESETS
  wire               free_clk;
  wire               window_clk;
  wire [ENGINES-1:0] engine_clk;
  wire               packer_clk;
  wire               config_clk;
  wire               sclk_reset_n;
  wire               pclk_reset_n;
  wire               lclk_reset_n;
  wire               hold_reset_n;
  wire               want_window_reader;
  wire               want_window_gain;
  wire [ENGINES-1:0] want_engine;
  wire               want_packer;
  wire               want_config;

  fex_reset_sync u_sclk_reset_sync (
    .clk       (sclk),
    .raw_rst_n (sclk_rst_n),
    .scan_en   (scan_en),
    .rst_n     (sclk_reset_n)
  );

  fex_reset_sync u_pclk_reset_sync (
    .clk       (free_clk),
    .raw_rst_n (pclk_rst_n),
    .scan_en   (scan_en),
    .rst_n     (pclk_reset_n)
  );

  // Low only while the sclk and pclk resets meet, as at power-up, for the sclk state that
  // must outlast an sclk reset alone.
  fex_reset_sync u_hold_reset_sync (
    .clk       (sclk),
    .raw_rst_n (sclk_rst_n | pclk_rst_n),
    .scan_en   (scan_en),
    .rst_n     (hold_reset_n)
  );

  fex_reset_sync u_lclk_reset_sync (
    .clk       (lclk),
    .raw_rst_n (lclk_rst_n),
    .scan_en   (scan_en),
    .rst_n     (lclk_reset_n)
  );

  fex_clock_control #(
    .ENGINES (ENGINES)
  ) u_clock_control (
    .clk         (pclk),
    .rst_n       (pclk_reset_n),
    .scan_en     (scan_en),
    .want_window (want_window_reader || want_window_gain),
    .want_engine (want_engine),
    .want_packer (want_packer),
    .want_config (want_config),
    .free_clk    (free_clk),
    .window_clk  (window_clk),
    .engine_clk  (engine_clk),
    .packer_clk  (packer_clk),
    .config_clk  (config_clk)
  );

  // SCLK SIDE
  wire         pipe_write_enable;
  wire [8:0]   pipe_write_address;
  wire [191:0] pipe_write_data;
  wire [8:0]   write_row;
  wire [8:0]   fill_count;
  wire         accept_write;
  wire [61:0]  accept_record;
  wire         accept_full;
  wire         accept_active;
  wire [2:0]   accept_level;
  wire         request_write;
  wire [25:0]  request;
  wire         request_full;
  wire         request_active;
  wire [2:0]   request_level;
  wire         busy_request;
  wire         busy_request_synced;

  fex_sample_capture u_capture (
    .clk           (sclk),
    .rst_n         (sclk_reset_n),
    .hold_rst_n    (hold_reset_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .write_enable  (pipe_write_enable),
    .write_address (pipe_write_address),
    .write_data    (pipe_write_data),
    .write_row     (write_row),
    .fill_count    (fill_count)
  );

  fex_cmd_decoder u_decoder (
    .clk                 (sclk),
    .rst_n               (sclk_reset_n),
    .hold_rst_n          (hold_reset_n),
    .cmd_byte            (cmd_byte),
    .cmd_strobe          (cmd_strobe),
    .cmd_accept          (cmd_accept),
    .write_row           (write_row),
    .fill_count          (fill_count),
    .accept_write        (accept_write),
    .accept_record       (accept_record),
    .accept_full         (accept_full),
    .accept_active       (accept_active),
    .accept_level        (accept_level),
    .request_write       (request_write),
    .request             (request),
    .request_full        (request_full),
    .request_active      (request_active),
    .request_level       (request_level),
    .busy_request_synced (busy_request_synced),
    .busy                (busy)
  );

  fex_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1)
  ) u_busy_sync (
    .clk      (sclk),
    .rst_n    (sclk_reset_n),
    .data_in  (busy_request),
    .data_out (busy_request_synced)
  );

  // CROSSING FIFOS
  wire [61:0] record;
  wire        record_empty;
  wire        record_pop;
  wire [25:0] request_head;
  wire        request_empty;
  wire        request_pop;
  wire        fragment_write;
  wire [31:0] fragment_word;
  wire        fragment_full;
  wire        fragment_active;
  wire [4:0]  fragment_level;
  wire [31:0] link_word;
  wire        link_empty;
  wire        link_active;
  wire        link_read;
  wire        link_release;

  fex_async_fifo #(
    .WIDTH      (62),
    .DEPTH_LOG2 (2)
  ) u_accept_fifo (
    .write_clk    (sclk),
    .write_rst_n  (sclk_reset_n),
    .write_enable (accept_write),
    .write_data   (accept_record),
    .write_full   (accept_full),
    .write_active (accept_active),
    .write_level  (accept_level),
    .read_clk     (free_clk),
    .read_rst_n   (pclk_reset_n),
    .read_enable  (record_pop),
    .read_release (1'b0),
    .read_data    (record),
    .read_empty   (record_empty),
    .read_active  ()
  );

  fex_async_fifo #(
    .WIDTH      (26),
    .DEPTH_LOG2 (2)
  ) u_config_fifo (
    .write_clk    (sclk),
    .write_rst_n  (sclk_reset_n),
    .write_enable (request_write),
    .write_data   (request),
    .write_full   (request_full),
    .write_active (request_active),
    .write_level  (request_level),
    .read_clk     (free_clk),
    .read_rst_n   (pclk_reset_n),
    .read_enable  (request_pop),
    .read_release (1'b0),
    .read_data    (request_head),
    .read_empty   (request_empty),
    .read_active  ()
  );

  // The write side runs on the packer region clock; the packer keeps that
  // clock running while the FIFO holds words or is stopped.
  fex_async_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (4),
    .HELD       (1)
  ) u_fragment_fifo (
    .write_clk    (packer_clk),
    .write_rst_n  (pclk_reset_n),
    .write_enable (fragment_write),
    .write_data   (fragment_word),
    .write_full   (fragment_full),
    .write_active (fragment_active),
    .write_level  (fragment_level),
    .read_clk     (lclk),
    .read_rst_n   (lclk_reset_n),
    .read_enable  (link_read),
    .read_release (link_release),
    .read_data    (link_word),
    .read_empty   (link_empty),
    .read_active  (link_active)
  );

  // CONFIGURATION
  wire         run;
  wire [8:0]   offset;
  wire [6:0]   busy_depth;
  wire [15:0]  threshold;
  wire [191:0] pedestals;
  wire [2:0]   coefficient_tap;
  wire [95:0]  coefficients;
  wire [31:0]  shape_norm;
  wire         status_valid;
  wire [31:0]  status_word;
  wire         status_taken;
  wire         status_lost;
  wire         drop_event;
  wire [8:0]   drop_add;
  wire         fragment_started;
  wire [6:0]   occupancy;

  fex_config_regs u_config (
    .clk              (free_clk),
    .config_clk       (config_clk),
    .rst_n            (pclk_reset_n),
    .request          (request_head),
    .request_empty    (request_empty),
    .request_pop      (request_pop),
    .want_config      (want_config),
    .status_valid     (status_valid),
    .status_word      (status_word),
    .status_taken     (status_taken),
    .status_lost      (status_lost),
    .drop_event       (drop_event),
    .drop_add         (drop_add),
    .fragment_started (fragment_started),
    .occupancy        (occupancy),
    .busy_request     (busy_request),
    .run              (run),
    .offset           (offset),
    .busy_depth       (busy_depth),
    .threshold        (threshold),
    .pedestals        (pedestals),
    .coefficient_tap  (coefficient_tap),
    .coefficients     (coefficients),
    .shape_norm       (shape_norm)
  );

  // WINDOW READ
  wire          window_reserve;
  wire          derandomizer_full;
  wire          pipe_read_enable;
  wire [8:0]    pipe_read_address;
  wire [191:0]  pipe_read_data;
  wire          capture_valid;
  wire [2:0]    capture_index;
  wire [191:0]  capture_data;
  wire [1343:0] staging;
  wire          window_staged;
  wire [23:0]   window_event;
  wire [11:0]   window_bunch;
  wire          window_stale;
  wire          window_dropped;
  wire [15:0]   window_stamp;

  fex_window_reader u_window_reader (
    .clk               (free_clk),
    .window_clk        (window_clk),
    .rst_n             (pclk_reset_n),
    .run               (run),
    .offset            (offset),
    .record            (record),
    .record_empty      (record_empty),
    .record_pop        (record_pop),
    .derandomizer_full (derandomizer_full),
    .window_reserve    (window_reserve),
    .drop_event        (drop_event),
    .drop_add          (drop_add),
    .read_enable       (pipe_read_enable),
    .read_address      (pipe_read_address),
    .read_data         (pipe_read_data),
    .capture_valid     (capture_valid),
    .capture_index     (capture_index),
    .capture_data      (capture_data),
    .staging           (staging),
    .window_staged     (window_staged),
    .window_event      (window_event),
    .window_bunch      (window_bunch),
    .window_stale      (window_stale),
    .window_dropped    (window_dropped),
    .window_stamp      (window_stamp),
    .want_window       (want_window_reader)
  );

  // PIPELINE SRAMS
  fex_sram_512x32 u_pipe_ram_0 (
    .scan_en       (scan_en),
    .write_clk     (sclk),
    .write_enable  (pipe_write_enable),
    .write_address (pipe_write_address),
    .write_data    (pipe_write_data[31:0]),
    .read_clk      (window_clk),
    .read_enable   (pipe_read_enable),
    .read_address  (pipe_read_address),
    .read_data     (pipe_read_data[31:0])
  );

  fex_sram_512x32 u_pipe_ram_1 (
    .scan_en       (scan_en),
    .write_clk     (sclk),
    .write_enable  (pipe_write_enable),
    .write_address (pipe_write_address),
    .write_data    (pipe_write_data[63:32]),
    .read_clk      (window_clk),
    .read_enable   (pipe_read_enable),
    .read_address  (pipe_read_address),
    .read_data     (pipe_read_data[63:32])
  );

  fex_sram_512x32 u_pipe_ram_2 (
    .scan_en       (scan_en),
    .write_clk     (sclk),
    .write_enable  (pipe_write_enable),
    .write_address (pipe_write_address),
    .write_data    (pipe_write_data[95:64]),
    .read_clk      (window_clk),
    .read_enable   (pipe_read_enable),
    .read_address  (pipe_read_address),
    .read_data     (pipe_read_data[95:64])
  );

  fex_sram_512x32 u_pipe_ram_3 (
    .scan_en       (scan_en),
    .write_clk     (sclk),
    .write_enable  (pipe_write_enable),
    .write_address (pipe_write_address),
    .write_data    (pipe_write_data[127:96]),
    .read_clk      (window_clk),
    .read_enable   (pipe_read_enable),
    .read_address  (pipe_read_address),
    .read_data     (pipe_read_data[127:96])
  );

  fex_sram_512x32 u_pipe_ram_4 (
    .scan_en       (scan_en),
    .write_clk     (sclk),
    .write_enable  (pipe_write_enable),
    .write_address (pipe_write_address),
    .write_data    (pipe_write_data[159:128]),
    .read_clk      (window_clk),
    .read_enable   (pipe_read_enable),
    .read_address  (pipe_read_address),
    .read_data     (pipe_read_data[159:128])
  );

  fex_sram_512x32 u_pipe_ram_5 (
    .scan_en       (scan_en),
    .write_clk     (sclk),
    .write_enable  (pipe_write_enable),
    .write_address (pipe_write_address),
    .write_data    (pipe_write_data[191:160]),
    .read_clk      (window_clk),
    .read_enable   (pipe_read_enable),
    .read_address  (pipe_read_address),
    .read_data     (pipe_read_data[191:160])
  );

  // GAIN SELECT
  wire         derand_write_enable;
  wire [8:0]   derand_write_address;
  wire [127:0] derand_write_data;
  wire [8:0]   write_base;
  wire         window_written;

  fex_gain_select u_gain_select (
    .clk            (window_clk),
    .rst_n          (pclk_reset_n),
    .capture_valid  (capture_valid),
    .capture_index  (capture_index),
    .capture_data   (capture_data),
    .staging        (staging),
    .window_event   (window_event),
    .window_bunch   (window_bunch),
    .window_stale   (window_stale),
    .window_dropped (window_dropped),
    .window_stamp   (window_stamp),
    .write_base     (write_base),
    .write_enable   (derand_write_enable),
    .write_address  (derand_write_address),
    .write_data     (derand_write_data),
    .window_written (window_written),
    .want_window    (want_window_gain)
  );

  // DERANDOMIZER
  wire               derand_read_enable;
  wire [8:0]         derand_read_address;
  wire [127:0]       derand_read_data;
  wire               row_valid;
  wire [2:0]         row_index;
  wire               window_start;
  wire [ENGINES-1:0] rows_ready;
  wire               packer_room;
  wire               rows_coming;

  fex_derandomizer #(
    .ENGINES (ENGINES)
  ) u_derandomizer (
    .clk            (free_clk),
    .rst_n          (pclk_reset_n),
    .run            (run),
    .busy_depth     (busy_depth),
    .window_reserve (window_reserve),
    .window_staged  (window_staged),
    .window_written (window_written),
    .full           (derandomizer_full),
    .occupancy      (occupancy),
    .busy_request   (busy_request),
    .write_base     (write_base),
    .read_enable    (derand_read_enable),
    .read_address   (derand_read_address),
    .row_valid      (row_valid),
    .row_index      (row_index),
    .window_start   (window_start),
    .rows_ready     (rows_ready),
    .packer_room    (packer_room),
    .rows_coming    (rows_coming),
    .want_engine    (want_engine)
  );

  fex_sram_512x32 u_derand_ram_0 (
    .scan_en       (scan_en),
    .write_clk     (window_clk),
    .write_enable  (derand_write_enable),
    .write_address (derand_write_address),
    .write_data    (derand_write_data[31:0]),
    .read_clk      (free_clk),
    .read_enable   (derand_read_enable),
    .read_address  (derand_read_address),
    .read_data     (derand_read_data[31:0])
  );

  fex_sram_512x32 u_derand_ram_1 (
    .scan_en       (scan_en),
    .write_clk     (window_clk),
    .write_enable  (derand_write_enable),
    .write_address (derand_write_address),
    .write_data    (derand_write_data[63:32]),
    .read_clk      (free_clk),
    .read_enable   (derand_read_enable),
    .read_address  (derand_read_address),
    .read_data     (derand_read_data[63:32])
  );

  fex_sram_512x32 u_derand_ram_2 (
    .scan_en       (scan_en),
    .write_clk     (window_clk),
    .write_enable  (derand_write_enable),
    .write_address (derand_write_address),
    .write_data    (derand_write_data[95:64]),
    .read_clk      (free_clk),
    .read_enable   (derand_read_enable),
    .read_address  (derand_read_address),
    .read_data     (derand_read_data[95:64])
  );

  fex_sram_512x32 u_derand_ram_3 (
    .scan_en       (scan_en),
    .write_clk     (window_clk),
    .write_enable  (derand_write_enable),
    .write_address (derand_write_address),
    .write_data    (derand_write_data[127:96]),
    .read_clk      (free_clk),
    .read_enable   (derand_read_enable),
    .read_address  (derand_read_address),
    .read_data     (derand_read_data[127:96])
  );

  // FIT ENGINES
  wire [ENGINES-1:0]    result_valid;
  wire [3*ENGINES-1:0]  result_channel;
  wire [ENGINES-1:0]    result_gain;
  wire [16*ENGINES-1:0] result_energy;
  wire [12*ENGINES-1:0] result_time;
  wire [12*ENGINES-1:0] result_quality;

  // Engines 0 and 1 are instantiated by name so that the layout scripts find
  // them; a generate loop would put them under a generate scope.
  fex_fit_engine #(
    .INDEX   (0),
    .ENGINES (ENGINES)
  ) u_engine_0 (
    .clk            (engine_clk[0]),
    .rst_n          (pclk_reset_n),
    .row_valid      (row_valid),
    .row_index      (row_index),
    .row_samples    (derand_read_data[95:0]),
    .row_gains      (derand_read_data[103:96]),
    .window_start   (window_start),
    .rows_ready     (rows_ready[0]),
    .pedestals      (pedestals),
    .coefficient_tap (coefficient_tap),
    .coefficients   (coefficients),
    .shape_norm     (shape_norm),
    .result_valid   (result_valid[0]),
    .result_channel (result_channel[2:0]),
    .result_gain    (result_gain[0]),
    .result_energy  (result_energy[15:0]),
    .result_time    (result_time[11:0]),
    .result_quality (result_quality[11:0])
  );

  fex_fit_engine #(
    .INDEX   (1),
    .ENGINES (ENGINES)
  ) u_engine_1 (
    .clk            (engine_clk[1]),
    .rst_n          (pclk_reset_n),
    .row_valid      (row_valid),
    .row_index      (row_index),
    .row_samples    (derand_read_data[95:0]),
    .row_gains      (derand_read_data[103:96]),
    .window_start   (window_start),
    .rows_ready     (rows_ready[1]),
    .pedestals      (pedestals),
    .coefficient_tap (),
    .coefficients   (coefficients),
    .shape_norm     (shape_norm),
    .result_valid   (result_valid[1]),
    .result_channel (result_channel[5:3]),
    .result_gain    (result_gain[1]),
    .result_energy  (result_energy[31:16]),
    .result_time    (result_time[23:12]),
    .result_quality (result_quality[23:12])
  );

  generate
    if (ENGINES == 3) begin : g_engine_2
      fex_fit_engine #(
        .INDEX   (2),
        .ENGINES (ENGINES)
      ) u_engine_2 (
        .clk            (engine_clk[2]),
        .rst_n          (pclk_reset_n),
        .row_valid      (row_valid),
        .row_index      (row_index),
        .row_samples    (derand_read_data[95:0]),
        .row_gains      (derand_read_data[103:96]),
        .window_start   (window_start),
        .rows_ready     (rows_ready[2]),
        .pedestals      (pedestals),
        .coefficient_tap (),
        .coefficients   (coefficients),
        .shape_norm     (shape_norm),
        .result_valid   (result_valid[2]),
        .result_channel (result_channel[8:6]),
        .result_gain    (result_gain[2]),
        .result_energy  (result_energy[47:32]),
        .result_time    (result_time[35:24]),
        .result_quality (result_quality[35:24])
      );
    end
  endgenerate

  // PACKER
  fex_packer #(
    .ENGINES (ENGINES)
  ) u_packer (
    .clk              (packer_clk),
    .rst_n            (pclk_reset_n),
    .threshold        (threshold),
    .row_valid        (row_valid),
    .row_index        (row_index),
    .row_tag          (derand_read_data[127:104]),
    .window_start     (window_start),
    .rows_coming      (rows_coming),
    .room             (packer_room),
    .result_valid     (result_valid),
    .result_channel   (result_channel),
    .result_gain      (result_gain),
    .result_energy    (result_energy),
    .result_time      (result_time),
    .result_quality   (result_quality),
    .status_valid     (status_valid),
    .status_word      (status_word),
    .status_taken     (status_taken),
    .status_lost      (status_lost),
    .fragment_started (fragment_started),
    .fifo_write       (fragment_write),
    .fifo_data        (fragment_word),
    .fifo_full        (fragment_full),
    .fifo_active      (fragment_active),
    .fifo_level       (fragment_level),
    .want_packer      (want_packer)
  );

  // LCLK SIDE
  fex_link_out u_link_out (
    .clk          (lclk),
    .rst_n        (lclk_reset_n),
    .fifo_data    (link_word),
    .fifo_empty   (link_empty),
    .fifo_active  (link_active),
    .fifo_read    (link_read),
    .fifo_release (link_release),
    .frg_data     (frg_data),
    .frg_valid    (frg_valid),
    .frg_ready    (frg_ready)
  );

endmodule
