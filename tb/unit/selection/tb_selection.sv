// Selection unit testbench

`timescale 1ns / 1ps

module tb_selection;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_BEATS = 256;

  logic          clk;
  logic          rst_n;
  logic          select_enable;
  logic          select_clk;
  logic          table_write;
  logic [9:0]    table_row;
  logic [2:0]    table_macro;
  logic [255:0]  table_data;
  logic          start;
  logic [9:0]    sb_count;
  logic [15:0]   lambda;
  logic          preset_valid;
  logic          preset_ready;
  logic          preset_last;
  logic [63:0]   preset_data;
  logic          done;

  logic [31:0]   params [32];
  logic [255:0]  tables [MAX_WORDS];
  logic [64:0]   expected [MAX_BEATS];

  string         prefix;
  int            ready_mode;
  int            abort_at;
  int            errors;
  int            cycle;
  int            beat;
  int            beat_end;
  int            last_transfer;
  int            hold_low;
  bit            running;
  bit            held;
  logic [64:0]   held_beat;

  cdef_selection dut (
    .clk          (clk),
    .select_clk   (select_clk),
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

  // Gate the selector clock as the frame control does
  cdef_clock_gate u_gate (
    .clk         (clk),
    .enable      (select_enable || !rst_n),
    .test_enable (1'b0),
    .gated_clk   (select_clk)
  );

  initial begin
    clk = 1'b0;
    forever #0.481 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive the output's ready
  always @(negedge clk) begin
    case (ready_mode)
      0: preset_ready <= 1'b1;
      1: preset_ready <= 1'($urandom_range(1, 0));
      default: begin
        if (hold_low > 0) begin
          hold_low <= hold_low - 1;
          preset_ready <= 1'b0;
        end else if ($urandom_range(999, 0) < 4) begin
          hold_low <= $urandom_range(3000, 20);
          preset_ready <= 1'b0;
        end else begin
          preset_ready <= $urandom_range(9, 0) != 0;
        end
      end
    endcase
  end

  // Check every beat as it is taken
  always @(posedge clk) begin
    if (rst_n && cycle > 4) begin
      if ($isunknown(preset_valid) || $isunknown(done) || (preset_valid && $isunknown({preset_last, preset_data}))) begin
        $error("unknown value on the preset output at cycle %0d", cycle);
        errors++;
      end
      if (!running && (preset_valid || done)) begin
        $error("preset output active outside a selection at cycle %0d", cycle);
        errors++;
      end
    end
    if (rst_n && running) begin
      if (held && (!preset_valid || {preset_last, preset_data} != held_beat)) begin
        $error("beat changed before its transfer at cycle %0d", cycle);
        errors++;
      end
      held = preset_valid && !preset_ready;
      held_beat = {preset_last, preset_data};
      if (preset_valid && preset_ready) begin
        if (beat >= beat_end) begin
          $error("extra beat %h at cycle %0d", preset_data, cycle);
          errors++;
        end else if ({preset_last, preset_data} != expected[beat]) begin
          $error("beat %0d is %b %h, expected %b %h", beat, preset_last, preset_data,
                 expected[beat][64], expected[beat][63:0]);
          errors++;
        end
        beat++;
        last_transfer = cycle;
      end
      if (done && (beat != beat_end || cycle != last_transfer + 1)) begin
        $error("done at cycle %0d after %0d beats, last transfer at %0d", cycle, beat, last_transfer);
        errors++;
      end
    end
  end

  // Write one frame's tables, a row's macros in random order
  task automatic write_tables(input int first_word, input int count);
    int order [8];
    for (int m = 0; m < 8; m++) begin
      order[m] = m;
    end
    for (int n = 0; n < count; n++) begin
      order.shuffle();
      for (int m = 0; m < 8; m++) begin
        @(negedge clk);
        table_write <= 1'b1;
        table_row <= 10'(n);
        table_macro <= 3'(order[m]);
        table_data <= tables[first_word + 8 * n + order[m]];
        if ($urandom_range(3, 0) == 0) begin
          @(negedge clk);
          table_write <= 1'b0;
          table_data <= {8{$urandom()}};
        end
      end
    end
    @(negedge clk);
    table_write <= 1'b0;
  endtask

  // Run the selection of one frame and wait for done
  task automatic run_frame(input int frame, input int count, input int lambda_value, input int abort);
    int started;
    int bound;
    sb_count <= 10'(count);
    lambda <= 16'(lambda_value);
    repeat (3) @(negedge clk);
    select_enable <= 1'b1;
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    started = cycle;
    running = 1'b1;
    bound = 2200 * count + 16000;
    $display("frame %0d: selection of %0d superblocks started", frame, count);
    while (!done) begin
      @(negedge clk);
      if (abort > 0 && cycle - started >= abort) begin
        rst_n <= 1'b0;
        @(negedge clk);
        if (preset_valid !== 1'b0 || done !== 1'b0) begin
          $error("preset output still active in reset");
          errors++;
        end
        repeat (3) @(negedge clk);
        rst_n <= 1'b1;
        select_enable <= 1'b0;
        running = 1'b0;
        held = 1'b0;
        $display("frame %0d: reset after %0d cycles and %0d beats", frame, cycle - started, beat - (beat_end - params[3 * frame + 3]));
        return;
      end
      if (cycle - started > bound + 100000) begin
        $error("frame %0d: no done after %0d cycles", frame, cycle - started);
        errors++;
        $finish;
      end
    end
    @(negedge clk);
    select_enable <= 1'b0;
    $display("frame %0d: done after %0d cycles from start (bound %0d)", frame, cycle - started, bound);
    if (cycle - started > bound) begin
      $error("frame %0d: over the cycle bound", frame);
      errors++;
    end
    repeat (20) @(negedge clk);
    if (preset_valid !== 1'b0 || done !== 1'b0) begin
      $error("frame %0d: output active after done", frame);
      errors++;
    end
    running = 1'b0;
  endtask

  initial begin
    int frames;
    int word;
    int count;
    int beat_first;
    if (!$value$plusargs("case=%s", prefix)) begin
      $fatal(1, "no +case=PREFIX given");
    end
    if (!$value$plusargs("ready=%d", ready_mode)) begin
      ready_mode = 0;
    end
    if (!$value$plusargs("abort=%d", abort_at)) begin
      abort_at = 0;
    end
    params[0] = 0;
    $readmemh({prefix, ".params"}, params);
    $readmemh({prefix, ".tables"}, tables);
    $readmemh({prefix, ".beats"}, expected);
    frames = params[0];
    if (frames < 1) begin
      $fatal(1, "no frames in %s.params", prefix);
    end
    $display("case %s: %0d frames, ready mode %0d", prefix, frames, ready_mode);

    errors = 0;
    cycle = 0;
    beat = 0;
    hold_low = 0;
    running = 1'b0;
    held = 1'b0;
    rst_n = 1'b0;
    select_enable = 1'b0;
    start = 1'b0;
    table_write = 1'b0;
    table_row = '0;
    table_macro = '0;
    table_data = '0;
    sb_count = '0;
    lambda = '0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;

    // Abandon the first frame once if asked, then run every frame
    if (abort_at > 0) begin
      count = params[1];
      beat_end = params[3];
      write_tables(0, count);
      run_frame(0, count, params[2], abort_at);
      beat = 0;
    end

    word = 0;
    beat_first = 0;
    for (int f = 0; f < frames; f++) begin
      count = params[3 * f + 1];
      $display("frame %0d: writing %0d rows", f, count);
      write_tables(word, count);
      beat = beat_first;
      beat_end = beat_first + params[3 * f + 3];
      run_frame(f, count, params[3 * f + 2], 0);
      if (beat != beat_end) begin
        $error("frame %0d: %0d of %0d beats", f, beat - beat_first, params[3 * f + 3]);
        errors++;
      end
      word += 8 * count;
      beat_first = beat_end;
    end

    if (errors == 0) begin
      $display("PASS: %0d frames", frames);
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
