module qdc_gate_probe (
  input logic CLK,
  input logic GCLK
);

  int index = -1;

  initial begin
    index = qdc_tb_pkg::gate_register($sformatf("%m"));
  end

  always @(posedge CLK) begin
    if (index >= 0) begin
      qdc_tb_pkg::gate_clock_edges[index]++;
    end
  end

  always @(posedge GCLK) begin
    if (index >= 0) begin
      qdc_tb_pkg::gate_edges[index]++;
    end
  end

endmodule

// every clock gate of the design, in RTL and in a flattened netlist alike
bind ICGx1_ASAP7_75t_R qdc_gate_probe u_probe (.CLK(CLK), .GCLK(GCLK));
