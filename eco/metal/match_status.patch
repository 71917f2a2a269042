--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -308,8 +308,7 @@
     last = max(case.setups, key=lambda lane: times[lane][-1])
     step(3, last, len(case.setups[last].words) - 1)
     step(4, DRAIN_NS)
-    count = len(result.triggers)
-    status = result.final_state | 1 << 8 | (1 << 16 if count else 0) | (count & 0xFF) << 24
+    status = registers.match_status(result.final_state, True, len(result.triggers))
     step(2, registers.MATCH_STATUS, status, 0xFF0101FF)
     step(2, registers.DESKEW_STATUS, result.overflow << 16, result.overflow_checked << 16)
     step(0)
--- a/model/pte_model/registers.py
+++ b/model/pte_model/registers.py
@@ -9,6 +9,8 @@
 TIME_LOW = 0x0050
 TIME_HIGH = 0x0054
 
+COUNT_LIMIT = 0xFF
+
 LANE_CTRL = 0x00
 LANE_STATUS = 0x01
 PATTERN_ENABLE = 0x02
@@ -50,5 +52,11 @@
     return int(run) | (start & 0xFF) << 8
 
 
+def match_status(state, running, triggers):
+    """MATCH_STATUS after a number of triggers since the last clear. The count stops at 255."""
+    count = min(triggers, COUNT_LIMIT)
+    return (state & 0xFF) | int(running) << 8 | int(triggers > 0) << 16 | count << 24
+
+
 def pattern_word(value, mask):
     return (value & 0x1FF) | (mask & 0x1FF) << 16
--- a/rtl/pte_top_regs.sv
+++ b/rtl/pte_top_regs.sv
@@ -42,7 +42,7 @@
   input  logic [127:0] table_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5054_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5054_4502;
 
   localparam logic [1:0] IDLE = 2'd0;
   localparam logic [1:0] LANE_WAIT = 2'd1;
@@ -131,12 +131,16 @@
       else begin
         overflow_sticky <= overflow_sticky | overflow_set;
       end
-      if (trigger_pulse) begin
-        triggered <= 1'b1;
-        trigger_count <= trigger_count + 8'd1;
+      // A trigger in the cycle of a clearing write is the first of the new count.
+      if (local_write && access_addr == 16'h0044 && access_wdata[16]) begin
+        triggered <= trigger_pulse;
+        trigger_count <= {7'd0, trigger_pulse};
       end
-      else if (local_write && access_addr == 16'h0044 && access_wdata[16]) begin
-        triggered <= 1'b0;
+      else if (trigger_pulse) begin
+        triggered <= 1'b1;
+        if (trigger_count != 8'hFF) begin
+          trigger_count <= trigger_count + 8'd1;
+        end
       end
       if (access_valid && !access_write && access_addr == 16'h0050) begin
         time_high_latch <= timestamp[63:32];
--- /dev/null
+++ b/tb/pte_match_status_tb.sv
@@ -0,0 +1,511 @@
+`timescale 1ns/1ps
+
+module pte_match_status_tb;
+  import pte_tb_pkg::*;
+
+  localparam real CORE_NS = 0.888;
+  localparam real HCLK_NS = 4.44;        // five core cycles, so every access meets the same phase
+  localparam real LANE_NS = 2.469;
+  localparam int COUNT_MAX = 255;
+  localparam int SATURATE_TRIGGERS = 320;
+  localparam int MIDDLE_COUNT = 200;
+  localparam int RESET_AFTER = 100;      // triggers before the core reset
+  localparam int WAIT_MAX = 255;         // longest wait of a trial, in core cycles
+  localparam int DRAIN_CYCLES = 16;
+  localparam int TOP_UP_LIMIT = 40;
+  localparam int REPORT_LIMIT = 8;
+  localparam real WATCHDOG_NS = 200000.0;
+
+  localparam logic [7:0] ROW_WAIT = 8'd1;
+  localparam logic [7:0] ROW_FIRE = 8'd2;
+  localparam logic [7:0] ROW_IDLE = 8'd3;
+  localparam logic [7:0] ROW_LOOP = 8'd4;
+
+  // CLOCKS
+  logic core_clk;
+  logic hclk;
+  logic [7:0] lane_clk = '0;
+
+  pte_tb_clock u_core_clock (.clk(core_clk));
+  pte_tb_clock u_hclk_clock (.clk(hclk));
+
+  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_clock
+    initial begin
+      #(0.3 * lane);
+      forever #(LANE_NS / 2.0) lane_clk[lane] = ~lane_clk[lane];
+    end
+  end
+
+  // RESETS
+  logic core_rst_n = 1'b0;
+  logic hresetn = 1'b0;
+  logic [7:0] lane_rst_n = '0;
+
+  // TRIGGERS SEEN AT THE PORT
+  // The register block counts trig_out itself, so each port pulse is one count.
+  longint core_count = 0;
+  int triggers = 0;
+  longint last_trigger_cycle = -1;
+  int unknown_triggers = 0;
+  logic trig_out;
+  logic [7:0] trig_state;
+  logic [63:0] trig_time;
+
+  always @(posedge core_clk) begin
+    core_count++;
+    if (trig_out === 1'b1) begin
+      triggers++;
+      last_trigger_cycle = core_count;
+    end
+    else if (trig_out !== 1'b0 && core_rst_n === 1'b1) begin
+      unknown_triggers++;
+    end
+  end
+
+  // AHB-LITE MASTER
+  logic ahb_hsel;
+  logic [15:0] ahb_haddr;
+  logic [1:0] ahb_htrans;
+  logic ahb_hwrite;
+  logic [2:0] ahb_hsize;
+  logic [31:0] ahb_hwdata;
+  logic ahb_hreadyout;
+  logic ahb_hresp;
+  logic [31:0] ahb_hrdata;
+
+  pte_tb_ahb u_ahb (
+    .hclk(hclk),
+    .hresetn(hresetn),
+    .core_count(core_count),
+    .hsel(ahb_hsel),
+    .haddr(ahb_haddr),
+    .htrans(ahb_htrans),
+    .hwrite(ahb_hwrite),
+    .hsize(ahb_hsize),
+    .hwdata(ahb_hwdata),
+    .hreadyout(ahb_hreadyout),
+    .hresp(ahb_hresp),
+    .hrdata(ahb_hrdata)
+  );
+
+  // DESIGN UNDER TEST
+  logic [26:0] scan_out;
+
+  pte_top dut (
+    .lane_clk0(lane_clk[0]),
+    .lane_clk1(lane_clk[1]),
+    .lane_clk2(lane_clk[2]),
+    .lane_clk3(lane_clk[3]),
+    .lane_clk4(lane_clk[4]),
+    .lane_clk5(lane_clk[5]),
+    .lane_clk6(lane_clk[6]),
+    .lane_clk7(lane_clk[7]),
+    .lane_rst_n0(lane_rst_n[0]),
+    .lane_rst_n1(lane_rst_n[1]),
+    .lane_rst_n2(lane_rst_n[2]),
+    .lane_rst_n3(lane_rst_n[3]),
+    .lane_rst_n4(lane_rst_n[4]),
+    .lane_rst_n5(lane_rst_n[5]),
+    .lane_rst_n6(lane_rst_n[6]),
+    .lane_rst_n7(lane_rst_n[7]),
+    .lane_word0(20'h0),
+    .lane_word1(20'h0),
+    .lane_word2(20'h0),
+    .lane_word3(20'h0),
+    .lane_word4(20'h0),
+    .lane_word5(20'h0),
+    .lane_word6(20'h0),
+    .lane_word7(20'h0),
+    .core_clk(core_clk),
+    .core_rst_n(core_rst_n),
+    .trig_out(trig_out),
+    .trig_state(trig_state),
+    .trig_time(trig_time),
+    .hclk(hclk),
+    .hresetn(hresetn),
+    .ahb_hsel(ahb_hsel),
+    .ahb_haddr(ahb_haddr),
+    .ahb_htrans(ahb_htrans),
+    .ahb_hwrite(ahb_hwrite),
+    .ahb_hsize(ahb_hsize),
+    .ahb_hwdata(ahb_hwdata),
+    .ahb_hready(ahb_hreadyout),
+    .ahb_hreadyout(ahb_hreadyout),
+    .ahb_hresp(ahb_hresp),
+    .ahb_hrdata(ahb_hrdata),
+    .scan_clk(1'b0),
+    .scan_en(1'b0),
+    .test_mode(1'b0),
+    .scan_in(27'h0),
+    .scan_out(scan_out)
+  );
+
+  // FAILURES
+  int id_errors = 0;
+  int saturation_errors = 0;
+  int clear_errors = 0;
+  int trigger_clear_errors = 0;
+  int reset_errors = 0;
+  int scenario_errors = 0;
+
+  function automatic void report(input string check, input int count, input string message);
+    if (count <= REPORT_LIMIT) $error("%s FAIL %s at %0.3f ns", check, message, $realtime);
+    else if (count == REPORT_LIMIT + 1) $display("%s: further failures are counted, not printed", check);
+  endfunction
+
+  function automatic void scenario_fail(input string message);
+    scenario_errors++;
+    report("SCENARIO", scenario_errors, message);
+  endfunction
+
+  // Compares a MATCH_STATUS value with the count and triggered bit that the rule gives.
+  function automatic bit status_fails(input logic [31:0] value, input int count, input bit triggered);
+    return value[31:24] !== 8'(count) || value[16] !== triggered || value[8] !== 1'b0;
+  endfunction
+
+  function automatic string status_text(input logic [31:0] value, input int count, input bit triggered);
+    return $sformatf("MATCH_STATUS %h, expected count %0d, triggered %0d and stopped", value, count, triggered);
+  endfunction
+
+  function automatic void expect_status(input string check, input string what, input logic [31:0] value,
+                                        input int count, input bit triggered);
+    if (!status_fails(value, count, triggered)) return;
+    case (check)
+      "SATURATION": begin
+        saturation_errors++;
+        report(check, saturation_errors, {what, ": ", status_text(value, count, triggered)});
+      end
+      "CLEAR_ALONE": begin
+        clear_errors++;
+        report(check, clear_errors, {what, ": ", status_text(value, count, triggered)});
+      end
+      "CLEAR_WITH_TRIGGER": begin
+        trigger_clear_errors++;
+        report(check, trigger_clear_errors, {what, ": ", status_text(value, count, triggered)});
+      end
+      default: begin
+        reset_errors++;
+        report(check, reset_errors, {what, ": ", status_text(value, count, triggered)});
+      end
+    endcase
+  endfunction
+
+  // REGISTER ACCESS
+  task automatic wr(input logic [15:0] address, input logic [31:0] data);
+    bit error;
+    u_ahb.write(address, data, error);
+    if (error) scenario_fail($sformatf("write %h got ERROR", address));
+  endtask
+
+  task automatic rd(input logic [15:0] address, output logic [31:0] data);
+    bit error;
+    u_ahb.read(address, data, error);
+    if (error) scenario_fail($sformatf("read %h got ERROR", address));
+  endtask
+
+  task automatic core_cycles(input int count);
+    repeat (count) @(posedge core_clk);
+  endtask
+
+  task automatic write_row(input logic [7:0] state, input logic [127:0] row);
+    for (int word = 0; word < 4; word++) wr(REG_TABLE + 16'(state) * 16'd16 + 16'(word * 4), row[word*32 +: 32]);
+  endtask
+
+  task automatic stop_matcher();
+    wr(REG_MATCH_CTRL, 32'h0);
+    core_cycles(DRAIN_CYCLES);
+  endtask
+
+  task automatic clear_status();
+    wr(REG_MATCH_STATUS, 32'h0001_0000);
+  endtask
+
+  task automatic read_status(output logic [31:0] value);
+    rd(REG_MATCH_STATUS, value);
+  endtask
+
+  // COUNTING RUNS
+  // A run from the firing row gives exactly one trigger. A run of the looping row triggers in
+  // every cycle until the bench has seen a given number, and the stop adds those on their way.
+  task automatic single_trigger(input string what);
+    int mark;
+    mark = triggers;
+    wr(REG_MATCH_CTRL, {16'h0, ROW_FIRE, 8'h01});
+    stop_matcher();
+    if (triggers != mark + 1) scenario_fail($sformatf("%s: %0d triggers from the firing row", what, triggers - mark));
+  endtask
+
+  task automatic loop_triggers(input int stop_at, output int seen);
+    int mark;
+    real start;
+    mark = triggers;
+    wr(REG_MATCH_CTRL, {16'h0, ROW_LOOP, 8'h01});
+    start = $realtime;
+    while (triggers - mark < stop_at && $realtime - start < 4.0 * CORE_NS * (stop_at + 100)) @(posedge core_clk);
+    stop_matcher();
+    seen = triggers - mark;
+    if (seen < stop_at) scenario_fail($sformatf("the looping row gave %0d triggers, %0d wanted", seen, stop_at));
+  endtask
+
+  // TRIAL
+  // The waiting row holds for a given number of cycles and then passes to the firing row, and
+  // the clearing write follows the start at once. Both clocks stay in step, so the clearing
+  // write lands in the same cycle after the start in every trial. The offset is the trigger's
+  // core cycle after the start write's address phase.
+  task automatic trial(input int wait_cycles, input string what, output logic [31:0] status, output longint offset);
+    int mark;
+    longint start;
+    write_row(ROW_WAIT, table_row(ROW_WAIT, ROW_FIRE, 16'(wait_cycles), 8'h00, EVENT_NEVER, COMBINE_ANY, 1'b0, 1'b0));
+    mark = triggers;
+    wr(REG_MATCH_CTRL, {16'h0, ROW_WAIT, 8'h01});
+    start = u_ahb.last_start_count;
+    clear_status();
+    while (triggers == mark && core_count < start + wait_cycles + 200) @(posedge core_clk);
+    stop_matcher();
+    read_status(status);
+    offset = last_trigger_cycle - start;
+    if (triggers != mark + 1) begin
+      scenario_fail($sformatf("%s: %0d triggers in a trial that waits %0d cycles", what, triggers - mark, wait_cycles));
+      offset = -1;
+    end
+  endtask
+
+  // CLEAR IN THE TRIGGER CYCLE
+  // The trigger leaves triggered at 1 only when it comes in the clearing write's cycle or
+  // later, whatever the count rule, so the shortest wait that leaves it at 1 puts the trigger
+  // in that cycle. Each trial's trigger must move by one cycle per cycle of wait.
+  int clear_wait = -1;
+  longint clear_offset = -1;
+  longint trigger_base = -1;
+
+  task automatic trial_checked(input int wait_cycles, input string what, output logic [31:0] status);
+    longint offset;
+    trial(wait_cycles, what, status, offset);
+    if (offset < 0) return;
+    if (trigger_base < 0) trigger_base = offset - wait_cycles;
+    else if (offset - wait_cycles != trigger_base)
+      scenario_fail($sformatf("%s: trigger %0d cycles after the start for a wait of %0d, %0d expected", what, offset,
+                              wait_cycles, trigger_base + wait_cycles));
+  endtask
+
+  task automatic find_clear_cycle();
+    logic [31:0] status;
+    logic [31:0] outcome [int];
+    int low;
+    int high;
+    int middle;
+
+    trial_checked(1, "shortest wait", status);
+    outcome[1] = status;
+    trial_checked(WAIT_MAX, "longest wait", status);
+    outcome[WAIT_MAX] = status;
+    if (status[16] !== 1'b1 || outcome[1][16] !== 1'b0) begin
+      scenario_fail($sformatf("no clearing cycle between waits of 1 and %0d (MATCH_STATUS %h and %h)", WAIT_MAX,
+                              outcome[1], status));
+      return;
+    end
+
+    low = 1;
+    high = WAIT_MAX;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      trial_checked(middle, $sformatf("wait %0d", middle), status);
+      outcome[middle] = status;
+      if (status[16] === 1'b1) high = middle;
+      else low = middle;
+    end
+    clear_wait = high;
+    clear_offset = trigger_base + high;
+    $display("CLEAR CYCLE: wait %0d puts the trigger in the clearing cycle, %0d cycles after the start", clear_wait,
+             clear_offset);
+
+    // A trigger before the clearing write is cleared with the count, and one after it counts 1.
+    foreach (outcome[wait_cycles]) begin
+      if (wait_cycles < clear_wait)
+        expect_status("CLEAR_ALONE", $sformatf("trigger %0d cycles before the clearing write", clear_wait - wait_cycles),
+                      outcome[wait_cycles], 0, 1'b0);
+      else if (wait_cycles > clear_wait)
+        expect_status("CLEAR_ALONE", $sformatf("trigger %0d cycles after the clearing write", wait_cycles - clear_wait),
+                      outcome[wait_cycles], 1, 1'b1);
+    end
+  endtask
+
+  // The trial one cycle earlier must find the trigger cleared, which shows that the clearing
+  // write has kept its cycle.
+  task automatic clear_with_trigger(input int count, input string what);
+    logic [31:0] status;
+    logic [31:0] prior;
+    read_status(prior);
+    $display("CLEAR WITH TRIGGER %s: MATCH_STATUS %h before the trial", what, prior);
+    trial_checked(clear_wait, what, status);
+    expect_status("CLEAR_WITH_TRIGGER", $sformatf("clear in a trigger cycle at count %0d", prior[31:24]), status, 1,
+                  1'b1);
+    trial_checked(clear_wait - 1, {what, ", one cycle earlier"}, status);
+    if (status[16] !== 1'b0) scenario_fail($sformatf("%s: the trigger one cycle earlier left triggered set", what));
+    expect_status("CLEAR_ALONE", {what, ", trigger one cycle before the clear"}, status, 0, 1'b0);
+    if (prior[31:24] !== 8'(count))
+      $display("CLEAR WITH TRIGGER %s: the count was %0d, not %0d, as an earlier check failed", what, prior[31:24],
+               count);
+  endtask
+
+  // COUNT SET-UP
+  // The looping row stops short of the count by its own stop latency and a margin, and single
+  // triggers make up the rest. Each step starts from the count read, so that a failed clear
+  // shows as that failure alone.
+  int stop_latency = 0;
+
+  task automatic build_count(input int count, input string what);
+    logic [31:0] status;
+    int seen;
+    int have;
+    bit cleared;
+    clear_status();
+    read_status(status);
+    expect_status("CLEAR_ALONE", {what, ", clear without a trigger"}, status, 0, 1'b0);
+    have = status[31:24];
+    cleared = have == 0;
+    if (count - have > stop_latency + 20) begin
+      loop_triggers(count - have - stop_latency - 10, seen);
+      read_status(status);
+      expect_status("SATURATION", $sformatf("%s, %0d triggers from %0d", what, seen, have), status,
+                    (have + seen > COUNT_MAX) ? COUNT_MAX : have + seen, 1'b1);
+      have = status[31:24];
+    end
+    if (have > count || count - have > TOP_UP_LIMIT) begin
+      if (cleared) scenario_fail($sformatf("%s: %0d before the single triggers, %0d wanted", what, have, count));
+      else $display("COUNT %s: %0d before the single triggers, %0d wanted, after a failed clear", what, have, count);
+      return;
+    end
+    for (int index = have; index < count; index++) single_trigger(what);
+    read_status(status);
+    expect_status("SATURATION", $sformatf("%s, %0d single triggers from %0d", what, count - have, have), status, count,
+                  count > 0);
+  endtask
+
+  // SET-UP
+  task automatic reset_all();
+    core_rst_n = 1'b0;
+    hresetn = 1'b0;
+    lane_rst_n = '0;
+    #(16.0 * LANE_NS + 5.0);
+    lane_rst_n = '1;
+    #(3.3);
+    hresetn = 1'b1;
+    #(1.7);
+    core_rst_n = 1'b1;
+    #(20);
+  endtask
+
+  task automatic check_id(input string what);
+    logic [31:0] value;
+    rd(REG_ID, value);
+    $display("ID %s: %h", what, value);
+    if (value !== ID_VALUE) begin
+      id_errors++;
+      report("ID", id_errors, $sformatf("%s: ID reads %h, expected %h", what, value, ID_VALUE));
+    end
+  endtask
+
+  // TEST
+  initial begin
+    int seed;
+    int seen;
+    int mark;
+    int before_reset;
+    real hclk_phase_ns;
+    logic [31:0] status;
+
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($urandom(seed));
+
+    // Both clocks start low, so hclk rises that much after a rising core_clk edge.
+    hclk_phase_ns = 0.1 * $urandom_range(1, 8);
+    $display("seed %0d, hclk %0.3f ns after a core_clk edge", seed, hclk_phase_ns);
+    u_core_clock.period_ns = CORE_NS;
+    u_hclk_clock.period_ns = HCLK_NS;
+    u_core_clock.running = 1'b1;
+    #(hclk_phase_ns);
+    u_hclk_clock.running = 1'b1;
+    reset_all();
+    check_id("after reset");
+
+    write_row(ROW_FIRE, table_row(ROW_IDLE, ROW_IDLE, 16'h0, 8'h00, EVENT_NEVER, COMBINE_ALWAYS, 1'b1, 1'b0));
+    write_row(ROW_IDLE, table_row(ROW_IDLE, ROW_IDLE, 16'h0, 8'h00, EVENT_NEVER, COMBINE_ANY, 1'b0, 1'b0));
+    write_row(ROW_LOOP, table_row(ROW_LOOP, ROW_LOOP, 16'h0, 8'h00, EVENT_NEVER, COMBINE_ALWAYS, 1'b1, 1'b0));
+
+    // clearing cycle of a write that follows the start
+    find_clear_cycle();
+    if (clear_wait < 2) begin
+      scenario_fail("the trigger can't be put in the clearing cycle");
+    end
+    else begin
+      // saturation, and a clear without a trigger from 255
+      clear_status();
+      loop_triggers(SATURATE_TRIGGERS, seen);
+      stop_latency = seen - SATURATE_TRIGGERS;
+      read_status(status);
+      $display("SATURATION: %0d triggers after a clear read MATCH_STATUS %h, %0d of them after the stop was issued", seen,
+               status, stop_latency);
+      expect_status("SATURATION", $sformatf("%0d triggers after a clear", seen), status, COUNT_MAX, 1'b1);
+      single_trigger("one more at 255");
+      read_status(status);
+      expect_status("SATURATION", "one more trigger at 255", status, COUNT_MAX, 1'b1);
+      clear_status();
+      read_status(status);
+      expect_status("CLEAR_ALONE", "clear without a trigger at 255", status, 0, 1'b0);
+
+      // clear in a trigger cycle at 0, 200 and 255
+      clear_with_trigger(0, "at 0");
+      build_count(MIDDLE_COUNT, "at 200");
+      clear_with_trigger(MIDDLE_COUNT, "at 200");
+      clear_status();
+      loop_triggers(SATURATE_TRIGGERS, seen);
+      read_status(status);
+      expect_status("SATURATION", $sformatf("%0d triggers before the clear at 255", seen), status, COUNT_MAX, 1'b1);
+      clear_with_trigger(COUNT_MAX, "at 255");
+    end
+
+    // core reset in mid-count, at its minimum length
+    clear_status();
+    mark = triggers;
+    wr(REG_MATCH_CTRL, {16'h0, ROW_LOOP, 8'h01});
+    while (triggers - mark < RESET_AFTER) @(posedge core_clk);
+    rd(REG_MATCH_STATUS, status);
+    before_reset = triggers - mark;
+    $display("RESET: MATCH_STATUS %h while running, before the core reset", status);
+    if (status[8] !== 1'b1 || status[31:24] == 8'd0 || status[31:24] == 8'(COUNT_MAX))
+      scenario_fail($sformatf("MATCH_STATUS %h before the core reset is not in mid-count", status));
+    core_rst_n = 1'b0;
+    #(16.0 * LANE_NS);
+    core_rst_n = 1'b1;
+    #(50);
+    rd(REG_MATCH_STATUS, status);
+    if (status !== 32'h0) begin
+      reset_errors++;
+      report("RESET", reset_errors, $sformatf("MATCH_STATUS %h after a core reset in mid-count", status));
+    end
+    check_id("after the core reset");
+    single_trigger("after the core reset");
+    read_status(status);
+    expect_status("SATURATION", "one trigger after the core reset", status, 1, 1'b1);
+    $display("RESET: %0d triggers before the core reset, MATCH_STATUS %h after one more", before_reset, status);
+
+    // SUMMARY
+    if (unknown_triggers != 0) scenario_fail($sformatf("trig_out unknown in %0d cycles", unknown_triggers));
+    if (u_ahb.errors != 0) scenario_fail($sformatf("%0d AHB-Lite protocol failures", u_ahb.errors));
+    $display("%0d triggers, %0d AHB transfers, %0.1f ns", triggers, u_ahb.transfers, $realtime);
+    if (id_errors + saturation_errors + clear_errors + trigger_clear_errors + reset_errors + scenario_errors == 0) begin
+      $display("MATCH STATUS TEST PASS");
+      $finish;
+    end
+    $fatal(1, "MATCH STATUS TEST FAIL: %0d ID, %0d saturation, %0d clear alone, %0d clear with trigger, %0d reset and %0d scenario failures",
+           id_errors, saturation_errors, clear_errors, trigger_clear_errors, reset_errors, scenario_errors);
+  end
+
+  // WATCHDOG
+  initial begin
+    #(WATCHDOG_NS);
+    $fatal(1, "MATCH STATUS TEST FAIL: watchdog at %0.1f ns", $realtime);
+  end
+
+endmodule
--- a/tb/pte_tb.sv
+++ b/tb/pte_tb.sv
@@ -1839,7 +1839,7 @@
     expect_rd(REG_MATCH_STATUS, 32'h0101_010C, 32'hFFFF_FFFF, "always trigger");
     if (trig_state != 8'd12) fail($sformatf("trig_state %0d after the always row", trig_state));
     wr(REG_MATCH_STATUS, 32'h0001_0000);
-    expect_rd(REG_MATCH_STATUS, 32'h0100_010C, 32'hFFFF_FFFF, "triggered cleared");
+    expect_rd(REG_MATCH_STATUS, 32'h0000_010C, 32'hFFFF_FFFF, "triggered and count cleared");
     stop_matcher();
     allowed_states[12] = 1'b0;
 
--- a/tb/pte_tb_pkg.sv
+++ b/tb/pte_tb_pkg.sv
@@ -25,7 +25,7 @@
   localparam logic [15:0] REG_TIME_LOW = 16'h0050;
   localparam logic [15:0] REG_TIME_HIGH = 16'h0054;
   localparam logic [15:0] REG_TABLE = 16'h8000;
-  localparam logic [31:0] ID_VALUE = 32'h5054_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5054_4502;
 
   localparam logic [7:0] LANE_CTRL = 8'h00;
   localparam logic [7:0] LANE_STATUS = 8'h01;
--- a/tb/pte_xcheck_tb.sv
+++ b/tb/pte_xcheck_tb.sv
@@ -188,7 +188,7 @@
   task automatic read_all;
     logic [31:0] rdata;
     read_known(16'h0000, rdata);
-    if (rdata !== 32'h5054_4501) fail($sformatf("ID reads %h", rdata));
+    if (rdata !== 32'h5054_4502) fail($sformatf("ID reads %h", rdata));
     read_known(16'h0004, rdata);
     for (int lane = 0; lane < 8; lane++) begin
       read_known(16'h1000 + 16'h0400 * lane + 16'h0004, rdata);
