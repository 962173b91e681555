// DPI imports shared by the testbench modules
package tb_dpi;

  import "DPI-C" function int tb_pattern_byte(input int camera, input int frame, input int line, input int k);
  import "DPI-C" function int tb_crc16_step(input int crc, input int value);

  import "DPI-C" function void tb_seed(input int seed);
  import "DPI-C" function int tb_random(input int low, input int high);
  import "DPI-C" function int tb_draw(input int seed, input int stream, input int index, input int low,
                                      input int high);
  import "DPI-C" function void tb_plan_camera(input int camera, input int ppm_milli, input int line_clocks,
                                              input int start_line, input longint start_delay_ps,
                                              input int jitter_ps, input int send_ln);
  import "DPI-C" function void tb_camera_plan(input int camera, output int ppm_milli, output int line_clocks,
                                              output int start_line, output longint start_delay_ps,
                                              output int jitter_ps, output int send_ln);
  import "DPI-C" function void tb_plan_frame(input int camera, input int frame, input int active_lines,
                                             input int restart_after);
  import "DPI-C" function void tb_frame_plan(input int camera, input int frame, output int active_lines,
                                             output int restart_after);
  import "DPI-C" function void tb_plan_code(input int camera, input int frame, input int line_number,
                                            input int which, input int xor_mask);
  import "DPI-C" function int tb_code_plan(input int camera, input int frame, input int line_number,
                                           input int which);

  import "DPI-C" function void checker_init(input int active_words, input int active_lines,
                                            input int out_line_clocks, input int out_total_lines,
                                            input int first_active_ln, input real out_clock_ps);
  import "DPI-C" function void checker_set_case(input string name);
  import "DPI-C" function void checker_verbose(input int on);
  import "DPI-C" function void checker_cam_frame_start(input int camera, input int frame, input int first_line,
                                                       input int mid_frame, input longint t, input longint line_ps);
  // Line reports with the codes and words as sent, for the reference model
  import "DPI-C" function void checker_cam_line_sent(input int camera, input int frame, input int line,
                                                     input int stored, input int codes_good, input int line_number,
                                                     input int crc_match, input longint sav, input longint pixel,
                                                     input longint line_end);
  import "DPI-C" function void checker_cam_frame_end_sent(input int camera, input int frame, input int how,
                                                          input int crc_match, input longint t);
  import "DPI-C" function void checker_cam_code(input int camera, input int eav, input int xy, input longint t);
  import "DPI-C" function void checker_cam_clock(input int camera, input int running, input longint t);
  import "DPI-C" function void checker_out_frame_start(input int port, input longint t);
  import "DPI-C" function void checker_out_resync(input int port, input longint t);
  import "DPI-C" function void checker_out_decide(input longint t, input longint cycle, input int next_out_frame);
  import "DPI-C" function void checker_out_go(input longint t, input longint cycle, input int next_out_frame);
  import "DPI-C" function void checker_payload_byte(input int port, input int slot, input int index,
                                                    input int value);
  import "DPI-C" function void checker_segment(input int port, input int slot, input int channel, input int line,
                                               input int out_frame, input int src_seq, input int flags,
                                               input int latency, input longint sav_ps, input longint payload_ps,
                                               input int well_formed);
  import "DPI-C" function void checker_disturb(input int mask, input longint t, input int allow_late);
  import "DPI-C" function void checker_undisturb(input int mask, input longint t, input int settle_frames);
  import "DPI-C" function void checker_watch_gap(input int mask);
  import "DPI-C" function void checker_watch_loss(input int camera);
  import "DPI-C" function void checker_watch_lines(input int camera);
  import "DPI-C" function void checker_watch_whole_rejoin(input int camera, input real bound_lines);
  import "DPI-C" function void checker_watch_latency(input int camera, input int frame);
  // Channel control for the checker and the model: soft reset, ENABLE, LN_ENABLE, guard and band
  import "DPI-C" function void checker_channel_control(input int channel, input int soft_reset, input int enable,
                                                       input int ln_enable, input int guard, input int band,
                                                       input longint t);
  import "DPI-C" function void checker_mem_reset(input int asserted, input longint t);
  import "DPI-C" function void checker_out_reset(input int asserted, input longint t);
  import "DPI-C" function void checker_error(input string check, input string message);
  import "DPI-C" function void checker_pass(input string check, input int count);
  import "DPI-C" function void checker_require(input string check);
  import "DPI-C" function void checker_info(input string message);
  import "DPI-C" function int checker_finish(input longint t);
  // Measured window of a long run
  import "DPI-C" function void checker_window(input int open, input longint t);
  import "DPI-C" function int checker_slips(input int channel);
  import "DPI-C" function void checker_window_figures(input int channel, output int repeats, output int drops,
                                                      output real camera_bytes_per_us, output int max_latency);
  import "DPI-C" function real checker_port_bytes_per_us(input int port);
  import "DPI-C" function int tb_rtl_error_count();

  // Genlock checks (genlock_checks.cpp)
  import "DPI-C" function void genlock_check_init(input int out_line_clocks, input int out_total_lines);
  import "DPI-C" function void genlock_check_reset(input int asserted, input longint t);
  import "DPI-C" function void genlock_check_config(input int control, input int window, input int manual);
  import "DPI-C" function void genlock_check_cycle(input int now, input int v, input int h, input int line_pulse,
                                                   input int frame_level);
  import "DPI-C" function void genlock_check_state(input int rtl_state, input int now);
  import "DPI-C" function void genlock_check_jam_request(input int now);
  import "DPI-C" function void genlock_check_jam_done(input int now);
  import "DPI-C" function void genlock_check_frame_start(input int now);
  import "DPI-C" function void genlock_check_dac(input int code, input longint t);
  import "DPI-C" function int genlock_expected_irq(input int clear);
  import "DPI-C" function int genlock_model_state();
  import "DPI-C" function int genlock_model_code();
  import "DPI-C" function int genlock_model_rejected();
  import "DPI-C" function int genlock_model_error();
  import "DPI-C" function int genlock_extended_frames();
  import "DPI-C" function int genlock_jams_done();
  import "DPI-C" function int genlock_jam_open();
  import "DPI-C" function void genlock_check_finish();
  // Host block checks (host_checks.cpp)
  import "DPI-C" function void host_checks_fault(input int on);
  import "DPI-C" function int host_frame_starts(input int camera, input longint t0, input longint t1);
  import "DPI-C" function void host_latency_read(input int channel, input int out_frame, input int value);
  import "DPI-C" function void host_frame_counts(input int channel, input int first, input int last,
                                                 input int dropped, input int repeated, input int substituted);
  import "DPI-C" function void host_log_expect(input int camera, input int frame, input int flags);
  import "DPI-C" function int host_log_record(input int camera, input int data0, input int data1, input int data2,
                                              input longint zero_ps, input int first_frame);
  import "DPI-C" function void host_checks_finish();

  // Simulation time in picoseconds (every testbench file runs at 1 ns / 1 ps)
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

endpackage
