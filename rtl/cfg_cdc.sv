// Configuration crossing, ring to core

module cfg_cdc (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [128:0] ring_committed,
  input  logic         clk,
  input  logic         rst_n,
  output logic [128:0] core_config
);

  // enable = 1, mask = 0, thresholds = 0
  localparam logic [128:0] DEFAULT_CONFIG = 129'd1;

  logic         req;
  logic         ack_synced;
  logic         round_start;
  logic [128:0] held_config;
  logic         req_synced;
  logic         ack;
  logic         capture;

  // Ring side request
  sync_cell u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_synced)
  );

  // Load nothing in reset, so that the core never captures a word that is changing
  assign round_start = ring_rst_n & ~req & ~ack_synced;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      req <= 1'b0;
    else if (round_start)
      req <= 1'b1;
    else if (ack_synced)
      req <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (round_start)
      held_config <= ring_committed;
  end

  // Core side capture
  sync_cell u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_synced)
  );

  assign capture = req_synced & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ack <= 1'b0;
    else
      ack <= req_synced;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_config <= DEFAULT_CONFIG;
    else if (capture)
      core_config <= held_config;
  end

  // Check the bundled data
  // Copies of the previous cycle are kept for the assertion alone, so that
  // four-state simulators without $past can run it.
  logic         req_before;
  logic [128:0] held_before;

  always_ff @(posedge ring_clk) begin
    req_before  <= req;
    held_before <= held_config;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && req_before) begin
      assert (held_config == held_before)
        else $error("cfg_cdc: held configuration changed while the request was high");
    end
  end

endmodule
