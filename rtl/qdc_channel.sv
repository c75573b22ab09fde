module qdc_channel
  import qdc_pkg::*;
#(
  parameter int D = BUFFER_DEPTH
) (
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   up_valid,
  input  logic [7:0]             up_side,
  input  logic [63:0]            up_data,
  output logic                   up_credit,
  output logic                   down_valid,
  output logic [7:0]             down_side,
  output logic [63:0]            down_data,
  input  logic                   down_credit,

  input  logic                   barrier,
  input  logic                   snapshot,
  input  logic                   resume,

  input  logic [D-1:0]           read_select,
  output logic [71:0]            read_entry,
  output logic [D-1:0]           head,
  output logic [COUNT_WIDTH-1:0] frozen,

  output logic                   write,
  output logic                   busy,
  output logic                   drained,
  output logic                   tokens_due
);

  localparam logic [COUNT_WIDTH-1:0] CREDITS_FULL = COUNT_WIDTH'(RX_DEPTH);

  logic                   reset;
  logic                   input_clk;
  logic [7:0]             input_side;
  logic [63:0]            input_data;
  logic [D-1:0]           entry_clk;
  logic [D-1:0][71:0]     entry_masked;
  logic [D-1:0]           tail;
  logic [D-1:0]           head_next;
  logic [D-1:0]           head_select;
  logic [D-1:0]           select;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] down_credits;
  logic [COUNT_WIDTH-1:0] withheld;
  logic                   withholding;
  logic                   barrier_due;
  logic                   resume_due;
  logic                   sealed;
  logic [COUNT_WIDTH-1:0] barrier_left;
  logic                   credit_ok;
  logic                   forward_ok;
  logic                   barrier_ok;
  logic                   resume_ok;
  logic                   token_ok;
  logic                   send_flit;
  logic                   send_barrier;
  logic                   send_resume;
  logic                   send_token;
  logic                   send;
  logic                   returning;
  logic                   snapshot_hold;
  logic                   hold_next;

  assign reset = ~reset_n;

  // input register, data behind a leaf gate on the valid pin
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write <= 1'b0;
    end else begin
      write <= up_valid;
    end
  end

  qdc_clock_gate u_input_gate (
    .clk(clk),
    .enable(up_valid | reset),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_side <= up_side;
    input_data <= up_data;
  end

  // buffer entries, one write gate each
  for (genvar i = 0; i < D; i++) begin : g_entry
    qdc_clock_gate u_write_gate (
      .clk(gated_clk),
      .enable((write & tail[i]) | reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [71:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= {input_side, input_data};
    end

    assign entry_masked[i] = {72{select[i]}} & value;
  end

  // read multiplexer, lent to the snapshot writer from the snapshot command until resume
  assign head_next = send_flit ? {head[D-2:0], head[D-1]} : head;
  assign hold_next = !resume && (snapshot || snapshot_hold);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      snapshot_hold <= 1'b0;
    end else begin
      snapshot_hold <= hold_next;
    end
  end

  // the writer drives its select only while it holds the buffer, so an OR merges the two
  assign select = head_select | read_select;

  always_comb begin
    read_entry = '0;
    for (int i = 0; i < D; i++) begin
      read_entry = read_entry | entry_masked[i];
    end
  end

  // Send decision, with the credit pin counted in its own cycle. Only the credit term may come
  // late, so the three candidates are formed from registers alone and are exclusive: sealed stops
  // the flits between the two tokens, and a barrier count of 0 stops them before the first.
  assign credit_ok = down_credits != '0 || down_credit;
  assign forward_ok = !sealed && !snapshot_hold && !snapshot && (barrier_due ? barrier_left != '0 : count != '0);
  assign barrier_ok = barrier_due && barrier_left == '0;
  assign resume_ok = resume_due && sealed;
  assign token_ok = barrier_ok || resume_ok;
  assign send_flit = forward_ok && credit_ok;
  assign send_barrier = barrier_ok && credit_ok;
  assign send_resume = resume_ok && credit_ok;
  assign send_token = token_ok && credit_ok;
  assign send = send_flit || send_token;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      down_valid <= 1'b0;
    end else begin
      down_valid <= send;
    end
  end

  // The output data loads whenever a flit or token is ready, with or without a credit, to keep
  // the credit pin off its wide enable. Side and data are not defined while down_valid is 0.
  always_ff @(posedge gated_clk) begin
    if (forward_ok || token_ok) begin
      down_side <= token_ok ? (barrier_ok ? TOKEN_SIDE : RESUME_SIDE) : read_entry[71:64];
      down_data <= token_ok ? 64'h0 : read_entry[63:0];
    end
  end

  // buffer pointers and occupancy
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      head <= D'(1);
      head_select <= D'(1);
      tail <= D'(1);
      count <= '0;
      down_credits <= CREDITS_FULL;
    end else begin
      head <= head_next;
      head_select <= hold_next ? '0 : head_next;
      if (write) begin
        tail <= {tail[D-2:0], tail[D-1]};
      end
      count <= count + COUNT_WIDTH'(write) - COUNT_WIDTH'(send_flit);
      down_credits <= down_credits + COUNT_WIDTH'(down_credit) - COUNT_WIDTH'(send);
    end
  end

  // upstream credits, withheld from the barrier until resume reaches the channel
  assign returning = !withholding && !barrier;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      up_credit <= 1'b0;
      withheld <= '0;
    end else if (returning) begin
      up_credit <= send_flit || withheld != '0;
      withheld <= withheld - COUNT_WIDTH'(withheld != '0 && !send_flit);
    end else begin
      up_credit <= 1'b0;
      withheld <= withheld + COUNT_WIDTH'(send_flit);
    end
  end

  // barrier count, the flit in the input register falls behind the barrier
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      barrier_left <= '0;
    end else if (barrier && !withholding) begin
      barrier_left <= count - COUNT_WIDTH'(send_flit);
    end else if (send_flit && barrier_due) begin
      barrier_left <= barrier_left - COUNT_WIDTH'(1);
    end
  end

  // Epoch flags. Resume ends the withholding at once but keeps a barrier token that has not
  // left, so the flits ahead, the barrier token and the resume token still go in that order.
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      withholding <= 1'b0;
      barrier_due <= 1'b0;
      resume_due <= 1'b0;
      sealed <= 1'b0;
    end else begin
      if (barrier && !withholding) begin
        withholding <= 1'b1;
        barrier_due <= 1'b1;
      end else if (resume) begin
        withholding <= 1'b0;
      end

      if (send_barrier) begin
        barrier_due <= 1'b0;
      end

      if (resume && withholding) begin
        resume_due <= 1'b1;
      end else if (send_resume) begin
        resume_due <= 1'b0;
      end

      if (send_barrier) begin
        sealed <= 1'b1;
      end else if (send_resume) begin
        sealed <= 1'b0;
      end
    end
  end

  // occupancy seen by the snapshot
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      frozen <= '0;
    end else if (snapshot) begin
      frozen <= count;
    end
  end

  // drained falls with resume, also while the resume token still waits
  assign drained = sealed && !resume_due && down_credits == CREDITS_FULL;
  assign tokens_due = barrier_due || resume_due;

  // the markers count as busy, because the state they set acts one edge later behind the gate
  assign busy = barrier || snapshot || resume || down_valid || up_credit || down_credits != CREDITS_FULL || tokens_due || (!sealed && count != '0) || (withheld != '0 && !withholding);

endmodule
