module qdc_term_detect (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_n_west,
  input  logic       rst_n_east,
  input  logic       scan_en,
  input  logic [1:0] group_drained,
  input  logic [1:0] e_term_in,
  input  logic [1:0] w_term_in,
  output logic [1:0] e_term_out,
  output logic [1:0] w_term_out,
  output logic [1:0] east_link,
  output logic [1:0] west_link,
  input  logic [1:0] east_link_relayed,
  input  logic [1:0] west_link_relayed,
  output logic       east_input,
  output logic       west_input,
  input  logic       east_input_relayed,
  input  logic       west_input_relayed,
  output logic       region_drained,
  output logic       terminated
);

  logic       gated_clk;
  logic       active;
  logic [1:0] drained_tail;
  logic       east_flag;
  logic       west_flag;
  logic [1:0] e_term_out_n;
  logic [1:0] w_term_out_n;
  logic       unused_own_flags;

  // The link inputs are only read together with the region's drained flag, so the unit may stop
  // while every drained flag is 0 and let them go stale. The tail keeps the clock for the two
  // cycles in which a falling flag still crosses the link repeaters.
  assign active = group_drained != '0
               || region_drained
               || drained_tail != '0
               || terminated;

  qdc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(!rst_n || active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // centre registers, the link inputs come through the repeaters in columns 2 and 6
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      east_flag <= 1'b0;
      west_flag <= 1'b0;
      region_drained <= 1'b0;
      drained_tail <= '0;
      terminated <= 1'b0;
    end else begin
      east_flag <= east_input_relayed;
      west_flag <= west_input_relayed;
      region_drained <= &group_drained;
      drained_tail <= {drained_tail[0], region_drained};
      terminated <= region_drained && east_flag && west_flag;
    end
  end

  // both cumulative flags leave the centre ready, so the edge registers only copy them
  assign east_link = {region_drained && west_flag, region_drained};
  assign west_link = {region_drained && east_flag, region_drained};

  // Edge registers, each on the reset copy of its own end. The output registers hold the inverted
  // flags, because the kit's flops have only an inverted output and an inverter between the flop
  // and the port costs the output budget.
  always_ff @(posedge gated_clk) begin
    if (!rst_n_east) begin
      east_input <= 1'b0;
      e_term_out_n <= '1;
    end else begin
      east_input <= e_term_in[1];
      e_term_out_n <= ~east_link_relayed;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n_west) begin
      west_input <= 1'b0;
      w_term_out_n <= '1;
    end else begin
      west_input <= w_term_in[1];
      w_term_out_n <= ~west_link_relayed;
    end
  end

  assign e_term_out = ~e_term_out_n;
  assign w_term_out = ~w_term_out_n;

  // the neighbours' own drained flags are not needed here
  assign unused_own_flags = e_term_in[0] ^ w_term_in[0];

endmodule
