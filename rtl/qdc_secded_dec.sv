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
  logic [31:0] data_read;
  logic [5:0]  syndrome;
  logic        parity;
  logic [31:0] flip;
  logic        check_bit_error;

  // syndrome and overall parity, registered before the correction
  for (genvar b = 0; b < 6; b++) begin : g_syndrome
    localparam logic [31:0] MASK = check_mask(b);
    assign check[b] = codeword[32 + b] ^ (^(codeword[31:0] & MASK));
  end

  always_ff @(posedge clk) begin
    if (load) begin
      data_read <= codeword[31:0];
      syndrome <= check;
      parity <= ^codeword;
    end
  end

  // single error position
  for (genvar i = 0; i < 32; i++) begin : g_flip
    localparam logic [5:0] POSITION = data_position(i);
    assign flip[i] = parity && syndrome == POSITION;
  end

  assign check_bit_error = (syndrome & (syndrome - 6'd1)) == 6'd0;

  assign data = data_read ^ flip;
  assign corrected = parity && (check_bit_error || flip != '0);
  assign uncorrectable = parity ? !(check_bit_error || flip != '0) : syndrome != 6'd0;

endmodule
