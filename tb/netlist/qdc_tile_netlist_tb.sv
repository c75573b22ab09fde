module qdc_tile_netlist_tb;

  import qdc_pkg::*;

  localparam int CHAINS = TILE_CHAINS;
  localparam int SHIFT_CYCLES = 2200;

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
  logic tokens_due;
  logic sram_we;
  logic [10:0] sram_addr;
  logic [38:0] sram_wdata;
  logic snap_done;
  logic [10:0] snap_words;
  logic [31:0] snap_misr;
  logic late;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  qdc_tile dut (.*);

  real half_period = 0.37035;

  initial begin
    forever begin
      #(half_period) core_clk = ~core_clk;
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
      default: $display("RESULT error unknown test '%s'", test);
    endcase
    $finish;
  end

  // scan shift: every chain from an unknown start, each with its own pattern
  task automatic scan_shift();
    logic [CHAINS-1:0] sent[SHIFT_CYCLES];
    logic [CHAINS-1:0] seen[SHIFT_CYCLES];
    logic [15:0] lfsr[CHAINS];
    half_period = 5.0;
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

  // outputs after the reset sequence, from an all-X start
  task automatic reset_outputs();
    rst_n = 1'b0;
    repeat (32) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    repeat (64) begin
      @(negedge core_clk);
      judge("n_sb_credit", n_sb_credit);
      judge("s_sb_valid", s_sb_valid);
      judge("s_nb_credit", s_nb_credit);
      judge("n_nb_valid", n_nb_valid);
      judge("n_snap_ready", n_snap_ready);
      judge("s_snap_ready", s_snap_ready);
      judge("drained", drained);
      judge("tokens_due", tokens_due);
      judge("sram_we", sram_we);
      judge("snap_done", snap_done);
      judge("late", late);
    end
    report();
  endtask

  int unknown_bits[string];
  int widths[string];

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

  function automatic void report();
    foreach (unknown_bits[name]) begin
      $display("OUTPUT %s unknown %0d", name, unknown_bits[name]);
    end
  endfunction

endmodule
