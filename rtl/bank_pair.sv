// Demand bank pair

module bank_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        acc_set,
  input  logic        sweep_valid,
  input  logic [5:0]  sweep_addr,
  input  logic        upd_valid,
  input  logic [5:0]  upd_addr,
  input  logic [2:0]  upd_byte,
  input  logic [7:0]  upd_amount,
  input  logic        row_valid,
  input  logic [5:0]  row_addr,
  input  logic        row_set,
  output logic [63:0] row_data,
  input  logic        wb_valid,
  input  logic        wb_fold,
  input  logic        wb_set,
  input  logic [5:0]  wb_addr,
  input  logic [63:0] wb_data
);

  // Read-modify-write stages
  logic        fold_in;
  logic        x_load;
  logic        x_valid;
  logic        x_set;
  logic [5:0]  x_addr;
  logic [63:0] x_addend;
  logic [7:0]  x_mask;
  logic        x_clk;

  logic        m_valid;
  logic        m_set;
  logic [5:0]  m_addr;
  logic [63:0] m_addend;
  logic [7:0]  m_mask;
  logic        m_clk;

  logic        r_valid;
  logic        r_set;
  logic [5:0]  r_addr;
  logic [63:0] r_addend;
  logic [7:0]  r_mask;
  logic        r_forward_1;
  logic        r_forward_2;
  logic        r_clk;

  logic        h1_valid;
  logic        h1_set;
  logic [5:0]  h1_addr;
  logic [63:0] h1_word;
  logic        h1_clk;
  logic [63:0] h2_word;
  logic        h2_clk;

  logic [63:0] base_word;
  logic [63:0] sum_word;
  logic [63:0] r_write_mask;

  // Macro ports
  logic        suppress;
  logic        rmw_read;
  logic        row_read_a;
  logic        row_read_b;
  logic        rmw_read_a;
  logic        rmw_read_b;
  logic        read_en_a;
  logic        read_en_b;
  logic [5:0]  read_addr_a;
  logic [5:0]  read_addr_b;
  logic [63:0] read_data_a;
  logic [63:0] read_data_b;

  logic        rmw_write_a;
  logic        rmw_write_b;
  logic        wb_write_a;
  logic        wb_write_b;
  logic        write_en_a;
  logic        write_en_b;
  logic [5:0]  write_addr_a;
  logic [5:0]  write_addr_b;
  logic [63:0] write_data_a;
  logic [63:0] write_data_b;
  logic [63:0] write_mask_a;
  logic [63:0] write_mask_b;

  // Capture registers
  logic        read_done_a;
  logic        read_done_b;
  logic [63:0] capture_a;
  logic [63:0] capture_b;
  logic        capture_a_clk;
  logic        capture_b_clk;
  logic        row_select_1;
  logic        row_select_2;

  // X stage: ingest update or fold row
  assign fold_in = wb_valid & wb_fold;
  assign x_load  = upd_valid | fold_in;

  always_ff @(posedge clk) begin
    if (!rst_n)
      x_valid <= 1'b0;
    else
      x_valid <= x_load;
  end

  clock_gate u_x_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (x_load),
    .scan_en (scan_en),
    .gclk    (x_clk)
  );

  // A fold goes to the set that is not scheduled, an ingest update to the set that accumulates now
  always_ff @(posedge x_clk) begin
    if (fold_in) begin
      x_set    <= ~wb_set;
      x_addr   <= wb_addr;
      x_addend <= wb_data;
      x_mask   <= 8'hff;
    end else begin
      x_set    <= acc_set;
      x_addr   <= upd_addr;
      x_addend <= {8{upd_amount}};
      x_mask   <= 8'd1 << upd_byte;
    end
  end

  // Suppress a read of the word that the R stage writes at the same edge
  assign suppress = r_valid & (r_set == x_set) & (r_addr == x_addr);
  assign rmw_read = x_valid & ~suppress;

  // M stage: macro read in flight
  always_ff @(posedge clk) begin
    if (!rst_n)
      m_valid <= 1'b0;
    else
      m_valid <= x_valid;
  end

  clock_gate u_m_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (x_valid),
    .scan_en (scan_en),
    .gclk    (m_clk)
  );

  // Keep the addend of the other bytes at zero, a cycle away from the crossbar
  always_ff @(posedge m_clk) begin
    m_set  <= x_set;
    m_addr <= x_addr;
    m_mask <= x_mask;
    for (int j = 0; j < 8; j++)
      m_addend[8*j +: 8] <= x_mask[j] ? x_addend[8*j +: 8] : 8'd0;
  end

  // R stage
  // The word written at the edge that loads R becomes H1 and the one written
  // an edge earlier becomes H2, so both matches are taken here, one cycle
  // ahead of the add.
  always_ff @(posedge clk) begin
    if (!rst_n)
      r_valid <= 1'b0;
    else
      r_valid <= m_valid;
  end

  clock_gate u_r_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (m_valid),
    .scan_en (scan_en),
    .gclk    (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_set       <= m_set;
    r_addr      <= m_addr;
    r_addend    <= m_addend;
    r_mask      <= m_mask;
    r_forward_1 <= r_valid & (r_set == m_set) & (r_addr == m_addr);
    r_forward_2 <= h1_valid & (h1_set == m_set) & (h1_addr == m_addr);
  end

  // Select the newest copy of the word
  always_comb begin
    if (r_forward_1)
      base_word = h1_word;
    else if (r_forward_2)
      base_word = h2_word;
    else if (r_set)
      base_word = capture_b;
    else
      base_word = capture_a;
  end

  // Add with saturation in every byte
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [8:0] total;
      total = {1'b0, base_word[8*j +: 8]} + {1'b0, r_addend[8*j +: 8]};
      sum_word[8*j +: 8]     = total[8] ? 8'hff : total[7:0];
      r_write_mask[8*j +: 8] = {8{r_mask[j]}};
    end
  end

  // Forwarding registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      h1_valid <= 1'b0;
    else
      h1_valid <= r_valid;
  end

  clock_gate u_h1_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (r_valid),
    .scan_en (scan_en),
    .gclk    (h1_clk)
  );

  always_ff @(posedge h1_clk) begin
    h1_set  <= r_set;
    h1_addr <= r_addr;
    h1_word <= sum_word;
  end

  clock_gate u_h2_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (h1_valid),
    .scan_en (scan_en),
    .gclk    (h2_clk)
  );

  always_ff @(posedge h2_clk) begin
    h2_word <= h1_word;
  end

  // Read port roles follow the set of each request
  assign row_read_a  = row_valid & ~row_set;
  assign row_read_b  = row_valid & row_set;
  assign rmw_read_a  = rmw_read & ~x_set;
  assign rmw_read_b  = rmw_read & x_set;
  assign read_en_a   = row_read_a | rmw_read_a;
  assign read_en_b   = row_read_b | rmw_read_b;
  assign read_addr_a = row_read_a ? row_addr : x_addr;
  assign read_addr_b = row_read_b ? row_addr : x_addr;

  // Write port roles
  assign rmw_write_a = r_valid & ~r_set;
  assign rmw_write_b = r_valid & r_set;
  assign wb_write_a  = wb_valid & ~wb_set;
  assign wb_write_b  = wb_valid & wb_set;
  assign write_en_a  = rmw_write_a | wb_write_a | sweep_valid;
  assign write_en_b  = rmw_write_b | wb_write_b | sweep_valid;

  // A fold row writes zeros to the scheduled set, as does the sweep
  always_comb begin
    if (rmw_write_a) begin
      write_addr_a = r_addr;
      write_data_a = sum_word;
      write_mask_a = r_write_mask;
    end else if (wb_write_a) begin
      write_addr_a = wb_addr;
      write_data_a = wb_fold ? 64'd0 : wb_data;
      write_mask_a = '1;
    end else begin
      write_addr_a = sweep_addr;
      write_data_a = 64'd0;
      write_mask_a = '1;
    end
  end

  always_comb begin
    if (rmw_write_b) begin
      write_addr_b = r_addr;
      write_data_b = sum_word;
      write_mask_b = r_write_mask;
    end else if (wb_write_b) begin
      write_addr_b = wb_addr;
      write_data_b = wb_fold ? 64'd0 : wb_data;
      write_mask_b = '1;
    end else begin
      write_addr_b = sweep_addr;
      write_data_b = 64'd0;
      write_mask_b = '1;
    end
  end

  // Macros
  demand_ram u_ram_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_en    (read_en_a),
    .read_addr  (read_addr_a),
    .read_data  (read_data_a),
    .write_en   (write_en_a),
    .write_addr (write_addr_a),
    .write_data (write_data_a),
    .write_mask (write_mask_a)
  );

  demand_ram u_ram_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_en    (read_en_b),
    .read_addr  (read_addr_b),
    .read_data  (read_data_b),
    .write_en   (write_en_b),
    .write_addr (write_addr_b),
    .write_data (write_data_b),
    .write_mask (write_mask_b)
  );

  // Capture the read data beside each macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done_a <= 1'b0;
      read_done_b <= 1'b0;
    end else begin
      read_done_a <= read_en_a;
      read_done_b <= read_en_b;
    end
  end

  clock_gate u_capture_a_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (read_done_a),
    .scan_en (scan_en),
    .gclk    (capture_a_clk)
  );

  clock_gate u_capture_b_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (read_done_b),
    .scan_en (scan_en),
    .gclk    (capture_b_clk)
  );

  always_ff @(posedge capture_a_clk) begin
    capture_a <= read_data_a;
  end

  always_ff @(posedge capture_b_clk) begin
    capture_b <= read_data_b;
  end

  // Row data from the capture register of the scheduled set
  always_ff @(posedge clk) begin
    row_select_1 <= row_set;
    row_select_2 <= row_select_1;
  end

  assign row_data = row_select_2 ? capture_b : capture_a;

  // Port checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(row_read_a && rmw_read_a))
        else $error("bank_pair: row read and update read on macro A");
      assert (!(row_read_b && rmw_read_b))
        else $error("bank_pair: row read and update read on macro B");
      assert (!(rmw_write_a && wb_write_a) && !((rmw_write_a || wb_write_a) && sweep_valid))
        else $error("bank_pair: two writes on macro A");
      assert (!(rmw_write_b && wb_write_b) && !((rmw_write_b || wb_write_b) && sweep_valid))
        else $error("bank_pair: two writes on macro B");
      assert (!(upd_valid && fold_in))
        else $error("bank_pair: ingest update during a fold row");
    end
  end

endmodule
