diff -ru a/tb/fba_tb.sv b/tb/fba_tb.sv
--- a/tb/fba_tb.sv
+++ b/tb/fba_tb.sv
@@ -1719,6 +1719,132 @@
     hold_watch = 1'b0;
   endtask
 
+  // full-offer window: from an RCLK rise at which the tester samples HOLD low after a pause to a later one, over whole
+  // HOLD periods
+  // Vectors are counted at the pins, so the vectors held in the core at the two ends would otherwise add an error of
+  // several. At these edges the DIR loop is in the same state in every period, and the count is exact. In BUF the
+  // FIFO crossing leaves up to 7 vectors of difference, and the longer window keeps 8 below half a vector a kilocycle.
+  localparam int FULL_OFFER_CYCLES_DIR = 4000;
+  localparam int FULL_OFFER_CYCLES_BUF = 20000;
+
+  // HOLD must stop a full offer at least once in this many core cycles, about twice the loop period in either mode
+  localparam int FULL_OFFER_PAUSE_CYCLES = 100;
+
+  // start phases of the HOLD loop, which in BUF drift against the core clock
+  localparam int LOOP_PHASES_BUF = 16;
+
+  // site queue threshold and the highest level of one HOLD loop at one vector a beat
+  // In DIR the worst case reaches the threshold at a launch edge E0. The HOLD register takes stat_hold at E3, the pin
+  // rises at E4, the tester samples it at E5.5 and launches its 4 beats at E6 to E9, and the last one is written at
+  // E12. The 12 writes meet 6 takes, which come in pairs every four cycles. In BUF beat_issue lets 4 more vectors into
+  // the queue (E1 to E4) against 2 takes.
+  localparam int QUEUE_THRESHOLD = 7;
+  localparam int LOOP_PEAK_DIR = 13;
+  localparam int LOOP_PEAK_BUF = 9;
+
+  task automatic full_offer(int length, output int rate [SITES], output int vectors [SITES], output real cycles,
+                            output int pauses);
+    burst_segment segment;
+    int base [SITES];
+    int first [SITES];
+    int first_pauses;
+    int stopped;
+    realtime first_time;
+    bit started;
+    bit done;
+    bit previous;
+
+    for (int s = 0; s < SITES; s++) begin
+      rate[s] = 0;
+      vectors[s] = 0;
+      base[s] = model.site_vectors(s);
+    end
+    cycles = 0.0;
+    pauses = 0;
+    first_pauses = 0;
+    first_time = 0.0;
+    started = 1'b0;
+    done = 1'b0;
+
+    // the tester takes all 4 beats after each HOLD, so that the DIR loop repeats exactly
+    worst_reaction = 1'b1;
+    segment = make_segment(4'hF, 13'($urandom()), 13'd32, STEADY_FIRST + length / 2 + 400, 100);
+    previous = hold_sampled;
+    stopped = hold_pauses;
+    segments.push_back(segment);
+    while (!done && !tester_idle()) begin
+      @(rclk_tick);
+      if (previous && !hold_sampled && hold_pauses != stopped) begin
+        stopped = hold_pauses;
+        if (!started) begin
+          started = 1'b1;
+          for (int s = 0; s < SITES; s++)
+            if (model.site_vectors(s) - base[s] < STEADY_FIRST)
+              started = 1'b0;
+          if (started) begin
+            first_time = $realtime;
+            first_pauses = hold_pauses;
+            for (int s = 0; s < SITES; s++)
+              first[s] = model.site_vectors(s);
+          end
+        end else if ($realtime - first_time >= length * core_period()) begin
+          cycles = ($realtime - first_time) / core_period();
+          pauses = hold_pauses - first_pauses;
+          for (int s = 0; s < SITES; s++) begin
+            vectors[s] = model.site_vectors(s) - first[s];
+            rate[s] = int'(1000.0 * vectors[s] / cycles);
+          end
+          done = 1'b1;
+        end
+      end
+      previous = hold_sampled;
+    end
+
+    drop_on_hold = 1'b1;
+    wait_tester_idle();
+    drop_on_hold = 1'b0;
+    worst_reaction = 1'b0;
+    wait_quiet();
+  endtask
+
+  // one HOLD loop on site 0 from an empty queue, one vector a beat on the bank of the last and another word
+  // The burst starts at an FCLK rise in the given part of the RCLK period. The tester sends all 4 beats after HOLD and
+  // then drops the rest of the burst. CLEAR sets QUEUE_PEAK to 0 first.
+  task automatic hold_loop(int part, int parts, string label, output int peak, output int pauses, output bit [7:0] status,
+                           output bit [7:0] core_status);
+    burst_segment segment;
+    realtime period;
+    realtime phase;
+    bit [7:0] value;
+
+    clear(label);
+    period = 2.0 * core_period();
+    forever begin
+      @(negedge FCLK);
+      phase = $realtime + fast_period / 2.0 - last_rclk_rise;
+      while (phase >= period)
+        phase -= period;
+      if (phase >= part * period / parts && phase < (part + 1) * period / parts)
+        break;
+    end
+
+    segment = make_segment(4'h1, 13'($urandom()), 13'd32, 200, 100);
+    pauses = hold_pauses;
+    worst_reaction = 1'b1;
+    drop_on_hold = 1'b1;
+    segments.push_back(segment);
+    wait_tester_idle();
+    drop_on_hold = 1'b0;
+    worst_reaction = 1'b0;
+    pauses = hold_pauses - pauses;
+    wait_quiet();
+
+    apb_read(site_address(0, SITE_QUEUE_PEAK), value);
+    peak = value;
+    apb_read(site_address(0, SITE_STATUS), status);
+    apb_read(ADDR_CORE_STATUS, core_status);
+  endtask
+
   // bank pipeline: conflicts, forwarding, same-row counts and HOLD pauses
   task automatic test_pipeline();
     int figure;
@@ -1732,6 +1858,12 @@
     int select [13];
     bit [7:0] value;
     burst_segment segment;
+    int offer_rate [SITES];
+    int offer_vectors [SITES];
+    int peak;
+    int worst;
+    bit [7:0] status;
+    bit [7:0] core_status;
 
     for (int s = 0; s < SITES; s++) begin
       site_write(s, SITE_SPARE_ROWS, 8'd40);
@@ -1774,7 +1906,7 @@
     $display("FIGURE same_bank_vectors_per_kcycle %0d", figure);
     note(figure >= 400 && figure <= 560, $sformatf("same-bank run: %0d vectors per 1000 cycles, near 500", figure));
     apb_read(site_address(0, SITE_QUEUE_PEAK), value);
-    note(value >= 4 && value <= 16, $sformatf("site 0 QUEUE_PEAK %0d after the same-bank run", value));
+    note(value >= QUEUE_THRESHOLD && value <= LOOP_PEAK_DIR, $sformatf("site 0 QUEUE_PEAK %0d after the same-bank run", value));
     note(hold_pauses > 0, $sformatf("HOLD paused the tester %0d times", hold_pauses));
     pauses = hold_pauses;
 
@@ -1817,8 +1949,8 @@
       identity_map(s);
 
     step("steady rate of a same-bank run on other words, each site in turn, DIR");
-    // the offer is a vector every other beat, the specified rate, because a full offer leaves the queue empty in every
-    // HOLD pause. A site that falls behind fills its queue, and HOLD then costs the window three cycles or more.
+    // the offer is a vector every other beat, the specified rate, so that HOLD stays low. A site that falls behind fills
+    // its queue, and HOLD then costs the window three cycles or more.
     slowest = 1000;
     for (int s = 0; s < SITES; s++) begin
       steady_window(s, paced_segment(s, STEADY_FIRST + STEADY_SPAN + 8, 1, 2), rate, cycles, holds);
@@ -1849,6 +1981,34 @@
       identity_map(s);
     check_status("steady-rate runs, DIR");
 
+    step("full offer of same-bank vectors on other words to every site, DIR");
+    clear("before the full offer, DIR");
+    full_offer(FULL_OFFER_CYCLES_DIR, offer_rate, offer_vectors, cycles, pauses);
+    slowest = 1000;
+    for (int s = 0; s < SITES; s++) begin
+      apb_read(site_address(s, SITE_QUEUE_PEAK), value);
+      note(offer_rate[s] == 500 && pauses >= FULL_OFFER_CYCLES_DIR / FULL_OFFER_PAUSE_CYCLES && value <= LOOP_PEAK_DIR,
+           $sformatf("DIR site %0d full offer: %0d vectors in %0.1f cycles, %0d a kcycle, %0d HOLD pauses (at least %0d), QUEUE_PEAK %0d",
+                     s, offer_vectors[s], cycles, offer_rate[s], pauses, FULL_OFFER_CYCLES_DIR / FULL_OFFER_PAUSE_CYCLES, value));
+      if (offer_rate[s] < slowest)
+        slowest = offer_rate[s];
+    end
+    $display("FIGURE same_bank_full_offer_vectors_per_kcycle %0d", slowest);
+    check_status("full offer, DIR");
+
+    step("one HOLD loop on site 0 from each RCLK phase, DIR");
+    worst = 0;
+    for (int part = 0; part < 2; part++) begin
+      hold_loop(part, 2, $sformatf("DIR HOLD loop %0d", part), peak, pauses, status, core_status);
+      note(pauses == 1 && peak <= LOOP_PEAK_DIR && !status[1] && !core_status[1],
+           $sformatf("DIR HOLD loop from RCLK phase %0d of 2: %0d pause, QUEUE_PEAK %0d, STATUS 0x%02h, CORE_STATUS 0x%02h",
+                     part, pauses, peak, status, core_status));
+      if (peak > worst)
+        worst = peak;
+    end
+    note(worst == LOOP_PEAK_DIR, $sformatf("DIR HOLD loop: worst QUEUE_PEAK %0d, derived %0d", worst, LOOP_PEAK_DIR));
+    check_status("HOLD loops, DIR");
+
     step("bursts broken by HOLD pauses in DIR");
     identity_map(2);
     pauses = hold_pauses;
@@ -1904,6 +2064,29 @@
            $sformatf("BUF site %0d steady same-bank rate: %0d vectors in %0.1f core cycles, %0d a kcycle, HOLD high at %0d RCLK rises",
                      s, STEADY_SPAN, cycles, rate, holds));
     end
+
+    step("full offer of same-bank vectors on other words to every site, BUF");
+    clear("before the full offer, BUF");
+    full_offer(FULL_OFFER_CYCLES_BUF, offer_rate, offer_vectors, cycles, pauses);
+    for (int s = 0; s < SITES; s++) begin
+      apb_read(site_address(s, SITE_QUEUE_PEAK), value);
+      note(offer_rate[s] == 500 && pauses >= FULL_OFFER_CYCLES_BUF / FULL_OFFER_PAUSE_CYCLES && value <= LOOP_PEAK_BUF,
+           $sformatf("BUF site %0d full offer: %0d vectors in %0.1f core cycles, %0d a kcycle, %0d HOLD pauses (at least %0d), QUEUE_PEAK %0d",
+                     s, offer_vectors[s], cycles, offer_rate[s], pauses, FULL_OFFER_CYCLES_BUF / FULL_OFFER_PAUSE_CYCLES, value));
+    end
+    check_status("full offer, BUF");
+
+    step("one HOLD loop on site 0 from each RCLK phase, BUF");
+    worst = 0;
+    for (int part = 0; part < LOOP_PHASES_BUF; part++) begin
+      hold_loop(part, LOOP_PHASES_BUF, $sformatf("BUF HOLD loop %0d", part), peak, pauses, status, core_status);
+      note(pauses == 1 && peak <= LOOP_PEAK_BUF && !status[1] && !core_status[1],
+           $sformatf("BUF HOLD loop from RCLK phase %0d of %0d: %0d pause, QUEUE_PEAK %0d, STATUS 0x%02h, CORE_STATUS 0x%02h",
+                     part, LOOP_PHASES_BUF, pauses, peak, status, core_status));
+      if (peak > worst)
+        worst = peak;
+    end
+    note(worst == LOOP_PEAK_BUF, $sformatf("BUF HOLD loop: worst QUEUE_PEAK %0d, derived %0d", worst, LOOP_PEAK_BUF));
     check_status("pipeline end");
     readout("pipeline end, BUF");
   endtask
