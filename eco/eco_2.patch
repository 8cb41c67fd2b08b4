diff -ruN a/model/sched_model_pkg.sv b/model/sched_model_pkg.sv
--- a/model/sched_model_pkg.sv
+++ b/model/sched_model_pkg.sv
@@ -173,6 +173,7 @@
     longint       written_edge[2][SLOTS];
     store_write_t pending_writes[$];
     bit           reader_half;
+    bit           fresh[2];
     longint       slot_edge[SLOTS];
 
     // running schedule
@@ -273,6 +274,8 @@
         end
       pending_writes.delete();
       reader_half = 1'b0;
+      fresh[0] = 1'b0;
+      fresh[1] = 1'b0;
       foreach (slot_edge[t]) slot_edge[t] = -1;
       running = 1'b0;
       cut = 1'b0;
@@ -394,6 +397,7 @@
     // A store write lands close to the read of its slot
     function bit write_ambiguous(longint n, int slot);
       bit h = reader_half;
+      if (!fresh[h]) return 1'b0;
       if (written[h][slot] && written_edge[h][slot] >= n - 4) return 1'b1;
       foreach (pending_writes[i])
         if (pending_writes[i].half == h && pending_writes[i].slot == slot && pending_writes[i].edge_no <= n + 2)
@@ -519,7 +523,10 @@
       written_edge[w.half][w.slot] = w.edge_no;
     endfunction
 
+    // A half handed to a writer holds the new schedule, and is fresh until
+    // the reader next leaves it
     function void handover(bit h);
+      fresh[h] = 1'b1;
       for (int t = 0; t < rolled_ports; t++)
         if (written[h][t]) begin
           cut_slots++;
@@ -548,7 +555,7 @@
 
     function void read_slot(longint n, int slot, bit hide);
       bit h = reader_half;
-      bit visible = written[h][slot];
+      bit visible = written[h][slot] && fresh[h];
       strobe_t st;
       if (write_ambiguous(n, slot)) begin
         if (!hide && !visible) begin
@@ -588,16 +595,20 @@
       end else begin
         seq_mode = SEQ_PULSE;
       end
+      // A slot is delivered only in the first epoch that reads its half
+      // after its schedule started
+      fresh[reader_half] = 1'b0;
       reader_half = !reader_half;
       sampled = sample_cfg(now, cfg_option);
-      if (start_pending && !running) begin
-        setup_fail($sformatf("boundary at edge %0d falls on the edge after a cut schedule ended", n));
-      end else if (!running) begin
+      if (!running) begin
+        // This also serves a start still pending from a cut schedule, when the
+        // boundary falls on its last write or on the edge after it
         start_schedule(n, sampled);
       end else begin
         if (overruns != COUNT_TOP) overruns++;
         if (cut) begin
-          setup_fail($sformatf("second boundary at edge %0d while a cut schedule drains", n));
+          // A boundary in the drain only requests the start, with the latest
+          // configuration
           start_cfg = sampled;
         end else if (passes_started == 0) begin
           // No row has loaded, so the next schedule starts at this boundary
@@ -717,7 +728,7 @@
           schedule_cycles = 16'(n - sched_start);
         end
       end
-      if (start_pending && n == start_edge) start_schedule(n, start_cfg);
+      if (start_pending && n == start_edge && ev != EV_PULSE && ev != EV_FREE) start_schedule(n, start_cfg);
 
       // sequencer
       if (core_ready) begin
@@ -754,6 +765,10 @@
       for (int i = 0; i < 4; i++) ready[i] = core_ready && lane_buf[i].size() < 2;
       exp_ready = ready;
 
+      // dem_ready is 0 from the edge after the first low sample of rst_n, when
+      // the synchronized reset reaches the lanes
+      if (phase == PH_ASSERT && n >= assert_edge + 1) exp_ready = '0;
+
       // epoch pulse port register
       if (core_ready && pulse && !pulse_prev) pulse_pending = 1'b1;
       pulse_prev = pulse;
@@ -835,6 +850,7 @@
 
     function bit same_as(sched_model o);
       if (acc_set != o.acc_set || reader_half != o.reader_half || running != o.running || cut != o.cut) return 0;
+      if (fresh[0] != o.fresh[0] || fresh[1] != o.fresh[1]) return 0;
       if (start_pending != o.start_pending || start_edge != o.start_edge || sched_start != o.sched_start) return 0;
       if (end_edge != o.end_edge || passes_started != o.passes_started || sched_cfg != o.sched_cfg) return 0;
       if (start_cfg != o.start_cfg || core_cfg != o.core_cfg || arrivals.size() != o.arrivals.size()) return 0;
diff -ruN a/rtl/epoch_seq.sv b/rtl/epoch_seq.sv
--- a/rtl/epoch_seq.sv
+++ b/rtl/epoch_seq.sv
@@ -25,6 +25,7 @@
   output logic         slot_req,
   output logic [5:0]   slot_req_slot,
   output logic         slot_req_half,
+  output logic         reader_stale,
   output logic         half_clear,
   output logic         half_clear_id,
   output logic [15:0]  overruns,
@@ -168,6 +169,17 @@
   assign slot_req_slot = boundary ? 6'd0 : count[10:5] + 6'd1;
   assign slot_req_half = reader_half ^ boundary;
 
+  // Halves that hold nothing to deliver
+  // A boundary that falls while a cut schedule drains moves the reader to a
+  // half that no schedule has taken since the reader left it, so every slot
+  // still written there is an older schedule's, and nothing is delivered until
+  // the next boundary. The flag is loaded at every boundary, before any slot is
+  // read, so it needs no reset.
+  always_ff @(posedge clk) begin
+    if (boundary)
+      reader_stale <= cut;
+  end
+
   // Schedule start and overrun
   // An overrun before row 0 of pass 0 has loaded leaves nothing to drain, so
   // the next schedule starts at that boundary. After any other overrun it
diff -ruN a/rtl/lane_skid.sv b/rtl/lane_skid.sv
--- a/rtl/lane_skid.sv
+++ b/rtl/lane_skid.sv
@@ -25,7 +25,9 @@
   logic [1:0]  count_next;
 
   // Transfers on both sides
-  assign in_ready   = ready_q & ~test_mode;
+  // Ready falls with the synchronized reset, in the first cycle in which the
+  // reset holds the buffer, one edge before the registered ready clears.
+  assign in_ready   = ready_q & rst_n & ~test_mode;
   assign push       = in_valid & in_ready;
   assign head_valid = landing_valid | spill_valid;
   assign head_data  = spill_valid ? spill : landing;
diff -ruN a/rtl/sched.sv b/rtl/sched.sv
--- a/rtl/sched.sv
+++ b/rtl/sched.sv
@@ -59,6 +59,7 @@
   logic         slot_req;
   logic [5:0]   slot_req_slot;
   logic         slot_req_half;
+  logic         reader_stale;
   logic         half_clear;
   logic         half_clear_id;
 
@@ -150,6 +151,7 @@
     .slot_req        (slot_req),
     .slot_req_slot   (slot_req_slot),
     .slot_req_half   (slot_req_half),
+    .reader_stale    (reader_stale),
     .half_clear      (half_clear),
     .half_clear_id   (half_clear_id),
     .overruns        (overruns),
@@ -327,6 +329,7 @@
     .slot_req        (slot_req),
     .slot_req_slot   (slot_req_slot),
     .slot_req_half   (slot_req_half),
+    .read_stale      (reader_stale),
     .sch_perm        (sch_perm),
     .sch_slot        (sch_slot),
     .sch_valid       (sch_valid),
diff -ruN a/rtl/sched_store.sv b/rtl/sched_store.sv
--- a/rtl/sched_store.sv
+++ b/rtl/sched_store.sv
@@ -16,6 +16,7 @@
   input  logic         slot_req,
   input  logic [5:0]   slot_req_slot,
   input  logic         slot_req_half,
+  input  logic         read_stale,
   output logic [447:0] sch_perm,
   output logic [5:0]   sch_slot,
   output logic         sch_valid,
@@ -107,8 +108,9 @@
     read_addr <= {slot_req_half, slot_req_slot};
   end
 
-  // Read only a slot whose written bit is set
-  assign hit = read_valid & written[read_addr];
+  // Read only a slot whose written bit is set, in a half that a schedule has
+  // taken since the reader last left it
+  assign hit = read_valid & ~read_stale & written[read_addr];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/tb/sched_tb.sv b/tb/sched_tb.sv
--- a/tb/sched_tb.sv
+++ b/tb/sched_tb.sv
@@ -2,16 +2,25 @@
 
 `timescale 1ns/1ps
 
-module sched_tb;
+module sched_tb #(
+  parameter int ENGINES = 5
+);
   import sched_model_pkg::*;
 
-  localparam int ENGINES   = 5;
   localparam int RING_NODE = 0;
   localparam int PASSES    = (64 + ENGINES - 1) / ENGINES;
   localparam int SCHED_LEN = 64 * PASSES + 11 + ENGINES;
   localparam int LATENCY   = 4;
   localparam int LAST_PASS_CUT = 64 * (PASSES - 1) + 5;
 
+  // Schedule edges after the start S
+  // Row 0 of pass p loads at S + ROW_LEAD + 64 p. The written bit of engine
+  // 0's slot is set SLOT_WRITE edges after that, and a cut pass ends with its
+  // last write-back at S + 64 p + DRAIN_TAIL + ENGINES.
+  localparam int ROW_LEAD   = 4;
+  localparam int SLOT_WRITE = 70;
+  localparam int DRAIN_TAIL = 72;
+
   // pins
   logic         clk = 1'b0;
   logic         ring_clk = 1'b0;
@@ -33,6 +42,8 @@
   logic [8:0]   scan_in = '0;
   logic [8:0]   scan_out;
 
+  // The design's own ENGINES must equal the bench's, so a bench built with
+  // another count also needs the design built with it
   sched dut (
     .clk            (clk),
     .rst_n          (rst_n),
@@ -114,7 +125,7 @@
   end
 
   // lane stimulus
-  typedef enum int {GEN_NONE, GEN_RANDOM, GEN_ZERO, GEN_BANK} gen_e;
+  typedef enum int {GEN_NONE, GEN_RANDOM, GEN_ZERO, GEN_BANK, GEN_SMALL} gen_e;
 
   bit [31:0]  lane_q[4][$];
   int         lane_rate[4] = '{100, 100, 100, 100};
@@ -167,6 +178,7 @@
     int slots;
     case (gen_mode)
       GEN_ZERO: slots = 0;
+      GEN_SMALL: slots = $urandom_range(gen_max_slots);
       GEN_BANK: begin
         d = gen_bank * 8 + $urandom_range(7);
         slots = $urandom_range(gen_max_slots);
@@ -1679,11 +1691,340 @@
     read_expect(REG_ID, BLOCK_ID + RING_NODE, "ID at the end");
   endtask
 
+  // Overruns while a cut schedule drains
+
+  int drain_strobes;
+  int drain_loaded;
+
+  function automatic int perm_grants(bit [447:0] perm);
+    int count = 0;
+    for (int s = 0; s < rolled_ports; s++) if (perm[7 * s + 6]) count++;
+    return count;
+  endfunction
+
+  // Check that every strobe driven from edges first to last is all-invalid
+  task automatic expect_empty_strobes(longint first, longint last, string what);
+    drain_strobes = 0;
+    drain_loaded = 0;
+    wait_edge(first - 1);
+    while (cyc < last && !finished) begin
+      @(core_done);
+      if (sch_valid) begin
+        int grants = perm_grants(sch_perm);
+        drain_strobes++;
+        if (grants != 0) begin
+          drain_loaded++;
+          if (drain_loaded <= 2)
+            fail($sformatf("%s: slot %0d strobed from edge %0d with %0d grants, expected sch_perm = 0",
+                           what, sch_slot, cyc, grants));
+        end
+      end
+    end
+    if (finished) return;
+    note($sformatf("%s: %0d strobes, %0d of them with grants", what, drain_strobes, drain_loaded));
+  endtask
+
+  task automatic read_cut_counts(output bit [31:0] slots, output bit [31:0] grants, input string what);
+    bit taken_slots;
+    bit taken_grants;
+    status_read(REG_CUT_SLOTS, slots, taken_slots);
+    status_read(REG_CUT_GRANTS, grants, taken_grants);
+    if (finished) return;
+    if (!taken_slots || !taken_grants) fail($sformatf("%s: CUT_SLOTS or CUT_GRANTS read not taken", what));
+    note($sformatf("%s: CUT_SLOTS reads %0d, CUT_GRANTS reads %0d", what, slots, grants));
+  endtask
+
+  task automatic expect_cut_counts(bit [31:0] slots, bit [31:0] grants, bit [31:0] want_slots,
+                                   bit [31:0] want_grants, string what);
+    if (finished) return;
+    if (slots != want_slots || grants != want_grants)
+      fail($sformatf("%s: CUT_SLOTS %0d and CUT_GRANTS %0d, expected %0d and %0d", what, slots, grants,
+                     want_slots, want_grants));
+  endtask
+
+  // Fail when the model is not in the drain that the case is built on
+  function automatic void expect_drain(longint drain_end, string what);
+    sched_model m = core.lead();
+    if (!m.cut || !m.start_pending || m.start_edge != drain_end + 1)
+      fail($sformatf("bench setup: %s, the model has cut %0d and a start pending at edge %0d, expected one at %0d",
+                     what, m.cut, m.start_pending ? m.start_edge : -1, drain_end + 1));
+  endfunction
+
+  // Two boundaries in the drain of a schedule cut at the start of pass 1,
+  // and a third after slot 0 of that schedule is written (case A)
+  task automatic drain_after_write();
+    longint first;
+    longint start;
+    longint overrun;
+    longint late;
+    longint drain_end;
+    longint next;
+    int reached;
+    bit [31:0] slots_before;
+    bit [31:0] grants_before;
+    bit [31:0] slots_after;
+    bit [31:0] grants_after;
+
+    note("reporting 255 slots for every cell, configuration at its reset values");
+    for (int s = 0; s < rolled_ports; s++)
+      for (int d = 0; d < rolled_ports; d++) lane_q[(d / 8) % 4].push_back(report(s, d, 255));
+    wait_lanes_empty();
+    wait_clk(8);
+
+    // Place the boundaries from the start of schedule 1
+    first = cyc + 20;
+    start = first + EPOCH_CYCLES;
+    overrun = start + ROW_LEAD + 64;
+    late = start + ROW_LEAD + SLOT_WRITE + 6;
+    drain_end = start + 64 + DRAIN_TAIL + ENGINES;
+    next = late + EPOCH_CYCLES;
+    reached = int'(overrun - start - 1) / 32 + 1;
+    pulse_at(first - 1);
+    pulse_at(start - 1);
+    pulse_at(overrun - 1);
+    pulse_at(overrun + 1);
+    pulse_at(late - 1);
+    pulse_at(next - 1);
+    note($sformatf("schedule 1 starts at edge %0d, boundaries at %0d, %0d and %0d, drain to %0d",
+                   start, overrun, overrun + 2, late, drain_end));
+
+    wait_edge(overrun + 2);
+    expect_drain(drain_end, "case A after the second boundary");
+
+    // Read the counts once the start at the drain end has handed over the
+    // half of schedule 0, in parallel with the strobe checks
+    fork
+      expect_empty_strobes(overrun + 3, late + 32 * (SLOTS - 1) + 3, "case A, epochs from the first overrun");
+      begin
+        wait_edge(drain_end + 400);
+        read_cut_counts(slots_before, grants_before, "case A after the drain");
+        expect_cut_counts(slots_before, grants_before, SLOTS - reached, 64 * (SLOTS - reached),
+                          "case A, schedule 0 cut off by the short epoch");
+      end
+    join
+    if (finished) return;
+    if (drain_strobes != SLOTS + 2)
+      fail($sformatf("case A: %0d strobes from the first overrun on, expected %0d", drain_strobes, SLOTS + 2));
+
+    // Count passes 0 and 1 of schedule 1, written and never delivered
+    wait_edge(next + 400);
+    read_cut_counts(slots_after, grants_after, "case A after the next boundary");
+    expect_cut_counts(slots_after - slots_before, grants_after - grants_before, 2 * ENGINES, 64 * 2 * ENGINES,
+                      "case A, counts added when the half of schedule 1 is handed over");
+  endtask
+
+  // A boundary that cuts a schedule in a late pass and ends the epoch early,
+  // then a second one in the drain that returns the reader to the half whose
+  // last slots were never reached (case B)
+  task automatic drain_short_epoch();
+    int cut_pass = PASSES - 2;
+    longint first;
+    longint start;
+    longint overrun;
+    longint second;
+    longint drain_end;
+    longint next;
+    int reached;
+    int old_slots = 0;
+    int old_grants = 0;
+    bit [31:0] slots_before;
+    bit [31:0] grants_before;
+    bit [31:0] slots_after;
+    bit [31:0] grants_after;
+    sched_model m;
+
+    note("random reports of 0 to 3 slots on all four lanes, pulses every 2,048 cycles");
+    gen_mode = GEN_SMALL;
+    gen_max_slots = 3;
+    for (int i = 0; i < 4; i++) lane_rate[i] = 100;
+
+    // Place the boundaries from the start of schedule 2
+    first = cyc + 20;
+    start = first + 2 * EPOCH_CYCLES;
+    overrun = start + ROW_LEAD + 64 * cut_pass + 7;
+    second = overrun + 25;
+    drain_end = start + 64 * cut_pass + DRAIN_TAIL + ENGINES;
+    next = second + EPOCH_CYCLES;
+    reached = int'(overrun - start - 1) / 32 + 1;
+    pulse_at(first - 1);
+    pulse_at(first + EPOCH_CYCLES - 1);
+    pulse_at(start - 1);
+    pulse_at(overrun - 1);
+    pulse_at(second - 1);
+    pulse_at(next - 1);
+    note($sformatf("schedule 2 starts at edge %0d and is cut in pass %0d at %0d, second boundary at %0d, drain to %0d",
+                   start, cut_pass, overrun, second, drain_end));
+
+    // Take the grants still in the half of schedule 1 once the reader is back on it
+    wait_edge(second);
+    expect_drain(drain_end, "case B after the second boundary");
+    m = core.lead();
+    for (int t = 0; t < SLOTS; t++)
+      if (m.written[m.reader_half][t]) begin
+        old_slots++;
+        old_grants += m.store_grants[m.reader_half][t];
+      end
+    note($sformatf("slots %0d to 63 of schedule 1 were never reached, %0d of their grants are in the store",
+                   reached, old_grants));
+    if (old_slots != SLOTS - reached)
+      fail($sformatf("bench setup: %0d slots of schedule 1 left in the store, expected %0d", old_slots, SLOTS - reached));
+
+    fork
+      expect_empty_strobes(second + 3, second + 32 * (SLOTS - 1) + 3, "case B, epoch from the second boundary");
+      begin
+        wait_edge(drain_end + 400);
+        read_cut_counts(slots_before, grants_before, "case B after the drain");
+      end
+    join
+    if (finished) return;
+    if (drain_strobes != SLOTS)
+      fail($sformatf("case B: %0d strobes in the epoch from the second boundary, expected %0d", drain_strobes, SLOTS));
+
+    wait_edge(next + 400);
+    read_cut_counts(slots_after, grants_after, "case B after the next boundary");
+    expect_cut_counts(slots_after - slots_before, grants_after - grants_before, 32'(SLOTS - reached), 32'(old_grants),
+                      "case B, counts added when the half of schedule 1 is handed over");
+    gen_mode = GEN_NONE;
+  endtask
+
+  // Boundaries on the last edge of a drain and on the edge after it. Neither
+  // is an overrun, and each starts the next schedule itself.
+  task automatic drain_end_edges();
+    longint start;
+    longint overrun;
+    longint drain_end;
+    bit [31:0] value;
+    bit taken;
+
+    note("reports of up to 3 slots, then boundaries on the last edge of a drain and on the edge after it");
+    push_cells(600, 3);
+    start = cyc + 20;
+    pulse_at(start - 1);
+    for (int k = 0; k < 2; k++) begin
+      overrun = start + ROW_LEAD + 64;
+      drain_end = start + 64 + DRAIN_TAIL + ENGINES;
+      pulse_at(overrun - 1);
+      pulse_at(drain_end + k - 1);
+      pulse_at(drain_end + k + EPOCH_CYCLES - 1);
+      wait_edge(overrun);
+      expect_drain(drain_end, "drain end");
+      wait_edge(drain_end + k);
+      note($sformatf("boundary at edge %0d, %0s", drain_end + k, k == 0 ? "the last edge of the drain" : "the edge after the drain"));
+      start = drain_end + k + EPOCH_CYCLES;
+      wait_edge(start);
+    end
+
+    // Read the counts, which the model checks
+    foreach (count_regs[i]) begin
+      status_read(count_regs[i], value, taken);
+      note($sformatf("register %02h reads %0d", count_regs[i], value));
+    end
+  endtask
+
+  task automatic test_drain();
+    power_up();
+    drain_cases();
+  endtask
+
+  task automatic drain_cases();
+    string which = "all";
+    void'($value$plusargs("drain_case=%s", which));
+    if (which == "all" || which == "a") begin
+      note("case A: boundaries in the drain of a schedule cut at the start of pass 1");
+      drain_after_write();
+    end
+    if (which == "all" || which == "b") begin
+      if (which == "all") begin
+        core_reset(32);
+        wait_ready();
+      end
+      note("case B: a boundary in the drain of a schedule cut by a short epoch");
+      drain_short_epoch();
+    end
+    if (which == "all" || which == "end") begin
+      if (which == "all") begin
+        core_reset(32);
+        wait_ready();
+      end
+      drain_end_edges();
+    end
+  endtask
+
+  // dem_ready at the synchronized reset
+
+  task automatic test_ready_reset();
+    power_up();
+    ready_reset_cases();
+  endtask
+
+  task automatic ready_reset_cases();
+    real phases[4] = '{0.15, 0.4, 0.65, 0.9};
+    start_pulses(cyc + 20, EPOCH_CYCLES);
+    wait_epochs(1);
+    foreach (phases[k]) begin
+      longint fall_edge;
+      bit [3:0] seen[3];
+
+      // Give each lane its own bank pairs, so that every report is granted at
+      // once and dem_ready stays 1111 until the reset
+      wait_counter(SCHED_LEN + 200);
+      for (int i = 0; i < 4; i++) begin
+        lane_q[i].delete();
+        repeat (400) lane_q[i].push_back(report($urandom_range(63), 8 * i + $urandom_range(7), $urandom_range(2)));
+        lane_rate[i] = 100;
+      end
+      wait_clk(40);
+
+      @(negedge clk);
+      #(clk_period * phases[k]);
+      rst_n = 1'b0;
+      fall_edge = cyc + 1;
+      stop_pulses();
+      seen[0] = dem_ready;
+      wait_edge(fall_edge);
+      seen[1] = dem_ready;
+      wait_edge(fall_edge + 1);
+      seen[2] = dem_ready;
+      note($sformatf("rst_n fell before edge %0d: dem_ready %b, %b and %b in the cycles that end at edges %0d, %0d and %0d",
+                     fall_edge, seen[0], seen[1], seen[2], fall_edge, fall_edge + 1, fall_edge + 2));
+      if (seen[0] != 4'hF) fail($sformatf("bench setup: dem_ready %b before the reset, expected 1111", seen[0]));
+      if (seen[2] != 4'h0)
+        fail($sformatf("dem_ready %b in the cycle that ends at edge %0d, two edges after the first low sample of rst_n, expected 0000",
+                       seen[2], fall_edge + 2));
+
+      // Hold the reset for 32 cycles, with dem_ready 0 throughout
+      while (cyc < fall_edge + 31) begin
+        @(core_done);
+        if (dem_ready != 4'h0) fail($sformatf("dem_ready %b in reset, after edge %0d", dem_ready, cyc));
+      end
+      #(clk_period * 0.2);
+      rst_n = 1'b1;
+      clear_tallies();
+      note("rst_n released");
+      wait_ready();
+      start_pulses(cyc + 20, EPOCH_CYCLES);
+      wait_epochs(1);
+    end
+  endtask
+
   bit [5:0] other_nodes[3] = '{6'd1, 6'd17, 6'd63};
   int       bad_lengths[9] = '{1, 2, 3, 4, 5, 6, 8, 9, 14};
   bit [7:0] bad_reads[5] = '{8'h07, 8'h0F, 8'h17, 8'h80, 8'hFF};
   bit [7:0] bad_writes[7] = '{8'h00, 8'h10, 8'h13, 8'h16, 8'h07, 8'h17, 8'hFF};
 
+  // Start a further part of a run from a core reset, with the lanes idle and
+  // the default configuration committed
+  task automatic after_test(string what);
+    if (finished) return;
+    note($sformatf("then %s", what));
+    stop_pulses();
+    gen_mode = GEN_NONE;
+    for (int i = 0; i < 4; i++) lane_q[i].delete();
+    commit_cfg(default_cfg());
+    core_reset(32);
+    wait_ready();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -1692,11 +2033,21 @@
       "config":   test_config();
       "ingest":   test_ingest();
       "residue":  test_residue();
-      "resets":   test_resets();
-      "pulses":   test_pulses();
+      "resets": begin
+        test_resets();
+        after_test("core resets with every lane offering");
+        ready_reset_cases();
+      end
+      "pulses": begin
+        test_pulses();
+        after_test("boundaries in overrun drains");
+        drain_cases();
+      end
       "ring":     test_ring();
       "crossing": test_crossing();
       "saturation": test_saturation();
+      "drain":    test_drain();
+      "ready_reset": test_ready_reset();
       default:    fail({"unknown test ", test_name});
     endcase
   endtask
