module qdc_sram (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  fakeram7_2048x39 u_ram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
