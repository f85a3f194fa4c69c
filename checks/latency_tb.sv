`timescale 1ps / 1ps

module latency_tb;

  localparam int CORE_PERIOD = 941;
  localparam int APB_PERIOD = 10000;
  localparam int WORDS = 256;
  localparam int BLOCKS = 4;
  localparam int ERROR_SLOT = 2;
  localparam int PROBE_WORD = 37;
  localparam logic [31:0] LOADED_TAP = {16'sd96, 16'sd4096};
  localparam logic [63:0] LOADED_WORD = {LOADED_TAP, LOADED_TAP};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic spec_in_valid = 1'b0;
  logic spec_in_first = 1'b0;
  logic [79:0] spec_in_data = '0;
  logic spec_out_valid;
  logic spec_out_first;
  logic [79:0] spec_out_data;

  logic err_in_valid = 1'b0;
  logic err_in_first = 1'b0;
  logic [55:0] err_in_data = '0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [9:0] scan_out;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #1234;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  fdeq_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .spec_in_valid(spec_in_valid),
    .spec_in_first(spec_in_first),
    .spec_in_data(spec_in_data),
    .spec_out_valid(spec_out_valid),
    .spec_out_first(spec_out_first),
    .spec_out_data(spec_out_data),
    .err_in_valid(err_in_valid),
    .err_in_first(err_in_first),
    .err_in_data(err_in_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(10'b0),
    .scan_out(scan_out)
  );

  // core edges, counted from the first one
  int edge_count = 0;
  int error_edge = -1;
  int write_edge = -1;
  bit streaming = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // APB write, ended by apb_pready
  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0)
      $error("APB write of %h to %h ended with an error", data, address);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // one error word, the same sample for every bin and polarization
  function automatic logic [55:0] error_word(input logic signed [6:0] real_part, input logic signed [6:0] imaginary);
    return {4{imaginary, real_part}};
  endfunction

  // the bank write pins of sub-filter xx, where the update writes the probed word
  logic [1:0] bank_write;
  logic [7:0] bank_address [2];
  logic [63:0] bank_data [2];

  assign bank_write[0] = dut.u_sf_xx.u_banks.g_bank[0].u_bank.u_ram.ce_in & dut.u_sf_xx.u_banks.g_bank[0].u_bank.u_ram.we_in;
  assign bank_write[1] = dut.u_sf_xx.u_banks.g_bank[1].u_bank.u_ram.ce_in & dut.u_sf_xx.u_banks.g_bank[1].u_bank.u_ram.we_in;
  assign bank_address[0] = dut.u_sf_xx.u_banks.g_bank[0].u_bank.u_ram.addr_in;
  assign bank_address[1] = dut.u_sf_xx.u_banks.g_bank[1].u_bank.u_ram.addr_in;
  assign bank_data[0] = dut.u_sf_xx.u_banks.g_bank[0].u_bank.u_ram.wd_in;
  assign bank_data[1] = dut.u_sf_xx.u_banks.g_bank[1].u_bank.u_ram.wd_in;

  // Once the stream starts, the probed word holds the loaded taps until the error word arrives, so the
  // first write of another value there is the updated tap. The tap loads before it write one half each.
  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (streaming && bank_write[bank] === 1'b1 && bank_address[bank] === 8'(PROBE_WORD) && write_edge < 0) begin
        if (bank_data[bank] !== LOADED_WORD) begin
          write_edge = edge_count;
          $display("%t: bank %0d word %0d written with %h at edge %0d", $time, bank, PROBE_WORD,
                   bank_data[bank], edge_count);
        end
      end
    end
  end

  int limit;

  initial begin
    if (!$value$plusargs("limit=%d", limit))
      limit = 8;

    // both resets
    repeat (8) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // taps of sub-filter xx for bins 2k and 2k+1, the steps, COMMIT, and adaptation on
    apb_write(16'h8000 | 16'(2 * PROBE_WORD) << 2, LOADED_TAP);
    apb_write(16'h8000 | 16'(2 * PROBE_WORD + 1) << 2, LOADED_TAP);
    apb_write(16'h000c, 32'h0000_fff0);
    apb_write(16'h0004, 32'h0000_0001);
    apb_write(16'h0000, 32'h0000_0000);
    repeat (4) @(posedge pclk);
    streaming = 1;

    // Four blocks back to back. Blocks 0 to 2 see no qualified error after COMMIT, so every error word
    // is zero but the probed one of block 3.
    for (int cycle = 0; cycle < BLOCKS * WORDS + ERROR_SLOT + 1; cycle++) begin
      int word;
      int error_cycle;
      int error_index;
      @(negedge clk);
      word = cycle % WORDS;
      spec_in_valid = cycle < BLOCKS * WORDS;
      spec_in_first = cycle < BLOCKS * WORDS && word == 0;
      spec_in_data = {4{-10'sd60, 10'sd100}};

      error_cycle = cycle - ERROR_SLOT;
      error_index = error_cycle % WORDS;
      err_in_valid = error_cycle >= 0 && error_cycle < BLOCKS * WORDS;
      err_in_first = err_in_valid && error_index == 0;
      if (err_in_valid && error_cycle / WORDS == BLOCKS - 1 && error_index == PROBE_WORD) begin
        err_in_data = error_word(7'sd20, -7'sd13);
        error_edge = edge_count;
      end else begin
        err_in_data = '0;
      end
    end
    spec_in_valid = 1'b0;
    err_in_valid = 1'b0;
    repeat (16) @(posedge clk);

    // verdict
    if (write_edge < 0) begin
      $error("LATENCY FAIL: no updated tap was written to word %0d", PROBE_WORD);
    end else begin
      $display("error word sampled at edge %0d, updated tap written at edge %0d", error_edge, write_edge);
      $display("FIGURE error_to_tap_cycles %0d", write_edge - error_edge);
      if (write_edge - error_edge > limit)
        $error("LATENCY FAIL: %0d cycles, limit %0d", write_edge - error_edge, limit);
      else
        $display("LATENCY PASS: %0d cycles, limit %0d", write_edge - error_edge, limit);
    end
    $finish;
  end

endmodule
