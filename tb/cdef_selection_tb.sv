// CDEF selection unit testbench

`timescale 1ns/1ps

module cdef_selection_tb;

  localparam int MAX_SB = 512;
  localparam int MAX_OUTPUTS = 40;
  localparam logic [255:0] WORD_FILL = {8{32'h5AC3_A53C}};

  real          period_ns = 0.962;
  real          hold_ns = 0.144;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         table_write = 1'b0;
  logic [9:0]   table_row = '0;
  logic [2:0]   table_macro = '0;
  logic [255:0] table_data = '0;
  logic         start = 1'b0;
  logic [9:0]   sb_count = '0;
  logic [15:0]  lambda = '0;
  logic         preset_ready = 1'b0;
  logic         preset_valid;
  logic         preset_last;
  logic [63:0]  preset_data;
  logic         done;

  // The selector clock is the core clock here
  cdef_selection dut (
    .clk          (clk),
    .select_clk   (clk),
    .rst_n        (rst_n),
    .table_write  (table_write),
    .table_row    (table_row),
    .table_macro  (table_macro),
    .table_data   (table_data),
    .start        (start),
    .sb_count     (sb_count),
    .lambda       (lambda),
    .preset_valid (preset_valid),
    .preset_ready (preset_ready),
    .preset_last  (preset_last),
    .preset_data  (preset_data),
    .done         (done)
  );

  string        case_name = "select_3";
  int           cycle = 0;
  bit           failed = 1'b0;
  int unsigned  rng_state = 32'h7F4A_7C15;
  int           superblocks = 0;
  int           output_total = 0;
  logic [31:0]  file_params [2];
  logic [255:0] errors [MAX_SB * 8 + 1];
  logic [63:0]  expected [MAX_OUTPUTS];

  // Sink state, sampled between edges
  bit           preset_take;
  logic [63:0]  taken_data;
  logic         taken_last;
  bit           done_seen;
  bit           waiting;
  logic [63:0]  waiting_data;
  logic         waiting_last;
  bit           sink_open = 1'b0;
  int           sink_beat = 0;
  int           last_cycle = -1;
  int           done_cycle = 0;
  int           done_count = 0;
  bit           stalls = 1'b0;
  bit           hold_first = 1'b0;
  int           low_left = 0;
  int           held_cycles;

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", case_name, message, cycle, $time);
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

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.962;
    end
    hold_ns = period_ns * 0.15;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Sample between edges
  initial begin
    preset_take = 1'b0;
    taken_data = '0;
    taken_last = 1'b0;
    done_seen = 1'b0;
    waiting = 1'b0;
    waiting_data = '0;
    waiting_last = 1'b0;
    held_cycles = 0;
    forever begin
      @(negedge clk);
      preset_take = preset_valid && preset_ready;
      taken_data = preset_data;
      taken_last = preset_last;
      done_seen = done;
      if (!rst_n && preset_valid) begin
        fail("preset_valid high in reset");
      end
      if (preset_valid && !sink_open) begin
        fail("preset_valid high with no selection running");
      end
      if (waiting && (!preset_valid || preset_data !== waiting_data || preset_last !== waiting_last)) begin
        fail("preset beat dropped or changed before its transfer");
      end
      waiting = preset_valid && !preset_ready;
      if (waiting) begin
        held_cycles++;
      end
      waiting_data = preset_data;
      waiting_last = preset_last;
    end
  end

  // Check beats and choose the next ready
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      #(hold_ns);
      if (done_seen) begin
        done_count++;
        if (done_cycle >= 0) begin
          fail("done high for a second cycle or outside a selection");
        end
        done_cycle = cycle - 1;
      end
      if (preset_take) begin
        if (!sink_open || sink_beat >= output_total) begin
          fail("preset beat beyond the expected list");
        end
        if (taken_data !== expected[sink_beat] || taken_last !== (sink_beat == output_total - 1)) begin
          fail($sformatf("beat %0d: expected %h last %0d, seen %h last %0d", sink_beat, expected[sink_beat],
                         sink_beat == output_total - 1, taken_data, taken_last));
        end
        if (sink_beat == output_total - 1) begin
          last_cycle = cycle;
          sink_open = 1'b0;
        end
        sink_beat++;
      end
      // Hold the first beat, then drop ready for single cycles and short runs
      if (!stalls) begin
        preset_ready = 1'b1;
      end else if (hold_first) begin
        preset_ready = 1'b0;
        if (waiting) begin
          hold_first = 1'b0;
          low_left = 300;
        end
      end else if (low_left > 0) begin
        preset_ready = 1'b0;
        low_left--;
      end else begin
        preset_ready = random_word() % 3 != 0;
        if (random_word() % 29 == 0) begin
          low_left = 1 + random_word() % 6;
        end
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(hold_ns);
  endtask

  // Load the tables and the expected list
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    file_params[0] = 32'hFFFF_FFFF;
    file_params[1] = 32'hFFFF_FFFF;
    $readmemh({folder, "params.hex"}, file_params);
    superblocks = int'(file_params[0]);
    if (file_params[1] === 32'hFFFF_FFFF || superblocks < 1 || superblocks > MAX_SB) begin
      fail({"missing or bad parameter file in ", folder});
    end
    output_total = 3 + (superblocks + 15) / 16;
    foreach (errors[i]) errors[i] = WORD_FILL;
    $readmemh({folder, "errors.hex"}, errors);
    if (errors[superblocks * 8 - 1] === WORD_FILL || errors[superblocks * 8] !== WORD_FILL) begin
      fail($sformatf("errors.hex is missing or does not hold %0d words", superblocks * 8));
    end
    foreach (expected[i]) expected[i] = WORD_FILL[63:0];
    $readmemh({folder, "expect.hex"}, expected);
    if (expected[output_total - 1] === WORD_FILL[63:0] || expected[output_total] !== WORD_FILL[63:0]) begin
      fail($sformatf("expect.hex is missing or does not hold %0d beats", output_total));
    end
    $display("[%0d] case %s: %0d superblocks, lambda %0d, %0d output beats, %0d presets", cycle, case_name,
             superblocks, file_params[1], output_total, expected[0][63:60]);
  endtask

  task automatic write_tables();
    for (int word = 0; word < superblocks * 8; word++) begin
      table_write = 1'b1;
      table_row = 10'(word / 8);
      table_macro = 3'(word % 8);
      table_data = errors[word];
      @(posedge clk);
      #(hold_ns);
    end
    table_write = 1'b0;
    table_data = {8{random_word()}};
    $display("[%0d] %0d table words written", cycle, superblocks * 8);
  endtask

  // One selection from start to done
  task automatic select_once(input bit with_stalls, input int pass);
    int start_cycle;
    int limit;
    stalls = with_stalls;
    hold_first = with_stalls;
    sink_open = 1'b1;
    sink_beat = 0;
    held_cycles = 0;
    done_cycle = -1;
    done_count = 0;
    sb_count = 10'(superblocks);
    lambda = 16'(file_params[1]);
    start = 1'b1;
    @(posedge clk);
    start_cycle = cycle;
    #(hold_ns);
    start = 1'b0;
    limit = 2200 * superblocks + 16000;
    while (sink_open || done_cycle < 0) begin
      @(posedge clk);
      if (cycle - start_cycle > 4 * limit) begin
        fail($sformatf("pass %0d: no complete list after %0d cycles", pass, 4 * limit));
      end
    end
    wait_cycles(20);
    if (done_count != 1 || done_cycle != last_cycle) begin
      fail($sformatf("pass %0d: done pulsed %0d times, at cycle %0d, last beat at %0d", pass, done_count,
                     done_cycle, last_cycle));
    end
    $display("[%0d] pass %0d: %0d beats match, %0d cycles from start to done, %0d cycles held by preset_ready",
             cycle, pass, output_total, done_cycle + 1 - start_cycle, held_cycles);
    if (!with_stalls && done_cycle + 1 - start_cycle > limit) begin
      fail($sformatf("pass %0d: %0d cycles from start to done, above %0d", pass, done_cycle + 1 - start_cycle, limit));
    end
  endtask

  // Watchdog
  initial begin
    int limit;
    limit = 2600000;
    void'($value$plusargs("watchdog=%d", limit));
    #1;
    while (cycle < limit) begin
      #(period_ns * 1000.0);
    end
    fail($sformatf("watchdog: %0d cycles", limit));
  end

  initial begin
    int passes;
    void'($value$plusargs("case=%s", case_name));
    if (case_name.len() > 0 && case_name.getc(0) >= "0" && case_name.getc(0) <= "9") begin
      case_name = {"select_", case_name};
    end
    passes = 2;
    void'($value$plusargs("passes=%d", passes));
    $display("[0] selector case %s", case_name);
    load_case();
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);
    write_tables();
    wait_cycles(3);
    select_once(1'b0, 1);
    for (int pass = 2; pass <= passes; pass++) begin
      select_once(1'b1, pass);
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
