// Preset output

module cdef_preset_out (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [9:0]    sb_count,
  input  logic          result_start,
  input  logic [25:0]   result_error,
  input  logic [27:0]   result_cost,
  input  logic [1:0]    result_count,
  input  logic [95:0]   result_presets,
  output logic          pair_read,
  output logic [7:0]    pair_address,
  input  logic          pair_valid,
  input  logic [5:0]    pair_index,
  output logic          preset_valid,
  input  logic          preset_ready,
  output logic          preset_first,
  output logic          preset_last,
  output logic [63:0]   preset_data,
  output logic          done
);

  // A pair read reaches the queue three cycles after it is issued. Two
  // more entries let reads run on while the output waits.
  localparam int DEPTH = 5;

  logic         reading;
  logic         sending;
  logic [4:0]   index_beats;
  logic [7:0]   last_pair;
  logic [5:0]   last_beat;
  logic [5:0]   beat;
  logic [7:0]   next_pair;
  logic [2:0]   reserved;
  logic         issue;
  logic [5:0]   queue [DEPTH];
  logic [5:0]   queue_shifted [DEPTH];
  logic [2:0]   queue_count;
  logic [2:0]   queue_slot;
  logic         pop;
  logic [47:0]  assembly;
  logic [63:0]  index_data;
  logic [3:0]   assembly_count;
  logic         header;
  logic         push;
  logic [3:0]   preset_count;
  logic [15:0]  preset_field [8];
  logic [63:0]  header_data;
  logic [65:0]  beat_next;
  logic         spare_valid;
  logic [65:0]  spare;
  logic         take;
  logic         advance;

  // Count the beats of this frame
  assign index_beats = 5'((sb_count - 10'd1) >> 4);
  assign last_pair = {index_beats, 3'b111};
  assign last_beat = 6'd3 + {1'b0, index_beats};

  // Issue pair reads while the queue has room for their data
  assign issue = reading && reserved != 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      pair_read <= 1'b0;
    end else begin
      if (result_start) begin
        reading <= 1'b1;
      end else if (issue && next_pair == last_pair) begin
        reading <= 1'b0;
      end
      pair_read <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (result_start) begin
      next_pair <= 8'd0;
    end else if (issue) begin
      next_pair <= next_pair + 8'd1;
    end
    if (issue) begin
      pair_address <= next_pair;
    end
  end

  // Count reads in flight and queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else if (issue && !pop) begin
      reserved <= reserved + 3'd1;
    end else if (!issue && pop) begin
      reserved <= reserved - 3'd1;
    end
  end

  // Queue the returning index pairs, the oldest in entry 0
  assign queue_slot = queue_count - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else if (pair_valid && !pop) begin
      queue_count <= queue_count + 3'd1;
    end else if (!pair_valid && pop) begin
      queue_count <= queue_count - 3'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      queue_shifted[i] = queue[i+1];
    end
    queue_shifted[DEPTH-1] = queue[DEPTH-1];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pair_valid && queue_slot == 3'(i)) begin
        queue[i] <= pair_index;
      end else if (pop) begin
        queue[i] <= queue_shifted[i];
      end
    end
  end

  // Gather eight pairs into a beat, lowest superblock in the low bits.
  // An index takes four bits of the beat, the top one zero.
  assign header = beat < 6'd3;
  assign push = sending && !spare_valid && (header || assembly_count == 4'd8);
  assign pop = queue_count != 3'd0 && (assembly_count != 4'd8 || (push && !header));

  always_ff @(posedge clk) begin
    if (pop) begin
      assembly <= {queue[0], assembly[47:6]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_count <= 4'd0;
    end else if (push && !header) begin
      assembly_count <= {3'd0, pop};
    end else if (pop) begin
      assembly_count <= assembly_count + 4'd1;
    end
  end

  // Form the header beats
  assign preset_count = 4'd1 << result_count;

  for (genvar p = 0; p < 8; p++) begin : g_preset
    assign preset_field[p] = (4'(p) < preset_count) ? {4'd0, result_presets[12*p +: 12]} : 16'd0;
  end

  always_comb begin
    case (beat[1:0])
      2'd0: header_data = {preset_count, result_cost, 6'd0, result_error};
      2'd1: header_data = {preset_field[3], preset_field[2], preset_field[1], preset_field[0]};
      default: header_data = {preset_field[7], preset_field[6], preset_field[5], preset_field[4]};
    endcase
  end

  for (genvar i = 0; i < 16; i++) begin : g_index
    assign index_data[4*i +: 4] = {1'b0, assembly[3*i +: 3]};
  end

  assign beat_next = {beat == 6'd0, beat == last_beat, header ? header_data : index_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= 6'd0;
    end else if (result_start) begin
      sending <= 1'b1;
      beat <= 6'd0;
    end else if (push) begin
      sending <= beat != last_beat;
      beat <= beat + 6'd1;
    end
  end

  // Hold each beat in the output register until it is taken. A spare
  // register takes the beat pushed while the output waits, so that
  // preset_ready reaches only these two registers.
  assign take = preset_valid && preset_ready;
  assign advance = !preset_valid || preset_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preset_valid <= 1'b0;
      preset_first <= 1'b0;
      preset_last <= 1'b0;
      preset_data <= 64'd0;
      spare_valid <= 1'b0;
    end else begin
      if (advance && spare_valid) begin
        preset_valid <= 1'b1;
        {preset_first, preset_last, preset_data} <= spare;
      end else if (advance && push) begin
        preset_valid <= 1'b1;
        {preset_first, preset_last, preset_data} <= beat_next;
      end else if (advance) begin
        preset_valid <= 1'b0;
      end
      if (advance) begin
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      spare <= beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= take && preset_last;
    end
  end

endmodule
