// Proc amp cases, included in module tb

  import "DPI-C" function void checker_amp_write(input int channel, input int index, input int value,
                                                 input longint sent_ps);
  import "DPI-C" function void checker_amp_reset(input longint t);
  import "DPI-C" function void checker_amp_arrival(input longint t);
  import "DPI-C" function void checker_amp_frame_start(input int out_frame, input longint t);
  import "DPI-C" function void checker_amp_fault(input int kind);

  // Last SCK rising edge, which carries the last bit of a word when its write ends
  real amp_sck_rise_ns = 0.0;

  always @(posedge spi_sck)
    amp_sck_rise_ns = $realtime;

  // Settings that arrive in the frame_start cycle apply to that frame, so the arrival is
  // reported first. Synthesis removes the unused dst_valid, so the netlist build reports no
  // arrival, and a proc amp write there fails as never arrived.
  always @(posedge dut.out_clk) begin
`ifndef TB_NETLIST
    if (dut.host.out_config_bundle.dst_valid)
      checker_amp_arrival(now_ps());
`endif
    if (dut.frame_start)
      checker_amp_frame_start(int'(dut.frame_number), now_ps());
  end

  always @(negedge dut.ctrl_rst)
    checker_amp_reset(now_ps());

  initial begin
    if ($test$plusargs("tb_fault=amp_late"))
      checker_amp_fault(1);
  end

  // Registers 0 to 8 are M00 to M22, 9 to 11 OFFSET_Y, OFFSET_CB and OFFSET_CR
  function automatic logic [15:0] amp_address(input int c, input int index);
    return 16'(channel_base(c) + 16'h40 + 4 * index);
  endfunction

  task automatic amp_write(input int c, input int index, input logic [31:0] value);
    host.write_register(amp_address(c, index), value);
    checker_amp_write(c, index, int'(value), longint'(amp_sck_rise_ns * 1000.0));
  endtask

  // All twelve registers of a channel in one transaction; every word is written, and sent to
  // the output domain, as its last bit arrives
  task automatic amp_write_all(input int c, input logic [31:0] values [12]);
    logic [15:0] address = amp_address(c, 0);
    logic [7:0]  unused;
    host.begin_transfer();
    host.shift_byte(8'h02, unused);
    host.shift_byte(address[15:8], unused);
    host.shift_byte(address[7:0], unused);
    for (int index = 0; index < 12; index++) begin
      for (int k = 3; k >= 0; k--)
        host.shift_byte(values[index][8 * k +: 8], unused);
      checker_amp_write(c, index, int'(values[index]), longint'(amp_sck_rise_ns * 1000.0));
    end
    host.end_transfer();
  endtask

  // Eight settings. Rows are Y, Cb, Cr and columns Y, Cb, Cr, 0x400 is unity, and offsets are
  // 9-bit. Some words carry bits above the register width, which the register drops.
  function automatic void amp_matrix(input int c, output logic [31:0] values [12]);
    case (c)
      // Luma gain and saturation, clipping at both ends
      0: values = '{32'h500, 0, 0, 0, 32'h600, 0, 0, 0, 32'h600, 32'hFFFF_FFF0, 0, 0};
      // Inverted luma and chroma with a cross term, OFFSET_Y at +255
      1: values = '{32'hC00, 0, 0, 0, 32'hC00, 32'h100, 0, 32'hF00, 32'hC00, 32'h0FF, 0, 0};
      // Gains near +2.0 and -2.0 against offsets at -256 and +255
      2: values = '{32'h7FF, 0, 0, 32'hE00, 32'h800, 0, 32'h200, 0, 32'h7FF, 32'hFFFF_FF00, 32'h0FF, 32'h2345_0100};
      // Hue rotation of 30 degrees with a little chroma into luma
      3: values = '{32'h400, 32'h080, 32'hF80, 0, 32'h377, 32'h200, 0, 32'hABCD_EE00, 32'h377, 8, 32'h1F8, 4};
      // Every coefficient in use
      4: values = '{32'h2A0, 32'h1F0, 32'hE40, 32'hF20, 32'h300, 32'h0C0, 32'h0E0, 32'hF60, 32'h380, 20, -30, 40};
      // Negative luma gain with chroma into luma, luma into chroma at +2.0 and -2.0
      5: values = '{32'h800, 32'h7FF, 0, 32'h7FF, 32'h400, 0, 32'h800, 0, 32'h400, 32'h0FF, 32'h100, 32'h0FF};
      // Monochrome: chroma held at its clip limits, luma one code down
      6: values = '{32'h400, 0, 0, 0, 0, 0, 0, 0, 0, 32'h1FF, 127, -128};
      // Steps of one LSB around identity, where the rounding decides
      default: values = '{32'h401, 32'h001, 32'hFFF, 32'h001, 32'h3FF, 32'h002, 32'hFFE, 32'h001, 32'h401, -1, 1, 0};
    endcase
  endfunction

  // Read back with the register's sign extension
  task automatic amp_read_back(input int c, input int index, input logic [31:0] expected);
    expect_register(amp_address(c, index), expected,
                    $sformatf("proc amp register %0d of channel %0d", index, c));
  endtask

  // Eight channels with settings of their own, written in mid-frame
  task automatic case_proc_amp();
    logic [31:0] values [12];
    wait_output_line(ACTIVE_LINES / 2);
    for (int c = 0; c < CHANNELS; c++) begin
      amp_matrix(c, values);
      amp_write_all(c, values);
    end
    amp_read_back(2, 9, 32'hFFFF_FF00);
    amp_read_back(2, 11, 32'hFFFF_FF00);
    amp_read_back(3, 7, 32'hFFFF_FE00);
    amp_read_back(4, 0, 32'h0000_02A0);
    amp_read_back(6, 9, 32'hFFFF_FFFF);
    amp_read_back(7, 2, 32'hFFFF_FFFF);
    run_frames = 3;
  endtask

  // Time of the out_clk edge that starts the next frame_start cycle, taken from the raster
  // position three lines before it
  task automatic next_frame_start(output real start_ns);
    real line_start;
    real period;
    wait_output_line(OUT_TOTAL_LINES - 3);
    line_start = $realtime;
    wait_output_line(OUT_TOTAL_LINES - 2);
    period = ($realtime - line_start) / OUT_LINE_CLOCKS;
    // wait_output_line returns at the edge that ends the h = 0 cycle
    start_ns = $realtime + (2 * OUT_LINE_CLOCKS - 1) * period;
  endtask

  // Settings changed in mid-frame, several times in one frame, across a frame start inside a
  // multi-word write, and by single writes placed around frame starts
  task automatic case_proc_amp_change();
    logic [31:0] values [12];
    real         start_ns;
    real         call_ns;
    real         lead_ns;
    // Last SCK edge before the frame_start cycle: 174 ns or more always applies at that frame,
    // less than 107 ns never
    real         before_ns [5] = '{175.0, 128.0, 120.0, 112.0, 95.0};

    // Mid-frame writes to channels 0, 3 and 5
    wait_output_line(ACTIVE_LINES / 2);
    amp_matrix(0, values);
    amp_write_all(0, values);
    amp_matrix(3, values);
    amp_write_all(3, values);
    call_ns = $realtime;
    amp_write(5, 0, 32'h300);
    lead_ns = amp_sck_rise_ns - call_ns;

    // Three writes in one frame: the last value of M00 wins
    wait_output_line(5);
    amp_write(0, 0, 32'h7FF);
    amp_write(0, 9, 32'h1C0);
    amp_write(0, 0, 32'h200);

    // A multi-word write that starts five lines before a frame start, so that its first five
    // words apply one frame before the other seven
    wait_output_line(OUT_TOTAL_LINES - 5);
    amp_matrix(2, values);
    amp_write_all(3, values);

    // Single writes of M00 on channel 5, closer to the frame start each frame
    foreach (before_ns[k]) begin
      next_frame_start(start_ns);
      wait_ns(start_ns - before_ns[k] - lead_ns - $realtime);
      amp_write(5, 0, (k % 2) ? 32'h300 : 32'h500);
      checker_info($sformatf("channel 5 M00 written with its last SCK edge %.1f ns before the frame_start cycle",
                             start_ns - amp_sck_rise_ns));
    end
    run_frames = 2;
  endtask
