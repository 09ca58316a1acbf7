// ============================================================================
// port_timed_check.v : register port over clock phases, resets and wires
// ============================================================================

// One solver step is 1.25 ns. clk_reg (40 ns) takes 32 steps and clk_core
// takes CORE_STEPS (10 at 12.5 ns, 8 at 10 ns), each from a free phase. Both
// reset inputs may change at any step. Each crossing wire has a free delay
// of up to one core period, which the crossing constraints allow.
module port_timed_check #(
  parameter CORE_STEPS = 10
) (
  input wire rst_core_n,
  input wire rst_reg_n,
  input wire reg_req,
  input wire tag,
  input wire follow_request,
  input wire follow_fields,
  input wire follow_acknowledge,
  input wire follow_read_data
);

  // Last edge of the latency range at each grade
  localparam LATEST_EDGE = (CORE_STEPS > 8) ? 5 : 4;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  (* gclk *) reg step;

  reg [3:0] core_count;
  reg [4:0] reg_count;

  always @(posedge step) begin
    core_count <= (core_count == CORE_STEPS - 1) ? 4'd0 : core_count + 4'd1;
    reg_count  <= reg_count + 5'd1;
  end

  initial assume (core_count < CORE_STEPS);

  wire clk_core = core_count >= CORE_STEPS / 2;
  wire clk_reg  = reg_count >= 5'd16;
  wire reg_edge = reg_count == 5'd16;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire core_rst_n;
  wire port_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (1'b0),
    .rst_n_out (port_rst_n)
  );

  // Both resets are held for the first two edges of their clocks. After
  // that they are free.
  reg [1:0] core_start = 2'd0;
  reg [1:0] reg_start  = 2'd0;

  always @(posedge clk_core) begin
    if (core_start != 2'd3) begin
      core_start <= core_start + 2'd1;
    end
  end

  always @(posedge clk_reg) begin
    if (reg_start != 2'd3) begin
      reg_start <= reg_start + 2'd1;
    end
  end

  always @* begin
    if (core_start < 2'd2) begin
      assume (!rst_core_n);
    end
    if (reg_start < 2'd2) begin
      assume (!rst_reg_n);
    end
  end

  // ==========================================================================
  // Register port, crossing wires and the register file's acknowledge
  // ==========================================================================

  wire        req_level;
  wire        req_crossing;
  wire        core_req;
  wire [15:0] core_addr;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        tag_at_core;
  wire        ack_at_port;
  wire        data_at_port;
  reg         core_ack;
  reg         core_data;

  // The request level reaches the request synchronizer through a wire that
  // the proof script cuts out of the port, which also brings out the
  // acknowledge synchronizer's stages.
  wire ack_first_stage;
  wire ack_sync;

  register_port u_port (
    .clk_reg      (clk_reg),
    .rst_reg_n    (port_rst_n),
    .reg_req      (reg_req),
    .reg_we       (1'b0),
    .reg_addr     ({15'd0, tag}),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .core_req     (core_req),
    .core_we      (),
    .core_addr    (core_addr),
    .core_wdata   (),
    .core_ack     (ack_at_port),
    .core_rdata   ({31'd0, data_at_port}),
    .req_level    (req_level),
    .req_crossing (req_crossing),
    .ack_sync     (ack_sync),
    .\u_ack_sync.stage1 (ack_first_stage)
  );

  crossing_delay #(
    .STEPS (CORE_STEPS)
  ) u_request_wire (
    .launch (req_level),
    .follow (follow_request),
    .arrive (req_crossing)
  );

  crossing_delay #(
    .STEPS (CORE_STEPS)
  ) u_fields_wire (
    .launch (core_addr[0]),
    .follow (follow_fields),
    .arrive (tag_at_core)
  );

  crossing_delay #(
    .STEPS (CORE_STEPS)
  ) u_acknowledge_wire (
    .launch (core_ack),
    .follow (follow_acknowledge),
    .arrive (ack_at_port)
  );

  crossing_delay #(
    .STEPS (CORE_STEPS)
  ) u_read_data_wire (
    .launch (core_data),
    .follow (follow_read_data),
    .arrive (data_at_port)
  );

  // Every access is a read that returns the tag of the fields it sees
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_req;
    end
  end

  always @(posedge clk_core) begin
    if (core_req && !core_ack) begin
      core_data <= tag_at_core;
    end
  end

  // ==========================================================================
  // Master
  // ==========================================================================

  reg reg_req_last = 1'b0;
  reg port_rst_n_last;
  reg raised = 1'b0;
  reg acked = 1'b0;
  reg uncaptured = 1'b0;

  wire port_active     = port_rst_n && port_rst_n_last;
  wire request_rises   = reg_req && !reg_req_last;
  wire request_falls   = !reg_req && reg_req_last;
  wire request_sampled = reg_edge && port_active && reg_req_last;

  // A request is raised with reg_ack low once the last handshake is over,
  // and lowered while reg_ack is high or once the port has captured it. In
  // a port reset the master may withdraw its request or raise a new one.
  always @* begin
    if (request_rises) begin
      assume (!raised && !reg_ack);
    end
    if (request_falls) begin
      assume (reg_ack || !uncaptured || !port_rst_n);
    end
  end

  always @(posedge step) begin
    reg_req_last    <= reg_req;
    port_rst_n_last <= port_rst_n;
    if (!port_rst_n) begin
      raised     <= reg_req;
      acked      <= 1'b0;
      uncaptured <= reg_req;
    end else if (request_rises) begin
      raised     <= 1'b1;
      acked      <= 1'b0;
      uncaptured <= 1'b1;
    end else begin
      if (reg_ack) begin
        acked <= 1'b1;
      end
      if (acked && !reg_ack && !reg_req) begin
        raised <= 1'b0;
      end
      if (request_sampled) begin
        uncaptured <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Acknowledge quiet once the request level is low
  // ==========================================================================

  // The core's acknowledge at the port is low once the request level has
  // been low for two crossing wires and three core periods. The lemmas are
  // proved alone, and the proofs of the claims take them as given, which
  // keeps each proof small. A search for a trace takes nothing as given.
  localparam QUIET_STEPS = 5 * CORE_STEPS;

  reg [6:0] level_low_steps = 7'd0;
  reg       req_level_last;

  always @(posedge step) begin
    req_level_last <= req_level;
    if (req_level) begin
      level_low_steps <= 7'd0;
    end else if (level_low_steps != QUIET_STEPS) begin
      level_low_steps <= level_low_steps + 7'd1;
    end
  end

  // A request is captured only once the request level has been low that
  // long, because reg_ack falls no earlier than two edges after it, and the
  // acknowledge synchronizer then holds no acknowledge.
  wire capture_edge = reg_edge && req_level && !req_level_last;
  wire quiet        = level_low_steps == QUIET_STEPS;
  wire sync_clear   = !ack_first_stage && !ack_sync;

  always @* begin
`ifdef QUIET_PROOF
    if (quiet) begin
      assert (!ack_at_port);
    end
    if (capture_edge) begin
      assert (quiet && sync_clear);
    end
`elsif QUIET_GIVEN
    if (quiet) begin
      assume (!ack_at_port);
    end
    if (capture_edge) begin
      assume (quiet && sync_clear);
    end
`endif
  end

  // ==========================================================================
  // Claims
  // ==========================================================================

  // Each proof task takes one group of claims, and a search for a
  // counterexample takes them all.

  reg tag_last;
  reg reg_ack_last;
  reg read_data_last;
  reg expected_tag;

  wire release_edge = reg_edge && port_active && !req_level && req_level_last;
  wire any_reset    = !rst_core_n || !rst_reg_n || !core_rst_n || !port_rst_n;
  wire ack_rises    = reg_ack && !reg_ack_last;
  wire ack_falls    = !reg_ack && reg_ack_last;

  always @(posedge step) begin
    tag_last       <= tag;
    reg_ack_last   <= reg_ack;
    read_data_last <= reg_rdata[0];
    if (capture_edge) begin
      expected_tag <= tag_last;
    end
  end

`ifdef CLAIM_CAPTURE
  // Capture at the first edge that sees the request outside a port reset,
  // and no acknowledge in a port reset
  always @* begin
    if (reg_edge && port_active && uncaptured && reg_req_last) begin
      assert (req_level);
    end
    if (!rst_reg_n) begin
      assert (!reg_ack);
    end
  end
`endif

`ifdef CLAIM_DATA
  // Read data of the access captured last, held while reg_ack is high
  always @* begin
    if (ack_rises) begin
      assert (reg_rdata[0] == expected_tag);
    end
    if (reg_ack && reg_ack_last) begin
      assert (reg_rdata[0] == read_data_last);
    end
  end
`endif

  // Latency in clk_reg edges. A fall counts only where no reset came
  // between the capture and the fall.
  reg [2:0] capture_edges = 3'd7;
  reg [2:0] release_edges = 3'd7;
  reg       capture_quiet = 1'b0;
  reg       release_quiet = 1'b0;
  reg       rise_due = 1'b0;
  reg       fall_due = 1'b0;

  wire [2:0] capture_number = capture_edges + 3'd1;
  wire [2:0] release_number = release_edges + 3'd1;

  always @(posedge step) begin
    if (capture_edge) begin
      capture_edges <= 3'd0;
      capture_quiet <= 1'b1;
      rise_due      <= 1'b1;
    end else begin
      if (reg_edge && capture_edges != 3'd7) begin
        capture_edges <= capture_number;
      end
      if (any_reset) begin
        capture_quiet <= 1'b0;
      end
      if (reg_ack) begin
        rise_due <= 1'b0;
      end
    end
    if (release_edge) begin
      release_edges <= 3'd0;
      release_quiet <= capture_quiet && !any_reset;
      fall_due      <= 1'b1;
    end else begin
      if (reg_edge && release_edges != 3'd7) begin
        release_edges <= release_number;
      end
      if (any_reset) begin
        release_quiet <= 1'b0;
      end
      if (!reg_ack) begin
        fall_due <= 1'b0;
      end
    end
  end

`ifdef CLAIM_RISE
  always @* begin
    if (reg_edge && capture_quiet && !any_reset) begin
      if (ack_rises) begin
        assert (capture_number >= 3'd3);
      end
      if (rise_due && capture_number == LATEST_EDGE) begin
        assert (reg_ack);
      end
    end
  end
`endif

`ifdef CLAIM_FALL
  always @* begin
    if (reg_edge && release_quiet && !any_reset) begin
      if (ack_falls) begin
        assert (release_number >= 3'd3);
      end
      if (fall_due && release_number == LATEST_EDGE) begin
        assert (!reg_ack);
      end
    end
  end
`endif

  // ==========================================================================
  // Reach
  // ==========================================================================

  // Each reach task asserts that one case never happens, and passes its
  // check only with a trace that shows the case.
  reg [3:0] port_reset_steps = 4'd0;
  reg       short_port_reset = 1'b0;
  reg       stale_in_reset = 1'b0;
  reg       core_reset_seen = 1'b0;

  always @(posedge step) begin
    if (!rst_reg_n) begin
      port_reset_steps <= (port_reset_steps == 4'd15) ? 4'd15 : port_reset_steps + 4'd1;
    end else begin
      port_reset_steps <= 4'd0;
    end
    if (capture_edge) begin
      core_reset_seen <= 1'b0;
    end else if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
    if (!rst_reg_n) begin
      short_port_reset <= 1'b0;
      stale_in_reset   <= 1'b0;
    end else begin
      if (port_reset_steps != 4'd0) begin
        short_port_reset <= port_reset_steps < CORE_STEPS;
      end
      if (!port_rst_n && ack_at_port) begin
        stale_in_reset <= 1'b1;
      end
    end
  end

  always @* begin
`ifdef REACH_SHORT_RESET
    // A read acknowledged after a port reset shorter than a core period,
    // with the last access's acknowledge still high at the port after it
    if (ack_rises && expected_tag && short_port_reset && stale_in_reset) begin
      assert (0);
    end
`endif
`ifdef REACH_REPEAT
    // A read acknowledged after a core reset repeated its access
    if (ack_rises && expected_tag && core_reset_seen && port_rst_n) begin
      assert (0);
    end
`endif
`ifdef REACH_LATEST
    // A rise at the fourth edge after the capture
    if (reg_edge && capture_quiet && !any_reset && ack_rises && capture_number == 3'd4) begin
      assert (0);
    end
`endif
  end

endmodule
