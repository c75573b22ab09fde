module qdc_sram_fault (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [10:0] addr_in
);

  int column = -1;
  bit written = 1'b0;

  initial begin
    column = qdc_tb_pkg::path_column($sformatf("%m"));
    qdc_tb_pkg::sram_probes++;
  end

  always @(posedge clk) begin
    written <= ce_in === 1'b1 && we_in === 1'b1 && column >= 0 && qdc_tb_pkg::fault_columns[column] === 1'b1
               && addr_in == 11'(qdc_tb_pkg::fault_address);
  end

  // The stuck cell is set to its stuck value after every write to its word, before the next edge, so
  // that every read of the word finds that value. The SRAM model's array is reached upward by its
  // module name.
  always @(negedge clk) begin
    if (written) begin
      fakeram7_2048x39.mem[qdc_tb_pkg::fault_address][qdc_tb_pkg::fault_bit] = qdc_tb_pkg::fault_value;
    end
  end

endmodule

bind fakeram7_2048x39 qdc_sram_fault u_fault (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
