// Single-port 256x64 SRAM wrapper over the kit macro, with its clock gated on its enable

module amt_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro draws its clock power on every edge whatever its enable, so the clock stops while
  // it is idle. Every read's data is used in the cycle after the read, and the macro keeps its
  // output until its next access, so no read needs an edge that the gate removes.
  logic macro_clk;

  amt_clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
