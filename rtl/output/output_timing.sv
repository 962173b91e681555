// Output raster timing with genlock jam and reference phase capture
//
// Free-running line and clock counters define the output raster, with the
// frame-start, decide and go events that drive the frame aligners, and a
// 32-bit cycle counter that stamps every time in the output domain. A jam
// never moves the raster backwards or cuts an active line: the raster waits
// at the end of the last active line, stretching that line or adding
// blanking lines, until a target raster started at the jam position reaches
// the same point. Each reference pulse captures the raster position.
module output_timing #(
  parameter int ACTIVE_LINES    = 720,
  parameter int OUT_LINE_CLOCKS = 3300,
  parameter int OUT_TOTAL_LINES = 750,
  localparam int LINE_BITS  = $clog2(OUT_TOTAL_LINES),
  localparam int CLOCK_BITS = $clog2(2 * OUT_LINE_CLOCKS - 1)
) (
  input  logic                  out_clk,
  input  logic                  out_rst,

  // Raster
  output logic [LINE_BITS-1:0]  line_count,
  output logic [CLOCK_BITS-1:0] clock_count,
  output logic                  active,
  output logic                  line_start,
  output logic                  frame_start,
  output logic                  decide,
  output logic                  go,
  output logic [15:0]           frame_number,
  output logic [31:0]           now,

  // Jam
  input  logic                  jam_valid,
  input  logic [LINE_BITS-1:0]  jam_line,
  input  logic [CLOCK_BITS-1:0] jam_clock,
  output logic                  jam_pending,
  output logic                  extending,
  output logic                  jam_done,

  // Reference phase
  input  logic                  ref_pulse,
  output logic                  ref_phase_valid,
  output logic [LINE_BITS-1:0]  ref_phase_line,
  output logic [CLOCK_BITS-1:0] ref_phase_clock
);

  localparam logic [CLOCK_BITS-1:0] LAST_CLOCK = CLOCK_BITS'(OUT_LINE_CLOCKS - 1);
  localparam logic [LINE_BITS-1:0]  LAST_LINE = LINE_BITS'(OUT_TOTAL_LINES - 1);
  localparam logic [LINE_BITS-1:0]  LAST_ACTIVE = LINE_BITS'(ACTIVE_LINES - 1);
  localparam logic [LINE_BITS-1:0]  BLANK_FIRST = LINE_BITS'(ACTIVE_LINES);
  localparam logic [LINE_BITS-1:0]  GO_BEFORE = LINE_BITS'(OUT_TOTAL_LINES - 5);

  logic [LINE_BITS-1:0]  target_line;
  logic [CLOCK_BITS-1:0] target_clock;

  // Target raster
  wire jam_accept = jam_valid && jam_line <= LAST_LINE && jam_clock <= LAST_CLOCK;
  wire target_in_last = (target_line == LAST_ACTIVE);
  wire target_at_hold = target_in_last && (target_clock == LAST_CLOCK);

  // Hold point at the end of the last active line. The last active line is
  // stretched past LAST_CLOCK until the target ends a line, and whole blanking
  // lines follow until the target ends its own last active line, so the
  // formatter must send fill for clock_count >= OUT_LINE_CLOCKS.
  wire line_end = (clock_count >= LAST_CLOCK);
  wire hold_check = jam_pending && line_end && (extending || line_count == LAST_ACTIVE);
  wire release_hold = hold_check && target_at_hold;
  wire extend = hold_check && !target_in_last && (target_clock == LAST_CLOCK);
  wire wrap = line_end && !hold_check;

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      jam_pending  <= 1'b0;
      target_line  <= '0;
      target_clock <= '0;
    end else if (jam_accept) begin
      jam_pending  <= 1'b1;
      target_line  <= jam_line;
      target_clock <= jam_clock;
    end else begin
      if (release_hold)
        jam_pending <= 1'b0;
      if (target_clock == LAST_CLOCK) begin
        target_clock <= '0;
        target_line  <= (target_line == LAST_LINE) ? '0 : target_line + 1'b1;
      end else begin
        target_clock <= target_clock + 1'b1;
      end
    end
  end

  // Raster counters and events
  always_ff @(posedge out_clk) begin
    line_start  <= 1'b0;
    frame_start <= 1'b0;
    decide      <= 1'b0;
    go          <= 1'b0;
    jam_done    <= 1'b0;
    if (out_rst) begin
      line_count   <= LAST_LINE;
      clock_count  <= LAST_CLOCK;
      active       <= 1'b0;
      extending    <= 1'b0;
      frame_number <= '1;
    end else if (release_hold) begin
      line_count  <= BLANK_FIRST;
      clock_count <= '0;
      extending   <= 1'b0;
      line_start  <= 1'b1;
      decide      <= 1'b1;
      jam_done    <= 1'b1;
      active      <= 1'b0;
    end else if (extend) begin
      line_count  <= BLANK_FIRST;
      clock_count <= '0;
      extending   <= 1'b1;
      line_start  <= 1'b1;
      active      <= 1'b0;
    end else if (wrap) begin
      clock_count <= '0;
      line_start  <= 1'b1;
      if (line_count == LAST_LINE) begin
        line_count   <= '0;
        frame_start  <= 1'b1;
        frame_number <= frame_number + 1'b1;
        active       <= 1'b1;
      end else begin
        line_count <= line_count + 1'b1;
        decide     <= (line_count == LAST_ACTIVE);
        go         <= (line_count == GO_BEFORE);
        active     <= (line_count < LAST_ACTIVE);
      end
    end else begin
      clock_count <= clock_count + 1'b1;
    end
  end

  // Cycle counter
  always_ff @(posedge out_clk) begin
    if (out_rst)
      now <= '0;
    else
      now <= now + 1'b1;
  end

  // Reference phase capture
  always_ff @(posedge out_clk) begin
    ref_phase_valid <= 1'b0;
    if (out_rst) begin
      ref_phase_line  <= '0;
      ref_phase_clock <= '0;
    end else if (ref_pulse) begin
      ref_phase_valid <= 1'b1;
      ref_phase_line  <= line_count;
      ref_phase_clock <= clock_count;
    end
  end

`ifndef SYNTHESIS
  // No line is shorter than OUT_LINE_CLOCKS, a stretched line stays under two,
  // and a jam is done within one frame of the raster reaching the hold point
  int unsigned line_length;
  int unsigned extension_lines;

  always @(posedge out_clk) begin
    if (out_rst || !extending)
      extension_lines <= 0;
    else if (line_start)
      extension_lines <= extension_lines + 1;
    if (!out_rst)
      assert (extension_lines <= OUT_TOTAL_LINES);
  end

  always @(posedge out_clk) begin
    if (out_rst) begin
      line_length <= 0;
    end else if (line_start) begin
      if (line_length != 0)
        assert (line_length >= OUT_LINE_CLOCKS);
      line_length <= 1;
    end else if (line_length != 0) begin
      line_length <= line_length + 1;
    end
    if (!out_rst)
      assert (clock_count < CLOCK_BITS'(2 * OUT_LINE_CLOCKS - 1));
  end
`endif

endmodule
