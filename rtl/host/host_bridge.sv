// Register read in another clock domain: a one-cold request out, a snapshot back.
// The selected word is captured in one remote cycle into flops of its own while
// the flops of every other word are held at zero, and an OR of all of them gives
// the answer. This costs about a third of the LUTs of a word multiplexer.
module host_bridge #(
  parameter int                     WORDS = 16,
  parameter logic [WORDS-1:0][31:0] MASK  = '1
) (
  input  logic                   ctrl_clk,
  input  logic                   ctrl_rst,
  input  logic                   request,
  input  logic [WORDS-1:0]       skip,
  output logic                   answer_valid,
  output logic [31:0]            answer,

  input  logic                   remote_clk,
  input  logic                   remote_rst,
  input  logic [WORDS-1:0][31:0] words
);

  logic                   remote_request;
  logic [WORDS-1:0]       remote_skip;
  logic                   remote_answer_send;
  logic [WORDS-1:0][31:0] captured;
  logic [31:0]            gathered;

  // The select is active low, so that each word's clear comes straight from a flop
  handshake_bundle #(.WIDTH(WORDS)) request_bundle (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst),
    .src_send(request), .src_data(skip),
    .src_busy(), .src_done(),
    .dst_clk(remote_clk), .dst_rst(remote_rst),
    .dst_valid(remote_request), .dst_data(remote_skip)
  );

  // Snapshot of the selected word in the remote domain
  always_ff @(posedge remote_clk) begin
    remote_answer_send <= remote_request;
    for (int i = 0; i < WORDS; i++) begin
      if (remote_skip[i])
        captured[i] <= '0;
      else if (remote_request)
        captured[i] <= words[i] & MASK[i];
    end
  end

  always_comb begin
    gathered = '0;
    for (int i = 0; i < WORDS; i++)
      gathered = gathered | captured[i];
  end

  handshake_bundle #(.WIDTH(32)) answer_bundle (
    .src_clk(remote_clk), .src_rst(remote_rst),
    .src_send(remote_answer_send), .src_data(gathered),
    .src_busy(), .src_done(),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst),
    .dst_valid(answer_valid), .dst_data(answer)
  );

endmodule
