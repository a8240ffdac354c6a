// Zero suppression, fragment assembly and status records into the fragment FIFO.
module fex_packer #(
  parameter ENGINES = 2
) (
  input  wire                  clk,               // packer region
  input  wire                  rst_n,
  input  wire                  scan_en,
  input  wire [15:0]           threshold,
  input  wire                  coefficient_write,
  input  wire                  row_valid,
  input  wire [2:0]            row_index,
  input  wire [23:0]           row_tag,
  input  wire                  window_start,
  input  wire                  rows_coming,
  output wire                  room,              // a window may be started
  input  wire [ENGINES-1:0]    result_valid,
  input  wire [3*ENGINES-1:0]  result_channel,
  input  wire [ENGINES-1:0]    result_gain,
  input  wire [16*ENGINES-1:0] result_energy,
  input  wire [12*ENGINES-1:0] result_time,
  input  wire [12*ENGINES-1:0] result_quality,
  input  wire                  status_valid,
  input  wire [31:0]           status_word,
  output wire                  status_taken,
  output wire                  status_lost,
  output wire                  fragment_started,
  output wire                  fifo_write,
  output reg  [31:0]           fifo_data,
  input  wire                  fifo_full,
  input  wire                  fifo_active,
  input  wire [4:0]            fifo_level,
  output wire                  want_packer
);

  localparam [2:0] BOUNDARY = 3'd0;
  localparam [2:0] HEADER1  = 3'd1;
  localparam [2:0] ENERGY   = 3'd2;
  localparam [2:0] TIME     = 3'd3;
  localparam [2:0] TRAILER  = 3'd4;

  // NEXT WINDOW TAGS
  reg [23:0] next_event;
  reg [11:0] next_bunch;
  reg        next_stale;
  reg        next_dropped;
  reg [15:0] next_stamp;

  wire event_load = row_valid && row_index == 3'd0;
  wire bunch_load = row_valid && row_index == 3'd1;
  wire stamp_load = row_valid && row_index == 3'd2;
  wire event_clk;
  wire bunch_clk;
  wire stamp_clk;

  fex_clock_gate u_gate_next_event (
    .clk       (clk),
    .enable    (event_load),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  fex_clock_gate u_gate_next_bunch (
    .clk       (clk),
    .enable    (bunch_load),
    .scan_en   (scan_en),
    .gated_clk (bunch_clk)
  );

  fex_clock_gate u_gate_next_stamp (
    .clk       (clk),
    .enable    (stamp_load),
    .scan_en   (scan_en),
    .gated_clk (stamp_clk)
  );

  always @(posedge event_clk) begin
    if (event_load) begin
      next_event <= row_tag;
    end
  end

  always @(posedge bunch_clk) begin
    if (bunch_load) begin
      next_bunch   <= row_tag[23:12];
      next_stale   <= row_tag[1];
      next_dropped <= row_tag[0];
    end
  end

  always @(posedge stamp_clk) begin
    if (stamp_load) begin
      next_stamp <= row_tag[15:0];
    end
  end

  // WINDOW SLOTS
  // Two slots: one window is emitted while the next one's results arrive.
  reg [1:0]  slot_valid;
  reg        commit_slot;
  reg        result_slot;
  reg        emit_slot;
  reg [23:0] slot0_event;
  reg [23:0] slot1_event;
  reg [11:0] slot0_bunch;
  reg [11:0] slot1_bunch;
  reg        slot0_stale;
  reg        slot1_stale;
  reg        slot0_dropped;
  reg        slot1_dropped;
  reg [15:0] slot0_stamp;
  reg [15:0] slot1_stamp;
  reg [15:0] received;                                // bit 8 x slot + channel

  assign room = !slot_valid[commit_slot];

  wire [1:0] slot_stale   = {slot1_stale, slot0_stale};
  wire [1:0] slot_dropped = {slot1_dropped, slot0_dropped};

  wire slot0_load = window_start && !commit_slot;
  wire slot1_load = window_start && commit_slot;
  wire slot0_clk;
  wire slot1_clk;

  fex_clock_gate u_gate_slot_0 (
    .clk       (clk),
    .enable    (slot0_load),
    .scan_en   (scan_en),
    .gated_clk (slot0_clk)
  );

  fex_clock_gate u_gate_slot_1 (
    .clk       (clk),
    .enable    (slot1_load),
    .scan_en   (scan_en),
    .gated_clk (slot1_clk)
  );

  always @(posedge slot0_clk) begin
    if (slot0_load) begin
      slot0_event   <= next_event;
      slot0_bunch   <= next_bunch;
      slot0_stale   <= next_stale;
      slot0_dropped <= next_dropped;
      slot0_stamp   <= next_stamp;
    end
  end

  always @(posedge slot1_clk) begin
    if (slot1_load) begin
      slot1_event   <= next_event;
      slot1_bunch   <= next_bunch;
      slot1_stale   <= next_stale;
      slot1_dropped <= next_dropped;
      slot1_stamp   <= next_stamp;
    end
  end

  // RESULT STORE
  // Entry {slot, channel} loads from the engine whose result addresses it. Should two engines
  // address one entry, the higher engine wins, as the last assignment did in a single loop.
  wire [255:0] store_energy;
  wire [15:0]  store_gain;
  wire [191:0] store_time;
  wire [191:0] store_quality;
  wire [15:0]  store_pass;
  wire [15:0]  entry_load;
  wire [15:0]  entry_clk;

  fex_clock_gate u_gate_entry_0 (
    .clk       (clk),
    .enable    (entry_load[0]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[0])
  );

  fex_clock_gate u_gate_entry_1 (
    .clk       (clk),
    .enable    (entry_load[1]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[1])
  );

  fex_clock_gate u_gate_entry_2 (
    .clk       (clk),
    .enable    (entry_load[2]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[2])
  );

  fex_clock_gate u_gate_entry_3 (
    .clk       (clk),
    .enable    (entry_load[3]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[3])
  );

  fex_clock_gate u_gate_entry_4 (
    .clk       (clk),
    .enable    (entry_load[4]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[4])
  );

  fex_clock_gate u_gate_entry_5 (
    .clk       (clk),
    .enable    (entry_load[5]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[5])
  );

  fex_clock_gate u_gate_entry_6 (
    .clk       (clk),
    .enable    (entry_load[6]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[6])
  );

  fex_clock_gate u_gate_entry_7 (
    .clk       (clk),
    .enable    (entry_load[7]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[7])
  );

  fex_clock_gate u_gate_entry_8 (
    .clk       (clk),
    .enable    (entry_load[8]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[8])
  );

  fex_clock_gate u_gate_entry_9 (
    .clk       (clk),
    .enable    (entry_load[9]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[9])
  );

  fex_clock_gate u_gate_entry_10 (
    .clk       (clk),
    .enable    (entry_load[10]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[10])
  );

  fex_clock_gate u_gate_entry_11 (
    .clk       (clk),
    .enable    (entry_load[11]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[11])
  );

  fex_clock_gate u_gate_entry_12 (
    .clk       (clk),
    .enable    (entry_load[12]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[12])
  );

  fex_clock_gate u_gate_entry_13 (
    .clk       (clk),
    .enable    (entry_load[13]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[13])
  );

  fex_clock_gate u_gate_entry_14 (
    .clk       (clk),
    .enable    (entry_load[14]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[14])
  );

  fex_clock_gate u_gate_entry_15 (
    .clk       (clk),
    .enable    (entry_load[15]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[15])
  );

  genvar entry;

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      localparam [3:0] INDEX = entry;

      reg [15:0]  result_energy_in;
      reg         result_gain_in;
      reg [11:0]  result_time_in;
      reg [11:0]  result_quality_in;
      reg         hit;
      reg [15:0]  energy;
      reg         gain;
      reg [11:0]  time_value;
      reg [11:0]  quality;
      reg         pass;
      integer     e;

      always @(*) begin
        hit               = 1'b0;
        result_energy_in  = result_energy[15:0];
        result_gain_in    = result_gain[0];
        result_time_in    = result_time[11:0];
        result_quality_in = result_quality[11:0];
        for (e = 0; e < ENGINES; e = e + 1) begin
          if (result_valid[e] && {result_slot, result_channel[3*e +: 3]} == INDEX) begin
            hit               = 1'b1;
            result_energy_in  = result_energy[16*e +: 16];
            result_gain_in    = result_gain[e];
            result_time_in    = result_time[12*e +: 12];
            result_quality_in = result_quality[12*e +: 12];
          end
        end
      end

      assign entry_load[entry] = hit;

      always @(posedge entry_clk[entry]) begin
        if (entry_load[entry]) begin
          energy     <= result_energy_in;
          gain       <= result_gain_in;
          time_value <= result_time_in;
          quality    <= result_quality_in;
          pass       <= $signed(result_energy_in) > $signed(threshold);
        end
      end

      assign store_energy[16*entry +: 16]  = energy;
      assign store_gain[entry]             = gain;
      assign store_time[12*entry +: 12]    = time_value;
      assign store_quality[12*entry +: 12] = quality;
      assign store_pass[entry]             = pass;
    end
  endgenerate

  // Channel 7 is always the last result of a window, whatever the engine count.
  reg        last_result;
  reg [15:0] result_hits;
  integer engine;

  always @(*) begin
    last_result = 1'b0;
    result_hits = 16'd0;
    for (engine = 0; engine < ENGINES; engine = engine + 1) begin
      if (result_valid[engine]) begin
        result_hits[{result_slot, result_channel[3*engine +: 3]}] = 1'b1;
      end
      if (result_valid[engine] && result_channel[3*engine +: 3] == 3'd7) begin
        last_result = 1'b1;
      end
    end
  end

  // EMISSION STATE
  reg [2:0] state;
  reg [2:0] channel;
  reg       discard;                                  // rest of the fragment is dropped
  reg [7:0] channel_mask;
  reg [3:0] channels_sent;
  reg       reset_flag;
  reg       resumed_flag;
  reg       active_seen;
  reg [1:0] settle;

  wire [3:0] emit_index = {emit_slot, channel};
  wire       emit_received = received[emit_index];
  wire       emit_pass     = store_pass[emit_index];

  // The FIFO write side shares this clock, so after a gap its stop synchronizer
  // needs two edges before write_active can be trusted again.
  wire settled   = settle == 2'd2;
  wire can_write = fifo_active && !fifo_full && settled;
  wire stop_seen = active_seen && !fifo_active;

  reg word_ready;

  always @(*) begin
    case (state)
      BOUNDARY: word_ready = status_valid || slot_valid[emit_slot];
      ENERGY:   word_ready = emit_received && emit_pass;
      default:  word_ready = 1'b1;
    endcase
  end

  wire step         = word_ready && (discard || can_write);
  wire next_channel = (state == ENERGY && emit_received && !emit_pass) || (state == TIME && step);

  assign fifo_write       = word_ready && can_write && !discard;
  assign status_taken     = fifo_write && state == BOUNDARY && status_valid;
  assign fragment_started = fifo_write && state == BOUNDARY && !status_valid;
  assign status_lost      = stop_seen && settled && fifo_level != 5'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= BOUNDARY;
      channel       <= 3'd0;
      discard       <= 1'b0;
      channel_mask  <= 8'd0;
      channels_sent <= 4'd0;
      emit_slot     <= 1'b0;
    end else begin
      case (state)
        BOUNDARY: begin
          if (fragment_started) begin
            state <= HEADER1;
          end
        end
        HEADER1: begin
          if (step) begin
            state   <= ENERGY;
            channel <= 3'd0;
          end
        end
        ENERGY: begin
          if (step) begin
            state         <= TIME;
            channel_mask  <= channel_mask | (8'd1 << channel);
            channels_sent <= channels_sent + 4'd1;
          end
        end
        TRAILER: begin
          if (step) begin
            state         <= BOUNDARY;
            discard       <= 1'b0;
            channel_mask  <= 8'd0;
            channels_sent <= 4'd0;
            emit_slot     <= !emit_slot;
          end
        end
        default: begin
        end
      endcase

      if (next_channel) begin
        if (channel == 3'd7) begin
          state <= TRAILER;
        end else begin
          state   <= ENERGY;
          channel <= channel + 3'd1;
        end
      end

      if (stop_seen && state != BOUNDARY) begin
        discard <= 1'b1;
      end
    end
  end

  // SLOT BOOKKEEPING
  wire        slot_done  = state == TRAILER && step;
  wire [15:0] slot_clear = slot_done ? (16'h00ff << (8 * emit_slot)) : 16'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid  <= 2'b00;
      commit_slot <= 1'b0;
      result_slot <= 1'b0;
      received    <= 16'd0;
    end else begin
      if (window_start) begin
        slot_valid[commit_slot] <= 1'b1;
        commit_slot             <= !commit_slot;
      end
      if (slot_done) begin
        slot_valid[emit_slot] <= 1'b0;
      end
      received <= (received & ~slot_clear) | result_hits;
      if (last_result) begin
        result_slot <= !result_slot;
      end
    end
  end

  // COEFFICIENT WRITE FLAGS
  // A slot's interval runs from its window_start, when the engines read tap 0, to the cycle of
  // its last result, when the threshold is read for channel 7. A write applied in that last
  // cycle reaches no read of the window, so it is not counted.
  reg  [1:0] slot_open;
  reg  [1:0] slot_written;                            // a coefficient write in the interval
  wire [1:0] slot_starts = window_start ? (commit_slot ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] slot_closes = last_result ? (result_slot ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] slot_counting = slot_starts | (slot_open & ~slot_closes);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open    <= 2'b00;
      slot_written <= 2'b00;
    end else begin
      slot_open    <= slot_counting;
      slot_written <= (slot_written & ~slot_starts) | (slot_counting & {2{coefficient_write}});
    end
  end

  // HEADER FLAGS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_flag   <= 1'b1;
      resumed_flag <= 1'b0;
      active_seen  <= 1'b0;
    end else begin
      active_seen <= fifo_active;
      if (fragment_started) begin
        reset_flag   <= 1'b0;
        resumed_flag <= 1'b0;
      end
      if (stop_seen) begin
        resumed_flag <= 1'b1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (!want_packer) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  // WORD MUX
  wire [23:0] emit_event   = emit_slot ? slot1_event : slot0_event;
  wire [11:0] emit_bunch   = emit_slot ? slot1_bunch : slot0_bunch;
  wire [15:0] emit_stamp   = emit_slot ? slot1_stamp : slot0_stamp;
  wire [3:0]  header_flags = {slot_stale[emit_slot], slot_dropped[emit_slot], reset_flag, resumed_flag};

  wire [7:0]  word_count   = {3'd0, channels_sent, 1'b0} + 8'd3;

  always @(*) begin
    case (state)
      BOUNDARY: fifo_data = status_valid ? status_word : {4'hA, header_flags, emit_event};
      HEADER1:  fifo_data = {4'hB, emit_bunch, emit_stamp};
      ENERGY:   fifo_data = {4'h4, channel, store_gain[emit_index], 8'd0, store_energy[16*emit_index +: 16]};
      TIME:     fifo_data = {4'h5, channel, 1'b0, store_time[12*emit_index +: 12], store_quality[12*emit_index +: 12]};
      default:  fifo_data = {4'hE, 3'd0, slot_written[emit_slot], channel_mask, 8'd0, word_count};
    endcase
  end

  // REGION REQUEST
  assign want_packer = rows_coming || slot_valid != 2'b00 || status_valid || state != BOUNDARY ||
                       fifo_level != 5'd0 || !fifo_active;

endmodule
