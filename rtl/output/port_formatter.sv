// Port formatter: two channels' lines on one 8-bit DDR port, two bytes per out_clk.
// Every line starts with an EAV and fill. On active lines channel A's segment and then
// channel B's segment follow, each SAV, twelve header bytes, the payload from the channel's
// queue through its proc amp, and an EAV. All events are decoded from the raster position h,
// so the byte for position h is registered twice and leaves the pins on the third out_clk edge.
module port_formatter #(
  parameter int PORT = 0,
  parameter int ACTIVE_WORDS = 1280,
  parameter int OUT_LINE_CLOCKS = 3300,
  localparam int CLOCK_BITS = $clog2(2 * OUT_LINE_CLOCKS - 1)
) (
  input  logic             out_clk,
  input  logic             out_fwd_clk,
  input  logic             out_rst,

  input  logic [CLOCK_BITS-1:0] h,
  input  logic [9:0]       v,
  input  logic [15:0]      frame_number,
  input  logic             frame_start,
  input  logic             line_active,
  input  logic             output_enable,

  input  logic [1:0][3:0]  source_flags,
  input  logic [1:0][22:0] latency,

  output logic [1:0]       queue_request,
  output logic [9:0]       queue_line_number,
  input  logic [1:0]       queue_grant,
  input  logic [1:0][18:0] queue_tag,
  output logic [1:0][10:0] queue_word_index,
  output logic [1:0]       queue_release,

  output logic [1:0]       amp_valid,
  input  logic [1:0][15:0] amp_word,

  output logic [7:0]       out_data,
  output logic             out_clk_fwd
);

  // Line layout in out_clk cycles, two byte slots each
  localparam int SEGMENT_CLOCKS = ACTIVE_WORDS + 10;
  localparam int HEADER_OFFSET = 2;
  localparam int PAYLOAD_OFFSET = 8;
  localparam int TRAILER_OFFSET = PAYLOAD_OFFSET + ACTIVE_WORDS;
  localparam int SEGMENT_A = 4;
  localparam int SEGMENT_B = 8 + SEGMENT_CLOCKS;

  // Queue read (2 cycles) plus proc amp (6 cycles). The fetch register and the decode
  // stage add one cycle each on their two sides, so they cancel.
  localparam int QUEUE_LATENCY = 2;
  localparam int AMP_LATENCY = 6;
  localparam int FETCH_LEAD = QUEUE_LATENCY + AMP_LATENCY;
  localparam int REQUEST_LEAD = 4;

  localparam logic [15:0] EAV_FIRST = 16'hFF00;
  localparam logic [15:0] SAV_SECOND = 16'h0080;
  localparam logic [15:0] ACTIVE_EAV_SECOND = 16'h009D;
  localparam logic [15:0] BLANK_EAV_SECOND = 16'h00B6;
  localparam logic [15:0] FILL = 16'h8010;
  localparam logic [15:0] BLACK = 16'h8010;

  // Raster checks
  if (8 + 2 * SEGMENT_CLOCKS > OUT_LINE_CLOCKS) begin : line_too_short
    $error("two segments do not fit in OUT_LINE_CLOCKS");
  end
  // The fetch may start only once the answer is registered, three cycles after the request event
  if (PAYLOAD_OFFSET - FETCH_LEAD + REQUEST_LEAD < 3) begin : fetch_before_answer
    $error("payload fetch starts before the queue answers");
  end

  function automatic int segment_start(input int channel);
    return channel == 0 ? SEGMENT_A : SEGMENT_B;
  endfunction

  // A line held by a genlock jam runs on past OUT_LINE_CLOCKS and gets fill there
  function automatic logic in_range(input logic [CLOCK_BITS-1:0] position, input int first, input int count);
    return position >= CLOCK_BITS'(first) && position < CLOCK_BITS'(first + count);
  endfunction

  // Output enable, taken for a whole frame
  // The queues are still asked, read and released while the port sends
  // blanking, so they keep pace with the raster and the first frame after
  // the port comes back is not served from lines fetched before it stopped.
  logic send_frame;
  logic send;

  always_ff @(posedge out_clk) begin
    if (out_rst)
      send_frame <= 1'b0;
    else if (frame_start)
      send_frame <= output_enable;
  end

  assign send = frame_start ? output_enable : send_frame;

  // Queue requests and answers
  logic [1:0] answer;
  logic [1:0] granted;
  logic [1:0] late;

  always_ff @(posedge out_clk) begin
    for (int c = 0; c < 2; c++) begin
      queue_request[c] <= !out_rst && line_active && h == CLOCK_BITS'(segment_start(c) - REQUEST_LEAD);
      answer[c]        <= !out_rst && queue_request[c];
      if (out_rst) begin
        granted[c] <= 1'b0;
        late[c]    <= 1'b0;
      end else if (answer[c]) begin
        granted[c] <= queue_grant[c];
        late[c]    <= !queue_grant[c];
      end
    end
    queue_line_number <= v;
  end

  // Header
  // The header is built in the answer cycle, one cycle after the request, from the queue
  // tag and the aligner's values. For channel A of line 0 that is h = 2, so the aligner's
  // flags and latency for the new frame must be in place by then.
  logic [65:0] header_field;
  logic [5:0]  header_check;
  logic [95:0] header_bytes;
  logic        answer_channel;
  logic [22:0] header_latency;
  logic [3:0]  answer_flags;
  logic [5:0]  header_flags;
  logic [8:0]  header_tag;
  logic        header_late;

  assign answer_channel = answer[1];
  assign header_tag     = answer_channel ? queue_tag[1][8:0] : queue_tag[0][8:0];
  assign header_late    = !queue_grant[answer_channel];
  assign answer_flags   = answer_channel ? source_flags[1] : source_flags[0];
  assign header_latency = answer_channel ? latency[1] : latency[0];
  assign header_flags   = {header_late, header_late || header_tag[8], answer_flags};
  assign header_field   = {3'(2 * PORT) + 3'(answer_channel), v, frame_number,
                           header_late ? 8'h00 : header_tag[7:0], header_flags, header_latency};

  always_comb begin
    header_check = '0;
    for (int k = 0; k < 11; k++)
      header_check ^= header_field[65 - 6*k -: 6];
  end

  // Stage 1: slot decode
  logic       decode_valid;
  logic       eav_first;
  logic       eav_second;
  logic       blank_line;
  logic       sav_first;
  logic       sav_second;
  logic       header_slot;
  logic       payload_slot;
  logic       trailer_first;
  logic       trailer_second;
  logic       slot_channel;

  always_ff @(posedge out_clk) begin
    // After a reset the port stays on fill until a line starts, so the first
    // line it sends is whole, from its EAV on
    decode_valid   <= !out_rst && (decode_valid || h == '0);
    eav_first      <= h == '0;
    eav_second     <= h == CLOCK_BITS'(1);
    blank_line     <= !(line_active && send);
    sav_first      <= 1'b0;
    sav_second     <= 1'b0;
    header_slot    <= 1'b0;
    payload_slot   <= 1'b0;
    trailer_first  <= 1'b0;
    trailer_second <= 1'b0;
    slot_channel   <= h >= CLOCK_BITS'(SEGMENT_B);
    if (line_active && send) begin
      for (int c = 0; c < 2; c++) begin
        if (h == CLOCK_BITS'(segment_start(c)))
          sav_first <= 1'b1;
        if (h == CLOCK_BITS'(segment_start(c) + 1))
          sav_second <= 1'b1;
        if (in_range(h, segment_start(c) + HEADER_OFFSET, PAYLOAD_OFFSET - HEADER_OFFSET))
          header_slot <= 1'b1;
        if (in_range(h, segment_start(c) + PAYLOAD_OFFSET, ACTIVE_WORDS))
          payload_slot <= 1'b1;
        if (h == CLOCK_BITS'(segment_start(c) + TRAILER_OFFSET))
          trailer_first <= 1'b1;
        if (h == CLOCK_BITS'(segment_start(c) + TRAILER_OFFSET + 1))
          trailer_second <= 1'b1;
      end
    end
  end

  // Payload fetch
  // Word i is read from the queue FETCH_LEAD cycles ahead of its slot, so that it leaves
  // the proc amp exactly when its slot is muxed in stage 2.
  logic [1:0] fetch;
  logic [1:0] fetch_delayed;

  always_ff @(posedge out_clk) begin
    for (int c = 0; c < 2; c++) begin
      fetch[c]            <= !out_rst && granted[c] && line_active
                             && in_range(h, segment_start(c) + PAYLOAD_OFFSET - FETCH_LEAD, ACTIVE_WORDS);
      queue_word_index[c] <= 11'(h - CLOCK_BITS'(segment_start(c) + PAYLOAD_OFFSET - FETCH_LEAD));
      queue_release[c]    <= !out_rst && granted[c] && line_active
                             && h == CLOCK_BITS'(segment_start(c) + PAYLOAD_OFFSET - FETCH_LEAD + ACTIVE_WORDS);
      fetch_delayed[c]    <= fetch[c] && !out_rst;
      amp_valid[c]        <= fetch_delayed[c] && !out_rst;
    end
  end

  // Stage 2: byte pair
  logic [7:0] first_byte;
  logic [7:0] second_byte;

  always_ff @(posedge out_clk) begin
    if (answer != 2'b00) begin
      for (int k = 0; k < 11; k++)
        header_bytes[95 - 8*k -: 8] <= {2'b01, header_field[65 - 6*k -: 6]};
      header_bytes[7:0] <= {2'b01, header_check};
    end else if (header_slot) begin
      header_bytes <= header_bytes << 16;
    end

    if (out_rst || !decode_valid)
      {first_byte, second_byte} <= FILL;
    else if (eav_first || sav_first || trailer_first)
      {first_byte, second_byte} <= EAV_FIRST;
    else if (eav_second)
      {first_byte, second_byte} <= blank_line ? BLANK_EAV_SECOND : ACTIVE_EAV_SECOND;
    else if (sav_second)
      {first_byte, second_byte} <= SAV_SECOND;
    else if (trailer_second)
      {first_byte, second_byte} <= ACTIVE_EAV_SECOND;
    else if (header_slot)
      {first_byte, second_byte} <= header_bytes[95:80];
    else if (payload_slot)
      {first_byte, second_byte} <= late[slot_channel] ? BLACK : (slot_channel ? amp_word[1] : amp_word[0]);
    else
      {first_byte, second_byte} <= FILL;
  end

  // DDR pins
  for (genvar b = 0; b < 8; b++) begin : data_pin
    ODDRX1F data_register (.D0(first_byte[b]), .D1(second_byte[b]), .SCLK(out_clk), .RST(1'b0), .Q(out_data[b]));
  end

  ODDRX1F clock_register (.D0(1'b1), .D1(1'b0), .SCLK(out_fwd_clk), .RST(1'b0), .Q(out_clk_fwd));

endmodule
