module fdeq_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic core_ready,

  input  logic spec_in_valid,
  input  logic spec_in_first,
  input  logic [79:0] spec_in_data,

  output logic west_valid,
  output logic west_first,
  output logic [39:0] word_data_x,
  output logic [39:0] word_data_y,
  output logic [63:0] hist_data
);

  logic west_valid_q;
  logic west_first_q;
  logic [79:0] west_data_q;
  logic [79:0] hub_data_q;

  // round half up by 2 bits, saturate to 8 bits
  function automatic logic [7:0] round_history(input logic [9:0] part);
    logic signed [8:0] rounded;
    rounded = 9'(($signed({part[9], part}) + 11'sd2) >>> 2);
    if (rounded > 9'sd127)
      return 8'h7f;
    else
      return rounded[7:0];
  endfunction

  // west edge register, edge 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid_q <= 1'b0;
      west_first_q <= 1'b0;
    end else begin
      west_valid_q <= spec_in_valid & core_ready;
      west_first_q <= spec_in_first;
    end
  end

  always_ff @(posedge clk) begin
    west_data_q <= spec_in_data;
  end

  assign west_valid = west_valid_q;
  assign west_first = west_first_q;

  // hub register, edge 1
  always_ff @(posedge clk) begin
    hub_data_q <= west_data_q;
  end

  assign word_data_x = hub_data_q[39:0];
  assign word_data_y = hub_data_q[79:40];

  // history samples, registered in the history unit
  for (genvar part = 0; part < 8; part++) begin : g_history_part
    assign hist_data[8*part +: 8] = round_history(west_data_q[10*part +: 10]);
  end

endmodule
