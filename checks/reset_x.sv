// Control outputs after reset, from an unknown start

`timescale 1ns/1ps

module reset_x_tb;

  localparam int HOLD_CYCLES = 6;
  localparam int SETTLE_CYCLES = 3;
  localparam int RUN_CYCLES = 40;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         recon_ready;
  logic         source_ready;
  logic         preset_valid;
  logic         preset_first;
  logic         preset_last;
  logic [63:0]  preset_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [16:0]  scan_out;

  bit           core_watch = 1'b0;
  bit           ring_watch = 1'b0;
  int           core_samples = 0;
  int           ring_samples = 0;
  int           unknowns = 0;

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
    .preset_first   (preset_first),
    .preset_last    (preset_last),
    .preset_data    (preset_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  always #0.481 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Check the outputs of each domain on every falling edge once it is watched
  always @(negedge clk) begin
    if (core_watch) begin
      core_samples++;
      if ($isunknown({recon_ready, source_ready, preset_valid, preset_first, preset_last, scan_out})) begin
        unknowns++;
        $error("reset_x_tb: at %0.3f ns recon_ready %b, source_ready %b, preset_valid %b, preset_first %b, preset_last %b, scan_out %h",
               $realtime, recon_ready, source_ready, preset_valid, preset_first, preset_last, scan_out);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watch) begin
      ring_samples++;
      if ($isunknown({ring_out_valid, scan_out})) begin
        unknowns++;
        $error("reset_x_tb: at %0.3f ns ring_out_valid %b, scan_out %h", $realtime, ring_out_valid, scan_out);
      end
    end
  end

  // Assert a core reset, watch from three cycles on, and release it
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    core_watch = 1'b1;
    repeat (HOLD_CYCLES - SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    ring_watch = 1'b1;
    repeat (HOLD_CYCLES - SETTLE_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  initial begin
    // Start both resets together from an unknown state
    $display("reset_x_tb: both resets asserted at power-up");
    #0.1;
    $display("reset_x_tb: at start recon_ready %b, source_ready %b, preset_valid %b, preset_first %b, preset_last %b, ring_out_valid %b",
             recon_ready, source_ready, preset_valid, preset_first, preset_last, ring_out_valid);
    fork
      core_reset();
      ring_reset();
    join
    $display("reset_x_tb: both resets released at %0.3f ns", $realtime);
    repeat (RUN_CYCLES) @(posedge ring_clk);

    // Reset each domain again on its own while the other runs
    $display("reset_x_tb: core reset alone at %0.3f ns", $realtime);
    core_reset();
    repeat (RUN_CYCLES) @(posedge clk);
    $display("reset_x_tb: ring reset alone at %0.3f ns", $realtime);
    ring_reset();
    repeat (RUN_CYCLES / 4) @(posedge ring_clk);

    $display("reset_x_tb: %0d core and %0d ring samples, %0d with X or Z", core_samples, ring_samples, unknowns);
    if (unknowns != 0 || core_samples == 0 || ring_samples == 0) begin
      $error("reset_x_tb: FAIL");
    end else begin
      $display("reset_x_tb: PASS");
    end
    $finish;
  end

endmodule
