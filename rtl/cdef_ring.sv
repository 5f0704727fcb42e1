// Register ring

module cdef_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  input  logic        copy_request,
  output logic        copy_ack,
  output logic        set_valid,
  output logic [9:0]  set_width8,
  output logic [9:0]  set_height8,
  output logic [15:0] set_lambda,
  output logic [1:0]  set_damping,
  output logic        set_enable,
  output logic [9:0]  set_sb_count,
  input  logic        copy_taken,
  input  logic [7:0]  core_frames,
  input  logic [15:0] core_sb_cycles,
  input  logic [23:0] core_select_cycles
);

  // Register map
  localparam logic [6:0] ADDR_WIDTH_LO     = 7'h00;
  localparam logic [6:0] ADDR_WIDTH_HI     = 7'h01;
  localparam logic [6:0] ADDR_HEIGHT_LO    = 7'h02;
  localparam logic [6:0] ADDR_HEIGHT_HI    = 7'h03;
  localparam logic [6:0] ADDR_LAMBDA_LO    = 7'h04;
  localparam logic [6:0] ADDR_LAMBDA_HI    = 7'h05;
  localparam logic [6:0] ADDR_DAMPING      = 7'h06;
  localparam logic [6:0] ADDR_CONTROL      = 7'h07;
  localparam logic [6:0] ADDR_COMMIT       = 7'h08;
  localparam logic [6:0] ADDR_STATUS       = 7'h09;
  localparam logic [6:0] ADDR_FRAMES       = 7'h0A;
  localparam logic [6:0] ADDR_SB_CYCLES_LO = 7'h0B;
  localparam logic [6:0] ADDR_SB_CYCLES_HI = 7'h0C;
  localparam logic [6:0] ADDR_SELECT_LO    = 7'h0D;
  localparam logic [6:0] ADDR_SELECT_MID   = 7'h0E;
  localparam logic [6:0] ADDR_SELECT_HI    = 7'h0F;

  // Reset set, 1920x1080
  localparam logic [9:0]  RESET_WIDTH8   = 10'd240;
  localparam logic [9:0]  RESET_HEIGHT8  = 10'd135;
  localparam logic [9:0]  RESET_SB_COUNT = 10'd510;
  localparam logic [15:0] SB_LIMIT       = 16'd512;

  logic        aligned;
  logic        take;
  logic [1:0]  byte_index;
  logic        serve;
  logic        write;
  logic [6:0]  address;
  logic        access;
  logic        write_access;

  logic [9:0]  shadow_width8;
  logic [9:0]  shadow_height8;
  logic [15:0] shadow_lambda;
  logic [1:0]  shadow_damping;
  logic        shadow_enable;

  logic [7:0]  sb_columns;
  logic [7:0]  sb_rows;
  logic [15:0] sb_total;
  logic        commit_legal;
  logic        commit_write;
  logic        commit_accept;

  logic        committed;
  logic [9:0]  commit_width8;
  logic [9:0]  commit_height8;
  logic [15:0] commit_lambda;
  logic [1:0]  commit_damping;
  logic        commit_enable;
  logic [9:0]  commit_sb_count;

  logic        status_refused;
  logic        status_copied;
  logic        commit_since_capture;
  logic [7:0]  frames;
  logic [15:0] sb_cycles;
  logic [23:0] select_cycles;

  logic        request_sync;
  logic        capture;
  logic        release_ack;

  logic [7:0]  read_value;
  logic [7:0]  write_mask;
  logic [7:0]  response;
  logic [7:0]  forward_data;

  // Find the packet boundaries
  // After a reset the node stays out of step until it sees an idle cycle,
  // so the tail of a packet that was passing is dropped. An idle input at
  // the last reset edge counts, to keep the quiet time after the release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= !in_valid;
    end else if (!in_valid) begin
      aligned <= 1'b1;
    end
  end

  assign take = in_valid && aligned;

  // Track packet bytes
  // Every idle cycle restarts the count. Bytes beyond the third stay at
  // index 3 and pass unchanged.
  assign access       = take && byte_index == 2'd2 && serve;
  assign write_access = access && write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_index <= 2'd0;
      serve      <= 1'b0;
      write      <= 1'b0;
      address    <= 7'h00;
    end else if (!take) begin
      byte_index <= 2'd0;
    end else begin
      case (byte_index)
        2'd0: begin
          serve      <= !in_data[7] && in_data[6:0] == 7'h00;
          byte_index <= 2'd1;
        end
        2'd1: begin
          write      <= in_data[7];
          address    <= in_data[6:0];
          byte_index <= 2'd2;
        end
        default: begin
          byte_index <= 2'd3;
        end
      endcase
    end
  end

  // Write the shadow set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_width8  <= RESET_WIDTH8;
      shadow_height8 <= RESET_HEIGHT8;
      shadow_lambda  <= 16'h0000;
      shadow_damping <= 2'd0;
      shadow_enable  <= 1'b0;
    end else if (write_access) begin
      case (address)
        ADDR_WIDTH_LO:  shadow_width8[7:0]  <= in_data;
        ADDR_WIDTH_HI:  shadow_width8[9:8]  <= in_data[1:0];
        ADDR_HEIGHT_LO: shadow_height8[7:0] <= in_data;
        ADDR_HEIGHT_HI: shadow_height8[9:8] <= in_data[1:0];
        ADDR_LAMBDA_LO: shadow_lambda[7:0]  <= in_data;
        ADDR_LAMBDA_HI: shadow_lambda[15:8] <= in_data;
        ADDR_DAMPING:   shadow_damping      <= in_data[1:0];
        ADDR_CONTROL:   shadow_enable       <= in_data[0];
        default: ;
      endcase
    end
  end

  // Check the superblock count of the shadow set
  assign sb_columns   = 8'(({1'b0, shadow_width8} + 11'd7) >> 3);
  assign sb_rows      = 8'(({1'b0, shadow_height8} + 11'd7) >> 3);
  assign sb_total     = sb_columns * sb_rows;
  assign commit_legal = shadow_width8 != 10'd0 && shadow_height8 != 10'd0 && sb_total <= SB_LIMIT;

  assign commit_write  = write_access && address == ADDR_COMMIT;
  assign commit_accept = commit_write && commit_legal;

  // Commit the shadow set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed       <= 1'b0;
      commit_width8   <= RESET_WIDTH8;
      commit_height8  <= RESET_HEIGHT8;
      commit_lambda   <= 16'h0000;
      commit_damping  <= 2'd0;
      commit_enable   <= 1'b0;
      commit_sb_count <= RESET_SB_COUNT;
    end else if (commit_accept) begin
      committed       <= 1'b1;
      commit_width8   <= shadow_width8;
      commit_height8  <= shadow_height8;
      commit_lambda   <= shadow_lambda;
      commit_damping  <= shadow_damping;
      commit_enable   <= shadow_enable;
      commit_sb_count <= sb_total[9:0];
    end
  end

  // Synchronise the core's request
  // The synchroniser is left out of the ring reset, so that the first cycle
  // after a ring reset already sees the request as it stands.
  cdef_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (copy_request),
    .sync_out (request_sync)
  );

  assign capture     = request_sync && !copy_ack;
  assign release_ack = !request_sync && copy_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_ack <= 1'b0;
    end else begin
      copy_ack <= request_sync;
    end
  end

  // Capture the committed set for the core
  // The capture has no reset term. A reset asserted near an edge can then
  // only cut the acknowledge, never the capture of some bits of the set, so
  // an acknowledge that the core sees always comes with a whole set.
  always_ff @(posedge clk) begin
    if (capture) begin
      set_valid    <= committed;
      set_width8   <= commit_width8;
      set_height8  <= commit_height8;
      set_lambda   <= commit_lambda;
      set_damping  <= commit_damping;
      set_enable   <= commit_enable;
      set_sb_count <= commit_sb_count;
    end
  end

  // Capture the core status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames        <= 8'h00;
      sb_cycles     <= 16'h0000;
      select_cycles <= 24'h000000;
    end else if (capture) begin
      frames        <= core_frames;
      sb_cycles     <= core_sb_cycles;
      select_cycles <= core_select_cycles;
    end
  end

  // Update the status bits
  // A commit in the cycle of a capture is not in that copy, so it still
  // counts as a commit since the capture.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_refused       <= 1'b0;
      status_copied        <= 1'b0;
      commit_since_capture <= 1'b0;
    end else begin
      if (commit_write) begin
        status_refused <= !commit_legal;
      end

      if (commit_accept) begin
        commit_since_capture <= 1'b1;
      end else if (capture) begin
        commit_since_capture <= 1'b0;
      end

      if (commit_accept) begin
        status_copied <= 1'b0;
      end else if (release_ack && copy_taken && set_valid && !commit_since_capture) begin
        status_copied <= 1'b1;
      end
    end
  end

  // Read the addressed register
  always_comb begin
    case (address)
      ADDR_WIDTH_LO:     read_value = shadow_width8[7:0];
      ADDR_WIDTH_HI:     read_value = {6'd0, shadow_width8[9:8]};
      ADDR_HEIGHT_LO:    read_value = shadow_height8[7:0];
      ADDR_HEIGHT_HI:    read_value = {6'd0, shadow_height8[9:8]};
      ADDR_LAMBDA_LO:    read_value = shadow_lambda[7:0];
      ADDR_LAMBDA_HI:    read_value = shadow_lambda[15:8];
      ADDR_DAMPING:      read_value = {6'd0, shadow_damping};
      ADDR_CONTROL:      read_value = {7'd0, shadow_enable};
      ADDR_STATUS:       read_value = {5'd0, status_copied, committed, status_refused};
      ADDR_FRAMES:       read_value = frames;
      ADDR_SB_CYCLES_LO: read_value = sb_cycles[7:0];
      ADDR_SB_CYCLES_HI: read_value = sb_cycles[15:8];
      ADDR_SELECT_LO:    read_value = select_cycles[7:0];
      ADDR_SELECT_MID:   read_value = select_cycles[15:8];
      ADDR_SELECT_HI:    read_value = select_cycles[23:16];
      default:           read_value = 8'h00;
    endcase
  end

  // Mask a written value to the register's width
  always_comb begin
    case (address)
      ADDR_WIDTH_LO:  write_mask = 8'hFF;
      ADDR_WIDTH_HI:  write_mask = 8'h03;
      ADDR_HEIGHT_LO: write_mask = 8'hFF;
      ADDR_HEIGHT_HI: write_mask = 8'h03;
      ADDR_LAMBDA_LO: write_mask = 8'hFF;
      ADDR_LAMBDA_HI: write_mask = 8'hFF;
      ADDR_DAMPING:   write_mask = 8'h03;
      ADDR_CONTROL:   write_mask = 8'h01;
      default:        write_mask = 8'h00;
    endcase
  end

  // Read-only registers answer a write with their value
  assign response = write && address < ADDR_COMMIT ? in_data & write_mask : read_value;

  // Pass the byte on, changed where the packet is served
  always_comb begin
    forward_data = in_data;
    if (byte_index == 2'd0 && !in_data[7]) begin
      if (in_data[6:0] == 7'h00) begin
        forward_data = 8'h80;
      end else begin
        forward_data = {1'b0, in_data[6:0] - 7'd1};
      end
    end else if (byte_index == 2'd2 && serve) begin
      forward_data = response;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 8'h00;
    end else begin
      out_valid <= take;
      if (take) begin
        out_data <= forward_data;
      end
    end
  end

endmodule
