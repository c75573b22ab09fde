module qdc_tile_epoch
  import qdc_pkg::*;
(
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             reset_n,
  input  logic             cmd_valid,
  input  logic [1:0]       cmd_code,
  input  logic [9:0]       cmd_beats_north,
  input  logic [9:0]       cmd_beats_south,
  input  logic [LANES-1:0] channel_drained,
  input  logic [LANES-1:0] channel_tokens_due,
  input  logic [LANES-1:0] channel_write,
  output logic             command_valid,
  output logic [LANES-1:0] barrier,
  output logic [LANES-1:0] snapshot,
  output logic [LANES-1:0] resume,
  output logic             snapshot_start,
  output logic             snapshot_abort,
  output logic [9:0]       beats_north,
  output logic [9:0]       beats_south,
  output logic             drained,
  output logic             tokens_due,
  output logic             late
);

  logic [1:0] command_code;
  logic [9:0] command_beats_north;
  logic [9:0] command_beats_south;
  logic       late_window;

  // command register, always-on
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  // code and counts load every cycle to keep the valid pin's fanout small
  always_ff @(posedge clk) begin
    command_code <= cmd_code;
    command_beats_north <= cmd_beats_north;
    command_beats_south <= cmd_beats_south;
  end

  // channel markers, one copy per channel, and the writer's own
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      barrier <= '0;
      snapshot <= '0;
      resume <= '0;
      snapshot_start <= 1'b0;
      snapshot_abort <= 1'b0;
    end else begin
      barrier <= {LANES{command_valid && command_code == TILE_BARRIER}};
      snapshot <= {LANES{command_valid && command_code == TILE_SNAPSHOT}};
      resume <= {LANES{command_valid && command_code == TILE_RESUME}};
      snapshot_start <= command_valid && command_code == TILE_SNAPSHOT;
      snapshot_abort <= command_valid && command_code == TILE_RESUME;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (command_valid && command_code == TILE_SNAPSHOT) begin
      beats_north <= command_beats_north;
      beats_south <= command_beats_south;
    end
  end

  // tile drained and tokens due
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      drained <= 1'b0;
      tokens_due <= 1'b0;
    end else begin
      drained <= &channel_drained;
      tokens_due <= |channel_tokens_due;
    end
  end

  // late arrival, from the snapshot marker cycle on
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      late_window <= 1'b0;
      late <= 1'b0;
    end else if (snapshot_abort) begin
      late_window <= 1'b0;
      late <= 1'b0;
    end else begin
      late_window <= late_window | snapshot_start;
      late <= late | ((late_window | snapshot_start) & (|channel_write));
    end
  end

endmodule
