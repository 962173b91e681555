`timescale 1ns / 1ps
// House reference: line and frame pulses of the output raster, with offset, jitter and faults
module reference_generator #(
  parameter int OUT_LINE_CLOCKS = 300,
  parameter int OUT_TOTAL_LINES = 30
) (
  input  logic sample_clock,
  output logic ref_line,
  output logic ref_frame
);

  import tb_dpi::*;

  // Offsets are given against the VCXO's mid-scale period of 13,468 ps
  localparam real NOMINAL_LINE_NS = OUT_LINE_CLOCKS * 13.468;
  localparam real LINE_HIGH_NS = 200.0;
  localparam real RUNT_HIGH_NS = 60.0;
  localparam real FRAME_LEAD_NS = 100.0;
  localparam real FRAME_TRAIL_NS = 300.0;
  localparam real CLEAR_NS = 0.3;

  // Faults planted on reference lines, by line number since the start
  localparam int MISSING = 1;        // no line pulse (and no frame pulse)
  localparam int RUNT_AFTER = 2;     // an extra short pulse half a line after this one
  localparam int FRAME_EXTRA = 4;    // a frame pulse on a line that does not start a frame
  localparam int FRAME_MISSING = 8;  // no frame pulse where one is due

  real     ppm = 0.0;
  int      jitter_ps = 0;
  real     origin_ns = 0.0;
  longint  line_number = 0;
  longint  stop_line = -1;
  longint  return_line = -1;
  real     return_shift_ns = 0.0;
  bit      running = 1'b0;
  int      faults [longint];
  int      pulses = 0;
  int      runts = 0;

  // Jitter is drawn per line from the seed alone, apart from the cameras' stream
  int seed = 1;

  initial begin
    ref_line = 1'b0;
    ref_frame = 1'b0;
    void'($value$plusargs("seed=%d", seed));
  end

  // Edge guard: the testbench's own copy of the synchronizer must see the edge in the same
  // out_clk cycle as the RTL, so a rising edge is kept 0.3 ns clear of every out_clk edge.
  // Metastability is not modelled.
  real clock_edge = -1.0e9;
  real clock_period = 1000.0 / 74.25;

  always @(posedge sample_clock) begin
    if ($realtime - clock_edge < 2.0 * clock_period)
      clock_period = $realtime - clock_edge;
    clock_edge = $realtime;
  end

  function automatic bit near_clock_edge();
    real since = $realtime - clock_edge;
    return since < CLEAR_NS || since > clock_period - CLEAR_NS;
  endfunction

  function automatic real line_ns();
    return NOMINAL_LINE_NS / (1.0 + ppm * 1.0e-6);
  endfunction

  function automatic real line_time(input longint number);
    return origin_ns + number * line_ns();
  endfunction

  // Starts the pulses with line 0 of a frame at `first_frame_ns` (it may lie in the past, and
  // the first pulse sent is the next line after now)
  task automatic start(input real first_frame_ns);
    origin_ns = first_frame_ns;
    line_number = longint'($ceil(($realtime + 10.0 - origin_ns) / line_ns()));
    running = 1'b1;
  endtask

  // Stops the pulses from the next line on
  task automatic stop();
    stop_line = line_number;
    return_line = -1;
  endtask

  // Returns after a stop with the raster moved by `shift_ns`, at the next line after now
  task automatic resume(input real shift_ns);
    origin_ns += shift_ns;
    return_line = longint'($ceil(($realtime + 10.0 - origin_ns) / line_ns()));
  endtask

  // Moves the raster at once: the line awaited is dropped, and the pulses go on from the next
  // line of the moved raster
  task automatic restart(input real first_frame_ns);
    stop();
    resume(first_frame_ns - origin_ns);
  endtask

  function automatic void plan_fault(input longint number, input int fault);
    faults[number] = faults.exists(number) ? faults[number] | fault : fault;
  endfunction

  function automatic bit stopped(input longint number);
    return stop_line >= 0 && number >= stop_line && (return_line < 0 || number < return_line);
  endfunction

  // A wait that rounds to 0 ps is skipped
  task automatic wait_until(input real t);
    if (t - $realtime >= 0.0005)
      #(t - $realtime);
  endtask

  // Pulse loop
  initial begin
    longint number;
    int     fault;
    bit     frame;
    bit     send;
    real    pulse_time;

    wait (running);
    forever begin
      number = line_number;
      fault = faults.exists(number) ? faults[number] : 0;
      frame = (number % OUT_TOTAL_LINES == 0) ? !(fault & FRAME_MISSING) : (fault & FRAME_EXTRA) != 0;
      send = !stopped(number) && !(fault & MISSING);
      pulse_time = line_time(number);
      if (jitter_ps > 0)
        pulse_time += tb_draw(seed, 100, int'(number), -jitter_ps, jitter_ps) / 1000.0;

      // A line whose time has passed, after a return with an earlier raster, is skipped
      if (line_time(number) < $realtime) begin
        line_number = number + 1;
        continue;
      end

      if (send && frame) begin
        wait_until(pulse_time - FRAME_LEAD_NS);
        send = !stopped(number);
        ref_frame = send;
      end
      wait_until(pulse_time);
      send = send && !stopped(number);
      if (near_clock_edge())
        #(2.0 * CLEAR_NS + 0.1);
      if (send) begin
        ref_line = 1'b1;
        pulses++;
      end
      #(LINE_HIGH_NS);
      ref_line = 1'b0;
      if (send && frame) begin
        #(FRAME_TRAIL_NS - LINE_HIGH_NS);
        ref_frame = 1'b0;
      end
      if (send && (fault & RUNT_AFTER)) begin
        wait_until(pulse_time + line_ns() / 2.0);
        if (near_clock_edge())
          #(2.0 * CLEAR_NS + 0.1);
        ref_line = 1'b1;
        runts++;
        #(RUNT_HIGH_NS);
        ref_line = 1'b0;
      end
      line_number = number + 1;
    end
  end

endmodule
