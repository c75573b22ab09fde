module qdc_tile
  import qdc_pkg::*;
#(
  parameter int D = qdc_pkg::BUFFER_DEPTH
) (
  input  logic                   core_clk,
  input  logic                   rst_n,

  input  logic [3:0]             n_sb_valid,
  input  logic [31:0]            n_sb_side,
  input  logic [255:0]           n_sb_data,
  output logic [3:0]             n_sb_credit,
  output logic [3:0]             s_sb_valid,
  output logic [31:0]            s_sb_side,
  output logic [255:0]           s_sb_data,
  input  logic [3:0]             s_sb_credit,

  input  logic [3:0]             s_nb_valid,
  input  logic [31:0]            s_nb_side,
  input  logic [255:0]           s_nb_data,
  output logic [3:0]             s_nb_credit,
  output logic [3:0]             n_nb_valid,
  output logic [31:0]            n_nb_side,
  output logic [255:0]           n_nb_data,
  input  logic [3:0]             n_nb_credit,

  input  logic                   n_snap_valid,
  input  logic [63:0]            n_snap_data,
  output logic                   n_snap_ready,
  input  logic                   s_snap_valid,
  input  logic [63:0]            s_snap_data,
  output logic                   s_snap_ready,

  input  logic                   cmd_valid,
  input  logic [1:0]             cmd_code,
  input  logic [9:0]             cmd_beats_north,
  input  logic [9:0]             cmd_beats_south,
  output logic                   drained,
  output logic                   tokens_due,

  output logic                   sram_we,
  output logic [10:0]            sram_addr,
  output logic [38:0]            sram_wdata,
  output logic                   snap_done,
  output logic [10:0]            snap_words,
  output logic [31:0]            snap_misr,
  output logic                   late,

  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  logic                              reset_n;
  logic                              root_clk;
  logic [LANES-1:0]                  channel_clk;
  logic                              writer_clk;

  logic [LANES-1:0]                  lane_in_valid;
  logic [LANES-1:0][7:0]             lane_in_side;
  logic [LANES-1:0][63:0]            lane_in_data;
  logic [LANES-1:0]                  lane_in_credit;
  logic [LANES-1:0]                  lane_out_valid;
  logic [LANES-1:0][7:0]             lane_out_side;
  logic [LANES-1:0][63:0]            lane_out_data;
  logic [LANES-1:0]                  lane_out_credit;

  logic [LANES-1:0]                  lane_write;
  logic [LANES-1:0]                  lane_busy;
  logic [LANES-1:0]                  lane_drained;
  logic [LANES-1:0]                  lane_tokens_due;
  logic [LANES-1:0][D-1:0]           lane_head;
  logic [LANES-1:0][COUNT_WIDTH-1:0] lane_frozen;
  logic [LANES-1:0][71:0]            lane_entry;

  logic                              command_valid;
  logic [LANES-1:0]                  barrier;
  logic [LANES-1:0]                  snapshot;
  logic [LANES-1:0]                  resume;
  logic                              snapshot_start;
  logic                              snapshot_abort;
  logic [9:0]                        beats_north;
  logic [9:0]                        beats_south;
  logic                              writer_busy;
  logic [LANES-1:0][D-1:0]           read_select;

  // lanes 0 to 3 southbound, 4 to 7 northbound
  assign lane_in_valid = {s_nb_valid, n_sb_valid};
  assign lane_in_side = {s_nb_side, n_sb_side};
  assign lane_in_data = {s_nb_data, n_sb_data};
  assign lane_out_credit = {n_nb_credit, s_sb_credit};

  assign {s_nb_credit, n_sb_credit} = lane_in_credit;
  assign {n_nb_valid, s_sb_valid} = lane_out_valid;
  assign {n_nb_side, s_sb_side} = lane_out_side;
  assign {n_nb_data, s_sb_data} = lane_out_data;

  logic                              unused_scan_in;

  // chains are stitched after synthesis
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  qdc_tile_clocks u_clocks (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .valid_pins(lane_in_valid),
    .valid_regs(lane_write),
    .channel_busy(lane_busy),
    .command_pin(cmd_valid),
    .command_reg(command_valid),
    .writer_busy(writer_busy),
    .reset_n(reset_n),
    .root_clk(root_clk),
    .channel_clk(channel_clk),
    .writer_clk(writer_clk)
  );

  qdc_tile_epoch u_epoch (
    .clk(core_clk),
    .gated_clk(root_clk),
    .reset_n(reset_n),
    .cmd_valid(cmd_valid),
    .cmd_code(cmd_code),
    .cmd_beats_north(cmd_beats_north),
    .cmd_beats_south(cmd_beats_south),
    .channel_drained(lane_drained),
    .channel_tokens_due(lane_tokens_due),
    .channel_write(lane_write),
    .command_valid(command_valid),
    .barrier(barrier),
    .snapshot(snapshot),
    .resume(resume),
    .snapshot_start(snapshot_start),
    .snapshot_abort(snapshot_abort),
    .beats_north(beats_north),
    .beats_south(beats_south),
    .drained(drained),
    .tokens_due(tokens_due),
    .late(late)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    qdc_channel #(
      .D(D)
    ) u_channel (
      .clk(core_clk),
      .gated_clk(channel_clk[lane]),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .up_valid(lane_in_valid[lane]),
      .up_side(lane_in_side[lane]),
      .up_data(lane_in_data[lane]),
      .up_credit(lane_in_credit[lane]),
      .down_valid(lane_out_valid[lane]),
      .down_side(lane_out_side[lane]),
      .down_data(lane_out_data[lane]),
      .down_credit(lane_out_credit[lane]),
      .barrier(barrier[lane]),
      .snapshot(snapshot[lane]),
      .resume(resume[lane]),
      .read_select(read_select[lane]),
      .read_entry(lane_entry[lane]),
      .head(lane_head[lane]),
      .frozen(lane_frozen[lane]),
      .write(lane_write[lane]),
      .busy(lane_busy[lane]),
      .drained(lane_drained[lane]),
      .tokens_due(lane_tokens_due[lane])
    );
  end

  qdc_snapshot_writer #(
    .D(D)
  ) u_writer (
    .clk(writer_clk),
    .reset_n(reset_n),
    .start(snapshot_start),
    .abort(snapshot_abort),
    .beats_north(beats_north),
    .beats_south(beats_south),
    .late(late),
    .channel_head(lane_head),
    .channel_frozen(lane_frozen),
    .channel_entry(lane_entry),
    .busy(writer_busy),
    .read_select(read_select),
    .n_snap_valid(n_snap_valid),
    .n_snap_data(n_snap_data),
    .n_snap_ready(n_snap_ready),
    .s_snap_valid(s_snap_valid),
    .s_snap_data(s_snap_data),
    .s_snap_ready(s_snap_ready),
    .sram_we(sram_we),
    .sram_addr(sram_addr),
    .sram_wdata(sram_wdata),
    .snap_done(snap_done),
    .snap_words(snap_words),
    .snap_misr(snap_misr)
  );

endmodule
