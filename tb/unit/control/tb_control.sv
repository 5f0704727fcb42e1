// Control unit testbench

module tb_control;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF = 481;
  localparam int RING_HALF = 5000;
  // An even phase keeps ring_clk edges off the core clock's rising edges
  localparam int RING_PHASE = 1238;

  localparam logic [6:0] ADDR_WIDTH_LO  = 7'h00;
  localparam logic [6:0] ADDR_WIDTH_HI  = 7'h01;
  localparam logic [6:0] ADDR_HEIGHT_LO = 7'h02;
  localparam logic [6:0] ADDR_HEIGHT_HI = 7'h03;
  localparam logic [6:0] ADDR_LAMBDA_LO = 7'h04;
  localparam logic [6:0] ADDR_LAMBDA_HI = 7'h05;
  localparam logic [6:0] ADDR_DAMPING   = 7'h06;
  localparam logic [6:0] ADDR_CONTROL   = 7'h07;
  localparam logic [6:0] ADDR_COMMIT    = 7'h08;
  localparam logic [6:0] ADDR_STATUS    = 7'h09;
  localparam logic [6:0] ADDR_FRAMES    = 7'h0A;
  localparam logic [6:0] ADDR_SB_LO     = 7'h0B;
  localparam logic [6:0] ADDR_SB_HI     = 7'h0C;
  localparam logic [6:0] ADDR_SEL_LO    = 7'h0D;
  localparam logic [6:0] ADDR_SEL_MID   = 7'h0E;
  localparam logic [6:0] ADDR_SEL_HI    = 7'h0F;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // Control side as in the top level
  logic        core_rst_n;
  logic        ring_sync_rst_n;
  logic        clk_datapath;
  logic        clk_select;
  logic        datapath_enable;
  logic        select_enable;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_node_valid;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        copy_request;
  logic        copy_ack;
  logic        set_valid;
  logic [9:0]  set_width8;
  logic [9:0]  set_height8;
  logic [15:0] set_lambda;
  logic [1:0]  set_damping;
  logic        set_enable;
  logic [9:0]  set_sb_count;
  logic        copy_taken;
  logic [7:0]  status_frames;
  logic [15:0] status_sb_cycles;
  logic [23:0] status_select_cycles;
  logic        frame_enable;
  logic        frame_start = 1'b0;
  logic        frame_end;
  logic        row_done;
  logic        select_start;
  logic        select_done;
  logic [9:0]  width8;
  logic [9:0]  height8;
  logic [15:0] lambda;
  logic [1:0]  damping;
  logic [9:0]  sb_count;
  logic        ready_gated;

  cdef_reset_sync #(.STAGES(2)) u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  cdef_reset_sync #(.STAGES(3)) u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (ring_sync_rst_n)
  );

  cdef_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_datapath)
  );

  cdef_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_select)
  );

  cdef_ring u_ring (
    .clk                (ring_clk),
    .rst_n              (ring_sync_rst_n),
    .in_valid           (ring_in_valid),
    .in_data            (ring_in_data),
    .out_valid          (ring_node_valid),
    .out_data           (ring_out_data),
    .copy_request       (copy_request),
    .copy_ack           (copy_ack),
    .set_valid          (set_valid),
    .set_width8         (set_width8),
    .set_height8        (set_height8),
    .set_lambda         (set_lambda),
    .set_damping        (set_damping),
    .set_enable         (set_enable),
    .set_sb_count       (set_sb_count),
    .copy_taken         (copy_taken),
    .core_frames        (status_frames),
    .core_sb_cycles     (status_sb_cycles),
    .core_select_cycles (status_select_cycles)
  );

  cdef_frame_ctrl u_frame_ctrl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .copy_request         (copy_request),
    .copy_ack             (copy_ack),
    .set_valid            (set_valid),
    .set_width8           (set_width8),
    .set_height8          (set_height8),
    .set_lambda           (set_lambda),
    .set_damping          (set_damping),
    .set_enable           (set_enable),
    .set_sb_count         (set_sb_count),
    .copy_taken           (copy_taken),
    .status_frames        (status_frames),
    .status_sb_cycles     (status_sb_cycles),
    .status_select_cycles (status_select_cycles),
    .frame_enable         (frame_enable),
    .frame_start          (frame_start),
    .frame_end            (frame_end),
    .row_done             (row_done),
    .select_start         (select_start),
    .select_done          (select_done),
    .width8               (width8),
    .height8              (height8),
    .lambda               (lambda),
    .damping              (damping),
    .sb_count             (sb_count),
    .datapath_enable      (datapath_enable),
    .select_enable        (select_enable)
  );

  assign ring_out_valid = ring_node_valid && ring_sync_rst_n;
  assign ready_gated    = frame_enable && core_rst_n;

  // Results
  int errors = 0;
  int checks = 0;
  bit break_expectation = 1'b0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, what);
    end
  endtask

  // Datapath stand-in on the gated datapath clock
  logic row_request = 1'b0;

  always_ff @(posedge clk_datapath) begin
    if (!core_rst_n) begin
      row_done <= 1'b0;
    end else begin
      row_done <= row_request;
    end
  end

  // Selector stand-in on the gated selector clock
  int   select_length = 4;
  int   select_count;
  logic select_busy;
  int   starts_seen = 0;

  always_ff @(posedge clk_select) begin
    if (!core_rst_n) begin
      select_busy <= 1'b0;
      select_done <= 1'b0;
      select_count <= 0;
    end else begin
      select_done <= 1'b0;
      if (select_start) begin
        select_busy <= 1'b1;
        select_count <= select_length;
        starts_seen <= starts_seen + 1;
      end else if (select_busy) begin
        if (select_count == 0) begin
          select_busy <= 1'b0;
          select_done <= 1'b1;
        end else begin
          select_count <= select_count - 1;
        end
      end
    end
  end

  // Gated clocks run only in their state or in reset
  always @(posedge clk_datapath) begin
    check(!core_rst_n || u_frame_ctrl.state == 2'd1, "datapath clock edge outside a frame");
  end

  always @(posedge clk_select) begin
    check(!core_rst_n || u_frame_ctrl.state == 2'd2, "selector clock edge outside selection");
  end

  // Control outputs are known out of reset
  always @(posedge clk) begin
    if (core_rst_n === 1'b1) begin
      check(!$isunknown({frame_enable, frame_end, select_start, copy_request, copy_taken, datapath_enable, select_enable}), "core control output unknown");
      check(!$isunknown({width8, height8, lambda, damping, sb_count}), "core copy unknown");
    end
  end

  always @(posedge ring_clk) begin
    if (ring_sync_rst_n === 1'b1) begin
      check(!$isunknown({ring_out_valid, ring_out_data, copy_ack}), "ring output unknown");
    end
  end

  // Count the handshake phases that the resets hit
  int ring_reset_request_only = 0;
  int ring_reset_ack_high = 0;
  int core_reset_request_high = 0;
  int core_reset_ack_high = 0;

  always @(negedge ring_rst_n) begin
    if (copy_request && !copy_ack) begin
      ring_reset_request_only++;
    end
    if (copy_ack) begin
      ring_reset_ack_high++;
    end
  end

  always @(negedge rst_n) begin
    if (copy_request) begin
      core_reset_request_high++;
    end
    if (copy_ack) begin
      core_reset_ack_high++;
    end
  end

  // Expected frame figures, counted in core clock edges
  typedef enum {MODEL_IDLE, MODEL_FRAME, MODEL_SELECT} model_state_t;
  model_state_t model_state = MODEL_IDLE;
  longint edge_count = 0;
  longint last_event_edge;
  longint last_row_edge;
  longint frame_start_edge;
  longint model_max_gap;
  int     model_rows;
  int     model_sb_count;
  int     expect_frames = 0;
  int     expect_sb_cycles = 0;
  int     expect_select_cycles = 0;
  int     frames_completed = 0;
  int     starts_at_frame = 0;
  bit     expect_select_start = 1'b0;
  bit     expect_frame_end = 1'b0;
  bit     released_last_edge = 1'b0;
  logic   core_rst_n_before = 1'b0;

  always @(posedge clk) begin
    edge_count++;

    // Check the cycle after a core reset ends
    if (released_last_edge) begin
      check(!ready_gated, "ready high in the first cycle after a core reset");
    end
    released_last_edge = !core_rst_n_before && core_rst_n;
    core_rst_n_before = core_rst_n;

    if (!core_rst_n) begin
      model_state = MODEL_IDLE;
      expect_select_start = 1'b0;
      expect_frame_end = 1'b0;
      expect_frames = 0;
      expect_sb_cycles = 0;
      expect_select_cycles = 0;
    end else begin
      check(select_start == expect_select_start, "select start pulse");
      check(frame_end == expect_frame_end, "frame end pulse");
      expect_select_start = 1'b0;
      expect_frame_end = 1'b0;
      case (model_state)
        MODEL_IDLE: begin
          if (frame_start) begin
            model_state = MODEL_FRAME;
            frame_start_edge = edge_count;
            last_event_edge = edge_count - 1;
            model_max_gap = 0;
            model_rows = 0;
            model_sb_count = int'(sb_count);
            starts_at_frame = starts_seen;
          end
        end
        MODEL_FRAME: begin
          check(!frame_enable, "frame_enable high during a frame");
          if (row_done) begin
            if (edge_count - last_event_edge > model_max_gap) begin
              model_max_gap = edge_count - last_event_edge;
            end
            last_event_edge = edge_count;
            model_rows++;
            if (model_rows == model_sb_count) begin
              model_state = MODEL_SELECT;
              last_row_edge = edge_count;
              expect_select_start = 1'b1;
            end
          end
        end
        default: begin
          check(!frame_enable, "frame_enable high during selection");
          if (select_done) begin
            model_state = MODEL_IDLE;
            expect_frame_end = 1'b1;
            expect_frames = (expect_frames + 1) % 256;
            expect_sb_cycles = model_max_gap > 65535 ? 65535 : int'(model_max_gap);
            expect_select_cycles = edge_count - last_row_edge - 1 > 24'hFFFFFF ? 24'hFFFFFF : int'(edge_count - last_row_edge - 1);
            frames_completed++;
          end
        end
      endcase
    end
  end

  // Committed sets that a copy may hold
  typedef struct packed {
    logic [9:0]  width8;
    logic [9:0]  height8;
    logic [15:0] lambda;
    logic [1:0]  damping;
    logic        enable;
    logic [9:0]  sb_count;
  } config_t;

  config_t committed_sets[$];
  config_t reset_copy = '{width8: 10'd240, height8: 10'd135, lambda: 16'd0, damping: 2'd0, enable: 1'b0, sb_count: 10'd510};
  config_t core_copy;
  config_t core_copy_before;
  longint  last_capture_time = 0;
  int      copies = 0;

  int sets_at_release;

  function automatic int copy_index();
    for (int i = committed_sets.size() - 1; i >= 0; i--) begin
      if (committed_sets[i] == core_copy) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit is_committed(input config_t value);
    if (value == reset_copy) begin
      return 1'b1;
    end
    foreach (committed_sets[i]) begin
      if (committed_sets[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  assign core_copy = '{width8: width8, height8: height8, lambda: lambda, damping: damping, enable: u_frame_ctrl.enabled, sb_count: sb_count};

  always @(posedge ring_clk) begin
    if (u_ring.capture) begin
      last_capture_time = $time;
    end
  end

  // Every copy is one whole committed set, read while the set is stable
  always @(posedge clk) begin
    if (u_frame_ctrl.copy_take) begin
      copies++;
      check($time - last_capture_time > 2 * CORE_HALF, "transfer register read within a core cycle of its capture");
    end
    if (core_copy != core_copy_before) begin
      check(is_committed(core_copy), $sformatf("copy %0d x %0d lambda %0d is no committed set", core_copy.width8, core_copy.height8, core_copy.lambda));
      check(u_frame_ctrl.state == 2'd0 || !core_rst_n, "copy changed while a frame is open");
    end
    core_copy_before = core_copy;
  end

  // Ring model
  logic [9:0]  model_width8;
  logic [9:0]  model_height8;
  logic [15:0] model_lambda;
  logic [1:0]  model_damping;
  logic        model_enable;
  bit          model_committed;
  bit          model_refused;
  config_t     model_set;

  task automatic model_reset();
    model_width8 = 10'd240;
    model_height8 = 10'd135;
    model_lambda = 16'd0;
    model_damping = 2'd0;
    model_enable = 1'b0;
    model_committed = 1'b0;
    model_refused = 1'b0;
  endtask

  function automatic int superblocks(input logic [9:0] w8, input logic [9:0] h8);
    return ((int'(w8) + 7) / 8) * ((int'(h8) + 7) / 8);
  endfunction

  // Apply a served access to the model, and give the expected answer
  // or -1 where the test checks the answer itself.
  function automatic int model_access(input bit write, input logic [6:0] address, input logic [7:0] data);
    int sb;
    if (write) begin
      case (address)
        ADDR_WIDTH_LO:  model_width8[7:0] = data;
        ADDR_WIDTH_HI:  model_width8[9:8] = data[1:0];
        ADDR_HEIGHT_LO: model_height8[7:0] = data;
        ADDR_HEIGHT_HI: model_height8[9:8] = data[1:0];
        ADDR_LAMBDA_LO: model_lambda[7:0] = data;
        ADDR_LAMBDA_HI: model_lambda[15:8] = data;
        ADDR_DAMPING:   model_damping = data[1:0];
        ADDR_CONTROL:   model_enable = data[0];
        ADDR_COMMIT: begin
          sb = superblocks(model_width8, model_height8);
          if (model_width8 != 0 && model_height8 != 0 && sb <= 512) begin
            model_committed = 1'b1;
            model_refused = 1'b0;
            model_set = '{width8: model_width8, height8: model_height8, lambda: model_lambda, damping: model_damping, enable: model_enable, sb_count: 10'(sb)};
            committed_sets.push_back(model_set);
          end else begin
            model_refused = 1'b1;
          end
        end
        default: ;
      endcase
    end
    case (address)
      ADDR_WIDTH_LO:  return int'(model_width8[7:0]);
      ADDR_WIDTH_HI:  return int'(model_width8[9:8]);
      ADDR_HEIGHT_LO: return int'(model_height8[7:0]);
      ADDR_HEIGHT_HI: return int'(model_height8[9:8]);
      ADDR_LAMBDA_LO: return int'(model_lambda[7:0]);
      ADDR_LAMBDA_HI: return int'(model_lambda[15:8]);
      ADDR_DAMPING:   return int'(model_damping);
      ADDR_CONTROL:   return int'(model_enable);
      ADDR_COMMIT:    return 0;
      ADDR_STATUS, ADDR_FRAMES, ADDR_SB_LO, ADDR_SB_HI, ADDR_SEL_LO, ADDR_SEL_MID, ADDR_SEL_HI: return -1;
      default:        return 0;
    endcase
  endfunction

  // Ring master, driving on the falling edge of ring_clk
  int max_gap = 2;

  // Realign first when called from the core side, because a core clock
  // edge can fall on a ring clock edge and the byte would be taken twice.
  longint ring_aligned_at = -1;

  task automatic ring_step(input logic valid, input logic [7:0] data, output logic out_valid, output logic [7:0] out_data);
    if ($time != ring_aligned_at) begin
      @(negedge ring_clk);
    end
    ring_in_valid = valid;
    ring_in_data = data;
    @(posedge ring_clk);
    @(negedge ring_clk);
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    ring_in_valid = 1'b0;
    ring_aligned_at = $time;
  endtask

  task automatic ring_idle(input int cycles);
    logic       out_valid;
    logic [7:0] out_data;
    repeat (cycles) begin
      ring_step(1'b0, 8'($urandom), out_valid, out_data);
      check(!out_valid, "ring output valid without an input byte");
    end
  endtask

  task automatic send_packet(input bit done, input logic [6:0] hop, input bit write, input logic [6:0] address,
                             input logic [7:0] data, input int gap, output logic [7:0] answer);
    logic [7:0] packet[3];
    logic [7:0] expected;
    logic       out_valid;
    logic [7:0] out_data;
    bit         served;
    int         model_answer;

    packet[0] = {done, hop};
    packet[1] = {write, address};
    packet[2] = data;
    served = !done && hop == 7'd0;
    model_answer = -1;
    for (int i = 0; i < 3; i++) begin
      ring_step(1'b1, packet[i], out_valid, out_data);
      case (i)
        0: expected = done ? packet[0] : (hop != 0 ? {1'b0, hop - 7'd1} : 8'h80);
        1: expected = packet[1];
        default: begin
          if (served) begin
            model_answer = model_access(write, address, data);
          end
          expected = served ? (model_answer < 0 ? out_data : 8'(model_answer)) : packet[2];
        end
      endcase
      check(out_valid, $sformatf("byte %0d of a packet to 0x%02h not passed on one cycle later", i, address));
      check(out_data == expected, $sformatf("byte %0d of a packet to 0x%02h: got 0x%02h, expected 0x%02h", i, address, out_data, expected));
      if (i < 2) begin
        ring_idle(gap);
      end
    end
    answer = out_data;
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [7:0] data);
    logic [7:0] answer;
    send_packet(1'b0, 7'd0, 1'b1, address, data, int'($urandom_range(max_gap)), answer);
    ring_idle(int'($urandom_range(max_gap)));
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [7:0] data);
    send_packet(1'b0, 7'd0, 1'b0, address, 8'($urandom), int'($urandom_range(max_gap)), data);
    ring_idle(int'($urandom_range(max_gap)));
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [7:0] expected, input string what);
    logic [7:0] data;
    reg_read(address, data);
    check(data == expected, $sformatf("%s: read 0x%02h from 0x%02h, expected 0x%02h", what, data, address, expected));
  endtask

  task automatic expect_status(input logic [7:0] expected, input logic [7:0] mask, input string what);
    logic [7:0] data;
    reg_read(ADDR_STATUS, data);
    check((data & mask) == (expected & mask), $sformatf("%s: STATUS 0x%02h, expected 0x%02h under mask 0x%02h", what, data, expected, mask));
  endtask

  task automatic write_set(input logic [9:0] w8, input logic [9:0] h8, input logic [15:0] lam, input logic [1:0] damp, input bit enable);
    reg_write(ADDR_WIDTH_LO, w8[7:0]);
    reg_write(ADDR_WIDTH_HI, {6'd0, w8[9:8]});
    reg_write(ADDR_HEIGHT_LO, h8[7:0]);
    reg_write(ADDR_HEIGHT_HI, {6'd0, h8[9:8]});
    reg_write(ADDR_LAMBDA_LO, lam[7:0]);
    reg_write(ADDR_LAMBDA_HI, lam[15:8]);
    reg_write(ADDR_DAMPING, {6'd0, damp});
    reg_write(ADDR_CONTROL, {7'd0, enable});
  endtask

  task automatic commit();
    reg_write(ADDR_COMMIT, 8'($urandom));
  endtask

  function automatic logic [7:0] model_status();
    return {5'd0, 1'b0, model_committed, model_refused};
  endfunction

  // Wait on the core side
  task automatic wait_copy_of_latest(input int timeout_ns, input string what);
    longint limit;
    limit = $time + longint'(timeout_ns) * 1000;
    while (!(core_copy == committed_sets[$] && u_frame_ctrl.copy_held) && $time < limit) begin
      @(posedge clk);
    end
    check(core_copy == committed_sets[$] && u_frame_ctrl.copy_held, $sformatf("%s: latest committed set not copied within %0d ns", what, timeout_ns));
  endtask

  task automatic wait_frame_enable(input int timeout_ns, input string what);
    longint limit;
    limit = $time + longint'(timeout_ns) * 1000;
    while (!frame_enable && $time < limit) begin
      @(posedge clk);
    end
    check(frame_enable, $sformatf("%s: frame_enable not high within %0d ns", what, timeout_ns));
  endtask

  task automatic wait_status_copied(input int timeout_ring_cycles, input string what);
    logic [7:0] data;
    int         tries;
    tries = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      tries++;
    end while (!data[2] && tries < timeout_ring_cycles / 4);
    check(data == 8'h06, $sformatf("%s: STATUS 0x%02h, expected 0x06", what, data));
  endtask

  task automatic core_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  // Run one frame on the core side
  task automatic run_frame(input int first_gap, input int row_gap, input int select_cycles);
    int rows;
    rows = int'(sb_count);
    select_length = select_cycles;
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    for (int row = 0; row < rows; row++) begin
      core_cycles(row == 0 ? first_gap : row_gap);
      row_request = 1'b1;
      @(negedge clk);
      row_request = 1'b0;
    end
    while (model_state != MODEL_IDLE) begin
      @(negedge clk);
    end
    check(starts_seen == starts_at_frame + 1, "selector did not see the start pulse on its gated clock");
  endtask

  task automatic expect_figures(input string what);
    logic [7:0] low;
    logic [7:0] mid;
    logic [7:0] high;
    int         value;
    expect_read(ADDR_FRAMES, 8'(expect_frames), {what, ", FRAMES"});
    reg_read(ADDR_SB_LO, low);
    reg_read(ADDR_SB_HI, high);
    value = int'({high, low});
    check(value == expect_sb_cycles, $sformatf("%s: SB_CYCLES %0d, expected %0d", what, value, expect_sb_cycles));
    reg_read(ADDR_SEL_LO, low);
    reg_read(ADDR_SEL_MID, mid);
    reg_read(ADDR_SEL_HI, high);
    value = int'({high, mid, low});
    check(value == expect_select_cycles, $sformatf("%s: SELECT_CYCLES %0d, expected %0d", what, value, expect_select_cycles));
  endtask

  task automatic start_section(input string name);
    $display("%0t test: %s (errors so far %0d)", $time, name, errors);
  endtask

  // Tests
  logic [7:0] data;
  config_t    copy_kept;
  longint     limit;
  int         requests_before;
  int         datapath_edges;
  int         request_edges = 0;

  always @(posedge copy_request) begin
    request_edges++;
  end

  always @(posedge clk_datapath) begin
    datapath_edges++;
  end

  task automatic test_reset_values();
    start_section("reset values");
    expect_read(ADDR_WIDTH_LO, break_expectation ? 8'hF1 : 8'hF0, "WIDTH_LO after reset");
    expect_read(ADDR_WIDTH_HI, 8'h00, "WIDTH_HI after reset");
    expect_read(ADDR_HEIGHT_LO, 8'h87, "HEIGHT_LO after reset");
    expect_read(ADDR_HEIGHT_HI, 8'h00, "HEIGHT_HI after reset");
    for (int address = ADDR_LAMBDA_LO; address <= ADDR_SEL_HI; address++) begin
      expect_read(7'(address), 8'h00, "register after reset");
    end
    expect_read(7'h10, 8'h00, "unknown address");
    expect_read(7'h7F, 8'h00, "unknown address");
    check(!frame_enable && !u_frame_ctrl.copy_held, "core holds a copy with nothing committed");
    check(request_edges > 2, "core does not request copies while idle");
  endtask

  task automatic test_forwarding();
    start_section("hop counts, done flag and idle gaps");
    for (int gap = 0; gap < 8; gap += 3) begin
      send_packet(1'b0, 7'd1, 1'b1, ADDR_WIDTH_LO, 8'h11, gap, data);
      send_packet(1'b0, 7'd5, 1'b0, ADDR_HEIGHT_LO, 8'h22, gap, data);
      send_packet(1'b0, 7'd127, 1'b1, ADDR_COMMIT, 8'h33, gap, data);
      send_packet(1'b1, 7'd0, 1'b1, ADDR_WIDTH_LO, 8'h44, gap, data);
      send_packet(1'b1, 7'd9, 1'b0, ADDR_STATUS, 8'h55, gap, data);
      ring_idle(gap);
    end
    expect_read(ADDR_WIDTH_LO, 8'hF0, "WIDTH_LO after packets not for this node");
    expect_read(ADDR_STATUS, 8'h00, "STATUS after packets not for this node");
  endtask

  task automatic test_registers();
    start_section("writes and reads of every register");
    for (int address = ADDR_WIDTH_LO; address <= ADDR_CONTROL; address++) begin
      reg_write(7'(address), 8'hFF);
      expect_read(7'(address), 8'(model_access(1'b0, 7'(address), 8'h00)), "shadow register after writing 0xFF");
    end
    for (int address = ADDR_STATUS; address <= ADDR_SEL_HI; address++) begin
      send_packet(1'b0, 7'd0, 1'b1, 7'(address), 8'hA5, 1, data);
      check(data == 8'h00, $sformatf("write to read-only 0x%02h answered 0x%02h", address, data));
      expect_read(7'(address), 8'h00, "read-only register after a write");
    end
    send_packet(1'b0, 7'd0, 1'b1, 7'h55, 8'hA5, 0, data);
    expect_read(ADDR_COMMIT, 8'h00, "COMMIT reads zero");
    check(!u_frame_ctrl.copy_held, "write of 0xFF everywhere committed a set");
  endtask

  task automatic test_commit_refused();
    start_section("commit: zero sizes and 513 superblocks refused");
    write_set(10'd0, 10'd135, 16'd100, 2'd1, 1'b1);
    commit();
    expect_read(ADDR_STATUS, model_status(), "STATUS after a commit with W/8 zero");
    write_set(10'd240, 10'd0, 16'd100, 2'd1, 1'b1);
    commit();
    expect_read(ADDR_STATUS, model_status(), "STATUS after a commit with H/8 zero");
    write_set(10'd216, 10'd152, 16'd100, 2'd1, 1'b1);
    check(superblocks(10'd216, 10'd152) == 513, "513 superblock set");
    commit();
    expect_read(ADDR_STATUS, 8'h01, "STATUS after a commit of 513 superblocks");
    write_set(10'd1023, 10'd1023, 16'd100, 2'd1, 1'b1);
    commit();
    expect_read(ADDR_STATUS, 8'h01, "STATUS after a commit of 16384 superblocks");
    core_cycles(300);
    check(!u_frame_ctrl.copy_held && !frame_enable, "core copied after refused commits only");
  endtask

  task automatic test_commit_legal();
    start_section("commit: 512 superblocks legal, copy and STATUS bit 2");
    write_set(10'd256, 10'd128, 16'h1234, 2'd3, 1'b1);
    commit();
    expect_status(8'h02, 8'hFB, "STATUS after a legal commit");
    wait_copy_of_latest(2000, "512 superblocks");
    check(sb_count == 10'd512, $sformatf("sb_count %0d for 2048x1024", sb_count));
    wait_status_copied(400, "after the core copied 512 superblocks");
    wait_frame_enable(200, "512 superblocks");
    write_set(10'd216, 10'd152, 16'h1, 2'd1, 1'b1);
    commit();
    expect_read(ADDR_STATUS, 8'h07, "STATUS after a refused commit keeps the committed set");
    core_cycles(500);
    check(core_copy == committed_sets[$], "refused commit changed the core copy");
  endtask

  task automatic test_commit_split();
    start_section("commit between the two bytes of one field");
    write_set(10'd240, 10'd120, 16'd300, 2'd2, 1'b1);
    commit();
    wait_copy_of_latest(2000, "1920x960");
    reg_write(ADDR_WIDTH_LO, 8'h00);
    commit();
    expect_status(8'h03, 8'hFB, "STATUS after committing a half-written width of zero");
    reg_write(ADDR_WIDTH_HI, 8'h01);
    commit();
    wait_copy_of_latest(2000, "width 0x100 after its second byte");
    check(width8 == 10'h100, "width 0x100 copied");
    reg_write(ADDR_HEIGHT_LO, 8'h40);
    commit();
    reg_write(ADDR_HEIGHT_HI, 8'h00);
    reg_write(ADDR_HEIGHT_LO, 8'h30);
    core_cycles(400);
    check(core_copy == committed_sets[$], "uncommitted shadow writes reached the core");
    commit();
    wait_copy_of_latest(2000, "height after both bytes");
  endtask

  task automatic test_commit_race();
    start_section("commits racing the copy");
    max_gap = 0;
    for (int i = 0; i < 60; i++) begin
      reg_write(ADDR_LAMBDA_LO, 8'(i));
      reg_write(ADDR_LAMBDA_HI, 8'(255 - i));
      commit();
    end
    max_gap = 2;
    wait_copy_of_latest(2000, "last of the racing commits");
  endtask

  task automatic test_frames();
    start_section("frames: figures, start pulse and clock gates");
    write_set(10'd24, 10'd8, 16'd7, 2'd0, 1'b1);
    commit();
    wait_copy_of_latest(2000, "3 superblocks");
    wait_frame_enable(200, "3 superblocks");
    check(sb_count == 10'd3, "sb_count of 192x64");
    datapath_edges = 0;
    core_cycles(50);
    check(datapath_edges == 0, "datapath clock runs while idle");
    run_frame(40, 55, 30);
    check(frame_enable == 1'b0, "frame_enable high right after the frame end, before a new copy");
    wait_frame_enable(500, "after the first frame");
    expect_figures("first frame");
    run_frame(100, 20, 7);
    wait_frame_enable(500, "after the second frame");
    expect_figures("second frame");
  endtask

  task automatic test_commit_in_frame();
    start_section("commit during a frame applies from the next frame on");
    fork
      run_frame(2000, 2000, 20);
      begin
        write_set(10'd16, 10'd8, 16'd9, 2'd1, 1'b1);
        commit();
        expect_read(ADDR_STATUS, 8'h02, "STATUS after a commit during a frame");
        check(sb_count == 10'd3, "copy taken during a frame");
      end
    join
    wait_frame_enable(500, "after the frame with a commit");
    check(core_copy == committed_sets[$] && sb_count == 10'd2, "commit made during the frame not applied to the next frame");
    wait_status_copied(100, "copy after the frame");
    expect_figures("frame with a commit");
  endtask

  task automatic test_commit_before_frame();
    start_section("commit just before a frame opens");
    for (int i = 0; i < 16; i++) begin
      wait_frame_enable(1000, "before a frame that follows a commit");
      reg_write(ADDR_LAMBDA_LO, 8'(40 + i));
      commit();
      core_cycles(i * 5);
      if (frame_enable) begin
        run_frame(30, 30, 5);
      end
    end
    wait_frame_enable(1000, "after the commits before frames");
    wait_copy_of_latest(2000, "after the commits before frames");
  endtask

  task automatic test_frame_count();
    start_section("FRAMES counts modulo 256");
    write_set(10'd8, 10'd8, 16'd1, 2'd0, 1'b1);
    commit();
    wait_copy_of_latest(2000, "1 superblock");
    for (int i = 0; i < 257; i++) begin
      wait_frame_enable(500, "short frames");
      run_frame(2, 1, 1);
    end
    wait_frame_enable(500, "after the short frames");
    expect_figures("after 257 short frames");
  endtask

  task automatic test_sb_saturation();
    start_section("sb_cycles saturates");
    run_frame(70000, 1, 3);
    wait_frame_enable(500, "after the long row");
    check(expect_sb_cycles == 65535, "long row model");
    expect_figures("row of 70000 cycles");
  endtask

  task automatic test_select_saturation();
    start_section("select_cycles saturates");
    run_frame(5, 1, 24'hFFFFFF + 10);
    wait_frame_enable(500, "after the long selection");
    check(expect_select_cycles == 24'hFFFFFF, "long selection model");
    expect_figures("selection of 2^24 cycles");
  endtask

  task automatic test_enable_clear();
    start_section("enable clear stops new frames");
    write_set(10'd8, 10'd8, 16'd1, 2'd0, 1'b0);
    commit();
    wait_copy_of_latest(2000, "enable clear");
    core_cycles(200);
    check(!frame_enable, "frame_enable with enable clear");
    write_set(10'd8, 10'd16, 16'd1, 2'd0, 1'b1);
    commit();
    wait_copy_of_latest(2000, "enable set again");
    wait_frame_enable(500, "enable set again");
  endtask

  task automatic test_ring_reset_stream();
    start_section("ring reset in mid-stream and mid-frame");
    copy_kept = core_copy;
    fork
      run_frame(2000, 2000, 10);
      begin
        logic       out_valid;
        logic [7:0] out_data;
        core_cycles(300);
        ring_step(1'b1, 8'h00, out_valid, out_data);
        ring_step(1'b1, {1'b1, ADDR_WIDTH_LO}, out_valid, out_data);
        #(3333);
        ring_rst_n = 1'b0;
        #(1);
        check(!ring_out_valid, "ring_out_valid high after ring_rst_n asserted");
        ring_step(1'b1, 8'h77, out_valid, out_data);
        check(!out_valid, "byte passed on during a ring reset");
        ring_step(1'b1, 8'h00, out_valid, out_data);
        check(!out_valid, "byte passed on during a ring reset");
        #(2100);
        ring_rst_n = 1'b1;
        ring_aligned_at = $time;
        model_reset();

        // Present a write at the three edges that must be ignored
        ring_step(1'b1, 8'h00, out_valid, out_data);
        check(!out_valid, "byte taken at the first edge after the ring reset");
        ring_step(1'b1, {1'b1, ADDR_WIDTH_LO}, out_valid, out_data);
        check(!out_valid, "byte taken at the second edge after the ring reset");
        ring_step(1'b1, 8'h11, out_valid, out_data);
        check(!out_valid, "byte taken at the third edge after the ring reset");
        expect_read(ADDR_WIDTH_LO, 8'hF0, "WIDTH_LO after the ring reset, at the fourth edge");
        expect_read(ADDR_STATUS, 8'h00, "STATUS after the ring reset");
        expect_read(ADDR_FRAMES, 8'h00, "FRAMES after the ring reset, before a copy");
      end
    join
    check(core_copy == copy_kept && u_frame_ctrl.copy_held, "core lost its copy on a ring reset");
    wait_frame_enable(1000, "after a ring reset, on the kept copy");
    check(core_copy == copy_kept, "core copy changed with nothing committed");
    expect_figures("after the ring reset");
  endtask

  task automatic test_ring_reset_handshake();
    start_section("ring reset in mid-handshake");
    for (int i = 0; i < 80; i++) begin
      write_set(10'(8 + 8 * (i % 4)), 10'd8, 16'(i), 2'(i), 1'b1);
      commit();
      wait_copy_of_latest(2000, "before a ring reset");
      requests_before = request_edges;
      fork
        begin
          @(posedge copy_request);
          #(i * 997 % 60000);
          ring_rst_n = 1'b0;
          #(1);
          check(!ring_out_valid, "ring_out_valid high in ring reset");
          #(1000 + i * 311 % 20000);
          ring_rst_n = 1'b1;
        end
        ring_idle(12);
      join
      ring_idle(3);
      model_reset();
      expect_read(ADDR_STATUS, 8'h00, "STATUS after a ring reset in mid-handshake");
      limit = $time + 2000000;
      while (request_edges < requests_before + 3 && $time < limit) begin
        @(posedge clk);
      end
      check(request_edges >= requests_before + 3, "handshake stalled after a ring reset");
      check(u_frame_ctrl.copy_held, "copy lost after a ring reset");
    end
    write_set(10'd40, 10'd40, 16'd5, 2'd1, 1'b1);
    commit();
    wait_copy_of_latest(2000, "after the ring resets");
    wait_status_copied(100, "after the ring resets");
  endtask

  task automatic test_core_reset();
    start_section("core reset in mid-handshake and mid-frame");
    for (int i = 0; i < 80; i++) begin
      requests_before = request_edges;
      fork
        begin
          if (i % 8 == 7) begin
            wait_frame_enable(1000, "before a frame cut by a core reset");
            @(negedge clk);
            frame_start = 1'b1;
            @(negedge clk);
            frame_start = 1'b0;
            core_cycles(i);
          end else if (i % 8 == 3) begin
            wait_frame_enable(1000, "before a selection cut by a core reset");
            select_length = 100000;
            @(negedge clk);
            frame_start = 1'b1;
            @(negedge clk);
            frame_start = 1'b0;
            for (int row = 0; row < int'(sb_count); row++) begin
              core_cycles(3);
              row_request = 1'b1;
              @(negedge clk);
              row_request = 1'b0;
            end
            core_cycles(20 + i);
            check(select_busy, "selection not running before the core reset");
          end else begin
            @(posedge copy_request);
            #(i * 761 % 60000);
          end
          rst_n = 1'b0;
          #(1);
          check(!ready_gated, "ready high after rst_n asserted");
          datapath_edges = 0;
          #(3000 + i * 173 % 20000);
          check(datapath_edges > 0, "datapath clock stopped in reset");
          check(!u_frame_ctrl.copy_held, "copy held in core reset");
          check(!select_busy && !select_done, "selector clock stopped in core reset");
          rst_n = 1'b1;
          sets_at_release = committed_sets.size();
        end
        begin
          reg_write(ADDR_LAMBDA_LO, 8'(i));
          commit();
        end
      join
      wait_frame_enable(2000, "after a core reset");
      check(copy_index() >= sets_at_release - 1, "first copy after a core reset is older than the set committed at its release");
      wait_copy_of_latest(2000, "after a core reset");
    end
    wait_status_copied(100, "after the core resets");
  endtask

  task automatic test_both_resets();
    start_section("both resets at once");
    fork
      begin
        #(4321);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(7000);
        ring_rst_n = 1'b1;
        #(900);
        rst_n = 1'b1;
      end
      ring_idle(3);
    join
    model_reset();
    ring_idle(3);
    expect_read(ADDR_STATUS, 8'h00, "STATUS after both resets");
    core_cycles(500);
    check(!u_frame_ctrl.copy_held && !frame_enable, "core holds a copy after both resets");
    expect_figures("after both resets");
    write_set(10'd16, 10'd16, 16'd2, 2'd0, 1'b1);
    commit();
    wait_copy_of_latest(2000, "after both resets");
    wait_frame_enable(200, "after both resets");
  endtask

  initial begin
    if ($test$plusargs("break_expectation")) begin
      break_expectation = 1'b1;
    end
    model_reset();

    // Assert both resets with an edge, then release them
    #(100);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(20000);
    rst_n = 1'b1;
    #(3100);
    ring_rst_n = 1'b1;
    ring_idle(4);

    test_reset_values();
    test_forwarding();
    test_registers();
    test_commit_refused();
    test_commit_legal();
    test_commit_split();
    test_commit_race();
    test_frames();
    test_commit_in_frame();
    test_commit_before_frame();
    test_frame_count();
    test_sb_saturation();
    if ($test$plusargs("long")) begin
      test_select_saturation();
    end else begin
      $display("%0t test: select_cycles saturation not run (needs +long)", $time);
    end
    test_enable_clear();
    test_ring_reset_stream();
    test_ring_reset_handshake();
    test_core_reset();
    test_both_resets();

    $display("%0t copies taken: %0d, requests: %0d, frames: %0d", $time, copies, request_edges, frames_completed);
    $display("ring resets with request high and no acknowledge: %0d, with acknowledge high: %0d", ring_reset_request_only, ring_reset_ack_high);
    $display("core resets with request high: %0d, with acknowledge high: %0d", core_reset_request_high, core_reset_ack_high);
    check(ring_reset_request_only > 0 && ring_reset_ack_high > 0, "ring resets missed a handshake phase");
    check(core_reset_request_high > 0 && core_reset_ack_high > 0, "core resets missed a handshake phase");
    if (errors == 0) begin
      $display("PASS tb_control: %0d checks", checks);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_control: %0d of %0d checks failed", errors, checks);
    end
  end

  // Stop a hung run
  initial begin
    #(64'd2_000_000_000);
    if (!$test$plusargs("long")) begin
      $fatal(1, "FAIL tb_control: timeout");
    end
    #(64'd20_000_000_000);
    $fatal(1, "FAIL tb_control: timeout");
  end

endmodule
