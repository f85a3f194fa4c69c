module fdeq_history (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // write data, edge 0 samples rounded in the ingress
  input  logic write_data_enable,
  input  logic [63:0] write_data,

  // bank selects and word address, edge 1 registers
  input  logic [3:0] write_select,
  input  logic [3:0] read_select,
  input  logic [7:0] address,

  // history word of block j-3, edge 3
  output logic [63:0] read_data
);

  // The assertions start after the first reset, so a random start does not trip them. The flag has a
  // starting value and serves the assertions alone.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  logic wdata_clk;
  logic [63:0] hub_wdata_q;
  logic [3:0] hub_read_select_q;
  logic [63:0] hub_rdata_q;
  logic [3:0][63:0] bank_data;
  logic [63:0] selected_data;

  // write data register, edge 1
  fdeq_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(write_data_enable),
    .test_enable(scan_en),
    .reset_active(~rst_n),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    hub_wdata_q <= write_data;
  end

  // banks sample at edge 2
  fdeq_sram_256x64 u_hist0 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(write_select[0] | read_select[0]),
    .write_enable(write_select[0]),
    .address(address),
    .write_data(hub_wdata_q),
    .read_data(bank_data[0])
  );

  fdeq_sram_256x64 u_hist1 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(write_select[1] | read_select[1]),
    .write_enable(write_select[1]),
    .address(address),
    .write_data(hub_wdata_q),
    .read_data(bank_data[1])
  );

  fdeq_sram_256x64 u_hist2 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(write_select[2] | read_select[2]),
    .write_enable(write_select[2]),
    .address(address),
    .write_data(hub_wdata_q),
    .read_data(bank_data[2])
  );

  fdeq_sram_256x64 u_hist3 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(write_select[3] | read_select[3]),
    .write_enable(write_select[3]),
    .address(address),
    .write_data(hub_wdata_q),
    .read_data(bank_data[3])
  );

  // the ring reads bank (j+1) mod 4 while it writes bank j mod 4
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    history_bank_single_access: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      !(write_select[bank] && read_select[bank]));
  end

  // output register at the hub, edge 3
  always_ff @(posedge clk) begin
    hub_read_select_q <= read_select;
  end

  always_comb begin
    selected_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (hub_read_select_q[bank])
        selected_data = bank_data[bank];
    end
  end

  always_ff @(posedge clk) begin
    hub_rdata_q <= selected_data;
  end

  assign read_data = hub_rdata_q;

endmodule
