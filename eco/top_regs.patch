--- a/rtl/top_regs.v
+++ b/rtl/top_regs.v
@@ -318,7 +318,7 @@
     case (cap_addr)
       12'h000: read_value = ID_VALUE;
       12'h002: read_value = {30'd0, state};
-      12'h003: read_value = {16'd0, error_frame, 5'd0, error_rows, error_table, error_busy};
+      12'h003: read_value = {16'd0, error_frame, 4'd0, |overflow, error_rows, error_table, error_busy};
       12'h004: read_value = {{(32-SLICES){1'b0}}, slice_enable_reg};
       12'h005: read_value = {16'd0, rows_reg};
       12'h006: read_value = {16'd0, edge_level_reg};
