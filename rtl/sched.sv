// Schedule engine

module sched #(
  parameter int ENGINES   = 5,
  parameter int RING_NODE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [3:0]   dem_valid,
  input  logic [127:0] dem_data,
  output logic [3:0]   dem_ready,
  output logic [447:0] sch_perm,
  output logic [5:0]   sch_slot,
  output logic         sch_valid,
  input  logic         epoch_pulse,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic         core_rst_n;
  logic         ring_reset_n;

  // Configuration and status
  logic [128:0] ring_committed;
  logic [128:0] core_config;
  logic [112:0] core_status;
  logic [112:0] ring_status;
  logic         sch_enable;
  logic [63:0]  sch_mask;
  logic [63:0]  sch_thresholds;
  logic         sch_half;
  logic [15:0]  overruns;
  logic [15:0]  short_epochs;
  logic [31:0]  epochs;
  logic [15:0]  schedule_cycles;
  logic [15:0]  cut_slots;
  logic [15:0]  cut_grants;

  // Sequencer outputs
  logic         acc_set;
  logic         core_ready;
  logic         ingest_enable;
  logic         sweep_valid;
  logic [5:0]   sweep_addr;
  logic         row_valid;
  logic [5:0]   row_addr;
  logic         row_set;
  logic [4:0]   row_pass;
  logic         row_first;
  logic         row_fold;
  logic         slot_req;
  logic [5:0]   slot_req_slot;
  logic         slot_req_half;
  logic         half_clear;
  logic         half_clear_id;

  // Ingest
  logic [3:0]   head_valid;
  logic [127:0] head_data;
  logic [3:0]   pop;
  logic [7:0]   upd_valid;
  logic [47:0]  upd_addr;
  logic [23:0]  upd_byte;
  logic [63:0]  upd_amount;

  // Row path
  logic [63:0]  row_data [8];
  logic [7:0]   station_valid;
  logic [511:0] station_demand;
  logic [2:0]   tag_valid;
  logic [5:0]   tag_src   [3];
  logic [4:0]   tag_pass  [3];
  logic [2:0]   tag_first;
  logic [2:0]   tag_fold;
  logic [2:0]   tag_set;
  logic [2:0]   pass_index;
  logic [7:0]   pass_threshold;
  logic [6:0]   pass_slot;
  logic [7:0]   tag_threshold [3];
  logic [6:0]   tag_slot      [3];
  logic [5:0]   tag_start     [3];
  logic [2:0]   tag_reserved;

  logic         chain_valid;
  logic [5:0]   chain_src;
  logic         chain_fold;
  logic         chain_set;
  logic [511:0] chain_demand;

  logic         wb_valid;
  logic [5:0]   wb_addr;
  logic         wb_fold;
  logic         wb_set;
  logic [511:0] wb_demand;

  // Store write bus
  logic         store_wr_valid;
  logic [2:0]   store_wr_group;
  logic [6:0]   store_wr_addr;
  logic [55:0]  store_wr_data;
  logic         store_wr_last;
  logic [3:0]   store_wr_grants;

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_reset_n)
  );

  // Epoch sequencer
  epoch_seq #(
    .ENGINES (ENGINES)
  ) u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .epoch_pulse     (epoch_pulse),
    .core_config     (core_config),
    .sch_enable      (sch_enable),
    .sch_mask        (sch_mask),
    .sch_thresholds  (sch_thresholds),
    .sch_half        (sch_half),
    .acc_set         (acc_set),
    .core_ready      (core_ready),
    .ingest_enable   (ingest_enable),
    .sweep_valid     (sweep_valid),
    .sweep_addr      (sweep_addr),
    .row_valid       (row_valid),
    .row_addr        (row_addr),
    .row_set         (row_set),
    .row_pass        (row_pass),
    .row_first       (row_first),
    .row_fold        (row_fold),
    .slot_req        (slot_req),
    .slot_req_slot   (slot_req_slot),
    .slot_req_half   (slot_req_half),
    .half_clear      (half_clear),
    .half_clear_id   (half_clear_id),
    .overruns        (overruns),
    .short_epochs    (short_epochs),
    .epochs          (epochs),
    .schedule_cycles (schedule_cycles)
  );

  // Demand lanes
  genvar i;
  generate
    for (i = 0; i < 4; i++) begin : g_lane
      lane_skid u_lane (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .core_ready (core_ready),
        .test_mode  (test_mode),
        .in_valid   (dem_valid[i]),
        .in_data    (dem_data[32*i +: 32]),
        .in_ready   (dem_ready[i]),
        .head_valid (head_valid[i]),
        .head_data  (head_data[32*i +: 32]),
        .pop        (pop[i])
      );
    end
  endgenerate

  ingest_xbar u_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ingest_enable (ingest_enable),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop           (pop),
    .upd_valid     (upd_valid),
    .upd_addr      (upd_addr),
    .upd_byte      (upd_byte),
    .upd_amount    (upd_amount)
  );

  // Row tags, delayed to the transport stations
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      tag_valid <= 3'd0;
    else
      tag_valid <= {tag_valid[1:0], row_valid};
  end

  // Select the pass threshold and the first engine's slot here, so that the
  // station cycle holds only the threshold compare
  assign pass_index     = row_pass > 5'd7 ? 3'd7 : row_pass[2:0];
  assign pass_threshold = sch_thresholds[8*pass_index +: 8] == 8'd0 ? 8'd1 : sch_thresholds[8*pass_index +: 8];
  assign pass_slot      = 7'(row_pass) * 7'(ENGINES);

  always_ff @(posedge clk) begin
    tag_src[0]       <= row_addr;
    tag_pass[0]      <= row_pass;
    tag_threshold[0] <= pass_threshold;
    tag_slot[0]      <= pass_slot;
    tag_start[0]     <= row_addr + pass_slot[5:0];
    tag_first        <= {tag_first[1:0], row_first};
    tag_fold         <= {tag_fold[1:0], row_fold};
    tag_set          <= {tag_set[1:0], row_set};
    tag_reserved     <= {tag_reserved[1:0], pass_slot[6] | sch_mask[pass_slot[5:0]] | ~sch_enable};
    for (int stage = 1; stage < 3; stage++) begin
      tag_src[stage]       <= tag_src[stage-1];
      tag_pass[stage]      <= tag_pass[stage-1];
      tag_threshold[stage] <= tag_threshold[stage-1];
      tag_slot[stage]      <= tag_slot[stage-1];
      tag_start[stage]     <= tag_start[stage-1];
    end
  end

  // Bank pairs and transport stations
  genvar b;
  generate
    for (b = 0; b < 8; b++) begin : g_pair
      bank_pair u_pair (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .acc_set     (acc_set),
        .sweep_valid (sweep_valid),
        .sweep_addr  (sweep_addr),
        .upd_valid   (upd_valid[b]),
        .upd_addr    (upd_addr[6*b +: 6]),
        .upd_byte    (upd_byte[3*b +: 3]),
        .upd_amount  (upd_amount[8*b +: 8]),
        .row_valid   (row_valid),
        .row_addr    (row_addr),
        .row_set     (row_set),
        .row_data    (row_data[b]),
        .wb_valid    (wb_valid),
        .wb_fold     (wb_fold),
        .wb_set      (wb_set),
        .wb_addr     (wb_addr),
        .wb_data     (wb_demand[64*b +: 64])
      );

      row_station #(
        .WIDTH (64)
      ) u_station (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (tag_valid[1]),
        .in_data   (row_data[b]),
        .out_valid (station_valid[b]),
        .out_data  (station_demand[64*b +: 64])
      );
    end
  endgenerate

  // Matching engines
  engine_chain #(
    .ENGINES (ENGINES)
  ) u_chain (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (station_valid[0]),
    .in_src          (tag_src[2]),
    .in_pass         (tag_pass[2]),
    .in_first        (tag_first[2]),
    .in_fold         (tag_fold[2]),
    .in_set          (tag_set[2]),
    .in_demand       (station_demand),
    .in_threshold    (tag_threshold[2]),
    .in_slot         (tag_slot[2]),
    .in_start        (tag_start[2]),
    .in_reserved     (tag_reserved[2]),
    .cfg_enable      (sch_enable),
    .cfg_mask        (sch_mask),
    .cfg_half        (sch_half),
    .out_valid       (chain_valid),
    .out_src         (chain_src),
    .out_fold        (chain_fold),
    .out_set         (chain_set),
    .out_demand      (chain_demand),
    .store_wr_valid  (store_wr_valid),
    .store_wr_group  (store_wr_group),
    .store_wr_addr   (store_wr_addr),
    .store_wr_data   (store_wr_data),
    .store_wr_last   (store_wr_last),
    .store_wr_grants (store_wr_grants)
  );

  // Write-back station
  row_station #(
    .WIDTH (520)
  ) u_wb_station (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (chain_valid),
    .in_data   ({chain_src, chain_fold, chain_set, chain_demand}),
    .out_valid (wb_valid),
    .out_data  ({wb_addr, wb_fold, wb_set, wb_demand})
  );

  // Schedule store and output registers
  sched_store u_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .store_wr_valid  (store_wr_valid),
    .store_wr_group  (store_wr_group),
    .store_wr_addr   (store_wr_addr),
    .store_wr_data   (store_wr_data),
    .store_wr_last   (store_wr_last),
    .store_wr_grants (store_wr_grants),
    .half_clear      (half_clear),
    .half_clear_id   (half_clear_id),
    .slot_req        (slot_req),
    .slot_req_slot   (slot_req_slot),
    .slot_req_half   (slot_req_half),
    .sch_perm        (sch_perm),
    .sch_slot        (sch_slot),
    .sch_valid       (sch_valid),
    .cut_slots       (cut_slots),
    .cut_grants      (cut_grants)
  );

  // Status bundle to the ring
  assign core_status = {schedule_cycles, epochs, cut_grants, cut_slots, short_epochs, overruns, core_ready};

  cfg_cdc u_cfg_cdc (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_committed (ring_committed),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_config    (core_config)
  );

  status_cdc u_status_cdc (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .core_status (core_status),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_reset_n),
    .ring_status (ring_status)
  );

  ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .committed      (ring_committed),
    .status         (ring_status)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 9'd0;

  // Row read latency: every station loads 3 edges after the row address
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (station_valid == {8{tag_valid[2]}})
        else $error("sched: transport station out of step with the row address");
    end
  end

endmodule
