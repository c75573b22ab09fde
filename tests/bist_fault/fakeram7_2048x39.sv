module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] cells [0:2047];

  string scope = "";
  string kind = "none";
  int fault_address = -1;
  int fault_bit = -1;
  int fault_bit2 = -1;
  bit faulty = 1'b0;

  // the fault sits in the instance whose path equals +fault_scope; +list_srams prints every path
  initial begin
    string path;
    path = $sformatf("%m");
    void'($value$plusargs("fault_scope=%s", scope));
    void'($value$plusargs("fault_kind=%s", kind));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_bit2=%d", fault_bit2));
    if ($test$plusargs("list_srams")) begin
      $display("SRAM %s", path);
    end
    faulty = kind != "none" && path == scope;
    if (faulty) begin
      $display("SRAM %s: %s fault at address %0d, bit %0d %0d", path, kind, fault_address, fault_bit, fault_bit2);
    end
  end

  // stuck cells hold their value whatever is written
  function automatic logic [38:0] stored(logic [38:0] data);
    logic [38:0] word;
    word = data;
    if (kind == "stuck0" || kind == "stuck1") begin
      word[fault_bit] = kind == "stuck1";
      if (fault_bit2 >= 0) begin
        word[fault_bit2] = kind == "stuck1";
      end
    end
    return word;
  endfunction

  // a bridge between two neighbouring cells reads as their AND
  function automatic logic [38:0] sensed(logic [38:0] word);
    logic [38:0] data;
    data = word;
    if (kind == "bridge") begin
      data[fault_bit] = word[fault_bit] & word[fault_bit + 1];
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (faulty && int'(addr_in) == fault_address) begin
        rd_out <= sensed(cells[addr_in]);
      end else begin
        rd_out <= cells[addr_in];
      end
      if (we_in === 1'b1) begin
        if (faulty && int'(addr_in) == fault_address) begin
          cells[addr_in] <= stored(wd_in);
        end else begin
          cells[addr_in] <= wd_in;
        end
      end else if (we_in !== 1'b0) begin
        $display("ERROR: SRAM %m write enable unknown with chip enable set");
        cells[addr_in] <= 'x;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
