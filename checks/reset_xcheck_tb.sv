`timescale 1ps / 1ps

module reset_xcheck_tb;

  localparam int CORE_PERIOD = 941;
  localparam int APB_PERIOD = 10000;
  localparam int CORE_RESET_EDGES = 4;
  localparam int APB_RESET_EDGES = 4;
  localparam int CORE_CYCLES_CHECKED = 64;
  localparam int APB_CYCLES_CHECKED = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic spec_out_valid;
  logic spec_out_first;
  logic [79:0] spec_out_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [9:0] scan_out;

  // the clocks are asynchronous, so the APB clock starts off the core clock's grid
  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #1234;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  // Data and address inputs stay unknown throughout. Only the strobes and scan pins are driven, since no
  // control output may depend on data that no strobe qualifies.
  fdeq_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .spec_in_valid(1'b0),
    .spec_in_first(1'bx),
    .spec_in_data(80'bx),
    .spec_out_valid(spec_out_valid),
    .spec_out_first(spec_out_first),
    .spec_out_data(spec_out_data),
    .err_in_valid(1'b0),
    .err_in_first(1'bx),
    .err_in_data(56'bx),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'bx),
    .apb_paddr(16'bx),
    .apb_pwdata(32'bx),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(10'b0),
    .scan_out(scan_out)
  );

  int failures = 0;
  bit core_released = 0;
  bit apb_released = 0;

  // The design's assertions wait for its synchronized reset, which is unknown until the reset arrives,
  // so they are switched on only once both resets have been applied.
  initial begin
    $assertoff(0, dut);
    wait (core_released && apb_released);
    $asserton(0, dut);
  end

  // core reset at its minimum length
  initial begin
    repeat (3) @(posedge clk);
    #100 rst_n = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge clk);
    #100 rst_n = 1'b1;
    core_released = 1;
  end

  // APB reset at its minimum length, asserted together with the core reset
  initial begin
    repeat (3) @(posedge clk);
    #100 presetn = 1'b0;
    repeat (APB_RESET_EDGES) @(posedge pclk);
    #100 presetn = 1'b1;
    apb_released = 1;
  end

  // core clock outputs, from the release of the core reset on
  initial begin
    wait (core_released);
    repeat (CORE_CYCLES_CHECKED) begin
      @(negedge clk);
      // after scan insertion scan_out shows the last flop of its chain and is read only in shift mode
      if ($isunknown({spec_out_valid, spec_out_first})) begin
        $display("%t: unknown core output: spec_out_valid %b spec_out_first %b", $time,
                 spec_out_valid, spec_out_first);
        failures++;
      end
      if (spec_out_data !== '0) begin
        $display("%t: spec_out_data is %h, not 0", $time, spec_out_data);
        failures++;
      end
    end
  end

  // APB clock outputs, from the release of the APB reset on
  initial begin
    wait (apb_released);
    repeat (APB_CYCLES_CHECKED) begin
      @(negedge pclk);
      if ($isunknown({apb_pready, apb_pslverr})) begin
        $display("%t: unknown APB output: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
        failures++;
      end
      if (apb_prdata !== '0) begin
        $display("%t: apb_prdata is %h, not 0", $time, apb_prdata);
        failures++;
      end
    end
  end

  // verdict
  initial begin
    wait (core_released && apb_released);
    repeat (APB_CYCLES_CHECKED + 1) @(posedge pclk);
    $display("outputs checked for %0d core and %0d APB cycles after reset, %0d failures", CORE_CYCLES_CHECKED,
             APB_CYCLES_CHECKED, failures);
    if (failures == 0)
      $display("RESET PASS");
    else
      $error("RESET FAIL");
    $finish;
  end

endmodule
