module qdc_readout
  import qdc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [10:0]              words,
  output logic                     done,

  output logic                     read_valid,
  output logic [10:0]              read_address,
  input  logic [COLUMNS-1:0]       column_data_valid,
  input  logic [COLUMNS-1:0][38:0] column_data,

  output logic                     e_dma_valid,
  output logic [31:0]              e_dma_data,
  output logic                     e_dma_last,
  input  logic                     e_dma_ready,

  output logic                     ecc_corrected,
  output logic                     ecc_uncorrectable,
  output logic [31:0]              ecc_count
);

  // reads in flight plus words in the buffer never pass the buffer depth, and eight covers the loop
  // from a read request to the buffer and back, so a held ready gives one word a cycle
  localparam int DEPTH = 8;
  localparam logic [3:0] CREDITS = 4'(DEPTH);

  logic        gated_clk;
  logic        busy;

  logic        issuing;
  logic [10:0] issue_left;
  logic [10:0] issue_address;
  logic [3:0]  credits;
  logic        issue;

  logic        capture_valid;
  logic [38:0] capture_data;
  logic [10:0] receive_left;
  logic [38:0] column_merge;
  logic        column_merge_valid;

  logic        decoded_valid;
  logic        decoded_last;
  logic [31:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;

  logic [32:0] buffer [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  buffer_count;
  logic        buffer_empty;
  logic        output_free;
  logic        from_buffer;
  logic        bypass;
  logic        buffer_write;
  logic        credit_return;

  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;

  qdc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(!rst_n || start || busy || done || ecc_corrected || ecc_uncorrectable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // read requests, the first one with the start
  assign issue = issuing && credits != '0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      issue_left <= '0;
      issue_address <= '0;
      credits <= CREDITS;
      read_valid <= 1'b0;
      read_address <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        issuing <= words != 11'd1;
        issue_left <= words - 11'd1;
        issue_address <= 11'd1;
        credits <= CREDITS - 4'd1;
        read_valid <= 1'b1;
        read_address <= '0;
      end else begin
        if (done) begin
          busy <= 1'b0;
        end
        read_valid <= issue;
        read_address <= issue_address;
        if (issue) begin
          issuing <= issue_left != 11'd1;
          issue_left <= issue_left - 11'd1;
          issue_address <= issue_address + 11'd1;
        end
        if (issue && !credit_return) begin
          credits <= credits - 4'd1;
        end else if (credit_return && !issue) begin
          credits <= credits + 4'd1;
        end
      end
    end
  end

  // selected column, then correction
  always_comb begin
    column_merge = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      column_merge = column_merge | (column_data[c] & {39{column_data_valid[c]}});
    end
  end

  assign column_merge_valid = column_data_valid != '0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      receive_left <= '0;
    end else begin
      capture_valid <= column_merge_valid;
      if (start) begin
        receive_left <= words;
      end else if (capture_valid) begin
        receive_left <= receive_left - 11'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (column_merge_valid) begin
      capture_data <= column_merge;
    end
  end

  // the decoder registers the syndrome, and its corrected word goes straight to the buffer
  qdc_secded_dec u_decoder (
    .clk(gated_clk),
    .load(capture_valid),
    .codeword(capture_data),
    .data(decoded_data),
    .corrected(decoded_corrected),
    .uncorrectable(decoded_uncorrectable)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      decoded_last <= 1'b0;
    end else begin
      decoded_valid <= capture_valid;
      if (capture_valid) begin
        decoded_last <= receive_left == 11'd1;
      end
    end
  end

  // error counts, saturating
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected <= decoded_valid && decoded_corrected;
      ecc_uncorrectable <= decoded_valid && decoded_uncorrectable;
      if (ecc_corrected && corrected_count != 16'hFFFF) begin
        corrected_count <= corrected_count + 16'd1;
      end
      if (ecc_uncorrectable && uncorrectable_count != 16'hFFFF) begin
        uncorrectable_count <= uncorrectable_count + 16'd1;
      end
    end
  end

  assign ecc_count = {uncorrectable_count, corrected_count};

  // buffer and dma output register, with a bypass while the buffer is empty
  assign buffer_empty = buffer_count == '0;
  assign output_free = !e_dma_valid || e_dma_ready;
  assign from_buffer = output_free && !buffer_empty;
  assign bypass = output_free && buffer_empty && decoded_valid;
  assign buffer_write = decoded_valid && !bypass;
  assign credit_return = from_buffer || bypass;

  always_ff @(posedge gated_clk) begin
    if (buffer_write) begin
      buffer[write_pointer] <= {decoded_last, decoded_data};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (from_buffer) begin
        read_pointer <= read_pointer + 3'd1;
      end
      buffer_count <= buffer_count + 4'(buffer_write) - 4'(from_buffer);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      e_dma_valid <= 1'b0;
      e_dma_data <= '0;
      e_dma_last <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= e_dma_valid && e_dma_ready && e_dma_last;
      if (output_free) begin
        e_dma_valid <= from_buffer || bypass;
      end
      if (from_buffer) begin
        {e_dma_last, e_dma_data} <= buffer[read_pointer];
      end else if (bypass) begin
        {e_dma_last, e_dma_data} <= {decoded_last, decoded_data};
      end
    end
  end

endmodule
