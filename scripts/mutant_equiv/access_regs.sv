// ----------------------------------------------------------------------------
// access_regs.sv
// Register bank against its access-address mutant
// ----------------------------------------------------------------------------

module access_regs (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         rst_ring_core,
  input  logic         handshake_clear_sync,
  input  logic         request_sync,
  input  logic         request_write,
  input  logic [7:0]   request_address,
  input  logic [7:0]   request_data,
  input  logic         stat_busy,
  input  logic         stat_done,
  input  logic [12:0]  res_delay,
  input  logic [3:0]   res_bin,
  input  logic [15:0]  res_peak,
  input  logic [15:0]  res_mean,
  input  logic [17:0]  res_re,
  input  logic [17:0]  res_im
);

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic         design_acknowledge;
  logic [7:0]   design_read_data;
  logic [511:0] design_uw;
  logic [2:0]   design_frames;
  logic         design_start;
  logic         design_stop;

  logic         mutant_acknowledge;
  logic [7:0]   mutant_read_data;
  logic [511:0] mutant_uw;
  logic [2:0]   mutant_frames;
  logic         mutant_start;
  logic         mutant_stop;

  acq_regs u_design (
    .clk_core             (clk_core),
    .rst_core             (rst_core),
    .rst_ring_core        (rst_ring_core),
    .handshake_clear_sync (handshake_clear_sync),
    .request_sync         (request_sync),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .acknowledge_toggle   (design_acknowledge),
    .read_data            (design_read_data),
    .uw                   (design_uw),
    .cfg_frames           (design_frames),
    .cmd_start            (design_start),
    .cmd_stop             (design_stop),
    .stat_busy            (stat_busy),
    .stat_done            (stat_done),
    .res_delay            (res_delay),
    .res_bin              (res_bin),
    .res_peak             (res_peak),
    .res_mean             (res_mean),
    .res_re               (res_re),
    .res_im               (res_im)
  );

  acq_regs_mutant u_mutant (
    .clk_core             (clk_core),
    .rst_core             (rst_core),
    .rst_ring_core        (rst_ring_core),
    .handshake_clear_sync (handshake_clear_sync),
    .request_sync         (request_sync),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .acknowledge_toggle   (mutant_acknowledge),
    .read_data            (mutant_read_data),
    .uw                   (mutant_uw),
    .cfg_frames           (mutant_frames),
    .cmd_start            (mutant_start),
    .cmd_stop             (mutant_stop),
    .stat_busy            (stat_busy),
    .stat_done            (stat_done),
    .res_delay            (res_delay),
    .res_bin              (res_bin),
    .res_peak             (res_peak),
    .res_mean             (res_mean),
    .res_re               (res_re),
    .res_im               (res_im)
  );

  // --------------------------------------------------------------------------
  // Hold rule
  // --------------------------------------------------------------------------

  // While a request is pending at the core end and no clear acts, the
  // request fields keep the value that the last clk_core edge sampled.
  // access_hold.sv proves that the ring node keeps this rule.
  logic        pending_q = 1'b0;
  logic [16:0] request_q = '0;
  logic [16:0] request_now;

  assign request_now = {request_write, request_address, request_data};

  always_ff @(posedge clk_core) begin
    pending_q <= request_sync != design_acknowledge
                 && !(rst_core || rst_ring_core || handshake_clear_sync);
    request_q <= request_now;
  end

`ifndef NO_HOLD_RULE
  always_comb begin
    if (pending_q)
      assume (request_now == request_q);
  end
`endif

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    assert (design_acknowledge == mutant_acknowledge);
    assert (design_read_data == mutant_read_data);
    assert (design_uw == mutant_uw);
    assert (design_frames == mutant_frames);
    assert (design_start == mutant_start);
    assert (design_stop == mutant_stop);
  end

endmodule
