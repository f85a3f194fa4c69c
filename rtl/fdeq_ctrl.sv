module fdeq_ctrl
  import fdeq_pkg::*;
  import fdeq_reg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // west edge register, edge 0
  input  logic west_valid,
  input  logic west_first,

  // low on the first edge out of reset, which still ignores words
  output logic core_ready,

  // per-word bundle to the partitions, edge 1
  output logic word_valid,
  output logic word_first,
  output logic [7:0] word_addr,
  output logic [1:0] word_mode,
  output logic word_bank,
  output logic [15:0] word_step,
  output logic word_history_valid,

  // history ring, edge 1
  output logic [3:0] hist_write,
  output logic [3:0] hist_read,

  input  logic frame_error,

  // the combiner clamped a word of the group that its east register takes
  input  logic out_clamp,
  input  logic out_clamp_x,
  input  logic out_clamp_y,

  // CTRL.FREEZE from the APB clock
  input  logic freeze,

  // register access from the APB clock
  input  logic request,
  input  logic request_write,
  input  logic [1:0] request_target,
  input  logic [1:0] request_subfilter,
  input  logic [8:0] request_bin,
  input  logic [31:0] request_wdata,
  output logic ack,
  output logic [31:0] ack_rdata,
  output logic ack_error,

  // tap access router
  output logic [3:0] tap_req,
  output logic tap_write,
  output logic tap_bank,
  output logic [8:0] tap_bin,
  output logic [31:0] tap_wdata,
  input  logic [3:0] tap_done,
  input  logic [3:0][31:0] tap_rdata
);

  // a block is in progress until 7 edges after its last word leaves the west register, 8 after the pins sample it
  localparam logic [2:0] DRAIN_COMPLETE = 3'd7;
  localparam logic [2:0] DRAIN_INTERRUPT = 3'd6;

  logic freeze_seen;

  logic [1:0] hub_ready_q;
  logic hub_word_valid_q;
  logic hub_word_first_q;
  logic [7:0] hub_word_addr_q;
  logic [3:0] hub_hist_write_q;
  logic [3:0] hub_hist_read_q;

  logic hub_in_block_q;
  logic [1:0] hub_block_mode_q;
  logic hub_block_bank_q;
  logic [15:0] hub_block_step_q;
  logic [1:0] hub_block_ring_q;
  logic hub_block_history_valid_q;
  logic [2:0] hub_drain_q;
  logic [2:0] hub_write_drain_q;

  logic hub_active_bank_q;
  logic hub_frozen_q;
  logic hub_loaded_q;
  logic hub_commit_pending_q;
  logic [3:0] hub_history_valid_q;
  logic hub_core_reset_q;
  logic hub_spec_frame_q;
  logic hub_err_frame_q;
  logic hub_out_sat_q;
  logic hub_out_sat_x_q;
  logic hub_out_sat_y_q;

  logic block_start;
  logic block_next;
  logic block_last;
  logic block_stray;
  logic block_interrupt;
  logic word_accept;
  logic block_writes;
  logic busy;
  logic write_busy;

  logic commit_apply;
  logic loaded_now;
  logic active_now;
  logic [3:0] history_valid_now;
  logic [1:0] start_mode;
  logic update_start;
  logic [1:0] ring_now;
  logic [1:0] ring_read;
  logic history_valid_read;

  logic [31:0] status;
  logic commit_request;
  logic [5:0] status_clear;
  logic [15:0] step;

  fdeq_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_freeze_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(freeze),
    .sync_out(freeze_seen)
  );

  // words at the west register
  assign block_start = west_valid & west_first;
  assign block_next = west_valid & ~west_first & hub_in_block_q;
  assign block_last = block_next & (hub_word_addr_q == 8'd254);
  assign block_stray = west_valid & ~west_first & ~hub_in_block_q;
  assign block_interrupt = hub_in_block_q & (~west_valid | west_first);
  assign word_accept = block_start | block_next;

  assign block_writes = hub_block_mode_q != MODE_HOLD;
  assign busy = hub_in_block_q | (hub_drain_q != 3'd0);
  assign write_busy = (hub_in_block_q & block_writes) | (hub_write_drain_q != 3'd0);

  // COMMIT swap at a block start or at an edge with no block in progress
  assign commit_apply = hub_commit_pending_q & (block_start | ~busy);
  assign loaded_now = hub_loaded_q | commit_apply;
  assign active_now = hub_active_bank_q ^ commit_apply;
  assign history_valid_now = commit_apply ? 4'd0 : hub_history_valid_q;

  // block mode, first row that applies
  always_comb begin
    if (!freeze_seen & loaded_now)
      start_mode = MODE_UPDATE;
    else if (freeze_seen & ~hub_frozen_q)
      start_mode = MODE_COPY;
    else
      start_mode = MODE_HOLD;
  end

  assign update_start = block_start & (start_mode == MODE_UPDATE);

  // history ring: block j writes bank j mod 4 and reads bank (j+1) mod 4
  assign ring_now = block_start ? hub_block_ring_q + 2'd1 : hub_block_ring_q;
  assign ring_read = ring_now + 2'd1;
  assign history_valid_read = block_start ? history_valid_now[ring_read] : hub_block_history_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_ready_q <= '0;
      hub_word_valid_q <= 1'b0;
      hub_word_first_q <= 1'b0;
      hub_hist_write_q <= '0;
      hub_hist_read_q <= '0;
    end else begin
      hub_ready_q <= {hub_ready_q[0], 1'b1};
      hub_word_valid_q <= word_accept;
      hub_word_first_q <= block_start;
      hub_hist_write_q <= word_accept ? 4'd1 << ring_now : 4'd0;
      hub_hist_read_q <= word_accept & history_valid_read ? 4'd1 << ring_read : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start)
      hub_word_addr_q <= 8'd0;
    else if (block_next)
      hub_word_addr_q <= hub_word_addr_q + 8'd1;
  end

  // block state, taken at the block start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_in_block_q <= 1'b0;
      hub_block_mode_q <= MODE_HOLD;
      hub_block_bank_q <= 1'b0;
      hub_block_ring_q <= 2'd3;
      hub_block_history_valid_q <= 1'b0;
      hub_drain_q <= '0;
      hub_write_drain_q <= '0;
    end else begin
      hub_in_block_q <= block_start | (block_next & ~block_last);
      if (block_start) begin
        hub_block_mode_q <= start_mode;
        hub_block_bank_q <= active_now;
        hub_block_ring_q <= ring_now;
        hub_block_history_valid_q <= history_valid_now[ring_read];
      end

      if (block_last)
        hub_drain_q <= DRAIN_COMPLETE;
      else if (block_interrupt)
        hub_drain_q <= DRAIN_INTERRUPT;
      else if (hub_drain_q != 3'd0)
        hub_drain_q <= hub_drain_q - 3'd1;

      if (block_last & block_writes)
        hub_write_drain_q <= DRAIN_COMPLETE;
      else if (block_interrupt & block_writes)
        hub_write_drain_q <= DRAIN_INTERRUPT;
      else if (hub_write_drain_q != 3'd0)
        hub_write_drain_q <= hub_write_drain_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start)
      hub_block_step_q <= step;
  end

  // bank protocol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_active_bank_q <= 1'b0;
      hub_frozen_q <= 1'b1;
      hub_loaded_q <= 1'b0;
      hub_commit_pending_q <= 1'b0;
    end else begin
      hub_active_bank_q <= active_now ^ (block_last & block_writes);
      hub_loaded_q <= loaded_now;
      hub_commit_pending_q <= (hub_commit_pending_q & ~commit_apply) | commit_request;
      if (update_start)
        hub_frozen_q <= 1'b0;
      else if (block_last & (hub_block_mode_q == MODE_COPY))
        hub_frozen_q <= 1'b1;
      else if (freeze_seen & ~busy & ~block_start)
        hub_frozen_q <= 1'b1;
    end
  end

  // history valid flags, the COMMIT clear wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_history_valid_q <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (commit_apply)
          hub_history_valid_q[bank] <= 1'b0;
        else if (block_start & (ring_now == 2'(bank)))
          hub_history_valid_q[bank] <= 1'b0;
        else if (block_last & (hub_block_ring_q == 2'(bank)))
          hub_history_valid_q[bank] <= 1'b1;
      end
    end
  end

  // sticky status, a new event wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_core_reset_q <= 1'b1;
      hub_spec_frame_q <= 1'b0;
      hub_err_frame_q <= 1'b0;
      hub_out_sat_q <= 1'b0;
      hub_out_sat_x_q <= 1'b0;
      hub_out_sat_y_q <= 1'b0;
    end else begin
      hub_core_reset_q <= hub_core_reset_q & ~status_clear[0];
      hub_spec_frame_q <= (hub_spec_frame_q & ~status_clear[1]) | block_stray | block_interrupt;
      hub_err_frame_q <= (hub_err_frame_q & ~status_clear[2]) | frame_error;
      hub_out_sat_q <= (hub_out_sat_q & ~status_clear[3]) | out_clamp;
      hub_out_sat_x_q <= (hub_out_sat_x_q & ~status_clear[4]) | out_clamp_x;
      hub_out_sat_y_q <= (hub_out_sat_y_q & ~status_clear[5]) | out_clamp_y;
    end
  end

  always_comb begin
    status = '0;
    status[STATUS_FROZEN] = hub_frozen_q;
    status[STATUS_LOADED] = hub_loaded_q;
    status[STATUS_CORE_RESET] = hub_core_reset_q;
    status[STATUS_SPEC_FRAME] = hub_spec_frame_q;
    status[STATUS_ERR_FRAME] = hub_err_frame_q;
    status[STATUS_OUT_SAT] = hub_out_sat_q;
    status[STATUS_OUT_SAT_X] = hub_out_sat_x_q;
    status[STATUS_OUT_SAT_Y] = hub_out_sat_y_q;
  end

  // an access is refused at the edge where an UPDATE block starts, because that start clears FROZEN.
  // No COMMIT can be pending while the handshake is idle, so that rule needs no term here.
  fdeq_core_access u_core_access (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request_ready(hub_ready_q[1]),
    .request(request),
    .request_write(request_write),
    .request_target(request_target),
    .request_subfilter(request_subfilter),
    .request_bin(request_bin),
    .request_wdata(request_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .status(status),
    .commit_allowed(hub_frozen_q & ~update_start),
    .tap_allowed(hub_frozen_q & ~update_start & ~write_busy),
    .idle_bank(~hub_active_bank_q),
    .commit_done(commit_apply),
    .commit_request(commit_request),
    .status_clear(status_clear),
    .step(step),
    .tap_req(tap_req),
    .tap_write(tap_write),
    .tap_bank(tap_bank),
    .tap_bin(tap_bin),
    .tap_wdata(tap_wdata),
    .tap_done(tap_done),
    .tap_rdata(tap_rdata)
  );

  assign core_ready = hub_ready_q[0];

  assign word_valid = hub_word_valid_q;
  assign word_first = hub_word_first_q;
  assign word_addr = hub_word_addr_q;
  assign word_mode = hub_block_mode_q;
  assign word_bank = hub_block_bank_q;
  assign word_step = hub_block_step_q;
  assign word_history_valid = hub_block_history_valid_q;

  assign hist_write = hub_hist_write_q;
  assign hist_read = hub_hist_read_q;

endmodule
