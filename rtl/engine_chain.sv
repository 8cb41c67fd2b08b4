// Matching engine chain

module engine_chain #(
  parameter int ENGINES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [5:0]   in_src,
  input  logic [4:0]   in_pass,
  input  logic         in_first,
  input  logic         in_fold,
  input  logic         in_set,
  input  logic [511:0] in_demand,
  input  logic [7:0]   in_threshold,
  input  logic [6:0]   in_slot,
  input  logic [5:0]   in_start,
  input  logic         in_reserved,
  input  logic         cfg_enable,
  input  logic [63:0]  cfg_mask,
  input  logic         cfg_half,
  output logic         out_valid,
  output logic [5:0]   out_src,
  output logic         out_fold,
  output logic         out_set,
  output logic [511:0] out_demand,
  output logic         store_wr_valid,
  output logic [2:0]   store_wr_group,
  output logic [6:0]   store_wr_addr,
  output logic [55:0]  store_wr_data,
  output logic         store_wr_last,
  output logic [3:0]   store_wr_grants
);

  localparam int PASSES = (64 + ENGINES - 1) / ENGINES;

  logic [7:0]   threshold;
  logic [6:0]   first_slot;
  logic [5:0]   start_index;
  logic         first_reserved;
  logic [63:0]  first_ge;
  logic [63:0]  first_gt;

  logic         stage_valid     [ENGINES+1];
  logic [5:0]   stage_src       [ENGINES+1];
  logic         stage_first     [ENGINES+1];
  logic         stage_fold      [ENGINES+1];
  logic         stage_set       [ENGINES+1];
  logic [6:0]   stage_slot      [ENGINES+1];
  logic         stage_reserved  [ENGINES+1];
  logic [7:0]   stage_threshold [ENGINES+1];
  logic [63:0]  stage_start     [ENGINES+1];
  logic [63:0]  stage_ge        [ENGINES+1];
  logic [63:0]  stage_gt        [ENGINES+1];
  logic [511:0] stage_demand    [ENGINES+1];

  logic [ENGINES-1:0] wr_valid;
  logic [2:0]         wr_group [ENGINES];
  logic [6:0]         wr_slot  [ENGINES];
  logic               wr_half  [ENGINES];
  logic               wr_last  [ENGINES];
  logic [55:0]        wr_data  [ENGINES];

  logic         bus_valid;
  logic [2:0]   bus_group;
  logic [6:0]   bus_slot;
  logic         bus_half;
  logic         bus_last;
  logic [55:0]  bus_data;
  logic [3:0]   bus_grants;
  logic         bus_clk;

  // Pass threshold, slot and start of engine 0, selected one stage ahead
  assign threshold      = in_threshold;
  assign first_slot     = in_slot;
  assign start_index    = in_start;
  assign first_reserved = in_reserved;

  // Threshold flags of the incoming row
  always_comb begin
    for (int d = 0; d < 64; d++) begin
      first_ge[d] = in_demand[8*d +: 8] >= threshold;
      first_gt[d] = in_demand[8*d +: 8] > threshold;
    end
  end

  assign stage_valid[0]     = in_valid;
  assign stage_src[0]       = in_src;
  assign stage_first[0]     = in_first;
  assign stage_fold[0]      = in_fold;
  assign stage_set[0]       = in_set;
  assign stage_slot[0]      = first_slot;
  assign stage_reserved[0]  = first_reserved;
  assign stage_threshold[0] = threshold;
  assign stage_start[0]     = {64{1'b1}} << start_index;
  assign stage_ge[0]        = first_ge;
  assign stage_gt[0]        = first_gt;
  assign stage_demand[0]    = in_demand;

  // Engines in series
  genvar k;
  generate
    for (k = 0; k < ENGINES; k++) begin : g_engine
      match_engine u_engine (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .cfg_enable    (cfg_enable),
        .cfg_mask      (cfg_mask),
        .cfg_half      (cfg_half),
        .in_valid      (stage_valid[k]),
        .in_src        (stage_src[k]),
        .in_first      (stage_first[k]),
        .in_fold       (stage_fold[k]),
        .in_set        (stage_set[k]),
        .in_slot       (stage_slot[k]),
        .in_reserved   (stage_reserved[k]),
        .in_threshold  (stage_threshold[k]),
        .in_start      (stage_start[k]),
        .in_ge         (stage_ge[k]),
        .in_gt         (stage_gt[k]),
        .in_demand     (stage_demand[k]),
        .out_valid     (stage_valid[k+1]),
        .out_src       (stage_src[k+1]),
        .out_first     (stage_first[k+1]),
        .out_fold      (stage_fold[k+1]),
        .out_set       (stage_set[k+1]),
        .out_slot      (stage_slot[k+1]),
        .out_reserved  (stage_reserved[k+1]),
        .out_threshold (stage_threshold[k+1]),
        .out_start     (stage_start[k+1]),
        .out_ge        (stage_ge[k+1]),
        .out_gt        (stage_gt[k+1]),
        .out_demand    (stage_demand[k+1]),
        .wr_valid      (wr_valid[k]),
        .wr_group      (wr_group[k]),
        .wr_slot       (wr_slot[k]),
        .wr_half       (wr_half[k]),
        .wr_last       (wr_last[k]),
        .wr_data       (wr_data[k])
      );
    end
  endgenerate

  // Row to the write-back station
  assign out_valid  = stage_valid[ENGINES];
  assign out_src    = stage_src[ENGINES];
  assign out_fold   = stage_fold[ENGINES];
  assign out_set    = stage_set[ENGINES];
  assign out_demand = stage_demand[ENGINES];

  // Merge the one-hot write requests
  always_comb begin
    bus_group = '0;
    bus_slot  = '0;
    bus_half  = 1'b0;
    bus_last  = 1'b0;
    bus_data  = '0;
    for (int e = 0; e < ENGINES; e++) begin
      bus_group = bus_group | ({3{wr_valid[e]}} & wr_group[e]);
      bus_slot  = bus_slot | ({7{wr_valid[e]}} & wr_slot[e]);
      bus_half  = bus_half | (wr_valid[e] & wr_half[e]);
      bus_last  = bus_last | (wr_valid[e] & wr_last[e]);
      bus_data  = bus_data | ({56{wr_valid[e]}} & wr_data[e]);
    end
  end

  assign bus_valid = |wr_valid;

  // Count the valid entries
  always_comb begin
    bus_grants = '0;
    for (int j = 0; j < 8; j++) begin
      bus_grants = bus_grants + {3'd0, bus_data[7*j + 6]};
    end
  end

  // Store write bus
  always_ff @(posedge clk) begin
    if (!rst_n)
      store_wr_valid <= 1'b0;
    else
      store_wr_valid <= bus_valid;
  end

  clock_gate u_bus_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (bus_valid),
    .scan_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    store_wr_group  <= bus_group;
    store_wr_addr   <= {bus_half, bus_slot[5:0]};
    store_wr_data   <= bus_data;
    store_wr_last   <= bus_last;
    store_wr_grants <= bus_grants;
  end

  // Row stream checks
  // The free masks are reloaded only by row 0, so rows must come in whole
  // passes, and a pass beyond the schedule would wrap its slot below 64.
  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (in_first == (in_src == 6'd0))
        else $error("engine_chain: first flag %0d on row %0d", in_first, in_src);
      assert (in_first || stage_valid[1])
        else $error("engine_chain: row %0d does not follow its previous row", in_src);
      assert (int'(in_pass) < PASSES)
        else $error("engine_chain: pass %0d beyond the schedule", in_pass);
    end
  end

  // Write bus checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((wr_valid & (wr_valid - 1'b1)) == '0)
        else $error("engine_chain: two engines write the store in one cycle");
      assert (!bus_valid || !bus_slot[6])
        else $error("engine_chain: store write for slot %0d", bus_slot);
    end
  end

endmodule
