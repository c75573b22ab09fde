module qdc_reg_port
  import qdc_pkg::*;
(
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     core_rst_n_at_reg,
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  input  logic                     w_reg_req,
  input  logic                     w_reg_we,
  input  logic [7:0]               w_reg_addr,
  input  logic [31:0]              w_reg_wdata,
  output logic                     w_reg_ack,
  output logic [31:0]              w_reg_rdata,

  output logic                     command_valid,
  output logic [2:0]               command_code,
  output logic [9:0]               command_beats_north,
  output logic [9:0]               command_beats_south,
  output logic [10:0]              command_beat_sum,
  output logic [23:0]              command_timeout,
  output logic [2:0]               command_column,
  input  logic                     command_done,
  output logic                     status_clear,
  output logic [4:0]               status_clear_mask,

  output logic                     read_request,
  output logic [13:0]              read_select,
  input  logic                     read_return,
  input  logic [31:0]              read_word
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SNAP_BEATS = 8'h03;
  localparam logic [7:0] ADDRESS_DRAIN_TIMEOUT = 8'h04;
  localparam logic [7:0] ADDRESS_READOUT_COLUMN = 8'h05;
  localparam logic [7:0] ADDRESS_BIST_RESULT = 8'h06;
  localparam logic [7:0] ADDRESS_ECC_COUNT = 8'h20;
  localparam logic [7:0] ADDRESS_BIST_FAIL = 8'h08;
  localparam logic [7:0] ADDRESS_MISR = 8'h10;
  localparam logic [7:0] ADDRESS_SNAP_INFO = 8'h18;
  localparam logic [31:0] ID_VALUE = {16'h0DC5, 8'(BUFFER_DEPTH), 8'h01};

  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_BUSY = 2'd1;
  localparam logic [1:0] CORE_DONE = 2'd2;

  // transfer payload: we, command write, status write, read select, wdata[12:8] and [2:0], beats
  // north, south and their sum, timeout, column
  localparam int PAYLOAD_WIDTH = 1 + 1 + 1 + 14 + 5 + 3 + 10 + 10 + 11 + 24 + 3;

  logic                     reg_gated_clk;
  logic                     core_gated_clk;

  logic [9:0]               beats_north;
  logic [9:0]               beats_south;
  logic [23:0]              drain_timeout;
  logic [2:0]               readout_column;

  logic                     waiting;
  logic                     request;
  logic                     launch;
  logic                     acknowledge_seen;
  logic                     core_register;
  logic [31:0]              local_read_data;
  logic [13:0]              request_select;
  logic [PAYLOAD_WIDTH-1:0] request_payload;
  logic                     request_we;
  logic                     unused_wdata;

  logic                     request_seen;
  logic                     acknowledge;
  logic [1:0]               core_state;
  logic [1:0]               step;
  logic                     issued;
  logic [PAYLOAD_WIDTH-1:0] core_payload;
  logic                     core_we;
  logic                     status_write;
  logic                     payload_clk;
  logic                     read_data_clk;
  logic                     command_write;
  logic                     core_read;
  logic                     returned;
  logic [31:0]              returned_word;
  logic                     finished;
  logic [31:0]              core_read_data;

  // reg domain

  qdc_clock_gate u_reg_clock_gate (
    .clk(reg_clk),
    .enable(!reg_rst_n || w_reg_req || waiting || w_reg_ack),
    .test_enable(scan_en),
    .gated_clk(reg_gated_clk)
  );

  // the crossing synchronizers have no reset, so each side always sees the other's true level
  qdc_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign core_register = w_reg_addr == ADDRESS_COMMAND
                      || w_reg_addr == ADDRESS_STATUS
                      || w_reg_addr == ADDRESS_BIST_RESULT
                      || (w_reg_addr >= 8'h08 && w_reg_addr <= ADDRESS_ECC_COUNT);

  always_comb begin
    case (w_reg_addr)
      ADDRESS_ID: local_read_data = ID_VALUE;
      ADDRESS_SNAP_BEATS: local_read_data = {6'd0, beats_south, 6'd0, beats_north};
      ADDRESS_DRAIN_TIMEOUT: local_read_data = {8'd0, drain_timeout};
      ADDRESS_READOUT_COLUMN: local_read_data = {29'd0, readout_column};
      default: local_read_data = '0;
    endcase
  end

  // Read select: column one-hot in [13:6], then SNAP_INFO, MISR and BIST_FAIL of that column, then
  // ECC_COUNT, BIST_RESULT and STATUS. Each unit on the core side reads only its own bits, so the
  // address is decoded here, where the register clock leaves time for it.
  always_comb begin
    request_select = '0;
    request_select[0] = w_reg_addr == ADDRESS_STATUS;
    request_select[1] = w_reg_addr == ADDRESS_BIST_RESULT;
    request_select[2] = w_reg_addr == ADDRESS_ECC_COUNT;
    request_select[3] = w_reg_addr[7:3] == ADDRESS_BIST_FAIL[7:3];
    request_select[4] = w_reg_addr[7:3] == ADDRESS_MISR[7:3];
    request_select[5] = w_reg_addr[7:3] == ADDRESS_SNAP_INFO[7:3];
    request_select[6 + w_reg_addr[2:0]] = 1'b1;
  end

  // an access starts in the cycle after the previous acknowledge, and a core access also waits
  // for the acknowledge of the previous transfer to fall
  assign launch = w_reg_req && !w_reg_ack && !waiting && core_register && core_rst_n_at_reg
               && !acknowledge_seen;

  always_ff @(posedge reg_gated_clk) begin
    if (!reg_rst_n) begin
      waiting <= 1'b0;
      request <= 1'b0;
      w_reg_ack <= 1'b0;
      w_reg_rdata <= '0;
      beats_north <= '0;
      beats_south <= '0;
      drain_timeout <= 24'h01_0000;
      readout_column <= '0;
    end else begin
      w_reg_ack <= 1'b0;
      w_reg_rdata <= '0;
      if (waiting) begin
        // A core that goes into reset takes the access back unacknowledged, and the launch carries it
        // again once the core is out of reset.
        if (!core_rst_n_at_reg) begin
          waiting <= 1'b0;
          request <= 1'b0;
        end else if (acknowledge_seen) begin
          waiting <= 1'b0;
          request <= 1'b0;
          w_reg_ack <= 1'b1;
          if (!request_we) begin
            w_reg_rdata <= core_read_data;
          end
        end
      end else if (launch) begin
        waiting <= 1'b1;
        request <= 1'b1;
      end else if (w_reg_req && !w_reg_ack && !core_register) begin
        w_reg_ack <= 1'b1;
        if (!w_reg_we) begin
          w_reg_rdata <= local_read_data;
        end else begin
          case (w_reg_addr)
            ADDRESS_SNAP_BEATS: begin
              beats_north <= w_reg_wdata[9:0];
              beats_south <= w_reg_wdata[25:16];
            end
            ADDRESS_DRAIN_TIMEOUT: begin
              drain_timeout <= w_reg_wdata[23:0];
            end
            ADDRESS_READOUT_COLUMN: begin
              readout_column <= w_reg_wdata[2:0];
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // payload, held from the launch until the next launch
  always_ff @(posedge reg_gated_clk) begin
    if (launch) begin
      request_payload <= {w_reg_we, w_reg_we && w_reg_addr == ADDRESS_COMMAND,
                          w_reg_we && w_reg_addr == ADDRESS_STATUS, request_select,
                          w_reg_wdata[12:8], w_reg_wdata[2:0], beats_north, beats_south,
                          {1'b0, beats_north} + {1'b0, beats_south}, drain_timeout, readout_column};
    end
  end

  assign request_we = request_payload[PAYLOAD_WIDTH-1];
  assign unused_wdata = ^w_reg_wdata[31:26];

  // core domain

  qdc_clock_gate u_core_clock_gate (
    .clk(core_clk),
    .enable(!core_rst_n || request_seen || core_state != CORE_IDLE),
    .test_enable(scan_en),
    .gated_clk(core_gated_clk)
  );

  qdc_sync #(.WIDTH(1)) u_request_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_seen)
  );

  assign {core_we, command_write, status_write, read_select, status_clear_mask, command_code,
          command_beats_north, command_beats_south, command_beat_sum, command_timeout,
          command_column} = core_payload;
  assign core_read = !core_we;

  // a command waits for the sequencer, a read for the gathered word, and any other write is done
  // after the clear has left
  always_comb begin
    if (command_write) begin
      finished = command_done;
    end else if (core_read) begin
      finished = returned;
    end else begin
      finished = step == 2'd3;
    end
  end

  // the reset state waits for the request to fall, so that a request still standing from before a
  // core reset is never taken a second time
  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_DONE;
      acknowledge <= 1'b0;
      step <= '0;
      issued <= 1'b0;
      command_valid <= 1'b0;
      status_clear <= 1'b0;
      read_request <= 1'b0;
    end else begin
      command_valid <= 1'b0;
      status_clear <= 1'b0;
      read_request <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            step <= '0;
            issued <= 1'b0;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (step != 2'd3) begin
            step <= step + 2'd1;
          end
          if (!issued) begin
            issued <= 1'b1;
            command_valid <= command_write;
            status_clear <= status_write;
            read_request <= core_read;
          end
          if (issued && finished) begin
            acknowledge <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The payload and the read data are loaded through clock gates of their own, because a load
  // enable on so many flops was too slow in this corner of the floorplan.
  qdc_clock_gate u_payload_clock_gate (
    .clk(core_clk),
    .enable(!core_rst_n || (core_state == CORE_IDLE && request_seen)),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    core_payload <= request_payload;
  end

  // the gathered word is taken by a plain register first, because it comes from a column away
  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_n) begin
      returned <= 1'b0;
    end else begin
      returned <= read_return;
    end
  end

  always_ff @(posedge core_gated_clk) begin
    returned_word <= read_word;
  end

  // Read data, held from the acknowledge until the next access. It has no reset, and the gate opens
  // for a returned word alone, because the reg side may still be taking it when the core enters reset.
  qdc_clock_gate u_read_data_clock_gate (
    .clk(core_clk),
    .enable(returned),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    core_read_data <= returned_word;
  end

endmodule
