# ==============================================================================
# btr_env.patch : MISSES in register checks and final counters
# ==============================================================================
--- a/tb/btr_env.sv
+++ b/tb/btr_env.sv
@@ -497,6 +497,7 @@
       R_EMIN:     return "EMIN";
       R_DROPS:    return "DROPS";
       R_BURSTS:   return "BURSTS";
+      R_MISSES:   return "MISSES";
       R_TADDR:    return "TADDR";
       R_TDATA:    return "TDATA";
       R_TSTAGE:   return "TSTAGE";
@@ -517,6 +518,10 @@
           fail($sformatf("%s read %0d between cycles %0d and %0d, model %0d", reg_name(addr), got, c0, c1,
                          addr == R_DROPS ? model.drops : model.bursts));
       end
+      R_MISSES: begin
+        if (!model.misses_fit(got, c0, c1))
+          fail($sformatf("MISSES read %h between cycles %0d and %0d, model %h", got, c0, c1, model.misses));
+      end
       R_STATUS: begin
         if (model.status_known(c0, want) && got !== want)
           fail($sformatf("STATUS expected %h, seen %h", want, got));
@@ -816,6 +821,7 @@
   task automatic final_counters();
     reg_check(R_DROPS);
     reg_check(R_BURSTS);
+    reg_check(R_MISSES);
     reg_check(R_STATUS);
   endtask
 
