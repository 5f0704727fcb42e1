// CDEF search top-level testbench

`timescale 1ns/1ps

module cdef_search_tb;

  // Must equal the default LANES of cdef_search
  localparam int LANES = 14;

  localparam int SLOTS = 4;
  // The full frame needs larger slots, which would slow every other run
`ifndef CDEF_TB_SLOT_BEATS
  `define CDEF_TB_SLOT_BEATS 4096
`endif
  localparam int SLOT_BEATS = `CDEF_TB_SLOT_BEATS;
  localparam int SLOT_OUTPUTS = 64;
  localparam int MAX_ENTRIES = 8;
  localparam int MAX_OUTPUTS = 8;
  localparam int RING_SLOTS = 64;
  localparam logic [127:0] BEAT_FILL = {4{32'h5AC3_A53C}};
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_EDGES = 2;
  localparam int RING_QUIET_EDGES = 3;

  // Clocks and resets
  real         period_ns = 0.962;
  real         hold_ns = 0.144;
  real         reset_ns = 0.288;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  // Stimulus
  logic         in_valid [2];
  logic         in_first [2];
  logic [127:0] in_data [2];
  logic         preset_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'h00;

  // Responses
  logic         recon_ready;
  logic         source_ready;
  logic         preset_valid;
  logic         preset_first;
  logic         preset_last;
  logic [63:0]  preset_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [16:0]  scan_out;

  cdef_search dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .recon_valid    (in_valid[0]),
    .recon_ready    (recon_ready),
    .recon_first    (in_first[0]),
    .recon_data     (in_data[0]),
    .source_valid   (in_valid[1]),
    .source_ready   (source_ready),
    .source_first   (in_first[1]),
    .source_data    (in_data[1]),
    .preset_valid   (preset_valid),
    .preset_ready   (preset_ready),
    .preset_first   (preset_first),
    .preset_last    (preset_last),
    .preset_data    (preset_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // Run state
  string       test_name = "workload";
  string       case_root = "tests/cases/";
  int          cycle = 0;
  int          watchdog_limit = 300000;
  int          test_start_cycle = 0;
  bit          failed = 1'b0;
  int unsigned rng_state = 32'h2545_F491;

  // Case slots
  string        case_name [SLOTS];
  int           case_width8 [SLOTS];
  int           case_height8 [SLOTS];
  int           case_lambda [SLOTS];
  int           case_damping [SLOTS];
  int           case_sb [SLOTS];
  int           case_beats [SLOTS][2];
  int           case_outputs [SLOTS];
  logic [127:0] stream_mem [2][SLOTS*SLOT_BEATS];
  logic [63:0]  expect_mem [SLOTS*SLOT_OUTPUTS];
  logic [127:0] file_beats [SLOT_BEATS];
  logic [63:0]  file_outputs [SLOT_OUTPUTS];
  logic [31:0]  file_params [8];

  // Input frames in the order the producers send them
  int  entry_count = 0;
  int  entry_slot [MAX_ENTRIES];
  int  entry_output [MAX_ENTRIES];
  int  entry_junk [MAX_ENTRIES][2];
  bit  entry_go [MAX_ENTRIES];
  int  entry_start_cycle [MAX_ENTRIES];

  // Producer positions and settings
  int  stream_entry [2];
  int  stream_beat [2];
  int  stream_taken [2];
  int  stall_percent [2];
  bit  in_take [2];
  bit  inputs_blocked = 1'b0;
  bit  commit_opens_inputs = 1'b0;
  int  inputs_open_edge = -1;
  bit  core_powered = 1'b0;
  int  port_stall [2] = '{0, 0};
  int  port_stall_limit = 0;

  // Expected preset lists
  int  output_count = 0;
  int  output_slot [MAX_OUTPUTS];
  int  output_done_cycle [MAX_OUTPUTS];
  int  sink_index = 0;
  int  sink_beat = 0;
  bit  outputs_blocked = 1'b0;

  // Preset sink settings
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_DROPS = 3;
  int          ready_mode = READY_HIGH;
  int          ready_percent = 50;
  int          ready_budget = -1;
  int          drop_phase = 0;
  bit          preset_take;
  bit          preset_seen_valid;
  logic        preset_seen_first;
  logic        preset_seen_last;
  logic [63:0] preset_seen_data;
  bit          preset_waiting;
  logic        preset_waiting_first;
  logic        preset_waiting_last;
  logic [63:0] preset_waiting_data;
  bit          core_reset_seen;
  bit          core_first_cycle;
  int          release_cycle = -1;
  int          ready_delay = -1;

  // Input port state seen by the checks
  bit          port_waiting [2] = '{1'b1, 1'b1};
  bit          port_hold [2] = '{1'b0, 1'b0};
  bit          last_valid [2] = '{1'b0, 1'b0};
  bit          last_first [2] = '{1'b0, 1'b0};
  bit          last_take [2] = '{1'b0, 1'b0};

  // Clock edges, for the checks on reset assertion
  realtime     clk_rise_time = -1.0;
  realtime     ring_rise_time = -1.0;
  int          core_reset_edges = 0;
  int          ring_reset_edges = 0;

  // Ring master state
  int          ring_edge = 0;
  int          ring_release_edge = 0;
  int          ring_gap = 0;
  bit          ring_exp_valid [RING_SLOTS];
  logic [7:0]  ring_exp_byte [RING_SLOTS];
  logic [7:0]  ring_exp_mask [RING_SLOTS];
  logic [7:0]  ring_got [RING_SLOTS];
  bit          ring_hold_known = 1'b0;
  bit          ring_idle_seen = 1'b0;
  bit          ring_zero_watch = 1'b0;
  int          ring_watch_edges = 0;
  logic [7:0]  ring_hold_byte = 8'h00;

  // Register model of the ring
  logic [7:0]  shadow [8];
  bit          status_refused = 1'b0;
  bit          status_committed = 1'b0;
  int          frames_done = 0;

  localparam logic [7:0] REG_MASK [8] = '{8'hFF, 8'h03, 8'hFF, 8'h03, 8'hFF, 8'hFF, 8'h03, 8'h01};
  localparam logic [7:0] REG_RESET [8] = '{8'hF0, 8'h00, 8'h87, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};

  localparam logic [6:0] ADDR_WIDTH_LO = 7'h00;
  localparam logic [6:0] ADDR_LAMBDA_LO = 7'h04;
  localparam logic [6:0] ADDR_LAMBDA_HI = 7'h05;
  localparam logic [6:0] ADDR_DAMPING = 7'h06;
  localparam logic [6:0] ADDR_CONTROL = 7'h07;
  localparam logic [6:0] ADDR_COMMIT = 7'h08;
  localparam logic [6:0] ADDR_STATUS = 7'h09;
  localparam logic [6:0] ADDR_FRAMES = 7'h0A;
  localparam logic [6:0] ADDR_SB_CYCLES = 7'h0B;
  localparam logic [6:0] ADDR_SELECT_CYCLES = 7'h0D;

  // Fail and pass
  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $time);
    end
    failed = 1'b1;
    $finish;
  endtask

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic string port_name(input int port);
    return port == 0 ? "recon" : "source";
  endfunction

  function automatic bit chance(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.962;
    end
    hold_ns = period_ns * 0.15;
    reset_ns = period_ns * 0.3;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) begin
        clk_rise_time = $realtime;
        core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
      end
    end
  end

  // Keep the ring clock's phase unrelated to the core clock
  initial begin
    #3.217;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
      if (ring_clk) begin
        ring_rise_time = $realtime;
        ring_reset_edges = ring_rst_n ? 0 : ring_reset_edges + 1;
      end
    end
  end

  // Change port outputs only in the time step of a rising edge of their clock
  // The clock processes record each rising edge before any flop reacts to it,
  // so a change with an older edge time came from elsewhere (a reset input).
  task automatic check_edge(input string name, input bit ring);
    realtime edge_time;
    string   clock_name;
    edge_time = ring ? ring_rise_time : clk_rise_time;
    clock_name = ring ? "ring_clk" : "clk";
    if ($realtime > 0.0 && $realtime != edge_time) begin
      fail($sformatf("%s changed at %.3f ns, not at a rising edge of %s (last at %.3f ns)", name, $realtime,
                     clock_name, edge_time));
    end
  endtask

  always @(recon_ready) check_edge("recon_ready", 1'b0);
  always @(source_ready) check_edge("source_ready", 1'b0);
  always @(preset_valid) check_edge("preset_valid", 1'b0);
  always @(preset_first) check_edge("preset_first", 1'b0);
  always @(preset_last) check_edge("preset_last", 1'b0);
  always @(preset_data) check_edge("preset_data", 1'b0);
  always @(ring_out_valid) check_edge("ring_out_valid", 1'b1);
  always @(ring_out_data) check_edge("ring_out_data", 1'b1);

  // Sample every handshake between edges
  initial begin
    preset_take = 1'b0;
    preset_seen_valid = 1'b0;
    preset_seen_first = 1'b0;
    preset_seen_last = 1'b0;
    preset_seen_data = '0;
    preset_waiting = 1'b0;
    preset_waiting_first = 1'b0;
    preset_waiting_last = 1'b0;
    preset_waiting_data = '0;
    core_reset_seen = 1'b1;
    core_first_cycle = 1'b0;
    forever begin
      @(negedge clk);

      // Ignore the handshakes until the power-up reset has acted, because
      // the flops behind them hold whatever they powered up with until then
      if (core_reset_edges >= RESET_EDGES) begin
        core_powered = 1'b1;
      end
      in_take[0] = core_powered && in_valid[0] && recon_ready;
      in_take[1] = core_powered && in_valid[1] && source_ready;
      preset_take = core_powered && preset_valid && preset_ready;

      if (!rst_n && core_reset_edges >= RESET_EDGES && (recon_ready || source_ready || preset_valid)) begin
        fail($sformatf("ready or valid high %0d rising edges of clk after rst_n was asserted", core_reset_edges));
      end

      // Time the readies after a core reset
      if (rst_n && release_cycle >= 0 && ready_delay < 0 && (recon_ready || source_ready)) begin
        ready_delay = cycle - release_cycle;
      end

      // Take both first beats together, each seen a cycle before
      if ((in_take[0] && in_first[0]) || (in_take[1] && in_first[1])) begin
        if (!(in_take[0] && in_first[0] && in_take[1] && in_first[1])) begin
          fail($sformatf("%s took a first beat alone (recon valid %0d first %0d take %0d, source valid %0d first %0d take %0d)",
                         port_name(in_take[0] && in_first[0] ? 0 : 1), in_valid[0], in_first[0], in_take[0],
                         in_valid[1], in_first[1], in_take[1]));
        end
        for (int port = 0; port < 2; port++) begin
          if (!(last_valid[port] && last_first[port] && !last_take[port])) begin
            fail($sformatf("%s took a first beat that it had not seen waiting in the cycle before", port_name(port)));
          end
        end
      end

      // Discard a waiting beat only after a cycle with it seen and not taken
      for (int port = 0; port < 2; port++) begin
        if (port_waiting[port] && in_take[port] && !in_first[port] &&
            !(last_valid[port] && !last_first[port] && !last_take[port])) begin
          fail($sformatf("%s discarded a beat ahead of a frame without seeing it in the cycle before",
                         port_name(port)));
        end
        if (in_take[port] && in_first[port]) begin
          port_waiting[port] = 1'b0;
        end
        last_valid[port] = in_valid[port];
        last_first[port] = in_first[port];
        last_take[port] = in_take[port];
      end

      if (core_first_cycle) begin
        core_first_cycle = 1'b0;
        if (recon_ready || source_ready || preset_valid) begin
          fail("ready or valid high in the first cycle after the core reset");
        end
        $display("[%0d] first cycle after the core reset: no ready, no valid", cycle);
      end

      // Name a port that leaves a valid beat untaken too long
      for (int port = 0; port < 2; port++) begin
        port_stall[port] = (in_valid[port] && !in_take[port]) ? port_stall[port] + 1 : 0;
        if (port_stall_limit > 0 && port_stall[port] >= port_stall_limit) begin
          fail($sformatf("%s_ready low for %0d cycles with beat %0d of %0d of frame %0d (%s) offered", port_name(port),
                         port_stall[port], stream_beat[port], case_beats[entry_slot[stream_entry[port]]][port],
                         stream_entry[port], case_name[entry_slot[stream_entry[port]]]));
        end
      end

      if (inputs_blocked && (in_take[0] || in_take[1])) begin
        fail($sformatf("input beat accepted while the engine must not take one (recon %0d, source %0d)",
                       in_take[0], in_take[1]));
      end

      if (preset_valid && (outputs_blocked || sink_index >= output_count)) begin
        fail("preset_valid high with no preset list due");
      end

      // Hold a waiting output beat
      if (preset_waiting && !core_reset_seen) begin
        if (!preset_valid) begin
          fail("preset_valid fell before the beat was transferred");
        end
        if (preset_data !== preset_waiting_data || preset_last !== preset_waiting_last ||
            preset_first !== preset_waiting_first) begin
          fail($sformatf("preset beat changed while waiting: %h/%0d/%0d became %h/%0d/%0d (data/first/last)",
                         preset_waiting_data, preset_waiting_first, preset_waiting_last, preset_data,
                         preset_first, preset_last));
        end
      end
      preset_waiting = preset_valid && !preset_ready;
      preset_waiting_data = preset_data;
      preset_waiting_first = preset_first;
      preset_waiting_last = preset_last;
      preset_seen_valid = preset_valid;
      preset_seen_data = preset_data;
      preset_seen_first = preset_first;
      preset_seen_last = preset_last;
      core_reset_seen = !rst_n;
    end
  end

  // Note each reset's assertion
  initial forever begin
    @(negedge rst_n);
    core_reset_seen = 1'b1;
  end

  initial forever begin
    @(negedge ring_rst_n);
    ring_hold_known = 1'b0;
    ring_idle_seen = 1'b0;
  end

  // Case files
  function automatic int ceil_div(input int value, input int divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  task automatic load_case(input int slot, input string name);
    string folder;
    int    columns;
    int    rows;
    int    recon_expected;
    int    source_expected;
    int    count;

    folder = {case_root, name, "/"};

    // Read the parameters
    foreach (file_params[i]) file_params[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "params.hex"}, file_params);
    if (file_params[7] === 32'hFFFF_FFFF) begin
      fail({"missing or short parameter file in ", folder});
    end
    case_name[slot] = name;
    case_width8[slot] = int'(file_params[0]);
    case_height8[slot] = int'(file_params[1]);
    case_lambda[slot] = int'(file_params[2]);
    case_damping[slot] = int'(file_params[3]);
    case_sb[slot] = int'(file_params[4]);
    case_beats[slot][0] = int'(file_params[5]);
    case_beats[slot][1] = int'(file_params[6]);
    case_outputs[slot] = int'(file_params[7]);

    // Check the counts against the frame geometry
    columns = ceil_div(case_width8[slot], 8);
    rows = ceil_div(case_height8[slot], 8);
    recon_expected = 0;
    source_expected = 0;
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < columns; column++) begin
        int w;
        int h;
        w = (case_width8[slot] - 8 * column >= 8) ? 64 : 8 * (case_width8[slot] - 8 * column);
        h = (case_height8[slot] - 8 * row >= 8) ? 64 : 8 * (case_height8[slot] - 8 * row);
        recon_expected += ceil_div((h + 4) * (w + 4), 16) + 2 * ceil_div((h / 2 + 4) * (w / 2 + 4), 16);
        source_expected += ceil_div(h * w, 16) + 2 * ceil_div(h * w / 4, 16);
      end
    end
    if (case_sb[slot] < 1 || case_sb[slot] != columns * rows || case_beats[slot][0] != recon_expected ||
        case_beats[slot][1] != source_expected || case_outputs[slot] != 3 + ceil_div(case_sb[slot], 16)) begin
      fail($sformatf("case %s: counts %0d/%0d/%0d/%0d do not match its geometry %0d/%0d/%0d/%0d", name,
                     case_sb[slot], case_beats[slot][0], case_beats[slot][1], case_outputs[slot],
                     columns * rows, recon_expected, source_expected, 3 + ceil_div(columns * rows, 16)));
    end
    if (recon_expected >= SLOT_BEATS || case_outputs[slot] >= SLOT_OUTPUTS) begin
      fail({"case too large for the testbench: ", name});
    end

    // Read both streams
    for (int port = 0; port < 2; port++) begin
      count = case_beats[slot][port];
      foreach (file_beats[i]) file_beats[i] = BEAT_FILL;
      $readmemh({folder, port_name(port), ".hex"}, file_beats);
      if (file_beats[count - 1] === BEAT_FILL || file_beats[count] !== BEAT_FILL) begin
        fail($sformatf("case %s: %s.hex is missing or does not hold %0d beats", name, port_name(port), count));
      end
      for (int i = 0; i < count; i++) begin
        stream_mem[port][slot * SLOT_BEATS + i] = file_beats[i];
      end
    end

    // Read the expected preset list
    foreach (file_outputs[i]) file_outputs[i] = BEAT_FILL[63:0];
    $readmemh({folder, "expect.hex"}, file_outputs);
    count = case_outputs[slot];
    if (file_outputs[count - 1] === BEAT_FILL[63:0] || file_outputs[count] !== BEAT_FILL[63:0]) begin
      fail($sformatf("case %s: expect.hex is missing or does not hold %0d beats", name, count));
    end
    for (int i = 0; i < count; i++) begin
      expect_mem[slot * SLOT_OUTPUTS + i] = file_outputs[i];
    end

    $display("[%0d] case %s: %0dx%0d, %0d superblocks, lambda %0d, damping %0d, %0d/%0d input beats, %0d output beats",
             cycle, name, 8 * case_width8[slot], 8 * case_height8[slot], case_sb[slot], case_lambda[slot],
             case_damping[slot], case_beats[slot][0], case_beats[slot][1], case_outputs[slot]);
  endtask

  // Frame lists
  task automatic add_output(input int slot);
    output_slot[output_count] = slot;
    output_done_cycle[output_count] = -1;
    output_count++;
  endtask

  task automatic add_entry(input int slot, input int output_index, input bit go, input int junk_recon, input int junk_source);
    entry_slot[entry_count] = slot;
    entry_output[entry_count] = output_index;
    entry_go[entry_count] = go;
    entry_junk[entry_count][0] = junk_recon;
    entry_junk[entry_count][1] = junk_source;
    entry_start_cycle[entry_count] = -1;
    if (entry_count == 0) begin
      stream_beat[0] = -junk_recon;
      stream_beat[1] = -junk_source;
    end
    entry_count++;
  endtask

  // Producers
  task automatic note_transfer(input int port);
    int entry;
    entry = stream_entry[port];
    stream_taken[port]++;
    if (sink_index < entry_output[entry]) begin
      fail($sformatf("%s beat %0d of a frame taken before the last preset beat of the frame before",
                     port_name(port), stream_beat[port]));
    end
    if (stream_beat[port] == 0 && entry_start_cycle[entry] < 0) begin
      entry_start_cycle[entry] = cycle;
      $display("[%0d] frame %0d (%s) starts on the %s port", cycle, entry, case_name[entry_slot[entry]],
               port_name(port));
    end
  endtask

  task automatic stream_step(input int port);
    int entry;
    int slot;

    // Advance past a transferred beat
    if (in_valid[port] && in_take[port]) begin
      note_transfer(port);
      entry = stream_entry[port];
      stream_beat[port]++;
      if (stream_beat[port] == case_beats[entry_slot[entry]][port]) begin
        port_waiting[port] = 1'b1;
        stream_entry[port]++;
        if (stream_entry[port] < entry_count) begin
          stream_beat[port] = -entry_junk[stream_entry[port]][port];
        end
      end
      in_valid[port] = 1'b0;
    end

    // Present the next beat, or junk while idle
    entry = stream_entry[port];
    if (!in_valid[port]) begin
      in_first[port] = random_word() % 2 == 1;
      in_data[port] = random_beat();
      if (entry < entry_count && entry_go[entry] && !port_hold[port] && !chance(stall_percent[port])) begin
        slot = entry_slot[entry];
        in_valid[port] = 1'b1;
        in_first[port] = stream_beat[port] == 0;
        if (stream_beat[port] >= 0) begin
          in_data[port] = stream_mem[port][slot * SLOT_BEATS + stream_beat[port]];
        end
      end
    end
  endtask

  // Preset sink
  task automatic preset_step();
    int          slot;
    logic [63:0] expected;
    logic        expected_last;

    if (preset_take) begin
      if (sink_index >= output_count) begin
        fail("preset beat with no preset list due");
      end
      slot = output_slot[sink_index];
      expected = expect_mem[slot * SLOT_OUTPUTS + sink_beat];
      expected_last = sink_beat == case_outputs[slot] - 1;
      if (preset_seen_data !== expected || preset_seen_last !== expected_last) begin
        fail($sformatf("preset list %0d (%s) beat %0d: expected %h last %0d, seen %h last %0d", sink_index,
                       case_name[slot], sink_beat, expected, expected_last, preset_seen_data, preset_seen_last));
      end
      if (preset_seen_first !== (sink_beat == 0)) begin
        fail($sformatf("preset list %0d (%s) beat %0d: preset_first %0d, expected %0d", sink_index, case_name[slot],
                       sink_beat, preset_seen_first, sink_beat == 0));
      end
      if (ready_budget > 0) begin
        ready_budget--;
      end
      if (expected_last) begin
        output_done_cycle[sink_index] = cycle;
        $display("[%0d] preset list %0d (%s) complete, %0d beats match", cycle, sink_index, case_name[slot],
                 case_outputs[slot]);
        sink_index++;
        sink_beat = 0;
      end else begin
        sink_beat++;
      end
    end

    // Choose the next ready
    case (ready_mode)
      READY_RANDOM: preset_ready = !chance(ready_percent);
      READY_LOW:    preset_ready = 1'b0;
      READY_DROPS: begin
        drop_phase = (drop_phase + 1) % 5;
        preset_ready = drop_phase != 1 && drop_phase != 4;
      end
      default:      preset_ready = 1'b1;
    endcase
    if (ready_budget == 0) begin
      preset_ready = 1'b0;
    end
  endtask

  // Drive between edges
  initial begin
    in_valid[0] = 1'b0;
    in_valid[1] = 1'b0;
    in_first[0] = 1'b0;
    in_first[1] = 1'b0;
    in_data[0] = '0;
    in_data[1] = '0;
    forever begin
      @(posedge clk);
      cycle++;
      #(hold_ns);
      stream_step(0);
      stream_step(1);
      preset_step();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(hold_ns);
  endtask

  // Allow each frame still due its processing time and a margin
  task automatic wait_outputs(input int count, input int limit);
    int start;
    for (int index = sink_index; index < count; index++) begin
      limit += 40000 * case_sb[output_slot[index]] + 8000;
    end
    start = cycle;
    while (sink_index < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("preset list %0d not complete after %0d cycles", sink_index, limit));
      end
    end
    #(hold_ns);
  endtask

  // Bound the readies after a core reset
  // The bound is three ring_clk periods and 13 core cycles when rst_n falls in
  // a frame, at least 65.8 ns after its first beats and before its last preset
  // beat, or stays low that long. Otherwise a copy handshake can be under way
  // and completes first, and the bound is nine ring_clk periods and 16 cycles.
  function automatic real copy_ready_ns(input bit handshake_in_flight);
    if (handshake_in_flight) begin
      return 9.0 * RING_PERIOD_NS + 16.0 * period_ns;
    end
    return 3.0 * RING_PERIOD_NS + 13.0 * period_ns;
  endfunction

  // Core reset
  task automatic core_reset_assert();
    @(posedge clk);
    #(reset_ns);
    rst_n = 1'b0;
    $display("[%0d] rst_n asserted", cycle);
  endtask

  task automatic core_reset_release(input int cycles);
    repeat (cycles) @(posedge clk);
    #(reset_ns);
    rst_n = 1'b1;
    sink_beat = 0;
    core_first_cycle = 1'b1;
    release_cycle = cycle;
    ready_delay = -1;
    port_waiting[0] = 1'b1;
    port_waiting[1] = 1'b1;
    $display("[%0d] rst_n released", cycle);
  endtask

  // Time the first copy after a core reset
  // The core reset falls in a frame, well after its first beats and before its
  // last preset beat, so no handshake is in flight and the first copy takes a
  // single request and acknowledge.
  task automatic check_ready_delay();
    int waited;
    waited = 0;
    while (ready_delay < 0) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail("no input ready within 5000 cycles of the core reset's release");
      end
    end
    $display("[%0d] readies rose %0d cycles (%.1f ns) after the core reset's release", cycle, ready_delay,
             ready_delay * period_ns);
    if (ready_delay * period_ns > copy_ready_ns(1'b0)) begin
      fail($sformatf("readies rose %.1f ns after the release, beyond one copy handshake (%.1f ns)",
                     ready_delay * period_ns, copy_ready_ns(1'b0)));
    end
  endtask

  // Ring monitor
  initial begin
    foreach (ring_exp_valid[i]) begin
      ring_exp_valid[i] = 1'b0;
      ring_exp_byte[i] = 8'h00;
      ring_exp_mask[i] = 8'h00;
      ring_got[i] = 8'h00;
    end
    forever begin
      int slot;
      @(posedge ring_clk);
      ring_edge++;

      // Open the inputs at the edge at which the node takes a commit's data byte
      // A copy made after the commit can open the ports before the packet
      // returns, so the blocked window cannot wait for the answer.
      if (ring_edge == inputs_open_edge) begin
        if (ring_exp_valid[ring_edge % RING_SLOTS]) begin
          inputs_blocked = 1'b0;
          $display("[%0d] inputs open at ring edge %0d, which takes the COMMIT data byte", cycle, ring_edge);
        end
        inputs_open_edge = -1;
      end

      // Note an idle cycle seen by the node, from the last edge of its quiet window
      if (ring_rst_n && ring_edge >= ring_release_edge + RING_QUIET_EDGES && !ring_in_valid) begin
        ring_idle_seen = 1'b1;
      end

      @(negedge ring_clk);
      slot = ring_edge % RING_SLOTS;
      if (!ring_rst_n) begin
        if (ring_reset_edges >= RESET_EDGES && ring_out_valid) begin
          fail($sformatf("ring_out_valid high %0d rising edges of ring_clk after ring_rst_n was asserted",
                         ring_reset_edges));
        end
      end else if (ring_out_valid !== ring_exp_valid[slot]) begin
        fail($sformatf("ring_out_valid %0d after ring edge %0d, expected %0d", ring_out_valid, ring_edge,
                       ring_exp_valid[slot]));
      end else if (ring_out_valid && ((ring_out_data ^ ring_exp_byte[slot]) & ring_exp_mask[slot]) != 8'h00) begin
        fail($sformatf("ring byte %h after ring edge %0d, expected %h (mask %h)", ring_out_data, ring_edge,
                       ring_exp_byte[slot], ring_exp_mask[slot]));
      end
      // Hold the last byte while ring_out_valid is low
      if (ring_rst_n && !ring_out_valid && ring_hold_known && ring_out_data !== ring_hold_byte) begin
        fail($sformatf("ring_out_data changed from %h to %h with ring_out_valid low after ring edge %0d",
                       ring_hold_byte, ring_out_data, ring_edge));
      end
      ring_hold_byte = ring_out_data;
      ring_hold_known = ring_rst_n;
      ring_got[slot] = ring_out_data;
      ring_exp_valid[slot] = 1'b0;
    end
  end

  // Hold ring_out low and zero after a ring reset until the next byte
  initial forever begin
    @(posedge ring_clk);
    ring_watch_edges = ring_zero_watch ? ring_watch_edges + 1 : 0;
    @(negedge ring_clk);
    if (ring_zero_watch) begin
      if (ring_out_valid) begin
        if (!ring_rst_n) begin
          fail("ring_out_valid high in a ring reset with the input idle");
        end
        ring_zero_watch = 1'b0;
      end else if (ring_watch_edges > RESET_EDGES && ring_out_data !== 8'h00) begin
        fail($sformatf("ring_out_data %h after ring edge %0d, not zero after the ring reset", ring_out_data,
                       ring_edge));
      end
    end
  end

  // Ring master
  task automatic ring_present(input logic [7:0] value, input logic [7:0] passed, input logic [7:0] mask,
                              output int edge_number);
    int slot;
    ring_in_valid = 1'b1;
    ring_in_data = value;
    edge_number = ring_edge + 1;
    slot = edge_number % RING_SLOTS;
    ring_exp_valid[slot] = ring_rst_n && edge_number > ring_release_edge + RING_QUIET_EDGES && ring_idle_seen;
    ring_exp_byte[slot] = passed;
    ring_exp_mask[slot] = mask;
  endtask

  task automatic ring_byte(input logic [7:0] value, input logic [7:0] passed, input logic [7:0] mask, output int edge_number);
    @(posedge ring_clk);
    #1.0;
    ring_present(value, passed, mask, edge_number);
  endtask

  task automatic ring_idle(input int count);
    repeat (count) begin
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random_word());
    end
  endtask

  task automatic ring_space();
    if (ring_gap > 0) begin
      ring_idle(random_word() % (ring_gap + 1));
    end
  endtask

  task automatic ring_packet(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2,
                             input logic [7:0] passed0, input logic [7:0] passed2, input logic [7:0] mask2,
                             input bit opens_inputs, output logic [7:0] answer);
    int edge_number;
    ring_byte(byte0, passed0, 8'hFF, edge_number);
    ring_byte(byte1, byte1, 8'hFF, edge_number);
    ring_byte(byte2, passed2, mask2, edge_number);
    if (opens_inputs) begin
      inputs_open_edge = edge_number;
    end
    ring_idle(1);
    @(negedge ring_clk);
    #1.0;
    answer = ring_got[edge_number % RING_SLOTS];
    ring_space();
  endtask

  // Register accesses served by the engine
  function automatic bit set_is_legal();
    int width8;
    int height8;
    width8 = int'({shadow[1][1:0], shadow[0]});
    height8 = int'({shadow[3][1:0], shadow[2]});
    return width8 != 0 && height8 != 0 && ceil_div(width8, 8) * ceil_div(height8, 8) <= 512;
  endfunction

  // Serve every packet from one process, because the simulator copies a task into each caller
  localparam int RING_RAW = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_READ = 2;

  bit         ring_pending = 1'b0;
  int         ring_kind = RING_RAW;
  logic [7:0] ring_request [6];
  logic [7:0] ring_answer = 8'h00;

  initial begin
    logic [6:0] address;
    bit         opens_inputs;
    forever begin
      wait (ring_pending);
      address = ring_request[1][6:0];
      opens_inputs = 1'b0;
      if (ring_kind == RING_WRITE) begin
        ring_request[4] = 8'h00;
        if (address < 7'h08) begin
          shadow[address[2:0]] = ring_request[2] & REG_MASK[address[2:0]];
          ring_request[4] = shadow[address[2:0]];
        end else if (address == ADDR_COMMIT) begin
          if (set_is_legal()) begin
            status_refused = 1'b0;
            status_committed = 1'b1;
            opens_inputs = commit_opens_inputs && shadow[7][0];
          end else begin
            status_refused = 1'b1;
          end
          commit_opens_inputs = 1'b0;
        end
      end
      ring_packet(ring_request[0], ring_request[1], ring_request[2], ring_request[3], ring_request[4],
                  ring_request[5], opens_inputs, ring_answer);
      ring_pending = 1'b0;
    end
  end

  task automatic ring_call(input int kind, input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2,
                           input logic [7:0] passed0, input logic [7:0] passed2, input logic [7:0] mask2,
                           output logic [7:0] answer);
    ring_kind = kind;
    ring_request[0] = byte0;
    ring_request[1] = byte1;
    ring_request[2] = byte2;
    ring_request[3] = passed0;
    ring_request[4] = passed2;
    ring_request[5] = mask2;
    ring_pending = 1'b1;
    wait (!ring_pending);
    answer = ring_answer;
  endtask

  task automatic ring_transfer(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2,
                               input logic [7:0] passed0, input logic [7:0] passed2, input logic [7:0] mask2,
                               output logic [7:0] answer);
    ring_call(RING_RAW, byte0, byte1, byte2, passed0, passed2, mask2, answer);
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [7:0] value);
    logic [7:0] answer;
    ring_call(RING_WRITE, 8'h00, {1'b1, address}, value, 8'h80, 8'h00, 8'hFF, answer);
  endtask

  task automatic ring_read(input logic [6:0] address, input logic [7:0] expected, input logic [7:0] mask,
                           output logic [7:0] value);
    ring_call(RING_READ, 8'h00, {1'b0, address}, 8'(random_word()), 8'h80, expected, mask, value);
  endtask

  // Read STATUS, with bit 2 checked when it is known
  task automatic check_status(input int copied);
    logic [7:0] value;
    logic [7:0] expected;
    expected = {5'd0, copied == 1, status_committed, status_refused};
    ring_read(ADDR_STATUS, expected, copied < 0 ? 8'hFB : 8'hFF, value);
  endtask

  task automatic wait_copied();
    logic [7:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      ring_read(ADDR_STATUS, {6'd0, status_committed, status_refused}, 8'hFB, value);
      if (value[2]) begin
        $display("[%0d] the core holds the committed set", cycle);
        return;
      end
    end
    fail("STATUS bit 2 never rose after a commit");
  endtask

  task automatic check_set_registers();
    logic [7:0] value;
    for (int address = 0; address < 8; address++) begin
      ring_read(address[6:0], REG_RESET[address], 8'hFF, value);
    end
    ring_read(ADDR_COMMIT, 8'h00, 8'hFF, value);
    ring_read(ADDR_STATUS, 8'h00, 8'hFF, value);
  endtask

  task automatic check_reset_registers();
    logic [7:0] value;
    check_set_registers();
    for (int address = 10; address < 16; address++) begin
      ring_read(address[6:0], 8'h00, 8'hFF, value);
    end
    $display("[%0d] every ring register reads its reset value", cycle);
  endtask

  // Program a case's set and commit it
  task automatic program_set(input int slot, input bit enable);
    logic [7:0] values [9];
    values = '{8'(case_width8[slot]), 8'(case_width8[slot] / 256), 8'(case_height8[slot]),
               8'(case_height8[slot] / 256), 8'(case_lambda[slot]), 8'(case_lambda[slot] / 256),
               8'(case_damping[slot]), {7'd0, enable}, 8'h00};
    for (int address = 0; address < 9; address++) begin
      ring_write(address[6:0], values[address]);
    end
    $display("[%0d] committed the set of %s, enable %0d", cycle, case_name[slot], enable);
  endtask

  task automatic program_size(input int width8, input int height8);
    logic [7:0] values [4];
    values = '{8'(width8), 8'(width8 / 256), 8'(height8), 8'(height8 / 256)};
    for (int address = 0; address < 4; address++) begin
      ring_write(address[6:0], values[address]);
    end
  endtask

  // Read the figures carried from the core
  task automatic read_figures(output int frames, output int sb_cycles, output int select_cycles);
    logic [7:0] value;
    ring_read(ADDR_FRAMES, 8'(frames_done), 8'hFF, value);
    frames = int'(value);
    sb_cycles = 0;
    select_cycles = 0;
    for (int i = 0; i < 2; i++) begin
      ring_read(ADDR_SB_CYCLES + 7'(i), 8'h00, 8'h00, value);
      sb_cycles += int'(value) << (8 * i);
    end
    for (int i = 0; i < 3; i++) begin
      ring_read(ADDR_SELECT_CYCLES + 7'(i), 8'h00, 8'h00, value);
      select_cycles += int'(value) << (8 * i);
    end
    $display("[%0d] FRAMES %0d, SB_CYCLES %0d, SELECT_CYCLES %0d", cycle, frames, sb_cycles, select_cycles);
  endtask

  // Read the figures again, which must not change during a frame
  task automatic check_figures_held(input int sb_cycles, input int select_cycles);
    logic [7:0] value;
    ring_read(ADDR_FRAMES, 8'(frames_done), 8'hFF, value);
    for (int i = 0; i < 2; i++) begin
      ring_read(ADDR_SB_CYCLES + 7'(i), 8'(sb_cycles >> (8 * i)), 8'hFF, value);
    end
    for (int i = 0; i < 3; i++) begin
      ring_read(ADDR_SELECT_CYCLES + 7'(i), 8'(select_cycles >> (8 * i)), 8'hFF, value);
    end
    $display("[%0d] figures of the last frame held in mid-frame", cycle);
  endtask

  // Let the core pass its figures to the ring
  task automatic settle_ring();
    ring_idle(40);
  endtask

  task automatic check_sb_cycles(input int sb_cycles);
    int filter_cycles;
    filter_cycles = 64 * (ceil_div(4096, LANES) + ceil_div(2048, LANES));
    if (sb_cycles < filter_cycles) begin
      fail($sformatf("sb_cycles %0d is below %0d, the filter cycles of %0d lanes", sb_cycles, filter_cycles, LANES));
    end
    if (sb_cycles * LANES > 26000 * 16) begin
      fail($sformatf("sb_cycles %0d is above the bound of %0d lanes", sb_cycles, LANES));
    end
  endtask

  // Hold the reported figures to the bench's own count of a frame
  task automatic check_figures(input int entry, input int output_index, input int sb_cycles, input int select_cycles,
                               input bit full);
    int own_cycles;
    int superblocks;
    superblocks = case_sb[output_slot[output_index]];
    own_cycles = output_done_cycle[output_index] - entry_start_cycle[entry];
    $display("[%0d] %0d cycles from the first input beat to the last preset beat", cycle, own_cycles);
    if (full) begin
      check_sb_cycles(sb_cycles);
    end
    if (select_cycles > 2200 * superblocks + 16000) begin
      fail($sformatf("select_cycles %0d is above its bound", select_cycles));
    end
    if (own_cycles < sb_cycles + select_cycles) begin
      fail($sformatf("the reported figures %0d + %0d exceed the measured %0d cycles", sb_cycles, select_cycles,
                     own_cycles));
    end
    if (own_cycles > superblocks * sb_cycles + select_cycles + 64) begin
      fail($sformatf("the measured %0d cycles exceed what the figures %0d and %0d allow", own_cycles, sb_cycles,
                     select_cycles));
    end
  endtask

  // Start from both resets
  task automatic start_resets(input int core_cycles);
    shadow = REG_RESET;
    stream_entry[0] = 0;
    stream_entry[1] = 0;
    stream_taken[0] = 0;
    stream_taken[1] = 0;
    repeat (4) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge;
    $display("[%0d] ring_rst_n released", cycle);
    core_reset_release(core_cycles);
    ring_idle(RING_QUIET_EDGES + 3);
  endtask

  task automatic ring_reset_pulse(input int cycles);
    ring_rst_n = 1'b0;
    foreach (ring_exp_valid[i]) ring_exp_valid[i] = 1'b0;
    shadow = REG_RESET;
    status_refused = 1'b0;
    status_committed = 1'b0;
    $display("[%0d] ring_rst_n asserted", cycle);
    repeat (cycles) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge;
    $display("[%0d] ring_rst_n released", cycle);
  endtask

  task automatic finish_test();
    if (sink_index != output_count) begin
      fail($sformatf("%0d of %0d preset lists received", sink_index, output_count));
    end
    wait_cycles(300);
    ring_idle(4);
    if (stream_entry[0] != entry_count || stream_entry[1] != entry_count) begin
      fail("the producers did not send every frame");
    end
    $display("[%0d] %s: %0d recon and %0d source beats taken, %0d preset lists checked", cycle, test_name,
             stream_taken[0], stream_taken[1], output_count);
  endtask

  // Assert both resets and clear the bench for the next test of a run
  task automatic restart_bench();
    @(posedge clk);
    #(reset_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    foreach (ring_exp_valid[i]) ring_exp_valid[i] = 1'b0;
    $display("[%0d] both resets asserted for the next test", cycle);
    wait_cycles(8);
    in_valid[0] = 1'b0;
    in_valid[1] = 1'b0;
    entry_count = 0;
    output_count = 0;
    sink_index = 0;
    sink_beat = 0;
    stream_entry[0] = 0;
    stream_entry[1] = 0;
    stream_beat[0] = 0;
    stream_beat[1] = 0;
    stall_percent[0] = 0;
    stall_percent[1] = 0;
    port_hold[0] = 1'b0;
    port_hold[1] = 1'b0;
    port_waiting[0] = 1'b1;
    port_waiting[1] = 1'b1;
    ready_mode = READY_HIGH;
    ready_budget = -1;
    drop_phase = 0;
    inputs_blocked = 1'b0;
    commit_opens_inputs = 1'b0;
    inputs_open_edge = -1;
    outputs_blocked = 1'b0;
    port_stall_limit = 0;
    ring_gap = 0;
    ring_zero_watch = 1'b0;
    frames_done = 0;
    status_refused = 1'b0;
    status_committed = 1'b0;
    release_cycle = -1;
    ready_delay = -1;
    test_start_cycle = cycle;
  endtask

  // Sustained workload and its figures
  task automatic test_workload();
    int frames;
    int sb_cycles;
    int select_cycles;
    add_output(0);
    add_entry(0, 0, 1'b1, 0, 0);
    inputs_blocked = 1'b1;
    start_resets(20);
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);
    wait_outputs(1, 0);
    frames_done = 1;
    settle_ring();
    read_figures(frames, sb_cycles, select_cycles);
    check_figures(0, 0, sb_cycles, select_cycles, 1'b1);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE superblocks %0d", case_sb[0]);
    $display("FIGURE sb_cycles %0d", sb_cycles);
    $display("FIGURE select_cycles %0d", select_cycles);
  endtask

  // Random stalls on every port
  task automatic test_stalls();
    int    seed;
    int    frames;
    int    sb_cycles;
    int    select_cycles;
    if ($value$plusargs("seed=%d", seed)) begin
      rng_state = rng_state ^ (32'h9E37_79B9 * (seed + 1));
    end
    add_output(0);
    add_entry(0, 0, 1'b1, 1 + random_word() % 6, 1 + random_word() % 6);
    stall_percent[0] = 10 + random_word() % 40;
    stall_percent[1] = 10 + random_word() % 40;
    ready_mode = READY_RANDOM;
    ready_percent = 20 + random_word() % 50;
    ring_gap = 3;
    void'($value$plusargs("recon_stall=%d", stall_percent[0]));
    void'($value$plusargs("source_stall=%d", stall_percent[1]));
    void'($value$plusargs("ready_stall=%d", ready_percent));
    $display("[%0d] stalls: recon %0d%%, source %0d%%, preset_ready low %0d%%, ring gaps up to %0d", cycle,
             stall_percent[0], stall_percent[1], ready_percent, ring_gap);
    inputs_blocked = 1'b1;
    start_resets(20);
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);
    wait_outputs(1, 0);
    frames_done = 1;
    settle_ring();
    read_figures(frames, sb_cycles, select_cycles);
  endtask

  // Two frames back to back, the second set committed during the first
  task automatic test_back_to_back();
    int frames;
    int sb_cycles;
    int select_cycles;
    add_output(0);
    add_output(1);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(1, 1, 1'b1, 0, 0);
    inputs_blocked = 1'b1;
    start_resets(20);
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);
    wait (stream_entry[0] == 0 && stream_beat[0] >= 100);
    program_set(1, 1'b1);
    check_status(0);
    wait_outputs(2, 0);
    frames_done = 2;
    settle_ring();
    read_figures(frames, sb_cycles, select_cycles);
    check_sb_cycles(sb_cycles);
    if (select_cycles > 2200 * case_sb[1] + 16000) begin
      fail($sformatf("select_cycles %0d of the second frame is above its bound", select_cycles));
    end
  endtask

  // Small and cut frames, each set committed while the engine is idle
  task automatic test_sizes();
    int frames;
    int sb_cycles;
    int select_cycles;
    add_output(0);
    add_output(1);
    add_output(2);
    add_entry(0, 0, 1'b1, 5, 3);
    add_entry(1, 1, 1'b0, 0, 2);
    add_entry(2, 2, 1'b0, 1, 0);
    inputs_blocked = 1'b1;
    start_resets(20);
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);
    for (int frame = 0; frame < 3; frame++) begin
      wait_outputs(frame + 1, 0);
      frames_done = frame + 1;
      settle_ring();
      read_figures(frames, sb_cycles, select_cycles);
      check_figures(frame, frame, sb_cycles, select_cycles, frame < 2);
      if (frame < 2) begin
        program_set(frame + 1, 1'b1);
        wait_copied();
        entry_go[frame + 1] = 1'b1;
        wait (stream_entry[0] == frame + 1 && stream_beat[0] >= 60);
        check_figures_held(sb_cycles, select_cycles);
      end
    end
  endtask

  // Frames of 128 superblocks in one row and in one column
  // A port can hold a beat inside a frame for about one row interval, so the
  // stall limit lies above that interval's bound at 14 lanes (29,714 cycles).
  task automatic test_wide_frames();
    int frames;
    int sb_cycles;
    int select_cycles;
    port_stall_limit = 40000;
    for (int frame = 0; frame < 2; frame++) begin
      add_output(frame);
      add_entry(frame, frame, 1'b0, 0, 0);
    end
    inputs_blocked = 1'b1;
    start_resets(20);

    // Program each frame's set, wait for the copy, then stream the frame
    for (int frame = 0; frame < 2; frame++) begin
      program_set(frame, 1'b1);
      inputs_blocked = 1'b0;
      wait_copied();
      entry_go[frame] = 1'b1;
      wait_outputs(frame + 1, 0);
      frames_done = frame + 1;
      settle_ring();
      read_figures(frames, sb_cycles, select_cycles);
      check_figures(frame, frame, sb_cycles, select_cycles, 1'b0);
    end
  endtask

  // One frame of a named case
  task automatic test_single();
    int frames;
    int sb_cycles;
    int select_cycles;
    bit full;
    add_output(0);
    add_entry(0, 0, 1'b1, 0, 0);
    inputs_blocked = 1'b1;
    start_resets(20);
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);
    wait_outputs(1, 0);
    frames_done = 1;
    settle_ring();
    read_figures(frames, sb_cycles, select_cycles);

    // Hold sb_cycles to its lower bound only when every superblock is full
    full = (case_width8[0] % 8 == 0) && (case_height8[0] % 8 == 0);
    check_figures(0, 0, sb_cycles, select_cycles, full);
  endtask

  // Short superblocks, the impulses frame and then the strip
  task automatic test_impulses();
    int frames;
    int sb_cycles;
    int select_cycles;
    add_output(0);
    add_output(1);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(1, 1, 1'b0, 2, 3);
    inputs_blocked = 1'b1;
    start_resets(20);
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);
    for (int frame = 0; frame < 2; frame++) begin
      wait_outputs(frame + 1, 0);
      frames_done = frame + 1;
      settle_ring();
      read_figures(frames, sb_cycles, select_cycles);
      check_figures(frame, frame, sb_cycles, select_cycles, 1'b0);
      if (frame == 0) begin
        program_set(1, 1'b1);
        wait_copied();
        entry_go[1] = 1'b1;
      end
    end
  endtask

  // Core reset in mid-traffic and during the preset list
  task automatic test_core_reset();
    logic [7:0] value;
    int         tries;
    add_output(0);
    add_output(1);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(1, 1, 1'b0, 0, 0);
    add_entry(1, 1, 1'b1, 0, 0);

    // Inputs valid from the first cycle, the set committed later
    inputs_blocked = 1'b1;
    start_resets(20);
    wait_cycles(600);
    if (!in_valid[0] || !in_valid[1]) begin
      fail("the producers are not presenting beats");
    end
    $display("[%0d] inputs valid for 600 cycles with no set committed: nothing taken", cycle);
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);

    // Reset the core with both inputs in a transfer, 300 beats into superblock 1
    wait (stream_entry[0] == 0 && stream_beat[0] >= 751);
    tries = 0;
    do begin
      @(posedge clk);
      #(reset_ns);
      tries++;
    end while (!(in_valid[0] && recon_ready && (tries > 3000 || in_valid[1] && source_ready)) && tries < 30000);
    $display("[%0d] recon valid %0d ready %0d, source valid %0d ready %0d at beats %0d and %0d", cycle,
             in_valid[0], recon_ready, in_valid[1], source_ready, stream_beat[0], stream_beat[1]);
    if (!(in_valid[0] && recon_ready)) begin
      fail("no reconstruction transfer in progress to reset");
    end
    rst_n = 1'b0;
    $display("[%0d] rst_n asserted in mid-superblock", cycle);
    core_reset_release(12);
    check_ready_delay();

    // Check the ring kept its registers
    check_status(-1);
    ring_read(ADDR_WIDTH_LO, 8'(case_width8[0]), 8'hFF, value);
    ring_read(ADDR_DAMPING, 8'(case_damping[0]), 8'hFF, value);

    // The producers finish the old frame and start it again
    wait_outputs(1, 0);

    // Reset the core with a preset beat waiting
    program_set(1, 1'b1);
    wait_copied();
    ready_budget = 2;
    entry_go[2] = 1'b1;
    wait (sink_index == 1 && sink_beat == 2 && preset_seen_valid);
    wait_cycles(20);
    if (!preset_valid) begin
      fail("no preset beat waiting to reset");
    end
    core_reset_assert();
    core_reset_release(12);
    check_ready_delay();
    ready_budget = -1;
    wait_outputs(2, 0);
  endtask

  // Ring reset in mid-stream
  task automatic test_ring_reset();
    logic [7:0] value;
    int         frames;
    int         sb_cycles;
    int         select_cycles;
    int         edge_number;
    add_output(0);
    add_output(0);
    add_output(1);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(0, 1, 1'b1, 0, 0);
    add_entry(1, 2, 1'b0, 0, 0);
    inputs_blocked = 1'b1;
    start_resets(20);
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);

    // Assert the ring reset with a byte on ring_in and one on ring_out
    wait (stream_entry[0] == 0 && stream_beat[0] >= 200);
    ring_byte(8'h00, 8'h80, 8'hFF, edge_number);
    ring_byte({1'b0, ADDR_STATUS}, {1'b0, ADDR_STATUS}, 8'hFF, edge_number);
    #1.0;
    if (!ring_out_valid) begin
      fail("no byte on ring_out to reset");
    end
    ring_reset_pulse(4);

    // Drop bytes in the quiet window, and after it until an idle cycle
    ring_present(8'h00, 8'h00, 8'hFF, edge_number);
    ring_byte({1'b1, ADDR_WIDTH_LO}, 8'h00, 8'hFF, edge_number);
    ring_byte(8'h11, 8'h00, 8'hFF, edge_number);
    if (edge_number != ring_release_edge + 3) begin
      fail("the quiet window was not driven on the first three ring edges");
    end
    ring_byte(8'h00, 8'h00, 8'hFF, edge_number);
    ring_byte({1'b1, ADDR_WIDTH_LO}, 8'h00, 8'hFF, edge_number);
    ring_byte(8'h22, 8'h00, 8'hFF, edge_number);
    ring_idle(RING_QUIET_EDGES + 3);
    ring_read(ADDR_WIDTH_LO, 8'hF0, 8'hFF, value);
    $display("[%0d] ring bytes in the quiet window and before the first idle cycle ignored", cycle);
    check_reset_registers();

    // The core finishes its frame and keeps its copy
    wait_outputs(2, 0);
    check_status(0);
    frames_done = 2;

    // Commit again and run another set
    program_set(1, 1'b1);
    wait_copied();
    settle_ring();
    read_figures(frames, sb_cycles, select_cycles);
    entry_go[2] = 1'b1;

    // Reset the ring again in mid-frame, with figures in the core
    wait (stream_entry[0] == 2 && stream_beat[0] >= 200);
    ring_reset_pulse(4);
    ring_idle(RING_QUIET_EDGES + 3);
    check_reset_registers();
    wait_outputs(3, 0);
    frames_done = 3;
    settle_ring();
    read_figures(frames, sb_cycles, select_cycles);
  endtask

  // Register map, refused commits, copies between field bytes and enable
  task automatic test_config();
    logic [7:0] value;
    int         frames;
    int         sb_cycles;
    int         select_cycles;
    add_output(0);
    add_output(0);
    add_output(1);
    add_entry(0, 0, 1'b0, 0, 0);
    add_entry(0, 1, 1'b0, 0, 0);
    add_entry(1, 2, 1'b0, 0, 0);
    start_resets(20);
    check_reset_registers();

    // Mask each field and serve unknown addresses
    ring_write(7'h01, 8'hFF);
    ring_write(7'h03, 8'hFE);
    ring_write(ADDR_DAMPING, 8'hFD);
    ring_write(ADDR_CONTROL, 8'hFE);
    ring_write(7'h20, 8'h5A);
    ring_read(7'h7F, 8'h00, 8'hFF, value);
    ring_read(ADDR_COMMIT, 8'h00, 8'hFF, value);

    // Pass packets for other nodes
    ring_transfer(8'h02, {1'b1, ADDR_LAMBDA_LO}, 8'h33, 8'h01, 8'h33, 8'hFF, value);
    ring_transfer(8'h85, {1'b1, ADDR_LAMBDA_LO}, 8'h44, 8'h85, 8'h44, 8'hFF, value);
    ring_transfer(8'h80, {1'b0, ADDR_STATUS}, 8'h66, 8'h80, 8'h66, 8'hFF, value);
    ring_read(ADDR_LAMBDA_LO, 8'h00, 8'hFF, value);
    $display("[%0d] masks, unknown addresses and passed packets as specified", cycle);

    // Refuse zero sizes and 513 superblocks
    program_size(0, 8);
    ring_write(ADDR_COMMIT, 8'h00);
    check_status(0);
    program_size(8, 0);
    ring_write(ADDR_COMMIT, 8'h00);
    check_status(0);
    program_size(216, 152);
    ring_write(ADDR_COMMIT, 8'h00);
    check_status(0);

    // Accept 512 superblocks
    program_size(256, 128);
    ring_write(ADDR_COMMIT, 8'h00);
    check_status(-1);
    wait_copied();
    $display("[%0d] zero sizes and 513 superblocks refused, 512 accepted", cycle);

    // Refuse 513 again and keep the set before it
    program_set(0, 1'b1);
    wait_copied();
    program_size(216, 152);
    ring_write(ADDR_COMMIT, 8'h00);
    check_status(1);
    ring_read(7'h00, 8'd216, 8'hFF, value);
    entry_go[0] = 1'b1;
    wait_outputs(1, 0);

    // Copies while the shadow set is part written take the committed set
    program_size(case_width8[1], case_height8[1]);
    ring_write(ADDR_DAMPING, 8'(case_damping[1]));
    ring_write(ADDR_LAMBDA_HI, 8'h01);
    ring_read(ADDR_LAMBDA_HI, 8'h01, 8'hFF, value);
    ring_idle(60);
    check_status(1);
    entry_go[1] = 1'b1;
    wait_outputs(2, 0);
    ring_write(ADDR_LAMBDA_LO, 8'(case_lambda[1]));
    ring_write(ADDR_LAMBDA_HI, 8'(case_lambda[1] / 256));

    // Commit with enable clear, then set it
    ring_write(ADDR_CONTROL, 8'h00);
    ring_write(ADDR_COMMIT, 8'h00);
    wait_copied();
    inputs_blocked = 1'b1;
    outputs_blocked = 1'b1;
    entry_go[2] = 1'b1;
    wait_cycles(3000);
    $display("[%0d] enable clear: no beat taken in 3000 cycles", cycle);
    ring_write(ADDR_CONTROL, 8'h01);
    commit_opens_inputs = 1'b1;
    ring_write(ADDR_COMMIT, 8'h00);
    outputs_blocked = 1'b0;
    wait_outputs(3, 0);
    frames_done = 3;
    settle_ring();
    read_figures(frames, sb_cycles, select_cycles);
  endtask

  // Long and short back-pressure on the preset port
  task automatic test_preset_hold();
    int frames;
    int sb_cycles;
    int select_cycles;
    add_output(0);
    add_output(0);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(0, 1, 1'b1, 0, 0);
    ready_mode = READY_LOW;
    inputs_blocked = 1'b1;
    start_resets(20);
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);
    wait (preset_seen_valid);
    $display("[%0d] first preset beat waiting, preset_ready held low", cycle);
    wait_cycles(60000);
    $display("[%0d] single-cycle drops of preset_ready", cycle);
    ready_mode = READY_DROPS;
    wait_outputs(2, 20000);
    frames_done = 2;
    settle_ring();
    read_figures(frames, sb_cycles, select_cycles);
  endtask

  // Assert the core reset at a fraction of a clk cycle after a rising edge
  task automatic core_reset_at(input real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    $display("[%0d] rst_n asserted %.2f of a cycle after the rising edge", cycle, fraction);
  endtask

  task automatic core_release_at(input int cycles, input real fraction);
    repeat (cycles) @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b1;
    sink_beat = 0;
    core_first_cycle = 1'b1;
    release_cycle = cycle;
    ready_delay = -1;
    port_waiting[0] = 1'b1;
    port_waiting[1] = 1'b1;
    $display("[%0d] rst_n released %.2f of a cycle after the rising edge", cycle, fraction);
  endtask

  // Source waits at its first beat through a core reset until recon offers its own
  task automatic test_first_pairing();
    add_output(0);
    add_output(1);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(1, 1, 1'b0, 0, 0);
    port_hold[0] = 1'b1;
    inputs_blocked = 1'b1;
    start_resets(20);
    program_set(0, 1'b1);
    wait_copied();

    // Offer the source's first beat alone
    wait_cycles(400);
    if (!in_valid[1] || !in_first[1]) begin
      fail("the source producer is not offering its first beat");
    end
    if (stream_taken[1] != 0) begin
      fail($sformatf("source took %0d beats of a frame with no recon first beat offered", stream_taken[1]));
    end
    $display("[%0d] source first beat offered alone for 400 cycles: not taken", cycle);

    // Reset the core alone, then let recon start the frame
    core_reset_at(0.5);
    core_release_at(12, 0.5);
    wait_cycles(100);
    if (stream_taken[1] != 0) begin
      fail("source took a beat after the core reset with no recon first beat offered");
    end
    inputs_blocked = 1'b0;
    port_hold[0] = 1'b0;
    $display("[%0d] recon offers its first beat", cycle);
    wait_outputs(1, 0);
    if (entry_start_cycle[0] < 0) begin
      fail("frame 0 has no start cycle");
    end

    // Offer the next frame's first beat on source alone between frames
    program_set(1, 1'b1);
    wait_copied();
    port_hold[0] = 1'b1;
    inputs_blocked = 1'b1;
    entry_go[1] = 1'b1;
    wait_cycles(300);
    if (!in_valid[1] || !in_first[1]) begin
      fail("the source producer is not offering frame 1's first beat");
    end
    $display("[%0d] source first beat of frame 1 offered alone for 300 cycles: not taken", cycle);
    inputs_blocked = 1'b0;
    port_hold[0] = 1'b0;
    wait_outputs(2, 0);
  endtask

  // Resets asserted and released in mid-cycle, during inputs, preset beats and ring bytes
  task automatic test_reset_edges();
    int edge_number;
    logic [7:0] value;
    add_output(0);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(0, 0, 1'b0, 0, 0);
    stall_percent[0] = 20;
    stall_percent[1] = 20;
    inputs_blocked = 1'b1;
    start_resets(20);
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);

    // Reset the core in mid-superblock
    wait (stream_entry[0] == 0 && stream_beat[0] >= 200);
    core_reset_at(0.5);
    core_release_at(12, 0.7);
    check_ready_delay();

    // Reset the core with preset beats flowing
    ready_budget = 2;
    wait (sink_index == 0 && sink_beat == 1);
    core_reset_at(0.1);
    core_release_at(12, 0.9);
    ready_budget = -1;
    entry_go[2] = 1'b1;

    // Reset the ring in mid-cycle with a byte on ring_out and inputs flowing
    wait (stream_entry[0] == 2 && stream_beat[0] >= 100);
    ring_byte(8'h00, 8'h80, 8'hFF, edge_number);
    ring_byte({1'b0, ADDR_STATUS}, {1'b0, ADDR_STATUS}, 8'hFF, edge_number);
    #3.3;
    if (!ring_out_valid) begin
      fail("no byte on ring_out to reset");
    end
    ring_rst_n = 1'b0;
    foreach (ring_exp_valid[i]) ring_exp_valid[i] = 1'b0;
    shadow = REG_RESET;
    status_refused = 1'b0;
    status_committed = 1'b0;
    $display("[%0d] ring_rst_n asserted 4.3 ns after a ring_clk edge", cycle);
    repeat (4) @(posedge ring_clk);
    #6.1;
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge;
    $display("[%0d] ring_rst_n released 6.1 ns after a ring_clk edge", cycle);
    ring_in_valid = 1'b0;
    ring_idle(RING_QUIET_EDGES + 3);
    ring_read(ADDR_STATUS, 8'h00, 8'hFB, value);

    // The core keeps its copy and finishes the frame
    wait_outputs(1, 0);
  endtask

  // A set committed during a frame applies to the next, which is offered at once
  task automatic test_commit_back_to_back();
    add_output(0);
    add_output(1);
    add_output(0);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(1, 1, 1'b1, 0, 0);
    add_entry(0, 2, 1'b1, 0, 0);
    inputs_blocked = 1'b1;
    start_resets(20);
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);

    // Commit a new frame size while frame 0's last preset beat waits
    ready_budget = 3;
    wait (stream_entry[0] == 1 && stream_entry[1] == 1);
    $display("[%0d] both producers offer frame 1's first beats as frame 0's inputs end", cycle);
    wait (sink_index == 0 && sink_beat == 3 && preset_seen_valid);
    program_set(1, 1'b1);
    if (sink_index != 0 || !preset_valid) begin
      fail("frame 0's last preset beat was not held through the commit");
    end
    ready_budget = -1;

    // Clear enable by a commit during frame 1
    wait (stream_entry[0] == 1 && stream_beat[0] >= 100);
    ring_write(ADDR_CONTROL, 8'h00);
    ring_write(ADDR_COMMIT, 8'h00);
    $display("[%0d] committed enable clear during frame 1", cycle);
    wait (stream_entry[0] == 2 && stream_entry[1] == 2);
    inputs_blocked = 1'b1;
    $display("[%0d] both producers offer frame 2's first beats as frame 1's inputs end", cycle);
    wait_outputs(2, 0);
    outputs_blocked = 1'b1;
    wait_cycles(3000);
    $display("[%0d] enable clear: no frame started in 3000 cycles after frame 1", cycle);

    // Enable again and run frame 2
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);
    outputs_blocked = 1'b0;
    wait_outputs(3, 0);
  endtask

  // Ring reset while the core fetches a set committed during the frame before
  // The changed set needs two handshakes after the last preset beat, about
  // 100 cycles, so a ring reset asserted 30 cycles after that beat, near the
  // end of the first handshake, clears the set before the core can take it.
  // The ring answers no request in reset, so the next frame, already
  // offered, must wait for the release and then run on the kept set.
  task automatic test_ring_reset_copy();
    logic [7:0] value;
    add_output(0);
    add_output(0);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(0, 1, 1'b1, 0, 0);
    inputs_blocked = 1'b1;
    start_resets(20);
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);

    // Commit another set during frame 0
    wait (stream_entry[0] == 0 && stream_beat[0] >= 100);
    program_set(1, 1'b1);
    check_status(0);

    // Reset the ring soon after frame 0's list, with frame 1 waiting
    wait_outputs(1, 0);
    wait_cycles(30);
    inputs_blocked = 1'b1;
    ring_reset_pulse(40);
    ring_idle(RING_QUIET_EDGES);
    $display("[%0d] no input beat taken while the ring was in reset", cycle);

    // The changed set holds the ports closed until a handshake completes.
    // The ring leaves reset at the third ring_clk edge after the release,
    // the core raises its request within three clk edges of that, and the
    // ring's two-stage request synchroniser passes it at the fifth edge, so
    // the ring captures at the sixth edge at the earliest. The acknowledge
    // then passes the core's two-stage synchroniser at the second clk edge
    // after that and the handshake ends at the third, so no beat may be
    // taken at or before that clk edge.
    repeat (6 - RING_QUIET_EDGES) @(posedge ring_clk);
    repeat (3) @(posedge clk);
    #(hold_ns);
    inputs_blocked = 1'b0;
    $display("[%0d] no input beat taken before the first handshake after the release could end", cycle);
    ring_idle(3);
    ring_read(ADDR_STATUS, 8'h00, 8'hFB, value);

    // Frame 1 runs on the set of frame 0
    wait_outputs(2, 0);
  endtask

  // Core reset during the index beats of a list
  task automatic test_preset_first();
    add_output(0);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(0, 0, 1'b0, 0, 0);
    inputs_blocked = 1'b1;
    start_resets(20);
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);

    // Take beats 0 to 2 and hold the index beat
    ready_budget = 3;
    wait (sink_index == 0 && sink_beat == 3 && preset_seen_valid);
    wait_cycles(20);
    if (!preset_valid || preset_first) begin
      fail($sformatf("expected the index beat waiting, seen valid %0d first %0d", preset_valid, preset_first));
    end
    core_reset_at(0.4);
    core_release_at(12, 0.4);
    ready_budget = -1;
    entry_go[1] = 1'b1;

    // The next beat starts a new list
    wait (preset_valid);
    if (!preset_first) begin
      fail("the first preset beat after the core reset has preset_first low");
    end
    $display("[%0d] first preset beat after the core reset has preset_first high", cycle);
    wait_outputs(1, 0);
  endtask

  // Packets cut short or run long by idle cycles, and a ring reset in a packet
  task automatic test_ring_framing();
    int         edge_number;
    logic [7:0] value;
    add_output(0);
    add_entry(0, 0, 1'b0, 0, 0);
    start_resets(20);

    // A write cut short before its data byte has no effect
    ring_write(ADDR_LAMBDA_LO, 8'h3C);
    ring_byte(8'h00, 8'h00, 8'h7F, edge_number);
    ring_byte({1'b1, ADDR_LAMBDA_LO}, {1'b1, ADDR_LAMBDA_LO}, 8'hFF, edge_number);
    ring_idle(1);
    $display("[%0d] write to LAMBDA_LO cut short after byte 1", cycle);
    ring_write(ADDR_LAMBDA_HI, 8'hA5);
    ring_read(ADDR_LAMBDA_LO, 8'h3C, 8'hFF, value);
    ring_read(ADDR_LAMBDA_HI, 8'hA5, 8'hFF, value);
    $display("[%0d] the cut write had no effect, the next write landed", cycle);

    // A packet cut short for another node keeps the usual hop count
    ring_byte(8'h02, 8'h01, 8'hFF, edge_number);
    ring_byte({1'b1, ADDR_LAMBDA_LO}, {1'b1, ADDR_LAMBDA_LO}, 8'hFF, edge_number);
    ring_idle(1);
    ring_read(ADDR_LAMBDA_LO, 8'h3C, 8'hFF, value);

    // Bytes after the third before an idle cycle pass unchanged and are not served
    shadow[ADDR_DAMPING[2:0]] = 8'h02;
    ring_byte(8'h00, 8'h80, 8'hFF, edge_number);
    ring_byte({1'b1, ADDR_DAMPING}, {1'b1, ADDR_DAMPING}, 8'hFF, edge_number);
    ring_byte(8'h02, 8'h02, 8'hFF, edge_number);
    ring_byte(8'h00, 8'h00, 8'hFF, edge_number);
    ring_byte({1'b1, ADDR_CONTROL}, {1'b1, ADDR_CONTROL}, 8'hFF, edge_number);
    ring_byte(8'h01, 8'h01, 8'hFF, edge_number);
    ring_idle(1);
    ring_read(ADDR_DAMPING, 8'h02, 8'hFF, value);
    ring_read(ADDR_CONTROL, 8'h00, 8'hFF, value);
    $display("[%0d] bytes after a packet's third passed unchanged and not served", cycle);

    // Release the ring reset while bytes pass with no idle cycle
    ring_byte(8'h00, 8'h80, 8'hFF, edge_number);
    ring_byte({1'b1, ADDR_LAMBDA_LO}, {1'b1, ADDR_LAMBDA_LO}, 8'hFF, edge_number);
    ring_reset_pulse(3);
    while (ring_edge < ring_release_edge + RING_QUIET_EDGES + 4) begin
      ring_present(8'(ring_edge % 3 == 0 ? 8'h00 : ring_edge % 3 == 1 ? {1'b1, ADDR_LAMBDA_LO} : 8'h77), 8'h00,
                   8'hFF, edge_number);
      @(posedge ring_clk);
      #1.0;
    end
    ring_idle(1);
    $display("[%0d] bytes up to ring edge %0d after the release neither passed nor served", cycle,
             edge_number - ring_release_edge);
    ring_read(ADDR_LAMBDA_LO, 8'h00, 8'hFF, value);
    $display("[%0d] the first packet after an idle cycle was served", cycle);
    check_reset_registers();

    // Serve a packet at the fourth edge after an idle third edge
    ring_reset_pulse(3);
    ring_present(8'h00, 8'h00, 8'hFF, edge_number);
    ring_byte({1'b1, ADDR_LAMBDA_LO}, 8'h00, 8'hFF, edge_number);
    ring_idle(1);
    if (ring_edge != ring_release_edge + 2) begin
      fail("the quiet window was not driven on the first three ring edges");
    end
    ring_write(ADDR_LAMBDA_LO, 8'h5A);
    ring_read(ADDR_LAMBDA_LO, 8'h5A, 8'hFF, value);
    $display("[%0d] idle at the third edge after the release, the packet from the fourth served", cycle);

    // Run a frame from the ring's set
    inputs_blocked = 1'b1;
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);
    entry_go[0] = 1'b1;
    wait_outputs(1, 0);
  endtask

  // Time the readies after a core reset, from the release
  // The core's own reset ends just after the fourth rising edge after the
  // release and the cycle after it has no ready, so a ready seen before the
  // fifth edge came too early.
  task automatic check_ready_window(input real limit_ns);
    int edges;
    forever begin
      @(negedge clk);
      edges = cycle - release_cycle;
      if (recon_ready || source_ready) begin
        break;
      end
      if (preset_valid && edges < 5) begin
        fail($sformatf("preset_valid high %0d rising edges after the core reset's release", edges));
      end
      if (edges > 5000) begin
        fail("no input ready within 5000 cycles of the core reset's release");
      end
    end
    $display("[%0d] readies rose %0d cycles (%.1f ns) after the core reset's release, limit %.1f ns", cycle, edges,
             edges * period_ns, limit_ns);
    if (edges < 5) begin
      fail($sformatf("a ready rose %0d rising edges after the release, before the core's reset had ended", edges));
    end
    if (edges * period_ns > limit_ns) begin
      fail($sformatf("readies rose %.1f ns after the release, beyond %.1f ns", edges * period_ns, limit_ns));
    end
  endtask

  // Wait at falling edges until a condition holds, then assert the core reset
  // The reset falls a tenth of a cycle after the falling edge, so a transfer
  // seen there lands at the first rising edge after the assertion.
  task automatic core_reset_on(input int kind, input string what);
    int  waited;
    bit  found;
    waited = 0;
    do begin
      @(negedge clk);
      #(period_ns * 0.1);
      waited++;
      case (kind)
        0: found = in_valid[0] && in_valid[1] && in_first[0] && in_first[1] && recon_ready && source_ready;
        1: found = in_valid[0] && in_first[0] && in_valid[1] && in_first[1] && !recon_ready && !source_ready;
        2: found = in_valid[0] && !recon_ready && stream_entry[0] == 4 && stream_beat[0] > 300;
        default: found = preset_valid && preset_ready && sink_beat == 1;
      endcase
      if (waited > 40000) begin
        fail({"no handshake to reset: ", what});
      end
    end while (!found);
    rst_n = 1'b0;
    $display("[%0d] rst_n asserted with %s (recon valid %0d ready %0d, source valid %0d ready %0d, preset valid %0d ready %0d)",
             cycle, what, in_valid[0], recon_ready, in_valid[1], source_ready, preset_valid, preset_ready);
  endtask

  // Core reset with a handshake in flight on each port in turn
  task automatic test_reset_handshake();
    logic [7:0] value;
    add_output(0);
    add_output(1);
    add_output(1);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(1, 1, 1'b1, 0, 0);
    add_entry(1, 2, 1'b0, 0, 0);
    add_entry(1, 2, 1'b1, 0, 0);
    add_entry(1, 2, 1'b1, 0, 0);
    inputs_blocked = 1'b1;
    start_resets(20);
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);

    // Reset as both first beats are taken, while the core may still be asking for a copy
    core_reset_on(0, "both first beats taken at the next edge");
    core_release_at(12, 0.3);
    check_ready_window(copy_ready_ns(1'b1));
    if (stream_taken[0] == 0 || stream_taken[1] == 0) begin
      fail("the first beats at the edge after the assertion were not taken");
    end

    // Frame 1 is the same frame again, and FRAMES holds no count of the cut one
    wait (stream_entry[0] == 1 && stream_beat[0] >= 60);
    ring_read(ADDR_FRAMES, 8'h00, 8'hFF, value);
    $display("[%0d] FRAMES reads 0 in the frame after the cut one", cycle);

    // Commit another set, so that the copy after frame 1 takes two handshakes
    program_set(1, 1'b1);
    wait_outputs(1, 0);
    frames_done = 1;
    wait_cycles(20);
    inputs_blocked = 1'b1;
    core_reset_on(1, "both first beats waiting during the copy");
    core_release_at(12, 0.3);
    inputs_blocked = 1'b0;
    check_ready_window(copy_ready_ns(1'b1));

    // Frame 2 runs on the new set
    wait_outputs(2, 0);
    settle_ring();
    ring_read(ADDR_FRAMES, 8'h00, 8'h00, value);
    if (value != 8'd1 && value != 8'd2) begin
      fail($sformatf("FRAMES reads %0d after two completed frames and a cut one, expected 1 or 2", value));
    end
    $display("[%0d] FRAMES reads %0d after two completed frames", cycle, value);

    // Reset as frame 3's preset beat 1 is taken
    entry_go[3] = 1'b1;
    core_reset_on(3, "preset beat 1 taken at the next edge");
    if (sink_beat != 1 || sink_index != 2) begin
      fail("not in frame 3's preset list");
    end
    wait_cycles(2);
    if (sink_beat < 2) begin
      fail("preset beat 1 at the edge after the assertion was not taken");
    end
    core_release_at(12, 0.3);
    check_ready_window(copy_ready_ns(1'b0));

    // Reset with a beat waiting in the middle of frame 4
    core_reset_on(2, "a recon beat valid and not taken");
    core_release_at(12, 0.3);
    check_ready_window(copy_ready_ns(1'b0));
    wait_outputs(3, 0);
  endtask

  // Cut packets addressed to the engine
  // Byte 0 leaves before the node can know that the packet will be cut, so
  // it carries the done bit as usual. Nothing may be served.
  task automatic ring_cut_packet(input logic [6:0] address, input int bytes);
    int edge_number;
    ring_byte(8'h00, 8'h80, 8'hFF, edge_number);
    if (bytes > 1) begin
      ring_byte({1'b1, address}, {1'b1, address}, 8'hFF, edge_number);
    end
    ring_idle(1);
    $display("[%0d] write to 0x%h cut after %0d bytes", cycle, address, bytes);
  endtask

  task automatic test_ring_cut();
    logic [7:0] value;
    int         edge_number;
    add_output(0);
    add_output(0);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(0, 1, 1'b0, 0, 0);
    inputs_blocked = 1'b1;
    start_resets(20);

    // Fill the shadow set, then cut commits short
    ring_write(ADDR_WIDTH_LO, 8'(case_width8[0]));
    ring_write(7'h01, 8'(case_width8[0] / 256));
    ring_write(7'h02, 8'(case_height8[0]));
    ring_write(7'h03, 8'(case_height8[0] / 256));
    ring_write(ADDR_LAMBDA_LO, 8'(case_lambda[0]));
    ring_write(ADDR_LAMBDA_HI, 8'(case_lambda[0] / 256));
    ring_write(ADDR_DAMPING, 8'(case_damping[0]));
    ring_write(ADDR_CONTROL, 8'h01);
    ring_cut_packet(ADDR_COMMIT, 2);
    ring_cut_packet(ADDR_COMMIT, 1);
    check_status(-1);
    wait_cycles(300);
    $display("[%0d] no commit from the cut packets, and no beat taken in 300 cycles", cycle);

    // Commit whole and run frame 0
    commit_opens_inputs = 1'b1;
    ring_write(ADDR_COMMIT, 8'h00);
    wait_outputs(1, 0);
    wait_copied();

    // Change the shadow damping and cut a commit and a write to CONTROL
    ring_write(ADDR_DAMPING, 8'(case_damping[0] ^ 1));
    ring_cut_packet(ADDR_COMMIT, 2);
    check_status(1);
    ring_cut_packet(ADDR_CONTROL, 2);
    ring_read(ADDR_CONTROL, 8'h01, 8'hFF, value);
    $display("[%0d] STATUS and CONTROL unchanged by the cut packets", cycle);

    // Cut a commit by a ring reset after byte 1, in the middle of frame 1
    entry_go[1] = 1'b1;
    wait (stream_entry[0] == 1 && stream_beat[0] >= 200);
    ring_byte(8'h00, 8'h80, 8'hFF, edge_number);
    ring_byte({1'b1, ADDR_COMMIT}, {1'b1, ADDR_COMMIT}, 8'hFF, edge_number);
    @(posedge ring_clk);
    @(negedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_reset_pulse(4);
    ring_idle(RING_QUIET_EDGES + 3);
    check_reset_registers();
    ring_read(ADDR_STATUS, 8'h00, 8'hFB, value);

    // Frame 1 runs on the kept copy, with the damping of frame 0
    wait_outputs(2, 0);
  endtask

  // Ring reset with the input idle, then the first packet at the earliest edge
  task automatic ring_reset_idle(input int cycles);
    if (ring_in_valid) begin
      fail("ring input not idle at the ring reset");
    end
    ring_zero_watch = 1'b1;
    ring_reset_pulse(cycles);
    ring_idle(2);
    if (ring_edge != ring_release_edge + 2) begin
      fail("the ring master missed the second edge after the release");
    end
  endtask

  task automatic test_ring_idle();
    logic [7:0] value;
    int         frames;
    int         sb_cycles;
    int         select_cycles;
    add_output(0);
    add_output(0);
    add_entry(0, 0, 1'b1, 0, 0);
    add_entry(0, 1, 1'b0, 0, 0);
    inputs_blocked = 1'b1;
    start_resets(20);
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);

    // Reset the ring in mid-frame, with a byte left on ring_out
    wait (stream_entry[0] == 0 && stream_beat[0] >= 200);
    ring_write(ADDR_LAMBDA_LO, 8'h5A);
    ring_idle(2);
    ring_reset_idle(4);
    ring_write(ADDR_LAMBDA_LO, 8'h3C);
    ring_read(ADDR_LAMBDA_LO, 8'h3C, 8'hFF, value);
    $display("[%0d] idle through the ring reset: the packet from the fourth edge was served", cycle);
    ring_write(ADDR_LAMBDA_LO, 8'h00);
    check_reset_registers();

    // The core finishes the frame on its copy
    wait_outputs(1, 0);

    // Reset the ring for three cycles while the core is idle, then commit again
    ring_write(ADDR_LAMBDA_HI, 8'hA5);
    ring_idle(2);
    ring_reset_idle(3);
    inputs_blocked = 1'b1;
    commit_opens_inputs = 1'b1;
    program_set(0, 1'b1);
    wait_copied();
    entry_go[1] = 1'b1;
    wait_outputs(2, 0);
    frames_done = 2;

    // Reset the ring again while the core is idle between frames
    // The idle core's requests copy nothing until the next commit, but each
    // handshake still carries its figures, so they read as before the reset.
    settle_ring();
    read_figures(frames, sb_cycles, select_cycles);
    ring_write(ADDR_LAMBDA_HI, 8'hC3);
    ring_idle(2);
    ring_reset_idle(4);
    ring_read(ADDR_STATUS, 8'h00, 8'hFB, value);
    $display("[%0d] idle through the ring reset with the core idle: the packet from the fourth edge was served",
             cycle);
    check_figures_held(sb_cycles, select_cycles);
    $display("[%0d] FRAMES reads %0d after the ring reset with the core idle and no commit since", cycle,
             frames_done);
    check_set_registers();
    $display("[%0d] every register of the set reads its reset value", cycle);
  endtask

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_limit));
    #1;
    while (cycle - test_start_cycle < watchdog_limit) begin
      #(period_ns * 1000.0);
    end
    fail($sformatf("watchdog: %0d cycles", watchdog_limit));
  end

  // Run the selected tests in turn
  string test_list = "workload";
  string test_names [$];
  string test_cases [$];
  int    test_serial = 0;
  bit    test_done = 1'b0;

  function automatic bit select_cases(input string name);
    case (name)
      "workload":            test_cases = '{"workload"};
      "stalls":              test_cases = '{"workload"};
      "back_to_back":        test_cases = '{"workload", "second"};
      "sizes":               test_cases = '{"one", "three", "edge"};
      "wide_frames":         test_cases = '{"wide", "tall"};
      "directions":          test_cases = '{"directions"};
      "core_reset":          test_cases = '{"workload", "one"};
      "ring_reset":          test_cases = '{"one", "noisy"};
      "config":              test_cases = '{"one", "directions"};
      "preset_hold":         test_cases = '{"workload"};
      "impulses":            test_cases = '{"impulses", "strip"};
      "far_taps":            test_cases = '{"far_taps"};
      "full_frame":          test_cases = '{"full_frame"};
      "first_pairing":       test_cases = '{"one", "noisy"};
      "reset_edges":         test_cases = '{"one"};
      "commit_back_to_back": test_cases = '{"one", "impulses"};
      "preset_first":        test_cases = '{"one"};
      "ring_framing":        test_cases = '{"one"};
      "ring_reset_copy":     test_cases = '{"far_taps", "one"};
      "reset_handshake":     test_cases = '{"one", "noisy"};
      "ring_cut":            test_cases = '{"one"};
      "ring_idle":           test_cases = '{"one"};
      default:               return 1'b0;
    endcase
    return 1'b1;
  endfunction

  initial begin
    int start;
    stall_percent[0] = 0;
    stall_percent[1] = 0;
    in_take[0] = 1'b0;
    in_take[1] = 1'b0;
    stream_beat[0] = 0;
    stream_beat[1] = 0;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("cases=%s", case_root));
    $display("[0] test %s", test_list);

    // Split a list such as first_pairing,reset_edges
    start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        test_names.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end
    end

    foreach (test_names[index]) begin
      test_name = test_names[index];
      if (!select_cases(test_name)) begin
        fail({"unknown test ", test_name});
      end
      if (index > 0) begin
        restart_bench();
        $display("[%0d] test %s", cycle, test_name);
      end else begin
        void'($value$plusargs("case=%s", test_cases[0]));
      end
      foreach (test_cases[i]) begin
        load_case(i, test_cases[i]);
      end
      test_done = 1'b0;
      test_serial++;
      wait (test_done);
      finish_test();
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Keep each test in its own process
  initial begin
    int serial;
    serial = 0;
    forever begin
      wait (test_serial > serial);
      serial = test_serial;
      case (test_name)
        "workload": begin
          test_workload();
          test_done = 1'b1;
        end
        "stalls": begin
          test_stalls();
          test_done = 1'b1;
        end
        default: ;
      endcase
    end
  end

  initial begin
    int serial;
    serial = 0;
    forever begin
      wait (test_serial > serial);
      serial = test_serial;
      case (test_name)
        "back_to_back": begin
          test_back_to_back();
          test_done = 1'b1;
        end
        "sizes": begin
          test_sizes();
          test_done = 1'b1;
        end
        "wide_frames": begin
          test_wide_frames();
          test_done = 1'b1;
        end
        default: ;
      endcase
    end
  end

  initial begin
    int serial;
    serial = 0;
    forever begin
      wait (test_serial > serial);
      serial = test_serial;
      case (test_name)
        "directions", "far_taps", "full_frame": begin
          test_single();
          test_done = 1'b1;
        end
        "core_reset": begin
          test_core_reset();
          test_done = 1'b1;
        end
        default: ;
      endcase
    end
  end

  initial begin
    int serial;
    serial = 0;
    forever begin
      wait (test_serial > serial);
      serial = test_serial;
      case (test_name)
        "ring_reset": begin
          test_ring_reset();
          test_done = 1'b1;
        end
        "config": begin
          test_config();
          test_done = 1'b1;
        end
        default: ;
      endcase
    end
  end

  initial begin
    int serial;
    serial = 0;
    forever begin
      wait (test_serial > serial);
      serial = test_serial;
      case (test_name)
        "preset_hold": begin
          test_preset_hold();
          test_done = 1'b1;
        end
        "impulses": begin
          test_impulses();
          test_done = 1'b1;
        end
        default: ;
      endcase
    end
  end

  initial begin
    int serial;
    serial = 0;
    forever begin
      wait (test_serial > serial);
      serial = test_serial;
      case (test_name)
        "first_pairing": begin
          test_first_pairing();
          test_done = 1'b1;
        end
        "reset_edges": begin
          test_reset_edges();
          test_done = 1'b1;
        end
        default: ;
      endcase
    end
  end

  initial begin
    int serial;
    serial = 0;
    forever begin
      wait (test_serial > serial);
      serial = test_serial;
      case (test_name)
        "commit_back_to_back": begin
          test_commit_back_to_back();
          test_done = 1'b1;
        end
        "preset_first": begin
          test_preset_first();
          test_done = 1'b1;
        end
        "ring_framing": begin
          test_ring_framing();
          test_done = 1'b1;
        end
        "ring_reset_copy": begin
          test_ring_reset_copy();
          test_done = 1'b1;
        end
        default: ;
      endcase
    end
  end

  initial begin
    int serial;
    serial = 0;
    forever begin
      wait (test_serial > serial);
      serial = test_serial;
      case (test_name)
        "reset_handshake": begin
          test_reset_handshake();
          test_done = 1'b1;
        end
        "ring_cut": begin
          test_ring_cut();
          test_done = 1'b1;
        end
        "ring_idle": begin
          test_ring_idle();
          test_done = 1'b1;
        end
        default: ;
      endcase
    end
  end

endmodule
