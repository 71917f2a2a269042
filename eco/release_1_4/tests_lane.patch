--- a/tb/lane/pte_lane_defects_tb.sv
+++ b/tb/lane/pte_lane_defects_tb.sv
@@ -0,0 +1,747 @@
+// Lane partition testbench for comma search after a datapath reset and for LANE_CTRL at release.
+`timescale 1ns/1ps
+
+module pte_lane_defects_tb;
+  import pte_pkg::*;
+  import pte_tb_pkg::*;
+
+  localparam int RESET_LANE_CYCLES = 16;
+  localparam real SLOWEST_LANE_NS = 12.3;
+  localparam logic [31:0] STATUS_FIELDS = 32'h00FF_1F01;  // error counter, offset, locked
+  localparam logic [8:0] D0_1 = 9'h020;
+  localparam logic [8:0] D3_1 = 9'h023;
+
+  // This code is valid in neither column and forms no comma beside any data code.
+  localparam logic [9:0] ERROR_CODE = 10'h1C3;
+  localparam int INVALID = -1;                      // queued in place of a symbol for ERROR_CODE
+
+  // CLOCKS
+  real core_period_ns = 0.888;
+  real lane_period_ns = 2.469;
+  logic core_clk = 1'b0;
+  logic lane_clk = 1'b0;
+
+  always begin
+    #(core_period_ns / 2.0);
+    core_clk = ~core_clk;
+  end
+
+  always begin
+    #(lane_period_ns / 2.0);
+    lane_clk = ~lane_clk;
+  end
+
+  // DEVICE
+  logic        lane_rst_n = 1'b0;
+  logic [19:0] lane_word = '0;
+  logic        core_rst_n = 1'b0;
+  logic        core_lane_en = 1'b0;
+  logic [9:0]  core_time = '0;
+  logic        rec_valid;
+  logic [51:0] rec_data;
+  logic        rec_reset;
+  logic        rec_train;
+  logic        rec_locked;
+  logic        cfg_req = 1'b0;
+  logic        cfg_write = 1'b0;
+  logic [7:0]  cfg_addr = '0;
+  logic [31:0] cfg_wdata = '0;
+  logic        cfg_ack;
+  logic [31:0] cfg_rdata;
+  logic [2:0]  scan_out;
+
+  pte_lane dut (
+    .lane_clk     (lane_clk),
+    .lane_rst_n   (lane_rst_n),
+    .lane_word    (lane_word),
+    .core_clk     (core_clk),
+    .core_rst_n   (core_rst_n),
+    .core_lane_en (core_lane_en),
+    .core_time    (core_time),
+    .rec_valid    (rec_valid),
+    .rec_data     (rec_data),
+    .rec_reset    (rec_reset),
+    .rec_train    (rec_train),
+    .rec_locked   (rec_locked),
+    .cfg_req      (cfg_req),
+    .cfg_write    (cfg_write),
+    .cfg_addr     (cfg_addr),
+    .cfg_wdata    (cfg_wdata),
+    .cfg_ack      (cfg_ack),
+    .cfg_rdata    (cfg_rdata),
+    .scan_en      (1'b0),
+    .test_mode    (1'b0),
+    .scan_in      (3'b000),
+    .scan_out     (scan_out)
+  );
+
+  // RESULTS
+  // A defect failure is what a test is written to find. Any other failure means that the bench
+  // could not judge the case, and the closing line then names that failure instead.
+  string test_name;
+  int defect_count = 0;
+  int bench_count = 0;
+  string defect_first = "";
+  string bench_first = "";
+  string defect_summary = "";
+
+  function automatic void defect(input string message);
+    defect_count++;
+    if (defect_first == "") defect_first = message;
+    $display("DEFECT %s: %s at %0.3f ns", test_name, message, $realtime);
+  endfunction
+
+  function automatic void bench_fail(input string message);
+    bench_count++;
+    if (bench_first == "") bench_first = message;
+    $display("BENCH FAIL %s: %s at %0.3f ns", test_name, message, $realtime);
+  endfunction
+
+  task automatic close_test();
+    if (bench_count > 0) begin
+      $display("LANE DEFECT TEST %s FAIL bench: %s", test_name, bench_first);
+      $error("%0d bench failures", bench_count);
+    end else if (defect_count > 0) begin
+      $display("LANE DEFECT TEST %s FAIL %s (first: %s)", test_name, defect_summary, defect_first);
+      $error("%0d defect failures", defect_count);
+    end else begin
+      $display("LANE DEFECT TEST %s PASS", test_name);
+    end
+    $finish;
+  endtask
+
+  task automatic stop_test(input string message);
+    bench_fail(message);
+    close_test();
+  endtask
+
+  // CORE CYCLE COUNT AND TIME
+  // Inputs change and outputs are sampled on the falling edge.
+  longint cycle = 0;
+
+  always @(posedge core_clk) begin
+    cycle <= cycle + 1;
+  end
+
+  always @(negedge core_clk) begin
+    core_time <= 10'(cycle);
+  end
+
+  task automatic core_cycles(input int count);
+    repeat (count) @(negedge core_clk);
+  endtask
+
+  task automatic lane_cycles(input int count);
+    repeat (count) @(posedge lane_clk);
+  endtask
+
+  // RANDOM DATA
+  logic [31:0] random_state = 32'h2545_F491;
+
+  function automatic logic [31:0] next_random();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 17;
+    random_state ^= random_state << 5;
+    return random_state;
+  endfunction
+
+  // Any D symbol but D10.2, so that no run of D10.2 forms outside a training set
+  function automatic int random_data();
+    logic [7:0] value;
+    value = next_random()[7:0];
+    if (value == D10_2[7:0]) value = 8'h4B;
+    return int'({1'b0, value});
+  endfunction
+
+  // TRANSMITTER
+  // Words are cut from a stream of symbol pairs, and bit 0 of every word is bit `rotation` of a
+  // pair. Queued symbols go first, always in pairs, and the fill mode supplies the rest.
+  localparam int FILL_ZERO = 0;
+  localparam int FILL_DATA = 1;                     // data with a K28.5 now and then
+  localparam int FILL_PLAIN = 2;                    // data alone
+  localparam int FILL_RUN = 3;
+  localparam int DATA_COMMA_PAIRS = 24;
+
+  int tx_fill = FILL_ZERO;
+  int tx_queue [$];
+  int rotation = 0;
+  int rotation_wanted = 0;
+  int data_pairs = 0;
+  logic [79:0] stream = '0;
+  int stream_length = 0;
+  logic tx_rd = 1'b0;
+
+  function automatic void append_symbol(input int symbol);
+    logic [9:0] code;
+    if (symbol == INVALID) begin
+      {tx_rd, code} = encode(9'(random_data()), tx_rd);
+      code = ERROR_CODE;
+    end else begin
+      {tx_rd, code} = encode(9'(symbol), tx_rd);
+    end
+    stream[stream_length +: 10] = code;
+    stream_length += 10;
+  endfunction
+
+  // D17.7, D18.7 or D20.7 and then D3, D11 or D19 with y of 0, 4 or 7 is neutral from a negative
+  // disparity and holds 0111110 in bits 5 to 11. A positive disparity is first turned by D0.1.
+  function automatic void append_run_pair();
+    logic [4:0] first_x [3] = '{5'd17, 5'd18, 5'd20};
+    logic [4:0] second_x [3] = '{5'd3, 5'd11, 5'd19};
+    logic [2:0] second_y [3] = '{3'd0, 3'd4, 3'd7};
+    logic [31:0] choice;
+    if (tx_rd) begin
+      append_symbol(int'(D0_1));
+      append_symbol(int'(D3_1));
+      return;
+    end
+    choice = next_random();
+    append_symbol(int'({1'b0, 3'd7, first_x[choice % 3]}));
+    append_symbol(int'({1'b0, second_y[(choice / 3) % 3], second_x[(choice / 9) % 3]}));
+  endfunction
+
+  function automatic void append_pair();
+    if (tx_queue.size() >= 2) begin
+      append_symbol(tx_queue.pop_front());
+      append_symbol(tx_queue.pop_front());
+      return;
+    end
+    case (tx_fill)
+      FILL_DATA: begin
+        data_pairs++;
+        append_symbol((data_pairs % DATA_COMMA_PAIRS == 0) ? int'(K28_5) : random_data());
+        append_symbol(random_data());
+      end
+      FILL_PLAIN: begin
+        append_symbol(random_data());
+        append_symbol(random_data());
+      end
+      FILL_RUN: append_run_pair();
+      default: begin
+        stream[stream_length +: 20] = '0;
+        stream_length += 20;
+        tx_rd = 1'b0;
+      end
+    endcase
+  endfunction
+
+  always @(negedge lane_clk) begin
+    int drop;
+    if (rotation_wanted != rotation) begin
+      drop = (rotation_wanted - rotation + 20) % 20;
+      while (stream_length < drop + 20) append_pair();
+      stream = stream >> drop;
+      stream_length -= drop;
+      rotation = rotation_wanted;
+    end
+    while (stream_length < 20) append_pair();
+    lane_word <= stream[19:0];
+    stream = stream >> 20;
+    stream_length -= 20;
+  end
+
+  task automatic wait_queue_sent();
+    while (tx_queue.size() > 0) @(posedge lane_clk);
+    lane_cycles(2);
+  endtask
+
+  // A comma whose first bit is bit p of a word is found at window offset p - 1 in the next
+  // cycle, or at 19 for bit 0.
+  function automatic int comma_offset(input int slot);
+    return (19 - rotation_wanted + 10 * slot) % 20;
+  endfunction
+
+  // RECORD AND WORD MONITORS
+  logic [51:0] records [$];
+  bit quiet = 1'b0;                                 // no lock and no record may be seen
+  int quiet_locked = 0;
+  int quiet_records = 0;
+  bit word_check = 1'b0;
+  logic [5:0] word_mask = '0;
+  logic [5:0] word_value = '0;
+  int word_misses = 0;
+
+  always @(negedge core_clk) begin
+    if (cycle > 8) begin
+      if (rec_valid !== 1'b0 && rec_valid !== 1'b1) bench_fail("rec_valid unknown");
+      if (rec_valid === 1'b1) records.push_back(rec_data);
+      if (quiet && rec_locked !== 1'b0) quiet_locked++;
+      if (quiet && rec_valid === 1'b1) quiet_records++;
+    end
+  end
+
+  int word_commas = 0;
+  logic [19:0] previous_word = '0;
+
+  function automatic bit window_has_comma(input logic [38:0] window);
+    for (int o = 0; o < 20; o++) begin
+      if (window[o +: 7] == 7'b1111100 || window[o +: 7] == 7'b0000011) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  always @(posedge lane_clk) begin
+    if (word_check && (lane_word[5:0] & word_mask) != word_value) word_misses++;
+    if (word_check && window_has_comma({lane_word, previous_word[19:1]})) word_commas++;
+    previous_word <= lane_word;
+  end
+
+  // CONFIGURATION ACCESS
+  // Called on a falling edge of core_clk, so that the request rises there.
+  realtime ack_time;
+
+  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
+                            output logic [31:0] read_data);
+    int waited;
+    cfg_req <= 1'b1;
+    cfg_write <= write;
+    cfg_addr <= address;
+    cfg_wdata <= value;
+    waited = 0;
+    do begin
+      @(negedge core_clk);
+      waited++;
+    end while (cfg_ack !== 1'b1 && waited < 16);
+    if (cfg_ack !== 1'b1) stop_test($sformatf("no cfg_ack to the access of %h", address));
+    ack_time = $realtime;
+    read_data = cfg_rdata;
+    cfg_req <= 1'b0;
+    waited = 0;
+    do begin
+      @(negedge core_clk);
+      waited++;
+    end while (cfg_ack !== 1'b0 && waited < 16);
+    if (cfg_ack !== 1'b0) stop_test($sformatf("cfg_ack held after the access of %h", address));
+  endtask
+
+  task automatic cfg_write_register(input logic [7:0] address, input logic [31:0] value);
+    logic [31:0] ignored;
+    cfg_access(1'b1, address, value, ignored);
+  endtask
+
+  task automatic cfg_read_register(input logic [7:0] address, output logic [31:0] value);
+    cfg_access(1'b0, address, 32'h0, value);
+  endtask
+
+  // RESETS
+  task automatic wait_rec_reset(input logic level, input string what);
+    int waited = 0;
+    while (rec_reset !== level) begin
+      @(negedge core_clk);
+      waited++;
+      if (waited > 20000) stop_test($sformatf("rec_reset never went to %0d after %s", level, what));
+    end
+  endtask
+
+  // Both resets last 16 cycles of the slowest lane clock. The port then needs three quiet edges.
+  task automatic power_on();
+    tx_fill = FILL_ZERO;
+    #(RESET_LANE_CYCLES * SLOWEST_LANE_NS + 10.0);
+    @(negedge core_clk);
+    core_rst_n <= 1'b1;
+    lane_rst_n <= 1'b1;
+    core_cycles(4);
+  endtask
+
+  // The rate changes while the lane is disabled, and the lane locks on a comma after zero words.
+  task automatic bring_up(input real period_ns, input logic [31:0] control);
+    logic [31:0] status;
+    @(negedge core_clk);
+    core_lane_en <= 1'b0;
+    wait_rec_reset(1'b1, "the lane enable fell");
+    tx_fill = FILL_ZERO;
+    lane_cycles(RESET_LANE_CYCLES);
+    lane_period_ns = period_ns;
+    lane_cycles(RESET_LANE_CYCLES);
+    @(negedge core_clk);
+    cfg_write_register(LANE_CTRL, control);
+    core_lane_en <= 1'b1;
+    wait_rec_reset(1'b0, "the lane enable rose");
+    lane_cycles(12);
+    tx_queue.push_back(int'(K28_5));
+    tx_queue.push_back(random_data());
+    tx_fill = FILL_DATA;
+    lane_cycles(48);
+    @(negedge core_clk);
+    cfg_read_register(LANE_STATUS, status);
+    if (!status[0] || int'(status[12:8]) != comma_offset(0)) begin
+      bench_fail($sformatf("lane_clk %0.3f ns: LANE_STATUS %h after the first comma, expected lock at %0d",
+                           period_ns, status, comma_offset(0)));
+    end
+  endtask
+
+  // FALSE COMMA
+  // A locked lane with err_limit 0 is reset in mid-traffic and restarts on words that begin with
+  // 11111 (or 011111) with no comma before them. It must stay unlocked until a comma is sent and
+  // then lock at that comma's offset, with the comma as its first record.
+  localparam int QUIET_LANE_CYCLES = 64;
+  localparam int CHECKED_RECORDS = 17;
+
+  int rounds = 0;
+  int rounds_early = 0;
+  int rounds_wrong = 0;
+
+  function automatic bit record_is(input logic [51:0] record, input int symbol);
+    return !record[REC_CODE_ERR] && !record[REC_DISP_ERR] && record[REC_K] == symbol[8]
+           && record[REC_DATA_LSB +: 8] == symbol[7:0];
+  endfunction
+
+  task automatic false_comma_round(input bit by_lane_reset, input bit leading_zero, input real off_ns,
+                                   input real period_ns);
+    logic [31:0] status;
+    logic [31:0] quiet_status;
+    int slot;
+    int burst [$];
+    int defects_before;
+    realtime start;
+    realtime quiet_end;
+    string label;
+
+    slot = rounds % 2;
+    label = $sformatf("re-enable %0d (%s, words from %s, lane_clk %0.3f ns, %0.3f us off)", rounds,
+                      by_lane_reset ? "lane_rst_n pulse" : "lane enable cleared",
+                      leading_zero ? "011111" : "11111", period_ns, off_ns / 1000.0);
+    defects_before = defect_count;
+    rounds++;
+
+    @(negedge core_clk);
+    cfg_read_register(LANE_STATUS, status);
+    if (!status[0]) bench_fail($sformatf("%s: lane not locked before the reset, LANE_STATUS %h", label, status));
+
+    // reset in mid-traffic
+    @(negedge core_clk);
+    start = $realtime;
+    if (by_lane_reset) lane_rst_n <= 1'b0;
+    else core_lane_en <= 1'b0;
+    wait_rec_reset(1'b1, label);
+    lane_cycles(8);
+    rotation_wanted = leading_zero ? 6 : 7;
+    tx_fill = FILL_RUN;
+    word_mask = leading_zero ? 6'b111111 : 6'b011111;
+    word_value = leading_zero ? 6'b111110 : 6'b011111;
+    lane_cycles(4);
+    word_misses = 0;
+    word_commas = 0;
+    word_check = 1'b1;
+    if ($realtime < start + off_ns) #(start + off_ns - $realtime);
+    @(negedge core_clk);
+    records.delete();
+    if (by_lane_reset) lane_rst_n <= 1'b1;
+    else core_lane_en <= 1'b1;
+    wait_rec_reset(1'b0, label);
+
+    // no comma yet
+    quiet_locked = 0;
+    quiet_records = 0;
+    quiet_status = '0;
+    quiet = 1'b1;
+    quiet_end = $realtime + QUIET_LANE_CYCLES * lane_period_ns;
+    while ($realtime < quiet_end) begin
+      cfg_read_register(LANE_STATUS, status);
+      if ((status & STATUS_FIELDS) != 0 && quiet_status == 0) quiet_status = status;
+    end
+    quiet = 1'b0;
+    word_check = 1'b0;
+    if (word_misses > 0) bench_fail($sformatf("%s: %0d words without the leading ones", label, word_misses));
+    if (word_commas > 0) bench_fail($sformatf("%s: a comma in %0d windows before the comma", label, word_commas));
+    if (quiet_status != 0) defect($sformatf("%s: LANE_STATUS %h before any comma", label, quiet_status));
+    if (quiet_locked > 0) defect($sformatf("%s: rec_locked in %0d cycles before any comma", label, quiet_locked));
+    if (quiet_records > 0) defect($sformatf("%s: %0d records before any comma", label, quiet_records));
+    if (defect_count != defects_before) rounds_early++;
+
+    // one comma, in either symbol of a word
+    records.delete();
+    burst.delete();
+    if (slot == 1) burst.push_back(int'(D3_1));
+    burst.push_back(int'(K28_5));
+    while (burst.size() < 18) burst.push_back(random_data());
+    foreach (burst[i]) tx_queue.push_back(burst[i]);
+    tx_fill = FILL_DATA;
+    wait_queue_sent();
+    lane_cycles(24);
+    @(negedge core_clk);
+    cfg_read_register(LANE_STATUS, status);
+    if (!status[0] || int'(status[12:8]) != comma_offset(slot) || status[23:16] != 0) begin
+      defect($sformatf("%s: LANE_STATUS %h after a comma at offset %0d", label, status, comma_offset(slot)));
+    end else if (records.size() < CHECKED_RECORDS) begin
+      defect($sformatf("%s: %0d records after the comma", label, records.size()));
+    end else begin
+      for (int i = 0; i < CHECKED_RECORDS; i++) begin
+        if (!record_is(records[i], burst[slot + i])) begin
+          defect($sformatf("%s: record %0d after the comma is %h, expected symbol %h", label, i,
+                           records[i][20:0], burst[slot + i]));
+          break;
+        end
+      end
+    end
+    if (defect_count != defects_before) rounds_wrong++;
+  endtask
+
+  task automatic run_false_comma();
+    real periods [4] = '{2.469, 12.3, 4.0, 6.17};
+    real off_ns;
+    for (int c = 0; c < 4; c++) begin
+      bring_up(periods[c], {16'd0, 8'd0, 6'd0, 1'b0, 1'(c % 2)});
+      for (int cause = 0; cause < 2; cause++) begin
+        for (int variant = 0; variant < 2; variant++) begin
+          repeat (2) begin
+            off_ns = 250.0 + real'((rounds * 1237) % 3750) + 0.173 * rounds;
+            false_comma_round(cause == 1, variant == 1, off_ns, periods[c]);
+          end
+        end
+      end
+    end
+    if (rounds_early > 0) defect_summary = $sformatf("lock before a comma in %0d of %0d re-enables", rounds_early, rounds);
+    else defect_summary = $sformatf("wrong lock after a comma in %0d of %0d re-enables", rounds_wrong, rounds);
+  endtask
+
+  // CONTROL AT RELEASE
+  // A LANE_CTRL write from USB 3 with err_limit 6 to DisplayPort with err_limit 3 is swept in
+  // steps of one core cycle across the end of a datapath reset. The records then tell each
+  // domain's setting: SKP removal and err_limit in the lane_clk domain, the ordered-set type and
+  // the marker rule in the core_clk domain.
+  localparam logic [31:0] CTRL_OLD = 32'h0000_0600;
+  localparam logic [31:0] CTRL_NEW = 32'h0000_0301;
+  localparam int OLD_LIMIT = 6;
+  localparam int NEW_LIMIT = 3;
+  localparam int SKP_INDEX = 10;                    // the SKP pair
+  localparam int AFTER_SKP_INDEX = 12;              // USB 3 marker
+  localparam int BS_INDEX = 100;                    // DisplayPort marker, 96 or more symbols on
+  localparam int TS_END_INDEX = 117;                // TS1 in USB 3, TPS1 in DisplayPort
+  localparam int ERROR_INDEX = 122;                 // eight words with a code error in symbol 1
+  localparam int TAIL_INDEX = 138;
+  localparam int SEQUENCE_LENGTH = 162;
+
+  localparam int OUTCOME_OLD = 0;
+  localparam int OUTCOME_NEW = 1;
+  localparam int OUTCOME_MIXED = 2;
+  localparam int OUTCOME_UNCLEAR = 3;
+
+  int sequence_symbols [$];
+  int steps = 0;
+  int steps_mixed = 0;
+
+  function automatic void build_sequence();
+    sequence_symbols.delete();
+    sequence_symbols.push_back(int'(K28_5));
+    while (sequence_symbols.size() < SKP_INDEX) sequence_symbols.push_back(random_data());
+    sequence_symbols.push_back(int'(K28_1));
+    sequence_symbols.push_back(int'(K28_1));
+    while (sequence_symbols.size() < BS_INDEX) sequence_symbols.push_back(random_data());
+    sequence_symbols.push_back(int'(K28_5));
+    sequence_symbols.push_back(random_data());
+    repeat (4) sequence_symbols.push_back(int'(K28_5));
+    repeat (2) sequence_symbols.push_back(random_data());
+    repeat (10) sequence_symbols.push_back(int'(D10_2));
+    while (sequence_symbols.size() < ERROR_INDEX) sequence_symbols.push_back(random_data());
+    repeat (8) begin
+      sequence_symbols.push_back(random_data());
+      sequence_symbols.push_back(INVALID);
+    end
+    while (sequence_symbols.size() < SEQUENCE_LENGTH) sequence_symbols.push_back(random_data());
+  endfunction
+
+  function automatic string proto_name(input int proto);
+    if (proto == 0) return "USB 3";
+    if (proto == 1) return "DisplayPort";
+    return "unclear";
+  endfunction
+
+  function automatic bit record_is_symbol(input logic [51:0] record, input int symbol);
+    if (symbol == INVALID) return record[REC_CODE_ERR];
+    return !record[REC_CODE_ERR] && record[REC_K] == symbol[8] && record[REC_DATA_LSB +: 8] == symbol[7:0];
+  endfunction
+
+  // Each record is mapped to its symbol, skipping SKP symbols that did not arrive, and each
+  // domain's setting is read from the mapped records. Records after the sequence are ignored.
+  function automatic int judge_records(output string text);
+    int index [$];
+    int position;
+    int lane_proto;
+    int core_proto;
+    int error_records;
+    int limit_seen;
+    int skp_kept;
+    int last;
+    bit matched;
+    bit markers_usb;
+    bit markers_dp;
+    logic [3:0] set_end;
+    string problem;
+
+    // mapping
+    position = 0;
+    problem = "";
+    foreach (records[r]) begin
+      if (position >= SEQUENCE_LENGTH) break;
+      matched = 1'b0;
+      while (!matched && position < SEQUENCE_LENGTH) begin
+        matched = record_is_symbol(records[r], sequence_symbols[position]);
+        if (!matched && sequence_symbols[position] != int'(K28_1)) break;
+        position++;
+      end
+      if (!matched) begin
+        problem = $sformatf("record %0d (%h) is not the next symbol sent", r, records[r][20:0]);
+        break;
+      end
+      index.push_back(position - 1);
+    end
+    if (problem == "" && (index.size() == 0 || index[0] != 0)) problem = "the first record is not the comma";
+
+    // lane_clk domain
+    skp_kept = 0;
+    foreach (index[i]) if (index[i] == SKP_INDEX || index[i] == SKP_INDEX + 1) skp_kept++;
+    lane_proto = -1;
+    if (skp_kept == 2) lane_proto = 1;
+    if (skp_kept == 0) lane_proto = 0;
+    foreach (index[i]) begin
+      if (records[i][REC_SKP_REMOVED] != (lane_proto == 0 && index[i] == AFTER_SKP_INDEX)) lane_proto = -1;
+    end
+
+    // Lock drops on the word that reaches err_limit, so no record follows its code error.
+    error_records = 0;
+    last = (index.size() > 0) ? index[index.size() - 1] : 0;
+    foreach (index[i]) if (records[i][REC_CODE_ERR]) error_records++;
+    limit_seen = (last >= TAIL_INDEX) ? 0 : error_records;
+
+    // core_clk domain
+    core_proto = -1;
+    foreach (index[i]) begin
+      set_end = {records[i][REC_OS_END], records[i][REC_OS_TYPE_LSB +: 3]};
+      if (index[i] == TS_END_INDEX) begin
+        if (set_end == {1'b1, OS_TS1}) core_proto = 0;
+        if (set_end == {1'b1, OS_TPS1}) core_proto = 1;
+      end else if (set_end != 0) begin
+        problem = $sformatf("ordered set %0d on symbol %0d", set_end[2:0], index[i]);
+      end
+    end
+    markers_usb = 1'b1;
+    markers_dp = 1'b1;
+    foreach (index[i]) begin
+      if (records[i][REC_MARKER] != records[i][REC_SKP_REMOVED]) markers_usb = 1'b0;
+      if (records[i][REC_MARKER] != (index[i] == BS_INDEX)) markers_dp = 1'b0;
+    end
+    if (core_proto == 0 && !markers_usb) core_proto = -1;
+    if (core_proto == 1 && !markers_dp) core_proto = -1;
+
+    text = $sformatf("lane side %s with err_limit %0d, core side %s", proto_name(lane_proto), limit_seen,
+                     proto_name(core_proto));
+    if (problem != "") begin
+      text = {text, ", ", problem};
+      return OUTCOME_UNCLEAR;
+    end
+    if (lane_proto == 0 && core_proto == 0 && limit_seen == OLD_LIMIT) return OUTCOME_OLD;
+    if (lane_proto == 1 && core_proto == 1 && limit_seen == NEW_LIMIT) return OUTCOME_NEW;
+    if (lane_proto < 0 || core_proto < 0 || (limit_seen != OLD_LIMIT && limit_seen != NEW_LIMIT)) begin
+      return OUTCOME_UNCLEAR;
+    end
+    return OUTCOME_MIXED;
+  endfunction
+
+  task automatic release_step(input bit by_lane_reset, input int delay_cycles, output int outcome,
+                              output string text, output real landed_ns);
+    logic [31:0] control;
+    realtime release_time;
+
+    // old setting while both domains are in reset
+    @(negedge core_clk);
+    if (by_lane_reset) lane_rst_n <= 1'b0;
+    else core_lane_en <= 1'b0;
+    wait_rec_reset(1'b1, "the start of a step");
+    tx_fill = FILL_ZERO;
+    lane_cycles(RESET_LANE_CYCLES + 4);
+    @(negedge core_clk);
+    cfg_write_register(LANE_CTRL, CTRL_OLD);
+
+    // release, and the write delay_cycles later
+    records.delete();
+    release_time = $realtime;
+    if (by_lane_reset) lane_rst_n <= 1'b1;
+    else core_lane_en <= 1'b1;
+    core_cycles(delay_cycles);
+    cfg_write_register(LANE_CTRL, CTRL_NEW);
+    landed_ns = ack_time - release_time;
+    wait_rec_reset(1'b0, "the release");
+
+    // traffic from a comma once both domains have left reset
+    lane_cycles(12);
+    build_sequence();
+    foreach (sequence_symbols[i]) tx_queue.push_back(sequence_symbols[i]);
+    tx_fill = FILL_PLAIN;
+    wait_queue_sent();
+    lane_cycles(16);
+    core_cycles(64);
+    outcome = judge_records(text);
+
+    @(negedge core_clk);
+    cfg_read_register(LANE_CTRL, control);
+    if (control != CTRL_NEW) bench_fail($sformatf("LANE_CTRL reads %h after writing %h", control, CTRL_NEW));
+  endtask
+
+  // The sweep runs from a write acknowledged while both domains are in reset to one twelve
+  // lane_clk cycles after the release, and its two ends must give the new and the old setting.
+  task automatic release_sweep(input real period_ns, input bit by_lane_reset);
+    int last_step;
+    int outcome;
+    int previous;
+    string text;
+    string label;
+    real landed_ns;
+
+    bring_up(period_ns, CTRL_OLD);
+    label = $sformatf("lane_clk %0.3f ns, %s", period_ns, by_lane_reset ? "lane_rst_n pulse" : "lane enable");
+    last_step = int'($ceil(12.0 * period_ns / core_period_ns)) + 8;
+    previous = -1;
+    for (int delay = 0; delay <= last_step; delay++) begin
+      release_step(by_lane_reset, delay, outcome, text, landed_ns);
+      steps++;
+      if (outcome != previous) begin
+        $display("RELEASE %s: write acknowledged %0.1f ns after the release: %s", label, landed_ns, text);
+      end
+      if (delay == 0 && outcome != OUTCOME_NEW) begin
+        bench_fail($sformatf("%s: the earliest write gave %s, not the new setting in both", label, text));
+      end
+      if (delay == last_step && outcome != OUTCOME_OLD) begin
+        bench_fail($sformatf("%s: the latest write gave %s, not the old setting in both", label, text));
+      end
+      if (outcome == OUTCOME_MIXED) begin
+        steps_mixed++;
+        if (previous != OUTCOME_MIXED) defect($sformatf("%s, write %0.1f ns after the release: %s", label, landed_ns, text));
+      end
+      if (outcome == OUTCOME_UNCLEAR) begin
+        bench_fail($sformatf("%s, write %0.1f ns after the release: %s", label, landed_ns, text));
+      end
+      previous = outcome;
+    end
+  endtask
+
+  task automatic run_ctrl_release();
+    release_sweep(2.469, 1'b0);
+    release_sweep(4.0, 1'b0);
+    release_sweep(6.17, 1'b0);
+    release_sweep(12.3, 1'b0);
+    release_sweep(2.469, 1'b1);
+    release_sweep(12.3, 1'b1);
+    defect_summary = $sformatf("mixed setting at %0d of %0d steps", steps_mixed, steps);
+  endtask
+
+  // RUN
+  real watchdog_us = 3000.0;
+
+  initial begin
+    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
+    power_on();
+    case (test_name)
+      "false_comma": run_false_comma();
+      "ctrl_release": run_ctrl_release();
+      default: stop_test($sformatf("no test %s", test_name));
+    endcase
+    close_test();
+  end
+
+  initial begin
+    #(watchdog_us * 1000.0);
+    stop_test($sformatf("watchdog at %0.1f us", watchdog_us));
+  end
+
+endmodule
