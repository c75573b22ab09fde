module qdc_cmd_fanout #(
  parameter int TILES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  command_valid,
  input  logic [1:0]            command_code,
  input  logic [9:0]            beats_north,
  input  logic [9:0]            beats_south,
  output logic [TILES-1:0]      tile_command_valid,
  output logic [TILES-1:0][1:0] tile_command_code,
  output logic [TILES-1:0][9:0] tile_beats_north,
  output logic [TILES-1:0][9:0] tile_beats_south
);

  logic       gated_clk;
  logic       group_valid;
  logic [1:0] group_code;
  logic [9:0] group_north;
  logic [9:0] group_south;

  qdc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(!rst_n || command_valid || group_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // repeater register of one group of tiles
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_code <= '0;
      group_north <= '0;
      group_south <= '0;
    end else begin
      // The fields are copied in every cycle that the gate is open. The sequencer holds them from
      // its command register on, so they are right in the cycle of group_valid.
      group_valid <= command_valid;
      group_code <= command_code;
      group_north <= beats_north;
      group_south <= beats_south;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    assign tile_command_valid[t] = group_valid;
    assign tile_command_code[t] = group_code;
    assign tile_beats_north[t] = group_north;
    assign tile_beats_south[t] = group_south;
  end

endmodule
