// ECP5 DELAYG simulation model, 25 ps per step under DELAY_MODEL, zero delay otherwise
`ifdef DELAY_MODEL
`timescale 1ns / 1ps
`endif
module DELAYG (
  input  wire A,
  output wire Z
);
  // verilator lint_off UNUSEDPARAM
  // Only user-defined delays are modelled, and only under DELAY_MODEL
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  // verilator lint_on UNUSEDPARAM

`ifdef DELAY_MODEL
  localparam real STEP_NS = 0.025;

  // A zero setting is a plain wire. The queue below costs two processes and an event per
  // instance in every time step of a Verilator run, and most pins are set to zero.
  if (DEL_VALUE == 0) begin : g_zero
    assign Z = A;
  end else begin : g_queue
    // Transport delay through an event queue, so pulses shorter than the delay
    // still pass. An intra-assignment delay would be simpler but is not
    // transport in every simulator the project uses.
    reg  delayed;
    real due [$];
    reg  level [$];
    event queued;

    initial delayed = 1'b0;

    always @(A) begin
      due.push_back($realtime + DEL_VALUE * STEP_NS);
      level.push_back(A);
      -> queued;
    end

    always begin
      while (due.size() == 0)
        @(queued);
      if (due[0] > $realtime)
        #(due[0] - $realtime);
      delayed = level[0];
      void'(due.pop_front());
      void'(level.pop_front());
    end

    assign Z = delayed;
  end
`else
  assign Z = A;
`endif

endmodule
