package qdc_tb_pkg;

  import qdc_pkg::*;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // the channel loads its token no earlier than the cycle after the marker's, one later than its first send
  localparam int TOKEN_SLACK = 1;

  // token codes on the sideband; the array may send either code as data, which the tile forwards
  localparam logic [7:0] BARRIER_TOKEN_SIDE = 8'hFF;
  localparam logic [7:0] RESUME_TOKEN_SIDE = 8'hFE;

  // the first buffered flit follows the RESUME token by one cycle at the earliest, and by one more at most
  localparam int RESUME_SLACK = 1;

  typedef struct packed {
    logic [7:0] side;
    logic [63:0] data;
  } flit_t;

  typedef struct {
    flit_t flit;
    longint cycle;
  } sent_flit_t;

  typedef struct {
    longint arrival;
    longint reply;
  } rx_entry_t;

  // error reporting
  int errors = 0;
  longint now = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", now, text);
    end
  endfunction

  function automatic void finish_run(string run);
    if (errors == 0) begin
      $display("run %s: no errors", run);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: run %s, %0d errors", run, errors);
    end
    $finish;
  endfunction

  // Clock gates and SRAM cells as the probes of the gate and fault benches see them. The probes are
  // bound to the kit's cells, whose names a flattened netlist keeps, so a bench without them finds
  // these lists empty.
  localparam int GATE_LIMIT = 2048;

  string gate_names[$];
  string gate_paths[$];
  longint gate_clock_edges[GATE_LIMIT];
  longint gate_edges[GATE_LIMIT];

  int sram_probes = 0;
  logic [COLUMNS-1:0] fault_columns = '0;
  int fault_address = 0;
  int fault_bit = 0;
  logic fault_value = 1'b0;

  // the instance path below dut, without the cell and the probe
  function automatic string probe_scope(string path);
    int start;
    int stop;
    start = 0;
    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    end
    stop = path.len() - 1;
    for (int dots = 0; dots < 2 && stop > start; stop--) begin
      if (path[stop] == ".") begin
        dots++;
      end
    end
    return path.substr(start, stop);
  endfunction

  function automatic int gate_register(string path);
    if (gate_names.size() >= GATE_LIMIT) begin
      fail($sformatf("more than %0d clock gates", GATE_LIMIT));
      return GATE_LIMIT - 1;
    end
    gate_names.push_back(probe_scope(path));
    gate_paths.push_back(path);
    return gate_names.size() - 1;
  endfunction

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  longint gate_clock_mark[GATE_LIMIT];
  longint gate_edge_mark[GATE_LIMIT];

  function automatic void mark_gates();
    foreach (gate_names[i]) begin
      gate_clock_mark[i] = gate_clock_edges[i];
      gate_edge_mark[i] = gate_edges[i];
    end
  endfunction

  function automatic bit gate_named(int index, string parts[$]);
    foreach (parts[j]) begin
      if (has_text(gate_names[index], parts[j])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // every gate but those named by a part of skip passed no edge since the mark; returns their number
  function automatic int check_gates_closed(string skip[$], string when);
    int judged;
    int open;
    judged = 0;
    open = 0;
    foreach (gate_names[i]) begin
      if (gate_named(i, skip)) begin
        continue;
      end
      judged++;
      if (gate_edges[i] != gate_edge_mark[i]) begin
        open++;
        fail($sformatf("clock gate %s passed %0d of %0d edges %s", gate_names[i], gate_edges[i] - gate_edge_mark[i],
                       gate_clock_edges[i] - gate_clock_mark[i], when));
      end
    end
    if (judged == 0) begin
      fail($sformatf("no clock gate judged %s", when));
    end
    $display("%0d clock gates judged %s, %0d passed an edge", judged, when, open);
    return judged;
  endfunction

  // every gate passed every edge of its clock since the mark, and had some
  function automatic void check_gates_open(string when);
    string none[$];
    check_gates_open_except(none, when);
  endfunction

  // A gate is exempt when its full instance path holds every part, so that names joined by '.' or '/',
  // or escaped, in a flattened netlist match as in RTL.
  function automatic bit gate_path_holds(int index, string parts[$]);
    if (parts.size() == 0) begin
      return 0;
    end
    foreach (parts[j]) begin
      if (!has_text(gate_paths[index], parts[j])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // as check_gates_open, but the exempt gates must have passed none of their clock's edges
  function automatic void check_gates_open_except(string exempt[$], string when);
    int shut;
    int kept;
    longint passed;
    longint edges;
    string name;
    shut = 0;
    kept = 0;
    name = "";
    foreach (exempt[j]) begin
      name = {name, j == 0 ? "" : " and ", exempt[j]};
    end
    foreach (gate_names[i]) begin
      passed = gate_edges[i] - gate_edge_mark[i];
      edges = gate_clock_edges[i] - gate_clock_mark[i];
      if (gate_path_holds(i, exempt)) begin
        kept++;
        if (edges == 0 || passed != 0) begin
          fail($sformatf("clock gate %s passed %0d of %0d edges %s, expected none", gate_names[i], passed, edges,
                         when));
        end
      end else if (edges == 0 || passed != edges) begin
        shut++;
        fail($sformatf("clock gate %s passed %0d of %0d edges %s", gate_names[i], passed, edges, when));
      end
    end
    if (exempt.size() == 0) begin
      $display("%0d clock gates judged %s, %0d held an edge back", gate_names.size(), when, shut);
      return;
    end
    if (kept == 0) begin
      fail($sformatf("no clock gate with %s in its name %s", name, when));
    end
    $display("%0d clock gates judged %s, %0d held an edge back, and %0d with %s in the name judged shut",
             gate_names.size() - kept, when, shut, kept, name);
  endfunction

  // column c of the top, from "g_column[c]" in a path, or -1
  function automatic int path_column(string path);
    for (int i = 0; i + 11 <= path.len(); i++) begin
      if (path.substr(i, i + 8) == "g_column[" && path[i + 10] == "]") begin
        return path[i + 9] - "0";
      end
    end
    return -1;
  endfunction

  // the clock gate of column c's SRAM, or -1
  function automatic int sram_gate(int column);
    foreach (gate_names[i]) begin
      if (has_text(gate_names[i], "u_sram_clock_gate") && path_column(gate_names[i]) == column) begin
        return i;
      end
    end
    return -1;
  endfunction

  // since the mark, the SRAM clock gates of the columns in owned passed at least least edges each,
  // and those of the other columns none
  function automatic void check_sram_gates(logic [COLUMNS-1:0] owned, longint least, string when);
    int index;
    longint passed;
    string counts;
    counts = "";
    for (int c = 0; c < COLUMNS; c++) begin
      index = sram_gate(c);
      if (index < 0) begin
        fail($sformatf("no probe at the SRAM clock gate of column %0d", c));
        continue;
      end
      passed = gate_edges[index] - gate_edge_mark[index];
      counts = {counts, $sformatf(" %0d", passed)};
      if (owned[c] && passed < least) begin
        fail($sformatf("SRAM clock gate of column %0d passed %0d of %0d edges %s, expected at least %0d", c, passed,
                       gate_clock_edges[index] - gate_clock_mark[index], when, least));
      end else if (!owned[c] && passed != 0) begin
        fail($sformatf("SRAM clock gate of column %0d passed %0d of %0d edges %s, expected none", c, passed,
                       gate_clock_edges[index] - gate_clock_mark[index], when));
      end
    end
    $display("SRAM clock gates %s, columns %08b owned, edges by column:%s", when, owned, counts);
  endfunction

  // xorshift generator, so that runs repeat in every simulator
  class qdc_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      value = next64() >> 16;
      return int'(value % limit);
    endfunction

    function bit chance(int percent);
      if (percent <= 0) begin
        return 0;
      end
      if (percent >= 100) begin
        return 1;
      end
      return below(100) < percent;
    endfunction
  endclass

  // SEC-DED (39,32)
  function automatic int hamming_position(int index);
    int count;
    count = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          return position;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic logic [38:0] secded_encode(logic [31:0] data);
    logic [6:0] check;
    int position;
    check = '0;
    for (int i = 0; i < 32; i++) begin
      position = hamming_position(i);
      for (int b = 0; b < 6; b++) begin
        if (position[b]) begin
          check[b] = check[b] ^ data[i];
        end
      end
    end
    check[6] = (^data) ^ (^check[5:0]);
    return {check, data};
  endfunction

  // result: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int secded_decode(logic [38:0] word, output logic [31:0] data);
    logic [38:0] recoded;
    logic [5:0] syndrome;
    logic parity;
    data = word[31:0];
    recoded = secded_encode(word[31:0]);
    syndrome = word[37:32] ^ recoded[37:32];
    parity = ^word;
    if (!parity && syndrome == 0) begin
      return 0;
    end
    if (!parity) begin
      return 2;
    end
    if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) begin
      return 1;
    end
    for (int i = 0; i < 32; i++) begin
      if (hamming_position(i) == int'(syndrome)) begin
        data[i] = ~data[i];
        return 1;
      end
    end
    return 2;
  endfunction

  function automatic logic [31:0] misr_next(logic [31:0] signature, logic [31:0] word);
    return {signature[30:0], 1'b0} ^ (signature[31] ? MISR_POLY : 32'h0) ^ word;
  endfunction

  // expected snapshot of one tile
  class qdc_snapshot;
    int depth;
    int beats_north;
    int beats_south;
    flit_t frozen[LANES][$];
    logic [63:0] north[$];
    logic [63:0] south[$];
    bit late;

    function new(int depth_value);
      depth = depth_value;
    endfunction

    function int word_count();
      return 24 * depth + 2 * (beats_north + beats_south) + 3;
    endfunction

    function int occupied();
      int count;
      count = 0;
      for (int k = 0; k < LANES; k++) begin
        count += frozen[k].size();
      end
      return count;
    endfunction

    function logic [31:0] header();
      logic [31:0] word;
      word = '0;
      word[3:0] = 4'(depth);
      word[13:4] = 10'(beats_north);
      word[23:14] = 10'(beats_south);
      word[31:24] = 8'h51;
      return word;
    endfunction

    function logic [31:0] trailer();
      logic [31:0] word;
      word = '0;
      word[0] = late;
      word[7:1] = 7'(occupied());
      word[17:8] = 10'(beats_north);
      word[27:18] = 10'(beats_south);
      return word;
    endfunction

    // stream beats in write order: north and south alternate, then the longer port goes on alone
    function void stream_order(ref logic [63:0] beats[$]);
      int most;
      beats.delete();
      most = beats_north > beats_south ? beats_north : beats_south;
      for (int k = 0; k < most; k++) begin
        if (k < beats_north) begin
          beats.push_back(k < north.size() ? north[k] : 64'h0);
        end
        if (k < beats_south) begin
          beats.push_back(k < south.size() ? south[k] : 64'h0);
        end
      end
    endfunction

    function void image(ref logic [31:0] words[$]);
      logic [63:0] beats[$];
      logic [31:0] signature;
      flit_t flit;
      words.delete();
      words.push_back(header());
      for (int k = 0; k < LANES; k++) begin
        for (int j = 0; j < depth; j++) begin
          if (j < frozen[k].size()) begin
            flit = frozen[k][j];
            words.push_back(flit.data[31:0]);
            words.push_back(flit.data[63:32]);
            words.push_back({23'b0, 1'b1, flit.side});
          end else begin
            words.push_back(32'h0);
            words.push_back(32'h0);
            words.push_back(32'h0);
          end
        end
      end
      stream_order(beats);
      foreach (beats[i]) begin
        words.push_back(beats[i][31:0]);
        words.push_back(beats[i][63:32]);
      end
      words.push_back(trailer());
      signature = MISR_SEED;
      foreach (words[i]) begin
        signature = misr_next(signature, words[i]);
      end
      words.push_back(signature);
    endfunction
  endclass

  // snapshot port source of one half column
  class qdc_stream;
    string name;
    qdc_random random;
    int valid_percent;
    bit valid;
    logic [63:0] data;
    logic [63:0] taken[$];
    longint taken_cycle[$];
    int limit;

    function new(string name_value, longint unsigned seed);
      name = name_value;
      random = new(seed);
      valid_percent = 100;
      clear();
    endfunction

    function void clear();
      valid = 0;
      data = '0;
      taken.delete();
      taken_cycle.delete();
      limit = 0;
    endfunction

    function void start(int beats);
      taken.delete();
      taken_cycle.delete();
      limit = beats;
    endfunction

    // called once a cycle with the ready seen in that cycle; returns valid and data for it
    function void step(longint cycle, logic ready, bit judge, output logic out_valid,
                       output logic [63:0] out_data);
      if (judge && $isunknown(ready)) begin
        fail($sformatf("%s ready unknown", name));
      end
      if (!valid && random.chance(valid_percent)) begin
        valid = 1;
        data = random.next64();
      end
      if (judge && ready === 1'b1 && taken.size() >= limit) begin
        fail($sformatf("%s ready with %0d of %0d beats taken", name, taken.size(), limit));
      end
      out_valid = valid;
      out_data = data;
      if (judge && valid && ready === 1'b1) begin
        taken.push_back(data);
        taken_cycle.push_back(cycle);
        valid = 0;
      end
    endfunction
  endclass

  typedef enum int {
    CREDIT_NORMAL,
    CREDIT_BEFORE_BARRIER,
    CREDIT_FROZEN,
    CREDIT_RESUMING
  } credit_state_t;

  // one lane: the array's sender before the tile, its receiver after it, and the scoreboard
  class qdc_lane;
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
    int keep_credits;
    int send_budget;
    bit send_replies;
    flit_t replies[$];
    longint replies_sent;
    sent_flit_t outstanding[$];
    longint last_send;

    // the sending element stops between the tokens on any of the lanes it receives
    qdc_lane element_inputs[$];

    // flits the sender has paid for but that are held on their way to the tile
    int park_flits;
    int link_release;
    flit_t link[$];

    // receiver
    rx_entry_t held[$];
    int stall_percent;
    bit hold;
    bit turnaround;
    bit break_obligation;
    qdc_lane reply_lane;
    longint replies_asked;
    longint last_credit;
    bit between_tokens;

    // channel model and scoreboard
    int counter;
    longint delivered;
    longint pulses;
    longint last_delivered_send;

    // epoch
    bit epoch;
    bit exact_commands;
    longint barrier_pin;
    longint resume_pin;
    longint resume_effective;
    bit resume_asked;
    longint token_due;
    longint token_delay;
    bit token_seen;
    longint token_cycle;
    bit resume_token_seen;
    longint resume_token_cycle;
    longint predict_from;
    longint ahead_limit;
    longint behind_limit;
    int token_wait;
    longint split_last;
    longint split_next;
    longint epoch_last_pulse;
    longint epochs;
    credit_state_t credit_state;

    function new(string name_value, int depth_value, int rx_depth_value, longint unsigned seed);
      name = name_value;
      depth = depth_value;
      rx_depth = rx_depth_value;
      random = new(seed);
      send_random = 0;
      send_percent = 100;
      keep_credits = 0;
      send_budget = -1;
      send_replies = 0;
      stall_percent = 0;
      hold = 0;
      turnaround = 0;
      break_obligation = 0;
      reply_lane = null;
      exact_commands = 0;
      trace = 0;
      reset_model();
      active = 0;
    endfunction

    // the array's lane is reset with the chip
    function void reset_model();
      credits = depth;
      credit_due.delete();
      replies.delete();
      replies_sent = 0;
      outstanding.delete();
      park_flits = 0;
      link_release = 0;
      link.delete();
      held.delete();
      replies_asked = 0;
      between_tokens = 0;
      counter = rx_depth;
      delivered = 0;
      pulses = 0;
      last_delivered_send = -1;
      last_credit = -1;
      last_send = -1;
      epoch = 0;
      barrier_pin = -1;
      resume_pin = -1;
      resume_effective = NEVER;
      resume_asked = 0;
      token_due = -1;
      token_delay = 0;
      token_seen = 0;
      token_cycle = -1;
      resume_token_seen = 0;
      resume_token_cycle = -1;
      predict_from = NEVER;
      ahead_limit = -1;
      behind_limit = NEVER;
      token_wait = 0;
      split_last = -1;
      split_next = NEVER;
      epoch_last_pulse = -1;
      epochs = 0;
      credit_state = CREDIT_NORMAL;
    endfunction

    // commands as they reach this lane's tile; without a pin cycle the barrier's place is open until
    // set_barrier_window bounds it
    function void barrier(longint pin_cycle);
      if (active && epoch && !resume_token_seen) begin
        fail($sformatf("%s new barrier before the tokens of the last epoch: BARRIER token %0b, RESUME token %0b",
                       name, token_seen, resume_token_seen));
      end
      if (epoch && resume_token_seen) begin
        epochs++;
      end
      epoch = 1;
      barrier_pin = pin_cycle;
      resume_pin = -1;
      resume_effective = NEVER;
      resume_asked = 0;
      token_due = -1;
      token_seen = 0;
      token_cycle = -1;
      resume_token_seen = 0;
      resume_token_cycle = -1;
      predict_from = NEVER;
      ahead_limit = pin_cycle;
      behind_limit = pin_cycle >= 0 ? pin_cycle : NEVER;
      token_wait = 0;
      split_last = -1;
      split_next = NEVER;
      epoch_last_pulse = -1;
      credit_state = exact_commands ? CREDIT_NORMAL : CREDIT_BEFORE_BARRIER;
    endfunction

    // flits on the input pins up to cycle low are ahead of the barrier, and those after cycle high behind it
    function void set_barrier_window(longint low, longint high);
      ahead_limit = low;
      behind_limit = high;
      if (token_seen) begin
        check_split();
      end
    endfunction

    function void check_split();
      if (split_last > behind_limit || split_next <= ahead_limit) begin
        fail($sformatf("%s BARRIER token between flits sent in cycles %0d and %0d, barrier between cycles %0d and %0d",
                       name, split_last, split_next, ahead_limit, behind_limit));
      end
    endfunction

    // forwarding and the owed credits restart together, up to three cycles after the earliest one;
    // the first credit pulse after the resume fixes that cycle
    function void resume(longint pin_cycle);
      resume_pin = pin_cycle;
      resume_effective = pin_cycle + 6;
      resume_asked = 1;
      if (!exact_commands) begin
        credit_state = CREDIT_RESUMING;
      end
    endfunction

    function bit resume_certain(longint cycle);
      return resume_asked && cycle >= resume_effective;
    endfunction

    function bit frozen_window(longint cycle);
      if (!epoch || !exact_commands) begin
        return 0;
      end
      if (cycle < barrier_pin + 3) begin
        return 0;
      end
      return !resume_certain(cycle);
    endfunction

    function bit element_frozen();
      foreach (element_inputs[i]) begin
        if (element_inputs[i].between_tokens) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function longint owed();
      return delivered - pulses;
    endfunction

    function bit settled();
      return outstanding.size() == 0 && held.size() == 0 && pulses == delivered && link.size() == 0
             && credits + credit_due.size() == depth && counter == rx_depth && replies.size() == 0;
    endfunction

    function bit tokens_closed();
      return !epoch || resume_token_seen;
    endfunction

    function string state_text();
      return $sformatf("%s: %0d in flight, %0d held by the receiver, %0d credits owed, sender credits %0d+%0d of %0d, tile credits %0d of %0d, %0d replies waiting, %0d parked",
                       name, outstanding.size(), held.size(), owed(), credits, credit_due.size(), depth,
                       counter, rx_depth, replies.size(), link.size());
    endfunction

    function void check_settled();
      if (!settled()) begin
        fail($sformatf("lane not settled, %s", state_text()));
      end
    endfunction

    // channel drained as the tile sees it at the end of this cycle
    function bit drained_now();
      return epoch && token_seen && !resume_token_seen && counter == rx_depth;
    endfunction

    function flit_t random_flit();
      flit_t flit;
      flit.side = 8'(random.below(255));
      flit.data = random.next64();
      return flit;
    endfunction

    // one cycle: outputs seen in the cycle in, inputs for the cycle out
    function void step(longint cycle, logic out_valid, flit_t out_flit, logic up_credit,
                       output logic in_valid, output flit_t in_flit, output logic down_credit);
      bit head_match;
      bit is_barrier;
      bit is_resume;
      bit is_data;
      bit predicted;
      bit expect_token;
      bit expect_data;
      bit head_ready;
      bit head_ahead;
      bit may_forward;
      bit expect_pulse;
      bit token_optional;
      bit resumed_phase;
      bit uncertain;
      bit send;
      bit chosen;
      longint owed_before;
      rx_entry_t entry;
      flit_t flit;

      in_valid = 0;
      in_flit = '0;
      down_credit = 0;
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

      // an epoch ends once its RESUME token is out and the buffered flits may follow
      if (epoch && resume_token_seen && cycle >= predict_from && (!exact_commands || resume_certain(cycle))) begin
        epoch = 0;
        epochs++;
        if (exact_commands) begin
          credit_state = CREDIT_NORMAL;
        end
      end
      resumed_phase = epoch && resume_asked && (!exact_commands || cycle >= resume_pin + 3);
      uncertain = resumed_phase && exact_commands && !resume_certain(cycle);

      // a token code that matches the oldest flit in the tile is that flit
      head_match = outstanding.size() > 0 && outstanding[0].flit === out_flit;
      is_barrier = out_valid && out_flit.side == BARRIER_TOKEN_SIDE && !head_match;
      is_resume = out_valid && out_flit.side == RESUME_TOKEN_SIDE && !head_match;
      is_data = out_valid && !is_barrier && !is_resume;

      // channel model: what the tile must put out in this cycle
      head_ready = outstanding.size() > 0 && outstanding[0].cycle + 3 <= cycle && counter > 0;
      head_ahead = outstanding.size() > 0 && outstanding[0].cycle <= ahead_limit;
      predicted = 1;
      expect_token = 0;
      expect_data = 0;
      token_optional = 0;
      if (!epoch) begin
        expect_data = head_ready;
      end else if (exact_commands && !resumed_phase) begin
        may_forward = cycle < barrier_pin + 3 || head_ahead;
        if (!token_seen && !head_ahead && cycle >= barrier_pin + 3 && counter > 0) begin
          if (token_due < 0) begin
            token_due = cycle;
          end
          expect_token = cycle >= token_due + TOKEN_SLACK;
          token_optional = !expect_token;
        end else begin
          expect_data = head_ready && may_forward && !token_seen;
        end
      end else begin
        predicted = 0;
      end

      if (trace) begin
        $display("trace %s cycle %0d: out %0b side %02h credit %0b, expect token %0b data %0b predicted %0b, counter %0d, epoch %0b barrier %0d resume %0d, tokens %0b%0b, head %0d",
                 name, cycle, out_valid, out_flit.side, up_credit, expect_token, expect_data, predicted, counter,
                 epoch, barrier_pin, resume_pin, token_seen, resume_token_seen,
                 outstanding.size() > 0 ? outstanding[0].cycle : -1);
      end
      if (predicted) begin
        if (expect_token && !is_barrier) begin
          fail($sformatf("%s BARRIER token expected, output valid %0b side %02h", name, out_valid, out_flit.side));
        end
        if (expect_data && !is_data) begin
          fail($sformatf("%s flit sent in cycle %0d expected at the output, valid %0b side %02h",
                         name, outstanding[0].cycle, out_valid, out_flit.side));
        end
        if (!expect_token && !expect_data && out_valid && !(token_optional && is_barrier)) begin
          fail($sformatf("%s output valid (side %02h) where none was due: %s", name, out_flit.side, state_text()));
        end
      end else if (out_valid) begin
        if (counter <= 0) begin
          fail($sformatf("%s output with no downstream credit", name));
        end
        if (is_data && (outstanding.size() == 0 || outstanding[0].cycle + 3 > cycle)) begin
          fail($sformatf("%s flit at the output earlier than its input allows", name));
        end
      end

      // tokens after a resume at known pins go out as soon as a credit allows
      if (exact_commands && resumed_phase) begin
        if (!token_seen && !head_ahead && counter > 0 && !is_barrier) begin
          token_wait++;
        end else if (token_seen && !resume_token_seen && cycle >= resume_pin + 4 && counter > 0 && !is_resume) begin
          token_wait++;
        end else begin
          token_wait = 0;
        end
        if (token_wait > TOKEN_SLACK + 1) begin
          fail($sformatf("%s %s token held back with a credit free", name, token_seen ? "RESUME" : "BARRIER"));
          token_wait = 0;
        end
      end

      // scoreboard
      owed_before = owed();
      if (is_barrier) begin
        if (out_flit.data !== 64'h0) begin
          fail($sformatf("%s BARRIER token data %016h", name, out_flit.data));
        end
        if (!epoch || token_seen) begin
          fail($sformatf("%s BARRIER token outside an epoch or a second one", name));
        end
        token_seen = 1;
        if (exact_commands && token_due >= 0 && cycle - token_due > token_delay) begin
          token_delay = cycle - token_due;
        end
        token_cycle = cycle;
        split_last = last_delivered_send;
        split_next = outstanding.size() > 0 ? outstanding[0].cycle : NEVER;
        check_split();
        if (credit_state == CREDIT_BEFORE_BARRIER) begin
          credit_state = CREDIT_FROZEN;
        end
      end
      if (is_resume) begin
        if (out_flit.data !== 64'h0) begin
          fail($sformatf("%s RESUME token data %016h", name, out_flit.data));
        end
        if (!epoch || !token_seen || resume_token_seen) begin
          fail($sformatf("%s RESUME token without a BARRIER token ahead of it, or a second one", name));
        end else if (!resume_asked) begin
          fail($sformatf("%s RESUME token before the resume", name));
        end else if (exact_commands && cycle < resume_pin + 4) begin
          fail($sformatf("%s RESUME token %0d cycles after the resume at the pins, 4 at the earliest", name,
                         cycle - resume_pin));
        end
        if (epoch && token_seen) begin
          resume_token_seen = 1;
          resume_token_cycle = cycle;
          predict_from = cycle + 2 + RESUME_SLACK;
        end
      end
      if (is_data) begin
        if (epoch && token_seen && !resume_token_seen) begin
          fail($sformatf("%s flit between the BARRIER and RESUME tokens", name));
        end
        if (epoch && !token_seen && outstanding.size() > 0 && outstanding[0].cycle > behind_limit) begin
          fail($sformatf("%s flit sent in cycle %0d, behind the barrier, left ahead of the BARRIER token", name,
                         outstanding[0].cycle));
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
      if (out_valid) begin
        counter--;
      end

      // upstream credits
      if (uncertain) begin
        if (up_credit && !(owed_before > 0 || is_data)) begin
          fail($sformatf("%s credit pulse with nothing owed", name));
        end
        if (up_credit) begin
          resume_effective = cycle + 1;
        end else if (is_data && last_delivered_send > barrier_pin) begin
          fail($sformatf("%s forwarding restarted without the owed credits", name));
        end
      end else case (credit_state)
        CREDIT_NORMAL: begin
          expect_pulse = !frozen_window(cycle) && (owed_before > 0 || is_data);
          if (up_credit != expect_pulse) begin
            fail($sformatf("%s credit pulse %0b, expected %0b (%0d owed before, flit out %0b)",
                           name, up_credit, expect_pulse, owed_before, is_data));
          end
        end
        CREDIT_BEFORE_BARRIER: begin
          if (up_credit && !(owed_before > 0 || is_data)) begin
            fail($sformatf("%s credit pulse with nothing owed", name));
          end
          if (is_data && !up_credit) begin
            credit_state = CREDIT_FROZEN;
          end
        end
        CREDIT_FROZEN: begin
          if (up_credit) begin
            fail($sformatf("%s credit pulse after the barrier", name));
          end
        end
        default: begin
          if (up_credit && !(owed_before > 0 || is_data)) begin
            fail($sformatf("%s credit pulse with nothing owed", name));
          end
          if (up_credit) begin
            credit_state = CREDIT_NORMAL;
          end
        end
      endcase
      if (up_credit) begin
        pulses++;
        credit_due.push_back(cycle + 5);
        if (epoch) begin
          epoch_last_pulse = cycle;
        end
      end
      if (pulses > delivered) begin
        fail($sformatf("%s credit returned for a flit that has not left", name));
        pulses = delivered;
      end

      // receiver; tokens are freed like flits
      if (out_valid) begin
        entry.arrival = cycle;
        entry.reply = 0;
        if (is_barrier) begin
          between_tokens = 1;
        end
        if (is_resume) begin
          between_tokens = 0;
        end
        if (turnaround && is_data && reply_lane != null) begin
          flit.side = 8'((out_flit.side + 1) % 255);
          flit.data = ~out_flit.data;
          reply_lane.replies.push_back(flit);
          replies_asked++;
          entry.reply = replies_asked;
        end
        held.push_back(entry);
        assert (held.size() <= rx_depth)
        else fail($sformatf("%s receiver overflow: %0d entries held, depth %0d", name, held.size(), rx_depth));
      end
      if (held.size() > 0 && !hold && held[0].arrival + 7 <= cycle && !random.chance(stall_percent)) begin
        if (!(break_obligation && reply_lane != null && held[0].reply > reply_lane.replies_sent)) begin
          void'(held.pop_front());
          down_credit = 1;
          last_credit = cycle;
          counter++;
        end
      end

      // sender; parked flits keep their place ahead of every later one
      while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credits++;
      end
      if (credits + credit_due.size() > depth) begin
        fail($sformatf("%s sender holds more credits than the buffer has entries", name));
      end
      send = 0;
      if (link.size() > 0 && link_release > 0) begin
        flit = link.pop_front();
        link_release--;
        send = 1;
      end else if (credits > keep_credits && send_budget != 0 && !element_frozen()) begin
        chosen = 0;
        if (send_replies && replies.size() > 0) begin
          flit = replies.pop_front();
          replies_sent++;
          chosen = 1;
        end else if (send_random && random.chance(send_percent)) begin
          flit = random_flit();
          chosen = 1;
        end
        if (chosen) begin
          credits--;
          if (send_budget > 0) begin
            send_budget--;
          end
          if (park_flits > 0 || link.size() > 0) begin
            link.push_back(flit);
            if (park_flits > 0) begin
              park_flits--;
            end
          end else begin
            send = 1;
          end
        end
      end
      if (send) begin
        outstanding.push_back('{flit, cycle});
        last_send = cycle;
        in_valid = 1;
        in_flit = flit;
      end
    endfunction
  endclass

endpackage
