// Demand lane buffer

module lane_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        pop
);

  // The port loads only the landing entry, and the older report moves to the spill entry
  logic [31:0] landing;
  logic [31:0] spill;
  logic        landing_valid;
  logic        spill_valid;
  logic        ready_q;
  logic        push;
  logic        take;
  logic        move;
  logic [1:0]  count_next;

  // Transfers on both sides
  assign in_ready   = ready_q & ~test_mode;
  assign push       = in_valid & in_ready;
  assign head_valid = landing_valid | spill_valid;
  assign head_data  = spill_valid ? spill : landing;
  assign take       = pop & head_valid;

  // Keep the landing report when a new one arrives and it is not taken
  assign move       = push & landing_valid & ~(take & ~spill_valid);
  assign count_next = {1'b0, landing_valid} + {1'b0, spill_valid} + {1'b0, push} - {1'b0, take};

  // Entries
  always_ff @(posedge clk) begin
    if (push)
      landing <= in_data;
    if (move)
      spill <= landing;
  end

  // Occupancy and registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_valid <= 1'b0;
      spill_valid   <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      ready_q <= core_ready & (count_next != 2'd2);
      if (push)
        landing_valid <= 1'b1;
      else if (take && !spill_valid)
        landing_valid <= 1'b0;
      if (move)
        spill_valid <= 1'b1;
      else if (take)
        spill_valid <= 1'b0;
    end
  end

  // Buffer checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && spill_valid))
        else $error("lane_skid: transfer into a full buffer");
      assert (!(spill_valid && !landing_valid))
        else $error("lane_skid: spill entry without a landing entry");
      assert (!(pop && !head_valid))
        else $error("lane_skid: pop from an empty buffer");
    end
  end

endmodule
