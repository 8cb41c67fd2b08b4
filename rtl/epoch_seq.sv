// Epoch sequencer

module epoch_seq #(
  parameter int ENGINES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         epoch_pulse,
  input  logic [128:0] core_config,
  output logic         sch_enable,
  output logic [63:0]  sch_mask,
  output logic [63:0]  sch_thresholds,
  output logic         sch_half,
  output logic         acc_set,
  output logic         core_ready,
  output logic         ingest_enable,
  output logic         sweep_valid,
  output logic [5:0]   sweep_addr,
  output logic         row_valid,
  output logic [5:0]   row_addr,
  output logic         row_set,
  output logic [4:0]   row_pass,
  output logic         row_first,
  output logic         row_fold,
  output logic         slot_req,
  output logic [5:0]   slot_req_slot,
  output logic         slot_req_half,
  output logic         half_clear,
  output logic         half_clear_id,
  output logic [15:0]  overruns,
  output logic [15:0]  short_epochs,
  output logic [31:0]  epochs,
  output logic [15:0]  schedule_cycles
);

  // Schedule timing, in edges after the row address register loads or after the start
  localparam int PASSES          = (64 + ENGINES - 1) / ENGINES;
  localparam int WRITEBACK_DELAY = 5 + ENGINES;
  localparam int FOLD_DELAY      = 8 + ENGINES;
  localparam int HOLD_CLOSE      = 64 * PASSES - 56 + ENGINES;
  localparam int HOLD_OPEN       = 64 * PASSES + 8 + ENGINES;

  localparam logic [4:0]  LAST_PASS       = 5'(PASSES - 1);
  localparam logic [4:0]  WRITEBACK_DRAIN = 5'(WRITEBACK_DELAY - 2);
  localparam logic [4:0]  FOLD_DRAIN      = 5'(FOLD_DELAY - 2);
  localparam logic [11:0] HOLD_CLOSE_TIME = 12'(HOLD_CLOSE - 1);
  localparam logic [11:0] HOLD_OPEN_TIME  = 12'(HOLD_OPEN - 1);

  localparam logic [10:0] COUNT_LAST = 11'd2047;

  // Pulse detection
  logic         pulse_sample;
  logic         pulse_last;
  logic         pulse_rise;

  // Epoch counter
  logic         epoch_run;
  logic         free_mode;
  logic [10:0]  count;
  logic [4:0]   hold_count;
  logic [10:0]  since_boundary;
  logic         reader_half;
  logic         first_pulse;
  logic         realign;
  logic         pulse_boundary;
  logic         free_boundary;
  logic         boundary;
  logic         slot_step;

  // Schedule control
  logic         sched_run;
  logic [11:0]  sched_time;
  logic         start_pending;
  logic         cut;
  logic         lead_on;
  logic [1:0]   lead;
  logic         drain_on;
  logic [4:0]   drain_count;
  logic         complete;
  logic         running;
  logic         overrun;
  logic         abort;
  logic         start;
  logic         writer_half;
  logic         row_load;
  logic         row_stop;
  logic         hold_close;
  logic         hold_open;
  logic [128:0] boundary_config;

  // Port register and rising-edge detect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_sample <= 1'b0;
      pulse_last   <= 1'b0;
    end else begin
      pulse_sample <= epoch_pulse;
      pulse_last   <= pulse_sample;
    end
  end

  assign pulse_rise = pulse_sample & ~pulse_last;

  // Clear sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_valid <= 1'b1;
      sweep_addr  <= 6'd0;
      core_ready  <= 1'b0;
    end else if (sweep_valid) begin
      sweep_addr <= sweep_addr + 6'd1;
      if (sweep_addr == 6'd63) begin
        sweep_valid <= 1'b0;
        core_ready  <= 1'b1;
      end
    end
  end

  // Boundaries
  // A pulse in the first 16 cycles after a free-running boundary only
  // realigns the counter, so the timebase can catch up without a second epoch.
  assign first_pulse    = core_ready & ~epoch_run & pulse_rise;
  assign realign        = epoch_run & free_mode & pulse_rise & (count[10:4] == 7'd0);
  assign pulse_boundary = epoch_run & pulse_rise & ~realign;
  assign free_boundary  = epoch_run & ~pulse_rise & (count == COUNT_LAST) & (free_mode | (hold_count == 5'd16));
  assign boundary       = first_pulse | pulse_boundary | free_boundary;

  // Slot counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_run      <= 1'b0;
      free_mode      <= 1'b0;
      count          <= 11'd0;
      hold_count     <= 5'd0;
      since_boundary <= 11'd0;
      reader_half    <= 1'b0;
    end else begin
      if (boundary)
        epoch_run <= 1'b1;

      if (free_boundary)
        free_mode <= 1'b1;
      else if (pulse_boundary || realign)
        free_mode <= 1'b0;

      if (boundary || realign) begin
        count      <= 11'd0;
        hold_count <= 5'd0;
      end else if (epoch_run && count != COUNT_LAST) begin
        count <= count + 11'd1;
      end else if (epoch_run && !free_mode && hold_count != 5'd16) begin
        hold_count <= hold_count + 5'd1;
      end

      if (boundary)
        since_boundary <= 11'd0;
      else if (since_boundary != COUNT_LAST)
        since_boundary <= since_boundary + 11'd1;

      if (boundary)
        reader_half <= ~reader_half;
    end
  end

  // Slot requests to the store reader
  assign slot_step     = epoch_run & ~boundary & ~realign & (count[4:0] == 5'd31) & (count != COUNT_LAST);
  assign slot_req      = boundary | slot_step;
  assign slot_req_slot = boundary ? 6'd0 : count[10:5] + 6'd1;
  assign slot_req_half = reader_half ^ boundary;

  // Schedule start and overrun
  // An overrun before row 0 of pass 0 has loaded leaves nothing to drain, so
  // the next schedule starts at that boundary. After any other overrun it
  // starts at the edge after the last write of the cut schedule.
  assign complete    = sched_run & drain_on & (drain_count == 5'd0);
  assign running     = sched_run & ~complete;
  assign overrun     = boundary & running;
  assign abort       = overrun & lead_on & (lead != 2'd3);
  assign start       = (boundary & ~running) | abort | (start_pending & ~sched_run);
  assign writer_half = ~slot_req_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_run     <= 1'b0;
      sched_time    <= 12'd0;
      start_pending <= 1'b0;
      cut           <= 1'b0;
      lead_on       <= 1'b0;
      lead          <= 2'd0;
      drain_on      <= 1'b0;
      drain_count   <= 5'd0;
      acc_set       <= 1'b0;
      sch_half      <= 1'b0;
      half_clear    <= 1'b0;
      half_clear_id <= 1'b0;
    end else begin
      half_clear <= start;
      if (start) begin
        half_clear_id <= writer_half;
        sch_half      <= writer_half;
        acc_set       <= ~acc_set;
        sched_run     <= 1'b1;
        sched_time    <= 12'd0;
        start_pending <= 1'b0;
        cut           <= 1'b0;
        lead_on       <= 1'b1;
        lead          <= 2'd0;
        drain_on      <= 1'b0;
      end else begin
        if (sched_run)
          sched_time <= sched_time + 12'd1;

        if (overrun) begin
          start_pending <= 1'b1;
          cut           <= 1'b1;
        end

        if (lead_on) begin
          lead <= lead + 2'd1;
          if (lead == 2'd3)
            lead_on <= 1'b0;
        end

        if (complete) begin
          sched_run <= 1'b0;
          drain_on  <= 1'b0;
        end else if (row_stop) begin
          drain_on    <= 1'b1;
          drain_count <= row_fold ? FOLD_DRAIN : WRITEBACK_DRAIN;
        end else if (drain_on) begin
          drain_count <= drain_count - 5'd1;
        end
      end
    end
  end

  // Row address register
  // A cut schedule finishes the pass whose row 0 loaded at or before the
  // overrun edge, so the cut flag only stops the advance to a new pass.
  assign row_load = lead_on & (lead == 2'd3);
  assign row_stop = row_valid & (row_addr == 6'd63) & ((row_pass == LAST_PASS) | cut);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_addr  <= 6'd0;
      row_set   <= 1'b0;
      row_pass  <= 5'd0;
      row_first <= 1'b0;
      row_fold  <= 1'b0;
    end else if (row_load) begin
      row_valid <= 1'b1;
      row_addr  <= 6'd0;
      row_set   <= ~acc_set;
      row_pass  <= 5'd0;
      row_first <= 1'b1;
      row_fold  <= LAST_PASS == 5'd0;
    end else if (row_valid) begin
      if (row_addr != 6'd63) begin
        row_addr  <= row_addr + 6'd1;
        row_first <= 1'b0;
      end else if (row_stop) begin
        row_valid <= 1'b0;
        row_first <= 1'b0;
      end else begin
        row_addr  <= 6'd0;
        row_pass  <= row_pass + 5'd1;
        row_first <= 1'b1;
        row_fold  <= row_pass + 5'd1 == LAST_PASS;
      end
    end
  end

  // Ingest hold-off while the fold rows use the update pipelines
  assign hold_close = row_valid & row_fold & (sched_time == HOLD_CLOSE_TIME);
  assign hold_open  = sched_run & ~ingest_enable & (sched_time == HOLD_OPEN_TIME);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ingest_enable <= 1'b0;
    else if (sweep_valid && sweep_addr == 6'd63)
      ingest_enable <= 1'b1;
    else if (hold_close)
      ingest_enable <= 1'b0;
    else if (hold_open)
      ingest_enable <= 1'b1;
  end

  // Configuration sampled at the boundary, applied at the start
  always_ff @(posedge clk) begin
    if (boundary)
      boundary_config <= core_config;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      if (boundary)
        {sch_thresholds, sch_mask, sch_enable} <= core_config;
      else
        {sch_thresholds, sch_mask, sch_enable} <= boundary_config;
    end
  end

  // Status counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overruns        <= 16'd0;
      short_epochs    <= 16'd0;
      epochs          <= 32'd0;
      schedule_cycles <= 16'd0;
    end else begin
      if (boundary)
        epochs <= epochs + 32'd1;
      if (boundary && epoch_run && since_boundary != COUNT_LAST)
        short_epochs <= short_epochs + 16'd1;
      if (overrun)
        overruns <= overruns + 16'd1;
      if (complete || abort)
        schedule_cycles <= 16'(sched_time) + 16'd1;
    end
  end

  // Sequencer checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && row_valid))
        else $error("epoch_seq: schedule start with rows in flight");
      assert (!(hold_close && !ingest_enable))
        else $error("epoch_seq: hold-off closes twice");
      assert (!(sched_run && sched_time == 12'hfff))
        else $error("epoch_seq: schedule time overflow");
    end
  end

endmodule
