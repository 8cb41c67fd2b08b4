// Latency bench of sched

`timescale 1ns/1ps

module latency_tb;

  localparam realtime CLK_PERIOD = 1.176;
  localparam realtime RING_PERIOD = 8.0;
  localparam int EPOCH_CYCLES = 2048;
  localparam int EPOCHS = 3;
  localparam int SLOTS = 64;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  sched dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  // The ring clock starts off the core edges, since the two are asynchronous.
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.31;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  int edge_count = 0;
  int errors = 0;

  always @(posedge clk) edge_count++;

  function automatic void error(string message);
    errors++;
    if (errors <= 10)
      $display("latency_tb: error at edge %0d: %s", edge_count, message);
  endfunction

  // Wait for the falling edge after a given rising edge
  task automatic wait_edge(int target);
    while (edge_count < target)
      @(negedge clk);
  endtask

  // Row path
  // Each report puts s + 1 into one byte of bank b, byte b for set A and byte
  // b + 4 for set B, so that the fold of one set's residue into the other
  // never touches the other's marker. Only the first pass of the first two
  // schedules is measured, since grants and folds alter the markers later.
  int  issue_edge [2][64];
  int  row_min [2][8];
  int  row_max [2][8];
  int  row_count [2][8];
  int  rows_measured = 0;
  bit  row_window = 1'b1;

  initial begin
    foreach (issue_edge[x, s])
      issue_edge[x][s] = -1;
    foreach (row_count[x, b]) begin
      row_min[x][b] = 1000;
      row_max[x][b] = -1;
      row_count[x][b] = 0;
    end
  end

  function automatic int marker_byte(int bank_set, int bank);
    return (bank + 4 * bank_set) % 8;
  endfunction

  // Record the edge that loads each row address of a first pass
  always @(negedge clk) begin
    if (row_window && dut.core_rst_n && dut.row_valid && dut.row_pass == 5'd0)
      issue_edge[dut.row_set][dut.row_addr] = edge_count;
  end

  // Trace each bank's slice of engine 0's row register back to its address
  always @(negedge clk) begin
    if (row_window && dut.core_rst_n && dut.u_chain.g_engine[0].u_engine.row_valid
        && dut.u_chain.g_engine[0].u_engine.row_slot == 7'd0)
      measure_row(edge_count, int'(dut.u_chain.g_engine[0].u_engine.row_set),
                  dut.u_chain.g_engine[0].u_engine.row_demand);
  end

  function automatic void measure_row(int load_edge, int bank_set, logic [511:0] demand);
    rows_measured++;
    for (int b = 0; b < 8; b++) begin
      int marker = int'(demand[64 * b + 8 * marker_byte(bank_set, b) +: 8]);
      int latency;
      if (marker < 1 || marker > 64 || issue_edge[bank_set][marker - 1] < 0) begin
        error($sformatf("bank %s%0d holds marker %0d, from no row address", bank_set ? "B" : "A", b, marker));
        continue;
      end
      latency = load_edge - issue_edge[bank_set][marker - 1];
      if (latency < row_min[bank_set][b]) row_min[bank_set][b] = latency;
      if (latency > row_max[bank_set][b]) row_max[bank_set][b] = latency;
      row_count[bank_set][b]++;
    end
  endfunction

  // Output path
  int pulse_edges[$];
  int strobes = 0;
  int output_min = 1000;
  int output_max = -1;
  int next_slot = 0;

  // Count each strobe from the sampling edge of its slot boundary
  always @(negedge clk) begin
    if (dut.core_rst_n && sch_valid === 1'b1) begin
      int latency;
      strobes++;
      if (pulse_edges.size() == 0)
        error("strobe before the first epoch pulse");
      else begin
        latency = edge_count - (pulse_edges[$] + 32 * int'(sch_slot));
        if (latency < output_min) output_min = latency;
        if (latency > output_max) output_max = latency;
      end
      if (int'(sch_slot) != next_slot)
        error($sformatf("strobe of slot %0d, expected slot %0d", sch_slot, next_slot));
      next_slot = (int'(sch_slot) + 1) % SLOTS;
    end
  end

  // Demand stimulus
  // Lane i carries banks i and i + 4, so that no two lanes meet at a bank pair.
  task automatic send_lane(int lane, int bank_set);
    @(negedge clk);
    for (int s = 0; s < 64; s++) begin
      for (int half = 0; half < 2; half++) begin
        int bank = lane + 4 * half;
        int destination = 8 * bank + marker_byte(bank_set, bank);
        dem_valid[lane] = 1'b1;
        dem_data[32 * lane +: 32] = {2'b00, 6'(s), 2'b00, 6'(destination), 16'(s + 1)};
        while (dem_ready[lane] !== 1'b1)
          @(negedge clk);
        @(negedge clk);
      end
    end
    dem_valid[lane] = 1'b0;
    dem_data[32 * lane +: 32] = '0;
  endtask

  task automatic send_set(int bank_set);
    fork
      send_lane(0, bank_set);
      send_lane(1, bank_set);
      send_lane(2, bank_set);
      send_lane(3, bank_set);
    join
    $display("latency_tb: 512 reports into set %s by edge %0d", bank_set ? "B" : "A", edge_count);
  endtask

  // Drive a one-cycle epoch pulse sampled at the given edge
  task automatic pulse_at(int sample_edge);
    wait_edge(sample_edge - 1);
    epoch_pulse = 1'b1;
    pulse_edges.push_back(sample_edge);
    @(negedge clk);
    epoch_pulse = 1'b0;
    $display("latency_tb: epoch pulse %0d sampled at edge %0d", pulse_edges.size() - 1, sample_edge);
  endtask

  // Report
  task automatic report();
    int banks_seen = 0;
    int overall_min = 1000;
    int overall_max = -1;
    for (int x = 0; x < 2; x++)
      for (int b = 0; b < 8; b++) begin
        if (row_count[x][b] == 0) begin
          $display("latency: bank %s%0d no rows", x ? "B" : "A", b);
          continue;
        end
        banks_seen++;
        if (row_min[x][b] < overall_min) overall_min = row_min[x][b];
        if (row_max[x][b] > overall_max) overall_max = row_max[x][b];
        $display("latency: bank %s%0d row %0d to %0d cycles over %0d rows", x ? "B" : "A", b,
                 row_min[x][b], row_max[x][b], row_count[x][b]);
      end
    if (banks_seen > 0)
      $display("latency: row %0d to %0d cycles over %0d rows (banks seen %0d of 16)",
               overall_min, overall_max, rows_measured, banks_seen);
    if (strobes > 0)
      $display("latency: output %0d to %0d cycles over %0d strobes", output_min, output_max, strobes);
  endtask

  initial begin
    int ready_wait;
    int first_pulse;

    // Reset both domains
    $display("latency_tb: rst_n low for 40 clk cycles, ring_rst_n low for 10 ring_clk cycles");
    fork
      begin
        repeat (40) @(posedge clk);
        #(CLK_PERIOD * 0.37);
        rst_n = 1'b1;
      end
      begin
        repeat (10) @(posedge ring_clk);
        #(RING_PERIOD * 0.29);
        ring_rst_n = 1'b1;
      end
    join

    // Wait for the clear sweep
    ready_wait = 0;
    while (dem_ready !== 4'hf && ready_wait < 200) begin
      @(negedge clk);
      ready_wait++;
    end
    if (dem_ready !== 4'hf) begin
      $display("latency_tb: FAIL, dem_ready %b after %0d cycles", dem_ready, ready_wait);
      $fatal(1, "latency_tb: no ready");
    end
    $display("latency_tb: core ready at edge %0d", edge_count);

    // Fill set A, then start epoch 0 once the lanes have drained
    send_set(0);
    first_pulse = edge_count + 20;
    pulse_at(first_pulse);

    // Fill set B during epoch 0 and keep the pulses at the epoch length
    fork
      begin
        wait_edge(first_pulse + 20);
        send_set(1);
      end
      for (int e = 1; e < EPOCHS; e++) begin
        pulse_at(first_pulse + e * EPOCH_CYCLES);

        // Stop tracing rows before schedule 2 reads set A again
        if (e == 2)
          row_window = 1'b0;
      end
    join

    // Run to the last slot of the last epoch, short of a free-running boundary
    wait_edge(first_pulse + EPOCHS * EPOCH_CYCLES - 8);
    $display("latency_tb: stopped at edge %0d", edge_count);

    if (strobes != EPOCHS * SLOTS)
      error($sformatf("%0d strobes, expected %0d", strobes, EPOCHS * SLOTS));
    if (rows_measured != 2 * 64)
      error($sformatf("%0d first-pass rows at engine 0, expected %0d", rows_measured, 2 * 64));
    report();

    if (errors == 0) begin
      $display("latency_tb: done");
      $finish;
    end else begin
      $display("latency_tb: FAIL, %0d errors", errors);
      $fatal(1, "latency_tb: failed");
    end
  end

endmodule
