// Ring node and crossings testbench

module ring_tb;

  localparam int NODE = 37;
  localparam logic [128:0] DEFAULT_CONFIG = 129'd1;
  localparam real RING_HALF = 4.0;
  localparam real CORE_HALF = 0.588;

  // Clocks and reset pins
  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic ring_rst_pin = 1'b0;
  logic core_rst_pin = 1'b0;
  logic test_mode = 1'b0;

  always #(RING_HALF) ring_clk = ~ring_clk;
  always #(CORE_HALF) clk = ~clk;

  logic         ring_rst_n;
  logic         core_rst_n;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [128:0] committed;
  logic [128:0] core_config;
  logic [112:0] core_status = '0;
  logic [112:0] ring_status;

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_pin),
    .test_mode (1'b0),
    .rst_n     (ring_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (core_rst_pin),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  ring_node #(
    .RING_NODE (NODE)
  ) u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .committed      (committed),
    .status         (ring_status)
  );

  cfg_cdc u_cfg (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_committed (committed),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_config    (core_config)
  );

  status_cdc u_status (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .core_status (core_status),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_status (ring_status)
  );

  // Error reporting
  int errors = 0;
  bit checking = 1'b0;

  function automatic void fail(input string text);
    errors++;
    $display("[%0t] ERROR %s", $realtime, text);
    if (errors > 20) begin
      $display("RING TB FAIL (too many errors)");
      $finish;
    end
  endfunction

  // Emulated core status
  // Every field is derived from one tag, so a word that mixes two tags, or a tag and zeros, is detected
  logic [3:0]  status_gen = '0;
  logic [11:0] status_count = '0;
  bit          status_run = 1'b0;
  bit          status_hold_not_ready = 1'b0;
  int          sweep_count = 0;

  function automatic logic [112:0] make_status(input logic [15:0] tag, input logic ready);
    logic [15:0] schedule_cycles;
    logic [31:0] epochs;
    logic [15:0] cut_grants;
    logic [15:0] cut_slots;
    logic [15:0] short_epochs;
    schedule_cycles = tag ^ (ready ? 16'hFFFF : 16'h0F0F);
    epochs = {tag ^ 16'h3C3C, ~tag};
    cut_grants = {tag[7:0], tag[15:8]};
    cut_slots = tag ^ 16'h5A5A;
    short_epochs = ~tag;
    return {schedule_cycles, epochs, cut_grants, cut_slots, short_epochs, tag, ready};
  endfunction

  function automatic bit status_consistent(input logic [112:0] word);
    return word == '0 || word == make_status(word[16:1], word[0]);
  endfunction

  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_status <= '0;
      sweep_count <= 0;
      status_count <= '0;
    end else begin
      if (sweep_count < 64)
        sweep_count <= sweep_count + 1;
      if (status_run)
        status_count <= status_count + 12'd1;
      core_status <= make_status({status_gen, status_count}, sweep_count == 64 && !status_hold_not_ready);
    end
  end

  always @(negedge core_rst_n) begin
    status_gen <= status_gen + 4'd1;
  end

  // Ring model state
  bit          m_armed;
  bit          m_staged_enable;
  bit [63:0]   m_staged_mask;
  bit [63:0]   m_staged_thresholds;
  bit [128:0]  m_committed;
  bit [31:0]   m_commit_count;

  // Ring history by edge, modulo 256
  bit          h_in_v [256];
  bit [7:0]    h_in_d [256];
  bit          h_rst [256];
  bit [112:0]  h_status [256];
  bit          h_exp_v [256];
  bit [7:0]    h_exp_d [256];
  bit          h_out_v [256];
  bit [7:0]    h_out_d [256];
  bit          h_test [256];

  int          edge_count = 0;
  int          frames_here = 0;
  int          frames_torn_window = 0;
  int          status_reads [$];
  int          bytes_checked = 0;

  typedef struct {
    bit       valid;
    bit [7:0] data;
    int       tag;
  } ring_item_t;

  ring_item_t  ring_queue [$];
  int          tag_edge [int];
  int          next_tag = 0;

  function automatic int at(input int index);
    return index & 255;
  endfunction

  function automatic void model_reset();
    m_armed = 1'b0;
    m_staged_enable = 1'b1;
    m_staged_mask = '0;
    m_staged_thresholds = '0;
    m_committed = DEFAULT_CONFIG;
    m_commit_count = '0;
  endfunction

  // Register map of the model: returns {known, writable, needs_core}
  function automatic logic [2:0] model_lookup(input logic [7:0] address, input logic [112:0] status,
                                             output logic [31:0] value);
    value = '0;
    case (address)
      8'h00: begin value = 32'h5C4E_0000 + NODE; return 3'b100; end
      8'h01: begin value = {31'b0, m_staged_enable}; return 3'b110; end
      8'h02: begin value = m_staged_mask[31:0]; return 3'b110; end
      8'h03: begin value = m_staged_mask[63:32]; return 3'b110; end
      8'h04: begin value = m_staged_thresholds[31:0]; return 3'b110; end
      8'h05: begin value = m_staged_thresholds[63:32]; return 3'b110; end
      8'h06: begin value = m_commit_count; return 3'b110; end
      8'h10: begin value = {31'b0, status[0]}; return 3'b101; end
      8'h11: begin value = {16'b0, status[16:1]}; return 3'b101; end
      8'h12: begin value = {16'b0, status[32:17]}; return 3'b101; end
      8'h13: begin value = {16'b0, status[48:33]}; return 3'b101; end
      8'h14: begin value = {16'b0, status[64:49]}; return 3'b101; end
      8'h15: begin value = status[96:65]; return 3'b101; end
      8'h16: begin value = {16'b0, status[112:97]}; return 3'b101; end
      default: return 3'b000;
    endcase
  endfunction

  // Apply a frame whose ending idle was sampled at edge last and which takes effect at edge last + 1
  function automatic void model_frame(input int last);
    int          first;
    logic [7:0]  header;
    logic [7:0]  address;
    logic [1:0]  op;
    logic [112:0] status;
    logic [2:0]  kind;
    logic [31:0] value;
    logic [31:0] data;
    bit          error;
    bit          taken;
    first = last - 7;
    for (int i = 0; i < 7; i++) begin
      if (!h_in_v[at(first + i)])
        return;
    end
    if (h_in_v[at(last)] || h_in_v[at(first - 1)])
      return;
    for (int e = first - 1; e <= last + 1; e++) begin
      if (!h_rst[at(e)])
        return;
    end
    header = h_in_d[at(first)];
    if (header[5:0] != 6'(NODE))
      return;
    frames_here++;
    op = header[7:6];
    address = h_in_d[at(first + 1)];
    status = h_status[at(first + 2)];
    if (op == 2'd0 && address >= 8'h10)
      status_reads.push_back(first);
    kind = model_lookup(address, status, value);
    error = op[1] || !kind[2] || (op == 2'd1 && !kind[1]);
    taken = !error && (op == 2'd1 || !kind[0] || status[0]);
    if (op == 2'd0) begin
      for (int i = 0; i < 4; i++)
        h_exp_d[at(first + 10 + i)] = taken ? value[8 * i +: 8] : 8'h00;
    end
    h_exp_d[at(first + 14)] = {h_in_d[at(first + 6)][7:2], error, taken};
    data = {h_in_d[at(first + 5)], h_in_d[at(first + 4)], h_in_d[at(first + 3)], h_in_d[at(first + 2)]};
    if (op == 2'd1 && taken) begin
      case (address)
        8'h01: m_staged_enable = data[0];
        8'h02: m_staged_mask[31:0] = data;
        8'h03: m_staged_mask[63:32] = data;
        8'h04: m_staged_thresholds[31:0] = data;
        8'h05: m_staged_thresholds[63:32] = data;
        8'h06: begin
          m_committed = {m_staged_thresholds, m_staged_mask, m_staged_enable};
          m_commit_count = m_commit_count + 1;
        end
        default: ;
      endcase
    end
  endfunction

  // Check the output loaded at edge e against the model and against the frame rule
  function automatic void check_output(input int e);
    bit expect_valid;
    h_out_v[at(e)] = ring_out_valid;
    h_out_d[at(e)] = ring_out_data;
    h_test[at(e)] = test_mode;
    if (!checking)
      return;
    expect_valid = h_exp_v[at(e)] && !test_mode;
    if (ring_out_valid !== expect_valid)
      fail($sformatf("edge %0d: ring_out_valid %b, expected %b", e, ring_out_valid, expect_valid));
    else if (expect_valid && ring_out_data !== h_exp_d[at(e)])
      fail($sformatf("edge %0d: ring_out_data %h, expected %h", e, ring_out_data, h_exp_d[at(e)]));
    if (expect_valid)
      bytes_checked++;
    // A run of output bytes must be a whole run of input bytes, 8 edges later
    if (ring_out_valid && !h_in_v[at(e - 8)])
      fail($sformatf("edge %0d: output byte without an input byte 8 edges before", e));
    if (!test_mode && !h_test[at(e - 1)]) begin
      if (ring_out_valid && !h_out_v[at(e - 1)] && h_in_v[at(e - 9)])
        fail($sformatf("edge %0d: output run starts inside an input run", e));
      if (!ring_out_valid && h_out_v[at(e - 1)] && h_in_v[at(e - 8)] && h_rst[at(e)])
        fail($sformatf("edge %0d: output run ends inside an input run", e));
    end
  endfunction

  // Ring driver and model, one step per ring cycle
  initial begin
    ring_item_t item;
    int n;
    model_reset();
    forever begin
      @(negedge ring_clk);
      edge_count++;
      n = edge_count;
      check_output(n - 1);
      if (checking && committed !== m_committed)
        fail($sformatf("edge %0d: committed %h, expected %h", n - 1, committed, m_committed));
      h_rst[at(n)] = ring_rst_n;
      h_status[at(n)] = ring_status;
      // Count status reads whose copy changed between the snapshot and the last data byte
      while (status_reads.size() > 0 && status_reads[0] + 13 <= n) begin
        int first;
        first = status_reads.pop_front();
        if (h_status[at(first + 2)] != h_status[at(first + 13)])
          frames_torn_window++;
      end
      if (!ring_rst_n) begin
        model_reset();
        for (int e = n; e < n + 8; e++)
          h_exp_v[at(e)] = 1'b0;
      end else begin
        model_frame(n - 1);
      end
      if (ring_queue.size() > 0) begin
        item = ring_queue.pop_front();
        if (item.tag >= 0)
          tag_edge[item.tag] = n;
      end else begin
        item.valid = 1'b0;
        item.data = 8'h00;
        item.tag = -1;
      end
      ring_in_valid = item.valid;
      ring_in_data = item.data;
      h_in_v[at(n)] = item.valid;
      h_in_d[at(n)] = item.data;
      h_exp_v[at(n + 8)] = item.valid && ring_rst_n && m_armed;
      h_exp_d[at(n + 8)] = item.data;
      if (ring_rst_n && !item.valid)
        m_armed = 1'b1;
    end
  end

  // Ring stimulus helpers
  function automatic void push(input bit valid, input logic [7:0] data, input int tag = -1);
    ring_item_t item;
    item.valid = valid;
    item.data = data;
    item.tag = tag;
    ring_queue.push_back(item);
  endfunction

  task automatic ring_idle(input int cycles);
    int target;
    while (ring_queue.size() != 0)
      @(negedge ring_clk);
    target = edge_count + cycles;
    while (edge_count < target)
      @(negedge ring_clk);
  endtask

  task automatic drain();
    ring_idle(12);
  endtask

  typedef logic [7:0] frame_t [7];

  function automatic frame_t make_frame(input logic [1:0] op, input int node, input logic [7:0] address,
                                        input logic [31:0] data, input logic [7:0] status);
    frame_t frame;
    frame[0] = {op, 6'(node)};
    frame[1] = address;
    for (int i = 0; i < 4; i++)
      frame[2 + i] = data[8 * i +: 8];
    frame[6] = status;
    return frame;
  endfunction

  function automatic void push_frame(input frame_t frame);
    push(1'b0, 8'h00);
    for (int i = 0; i < 7; i++)
      push(1'b1, frame[i]);
  endfunction

  // Send one frame with idles around it and return the bytes that leave the node
  task automatic transact(input frame_t frame, output frame_t response);
    int tag;
    int first;
    tag = next_tag++;
    push(1'b0, 8'h00);
    push(1'b1, frame[0], tag);
    for (int i = 1; i < 7; i++)
      push(1'b1, frame[i]);
    push(1'b0, 8'h00);
    while (!tag_edge.exists(tag))
      @(negedge ring_clk);
    first = tag_edge[tag];
    while (edge_count < first + 16)
      @(negedge ring_clk);
    for (int i = 0; i < 7; i++) begin
      response[i] = h_out_d[at(first + 8 + i)];
      if (!h_out_v[at(first + 8 + i)])
        fail($sformatf("frame byte %0d did not leave at edge %0d", i, first + 8 + i));
    end
    if (h_out_v[at(first + 7)] || h_out_v[at(first + 15)])
      fail("frame is not framed by idles at the output");
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value, output logic [1:0] flags);
    frame_t response;
    transact(make_frame(2'd0, NODE, address, 32'hDEAD_BEEF, 8'hFC), response);
    value = {response[5], response[4], response[3], response[2]};
    flags = response[6][1:0];
    if (response[6][7:2] != 6'h3F || response[0] != {2'd0, 6'(NODE)} || response[1] != address)
      fail($sformatf("read of %h changed bytes it must pass", address));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value, output logic [1:0] flags);
    frame_t frame;
    frame_t response;
    frame = make_frame(2'd1, NODE, address, value, 8'h00);
    transact(frame, response);
    flags = response[6][1:0];
    for (int i = 0; i < 6; i++) begin
      if (response[i] != frame[i])
        fail($sformatf("write of %h changed byte %0d", address, i));
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic [1:0] flags);
    logic [31:0] got;
    logic [1:0] got_flags;
    ring_read(address, got, got_flags);
    if (got !== value || got_flags !== flags)
      fail($sformatf("read %h: %h flags %b, expected %h flags %b", address, got, got_flags, value, flags));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input logic [1:0] flags);
    logic [1:0] got_flags;
    ring_write(address, value, got_flags);
    if (got_flags !== flags)
      fail($sformatf("write %h: flags %b, expected %b", address, got_flags, flags));
  endtask

  // Time of the last reset edge of either domain
  realtime last_reset = 0.0;

  always @(edge ring_rst_n or edge core_rst_n) begin
    last_reset = $realtime;
  end

  // Configuration crossing monitor
  // Each value at the core must be one the ring committed, never older than the one before it
  logic [128:0] cfg_history [$];
  realtime      cfg_time [$];
  int           core_index = 0;
  logic [128:0] core_last = DEFAULT_CONFIG;
  logic         core_rst_before_n = 1'b0;
  realtime      cfg_worst_latency = 0.0;

  initial begin
    cfg_history.push_back(DEFAULT_CONFIG);
    cfg_time.push_back(0.0);
  end

  always @(negedge ring_clk) begin
    if (committed !== cfg_history[$]) begin
      cfg_history.push_back(committed);
      cfg_time.push_back($realtime);
    end
  end

  always @(negedge clk) begin
    int found;
    if (checking) begin
      if (!core_rst_n) begin
        if (!core_rst_before_n && core_config !== DEFAULT_CONFIG)
          fail("core configuration is not the default in reset");
      end else if (core_config !== core_last) begin
        found = -1;
        for (int i = cfg_history.size() - 1; i >= 0; i--) begin
          if (cfg_history[i] === core_config) begin
            found = i;
            break;
          end
        end
        if (found < 0)
          fail($sformatf("core configuration %h was never committed", core_config));
        else if (found < core_index)
          fail($sformatf("core configuration went back to an older set %0d < %0d", found, core_index));
        else begin
          if (found > core_index && found == cfg_history.size() - 1 && $realtime - last_reset > 400.0
              && $realtime - cfg_time[found] > cfg_worst_latency)
            cfg_worst_latency = $realtime - cfg_time[found];
          core_index = found;
        end
      end
      core_last = core_config;
      core_rst_before_n = core_rst_n;
    end
  end

  // Status crossing monitor
  realtime      status_seen [65536];
  realtime      status_worst_age = 0.0;
  logic [112:0] core_last_status = '0;

  always @(negedge clk) begin
    if (core_status !== core_last_status) begin
      status_seen[core_status[16:1]] = $realtime;
      core_last_status = core_status;
    end
  end

  logic [112:0] ring_last = '0;
  bit           gen_check = 1'b0;
  int           clear_worst = 0;

  always @(negedge ring_clk) begin
    logic [15:0] tag;
    logic [15:0] last_tag;
    logic [11:0] step;
    if (checking && ring_status !== ring_last) begin
      tag = ring_status[16:1];
      last_tag = ring_last[16:1];
      step = tag[11:0] - last_tag[11:0];
      if (!status_consistent(ring_status))
        fail($sformatf("ring status %h mixes two words", ring_status));
      else if (ring_status != '0) begin
        if (gen_check && tag[15:12] != status_gen)
          fail($sformatf("ring status from before the core reset: %h", tag));
        if (ring_last != '0 && tag[15:12] == last_tag[15:12] && step[11])
          fail($sformatf("ring status went back from %h to %h", last_tag, tag));
        if ($realtime - last_reset > 400.0 && $realtime - status_seen[tag] > status_worst_age)
          status_worst_age = $realtime - status_seen[tag];
      end
      ring_last = ring_status;
    end
  end

  // Clear of the ring copy after a core reset
  always @(negedge core_rst_n) begin
    if (checking) begin
      gen_check = 1'b0;
      fork
        begin
          int edges;
          edges = 0;
          while (ring_status != '0 && edges < 8) begin
            @(posedge ring_clk);
            edges++;
            #0.5;
          end
          if (edges > clear_worst)
            clear_worst = edges;
          if (ring_status != '0)
            fail("ring status not cleared within 4 ring cycles of the core reset");
          else if (edges > 4)
            fail($sformatf("ring status cleared %0d ring cycles after the core reset", edges));
          while (!core_rst_n && ring_status == '0) begin
            @(posedge ring_clk);
            #0.5;
          end
          if (!core_rst_n && ring_status[0])
            fail("ring status shows the core ready during the core reset");
          gen_check = 1'b1;
        end
      join_none
    end
  end

  // The held words load only at the start of a round
  logic [128:0] cfg_held_last;
  logic [112:0] status_held_last;
  logic         cfg_req_last;
  logic         status_req_last;

  always @(negedge ring_clk) begin
    if (checking && u_cfg.held_config !== cfg_held_last && !(u_cfg.req && !cfg_req_last))
      fail("configuration held word loaded outside the start of a round");
    cfg_held_last = u_cfg.held_config;
    cfg_req_last = u_cfg.req;
  end

  always @(negedge clk) begin
    if (checking && u_status.held_status !== status_held_last && !(u_status.req && !status_req_last))
      fail("status held word loaded outside the start of a round");
    status_held_last = u_status.held_status;
    status_req_last = u_status.req;
  end

  // Round period of both crossings
  realtime cfg_round_start = 0.0;
  realtime cfg_round_worst = 0.0;
  realtime status_round_start = 0.0;
  realtime status_round_worst = 0.0;
  bit      measure_rounds = 1'b1;

  always @(posedge u_cfg.req) begin
    if (checking && measure_rounds && cfg_round_start > 0 && $realtime - cfg_round_start > cfg_round_worst)
      cfg_round_worst = $realtime - cfg_round_start;
    cfg_round_start = $realtime;
  end

  always @(posedge u_status.req) begin
    if (checking && measure_rounds && status_round_start > 0 && $realtime - status_round_start > status_round_worst)
      status_round_worst = $realtime - status_round_start;
    status_round_start = $realtime;
  end

  // Wait until the core sees the committed set
  task automatic expect_core_config(input logic [128:0] value);
    realtime start;
    start = $realtime;
    while (core_config !== value && $realtime - start < 400.0)
      @(negedge clk);
    if (core_config !== value)
      fail($sformatf("core configuration %h, expected %h", core_config, value));
  endtask

  task automatic expect_ring_status(input logic [112:0] value);
    realtime start;
    start = $realtime;
    while (ring_status !== value && $realtime - start < 400.0)
      @(negedge ring_clk);
    if (ring_status !== value)
      fail($sformatf("ring status %h, expected %h", ring_status, value));
  endtask

  // Commit a full configuration through the ring
  task automatic commit_config(input logic [128:0] value);
    expect_write(8'h01, {31'b0, value[0]}, 2'b01);
    expect_write(8'h02, value[32:1], 2'b01);
    expect_write(8'h03, value[64:33], 2'b01);
    expect_write(8'h04, value[96:65], 2'b01);
    expect_write(8'h05, value[128:97], 2'b01);
    expect_write(8'h06, 32'h0, 2'b01);
    if (committed !== value)
      fail($sformatf("committed %h after commit, expected %h", committed, value));
  endtask

  function automatic logic [128:0] random_config();
    logic [128:0] value;
    value = {$urandom, $urandom, $urandom, $urandom, 1'b0};
    return value;
  endfunction

  // Reset helpers, pins change away from the edges
  task automatic pulse_ring_reset(input int cycles);
    ring_rst_pin = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #1.0;
    ring_rst_pin = 1'b1;
  endtask

  task automatic pulse_core_reset(input int cycles);
    core_rst_pin = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.2;
    core_rst_pin = 1'b1;
  endtask

  // Tests
  task automatic test_registers();
    logic [128:0] config_a;
    $display("[%0t] registers: defaults, writes, commit", $realtime);
    expect_read(8'h00, 32'h5C4E_0000 + NODE, 2'b01);
    expect_read(8'h01, 32'h1, 2'b01);
    for (int a = 2; a <= 6; a++)
      expect_read(8'(a), 32'h0, 2'b01);
    expect_write(8'h02, 32'h1234_5678, 2'b01);
    expect_write(8'h03, 32'h9ABC_DEF0, 2'b01);
    expect_write(8'h04, 32'h0403_0201, 2'b01);
    expect_write(8'h05, 32'h0807_0605, 2'b01);
    expect_write(8'h01, 32'hFFFF_FFFE, 2'b01);
    expect_read(8'h01, 32'h0, 2'b01);
    expect_read(8'h02, 32'h1234_5678, 2'b01);
    expect_read(8'h03, 32'h9ABC_DEF0, 2'b01);
    expect_read(8'h04, 32'h0403_0201, 2'b01);
    expect_read(8'h05, 32'h0807_0605, 2'b01);
    if (committed !== DEFAULT_CONFIG)
      fail("staged writes changed the committed set");
    ring_idle(60);
    if (core_config !== DEFAULT_CONFIG)
      fail("staged writes reached the core");
    expect_write(8'h06, 32'hFFFF_FFFF, 2'b01);
    config_a = {64'h0807_0605_0403_0201, 64'h9ABC_DEF0_1234_5678, 1'b0};
    if (committed !== config_a)
      fail("commit did not copy the staged registers");
    expect_read(8'h06, 32'h1, 2'b01);
    expect_core_config(config_a);

    $display("[%0t] registers: later write wins, back-to-back write and read", $realtime);
    expect_write(8'h02, 32'h1111_1111, 2'b01);
    expect_write(8'h02, 32'h2222_2222, 2'b01);
    push_frame(make_frame(2'd1, NODE, 8'h04, 32'hA1B2_C3D4, 8'h00));
    push_frame(make_frame(2'd0, NODE, 8'h04, 32'h0, 8'h00));
    push_frame(make_frame(2'd1, NODE, 8'h06, 32'h0, 8'h00));
    push_frame(make_frame(2'd0, NODE, 8'h06, 32'h0, 8'h00));
    push(1'b0, 8'h00);
    drain();
    expect_read(8'h04, 32'hA1B2_C3D4, 2'b01);
    expect_read(8'h02, 32'h2222_2222, 2'b01);
    expect_read(8'h06, 32'h2, 2'b01);
    expect_core_config({64'h0807_0605_A1B2_C3D4, 64'h9ABC_DEF0_2222_2222, 1'b0});
    commit_config(DEFAULT_CONFIG);
    expect_core_config(DEFAULT_CONFIG);
    expect_read(8'h06, 32'h3, 2'b01);
  endtask

  task automatic test_errors();
    frame_t response;
    frame_t frame;
    bit known;
    bit writable;
    logic [1:0] flags;
    $display("[%0t] errors: every address with every op", $realtime);
    for (int op = 0; op < 4; op++) begin
      for (int a = 0; a < 256; a++) begin
        known = (a <= 6) || (a >= 16 && a <= 22);
        writable = a >= 1 && a <= 5;
        if (op >= 2 || !known || (op == 1 && !(writable || a == 6)))
          flags = 2'b10;
        else
          flags = 2'b01;
        // Keep the commit count and the staged values as they are
        if (op == 1 && flags == 2'b01)
          continue;
        frame = make_frame(2'(op), NODE, 8'(a), $urandom, 8'($urandom));
        transact(frame, response);
        if (response[6] != {frame[6][7:2], flags})
          fail($sformatf("op %0d address %h: status %h, expected flags %b", op, a, response[6], flags));
        for (int i = 0; i < 6; i++) begin
          if ((op != 0 || i < 2) && response[i] != frame[i])
            fail($sformatf("op %0d address %h: byte %0d changed", op, a, i));
        end
        if (op == 0 && flags == 2'b10 && {response[5], response[4], response[3], response[2]} != 32'h0)
          fail($sformatf("read of %h with error returned data", a));
      end
    end
  endtask

  task automatic test_status();
    logic [31:0] value;
    logic [1:0] flags;
    logic [112:0] word;
    $display("[%0t] status: reads of every status register", $realtime);
    status_run = 1'b0;
    wait (sweep_count == 64);
    repeat (20) @(posedge clk);
    word = core_status;
    expect_ring_status(word);
    expect_read(8'h10, 32'h1, 2'b01);
    expect_read(8'h11, {16'b0, word[16:1]}, 2'b01);
    expect_read(8'h12, {16'b0, word[32:17]}, 2'b01);
    expect_read(8'h13, {16'b0, word[48:33]}, 2'b01);
    expect_read(8'h14, {16'b0, word[64:49]}, 2'b01);
    expect_read(8'h15, word[96:65], 2'b01);
    expect_read(8'h16, {16'b0, word[112:97]}, 2'b01);

    $display("[%0t] status: not taken while the core is not ready", $realtime);
    status_hold_not_ready = 1'b1;
    repeat (4) @(posedge clk);
    expect_ring_status(core_status);
    for (int a = 16; a <= 22; a++)
      expect_read(8'(a), 32'h0, 2'b00);
    expect_read(8'h00, 32'h5C4E_0000 + NODE, 2'b01);
    expect_write(8'h03, 32'h0000_00FF, 2'b01);
    expect_read(8'h03, 32'h0000_00FF, 2'b01);
    expect_write(8'h03, 32'h0, 2'b01);
    expect_write(8'h15, 32'h0, 2'b10);
    status_hold_not_ready = 1'b0;
    repeat (4) @(posedge clk);
    expect_ring_status(core_status);
    expect_read(8'h10, 32'h1, 2'b01);

    $display("[%0t] status: snapshot at the address byte while the status moves", $realtime);
    status_run = 1'b1;
    for (int i = 0; i < 300; i++) begin
      logic [7:0] address;
      address = (i % 3 == 0) ? 8'h15 : ((i % 3 == 1) ? 8'h16 : 8'h11);
      // Vary the spacing so that the copy changes at every byte position
      for (int j = $urandom_range(0, 2); j > 0; j--)
        push(1'b0, 8'h00);
      push_frame(make_frame(2'd0, NODE, address, 32'h0, 8'h00));
    end
    push(1'b0, 8'h00);
    drain();
    for (int i = 0; i < 20; i++) begin
      ring_read(8'h15, value, flags);
      if (flags != 2'b01 || value[31:16] != (~value[15:0] ^ 16'h3C3C))
        fail($sformatf("torn EPOCHS read %h flags %b", value, flags));
    end
    status_run = 1'b0;
  endtask

  task automatic test_passing();
    frame_t frame;
    frame_t response;
    $display("[%0t] passing: other nodes", $realtime);
    for (int node = 0; node < 64; node++) begin
      if (node == NODE)
        continue;
      frame = make_frame(2'($urandom), node, 8'($urandom_range(0, 6)), $urandom, 8'($urandom));
      transact(frame, response);
      if (response != frame)
        fail($sformatf("frame for node %0d changed", node));
    end

    $display("[%0t] passing: wrong lengths and gaps", $realtime);
    for (int length = 1; length <= 12; length++) begin
      if (length == 7)
        continue;
      push(1'b0, 8'h00);
      push(1'b1, {2'd1, 6'(NODE)});
      push(1'b1, 8'h02);
      for (int i = 2; i < length; i++)
        push(1'b1, 8'h5A);
      push(1'b0, 8'h00);
      push(1'b0, 8'h00);
      push(1'b1, {2'd0, 6'(NODE)});
      push(1'b1, 8'h00);
      for (int i = 2; i < length; i++)
        push(1'b1, 8'hA5);
      push(1'b0, 8'h00);
    end
    for (int gap = 1; gap < 7; gap++) begin
      for (int write = 0; write < 2; write++) begin
        frame = make_frame(2'(write), NODE, 8'h02, 32'h5A5A_5A5A, 8'h00);
        push(1'b0, 8'h00);
        for (int i = 0; i < 7; i++) begin
          if (i == gap)
            push(1'b0, 8'h00);
          push(1'b1, frame[i]);
        end
        push(1'b0, 8'h00);
      end
    end
    // Seven valid bytes with no idle before them are not a frame
    frame = make_frame(2'd1, NODE, 8'h02, 32'h5A5A_5A5A, 8'h00);
    push(1'b0, 8'h00);
    push(1'b1, 8'h77);
    for (int i = 0; i < 7; i++)
      push(1'b1, frame[i]);
    push(1'b0, 8'h00);
    drain();
    expect_read(8'h02, 32'h0, 2'b01);
    expect_read(8'h06, 32'h3, 2'b01);
  endtask

  task automatic test_random(input int frames);
    frame_t frame;
    int kind;
    $display("[%0t] random traffic: %0d runs", $realtime, frames);
    status_run = 1'b1;
    for (int i = 0; i < frames; i++) begin
      kind = $urandom_range(0, 9);
      if ($urandom_range(0, 3) != 0)
        push(1'b0, 8'h00);
      if (kind < 5) begin
        frame = make_frame(2'($urandom_range(0, 3)), ($urandom_range(0, 2) == 0) ? $urandom_range(0, 63) : NODE,
                           ($urandom_range(0, 5) == 0) ? 8'($urandom) : 8'($urandom_range(0, 22)),
                           $urandom, 8'($urandom));
        for (int j = 0; j < 7; j++)
          push(1'b1, frame[j]);
      end else if (kind < 8) begin
        push(1'b1, {2'($urandom_range(0, 1)), 6'(NODE)});
        for (int j = $urandom_range(0, 10); j > 0; j--)
          push(1'b1, 8'($urandom_range(0, 22)));
      end else begin
        for (int j = $urandom_range(1, 20); j > 0; j--)
          push($urandom_range(0, 3) != 0, 8'($urandom));
      end
    end
    push(1'b0, 8'h00);
    drain();
    status_run = 1'b0;
  endtask

  task automatic test_test_mode();
    $display("[%0t] test mode holds ring_out_valid at 0", $realtime);
    for (int i = 0; i < 12; i++)
      push_frame(make_frame(2'd0, NODE, 8'h00, 32'h0, 8'h00));
    push(1'b0, 8'h00);
    repeat (21) @(negedge ring_clk);
    #1.0;
    test_mode = 1'b1;
    repeat (27) @(negedge ring_clk);
    #1.0;
    test_mode = 1'b0;
    drain();
  endtask

  // Release the ring reset at every phase of a stream of frames
  task automatic test_ring_reset_release();
    $display("[%0t] ring reset released at every byte of a frame stream", $realtime);
    measure_rounds = 1'b0;
    for (int phase = 0; phase < 16; phase++) begin
      for (int here = 0; here < 2; here++) begin
        drain();
        @(negedge ring_clk);
        ring_rst_pin = 1'b0;
        for (int i = 0; i < 12; i++) begin
          push_frame(make_frame(2'(i % 2), here != 0 ? NODE : (NODE + 1 + i) % 64, 8'(i % 7), $urandom, 8'($urandom)));
        end
        push(1'b0, 8'h00);
        repeat (24 + phase) @(negedge ring_clk);
        ring_rst_pin = 1'b1;
        drain();
      end
    end
    // Assert the reset mid-frame too
    for (int phase = 0; phase < 8; phase++) begin
      for (int i = 0; i < 6; i++)
        push_frame(make_frame(2'd0, NODE, 8'h00, 32'h0, 8'h00));
      push(1'b0, 8'h00);
      repeat (12 + phase) @(negedge ring_clk);
      ring_rst_pin = 1'b0;
      repeat (10) @(negedge ring_clk);
      ring_rst_pin = 1'b1;
      drain();
    end
    expect_read(8'h06, 32'h0, 2'b01);
  endtask

  // Each reset alone at every cycle of a round
  task automatic test_cdc_resets();
    logic [128:0] value;
    int ring_cycles;
    int core_cycles;
    ring_cycles = int'(status_round_worst / (2.0 * RING_HALF)) + 2;
    core_cycles = int'(status_round_worst / (2.0 * CORE_HALF)) + 2;
    if (int'(cfg_round_worst / (2.0 * CORE_HALF)) + 2 > core_cycles)
      core_cycles = int'(cfg_round_worst / (2.0 * CORE_HALF)) + 2;
    if (int'(cfg_round_worst / (2.0 * RING_HALF)) + 2 > ring_cycles)
      ring_cycles = int'(cfg_round_worst / (2.0 * RING_HALF)) + 2;
    $display("[%0t] crossings: ring reset at each of %0d ring cycles of a round", $realtime, ring_cycles);
    status_run = 1'b1;
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < ring_cycles; k++) begin
        value = random_config();
        commit_config(value);
        expect_core_config(value);
        if (side == 0)
          @(posedge u_cfg.req);
        else
          @(posedge u_status.req);
        repeat (k) @(posedge ring_clk);
        #1.0;
        pulse_ring_reset(8);
        expect_core_config(DEFAULT_CONFIG);
        ring_idle(30);
        if (!status_consistent(ring_status) || !ring_status[0])
          fail("ring status not refreshed after a ring reset");
      end
    end

    $display("[%0t] crossings: core reset at each of %0d core cycles of a round", $realtime, core_cycles);
    for (int side = 0; side < 2; side++) begin
      value = random_config();
      commit_config(value);
      expect_core_config(value);
      for (int k = 0; k < core_cycles; k++) begin
        wait (sweep_count == 64);
        ring_idle(20);
        if (side == 0)
          @(posedge u_cfg.req);
        else
          @(posedge u_status.req);
        repeat (k) @(posedge clk);
        #0.2;
        pulse_core_reset(32);
        expect_core_config(value);
        wait (sweep_count == 64);
        ring_idle(30);
        if (!ring_status[0])
          fail("ring status not ready again after the core reset");
      end
    end
    status_run = 1'b0;

    $display("[%0t] crossings: both resets together", $realtime);
    commit_config(random_config());
    fork
      pulse_core_reset(40);
      pulse_ring_reset(8);
    join
    expect_core_config(DEFAULT_CONFIG);
    wait (sweep_count == 64);
    ring_idle(40);
    expect_read(8'h10, 32'h1, 2'b01);
  endtask

  // Force the held data to move during a round, which the assertion must catch
  logic [128:0] plant_config;
  logic [112:0] plant_status;

  task automatic plant_held(input bit status_side);
    $display("[%0t] planting a change of the held data of the %s crossing", $realtime,
             status_side ? "status" : "configuration");
    if (status_side) begin
      @(posedge u_status.req);
      @(posedge clk);
      #0.3;
      plant_status = ~u_status.held_status;
      force u_status.held_status = plant_status;
      repeat (4) @(posedge clk);
    end else begin
      @(posedge u_cfg.req);
      @(posedge ring_clk);
      #2.0;
      plant_config = ~u_cfg.held_config;
      force u_cfg.held_config = plant_config;
      repeat (4) @(posedge ring_clk);
    end
  endtask

  // Register file models
  logic        ram_rclk = 1'b0;
  logic        ram_wclk = 1'b0;
  logic        ram_ren = 1'b0;
  bit          small_on = 1'b1;
  bit          large_on = 1'b1;
  logic        ram_wen = 1'b0;
  logic [6:0]  ram_raddr = '0;
  logic [6:0]  ram_waddr = '0;
  logic [63:0] ram_wdata = '0;
  logic [63:0] ram_wmask = '0;
  logic [63:0] small_rdata;
  logic [63:0] large_rdata;
  logic [63:0] small_ref [64];
  logic [63:0] large_ref [128];
  bit          small_known [64];
  bit          large_known [128];

  fakeregfile_64x64 u_small (
    .rclk      (ram_rclk),
    .ren_in    (ram_ren & small_on),
    .raddr_in  (ram_raddr[5:0]),
    .rdata_out (small_rdata),
    .wclk      (ram_wclk),
    .wen_in    (ram_wen),
    .waddr_in  (ram_waddr[5:0]),
    .wdata_in  (ram_wdata),
    .wmask_in  (ram_wmask)
  );

  fakeregfile_128x64 u_large (
    .rclk      (ram_rclk),
    .ren_in    (ram_ren & large_on),
    .raddr_in  (ram_raddr),
    .rdata_out (large_rdata),
    .wclk      (ram_wclk),
    .wen_in    (ram_wen),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  (ram_wmask)
  );

  // Each cycle reads and writes different addresses at one time, or one address a little apart
  task automatic test_macros(input int cycles);
    logic [63:0] expect_small;
    logic [63:0] expect_large;
    bit apart;
    $display("[%0t] macro models: %0d cycles of reads and writes", $realtime, cycles);
    for (int i = 0; i < 64; i++) begin
      small_known[i] = 1'b0;
    end
    for (int i = 0; i < 128; i++) begin
      large_known[i] = 1'b0;
    end
    for (int i = 0; i < cycles; i++) begin
      ram_ren = $urandom_range(0, 3) != 0;
      ram_wen = $urandom_range(0, 3) != 0;
      ram_raddr = 7'($urandom);
      ram_waddr = 7'($urandom);
      ram_wdata = {$urandom, $urandom};
      ram_wmask = ($urandom_range(0, 1) == 0) ? '1 : {$urandom, $urandom};
      apart = 1'b0;
      if (ram_ren && ram_wen && ram_raddr[5:0] == ram_waddr[5:0])
        apart = 1'b1;
      expect_small = small_ref[ram_raddr[5:0]];
      expect_large = large_ref[ram_raddr];
      #1.0;
      if (apart) begin
        ram_rclk = 1'b1;
        #0.1;
        ram_wclk = 1'b1;
      end else begin
        ram_rclk = 1'b1;
        ram_wclk = 1'b1;
      end
      #1.0;
      ram_rclk = 1'b0;
      ram_wclk = 1'b0;
      if (ram_ren && small_known[ram_raddr[5:0]] && small_rdata !== expect_small)
        fail($sformatf("64x64 read %0d: %h, expected %h", ram_raddr[5:0], small_rdata, expect_small));
      if (ram_ren && large_known[ram_raddr] && large_rdata !== expect_large)
        fail($sformatf("128x64 read %0d: %h, expected %h", ram_raddr, large_rdata, expect_large));
      if (ram_wen) begin
        if (ram_wmask == '1)
          small_known[ram_waddr[5:0]] = 1'b1;
        if (ram_wmask == '1)
          large_known[ram_waddr] = 1'b1;
        small_ref[ram_waddr[5:0]] = (small_ref[ram_waddr[5:0]] & ~ram_wmask) | (ram_wdata & ram_wmask);
        large_ref[ram_waddr] = (large_ref[ram_waddr] & ~ram_wmask) | (ram_wdata & ram_wmask);
      end
    end
    ram_ren = 1'b0;
    ram_wen = 1'b0;
  endtask

  // Read and write one address at one time, in the order given
  task automatic plant_macro(input string order, input bit deep);
    $display("[%0t] planting a read and write of one address, %s, on the %s model", $realtime, order,
             deep ? "128x64" : "64x64");
    ram_ren = 1'b1;
    ram_wen = 1'b1;
    ram_raddr = deep ? 7'd100 : 7'd37;
    ram_waddr = ram_raddr;
    ram_wdata = '0;
    ram_wmask = '1;
    small_on = !deep;
    large_on = deep;
    #1.0;
    if (order == "read first") begin
      ram_rclk = 1'b1;
      #0;
      ram_wclk = 1'b1;
    end else if (order == "write first") begin
      ram_wclk = 1'b1;
      #0;
      ram_rclk = 1'b1;
    end else begin
      ram_rclk = 1'b1;
      ram_wclk = 1'b1;
    end
    #1.0;
  endtask

  // Watchdog
  initial begin
    #(20ms);
    $display("RING TB FAIL (watchdog)");
    $finish;
  end

  // Main sequence
  initial begin
    string plant;
    if (!$value$plusargs("plant=%s", plant))
      plant = "";
    $display("[%0t] reset", $realtime);
    repeat (12) @(posedge ring_clk);
    #1.0;
    checking = 1'b1;
    ring_rst_pin = 1'b1;
    core_rst_pin = 1'b1;
    ring_idle(30);
    wait (sweep_count == 64);
    ring_idle(30);

    if (plant == "held_cfg")
      plant_held(1'b0);
    else if (plant == "held_status")
      plant_held(1'b1);
    else if (plant == "ram64_same")
      plant_macro("same statement", 1'b0);
    else if (plant == "ram64_read_first")
      plant_macro("read first", 1'b0);
    else if (plant == "ram64_write_first")
      plant_macro("write first", 1'b0);
    else if (plant == "ram128_same")
      plant_macro("same statement", 1'b1);
    else if (plant == "ram128_read_first")
      plant_macro("read first", 1'b1);
    else if (plant == "ram128_write_first")
      plant_macro("write first", 1'b1);
    else if (plant != "")
      $fatal(1, "unknown plant %s", plant);
    if (plant != "") begin
      $display("RING TB FAIL (planted error not caught)");
      $finish;
    end else begin
      run_tests();
    end
  end

  task automatic run_tests();
    test_macros(4000);
    test_registers();
    test_status();
    test_passing();
    test_errors();
    test_random(3000);
    test_test_mode();
    test_ring_reset_release();
    test_random(1000);
    test_cdc_resets();
    test_random(500);

    $display("[%0t] bytes checked %0d, frames for this node %0d, status changes inside a read %0d",
             $realtime, bytes_checked, frames_here, frames_torn_window);
    $display("[%0t] worst round: configuration %0.1f ns, status %0.1f ns", $realtime, cfg_round_worst,
             status_round_worst);
    $display("[%0t] worst commit to core %0.1f ns, worst status age %0.1f ns, worst ring status clear %0d ring cycles",
             $realtime, cfg_worst_latency, status_worst_age, clear_worst);
    if (frames_torn_window < 10)
      fail("too few reads saw the status change inside the frame");
    if (cfg_round_worst > 100.0 || status_round_worst > 100.0)
      fail("a handshake round took more than 100 ns");
    if (status_worst_age > 200.0)
      fail("a ring status value was older than two rounds");
    if (errors == 0)
      $display("RING TB PASS");
    else
      $display("RING TB FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
