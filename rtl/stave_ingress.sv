// ============================================================================
// stave_ingress.sv : stave stream slave, order check and input FIFO
// ============================================================================

module stave_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        stave_tvalid,
  output logic        stave_tready,
  input  logic [31:0] stave_tdata,
  input  logic [4:0]  stave_tuser,

  output logic        in_valid,
  input  logic        in_ready,
  output logic [4:0]  in_stave,
  output logic [11:0] in_i,
  output logic [11:0] in_q,

  output logic        event_order_error,
  output logic        event_discard,
  output logic        event_input_stall
);

  typedef enum logic [1:0] {
    STATE_DISCARD = 2'd0,
    STATE_ACCEPT  = 2'd1,
    STATE_INSERT  = 2'd2
  } state_t;

  // ========================================================================
  // Pin registers
  // ========================================================================

  logic        pin_valid;
  logic [4:0]  pin_stave;
  logic [11:0] pin_i;
  logic [11:0] pin_q;
  logic        pin_consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else if (stave_tready) begin
      pin_valid <= stave_tvalid;
    end else if (pin_consume) begin
      pin_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stave_tready) begin
      pin_stave <= stave_tuser;
      pin_i     <= stave_tdata[11:0];
      pin_q     <= stave_tdata[27:16];
    end
  end

  // ========================================================================
  // Order check
  // ========================================================================

  // Every word enters the FIFO in stave order 0..31, so the write pointer
  // doubles as the expected stave and the read pointer as the head's stave.
  state_t      state;
  state_t      state_next;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  count;
  logic        fifo_full;
  logic        pin_match;
  logic        push;
  logic [11:0] push_i;
  logic [11:0] push_q;
  logic        pop;
  logic        order_error;
  logic        discard;

  // A stave 0 taken in the cycle after an order error waits out the zero
  // words, which can fill the FIFO, so it is pushed only once there is room.
  // Ready's headroom keeps the FIFO from filling under any other word.
  assign fifo_full   = count[5];
  assign pin_match   = pin_stave == write_pointer;
  assign pin_consume = pin_valid && (state != STATE_INSERT) && !(pin_match && fifo_full);

  always_comb begin
    state_next  = state;
    push        = 1'b0;
    push_i      = pin_i;
    push_q      = pin_q;
    order_error = 1'b0;
    discard     = 1'b0;

    case (state)
      STATE_DISCARD: begin
        if (pin_valid) begin
          if (pin_match) begin
            if (!fifo_full) begin
              push       = 1'b1;
              state_next = STATE_ACCEPT;
            end
          end else begin
            discard = 1'b1;
          end
        end
      end

      STATE_ACCEPT: begin
        if (pin_valid) begin
          if (pin_match) begin
            push = 1'b1;
          end else begin
            order_error = 1'b1;
            discard     = 1'b1;
            if (write_pointer != 5'd0) begin
              state_next = STATE_INSERT;
            end else begin
              state_next = STATE_DISCARD;
            end
          end
        end
      end

      default: begin
        push_i = 12'd0;
        push_q = 12'd0;
        if (!fifo_full) begin
          push = 1'b1;
          if (write_pointer == 5'd31) begin
            state_next = STATE_DISCARD;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_DISCARD;
    end else begin
      state <= state_next;
    end
  end

  // ========================================================================
  // FIFO
  // ========================================================================

  logic [23:0] fifo_data [32];
  logic        fifo_clk;

  assign pop = in_valid && in_ready;

  // The FIFO entries are clocked only in the cycles of a push
  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    fifo_data[write_pointer] <= {push_q, push_i};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      count         <= 6'd0;
    end else begin
      write_pointer <= write_pointer + 5'(push);
      read_pointer  <= read_pointer + 5'(pop);
      count         <= count + 6'(push) - 6'(pop);
    end
  end

  assign in_valid = count != 6'd0;
  assign in_stave = read_pointer;
  assign in_i     = fifo_data[read_pointer][11:0];
  assign in_q     = fifo_data[read_pointer][23:12];

  // ========================================================================
  // Ready and events
  // ========================================================================

  // Ready is registered, so it is raised only with room for two more words:
  // the one in the pin register and the one that can arrive next cycle.
  // A stall counts only once ready has risen after reset, because the
  // front end may hold a word valid across the reset release.
  logic ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stave_tready      <= 1'b0;
      ready_seen        <= 1'b0;
      event_order_error <= 1'b0;
      event_discard     <= 1'b0;
      event_input_stall <= 1'b0;
    end else begin
      stave_tready      <= (state_next != STATE_INSERT) && (count <= 6'd29);
      ready_seen        <= ready_seen || stave_tready;
      event_order_error <= order_error;
      event_discard     <= discard;
      event_input_stall <= stave_tvalid && !stave_tready && ready_seen;
    end
  end

endmodule
