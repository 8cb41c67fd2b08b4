// Status crossing, core to ring

module status_cdc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [112:0] core_status,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  output logic [112:0] ring_status
);

  logic         req;
  logic         ack_synced;
  logic         round_start;
  logic [112:0] held_status;
  logic         core_rst_synced_n;
  logic         ring_clear_n;
  logic         req_synced;
  logic         ack;
  logic         capture;

  // Core side request
  sync_cell u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_synced)
  );

  // Load nothing in reset, so that the ring never captures a word that is changing
  assign round_start = rst_n & ~req & ~ack_synced;

  always_ff @(posedge clk) begin
    if (!rst_n)
      req <= 1'b0;
    else if (round_start)
      req <= 1'b1;
    else if (ack_synced)
      req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (round_start)
      held_status <= core_status;
  end

  // Clear the ring copy during a core reset
  sync_cell u_core_rst_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_rst_synced_n)
  );

  assign ring_clear_n = ring_rst_n & core_rst_synced_n;

  // Ring side capture
  sync_cell u_req_sync (
    .clk (ring_clk),
    .d   (req),
    .q   (req_synced)
  );

  assign capture = req_synced & ~ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_clear_n)
      ack <= 1'b0;
    else
      ack <= req_synced;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_clear_n)
      ring_status <= '0;
    else if (capture)
      ring_status <= held_status;
  end

  // Check the bundled data
  // Copies of the previous cycle are kept for the assertion alone, so that
  // four-state simulators without $past can run it.
  logic         req_before;
  logic [112:0] held_before;

  always_ff @(posedge clk) begin
    req_before  <= req;
    held_before <= held_status;
  end

  always_ff @(posedge clk) begin
    if (rst_n && req_before) begin
      assert (held_status == held_before)
        else $error("status_cdc: held status changed while the request was high");
    end
  end

endmodule
