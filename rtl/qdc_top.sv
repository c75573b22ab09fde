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

  // resets
  logic [COLUMNS-1:0]       core_rst_n_column;
  logic                     core_rst_n_west;
  logic                     core_rst_n_centre;
  logic                     core_rst_n_east;
  logic                     reg_tree_rst_n;
  logic                     core_rst_n_at_reg;

  // register port to the core units
  logic                     command_valid;
  logic [2:0]               command_code;
  logic [9:0]               command_beats_north;
  logic [9:0]               command_beats_south;
  logic [23:0]              command_timeout;
  logic [2:0]               command_column;
  logic                     command_done;
  logic                     status_clear;
  logic [4:0]               status_clear_mask;
  logic [31:0]              status_word;
  logic                     info_load;
  logic [1:0]               info_select;
  logic [COLUMNS-1:0][31:0] info_word;

  // sequencer
  logic                     sequencer_command_valid;
  logic [1:0]               sequencer_command_code;
  logic [9:0]               sequencer_beats_north;
  logic [9:0]               sequencer_beats_south;
  logic                     owner_tile;
  logic                     owner_bist;
  logic [COLUMNS-1:0]       owner_readout;
  logic                     region_drained;
  logic                     terminated;

  // tiles
  logic [COLUMNS-1:0]       tile_command_valid;
  logic [COLUMNS-1:0][1:0]  tile_command_code;
  logic [COLUMNS-1:0][9:0]  tile_beats_north;
  logic [COLUMNS-1:0][9:0]  tile_beats_south;
  logic [COLUMNS-1:0]       tile_drained;
  logic [COLUMNS-1:0]       tile_sram_write;
  logic [COLUMNS-1:0][10:0] tile_sram_address;
  logic [COLUMNS-1:0][38:0] tile_sram_data;
  logic [COLUMNS-1:0]       tile_snap_done;
  logic [COLUMNS-1:0][10:0] tile_snap_words;
  logic [COLUMNS-1:0][31:0] tile_snap_misr;
  logic [COLUMNS-1:0]       tile_late;

  // bist
  logic                     bist_start;
  logic                     bist_done;
  logic                     bist_failed;
  logic                     bist_done_seen;
  logic                     bist_valid;
  logic                     bist_write;
  logic [10:0]              bist_address;
  logic                     bist_even;
  logic                     bist_odd;
  logic                     bist_background;
  logic [2:0]               bist_element;
  logic [COLUMNS-1:0]       bist_fail;

  // readout
  logic                     readout_start;
  logic [10:0]              readout_words;
  logic                     readout_done;
  logic                     read_valid;
  logic [10:0]              read_address;
  logic [COLUMNS-1:0]       read_data_valid;
  logic [COLUMNS-1:0][38:0] read_data;
  logic                     ecc_corrected;
  logic                     ecc_uncorrectable;
  logic [31:0]              ecc_count;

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
    .command_timeout(command_timeout),
    .command_column(command_column),
    .command_done(command_done),
    .status_clear(status_clear),
    .status_clear_mask(status_clear_mask),
    .status_word(status_word),
    .info_load(info_load),
    .info_select(info_select),
    .info_word(info_word),
    .bist_fail(bist_fail),
    .bist_done_seen(bist_done_seen),
    .ecc_count(ecc_count)
  );

  qdc_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_n_centre),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_code(command_code),
    .command_beats_north(command_beats_north),
    .command_beats_south(command_beats_south),
    .command_timeout(command_timeout),
    .command_column(command_column),
    .command_done(command_done),
    .status_clear(status_clear),
    .status_clear_mask(status_clear_mask),
    .status_word(status_word),
    .tile_command_valid(sequencer_command_valid),
    .tile_command_code(sequencer_command_code),
    .tile_beats_north(sequencer_beats_north),
    .tile_beats_south(sequencer_beats_south),
    .snap_done(tile_snap_done),
    .late(tile_late),
    .region_drained(region_drained),
    .terminated(terminated),
    .owner_tile(owner_tile),
    .owner_bist(owner_bist),
    .owner_readout(owner_readout),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .readout_start(readout_start),
    .readout_words(readout_words),
    .readout_done(readout_done),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable)
  );

  qdc_cmd_fanout u_cmd_fanout (
    .clk(core_clk),
    .rst_n(core_rst_n_centre),
    .scan_en(scan_en),
    .command_valid(sequencer_command_valid),
    .command_code(sequencer_command_code),
    .beats_north(sequencer_beats_north),
    .beats_south(sequencer_beats_south),
    .tile_command_valid(tile_command_valid),
    .tile_command_code(tile_command_code),
    .tile_beats_north(tile_beats_north),
    .tile_beats_south(tile_beats_south)
  );

  qdc_term_detect u_term_detect (
    .clk(core_clk),
    .rst_n(core_rst_n_centre),
    .scan_en(scan_en),
    .tile_drained(tile_drained),
    .e_term_in(e_term_in),
    .w_term_in(w_term_in),
    .e_term_out(e_term_out),
    .w_term_out(w_term_out),
    .region_drained(region_drained),
    .terminated(terminated)
  );

  qdc_bist u_bist (
    .clk(core_clk),
    .rst_n(core_rst_n_centre),
    .scan_en(scan_en),
    .start(bist_start),
    .column_fail(bist_fail),
    .op_valid(bist_valid),
    .op_write(bist_write),
    .op_address(bist_address),
    .op_even(bist_even),
    .op_odd(bist_odd),
    .op_background(bist_background),
    .op_element(bist_element),
    .done(bist_done),
    .failed(bist_failed),
    .done_seen(bist_done_seen)
  );

  qdc_readout u_readout (
    .clk(core_clk),
    .rst_n(core_rst_n_east),
    .scan_en(scan_en),
    .start(readout_start),
    .words(readout_words),
    .done(readout_done),
    .read_valid(read_valid),
    .read_address(read_address),
    .column_data_valid(read_data_valid),
    .column_data(read_data),
    .e_dma_valid(e_dma_valid),
    .e_dma_data(e_dma_data),
    .e_dma_last(e_dma_last),
    .e_dma_ready(e_dma_ready),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .ecc_count(ecc_count)
  );

  // columns
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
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

    qdc_sram_port u_sram_port (
      .clk(core_clk),
      .rst_n(core_rst_n_column[c]),
      .scan_en(scan_en),
      .owner_tile(owner_tile),
      .owner_bist(owner_bist),
      .owner_readout(owner_readout[c]),
      .tile_write(tile_sram_write[c]),
      .tile_address(tile_sram_address[c]),
      .tile_data(tile_sram_data[c]),
      .tile_done(tile_snap_done[c]),
      .tile_words(tile_snap_words[c]),
      .tile_misr(tile_snap_misr[c]),
      .tile_late(tile_late[c]),
      .bist_valid(bist_valid),
      .bist_write(bist_write),
      .bist_address(bist_address),
      .bist_even(bist_even),
      .bist_odd(bist_odd),
      .bist_background(bist_background),
      .bist_element(bist_element),
      .bist_fail(bist_fail[c]),
      .read_valid(read_valid),
      .read_address(read_address),
      .read_data_valid(read_data_valid[c]),
      .read_data(read_data[c]),
      .info_load(info_load),
      .info_select(info_select),
      .info_word(info_word[c])
    );
  end

  // the top's own chains are stitched after synthesis
  assign scan_out[SCAN_WIDTH-1:COLUMNS*TILE_CHAINS] = '0;

endmodule
