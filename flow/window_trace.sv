`timescale 1ns/1ps

// The testbench runs unchanged inside this top, which stops the run at the window's end.
module window_trace;

  fdeq_slice_tb bench ();

  real from_ns;
  real to_ns;
  string vcd;
  bit map;

  // port activity inside the window
  int cycles;
  int spectrum_words;
  int error_words;
  int apb_transfers;
  bit counting;

  always @(posedge bench.clk) begin
    if (counting) begin
      cycles++;
      spectrum_words += bench.spec_in_valid === 1'b1;
      error_words += bench.err_in_valid === 1'b1;
    end
  end

  always @(posedge bench.pclk) begin
    if (counting)
      apb_transfers += bench.apb_psel === 1'b1 && bench.apb_penable === 1'b1 && bench.apb_pready === 1'b1;
  end

  // stream map
  logic [2:0] last_state = 3'bxxx;
  int edges;

  always @(posedge bench.clk) begin
    edges++;
    if (map && {bench.spec_in_valid, bench.err_in_valid, bench.apb_psel} !== last_state) begin
      last_state = {bench.spec_in_valid, bench.err_in_valid, bench.apb_psel};
      $display("MAP %0.3f ns edge %0d spec_in_valid %b err_in_valid %b apb_psel %b", $realtime, edges,
               bench.spec_in_valid, bench.err_in_valid, bench.apb_psel);
    end
    if (map && bench.spec_in_valid === 1'b1 && bench.spec_in_first === 1'b1)
      $display("MAP %0.3f ns edge %0d block start", $realtime, edges);
  end

  initial begin
    map = $test$plusargs("window_map");
    if (!map) begin
      if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns) ||
          !$value$plusargs("window_vcd=%s", vcd) || to_ns <= from_ns) begin
        $display("WINDOW FAIL: give +window_from_ns, +window_to_ns above it and +window_vcd, or +window_map");
        $finish;
      end
      #(from_ns);
      $dumpfile(vcd);
      $dumpvars(0, bench.dut);
      counting = 1;
      #(to_ns - from_ns);
      counting = 0;
      $dumpflush;
      $display("WINDOW %0.3f to %0.3f ns: %0d clk cycles, %0d spectrum words, %0d error words, %0d APB transfers",
               from_ns, to_ns, cycles, spectrum_words, error_words, apb_transfers);
      $finish;
    end
  end

endmodule
