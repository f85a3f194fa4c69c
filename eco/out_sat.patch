diff --git a/model/fdeq_model_pkg.sv b/model/fdeq_model_pkg.sv
index 07c281b..1a94f93 100644
--- a/model/fdeq_model_pkg.sv
+++ b/model/fdeq_model_pkg.sv
@@ -52,6 +52,12 @@ package fdeq_model_pkg;
     return saturate(round_half_up(sum, 9), -512, 511);
   endfunction
 
+  function automatic bit output_clamped(int sum);
+    int rounded;
+    rounded = round_half_up(sum, 9);
+    return rounded < -512 || rounded > 511;
+  endfunction
+
   function automatic int delta_part(int gradient, int step);
     int magnitude;
     if (step >= 15)
@@ -107,6 +113,7 @@ package fdeq_model_pkg;
     bit core_reset;
     bit spec_frame;
     bit err_frame;
+    bit out_sat;
     logic [15:0] step;
     bit commit_pending;
 
@@ -136,6 +143,7 @@ package fdeq_model_pkg;
     bit swapped;
     bit spec_frame_event;
     bit err_frame_event;
+    bit out_sat_event;
 
     function new();
       active = 0;
@@ -161,6 +169,7 @@ package fdeq_model_pkg;
       core_reset = 1;
       spec_frame = 0;
       err_frame = 0;
+      out_sat = 0;
       step = STEP_RESET;
       step_other = STEP_RESET;
       step_settled = 1;
@@ -197,6 +206,7 @@ package fdeq_model_pkg;
       value[8] = core_reset;
       value[9] = spec_frame;
       value[10] = err_frame;
+      value[11] = out_sat;
       return value;
     endfunction
 
@@ -222,6 +232,8 @@ package fdeq_model_pkg;
         spec_frame = value[9];
       if (status_unknown[10])
         err_frame = value[10];
+      if (status_unknown[11])
+        out_sat = value[11];
       status_unknown = 0;
     endfunction
 
@@ -294,11 +306,15 @@ package fdeq_model_pkg;
       return block;
     endfunction
 
-    // filter one word; also stores its history
+    // filter one word; also stores its history. clamped tells whether a known output part was clamped, and
+    // clamp_unknown whether, failing that, a part that depends on an unknown tap may have been.
     function void filter_word(fdeq_block block, int word, const ref int sample_re[4], const ref int sample_im[4],
-                              ref int out_re[4], ref int out_im[4], ref bit out_known[4]);
+                              ref int out_re[4], ref int out_im[4], ref bit out_known[4], output bit clamped,
+                              output bit clamp_unknown);
       int hist_bank;
       hist_bank = block.index % 4;
+      clamped = 0;
+      clamp_unknown = 0;
       for (int lane = 0; lane < 2; lane++) begin
         int bin;
         bin = 2 * word + lane;
@@ -331,11 +347,30 @@ package fdeq_model_pkg;
           out_re[2 * p + lane] = output_part(int'(sum_re));
           out_im[2 * p + lane] = output_part(int'(sum_im));
           out_known[2 * p + lane] = known;
+          if (!known)
+            clamp_unknown = 1;
+          else if (output_clamped(int'(sum_re)) || output_clamped(int'(sum_im)))
+            clamped = 1;
         end
       end
+      if (clamped)
+        clamp_unknown = 0;
       block.words = word + 1;
     endfunction
 
+    // a valid group of output words taken by the east register
+    function void output_group(bit clamped, bit clamp_unknown);
+      if (clamped) begin
+        out_sat = 1;
+        status_unknown[11] = 0;
+        out_sat_event = 1;
+      end else if (clamp_unknown) begin
+        if (!out_sat)
+          status_unknown[11] = 1;
+        out_sat_event = 1;
+      end
+    endfunction
+
     // update write of one word, from the error at its slot
     function void update_word(fdeq_block block, int word, bit qualified, const ref int err_re[4],
                               const ref int err_im[4]);
@@ -520,7 +555,7 @@ package fdeq_model_pkg;
           step_settled = !met;
         end
         ACC_STATUS_WRITE: begin
-          for (int b = 8; b <= 10; b++)
+          for (int b = 8; b <= 11; b++)
             if (access_wdata[b]) begin
               if (raced[b] || b == 8 && met)
                 status_unknown[b] = 1;
@@ -529,7 +564,8 @@ package fdeq_model_pkg;
                 case (b)
                   8: core_reset = 0;
                   9: spec_frame = 0;
-                  default: err_frame = 0;
+                  10: err_frame = 0;
+                  default: out_sat = 0;
                 endcase
               end
             end
diff --git a/rtl/fdeq_combiner.sv b/rtl/fdeq_combiner.sv
index 182ca10..8973818 100644
--- a/rtl/fdeq_combiner.sv
+++ b/rtl/fdeq_combiner.sv
@@ -14,7 +14,10 @@ module fdeq_combiner (
 
   output logic spec_out_valid,
   output logic spec_out_first,
-  output logic [79:0] spec_out_data
+  output logic [79:0] spec_out_data,
+
+  // a word of the group that the east register takes at this edge is clamped
+  output logic out_clamp
 );
 
   logic [8:2] hub_frame_valid_q;
@@ -27,10 +30,16 @@ module fdeq_combiner (
   logic [7:0][23:0] sum;
   logic [79:0] rounded;
   logic east_valid;
+  logic [7:0] clamped;
 
   // the half LSB is added with the sum, so the east stage only saturates
   localparam logic [23:0] ROUND_HALF = 24'd256;
 
+  // the rounded value lies outside -512 to 511
+  function automatic logic outside_output(input logic [14:0] value);
+    return value[13:9] != {5{value[14]}};
+  endfunction
+
   function automatic logic [9:0] saturate_output(input logic [14:0] value);
     if (!value[14] && value[13:9] != 5'b00000)
       return 10'h1ff;
@@ -66,6 +75,7 @@ module fdeq_combiner (
   // east edge register, edge 9, saturated to 10 bits
   for (genvar part = 0; part < 8; part++) begin : g_round
     assign rounded[10*part +: 10] = saturate_output(hub_sum_q[part]);
+    assign clamped[part] = outside_output(hub_sum_q[part]);
   end
 
   always_ff @(posedge clk) begin
@@ -89,4 +99,7 @@ module fdeq_combiner (
   assign spec_out_first = east_first_q;
   assign spec_out_data = east_data_q;
 
+  // the eight clamp conditions, ORed beside the east registers, for STATUS.OUT_SAT
+  assign out_clamp = east_valid & (|clamped);
+
 endmodule
diff --git a/rtl/fdeq_core_access.sv b/rtl/fdeq_core_access.sv
index 5635dfe..399604a 100644
--- a/rtl/fdeq_core_access.sv
+++ b/rtl/fdeq_core_access.sv
@@ -25,7 +25,7 @@ module fdeq_core_access
   input  logic idle_bank,
   input  logic commit_done,
   output logic commit_request,
-  output logic [2:0] status_clear,
+  output logic [3:0] status_clear,
   output logic [15:0] step,
 
   // tap access router
@@ -123,9 +123,10 @@ module fdeq_core_access
         end else begin
           case (hub_target_q)
             TARGET_STATUS: begin
-              status_clear = hub_write_q ? {hub_wdata_q[STATUS_ERR_FRAME],
+              status_clear = hub_write_q ? {hub_wdata_q[STATUS_OUT_SAT],
+                                            hub_wdata_q[STATUS_ERR_FRAME],
                                             hub_wdata_q[STATUS_SPEC_FRAME],
-                                            hub_wdata_q[STATUS_CORE_RESET]} : 3'd0;
+                                            hub_wdata_q[STATUS_CORE_RESET]} : 4'd0;
               respond_rdata = hub_write_q ? '0 : status;
             end
             TARGET_STEP: begin
diff --git a/rtl/fdeq_ctrl.sv b/rtl/fdeq_ctrl.sv
index 1be9464..9d12828 100644
--- a/rtl/fdeq_ctrl.sv
+++ b/rtl/fdeq_ctrl.sv
@@ -28,6 +28,9 @@ module fdeq_ctrl
 
   input  logic frame_error,
 
+  // the combiner clamped a word of the group that its east register takes
+  input  logic out_clamp,
+
   // CTRL.FREEZE from the APB clock
   input  logic freeze,
 
@@ -82,6 +85,7 @@ module fdeq_ctrl
   logic hub_core_reset_q;
   logic hub_spec_frame_q;
   logic hub_err_frame_q;
+  logic hub_out_sat_q;
 
   logic block_start;
   logic block_next;
@@ -105,7 +109,7 @@ module fdeq_ctrl
 
   logic [31:0] status;
   logic commit_request;
-  logic [2:0] status_clear;
+  logic [3:0] status_clear;
   logic [15:0] step;
 
   fdeq_sync #(
@@ -258,10 +262,12 @@ module fdeq_ctrl
       hub_core_reset_q <= 1'b1;
       hub_spec_frame_q <= 1'b0;
       hub_err_frame_q <= 1'b0;
+      hub_out_sat_q <= 1'b0;
     end else begin
       hub_core_reset_q <= hub_core_reset_q & ~status_clear[0];
       hub_spec_frame_q <= (hub_spec_frame_q & ~status_clear[1]) | block_stray | block_interrupt;
       hub_err_frame_q <= (hub_err_frame_q & ~status_clear[2]) | frame_error;
+      hub_out_sat_q <= (hub_out_sat_q & ~status_clear[3]) | out_clamp;
     end
   end
 
@@ -272,6 +278,7 @@ module fdeq_ctrl
     status[STATUS_CORE_RESET] = hub_core_reset_q;
     status[STATUS_SPEC_FRAME] = hub_spec_frame_q;
     status[STATUS_ERR_FRAME] = hub_err_frame_q;
+    status[STATUS_OUT_SAT] = hub_out_sat_q;
   end
 
   // an access is refused at the edge where an UPDATE block starts, because that start clears FROZEN.
diff --git a/rtl/fdeq_reg_pkg.sv b/rtl/fdeq_reg_pkg.sv
index 4a672fe..436ade0 100644
--- a/rtl/fdeq_reg_pkg.sv
+++ b/rtl/fdeq_reg_pkg.sv
@@ -21,6 +21,7 @@ package fdeq_reg_pkg;
   localparam int STATUS_CORE_RESET = 8;
   localparam int STATUS_SPEC_FRAME = 9;
   localparam int STATUS_ERR_FRAME = 10;
+  localparam int STATUS_OUT_SAT = 11;
 
   localparam logic [15:0] STEP_RESET = 16'hffff;
 
diff --git a/rtl/fdeq_slice.sv b/rtl/fdeq_slice.sv
index 3db1de2..2703e1b 100644
--- a/rtl/fdeq_slice.sv
+++ b/rtl/fdeq_slice.sv
@@ -52,6 +52,7 @@ module fdeq_slice (
   logic [63:0] hist_data;
 
   logic frame_error;
+  logic out_clamp;
   logic grad_qual;
   logic [27:0] grad_err_x;
   logic [27:0] grad_err_y;
@@ -155,6 +156,7 @@ module fdeq_slice (
     .hist_write(hist_write),
     .hist_read(hist_read),
     .frame_error(frame_error),
+    .out_clamp(out_clamp),
     .freeze(freeze),
     .request(request),
     .request_write(request_write),
@@ -315,7 +317,8 @@ module fdeq_slice (
     .prod_yy(prod_yy),
     .spec_out_valid(spec_out_valid),
     .spec_out_first(spec_out_first),
-    .spec_out_data(spec_out_data)
+    .spec_out_data(spec_out_data),
+    .out_clamp(out_clamp)
   );
 
 endmodule
diff --git a/tb/fdeq_slice_tb.sv b/tb/fdeq_slice_tb.sv
index 9e027af..c2de10d 100644
--- a/tb/fdeq_slice_tb.sv
+++ b/tb/fdeq_slice_tb.sv
@@ -75,6 +75,17 @@ module fdeq_slice_tb;
   localparam int PAT_RANDOM = 0;
   localparam int PAT_TIES = 1;
   localparam int PAT_SMALL = 2;
+  localparam int PAT_QUIET = 3;
+  localparam int PAT_CLAMP = 4;
+
+  // one output word of a PAT_QUIET block driven to or near the limits, for the taps of run out_sat
+  localparam int CASE_NONE = 0;
+  localparam int CASE_HIGH = 1;
+  localparam int CASE_LOW = 2;
+  localparam int CASE_TIE_HIGH = 3;
+  localparam int CASE_JUST_LOW = 4;
+  localparam int CASE_TOP = 5;
+  localparam int CASE_TIE_LOW = 6;
 
   typedef struct {
     int kind;
@@ -83,12 +94,16 @@ module fdeq_slice_tb;
     int err_arg;
     int pattern;
     bit no_first;
+    int case_kind;
+    int case_word;
+    int case_part;
   } stream_item_t;
 
   typedef struct {
     bit error;
     logic [31:0] data;
     bit any_data;
+    logic [31:0] unknown;
   } outcome_t;
 
   typedef struct {
@@ -189,6 +204,7 @@ module fdeq_slice_tb;
 
   realtime spec_frame_set_time;
   realtime err_frame_set_time;
+  realtime out_sat_set_time;
   realtime core_reset_set_time;
   realtime swap_time;
 
@@ -204,6 +220,11 @@ module fdeq_slice_tb;
   bit former_first[16];
   logic [79:0] former_data[16];
   logic [79:0] former_mask[16];
+  bit group_pending[16];
+  bit group_clamped[16];
+  bit group_clamp_unknown[16];
+  int clamped_groups;
+  int unsure_groups;
   int output_first_edges[$];
   fdeq_block started_blocks[$];
   realtime block_first_time[$];
@@ -328,6 +349,7 @@ module fdeq_slice_tb;
       former_data[i] = expected_data[i];
       former_mask[i] = expected_mask[i];
       expected_valid[i] = 0;
+      group_pending[i] = 0;
     end
     core_in_reset = 1;
     reset_edge = at;
@@ -399,6 +421,8 @@ module fdeq_slice_tb;
     int out_re[4];
     int out_im[4];
     bit out_known[4];
+    bit clamped;
+    bit clamp_unknown;
     int index;
     int word;
     if (current != null && (!cap_valid || cap_first)) begin
@@ -443,8 +467,11 @@ module fdeq_slice_tb;
     if (cap_valid && current != null) begin
       word = current.words;
       unpack_spectrum(cap_data, sample_re, sample_im);
-      model.filter_word(current, word, sample_re, sample_im, out_re, out_im, out_known);
+      model.filter_word(current, word, sample_re, sample_im, out_re, out_im, out_known, clamped, clamp_unknown);
       index = (at + 9) % 16;
+      group_pending[index] = 1;
+      group_clamped[index] = clamped;
+      group_clamp_unknown[index] = clamp_unknown;
       expected_valid[index] = 1;
       expected_first[index] = word == 0;
       for (int s = 0; s < 4; s++) begin
@@ -518,14 +545,17 @@ module fdeq_slice_tb;
       return;
     end
     if (in_reset || edge_time < reset_rise_time + 5 * PCLK_PERIOD) begin
-      outcome = '{1'b1, 32'h0, 1'b0};
+      outcome = '{1'b1, 32'h0, 1'b0, 32'h0};
       add_outcome(outcome);
       if (in_reset)
         return;
     end
-    outcome = '{1'b0, 32'h0, 1'b0};
+    outcome = '{1'b0, 32'h0, 1'b0, 32'h0};
     case (access_kind)
-      ACC_STATUS_READ: outcome.data = model.status();
+      ACC_STATUS_READ: begin
+        outcome.data = model.status();
+        outcome.unknown = model.status_unknown_bits();
+      end
       ACC_STEP_READ: begin
         outcome.data = {16'h0, model.step};
         outcome.any_data = !model.step_settled;
@@ -550,6 +580,20 @@ module fdeq_slice_tb;
     outcomes.push_back(outcome);
   endfunction
 
+  // the east register takes the group of the word sampled 9 edges earlier
+  task automatic take_output_group(int at);
+    int index;
+    index = at % 16;
+    if (!group_pending[index])
+      return;
+    group_pending[index] = 0;
+    if (group_clamped[index])
+      clamped_groups++;
+    else if (group_clamp_unknown[index])
+      unsure_groups++;
+    model.output_group(group_clamped[index], group_clamp_unknown[index]);
+  endtask
+
   task automatic track_edge();
     int at;
     bit busy;
@@ -578,6 +622,8 @@ module fdeq_slice_tb;
     end
     model.spec_frame_event = 0;
     model.err_frame_event = 0;
+    model.out_sat_event = 0;
+    take_output_group(at);
     track_words(at);
     track_errors(at);
     while (recent.size() > 0 && recent[0].last_edge + 7 < at)
@@ -596,6 +642,8 @@ module fdeq_slice_tb;
       spec_frame_set_time = edge_time;
     if (model.err_frame_event)
       err_frame_set_time = edge_time;
+    if (model.out_sat_event)
+      out_sat_set_time = edge_time;
     if (verbose && (model.spec_frame_event || model.err_frame_event))
       $display("TRACE %0.1f edge %0d frame event spec %0d err %0d", edge_time, at, model.spec_frame_event,
                model.err_frame_event);
@@ -627,6 +675,12 @@ module fdeq_slice_tb;
     if (pattern == PAT_SMALL) begin
       re = random_range(-40, 40);
       im = random_range(-40, 40);
+    end else if (pattern == PAT_QUIET) begin
+      re = random_range(-200, 200);
+      im = random_range(-200, 200);
+    end else if (pattern == PAT_CLAMP) begin
+      re = random_range(300, 511) * (random_range(0, 1) ? 1 : -1);
+      im = random_range(300, 511) * (random_range(0, 1) ? 1 : -1);
     end else if (pattern == PAT_TIES && bin % 4 == 1) begin
       re = 508;
       im = -256;
@@ -637,6 +691,42 @@ module fdeq_slice_tb;
     return {im[9:0], re[9:0]};
   endfunction
 
+  // Output word part (0 to 7, real and imaginary of samples 0 to 3) comes from its own input part times the
+  // diagonal filter tap (1023 on even words, 1025 on odd ones) plus the other polarization's part of the same bin
+  // times 1. The two inputs set here take that sum to the case's value, and leave the other output small.
+  function automatic logic [79:0] clamp_case(logic [79:0] data, int part, int kind);
+    int own;
+    int other;
+    own = 0;
+    other = 0;
+    case (kind)
+      CASE_HIGH: own = random_range(300, 511);
+      CASE_LOW: own = random_range(-512, -300);
+      // 1023 x 256 = 511.5 LSB, rounded up to 512
+      CASE_TIE_HIGH: own = 256;
+      // 1025 x -256 - 1 = -512.502 LSB, rounded to -513
+      CASE_JUST_LOW: begin
+        own = -256;
+        other = -1;
+      end
+      // 1023 x 256 - 1 = 511.498 LSB, rounded to 511, inside the range
+      CASE_TOP: begin
+        own = 256;
+        other = -1;
+      end
+      // 1025 x -256 = -512.5 LSB, rounded up to -512, inside the range
+      CASE_TIE_LOW: own = -256;
+      default: return data;
+    endcase
+    data[10 * part +: 10] = own[9:0];
+    data[10 * (part ^ 4) +: 10] = other[9:0];
+    return data;
+  endfunction
+
+  function automatic bit case_clamps(int kind);
+    return kind == CASE_HIGH || kind == CASE_LOW || kind == CASE_TIE_HIGH || kind == CASE_JUST_LOW;
+  endfunction
+
   function automatic logic [13:0] error_sample(int pattern, int bin);
     int re;
     int im;
@@ -700,6 +790,8 @@ module fdeq_slice_tb;
         word = item_position;
         for (int s = 0; s < 4; s++)
           data[20*s +: 20] = spectrum_sample(item.pattern, 2 * word + s % 2, s);
+        if (word == item.case_word)
+          data = clamp_case(data, item.case_part, item.case_kind);
         spec_in_valid = 1;
         spec_in_first = word == 0 && !item.no_first;
         spec_in_data = data;
@@ -801,10 +893,21 @@ module fdeq_slice_tb;
     entry.err_arg = err_arg;
     entry.pattern = pattern;
     entry.no_first = no_first;
+    entry.case_kind = CASE_NONE;
+    entry.case_word = -1;
+    entry.case_part = 0;
     stream_queue.push_back(entry);
     pushed_blocks++;
   endtask
 
+  // a block that never clamps but in one word
+  task automatic push_case_block(int word, int part, int kind);
+    push_block(256, ERR_NONE, PAT_QUIET);
+    stream_queue[stream_queue.size() - 1].case_kind = kind;
+    stream_queue[stream_queue.size() - 1].case_word = word;
+    stream_queue[stream_queue.size() - 1].case_part = part;
+  endtask
+
   task automatic push_idle(int cycles);
     stream_item_t entry;
     entry.kind = ITEM_IDLE;
@@ -813,6 +916,9 @@ module fdeq_slice_tb;
     entry.err_arg = 0;
     entry.pattern = PAT_RANDOM;
     entry.no_first = 0;
+    entry.case_kind = CASE_NONE;
+    entry.case_word = -1;
+    entry.case_part = 0;
     stream_queue.push_back(entry);
   endtask
 
@@ -824,6 +930,9 @@ module fdeq_slice_tb;
     entry.err_arg = 0;
     entry.pattern = PAT_RANDOM;
     entry.no_first = 0;
+    entry.case_kind = CASE_NONE;
+    entry.case_word = -1;
+    entry.case_part = 0;
     stream_queue.push_back(entry);
   endtask
 
@@ -888,7 +997,8 @@ module fdeq_slice_tb;
         text = {text, $sformatf(" {err %0d any}", outcomes[i].error)};
       else
         text = {text, $sformatf(" {err %0d data %h}", outcomes[i].error, outcomes[i].data)};
-      if (outcomes[i].error == error && (outcomes[i].any_data || ((outcomes[i].data ^ rdata) & mask) == 0))
+      if (outcomes[i].error == error &&
+          (outcomes[i].any_data || ((outcomes[i].data ^ rdata) & mask & ~outcomes[i].unknown) == 0))
         return 1;
     end
     return 0;
@@ -916,6 +1026,7 @@ module fdeq_slice_tb;
     raced[8] = core_reset_set_time >= access_start;
     raced[9] = spec_frame_set_time >= access_start;
     raced[10] = err_frame_set_time >= access_start;
+    raced[11] = out_sat_set_time >= access_start;
     if (met_reset && !aborted && access_kind inside {ACC_COMMIT_WRITE, ACC_STATUS_READ, ACC_STATUS_WRITE,
                                                       ACC_STEP_READ, ACC_STEP_WRITE, ACC_TAP_READ, ACC_TAP_WRITE})
       if (error)
@@ -949,7 +1060,7 @@ module fdeq_slice_tb;
           if (!reset_seen)
             model.maybe_step(wdata[15:0]);
         end
-        ACC_STATUS_WRITE: model.status_unknown |= wdata & 32'h700;
+        ACC_STATUS_WRITE: model.status_unknown |= wdata & 32'hf00;
         // a COMMIT cut before the bench took it for the core's may still have reached the core
         ACC_COMMIT_WRITE: begin
           if (!commit_cut_allowed)
@@ -1284,6 +1395,8 @@ module fdeq_slice_tb;
              masked_samples);
     $display("INFO core register accesses that met a core reset: %0d with pslverr, %0d without", reset_met_refused,
              reset_met_served);
+    $display("INFO output groups clamped %0d, possibly clamped on an unknown tap %0d", clamped_groups,
+             unsure_groups);
   endtask
 
   // runs
@@ -2356,6 +2469,219 @@ module fdeq_slice_tb;
       fail($sformatf("%0d accesses around a core reset broke the rule for pslverr", violations));
   endtask
 
+  // Trials whose setup edges lie a whole number of both clock periods apart meet the core clock in the same phase,
+  // so the core takes each of their accesses, read or write, at the same edge counted from the setup edge. A read
+  // at that offset shows whether a clamp came before the edge, and a clear must keep a clamp of that very edge.
+
+  localparam int SWEEP_WORD = 200;
+
+  realtime sweep_anchor;
+  realtime sweep_step;
+  int sweep_part;
+
+  function automatic longint time_ps(realtime at);
+    return longint'(at * 1000.0);
+  endfunction
+
+  function automatic int period_ps();
+    return int'(time_ps(clk_period()));
+  endfunction
+
+  // a setup edge with every pclk edge of the transfer away from the clk edges
+  task automatic find_sweep_phase();
+    int period;
+    int common;
+    int remainder;
+    int cycles;
+    longint clk_edge;
+    longint setup;
+    longint phase;
+    bit good;
+    period = period_ps();
+    common = 10000;
+    remainder = period;
+    while (remainder != 0) begin
+      int next;
+      next = common % remainder;
+      common = remainder;
+      remainder = next;
+    end
+    cycles = period / common;
+    if (cycles > 2000)
+      stimulus_fault($sformatf("clk period %0d ps meets pclk in the same phase only every %0d cycles", period,
+                               cycles));
+    sweep_step = cycles * PCLK_PERIOD;
+    @(posedge clk);
+    #0.05;
+    clk_edge = time_ps(edge_time);
+    @(posedge pclk);
+    setup = time_ps($realtime);
+    for (int n = 0; n < 40; n++) begin
+      good = 1;
+      for (int j = 0; j < 6; j++) begin
+        phase = (setup + 10000 * (n + j) - clk_edge) % period;
+        if (phase < 50 || phase > period - 50)
+          good = 0;
+      end
+      if (good) begin
+        sweep_anchor = real'(setup + 10000 * n) / 1000.0;
+        return;
+      end
+    end
+    stimulus_fault("no pclk edge away from the clk edges");
+  endtask
+
+  // one clamped group, taken by the east register offset edges after the first clk edge that follows the setup
+  // edge of a STATUS read or clear of OUT_SAT; returns OUT_SAT as read, or as read after the clear
+  task automatic same_edge_trial(bit clear, int offset, output bit flag);
+    realtime anchor;
+    int first_edge;
+    int idle;
+    logic [31:0] data;
+    wait_stream_done();
+    anchor = sweep_anchor;
+    while (anchor < $realtime + 600.0)
+      anchor += sweep_step;
+    sweep_anchor = anchor;
+    @(posedge clk);
+    #0.05;
+    first_edge = edge_count + int'((time_ps(anchor) - time_ps(edge_time)) / period_ps()) + 1;
+    idle = first_edge + offset - 9 - SWEEP_WORD - edge_count - 1;
+    if (idle < 1)
+      stimulus_fault($sformatf("clamp at offset %0d scheduled too late", offset));
+    push_idle(idle);
+    push_case_block(SWEEP_WORD, sweep_part, CASE_HIGH);
+
+    // the transfer's setup edge is the pclk edge at the anchor
+    #(anchor - 12.0 - $realtime);
+    if (clear)
+      write_reg(ADDR_STATUS, 32'h800);
+    else
+      read_reg(ADDR_STATUS, data);
+    wait_stream_done();
+    if (clear)
+      read_reg(ADDR_STATUS, data);
+    flag = data[11];
+    clear_status(32'h800);
+    expect_status(32'h000, 32'h800);
+  endtask
+
+  task automatic same_edge_sweep();
+    int low;
+    int high;
+    int middle;
+    bit flag;
+    find_sweep_phase();
+    sweep_part = random_range(0, 7);
+
+    // the first offset whose clamp the read no longer sees is the edge that serves the access
+    low = -4;
+    high = 80;
+    same_edge_trial(0, low, flag);
+    if (!flag)
+      fail($sformatf("STATUS read missed a clamp at offset %0d from its setup edge", low));
+    same_edge_trial(0, high, flag);
+    if (flag)
+      fail($sformatf("STATUS read saw a clamp at offset %0d from its setup edge", high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      same_edge_trial(0, middle, flag);
+      if (flag)
+        low = middle;
+      else
+        high = middle;
+    end
+    $display("INFO STATUS access served %0d edges after the first clk edge that follows its setup edge", high);
+
+    same_edge_trial(1, high - 1, flag);
+    if (flag)
+      fail("OUT_SAT set after a clear one edge after the clamp");
+    same_edge_trial(1, high, flag);
+    if (!flag)
+      fail("OUT_SAT clear after a clear at the edge of a clamp");
+    same_edge_trial(1, high + 1, flag);
+    if (!flag)
+      fail("OUT_SAT clear after a clamp one edge after the clear");
+  endtask
+
+  task automatic run_out_sat();
+    int kinds[6];
+    int word;
+    int base;
+    power_up();
+
+    // diagonal filter taps of 1023 on even words and 1025 on odd ones, cross taps of 1
+    for (int bin = 0; bin < 512; bin++)
+      for (int sf = 0; sf < 4; sf++)
+        if (sf == 1 || sf == 2)
+          write_reg(tap_address(sf, bin), tap_word(16, 0));
+        else
+          write_reg(tap_address(sf, bin), tap_word(bin % 4 < 2 ? 16368 : 16400, 0));
+    commit();
+    clear_status(32'h900);
+    expect_status(32'h003, 32'h903);
+
+    // no clamp in the stream: idle data, stray words and an interrupted block leave OUT_SAT clear
+    for (int block = 0; block < 3; block++)
+      push_block(256, ERR_NONE, PAT_QUIET);
+    push_idle(20);
+    push_stray(4);
+    push_block(100, ERR_NONE, PAT_QUIET);
+    push_idle(30);
+    push_block(256, ERR_NONE, PAT_QUIET);
+    while (driver_busy || stream_queue.size() > 0)
+      expect_status(32'h000, 32'h800);
+    wait_stream_done();
+    expect_status(32'h200, 32'ha00);
+    clear_status(32'ha00);
+    expect_status(32'h000, 32'hf00);
+
+    // each of the eight words alone, both signs, and either side of each limit after rounding
+    kinds = '{CASE_HIGH, CASE_LOW, CASE_TIE_HIGH, CASE_JUST_LOW, CASE_TOP, CASE_TIE_LOW};
+    for (int part = 0; part < 8; part++)
+      foreach (kinds[k]) begin
+        word = 2 * random_range(0, 127);
+        if (kinds[k] == CASE_JUST_LOW || kinds[k] == CASE_TIE_LOW || kinds[k] == CASE_LOW)
+          word++;
+        push_case_block(word, part, kinds[k]);
+        wait_stream_done();
+        if (case_clamps(kinds[k])) begin
+          expect_status(32'h800, 32'h800);
+          clear_status(32'h800);
+        end
+        expect_status(32'h000, 32'h800);
+      end
+
+    // every group clamps, so every clear meets a clamp
+    base = pushed_blocks;
+    for (int block = 0; block < 8; block++)
+      push_block(256, ERR_NONE, PAT_CLAMP);
+    wait_word(base + 1, 10);
+    for (int trial = 0; trial < 6; trial++) begin
+      clear_status(32'h800);
+      expect_status(32'h800, 32'h800);
+    end
+    wait_stream_done();
+    expect_status(32'h800, 32'h800);
+    clear_status(32'h700);
+    expect_status(32'h800, 32'h800);
+    clear_status(32'h800);
+    expect_status(32'h000, 32'h800);
+
+    // a clear at the edge of the last clamp, one edge before it and one edge after it
+    same_edge_sweep();
+
+    // kept over an APB reset, cleared by a core reset
+    push_case_block(2 * random_range(0, 127), random_range(0, 7), CASE_HIGH);
+    wait_stream_done();
+    apb_reset(4);
+    wait_pclk(2);
+    expect_status(32'h803, 32'h903);
+    core_reset(4);
+    wait_pclk(6);
+    expect_status(32'h101, 32'h903);
+  endtask
+
   // top level
 
   initial begin
@@ -2382,6 +2708,7 @@ module fdeq_slice_tb;
     reset_met_served = 0;
     spec_frame_set_time = -1000;
     err_frame_set_time = -1000;
+    out_sat_set_time = -1000;
     core_reset_set_time = -1000;
     swap_time = -1000;
     access_open = 0;
@@ -2407,9 +2734,12 @@ module fdeq_slice_tb;
     copy_blocks = 0;
     hold_blocks = 0;
     qualified_words = 0;
+    clamped_groups = 0;
+    unsure_groups = 0;
     for (int i = 0; i < 16; i++) begin
       expected_valid[i] = 0;
       former_valid[i] = 0;
+      group_pending[i] = 0;
     end
     for (int i = 0; i < 4; i++)
       slot_used[i] = 0;
@@ -2460,6 +2790,7 @@ module fdeq_slice_tb;
       "apb_reset": run_apb_reset();
       "dual_reset": run_dual_reset();
       "core_reset_access": run_core_reset_access();
+      "out_sat": run_out_sat();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_stream_done();
