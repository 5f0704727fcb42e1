// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CORE_CHAINS = 16,
  parameter int CHAINS = 17,
  parameter int COMPARED = 256,
  parameter int HISTORY = 65536
);

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              ring_rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              recon_ready;
  logic              source_ready;
  logic              preset_valid;
  logic              preset_last;
  logic [63:0]       preset_data;
  logic              ring_out_valid;
  logic [7:0]        ring_out_data;

  logic [23:0]       expected [CHAINS];
  int                length [CHAINS];
  logic [3:0]        polarity [CHAINS];
  bit                history [CHAINS][HISTORY];
  logic [31:0]       lfsr [CHAINS];
  int                compared [CHAINS];
  int                errors [CHAINS][2];
  int                first_error [CHAINS][2];
  int                core_cycle = 0;
  int                ring_cycle = 0;
  int                longest = 0;
  string             table_file;

  cdef_search dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .recon_valid    (1'b0),
    .recon_ready    (recon_ready),
    .recon_first    (1'b0),
    .recon_data     (128'd0),
    .source_valid   (1'b0),
    .source_ready   (source_ready),
    .source_first   (1'b0),
    .source_data    (128'd0),
    .preset_valid   (preset_valid),
    .preset_ready   (1'b1),
    .preset_last    (preset_last),
    .preset_data    (preset_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run the ring clock at a period of its own, so that a chain on the wrong clock slips
  always #0.5 clk = ~clk;
  always #0.85 ring_clk = ~ring_clk;

  // Read the expected length and polarity of each chain
  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift_tb: no +chains=FILE given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = 'x;
    end
    $readmemh(table_file, expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expected[chain])) begin
        $fatal(1, "scan_shift_tb: %s gives no entry for chain %0d", table_file, chain);
      end
      length[chain] = int'(expected[chain][23:4]);
      polarity[chain] = expected[chain][3:0];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      first_error[chain] = '{-1, -1};
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (longest >= HISTORY) begin
      $fatal(1, "scan_shift_tb: a chain of %0d flops is longer than the history of %0d bits", longest, HISTORY);
    end
    $display("scan_shift_tb: shifting %0d chains, the longest %0d flops", CHAINS, longest);
  end

  // Release both resets after a few cycles
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // Compare one chain's output with either polarity and drive its next input bit.
  // The history is a ring, because a queue in an array of queues lost its
  // entries in Verilator.
  function automatic void shift(int chain, int cycle);
    bit next;
    if (cycle >= length[chain] && compared[chain] < COMPARED) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (scan_out[chain] !== (history[chain][(cycle - length[chain]) % HISTORY] ^ inverted[0])) begin
          if (first_error[chain][inverted] < 0) begin
            first_error[chain][inverted] = cycle;
          end
          errors[chain][inverted]++;
        end
      end
      compared[chain]++;
    end
    lfsr[chain] ^= lfsr[chain] << 13;
    lfsr[chain] ^= lfsr[chain] >> 17;
    lfsr[chain] ^= lfsr[chain] << 5;
    next = lfsr[chain][0];
    history[chain][cycle % HISTORY] = next;
    scan_in[chain] = next;
  endfunction

  always @(negedge clk) begin
    for (int chain = 0; chain < CORE_CHAINS; chain++) begin
      shift(chain, core_cycle);
    end
    core_cycle++;
    if (core_cycle % 500 == 0) begin
      $display("scan_shift_tb: %0d clk cycles shifted", core_cycle);
    end
  end

  always @(negedge ring_clk) begin
    for (int chain = CORE_CHAINS; chain < CHAINS; chain++) begin
      shift(chain, ring_cycle);
    end
    ring_cycle++;
  end

  // Report once every chain has been compared over its window
  initial begin
    int done;
    int failed;
    wait (longest > 0);
    forever begin
      @(posedge clk);
      done = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        done += int'(compared[chain] >= COMPARED);
      end
      if (done == CHAINS || core_cycle > 2 * (longest + COMPARED) + 100) begin
        break;
      end
    end
    // Take the expected polarity, or where it is unknown the one that fits better
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int side;
      if (polarity[chain] < 2) begin
        side = int'(polarity[chain]);
      end else begin
        side = int'(errors[chain][1] < errors[chain][0]);
      end
      if (compared[chain] < COMPARED) begin
        $display("scan_shift_tb: chain %0d FAIL, only %0d bits compared", chain, compared[chain]);
        failed++;
      end else if (errors[chain][side] != 0) begin
        $display("scan_shift_tb: chain %0d FAIL, %0d of %0d bits differ (polarity %0d), the first at cycle %0d",
                 chain, errors[chain][side], compared[chain], side, first_error[chain][side]);
        failed++;
      end else begin
        $display("scan_shift_tb: chain %0d ok, %0d flops, %0d bits compared, polarity %0d", chain, length[chain],
                 compared[chain], side);
      end
    end
    if (failed != 0) begin
      $display("scan_shift_tb: FAIL, %0d chains", failed);
      $fatal(1);
    end
    $display("scan_shift_tb: PASS");
    $finish;
  end

endmodule
