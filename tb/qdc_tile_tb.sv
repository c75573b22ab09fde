module qdc_tile_tb;

  import qdc_pkg::*;
  import qdc_tb_pkg::*;

  localparam int DEPTH = BUFFER_DEPTH;
  localparam int RESET_EDGES = 1;
  localparam int QUIET_EDGES = 4;

  localparam logic [7:0] BARRIER_CODE = 8'hFF;
  localparam logic [7:0] RESUME_CODE = 8'hFE;

  // a token may come one cycle after its earliest cycle, and so may the first flit after RESUME
  localparam int TOKEN_LAG = 1;

  // the array's sender before the tile, its receiver after it, and the lane's scoreboard
  class tile_lane;
    string name;
    int depth;
    int rx_depth;
    qdc_random random;
    bit active;
    bit trace;

    // sender
    int credits;
    longint credit_due[$];
    bit send_random;
    int send_percent;
    int foreign_percent;
    int keep_credits;
    int send_budget;
    bit send_replies;
    bit keep_rule;
    tile_lane partner;
    flit_t replies[$];
    longint replies_sent;
    sent_flit_t outstanding[$];
    longint first_send;
    longint last_send;

    // receiver
    rx_entry_t held[$];
    int stall_percent;
    bit hold;
    int free_limit;
    bit turnaround;
    bit break_obligation;
    tile_lane reply_lane;
    longint replies_asked;

    // channel
    int counter;
    longint delivered;
    longint pulses;
    longint last_delivered_send;

    // epoch
    longint barrier_pin;
    longint resume_pin;
    longint barrier_due;
    longint resume_due;
    longint barrier_cycle;
    longint resume_cycle;
    longint token_delay;
    bit due_required;
    bit due_allowed;

    function new(string name_value, int depth_value, int rx_depth_value, longint unsigned seed);
      name = name_value;
      depth = depth_value;
      rx_depth = rx_depth_value;
      random = new(seed);
      send_random = 0;
      send_percent = 100;
      foreign_percent = 0;
      keep_credits = 0;
      send_budget = -1;
      send_replies = 0;
      keep_rule = 0;
      partner = null;
      stall_percent = 0;
      hold = 0;
      free_limit = -1;
      turnaround = 0;
      break_obligation = 0;
      reply_lane = null;
      trace = 0;
      token_delay = 0;
      reset_model();
      active = 0;
    endfunction

    // both ends are reset with the tile
    function void reset_model();
      credits = depth;
      credit_due.delete();
      replies.delete();
      replies_sent = 0;
      outstanding.delete();
      held.delete();
      replies_asked = 0;
      counter = rx_depth;
      delivered = 0;
      pulses = 0;
      last_delivered_send = -1;
      first_send = -1;
      last_send = -1;
      barrier_pin = -1;
      resume_pin = -1;
      barrier_due = -1;
      resume_due = -1;
      barrier_cycle = -1;
      resume_cycle = -1;
      due_required = 0;
      due_allowed = 0;
    endfunction

    function bit token_pending();
      return barrier_pin >= 0 && (barrier_cycle < 0 || (resume_pin >= 0 && resume_cycle < 0));
    endfunction

    function bit in_epoch();
      return barrier_pin >= 0 && resume_cycle < 0;
    endfunction

    // commands in the cycle they are on the tile's cmd pins; a second barrier before the resume is
    // ignored
    function void barrier(longint pin_cycle);
      if (barrier_pin >= 0 && resume_pin < 0) begin
        return;
      end
      if (token_pending()) begin
        fail($sformatf("%s barrier issued over a token still to be sent", name));
      end
      barrier_pin = pin_cycle;
      resume_pin = -1;
      barrier_due = -1;
      resume_due = -1;
      barrier_cycle = -1;
      resume_cycle = -1;
    endfunction

    function void resume(longint pin_cycle);
      if (barrier_pin < 0 || resume_pin >= 0) begin
        fail($sformatf("%s resume issued without a barrier", name));
      end
      resume_pin = pin_cycle;
    endfunction

    // the processing element of this receiver has the BARRIER token and not yet the RESUME token
    function bit holds_element(longint cycle);
      return barrier_cycle >= 0 && barrier_cycle < cycle && !(resume_cycle >= 0 && resume_cycle < cycle);
    endfunction

    function longint owed();
      return delivered - pulses;
    endfunction

    function bit settled();
      return outstanding.size() == 0 && held.size() == 0 && pulses == delivered
             && credits + credit_due.size() == depth && counter == rx_depth && replies.size() == 0
             && !in_epoch();
    endfunction

    function string state_text();
      return $sformatf("%s: %0d in flight, %0d held by the receiver, %0d credits owed, sender credits %0d+%0d of %0d, tile credits %0d of %0d, %0d replies waiting, barrier %0d/%0d, resume %0d/%0d",
                       name, outstanding.size(), held.size(), owed(), credits, credit_due.size(), depth,
                       counter, rx_depth, replies.size(), barrier_pin, barrier_cycle, resume_pin, resume_cycle);
    endfunction

    function void check_settled();
      if (!settled()) begin
        fail($sformatf("lane not settled, %s", state_text()));
      end
    endfunction

    // channel drained as the tile sees it at the end of this cycle; the resume clears it where it
    // reaches the channel
    function bit drained_now(longint cycle);
      return barrier_pin >= 0 && barrier_cycle >= 0 && counter == rx_depth && !(resume_pin >= 0 && cycle >= resume_pin + 2);
    endfunction

    // a token code with data other than 0 is data, which the tile must forward unchanged
    function flit_t random_flit();
      flit_t flit;
      flit.side = 8'(random.below(254));
      flit.data = random.next64();
      if (random.chance(foreign_percent)) begin
        flit.side = random.chance(50) ? BARRIER_CODE : RESUME_CODE;
        flit.data[0] = 1'b1;
      end
      return flit;
    endfunction

    // one cycle: outputs seen in the cycle in, inputs for the cycle out
    function void step(longint cycle, logic out_valid, flit_t out_flit, logic up_credit,
                       output logic in_valid, output flit_t in_flit, output logic down_credit);
      bit is_barrier;
      bit is_resume;
      bit is_data;
      bit barrier_left;
      bit resume_left;
      bit head_ready;
      bit head_ahead;
      bit expect_data;
      bit allow_data;
      bit need_barrier;
      bit allow_barrier;
      bit need_resume;
      bit allow_resume;
      bit withheld;
      bit expect_pulse;
      bit send;
      longint owed_before;
      longint earliest;
      rx_entry_t entry;
      flit_t flit;

      in_valid = 0;
      in_flit = '0;
      down_credit = 0;
      due_required = 0;
      due_allowed = 0;
      if (!active) begin
        return;
      end

      if ($isunknown(out_valid) || $isunknown(up_credit)) begin
        fail($sformatf("%s valid or credit output unknown", name));
        return;
      end
      if (out_valid && $isunknown(out_flit)) begin
        fail($sformatf("%s flit output unknown", name));
      end

      is_barrier = out_valid && out_flit.side == BARRIER_CODE && out_flit.data == 64'h0;
      is_resume = out_valid && out_flit.side == RESUME_CODE && out_flit.data == 64'h0;
      is_data = out_valid && !is_barrier && !is_resume;

      // tokens still to be sent, as tokens_due shows them one register later
      barrier_left = barrier_pin >= 0 && barrier_cycle < 0;
      resume_left = resume_pin >= 0 && resume_cycle < 0;
      due_allowed = (barrier_left && cycle >= barrier_pin + 3) || (resume_left && cycle >= resume_pin + 3);
      due_required = (barrier_left && cycle >= barrier_pin + 4 && !is_barrier)
                     || (resume_left && cycle >= resume_pin + 4 && !is_resume);

      // channel model: what the tile must put out in this cycle
      head_ready = outstanding.size() > 0 && outstanding[0].cycle + 3 <= cycle && counter > 0;
      head_ahead = outstanding.size() > 0 && outstanding[0].cycle <= barrier_pin;
      expect_data = 0;
      allow_data = 0;
      need_barrier = 0;
      allow_barrier = 0;
      need_resume = 0;
      allow_resume = 0;
      if (!in_epoch()) begin
        if (resume_cycle >= 0 && cycle == resume_cycle + 1) begin
          allow_data = head_ready;
        end else begin
          expect_data = head_ready;
        end
      end else if (barrier_cycle < 0) begin
        if (head_ahead) begin
          expect_data = head_ready;
        end else if (cycle >= barrier_pin + 3 && counter > 0) begin
          if (barrier_due < 0) begin
            barrier_due = cycle;
          end
          allow_barrier = cycle >= barrier_pin + 4;
          need_barrier = cycle >= barrier_due + TOKEN_LAG;
        end
      end else if (resume_pin >= 0 && cycle >= resume_pin + 3 && counter > 0) begin
        if (resume_due < 0) begin
          resume_due = cycle;
        end
        allow_resume = cycle >= resume_pin + 4;
        need_resume = cycle >= resume_due + TOKEN_LAG;
      end

      if (trace) begin
        $display("trace %s cycle %0d: out %0b side %02h credit %0b, expect data %0b barrier %0b resume %0b, counter %0d, barrier %0d/%0d resume %0d/%0d, head %0d",
                 name, cycle, out_valid, out_flit.side, up_credit, expect_data, need_barrier, need_resume, counter,
                 barrier_pin, barrier_cycle, resume_pin, resume_cycle, outstanding.size() > 0 ? outstanding[0].cycle : -1);
      end
      if (need_barrier && !is_barrier) begin
        fail($sformatf("%s BARRIER token due, output valid %0b side %02h", name, out_valid, out_flit.side));
      end
      if (need_resume && !is_resume) begin
        fail($sformatf("%s RESUME token due, output valid %0b side %02h", name, out_valid, out_flit.side));
      end
      if (expect_data && !is_data) begin
        fail($sformatf("%s flit sent in cycle %0d due at the output, valid %0b side %02h",
                       name, outstanding[0].cycle, out_valid, out_flit.side));
      end
      if (out_valid && !(is_data && (expect_data || allow_data)) && !(is_barrier && allow_barrier)
          && !(is_resume && allow_resume)) begin
        fail($sformatf("%s output valid (side %02h) where none was due: %s", name, out_flit.side, state_text()));
      end

      // receiver: one BARRIER token, then one RESUME token, per epoch
      owed_before = owed();
      if (is_barrier) begin
        if (barrier_pin < 0 || barrier_cycle >= 0) begin
          fail($sformatf("%s BARRIER token outside an epoch or a second one", name));
        end else begin
          barrier_cycle = cycle;
          earliest = barrier_due > barrier_pin + 4 ? barrier_due : barrier_pin + 4;
          if (cycle - earliest > token_delay) begin
            token_delay = cycle - earliest;
          end
          if (last_delivered_send > barrier_pin || (outstanding.size() > 0 && outstanding[0].cycle <= barrier_pin)) begin
            fail($sformatf("%s BARRIER token between flits sent in cycles %0d and %0d, barrier at the pins in cycle %0d",
                           name, last_delivered_send, outstanding.size() > 0 ? outstanding[0].cycle : -1, barrier_pin));
          end
        end
      end
      if (is_resume) begin
        if (barrier_cycle < 0 || resume_pin < 0 || resume_cycle >= 0) begin
          fail($sformatf("%s RESUME token without a BARRIER token and a resume before it, or a second one", name));
        end else begin
          resume_cycle = cycle;
          earliest = resume_due > resume_pin + 4 ? resume_due : resume_pin + 4;
          if (cycle - earliest > token_delay) begin
            token_delay = cycle - earliest;
          end
        end
      end
      if (is_data) begin
        if (in_epoch() && barrier_cycle >= 0) begin
          fail($sformatf("%s flit between the BARRIER and RESUME tokens", name));
        end else if (in_epoch() && (outstanding.size() == 0 || outstanding[0].cycle > barrier_pin)) begin
          fail($sformatf("%s flit behind the barrier ahead of the BARRIER token", name));
        end
        if (outstanding.size() == 0) begin
          fail($sformatf("%s flit %02h_%016h that was never sent (or sent twice)", name, out_flit.side, out_flit.data));
        end else begin
          if (outstanding[0].flit !== out_flit) begin
            fail($sformatf("%s flit %02h_%016h where %02h_%016h (sent in cycle %0d) was due",
                           name, out_flit.side, out_flit.data, outstanding[0].flit.side,
                           outstanding[0].flit.data, outstanding[0].cycle));
          end
          last_delivered_send = outstanding[0].cycle;
          void'(outstanding.pop_front());
        end
        delivered++;
      end

      // upstream credits: kept from the barrier, returned from two cycles after the resume reaches the channel
      withheld = barrier_pin >= 0 && cycle >= barrier_pin + 3 && !(resume_pin >= 0 && cycle >= resume_pin + 3);
      if (resume_pin >= 0 && cycle == resume_pin + 3) begin
        if (up_credit && !is_data) begin
          fail($sformatf("%s kept credit returned one cycle before the resume allows", name));
        end
      end else if (withheld) begin
        if (up_credit) begin
          fail($sformatf("%s credit pulse after the barrier", name));
        end
      end else begin
        expect_pulse = owed_before > 0 || is_data;
        if (up_credit != expect_pulse) begin
          fail($sformatf("%s credit pulse %0b, expected %0b (%0d owed before, flit out %0b)",
                         name, up_credit, expect_pulse, owed_before, is_data));
        end
      end
      if (up_credit) begin
        pulses++;
        credit_due.push_back(cycle + 5);
      end
      if (pulses > delivered) begin
        fail($sformatf("%s credit returned for a flit that has not left", name));
        pulses = delivered;
      end

      // receiver frees every entry, tokens included, 7 cycles after it arrived at the earliest
      if (out_valid) begin
        if (counter <= 0) begin
          fail($sformatf("%s output with no downstream credit", name));
        end
        counter--;
        entry.arrival = cycle;
        entry.reply = 0;
        if (turnaround && is_data && reply_lane != null) begin
          flit.side = 8'((out_flit.side + 1) % 254);
          flit.data = ~out_flit.data;
          reply_lane.replies.push_back(flit);
          replies_asked++;
          entry.reply = replies_asked;
        end
        held.push_back(entry);
        if (held.size() > rx_depth) begin
          fail($sformatf("%s receiver overflow: %0d entries held, depth %0d", name, held.size(), rx_depth));
        end
      end
      if (held.size() > 0 && !hold && free_limit != 0 && held[0].arrival + 7 <= cycle
          && !random.chance(stall_percent)) begin
        if (!(break_obligation && reply_lane != null && held[0].reply > reply_lane.replies_sent)) begin
          void'(held.pop_front());
          down_credit = 1;
          counter++;
          if (free_limit > 0) begin
            free_limit--;
          end
        end
      end

      // sender
      while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credits++;
      end
      if (credits + credit_due.size() > depth) begin
        fail($sformatf("%s sender holds more credits than the buffer has entries", name));
      end
      send = 0;
      if (credits > keep_credits && send_budget != 0 && !(keep_rule && partner != null && partner.holds_element(cycle))) begin
        if (send_replies && replies.size() > 0) begin
          flit = replies.pop_front();
          replies_sent++;
          send = 1;
        end else if (send_random && random.chance(send_percent)) begin
          flit = random_flit();
          send = 1;
        end
      end
      if (send) begin
        credits--;
        if (send_budget > 0) begin
          send_budget--;
        end
        outstanding.push_back('{flit, cycle});
        if (first_send < 0) begin
          first_send = cycle;
        end
        last_send = cycle;
        in_valid = 1;
        in_flit = flit;
      end
    endfunction
  endclass

  // beats of the largest snapshot under the word limit
  localparam int LARGEST_BEATS = (SNAPSHOT_WORD_LIMIT - 24 * DEPTH - 3) / 2;

  // pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] n_sb_valid = '0;
  logic [31:0] n_sb_side = '0;
  logic [255:0] n_sb_data = '0;
  logic [3:0] n_sb_credit;
  logic [3:0] s_sb_valid;
  logic [31:0] s_sb_side;
  logic [255:0] s_sb_data;
  logic [3:0] s_sb_credit = '0;
  logic [3:0] s_nb_valid = '0;
  logic [31:0] s_nb_side = '0;
  logic [255:0] s_nb_data = '0;
  logic [3:0] s_nb_credit;
  logic [3:0] n_nb_valid;
  logic [31:0] n_nb_side;
  logic [255:0] n_nb_data;
  logic [3:0] n_nb_credit = '0;
  logic n_snap_valid = 1'b0;
  logic [63:0] n_snap_data = '0;
  logic n_snap_ready;
  logic s_snap_valid = 1'b0;
  logic [63:0] s_snap_data = '0;
  logic s_snap_ready;
  logic cmd_valid = 1'b0;
  logic [1:0] cmd_code = '0;
  logic [9:0] cmd_beats_north = '0;
  logic [9:0] cmd_beats_south = '0;
  logic drained;
  logic sram_we;
  logic [10:0] sram_addr;
  logic [38:0] sram_wdata;
  logic snap_done;
  logic [10:0] snap_words;
  logic [31:0] snap_misr;
  logic late;
  logic tokens_due;
  logic scan_en = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  qdc_tile dut (.*);

  // clock and watchdog
  real period_ns = 0.7407;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #(period_ns * 120000.0);
    fail("watchdog: the run did not end");
    finish_run("watchdog");
  end

  // bench state
  string test = "workload";
  longint cycle = 0;
  qdc_random random;
  tile_lane lanes[LANES];
  qdc_stream north_stream;
  qdc_stream south_stream;
  event stepped;
  bit noisy_commands = 1'b0;

  int high_edges = 0;
  int low_edges = 0;
  longint release_cycle = -1;
  bit models_active = 1'b0;
  bit judge = 1'b0;

  // expected tile flags
  bit drained_pipe[3];
  longint resume_pin = -NEVER;
  longint late_from = NEVER;
  longint late_pins[$];
  bit late_phase = 1'b0;
  bit free_outputs = 1'b0;

  // snapshot monitor
  qdc_snapshot expected;
  bit snap_active = 1'b0;
  bit snap_complete = 1'b0;
  longint snap_pin = -1;
  longint done_cycle = -1;
  int write_address[$];
  logic [38:0] write_word[$];
  longint write_cycle[$];
  int snapshots_checked = 0;
  bit abandoned = 1'b0;

  always @(posedge core_clk) begin
    if (rst_n === 1'b1) begin
      low_edges <= 0;
      if (high_edges < 1000) begin
        high_edges <= high_edges + 1;
      end
    end else begin
      high_edges <= 0;
      if (low_edges < 1000) begin
        low_edges <= low_edges + 1;
      end
    end
  end

  function automatic flit_t pin_flit(logic [31:0] side, logic [255:0] data, int i);
    flit_t flit;
    flit.side = side[8*i +: 8];
    flit.data = data[64*i +: 64];
    return flit;
  endfunction

  function automatic void check_quiet();
    logic [31:0] flags;
    flags = {n_sb_credit, s_sb_valid, s_nb_credit, n_nb_valid, n_snap_ready, s_snap_ready, drained,
             sram_we, snap_done, late, tokens_due};
    if (flags !== 32'h0) begin
      fail($sformatf("outputs not quiet in reset: %b", flags[22:0]));
    end
  endfunction

  function automatic void check_known();
    if ($isunknown({drained, sram_we, snap_done, late, n_snap_ready, s_snap_ready, tokens_due})) begin
      fail("a control output of the tile is unknown after reset");
    end
  endfunction

  // one cycle of every model, on the falling edge
  always @(negedge core_clk) begin
    logic in_valid;
    flit_t in_flit;
    logic down_credit;
    logic stream_valid;
    logic [63:0] stream_data;
    bit all_drained;
    bit expect_late;
    bit due_required;
    bit due_allowed;

    cycle++;
    now = cycle;

    // reset state as the tile sees it
    if (rst_n !== 1'b1 || high_edges < RESET_EDGES) begin
      if (models_active) begin
        foreach (lanes[k]) begin
          lanes[k].active = 0;
        end
        north_stream.clear();
        south_stream.clear();
        snap_active = 0;
        snap_complete = 0;
        snap_pin = -1;
        abandoned = 0;
        late_phase = 0;
        late_from = NEVER;
        late_pins.delete();
        resume_pin = -NEVER;
      end
      models_active = 0;
      judge = 0;
      drained_pipe = '{0, 0, 0};
      if (low_edges >= QUIET_EDGES || (rst_n === 1'b1 && high_edges < RESET_EDGES && low_edges == 0)) begin
        check_quiet();
      end
    end else if (!models_active) begin
      foreach (lanes[k]) begin
        lanes[k].reset_model();
        lanes[k].active = 1;
      end
      models_active = 1;
      judge = 1;
      release_cycle = cycle;
    end

    // lanes
    for (int k = 0; k < LANES; k++) begin
      if (k < 4) begin
        lanes[k].step(cycle, s_sb_valid[k], pin_flit(s_sb_side, s_sb_data, k), n_sb_credit[k],
                      in_valid, in_flit, down_credit);
        n_sb_valid[k] = in_valid;
        n_sb_side[8*k +: 8] = in_flit.side;
        n_sb_data[64*k +: 64] = in_flit.data;
        s_sb_credit[k] = down_credit;
      end else begin
        lanes[k].step(cycle, n_nb_valid[k-4], pin_flit(n_nb_side, n_nb_data, k - 4), s_nb_credit[k-4],
                      in_valid, in_flit, down_credit);
        s_nb_valid[k-4] = in_valid;
        s_nb_side[8*(k-4) +: 8] = in_flit.side;
        s_nb_data[64*(k-4) +: 64] = in_flit.data;
        n_nb_credit[k-4] = down_credit;
      end
      if (judge && late_phase && lanes[k].last_send == cycle) begin
        late_pins.push_back(cycle);
        if (cycle + 2 < late_from) begin
          late_from = cycle + 2;
        end
      end
    end

    // snapshot ports
    north_stream.step(cycle, n_snap_ready, judge, stream_valid, stream_data);
    n_snap_valid = stream_valid;
    n_snap_data = stream_data;
    south_stream.step(cycle, s_snap_ready, judge, stream_valid, stream_data);
    s_snap_valid = stream_valid;
    s_snap_data = stream_data;

    if (noisy_commands && !cmd_valid) begin
      cmd_code = 2'(random.below(4));
      cmd_beats_north = 10'(random.below(1024));
      cmd_beats_south = 10'(random.below(1024));
    end

    if (judge) begin
      check_known();

      // drained: every channel's token sent and its credits back, two registers later
      all_drained = 1;
      foreach (lanes[k]) begin
        all_drained = all_drained && lanes[k].drained_now(cycle);
      end
      // a resume clears it within a few cycles; until then it may still follow the drain
      if (cycle >= resume_pin + 2 && cycle <= resume_pin + 7) begin
        if (drained === 1'b1 && drained_pipe[0] == 0) begin
          fail("drained rose while a resume was taken");
        end
      end else if (drained !== drained_pipe[0]) begin
        fail($sformatf("drained %b, expected %0b", drained, drained_pipe[0]));
      end
      drained_pipe[0] = drained_pipe[1];
      drained_pipe[1] = all_drained;

      // tokens due: rises 1 or 2 cycles after the command reaches the channels, falls 0 or 1 cycle
      // after the last token is on the pins
      due_required = 0;
      due_allowed = 0;
      foreach (lanes[k]) begin
        due_required = due_required || lanes[k].due_required;
        due_allowed = due_allowed || lanes[k].due_allowed;
      end
      if (due_required && tokens_due !== 1'b1) begin
        fail($sformatf("tokens_due %b with a token still to be sent", tokens_due));
      end
      if (!due_allowed && tokens_due !== 1'b0) begin
        fail($sformatf("tokens_due %b with no token to be sent", tokens_due));
      end

      // late arrival flag
      if (cycle == resume_pin + 2) begin
        late_from = NEVER;
      end
      if (cycle < resume_pin + 2 || cycle > resume_pin + 4) begin
        expect_late = cycle >= late_from;
        if (late !== expect_late) begin
          fail($sformatf("late %b, expected %0b", late, expect_late));
        end
      end

      // SRAM write port
      // writes of a snapshot cut by a resume are left unjudged until the next barrier
      if (sram_we === 1'b1) begin
        if (!snap_active) begin
          if (!abandoned) begin
            fail("SRAM write outside a snapshot");
          end
        end else begin
          if ($isunknown({sram_addr, sram_wdata})) begin
            fail("SRAM address or data unknown during a write");
          end
          write_address.push_back(int'(sram_addr));
          write_word.push_back(sram_wdata);
          write_cycle.push_back(cycle);
        end
      end

      // snapshot done flag
      if (snap_done === 1'b1 && !snap_complete && cycle >= snap_pin + 3 && cycle > resume_pin + 4) begin
        if (snap_active && write_address.size() >= expected.word_count()) begin
          snap_complete = 1;
          done_cycle = cycle;
        end else begin
          fail("snapshot done before the snapshot was written");
        end
      end
      if (snap_complete && cycle > snap_pin + 3 && (cycle < resume_pin || resume_pin < snap_pin) && snap_done !== 1'b1) begin
        fail("snapshot done dropped before resume");
      end
      if (cycle > resume_pin + 4 && resume_pin > snap_pin && snap_done !== 1'b0) begin
        fail("snapshot done still set after resume");
      end
    end

    -> stepped;
  end

  // register access tasks
  task automatic cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic reset_tile(int length);
    @(stepped);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
    cycles(RESET_EDGES + 1);
  endtask

  // drive one command in the coming cycle; returns its cycle at the tile pins
  task automatic issue(logic [1:0] code, int beats_north, int beats_south, output longint pin);
    @(stepped);
    cmd_valid = 1'b1;
    cmd_code = code;
    cmd_beats_north = 10'(beats_north);
    cmd_beats_south = 10'(beats_south);
    pin = cycle;
    if (code == TILE_BARRIER) begin
      if (abandoned) begin
        abandoned = 0;
        north_stream.start(0);
        south_stream.start(0);
      end
      foreach (lanes[k]) begin
        lanes[k].barrier(pin);
      end
    end else if (code == TILE_RESUME) begin
      if (snap_active && !snap_complete) begin
        abandon_snapshot();
      end
      foreach (lanes[k]) begin
        lanes[k].resume(pin);
      end
      resume_pin = pin;
      late_phase = 0;
    end else if (code == TILE_SNAPSHOT) begin
      start_snapshot(pin, beats_north, beats_south);
    end
    @(stepped);
    cmd_valid = 1'b0;
    cmd_code = '0;
    cmd_beats_north = '0;
    cmd_beats_south = '0;
  endtask

  // the top issues no barrier while a token of the last epoch is still to be sent
  task automatic barrier(output longint pin);
    wait_tokens_sent(2000);
    issue(TILE_BARRIER, 0, 0, pin);
  endtask

  task automatic wait_tokens_sent(int limit);
    bit pending;
    repeat (limit) begin
      pending = 0;
      foreach (lanes[k]) begin
        pending = pending || lanes[k].token_pending();
      end
      if (!pending) begin
        return;
      end
      @(stepped);
    end
    fail($sformatf("tokens of the last epoch not sent within %0d cycles", limit));
    foreach (lanes[k]) begin
      $display("  %s", lanes[k].state_text());
    end
  endtask

  task automatic resume();
    longint pin;
    issue(TILE_RESUME, 0, 0, pin);
  endtask

  task automatic traffic(int send_percent, int stall_percent);
    foreach (lanes[k]) begin
      lanes[k].send_random = 1;
      lanes[k].send_percent = send_percent;
      lanes[k].stall_percent = stall_percent;
      lanes[k].send_budget = -1;
    end
  endtask

  task automatic pause_senders();
    foreach (lanes[k]) begin
      lanes[k].send_budget = 0;
    end
  endtask

  task automatic unpause_senders();
    foreach (lanes[k]) begin
      lanes[k].send_budget = -1;
    end
  endtask

  task automatic wait_drained(int limit, output bit ok);
    ok = 0;
    repeat (limit) begin
      @(stepped);
      if (drained === 1'b1) begin
        ok = 1;
        break;
      end
    end
  endtask

  task automatic expect_drained(int limit);
    bit ok;
    wait_drained(limit, ok);
    if (!ok) begin
      fail($sformatf("tile not drained within %0d cycles", limit));
      foreach (lanes[k]) begin
        $display("  %s", lanes[k].state_text());
      end
    end
  endtask

  task automatic quiesce(int limit);
    bit done;
    foreach (lanes[k]) begin
      lanes[k].send_random = 0;
      lanes[k].send_replies = 1;
      lanes[k].hold = 0;
      lanes[k].stall_percent = 0;
      lanes[k].keep_credits = 0;
      lanes[k].send_budget = -1;
      lanes[k].break_obligation = 0;
      lanes[k].free_limit = -1;
      lanes[k].foreign_percent = 0;
    end
    done = 0;
    repeat (limit) begin
      @(stepped);
      done = 1;
      foreach (lanes[k]) begin
        done = done && lanes[k].settled();
      end
      if (done) begin
        break;
      end
    end
    if (!done) begin
      foreach (lanes[k]) begin
        lanes[k].check_settled();
      end
    end
    foreach (lanes[k]) begin
      lanes[k].send_replies = 0;
    end
  endtask

  // frozen buffers as the snapshot command finds them; the senders are paused around it
  function automatic void start_snapshot(longint pin, int beats_north, int beats_south);
    expected = new(DEPTH);
    expected.beats_north = beats_north;
    expected.beats_south = beats_south;
    foreach (lanes[k]) begin
      if (lanes[k].outstanding.size() > DEPTH) begin
        fail($sformatf("%s has %0d flits in the tile, more than its buffer", lanes[k].name,
                       lanes[k].outstanding.size()));
      end
      expected.frozen[k].delete();
      foreach (lanes[k].outstanding[j]) begin
        expected.frozen[k].push_back(lanes[k].outstanding[j].flit);
      end
    end
    write_address.delete();
    write_word.delete();
    write_cycle.delete();
    snap_complete = 0;
    done_cycle = -1;
    snap_pin = pin;
    snap_active = 1;
    late_phase = 1;
    late_pins.delete();
    north_stream.start(beats_north);
    south_stream.start(beats_south);
  endfunction

  // snapshot of the frozen buffers and both ports; waits for its end and checks every SRAM write
  task automatic snapshot(int beats_north, int beats_south, int north_percent, int south_percent);
    longint pin;
    int limit;
    north_stream.valid_percent = north_percent;
    south_stream.valid_percent = south_percent;
    issue(TILE_SNAPSHOT, beats_north, beats_south, pin);
    limit = 4 * expected.word_count() + 200;
    while (snap_active && !snap_complete && limit > 0) begin
      @(stepped);
      limit--;
    end
    if (!snap_active) begin
      $display("snapshot from cycle %0d ended by a reset", pin);
      return;
    end
    if (!snap_complete) begin
      fail($sformatf("snapshot not done: %0d of %0d words written", write_address.size(), expected.word_count()));
    end else begin
      check_snapshot();
    end
    snap_active = 0;
  endtask

  function automatic void check_snapshot();
    logic [31:0] words[$];
    logic [31:0] other[$];
    int count;
    longint trailer_cycle;
    bit ambiguous;
    bit gapless;
    count = expected.word_count();
    expected.north = north_stream.taken;
    expected.south = south_stream.taken;
    if (north_stream.taken.size() != expected.beats_north || south_stream.taken.size() != expected.beats_south) begin
      fail($sformatf("snapshot took %0d north and %0d south beats, expected %0d and %0d",
                     north_stream.taken.size(), south_stream.taken.size(), expected.beats_north, expected.beats_south));
    end
    if (write_address.size() != count) begin
      fail($sformatf("snapshot wrote %0d words, expected %0d", write_address.size(), count));
      return;
    end

    // late flag in the trailer: a flit written close to the trailer write may land either way
    trailer_cycle = write_cycle[count - 2];
    expected.late = 0;
    ambiguous = 0;
    foreach (late_pins[i]) begin
      if (late_pins[i] + 8 < trailer_cycle) begin
        expected.late = 1;
      end else if (late_pins[i] <= trailer_cycle) begin
        ambiguous = 1;
      end
    end
    expected.image(words);
    if (ambiguous && !expected.late) begin
      expected.late = 1;
      expected.image(other);
      if (write_word[count - 2] == secded_encode(other[count - 2])) begin
        words = other;
      end
    end

    for (int a = 0; a < count; a++) begin
      if (write_address[a] != a) begin
        fail($sformatf("snapshot word %0d written to address %0d", a, write_address[a]));
        break;
      end
      if (write_word[a] !== secded_encode(words[a])) begin
        fail($sformatf("snapshot word %0d: written %010h, expected %010h (data %08h)", a, write_word[a],
                       secded_encode(words[a]), words[a]));
      end
    end
    if (snap_words !== 11'(count)) begin
      fail($sformatf("snap_words %0d, expected %0d", snap_words, count));
    end
    if (snap_misr !== words[count - 1]) begin
      fail($sformatf("snap_misr %08h, expected %08h", snap_misr, words[count - 1]));
    end
    if (write_cycle[0] > snap_pin + 8) begin
      fail($sformatf("first snapshot write %0d cycles after the command", write_cycle[0] - snap_pin));
    end
    if (done_cycle < write_cycle[count - 1] || done_cycle > write_cycle[count - 1] + 3) begin
      fail($sformatf("snapshot done in cycle %0d, last write in cycle %0d", done_cycle, write_cycle[count - 1]));
    end
    gapless = north_stream.valid_percent == 100 && south_stream.valid_percent == 100;
    if (gapless && write_cycle[count - 1] - write_cycle[0] != count - 1) begin
      fail($sformatf("snapshot of %0d words took %0d cycles with both ports always valid", count,
                     write_cycle[count - 1] - write_cycle[0] + 1));
    end
    snapshots_checked++;
    $display("snapshot %0d: %0d words in %0d cycles, %0d frozen flits, late %0b, signature %08h", snapshots_checked,
             count, write_cycle[count - 1] - write_cycle[0] + 1, expected.occupied(), expected.late, words[count - 1]);
  endfunction

  // cut snapshot, written words in order and its entries right
  function automatic void abandon_snapshot();
    logic [31:0] words[$];
    int entry_words;
    expected.north = north_stream.taken;
    expected.south = south_stream.taken;
    expected.late = 0;
    expected.image(words);
    entry_words = 1 + 24 * DEPTH;
    foreach (write_address[a]) begin
      if (write_address[a] != a) begin
        fail($sformatf("cut snapshot: word %0d written to address %0d", a, write_address[a]));
        break;
      end
      if (a < entry_words && write_word[a] !== secded_encode(words[a])) begin
        fail($sformatf("cut snapshot: word %0d written %010h, expected %010h", a, write_word[a],
                       secded_encode(words[a])));
      end
    end
    $display("snapshot from cycle %0d cut by a resume after %0d of %0d words", snap_pin, write_address.size(),
             expected.word_count());
    snap_active = 0;
    abandoned = 1;
    north_stream.start(1024);
    south_stream.start(1024);
  endfunction

  // a resume at least 8 cycles after the snapshot command, before the snapshot ends
  task automatic cut_snapshot(int beats_north, int beats_south, int length);
    longint pin;
    north_stream.valid_percent = 100;
    south_stream.valid_percent = 100;
    issue(TILE_SNAPSHOT, beats_north, beats_south, pin);
    cycles(length);
    if (snap_complete) begin
      fail("snapshot ended before the resume meant to cut it");
    end
    resume();
  endtask

  task automatic settle(int limit);
    bit done;
    done = 0;
    repeat (limit) begin
      @(stepped);
      done = 1;
      foreach (lanes[k]) begin
        done = done && lanes[k].settled();
      end
      if (done) begin
        break;
      end
    end
    if (!done) begin
      foreach (lanes[k]) begin
        lanes[k].check_settled();
      end
    end
  endtask

  // every receiver stalls until its lane's buffer holds D flits
  task automatic fill_buffers(int limit);
    bit full;
    foreach (lanes[k]) begin
      lanes[k].hold = 1;
      lanes[k].send_budget = RX_DEPTH + DEPTH;
    end
    full = 0;
    repeat (limit) begin
      @(stepped);
      full = 1;
      foreach (lanes[k]) begin
        full = full && lanes[k].outstanding.size() == DEPTH && lanes[k].held.size() == RX_DEPTH;
      end
      if (full) begin
        break;
      end
    end
    if (!full) begin
      foreach (lanes[k]) begin
        if (lanes[k].outstanding.size() != DEPTH) begin
          fail($sformatf("%s buffer not filled: %s", lanes[k].name, lanes[k].state_text()));
        end
      end
    end
  endtask

  // full buffers at each of the D offsets, because a round moves one flit more than a multiple of D,
  // and a barrier on full buffers in the last round
  task automatic full_rounds();
    longint pin;
    int offset;
    offset = ((1 - RX_DEPTH) % DEPTH + DEPTH) % DEPTH;
    quiesce(600);
    for (int round = 0; round < DEPTH; round++) begin
      foreach (lanes[k]) begin
        lanes[k].send_random = 1;
        lanes[k].send_percent = 100;
        lanes[k].stall_percent = 0;
        lanes[k].keep_credits = 0;
        lanes[k].send_budget = offset;
      end
      settle(200);
      fill_buffers(200);
      cycles(10);
      if (round == DEPTH - 1) begin
        barrier(pin);
        cycles(10);
        foreach (lanes[k]) begin
          lanes[k].hold = 0;
        end
        expect_drained(300);
        cycles(10);
        resume();
      end else begin
        foreach (lanes[k]) begin
          lanes[k].hold = 0;
        end
      end
      settle(300);
    end
    foreach (lanes[k]) begin
      lanes[k].send_random = 0;
      lanes[k].send_budget = -1;
    end
  endtask

  function automatic int lowest_delivered(ref longint start[LANES], input int mask);
    longint lowest;
    lowest = NEVER;
    for (int k = 0; k < LANES; k++) begin
      if (mask[k] && lanes[k].delivered - start[k] < lowest) begin
        lowest = lanes[k].delivered - start[k];
      end
    end
    return int'(lowest);
  endfunction

  // sustained load on the lanes in mask; returns the lowest lane's flits per 1000 cycles
  task automatic load_window(int mask, int length, output int rate);
    longint start[LANES];
    foreach (lanes[k]) begin
      lanes[k].send_random = mask[k];
      lanes[k].send_percent = 100;
      lanes[k].stall_percent = 0;
    end
    cycles(200);
    foreach (lanes[k]) begin
      start[k] = lanes[k].delivered;
    end
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    cycles(length);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    rate = mask == 0 ? 0 : lowest_delivered(start, mask) * 1000 / length;
    foreach (lanes[k]) begin
      if (!mask[k] && lanes[k].delivered != start[k]) begin
        fail($sformatf("%s delivered flits without load", lanes[k].name));
      end
    end
  endtask

  // runs
  task automatic run_workload();
    int rate;
    load_window(8'hFF, 2000, rate);
    $display("FIGURE channel_flits_per_kcycle %0d", rate);
    $display("FIGURE buffer_depth %0d", DEPTH);
    if (rate * 8 < 995 * (DEPTH < 8 ? DEPTH : 8)) begin
      fail($sformatf("lowest lane carried %0d flits per 1000 cycles", rate));
    end
    quiesce(400);
  endtask

  task automatic run_partial();
    int rate;
    load_window(8'b0011_0011, 2000, rate);
    $display("partial load: lowest busy lane %0d flits per 1000 cycles", rate);
    if (rate * 8 < 995 * (DEPTH < 8 ? DEPTH : 8)) begin
      fail($sformatf("lowest busy lane carried %0d flits per 1000 cycles", rate));
    end
    quiesce(400);
  endtask

  task automatic run_idle();
    int rate;
    load_window(0, 2000, rate);
    quiesce(100);
  endtask

  // barrier, drain, two snapshots, resume; a resume that cancels tokens; a resume from frozen
  task automatic run_epoch();
    longint pin;
    noisy_commands = 1;
    traffic(80, 20);
    cycles(150 + int'(random.below(50)));
    barrier(pin);
    expect_drained(600);
    pause_senders();
    cycles(6);
    snapshot(37, 23, 70, 85);
    cycles(10);
    snapshot(LARGEST_BEATS / 2, LARGEST_BEATS - LARGEST_BEATS / 2, 100, 100);
    cycles(5);
    resume();
    unpause_senders();
    cycles(200);

    // tokens held in the tile by full receivers leave after the resume, in order
    lanes[1].hold = 1;
    lanes[6].hold = 1;
    cycles(60);
    barrier(pin);
    cycles(100);
    if (drained !== 1'b0) begin
      fail("drained with two receivers holding every credit");
    end
    resume();
    cycles(20);
    lanes[1].hold = 0;
    lanes[6].hold = 0;
    cycles(200);

    barrier(pin);
    expect_drained(600);
    cycles(20);
    resume();
    cycles(100);

    // a resume while each lane's entries are read, and one in the stream part, at a word a cycle and
    // 3 words an entry with both ports always valid
    for (int lane = 0; lane <= LANES; lane++) begin
      barrier(pin);
      expect_drained(600);
      pause_senders();
      cycles(6);
      cut_snapshot(LARGEST_BEATS / 2, LARGEST_BEATS - LARGEST_BEATS / 2, 3 * DEPTH * lane + 3 * DEPTH / 2 + 3);
      unpause_senders();
      cycles(200);
    end
    barrier(pin);
    expect_drained(600);
    pause_senders();
    cycles(6);
    snapshot(37, 23, 70, 85);
    cycles(10);
    resume();
    unpause_senders();
    cycles(100);

    full_rounds();
    quiesce(600);
  endtask

  // late arrivals during a snapshot and in the saved state
  task automatic run_late();
    longint pin;
    noisy_commands = 1;
    traffic(70, 10);
    lanes[2].keep_credits = 2;
    lanes[5].keep_credits = 1;
    cycles(200);
    barrier(pin);
    expect_drained(600);
    pause_senders();
    cycles(6);
    fork
      snapshot(40, 40, 100, 100);
      begin
        cycles(40);
        lanes[2].keep_credits = 0;
        lanes[2].send_budget = 1;
      end
    join
    cycles(10);
    lanes[5].keep_credits = 0;
    lanes[5].send_budget = 1;
    cycles(10);
    if (late !== 1'b1) begin
      fail("late not set after flits arrived during the snapshot");
    end
    pause_senders();
    cycles(6);
    resume();
    cycles(4);
    unpause_senders();
    foreach (lanes[k]) begin
      lanes[k].keep_credits = 0;
    end
    cycles(200);

    // a frozen flit before the snapshot is not late, one in the saved state is
    lanes[3].keep_credits = 1;
    lanes[6].keep_credits = 2;
    cycles(100);
    barrier(pin);
    expect_drained(600);
    pause_senders();
    cycles(4);
    lanes[3].keep_credits = 0;
    lanes[3].send_budget = 1;
    cycles(10);
    snapshot(12, 3, 100, 100);
    cycles(10);
    lanes[6].keep_credits = 0;
    lanes[6].send_budget = 1;
    cycles(10);
    pause_senders();
    cycles(6);
    resume();
    cycles(4);

    // a resume while the frozen buffers are read, after a late flit, so the frozen flits leave in
    // order and the next snapshot is whole
    unpause_senders();
    traffic(80, 20);
    lanes[1].keep_credits = 1;
    cycles(150);
    barrier(pin);
    expect_drained(600);
    pause_senders();
    cycles(6);
    fork
      cut_snapshot(LARGEST_BEATS / 2, LARGEST_BEATS - LARGEST_BEATS / 2, 40);
      begin
        cycles(20);
        lanes[1].keep_credits = 0;
        lanes[1].send_budget = 1;
      end
    join
    unpause_senders();
    cycles(300);
    barrier(pin);
    expect_drained(600);
    pause_senders();
    cycles(6);
    snapshot(20, 9, 80, 100);
    cycles(10);
    resume();
    cycles(4);
    quiesce(600);
  endtask

  // a receiver after lane 0 that answers each flit on lane 4
  task automatic run_turnaround();
    longint pin;
    bit ok;
    noisy_commands = 1;
    traffic(90, 10);
    lanes[0].turnaround = 1;
    lanes[0].reply_lane = lanes[4];
    lanes[4].send_random = 0;
    lanes[4].send_replies = 1;
    lanes[4].stall_percent = 60;

    // keeping the obligation: the drain ends
    cycles(300);
    barrier(pin);
    expect_drained(1500);
    pause_senders();
    cycles(6);
    snapshot(8, 8, 100, 100);
    resume();
    unpause_senders();
    cycles(300);

    // breaking it: lane 4 runs out of credits and lane 0 never frees its token
    lanes[0].break_obligation = 1;
    lanes[4].hold = 1;
    cycles(120);
    barrier(pin);
    cycles(20);
    lanes[4].hold = 0;
    wait_drained(1500, ok);
    if (ok) begin
      fail("drained although the turnaround receiver holds lane 0");
    end
    resume();
    lanes[0].break_obligation = 0;
    cycles(300);
    quiesce(2000);
  endtask

  // reset in mid-traffic and mid-snapshot, then a flit in the first cycle after it
  task automatic run_reset();
    longint pin;
    noisy_commands = 1;
    traffic(100, 20);
    cycles(300);
    reset_tile(12);
    cycles(300);

    barrier(pin);
    expect_drained(600);
    pause_senders();
    cycles(6);
    fork
      snapshot(200, 200, 100, 100);
      begin
        cycles(150);
        unpause_senders();
        reset_tile(8);
      end
    join
    cycles(300);

    barrier(pin);
    expect_drained(600);
    pause_senders();
    cycles(6);
    snapshot(3, 0, 100, 100);
    resume();
    unpause_senders();
    cycles(200);
    reset_tile(32);
    cycles(100);

    full_buffer_reset();
    quiesce(600);
  endtask

  // core reset with full buffers, full receivers and the senders at 0 credits; the array's ends are
  // reset with the tile and send again in the first cycle that the tile allows
  task automatic full_buffer_reset();
    longint start[LANES];
    int rate;
    quiesce(600);
    foreach (lanes[k]) begin
      lanes[k].send_random = 1;
      lanes[k].send_percent = 100;
      lanes[k].stall_percent = 0;
    end
    fill_buffers(200);
    foreach (lanes[k]) begin
      if (lanes[k].credits != 0 || lanes[k].credit_due.size() != 0) begin
        fail($sformatf("%s sender not at 0 credits before the reset: %s", lanes[k].name, lanes[k].state_text()));
      end
    end
    @(stepped);
    rst_n = 1'b0;
    foreach (lanes[k]) begin
      lanes[k].hold = 0;
      lanes[k].send_budget = -1;
    end
    cycles(32);
    rst_n = 1'b1;
    cycles(RESET_EDGES + 1);
    foreach (lanes[k]) begin
      if (lanes[k].first_send != release_cycle) begin
        fail($sformatf("%s sent first in cycle %0d, the reset released in cycle %0d", lanes[k].name,
                       lanes[k].first_send, release_cycle));
      end
      start[k] = lanes[k].delivered;
    end
    cycles(1000);
    rate = lowest_delivered(start, 8'hFF);
    $display("after the full-buffer reset: lowest lane %0d flits in 1000 cycles", rate);
    if (rate * 8 < 990 * (DEPTH < 8 ? DEPTH : 8)) begin
      fail($sformatf("lowest lane carried %0d flits in the 1000 cycles after the reset", rate));
    end
  endtask

  // BARRIER and RESUME on idle channels: each token on every lane at its earliest cycle
  task automatic idle_epoch();
    longint pin;
    longint resume_at;
    barrier(pin);
    cycles(5);
    foreach (lanes[k]) begin
      if (lanes[k].barrier_cycle != pin + 4) begin
        fail($sformatf("%s BARRIER token in cycle %0d, expected %0d", lanes[k].name, lanes[k].barrier_cycle, pin + 4));
      end
    end
    expect_drained(40);
    cycles(2);
    issue(TILE_RESUME, 0, 0, resume_at);
    cycles(5);
    foreach (lanes[k]) begin
      if (lanes[k].resume_cycle != resume_at + 4) begin
        fail($sformatf("%s RESUME token in cycle %0d, expected %0d", lanes[k].name, lanes[k].resume_cycle,
                       resume_at + 4));
      end
    end
    settle(40);
    foreach (lanes[k]) begin
      if (lanes[k].counter != RX_DEPTH) begin
        fail($sformatf("%s token credits not back: %s", lanes[k].name, lanes[k].state_text()));
      end
    end
  endtask

  // receivers that keep every credit hold the tokens in the tile, and the resume finds them unsent;
  // lane stuck keeps its BARRIER token, lane late_lane sends it and keeps the RESUME token
  task automatic stuck_epoch(int stuck, int late_lane);
    longint pin;
    longint owed_at_resume[LANES];
    int ahead;
    bit full;
    traffic(60, 0);
    foreach (lanes[k]) begin
      lanes[k].keep_rule = 1;
      lanes[k].foreign_percent = 5;
    end
    lanes[stuck].hold = 1;
    lanes[late_lane].hold = 1;
    full = 0;
    repeat (400) begin
      @(stepped);
      full = lanes[stuck].counter == 0 && lanes[late_lane].counter == 0 && lanes[stuck].outstanding.size() >= 3
             && lanes[late_lane].outstanding.size() >= 3;
      if (full) begin
        break;
      end
    end
    if (!full) begin
      fail("held receivers did not fill");
    end
    barrier(pin);
    ahead = 0;
    foreach (lanes[late_lane].outstanding[j]) begin
      if (lanes[late_lane].outstanding[j].cycle <= pin) begin
        ahead++;
      end
    end
    lanes[late_lane].hold = 0;
    lanes[late_lane].free_limit = ahead + 1;
    cycles(60);
    if (lanes[stuck].barrier_cycle >= 0 || lanes[late_lane].barrier_cycle < 0) begin
      fail($sformatf("BARRIER tokens of lanes %0d and %0d not as held", stuck, late_lane));
    end
    if (tokens_due !== 1'b1 || drained !== 1'b0) begin
      fail($sformatf("tokens_due %b and drained %b with a BARRIER token held", tokens_due, drained));
    end
    foreach (lanes[k]) begin
      owed_at_resume[k] = lanes[k].owed();
    end
    resume();
    cycles(40);
    foreach (lanes[k]) begin
      if (lanes[k].owed() != 0 && lanes[k].owed() >= owed_at_resume[k]) begin
        fail($sformatf("%s kept credits not returned after the resume: %s", lanes[k].name, lanes[k].state_text()));
      end
    end
    if (lanes[stuck].barrier_cycle >= 0 || lanes[late_lane].resume_cycle >= 0 || tokens_due !== 1'b1) begin
      fail("tokens left a full receiver, or tokens_due fell while they wait");
    end

    // the held tokens leave once the receivers free their entries
    lanes[stuck].hold = 0;
    lanes[stuck].stall_percent = 70;
    cycles(120);
    if (lanes[stuck].resume_cycle < 0) begin
      fail($sformatf("%s tokens not sent after its receiver freed entries", lanes[stuck].name));
    end
    lanes[late_lane].free_limit = -1;
    cycles(40);
    if (lanes[late_lane].resume_cycle < 0 || tokens_due !== 1'b0) begin
      fail($sformatf("%s RESUME token not sent, or tokens_due %b", lanes[late_lane].name, tokens_due));
    end
    lanes[stuck].stall_percent = 0;
    cycles(100);
  endtask

  // tokens on idle channels, tokens held by full receivers, and a reset with tokens unsent
  task automatic run_tokens();
    longint pin;
    idle_epoch();
    cycles(4);
    idle_epoch();

    stuck_epoch(1, 6);
    quiesce(600);
    stuck_epoch(7, 2);
    barrier(pin);
    expect_drained(600);
    cycles(10);
    resume();
    quiesce(600);

    // reset while tokens are still to be sent
    traffic(60, 0);
    lanes[3].hold = 1;
    cycles(100);
    barrier(pin);
    cycles(20);
    if (tokens_due !== 1'b1) begin
      fail("tokens_due low with a BARRIER token held by a full receiver");
    end
    lanes[3].hold = 0;
    reset_tile(32);
    cycles(100);
    quiesce(600);
    idle_epoch();

    // empty buffers and no beats, the check value of the specification at D = 12
    barrier(pin);
    expect_drained(40);
    cycles(6);
    snapshot(0, 0, 100, 100);
    if (DEPTH == 12 && (snap_words !== 11'd291 || snap_misr !== 32'h8FDA_C0C7)) begin
      fail($sformatf("empty snapshot: %0d words, signature %08h", snap_words, snap_misr));
    end
    cycles(4);
    resume();
    settle(60);
  endtask

  // a second BARRIER before RESUME, on idle channels, with the first BARRIER token held by full
  // receivers and flits behind it, after the tokens have gone, and during a snapshot
  task automatic run_repeat();
    longint pin;
    longint again;
    int behind;
    bit full;
    barrier(pin);
    cycles(8);
    issue(TILE_BARRIER, 0, 0, again);
    cycles(5);
    foreach (lanes[k]) begin
      if (lanes[k].barrier_cycle != pin + 4) begin
        fail($sformatf("%s BARRIER token in cycle %0d, expected %0d", lanes[k].name, lanes[k].barrier_cycle, pin + 4));
      end
    end
    expect_drained(40);
    cycles(20);
    resume();
    settle(60);

    traffic(70, 0);
    lanes[2].hold = 1;
    lanes[5].hold = 1;
    full = 0;
    repeat (400) begin
      @(stepped);
      full = lanes[2].counter == 0 && lanes[5].counter == 0 && lanes[2].outstanding.size() >= 3
             && lanes[5].outstanding.size() >= 3;
      if (full) begin
        break;
      end
    end
    if (!full) begin
      fail("held receivers did not fill");
    end
    barrier(pin);
    cycles(20);
    behind = 0;
    foreach (lanes[2].outstanding[j]) begin
      behind += lanes[2].outstanding[j].cycle > pin;
    end
    if (behind == 0) begin
      fail($sformatf("no flit behind the held BARRIER token: %s", lanes[2].state_text()));
    end
    issue(TILE_BARRIER, 0, 0, again);
    cycles(30);
    if (lanes[2].barrier_cycle >= 0 || lanes[5].barrier_cycle >= 0 || tokens_due !== 1'b1 || drained !== 1'b0) begin
      fail($sformatf("held BARRIER tokens after the second BARRIER: tokens_due %b, drained %b", tokens_due, drained));
    end
    lanes[2].hold = 0;
    lanes[5].hold = 0;
    expect_drained(600);

    // drained, then frozen under a snapshot
    cycles(10);
    issue(TILE_BARRIER, 0, 0, again);
    cycles(20);
    pause_senders();
    cycles(6);
    fork
      snapshot(20, 12, 100, 100);
      begin
        cycles(12);
        issue(TILE_BARRIER, 0, 0, again);
      end
    join
    cycles(10);
    resume();
    unpause_senders();
    cycles(100);
    foreach (lanes[k]) begin
      if (lanes[k].resume_cycle < 0) begin
        fail($sformatf("%s no RESUME token after the second BARRIER", lanes[k].name));
      end
    end
    $display("second BARRIER ignored on idle channels, %0d flits behind a held token, drained and in a snapshot",
             behind);
    quiesce(1500);
  endtask

  // Clock gating, with probes at the gate cells: every gate passes every edge in reset, none passes
  // one in an idle tile, an empty frozen one or at an idle lane under load on the others.
  task automatic run_gates();
    longint pin;
    string every_gate[$];
    string busy_gates[$];
    if (gate_names.size() == 0) begin
      fail("no clock gate probes bound, so the gates cannot be judged");
      return;
    end

    // the reset stage and the gate's latch take two edges
    @(stepped);
    rst_n = 1'b0;
    cycles(3);
    mark_gates();
    cycles(8);
    check_gates_open("in reset");
    rst_n = 1'b1;
    cycles(RESET_EDGES + 1);

    // idle after traffic
    traffic(80, 10);
    cycles(300);
    quiesce(600);
    cycles(4);
    mark_gates();
    cycles(100);
    void'(check_gates_closed(every_gate, "in an idle tile"));

    // drained with empty buffers
    barrier(pin);
    expect_drained(40);
    cycles(4);
    mark_gates();
    cycles(40);
    void'(check_gates_closed(every_gate, "in an empty drained tile"));
    resume();
    settle(60);

    // lanes 0, 4, 6 and 7 idle
    foreach (lanes[k]) begin
      lanes[k].send_random = k inside {1, 2, 3, 5};
      lanes[k].send_percent = 100;
      lanes[k].stall_percent = 0;
      lanes[k].send_budget = -1;
    end
    cycles(200);
    mark_gates();
    cycles(200);
    busy_gates.push_back("u_root_gate");
    foreach (lanes[k]) begin
      if (k inside {1, 2, 3, 5}) begin
        busy_gates.push_back($sformatf("g_lane[%0d].", k));
        busy_gates.push_back($sformatf("g_channel_gate[%0d]", k));
      end
    end
    void'(check_gates_closed(busy_gates, "with lanes 0, 4, 6 and 7 idle"));
    quiesce(600);
  endtask

  // random epochs with random loads, snapshots, cancels, late flits and resets
  task automatic run_random();
    longint pin;
    int send_percent;
    int stall_percent;
    int beats_north;
    int beats_south;
    int north_percent;
    int south_percent;
    noisy_commands = 1;
    for (int round = 0; round < 8; round++) begin
      send_percent = 30 + int'(random.below(71));
      stall_percent = int'(random.below(40));
      traffic(send_percent, stall_percent);
      foreach (lanes[k]) begin
        lanes[k].keep_credits = random.chance(30) ? int'(random.below(3)) : 0;
        lanes[k].keep_rule = random.chance(50);
        lanes[k].foreign_percent = random.chance(20) ? 5 : 0;
      end

      // a barrier soon after a resume meets credits still owed from the last epoch
      if (random.chance(30)) begin
        cycles(3 + int'(random.below(6)));
      end else begin
        cycles(50 + int'(random.below(200)));
      end
      barrier(pin);
      if (random.chance(20)) begin
        cycles(6 + int'(random.below(12)));
        resume();
        cycles(50);
        continue;
      end
      expect_drained(1500);
      if (random.chance(75)) begin
        beats_north = int'(random.below(60));
        beats_south = int'(random.below(60));
        north_percent = 30 + int'(random.below(71));
        south_percent = random.chance(50) ? 100 : 30 + int'(random.below(71));
        pause_senders();
        cycles(6);
        fork
          snapshot(beats_north, beats_south, north_percent, south_percent);
          begin
            cycles(10);
            foreach (lanes[k]) begin
              if (lanes[k].keep_credits > 0 && random.chance(50)) begin
                lanes[k].keep_credits = 0;
                lanes[k].send_budget = 1;
              end
            end
          end
        join
        if (random.chance(20)) begin
          reset_tile(8 + int'(random.below(8)));
          cycles(50);
          continue;
        end
      end
      pause_senders();
      cycles(6);
      resume();
      cycles(4);
      unpause_senders();
    end
    quiesce(1500);
  endtask

  initial begin
    int seed;
    int traced;
    longint token_delay;
    seed = 1;
    token_delay = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random = new(longint'(seed) * 7919);
    for (int k = 0; k < LANES; k++) begin
      lanes[k] = new($sformatf("lane %0d", k), DEPTH, RX_DEPTH, longint'(seed) * 1000 + k);
    end
    foreach (lanes[k]) begin
      lanes[k].partner = lanes[k ^ 4];
    end
    if ($value$plusargs("trace_lane=%d", traced)) begin
      lanes[traced].trace = 1;
    end
    north_stream = new("north snapshot port", longint'(seed) * 31 + 1);
    south_stream = new("south snapshot port", longint'(seed) * 31 + 2);
    north_stream.valid_percent = 0;
    south_stream.valid_percent = 0;

    reset_tile(10);
    case (test)
      "workload": run_workload();
      "partial": run_partial();
      "idle": run_idle();
      "epoch": run_epoch();
      "late": run_late();
      "turnaround": run_turnaround();
      "reset": run_reset();
      "random": run_random();
      "tokens": run_tokens();
      "repeat": run_repeat();
      "gates": run_gates();
      default: fail($sformatf("unknown test %s", test));
    endcase
    foreach (lanes[k]) begin
      if (lanes[k].token_delay > token_delay) begin
        token_delay = lanes[k].token_delay;
      end
    end
    if (token_delay > 0) begin
      $display("tokens lagged their earliest cycle by up to %0d cycles", token_delay);
    end
    finish_run(test);
  end

endmodule
