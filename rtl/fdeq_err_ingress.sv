module fdeq_err_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic core_ready,

  input  logic err_in_valid,
  input  logic err_in_first,
  input  logic [55:0] err_in_data,

  // spectrum word of this slot, edge 1 registers of the control
  input  logic slot_valid,
  input  logic slot_first,
  input  logic slot_history_valid,

  output logic frame_error,
  output logic grad_qual,
  output logic [27:0] grad_err_x,
  output logic [27:0] grad_err_y
);

  logic north_valid_q;
  logic north_first_q;
  logic [55:0] north_data_q;

  logic hub_slot_valid_q;
  logic hub_slot_first_q;
  logic hub_slot_history_valid_q;

  logic hub_aligned_q;
  logic hub_qual_q;
  logic [27:0] hub_err_x_q;
  logic [27:0] hub_err_y_q;

  logic slot_start;
  logic stray_first;
  logic aligned;

  // north edge register, edge 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid_q <= 1'b0;
      north_first_q <= 1'b0;
    end else begin
      north_valid_q <= err_in_valid & core_ready;
      north_first_q <= err_in_first;
    end
  end

  always_ff @(posedge clk) begin
    north_data_q <= err_in_data;
  end

  // slot of the spectrum word sampled two edges before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_slot_valid_q <= 1'b0;
      hub_slot_first_q <= 1'b0;
      hub_slot_history_valid_q <= 1'b0;
    end else begin
      hub_slot_valid_q <= slot_valid;
      hub_slot_first_q <= slot_valid & slot_first;
      hub_slot_history_valid_q <= slot_history_valid;
    end
  end

  // frame check
  assign slot_start = hub_slot_first_q;
  assign stray_first = north_valid_q & north_first_q & ~slot_start;

  always_comb begin
    if (slot_start)
      aligned = north_valid_q & north_first_q;
    else if (stray_first)
      aligned = 1'b0;
    else
      aligned = hub_aligned_q;
  end

  assign frame_error = (slot_start & north_valid_q & ~north_first_q) | stray_first;

  // hub register, edge 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_aligned_q <= 1'b0;
      hub_qual_q <= 1'b0;
    end else begin
      hub_aligned_q <= aligned;
      hub_qual_q <= hub_slot_valid_q & north_valid_q & aligned & hub_slot_history_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    hub_err_x_q <= north_data_q[27:0];
    hub_err_y_q <= north_data_q[55:28];
  end

  assign grad_qual = hub_qual_q;
  assign grad_err_x = hub_err_x_q;
  assign grad_err_y = hub_err_y_q;

endmodule
