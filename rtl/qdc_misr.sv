module qdc_misr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seed,
  input  logic        shift,
  input  logic [31:0] word,
  output logic [31:0] signature,
  output logic [31:0] signature_next
);

  import qdc_pkg::*;

  always_comb begin
    signature_next = {signature[30:0], 1'b0} ^ word;
    if (signature[31]) begin
      signature_next = signature_next ^ MISR_POLY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      signature <= '0;
    end else if (seed) begin
      signature <= MISR_SEED;
    end else if (shift) begin
      signature <= signature_next;
    end
  end

endmodule
