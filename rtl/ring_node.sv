// Ring node and configuration registers in the ring_clk domain.
// A frame of two words passes through two registers. The word-0 decode in
// the first register marks the frame as ours (done clear, hop count zero),
// and while word 1 sits in the first register we write the register it
// addresses or replace the word with the register's value. The busy and
// enable flags come back from the core through a toggle handshake that we
// restart as soon as each snapshot has been taken.
module ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  output logic [15:0]  desc_enable,
  output logic [15:0]  desc_depth10,
  output logic [31:0]  desc_budget,
  output logic [527:0] desc_base,
  output logic [527:0] desc_limit,
  output logic [559:0] desc_header_base,
  output logic         snapshot_request,
  input  logic         snapshot_acknowledge,
  input  logic [15:0]  snapshot_busy,
  input  logic [15:0]  snapshot_enable
);

  logic             in_valid_q;
  logic             in_first_q;
  logic [15:0]      in_data_q;
  logic             out_valid_q;
  logic [15:0]      out_data_q;
  logic             serve_q;

  logic [15:0]      enable_q;
  logic [15:0]      depth10_q;
  logic [15:0][1:0] budget_q;
  logic [15:0][32:0] base_q;
  logic [15:0][32:0] limit_q;
  logic [15:0][34:0] header_base_q;
  logic [15:0]      busy_q;
  logic [15:0]      seen_q;

  logic             request_q;
  logic             pending_q;
  logic             acknowledge_sync;

  logic             frame_done;
  logic [3:0]       frame_hop;
  logic             frame_serve;
  logic [15:0]      word0_out;
  logic [9:0]       address;
  logic [3:0]       slot;
  logic [3:0]       field;
  logic             in_table;
  logic             write_strobe;
  logic [15:0]      read_value;
  logic [15:0][15:0] slot_value;

  // Input register
  // This stage has no reset, because the synchronized reset is still high
  // for two edges after ring_rst_n rises and a frame sent in the first cycle
  // after the release must be taken (the ring has no READY). The previous
  // node keeps its VALID low in reset, which clears the stage in one edge.
  always_ff @(posedge ring_clk) begin
    in_valid_q <= ring_in_valid;
    in_first_q <= ring_in_valid & !(in_valid_q & in_first_q);
    in_data_q <= ring_in_data;
  end

  // Word 0 decode
  assign frame_done = in_data_q[15];
  assign frame_hop = in_data_q[14:11];
  assign frame_serve = in_valid_q & in_first_q & !frame_done & (frame_hop == 4'd0);

  always_comb begin
    word0_out = in_data_q;
    if (!frame_done && frame_hop == 4'd0) begin
      word0_out[15] = 1'b1;
    end else if (!frame_done) begin
      word0_out[14:11] = frame_hop - 4'd1;
    end
  end

  // Word 0 of a served frame is in the output register while its word 1
  // is in the input register, so the address is taken from there.
  assign address = out_data_q[9:0];
  assign in_table = address[9:8] == 2'd0;
  assign slot = address[7:4];
  assign field = address[3:0];
  assign write_strobe = in_valid_q & !in_first_q & serve_q & out_data_q[10];

  // Register read
  always_comb begin
    slot_value = '0;
    for (int n = 0; n < 16; n++) begin
      case (field)
        4'd0: slot_value[n] = {12'd0, budget_q[n], depth10_q[n], enable_q[n]};
        4'd1: slot_value[n] = base_q[n][15:0];
        4'd2: slot_value[n] = base_q[n][31:16];
        4'd3: slot_value[n] = {15'd0, base_q[n][32]};
        4'd4: slot_value[n] = limit_q[n][15:0];
        4'd5: slot_value[n] = limit_q[n][31:16];
        4'd6: slot_value[n] = {15'd0, limit_q[n][32]};
        4'd7: slot_value[n] = header_base_q[n][15:0];
        4'd8: slot_value[n] = header_base_q[n][31:16];
        4'd9: slot_value[n] = {13'd0, header_base_q[n][34:32]};
        default: slot_value[n] = 16'd0;
      endcase
    end
  end

  always_comb begin
    read_value = 16'd0;
    if (address == 10'd256) begin
      read_value = busy_q;
    end else if (address == 10'd257) begin
      read_value = seen_q;
    end else if (in_table) begin
      read_value = slot_value[slot];
    end
  end

  // Output register
  // Word 1 goes out only behind its own word 0, so a frame whose word 0 was
  // dropped in reset is dropped whole rather than leaving as one word.
  // Word 0 goes out only with its word 1 arriving behind it, so a lone word 0
  // from a previous node that was reset between the words is dropped here.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
      serve_q <= 1'b0;
    end else begin
      out_valid_q <= in_valid_q & (in_first_q ? ring_in_valid : out_valid_q);
      serve_q <= frame_serve;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_first_q) begin
      out_data_q <= word0_out;
    end else if (serve_q && !out_data_q[10]) begin
      out_data_q <= read_value;
    end else begin
      out_data_q <= in_data_q;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

  // Descriptor registers
  // Only the enable bit can change while a descriptor is enabled or busy.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      enable_q <= '0;
      depth10_q <= '0;
      budget_q <= '0;
      base_q <= '0;
      limit_q <= '0;
      header_base_q <= '0;
    end else begin
      for (int n = 0; n < 16; n++) begin
        if (write_strobe && in_table && slot == 4'(n)) begin
          if (field == 4'd0) begin
            enable_q[n] <= in_data_q[0];
          end
          if (!enable_q[n] && !busy_q[n]) begin
            case (field)
              4'd0: begin
                depth10_q[n] <= in_data_q[1];
                budget_q[n] <= in_data_q[3:2];
              end
              4'd1: base_q[n][15:0] <= in_data_q;
              4'd2: base_q[n][31:16] <= in_data_q;
              4'd3: base_q[n][32] <= in_data_q[0];
              4'd4: limit_q[n][15:0] <= in_data_q;
              4'd5: limit_q[n][31:16] <= in_data_q;
              4'd6: limit_q[n][32] <= in_data_q[0];
              4'd7: header_base_q[n][15:0] <= in_data_q;
              4'd8: header_base_q[n][31:16] <= in_data_q;
              4'd9: header_base_q[n][34:32] <= in_data_q[2:0];
              default: ;
            endcase
          end
        end
      end
    end
  end

  assign desc_enable = enable_q;
  assign desc_depth10 = depth10_q;
  assign desc_budget = budget_q;
  assign desc_base = base_q;
  assign desc_limit = limit_q;
  assign desc_header_base = header_base_q;

  // Status snapshot
  sync_bit u_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .in  (snapshot_acknowledge),
    .out (acknowledge_sync)
  );

  // After a ring reset the first step is a new request, so the holding
  // register is never sampled while the core may still be loading it.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_q <= 1'b0;
      pending_q <= 1'b0;
      busy_q <= '0;
      seen_q <= '0;
    end else if (!pending_q) begin
      request_q <= !request_q;
      pending_q <= 1'b1;
    end else if (acknowledge_sync == request_q) begin
      busy_q <= snapshot_busy;
      seen_q <= snapshot_enable;
      pending_q <= 1'b0;
    end
  end

  assign snapshot_request = request_q;

endmodule
