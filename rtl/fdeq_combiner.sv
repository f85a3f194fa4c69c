module fdeq_combiner (
  input  logic clk,
  input  logic rst_n,

  // framing of the word at the hub register, edge 1
  input  logic frame_valid,
  input  logic frame_first,

  // partition output registers, edge 7
  input  logic [91:0] prod_xx,
  input  logic [91:0] prod_xy,
  input  logic [91:0] prod_yx,
  input  logic [91:0] prod_yy,

  output logic spec_out_valid,
  output logic spec_out_first,
  output logic [79:0] spec_out_data,

  // a word of the group that the east register takes at this edge is clamped, in either output and in each
  output logic out_clamp,
  output logic out_clamp_x,
  output logic out_clamp_y
);

  logic [8:2] hub_frame_valid_q;
  logic [8:2] hub_frame_first_q;
  logic [7:0][14:0] hub_sum_q;
  logic east_valid_q;
  logic east_first_q;
  logic [79:0] east_data_q;

  logic [7:0][23:0] sum;
  logic [79:0] rounded;
  logic east_valid;
  logic [7:0] clamped;

  // the half LSB is added with the sum, so the east stage only saturates
  localparam logic [23:0] ROUND_HALF = 24'd256;

  // the rounded value lies outside -512 to 511
  function automatic logic outside_output(input logic [14:0] value);
    return value[13:9] != {5{value[14]}};
  endfunction

  function automatic logic [9:0] saturate_output(input logic [14:0] value);
    if (!value[14] && value[13:9] != 5'b00000)
      return 10'h1ff;
    else if (value[14] && value[13:9] != 5'b11111)
      return 10'h200;
    else
      return value[9:0];
  endfunction

  // framing delay to the hub sum, edges 2 to 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_frame_valid_q <= '0;
      hub_frame_first_q <= '0;
    end else begin
      hub_frame_valid_q <= {hub_frame_valid_q[7:2], frame_valid};
      hub_frame_first_q <= {hub_frame_first_q[7:2], frame_valid & frame_first};
    end
  end

  // part p of a product (2 lane + 1 for imaginary) at [23p+22:23p]
  for (genvar part = 0; part < 4; part++) begin : g_part
    assign sum[part] = 24'($signed(prod_xx[23*part +: 23])) + 24'($signed(prod_xy[23*part +: 23])) + ROUND_HALF;
    assign sum[part+4] = 24'($signed(prod_yx[23*part +: 23])) + 24'($signed(prod_yy[23*part +: 23])) + ROUND_HALF;
  end

  // hub sum register, edge 8, rounded by 9 bits
  always_ff @(posedge clk) begin
    for (int part = 0; part < 8; part++)
      hub_sum_q[part] <= sum[part][23:9];
  end

  // east edge register, edge 9, saturated to 10 bits
  for (genvar part = 0; part < 8; part++) begin : g_round
    assign rounded[10*part +: 10] = saturate_output(hub_sum_q[part]);
    assign clamped[part] = outside_output(hub_sum_q[part]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid_q <= 1'b0;
      east_first_q <= 1'b0;
    end else begin
      east_valid_q <= hub_frame_valid_q[8];
      east_first_q <= hub_frame_first_q[8];
    end
  end

  // data is zero whenever valid is low, also in the first edge of a reset
  assign east_valid = rst_n & hub_frame_valid_q[8];

  always_ff @(posedge clk) begin
    east_data_q <= east_valid ? rounded : '0;
  end

  assign spec_out_valid = east_valid_q;
  assign spec_out_first = east_first_q;
  assign spec_out_data = east_data_q;

  // the eight clamp conditions, ORed beside the east registers, for STATUS.OUT_SAT
  assign out_clamp = east_valid & (|clamped);

  // parts 0 to 3 make out_x and parts 4 to 7 out_y
  assign out_clamp_x = east_valid & (|clamped[3:0]);
  assign out_clamp_y = east_valid & (|clamped[7:4]);

endmodule
