module qdc_readout (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [10:0]              words,
  output logic                     done,

  output logic                     read_valid,
  output logic [10:0]              read_address,
  input  logic                     merge_valid,
  input  logic [38:0]              merge_data,

  output logic                     e_dma_valid,
  output logic [31:0]              e_dma_data,
  output logic                     e_dma_last,
  input  logic                     e_dma_ready,

  output logic                     ecc_corrected,
  output logic                     ecc_uncorrectable,
  input  logic                     register_read,
  output logic [31:0]              register_word
);

  // Reads in flight plus words in the buffer never pass the buffer depth. Twenty covers the loop
  // from a read request to the buffer and back for the farthest column (four repeaters out and
  // four back), so a held ready gives one word a cycle.
  localparam int DEPTH = 20;
  localparam logic [4:0] CREDITS = 5'(DEPTH);
  localparam logic [4:0] LAST_ENTRY = 5'(DEPTH - 1);

  logic        gated_clk;
  logic        busy;

  logic        issuing;
  logic [10:0] issue_left;
  logic [10:0] issue_address;
  logic [4:0]  credits;
  logic        issue;

  logic        capture_valid;
  logic [38:0] capture_data;
  logic [10:0] receive_left;

  logic        decoded_valid;
  logic        decoded_last;
  logic [31:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;

  logic [32:0] buffer [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  stored;
  logic        buffer_empty;
  logic        one_stored;
  logic        next_valid;
  logic [32:0] next_word;
  logic        output_free;
  logic        output_load;
  logic        output_clk;
  logic        pop;
  logic        skid_valid;
  logic [32:0] skid_word;
  logic        credit_return;
  logic [4:0]  credits_kept;
  logic [4:0]  credits_back;

  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;

  qdc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(!rst_n || start || busy || done || ecc_corrected || ecc_uncorrectable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Read requests, the first one with the start. The count includes the next read, so that the
  // start loads the word count from the far repeater with no subtraction behind it.
  assign issue = issuing && credits != '0;
  assign credits_kept = issue ? credits - 5'd1 : credits;
  assign credits_back = issue ? credits : credits + 5'd1;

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
        issue_left <= words;
        issue_address <= 11'd1;
        credits <= CREDITS - 5'd1;
        read_valid <= 1'b1;
        read_address <= '0;
      end else begin
        if (done) begin
          busy <= 1'b0;
        end
        read_valid <= issue;
        read_address <= issue_address;
        if (issue) begin
          issuing <= issue_left != 11'd2;
          issue_left <= issue_left - 11'd1;
          issue_address <= issue_address + 11'd1;
        end
        credits <= credit_return ? credits_back : credits_kept;
      end
    end
  end

  // selected column, merged on the way by the repeaters, then correction
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      receive_left <= '0;
    end else begin
      capture_valid <= merge_valid;
      if (start) begin
        receive_left <= words;
      end else if (capture_valid) begin
        receive_left <= receive_left - 11'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (merge_valid) begin
      capture_data <= merge_data;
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

  assign register_word = register_read ? {uncorrectable_count, corrected_count} : '0;

  // Every decoded word is written to the buffer, and the oldest word, or the word being written
  // while the buffer is empty, leaves it whenever the skid register is empty. The word goes to the
  // output register if that is free, and waits in the skid register otherwise. e_dma_ready arrives
  // late in the cycle, so it reaches only the output and skid flags and the output load, and the pop,
  // pointers and counts follow registers alone. The empty flag is a register, so that no pointer
  // compare sits before the output multiplexer.
  assign next_valid = !buffer_empty || decoded_valid;
  assign output_free = !e_dma_valid || e_dma_ready;
  assign pop = next_valid && !skid_valid;
  assign next_word = buffer_empty ? {decoded_last, decoded_data} : buffer[read_pointer];

  always_ff @(posedge gated_clk) begin
    if (decoded_valid) begin
      buffer[write_pointer] <= {decoded_last, decoded_data};
    end
  end

  // pointers, word count and empty flag, with the two outcomes of a pop formed from registers alone
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      buffer_empty <= 1'b1;
      one_stored <= 1'b0;
    end else begin
      if (decoded_valid) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 5'd1;
      end
      if (decoded_valid && !pop) begin
        stored <= stored + 5'd1;
        buffer_empty <= 1'b0;
        one_stored <= buffer_empty;
      end else if (pop && !decoded_valid) begin
        stored <= stored - 5'd1;
        buffer_empty <= one_stored;
        one_stored <= stored == 5'd2;
      end
    end
  end

  // output and skid registers
  always_ff @(posedge gated_clk) begin
    if (pop) begin
      skid_word <= next_word;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      e_dma_valid <= 1'b0;
      skid_valid <= 1'b0;
      done <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      done <= e_dma_valid && e_dma_ready && e_dma_last;
      credit_return <= pop;
      if (output_free) begin
        e_dma_valid <= skid_valid || pop;
        skid_valid <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // The output word stands behind a leaf gate of its own, which opens for a load or the reset, so that
  // e_dma_ready reaches the gate's enable alone and the word's inputs come from registers.
  assign output_load = output_free && (skid_valid || pop);

  qdc_clock_gate u_output_gate (
    .clk(gated_clk),
    .enable(output_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      {e_dma_last, e_dma_data} <= '0;
    end else begin
      {e_dma_last, e_dma_data} <= skid_valid ? skid_word : next_word;
    end
  end

endmodule
