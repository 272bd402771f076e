diff -ruN a/rtl/cce_lane.sv b/rtl/cce_lane.sv
--- a/rtl/cce_lane.sv
+++ b/rtl/cce_lane.sv
@@ -29,6 +29,7 @@
   input  logic [PROFILES*PROFILE_WORDS*32-1:0] profiles,
   input  logic [TIME_BITS-1:0]                 now,
   input  logic                                 time_running,
+  input  logic                                 time_running_next,
 
   output logic                                 out_valid,
   input  logic                                 out_ready,
@@ -195,6 +196,7 @@
   logic [PROFILE_INDEX_BITS-1:0] pending_profile;
   logic                          pending_forced;
   logic                          issue_timer;
+  logic                          credit_available;
   logic [TIMER_WORD_BITS-1:0]    timer_rdata;
 
   cce_timer_scan u_scan (
@@ -206,7 +208,9 @@
     .timer_word      (timer_rdata),
     .now             (now),
     .time_running    (time_running),
+    .time_running_next(time_running_next),
     .pending_taken   (issue_timer),
+    .credit_available(credit_available),
     .read_enable     (scan_read),
     .read_address    (scan_address),
     .scan_forced     (scan_forced),
@@ -223,7 +227,6 @@
   logic [ENTRY_BITS-1:0]         candidate_entry;
   logic [PROFILE_INDEX_BITS-1:0] candidate_profile;
   logic                          candidate_forwards;
-  logic                          credit_available;
   logic                          issue_event;
   logic                          issue_take;
   logic [2:0]                    credits;
@@ -870,6 +873,8 @@
 
   // Output queue
   typedef struct packed {
+    logic                  at_max;
+    logic                  at_min;
     logic [1:0]            cause;
     logic                  increase;
     logic                  decay;
@@ -891,6 +896,15 @@
   assign out_pop = out_valid && out_ready;
   assign out_valid = out_count != 3'd0;
 
+  // Rate-bound flags
+  // The carry-save register loads only in write cycles, and the result register one cycle
+  // earlier, so its bounds are still the event's own while the update is queued.
+  logic rate_at_max;
+  logic rate_at_min;
+
+  assign rate_at_max = result_rate == csa_rate_high;
+  assign rate_at_min = result_rate == csa_rate_low;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       out_write_pointer <= '0;
@@ -921,6 +935,8 @@
       stored.cause <= result_cause;
       stored.increase <= result_increase;
       stored.decay <= result_decay;
+      stored.at_max <= rate_at_max;
+      stored.at_min <= rate_at_min;
       stored.entry <= result_entry;
       stored.rate <= result_rate;
       stored.window <= result_window;
@@ -936,6 +952,8 @@
     out_update[UPDATE_CAUSE_LSB +: 2] = out_head.cause;
     out_update[UPDATE_INCREASE_BIT] = out_head.increase;
     out_update[UPDATE_DECAY_BIT] = out_head.decay;
+    out_update[UPDATE_AT_MAX_BIT] = out_head.at_max;
+    out_update[UPDATE_AT_MIN_BIT] = out_head.at_min;
     out_update[UPDATE_FLOW_LSB +: LANE_BITS] = LANE_FIELD;
     out_update[UPDATE_FLOW_LSB + LANE_BITS +: ENTRY_BITS] = out_head.entry;
     out_update[UPDATE_RATE_LSB +: VALUE_BITS] = out_head.rate;
@@ -963,6 +981,7 @@
   credit_invariant: assert property (@(posedge clk) disable iff (!rst_n) credit_total == 4'(CREDITS));
   out_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n) !out_push || out_pop || out_count != 3'(OUT_DEPTH));
   in_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n) !in_push || in_count != 2'd2);
+  bounds_held: assert property (@(posedge clk) disable iff (!rst_n) !result_valid || !$past(csa_load));
   issue_with_credit: assert property (@(posedge clk) disable iff (!rst_n) !issue_take || credits != 3'd0);
 
 endmodule
diff -ruN a/rtl/cce_pkg.sv b/rtl/cce_pkg.sv
--- a/rtl/cce_pkg.sv
+++ b/rtl/cce_pkg.sv
@@ -17,6 +17,8 @@
   localparam int UPDATE_CAUSE_LSB = 62;
   localparam int UPDATE_INCREASE_BIT = 61;
   localparam int UPDATE_DECAY_BIT = 60;
+  localparam int UPDATE_AT_MAX_BIT = 59;
+  localparam int UPDATE_AT_MIN_BIT = 58;
   localparam int UPDATE_FLOW_LSB = 48;
   localparam int UPDATE_RATE_LSB = 24;
 
@@ -68,7 +70,7 @@
   localparam logic [11:0] ADDR_ACTIVE_BASE = 12'h200;
 
   localparam logic [31:0] ID_VALUE = 32'h4C43_4345;
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
   localparam logic [15:0] TICK_RESET = 16'd256;
 
   // Profile reset values, word 7 first
diff -ruN a/rtl/cce_profiles.sv b/rtl/cce_profiles.sv
--- a/rtl/cce_profiles.sv
+++ b/rtl/cce_profiles.sv
@@ -33,7 +33,8 @@
 
   output logic [PROFILES*PROFILE_WORDS*32-1:0] profiles,
   output logic [TIME_BITS-1:0]                 now,
-  output logic                                 time_running
+  output logic                                 time_running,
+  output logic                                 time_running_next
 );
 
   // Implemented bits of each profile word, word 7 first
@@ -59,6 +60,7 @@
   logic [2:0]                    write_word;
   logic [31:0]                   byte_mask;
   logic                          tick_write;
+  logic [15:0]                   tick_written;
   logic                          commit_write;
   logic                          accepted_clear;
   logic                          dropped_clear;
@@ -145,12 +147,13 @@
   end
 
   // Tick and time
+  assign tick_written = {write_strb[1] ? write_data[15:8] : tick[15:8], write_strb[0] ? write_data[7:0] : tick[7:0]};
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       tick <= TICK_RESET;
     end else if (tick_write) begin
-      tick[7:0] <= write_strb[0] ? write_data[7:0] : tick[7:0];
-      tick[15:8] <= write_strb[1] ? write_data[15:8] : tick[15:8];
+      tick <= tick_written;
     end
   end
 
@@ -222,5 +225,6 @@
   assign read_error = !address_listed(read_addr[11:2]);
 
   assign time_running = tick != '0;
+  assign time_running_next = tick_write ? tick_written != '0 : time_running;
 
 endmodule
diff -ruN a/rtl/cce_timer_scan.sv b/rtl/cce_timer_scan.sv
--- a/rtl/cce_timer_scan.sv
+++ b/rtl/cce_timer_scan.sv
@@ -3,8 +3,10 @@
 // The scanner walks the lane's 256 timer words, reading one in each read slot that the lane leaves free on the
 // timer memory, and checks the word in the following write cycle. An armed word with a due deadline becomes the
 // pending timer event, and the walk pauses until the lane has issued it. After SCAN_WAIT read slots without a
-// read the scanner asks the lane for the next slot, and a pending event asks for one after waiting as long.
-// While time stands still no deadline can come due, so the scanner then takes no slot from a waiting event.
+// read the scanner asks the lane for the next slot. A pending event asks for one after waiting SCAN_WAIT read
+// slots at whose start the lane held an output credit, that is slots in which the lane could have issued, so a
+// lane short of credits still gives most of them to its waiting events. While time stands still no deadline can
+// come due, so the scanner then takes no slot from a waiting event, neither for a read nor for a pending event.
 module cce_timer_scan
   import cce_pkg::*;
 (
@@ -16,7 +18,9 @@
   input  logic [63:0]          timer_word,
   input  logic [TIME_BITS-1:0] now,
   input  logic                 time_running,
+  input  logic                 time_running_next,
   input  logic                 pending_taken,
+  input  logic                 credit_available,
   output logic                 read_enable,
   output logic [7:0]           read_address,
   output logic                 scan_forced,
@@ -33,6 +37,7 @@
   logic                 check_valid;
   logic [WAIT_BITS-1:0] idle_slots;
   logic [WAIT_BITS-1:0] pending_wait;
+  logic                 credit_held;
 
   assign walking = enable && !pending_valid;
   assign read_enable = read_cycle && walking && slot_free;
@@ -80,6 +85,15 @@
     end
   end
 
+  // Output credit at the start of each read slot, taken in the write cycle in which the lane chooses its issue
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credit_held <= 1'b0;
+    end else if (!read_cycle) begin
+      credit_held <= credit_available;
+    end
+  end
+
   // Pending timer event
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -90,7 +104,10 @@
       pending_wait <= '0;
     end else if (pending_taken) begin
       pending_valid <= 1'b0;
-    end else if (read_cycle && pending_valid && !pending_forced) begin
+    end else if (!time_running_next) begin
+      // Cleared at the edge at which TICK becomes 0, so that no pending event is forced while time stands still
+      pending_wait <= '0;
+    end else if (read_cycle && pending_valid && credit_held && !pending_forced) begin
       pending_wait <= pending_wait + 1'b1;
     end
   end
diff -ruN a/rtl/lalibela_cce.sv b/rtl/lalibela_cce.sv
--- a/rtl/lalibela_cce.sv
+++ b/rtl/lalibela_cce.sv
@@ -76,6 +76,7 @@
   logic [PROFILES*PROFILE_WORDS*32-1:0] profiles;
   logic [TIME_BITS-1:0]                 now;
   logic                                 time_running;
+  logic                                 time_running_next;
 
   // Resets and clocks
   cce_reset_sync u_core_reset (
@@ -151,6 +152,7 @@
       .profiles(profiles),
       .now(now),
       .time_running(time_running),
+      .time_running_next(time_running_next),
       .out_valid(lane_out_valid[i]),
       .out_ready(lane_out_ready[i]),
       .out_update(lane_update[i*64 +: 64]),
@@ -230,7 +232,8 @@
     .timer_sent(timer_sent),
     .profiles(profiles),
     .now(now),
-    .time_running(time_running)
+    .time_running(time_running),
+    .time_running_next(time_running_next)
   );
 
   // Scan chains are stitched by the layout
diff -ruN a/tb/cce_model_pkg.sv b/tb/cce_model_pkg.sv
--- a/tb/cce_model_pkg.sv
+++ b/tb/cce_model_pkg.sv
@@ -56,6 +56,7 @@
 
   localparam logic [23:0] BYTES_MAX = 24'hFF_FFFF;
   localparam int MAX_LANES = 4;
+  localparam logic [7:0] MODEL_VERSION = 8'd2;
 
   // Word and field decode
   function automatic logic [31:0] profile_word_mask(input int word);
@@ -121,7 +122,7 @@
   endfunction
 
   function automatic logic [31:0] config_value(input int lanes);
-    return {20'd0, 4'(lanes), VERSION};
+    return {20'd0, 4'(lanes), MODEL_VERSION};
   endfunction
 
   function automatic logic [63:0] event_word(input logic [1:0] kind, input logic [2:0] profile,
@@ -179,10 +180,11 @@
     t.armed = 1'b1;
   endfunction
 
+  // Bits 59:58 compare the saturated rate with the bounds that its clamp used
   function automatic logic [63:0] update_word(input logic [1:0] cause, input bit increase,
                                               input bit decay, input logic [9:0] flow,
-                                              input state_t s);
-    return {cause, increase, decay, 2'b00, flow, s.rate, s.window};
+                                              input state_t s, input profile_t p);
+    return {cause, increase, decay, s.rate == p.rate_max, s.rate == p.rate_min, flow, s.rate, s.window};
   endfunction
 
   // ACK, CNP or RTT sample; returns the update word
@@ -247,7 +249,7 @@
 
     write_back(s, t, window, profile_index, p);
     t.last = now;
-    return update_word(kind, increase, 1'b0, flow, s);
+    return update_word(kind, increase, 1'b0, flow, s, p);
   endfunction
 
   // Timer steps as given by the flags; the caller decides which are due
@@ -263,7 +265,7 @@
       t.decay_deadline = now + 20'(p.decay_period);
     end
     write_back(s, t, {2'b00, s.window}, s.profile, p);
-    return update_word(TYPE_TIMER, increase, decay, flow, s);
+    return update_word(TYPE_TIMER, increase, decay, flow, s, p);
   endfunction
 
   // Timer event as the lane applies it; returns 0 when it is dropped
diff -ruN a/tb/lalibela_cce_tb.sv b/tb/lalibela_cce_tb.sv
--- a/tb/lalibela_cce_tb.sv
+++ b/tb/lalibela_cce_tb.sv
@@ -355,6 +355,20 @@
   bit expect_event_ready_high = 1'b0;
   logic [63:0] last_update_word = 64'd0;
 
+  // Rate-bound flags taken, in total and at the start of a directed case
+  int flagged_max = 0;
+  int flagged_min = 0;
+  int flagged_both = 0;
+  int case_max_start = 0;
+  int case_min_start = 0;
+  int case_both_start = 0;
+
+  // The second update after a stop of upd_ready comes from the merge's skid register
+  bit skid_check = 1'b0;
+  int resume_index = 0;
+  int skid_words = 0;
+  int skid_flagged = 0;
+
   // Timer updates per flow, and the order of a lane's timer updates while time stands still
   int flow_timer_updates [FLOWS];
   bit timer_order_check = 1'b0;
@@ -558,9 +572,8 @@
 
   function automatic string describe_update(input logic [63:0] word);
     string text;
-    text = $sformatf("cause %0d inc %0d dec %0d flow %0d rate %0d window %0d", word[63:62], word[61], word[60],
-                     word[57:48], word[47:24], word[23:0]);
-    if (word[59:58] != 2'd0) text = {text, " with bits 59:58 set"};
+    text = $sformatf("cause %0d inc %0d dec %0d at_max %0d at_min %0d flow %0d rate %0d window %0d", word[63:62],
+                     word[61], word[60], word[59], word[58], word[57:48], word[47:24], word[23:0]);
     return text;
   endfunction
 
@@ -834,7 +847,16 @@
     cause = word[UPDATE_CAUSE_LSB +: 2];
     total_updates++;
     updates_checked++;
-    if (word[59:58] != 2'd0) fail($sformatf("update bits 59:58 not zero: %s", describe_update(word)));
+    if (word[59]) flagged_max++;
+    if (word[58]) flagged_min++;
+    if (word[59] && word[58]) flagged_both++;
+    if (skid_check) begin
+      resume_index++;
+      if (resume_index == 2) begin
+        skid_words++;
+        if (word[59:58] != 2'd0) skid_flagged++;
+      end
+    end
 
     // Lane order after a stall that filled every output queue
     // The first one or two updates come from the merge's output register and skid buffer, and the next 4 x lanes
@@ -1726,6 +1748,19 @@
     return words;
   endfunction
 
+  // Rate bounds of one profile, its other fields as they stand in the shadow copy
+  task automatic set_bounds(input int profile, input logic [23:0] rate_min, input logic [23:0] rate_max);
+    reg_write(profile_address(profile, PROFILE_RATE_MIN), {shadow_words[profile][PROFILE_RATE_MIN*32+24 +: 8], rate_min});
+    reg_write(profile_address(profile, PROFILE_RATE_MAX), {8'd0, rate_max});
+    commit_profiles(8'(1 << profile));
+  endtask
+
+  // Every update of profiles 1 and 2 at a bound: equal bounds, and rate_min above rate_max
+  task automatic flag_profiles();
+    set_bounds(1, 24'h00_8000, 24'h00_8000);
+    set_bounds(2, 24'h80_0000, 24'h10_0000);
+  endtask
+
   function automatic logic [23:0] random_value24();
     case (random_below(6))
       0: return 24'(random_below(4096));
@@ -1874,6 +1909,28 @@
     end
   endtask
 
+  // Flagged updates of a directed case, which fails when a flag that it must give is missing
+  function automatic void flags_begin();
+    case_max_start = flagged_max;
+    case_min_start = flagged_min;
+    case_both_start = flagged_both;
+  endfunction
+
+  function automatic void flags_end(input string name, input bit want_max, input bit want_min, input bit want_both,
+                                    input bit want_none = 1'b0);
+    int at_max;
+    int at_min;
+    int both;
+    at_max = flagged_max - case_max_start;
+    at_min = flagged_min - case_min_start;
+    both = flagged_both - case_both_start;
+    $display("flags: %s: %0d updates at rate_max, %0d at rate_min, %0d at both", name, at_max, at_min, both);
+    if (want_max && at_max == 0) fail($sformatf("%s: no update at rate_max", name));
+    if (want_min && at_min == 0) fail($sformatf("%s: no update at rate_min", name));
+    if (want_both && both == 0) fail($sformatf("%s: no update at both bounds", name));
+    if (want_none && at_max + at_min != 0) fail($sformatf("%s: updates at a bound where none was expected", name));
+  endfunction
+
   // Power-up reset of both domains
   task automatic power_up(input int low_cycles = 8);
     #(0.3);
@@ -2142,6 +2199,181 @@
     $display("laws: %0d updates checked, %0d malformed events", updates_checked, total_malformed);
   endtask
 
+  // One event of profile 1 with a rate bound placed at an offset from the rate that the event gives before
+  // saturation, and the other bound well clear of it. ACK increases are capped by rate_max, so they are placed
+  // against rate_min only.
+  task automatic bound_case(input int flow, input logic [1:0] kind, input logic [31:0] argument, input bit at_max,
+                            input int offset, input string name);
+    candidate_t probe;
+    profile_t fields;
+    logic [63:0] word;
+    logic [23:0] bound;
+    bit flagged;
+    if (candidate_count[flow] != 1) fail($sformatf("%s: flow %0d has %0d possible states", name, flow, candidate_count[flow]));
+    probe = candidates[flow][0];
+    fields = profile_fields(shadow_words[1]);
+    fields.rate_min = 24'd0;
+    fields.rate_max = 24'hFF_FFFF;
+    word = apply_event(probe.s, probe.t, kind, argument, 10'(flow), 3'd1, fields, 20'd0);
+    bound = word[47:24] + 24'(offset);
+    flagged = at_max ? (offset <= 0) : (offset >= 0);
+    flags_begin();
+    if (at_max) set_bounds(1, 24'd16, bound);
+    else set_bounds(1, bound, 24'hFF_FFFF);
+    push_event(event_word(kind, 3'd1, 16'(flow), argument, 11'd0));
+    wait_idle();
+    flags_end(name, at_max && flagged, !at_max && flagged, 1'b0, !flagged);
+  endtask
+
+  // Rate at, next to and saturated to each bound, for every cause of an update
+  // Time stands still, so only the zero periods of the timer cases come due.
+  task automatic test_bounds();
+    string kind_names [4] = '{"CNP", "RTT above target", "RTT below target", "ACK"};
+    logic [1:0] kinds [4] = '{TYPE_CNP, TYPE_RTT, TYPE_RTT, TYPE_ACK};
+    logic [31:0] arguments [4] = '{32'd0, 32'd5000, 32'd100, 32'h100};
+    logic [255:0] words;
+    int index;
+    int timers_start;
+    power_up();
+    sink_mode = SINK_ALWAYS;
+    reg_check(ADDR_CONFIG);
+    set_tick(0);
+    words = make_profile(24'h1000, 24'h20_0000, 4'd0, 16'h4000, 16'h0100, 24'h100, 24'h10_0000, 24'h100, 8'h40,
+                         20'd4000, 10'h200, 16'hFFFF, 16'hFFFF);
+    write_profile(1, words);
+    words[0*32 +: 24] = 24'h00_8000;
+    words[1*32 +: 24] = 24'h00_8000;
+    write_profile(5, words);
+    words[0*32 +: 24] = 24'h80_0000;
+    words[1*32 +: 24] = 24'h10_0000;
+    write_profile(6, words);
+    commit_profiles(8'h62);
+
+    // First events of each kind start at rate_max, and an ACK increase there stays at it
+    flags_begin();
+    for (int l = 0; l < lanes; l++) begin
+      push_event(event_word(TYPE_ACK, 3'd1, 16'(flow_of(l, 10, lanes)), 32'h100, 11'd0));
+      push_event(event_word(TYPE_CNP, 3'd1, 16'(flow_of(l, 11, lanes)), 32'd0, 11'd0));
+      push_event(event_word(TYPE_RTT, 3'd1, 16'(flow_of(l, 12, lanes)), 32'd5000, 11'd0));
+      push_event(event_word(TYPE_RTT, 3'd1, 16'(flow_of(l, 13, lanes)), 32'd100, 11'd0));
+    end
+    wait_idle();
+    flags_end("first event", 1'b1, 1'b0, 1'b0);
+    flags_begin();
+    for (int l = 0; l < lanes; l++) begin
+      for (int e = 10; e < 14; e++) push_event(event_word(TYPE_ACK, 3'd1, 16'(flow_of(l, e, lanes)), 32'h100, 11'd0));
+    end
+    wait_idle();
+    flags_end("ACK increase at rate_max", 1'b1, 1'b0, 1'b0);
+
+    // Saturation: rate_max lowered below the rate, CNPs down to rate_min, rate_min raised above the rate
+    flags_begin();
+    set_bounds(1, 24'h1000, 24'h10_0000);
+    for (int l = 0; l < lanes; l++) begin
+      for (int e = 10; e < 14; e++) push_event(event_word(TYPE_RTT, 3'd1, 16'(flow_of(l, e, lanes)), 32'd100, 11'd0));
+    end
+    wait_idle();
+    flags_end("saturation at rate_max", 1'b1, 1'b0, 1'b0);
+    flags_begin();
+    for (int i = 0; i < 12; i++) begin
+      for (int l = 0; l < lanes; l++) begin
+        for (int e = 10; e < 14; e++) push_event(event_word(TYPE_CNP, 3'd1, 16'(flow_of(l, e, lanes)), 32'd0, 11'd0));
+      end
+    end
+    wait_idle();
+    flags_end("CNPs saturated at rate_min", 1'b0, 1'b1, 1'b0);
+    flags_begin();
+    set_bounds(1, 24'h08_0000, 24'h10_0000);
+    for (int l = 0; l < lanes; l++) begin
+      for (int e = 10; e < 14; e++) push_event(event_word(TYPE_RTT, 3'd1, 16'(flow_of(l, e, lanes)), 32'd5000, 11'd0));
+    end
+    wait_idle();
+    flags_end("saturation at rate_min", 1'b0, 1'b1, 1'b0);
+
+    // Each bound exactly at the rate, one below it and one above it
+    index = 0;
+    for (int k = 0; k < 4; k++) begin
+      for (int side = 0; side < 2; side++) begin
+        for (int offset = -1; offset <= 1; offset++) begin
+          int flow;
+          string place;
+          if (k == 3 && side == 1) continue;
+          flow = flow_of(index % lanes, 10 + (index / lanes) % 4, lanes);
+          index++;
+          place = (offset == 0) ? "exactly at" : ((offset > 0) ? "one below" : "one above");
+          bound_case(flow, kinds[k], arguments[k], side == 1, offset,
+                     $sformatf("%s %s %s", kind_names[k], place, (side == 1) ? "rate_max" : "rate_min"));
+        end
+      end
+    end
+
+    // Equal bounds give both flags; with rate_min above rate_max the clamp gives one bound or the other
+    flags_begin();
+    for (int l = 0; l < lanes; l++) begin
+      for (int k = 0; k < 4; k++) push_event(event_word(kinds[k], 3'd5, 16'(flow_of(l, 10 + k, lanes)), arguments[k], 11'd0));
+      push_event(event_word(TYPE_RTT, 3'd5, 16'(flow_of(l, 20, lanes)), 32'd100, 11'd0));
+    end
+    wait_idle();
+    flags_end("rate_min equal to rate_max", 1'b1, 1'b1, 1'b1);
+    flags_begin();
+    for (int i = 0; i < 3; i++) begin
+      for (int l = 0; l < lanes; l++) begin
+        for (int k = 0; k < 4; k++) begin
+          push_event(event_word(kinds[k], 3'd6, 16'(flow_of(l, 10 + k, lanes)), arguments[k], 11'd0));
+        end
+        push_event(event_word(kinds[i], 3'd6, 16'(flow_of(l, 21 + i, lanes)), arguments[i], 11'd0));
+      end
+    end
+    wait_idle();
+    flags_end("rate_min above rate_max", 1'b1, 1'b1, 1'b0);
+
+    // Timer increases at rate_max, and saturated to rate_min by bounds the wrong way round
+    words = make_profile(24'h1000, 24'h20_0000, 4'd1, 16'h4000, 16'h0100, 24'h100, 24'h10_0000, 24'h100, 8'h40,
+                         20'd4000, 10'h200, 16'd0, 16'hFFFF);
+    write_profile(3, words);
+    words[0*32 +: 24] = 24'h80_0000;
+    words[1*32 +: 24] = 24'h10_0000;
+    write_profile(2, words);
+    commit_profiles(8'h0C);
+    flags_begin();
+    for (int l = 0; l < lanes; l++) begin
+      push_event(event_word(TYPE_RTT, 3'd3, 16'(flow_of(l, 30, lanes)), 32'd100, 11'd0));
+      push_event(event_word(TYPE_RTT, 3'd2, 16'(flow_of(l, 31, lanes)), 32'd100, 11'd0));
+    end
+    wait_idle();
+    timers_start = timer_updates_checked;
+    wait_cycles(2500);
+    $display("bounds: %0d timer increases checked", timer_updates_checked - timers_start);
+    if (timer_updates_checked - timers_start < 4 * lanes) fail("too few timer increases");
+    flags_end("timer increase", 1'b1, 1'b1, 1'b0);
+
+    // Timer decays at rate_max, and alternating between the bounds the wrong way round
+    words[7*32 +: 32] = {16'hFFFF, 16'hFFFF};
+    write_profile(2, words);
+    words[0*32 +: 24] = 24'h1000;
+    words[1*32 +: 24] = 24'h20_0000;
+    write_profile(3, words);
+    words[7*32 +: 32] = {16'd0, 16'hFFFF};
+    write_profile(4, words);
+    words[0*32 +: 24] = 24'h80_0000;
+    words[1*32 +: 24] = 24'h10_0000;
+    write_profile(7, words);
+    commit_profiles(8'h9C);
+    for (int l = 0; l < lanes; l++) begin
+      push_event(event_word(TYPE_RTT, 3'd4, 16'(flow_of(l, 32, lanes)), 32'd100, 11'd0));
+      push_event(event_word(TYPE_RTT, 3'd7, 16'(flow_of(l, 33, lanes)), 32'd100, 11'd0));
+    end
+    wait_idle();
+    wait_cycles(600);
+    flags_begin();
+    timers_start = timer_updates_checked;
+    wait_cycles(2500);
+    $display("bounds: %0d timer decays checked", timer_updates_checked - timers_start);
+    if (timer_updates_checked - timers_start < 4 * lanes) fail("too few timer decays");
+    flags_end("timer decay", 1'b1, 1'b1, 1'b0);
+    reg_check(ADDR_CONFIG);
+  endtask
+
   // Offered load of 744 events per 1,000 cycles with every flow's timers armed
   task automatic test_timers(input bit one_lane);
     logic [255:0] words;
@@ -2533,7 +2765,34 @@
     sink_mode = SINK_ALWAYS;
     wait_idle();
     for (int p = 0; p < PROFILES; p++) reg_check(profile_address(p, int'(random_below(8)), 1'b1));
+    flags_begin();
     commit_while_stalled();
+    flags_end("commit under stall", 1'b1, 1'b0, 1'b0);
+    commit_in_flight();
+  endtask
+
+  // Rate bounds swapped by commits while events of their profile are in flight in every lane
+  // One version keeps the rate at or below 4,000 and the other at or above 6,000, so each update's rate shows the
+  // version that it used, and its flags must come from the same one.
+  task automatic commit_in_flight();
+    logic [255:0] words;
+    words = make_profile(24'd1000, 24'd4000, 4'd1, 16'd300, 16'h0100, 24'h100, 24'h10_0000, 24'h1000, 8'h40, 20'd4000,
+                         10'h200, 16'd20000, 16'd20000);
+    write_profile(2, words);
+    commit_profiles(8'h04);
+    flags_begin();
+    source_rate = 1.0;
+    for (int i = 0; i < 24; i++) begin
+      for (int k = 0; k < 60; k++) begin
+        push_event(make_event(random_kind(40, 20), 3'd2, flow_of(k % lanes, 100 + int'(random_below(16)), lanes)));
+      end
+      wait_cycles(4 + int'(random_below(20)));
+      if (i % 2 == 0) set_bounds(2, 24'd6000, 24'd9000);
+      else set_bounds(2, 24'd1000, 24'd4000);
+      wait_source_below(4);
+    end
+    wait_idle();
+    flags_end("commit while events are in flight", 1'b1, 1'b1, 1'b0);
   endtask
 
   // Every profile committed while upd_ready is held low and events wait at issue
@@ -2654,6 +2913,37 @@
     sink_ready_percent = 15;
     traffic_flows = 4;
     wait_cycles(3000);
+
+    // Every profile's bounds equal or the wrong way round, so that every update is flagged, and upd_ready stopped
+    // under full load so that the output queues fill and the skid register holds an update
+    for (int p = 0; p < PROFILES; p++) begin
+      logic [23:0] bound;
+      bound = 24'(random_below(24'h80_0000));
+      words = random_profile(0, 16'(300 + random_below(300)), 16'(300 + random_below(300)));
+      words[0*32 +: 24] = (p % 2 == 0) ? bound : bound + 24'(1 + random_below(24'h10_0000));
+      words[1*32 +: 24] = bound;
+      write_profile(p, words);
+    end
+    commit_profiles(8'hFF);
+    traffic_flows = FLOWS;
+    sink_mode = SINK_ALWAYS;
+    wait_cycles(300);
+    flags_begin();
+    for (int round = 0; round < 8; round++) begin
+      sink_mode = SINK_ALWAYS;
+      wait_cycles(50 + int'(random_below(100)));
+      sink_mode = SINK_STOPPED;
+      wait_cycles(100);
+      resume_index = 0;
+      skid_check = 1'b1;
+      sink_mode = SINK_ALWAYS;
+      wait_cycles(20);
+      skid_check = 1'b0;
+    end
+    $display("stalls: %0d of %0d updates taken from the skid register after a stop were flagged", skid_flagged,
+             skid_words);
+    if (skid_words != 8 || skid_flagged != skid_words) fail("skid register did not hold a flagged update at every stop");
+    flags_end("skid register", 1'b1, 1'b1, 1'b1);
     traffic_on = 1'b0;
     sink_mode = SINK_ALWAYS;
     wait_idle();
@@ -2907,12 +3197,14 @@
     write_profile(4, make_profile(24'h1000, 24'hC3_5000, 4'd4, 16'h0A00, 16'h0100, 24'h100, 24'h10_0000, 24'h2_0000,
                                   8'h40, 20'd4000, 10'h200, 16'd3, 16'd3));
     commit_profiles(8'h10);
+    flags_begin();
     for (int l = 0; l < lanes; l++) begin
       for (int i = 0; i < 1200; i++) begin
         push_event(make_event(random_percent(90) ? TYPE_CNP : TYPE_RTT, 3'd4, flow_of(l, 250, lanes)));
       end
       wait_idle();
     end
+    flags_end("forwarded CNPs down to rate_min", 1'b0, 1'b1, 1'b0);
 
     // Deadlines applied within one walk of an idle lane's scanner, under one tick of 1,024 cycles
     set_tick(1024);
@@ -2929,6 +3221,32 @@
     wait_idle();
     $display("races: %0d timer updates with a known time at TICK = 1024", timer_updates_with_time);
     if (timer_updates_with_time < 60) fail("too few timer updates at TICK = 1024");
+
+    // Back-to-back events of one flow, each of a profile that puts a rate of 5,000 or 7,000 at a different bound
+    words = make_profile(24'd1000, 24'd5000, 4'd1, 16'd300, 16'h0100, 24'h100, 24'h10_0000, 24'h1000, 8'h40, 20'd4000,
+                         10'h200, 16'hFFFF, 16'hFFFF);
+    write_profile(1, words);
+    words[0*32 +: 24] = 24'd5000;
+    words[1*32 +: 24] = 24'd9000;
+    write_profile(2, words);
+    words[0*32 +: 24] = 24'd7000;
+    words[1*32 +: 24] = 24'd7000;
+    write_profile(3, words);
+    words[0*32 +: 24] = 24'd7000;
+    words[1*32 +: 24] = 24'd5000;
+    write_profile(4, words);
+    commit_profiles(8'h1E);
+    flags_begin();
+    for (int i = 0; i < 60; i++) begin
+      for (int l = 0; l < lanes; l++) begin
+        int flow;
+        flow = flow_of(l, 180 + int'(random_below(4)), lanes);
+        for (int k = 0; k < 6; k++) push_event(make_event(random_kind(35, 25), 3'(1 + random_below(4)), flow));
+      end
+      wait_source_below(8);
+    end
+    wait_idle();
+    flags_end("back-to-back events of one flow", 1'b1, 1'b1, 1'b1);
   endtask
 
   // rst_n alone and with s_axi_aresetn, at the minimum length, in traffic and within transfers
@@ -2972,6 +3290,8 @@
     wait_write();
     wait_cycles(1600);
     reg_write(ADDR_TICK, 32'd256);
+    flags_begin();
+    flag_profiles();
     sink_mode = SINK_RANDOM;
     sink_ready_percent = 80;
     traffic_malformed_percent = 3;
@@ -2985,6 +3305,8 @@
       pulse_core_reset((i < 4) ? 2.0 * period_ns : (2.0 + real'(random_below(6))) * period_ns,
                        fractions[random_below(6)], 1'b1, i % 2 == 0);
       wait_clear();
+      reg_check(ADDR_CONFIG);
+      flag_profiles();
     end
 
     // Within every cycle of a write and of a read
@@ -3004,6 +3326,7 @@
         else wait_read();
         wait_clear();
         reg_check(profile_address(3, 1));
+        reg_check(ADDR_CONFIG);
       end
     end
 
@@ -3019,6 +3342,7 @@
       wait_read();
       wait_clear();
       reg_check(ADDR_TICK);
+      reg_check(ADDR_CONFIG);
     end
     traffic_on = 1'b0;
     sink_mode = SINK_ALWAYS;
@@ -3028,6 +3352,7 @@
     reg_check(ADDR_STATUS);
     for (int a = ADDR_ACCEPTED; a <= ADDR_TIMERS; a += 4) reg_check(12'(a));
     $display("reset_core: %0d core resets, %0d updates checked", core_resets, updates_checked);
+    flags_end("traffic across core resets", 1'b1, 1'b1, 1'b1);
   endtask
 
   // s_axi_aresetn alone, within every cycle of each kind of transfer
@@ -3035,6 +3360,8 @@
     real fractions [6] = '{0.2, 0.3, 0.4, 0.6, 0.7, 0.8};
     logic [31:0] data;
     power_up();
+    flags_begin();
+    flag_profiles();
     sink_mode = SINK_RANDOM;
     sink_ready_percent = 85;
     traffic_on = 1'b1;
@@ -3074,6 +3401,7 @@
           2: reg_check(ADDR_TICK);
           default: reg_check(profile_address(5, 3));
         endcase
+        reg_check(ADDR_CONFIG);
       end
     end
 
@@ -3084,6 +3412,7 @@
       if (i % 4 == 3) wait_read();
       wait_cycles(12);
       reg_check(ADDR_TICK);
+      reg_check(ADDR_CONFIG);
     end
 
     // With test_mode high the port's reset follows its pin straight through, and the first request after it is
@@ -3095,6 +3424,7 @@
       wait_read();
       wait_cycles(8);
       reg_check(ADDR_TICK);
+      reg_check(ADDR_CONFIG);
     end
     test_mode = 1'b0;
     wait_cycles(8);
@@ -3110,6 +3440,7 @@
     $display("reset_port: %0d port resets, %0d writes performed with bvalid rising after s_axi_aresetn fell, %0d updates checked",
              port_resets, late_writes, updates_checked);
     if (late_writes == 0) fail("no write was taken in the cycle before s_axi_aresetn fell");
+    flags_end("traffic across register-port resets", 1'b1, 1'b1, 1'b1);
   endtask
 
   // The design's own assertions judge nothing before the first reset has acted
@@ -3142,13 +3473,17 @@
     s.window = 24'h10_0000;
     s.alpha = 10'd512;
     update = apply_event(s, t, TYPE_CNP, 32'd0, 10'd0, 3'd0, profile_fields(profile_reset_words()), 20'd0);
-    if (s.rate != 24'd9_600_000 || s.target != 24'd12_800_000 || s.alpha != 10'd543 || update[47:24] != 24'd9_600_000) begin
+    if (s.rate != 24'd9_600_000 || s.target != 24'd12_800_000 || s.alpha != 10'd543 || update[47:24] != 24'd9_600_000 ||
+        update[59:58] != 2'b00) begin
       fail($sformatf("model gives rate %0d target %0d alpha %0d for the worked CNP example", s.rate, s.target, s.alpha));
     end
   endfunction
 
   // Main sequence
   initial begin
+    string run_name;
+    string tests [$];
+    int start;
     void'($value$plusargs("test=%s", test_name));
     if ($value$plusargs("seed=%d", seed)) begin
       random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
@@ -3160,24 +3495,39 @@
     for (int f = 0; f < FLOWS; f++) flow_profile[f] = 3'(f);
     model_core_reset();
     check_model_example();
-    if (test_name == "wrap") cycle_limit = 1300000;
-    else cycle_limit = 120000;
 
-    case (test_name)
-      "workload": test_workload();
-      "laws": test_laws();
-      "timers_spread": test_timers(1'b0);
-      "timers_lane": test_timers(1'b1);
-      "wrap": test_wrap();
-      "tick_zero": test_tick_zero();
-      "commit": test_commit();
-      "stalls": test_stalls();
-      "registers": test_registers();
-      "races": test_races();
-      "reset_core": test_reset_core();
-      "reset_port": test_reset_port();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A list such as +test=laws,bounds runs its tests in turn, each from its own power-up
+    run_name = test_name;
+    start = 0;
+    for (int i = 0; i <= run_name.len(); i++) begin
+      if (i == run_name.len() || run_name[i] == ",") begin
+        tests.push_back(run_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    cycle_limit = 0;
+    foreach (tests[i]) cycle_limit += (tests[i] == "wrap") ? 1300000 : 120000;
+
+    foreach (tests[i]) begin
+      test_name = tests[i];
+      case (test_name)
+        "workload": test_workload();
+        "laws": test_laws();
+        "bounds": test_bounds();
+        "timers_spread": test_timers(1'b0);
+        "timers_lane": test_timers(1'b1);
+        "wrap": test_wrap();
+        "tick_zero": test_tick_zero();
+        "commit": test_commit();
+        "stalls": test_stalls();
+        "registers": test_registers();
+        "races": test_races();
+        "reset_core": test_reset_core();
+        "reset_port": test_reset_port();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
+    test_name = run_name;
 
     // Every well-formed event answered exactly once
     if (pending_total != 0) fail($sformatf("%0d events never answered", pending_total));
@@ -3185,6 +3535,8 @@
              test_name, cycle, sequence_counter, updates_checked, timer_updates_checked, reads_checked);
     $display("%s: longest wait of a due timer %0d cycles (bound %0d), %0d updates in a commit window",
              test_name, max_timer_delay, LATENESS_BOUND, ambiguous_updates);
+    $display("%s: %0d updates at rate_max, %0d at rate_min, %0d at both", test_name, flagged_max, flagged_min,
+             flagged_both);
     $display("FIGURE cycles %0d", cycle);
     foreach (error_repeats[kind]) begin
       if (error_repeats[kind] > REPEATS_SHOWN) $display("ERROR %s: %0d failures of \"%s...\"", test_name, error_repeats[kind], kind);
diff -ruN a/tests/bench.mk b/tests/bench.mk
--- a/tests/bench.mk
+++ b/tests/bench.mk
@@ -12,7 +12,7 @@
 BENCH_FILES := $(shell jq -r '.bench.files[]' $(DESIGN_JSON))
 BENCH_BINARY := $(BENCH_DIR)/obj/Vlalibela_cce_tb
 
-BENCH_RUNS := workload laws timers_spread timers_lane wrap tick_zero commit stalls registers races reset_core reset_port
+BENCH_RUNS := workload laws,bounds timers_spread timers_lane wrap tick_zero commit stalls registers races reset_core reset_port
 
 # A random start state for the reset run
 RUN_ARGS_reset_core := +verilator+rand+reset+2 +verilator+seed+7
@@ -49,8 +49,9 @@
 	rm -rf $(BENCH_DIR)
 
 # Port-level faults that the bench must catch: fault, then the run that should fail
-FAULT_CASES := RATE:laws LOST_UPDATE:workload LOST_TIMER:timers_spread READ:registers READY:registers \
-  REPEAT:stalls VALID_EARLY:reset_port READY_EARLY:reset_port TICK_ZERO:tick_zero
+FAULT_CASES := RATE:laws,bounds LOST_UPDATE:workload LOST_TIMER:timers_spread READ:registers READY:registers \
+  REPEAT:stalls VALID_EARLY:reset_port READY_EARLY:reset_port TICK_ZERO:tick_zero FLAG_SWAP:laws,bounds \
+  AT_MAX_ZERO:commit AT_MIN_ZERO:stalls FLAG_PREVIOUS:races CONFIG_V1:registers
 
 .PHONY: bench-faults
 bench-faults:
diff -ruN a/tests/cases/bench_faults.sv b/tests/cases/bench_faults.sv
--- a/tests/cases/bench_faults.sv
+++ b/tests/cases/bench_faults.sv
@@ -46,6 +46,8 @@
   logic hidden;
   logic repeat_valid;
   logic [63:0] repeat_data;
+  logic [1:0] previous_flags;
+  logic [11:0] read_address;
 
   lalibela_cce_core u_core (
     .clk(clk),
@@ -86,6 +88,14 @@
   assign upd_data = core_upd_data ^ ((core_upd_data[50:48] == 3'd5 && core_upd_data[63:62] == 2'd1) ? 64'h0100_0000 : 64'd0);
 `elsif FAULT_REPEAT
   assign upd_data = repeat_valid ? repeat_data : core_upd_data;
+`elsif FAULT_FLAG_SWAP
+  assign upd_data = {core_upd_data[63:60], core_upd_data[58], core_upd_data[59], core_upd_data[57:0]};
+`elsif FAULT_AT_MAX_ZERO
+  assign upd_data = core_upd_data & ~(64'd1 << 59);
+`elsif FAULT_AT_MIN_ZERO
+  assign upd_data = core_upd_data & ~(64'd1 << 58);
+`elsif FAULT_FLAG_PREVIOUS
+  assign upd_data = {core_upd_data[63:60], previous_flags, core_upd_data[57:0]};
 `else
   assign upd_data = core_upd_data;
 `endif
@@ -108,6 +118,19 @@
   assign repeat_data = 64'd0;
 `endif
 
+  // Each update carries the flags of the update transferred before it
+`ifdef FAULT_FLAG_PREVIOUS
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      previous_flags <= 2'd0;
+    end else if (core_upd_valid && upd_ready) begin
+      previous_flags <= core_upd_data[59:58];
+    end
+  end
+`else
+  assign previous_flags = 2'd0;
+`endif
+
 `ifdef FAULT_LOST_UPDATE
   assign hidden = core_upd_data[57:48] == 10'd5 && core_upd_data[63:62] == 2'd0;
 `elsif FAULT_LOST_TIMER
@@ -147,8 +170,19 @@
   assign core_wdata = s_axi_wdata;
 `endif
 
+  // CONFIG read as version 1
+`ifdef FAULT_CONFIG_V1
+  always @(posedge clk) begin
+    if (s_axi_arvalid && core_arready) read_address <= s_axi_araddr;
+  end
+`else
+  assign read_address = 12'd0;
+`endif
+
 `ifdef FAULT_READ
   assign s_axi_rdata = core_rdata ^ 32'h0000_0100;
+`elsif FAULT_CONFIG_V1
+  assign s_axi_rdata = (read_address[11:2] == cce_pkg::ADDR_CONFIG[11:2]) ? {core_rdata[31:8], 8'd1} : core_rdata;
 `else
   assign s_axi_rdata = core_rdata;
 `endif
