module qdc_sram_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        owner_tile,
  input  logic        owner_bist,
  input  logic        owner_readout,

  input  logic        tile_write,
  input  logic [10:0] tile_address,
  input  logic [38:0] tile_data,
  input  logic        tile_done,
  input  logic [10:0] tile_words,
  input  logic [31:0] tile_misr,
  input  logic        tile_late,

  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [10:0] bist_address,
  input  logic        bist_even,
  input  logic        bist_odd,
  input  logic        bist_background,
  input  logic [2:0]  bist_element,
  output logic        bist_fail,

  input  logic        read_valid,
  input  logic [10:0] read_address,
  output logic        read_data_valid,
  output logic [38:0] read_data,

  input  logic        info_load,
  input  logic [1:0]  info_select,
  output logic [31:0] info_word
);

  logic        gated_clk;
  logic        sram_clk;
  logic        active;
  logic        pipeline_busy;

  logic        own_tile;
  logic        own_bist;
  logic        own_readout;

  logic        tile_request;
  logic        bist_request;
  logic        read_request;
  logic        request;
  logic [38:0] bist_data;

  logic        sram_enable;
  logic        sram_write;
  logic [10:0] sram_address;
  logic [38:0] sram_data;
  logic [38:0] sram_read_data;

  logic        check_issue;
  logic        fetch_issue;
  logic        check_even_issue;
  logic        check_odd_issue;
  logic        check_background_issue;
  logic [2:0]  check_element_issue;
  logic        check_access;
  logic        fetch_access;
  logic        check_even_access;
  logic        check_odd_access;
  logic        check_background_access;
  logic [2:0]  check_element_access;
  logic [10:0] check_address_access;
  logic        check_result;
  logic        check_even_result;
  logic        check_odd_result;
  logic        check_background_result;
  logic [2:0]  check_element_result;
  logic [10:0] check_address_result;
  logic [38:0] expected;
  logic        mismatch;
  logic [10:0] check_address_final;
  logic [2:0]  check_element_final;
  logic        check_background_final;
  logic        bist_begin;

  logic [10:0] fail_address;
  logic [2:0]  fail_element;
  logic        fail_background;

  // the pipeline flags reach the gate through one register, which is high in exactly the cycles
  // that one of them is, to keep the early enable path short
  assign active = own_tile
               || own_bist
               || own_readout
               || owner_tile
               || owner_bist
               || owner_readout
               || pipeline_busy
               || info_load;

  qdc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(!rst_n || active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // the SRAM clock runs only in cycles that the registered chip enable selects
  qdc_clock_gate u_sram_clock_gate (
    .clk(clk),
    .enable(!rst_n || sram_enable),
    .test_enable(scan_en),
    .gated_clk(sram_clk)
  );

  // owner
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      own_tile <= 1'b0;
      own_bist <= 1'b0;
      own_readout <= 1'b0;
    end else begin
      own_tile <= owner_tile;
      own_bist <= owner_bist;
      own_readout <= owner_readout;
    end
  end

  // owner multiplexer
  assign tile_request = own_tile && tile_write;
  assign bist_request = own_bist && bist_valid;
  assign read_request = own_readout && read_valid;
  assign request = tile_request || bist_request || read_request;
  // the controller sends the values of the even and the odd bits of the pattern
  assign bist_data = {bist_even, {19{bist_odd, bist_even}}};

  // registered SRAM inputs
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      check_issue <= 1'b0;
      fetch_issue <= 1'b0;
    end else begin
      sram_enable <= request;
      sram_write <= tile_request || (bist_request && bist_write);
      check_issue <= bist_request && !bist_write;
      fetch_issue <= read_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request) begin
      sram_address <= own_tile ? tile_address : (own_bist ? bist_address : read_address);
      sram_data <= own_tile ? tile_data : bist_data;
      check_even_issue <= bist_even;
      check_odd_issue <= bist_odd;
      check_background_issue <= bist_background;
      check_element_issue <= bist_element;
    end
  end

  qdc_sram u_sram (
    .clk(sram_clk),
    .chip_enable(sram_enable),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(sram_data),
    .read_data(sram_read_data)
  );

  // read pipeline, SRAM access then read register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pipeline_busy <= 1'b0;
      check_access <= 1'b0;
      fetch_access <= 1'b0;
      check_result <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      pipeline_busy <= request || sram_enable || check_access || fetch_access || check_result;
      check_access <= check_issue;
      fetch_access <= fetch_issue;
      check_result <= check_access;
      read_data_valid <= fetch_access;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (check_issue) begin
      check_even_access <= check_even_issue;
      check_odd_access <= check_odd_issue;
      check_background_access <= check_background_issue;
      check_element_access <= check_element_issue;
      check_address_access <= sram_address;
    end
    if (check_access) begin
      check_even_result <= check_even_access;
      check_odd_result <= check_odd_access;
      check_background_result <= check_background_access;
      check_element_result <= check_element_access;
      check_address_result <= check_address_access;
    end
    if (check_access || fetch_access) begin
      read_data <= sram_read_data;
    end
  end

  // comparator, then first fail
  assign expected = {check_even_result, {19{check_odd_result, check_even_result}}};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= check_result && read_data != expected;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (check_result) begin
      check_address_final <= check_address_result;
      check_element_final <= check_element_result;
      check_background_final <= check_background_result;
    end
  end

  assign bist_begin = owner_bist && !own_bist;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
      fail_address <= '0;
      fail_element <= '0;
      fail_background <= 1'b0;
    end else if (bist_begin) begin
      bist_fail <= 1'b0;
      fail_address <= '0;
      fail_element <= '0;
      fail_background <= 1'b0;
    end else if (mismatch && !bist_fail) begin
      bist_fail <= 1'b1;
      fail_address <= check_address_final;
      fail_element <= check_element_final;
      fail_background <= check_background_final;
    end
  end

  // register read word of this column (1 BIST_FAIL, 2 MISR, 3 SNAP_INFO)
  always_ff @(posedge gated_clk) begin
    if (info_load) begin
      case (info_select)
        2'd1: info_word <= {bist_fail, 15'd0, fail_background, fail_element, 1'b0, fail_address};
        2'd2: info_word <= tile_misr;
        2'd3: info_word <= {14'd0, tile_late, tile_done, 5'd0, tile_words};
        default: info_word <= '0;
      endcase
    end
  end

endmodule
