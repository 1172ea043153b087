--- a/model/ccl_model.sv
+++ b/model/ccl_model.sv
@@ -564,6 +564,11 @@
       for (int s = 0; s < SLICES; s++) flags[s] = slices[s].sol_error;
       return flags;
     endfunction
+
+    // ERROR bit 3 follows OVERFLOW
+    function bit overflow_error();
+      return overflow != 0;
+    endfunction
   endclass
 
 endpackage
