`timescale 1ns/1ps

module fdeq_slice_tb;
  import fdeq_model_pkg::*;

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
  localparam logic [15:0] ADDR_STEP = 16'h000c;
  localparam realtime PCLK_PERIOD = 10.0;

  localparam int ITEM_BLOCK = 0;
  localparam int ITEM_IDLE = 1;
  localparam int ITEM_STRAY = 2;

  localparam int ERR_ALIGNED = 0;
  localparam int ERR_NONE = 1;
  localparam int ERR_MISALIGNED = 2;
  localparam int ERR_EXTRA_FIRST = 3;
  localparam int ERR_GAPS = 4;
  localparam int ERR_LATE = 5;

  localparam int PAT_RANDOM = 0;
  localparam int PAT_TIES = 1;
  localparam int PAT_SMALL = 2;
  localparam int PAT_QUIET = 3;
  localparam int PAT_CLAMP = 4;
  localparam int PAT_SPARSE = 5;

  // one output word of a PAT_QUIET block driven to or near the limits, for the taps of run out_sat
  localparam int CASE_NONE = 0;
  localparam int CASE_HIGH = 1;
  localparam int CASE_LOW = 2;
  localparam int CASE_TIE_HIGH = 3;
  localparam int CASE_JUST_LOW = 4;
  localparam int CASE_TOP = 5;
  localparam int CASE_TIE_LOW = 6;
  localparam int CASE_HOT_X = 7;
  localparam int CASE_HOT_Y = 8;
  localparam int CASE_PEAK_Y = 9;

  typedef struct {
    int kind;
    int words;
    int err_policy;
    int err_arg;
    int pattern;
    bit no_first;
    int case_kind;
    int case_word;
    int case_part;
    int second_kind;
    int second_word;
    int second_part;
  } stream_item_t;

  typedef struct {
    bit error;
    logic [31:0] data;
    bit any_data;
    logic [31:0] unknown;
  } outcome_t;

  typedef struct {
    realtime time_ns;
    string name;
  } core_event_t;

  // run settings

  string test_name;
  string test_list[$];
  int seed;
  real period_ns;
  realtime clk_high;
  realtime clk_low;
  int failures;
  int stimulus_faults;

  // random numbers, independent of the simulator's generator
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL t=%0.3f ns %s", $realtime, message);
    $error("%s", message);
  endtask

  task automatic stimulus_fault(string message);
    stimulus_faults++;
    fail({"stimulus: ", message});
  endtask

  // clocks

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

  // reference model and core-side tracking

  fdeq_model model;
  fdeq_block current;
  fdeq_block recent[$];
  fdeq_block slot_block[4];
  int slot_word[4];
  bit slot_used[4];

  int edge_count;
  realtime edge_time;
  logic cap_rst_n;
  logic cap_valid;
  logic cap_first;
  logic [79:0] cap_data;
  logic cap_err_valid;
  logic cap_err_first;
  logic [55:0] cap_err_data;

  bit core_in_reset;
  int reset_edge;
  int ignore_until;
  realtime reset_rise_time;
  int reset_count;
  int outputs_checked_from;
  bit was_in_progress;

  bit freeze_apb;
  bit freeze_old;
  realtime freeze_switch;
  realtime freeze_ambiguous_low;
  realtime freeze_ambiguous_high;

  realtime spec_frame_set_time;
  realtime err_frame_set_time;
  realtime out_sat_set_time;
  realtime out_sat_x_set_time;
  realtime out_sat_y_set_time;
  realtime core_reset_set_time;
  realtime swap_time;

  // OUT_SAT = OUT_SAT_X | OUT_SAT_Y from a joint clear of the three bits on, until a clear of one or two of them
  bit saturation_armed;
  int saturation_checks;

  core_event_t core_events[$];
  int ambiguous_edge;
  int ambiguous_resets;

  bit expected_valid[16];
  bit expected_first[16];
  logic [79:0] expected_data[16];
  logic [79:0] expected_mask[16];
  bit former_valid[16];
  bit former_first[16];
  logic [79:0] former_data[16];
  logic [79:0] former_mask[16];
  bit group_pending[16];
  bit group_clamped[16];
  bit group_clamp_unknown[16];
  bit [1:0] group_pol_clamped[16];
  bit [1:0] group_pol_unknown[16];
  int pol_clamped_groups[2];
  int clamped_groups;
  int unsure_groups;
  int output_first_edges[$];
  fdeq_block started_blocks[$];
  realtime block_first_time[$];
  realtime block_last_time[$];
  int output_words;
  int checked_samples;
  int masked_samples;
  int update_blocks;
  int copy_blocks;
  int hold_blocks;
  int qualified_words;

  // access in flight
  bit access_open;
  access_kind_t access_kind;
  int access_subfilter;
  int access_bin;
  logic [31:0] access_wdata;
  realtime access_start;
  int access_reset_count;
  outcome_t outcomes[$];
  bit commit_decided;
  bit commit_error;
  bit commit_accept_seen;
  bit commit_refusal_seen;
  bit commit_cut_allowed;
  bit access_unchecked;
  bit answer_allowed;
  int reset_met_refused;
  int reset_met_served;
  bit verbose;

  // pin times of rst_n
  realtime rst_n_fall_time;
  realtime rst_n_rise_time;

  always @(negedge rst_n) begin
    rst_n_fall_time = $realtime;
  end

  always @(posedge rst_n) begin
    rst_n_rise_time = $realtime;
  end

  // taps whose write was cut by an APB reset
  int pending_subfilter[$];
  int pending_bin[$];
  logic [31:0] pending_old[$];
  bit pending_old_known[$];
  logic [31:0] pending_new[$];

  function automatic realtime clk_period();
    return clk_high + clk_low;
  endfunction

  function automatic bit freeze_core(realtime at);
    return at >= freeze_switch ? freeze_apb : freeze_old;
  endfunction

  task automatic note_event(string name);
    core_events.push_back('{edge_time, name});
    while (core_events.size() > 64)
      void'(core_events.pop_front());
  endtask

  function automatic string event_between(realtime low, realtime high, string names);
    foreach (core_events[i])
      if (core_events[i].time_ns >= low && core_events[i].time_ns <= high)
        for (int c = 0; c + core_events[i].name.len() <= names.len(); c++)
          if (names.substr(c, c + core_events[i].name.len() - 1) == core_events[i].name)
            return core_events[i].name;
    return "";
  endfunction

  function automatic bit in_progress(int at);
    if (current != null)
      return 1;
    foreach (recent[i])
      if (recent[i].last_edge + 7 >= at)
        return 1;
    return 0;
  endfunction

  function automatic bit writes_in_progress(int at);
    if (current != null && current.mode != MODE_HOLD)
      return 1;
    foreach (recent[i])
      if (recent[i].mode != MODE_HOLD && recent[i].last_edge + 7 >= at)
        return 1;
    return 0;
  endfunction

  function automatic void unpack_spectrum(logic [79:0] data, ref int re[4], ref int im[4]);
    for (int s = 0; s < 4; s++) begin
      re[s] = signed_field(32'(data[20*s +: 10]), 10);
      im[s] = signed_field(32'(data[20*s+10 +: 10]), 10);
    end
  endfunction

  function automatic void unpack_error(logic [55:0] data, ref int re[4], ref int im[4]);
    for (int s = 0; s < 4; s++) begin
      re[s] = signed_field(32'(data[14*s +: 7]), 7);
      im[s] = signed_field(32'(data[14*s+7 +: 7]), 7);
    end
  endfunction

  task automatic enter_reset(int at);
    if (current != null)
      model.cut_writes(current, at);
    foreach (recent[i])
      model.cut_writes(recent[i], at);
    foreach (pending_bin[i])
      model.tap_forget_both(pending_subfilter[i], pending_bin[i]);
    model.reset();
    current = null;
    recent.delete();
    for (int i = 0; i < 4; i++)
      slot_used[i] = 0;
    for (int i = 0; i < 16; i++) begin
      former_valid[i] = expected_valid[i];
      former_first[i] = expected_first[i];
      former_data[i] = expected_data[i];
      former_mask[i] = expected_mask[i];
      expected_valid[i] = 0;
      group_pending[i] = 0;
    end
    core_in_reset = 1;
    reset_edge = at;
    reset_count++;
    core_reset_set_time = edge_time;
    pending_subfilter.delete();
    pending_bin.delete();
    pending_old.delete();
    pending_old_known.delete();
    pending_new.delete();
    was_in_progress = 0;
    note_event("reset");
  endtask

  task automatic check_output(int at);
    int index;
    bit lenient;
    bit matches_now;
    bit matches_former;
    bit want_valid;
    bit want_first;
    logic [79:0] want_data;
    logic [79:0] want_mask;
    index = at % 16;
    want_valid = expected_valid[index];
    want_first = expected_first[index];
    want_data = expected_data[index];
    want_mask = expected_mask[index];
    expected_valid[index] = 0;
    if (at < outputs_checked_from)
      return;
    if (!want_valid) begin
      want_first = 0;
      want_data = 0;
      want_mask = '1;
    end
    matches_now = spec_out_valid === want_valid && spec_out_first === want_first &&
                  ((spec_out_data ^ want_data) & want_mask) === 80'b0;
    lenient = reset_count > 0 && at >= reset_edge && at <= reset_edge + 3;
    if (lenient) begin
      matches_former = former_valid[index] && spec_out_valid === 1'b1 && spec_out_first === former_first[index] &&
                       ((spec_out_data ^ former_data[index]) & former_mask[index]) === 80'b0;
      matches_now = matches_now || matches_former || (spec_out_valid === 1'b0 && spec_out_first === 1'b0 &&
                                                      spec_out_data === 80'b0);
      if (matches_now && spec_out_valid === 1'b1 && spec_out_first === 1'b1)
        output_first_edges.push_back(at);
    end
    if (!matches_now) begin
      fail($sformatf("output at edge %0d: valid %b first %b data %h, expected valid %b first %b data %h mask %h",
                     at, spec_out_valid, spec_out_first, spec_out_data, want_valid, want_first, want_data,
                     want_mask));
      return;
    end
    if (!lenient && want_valid) begin
      output_words++;
      if (want_first)
        output_first_edges.push_back(at);
      for (int s = 0; s < 4; s++)
        if (want_mask[20*s])
          checked_samples++;
        else
          masked_samples++;
    end
  endtask

  task automatic track_words(int at);
    int sample_re[4];
    int sample_im[4];
    int out_re[4];
    int out_im[4];
    bit out_known[4];
    bit clamped;
    bit clamp_unknown;
    bit [1:0] pol_clamped;
    bit [1:0] pol_unknown;
    int index;
    int word;
    if (current != null && (!cap_valid || cap_first)) begin
      model.interrupt_block(current);
      recent.push_back(current);
      current = null;
      note_event("interrupt");
    end
    // nested on purpose: the simulator evaluated the handle test as true inside the && chain
    if (cap_valid && !cap_first) begin
      if (current == null)
        model.set_spec_frame();
    end
    if (cap_valid && cap_first) begin
      bit freeze;
      freeze = freeze_core(edge_time);
      if (freeze_old != freeze_apb && edge_time >= freeze_ambiguous_low && edge_time <= freeze_ambiguous_high) begin
        ambiguous_edge = at;
        ambiguous_resets = reset_count;
      end
      if (!model.step_settled)
        stimulus_fault($sformatf("block start at edge %0d with STEP unknown", at));
      if (model.commit_unsure && !freeze)
        stimulus_fault($sformatf("block start at edge %0d with FREEZE 0 and LOADED unknown", at));
      model.swapped = 0;
      current = model.begin_block(freeze, at);
      if (model.swapped)
        swap_time = edge_time;
      case (current.mode)
        MODE_UPDATE: update_blocks++;
        MODE_COPY: copy_blocks++;
        default: hold_blocks++;
      endcase
      started_blocks.push_back(current);
      block_first_time.push_back(edge_time);
      block_last_time.push_back(edge_time);
      note_event("start");
      if (verbose)
        $display("TRACE %0.1f edge %0d block %0d start mode %0d active %0d step %h qualifying %0d", edge_time, at,
                 current.index, current.mode, current.active, current.step, current.qualifying);
    end
    if (cap_valid && current != null) begin
      word = current.words;
      unpack_spectrum(cap_data, sample_re, sample_im);
      model.filter_word(current, word, sample_re, sample_im, out_re, out_im, out_known, clamped, clamp_unknown,
                        pol_clamped, pol_unknown);
      index = (at + 9) % 16;
      group_pending[index] = 1;
      group_clamped[index] = clamped;
      group_clamp_unknown[index] = clamp_unknown;
      group_pol_clamped[index] = pol_clamped;
      group_pol_unknown[index] = pol_unknown;
      expected_valid[index] = 1;
      expected_first[index] = word == 0;
      for (int s = 0; s < 4; s++) begin
        expected_data[index][20*s +: 10] = out_re[s][9:0];
        expected_data[index][20*s+10 +: 10] = out_im[s][9:0];
        expected_mask[index][20*s +: 20] = out_known[s] ? 20'hfffff : 20'h0;
      end
      current.last_edge = at;
      block_last_time[block_last_time.size() - 1] = edge_time;
      slot_block[(at + 2) % 4] = current;
      slot_word[(at + 2) % 4] = word;
      slot_used[(at + 2) % 4] = 1;
      if (word == 255) begin
        model.complete_block(current);
        recent.push_back(current);
        current = null;
        note_event("complete");
      end
    end
  endtask

  task automatic track_errors(int at);
    int err_re[4];
    int err_im[4];
    int index;
    index = at % 4;
    if (slot_used[index]) begin
      fdeq_block block;
      int word;
      bit qualified;
      block = slot_block[index];
      word = slot_word[index];
      slot_used[index] = 0;
      if (word == 0) begin
        if (cap_err_valid && cap_err_first)
          block.aligned = 1;
        else if (cap_err_valid)
          model.set_err_frame();
      end else if (cap_err_valid && cap_err_first) begin
        model.set_err_frame();
        block.aligned = 0;
      end
      qualified = cap_err_valid && block.aligned && block.qualifying;
      if (qualified && block.mode == MODE_UPDATE)
        qualified_words++;
      unpack_error(cap_err_data, err_re, err_im);
      model.update_word(block, word, qualified, err_re, err_im);
    end else if (cap_err_valid && cap_err_first) begin
      model.set_err_frame();
    end
  endtask

  task automatic note_access(int at, bit in_reset);
    outcome_t outcome;
    if (!access_open || access_unchecked)
      return;
    if (access_kind == ACC_COMMIT_WRITE) begin
      if (edge_time <= access_start + 2 * PCLK_PERIOD) begin
        if (in_reset || !model.frozen)
          commit_refusal_seen = 1;
        else
          commit_accept_seen = 1;
      end
      if (!commit_decided && edge_time >= access_start + PCLK_PERIOD + 3 * clk_period()) begin
        commit_decided = 1;
        if (in_reset)
          commit_error = 1;
        else
          commit_error = !model.commit_write();
      end
      return;
    end
    if (in_reset || edge_time < reset_rise_time + 5 * PCLK_PERIOD) begin
      outcome = '{1'b1, 32'h0, 1'b0, 32'h0};
      add_outcome(outcome);
      if (in_reset)
        return;
    end
    outcome = '{1'b0, 32'h0, 1'b0, 32'h0};
    case (access_kind)
      ACC_STATUS_READ: begin
        outcome.data = model.status();
        outcome.unknown = model.status_unknown_bits();
      end
      ACC_STEP_READ: begin
        outcome.data = {16'h0, model.step};
        outcome.any_data = !model.step_settled;
      end
      ACC_TAP_READ: begin
        if (model.tap_access_allowed(writes_in_progress(at))) begin
          outcome.data = model.tap_read(access_subfilter, access_bin);
          outcome.any_data = !model.tap_read_known(access_subfilter, access_bin);
        end else
          outcome.error = 1;
      end
      ACC_TAP_WRITE: outcome.error = !model.tap_access_allowed(writes_in_progress(at));
      default: ;
    endcase
    add_outcome(outcome);
  endtask

  function automatic void add_outcome(outcome_t outcome);
    foreach (outcomes[i])
      if (outcomes[i] == outcome)
        return;
    outcomes.push_back(outcome);
  endfunction

  // the east register takes the group of the word sampled 9 edges earlier
  task automatic take_output_group(int at);
    int index;
    index = at % 16;
    if (!group_pending[index])
      return;
    group_pending[index] = 0;
    if (group_clamped[index])
      clamped_groups++;
    else if (group_clamp_unknown[index])
      unsure_groups++;
    for (int p = 0; p < 2; p++)
      if (group_pol_clamped[index][p])
        pol_clamped_groups[p]++;
    model.output_group(group_clamped[index], group_clamp_unknown[index], group_pol_clamped[index],
                       group_pol_unknown[index]);
  endtask

  task automatic track_edge();
    int at;
    bit busy;
    at = edge_count;
    check_output(at);
    if (cap_rst_n !== 1'b1) begin
      if (!core_in_reset)
        enter_reset(at);
      note_access(at, 1);
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      ignore_until = at + 2;
      reset_rise_time = edge_time;
    end
    if (at <= ignore_until) begin
      note_access(at, 1);
      return;
    end
    // a block whose start met a FREEZE change matters only if no core reset came before its first write
    if (ambiguous_edge >= 0 && at >= ambiguous_edge + 7) begin
      if (ambiguous_resets == reset_count)
        stimulus_fault($sformatf("block start at edge %0d while FREEZE is changing", ambiguous_edge));
      ambiguous_edge = -1;
    end
    model.spec_frame_event = 0;
    model.err_frame_event = 0;
    model.out_sat_event = 0;
    model.out_sat_x_event = 0;
    model.out_sat_y_event = 0;
    take_output_group(at);
    track_words(at);
    track_errors(at);
    while (recent.size() > 0 && recent[0].last_edge + 7 < at)
      void'(recent.pop_front());
    busy = in_progress(at);
    if (!busy) begin
      model.swapped = 0;
      model.idle_edge(freeze_core(edge_time));
      if (model.swapped)
        swap_time = edge_time;
      if (was_in_progress)
        note_event("idle");
    end
    was_in_progress = busy;
    if (model.spec_frame_event)
      spec_frame_set_time = edge_time;
    if (model.err_frame_event)
      err_frame_set_time = edge_time;
    if (model.out_sat_event)
      out_sat_set_time = edge_time;
    if (model.out_sat_x_event)
      out_sat_x_set_time = edge_time;
    if (model.out_sat_y_event)
      out_sat_y_set_time = edge_time;
    if (saturation_armed && !model.saturation_consistent())
      fail($sformatf("model: OUT_SAT %b against OUT_SAT_X %b and OUT_SAT_Y %b at edge %0d after a joint clear",
                     model.out_sat, model.out_sat_x, model.out_sat_y, at));
    if (verbose && (model.spec_frame_event || model.err_frame_event))
      $display("TRACE %0.1f edge %0d frame event spec %0d err %0d", edge_time, at, model.spec_frame_event,
               model.err_frame_event);
    note_access(at, 0);
  endtask

  // stimulus: spectrum and error stream

  stream_item_t stream_queue[$];
  stream_item_t item;
  bit driver_busy;
  int item_position;
  int driven_blocks;
  int driven_word;
  int pushed_blocks;
  int error_noise;
  bit err_pipe_used[2];
  logic err_pipe_valid[2];
  logic err_pipe_first[2];
  logic [55:0] err_pipe_data[2];
  int error_pulse_request;
  int error_pulse_edge;

  function automatic logic [19:0] spectrum_sample(int pattern, int bin, int sample);
    int re;
    int im;
    re = random_range(-512, 511);
    im = random_range(-512, 511);
    if (pattern == PAT_SMALL) begin
      re = random_range(-40, 40);
      im = random_range(-40, 40);
    end else if (pattern == PAT_QUIET || pattern == PAT_SPARSE) begin
      re = random_range(-200, 200);
      im = random_range(-200, 200);
    end else if (pattern == PAT_CLAMP) begin
      re = random_range(300, 511) * (random_range(0, 1) ? 1 : -1);
      im = random_range(300, 511) * (random_range(0, 1) ? 1 : -1);
    end else if (pattern == PAT_TIES && bin % 4 == 1) begin
      re = 508;
      im = -256;
    end else if (pattern == PAT_TIES && bin % 4 == 3) begin
      re = -512;
      im = 256;
    end
    return {im[9:0], re[9:0]};
  endfunction

  // Output word part (0 to 7, real and imaginary of samples 0 to 3) comes from its own input part times the
  // diagonal filter tap (1023 on even words, 1025 on odd ones) plus the other polarization's part of the same bin
  // times 1. The two inputs set here take that sum to the case's value, and leave the other output small.
  function automatic logic [79:0] clamp_case(logic [79:0] data, int part, int kind);
    int own;
    int other;
    own = 0;
    other = 0;

    // all four parts of one polarization, hot or at full scale
    if (kind == CASE_HOT_X || kind == CASE_HOT_Y || kind == CASE_PEAK_Y) begin
      for (int p = 0; p < 4; p++) begin
        if (kind == CASE_PEAK_Y)
          own = random_range(0, 1) ? 511 : -512;
        else
          own = random_range(300, 511) * (random_range(0, 1) ? 1 : -1);
        data[10 * (kind == CASE_HOT_X ? p : p + 4) +: 10] = own[9:0];
      end
      return data;
    end

    case (kind)
      CASE_HIGH: own = random_range(300, 511);
      CASE_LOW: own = random_range(-512, -300);
      // 1023 x 256 = 511.5 LSB, rounded up to 512
      CASE_TIE_HIGH: own = 256;
      // 1025 x -256 - 1 = -512.502 LSB, rounded to -513
      CASE_JUST_LOW: begin
        own = -256;
        other = -1;
      end
      // 1023 x 256 - 1 = 511.498 LSB, rounded to 511, inside the range
      CASE_TOP: begin
        own = 256;
        other = -1;
      end
      // 1025 x -256 = -512.5 LSB, rounded up to -512, inside the range
      CASE_TIE_LOW: own = -256;
      default: return data;
    endcase
    data[10 * part +: 10] = own[9:0];
    data[10 * (part ^ 4) +: 10] = other[9:0];
    return data;
  endfunction

  function automatic bit case_clamps(int kind);
    return kind == CASE_HIGH || kind == CASE_LOW || kind == CASE_TIE_HIGH || kind == CASE_JUST_LOW;
  endfunction

  function automatic logic [13:0] error_sample(int pattern, int bin);
    int re;
    int im;
    re = random_range(-64, 63);
    im = random_range(-64, 63);
    if (pattern == PAT_TIES && bin % 4 == 1) begin
      re = -64;
      im = 1;
    end else if (pattern == PAT_TIES && bin % 4 == 3) begin
      re = -64;
      im = 0;
    end
    return {im[6:0], re[6:0]};
  endfunction

  task automatic drive_stream();
    logic [79:0] data;
    logic [55:0] error_data;
    bit slot_valid;
    bit slot_first;
    bit slot_present;

    // error pins two cycles behind their word
    if (err_pipe_used[0]) begin
      err_in_valid = err_pipe_valid[0];
      err_in_first = err_pipe_first[0];
      err_in_data = err_pipe_data[0];
    end else if (error_pulse_request > 0 || edge_count + 1 == error_pulse_edge) begin
      err_in_valid = 1;
      err_in_first = 1;
      err_in_data = {random32(), random32()};
      if (error_pulse_request > 0)
        error_pulse_request--;
    end else begin
      err_in_valid = error_noise > 0 && random_range(0, 3) == 0;
      err_in_first = 0;
      err_in_data = {random32(), random32()};
    end
    err_pipe_used[0] = err_pipe_used[1];
    err_pipe_valid[0] = err_pipe_valid[1];
    err_pipe_first[0] = err_pipe_first[1];
    err_pipe_data[0] = err_pipe_data[1];
    err_pipe_used[1] = 0;

    if (!driver_busy && stream_queue.size() > 0) begin
      item = stream_queue.pop_front();
      item_position = 0;
      driver_busy = 1;
      if (item.kind == ITEM_BLOCK)
        driven_blocks++;
    end
    spec_in_valid = 0;
    spec_in_first = 0;
    spec_in_data = {random32(), random32(), random32()};
    if (!driver_busy)
      return;

    case (item.kind)
      ITEM_BLOCK: begin
        int word;
        word = item_position;
        for (int s = 0; s < 4; s++)
          data[20*s +: 20] = spectrum_sample(item.pattern, 2 * word + s % 2, s);
        if (word == item.case_word)
          data = clamp_case(data, item.case_part, item.case_kind);
        if (word == item.second_word)
          data = clamp_case(data, item.second_part, item.second_kind);
        if (item.pattern == PAT_SPARSE && random_range(0, 31) == 0)
          data = clamp_case(data, random_range(0, 7), CASE_HIGH);
        spec_in_valid = 1;
        spec_in_first = word == 0 && !item.no_first;
        spec_in_data = data;
        driven_word = word;
        for (int s = 0; s < 4; s++)
          error_data[14*s +: 14] = error_sample(item.pattern, 2 * word + s % 2);
        slot_present = 1;
        slot_valid = 1;
        slot_first = word == 0;
        case (item.err_policy)
          ERR_NONE: slot_valid = 0;
          ERR_MISALIGNED: slot_first = 0;
          ERR_EXTRA_FIRST: if (word == item.err_arg) begin
            slot_first = 1;
            error_data = 0;
          end
          ERR_GAPS: slot_valid = word == 0 || random_range(0, 7) != 0;
          ERR_LATE: begin
            slot_valid = word != 0;
            slot_first = word == 1;
          end
          default: ;
        endcase
        if (slot_present) begin
          err_pipe_used[1] = 1;
          err_pipe_valid[1] = slot_valid;
          err_pipe_first[1] = slot_first;
          err_pipe_data[1] = error_data;
        end
      end
      ITEM_STRAY: begin
        spec_in_valid = 1;
        spec_in_first = 0;
      end
      default: ;
    endcase
    item_position++;
    if (item_position >= item.words)
      driver_busy = 0;
  endtask

  always @(posedge clk) begin
    edge_count++;
    edge_time = $realtime;
    cap_rst_n = rst_n;
    cap_valid = spec_in_valid;
    cap_first = spec_in_first;
    cap_data = spec_in_data;
    cap_err_valid = err_in_valid;
    cap_err_first = err_in_first;
    cap_err_data = err_in_data;
  end

  bit tracking_started;

  always @(negedge clk) begin
    if (tracking_started)
      track_edge();
    drive_stream();
  end

  // APB monitor: read data only on a completing read, ready low through an APB reset

  realtime apb_guard_from;
  realtime apb_guard_until;
  bit apb_monitor_on;

  // the reset takes two pclk edges to reach the slave, which may answer a dropped transfer until then
  realtime apb_reset_fall = -1.0e9;

  always @(negedge presetn) begin
    apb_reset_fall = $realtime;
  end

  function automatic bit answer_before_reset();
    return apb_pready === 1'b1 && $realtime >= apb_reset_fall && $realtime < apb_reset_fall + 2.5 * PCLK_PERIOD;
  endfunction

  always @(negedge pclk) begin
    #1;
    if (apb_monitor_on) begin
      if ($realtime >= apb_guard_from && $realtime <= apb_guard_until && apb_pready === 1'b1)
        fail("apb_pready high during an APB reset or its synchronizer cycles");
      if (!(apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite) && apb_prdata !== 32'h0 &&
          !answer_before_reset())
        fail($sformatf("apb_prdata %h outside a completing read (psel %b penable %b pwrite %b pready %b presetn %b)",
                       apb_prdata, apb_psel, apb_penable, apb_pwrite, apb_pready, presetn));
    end
  end

  // stream tasks

  task automatic push_block(int words = 256, int err_policy = ERR_ALIGNED, int pattern = PAT_RANDOM,
                            int err_arg = 0, bit no_first = 0);
    stream_item_t entry;
    entry.kind = ITEM_BLOCK;
    entry.words = words;
    entry.err_policy = err_policy;
    entry.err_arg = err_arg;
    entry.pattern = pattern;
    entry.no_first = no_first;
    entry.case_kind = CASE_NONE;
    entry.case_word = -1;
    entry.case_part = 0;
    entry.second_kind = CASE_NONE;
    entry.second_word = -1;
    entry.second_part = 0;
    stream_queue.push_back(entry);
    pushed_blocks++;
  endtask

  // a block that never clamps but in one word
  task automatic push_case_block(int word, int part, int kind);
    push_block(256, ERR_NONE, PAT_QUIET);
    stream_queue[stream_queue.size() - 1].case_kind = kind;
    stream_queue[stream_queue.size() - 1].case_word = word;
    stream_queue[stream_queue.size() - 1].case_part = part;
  endtask

  // the same with a second case word
  task automatic push_case_pair(int word, int part, int kind, int second_word, int second_part, int second_kind);
    push_case_block(word, part, kind);
    stream_queue[stream_queue.size() - 1].second_kind = second_kind;
    stream_queue[stream_queue.size() - 1].second_word = second_word;
    stream_queue[stream_queue.size() - 1].second_part = second_part;
  endtask

  task automatic push_idle(int cycles);
    stream_item_t entry;
    entry.kind = ITEM_IDLE;
    entry.words = cycles;
    entry.err_policy = ERR_NONE;
    entry.err_arg = 0;
    entry.pattern = PAT_RANDOM;
    entry.no_first = 0;
    entry.case_kind = CASE_NONE;
    entry.case_word = -1;
    entry.case_part = 0;
    entry.second_kind = CASE_NONE;
    entry.second_word = -1;
    entry.second_part = 0;
    stream_queue.push_back(entry);
  endtask

  task automatic push_stray(int words);
    stream_item_t entry;
    entry.kind = ITEM_STRAY;
    entry.words = words;
    entry.err_policy = ERR_NONE;
    entry.err_arg = 0;
    entry.pattern = PAT_RANDOM;
    entry.no_first = 0;
    entry.case_kind = CASE_NONE;
    entry.case_word = -1;
    entry.case_part = 0;
    entry.second_kind = CASE_NONE;
    entry.second_word = -1;
    entry.second_part = 0;
    stream_queue.push_back(entry);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // waits until the stream is idle and every block has left the core
  task automatic wait_stream_done(int extra = 12);
    while (driver_busy || stream_queue.size() > 0)
      @(negedge clk);
    wait_clk(extra);
  endtask

  task automatic wait_word(int block, int word);
    while (!(driven_blocks > block || (driven_blocks == block && (driven_word >= word || !driver_busy))))
      @(negedge clk);
  endtask

  // APB master

  function automatic access_kind_t classify(bit write, logic [15:0] address);
    if (address[15:13] == 3'b100)
      return write ? ACC_TAP_WRITE : ACC_TAP_READ;
    case (address[15:2])
      14'd0: return write ? ACC_CTRL_WRITE : ACC_CTRL_READ;
      14'd1: return write ? ACC_COMMIT_WRITE : ACC_COMMIT_READ;
      14'd2: return write ? ACC_STATUS_WRITE : ACC_STATUS_READ;
      14'd3: return write ? ACC_STEP_WRITE : ACC_STEP_READ;
      default: return ACC_BAD;
    endcase
  endfunction

  function automatic logic [15:0] tap_address(int subfilter, int bin);
    return 16'h8000 | 16'(subfilter << 11) | 16'(bin << 2);
  endfunction

  task automatic open_access(bit write, logic [15:0] address, logic [31:0] wdata);
    access_kind = classify(write, address);
    access_subfilter = int'(address[12:11]);
    access_bin = int'(address[10:2]);
    access_wdata = wdata;
    access_start = $realtime;
    access_reset_count = reset_count;
    outcomes.delete();
    commit_decided = 0;
    commit_error = 0;
    commit_accept_seen = 0;
    commit_refusal_seen = 0;
    access_open = 1;
    model.access_begin(access_kind, access_subfilter, access_bin, wdata);
  endtask

  function automatic bit outcome_allowed(bit error, logic [31:0] rdata, logic [31:0] mask, output string text);
    text = "";
    foreach (outcomes[i]) begin
      if (outcomes[i].any_data)
        text = {text, $sformatf(" {err %0d any}", outcomes[i].error)};
      else
        text = {text, $sformatf(" {err %0d data %h}", outcomes[i].error, outcomes[i].data)};
      if (outcomes[i].error == error &&
          (outcomes[i].any_data || ((outcomes[i].data ^ rdata) & mask & ~outcomes[i].unknown) == 0))
        return 1;
    end
    return 0;
  endfunction

  // a STATUS read returns the three flags as they stood before one edge
  task automatic check_saturation_access(logic [31:0] wdata, logic [31:0] rdata);
    if (access_kind == ACC_STATUS_WRITE && wdata[13:11] == 3'b111)
      saturation_armed = 1;
    else if (access_kind == ACC_STATUS_WRITE && wdata[13:11] != 3'b000)
      saturation_armed = 0;
    else if (access_kind == ACC_STATUS_READ && saturation_armed) begin
      saturation_checks++;
      if (rdata[11] !== (rdata[12] | rdata[13]))
        fail($sformatf("STATUS %h: OUT_SAT differs from OUT_SAT_X | OUT_SAT_Y after a joint clear", rdata));
    end
  endtask

  task automatic close_access(bit write, logic [15:0] address, logic [31:0] wdata, bit error,
                              logic [31:0] rdata, bit aborted, realtime end_time);
    string text;
    string name;
    bit reset_seen;
    bit met_reset;
    logic [31:0] raced;
    logic [31:0] mask;
    if (outcomes.size() == 0)
      note_access(edge_count, core_in_reset);
    access_open = 0;
    if (verbose)
      $display("TRACE %0.1f apb %s %h wdata %h -> err %b rdata %h%s", $realtime, write ? "write" : "read", address,
               wdata, error, rdata, aborted ? " aborted" : "");
    reset_seen = reset_count != access_reset_count;

    // set up before rst_n last rose, or while it is low, so a core reset may have come before the core served it
    met_reset = reset_seen || access_start < rst_n_rise_time || rst_n !== 1'b1 && access_start >= rst_n_fall_time;
    raced = 0;
    raced[8] = core_reset_set_time >= access_start;
    raced[9] = spec_frame_set_time >= access_start;
    raced[10] = err_frame_set_time >= access_start;
    raced[11] = out_sat_set_time >= access_start;
    raced[12] = out_sat_x_set_time >= access_start;
    raced[13] = out_sat_y_set_time >= access_start;
    if (met_reset && !aborted && access_kind inside {ACC_COMMIT_WRITE, ACC_STATUS_READ, ACC_STATUS_WRITE,
                                                      ACC_STEP_READ, ACC_STEP_WRITE, ACC_TAP_READ, ACC_TAP_WRITE})
      if (error)
        reset_met_refused++;
      else
        reset_met_served++;
    if (!aborted && !error)
      check_saturation_access(wdata, rdata);
    if (access_unchecked) begin
      if (aborted)
        model.access_drop();
      else
        answer_allowed = model.access_end(error, rdata, met_reset, raced);
      return;
    end
    mask = write ? 32'h0 : 32'hffffffff;
    if (access_kind == ACC_STATUS_READ)
      mask = ~model.status_unknown_bits();
    if (aborted) begin
      model.access_drop();
      case (access_kind)
        ACC_TAP_WRITE: begin
          pending_subfilter.push_back(access_subfilter);
          pending_bin.push_back(access_bin);
          pending_old.push_back(model.tap_read(access_subfilter, access_bin));
          pending_old_known.push_back(model.tap_read_known(access_subfilter, access_bin));
          pending_new.push_back(wdata);
          model.tap_forget(access_subfilter, access_bin);
          if (reset_seen)
            model.tap_forget_both(access_subfilter, access_bin);
        end
        ACC_STEP_WRITE: begin
          if (!reset_seen)
            model.maybe_step(wdata[15:0]);
        end
        ACC_STATUS_WRITE: begin
          model.status_unknown |= wdata & 32'h3f00;
          if (wdata[13:11] != 3'b000 && wdata[13:11] != 3'b111)
            saturation_armed = 0;
        end
        // a COMMIT cut before the bench took it for the core's may still have reached the core
        ACC_COMMIT_WRITE: begin
          if (!commit_cut_allowed)
            stimulus_fault("COMMIT cut by an APB reset");
          else if (!commit_decided)
            model.commit_unsure = 1;
        end
        default: ;
      endcase
      return;
    end
    case (access_kind)
      ACC_CTRL_READ: if (error !== 1'b0 || rdata !== {31'h0, freeze_apb})
        fail($sformatf("CTRL read: err %b data %h, expected 0 and %h", error, rdata, freeze_apb));
      ACC_CTRL_WRITE: begin
        if (error !== 1'b0)
          fail("CTRL write ended with pslverr");
        set_freeze_apb(wdata[0], end_time, end_time - clk_period(), end_time + 8 * clk_period(),
                       end_time + 4 * clk_period());
      end
      ACC_COMMIT_READ: if (error !== 1'b0 || rdata !== 32'h0)
        fail($sformatf("COMMIT read: err %b data %h, expected 0 and 0", error, rdata));
      ACC_BAD: if (error !== 1'b1 || rdata !== 32'h0)
        fail($sformatf("access to unlisted address %h: err %b data %h, expected 1 and 0", address, error, rdata));
      ACC_COMMIT_WRITE: begin
        if (!commit_decided) begin
          commit_decided = 1;
          commit_error = core_in_reset ? 1 : !model.commit_write();
        end
        name = event_between(access_start, access_start + 2 * PCLK_PERIOD, "start idle reset");
        if (met_reset)
          stimulus_fault("COMMIT meets a core reset");
        else if (commit_accept_seen && commit_refusal_seen)
          stimulus_fault("COMMIT arrives while FROZEN changes");
        else if (!commit_error && name != "")
          stimulus_fault($sformatf("COMMIT arrives near a block %s", name));
        if (error !== commit_error)
          fail($sformatf("COMMIT write: err %b, expected %b", error, commit_error));
        else if (!error && model.commit_pending)
          fail("COMMIT write completed before its bank swap");
        else if (!error && swap_time < access_start)
          fail("COMMIT write completed without a bank swap");
      end
      default: begin
        if (!outcome_allowed(error, rdata, mask, text))
          fail($sformatf("%s %h: err %b data %h, allowed%s", write ? "write" : "read", address, error, rdata, text));
      end
    endcase

    // the COMMIT is followed edge by edge above, every other effect comes from the model
    if (access_kind == ACC_COMMIT_WRITE)
      model.access_drop();
    else
      void'(model.access_end(error, rdata, met_reset, raced));
    if (error)
      return;
    case (access_kind)
      ACC_TAP_WRITE: begin
        name = event_between(access_start, end_time, "start");
        if (name != "" && writes_in_progress(edge_count))
          stimulus_fault("tap write meets an UPDATE or COPY block start");
      end
      ACC_TAP_READ: begin
        foreach (pending_bin[i])
          if (pending_bin[i] == access_bin && pending_subfilter[i] == access_subfilter) begin
            if (!(rdata == pending_new[i] || !pending_old_known[i] || rdata == pending_old[i]))
              fail($sformatf("tap %0d/%0d after a cut write reads %h, expected %h or %h", access_subfilter,
                             access_bin, rdata, pending_old[i], pending_new[i]));
            model.tap_write(access_subfilter, access_bin, rdata);
            pending_subfilter.delete(i);
            pending_bin.delete(i);
            pending_old.delete(i);
            pending_old_known.delete(i);
            pending_new.delete(i);
            break;
          end
      end
      ACC_STEP_WRITE: begin
        if (event_between(access_start, end_time, "start") != "")
          stimulus_fault("STEP write meets a block start");
      end
      ACC_STEP_READ: if (!model.step_settled) begin
        if (!model.step_allowed(rdata))
          fail($sformatf("STEP after a cut write reads %h, expected %h or %h", rdata, model.step, model.step_other));
        model.settle_step(rdata[15:0]);
      end
      default: ;
    endcase
  endtask

  task automatic set_freeze_apb(bit value, realtime changed, realtime low, realtime high, realtime switch_time);
    if (value == freeze_apb)
      return;
    freeze_old = freeze_core($realtime);
    freeze_apb = value;
    freeze_switch = switch_time;
    freeze_ambiguous_low = low;
    freeze_ambiguous_high = high;
  endtask

  // one server process performs every transfer, so the transfer code is not copied into each caller
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int apb_issued;
  int apb_served;
  bit apb_result_error;
  logic [31:0] apb_result_data;
  bit apb_result_aborted;
  event apb_request_event;
  event apb_done_event;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output bit error, output logic [31:0] rdata, output bit aborted);
    int ticket;
    apb_requests.push_back('{write, address, wdata});
    apb_issued++;
    ticket = apb_issued;
    ->apb_request_event;
    while (apb_served < ticket)
      @(apb_done_event);
    error = apb_result_error;
    rdata = apb_result_data;
    aborted = apb_result_aborted;
  endtask

  always begin
    apb_request_t request;
    bit error;
    logic [31:0] rdata;
    bit aborted;
    while (apb_requests.size() == 0)
      @(apb_request_event);
    request = apb_requests.pop_front();
    serve_transfer(request.write, request.address, request.wdata, error, rdata, aborted);
    apb_result_error = error;
    apb_result_data = rdata;
    apb_result_aborted = aborted;
    apb_served++;
    ->apb_done_event;
  end

  task automatic serve_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                output bit error, output logic [31:0] rdata, output bit aborted);
    int waited;
    realtime end_time;
    aborted = 0;
    error = 0;
    rdata = 0;
    @(negedge pclk);
    if (presetn !== 1'b1) begin
      aborted = 1;
      return;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    open_access(write, address, wdata);
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    forever begin
      #1;
      if (presetn !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        error = apb_pslverr;
        rdata = apb_prdata;
        break;
      end
      @(negedge pclk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
        aborted = 1;
        break;
      end
    end
    end_time = $realtime + PCLK_PERIOD / 2 - 1;
    if (!aborted)
      @(negedge pclk);
    // an idle bus may carry anything: the address stays, direction and data are noise
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 1'($urandom);
    apb_pwdata = $urandom;
    close_access(write, address, wdata, error, rdata, aborted, end_time);
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data, output bit error);
    logic [31:0] rdata;
    bit aborted;
    apb_transfer(1, address, data, error, rdata, aborted);
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_transfer(0, address, 0, error, data, aborted);
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    bit error;
    apb_write(address, data, error);
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
  endtask

  task automatic check_read(logic [15:0] address);
    logic [31:0] data;
    read_reg(address, data);
  endtask

  task automatic set_freeze(bit value);
    write_reg(ADDR_CTRL, {31'h0, value});
  endtask

  task automatic commit(bit expect_error = 0);
    bit error;
    apb_write(ADDR_COMMIT, 1, error);
    if (error !== expect_error)
      fail($sformatf("COMMIT ended with pslverr %b, expected %b", error, expect_error));
  endtask

  task automatic clear_status(logic [31:0] bits = 32'h700);
    write_reg(ADDR_STATUS, bits);
  endtask

  task automatic expect_status(logic [31:0] want, logic [31:0] mask = 32'h703);
    logic [31:0] data;
    bit error;
    apb_read(ADDR_STATUS, data, error);
    if (error || ((data ^ want) & mask & ~model.status_unknown_bits()) != 0)
      fail($sformatf("STATUS %h (err %b), expected %h under mask %h", data, error, want, mask));
  endtask

  // tap values

  function automatic logic [31:0] random_tap(int subfilter);
    int re;
    int im;
    if (subfilter == 0 || subfilter == 3) begin
      re = random_range(-12000, 12000);
      im = random_range(-6000, 6000);
    end else begin
      re = random_range(-5000, 5000);
      im = random_range(-5000, 5000);
    end
    return tap_word(re, im);
  endfunction

  task automatic load_taps(int first_bin, int last_bin);
    for (int sf = 0; sf < 4; sf++)
      for (int bin = first_bin; bin <= last_bin; bin++)
        write_reg(tap_address(sf, bin), random_tap(sf));
  endtask

  task automatic read_taps(int first_bin, int last_bin, int stride = 1);
    logic [31:0] data;
    for (int sf = 0; sf < 4; sf++)
      for (int bin = first_bin; bin <= last_bin; bin += stride)
        read_reg(tap_address(sf, bin), data);
  endtask

  // resets

  task automatic core_reset(int edges);
    @(negedge clk);
    rst_n = 0;
    repeat (edges) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic apb_reset(int edges);
    realtime fall;
    @(negedge pclk);
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    fall = $realtime;
    set_freeze_apb(1, fall, fall - clk_period(), fall + 3 * PCLK_PERIOD + 8 * clk_period(),
                   fall + 2 * PCLK_PERIOD + 4 * clk_period());
    apb_guard_from = fall + 3 * PCLK_PERIOD;
    apb_guard_until = 1.0e9;
    repeat (edges) @(negedge pclk);
    presetn = 1;
    apb_guard_until = $realtime + 1.5 * PCLK_PERIOD;
  endtask

  task automatic power_up();
    set_freeze_apb(1, $realtime, $realtime - clk_period(), $realtime + 3 * PCLK_PERIOD + 8 * clk_period(),
                   $realtime + 2 * PCLK_PERIOD + 4 * clk_period());
    rst_n = 0;
    presetn = 0;
    wait_pclk(6);
    presetn = 1;
    wait_pclk(2);
    @(negedge clk);
    rst_n = 1;
    wait_pclk(6);
    apb_monitor_on = 1;
    expect_status(32'h101, 32'h3f03);
    check_read(ADDR_CTRL);
    check_read(ADDR_STEP);
  endtask

  // full load, commit, steps and release; leaves the core adapting
  task automatic start_adapting(logic [15:0] steps, int last_bin = 511);
    load_taps(0, last_bin);
    commit();
    expect_status(32'h103, 32'h003);
    write_reg(ADDR_STEP, {16'h0, steps});
    check_read(ADDR_STEP);
    clear_status();
    expect_status(32'h003, 32'h703);
    set_freeze(0);
    wait_pclk(2);
  endtask

  task automatic report_figures();
    $display("INFO blocks: update %0d copy %0d hold %0d, qualified update words %0d", update_blocks, copy_blocks,
             hold_blocks, qualified_words);
    $display("INFO output words %0d, samples checked %0d, masked %0d", output_words, checked_samples,
             masked_samples);
    $display("INFO core register accesses that met a core reset: %0d with pslverr, %0d without", reset_met_refused,
             reset_met_served);
    $display("INFO output groups clamped %0d (in out_x %0d, in out_y %0d), possibly clamped on an unknown tap %0d",
             clamped_groups, pol_clamped_groups[0], pol_clamped_groups[1], unsure_groups);
    $display("INFO STATUS reads checked for OUT_SAT = OUT_SAT_X | OUT_SAT_Y: %0d", saturation_checks);
  endtask

  // runs

  // The power window runs from the first update write of block 3, the first with qualified errors after COMMIT,
  // to the last update write of block 14. A word sampled at edge n is written at edge n + 7.
  localparam int WORKLOAD_BLOCKS = 16;
  localparam int WINDOW_FIRST = 3;
  localparam int WINDOW_LAST = 14;
  localparam int ERR_LAG = 2;
  localparam int UPDATE_LATENCY = 5;

  task automatic run_workload();
    int first_edges;
    int base;
    realtime stream_start;
    realtime window_from;
    realtime window_to;
    power_up();
    start_adapting(16'h4653);
    first_edges = output_first_edges.size();
    base = started_blocks.size();
    stream_start = $realtime;
    $display("FIGURE stream_start_ns %0d", int'(stream_start));
    for (int block = 0; block < WORKLOAD_BLOCKS; block++)
      push_block();
    wait_stream_done();
    $display("FIGURE stream_end_ns %0d", int'($realtime));

    // throughput over the 12 block starts inside the window, at the output
    if (output_first_edges.size() - first_edges != WORKLOAD_BLOCKS)
      fail($sformatf("%0d block starts at the output, expected %0d", output_first_edges.size() - first_edges,
                     WORKLOAD_BLOCKS));
    else
      $display("FIGURE cycles_per_block %0d", (output_first_edges[first_edges + WINDOW_LAST] -
                                                output_first_edges[first_edges + WINDOW_FIRST]) /
                                               (WINDOW_LAST - WINDOW_FIRST));
    if (update_blocks != WORKLOAD_BLOCKS)
      fail($sformatf("%0d UPDATE blocks, expected %0d", update_blocks, WORKLOAD_BLOCKS));
    if (qualified_words != (WORKLOAD_BLOCKS - WINDOW_FIRST) * 256)
      fail($sformatf("%0d qualified update words, expected %0d", qualified_words,
                     (WORKLOAD_BLOCKS - WINDOW_FIRST) * 256));

    // power window
    if (started_blocks.size() - base != WORKLOAD_BLOCKS)
      fail($sformatf("%0d blocks started, expected %0d", started_blocks.size() - base, WORKLOAD_BLOCKS));
    else begin
      for (int block = 0; block < WORKLOAD_BLOCKS; block++) begin
        fdeq_block entry;
        entry = started_blocks[base + block];
        if (entry.mode != MODE_UPDATE || !entry.complete || entry.qualifying != (block >= WINDOW_FIRST))
          fail($sformatf("workload block %0d: mode %0d complete %0d qualifying %0d", block, entry.mode,
                         entry.complete, entry.qualifying));
        if (block > 0 && block_first_time[base + block] - block_last_time[base + block - 1] > 1.5 * clk_period())
          fail($sformatf("workload block %0d does not follow block %0d back to back", block, block - 1));
      end
      window_from = block_first_time[base + WINDOW_FIRST] + (ERR_LAG + UPDATE_LATENCY) * clk_period();
      window_to = block_last_time[base + WINDOW_LAST] + (ERR_LAG + UPDATE_LATENCY) * clk_period();
      $display("FIGURE power_from_ns %0d", int'($floor(window_from)));
      $display("FIGURE power_to_ns %0d", int'($ceil(window_to)));
    end

    set_freeze(1);
    wait_pclk(2);
    expect_status(32'h003, 32'h003);
    read_taps(0, 511, 7);
    read_taps(504, 511);
  endtask

  // hand-worked cases of the number formats, so a model fault is not mistaken for a design fault
  task automatic check_model_case(string name, int got, int want);
    if (got != want)
      fail($sformatf("model case %s gives %0d, expected %0d", name, got, want));
  endtask

  task automatic check_model_cases();
    check_model_case("history 509", history_part(509), 127);
    check_model_case("history 505", history_part(505), 126);
    check_model_case("history -512", history_part(-512), -128);
    check_model_case("history -2", history_part(-2), 0);
    check_model_case("history -3", history_part(-3), -1);
    check_model_case("tap 32760", filter_tap_part(32760), 2047);
    check_model_case("tap 32743", filter_tap_part(32743), 2046);
    check_model_case("tap -32768", filter_tap_part(-32768), -2047);
    check_model_case("tap -8", filter_tap_part(-8), 0);
    check_model_case("tap -9", filter_tap_part(-9), -1);
    check_model_case("output 256", output_part(256), 1);
    check_model_case("output -256", output_part(-256), 0);
    check_model_case("output -257", output_part(-257), -1);
    check_model_case("output high", output_part(2 * 2047 * 511), 511);
    check_model_case("output low", output_part(-2 * 2047 * 511), -512);
    check_model_case("step 0", delta_part(-16384, 0), -16384);
    check_model_case("step 14 tie", delta_part(8192, 14), 1);
    check_model_case("step 14 negative tie", delta_part(-8192, 14), -1);
    check_model_case("step 14 below", delta_part(-8191, 14), 0);
    check_model_case("step 15", delta_part(16384, 15), 0);
    check_model_case("step 1 negative tie", delta_part(-3, 1), -2);
    check_model_case("step 2 negative", delta_part(-5, 2), -1);
    check_model_case("step 4 negative tie", delta_part(-24, 4), -2);
    check_model_case("tap high", tap_sum(32767, 16384), 32767);
    check_model_case("tap low", tap_sum(-30000, -2768), -32768);
    check_model_case("tap inside", tap_sum(-30000, -2767), -32767);
  endtask

  task automatic run_taps();
    logic [31:0] data;
    bit error;
    logic [31:0] extremes[8];
    check_model_cases();
    power_up();

    // both taps of a word, read-modify-write keeps the neighbour
    for (int sf = 0; sf < 4; sf++) begin
      write_reg(tap_address(sf, 10), tap_word(1000 + sf, -1000 - sf));
      write_reg(tap_address(sf, 11), tap_word(-2000 - sf, 2000 + sf));
      check_read(tap_address(sf, 10));
      check_read(tap_address(sf, 11));
      write_reg(tap_address(sf, 10), tap_word(-32768, 32767));
      check_read(tap_address(sf, 11));
      check_read(tap_address(sf, 10));
      write_reg(tap_address(sf, 11), tap_word(32767, -32768));
      check_read(tap_address(sf, 10));
      check_read(tap_address(sf, 11));
    end

    // address decoding
    apb_read(16'h8000 | 16'(3 << 11) | 16'(11 << 2) | 16'h3, data, error);
    apb_read(16'h0010, data, error);
    apb_write(16'h0010, 32'hffffffff, error);
    apb_read(16'h7ffc, data, error);
    apb_read(16'ha000, data, error);
    apb_write(16'hfffc, 32'h1, error);
    check_read(ADDR_COMMIT);
    check_read(ADDR_CTRL);
    write_reg(ADDR_STEP, 32'hffff1234);
    check_read(ADDR_STEP);
    write_reg(ADDR_STEP, 32'h0000ffff);
    write_reg(ADDR_CTRL, 32'hfffffffe);
    check_read(ADDR_CTRL);
    write_reg(ADDR_CTRL, 32'h1);
    check_read(ADDR_CTRL);
    write_reg(ADDR_STATUS, 32'h3);
    expect_status(32'h101, 32'h703);

    // extreme taps: load the whole bank, with the rounding edge in bins 16 to 47
    extremes = '{32'h7fff7fff, 32'h80008000, 32'h7ff87ff8, 32'h7ff77ff7, 32'h80018001, 32'h7fef8010,
                 32'h00088008, 32'hfff80007};
    load_taps(0, 511);
    for (int sf = 0; sf < 4; sf++)
      for (int bin = 16; bin < 48; bin++)
        write_reg(tap_address(sf, bin), bin < 24 ? extremes[bin - 16] :
                  tap_word(32760 + (bin % 8), bin % 2 ? -32768 : 32760 + ((bin + sf) % 8)));
    read_taps(16, 47, 3);
    commit();
    push_block(256, ERR_NONE);
    push_block(256, ERR_NONE, PAT_SMALL);
    push_block(256, ERR_NONE);
    wait_stream_done();

    // steps 14, 13, 15 and 0 with ties, then 0, 1, 14 and 2
    write_reg(ADDR_STEP, 32'h0fde);
    check_read(ADDR_STEP);
    set_freeze(0);
    wait_pclk(2);
    for (int block = 0; block < 6; block++)
      push_block(256, ERR_ALIGNED, PAT_TIES);
    wait_stream_done();
    set_freeze(1);
    wait_pclk(2);
    expect_status(32'h003, 32'h003);
    read_taps(0, 63);
    read_taps(64, 511, 5);
    write_reg(ADDR_STEP, 32'h2e10);
    set_freeze(0);
    wait_pclk(2);
    for (int block = 0; block < 5; block++)
      push_block(256, ERR_ALIGNED, PAT_TIES);
    wait_stream_done();
    set_freeze(1);
    wait_pclk(2);
    read_taps(0, 63);
    read_taps(64, 511, 9);
  endtask

  task automatic run_frames();
    power_up();
    start_adapting(16'h5463);

    // R1: UPDATE interrupted after word 3 and after word 100, each followed by a full block
    for (int block = 0; block < 4; block++)
      push_block();
    push_block(4);
    push_idle(20);
    push_block();
    push_block(101);
    push_block();
    push_block();
    wait_stream_done();

    // head buffer: an UPDATE block, a block of one word, then a new block one cycle later
    push_block();
    push_block(1);
    push_block();
    push_block();
    push_block(1);
    push_idle(1);
    push_block();
    push_block();
    wait_stream_done();

    // R8: an interrupted block, then the three blocks whose errors pair with it
    push_block();
    push_block();
    push_block(180);
    push_block();
    push_block();
    push_block();
    push_block();
    wait_stream_done();
    expect_status(32'h200, 32'h700);
    clear_status();
    expect_status(32'h000, 32'h700);

    // misaligned error blocks
    push_block(256, ERR_MISALIGNED);
    push_block(256, ERR_LATE);
    push_block(256, ERR_EXTRA_FIRST, PAT_RANDOM, 77);
    push_block(256, ERR_GAPS);
    push_block(256, ERR_NONE);
    push_block();
    push_block();
    push_block();
    wait_stream_done();
    expect_status(32'h400, 32'h700);
    clear_status();
    expect_status(32'h000, 32'h700);

    // an error block with no first marker at all leaves the flags alone
    error_noise = 1;
    push_block(256, ERR_NONE);
    push_idle(30);
    push_block();
    push_block();
    wait_stream_done();
    expect_status(32'h000, 32'h700);

    // a first marker outside any block
    error_noise = 0;
    push_idle(40);
    fork
      begin
        wait_clk(20);
        error_pulse_request = 1;
      end
    join
    wait_stream_done();
    expect_status(32'h400, 32'h700);
    clear_status();

    // stray words, after a complete block and after an interruption
    push_block();
    push_stray(3);
    push_idle(10);
    push_block();
    wait_stream_done();
    expect_status(32'h200, 32'h700);
    clear_status();
    push_block(50);
    push_idle(2);
    push_stray(5);
    push_block();
    push_block(256, ERR_ALIGNED, PAT_RANDOM, 0, 1);
    push_block();
    wait_stream_done();
    expect_status(32'h600, 32'h700);
    clear_status();
    expect_status(32'h000, 32'h700);

    // ending with a sample of the adapted taps
    set_freeze(1);
    wait_pclk(2);
    expect_status(32'h003, 32'h703);
    read_taps(0, 15);
    read_taps(100, 511, 37);
  endtask

  task automatic run_review();
    // R1: COPY, idle gap, tap load, COMMIT at once, unfreeze
    power_up();
    start_adapting(16'h3333);
    for (int block = 0; block < 5; block++)
      push_block();
    wait_word(5, 120);
    push_block();
    push_idle(300);
    set_freeze(1);
    wait_stream_done();
    if (copy_blocks != 1)
      fail($sformatf("%0d COPY blocks, expected 1", copy_blocks));
    expect_status(32'h003, 32'h003);
    for (int sf = 0; sf < 4; sf++)
      for (int bin = 0; bin < 12; bin++)
        write_reg(tap_address(sf, bin), random_tap(sf));
    commit();
    set_freeze(0);
    wait_pclk(2);
    for (int block = 0; block < 5; block++)
      push_block();
    wait_stream_done();

    // the same after an UPDATE block that was interrupted, and a stop with the stream running
    push_block(3);
    push_idle(30);
    wait_stream_done();
    set_freeze(1);
    wait_pclk(2);
    expect_status(32'h003, 32'h003);
    for (int sf = 0; sf < 4; sf++)
      for (int bin = 0; bin < 8; bin++)
        write_reg(tap_address(sf, bin), random_tap(sf));
    commit();
    set_freeze(0);
    wait_pclk(2);
    push_block();
    push_block();
    push_block();
    wait_stream_done();

    // back-to-back blocks after each swap: COMMIT, then an immediate restart
    set_freeze(1);
    wait_pclk(2);
    for (int sf = 0; sf < 4; sf++)
      for (int bin = 0; bin < 8; bin++)
        write_reg(tap_address(sf, bin), random_tap(sf));
    commit();
    set_freeze(0);
    wait_pclk(2);
    push_block();
    push_block();
    push_block();
    push_block();
    wait_stream_done();
    set_freeze(1);
    wait_pclk(2);
    read_taps(0, 9);
  endtask

  task automatic run_modes();
    logic [31:0] data;
    bit error;
    int base;
    power_up();
    start_adapting(16'h2345);

    // freeze during an UPDATE block, COPY back to back, then HOLD; refused accesses while adapting
    base = pushed_blocks;
    for (int block = 0; block < 7; block++)
      push_block();
    wait_word(base + 4, 20);
    apb_read(tap_address(1, 3), data, error);
    apb_write(tap_address(2, 3), 32'h12345678, error);
    commit(1);
    wait_word(base + 5, 100);
    set_freeze(1);
    wait_stream_done();
    if (copy_blocks != 1)
      fail($sformatf("%0d COPY blocks, expected 1", copy_blocks));
    expect_status(32'h003, 32'h003);
    read_taps(0, 7);
    read_taps(250, 255);

    // R5: COMMIT during HOLD blocks, then tap reads and writes at once, at several offsets
    for (int offset = 0; offset < 3; offset++) begin
      for (int sf = 0; sf < 4; sf++)
        for (int bin = 0; bin < 6; bin++)
          write_reg(tap_address(sf, bin + 64 * offset), random_tap(sf));
      base = pushed_blocks;
      for (int block = 0; block < 3; block++)
        push_block();
      wait_word(base + 1, 30 + 80 * offset);
      commit();
      for (int sf = 0; sf < 4; sf++) begin
        check_read(tap_address(sf, 1 + 64 * offset));
        write_reg(tap_address(sf, 2 + 64 * offset), random_tap(sf));
        check_read(tap_address(sf, 2 + 64 * offset));
      end
      wait_stream_done();
    end
    expect_status(32'h003, 32'h003);

    // S5: COMMIT with blocks back to back, FREEZE cleared about 50 cycles after the swap
    for (int sf = 0; sf < 4; sf++)
      for (int bin = 0; bin < 16; bin++)
        write_reg(tap_address(sf, bin * 31), random_tap(sf));
    base = pushed_blocks;
    for (int block = 0; block < 8; block++)
      push_block();
    wait_word(base + 1, 150);
    commit();
    wait_word(base + 2, 50);
    set_freeze(0);
    wait_stream_done();

    // S2: freeze during an UPDATE block and the stream stopping after it
    base = pushed_blocks;
    push_block();
    push_block();
    wait_word(base + 2, 150);
    set_freeze(1);
    wait_stream_done();
    expect_status(32'h003, 32'h003);
    read_taps(0, 3);
    read_taps(300, 303);
    commit();
    expect_status(32'h003, 32'h003);
    push_block();
    push_block();
    wait_stream_done();

    // S1: freeze with the stream idle, loads, and the stream restarting before COMMIT
    set_freeze(0);
    wait_pclk(2);
    push_block();
    push_block();
    wait_stream_done();
    set_freeze(1);
    wait_pclk(3);
    expect_status(32'h003, 32'h003);
    for (int sf = 0; sf < 4; sf++)
      for (int bin = 0; bin < 10; bin++)
        write_reg(tap_address(sf, bin), random_tap(sf));
    push_block();
    push_block();
    wait_stream_done();
    if (copy_blocks != 1)
      fail($sformatf("%0d COPY blocks, expected 1", copy_blocks));
    read_taps(0, 9);
    commit();
    push_block();
    wait_stream_done();

    // an interrupted COPY block followed by a COPY block
    set_freeze(0);
    wait_pclk(2);
    base = pushed_blocks;
    push_block();
    push_block();
    push_block(90);
    push_block();
    push_block();
    wait_word(base + 2, 100);
    set_freeze(1);
    wait_stream_done();
    if (copy_blocks != 3)
      fail($sformatf("%0d COPY blocks, expected 3", copy_blocks));
    expect_status(32'h203, 32'h203);
    clear_status();

    // an interrupted COPY block followed by an idle gap: FROZEN at once, the next block is HOLD
    set_freeze(0);
    wait_pclk(2);
    base = pushed_blocks;
    push_block();
    push_block();
    push_block(120);
    push_idle(40);
    push_block();
    wait_word(base + 2, 60);
    set_freeze(1);
    wait_stream_done();
    if (copy_blocks != 4)
      fail($sformatf("%0d COPY blocks, expected 4", copy_blocks));
    expect_status(32'h203, 32'h203);
    clear_status();
    read_taps(0, 3);
    read_taps(238, 243);

    // COMMIT pending with the stream stopped
    base = pushed_blocks;
    push_block();
    push_block();
    wait_word(base + 2, 190);
    commit();
    wait_stream_done();
    push_block();
    wait_stream_done();

    // unfreeze at several offsets with the stream running
    for (int offset = 0; offset < 3; offset++) begin
      base = pushed_blocks;
      for (int block = 0; block < 5; block++)
        push_block();
      wait_word(base + 1, 40 + 90 * offset);
      set_freeze(0);
      wait_word(base + 2, 20 + 60 * offset);
      set_freeze(1);
      apb_write(tap_address(offset, 5), 32'h12345678, error);
      apb_read(tap_address(offset, 5), data, error);
      commit(1);
      expect_status(32'h002, 32'h003);
      wait_stream_done();
    end

    // FREEZE cleared while FROZEN is still set, with the stream idle: accesses still served
    expect_status(32'h003, 32'h003);
    set_freeze(0);
    wait_pclk(2);
    write_reg(tap_address(2, 7), random_tap(2));
    check_read(tap_address(2, 7));
    expect_status(32'h003, 32'h003);
    push_block();
    push_block();
    wait_stream_done();
    set_freeze(1);
    wait_pclk(2);
    read_taps(4, 8);
  endtask

  // an access cut by a core reset at every clk edge of its transfer
  task automatic sweep_core_reset(access_kind_t kind, int span);
    logic [31:0] data;
    bit error;
    for (int offset = 0; offset < span; offset++) begin
      fork
        begin
          case (kind)
            ACC_TAP_WRITE: apb_write(tap_address(offset % 4, offset), 32'h0bad0bad, error);
            ACC_TAP_READ: apb_read(tap_address(offset % 4, offset), data, error);
            ACC_STEP_WRITE: apb_write(ADDR_STEP, 32'h1111 * (offset % 15), error);
            default: apb_read(ADDR_STATUS, data, error);
          endcase
        end
        begin
          wait_pclk(1);
          wait_clk(offset);
          core_reset(4);
        end
      join
      check_read(ADDR_STATUS);
      wait_pclk(4);
      expect_status(32'h101, 32'h103);
      check_read(ADDR_STEP);
    end
  endtask

  // a STATUS clear cut by a core reset, with ERR_FRAME raised at the first edge that takes words again. A clear
  // left high across the reset is refused, so ERR_FRAME must stay set.
  task automatic sweep_stale_clear(int span);
    bit error;
    for (int offset = 0; offset < span; offset++) begin
      fork
        apb_write(ADDR_STATUS, 32'h700, error);
        begin
          wait_pclk(1);
          wait_clk(offset);
          core_reset(4);
          error_pulse_edge = edge_count + 4;
        end
      join
      check_read(ADDR_STATUS);
      wait_pclk(4);
      expect_status(32'h501, 32'h503);
    end
    error_pulse_edge = -1;
    clear_status();
    expect_status(32'h001, 32'h703);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit error;
    power_up();

    // core reset across a transfer, and an access in the first cycle after
    sweep_core_reset(ACC_STATUS_READ, 70);
    sweep_stale_clear(70);
    sweep_core_reset(ACC_TAP_WRITE, 70);
    sweep_core_reset(ACC_STEP_WRITE, 40);

    // R3: core reset alone in mid-block while adapting, at its minimum length
    start_adapting(16'h4444);
    for (int block = 0; block < 8; block++)
      push_block();
    wait_word(5, 140);
    core_reset(4);
    fork
      begin
        apb_read(ADDR_STATUS, data, error);
        apb_read(ADDR_CTRL, data, error);
        wait_pclk(4);
        expect_status(32'h301, 32'h303);
        check_read(ADDR_STEP);
        check_read(ADDR_CTRL);
        apb_write(tap_address(0, 0), 32'h1, error);
      end
    join
    wait_stream_done();
    if (update_blocks != 5)
      fail($sformatf("%0d UPDATE blocks before the reset, expected 5", update_blocks));

    // HOLD whatever FREEZE holds: a loaded idle bank survives two blocks
    for (int sf = 0; sf < 4; sf++)
      for (int bin = 0; bin < 8; bin++)
        write_reg(tap_address(sf, bin * 60), random_tap(sf));
    push_block();
    push_block();
    wait_stream_done();
    if (update_blocks != 5)
      fail($sformatf("%0d UPDATE blocks after the reset, expected none", update_blocks - 5));
    expect_status(32'h301, 32'h303);
    for (int sf = 0; sf < 4; sf++)
      for (int bin = 0; bin < 8; bin++)
        check_read(tap_address(sf, bin * 60));

    // reload, COMMIT and resumed adaptation with FREEZE still clear
    clear_status();
    expect_status(32'h001, 32'h703);
    load_taps(0, 511);
    write_reg(ADDR_STEP, 32'h3456);
    commit();
    expect_status(32'h003, 32'h003);
    for (int block = 0; block < 6; block++)
      push_block();
    wait_stream_done();
    if (update_blocks != 11)
      fail($sformatf("%0d UPDATE blocks after the reload, expected 6", update_blocks - 5));
    set_freeze(1);
    wait_pclk(2);
    read_taps(0, 511, 31);

    // a core reset at the minimum length with the stream idle, then an access in its first cycle
    core_reset(4);
    apb_read(ADDR_STATUS, data, error);
    wait_pclk(4);
    expect_status(32'h101, 32'h103);
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    bit error;
    bit read_error;
    int base;
    power_up();
    start_adapting(16'h5555);

    // APB reset alone in mid-block while adapting: the next block is COPY, the core keeps its state
    for (int block = 0; block < 6; block++)
      push_block();
    wait_word(4, 90);
    apb_reset(4);
    wait_pclk(2);
    check_read(ADDR_CTRL);
    check_read(ADDR_STEP);
    wait_stream_done();
    if (copy_blocks != 1)
      fail($sformatf("%0d COPY blocks after the APB reset, expected 1", copy_blocks));
    expect_status(32'h003, 32'h003);
    read_taps(0, 5);

    // APB reset across a transfer, and an access in the first cycle after it ends
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset < 14; offset++) begin
        fork
          begin
            case (kind)
              0: apb_write(tap_address(offset % 4, 100 + offset), random_tap(offset % 4), error);
              1: apb_read(tap_address(offset % 4, 100 + offset), data, error);
              2: apb_write(ADDR_STEP, 32'h1000 + offset, error);
              default: apb_write(ADDR_STATUS, 32'h700, error);
            endcase
          end
          begin
            wait_pclk(offset);
            apb_reset(4);
          end
        join
        wait_pclk(1);
        check_read(ADDR_STEP);
        check_read(tap_address(offset % 4, 100 + offset));
        check_read(ADDR_CTRL);
      end

    // the core keeps its flags through an APB reset; adaptation resumes
    set_freeze(0);
    wait_pclk(2);
    for (int block = 0; block < 4; block++)
      push_block();
    wait_stream_done();
    set_freeze(1);
    wait_pclk(2);
    read_taps(100, 113);

    // a COMMIT held in the core until a block start and cut by an APB reset. The STATUS read after the reset
    // waits for it and must end without an error. The model leaves the banks and LOADED unknown after a COMMIT
    // that may not have reached the core, until the next core reset.
    commit_cut_allowed = 1;
    for (int trial = 0; trial < 12; trial++) begin
      core_reset(4);
      wait_pclk(6);
      base = pushed_blocks;
      if (trial % 2)
        push_idle(1);
      push_block();
      push_block();
      wait_word(base + 1, 40);
      fork
        apb_write(ADDR_COMMIT, 1, error);
        begin
          wait_pclk(1 + trial / 2);
          apb_reset(4);
          wait_pclk(1);
          apb_read(ADDR_STATUS, data, read_error);
          if (read_error)
            fail("STATUS read after an APB reset that cut a COMMIT ended with pslverr");
        end
      join
      wait_stream_done();
      expect_status(32'h103, 32'h103);
    end
    commit_cut_allowed = 0;
  endtask

  // both resets together from a random point of the traffic
  task automatic run_dual_reset();
    logic [31:0] data;
    bit error;
    power_up();
    for (int round = 0; round < 6; round++) begin
      int core_delay;
      int apb_delay;
      int core_edges;
      int apb_edges;
      start_adapting(16'h1000 + 16'(random_range(0, 16'h0fff)), 63);
      push_block();
      push_block();
      push_block(random_range(1, 256));
      push_block();
      wait_clk(random_range(0, 700));
      stream_queue.delete();
      core_delay = random_range(0, 12);
      apb_delay = random_range(0, 2);
      core_edges = random_range(0, 1) ? 4 : random_range(4, 40);
      apb_edges = random_range(0, 1) ? 4 : random_range(4, 8);
      fork
        begin
          if (random_range(0, 1))
            apb_read(ADDR_STATUS, data, error);
          else
            apb_write(tap_address(1, 1), 32'h5a5a5a5a, error);
        end
        begin
          wait_pclk(apb_delay);
          apb_reset(apb_edges);
        end
        begin
          wait_clk(core_delay);
          core_reset(core_edges);
        end
      join
      wait_stream_done();
      wait_pclk(6);
      expect_status(32'h101, 32'h103);
      check_read(ADDR_CTRL);
      check_read(ADDR_STEP);
      clear_status();
      push_block();
      wait_stream_done();
      expect_status(32'h001, 32'h703);
    end
  endtask

  // core register accesses set up around a core reset

  localparam int SETUP_BEFORE_FALL = 0;
  localparam int SETUP_IN_RESET = 1;
  localparam int SETUP_AFTER_RISE = 2;
  localparam int MARKER_SUBFILTER = 3;
  localparam int MARKER_BIN = 500;
  localparam logic [31:0] MARKER_IDLE = 32'h13572468;
  localparam logic [31:0] MARKER_ACTIVE = 32'h75318642;

  int trial_count;
  int violations;
  string trial_kind;
  int trial_length;
  int trial_phase;
  realtime trial_delay;
  string trial_setup;
  int sweep_trials[string];
  int sweep_violations[string];

  function automatic string kind_name(access_kind_t kind);
    case (kind)
      ACC_STEP_WRITE: return "step_write";
      ACC_COMMIT_WRITE: return "commit";
      ACC_TAP_WRITE: return "tap_write";
      ACC_STATUS_READ: return "status_read";
      ACC_STATUS_WRITE: return "status_clear";
      ACC_TAP_READ: return "tap_read";
      default: return "other";
    endcase
  endfunction

  // setup edge counted in pclk cycles before the fall of rst_n, while it is low, or after its rise
  function automatic string setup_label(realtime setup);
    if (setup <= rst_n_fall_time)
      return $sformatf("-%0d", int'($floor((rst_n_fall_time - setup) / PCLK_PERIOD)) + 1);
    if (setup < rst_n_rise_time)
      return $sformatf("low%0d", int'($floor((setup - rst_n_fall_time) / PCLK_PERIOD)) + 1);
    return $sformatf("+%0d", int'($floor((setup - rst_n_rise_time) / PCLK_PERIOD)) + 1);
  endfunction

  task automatic violation(string message);
    string key;
    key = {trial_kind, " ", trial_setup};
    if (!sweep_violations.exists(key))
      sweep_violations[key] = 0;
    sweep_violations[key]++;
    violations++;
    $display("VIOLATION %s length %0d phase %0d (fall %0.3f ns after pclk falls) setup %s: %s", trial_kind,
             trial_length, trial_phase, trial_delay, trial_setup, message);
  endtask

  // a transfer that the model judges only at its end (answer_allowed), not edge by edge
  task automatic unchecked_transfer(bit write, logic [15:0] address, logic [31:0] wdata, output bit error,
                                    output logic [31:0] rdata, output realtime setup);
    bit aborted;
    access_unchecked = 1;
    apb_transfer(write, address, wdata, error, rdata, aborted);
    access_unchecked = 0;
    setup = access_start;
  endtask

  task automatic read_back(logic [15:0] address, output logic [31:0] data);
    bit error;
    realtime setup;
    unchecked_transfer(0, address, 0, error, data, setup);
    if (error)
      fail($sformatf("read back of %h after a core reset ended with pslverr", address));
  endtask

  task automatic know_tap(int subfilter, int bin);
    if (!model.tap_read_known(subfilter, bin))
      write_reg(tap_address(subfilter, bin), random32());
  endtask

  // After a mismatch the model takes the tap as read, and knows it only when the access could have left it.
  task automatic expect_tap(int subfilter, int bin, logic [31:0] value, bit plausible, string message);
    if (model.tap_read_known(subfilter, bin) && value == model.tap_read(subfilter, bin))
      return;
    if (model.tap_read_known(subfilter, bin))
      violation($sformatf("%s, model %h", message, model.tap_read(subfilter, bin)));
    else
      violation($sformatf("%s, not known to the model", message));
    model.settle_tap(subfilter, bin, value, plausible);
  endtask

  task automatic reset_access_trial(access_kind_t kind, int length, int phase, int anchor, int cycle);
    int subfilter;
    int bin;
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [31:0] old_tap;
    bit issued;
    bit error;
    logic [31:0] rdata;
    realtime setup;
    realtime reference;
    logic [31:0] value;
    logic [31:0] other;
    bit status_ok;
    bit marker_known;
    int violations_before;
    string key;

    if (!model.at_reset_state())
      fail("core reset trial starts outside the reset state");

    // operands; a tap access takes the bank that is idle in the reset bank state
    trial_count++;
    subfilter = trial_count % 4;
    bin = 64 + trial_count % 64;
    write = kind == ACC_STEP_WRITE || kind == ACC_COMMIT_WRITE || kind == ACC_TAP_WRITE || kind == ACC_STATUS_WRITE;
    wdata = 0;
    old_tap = 0;
    case (kind)
      ACC_STEP_WRITE: begin
        address = ADDR_STEP;
        wdata = 32'h2000 + 32'(trial_count % 4096);
      end
      ACC_COMMIT_WRITE: begin
        address = ADDR_COMMIT;
        wdata = 1;
      end
      ACC_STATUS_WRITE: begin
        address = ADDR_STATUS;
        wdata = 32'h100;
      end
      ACC_STATUS_READ: begin
        address = ADDR_STATUS;
        clear_status(32'h100);
      end
      default: begin
        address = tap_address(subfilter, bin);
        know_tap(subfilter, bin);
        know_tap(subfilter, bin ^ 1);
        old_tap = model.tap_read(subfilter, bin);
        wdata = old_tap ^ (random32() | 32'h00010001);
      end
    endcase

    // reset phase clk cycles after the third falling pclk edge, access at the chosen pclk edge
    issued = 0;
    @(negedge pclk);
    fork
      begin
        wait_pclk(3);
        reference = $realtime;
        repeat (phase) @(negedge clk);
        core_reset(length);
      end
      begin
        bit skip;
        skip = 0;
        case (anchor)
          SETUP_BEFORE_FALL: wait_pclk(3 - cycle);
          SETUP_IN_RESET: begin
            @(negedge rst_n);
            if (reference + cycle * PCLK_PERIOD < $realtime + length * clk_period())
              wait_pclk(cycle - 1);
            else
              skip = 1;
          end
          default: begin
            @(posedge rst_n);
            wait_pclk(cycle - 1);
          end
        endcase
        if (!skip) begin
          unchecked_transfer(write, address, wdata, error, rdata, setup);
          issued = 1;
        end
      end
    join
    while ($realtime < rst_n_rise_time + 5 * PCLK_PERIOD)
      @(negedge pclk);
    if (!issued)
      return;

    trial_kind = kind_name(kind);
    trial_length = length;
    trial_phase = phase;
    trial_delay = rst_n_fall_time - reference;
    trial_setup = setup_label(setup);
    key = {trial_kind, " ", trial_setup};
    if (!sweep_trials.exists(key))
      sweep_trials[key] = 0;
    sweep_trials[key]++;
    violations_before = violations;

    // read back what the access could have changed, against the model
    case (kind)
      ACC_STEP_WRITE: begin
        read_back(ADDR_STEP, value);
        if (!model.step_allowed(value))
          violation($sformatf("pslverr %b, STEP reads %h after a write of %h, model %h%s", error, value, wdata,
                              model.step, model.step_settled ? "" : $sformatf(" or %h", model.step_other)));
        model.settle_step(value[15:0]);
      end
      ACC_COMMIT_WRITE: begin
        read_back(ADDR_STATUS, value);
        read_back(tap_address(MARKER_SUBFILTER, MARKER_BIN), other);

        // LOADED settles whether the COMMIT swapped, and the marker must agree
        status_ok = model.status_allowed(value);
        model.settle_status(value);
        marker_known = model.tap_read_known(MARKER_SUBFILTER, MARKER_BIN);
        if (!status_ok || !marker_known || other != model.tap_read(MARKER_SUBFILTER, MARKER_BIN))
          violation($sformatf("pslverr %b, STATUS reads %h and the idle bank's marker %h, model %h and %h%s", error,
                              value, other, model.status(), model.tap_read(MARKER_SUBFILTER, MARKER_BIN),
                              marker_known ? "" : " (unknown)"));
      end
      ACC_TAP_WRITE: begin
        read_back(address, value);
        read_back(tap_address(subfilter, bin ^ 1), other);
        expect_tap(subfilter, bin, value, value == old_tap || value == wdata,
                   $sformatf("pslverr %b, tap %0d/%0d reads %h, old %h, written %h", error, subfilter, bin, value,
                             old_tap, wdata));
        expect_tap(subfilter, bin ^ 1, other, 0,
                   $sformatf("pslverr %b, neighbour tap %0d/%0d reads %h", error, subfilter, bin ^ 1, other));
      end
      ACC_STATUS_READ: begin
        read_back(ADDR_STATUS, value);
        if (!answer_allowed)
          violation($sformatf("pslverr %b, read %h", error, rdata));
        if (!model.status_allowed(value))
          violation($sformatf("STATUS reads %h after a read, model %h", value, model.status()));
        model.settle_status(value);
      end
      ACC_STATUS_WRITE: begin
        read_back(ADDR_STATUS, value);
        if (!model.status_allowed(value))
          violation($sformatf("pslverr %b, STATUS reads %h after clearing CORE_RESET, model %h under mask %h", error,
                              value, model.status(), ~model.status_unknown_bits()));
        model.settle_status(value);
      end
      default: begin
        read_back(address, value);
        if (!answer_allowed)
          violation($sformatf("pslverr %b, tap %0d/%0d read %h, holds %h", error, subfilter, bin, rdata, old_tap));
        expect_tap(subfilter, bin, value, 0, $sformatf("tap %0d/%0d reads %h after a read", subfilter, bin, value));
      end
    endcase

    // a kept effect or a breach leaves the core outside the reset state, so it is reset again
    if (!model.at_reset_state() || violations != violations_before) begin
      core_reset(4);
      wait_pclk(6);
    end
  endtask

  task automatic run_core_reset_access();
    access_kind_t kinds[6];
    int lengths[4];
    string labels[10];
    string line;
    string key;
    kinds = '{ACC_STEP_WRITE, ACC_COMMIT_WRITE, ACC_TAP_WRITE, ACC_STATUS_READ, ACC_STATUS_WRITE, ACC_TAP_READ};
    lengths = '{4, 5, 9, 20};
    labels = '{"-3", "-2", "-1", "low1", "low2", "+1", "+2", "+3", "+4", "+5"};
    trial_count = 0;
    violations = 0;
    power_up();

    // a marker tap in each bank, so that a swap can be seen after the reset
    write_reg(tap_address(MARKER_SUBFILTER, MARKER_BIN), MARKER_IDLE);
    commit();
    write_reg(tap_address(MARKER_SUBFILTER, MARKER_BIN), MARKER_ACTIVE);
    core_reset(4);
    wait_pclk(6);
    if (!model.tap_read_known(MARKER_SUBFILTER, MARKER_BIN) ||
        model.tap_read(MARKER_SUBFILTER, MARKER_BIN) != MARKER_IDLE)
      fail("the model lost the idle bank's marker over a core reset");
    check_read(tap_address(MARKER_SUBFILTER, MARKER_BIN));

    // every kind, setup edge and phase at the minimum length, and four phases at the longer lengths
    foreach (lengths[l])
      foreach (kinds[k])
        for (int phase = 0; phase < 10; phase += lengths[l] == 4 ? 1 : 3) begin
          for (int cycle = 3; cycle >= 1; cycle--)
            reset_access_trial(kinds[k], lengths[l], phase, SETUP_BEFORE_FALL, cycle);
          for (int cycle = 1; cycle <= int'($ceil(lengths[l] * clk_period() / PCLK_PERIOD)); cycle++)
            reset_access_trial(kinds[k], lengths[l], phase, SETUP_IN_RESET, cycle);
          for (int cycle = 1; cycle <= 5; cycle++)
            reset_access_trial(kinds[k], lengths[l], phase, SETUP_AFTER_RISE, cycle);
        end

    foreach (kinds[k]) begin
      line = "";
      foreach (labels[i]) begin
        key = {kind_name(kinds[k]), " ", labels[i]};
        if (sweep_trials.exists(key))
          line = {line, $sformatf(" %s:%0d/%0d", labels[i], sweep_violations.exists(key) ? sweep_violations[key] : 0,
                                  sweep_trials[key])};
      end
      $display("INFO %s violations/trials by setup edge:%s", kind_name(kinds[k]), line);
    end
    if (violations > 0)
      fail($sformatf("%0d accesses around a core reset broke the rule for pslverr", violations));
  endtask

  // Trials whose setup edges lie a whole number of both clock periods apart meet the core clock in the same phase,
  // so the core takes each of their accesses, read or write, at the same edge counted from the setup edge. A read
  // at that offset shows whether a clamp came before the edge, and a clear must keep a clamp of that very edge.

  localparam int SWEEP_WORD = 200;

  int sweep_served;

  realtime sweep_anchor;
  realtime sweep_step;
  int sweep_part;

  function automatic longint time_ps(realtime at);
    return longint'(at * 1000.0);
  endfunction

  function automatic int period_ps();
    return int'(time_ps(clk_period()));
  endfunction

  // a setup edge with every pclk edge of the transfer away from the clk edges
  task automatic find_sweep_phase();
    int period;
    int common;
    int remainder;
    int cycles;
    longint clk_edge;
    longint setup;
    longint phase;
    bit good;
    period = period_ps();
    common = 10000;
    remainder = period;
    while (remainder != 0) begin
      int next;
      next = common % remainder;
      common = remainder;
      remainder = next;
    end
    cycles = period / common;
    if (cycles > 2000)
      stimulus_fault($sformatf("clk period %0d ps meets pclk in the same phase only every %0d cycles", period,
                               cycles));
    sweep_step = cycles * PCLK_PERIOD;
    @(posedge clk);
    #0.05;
    clk_edge = time_ps(edge_time);
    @(posedge pclk);
    setup = time_ps($realtime);
    for (int n = 0; n < 40; n++) begin
      good = 1;
      for (int j = 0; j < 6; j++) begin
        phase = (setup + 10000 * (n + j) - clk_edge) % period;
        if (phase < 50 || phase > period - 50)
          good = 0;
      end
      if (good) begin
        sweep_anchor = real'(setup + 10000 * n) / 1000.0;
        return;
      end
    end
    stimulus_fault("no pclk edge away from the clk edges");
  endtask

  // one clamped group, taken by the east register offset edges after the first clk edge that follows the setup
  // edge of a STATUS read or clear of OUT_SAT; returns OUT_SAT as read, or as read after the clear
  task automatic same_edge_trial(bit clear, int offset, output bit flag, input logic [31:0] bits = 32'h800,
                                 input int flag_bit = 11, input int part = -1);
    realtime anchor;
    int first_edge;
    int idle;
    logic [31:0] data;
    wait_stream_done();
    anchor = sweep_anchor;
    while (anchor < $realtime + 600.0)
      anchor += sweep_step;
    sweep_anchor = anchor;
    @(posedge clk);
    #0.05;
    first_edge = edge_count + int'((time_ps(anchor) - time_ps(edge_time)) / period_ps()) + 1;
    idle = first_edge + offset - 9 - SWEEP_WORD - edge_count - 1;
    if (idle < 1)
      stimulus_fault($sformatf("clamp at offset %0d scheduled too late", offset));
    push_idle(idle);
    push_case_block(SWEEP_WORD, part < 0 ? sweep_part : part, CASE_HIGH);

    // the transfer's setup edge is the pclk edge at the anchor
    #(anchor - 12.0 - $realtime);
    if (clear)
      write_reg(ADDR_STATUS, bits);
    else
      read_reg(ADDR_STATUS, data);
    wait_stream_done();
    if (clear)
      read_reg(ADDR_STATUS, data);
    flag = data[flag_bit];
    clear_status(bits);
    expect_status(32'h000, bits);
  endtask

  // the first offset whose clamp the read no longer sees is the edge that serves the access
  task automatic same_edge_search(logic [31:0] bits, int flag_bit, int part);
    int low;
    int high;
    int middle;
    bit flag;
    low = -4;
    high = 80;
    same_edge_trial(0, low, flag, bits, flag_bit, part);
    if (!flag)
      fail($sformatf("STATUS read missed a clamp at offset %0d from its setup edge", low));
    same_edge_trial(0, high, flag, bits, flag_bit, part);
    if (flag)
      fail($sformatf("STATUS read saw a clamp at offset %0d from its setup edge", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      same_edge_trial(0, middle, flag, bits, flag_bit, part);
      if (flag)
        low = middle;
      else
        high = middle;
    end
    sweep_served = high;
    $display("INFO STATUS access served %0d edges after the first clk edge that follows its setup edge", high);
  endtask

  task automatic same_edge_clears(logic [31:0] bits, int flag_bit, int part, string name);
    bit flag;
    same_edge_trial(1, sweep_served - 1, flag, bits, flag_bit, part);
    if (flag)
      fail($sformatf("%s set after a clear one edge after the clamp", name));
    same_edge_trial(1, sweep_served, flag, bits, flag_bit, part);
    if (!flag)
      fail($sformatf("%s clear after a clear at the edge of a clamp", name));
    same_edge_trial(1, sweep_served + 1, flag, bits, flag_bit, part);
    if (!flag)
      fail($sformatf("%s clear after a clamp one edge after the clear", name));
  endtask

  task automatic same_edge_sweep();
    find_sweep_phase();
    sweep_part = random_range(0, 7);
    same_edge_search(32'h800, 11, sweep_part);
    same_edge_clears(32'h800, 11, sweep_part, "OUT_SAT");
  endtask

  // diagonal filter taps of 1023 on even words and 1025 on odd ones, cross taps of 1, into the idle banks where
  // the model does not know them there already
  task automatic load_clamp_taps();
    logic [31:0] value;
    for (int bin = 0; bin < 512; bin++)
      for (int sf = 0; sf < 4; sf++) begin
        if (sf == 1 || sf == 2)
          value = tap_word(16, 0);
        else
          value = tap_word(bin % 4 < 2 ? 16368 : 16400, 0);
        if (!model.tap_read_known(sf, bin) || model.tap_read(sf, bin) != value)
          write_reg(tap_address(sf, bin), value);
      end
  endtask

  task automatic run_out_sat();
    int kinds[6];
    int word;
    int base;
    power_up();

    load_clamp_taps();
    commit();
    clear_status(32'h900);
    expect_status(32'h003, 32'h3903);

    // no clamp in the stream: idle data, stray words and an interrupted block leave OUT_SAT clear
    for (int block = 0; block < 3; block++)
      push_block(256, ERR_NONE, PAT_QUIET);
    push_idle(20);
    push_stray(4);
    push_block(100, ERR_NONE, PAT_QUIET);
    push_idle(30);
    push_block(256, ERR_NONE, PAT_QUIET);
    while (driver_busy || stream_queue.size() > 0)
      expect_status(32'h000, 32'h800);
    wait_stream_done();
    expect_status(32'h200, 32'ha00);
    clear_status(32'ha00);
    expect_status(32'h000, 32'h3f00);

    // each of the eight words alone, both signs, and either side of each limit after rounding
    kinds = '{CASE_HIGH, CASE_LOW, CASE_TIE_HIGH, CASE_JUST_LOW, CASE_TOP, CASE_TIE_LOW};
    for (int part = 0; part < 8; part++)
      foreach (kinds[k]) begin
        word = 2 * random_range(0, 127);
        if (kinds[k] == CASE_JUST_LOW || kinds[k] == CASE_TIE_LOW || kinds[k] == CASE_LOW)
          word++;
        push_case_block(word, part, kinds[k]);
        wait_stream_done();
        if (case_clamps(kinds[k])) begin
          expect_status(32'h800, 32'h800);
          clear_status(32'h800);
        end
        expect_status(32'h000, 32'h800);
      end

    // every group clamps, so every clear meets a clamp
    base = pushed_blocks;
    for (int block = 0; block < 8; block++)
      push_block(256, ERR_NONE, PAT_CLAMP);
    wait_word(base + 1, 10);
    for (int trial = 0; trial < 6; trial++) begin
      clear_status(32'h800);
      expect_status(32'h800, 32'h800);
    end
    wait_stream_done();
    expect_status(32'h800, 32'h800);
    clear_status(32'h700);
    expect_status(32'h800, 32'h800);
    clear_status(32'h800);
    expect_status(32'h000, 32'h800);

    // a clear at the edge of the last clamp, one edge before it and one edge after it
    same_edge_sweep();

    // kept over an APB reset, cleared by a core reset
    push_case_block(2 * random_range(0, 127), random_range(0, 7), CASE_HIGH);
    wait_stream_done();
    apb_reset(4);
    wait_pclk(2);
    expect_status(32'h803, 32'h903);
    core_reset(4);
    wait_pclk(6);
    expect_status(32'h101, 32'h3903);
  endtask

  task automatic run_pol_sat();
    int clamp_kinds[4];
    int inside_kinds[2];
    int kind;
    int word;
    int part;
    int other;
    int base;
    logic [31:0] data;
    bit error;
    power_up();

    // the clamp taps in both banks: committed, then copied by an UPDATE block at step 15
    load_clamp_taps();
    commit();
    set_freeze(0);
    wait_pclk(2);
    push_block(256, ERR_NONE, PAT_QUIET);
    wait_stream_done();
    set_freeze(1);
    wait_pclk(2);
    clear_status(32'h100);
    expect_status(32'h003, 32'h3f03);

    // a W1C of one bit leaves the other two
    push_case_pair(2 * random_range(0, 63), random_range(0, 3), CASE_HIGH, 2 * random_range(64, 127),
                   random_range(4, 7), CASE_HIGH);
    wait_stream_done();
    expect_status(32'h3800, 32'h3f00);
    clear_status(32'h800);
    expect_status(32'h3000, 32'h3f00);
    clear_status(32'h1000);
    expect_status(32'h2000, 32'h3f00);
    push_case_block(2 * random_range(0, 127), random_range(0, 3), CASE_HIGH);
    wait_stream_done();
    expect_status(32'h3800, 32'h3f00);
    clear_status(32'h2000);
    expect_status(32'h1800, 32'h3f00);

    // a joint clear arms the check of OUT_SAT against the other two
    clear_status(32'h3800);
    expect_status(32'h000, 32'h3f00);

    // clamps in words driven with spec_out_valid low (full-scale idle data and stray words) set nothing
    push_block(256, ERR_NONE, PAT_QUIET);
    push_idle(40);
    push_stray(6);
    push_block(100, ERR_NONE, PAT_QUIET);
    push_idle(30);
    push_block(256, ERR_NONE, PAT_QUIET);
    while (driver_busy || stream_queue.size() > 0)
      expect_status(32'h000, 32'h3800);
    wait_stream_done();
    expect_status(32'h200, 32'h3a00);
    clear_status(32'h200);

    // each part alone, clamped or just inside the range
    clamp_kinds = '{CASE_HIGH, CASE_LOW, CASE_TIE_HIGH, CASE_JUST_LOW};
    inside_kinds = '{CASE_TOP, CASE_TIE_LOW};
    for (int p = 0; p < 8; p++) begin
      kind = clamp_kinds[random_range(0, 3)];
      word = 2 * random_range(0, 127) + (kind == CASE_LOW || kind == CASE_JUST_LOW ? 1 : 0);
      push_case_block(word, p, kind);
      wait_stream_done();
      expect_status(p < 4 ? 32'h1800 : 32'h2800, 32'h3800);
      clear_status(32'h3800);
      kind = inside_kinds[random_range(0, 1)];
      word = 2 * random_range(0, 127) + (kind == CASE_TIE_LOW ? 1 : 0);
      push_case_block(word, p, kind);
      wait_stream_done();
      expect_status(32'h000, 32'h3800);
    end

    // both outputs: in two words of one block, in one word, and in every word
    push_case_pair(2 * random_range(0, 127), random_range(4, 7), CASE_HIGH, 2 * random_range(0, 127) + 1,
                   random_range(0, 3), CASE_LOW);
    wait_stream_done();
    expect_status(32'h3800, 32'h3800);
    clear_status(32'h3800);
    part = random_range(0, 3);
    other = 4 + (part + random_range(1, 3)) % 4;
    word = 2 * random_range(0, 127);
    push_case_pair(word, part, CASE_HIGH, word, other, CASE_HIGH);
    wait_stream_done();
    expect_status(32'h3800, 32'h3800);
    clear_status(32'h3800);
    push_case_block(random_range(0, 255), 0, CASE_HOT_X);
    wait_stream_done();
    expect_status(32'h1800, 32'h3800);
    clear_status(32'h3800);
    push_case_block(random_range(0, 255), 0, CASE_HOT_Y);
    wait_stream_done();
    expect_status(32'h2800, 32'h3800);
    clear_status(32'h3800);
    base = pushed_blocks;
    for (int block = 0; block < 3; block++)
      push_block(256, ERR_NONE, PAT_CLAMP);
    wait_word(base + 1, 10);
    for (int trial = 0; trial < 4; trial++) begin
      clear_status(32'h3800);
      expect_status(32'h3800, 32'h3800);
    end
    wait_stream_done();
    clear_status(32'h3800);
    expect_status(32'h000, 32'h3800);

    // a clear at the edge of a clamp in each output, one edge before it and one edge after it
    if (sweep_served < -100) begin
      find_sweep_phase();
      same_edge_search(32'h3800, 12, 0);
    end
    same_edge_clears(32'h3800, 12, random_range(0, 3), "OUT_SAT_X");
    same_edge_clears(32'h3800, 13, random_range(4, 7), "OUT_SAT_Y");

    // STATUS polled and cleared under sparse clamps, then a core reset in the last block and an access in the
    // first cycle after it; the stream then runs on in HOLD blocks from bank 0
    base = pushed_blocks;
    for (int block = 0; block < 12; block++)
      push_block(256, ERR_NONE, PAT_SPARSE);
    for (int n = 0; driven_blocks < base + 11; n++) begin
      read_reg(ADDR_STATUS, data);
      if (n % 3 == 2)
        clear_status(32'h3800);
    end
    wait_word(base + 12, 100);
    core_reset(4);
    apb_read(ADDR_STATUS, data, error);
    wait_pclk(4);
    expect_status(32'h101, 32'h3903);
    base = pushed_blocks;
    for (int block = 0; block < 4; block++)
      push_block(256, ERR_NONE, PAT_SPARSE);
    while (driver_busy || stream_queue.size() > 0)
      read_reg(ADDR_STATUS, data);
    wait_stream_done();
    expect_status(32'h3800, 32'h3800);
    clear_status(32'h3b00);
    expect_status(32'h001, 32'h3f03);

    // crossed taps: a hot Y input clamps out_x alone, a hot X input out_y alone
    word = random_range(0, 255);
    for (int lane = 0; lane < 2; lane++)
      for (int sf = 0; sf < 4; sf++)
        write_reg(tap_address(sf, 2 * word + lane), sf == 1 || sf == 2 ? tap_word(8192, 8192) : 32'h0);
    commit();
    push_case_block(word, 0, CASE_HOT_Y);
    wait_stream_done();
    expect_status(32'h1800, 32'h3800);
    clear_status(32'h3800);
    push_case_block(word, 0, CASE_HOT_X);
    wait_stream_done();
    expect_status(32'h2800, 32'h3800);
    clear_status(32'h3800);

    // a real cross tap of 8192 has a gain of one, so no 10-bit input clamps through it
    for (int lane = 0; lane < 2; lane++)
      for (int sf = 0; sf < 4; sf++)
        write_reg(tap_address(sf, 2 * word + lane), sf == 1 || sf == 2 ? tap_word(8192, 0) : 32'h0);
    commit();
    push_case_block(word, 0, CASE_PEAK_Y);
    wait_stream_done();
    expect_status(32'h000, 32'h3800);
    if (!saturation_armed)
      fail("the check of OUT_SAT against OUT_SAT_X | OUT_SAT_Y was not armed");
  endtask

  // top level

  initial begin
    failures = 0;
    stimulus_faults = 0;
    edge_count = 0;
    edge_time = 0;
    tracking_started = 0;
    core_in_reset = 0;
    reset_edge = 0;
    ignore_until = -1;
    reset_rise_time = -1000;
    reset_count = 0;
    outputs_checked_from = 0;
    was_in_progress = 0;
    ambiguous_edge = -1;
    ambiguous_resets = 0;
    freeze_apb = 1;
    freeze_old = 1;
    freeze_switch = 0;
    freeze_ambiguous_low = -1000;
    freeze_ambiguous_high = -1000;
    reset_met_refused = 0;
    reset_met_served = 0;
    spec_frame_set_time = -1000;
    err_frame_set_time = -1000;
    out_sat_set_time = -1000;
    out_sat_x_set_time = -1000;
    out_sat_y_set_time = -1000;
    saturation_armed = 0;
    saturation_checks = 0;
    sweep_served = -1000;
    pol_clamped_groups = '{0, 0};
    core_reset_set_time = -1000;
    swap_time = -1000;
    access_open = 0;
    apb_issued = 0;
    apb_served = 0;
    driver_busy = 0;
    item_position = 0;
    driven_blocks = 0;
    driven_word = 0;
    pushed_blocks = 0;
    error_noise = 0;
    error_pulse_request = 0;
    error_pulse_edge = -1;
    commit_cut_allowed = 0;
    access_unchecked = 0;
    apb_guard_from = -1000;
    apb_guard_until = -1000;
    apb_monitor_on = 0;
    output_words = 0;
    checked_samples = 0;
    masked_samples = 0;
    update_blocks = 0;
    copy_blocks = 0;
    hold_blocks = 0;
    qualified_words = 0;
    clamped_groups = 0;
    unsure_groups = 0;
    for (int i = 0; i < 16; i++) begin
      expected_valid[i] = 0;
      former_valid[i] = 0;
      group_pending[i] = 0;
    end
    for (int i = 0; i < 4; i++)
      slot_used[i] = 0;
    for (int i = 0; i < 2; i++)
      err_pipe_used[i] = 0;

    verbose = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk_high = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low = real'(int'(period_ns * 1000.0)) / 1000.0 - clk_high;
    random_state = 64'h9e3779b97f4a7c15 ^ 64'(seed) * 64'hbf58476d1ce4e5b9;
    void'(random32());

    rst_n = 0;
    presetn = 0;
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

    model = new();
    $display("INFO test %s seed %0d clk period %0.3f ns", test_name, seed, clk_high + clk_low);
    @(negedge clk);
    tracking_started = 1;
    outputs_checked_from = 5;

    // tests joined by '+' run in turn, each from its own power-up
    test_list = {};
    begin
      int from;
      from = 0;
      for (int c = 0; c <= test_name.len(); c++)
        if (c == test_name.len() || test_name[c] == "+") begin
          test_list.push_back(test_name.substr(from, c - 1));
          from = c + 1;
        end
    end
    foreach (test_list[t]) begin
      if (t > 0) begin
        wait_stream_done();
        wait_pclk(4);
      end
      case (test_list[t])
        "workload": run_workload();
        "taps": run_taps();
        "frames": run_frames();
        "review": run_review();
        "modes": run_modes();
        "resets": run_resets();
        "apb_reset": run_apb_reset();
        "dual_reset": run_dual_reset();
        "core_reset_access": run_core_reset_access();
        "out_sat": run_out_sat();
        "pol_sat": run_pol_sat();
        default: fail($sformatf("unknown test %s", test_list[t]));
      endcase
    end
    wait_stream_done();
    wait_pclk(4);
    report_figures();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in test %s", failures, test_name);
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    fail("watchdog: run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
