// Camera port of one channel: pin-side capture, stream decoder and timing log
module camera_port #(
  parameter int ACTIVE_WORDS = 1280,
  parameter int ACTIVE_LINES = 720,
  parameter int FIRST_ACTIVE_LN = 26,
  parameter int LOSS_TIMEOUT = 256,
  parameter logic [55:0] DATA_DELAY = '0
) (
  (* noglobal *) input logic cam_clk,
  input  logic [7:0]  cam_data,

  input  logic        mem_clk,
  input  logic        mem_rst,
  input  logic        mem_rst_early,
  input  logic [31:0] mem_time,
  input  logic        ln_enable,
  input  logic        soft_reset,

  // Line stream
  output logic        line_start,
  output logic [9:0]  line_number,
  output logic        line_number_known,
  output logic        frame_start,
  output logic        sample_valid,
  output logic [15:0] sample,
  output logic        line_end,
  output logic        line_complete,
  output logic        frame_end,
  output logic [10:0] frame_lines,
  output logic        lost,
  output logic [15:0] line_period,

  // Counters
  output logic [31:0] frame_count,
  output logic [31:0] line_count,
  output logic [31:0] code_error_count,
  output logic [31:0] code_correction_count,
  output logic [31:0] crc_error_count,
  output logic [31:0] short_frame_count,
  output logic [31:0] long_frame_count,
  output logic [31:0] loss_count,
  output logic [7:0]  event_pulses,
  output logic [10:0] last_frame_lines,
  output logic [11:0] last_line_samples,

  // Timing log, ctrl_clk
  input  logic        ctrl_clk,
  input  logic [6:0]  log_read_address,
  output logic [35:0] log_read_data,
  output logic [5:0]  log_write_index
);

  logic        heartbeat;
  logic        capture_reset;
  logic        capture_read;
  logic [15:0] capture_data;
  logic        capture_empty;
  logic        log_write;
  logic [71:0] log_record;

  camera_capture #(
    .DATA_DELAY(DATA_DELAY)
  ) u_capture (
    .cam_clk      (cam_clk),
    .cam_data     (cam_data),
    .heartbeat    (heartbeat),
    .mem_clk      (mem_clk),
    .capture_reset(capture_reset),
    .read_enable  (capture_read),
    .read_data    (capture_data),
    .empty        (capture_empty)
  );

  camera_core #(
    .ACTIVE_WORDS   (ACTIVE_WORDS),
    .ACTIVE_LINES   (ACTIVE_LINES),
    .FIRST_ACTIVE_LN(FIRST_ACTIVE_LN),
    .LOSS_TIMEOUT   (LOSS_TIMEOUT)
  ) u_core (
    .mem_clk              (mem_clk),
    .mem_rst              (mem_rst),
    .mem_rst_early        (mem_rst_early),
    .mem_time             (mem_time),
    .ln_enable            (ln_enable),
    .soft_reset           (soft_reset),
    .heartbeat            (heartbeat),
    .capture_reset        (capture_reset),
    .capture_read         (capture_read),
    .capture_data         (capture_data),
    .capture_empty        (capture_empty),
    .line_start           (line_start),
    .line_number          (line_number),
    .line_number_known    (line_number_known),
    .frame_start          (frame_start),
    .sample_valid         (sample_valid),
    .sample               (sample),
    .line_end             (line_end),
    .line_complete        (line_complete),
    .frame_end            (frame_end),
    .frame_lines          (frame_lines),
    .lost                 (lost),
    .line_period          (line_period),
    .frame_count          (frame_count),
    .line_count           (line_count),
    .code_error_count     (code_error_count),
    .code_correction_count(code_correction_count),
    .crc_error_count      (crc_error_count),
    .short_frame_count    (short_frame_count),
    .long_frame_count     (long_frame_count),
    .loss_count           (loss_count), .event_pulses(event_pulses),
    .last_frame_lines     (last_frame_lines),
    .last_line_samples    (last_line_samples),
    .log_write            (log_write),
    .log_record           (log_record)
  );

  camera_timing_log u_log (
    .mem_clk     (mem_clk),
    .log_write   (log_write),
    .log_record  (log_record),
    .ctrl_clk    (ctrl_clk),
    .read_address(log_read_address),
    .read_data   (log_read_data),
    .write_index (log_write_index)
  );

endmodule
