--- a/tb/pte_defects_tb.sv
+++ b/tb/pte_defects_tb.sv
@@ -0,0 +1,599 @@
+`timescale 1ns/1ps
+
+module pte_defects_tb;
+  import pte_tb_pkg::*;
+
+  localparam real HCLK_NS = 4.0;
+  localparam real LANE_405_NS = 2.469;
+  localparam real LANE_324_NS = 3.086;
+  localparam real LANE_270_NS = 3.704;
+  localparam logic [31:0] DESKEW_CTRL_RESET = 32'h0001_0000;
+  localparam logic [31:0] DP_LANE_CTRL = 32'h0000_0801;
+  localparam int REPORT_LIMIT = 8;
+  localparam real WATCHDOG_NS = 400000.0;
+
+  // CLOCKS
+  real core_ns = 0.888;
+  logic core_clk;
+  logic hclk;
+  logic link_clk;
+  logic [7:0] lane_clk = '0;
+  real lane_phase_ns[8] = '{0.11, 0.23, 0.37, 0.52, 0.64, 0.18, 0.71, 0.45};
+
+  pte_tb_clock u_core_clock (.clk(core_clk));
+  pte_tb_clock u_hclk_clock (.clk(hclk));
+  pte_tb_clock u_link_clock (.clk(link_clk));
+
+  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_clock
+    always begin
+      logic level;
+      @(link_clk);
+      level = link_clk;
+      #(lane_phase_ns[lane]);
+      lane_clk[lane] = level;
+    end
+  end
+
+  // RESETS
+  logic core_rst_n = 1'b0;
+  logic hresetn = 1'b0;
+  logic [7:0] lane_rst_n = '0;
+
+  // LANE TRANSMITTERS
+  link_control_t link_control = '0;
+  lane_control_t lane_control[8] = '{default: '0};
+  logic [7:0] tx_restart = '0;
+  logic [19:0] lane_word[8];
+  logic [7:0] pattern_mark;
+  logic [15:0] pattern_id[8];
+  logic [31:0] tx_count[8];
+
+  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_tx
+    pte_tb_lane_tx u_tx (
+      .gen_clk(link_clk),
+      .lane_clk(lane_clk[lane]),
+      .link_control(link_control),
+      .lane_control(lane_control[lane]),
+      .restart(tx_restart[lane]),
+      .word(lane_word[lane]),
+      .pattern_mark(pattern_mark[lane]),
+      .pattern_id(pattern_id[lane]),
+      .count(tx_count[lane])
+    );
+  end
+
+  // AHB-LITE MASTER
+  longint core_count = 0;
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
+  logic trig_out;
+  logic [7:0] trig_state;
+  logic [63:0] trig_time;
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
+    .lane_word0(lane_word[0]),
+    .lane_word1(lane_word[1]),
+    .lane_word2(lane_word[2]),
+    .lane_word3(lane_word[3]),
+    .lane_word4(lane_word[4]),
+    .lane_word5(lane_word[5]),
+    .lane_word6(lane_word[6]),
+    .lane_word7(lane_word[7]),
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
+  // SCENARIO marks a set-up that did not come about, so that such a run is never taken for a
+  // failure of the rule under test.
+  string test_name = "";
+  int failures[string];
+  string first_failure[string];
+
+  function automatic void check_fail(input string check, input string message);
+    if (!failures.exists(check)) begin
+      failures[check] = 0;
+      first_failure[check] = message;
+    end
+    failures[check]++;
+    if (failures[check] <= REPORT_LIMIT) $error("%s FAIL %s at %0.3f ns", check, message, $realtime);
+    else if (failures[check] == REPORT_LIMIT + 1) $display("%s: further failures are counted, not printed", check);
+  endfunction
+
+  function automatic void scenario_fail(input string message);
+    check_fail("SCENARIO", message);
+  endfunction
+
+  // TRIGGER WINDOW
+  // trig_time less the bench's own cycle count is constant while trig_time keeps one rule.
+  bit window_open = 1'b0;
+  int window_cycles = 0;
+  int window_pulses = 0;
+  int window_lag[longint];
+
+  always @(posedge core_clk) begin
+    core_count++;
+    if (window_open) begin
+      window_cycles++;
+      if (trig_out === 1'b1) begin
+        longint lag;
+        window_pulses++;
+        lag = longint'(trig_time) - core_count;
+        if (window_lag.exists(lag)) window_lag[lag]++;
+        else window_lag[lag] = 1;
+      end
+      else if (trig_out !== 1'b0) begin
+        scenario_fail("trig_out unknown");
+      end
+    end
+  end
+
+  task automatic open_window();
+    @(negedge core_clk);
+    window_cycles = 0;
+    window_pulses = 0;
+    window_lag.delete();
+    window_open = 1'b1;
+  endtask
+
+  task automatic close_window();
+    @(negedge core_clk);
+    window_open = 1'b0;
+  endtask
+
+  function automatic string lag_text();
+    string text;
+    text = "";
+    foreach (window_lag[lag])
+      text = {text, (text == "") ? "" : ", ", $sformatf("%0d in %0d pulses", lag, window_lag[lag])};
+    return (text == "") ? "no pulses" : text;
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
+  task automatic write_row(input int state, input logic [127:0] row);
+    for (int word = 0; word < 4; word++) wr(REG_TABLE + 16'(state * 16 + word * 4), row[word*32 +: 32]);
+  endtask
+
+  task automatic start_matcher(input int state);
+    wr(REG_MATCH_CTRL, {16'h0, 8'(state), 8'h01});
+  endtask
+
+  task automatic stop_matcher();
+    wr(REG_MATCH_CTRL, 32'h0);
+    repeat (16) @(posedge core_clk);
+  endtask
+
+  // SET-UP
+  task automatic reset_all();
+    core_rst_n = 1'b0;
+    hresetn = 1'b0;
+    lane_rst_n = '0;
+    #(16.0 * u_link_clock.period_ns + 5.0);
+    lane_rst_n = '1;
+    #(3.3);
+    hresetn = 1'b1;
+    #(1.7);
+    core_rst_n = 1'b1;
+    #(60);
+  endtask
+
+  task automatic start_link(input real period_ns, input int marker_period, input int skew[8]);
+    link_control = '0;
+    link_control.mode = MODE_DP_DATA;
+    link_control.next_mode = MODE_DP_DATA;
+    link_control.marker_period = 16'(marker_period);
+    link_control.skp_length = 8'd2;
+    link_control.switch_at = '1;
+    link_control.pattern_from = '1;
+    link_control.pattern_to = '1;
+    for (int lane = 0; lane < 8; lane++) begin
+      lane_control[lane] = '0;
+      lane_control[lane].skew = 6'(skew[lane]);
+    end
+    u_link_clock.period_ns = period_ns;
+    u_link_clock.running = 1'b1;
+    @(posedge link_clk);
+    #0.05;
+    tx_restart = ~tx_restart;
+    @(posedge link_clk);
+  endtask
+
+  task automatic wait_aligned(input logic [7:0] lanes, input real timeout_ns, input string what,
+                              output bit aligned);
+    logic [31:0] status;
+    real start;
+    start = $realtime;
+    aligned = 1'b0;
+    forever begin
+      rd(REG_DESKEW_STATUS, status);
+      aligned = (status[15:8] & lanes) == lanes && (status[7:0] & lanes) == lanes;
+      if (aligned) return;
+      if ($realtime - start > timeout_ns) begin
+        scenario_fail($sformatf("%s: lanes %b not aligned after %0.0f ns (DESKEW_STATUS %h)", what, lanes, timeout_ns,
+                                status));
+        return;
+      end
+      #(50);
+    end
+  endtask
+
+  task automatic bring_up(input logic [7:0] lanes, input logic [23:0] groups, input string what,
+                          output bit aligned);
+    for (int lane = 0; lane < 8; lane++) if (lanes[lane]) wr(lane_address(lane, LANE_CTRL), DP_LANE_CTRL);
+    wr(REG_DESKEW_GROUP, {8'h0, groups});
+    wr(REG_DESKEW_CTRL, {8'h0, 16'd256, 8'h01});
+    wr(REG_LANE_ENABLE, {24'h0, lanes});
+    wait_aligned(lanes, 20000.0, what, aligned);
+  endtask
+
+  // AHB-LITE READ MET BY A CORE RESET
+  // hclk and core_clk share no small multiple of their periods, so the swept fall meets the
+  // core's acknowledge at every phase of both clocks.
+  localparam real SWEEP_STEP_NS = 0.25;
+
+  task automatic test_ahb_core_reset();
+    logic [15:0] address [2] = '{REG_ID, REG_DESKEW_CTRL};
+    string name [2] = '{"ID", "DESKEW_CTRL"};
+    logic [31:0] expected [2];
+    logic [31:0] value;
+    bit error;
+    real start;
+    real read_ns;
+    real minimum_ns;
+    int steps;
+    int okay;
+    int refused;
+    int wrong;
+    int skew[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+
+    start_link(LANE_405_NS, 110, skew);
+    reset_all();
+    minimum_ns = 16.0 * LANE_405_NS;
+    expected[0] = ID_VALUE;
+    expected[1] = DESKEW_CTRL_RESET;
+
+    // undisturbed reads
+    for (int index = 0; index < 2; index++) begin
+      @(posedge hclk);
+      start = $realtime;
+      u_ahb.read(address[index], value, error);
+      read_ns = u_ahb.last_done_time - start - HCLK_NS;
+      if (error || value !== expected[index])
+        scenario_fail($sformatf("%s reads %h (%s) without a reset, expected %h", name[index], value,
+                                error ? "ERROR" : "OKAY", expected[index]));
+    end
+    steps = int'((read_ns + 2.0 * HCLK_NS) / SWEEP_STEP_NS);
+    $display("AHB CORE RESET: a read takes %0.1f ns from its address phase, %0d fall points from 0 to %0.2f ns",
+             read_ns, steps, (steps - 1) * SWEEP_STEP_NS);
+
+    okay = 0;
+    refused = 0;
+    wrong = 0;
+    for (int index = 0; index < 2; index++) begin
+      for (int step = 0; step < steps; step++) begin
+        real fall_ns;
+        real asserted;
+        fall_ns = step * SWEEP_STEP_NS;
+        fork
+          u_ahb.read(address[index], value, error);
+          begin
+            @(posedge hclk);
+            @(posedge hclk);
+            #(fall_ns);
+            core_rst_n = 1'b0;
+            asserted = $realtime;
+          end
+        join
+        if (error) refused++;
+        else if (value === expected[index]) okay++;
+        else begin
+          wrong++;
+          check_fail("READ_DATA", $sformatf("%s read ended OKAY with %h, the register holds %h, core_rst_n fell %0.2f ns %s",
+                                            name[index], value, expected[index], fall_ns, "after its address phase"));
+        end
+
+        while ($realtime < asserted + minimum_ns) #(0.05);
+        core_rst_n = 1'b1;
+        #(80);
+        u_ahb.read(address[index], value, error);
+        if (error || value !== expected[index])
+          scenario_fail($sformatf("%s reads %h (%s) after the reset, expected %h", name[index], value,
+                                  error ? "ERROR" : "OKAY", expected[index]));
+      end
+    end
+    $display("AHB CORE RESET: %0d reads with a core reset: %0d ERROR, %0d OKAY with the register's value, %0d %s",
+             2 * steps, refused, okay, wrong, "OKAY with other data");
+    if (refused == 0 || okay == 0) scenario_fail("the sweep did not span the read (every read ended one way)");
+  endtask
+
+  // MARKER PAIRING AT 46 TO 48 SYMBOLS OF SKEW
+  // Markers 103 symbols apart are the closest that unambiguous pairing allows.
+  localparam int LANE_A = 1;
+  localparam int LANE_B = 6;
+  localparam int PAIR_MARKER_PERIOD = 103;
+  localparam int REALIGNS = 40;
+
+  task automatic test_marker_pairing();
+    int lag [3] = '{48, 47, 46};
+    real period [3] = '{LANE_405_NS, LANE_270_NS, LANE_324_NS};
+    logic [7:0] lanes;
+    bit aligned;
+    logic [31:0] offset_a;
+    logic [31:0] offset_b;
+    int skew[8];
+    int wrong;
+    real marker_ns;
+
+    lanes = 8'(1 << LANE_A) | 8'(1 << LANE_B);
+    for (int pass = 0; pass < 3; pass++) begin
+      for (int lane = 0; lane < 8; lane++) skew[lane] = 0;
+      skew[LANE_B] = lag[pass];
+      marker_ns = PAIR_MARKER_PERIOD * period[pass] / 2.0;
+      start_link(period[pass], PAIR_MARKER_PERIOD, skew);
+      reset_all();
+      bring_up(lanes, 24'(3 << (3 * LANE_A)) | 24'(3 << (3 * LANE_B)), "first alignment", aligned);
+      if (!aligned) continue;
+
+      wrong = 0;
+      for (int round = 0; round < REALIGNS; round++) begin
+        #($urandom_range(0, int'(2000.0 * marker_ns)) * 0.001);
+        wr(REG_DESKEW_CTRL, {8'h0, 16'd256, 8'h03});
+        #(3.0 * marker_ns);
+        wait_aligned(lanes, 2.0 * marker_ns, $sformatf("realign %0d at %0d symbols", round, lag[pass]), aligned);
+        if (!aligned) continue;
+        #(20);
+        rd(REG_DESKEW_OFFSET + 16'(4 * LANE_A), offset_a);
+        rd(REG_DESKEW_OFFSET + 16'(4 * LANE_B), offset_b);
+        if (offset_a[5:0] != 6'd0 || int'(offset_b[5:0]) < lag[pass] - 2 || int'(offset_b[5:0]) > lag[pass] + 2) begin
+          wrong++;
+          check_fail("OFFSET", $sformatf("realign %0d at %0d symbols of skew: DESKEW_OFFSET a %0d and b %0d", round,
+                                         lag[pass], offset_a[5:0], offset_b[5:0]));
+        end
+      end
+      $display("MARKER PAIRING: %0d symbols of skew at %0.0f MHz, %0d of %0d alignments wrong", lag[pass],
+               1000.0 / period[pass], wrong, REALIGNS);
+    end
+  endtask
+
+  // TIMEOUT OF 0
+  // The row returns to itself with a trigger, so trig_out is 1 in exactly those cycles in
+  // which event 27 holds on every lane of the group.
+  localparam logic [7:0] TIMEOUT_LANES = 8'hF1;
+  localparam int TIMEOUT_READS = 20;
+  localparam int TIMEOUT_CYCLES = 300;
+  localparam int TIMEOUT_ROW = 1;
+
+  task automatic test_timeout_zero();
+    int skew[8] = '{0, 0, 0, 0, 5, 11, 2, 16};
+    logic [31:0] status;
+    bit aligned;
+    int present_reads;
+
+    start_link(LANE_405_NS, 110, skew);
+    reset_all();
+    bring_up(TIMEOUT_LANES, 24'h0, "before the timeout change", aligned);
+    if (!aligned) return;
+    write_row(TIMEOUT_ROW, table_row(8'(TIMEOUT_ROW), 8'(TIMEOUT_ROW), 16'h0, TIMEOUT_LANES, EVENT_UNLOCKED,
+                                     COMBINE_EVERY, 1'b1, 1'b0));
+    wr(REG_DESKEW_CTRL, 32'h0000_0001);
+    #(50);
+    start_matcher(TIMEOUT_ROW);
+    repeat (32) @(posedge core_clk);
+
+    open_window();
+    present_reads = 0;
+    for (int index = 0; index < TIMEOUT_READS; index++) begin
+      #($urandom_range(0, 20000) * 0.001);
+      rd(REG_DESKEW_STATUS, status);
+      if ((status[7:0] & TIMEOUT_LANES) != 8'h0) begin
+        present_reads++;
+        check_fail("PRESENT", $sformatf("DESKEW_STATUS %h with timeout 0", status));
+      end
+    end
+    while (window_cycles < TIMEOUT_CYCLES) @(posedge core_clk);
+    close_window();
+    $display("TIMEOUT ZERO: present bits in %0d of %0d reads, event 27 on lanes %b in %0d of %0d cycles", present_reads,
+             TIMEOUT_READS, TIMEOUT_LANES, window_pulses, window_cycles);
+    if (window_pulses != window_cycles)
+      check_fail("EVENT_27", $sformatf("event 27 held on every lane in %0d of %0d cycles", window_pulses,
+                                       window_cycles));
+    stop_matcher();
+
+    // lanes still locked
+    for (int lane = 0; lane < 8; lane++) begin
+      if (!TIMEOUT_LANES[lane]) continue;
+      rd(lane_address(lane, LANE_STATUS), status);
+      if (status[0] !== 1'b1 || status[2] !== 1'b0)
+        scenario_fail($sformatf("LANE_STATUS[%0d] %h, lane not locked", lane, status));
+    end
+  endtask
+
+  // TRIGGER TIME WITHOUT A MASKED RECORD
+  // Lane 3 lags lane 2, so its records complete every column and never wait. At 405 MHz a
+  // lane delivers 0.72 records per core cycle, and the row on event 0 pulses only in the
+  // cycles with a column.
+  localparam logic [7:0] TIME_LANES = 8'h0C;
+  localparam int TIME_CYCLES = 600;
+  localparam int ROW_ALWAYS = 10;
+  localparam int ROW_NONE = 11;
+  localparam int ROW_RECORD = 12;
+
+  task automatic run_row(input int state, output longint lag [$], output int cycles, output int pulses,
+                         output string text);
+    start_matcher(state);
+    repeat (32) @(posedge core_clk);
+    open_window();
+    while (window_cycles < TIME_CYCLES) @(posedge core_clk);
+    close_window();
+    stop_matcher();
+    lag.delete();
+    foreach (window_lag[value]) lag.push_back(value);
+    cycles = window_cycles;
+    pulses = window_pulses;
+    text = lag_text();
+  endtask
+
+  task automatic test_no_wait_time();
+    int skew[8] = '{0, 0, 0, 24, 0, 0, 0, 0};
+    longint column_lag [$];
+    longint lag [$];
+    int cycles;
+    int pulses;
+    string text;
+    int rows [2] = '{ROW_ALWAYS, ROW_NONE};
+    string names [2] = '{"combine 3", "combine 2 on event 28"};
+    bit aligned;
+
+    start_link(LANE_405_NS, 110, skew);
+    reset_all();
+    bring_up(TIME_LANES, 24'h0, "before the rows", aligned);
+    if (!aligned) return;
+    write_row(ROW_ALWAYS, table_row(8'(ROW_ALWAYS), 8'(ROW_ALWAYS), 16'h0, TIME_LANES, EVENT_NEVER, COMBINE_ALWAYS,
+                                    1'b1, 1'b0));
+    write_row(ROW_NONE, table_row(8'(ROW_NONE), 8'(ROW_NONE), 16'h0, TIME_LANES, EVENT_NEVER, COMBINE_NONE, 1'b1,
+                                  1'b0));
+    write_row(ROW_RECORD, table_row(8'(ROW_RECORD), 8'(ROW_RECORD), 16'h0, TIME_LANES, EVENT_RECORD, COMBINE_ANY,
+                                    1'b1, 1'b0));
+
+    run_row(ROW_RECORD, column_lag, cycles, pulses, text);
+    $display("NO WAIT TIME: event 0, pulses in %0d of %0d cycles, trig_time less the cycle %s", pulses, cycles, text);
+    if (pulses == 0 || pulses == cycles)
+      scenario_fail($sformatf("columns in %0d of %0d cycles, so no cycle without a column to compare", pulses, cycles));
+    if (column_lag.size() > 1)
+      check_fail("TRIG_TIME", $sformatf("cycles with a column give more than one value (%s)", text));
+    if (column_lag.size() == 0) return;
+
+    for (int index = 0; index < 2; index++) begin
+      run_row(rows[index], lag, cycles, pulses, text);
+      $display("NO WAIT TIME: %s, pulses in %0d of %0d cycles, trig_time less the cycle %s", names[index], pulses,
+               cycles, text);
+      if (pulses != cycles)
+        scenario_fail($sformatf("%s pulsed in %0d of %0d cycles, expected every cycle", names[index], pulses, cycles));
+      if (lag.size() != 1 || lag[0] != column_lag[0])
+        check_fail("TRIG_TIME", $sformatf("%s gives %s, cycles with a column %0d", names[index], text, column_lag[0]));
+    end
+  endtask
+
+  // RUN SELECTION
+  initial begin
+    int seed;
+    string reason;
+
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($urandom(seed));
+    if ($value$plusargs("core_ns=%f", core_ns)) $display("core_clk period %0.3f ns", core_ns);
+    if (!$value$plusargs("test=%s", test_name)) test_name = "";
+
+    u_core_clock.period_ns = core_ns;
+    u_hclk_clock.period_ns = HCLK_NS;
+    u_core_clock.running = 1'b1;
+    #(0.3);
+    u_hclk_clock.running = 1'b1;
+
+    case (test_name)
+      "ahb_core_reset": test_ahb_core_reset();
+      "marker_pairing": test_marker_pairing();
+      "timeout_zero": test_timeout_zero();
+      "no_wait_time": test_no_wait_time();
+      default: scenario_fail($sformatf("unknown test '%s'", test_name));
+    endcase
+
+    // SUMMARY
+    if (u_ahb.errors != 0)
+      check_fail("AHB_PROTOCOL", $sformatf("%0d failures of the AHB-Lite master's own checks", u_ahb.errors));
+    $display("%0d AHB transfers, %0.1f ns", u_ahb.transfers, $realtime);
+    reason = "";
+    foreach (failures[check])
+      reason = {reason, (reason == "") ? "" : "; ",
+                $sformatf("%s %0d: %s", check, failures[check], first_failure[check])};
+    if (reason == "") begin
+      $display("TOP DEFECT TEST %s PASS", test_name);
+    end
+    else begin
+      $display("TOP DEFECT TEST %s FAIL %s", test_name, reason);
+      $error("top defect test %s failed", test_name);
+    end
+    $finish;
+  end
+
+  // WATCHDOG
+  initial begin
+    #(WATCHDOG_NS);
+    $display("TOP DEFECT TEST %s FAIL watchdog at %0.1f ns", test_name, $realtime);
+    $fatal(1, "top defect test %s: watchdog", test_name);
+  end
+
+endmodule
