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
  output logic                   drained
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
  logic                   barrier_pending;
  logic                   token_sent;
  logic [COUNT_WIDTH-1:0] barrier_left;
  logic                   credit_ok;
  logic                   forward_ok;
  logic                   send_flit;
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

  // send decision, with the credit pin counted in its own cycle. a flit ahead of the barrier can
  // still leave in the marker cycle, and resume cancels a token that has not left.
  assign credit_ok = down_credits != '0 || down_credit;
  assign forward_ok = !token_sent && !snapshot_hold && !snapshot && (barrier_pending ? barrier_left != '0 : count != '0);
  assign send_flit = forward_ok && credit_ok;
  assign send_token = barrier_pending && !token_sent && barrier_left == '0 && credit_ok && !resume;
  assign send = send_flit || send_token;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      down_valid <= 1'b0;
    end else begin
      down_valid <= send;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send) begin
      down_side <= send_token ? TOKEN_SIDE : read_entry[71:64];
      down_data <= send_token ? 64'h0 : read_entry[63:0];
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

  // upstream credits, withheld from the barrier until resume
  assign returning = !barrier_pending && !barrier;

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

  // barrier count and token, the flit in the input register falls behind the barrier
  always_ff @(posedge gated_clk) begin
    if (!reset_n || resume) begin
      barrier_pending <= 1'b0;
      token_sent <= 1'b0;
      barrier_left <= '0;
    end else if (barrier && !barrier_pending) begin
      barrier_pending <= 1'b1;
      barrier_left <= count - COUNT_WIDTH'(send_flit);
    end else begin
      if (send_flit && barrier_pending) begin
        barrier_left <= barrier_left - COUNT_WIDTH'(1);
      end
      if (send_token) begin
        token_sent <= 1'b1;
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

  assign drained = token_sent && down_credits == CREDITS_FULL;
  // the markers count as busy, because the state they set acts one edge later behind the gate
  assign busy = barrier || snapshot || resume || down_valid || up_credit || down_credits != CREDITS_FULL || (!token_sent && (count != '0 || barrier_pending)) || (withheld != '0 && !barrier_pending);

endmodule
