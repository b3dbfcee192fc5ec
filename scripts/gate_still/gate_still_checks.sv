// ----------------------------------------------------------------------------
// gate_still_checks.sv
// Region clock gates: each gated clock stays still while its gate is shut
// ----------------------------------------------------------------------------
//
// Bound into acq_engine by the project check `make gate-still` only; the
// sign-off bench does not read it, since a bench there may not reach
// inside the design. A region clock gate latches ENA | SE while its clock
// is low, so the enable and scan_en sampled on the falling edge of
// clk_core_root decide whether the next rising edge may pass. A rising
// edge of the region clock after a shut sample is an error. The counts
// printed at the end show that both cases were seen in the run, so the
// check cannot pass on a run that never parks the engine.

module acq_gate_still (
  input logic clk_core_root,
  input logic scan_en,
  input logic [3:0] enable,
  input logic clk_capture,
  input logic clk_corr,
  input logic clk_fft,
  input logic clk_accum
);

  localparam string REGION [4] = '{"capture", "corr", "fft", "accum"};

  logic [3:0] shut = '0;
  longint     shut_cycles  [4];
  longint     open_edges   [4];
  longint     still_errors [4];

  initial begin
    for (int r = 0; r < 4; r++) begin
      shut_cycles[r]  = 0;
      open_edges[r]   = 0;
      still_errors[r] = 0;
    end
  end

  always @(negedge clk_core_root) begin
    for (int r = 0; r < 4; r++) begin
      shut[r] <= !(enable[r] || scan_en);
    end
  end

  always @(posedge clk_core_root) begin
    for (int r = 0; r < 4; r++) begin
      if (shut[r]) shut_cycles[r]++;
    end
  end

  task automatic region_edge(input int r);
    if (shut[r]) begin
      still_errors[r]++;
      if (still_errors[r] == 1)
        $error("GATE_STILL FAIL: clk_%s rose at %0t ns while its gate was shut", REGION[r], $realtime);
    end else begin
      open_edges[r]++;
    end
  endtask

  always @(posedge clk_capture) region_edge(0);
  always @(posedge clk_corr)    region_edge(1);
  always @(posedge clk_fft)     region_edge(2);
  always @(posedge clk_accum)   region_edge(3);

  final begin
    for (int r = 0; r < 4; r++) begin
      $display("GATE_STILL clk_%s: %0d cycles shut, %0d edges while open, %0d edges while shut",
               REGION[r], shut_cycles[r], open_edges[r], still_errors[r]);
      if (shut_cycles[r] == 0 || open_edges[r] == 0)
        $error("GATE_STILL FAIL: clk_%s was not seen both shut and open", REGION[r]);
    end
  end

endmodule

bind acq_engine acq_gate_still u_gate_still (
  .clk_core_root (clk_core_root),
  .scan_en       (scan_en),
  .enable        ({gate_accum_enable, gate_fft_enable, gate_corr_enable, gate_capture_enable}),
  .clk_capture   (clk_capture),
  .clk_corr      (clk_corr),
  .clk_fft       (clk_fft),
  .clk_accum     (clk_accum)
);
