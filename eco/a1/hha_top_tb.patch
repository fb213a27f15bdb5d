--- a/tb/hha_top_tb.sv
+++ b/tb/hha_top_tb.sv
@@ -7,11 +7,11 @@
   localparam int BEAT_LIMIT = 1 << 18;
   localparam int RECORD_LIMIT = 4096;
   localparam int WAIT_LIMIT = 12;
-  localparam int RELOAD_WAIT_LIMIT = 14;
   localparam int ERROR_LIMIT = 20;
   localparam real PCLK_PERIOD = 10.0;
   localparam real PCLK_PHASE = 3.1415;
   localparam real RESET_LENGTH = 8 * PCLK_PERIOD;
+  localparam real B1_CORE_PERIOD = 0.8;
 
   // Register offsets
   localparam logic [11:0] CONTROL = 12'h000;
@@ -165,9 +165,12 @@
   initial begin
     clk = 1'b0;
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.833333;
-    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
-    core_low = core_period - core_high;
+
+    // The period is read again in every cycle, so that a test can change it
+    // while the core is held in reset
     forever begin
+      core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
+      core_low = core_period - core_high;
       #(core_low);
       tready_sampled = tuple_tready;
       result_valid_sampled = result_tvalid;
@@ -502,8 +505,6 @@
   real         apb_done_edge;
   real         presetn_fall = 0.0;
   real         presetn_rise = 0.0;
-  real         core_release_seen = -1.0e9;
-  bit          core_state_read = 1'b0;
 
   // One process drives every access, so that the many call sites stay small
   bit          apb_request = 1'b0;
@@ -550,7 +551,6 @@
 
       // The APB logic leaves reset a few cycles after presetn rises
       if (!presetn || started - presetn_rise < 4 * PCLK_PERIOD) limit = WAIT_LIMIT + 4;
-      else if (started - core_release_seen < 4 * PCLK_PERIOD) limit = RELOAD_WAIT_LIMIT;
       else limit = WAIT_LIMIT;
 
       @(posedge pclk);
@@ -572,12 +572,6 @@
         if (!apb_abandoned) begin
           apb_data = prdata_sampled;
           apb_error = pslverr_sampled;
-
-          // The APB side sees the core leave reset
-          if (!apb_request_write && apb_request_address == CORE_STATE && !apb_error) begin
-            if (core_state_read && !prdata_sampled[0]) core_release_seen = $realtime;
-            core_state_read = prdata_sampled[0];
-          end
           if (apb_waits > limit) fail($sformatf("APB access to %03h waited %0d cycles", apb_request_address, apb_waits));
         end
       end
@@ -832,9 +826,13 @@
   // takes the enable and the tag that the core holds. The query is left to
   // the next core reset.
   task automatic open_probe_query(input logic [30:0] tag);
-    int cycles;
     build_probe_query(tag);
     open_query(8'h07, tag, 1'b0);
+    wait_probe_closed(tag);
+  endtask
+
+  task automatic wait_probe_closed(input logic [30:0] tag);
+    int cycles;
     cycles = 0;
     while (last_seen != 8'h07 && cycles < 400) begin
       @(posedge clk);
@@ -1135,7 +1133,8 @@
     check_query_end(1'b1);
   endtask
 
-  // Core reset alone, at the minimum length in mid-traffic and longer in IDLE
+  // Core reset alone, at the minimum length in mid-traffic and longer in
+  // IDLE, then the configuration reload that follows it
   task automatic test_core_reset(input string names [$]);
     string       name;
     logic [30:0] tag;
@@ -1220,10 +1219,156 @@
     if (apb_abandoned) fail("write abandoned by a core reset");
     apb_read(QUERY_TAG);
     tag = apb_data[30:0];
-    if (tag != 31'h23 && tag != 31'h22) fail($sformatf("QUERY_TAG reads %08h", apb_data));
+    if (tag != 31'h23) fail($sformatf("QUERY_TAG reads %08h after a write that met a core reset", apb_data));
     wait_core_state(1'b0);
     wait_core_idle();
     run_probe_query(tag);
+
+    test_reload();
+  endtask
+
+  // Kinds of access that can meet the configuration reload
+  localparam int ACCESS_LOCAL = 0;
+  localparam int ACCESS_CONFIGURATION = 1;
+  localparam int ACCESS_COMMAND = 2;
+  localparam int ACCESS_CORE = 3;
+  localparam int RELOAD_IDLE_LAST = 8;
+
+  // OPEN of the small query soon after a core reset. An OPEN that starts
+  // within 200 core cycles of the release can still find the core in the
+  // CLEAR that follows its reset. It is then refused, and given again once
+  // the core is in IDLE.
+  task automatic open_after_reset(input logic [30:0] tag, input real release_time, output int waits,
+                                  output bit refused);
+    build_probe_query(tag);
+    arm_query(8'h07, tag, 1'b0);
+    apb_write(CONTROL, COMMAND_OPEN);
+    waits = apb_waits;
+    refused = 1'b0;
+    if (!apb_abandoned && apb_error && apb_setup_edge < release_time + 200.0 * core_period) begin
+      refused = 1'b1;
+      wait_core_idle();
+      write_ok(CONTROL, COMMAND_OPEN);
+    end else if (apb_abandoned || apb_error) begin
+      fail("OPEN after the core reset failed");
+    end
+    wait_probe_closed(tag);
+  endtask
+
+  // Core reset with the bus idle, then one access a given number of idle
+  // cycles after CORE_STATE first reads 0. The tag written before the reset
+  // must reach the core through the reload, unless the access writes a newer
+  // one. The OPEN after a configuration write, and the command itself, show
+  // the tag that the core holds, and their query is left for the next reset
+  // to abort.
+  task automatic run_reload_step(input int kind, input int idle, input logic [30:0] tag, output int waits,
+                                 output bit refused);
+    real release_time;
+    int  open_waits;
+    write_ok(QUERY_TAG, 32'(tag));
+    #(0.3 + 1.1 * idle);
+    pulse_core_reset(RESET_LENGTH);
+    release_time = $realtime;
+    disarm_query();
+    wait_core_state(1'b0);
+    repeat (idle) @(posedge pclk);
+
+    // The command is the OPEN below
+    case (kind)
+      ACCESS_LOCAL: begin
+        read_expect(QUERY_TAG, 32'(tag));
+      end
+      ACCESS_CONFIGURATION: begin
+        tag = tag ^ 31'h4000_0000;
+        write_ok(QUERY_TAG, 32'(tag));
+      end
+      ACCESS_CORE: begin
+        apb_read(STATUS);
+        if (apb_abandoned || apb_error) fail("STATUS read after the core reset failed");
+        else if (apb_data[2:0] != PHASE_CLEAR && apb_data[2:0] != PHASE_IDLE)
+          fail($sformatf("STATUS reads phase %0d after a core reset", apb_data[2:0]));
+      end
+      default: ;
+    endcase
+    waits = apb_waits;
+
+    refused = 1'b0;
+    if (kind == ACCESS_CONFIGURATION || kind == ACCESS_COMMAND) begin
+      open_after_reset(tag, release_time, open_waits, refused);
+      if (kind == ACCESS_COMMAND) waits = open_waits;
+    end
+  endtask
+
+  function automatic string wait_list(input int waits [RELOAD_IDLE_LAST + 1]);
+    string line;
+    line = "";
+    foreach (waits[i]) line = {line, $sformatf(" %0d", waits[i])};
+    return line;
+  endfunction
+
+  // Every kind of access in every cycle of the reload and a few cycles past it
+  task automatic sweep_reload(input logic [30:0] first_tag);
+    int          waits [4][RELOAD_IDLE_LAST + 1];
+    bit          refused [RELOAD_IDLE_LAST + 1];
+    bit          step_refused;
+    string       refusals;
+    logic [30:0] tag;
+    bit          met;
+
+    tag = first_tag;
+    configure(8'h07, 32'h0, 32'h3, tag);
+    open_probe_query(tag);
+    for (int kind = ACCESS_LOCAL; kind <= ACCESS_CORE; kind++) begin
+      for (int idle = 0; idle <= RELOAD_IDLE_LAST; idle++) begin
+        tag++;
+        run_reload_step(kind, idle, tag, waits[kind][idle], step_refused);
+        if (kind == ACCESS_COMMAND) refused[idle] = step_refused;
+        if (kind == ACCESS_CONFIGURATION) tag = tag ^ 31'h4000_0000;
+      end
+    end
+    wait_core_idle();
+    run_probe_query(tag);
+
+    $display("reload at %0.3f ns, waits after 0 to %0d idle cycles:", core_period, RELOAD_IDLE_LAST);
+    $display("  local read         %s", wait_list(waits[ACCESS_LOCAL]));
+    $display("  configuration write%s", wait_list(waits[ACCESS_CONFIGURATION]));
+    $display("  command            %s", wait_list(waits[ACCESS_COMMAND]));
+    $display("  core register read %s", wait_list(waits[ACCESS_CORE]));
+    refusals = "";
+    foreach (refused[i]) if (refused[i]) refusals = {refusals, $sformatf(" %0d", i)};
+    if (refusals != "") $display("OPEN refused in the CLEAR after reset, given again, after idle cycles%s", refusals);
+
+    // A local read waits only while the reload is under way, so the sweep
+    // must see it wait and, at its last step, no longer wait
+    met = 1'b0;
+    for (int i = 0; i <= RELOAD_IDLE_LAST; i++) if (waits[ACCESS_LOCAL][i] != 0) met = 1'b1;
+    if (!met) fail("the reload sweep never met the reload");
+    if (waits[ACCESS_LOCAL][RELOAD_IDLE_LAST] != 0)
+      fail("the reload sweep did not reach past the end of the reload");
+  endtask
+
+  // Holds the core in reset for the minimum length and changes its clock
+  // period halfway, while no core register can change
+  task automatic change_core_period(input real period);
+    rst_n = 1'b0;
+    #(RESET_LENGTH / 2.0);
+    core_period = period;
+    #(RESET_LENGTH / 2.0);
+    rst_n = 1'b1;
+    wait_core_state(1'b0);
+    wait_core_idle();
+    $display("core clock period now %0.3f ns", core_period);
+  endtask
+
+  // The reload at the core period of A1, then at that of B1
+  task automatic test_reload();
+    real first_period;
+    first_period = core_period;
+    sweep_reload(31'h500);
+    if (first_period < 0.99 * B1_CORE_PERIOD || first_period > 1.01 * B1_CORE_PERIOD) begin
+      change_core_period(B1_CORE_PERIOD);
+      sweep_reload(31'h580);
+    end
   endtask
 
   // APB reset alone in mid-query: the query goes on untouched
@@ -1322,6 +1467,143 @@
     open_query(case_enable, case_tag, 1'b1);
     wait_query_done(case_force_end);
     check_query_end(1'b1);
+
+    test_random_resets(9);
+
+    // An APB reset while the core is held in reset. The accesses just after the APB
+    // release see the core in reset: CORE_STATE reads 1 and configuration writes are
+    // stored without error, and the reload takes them to the core once it is out.
+    wait_core_state(1'b0);
+    wait_core_idle();
+    fork
+      pulse_core_reset(5.0 * RESET_LENGTH);
+      begin
+        #(RESET_LENGTH);
+        pulse_apb_reset(RESET_LENGTH);
+        apb_start_now = 1'b1;
+        read_expect(CORE_STATE, 32'h1, 32'h1);
+        write_ok(CHANNEL_ENABLE, 32'h07);
+        write_ok(OUTPUT_THRESHOLD, 32'h3);
+        write_ok(QUERY_TAG, 32'h41);
+        write_ok(IRQ_ENABLE, 32'h1);
+        read_expect(CORE_STATE, 32'h1, 32'h1);
+      end
+    join
+    wait_core_state(1'b0);
+    wait_core_idle();
+    run_probe_query(31'h41);
+  endtask
+
+  // Accesses in a loop until a reset starts
+  bit traffic_on = 1'b0;
+  bit traffic_core_reset = 1'b0;
+  bit traffic_late_write;
+
+  task automatic apb_traffic(input logic [30:0] tag);
+    int step;
+    step = 0;
+    traffic_late_write = 1'b0;
+    while (traffic_on) begin
+      case (step % 3)
+        0: begin
+          apb_read(STATUS);
+          if (!apb_abandoned && apb_error && !traffic_core_reset) fail("STATUS read failed with the core out of reset");
+        end
+        1: begin
+          apb_write(QUERY_TAG, 32'(tag));
+          if (!apb_abandoned && apb_error && !traffic_core_reset) fail("QUERY_TAG write failed");
+
+          // Started just as presetn fell, so held through the reset and not abandoned
+          if (!traffic_on && !apb_abandoned && !apb_error) traffic_late_write = 1'b1;
+        end
+        default: begin
+          apb_read(CHANNEL_ENABLE);
+          if (!apb_abandoned && (apb_error || (apb_data != 32'h07 && (traffic_on || apb_data != 32'h0))))
+            fail($sformatf("CHANNEL_ENABLE reads %08h error %b during traffic", apb_data, apb_error));
+        end
+      endcase
+      step++;
+    end
+  endtask
+
+  // Resets of the minimum length at random times while a small query runs
+  // and the bus is busy: the core reset alone, the APB reset alone and both
+  // in turn. The first access after each reset starts in the cycle after it
+  // ends, unless an access held through the reset is still under way.
+  task automatic test_random_resets(input int count);
+    string       names [3];
+    int          kind;
+    real         delay;
+    real         reset_end;
+    bit          core_hit;
+    bit          apb_hit;
+    logic [30:0] tag;
+
+    names = '{"core reset", "APB reset", "both resets"};
+    write_ok(IRQ_ENABLE, 32'h1);
+    irq_enabled = 1;
+    configure(8'h07, 32'h0, 32'h3, 31'h600);
+    for (int step = 0; step < count; step++) begin
+      tag = 31'h601 + 31'(step);
+      kind = step % 3;
+      core_hit = kind != 1;
+      apb_hit = kind != 0;
+      delay = (real'($urandom_range(90000, 0)) + 0.3) / 100.0;
+      write_ok(QUERY_TAG, 32'(tag));
+      build_probe_query(tag);
+      open_query(8'h07, tag, 1'b0);
+
+      traffic_on = 1'b1;
+      traffic_core_reset = core_hit;
+      fork
+        apb_traffic(tag);
+        begin
+          #(delay);
+          traffic_on = 1'b0;
+          case (kind)
+            0: pulse_core_reset(RESET_LENGTH);
+            1: pulse_apb_reset(RESET_LENGTH);
+            default: pulse_both_resets(RESET_LENGTH);
+          endcase
+          reset_end = $realtime;
+        end
+      join
+      $display("random reset %0d: %s %0.2f ns after OPEN", step, names[kind], delay);
+
+      apb_start_now = $realtime == reset_end;
+      if (apb_hit) begin
+        expect_configuration(8'h00, 32'h0, 32'h0, traffic_late_write ? tag : 31'h0);
+        read_expect(IRQ_ENABLE, 32'h0);
+      end else begin
+        expect_configuration(8'h07, 32'h0, 32'h3, tag);
+        read_expect(IRQ_ENABLE, 32'h1);
+      end
+
+      if (core_hit) begin
+        disarm_query();
+        wait_core_state(1'b0);
+        wait_core_idle();
+        read_expect(TUPLE_COUNT, 32'h0);
+        read_expect(RECORD_COUNT, 32'h0);
+        read_expect(ERRORS, 32'h0);
+      end else begin
+        // The query runs on untouched
+        wait_core_idle();
+        check_probe_record(tag);
+        disarm_query();
+        read_expect(TUPLE_COUNT, 32'h4);
+        read_expect(RECORD_COUNT, 32'h1);
+        write_ok(ERRORS, 32'h0000_FFFF);
+      end
+
+      if (apb_hit) begin
+        configure(8'h07, 32'h0, 32'h3, tag);
+        write_ok(IRQ_ENABLE, 32'h1);
+      end
+      write_ok(IRQ_STATUS, 32'h1);
+    end
+    write_ok(QUERY_TAG, 32'h680);
+    run_probe_query(31'h680);
   endtask
 
   // Small query, then the length of an undisturbed configuration write in pclk cycles
@@ -1382,6 +1664,71 @@
     check_probe_record(previous);
     check_query_end(1'b1);
     $display("core reset released in %0d steps, done at %0.1f us", last - first + 1, $realtime / 1000.0);
+
+    test_core_reset_in_reload();
+  endtask
+
+  // A second core reset asserted in each pclk cycle of a configuration
+  // reload, with a configuration write waiting behind the reload. The reload
+  // is sent again after the second reset, so the core must use the tag that
+  // QUERY_TAG reads, and that is the new one unless the write failed.
+  task automatic test_core_reset_in_reload();
+    real         release_time;
+    real         seen_after;
+    real         second;
+    bit          write_error_seen;
+    logic [30:0] tag;
+    logic [30:0] previous;
+
+    // Time from a core reset release to the first CORE_STATE read of 0
+    configure(8'h07, 32'h0, 32'h3, 31'h780);
+    @(posedge pclk);
+    #(3.7);
+    pulse_core_reset(RESET_LENGTH);
+    release_time = $realtime;
+    disarm_query();
+    wait_core_state(1'b0);
+    seen_after = last_pclk_edge - release_time;
+    wait_core_idle();
+
+    for (int k = -3; k <= 7; k++) begin
+      tag = 31'h781 + 31'(k + 3);
+      previous = tag ^ 31'h4000_0000;
+      write_ok(QUERY_TAG, 32'(previous));
+      @(posedge pclk);
+      #(3.7);
+      pulse_core_reset(RESET_LENGTH);
+      release_time = $realtime;
+      disarm_query();
+      second = release_time + seen_after + k * PCLK_PERIOD + 2.1;
+      fork
+        begin
+          wait_core_state(1'b0);
+          @(posedge pclk);
+          apb_write(QUERY_TAG, 32'(tag));
+          write_error_seen = apb_error;
+          if (apb_abandoned) fail("write abandoned by a core reset");
+        end
+        begin
+          if (second > $realtime) #(second - $realtime);
+          pulse_core_reset(RESET_LENGTH);
+        end
+      join
+      wait_core_state(1'b0);
+      wait_core_idle();
+      apb_read(QUERY_TAG);
+      if (!write_error_seen && apb_data[30:0] != tag)
+        fail($sformatf("core reset %0d cycles into the reload: QUERY_TAG reads %08h after a good write of %08h",
+                       k, apb_data, tag));
+      else if (apb_data[30:0] != tag && apb_data[30:0] != previous)
+        fail($sformatf("core reset %0d cycles into the reload: QUERY_TAG reads %08h", k, apb_data));
+      tag = apb_data[30:0];
+      open_probe_query(tag);
+    end
+    wait_query_done(NO_FORCE_END);
+    check_probe_record(tag);
+    check_query_end(1'b1);
+    $display("core reset in the reload in 11 steps, done at %0.1f us", $realtime / 1000.0);
   endtask
 
   // APB reset released in every pclk cycle around a configuration write
@@ -1433,6 +1780,113 @@
       run_probe_query(tag, 1'b0);
     end
     $display("APB reset released in %0d steps, done at %0.1f us", last - first + 1, $realtime / 1000.0);
+
+    test_sweep_both_resets();
+    test_apb_reset_in_reload();
+  endtask
+
+  // Both resets released in every pclk cycle around a configuration write.
+  // A write that completes is carried to the core by the reload or by its
+  // own request, so the next query must use its tag.
+  task automatic test_sweep_both_resets();
+    real         t0;
+    real         release_time;
+    int          duration;
+    int          first;
+    int          last;
+    bit          write_lost;
+    logic [30:0] tag;
+
+    // The first two steps hold the write through the end of the resets, which
+    // the APB reset sweep covers further
+    prepare_sweep(duration);
+    first = 6;
+    last = duration + 10;
+    for (int k = first; k <= last; k++) begin
+      tag = 31'h280 + 31'(k - first);
+      t0 = last_pclk_edge + PCLK_PERIOD * $ceil((RESET_LENGTH + 3.0 * PCLK_PERIOD) / PCLK_PERIOD);
+      release_time = t0 + k * PCLK_PERIOD + 0.37 * PCLK_PERIOD;
+      fork
+        begin
+          #(release_time - RESET_LENGTH - $realtime);
+          pulse_both_resets(RESET_LENGTH);
+        end
+        begin
+          #(t0 - 0.75 * PCLK_PERIOD - $realtime);
+          apb_write(QUERY_TAG, 32'(tag));
+          if (!apb_abandoned && apb_error) fail($sformatf("both resets at %0d: write failed", k));
+          write_lost = apb_abandoned || apb_done_edge < release_time - RESET_LENGTH;
+        end
+      join
+      disarm_query();
+      if (write_lost) begin
+        #(release_time - $realtime);
+        read_expect(QUERY_TAG, 32'h0);
+        write_ok(QUERY_TAG, 32'(tag));
+      end
+      read_expect(QUERY_TAG, 32'(tag));
+      read_expect(CHANNEL_ENABLE, 32'h0);
+      write_ok(CHANNEL_ENABLE, 32'h07);
+      write_ok(ADMIT_THRESHOLD, 32'h0);
+      write_ok(OUTPUT_THRESHOLD, 32'h3);
+      write_ok(IRQ_ENABLE, 32'h1);
+      wait_core_state(1'b0);
+      wait_core_idle();
+      open_probe_query(tag);
+    end
+    wait_query_done(NO_FORCE_END);
+    check_probe_record(tag);
+    check_query_end(1'b1);
+    $display("both resets released in %0d steps, done at %0.1f us", last - first + 1, $realtime / 1000.0);
+  endtask
+
+  // APB reset asserted in each pclk cycle of a configuration reload, with a
+  // local read waiting behind the reload. No reload follows the APB reset, so
+  // once the APB logic is out of reset a local read after an idle cycle
+  // completes at once.
+  task automatic test_apb_reset_in_reload();
+    real         seen;
+    logic [30:0] tag;
+    logic [31:0] expected;
+
+    for (int k = 0; k <= 6; k++) begin
+      tag = 31'h2C0 + 31'(k);
+      write_ok(QUERY_TAG, 32'(tag));
+      #(0.3 + 1.1 * k);
+      pulse_core_reset(RESET_LENGTH);
+      disarm_query();
+      wait_core_state(1'b0);
+      seen = last_pclk_edge;
+      fork
+        begin
+          @(posedge pclk);
+          apb_read(QUERY_TAG);
+        end
+        begin
+          #(seen + (k + 0.37) * PCLK_PERIOD - $realtime);
+          pulse_apb_reset(RESET_LENGTH);
+        end
+      join
+      if (!apb_abandoned) begin
+        expected = apb_done_edge < presetn_fall ? 32'(tag) : 32'h0;
+        if (apb_error || apb_data != expected)
+          fail($sformatf("APB reset %0d cycles into the reload: QUERY_TAG reads %08h error %b, expected %08h",
+                         k, apb_data, apb_error, expected));
+      end
+
+      if (presetn_rise + 4.0 * PCLK_PERIOD > $realtime) #(presetn_rise + 4.0 * PCLK_PERIOD - $realtime);
+      for (int i = 0; i < 4; i++) begin
+        @(posedge pclk);
+        read_expect(CORE_STATE, 32'h0, 32'h1);
+        expect_no_wait(CORE_STATE);
+      end
+      expect_apb_registers_clear();
+    end
+    configure(8'h07, 32'h0, 32'h3, tag);
+    write_ok(IRQ_ENABLE, 32'h1);
+    wait_core_idle();
+    run_probe_query(tag);
+    $display("APB reset in the reload in 7 steps, done at %0.1f us", $realtime / 1000.0);
   endtask
 
   // A beat offered with tlast as software ends the query stays with the scan
@@ -1711,8 +2165,10 @@
 
     // Watchdog, a few times the longest run seen on the RTL
     if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 40.0 + 30.0 * names.size();
+    if (test_name == "core_reset") watchdog_us = watchdog_us + 100.0;
+    if (test_name == "both_reset") watchdog_us = watchdog_us + 40.0;
     if (test_name == "sweep_core") watchdog_us = watchdog_us + 160.0;
-    if (test_name == "sweep_apb") watchdog_us = watchdog_us + 60.0;
+    if (test_name == "sweep_apb") watchdog_us = watchdog_us + 120.0;
     if (test_name == "control") watchdog_us = watchdog_us + 80.0;
     fork
       begin
