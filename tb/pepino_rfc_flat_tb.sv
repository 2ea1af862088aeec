// Testbench of pepino_rfc with four flat lanes, outside the sign-off bench
module pepino_rfc_flat_tb;
  import pepino_rfc_tb_pkg::*;

  localparam int SCAN_CHAINS = 16;
  localparam bit CHECK_TARGETS = 1'b1;

`include "pepino_rfc_bench.svh"

  // The sign-off bench builds the design as it stands, one lane, so this
  // top sets the lanes here
  pepino_rfc #(
    .LANES          (4),
    .HARDENED_LANES (1'b0)
  ) dut (.*);

  initial begin
    progress_cycle = 0;
    #(1ps);
    $display("test %s, seed %0d, lanes %0d, clk %0.3f ns", test_name, seed, lanes, period_ns);
    load_vectors();
    power_on_reset();
    note_progress();
    case (test_name)
      "workload": test_workload();
      "single_blocks": test_single_blocks();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    end_of_run();
  end

endmodule
