module fdeq_slice (
  input  logic clk,
  input  logic rst_n,

  input  logic spec_in_valid,
  input  logic spec_in_first,
  input  logic [79:0] spec_in_data,

  output logic spec_out_valid,
  output logic spec_out_first,
  output logic [79:0] spec_out_data,

  input  logic err_in_valid,
  input  logic err_in_first,
  input  logic [55:0] err_in_data,

  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  logic core_rst_n;
  logic apb_rst_n;
  logic core_ready;

  logic west_valid;
  logic west_first;
  logic [39:0] word_data_x;
  logic [39:0] word_data_y;
  logic [63:0] hist_wdata;

  logic word_valid;
  logic word_first;
  logic [7:0] word_addr;
  logic [1:0] word_mode;
  logic word_bank;
  logic [15:0] word_step;
  logic word_history_valid;
  logic [3:0] hist_write;
  logic [3:0] hist_read;
  logic [63:0] hist_data;

  logic frame_error;
  logic out_clamp;
  logic out_clamp_x;
  logic out_clamp_y;
  logic grad_qual;
  logic [27:0] grad_err_x;
  logic [27:0] grad_err_y;

  logic [91:0] prod_xx;
  logic [91:0] prod_xy;
  logic [91:0] prod_yx;
  logic [91:0] prod_yy;

  logic freeze;
  logic request;
  logic request_write;
  logic [1:0] request_target;
  logic [1:0] request_subfilter;
  logic [8:0] request_bin;
  logic [31:0] request_wdata;
  logic ack;
  logic [31:0] ack_rdata;
  logic ack_error;

  logic [3:0] tap_req;
  logic tap_write;
  logic tap_bank;
  logic [8:0] tap_bin;
  logic [31:0] tap_wdata;
  logic [3:0] tap_done;
  logic [3:0][31:0] tap_rdata;

  // resets
  fdeq_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_rst_n)
  );

  fdeq_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .async_rst_n(presetn),
    .sync_rst_n(apb_rst_n)
  );

  // spectrum in and history
  fdeq_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .core_ready(core_ready),
    .spec_in_valid(spec_in_valid),
    .spec_in_first(spec_in_first),
    .spec_in_data(spec_in_data),
    .west_valid(west_valid),
    .west_first(west_first),
    .word_data_x(word_data_x),
    .word_data_y(word_data_y),
    .hist_data(hist_wdata)
  );

  fdeq_history u_history (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_data_enable(west_valid),
    .write_data(hist_wdata),
    .write_select(hist_write),
    .read_select(hist_read),
    .address(word_addr),
    .read_data(hist_data)
  );

  // the wrapper's own check is off while its test enable is high, so each bank's test enable must be scan_en
  history_bank0_test_enable: assert property (@(posedge clk) u_history.u_hist0.test_enable === scan_en);
  history_bank1_test_enable: assert property (@(posedge clk) u_history.u_hist1.test_enable === scan_en);
  history_bank2_test_enable: assert property (@(posedge clk) u_history.u_hist2.test_enable === scan_en);
  history_bank3_test_enable: assert property (@(posedge clk) u_history.u_hist3.test_enable === scan_en);

  // error in
  fdeq_err_ingress u_err_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .core_ready(core_ready),
    .err_in_valid(err_in_valid),
    .err_in_first(err_in_first),
    .err_in_data(err_in_data),
    .slot_valid(word_valid),
    .slot_first(word_first),
    .slot_history_valid(word_history_valid),
    .frame_error(frame_error),
    .grad_qual(grad_qual),
    .grad_err_x(grad_err_x),
    .grad_err_y(grad_err_y)
  );

  // control
  fdeq_ctrl u_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .west_valid(west_valid),
    .west_first(west_first),
    .core_ready(core_ready),
    .word_valid(word_valid),
    .word_first(word_first),
    .word_addr(word_addr),
    .word_mode(word_mode),
    .word_bank(word_bank),
    .word_step(word_step),
    .word_history_valid(word_history_valid),
    .hist_write(hist_write),
    .hist_read(hist_read),
    .frame_error(frame_error),
    .out_clamp(out_clamp),
    .out_clamp_x(out_clamp_x),
    .out_clamp_y(out_clamp_y),
    .freeze(freeze),
    .request(request),
    .request_write(request_write),
    .request_target(request_target),
    .request_subfilter(request_subfilter),
    .request_bin(request_bin),
    .request_wdata(request_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .tap_req(tap_req),
    .tap_write(tap_write),
    .tap_bank(tap_bank),
    .tap_bin(tap_bin),
    .tap_wdata(tap_wdata),
    .tap_done(tap_done),
    .tap_rdata(tap_rdata)
  );

  fdeq_apb_regs u_apb_regs (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .freeze(freeze),
    .request(request),
    .request_write(request_write),
    .request_target(request_target),
    .request_subfilter(request_subfilter),
    .request_bin(request_bin),
    .request_wdata(request_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .core_rst_n(core_rst_n)
  );

  // sub-filters, chains 0 to 7
  fdeq_subfilter u_sf_xx (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .word_valid(word_valid),
    .word_addr(word_addr),
    .word_mode(word_mode),
    .word_bank(word_bank),
    .word_step(word_step[3:0]),
    .word_data(word_data_x),
    .grad_qual(grad_qual),
    .grad_err(grad_err_x),
    .grad_hist(hist_data[31:0]),
    .prod_data(prod_xx),
    .tap_req(tap_req[0]),
    .tap_write(tap_write),
    .tap_bank(tap_bank),
    .tap_bin(tap_bin),
    .tap_wdata(tap_wdata),
    .tap_done(tap_done[0]),
    .tap_rdata(tap_rdata[0])
  );

  fdeq_subfilter u_sf_xy (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .word_valid(word_valid),
    .word_addr(word_addr),
    .word_mode(word_mode),
    .word_bank(word_bank),
    .word_step(word_step[7:4]),
    .word_data(word_data_y),
    .grad_qual(grad_qual),
    .grad_err(grad_err_x),
    .grad_hist(hist_data[63:32]),
    .prod_data(prod_xy),
    .tap_req(tap_req[1]),
    .tap_write(tap_write),
    .tap_bank(tap_bank),
    .tap_bin(tap_bin),
    .tap_wdata(tap_wdata),
    .tap_done(tap_done[1]),
    .tap_rdata(tap_rdata[1])
  );

  fdeq_subfilter u_sf_yx (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .word_valid(word_valid),
    .word_addr(word_addr),
    .word_mode(word_mode),
    .word_bank(word_bank),
    .word_step(word_step[11:8]),
    .word_data(word_data_x),
    .grad_qual(grad_qual),
    .grad_err(grad_err_y),
    .grad_hist(hist_data[31:0]),
    .prod_data(prod_yx),
    .tap_req(tap_req[2]),
    .tap_write(tap_write),
    .tap_bank(tap_bank),
    .tap_bin(tap_bin),
    .tap_wdata(tap_wdata),
    .tap_done(tap_done[2]),
    .tap_rdata(tap_rdata[2])
  );

  fdeq_subfilter u_sf_yy (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .word_valid(word_valid),
    .word_addr(word_addr),
    .word_mode(word_mode),
    .word_bank(word_bank),
    .word_step(word_step[15:12]),
    .word_data(word_data_y),
    .grad_qual(grad_qual),
    .grad_err(grad_err_y),
    .grad_hist(hist_data[63:32]),
    .prod_data(prod_yy),
    .tap_req(tap_req[3]),
    .tap_write(tap_write),
    .tap_bank(tap_bank),
    .tap_bin(tap_bin),
    .tap_wdata(tap_wdata),
    .tap_done(tap_done[3]),
    .tap_rdata(tap_rdata[3])
  );

  // chains 8 and 9 are stitched after placement
  assign scan_out[9:8] = 2'b00;

  // spectrum out
  fdeq_combiner u_combiner (
    .clk(clk),
    .rst_n(core_rst_n),
    .frame_valid(word_valid),
    .frame_first(word_first),
    .prod_xx(prod_xx),
    .prod_xy(prod_xy),
    .prod_yx(prod_yx),
    .prod_yy(prod_yy),
    .spec_out_valid(spec_out_valid),
    .spec_out_first(spec_out_first),
    .spec_out_data(spec_out_data),
    .out_clamp(out_clamp),
    .out_clamp_x(out_clamp_x),
    .out_clamp_y(out_clamp_y)
  );

endmodule
