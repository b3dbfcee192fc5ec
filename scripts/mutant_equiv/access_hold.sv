// ----------------------------------------------------------------------------
// access_hold.sv
// Ring node holds each request while the core end uses it
// ----------------------------------------------------------------------------

module access_hold #(
  parameter int RING_HALF   = 1,
  parameter int RESET_EDGES = 4
)
(
  (* gclk *) input logic step,
  input  logic           ring_toggle,
  input  logic           core_reset_request,
  input  logic           ring_reset_request,
  input  logic [7:0]     ring_in_data,
  input  logic           ring_in_valid,
  input  logic           stat_busy,
  input  logic           stat_done,
  input  logic [12:0]    res_delay,
  input  logic [3:0]     res_bin,
  input  logic [15:0]    res_peak,
  input  logic [15:0]    res_mean,
  input  logic [17:0]    res_re,
  input  logic [17:0]    res_im
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk_core toggles in every step. clk_ring may toggle once it has held
  // its level for RING_HALF steps, so its period is at least one clk_core
  // period, in any phase and with any jitter. This covers the 10:1 ratio
  // of the functional clocks and the one clk_scan of scan shift.
  logic       clk_core  = 1'b0;
  logic       clk_ring  = 1'b0;
  logic [4:0] ring_held = '0;
  logic       ring_may_toggle;
  logic       ring_rise;

  assign ring_may_toggle = ring_toggle && ring_held >= RING_HALF - 1;
  assign ring_rise       = ring_may_toggle && !clk_ring;

  always_ff @(posedge step) begin
    clk_core <= !clk_core;
    if (ring_may_toggle) begin
      clk_ring  <= !clk_ring;
      ring_held <= '0;
    end else if (ring_held < RING_HALF - 1) begin
      ring_held <= ring_held + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // A reset starts in any step and ends only after RESET_EDGES clk_ring
  // edges have sampled it, which is the minimum length of the Interface.
  logic       rst_core_n        = 1'b0;
  logic       rst_ring_n        = 1'b0;
  logic [2:0] core_reset_edges  = '0;
  logic [2:0] ring_reset_edges  = '0;

  always_ff @(posedge step) begin
    if (rst_core_n) begin
      if (core_reset_request) begin
        rst_core_n       <= 1'b0;
        core_reset_edges <= '0;
      end
    end else begin
      if (ring_rise && core_reset_edges < RESET_EDGES)
        core_reset_edges <= core_reset_edges + 1'b1;
      if (core_reset_edges >= RESET_EDGES && !core_reset_request)
        rst_core_n <= 1'b1;
    end

    if (rst_ring_n) begin
      if (ring_reset_request) begin
        rst_ring_n       <= 1'b0;
        ring_reset_edges <= '0;
      end
    end else begin
      if (ring_rise && ring_reset_edges < RESET_EDGES)
        ring_reset_edges <= ring_reset_edges + 1'b1;
      if (ring_reset_edges >= RESET_EDGES && !ring_reset_request)
        rst_ring_n <= 1'b1;
    end
  end

  logic rst_core;
  logic rst_ring;
  logic rst_core_ring;
  logic rst_ring_core;

  acq_reset_sync u_rst_sync_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  acq_reset_sync u_rst_sync_ring (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .rst   (rst_ring)
  );

  acq_reset_sync u_rst_sync_core_ring (
    .clk   (clk_ring),
    .rst_n (rst_core_n),
    .rst   (rst_core_ring)
  );

  acq_reset_sync u_rst_sync_ring_core (
    .clk   (clk_core),
    .rst_n (rst_ring_n),
    .rst   (rst_ring_core)
  );

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------

  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [511:0] uw;
  logic [2:0]   cfg_frames;
  logic         cmd_start;
  logic         cmd_stop;

  acq_ring u_ring (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core       (rst_core),
    .rst_ring       (rst_ring),
    .rst_core_ring  (rst_core_ring),
    .rst_ring_core  (rst_ring_core),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .uw             (uw),
    .cfg_frames     (cfg_frames),
    .cmd_start      (cmd_start),
    .cmd_stop       (cmd_stop),
    .stat_busy      (stat_busy),
    .stat_done      (stat_done),
    .res_delay      (res_delay),
    .res_bin        (res_bin),
    .res_peak       (res_peak),
    .res_mean       (res_mean),
    .res_re         (res_re),
    .res_im         (res_im)
  );

  // --------------------------------------------------------------------------
  // Hold rule
  // --------------------------------------------------------------------------

  // Same rule as the assumption of access_regs.sv, checked in every step
  logic        pending_q = 1'b0;
  logic [16:0] request_q = '0;
  logic [16:0] request_now;

  assign request_now = {u_ring.request_write, u_ring.request_address, u_ring.request_data};

  always_ff @(posedge clk_core) begin
    pending_q <= u_ring.request_sync != u_ring.acknowledge_toggle
                 && !(rst_core || rst_ring_core || u_ring.handshake_clear_sync);
    request_q <= request_now;
  end

  always_comb begin
    if (pending_q)
      assert (request_now == request_q);
  end

  // Reachable accesses
`ifdef COVER
  always_comb begin
    cover (u_ring.u_regs.applied && u_ring.request_write && u_ring.request_address == 8'h41);
    cover (ring_out_valid && u_ring.u_node.reply_count == 2'd2 && !u_ring.request_write);
    cover (cmd_start);
  end
`endif

endmodule
