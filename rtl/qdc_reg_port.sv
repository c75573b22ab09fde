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
  output logic [23:0]              command_timeout,
  output logic [2:0]               command_column,
  input  logic                     command_done,
  output logic                     status_clear,
  output logic [4:0]               status_clear_mask,
  input  logic [31:0]              status_word,

  output logic                     info_load,
  output logic [1:0]               info_select,
  input  logic [COLUMNS-1:0][31:0] info_word,
  input  logic [COLUMNS-1:0]       bist_fail,
  input  logic                     bist_done_seen,
  input  logic [31:0]              ecc_count
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SNAP_BEATS = 8'h03;
  localparam logic [7:0] ADDRESS_DRAIN_TIMEOUT = 8'h04;
  localparam logic [7:0] ADDRESS_READOUT_COLUMN = 8'h05;
  localparam logic [7:0] ADDRESS_BIST_RESULT = 8'h06;
  localparam logic [7:0] ADDRESS_ECC_COUNT = 8'h20;
  localparam logic [31:0] ID_VALUE = {16'h0DC5, 8'(BUFFER_DEPTH), 8'h01};

  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_BUSY = 2'd1;
  localparam logic [1:0] CORE_DONE = 2'd2;

  // transfer payload: we, address, wdata[12:8] and [2:0], beats north and south, timeout, column
  localparam int PAYLOAD_WIDTH = 1 + 8 + 5 + 3 + 10 + 10 + 24 + 3;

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
  logic [PAYLOAD_WIDTH-1:0] request_payload;
  logic                     request_we;

  logic                     request_seen;
  logic                     acknowledge;
  logic [1:0]               core_state;
  logic [2:0]               step;
  logic [PAYLOAD_WIDTH-1:0] core_payload;
  logic                     core_we;
  logic [7:0]               core_address;
  logic                     column_read;
  logic                     command_write;
  logic [31:0]              column_word;
  logic [31:0]              other_word;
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
        // a core that has gone into reset ends the access with read data 0
        if (acknowledge_seen || !core_rst_n_at_reg) begin
          waiting <= 1'b0;
          request <= 1'b0;
          w_reg_ack <= 1'b1;
          if (acknowledge_seen && !request_we) begin
            w_reg_rdata <= core_read_data;
          end
        end
      end else if (launch) begin
        waiting <= 1'b1;
        request <= 1'b1;
      end else if (w_reg_req && !w_reg_ack && (!core_register || !core_rst_n_at_reg)) begin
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
      request_payload <= {w_reg_we, w_reg_addr, w_reg_wdata[12:8], w_reg_wdata[2:0], beats_north,
                          beats_south, drain_timeout, readout_column};
    end
  end

  assign request_we = request_payload[PAYLOAD_WIDTH-1];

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

  assign {core_we, core_address, status_clear_mask, command_code, command_beats_north, command_beats_south,
          command_timeout, command_column} = core_payload;
  assign column_read = core_address >= 8'h08 && core_address <= 8'h1F;
  assign command_write = core_we && core_address == ADDRESS_COMMAND;

  // the reset state waits for the request to fall, so that a request still standing from before a
  // core reset is never taken a second time
  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_DONE;
      acknowledge <= 1'b0;
      step <= '0;
      command_valid <= 1'b0;
      status_clear <= 1'b0;
      info_load <= 1'b0;
      info_select <= '0;
    end else begin
      command_valid <= 1'b0;
      status_clear <= 1'b0;
      info_load <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            step <= '0;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          step <= step + 3'd1;
          if (step == 3'd0) begin
            command_valid <= command_write;
            status_clear <= core_we && core_address == ADDRESS_STATUS;
            info_load <= !core_we && column_read;
            info_select <= core_address[4:3];
          end
          if (command_write ? command_done : step == 3'd3) begin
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

  // payload capture on the synchronized request
  always_ff @(posedge core_gated_clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      core_payload <= request_payload;
    end
  end

  // read data, held from the acknowledge until the next access
  always_ff @(posedge core_gated_clk) begin
    if (core_state == CORE_BUSY && step == 3'd2) begin
      column_word <= info_word[core_address[2:0]];
      case (core_address)
        ADDRESS_STATUS: other_word <= status_word;
        ADDRESS_BIST_RESULT: other_word <= {23'd0, bist_done_seen, bist_fail};
        ADDRESS_ECC_COUNT: other_word <= ecc_count;
        default: other_word <= '0;
      endcase
    end
    if (core_state == CORE_BUSY && step == 3'd3) begin
      core_read_data <= column_read ? column_word : other_word;
    end
  end

endmodule
