module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // transparent while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx1_ASAP7_75t_SL (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // transparent while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx8DC_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // transparent while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx8DC_ASAP7_75t_SL (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // transparent while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
