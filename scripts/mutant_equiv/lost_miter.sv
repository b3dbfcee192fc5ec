// ----------------------------------------------------------------------------
// lost_miter.sv
// Loss-of-lock request of the peak unit against its mutant
// ----------------------------------------------------------------------------

module lost_miter
  import acq_pkg::*;
#(
  parameter int CLOCKS = 0
)
(
  (* gclk *) input logic             step,
  input  logic                       rst_core,
  input  logic                       rst_trk,
  input  logic                       run,
  input  logic                       point_valid,
  input  logic                       point_finish,
  input  logic [DELAY_W-4:0]         point_group,
  input  logic [3:0]                 point_bin,
  input  logic [3:0]                 point_rotation,
  input  logic [LANES*GRID_W-1:0]    point_value,
  input  logic [LANES*HOF_IQ_W-1:0]  point_re,
  input  logic [LANES*HOF_IQ_W-1:0]  point_im,
  input  logic                       hof_lost,
  input  logic                       trk_free
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Four steps make one clk_trk cycle. In func, clk_core rises in steps 1
  // and 3 and clk_trk in step 1. In shift both are clk_scan. The free
  // clk_trk of the control case keeps no relation to clk_core.
  localparam int FUNC  = 0;
  localparam int SHIFT = 1;
  localparam int FREE  = 2;

  logic [1:0] phase = 2'd0;

  always_ff @(posedge step) begin
    phase <= phase + 2'd1;
  end

  logic clk;
  logic clk_trk;

  assign clk = phase[0];

  always_comb begin
    case (CLOCKS)
      SHIFT:   clk_trk = phase[0];
      FREE:    clk_trk = trk_free;
      default: clk_trk = phase == 2'd1 || phase == 2'd2;
    endcase
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic design_request;
  logic mutant_request;

  acq_peak u_design (
    .clk            (clk),
    .clk_trk        (clk_trk),
    .rst_core       (rst_core),
    .rst_trk        (rst_trk),
    .run            (run),
    .point_valid    (point_valid),
    .point_finish   (point_finish),
    .point_group    (point_group),
    .point_bin      (point_bin),
    .point_rotation (point_rotation),
    .point_value    (point_value),
    .point_re       (point_re),
    .point_im       (point_im),
    .handoff_load   (),
    .lost_request   (design_request),
    .res_delay      (),
    .res_bin        (),
    .res_peak       (),
    .res_mean       (),
    .res_re         (),
    .res_im         (),
    .hof_valid      (),
    .hof_delay      (),
    .hof_bin        (),
    .hof_re         (),
    .hof_im         (),
    .hof_peak       (),
    .hof_mean       (),
    .hof_lost       (hof_lost)
  );

  acq_peak_mutant u_mutant (
    .clk            (clk),
    .clk_trk        (clk_trk),
    .rst_core       (rst_core),
    .rst_trk        (rst_trk),
    .run            (run),
    .point_valid    (point_valid),
    .point_finish   (point_finish),
    .point_group    (point_group),
    .point_bin      (point_bin),
    .point_rotation (point_rotation),
    .point_value    (point_value),
    .point_re       (point_re),
    .point_im       (point_im),
    .handoff_load   (),
    .lost_request   (mutant_request),
    .res_delay      (),
    .res_bin        (),
    .res_peak       (),
    .res_mean       (),
    .res_re         (),
    .res_im         (),
    .hof_valid      (),
    .hof_delay      (),
    .hof_bin        (),
    .hof_re         (),
    .hof_im         (),
    .hof_peak       (),
    .hof_mean       (),
    .hof_lost       (hof_lost)
  );

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------

  // The other outputs lie outside the fan-out of lost_pending, the only
  // register that the mutant changes, which lost_fanout.ys checks.
  always_comb begin
    assert (design_request == mutant_request);
  end

endmodule
