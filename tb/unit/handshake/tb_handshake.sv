// Copy handshake under core resets

module tb_handshake;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF = 481;
  localparam int CORE_PERIOD = 2 * CORE_HALF;
  localparam int RING_HALF = 5000;
  localparam int RING_PERIOD = 2 * RING_HALF;
  localparam int INPUT_DELAY = 144;

  localparam logic [6:0] ADDR_WIDTH_LO  = 7'h00;
  localparam logic [6:0] ADDR_HEIGHT_LO = 7'h02;
  localparam logic [6:0] ADDR_CONTROL   = 7'h07;
  localparam logic [6:0] ADDR_COMMIT    = 7'h08;
  localparam logic [6:0] ADDR_STATUS    = 7'h09;

  // Sweep of the core reset
  // The offsets from the rise of copy_request span 72 ns, more than a whole
  // handshake, in steps of 181 ps, which divide neither clock period.
  localparam int WIDTHS = 8;
  localparam int OFFSET_STEP = 181;
  localparam int OFFSET_SPAN = 72000;
  localparam int RECOVERY_HANDSHAKES = 3;

  localparam int STALL_LIMIT = 100000;
  localparam int PROGRESS_LIMIT = 20000000;
  localparam int PRINT_LIMIT = 5;

  int reset_widths[WIDTHS] = '{300, 650, 1200, 2300, 4700, 9900, 31000, 90000};

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  int   ring_phase = 8217;

  always #(CORE_HALF) clk = ~clk;

  initial begin
    void'($value$plusargs("ring_phase=%d", ring_phase));
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  // Control side, wired as in the top level
  logic        core_rst_n;
  logic        ring_sync_rst_n;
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
  logic        row_done = 1'b0;
  logic        select_start;
  logic        select_done = 1'b0;
  logic [9:0]  width8;
  logic [9:0]  height8;
  logic [15:0] lambda;
  logic [1:0]  damping;
  logic [9:0]  sb_count;
  logic        datapath_enable;
  logic        select_enable;

  cdef_reset_sync #(
    .STAGES (2)
  ) u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  cdef_reset_sync #(
    .STAGES (1)
  ) u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (ring_sync_rst_n)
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

  // The frame control of the earlier release has no ring reset input, and
  // its top level resets the handshake with the core.
  cdef_frame_ctrl u_frame_ctrl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
`ifndef FRAME_CTRL_CORE_RESET
    .ring_rst_n           (ring_sync_rst_n),
`endif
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

  // Results
  localparam int STATUS = 0;
  localparam int TAKEN = 1;
  localparam int CAPTURE = 2;
  localparam int DEADLOCK = 3;

  string kind_names[4] = '{"status", "copy_taken", "capture", "deadlock"};
  int    violations[4] = '{0, 0, 0, 0};
  int    resets = 0;
  int    handshakes = 0;
  int    captures = 0;
  int    current_width = 0;
  int    current_offset = 0;
  bit    checking = 1'b0;
  bit    frame_busy = 1'b0;
  bit    after_reset = 1'b0;
  logic [47:0] figures_before_reset;
  time   progress_time = 0;

  function automatic void violation(input int kind, input time at, input string what);
    violations[kind]++;
    if (violations[kind] <= PRINT_LIMIT) begin
      $display("VIOLATION %s at %0t ps, reset %0d (width %0d ps, offset %0d ps): %s",
               kind_names[kind], at, resets, current_width, current_offset, what);
    end
  endfunction

  function automatic string figures_text(input logic [47:0] figures);
    return $sformatf("%0d/%0d/%0d", figures[47:40], figures[39:24], figures[23:0]);
  endfunction

  // Edges of the request inside the ring's synchroniser
  // The request passes meta_q and request_sync, and copy_ack follows
  // request_sync one edge later, so the four form one chain. The ring
  // captures the status where a rising edge passes from request_sync into
  // copy_ack, and samples copy_taken where a falling edge does. While such
  // an edge is anywhere in the chain, that capture or sample can still come.
  logic request_meta;
  logic request_seen;
  logic rise_in_flight;
  logic fall_in_flight;

  assign request_meta = u_ring.u_request_sync.meta_q;
  assign request_seen = u_ring.request_sync;

  assign rise_in_flight = (!copy_ack && (request_seen || request_meta || copy_request))
                          || (!request_seen && (request_meta || copy_request))
                          || (!request_meta && copy_request);

  assign fall_in_flight = (copy_ack && !(request_seen && request_meta && copy_request))
                          || (request_seen && !(request_meta && copy_request))
                          || (request_meta && !copy_request);

  function automatic string chain_text(input logic [3:0] chain);
    return $sformatf("copy_request %b, meta_q %b, request_sync %b, copy_ack %b", chain[3], chain[2], chain[1], chain[0]);
  endfunction

  // Check the status bus and copy_taken at every core edge
  // Both change only at a rising edge of clk, so the values read before
  // one edge and before the next tell whether the first edge changed them,
  // and the chain read before that edge tells whether the ring could still
  // capture or sample them.
  logic [47:0] status_before;
  logic        taken_before;
  logic        rise_before;
  logic        fall_before;
  logic [3:0]  chain_before;
  time         edge_before;
  bit          checking_before = 1'b0;
  time         clk_edge_time = 0;

  always @(posedge clk) begin
    logic [47:0] status_now;
    status_now = {status_frames, status_sb_cycles, status_select_cycles};
    if (checking_before && checking) begin
      if (status_now !== status_before) begin
        assert (!rise_before)
          else violation(STATUS, edge_before, $sformatf("status %s -> %s while a capture is still possible (%s)",
                         figures_text(status_before), figures_text(status_now), chain_text(chain_before)));
      end
      if (copy_taken !== taken_before) begin
        assert (!fall_before)
          else violation(TAKEN, edge_before, $sformatf("copy_taken %b -> %b before the ring's release_ack (%s)",
                         taken_before, copy_taken, chain_text(chain_before)));
      end
    end
    status_before = status_now;
    taken_before = copy_taken;
    rise_before = rise_in_flight;
    fall_before = fall_in_flight;
    chain_before = {copy_request, request_meta, request_seen, copy_ack};
    edge_before = $time;
    checking_before = checking;
    clk_edge_time = $time;
  end

  // Changes anywhere but at a core edge would escape the check above
  always @(status_frames or status_sb_cycles or status_select_cycles or copy_taken) begin
    if (checking) begin
      assert ($time == clk_edge_time && clk === 1'b1)
        else violation(STATUS, $time, "status or copy_taken changed away from a rising edge of clk");
    end
  end

  // Measure how close a flagged status change comes to the capture
  time status_change_time = 0;
  bit  status_change_open = 1'b0;
  time closest_change = 0;
  bit  change_measured = 1'b0;

  always @(status_frames or status_sb_cycles or status_select_cycles) begin
    if (checking && rise_before) begin
      status_change_time = $time;
      status_change_open = 1'b1;
    end
  end

  // Count handshakes and check each capture after a core reset
  bit  capture_at_edge = 1'b0;
  time ring_edge_time = 0;

  always @(posedge ring_clk) begin
    ring_edge_time = $time;
    capture_at_edge = u_ring.capture === 1'b1;
    if (capture_at_edge) begin
      captures++;
      if (status_change_open && (!change_measured || $time - status_change_time < closest_change)) begin
        closest_change = $time - status_change_time;
        change_measured = 1'b1;
      end
      status_change_open = 1'b0;
    end else if (rise_in_flight !== 1'b1) begin
      status_change_open = 1'b0;
    end
    if (u_ring.release_ack === 1'b1) begin
      handshakes++;
    end
  end

  always @(negedge ring_clk) begin
    logic [47:0] captured;
    if (checking && after_reset && capture_at_edge) begin
      captured = {u_ring.frames, u_ring.sb_cycles, u_ring.select_cycles};
      assert (captured == figures_before_reset || captured == 48'd0)
        else violation(CAPTURE, $time - RING_HALF, $sformatf("ring captured %s, neither %s from before the reset nor zero",
                       figures_text(captured), figures_text(figures_before_reset)));
    end
  end

  // Watch for a stalled handshake
  // Outside a frame and a core reset the request or the acknowledge moves
  // within three periods of either clock.
  time  handshake_time = 0;
  logic request_last = 1'b0;
  logic ack_last = 1'b0;

  always @(posedge clk) begin
    if (copy_request !== request_last || copy_ack !== ack_last) begin
      handshake_time = $time;
    end
    request_last = copy_request;
    ack_last = copy_ack;
    if (checking && core_rst_n === 1'b1 && !frame_busy && $time - handshake_time > STALL_LIMIT) begin
      violation(DEADLOCK, $time, $sformatf("no handshake edge for %0d ps (%s)", STALL_LIMIT,
                chain_text({copy_request, request_meta, request_seen, copy_ack})));
      handshake_time = $time;
    end
  end

  always begin
    #(PROGRESS_LIMIT);
    if ($time - progress_time > PROGRESS_LIMIT) begin
      violation(DEADLOCK, $time, $sformatf("the sweep made no progress for %0d ps", PROGRESS_LIMIT));
      finish_run();
    end
  end

  // Coverage of the sweep
  // The handshake phase is read at the first edge at which the frame
  // control sees its reset: 0 request not yet sampled by the ring, 1 rising
  // edge in the ring's synchroniser, 2 acknowledged with the request high,
  // 3 falling edge in flight with the acknowledge high, 4 both low.
  localparam int PHASES = 5;
  localparam int BINS = 8;

  string phase_names[PHASES] = '{"request not yet sampled", "rise in synchroniser", "acknowledged",
                                 "fall in flight", "both low"};
  int    phase_hits[PHASES] = '{default: 0};
  int    clock_hits[BINS] = '{default: 0};
  int    ring_hits[BINS] = '{default: 0};
  int    core_hits[BINS] = '{default: 0};
  bit    phase_pending = 1'b0;

  function automatic int handshake_phase();
    if (!copy_ack && !request_seen && !request_meta) begin
      return copy_request ? 0 : 4;
    end
    if (!copy_ack) begin
      return 1;
    end
    if (copy_request && request_meta && request_seen) begin
      return 2;
    end
    return 3;
  endfunction

  always @(posedge clk) begin
    if (phase_pending && core_rst_n === 1'b0) begin
      phase_hits[handshake_phase()]++;
      phase_pending = 1'b0;
    end
  end

  // Ring master, driving on the falling edge of ring_clk
  task automatic ring_byte(input logic valid, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  task automatic ring_access(input bit write, input logic [6:0] address, input logic [7:0] data,
                             output logic [7:0] answer);
    ring_byte(1'b1, 8'h00);
    ring_byte(1'b1, {write, address});
    ring_byte(1'b1, data);
    ring_byte(1'b0, 8'h00);
    if (ring_out_valid !== 1'b1) begin
      $display("FAIL tb_handshake: no answer on the ring for address 0x%02h", address);
      $finish;
    end
    answer = ring_out_data;
  endtask

  // Frame stand-ins on the core side
  task automatic core_cycle();
    @(posedge clk);
    #(INPUT_DELAY);
  endtask

  task automatic run_frame(input int gap, input int select_length);
    while (frame_enable !== 1'b1) begin
      core_cycle();
    end
    frame_busy = 1'b1;
    after_reset = 1'b0;
    frame_start = 1'b1;
    core_cycle();
    frame_start = 1'b0;
    repeat (gap) begin
      core_cycle();
    end
    row_done = 1'b1;
    core_cycle();
    row_done = 1'b0;
    while (select_start !== 1'b1) begin
      core_cycle();
    end
    repeat (select_length) begin
      core_cycle();
    end
    select_done = 1'b1;
    core_cycle();
    select_done = 1'b0;
    frame_busy = 1'b0;
    progress_time = $time;
  endtask

  // One core reset at an offset from the rise of a request
  // Each reset follows one to three frames of varied length, so that the
  // figures that the request carries differ from zero and from those of
  // the reset before.
  task automatic run_reset(input int width, input int offset);
    int  frames_to_run;
    int  rises;
    int  target;

    frames_to_run = 1 + resets % 3;
    for (int frame = 0; frame < frames_to_run; frame++) begin
      run_frame(3 + (resets * 7 + frame * 5) % 37, 2 + (resets * 11 + frame * 3) % 29);
    end

    // Pulse rst_n after the first or second request
    rises = 1 + resets % 2;
    repeat (rises) begin
      @(posedge copy_request);
    end
    #(offset);
    clock_hits[(ring_edge_time % CORE_PERIOD) * BINS / CORE_PERIOD]++;
    ring_hits[(($time - ring_edge_time) % RING_PERIOD) * BINS / RING_PERIOD]++;
    core_hits[(offset % CORE_PERIOD) * BINS / CORE_PERIOD]++;
    figures_before_reset = {status_frames, status_sb_cycles, status_select_cycles};
    current_width = width;
    current_offset = offset;
    resets++;
    after_reset = 1'b1;
    phase_pending = 1'b1;
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;

    // Wait for handshakes after the core reset ends
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    target = handshakes + RECOVERY_HANDSHAKES;
    wait (handshakes >= target);
    assert ({u_ring.frames, u_ring.sb_cycles, u_ring.select_cycles} == 48'd0)
      else violation(CAPTURE, $time, $sformatf("ring holds %s after %0d handshakes, not the cleared figures",
                     figures_text({u_ring.frames, u_ring.sb_cycles, u_ring.select_cycles}), RECOVERY_HANDSHAKES));
    progress_time = $time;
  endtask

  function automatic int violation_total();
    return violations[STATUS] + violations[TAKEN] + violations[CAPTURE] + violations[DEADLOCK];
  endfunction

  task automatic finish_run();
    int holes;
    holes = 0;
    $display("handshake phase at the core reset:");
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("  %0d, %s: %0d", phase, phase_names[phase], phase_hits[phase]);
      holes += phase_hits[phase] == 0;
    end
    $display("resets by eighths of a period: ring_clk edge in the clk period, rst_n fall after that edge, rst_n fall after the clk edge");
    for (int bin = 0; bin < BINS; bin++) begin
      $display("  %0d/8 %6d %6d %6d", bin, clock_hits[bin], ring_hits[bin], core_hits[bin]);
      holes += (clock_hits[bin] == 0) + (ring_hits[bin] == 0) + (core_hits[bin] == 0);
    end
    $display("captures %0d, handshakes %0d", captures, handshakes);
    if (change_measured) begin
      $display("closest status change before the capture it could reach: %0d ps", closest_change);
    end
    if (violation_total() == 0 && holes == 0) begin
      $display("PASS tb_handshake: %0d resets, %0d handshakes, 0 violations", resets, handshakes);
    end else begin
      $display("FAIL tb_handshake: %0d resets, %0d handshakes, %0d violations (status %0d, copy_taken %0d, capture %0d, deadlock %0d), %0d coverage holes",
               resets, handshakes, violation_total(), violations[STATUS], violations[TAKEN], violations[CAPTURE],
               violations[DEADLOCK], holes);
    end
    $finish;
  endtask

  // Sweep
  initial begin
    logic [7:0] answer;
    int         offsets;

    offsets = OFFSET_SPAN / OFFSET_STEP;
    void'($value$plusargs("offsets=%d", offsets));
    $display("sweep: %0d widths from %0d to %0d ps, %0d offsets in steps of %0d ps, ring_clk first edge at %0d ps",
             WIDTHS, reset_widths[0], reset_widths[WIDTHS-1], offsets, OFFSET_STEP, ring_phase);

    // Release the ring reset, then the core reset
    repeat (3) begin
      @(posedge ring_clk);
    end
    #(2000);
    ring_rst_n = 1'b1;
    repeat (6) begin
      ring_byte(1'b0, 8'h00);
    end
    @(posedge clk);
    #(289);
    rst_n = 1'b1;

    // Commit a set of one superblock with enable set
    ring_access(1'b1, ADDR_WIDTH_LO, 8'd8, answer);
    ring_access(1'b1, ADDR_HEIGHT_LO, 8'd8, answer);
    ring_access(1'b1, ADDR_CONTROL, 8'd1, answer);
    ring_access(1'b1, ADDR_COMMIT, 8'd0, answer);
    ring_access(1'b0, ADDR_STATUS, 8'd0, answer);
    if (answer[1] !== 1'b1) begin
      $display("FAIL tb_handshake: STATUS 0x%02h after the commit", answer);
      $finish;
    end
    while (frame_enable !== 1'b1) begin
      core_cycle();
    end
    if (sb_count !== 10'd1) begin
      $display("FAIL tb_handshake: the core copied %0d superblocks, expected 1", sb_count);
      $finish;
    end
    checking = 1'b1;
    progress_time = $time;

    for (int width_index = 0; width_index < WIDTHS; width_index++) begin
      for (int offset_index = 0; offset_index < offsets; offset_index++) begin
        run_reset(reset_widths[width_index], offset_index * OFFSET_STEP);
      end
      $display("%0t ps width %0d ps: %0d resets, %0d handshakes, %0d violations", $time,
               reset_widths[width_index], resets, handshakes, violation_total());
    end
    finish_run();
  end

endmodule
