--- a/tb/README.rst
+++ b/tb/README.rst
@@ -40,11 +40,36 @@
      - AXI4-Lite resets while a meta-block is encoded and while it is filled, with responses left waiting
    * - ``+test=reset_both +seed=N``
      - both resets at their minimum lengths together, in three alignments
+   * - ``+test=clear``
+     - ``ERROR_COUNT`` cleared after counted errors with each ``wstrb`` value and random data, read back
+       as 0 and then counting from 1, and cleared once more from saturation
+   * - ``+test=clear_traffic +seed=N``
+     - clears and reads of ``ERROR_COUNT`` at random times while the malformed case is encoded
+   * - ``+test=clear_edges``
+     - a clear against one counted error at each clk edge from E - 3 to E + 3, with a read at E
+   * - ``+test=clear_reads``
+     - a clear with an error counted at E + 3 and a read that completes at E, E + 2, E + 4, E + 6 or E + 8
+   * - ``+test=clear_first``
+     - a clear at the first edge that can complete it after ``rst_n`` ends (both phases) and after
+       ``s_axil_aresetn`` ends, with a read beside it
+   * - ``+test=clear_reset``
+     - ``rst_n`` alone first sampled low at E, E + 1 or E + 2, and ``s_axil_aresetn`` alone at E or E + 2,
+       each followed by two errors read back as 1 and 2
+   * - ``+test=NAME,NAME,...``
+     - the named tests in order in one simulation, each from its own reset of both domains, with the
+       cycle count and the bench's state back at their start values, so that each prints what its own
+       run prints; ``BENCH PASS`` follows once all have passed
 
 ``+case=NAME`` picks another case, ``+cases=DIR`` another folder, ``+blocks=N`` keeps the first N
 meta-blocks, and ``+verbose`` prints each meta-block as it ends and each timed write. The reset runs use
 the first six meta-blocks of ``stalls`` by default.
 
+The sign-off takes at most twelve runs of the testbench, and release 1.1 already lists twelve, so the
+ECO's list runs the six clear runs in the malformed entry as
+``+test=malformed,clear,clear_traffic,clear_edges,clear_reads,clear_first,clear_reset +seed=6``. The
+seed and the other plusargs apply to every test of a list. The malformed run draws no random numbers,
+so it runs the same with any seed.
+
 Throughput under back-pressure
 ------------------------------
 
@@ -59,7 +84,9 @@
 In the modes run a write and a read of one register are presented together, and then with the address
 leading or trailing the data by 1 to 6 AXI4-Lite cycles, with ``bready`` and ``rready`` held low for up
 to 6 cycles. A read that completes at or before the edge that completes the write must return the old
-value, and a later one the new value. The run fails if no split write or held response took place.
+value, and a later one the new value. The run fails if no split write or held response took place. Writes to
+``STATUS`` and ``ERROR_COUNT`` must get OKAY. The count is still zero there, so the clear leaves it reading
+0, and the clear runs below check it.
 
 The last group of the modes case has seven short meta-blocks that differ only in ``CONTEXT_MODE``. For
 five of them the bench waits until the encoder is idle, writes ``CONTEXT_MODE``, and once ``awready``
@@ -102,5 +129,26 @@
 65,535 and 65,535, each 64 cycles after the last transfer, and the final check reads the unchanged count
 of meta-blocks written in ``STATUS``.
 
+ERROR_COUNT clears
+------------------
+
+The clear runs use the malformed case. Apart from ``clear_traffic``, they send only its meta-block of one
+command A, with the encoder idle, so each error is counted at a known edge (the closing edge plus
+``CountDelay``, which is 3 as the interface page gives it). The bench keeps the edges at which errors are
+counted and the edges at which the count is held at zero (E to E + 2 for a clear, and every edge that
+samples ``rst_n`` low), and a read must return the errors counted after the last such edge and before its
+own edge. A meta-block of the case that waits for the encoder has only bounds for its counting edge, so
+``clear_traffic`` accepts any count between them, and it fails unless some clear met a count that was
+certainly made and some certain count followed a clear.
+
+A clear completes at the edge E at which ``awready`` and ``wready`` are sampled high, which the bench sees
+two clk edges ahead, so resets at E or later are timed from there. A count at E - 3 has to be planned
+earlier, so ``clear_edges`` and ``clear_reads`` first measure the latency of a write and a read on the idle
+interface and fail if a planned transfer or entry falls at another edge. For ``s_axil_aresetn`` at E the
+master keeps the write on the bus up to that edge, so that it completes there without a response.
+
+A core reset clears the count in either release, so the ``rst_n`` parts of ``clear_first`` and
+``clear_reset`` pass on release 1.1 as well. Those runs fail there in their ``s_axil_aresetn`` parts.
+
 ``tests/xprop`` holds a short four-state run from an unknown start, in which no control output may be
 unknown once the resets have ended.
--- a/tb/bshe_tb.sv
+++ b/tb/bshe_tb.sv
@@ -10,6 +10,9 @@
   localparam int CycleGoal = 36000;
   localparam longint Never = 64'h1000_0000_0000_0000;
 
+  // clk edges from the closing edge of a malformed meta-block to the edge that counts it, encoder idle
+  localparam int CountDelay = 3;
+
   // clk edge of a timed CONTEXT_MODE write against the meta-block's first entry, from the case, and
   // whether the entry goes in while the meta-block before waits for the encoder
   localparam logic [3:0] EdgeNone = 4'd0;
@@ -126,7 +129,8 @@
   bit last_edge_axil = 1'b0;
 
   // random numbers, own generator so that every simulator draws the same
-  logic [63:0] rng = 64'h9E37_79B9_7F4A_7C15;
+  localparam logic [63:0] RandomStart = 64'h9E37_79B9_7F4A_7C15;
+  logic [63:0] rng = RandomStart;
 
   function automatic logic [31:0] rand32();
     rng = rng ^ (rng << 13);
@@ -236,6 +240,41 @@
   bit first_ready_pending = 1'b0;
   int first_access_on_time = 0;
   int first_access_late = 0;
+  longint core_release_edge = -100;
+  longint bus_reset_edge = -100;
+
+  // ERROR_COUNT clears: the edges at which a malformed meta-block is counted (a range where the page
+  // bounds it), and the edges at which the count is held at zero by a clear or by rst_n
+  bit clear_run = 1'b0;
+  bit case_counts = 1'b0;
+  longint count_lower[$];
+  longint count_upper[$];
+  longint zero_first[$];
+  longint zero_last[$];
+  longint clear_edges[$];
+  longint cut_edge[MaxBlocks];
+  longint burst_edge = Never;
+
+  // actions timed to a clk edge by the clear runs
+  int write_latency = 0;
+  int read_latency = 0;
+  longint timed_write_cycle = Never;
+  logic [7:0] timed_write_addr = '0;
+  logic [31:0] timed_write_data = '0;
+  logic [3:0] timed_write_strobe = '0;
+  int timed_write_ticket = -1;
+  longint timed_read_cycle = Never;
+  logic [7:0] timed_read_addr = '0;
+  int timed_read_ticket = -1;
+  longint timed_entry_edge = Never;
+  longint timed_core_reset_cycle = Never;
+  int watched_write = -1;
+  longint watched_edge = Never;
+  int clear_core_offset = -1;
+  int clear_bus_offset = -1;
+  longint bus_reset_cycle = Never;
+  int bus_reset_length = 3;
+  bit bus_reset_keep = 1'b0;
 
   // AXI4-Lite master
   channel_state_t write_state = ChanIdle;
@@ -312,6 +351,7 @@
       idle_start[i] = 1'b0;
       trial_write_edge[i] = Never;
       trial_entry_edge[i] = Never;
+      cut_edge[i] = Never;
     end
     foreach (status_history[i]) status_history[i] = 0;
     foreach (shadow[i]) shadow[i] = ResetValue[i];
@@ -596,6 +636,21 @@
   task automatic drive_cycle();
     bit stream_active;
 
+    // timed actions
+    if (cycle == timed_core_reset_cycle) core_reset_request = 4;
+    if (cycle == timed_write_cycle) begin
+      if (!axil_clk) fail("timed write planned at a clk edge that is not a rising edge of the AXI4-Lite clock");
+      timed_write_ticket = write_push(timed_write_addr, timed_write_data, timed_write_strobe, 1'b0);
+    end
+    if (cycle == timed_read_cycle) begin
+      if (!axil_clk) fail("timed read planned at a clk edge that is not a rising edge of the AXI4-Lite clock");
+      timed_read_ticket = read_push(timed_read_addr);
+    end
+    if (cycle + 1 == timed_entry_edge) begin
+      if (s_axis_tvalid || burst_left > 0) fail("the input stream is busy where a timed entry is planned");
+      burst_left = 1;
+    end
+
     if (core_reset_request > 0) begin
       core_reset_left = core_reset_request;
       core_reset_request = 0;
@@ -653,6 +708,19 @@
     bit active;
     int slot;
 
+    // awready shows the clear's completing edge E two clk edges ahead, which times the resets against it
+    if (watched_write >= 0 && write_head == watched_write && write_state == ChanAddress && s_axil_awready &&
+        s_axil_wready) begin
+      watched_edge = cycle + 2;
+      watched_write = -1;
+      if (clear_core_offset >= 0) timed_core_reset_cycle = cycle + 1 + clear_core_offset;
+      if (clear_bus_offset >= 0) bus_reset_cycle = cycle + clear_bus_offset;
+    end
+    if (cycle == bus_reset_cycle) begin
+      bus_reset_request = bus_reset_length;
+      bus_reset_cycle = Never;
+    end
+
     if (bus_reset_request > 0) begin
       bus_reset_left = bus_reset_request;
       bus_reset_request = 0;
@@ -660,7 +728,12 @@
     s_axil_aresetn = (bus_reset_left == 0);
     if (bus_reset_left > 0) bus_reset_left--;
 
-    // the master is reset with the interface and forgets what it had in flight
+    // The master is reset with the interface and forgets what it had in flight. A kept write stays on
+    // the bus up to the edge that first samples the reset low, so that it completes there.
+    if (!s_axil_aresetn && bus_reset_keep) begin
+      bus_reset_keep = 1'b0;
+      return;
+    end
     if (!s_axil_aresetn) begin
       if (write_state != ChanIdle) begin
         write_lost_q[write_head%QueueSize] = 1'b1;
@@ -809,6 +882,7 @@
       end
     end
     if (in_ptr == entry_first[in_block] + 1) second_entry_edge[in_block] = cycle + 1;
+    if (in_ptr == entry_first[in_block] + 2047) cut_edge[in_block] = cycle + 1;
     if (entry_mem[in_ptr][39]) begin
       // busy is known to be low when every earlier meta-block ended 8 cycles or more before
       last_entry_edge[in_block] = cycle + 1;
@@ -876,6 +950,10 @@
     if (in_fired && burst_left > 0) begin
       burst_left--;
       errors_expected++;
+      burst_edge = cycle + 1;
+      // The bench sends these with the encoder idle, so each is counted CountDelay edges after it.
+      count_lower.push_back(cycle + 1 + CountDelay);
+      count_upper.push_back(cycle + 1 + CountDelay);
       last_progress = cycle;
     end else if (in_fired) begin
       take_entry();
@@ -893,6 +971,11 @@
     end
 
     if (!rst_n && !core_low[0]) core_reset_seen();
+    if (rst_n && core_low[0]) core_release_edge = cycle + 1;
+    if (!rst_n && clear_run) begin
+      zero_first.push_back(cycle + 1);
+      zero_last.push_back(cycle + 1);
+    end
     core_low = {core_low[1:0], !rst_n};
     for (int i = 7; i > 0; i--) status_history[i] = status_history[i-1];
     status_history[0] = status_written;
@@ -937,6 +1020,12 @@
     bit quiet;
     hold = |bus_low;
     quiet = hold || !s_axil_aresetn;
+    if (clear_run && !hold && write_state == ChanAddress && s_axil_awvalid && s_axil_wvalid && s_axil_awready &&
+        s_axil_wready && write_addr_q[write_head%QueueSize] == AddrErrorCount) begin
+      clear_edges.push_back(cycle + 1);
+      zero_first.push_back(cycle + 1);
+      zero_last.push_back(cycle + 3);
+    end
     if (cfg_cycle >= 2 && hold &&
         (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
       fail("AXI4-Lite ready or valid high while the interface is held in reset");
@@ -994,6 +1083,7 @@
       bus_resets++;
     end
     if (s_axil_aresetn && bus_low[0]) bus_release_cfg_edge = cycle + 1;
+    if (!s_axil_aresetn && !bus_low[0]) bus_reset_edge = cycle + 1;
     bus_low = {bus_low[0], !s_axil_aresetn};
   endtask
 
@@ -1261,7 +1351,8 @@
     wait_cycles(64);
     saturated = errors_expected > 16'hFFFF ? 16'hFFFF : errors_expected;
     read_expect(AddrStatus, {16'(status_written), 16'h0000}, RespOkay);
-    read_expect(AddrErrorCount, 32'(saturated), RespOkay);
+    if (clear_run) count_read("once the case has come out", saturated);
+    else read_expect(AddrErrorCount, 32'(saturated), RespOkay);
     check_config_registers();
     $display("idle: STATUS %0d meta-blocks written, ERROR_COUNT %0d", status_written, saturated);
   endtask
@@ -1347,8 +1438,9 @@
       read_expect(bad_addresses[i], 32'h0, RespSlvErr);
     end
     check_config_registers();
-    bus_write(AddrStatus, 32'hFFFF_FFFF, 4'hF, resp);
-    bus_write(AddrErrorCount, 32'hFFFF_FFFF, 4'hF, resp);
+    // The count is zero here, so the write to ERROR_COUNT, which clears it, leaves it as it reads.
+    write_expect(AddrStatus, 32'hFFFF_FFFF, 4'hF, RespOkay);
+    write_expect(AddrErrorCount, 32'hFFFF_FFFF, 4'hF, RespOkay);
     read_expect(AddrStatus, 32'h0, RespOkay);
     read_expect(AddrErrorCount, 32'h0, RespOkay);
     check_config_registers();
@@ -1730,16 +1822,609 @@
     check_idle();
   endtask
 
-  // test selection
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) fail("no +test= given");
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("cases=%s", case_dir));
-    if (case_dir.len() > 0 && case_dir[case_dir.len()-1] != "/") case_dir = {case_dir, "/"};
-    verbose = $test$plusargs("verbose");
+  // ERROR_COUNT clears
+
+  function automatic bit encoder_idle(int block, longint closing);
+    for (int k = 0; k < block; k++) begin
+      if (empty_block[k] && last_entry_edge[k] + 8 > closing) return 1'b0;
+      if (!empty_block[k] && (last_word_edge[k] == Never || last_word_edge[k] + 8 > closing)) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Edges between which a malformed meta-block of the case is counted. One that closes with the encoder
+  // idle is counted CountDelay edges after closing. One that waits is taken after it closes and after
+  // the meta-block ahead offers its first word, and before its own first word or the next one's second
+  // entry, then counted at the edge after. Never stands for an edge not yet bounded.
+  task automatic error_edges(input int block, output longint lower, output longint upper);
+    longint closing;
+    longint taken_lower;
+    longint taken_upper;
+    int previous;
+    lower = Never;
+    upper = Never;
+    closing = long_block(block) ? cut_edge[block] : last_entry_edge[block];
+    if (closing == Never) return;
+    if (encoder_idle(block, closing)) begin
+      lower = closing + CountDelay;
+      upper = closing + CountDelay;
+      return;
+    end
+    taken_lower = closing + 1;
+    previous = previous_block(block);
+    if (previous >= 0 && first_offer_cycle[previous] != Never && first_offer_cycle[previous] > taken_lower)
+      taken_lower = first_offer_cycle[previous];
+    taken_upper = empty_block[block] ? Never : first_offer_cycle[block];
+    if (block + 1 < block_count && !empty_block[block+1] && second_entry_edge[block+1] < taken_upper)
+      taken_upper = second_entry_edge[block+1];
+    lower = taken_lower + 1;
+    if (taken_upper != Never) upper = taken_upper + 1;
+  endtask
+
+  // The count that a read completing at the given edge returns: the meta-blocks counted after the last
+  // edge at which the count was held at zero and before the read's edge, saturated
+  task automatic count_bounds(input longint read_edge, output int lower, output int upper);
+    longint zero_edge;
+    longint low;
+    longint high;
+    zero_edge = -1;
+    foreach (zero_first[i])
+      if (zero_first[i] < read_edge && zero_last[i] > zero_edge) zero_edge = zero_last[i];
+    lower = 0;
+    upper = 0;
+    foreach (count_lower[i]) begin
+      if (count_lower[i] > zero_edge && count_upper[i] < read_edge) lower++;
+      if (count_upper[i] > zero_edge && count_lower[i] < read_edge) upper++;
+    end
+    if (case_counts) begin
+      for (int j = 0; j < block_count; j++) begin
+        if (error_mem[j] != 1) continue;
+        error_edges(j, low, high);
+        if (low > zero_edge && high < read_edge) lower++;
+        if (high > zero_edge && low < read_edge) upper++;
+      end
+    end
+    if (lower > 16'hFFFF) lower = 16'hFFFF;
+    if (upper > 16'hFFFF) upper = 16'hFFFF;
+  endtask
+
+  task automatic check_count(input logic [31:0] data, input longint read_edge, input string what);
+    int lower;
+    int upper;
+    count_bounds(read_edge, lower, upper);
+    if (data[31:16] != 0 || int'(data) < lower || int'(data) > upper) begin
+      foreach (clear_edges[i]) $display("  ERROR_COUNT clear completed at edge %0d", clear_edges[i]);
+      if (lower == upper)
+        fail($sformatf("ERROR_COUNT read %s completed at edge %0d gave %0d, %0d expected", what, read_edge, data,
+                       lower));
+      fail($sformatf("ERROR_COUNT read %s completed at edge %0d gave %0d, %0d to %0d expected", what, read_edge,
+                     data, lower, upper));
+    end
+    if (verbose) $display("ERROR_COUNT read %s at edge %0d: %0d", what, read_edge, data);
+  endtask
+
+  task automatic count_read(input string what, output int value);
+    int ticket;
+    ticket = read_push(AddrErrorCount);
+    wait (read_head > ticket);
+    if (read_lost_q[ticket%QueueSize] || read_resp_q[ticket%QueueSize] != RespOkay)
+      fail($sformatf("ERROR_COUNT read %s answered an error", what));
+    value = int'(read_data_q[ticket%QueueSize]);
+    check_count(read_data_q[ticket%QueueSize], read_accept_q[ticket%QueueSize], what);
+    @(posedge clk);
+  endtask
+
+  task automatic count_expect(input string what, input int expected);
+    int value;
+    count_read(what, value);
+    if (value != expected) fail($sformatf("ERROR_COUNT reads %0d %s, %0d expected", value, what, expected));
+  endtask
+
+  task automatic clear_expect(input logic [31:0] data, input logic [3:0] strobe);
+    logic [1:0] resp;
+    bus_write(AddrErrorCount, data, strobe, resp);
+    if (resp != RespOkay)
+      fail($sformatf("write of %08h to ERROR_COUNT with wstrb %b answered %0d", data, strobe, resp));
+  endtask
+
+  // malformed meta-blocks of one command A, which leave no entries, sent with the encoder idle
+  task automatic send_lone(int count);
+    burst_left = count;
+    wait (burst_left == 0);
+    wait_cycles(64);
+  endtask
+
+  task automatic wait_bus_quiet();
+    wait (write_head == write_tail && read_head == read_tail && burst_left == 0);
+    wait_cycles(8);
+  endtask
+
+  // an AXI4-Lite edge at least the given number of clk cycles ahead (AXI4-Lite edges are the odd ones)
+  function automatic longint axil_cycle_ahead(int ahead);
+    longint target;
+    target = cycle + ahead;
+    if (target % 2 == 0) target++;
+    return target;
+  endfunction
+
+  // clk edges from the cycle in which awvalid and wvalid, or arvalid, rise to the completing edge, with
+  // the interface idle; the planned runs fail where a transfer does not complete as measured here
+  task automatic measure_latency();
+    longint start;
+    wait_bus_quiet();
+    start = axil_cycle_ahead(6);
+    timed_write_addr = AddrStatus;
+    timed_write_data = 32'h0;
+    timed_write_strobe = 4'hF;
+    timed_read_addr = AddrStatus;
+    timed_write_cycle = start;
+    timed_read_cycle = start;
+    wait (cycle > start);
+    wait (write_head > timed_write_ticket && read_head > timed_read_ticket);
+    @(posedge clk);
+    write_latency = int'(write_accept_q[timed_write_ticket%QueueSize] - start);
+    read_latency = int'(read_accept_q[timed_read_ticket%QueueSize] - start);
+    timed_write_cycle = Never;
+    timed_read_cycle = Never;
+    $display("idle interface: write completes %0d clk edges and read %0d after valid rises", write_latency,
+             read_latency);
+    if (write_latency % 2 != 0 || read_latency % 2 != 0 || write_latency < 2 || read_latency < 2)
+      fail("AXI4-Lite transfers complete off the AXI4-Lite edges");
+  endtask
+
+  // A clear planned to complete at edge E, with a lone malformed meta-block counted at E + count_offset
+  // and a read completing at E + read_offset. The bench fails unless all three fall as planned.
+  task automatic planned_clear(input int count_offset, input int read_offset, output longint clear_edge,
+                               output int value);
+    longint start;
+    longint read_edge;
+    wait_bus_quiet();
+    if (read_offset % 2 != 0) fail("reads complete at every second clk edge");
+    start = axil_cycle_ahead(12);
+    clear_edge = start + write_latency;
+    timed_write_addr = AddrErrorCount;
+    timed_write_data = rand32();
+    timed_write_strobe = 4'(rand32());
+    timed_read_addr = AddrErrorCount;
+    timed_write_cycle = start;
+    timed_read_cycle = clear_edge + read_offset - read_latency;
+    timed_entry_edge = clear_edge + count_offset - CountDelay;
+    wait (cycle > start && cycle > timed_read_cycle && cycle > timed_entry_edge);
+    wait (write_head > timed_write_ticket && read_head > timed_read_ticket && burst_left == 0);
+    @(posedge clk);
+    read_edge = read_accept_q[timed_read_ticket%QueueSize];
+    if (write_accept_q[timed_write_ticket%QueueSize] != clear_edge || read_edge != clear_edge + read_offset ||
+        burst_edge != timed_entry_edge)
+      fail($sformatf("planned clear at edge %0d, read at %0d and entry at %0d took place at %0d, %0d and %0d",
+                     clear_edge, clear_edge + read_offset, timed_entry_edge,
+                     write_accept_q[timed_write_ticket%QueueSize], read_edge, burst_edge));
+    if (write_resp_q[timed_write_ticket%QueueSize] != RespOkay)
+      fail($sformatf("write of %08h to ERROR_COUNT with wstrb %b answered %0d", timed_write_data,
+                     timed_write_strobe, write_resp_q[timed_write_ticket%QueueSize]));
+    if (read_resp_q[timed_read_ticket%QueueSize] != RespOkay) fail("ERROR_COUNT read answered an error");
+    value = int'(read_data_q[timed_read_ticket%QueueSize]);
+    check_count(read_data_q[timed_read_ticket%QueueSize], read_edge,
+                $sformatf("at E + %0d with a count at E %s %0d", read_offset, count_offset < 0 ? "-" : "+",
+                          count_offset < 0 ? -count_offset : count_offset));
+    timed_write_cycle = Never;
+    timed_read_cycle = Never;
+    timed_entry_edge = Never;
+    wait_cycles(64);
+  endtask
+
+  task automatic lone_source();
+    int lone;
+    lone = -1;
+    for (int j = 0; j < block_count; j++)
+      if (empty_block[j] && error_mem[j] == 1) lone = j;
+    if (lone < 0) fail("the case has no malformed meta-block that leaves no entries");
+    burst_entry = entry_mem[entry_first[lone]][38:0];
+  endtask
+
+  // two malformed meta-blocks after a clear or reset, read back as 1 and then 2
+  task automatic count_again(input string what);
+    count_expect({"after ", what}, 0);
+    send_lone(1);
+    count_expect({"after ", what, " and one malformed meta-block"}, 1);
+    send_lone(1);
+    count_expect({"after ", what, " and two malformed meta-blocks"}, 2);
+  endtask
+
+  task automatic check_quiet_end();
+    read_expect(AddrStatus, 32'h0, RespOkay);
+    check_config_registers();
+  endtask
+
+  // clears with every wstrb value and random data, then one from saturation
+  task automatic run_clear();
+    logic [31:0] data;
+    int count;
+    lone_source();
+    count = 0;
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      send_lone(1 + strobe % 3);
+      count += 1 + strobe % 3;
+      count_expect("before a clear", count);
+      data = strobe == 0 ? 32'h0 : strobe == 15 ? 32'hFFFF_FFFF : rand32();
+      clear_expect(data, 4'(strobe));
+      count_expect($sformatf("after a clear with wstrb %b and data %08h", 4'(strobe), data), 0);
+      send_lone(1);
+      count_expect("after a clear and one malformed meta-block", 1);
+      count = 1;
+      if (strobe % 4 == 3) begin
+        send_lone(1);
+        count_expect("after a clear and two malformed meta-blocks", 2);
+        count = 2;
+      end
+      check_config_registers();
+    end
+    read_expect(AddrStatus, 32'h0, RespOkay);
+
+    send_lone(16'hFFFF - count);
+    count_expect("at saturation", 16'hFFFF);
+    send_lone(3);
+    count_expect("held at saturation", 16'hFFFF);
+    clear_expect(rand32(), 4'(rand32()));
+    count_again("a clear from saturation");
+    check_quiet_end();
+    $display("ERROR_COUNT cleared with every wstrb value and from saturation");
+  endtask
+
+  // clears and reads at random times while the malformed case is encoded
+  task automatic run_clear_traffic();
+    int value;
+    int lower;
+    int upper;
+    int clears;
+    int wiped;
+    int counted_after;
+    longint low;
+    longint high;
+    longint next_clear;
+    case_counts = 1'b1;
+    feeding = 1'b1;
+    clears = 0;
+    while (out_ptr < word_count || in_ptr < entry_count) begin
+      wait_cycles(rand_range(300, 9000));
+      if (rand32() % 3 != 0) begin
+        clear_expect(rand32(), 4'(rand32()));
+        clears++;
+      end
+      count_read("during traffic", value);
+    end
+    check_idle();
+
+    // how many clears met a count that was certainly there, and were followed by certain counts
+    wiped = 0;
+    counted_after = 0;
+    foreach (clear_edges[i]) begin
+      count_bounds(clear_edges[i], lower, upper);
+      if (lower > 0) wiped++;
+      next_clear = i + 1 < clear_edges.size() ? clear_edges[i+1] : Never;
+      for (int j = 0; j < block_count; j++) begin
+        if (error_mem[j] != 1) continue;
+        error_edges(j, low, high);
+        if (low >= clear_edges[i] + 3 && high < next_clear) begin
+          counted_after++;
+          break;
+        end
+      end
+    end
+    $display("%0d clears in traffic: %0d met a count certainly made, %0d were followed by a certain count", clears,
+             wiped, counted_after);
+    if (clears != clear_edges.size() || wiped == 0 || counted_after == 0)
+      fail("the clears in traffic did not meet counts on both sides");
+  endtask
+
+  // a count at each edge from E - 3 to E + 3, with a read that completes at E
+  task automatic run_clear_edges();
+    longint clear_edge;
+    int value;
+    int base;
+    int beside;
+    lone_source();
+    measure_latency();
+    for (int offset = -3; offset <= 3; offset++) begin
+      send_lone(2 + (offset + 3) % 3);
+      count_read("before a planned clear", base);
+      planned_clear(offset, 0, clear_edge, beside);
+      count_read($sformatf("after a clear with a count at E %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset),
+                 value);
+      $display("clear at edge %0d, count at E %s %0d: %0d before, %0d read at E, %0d after", clear_edge,
+               offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, base, beside, value);
+    end
+    count_read("after the planned clears", value);
+    check_quiet_end();
+  endtask
+
+  // reads that complete at E, E + 2, E + 4 and later, with a count at E + 3
+  task automatic run_clear_reads();
+    longint clear_edge;
+    int value;
+    lone_source();
+    measure_latency();
+    for (int offset = 0; offset <= 8; offset += 2) begin
+      send_lone(2);
+      planned_clear(3, offset, clear_edge, value);
+      $display("clear at edge %0d, count at E + 3: read at E + %0d gave %0d", clear_edge, offset, value);
+    end
+    count_read("after the planned reads", value);
+    check_quiet_end();
+  endtask
+
+  // a clear at the first AXI4-Lite edge that can complete it after each reset ends
+  task automatic run_clear_first();
+    longint start;
+    longint clear_edge;
+    int ticket;
+    int read_ticket;
+    int value;
+    lone_source();
+    measure_latency();
+
+    // rst_n first sampled high at the clear's edge, or one edge before it
+    for (int alignment = 0; alignment < 2; alignment++) begin
+      send_lone(2);
+      count_read("before a core reset", value);
+      if (value == 0) fail("ERROR_COUNT is zero ahead of the clear");
+      wait_bus_quiet();
+      start = axil_cycle_ahead(12) + 1 - alignment;
+      clear_edge = start + 5 + alignment;
+      timed_write_addr = AddrErrorCount;
+      timed_write_data = rand32();
+      timed_write_strobe = 4'(rand32());
+      timed_core_reset_cycle = start;
+      timed_write_cycle = clear_edge - write_latency;
+      wait (cycle > start && cycle > timed_write_cycle);
+      wait (write_head > timed_write_ticket);
+      @(posedge clk);
+      if (write_accept_q[timed_write_ticket%QueueSize] != clear_edge || core_release_edge + alignment != clear_edge)
+        fail($sformatf("clear planned at edge %0d completed at %0d, with rst_n first sampled high at %0d", clear_edge,
+                       write_accept_q[timed_write_ticket%QueueSize], core_release_edge));
+      if (write_resp_q[timed_write_ticket%QueueSize] != RespOkay) fail("clear after a core reset answered an error");
+      timed_write_cycle = Never;
+      timed_core_reset_cycle = Never;
+      wait_core_reset_done();
+      $display("clear at edge %0d, %0d after rst_n is first sampled high", clear_edge, alignment);
+      count_again($sformatf("a clear %0d edges after a core reset", alignment));
+    end
+
+    // the clear and a read queued while s_axil_aresetn is held, so that both start in the first cycle
+    send_lone(2);
+    count_read("before an AXI4-Lite reset", value);
+    if (value == 0) fail("ERROR_COUNT is zero ahead of the clear");
+    wait_bus_quiet();
+    wait_axil_edge();
+    bus_reset_request = 3;
+    wait (!s_axil_aresetn);
+    ticket = write_push(AddrErrorCount, rand32(), 4'(rand32()), 1'b0);
+    read_ticket = read_push(AddrErrorCount);
+    wait (write_head > ticket && read_head > read_ticket);
+    @(posedge clk);
+    if (write_lost_q[ticket%QueueSize] || write_resp_q[ticket%QueueSize] != RespOkay)
+      fail("clear after an AXI4-Lite reset answered an error");
+    if (read_lost_q[read_ticket%QueueSize] || read_resp_q[read_ticket%QueueSize] != RespOkay)
+      fail("ERROR_COUNT read after an AXI4-Lite reset answered an error");
+    check_count(read_data_q[read_ticket%QueueSize], read_accept_q[read_ticket%QueueSize],
+                "beside the first clear after an AXI4-Lite reset");
+    $display("AXI4-Lite reset: clear completed %0d and read %0d clk edges after the first edge that samples it high",
+             write_accept_q[ticket%QueueSize] - bus_release_cfg_edge,
+             read_accept_q[read_ticket%QueueSize] - bus_release_cfg_edge);
+    wait_bus_reset_done();
+    count_again("a clear just after an AXI4-Lite reset");
+    check_quiet_end();
+  endtask
+
+  // each reset alone while a clear is in progress
+  task automatic run_clear_reset();
+    int ticket;
+    int value;
+    lone_source();
+
+    // rst_n first sampled low at E, E + 1 or E + 2
+    for (int offset = 0; offset < 3; offset++) begin
+      send_lone(2);
+      count_read("before a clear and a core reset", value);
+      if (value == 0) fail("ERROR_COUNT is zero ahead of the clear");
+      wait_bus_quiet();
+      clear_core_offset = offset;
+      ticket = write_push(AddrErrorCount, rand32(), 4'(rand32()), 1'b0);
+      watched_write = ticket;
+      wait (write_head > ticket);
+      @(posedge clk);
+      clear_core_offset = -1;
+      if (write_lost_q[ticket%QueueSize] || write_resp_q[ticket%QueueSize] != RespOkay)
+        fail("clear with a core reset answered an error");
+      wait_core_reset_done();
+      if (write_accept_q[ticket%QueueSize] != watched_edge || core_reset_edge != watched_edge + offset)
+        fail($sformatf("clear completed at edge %0d (seen ahead as %0d), rst_n first sampled low at %0d, %0d planned",
+                       write_accept_q[ticket%QueueSize], watched_edge, core_reset_edge, watched_edge + offset));
+      $display("clear at edge %0d, rst_n first sampled low at E + %0d", watched_edge, offset);
+      count_again($sformatf("a core reset at E + %0d", offset));
+    end
+
+    // s_axil_aresetn first sampled low at E, which takes the write without a response, or at E + 2 with
+    // the response held
+    for (int offset = 0; offset <= 2; offset += 2) begin
+      send_lone(2);
+      count_read("before a clear and an AXI4-Lite reset", value);
+      if (value == 0) fail("ERROR_COUNT is zero ahead of the clear");
+      wait_bus_quiet();
+      clear_bus_offset = offset;
+      bus_reset_keep = offset == 0;
+      hold_bready = offset == 2;
+      ticket = write_push(AddrErrorCount, rand32(), 4'(rand32()), 1'b0);
+      watched_write = ticket;
+      wait (write_head > ticket);
+      @(posedge clk);
+      clear_bus_offset = -1;
+      hold_bready = 1'b0;
+      if (!write_lost_q[ticket%QueueSize]) fail("clear answered across an AXI4-Lite reset");
+      wait_bus_reset_done();
+      if (bus_reset_edge != watched_edge + offset)
+        fail($sformatf("s_axil_aresetn first sampled low at edge %0d, %0d planned", bus_reset_edge,
+                       watched_edge + offset));
+      $display("clear at edge %0d, s_axil_aresetn first sampled low at E + %0d", watched_edge, offset);
+      count_again($sformatf("an AXI4-Lite reset at E + %0d", offset));
+    end
+    check_quiet_end();
+  endtask
+
+  // Every further test of a list starts as its own run does: cycle counting from 0, the bench's state
+  // at its start values and both resets asserted. The switch is made after the falling edge of a cycle
+  // that is not an AXI4-Lite edge, so that the next rising edge is one, as the first edge of a run is.
+  task automatic restart_bench();
+    @(posedge clk);
+    while (axil_clk) @(posedge clk);
+    @(negedge clk);
+    #(period_ns / 4.0);
+
+    // ports
+    rst_n = 1'b0;
+    cfg_phase = 1'b1;
+    s_axis_tdata = '0;
+    s_axis_tvalid = 1'b0;
+    s_axis_tlast = 1'b0;
+    m_axis_tready = 1'b0;
+    s_axil_aresetn = 1'b0;
+    s_axil_awaddr = '0;
+    s_axil_awvalid = 1'b0;
+    s_axil_wdata = '0;
+    s_axil_wstrb = '0;
+    s_axil_wvalid = 1'b0;
+    s_axil_bready = 1'b0;
+    s_axil_araddr = '0;
+    s_axil_arvalid = 1'b0;
+    s_axil_rready = 1'b0;
+
+    // run options and clocks
+    case_name = "";
+    junk_bits = 1'b0;
+    stall_mode = 1'b0;
+    scribble = 1'b0;
+    reset_run = 1'b0;
+    blocks_used = 0;
+    cycle_limit = 0;
+    cycle = 0;
+    cfg_cycle = 0;
+    rng = RandomStart;
+
+    // scenario controls
+    feeding = 1'b0;
+    feed_pause = 1'b0;
+    hold_block = -1;
+    out_stall = 1'b0;
+    core_reset_request = 0;
+    core_reset_left = 8;
+    bus_reset_request = 0;
+    bus_reset_left = 4;
+    hold_bready = 1'b0;
+    hold_rready = 1'b0;
+    third_low = 1'b0;
+    burst_left = 0;
+    burst_entry = '0;
+    traffic_on = 1'b0;
+
+    // stream state
+    in_ptr = 0;
+    in_block = 0;
+    in_fired = 1'b0;
+    gap = 0;
+    junk = '0;
+    out_ptr = 0;
+    out_block = 0;
+    resend_base = 0;
+    out_waiting = 1'b0;
+    out_held = '0;
+    mismatches = 0;
+    ready_mode = 0;
+    status_written = 0;
+    errors_expected = 0;
+    last_progress = 0;
+    foreach (status_checks[k]) status_checks[k] = 0;
+    status_polling = 1'b0;
+    poller_done = 1'b1;
+
+    // timed CONTEXT_MODE writes
+    trial_state = TrialIdle;
+    trial_ticket = -1;
+    trial_release = 0;
+    trial_open = 1'b0;
+    trial_block = -1;
+    trials_done = 0;
+
+    // reset state
+    core_low = 3'b111;
+    bus_low = 2'b11;
+    core_reset_edge = -100;
+    bus_release_cfg_edge = -100;
+    core_resets = 0;
+    bus_resets = 0;
+    first_ready_pending = 1'b0;
+    first_access_on_time = 0;
+    first_access_late = 0;
+    core_release_edge = -100;
+    bus_reset_edge = -100;
+
+    // ERROR_COUNT clears and timed actions
+    clear_run = 1'b0;
+    case_counts = 1'b0;
+    count_lower.delete();
+    count_upper.delete();
+    zero_first.delete();
+    zero_last.delete();
+    clear_edges.delete();
+    burst_edge = Never;
+    write_latency = 0;
+    read_latency = 0;
+    timed_write_cycle = Never;
+    timed_write_addr = '0;
+    timed_write_data = '0;
+    timed_write_strobe = '0;
+    timed_write_ticket = -1;
+    timed_read_cycle = Never;
+    timed_read_addr = '0;
+    timed_read_ticket = -1;
+    timed_entry_edge = Never;
+    timed_core_reset_cycle = Never;
+    watched_write = -1;
+    watched_edge = Never;
+    clear_core_offset = -1;
+    clear_bus_offset = -1;
+    bus_reset_cycle = Never;
+    bus_reset_length = 3;
+    bus_reset_keep = 1'b0;
+
+    // AXI4-Lite master
+    write_state = ChanIdle;
+    read_state = ChanIdle;
+    write_tail = 0;
+    write_head = 0;
+    read_tail = 0;
+    read_head = 0;
+    write_wait = 0;
+    read_wait = 0;
+    write_lag = 0;
+    write_hold = 0;
+    read_hold = 0;
+    split_cycles = 0;
+    b_held_cycles = 0;
+    r_held_cycles = 0;
+    prev_awready = 1'b0;
+    prev_arready = 1'b0;
+    b_waiting = 1'b0;
+    b_held = '0;
+    r_waiting = 1'b0;
+    r_held = '0;
+    config_writing = 1'b0;
+    config_last_ticket = 0;
+  endtask
+
+  task automatic run_test();
     case (test_name)
       "reset_core", "reset_bus", "reset_both": case_name = "stalls";
       "backpressure": case_name = "workload";
+      "clear", "clear_traffic", "clear_edges", "clear_reads", "clear_first", "clear_reset": case_name = "malformed";
       default: case_name = test_name;
     endcase
     void'($value$plusargs("case=%s", case_name));
@@ -1761,7 +2446,8 @@
     cycle_limit = 200000 + 45000 * longint'(block_count) + 4 * longint'(entry_count);
     if (stall_mode) cycle_limit = cycle_limit * 3;
     if (reset_run) cycle_limit = cycle_limit + 600000;
-    if (test_name == "malformed") cycle_limit = cycle_limit + 4 * 65536;
+    if (test_name == "malformed" || test_name == "clear") cycle_limit = cycle_limit + 4 * 65536;
+    clear_run = test_name.len() >= 5 && test_name.substr(0, 4) == "clear";
     $display("test %s, seed %0d, clk period %0.3f ns, watchdog %0d cycles", test_name, seed, period_ns,
              cycle_limit);
     loaded = 1'b1;
@@ -1776,13 +2462,51 @@
       "stalls": run_stalls();
       "smoke", "review", "short_after_long", "switch0": run_plain();
       "malformed": run_malformed();
+      "clear": run_clear();
+      "clear_traffic": run_clear_traffic();
+      "clear_edges": run_clear_edges();
+      "clear_reads": run_clear_reads();
+      "clear_first": run_clear_first();
+      "clear_reset": run_clear_reset();
       "modes": run_modes();
       "reset_core": run_reset_core();
       "reset_bus": run_reset_bus();
       "reset_both": run_reset_both();
       default: fail({"unknown test ", test_name});
     endcase
-    $display("%0d words in %0d meta-blocks checked, %0d cycles", word_count, block_count, cycle);
+    if (feeding) $display("%0d words in %0d meta-blocks checked, %0d cycles", word_count, block_count, cycle);
+    else $display("no meta-block of the case sent, %0d cycles", cycle);
+  endtask
+
+  // test selection, one name or several with commas between them
+  initial begin
+    string test_list;
+    string test_names[$];
+    int start;
+    if (!$value$plusargs("test=%s", test_list)) fail("no +test= given");
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", case_dir));
+    if (case_dir.len() > 0 && case_dir[case_dir.len()-1] != "/") case_dir = {case_dir, "/"};
+    verbose = $test$plusargs("verbose");
+
+    start = 0;
+    for (int i = 0; i <= test_list.len(); i++) begin
+      if (i < test_list.len() && test_list[i] != ",") continue;
+      if (i == start) fail({"empty test name in +test=", test_list});
+      test_names.push_back(test_list.substr(start, i - 1));
+      start = i + 1;
+    end
+
+    foreach (test_names[t]) begin
+      // processes forked by the test before
+      if (t > 0) begin
+        disable fork;
+        restart_bench();
+      end
+      test_name = test_names[t];
+      run_test();
+      if (test_names.size() > 1) $display("test %s passed", test_name);
+    end
     $display("BENCH PASS");
     $finish;
   end
