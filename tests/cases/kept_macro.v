// ----------------------------------------------------------------------------
// kept_macro.v: netlist that instantiates the released SRAM
// ----------------------------------------------------------------------------

module kept_macro (
  input         clk,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] write_data,
  output [63:0] read_data
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
