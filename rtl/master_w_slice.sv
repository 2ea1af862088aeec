// NoC W slice, a two-entry skid buffer that can clear its waiting strobes
//
// The beat in the output register is on the port and is held as it is. A
// beat waiting behind it has not been offered yet, so when the core is reset
// in the middle of a burst its strobes are cleared and it finishes the burst
// like the beats that follow. A waiting beat that moves up at the edge where
// the clear starts loads with its strobes cleared too. WLAST in bit 0 is reset
// and loads 0 with an empty beat, so it is never unknown on the port.
module master_w_slice (
  input  logic         clk,
  input  logic         rst,
  input  logic         strobe_clear,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [288:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [288:0] out_data
);

  logic         out_valid_q;
  logic [288:0] out_data_q;
  logic         skid_valid_q;
  logic [288:0] skid_data_q;
  logic [9:0]   out_valid_copy_q;
  logic [9:0]   skid_valid_copy_q;
  logic         in_take;
  logic         out_free;
  logic         out_valid_next;
  logic         skid_valid_next;

  // VALID and READY drop with the asynchronous assertion of rst
  assign in_ready = !skid_valid_q & !rst;
  assign out_valid = out_valid_q & !rst;
  assign out_data = out_data_q;

  assign in_take = in_valid & !skid_valid_q;
  assign out_free = !out_valid_q | out_ready;
  assign out_valid_next = out_free ? (skid_valid_q | in_take) : out_valid_q;
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid_q | in_take);

  // Valid flags, with one copy for each 32 data bits to keep the enables'
  // fan-out short
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      out_valid_copy_q <= '0;
      skid_valid_copy_q <= '0;
    end else begin
      out_valid_q <= out_valid_next;
      skid_valid_q <= skid_valid_next;
      out_valid_copy_q <= {10{out_valid_next}};
      skid_valid_copy_q <= {10{skid_valid_next}};
    end
  end

  // Output and skid registers, WLAST in bit 0 and strobes in bits 32:1. The
  // skid register loads while it is empty, and clears its strobes only while
  // it is full.
  for (genvar index = 0; index < 289; index++) begin : gen_bit
    localparam int COPY = index / 32;

    if (index == 0) begin : gen_last
      always_ff @(posedge clk) begin
        if (rst) begin
          out_data_q[index] <= 1'b0;
        end else if (!out_valid_copy_q[COPY] | out_ready) begin
          out_data_q[index] <= skid_valid_copy_q[COPY] ? skid_data_q[index] : in_valid & in_data[index];
        end
      end
    end else if (index <= 32) begin : gen_out_strobe
      always_ff @(posedge clk) begin
        if (!out_valid_copy_q[COPY] | out_ready) begin
          out_data_q[index] <= skid_valid_copy_q[COPY] ? skid_data_q[index] & !strobe_clear : in_data[index];
        end
      end
    end else begin : gen_word
      always_ff @(posedge clk) begin
        if (!out_valid_copy_q[COPY] | out_ready) begin
          out_data_q[index] <= skid_valid_copy_q[COPY] ? skid_data_q[index] : in_data[index];
        end
      end
    end

    if (index >= 1 && index <= 32) begin : gen_strobe
      always_ff @(posedge clk) begin
        if (!skid_valid_copy_q[COPY]) begin
          skid_data_q[index] <= in_data[index];
        end else if (strobe_clear) begin
          skid_data_q[index] <= 1'b0;
        end
      end
    end else begin : gen_data
      always_ff @(posedge clk) begin
        if (!skid_valid_copy_q[COPY]) begin
          skid_data_q[index] <= in_data[index];
        end
      end
    end
  end

endmodule
