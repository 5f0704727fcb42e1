// Input port

module cdef_input_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [127:0] in_data,
  input  logic         pair_first,
  input  logic         frame_enable,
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
  logic        final_beat;
  logic        transfer;
  logic        accept;
  logic        wait_ready;

  logic         pin_valid;
  logic         pin_valid_next;
  logic [127:0] pin_data;
  logic         pin_move;
  logic [1:0]   fill;
  logic [1:0]   fill_next;
  logic         write_slot;
  logic         read_slot;
  logic [127:0] entry [2];

  // Classify the incoming beat
  assign transfer = in_valid && in_ready;
  assign opened = transfer && (state == WAIT_FIRST) && in_first;
  assign accept = (state == TAKING) || ((state == WAIT_FIRST) && in_first);
  assign final_beat = (state == TAKING) ? (beat_count + 18'd1 == beat_total) : (beat_total == 18'd1);

  // Count the frame's beats
  always_comb begin
    state_next = state;
    if (frame_end) begin
      state_next = WAIT_FIRST;
    end else if (state == FINISHED) begin
      state_next = FINISHED;
    end else if (transfer && accept) begin
      state_next = final_beat ? FINISHED : TAKING;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_end) begin
      beat_count <= '0;
    end else if (transfer && accept) begin
      beat_count <= beat_count + 18'd1;
    end
  end

  // Register the beat at the pin, then move it into the skid buffer
  assign pin_move = pin_valid && (fill != 2'd2);
  assign pin_valid_next = in_ready ? (in_valid && accept) : (pin_valid && !pin_move);
  assign fill_next = fill + {1'b0, pin_move} - {1'b0, out_take};

  // Decide whether the next cycle may take a beat
  // While waiting, ready rises only for the beat already at the pin: a beat
  // without the first flag, or a first beat while the other port holds one
  // too. Both ports then take their first beats at the same edge, because
  // a producer holds a beat until it is taken.
  assign wait_ready = frame_enable && !in_ready && in_valid && (!in_first || pair_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_FIRST;
      pin_valid <= 1'b0;
      fill <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      state <= state_next;
      pin_valid <= pin_valid_next;
      fill <= fill_next;
      write_slot <= write_slot ^ pin_move;
      read_slot <= read_slot ^ out_take;
      if (state_next == TAKING) begin
        in_ready <= !(pin_valid_next && (fill_next == 2'd2));
      end else begin
        in_ready <= (state_next == WAIT_FIRST) && !frame_end && wait_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      pin_data <= in_data;
    end
  end

  // Hold up to two beats behind the pin register
  always_ff @(posedge clk) begin
    if (pin_move) begin
      entry[write_slot] <= pin_data;
    end
  end

  assign out_valid = (fill != 2'd0);
  assign out_data = entry[read_slot];

endmodule
