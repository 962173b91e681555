// Frame aligner arithmetic, included inside frame_aligner
//
// All values are unsigned. The writer line period Lm (16 bits, mem_clk cycles)
// becomes Lo = (Lm * 24330) >> 15 out_clk cycles, truncated to 16 bits. A frame
// that opened at event_line starts at arrival - event_line * Lo, but never
// before the previous stamp. The safe phase is
// S = (ACTIVE_LINES-1) * max(0, Lo - OUT_LINE_CLOCKS) + guard * OUT_LINE_CLOCKS
// and the band is band * OUT_LINE_CLOCKS, with 7-bit guard and band, both exact
// in 32 bits. A drop through the writer's frame needs max(S, blanking) + band.
// Phase and latency are differences of the 32-bit cycle counter taken modulo
// 2^32. Latency saturates at 2^23-1, which also marks a frame without a known
// stamp. A sequence number b is newer than a when (b - a) mod 256 lies in 1..127.
// A shown frame 64 or more behind the writer's frame is stale.

localparam int LINE_SCALE = 24330;
localparam int LINE_SCALE_SHIFT = 15;
localparam logic [31:0] BLANK_CLOCKS = 32'((OUT_TOTAL_LINES - ACTIVE_LINES) * OUT_LINE_CLOCKS);
localparam logic [22:0] LATENCY_UNKNOWN = '1;
localparam logic [7:0] STALE_GAP = 8'd64;

function automatic logic [15:0] line_period_out(input logic [15:0] period);
  logic [30:0] product;
  product = 31'(period) * 31'(LINE_SCALE);
  return 16'(product >> LINE_SCALE_SHIFT);
endfunction

// One subtractor, whose borrow also decides the sign
function automatic logic [15:0] line_excess(input logic [15:0] period_out);
  logic [16:0] difference;
  difference = {1'b0, period_out} - 17'(OUT_LINE_CLOCKS);
  return difference[16] ? 16'd0 : difference[15:0];
endfunction

function automatic logic [31:0] safe_phase(input logic [15:0] period_out, input logic [6:0] guard);
  return 32'(ACTIVE_LINES - 1) * 32'(line_excess(period_out)) + 32'(guard) * 32'(OUT_LINE_CLOCKS);
endfunction

function automatic logic [31:0] band_phase(input logic [6:0] band);
  return 32'(band) * 32'(OUT_LINE_CLOCKS);
endfunction

function automatic logic [31:0] skip_phase(input logic [31:0] safe, input logic [6:0] band);
  return ((safe > BLANK_CLOCKS) ? safe : BLANK_CLOCKS) + band_phase(band);
endfunction

function automatic logic [31:0] frame_start_time(input logic [31:0] arrival, input logic [9:0] event_line,
                                                 input logic [15:0] period, input logic [31:0] previous);
  logic [31:0] offset;
  offset = 32'(event_line) * 32'(line_period_out(period));
  return (offset > arrival - previous) ? previous : arrival - offset;
endfunction

function automatic logic seq_newer(input logic [7:0] seq, input logic [7:0] reference);
  logic [7:0] gap;
  gap = seq - reference;
  return (gap != 8'd0) && !gap[7];
endfunction

function automatic logic [22:0] latency_clip(input logic [31:0] cycles, input logic known);
  return (known && cycles[31:23] == '0) ? cycles[22:0] : LATENCY_UNKNOWN;
endfunction
