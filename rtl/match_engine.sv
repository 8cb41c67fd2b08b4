// Matching engine

module match_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_enable,
  input  logic [63:0]  cfg_mask,
  input  logic         cfg_half,
  input  logic         in_valid,
  input  logic [5:0]   in_src,
  input  logic         in_first,
  input  logic         in_fold,
  input  logic         in_set,
  input  logic [6:0]   in_slot,
  input  logic         in_reserved,
  input  logic [7:0]   in_threshold,
  input  logic [63:0]  in_start,
  input  logic [63:0]  in_ge,
  input  logic [63:0]  in_gt,
  input  logic [511:0] in_demand,
  output logic         out_valid,
  output logic [5:0]   out_src,
  output logic         out_first,
  output logic         out_fold,
  output logic         out_set,
  output logic [6:0]   out_slot,
  output logic         out_reserved,
  output logic [7:0]   out_threshold,
  output logic [63:0]  out_start,
  output logic [63:0]  out_ge,
  output logic [63:0]  out_gt,
  output logic [511:0] out_demand,
  output logic         wr_valid,
  output logic [2:0]   wr_group,
  output logic [6:0]   wr_slot,
  output logic         wr_half,
  output logic         wr_last,
  output logic [55:0]  wr_data
);

  // Inclusive OR prefix in six Kogge-Stone levels
  function automatic logic [63:0] prefix_or(input logic [63:0] bits);
    logic [63:0] level;
    level = bits;
    for (int span = 1; span < 64; span = span * 2) begin
      level = level | (level << span);
    end
    return level;
  endfunction

  logic         row_valid;
  logic [5:0]   row_src;
  logic         row_first;
  logic         row_fold;
  logic         row_set;
  logic [6:0]   row_slot;
  logic [7:0]   row_threshold;
  logic [63:0]  row_start;
  logic [63:0]  row_ge;
  logic [63:0]  row_gt;
  logic [511:0] row_demand;
  logic         row_clk;

  logic [63:0]  free;
  logic [63:0]  eligible;
  logic [63:0]  upper;
  logic [63:0]  upper_first;
  logic [63:0]  eligible_first;
  logic         upper_found;
  logic [63:0]  grant;
  logic         granted;
  logic [5:0]   grant_index;

  logic [8:0]   threshold_plus2;
  logic [63:0]  ge_plus2;
  logic [6:0]   next_slot;

  logic [7:0]   entry_clk;
  logic         group_end;

  // Row register
  always_ff @(posedge clk) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= in_valid;
  end

  clock_gate u_row_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_src       <= in_src;
    row_first     <= in_first;
    row_fold      <= in_fold;
    row_set       <= in_set;
    row_slot      <= in_slot;
    row_threshold <= in_threshold;
    row_start     <= in_start;
    row_ge        <= in_ge;
    row_gt        <= in_gt;
    row_demand    <= in_demand;
  end

  // Pick the first eligible output at or above the start, else the first one
  assign eligible       = free & row_ge;
  assign upper          = eligible & row_start;
  assign upper_first    = upper & ~(prefix_or(upper) << 1);
  assign eligible_first = eligible & ~(prefix_or(eligible) << 1);
  assign upper_found    = |upper;
  assign grant          = upper_found ? upper_first : eligible_first;
  assign granted        = |eligible;

  // Free mask
  // A reserved slot loads an empty mask with row 0, so its pick never grants
  // and the reserved flag stays out of the pick loop. Valid rows come in whole
  // passes, so an idle cycle between passes needs no hold term either.
  always_ff @(posedge clk) begin
    if (!rst_n)
      free <= '0;
    else if (in_valid && in_first)
      free <= {64{~in_reserved}};
    else
      free <= free & ~grant;
  end

  // Encode the granted output
  always_comb begin
    grant_index = '0;
    for (int d = 0; d < 64; d++) begin
      grant_index = grant_index | ({6{grant[d]}} & 6'(d));
    end
  end

  // Decrement the granted cell and shift its flags
  assign threshold_plus2 = {1'b0, row_threshold} + 9'd2;

  always_comb begin
    for (int d = 0; d < 64; d++) begin
      ge_plus2[d] = {1'b0, row_demand[8*d +: 8]} >= threshold_plus2;
      out_demand[8*d +: 8] = grant[d] ? row_demand[8*d +: 8] - 8'd1 : row_demand[8*d +: 8];
    end
  end

  assign out_ge = (row_ge & ~grant) | (row_gt & grant);
  assign out_gt = (row_gt & ~grant) | (ge_plus2 & grant);

  // Row for the next slot
  assign next_slot = row_slot + 7'd1;

  assign out_valid     = row_valid;
  assign out_src       = row_src;
  assign out_first     = row_first;
  assign out_fold      = row_fold;
  assign out_set       = row_set;
  assign out_slot      = next_slot;
  assign out_reserved  = next_slot[6] | cfg_mask[next_slot[5:0]] | ~cfg_enable;
  assign out_threshold = row_threshold;

  // Start at 63 wraps to all outputs
  assign out_start = row_start[62] ? {row_start[62:0], 1'b0} : '1;

  // Group buffer
  genvar j;
  generate
    for (j = 0; j < 8; j++) begin : g_entry
      logic [6:0] entry;

      clock_gate u_entry_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (row_valid && row_src[2:0] == 3'(j)),
        .scan_en (scan_en),
        .gclk    (entry_clk[j])
      );

      always_ff @(posedge entry_clk[j]) begin
        entry <= {granted, grant_index};
      end

      assign wr_data[7*j +: 7] = entry;
    end
  endgenerate

  // Group write request
  // The entries hold the group for one cycle after its last row, until row 0
  // of the next group overwrites entry 0.
  assign group_end = row_valid && row_src[2:0] == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_valid <= 1'b0;
    else
      wr_valid <= group_end && !row_slot[6];
  end

  always_ff @(posedge entry_clk[7]) begin
    wr_group <= row_src[5:3];
    wr_slot  <= row_slot;
    wr_half  <= cfg_half;
    wr_last  <= row_src[5:3] == 3'd7;
  end

endmodule
