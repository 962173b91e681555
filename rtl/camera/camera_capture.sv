// Camera pin side: DDR capture, word FIFO into mem_clk and the heartbeat.
// Every data pin passes its own DELAYG into an IDDRX1F clocked by cam_clk as
// it comes from the pad, and each {rising byte, falling byte} word is written
// into a 16-entry gray-pointer FIFO read on mem_clk. The memory side holds
// this logic in reset through capture_reset and flushes the FIFO while it does.
module camera_capture #(
  parameter logic [55:0] DATA_DELAY = '0
) (
  // cam_clk stays on fabric routing next to its pins, because eight camera
  // clocks on globals would take the numbers that block RAM clocks need.
  (* noglobal *) input logic cam_clk,
  input  logic [7:0]  cam_data,
  output logic        heartbeat,

  input  logic        mem_clk,
  // capture_reset flushes the FIFO on mem_clk and is also the asynchronous
  // reset of the cam_clk synchronizer, as intended
  // verilator lint_off SYNCASYNCNET
  input  logic        capture_reset,
  // verilator lint_on SYNCASYNCNET
  input  logic        read_enable,
  output logic [15:0] read_data,
  output logic        empty
);

  // Pin capture
  logic [7:0] delayed;
  logic [7:0] rising_byte;
  logic [7:0] falling_byte;

  for (genvar i = 0; i < 8; i++) begin : g_pin
    DELAYG #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(int'(DATA_DELAY[7*i +: 7]))
    ) u_delay (
      .A(cam_data[i]),
      .Z(delayed[i])
    );

    IDDRX1F u_iddr (
      .D   (delayed[i]),
      .SCLK(cam_clk),
      .RST (1'b0),
      .Q0  (rising_byte[i]),
      .Q1  (falling_byte[i])
    );
  end

  // Heartbeat, outside every reset
  logic [4:0] heartbeat_count = '0;

  always_ff @(posedge cam_clk)
    heartbeat_count <= heartbeat_count + 1'b1;

  assign heartbeat = heartbeat_count[4];

  // Pin-side reset from the memory domain
  logic cam_rst;
  logic write_hold;

  reset_sync #(.ALTERNATE_EDGES(1'b1)) u_reset (
    .clk    (cam_clk),
    .rst_in (capture_reset),
    .rst_out(cam_rst)
  );

  // The reset asserts asynchronously, so it is retimed once before it gates the
  // write pointer. Otherwise binary and gray pointer bits could split on one edge.
  // The falling edge gives the hop half a period against the fabric clock skew.
  always_ff @(negedge cam_clk)
    write_hold <= cam_rst;

  // Word FIFO
  logic full;

  // The storage is written on the falling edge: IDDRX1F outputs and pointer
  // flops step on the rising edge, and the fabric camera clock reaches the LUT
  // RAM up to 1.5 ns apart from them (seen on routed builds).
  async_fifo_gray #(
    .WIDTH                (16),
    .DEPTH_LOG2           (4),
    .WRITE_ON_FALLING_EDGE(1'b1)
  ) u_fifo (
    .write_clk   (cam_clk),
    .write_hold  (write_hold),
    .write_enable(1'b1),
    .write_data  ({rising_byte, falling_byte}),
    .full        (full),
    .read_clk    (mem_clk),
    .read_hold   (1'b0),
    .read_flush  (capture_reset),
    .read_enable (read_enable),
    .read_data   (read_data),
    .empty       (empty)
  );

  // The FIFO has no full flag on a fabric clock; mem_clk reads every word
  // faster than cam_clk writes
  logic unused;
  assign unused = full;

endmodule
