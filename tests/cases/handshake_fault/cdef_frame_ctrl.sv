// Frame control with its request on the core reset, a fault input

module cdef_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  output logic        copy_request,
  input  logic        copy_ack,
  input  logic        set_valid,
  input  logic [9:0]  set_width8,
  input  logic [9:0]  set_height8,
  input  logic [15:0] set_lambda,
  input  logic [1:0]  set_damping,
  input  logic        set_enable,
  input  logic [9:0]  set_sb_count,
  output logic        copy_taken,
  output logic [7:0]  status_frames,
  output logic [15:0] status_sb_cycles,
  output logic [23:0] status_select_cycles,
  output logic        frame_enable,
  input  logic        frame_start,
  output logic        frame_end,
  input  logic        row_done,
  output logic        select_start,
  input  logic        select_done,
  output logic [9:0]  width8,
  output logic [9:0]  height8,
  output logic [15:0] lambda,
  output logic [1:0]  damping,
  output logic [9:0]  sb_count,
  output logic        datapath_enable,
  output logic        select_enable
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_FRAME,
    STATE_SELECT
  } state_t;

  // Reset copy, 1920x1080
  localparam logic [9:0] RESET_WIDTH8   = 10'd240;
  localparam logic [9:0] RESET_HEIGHT8  = 10'd135;
  localparam logic [9:0] RESET_SB_COUNT = 10'd510;

  state_t      state;
  logic        frame_open;
  logic        last_row;
  logic [9:0]  rows_left;

  logic        ack_sync;
  logic        request_raise;
  logic        request_done;
  logic        request_clean;
  logic        copy_ready;
  logic        copy_differs;
  logic        change_pending;
  logic [2:0]  settle;
  logic        copy_take;
  logic        copy_current;
  logic        copy_held;
  logic        enabled;

  logic [15:0] gap_cycles;
  logic [15:0] sb_cycles;
  logic [23:0] select_cycles;
  logic [7:0]  frames;

  // Synchronise the ring's acknowledge
  // The synchroniser is left out of the core reset, so that after a reset
  // the request waits for an acknowledge that is still high from before.
  cdef_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (copy_ack),
    .sync_out (ack_sync)
  );

  // Request a copy while idle
  // A handshake counts only if the request was raised while idle and no
  // frame opened before its acknowledge, so a set captured before a frame
  // is never taken after it.
  assign frame_open    = state == STATE_IDLE && frame_start;
  assign request_raise = state == STATE_IDLE && !copy_request && !ack_sync;
  assign request_done  = copy_request && ack_sync;
  assign copy_ready    = request_done && request_clean && !frame_start && set_valid;

  // Apply a changed set only on the handshake after the one that saw it
  // The ports may still open a frame a cycle after frame_enable falls, and
  // the front derives its beat totals from the geometry a few cycles late,
  // so a changed set first closes the ports and is taken by the next copy.
  assign copy_differs  = {set_width8, set_height8, set_lambda, set_damping, set_enable, set_sb_count}
                         != {width8, height8, lambda, damping, enabled, sb_count};
  assign copy_take     = copy_ready && (!copy_held || !copy_differs || change_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_pending <= 1'b0;
    end else if (frame_start || copy_take) begin
      change_pending <= 1'b0;
    end else if (request_done && request_clean && !set_valid) begin
      change_pending <= 1'b0;
    end else if (copy_ready) begin
      change_pending <= 1'b1;
    end
  end

  // Hold the ports closed while the front settles on a new set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (copy_take && copy_differs) begin
      settle <= 3'd4;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_request <= 1'b0;
    end else if (request_raise) begin
      copy_request <= 1'b1;
    end else if (request_done) begin
      copy_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_clean <= 1'b0;
      copy_current  <= 1'b0;
      copy_taken    <= 1'b0;
    end else begin
      if (frame_start) begin
        request_clean <= 1'b0;
      end else if (request_raise) begin
        request_clean <= 1'b1;
      end

      if (frame_start) begin
        copy_current <= 1'b0;
      end else if (request_done && request_clean) begin
        copy_current <= 1'b1;
      end

      if (request_done) begin
        copy_taken <= copy_take;
      end
    end
  end

  // Hold the status for the ring
  // These registers load only as the request rises and have no reset, so
  // they stay stable while the ring may read them, even across a core reset.
  always_ff @(posedge clk) begin
    if (request_raise) begin
      status_frames        <= frames;
      status_sb_cycles     <= sb_cycles;
      status_select_cycles <= select_cycles;
    end
  end

  // Copy the committed set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_held <= 1'b0;
      width8    <= RESET_WIDTH8;
      height8   <= RESET_HEIGHT8;
      lambda    <= 16'h0000;
      damping   <= 2'd0;
      enabled   <= 1'b0;
      sb_count  <= RESET_SB_COUNT;
    end else if (copy_take) begin
      copy_held <= 1'b1;
      width8    <= set_width8;
      height8   <= set_height8;
      lambda    <= set_lambda;
      damping   <= set_damping;
      enabled   <= set_enable;
      sb_count  <= set_sb_count;
    end
  end

  assign frame_enable = state == STATE_IDLE && copy_held && enabled && copy_current && !change_pending && settle == 3'd0;

  // Step the frame state
  assign last_row = rows_left == 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      rows_left    <= 10'd0;
      select_start <= 1'b0;
      frame_end    <= 1'b0;
    end else begin
      select_start <= 1'b0;
      frame_end    <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (frame_start) begin
            state     <= STATE_FRAME;
            rows_left <= sb_count;
          end
        end
        STATE_FRAME: begin
          if (row_done) begin
            rows_left <= rows_left - 10'd1;
            if (last_row) begin
              state        <= STATE_SELECT;
              select_start <= 1'b1;
            end
          end
        end
        default: begin
          if (select_done) begin
            state     <= STATE_IDLE;
            frame_end <= 1'b1;
          end
        end
      endcase
    end
  end

  // Enable the gated clocks
  assign datapath_enable = state == STATE_FRAME || !rst_n;
  assign select_enable   = state == STATE_SELECT || !rst_n;

  // Measure row intervals
  // The first interval starts at 2 because frame_start is registered one
  // cycle after the frame's first beat is accepted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_cycles <= 16'd0;
      sb_cycles  <= 16'd0;
    end else if (frame_open) begin
      gap_cycles <= 16'd2;
      sb_cycles  <= 16'd0;
    end else if (state == STATE_FRAME) begin
      if (row_done) begin
        gap_cycles <= 16'd1;
        if (gap_cycles > sb_cycles) begin
          sb_cycles <= gap_cycles;
        end
      end else if (gap_cycles != 16'hFFFF) begin
        gap_cycles <= gap_cycles + 16'd1;
      end
    end
  end

  // Measure the selection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_cycles <= 24'd0;
      frames        <= 8'd0;
    end else if (frame_open) begin
      select_cycles <= 24'd0;
    end else if (state == STATE_FRAME) begin
      if (row_done) begin
        select_cycles <= 24'd0;
      end
    end else if (state == STATE_SELECT) begin
      if (select_done) begin
        frames <= frames + 8'd1;
      end else if (select_cycles != 24'hFFFFFF) begin
        select_cycles <= select_cycles + 24'd1;
      end
    end
  end

endmodule
