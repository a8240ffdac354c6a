// Zero suppression, fragment assembly and status records into the fragment FIFO.
module fex_packer #(
  parameter ENGINES = 2
) (
  input  wire                  clk,               // packer region
  input  wire                  rst_n,
  input  wire [15:0]           threshold,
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

  always @(posedge clk) begin
    if (row_valid && row_index == 3'd0) begin
      next_event <= row_tag;
    end
    if (row_valid && row_index == 3'd1) begin
      next_bunch   <= row_tag[23:12];
      next_stale   <= row_tag[1];
      next_dropped <= row_tag[0];
    end
    if (row_valid && row_index == 3'd2) begin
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
  reg [1:0]  slot_stale;
  reg [1:0]  slot_dropped;
  reg [15:0] slot0_stamp;
  reg [15:0] slot1_stamp;
  reg [15:0] received;                                // bit 8 x slot + channel

  assign room = !slot_valid[commit_slot];

  always @(posedge clk) begin
    if (window_start && !commit_slot) begin
      slot0_event     <= next_event;
      slot0_bunch     <= next_bunch;
      slot_stale[0]   <= next_stale;
      slot_dropped[0] <= next_dropped;
      slot0_stamp     <= next_stamp;
    end
    if (window_start && commit_slot) begin
      slot1_event     <= next_event;
      slot1_bunch     <= next_bunch;
      slot_stale[1]   <= next_stale;
      slot_dropped[1] <= next_dropped;
      slot1_stamp     <= next_stamp;
    end
  end

  // RESULT STORE
  reg [255:0] store_energy;
  reg [15:0]  store_gain;
  reg [191:0] store_time;
  reg [191:0] store_quality;
  reg [15:0]  store_pass;
  integer e;
  integer i;

  always @(posedge clk) begin
    for (i = 0; i < 16; i = i + 1) begin
      for (e = 0; e < ENGINES; e = e + 1) begin
        if (result_valid[e] && {result_slot, result_channel[3*e +: 3]} == i[3:0]) begin
          store_energy[16*i +: 16]  <= result_energy[16*e +: 16];
          store_gain[i]             <= result_gain[e];
          store_time[12*i +: 12]    <= result_time[12*e +: 12];
          store_quality[12*i +: 12] <= result_quality[12*e +: 12];
          store_pass[i]             <= $signed(result_energy[16*e +: 16]) > $signed(threshold);
        end
      end
    end
  end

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
      default:  fifo_data = {4'hE, 4'd0, channel_mask, 8'd0, word_count};
    endcase
  end

  // REGION REQUEST
  assign want_packer = rows_coming || slot_valid != 2'b00 || status_valid || state != BOUNDARY ||
                       fifo_level != 5'd0 || !fifo_active;

endmodule
