// Four-state reset testbench of sched

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLK_PERIOD = 1.176;
  localparam realtime RING_PERIOD = 8.0;
  localparam int RESET_EDGES = 100;
  // Edges from the release of rst_n to dem_ready: synchronizer, clear sweep, registered ready
  localparam int READY_EDGES = 2 + 64 + 1;
  // Epoch 0, the hold of 16 cycles, then four slots of the free-running epoch 1
  localparam int RUN_EDGES = 2048 + 16 + 4 * 32 + 8;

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

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  bit checking = 1'b0;
  bit strobed = 1'b0;
  int errors = 0;
  int strobes = 0;
  int granted = 0;

  task automatic report_unknown(string name, string value);
    errors++;
    if (errors <= 10)
      $display("four_state_tb: at %0.3f ns, %s is %s", $realtime, name, value);
  endtask

  // Check the core outputs at every core edge after reset
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(dem_ready))
        report_unknown("dem_ready", $sformatf("%b", dem_ready));
      if ($isunknown(sch_valid))
        report_unknown("sch_valid", $sformatf("%b", sch_valid));
      if ($isunknown(sch_slot))
        report_unknown("sch_slot", $sformatf("%b", sch_slot));
      if (sch_valid === 1'b1) begin
        if (!strobed)
          $display("four_state_tb: first strobe at %0.3f ns, slot %0d", $realtime, sch_slot);
        strobed = 1'b1;
        strobes++;
        for (int i = 0; i < 64; i++)
          granted += int'(sch_perm[7 * i + 6] === 1'b1);
      end
      if (strobed && $isunknown(sch_perm))
        report_unknown("sch_perm", $sformatf("%h", sch_perm));
    end
  end

  // Check the ring outputs at every ring edge after reset
  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid))
        report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(ring_out_data))
        report_unknown("ring_out_data", $sformatf("%b", ring_out_data));
    end
  end

  // Offer one report on a lane and wait for its transfer
  task automatic offer(int lane, int source, int destination, int slots);
    int waited;
    @(negedge clk);
    dem_valid[lane] = 1'b1;
    dem_data[32 * lane +: 32] = {2'b00, 6'(source), 2'b00, 6'(destination), 16'(slots)};
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (dem_ready[lane] !== 1'b1 && waited < 100);
    if (dem_ready[lane] !== 1'b1) begin
      $display("four_state_tb: lane %0d took no report in %0d edges", lane, waited);
      errors++;
    end
    @(negedge clk);
    dem_valid[lane] = 1'b0;
    dem_data[32 * lane +: 32] = '0;
  endtask

  initial begin
    string skip;
    int edges;

    if (!$value$plusargs("skip_reset=%s", skip))
      skip = "";
    if (skip != "" && skip != "core" && skip != "ring")
      $fatal(1, "four_state_tb: +skip_reset takes core or ring, not %s", skip);
    if (skip == "core")
      rst_n = 1'b1;
    if (skip == "ring")
      ring_rst_n = 1'b1;
    if (skip == "")
      $display("four_state_tb: reset for %0d core edges", RESET_EDGES);
    else
      $display("four_state_tb: reset for %0d core edges, %s reset skipped", RESET_EDGES, skip);

    // Reset both domains from an unknown state
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;

    // Wait for the lanes to become ready
    edges = 0;
    while (dem_ready !== 4'hf && edges < 4 * READY_EDGES) begin
      @(posedge clk);
      edges++;
      #0.1;
    end
    if (dem_ready === 4'hf)
      $display("four_state_tb: dem_ready rose at edge %0d after reset release", edges);
    else begin
      $display("four_state_tb: dem_ready %b after %0d edges", dem_ready, edges);
      errors++;
    end

    // Offer a few reports, then start epoch 0
    fork
      offer(0, 3, 9, 5);
      offer(1, 17, 40, 2);
      offer(2, 63, 0, 300);
      offer(3, 8, 8, 1);
    join
    offer(1, 3, 10, 4);
    offer(2, 40, 17, 7);
    $display("four_state_tb: six reports offered, epoch pulse at %0.3f ns", $realtime);
    @(negedge clk);
    epoch_pulse = 1'b1;
    @(negedge clk);
    epoch_pulse = 1'b0;

    // Run through epoch 0 into the first slots of epoch 1
    repeat (RUN_EDGES) begin
      @(posedge clk);
      edges++;
      if (edges % 500 == 0)
        $display("four_state_tb: %0d core edges after reset, %0d strobes", edges, strobes);
    end
    $display("four_state_tb: %0d strobes, %0d granted entries", strobes, granted);
    if (!strobed) begin
      $display("four_state_tb: no strobe on sch_valid");
      errors++;
    end

    if (errors == 0) begin
      $display("four_state_tb: pass");
      $finish;
    end else begin
      $display("four_state_tb: FAIL, %0d errors", errors);
      $fatal(1, "four_state_tb: failed");
    end
  end

endmodule

// Clock gate cell
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
