package fdeq_model_pkg;

  typedef enum int {MODE_HOLD = 0, MODE_UPDATE = 1, MODE_COPY = 2} block_mode_t;

  localparam int BINS = 512;
  localparam int WORDS = 256;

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
    logic [15:0] step;
    bit commit_pending;

    int hist_re[4][2][BINS];
    int hist_im[4][2][BINS];
    bit hist_valid[4];
    int block_count;

    // event flags for the caller, cleared by it
    bit swapped;
    bit spec_frame_event;
    bit err_frame_event;

    function new();
      active = 0;
      for (int sf = 0; sf < 4; sf++)
        for (int bank = 0; bank < 2; bank++)
          for (int bin = 0; bin < BINS; bin++) begin
            tap_re[sf][bank][bin] = 0;
            tap_im[sf][bank][bin] = 0;
            tap_known[sf][bank][bin] = 0;
          end
      reset();
    endfunction

    // The banks keep their contents over a core reset, but the bank pointer restarts, so every tap becomes
    // unknown until software loads and commits.
    function void reset();
      for (int sf = 0; sf < 4; sf++)
        for (int bank = 0; bank < 2; bank++)
          for (int bin = 0; bin < BINS; bin++)
            tap_known[sf][bank][bin] = 0;
      loaded = 0;
      frozen = 1;
      core_reset = 1;
      spec_frame = 0;
      err_frame = 0;
      step = 16'hffff;
      commit_pending = 0;
      for (int bank = 0; bank < 4; bank++)
        hist_valid[bank] = 0;
      block_count = 0;
    endfunction

    function logic [31:0] status();
      logic [31:0] value;
      value = 0;
      value[0] = frozen;
      value[1] = loaded;
      value[8] = core_reset;
      value[9] = spec_frame;
      value[10] = err_frame;
      return value;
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

    // filter one word; also stores its history
    function void filter_word(fdeq_block block, int word, const ref int sample_re[4], const ref int sample_im[4],
                              ref int out_re[4], ref int out_im[4], ref bit out_known[4]);
      int hist_bank;
      hist_bank = block.index % 4;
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
            known &= tap_known[sf][block.active][bin];
            x_re = sample_re[2 * q + lane];
            x_im = sample_im[2 * q + lane];
            sum_re += longint'(h_re * x_re - h_im * x_im);
            sum_im += longint'(h_re * x_im + h_im * x_re);
          end
          out_re[2 * p + lane] = output_part(int'(sum_re));
          out_im[2 * p + lane] = output_part(int'(sum_im));
          out_known[2 * p + lane] = known;
        end
      end
      block.words = word + 1;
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
          tap_known[sf][idle][bin] = tap_known[sf][block.active][bin];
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
      return tap_known[sf][1 - active][bin];
    endfunction

    function void tap_write(int sf, int bin, logic [31:0] value);
      tap_re[sf][1 - active][bin] = signed_field(value[15:0], 16);
      tap_im[sf][1 - active][bin] = signed_field(value[31:16], 16);
      tap_known[sf][1 - active][bin] = 1;
    endfunction

    function void tap_forget(int sf, int bin);
      tap_known[sf][1 - active][bin] = 0;
    endfunction

    function logic [31:0] active_tap(int sf, int bin);
      return tap_word(tap_re[sf][active][bin], tap_im[sf][active][bin]);
    endfunction
  endclass

endpackage
