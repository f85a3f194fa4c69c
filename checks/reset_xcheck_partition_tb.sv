`timescale 1ps / 1ps

module reset_xcheck_partition_tb;

  localparam int PERIOD = 941;
  localparam int RESET_EDGES = 2;
  localparam int CYCLES_CHECKED = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic [1:0] scan_out;
  logic [91:0] prod_data;
  logic tap_done;
  logic [31:0] tap_rdata;

  always #(PERIOD / 2) clk = ~clk;

  // the shortest reset that the top's synchronizer gives, with every data input unknown
  fdeq_subfilter dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(2'b0),
    .scan_out(scan_out),
    .word_valid(1'b0),
    .word_addr(8'bx),
    .word_mode(2'bx),
    .word_bank(1'bx),
    .word_step(4'bx),
    .word_data(40'bx),
    .grad_qual(1'b0),
    .grad_err(28'bx),
    .grad_hist(32'bx),
    .prod_data(prod_data),
    .tap_req(1'b0),
    .tap_write(1'bx),
    .tap_bank(1'bx),
    .tap_bin(9'bx),
    .tap_wdata(32'bx),
    .tap_done(tap_done),
    .tap_rdata(tap_rdata)
  );

  int failures = 0;

  initial begin
    repeat (3) @(posedge clk);
    #100 rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    #100 rst_n = 1'b1;

    repeat (CYCLES_CHECKED) begin
      @(negedge clk);
      // scan_out shows the last flop of its chain, a datapath flop without reset, and is read only in shift mode
      if ($isunknown(tap_done)) begin
        $display("%t: unknown output: tap_done %b", $time, tap_done);
        failures++;
      end
    end

    $display("outputs checked for %0d cycles after reset, %0d failures", CYCLES_CHECKED, failures);
    if (failures == 0)
      $display("RESET PASS");
    else
      $error("RESET FAIL");
    $finish;
  end

endmodule
