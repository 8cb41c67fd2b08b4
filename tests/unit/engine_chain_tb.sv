// Engine chain unit testbench

module engine_chain_tb #(
  parameter int ENGINES = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PASSES = (64 + ENGINES - 1) / ENGINES;

  typedef struct packed {
    logic [5:0]  src;
    logic        fold;
    logic        set;
    logic [31:0] cycle;
  } row_tag_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [5:0]   in_src = '0;
  logic [4:0]   in_pass = '0;
  logic         in_first = 1'b0;
  logic         in_fold = 1'b0;
  logic         in_set = 1'b0;
  logic [511:0] in_demand = '0;
  logic         cfg_enable = 1'b1;
  logic [63:0]  cfg_mask = '0;
  logic [63:0]  cfg_thresholds = '0;
  logic         cfg_half = 1'b0;
  logic [2:0]   pass_index;
  logic [7:0]   raw_threshold;
  logic [7:0]   in_threshold;
  logic [6:0]   in_slot;
  logic [5:0]   in_start;
  logic         in_reserved;
  logic         out_valid;
  logic [5:0]   out_src;
  logic         out_fold;
  logic         out_set;
  logic [511:0] out_demand;
  logic         store_wr_valid;
  logic [2:0]   store_wr_group;
  logic [6:0]   store_wr_addr;
  logic [55:0]  store_wr_data;
  logic         store_wr_last;
  logic [3:0]   store_wr_grants;

  // Rows as written back, and the store as written
  int unsigned demand [64][64];
  logic [6:0]  store [2][64][64];
  int          store_writes [2][64][8];

  // Behavioural model
  int unsigned model_demand [64][64];
  logic [6:0]  model_perm [64][64];

  row_tag_t    row_queue [$];
  int          group_cycle [32][8];
  int          cycle = 0;
  int          errors = 0;
  int          rows_seen = 0;
  int          writes_seen = 0;
  int          grants_seen = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // Station tags, as the top selects them
  assign pass_index    = in_pass > 5'd7 ? 3'd7 : in_pass[2:0];
  assign raw_threshold = cfg_thresholds[8*pass_index +: 8];
  assign in_threshold  = raw_threshold == 8'd0 ? 8'd1 : raw_threshold;
  assign in_slot       = 7'(in_pass) * 7'(ENGINES);
  assign in_start      = in_src + in_slot[5:0];
  assign in_reserved   = in_slot[6] | cfg_mask[in_slot[5:0]] | ~cfg_enable;

  engine_chain #(
    .ENGINES (ENGINES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_src          (in_src),
    .in_pass         (in_pass),
    .in_first        (in_first),
    .in_fold         (in_fold),
    .in_set          (in_set),
    .in_demand       (in_demand),
    .in_threshold    (in_threshold),
    .in_slot         (in_slot),
    .in_start        (in_start),
    .in_reserved     (in_reserved),
    .cfg_enable      (cfg_enable),
    .cfg_mask        (cfg_mask),
    .cfg_half        (cfg_half),
    .out_valid       (out_valid),
    .out_src         (out_src),
    .out_fold        (out_fold),
    .out_set         (out_set),
    .out_demand      (out_demand),
    .store_wr_valid  (store_wr_valid),
    .store_wr_group  (store_wr_group),
    .store_wr_addr   (store_wr_addr),
    .store_wr_data   (store_wr_data),
    .store_wr_last   (store_wr_last),
    .store_wr_grants (store_wr_grants)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned pass_threshold(int pass);
    int unsigned value;
    value = 32'(cfg_thresholds[8*(pass > 7 ? 7 : pass) +: 8]);
    return value == 0 ? 1 : value;
  endfunction

  task automatic report_error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  // Capture write-back rows and store writes
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      row_tag_t expected;
      rows_seen++;
      if (row_queue.size() == 0) begin
        report_error("row out with none in flight");
      end else begin
        expected = row_queue.pop_front();
        if (out_src != expected.src || out_fold != expected.fold || out_set != expected.set)
          report_error($sformatf("row tags src %0d fold %0d set %0d, expected %0d %0d %0d",
                                 out_src, out_fold, out_set, expected.src, expected.fold, expected.set));
        if (cycle != int'(expected.cycle) + ENGINES)
          report_error($sformatf("row %0d out after %0d cycles", out_src, cycle - int'(expected.cycle)));
      end
      for (int d = 0; d < 64; d++) begin
        demand[out_src][d] = 32'(out_demand[8*d +: 8]);
      end
    end

    if (rst_n && store_wr_valid) begin
      int half;
      int slot;
      int pass;
      int engine;
      int count;
      writes_seen++;
      half = int'(store_wr_addr[6]);
      slot = int'(store_wr_addr[5:0]);
      pass = slot / ENGINES;
      engine = slot % ENGINES;
      count = 0;
      for (int j = 0; j < 8; j++) begin
        store[half][slot][8*store_wr_group + j] = store_wr_data[7*j +: 7];
        count += store_wr_data[7*j + 6];
      end
      store_writes[half][slot][store_wr_group]++;
      grants_seen += count;
      if (store_wr_grants != 4'(count))
        report_error($sformatf("slot %0d group %0d grant count %0d, expected %0d",
                               slot, store_wr_group, store_wr_grants, count));
      if (store_wr_last != (store_wr_group == 3'd7))
        report_error($sformatf("slot %0d group %0d last flag %0d", slot, store_wr_group, store_wr_last));
      if (cycle != group_cycle[pass][store_wr_group] + 3 + engine)
        report_error($sformatf("slot %0d group %0d written %0d cycles after its last row",
                               slot, store_wr_group, cycle - group_cycle[pass][store_wr_group]));
    end
  end

  // Matching rule, one slot after the other
  task automatic run_model();
    for (int pass = 0; pass < PASSES; pass++) begin
      int unsigned threshold;
      threshold = pass_threshold(pass);
      for (int engine = 0; engine < ENGINES; engine++) begin
        int slot;
        logic [63:0] free;
        slot = pass * ENGINES + engine;
        if (slot >= 64)
          continue;
        free = '1;
        for (int s = 0; s < 64; s++) begin
          model_perm[slot][s] = '0;
          if (cfg_mask[slot] || !cfg_enable)
            continue;
          for (int step = 0; step < 64; step++) begin
            int d;
            d = (s + slot + step) % 64;
            if (free[d] && model_demand[s][d] >= threshold) begin
              free[d] = 1'b0;
              model_demand[s][d]--;
              model_perm[slot][s] = {1'b1, 6'(d)};
              break;
            end
          end
        end
      end
    end
  endtask

  // Stream every pass through the chain
  task automatic run_schedule(string name, bit check_rotation);
    int half;
    int errors_before;
    int grants_before;
    half = int'(cfg_half);
    errors_before = errors;
    grants_before = grants_seen;
    $display("[%0d] schedule %s: %0d engines, %0d passes, half %0d, enable %0d",
             cycle, name, ENGINES, PASSES, half, cfg_enable);

    model_demand = demand;
    run_model();
    foreach (store_writes[h, t, g])
      store_writes[h][t][g] = 0;
    foreach (store[h, t, i])
      store[h][t][i] = 7'h55;

    for (int pass = 0; pass < PASSES; pass++) begin
      for (int s = 0; s < 64; s++) begin
        @(negedge clk);
        in_valid = 1'b1;
        in_src = 6'(s);
        in_pass = 5'(pass);
        in_first = s == 0;
        in_fold = pass == PASSES - 1;
        in_set = half[0];
        for (int d = 0; d < 64; d++) begin
          in_demand[8*d +: 8] = 8'(demand[s][d]);
        end
        row_queue.push_back({6'(s), in_fold, in_set, 32'(cycle)});
        if (s % 8 == 7)
          group_cycle[pass][s / 8] = cycle;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_demand = 'x;
    repeat (ENGINES + 3) @(negedge clk);

    // Compare with the model
    for (int t = 0; t < 64; t++) begin
      for (int g = 0; g < 8; g++) begin
        if (store_writes[half][t][g] != 1)
          report_error($sformatf("%s: slot %0d group %0d written %0d times", name, t, g, store_writes[half][t][g]));
        if (store_writes[1 - half][t][g] != 0)
          report_error($sformatf("%s: slot %0d group %0d written in the other half", name, t, g));
      end
      for (int i = 0; i < 64; i++) begin
        if (store[half][t][i] != model_perm[t][i])
          report_error($sformatf("%s: slot %0d input %0d got %h, expected %h",
                                 name, t, i, store[half][t][i], model_perm[t][i]));
        if (check_rotation && model_perm[t][i] != {1'b1, 6'((i + t) % 64)})
          report_error($sformatf("%s: model slot %0d input %0d is no rotation", name, t, i));
      end
    end
    for (int s = 0; s < 64; s++) begin
      for (int d = 0; d < 64; d++) begin
        if (demand[s][d] != model_demand[s][d])
          report_error($sformatf("%s: demand (%0d, %0d) is %0d, expected %0d",
                                 name, s, d, demand[s][d], model_demand[s][d]));
      end
    end
    if (row_queue.size() != 0)
      report_error($sformatf("%s: %0d rows still in flight", name, row_queue.size()));
    $display("[%0d] schedule %s: %0d grants, %0s", cycle, name, grants_seen - grants_before,
             errors == errors_before ? "pass" : "FAIL");
  endtask

  // Tests
  initial begin
    $display("engine_chain_tb: ENGINES = %0d", ENGINES);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int test = 0; test < 8; test++) begin
      string name;
      bit check_rotation;
      check_rotation = 1'b0;
      cfg_enable = 1'b1;
      cfg_mask = '0;
      cfg_thresholds = '0;
      cfg_half = 1'(test);
      case (test)
        // Uniform all-to-all demand
        0: begin
          name = "uniform";
          check_rotation = 1'b1;
          foreach (demand[s, d])
            demand[s][d] = PASSES;
        end

        // Thresholds at the top of the range
        5: begin
          name = "high";
          foreach (demand[s, d])
            demand[s][d] = 250 + random_next() % 6;
          cfg_thresholds = {8'd255, 8'd254, 8'd253, 8'd255, 8'd254, 8'd253, 8'd252, 8'd255};
        end

        // Every slot reserved
        6: begin
          name = "disabled";
          foreach (demand[s, d])
            demand[s][d] = 1 + random_next() % 8;
          cfg_enable = 1'b0;
        end

        // Reserved slots at both ends and in the middle
        7: begin
          name = "reserved";
          cfg_mask = 64'hF000_0FF0_0000_000F;
        end

        // Random demand, thresholds and reservations
        default: begin
          name = $sformatf("random%0d", test);
          foreach (demand[s, d])
            demand[s][d] = random_next() % 4 == 0 ? random_next() % 256 : random_next() % 6;
          cfg_mask = {random_next(), random_next()} & {random_next(), random_next()} & {random_next(), random_next()};
          for (int p = 0; p < 8; p++) begin
            cfg_thresholds[8*p +: 8] = 8'(random_next() % 4);
          end
        end
      endcase
      run_schedule(name, check_rotation);
    end

    repeat (4) @(negedge clk);
    $display("engine_chain_tb: %0d rows, %0d store writes, %0d errors", rows_seen, writes_seen, errors);
    if (errors == 0)
      $display("engine_chain_tb: PASS");
    else
      $display("engine_chain_tb: FAIL");
    $finish;
  end

endmodule
