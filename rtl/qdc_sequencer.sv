module qdc_sequencer
  import qdc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 command_valid,
  input  logic [2:0]           command_code,
  input  logic                 command_parity,
  input  logic [9:0]           command_beats_north,
  input  logic [9:0]           command_beats_south,
  input  logic [10:0]          command_beat_sum,
  input  logic [23:0]          command_timeout,
  input  logic [2:0]           command_column,
  output logic                 command_done,
  input  logic                 status_clear,
  input  logic [4:0]           status_clear_mask,
  input  logic                 register_read,
  output logic [31:0]          register_word,

  output logic                 tile_command_early,
  output logic                 tile_command_valid,
  output logic [1:0]           tile_command_code,
  output logic [9:0]           tile_beats_north,
  output logic [9:0]           tile_beats_south,
  input  logic [1:0]           done_group,
  input  logic [1:0]           late_group,
  input  logic [1:0]           tokens_due_group,
  input  logic                 region_drained,
  input  logic                 terminated,
  output logic                 epoch_parity,
  output logic                 epoch_open,

  output logic                 owner_tile,
  output logic                 owner_bist,
  output logic [COLUMNS-1:0]   owner_readout,
  output logic                 bist_start,
  input  logic                 bist_done,
  input  logic                 bist_failed,
  output logic                 readout_start,
  output logic [10:0]          readout_words,
  input  logic                 readout_done,
  input  logic                 ecc_corrected,
  input  logic                 ecc_uncorrectable
);

  localparam logic [11:0] FIXED_WORDS = 12'(24 * BUFFER_DEPTH + 3);
  // 24*D + 2*(north + south) + 3 <= limit, solved for the beat sum
  localparam logic [10:0] BEAT_LIMIT = 11'((SNAPSHOT_WORD_LIMIT - 24 * BUFFER_DEPTH - 3) / 2);
  // tile flags answer a broadcast this late, through the command path, tile register and flag pipeline
  localparam logic [3:0] SETTLE_CYCLES = 4'd12;
  localparam logic [3:0] RESUME_CYCLES = 4'd7;

  logic              gated_clk;
  logic              active;

  logic [3:0]        state;
  logic              return_saved;
  logic              snapshot_valid;
  logic [3:0]        settle;
  logic [23:0]       timer;
  logic              timer_armed;
  logic              timed_out;

  logic              pending_valid;
  logic              pending_epoch;
  logic              pending_snapshot;
  logic              pending_readout;
  logic              pending_bist;
  logic              pending_resume;
  logic [2:0]        pending_code;
  logic              pending_parity;
  logic [10:0]       pending_sum;
  logic [9:0]        pending_north;
  logic [9:0]        pending_south;
  logic [23:0]       pending_timeout;
  logic [2:0]        pending_column;

  logic [31:0]       status_word;
  logic              done_all;
  logic              readout_finished;
  logic              late_any;
  logic              tokens_due_any;

  logic              illegal_seen;
  logic              timeout_seen;
  logic              uncorrectable_seen;
  logic              corrected_seen;
  logic              bist_fail_seen;
  logic [2:0]        rejected_code;

  logic              fits;
  logic              idle_or_saved;
  logic              take_epoch;
  logic              take_snapshot;
  logic              take_readout;
  logic              take_bist;
  logic              take_resume;
  logic              take;
  logic              reject;
  logic              flags_settled;
  logic              timer_running;
  logic              drain_complete;
  logic              timer_expired;

  assign active = state != STATE_IDLE
               || command_valid
               || pending_valid
               || command_done
               || status_clear
               || tile_command_early
               || tile_command_valid
               || bist_start
               || readout_start
               || ecc_corrected
               || ecc_uncorrectable
               || done_group != '0
               || late_group != '0
               || tokens_due_group != '0
               || done_all
               || late_any
               || tokens_due_any
               || settle != '0;

  qdc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(!rst_n || active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // tile flags, region register after the group registers in the repeater ports
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      done_all <= 1'b0;
      late_any <= 1'b0;
      tokens_due_any <= 1'b0;
      readout_finished <= 1'b0;
    end else begin
      done_all <= &done_group;
      late_any <= |late_group;
      tokens_due_any <= |tokens_due_group;
      readout_finished <= readout_done;
    end
  end

  // command stage, then the check against the state and the snapshot size
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_epoch <= 1'b0;
      pending_snapshot <= 1'b0;
      pending_readout <= 1'b0;
      pending_bist <= 1'b0;
      pending_resume <= 1'b0;
      tile_command_early <= 1'b0;
      pending_code <= '0;
      pending_parity <= 1'b0;
      pending_sum <= '0;
      pending_north <= '0;
      pending_south <= '0;
      pending_timeout <= '0;
      pending_column <= '0;
    end else begin
      pending_valid <= command_valid;
      pending_epoch <= command_valid && command_code == CMD_EPOCH;
      pending_snapshot <= command_valid && command_code == CMD_SNAPSHOT;
      pending_readout <= command_valid && command_code == CMD_READOUT;
      pending_bist <= command_valid && command_code == CMD_BIST;
      pending_resume <= command_valid && command_code == CMD_RESUME;
      // opens the repeaters' gates a cycle before a broadcast, also for a command then rejected
      tile_command_early <= command_valid
                         && (command_code == CMD_EPOCH || command_code == CMD_SNAPSHOT || command_code == CMD_RESUME);
      // The fields are copied in every cycle. The register port holds them from before the command
      // until after its acknowledge, so they are right in the cycle after command_valid.
      pending_code <= command_code;
      pending_parity <= command_parity;
      pending_sum <= command_beat_sum;
      pending_north <= command_beats_north;
      pending_south <= command_beats_south;
      pending_timeout <= command_timeout;
      pending_column <= command_column;
    end
  end

  assign fits = pending_sum <= BEAT_LIMIT;

  // the beat counts go to the tiles from the pending copies, which hold them while the command is
  // broadcast
  assign tile_beats_north = pending_north;
  assign tile_beats_south = pending_south;

  assign idle_or_saved = state == STATE_IDLE || state == STATE_SAVED;

  // legal commands per state
  assign take_epoch = pending_epoch && state == STATE_IDLE;
  assign take_snapshot = pending_snapshot && state == STATE_FROZEN && fits;
  assign take_readout = pending_readout && idle_or_saved && snapshot_valid;
  assign take_bist = pending_bist && idle_or_saved;
  assign take_resume = pending_resume
                    && (state == STATE_DRAIN || state == STATE_FROZEN || state == STATE_SAVED);
  assign take = take_epoch || take_snapshot || take_readout || take_bist || take_resume;
  assign reject = pending_valid && !take;

  // drain end and timeout, a drain wins over a timeout in the same cycle
  assign flags_settled = settle == '0;
  assign timer_running = state == STATE_DRAIN && timer_armed;
  assign drain_complete = state == STATE_DRAIN && region_drained && flags_settled && !timed_out;
  assign timer_expired = timer_running && timer == 24'd1 && !drain_complete && !take_resume;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (take_epoch) begin
      timer <= pending_timeout;
    end else if (timer_running) begin
      timer <= timer - 24'd1;
    end
  end

  // state machine
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      return_saved <= 1'b0;
      snapshot_valid <= 1'b0;
      settle <= '0;
      timer_armed <= 1'b0;
      timed_out <= 1'b0;
      epoch_parity <= 1'b0;
      epoch_open <= 1'b0;
      command_done <= 1'b0;
    end else begin
      command_done <= pending_valid;

      if (settle != '0) begin
        settle <= settle - 4'd1;
      end

      if (take_epoch) begin
        timer_armed <= pending_timeout != '0;
        timed_out <= 1'b0;
        epoch_parity <= pending_parity;
        epoch_open <= 1'b1;
        settle <= SETTLE_CYCLES;
        state <= STATE_DRAIN;
      end else if (take_snapshot) begin
        snapshot_valid <= 1'b0;
        settle <= SETTLE_CYCLES;
        state <= STATE_SNAPSHOT;
      end else if (take_readout) begin
        return_saved <= state == STATE_SAVED;
        state <= STATE_READOUT;
      end else if (take_bist) begin
        return_saved <= state == STATE_SAVED;
        snapshot_valid <= 1'b0;
        state <= STATE_BIST;
      end else if (take_resume) begin
        timer_armed <= 1'b0;
        epoch_open <= 1'b0;
        settle <= RESUME_CYCLES;
        state <= STATE_RESUME;
      end else begin
        case (state)
          STATE_DRAIN: begin
            if (drain_complete) begin
              timer_armed <= 1'b0;
              state <= STATE_FROZEN;
            end
            if (timer_expired) begin
              timer_armed <= 1'b0;
              timed_out <= 1'b1;
            end
          end
          STATE_SNAPSHOT: begin
            if (done_all && flags_settled) begin
              snapshot_valid <= 1'b1;
              state <= STATE_SAVED;
            end
          end
          STATE_READOUT: begin
            if (readout_finished) begin
              state <= return_saved ? STATE_SAVED : STATE_IDLE;
            end
          end
          STATE_BIST: begin
            if (bist_done) begin
              state <= return_saved ? STATE_SAVED : STATE_IDLE;
            end
          end
          // The tiles' tokens-due flag reaches this register 3 cycles after the channels, so in
          // the last of the fixed cycles it already shows the channels in the cycle after the
          // resume marker, when every resume token is due.
          STATE_RESUME: begin
            if (flags_settled && !tokens_due_any) begin
              state <= STATE_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Broadcasts and owners, apart from the state register. The take signals are exclusive, and no
  // command is taken in the states that release an owner, so no priority is needed.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tile_command_valid <= 1'b0;
      tile_command_code <= '0;
      bist_start <= 1'b0;
      readout_start <= 1'b0;
      readout_words <= '0;
      owner_tile <= 1'b0;
      owner_bist <= 1'b0;
      owner_readout <= '0;
    end else begin
      tile_command_valid <= take_epoch || take_snapshot || take_resume;
      tile_command_code <= take_epoch ? TILE_BARRIER : (take_snapshot ? TILE_SNAPSHOT : TILE_RESUME);
      bist_start <= take_bist;
      readout_start <= take_readout;
      if (take_snapshot) begin
        readout_words <= 11'(FIXED_WORDS + {pending_sum, 1'b0});
      end

      if (take_snapshot) begin
        owner_tile <= 1'b1;
      end else if (state == STATE_SNAPSHOT && done_all && flags_settled) begin
        owner_tile <= 1'b0;
      end

      if (take_bist) begin
        owner_bist <= 1'b1;
      end else if (state == STATE_BIST && bist_done) begin
        owner_bist <= 1'b0;
      end

      if (take_readout) begin
        owner_readout <= COLUMNS'(1) << pending_column;
      end else if (state == STATE_READOUT && readout_finished) begin
        owner_readout <= '0;
      end
    end
  end

  // sticky status, set wins over a clear in the same cycle
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      illegal_seen <= 1'b0;
      timeout_seen <= 1'b0;
      uncorrectable_seen <= 1'b0;
      corrected_seen <= 1'b0;
      bist_fail_seen <= 1'b0;
      rejected_code <= '0;
    end else begin
      if (status_clear) begin
        illegal_seen <= illegal_seen && !status_clear_mask[0];
        timeout_seen <= timeout_seen && !status_clear_mask[1];
        uncorrectable_seen <= uncorrectable_seen && !status_clear_mask[2];
        corrected_seen <= corrected_seen && !status_clear_mask[3];
        bist_fail_seen <= bist_fail_seen && !status_clear_mask[4];
      end
      if (reject) begin
        illegal_seen <= 1'b1;
        rejected_code <= pending_code;
      end
      if (timer_expired) begin
        timeout_seen <= 1'b1;
      end
      if (ecc_uncorrectable) begin
        uncorrectable_seen <= 1'b1;
      end
      if (ecc_corrected) begin
        corrected_seen <= 1'b1;
      end
      if (state == STATE_BIST && bist_done && bist_failed) begin
        bist_fail_seen <= 1'b1;
      end
    end
  end

  assign status_word = {
    13'd0,
    rejected_code,
    1'b0,
    epoch_parity,
    tokens_due_any,
    bist_fail_seen,
    corrected_seen,
    uncorrectable_seen,
    timeout_seen,
    illegal_seen,
    late_any,
    terminated,
    region_drained,
    snapshot_valid,
    state
  };

  assign register_word = register_read ? status_word : '0;

endmodule
