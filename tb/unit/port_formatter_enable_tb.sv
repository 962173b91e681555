// Unit bench: OUTPUT_ENABLE acts on whole output frames of one port formatter
module port_formatter_enable_tb;
  localparam int WORDS = 16;
  localparam int LINE_CLOCKS = 60;
  localparam int ACTIVE_LINES = 4;
  localparam int TOTAL_LINES = 6;
  localparam int FRAMES = 40;
  localparam int CLOCK_BITS = $clog2(2 * LINE_CLOCKS - 1);

  logic out_clk = 1'b0;
  logic out_fwd_clk = 1'b0;
  logic out_rst = 1'b1;

  always #5 out_clk = ~out_clk;
  initial #2.5 forever #5 out_fwd_clk = ~out_fwd_clk;

  // Raster
  logic [CLOCK_BITS-1:0] h = '0;
  logic [9:0]            v = '0;
  logic                  frame_start;
  logic                  line_active;
  logic                  output_enable = 1'b1;

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      h <= '0;
      v <= '0;
    end else if (h == CLOCK_BITS'(LINE_CLOCKS - 1)) begin
      h <= '0;
      v <= (v == 10'(TOTAL_LINES - 1)) ? '0 : v + 10'd1;
    end else begin
      h <= h + 1'b1;
    end
  end

  assign frame_start = !out_rst && v == '0 && h == '0;
  assign line_active = v < 10'(ACTIVE_LINES);

  // Queues that always grant
  logic [1:0]       queue_request;
  logic [9:0]       queue_line_number;
  logic [1:0][10:0] queue_word_index;
  logic [1:0]       queue_release;
  logic [1:0]       amp_valid;
  logic [7:0]       out_data;
  logic             out_clk_fwd;

  port_formatter #(.PORT(0), .ACTIVE_WORDS(WORDS), .OUT_LINE_CLOCKS(LINE_CLOCKS)) dut (
    .out_clk, .out_fwd_clk, .out_rst, .h, .v, .frame_number(16'd0), .frame_start, .line_active,
    .output_enable, .source_flags('0), .latency('0), .queue_request, .queue_line_number,
    .queue_grant(2'b11), .queue_tag('0), .queue_word_index, .queue_release, .amp_valid,
    .amp_word({16'h4142, 16'h4344}), .out_data, .out_clk_fwd
  );

  // The byte pair of position h is in the output register two edges later
  logic [1:0] frame_mark = '0;
  logic [1:0] enable_mark = '0;

  always_ff @(posedge out_clk) begin
    frame_mark  <= {frame_mark[0], frame_start};
    enable_mark <= {enable_mark[0], output_enable};
  end

  // Frame record and checks
  int          frames = 0;
  int          errors = 0;
  int          changes_inside = 0;
  bit          frame_open = 0;
  bit          expect_video;
  int          savs;
  int          active_eavs;
  int          blank_eavs;
  int          requests = 0;
  int          releases = 0;
  int          raster_frames = 0;
  int          video_frames = 0;
  logic [15:0] previous_word = '0;
  wire  [15:0] word = {dut.first_byte, dut.second_byte};

  task automatic report(input string message);
    $display("frame %0d: %s", frames, message);
    errors++;
  endtask

  always_ff @(posedge out_clk) begin
    if (frame_mark[1]) begin
      if (frame_open && expect_video && (savs != 2 * ACTIVE_LINES || active_eavs != 3 * ACTIVE_LINES
                                         || blank_eavs != TOTAL_LINES - ACTIVE_LINES))
        report($sformatf("video frame with %0d SAV, %0d active EAV, %0d blank EAV", savs, active_eavs, blank_eavs));
      if (frame_open && !expect_video && (savs != 0 || active_eavs != 0 || blank_eavs != TOTAL_LINES))
        report($sformatf("blank frame with %0d SAV, %0d active EAV, %0d blank EAV", savs, active_eavs, blank_eavs));
      if (frame_open && previous_word != 16'h8010)
        report("the frame before does not end in fill");
      frame_open   <= 1;
      frames       <= frames + 1;
      expect_video <= enable_mark[1];
      video_frames <= video_frames + int'(enable_mark[1]);
      savs         <= 0;
      active_eavs  <= 0;
      blank_eavs   <= 0;
    end else if (frame_open && previous_word == 16'hFF00) begin
      if (word == 16'h0080) savs <= savs + 1;
      if (word == 16'h009D) active_eavs <= active_eavs + 1;
      if (word == 16'h00B6) blank_eavs <= blank_eavs + 1;
    end
    previous_word <= word;
  end

  // The queues are asked and released for every active line, blank or not
  always_ff @(posedge out_clk) begin
    if (frame_start) begin
      if (raster_frames > 0 && (requests != 2 * ACTIVE_LINES || releases != 2 * ACTIVE_LINES))
        report($sformatf("%0d queue requests and %0d releases in the frame before", requests, releases));
      raster_frames <= raster_frames + 1;
      requests <= int'(queue_request[0]) + int'(queue_request[1]);
      releases <= int'(queue_release[0]) + int'(queue_release[1]);
    end else begin
      requests <= requests + int'(queue_request[0]) + int'(queue_request[1]);
      releases <= releases + int'(queue_release[0]) + int'(queue_release[1]);
    end
  end

  // Enable toggled at pseudo-random points, inside lines, segments and blanking
  initial begin
    // Inputs change on the falling edge, away from the edge the formatter samples
    repeat (4) @(negedge out_clk);
    out_rst = 1'b0;
    while (frames < FRAMES) begin
      repeat (1 + ($urandom % (LINE_CLOCKS * TOTAL_LINES))) @(negedge out_clk);
      if (!(v == '0 && h == '0))
        changes_inside++;
      output_enable = !output_enable;
    end
    $display("port_formatter_enable_tb: %0d frames (%0d video), %0d enable changes inside frames, %0d errors",
             frames, video_frames, changes_inside, errors);
    if (errors != 0 || changes_inside < 10 || video_frames < 5 || frames - video_frames < 5)
      $fatal(1, "port_formatter_enable_tb: FAIL");
    $display("port_formatter_enable_tb: PASS");
    $finish;
  end
endmodule
