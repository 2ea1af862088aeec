// 256 x 64 single-port SRAM with registered read data
module sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_data;

  fakeram_256x64 u_macro (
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
