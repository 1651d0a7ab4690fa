release 1.1 bench: CTRL.run set during memory BIST, test run_in_bist after the bist test
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=run_stop",
       "+test=phase",
       "+test=spi_reset",
-      "+test=bist",
+      "+test=bist +then=run_in_bist",
       "+test=table_race",
       "+test=overrun",
       "+test=reset_rst_n",
--- a/tb/pteropod_fes_tb.sv
+++ b/tb/pteropod_fes_tb.sv
@@ -8,8 +8,10 @@ module pteropod_fes_tb;
   localparam int MAX_APERTURES = 8;
   localparam int TAPS = 2;
   localparam int BIST_LIMIT_CYCLES = 25000;
+  localparam int BIST_BUSY_CYCLES = 21136;
   localparam real ADC_PERIOD = 10.0;
   localparam real SPI_HALF = 25.0;
+  localparam real SPI_LAST_EDGE = 175.0 * SPI_HALF;
 
   localparam int REG_ID = 0;
   localparam int REG_CTRL = 1;
@@ -81,6 +83,7 @@ module pteropod_fes_tb;
 
   // run state
   string test_name = "";
+  string then_name = "";
   int errors = 0;
   bit clocks_ready = 1'b0;
   bit checks_on = 1'b0;
@@ -770,6 +773,39 @@ module pteropod_fes_tb;
     check_reg(REG_BIST_RESULT, 0, "BIST_RESULT");
   endtask
 
+  // a quarter period after a clk rise, late enough for a transaction that starts now
+  function automatic real clk_aligned_edge();
+    return (real'(rise_index($realtime + SPI_LAST_EDGE + 1.0)) + 1.75) * clk_period;
+  endfunction
+
+  task automatic reg_write_at(int index, logic [63:0] value, real last_edge);
+    if (last_edge - SPI_LAST_EDGE < $realtime)
+      fail($sformatf("register %0d write due with its 88th edge at %0.3f ns, too late to send", index, last_edge));
+    else
+      #(last_edge - SPI_LAST_EDGE - $realtime);
+    reg_write(index, value);
+    if (spi_done_time > last_edge + 0.002 || spi_done_time < last_edge - 0.002)
+      fail($sformatf("register %0d write: 88th edge at %0.3f ns, due at %0.3f ns", index, spi_done_time, last_edge));
+  endtask
+
+  // A run start follows the write by at most 8 clk cycles and shows entry 0's code 16 cycles later.
+  task automatic select_after_write(logic [6:0] code, string what);
+    #(spi_done_time + 24.5 * clk_period - $realtime);
+    expect_value(what, 64'(cath_sel), 64'(code));
+  endtask
+
+  bit hold_on = 1'b0;
+
+  task automatic select_held(logic [6:0] code, string what);
+    while (hold_on) begin
+      @(negedge clk);
+      if (hold_on && cath_sel !== code) begin
+        fail($sformatf("%s: cath_sel %h, expected %h held", what, cath_sel, code));
+        break;
+      end
+    end
+  endtask
+
   function automatic bit firing_has_writes(int firing);
     for (int i = 0; i < write_total; i++)
       if (int'(spi_writes[i][95:80]) == firing)
@@ -1179,6 +1215,94 @@ module pteropod_fes_tb;
     expect_value("STATUS after the second run", value, 64'(1 << STATUS_RUNNING | 1 << STATUS_BIST_DONE));
   endtask
 
+  // CTRL.run set during BIST: refused up to the edge at which bist_busy clears, accepted one edge later
+  task automatic test_run_in_bist(bit alone);
+    logic [6:0] code;
+    logic [6:0] other_code;
+    logic [63:0] firing_count;
+    real start;
+    if (alone) begin
+      load_case("basic");
+      power_up(1'b1);
+    end
+    code = seq_table[0][30:24];
+    other_code = code ^ 7'h7F;
+    if (code == 0 || other_code == 0)
+      fail($sformatf("entry 0's select code %h cannot show a run on the zeroed tables", code));
+
+    // idle, with another code of entry 0 on cath_sel, which a run on the zeroed tables would change
+    reg_write(REG_CTRL, 0);
+    table_write(SPACE_SEQUENCE, 0, seq_table[0][63:0] ^ 64'h7F00_0000);
+    reg_write(REG_CTRL, 1);
+    select_after_write(other_code, "cath_sel after a run start before BIST");
+    reg_write(REG_CTRL, 0);
+    reg_read(REG_FIRING_COUNT, firing_count);
+
+    // bist_busy rises at the edge after the one at which the start takes effect and clears
+    // BIST_BUSY_CYCLES edges later. The start and the CTRL writes take the same path from their 88th
+    // edge, so a write whose 88th edge comes a whole number of clk periods after the start's takes
+    // effect that many edges after the start. BIST_BUSY_CYCLES + 1 periods is the edge at which
+    // bist_busy clears.
+    start = clk_aligned_edge();
+    reg_write_at(REG_COMMAND, COMMAND_BIST_START, start);
+
+    // The first write after the start has its 88th edge 4,510 ns (541.2 clk cycles) after the start's,
+    // 1.85 ns later in its cycle, so it takes effect 541 clk cycles after the start.
+    reg_write(REG_CTRL, 64'h3);
+    check_reg(REG_CTRL, 64'h2, "CTRL after run and cal_en set just after the BIST start");
+    check_reg(REG_STATUS, 64'(1 << STATUS_BIST_BUSY), "STATUS after run set just after the BIST start");
+
+    // mid-run
+    reg_write_at(REG_CTRL, 64'h3, start + 10000.0 * clk_period);
+    check_reg(REG_CTRL, 64'h2, "CTRL after run and cal_en set mid-BIST");
+    reg_write_at(REG_CTRL, 64'h1, start + 14000.0 * clk_period);
+    check_reg(REG_CTRL, 0, "CTRL after run set and cal_en cleared mid-BIST");
+
+    // last edge of the BIST
+    #(start + real'(BIST_BUSY_CYCLES - 600) * clk_period - SPI_LAST_EDGE - $realtime);
+    check_reg(REG_STATUS, 64'(1 << STATUS_BIST_BUSY), "STATUS about 1,000 clk cycles before bist_busy clears");
+    reg_write_at(REG_CTRL, 64'h1, start + real'(BIST_BUSY_CYCLES + 1) * clk_period);
+    hold_on = 1'b1;
+    fork
+      select_held(other_code, "no run after BIST with run set at its last edge");
+      begin
+        check_reg(REG_CTRL, 0, "CTRL after run set at the edge at which bist_busy clears");
+        check_reg(REG_STATUS, 64'(1 << STATUS_BIST_DONE), "STATUS after BIST with run set at its last edge");
+        check_reg(REG_BIST_RESULT, 0, "BIST_RESULT");
+
+        // a firing with the run off is ignored
+        start_traffic(0, 1, 100);
+        wait_traffic_sent();
+        check_reg(REG_FIRING_COUNT, firing_count, "FIRING_COUNT after a firing following the refused run");
+        check_reg(REG_SEQ_POINTER, 0, "SEQ_POINTER after a firing following the refused run");
+        check_reg(REG_STATUS, 64'(1 << STATUS_BIST_DONE), "STATUS after a firing following the refused run");
+        hold_on = 1'b0;
+      end
+    join
+
+    // reload and run as before; clearing run first keeps a run wrongly started at the end of BIST out of
+    // the checks below
+    reg_write(REG_CTRL, 0);
+    load_tables();
+    reg_write(REG_CTRL, 1);
+    select_after_write(code, "entry 0's select code after BIST and a reload");
+    check_reg(REG_CTRL, 1, "CTRL after run set after BIST");
+    check_reg(REG_STATUS, 64'(1 << STATUS_RUNNING | 1 << STATUS_BIST_DONE), "STATUS after run set after BIST");
+    reg_write(REG_CTRL, 0);
+
+    // one edge after bist_busy clears: accepted, and the run starts on the zeroed tables
+    start = clk_aligned_edge();
+    reg_write_at(REG_COMMAND, COMMAND_BIST_START, start);
+    check_reg(REG_STATUS, 64'(1 << STATUS_BIST_BUSY), "STATUS after the second BIST start");
+    reg_write_at(REG_CTRL, 64'h1, start + real'(BIST_BUSY_CYCLES + 2) * clk_period);
+    select_after_write(0, "entry 0's select code of the zeroed table after run set just after BIST");
+    check_reg(REG_CTRL, 1, "CTRL after run set one edge after bist_busy clears");
+    check_reg(REG_STATUS, 64'(1 << STATUS_RUNNING | 1 << STATUS_BIST_DONE),
+              "STATUS after run set one edge after bist_busy clears");
+    check_reg(REG_BIST_RESULT, 0, "BIST_RESULT of the second BIST");
+    reg_write(REG_CTRL, 0);
+  endtask
+
   task automatic test_reset_rst_n();
     int target;
     int element;
@@ -1456,6 +1580,8 @@ module pteropod_fes_tb;
       test_spi_reset();
     else if (test_name == "bist")
       test_bist();
+    else if (test_name == "run_in_bist")
+      test_run_in_bist(1'b1);
     else if (test_name == "reset_rst_n")
       test_reset_rst_n();
     else if (test_name == "reset_soft")
@@ -1466,6 +1592,12 @@ module pteropod_fes_tb;
       test_command_both();
     else
       fail($sformatf("unknown test %s", test_name));
+    if ($value$plusargs("then=%s", then_name)) begin
+      if (then_name == "run_in_bist" && test_name == "bist")
+        test_run_in_bist(1'b0);
+      else
+        fail($sformatf("no follow-on test %s after test %s", then_name, test_name));
+    end
 
     if (peak_search) begin
       if (!peak_found)
