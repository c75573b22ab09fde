module qdc_reset (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        reg_clk,
  input  logic                        reg_rst_n,
  output logic [qdc_pkg::COLUMNS-1:0] core_rst_n_column,
  output logic                        core_rst_n_west,
  output logic                        core_rst_n_centre,
  output logic                        core_rst_n_east,
  output logic                        reg_tree_rst_n,
  output logic                        core_rst_n_at_reg
);

  logic core_sync_n;
  logic core_stage_n;
  logic reg_sync_n;

  // core domain: synchronizer, then one shared stage and a copy of the second stage for every
  // column and for the units at the west end, the centre and the east end
  qdc_sync #(.WIDTH(1)) u_core_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_stage_n <= core_sync_n;
    core_rst_n_column <= {qdc_pkg::COLUMNS{core_stage_n}};
    core_rst_n_west <= core_stage_n;
    core_rst_n_centre <= core_stage_n;
    core_rst_n_east <= core_stage_n;
  end

  // reg domain
  qdc_sync #(.WIDTH(1)) u_reg_sync (
    .clk(reg_clk),
    .rst_n(1'b1),
    .d(reg_rst_n),
    .q(reg_sync_n)
  );

  always_ff @(posedge reg_clk) begin
    reg_tree_rst_n <= reg_sync_n;
  end

  // core reset as the register port sees it, so that it can finish accesses to a core in reset
  qdc_sync #(.WIDTH(1)) u_core_at_reg_sync (
    .clk(reg_clk),
    .rst_n(1'b1),
    .d(core_rst_n_west),
    .q(core_rst_n_at_reg)
  );

endmodule
