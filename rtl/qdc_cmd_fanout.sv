module qdc_cmd_fanout #(
  parameter int GROUPS = 2
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   command_valid,
  input  logic [1:0]                             command_code,
  input  logic [9:0]                             beats_north,
  input  logic [9:0]                             beats_south,
  output logic [qdc_pkg::COLUMNS-1:0]            tile_command_valid,
  output logic [qdc_pkg::COLUMNS-1:0][1:0]       tile_command_code,
  output logic [qdc_pkg::COLUMNS-1:0][9:0]       tile_beats_north,
  output logic [qdc_pkg::COLUMNS-1:0][9:0]       tile_beats_south
);

  localparam int TILES_PER_GROUP = qdc_pkg::COLUMNS / GROUPS;

  logic              gated_clk;
  logic [GROUPS-1:0] group_valid;
  logic [1:0]        group_code [GROUPS];
  logic [9:0]        group_north [GROUPS];
  logic [9:0]        group_south [GROUPS];

  qdc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(!rst_n || command_valid || group_valid != '0),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // repeater registers, one set per group of tiles
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        group_valid[g] <= 1'b0;
        group_code[g] <= '0;
        group_north[g] <= '0;
        group_south[g] <= '0;
      end else begin
        group_valid[g] <= command_valid;
        if (command_valid) begin
          group_code[g] <= command_code;
          group_north[g] <= beats_north;
          group_south[g] <= beats_south;
        end
      end
    end

    for (genvar t = 0; t < TILES_PER_GROUP; t++) begin : g_tile
      assign tile_command_valid[g * TILES_PER_GROUP + t] = group_valid[g];
      assign tile_command_code[g * TILES_PER_GROUP + t] = group_code[g];
      assign tile_beats_north[g * TILES_PER_GROUP + t] = group_north[g];
      assign tile_beats_south[g * TILES_PER_GROUP + t] = group_south[g];
    end
  end

endmodule
