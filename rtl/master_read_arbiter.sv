// NoC AR arbitration between bypass reads, payload reads and header fills
module master_read_arbiter (
  input  logic         clk,
  input  logic         rst,
  input  logic         read_block,

  input  logic         bypass_ar_valid,
  output logic         bypass_ar_ready,
  input  logic [70:0]  bypass_ar_request,

  input  logic         pr_valid,
  output logic         pr_ready,
  input  logic [39:7]  pr_addr,
  input  logic         pr_len,
  input  logic [1:0]   pr_lane,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [39:5]  fill_addr,
  input  logic [1:0]   fill_index,

  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [72:0]  ar_request
);

  localparam logic [3:0] CACHE_COMPRESSED = 4'b0011;

  logic [2:0] requests;
  logic [2:0] grant;
  logic [2:0] last_grant_q;

  assign requests = {fill_valid, pr_valid, bypass_ar_valid};

  // Round robin, starting after the last grant
  always_comb begin
    grant = 3'b000;
    case (last_grant_q)
      3'b001: grant = requests[1] ? 3'b010 : requests[2] ? 3'b100 : requests[0] ? 3'b001 : 3'b000;
      3'b010: grant = requests[2] ? 3'b100 : requests[0] ? 3'b001 : requests[1] ? 3'b010 : 3'b000;
      default: grant = requests[0] ? 3'b001 : requests[1] ? 3'b010 : requests[2] ? 3'b100 : 3'b000;
    endcase
    if (!ar_ready || read_block) begin
      grant = 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant_q <= 3'b100;
    end else if (|grant) begin
      last_grant_q <= grant;
    end
  end

  assign ar_valid = |grant;
  assign bypass_ar_ready = grant[0];
  assign pr_ready = grant[1];
  assign fill_ready = grant[2];

  // {qos, prot, cache, lock, burst, size, len, addr, id}
  always_comb begin
    if (grant[1]) begin
      ar_request = {4'd0, 3'd0, CACHE_COMPRESSED, 1'b0, 2'b01, 3'd5, 7'd0, pr_len, pr_addr, 7'd0, 6'b100000, pr_lane};
    end else if (grant[2]) begin
      ar_request = {4'd0, 3'd0, CACHE_COMPRESSED, 1'b0, 2'b01, 3'd5, 8'd0, fill_addr, 5'd0, 6'b110000, fill_index};
    end else begin
      ar_request = {bypass_ar_request[70:6], 2'b00, bypass_ar_request[5:0]};
    end
  end

endmodule
