--- a/model/mtr_model.sv
+++ b/model/mtr_model.sv
@@ -90,16 +90,18 @@
     return s;
   endfunction
 
-  function automatic logic [1:0] mtr_plain_color(logic [1:0] color);
-    return (color == 2'd3) ? 2'd2 : color;
-  endfunction
-
   function automatic mtr_step_t mtr_request(mtr_meter_state_t s, logic [63:0] t, logic [13:0] length,
                                             logic [1:0] color);
     mtr_step_t   step;
     logic [3:0]  gran;
     logic [31:0] tokens;
     logic [1:0]  in_color;
+    // An exempt request is green and takes nothing, configured or not.
+    if (color == 2'd3) begin
+      step.state = mtr_refresh(s, t);
+      step.color = 2'd0;
+      return step;
+    end
     if (!s.configured) begin
       step.state = s;
       step.color = 2'd2;
@@ -108,7 +110,7 @@
     s        = mtr_refresh(s, t);
     gran     = s.cfg[51:48];
     tokens   = ({18'd0, length} + (32'd1 << gran) - 32'd1) >> gran;
-    in_color = s.cfg[52] ? mtr_plain_color(color) : 2'd0;
+    in_color = s.cfg[52] ? color : 2'd0;
     if (in_color == 2'd2 || {8'd0, s.tp} < tokens) begin
       step.color = 2'd2;
     end else if (in_color == 2'd1 || {8'd0, s.tc} < tokens) begin
@@ -172,6 +174,8 @@
     function string describe();
       string text;
       text = $sformatf("lane %0d meter %0d edge %0d length %0d color %0d", lane, meter, cycle, length, in_color);
+      if (in_color == 2'd3)
+        text = {text, ", exempt"};
       if (unconfigured)
         text = {text, ", unconfigured meter"};
       if (note != "")
--- a/tb/mtr_tb.sv
+++ b/tb/mtr_tb.sv
@@ -207,6 +207,18 @@
   longint      cfg_accepted;          // edge that accepted the last upper configuration half
   longint      cfg_answered;          // edge that took its OKAY response
 
+  // EXEMPT REQUESTS
+  longint      exempt_checked      = 0;   // results of input color 3, all green
+  longint      exempt_unconfigured = 0;   // of them on unconfigured meters
+  bit          slot_exempt[LANE_SLOTS][DEPTH];
+  mtr_expect   exempt_sent[LANE_SLOTS][$];
+
+  // REFRESH SWEEP
+  // The sweep starts at meter 0 after a core reset and takes every idle cycle
+  // that no AXI operation takes, so its place follows from these counts.
+  longint      idle_since_reset[LANE_SLOTS];
+  longint      ops_since_reset [LANE_SLOTS];   // AXI operations that entered the lane
+
   // RESETS
   logic [31:0] rst_hist;              // bit i: rst_n at edge edge_next - i
   logic [7:0]  axi_hist;              // bit i: axi_rst_n at the i-th last axi edge
@@ -301,6 +313,8 @@
   longint      lo_before;
   logic [31:0] lo_data;
   longint      read_idle[LANE_SLOTS];  // idle cycle that the last placed state read took
+  longint      ready_watch;           // first axi edge at which a ready is looked for, or -1
+  longint      ready_seen;            // first axi edge from it that saw a ready high
 
   // BENCH PROCEDURES
   // The procedures are methods of one class, so that the compiler builds each of
@@ -559,8 +573,13 @@
               results_checked++;
               exp.checked = 1'b1;
               exp.seen    = color;
-              if (exp.unconfigured)
+              if (exp.in_color == 2'd3) begin
+                exempt_checked++;
+                if (exp.unconfigured)
+                  exempt_unconfigured++;
+              end else if (exp.unconfigured) begin
                 red_checked++;
+              end
             end
           end else if (valid !== 1'b0) begin
             error($sformatf("lane %0d: res_valid is %b with no request sampled at edge %0d", l, valid, sampled));
@@ -594,6 +613,7 @@
             if (s >= 0 && pipe[l][s % DEPTH] != null && pipe[l][s % DEPTH].cycle == s) begin
               model.discard(pipe[l][s % DEPTH]);
               pipe[l][s % DEPTH] = null;
+              slot_exempt[l][s % DEPTH] = 1'b0;
             end
           end
           while (lat_q[l].size() != 0 && lat_q[l][lat_q[l].size() - 1] >= k - LATENCY + 1)
@@ -619,8 +639,11 @@
     // LANE OPERATIONS in lane order
     function automatic void account_lanes();
       for (int l = 0; l < LANES; l++) begin
+        slot_exempt[l][edge_next % DEPTH] = d_rst_n && d_valid[l] && d_color[l][1:0] == 2'd3;
         if (!d_rst_n) begin
           slot_kind[l][edge_next % DEPTH] = SLOT_RESET;
+          idle_since_reset[l] = 0;
+          ops_since_reset[l]  = 0;
           continue;
         end
         if (d_valid[l]) begin
@@ -632,6 +655,7 @@
           slot_kind[l][edge_next % DEPTH] = SLOT_REQUEST;
         end else begin
           model.idle(l, edge_next, abs_time);
+          idle_since_reset[l]++;
           slot_kind[l][edge_next % DEPTH] = axi_outstanding(l) ? SLOT_AXI : SLOT_IDLE;
         end
       end
@@ -772,6 +796,9 @@
                         rdata_kept));
       end
 
+      if (ready_watch >= 0 && ready_seen < 0 && k >= ready_watch && (awready === 1'b1 || arready === 1'b1))
+        ready_seen = k;
+
       aw_hs = dv_awvalid && awready === 1'b1;
       w_hs  = dv_wvalid && wready === 1'b1;
       ar_hs = dv_arvalid && arready === 1'b1;
@@ -838,6 +865,7 @@
         wr_hold       = w_cmd.data;
       end
       if (expected == OKAY && w_cmd.addr[2]) begin
+        ops_since_reset[lane]++;
         cfg_answered = edge_next;
         if (!model.config_done(lane, edge_next, abs_time))
           error(model.message);
@@ -872,6 +900,7 @@
         return;
       end
       if (!r_cmd.addr[2]) begin
+        ops_since_reset[lane]++;
         if (!model.state_check(lane, meter, r_accept, edge_next, {32'd0, rdata}, 1'b0))
           error($sformatf("state read of lane %0d meter %0d, lower half %h: %s", lane, meter, rdata, model.message));
         lo_lane      = lane;
@@ -1249,9 +1278,12 @@
       $display("%s: %0d requests, %0d results checked, %0d cycles", test_name, requests_total, results_checked,
                edge_next);
       $display("%s: %0d results of unconfigured meters checked red", test_name, red_checked);
+      $display("%s: %0d exempt results checked green, %0d of them on unconfigured meters", test_name, exempt_checked,
+               exempt_unconfigured);
       $display("%s: res_color 0 with res_valid low checked in %0d lane cycles", test_name, zero_checked);
       $display("%s: %0d of them in or right after a core reset, %0d in the lane's own slots, %0d with AXI waiting",
                test_name, zero_reset, zero_idle, zero_axi);
+      $display("%s: %0d of them right after an exempt result", test_name, zero_exempt);
       if (zero_reset == 0 || zero_idle == 0 || zero_axi == 0)
         error("the res_color check missed a core reset, the lane's own cycles or an AXI operation");
       if (errors == 0) begin
@@ -1350,9 +1382,55 @@
         wait_axi();
         lanes_on(100, 1);
       end
+      largest_bursts();
       drain_and_finish();
     endtask
 
+    // A configuration write fills both buckets to the largest burst sizes, and
+    // a streak of 16383-byte requests with the time base held finds every
+    // token: 255 green, 255 yellow, then red. The lane then stays busy on
+    // another meter for 520 ticks, whose refill passes 2^24 by a little, with
+    // a rate exponent of 7 on even lanes and 15 on odd ones. It must saturate
+    // and fill both buckets again.
+    task automatic largest_bursts();
+      int    meters[LANE_SLOTS];
+      int    fillers[LANE_SLOTS];
+      string pattern;
+      string expected;
+      int    exempt;
+      int    metered;
+      lanes_off();
+      run(LATENCY + 2);
+      for (int l = 0; l < LANES; l++) begin
+        meters[l]  = rnd(128);
+        fillers[l] = meters[l] ^ 1;
+        if (l % 2)
+          void'(config_meter(l, meters[l], mtr_make_config(1, 15, 1, 15, 255, 14, 255, 15, 0, 1'b0)));
+        else
+          void'(config_meter(l, meters[l], mtr_make_config(255, 7, 255, 7, 255, 14, 255, 15, 0, 1'b0)));
+        void'(config_meter(l, fillers[l], mtr_make_config(0, 0, 0, 0, 255, 15, 255, 15, 0, 1'b0)));
+      end
+      wait_axi();
+
+      exempt   = 0;
+      metered  = 0;
+      time_pct = 0;
+      pattern  = {520{"G"}};
+      expected = {{255{"G"}}, {255{"Y"}}, {10{"R"}}};
+      drive_pattern(meters, fillers, pattern, 1, "largest bursts from a configuration write", 16383);
+      for (int l = 0; l < LANES; l++)
+        pattern_check(l, expected, exempt, metered);
+      time_pct = 100;
+      drive_pattern(meters, fillers, {520{"f"}}, 1, "refill of 520 ticks", 16383);
+      time_pct = 0;
+      drive_pattern(meters, fillers, pattern, 1, "largest bursts after a saturated refill", 16383);
+      for (int l = 0; l < LANES; l++)
+        pattern_check(l, expected, exempt, metered);
+      time_pct = 100;
+      $display("largest bursts: %0d requests checked on %0d lanes, from full buckets and after a saturated refill",
+               metered, LANES);
+    endtask
+
     // TEST: AXI
     task automatic test_axi();
       int          tag;
@@ -1553,14 +1631,20 @@
     endtask
 
     // TEST: WRAP
-    // Lane 0 is idle one cycle in 64 and polled over AXI all the time; lane 1
-    // is idle one cycle in 64 with no AXI, and the others carry random traffic.
-    // Every lane has meters drained at the start and left alone for more than
-    // a wrap, which the refresh sweep must carry.
+    // Lane 0 is idle one cycle in 64 and polled over AXI all the time, and the
+    // last lane is idle one cycle in 64 with a configuration write always
+    // waiting, so that AXI and the sweep alternate there. Lane 1 is idle one
+    // cycle in 64 with no AXI, and the others carry random traffic. Every lane
+    // has meters drained at the start and left alone for more than a wrap,
+    // which the refresh sweep must carry. A second wrap checks the sweep's order.
     task automatic test_wrap();
       int          victims[$];
       logic [63:0] start_time;
       logic [63:0] victim_cfg;
+      longint      idle_start;
+      longint      writes_start;
+      longint      idle_taken;
+      longint      writes_taken;
       power_up();
       time_pct = 100;
       abs_time = 64'd60000 + rnd(4000);
@@ -1598,15 +1682,27 @@
       lanes_on(60, 4);
       lane_gap[0] = 64;
       lane_gap[1] = 64;
+      lane_gap[LANES - 1] = 64;
+      idle_start   = idle_since_reset[LANES - 1];
+      writes_start = ops_since_reset[LANES - 1];
       while (abs_time < start_time + 64'd65536 + 64'd3000) begin
-        if (!axi_busy()) begin
+        if (rq.size() == 0 && r_state == IDLE) begin
           if (chance(60))
             void'(read_state(0, pool[0][rnd(pool[0].size())]));
           else
             void'(read_state(0, 10 + rnd(30)));
         end
+        if (wq.size() == 0 && w_state == IDLE)
+          void'(config_meter(LANES - 1, 100 + rnd(20), rand_cfg(60)));
         step();
       end
+      idle_taken   = idle_since_reset[LANES - 1] - idle_start;
+      writes_taken = ops_since_reset[LANES - 1] - writes_start;
+      $display("wrap: lane %0d took %0d configuration writes in %0d idle cycles", LANES - 1, writes_taken,
+               idle_taken);
+      if (2 * writes_taken < idle_taken - 4)
+        error($sformatf("lane %0d: AXI took %0d of %0d idle cycles, not every second one", LANES - 1, writes_taken,
+                        idle_taken));
       // the drained meters are full again
       lanes_off();
       for (int l = 0; l < LANES; l++) begin
@@ -1621,9 +1717,72 @@
       length_mode = 2;
       while (scripts_busy())
         step();
+      wait_axi();
+      sweep_order(victim_cfg);
       drain_and_finish();
     endtask
 
+    // Every lane is brought to the first of twelve meters in a row, which are
+    // then drained. The lanes are busy for more than a wrap but for twelve idle
+    // cycles, at which the sweep must refresh those meters one after the other.
+    // A meter that the sweep passes over keeps the refill of less than a wrap.
+    task automatic sweep_order(logic [63:0] victim_cfg);
+      int          first[LANE_SLOTS];
+      int          filler[LANE_SLOTS];
+      logic [63:0] start_time;
+      int          turns;
+      lanes_off();
+      for (int l = 0; l < LANES; l++) begin
+        first[l]  = rnd(128);
+        filler[l] = (first[l] + 64) % 128;
+        for (int i = 0; i < 12; i++)
+          void'(config_meter(l, (first[l] + i) % 128, victim_cfg));
+        void'(config_meter(l, filler[l], mtr_make_config(0, 0, 0, 0, 255, 15, 255, 15, 0, 1'b0)));
+      end
+      wait_axi();
+
+      // idle cycles up to the first meter, then its drain and a busy lane
+      for (int l = 0; l < LANES; l++) begin
+        longint place;
+        place = (idle_since_reset[l] - ops_since_reset[l]) % 128;
+        lane_auto[l]  = 1'b1;
+        lane_pct[l]   = 100;
+        lane_gap[l]   = 0;
+        lane_run[l]   = 1;
+        lane_color[l] = 0;
+        pool[l].delete();
+        pool[l].push_back(filler[l]);
+        repeat ((first[l] - place + 128) % 128)
+          script[l].push_back(-1);
+        for (int i = 0; i < 12; i++)
+          repeat (4)
+            script[l].push_back((first[l] + i) % 128);
+      end
+      length_mode = 2;
+      while (scripts_busy())
+        step();
+
+      start_time = abs_time;
+      turns      = 0;
+      while (abs_time < start_time + 64'd65536 + 64'd3000) begin
+        if (turns < 12 && abs_time >= start_time + 64'd4000 + 64'(turns) * 64'd5000) begin
+          for (int l = 0; l < LANES; l++)
+            script[l].push_back(-1);
+          turns++;
+        end
+        step();
+      end
+      for (int l = 0; l < LANES; l++)
+        for (int i = 0; i < 12; i++)
+          repeat (4)
+            script[l].push_back((first[l] + i) % 128);
+      while (scripts_busy())
+        step();
+      length_mode = 0;
+      $display("sweep order: %0d lanes, twelve meters each refreshed once in a wrap at %0d idle cycles", LANES,
+               turns);
+    endtask
+
     // TEST: CORE RESET
     task automatic core_pulse(int cycles);
       d_rst_n = 1'b0;
@@ -1643,6 +1802,22 @@
       return exp;
     endfunction
 
+    // A directed check of one result, beside the model's.
+    function automatic bit seen_as(mtr_expect exp, logic [1:0] expected);
+      string where;
+      where = $sformatf("lane %0d meter %0d edge %0d color %0d (%s)", exp.lane, exp.meter, exp.cycle, exp.in_color,
+                        exp.note);
+      if (!exp.checked) begin
+        error($sformatf("%s: no checked result", where));
+        return 1'b0;
+      end
+      if (exp.seen != expected) begin
+        error($sformatf("%s: %s, expected %s", where, mtr_color_name(exp.seen), mtr_color_name(expected)));
+        return 1'b0;
+      end
+      return 1'b1;
+    endfunction
+
     function automatic bit in_list(int list[$], int value);
       foreach (list[i])
         if (list[i] == value)
@@ -1654,14 +1829,18 @@
     // color-blind one, with bursts that pass any request. Each round
     // configures them, meters a request on each and pulses the core reset.
     // The first edge that samples rst_n high then carries a request on every
-    // lane, the other seven meters follow, and all must be red. The meters
-    // rotate, so every lane meets each word and input color at that edge.
+    // lane, and the other seven meters follow. All must be red but the exempt
+    // ones, which are green. The meters rotate, so every lane meets each word
+    // and input color at that edge.
     task automatic red_after_reset();
       logic [63:0] aware;
       logic [63:0] blind;
       mtr_expect   sent[$];
+      int          rank[$];
       int          first[LANE_SLOTS];
       int          missing;
+      int          red[2];
+      int          green[2];
       aware = mtr_make_config(0, 0, 0, 0, 255, 15, 255, 15, 0, 1'b1);
       blind = mtr_make_config(0, 0, 0, 0, 255, 15, 255, 15, 0, 1'b0);
       lanes_off();
@@ -1722,6 +1901,7 @@
             if (!exp.unconfigured)
               error($sformatf("bench: lane %0d meter %0d is configured after the core reset", l, exp.meter));
             sent.push_back(exp);
+            rank.push_back(i);
             if (i == 0)
               first[l] |= 1 << c;
           end
@@ -1730,18 +1910,37 @@
       end
 
       // both words and all input colors at the first edge, every result checked
-      missing = 0;
-      foreach (sent[i])
-        if (!sent[i].checked)
+      missing  = 0;
+      red      = '{0, 0};
+      green    = '{0, 0};
+      foreach (sent[i]) begin
+        logic [1:0] expected;
+        int         later;
+        if (!sent[i].checked) begin
           missing++;
+          continue;
+        end
+        expected = (sent[i].in_color == 2'd3) ? 2'd0 : 2'd2;
+        later    = (rank[i] == 0) ? 0 : 1;
+        if (!seen_as(sent[i], expected))
+          continue;
+        if (expected == 2'd0)
+          green[later]++;
+        else
+          red[later]++;
+      end
       for (int l = 0; l < LANES; l++)
         if (first[l] != 8'hFF)
           error($sformatf("bench: lane %0d met words and colors %b at the first edge after a core reset", l,
                           first[l]));
       if (missing != 0)
         error($sformatf("%0d of %0d requests after a core reset have no checked result", missing, sent.size()));
-      $display("core reset: %0d requests at the first edge after it and %0d at the next seven checked red",
-               8 * LANES, sent.size() - 8 * LANES);
+      if (red[0] == 0 || green[0] == 0 || red[1] == 0 || green[1] == 0)
+        error("the requests after a core reset lack a red or an exempt result");
+      $display("core reset: %0d requests at the first edge after it checked, %0d red and %0d exempt ones green",
+               red[0] + green[0], red[0], green[0]);
+      $display("core reset: %0d requests at the next seven edges checked, %0d red and %0d exempt ones green",
+               red[1] + green[1], red[1], green[1]);
       $display("core reset: %0d lanes, each with both words in memory and input colors 0 to 3 at the first edge",
                LANES);
 
@@ -1753,15 +1952,18 @@
       wait_axi();
     endtask
 
-    // A write to an unconfigured meter while it takes 100-byte requests of
-    // every input color, two in every three cycles. The new word is
-    // color-blind with bursts of 500 and 4000 bytes and no refill, so from
-    // the request at which the write entered the lane the results run five
-    // green, then yellow, and all before it are red. That request comes after
-    // the write was accepted and no later than the first one after its response.
+    // A write to an unconfigured meter while it takes 100-byte requests, two
+    // in every three cycles, every second one exempt and the others of input
+    // colors 0 to 2. The new word is color-blind with bursts of 500 and 4000
+    // bytes and no refill, so from the metered request at which the write
+    // entered the lane the metered results run five green, then yellow, and
+    // all before it are red. That request comes after the write was accepted
+    // and no later than the first one after its response. Exempt requests are
+    // green on both sides and take nothing from the new buckets.
     task automatic write_to_unconfigured(int lane, int meter);
       logic [63:0] cfg;
       mtr_expect   sent[$];
+      mtr_expect   metered[$];
       int          tag;
       int          cycle;
       int          answered;
@@ -1769,6 +1971,7 @@
       int          earlier;
       int          flight;
       int          flight_red;
+      int          exempt[3];
       cfg          = mtr_make_config(0, 0, 0, 0, 125, 2, 250, 4, 0, 1'b0);
       cfg_accepted = -1;
       cfg_answered = -1;
@@ -1785,7 +1988,7 @@
         d_valid[lane]  = busy;
         d_meter[lane]  = meter;
         d_length[lane] = 100;
-        d_color[lane]  = rnd(4);
+        d_color[lane]  = (cycle % 3 == 1) ? 3 : rnd(3);
         step();
         if (busy) begin
           mtr_expect exp;
@@ -1806,48 +2009,66 @@
       run(LATENCY + 2);
       expect_tag(tag, OKAY, "configuration write to an unconfigured meter");
 
-      first_new = sent.size();
-      foreach (sent[i])
-        if (sent[i].checked && sent[i].seen != 2'd2) begin
+      // exempt requests before, during and after the order-free window
+      exempt = '{0, 0, 0};
+      foreach (sent[i]) begin
+        int phase;
+        if (!sent[i].checked) begin
+          error($sformatf("lane %0d meter %0d: request at edge %0d has no checked result", lane, meter,
+                          sent[i].cycle));
+          continue;
+        end
+        if (sent[i].in_color != 2'd3) begin
+          metered.push_back(sent[i]);
+          continue;
+        end
+        phase = (sent[i].cycle < cfg_accepted) ? 0 : ((sent[i].cycle < cfg_answered) ? 1 : 2);
+        if (seen_as(sent[i], 2'd0))
+          exempt[phase]++;
+      end
+
+      first_new = metered.size();
+      foreach (metered[i])
+        if (metered[i].seen != 2'd2) begin
           first_new = i;
           break;
         end
       earlier    = 0;
       flight     = 0;
       flight_red = 0;
-      foreach (sent[i]) begin
+      foreach (metered[i]) begin
         logic [1:0] expected;
-        if (!sent[i].checked) begin
-          error($sformatf("lane %0d meter %0d: request at edge %0d has no checked result", lane, meter,
-                          sent[i].cycle));
-          continue;
-        end
-        if (sent[i].cycle < cfg_accepted) begin
+        if (metered[i].cycle < cfg_accepted) begin
           earlier++;
-          if (sent[i].seen != 2'd2)
+          if (metered[i].seen != 2'd2)
             error($sformatf("lane %0d meter %0d: request at edge %0d is %s before the write was accepted at %0d",
-                            lane, meter, sent[i].cycle, mtr_color_name(sent[i].seen), cfg_accepted));
-        end else if (sent[i].cycle < cfg_answered) begin
+                            lane, meter, metered[i].cycle, mtr_color_name(metered[i].seen), cfg_accepted));
+        end else if (metered[i].cycle < cfg_answered) begin
           flight++;
-          if (sent[i].seen == 2'd2)
+          if (metered[i].seen == 2'd2)
             flight_red++;
         end else if (i < first_new) begin
           error($sformatf("lane %0d meter %0d: request at edge %0d is red after the write's response at edge %0d",
-                          lane, meter, sent[i].cycle, cfg_answered));
+                          lane, meter, metered[i].cycle, cfg_answered));
         end
         expected = (i - first_new < 5) ? 2'd0 : 2'd1;
-        if (i >= first_new && sent[i].seen != expected)
+        if (i >= first_new && metered[i].seen != expected)
           error($sformatf("lane %0d meter %0d: request %0d on the new word is %s, expected %s from full buckets",
-                          lane, meter, i - first_new + 1, mtr_color_name(sent[i].seen), mtr_color_name(expected)));
+                          lane, meter, i - first_new + 1, mtr_color_name(metered[i].seen), mtr_color_name(expected)));
       end
       if (earlier == 0)
         error($sformatf("lane %0d meter %0d: no request before the configuration write was accepted", lane, meter));
+      if (exempt[0] == 0 || exempt[1] == 0 || exempt[2] == 0)
+        error($sformatf("lane %0d meter %0d: exempt requests %0d before the write, %0d in flight, %0d after it", lane,
+                        meter, exempt[0], exempt[1], exempt[2]));
       if (model.candidates(lane, meter) != 1 || !model.is_configured(lane, meter))
         error($sformatf("lane %0d meter %0d: the model holds %0d states after the configuration write", lane, meter,
                         model.candidates(lane, meter)));
       $display("lane %0d meter %0d: %0d requests before its write was accepted checked red", lane, meter, earlier);
       $display("lane %0d meter %0d: %0d in flight (%0d red), %0d after its response on the new word", lane, meter,
-               flight, flight_red, sent.size() - earlier - flight);
+               flight, flight_red, metered.size() - earlier - flight);
+      $display("lane %0d meter %0d: exempt requests green, %0d before its write was accepted, %0d in flight, %0d after",
+               lane, meter, exempt[0], exempt[1], exempt[2]);
     endtask
 
     task automatic test_reset_core();
@@ -2000,6 +2221,44 @@
       wait_axi();
       run(100);
 
+      // a state read in the pipeline at a one-cycle reset. The sweep takes an
+      // idle cycle with nothing waiting, so the read takes the next one, at a
+      // known edge. The readies stay low until its reply has left WB, and rise
+      // at the second axi edge after that, which the next axi edge sees.
+      for (int round = 0; round < 4; round++) begin
+        longint taken;
+        longint reply;
+        lane = rnd(LANES);
+        wait_axi();
+        lane_pct[lane] = 100;
+        run(LATENCY + 2);
+        script[lane].push_back(-1);
+        run(4);
+        t_read = push_read(reg_addr(lane, 1'b0, pool[lane][rnd(pool[lane].size())], 1'b0));
+        while (r_state != RESP)
+          step();
+        run(20);
+        wait_edge_parity(0);
+        taken = edge_next;
+        script[lane].push_back(-1);
+        run(2);
+        ready_watch = edge_next;
+        ready_seen  = -1;
+        axi_pulse(1);
+        t_first = push_read(any_upper_addr());
+        run(40);
+        ready_watch = -1;
+        expect_no_tag(t_read, "state read in the pipeline at the AXI reset");
+        expect_tag(t_first, OKAY, "upper half after the AXI reset");
+        reply = taken + LATENCY - 1;
+        if (ready_seen != reply + 6)
+          error($sformatf("lane %0d: a ready first seen at edge %0d, expected %0d after the reply at WB from edge %0d",
+                          lane, ready_seen, reply + 6, reply));
+        lane_pct[lane] = 80;
+        wait_axi();
+      end
+      $display("AXI reset: 4 state reads in the pipeline, readies first seen 6 edges after each reply at WB");
+
       // operations already in a pipeline complete, their replies are dropped
       for (int round = 0; round < 8; round++) begin
         lane = rnd(LANES);
@@ -2304,6 +2563,291 @@
       drain_and_finish();
     endtask
 
+    // TEST: EXEMPT
+    function automatic logic [1:0] letter_color(byte letter);
+      return (letter == "G") ? 2'd0 : ((letter == "Y") ? 2'd1 : 2'd2);
+    endfunction
+
+    // One pattern on every lane at once: E is an exempt request to the lane's
+    // meter, G and Y a request of that input color to it, 100 bytes unless a
+    // length is given, f a request of that length to the lane's filler meter
+    // and . an idle cycle. The meter's requests go to exempt_sent in order.
+    task automatic drive_pattern(int meters[LANE_SLOTS], int fillers[LANE_SLOTS], string pattern, int exempt_max,
+                                 string note, int length = 100);
+      for (int l = 0; l < LANES; l++)
+        exempt_sent[l].delete();
+      for (int i = 0; i < pattern.len(); i++) begin
+        for (int l = 0; l < LANES; l++) begin
+          d_valid[l]  = pattern[i] != ".";
+          d_meter[l]  = (pattern[i] == "f") ? fillers[l] : meters[l];
+          d_length[l] = (pattern[i] == "E") ? 1 + rnd(exempt_max) : length;
+          d_color[l]  = (pattern[i] == "E") ? 3 : ((pattern[i] == "Y") ? 1 : 0);
+        end
+        step();
+        if (pattern[i] == "E" || pattern[i] == "G" || pattern[i] == "Y")
+          for (int l = 0; l < LANES; l++) begin
+            mtr_expect exp;
+            exp = last_request(l, $sformatf("%s, step %0d", note, i + 1));
+            if (exp != null)
+              exempt_sent[l].push_back(exp);
+          end
+      end
+      run(LATENCY + 2);
+    endtask
+
+    // The meter's results of the last pattern against letters G, Y and R.
+    function automatic void pattern_check(int l, string expected, ref int exempt, ref int metered);
+      if (exempt_sent[l].size() != expected.len()) begin
+        error($sformatf("bench: lane %0d sent %0d requests for %0d results", l, exempt_sent[l].size(),
+                        expected.len()));
+        return;
+      end
+      foreach (exempt_sent[l][i]) begin
+        mtr_expect exp;
+        exp = exempt_sent[l][i];
+        if (!seen_as(exp, letter_color(expected[i])))
+          continue;
+        if (exp.in_color == 2'd3)
+          exempt++;
+        else
+          metered++;
+      end
+    endfunction
+
+    // Exempt requests and requests of input colors 0 to 2, of lengths 0 to
+    // 16383, to a color-aware and a color-blind meter with the largest bursts
+    // and to an unconfigured meter. Every fourth cycle is idle.
+    task automatic exempt_codes(int base[LANE_SLOTS]);
+      logic [63:0] aware;
+      logic [63:0] blind;
+      int          exempt[3];
+      int          metered;
+      int          lengths[4];
+      mtr_expect   sent[$];
+      int          kinds[$];
+      aware   = mtr_make_config(0, 0, 0, 0, 255, 15, 255, 15, 0, 1'b1);
+      blind   = mtr_make_config(0, 0, 0, 0, 255, 15, 255, 15, 0, 1'b0);
+      lengths = '{0, 1, 100, 16383};
+      lanes_off();
+      for (int l = 0; l < LANES; l++) begin
+        void'(config_meter(l, base[l] ^ 4, aware));
+        void'(config_meter(l, base[l] ^ 8, blind));
+      end
+      wait_axi();
+
+      for (int i = 0; i < 64; i++) begin
+        for (int l = 0; l < LANES; l++) begin
+          int n;
+          n = (i + 5 * l) % 48;
+          d_valid[l]  = (i % 4) != 3;
+          d_meter[l]  = base[l] ^ (4 << (n % 3));
+          d_length[l] = lengths[n / 12];
+          d_color[l]  = (n / 3) % 4;
+        end
+        step();
+        for (int l = 0; l < LANES; l++) begin
+          mtr_expect exp;
+          if ((i % 4) == 3)
+            continue;
+          exp = last_request(l, "exempt codes");
+          if (exp == null)
+            continue;
+          sent.push_back(exp);
+          kinds.push_back(((i + 5 * l) % 48) % 3);
+        end
+      end
+      run(LATENCY + 2);
+
+      // 0: color-aware, 1: color-blind, 2: unconfigured
+      exempt  = '{0, 0, 0};
+      metered = 0;
+      foreach (sent[i]) begin
+        logic [1:0] expected;
+        if (sent[i].in_color == 2'd3)
+          expected = 2'd0;
+        else if (kinds[i] == 2)
+          expected = 2'd2;
+        else if (kinds[i] == 1)
+          expected = 2'd0;
+        else
+          expected = sent[i].in_color;
+        if (!seen_as(sent[i], expected))
+          continue;
+        if (sent[i].in_color == 2'd3)
+          exempt[kinds[i]]++;
+        else
+          metered++;
+      end
+      if (exempt[0] == 0 || exempt[1] == 0 || exempt[2] == 0 || metered == 0)
+        error("the exempt codes check missed a kind of meter or the metered codes");
+      $display("exempt codes: %0d exempt requests green, %0d color-aware, %0d color-blind, %0d unconfigured",
+               exempt[0] + exempt[1] + exempt[2], exempt[0], exempt[1], exempt[2]);
+      $display("exempt codes: %0d requests of input colors 0 to 2 metered as before", metered);
+    endtask
+
+    // The meter has bursts of 100 and 200 bytes and no refill, and each
+    // pattern starts from full buckets. An exempt request takes 1 to 100
+    // bytes if it takes anything, which turns a later result down.
+    task automatic exempt_forwarding(int base[LANE_SLOTS]);
+      int    meters[LANE_SLOTS];
+      int    fillers[LANE_SLOTS];
+      string patterns[$];
+      string aware_results[$];
+      string blind_results[$];
+      int    exempt;
+      int    metered;
+      int    runs;
+      lanes_off();
+      for (int l = 0; l < LANES; l++) begin
+        meters[l]  = base[l];
+        fillers[l] = base[l] ^ 1;
+        void'(config_meter(l, fillers[l], mtr_make_config(0, 0, 0, 0, 255, 15, 255, 15, 0, 1'b0)));
+      end
+      wait_axi();
+
+      // consecutive edges
+      patterns.push_back("EGGG");   aware_results.push_back("GGYR");  blind_results.push_back("GGYR");
+      patterns.push_back("GEGG");   aware_results.push_back("GGYR");  blind_results.push_back("GGYR");
+      patterns.push_back("EEGGG");  aware_results.push_back("GGGYR"); blind_results.push_back("GGGYR");
+      patterns.push_back("GYEG");   aware_results.push_back("GYGR");  blind_results.push_back("GYGR");
+      patterns.push_back("YEYEG");  aware_results.push_back("YGYGR"); blind_results.push_back("GGYGR");
+      // distances 2 to 8, through the forwarding registers and the memory
+      for (int d = 2; d <= 8; d++) begin
+        string between;
+        between = "";
+        for (int i = 1; i < d; i++)
+          between = {between, (i % 2) ? "f" : "."};
+        patterns.push_back({"E", between, "GGG"});
+        aware_results.push_back("GGYR");
+        blind_results.push_back("GGYR");
+        patterns.push_back({"GE", between, "GG"});
+        aware_results.push_back("GGYR");
+        blind_results.push_back("GGYR");
+      end
+
+      exempt  = 0;
+      metered = 0;
+      runs    = 0;
+      for (int aware = 0; aware < 2; aware++) begin
+        foreach (patterns[p]) begin
+          for (int l = 0; l < LANES; l++)
+            void'(config_meter(l, meters[l], mtr_make_config(0, 0, 0, 0, 100, 0, 200, 0, 0, aware[0])));
+          wait_axi();
+          drive_pattern(meters, fillers, patterns[p], 100,
+                        $sformatf("pattern %s on a color-%s meter", patterns[p], aware ? "aware" : "blind"));
+          for (int l = 0; l < LANES; l++)
+            pattern_check(l, aware ? aware_results[p] : blind_results[p], exempt, metered);
+          runs++;
+        end
+      end
+      if (exempt == 0 || metered == 0)
+        error("the exempt forwarding check checked nothing");
+      $display("exempt forwarding: %0d patterns on %0d lanes, %0d exempt and %0d metered results as expected",
+               runs, LANES, exempt, metered);
+    endtask
+
+    // State reads after exempt requests of any length: from full buckets,
+    // after a green request, and on an unconfigured meter, which reads zero.
+    task automatic exempt_state_reads(int base[LANE_SLOTS]);
+      int    meters[LANE_SLOTS];
+      int    fillers[LANE_SLOTS];
+      int    unconfigured[LANE_SLOTS];
+      int    tags[LANE_SLOTS];
+      int    reads;
+      int    zero_reads;
+      int    exempt;
+      int    metered;
+      int    exempt_zero;
+      int    metered_zero;
+      lanes_off();
+      reads        = 0;
+      zero_reads   = 0;
+      exempt       = 0;
+      metered      = 0;
+      exempt_zero  = 0;
+      metered_zero = 0;
+      for (int l = 0; l < LANES; l++) begin
+        meters[l]       = base[l];
+        fillers[l]      = base[l] ^ 1;
+        unconfigured[l] = base[l] ^ 2;
+      end
+      for (int round = 0; round < 4; round++) begin
+        string       pattern;
+        logic [23:0] tc;
+        logic [23:0] tp;
+        pattern = (round % 2) ? "GEEfEE.EEEE" : "EEEEfEE.EE";
+        tc      = (round % 2) ? 24'd0 : 24'd100;
+        tp      = (round % 2) ? 24'd100 : 24'd200;
+        for (int l = 0; l < LANES; l++)
+          void'(config_meter(l, meters[l], mtr_make_config(0, 0, 0, 0, 100, 0, 200, 0, 0, round >= 2)));
+        wait_axi();
+        drive_pattern(meters, fillers, pattern, 16383, $sformatf("before a state read, pattern %s", pattern));
+        for (int l = 0; l < LANES; l++) begin
+          pattern_check(l, (round % 2) ? "GGGGGGGGG" : "GGGGGGGG", exempt, metered);
+          tags[l] = read_state(l, meters[l]);
+        end
+        wait_axi();
+        for (int l = 0; l < LANES; l++) begin
+          logic [63:0] word;
+          if (!tag_data.exists(tags[l]) || !tag_data.exists(tags[l] - 1) || tag_resp[tags[l] - 1] !== OKAY
+              || tag_resp[tags[l]] !== OKAY) begin
+            error($sformatf("lane %0d meter %0d: state read after exempt requests not answered OKAY", l, meters[l]));
+            continue;
+          end
+          word = {tag_data[tags[l]], tag_data[tags[l] - 1]};
+          if (word[23:0] != tc || word[47:24] != tp)
+            error($sformatf("lane %0d meter %0d: state read after pattern %s gives tc %0d tp %0d, expected %0d %0d",
+                            l, meters[l], pattern, word[23:0], word[47:24], tc, tp));
+          else
+            reads++;
+        end
+      end
+
+      // an unconfigured meter is unchanged by exempt requests
+      drive_pattern(unconfigured, fillers, "EEEE.EEEE", 16383, "exempt on an unconfigured meter");
+      for (int l = 0; l < LANES; l++) begin
+        pattern_check(l, "GGGGGGGG", exempt_zero, metered_zero);
+        tags[l] = read_state(l, unconfigured[l]);
+      end
+      wait_axi();
+      for (int l = 0; l < LANES; l++) begin
+        if (!tag_data.exists(tags[l]) || !tag_data.exists(tags[l] - 1) || tag_resp[tags[l] - 1] !== OKAY
+            || tag_resp[tags[l]] !== OKAY)
+          error($sformatf("lane %0d meter %0d: state read not answered OKAY", l, unconfigured[l]));
+        else if ({tag_data[tags[l]], tag_data[tags[l] - 1]} !== '0)
+          error($sformatf("lane %0d meter %0d: unconfigured meter reads %h after exempt requests", l,
+                          unconfigured[l], {tag_data[tags[l]], tag_data[tags[l] - 1]}));
+        else
+          zero_reads++;
+      end
+      if (reads == 0 || zero_reads == 0 || exempt == 0 || exempt_zero == 0)
+        error("the state read check after exempt requests checked nothing");
+      $display("exempt state reads: %0d reads after %0d exempt and %0d green requests show no token taken", reads,
+               exempt, metered);
+      $display("exempt state reads: %0d unconfigured meters read zero after %0d exempt requests", zero_reads,
+               exempt_zero);
+    endtask
+
+    task automatic test_exempt();
+      int base[LANE_SLOTS];
+      power_up();
+      time_pct = 100;
+      for (int l = 0; l < LANES; l++)
+        base[l] = rnd(128);
+      exempt_codes(base);
+      exempt_forwarding(base);
+      exempt_state_reads(base);
+
+      // the first edge after a core reset, and writes in flight
+      red_after_reset();
+      for (int l = 0; l < LANES; l++)
+        write_to_unconfigured(l, red_meters[l][(l % 2) ? 4 + rnd(4) : rnd(4)]);
+      run(LATENCY + 2);
+      if (zero_exempt == 0)
+        error("res_color was never checked right after an exempt result");
+      drain_and_finish();
+    endtask
+
     // TEST: RANDOM
     task automatic test_random();
       longint cycles;
@@ -2412,10 +2956,12 @@
   bit          judge_reset  = 1'b0;   // a core reset within the pipeline's length
   longint      judge_edge   = 0;
   int          judge_kind[LANE_SLOTS];
+  bit          judge_exempt[LANE_SLOTS];   // the cycle before showed an exempt result
   longint      zero_checked = 0;
   longint      zero_reset   = 0;
   longint      zero_idle    = 0;
   longint      zero_axi     = 0;
+  longint      zero_exempt  = 0;
 
   always @(posedge clk) begin
     outputs_set = !pin_scan_en && (outputs_set || reset_taken);
@@ -2423,8 +2969,11 @@
     judge       = outputs_set;
     judge_edge  = edge_next;
     judge_reset = rst_hist[LATENCY + 1:0] != '1;
-    for (int l = 0; l < LANES; l++)
-      judge_kind[l] = (edge_next >= LATENCY) ? slot_kind[l][(edge_next - LATENCY) % DEPTH] : SLOT_RESET;
+    for (int l = 0; l < LANES; l++) begin
+      judge_kind[l]   = (edge_next >= LATENCY) ? slot_kind[l][(edge_next - LATENCY) % DEPTH] : SLOT_RESET;
+      judge_exempt[l] = edge_next > LATENCY && slot_exempt[l][(edge_next - LATENCY - 1) % DEPTH]
+                        && rst_hist[LATENCY + 1:0] == '1;
+    end
   end
 
   always @(negedge clk) begin
@@ -2449,6 +2998,8 @@
             zero_idle++;
           if (judge_kind[l] == SLOT_AXI)
             zero_axi++;
+          if (judge_exempt[l])
+            zero_exempt++;
         end
       end
     end
@@ -2494,6 +3045,8 @@
     launch_enable    = 1'b1;
     axi_jitter       = 0;
     lane_timeout     = 3000;
+    ready_watch      = -1;
+    ready_seen       = -1;
     next_tag         = 0;
     wr_hold_known    = 1'b1;
     wr_hold          = '0;
@@ -2539,6 +3092,8 @@
       d_length[l]    = 0;
       d_color[l]     = 0;
       read_idle[l]   = -1;
+      idle_since_reset[l] = 0;
+      ops_since_reset[l]  = 0;
       lane_auto[l]   = 1'b0;
       lane_pct[l]    = 0;
       lane_gap[l]    = 0;
@@ -2547,8 +3102,10 @@
       lane_color[l]  = -1;
       cur_meter[l]   = 0;
       run_left[l]    = 0;
-      for (int i = 0; i < DEPTH; i++)
-        pipe[l][i] = null;
+      for (int i = 0; i < DEPTH; i++) begin
+        pipe[l][i]        = null;
+        slot_exempt[l][i] = 1'b0;
+      end
     end
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -2574,6 +3131,7 @@
       "cfg_collide": env.test_cfg_collide();
       "scan_exit":   env.test_scan_exit();
       "random":      env.test_random();
+      "exempt":      env.test_exempt();
       default: begin
         $display("ERROR unknown test %s", test_name);
         $display("BENCH FAIL");
--- a/tests/lane/mtr_lane_tb.sv
+++ b/tests/lane/mtr_lane_tb.sv
@@ -62,7 +62,8 @@
   int          replies_checked = 0;
   int          configuration_writes = 0;
   int          unconfigured_requests = 0;
-  int          unconfigured_colors [0:3];   // by input color, all red
+  int          unconfigured_colors [0:3];   // by input color, red but the exempt 3
+  int          exempt_modes [0:1];          // exempt requests on color-blind and color-aware meters
   int          coverage [1:8][0:3][0:2];   // distance, outcome ahead (3 for none), outcome
   int          wait_idle = 0;
   bit          taken_last = 1'b0;
@@ -107,7 +108,7 @@
       return;
     end
     if (!model_flag[meter]) begin
-      model_outcome = 2;
+      model_outcome = (color == 3) ? 0 : 2;
       return;
     end
     gran = int'(word[51:48]);
@@ -120,6 +121,11 @@
       tp1 = burst(word[43:36], word[47:44]);
     count = (longint'(length) + (longint'(1) << gran) - 1) >> gran;
     effective = word[52] ? color : 0;
+    // an exempt request is green and takes nothing in either mode
+    if (color == 3) begin
+      count = 0;
+      effective = 0;
+    end
     if (effective >= 2 || tp1 < count) begin
       model_outcome = 2;
     end
@@ -246,6 +252,8 @@
       model_apply(0, int'(req_meter), int'(req_length), int'(req_color), absolute_time, '0);
       expected_result[edge_index + 10] = model_outcome;
       if (model_flag[req_meter]) begin
+        if (req_color == 2'd3)
+          exempt_modes[model_config[req_meter][52]]++;
         count_distance(int'(req_meter), edge_index, model_outcome);
         written_position[req_meter] = edge_index;
         written_outcome[req_meter] = model_outcome;
@@ -525,8 +533,10 @@
     // REPORT
     $display("results checked %0d, replies checked %0d, configuration writes %0d, unconfigured requests %0d",
              results_checked, replies_checked, configuration_writes, unconfigured_requests);
-    $display("unconfigured requests by input color 0 to 3, all expected red: %0d %0d %0d %0d", unconfigured_colors[0],
-             unconfigured_colors[1], unconfigured_colors[2], unconfigured_colors[3]);
+    $display("unconfigured requests by input color 0 to 3, red but the exempt 3: %0d %0d %0d %0d",
+             unconfigured_colors[0], unconfigured_colors[1], unconfigured_colors[2], unconfigured_colors[3]);
+    $display("exempt requests on configured meters, color-blind %0d, color-aware %0d", exempt_modes[0],
+             exempt_modes[1]);
     $display("configured requests by distance to the last write of their meter (8 = eight or more)");
     $display("distance  ahead  green yellow    red");
     for (int distance = 1; distance <= 8; distance++)
@@ -551,6 +561,11 @@
         $display("ERROR coverage: no request of input color %0d to an unconfigured meter", color);
         errors++;
       end
+    for (int aware = 0; aware <= 1; aware++)
+      if (exempt_modes[aware] == 0) begin
+        $display("ERROR coverage: no exempt request to a configured meter with color_aware %0d", aware);
+        errors++;
+      end
     if (errors == 0)
       $display("PASS lane seed %0d", seed);
     else
--- a/tests/top/mtr_top_tb.sv
+++ b/tests/top/mtr_top_tb.sv
@@ -289,8 +289,8 @@
   // LANE TRAFFIC
   // Requests go to meters 100 to 127, which the tests never configure. Meters 114 to 127 of every lane are
   // written with a color-aware word of the largest bursts, 32 KiB tokens and no refill, so that while they are
-  // configured each result is the input color (3 becomes red). Every other result is red. A core reset clears
-  // their flags, and they are written again with the traffic stopped.
+  // configured each result is the input color. Input color 3 is exempt and green on any meter, and every
+  // other result is red. A core reset clears their flags, and they are written again with the traffic stopped.
   // A request sampled at edge n gives its result after edge n + 9 unless a rising edge from n to
   // n + 8 samples rst_n low.
   localparam int          PASS_FIRST = 114;
@@ -306,7 +306,8 @@
   bit                     edge_passing [16];
   int                     edge_count = 0;
   int                     red_results = 0;
-  int                     passed_results [0:3];   // by input color
+  int                     passed_results [0:2];   // by input color
+  int                     exempt_results [0:1];   // unconfigured and configured meters
 
   always @(posedge clk) begin
     if (rst_n !== 1'b1) begin
@@ -333,11 +334,16 @@
         logic       wanted_valid;
         logic [1:0] wanted_color;
         logic [1:0] input_color;
+        bit         configured;
         wanted_valid = kept && edge_valid[source % 16][lane];
         input_color = edge_color[source % 16][2*lane +: 2];
         wanted_color = 2'd0;
-        if (wanted_valid && edge_passing[source % 16] && edge_meter[source % 16][7*lane +: 7] >= PASS_FIRST) begin
-          wanted_color = (input_color == 2'd3) ? 2'd2 : input_color;
+        configured = edge_passing[source % 16] && edge_meter[source % 16][7*lane +: 7] >= PASS_FIRST;
+        if (wanted_valid && input_color == 2'd3) begin
+          exempt_results[configured]++;
+        end
+        else if (wanted_valid && configured) begin
+          wanted_color = input_color;
           passed_results[input_color]++;
         end
         else if (wanted_valid) begin
@@ -764,12 +770,14 @@
     if (stale_replies == 0) begin
       fail("no reply of an old epoch reached the bridge");
     end
-    $display("results checked red %0d, and by input color on configured meters %0d %0d %0d %0d", red_results,
-             passed_results[0], passed_results[1], passed_results[2], passed_results[3]);
+    $display("results checked red %0d, and by input color 0 to 2 on configured meters %0d %0d %0d", red_results,
+             passed_results[0], passed_results[1], passed_results[2]);
+    $display("exempt results checked green %0d on unconfigured and %0d on configured meters", exempt_results[0],
+             exempt_results[1]);
     checks++;
     if (red_results == 0 || passed_results[0] == 0 || passed_results[1] == 0 || passed_results[2] == 0
-        || passed_results[3] == 0) begin
-      fail("lane results lack red or an input color on configured meters");
+        || exempt_results[0] == 0 || exempt_results[1] == 0) begin
+      fail("lane results lack red, an input color on configured meters or an exempt request");
     end
 
     if (errors == 0) begin
