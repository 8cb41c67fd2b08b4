// Scan shift testbench of sched

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam int MARGIN = 512;
  // Edges from the release of rst_n to dem_ready: synchronizer, clear sweep, registered ready
  localparam int READY_EDGES = 2 + 64 + 1;
  localparam int QUIET_EDGES = 200;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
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

  // Shift clocks, both at 10 ns
  // The ring clock runs a quarter period behind, so that the two domains
  // never share an edge and a flop clocked from the wrong domain shows.
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  int lengths [CHAINS];
  int inversions [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;
  bit quiet = 1'b1;

  // Pick the bit that goes into a chain at a shift cycle
  // Each 1,024 cycles hold alternating bits, a walking one, a walking zero
  // and a pseudo-random run, offset by chain.
  function automatic logic pattern(int chain, int cycle);
    int offset;
    logic [31:0] mix;
    offset = cycle % 256;
    case ((cycle / 256) % 4)
      0: return logic'((cycle + chain) % 2);
      1: return logic'(offset == 11 + 23 * chain);
      2: return logic'(offset != 7 + 27 * chain);
      default: begin
        mix = 32'(cycle) * 32'h9e3779b1 ^ 32'(chain + 1) * 32'h85ebca6b;
        mix = mix ^ (mix >> 15);
        return mix[7] ^ mix[19];
      end
    endcase
  endfunction

  // Read the chain lengths and inversions that the netlist trace found
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int length;
    int inverted;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_shift_tb: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_shift_tb: cannot open %s", path);
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d\n", chain, length, inverted) != 3 || chain != i)
        $fatal(1, "scan_shift_tb: %s, line %0d is not 'chain length inversions'", path, i + 1);
      lengths[i] = length;
      inversions[i] = inverted;
    end
    $fclose(file);
  endtask

  // Shift the chains of one domain and compare at scan_out
  task automatic shift(bit ring);
    int first;
    int last;
    int longest;
    int expected;
    first = ring ? RING_CHAIN : 0;
    last = ring ? RING_CHAIN : RING_CHAIN - 1;
    longest = 0;
    for (int c = first; c <= last; c++)
      longest = lengths[c] > longest ? lengths[c] : longest;
    for (int cycle = 0; cycle < 2 * longest + MARGIN; cycle++) begin
      if (ring)
        @(negedge ring_clk);
      else
        @(negedge clk);
      for (int c = first; c <= last; c++) begin
        if (cycle >= lengths[c]) begin
          expected = int'(pattern(c, cycle - lengths[c])) ^ (inversions[c] % 2);
          compared[c]++;
          if (scan_out[c] !== 1'(expected)) begin
            mismatches[c]++;
            if (mismatches[c] <= 3)
              $display("scan_shift_tb: chain %0d, cycle %0d: scan_out %b, expected %0d", c, cycle, scan_out[c], expected);
          end
        end
        scan_in[c] = pattern(c, cycle);
      end
      if (!ring && cycle % 1000 == 999)
        $display("scan_shift_tb: core chains, %0d of %0d cycles", cycle + 1, 2 * longest + MARGIN);
    end
  endtask

  // Hold the valid and ready outputs at 0 while quiet is set
  always @(negedge clk or negedge ring_clk) begin
    if (quiet && (dem_ready !== 4'd0 || sch_valid !== 1'b0 || ring_out_valid !== 1'b0)) begin
      errors++;
      if (errors <= 5)
        $display("scan_shift_tb: at %0t ns, dem_ready %b, sch_valid %b, ring_out_valid %b, expected 0", $time,
                 dem_ready, sch_valid, ring_out_valid);
    end
  end

  initial begin
    int edges;

    read_chains();
    for (int c = 0; c < CHAINS; c++)
      $display("scan_shift_tb: chain %0d, %0d flops, %0d inversions", c, lengths[c], inversions[c]);

    // Shift every chain, both domains together
    $display("scan_shift_tb: shifting with scan_en = test_mode = 1");
    fork
      shift(1'b0);
      shift(1'b1);
    join
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift_tb: chain %0d, %0d bits compared, %0d mismatches", c, compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] < lengths[c] + MARGIN)
        errors++;
    end

    // Leave test in the order of the specification
    $display("scan_shift_tb: leaving test");
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(negedge clk);
    scan_en = 1'b0;
    fork
      repeat (3) @(posedge clk);
      repeat (3) @(posedge ring_clk);
    join
    @(negedge clk);
    test_mode = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Wait for the lanes to become ready
    edges = 0;
    while (edges < 4 * READY_EDGES) begin
      @(posedge clk);
      edges++;
      #1;
      if (dem_ready !== 4'd0)
        break;
    end
    quiet = 1'b0;
    if (dem_ready !== 4'hf) begin
      $display("scan_shift_tb: dem_ready %b after %0d edges, expected 1111 at edge %0d", dem_ready, edges, READY_EDGES);
      errors++;
    end else if (edges != READY_EDGES) begin
      $display("scan_shift_tb: dem_ready rose at edge %0d after reset release, expected edge %0d", edges, READY_EDGES);
      errors++;
    end else begin
      $display("scan_shift_tb: dem_ready rose at edge %0d after reset release", edges);
    end

    // Expect no transfer out of the block without an epoch pulse or a frame
    repeat (QUIET_EDGES) begin
      @(negedge clk);
      if (sch_valid !== 1'b0 || ring_out_valid !== 1'b0 || dem_ready !== 4'hf) begin
        errors++;
        if (errors <= 5)
          $display("scan_shift_tb: at %0t ns, dem_ready %b, sch_valid %b, ring_out_valid %b after reset", $time,
                   dem_ready, sch_valid, ring_out_valid);
      end
    end

    if (errors == 0) begin
      $display("scan_shift_tb: pass");
      $finish;
    end else begin
      $display("scan_shift_tb: FAIL, %0d errors", errors);
      $fatal(1, "scan_shift_tb: failed");
    end
  end

endmodule

// Register file stubs, idle in shift
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  assign rdata_out = '0;

endmodule

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  assign rdata_out = '0;

endmodule
