--- a/rtl/pte_top.sv
+++ b/rtl/pte_top.sv
@@ -64,6 +64,7 @@
   logic        match_gate_en;
   logic [7:0]  lane_gclk;
   logic        match_gclk;
+  logic [7:0]  read_gclk;    // deskew memory read clocks
   logic [7:0]  lane_run;
 
   // LANE PARTITION SIGNALS
@@ -921,9 +922,18 @@
       .write_mask   (rf_write_mask[n])
     );
 
+    // The read clock runs while the lane's own gate is open, which covers the sleep hold
+    // after a disable and the wake hold before the lane runs again.
+    pte_clock_gate u_read_gate (
+      .clk       (match_gclk),
+      .enable    (lane_gate_en[n]),
+      .scan_en   (scan_en),
+      .gated_clk (read_gclk[n])
+    );
+
     pte_rf64x64 u_deskew_rf (
       .write_clk  (lane_gclk[n]),
-      .read_clk   (match_gclk),
+      .read_clk   (read_gclk[n]),
       .write_en   (rf_write_en[n]),
       .write_addr (rf_write_addr[n]),
       .write_data (rf_write_data[n]),
--- /dev/null
+++ b/tb/pte_read_clock_tb.sv
@@ -0,0 +1,543 @@
+`timescale 1ns/1ps
+
+module pte_read_clock_tb;
+  import pte_tb_pkg::*;
+
+  localparam real CORE_NS = 0.888;
+  localparam real HCLK_NS = 4.0;
+  localparam real LINK_NS = 2.469;
+  localparam int CLOSE_CYCLES = 20;      // core edges from a cleared enable bit to a closed gate, one spare
+  localparam int HOLD_CYCLES = 3;        // the same after a configuration access, one spare
+  localparam int WINDOW_CYCLES = 400;
+  localparam int REJOIN_READS = 64;
+  localparam int DISABLE_TRIES = 12;
+  localparam int REPORT_LIMIT = 8;
+  localparam logic [7:0] RUNNING_LANES = 8'h4F;
+  localparam real WATCHDOG_NS = 150000.0;
+
+  // CLOCKS
+  logic core_clk;
+  logic hclk;
+  logic link_clk;
+  logic [7:0] lane_clk = '0;
+  real lane_phase_ns [8];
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
+  link_control_t link_control;
+  lane_control_t lane_control [8];
+  logic [7:0] tx_restart = '0;
+  logic [19:0] lane_word [8];
+  logic [7:0] pattern_mark;
+  logic [15:0] pattern_id [8];
+  logic [31:0] tx_count [8];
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
+  always @(posedge core_clk) core_count++;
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
+  int clock_errors = 0;
+  int data_errors = 0;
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
+  // GATE STATE SEEN FROM THE REGISTERS
+  // A lane counts as closed once its LANE_ENABLE bit has been 0 through the sleep hold and
+  // the gate's enable register, and no configuration access has held the gate open since.
+  int disabled_cycles [8];
+  int hold_low_cycles [8];
+  logic [7:0] closed;
+
+  for (genvar lane = 0; lane < 8; lane++) begin : g_closed
+    always @(posedge core_clk) begin
+      if (dut.gated_rst_n !== 1'b1) begin
+        disabled_cycles[lane] <= 0;
+        hold_low_cycles[lane] <= 0;
+      end
+      else begin
+        disabled_cycles[lane] <= (dut.lane_enable[lane] !== 1'b0) ? 0 : disabled_cycles[lane] + 1;
+        hold_low_cycles[lane] <= (dut.cfg_gate_hold[lane] !== 1'b0) ? 0 : hold_low_cycles[lane] + 1;
+      end
+    end
+
+    assign closed[lane] = disabled_cycles[lane] >= CLOSE_CYCLES && hold_low_cycles[lane] >= HOLD_CYCLES;
+  end
+
+  // READ CLOCK EDGES
+  bit window_open = 1'b0;
+  int window_edges [8];
+  int window_reads [8];
+  int window_match = 0;
+  int closed_edges [8];
+  real first_closed_edge [8];
+  int sleep_edges [8];                   // since the enable bit cleared, before the lane counts as closed
+  real last_sleep_edge [8];
+
+  always @(posedge dut.match_gclk) if (window_open) window_match++;
+
+  for (genvar lane = 0; lane < 8; lane++) begin : g_read_clock
+    initial closed_edges[lane] = 0;
+
+    always @(posedge core_clk) if (dut.lane_enable[lane] !== 1'b0) sleep_edges[lane] <= 0;
+
+    always @(posedge dut.g_band[lane].u_deskew_rf.read_clk) begin
+      if (window_open) window_edges[lane]++;
+      if (closed[lane]) begin
+        closed_edges[lane]++;
+        if (closed_edges[lane] == 1) first_closed_edge[lane] = $realtime;
+      end
+      else if (dut.lane_enable[lane] === 1'b0) begin
+        sleep_edges[lane]++;
+        last_sleep_edge[lane] = $realtime;
+      end
+    end
+  end
+
+  // READ DATA
+  // The shadow follows the write port. Each read is judged on the matcher clock, so a read
+  // whose edge the gated read clock dropped leaves the previous word at the port.
+  int reads_checked [8];
+  int rejoin_lane = -1;
+  int rejoin_reads = 0;
+  real rejoin_first_time = 0.0;
+  logic [5:0] rejoin_first_address;
+
+  for (genvar lane = 0; lane < 8; lane++) begin : g_read_data
+    logic [63:0] shadow [64];
+    logic [63:0] expected;
+    logic [5:0] address;
+    real read_time;
+    bit pending = 1'b0;
+
+    initial reads_checked[lane] = 0;
+
+    always @(posedge dut.g_band[lane].u_deskew_rf.write_clk) begin
+      if (dut.g_band[lane].u_deskew_rf.write_en === 1'b1)
+        shadow[dut.g_band[lane].u_deskew_rf.write_addr] <=
+          (shadow[dut.g_band[lane].u_deskew_rf.write_addr] & ~dut.g_band[lane].u_deskew_rf.write_mask)
+          | (dut.g_band[lane].u_deskew_rf.write_data & dut.g_band[lane].u_deskew_rf.write_mask);
+    end
+
+    always @(posedge dut.match_gclk) begin
+      if (pending) begin
+        reads_checked[lane]++;
+        if (window_open) window_reads[lane]++;
+        if (rejoin_lane == lane) begin
+          rejoin_reads++;
+          if (rejoin_reads == 1) begin
+            rejoin_first_time = read_time;
+            rejoin_first_address = address;
+          end
+        end
+        if (dut.g_band[lane].u_deskew_rf.read_data !== expected) begin
+          data_errors++;
+          report("READ_DATA", data_errors,
+                 $sformatf("lane %0d address %0d read at %0.3f ns gives %h, the writes left %h, compared", lane,
+                           address, read_time, dut.g_band[lane].u_deskew_rf.read_data, expected));
+        end
+      end
+      pending = dut.g_band[lane].u_deskew_rf.read_en === 1'b1;
+      if (pending) begin
+        address = dut.g_band[lane].u_deskew_rf.read_addr;
+        expected = shadow[address];
+        read_time = $realtime;
+        if ($isunknown(expected[51:0])) begin
+          data_errors++;
+          report("READ_DATA", data_errors, $sformatf("lane %0d address %0d read before any write", lane, address));
+        end
+      end
+    end
+  end
+
+  // DISABLE INSTANT
+  // The disable takes effect in the first cycle with lane_run low. A read enable then is a
+  // read that the memory still has to take, and read_pending one whose word is on its way.
+  bit [7:0] run_last = '0;
+  int disables_seen [8];
+  bit disable_read_en [8];
+  bit disable_pending [8];
+  logic [5:0] disable_address [8];
+  real disable_time [8];
+
+  for (genvar lane = 0; lane < 8; lane++) begin : g_disable
+    initial disables_seen[lane] = 0;
+
+    always @(posedge core_clk) begin
+      if (run_last[lane] && dut.lane_run[lane] === 1'b0) begin
+        disables_seen[lane]++;
+        disable_read_en[lane] = dut.rf_read_en[lane] === 1'b1;
+        disable_pending[lane] = dut.u_deskew_ctrl.read_pending[lane] === 1'b1;
+        disable_address[lane] = dut.rf_read_addr[lane];
+        disable_time[lane] = $realtime;
+      end
+      run_last[lane] = dut.lane_run[lane] === 1'b1;
+    end
+  end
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
+  task automatic wait_aligned(input logic [7:0] mask, input string what);
+    logic [31:0] status;
+    real start;
+    start = $realtime;
+    do begin
+      rd(REG_DESKEW_STATUS, status);
+      if ($realtime - start > 20000.0) begin
+        scenario_fail($sformatf("%s: lanes %b not aligned (DESKEW_STATUS %h)", what, mask, status));
+        return;
+      end
+      #(50);
+    end while ((status[15:8] & mask) != mask || (status[7:0] & mask) != mask);
+  endtask
+
+  task automatic core_cycles(input int count);
+    repeat (count) @(posedge core_clk);
+  endtask
+
+  // SET-UP
+  task automatic reset_all();
+    core_rst_n = 1'b0;
+    hresetn = 1'b0;
+    lane_rst_n = '0;
+    #(16.0 * LINK_NS + 5.0);
+    lane_rst_n = '1;
+    #(3.3);
+    hresetn = 1'b1;
+    #(1.7);
+    core_rst_n = 1'b1;
+    #(20);
+  endtask
+
+  task automatic restart_link(input traffic_mode_t mode);
+    link_control.mode = mode;
+    link_control.next_mode = mode;
+    @(posedge link_clk);
+    #0.05;
+    tx_restart = ~tx_restart;
+    @(posedge link_clk);
+  endtask
+
+  // WINDOW
+  // Counts every lane's read clock edges over a fixed number of core cycles. The lanes of
+  // the mask are disabled and closed, and the others carry traffic.
+  task automatic count_window(input logic [7:0] disabled, input string what);
+    int reads;
+    for (int lane = 0; lane < 8; lane++) begin
+      window_edges[lane] = 0;
+      window_reads[lane] = 0;
+      if (disabled[lane] && !closed[lane]) scenario_fail($sformatf("%s: lane %0d not closed at the window", what, lane));
+    end
+    window_match = 0;
+    @(posedge core_clk);
+    window_open <= 1'b1;
+    core_cycles(WINDOW_CYCLES);
+    window_open <= 1'b0;
+    @(posedge core_clk);
+
+    reads = 0;
+    $display("WINDOW %s: %0d core cycles, %0d matcher clock edges", what, WINDOW_CYCLES, window_match);
+    for (int lane = 0; lane < 8; lane++) begin
+      $display("WINDOW %s: lane %0d %s, %0d read clock edges, %0d reads", what, lane,
+               disabled[lane] ? "disabled" : "enabled ", window_edges[lane], window_reads[lane]);
+      if (!disabled[lane]) reads += window_reads[lane];
+      if (disabled[lane] && window_edges[lane] != 0) begin
+        clock_errors++;
+        report("READ_CLOCK", clock_errors, $sformatf("lane %0d: %0d read clock edges in %0d core cycles while disabled (%s)",
+                                                     lane, window_edges[lane], WINDOW_CYCLES, what));
+      end
+    end
+    if (window_match != WINDOW_CYCLES) scenario_fail($sformatf("%s: matcher clock ran %0d of %0d cycles", what,
+                                                               window_match, WINDOW_CYCLES));
+    if (reads < WINDOW_CYCLES / 4) scenario_fail($sformatf("%s: only %0d reads on the enabled lanes", what, reads));
+  endtask
+
+  // DISABLE WITH A READ IN FLIGHT
+  // A try whose disable meets no read enable is undone and repeated at another instant.
+  int inflight_disables = 0;
+
+  task automatic disable_in_flight(input int lane, input logic [7:0] enabled);
+    for (int attempt = 1; attempt <= DISABLE_TRIES; attempt++) begin
+      int mark;
+      real start;
+      mark = disables_seen[lane];
+      #($urandom_range(0, 4000) * 0.001);
+      wr(REG_LANE_ENABLE, {24'h0, enabled & ~(8'h1 << lane)});
+      start = $realtime;
+      while (disables_seen[lane] == mark && $realtime - start < 200.0) #(1);
+      if (disables_seen[lane] == mark) begin
+        scenario_fail($sformatf("lane %0d: lane_run did not fall after its disable", lane));
+        return;
+      end
+      $display("DISABLE lane %0d try %0d at %0.3f ns: read_en %0d, read_pending %0d, read address %0d", lane,
+               attempt, disable_time[lane], disable_read_en[lane], disable_pending[lane], disable_address[lane]);
+      if (disable_read_en[lane]) begin
+        inflight_disables++;
+        return;
+      end
+      wr(REG_LANE_ENABLE, {24'h0, enabled});
+      wait_aligned(enabled, $sformatf("lane %0d back after try %0d", lane, attempt));
+      core_cycles(50);
+    end
+    scenario_fail($sformatf("lane %0d: no disable met a read in %0d tries", lane, DISABLE_TRIES));
+  endtask
+
+  // REJOIN
+  int rejoins_checked = 0;
+
+  task automatic rejoin(input int lane, input logic [7:0] enabled);
+    real start;
+    real run_time;
+    rejoin_reads = 0;
+    rejoin_lane = lane;
+    start = $realtime;
+    wr(REG_LANE_ENABLE, {24'h0, enabled});
+    while (dut.lane_run[lane] !== 1'b1 && $realtime - start < 1000.0) #(0.1);
+    run_time = $realtime;
+    wait_aligned(enabled, $sformatf("lane %0d rejoining", lane));
+    while (rejoin_reads < REJOIN_READS && $realtime - start < 25000.0) #(10);
+    rejoin_lane = -1;
+    if (rejoin_reads == 0) begin
+      scenario_fail($sformatf("lane %0d: no read after it rejoined", lane));
+      return;
+    end
+    $display("REJOIN lane %0d: enabled at %0.3f ns, lane_run at %0.3f ns, first read at %0.3f ns (address %0d), %0d reads checked by %0.3f ns",
+             lane, start, run_time, rejoin_first_time, rejoin_first_address, rejoin_reads, $realtime);
+    if (rejoin_reads < REJOIN_READS)
+      scenario_fail($sformatf("lane %0d: %0d reads checked after it rejoined, %0d wanted", lane, rejoin_reads,
+                              REJOIN_READS));
+    else rejoins_checked++;
+  endtask
+
+  // TEST
+  initial begin
+    int seed;
+    logic [31:0] value;
+    logic [7:0] enabled;
+    int lanes_cycled [2];
+    int total_reads;
+    int total_closed;
+
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($urandom(seed));
+    u_core_clock.period_ns = CORE_NS;
+    u_core_clock.running = 1'b1;
+    u_hclk_clock.period_ns = HCLK_NS;
+    u_hclk_clock.running = 1'b1;
+    u_link_clock.period_ns = LINK_NS;
+    u_link_clock.running = 1'b1;
+
+    link_control = '0;
+    link_control.pattern_period = 16'd64;
+    link_control.marker_period = 16'd110;
+    link_control.skp_length = 8'd2;
+    link_control.switch_at = '1;
+    link_control.pattern_from = '1;
+    link_control.pattern_to = '1;
+    for (int lane = 0; lane < 8; lane++) begin
+      lane_control[lane] = '0;
+      lane_control[lane].skew = 6'($urandom_range(0, 16));
+      lane_phase_ns[lane] = 0.05 + 0.9 * $urandom_range(0, 1000) / 1000.0;
+    end
+    $display("seed %0d, skews %0d %0d %0d %0d %0d %0d %0d %0d", seed, lane_control[0].skew, lane_control[1].skew,
+             lane_control[2].skew, lane_control[3].skew, lane_control[4].skew, lane_control[5].skew,
+             lane_control[6].skew, lane_control[7].skew);
+    reset_all();
+
+    // every lane in DisplayPort mode, one group aligned on markers
+    for (int lane = 0; lane < 8; lane++) wr(lane_address(lane, LANE_CTRL), 32'h0000_0801);
+    wr(REG_DESKEW_GROUP, 32'h0);
+    wr(REG_DESKEW_CTRL, {8'h0, 16'd256, 8'h01});
+    restart_link(MODE_DP_DATA);
+    enabled = RUNNING_LANES;
+    wr(REG_LANE_ENABLE, {24'h0, enabled});
+    wait_aligned(enabled, "first alignment");
+    core_cycles(CLOSE_CYCLES + 10);
+
+    // lanes never enabled
+    count_window(~enabled, "lanes never enabled");
+
+    // each lane leaves with a read in flight, stays closed, takes an access, and rejoins
+    lanes_cycled = '{2, 6};
+    foreach (lanes_cycled[index]) begin
+      int lane;
+      lane = lanes_cycled[index];
+      disable_in_flight(lane, enabled);
+      core_cycles(CLOSE_CYCLES + 10);
+      $display("SLEEP lane %0d: %0d read clock edges from the disable to the closed gate, the last at %0.3f ns", lane,
+               sleep_edges[lane], last_sleep_edge[lane]);
+      count_window(~(enabled & ~(8'h1 << lane)), $sformatf("lane %0d disabled", lane));
+      rd(lane_address(lane, LANE_STATUS), value);
+      core_cycles(CLOSE_CYCLES);
+      rejoin(lane, enabled);
+    end
+    core_cycles(200);
+
+    // SUMMARY
+    total_reads = 0;
+    total_closed = 0;
+    for (int lane = 0; lane < 8; lane++) begin
+      $display("LANE %0d: %0d reads checked, %0d read clock edges while disabled and closed", lane,
+               reads_checked[lane], closed_edges[lane]);
+      total_reads += reads_checked[lane];
+      total_closed += closed_edges[lane];
+      if (closed_edges[lane] != 0) begin
+        clock_errors++;
+        report("READ_CLOCK", clock_errors, $sformatf("lane %0d: %0d read clock edges while disabled and closed, the first at %0.3f ns",
+                                                     lane, closed_edges[lane], first_closed_edge[lane]));
+      end
+    end
+    if (inflight_disables != $size(lanes_cycled))
+      scenario_fail($sformatf("%0d of %0d disables met a read in flight", inflight_disables, $size(lanes_cycled)));
+    if (rejoins_checked != $size(lanes_cycled))
+      scenario_fail($sformatf("%0d of %0d rejoins had %0d reads checked", rejoins_checked, $size(lanes_cycled),
+                              REJOIN_READS));
+    $display("%0d reads checked, %0d read data mismatches, %0d read clock edges while closed, %0d disables with a read in flight, %0d rejoins checked, %0.1f ns",
+             total_reads, data_errors, total_closed, inflight_disables, rejoins_checked, $realtime);
+    if (clock_errors + data_errors + scenario_errors == 0) begin
+      $display("READ CLOCK TEST PASS");
+      $finish;
+    end
+    $fatal(1, "READ CLOCK TEST FAIL: %0d read clock, %0d read data and %0d scenario failures", clock_errors,
+           data_errors, scenario_errors);
+  end
+
+  // WATCHDOG
+  initial begin
+    #(WATCHDOG_NS);
+    $fatal(1, "READ CLOCK TEST FAIL: watchdog at %0.1f ns", $realtime);
+  end
+
+endmodule
