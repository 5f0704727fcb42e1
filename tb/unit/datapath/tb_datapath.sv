// Datapath unit testbench

module tb_datapath;

  parameter int LANES = 16;

  localparam int MAX_GROUPS = 4096;
  localparam int MAX_WRITES = 4096;
  localparam int WIDTH = LANES * 182 + 39;

  // Record fields, lowest first
  localparam int SCALE_AT = 0;
  localparam int ZERO_AT = SCALE_AT + 5 * LANES;
  localparam int SECONDARY_AT = ZERO_AT + 64 * LANES;
  localparam int PRIMARY_AT = SECONDARY_AT + 64 * LANES;
  localparam int SOURCE_AT = PRIMARY_AT + 32 * LANES;
  localparam int CENTRE_AT = SOURCE_AT + 8 * LANES;
  localparam int ACTIVE_AT = CENTRE_AT + 8 * LANES;
  localparam int LAST_AT = ACTIVE_AT + LANES;
  localparam int CHROMA_AT = LAST_AT + 1;
  localparam int SB_AT = CHROMA_AT + 1;
  localparam int DAMPING_AT = SB_AT + 10;
  localparam int GAP_AT = DAMPING_AT + 2;
  localparam int DRAIN_AT = GAP_AT + 8;
  localparam int BEFORE_AT = DRAIN_AT + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [WIDTH-1:0] groups [MAX_GROUPS];
  logic [268:0]     writes [MAX_WRITES];
  int               group_count;
  int               write_count;

  // Staging model: a fill buffer and the active buffer
  logic [WIDTH-1:0] fill;
  logic [WIDTH-1:0] active;
  logic             fill_valid;
  logic [1:0]       damping;

  logic                group_take;
  logic                table_write;
  logic [9:0]          table_row;
  logic [2:0]          table_macro;
  logic [255:0]        table_data;
  logic                row_done;

  cdef_datapath #(.LANES(LANES)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .damping          (damping),
    .group_valid      (fill_valid),
    .group_take       (group_take),
    .group_sb         (active[SB_AT +: 10]),
    .group_chroma     (active[CHROMA_AT]),
    .group_plane_last (active[LAST_AT]),
    .group_active     (active[ACTIVE_AT +: LANES]),
    .tap_centre       (active[CENTRE_AT +: 8*LANES]),
    .tap_source       (active[SOURCE_AT +: 8*LANES]),
    .tap_primary      (active[PRIMARY_AT +: 32*LANES]),
    .tap_secondary    (active[SECONDARY_AT +: 64*LANES]),
    .tap_secondary0   (active[ZERO_AT +: 64*LANES]),
    .strength_scale   (active[SCALE_AT +: 5*LANES]),
    .table_write      (table_write),
    .table_row        (table_row),
    .table_macro      (table_macro),
    .table_data       (table_data),
    .row_done         (row_done)
  );

  int  cycle = 0;
  int  errors = 0;
  int  checked = 0;
  int  rows_done = 0;
  int  loaded = 0;
  int  taken = 0;
  int  wait_cycles = 0;
  int  last_take = -1000;
  int  valid_since = 0;
  logic last_take_plane_end = 1'b1;
  logic previous_write_seven = 1'b0;

  // Load the vectors
  initial begin
    int file;
    int count;
    file = $fopen("counts.txt", "r");
    if (file == 0) begin
      $fatal(1, "cannot open counts.txt");
    end
    count = $fscanf(file, "%d %d", group_count, write_count);
    if (count != 2 || group_count < 1 || group_count > MAX_GROUPS || write_count > MAX_WRITES) begin
      $fatal(1, "bad counts.txt");
    end
    $fclose(file);
    $readmemh("groups.hex", groups, 0, group_count - 1);
    $readmemh("writes.hex", writes, 0, write_count - 1);
    $display("tb_datapath: LANES %0d, %0d groups, %0d table writes expected", LANES, group_count, write_count);
  end

  // Feed groups with their gaps
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      loaded <= 0;
      wait_cycles <= 0;
    end else begin
      if (group_take) begin
        active <= fill;
      end
      if (group_take || !fill_valid) begin
        fill_valid <= 1'b0;
        if (loaded < group_count) begin
          if (wait_cycles < int'(groups[loaded][GAP_AT +: 8])) begin
            wait_cycles <= wait_cycles + 1;
          end else if (groups[loaded][DRAIN_AT] && checked < int'(groups[loaded][BEFORE_AT +: 16])) begin
            wait_cycles <= wait_cycles;
          end else begin
            fill <= groups[loaded];
            fill_valid <= 1'b1;
            if (groups[loaded][DRAIN_AT]) begin
              damping <= groups[loaded][DAMPING_AT +: 2];
            end
            loaded <= loaded + 1;
            wait_cycles <= 0;
          end
        end
      end
    end
  end

  // Check the sweep timing
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (group_take && !fill_valid) begin
        $error("cycle %0d: group_take without group_valid", cycle);
        errors = errors + 1;
      end
      if (group_take && (cycle - last_take) < 64) begin
        $error("cycle %0d: group taken %0d cycles after the previous one", cycle, cycle - last_take);
        errors = errors + 1;
      end
      if (fill_valid && !group_take && (cycle - last_take) == 64) begin
        $error("cycle %0d: sweep not continued back to back", cycle);
        errors = errors + 1;
      end
      if (fill_valid && !group_take && (cycle - last_take) > 64 && last_take_plane_end) begin
        $error("cycle %0d: new plane not taken at once", cycle);
        errors = errors + 1;
      end
      if (fill_valid && !group_take && (cycle - valid_since) >= 64) begin
        $error("cycle %0d: group waits past the rotation", cycle);
        errors = errors + 1;
      end
      if (!fill_valid || group_take) begin
        valid_since <= cycle + 1;
      end
      if (group_take) begin
        last_take <= cycle;
        last_take_plane_end <= fill[LAST_AT];
        taken <= taken + 1;
      end
    end
  end

  // Check every table write
  always @(posedge clk) begin
    if (rst_n) begin
      previous_write_seven <= table_write && (table_macro == 3'd7);
      if (row_done !== previous_write_seven) begin
        $error("cycle %0d: row_done %b, expected %b", cycle, row_done, previous_write_seven);
        errors = errors + 1;
      end
      if (row_done) begin
        rows_done <= rows_done + 1;
      end
      if (table_write === 1'bx) begin
        $error("cycle %0d: table_write unknown", cycle);
        errors = errors + 1;
      end
      if (table_write) begin
        if (checked >= write_count) begin
          $error("cycle %0d: unexpected table write", cycle);
          errors = errors + 1;
        end else if ({table_row, table_macro, table_data} !== writes[checked]) begin
          $error("cycle %0d: write %0d is row %0d macro %0d data %h, expected row %0d macro %0d data %h",
                 cycle, checked, table_row, table_macro, table_data,
                 writes[checked][268:259], writes[checked][258:256], writes[checked][255:0]);
          errors = errors + 1;
        end
        checked <= checked + 1;
        if (checked % 40 == 39) begin
          $display("tb_datapath: cycle %0d, %0d of %0d writes checked", cycle, checked + 1, write_count);
        end
      end
    end
  end

  // Run and report
  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while (checked < write_count && (cycle - last_take) < 2000) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    if (taken != group_count) begin
      $error("%0d of %0d groups taken", taken, group_count);
      errors = errors + 1;
    end
    if (checked != write_count) begin
      $error("%0d of %0d table writes seen", checked, write_count);
      errors = errors + 1;
    end
    if (rows_done != write_count / 8) begin
      $error("%0d row_done pulses, expected %0d", rows_done, write_count / 8);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("tb_datapath: PASS, LANES %0d, %0d groups, %0d writes, %0d cycles", LANES, taken, checked, cycle);
      $display("1 passed, 0 failed");
    end else begin
      $display("tb_datapath: FAIL, LANES %0d, %0d errors", LANES, errors);
      $display("0 passed, 1 failed");
      $fatal(1, "tb_datapath failed");
    end
    $finish;
  end

endmodule
