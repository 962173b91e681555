// HyperRAM PHY for one 8-bit device at fixed 2x latency.
// A burst is a cycle-counted sequence in mem_clk: CS# low, three CK cycles of
// command/address, the rest of the 2 x LATENCY_CLOCKS latency count, then
// data, with CK from an ODDRX1F on mem_clk_90 so that its edges sit in the
// middle of the DQ eye.
// Read data is captured on the RWDS strobe and crosses to mem_clk through a
// small gray-pointer FIFO that is written only while the read gate is open.
// Every read clocks FLUSH_CLOCKS extra CK cycles to push the last words
// through the capture registers, and the extra words are dropped.
module hyperram_phy #(
  parameter int          BURST_WORDS = 256,
  parameter int          LATENCY_CLOCKS = 6,
  parameter int          CS_HIGH_CLOCKS = 4,
  parameter int          FLUSH_CLOCKS = 2,
  parameter int          READ_FIFO_DEPTH_LOG2 = 3,
  parameter logic [55:0] DQ_DELAY = '0,
  parameter logic [6:0]  RWDS_DELAY = 7'd100
) (
  input  logic        mem_clk,
  input  logic        mem_clk_90,
  input  logic        mem_rst,
  input  logic        powerup_done,
  output logic        ready_for_command,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [21:0] cmd_address,
  input  logic [8:0]  cmd_length,

  output logic        wdata_request,
  input  logic [15:0] wdata,

  output logic        rdata_valid,
  output logic [15:0] rdata,

  output logic        done,
  output logic        read_error,

  output logic        read_gate,
  output logic [15:0] read_beats,

  inout  wire  [7:0]  hr_dq,
  inout  wire         hr_rwds,
  output wire         hr_cs_n,
  output wire         hr_ck
);

  // Burst timing. Cycle p counts mem_clk cycles from the command accept
  // edge. CK cycle k is clocked by ck_run in cycle k+1, and its DQ bytes are
  // loaded in cycle k+1 and leave the ODDRX1F in cycle k+2. Data starts at
  // CK cycle DATA_CK. Every output register is loaded for the next cycle.
  //
  // A head counter covers the fixed part up to the data. The data window
  // (data_active) is the cycles p = DATA_CK-3 .. DATA_CK-4+length in which
  // wdata_request is asked for, and everything later is counted by the tail
  // counter from the end of that window, so no length-wide comparator is
  // needed.
  //
  // The latency count starts with the third command clock (CA[15:0]), so at
  // fixed 2x latency the first data clock is CK cycle 2 + 2 x LATENCY_CLOCKS.
  localparam int DATA_CK = 2 + 2 * LATENCY_CLOCKS;
  localparam int PIPE_WORDS = 1;
  localparam int GATE_HOLD_CLOCKS = 2;

  // Tail counts, taken from the end of the data window. On a read, CS# stays
  // low with CK stopped for GATE_HOLD_CLOCKS after the last flush cycle, so
  // the memory keeps RWDS driven low until the gate has closed. The last
  // strobe edge can arrive about 20 ns after its cycle starts (CK at 2.5 ns,
  // tCKD 5.5 ns, RWDS_DELAY and pin delays).
  localparam int WRITE_CK_END = 3;
  localparam int WRITE_RWDS_END = 4;
  localparam int WRITE_FINISH = 2 + CS_HIGH_CLOCKS;
  localparam int READ_CK_END = 3 + FLUSH_CLOCKS;
  localparam int READ_CS_END = READ_CK_END + GATE_HOLD_CLOCKS;
  localparam int READ_GATE_END = READ_CS_END + 1;
  localparam int READ_FINISH = READ_CS_END + CS_HIGH_CLOCKS - 1;
  localparam int READ_TIMEOUT = READ_GATE_END + 6;

  // CS# low time of the longest read, against tCSM (4 us at 100 MHz)
  localparam int CS_LOW_CLOCKS = DATA_CK + BURST_WORDS + READ_CS_END - 1;

  if (CS_LOW_CLOCKS > 400 || BURST_WORDS > 511) begin : burst_too_long
    $error("hyperram_phy: BURST_WORDS keeps CS# low longer than tCSM");
  end

  localparam int HEAD_WIDTH = $clog2(DATA_CK + 2);
  localparam int TAIL_WIDTH = $clog2(READ_TIMEOUT + WRITE_FINISH + 2);

  typedef enum logic [1:0] {
    IDLE,
    BURST,
    READ_TAIL
  } state_t;

  state_t                state;
  logic [HEAD_WIDTH-1:0] head_count;
  logic                  data_active;
  logic [8:0]            data_left;
  logic [3:0]            data_pipe;
  logic                  tail_active;
  logic [TAIL_WIDTH-1:0] tail_count;
  logic                  write_burst;
  logic [8:0]            length;
  logic [47:0]           command_address;
  logic [9:0]            words_read;
  logic [8:0]            words_delivered;
  logic                  padded;

  logic        cs_n_out;
  logic        ck_run;
  logic        dq_oe;
  logic        rwds_oe;
  logic [7:0]  dq_rise;
  logic [7:0]  dq_fall;
  logic        fifo_flush;

  // Tail marks
  logic write_ck_done;
  logic write_rwds_done;
  logic write_finish_due;
  logic read_ck_done;
  logic read_cs_done;
  logic read_finish_due;
  logic read_timed_out;

  assign write_ck_done    = tail_active && tail_count >= TAIL_WIDTH'(WRITE_CK_END);
  assign write_rwds_done  = tail_active && tail_count >= TAIL_WIDTH'(WRITE_RWDS_END);
  assign write_finish_due = tail_active && tail_count >= TAIL_WIDTH'(WRITE_FINISH);
  assign read_ck_done     = tail_active && tail_count >= TAIL_WIDTH'(READ_CK_END);
  assign read_cs_done     = tail_active && tail_count >= TAIL_WIDTH'(READ_CS_END);
  assign read_finish_due  = tail_active && tail_count >= TAIL_WIDTH'(READ_FINISH);
  assign read_timed_out   = tail_active && tail_count >= TAIL_WIDTH'(READ_TIMEOUT);

  logic accept;
  logic finish;
  logic read_complete;
  logic in_burst;

  // powerup_done comes from one shared sequencer across the die, so each
  // PHY takes it through its own register.
  // The keep attribute stops the copies in the eight PHYs from being merged
  // again after flattening.
  logic powerup_seen;

  (* keep *)
  always_ff @(posedge mem_clk) begin
    if (mem_rst)
      powerup_seen <= 1'b0;
    else
      powerup_seen <= powerup_done;
  end

  // mem_rst is left out of the internal accept because every register it
  // loads gives mem_rst priority, which keeps the reset net out of the
  // accept cone.
  assign cmd_ready = (state == IDLE) && powerup_seen && !mem_rst;
  assign ready_for_command = cmd_ready;
  assign accept = cmd_valid && (state == IDLE) && powerup_seen;
  assign in_burst = (state == BURST);

  assign read_complete = (words_delivered == length) || read_timed_out;
  assign finish = in_burst && (write_burst ? write_finish_due : read_finish_due && read_complete);

  // Burst state
  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      state       <= IDLE;
      data_active <= 1'b0;
      tail_active <= 1'b0;
      data_pipe   <= '0;
      done        <= 1'b0;
      read_error  <= 1'b0;
      write_burst <= 1'b1;
      length      <= 9'd1;
    end else begin
      done       <= 1'b0;
      read_error <= 1'b0;
      data_pipe  <= {data_pipe[2:0], data_active};

      if (accept) begin
        assert (cmd_length != 9'd0 && cmd_length <= 9'(BURST_WORDS))
          else $error("hyperram_phy: command length %0d outside 1..%0d", cmd_length, BURST_WORDS);
        state           <= BURST;
        write_burst     <= cmd_write;
        length          <= cmd_length;
        command_address <= {~cmd_write, 1'b0, 1'b1, 10'd0, cmd_address[21:3], 13'd0, cmd_address[2:0]};
        head_count      <= '0;
        tail_active     <= 1'b0;
        tail_count      <= '0;
      end else if (finish) begin
        if (write_burst)
          state <= IDLE;
        else
          state <= READ_TAIL;
        done <= write_burst;
      end else if (state == READ_TAIL && words_delivered == length) begin
        state      <= IDLE;
        done       <= 1'b1;
        read_error <= padded || (words_read != 10'(length) + 10'(FLUSH_CLOCKS));
      end

      if (in_burst) begin
        if (head_count != '1)
          head_count <= head_count + 1'b1;

        if (head_count == HEAD_WIDTH'(DATA_CK - 4)) begin
          data_active <= 1'b1;
          data_left   <= length;
        end else if (data_active) begin
          data_left <= data_left - 1'b1;
          if (data_left == 9'd1) begin
            data_active <= 1'b0;
            tail_active <= 1'b1;
          end
        end

        if (tail_active && tail_count != '1)
          tail_count <= tail_count + 1'b1;
      end
    end
  end

  // Pin controls for the next cycle
  // The output enables come from fabric registers, so DQ is driven from one
  // cycle before its first byte (a latency cycle the memory ignores), which
  // leaves the whole cycle for the route to the pins.
  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      cs_n_out      <= 1'b1;
      ck_run        <= 1'b0;
      dq_oe         <= 1'b0;
      rwds_oe       <= 1'b0;
      fifo_flush    <= 1'b1;
      wdata_request <= 1'b0;
    end else if (accept) begin
      cs_n_out      <= 1'b0;
      ck_run        <= 1'b0;
      dq_oe         <= 1'b0;
      rwds_oe       <= 1'b0;
      fifo_flush    <= 1'b0;
      wdata_request <= 1'b0;
    end else if (in_burst && write_burst) begin
      cs_n_out      <= write_ck_done;
      ck_run        <= !write_ck_done;
      dq_oe         <= head_count <= HEAD_WIDTH'(3) || data_pipe[2] || data_pipe[3];
      rwds_oe       <= head_count >= HEAD_WIDTH'(DATA_CK - 4) && !write_rwds_done;
      fifo_flush    <= 1'b0;
      wdata_request <= data_active;
    end else if (in_burst) begin
      cs_n_out      <= read_cs_done;
      ck_run        <= !read_ck_done;
      dq_oe         <= head_count <= HEAD_WIDTH'(3);
      rwds_oe       <= 1'b0;
      fifo_flush    <= head_count == HEAD_WIDTH'(DATA_CK - 2);
      wdata_request <= 1'b0;
    end else begin
      cs_n_out      <= 1'b1;
      ck_run        <= 1'b0;
      dq_oe         <= 1'b0;
      rwds_oe       <= 1'b0;
      fifo_flush    <= 1'b0;
      wdata_request <= 1'b0;
    end
  end

  // Read gate
  // The gate opens on the burst schedule but closes only from the CK
  // history, GATE_HOLD_CLOCKS + 1 edges after ck_run falls, whether the burst
  // ends (READ_GATE_END) or mem_rst cuts it short. Closing it with the reset
  // would land on strobe edges still in flight, because CK stops 7.5 ns after
  // ck_run and RWDS follows up to tCKD 5.5 ns plus RWDS_DELAY later, so
  // neither register is reset.
  logic                        gate_opening;
  logic [GATE_HOLD_CLOCKS-1:0] ck_history;

  assign gate_opening = !mem_rst && in_burst && !write_burst && head_count >= HEAD_WIDTH'(DATA_CK - 1) &&
                        !read_ck_done;

  always_ff @(posedge mem_clk) begin
    ck_history <= {ck_history[GATE_HOLD_CLOCKS-2:0], ck_run};
    read_gate  <= gate_opening || (read_gate && (ck_run || |ck_history));
  end

  // Command, address and write data bytes
  always_ff @(posedge mem_clk) begin
    dq_rise <= '0;
    dq_fall <= '0;
    if (in_burst) begin
      if (head_count == HEAD_WIDTH'(0))
        {dq_rise, dq_fall} <= command_address[47:32];
      else if (head_count == HEAD_WIDTH'(1))
        {dq_rise, dq_fall} <= command_address[31:16];
      else if (head_count == HEAD_WIDTH'(2))
        {dq_rise, dq_fall} <= command_address[15:0];
      else if (write_burst && data_pipe[2])
        {dq_rise, dq_fall} <= wdata;
    end
  end

  // CK enable moves to mem_clk_90 on its falling edge, 7.5 ns after mem_clk
  // rises at 100 MHz, so the crossing never sees the 2.5 ns rising-edge gap.
  logic ck_enable;

  always_ff @(negedge mem_clk_90)
    ck_enable <= ck_run;

  // Output cells
  logic [7:0] dq_out;
  logic [7:0] dq_in;
  logic [7:0] dq_delayed;
  logic       rwds_out;
  logic       rwds_in;
  logic       cs_n_pin;
  logic       ck_pin;

  // RWDS reaches the capture registers on fabric routing; the attribute
  // keeps nextpnr from promoting it to a global.
  (* noglobal *) logic rwds;

  ODDRX1F ck_ddr (.D0(ck_enable), .D1(1'b0), .SCLK(mem_clk_90), .RST(1'b0), .Q(ck_pin));
  OB ck_buffer (.I(ck_pin), .O(hr_ck));

  ODDRX1F cs_ddr (.D0(cs_n_out), .D1(cs_n_out), .SCLK(mem_clk), .RST(1'b0), .Q(cs_n_pin));
  OB cs_buffer (.I(cs_n_pin), .O(hr_cs_n));

  ODDRX1F rwds_ddr (.D0(1'b0), .D1(1'b0), .SCLK(mem_clk), .RST(1'b0), .Q(rwds_out));
  BB rwds_buffer (.I(rwds_out), .T(!rwds_oe), .O(rwds_in), .B(hr_rwds));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RWDS_DELAY)) rwds_delay (.A(rwds_in), .Z(rwds));

  for (genvar i = 0; i < 8; i++) begin : dq_pin
    ODDRX1F dq_ddr (.D0(dq_rise[i]), .D1(dq_fall[i]), .SCLK(mem_clk), .RST(1'b0), .Q(dq_out[i]));
    BB dq_buffer (.I(dq_out[i]), .T(!dq_oe), .O(dq_in[i]), .B(hr_dq[i]));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DQ_DELAY[7*i +: 7])) dq_delay (
      .A(dq_in[i]),
      .Z(dq_delayed[i])
    );
  end

  // Read capture
  // The pin's IOLOGIC already holds the mem_clk ODDRX1F and takes one clock
  // only, so DQ is sampled by fabric flip-flops on the strobe. RWDS runs on
  // fabric routing with up to about a nanosecond of skew, so every hop
  // alternates edges: the rising-edge byte moves to a falling-edge register,
  // and the FIFO takes the pair on the next rising edge. A pair captured on
  // rising edge k and falling edge k is written on rising edge k+1, which is
  // why every read needs at least one flush cycle.
  logic [7:0] rise_sample;
  logic [7:0] rise_held;
  logic [7:0] fall_sample;

  always_ff @(posedge rwds)
    rise_sample <= dq_delayed;

  always_ff @(negedge rwds) begin
    rise_held   <= rise_sample;
    fall_sample <= dq_delayed;
  end

  // Read FIFO
  // read_gate changes only while RWDS is quiet (it opens two CK cycles before
  // the first data edge and closes two cycles after CK has stopped, at the
  // end of a read or in a reset), so it is used in the rwds domain without a
  // synchronizer. The testbench asserts this.
  logic [15:0] fifo_data;
  logic        fifo_valid;
  logic        fifo_advance;

  hyperram_read_fifo #(.WIDTH(16), .DEPTH_LOG2(READ_FIFO_DEPTH_LOG2)) read_fifo (
    .rwds         (rwds),
    .write_enable (read_gate),
    .write_data   ({rise_held, fall_sample}),
    .mem_clk      (mem_clk),
    .read_flush   (fifo_flush),
    .read_data    (fifo_data),
    .read_valid   (fifo_valid),
    .write_advance(fifo_advance)
  );

  // Strobe beats written, for the testbench's gate check. The strobe domain
  // has no reset, so the counter starts from its configuration value.
  logic [15:0] beat_count = '0;

  always_ff @(negedge rwds) begin
    if (fifo_advance)
      beat_count <= beat_count + 1'b1;
  end

  assign read_beats = beat_count;

  // Read words
  // The first PIPE_WORDS words of a burst are what the capture registers held
  // before the strobe started, and the words after the length are flush
  // data. Words still missing at the time-out are sent as zeros, so the
  // consumer always sees the full length, and read_error is raised with done.
  logic take_word;

  assign take_word = fifo_valid && state != IDLE && !write_burst;

  always_ff @(posedge mem_clk) begin
    rdata_valid <= 1'b0;
    if (mem_rst || accept) begin
      words_read      <= '0;
      words_delivered <= '0;
      padded          <= 1'b0;
    end else begin
      if (take_word)
        words_read <= words_read + 1'b1;

      if (state == BURST && take_word && words_read >= 10'(PIPE_WORDS) && words_delivered != length) begin
        rdata_valid     <= 1'b1;
        rdata           <= fifo_data;
        words_delivered <= words_delivered + 1'b1;
      end else if (state == READ_TAIL && words_delivered != length) begin
        rdata_valid     <= 1'b1;
        rdata           <= '0;
        words_delivered <= words_delivered + 1'b1;
        padded          <= 1'b1;
      end
    end
  end

endmodule
