// Register ring node

module ring_node #(
  parameter int RING_NODE = 0
) (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic [128:0] committed,
  input  logic [112:0] status
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_MASK_LO = 8'h02;
  localparam logic [7:0] ADDR_MASK_HI = 8'h03;
  localparam logic [7:0] ADDR_THRESH_LO = 8'h04;
  localparam logic [7:0] ADDR_THRESH_HI = 8'h05;
  localparam logic [7:0] ADDR_COMMIT = 8'h06;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_OVERRUNS = 8'h11;
  localparam logic [7:0] ADDR_SHORT_EPOCHS = 8'h12;
  localparam logic [7:0] ADDR_CUT_SLOTS = 8'h13;
  localparam logic [7:0] ADDR_CUT_GRANTS = 8'h14;
  localparam logic [7:0] ADDR_EPOCHS = 8'h15;
  localparam logic [7:0] ADDR_SCHEDULE_CYCLES = 8'h16;

  // enable = 1, mask = 0, thresholds = 0
  localparam logic [128:0] DEFAULT_CONFIG = 129'd1;

  localparam logic [31:0] BLOCK_ID = 32'h5C4E_0000 + 32'(RING_NODE);
  localparam logic [5:0] NODE = 6'(RING_NODE);

  // Run length 15 means that no idle has been seen since reset, 8 means too long for a frame
  localparam logic [3:0] RUN_UNKNOWN = 4'd15;
  localparam logic [3:0] RUN_LONG = 4'd8;

  logic              in_valid;
  logic [7:0]        in_data;
  logic [3:0]        run;
  logic              run_known;
  logic [8:1]        line_valid;
  logic [8:1][7:0]   line_data;
  logic [8:1][7:0]   line_next;

  logic              address_byte;
  logic [1:0]        header_op;
  logic [31:0]       read_value;
  logic              reg_known;
  logic              reg_writable;
  logic              reg_needs_core;
  logic              decode_error;
  logic              decode_taken;

  logic              access_hit;
  logic [1:0]        access_op;
  logic [7:0]        access_address;
  logic              access_taken;
  logic              access_error;
  logic [31:0]       snapshot;

  logic              frame_here;
  logic              write_strobe;
  logic [31:0]       write_data;

  logic              staged_enable;
  logic [63:0]       staged_mask;
  logic [63:0]       staged_thresholds;
  logic [31:0]       commit_count;

  // Port registers
  // The valid flag resets to 1, so that the reset value is never taken for an idle cycle
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      in_valid <= 1'b1;
    else
      in_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Count the run of valid bytes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      run <= RUN_UNKNOWN;
    else if (!in_valid)
      run <= 4'd0;
    else if (run < RUN_LONG)
      run <= run + 4'd1;
  end

  assign run_known = run != RUN_UNKNOWN;

  // Decode the register at the address byte
  assign address_byte = in_valid & (run == 4'd1);
  assign header_op = line_data[1][7:6];

  always_comb begin
    read_value = '0;
    reg_known = 1'b1;
    reg_writable = 1'b0;
    reg_needs_core = 1'b0;
    case (in_data)
      ADDR_ID: begin
        read_value = BLOCK_ID;
      end
      ADDR_CTRL: begin
        read_value[0] = staged_enable;
        reg_writable = 1'b1;
      end
      ADDR_MASK_LO: begin
        read_value = staged_mask[31:0];
        reg_writable = 1'b1;
      end
      ADDR_MASK_HI: begin
        read_value = staged_mask[63:32];
        reg_writable = 1'b1;
      end
      ADDR_THRESH_LO: begin
        read_value = staged_thresholds[31:0];
        reg_writable = 1'b1;
      end
      ADDR_THRESH_HI: begin
        read_value = staged_thresholds[63:32];
        reg_writable = 1'b1;
      end
      ADDR_COMMIT: begin
        read_value = commit_count;
        reg_writable = 1'b1;
      end
      ADDR_STATUS: begin
        read_value[0] = status[0];
        reg_needs_core = 1'b1;
      end
      ADDR_OVERRUNS: begin
        read_value[15:0] = status[16:1];
        reg_needs_core = 1'b1;
      end
      ADDR_SHORT_EPOCHS: begin
        read_value[15:0] = status[32:17];
        reg_needs_core = 1'b1;
      end
      ADDR_CUT_SLOTS: begin
        read_value[15:0] = status[48:33];
        reg_needs_core = 1'b1;
      end
      ADDR_CUT_GRANTS: begin
        read_value[15:0] = status[64:49];
        reg_needs_core = 1'b1;
      end
      ADDR_EPOCHS: begin
        read_value = status[96:65];
        reg_needs_core = 1'b1;
      end
      ADDR_SCHEDULE_CYCLES: begin
        read_value[15:0] = status[112:97];
        reg_needs_core = 1'b1;
      end
      default: begin
        reg_known = 1'b0;
      end
    endcase
  end

  assign decode_error = header_op[1] | ~reg_known | (header_op[0] & ~reg_writable);
  assign decode_taken = ~decode_error & (header_op[0] | ~reg_needs_core | status[0]);

  // Take the snapshot with the decode
  always_ff @(posedge ring_clk) begin
    if (address_byte) begin
      access_hit <= line_data[1][5:0] == NODE;
      access_op <= header_op;
      access_address <= in_data;
      access_taken <= decode_taken;
      access_error <= decode_error;
      snapshot <= decode_taken ? read_value : '0;
    end
  end

  // Detect the end of a frame for this node
  // The idle after byte 6 is in the port register, and bytes 6 to 0 are in stages 1 to 7
  assign frame_here = ~in_valid & (run == 4'd7) & access_hit;
  assign write_strobe = frame_here & access_taken & (access_op == OP_WRITE);
  assign write_data = {line_data[2], line_data[3], line_data[4], line_data[5]};

  // Patch the frame on its way to the output
  always_comb begin
    line_next[1] = in_data;
    for (int stage = 2; stage <= 8; stage++) begin
      line_next[stage] = line_data[stage - 1];
    end
    if (frame_here && access_op == OP_READ) begin
      line_next[6] = snapshot[7:0];
      line_next[5] = snapshot[15:8];
      line_next[4] = snapshot[23:16];
      line_next[3] = snapshot[31:24];
    end
    if (frame_here) begin
      line_next[2] = {line_data[1][7:2], access_error, access_taken};
    end
  end

  // Delay line
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      line_valid <= '0;
    else
      line_valid <= {line_valid[7:1], in_valid & run_known};
  end

  always_ff @(posedge ring_clk) begin
    line_data <= line_next;
  end

  assign ring_out_data = line_data[8];
  assign ring_out_valid = line_valid[8] & ~test_mode;

  // Staged registers and commit
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      staged_enable <= 1'b1;
      staged_mask <= '0;
      staged_thresholds <= '0;
      committed <= DEFAULT_CONFIG;
      commit_count <= '0;
    end else if (write_strobe) begin
      case (access_address)
        ADDR_CTRL: begin
          staged_enable <= write_data[0];
        end
        ADDR_MASK_LO: begin
          staged_mask[31:0] <= write_data;
        end
        ADDR_MASK_HI: begin
          staged_mask[63:32] <= write_data;
        end
        ADDR_THRESH_LO: begin
          staged_thresholds[31:0] <= write_data;
        end
        ADDR_THRESH_HI: begin
          staged_thresholds[63:32] <= write_data;
        end
        ADDR_COMMIT: begin
          committed <= {staged_thresholds, staged_mask, staged_enable};
          commit_count <= commit_count + 32'd1;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
