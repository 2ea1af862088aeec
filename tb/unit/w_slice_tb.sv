// NoC W slice: strobes of the waiting beat cleared at the edge the clear starts
`timescale 1ps/1ps

module w_slice_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         strobe_clear = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [288:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [288:0] out_data;
  int           errors = 0;

  always #357 clk = !clk;

  master_w_slice dut (
    .clk          (clk),
    .rst          (rst),
    .strobe_clear (strobe_clear),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data)
  );

  function automatic logic [288:0] beat(logic [255:0] data, logic [31:0] strobes, logic last);
    return {data, strobes, last};
  endfunction

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  // Beats on the port, in order
  logic [288:0] taken [$];

  always @(posedge clk) begin
    if (out_valid && out_ready) taken.push_back(out_data);
  end

  // One beat offered until taken, driven after the edge
  task automatic offer(logic [288:0] value);
    in_valid = 1'b1;
    in_data = value;
    do @(posedge clk); while (!in_ready);
    #1;
    in_valid = 1'b0;
    in_data = 'x;
  endtask

  // Header beat on the port and the next burst's first beat waiting behind
  // it, then the clear, with WREADY rising together with it or an edge later
  task automatic clear_at_handover(bit ready_early);
    taken.delete();
    rst = 1'b0;
    out_ready = 1'b0;
    offer(beat(256'h1234 << 128, 32'h0000_0300, 1'b1));
    offer(beat({8{32'hA5A5_0001}}, 32'hFFFF_FFFF, 1'b0));
    @(posedge clk);
    check(out_valid && out_data[32:1] == 32'h0000_0300, "header beat not on the port");
    check(!in_ready, "second beat not waiting in the skid register");
    #100;
    strobe_clear = 1'b1;
    if (!ready_early) begin
      @(posedge clk);
      #100;
    end
    out_ready = 1'b1;

    // The rest of the burst, with the zero strobes that the arbiter sends
    offer(beat('0, '0, 1'b1));
    repeat (3) @(posedge clk);
    #1;
    check(taken.size() == 3, $sformatf("%0d beats taken, want 3", taken.size()));
    if (taken.size() == 3) begin
      check(taken[0][32:1] == 32'h0000_0300 && taken[0][0], "header beat changed");
      check(taken[1][32:1] == 32'd0, $sformatf("waiting beat left with WSTRB %h after the clear", taken[1][32:1]));
      check(!taken[1][0], "waiting beat's WLAST changed");
      check(taken[2][32:1] == 32'd0 && taken[2][0], "closing beat wrong");
    end
    strobe_clear = 1'b0;
    out_ready = 1'b0;
    rst = 1'b1;
    @(posedge clk);
    #1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;

    // The clear and WREADY rise together before the handover edge
    clear_at_handover(1'b1);

    // The clear rises a cycle ahead of WREADY
    clear_at_handover(1'b0);

    if (errors == 0) $display("PASS w_slice_tb");
    else $display("FAIL w_slice_tb: %0d errors", errors);
    $finish;
  end

endmodule
