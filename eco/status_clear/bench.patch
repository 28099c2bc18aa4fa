Bench cases for a clearing copy: an event at the edge before the copy
(time-out, beat outside a line, long line's extra beat) and at the copying
edge, line starts and hits beside the copy, random configurations that
clear, and updates while the camera is stalled.

--- a/tb/nushagak_sld_tb.sv
+++ b/tb/nushagak_sld_tb.sv
@@ -128,6 +128,12 @@
   int line_spacing_worst;
   bit measure_spacing;
 
+  // where the model copied the last update, for judging the stimulus
+  longint last_beat_edge;
+  int copy_after_beat;
+  bit copy_with_beat;
+  bit copy_with_start;
+
   initial begin
     core_edge = 0;
     core_high_edges = 0;
@@ -139,6 +145,10 @@
 
     latency_worst = 0;
     last_line_out = -1;
+    last_beat_edge = -1;
+    copy_after_beat = -1;
+    copy_with_beat = 0;
+    copy_with_start = 0;
     line_spacing_worst = 0;
     measure_spacing = 0;
   end
@@ -212,7 +222,16 @@
         status_push(model.status());
       end
     end else begin
+      int applied_before;
+      applied_before = model.applied_count;
       expected = model.step(core_edge, pix_valid, pix_line_start, pix_data);
+      if (model.applied_count != applied_before) begin
+        copy_after_beat = (last_beat_edge < 0) ? -1 : int'(core_edge - last_beat_edge);
+        copy_with_beat = pix_valid;
+        copy_with_start = pix_valid & pix_line_start;
+      end
+      if (pix_valid)
+        last_beat_edge = core_edge;
       if (pix_valid) begin
         beat_edge.push_back(core_edge);
         beat_data.push_back({pix_line_start, pix_data});
@@ -538,6 +557,35 @@
       fail($sformatf("%s: status %h, model %h", where, word[47:2], model.status() >> 2));
   endtask
 
+  // status after a clearing copy, each field against the model
+  task automatic check_clear(string where);
+    status_word_t word;
+    status_word_t model_word;
+    wait_not_busy();
+    ring_align();
+    ring_wait(STATUS_AGE_PERIODS + 2);
+    read_status(word);
+    model_word = model.status();
+    if (word[7:3] != model_word[7:3])
+      fail($sformatf("%s: sticky bits %b, model %b", where, word[7:3], model_word[7:3]));
+    if (word[15:8] != model_word[15:8])
+      fail($sformatf("%s: applied count %0d, model %0d", where, word[15:8], model_word[15:8]));
+    if (word[31:16] != model_word[31:16])
+      fail($sformatf("%s: line count %0d, model %0d", where, word[31:16], model_word[31:16]));
+    if (word[47:32] != model_word[47:32])
+      fail($sformatf("%s: hit count %0d, model %0d", where, word[47:32], model_word[47:32]));
+    if (word[2] != model_word[2])
+      fail($sformatf("%s: primed %b, model %b", where, word[2], model_word[2]));
+  endtask
+
+  // The model must have copied where the case means it to, or the case
+  // tests nothing.
+  function automatic void check_copy_place(string where, int after_beat, bit with_beat, bit with_start = 0);
+    if (copy_after_beat != after_beat || copy_with_beat != with_beat || copy_with_start != with_start)
+      fail($sformatf("%s: stimulus puts the copy %0d edges after the last beat (beat %b, line start %b), not %0d (%b, %b)",
+                     where, copy_after_beat, copy_with_beat, copy_with_start, after_beat, with_beat, with_start));
+  endfunction
+
   // scene of background, noise and straight tracks
   int scene_base;
   int scene_gradient;
@@ -551,6 +599,9 @@
   int feature_amplitude [MAX_FEATURES];
   int feature_width [MAX_FEATURES];
   bit random_idle;
+  bit camera_stalled;
+  bit stall_wanted;
+  bit stall_in_line;
   bit thread_done;
   bit sequence_done;
   bit outside_beat_pending;
@@ -899,6 +950,7 @@
     logic [143:0] captured;
     bit out;
     int applied;
+    int lines_before;
     standard_scene();
     hits_required = 50;
 
@@ -994,9 +1046,10 @@
     check_status_quiet("after traffic");
 
     // lines 536 cycles apart leave exactly 24 quiet cycles, so the copy
-    // falls on the next line start and that line takes the new configuration
+    // falls on the next line start and that line takes the new
+    // configuration. The clear comes first, so the line is counted.
     ring_align();
-    ring_write(alternate_config());
+    ring_write(set_field(alternate_config(), 15, 1, 1));
     fork
       begin
         send_line(512, 24);
@@ -1011,8 +1064,34 @@
         ring_pulse_update();
       end
     join
-    wait_not_busy();
-    check_status_quiet("after the copy on a line start");
+    check_copy_place("line start at a clearing copy", 25, 1, 1);
+    check_clear("line start at a clearing copy");
+
+    // Lines 535 cycles apart put each line start at the edge before the
+    // first that could copy, which holds the copy off until a longer gap.
+    ring_align();
+    ring_write(set_field(set_field(alternate_config(), 16, 8, 88), 15, 1, 1));
+    lines_before = lines_sent;
+    fork
+      begin
+        repeat (4)
+          send_line(512, 23);
+        send_lines(2);
+      end
+      begin
+        ring_align();
+        wait_mid_line();
+        ring_align();
+        ring_pulse_update();
+        wait (lines_sent == lines_before + 3 && traffic_beat >= 100);
+        ring_align();
+        read_status(word);
+        if (!word[0])
+          fail("update finished while every line start fell at the edge before a copy");
+      end
+    join
+    check_copy_place("line starts at the edge before a clearing copy", 25, 0);
+    check_clear("line starts at the edge before a clearing copy");
 
     // a low threshold and a score floor inside the bulk of the noise scores,
     // so that the floor decides many columns
@@ -1063,6 +1142,27 @@
       fail($sformatf("status bits 50:48 read %0d, expected %0d absent lanes", captured[50:48], ABSENT_LANES));
     if (captured[143:51] != '0)
       fail($sformatf("status bits 143:51 read %h, expected 0", captured[143:51]));
+
+    // A hit on beat 511 is sampled 23 edges after the beat, two edges
+    // before the earliest copy, so a clear at that copy must remove it. The
+    // last lane follows a track at +1 column per line, which reaches column
+    // 1023 on the last line before the copy.
+    add_track(scene_line, 100000, 1011, 64, 40);
+    send_lines(12);
+    ring_align();
+    ring_write(dense);
+    fork
+      send_line(512, 40);
+      begin
+        wait_mid_line();
+        ring_align();
+        ring_pulse_update();
+      end
+    join
+    if (!out_map_hit[1022] && !out_map_hit[1023])
+      fail("no hit reported on beat 511 before the clearing copy");
+    check_copy_place("hit two edges before a clearing copy", 25, 0);
+    check_clear("hit two edges before a clearing copy");
   endtask
 
   // malformed lines, each followed by clean lines checked bit-exact
@@ -1170,6 +1270,48 @@
     send_line(5, 3);
     send_line();
     send_lines(3);
+
+    // A fault at the edge before a clearing copy is cleared with the rest,
+    // and one at the copying edge is recorded. The copy comes 25 edges
+    // after the last active beat, or at the edge after a time-out.
+    clear_beside_fault("time-out at the edge before a clearing copy", 301, 0, 0, 1, 33, 0, 5'b00000);
+    clear_beside_fault("beat outside a line at the edge before a clearing copy", 512, 23, 1, 0, 1, 0, 5'b00000);
+    clear_beside_fault("24th extra beat at the edge before a clearing copy", 536, 40, 0, 0, 1, 0, 5'b00000);
+    clear_beside_fault("beat outside a line at a clearing copy", 512, 24, 1, 0, 25, 1, 5'b10000);
+    clear_beside_fault("25th extra beat at a clearing copy", 537, 40, 0, 0, 1, 1, 5'b01000);
+    send_lines(2);
+  endtask
+
+  // one line of the given length and blank, a beat outside a line after it
+  // if asked, then a stall; the clearing update comes in mid-line or in the
+  // stall
+  task automatic clear_beside_fault(string where, int beats, int blank, bit outside_beat, bit in_stall,
+                                    int after_beat, bit with_beat, logic [4:0] sticky_bits);
+    ring_align();
+    wait_not_busy();
+    ring_write(set_field(default_config(), 15, 1, 1));
+    fork
+      begin
+        send_line(beats, blank);
+        if (outside_beat)
+          drive(1, 0, 16'($urandom));
+        camera_stalled = 1;
+        idle(LINE_TIMEOUT + 40);
+        camera_stalled = 0;
+      end
+      begin
+        if (in_stall)
+          wait (camera_stalled);
+        else
+          wait_mid_line();
+        ring_align();
+        ring_pulse_update();
+      end
+    join
+    check_copy_place(where, after_beat, with_beat);
+    if (model.sticky != sticky_bits)
+      fail($sformatf("%s: model holds sticky bits %b, the case expects %b", where, model.sticky, sticky_bits));
+    check_clear(where);
   endtask
 
   task automatic check_sticky(logic [4:0] bits, string fault);
@@ -1655,8 +1797,35 @@
     return word;
   endfunction
 
+  // Clears and stalls come from a generator of their own, so that a change
+  // to them moves none of the draws of the configurations and lines.
+  int unsigned stall_state;
+
+  function automatic int stall_pick(int low, int high);
+    stall_state ^= stall_state << 13;
+    stall_state ^= stall_state >> 17;
+    stall_state ^= stall_state << 5;
+    return low + int'(stall_state % (high - low + 1));
+  endfunction
+
+  // The camera stops, after a line or in mid-line, until the ring thread
+  // has sent its update. The stall outlasts the update edge by more than the
+  // synchronizer's spread, and in mid-line it often ends in a time-out.
+  task automatic random_stall();
+    if (stall_in_line)
+      send_line(stall_pick(1, 511), 0);
+    camera_stalled = 1;
+    while (stall_wanted)
+      idle(1);
+    idle(stall_pick(0, 60));
+    camera_stalled = 0;
+  endtask
+
   task automatic send_random_line();
-    int kind = pick(0, 19);
+    int kind;
+    if (stall_wanted)
+      random_stall();
+    kind = pick(0, 19);
     case (kind)
       1: send_line(pick(1, 511), pick(32, 60));
       2: begin
@@ -1685,7 +1854,9 @@
     int seed_value = 1;
     void'($value$plusargs("seed=%d", seed_value));
     random_state = 32'h9e3779b9 ^ seed_value;
+    stall_state = 32'h7f4a7c15 ^ seed_value;
     void'(pick(0, 1));
+    void'(stall_pick(0, 1));
     scene_base = pick(10, 200);
     scene_gradient = pick(-60, 60);
     scene_noise = pick(0, 8);
@@ -1725,6 +1896,50 @@
       end
     join
     check_status_quiet("after random traffic");
+
+    // Four more rounds follow, with a clear in about half. Rounds 1 and 3
+    // send their update while the camera is stopped, after a line in round
+    // 1 and in mid-line in round 3.
+    thread_done = 0;
+    fork
+      begin
+        while (!thread_done)
+          send_random_line();
+        send_lines(3);
+      end
+      begin
+        for (int round = 0; round < 4; round++) begin
+          ring_align();
+          ring_wait(pick(1, 60));
+          read_status(word);
+          ring_write(set_field(random_config(), 15, 1, stall_pick(0, 1)));
+          if (round % 2 == 1) begin
+            stall_in_line = round == 3;
+            stall_wanted = 1;
+            wait (camera_stalled);
+            ring_align();
+            ring_pulse_update();
+            ring_wait(2);
+            if (!stall_in_line)
+              stall_wanted = 0;
+          end else begin
+            wait_mid_line();
+            ring_align();
+            ring_pulse_update();
+            if (pick(0, 1))
+              ring_pulse_update();
+          end
+          wait_not_busy();
+
+          // a stall in mid-line lasts until this read, so that no later
+          // fault hides what the clear left
+          read_status(word);
+          stall_wanted = 0;
+        end
+        thread_done = 1;
+      end
+    join
+    check_status_quiet("after the stalled-camera rounds");
   endtask
 
   // the applied count tells whether an update cut by a reset was taken
@@ -1765,6 +1980,9 @@
     lines_sent = 0;
     traffic_beat = -1;
     random_idle = 0;
+    camera_stalled = 0;
+    stall_wanted = 0;
+    stall_in_line = 0;
     thread_done = 0;
     sequence_done = 0;
     outside_beat_pending = 0;
