module fdeq_sf_update
  import fdeq_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // word tags at edge 3
  input  logic read_update,
  input  logic [1:0] read_mode,
  input  logic [7:0] read_addr,
  input  logic read_bank,
  input  logic [3:0] read_step,

  input  logic grad_qual,
  input  logic [14*LANES-1:0] grad_err,
  input  logic [16*LANES-1:0] grad_hist,

  // the tap that the filter read, edge 4
  input  logic [32*LANES-1:0] tap_word,

  // write of the idle bank, edge 6 registers
  output logic [1:0] write_enable,
  output logic [7:0] write_addr,
  output logic [32*LANES-1:0] write_data
);

  logic error_clk;
  logic gradient_clk;
  logic new_tap_clk;

  logic error_update_q;
  logic [1:0] error_mode_q;
  logic [7:0] error_addr_q;
  logic error_bank_q;
  logic [3:0] error_step_q;
  logic error_qual_q;
  logic [14*LANES-1:0] error_q;
  logic [16*LANES-1:0] history_q;

  logic gradient_update_q;
  logic [7:0] gradient_addr_q;
  logic gradient_bank_q;
  logic [3:0] gradient_step_q;
  logic zero_delta_q;
  logic [32*LANES-1:0] gradient_tap_q;

  // round to nearest with ties away from zero, a negative gradient takes one less of bias
  function automatic logic signed [15:0] scale_gradient(input logic signed [15:0] gradient,
                                                        input logic [3:0] step);
    logic signed [16:0] bias;
    logic signed [16:0] biased;
    if (step == 4'd0)
      bias = 17'sd0;
    else
      bias = (17'sd1 <<< (step - 4'd1)) - 17'(gradient[15]);
    biased = gradient + bias;
    return 16'(biased >>> step);
  endfunction

  function automatic logic [15:0] add_saturate(input logic signed [15:0] tap,
                                              input logic signed [15:0] delta);
    logic signed [16:0] sum;
    sum = tap + delta;
    if (sum > 17'sd32767)
      return 16'h7fff;
    else if (sum < -17'sd32768)
      return 16'h8000;
    else
      return sum[15:0];
  endfunction

  // clock gates, open for words of UPDATE and COPY blocks
  fdeq_clock_gate u_error_gate (
    .clk(clk),
    .enable(read_update),
    .test_enable(scan_en),
    .reset_active(~rst_n),
    .gated_clk(error_clk)
  );

  fdeq_clock_gate u_gradient_gate (
    .clk(clk),
    .enable(error_update_q),
    .test_enable(scan_en),
    .reset_active(~rst_n),
    .gated_clk(gradient_clk)
  );

  fdeq_clock_gate u_new_tap_gate (
    .clk(clk),
    .enable(gradient_update_q),
    .test_enable(scan_en),
    .reset_active(~rst_n),
    .gated_clk(new_tap_clk)
  );

  // error and history registers, edge 4
  always_ff @(posedge clk) begin
    if (!rst_n)
      error_update_q <= 1'b0;
    else
      error_update_q <= read_update;
  end

  always_ff @(posedge error_clk) begin
    error_mode_q <= read_mode;
    error_addr_q <= read_addr;
    error_bank_q <= read_bank;
    error_step_q <= read_step;
    error_qual_q <= grad_qual;
    error_q <= grad_err;
    history_q <= grad_hist;
  end

  // gradient register, edge 5
  always_ff @(posedge clk) begin
    if (!rst_n)
      gradient_update_q <= 1'b0;
    else
      gradient_update_q <= error_update_q;
  end

  always_ff @(posedge gradient_clk) begin
    gradient_addr_q <= error_addr_q;
    gradient_bank_q <= error_bank_q;
    gradient_step_q <= error_step_q;
    zero_delta_q <= !(error_qual_q && error_mode_q == MODE_UPDATE) || error_step_q == STEP_STOP;
    gradient_tap_q <= tap_word;
  end

  // new tap register, edge 6, for the bank that the word did not read
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_enable <= 2'b00;
    else
      write_enable <= {gradient_update_q & ~gradient_bank_q, gradient_update_q & gradient_bank_q};
  end

  always_ff @(posedge new_tap_clk) begin
    write_addr <= gradient_addr_q;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [6:0] error_re;
    logic signed [6:0] error_im;
    logic signed [7:0] history_re;
    logic signed [7:0] history_im;
    logic signed [14:0] product_rr;
    logic signed [14:0] product_ii;
    logic signed [14:0] product_ir;
    logic signed [14:0] product_ri;
    logic signed [15:0] gradient_re_q;
    logic signed [15:0] gradient_im_q;
    logic signed [15:0] delta_re;
    logic signed [15:0] delta_im;

    // e * conj(q)
    assign error_re = error_q[14*lane +: 7];
    assign error_im = error_q[14*lane+7 +: 7];
    assign history_re = history_q[16*lane +: 8];
    assign history_im = history_q[16*lane+8 +: 8];
    assign product_rr = error_re * history_re;
    assign product_ii = error_im * history_im;
    assign product_ir = error_im * history_re;
    assign product_ri = error_re * history_im;

    always_ff @(posedge gradient_clk) begin
      gradient_re_q <= product_rr + product_ii;
      gradient_im_q <= product_ir - product_ri;
    end

    assign delta_re = zero_delta_q ? 16'sd0 : scale_gradient(gradient_re_q, gradient_step_q);
    assign delta_im = zero_delta_q ? 16'sd0 : scale_gradient(gradient_im_q, gradient_step_q);

    always_ff @(posedge new_tap_clk) begin
      write_data[32*lane +: 16] <= add_saturate(gradient_tap_q[32*lane +: 16], delta_re);
      write_data[32*lane+16 +: 16] <= add_saturate(gradient_tap_q[32*lane+16 +: 16], delta_im);
    end
  end

endmodule
