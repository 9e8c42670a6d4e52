--- a/tb/prach_tb.sv
+++ b/tb/prach_tb.sv
@@ -14,6 +14,13 @@
   localparam int CORE_RESET_CYCLES = 16;
   localparam int CFG_RESET_CYCLES = 4;
 
+  // Each clock reaches its domain on the third edge of its source, so a power-up reset counts
+  // two more edges
+  localparam int POWER_UP_EDGES = 2;
+
+  // The rst_cfg run starts clk_cfg this late, since the documents set no start order
+  localparam real CFG_LATE_START = 190.0;
+
   // Three synchronizer flops and the register behind them. Once the pin has been sampled low on
   // this many edges, the ports of that domain must be idle.
   localparam int RESET_EFFECT_EDGES = 4;
@@ -27,19 +34,34 @@
   // A lone root: crossing, 128 reads, transform and two detector passes fit well inside this
   localparam int ROOT_LATENCY_BOUND = 1024;
 
+  // Job start to summary push at LANES = 2 (802 at LANES = 1). A window that opens this many
+  // cycles before a summary leaves the port lies after the job's start at either size.
+  localparam int JOB_TO_SUMMARY = 419;
+
   // Register map
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_SCRATCH = 12'h001;
   localparam logic [11:0] REG_STREAM_ID = 12'h100;
+  localparam logic [11:0] REG_AGE_LIMIT = 12'h110;
   localparam logic [11:0] REG_FRAMES = 12'h120;
   localparam logic [11:0] REG_NOT_ECPRI = 12'h121;
+  localparam logic [11:0] REG_UNKNOWN_STREAM = 12'h122;
+  localparam logic [11:0] REG_PRBS_WRITTEN = 12'h124;
+  localparam logic [11:0] REG_OVERFLOW = 12'h127;
+  localparam logic [11:0] REG_COMPLETE = 12'h128;
+  localparam logic [11:0] REG_AGED = 12'h129;
   localparam logic [11:0] REG_RX_COUNTER_LAST = 12'h129;
   localparam logic [11:0] REG_CORE_COUNTER_FIRST = 12'h280;
   localparam logic [11:0] REG_CONTROL = 12'h200;
   localparam logic [11:0] REG_STATUS = 12'h201;
   localparam logic [11:0] REG_STREAM_ROOTS = 12'h210;
   localparam logic [11:0] REG_STREAM_STEP = 12'h212;
+  localparam logic [11:0] REG_STREAM_LAST = 12'h22f;
   localparam logic [11:0] REG_ROOT = 12'h240;
+  localparam logic [11:0] REG_ROOT_LAST = 12'h27f;
+  localparam logic [11:0] REG_OCCASIONS_TAKEN = 12'h280;
+  localparam logic [11:0] REG_ROOTS_COMPLETED = 12'h282;
+  localparam logic [11:0] REG_ROOTS_ABORTED = 12'h283;
   localparam logic [11:0] REG_SENT = 12'h284;
   localparam logic [11:0] REG_DROPPED = 12'h285;
   localparam logic [11:0] REG_REFUSALS = 12'h286;
@@ -48,7 +70,7 @@
   localparam logic [15:0] COUNTER_LIMIT = 16'hffff;
 
   // Cases of release 1.2 come from the patched copy of the sources
-  localparam string CASE_ROOT = "build/eco/counters/tests/cases/";
+  localparam string CASE_ROOT = "build/fixes/tests/cases/";
 
   // Report kinds
   localparam logic [1:0] KIND_DETECTION = 2'b01;
@@ -141,7 +163,11 @@
   end
 
   initial begin
-    #1.7;
+    string test;
+    real start;
+    start = 1.7;
+    if ($value$plusargs("test=%s", test) && test == "rst_cfg") start += CFG_LATE_START;
+    #(start);
     forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
   end
 
@@ -173,9 +199,13 @@
   // Results
   int check_failures = 0;
   int detail_lines = 0;
+  string failed_checks = "";
 
   function automatic void check(string name, bit ok, string detail);
-    if (!ok) check_failures++;
+    if (!ok) begin
+      check_failures++;
+      failed_checks = check_failures == 1 ? name : {failed_checks, "; ", name};
+    end
     $display("CHECK %-34s %s  %s", name, ok ? "PASS" : "FAIL", detail);
   endfunction
 
@@ -244,6 +274,7 @@
   logic [63:0] rcv_data [$];
   realtime rcv_time [$];
   int rcv_summaries = 0;
+  int rcv_aborted = 0;
   int ready_mode = 0;
   int ready_left = 0;
   bit ready_level = 1'b1;
@@ -278,6 +309,7 @@
       rcv_data.push_back(rpt_data);
       rcv_time.push_back($realtime + core_tick / 2.0);
       if (rpt_data[63]) rcv_summaries++;
+      if (rpt_data[63:62] == KIND_ABORTED) rcv_aborted++;
       transfers_idle = 0;
     end
     stalled = rpt_valid && !ready;
@@ -641,6 +673,7 @@
   // Register host. A host in reset gives up its request once the regport is in reset too.
   bit cfg_busy = 1'b0;
   realtime cfg_req_time = 0;
+  realtime cfg_ack_time = 0;
   int cfg_errors = 0;
 
   task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
@@ -665,6 +698,7 @@
       @(negedge clk_cfg);
       if (cfg_ack) begin
         acked = 1'b1;
+        cfg_ack_time = $realtime;
       end else if (!rst_cfg_n && cfg_reset_edges >= RESET_EFFECT_EDGES - 1) begin
         break;
       end else if (++cycles > CFG_TIMEOUT) begin
@@ -870,26 +904,55 @@
     expect_register("STATUS after its write", REG_STATUS, 32'd0, 1'b0);
   endtask
 
+  // Every read-write register must read 0 before the host has written one
+  task automatic reset_values(input string name);
+    logic [11:0] addresses [$];
+    logic [31:0] value;
+    int errors;
+    addresses.push_back(REG_SCRATCH);
+    for (int address = REG_STREAM_ID; address <= REG_AGE_LIMIT; address++) addresses.push_back(12'(address));
+    addresses.push_back(REG_CONTROL);
+    for (int address = REG_STREAM_ROOTS; address <= REG_STREAM_LAST; address++) addresses.push_back(12'(address));
+    for (int address = REG_ROOT; address <= REG_ROOT_LAST; address++) addresses.push_back(12'(address));
+    errors = 0;
+    foreach (addresses[i]) begin
+      register_read(addresses[i], 1'b0, value);
+      if (value != 0) begin
+        errors++;
+        detail($sformatf("0x%03h reads %08h %s", addresses[i], value, name));
+      end
+    end
+    check({"registers at 0 ", name}, errors == 0, $sformatf("%0d registers read, %0d not 0", addresses.size(), errors));
+  endtask
+
   // Resets
   bit powered = 1'b0;
 
-  task automatic power_on();
+  // Twice the minimum lengths, or the documented power-up minimums, counted from each clock's
+  // first edge
+  task automatic power_on(input bit minimum = 1'b0);
+    int rx_edges;
+    int core_edges;
+    int cfg_edges;
+    rx_edges = minimum ? RX_RESET_CYCLES + POWER_UP_EDGES : 2 * RX_RESET_CYCLES;
+    core_edges = minimum ? CORE_RESET_CYCLES + POWER_UP_EDGES : 2 * CORE_RESET_CYCLES;
+    cfg_edges = minimum ? CFG_RESET_CYCLES + POWER_UP_EDGES : 2 * CFG_RESET_CYCLES;
     rst_rx_n = 1'b0;
     rst_core_n = 1'b0;
     rst_cfg_n = 1'b0;
     fork
       begin
-        repeat (2 * RX_RESET_CYCLES) @(posedge clk_rx);
+        repeat (rx_edges) @(posedge clk_rx);
         @(negedge clk_rx);
         rst_rx_n = 1'b1;
       end
       begin
-        repeat (2 * CORE_RESET_CYCLES) @(posedge clk_core);
+        repeat (core_edges) @(posedge clk_core);
         @(negedge clk_core);
         rst_core_n = 1'b1;
       end
       begin
-        repeat (2 * CFG_RESET_CYCLES) @(posedge clk_cfg);
+        repeat (cfg_edges) @(posedge clk_cfg);
         @(negedge clk_cfg);
         rst_cfg_n = 1'b1;
       end
@@ -898,6 +961,7 @@
     pass_strict = 1'b1;
     reset_checks = 1'b1;
     wait_clear_done("after power-on");
+    if (minimum) reset_values("after a minimum power-up");
     if (!powered) register_basics();
     powered = 1'b1;
   endtask
@@ -1427,7 +1491,15 @@
     highest = 0;
     for (int pass = 0; pass < 3; pass++) begin
       from = rcv_data.size();
-      traffic_pass();
+      if (pass == 1) begin
+        fork
+          traffic_pass();
+          poll_status(last_beat_time);
+        join
+        judge_status(from);
+      end else begin
+        traffic_pass();
+      end
       if (pass == 0) begin
         void'(compare_pass({"reports ", names}, from, rcv_data.size(), 1'b0));
         check_counters({"counters ", names}, 12'h000, 12'hfff, 0);
@@ -1449,6 +1521,139 @@
           $sformatf("last beat to summary %0d..%0d clk_core cycles, bound %0d", lowest, highest, ROOT_LATENCY_BOUND));
     check("summary latency constant", highest - lowest <= 2,
           $sformatf("spread %0d cycles, two allowed for the clk_rx crossing", highest - lowest));
+    roots_completed_timing(4, 8'd3);
+  endtask
+
+  // STATUS read back to back from the last beat of a lone root until after its summary
+  realtime status_request [$];
+  realtime status_acknowledge [$];
+  logic [31:0] status_value [$];
+
+  task automatic poll_status(input realtime previous_beat);
+    logic [31:0] value;
+    int base;
+    int after;
+    status_request.delete();
+    status_acknowledge.delete();
+    status_value.delete();
+    base = rcv_summaries;
+    after = 0;
+    while (last_beat_time <= previous_beat) @(negedge clk_rx);
+    while (after < 3 && status_value.size() < 200) begin
+      register_read(REG_STATUS, 1'b0, value);
+      status_request.push_back(cfg_req_time);
+      status_acknowledge.push_back(cfg_ack_time);
+      status_value.push_back(value);
+      if (rcv_summaries > base) after++;
+    end
+  endtask
+
+  // A read that lies wholly between the job's start and its summary push must show the job in
+  // flight, and one raised after the summary has left must show none
+  function automatic void judge_status(int from);
+    realtime summary;
+    realtime window_start;
+    realtime window_end;
+    int during;
+    int during_wrong;
+    int idle;
+    int idle_wrong;
+    summary = 0;
+    for (int i = rcv_data.size() - 1; i >= from; i--)
+      if (rcv_data[i][63]) summary = rcv_time[i];
+    window_start = summary - (JOB_TO_SUMMARY - 8) * core_tick;
+    window_end = summary - 2 * core_tick;
+    during = 0;
+    during_wrong = 0;
+    idle = 0;
+    idle_wrong = 0;
+    foreach (status_value[k]) begin
+      if (status_request[k] >= window_start && status_acknowledge[k] <= window_end) begin
+        during++;
+        if (status_value[k] != 32'd1) begin
+          during_wrong++;
+          detail($sformatf("STATUS %08h at %0d..%0d cycles before the summary", status_value[k],
+                           cycles_between(status_request[k], summary), cycles_between(status_acknowledge[k], summary)));
+        end
+      end else if (status_request[k] > summary) begin
+        idle++;
+        if (status_value[k] != 32'd0) idle_wrong++;
+      end
+    end
+    check("STATUS bit 0 while a root is in flight", summary > 0 && during >= 3 && during_wrong == 0,
+          $sformatf("%0d of %0d reads in the job show no job", during_wrong, during));
+    check("STATUS bit 0 after the summary", summary > 0 && idle >= 1 && idle_wrong == 0,
+          $sformatf("%0d of %0d reads after the summary show a job", idle_wrong, idle));
+  endfunction
+
+  function automatic int summaries_by(int from, realtime moment);
+    int count;
+    count = 0;
+    for (int i = from; i < rcv_data.size(); i++)
+      if (rcv_data[i][63] && rcv_time[i] <= moment) count++;
+    return count;
+  endfunction
+
+  // The occasion again with the stream's root count raised, every root on the same table entry.
+  // 0x282 is read as soon as the first summary has left the port and cleared as soon as the second
+  // has. A read may count the summaries out by its request and any that leave by its acknowledge.
+  task automatic roots_completed_timing(input int roots, input logic [7:0] seq);
+    logic [11:0] roots_address;
+    logic [31:0] first;
+    logic [31:0] last;
+    logic [63:0] want;
+    int root_start;
+    int from;
+    int base;
+    int first_low;
+    int first_high;
+    int clear_low;
+    int clear_high;
+    int errors;
+    roots_address = REG_STREAM_ROOTS + 12'(4 * expect_summary[0][61:59]);
+    root_start = config_of(roots_address) & 63;
+    for (int r = 1; r < roots; r++)
+      register_write(REG_ROOT + 12'((root_start + r) % 64), config_of(REG_ROOT + 12'(root_start)));
+    register_write(roots_address, 32'(root_start | roots << 8));
+    counter_clear(REG_ROOTS_COMPLETED, 1'b0);
+
+    from = rcv_data.size();
+    base = rcv_summaries;
+    summary_base = base;
+    rx_next = 0;
+    fork
+      send_lines(rx_lines.size());
+      begin
+        wait_summaries(base + 1);
+        register_read(REG_ROOTS_COMPLETED, 1'b0, first);
+        first_low = summaries_by(from, cfg_req_time);
+        first_high = summaries_by(from, cfg_ack_time);
+        wait_summaries(base + 2);
+        counter_clear(REG_ROOTS_COMPLETED, 1'b0);
+        clear_low = summaries_by(from, cfg_req_time);
+        clear_high = summaries_by(from, cfg_ack_time);
+        wait_summaries(base + roots);
+      end
+    join
+    repeat (SETTLE_CYCLES) @(negedge clk_core);
+    register_read(REG_ROOTS_COMPLETED, 1'b0, last);
+    check("roots completed at the first summary", first >= first_low && first <= first_high,
+          $sformatf("0x282 reads %0d after the first summary, expected %0d..%0d", first, first_low, first_high));
+    check("roots completed after a clear", last >= roots - clear_high && last <= roots - clear_low,
+          $sformatf("0x282 reads %0d with %0d summaries after its clear, expected %0d..%0d", last,
+                    roots - clear_high, roots - clear_high, roots - clear_low));
+
+    group_received(from, rcv_data.size());
+    errors = orphan_index.size() + bad_kinds + (got_summary.size() != roots);
+    foreach (got_summary[g]) begin
+      want = expect_summary[0];
+      want[58:51] = seq;
+      want[50:45] = 6'(root_start + g);
+      if (got_summary[g] != want || got_count[g] != expect_count[0]) errors++;
+    end
+    check($sformatf("reports %0d roots of one entry", roots), errors == 0,
+          $sformatf("%0d summaries, %0d errors", got_summary.size(), errors));
+    register_write(roots_address, config_of(roots_address));
   endtask
 
   // R3: slow and irregular rpt_ready
@@ -1570,6 +1775,60 @@
     end
     check("rst_core_n while a root reads", errors == 0, $sformatf("%0d resets, %0d errors", resets, errors));
     settings_in_flight();
+    core_reset_with_traffic(3);
+  endtask
+
+  // rst_core_n held while whole occasions arrive from 200 ns after its fall. The rx side must be
+  // in clear for the whole reset, so every PRB counts as overflow and no block fills or ages.
+  // After the release only the occasions sent then are reported.
+  task automatic core_reset_with_traffic(input int occasions);
+    logic [11:0] addresses [4];
+    logic [31:0] expected [4];
+    logic [31:0] value;
+    logic [31:0] taken;
+    string text;
+    int errors;
+    int from;
+    int aborted;
+    addresses = '{REG_PRBS_WRITTEN, REG_OVERFLOW, REG_COMPLETE, REG_AGED};
+    expected = '{32'd0, 32'(12 * occasions), 32'd0, 32'd0};
+    foreach (addresses[i]) counter_clear(addresses[i], 1'b0);
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    wait_until($realtime + 200.0);
+    for (int n = 1; n <= occasions; n++) send_occasion(n);
+    repeat (16) @(negedge clk_rx);
+
+    errors = 0;
+    text = "";
+    foreach (addresses[i]) begin
+      register_read(addresses[i], 1'b0, value);
+      text = {text, $sformatf(" %03h=%0d", addresses[i], value)};
+      if (value != expected[i]) errors++;
+    end
+    check("rx side in clear during rst_core_n", errors == 0,
+          $sformatf("%0d occasions:%s, expected 124=0 127=%0d 128=0 129=0", occasions, text, 12 * occasions));
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+
+    wait_clear_done("after the long rst_core_n");
+    expect_register("CONTROL after the long rst_core_n", REG_CONTROL, 32'd0, 1'b0);
+    apply_config(12'h200, 12'h3ff);
+    from = rcv_data.size();
+    for (int n = occasions + 1; n <= occasions + 2; n++) begin
+      send_occasion(n);
+      send_tail(n);
+    end
+    repeat (SETTLE_CYCLES) @(negedge clk_core);
+    register_read(REG_OCCASIONS_TAKEN, 1'b0, taken);
+    group_received(from, rcv_data.size());
+    split_groups();
+    errors = orphan_index.size() + bad_kinds + (group_start.size() != 2) + (taken != 2);
+    foreach (group_start[j])
+      if (classify_group(j, aborted) != GROUP_EXACT || got_summary[group_start[j]][58:51] != 8'(j)) errors++;
+    check("only new occasions after the long rst_core_n", errors == 0,
+          $sformatf("%0d occasions reported, %0d taken, expected 2 with sequence numbers 0 and 1",
+                    group_start.size(), taken));
   endtask
 
   // Occasion 0 waits with run at 0, so its first job starts as the CONTROL write arrives. A
@@ -1707,8 +1966,25 @@
   int sweep_outcome [int];
   int sweep_errors = 0;
   int sweep_latency = 0;
+  int aborted_reads = 0;
+  int aborted_errors = 0;
+
+  // An aborted summary comes out long after the reset that cut its root, and 0x283 may count it
+  // only once it is queued. The read may also count any that leave before it is acknowledged.
+  task automatic aborted_count(input int offset);
+    logic [31:0] value;
+    int low;
+    low = rcv_aborted;
+    register_read(REG_ROOTS_ABORTED, 1'b0, value);
+    aborted_reads++;
+    if (value < low || value > rcv_aborted) begin
+      aborted_errors++;
+      detail($sformatf("offset %0d: 0x283 reads %0d with %0d..%0d aborted summaries out", offset, value, low,
+                       rcv_aborted));
+    end
+  endtask
 
-  task automatic rx_reset_iteration(input int offset, input bit check_foreign);
+  task automatic rx_reset_iteration(input int offset, input bit check_foreign, input bit check_aborted);
     int from;
     int target;
     int aborted;
@@ -1743,6 +2019,7 @@
               sweep_errors++;
               detail($sformatf("offset %0d: STREAM_ID[0] reads %08h after rst_rx_n", offset, value));
             end
+            if (check_aborted) aborted_count(offset);
           end
         join
       end
@@ -1812,7 +2089,7 @@
     sweep_errors = 0;
     iterations = 0;
     for (int offset = 0; offset <= span; offset += step) begin
-      rx_reset_iteration(offset, iterations % 8 == 0);
+      rx_reset_iteration(offset, iterations % 8 == 0, iterations % 4 == 1);
       last_offset = offset;
       iterations++;
     end
@@ -1824,6 +2101,9 @@
     check("rst_rx_n offset sweep", sweep_errors == 0 && sweep_outcome[last_offset] == 10 * occasion_root[1],
           $sformatf("%0d offsets, %0d errors, %0d normal roots at the last", iterations, sweep_errors,
                     sweep_outcome[last_offset] / 10));
+    check("roots aborted counted when queued", aborted_errors == 0 && aborted_reads > 0 && rcv_aborted > 0,
+          $sformatf("%0d reads of 0x283, %0d ahead of the aborted summaries, %0d aborted in all", aborted_reads,
+                    aborted_errors, rcv_aborted));
 
     // Full traffic after the last reset
     from = rcv_data.size();
@@ -1993,7 +2273,7 @@
     int root_start;
     logic [11:0] entries [2];
     logic [31:0] value;
-    power_on();
+    power_on(1'b1);
     if (!load_case(names) || occasion_line.size() < 2) return;
     apply_config(12'h000, 12'hfff);
     reset_marks.delete();
@@ -2035,6 +2315,102 @@
     check("counter phase-table refusals", value == 32'(phase_refusals & 16'hffff),
           $sformatf("reads %0d, %0d refusals seen", value, phase_refusals));
     clear_every_counter("after the phase writes");
+
+    withdrawn_write(DOMAIN_CORE, REG_CONTROL, 32'd1);
+    run_after_withdrawn_write();
+    withdrawn_write(DOMAIN_RX, REG_STREAM_ID + 12'd6, 32'h0001_abcd);
+    stream_after_withdrawn_write(16'habcd);
+  endtask
+
+  // A write waits for its domain to leave reset, and rst_cfg_n withdraws it. The domain's reset
+  // ends a few of its cycles after rst_cfg_n falls, while the register port still holds the
+  // request, so the domain must not take it then.
+  task automatic withdrawn_write(input int domain, input logic [11:0] address, input logic [31:0] data);
+    bit acked;
+    bit error;
+    logic [31:0] unused;
+    logic [31:0] value;
+    acked = 1'b0;
+    error = 1'b0;
+    @(negedge clk_cfg);
+    if (domain == DOMAIN_RX) rst_rx_n = 1'b0;
+    else rst_core_n = 1'b0;
+    while (!domain_in_reset(address)) @(negedge clk_core);
+    fork
+      cfg_access(1'b1, address, data, 1'b0, acked, error, unused);
+      begin
+        repeat (4) @(negedge clk_cfg);
+        fork
+          pulse_cfg_reset();
+          if (domain == DOMAIN_RX) begin
+            repeat (2) @(posedge clk_rx);
+            @(negedge clk_rx);
+            rst_rx_n = 1'b1;
+          end else begin
+            repeat (2) @(posedge clk_core);
+            @(negedge clk_core);
+            rst_core_n = 1'b1;
+          end
+        join
+      end
+    join
+    wait_clear_done($sformatf("after the withdrawn write of 0x%03h", address));
+    register_read(address, 1'b0, value);
+    check($sformatf("write of 0x%03h withdrawn", address), !acked && value == 0,
+          $sformatf("%s, then 0x%03h reads %08h, expected no acknowledge and 0",
+                    acked ? "acknowledged" : "no acknowledge", address, value));
+  endtask
+
+  // After a withdrawn CONTROL write an occasion waits with run at 0, and is reported once
+  // software sets it
+  task automatic run_after_withdrawn_write();
+    int from;
+    int aborted;
+    bit exact;
+    logic [31:0] taken;
+    apply_config(12'h201, 12'h3ff);
+    from = rcv_data.size();
+    summary_base = rcv_summaries;
+    send_occasion(0);
+    repeat (ROOT_LATENCY_BOUND) @(negedge clk_core);
+    register_read(REG_OCCASIONS_TAKEN, 1'b0, taken);
+    check("no job after the withdrawn write", rcv_data.size() == from && taken == 0,
+          $sformatf("%0d reports, %0d occasions taken", rcv_data.size() - from, taken));
+    register_write(REG_CONTROL, 32'd1);
+    wait_summaries(summary_base + occasion_root[1] - occasion_root[0]);
+    repeat (SETTLE_CYCLES) @(negedge clk_core);
+    group_received(from, rcv_data.size());
+    split_groups();
+    exact = group_start.size() == 1 && orphan_index.size() == 0 && bad_kinds == 0;
+    if (exact) exact = classify_group(0, aborted) == GROUP_EXACT && got_summary[0][58:51] == 8'd0;
+    check("occasion reported once run is set", exact, $sformatf("%0d roots", got_summary.size()));
+  endtask
+
+  // After a withdrawn STREAM_ID write a frame with its eAxC ID finds no stream
+  task automatic stream_after_withdrawn_write(input logic [15:0] eaxc);
+    logic [31:0] unknown;
+    logic [31:0] written;
+    send_with_eaxc(0, eaxc);
+    repeat (64) @(negedge clk_rx);
+    register_read(REG_UNKNOWN_STREAM, 1'b0, unknown);
+    register_read(REG_PRBS_WRITTEN, 1'b0, written);
+    check("no stream after the withdrawn write", unknown == 1 && written == 0,
+          $sformatf("eAxC ID %04h: %0d unknown-stream frames, %0d PRBs written, expected 1 and 0", eaxc, unknown,
+                    written));
+    apply_config(12'h100, 12'h1ff);
+  endtask
+
+  // Occasion n with another eAxC ID, which sits in bytes 18 and 19 of an untagged frame
+  task automatic send_with_eaxc(input int n, input logic [15:0] eaxc);
+    int line;
+    rx_line_t original;
+    line = occasion_line[n] + 1;
+    original = rx_lines[line];
+    rx_lines[line].data[23:16] = eaxc[15:8];
+    rx_lines[line].data[31:24] = eaxc[7:0];
+    rx_next = occasion_line[n];
+    send_lines(occasion_last_beat(n) + 1);
+    rx_lines[line] = original;
   endtask
 
   // OCC capture in RTL, one domain per pattern, then functional traffic
@@ -2117,7 +2493,7 @@
     void'($value$plusargs("watchdog_us=%f", limit));
     #(limit * 1000.0);
     $display("CHECK %-34s FAIL  no end after %0.0f us", "watchdog", limit);
-    $display("BENCH FAIL");
+    $display("BENCH FAIL: watchdog%s%s", check_failures > 0 ? "; " : "", failed_checks);
     $finish;
   end
 
@@ -2156,7 +2532,7 @@
     check("pass-through", pass_errors == 0 && pass_checked > 0,
           $sformatf("%0d edges checked, %0d mismatches", pass_checked, pass_errors));
     if (check_failures == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL");
+    else $display("BENCH FAIL: %s", failed_checks);
     $finish;
   end
 
