module qdc_cmd_fanout #(
  parameter int TILES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  command_early,
  input  logic                  command_valid,
  input  logic [1:0]            command_code,
  input  logic [9:0]            beats_north,
  input  logic [9:0]            beats_south,
  output logic [TILES-1:0]      tile_command_valid,
  output logic [TILES-1:0][1:0] tile_command_code,
  output logic [TILES-1:0][9:0] tile_beats_north,
  output logic [TILES-1:0][9:0] tile_beats_south
);

  // One repeater register per tile, so that each drives one tile's pins and can stand between the
  // sequencer and that tile. Each has its own gate, which opens on command_early, the sequencer's
  // flag of a broadcast one cycle ahead, registered here so that no far wire reaches the gate.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic       gated_clk;
    logic       opening;
    logic       valid;
    logic [1:0] code;
    logic [9:0] north;
    logic [9:0] south;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        opening <= 1'b0;
      end else begin
        opening <= command_early;
      end
    end

    qdc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(!rst_n || opening || valid),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        code <= '0;
        north <= '0;
        south <= '0;
      end else begin
        // The fields are copied in every cycle that the gate is open. The sequencer holds them from
        // its command register on, so they are right in the cycle of valid.
        valid <= command_valid;
        code <= command_code;
        north <= beats_north;
        south <= beats_south;
      end
    end

    assign tile_command_valid[t] = valid;
    assign tile_command_code[t] = code;
    assign tile_beats_north[t] = north;
    assign tile_beats_south[t] = south;
  end

endmodule
