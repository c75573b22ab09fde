module qdc_tile_clocks
  import qdc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [LANES-1:0] valid_pins,
  input  logic [LANES-1:0] valid_regs,
  input  logic [LANES-1:0] channel_busy,
  input  logic             command_pin,
  input  logic             command_reg,
  input  logic             writer_busy,
  output logic             reset_n,
  output logic             root_clk,
  output logic [LANES-1:0] channel_clk,
  output logic             writer_clk
);

  logic             reset;
  logic             command_any;
  logic             root_enable;
  logic [LANES-1:0] channel_enable;
  logic             writer_enable;

  // reset pipeline stage
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = ~reset_n;

  // an enable register loaded at one edge opens its gate for the next edge, so it must see every
  // cause a cycle before the gated flops act on it. the valid and command pins are therefore taken
  // beside the input valid and command registers that they load.
  assign command_any = command_pin | command_reg;

  always_ff @(posedge clk) begin
    root_enable <= reset | command_any | writer_busy | (|valid_pins) | (|valid_regs) | (|channel_busy);
    writer_enable <= reset | command_any | writer_busy;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_enable
    always_ff @(posedge clk) begin
      channel_enable[lane] <= reset | command_any | valid_pins[lane] | valid_regs[lane] | channel_busy[lane];
    end
  end

  // root gate
  qdc_clock_gate u_root_gate (
    .clk(clk),
    .enable(root_enable | reset),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  // channel gates
  for (genvar lane = 0; lane < LANES; lane++) begin : g_channel_gate
    qdc_clock_gate u_gate (
      .clk(root_clk),
      .enable(channel_enable[lane] | reset),
      .test_enable(scan_en),
      .gated_clk(channel_clk[lane])
    );
  end

  // snapshot writer gate
  qdc_clock_gate u_writer_gate (
    .clk(root_clk),
    .enable(writer_enable | reset),
    .test_enable(scan_en),
    .gated_clk(writer_clk)
  );

endmodule
