`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LONGEST = 2048;
  localparam int COMPARED = 128;
  localparam int CYCLES = LONGEST + COMPARED;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] shifted_in [CYCLES];
  logic [CHAINS-1:0] shifted_out [CYCLES];

  // shift clock, 10 ns
  always #5 clk = ~clk;

`ifdef SCAN_TOP_LEVEL
  `SCAN_DUT dut (
    .clk(clk),
    .pclk(clk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  `SCAN_DUT dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int scan_flops;
  int total_length;
  int failures;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("SCAN FAIL no +scan_flops given");
      $finish;
    end

    // shift a random stream through every chain
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      shifted_out[cycle] = scan_out;
      shifted_in[cycle] = CHAINS'($urandom);
      scan_in = shifted_in[cycle];
    end

    // each chain must return the stream after exactly its length, once inverted per flop
    failures = 0;
    total_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = 0;
      for (int delay = 1; delay <= LONGEST && length == 0; delay++) begin
        logic polarity;
        logic match;
        polarity = 1'(delay);
        match = 1'b1;
        for (int cycle = 0; cycle + delay < CYCLES; cycle++) begin
          if (shifted_out[cycle + delay][chain] !== (shifted_in[cycle][chain] ^ polarity))
            match = 1'b0;
        end
        if (match)
          length = delay;
      end
      if (length == 0) begin
        $display("chain %0d: the stream does not come out within %0d cycles", chain, LONGEST);
        failures++;
      end else begin
        $display("chain %0d: %0d flops", chain, length);
        total_length += length;
      end
    end

    // every scan flop on a chain
    $display("scan flops in the netlist %0d, on the chains %0d", scan_flops, total_length);
    if (total_length != scan_flops)
      failures++;

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
