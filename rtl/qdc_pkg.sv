package qdc_pkg;

  // sizing
  localparam int BUFFER_DEPTH = 12;
  localparam int RX_DEPTH = 10;
  localparam int TILE_CHAINS = 5;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_REG_CHAINS = 1;
  localparam int COLUMNS = 8;
  localparam int LANES = 8;

  // buffer occupancy and credit counters, up to 15
  localparam int COUNT_WIDTH = 4;

  // flit and snapshot formats
  localparam logic [7:0] TOKEN_SIDE = 8'hFF;
  localparam logic [7:0] RESUME_SIDE = 8'hFE;
  localparam int SNAPSHOT_WORD_LIMIT = 1800;
  localparam logic [7:0] SNAPSHOT_TAG = 8'h51;
  localparam logic [31:0] MISR_SEED = 32'hFFFF_FFFF;
  localparam logic [31:0] MISR_POLY = 32'h04C1_1DB7;

  // tile commands
  localparam logic [1:0] TILE_BARRIER = 2'd1;
  localparam logic [1:0] TILE_SNAPSHOT = 2'd2;
  localparam logic [1:0] TILE_RESUME = 2'd3;

  // register port commands
  localparam logic [2:0] CMD_EPOCH = 3'd1;
  localparam logic [2:0] CMD_SNAPSHOT = 3'd2;
  localparam logic [2:0] CMD_READOUT = 3'd3;
  localparam logic [2:0] CMD_BIST = 3'd4;
  localparam logic [2:0] CMD_RESUME = 3'd5;

  // sequencer states
  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_DRAIN = 4'd1;
  localparam logic [3:0] STATE_FROZEN = 4'd2;
  localparam logic [3:0] STATE_SNAPSHOT = 4'd3;
  localparam logic [3:0] STATE_SAVED = 4'd4;
  localparam logic [3:0] STATE_READOUT = 4'd5;
  localparam logic [3:0] STATE_BIST = 4'd6;
  localparam logic [3:0] STATE_RESUME = 4'd7;

endpackage
