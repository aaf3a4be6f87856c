# ==============================================================================
# btr_env.patch : REV name, BURSTS and MISSES summed against descriptors
# ==============================================================================
--- a/tb/btr_env.sv
+++ b/tb/btr_env.sv
@@ -490,6 +490,7 @@
       R_ID:       return "ID";
       R_CTRL:     return "CTRL";
       R_STATUS:   return "STATUS";
+      R_REV:      return "REV";
       8'h04:      return "THRESH0";
       8'h05:      return "THRESH1";
       8'h06:      return "THRESH2";
@@ -817,12 +818,39 @@
     reg_write(R_TSTAGE, rand32());
   endtask
 
+  // BURSTS and the four MISSES counts add up to the descriptors sent
+  // since the model last knew their sum. Both are read while nothing is
+  // in flight, since the two reads are apart.
+  int sum_checks;
+
+  task automatic counts_sum_check();
+    bit [31:0] bursts_read;
+    bit [31:0] misses_read;
+    longint    c0, c1;
+    longint    counted;
+    int        sent;
+    if (!model.sum_known || !model.idle(cyc) || chn_q.size() > 0 || chn_cur.valid) return;
+    sent = model.sent_since;
+    reg_read(R_BURSTS, bursts_read, c0, c1);
+    reg_read(R_MISSES, misses_read, c0, c1);
+    if (!model.sum_known || model.sent_since != sent) return;
+    counted = model.count_sum(bursts_read[15:0], misses_read) - model.sum_base;
+    if (counted != sent)
+      fail($sformatf("BURSTS %0d and MISSES %h add up to %0d more than their base %0d, but %0d descriptors were sent",
+                     bursts_read, misses_read, counted, model.sum_base, sent));
+    else
+      note($sformatf("BURSTS %0d and MISSES %h add up to the %0d descriptors sent since the base %0d",
+                     bursts_read, misses_read, sent, model.sum_base));
+    sum_checks++;
+  endtask
+
   // Counters and status once all traffic has left
   task automatic final_counters();
     reg_check(R_DROPS);
     reg_check(R_BURSTS);
     reg_check(R_MISSES);
     reg_check(R_STATUS);
+    counts_sum_check();
   endtask
 
   task automatic set_thresholds(int t, int emin);
@@ -888,6 +916,7 @@
     m_rdata       = '0;
     m_grace       = 0;
     alt_taken     = 0;
+    sum_checks    = 0;
     foreach (plan_img[i])   begin plan_img[i] = '0;   plan_dirty[i] = 1'b0; end
     foreach (uw_img[i])     begin uw_img[i] = '0;     uw_dirty[i] = 1'b0;   end
     foreach (coef_img[i])   begin coef_img[i] = '0;   coef_dirty[i] = 1'b0; end
