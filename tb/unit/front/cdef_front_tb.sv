// Front-end unit testbench

module cdef_front_tb;

  parameter int LANES = 16;
  localparam int MAX_FRAMES = 4;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_GROUPS = 4096;
  localparam int GROUP_BITS = 12 + LANES + LANES * 181;
  localparam int VECTOR_BITS = ((GROUP_BITS + 3) / 4) * 4;
  localparam int LANE_FIELDS = LANES * 181;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                 recon_valid;
  logic                 recon_ready;
  logic                 recon_first;
  logic [127:0]         recon_data;
  logic                 source_valid;
  logic                 source_ready;
  logic                 source_first;
  logic [127:0]         source_data;
  logic                 frame_enable;
  logic                 frame_start;
  logic                 frame_end;
  logic [9:0]           width8;
  logic [9:0]           height8;
  logic                 group_valid;
  logic                 group_take;
  logic [9:0]           group_sb;
  logic                 group_chroma;
  logic                 group_plane_last;
  logic [LANES-1:0]     group_active;
  logic [LANES*8-1:0]   tap_centre;
  logic [LANES*8-1:0]   tap_source;
  logic [LANES*32-1:0]  tap_primary;
  logic [LANES*64-1:0]  tap_secondary;
  logic [LANES*64-1:0]  tap_secondary0;
  logic [LANES*5-1:0]   strength_scale;

  cdef_front #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .recon_valid      (recon_valid),
    .recon_ready      (recon_ready),
    .recon_first      (recon_first),
    .recon_data       (recon_data),
    .source_valid     (source_valid),
    .source_ready     (source_ready),
    .source_first     (source_first),
    .source_data      (source_data),
    .frame_enable     (frame_enable),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .width8           (width8),
    .height8          (height8),
    .group_valid      (group_valid),
    .group_take       (group_take),
    .group_sb         (group_sb),
    .group_chroma     (group_chroma),
    .group_plane_last (group_plane_last),
    .group_active     (group_active),
    .tap_centre       (tap_centre),
    .tap_source       (tap_source),
    .tap_primary      (tap_primary),
    .tap_secondary    (tap_secondary),
    .tap_secondary0   (tap_secondary0),
    .strength_scale   (strength_scale)
  );

  always #1 clk = !clk;

  // Vectors
  logic [31:0]            params [1 + 8 * MAX_FRAMES];
  logic [127:0]           recon_beats [MAX_BEATS];
  logic [127:0]           source_beats [MAX_BEATS];
  logic [VECTOR_BITS-1:0] expected [MAX_GROUPS];

  string  folder;
  int     stall_percent;
  int     seed;
  int     frame_count;
  int     errors = 0;
  int     sequence_errors;

  // Frame bookkeeping
  int     frame_index;
  int     recon_base [MAX_FRAMES + 1];
  int     source_base [MAX_FRAMES + 1];
  int     group_base [MAX_FRAMES + 1];
  int     recon_pointer = 0;
  int     source_pointer = 0;
  int     recon_taken [MAX_FRAMES] = '{default: 0};
  int     source_taken [MAX_FRAMES] = '{default: 0};
  int     groups_taken = 0;
  logic   in_frame;
  longint cycle = 0;
  longint first_beat_cycle = -1;
  longint first_valid_cycle = -1;
  int     late_takes = 0;
  longint late_cycles = 0;
  int     late_takes_first_sb = 0;
  longint sb_last_take [MAX_FRAMES][64];
  int     sb_of_frame;

  function automatic int frame_param(int frame, int field);
    return int'(params[1 + 8 * frame + field]);
  endfunction

  // Drive both ports with optional random stalls
  logic recon_offer;
  logic source_offer;

  always_ff @(posedge clk) begin
    recon_offer <= ($urandom_range(99) >= stall_percent);
    source_offer <= ($urandom_range(99) >= stall_percent);
  end

  assign recon_valid = rst_n && recon_offer && (recon_pointer < recon_base[frame_count]);
  assign source_valid = rst_n && source_offer && (source_pointer < source_base[frame_count]);
  assign recon_data = recon_beats[recon_pointer];
  assign source_data = source_beats[source_pointer];

  function automatic logic first_flag(int pointer, int which);
    for (int f = 0; f < frame_count; f++) begin
      int pre;
      int base;
      pre = frame_param(f, 5 + which);
      base = (which == 0) ? recon_base[f] : source_base[f];
      if (pointer == base + pre) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  assign recon_first = first_flag(recon_pointer, 0);
  assign source_first = first_flag(source_pointer, 1);

  always_ff @(posedge clk) begin
    if (frame_end) begin
      first_beat_cycle <= -1;
    end
    if (recon_valid && recon_ready) begin
      if (first_beat_cycle < 0 && recon_first) begin
        first_beat_cycle <= cycle;
      end
      recon_pointer <= recon_pointer + 1;
      if (frame_index < frame_count) begin
        recon_taken[frame_index] <= recon_taken[frame_index] + 1;
      end
    end
    if (source_valid && source_ready) begin
      source_pointer <= source_pointer + 1;
      if (frame_index < frame_count) begin
        source_taken[frame_index] <= source_taken[frame_index] + 1;
      end
    end
  end

  // Take a group every 64 cycles, as the datapath does
  int sweep_left = 0;
  logic check_now;
  int check_index;

  assign group_take = group_valid && (sweep_left == 0) && in_frame;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (frame_end) begin
      first_valid_cycle <= -1;
      late_cycles <= 0;
    end
    check_now <= group_take;
    if (group_take) begin
      check_index <= groups_taken;
      groups_taken <= groups_taken + 1;
      sweep_left <= 63;
      if (first_valid_cycle < 0) begin
        first_valid_cycle <= cycle;
      end
    end else if (sweep_left > 0) begin
      sweep_left <= sweep_left - 1;
    end else if (in_frame && !group_valid && (groups_taken > group_base[frame_index]) && (groups_taken < group_base[frame_index + 1])) begin
      late_cycles <= late_cycles + 1;
    end
  end

  // Count late takes: the datapath wanted a group and none was ready
  always_ff @(posedge clk) begin
    if (frame_end) begin
      late_takes <= 0;
      late_takes_first_sb <= 0;
    end
    if (in_frame && (sweep_left == 1) && (groups_taken > group_base[frame_index]) && (groups_taken < group_base[frame_index + 1])) begin
      if (!group_valid) begin
        $display("late take: group %0d not ready at cycle %0d", groups_taken, cycle);
        late_takes <= late_takes + 1;
        if (group_sb == 10'd0 && !group_chroma) begin
          late_takes_first_sb <= late_takes_first_sb + 1;
        end
      end
    end
  end

  // Check every group against the reference
  function automatic logic [VECTOR_BITS-1:0] observed_vector();
    logic [VECTOR_BITS-1:0] value;
    value = '0;
    value[GROUP_BITS-1:0] = {group_sb, group_chroma, group_plane_last, group_active,
                             tap_centre, tap_source, tap_primary, tap_secondary, tap_secondary0, strength_scale};
    return value;
  endfunction

  function automatic logic [VECTOR_BITS-1:0] lane_mask(logic [LANES-1:0] active);
    logic [VECTOR_BITS-1:0] mask;
    int offset;
    mask = '1;
    for (int l = 0; l < LANES; l++) begin
      if (!active[l]) begin
        offset = 0;
        mask[offset + 5*l +: 5] = '0;
        offset += LANES * 5;
        mask[offset + 64*l +: 64] = '0;
        offset += LANES * 64;
        mask[offset + 64*l +: 64] = '0;
        offset += LANES * 64;
        mask[offset + 32*l +: 32] = '0;
        offset += LANES * 32;
        mask[offset + 8*l +: 8] = '0;
        offset += LANES * 8;
        mask[offset + 8*l +: 8] = '0;
      end
    end
    return mask;
  endfunction

  always_ff @(posedge clk) begin
    if (check_now) begin
      logic [VECTOR_BITS-1:0] want;
      logic [VECTOR_BITS-1:0] got;
      logic [VECTOR_BITS-1:0] mask;
      want = expected[check_index];
      mask = lane_mask(want[LANE_FIELDS +: LANES]);
      got = observed_vector() & mask;
      if (got !== want) begin
        errors <= errors + 1;
        if (errors < 5) begin
          $display("MISMATCH group %0d (sb %0d chroma %0d last %0d)", check_index, group_sb, group_chroma, group_plane_last);
          $display("  want %h", want);
          $display("  got  %h", got);
        end
      end
      if (group_chroma && group_plane_last) begin
        sb_last_take[frame_index][group_sb] <= cycle;
      end
    end
  end

  // Frame sequencing: open, run to the last group, then end the frame
  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/recon.hex"}, recon_beats);
    $readmemh({folder, "/source.hex"}, source_beats);
    $readmemh({folder, "/expect.hex"}, expected);
    frame_count = int'(params[0]);
    if ($isunknown(params[0]) || frame_count < 1 || frame_count > MAX_FRAMES) begin
      $fatal(1, "bad vector folder %s", folder);
    end
    recon_base[0] = 0;
    source_base[0] = 0;
    group_base[0] = 0;
    for (int f = 0; f < frame_count; f++) begin
      recon_base[f+1] = recon_base[f] + frame_param(f, 5) + frame_param(f, 2);
      source_base[f+1] = source_base[f] + frame_param(f, 6) + frame_param(f, 3);
      group_base[f+1] = group_base[f] + frame_param(f, 4);
    end
    sequence_errors = 0;
    frame_enable = 1'b0;
    frame_end = 1'b0;
    in_frame = 1'b0;
    frame_index = 0;
    $display("front unit test: %0d frames from %s, stall %0d%%, seed %0d", frame_count, folder, stall_percent, seed);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    for (int f = 0; f < frame_count; f++) begin
      int timeout;
      @(negedge clk);
      width8 = 10'(frame_param(f, 0));
      height8 = 10'(frame_param(f, 1));
      repeat (3) @(negedge clk);
      frame_enable = 1'b1;
      @(posedge clk iff frame_start);
      @(negedge clk);
      frame_enable = 1'b0;
      in_frame = 1'b1;
      $display("frame %0d: %0dx%0d opened at cycle %0d", f, 8 * frame_param(f, 0), 8 * frame_param(f, 1), cycle);
      timeout = 0;
      while (groups_taken < group_base[f+1] && timeout < 400000) begin
        @(posedge clk);
        timeout++;
      end
      repeat (70) @(posedge clk);
      if (timeout >= 400000) begin
        $display("ERROR frame %0d timed out with %0d of %0d groups", f, groups_taken - group_base[f], frame_param(f, 4));
        $display("  tap generator state %0d sb %0d chroma %0d row %0d col %0d, direction state %0d parity %0d count %0d, tags %0d %0d, progress %0d %0d %0d %0d",
                 dut.u_tap_gen.state, dut.u_tap_gen.sb_index, dut.u_tap_gen.chroma, dut.u_tap_gen.pixel_row, dut.u_tap_gen.pixel_col,
                 dut.u_direction.state, dut.u_direction.block_parity, dut.u_direction.block_count, dut.luma_tag, dut.chroma_tag,
                 dut.recon_luma_progress, dut.recon_chroma_progress, dut.source_luma_progress, dut.source_chroma_progress);
        sequence_errors++;
      end
      if (recon_taken[f] != frame_param(f, 5) + frame_param(f, 2) || source_taken[f] != frame_param(f, 6) + frame_param(f, 3)) begin
        $display("ERROR frame %0d: ports took %0d and %0d beats, expected %0d and %0d", f, recon_taken[f], source_taken[f],
                 frame_param(f, 5) + frame_param(f, 2), frame_param(f, 6) + frame_param(f, 3));
        sequence_errors++;
      end
      if (group_valid) begin
        $display("ERROR frame %0d: a group is still offered after the last one", f);
        sequence_errors++;
      end
      $display("frame %0d: %0d groups checked, first group ready %0d cycles after the first beat, late takes %0d (first superblock %0d), cycles without a group %0d",
               f, groups_taken - group_base[f], first_valid_cycle - first_beat_cycle, late_takes, late_takes_first_sb, late_cycles);
      $display("frame %0d: superblock 0 finished %0d cycles after the first beat", f, sb_last_take[f][0] - first_beat_cycle);
      for (int n = 1; n < frame_param(f, 7); n++) begin
        $display("frame %0d: superblock %0d finished %0d cycles after superblock %0d", f, n, sb_last_take[f][n] - sb_last_take[f][n-1], n - 1);
      end
      // Drive frame control on the falling edge, clear of the gated clock
      @(negedge clk);
      in_frame = 1'b0;
      frame_end = 1'b1;
      @(negedge clk);
      frame_end = 1'b0;
      frame_index = f + 1;
    end
    repeat (50) @(posedge clk);
    if (recon_pointer != recon_base[frame_count] || source_pointer != source_base[frame_count]) begin
      $display("ERROR trailing beats were taken with no frame enabled");
      sequence_errors++;
    end
    if (errors + sequence_errors == 0) begin
      $display("PASS front unit test, %0d groups", groups_taken);
    end else begin
      $display("FAIL front unit test, %0d errors", errors + sequence_errors);
      $fatal(1, "front unit test failed");
    end
    $finish;
  end

endmodule
