release 1.1: CTRL.run held clear while memory BIST runs
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -237,22 +237,29 @@
       cal_gain_step <= '0;
       cal_deadzone <= '0;
       cal_target <= '0;
-    end else if (register_write) begin
-      case (command_index)
-        INDEX_CTRL: begin
-          run_request <= write_hold[0];
-          cal_enable_bit <= write_hold[1];
-        end
-        INDEX_CAL_CONFIG: begin
-          cal_shift <= write_hold[2:0];
-          cal_gain_step <= write_hold[15:8];
-          cal_deadzone <= write_hold[31:16];
-        end
-        INDEX_CAL_TARGET: begin
-          cal_target <= write_hold[31:0];
-        end
-        default: ;
-      endcase
+    end else begin
+      if (register_write) begin
+        case (command_index)
+          INDEX_CTRL: begin
+            run_request <= write_hold[0];
+            cal_enable_bit <= write_hold[1];
+          end
+          INDEX_CAL_CONFIG: begin
+            cal_shift <= write_hold[2:0];
+            cal_gain_step <= write_hold[15:8];
+            cal_deadzone <= write_hold[31:16];
+          end
+          INDEX_CAL_TARGET: begin
+            cal_target <= write_hold[31:0];
+          end
+          default: ;
+        endcase
+      end
+      // Release 1.1: run is held clear while memory BIST runs, so that a CTRL write during BIST
+      // cannot start a run on the tables that BIST leaves. BIST starts only with run clear.
+      if (bist_busy) begin
+        run_request <= 1'b0;
+      end
     end
   end
 
