diff --git a/model/mtr_model.sv b/model/mtr_model.sv
index 0dcf7e5..81f4386 100644
--- a/model/mtr_model.sv
+++ b/model/mtr_model.sv
@@ -102,7 +102,7 @@ package mtr_model_pkg;
     logic [1:0]  in_color;
     if (!s.configured) begin
       step.state = s;
-      step.color = mtr_plain_color(color);
+      step.color = 2'd2;
       return step;
     end
     s        = mtr_refresh(s, t);
@@ -164,11 +164,19 @@ package mtr_model_pkg;
     int unsigned length;
     int          ids[$];
     logic [1:0]  colors[$];
+    bit          unconfigured;   // every candidate state is unconfigured
+    string       note;           // what a directed request checks
+    bit          checked;
+    logic [1:0]  seen;
 
     function string describe();
       string text;
-      text = $sformatf("lane %0d meter %0d edge %0d length %0d color %0d, expected", lane, meter, cycle,
-                       length, in_color);
+      text = $sformatf("lane %0d meter %0d edge %0d length %0d color %0d", lane, meter, cycle, length, in_color);
+      if (unconfigured)
+        text = {text, ", unconfigured meter"};
+      if (note != "")
+        text = {text, " (", note, ")"};
+      text = {text, ", expected"};
       foreach (colors[i])
         text = {text, " ", mtr_color_name(colors[i])};
       return text;
@@ -271,7 +279,10 @@ package mtr_model_pkg;
       exp.cycle      = cycle;
       exp.in_color  = color;
       exp.length    = length;
+      exp.unconfigured = 1'b1;
       foreach (m.hyps[i]) begin
+        if (m.hyps[i].configured)
+          exp.unconfigured = 1'b0;
         step = mtr_request(m.hyps[i], t, length[13:0], color);
         m.hyps[i] = step.state;
         exp.ids.push_back(m.hyps[i].id);
diff --git a/tb/mtr_tb.sv b/tb/mtr_tb.sv
index 61b7cc5..9931827 100644
--- a/tb/mtr_tb.sv
+++ b/tb/mtr_tb.sv
@@ -195,6 +195,17 @@ module mtr_tb;
   longint      results_counted;
   longint      requests_total;
   longint      results_checked;
+  longint      red_checked;           // results of unconfigured meters, all red
+  localparam int SLOT_RESET   = 0;
+  localparam int SLOT_REQUEST = 1;
+  localparam int SLOT_IDLE    = 2;
+  localparam int SLOT_AXI     = 3;    // idle, with an AXI operation of the lane outstanding
+  int          slot_kind[LANE_SLOTS][DEPTH];
+
+  // UNCONFIGURED METERS
+  int          red_meters[LANE_SLOTS][$];
+  longint      cfg_accepted;          // edge that accepted the last upper configuration half
+  longint      cfg_answered;          // edge that took its OKAY response
 
   // RESETS
   logic [31:0] rst_hist;              // bit i: rst_n at edge edge_next - i
@@ -546,12 +557,13 @@ module mtr_tb;
                               exp.describe(), model.message));
             end else begin
               results_checked++;
+              exp.checked = 1'b1;
+              exp.seen    = color;
+              if (exp.unconfigured)
+                red_checked++;
             end
-          end else begin
-            if (valid !== 1'b0)
-              error($sformatf("lane %0d: res_valid is %b with no request sampled at edge %0d", l, valid, sampled));
-            if (color !== 2'd0)
-              error($sformatf("lane %0d: res_color is %b while no result is due", l, color));
+          end else if (valid !== 1'b0) begin
+            error($sformatf("lane %0d: res_valid is %b with no request sampled at edge %0d", l, valid, sampled));
           end
         end else if (exp != null) begin
           model.discard(exp);
@@ -607,20 +619,29 @@ module mtr_tb;
     // LANE OPERATIONS in lane order
     function automatic void account_lanes();
       for (int l = 0; l < LANES; l++) begin
-        if (!d_rst_n)
+        if (!d_rst_n) begin
+          slot_kind[l][edge_next % DEPTH] = SLOT_RESET;
           continue;
+        end
         if (d_valid[l]) begin
           mtr_expect exp;
           exp = model.request(l, d_meter[l], edge_next, abs_time, d_length[l], d_color[l][1:0]);
           pipe[l][edge_next % DEPTH] = exp;
           lat_q[l].push_back(edge_next);
           requests_total++;
+          slot_kind[l][edge_next % DEPTH] = SLOT_REQUEST;
         end else begin
           model.idle(l, edge_next, abs_time);
+          slot_kind[l][edge_next % DEPTH] = axi_outstanding(l) ? SLOT_AXI : SLOT_IDLE;
         end
       end
     endfunction
 
+    function automatic bit axi_outstanding(int l);
+      return (w_state == RESP && is_cfg_upper(w_cmd) && w_cmd.addr[13:11] == l)
+             || (r_state == RESP && is_state_lower(r_cmd) && r_cmd.addr[13:11] == l);
+    endfunction
+
     // AXI DECODE
     function automatic bit addr_in_map(logic [15:0] addr);
       return addr[15:14] == 2'b00 && addr[13:11] < LANES;
@@ -817,6 +838,7 @@ module mtr_tb;
         wr_hold       = w_cmd.data;
       end
       if (expected == OKAY && w_cmd.addr[2]) begin
+        cfg_answered = edge_next;
         if (!model.config_done(lane, edge_next, abs_time))
           error(model.message);
       end
@@ -924,6 +946,7 @@ module mtr_tb;
             if (!wr_hold_known)
               error("bench: upper half written while the holding register is unknown");
             model.config_accept(w_cmd.addr[13:11], w_cmd.addr[9:3], {w_cmd.data, wr_hold});
+            cfg_accepted = edge_next;
           end
         end
       end
@@ -1225,6 +1248,12 @@ module mtr_tb;
       run(LATENCY + 8);
       $display("%s: %0d requests, %0d results checked, %0d cycles", test_name, requests_total, results_checked,
                edge_next);
+      $display("%s: %0d results of unconfigured meters checked red", test_name, red_checked);
+      $display("%s: res_color 0 with res_valid low checked in %0d lane cycles", test_name, zero_checked);
+      $display("%s: %0d of them in or right after a core reset, %0d in the lane's own slots, %0d with AXI waiting",
+               test_name, zero_reset, zero_idle, zero_axi);
+      if (zero_reset == 0 || zero_idle == 0 || zero_axi == 0)
+        error("the res_color check missed a core reset, the lane's own cycles or an AXI operation");
       if (errors == 0) begin
         $display("BENCH PASS");
       end else begin
@@ -1602,6 +1631,225 @@ module mtr_tb;
       d_rst_n = 1'b1;
     endtask
 
+    // The request that the last edge sampled on a lane.
+    function automatic mtr_expect last_request(int l, string note);
+      mtr_expect exp;
+      exp = pipe[l][(edge_next - 1) % DEPTH];
+      if (exp == null || exp.cycle != edge_next - 1) begin
+        error($sformatf("bench: no request of lane %0d at edge %0d", l, edge_next - 1));
+        return null;
+      end
+      exp.note = note;
+      return exp;
+    endfunction
+
+    function automatic bit in_list(int list[$], int value);
+      foreach (list[i])
+        if (list[i] == value)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // Every lane has four meters with a color-aware word and four with a
+    // color-blind one, with bursts that pass any request. Each round
+    // configures them, meters a request on each and pulses the core reset.
+    // The first edge that samples rst_n high then carries a request on every
+    // lane, the other seven meters follow, and all must be red. The meters
+    // rotate, so every lane meets each word and input color at that edge.
+    task automatic red_after_reset();
+      logic [63:0] aware;
+      logic [63:0] blind;
+      mtr_expect   sent[$];
+      int          first[LANE_SLOTS];
+      int          missing;
+      aware = mtr_make_config(0, 0, 0, 0, 255, 15, 255, 15, 0, 1'b1);
+      blind = mtr_make_config(0, 0, 0, 0, 255, 15, 255, 15, 0, 1'b0);
+      lanes_off();
+      run(LATENCY + 2);
+      for (int l = 0; l < LANES; l++) begin
+        red_meters[l].delete();
+        while (red_meters[l].size() < 8) begin
+          int meter;
+          meter = rnd(128);
+          if (!in_pool(l, meter) && !in_list(red_meters[l], meter))
+            red_meters[l].push_back(meter);
+        end
+        first[l] = 0;
+      end
+
+      for (int round = 0; round < 8; round++) begin
+        // configured: green, yellow or red by the word and the input color
+        for (int l = 0; l < LANES; l++)
+          foreach (red_meters[l][c])
+            void'(config_meter(l, red_meters[l][c], (c < 4) ? aware : blind));
+        wait_axi();
+        for (int i = 0; i < 8; i++) begin
+          for (int l = 0; l < LANES; l++) begin
+            d_valid[l]  = 1'b1;
+            d_meter[l]  = red_meters[l][i];
+            d_length[l] = 100;
+            d_color[l]  = i % 4;
+          end
+          step();
+        end
+        run(LATENCY + 2);
+
+        launch_enable = 1'b0;
+        wait_edge_parity(round % 2);
+        core_pulse(2 + round % 3);
+        launch_enable = 1'b1;
+
+        // unconfigured from the first edge that samples rst_n high
+        for (int i = 0; i < 8; i++) begin
+          for (int l = 0; l < LANES; l++) begin
+            int c;
+            c = (round + l + i) % 8;
+            d_valid[l]  = 1'b1;
+            d_meter[l]  = red_meters[l][c];
+            d_length[l] = 100;
+            d_color[l]  = c % 4;
+          end
+          step();
+          for (int l = 0; l < LANES; l++) begin
+            mtr_expect exp;
+            int        c;
+            c   = (round + l + i) % 8;
+            exp = last_request(l, $sformatf("%s after a core reset, %s word in memory",
+                                            i == 0 ? "first edge" : $sformatf("edge %0d", i + 1),
+                                            c < 4 ? "color-aware" : "color-blind"));
+            if (exp == null)
+              continue;
+            if (!exp.unconfigured)
+              error($sformatf("bench: lane %0d meter %0d is configured after the core reset", l, exp.meter));
+            sent.push_back(exp);
+            if (i == 0)
+              first[l] |= 1 << c;
+          end
+        end
+        run(LATENCY + 2);
+      end
+
+      // both words and all input colors at the first edge, every result checked
+      missing = 0;
+      foreach (sent[i])
+        if (!sent[i].checked)
+          missing++;
+      for (int l = 0; l < LANES; l++)
+        if (first[l] != 8'hFF)
+          error($sformatf("bench: lane %0d met words and colors %b at the first edge after a core reset", l,
+                          first[l]));
+      if (missing != 0)
+        error($sformatf("%0d of %0d requests after a core reset have no checked result", missing, sent.size()));
+      $display("core reset: %0d requests at the first edge after it and %0d at the next seven checked red",
+               8 * LANES, sent.size() - 8 * LANES);
+      $display("core reset: %0d lanes, each with both words in memory and input colors 0 to 3 at the first edge",
+               LANES);
+
+      // the state of an unconfigured meter reads as zero
+      for (int l = 0; l < LANES; l++) begin
+        void'(read_state(l, red_meters[l][l % 8]));
+        void'(read_state(l, red_meters[l][4 + l % 4]));
+      end
+      wait_axi();
+    endtask
+
+    // A write to an unconfigured meter while it takes 100-byte requests of
+    // every input color, two in every three cycles. The new word is
+    // color-blind with bursts of 500 and 4000 bytes and no refill, so from
+    // the request at which the write entered the lane the results run five
+    // green, then yellow, and all before it are red. That request comes after
+    // the write was accepted and no later than the first one after its response.
+    task automatic write_to_unconfigured(int lane, int meter);
+      logic [63:0] cfg;
+      mtr_expect   sent[$];
+      int          tag;
+      int          cycle;
+      int          answered;
+      int          first_new;
+      int          earlier;
+      int          flight;
+      int          flight_red;
+      cfg          = mtr_make_config(0, 0, 0, 0, 125, 2, 250, 4, 0, 1'b0);
+      cfg_accepted = -1;
+      cfg_answered = -1;
+      tag          = 0;
+      cycle        = 0;
+      answered     = 0;
+      lanes_off();
+      run(LATENCY + 2);
+      while (answered < 6) begin
+        bit busy;
+        if (cycle == 6 + lane)
+          tag = config_meter(lane, meter, cfg);
+        busy = (cycle % 3) != 2;
+        d_valid[lane]  = busy;
+        d_meter[lane]  = meter;
+        d_length[lane] = 100;
+        d_color[lane]  = rnd(4);
+        step();
+        if (busy) begin
+          mtr_expect exp;
+          exp = last_request(lane, cfg_accepted < 0 ? "before its configuration write is accepted"
+                                   : (cfg_answered < 0 ? "while its configuration write is in flight"
+                                                       : "after its configuration write is answered"));
+          if (exp != null)
+            sent.push_back(exp);
+          if (cfg_answered >= 0)
+            answered++;
+        end
+        cycle++;
+        if (cycle > 400) begin
+          error($sformatf("lane %0d meter %0d: configuration write not answered in 400 cycles", lane, meter));
+          break;
+        end
+      end
+      run(LATENCY + 2);
+      expect_tag(tag, OKAY, "configuration write to an unconfigured meter");
+
+      first_new = sent.size();
+      foreach (sent[i])
+        if (sent[i].checked && sent[i].seen != 2'd2) begin
+          first_new = i;
+          break;
+        end
+      earlier    = 0;
+      flight     = 0;
+      flight_red = 0;
+      foreach (sent[i]) begin
+        logic [1:0] expected;
+        if (!sent[i].checked) begin
+          error($sformatf("lane %0d meter %0d: request at edge %0d has no checked result", lane, meter,
+                          sent[i].cycle));
+          continue;
+        end
+        if (sent[i].cycle < cfg_accepted) begin
+          earlier++;
+          if (sent[i].seen != 2'd2)
+            error($sformatf("lane %0d meter %0d: request at edge %0d is %s before the write was accepted at %0d",
+                            lane, meter, sent[i].cycle, mtr_color_name(sent[i].seen), cfg_accepted));
+        end else if (sent[i].cycle < cfg_answered) begin
+          flight++;
+          if (sent[i].seen == 2'd2)
+            flight_red++;
+        end else if (i < first_new) begin
+          error($sformatf("lane %0d meter %0d: request at edge %0d is red after the write's response at edge %0d",
+                          lane, meter, sent[i].cycle, cfg_answered));
+        end
+        expected = (i - first_new < 5) ? 2'd0 : 2'd1;
+        if (i >= first_new && sent[i].seen != expected)
+          error($sformatf("lane %0d meter %0d: request %0d on the new word is %s, expected %s from full buckets",
+                          lane, meter, i - first_new + 1, mtr_color_name(sent[i].seen), mtr_color_name(expected)));
+      end
+      if (earlier == 0)
+        error($sformatf("lane %0d meter %0d: no request before the configuration write was accepted", lane, meter));
+      if (model.candidates(lane, meter) != 1 || !model.is_configured(lane, meter))
+        error($sformatf("lane %0d meter %0d: the model holds %0d states after the configuration write", lane, meter,
+                        model.candidates(lane, meter)));
+      $display("lane %0d meter %0d: %0d requests before its write was accepted checked red", lane, meter, earlier);
+      $display("lane %0d meter %0d: %0d in flight (%0d red), %0d after its response on the new word", lane, meter,
+               flight, flight_red, sent.size() - earlier - flight);
+    endtask
+
     task automatic test_reset_core();
       int t_read;
       int t_upper;
@@ -1611,6 +1859,12 @@ module mtr_tb;
       power_up();
       time_pct = 100;
       setup_pools(4, 150);
+
+      // unconfigured meters after a core reset, and their configuration writes
+      red_after_reset();
+      for (int l = 0; l < LANES; l++)
+        write_to_unconfigured(l, red_meters[l][(l % 2) ? 4 + rnd(4) : rnd(4)]);
+      reconfigure_pools(150);
       lanes_on(80, 4);
       run(200);
 
@@ -1927,13 +2181,14 @@ module mtr_tb;
         end
       end
 
-      // every meter of every lane: a full-length request is red against a
-      // burst of 100 bytes, and would keep its green input if the write were lost
+      // every meter of every lane: a full-length request is yellow against a
+      // committed burst of 100 bytes and a peak burst of 32640, and would be
+      // red if the write were lost
       lanes_off();
       run(LATENCY + 2);
       for (int meter = 0; meter < 128; meter++)
         for (int l = 0; l < LANES; l++)
-          void'(config_meter(l, meter, mtr_make_config(0, 0, 0, 0, 100, 0, 100, 0, 0, 1'b0)));
+          void'(config_meter(l, meter, mtr_make_config(0, 0, 0, 0, 100, 0, 255, 7, 0, 1'b0)));
       wait_axi();
       length_mode = 2;
       for (int l = 0; l < LANES; l++) begin
@@ -1999,11 +2254,12 @@ module mtr_tb;
       run(4);
     endtask
 
-    // Meters run with 4-byte bursts before the scan session and get 4000-byte
-    // bursts after it, with no refill. A color-blind meter then turns yellow
-    // 100-byte requests green, where an unconfigured one keeps them yellow
-    // and the old bursts would make them red. Every write is followed by
-    // requests to its meter at distances one to seven.
+    // Meters run with a committed burst of 4 bytes and a peak burst of 4000
+    // before the scan session, and get 4000-byte bursts after it, with no
+    // refill. A color-blind meter then turns yellow 100-byte requests green,
+    // where an unconfigured one makes them red and the old bursts yellow.
+    // Every write is followed by requests to its meter at distances one to
+    // seven.
     task automatic test_scan_exit();
       int          meter[LANE_SLOTS];
       int          pattern[$];
@@ -2011,7 +2267,7 @@ module mtr_tb;
       logic [63:0] wide;
       power_up();
       time_pct = 100;
-      tight = mtr_make_config(0, 0, 0, 0, 4, 0, 4, 0, 0, 1'b0);
+      tight = mtr_make_config(0, 0, 0, 0, 4, 0, 250, 4, 0, 1'b0);
       wide  = mtr_make_config(0, 0, 0, 0, 250, 4, 250, 4, 0, 1'b0);
 
       // before the scan session
@@ -2145,6 +2401,59 @@ module mtr_tb;
 
   bench_env env = new();
 
+  // OUTPUTS BETWEEN RESULTS
+  // res_color must be 0 whenever res_valid is low, in every cycle once a core
+  // reset has loaded the lane outputs with scan_en low, whatever checks_on
+  // says. Each rising edge notes the slot that the outputs take, and the
+  // outputs are read at the falling edge after it.
+  bit          outputs_set  = 1'b0;   // the outputs loaded at this edge come from the design
+  bit          reset_taken  = 1'b0;   // the last edge sampled rst_n low with scan_en low
+  bit          judge        = 1'b0;
+  bit          judge_reset  = 1'b0;   // a core reset within the pipeline's length
+  longint      judge_edge   = 0;
+  int          judge_kind[LANE_SLOTS];
+  longint      zero_checked = 0;
+  longint      zero_reset   = 0;
+  longint      zero_idle    = 0;
+  longint      zero_axi     = 0;
+
+  always @(posedge clk) begin
+    outputs_set = !pin_scan_en && (outputs_set || reset_taken);
+    reset_taken = !pin_rst_n && !pin_scan_en;
+    judge       = outputs_set;
+    judge_edge  = edge_next;
+    judge_reset = rst_hist[LATENCY + 1:0] != '1;
+    for (int l = 0; l < LANES; l++)
+      judge_kind[l] = (edge_next >= LATENCY) ? slot_kind[l][(edge_next - LATENCY) % DEPTH] : SLOT_RESET;
+  end
+
+  always @(negedge clk) begin
+    if (judge) begin
+      for (int l = 0; l < LANES; l++) begin
+        logic       valid;
+        logic [1:0] color;
+        valid = res_valid[l];
+        color = res_color[2*l +: 2];
+        if ($isunknown({valid, color})) begin
+          env.error($sformatf("lane %0d: res_valid %b res_color %b after edge %0d", l, valid, color, judge_edge));
+        end else if (color == 2'd3) begin
+          env.error($sformatf("lane %0d: res_color is 3 after edge %0d", l, judge_edge));
+        end else if (!valid) begin
+          if (color != 2'd0)
+            env.error($sformatf("lane %0d: res_color is %0d with res_valid low after edge %0d, expected 0", l, color,
+                                judge_edge));
+          zero_checked++;
+          if (judge_reset)
+            zero_reset++;
+          if (judge_kind[l] == SLOT_IDLE || judge_kind[l] == SLOT_AXI)
+            zero_idle++;
+          if (judge_kind[l] == SLOT_AXI)
+            zero_axi++;
+        end
+      end
+    end
+  end
+
   // MAIN
   initial begin
     edge_next        = 0;
@@ -2159,6 +2468,9 @@ module mtr_tb;
     results_counted  = 0;
     requests_total   = 0;
     results_checked  = 0;
+    red_checked      = 0;
+    cfg_accepted     = -1;
+    cfg_answered     = -1;
     rst_hist         = '0;
     axi_hist         = '0;
     core_start       = -100;
diff --git a/tests/lane/mtr_lane_tb.sv b/tests/lane/mtr_lane_tb.sv
index f548902..8d5013f 100644
--- a/tests/lane/mtr_lane_tb.sv
+++ b/tests/lane/mtr_lane_tb.sv
@@ -62,6 +62,7 @@ module mtr_lane_tb;
   int          replies_checked = 0;
   int          configuration_writes = 0;
   int          unconfigured_requests = 0;
+  int          unconfigured_colors [0:3];   // by input color, all red
   int          coverage [1:8][0:3][0:2];   // distance, outcome ahead (3 for none), outcome
   int          wait_idle = 0;
   bit          taken_last = 1'b0;
@@ -106,7 +107,7 @@ module mtr_lane_tb;
       return;
     end
     if (!model_flag[meter]) begin
-      model_outcome = (color == 3) ? 2 : color;
+      model_outcome = 2;
       return;
     end
     gran = int'(word[51:48]);
@@ -251,6 +252,7 @@ module mtr_lane_tb;
       end
       else begin
         unconfigured_requests++;
+        unconfigured_colors[req_color]++;
       end
     end
 
@@ -523,6 +525,8 @@ module mtr_lane_tb;
     // REPORT
     $display("results checked %0d, replies checked %0d, configuration writes %0d, unconfigured requests %0d",
              results_checked, replies_checked, configuration_writes, unconfigured_requests);
+    $display("unconfigured requests by input color 0 to 3, all expected red: %0d %0d %0d %0d", unconfigured_colors[0],
+             unconfigured_colors[1], unconfigured_colors[2], unconfigured_colors[3]);
     $display("configured requests by distance to the last write of their meter (8 = eight or more)");
     $display("distance  ahead  green yellow    red");
     for (int distance = 1; distance <= 8; distance++)
@@ -542,6 +546,11 @@ module mtr_lane_tb;
         $display("ERROR coverage: no request behind outcome %0d at distance 1", ahead);
         errors++;
       end
+    for (int color = 0; color <= 3; color++)
+      if (unconfigured_colors[color] == 0) begin
+        $display("ERROR coverage: no request of input color %0d to an unconfigured meter", color);
+        errors++;
+      end
     if (errors == 0)
       $display("PASS lane seed %0d", seed);
     else
diff --git a/tests/top/mtr_top_tb.sv b/tests/top/mtr_top_tb.sv
index 50dd009..ff3c305 100644
--- a/tests/top/mtr_top_tb.sv
+++ b/tests/top/mtr_top_tb.sv
@@ -287,20 +287,36 @@ module mtr_top_tb;
   endtask
 
   // LANE TRAFFIC
-  // Requests go to meters 100 to 127, which AXI never configures, so every result is the input color.
+  // Requests go to meters 100 to 127, which the tests never configure. Meters 114 to 127 of every lane are
+  // written with a color-aware word of the largest bursts, 32 KiB tokens and no refill, so that while they are
+  // configured each result is the input color (3 becomes red). Every other result is red. A core reset clears
+  // their flags, and they are written again with the traffic stopped.
   // A request sampled at edge n gives its result after edge n + 9 unless a rising edge from n to
   // n + 8 samples rst_n low.
+  localparam int          PASS_FIRST = 114;
+  localparam logic [63:0] PASS_WORD = 64'h001F_FFFF_FF00_0000;   // g 15, bursts 255 << 15, no refill
+
   bit [NUM_LANES-1:0]     lane_busy = '0;
   bit                     traffic_on = 0;
+  bit                     passing = 0;        // meters from PASS_FIRST on are configured
   logic [NUM_LANES-1:0]   edge_valid [16];
+  logic [7*NUM_LANES-1:0] edge_meter [16];
   logic [2*NUM_LANES-1:0] edge_color [16];
   logic                   edge_reset_n [16];
+  bit                     edge_passing [16];
   int                     edge_count = 0;
+  int                     red_results = 0;
+  int                     passed_results [0:3];   // by input color
 
   always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      passing = 1'b0;
+    end
     edge_valid[edge_count % 16] = req_valid;
+    edge_meter[edge_count % 16] = req_meter;
     edge_color[edge_count % 16] = req_color;
     edge_reset_n[edge_count % 16] = rst_n;
+    edge_passing[edge_count % 16] = passing;
     edge_count++;
   end
 
@@ -316,10 +332,17 @@ module mtr_top_tb;
       for (int lane = 0; lane < NUM_LANES; lane++) begin
         logic       wanted_valid;
         logic [1:0] wanted_color;
+        logic [1:0] input_color;
         wanted_valid = kept && edge_valid[source % 16][lane];
-        wanted_color = wanted_valid ? edge_color[source % 16][2*lane +: 2] : 2'd0;
-        if (wanted_color == 2'd3) begin
+        input_color = edge_color[source % 16][2*lane +: 2];
+        wanted_color = 2'd0;
+        if (wanted_valid && edge_passing[source % 16] && edge_meter[source % 16][7*lane +: 7] >= PASS_FIRST) begin
+          wanted_color = (input_color == 2'd3) ? 2'd2 : input_color;
+          passed_results[input_color]++;
+        end
+        else if (wanted_valid) begin
           wanted_color = 2'd2;
+          red_results++;
         end
         checks++;
         if (res_valid[lane] !== wanted_valid || res_color[2*lane +: 2] !== wanted_color) begin
@@ -674,6 +697,19 @@ module mtr_top_tb;
     check_state(1, 71);
   endtask
 
+  // Writes the color-aware word to meters PASS_FIRST to 127 of every lane while no request is sampled.
+  task automatic configure_passing();
+    traffic_on = 0;
+    for (int lane = 0; lane < NUM_LANES; lane++) begin
+      for (int meter = PASS_FIRST; meter < 128; meter++) begin
+        write_expect(address_of(lane, 1, meter, 0), PASS_WORD[31:0], 4'hf, OKAY, "passing lower");
+        write_expect(address_of(lane, 1, meter, 1), PASS_WORD[63:32], 4'hf, OKAY, "passing upper");
+      end
+    end
+    passing = 1'b1;
+    traffic_on = 1;
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -703,24 +739,38 @@ module mtr_top_tb;
     axi_rst_n = 1'b1;
     traffic_on = 1;
     repeat (4) @(negedge axi_clk);
+    configure_passing();
 
     test_basic();
     test_errors();
     test_independent();
     test_core_reset(1'b1, 1'b0);
+    configure_passing();
     test_core_reset(1'b0, 1'b0);
+    configure_passing();
     test_core_reset(1'b1, 1'b1);
+    configure_passing();
     test_core_reset(1'b0, 1'b1);
+    configure_passing();
     test_access_after_core_reset();
+    configure_passing();
     for (int variant = 0; variant < 4; variant++) begin
       test_axi_reset(variant);
     end
     test_both_resets();
+    configure_passing();
     repeat (40) @(negedge clk);
     checks++;
     if (stale_replies == 0) begin
       fail("no reply of an old epoch reached the bridge");
     end
+    $display("results checked red %0d, and by input color on configured meters %0d %0d %0d %0d", red_results,
+             passed_results[0], passed_results[1], passed_results[2], passed_results[3]);
+    checks++;
+    if (red_results == 0 || passed_results[0] == 0 || passed_results[1] == 0 || passed_results[2] == 0
+        || passed_results[3] == 0) begin
+      fail("lane results lack red or an input color on configured meters");
+    end
 
     if (errors == 0) begin
       $display("%0d passed, 0 failed", checks);
