`timescale 1ns / 1ps
// SPI host, mode 0, for the register interface, with a MISO timing monitor at the pins
module spi_host #(
  parameter real SCK_PERIOD_NS = 100.0
) (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  import tb_dpi::*;

  localparam real T_CSS = 100.0;
  localparam real T_CSH = 100.0;
  localparam real T_CSW = 200.0;

  // MISO window after each rising SCK edge: tHO, and tV less the assumed output delay,
  // because the simulated pin has none
  localparam real T_HO = 40.0;
  localparam real T_V = 75.0;
  localparam real OUTPUT_DELAY = 15.0;

  localparam int MAX_WORDS = 32;
  localparam int PHASE_STREAM = 100;

  bit busy;
  int seed;
  int transfers;

  // The self-test fault looks at MISO 20 ns late, as if the output delay were 35 ns
  real miso_seen_delay = 0.0;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    busy = 1'b0;
    transfers = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($test$plusargs("tb_fault=miso"))
      miso_seen_delay = 20.0;
  end

  // MISO timing at the pins
  real last_rise = -1.0e9;
  real earliest = 1.0e9;
  real latest = -1.0e9;
  int  miso_changes = 0;
  logic miso_seen;

  // No delay when it is 0
  always @(miso)
    if (miso_seen_delay > 0.0)
      miso_seen <= #(miso_seen_delay) miso;
    else
      miso_seen <= miso;

  always @(posedge sck)
    if (!cs_n)
      last_rise = $realtime;

  always @(miso_seen) begin
    real age;
    if (!cs_n && !$isunknown(miso_seen)) begin
      age = $realtime - last_rise;
      miso_changes++;
      if (age < earliest)
        earliest = age;
      if (age > latest)
        latest = age;
      if (age < T_HO || age > T_V - OUTPUT_DELAY)
        checker_error("spi timing", $sformatf("MISO changed %.1f ns after the rising SCK edge, window %.0f to %.0f ns",
                                              age, T_HO, T_V - OUTPUT_DELAY));
      else
        checker_pass("spi timing", 1);
    end
  end

  function automatic void report_timing();
    checker_info($sformatf("SPI: %0d transfers, %0d MISO changes, %.1f to %.1f ns after the rising SCK edge",
                           transfers, miso_changes, earliest, latest));
  endfunction

  // One bit: MOSI set up a quarter period before the rising edge, MISO taken at the edge
  task automatic shift_bit(input bit out_bit, output bit in_bit);
    mosi = out_bit;
    #(SCK_PERIOD_NS / 2.0);
    sck = 1'b1;
    in_bit = miso;
    #(SCK_PERIOD_NS / 2.0);
    sck = 1'b0;
  endtask

  task automatic shift_byte(input logic [7:0] out_byte, output logic [7:0] in_byte);
    bit in_bit;
    for (int k = 7; k >= 0; k--) begin
      shift_bit(out_byte[k], in_bit);
      in_byte[k] = in_bit;
    end
  endtask

  // Each transfer starts at a drawn phase of ctrl_clk, so that the sampling delay of SCK
  // takes every value over a run
  task automatic begin_transfer();
    while (busy)
      #(SCK_PERIOD_NS);
    busy = 1'b1;
    #(tb_draw(seed, PHASE_STREAM, transfers, 0, 19999) / 1000.0);
    transfers++;
    cs_n = 1'b0;
    #(T_CSS - SCK_PERIOD_NS / 2.0);
  endtask

  task automatic end_transfer();
    #(T_CSH);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(T_CSW);
    busy = 1'b0;
  endtask

  // Command and address; MISO must stay 0 through them and through a read's dummy byte
  task automatic send_header(input logic [7:0] command, input logic [15:0] address, input bit dummy);
    logic [7:0] data;
    logic [7:0] heard;
    heard = '0;
    shift_byte(command, data);
    heard |= data;
    shift_byte(address[15:8], data);
    heard |= data;
    shift_byte(address[7:0], data);
    heard |= data;
    if (dummy) begin
      shift_byte(8'h00, data);
      heard |= data;
    end
    if (heard != 8'h00)
      checker_error("spi timing", $sformatf("MISO not 0 during the command and address (command 0x%02h)", command));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] unused;
    begin_transfer();
    send_header(8'h02, address, 1'b0);
    for (int k = 3; k >= 0; k--)
      shift_byte(value[8 * k +: 8], unused);
    end_transfer();
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] data;
    begin_transfer();
    send_header(8'h0B, address, 1'b1);
    for (int k = 3; k >= 0; k--) begin
      shift_byte(8'h00, data);
      value[8 * k +: 8] = data;
    end
    end_transfer();
  endtask

  // Several words at consecutive addresses in one transaction
  task automatic write_words(input logic [15:0] address, input int count,
                             input logic [MAX_WORDS-1:0][31:0] values);
    logic [7:0] unused;
    begin_transfer();
    send_header(8'h02, address, 1'b0);
    for (int w = 0; w < count; w++)
      for (int k = 3; k >= 0; k--)
        shift_byte(values[w][8 * k +: 8], unused);
    end_transfer();
  endtask

  task automatic read_words(input logic [15:0] address, input int count,
                            output logic [MAX_WORDS-1:0][31:0] values);
    logic [7:0] data;
    values = '0;
    begin_transfer();
    send_header(8'h0B, address, 1'b1);
    for (int w = 0; w < count; w++)
      for (int k = 3; k >= 0; k--) begin
        shift_byte(8'h00, data);
        values[w][8 * k +: 8] = data;
      end
    end_transfer();
  endtask

  // A write whose word is cut short by CS# after `bits` data bits
  task automatic write_cut(input logic [15:0] address, input logic [31:0] value, input int bits);
    bit unused;
    begin_transfer();
    send_header(8'h02, address, 1'b0);
    for (int k = 31; k > 31 - bits; k--)
      shift_bit(value[k], unused);
    end_transfer();
  endtask

  // Any command byte followed by an address and one data word
  task automatic send_command(input logic [7:0] command, input logic [15:0] address, input logic [31:0] value);
    logic [7:0] unused;
    begin_transfer();
    send_header(command, address, 1'b0);
    for (int k = 3; k >= 0; k--)
      shift_byte(value[8 * k +: 8], unused);
    end_transfer();
  endtask

endmodule
