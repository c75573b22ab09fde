module qdc_bist_fault_tb;

  import qdc_pkg::*;
  import qdc_tb_pkg::*;

  localparam int DEPTH = BUFFER_DEPTH;
  localparam int ALL_LANES = COLUMNS * LANES;
  localparam int CHAINS = 8 * TILE_CHAINS + TOP_CORE_CHAINS + TOP_REG_CHAINS;
  localparam int CORE_RESET_EDGES = 5;
  localparam int BEATS = 200;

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
  logic e_dma_ready = 1'b1;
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

  initial begin
    forever begin
      #0.3704 core_clk = ~core_clk;
    end
  end

  initial begin
    #0.185;
    forever begin
      #2.5 reg_clk = ~reg_clk;
    end
  end

  initial begin
    #400000;
    fail("watchdog: the run did not end");
    finish_run("watchdog");
  end

  // fault under test, as the SRAM model reads it
  string kind = "none";
  int fault_column = -1;
  int fault_address = -1;
  int fault_bit = -1;
  int fault_bit2 = -1;

  function automatic logic [38:0] stored(logic [38:0] data);
    logic [38:0] word;
    word = data;
    if (kind == "stuck0" || kind == "stuck1") begin
      word[fault_bit] = kind == "stuck1";
      if (fault_bit2 >= 0) begin
        word[fault_bit2] = kind == "stuck1";
      end
    end
    return word;
  endfunction

  function automatic logic [38:0] sensed(logic [38:0] word);
    logic [38:0] data;
    data = word;
    if (kind == "bridge") begin
      data[fault_bit] = word[fault_bit] & word[fault_bit + 1];
    end
    return data;
  endfunction

  // March C- at the faulty address alone: the first read that mismatches
  function automatic bit first_failure(output int background, output int element);
    logic [38:0] zero;
    logic [38:0] one;
    logic [38:0] content;
    string operations[6];
    operations = '{"w0", "r0w1", "r1w0", "r0w1", "r1w0", "r0"};
    content = '0;
    for (int b = 0; b < 2; b++) begin
      if (b == 0) begin
        zero = 39'h0;
      end else begin
        zero = fault_address % 2 == 1 ? 39'h55_5555_5555 : 39'h2A_AAAA_AAAA;
      end
      one = ~zero;
      for (int e = 0; e < 6; e++) begin
        for (int i = 0; i < operations[e].len(); i += 2) begin
          if (operations[e][i] == "w") begin
            content = stored(operations[e][i + 1] == "1" ? one : zero);
          end else if (sensed(content) !== (operations[e][i + 1] == "1" ? one : zero)) begin
            background = b;
            element = e;
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  // models
  longint cycle = 0;
  qdc_lane lanes[ALL_LANES];
  qdc_stream north_stream[COLUMNS];
  qdc_stream south_stream[COLUMNS];
  int core_high_edges = 0;
  logic [31:0] dma_words[$];
  bit dma_last_seen = 1'b0;

  always @(posedge core_clk) begin
    core_high_edges <= core_rst_n === 1'b1 ? core_high_edges + 1 : 0;
  end

  always @(negedge core_clk) begin
    logic in_valid;
    flit_t in_flit;
    logic down_credit;
    logic stream_valid;
    logic [63:0] stream_data;
    flit_t out_flit;
    int b;
    bit active;
    cycle++;
    now = cycle;
    active = core_rst_n === 1'b1 && core_high_edges >= CORE_RESET_EDGES;
    for (int l = 0; l < ALL_LANES; l++) begin
      if (active && !lanes[l].active) begin
        lanes[l].reset_model();
      end
      lanes[l].active = active;
      b = 4 * (l / LANES) + (l % LANES) % 4;
      if (l % LANES < 4) begin
        out_flit = {s_sb_side[8*b +: 8], s_sb_data[64*b +: 64]};
        lanes[l].step(cycle, s_sb_valid[b], out_flit, n_sb_credit[b], in_valid, in_flit, down_credit);
        s_sb_credit[b] = down_credit;
      end else begin
        out_flit = {n_nb_side[8*b +: 8], n_nb_data[64*b +: 64]};
        lanes[l].step(cycle, n_nb_valid[b], out_flit, s_nb_credit[b], in_valid, in_flit, down_credit);
        n_nb_credit[b] = down_credit;
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      north_stream[c].step(cycle, n_snap_ready[c], active, stream_valid, stream_data);
      n_snap_valid[c] = stream_valid;
      n_snap_data[64*c +: 64] = stream_data;
      south_stream[c].step(cycle, s_snap_ready[c], active, stream_valid, stream_data);
      s_snap_valid[c] = stream_valid;
      s_snap_data[64*c +: 64] = stream_data;
    end
    if (active && e_dma_valid === 1'b1 && !dma_last_seen) begin
      dma_words.push_back(e_dma_data);
      dma_last_seen = e_dma_last === 1'b1;
    end
  end

  // register host
  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    int waited;
    @(negedge reg_clk);
    w_reg_req = 1'b1;
    w_reg_we = write;
    w_reg_addr = address;
    w_reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (w_reg_ack !== 1'b1 && waited < 500);
    if (w_reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for register %02h", address));
    end
    result = w_reg_rdata;
    @(negedge reg_clk);
    w_reg_req = 1'b0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] result;
    access(1, address, data, result);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    access(0, address, 32'h0, data);
  endtask

  task automatic wait_state(logic [3:0] state);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      repeat (20) @(negedge reg_clk);
      read_register(8'h02, status);
      tries++;
    end while (status[3:0] !== state && tries < 2000);
    if (status[3:0] !== state) begin
      fail($sformatf("sequencer in state %0d, expected %0d", status[3:0], state));
    end
  endtask

  // one column's readout against the snapshot as the faulty SRAM returns it
  task automatic check_readout(int column, qdc_snapshot snapshot, inout int corrected, inout int uncorrectable);
    logic [31:0] words[$];
    logic [31:0] data;
    logic [38:0] codeword;
    int verdict;
    snapshot.image(words);
    if (column == fault_column && kind != "none" && fault_address < words.size()) begin
      codeword = sensed(stored(secded_encode(words[fault_address])));
      verdict = secded_decode(codeword, data);
      words[fault_address] = data;
      if (verdict == 1) begin
        corrected++;
      end else if (verdict == 2) begin
        uncorrectable++;
      end
      $display("column %0d word %0d stored as %010h, decoded %08h (%0d)", column, fault_address, codeword, data,
               verdict);
    end
    dma_words.delete();
    dma_last_seen = 0;
    write_register(8'h05, 32'(column));
    write_register(8'h01, 32'(CMD_READOUT));
    wait_state(STATE_SAVED);
    if (dma_words.size() != words.size()) begin
      fail($sformatf("readout of column %0d gave %0d words, expected %0d", column, dma_words.size(), words.size()));
    end
    foreach (words[i]) begin
      if (i < dma_words.size() && dma_words[i] !== words[i]) begin
        fail($sformatf("readout of column %0d word %0d: %08h, expected %08h", column, i, dma_words[i], words[i]));
      end
    end
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] fail_word;
    qdc_snapshot snapshot[COLUMNS];
    int background;
    int element;
    bit detected;
    int corrected;
    int uncorrectable;
    int other;

    void'($value$plusargs("fault_kind=%s", kind));
    void'($value$plusargs("fault_column=%d", fault_column));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_bit2=%d", fault_bit2));
    for (int l = 0; l < ALL_LANES; l++) begin
      lanes[l] = new($sformatf("column %0d lane %0d", l / LANES, l % LANES), DEPTH, RX_DEPTH, l + 1);
    end
    for (int c = 0; c < COLUMNS; c++) begin
      north_stream[c] = new($sformatf("column %0d north", c), 2 * c + 1);
      south_stream[c] = new($sformatf("column %0d south", c), 2 * c + 2);
      north_stream[c].valid_percent = 0;
      south_stream[c].valid_percent = 0;
    end
    if ($test$plusargs("list_srams")) begin
      #1;
      $finish;
    end

    // reset
    repeat (40) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);

    // BIST and its verdict per column
    write_register(8'h01, 32'(CMD_BIST));
    wait_state(STATE_IDLE);
    detected = kind != "none" && first_failure(background, element);
    read_register(8'h06, result);
    if (result[8] !== 1'b1) begin
      fail($sformatf("BIST_RESULT %08h without done", result));
    end
    if (result[7:0] !== (detected ? 8'(1 << fault_column) : 8'h0)) begin
      fail($sformatf("BIST_RESULT %08h, expected the fault in column %0d", result, detected ? fault_column : -1));
    end
    for (int c = 0; c < COLUMNS; c++) begin
      read_register(8'h08 + 8'(c), fail_word);
      if (detected && c == fault_column) begin
        if (fail_word !== {1'b1, 15'b0, 1'(background), 3'(element), 1'b0, 11'(fault_address)}) begin
          fail($sformatf("BIST_FAIL of column %0d reads %08h, expected address %0d, element %0d, background %0d",
                         c, fail_word, fault_address, element, background));
        end
        $display("BIST: column %0d failed at address %0d, element %0d, background %0d", c, fail_word[10:0],
                 fail_word[14:12], fail_word[15]);
      end else if (fail_word !== 32'h0) begin
        fail($sformatf("BIST_FAIL of column %0d reads %08h", c, fail_word));
      end
    end
    read_register(8'h02, status);
    if (status[12] !== detected) begin
      fail($sformatf("STATUS %08h, BIST fail expected %0b", status, detected));
    end

    // a snapshot over the faulty word, read out with correction
    write_register(8'h03, {6'b0, 10'(BEATS), 6'b0, 10'(BEATS)});
    foreach (lanes[l]) begin
      lanes[l].barrier(-1);
    end
    write_register(8'h01, 32'(CMD_EPOCH));
    wait_state(STATE_FROZEN);
    for (int c = 0; c < COLUMNS; c++) begin
      snapshot[c] = new(DEPTH);
      snapshot[c].beats_north = BEATS;
      snapshot[c].beats_south = BEATS;
      north_stream[c].start(BEATS);
      south_stream[c].start(BEATS);
      north_stream[c].valid_percent = 100;
      south_stream[c].valid_percent = 100;
    end
    write_register(8'h01, 32'(CMD_SNAPSHOT));
    wait_state(STATE_SAVED);
    for (int c = 0; c < COLUMNS; c++) begin
      snapshot[c].north = north_stream[c].taken;
      snapshot[c].south = south_stream[c].taken;
    end
    corrected = 0;
    uncorrectable = 0;
    other = fault_column < 0 ? 0 : fault_column;
    check_readout(other, snapshot[other], corrected, uncorrectable);
    other = (other + 3) % COLUMNS;
    check_readout(other, snapshot[other], corrected, uncorrectable);
    read_register(8'h20, result);
    if (result !== {16'(uncorrectable), 16'(corrected)}) begin
      fail($sformatf("ECC_COUNT %08h, expected %0d uncorrectable and %0d corrected", result, uncorrectable, corrected));
    end
    read_register(8'h02, status);
    if (status[10] !== (uncorrectable > 0) || status[11] !== (corrected > 0)) begin
      fail($sformatf("STATUS %08h after readouts with %0d uncorrectable and %0d corrected words", status,
                     uncorrectable, corrected));
    end
    foreach (lanes[l]) begin
      lanes[l].resume(-1);
    end
    write_register(8'h01, 32'(CMD_RESUME));
    wait_state(STATE_IDLE);
    finish_run(kind);
  end

endmodule
