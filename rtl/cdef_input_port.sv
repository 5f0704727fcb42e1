// Input port

module cdef_input_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [127:0] in_data,
  input  logic         frame_enable,
  input  logic         frame_open,
  input  logic         frame_end,
  input  logic [17:0]  beat_total,
  output logic         opened,
  output logic         out_valid,
  input  logic         out_take,
  output logic [127:0] out_data
);

  typedef enum logic [1:0] {
    WAIT_FIRST,
    TAKING,
    FINISHED
  } port_state_t;

  port_state_t state;
  port_state_t state_next;
  logic [17:0] beat_count;
  logic [17:0] beat_count_next;
  logic [1:0]  fill;
  logic [1:0]  fill_next;
  logic [127:0] entry_head;
  logic [127:0] entry_tail;
  logic        transfer;
  logic        store;
  logic        allow_next;

  // Classify the incoming beat
  assign transfer = in_valid && in_ready;
  assign opened = transfer && (state == WAIT_FIRST) && in_first;
  assign store = transfer && ((state == TAKING) || opened);

  // Count the frame's beats
  always_comb begin
    state_next = state;
    beat_count_next = beat_count;
    if (frame_end) begin
      state_next = WAIT_FIRST;
      beat_count_next = '0;
    end else begin
      case (state)
        WAIT_FIRST: begin
          if (opened) begin
            state_next = TAKING;
            beat_count_next = 18'd1;
          end
        end
        TAKING: begin
          if (transfer) begin
            beat_count_next = beat_count + 18'd1;
          end
        end
        default: begin
          state_next = FINISHED;
        end
      endcase
      if ((state_next == TAKING) && (beat_count_next == beat_total)) begin
        state_next = FINISHED;
      end
    end
  end

  // Decide whether the next cycle may take a beat
  assign fill_next = fill + {1'b0, store} - {1'b0, out_take};
  assign allow_next = (state_next == TAKING) || ((state_next == WAIT_FIRST) && !frame_end && (frame_enable || frame_open));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_FIRST;
      beat_count <= '0;
      fill <= '0;
      in_ready <= 1'b0;
    end else begin
      state <= state_next;
      beat_count <= beat_count_next;
      fill <= fill_next;
      in_ready <= allow_next && (fill_next != 2'd2);
    end
  end

  // Hold up to two beats
  always_ff @(posedge clk) begin
    if (out_take) begin
      if (store && (fill == 2'd1)) begin
        entry_head <= in_data;
      end else begin
        entry_head <= entry_tail;
      end
      if (store && (fill == 2'd2)) begin
        entry_tail <= in_data;
      end
    end else if (store) begin
      if (fill == 2'd0) begin
        entry_head <= in_data;
      end else begin
        entry_tail <= in_data;
      end
    end
  end

  assign out_valid = (fill != 2'd0);
  assign out_data = entry_head;

endmodule
