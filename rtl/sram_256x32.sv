// 256 x 32 single-port SRAM with registered read data
module sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_data;

  fakeram7_256x32 u_macro (
    .rd_out  (macro_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  always_ff @(posedge clk) begin
    rdata <= macro_data;
  end

endmodule
