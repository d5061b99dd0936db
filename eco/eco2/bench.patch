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
@@ -207,6 +207,12 @@
   longint      cfg_accepted;          // edge that accepted the last upper configuration half
   longint      cfg_answered;          // edge that took its OKAY response
 
+  // EXEMPT REQUESTS
+  longint      exempt_checked      = 0;   // results of input color 3, all green
+  longint      exempt_unconfigured = 0;   // of them on unconfigured meters
+  bit          slot_exempt[LANE_SLOTS][DEPTH];
+  mtr_expect   exempt_sent[LANE_SLOTS][$];
+
   // RESETS
   logic [31:0] rst_hist;              // bit i: rst_n at edge edge_next - i
   logic [7:0]  axi_hist;              // bit i: axi_rst_n at the i-th last axi edge
@@ -559,8 +565,13 @@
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
@@ -594,6 +605,7 @@
             if (s >= 0 && pipe[l][s % DEPTH] != null && pipe[l][s % DEPTH].cycle == s) begin
               model.discard(pipe[l][s % DEPTH]);
               pipe[l][s % DEPTH] = null;
+              slot_exempt[l][s % DEPTH] = 1'b0;
             end
           end
           while (lat_q[l].size() != 0 && lat_q[l][lat_q[l].size() - 1] >= k - LATENCY + 1)
@@ -619,6 +631,7 @@
     // LANE OPERATIONS in lane order
     function automatic void account_lanes();
       for (int l = 0; l < LANES; l++) begin
+        slot_exempt[l][edge_next % DEPTH] = d_rst_n && d_valid[l] && d_color[l][1:0] == 2'd3;
         if (!d_rst_n) begin
           slot_kind[l][edge_next % DEPTH] = SLOT_RESET;
           continue;
@@ -1249,9 +1262,12 @@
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
@@ -1643,6 +1659,22 @@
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
@@ -1654,14 +1686,18 @@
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
@@ -1722,6 +1758,7 @@
             if (!exp.unconfigured)
               error($sformatf("bench: lane %0d meter %0d is configured after the core reset", l, exp.meter));
             sent.push_back(exp);
+            rank.push_back(i);
             if (i == 0)
               first[l] |= 1 << c;
           end
@@ -1730,18 +1767,37 @@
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
 
@@ -1753,15 +1809,18 @@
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
@@ -1769,6 +1828,7 @@
       int          earlier;
       int          flight;
       int          flight_red;
+      int          exempt[3];
       cfg          = mtr_make_config(0, 0, 0, 0, 125, 2, 250, 4, 0, 1'b0);
       cfg_accepted = -1;
       cfg_answered = -1;
@@ -1785,7 +1845,7 @@
         d_valid[lane]  = busy;
         d_meter[lane]  = meter;
         d_length[lane] = 100;
-        d_color[lane]  = rnd(4);
+        d_color[lane]  = (cycle % 3 == 1) ? 3 : rnd(3);
         step();
         if (busy) begin
           mtr_expect exp;
@@ -1806,48 +1866,66 @@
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
@@ -2304,6 +2382,291 @@
       drain_and_finish();
     endtask
 
+    // TEST: EXEMPT
+    function automatic logic [1:0] letter_color(byte letter);
+      return (letter == "G") ? 2'd0 : ((letter == "Y") ? 2'd1 : 2'd2);
+    endfunction
+
+    // One pattern on every lane at once: E is an exempt request to the lane's
+    // meter, G and Y a 100-byte request of that input color to it, f a
+    // request to the lane's filler meter and . an idle cycle. The meter's
+    // requests go to exempt_sent in order.
+    task automatic drive_pattern(int meters[LANE_SLOTS], int fillers[LANE_SLOTS], string pattern, int exempt_max,
+                                 string note);
+      for (int l = 0; l < LANES; l++)
+        exempt_sent[l].delete();
+      for (int i = 0; i < pattern.len(); i++) begin
+        for (int l = 0; l < LANES; l++) begin
+          d_valid[l]  = pattern[i] != ".";
+          d_meter[l]  = (pattern[i] == "f") ? fillers[l] : meters[l];
+          d_length[l] = (pattern[i] == "E") ? 1 + rnd(exempt_max) : 100;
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
@@ -2412,10 +2775,12 @@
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
@@ -2423,8 +2788,11 @@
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
@@ -2449,6 +2817,8 @@
             zero_idle++;
           if (judge_kind[l] == SLOT_AXI)
             zero_axi++;
+          if (judge_exempt[l])
+            zero_exempt++;
         end
       end
     end
@@ -2547,8 +2917,10 @@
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
@@ -2574,6 +2946,7 @@
       "cfg_collide": env.test_cfg_collide();
       "scan_exit":   env.test_scan_exit();
       "random":      env.test_random();
+      "exempt":      env.test_exempt();
       default: begin
         $display("ERROR unknown test %s", test_name);
         $display("BENCH FAIL");
