// ============================================================================
// bank_activity_top.sv : bench wrapper that counts register bank loads
// ============================================================================

`timescale 1ns / 1ps

module bank_activity_top;

  sabha_bf_tb bench ();

  // ==========================================================================
  // Report
  // ==========================================================================

  int banks    = 0;
  int reported = 0;

  function automatic void report(input string name, input int bits, input longint changed, input longint cycles);
    real share;
    share = (cycles == 0) ? 0.0 : real'(changed) / real'(cycles);
    $display("BANK %s %0d %0d %0d %.4f", name, bits, changed, cycles, share);
    reported++;
    if (reported == banks) $display("BANK ACTIVITY DONE");
  endfunction

  // The lane banks below are written out for three lanes.
  initial begin
    if ($bits(bench.dut.lane_valid) != 3) begin
      $display("BANK ACTIVITY FAIL the design has %0d lanes, this top lists 3", $bits(bench.dut.lane_valid));
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Each bank is flattened and compared with its value at the previous edge
  // of its own clock. Edges in reset count neither as cycles nor as loads.
  `define BANK_COUNTER(clock, released, path) \
    if (1) begin \
      localparam string NAME = `"path`"; \
      logic [$bits(bench.dut.path)-1:0] value; \
      logic [$bits(bench.dut.path)-1:0] previous; \
      longint changed = 0; \
      longint cycles = 0; \
      assign value = {>>{bench.dut.path}}; \
      initial banks++; \
      always @(posedge bench.dut.clock) begin \
        if (bench.dut.released) begin \
          cycles++; \
          if (value != previous) changed++; \
        end \
        previous = value; \
      end \
      final report(NAME, $bits(value), changed, cycles); \
    end

  `define BANK(path) `BANK_COUNTER(clk_core, core_rst_n, path)
  `define REG_BANK(path) `BANK_COUNTER(clk_reg, reg_rst_n, path)
  `define LANE_BANK(name) \
    `BANK(u_rotation_array.gen_lane[0].u_lane.name) \
    `BANK(u_rotation_array.gen_lane[1].u_lane.name) \
    `BANK(u_rotation_array.gen_lane[2].u_lane.name)

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Stave ingress
  `BANK(u_stave_ingress.fifo_data)
  `BANK(u_stave_ingress.pin_stave)
  `BANK(u_stave_ingress.pin_i)
  `BANK(u_stave_ingress.pin_q)

  // Register port, on clk_reg
  `REG_BANK(u_register_port.core_wdata)
  `REG_BANK(u_register_port.reg_rdata)

  // Register file
  `BANK(u_register_file.cfg_zone_curv)
  `BANK(u_register_file.cfg_zone_boundary)
  `BANK(u_register_file.cfg_fan_map)
  `BANK(u_register_file.cfg_beam_start)
  `BANK(u_register_file.cfg_beam_spacing)
  `BANK(u_register_file.core_rdata)

  // Channelizer control and history requests
  `BANK(u_channelizer.pending)
  `BANK(u_channelizer.request_address)
  `BANK(u_channelizer.request_data)
  `BANK(u_channelizer.snap_wr_data)

  // Polyphase filter
  `BANK(u_channelizer.u_fir.capture_i)
  `BANK(u_channelizer.u_fir.capture_q)
  `BANK(u_channelizer.u_fir.capture_coefficient)
  `BANK(u_channelizer.u_fir.product_i)
  `BANK(u_channelizer.u_fir.product_q)
  `BANK(u_channelizer.u_fir.branch_i)
  `BANK(u_channelizer.u_fir.branch_q)

  // FFT butterflies
  `BANK(u_channelizer.u_fft.u_stage_a.delay_i)
  `BANK(u_channelizer.u_fft.u_stage_a.delay_q)
  `BANK(u_channelizer.u_fft.u_stage_a.out_i)
  `BANK(u_channelizer.u_fft.u_stage_a.out_q)
  `BANK(u_channelizer.u_fft.u_stage_b.delay_i)
  `BANK(u_channelizer.u_fft.u_stage_b.delay_q)
  `BANK(u_channelizer.u_fft.u_stage_b.out_i)
  `BANK(u_channelizer.u_fft.u_stage_b.out_q)
  `BANK(u_channelizer.u_fft.u_stage_c.delay_i)
  `BANK(u_channelizer.u_fft.u_stage_c.delay_q)
  `BANK(u_channelizer.u_fft.u_stage_c.out_i)
  `BANK(u_channelizer.u_fft.u_stage_c.out_q)
  `BANK(u_channelizer.u_fft.u_stage_d.delay_i)
  `BANK(u_channelizer.u_fft.u_stage_d.delay_q)
  `BANK(u_channelizer.u_fft.u_stage_d.out_i)
  `BANK(u_channelizer.u_fft.u_stage_d.out_q)

  // FFT twiddle
  `BANK(u_channelizer.u_fft.u_twiddle.operand_i)
  `BANK(u_channelizer.u_fft.u_twiddle.operand_q)
  `BANK(u_channelizer.u_fft.u_twiddle.operand_real)
  `BANK(u_channelizer.u_fft.u_twiddle.operand_imag)
  `BANK(u_channelizer.u_fft.u_twiddle.product_ir)
  `BANK(u_channelizer.u_fft.u_twiddle.product_qi)
  `BANK(u_channelizer.u_fft.u_twiddle.product_ii)
  `BANK(u_channelizer.u_fft.u_twiddle.product_qr)
  `BANK(u_channelizer.u_fft.u_twiddle.out_i)
  `BANK(u_channelizer.u_fft.u_twiddle.out_q)

  // Snapshot buffer
  `BANK(u_snapshot_buffer.capture)
  `BANK(u_snapshot_buffer.snap_word)

  // Focus sequencer
  `BANK(u_focus_sequencer.curv_first_work)
  `BANK(u_focus_sequencer.curv_current_work)
  `BANK(u_focus_sequencer.curv_above_work)
  `BANK(u_focus_sequencer.spacing_work)
  `BANK(u_focus_sequencer.beam_u_base)
  `BANK(u_focus_sequencer.beam_u)
  `BANK(u_focus_sequencer.multiplier_x)
  `BANK(u_focus_sequencer.product)
  `BANK(u_focus_sequencer.gk)
  `BANK(u_focus_sequencer.gk_times_961)
  `BANK(u_focus_sequencer.gk_times_minus_15)
  `BANK(u_focus_sequencer.start_phase)
  `BANK(u_focus_sequencer.start_step)
  `BANK(u_focus_sequencer.start_curv)

  // Rotation lanes
  `LANE_BANK(word_q)
  `LANE_BANK(phase_start)
  `LANE_BANK(step_start)
  `LANE_BANK(curv_start)
  `LANE_BANK(phase)
  `LANE_BANK(step)
  `LANE_BANK(curv)
  `LANE_BANK(sin_q)
  `LANE_BANK(cos_q)
  `LANE_BANK(product_ic)
  `LANE_BANK(product_qc)
  `LANE_BANK(product_is)
  `LANE_BANK(product_qs)
  `LANE_BANK(rotated_i)
  `LANE_BANK(rotated_q)
  `LANE_BANK(accumulator_i)
  `LANE_BANK(accumulator_q)
  `LANE_BANK(result)

  // Beam buffer
  `BANK(u_beam_buffer.write_data)
  `BANK(u_beam_buffer.read_capture0)
  `BANK(u_beam_buffer.read_capture1)

  // Recombiner
  `BANK(u_recombiner.fan_map)
  `BANK(u_recombiner.sum_i)
  `BANK(u_recombiner.sum_q)
  `BANK(u_recombiner.hold_data)
  `BANK(u_recombiner.beam_tdata)

endmodule
