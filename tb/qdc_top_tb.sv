module qdc_top_tb;

  import qdc_pkg::*;
  import qdc_tb_pkg::*;

  localparam int DEPTH = BUFFER_DEPTH;
  localparam int ALL_LANES = COLUMNS * LANES;
  localparam int CHAINS = 8 * TILE_CHAINS + TOP_CORE_CHAINS + TOP_REG_CHAINS;

  // march c- on both backgrounds
  localparam int BIST_OPERATIONS = 10 * 2048 * 2;

  // two synchronizer flops, two reset tree stages and the tile's own stage
  localparam int CORE_RESET_EDGES = 5;
  localparam int CORE_QUIET_EDGES = 8;
  localparam int REG_QUIET_EDGES = 4;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int REG_RESET_CYCLES = 8;

  // the array's ends of the channels leave reset in this core_clk cycle after core_rst_n rises
  localparam int ARRAY_RELEASE_CYCLE = 5;

  // shortest resets; core_rst_n also covers four reg_clk cycles and four core_clk cycles more
  localparam int CORE_RESET_MINIMUM = 36;
  localparam int CORE_RESET_MINIMUM_REG = 4;
  localparam int REG_RESET_MINIMUM = 8;

  // registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMAND = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SNAP_BEATS = 8'h03;
  localparam logic [7:0] ADDR_DRAIN_TIMEOUT = 8'h04;
  localparam logic [7:0] ADDR_READOUT_COLUMN = 8'h05;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h06;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h08;
  localparam logic [7:0] ADDR_MISR = 8'h10;
  localparam logic [7:0] ADDR_SNAP_INFO = 8'h18;
  localparam logic [7:0] ADDR_ECC_COUNT = 8'h20;

  localparam int STATUS_SNAPSHOT_VALID = 4;
  localparam int STATUS_DRAINED = 5;
  localparam int STATUS_TERMINATED = 6;
  localparam int STATUS_LATE = 7;
  localparam int STATUS_ILLEGAL = 8;
  localparam int STATUS_TIMEOUT = 9;
  localparam int STATUS_UNCORRECTABLE = 10;
  localparam int STATUS_CORRECTED = 11;
  localparam int STATUS_BIST_FAIL = 12;
  localparam int STATUS_TOKENS_DUE = 13;
  localparam int STATUS_PARITY = 14;
  localparam int COMMAND_PARITY = 8;

  // pins
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [31:0] n_sb_valid = '0;
  logic [255:0] n_sb_side = '0;
  logic [2047:0] n_sb_data = '0;
  logic [31:0] n_sb_credit;
  logic [31:0] n_nb_valid;
  logic [255:0] n_nb_side;
  logic [2047:0] n_nb_data;
  logic [31:0] n_nb_credit = '0;
  logic [7:0] n_snap_valid = '0;
  logic [511:0] n_snap_data = '0;
  logic [7:0] n_snap_ready;
  logic [31:0] s_sb_valid;
  logic [255:0] s_sb_side;
  logic [2047:0] s_sb_data;
  logic [31:0] s_sb_credit = '0;
  logic [31:0] s_nb_valid = '0;
  logic [255:0] s_nb_side = '0;
  logic [2047:0] s_nb_data = '0;
  logic [31:0] s_nb_credit;
  logic [7:0] s_snap_valid = '0;
  logic [511:0] s_snap_data = '0;
  logic [7:0] s_snap_ready;
  logic [1:0] e_term_in = 2'b11;
  logic [1:0] w_term_in = 2'b11;
  logic [1:0] e_term_out;
  logic [1:0] w_term_out;
  logic e_dma_valid;
  logic [31:0] e_dma_data;
  logic e_dma_last;
  logic e_dma_ready = 1'b0;
  logic w_reg_req = 1'b0;
  logic w_reg_we = 1'b0;
  logic [7:0] w_reg_addr = '0;
  logic [31:0] w_reg_wdata = '0;
  logic w_reg_ack;
  logic [31:0] w_reg_rdata;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  qdc_top dut (.*);

  // clocks; the register clock's phase keeps its edges off the core clock's
  real period_ns = 0.7407;
  real reg_period_ns = 5.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #0.185;
    forever begin
      #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
    end
  end

  initial begin
    #(period_ns * 400000.0);
    fail("watchdog: the run did not end");
    finish_run("watchdog");
  end

  // bench state
  string test = "workload";
  longint cycle = 0;
  longint reg_cycle = 0;
  qdc_random random;
  qdc_lane lanes[ALL_LANES];
  qdc_stream north_stream[COLUMNS];
  qdc_stream south_stream[COLUMNS];
  event core_step;
  event reg_step;

  int core_high_edges = 0;
  int core_low_edges = 0;
  int reg_high_edges = 0;
  int reg_low_edges = 0;
  bit core_active = 1'b0;
  bit core_judge = 1'b0;
  bit reg_judge = 1'b0;
  bit core_reset_acted = 1'b0;
  longint core_activated = -1;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      core_low_edges <= 0;
      if (core_high_edges < 1000) begin
        core_high_edges <= core_high_edges + 1;
      end
    end else begin
      core_high_edges <= 0;
      if (core_low_edges < 1000) begin
        core_low_edges <= core_low_edges + 1;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b1) begin
      reg_low_edges <= 0;
      if (reg_high_edges < 1000) begin
        reg_high_edges <= reg_high_edges + 1;
      end
    end else begin
      reg_high_edges <= 0;
      if (reg_low_edges < 1000) begin
        reg_low_edges <= reg_low_edges + 1;
      end
    end
  end

  // lane l = 8c + k; bus bit 4c + k for southbound, 4c + k - 4 for northbound
  function automatic int bus_bit(int lane);
    return 4 * (lane / LANES) + (lane % LANES) % 4;
  endfunction

  function automatic bit southbound(int lane);
    return (lane % LANES) < 4;
  endfunction

  function automatic flit_t pin_flit(logic [255:0] side, logic [2047:0] data, int b);
    flit_t flit;
    flit.side = side[8*b +: 8];
    flit.data = data[64*b +: 64];
    return flit;
  endfunction

  // DMA readout monitor
  bit dma_expected = 1'b0;
  int dma_ready_percent = 100;
  bit dma_hold = 1'b0;
  logic [31:0] dma_words[$];
  bit dma_last_seen = 1'b0;
  int dma_last_index = -1;
  bit dma_was_stalled = 1'b0;
  logic [33:0] dma_stalled_beat = '0;
  longint dma_gaps = 0;
  bit dma_held = 1'b0;
  bit readout_started = 1'b0;

  // neighbour regions on the termination links, 0 east and 1 west; each is an end region, so its own far
  // input is tied and its cumulative flag toward this region is its drained flag at its parity
  bit neighbour_tied[2] = '{1'b1, 1'b1};
  bit neighbour_parity[2] = '{1'b0, 1'b0};
  bit neighbour_drained[2] = '{1'b0, 1'b0};
  bit neighbour_follow[2] = '{1'b0, 1'b0};
  logic [1:0] neighbour_pipe[2] = '{2'b11, 2'b11};
  bit model_parity = 1'b0;
  bit region_drained = 1'b0;
  bit region_never_drained = 1'b0;
  longint east_rise = -1;
  longint west_rise = -1;
  bit drained_history[8];
  logic [1:0] e_in_history[8];
  logic [1:0] w_in_history[8];

  function automatic logic [1:0] neighbour_link(int side);
    if (neighbour_tied[side]) begin
      return 2'b11;
    end
    return neighbour_drained[side] ? 2'(1 << neighbour_parity[side]) : 2'b00;
  endfunction

  // a neighbour's link passes two of its registers
  function automatic void step_neighbours();
    for (int side = 0; side < 2; side++) begin
      if (neighbour_follow[side] && region_drained) begin
        neighbour_drained[side] = 1;
      end
    end
    e_term_in = neighbour_pipe[0];
    w_term_in = neighbour_pipe[1];
    neighbour_pipe[0] = neighbour_link(0);
    neighbour_pipe[1] = neighbour_link(1);
  endfunction

  function automatic void check_quiet_core();
    logic [255:0] flags;
    flags = '0;
    flags[31:0] = n_sb_credit;
    flags[63:32] = n_nb_valid;
    flags[95:64] = s_sb_valid;
    flags[127:96] = s_nb_credit;
    flags[135:128] = n_snap_ready;
    flags[143:136] = s_snap_ready;
    flags[144] = e_dma_valid;
    flags[146:145] = e_term_out;
    flags[148:147] = w_term_out;
    if (flags !== '0) begin
      fail($sformatf("outputs not quiet in core reset: %h", flags[148:0]));
    end
  endfunction

  function automatic bit drained_seen();
    for (int i = 1; i < 8; i++) begin
      if (drained_history[i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit drained_steady();
    for (int i = 1; i < 8; i++) begin
      if (drained_history[i] != drained_history[0]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit input_seen(logic [1:0] history[8], int k);
    for (int i = 1; i < 8; i++) begin
      if (history[i][k] === 1'b1) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit input_steady(logic [1:0] history[8], int k);
    for (int i = 1; i < 8; i++) begin
      if (history[i][k] !== history[0][k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // east out = drained AND west in, west out = drained AND east in, both at the epoch's parity only
  function automatic void check_links();
    int p;
    bit expected;
    p = model_parity;
    for (int i = 7; i > 0; i--) begin
      drained_history[i] = drained_history[i - 1];
      e_in_history[i] = e_in_history[i - 1];
      w_in_history[i] = w_in_history[i - 1];
    end
    drained_history[0] = region_drained;
    e_in_history[0] = e_term_in;
    w_in_history[0] = w_term_in;
    if (e_term_out[1 - p] !== 1'b0 || w_term_out[1 - p] !== 1'b0) begin
      fail($sformatf("link bit of the other parity set: east %b, west %b, parity %0d", e_term_out, w_term_out, p));
    end
    if (e_term_out[p] === 1'b1 && !(drained_seen() && input_seen(w_in_history, p))) begin
      fail("east cumulative link set without the region drained and the west input set");
    end
    if (w_term_out[p] === 1'b1 && !(drained_seen() && input_seen(e_in_history, p))) begin
      fail("west cumulative link set without the region drained and the east input set");
    end
    if (drained_steady() && input_steady(w_in_history, p)) begin
      expected = drained_history[0] && w_in_history[0][p] === 1'b1;
      if (e_term_out[p] !== expected) begin
        fail($sformatf("east cumulative link %b, expected %0b", e_term_out[p], expected));
      end
    end
    if (drained_steady() && input_steady(e_in_history, p)) begin
      expected = drained_history[0] && e_in_history[0][p] === 1'b1;
      if (w_term_out[p] !== expected) begin
        fail($sformatf("west cumulative link %b, expected %0b", w_term_out[p], expected));
      end
    end
  endfunction

  // one core cycle of every model, on the falling edge
  always @(negedge core_clk) begin
    logic in_valid;
    flit_t in_flit;
    logic down_credit;
    logic stream_valid;
    logic [63:0] stream_data;
    int b;

    cycle++;
    now = cycle;

    if (core_rst_n !== 1'b1 || core_high_edges <= ARRAY_RELEASE_CYCLE) begin
      if (core_active) begin
        foreach (lanes[l]) begin
          lanes[l].active = 0;
        end
        foreach (north_stream[c]) begin
          north_stream[c].clear();
          south_stream[c].clear();
        end
        dma_expected = 0;
        dma_was_stalled = 0;
      end
      core_active = 0;
      core_judge = 0;
      if (core_low_edges >= CORE_QUIET_EDGES) begin
        core_reset_acted = 1;
      end
      if (core_reset_acted && (core_low_edges >= CORE_QUIET_EDGES || core_rst_n === 1'b1)) begin
        check_quiet_core();
      end
    end else if (!core_active) begin
      foreach (lanes[l]) begin
        lanes[l].reset_model();
        lanes[l].active = 1;
      end
      core_active = 1;
      core_judge = core_reset_acted;
      core_activated = cycle;
      east_rise = -1;
      west_rise = -1;
      model_parity = 0;
    end

    // lanes
    for (int l = 0; l < ALL_LANES; l++) begin
      b = bus_bit(l);
      if (southbound(l)) begin
        lanes[l].step(cycle, s_sb_valid[b], pin_flit(s_sb_side, s_sb_data, b), n_sb_credit[b],
                      in_valid, in_flit, down_credit);
        n_sb_valid[b] = in_valid;
        n_sb_side[8*b +: 8] = in_flit.side;
        n_sb_data[64*b +: 64] = in_flit.data;
        s_sb_credit[b] = down_credit;
      end else begin
        lanes[l].step(cycle, n_nb_valid[b], pin_flit(n_nb_side, n_nb_data, b), s_nb_credit[b],
                      in_valid, in_flit, down_credit);
        s_nb_valid[b] = in_valid;
        s_nb_side[8*b +: 8] = in_flit.side;
        s_nb_data[64*b +: 64] = in_flit.data;
        n_nb_credit[b] = down_credit;
      end
    end

    // snapshot ports
    for (int c = 0; c < COLUMNS; c++) begin
      north_stream[c].step(cycle, n_snap_ready[c], core_judge, stream_valid, stream_data);
      n_snap_valid[c] = stream_valid;
      n_snap_data[64*c +: 64] = stream_data;
      south_stream[c].step(cycle, s_snap_ready[c], core_judge, stream_valid, stream_data);
      s_snap_valid[c] = stream_valid;
      s_snap_data[64*c +: 64] = stream_data;
    end

    region_drained = core_active;
    foreach (lanes[l]) begin
      region_drained = region_drained && lanes[l].drained_now();
    end
    step_neighbours();

    // DMA ready for this cycle
    e_dma_ready = !dma_hold && random.chance(dma_ready_percent);
    if (dma_hold && dma_expected) begin
      dma_held = 1;
    end

    if (core_judge) begin
      if ($isunknown({e_dma_valid, e_term_out, w_term_out})) begin
        fail("a control output of the top is unknown after reset");
      end

      // DMA port: words hold until taken, one readout at a time
      if (e_dma_valid === 1'b1) begin
        if (!dma_expected || dma_last_seen) begin
          fail("DMA word outside a readout");
        end
        if ($isunknown({e_dma_data, e_dma_last})) begin
          fail("DMA data unknown while valid");
        end
      end else if (dma_was_stalled) begin
        fail("DMA valid dropped before the word was taken");
      end
      if (dma_was_stalled && e_dma_valid === 1'b1 && {e_dma_last, e_dma_data} !== dma_stalled_beat[32:0]) begin
        fail("DMA word changed before it was taken");
      end
      if (dma_expected && !dma_last_seen && dma_words.size() > 0 && e_dma_valid !== 1'b1 && dma_ready_percent == 100) begin
        dma_gaps++;
      end
      if (e_dma_valid === 1'b1 && e_dma_ready === 1'b1 && dma_expected && !dma_last_seen) begin
        dma_words.push_back(e_dma_data);
        if (e_dma_last === 1'b1) begin
          dma_last_seen = 1;
          dma_last_index = dma_words.size() - 1;
        end
      end
      dma_was_stalled = e_dma_valid === 1'b1 && e_dma_ready !== 1'b1;
      dma_stalled_beat = {1'b0, e_dma_last, e_dma_data};

      // termination links
      check_links();
      if (e_term_out[model_parity] === 1'b1 && east_rise < 0) begin
        east_rise = cycle;
      end
      if (w_term_out[model_parity] === 1'b1 && west_rise < 0) begin
        west_rise = cycle;
      end
      if (region_never_drained && (e_term_out !== 2'b00 || w_term_out !== 2'b00)) begin
        fail("region reported drained");
      end
    end

    -> core_step;
  end

  // register host: holds each access until its acknowledge, one at a time
  bit host_busy = 1'b0;
  bit host_release = 1'b0;
  int host_wait = 0;
  int host_latency = 0;
  longint host_done = 0;
  logic [31:0] host_result = '0;
  bit host_aborted = 1'b0;
  bit host_pending = 1'b0;
  bit pending_write = 1'b0;
  logic [7:0] pending_address = '0;
  logic [31:0] pending_data = '0;
  longint host_request_cycle = 0;
  longint host_request_reg_cycle = 0;
  longint host_ack_cycle = 0;
  realtime host_ack_time = 0.0;

  // core_rst_n's last edges, from which the port's view of the core reset is bounded
  realtime core_fall_time = 0.0;
  realtime core_rise_time = -1.0;

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
  end

  always @(posedge core_rst_n) begin
    core_rise_time = $realtime;
  end

  function automatic bit core_address(logic [7:0] address);
    return address == ADDR_COMMAND || address == ADDR_STATUS || address == ADDR_BIST_RESULT
           || (address >= ADDR_BIST_FAIL && address <= ADDR_ECC_COUNT);
  endfunction

  // The port sees the core in reset 4 core_clk and 2 or 3 reg_clk cycles after core_rst_n falls, and
  // out of it as long after core_rst_n rises. A reg_clk edge inside both bounds is surely in reset.
  function automatic bit port_sees_core_reset(realtime edge_time);
    if (edge_time < core_fall_time + 4 * period_ns + 3 * reg_period_ns) begin
      return 0;
    end
    return core_rise_time < core_fall_time || edge_time < core_rise_time + 4 * period_ns + 2 * reg_period_ns;
  endfunction

  function automatic void host_start(bit write, logic [7:0] address, logic [31:0] data);
    w_reg_req = 1'b1;
    w_reg_we = write;
    w_reg_addr = address;
    w_reg_wdata = data;
    host_busy = 1;
    host_wait = 0;
    host_request_cycle = cycle;
    host_request_reg_cycle = reg_cycle;
  endfunction

  always @(negedge reg_clk) begin
    reg_cycle++;
    if (reg_rst_n !== 1'b1) begin
      if (host_busy || host_release || host_pending) begin
        host_busy = 0;
        host_release = 0;
        host_pending = 0;
        host_aborted = 1;
        host_result = '0;
        host_done++;
      end
      w_reg_req = 1'b0;
      reg_judge = 0;
      if (reg_low_edges >= REG_QUIET_EDGES && w_reg_ack !== 1'b0) begin
        fail("register acknowledge in reset");
      end
    end else begin
      if (reg_high_edges >= 1 && !reg_judge) begin
        reg_judge = 1;
      end
      if (reg_judge && $isunknown(w_reg_ack)) begin
        fail("register acknowledge unknown");
      end
      if (host_release) begin
        if (w_reg_ack !== 1'b0) begin
          fail("register acknowledge longer than one cycle");
        end
        host_release = 0;
        w_reg_req = 1'b0;
      end else if (host_busy) begin
        if (w_reg_ack === 1'b1) begin
          if ($isunknown(w_reg_rdata)) begin
            fail($sformatf("register %02h read data unknown", w_reg_addr));
          end
          if (w_reg_we && w_reg_rdata !== 32'h0) begin
            fail($sformatf("register write to %02h acknowledged with data %08h", w_reg_addr, w_reg_rdata));
          end
          host_result = w_reg_rdata;
          host_aborted = 0;
          host_busy = 0;
          host_release = 1;
          host_latency = host_wait + 1;
          host_ack_cycle = cycle;
          host_ack_time = $realtime;
          if (core_address(w_reg_addr) && port_sees_core_reset(host_ack_time - reg_period_ns / 2.0)) begin
            fail($sformatf("register %02h acknowledged while the port sees the core in reset", w_reg_addr));
          end
          host_done++;
        end else begin
          host_wait++;
          if (host_wait > 600) begin
            fail($sformatf("no acknowledge for register %02h", w_reg_addr));
            host_busy = 0;
            w_reg_req = 1'b0;
            host_aborted = 1;
            host_done++;
          end
        end
      end else if (reg_judge && w_reg_ack !== 1'b0) begin
        fail("register acknowledge without an access");
      end
      if (!host_busy && !host_release && host_pending) begin
        host_pending = 0;
        host_start(pending_write, pending_address, pending_data);
      end
    end
    -> reg_step;
  end

  // register access tasks
  task automatic core_cycles(int count);
    repeat (count) @(core_step);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(reg_step);
  endtask

  // one register access; with at_once set the request goes out in this cycle (the host must be idle)
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result,
                            output bit ok, input bit at_once = 0);
    longint ticket;
    ticket = host_done;
    if (at_once && !host_busy && !host_release) begin
      host_start(write, address, data);
    end else begin
      pending_write = write;
      pending_address = address;
      pending_data = data;
      host_pending = 1;
    end
    wait (host_done > ticket);
    result = host_result;
    ok = !host_aborted;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] result;
    bit ok;
    reg_access(1, address, data, result, ok);
    if (!ok) begin
      fail($sformatf("write to register %02h aborted", address));
    end
  endtask

  // bits that read 0 in every core-domain register
  function automatic logic [31:0] reserved_bits(logic [7:0] address);
    if (address == ADDR_STATUS) return 32'hFFF8_8000;
    if (address == ADDR_BIST_RESULT) return 32'hFFFF_FE00;
    if (address >= ADDR_BIST_FAIL && address < ADDR_BIST_FAIL + 8) return 32'h7FFF_0800;
    if (address >= ADDR_SNAP_INFO && address < ADDR_SNAP_INFO + 8) return 32'hFFFC_F800;
    if (address == ADDR_COMMAND) return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit ok;
    reg_access(0, address, 32'h0, data, ok);
    if (!ok) begin
      fail($sformatf("read of register %02h aborted", address));
    end else if ((data & reserved_bits(address)) !== 32'h0) begin
      fail($sformatf("register %02h reads %08h, with bits set that always read 0", address, data));
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic wait_state(logic [3:0] state, int limit);
    logic [31:0] status;
    int tries;
    tries = 0;
    read_status(status);
    while (status[3:0] !== state && tries < limit) begin
      reg_cycles(4);
      read_status(status);
      tries++;
    end
    if (status[3:0] !== state) begin
      fail($sformatf("sequencer in state %0d, expected %0d", status[3:0], state));
    end
  endtask

  // sequencer reference: next state of a command, or -1 when it must be rejected
  logic [3:0] model_state = STATE_IDLE;
  bit model_valid = 1'b0;

  function automatic int command_outcome(logic [2:0] code, int words);
    case (model_state)
      STATE_IDLE: begin
        if (code == CMD_EPOCH) return STATE_DRAIN;
        if (code == CMD_BIST) return STATE_BIST;
        if (code == CMD_READOUT && model_valid) return STATE_READOUT;
      end
      STATE_DRAIN: begin
        if (code == CMD_RESUME) return STATE_RESUME;
      end
      STATE_FROZEN: begin
        if (code == CMD_SNAPSHOT && words <= SNAPSHOT_WORD_LIMIT) return STATE_SNAPSHOT;
        if (code == CMD_RESUME) return STATE_RESUME;
      end
      STATE_SAVED: begin
        if (code == CMD_READOUT && model_valid) return STATE_READOUT;
        if (code == CMD_BIST) return STATE_BIST;
        if (code == CMD_RESUME) return STATE_RESUME;
      end
      default: begin
      end
    endcase
    return -1;
  endfunction

  // snapshot bookkeeping
  int beats_north = 0;
  int beats_south = 0;
  qdc_snapshot expected[COLUMNS];

  function automatic int snapshot_words(int north, int south);
    return 24 * DEPTH + 2 * (north + south) + 3;
  endfunction

  // beats of the largest snapshot under the limit
  function automatic int largest_beats();
    return (SNAPSHOT_WORD_LIMIT - 24 * DEPTH - 3) / 2;
  endfunction

  task automatic set_beats(int north, int south);
    beats_north = north;
    beats_south = south;
    reg_write(ADDR_SNAP_BEATS, {6'b0, 10'(south), 6'b0, 10'(north)});
  endtask

  function automatic void capture_frozen();
    for (int c = 0; c < COLUMNS; c++) begin
      expected[c] = new(DEPTH);
      expected[c].beats_north = beats_north;
      expected[c].beats_south = beats_south;
      for (int k = 0; k < LANES; k++) begin
        if (lanes[8 * c + k].outstanding.size() > DEPTH) begin
          fail($sformatf("%s has more flits in the tile than its buffer", lanes[8 * c + k].name));
        end
        expected[c].frozen[k].delete();
        foreach (lanes[8 * c + k].outstanding[j]) begin
          expected[c].frozen[k].push_back(lanes[8 * c + k].outstanding[j].flit);
        end
      end
      north_stream[c].start(beats_north);
      south_stream[c].start(beats_south);
    end
  endfunction

  function automatic logic [31:0] parity_status();
    return 32'(model_parity) << STATUS_PARITY;
  endfunction

  // COMMAND write with the reference's verdict checked in STATUS; every EPOCH carries the parity
  // opposite to the last taken one, and the other commands a random parity, which they ignore
  task automatic command(logic [2:0] code, bit check = 1);
    int outcome;
    logic [31:0] status;
    bit parity;
    outcome = command_outcome(code, snapshot_words(beats_north, beats_south));
    parity = code == CMD_EPOCH ? !model_parity : random.chance(50);
    if (outcome == STATE_DRAIN) begin
      foreach (lanes[l]) begin
        lanes[l].barrier(-1);
      end
      model_parity = parity;
    end else if (outcome == STATE_RESUME) begin
      foreach (lanes[l]) begin
        lanes[l].resume(-1);
      end
    end else if (outcome == STATE_SNAPSHOT) begin
      capture_frozen();
      model_valid = 0;
    end else if (outcome == STATE_BIST) begin
      model_valid = 0;
    end
    reg_write(ADDR_COMMAND, 32'({parity, 5'b0, code}));
    if (outcome == STATE_DRAIN) begin
      foreach (lanes[l]) begin
        lanes[l].set_barrier_window(host_request_cycle, host_ack_cycle);
      end
    end
    if (!check) begin
      return;
    end
    read_status(status);
    if (status[STATUS_PARITY] !== model_parity) begin
      fail($sformatf("command %0d with parity %0b: status %08h, parity expected %0b", code, parity, status, model_parity));
    end
    if (outcome < 0) begin
      if (status[STATUS_ILLEGAL] !== 1'b1 || status[18:16] !== code || status[3:0] !== model_state) begin
        fail($sformatf("command %0d in state %0d not rejected: status %08h", code, model_state, status));
      end
      reg_write(ADDR_STATUS, 32'h0000_0100);
      read_status(status);
      if (status[STATUS_ILLEGAL] !== 1'b0) begin
        fail("illegal-command bit not cleared by writing one");
      end
    end else begin
      if (status[STATUS_ILLEGAL] !== 1'b0) begin
        fail($sformatf("command %0d in state %0d rejected: status %08h", code, model_state, status));
      end
      model_state = 4'(outcome);
    end
  endtask

  // the reference follows the sequencer's own transitions
  task automatic settle(logic [3:0] state, int limit = 20000);
    wait_state(state, limit);
    model_state = state;
  endtask

  task automatic quiesce(int limit);
    bit done;
    foreach (lanes[l]) begin
      lanes[l].send_random = 0;
      lanes[l].send_replies = 1;
      lanes[l].hold = 0;
      lanes[l].stall_percent = 0;
      lanes[l].keep_credits = 0;
      lanes[l].send_budget = -1;
      lanes[l].break_obligation = 0;
    end
    done = 0;
    repeat (limit) begin
      @(core_step);
      done = 1;
      foreach (lanes[l]) begin
        done = done && lanes[l].settled();
      end
      if (done) begin
        break;
      end
    end
    if (!done) begin
      foreach (lanes[l]) begin
        lanes[l].check_settled();
      end
    end
    foreach (lanes[l]) begin
      lanes[l].send_replies = 0;
    end
  endtask

  task automatic traffic(int send_percent, int stall_percent);
    foreach (lanes[l]) begin
      lanes[l].send_random = 1;
      lanes[l].send_percent = send_percent;
      lanes[l].stall_percent = stall_percent;
      lanes[l].send_budget = -1;
      lanes[l].keep_credits = 0;
    end
  endtask

  task automatic pause_senders();
    foreach (lanes[l]) begin
      lanes[l].send_budget = 0;
    end
  endtask

  task automatic unpause_senders();
    foreach (lanes[l]) begin
      lanes[l].send_budget = -1;
    end
  endtask

  // The sequencer leaves RESUME only once every token is out, so each lane has had both tokens. Lanes
  // that owed no credit count as resumed.
  task automatic resume_settled();
    core_cycles(20);
    foreach (lanes[l]) begin
      if (!lanes[l].tokens_closed()) begin
        fail($sformatf("%s: no RESUME token after the sequencer left RESUME (BARRIER token %0b)", lanes[l].name,
                       lanes[l].token_seen));
      end
      if (lanes[l].credit_state == CREDIT_RESUMING && lanes[l].owed() == 0) begin
        lanes[l].credit_state = CREDIT_NORMAL;
      end
    end
  endtask

  // an EPOCH that a reset kept from running leaves no epoch in the lanes
  function automatic void disarm_lanes();
    foreach (lanes[l]) begin
      if (lanes[l].epoch && !lanes[l].token_seen) begin
        lanes[l].epoch = 0;
        lanes[l].credit_state = CREDIT_NORMAL;
      end
    end
  endfunction

  task automatic reset_both();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        core_cycles(CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
      end
      begin
        reg_cycles(REG_RESET_CYCLES);
        reg_rst_n = 1'b1;
      end
    join
    model_state = STATE_IDLE;
    model_valid = 0;
    model_parity = 0;
    reg_cycles(2);
    core_cycles(CORE_RESET_EDGES + 2);
  endtask

  task automatic check_id();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    if (id[31:16] !== 16'h0DC5 || id[7:0] !== 8'h01 || id[15:8] !== 8'(DEPTH)) begin
      fail($sformatf("ID reads %08h", id));
    end
  endtask

  // readout of one column through the DMA port, compared with the expected snapshot
  task automatic readout(int column, int ready_percent);
    logic [31:0] words[$];
    logic [31:0] status;
    logic [3:0] return_state;
    int count;
    int limit;
    expected[column].north = north_stream[column].taken;
    expected[column].south = south_stream[column].taken;
    expected[column].image(words);
    count = words.size();
    reg_write(ADDR_READOUT_COLUMN, 32'(column));
    dma_words.delete();
    dma_last_seen = 0;
    dma_last_index = -1;
    dma_gaps = 0;
    dma_held = 0;
    dma_ready_percent = ready_percent;
    dma_expected = 1;
    return_state = model_state;
    command(CMD_READOUT, 0);
    model_state = STATE_READOUT;
    readout_started = 1;
    limit = count * 4 + 400;
    while (!dma_last_seen && (limit > 0 || dma_hold)) begin
      @(core_step);
      limit--;
    end
    core_cycles(10);
    dma_expected = 0;
    dma_ready_percent = 100;
    if (!dma_last_seen) begin
      fail($sformatf("readout of column %0d: %0d of %0d words, no last word", column, dma_words.size(), count));
    end else if (dma_words.size() != count || dma_last_index != count - 1) begin
      fail($sformatf("readout of column %0d: %0d words with the last at %0d, expected %0d", column,
                     dma_words.size(), dma_last_index, count));
    end
    for (int i = 0; i < count && i < dma_words.size(); i++) begin
      if (dma_words[i] !== words[i]) begin
        fail($sformatf("readout of column %0d word %0d: %08h, expected %08h", column, i, dma_words[i], words[i]));
        break;
      end
    end
    if (ready_percent == 100 && !dma_held && dma_gaps != 0) begin
      fail($sformatf("readout of column %0d had %0d gaps with ready held high", column, dma_gaps));
    end
    $display("readout of column %0d: %0d words, signature %08h", column, dma_words.size(), words[count - 1]);
    readout_started = 0;
    model_state = return_state;
    read_status(status);
    if (status[3:0] !== model_state) begin
      wait_state(model_state, 200);
    end
  endtask

  // SNAP_INFO, MISR and the ECC counters after a snapshot
  task automatic check_snapshot_registers();
    logic [31:0] words[$];
    logic [31:0] info;
    logic [31:0] signature;
    for (int c = 0; c < COLUMNS; c++) begin
      expected[c].north = north_stream[c].taken;
      expected[c].south = south_stream[c].taken;
      expected[c].image(words);
      reg_read(ADDR_SNAP_INFO + 8'(c), info);
      if (info[10:0] !== 11'(words.size()) || info[16] !== 1'b1 || info[17] !== expected[c].late) begin
        fail($sformatf("SNAP_INFO of column %0d reads %08h, expected %0d words, done, late %0b", c, info,
                       words.size(), expected[c].late));
      end
      reg_read(ADDR_MISR + 8'(c), signature);
      if (signature !== words[words.size() - 1]) begin
        fail($sformatf("MISR of column %0d reads %08h, expected %08h", c, signature, words[words.size() - 1]));
      end
    end
  endtask

  // The lowest column's SRAM write rate, from the snapshot port handshakes. Each beat is written as two
  // words in handshake order, so with both ports always valid the handshakes come every second cycle
  // while the stream section is written. The writer may take one beat per port ahead of time, so the
  // span starts at the third handshake of the column.
  function automatic int stream_rate();
    longint moments[$];
    int lowest;
    int rate;
    int count;
    lowest = 1000000;
    for (int c = 0; c < COLUMNS; c++) begin
      moments = north_stream[c].taken_cycle;
      foreach (south_stream[c].taken_cycle[i]) begin
        moments.push_back(south_stream[c].taken_cycle[i]);
      end
      moments.sort();
      count = moments.size();
      if (count < 4) begin
        continue;
      end
      rate = int'((2 * (count - 2) * 1000) / (moments[count - 1] - moments[2] + 2));
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    return lowest;
  endfunction

  function automatic int lowest_delivered(ref longint start[ALL_LANES], input bit [7:0] mask);
    longint lowest;
    lowest = NEVER;
    for (int l = 0; l < ALL_LANES; l++) begin
      if (mask[l % LANES] && lanes[l].delivered - start[l] < lowest) begin
        lowest = lanes[l].delivered - start[l];
      end
    end
    return int'(lowest);
  endfunction

  task automatic load_window(bit [7:0] mask, int length, output int rate);
    longint start[ALL_LANES];
    foreach (lanes[l]) begin
      lanes[l].send_random = mask[l % LANES];
      lanes[l].send_percent = 100;
      lanes[l].stall_percent = 0;
    end
    core_cycles(200);
    foreach (lanes[l]) begin
      start[l] = lanes[l].delivered;
    end
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    core_cycles(length);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    rate = mask == 0 ? 0 : lowest_delivered(start, mask) * 1000 / length;
    foreach (lanes[l]) begin
      if (!mask[l % LANES] && lanes[l].delivered != start[l]) begin
        fail($sformatf("%s delivered flits without load", lanes[l].name));
      end
    end
  endtask

  task automatic expect_clean_status(logic [3:0] state);
    logic [31:0] status;
    read_status(status);
    if (status[3:0] !== state || status[13:8] !== 6'h0 || status[STATUS_PARITY] !== model_parity
        || status[31:19] !== 13'h0 || status[15] !== 1'b0) begin
      fail($sformatf("status %08h, expected state %0d, parity %0b, no token due and no error", status, state,
                     model_parity));
    end
  endtask

  // runs
  task automatic run_workload();
    int rate;
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    check_id();
    load_window(8'hFF, 2000, rate);
    $display("FIGURE channel_flits_per_kcycle %0d", rate);
    $display("FIGURE buffer_depth %0d", id[15:8]);
    if (rate * 8 < 995 * (DEPTH < 8 ? DEPTH : 8)) begin
      fail($sformatf("lowest lane carried %0d flits per 1000 cycles", rate));
    end
    quiesce(400);
    expect_clean_status(STATE_IDLE);
  endtask

  task automatic run_partial();
    int rate;
    check_id();
    load_window(8'b0011_0011, 2000, rate);
    $display("partial load: lowest busy lane %0d flits per 1000 cycles", rate);
    if (rate * 8 < 995 * (DEPTH < 8 ? DEPTH : 8)) begin
      fail($sformatf("lowest busy lane carried %0d flits per 1000 cycles", rate));
    end
    quiesce(400);
    expect_clean_status(STATE_IDLE);
  endtask

  // EPOCH and RESUME on an idle region: every lane has both tokens, each in one cycle for all 64
  task automatic idle_epoch();
    logic [31:0] status;
    longint barrier_cycle;
    longint resume_cycle;
    command(CMD_EPOCH);
    settle(STATE_FROZEN);
    read_status(status);
    if (status[STATUS_DRAINED] !== 1'b1 || status[STATUS_TERMINATED] !== 1'b1 || status[STATUS_TOKENS_DUE] !== 1'b0) begin
      fail($sformatf("idle region frozen: status %08h", status));
    end
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();
    barrier_cycle = lanes[0].token_cycle;
    resume_cycle = lanes[0].resume_token_cycle;
    foreach (lanes[l]) begin
      if (lanes[l].token_cycle != barrier_cycle || lanes[l].resume_token_cycle != resume_cycle) begin
        fail($sformatf("%s tokens in cycles %0d and %0d, lane 0's in %0d and %0d", lanes[l].name,
                       lanes[l].token_cycle, lanes[l].resume_token_cycle, barrier_cycle, resume_cycle));
      end
    end
    if (barrier_cycle < 0 || resume_cycle <= barrier_cycle) begin
      fail($sformatf("BARRIER tokens in cycle %0d, RESUME tokens in cycle %0d", barrier_cycle, resume_cycle));
    end
    $display("idle epoch with parity %0b: BARRIER tokens in cycle %0d, RESUME tokens in cycle %0d on all %0d lanes",
             model_parity, barrier_cycle, resume_cycle, ALL_LANES);
  endtask

  task automatic run_idle();
    int rate;
    check_id();
    load_window(0, 2000, rate);
    expect_clean_status(STATE_IDLE);
    idle_epoch();
    idle_epoch();
    quiesce(200);
    expect_clean_status(STATE_IDLE);
  endtask

  // epoch, drain, an 8-column snapshot of 1799 words, readout of every column, resume
  task automatic run_snapshot();
    logic [31:0] status;
    longint started;
    longint seen_done;
    int rate;
    int late_lane;
    check_id();
    set_beats(largest_beats() / 2, largest_beats() - largest_beats() / 2);
    traffic(80, 20);
    late_lane = 8 * 3 + 2;
    core_cycles(300);

    // the late lane's last flit before the epoch is held on its way until the snapshot runs
    lanes[late_lane].park_flits = 1;
    lanes[late_lane].send_budget = 1;
    for (int wait_cycles = 0; wait_cycles < 100 && lanes[late_lane].link.size() == 0; wait_cycles++) begin
      @(core_step);
    end
    if (lanes[late_lane].link.size() != 1) begin
      fail($sformatf("late lane parked no flit: %s", lanes[late_lane].state_text()));
    end

    // Column 0's receivers hold exactly their depth, so that every BARRIER token of the column waits for a
    // credit, no element there stops, and each sender freezes a full buffer behind the barrier.
    for (int k = 0; k < LANES; k++) begin
      lanes[k].send_budget = 0;
    end
    core_cycles(40);
    for (int k = 0; k < LANES; k++) begin
      lanes[k].hold = 1;
      lanes[k].send_budget = RX_DEPTH;
    end
    core_cycles(60);
    command(CMD_EPOCH);
    for (int k = 0; k < LANES; k++) begin
      lanes[k].send_budget = -1;
    end
    core_cycles(40);
    for (int k = 0; k < LANES; k++) begin
      lanes[k].hold = 0;
    end
    settle(STATE_FROZEN);
    for (int k = 0; k < LANES; k++) begin
      if (lanes[k].outstanding.size() != DEPTH) begin
        fail($sformatf("%s froze %0d flits, expected a full buffer", lanes[k].name, lanes[k].outstanding.size()));
      end
    end
    read_status(status);
    if (status[STATUS_DRAINED] !== 1'b1 || status[STATUS_TERMINATED] !== 1'b1) begin
      fail($sformatf("frozen without drained and terminated: status %08h", status));
    end
    pause_senders();
    core_cycles(10);
    foreach (north_stream[c]) begin
      north_stream[c].valid_percent = 100;
      south_stream[c].valid_percent = 100;
    end
    started = cycle;
    command(CMD_SNAPSHOT);

    // the parked flit arrives while the snapshot runs
    core_cycles(300);
    lanes[late_lane].link_release = 1;
    settle(STATE_SAVED);
    seen_done = cycle;
    model_valid = 1;
    expected[3].late = 1;

    // snapshot rate
    rate = stream_rate();
    $display("FIGURE snapshot_words_per_kcycle %0d", rate);
    $display("snapshot of %0d words per column seen done %0d cycles after the command was written (%0d words per 1000 cycles, register port latency included)",
             snapshot_words(beats_north, beats_south), seen_done - started,
             snapshot_words(beats_north, beats_south) * 1000 / (seen_done - started));
    if (rate < 990) begin
      fail($sformatf("snapshot wrote %0d words per 1000 cycles", rate));
    end

    read_status(status);
    if (status[STATUS_SNAPSHOT_VALID] !== 1'b1 || status[STATUS_LATE] !== 1'b1) begin
      fail($sformatf("saved without snapshot valid and late: status %08h", status));
    end
    check_snapshot_registers();
    for (int c = 0; c < COLUMNS; c++) begin
      readout(c, c % 2 == 0 ? 100 : 60);
    end
    expect_register(ADDR_ECC_COUNT, 32'h0);
    read_status(status);
    if (status[STATUS_UNCORRECTABLE] !== 1'b0 || status[STATUS_CORRECTED] !== 1'b0) begin
      fail($sformatf("ECC errors reported: status %08h", status));
    end

    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();
    read_status(status);
    if (status[STATUS_LATE] !== 1'b0 || status[STATUS_DRAINED] !== 1'b0) begin
      fail($sformatf("late or drained still set after resume: status %08h", status));
    end
    traffic(80, 20);
    core_cycles(200);
    quiesce(1000);
    expect_register(ADDR_STATUS, 32'h10 | parity_status(), 32'hFFFF_FF1F);
  endtask

  // BIST from idle and from saved, and every command while it runs
  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] result;
    check_id();
    expect_register(ADDR_BIST_RESULT, 32'h0);
    command(CMD_BIST);
    for (int code = 0; code < 8; code++) begin
      command(3'(code));
    end
    expect_register(ADDR_BIST_RESULT, 32'h0, 32'h100);
    settle(STATE_IDLE, 30000);
    expect_register(ADDR_BIST_RESULT, 32'h100);
    for (int c = 0; c < COLUMNS; c++) begin
      expect_register(ADDR_BIST_FAIL + 8'(c), 32'h0);
    end
    read_status(status);
    if (status[STATUS_BIST_FAIL] !== 1'b0) begin
      fail($sformatf("BIST fail reported: status %08h", status));
    end

    // BIST from saved clears the snapshot, so a readout after it is rejected
    set_beats(3, 2);
    foreach (north_stream[c]) begin
      north_stream[c].valid_percent = 100;
      south_stream[c].valid_percent = 100;
    end
    traffic(60, 20);
    core_cycles(200);
    command(CMD_EPOCH);
    settle(STATE_FROZEN);
    pause_senders();
    core_cycles(10);
    command(CMD_SNAPSHOT);
    settle(STATE_SAVED);
    model_valid = 1;
    readout(1, 100);
    command(CMD_BIST);
    settle(STATE_SAVED, 30000);
    read_status(status);
    if (status[STATUS_SNAPSHOT_VALID] !== 1'b0 || status[STATUS_BIST_FAIL] !== 1'b0) begin
      fail($sformatf("after BIST from saved: status %08h", status));
    end
    reg_read(ADDR_BIST_RESULT, result);
    if (result !== 32'h100) begin
      fail($sformatf("BIST_RESULT reads %08h", result));
    end
    command(CMD_READOUT);
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();
    command(CMD_READOUT);
    unpause_senders();
    core_cycles(200);
    quiesce(1000);
  endtask

  // register map: read-only and unused addresses, field widths, and the reg-domain acknowledge
  task automatic check_register_map();
    logic [7:0] unused[5];
    logic [31:0] data;
    unused = '{8'h07, 8'h21, 8'h3F, 8'h80, 8'hFF};
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
      expect_register(unused[i], 32'h0);
    end
    reg_write(ADDR_ID, 32'h0);
    check_id();
    reg_write(ADDR_SNAP_BEATS, 32'hFFFF_FFFF);
    expect_register(ADDR_SNAP_BEATS, 32'h03FF_03FF);
    reg_write(ADDR_DRAIN_TIMEOUT, 32'hFFFF_FFFF);
    expect_register(ADDR_DRAIN_TIMEOUT, 32'h00FF_FFFF);
    reg_write(ADDR_READOUT_COLUMN, 32'hFFFF_FFFF);
    expect_register(ADDR_READOUT_COLUMN, 32'h7);
    foreach (unused[i]) begin
      reg_read(ADDR_SNAP_BEATS + 8'(i % 3), data);
      if (host_latency > 2) begin
        fail($sformatf("register %02h acknowledged after %0d cycles", ADDR_SNAP_BEATS + 8'(i % 3), host_latency));
      end
    end
    reg_write(ADDR_DRAIN_TIMEOUT, 32'h0001_0000);
    reg_write(ADDR_READOUT_COLUMN, 32'h0);
    set_beats(0, 0);
  endtask

  // every command in every state a register access can reach, and the snapshot size limit; the
  // resume state lasts 8 cycles and ends before any access can follow the one that started it
  task automatic run_commands();
    logic [31:0] status;
    int over;
    check_id();
    check_register_map();
    traffic(50, 10);
    core_cycles(100);

    // idle, no snapshot
    for (int code = 0; code < 8; code++) begin
      if (code != CMD_EPOCH && code != CMD_BIST) begin
        command(3'(code));
      end
    end

    // drain held open by a receiver that keeps its credits
    lanes[9].hold = 1;
    command(CMD_EPOCH);
    core_cycles(50);
    settle(STATE_DRAIN);
    for (int code = 0; code < 8; code++) begin
      if (code != CMD_RESUME) begin
        command(3'(code));
      end
    end
    lanes[9].hold = 0;
    settle(STATE_FROZEN);

    // frozen: the limit one word over, then one word under
    for (int code = 0; code < 8; code++) begin
      if (code != CMD_RESUME && code != CMD_SNAPSHOT) begin
        command(3'(code));
      end
    end
    over = (SNAPSHOT_WORD_LIMIT + 1 - 24 * DEPTH - 3) / 2;
    set_beats(over / 2, over - over / 2);
    command(CMD_SNAPSHOT);
    set_beats((over - 1) / 2, over - 1 - (over - 1) / 2);
    pause_senders();
    core_cycles(10);

    // snapshot held open by ports that are not valid
    foreach (north_stream[c]) begin
      north_stream[c].valid_percent = 0;
      south_stream[c].valid_percent = 0;
    end
    command(CMD_SNAPSHOT);
    core_cycles(20);
    wait_state(STATE_SNAPSHOT, 10);
    for (int code = 0; code < 8; code++) begin
      command(3'(code));
    end
    foreach (north_stream[c]) begin
      north_stream[c].valid_percent = 100;
      south_stream[c].valid_percent = 100;
    end
    settle(STATE_SAVED);
    model_valid = 1;

    // saved
    for (int code = 0; code < 8; code++) begin
      if (code != CMD_READOUT && code != CMD_BIST && code != CMD_RESUME) begin
        command(3'(code));
      end
    end

    // readout held open by the DMA port
    dma_hold = 1;
    fork
      readout(2, 100);
      begin
        wait (readout_started);
        core_cycles(30);
        wait_state(STATE_READOUT, 10);
        for (int code = 0; code < 8; code++) begin
          command(3'(code));
        end
        dma_hold = 0;
      end
    join
    wait_state(STATE_SAVED, 100);

    // resume, then a readout from idle of the snapshot still held
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();
    readout(5, 100);
    wait_state(STATE_IDLE, 100);

    // a rejected snapshot leaves the valid one alone
    unpause_senders();
    core_cycles(100);
    command(CMD_EPOCH);
    settle(STATE_FROZEN);
    set_beats(over / 2, over - over / 2);
    command(CMD_SNAPSHOT);
    read_status(status);
    if (status[STATUS_SNAPSHOT_VALID] !== 1'b1) begin
      fail($sformatf("rejected snapshot cleared snapshot valid: status %08h", status));
    end
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();

    // an epoch right after a resume must not see the old epoch's drained flag; the resume state
    // lasts 8 cycles, less than one register access
    command(CMD_EPOCH);
    settle(STATE_FROZEN);
    lanes[33].hold = 1;
    core_cycles(50);
    command(CMD_RESUME);
    model_state = STATE_IDLE;
    command(CMD_EPOCH);
    core_cycles(100);
    read_status(status);
    if (status[3:0] !== STATE_DRAIN) begin
      fail($sformatf("epoch right after a resume: status %08h with one receiver holding its credits", status));
    end
    lanes[33].hold = 0;
    settle(STATE_FROZEN);
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();

    // resume from drain with one BARRIER token held back keeps the sequencer in RESUME until the token and
    // the RESUME token behind it are out
    lanes[61].hold = 1;
    core_cycles(100);
    command(CMD_EPOCH);
    core_cycles(50);
    settle(STATE_DRAIN);
    command(CMD_RESUME);
    core_cycles(50);
    read_status(status);
    if (status[3:0] !== STATE_RESUME || status[STATUS_TOKENS_DUE] !== 1'b1) begin
      fail($sformatf("resume with a BARRIER token held back: status %08h", status));
    end
    lanes[61].hold = 0;
    settle(STATE_IDLE);
    resume_settled();
    core_cycles(200);
    quiesce(1000);
    expect_register(ADDR_STATUS, 32'h10 | parity_status(), 32'hFFF8_FFFF);
  endtask

  // Clock gating, with probes at the gate cells: every gate passes every edge while both resets hold,
  // none passes one in an idle region, and under load on half the lanes none at the idle lanes or in
  // a unit with nothing to do. The SRAM clocks are then judged through a snapshot, two readouts and a
  // BIST.
  task automatic run_gates();
    string every_gate[$];
    string busy_gates[$];
    string read_data_gate[$];
    if (gate_names.size() == 0) begin
      fail("no clock gate probes bound, so the gates cannot be judged");
      return;
    end

    // reg_clk's tree takes three edges, and the core's five
    @(core_step);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    while (reg_low_edges < 5) begin
      @(core_step);
    end
    mark_gates();
    while (reg_low_edges < 10) begin
      @(core_step);
    end

    // the read data gate opens for a returned word alone, so it stays shut in reset
    read_data_gate = '{"u_reg_port", "u_read_data_clock_gate"};
    check_gates_open_except(read_data_gate, "while both resets hold");
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    model_state = STATE_IDLE;
    model_valid = 0;
    model_parity = 0;
    reg_cycles(2);
    core_cycles(CORE_RESET_EDGES + 2);

    // idle after traffic, an epoch and register accesses
    check_id();
    traffic(80, 10);
    core_cycles(300);
    quiesce(1000);
    idle_epoch();
    expect_clean_status(STATE_IDLE);
    core_cycles(60);
    mark_gates();
    core_cycles(300);
    void'(check_gates_closed(every_gate, "in an idle region"));

    // lanes 0, 1, 4 and 5 of every column under load
    foreach (lanes[l]) begin
      lanes[l].send_random = (l % LANES) inside {0, 1, 4, 5};
      lanes[l].send_percent = 100;
      lanes[l].stall_percent = 0;
      lanes[l].send_budget = -1;
    end
    core_cycles(200);
    mark_gates();
    core_cycles(300);
    busy_gates = '{"u_root_gate", "g_lane[0].", "g_lane[1].", "g_lane[4].", "g_lane[5].", "g_channel_gate[0]",
                   "g_channel_gate[1]", "g_channel_gate[4]", "g_channel_gate[5]"};
    void'(check_gates_closed(busy_gates, "under load on lanes 0, 1, 4 and 5"));
    quiesce(1000);
    expect_clean_status(STATE_IDLE);
    sram_gate_windows();
  endtask

  // An SRAM's clock runs only while the SRAM is owned: by every tile in SNAPSHOT, by the BIST in BIST,
  // and in READOUT by the readout in the selected column alone. Each owner's writes and reads take an
  // edge each, which bounds the owned gates from below.
  task automatic sram_gate_windows();
    string every_gate[$];
    int words;
    int read_columns[2] = '{2, 5};
    logic [COLUMNS-1:0] selected;
    set_beats(3, 2);
    foreach (north_stream[c]) begin
      north_stream[c].valid_percent = 100;
      south_stream[c].valid_percent = 100;
    end
    traffic(60, 20);
    core_cycles(200);
    command(CMD_EPOCH);
    settle(STATE_FROZEN);
    pause_senders();
    core_cycles(10);
    mark_gates();
    core_cycles(200);
    check_sram_gates('0, 0, "in FROZEN");

    // snapshot, then SAVED
    words = snapshot_words(beats_north, beats_south);
    mark_gates();
    command(CMD_SNAPSHOT);
    settle(STATE_SAVED);
    model_valid = 1;
    check_sram_gates('1, words, "in a snapshot");
    mark_gates();
    core_cycles(200);
    check_sram_gates('0, 0, "in SAVED");

    // readouts of an even and an odd column
    foreach (read_columns[i]) begin
      selected = '0;
      selected[read_columns[i]] = 1'b1;
      mark_gates();
      readout(read_columns[i], 100);
      check_sram_gates(selected, words, $sformatf("in a readout of column %0d", read_columns[i]));
    end

    // BIST from SAVED, then SAVED and IDLE
    mark_gates();
    command(CMD_BIST);
    settle(STATE_SAVED, 30000);
    check_sram_gates('1, BIST_OPERATIONS, "in a BIST");
    mark_gates();
    core_cycles(200);
    check_sram_gates('0, 0, "in SAVED after a BIST");
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();
    unpause_senders();
    quiesce(1000);
    core_cycles(60);
    mark_gates();
    core_cycles(300);
    void'(check_gates_closed(every_gate, "in an idle region after a snapshot, readouts and a BIST"));
  endtask

  // A stored bit held at 0 in the SRAMs of the odd columns, then one held at 1 in the even columns. An
  // odd bit of an odd word and an even bit of an even word hold the data bit itself in both
  // backgrounds, so the first fails are M2's first read of the odd word and M1's of the even one, in
  // those columns alone. Each BIST start must clear the results of the one before, so a third BIST
  // with no fault, ended by a reset, checks the clear in the even columns.
  task automatic run_upset();
    logic [31:0] expected_fail;
    if (sram_probes != COLUMNS) begin
      fail($sformatf("%0d SRAM fault probes bound, expected %0d", sram_probes, COLUMNS));
      return;
    end
    check_id();
    fault_columns = 8'b1010_1010;
    fault_address = 1029;
    fault_bit = 13;
    fault_value = 1'b0;
    expected_fail = 32'h8000_0000 | 32'(2) << 12 | 32'(fault_address);
    upset_bist(8'b0000_0000, 1'b0, expected_fail);

    fault_columns = 8'b0101_0101;
    fault_address = 1030;
    fault_bit = 6;
    fault_value = 1'b1;
    expected_fail = 32'h8000_0000 | 32'(1) << 12 | 32'(fault_address);
    upset_bist(8'b1010_1010, 1'b1, expected_fail);

    // a third BIST without the fault, ended by a reset
    fault_columns = '0;
    command(CMD_BIST);
    expect_cleared_results(8'b0101_0101, 1'b1);
    reset_both();
    expect_register(ADDR_BIST_RESULT, 32'h0);
    expect_clean_status(STATE_IDLE);
  endtask

  // every BIST result reads 0 just after a BIST start, the columns in failed having failed before;
  // the done bit stays as the last BIST left it
  task automatic expect_cleared_results(logic [COLUMNS-1:0] failed, logic done);
    logic [31:0] result;
    logic [31:0] first_fail;
    reg_read(ADDR_BIST_RESULT, result);
    if (result !== 32'(done) << 8) begin
      fail($sformatf("BIST_RESULT reads %08h after a BIST start, expected %08h (columns %08b failed before)",
                     result, 32'(done) << 8, failed));
    end
    for (int c = 0; c < COLUMNS; c++) begin
      reg_read(ADDR_BIST_FAIL + 8'(c), first_fail);
      if (first_fail !== 32'h0) begin
        fail($sformatf("BIST_FAIL_%0d reads %08h after a BIST start, expected 0 (failed before: %0b)", c,
                       first_fail, failed[c]));
      end
    end
  endtask

  // a BIST with the fault set up, which must first clear the results of the one before
  task automatic upset_bist(logic [COLUMNS-1:0] failed, logic done, logic [31:0] expected_fail);
    logic [31:0] status;
    command(CMD_BIST);
    expect_cleared_results(failed, done);
    settle(STATE_IDLE, 30000);
    expect_register(ADDR_BIST_RESULT, 32'h100 | 32'(fault_columns));
    for (int c = 0; c < COLUMNS; c++) begin
      expect_register(ADDR_BIST_FAIL + 8'(c), fault_columns[c] ? expected_fail : 32'h0);
    end
    read_status(status);
    if (status[STATUS_BIST_FAIL] !== 1'b1) begin
      fail($sformatf("BIST fail not reported: status %08h", status));
    end
    $display("stuck-at-%0b bit %0d of word %0d in columns %08b: BIST_FAIL_c reads %08h in each", fault_value,
             fault_bit, fault_address, fault_columns, expected_fail);
    reg_write(ADDR_STATUS, 32'h0000_1000);
  endtask

  // A second EPOCH before RESUME, in DRAIN, FROZEN and SAVED, is rejected and changes nothing: the
  // lanes see one BARRIER token per epoch, the parity stays and the drain timer of the first runs on.
  task automatic run_repeat();
    logic [31:0] status;
    longint requested;
    longint acked;
    check_id();
    traffic(60, 10);
    core_cycles(100);

    // drain held open by a receiver that keeps its credits, with a timeout the second EPOCH would lengthen
    reg_write(ADDR_DRAIN_TIMEOUT, 32'd1000);
    lanes[17].hold = 1;
    requested = cycle;
    command(CMD_EPOCH);
    acked = cycle;
    core_cycles(100);
    settle(STATE_DRAIN);
    reg_write(ADDR_DRAIN_TIMEOUT, 32'd5000);
    command(CMD_EPOCH);
    if (cycle > requested + 800) begin
      fail($sformatf("second EPOCH done %0d cycles after the first", cycle - requested));
    end
    while (cycle < requested + 900) begin
      core_cycles(10);
    end
    read_status(status);
    if (status[STATUS_TIMEOUT] !== 1'b0 || status[3:0] !== STATE_DRAIN) begin
      fail($sformatf("drain timeout within 1000 cycles of the first EPOCH: status %08h", status));
    end
    while (cycle < acked + 1100) begin
      core_cycles(10);
    end
    read_status(status);
    if (status[STATUS_TIMEOUT] !== 1'b1 || status[3:0] !== STATE_DRAIN) begin
      fail($sformatf("no drain timeout 1000 cycles after the first EPOCH: status %08h", status));
    end
    reg_write(ADDR_STATUS, 32'h0000_0200);
    command(CMD_RESUME);
    lanes[17].hold = 0;
    settle(STATE_IDLE);
    resume_settled();
    reg_write(ADDR_DRAIN_TIMEOUT, 32'h0001_0000);

    // frozen, then saved
    core_cycles(100);
    command(CMD_EPOCH);
    settle(STATE_FROZEN);
    command(CMD_EPOCH);
    pause_senders();
    core_cycles(10);
    set_beats(4, 3);
    foreach (north_stream[c]) begin
      north_stream[c].valid_percent = 100;
      south_stream[c].valid_percent = 100;
    end
    command(CMD_SNAPSHOT);
    settle(STATE_SAVED);
    model_valid = 1;
    command(CMD_EPOCH);
    check_snapshot_registers();
    read_status(status);
    if (status[STATUS_DRAINED] !== 1'b1 || status[STATUS_TERMINATED] !== 1'b1 || status[STATUS_TOKENS_DUE] !== 1'b0) begin
      fail($sformatf("saved after a rejected EPOCH: status %08h", status));
    end
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();
    unpause_senders();
    core_cycles(200);
    quiesce(1000);
    expect_clean_status(STATE_IDLE);
    $display("second EPOCH rejected in DRAIN, FROZEN and SAVED, one BARRIER token per lane and epoch");
  endtask

  task automatic set_neighbours(bit tied, bit follow, bit parity);
    for (int side = 0; side < 2; side++) begin
      neighbour_tied[side] = tied;
      neighbour_follow[side] = follow;
      neighbour_drained[side] = 0;
      neighbour_parity[side] = parity;
    end
  endtask

  task automatic expect_links(logic [1:0] east, logic [1:0] west, bit terminated, string when);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_DRAINED] !== 1'b1 || status[STATUS_TERMINATED] !== terminated || e_term_out !== east
        || w_term_out !== west) begin
      fail($sformatf("%s: status %08h, links east %b west %b, expected terminated %0b, links %b %b", when, status,
                     e_term_out, w_term_out, terminated, east, west));
    end
  endtask

  // barrier arrival at every channel and the cumulative flags at both edges, with end-region ties (0),
  // neighbours that drain with the region (1) and neighbours that drain after it (2); the even lanes
  // of every tile carry the load, or the odd ones with odd_busy
  task automatic latency_epoch(int variant, bit odd_busy = 0);
    logic [31:0] status;
    longint split_low;
    longint split_high;
    longint token_time;
    longint last_credit;
    longint request;
    bit all_tokens;
    bit parity;
    int held_lane;
    held_lane = odd_busy ? 8 * 7 + 4 : 8 * 7 + 5;
    parity = !model_parity;

    set_neighbours(variant == 0, variant == 1, parity);
    foreach (lanes[l]) begin
      lanes[l].send_random = (l % 2) == odd_busy;
      lanes[l].send_percent = 100;
      lanes[l].stall_percent = 0;
      lanes[l].send_budget = -1;
    end
    lanes[held_lane].hold = 1;
    core_cycles(100);
    east_rise = -1;
    west_rise = -1;
    request = cycle;
    command(CMD_EPOCH);

    // wait for every token and every other credit
    all_tokens = 0;
    for (int wait_cycles = 0; wait_cycles < 2000 && !all_tokens; wait_cycles++) begin
      @(core_step);
      all_tokens = 1;
      foreach (lanes[l]) begin
        all_tokens = all_tokens && lanes[l].token_seen && (l == held_lane || lanes[l].held.size() == 0);
      end
    end
    if (!all_tokens) begin
      fail("not every channel sent its BARRIER token");
    end
    core_cycles(30);
    if (east_rise >= 0 || west_rise >= 0) begin
      fail("cumulative link set while one receiver held a credit");
    end
    lanes[held_lane].hold = 0;
    core_cycles(30);
    last_credit = -1;
    foreach (lanes[l]) begin
      if (lanes[l].last_credit > last_credit) begin
        last_credit = lanes[l].last_credit;
      end
    end
    if (variant == 2) begin
      if (east_rise >= 0 || west_rise >= 0) begin
        fail("cumulative link set before the neighbours drained");
      end
    end else if (east_rise < 0 || west_rise < 0) begin
      fail("cumulative flag did not reach both edges");
    end else begin
      $display("cumulative flag with parity %0b: east %0d, west %0d cycles after the last credit", parity,
               east_rise - last_credit, west_rise - last_credit);
      if (east_rise - last_credit > 6 || west_rise - last_credit > 6 || east_rise <= last_credit
          || west_rise <= last_credit) begin
        fail($sformatf("cumulative flag %0d and %0d cycles after the last credit, bound 6", east_rise - last_credit,
                       west_rise - last_credit));
      end
    end

    // one barrier cycle for all 64 channels: the busy lanes' split and the idle lanes' token
    split_low = -NEVER;
    split_high = NEVER;
    token_time = -1;
    foreach (lanes[l]) begin
      if (l % 2 == odd_busy) begin
        if (lanes[l].split_last + 1 > split_low) split_low = lanes[l].split_last + 1;
        if (lanes[l].split_next < split_high) split_high = lanes[l].split_next;
      end else if (token_time < 0) begin
        token_time = lanes[l].token_cycle;
      end else if (lanes[l].token_cycle != token_time) begin
        fail($sformatf("%s token in cycle %0d, another idle lane's in cycle %0d", lanes[l].name,
                       lanes[l].token_cycle, token_time));
      end
    end
    if (split_low != split_high) begin
      fail($sformatf("busy lanes split by the barrier between cycles %0d and %0d", split_low, split_high));
    end else begin
      $display("barrier: flits from cycle %0d behind it, idle lanes' token in cycle %0d, command written in cycle %0d",
               split_low, token_time, request);
      // the split fixes the marker cycle, and an idle channel's token follows it by one or two cycles
      if (token_time < split_low + 2 || token_time > split_low + 2 + TOKEN_SLACK) begin
        fail($sformatf("idle lanes' token %0d cycles after the split, expected 2 to %0d", token_time - split_low,
                       2 + TOKEN_SLACK));
      end
      foreach (lanes[l]) begin
        if (lanes[l].epoch_last_pulse > split_low + 1) begin
          fail($sformatf("%s returned a credit in cycle %0d, after the barrier", lanes[l].name,
                         lanes[l].epoch_last_pulse));
        end
      end
    end

    settle(STATE_FROZEN);
    if (variant == 2) begin
      expect_links(2'b00, 2'b00, 0, "neighbours not drained");
      core_cycles(50);
      neighbour_drained[0] = 1;
      core_cycles(20);
      expect_links(2'b00, 2'(1 << parity), 0, "east neighbour alone drained");
      neighbour_drained[1] = 1;
      core_cycles(20);
    end
    expect_links(2'(1 << parity), 2'(1 << parity), 1, "region and neighbours drained");
    set_neighbours(variant == 0, 0, parity);
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();
    read_status(status);
    if (status[STATUS_TERMINATED] !== 1'b0 || e_term_out !== 2'b00 || w_term_out !== 2'b00) begin
      fail($sformatf("termination still shown after resume: status %08h, links %b %b", status, e_term_out, w_term_out));
    end
  endtask

  // Neighbours still frozen in the last epoch hold their flag of the other parity, which must not end
  // this region's new epoch. Termination is latched until the region resumes.
  task automatic neighbour_epochs();
    logic [31:0] status;
    bit old_parity;
    bit new_parity;
    traffic(40, 10);
    old_parity = !model_parity;
    set_neighbours(0, 1, old_parity);
    command(CMD_EPOCH);
    settle(STATE_FROZEN);
    core_cycles(20);
    expect_links(2'(1 << old_parity), 2'(1 << old_parity), 1, "region and neighbours drained together");
    neighbour_follow = '{1'b0, 1'b0};
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();

    // the region's next epoch against neighbours still frozen in the last
    new_parity = !model_parity;
    command(CMD_EPOCH);
    settle(STATE_FROZEN);
    core_cycles(30);
    expect_links(2'b00, 2'b00, 0, "neighbours frozen in the last epoch");
    core_cycles(100);
    expect_links(2'b00, 2'b00, 0, "neighbours still frozen in the last epoch");

    // the east neighbour resumes and drains the new epoch, then the west one
    neighbour_drained[0] = 0;
    core_cycles(10);
    neighbour_parity[0] = new_parity;
    neighbour_drained[0] = 1;
    core_cycles(20);
    expect_links(2'b00, 2'(1 << new_parity), 0, "east neighbour drained in the new epoch");
    neighbour_drained[1] = 0;
    core_cycles(10);
    neighbour_parity[1] = new_parity;
    neighbour_drained[1] = 1;
    core_cycles(20);
    expect_links(2'(1 << new_parity), 2'(1 << new_parity), 1, "both neighbours drained in the new epoch");

    // a neighbour that resumes takes the link down but not the region's termination
    neighbour_drained[0] = 0;
    core_cycles(20);
    expect_links(2'(1 << new_parity), 2'b00, 1, "east neighbour resumed");
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();
    read_status(status);
    if (status[STATUS_TERMINATED] !== 1'b0) begin
      fail($sformatf("terminated still set after resume: status %08h", status));
    end
    set_neighbours(1, 0, 0);
  endtask

  task automatic run_latency();
    check_id();
    for (int variant = 0; variant < 3; variant++) begin
      latency_epoch(variant);
    end
    neighbour_epochs();
    latency_epoch(0, 1);
    neighbour_epochs();
    quiesce(1000);
  endtask

  // A receiver that keeps its credits holds one BARRIER token back past a short drain timeout. RESUME is
  // taken and waits for that token and the RESUME token behind it, and no EPOCH is taken meanwhile.
  task automatic held_token();
    logic [31:0] status;
    int held_lane;
    int ahead;
    held_lane = 6;
    reg_write(ADDR_DRAIN_TIMEOUT, 32'd200);
    traffic(70, 10);
    lanes[held_lane].hold = 1;
    for (int wait_cycles = 0; wait_cycles < 600 && lanes[held_lane].outstanding.size() < DEPTH; wait_cycles++) begin
      @(core_step);
    end
    if (lanes[held_lane].counter != 0 || lanes[held_lane].outstanding.size() == 0) begin
      fail($sformatf("held lane not backed up: %s", lanes[held_lane].state_text()));
    end
    ahead = lanes[held_lane].outstanding.size();
    command(CMD_EPOCH);
    core_cycles(300);
    read_status(status);
    if (status[3:0] !== STATE_DRAIN || status[STATUS_TIMEOUT] !== 1'b1 || status[STATUS_DRAINED] !== 1'b0
        || status[STATUS_TOKENS_DUE] !== 1'b1) begin
      fail($sformatf("drain with a BARRIER token held back: status %08h", status));
    end
    if (lanes[held_lane].token_seen) begin
      fail($sformatf("%s BARRIER token passed a full receiver", lanes[held_lane].name));
    end

    // resume, and an EPOCH while the tokens wait
    command(CMD_RESUME);
    for (int round = 0; round < 3; round++) begin
      core_cycles(100);
      read_status(status);
      if (status[3:0] !== STATE_RESUME || status[STATUS_TOKENS_DUE] !== 1'b1) begin
        fail($sformatf("resume waiting for a held BARRIER token: status %08h", status));
      end
    end
    command(CMD_EPOCH);
    read_status(status);
    if (status[3:0] !== STATE_RESUME || status[STATUS_TOKENS_DUE] !== 1'b1) begin
      fail($sformatf("rejected EPOCH during the resume: status %08h", status));
    end

    // the receiver frees its entries: the flits ahead, both tokens, then the flits behind
    lanes[held_lane].hold = 0;
    settle(STATE_IDLE);
    resume_settled();
    $display("held lane: %0d flits ahead, BARRIER token in cycle %0d, RESUME token in cycle %0d",
             ahead, lanes[held_lane].token_cycle, lanes[held_lane].resume_token_cycle);
    read_status(status);
    if (status[STATUS_TOKENS_DUE] !== 1'b0 || status[STATUS_TIMEOUT] !== 1'b1) begin
      fail($sformatf("after the held tokens went out: status %08h", status));
    end
    reg_write(ADDR_STATUS, 32'h0000_0200);
    expect_clean_status(STATE_IDLE);

    // the next epoch gives one BARRIER token per lane
    command(CMD_EPOCH);
    settle(STATE_FROZEN, 2000);
    foreach (lanes[l]) begin
      if (!lanes[l].token_seen) begin
        fail($sformatf("%s no BARRIER token in the epoch after the held one", lanes[l].name));
      end
    end
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();
    reg_write(ADDR_DRAIN_TIMEOUT, 32'h0001_0000);
    quiesce(2000);
    expect_clean_status(STATE_IDLE);
  endtask

  // a turnaround receiver after column 0's lane 0 that breaks the obligation ends in the timeout
  task automatic run_timeout();
    logic [31:0] status;
    longint requested;
    longint acked;
    check_id();
    reg_write(ADDR_DRAIN_TIMEOUT, 32'd600);
    expect_register(ADDR_DRAIN_TIMEOUT, 32'd600);
    traffic(80, 20);
    lanes[0].turnaround = 1;
    lanes[0].reply_lane = lanes[4];
    lanes[0].break_obligation = 1;
    lanes[4].send_random = 0;
    lanes[4].send_replies = 1;
    lanes[4].hold = 1;
    lanes[40].turnaround = 1;
    lanes[40].reply_lane = lanes[44];
    lanes[44].send_random = 0;
    lanes[44].send_replies = 1;
    lanes[44].stall_percent = 60;
    core_cycles(150);
    requested = cycle;
    region_never_drained = 1;
    command(CMD_EPOCH, 0);
    acked = cycle;
    core_cycles(20);
    lanes[4].hold = 0;
    model_state = STATE_DRAIN;
    read_status(status);
    if (cycle < requested + 600 && status[STATUS_TIMEOUT] !== 1'b0) begin
      fail($sformatf("drain timeout within %0d cycles of the command", cycle - requested));
    end
    if (status[3:0] !== STATE_DRAIN) begin
      fail($sformatf("status %08h, expected the drain", status));
    end
    while (cycle < acked + 700) begin
      core_cycles(20);
    end
    read_status(status);
    if (status[STATUS_TIMEOUT] !== 1'b1 || status[3:0] !== STATE_DRAIN || status[STATUS_DRAINED] !== 1'b0) begin
      fail($sformatf("no drain timeout: status %08h", status));
    end
    core_cycles(300);
    read_status(status);
    if (status[3:0] !== STATE_DRAIN || status[STATUS_DRAINED] !== 1'b0) begin
      fail($sformatf("drain ended with the turnaround receiver holding lane 0: status %08h", status));
    end
    reg_write(ADDR_STATUS, 32'h0000_0200);
    read_status(status);
    if (status[STATUS_TIMEOUT] !== 1'b0) begin
      fail("drain timeout not cleared by writing one");
    end
    region_never_drained = 0;
    command(CMD_RESUME);
    lanes[0].break_obligation = 0;
    settle(STATE_IDLE);
    resume_settled();
    core_cycles(300);

    // the same turnaround keeping the obligation drains
    command(CMD_EPOCH);
    settle(STATE_FROZEN, 2000);
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();
    core_cycles(100);
    quiesce(3000);
    foreach (lanes[l]) begin
      lanes[l].turnaround = 0;
      lanes[l].reply_lane = null;
    end
    held_token();
  endtask

  // Core reset alone in mid-traffic, with register traffic on through it. Reg-domain registers answer
  // in the reset, and a STATUS read presented in it waits for the release and reads the reset value.
  task automatic core_reset_alone();
    longint ticket;
    bit early;
    traffic(100, 10);
    core_cycles(200);
    @(core_step);
    core_rst_n = 1'b0;
    reg_cycles(4);
    expect_register(ADDR_SNAP_BEATS, {6'b0, 10'(beats_south), 6'b0, 10'(beats_north)});
    if (host_latency > 2) begin
      fail($sformatf("SNAP_BEATS acknowledged after %0d cycles in core reset", host_latency));
    end
    present_access(0, ADDR_STATUS, 32'h0, ticket);
    reg_cycles(4);
    while (core_low_edges < CORE_RESET_CYCLES) begin
      @(core_step);
    end
    early = host_done > ticket;
    if (early) begin
      fail($sformatf("STATUS read acknowledged in core reset, reads %08h", host_result));
    end

    // release at a register clock edge with the read still waiting
    @(reg_step);
    core_rst_n = 1'b1;
    model_state = STATE_IDLE;
    model_valid = 0;
    model_parity = 0;
    wait (host_done > ticket);
    if (host_aborted || host_result !== 32'h0) begin
      fail($sformatf("STATUS read through a core reset: %s, reads %08h, expected 00000000",
                     host_aborted ? "aborted" : "acknowledged", host_result));
    end else if (!early) begin
      void'(check_release_ack("STATUS read presented in core reset"));
    end
    expect_register(ADDR_MISR, 32'h0);
    core_cycles(300);
    expect_clean_status(STATE_IDLE);
  endtask

  // reg reset alone in mid-traffic; the core runs on
  task automatic reg_reset_alone();
    logic [31:0] data;
    bit ok;
    traffic(100, 10);
    reg_write(ADDR_DRAIN_TIMEOUT, 32'h1234);
    reg_write(ADDR_READOUT_COLUMN, 32'h6);
    core_cycles(100);
    @(reg_step);
    reg_rst_n = 1'b0;
    reg_cycles(REG_RESET_CYCLES);
    reg_rst_n = 1'b1;
    reg_access(0, ADDR_SNAP_BEATS, 32'h0, data, ok, 1);
    if (!ok || data !== 32'h0) begin
      fail($sformatf("SNAP_BEATS right after reg reset: %08h", data));
    end
    beats_north = 0;
    beats_south = 0;
    expect_register(ADDR_DRAIN_TIMEOUT, 32'h0001_0000);
    expect_register(ADDR_READOUT_COLUMN, 32'h0);
    expect_clean_status(STATE_IDLE);
    core_cycles(100);
  endtask

  // Core reset with every buffer full and every sender out of credits. The array's ends are reset with
  // the core and come back in the earliest cycle allowed, and the first access the port takes is an EPOCH.
  task automatic core_reset_full();
    logic [31:0] data;
    logic [31:0] status;
    bit ok;
    bit full;
    bit parity;
    longint release_reg;
    foreach (lanes[l]) begin
      lanes[l].send_random = 1;
      lanes[l].send_percent = 100;
      lanes[l].stall_percent = 0;
      lanes[l].keep_credits = 0;
      lanes[l].send_budget = -1;
      lanes[l].hold = 1;
    end
    full = 0;
    for (int wait_cycles = 0; wait_cycles < 600 && !full; wait_cycles++) begin
      @(core_step);
      full = 1;
      foreach (lanes[l]) begin
        full = full && lanes[l].outstanding.size() == DEPTH && lanes[l].held.size() == RX_DEPTH
               && lanes[l].credits == 0 && lanes[l].credit_due.size() == 0;
      end
    end
    if (!full) begin
      fail($sformatf("buffers not full before the core reset: %s", lanes[0].state_text()));
    end

    core_rst_n = 1'b0;
    reg_cycles(4);
    expect_register(ADDR_SNAP_BEATS, {6'b0, 10'(beats_south), 6'b0, 10'(beats_north)});
    if (host_latency > 2) begin
      fail($sformatf("SNAP_BEATS acknowledged after %0d cycles in core reset", host_latency));
    end
    while (core_low_edges < CORE_RESET_CYCLES) begin
      @(core_step);
    end
    traffic(100, 10);
    foreach (lanes[l]) begin
      lanes[l].hold = 0;
    end

    @(reg_step);
    core_rst_n = 1'b1;
    release_reg = reg_cycle;
    model_state = STATE_IDLE;
    model_valid = 0;
    model_parity = 0;
    while (!core_active) begin
      @(core_step);
    end

    // one EPOCH, which waits until the port sees the core running
    parity = 1;
    model_parity = parity;
    foreach (lanes[l]) begin
      lanes[l].barrier(-1);
    end
    reg_access(1, ADDR_COMMAND, 32'({parity, 5'b0, CMD_EPOCH}), data, ok);
    if (!ok) begin
      fail("no acknowledge for the EPOCH after the core reset");
    end else if (check_release_ack("EPOCH after a core reset with full buffers")) begin
      foreach (lanes[l]) begin
        lanes[l].set_barrier_window(host_request_cycle, host_ack_cycle);
      end
    end
    model_state = STATE_DRAIN;
    $display("core reset with full buffers: EPOCH presented in reg_clk cycle %0d after the release, acknowledged %0d cycles later",
             host_request_reg_cycle - release_reg - 1, host_latency);
    if (host_request_reg_cycle - release_reg - 1 > 4) begin
      fail("first core access after the core reset presented later than reg_clk cycle 4");
    end
    read_status(status);
    if ((status[3:0] !== STATE_DRAIN && status[3:0] !== STATE_FROZEN) || status[STATUS_ILLEGAL] !== 1'b0
        || status[STATUS_PARITY] !== parity) begin
      fail($sformatf("EPOCH at the first access after the core reset: status %08h", status));
    end

    // an EPOCH that was not taken leaves the lanes without an epoch
    if (status[3:0] === STATE_IDLE) begin
      disarm_lanes();
      model_state = STATE_IDLE;
      model_parity = 0;
    end else begin
      settle(STATE_FROZEN);
      command(CMD_RESUME);
      settle(STATE_IDLE);
      resume_settled();
    end
    core_cycles(200);
    quiesce(1000);
    expect_clean_status(STATE_IDLE);
  endtask

  // an access presented without waiting for its end, which raises host_done past ticket
  task automatic present_access(bit write, logic [7:0] address, logic [31:0] data, output longint ticket);
    ticket = host_done;
    if (!host_busy && !host_release && !host_pending) begin
      host_start(write, address, data);
    end else begin
      pending_write = write;
      pending_address = address;
      pending_data = data;
      host_pending = 1;
      while (!host_busy) begin
        @(reg_step);
      end
    end
  endtask

  // A core-domain access that waited for the release goes through once the port sees the core out of
  // reset, and is acknowledged within 8 reg_clk cycles of that.
  function automatic bit check_release_ack(string what);
    realtime edge_time;
    realtime earliest;
    edge_time = host_ack_time - reg_period_ns / 2.0;
    earliest = core_rise_time + 4 * period_ns + 2 * reg_period_ns;
    if (edge_time < earliest) begin
      fail($sformatf("%s acknowledged %0.2f ns after core_rst_n rose, before the port can see the core out of reset",
                     what, edge_time - core_rise_time));
      return 0;
    end
    if (edge_time > earliest + 9 * reg_period_ns) begin
      fail($sformatf("%s acknowledged %0.2f ns after core_rst_n rose, more than 8 reg_clk cycles after the port saw the core out of reset",
                     what, edge_time - core_rise_time));
      return 0;
    end
    return 1;
  endfunction

  function automatic int core_reset_minimum();
    int reg_bound;
    reg_bound = int'($ceil(CORE_RESET_MINIMUM_REG * reg_period_ns / period_ns)) + 4;
    return reg_bound > CORE_RESET_MINIMUM ? reg_bound : CORE_RESET_MINIMUM;
  endfunction

  // an EPOCH transfer from a random traffic state; returns in the core or reg cycle in which the request rose
  task automatic start_epoch_transfer(bit reg_domain, output longint ticket, output bit parity);
    traffic(int'(random.below(60)), int'(random.below(20)));
    core_cycles(int'(random.below(40)) + 1);
    foreach (lanes[l]) begin
      lanes[l].barrier(-1);
    end
    parity = !model_parity;
    model_parity = parity;
    ticket = host_done;
    pending_write = 1;
    pending_address = ADDR_COMMAND;
    pending_data = 32'({parity, 5'b0, CMD_EPOCH});
    host_pending = 1;
    while (!host_busy) begin
      if (reg_domain) begin
        @(reg_step);
      end else begin
        @(core_step);
      end
    end
  endtask

  // After a reset in the transfer the command ran once or not at all, and the next one works. An EPOCH
  // carried over a core reset must have run after the release, and one acknowledged before it must not.
  task automatic finish_epoch_transfer(bit parity, bit core_reset, bit carried, output bit ran);
    logic [31:0] status;
    read_status(status);
    ran = status[3:0] != STATE_IDLE;
    if (status[STATUS_ILLEGAL] !== 1'b0) begin
      fail($sformatf("command ran twice: status %08h", status));
    end
    if (core_reset && carried && !ran) begin
      fail($sformatf("EPOCH carried over a core reset not taken after the release: status %08h", status));
    end else if (core_reset && !carried && ran) begin
      fail($sformatf("sequencer not idle after a core reset behind the EPOCH's acknowledge: status %08h", status));
    end
    if (!ran) begin
      model_parity = core_reset ? 1'b0 : !parity;
      if (status[STATUS_PARITY] !== model_parity) begin
        fail($sformatf("parity of a command that did not run: status %08h", status));
      end
      disarm_lanes();
      model_state = STATE_IDLE;
      command(CMD_EPOCH);
    end else if ((status[3:0] != STATE_DRAIN && status[3:0] != STATE_FROZEN) || status[STATUS_PARITY] !== parity) begin
      fail($sformatf("status %08h after a %s reset in a COMMAND transfer", status, core_reset ? "core" : "reg"));
    end else begin
      model_state = status[3:0];
    end
    settle(STATE_FROZEN, 200);
    foreach (lanes[l]) begin
      if (!lanes[l].token_seen) begin
        fail($sformatf("%s frozen without a BARRIER token", lanes[l].name));
      end
    end
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();
  endtask

  // Arms the lanes for an EPOCH still waiting at the release, as soon as the array's ends are out of
  // reset, which is well before the port can see the core out of reset.
  task automatic carry_epoch(longint ticket, bit parity, string what);
    foreach (lanes[l]) begin
      lanes[l].barrier(-1);
    end
    model_parity = parity;
    wait (host_done > ticket);
    if (host_aborted) begin
      fail($sformatf("no acknowledge for %s", what));
    end else if (check_release_ack(what)) begin
      foreach (lanes[l]) begin
        lanes[l].set_barrier_window(core_activated, host_ack_cycle);
      end
    end
  endtask

  // An EPOCH presented before the port sees the core out of reset is taken once after the release, and
  // resumed. One receiver holds its entries, so that STATUS shows DRAIN before FROZEN.
  task automatic release_epoch(longint ticket, bit parity, string what);
    logic [31:0] status;
    int held_lane;
    held_lane = 8 * 5 + 6;
    model_state = STATE_IDLE;
    model_valid = 0;
    model_parity = 0;
    while (!core_active) begin
      @(core_step);
    end
    if (host_done > ticket) begin
      fail($sformatf("%s acknowledged before the core left reset", what));
      return;
    end
    lanes[held_lane].hold = 1;
    carry_epoch(ticket, parity, what);
    $display("%s: acknowledged %0d reg_clk cycles after its request, %0.1f ns after core_rst_n rose", what,
             host_latency, host_ack_time - reg_period_ns / 2.0 - core_rise_time);
    read_status(status);
    lanes[held_lane].hold = 0;
    if (status[3:0] !== STATE_DRAIN || status[STATUS_ILLEGAL] !== 1'b0 || status[STATUS_PARITY] !== parity) begin
      fail($sformatf("%s: status %08h after the acknowledge, expected DRAIN with parity %0b", what, status, parity));
      if (status[3:0] === STATE_IDLE) begin
        disarm_lanes();
        model_parity = 0;
        return;
      end
    end
    model_state = STATE_DRAIN;
    settle(STATE_FROZEN, 200);
    read_status(status);
    if (status[STATUS_ILLEGAL] !== 1'b0 || status[STATUS_PARITY] !== parity) begin
      fail($sformatf("%s: status %08h when frozen", what, status));
    end
    foreach (lanes[l]) begin
      if (!lanes[l].token_seen) begin
        fail($sformatf("%s frozen without a BARRIER token after the release", lanes[l].name));
      end
    end
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();
  endtask

  // The shortest core reset, released at a reg_clk edge with an EPOCH presented at once, so that the
  // request is on the pins from reg_clk cycle 0 of the release.
  task automatic core_reset_first_access();
    longint ticket;
    longint target;
    realtime release_time;
    int length;
    length = core_reset_minimum();
    traffic(60, 10);
    core_cycles(100);

    // fall on the core_clk edge that leaves exactly length rising edges before the release
    @(reg_step);
    target = reg_cycle + 8;
    release_time = $realtime + 8 * reg_period_ns;
    while ($realtime + (length + 0.5) * period_ns < release_time) begin
      @(core_step);
    end
    core_rst_n = 1'b0;
    while (reg_cycle < target) begin
      @(reg_step);
    end
    if (core_low_edges != length) begin
      fail($sformatf("core_rst_n low for %0d core_clk cycles, expected %0d", core_low_edges, length));
    end
    if (host_busy || host_release || host_pending) begin
      fail("register host busy at the release");
    end
    core_rst_n = 1'b1;
    ticket = host_done;
    host_start(1, ADDR_COMMAND, 32'({1'b1, 5'b0, CMD_EPOCH}));
    release_epoch(ticket, 1'b1, $sformatf("EPOCH presented at the release of a %0d-cycle core reset", length));
  endtask

  // an EPOCH presented while the port sees the core in reset, which stays for 300 core_clk cycles more
  task automatic core_reset_waiting_access();
    longint ticket;
    traffic(60, 10);
    core_cycles(100);
    @(reg_step);
    core_rst_n = 1'b0;
    reg_cycles(6);
    present_access(1, ADDR_COMMAND, 32'({1'b1, 5'b0, CMD_EPOCH}), ticket);
    core_cycles(300);
    if (host_done > ticket) begin
      fail("EPOCH presented in core reset acknowledged before the release");
    end
    core_rst_n = 1'b1;
    release_epoch(ticket, 1'b1, "EPOCH presented in core reset");
  endtask

  // core_rst_n at its minimum length, started in each core_clk cycle of a STATUS read from the host's
  // request to three reg_clk cycles after its acknowledge. A read acknowledged before the port saw the
  // reset returns the word the core gave it, also where the reset reached the core before the port took
  // that word. A read carried over the reset returns the reset value.
  task automatic core_reset_read_sweep();
    logic [31:0] expected_word;
    longint ticket;
    longint span;
    int length;
    int swept;
    int carried_count;
    int cut;
    int transfer;
    int soonest;
    bit waiting;
    bit carried;
    length = core_reset_minimum();
    traffic(60, 10);
    core_cycles(100);
    command(3'd0, 0);
    read_status(expected_word);
    transfer = host_latency;
    span = host_ack_cycle - host_request_cycle + longint'($ceil(3 * reg_period_ns / period_ns));

    swept = 0;
    carried_count = 0;
    cut = 0;
    soonest = 1000;
    for (int offset = 0; offset <= span; offset++) begin
      // a rejected command sets STATUS[8], so the word read differs from the reset value
      command(3'd0, 0);
      read_status(expected_word);
      transfer = host_latency < transfer ? host_latency : transfer;
      if (expected_word[STATUS_ILLEGAL] !== 1'b1) begin
        fail($sformatf("STATUS %08h after an illegal command", expected_word));
      end

      ticket = host_done;
      pending_write = 0;
      pending_address = ADDR_STATUS;
      pending_data = '0;
      host_pending = 1;
      while (!host_busy) begin
        @(core_step);
      end
      core_cycles(offset);
      core_rst_n = 1'b0;
      waiting = host_done == ticket;
      core_cycles(length);
      core_rst_n = 1'b1;
      model_state = STATE_IDLE;
      model_valid = 0;
      model_parity = 0;
      while (!core_active) begin
        @(core_step);
      end

      carried = host_done == ticket;
      if (carried) begin
        wait (host_done > ticket);
        if (host_aborted) begin
          fail($sformatf("no acknowledge for a STATUS read with a core reset %0d cycles into it", offset));
        end else if (host_result !== 32'h0) begin
          fail($sformatf("STATUS read carried over a core reset %0d cycles into it reads %08h, expected 00000000",
                         offset, host_result));
        end else begin
          void'(check_release_ack($sformatf("STATUS read with a core reset %0d cycles into it", offset)));
        end
      end else if (host_aborted) begin
        fail($sformatf("no acknowledge for a STATUS read with a core reset %0d cycles into it", offset));
      end else begin
        if (host_result !== expected_word) begin
          fail($sformatf("STATUS read with a core reset %0d cycles into it reads %08h, expected %08h", offset,
                         host_result, expected_word));
        end
        if (waiting) begin
          cut++;
          soonest = host_latency < soonest ? host_latency : soonest;
        end else begin
          transfer = host_latency < transfer ? host_latency : transfer;
        end
      end
      swept++;
      carried_count += carried;
      reg_cycles(4);
    end
    $display("core reset of %0d cycles in a STATUS read of %0d reg_clk cycles: %0d core_clk cycles swept, carried over the reset in %0d, acknowledged with it under way in %0d after %0d cycles at the soonest",
             length, transfer, swept, carried_count, cut, soonest);
    if (carried_count == 0 || cut == 0) begin
      fail($sformatf("of %0d STATUS reads cut by a core reset, %0d were carried over it and %0d acknowledged in it, expected some of each",
                     swept, carried_count, cut));
    end
    if (soonest < transfer) begin
      fail($sformatf("STATUS read acknowledged %0d reg_clk cycles after its request with a core reset under way, a read takes %0d",
                     soonest, transfer));
    end
    expect_clean_status(STATE_IDLE);
  endtask

  // core_rst_n at its minimum length, started in each core_clk cycle of an EPOCH transfer from the
  // host's request to the end of the handshake, three reg_clk cycles after the acknowledge. The EPOCH is
  // either complete before the port sees the reset, or carried over it and taken after the release.
  task automatic core_reset_sweep();
    longint ticket;
    longint span;
    bit parity;
    int length;
    int swept;
    int taken;
    int carried_count;
    int transfer;
    int soonest;
    bit tokens;
    bit waiting;
    bit carried;
    bit ran;
    length = core_reset_minimum();
    start_epoch_transfer(0, ticket, parity);
    wait (host_done > ticket);
    transfer = host_latency;
    span = host_ack_cycle - host_request_cycle + longint'($ceil(3 * reg_period_ns / period_ns));
    model_state = STATE_DRAIN;
    settle(STATE_FROZEN);
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();

    swept = 0;
    taken = 0;
    carried_count = 0;
    soonest = 1000;
    for (int offset = 0; offset <= span; offset++) begin
      start_epoch_transfer(0, ticket, parity);
      core_cycles(offset);
      core_rst_n = 1'b0;
      waiting = host_done == ticket;
      tokens = 0;
      foreach (lanes[l]) begin
        tokens = tokens || lanes[l].token_seen;
      end
      core_cycles(length);
      core_rst_n = 1'b1;
      model_state = STATE_IDLE;
      model_valid = 0;
      model_parity = 0;
      while (!core_active) begin
        @(core_step);
      end

      // An acknowledge that came in the reset before the port saw it ended a whole transfer, so it cannot
      // have come sooner than the quickest transfer that no reset cut into.
      carried = host_done == ticket;
      if (carried) begin
        carry_epoch(ticket, parity, $sformatf("COMMAND with a core reset %0d cycles into it", offset));
      end else if (host_aborted) begin
        fail($sformatf("no acknowledge for a COMMAND with a core reset %0d cycles into it", offset));
      end else if (waiting) begin
        soonest = host_latency < soonest ? host_latency : soonest;
      end else begin
        transfer = host_latency < transfer ? host_latency : transfer;
      end
      reg_cycles(4);
      finish_epoch_transfer(parity, 1, carried, ran);
      swept++;
      taken += tokens;
      carried_count += carried;
    end
    $display("core reset of %0d cycles in a COMMAND transfer of %0d reg_clk cycles: %0d core_clk cycles swept, BARRIER tokens before the reset in %0d, carried over the reset in %0d, acknowledged with it under way after %0d cycles at the soonest",
             length, transfer, swept, taken, carried_count, soonest);
    if (soonest < transfer) begin
      fail($sformatf("COMMAND acknowledged %0d reg_clk cycles after its request with a core reset under way, a transfer takes %0d",
                     soonest, transfer));
    end
    if (carried_count == 0 || carried_count == swept) begin
      fail($sformatf("a core reset carried %0d of %0d COMMAND transfers over the release, expected some but not all",
                     carried_count, swept));
    end
  endtask

  // reg_rst_n at its minimum length, started in each reg_clk cycle of an EPOCH transfer
  task automatic reg_reset_sweep();
    longint ticket;
    bit parity;
    int span;
    int swept;
    int count;
    bit ran;
    start_epoch_transfer(1, ticket, parity);
    wait (host_done > ticket);
    span = host_latency + 3;
    model_state = STATE_DRAIN;
    settle(STATE_FROZEN);
    command(CMD_RESUME);
    settle(STATE_IDLE);
    resume_settled();

    swept = 0;
    count = 0;
    for (int offset = 0; offset <= span; offset++) begin
      start_epoch_transfer(1, ticket, parity);
      reg_cycles(offset);
      reg_rst_n = 1'b0;
      reg_cycles(REG_RESET_MINIMUM);
      reg_rst_n = 1'b1;
      wait (host_done > ticket);
      reg_cycles(2);
      beats_north = 0;
      beats_south = 0;
      finish_epoch_transfer(parity, 0, 0, ran);
      count += ran;
      swept++;
    end
    $display("reg reset of %0d cycles in a COMMAND transfer: %0d reg_clk cycles swept, the command ran in %0d",
             REG_RESET_MINIMUM, swept, count);
  endtask

  // An EPOCH presented in the cycle after the acknowledge of a read waits in the port until that
  // acknowledge has fallen. A reg reset in that wait drops it before it is launched, so the core never
  // sees it: the sequencer stays in IDLE, no lane has a BARRIER token and the parity is unchanged.
  task automatic reg_reset_unseen();
    longint ticket;
    bit parity;
    bit ran;
    int unseen;
    string outcomes;
    unseen = 0;
    outcomes = "";
    for (int offset = 0; offset < 3; offset++) begin
      traffic(30, 10);
      core_cycles(20);
      ticket = host_done;
      pending_write = 0;
      pending_address = ADDR_STATUS;
      pending_data = '0;
      host_pending = 1;
      while (!host_busy) begin
        @(reg_step);
      end
      foreach (lanes[l]) begin
        lanes[l].barrier(-1);
      end
      parity = !model_parity;
      model_parity = parity;
      pending_write = 1;
      pending_address = ADDR_COMMAND;
      pending_data = 32'({parity, 5'b0, CMD_EPOCH});
      host_pending = 1;
      wait (host_done > ticket);
      while (!host_busy) begin
        @(reg_step);
      end
      reg_cycles(offset);
      reg_rst_n = 1'b0;
      reg_cycles(REG_RESET_MINIMUM);
      reg_rst_n = 1'b1;
      wait (host_done > ticket + 1);
      reg_cycles(2);
      beats_north = 0;
      beats_south = 0;
      finish_epoch_transfer(parity, 0, 0, ran);
      unseen += !ran;
      outcomes = {outcomes, $sformatf(" %0d %s", offset, ran ? "ran" : "unseen")};
    end
    $display("reg reset behind a read's acknowledge, by reg_clk cycles after the EPOCH's request:%s", outcomes);
    if (unseen == 0) begin
      fail("no reg reset kept the EPOCH from the core");
    end
  endtask

  task automatic run_resets();
    logic [31:0] status;
    check_id();
    set_beats(7, 5);

    // core reset with full buffers and in mid-snapshot
    core_reset_full();
    traffic(80, 10);
    set_beats(300, 300);
    foreach (north_stream[c]) begin
      north_stream[c].valid_percent = 100;
      south_stream[c].valid_percent = 100;
    end
    core_cycles(100);
    command(CMD_EPOCH);
    settle(STATE_FROZEN);
    pause_senders();
    core_cycles(10);
    command(CMD_SNAPSHOT);
    core_cycles(200);
    read_status(status);
    if (status[3:0] !== STATE_SNAPSHOT) begin
      fail($sformatf("status %08h, expected the snapshot", status));
    end
    unpause_senders();
    core_reset_alone();
    command(CMD_READOUT);
    expect_register(ADDR_SNAP_INFO, 32'h0);

    // core-domain accesses presented at and in a core reset
    core_reset_first_access();
    core_reset_waiting_access();

    // reg reset alone, then both together at their minimum lengths
    reg_reset_alone();
    set_beats(7, 5);
    traffic(100, 10);
    core_cycles(100);
    @(reg_step);
    reset_both();
    expect_clean_status(STATE_IDLE);
    expect_register(ADDR_SNAP_BEATS, 32'h0);
    beats_north = 0;
    beats_south = 0;
    core_cycles(200);

    // resets at their minimum lengths across a register transfer
    core_reset_sweep();
    core_reset_read_sweep();
    reg_reset_sweep();
    reg_reset_unseen();
    traffic(60, 10);
    core_cycles(200);
    quiesce(1000);
    expect_clean_status(STATE_IDLE);
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random = new(longint'(seed) * 104729);
    for (int l = 0; l < ALL_LANES; l++) begin
      lanes[l] = new($sformatf("column %0d lane %0d", l / LANES, l % LANES), DEPTH, RX_DEPTH,
                     longint'(seed) * 100000 + l);
    end
    for (int c = 0; c < COLUMNS; c++) begin
      north_stream[c] = new($sformatf("column %0d north snapshot port", c), longint'(seed) * 977 + 2 * c);
      south_stream[c] = new($sformatf("column %0d south snapshot port", c), longint'(seed) * 977 + 2 * c + 1);
      north_stream[c].valid_percent = 0;
      south_stream[c].valid_percent = 0;
    end
    for (int i = 0; i < 8; i++) begin
      drained_history[i] = 0;
      e_in_history[i] = '0;
      w_in_history[i] = '0;
    end

    // a sending element receives the lanes of the other direction at its own edge of the column
    for (int l = 0; l < ALL_LANES; l++) begin
      for (int k = 0; k < 4; k++) begin
        lanes[l].element_inputs.push_back(lanes[LANES * (l / LANES) + (southbound(l) ? 4 : 0) + k]);
      end
    end

    reset_both();
    case (test)
      "workload": run_workload();
      "partial": run_partial();
      "idle": run_idle();
      "snapshot": run_snapshot();
      "bist": run_bist();
      "commands": run_commands();
      "latency": run_latency();
      "timeout": run_timeout();
      "resets": run_resets();
      "repeat": run_repeat();
      "gates": run_gates();
      "upset": run_upset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run(test);
  end

endmodule
