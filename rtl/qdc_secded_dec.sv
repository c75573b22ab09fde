module qdc_secded_dec (
  input  logic        clk,
  input  logic        load,
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // hamming position of a data bit, the (index+1)-th value from 3 up that is not a power of two
  function automatic logic [5:0] data_position(input int index);
    int position;
    position = 2;
    for (int i = 0; i <= index; i++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
    end
    return 6'(position);
  endfunction

  function automatic logic [31:0] check_mask(input int check_bit);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[i] = ((int'(data_position(i)) >> check_bit) & 1) == 1;
    end
    return mask;
  endfunction

  logic [5:0]  check;
  logic        check_parity;
  logic [31:0] check_flip;
  logic        check_bit_only;
  logic        check_single;
  logic [31:0] data_read;
  logic [31:0] flip;

  // Syndrome, overall parity and the bit to flip are all found before the register, so that the
  // corrected word leaves the register through one XOR.
  for (genvar b = 0; b < 6; b++) begin : g_syndrome
    localparam logic [31:0] MASK = check_mask(b);
    assign check[b] = codeword[32 + b] ^ (^(codeword[31:0] & MASK));
  end

  assign check_parity = ^codeword;

  for (genvar i = 0; i < 32; i++) begin : g_flip
    localparam logic [5:0] POSITION = data_position(i);
    assign check_flip[i] = check_parity && check == POSITION;
  end

  // a single error in a check bit leaves a syndrome of 0 or a power of two
  assign check_bit_only = (check & (check - 6'd1)) == 6'd0;
  assign check_single = check_bit_only || check_flip != '0;

  always_ff @(posedge clk) begin
    if (load) begin
      data_read <= codeword[31:0];
      flip <= check_flip;
      corrected <= check_parity && check_single;
      uncorrectable <= check_parity ? !check_single : check != 6'd0;
    end
  end

  assign data = data_read ^ flip;

endmodule
