// ECP5 EHXPLLL behavioural simulation model
`timescale 1ns / 1ps
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNUSEDPARAM
// verilator lint_off ZERODLY
// Pins and parameters outside the model's scope stay for port compatibility,
// and every delay is computed from the measured reference at run time.
module EHXPLLL (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  // The body is for simulation only. Synthesis takes EHXPLLL as a black box
  // (read_slang --blackboxed-module EHXPLLL), and the real-valued constants
  // below would not elaborate there.
`ifndef SYNTHESIS
  // Each enabled output runs at CLKI x CLKFB_DIV / CLKI_DIV x (feedback
  // divider) / own divider, from the CLKI period measured on every rising
  // edge, so a slowly steered reference is followed with one period of lag.
  // An output's phase against CLKOP is the difference of their CPHASE +
  // FPHASE/8 settings, in VCO periods.
  //
  // Limits: the outputs start together at lock and then run free, with no
  // phase tracking of CLKI. The CLKFB pin, OUTDIVIDER_MUX*, dynamic phase
  // steps, ENCLK* and STDBY are ignored, edges are rounded to the time
  // precision, and LOCK drops when CLKI stops for four periods or RST is high.
  localparam integer LOCK_CYCLES = 16;
  localparam integer LOSS_PERIODS = 4;

  // Feedback divider
  // verilator lint_off WIDTHEXPAND
  localparam integer FEEDBACK_DIV =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
    CLKOP_DIV;
  // verilator lint_on WIDTHEXPAND

  // VCO period as a fraction of the CLKI period
  localparam real VCO_RATIO = (1.0 * CLKI_DIV) / (1.0 * CLKFB_DIV * FEEDBACK_DIV);

  localparam real OP_PHASE = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
  localparam real OS_PHASE = CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
  localparam real OS2_PHASE = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
  localparam real OS3_PHASE = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;

  real    input_period;
  real    last_edge;
  integer edges_seen;
  reg     running;

  initial begin
    input_period = 0.0;
    last_edge = 0.0;
    edges_seen = 0;
    running = 1'b0;
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
  end

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  // Reference measurement and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      edges_seen <= 0;
      LOCK <= 1'b0;
      running <= 1'b0;
    end else begin
      if (edges_seen > 0)
        input_period <= $realtime - last_edge;
      last_edge <= $realtime;
      if (edges_seen < LOCK_CYCLES)
        edges_seen <= edges_seen + 1;
      if (edges_seen == 2)
        running <= 1'b1;
      if (edges_seen == LOCK_CYCLES - 1)
        LOCK <= 1'b1;
    end
  end

  // Reference loss
  always begin
    #(input_period > 0.0 ? input_period : 10.0);
    if (running && $realtime - last_edge > LOSS_PERIODS * input_period) begin
      running = 1'b0;
      LOCK = 1'b0;
      edges_seen = 0;
    end
  end

  // Outputs
  always begin
    wait (running);
    run_output(0, CLKOP_DIV, OP_PHASE - OP_PHASE, CLKOP_ENABLE == "ENABLED");
  end

  always begin
    wait (running);
    run_output(1, CLKOS_DIV, OS_PHASE - OP_PHASE, CLKOS_ENABLE == "ENABLED");
  end

  always begin
    wait (running);
    run_output(2, CLKOS2_DIV, OS2_PHASE - OP_PHASE, CLKOS2_ENABLE == "ENABLED");
  end

  always begin
    wait (running);
    run_output(3, CLKOS3_DIV, OS3_PHASE - OP_PHASE, CLKOS3_ENABLE == "ENABLED");
  end

  task automatic drive(input integer index, input reg value);
    case (index)
      0: CLKOP = value;
      1: CLKOS = value;
      2: CLKOS2 = value;
      default: CLKOS3 = value;
    endcase
  endtask

  task automatic run_output(input integer index, input integer divider, input real phase,
                            input reg enabled);
    real vco_period;
    real offset;
    real high;
    begin
      vco_period = input_period * VCO_RATIO;
      offset = phase * vco_period;
      while (offset < 0.0)
        offset = offset + divider * vco_period;
      if (offset > 0.0)
        #(offset);
      // The high phase is cut to whole picoseconds and the low phase takes the rest, so that
      // an odd period in picoseconds is kept rather than rounded up in both halves
      while (running) begin
        vco_period = input_period * VCO_RATIO;
        high = $floor(divider * vco_period * 500.0 + 1.0e-6) / 1000.0;
        drive(index, enabled);
        #(high);
        drive(index, 1'b0);
        #(divider * vco_period - high);
      end
      drive(index, 1'b0);
    end
  endtask

`endif

endmodule
// verilator lint_on ZERODLY
// verilator lint_on UNUSEDPARAM
// verilator lint_on UNUSEDSIGNAL
