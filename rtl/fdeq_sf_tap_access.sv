module fdeq_sf_tap_access (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic tap_req,
  input  logic tap_write,
  input  logic tap_bank,
  input  logic [8:0] tap_bin,
  input  logic [31:0] tap_wdata,
  output logic tap_done,
  output logic [31:0] tap_rdata,

  // port of the idle bank
  output logic access_read,
  output logic access_write,
  output logic access_bank,
  output logic [7:0] access_addr,
  output logic [63:0] access_data,
  input  logic [1:0][63:0] bank_data
);

  // The assertions start after the first reset, so a random start does not trip them. The flag has a
  // starting value and serves the assertions alone.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  logic request_q;
  logic read_q;
  logic capture_q;
  logic write_back_q;
  logic operand_clk;
  logic result_clk;

  logic write_q;
  logic bank_q;
  logic [8:0] bin_q;
  logic [31:0] wdata_q;
  logic [63:0] old_word;

  // sequence: operands, bank read, capture, write back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      read_q <= 1'b0;
      capture_q <= 1'b0;
      write_back_q <= 1'b0;
      tap_done <= 1'b0;
    end else begin
      request_q <= tap_req;
      read_q <= request_q;
      capture_q <= read_q;
      write_back_q <= capture_q & write_q;
      tap_done <= (capture_q & ~write_q) | write_back_q;
    end
  end

  // the top holds the operands until tap_done, so they are taken one cycle after the request
  fdeq_clock_gate u_operand_gate (
    .clk(clk),
    .enable(request_q),
    .test_enable(scan_en),
    .reset_active(~rst_n),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    write_q <= tap_write;
    bank_q <= tap_bank;
    bin_q <= tap_bin;
    wdata_q <= tap_wdata;
  end

  // old tap out, merged word for the write back
  fdeq_clock_gate u_result_gate (
    .clk(clk),
    .enable(capture_q),
    .test_enable(scan_en),
    .reset_active(~rst_n),
    .gated_clk(result_clk)
  );

  assign old_word = bank_data[bank_q];

  always_ff @(posedge result_clk) begin
    if (bin_q[0]) begin
      tap_rdata <= old_word[63:32];
      access_data <= {wdata_q, old_word[31:0]};
    end else begin
      tap_rdata <= old_word[31:0];
      access_data <= {old_word[63:32], wdata_q};
    end
  end

  assign access_read = read_q;
  assign access_write = write_back_q;
  assign access_bank = bank_q;
  assign access_addr = bin_q[8:1];

  tap_request_when_idle: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    tap_req |-> !(request_q || read_q || capture_q || write_back_q));

endmodule
