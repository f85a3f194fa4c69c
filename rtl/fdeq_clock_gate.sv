module fdeq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_active,
  output logic gated_clk
);

  // the clock runs through reset, so synchronous resets behind the gate take effect
  logic force_on;

  assign force_on = test_enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(force_on),
    .GCLK(gated_clk)
  );

endmodule
