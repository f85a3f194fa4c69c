module fdeq_sram_256x64 (
  input  logic clk,
  input  logic test_enable,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // memory clock gate
  // The memory's view charges every edge of its clock pin, enabled or not, so the memory is clocked only in
  // the cycles that access it. The enable is the memory's own chip enable, which comes from registers. Scan
  // shift runs the clock (test enable). The gate has no reset force-on: the memory holds nothing that a reset
  // must reach, and a write in the cycle that reset takes hold reaches the bank through its own enable. The
  // x8 gate drives the memory's clock pin and its wire with no buffer (an x1 gate gives about 250 to 360 ps
  // edges at SS into the bare pin).
  logic memory_clk;

  ICGx8DC_ASAP7_75t_R u_ram_gate (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(memory_clk)
  );

  fakeram_256x64 u_ram (
    .clk(memory_clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // In functional mode the memory sees a clock edge in exactly the cycles that access it: an edge with the
  // enable low means a gate held open, and no edge with the enable high a lost access. Each cycle's edge is
  // noted at the memory's clock and judged at the falling edge of clk, against the enable and test enable
  // that the rising edge sampled. The check starts after the first falling edge, once the gate's latch has
  // been open, and skips a cycle whose enable is unknown in a four-state run.
  bit checks_armed = 1'b0;
  bit memory_edge = 1'b0;
  logic access_q;
  logic functional_q;

  always @(posedge memory_clk) begin
    memory_edge <= 1'b1;
  end

  always @(posedge clk) begin
    access_q <= enable;
    functional_q <= ~test_enable;
  end

  always @(negedge clk) begin
    memory_edge <= 1'b0;
    checks_armed <= 1'b1;
  end

  memory_clock_by_access: assert property (@(negedge clk)
    disable iff (!checks_armed || functional_q !== 1'b1 || (access_q !== 1'b0 && access_q !== 1'b1))
    memory_edge == access_q);

endmodule
