`timescale 1ns/1ps

// Drain trials: the end of a COPY block against the one edge that serves a tap access or a STATUS read.
//
// Interface, Bank protocol: a block is in progress until 8 edges after the edge that samples its last word, for
// every mode and for interrupted blocks. Tap access: an access is accepted only while FROZEN is 1 and no UPDATE or
// COPY block is in progress. Block modes: a COPY block sets FROZEN when it completes; an interrupted COPY block
// leaves FROZEN clear, and FROZEN is set at the first edge with FREEZE 1 and no block in progress. Register
// access: in the RTL an access is served at the fourth clk edge after the pclk edge that raises its request, and
// a STATUS read returns the flags as they stood before that edge.
//
// Each trial runs an UPDATE block and then a COPY block (FREEZE is set during the first), complete or interrupted
// by spec_in_valid low after DRAIN_CUT_WORDS words. The access is set up at a pclk edge that lies, with the five
// after it, at least 50 ps from every clk edge, and the COPY block is placed so that its last word is sampled a
// chosen number of edges (the gap) before the edge that serves the access. Only the access's outcome is checked;
// the tap values and the spectrum output are not. Prints BENCH PASS as its last line when every trial gave the
// expected outcome. +block=complete or +block=interrupted runs one kind of trial (default both). +period_ns=X sets
// the clk period (default 0.941 ns); pclk runs at 10 ns.

module fdeq_drain_tb;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic spec_in_valid;
  logic spec_in_first;
  logic [79:0] spec_in_data;
  logic spec_out_valid;
  logic spec_out_first;
  logic [79:0] spec_out_data;
  logic err_in_valid;
  logic err_in_first;
  logic [55:0] err_in_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  fdeq_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .spec_in_valid(spec_in_valid),
    .spec_in_first(spec_in_first),
    .spec_in_data(spec_in_data),
    .spec_out_valid(spec_out_valid),
    .spec_out_first(spec_out_first),
    .spec_out_data(spec_out_data),
    .err_in_valid(err_in_valid),
    .err_in_first(err_in_first),
    .err_in_data(err_in_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_COMMIT = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int PCLK_PS = 10000;
  // the edge that serves an access, counted from the first clk edge after the pclk edge that raises its request
  localparam int SERVED_AFTER = 3;
  localparam int DRAIN_CUT_WORDS = 100;

  real period_ns;
  realtime clk_high;
  realtime clk_low;
  int failures;
  int trials;
  int edge_count;
  realtime edge_time;

  // stream schedule: word 0 of the UPDATE block is sampled at edge stream_start, the COPY block follows at once
  int stream_start;
  int copy_words;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL t=%0.3f ns %s", $realtime, message);
  endtask

  // clocks, in the same phases as the slice's bench

  initial begin
    clk = 0;
    #0.2;
    forever begin
      #(clk_low) clk = 1;
      #(clk_high) clk = 0;
    end
  end

  initial begin
    pclk = 0;
    #1.3;
    forever begin
      #(PCLK_PERIOD / 2) pclk = 1;
      #(PCLK_PERIOD / 2) pclk = 0;
    end
  end

  always @(posedge clk) begin
    edge_count++;
    edge_time = $realtime;
  end

  // the stream for the edge after this falling edge
  always @(negedge clk) begin
    int next;
    next = edge_count + 1;
    spec_in_data = {$urandom, $urandom, $urandom};
    err_in_data = {$urandom, $urandom};
    if (stream_start > 0 && next >= stream_start && next < stream_start + 256 + copy_words) begin
      spec_in_valid = 1;
      spec_in_first = next == stream_start || next == stream_start + 256;
    end else begin
      spec_in_valid = 0;
      spec_in_first = 0;
    end
  end

  function automatic longint time_ps(realtime at);
    return longint'(at * 1000.0);
  endfunction

  function automatic int period_ps();
    return int'(time_ps(clk_high + clk_low));
  endfunction

  // APB master: setup phase after the next falling pclk edge, then wait states until pready
  task automatic apb(bit write, logic [15:0] address, logic [31:0] wdata, output bit error, output logic [31:0] rdata);
    int waited;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    forever begin
      #1;
      if (apb_pready === 1'b1)
        break;
      @(negedge pclk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("APB access to %h never completed", address));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
    error = apb_pslverr;
    rdata = apb_prdata;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_expect_ok(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    bit error;
    apb(write, address, wdata, error, rdata);
    if (error !== 1'b0)
      fail($sformatf("%s of %h ended with pslverr", write ? "write" : "read", address));
  endtask

  task automatic expect_status(logic [1:0] flags, string when);
    logic [31:0] data;
    apb_expect_ok(0, ADDR_STATUS, 0, data);
    if (data[1:0] !== flags)
      fail($sformatf("STATUS %h %s: LOADED %b FROZEN %b, expected LOADED %b FROZEN %b", data, when, data[1], data[0],
                     flags[1], flags[0]));
  endtask

  // the first pclk edge at or after the given time that, with the five after it, is at least 50 ps from every
  // clk edge
  task automatic setup_edge(realtime after, output realtime anchor);
    int period;
    longint clk_edge;
    longint setup;
    longint phase;
    bit good;
    period = period_ps();
    @(posedge clk);
    #0.05;
    clk_edge = time_ps(edge_time);
    @(posedge pclk);
    setup = time_ps($realtime);
    while (setup < time_ps(after))
      setup += PCLK_PS;
    for (int n = 0; n < 200; n++) begin
      good = 1;
      for (int j = 0; j < 6; j++) begin
        phase = (setup + PCLK_PS * (n + j) - clk_edge) % period;
        if (phase < 50 || phase > period - 50)
          good = 0;
      end
      if (good) begin
        anchor = real'(setup + PCLK_PS * n) / 1000.0;
        return;
      end
    end
    fail("no pclk edge away from the clk edges");
    anchor = real'(setup) / 1000.0;
  endtask

  function automatic string block_kind(bit interrupted);
    if (interrupted)
      return "interrupted";
    return "complete";
  endfunction

  function automatic string access_name(bit write, logic [15:0] address);
    if (address == ADDR_STATUS)
      return "STATUS read";
    if (write)
      return "tap write";
    return "tap read";
  endfunction

  // one trial: the access's pslverr and read data
  task automatic trial(bit interrupted, int gap, bit write, logic [15:0] address, output bit error,
                       output logic [31:0] rdata);
    realtime anchor;
    int served;
    logic [31:0] data;
    repeat (20) @(negedge clk);
    apb_expect_ok(1, ADDR_CTRL, 0, data);
    copy_words = interrupted ? DRAIN_CUT_WORDS : 256;
    setup_edge($realtime + 900.0, anchor);
    @(posedge clk);
    #0.05;
    served = edge_count + int'((time_ps(anchor) - time_ps(edge_time)) / period_ps()) + 1 + SERVED_AFTER;
    if (served - gap - 255 - copy_words <= edge_count + 2)
      fail($sformatf("trial at gap %0d scheduled too late", gap));
    stream_start = served - gap - 255 - copy_words;

    // FREEZE during the UPDATE block, which has cleared FROZEN, so that the next block is a COPY block
    while (edge_count < stream_start + 60)
      @(negedge clk);
    apb_expect_ok(1, ADDR_CTRL, 1, data);
    expect_status(2'b10, "during the UPDATE block");
    if (edge_count >= stream_start + 240)
      fail("FREEZE set too late for the COPY block");

    // the access, with its setup phase sampled at the anchor
    #(anchor - 12.0 - $realtime);
    apb(write, address, {$urandom}, error, rdata);
    trials++;
    repeat (20) @(negedge clk);
    stream_start = 0;
    expect_status(2'b11, $sformatf("after the %s COPY block", block_kind(interrupted)));
  endtask

  task automatic tap_trial(bit interrupted, int gap, bit write, int subfilter, int bin, bit refused);
    bit error;
    logic [31:0] rdata;
    logic [15:0] address;
    address = 16'h8000 | 16'(subfilter << 11) | 16'(bin << 2);
    trial(interrupted, gap, write, address, error, rdata);
    if (error !== refused)
      fail($sformatf("%s served %0d edges after the last word of the %s COPY block: pslverr %b, expected %b",
                     access_name(write, address), gap, block_kind(interrupted), error, refused));
    else if (error && !write && rdata !== 32'h0)
      fail($sformatf("refused tap read returned %h", rdata));
  endtask

  initial begin
    bit error;
    logic [31:0] data;
    string block;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("block=%s", block))
      block = "both";
    if (block != "complete" && block != "interrupted" && block != "both")
      fail($sformatf("unknown +block=%s", block));
    clk_high = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low = real'(int'(period_ns * 1000.0)) / 1000.0 - clk_high;
    $display("INFO drain trials, %s COPY blocks, clk period %0.3f ns", block, clk_high + clk_low);
    rst_n = 0;
    presetn = 0;
    stream_start = 0;
    copy_words = 0;
    spec_in_valid = 0;
    spec_in_first = 0;
    spec_in_data = 0;
    err_in_valid = 0;
    err_in_first = 0;
    err_in_data = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_en = 0;
    scan_in = 0;

    // both resets, then COMMIT so that LOADED is 1 and FREEZE 0 makes UPDATE blocks
    repeat (6) @(negedge pclk);
    presetn = 1;
    repeat (2) @(negedge pclk);
    @(negedge clk);
    rst_n = 1;
    repeat (6) @(negedge pclk);
    expect_status(2'b01, "after reset");
    apb_expect_ok(1, ADDR_COMMIT, 1, data);
    expect_status(2'b11, "after COMMIT");

    // a complete COPY block: FROZEN is set at the edge after its last word, but the block is in progress until
    // 8 edges after that word
    if (block != "interrupted") begin
      tap_trial(0, 2, 1, 0, 5, 1);
      tap_trial(0, 5, 0, 1, 6, 1);
      tap_trial(0, 8, 1, 2, 7, 1);
      tap_trial(0, 9, 0, 3, 8, 0);
      tap_trial(0, 9, 1, 1, 9, 0);
    end

    // an interrupted COPY block: FROZEN is set at the first edge with no block in progress, 9 edges after its
    // last word, and a read served at that edge does not see it yet
    if (block != "complete") begin
      tap_trial(1, 6, 0, 0, 10, 1);
      trial(1, 7, 0, ADDR_STATUS, error, data);
      if (error !== 1'b0 || data[1:0] !== 2'b10)
        fail($sformatf("STATUS read served 7 edges after the last word of the interrupted COPY block: %h (err %b), %s",
                       data, error, "expected LOADED 1 and FROZEN 0"));
      tap_trial(1, 9, 1, 2, 11, 1);
      tap_trial(1, 10, 0, 3, 12, 0);
      tap_trial(1, 10, 1, 0, 13, 0);
    end

    repeat (4) @(negedge pclk);
    $display("INFO %0d trials", trials);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in the drain trials", failures);
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
