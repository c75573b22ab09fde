module qdc_relay #(
  parameter int FLAGS = 1,
  parameter int WIDTH = 1,
  parameter bit GATED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic             gated_clk;
  logic [FLAGS-1:0] flags;

  // the low FLAGS bits are valid or level flags, and the clock runs while one of them is high at
  // either side, so the data bits always move together with their flag
  if (GATED) begin : g_gate
    qdc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(!rst_n || d[FLAGS-1:0] != '0 || flags != '0),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );
  end else begin : g_free
    logic unused_scan_en;
    assign unused_scan_en = scan_en;
    assign gated_clk = clk;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= d[FLAGS-1:0];
    end
  end

  if (WIDTH > FLAGS) begin : g_data
    logic [WIDTH-FLAGS-1:0] data;

    always_ff @(posedge gated_clk) begin
      data <= d[WIDTH-1:FLAGS];
    end

    assign q = {data, flags};
  end else begin : g_flags_only
    assign q = flags;
  end

endmodule
