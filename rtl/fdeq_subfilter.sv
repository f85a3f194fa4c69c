module fdeq_subfilter
  import fdeq_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,

  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  input  logic word_valid,
  input  logic [7:0] word_addr,
  input  logic [1:0] word_mode,
  input  logic word_bank,
  input  logic [3:0] word_step,
  input  logic [20*LANES-1:0] word_data,

  input  logic grad_qual,
  input  logic [14*LANES-1:0] grad_err,
  input  logic [16*LANES-1:0] grad_hist,

  output logic [46*LANES-1:0] prod_data,

  input  logic tap_req,
  input  logic tap_write,
  input  logic tap_bank,
  input  logic [8:0] tap_bin,
  input  logic [31:0] tap_wdata,
  output logic tap_done,
  output logic [31:0] tap_rdata
);

  // the banks hold 64-bit words of two bins, so only LANES = 2 is built
  logic input_valid_q;
  logic [7:0] input_addr_q;
  logic [1:0] input_mode_q;
  logic input_bank_q;
  logic [3:0] input_step_q;
  logic [20*LANES-1:0] input_data_q;

  logic read_update_q;
  logic [1:0] read_mode_q;
  logic [7:0] read_addr_q;
  logic read_bank_q;
  logic [3:0] read_step_q;

  logic head_hit;
  logic [63:0] head_data;
  logic [1:0][63:0] bank_data;
  logic [32*LANES-1:0] tap_word;

  logic [1:0] write_enable;
  logic [7:0] write_addr;
  logic [32*LANES-1:0] write_data;

  logic access_read;
  logic access_write;
  logic access_bank;
  logic [7:0] access_addr;
  logic [63:0] access_data;

  // chains are stitched after placement
  assign scan_out = 2'b00;

  // partition input registers, edge 2
  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid_q <= 1'b0;
    else
      input_valid_q <= word_valid;
  end

  always_ff @(posedge clk) begin
    input_addr_q <= word_addr;
    input_mode_q <= word_mode;
    input_bank_q <= word_bank;
    input_step_q <= word_step;
    input_data_q <= word_data;
  end

  // word tags at the tap read, edge 3
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_update_q <= 1'b0;
    else
      read_update_q <= input_valid_q & (input_mode_q == MODE_UPDATE | input_mode_q == MODE_COPY);
  end

  always_ff @(posedge clk) begin
    read_mode_q <= input_mode_q;
    read_addr_q <= input_addr_q;
    read_bank_q <= input_bank_q;
    read_step_q <= input_step_q;
  end

  fdeq_sf_banks u_banks (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_valid(input_valid_q),
    .read_addr(input_addr_q),
    .read_bank(input_bank_q),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data),
    .access_read(access_read),
    .access_write(access_write),
    .access_bank(access_bank),
    .access_addr(access_addr),
    .access_data(access_data),
    .head_addr(read_addr_q),
    .head_hit(head_hit),
    .head_data(head_data),
    .bank_data(bank_data)
  );

  // the wrapper's own check is off while its test enable is high, so each bank's test enable must be scan_en
  tap_bank0_test_enable: assert property (@(posedge clk) u_banks.g_bank[0].u_bank.test_enable === scan_en);
  tap_bank1_test_enable: assert property (@(posedge clk) u_banks.g_bank[1].u_bank.test_enable === scan_en);

  fdeq_sf_filter #(
    .LANES(LANES)
  ) u_filter (
    .clk(clk),
    .sample(input_data_q),
    .read_bank(read_bank_q),
    .head_hit(head_hit),
    .head_data(head_data),
    .bank_data(bank_data),
    .tap_word(tap_word),
    .prod_data(prod_data)
  );

  fdeq_sf_update #(
    .LANES(LANES)
  ) u_update (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_update(read_update_q),
    .read_mode(read_mode_q),
    .read_addr(read_addr_q),
    .read_bank(read_bank_q),
    .read_step(read_step_q),
    .grad_qual(grad_qual),
    .grad_err(grad_err),
    .grad_hist(grad_hist),
    .tap_word(tap_word),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  fdeq_sf_tap_access u_tap_access (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tap_req(tap_req),
    .tap_write(tap_write),
    .tap_bank(tap_bank),
    .tap_bin(tap_bin),
    .tap_wdata(tap_wdata),
    .tap_done(tap_done),
    .tap_rdata(tap_rdata),
    .access_read(access_read),
    .access_write(access_write),
    .access_bank(access_bank),
    .access_addr(access_addr),
    .access_data(access_data),
    .bank_data(bank_data)
  );

endmodule
