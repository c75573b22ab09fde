module qdc_sram_port #(
  parameter int COLUMN = 0,
  parameter int RELAY_FLAGS = 0,
  parameter int RELAY_WIDTH = 1,
  parameter bit RELAY_GATED = 1'b1
) (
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
  output logic        tile_done_copy,
  output logic        tile_late_copy,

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

  input  logic        register_column,
  input  logic [2:0]  register_kind,
  input  logic        register_result,
  output logic [31:0] register_word,

  input  logic [RELAY_WIDTH-1:0] relay_in,
  output logic [RELAY_WIDTH-1:0] relay_out
);

  logic        gated_clk;
  logic        sram_clk;
  logic        fail_clk;
  logic        read_clk;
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
  logic [38:0] tile_word;
  logic        pattern_write;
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
  logic [1:0]  mismatch_half;
  logic        mismatch;
  logic [10:0] check_address_final;
  logic [2:0]  check_element_final;
  logic        check_background_final;
  logic        bist_begin;

  logic [10:0] fail_address;
  logic [2:0]  fail_element;
  logic        fail_background;

  logic        fail_select;
  logic        misr_select;
  logic        info_select;
  logic [31:0] fail_word;
  logic [31:0] info_word;
  logic [31:0] result_word;

  // the pipeline flags reach the gate through one register, which is high in exactly the cycles
  // that one of them is, to keep the early enable path short
  assign active = own_tile
               || own_bist
               || own_readout
               || owner_tile
               || owner_bist
               || owner_readout
               || pipeline_busy;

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

  // The tile's done and late flags are copied here, so that the trip to the group register starts
  // from a register of the top and not from the tile's slower outputs. The copies run on the free
  // clock, because a gate opened by a change of the flags would take the tile's output into its
  // enable, a quarter cycle ahead of the registers' clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done_copy <= 1'b0;
      tile_late_copy <= 1'b0;
    end else begin
      tile_done_copy <= tile_done;
      tile_late_copy <= tile_late;
    end
  end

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

  // These load in every cycle without the request as enable, because the SRAM and the check
  // pipeline use them only with the flags beside them, and the far request fanned out to every
  // enable was too slow in column 0.
  always_ff @(posedge gated_clk) begin
    sram_address <= own_tile ? tile_address : (own_bist ? bist_address : read_address);
    tile_word <= tile_data;
    pattern_write <= !own_tile;
    check_even_issue <= bist_even;
    check_odd_issue <= bist_odd;
    check_background_issue <= bist_background;
    check_element_issue <= bist_element;
  end

  // The controller sends the values of the even and the odd bits of the pattern. They are expanded
  // after the input register, because the far BIST bits could not reach 39 loads in the cycle.
  assign bist_data = {check_even_issue, {19{check_odd_issue, check_even_issue}}};
  assign sram_data = pattern_write ? bist_data : tile_word;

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

  // The check fields move every cycle without a load enable, because the flags beside them say
  // when they count, and the enable fan-out was too slow behind check_result.
  always_ff @(posedge gated_clk) begin
    check_even_access <= check_even_issue;
    check_odd_access <= check_odd_issue;
    check_background_access <= check_background_issue;
    check_element_access <= check_element_issue;
    check_address_access <= sram_address;
    check_even_result <= check_even_access;
    check_odd_result <= check_odd_access;
    check_background_result <= check_background_access;
    check_element_result <= check_element_access;
    check_address_result <= check_address_access;
  end

  // the read register loads through a clock gate, to keep the access flags off a wide enable net
  qdc_clock_gate u_read_clock_gate (
    .clk(clk),
    .enable(!rst_n || check_access || fetch_access),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_read_data;
  end

  // comparator, then first fail
  assign expected = {check_even_result, {19{check_odd_result, check_even_result}}};

  // the compare is registered in two halves to keep the XOR and OR trees short
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mismatch_half <= '0;
    end else begin
      mismatch_half[0] <= check_result && read_data[19:0] != expected[19:0];
      mismatch_half[1] <= check_result && read_data[38:20] != expected[38:20];
    end
  end

  assign mismatch = mismatch_half != '0;

  always_ff @(posedge gated_clk) begin
    check_address_final <= check_address_result;
    check_element_final <= check_element_result;
    check_background_final <= check_background_result;
  end

  assign bist_begin = owner_bist && !own_bist;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_begin) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // The fields of the first fail need no reset, because the register word shows them only with
  // the fail flag. They load through a clock gate, to keep the compare off a wide enable net.
  qdc_clock_gate u_fail_clock_gate (
    .clk(clk),
    .enable(!rst_n || (mismatch && !bist_fail)),
    .test_enable(scan_en),
    .gated_clk(fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    fail_address <= check_address_final;
    fail_element <= check_element_final;
    fail_background <= check_background_final;
  end

  // register read word of this column (kind 0 BIST_FAIL, 1 MISR, 2 SNAP_INFO), with the selects
  // decoded before the crossing to keep the gather short
  assign fail_select = register_column && register_kind[0];
  assign misr_select = register_column && register_kind[1];
  assign info_select = register_column && register_kind[2];
  assign fail_word = bist_fail ? {1'b1, 15'd0, fail_background, fail_element, 1'b0, fail_address} : '0;
  assign info_word = {14'd0, tile_late, tile_done, 5'd0, tile_words};
  assign result_word = 32'(register_result && bist_fail) << COLUMN;

  assign register_word = ({32{fail_select}} & fail_word)
                       | ({32{misr_select}} & tile_misr)
                       | ({32{info_select}} & info_word)
                       | result_word;

  // Repeater registers of the broadcasts and gathers that cross the strip. They sit in this port
  // only because its place in the floorplan is fixed, a third of the strip from its neighbours.
  if (RELAY_FLAGS > 0) begin : g_relay
    qdc_relay #(
      .FLAGS(RELAY_FLAGS),
      .WIDTH(RELAY_WIDTH),
      .GATED(RELAY_GATED)
    ) u_relay (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .d(relay_in),
      .q(relay_out)
    );
  end else begin : g_no_relay
    logic unused_relay;
    assign unused_relay = ^relay_in;
    assign relay_out = '0;
  end

endmodule
