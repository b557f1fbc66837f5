module control_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_sel,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         core_run,
  output logic         core_soft_reset,
  output logic [13:0]  core_noise_floor,
  output logic         core_clear_flags,
  output logic         bist_start_pulse,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic         bist_busy,
  input  logic         bist_hold_request,
  input  logic [447:0] bist_signature,
  input  logic         overrun,
  input  logic         line_length_error,
  input  logic         link_clk,
  input  logic         link_rst_n,
  output logic         link_restart_request,
  output logic         link_clear_flags,
  input  logic         pixel_fifo_overflow,
  input  logic         streaming
);

  localparam int CHAIN_BITS = 496;

  // after a start or a clear the synchronized status is stale until the request has crossed and the answer has
  // come back. The ring clock is no faster than the core and link clocks, so 7 ring cycles cover both crossings.
  localparam int GUARD_CYCLES = 7;

  logic [CHAIN_BITS-1:0] chain_q;
  logic [CHAIN_BITS-1:0] status_image;
  logic                  sel_q;
  logic                  capture;
  logic                  shift;
  logic                  load;
  logic                  run_q;
  logic                  core_soft_reset_q;
  logic                  link_soft_reset_q;
  logic [13:0]           noise_floor_q;
  logic                  restart_q;
  logic                  update_toggle_q;
  logic                  start_toggle_q;
  logic                  clear_toggle_q;
  logic                  done_q;
  logic                  fail_q;
  logic                  refused_q;
  logic [2:0]            guard_q;
  logic [2:0]            clear_guard_q;
  logic                  start_written;
  logic                  start_accepted;
  logic                  start_refused;
  logic                  clear_written;
  logic [4:0]            core_status;
  logic [1:0]            link_status;
  logic                  busy_view;
  logic                  flags_valid;

  // access phases
  assign capture = ring_sel & ~sel_q;
  assign shift = ring_sel & sel_q;
  assign load = ~ring_sel & sel_q;

  assign start_written = chain_q[3];
  assign start_accepted = load & start_written & chain_q[1];
  assign start_refused = load & start_written & ~chain_q[1];
  assign clear_written = load & chain_q[4];

  // status image
  sync_bit #(.WIDTH(5)) u_core_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({line_length_error, overrun, bist_busy, bist_fail, bist_done}),
    .q     (core_status)
  );

  sync_bit #(.WIDTH(2)) u_link_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({streaming, pixel_fifo_overflow}),
    .q     (link_status)
  );

  assign busy_view = core_status[2] | (guard_q != 3'd0);
  assign flags_valid = (clear_guard_q == 3'd0);

  always_comb begin
    status_image          = '0;
    status_image[0]       = run_q;
    status_image[1]       = core_soft_reset_q;
    status_image[2]       = link_soft_reset_q;
    status_image[29:16]   = noise_floor_q;
    status_image[32]      = done_q;
    status_image[33]      = fail_q;
    status_image[34]      = busy_view;
    status_image[35]      = core_status[3] & flags_valid;
    status_image[36]      = core_status[4] & flags_valid;
    status_image[37]      = link_status[0] & flags_valid;
    status_image[38]      = link_status[1];
    status_image[39]      = refused_q;
    status_image[495:48]  = done_q ? bist_signature : '0;
  end

  // shift chain
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sel_q   <= 1'b0;
      chain_q <= '0;
    end else begin
      sel_q <= ring_sel;
      if (capture) begin
        chain_q <= status_image;
      end else if (shift) begin
        chain_q <= {ring_in, chain_q[CHAIN_BITS-1:1]};
      end
    end
  end

  assign ring_out = chain_q[0];

  // control registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      run_q             <= 1'b0;
      core_soft_reset_q <= 1'b0;
      link_soft_reset_q <= 1'b0;
      noise_floor_q     <= '0;
      restart_q         <= 1'b1;
      update_toggle_q   <= 1'b0;
      start_toggle_q    <= 1'b0;
      clear_toggle_q    <= 1'b0;
    end else if (load) begin
      run_q             <= chain_q[0];
      core_soft_reset_q <= chain_q[1];
      link_soft_reset_q <= chain_q[2];
      noise_floor_q     <= chain_q[29:16];
      restart_q         <= ~chain_q[0] | chain_q[1] | chain_q[2];
      update_toggle_q   <= ~update_toggle_q;
      start_toggle_q    <= start_toggle_q ^ (chain_q[3] & chain_q[1]);
      clear_toggle_q    <= clear_toggle_q ^ chain_q[4];
    end
  end

  // BIST result copies
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      done_q  <= 1'b0;
      fail_q  <= 1'b0;
      guard_q <= '0;
    end else if (start_accepted) begin
      done_q  <= 1'b0;
      fail_q  <= 1'b0;
      guard_q <= 3'(GUARD_CYCLES);
    end else if (guard_q != 3'd0) begin
      guard_q <= guard_q - 3'd1;
    end else if (core_status[0] && !done_q) begin
      done_q <= 1'b1;
      fail_q <= core_status[1];
    end
  end

  // sticky flags
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      refused_q <= 1'b0;
    end else if (start_refused) begin
      refused_q <= 1'b1;
    end else if (clear_written) begin
      refused_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      clear_guard_q <= '0;
    end else if (clear_written) begin
      clear_guard_q <= 3'(GUARD_CYCLES);
    end else if (clear_guard_q != 3'd0) begin
      clear_guard_q <= clear_guard_q - 3'd1;
    end
  end

  // core side
  logic [2:0] core_toggle;
  logic [2:0] core_toggle_seen_q;

  sync_bit #(.WIDTH(3)) u_core_toggle_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({update_toggle_q, start_toggle_q, clear_toggle_q}),
    .q     (core_toggle)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_toggle_seen_q <= '0;
      core_run           <= 1'b0;
      core_soft_reset    <= 1'b0;
      core_noise_floor   <= '0;
      bist_start_pulse   <= 1'b0;
      core_clear_flags   <= 1'b0;
    end else begin
      core_toggle_seen_q <= core_toggle;
      bist_start_pulse   <= core_toggle[1] ^ core_toggle_seen_q[1];
      core_clear_flags   <= core_toggle[0] ^ core_toggle_seen_q[0];
      if (core_toggle[2] != core_toggle_seen_q[2]) begin
        core_run         <= run_q;
        core_soft_reset  <= core_soft_reset_q;
        core_noise_floor <= noise_floor_q;
      end
    end
  end

  // link side
  logic       restart_at_link;
  logic       hold_at_link;
  logic       link_clear_toggle;
  logic       link_clear_seen_q;

  sync_bit #(.WIDTH(2)) u_link_ring_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     ({clear_toggle_q, restart_q}),
    .q     ({link_clear_toggle, restart_at_link})
  );

  sync_bit u_link_hold_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (bist_hold_request),
    .q     (hold_at_link)
  );

  assign link_restart_request = restart_at_link | hold_at_link;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_clear_seen_q <= 1'b0;
      link_clear_flags  <= 1'b0;
    end else begin
      link_clear_seen_q <= link_clear_toggle;
      link_clear_flags  <= link_clear_toggle ^ link_clear_seen_q;
    end
  end

endmodule
