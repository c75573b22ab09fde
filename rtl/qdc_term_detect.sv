module qdc_term_detect (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_n_west,
  input  logic       rst_n_east,
  input  logic       scan_en,
  input  logic [1:0] group_drained,
  input  logic       epoch_parity,
  input  logic       epoch_open,
  input  logic [1:0] e_term_in,
  input  logic [1:0] w_term_in,
  output logic [1:0] e_term_out,
  output logic [1:0] w_term_out,
  output logic [1:0] east_link,
  output logic [1:0] west_link,
  input  logic [1:0] east_link_relayed,
  input  logic [1:0] west_link_relayed,
  output logic [1:0] east_input,
  output logic [1:0] west_input,
  input  logic [1:0] east_input_relayed,
  input  logic [1:0] west_input_relayed,
  output logic       region_drained,
  output logic       terminated
);

  logic       gated_clk;
  logic       active;
  logic       awake;
  logic [1:0] drained_tail;
  logic [1:0] drained_parity;
  logic [1:0] east_flag;
  logic [1:0] west_flag;
  logic [1:0] e_term_out_n;
  logic [1:0] w_term_out_n;

  // The unit runs while an epoch is open, so that the link inputs have passed the edge, repeater
  // and centre registers afresh before the region can drain. A stale input of the same parity
  // would otherwise set the latched terminated flag. The tail keeps the clock for the two cycles
  // in which a falling flag still crosses the link repeaters.
  assign active = epoch_open
               || group_drained != '0
               || region_drained
               || drained_tail != '0
               || terminated;

  // The enable is registered beside the gate, because the group flags come from far. The clock then
  // starts a cycle after the unit turns active, long before any drained flag can follow an EPOCH.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= active;
    end
  end

  qdc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(!rst_n || awake),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Centre registers, the link inputs come through the repeaters in columns 2 and 6. The drained
  // flag is also kept split by epoch parity, so that each link bit needs one gate after it.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      east_flag <= '0;
      west_flag <= '0;
      region_drained <= 1'b0;
      drained_parity <= '0;
      drained_tail <= '0;
      terminated <= 1'b0;
    end else begin
      east_flag <= east_input_relayed;
      west_flag <= west_input_relayed;
      region_drained <= &group_drained;
      drained_parity <= {&group_drained && epoch_parity, &group_drained && !epoch_parity};
      drained_tail <= {drained_tail[0], region_drained};
      terminated <= epoch_open && (terminated || (drained_parity & east_flag & west_flag) != '0);
    end
  end

  // cumulative flags per parity, both leave the centre ready
  assign east_link = drained_parity & west_flag;
  assign west_link = drained_parity & east_flag;

  // Edge registers, each on the reset copy of its own end and on the free clock, so that they sit
  // on the same branch as the other port registers. The output registers hold the inverted flags,
  // because the kit's flops have only an inverted output and an inverter between the flop and the
  // port costs the output budget.
  always_ff @(posedge clk) begin
    if (!rst_n_east) begin
      east_input <= '0;
      e_term_out_n <= '1;
    end else begin
      east_input <= e_term_in;
      e_term_out_n <= ~east_link_relayed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_west) begin
      west_input <= '0;
      w_term_out_n <= '1;
    end else begin
      west_input <= w_term_in;
      w_term_out_n <= ~west_link_relayed;
    end
  end

  assign e_term_out = ~e_term_out_n;
  assign w_term_out = ~w_term_out_n;

endmodule
