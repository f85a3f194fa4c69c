module fdeq_sf_banks
  import fdeq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // filter read, edge 3
  input  logic read_valid,
  input  logic [7:0] read_addr,
  input  logic read_bank,

  // update write, sampled at edge 7
  input  logic [1:0] write_enable,
  input  logic [7:0] write_addr,
  input  logic [63:0] write_data,

  // tap access on the idle bank
  input  logic access_read,
  input  logic access_write,
  input  logic access_bank,
  input  logic [7:0] access_addr,
  input  logic [63:0] access_data,

  // read side, one cycle after the read
  input  logic [7:0] head_addr,
  output logic head_hit,
  output logic [63:0] head_data,
  output logic [1:0][63:0] bank_data
);

  // The assertions start after the first reset, so a random start does not trip them. The flag has a
  // starting value and serves the assertions alone.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  logic [1:0] read_request;
  logic [1:0] read_granted;
  logic [1:0] access_request;
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [7:0] bank_address [2];
  logic [63:0] bank_write_data [2];

  logic head_write_any;
  logic [HEAD_DEPTH-1:0] head_write;
  logic [HEAD_DEPTH-1:0] head_valid;
  logic [HEAD_DEPTH-1:0] head_clk;
  logic [63:0] head_entry [HEAD_DEPTH];

  // port arbitration, the update write first
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign read_request[bank] = read_valid & (read_bank == 1'(bank));
    assign access_request[bank] = (access_read | access_write) & (access_bank == 1'(bank));
    assign read_granted[bank] = read_request[bank] & ~write_enable[bank];
    assign bank_enable[bank] = write_enable[bank] | access_request[bank] | read_granted[bank];
    assign bank_write[bank] = write_enable[bank] | (access_write & (access_bank == 1'(bank)));

    always_comb begin
      if (write_enable[bank])
        bank_address[bank] = write_addr;
      else if (access_request[bank])
        bank_address[bank] = access_addr;
      else
        bank_address[bank] = read_addr;
    end

    assign bank_write_data[bank] = write_enable[bank] ? write_data : access_data;

    fdeq_sram_256x64 u_bank (
      .clk(clk),
      .test_enable(scan_en),
      .enable(bank_enable[bank]),
      .write_enable(bank_write[bank]),
      .address(bank_address[bank]),
      .write_data(bank_write_data[bank]),
      .read_data(bank_data[bank])
    );

    bank_single_access: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      !(write_enable[bank] && access_request[bank]) && !(read_request[bank] && access_request[bank]));

    // a read can lose the port only for the first words of a block. A block writes the bank that
    // it does not read, and every word of an earlier block reached the pins before word 0 of this
    // one (blocks start at least 256 cycles apart, and a cut block ends before the next starts).
    // With word 0 sampled at edge t, word k is read at edge t + 3 + k or later and every earlier
    // write lands by edge t - 1 + 7, so the two meet only for k < 7 - 3 = HEAD_DEPTH
    bank_read_clash_in_head: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      read_request[bank] && write_enable[bank] |-> read_addr < 8'(HEAD_DEPTH));
  end

  // a read that loses the port is served by the head buffer
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_hit <= 1'b0;
    else
      head_hit <= |(read_request & write_enable);
  end

  // head buffer, written with the first words of every update
  assign head_write_any = |write_enable;

  for (genvar entry = 0; entry < HEAD_DEPTH; entry++) begin : g_head
    assign head_write[entry] = head_write_any & (write_addr == 8'(entry));

    fdeq_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_write[entry]),
      .test_enable(scan_en),
      .reset_active(~rst_n),
      .gated_clk(head_clk[entry])
    );

    logic [63:0] entry_q;

    always_ff @(posedge head_clk[entry]) begin
      entry_q <= write_data;
    end

    assign head_entry[entry] = entry_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        head_valid[entry] <= 1'b0;
      else if (head_write[entry])
        head_valid[entry] <= 1'b1;
    end
  end

  always_comb begin
    head_data = head_entry[0];
    for (int entry = 1; entry < HEAD_DEPTH; entry++) begin
      if (head_addr == 8'(entry))
        head_data = head_entry[entry];
    end
  end

  head_hit_valid: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    head_hit |-> |(head_valid & (HEAD_DEPTH'(1) << head_addr)));

endmodule
