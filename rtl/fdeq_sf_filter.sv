module fdeq_sf_filter #(
  parameter int LANES = 2
) (
  input  logic clk,

  // edge 2 sample, edge 3 selects
  input  logic [20*LANES-1:0] sample,
  input  logic read_bank,
  input  logic head_hit,
  input  logic [63:0] head_data,
  input  logic [1:0][63:0] bank_data,

  output logic [32*LANES-1:0] tap_word,
  output logic [46*LANES-1:0] prod_data
);

  logic [20*LANES-1:0] sample_read_q;
  logic [20*LANES-1:0] sample_tap_q;

  // the filter tap is tap[15:4] + increment, rounded half up and saturated to +-2047. Both
  // saturating cases turn the rounding bit over, so no adder sits ahead of the multiplier
  function automatic logic round_increment(input logic [15:3] tap);
    logic saturate;
    saturate = (tap == 13'h0fff) | (tap == 13'h1000);
    return tap[3] ^ saturate;
  endfunction

  // sample delay to the tap register
  always_ff @(posedge clk) begin
    sample_read_q <= sample;
    sample_tap_q <= sample_read_q;
  end

  // tap register, straight from the bank outputs
  always_ff @(posedge clk) begin
    if (head_hit)
      tap_word <= head_data[32*LANES-1:0];
    else
      tap_word <= bank_data[read_bank][32*LANES-1:0];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [9:0] sample_re;
    logic signed [9:0] sample_im;
    logic signed [11:0] coef_re;
    logic signed [11:0] coef_im;
    logic increment_re;
    logic increment_im;
    logic signed [20:0] product_rr_q;
    logic signed [20:0] product_ii_q;
    logic signed [20:0] product_ri_q;
    logic signed [20:0] product_ir_q;
    logic signed [21:0] sum_re_q;
    logic signed [21:0] sum_im_q;
    logic signed [21:0] out_re_q;
    logic signed [21:0] out_im_q;

    assign sample_re = sample_tap_q[20*lane +: 10];
    assign sample_im = sample_tap_q[20*lane+10 +: 10];
    assign coef_re = tap_word[32*lane+4 +: 12];
    assign coef_im = tap_word[32*lane+20 +: 12];
    assign increment_re = round_increment(tap_word[32*lane+3 +: 13]);
    assign increment_im = round_increment(tap_word[32*lane+19 +: 13]);

    // partial products, edge 5
    always_ff @(posedge clk) begin
      product_rr_q <= sample_re * coef_re + (increment_re ? 21'(sample_re) : 21'sd0);
      product_ii_q <= sample_im * coef_im + (increment_im ? 21'(sample_im) : 21'sd0);
      product_ri_q <= sample_re * coef_im + (increment_im ? 21'(sample_re) : 21'sd0);
      product_ir_q <= sample_im * coef_re + (increment_re ? 21'(sample_im) : 21'sd0);
    end

    // complex sum, edge 6
    always_ff @(posedge clk) begin
      sum_re_q <= product_rr_q - product_ii_q;
      sum_im_q <= product_ri_q + product_ir_q;
    end

    // output register, edge 7
    always_ff @(posedge clk) begin
      out_re_q <= sum_re_q;
      out_im_q <= sum_im_q;
    end

    // 22 bits hold every product of a saturated tap, so the top bit only repeats the sign
    assign prod_data[46*lane +: 23] = {out_re_q[21], out_re_q};
    assign prod_data[46*lane+23 +: 23] = {out_im_q[21], out_im_q};
  end

endmodule
