module qdc_snapshot_writer
  import qdc_pkg::*;
#(
  parameter int D = BUFFER_DEPTH
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  start,
  input  logic                                  abort,
  input  logic [9:0]                            beats_north,
  input  logic [9:0]                            beats_south,
  input  logic                                  late,
  input  logic [LANES-1:0][D-1:0]               channel_head,
  input  logic [LANES-1:0][COUNT_WIDTH-1:0]     channel_frozen,
  input  logic [LANES-1:0][71:0]                channel_entry,
  output logic                                  busy,
  output logic [LANES-1:0][D-1:0]               read_select,
  input  logic                                  n_snap_valid,
  input  logic [63:0]                           n_snap_data,
  output logic                                  n_snap_ready,
  input  logic                                  s_snap_valid,
  input  logic [63:0]                           s_snap_data,
  output logic                                  s_snap_ready,
  output logic                                  sram_we,
  output logic [10:0]                           sram_addr,
  output logic [38:0]                           sram_wdata,
  output logic                                  snap_done,
  output logic [10:0]                           snap_words,
  output logic [31:0]                           snap_misr
);

  typedef enum logic [2:0] {
    PHASE_HEADER,
    PHASE_ENTRY,
    PHASE_STREAM,
    PHASE_TRAILER,
    PHASE_SIGNATURE,
    PHASE_END
  } phase_t;

  logic                   active;
  phase_t                 phase;
  logic [1:0]             word_index;

  logic [LANES-1:0]       fetch_lane;
  logic [LANES-1:0]       next_lane;
  logic [71:0]            lane_entry;
  logic [COUNT_WIDTH-1:0] lane_frozen;
  logic [COUNT_WIDTH-1:0] fetch_slot;
  logic                   fetch_occupied;
  logic                   fetch_last;
  logic                   load_slot;
  logic [71:0]            slot_entry;
  logic                   slot_occupied;
  logic                   slot_last;
  logic [6:0]             occupied_total;

  logic [9:0]             north_left;
  logic [9:0]             south_left;
  logic                   turn_south;
  logic [63:0]            beat_data;
  logic                   beat_full;
  logic                   beat_half;
  logic                   accept_north;
  logic                   accept_south;
  logic                   accept;
  logic                   consume;
  logic                   stream_end;
  logic                   north_more;
  logic                   south_more;
  logic                   turn_south_next;
  logic                   beat_full_next;
  logic                   beat_half_next;
  logic                   room_next;

  logic [31:0]            word;
  logic                   word_valid;
  logic                   word_signature;
  logic [31:0]            word_next;
  logic                   word_valid_next;
  logic [31:0]            signature_next;
  logic [38:0]            codeword;
  logic                   sram_signature;

  // the start and abort markers keep the gate open for the edge after them
  assign busy = active | start | abort;

  // entry fetch, one slot every three words
  assign next_lane = {fetch_lane[LANES-2:0], fetch_lane[LANES-1]};

  always_comb begin
    lane_entry = '0;
    lane_frozen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_entry = lane_entry | channel_entry[lane];
      lane_frozen = lane_frozen | ({COUNT_WIDTH{fetch_lane[lane]}} & channel_frozen[lane]);
    end
  end

  assign fetch_occupied = fetch_slot < lane_frozen;
  assign fetch_last = fetch_lane[LANES-1] && fetch_slot == COUNT_WIDTH'(D - 1);
  assign load_slot = active && (phase == PHASE_HEADER || (phase == PHASE_ENTRY && word_index == 2'd2 && !slot_last));

  // only the lane being read gets a select, so the other channels return zero and the lanes
  // merge by an OR. the selects stay from the snapshot command until resume, which is as long
  // as the channels lend their read multiplexers.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n || abort) begin
        read_select[lane] <= '0;
      end else if (start) begin
        read_select[lane] <= lane == 0 ? channel_head[lane] : '0;
      end else if (load_slot && fetch_slot == COUNT_WIDTH'(D - 1)) begin
        read_select[lane] <= next_lane[lane] ? channel_head[lane] : '0;
      end else if (load_slot) begin
        read_select[lane] <= {read_select[lane][D-2:0], read_select[lane][D-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_lane <= LANES'(1);
      fetch_slot <= '0;
    end else if (load_slot) begin
      if (fetch_slot == COUNT_WIDTH'(D - 1)) begin
        fetch_lane <= next_lane;
        fetch_slot <= '0;
      end else begin
        fetch_slot <= fetch_slot + COUNT_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_slot) begin
      slot_entry <= lane_entry;
      slot_occupied <= fetch_occupied;
      slot_last <= fetch_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      occupied_total <= '0;
    end else if (active && phase == PHASE_ENTRY && word_index == 2'd2) begin
      occupied_total <= occupied_total + 7'(slot_occupied);
    end
  end

  // stream ports, one beat buffer with registered ready
  assign accept_north = n_snap_ready & n_snap_valid;
  assign accept_south = s_snap_ready & s_snap_valid;
  assign accept = accept_north | accept_south;
  assign consume = active && phase == PHASE_STREAM && beat_full;
  assign stream_end = consume && beat_half && !accept && north_left == '0 && south_left == '0;

  assign north_more = north_left > 10'd1 || (north_left == 10'd1 && !accept_north);
  assign south_more = south_left > 10'd1 || (south_left == 10'd1 && !accept_south);

  always_comb begin
    turn_south_next = turn_south;
    if (accept_north) begin
      turn_south_next = south_more;
    end else if (accept_south) begin
      turn_south_next = !north_more;
    end
  end

  assign beat_full_next = accept || (beat_full && !(consume && beat_half));
  assign beat_half_next = !accept && (consume ? !beat_half : beat_half);
  assign room_next = !beat_full_next || beat_half_next;

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= n_snap_ready ? n_snap_data : s_snap_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      north_left <= '0;
      south_left <= '0;
      turn_south <= 1'b0;
      beat_full <= 1'b0;
      beat_half <= 1'b0;
      n_snap_ready <= 1'b0;
      s_snap_ready <= 1'b0;
    end else if (start) begin
      north_left <= beats_north;
      south_left <= beats_south;
      turn_south <= beats_north == '0;
      beat_full <= 1'b0;
      beat_half <= 1'b0;
      n_snap_ready <= 1'b0;
      s_snap_ready <= 1'b0;
    end else begin
      north_left <= north_left - 10'(accept_north);
      south_left <= south_left - 10'(accept_south);
      turn_south <= turn_south_next;
      beat_full <= beat_full_next;
      beat_half <= beat_half_next;
      n_snap_ready <= !turn_south_next && north_more && room_next;
      s_snap_ready <= turn_south_next && south_more && room_next;
    end
  end

  // word sequence
  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      active <= 1'b0;
      phase <= PHASE_END;
      word_index <= '0;
    end else if (start) begin
      active <= 1'b1;
      phase <= PHASE_HEADER;
      word_index <= '0;
    end else if (active) begin
      if (sram_we && sram_signature) begin
        active <= 1'b0;
      end
      case (phase)
        PHASE_HEADER: begin
          phase <= PHASE_ENTRY;
        end
        PHASE_ENTRY: begin
          if (word_index == 2'd2) begin
            word_index <= '0;
            if (slot_last) begin
              phase <= (beats_north == '0 && beats_south == '0) ? PHASE_TRAILER : PHASE_STREAM;
            end
          end else begin
            word_index <= word_index + 2'd1;
          end
        end
        PHASE_STREAM: begin
          if (stream_end) begin
            phase <= PHASE_TRAILER;
          end
        end
        PHASE_TRAILER: begin
          phase <= PHASE_SIGNATURE;
        end
        default: begin
          phase <= PHASE_END;
        end
      endcase
    end
  end

  always_comb begin
    word_next = '0;
    word_valid_next = 1'b0;
    case (phase)
      PHASE_HEADER: begin
        word_next = {SNAPSHOT_TAG, beats_south, beats_north, 4'(D)};
        word_valid_next = 1'b1;
      end
      // unoccupied slots are written as zero words
      PHASE_ENTRY: begin
        word_valid_next = 1'b1;
        case (word_index)
          2'd0: word_next = slot_occupied ? slot_entry[31:0] : '0;
          2'd1: word_next = slot_occupied ? slot_entry[63:32] : '0;
          default: word_next = slot_occupied ? {23'b0, 1'b1, slot_entry[71:64]} : '0;
        endcase
      end
      PHASE_STREAM: begin
        word_next = beat_half ? beat_data[63:32] : beat_data[31:0];
        word_valid_next = beat_full;
      end
      PHASE_TRAILER: begin
        word_next = {4'b0, beats_south, beats_north, occupied_total, late};
        word_valid_next = 1'b1;
      end
      PHASE_SIGNATURE: begin
        word_next = signature_next;
        word_valid_next = 1'b1;
      end
      default: begin
        word_valid_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n || abort || start) begin
      word_valid <= 1'b0;
      word_signature <= 1'b0;
    end else begin
      word_valid <= active && word_valid_next;
      word_signature <= active && phase == PHASE_SIGNATURE;
    end
  end

  always_ff @(posedge clk) begin
    if (active && word_valid_next) begin
      word <= word_next;
    end
  end

  // signature over every word before it
  qdc_misr u_misr (
    .clk(clk),
    .rst_n(reset_n),
    .seed(start),
    .shift(word_valid && !word_signature),
    .word(word),
    .signature(snap_misr),
    .signature_next(signature_next)
  );

  qdc_secded_enc u_encoder (
    .data(word),
    .codeword(codeword)
  );

  // sram write port
  always_ff @(posedge clk) begin
    if (!reset_n || abort || start) begin
      sram_we <= 1'b0;
      sram_signature <= 1'b0;
    end else begin
      sram_we <= word_valid;
      sram_signature <= word_valid && word_signature;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_addr <= '0;
      snap_words <= '0;
    end else if (start) begin
      snap_words <= '0;
    end else if (word_valid) begin
      sram_addr <= snap_words;
      snap_words <= snap_words + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      sram_wdata <= codeword;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || abort || start) begin
      snap_done <= 1'b0;
    end else if (sram_we && sram_signature) begin
      snap_done <= 1'b1;
    end
  end

endmodule
