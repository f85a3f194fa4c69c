module fdeq_core_access
  import fdeq_reg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic request_ready,

  // request from the APB clock, held while request is high
  input  logic request,
  input  logic request_write,
  input  logic [1:0] request_target,
  input  logic [1:0] request_subfilter,
  input  logic [8:0] request_bin,
  input  logic [31:0] request_wdata,

  output logic ack,
  output logic [31:0] ack_rdata,
  output logic ack_error,

  // core state
  input  logic [31:0] status,
  input  logic commit_allowed,
  input  logic tap_allowed,
  input  logic idle_bank,
  input  logic commit_done,
  output logic commit_request,
  output logic [5:0] status_clear,
  output logic [15:0] step,

  // tap access router
  output logic [3:0] tap_req,
  output logic tap_write,
  output logic tap_bank,
  output logic [8:0] tap_bin,
  output logic [31:0] tap_wdata,
  input  logic [3:0] tap_done,
  input  logic [3:0][31:0] tap_rdata
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_TAP,
    ACCESS_COMMIT,
    ACCESS_ACK
  } access_state_t;

  access_state_t hub_state_q;
  access_state_t state_next;

  logic request_seen;
  logic hub_seen_low_q;
  logic hub_abandoned_q;
  logic hub_ack_q;
  logic [15:0] hub_step_q;
  logic [3:0] hub_tap_req_q;
  logic hub_tap_request_q;
  logic hub_tap_read_q;
  logic hub_tap_capture_q;
  logic hub_tap_write_back_q;

  logic request_clk;
  logic [1:0] hub_target_q;
  logic [1:0] hub_subfilter_q;
  logic hub_write_q;
  logic [8:0] hub_bin_q;
  logic [31:0] hub_wdata_q;
  logic hub_tap_bank_q;

  logic response_clk;
  logic [31:0] hub_response_rdata_q;
  logic hub_response_error_q;

  logic capture;
  logic tap_start;
  logic tap_finish;
  logic step_write;
  logic reset_done;
  logic respond;
  logic respond_error;
  logic [31:0] respond_rdata;

  // The request is followed also while the core is in reset, so that every access gets an answer.
  fdeq_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(request),
    .sync_out(request_seen)
  );

  // a new request is copied once, then decoded from the copy
  assign capture = (hub_state_q == ACCESS_IDLE) & request_ready & request_seen;
  assign tap_finish = |(tap_done & (4'd1 << hub_subfilter_q));

  // An access that the core reset cuts was carried out only if its tap read has ended or its tap write
  // reaches the bank at this edge, which the sub-filter makes even while it is reset.
  assign reset_done = (hub_state_q == ACCESS_TAP) & (tap_finish | hub_tap_write_back_q);

  always_comb begin
    state_next = hub_state_q;
    tap_start = 1'b0;
    step_write = 1'b0;
    commit_request = 1'b0;
    status_clear = '0;
    respond = 1'b0;
    respond_error = 1'b0;
    respond_rdata = '0;

    case (hub_state_q)
      ACCESS_IDLE: begin
        if (capture)
          state_next = ACCESS_DECODE;
      end

      ACCESS_DECODE: begin
        respond = 1'b1;
        if (!hub_seen_low_q) begin
          respond_error = 1'b1;
        end else begin
          case (hub_target_q)
            TARGET_STATUS: begin
              status_clear = hub_write_q ? {hub_wdata_q[STATUS_OUT_SAT_Y],
                                            hub_wdata_q[STATUS_OUT_SAT_X],
                                            hub_wdata_q[STATUS_OUT_SAT],
                                            hub_wdata_q[STATUS_ERR_FRAME],
                                            hub_wdata_q[STATUS_SPEC_FRAME],
                                            hub_wdata_q[STATUS_CORE_RESET]} : 6'd0;
              respond_rdata = hub_write_q ? '0 : status;
            end
            TARGET_STEP: begin
              step_write = hub_write_q;
              respond_rdata = hub_write_q ? '0 : {16'd0, hub_step_q};
            end
            TARGET_COMMIT: begin
              if (commit_allowed) begin
                commit_request = 1'b1;
                respond = 1'b0;
                state_next = ACCESS_COMMIT;
              end else begin
                respond_error = 1'b1;
              end
            end
            default: begin
              if (tap_allowed) begin
                tap_start = 1'b1;
                respond = 1'b0;
                state_next = ACCESS_TAP;
              end else begin
                respond_error = 1'b1;
              end
            end
          endcase
        end
      end

      ACCESS_TAP: begin
        if (tap_finish) begin
          respond = ~hub_abandoned_q;
          respond_rdata = hub_write_q ? '0 : tap_rdata[hub_subfilter_q];
          state_next = ACCESS_IDLE;
        end
      end

      ACCESS_COMMIT: begin
        if (commit_done) begin
          respond = ~hub_abandoned_q;
          state_next = ACCESS_IDLE;
        end
      end

      default: begin
        if (!request_seen)
          state_next = ACCESS_IDLE;
      end
    endcase

    // in reset an access is answered at once, and an answer already given stands
    if (!rst_n) begin
      state_next = ACCESS_IDLE;
      tap_start = 1'b0;
      step_write = 1'b0;
      commit_request = 1'b0;
      status_clear = '0;
      respond = 1'b0;
      respond_error = 1'b0;
      respond_rdata = '0;
      if (request_seen) begin
        state_next = ACCESS_ACK;
        respond = hub_state_q != ACCESS_ACK;
        respond_error = ~reset_done;
        respond_rdata = reset_done & ~hub_write_q ? tap_rdata[hub_subfilter_q] : '0;
      end
    end

    if (respond)
      state_next = ACCESS_ACK;
  end

  // handshake state, which the core reset steers through state_next
  always_ff @(posedge clk) begin
    hub_state_q <= state_next;
    hub_ack_q <= state_next == ACCESS_ACK;
  end

  // access state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_seen_low_q <= 1'b0;
      hub_abandoned_q <= 1'b0;
      hub_tap_req_q <= '0;
      hub_step_q <= STEP_RESET;
    end else begin
      if (request_ready & ~request_seen)
        hub_seen_low_q <= 1'b1;
      // an APB reset drops the request of an access that the core still carries out
      if (hub_state_q == ACCESS_TAP || hub_state_q == ACCESS_COMMIT)
        hub_abandoned_q <= hub_abandoned_q | ~request_seen;
      else
        hub_abandoned_q <= 1'b0;
      hub_tap_req_q <= tap_start ? 4'd1 << hub_subfilter_q : 4'd0;
      if (step_write)
        hub_step_q <= hub_wdata_q[15:0];
    end
  end

  // the sub-filter's tap sequence, whose write back reaches the bank on the edge after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_tap_request_q <= 1'b0;
      hub_tap_read_q <= 1'b0;
      hub_tap_capture_q <= 1'b0;
      hub_tap_write_back_q <= 1'b0;
    end else begin
      hub_tap_request_q <= |hub_tap_req_q;
      hub_tap_read_q <= hub_tap_request_q;
      hub_tap_capture_q <= hub_tap_read_q;
      hub_tap_write_back_q <= hub_tap_capture_q & hub_write_q;
    end
  end

  // copy of the held request, which is also the tap command until the next access. The gate
  // opens only on the synchronized request, also in reset, so the copy never samples a changing request.
  fdeq_clock_gate u_request_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .reset_active(1'b0),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    hub_target_q <= request_target;
    hub_subfilter_q <= request_subfilter;
    hub_write_q <= request_write;
    hub_bin_q <= request_bin;
    hub_wdata_q <= request_wdata;
  end

  always_ff @(posedge clk) begin
    if (tap_start)
      hub_tap_bank_q <= idle_bank;
  end

  // response, held while the acknowledge is high. The gate is not forced open by the core
  // reset, because the APB side may still be taking the response in the cycles after it.
  fdeq_clock_gate u_response_gate (
    .clk(clk),
    .enable(respond),
    .test_enable(scan_en),
    .reset_active(1'b0),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    hub_response_rdata_q <= respond_rdata;
    hub_response_error_q <= respond_error;
  end

  assign ack = hub_ack_q;
  assign ack_rdata = hub_response_rdata_q;
  assign ack_error = hub_response_error_q;
  assign step = hub_step_q;

  assign tap_req = hub_tap_req_q;
  assign tap_write = hub_write_q;
  assign tap_bank = hub_tap_bank_q;
  assign tap_bin = hub_bin_q;
  assign tap_wdata = hub_wdata_q;

endmodule
