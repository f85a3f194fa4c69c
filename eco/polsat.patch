diff --git a/doc/interface.rst b/doc/interface.rst
index 8a4314d..8719cf6 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -169,6 +169,19 @@ an output word is driven with ``spec_out_valid`` high, when any of its eight par
 rounded value lay outside -512 to +511. A part that rounds to exactly -512 or +511 is not clamped, and an output
 cycle with ``spec_out_valid`` low never sets the bit.
 
+From release 1.5, the sticky bits ``OUT_SAT_X`` and ``OUT_SAT_Y`` tell which output polarization was clamped. They
+are set at the same edge and by the same rule as ``OUT_SAT``, ``OUT_SAT_X`` when one of the four parts of out_x
+(samples 0 and 1, real and imaginary) was clamped, and ``OUT_SAT_Y`` when one of the four parts of out_y (samples
+2 and 3) was. A word that clamps both outputs sets both bits, and a cycle with ``spec_out_valid`` low sets neither.
+After a ``STATUS`` write that clears all three bits together, ``OUT_SAT`` equals ``OUT_SAT_X`` OR ``OUT_SAT_Y`` at
+every later edge, also across core resets, until a write clears one or two of the three but not all of them.
+Release 1.5 adds no port and changes no cycle at any port and no other register.
+
+The two bits name the outputs, not the inputs. Each output adds both input polarizations through the active taps,
+so with crossed taps (h_xy and h_yx large, h_xx and h_yy zero) a hot Y input clamps out_x and sets ``OUT_SAT_X``
+alone. Software that sets the gains ahead of the slice maps the bits to the inputs through the taps that it has
+committed. Note that a real tap of 8192 (1.0) passes a 10-bit input unchanged, so it never clamps one alone.
+
 Error port
 ----------
 
@@ -243,7 +256,7 @@ Each sub-filter has two banks of 512 taps. At any time one bank is active, read
 idle, written by the update or by software. Where this section speaks of the banks, the four sub-filters act
 together.
 
-The core keeps four flags, readable in ``STATUS``:
+The core keeps these flags, readable in ``STATUS``:
 
 .. list-table::
    :header-rows: 1
@@ -264,6 +277,12 @@ The core keeps four flags, readable in ``STATUS``:
      - 0
      - Sticky: an output word has been clamped since software last cleared the bit (from release 1.3, see
        `Filter`_).
+   * - ``OUT_SAT_X``
+     - 0
+     - Sticky: out_x has been clamped since software last cleared the bit (from release 1.5, see `Filter`_).
+   * - ``OUT_SAT_Y``
+     - 0
+     - Sticky: out_y has been clamped since software last cleared the bit (from release 1.5, see `Filter`_).
 
 A block is in progress from the edge that samples its word 0 until the edge that writes its last word into the
 banks, 7 edges after the edge that samples its last word. This holds for every mode and for interrupted blocks.
@@ -415,6 +434,12 @@ reads 0 and has no effect.
      - R, W1C
      - 0
      - Sticky: a clamped output word (from release 1.3).
+   * -
+     -
+     - 12 ``OUT_SAT_X``, 13 ``OUT_SAT_Y``
+     - R, W1C
+     - 0, 0
+     - Sticky: a clamped part of out_x; a clamped part of out_y (from release 1.5). Reset by the core reset only.
    * - 0x000C
      - ``STEP``
      - 3:0 ``STEP_XX``, 7:4 ``STEP_XY``, 11:8 ``STEP_YX``, 15:12 ``STEP_YY``
diff --git a/model/fdeq_model_pkg.sv b/model/fdeq_model_pkg.sv
index 1a94f93..0458a00 100644
--- a/model/fdeq_model_pkg.sv
+++ b/model/fdeq_model_pkg.sv
@@ -114,6 +114,8 @@ package fdeq_model_pkg;
     bit spec_frame;
     bit err_frame;
     bit out_sat;
+    bit out_sat_x;
+    bit out_sat_y;
     logic [15:0] step;
     bit commit_pending;
 
@@ -144,6 +146,8 @@ package fdeq_model_pkg;
     bit spec_frame_event;
     bit err_frame_event;
     bit out_sat_event;
+    bit out_sat_x_event;
+    bit out_sat_y_event;
 
     function new();
       active = 0;
@@ -170,6 +174,8 @@ package fdeq_model_pkg;
       spec_frame = 0;
       err_frame = 0;
       out_sat = 0;
+      out_sat_x = 0;
+      out_sat_y = 0;
       step = STEP_RESET;
       step_other = STEP_RESET;
       step_settled = 1;
@@ -207,6 +213,8 @@ package fdeq_model_pkg;
       value[9] = spec_frame;
       value[10] = err_frame;
       value[11] = out_sat;
+      value[12] = out_sat_x;
+      value[13] = out_sat_y;
       return value;
     endfunction
 
@@ -234,6 +242,10 @@ package fdeq_model_pkg;
         err_frame = value[10];
       if (status_unknown[11])
         out_sat = value[11];
+      if (status_unknown[12])
+        out_sat_x = value[12];
+      if (status_unknown[13])
+        out_sat_y = value[13];
       status_unknown = 0;
     endfunction
 
@@ -307,14 +319,18 @@ package fdeq_model_pkg;
     endfunction
 
     // filter one word; also stores its history. clamped tells whether a known output part was clamped, and
-    // clamp_unknown whether, failing that, a part that depends on an unknown tap may have been.
+    // clamp_unknown whether, failing that, a part that depends on an unknown tap may have been. pol_clamped and
+    // pol_unknown tell the same for each output polarization (0 x, 1 y).
     function void filter_word(fdeq_block block, int word, const ref int sample_re[4], const ref int sample_im[4],
                               ref int out_re[4], ref int out_im[4], ref bit out_known[4], output bit clamped,
-                              output bit clamp_unknown);
+                              output bit clamp_unknown, output bit [1:0] pol_clamped,
+                              output bit [1:0] pol_unknown);
       int hist_bank;
       hist_bank = block.index % 4;
       clamped = 0;
       clamp_unknown = 0;
+      pol_clamped = 0;
+      pol_unknown = 0;
       for (int lane = 0; lane < 2; lane++) begin
         int bin;
         bin = 2 * word + lane;
@@ -348,18 +364,19 @@ package fdeq_model_pkg;
           out_im[2 * p + lane] = output_part(int'(sum_im));
           out_known[2 * p + lane] = known;
           if (!known)
-            clamp_unknown = 1;
+            pol_unknown[p] = 1;
           else if (output_clamped(int'(sum_re)) || output_clamped(int'(sum_im)))
-            clamped = 1;
+            pol_clamped[p] = 1;
         end
       end
-      if (clamped)
-        clamp_unknown = 0;
+      pol_unknown &= ~pol_clamped;
+      clamped = |pol_clamped;
+      clamp_unknown = !clamped && |pol_unknown;
       block.words = word + 1;
     endfunction
 
     // a valid group of output words taken by the east register
-    function void output_group(bit clamped, bit clamp_unknown);
+    function void output_group(bit clamped, bit clamp_unknown, bit [1:0] pol_clamped, bit [1:0] pol_unknown);
       if (clamped) begin
         out_sat = 1;
         status_unknown[11] = 0;
@@ -369,6 +386,29 @@ package fdeq_model_pkg;
           status_unknown[11] = 1;
         out_sat_event = 1;
       end
+      if (pol_clamped[0]) begin
+        out_sat_x = 1;
+        status_unknown[12] = 0;
+        out_sat_x_event = 1;
+      end else if (pol_unknown[0]) begin
+        if (!out_sat_x)
+          status_unknown[12] = 1;
+        out_sat_x_event = 1;
+      end
+      if (pol_clamped[1]) begin
+        out_sat_y = 1;
+        status_unknown[13] = 0;
+        out_sat_y_event = 1;
+      end else if (pol_unknown[1]) begin
+        if (!out_sat_y)
+          status_unknown[13] = 1;
+        out_sat_y_event = 1;
+      end
+    endfunction
+
+    // OUT_SAT against OUT_SAT_X | OUT_SAT_Y, where the model knows all three
+    function bit saturation_consistent();
+      return status_unknown[13:11] != 0 || out_sat == (out_sat_x | out_sat_y);
     endfunction
 
     // update write of one word, from the error at its slot
@@ -555,7 +595,7 @@ package fdeq_model_pkg;
           step_settled = !met;
         end
         ACC_STATUS_WRITE: begin
-          for (int b = 8; b <= 11; b++)
+          for (int b = 8; b <= 13; b++)
             if (access_wdata[b]) begin
               if (raced[b] || b == 8 && met)
                 status_unknown[b] = 1;
@@ -565,7 +605,9 @@ package fdeq_model_pkg;
                   8: core_reset = 0;
                   9: spec_frame = 0;
                   10: err_frame = 0;
-                  default: out_sat = 0;
+                  11: out_sat = 0;
+                  12: out_sat_x = 0;
+                  default: out_sat_y = 0;
                 endcase
               end
             end
diff --git a/rtl/fdeq_combiner.sv b/rtl/fdeq_combiner.sv
index 8973818..052060e 100644
--- a/rtl/fdeq_combiner.sv
+++ b/rtl/fdeq_combiner.sv
@@ -16,8 +16,10 @@ module fdeq_combiner (
   output logic spec_out_first,
   output logic [79:0] spec_out_data,
 
-  // a word of the group that the east register takes at this edge is clamped
-  output logic out_clamp
+  // a word of the group that the east register takes at this edge is clamped, in either output and in each
+  output logic out_clamp,
+  output logic out_clamp_x,
+  output logic out_clamp_y
 );
 
   logic [8:2] hub_frame_valid_q;
@@ -102,4 +104,8 @@ module fdeq_combiner (
   // the eight clamp conditions, ORed beside the east registers, for STATUS.OUT_SAT
   assign out_clamp = east_valid & (|clamped);
 
+  // parts 0 to 3 make out_x and parts 4 to 7 out_y
+  assign out_clamp_x = east_valid & (|clamped[3:0]);
+  assign out_clamp_y = east_valid & (|clamped[7:4]);
+
 endmodule
diff --git a/rtl/fdeq_core_access.sv b/rtl/fdeq_core_access.sv
index 399604a..63bf3e4 100644
--- a/rtl/fdeq_core_access.sv
+++ b/rtl/fdeq_core_access.sv
@@ -25,7 +25,7 @@ module fdeq_core_access
   input  logic idle_bank,
   input  logic commit_done,
   output logic commit_request,
-  output logic [3:0] status_clear,
+  output logic [5:0] status_clear,
   output logic [15:0] step,
 
   // tap access router
@@ -123,10 +123,12 @@ module fdeq_core_access
         end else begin
           case (hub_target_q)
             TARGET_STATUS: begin
-              status_clear = hub_write_q ? {hub_wdata_q[STATUS_OUT_SAT],
+              status_clear = hub_write_q ? {hub_wdata_q[STATUS_OUT_SAT_Y],
+                                            hub_wdata_q[STATUS_OUT_SAT_X],
+                                            hub_wdata_q[STATUS_OUT_SAT],
                                             hub_wdata_q[STATUS_ERR_FRAME],
                                             hub_wdata_q[STATUS_SPEC_FRAME],
-                                            hub_wdata_q[STATUS_CORE_RESET]} : 4'd0;
+                                            hub_wdata_q[STATUS_CORE_RESET]} : 6'd0;
               respond_rdata = hub_write_q ? '0 : status;
             end
             TARGET_STEP: begin
diff --git a/rtl/fdeq_ctrl.sv b/rtl/fdeq_ctrl.sv
index 9d12828..66d6046 100644
--- a/rtl/fdeq_ctrl.sv
+++ b/rtl/fdeq_ctrl.sv
@@ -30,6 +30,8 @@ module fdeq_ctrl
 
   // the combiner clamped a word of the group that its east register takes
   input  logic out_clamp,
+  input  logic out_clamp_x,
+  input  logic out_clamp_y,
 
   // CTRL.FREEZE from the APB clock
   input  logic freeze,
@@ -86,6 +88,8 @@ module fdeq_ctrl
   logic hub_spec_frame_q;
   logic hub_err_frame_q;
   logic hub_out_sat_q;
+  logic hub_out_sat_x_q;
+  logic hub_out_sat_y_q;
 
   logic block_start;
   logic block_next;
@@ -109,7 +113,7 @@ module fdeq_ctrl
 
   logic [31:0] status;
   logic commit_request;
-  logic [3:0] status_clear;
+  logic [5:0] status_clear;
   logic [15:0] step;
 
   fdeq_sync #(
@@ -263,11 +267,15 @@ module fdeq_ctrl
       hub_spec_frame_q <= 1'b0;
       hub_err_frame_q <= 1'b0;
       hub_out_sat_q <= 1'b0;
+      hub_out_sat_x_q <= 1'b0;
+      hub_out_sat_y_q <= 1'b0;
     end else begin
       hub_core_reset_q <= hub_core_reset_q & ~status_clear[0];
       hub_spec_frame_q <= (hub_spec_frame_q & ~status_clear[1]) | block_stray | block_interrupt;
       hub_err_frame_q <= (hub_err_frame_q & ~status_clear[2]) | frame_error;
       hub_out_sat_q <= (hub_out_sat_q & ~status_clear[3]) | out_clamp;
+      hub_out_sat_x_q <= (hub_out_sat_x_q & ~status_clear[4]) | out_clamp_x;
+      hub_out_sat_y_q <= (hub_out_sat_y_q & ~status_clear[5]) | out_clamp_y;
     end
   end
 
@@ -279,6 +287,8 @@ module fdeq_ctrl
     status[STATUS_SPEC_FRAME] = hub_spec_frame_q;
     status[STATUS_ERR_FRAME] = hub_err_frame_q;
     status[STATUS_OUT_SAT] = hub_out_sat_q;
+    status[STATUS_OUT_SAT_X] = hub_out_sat_x_q;
+    status[STATUS_OUT_SAT_Y] = hub_out_sat_y_q;
   end
 
   // an access is refused at the edge where an UPDATE block starts, because that start clears FROZEN.
diff --git a/rtl/fdeq_reg_pkg.sv b/rtl/fdeq_reg_pkg.sv
index 436ade0..d18052b 100644
--- a/rtl/fdeq_reg_pkg.sv
+++ b/rtl/fdeq_reg_pkg.sv
@@ -22,6 +22,8 @@ package fdeq_reg_pkg;
   localparam int STATUS_SPEC_FRAME = 9;
   localparam int STATUS_ERR_FRAME = 10;
   localparam int STATUS_OUT_SAT = 11;
+  localparam int STATUS_OUT_SAT_X = 12;
+  localparam int STATUS_OUT_SAT_Y = 13;
 
   localparam logic [15:0] STEP_RESET = 16'hffff;
 
diff --git a/rtl/fdeq_slice.sv b/rtl/fdeq_slice.sv
index 2703e1b..f8d8fe1 100644
--- a/rtl/fdeq_slice.sv
+++ b/rtl/fdeq_slice.sv
@@ -53,6 +53,8 @@ module fdeq_slice (
 
   logic frame_error;
   logic out_clamp;
+  logic out_clamp_x;
+  logic out_clamp_y;
   logic grad_qual;
   logic [27:0] grad_err_x;
   logic [27:0] grad_err_y;
@@ -157,6 +159,8 @@ module fdeq_slice (
     .hist_read(hist_read),
     .frame_error(frame_error),
     .out_clamp(out_clamp),
+    .out_clamp_x(out_clamp_x),
+    .out_clamp_y(out_clamp_y),
     .freeze(freeze),
     .request(request),
     .request_write(request_write),
@@ -318,7 +322,9 @@ module fdeq_slice (
     .spec_out_valid(spec_out_valid),
     .spec_out_first(spec_out_first),
     .spec_out_data(spec_out_data),
-    .out_clamp(out_clamp)
+    .out_clamp(out_clamp),
+    .out_clamp_x(out_clamp_x),
+    .out_clamp_y(out_clamp_y)
   );
 
 endmodule
diff --git a/tb/fdeq_slice_tb.sv b/tb/fdeq_slice_tb.sv
index c2de10d..85a22da 100644
--- a/tb/fdeq_slice_tb.sv
+++ b/tb/fdeq_slice_tb.sv
@@ -77,6 +77,7 @@ module fdeq_slice_tb;
   localparam int PAT_SMALL = 2;
   localparam int PAT_QUIET = 3;
   localparam int PAT_CLAMP = 4;
+  localparam int PAT_SPARSE = 5;
 
   // one output word of a PAT_QUIET block driven to or near the limits, for the taps of run out_sat
   localparam int CASE_NONE = 0;
@@ -86,6 +87,9 @@ module fdeq_slice_tb;
   localparam int CASE_JUST_LOW = 4;
   localparam int CASE_TOP = 5;
   localparam int CASE_TIE_LOW = 6;
+  localparam int CASE_HOT_X = 7;
+  localparam int CASE_HOT_Y = 8;
+  localparam int CASE_PEAK_Y = 9;
 
   typedef struct {
     int kind;
@@ -97,6 +101,9 @@ module fdeq_slice_tb;
     int case_kind;
     int case_word;
     int case_part;
+    int second_kind;
+    int second_word;
+    int second_part;
   } stream_item_t;
 
   typedef struct {
@@ -114,6 +121,7 @@ module fdeq_slice_tb;
   // run settings
 
   string test_name;
+  string test_list[$];
   int seed;
   real period_ns;
   realtime clk_high;
@@ -205,9 +213,15 @@ module fdeq_slice_tb;
   realtime spec_frame_set_time;
   realtime err_frame_set_time;
   realtime out_sat_set_time;
+  realtime out_sat_x_set_time;
+  realtime out_sat_y_set_time;
   realtime core_reset_set_time;
   realtime swap_time;
 
+  // OUT_SAT = OUT_SAT_X | OUT_SAT_Y from a joint clear of the three bits on, until a clear of one or two of them
+  bit saturation_armed;
+  int saturation_checks;
+
   core_event_t core_events[$];
   int ambiguous_edge;
   int ambiguous_resets;
@@ -223,6 +237,9 @@ module fdeq_slice_tb;
   bit group_pending[16];
   bit group_clamped[16];
   bit group_clamp_unknown[16];
+  bit [1:0] group_pol_clamped[16];
+  bit [1:0] group_pol_unknown[16];
+  int pol_clamped_groups[2];
   int clamped_groups;
   int unsure_groups;
   int output_first_edges[$];
@@ -423,6 +440,8 @@ module fdeq_slice_tb;
     bit out_known[4];
     bit clamped;
     bit clamp_unknown;
+    bit [1:0] pol_clamped;
+    bit [1:0] pol_unknown;
     int index;
     int word;
     if (current != null && (!cap_valid || cap_first)) begin
@@ -467,11 +486,14 @@ module fdeq_slice_tb;
     if (cap_valid && current != null) begin
       word = current.words;
       unpack_spectrum(cap_data, sample_re, sample_im);
-      model.filter_word(current, word, sample_re, sample_im, out_re, out_im, out_known, clamped, clamp_unknown);
+      model.filter_word(current, word, sample_re, sample_im, out_re, out_im, out_known, clamped, clamp_unknown,
+                        pol_clamped, pol_unknown);
       index = (at + 9) % 16;
       group_pending[index] = 1;
       group_clamped[index] = clamped;
       group_clamp_unknown[index] = clamp_unknown;
+      group_pol_clamped[index] = pol_clamped;
+      group_pol_unknown[index] = pol_unknown;
       expected_valid[index] = 1;
       expected_first[index] = word == 0;
       for (int s = 0; s < 4; s++) begin
@@ -591,7 +613,11 @@ module fdeq_slice_tb;
       clamped_groups++;
     else if (group_clamp_unknown[index])
       unsure_groups++;
-    model.output_group(group_clamped[index], group_clamp_unknown[index]);
+    for (int p = 0; p < 2; p++)
+      if (group_pol_clamped[index][p])
+        pol_clamped_groups[p]++;
+    model.output_group(group_clamped[index], group_clamp_unknown[index], group_pol_clamped[index],
+                       group_pol_unknown[index]);
   endtask
 
   task automatic track_edge();
@@ -623,6 +649,8 @@ module fdeq_slice_tb;
     model.spec_frame_event = 0;
     model.err_frame_event = 0;
     model.out_sat_event = 0;
+    model.out_sat_x_event = 0;
+    model.out_sat_y_event = 0;
     take_output_group(at);
     track_words(at);
     track_errors(at);
@@ -644,6 +672,13 @@ module fdeq_slice_tb;
       err_frame_set_time = edge_time;
     if (model.out_sat_event)
       out_sat_set_time = edge_time;
+    if (model.out_sat_x_event)
+      out_sat_x_set_time = edge_time;
+    if (model.out_sat_y_event)
+      out_sat_y_set_time = edge_time;
+    if (saturation_armed && !model.saturation_consistent())
+      fail($sformatf("model: OUT_SAT %b against OUT_SAT_X %b and OUT_SAT_Y %b at edge %0d after a joint clear",
+                     model.out_sat, model.out_sat_x, model.out_sat_y, at));
     if (verbose && (model.spec_frame_event || model.err_frame_event))
       $display("TRACE %0.1f edge %0d frame event spec %0d err %0d", edge_time, at, model.spec_frame_event,
                model.err_frame_event);
@@ -675,7 +710,7 @@ module fdeq_slice_tb;
     if (pattern == PAT_SMALL) begin
       re = random_range(-40, 40);
       im = random_range(-40, 40);
-    end else if (pattern == PAT_QUIET) begin
+    end else if (pattern == PAT_QUIET || pattern == PAT_SPARSE) begin
       re = random_range(-200, 200);
       im = random_range(-200, 200);
     end else if (pattern == PAT_CLAMP) begin
@@ -699,6 +734,19 @@ module fdeq_slice_tb;
     int other;
     own = 0;
     other = 0;
+
+    // all four parts of one polarization, hot or at full scale
+    if (kind == CASE_HOT_X || kind == CASE_HOT_Y || kind == CASE_PEAK_Y) begin
+      for (int p = 0; p < 4; p++) begin
+        if (kind == CASE_PEAK_Y)
+          own = random_range(0, 1) ? 511 : -512;
+        else
+          own = random_range(300, 511) * (random_range(0, 1) ? 1 : -1);
+        data[10 * (kind == CASE_HOT_X ? p : p + 4) +: 10] = own[9:0];
+      end
+      return data;
+    end
+
     case (kind)
       CASE_HIGH: own = random_range(300, 511);
       CASE_LOW: own = random_range(-512, -300);
@@ -792,6 +840,10 @@ module fdeq_slice_tb;
           data[20*s +: 20] = spectrum_sample(item.pattern, 2 * word + s % 2, s);
         if (word == item.case_word)
           data = clamp_case(data, item.case_part, item.case_kind);
+        if (word == item.second_word)
+          data = clamp_case(data, item.second_part, item.second_kind);
+        if (item.pattern == PAT_SPARSE && random_range(0, 31) == 0)
+          data = clamp_case(data, random_range(0, 7), CASE_HIGH);
         spec_in_valid = 1;
         spec_in_first = word == 0 && !item.no_first;
         spec_in_data = data;
@@ -896,6 +948,9 @@ module fdeq_slice_tb;
     entry.case_kind = CASE_NONE;
     entry.case_word = -1;
     entry.case_part = 0;
+    entry.second_kind = CASE_NONE;
+    entry.second_word = -1;
+    entry.second_part = 0;
     stream_queue.push_back(entry);
     pushed_blocks++;
   endtask
@@ -908,6 +963,14 @@ module fdeq_slice_tb;
     stream_queue[stream_queue.size() - 1].case_part = part;
   endtask
 
+  // the same with a second case word
+  task automatic push_case_pair(int word, int part, int kind, int second_word, int second_part, int second_kind);
+    push_case_block(word, part, kind);
+    stream_queue[stream_queue.size() - 1].second_kind = second_kind;
+    stream_queue[stream_queue.size() - 1].second_word = second_word;
+    stream_queue[stream_queue.size() - 1].second_part = second_part;
+  endtask
+
   task automatic push_idle(int cycles);
     stream_item_t entry;
     entry.kind = ITEM_IDLE;
@@ -919,6 +982,9 @@ module fdeq_slice_tb;
     entry.case_kind = CASE_NONE;
     entry.case_word = -1;
     entry.case_part = 0;
+    entry.second_kind = CASE_NONE;
+    entry.second_word = -1;
+    entry.second_part = 0;
     stream_queue.push_back(entry);
   endtask
 
@@ -933,6 +999,9 @@ module fdeq_slice_tb;
     entry.case_kind = CASE_NONE;
     entry.case_word = -1;
     entry.case_part = 0;
+    entry.second_kind = CASE_NONE;
+    entry.second_word = -1;
+    entry.second_part = 0;
     stream_queue.push_back(entry);
   endtask
 
@@ -1004,6 +1073,19 @@ module fdeq_slice_tb;
     return 0;
   endfunction
 
+  // a STATUS read returns the three flags as they stood before one edge
+  task automatic check_saturation_access(logic [31:0] wdata, logic [31:0] rdata);
+    if (access_kind == ACC_STATUS_WRITE && wdata[13:11] == 3'b111)
+      saturation_armed = 1;
+    else if (access_kind == ACC_STATUS_WRITE && wdata[13:11] != 3'b000)
+      saturation_armed = 0;
+    else if (access_kind == ACC_STATUS_READ && saturation_armed) begin
+      saturation_checks++;
+      if (rdata[11] !== (rdata[12] | rdata[13]))
+        fail($sformatf("STATUS %h: OUT_SAT differs from OUT_SAT_X | OUT_SAT_Y after a joint clear", rdata));
+    end
+  endtask
+
   task automatic close_access(bit write, logic [15:0] address, logic [31:0] wdata, bit error,
                               logic [31:0] rdata, bit aborted, realtime end_time);
     string text;
@@ -1027,12 +1109,16 @@ module fdeq_slice_tb;
     raced[9] = spec_frame_set_time >= access_start;
     raced[10] = err_frame_set_time >= access_start;
     raced[11] = out_sat_set_time >= access_start;
+    raced[12] = out_sat_x_set_time >= access_start;
+    raced[13] = out_sat_y_set_time >= access_start;
     if (met_reset && !aborted && access_kind inside {ACC_COMMIT_WRITE, ACC_STATUS_READ, ACC_STATUS_WRITE,
                                                       ACC_STEP_READ, ACC_STEP_WRITE, ACC_TAP_READ, ACC_TAP_WRITE})
       if (error)
         reset_met_refused++;
       else
         reset_met_served++;
+    if (!aborted && !error)
+      check_saturation_access(wdata, rdata);
     if (access_unchecked) begin
       if (aborted)
         model.access_drop();
@@ -1060,7 +1146,11 @@ module fdeq_slice_tb;
           if (!reset_seen)
             model.maybe_step(wdata[15:0]);
         end
-        ACC_STATUS_WRITE: model.status_unknown |= wdata & 32'hf00;
+        ACC_STATUS_WRITE: begin
+          model.status_unknown |= wdata & 32'h3f00;
+          if (wdata[13:11] != 3'b000 && wdata[13:11] != 3'b111)
+            saturation_armed = 0;
+        end
         // a COMMIT cut before the bench took it for the core's may still have reached the core
         ACC_COMMIT_WRITE: begin
           if (!commit_cut_allowed)
@@ -1361,6 +1451,8 @@ module fdeq_slice_tb;
   endtask
 
   task automatic power_up();
+    set_freeze_apb(1, $realtime, $realtime - clk_period(), $realtime + 3 * PCLK_PERIOD + 8 * clk_period(),
+                   $realtime + 2 * PCLK_PERIOD + 4 * clk_period());
     rst_n = 0;
     presetn = 0;
     wait_pclk(6);
@@ -1370,7 +1462,7 @@ module fdeq_slice_tb;
     rst_n = 1;
     wait_pclk(6);
     apb_monitor_on = 1;
-    expect_status(32'h101, 32'h703);
+    expect_status(32'h101, 32'h3f03);
     check_read(ADDR_CTRL);
     check_read(ADDR_STEP);
   endtask
@@ -1395,8 +1487,9 @@ module fdeq_slice_tb;
              masked_samples);
     $display("INFO core register accesses that met a core reset: %0d with pslverr, %0d without", reset_met_refused,
              reset_met_served);
-    $display("INFO output groups clamped %0d, possibly clamped on an unknown tap %0d", clamped_groups,
-             unsure_groups);
+    $display("INFO output groups clamped %0d (in out_x %0d, in out_y %0d), possibly clamped on an unknown tap %0d",
+             clamped_groups, pol_clamped_groups[0], pol_clamped_groups[1], unsure_groups);
+    $display("INFO STATUS reads checked for OUT_SAT = OUT_SAT_X | OUT_SAT_Y: %0d", saturation_checks);
   endtask
 
   // runs
@@ -2475,6 +2568,8 @@ module fdeq_slice_tb;
 
   localparam int SWEEP_WORD = 200;
 
+  int sweep_served;
+
   realtime sweep_anchor;
   realtime sweep_step;
   int sweep_part;
@@ -2533,7 +2628,8 @@ module fdeq_slice_tb;
 
   // one clamped group, taken by the east register offset edges after the first clk edge that follows the setup
   // edge of a STATUS read or clear of OUT_SAT; returns OUT_SAT as read, or as read after the clear
-  task automatic same_edge_trial(bit clear, int offset, output bit flag);
+  task automatic same_edge_trial(bit clear, int offset, output bit flag, input logic [31:0] bits = 32'h800,
+                                 input int flag_bit = 11, input int part = -1);
     realtime anchor;
     int first_edge;
     int idle;
@@ -2550,58 +2646,81 @@ module fdeq_slice_tb;
     if (idle < 1)
       stimulus_fault($sformatf("clamp at offset %0d scheduled too late", offset));
     push_idle(idle);
-    push_case_block(SWEEP_WORD, sweep_part, CASE_HIGH);
+    push_case_block(SWEEP_WORD, part < 0 ? sweep_part : part, CASE_HIGH);
 
     // the transfer's setup edge is the pclk edge at the anchor
     #(anchor - 12.0 - $realtime);
     if (clear)
-      write_reg(ADDR_STATUS, 32'h800);
+      write_reg(ADDR_STATUS, bits);
     else
       read_reg(ADDR_STATUS, data);
     wait_stream_done();
     if (clear)
       read_reg(ADDR_STATUS, data);
-    flag = data[11];
-    clear_status(32'h800);
-    expect_status(32'h000, 32'h800);
+    flag = data[flag_bit];
+    clear_status(bits);
+    expect_status(32'h000, bits);
   endtask
 
-  task automatic same_edge_sweep();
+  // the first offset whose clamp the read no longer sees is the edge that serves the access
+  task automatic same_edge_search(logic [31:0] bits, int flag_bit, int part);
     int low;
     int high;
     int middle;
     bit flag;
-    find_sweep_phase();
-    sweep_part = random_range(0, 7);
-
-    // the first offset whose clamp the read no longer sees is the edge that serves the access
     low = -4;
     high = 80;
-    same_edge_trial(0, low, flag);
+    same_edge_trial(0, low, flag, bits, flag_bit, part);
     if (!flag)
       fail($sformatf("STATUS read missed a clamp at offset %0d from its setup edge", low));
-    same_edge_trial(0, high, flag);
+    same_edge_trial(0, high, flag, bits, flag_bit, part);
     if (flag)
       fail($sformatf("STATUS read saw a clamp at offset %0d from its setup edge", high));
     while (high - low > 1) begin
       middle = (low + high) / 2;
-      same_edge_trial(0, middle, flag);
+      same_edge_trial(0, middle, flag, bits, flag_bit, part);
       if (flag)
         low = middle;
       else
         high = middle;
     end
+    sweep_served = high;
     $display("INFO STATUS access served %0d edges after the first clk edge that follows its setup edge", high);
+  endtask
 
-    same_edge_trial(1, high - 1, flag);
+  task automatic same_edge_clears(logic [31:0] bits, int flag_bit, int part, string name);
+    bit flag;
+    same_edge_trial(1, sweep_served - 1, flag, bits, flag_bit, part);
     if (flag)
-      fail("OUT_SAT set after a clear one edge after the clamp");
-    same_edge_trial(1, high, flag);
+      fail($sformatf("%s set after a clear one edge after the clamp", name));
+    same_edge_trial(1, sweep_served, flag, bits, flag_bit, part);
     if (!flag)
-      fail("OUT_SAT clear after a clear at the edge of a clamp");
-    same_edge_trial(1, high + 1, flag);
+      fail($sformatf("%s clear after a clear at the edge of a clamp", name));
+    same_edge_trial(1, sweep_served + 1, flag, bits, flag_bit, part);
     if (!flag)
-      fail("OUT_SAT clear after a clamp one edge after the clear");
+      fail($sformatf("%s clear after a clamp one edge after the clear", name));
+  endtask
+
+  task automatic same_edge_sweep();
+    find_sweep_phase();
+    sweep_part = random_range(0, 7);
+    same_edge_search(32'h800, 11, sweep_part);
+    same_edge_clears(32'h800, 11, sweep_part, "OUT_SAT");
+  endtask
+
+  // diagonal filter taps of 1023 on even words and 1025 on odd ones, cross taps of 1, into the idle banks where
+  // the model does not know them there already
+  task automatic load_clamp_taps();
+    logic [31:0] value;
+    for (int bin = 0; bin < 512; bin++)
+      for (int sf = 0; sf < 4; sf++) begin
+        if (sf == 1 || sf == 2)
+          value = tap_word(16, 0);
+        else
+          value = tap_word(bin % 4 < 2 ? 16368 : 16400, 0);
+        if (!model.tap_read_known(sf, bin) || model.tap_read(sf, bin) != value)
+          write_reg(tap_address(sf, bin), value);
+      end
   endtask
 
   task automatic run_out_sat();
@@ -2610,16 +2729,10 @@ module fdeq_slice_tb;
     int base;
     power_up();
 
-    // diagonal filter taps of 1023 on even words and 1025 on odd ones, cross taps of 1
-    for (int bin = 0; bin < 512; bin++)
-      for (int sf = 0; sf < 4; sf++)
-        if (sf == 1 || sf == 2)
-          write_reg(tap_address(sf, bin), tap_word(16, 0));
-        else
-          write_reg(tap_address(sf, bin), tap_word(bin % 4 < 2 ? 16368 : 16400, 0));
+    load_clamp_taps();
     commit();
     clear_status(32'h900);
-    expect_status(32'h003, 32'h903);
+    expect_status(32'h003, 32'h3903);
 
     // no clamp in the stream: idle data, stray words and an interrupted block leave OUT_SAT clear
     for (int block = 0; block < 3; block++)
@@ -2634,7 +2747,7 @@ module fdeq_slice_tb;
     wait_stream_done();
     expect_status(32'h200, 32'ha00);
     clear_status(32'ha00);
-    expect_status(32'h000, 32'hf00);
+    expect_status(32'h000, 32'h3f00);
 
     // each of the eight words alone, both signs, and either side of each limit after rounding
     kinds = '{CASE_HIGH, CASE_LOW, CASE_TIE_HIGH, CASE_JUST_LOW, CASE_TOP, CASE_TIE_LOW};
@@ -2679,7 +2792,173 @@ module fdeq_slice_tb;
     expect_status(32'h803, 32'h903);
     core_reset(4);
     wait_pclk(6);
-    expect_status(32'h101, 32'h903);
+    expect_status(32'h101, 32'h3903);
+  endtask
+
+  task automatic run_pol_sat();
+    int clamp_kinds[4];
+    int inside_kinds[2];
+    int kind;
+    int word;
+    int part;
+    int other;
+    int base;
+    logic [31:0] data;
+    bit error;
+    power_up();
+
+    // the clamp taps in both banks: committed, then copied by an UPDATE block at step 15
+    load_clamp_taps();
+    commit();
+    set_freeze(0);
+    wait_pclk(2);
+    push_block(256, ERR_NONE, PAT_QUIET);
+    wait_stream_done();
+    set_freeze(1);
+    wait_pclk(2);
+    clear_status(32'h100);
+    expect_status(32'h003, 32'h3f03);
+
+    // a W1C of one bit leaves the other two
+    push_case_pair(2 * random_range(0, 63), random_range(0, 3), CASE_HIGH, 2 * random_range(64, 127),
+                   random_range(4, 7), CASE_HIGH);
+    wait_stream_done();
+    expect_status(32'h3800, 32'h3f00);
+    clear_status(32'h800);
+    expect_status(32'h3000, 32'h3f00);
+    clear_status(32'h1000);
+    expect_status(32'h2000, 32'h3f00);
+    push_case_block(2 * random_range(0, 127), random_range(0, 3), CASE_HIGH);
+    wait_stream_done();
+    expect_status(32'h3800, 32'h3f00);
+    clear_status(32'h2000);
+    expect_status(32'h1800, 32'h3f00);
+
+    // a joint clear arms the check of OUT_SAT against the other two
+    clear_status(32'h3800);
+    expect_status(32'h000, 32'h3f00);
+
+    // clamps in words driven with spec_out_valid low (full-scale idle data and stray words) set nothing
+    push_block(256, ERR_NONE, PAT_QUIET);
+    push_idle(40);
+    push_stray(6);
+    push_block(100, ERR_NONE, PAT_QUIET);
+    push_idle(30);
+    push_block(256, ERR_NONE, PAT_QUIET);
+    while (driver_busy || stream_queue.size() > 0)
+      expect_status(32'h000, 32'h3800);
+    wait_stream_done();
+    expect_status(32'h200, 32'h3a00);
+    clear_status(32'h200);
+
+    // each part alone, clamped or just inside the range
+    clamp_kinds = '{CASE_HIGH, CASE_LOW, CASE_TIE_HIGH, CASE_JUST_LOW};
+    inside_kinds = '{CASE_TOP, CASE_TIE_LOW};
+    for (int p = 0; p < 8; p++) begin
+      kind = clamp_kinds[random_range(0, 3)];
+      word = 2 * random_range(0, 127) + (kind == CASE_LOW || kind == CASE_JUST_LOW ? 1 : 0);
+      push_case_block(word, p, kind);
+      wait_stream_done();
+      expect_status(p < 4 ? 32'h1800 : 32'h2800, 32'h3800);
+      clear_status(32'h3800);
+      kind = inside_kinds[random_range(0, 1)];
+      word = 2 * random_range(0, 127) + (kind == CASE_TIE_LOW ? 1 : 0);
+      push_case_block(word, p, kind);
+      wait_stream_done();
+      expect_status(32'h000, 32'h3800);
+    end
+
+    // both outputs: in two words of one block, in one word, and in every word
+    push_case_pair(2 * random_range(0, 127), random_range(4, 7), CASE_HIGH, 2 * random_range(0, 127) + 1,
+                   random_range(0, 3), CASE_LOW);
+    wait_stream_done();
+    expect_status(32'h3800, 32'h3800);
+    clear_status(32'h3800);
+    part = random_range(0, 3);
+    other = 4 + (part + random_range(1, 3)) % 4;
+    word = 2 * random_range(0, 127);
+    push_case_pair(word, part, CASE_HIGH, word, other, CASE_HIGH);
+    wait_stream_done();
+    expect_status(32'h3800, 32'h3800);
+    clear_status(32'h3800);
+    push_case_block(random_range(0, 255), 0, CASE_HOT_X);
+    wait_stream_done();
+    expect_status(32'h1800, 32'h3800);
+    clear_status(32'h3800);
+    push_case_block(random_range(0, 255), 0, CASE_HOT_Y);
+    wait_stream_done();
+    expect_status(32'h2800, 32'h3800);
+    clear_status(32'h3800);
+    base = pushed_blocks;
+    for (int block = 0; block < 3; block++)
+      push_block(256, ERR_NONE, PAT_CLAMP);
+    wait_word(base + 1, 10);
+    for (int trial = 0; trial < 4; trial++) begin
+      clear_status(32'h3800);
+      expect_status(32'h3800, 32'h3800);
+    end
+    wait_stream_done();
+    clear_status(32'h3800);
+    expect_status(32'h000, 32'h3800);
+
+    // a clear at the edge of a clamp in each output, one edge before it and one edge after it
+    if (sweep_served < -100) begin
+      find_sweep_phase();
+      same_edge_search(32'h3800, 12, 0);
+    end
+    same_edge_clears(32'h3800, 12, random_range(0, 3), "OUT_SAT_X");
+    same_edge_clears(32'h3800, 13, random_range(4, 7), "OUT_SAT_Y");
+
+    // STATUS polled and cleared under sparse clamps, then a core reset in the last block and an access in the
+    // first cycle after it; the stream then runs on in HOLD blocks from bank 0
+    base = pushed_blocks;
+    for (int block = 0; block < 12; block++)
+      push_block(256, ERR_NONE, PAT_SPARSE);
+    for (int n = 0; driven_blocks < base + 11; n++) begin
+      read_reg(ADDR_STATUS, data);
+      if (n % 3 == 2)
+        clear_status(32'h3800);
+    end
+    wait_word(base + 12, 100);
+    core_reset(4);
+    apb_read(ADDR_STATUS, data, error);
+    wait_pclk(4);
+    expect_status(32'h101, 32'h3903);
+    base = pushed_blocks;
+    for (int block = 0; block < 4; block++)
+      push_block(256, ERR_NONE, PAT_SPARSE);
+    while (driver_busy || stream_queue.size() > 0)
+      read_reg(ADDR_STATUS, data);
+    wait_stream_done();
+    expect_status(32'h3800, 32'h3800);
+    clear_status(32'h3b00);
+    expect_status(32'h001, 32'h3f03);
+
+    // crossed taps: a hot Y input clamps out_x alone, a hot X input out_y alone
+    word = random_range(0, 255);
+    for (int lane = 0; lane < 2; lane++)
+      for (int sf = 0; sf < 4; sf++)
+        write_reg(tap_address(sf, 2 * word + lane), sf == 1 || sf == 2 ? tap_word(8192, 8192) : 32'h0);
+    commit();
+    push_case_block(word, 0, CASE_HOT_Y);
+    wait_stream_done();
+    expect_status(32'h1800, 32'h3800);
+    clear_status(32'h3800);
+    push_case_block(word, 0, CASE_HOT_X);
+    wait_stream_done();
+    expect_status(32'h2800, 32'h3800);
+    clear_status(32'h3800);
+
+    // a real cross tap of 8192 has a gain of one, so no 10-bit input clamps through it
+    for (int lane = 0; lane < 2; lane++)
+      for (int sf = 0; sf < 4; sf++)
+        write_reg(tap_address(sf, 2 * word + lane), sf == 1 || sf == 2 ? tap_word(8192, 0) : 32'h0);
+    commit();
+    push_case_block(word, 0, CASE_PEAK_Y);
+    wait_stream_done();
+    expect_status(32'h000, 32'h3800);
+    if (!saturation_armed)
+      fail("the check of OUT_SAT against OUT_SAT_X | OUT_SAT_Y was not armed");
   endtask
 
   // top level
@@ -2709,6 +2988,12 @@ module fdeq_slice_tb;
     spec_frame_set_time = -1000;
     err_frame_set_time = -1000;
     out_sat_set_time = -1000;
+    out_sat_x_set_time = -1000;
+    out_sat_y_set_time = -1000;
+    saturation_armed = 0;
+    saturation_checks = 0;
+    sweep_served = -1000;
+    pol_clamped_groups = '{0, 0};
     core_reset_set_time = -1000;
     swap_time = -1000;
     access_open = 0;
@@ -2780,19 +3065,37 @@ module fdeq_slice_tb;
     tracking_started = 1;
     outputs_checked_from = 5;
 
-    case (test_name)
-      "workload": run_workload();
-      "taps": run_taps();
-      "frames": run_frames();
-      "review": run_review();
-      "modes": run_modes();
-      "resets": run_resets();
-      "apb_reset": run_apb_reset();
-      "dual_reset": run_dual_reset();
-      "core_reset_access": run_core_reset_access();
-      "out_sat": run_out_sat();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // tests joined by '+' run in turn, each from its own power-up
+    test_list = {};
+    begin
+      int from;
+      from = 0;
+      for (int c = 0; c <= test_name.len(); c++)
+        if (c == test_name.len() || test_name[c] == "+") begin
+          test_list.push_back(test_name.substr(from, c - 1));
+          from = c + 1;
+        end
+    end
+    foreach (test_list[t]) begin
+      if (t > 0) begin
+        wait_stream_done();
+        wait_pclk(4);
+      end
+      case (test_list[t])
+        "workload": run_workload();
+        "taps": run_taps();
+        "frames": run_frames();
+        "review": run_review();
+        "modes": run_modes();
+        "resets": run_resets();
+        "apb_reset": run_apb_reset();
+        "dual_reset": run_dual_reset();
+        "core_reset_access": run_core_reset_access();
+        "out_sat": run_out_sat();
+        "pol_sat": run_pol_sat();
+        default: fail($sformatf("unknown test %s", test_list[t]));
+      endcase
+    end
     wait_stream_done();
     wait_pclk(4);
     report_figures();
