package fdeq_model_pkg;

  typedef enum int {MODE_HOLD = 0, MODE_UPDATE = 1, MODE_COPY = 2} block_mode_t;

  typedef enum int {
    ACC_CTRL_READ, ACC_CTRL_WRITE, ACC_COMMIT_READ, ACC_COMMIT_WRITE, ACC_STATUS_READ, ACC_STATUS_WRITE,
    ACC_STEP_READ, ACC_STEP_WRITE, ACC_TAP_READ, ACC_TAP_WRITE, ACC_BAD
  } access_kind_t;

  localparam int BINS = 512;
  localparam int WORDS = 256;
  localparam logic [15:0] STEP_RESET = 16'hffff;

  // A word sampled at edge n is written at edge n + 7, and a core reset takes hold two edges after edge r, the first
  // that samples rst_n low, so the words sampled up to r - 5 are written. The words sampled from r - 8 to r + 3 are
  // taken as unknown, which leaves a margin of several edges.
  localparam int CUT_BEFORE = 8;
  localparam int CUT_AFTER = 3;

  // sub-filter index as in the tap address: 0 xx, 1 xy, 2 yx, 3 yy
  function automatic int output_pol(int subfilter);
    return subfilter / 2;
  endfunction

  function automatic int input_pol(int subfilter);
    return subfilter % 2;
  endfunction

  // number formats

  function automatic int saturate(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int round_half_up(int value, int bits);
    return (value + (1 << (bits - 1))) >>> bits;
  endfunction

  function automatic int history_part(int sample);
    return saturate(round_half_up(sample, 2), -128, 127);
  endfunction

  function automatic int filter_tap_part(int tap);
    return saturate(round_half_up(tap, 4), -2047, 2047);
  endfunction

  function automatic int output_part(int sum);
    return saturate(round_half_up(sum, 9), -512, 511);
  endfunction

  function automatic bit output_clamped(int sum);
    int rounded;
    rounded = round_half_up(sum, 9);
    return rounded < -512 || rounded > 511;
  endfunction

  function automatic int delta_part(int gradient, int step);
    int magnitude;
    if (step >= 15)
      return 0;
    if (step == 0)
      return gradient;
    magnitude = gradient < 0 ? -gradient : gradient;
    magnitude = (magnitude + (1 << (step - 1))) >> step;
    return gradient < 0 ? -magnitude : magnitude;
  endfunction

  function automatic int tap_sum(int tap, int delta);
    return saturate(tap + delta, -32768, 32767);
  endfunction

  function automatic int signed_field(logic [31:0] value, int width);
    logic [31:0] shifted;
    shifted = value << (32 - width);
    return $signed(shifted) >>> (32 - width);
  endfunction

  function automatic logic [31:0] tap_word(int re, int im);
    logic [31:0] word;
    word[15:0] = re[15:0];
    word[31:16] = im[15:0];
    return word;
  endfunction

  // one block as the core sees it at its start

  class fdeq_block;
    block_mode_t mode;
    int index;
    int active;
    logic [15:0] step;
    bit qualifying;
    bit aligned;
    bit complete;
    bit interrupted;
    int words;
    int last_edge;
    int start_edge;
  endclass

  class fdeq_model;
    int tap_re[4][2][BINS];
    int tap_im[4][2][BINS];
    bit tap_known[4][2][BINS];
    int active;

    bit loaded;
    bit frozen;
    bit core_reset;
    bit spec_frame;
    bit err_frame;
    bit out_sat;
    bit out_sat_x;
    bit out_sat_y;
    logic [15:0] step;
    bit commit_pending;

    // values that are one of two until a read settles them
    logic [15:0] step_other;
    bit step_settled;
    logic [31:0] status_unknown;
    bit commit_unsure;

    // core register access open at the APB
    bit access_open;
    access_kind_t access_kind;
    int access_subfilter;
    int access_bin;
    logic [31:0] access_wdata;
    bit access_met_reset;
    int access_idle;
    logic [31:0] access_early_data;
    logic [31:0] access_early_mask;

    int hist_re[4][2][BINS];
    int hist_im[4][2][BINS];
    bit hist_valid[4];
    int block_count;

    // event flags for the caller, cleared by it
    bit swapped;
    bit spec_frame_event;
    bit err_frame_event;
    bit out_sat_event;
    bit out_sat_x_event;
    bit out_sat_y_event;

    function new();
      active = 0;
      access_open = 0;
      for (int sf = 0; sf < 4; sf++)
        for (int bank = 0; bank < 2; bank++)
          for (int bin = 0; bin < BINS; bin++) begin
            tap_re[sf][bank][bin] = 0;
            tap_im[sf][bank][bin] = 0;
            tap_known[sf][bank][bin] = 0;
          end
      reset();
    endfunction

    // A core reset makes bank 0 active and leaves the banks as they are, so every tap stays known in its bank. The
    // caller first cuts the update writes in flight (cut_writes).
    function void reset();
      if (access_open)
        note_reset_in_access();
      active = 0;
      loaded = 0;
      frozen = 1;
      core_reset = 1;
      spec_frame = 0;
      err_frame = 0;
      out_sat = 0;
      out_sat_x = 0;
      out_sat_y = 0;
      step = STEP_RESET;
      step_other = STEP_RESET;
      step_settled = 1;
      status_unknown = 0;
      commit_pending = 0;
      commit_unsure = 0;
      for (int bank = 0; bank < 4; bank++)
        hist_valid[bank] = 0;
      block_count = 0;
    endfunction

    function void cut_writes(fdeq_block block, int reset_edge);
      int first;
      int last;
      if (block.mode == MODE_HOLD)
        return;
      first = reset_edge - CUT_BEFORE - block.start_edge;
      last = block.complete || block.interrupted ? block.words - 1 : reset_edge + CUT_AFTER - block.start_edge;
      if (first < 0)
        first = 0;
      if (last > WORDS - 1)
        last = WORDS - 1;
      for (int word = first; word <= last; word++)
        for (int lane = 0; lane < 2; lane++)
          for (int sf = 0; sf < 4; sf++)
            tap_known[sf][1 - block.active][2 * word + lane] = 0;
    endfunction

    function logic [31:0] status();
      logic [31:0] value;
      value = 0;
      value[0] = frozen;
      value[1] = loaded;
      value[8] = core_reset;
      value[9] = spec_frame;
      value[10] = err_frame;
      value[11] = out_sat;
      value[12] = out_sat_x;
      value[13] = out_sat_y;
      return value;
    endfunction

    function logic [31:0] status_unknown_bits();
      return status_unknown | (commit_unsure ? 32'h2 : 32'h0);
    endfunction

    function bit status_allowed(logic [31:0] value);
      return ((value ^ status()) & ~status_unknown_bits()) == 0;
    endfunction

    // A COMMIT that met a core reset followed a reset state, where LOADED is 0, so LOADED tells whether it swapped.
    function void settle_status(logic [31:0] value);
      if (commit_unsure && !value[1]) begin
        active = 1 - active;
        loaded = 0;
        commit_pending = 0;
      end
      commit_unsure = 0;
      if (status_unknown[8])
        core_reset = value[8];
      if (status_unknown[9])
        spec_frame = value[9];
      if (status_unknown[10])
        err_frame = value[10];
      if (status_unknown[11])
        out_sat = value[11];
      if (status_unknown[12])
        out_sat_x = value[12];
      if (status_unknown[13])
        out_sat_y = value[13];
      status_unknown = 0;
    endfunction

    function bit step_allowed(logic [31:0] value);
      return value[31:16] == 0 && (value[15:0] == step || !step_settled && value[15:0] == step_other);
    endfunction

    function void maybe_step(logic [15:0] value);
      step_other = value;
      step_settled = 0;
    endfunction

    function void settle_step(logic [15:0] value);
      step = value;
      step_settled = 1;
    endfunction

    function bit at_reset_state();
      return active == 0 && !loaded && frozen && status() == 32'h101 && status_unknown_bits() == 0 && step_settled &&
             step == STEP_RESET && !commit_pending;
    endfunction

    function int step_of(logic [15:0] steps, int sf);
      return int'(steps[4*sf +: 4]);
    endfunction

    // bank swap of a COMMIT
    function void commit_swap();
      active = 1 - active;
      loaded = 1;
      for (int bank = 0; bank < 4; bank++)
        hist_valid[bank] = 0;
      commit_pending = 0;
      swapped = 1;
    endfunction

    // returns 1 when accepted
    function bit commit_write();
      if (!frozen)
        return 0;
      commit_pending = 1;
      return 1;
    endfunction

    function fdeq_block begin_block(bit freeze, int start_edge);
      fdeq_block block;
      block = new();
      if (commit_pending)
        commit_swap();
      if (!freeze && loaded)
        block.mode = MODE_UPDATE;
      else if (freeze && !frozen)
        block.mode = MODE_COPY;
      else
        block.mode = MODE_HOLD;
      if (block.mode == MODE_UPDATE)
        frozen = 0;
      block.index = block_count;
      block_count++;
      block.active = active;
      block.step = step;
      hist_valid[block.index % 4] = 0;
      block.qualifying = hist_valid[(block.index + 1) % 4];
      block.aligned = 0;
      block.complete = 0;
      block.interrupted = 0;
      block.words = 0;
      block.start_edge = start_edge;
      block.last_edge = start_edge;
      return block;
    endfunction

    // filter one word; also stores its history. clamped tells whether a known output part was clamped, and
    // clamp_unknown whether, failing that, a part that depends on an unknown tap may have been. pol_clamped and
    // pol_unknown tell the same for each output polarization (0 x, 1 y).
    function void filter_word(fdeq_block block, int word, const ref int sample_re[4], const ref int sample_im[4],
                              ref int out_re[4], ref int out_im[4], ref bit out_known[4], output bit clamped,
                              output bit clamp_unknown, output bit [1:0] pol_clamped,
                              output bit [1:0] pol_unknown);
      int hist_bank;
      hist_bank = block.index % 4;
      clamped = 0;
      clamp_unknown = 0;
      pol_clamped = 0;
      pol_unknown = 0;
      for (int lane = 0; lane < 2; lane++) begin
        int bin;
        bin = 2 * word + lane;
        for (int pol = 0; pol < 2; pol++) begin
          hist_re[hist_bank][pol][bin] = history_part(sample_re[2 * pol + lane]);
          hist_im[hist_bank][pol][bin] = history_part(sample_im[2 * pol + lane]);
        end
        for (int p = 0; p < 2; p++) begin
          longint sum_re;
          longint sum_im;
          bit known;
          sum_re = 0;
          sum_im = 0;
          known = 1;
          for (int q = 0; q < 2; q++) begin
            int sf;
            int h_re;
            int h_im;
            int x_re;
            int x_im;
            sf = 2 * p + q;
            h_re = filter_tap_part(tap_re[sf][block.active][bin]);
            h_im = filter_tap_part(tap_im[sf][block.active][bin]);
            known &= tap_known[sf][block.active][bin] && !commit_unsure;
            x_re = sample_re[2 * q + lane];
            x_im = sample_im[2 * q + lane];
            sum_re += longint'(h_re * x_re - h_im * x_im);
            sum_im += longint'(h_re * x_im + h_im * x_re);
          end
          out_re[2 * p + lane] = output_part(int'(sum_re));
          out_im[2 * p + lane] = output_part(int'(sum_im));
          out_known[2 * p + lane] = known;
          if (!known)
            pol_unknown[p] = 1;
          else if (output_clamped(int'(sum_re)) || output_clamped(int'(sum_im)))
            pol_clamped[p] = 1;
        end
      end
      pol_unknown &= ~pol_clamped;
      clamped = |pol_clamped;
      clamp_unknown = !clamped && |pol_unknown;
      block.words = word + 1;
    endfunction

    // a valid group of output words taken by the east register
    function void output_group(bit clamped, bit clamp_unknown, bit [1:0] pol_clamped, bit [1:0] pol_unknown);
      if (clamped) begin
        out_sat = 1;
        status_unknown[11] = 0;
        out_sat_event = 1;
      end else if (clamp_unknown) begin
        if (!out_sat)
          status_unknown[11] = 1;
        out_sat_event = 1;
      end
      if (pol_clamped[0]) begin
        out_sat_x = 1;
        status_unknown[12] = 0;
        out_sat_x_event = 1;
      end else if (pol_unknown[0]) begin
        if (!out_sat_x)
          status_unknown[12] = 1;
        out_sat_x_event = 1;
      end
      if (pol_clamped[1]) begin
        out_sat_y = 1;
        status_unknown[13] = 0;
        out_sat_y_event = 1;
      end else if (pol_unknown[1]) begin
        if (!out_sat_y)
          status_unknown[13] = 1;
        out_sat_y_event = 1;
      end
    endfunction

    // OUT_SAT against OUT_SAT_X | OUT_SAT_Y, where the model knows all three
    function bit saturation_consistent();
      return status_unknown[13:11] != 0 || out_sat == (out_sat_x | out_sat_y);
    endfunction

    // update write of one word, from the error at its slot
    function void update_word(fdeq_block block, int word, bit qualified, const ref int err_re[4],
                              const ref int err_im[4]);
      int idle;
      int hist_bank;
      if (block.mode == MODE_HOLD)
        return;
      idle = 1 - block.active;
      hist_bank = (block.index + 1) % 4;
      for (int lane = 0; lane < 2; lane++) begin
        int bin;
        bin = 2 * word + lane;
        for (int sf = 0; sf < 4; sf++) begin
          int delta_re;
          int delta_im;
          delta_re = 0;
          delta_im = 0;
          if (block.mode == MODE_UPDATE && qualified) begin
            int e_re;
            int e_im;
            int q_re;
            int q_im;
            int step_sf;
            e_re = err_re[2 * output_pol(sf) + lane];
            e_im = err_im[2 * output_pol(sf) + lane];
            q_re = hist_re[hist_bank][input_pol(sf)][bin];
            q_im = hist_im[hist_bank][input_pol(sf)][bin];
            step_sf = step_of(block.step, sf);
            delta_re = delta_part(e_re * q_re + e_im * q_im, step_sf);
            delta_im = delta_part(e_im * q_re - e_re * q_im, step_sf);
          end
          tap_re[sf][idle][bin] = tap_sum(tap_re[sf][block.active][bin], delta_re);
          tap_im[sf][idle][bin] = tap_sum(tap_im[sf][block.active][bin], delta_im);
          tap_known[sf][idle][bin] = tap_known[sf][block.active][bin] && !commit_unsure;
        end
      end
    endfunction

    // word 255 accepted
    function void complete_block(fdeq_block block);
      block.complete = 1;
      hist_valid[block.index % 4] = 1;
      if (block.mode == MODE_UPDATE || block.mode == MODE_COPY) begin
        active = 1 - block.active;
        swapped = 1;
      end
      if (block.mode == MODE_COPY)
        frozen = 1;
    endfunction

    function void interrupt_block(fdeq_block block);
      block.interrupted = 1;
      set_spec_frame();
    endfunction

    function void set_spec_frame();
      spec_frame = 1;
      spec_frame_event = 1;
    endfunction

    function void set_err_frame();
      err_frame = 1;
      err_frame_event = 1;
    endfunction

    // an edge at which no block is in progress
    function void idle_edge(bit freeze);
      if (freeze)
        frozen = 1;
      if (commit_pending)
        commit_swap();
    endfunction

    function bit tap_access_allowed(bit writes_in_progress);
      return frozen && !writes_in_progress && !commit_pending;
    endfunction

    function logic [31:0] tap_read(int sf, int bin);
      return tap_word(tap_re[sf][1 - active][bin], tap_im[sf][1 - active][bin]);
    endfunction

    function bit tap_read_known(int sf, int bin);
      return tap_known[sf][1 - active][bin] && !commit_unsure;
    endfunction

    function void tap_write(int sf, int bin, logic [31:0] value);
      if (commit_unsure) begin
        tap_forget_both(sf, bin);
        return;
      end
      tap_re[sf][1 - active][bin] = signed_field(value[15:0], 16);
      tap_im[sf][1 - active][bin] = signed_field(value[31:16], 16);
      tap_known[sf][1 - active][bin] = 1;
    endfunction

    function void settle_tap(int sf, int bin, logic [31:0] value, bit known);
      tap_write(sf, bin, value);
      tap_known[sf][1 - active][bin] = known && !commit_unsure;
    endfunction

    function void tap_forget(int sf, int bin);
      tap_known[sf][1 - active][bin] = 0;
    endfunction

    function void tap_forget_both(int sf, int bin);
      tap_known[sf][0][bin] = 0;
      tap_known[sf][1][bin] = 0;
    endfunction

    // core register accesses

    function void access_begin(access_kind_t kind, int sf, int bin, logic [31:0] wdata);
      access_open = 1;
      access_kind = kind;
      access_subfilter = sf;
      access_bin = bin;
      access_wdata = wdata;
      access_met_reset = 0;
      note_early_answer();
    endfunction

    // read data of the open access if the core served it now, with the bits that the model knows
    function void read_answer(output logic [31:0] data, output logic [31:0] mask);
      data = 0;
      mask = 0;
      case (access_kind)
        ACC_STATUS_READ: begin
          data = status();
          mask = ~status_unknown_bits();
        end
        ACC_STEP_READ: begin
          data = {16'h0, step};
          mask = step_settled ? '1 : 32'h0;
        end
        ACC_TAP_READ: begin
          data = tap_read(access_subfilter, access_bin);
          mask = tap_read_known(access_subfilter, access_bin) ? '1 : 32'h0;
        end
        default: ;
      endcase
    endfunction

    function void note_early_answer();
      access_idle = commit_unsure ? -1 : 1 - active;
      read_answer(access_early_data, access_early_mask);
    endfunction

    // a second reset in one access leaves its early answer and bank open
    function void note_reset_in_access();
      if (access_met_reset) begin
        access_idle = -1;
        access_early_mask = 0;
      end else
        note_early_answer();
      access_met_reset = 1;
    endfunction

    function void access_drop();
      access_open = 0;
    endfunction

    // An access that ended with pslverr had no effect. One that ended without it was carried out once, and when it
    // met a core reset (met_reset, or reset() while it was open) possibly before that reset, which then undid its
    // effect except on a tap. raced marks STATUS bits that an event may have set again during the access. A COMMIT
    // swaps here, since its write completes only after the swap; a caller that follows COMMIT edge by edge ends it
    // with access_drop instead. Returns whether a read may have returned rdata.
    function bit access_end(bit error, logic [31:0] rdata, bit met_reset, logic [31:0] raced);
      bit met;
      bit allowed;
      logic [31:0] data;
      logic [31:0] mask;
      access_open = 0;
      if (error)
        return rdata == 0;
      met = met_reset || access_met_reset;
      allowed = 1;
      case (access_kind)
        ACC_STEP_WRITE: begin
          if (met)
            step_other = step;
          step = access_wdata[15:0];
          step_settled = !met;
        end
        ACC_STATUS_WRITE: begin
          for (int b = 8; b <= 13; b++)
            if (access_wdata[b]) begin
              if (raced[b] || b == 8 && met)
                status_unknown[b] = 1;
              else begin
                status_unknown[b] = 0;
                case (b)
                  8: core_reset = 0;
                  9: spec_frame = 0;
                  10: err_frame = 0;
                  11: out_sat = 0;
                  12: out_sat_x = 0;
                  default: out_sat_y = 0;
                endcase
              end
            end
        end
        ACC_TAP_WRITE: begin
          if (!met || access_idle == 1 - active)
            tap_write(access_subfilter, access_bin, access_wdata);
          else
            tap_forget_both(access_subfilter, access_bin);
        end
        ACC_COMMIT_WRITE: begin
          allowed = commit_write();
          if (allowed)
            commit_swap();
          commit_unsure = allowed && met;
        end
        ACC_STATUS_READ, ACC_STEP_READ, ACC_TAP_READ: begin
          read_answer(data, mask);
          allowed = ((rdata ^ data) & mask) == 0 || met && ((rdata ^ access_early_data) & access_early_mask) == 0;
        end
        default: ;
      endcase
      return allowed;
    endfunction

    function logic [31:0] active_tap(int sf, int bin);
      return tap_word(tap_re[sf][active][bin], tap_im[sf][active][bin]);
    endfunction
  endclass

endpackage
