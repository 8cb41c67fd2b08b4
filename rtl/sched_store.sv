// Schedule store

module sched_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         store_wr_valid,
  input  logic [2:0]   store_wr_group,
  input  logic [6:0]   store_wr_addr,
  input  logic [55:0]  store_wr_data,
  input  logic         store_wr_last,
  input  logic [3:0]   store_wr_grants,
  input  logic         half_clear,
  input  logic         half_clear_id,
  input  logic         slot_req,
  input  logic [5:0]   slot_req_slot,
  input  logic         slot_req_half,
  output logic [447:0] sch_perm,
  output logic [5:0]   sch_slot,
  output logic         sch_valid,
  output logic [15:0]  cut_slots,
  output logic [15:0]  cut_grants
);

  // Read pipeline
  logic         read_valid;
  logic [6:0]   read_addr;
  logic         hit;
  logic         stage1_valid;
  logic         stage1_hit;
  logic [6:0]   stage1_addr;
  logic         stage2_valid;
  logic         stage2_hit;
  logic [6:0]   stage2_addr;
  logic         stage3_hit;
  logic         stage3_half;
  logic         stage4_hit;
  logic         stage4_half;
  logic [63:0]  read_data [8];
  logic [55:0]  capture   [8];
  logic [3:0]   group_count [8];
  logic [6:0]   delivered_grants;
  logic         sch_valid_q;
  logic         output_clk;
  logic         count_clk;
  logic         sum_clk;

  // Written bits and counts
  logic [127:0] written;
  logic [3:0]   clear_pipe;
  logic [3:0]   clear_id_pipe;
  logic         flush;
  logic         flush_id;
  logic [6:0]   pending_slots  [2];
  logic [12:0]  pending_grants [2];

  // Macros, write side straight from the bus
  genvar g;
  generate
    for (g = 0; g < 8; g++) begin : g_macro
      logic        write_en;
      logic        capture_clk;
      logic [55:0] capture_word;

      assign write_en = store_wr_valid & (store_wr_group == 3'(g));

      store_ram u_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read_en    (hit),
        .read_addr  (read_addr),
        .read_data  (read_data[g]),
        .write_en   (write_en),
        .write_addr (store_wr_addr),
        .write_data ({8'd0, store_wr_data}),
        .write_mask ({64{1'b1}})
      );

      // Capture beside the macro
      clock_gate u_capture_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (stage1_hit),
        .scan_en (scan_en),
        .gclk    (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        capture_word <= read_data[g][55:0];
      end

      assign capture[g] = capture_word;

      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (!(hit && write_en && store_wr_addr == read_addr))
            else $error("sched_store: read and write of one word in macro %0d", g);
        end
      end
    end
  endgenerate

  // Read address register, loaded at each slot boundary
  always_ff @(posedge clk) begin
    read_addr <= {slot_req_half, slot_req_slot};
  end

  // Read only a slot whose written bit is set
  assign hit = read_valid & written[read_addr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_hit   <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_hit   <= 1'b0;
      stage3_hit   <= 1'b0;
      stage4_hit   <= 1'b0;
      sch_valid_q  <= 1'b0;
    end else begin
      read_valid   <= slot_req;
      stage1_valid <= read_valid;
      stage1_hit   <= hit;
      stage2_valid <= stage1_valid;
      stage2_hit   <= stage1_hit;
      stage3_hit   <= stage2_hit;
      stage4_hit   <= stage3_hit;
      sch_valid_q  <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_addr <= read_addr;
    stage2_addr <= stage1_addr;
    stage3_half <= stage2_addr[6];
    stage4_half <= stage3_half;
  end

  // Output registers, all zeros for an unwritten slot
  clock_gate u_output_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage2_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    sch_slot <= stage2_addr[5:0];
    for (int j = 0; j < 8; j++) begin
      sch_perm[56*j +: 56] <= stage2_hit ? capture[j] : 56'd0;
    end
  end

  assign sch_valid = sch_valid_q & ~test_mode;

  // Count the grants of a delivered slot
  clock_gate u_count_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage2_hit),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int j = 0; j < 8; j++) begin
      logic [3:0] total;
      total = 4'd0;
      for (int i = 0; i < 8; i++) begin
        total = total + {3'd0, capture[j][7*i + 6]};
      end
      group_count[j] <= total;
    end
  end

  clock_gate u_sum_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage3_hit),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    logic [6:0] total;
    total = 7'd0;
    for (int j = 0; j < 8; j++) begin
      total = total + {3'd0, group_count[j]};
    end
    delivered_grants <= total;
  end

  // Written bits
  // Handing a half to a writer wins over a set at the same edge, so a late
  // group of a cut schedule is counted as cut and never delivered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (half_clear && half_clear_id == i[6])
          written[i] <= 1'b0;
        else if (store_wr_valid && store_wr_last && store_wr_addr == 7'(i))
          written[i] <= 1'b1;
        else if (hit && read_addr == 7'(i))
          written[i] <= 1'b0;
      end
    end
  end

  // Flush the pending counts of a cleared half
  // The flush waits four cycles so that the grant count of a slot delivered
  // just before the boundary has been taken off first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pipe    <= 4'd0;
      clear_id_pipe <= 4'd0;
    end else begin
      clear_pipe    <= {clear_pipe[2:0], half_clear};
      clear_id_pipe <= {clear_id_pipe[2:0], half_clear_id};
    end
  end

  assign flush    = clear_pipe[3];
  assign flush_id = clear_id_pipe[3];

  // Pending and cut-off counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_slots[0]  <= 7'd0;
      pending_slots[1]  <= 7'd0;
      pending_grants[0] <= 13'd0;
      pending_grants[1] <= 13'd0;
      cut_slots         <= 16'd0;
      cut_grants        <= 16'd0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        logic [6:0]  slots;
        logic [12:0] grants;
        slots  = (flush && flush_id == h[0]) ? 7'd0 : pending_slots[h];
        grants = (flush && flush_id == h[0]) ? 13'd0 : pending_grants[h];
        if (store_wr_valid && store_wr_addr[6] == h[0]) begin
          slots  = slots + {6'd0, store_wr_last};
          grants = grants + {9'd0, store_wr_grants};
        end
        if (hit && read_addr[6] == h[0])
          slots = slots - 7'd1;
        if (stage4_hit && stage4_half == h[0])
          grants = grants - {6'd0, delivered_grants};
        pending_slots[h]  <= slots;
        pending_grants[h] <= grants;
      end
      if (flush) begin
        cut_slots  <= cut_slots + {9'd0, pending_slots[flush_id]};
        cut_grants <= cut_grants + {3'd0, pending_grants[flush_id]};
      end
    end
  end

  // Count checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(flush && hit && read_addr[6] == flush_id))
        else $error("sched_store: delivery from a half that is being flushed");
      assert (!(flush && stage4_hit && stage4_half == flush_id))
        else $error("sched_store: grant count lands on a flushed half");
    end
  end

endmodule
