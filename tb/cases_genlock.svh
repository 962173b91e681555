  // Genlock cases, included in module tb

  localparam int REF_NONE = 0;
  localparam int REF_ACQUIRING = 1;
  localparam int REF_LOCKED = 2;
  localparam int REF_HOLDOVER = 3;
  localparam int FRAME_CLOCKS = OUT_TOTAL_LINES * OUT_LINE_CLOCKS;

  // Reference faults, as reference_generator codes them
  localparam int FAULT_MISSING = 1;
  localparam int FAULT_RUNT_AFTER = 2;
  localparam int FAULT_FRAME_EXTRA = 4;
  localparam int FAULT_FRAME_MISSING = 8;

  // About 81 lines of 750 (3.6 ms after an hour at 1 ppm), scaled to the raster
  localparam int RETURN_OFFSET_CLOCKS = 81 * FRAME_CLOCKS / 750;

  // Reference offsets and phases of each case, set before power-up. Every case runs with a live
  // reference. It starts in phase with the raster and at the VCXO's mid-scale rate, so the loop
  // enters ACQUIRING without a jam, measures no error and keeps the DAC at 0x8000, and out_clk
  // stays on its 13,468 ps period. The reference model of the channels takes out_clk on that
  // grid, and with the VCXO pulled by a few tenths of a ppm some of its latency forecasts are
  // one cycle off after ten frames or so. The steady and holdover cases start the reference
  // 10 cycles behind, so that the loop has an error to work on and a code to hold, and the
  // acquisition cases start it a third of a frame off and 20 ppm away.
  function automatic void genlock_plan();
    reference.jitter_ps = 1000;
    case (case_name)
      "steady", "genlock_holdover":
        reference_offset_clocks = 10.0;
      "genlock_acquire_ahead": begin
        reference_offset_clocks = FRAME_CLOCKS / 3;
        reference.ppm = 20.0;
      end
      "genlock_acquire_behind": begin
        reference_offset_clocks = -FRAME_CLOCKS / 3;
        reference.ppm = -20.0;
      end
      default: ;
    endcase
  endfunction

  // GENLOCK_CONTROL with the gains scaled to the raster: KP and P_SHIFT stay, and KI / 2^I_SHIFT
  // scales with OUT_LINE_CLOCKS / 3300 (specification, Output timing and genlock)
  function automatic logic [31:0] genlock_control_scaled();
    real ki = 254.0 * OUT_LINE_CLOCKS / 3300.0;
    int  i_shift = 16;
    while (ki < 127.5 && i_shift < 31) begin
      ki *= 2.0;
      i_shift++;
    end
    return {3'b000, 5'(i_shift), 8'(int'(ki + 0.5)), 8'd157, 4'd2, 4'b0101};
  endfunction

  task automatic genlock_setup();
    logic [31:0] control = genlock_control_scaled();
    host.write_register(16'h0018, control);
    expect_register(16'h0018, control, "GENLOCK_CONTROL with scaled gains");
    host.write_register(16'h0014, 32'h0300_0000);
    checker_require("genlock lock");
    checker_require("genlock registers");
    checker_require("genlock interrupts");
    checker_info($sformatf("GENLOCK_CONTROL 0x%08h, reference %.1f ppm, starting %.0f cycles behind the raster", control,
                           reference.ppm, reference_offset_clocks));
  endtask

  // Waits for the RTL's loop state, at most `frames` output frames
  task automatic wait_genlock_state(input int state, input int frames, input string what);
    real start = $realtime;
    while (int'(dut.reference_state) != state && $realtime - start < frames * FRAME_NS)
      @(posedge dut.out_clk);
    if (int'(dut.reference_state) != state)
      checker_error("genlock lock", $sformatf("%s: state %0d after %0d frames", what, dut.reference_state, frames));
    else
      checker_pass("genlock lock", 1);
    checker_info($sformatf("%s after %.1f us (%.2f frames)", what, ($realtime - start) / 1000.0,
                           ($realtime - start) / FRAME_NS));
  endtask

  // GENLOCK_STATUS against the model; in HOLDOVER also DAC_CODE, which must not move
  task automatic check_genlock_registers(input string when);
    logic [31:0] status;
    logic [31:0] code;
    logic [31:0] phase;
    host.read_register(16'h001C, status);
    host.read_register(16'h0020, code);
    host.read_register(16'h002C, phase);
    checker_info($sformatf({"%s: GENLOCK_STATUS 0x%08h, DAC_CODE 0x%08h, GENLOCK_PHASE %0d; model state %0d, ",
                            "code 0x%04h, error %0d, %0d rejected"}, when, status, code, $signed(phase), genlock_model_state(),
                           genlock_model_code(), genlock_model_error(), genlock_model_rejected()));
    if (int'(status[1:0]) != genlock_model_state() || int'(status[31:16]) != genlock_model_rejected()
        || status[4] !== 1'b0 || status[3] !== 1'b0)
      checker_error("genlock registers", $sformatf("%s: GENLOCK_STATUS 0x%08h, model state %0d with %0d rejected",
                                                   when, status, genlock_model_state(), genlock_model_rejected()));
    else
      checker_pass("genlock registers", 1);
    if (status[1:0] == 2'(REF_LOCKED) && ($signed(phase) > 16 || $signed(phase) < -16))
      checker_error("genlock registers", $sformatf("%s: LOCKED with a phase error of %0d cycles", when, $signed(phase)));
    if (status[1:0] == 2'(REF_HOLDOVER)) begin
      if (int'(code) != genlock_model_code() || code[15:0] != vcxo.code)
        checker_error("genlock registers", $sformatf("%s: DAC_CODE 0x%08h in HOLDOVER, model 0x%04h, VCXO 0x%04h", when,
                                                     code, genlock_model_code(), vcxo.code));
      else
        checker_pass("genlock registers", 1);
    end
  endtask

  // REF_LOST and REF_ACQUIRED in IRQ_STATUS and on irq_n against the model's state changes
  // since the last call, then cleared
  task automatic check_genlock_interrupts(input string when);
    logic [31:0] value;
    int          expected;
    host.read_register(16'h0010, value);
    expected = genlock_expected_irq(1);
    if (value[25:24] !== 2'(expected) || irq_n !== !(|value[25:24]))
      checker_error("genlock interrupts", $sformatf("%s: IRQ_STATUS 0x%08h and irq_n %b, model raised %s%s", when, value,
                                                    irq_n, expected[0] ? "REF_LOST " : "",
                                                    expected[1] ? "REF_ACQUIRED" : ""));
    else
      checker_pass("genlock interrupts", 1);
    host.write_register(16'h0010, 32'h0300_0000);
    if (irq_n !== 1'b1)
      checker_error("genlock interrupts", $sformatf("%s: irq_n low after the clear", when));
  endtask

  function automatic void expect_extensions(input int count);
    if (genlock_extended_frames() != count)
      checker_error("raster frames", $sformatf("%0d extended frames, expected %0d", genlock_extended_frames(), count));
    else
      checker_pass("raster frames", 1);
  endfunction

  // From power-up: two frame pulses to ACQUIRING, a jam when the raster is more than 32 cycles
  // off, and LOCKED four frame pulses later
  task automatic case_genlock_acquire();
    bit jam = reference_offset_clocks > 32.0 || reference_offset_clocks < -32.0;
    genlock_setup();
    if (jam)
      checker_require("genlock jam");
    wait_genlock_state(REF_ACQUIRING, 4, "ACQUIRING");
    wait_output_line(ACTIVE_LINES / 2);
    check_genlock_interrupts("ACQUIRING");
    wait_genlock_state(REF_LOCKED, 7, "LOCKED");
    wait_output_line(ACTIVE_LINES / 2);
    check_genlock_registers("LOCKED");
    check_genlock_interrupts("LOCKED");
    expect_extensions(jam ? 1 : 0);
    run_frames = 3;
  endtask

  // Reference lost for three frames: HOLDOVER at the code of the last accepted pulse, no DAC
  // frame while it lasts, and back in phase without a jam
  task automatic case_genlock_holdover();
    int          frames_before;
    logic [15:0] code_before;
    genlock_setup();
    wait_genlock_state(REF_LOCKED, 10, "LOCKED");
    wait_output_line(ACTIVE_LINES / 2);
    check_genlock_interrupts("LOCKED");
    reference.stop();
    wait_genlock_state(REF_HOLDOVER, 1, "HOLDOVER");
    frames_before = vcxo.frames;
    code_before = vcxo.code;
    wait_output_frames(3);
    wait_output_line(ACTIVE_LINES / 2);
    check_genlock_registers("HOLDOVER");
    check_genlock_interrupts("HOLDOVER");
    if (vcxo.frames != frames_before || vcxo.code != code_before)
      checker_error("genlock registers", $sformatf("HOLDOVER: %0d DAC frames, code 0x%04h to 0x%04h",
                                                   vcxo.frames - frames_before, code_before, vcxo.code));
    else
      checker_pass("genlock registers", 1);
    reference.resume(0.0);
    wait_genlock_state(REF_ACQUIRING, 4, "ACQUIRING after the return");
    wait_output_line(ACTIVE_LINES / 2);
    check_genlock_interrupts("return");
    wait_genlock_state(REF_LOCKED, 7, "LOCKED after the return");
    check_genlock_registers("LOCKED after the return");
    expect_extensions(0);
    run_frames = 2;
  endtask

  // One fault at a time on the reference, each costing at most two rejected pulses and one
  // HOLDOVER, with the loop back in ACQUIRING two frame pulses later
  task automatic case_genlock_glitches();
    int faults [4] = '{FAULT_RUNT_AFTER, FAULT_MISSING, FAULT_FRAME_EXTRA, FAULT_FRAME_MISSING};
    string names [4] = '{"runt pulse", "missing line pulse", "extra frame pulse", "missing frame pulse"};
    genlock_setup();
    wait_genlock_state(REF_LOCKED, 10, "LOCKED");
    wait_output_line(ACTIVE_LINES / 2);
    check_genlock_interrupts("LOCKED");
    for (int k = 0; k < 4; k++) begin
      // Frame faults land on a frame line, line faults in mid-frame, a frame or so ahead
      longint base = (reference.line_number / OUT_TOTAL_LINES + 2) * OUT_TOTAL_LINES;
      longint line = (faults[k] == FAULT_FRAME_MISSING) ? base
                   : (faults[k] == FAULT_FRAME_EXTRA) ? base + 5 : base + OUT_TOTAL_LINES / 2;
      reference.plan_fault(line, faults[k]);
      checker_info($sformatf("%s on reference line %0d", names[k], line));
      wait_genlock_state(REF_HOLDOVER, 3, $sformatf("HOLDOVER after the %s", names[k]));
      wait_output_frames(1);
      wait_output_line(ACTIVE_LINES / 2);
      check_genlock_registers(names[k]);
      wait_genlock_state(REF_ACQUIRING, 4, $sformatf("ACQUIRING after the %s", names[k]));
      wait_output_line(ACTIVE_LINES / 2);
      check_genlock_interrupts(names[k]);
    end
    wait_genlock_state(REF_LOCKED, 7, "LOCKED after the faults");
    check_genlock_registers("LOCKED after the faults");
    expect_extensions(0);
    run_frames = 2;
  endtask

  // Reference lost and back about 81 lines (scaled) later or earlier: one vertical blanking is
  // extended by the jam, and the raster is on the reference from the next frame start
  task automatic case_genlock_return();
    real shift = (case_name == "genlock_return_late" ? 1.0 : -1.0) * RETURN_OFFSET_CLOCKS * OUT_PERIOD_NS;
    genlock_setup();
    checker_require("genlock jam");
    wait_genlock_state(REF_LOCKED, 10, "LOCKED");
    wait_output_line(ACTIVE_LINES / 2);
    check_genlock_interrupts("LOCKED");
    reference.stop();
    wait_genlock_state(REF_HOLDOVER, 1, "HOLDOVER");
    wait_output_frames(2);
    wait_output_line(ACTIVE_LINES / 2);
    check_genlock_registers("HOLDOVER");
    check_genlock_interrupts("HOLDOVER");
    reference.resume(shift);
    checker_info($sformatf("reference returns %.0f cycles %s", RETURN_OFFSET_CLOCKS * 1.0,
                           shift > 0.0 ? "late" : "early"));
    wait_genlock_state(REF_ACQUIRING, 4, "ACQUIRING after the return");
    wait_output_line(1);
    check_genlock_interrupts("return");
    wait_genlock_state(REF_LOCKED, 8, "LOCKED after the return");
    check_genlock_registers("LOCKED after the return");
    expect_extensions(1);
    run_frames = 2;
  endtask
