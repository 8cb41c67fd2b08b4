// Ingest crossbar

module ingest_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ingest_enable,
  input  logic [3:0]   head_valid,
  input  logic [127:0] head_data,
  output logic [3:0]   pop,
  output logic [7:0]   upd_valid,
  output logic [47:0]  upd_addr,
  output logic [23:0]  upd_byte,
  output logic [63:0]  upd_amount
);

  // First requesting lane at or after start, modulo 4
  function automatic logic [3:0] pick_first(input logic [3:0] request, input logic [1:0] start);
    logic [3:0] pick;
    logic       found;
    logic [1:0] lane;
    pick  = '0;
    found = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      lane = start + 2'(offset);
      if (!found && request[lane]) begin
        pick[lane] = 1'b1;
        found      = 1'b1;
      end
    end
    return pick;
  endfunction

  logic [5:0] lane_src    [4];
  logic [2:0] lane_pair   [4];
  logic [2:0] lane_byte   [4];
  logic [7:0] lane_amount [4];
  logic [3:0] request     [8];
  logic [3:0] grant       [8];
  logic [1:0] grant_lane  [8];
  logic [1:0] ptr         [8];

  // Decode the head reports
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_src[i]    = head_data[32*i + 24 +: 6];
      lane_pair[i]   = head_data[32*i + 19 +: 3];
      lane_byte[i]   = head_data[32*i + 16 +: 3];
      lane_amount[i] = (|head_data[32*i + 8 +: 8]) ? 8'hff : head_data[32*i +: 8];
    end
  end

  // Arbitrate each bank pair
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 4; i++) begin
        request[b][i] = ingest_enable & head_valid[i] & (lane_pair[i] == 3'(b));
      end
      grant[b] = pick_first(request[b], ptr[b]);
      grant_lane[b] = '0;
      for (int i = 0; i < 4; i++) begin
        grant_lane[b] = grant_lane[b] | ({2{grant[b][i]}} & 2'(i));
      end
    end
  end

  // Route the granted reports
  always_comb begin
    pop = '0;
    for (int b = 0; b < 8; b++) begin
      upd_valid[b]          = |grant[b];
      upd_addr[6*b +: 6]    = '0;
      upd_byte[3*b +: 3]    = '0;
      upd_amount[8*b +: 8]  = '0;
      for (int i = 0; i < 4; i++) begin
        upd_addr[6*b +: 6]   = upd_addr[6*b +: 6] | ({6{grant[b][i]}} & lane_src[i]);
        upd_byte[3*b +: 3]   = upd_byte[3*b +: 3] | ({3{grant[b][i]}} & lane_byte[i]);
        upd_amount[8*b +: 8] = upd_amount[8*b +: 8] | ({8{grant[b][i]}} & lane_amount[i]);
      end
      pop = pop | grant[b];
    end
  end

  // Rotate the priority past the granted lane
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n)
        ptr[b] <= 2'd0;
      else if (upd_valid[b])
        ptr[b] <= grant_lane[b] + 2'd1;
    end
  end

endmodule
