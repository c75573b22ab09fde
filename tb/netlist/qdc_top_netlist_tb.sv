module qdc_top_netlist_tb;

  import qdc_pkg::*;

  localparam int CHAINS = COLUMNS * TILE_CHAINS + TOP_CORE_CHAINS + TOP_REG_CHAINS;
  localparam int SHIFT_CYCLES = 2200;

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

  real core_half = 0.37035;
  real reg_half = 2.5;

  initial begin
    forever begin
      #(core_half) core_clk = ~core_clk;
    end
  end

  initial begin
    #0.185;
    forever begin
      #(reg_half) reg_clk = ~reg_clk;
    end
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    case (test)
      "scan": scan_shift();
      "reset": reset_outputs();
      "bist": bist();
      "list": #1;
      default: $display("RESULT error unknown test '%s'", test);
    endcase
    $finish;
  end

  // both clocks at 10 ns in shift, in phase
  task automatic scan_shift();
    logic [CHAINS-1:0] sent[SHIFT_CYCLES];
    logic [CHAINS-1:0] seen[SHIFT_CYCLES];
    logic [15:0] lfsr[CHAINS];
    core_half = 5.0;
    reg_half = 5.0;
    scan_en = 1'b1;
    scan_in = 'x;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 16'hACE1 ^ 16'(c * 16'h1F35);
    end
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      @(negedge core_clk);
      seen[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][14:0], lfsr[c][15] ^ lfsr[c][13] ^ lfsr[c][12] ^ lfsr[c][10]};
        sent[t][c] = lfsr[c][0];
      end
      scan_in = sent[t];
    end
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int errors;
      length = -1;
      errors = 0;
      for (int t = 0; t < SHIFT_CYCLES && length < 0; t++) begin
        if (!$isunknown(seen[t][c])) begin
          length = t;
        end
      end
      if (length < 0) begin
        $display("CHAIN %0d length - fail no known bit in %0d cycles", c, SHIFT_CYCLES);
        continue;
      end
      // every flop's QN inverts, so the pattern leaves inverted after an odd count
      for (int t = length; t < SHIFT_CYCLES; t++) begin
        if (seen[t][c] !== (sent[t - length][c] ^ 1'(length % 2))) begin
          errors++;
        end
      end
      $display("CHAIN %0d length %0d %s %0d mismatches", c, length, errors == 0 ? "pass" : "fail", errors);
    end
  endtask

  // Both resets are held for 12 reg_clk cycles (81 core_clk), which covers the core's minimum of 32
  // core_clk and 4 reg_clk and the reg side's minimum of 8 reg_clk.
  task automatic reset_sequence();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (12) @(negedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  int unknown_bits[string];
  int sram_unknown = 0;
  int sram_samples = 0;
  event judged;

  task automatic reset_outputs();
    reset_sequence();
    repeat (128) begin
      @(negedge core_clk);
      judge("n_sb_credit", n_sb_credit);
      judge("n_nb_valid", n_nb_valid);
      judge("s_sb_valid", s_sb_valid);
      judge("s_nb_credit", s_nb_credit);
      judge("n_snap_ready", n_snap_ready);
      judge("s_snap_ready", s_snap_ready);
      judge("e_term_out", e_term_out);
      judge("w_term_out", w_term_out);
      judge("e_dma_valid", e_dma_valid);
      judge("e_dma_last", e_dma_last);
      judge("w_reg_ack", w_reg_ack);
      ->judged;
    end
    #0.01;
    foreach (unknown_bits[name]) begin
      $display("OUTPUT %s unknown %0d", name, unknown_bits[name]);
    end
    $display("OUTPUT sram_enables unknown %0d of %0d samples", sram_unknown, sram_samples);
  endtask

  function automatic void judge(string name, logic [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    if (!unknown_bits.exists(name) || count > unknown_bits[name]) begin
      unknown_bits[name] = count;
    end
  endfunction

  // register host, four-phase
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
    result = w_reg_rdata;
    if (w_reg_ack !== 1'b1) begin
      $display("RESULT error no acknowledge for register %02h", address);
      $finish;
    end
    @(negedge reg_clk);
    w_reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
    end while (w_reg_ack !== 1'b0);
  endtask

  task automatic bist();
    logic [31:0] value;
    int polls;
    reset_sequence();
    access(1, 8'h01, 32'(CMD_BIST), value);
    polls = 0;
    do begin
      repeat (100) @(negedge reg_clk);
      access(0, 8'h02, '0, value);
      polls++;
    end while (value[3:0] === STATE_BIST && polls < 200);
    $display("STATUS %08h after %0d polls", value, polls);
    access(0, 8'h06, '0, value);
    $display("BIST_RESULT %08h", value);
    for (int c = 0; c < COLUMNS; c++) begin
      access(0, 8'h08 + 8'(c), '0, value);
      $display("BIST_FAIL %0d %08h", c, value);
    end
  endtask

endmodule

// SRAM enables, judged in the same cycles as the top's outputs
module qdc_sram_enable_probe (
  input logic ce_in,
  input logic we_in
);

  always @(qdc_top_netlist_tb.judged) begin
    qdc_top_netlist_tb.sram_samples++;
    if ($isunknown({ce_in, we_in})) begin
      qdc_top_netlist_tb.sram_unknown++;
    end
  end

endmodule

bind fakeram7_2048x39 qdc_sram_enable_probe enable_probe (.ce_in(ce_in), .we_in(we_in));
