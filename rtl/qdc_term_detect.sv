module qdc_term_detect #(
  parameter int GROUPS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [qdc_pkg::COLUMNS-1:0]  tile_drained,
  input  logic [1:0]                   e_term_in,
  input  logic [1:0]                   w_term_in,
  output logic [1:0]                   e_term_out,
  output logic [1:0]                   w_term_out,
  output logic                         region_drained,
  output logic                         terminated
);

  localparam int TILES_PER_GROUP = qdc_pkg::COLUMNS / GROUPS;

  logic              gated_clk;
  logic              active;
  logic [GROUPS-1:0] group_drained;
  logic              east_input;
  logic              west_input;
  logic              east_relay;
  logic              west_relay;

  // the link inputs are only read together with the region's drained flag, so the unit may stop
  // while every drained flag and every output is 0 and let them go stale
  assign active = tile_drained != '0
               || group_drained != '0
               || region_drained
               || e_term_out != '0
               || w_term_out != '0
               || terminated;

  qdc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(!rst_n || active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // group registers
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        group_drained[g] <= 1'b0;
      end else begin
        group_drained[g] <= &tile_drained[g * TILES_PER_GROUP +: TILES_PER_GROUP];
      end
    end
  end

  // centre registers and the edge registers of both links
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      east_input <= 1'b0;
      west_input <= 1'b0;
      east_relay <= 1'b0;
      west_relay <= 1'b0;
      region_drained <= 1'b0;
      terminated <= 1'b0;
      e_term_out <= '0;
      w_term_out <= '0;
    end else begin
      east_input <= e_term_in[1];
      west_input <= w_term_in[1];
      east_relay <= east_input;
      west_relay <= west_input;
      region_drained <= &group_drained;
      terminated <= region_drained && east_relay && west_relay;
      e_term_out <= {region_drained && west_relay, region_drained};
      w_term_out <= {region_drained && east_relay, region_drained};
    end
  end

endmodule
