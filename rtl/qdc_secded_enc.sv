module qdc_secded_enc (
  input  logic [31:0] data,
  output logic [38:0] codeword
);

  // data bit i sits at the (i+1)-th position from 3 up that is not a power of two
  function automatic logic [31:0] check_mask(input int check_bit);
    logic [31:0] mask;
    int position;
    mask = '0;
    position = 2;
    for (int i = 0; i < 32; i++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
      mask[i] = ((position >> check_bit) & 1) == 1;
    end
    return mask;
  endfunction

  logic [5:0] check;
  logic       parity;

  for (genvar b = 0; b < 6; b++) begin : g_check
    localparam logic [31:0] MASK = check_mask(b);
    assign check[b] = ^(data & MASK);
  end

  assign parity = ^{data, check};
  assign codeword = {parity, check, data};

endmodule
