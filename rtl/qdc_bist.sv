module qdc_bist (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [1:0]         group_fail,
  output logic               op_valid,
  output logic               op_write,
  output logic [10:0]        op_address,
  output logic               op_even,
  output logic               op_odd,
  output logic               op_background,
  output logic [2:0]         op_element,
  output logic               done,
  output logic               failed,
  input  logic               register_read,
  output logic [31:0]        register_word
);

  // the last op reaches the fail flags of every column through up to three repeaters, the port
  // input register, the SRAM, the read, compare and fail registers, the group repeater and this
  // unit's own fail register
  localparam logic [3:0] DRAIN_CYCLES = 4'd12;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        gated_clk;
  logic        running;
  logic [3:0]  drain;
  logic        background;
  logic [2:0]  element;
  logic        second;
  logic        down;
  logic        data_bit;
  logic [10:0] count;
  logic [10:0] address;
  logic        any_fail;
  logic        done_seen;

  logic        two_ops;
  logic        element_end;
  logic        last_op;

  qdc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(!rst_n || start || running || op_valid || drain != '0 || done),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // march c-: M0 w0, M1 up r0 w1, M2 up r1 w0, M3 down r0 w1, M4 down r1 w0, M5 r0
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign data_bit = second ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  // every element counts up, and a down element reads the count inverted (2047 - count)
  assign address = count ^ {11{down}};
  assign element_end = (!two_ops || second) && count == 11'd2047;
  assign last_op = element_end && element == LAST_ELEMENT && background;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      background <= 1'b0;
      element <= '0;
      second <= 1'b0;
      down <= 1'b0;
      count <= '0;
      drain <= '0;
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_address <= '0;
      op_even <= 1'b0;
      op_odd <= 1'b0;
      op_background <= 1'b0;
      op_element <= '0;
    end else begin
      op_valid <= running;
      op_write <= element == 3'd0 || second;
      op_address <= address;
      // checkerboard: even bits hold address[0] and odd bits its complement, inverted for a 1
      op_even <= data_bit ^ (background && address[0]);
      op_odd <= data_bit ^ (background && !address[0]);
      op_background <= background;
      op_element <= element;

      if (drain != '0) begin
        drain <= drain - 4'd1;
      end

      if (start) begin
        running <= 1'b1;
        background <= 1'b0;
        element <= '0;
        second <= 1'b0;
        down <= 1'b0;
        count <= '0;
      end else if (running) begin
        if (two_ops && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          count <= count + 11'd1;
          if (last_op) begin
            running <= 1'b0;
            drain <= DRAIN_CYCLES;
          end else if (element_end && element == LAST_ELEMENT) begin
            background <= 1'b1;
            element <= '0;
          end else if (element_end) begin
            element <= element + 3'd1;
            down <= element == 3'd2 || element == 3'd3;
          end
        end
      end
    end
  end

  // result
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      any_fail <= 1'b0;
      done <= 1'b0;
      failed <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      any_fail <= group_fail != '0;
      done <= drain == 4'd1;
      failed <= any_fail;
      if (drain == 4'd1) begin
        done_seen <= 1'b1;
      end
    end
  end

  // done flag of BIST_RESULT, the ports add their fail bits
  assign register_word = register_read ? {23'd0, done_seen, 8'd0} : '0;

endmodule
