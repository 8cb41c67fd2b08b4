// Core unit testbench

module core_tb #(
  parameter int ENGINES = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PASSES      = (64 + ENGINES - 1) / ENGINES;
  localparam int FULL_LENGTH = 64 * PASSES + 11 + ENGINES;
  localparam int LOG_DEPTH   = 40000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int   edge_count = 0;
  int   errors = 0;

  always #1 clk = ~clk;
  always #4 ring_clk = ~ring_clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Wait for the negedge after a given edge
  task automatic wait_edge(input int target);
    while (edge_count < target)
      @(negedge clk);
    if (edge_count != target) begin
      $display("ERROR: wait for edge %0d passed at %0d", target, edge_count);
      errors++;
    end
  endtask

  task automatic fail(input string message);
    $display("ERROR: %s (edge %0d)", message, edge_count);
    errors++;
  endtask

  // Bank pair

  logic        bp_rst_n = 1'b0;
  logic        bp_acc_set = 1'b0;
  logic        bp_sweep_valid = 1'b0;
  logic [5:0]  bp_sweep_addr = '0;
  logic        bp_upd_valid = 1'b0;
  logic [5:0]  bp_upd_addr = '0;
  logic [2:0]  bp_upd_byte = '0;
  logic [7:0]  bp_upd_amount = '0;
  logic        bp_row_valid = 1'b0;
  logic [5:0]  bp_row_addr = '0;
  logic        bp_row_set = 1'b0;
  logic [63:0] bp_row_data;
  logic        bp_wb_valid = 1'b0;
  logic        bp_wb_fold = 1'b0;
  logic        bp_wb_set = 1'b0;
  logic [5:0]  bp_wb_addr = '0;
  logic [63:0] bp_wb_data = '0;

  logic [63:0] bp_ref [2][64];
  bit          bp_acc = 1'b0;

  bank_pair u_pair (
    .clk         (clk),
    .rst_n       (bp_rst_n),
    .scan_en     (1'b0),
    .acc_set     (bp_acc_set),
    .sweep_valid (bp_sweep_valid),
    .sweep_addr  (bp_sweep_addr),
    .upd_valid   (bp_upd_valid),
    .upd_addr    (bp_upd_addr),
    .upd_byte    (bp_upd_byte),
    .upd_amount  (bp_upd_amount),
    .row_valid   (bp_row_valid),
    .row_addr    (bp_row_addr),
    .row_set     (bp_row_set),
    .row_data    (bp_row_data),
    .wb_valid    (bp_wb_valid),
    .wb_fold     (bp_wb_fold),
    .wb_set      (bp_wb_set),
    .wb_addr     (bp_wb_addr),
    .wb_data     (bp_wb_data)
  );

  // Drive half a cycle after the edge, so that no stimulus changes with the gated clocks
  task automatic step();
    @(posedge clk);
    #0.5;
  endtask

  function automatic logic [7:0] saturate(input int value);
    return value > 255 ? 8'hff : 8'(value);
  endfunction

  function automatic logic [63:0] add_words(input logic [63:0] base, input logic [63:0] addend);
    logic [63:0] result;
    for (int j = 0; j < 8; j++)
      result[8*j +: 8] = saturate(int'(base[8*j +: 8]) + int'(addend[8*j +: 8]));
    return result;
  endfunction

  // Take one off every non-zero cell, as a pass of engines would at most
  function automatic logic [63:0] decrement_word(input logic [63:0] word);
    logic [63:0] result;
    for (int j = 0; j < 8; j++)
      result[8*j +: 8] = word[8*j +: 8] == 8'd0 ? 8'd0 : word[8*j +: 8] - 8'd1;
    return result;
  endfunction

  // Drive one ingest update for the cycle after this edge
  task automatic bp_drive_update(input bit enable, input int addr, input int byte_index, input int amount);
    bp_upd_valid  <= enable;
    bp_upd_addr   <= 6'(addr);
    bp_upd_byte   <= 3'(byte_index);
    bp_upd_amount <= 8'(amount);
    if (enable)
      bp_ref[bp_acc][addr][8*byte_index +: 8] = saturate(int'(bp_ref[bp_acc][addr][8*byte_index +: 8]) + amount);
  endtask

  task automatic bp_random_update(input int addr_range, input int amount_range);
    int addr;
    addr = $urandom_range(addr_range - 1);
    if (addr_range == 4 && addr == 3)
      addr = 63;
    bp_drive_update(1'b1, addr, $urandom_range(7), $urandom_range(amount_range));
  endtask

  task automatic bp_idle(input int cycles);
    repeat (cycles) begin
      step();
      bp_upd_valid <= 1'b0;
      bp_row_valid <= 1'b0;
      bp_wb_valid  <= 1'b0;
    end
  endtask

  // Read every row of one set through the row port and compare
  task automatic bp_readout(input bit set, input string label);
    int mismatches = 0;
    for (int c = 0; c < 64 + 2; c++) begin
      step();
      bp_upd_valid <= 1'b0;
      bp_wb_valid  <= 1'b0;
      bp_row_valid <= c < 64;
      bp_row_addr  <= 6'(c);
      bp_row_set   <= set;
      @(negedge clk);
      if (c >= 2 && bp_row_data !== bp_ref[set][c - 2]) begin
        if (mismatches < 4)
          $display("ERROR: %s set %0d row %0d is %h, expected %h", label, set, c - 2, bp_row_data, bp_ref[set][c - 2]);
        mismatches++;
      end
    end
    errors += mismatches;
    $display("  %s: set %0d read back, %0d mismatches", label, set, mismatches);
  endtask

  // Clear sweep as the sequencer issues it
  task automatic bp_sweep();
    for (int a = 0; a < 64; a++) begin
      step();
      bp_sweep_valid <= 1'b1;
      bp_sweep_addr  <= 6'(a);
      bp_ref[0][a] = '0;
      bp_ref[1][a] = '0;
    end
    step();
    bp_sweep_valid <= 1'b0;
  endtask

  // One pass over the scheduled set at the schedule's timing, with ingest into the other set
  // Row s loads at cycle s, its write-back station at s + 4 + ENGINES. Ingest stops
  // for the fold rows, whose updates enter X one edge after the station.
  task automatic bp_pass(input bit fold, input int addr_range, input int amount_range, input string label);
    logic [63:0] expected [64];
    logic [63:0] word;
    bit          sched_set;
    int          mismatches = 0;
    sched_set = ~bp_acc;
    for (int c = 0; c < 64 + 8 + ENGINES; c++) begin
      int s;
      step();
      if (c < 64) begin
        bp_row_valid <= 1'b1;
        bp_row_addr  <= 6'(c);
        bp_row_set   <= sched_set;
        expected[c] = bp_ref[sched_set][c];
      end else begin
        bp_row_valid <= 1'b0;
      end

      s = c - 4 - ENGINES;
      if (s >= 0 && s < 64) begin
        word = decrement_word(expected[s]);
        bp_wb_valid <= 1'b1;
        bp_wb_fold  <= fold;
        bp_wb_set   <= sched_set;
        bp_wb_addr  <= 6'(s);
        bp_wb_data  <= word;
        if (fold) begin
          bp_ref[~sched_set][s] = add_words(bp_ref[~sched_set][s], word);
          bp_ref[sched_set][s]  = '0;
        end else begin
          bp_ref[sched_set][s] = word;
        end
      end else begin
        bp_wb_valid <= 1'b0;
      end

      if (fold && s >= 0 && s < 64)
        bp_drive_update(1'b0, 0, 0, 0);
      else if ($urandom_range(3) != 0)
        bp_random_update(addr_range, amount_range);
      else
        bp_drive_update(1'b0, 0, 0, 0);

      @(negedge clk);
      if (c >= 2 && c < 66 && bp_row_data !== expected[c - 2]) begin
        if (mismatches < 4)
          $display("ERROR: %s row %0d is %h, expected %h", label, c - 2, bp_row_data, expected[c - 2]);
        mismatches++;
      end
    end
    errors += mismatches;
    $display("  %s: pass over set %0d, fold %0d, %0d row mismatches", label, sched_set, fold, mismatches);
  endtask

  // Toggle the accumulating set as a schedule start does
  task automatic bp_switch_set();
    step();
    bp_acc = ~bp_acc;
    bp_acc_set <= bp_acc;
    bp_random_update(4, 3);
    repeat (3) begin
      step();
      bp_random_update(4, 3);
    end
  endtask

  task automatic bank_pair_test();
    $display("Bank pair: sweep after reset");
    bp_rst_n = 1'b0;
    bp_idle(4);
    step();
    bp_rst_n <= 1'b1;
    bp_sweep();
    bp_readout(1'b0, "sweep");
    bp_readout(1'b1, "sweep");

    $display("Bank pair: back-to-back updates of one word");
    for (int n = 0; n < 6; n++) begin
      step();
      bp_drive_update(1'b1, 10, 2, n + 1);
    end
    for (int n = 0; n < 8; n++) begin
      step();
      bp_drive_update(1'b1, 11, n, 3 * n + 1);
    end
    for (int distance = 2; distance <= 5; distance++) begin
      for (int n = 0; n < 3; n++) begin
        step();
        bp_drive_update(1'b1, 12, distance, 7);
        for (int gap = 1; gap < distance; gap++) begin
          step();
          bp_drive_update(1'b1, 20 + gap, gap, 1);
        end
      end
    end
    step();
    bp_drive_update(1'b1, 13, 5, 200);
    step();
    bp_drive_update(1'b1, 13, 5, 100);
    step();
    bp_drive_update(1'b1, 13, 5, 0);
    step();
    bp_drive_update(1'b1, 13, 4, 255);
    bp_idle(4);
    bp_readout(1'b0, "directed");

    $display("Bank pair: random updates on four words");
    for (int n = 0; n < 3000; n++) begin
      step();
      if ($urandom_range(7) != 0)
        bp_random_update(4, n < 2000 ? 2 : 255);
      else
        bp_drive_update(1'b0, 0, 0, 0);
    end
    bp_idle(4);
    bp_readout(1'b0, "random");

    $display("Bank pair: schedule passes with ingest into the other set");
    bp_switch_set();
    bp_pass(1'b0, 4, 3, "write-back");
    bp_pass(1'b0, 64, 3, "write-back");
    bp_pass(1'b1, 4, 3, "fold");
    bp_idle(4);
    bp_readout(1'b0, "after fold");
    bp_readout(1'b1, "after fold");
    bp_switch_set();
    bp_pass(1'b1, 64, 255, "fold");
    bp_switch_set();
    bp_pass(1'b1, 4, 40, "fold");
    bp_idle(4);
    bp_readout(1'b0, "after folds");
    bp_readout(1'b1, "after folds");

    $display("Bank pair: sweep after a second reset");
    step();
    bp_rst_n <= 1'b0;
    bp_acc_set <= 1'b0;
    bp_acc = 1'b0;
    bp_idle(6);
    step();
    bp_rst_n <= 1'b1;
    bp_sweep();
    bp_readout(1'b0, "second sweep");
    bp_readout(1'b1, "second sweep");
  endtask

  // Lanes and ingest crossbar

  logic         ig_rst_n = 1'b0;
  logic         ig_core_ready = 1'b0;
  logic         ig_enable = 1'b0;
  logic         ig_test_mode = 1'b0;
  logic [3:0]   ig_valid = '0;
  logic [127:0] ig_data = '0;
  logic [3:0]   ig_ready;
  logic [3:0]   ig_head_valid;
  logic [127:0] ig_head_data;
  logic [3:0]   ig_pop;
  logic [7:0]   ig_upd_valid;
  logic [47:0]  ig_upd_addr;
  logic [23:0]  ig_upd_byte;
  logic [63:0]  ig_upd_amount;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane++) begin : g_lane
      lane_skid u_lane (
        .clk        (clk),
        .rst_n      (ig_rst_n),
        .core_ready (ig_core_ready),
        .test_mode  (ig_test_mode),
        .in_valid   (ig_valid[lane]),
        .in_data    (ig_data[32*lane +: 32]),
        .in_ready   (ig_ready[lane]),
        .head_valid (ig_head_valid[lane]),
        .head_data  (ig_head_data[32*lane +: 32]),
        .pop        (ig_pop[lane])
      );
    end
  endgenerate

  ingest_xbar u_xbar (
    .clk           (clk),
    .rst_n         (ig_rst_n),
    .ingest_enable (ig_enable),
    .head_valid    (ig_head_valid),
    .head_data     (ig_head_data),
    .pop           (ig_pop),
    .upd_valid     (ig_upd_valid),
    .upd_addr      (ig_upd_addr),
    .upd_byte      (ig_upd_byte),
    .upd_amount    (ig_upd_amount)
  );

  // Compare the lanes and the crossbar with the rules of the interface, cycle by cycle
  task automatic ingest_test();
    logic [31:0] model_queue [4][$];
    int          model_ptr [8];
    bit          ready_allowed;
    int          bad = 0;
    int          transfers = 0;
    int          grants = 0;

    $display("Lanes and crossbar: random reports against the handshake and priority rules");
    for (int b = 0; b < 8; b++)
      model_ptr[b] = 0;
    ready_allowed = 1'b0;
    step();
    step();
    ig_rst_n = 1'b1;
    for (int c = 0; c < 4000; c++) begin
      logic [3:0] expected_ready;
      logic [3:0] expected_pop;
      step();
      ig_core_ready = c >= 20 && !(c >= 3000 && c < 3005);
      ig_test_mode  = c >= 3500 && c < 3510;
      ig_enable     = c >= 30 && ($urandom_range(9) != 0) && !(c >= 1500 && c < 1564);
      ig_rst_n = !(c >= 3000 && c < 3005);
      for (int i = 0; i < 4; i++) begin
        ig_valid[i] = $urandom_range(3) != 0;
        ig_data[32*i +: 32] = {$urandom_range(3) == 0 ? 2'b11 : 2'b00, 6'($urandom_range(63)), 2'($urandom_range(3)),
                               3'($urandom_range(c < 2000 ? 2 : 7)), 3'($urandom_range(7)),
                               $urandom_range(3) == 0 ? 16'($urandom) : 16'($urandom_range(300))};
      end

      @(negedge clk);

      // A synchronous reset clears everything at the end of the cycle
      if (!ig_rst_n) begin
        for (int i = 0; i < 4; i++)
          model_queue[i].delete();
        for (int b = 0; b < 8; b++)
          model_ptr[b] = 0;
        ready_allowed = 1'b0;
        continue;
      end

      for (int i = 0; i < 4; i++)
        expected_ready[i] = ready_allowed && !ig_test_mode && model_queue[i].size() < 2;
      expected_pop = '0;
      for (int b = 0; b < 8; b++) begin
        int          winner;
        logic [31:0] head;
        winner = -1;
        for (int offset = 0; offset < 4 && winner < 0; offset++) begin
          int i;
          i = (model_ptr[b] + offset) % 4;
          if (ig_enable && model_queue[i].size() != 0 && model_queue[i][0][21:19] == 3'(b))
            winner = i;
        end
        if (winner < 0) begin
          if (ig_upd_valid[b]) begin
            if (bad < 6) $display("ERROR: crossbar grants pair %0d with no request at cycle %0d", b, c);
            bad++;
          end
        end else begin
          head = model_queue[winner][0];
          expected_pop[winner] = 1'b1;
          if (!ig_upd_valid[b] || ig_upd_addr[6*b +: 6] != head[29:24] || ig_upd_byte[3*b +: 3] != head[18:16]
              || ig_upd_amount[8*b +: 8] != (head[15:0] > 255 ? 8'hff : head[7:0])) begin
            if (bad < 6) $display("ERROR: pair %0d update at cycle %0d does not match lane %0d", b, c, winner);
            bad++;
          end
          model_ptr[b] = (winner + 1) % 4;
          grants++;
        end
      end
      if (ig_ready !== expected_ready || ig_pop !== expected_pop) begin
        if (bad < 6) $display("ERROR: cycle %0d ready %b pop %b, expected %b %b", c, ig_ready, ig_pop, expected_ready, expected_pop);
        bad++;
      end

      // Apply the edge: grants leave, transfers arrive
      for (int i = 0; i < 4; i++) begin
        if (expected_pop[i])
          void'(model_queue[i].pop_front());
        if (ig_valid[i] && ig_ready[i]) begin
          model_queue[i].push_back(ig_data[32*i +: 32]);
          transfers++;
        end
      end
      ready_allowed = ig_core_ready;
    end
    errors += bad;
    $display("  lanes and crossbar: %0d transfers, %0d grants, %0d errors", transfers, grants, bad);
  endtask

  // Epoch sequencer

  logic         seq_rst_n = 1'b0;
  logic         seq_pulse = 1'b0;
  logic [128:0] seq_config = 129'd1;
  logic         seq_enable;
  logic [63:0]  seq_mask;
  logic [63:0]  seq_thresholds;
  logic         seq_half;
  logic         seq_acc_set;
  logic         seq_core_ready;
  logic         seq_ingest_enable;
  logic         seq_sweep_valid;
  logic [5:0]   seq_sweep_addr;
  logic         seq_row_valid;
  logic [5:0]   seq_row_addr;
  logic         seq_row_set;
  logic [4:0]   seq_row_pass;
  logic         seq_row_first;
  logic         seq_row_fold;
  logic         seq_slot_req;
  logic [5:0]   seq_slot_req_slot;
  logic         seq_slot_req_half;
  logic         seq_half_clear;
  logic         seq_half_clear_id;
  logic [15:0]  seq_overruns;
  logic [15:0]  seq_short_epochs;
  logic [31:0]  seq_epochs;
  logic [15:0]  seq_schedule_cycles;

  epoch_seq #(
    .ENGINES (ENGINES)
  ) u_seq (
    .clk             (clk),
    .rst_n           (seq_rst_n),
    .epoch_pulse     (seq_pulse),
    .core_config     (seq_config),
    .sch_enable      (seq_enable),
    .sch_mask        (seq_mask),
    .sch_thresholds  (seq_thresholds),
    .sch_half        (seq_half),
    .acc_set         (seq_acc_set),
    .core_ready      (seq_core_ready),
    .ingest_enable   (seq_ingest_enable),
    .sweep_valid     (seq_sweep_valid),
    .sweep_addr      (seq_sweep_addr),
    .row_valid       (seq_row_valid),
    .row_addr        (seq_row_addr),
    .row_set         (seq_row_set),
    .row_pass        (seq_row_pass),
    .row_first       (seq_row_first),
    .row_fold        (seq_row_fold),
    .slot_req        (seq_slot_req),
    .slot_req_slot   (seq_slot_req_slot),
    .slot_req_half   (seq_slot_req_half),
    .half_clear      (seq_half_clear),
    .half_clear_id   (seq_half_clear_id),
    .overruns        (seq_overruns),
    .short_epochs    (seq_short_epochs),
    .epochs          (seq_epochs),
    .schedule_cycles (seq_schedule_cycles)
  );

  // Logs by edge: registered outputs after the edge, requests in the cycle ending at the edge
  int  row_log    [LOG_DEPTH];
  int  slot_log   [LOG_DEPTH];
  bit  open_log   [LOG_DEPTH];
  bit  acc_log    [LOG_DEPTH];
  int  clear_log  [LOG_DEPTH];
  int  sweep_log  [LOG_DEPTH];
  int  config_log [LOG_DEPTH];
  int  count_log  [LOG_DEPTH][4];

  always @(negedge clk) begin
    if (edge_count + 1 < LOG_DEPTH) begin
      row_log[edge_count]       <= seq_row_valid ? (1 << 16) | (int'(seq_row_fold) << 15) | (int'(seq_row_first) << 14)
                                                   | (int'(seq_row_set) << 13) | (int'(seq_row_pass) << 6) | int'(seq_row_addr) : 0;
      slot_log[edge_count + 1]  <= seq_slot_req ? (1 << 8) | (int'(seq_slot_req_half) << 6) | int'(seq_slot_req_slot) : 0;
      open_log[edge_count + 1]  <= seq_ingest_enable;
      acc_log[edge_count]       <= seq_acc_set;
      clear_log[edge_count]     <= seq_half_clear ? 2 | int'(seq_half_clear_id) : 0;
      sweep_log[edge_count + 1] <= seq_sweep_valid ? 64 | int'(seq_sweep_addr) : 0;
      config_log[edge_count]    <= (int'(seq_enable) << 16) | int'(seq_mask[15:0]);
      count_log[edge_count][0]  <= int'(seq_epochs);
      count_log[edge_count][1]  <= int'(seq_short_epochs);
      count_log[edge_count][2]  <= int'(seq_overruns);
      count_log[edge_count][3]  <= int'(seq_schedule_cycles);
    end
  end

  // Pulse whose boundary edge is the given edge, held for a number of cycles
  task automatic pulse_for(input int boundary_edge, input int length);
    wait_edge(boundary_edge - 2);
    seq_pulse = 1'b1;
    wait_edge(boundary_edge - 2 + length);
    seq_pulse = 1'b0;
  endtask

  // Slot requests from boundary B for slots first to last, none in between
  task automatic check_slots(input int boundary_edge, input int first, input int last, input bit half, input string label);
    int bad = 0;
    for (int e = boundary_edge + 32 * first; e <= boundary_edge + 32 * last; e++) begin
      int expected;
      expected = 0;
      if ((e - boundary_edge) % 32 == 0)
        expected = (1 << 8) | (int'(half) << 6) | ((e - boundary_edge) / 32);
      if (slot_log[e] != expected) begin
        if (bad < 4)
          $display("ERROR: %s: slot request at edge %0d is %h, expected %h", label, e, slot_log[e], expected);
        bad++;
      end
    end
    errors += bad;
    $display("  %s: slots %0d to %0d from edge %0d, %0d errors", label, first, last, boundary_edge, bad);
  endtask

  task automatic check_no_slots(input int first_edge, input int last_edge, input string label);
    for (int e = first_edge; e <= last_edge; e++) begin
      if (slot_log[e] != 0) begin
        $display("ERROR: %s: slot request at edge %0d", label, e);
        errors++;
      end
    end
  endtask

  // Start at S: written bits handed over, set toggled, rows of the passes, ingest hold-off
  task automatic check_schedule(input int start_edge, input int passes, input bit writer, input string label);
    int  bad = 0;
    bit  sched_set;
    bit  fold;
    fold = passes == PASSES;
    sched_set = ~acc_log[start_edge];
    if (clear_log[start_edge] != (2 | int'(writer))) begin
      $display("ERROR: %s: no half clear of half %0d at S = %0d", label, writer, start_edge);
      bad++;
    end
    if (clear_log[start_edge - 1] != 0 || clear_log[start_edge + 1] != 0) begin
      $display("ERROR: %s: half clear is not one cycle", label);
      bad++;
    end
    if (acc_log[start_edge] == acc_log[start_edge - 1]) begin
      $display("ERROR: %s: accumulating set did not toggle at S = %0d", label, start_edge);
      bad++;
    end
    for (int e = start_edge; e < start_edge + 4 + 64 * passes + 4; e++) begin
      int index;
      int expected;
      index = e - start_edge - 4;
      expected = 0;
      if (index >= 0 && index < 64 * passes)
        expected = (1 << 16) | (int'(index / 64 == PASSES - 1) << 15) | (int'(index % 64 == 0) << 14)
                   | (int'(sched_set) << 13) | ((index / 64) << 6) | (index % 64);
      if (row_log[e] != expected) begin
        if (bad < 4)
          $display("ERROR: %s: row register at edge %0d is %h, expected %h", label, e, row_log[e], expected);
        bad++;
      end
    end
    for (int e = start_edge + 1; e < start_edge + 64 * passes + 20 + ENGINES; e++) begin
      bit expected;
      expected = !(fold && e >= start_edge + 64 * PASSES - 55 + ENGINES && e <= start_edge + 64 * PASSES + 8 + ENGINES);
      if (open_log[e] != expected) begin
        if (bad < 4)
          $display("ERROR: %s: ingest enable in the cycle ending at %0d is %0d", label, e, open_log[e]);
        bad++;
      end
    end
    errors += bad;
    $display("  %s: S = %0d, %0d passes, %0d errors", label, start_edge, passes, bad);
  endtask

  // Counts after a given edge
  task automatic check_counts(input int at_edge, input int epochs, input int short_epochs, input int overruns, input int length,
                              input string label);
    if (count_log[at_edge][0] != epochs || count_log[at_edge][1] != short_epochs || count_log[at_edge][2] != overruns
        || count_log[at_edge][3] != length) begin
      $display("ERROR: %s: after edge %0d epochs %0d short %0d overruns %0d length %0d, expected %0d %0d %0d %0d", label,
               at_edge, count_log[at_edge][0], count_log[at_edge][1], count_log[at_edge][2], count_log[at_edge][3],
               epochs, short_epochs, overruns, length);
      errors++;
    end
  endtask

  task automatic check_no_start(input int first_edge, input int last_edge, input string label);
    for (int e = first_edge; e <= last_edge; e++) begin
      if (clear_log[e] != 0) begin
        $display("ERROR: %s: schedule start at edge %0d", label, e);
        errors++;
      end
    end
  endtask

  task automatic sequencer_test();
    int reset_edge;
    int boundary [12];
    int start [12];
    int realign_edge;
    int sweep_cycles;
    int cut_end [12];

    $display("Epoch sequencer: reset and sweep");
    wait_edge(edge_count + 2);
    seq_rst_n = 1'b0;
    wait_edge(edge_count + 4);
    seq_rst_n = 1'b1;
    reset_edge = edge_count;

    // Pulse during the sweep, ignored
    wait_edge(reset_edge + 20);
    seq_pulse = 1'b1;
    wait_edge(reset_edge + 22);
    seq_pulse = 1'b0;

    // Boundaries of the scenario
    boundary[0]  = reset_edge + 120;
    boundary[1]  = boundary[0] + 2048;
    boundary[2]  = boundary[1] + 2064;
    boundary[3]  = boundary[2] + 2048;
    realign_edge = boundary[3] + 6;
    boundary[4]  = boundary[3] + FULL_LENGTH + 60;
    boundary[5]  = boundary[4] + 500;
    cut_end[5]   = boundary[4] + 4 + 64 * 7 + 63 + 5 + ENGINES;
    start[5]     = cut_end[5] + 1;
    boundary[6]  = start[5] + 2;
    boundary[7]  = boundary[6] + FULL_LENGTH;
    boundary[8]  = boundary[7] + 64 * PASSES - 30;
    start[8]     = boundary[7] + FULL_LENGTH + 1;
    boundary[9]  = start[8] + 300;
    boundary[10] = start[8] + 310;
    cut_end[10]  = start[8] + 4 + 64 * ((300 - 4) / 64) + 63 + 5 + ENGINES;
    start[10]    = cut_end[10] + 1;

    $display("Epoch sequencer: driving pulses");
    pulse_for(boundary[0], 3);
    pulse_for(boundary[1], 1);
    pulse_for(realign_edge, 1);
    pulse_for(boundary[4], 2);
    seq_config = {64'h0102_0304_0506_0708, 64'h0000_0000_0000_00ff, 1'b0};
    pulse_for(boundary[5], 1);
    wait_edge(boundary[5] + 1);
    seq_config = 129'd1;
    pulse_for(boundary[6], 1);
    pulse_for(boundary[7], 1);
    pulse_for(boundary[8], 1);
    seq_config = {64'h0, 64'h1234, 1'b1};
    pulse_for(boundary[9], 1);
    wait_edge(boundary[9] + 1);
    seq_config = {64'h0, 64'h5678, 1'b1};
    pulse_for(boundary[10], 1);
    wait_edge(boundary[10] + 1);
    seq_config = 129'd1;
    wait_edge(start[10] + FULL_LENGTH + 40);

    $display("Epoch sequencer: checking the logs");
    sweep_cycles = 0;
    for (int e = reset_edge + 1; e < reset_edge + 80; e++) begin
      if (sweep_log[e] != 0) begin
        if (sweep_log[e] != (64 | sweep_cycles))
          fail("sweep address out of order");
        sweep_cycles++;
      end
    end
    if (sweep_cycles != 64)
      fail($sformatf("sweep took %0d cycles", sweep_cycles));
    check_counts(boundary[0] - 1, 0, 0, 0, 0, "before the first pulse");

    check_slots(boundary[0], 0, 63, 1'b1, "epoch 0");
    check_schedule(boundary[0], PASSES, 1'b0, "epoch 0");
    check_counts(boundary[0], 1, 0, 0, 0, "epoch 0 start");
    check_counts(boundary[0] + FULL_LENGTH - 1, 1, 0, 0, 0, "epoch 0 before completion");
    check_counts(boundary[0] + FULL_LENGTH, 1, 0, 0, FULL_LENGTH, "epoch 0 completion");

    check_slots(boundary[1], 0, 63, 1'b0, "epoch 1");
    check_schedule(boundary[1], PASSES, 1'b1, "epoch 1");
    check_counts(boundary[1], 2, 0, 0, FULL_LENGTH, "epoch 1");

    check_no_slots(boundary[1] + 32 * 63 + 1, boundary[2] - 1, "hold");
    check_slots(boundary[2], 0, 63, 1'b1, "free 0");
    check_schedule(boundary[2], PASSES, 1'b0, "free 0");
    check_counts(boundary[2], 3, 0, 0, FULL_LENGTH, "free 0");

    check_slots(boundary[3], 0, 0, 1'b0, "free 1");
    check_schedule(boundary[3], PASSES, 1'b1, "free 1");
    check_counts(boundary[3], 4, 0, 0, FULL_LENGTH, "free 1");

    check_no_slots(boundary[3] + 1, realign_edge + 31, "realign");
    check_slots(realign_edge, 1, (boundary[4] - realign_edge - 1) / 32, 1'b0, "realign");
    check_no_start(boundary[3] + 1, boundary[4] - 1, "realign");
    check_counts(realign_edge, 4, 0, 0, FULL_LENGTH, "realign");

    check_slots(boundary[4], 0, 15, 1'b1, "short epoch");
    check_counts(boundary[4], 5, 1, 0, FULL_LENGTH, "short epoch");

    check_schedule(boundary[4], 8, 1'b0, "cut schedule");
    check_counts(boundary[5], 6, 2, 1, FULL_LENGTH, "overrun");
    check_counts(cut_end[5], 6, 2, 1, cut_end[5] - boundary[4], "cut schedule end");
    check_no_start(boundary[5], cut_end[5], "drain");
    if (clear_log[start[5]] != 3)
      fail($sformatf("no start at the edge after the last write-back (%0d)", start[5]));
    if (config_log[start[5]] != 32'h0000_00ff || config_log[start[5] - 1] != 32'h0001_0000)
      fail("configuration of the overrun boundary not applied at the start");

    check_counts(boundary[6], 7, 3, 2, boundary[6] - start[5], "overrun before the first row");
    check_no_start(start[5] + 1, boundary[6] - 1, "abort");
    for (int e = start[5]; e < boundary[6] + 4; e++)
      if (row_log[e] != 0)
        fail($sformatf("row loaded at edge %0d around the abort", e));
    check_schedule(boundary[6], PASSES, 1'b0, "after abort");

    check_schedule(boundary[7], PASSES, 1'b1, "start at completion");
    check_counts(boundary[7], 8, 4, 2, FULL_LENGTH, "start at completion");

    check_counts(boundary[8], 9, 5, 3, FULL_LENGTH, "last-pass overrun");
    check_no_start(boundary[8], start[8] - 1, "last-pass drain");
    check_schedule(start[8], (300 - 4) / 64 + 1, 1'b0, "after last-pass overrun");

    check_counts(boundary[10], 11, 7, 5, FULL_LENGTH, "double overrun");
    check_counts(cut_end[10], 11, 7, 5, cut_end[10] - start[8], "double overrun end");
    check_no_start(boundary[9], cut_end[10], "double drain");
    check_schedule(start[10], PASSES, 1'b0, "after double overrun");
    if (config_log[start[10]] != 32'h0001_5678)
      fail("configuration of the later boundary not applied");
  endtask

  // Top-level smoke test

  logic         top_rst_n = 1'b0;
  logic         top_ring_rst_n = 1'b0;
  logic [3:0]   dem_valid = '0;
  logic [127:0] dem_data = '0;
  logic [3:0]   dem_ready;
  logic [447:0] sch_perm;
  logic [5:0]   sch_slot;
  logic         sch_valid;
  logic         epoch_pulse = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [8:0]   scan_out;

  sched #(
    .ENGINES   (ENGINES),
    .RING_NODE (5)
  ) u_top (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (top_ring_rst_n),
    .dem_valid      (dem_valid),
    .dem_data       (dem_data),
    .dem_ready      (dem_ready),
    .sch_perm       (sch_perm),
    .sch_slot       (sch_slot),
    .sch_valid      (sch_valid),
    .epoch_pulse    (epoch_pulse),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // Report queues, one per lane
  logic [31:0] lane_queue [4][$];
  int          strobe_edge [$];
  logic [447:0] strobe_perm [$];
  int          strobe_slot [$];

  always @(negedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (dem_valid[i] && dem_ready[i])
        void'(lane_queue[i].pop_front());
    end
  end

  // Drive the lanes half a cycle after the edge that took the previous report
  always @(posedge clk) begin
    #0.5;
    for (int i = 0; i < 4; i++) begin
      dem_valid[i] = lane_queue[i].size() != 0;
      dem_data[32*i +: 32] = lane_queue[i].size() != 0 ? lane_queue[i][0] : 32'd0;
    end
  end

  always @(negedge clk) begin
    if (sch_valid) begin
      strobe_edge.push_back(edge_count);
      strobe_perm.push_back(sch_perm);
      strobe_slot.push_back(int'(sch_slot));
    end
  end

  function automatic logic [31:0] report(input int source, input int destination, input int slots);
    return {2'b00, 6'(source), 2'b00, 6'(destination), 16'(slots)};
  endfunction

  function automatic logic [447:0] rotation(input int slot);
    logic [447:0] perm;
    for (int i = 0; i < 64; i++)
      perm[7*i +: 7] = {1'b1, 6'((i + slot) % 64)};
    return perm;
  endfunction

  // Check the strobes of one epoch from its sampling edge P
  task automatic check_epoch_output(input int sample_edge, input int slots, input int rotated, input string label);
    int bad = 0;
    while (strobe_edge.size() != 0 && strobe_edge[0] < sample_edge) begin
      void'(strobe_edge.pop_front());
      void'(strobe_perm.pop_front());
      void'(strobe_slot.pop_front());
    end
    for (int k = 0; k < slots; k++) begin
      logic [447:0] expected;
      expected = k < rotated ? rotation(k) : '0;
      if (strobe_edge.size() == 0) begin
        $display("ERROR: %s: strobe of slot %0d missing", label, k);
        bad++;
        break;
      end
      if (strobe_edge[0] != sample_edge + 32 * k + 4 || strobe_slot[0] != k || strobe_perm[0] !== expected) begin
        if (bad < 4)
          $display("ERROR: %s: strobe at edge %0d slot %0d, expected edge %0d slot %0d, perm match %0d", label,
                   strobe_edge[0], strobe_slot[0], sample_edge + 32 * k + 4, k, strobe_perm[0] === expected);
        bad++;
      end
      void'(strobe_edge.pop_front());
      void'(strobe_perm.pop_front());
      void'(strobe_slot.pop_front());
    end
    errors += bad;
    $display("  %s: %0d strobes checked, %0d errors", label, slots, bad);
  endtask

  // Ring read of one register, returns the data bytes and the status byte
  task automatic ring_read(input logic [7:0] address, output logic [31:0] data, output logic [7:0] status);
    logic [7:0] frame [7];
    logic [7:0] returned [$];
    frame = '{8'h05, address, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0};
    @(posedge ring_clk);
    #1;
    for (int n = 0; n < 7; n++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = frame[n];
      @(posedge ring_clk);
      #1;
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
    while (returned.size() < 7) begin
      @(negedge ring_clk);
      if (ring_out_valid)
        returned.push_back(ring_out_data);
    end
    data   = {returned[5], returned[4], returned[3], returned[2]};
    status = returned[6];
  endtask

  // Demand cells in the macros
  logic [63:0] peek_a [8][64];
  logic [63:0] peek_b [8][64];

  genvar b;
  generate
    for (b = 0; b < 8; b++) begin : g_peek
      always @(negedge clk) begin
        for (int s = 0; s < 64; s++) begin
          peek_a[b][s] <= u_top.g_pair[b].u_pair.u_ram_a.u_macro.mem[s];
          peek_b[b][s] <= u_top.g_pair[b].u_pair.u_ram_b.u_macro.mem[s];
        end
      end
    end
  endgenerate

  task automatic check_demand(input int value_a, input int value_b, input int extra, input string label);
    int bad = 0;
    for (int s = 0; s < 64; s++) begin
      for (int d = 0; d < 64; d++) begin
        int expected_b;
        expected_b = value_b + ((s == 5 && d == 9) ? extra : 0);
        if (int'(peek_a[d / 8][s][8 * (d % 8) +: 8]) != value_a || int'(peek_b[d / 8][s][8 * (d % 8) +: 8]) != expected_b) begin
          if (bad < 4)
            $display("ERROR: %s: cell (%0d, %0d) is A %0d B %0d, expected %0d %0d", label, s, d,
                     peek_a[d / 8][s][8 * (d % 8) +: 8], peek_b[d / 8][s][8 * (d % 8) +: 8], value_a, expected_b);
          bad++;
        end
      end
    end
    errors += bad;
    $display("  %s: demand checked, %0d errors", label, bad);
  endtask

  task automatic top_test();
    int          sample [5];
    logic [31:0] data;
    logic [7:0]  status;
    int          total;

    $display("Top: reset, sweep and 4096 reports of 20 slots");
    top_rst_n = 1'b0;
    top_ring_rst_n = 1'b0;
    wait_edge(edge_count + 40);
    top_rst_n = 1'b1;
    top_ring_rst_n = 1'b1;
    wait_edge(edge_count + 70);
    if (dem_ready !== 4'hf)
      fail("lanes not ready after the sweep");

    total = 0;
    for (int s = 0; s < 64; s++) begin
      for (int d = 0; d < 64; d++) begin
        lane_queue[total % 4].push_back(report(s, d, total % 3 == 0 ? 20 : 0));
        if (total % 3 != 0)
          lane_queue[(total + 1) % 4].push_back(report(s, d, 20));
        total++;
      end
    end
    while (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size() != 0)
      @(negedge clk);
    wait_edge(edge_count + 10);

    $display("Top: first pulse, schedule 0 from uniform demand");
    sample[0] = edge_count + 3;
    wait_edge(sample[0] - 1);
    epoch_pulse = 1'b1;
    wait_edge(sample[0] + 2);
    epoch_pulse = 1'b0;

    // A report into the accumulating set while the schedule runs
    wait_edge(sample[0] + 200);
    lane_queue[2].push_back(report(5, 9, 1000));
    lane_queue[3].push_back(report(5, 9, 7));
    wait_edge(sample[0] + FULL_LENGTH + 60);
    check_demand(0, 19, 255 - 19, "after schedule 0");

    ring_read(8'h16, data, status);
    if (data != 32'(FULL_LENGTH) || status[1:0] != 2'b01)
      fail($sformatf("SCHEDULE_CYCLES read %0d status %h", data, status));
    ring_read(8'h15, data, status);
    if (data != 32'd1 || status[1:0] != 2'b01)
      fail($sformatf("EPOCHS read %0d status %h", data, status));
    $display("  ring reads: schedule length and epoch count checked");

    sample[1] = sample[0] + 2048;
    wait_edge(sample[1] - 1);
    epoch_pulse = 1'b1;
    wait_edge(sample[1]);
    epoch_pulse = 1'b0;
    check_epoch_output(sample[0], 64, 0, "epoch 0 output");

    sample[2] = sample[1] + 2048;
    wait_edge(sample[2] - 1);
    epoch_pulse = 1'b1;
    wait_edge(sample[2]);
    epoch_pulse = 1'b0;
    check_epoch_output(sample[1], 64, 64, "epoch 1 output");

    $display("Top: short epoch after 11 slots, overrun in pass 5 of schedule 2");
    sample[3] = sample[2] + 32 * 10 + 10;
    wait_edge(sample[3] - 1);
    epoch_pulse = 1'b1;
    wait_edge(sample[3]);
    epoch_pulse = 1'b0;
    check_epoch_output(sample[2], 11, 11, "epoch 2 output");

    sample[4] = sample[3] + 2048;
    wait_edge(sample[4] - 1);
    epoch_pulse = 1'b1;
    wait_edge(sample[4]);
    epoch_pulse = 1'b0;
    check_epoch_output(sample[3], 64, 6 * ENGINES, "epoch 3 output");

    ring_read(8'h13, data, status);
    if (data != 32'd53 || status[1:0] != 2'b01)
      fail($sformatf("CUT_SLOTS read %0d status %h", data, status));
    ring_read(8'h14, data, status);
    if (data != 32'(53 * 64) || status[1:0] != 2'b01)
      fail($sformatf("CUT_GRANTS read %0d status %h", data, status));
    ring_read(8'h11, data, status);
    if (data != 32'd1 || status[1:0] != 2'b01)
      fail($sformatf("OVERRUNS read %0d status %h", data, status));
    ring_read(8'h12, data, status);
    if (data != 32'd1 || status[1:0] != 2'b01)
      fail($sformatf("SHORT_EPOCHS read %0d status %h", data, status));
    ring_read(8'h16, data, status);
    if (data != 32'(FULL_LENGTH) || status[1:0] != 2'b01)
      fail($sformatf("SCHEDULE_CYCLES read %0d status %h", data, status));
    $display("  ring reads: cut-off, overrun and short-epoch counts checked");
    wait_edge(sample[4] + 2100);
    check_epoch_output(sample[4], 64, 0, "epoch 4 output");
  endtask

  // Random power-up state can look like a released reset for the first edges, so checks start after the
  // reset synchronizers have filled
  initial begin
    $assertoff;
    #10;
    $asserton;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("FAIL: core testbench, time-out at edge %0d", edge_count);
    $finish;
  end

  initial begin
    $display("Core testbench, ENGINES = %0d", ENGINES);
    fork
      bank_pair_test();
      sequencer_test();
      ingest_test();
    join
    top_test();
    if (errors == 0)
      $display("PASS: core testbench");
    else
      $display("FAIL: core testbench, %0d errors", errors);
    $finish;
  end

endmodule
