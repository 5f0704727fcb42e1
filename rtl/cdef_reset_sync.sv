// Reset synchroniser

module cdef_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic [STAGES-1:0] stage_qn;
  logic [STAGES-1:0] stage_d;
  logic              release_n;
  logic              retime_qn;
  logic              retime_n;

  // Stages alternate between the cell's two asynchronous inputs, because
  // the cell has only QN. An even stage reads 1 in reset and 0 once
  // released, an odd stage 0 in reset and 1 once released.
  assign stage_d[0] = 1'b1;

  for (genvar i = 1; i < STAGES; i++) begin : g_chain
    assign stage_d[i] = stage_qn[i-1];
  end

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    if (i % 2 == 0) begin : g_even
      DFFASRHQNx1_ASAP7_75t_L u_flop (
        .CLK    (clk),
        .D      (stage_d[i]),
        .RESETN (async_rst_n),
        .SETN   (1'b1),
        .QN     (stage_qn[i])
      );
    end else begin : g_odd
      DFFASRHQNx1_ASAP7_75t_L u_flop (
        .CLK    (clk),
        .D      (stage_d[i]),
        .RESETN (1'b1),
        .SETN   (async_rst_n),
        .QN     (stage_qn[i])
      );
    end
  end

  if (STAGES % 2 == 0) begin : g_out_odd
    assign release_n = stage_qn[STAGES-1];
  end else begin : g_out_even
    assign release_n = ~stage_qn[STAGES-1];
  end

  // Retime the assertion to the clock
  // Two plain flops follow the chain, so the reset reaches the logic and the
  // port gates only at a rising edge, however rst_n falls. They are cells
  // here because synthesis would merge equal registers of the synchronisers,
  // and a flop inside this wrapper stays out of the scan chains.
  DFFHQNx1_ASAP7_75t_L u_retime0 (
    .CLK (clk),
    .D   (release_n),
    .QN  (retime_qn)
  );

  DFFHQNx1_ASAP7_75t_L u_retime1 (
    .CLK (clk),
    .D   (retime_qn),
    .QN  (retime_n)
  );

  // Hold the reset inactive in test
  assign sync_rst_n = retime_n | scan_mode;

endmodule
