module qdc_top
  import qdc_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,

  input  logic [COLUMNS*LANES/2-1:0]    n_sb_valid,
  input  logic [COLUMNS*LANES*4-1:0]    n_sb_side,
  input  logic [COLUMNS*LANES*32-1:0]   n_sb_data,
  output logic [COLUMNS*LANES/2-1:0]    n_sb_credit,
  output logic [COLUMNS*LANES/2-1:0]    n_nb_valid,
  output logic [COLUMNS*LANES*4-1:0]    n_nb_side,
  output logic [COLUMNS*LANES*32-1:0]   n_nb_data,
  input  logic [COLUMNS*LANES/2-1:0]    n_nb_credit,
  input  logic [COLUMNS-1:0]            n_snap_valid,
  input  logic [64*COLUMNS-1:0]         n_snap_data,
  output logic [COLUMNS-1:0]            n_snap_ready,

  output logic [COLUMNS*LANES/2-1:0]    s_sb_valid,
  output logic [COLUMNS*LANES*4-1:0]    s_sb_side,
  output logic [COLUMNS*LANES*32-1:0]   s_sb_data,
  input  logic [COLUMNS*LANES/2-1:0]    s_sb_credit,
  input  logic [COLUMNS*LANES/2-1:0]    s_nb_valid,
  input  logic [COLUMNS*LANES*4-1:0]    s_nb_side,
  input  logic [COLUMNS*LANES*32-1:0]   s_nb_data,
  output logic [COLUMNS*LANES/2-1:0]    s_nb_credit,
  input  logic [COLUMNS-1:0]            s_snap_valid,
  input  logic [64*COLUMNS-1:0]         s_snap_data,
  output logic [COLUMNS-1:0]            s_snap_ready,

  input  logic [1:0]                    e_term_in,
  input  logic [1:0]                    w_term_in,
  output logic [1:0]                    e_term_out,
  output logic [1:0]                    w_term_out,

  output logic                          e_dma_valid,
  output logic [31:0]                   e_dma_data,
  output logic                          e_dma_last,
  input  logic                          e_dma_ready,

  input  logic                          w_reg_req,
  input  logic                          w_reg_we,
  input  logic [7:0]                    w_reg_addr,
  input  logic [31:0]                   w_reg_wdata,
  output logic                          w_reg_ack,
  output logic [31:0]                   w_reg_rdata,

  input  logic                          scan_en,
  input  logic [COLUMNS*TILE_CHAINS+TOP_CORE_CHAINS+TOP_REG_CHAINS-1:0] scan_in,
  output logic [COLUMNS*TILE_CHAINS+TOP_CORE_CHAINS+TOP_REG_CHAINS-1:0] scan_out
);

  localparam int TILE_LANES = LANES / 2;
  localparam int SCAN_WIDTH = COLUMNS * TILE_CHAINS + TOP_CORE_CHAINS + TOP_REG_CHAINS;

  // repeater bundles in the ports of columns 1 to 6, flags first
  localparam int RELAY_1_FLAGS = 11;
  localparam int RELAY_1_WIDTH = 151;
  localparam int RELAY_2_FLAGS = 16;
  localparam int RELAY_2_WIDTH = 128;
  localparam int RELAY_3_FLAGS = 7;
  localparam int RELAY_3_WIDTH = 173;
  localparam int RELAY_4_FLAGS = 8;
  localparam int RELAY_4_WIDTH = 118;
  localparam int RELAY_5_FLAGS = 9;
  localparam int RELAY_5_WIDTH = 106;
  localparam int RELAY_6_FLAGS = 19;
  localparam int RELAY_6_WIDTH = 137;

  // resets
  logic [COLUMNS-1:0]       core_rst_n_column;
  logic                     core_rst_n_west;
  logic                     core_rst_n_centre;
  logic                     core_rst_n_east;
  logic                     reg_tree_rst_n;
  logic                     core_rst_n_at_reg;

  // register port to the core units, and the same after the repeaters in columns 1 and 3
  logic                     command_valid;
  logic [2:0]               command_code;
  logic [9:0]               command_beats_north;
  logic [9:0]               command_beats_south;
  logic [10:0]              command_beat_sum;
  logic [23:0]              command_timeout;
  logic [2:0]               command_column;
  logic                     command_done;
  logic                     status_clear;
  logic [4:0]               status_clear_mask;
  logic                     sequencer_done;
  logic                     command_valid_1;
  logic                     status_clear_1;
  logic [2:0]               command_code_1;
  logic [9:0]               beats_north_1;
  logic [9:0]               beats_south_1;
  logic [10:0]              beat_sum_1;
  logic [23:0]              timeout_1;
  logic [2:0]               column_1;
  logic [4:0]               clear_mask_1;
  logic                     command_valid_3;
  logic                     status_clear_3;
  logic [2:0]               command_code_3;
  logic [9:0]               beats_north_3;
  logic [9:0]               beats_south_3;
  logic [10:0]              beat_sum_3;
  logic [23:0]              timeout_3;
  logic [2:0]               column_3;
  logic [4:0]               clear_mask_3;
  logic                     command_parity_3;
  logic                     command_done_3;

  // register reads: selects out through the repeaters, words gathered on the way back
  logic                     register_request;
  logic [13:0]              register_select;
  logic                     register_request_1;
  logic [7:1]               register_columns_1;
  logic [5:0]               register_kinds_1;
  logic                     gather_valid_1;
  logic [31:0]              gather_word_1;
  logic                     register_request_2;
  logic [7:2]               register_columns_2;
  logic [5:0]               register_kinds_2;
  logic                     gather_valid_2;
  logic [31:0]              gather_word_2;
  logic                     register_request_3;
  logic [7:3]               register_columns_3;
  logic [5:0]               register_kinds_3;
  logic                     gather_valid_3;
  logic [31:0]              gather_word_3;
  logic                     register_request_4;
  logic [7:4]               register_columns_4;
  logic [5:0]               register_kinds_4;
  logic                     gather_valid_4;
  logic [31:0]              gather_word_4;
  logic                     register_request_5;
  logic [7:5]               register_columns_5;
  logic [5:1]               register_kinds_5;
  logic                     gather_valid_5;
  logic [31:0]              gather_word_5;
  logic                     register_request_6;
  logic [7:6]               register_columns_6;
  logic [5:1]               register_kinds_6;
  logic                     gather_valid_6;
  logic [31:0]              gather_word_6;
  logic [COLUMNS-1:0][31:0] port_word;
  logic [31:0]              sequencer_word;
  logic [31:0]              bist_word;
  logic [31:0]              readout_word;
  logic [31:0]              centre_words;
  logic [31:0]              high_words;

  // sequencer
  logic                     sequencer_command_early;
  logic                     sequencer_command_valid;
  logic [1:0]               sequencer_command_code;
  logic [9:0]               sequencer_beats_north;
  logic [9:0]               sequencer_beats_south;
  logic                     owner_tile;
  logic                     owner_bist;
  logic [COLUMNS-1:0]       owner_readout;
  logic                     owner_tile_1;
  logic                     owner_bist_1;
  logic [1:0]               owner_readout_1;
  logic                     owner_tile_low;
  logic                     owner_bist_low;
  logic [3:0]               owner_readout_low;
  logic                     owner_tile_centre;
  logic                     owner_bist_centre;
  logic                     owner_readout_centre;
  logic                     owner_tile_high;
  logic                     owner_bist_high;
  logic [7:5]               owner_readout_high;
  logic [1:0]               done_group;
  logic [1:0]               done_group_port;
  logic [1:0]               late_group;
  logic [1:0]               late_group_port;
  logic [1:0]               tokens_due_group;
  logic                     epoch_parity;
  logic                     epoch_open;

  // termination
  logic [1:0]               drained_group;
  logic                     region_drained;
  logic                     terminated;
  logic [1:0]               east_link;
  logic [1:0]               west_link;
  logic [1:0]               east_link_relayed;
  logic [1:0]               west_link_relayed;
  logic [1:0]               east_input;
  logic [1:0]               west_input;
  logic [1:0]               east_input_relayed;
  logic [1:0]               west_input_relayed;

  // tiles
  logic [COLUMNS-1:0]       tile_command_valid;
  logic [COLUMNS-1:0][1:0]  tile_command_code;
  logic [COLUMNS-1:0][9:0]  tile_beats_north;
  logic [COLUMNS-1:0][9:0]  tile_beats_south;
  logic [COLUMNS-1:0]       tile_drained;
  logic [COLUMNS-1:0]       tile_tokens_due;
  logic [COLUMNS-1:0]       tile_sram_write;
  logic [COLUMNS-1:0][10:0] tile_sram_address;
  logic [COLUMNS-1:0][38:0] tile_sram_data;
  logic [COLUMNS-1:0]       tile_snap_done;
  logic [COLUMNS-1:0][10:0] tile_snap_words;
  logic [COLUMNS-1:0][31:0] tile_snap_misr;
  logic [COLUMNS-1:0]       tile_late;
  logic [COLUMNS-1:0]       tile_done_copy;
  logic [COLUMNS-1:0]       tile_late_copy;

  // bist
  logic                     bist_start;
  logic                     bist_done;
  logic                     bist_failed;
  logic                     bist_valid;
  logic                     bist_write;
  logic [10:0]              bist_address;
  logic                     bist_even;
  logic                     bist_odd;
  logic                     bist_background;
  logic [2:0]               bist_element;
  logic [17:0]              bist_op;
  logic                     bist_valid_1;
  logic [17:0]              bist_op_1;
  logic                     bist_valid_low;
  logic [17:0]              bist_op_low;
  logic                     bist_valid_centre;
  logic [17:0]              bist_op_centre;
  logic                     bist_valid_high;
  logic [17:0]              bist_op_high;
  logic                     bist_valid_3;
  logic [17:0]              bist_op_3;
  logic                     bist_valid_5;
  logic [17:0]              bist_op_5;
  logic [COLUMNS-1:0]       bist_fail;
  logic [1:0]               group_fail;

  // readout
  logic                     readout_start;
  logic [10:0]              readout_words;
  logic                     readout_done;
  logic                     relayed_readout_start;
  logic [10:0]              relayed_readout_words;
  logic                     relayed_readout_done;
  logic                     read_valid;
  logic [10:0]              read_address;
  logic                     fetch_valid_high;
  logic [10:0]              fetch_address_high;
  logic                     fetch_valid_centre;
  logic [10:0]              fetch_address_centre;
  logic                     fetch_valid_low;
  logic [10:0]              fetch_address_low;
  logic                     fetch_valid_1;
  logic [10:0]              fetch_address_1;
  logic [COLUMNS-1:0]       read_data_valid;
  logic [COLUMNS-1:0][38:0] read_data;
  logic [COLUMNS-1:0]       return_valid;
  logic [COLUMNS-1:0][38:0] return_data;
  logic                     return_valid_low;
  logic [38:0]              return_data_low;
  logic                     return_valid_3;
  logic [38:0]              return_data_3;
  logic                     return_valid_centre;
  logic [38:0]              return_data_centre;
  logic                     return_valid_high;
  logic [38:0]              return_data_high;
  logic                     return_valid_5;
  logic [38:0]              return_data_5;
  logic                     ecc_corrected;
  logic                     ecc_uncorrectable;
  logic                     relayed_ecc_corrected;
  logic                     relayed_ecc_uncorrectable;
  logic                     readout_done_5;
  logic                     ecc_corrected_5;
  logic                     ecc_uncorrectable_5;

  logic                     unused_scan_in;

  qdc_reset u_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .core_rst_n_column(core_rst_n_column),
    .core_rst_n_west(core_rst_n_west),
    .core_rst_n_centre(core_rst_n_centre),
    .core_rst_n_east(core_rst_n_east),
    .reg_tree_rst_n(reg_tree_rst_n),
    .core_rst_n_at_reg(core_rst_n_at_reg)
  );

  qdc_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_tree_rst_n),
    .core_rst_n_at_reg(core_rst_n_at_reg),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_west),
    .scan_en(scan_en),
    .w_reg_req(w_reg_req),
    .w_reg_we(w_reg_we),
    .w_reg_addr(w_reg_addr),
    .w_reg_wdata(w_reg_wdata),
    .w_reg_ack(w_reg_ack),
    .w_reg_rdata(w_reg_rdata),
    .command_valid(command_valid),
    .command_code(command_code),
    .command_beats_north(command_beats_north),
    .command_beats_south(command_beats_south),
    .command_beat_sum(command_beat_sum),
    .command_timeout(command_timeout),
    .command_column(command_column),
    .command_done(command_done),
    .status_clear(status_clear),
    .status_clear_mask(status_clear_mask),
    .read_request(register_request),
    .read_select(register_select),
    .read_return(gather_valid_1),
    .read_word(gather_word_1 | port_word[0])
  );

  // The epoch parity is COMMAND[8], which the crossing already carries as the low bit of the
  // STATUS clear mask (write data [12:8]), so it needs no wires of its own.
  assign command_parity_3 = clear_mask_3[0];

  qdc_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_n_centre),
    .scan_en(scan_en),
    .command_valid(command_valid_3),
    .command_code(command_code_3),
    .command_parity(command_parity_3),
    .command_beats_north(beats_north_3),
    .command_beats_south(beats_south_3),
    .command_beat_sum(beat_sum_3),
    .command_timeout(timeout_3),
    .command_column(column_3),
    .command_done(sequencer_done),
    .status_clear(status_clear_3),
    .status_clear_mask(clear_mask_3),
    .register_read(register_kinds_4[0]),
    .register_word(sequencer_word),
    .tile_command_early(sequencer_command_early),
    .tile_command_valid(sequencer_command_valid),
    .tile_command_code(sequencer_command_code),
    .tile_beats_north(sequencer_beats_north),
    .tile_beats_south(sequencer_beats_south),
    .done_group(done_group),
    .late_group(late_group),
    .tokens_due_group(tokens_due_group),
    .region_drained(region_drained),
    .terminated(terminated),
    .epoch_parity(epoch_parity),
    .epoch_open(epoch_open),
    .owner_tile(owner_tile),
    .owner_bist(owner_bist),
    .owner_readout(owner_readout),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .readout_start(readout_start),
    .readout_words(readout_words),
    .readout_done(readout_done_5),
    .ecc_corrected(ecc_corrected_5),
    .ecc_uncorrectable(ecc_uncorrectable_5)
  );

  qdc_term_detect u_term_detect (
    .clk(core_clk),
    .rst_n(core_rst_n_centre),
    .rst_n_west(core_rst_n_west),
    .rst_n_east(core_rst_n_east),
    .scan_en(scan_en),
    .group_drained(drained_group),
    .epoch_parity(epoch_parity),
    .epoch_open(epoch_open),
    .e_term_in(e_term_in),
    .w_term_in(w_term_in),
    .e_term_out(e_term_out),
    .w_term_out(w_term_out),
    .east_link(east_link),
    .west_link(west_link),
    .east_link_relayed(east_link_relayed),
    .west_link_relayed(west_link_relayed),
    .east_input(east_input),
    .west_input(west_input),
    .east_input_relayed(east_input_relayed),
    .west_input_relayed(west_input_relayed),
    .region_drained(region_drained),
    .terminated(terminated)
  );

  qdc_bist u_bist (
    .clk(core_clk),
    .rst_n(core_rst_n_centre),
    .scan_en(scan_en),
    .start(bist_start),
    .group_fail(group_fail),
    .op_valid(bist_valid),
    .op_write(bist_write),
    .op_address(bist_address),
    .op_even(bist_even),
    .op_odd(bist_odd),
    .op_background(bist_background),
    .op_element(bist_element),
    .done(bist_done),
    .failed(bist_failed),
    .register_read(register_kinds_4[1]),
    .register_word(bist_word)
  );

  assign bist_op = {bist_write, bist_address, bist_even, bist_odd, bist_background, bist_element};

  qdc_readout u_readout (
    .clk(core_clk),
    .rst_n(core_rst_n_east),
    .scan_en(scan_en),
    .start(relayed_readout_start),
    .words(relayed_readout_words),
    .done(readout_done),
    .read_valid(read_valid),
    .read_address(read_address),
    .merge_valid(return_valid_high || return_valid[7]),
    .merge_data(return_data_high | return_data[7]),
    .e_dma_valid(e_dma_valid),
    .e_dma_data(e_dma_data),
    .e_dma_last(e_dma_last),
    .e_dma_ready(e_dma_ready),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .register_read(register_kinds_6[2]),
    .register_word(readout_word)
  );

  // Words of the units beside each repeater are merged first, so that the word from the previous
  // repeater passes one gate only.
  assign centre_words = port_word[4] | sequencer_word | bist_word;
  assign high_words = port_word[6] | port_word[7] | readout_word;

  // the west half's done and late flags are near enough, the east half's take the repeater in column 5
  assign done_group[0] = done_group_port[0];
  assign late_group[0] = late_group_port[0];

  // columns
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int RELAY_FLAGS = c == 1 ? RELAY_1_FLAGS : c == 2 ? RELAY_2_FLAGS : c == 3 ? RELAY_3_FLAGS
                               : c == 4 ? RELAY_4_FLAGS : c == 5 ? RELAY_5_FLAGS : c == 6 ? RELAY_6_FLAGS : 0;
    localparam int RELAY_WIDTH = c == 1 ? RELAY_1_WIDTH : c == 2 ? RELAY_2_WIDTH : c == 3 ? RELAY_3_WIDTH
                               : c == 4 ? RELAY_4_WIDTH : c == 5 ? RELAY_5_WIDTH : c == 6 ? RELAY_6_WIDTH : 1;
    // The repeaters of columns 2 and 6 take flags from both directions and from far units, too late
    // for a gate enable, so they run on the free clock.
    localparam bit RELAY_GATED = c != 2 && c != 6;

    logic [RELAY_WIDTH-1:0]       relay_in;
    logic [RELAY_WIDTH-1:0]       relay_out;
    logic                         port_read_valid;
    logic [10:0]                  port_read_address;
    logic [4:0]                   port_register_select;
    logic [2:0]                   port_owner;
    logic                         port_bist_valid;
    logic [17:0]                  port_bist_op;

    qdc_tile u_tile (
      .core_clk(core_clk),
      .rst_n(core_rst_n_column[c]),
      .n_sb_valid(n_sb_valid[TILE_LANES*c +: TILE_LANES]),
      .n_sb_side(n_sb_side[8*TILE_LANES*c +: 8*TILE_LANES]),
      .n_sb_data(n_sb_data[64*TILE_LANES*c +: 64*TILE_LANES]),
      .n_sb_credit(n_sb_credit[TILE_LANES*c +: TILE_LANES]),
      .s_sb_valid(s_sb_valid[TILE_LANES*c +: TILE_LANES]),
      .s_sb_side(s_sb_side[8*TILE_LANES*c +: 8*TILE_LANES]),
      .s_sb_data(s_sb_data[64*TILE_LANES*c +: 64*TILE_LANES]),
      .s_sb_credit(s_sb_credit[TILE_LANES*c +: TILE_LANES]),
      .s_nb_valid(s_nb_valid[TILE_LANES*c +: TILE_LANES]),
      .s_nb_side(s_nb_side[8*TILE_LANES*c +: 8*TILE_LANES]),
      .s_nb_data(s_nb_data[64*TILE_LANES*c +: 64*TILE_LANES]),
      .s_nb_credit(s_nb_credit[TILE_LANES*c +: TILE_LANES]),
      .n_nb_valid(n_nb_valid[TILE_LANES*c +: TILE_LANES]),
      .n_nb_side(n_nb_side[8*TILE_LANES*c +: 8*TILE_LANES]),
      .n_nb_data(n_nb_data[64*TILE_LANES*c +: 64*TILE_LANES]),
      .n_nb_credit(n_nb_credit[TILE_LANES*c +: TILE_LANES]),
      .n_snap_valid(n_snap_valid[c]),
      .n_snap_data(n_snap_data[64*c +: 64]),
      .n_snap_ready(n_snap_ready[c]),
      .s_snap_valid(s_snap_valid[c]),
      .s_snap_data(s_snap_data[64*c +: 64]),
      .s_snap_ready(s_snap_ready[c]),
      .cmd_valid(tile_command_valid[c]),
      .cmd_code(tile_command_code[c]),
      .cmd_beats_north(tile_beats_north[c]),
      .cmd_beats_south(tile_beats_south[c]),
      .drained(tile_drained[c]),
      .tokens_due(tile_tokens_due[c]),
      .sram_we(tile_sram_write[c]),
      .sram_addr(tile_sram_address[c]),
      .sram_wdata(tile_sram_data[c]),
      .snap_done(tile_snap_done[c]),
      .snap_words(tile_snap_words[c]),
      .snap_misr(tile_snap_misr[c]),
      .late(tile_late[c]),
      .scan_en(scan_en),
      .scan_in(scan_in[TILE_CHAINS*c +: TILE_CHAINS]),
      .scan_out(scan_out[TILE_CHAINS*c +: TILE_CHAINS])
    );

    // owner, BIST ops, readout requests and register selects come from the nearest repeater on their
    // way out
    if (c == 7) begin : g_fetch_east
      assign port_read_valid = read_valid;
      assign port_read_address = read_address;
    end else if (c >= 5) begin : g_fetch_high
      assign port_read_valid = fetch_valid_high;
      assign port_read_address = fetch_address_high;
    end else if (c >= 3) begin : g_fetch_centre
      assign port_read_valid = fetch_valid_centre;
      assign port_read_address = fetch_address_centre;
    end else if (c == 2) begin : g_fetch_low
      assign port_read_valid = fetch_valid_low;
      assign port_read_address = fetch_address_low;
    end else begin : g_fetch_1
      assign port_read_valid = fetch_valid_1;
      assign port_read_address = fetch_address_1;
    end

    if (c < 2) begin : g_bist_1
      assign port_owner = {owner_tile_1, owner_bist_1, owner_readout_1[c]};
      assign port_bist_valid = bist_valid_1;
      assign port_bist_op = bist_op_1;
    end else if (c < 4) begin : g_bist_low
      assign port_owner = {owner_tile_low, owner_bist_low, owner_readout_low[c]};
      assign port_bist_valid = bist_valid_low;
      assign port_bist_op = bist_op_low;
    end else if (c == 4) begin : g_bist_centre
      assign port_owner = {owner_tile_centre, owner_bist_centre, owner_readout_centre};
      assign port_bist_valid = bist_valid_centre;
      assign port_bist_op = bist_op_centre;
    end else begin : g_bist_high
      assign port_owner = {owner_tile_high, owner_bist_high, owner_readout_high[c]};
      assign port_bist_valid = bist_valid_high;
      assign port_bist_op = bist_op_high;
    end

    if (c == 0) begin : g_register_west
      assign port_register_select = {register_select[6], register_select[5:3], register_select[1]};
    end else if (c == 1) begin : g_register_1
      assign port_register_select = {register_columns_1[1], register_kinds_1[5:3], register_kinds_1[1]};
    end else if (c == 2) begin : g_register_2
      assign port_register_select = {register_columns_2[2], register_kinds_2[5:3], register_kinds_2[1]};
    end else if (c == 3) begin : g_register_3
      assign port_register_select = {register_columns_3[3], register_kinds_3[5:3], register_kinds_3[1]};
    end else if (c == 4) begin : g_register_4
      assign port_register_select = {register_columns_4[4], register_kinds_4[5:3], register_kinds_4[1]};
    end else if (c == 5) begin : g_register_5
      assign port_register_select = {register_columns_5[5], register_kinds_5[5:3], register_kinds_5[1]};
    end else begin : g_register_6
      assign port_register_select = {register_columns_6[c], register_kinds_6[5:3], register_kinds_6[1]};
    end

    qdc_sram_port #(
      .COLUMN(c),
      .RELAY_FLAGS(RELAY_FLAGS),
      .RELAY_WIDTH(RELAY_WIDTH),
      .RELAY_GATED(RELAY_GATED)
    ) u_sram_port (
      .clk(core_clk),
      .rst_n(core_rst_n_column[c]),
      .scan_en(scan_en),
      .owner_tile(port_owner[2]),
      .owner_bist(port_owner[1]),
      .owner_readout(port_owner[0]),
      .tile_write(tile_sram_write[c]),
      .tile_address(tile_sram_address[c]),
      .tile_data(tile_sram_data[c]),
      .tile_done(tile_snap_done[c]),
      .tile_words(tile_snap_words[c]),
      .tile_misr(tile_snap_misr[c]),
      .tile_late(tile_late[c]),
      .tile_done_copy(tile_done_copy[c]),
      .tile_late_copy(tile_late_copy[c]),
      .bist_valid(port_bist_valid),
      .bist_write(port_bist_op[17]),
      .bist_address(port_bist_op[16:6]),
      .bist_even(port_bist_op[5]),
      .bist_odd(port_bist_op[4]),
      .bist_background(port_bist_op[3]),
      .bist_element(port_bist_op[2:0]),
      .bist_fail(bist_fail[c]),
      .read_valid(port_read_valid),
      .read_address(port_read_address),
      .read_data_valid(read_data_valid[c]),
      .read_data(read_data[c]),
      .register_column(port_register_select[4]),
      .register_kind(port_register_select[3:1]),
      .register_result(port_register_select[0]),
      .register_word(port_word[c]),
      .relay_in(relay_in),
      .relay_out(relay_out)
    );

    // only the selected column returns data, so the repeaters merge the columns by OR
    assign return_valid[c] = read_data_valid[c];
    assign return_data[c] = read_data[c] & {39{read_data_valid[c]}};

    if (c == 1) begin : g_relay_1
      assign relay_in = {
        fetch_address_low,
        bist_op_low,
        gather_word_2 | port_word[1],
        register_select[5:0],
        register_select[13:7],
        status_clear_mask,
        command_column,
        command_timeout,
        command_beat_sum,
        command_beats_south,
        command_beats_north,
        command_code,
        fetch_valid_low,
        owner_readout_low[1:0],
        owner_bist_low,
        owner_tile_low,
        bist_valid_low,
        gather_valid_2,
        register_request,
        command_done_3,
        status_clear,
        command_valid
      };
      assign {
        fetch_address_1,
        bist_op_1,
        gather_word_1,
        register_kinds_1,
        register_columns_1,
        clear_mask_1,
        column_1,
        timeout_1,
        beat_sum_1,
        beats_south_1,
        beats_north_1,
        command_code_1,
        fetch_valid_1,
        owner_readout_1,
        owner_bist_1,
        owner_tile_1,
        bist_valid_1,
        gather_valid_1,
        register_request_1,
        command_done,
        status_clear_1,
        command_valid_1
      } = relay_out;
    end
    if (c == 2) begin : g_relay_2
      assign relay_in = {
        return_data[0] | return_data[1] | return_data[2],
        fetch_address_centre,
        bist_op_3,
        gather_word_3 | port_word[2],
        register_kinds_1,
        register_columns_1[7:2],
        (return_valid[0] || return_valid[1] || return_valid[2]),
        fetch_valid_centre,
        west_input,
        west_link,
        (|bist_fail[3:0]),
        owner_readout[3:0],
        owner_bist,
        owner_tile,
        bist_valid_3,
        gather_valid_3,
        register_request_1
      };
      assign {
        return_data_low,
        fetch_address_low,
        bist_op_low,
        gather_word_2,
        register_kinds_2,
        register_columns_2,
        return_valid_low,
        fetch_valid_low,
        west_input_relayed,
        west_link_relayed,
        group_fail[0],
        owner_readout_low,
        owner_bist_low,
        owner_tile_low,
        bist_valid_low,
        gather_valid_2,
        register_request_2
      } = relay_out;
    end
    if (c == 3) begin : g_relay_3
      assign relay_in = {
        bist_op,
        return_data_low | return_data[3],
        gather_word_4 | port_word[3],
        register_kinds_2,
        register_columns_2[7:3],
        clear_mask_1,
        column_1,
        timeout_1,
        beat_sum_1,
        beats_south_1,
        beats_north_1,
        command_code_1,
        bist_valid,
        (return_valid_low || return_valid[3]),
        gather_valid_4,
        register_request_2,
        sequencer_done,
        status_clear_1,
        command_valid_1
      };
      assign {
        bist_op_3,
        return_data_3,
        gather_word_3,
        register_kinds_3,
        register_columns_3,
        clear_mask_3,
        column_3,
        timeout_3,
        beat_sum_3,
        beats_south_3,
        beats_north_3,
        command_code_3,
        bist_valid_3,
        return_valid_3,
        gather_valid_3,
        register_request_3,
        command_done_3,
        status_clear_3,
        command_valid_3
      } = relay_out;
    end
    if (c == 4) begin : g_relay_4
      assign relay_in = {
        bist_op,
        return_data_3 | return_data[4],
        fetch_address_high,
        gather_word_5 | centre_words,
        register_kinds_3,
        register_columns_3[7:4],
        owner_readout[4],
        owner_bist,
        owner_tile,
        bist_valid,
        (return_valid_3 || return_valid[4]),
        fetch_valid_high,
        gather_valid_5,
        register_request_3
      };
      assign {
        bist_op_centre,
        return_data_centre,
        fetch_address_centre,
        gather_word_4,
        register_kinds_4,
        register_columns_4,
        owner_readout_centre,
        owner_bist_centre,
        owner_tile_centre,
        bist_valid_centre,
        return_valid_centre,
        fetch_valid_centre,
        gather_valid_4,
        register_request_4
      } = relay_out;
    end
    if (c == 5) begin : g_relay_5
      assign relay_in = {
        bist_op,
        return_data_centre | return_data[5],
        gather_word_6 | port_word[5],
        register_kinds_4[5:1],
        register_columns_4[7:5],
        late_group_port[1],
        done_group_port[1],
        relayed_ecc_uncorrectable,
        relayed_ecc_corrected,
        relayed_readout_done,
        bist_valid,
        (return_valid_centre || return_valid[5]),
        gather_valid_6,
        register_request_4
      };
      assign {
        bist_op_5,
        return_data_5,
        gather_word_5,
        register_kinds_5,
        register_columns_5,
        late_group[1],
        done_group[1],
        ecc_uncorrectable_5,
        ecc_corrected_5,
        readout_done_5,
        bist_valid_5,
        return_valid_5,
        gather_valid_5,
        register_request_5
      } = relay_out;
    end
    if (c == 6) begin : g_relay_6
      assign relay_in = {
        readout_words,
        bist_op_5,
        return_data_5 | return_data[6],
        read_address,
        high_words,
        register_kinds_5,
        register_columns_5[7:6],
        ecc_uncorrectable,
        ecc_corrected,
        readout_done,
        readout_start,
        east_input,
        east_link,
        (|bist_fail[7:4]),
        owner_readout[7:5],
        owner_bist,
        owner_tile,
        bist_valid_5,
        (return_valid_5 || return_valid[6]),
        read_valid,
        register_request_6,
        register_request_5
      };
      assign {
        relayed_readout_words,
        bist_op_high,
        return_data_high,
        fetch_address_high,
        gather_word_6,
        register_kinds_6,
        register_columns_6,
        relayed_ecc_uncorrectable,
        relayed_ecc_corrected,
        relayed_readout_done,
        relayed_readout_start,
        east_input_relayed,
        east_link_relayed,
        group_fail[1],
        owner_readout_high,
        owner_bist_high,
        owner_tile_high,
        bist_valid_high,
        return_valid_high,
        fetch_valid_high,
        gather_valid_6,
        register_request_6
      } = relay_out;
    end
    if (RELAY_FLAGS == 0) begin : g_no_relay
      logic unused_relay;
      assign relay_in = '0;
      assign unused_relay = ^relay_out;
    end

  end

  // Group units of each half, apart from the SRAM ports, so that they can stand between the
  // sequencer and the four tiles that they serve. The drained and tokens-due flags come straight
  // from the tiles, because the drained path has no cycle to spare and the tokens-due path is
  // counted against the RESUME state.
  for (genvar h = 0; h < 2; h++) begin : g_group
    localparam int FIRST_TILE = 4 * h;

    qdc_relay #(
      .FLAGS(4),
      .WIDTH(4),
      .GATED(1'b0)
    ) u_tile_flags (
      .clk(core_clk),
      .rst_n(core_rst_n_column[FIRST_TILE + 2]),
      .scan_en(scan_en),
      .d({
        |tile_tokens_due[FIRST_TILE +: TILE_LANES],
        |tile_late_copy[FIRST_TILE +: TILE_LANES],
        &tile_done_copy[FIRST_TILE +: TILE_LANES],
        &tile_drained[FIRST_TILE +: TILE_LANES]
      }),
      .q({tokens_due_group[h], late_group_port[h], done_group_port[h], drained_group[h]})
    );

    qdc_cmd_fanout #(
      .TILES(TILE_LANES)
    ) u_cmd_fanout (
      .clk(core_clk),
      .rst_n(core_rst_n_column[FIRST_TILE + 2]),
      .scan_en(scan_en),
      .command_early(sequencer_command_early),
      .command_valid(sequencer_command_valid),
      .command_code(sequencer_command_code),
      .beats_north(sequencer_beats_north),
      .beats_south(sequencer_beats_south),
      .tile_command_valid(tile_command_valid[FIRST_TILE +: TILE_LANES]),
      .tile_command_code(tile_command_code[FIRST_TILE +: TILE_LANES]),
      .tile_beats_north(tile_beats_north[FIRST_TILE +: TILE_LANES]),
      .tile_beats_south(tile_beats_south[FIRST_TILE +: TILE_LANES])
    );
  end

  // the top's own chains are stitched after synthesis
  assign scan_out[SCAN_WIDTH-1:COLUMNS*TILE_CHAINS] = '0;
  assign unused_scan_in = ^scan_in[SCAN_WIDTH-1:COLUMNS*TILE_CHAINS];

endmodule
