// ECP5 DP16KD simulation model: 1Kx18 true dual port and 512x36 pseudo dual port, NOREG output
module DP16KD (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
  input  wire ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output reg  DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output reg  DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
  input  wire ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output reg  DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output reg  DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter [127:0] REGMODE_A = "NOREG";
  parameter [127:0] REGMODE_B = "NOREG";
  parameter [127:0] RESETMODE = "SYNC";
  parameter [127:0] ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter [127:0] WRITEMODE_A = "NORMAL";
  parameter [127:0] WRITEMODE_B = "NORMAL";

  // Port polarity selects
  parameter DIA17MUX = "DIA17";
  parameter DIA16MUX = "DIA16";
  parameter DIA15MUX = "DIA15";
  parameter DIA14MUX = "DIA14";
  parameter DIA13MUX = "DIA13";
  parameter DIA12MUX = "DIA12";
  parameter DIA11MUX = "DIA11";
  parameter DIA10MUX = "DIA10";
  parameter DIA9MUX = "DIA9";
  parameter DIA8MUX = "DIA8";
  parameter DIA7MUX = "DIA7";
  parameter DIA6MUX = "DIA6";
  parameter DIA5MUX = "DIA5";
  parameter DIA4MUX = "DIA4";
  parameter DIA3MUX = "DIA3";
  parameter DIA2MUX = "DIA2";
  parameter DIA1MUX = "DIA1";
  parameter DIA0MUX = "DIA0";
  parameter ADA13MUX = "ADA13";
  parameter ADA12MUX = "ADA12";
  parameter ADA11MUX = "ADA11";
  parameter ADA10MUX = "ADA10";
  parameter ADA9MUX = "ADA9";
  parameter ADA8MUX = "ADA8";
  parameter ADA7MUX = "ADA7";
  parameter ADA6MUX = "ADA6";
  parameter ADA5MUX = "ADA5";
  parameter ADA4MUX = "ADA4";
  parameter ADA3MUX = "ADA3";
  parameter ADA2MUX = "ADA2";
  parameter ADA1MUX = "ADA1";
  parameter ADA0MUX = "ADA0";
  parameter CEAMUX = "CEA";
  parameter OCEAMUX = "OCEA";
  parameter CLKAMUX = "CLKA";
  parameter WEAMUX = "WEA";
  parameter RSTAMUX = "RSTA";
  parameter CSA2MUX = "CSA2";
  parameter CSA1MUX = "CSA1";
  parameter CSA0MUX = "CSA0";
  parameter DOA17MUX = "DOA17";
  parameter DOA16MUX = "DOA16";
  parameter DOA15MUX = "DOA15";
  parameter DOA14MUX = "DOA14";
  parameter DOA13MUX = "DOA13";
  parameter DOA12MUX = "DOA12";
  parameter DOA11MUX = "DOA11";
  parameter DOA10MUX = "DOA10";
  parameter DOA9MUX = "DOA9";
  parameter DOA8MUX = "DOA8";
  parameter DOA7MUX = "DOA7";
  parameter DOA6MUX = "DOA6";
  parameter DOA5MUX = "DOA5";
  parameter DOA4MUX = "DOA4";
  parameter DOA3MUX = "DOA3";
  parameter DOA2MUX = "DOA2";
  parameter DOA1MUX = "DOA1";
  parameter DOA0MUX = "DOA0";
  parameter DIB17MUX = "DIB17";
  parameter DIB16MUX = "DIB16";
  parameter DIB15MUX = "DIB15";
  parameter DIB14MUX = "DIB14";
  parameter DIB13MUX = "DIB13";
  parameter DIB12MUX = "DIB12";
  parameter DIB11MUX = "DIB11";
  parameter DIB10MUX = "DIB10";
  parameter DIB9MUX = "DIB9";
  parameter DIB8MUX = "DIB8";
  parameter DIB7MUX = "DIB7";
  parameter DIB6MUX = "DIB6";
  parameter DIB5MUX = "DIB5";
  parameter DIB4MUX = "DIB4";
  parameter DIB3MUX = "DIB3";
  parameter DIB2MUX = "DIB2";
  parameter DIB1MUX = "DIB1";
  parameter DIB0MUX = "DIB0";
  parameter ADB13MUX = "ADB13";
  parameter ADB12MUX = "ADB12";
  parameter ADB11MUX = "ADB11";
  parameter ADB10MUX = "ADB10";
  parameter ADB9MUX = "ADB9";
  parameter ADB8MUX = "ADB8";
  parameter ADB7MUX = "ADB7";
  parameter ADB6MUX = "ADB6";
  parameter ADB5MUX = "ADB5";
  parameter ADB4MUX = "ADB4";
  parameter ADB3MUX = "ADB3";
  parameter ADB2MUX = "ADB2";
  parameter ADB1MUX = "ADB1";
  parameter ADB0MUX = "ADB0";
  parameter CEBMUX = "CEB";
  parameter OCEBMUX = "OCEB";
  parameter CLKBMUX = "CLKB";
  parameter WEBMUX = "WEB";
  parameter RSTBMUX = "RSTB";
  parameter CSB2MUX = "CSB2";
  parameter CSB1MUX = "CSB1";
  parameter CSB0MUX = "CSB0";
  parameter DOB17MUX = "DOB17";
  parameter DOB16MUX = "DOB16";
  parameter DOB15MUX = "DOB15";
  parameter DOB14MUX = "DOB14";
  parameter DOB13MUX = "DOB13";
  parameter DOB12MUX = "DOB12";
  parameter DOB11MUX = "DOB11";
  parameter DOB10MUX = "DOB10";
  parameter DOB9MUX = "DOB9";
  parameter DOB8MUX = "DOB8";
  parameter DOB7MUX = "DOB7";
  parameter DOB6MUX = "DOB6";
  parameter DOB5MUX = "DOB5";
  parameter DOB4MUX = "DOB4";
  parameter DOB3MUX = "DOB3";
  parameter DOB2MUX = "DOB2";
  parameter DOB1MUX = "DOB1";
  parameter DOB0MUX = "DOB0";

  // verilator lint_off UNUSEDPARAM
  // Global set/reset and the block identifier have no effect in simulation
  parameter WID = 0;
  parameter GSR = "ENABLED";
  // verilator lint_on UNUSEDPARAM
  parameter [127:0] INIT_DATA = "STATIC";

  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  // Modelled configurations
  // Both ports 18 bits wide (true dual port, 1024 words) or both 36 bits
  // wide (pseudo dual port, 512 words written on A and read on B). Outputs
  // are unregistered (NOREG), the block clocks may be inverted, and every
  // other polarity select must keep its default.
`define DP16KD_PLAIN(pin) (pin``MUX == `"pin`")
  localparam TRUE_DUAL = DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18;
  localparam PSEUDO_DUAL = DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36;

  localparam PLAIN_A =
    `DP16KD_PLAIN(DIA17) && `DP16KD_PLAIN(DIA16) && `DP16KD_PLAIN(DIA15) && `DP16KD_PLAIN(DIA14) &&
    `DP16KD_PLAIN(DIA13) && `DP16KD_PLAIN(DIA12) && `DP16KD_PLAIN(DIA11) && `DP16KD_PLAIN(DIA10) &&
    `DP16KD_PLAIN(DIA9) && `DP16KD_PLAIN(DIA8) && `DP16KD_PLAIN(DIA7) && `DP16KD_PLAIN(DIA6) &&
    `DP16KD_PLAIN(DIA5) && `DP16KD_PLAIN(DIA4) && `DP16KD_PLAIN(DIA3) && `DP16KD_PLAIN(DIA2) &&
    `DP16KD_PLAIN(DIA1) && `DP16KD_PLAIN(DIA0) &&
    `DP16KD_PLAIN(ADA13) && `DP16KD_PLAIN(ADA12) && `DP16KD_PLAIN(ADA11) && `DP16KD_PLAIN(ADA10) &&
    `DP16KD_PLAIN(ADA9) && `DP16KD_PLAIN(ADA8) && `DP16KD_PLAIN(ADA7) && `DP16KD_PLAIN(ADA6) &&
    `DP16KD_PLAIN(ADA5) && `DP16KD_PLAIN(ADA4) && `DP16KD_PLAIN(ADA3) && `DP16KD_PLAIN(ADA2) &&
    `DP16KD_PLAIN(ADA1) && `DP16KD_PLAIN(ADA0) &&
    `DP16KD_PLAIN(CEA) && `DP16KD_PLAIN(OCEA) && `DP16KD_PLAIN(WEA) && `DP16KD_PLAIN(RSTA) &&
    `DP16KD_PLAIN(CSA2) && `DP16KD_PLAIN(CSA1) && `DP16KD_PLAIN(CSA0) &&
    `DP16KD_PLAIN(DOA17) && `DP16KD_PLAIN(DOA16) && `DP16KD_PLAIN(DOA15) && `DP16KD_PLAIN(DOA14) &&
    `DP16KD_PLAIN(DOA13) && `DP16KD_PLAIN(DOA12) && `DP16KD_PLAIN(DOA11) && `DP16KD_PLAIN(DOA10) &&
    `DP16KD_PLAIN(DOA9) && `DP16KD_PLAIN(DOA8) && `DP16KD_PLAIN(DOA7) && `DP16KD_PLAIN(DOA6) &&
    `DP16KD_PLAIN(DOA5) && `DP16KD_PLAIN(DOA4) && `DP16KD_PLAIN(DOA3) && `DP16KD_PLAIN(DOA2) &&
    `DP16KD_PLAIN(DOA1) && `DP16KD_PLAIN(DOA0);

  localparam PLAIN_B =
    `DP16KD_PLAIN(DIB17) && `DP16KD_PLAIN(DIB16) && `DP16KD_PLAIN(DIB15) && `DP16KD_PLAIN(DIB14) &&
    `DP16KD_PLAIN(DIB13) && `DP16KD_PLAIN(DIB12) && `DP16KD_PLAIN(DIB11) && `DP16KD_PLAIN(DIB10) &&
    `DP16KD_PLAIN(DIB9) && `DP16KD_PLAIN(DIB8) && `DP16KD_PLAIN(DIB7) && `DP16KD_PLAIN(DIB6) &&
    `DP16KD_PLAIN(DIB5) && `DP16KD_PLAIN(DIB4) && `DP16KD_PLAIN(DIB3) && `DP16KD_PLAIN(DIB2) &&
    `DP16KD_PLAIN(DIB1) && `DP16KD_PLAIN(DIB0) &&
    `DP16KD_PLAIN(ADB13) && `DP16KD_PLAIN(ADB12) && `DP16KD_PLAIN(ADB11) && `DP16KD_PLAIN(ADB10) &&
    `DP16KD_PLAIN(ADB9) && `DP16KD_PLAIN(ADB8) && `DP16KD_PLAIN(ADB7) && `DP16KD_PLAIN(ADB6) &&
    `DP16KD_PLAIN(ADB5) && `DP16KD_PLAIN(ADB4) && `DP16KD_PLAIN(ADB3) && `DP16KD_PLAIN(ADB2) &&
    `DP16KD_PLAIN(ADB1) && `DP16KD_PLAIN(ADB0) &&
    `DP16KD_PLAIN(CEB) && `DP16KD_PLAIN(OCEB) && `DP16KD_PLAIN(WEB) && `DP16KD_PLAIN(RSTB) &&
    `DP16KD_PLAIN(CSB2) && `DP16KD_PLAIN(CSB1) && `DP16KD_PLAIN(CSB0) &&
    `DP16KD_PLAIN(DOB17) && `DP16KD_PLAIN(DOB16) && `DP16KD_PLAIN(DOB15) && `DP16KD_PLAIN(DOB14) &&
    `DP16KD_PLAIN(DOB13) && `DP16KD_PLAIN(DOB12) && `DP16KD_PLAIN(DOB11) && `DP16KD_PLAIN(DOB10) &&
    `DP16KD_PLAIN(DOB9) && `DP16KD_PLAIN(DOB8) && `DP16KD_PLAIN(DOB7) && `DP16KD_PLAIN(DOB6) &&
    `DP16KD_PLAIN(DOB5) && `DP16KD_PLAIN(DOB4) && `DP16KD_PLAIN(DOB3) && `DP16KD_PLAIN(DOB2) &&
    `DP16KD_PLAIN(DOB1) && `DP16KD_PLAIN(DOB0);
`undef DP16KD_PLAIN

  localparam CLOCKS_KNOWN = (CLKAMUX == "CLKA" || CLKAMUX == "INV") && (CLKBMUX == "CLKB" || CLKBMUX == "INV");
  localparam WRITEMODES_KNOWN =
    (WRITEMODE_A == "NORMAL" || WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_A == "READBEFOREWRITE") &&
    (WRITEMODE_B == "NORMAL" || WRITEMODE_B == "WRITETHROUGH" || WRITEMODE_B == "READBEFOREWRITE");
  localparam RESETS_KNOWN = (RESETMODE == "SYNC" || RESETMODE == "ASYNC") &&
                            (ASYNC_RESET_RELEASE == "SYNC" || ASYNC_RESET_RELEASE == "ASYNC");

  // Chip select codes are written "0bXYZ", bit 2 first
  function automatic decode_ok(input [39:0] text);
    integer i;
    begin
      decode_ok = text[39:24] == "0b";
      for (i = 0; i < 3; i = i + 1)
        if (text[8 * i +: 8] != "0" && text[8 * i +: 8] != "1")
          decode_ok = 1'b0;
    end
  endfunction

  localparam DECODES_KNOWN = decode_ok(CSDECODE_A) && decode_ok(CSDECODE_B);
  localparam [2:0] SELECT_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  localparam [2:0] SELECT_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

  // Icarus accepts a single string argument in an elaboration task, and
  // under -Wno-fatal Verilator reports one as a warning only, so every
  // rejected configuration also stops the run at time 0.
  generate
    if (!(TRUE_DUAL || PSEUDO_DUAL)) begin : unsupported_width
      $fatal(1, "DP16KD model: only DATA_WIDTH_A/B 18/18 and 36/36 are modelled");
      initial $fatal(1, "DP16KD model %m: DATA_WIDTH_A %0d, DATA_WIDTH_B %0d not modelled", DATA_WIDTH_A,
                     DATA_WIDTH_B);
    end
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") begin : unsupported_register
      $fatal(1, "DP16KD model: only REGMODE NOREG is modelled");
      initial $fatal(1, "DP16KD model %m: REGMODE_A %s, REGMODE_B %s not modelled", REGMODE_A, REGMODE_B);
    end
    if (!WRITEMODES_KNOWN) begin : unsupported_writemode
      $fatal(1, "DP16KD model: WRITEMODE must be NORMAL, WRITETHROUGH or READBEFOREWRITE");
      initial $fatal(1, "DP16KD model %m: WRITEMODE_A %s, WRITEMODE_B %s not modelled", WRITEMODE_A, WRITEMODE_B);
    end
    if (!RESETS_KNOWN) begin : unsupported_reset
      $fatal(1, "DP16KD model: RESETMODE and ASYNC_RESET_RELEASE must be SYNC or ASYNC");
      initial $fatal(1, "DP16KD model %m: RESETMODE %s, ASYNC_RESET_RELEASE %s not modelled", RESETMODE,
                     ASYNC_RESET_RELEASE);
    end
    if (!DECODES_KNOWN) begin : unsupported_decode
      $fatal(1, "DP16KD model: CSDECODE must be written 0bXYZ");
      initial $fatal(1, "DP16KD model %m: CSDECODE_A %s, CSDECODE_B %s not modelled", CSDECODE_A, CSDECODE_B);
    end
    if (!CLOCKS_KNOWN || !PLAIN_A || !PLAIN_B) begin : unsupported_polarity
      $fatal(1, "DP16KD model: only the clock selects may be inverted");
      initial $fatal(1, "DP16KD model %m: a polarity select other than CLKAMUX/CLKBMUX is set");
    end
    if (INIT_DATA != "STATIC") begin : unsupported_init
      $fatal(1, "DP16KD model: only INIT_DATA STATIC is modelled");
      initial $fatal(1, "DP16KD model %m: INIT_DATA %s not modelled", INIT_DATA);
    end
  endgenerate

  // Pins
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire enable_a = CEA && {CSA2, CSA1, CSA0} == SELECT_A;
  wire enable_b = CEB && {CSB2, CSB1, CSB0} == SELECT_B;

  localparam ASYNC_RESET = RESETMODE == "ASYNC";
  wire async_reset_a = ASYNC_RESET && RSTA;
  wire async_reset_b = ASYNC_RESET && RSTB;

  // verilator lint_off UNUSEDSIGNAL
  // OCEA/OCEB only enable the output register, which NOREG bypasses, address
  // bits 3:2 (1Kx18) or 4 (512x36) select nothing, and in 512x36 mode the
  // read output is reset by RSTB alone
  wire unused = OCEA ^ OCEB ^ ^address_a ^ ^address_b ^ async_reset_a;
  // verilator lint_on UNUSEDSIGNAL

  // Storage in 18-bit locations. A 36-bit word w holds DIA/DOA in location
  // 2w and DIB/DOB in location 2w+1, and each INITVAL holds 16 locations of
  // 20 bits with the data in the low 18.
  // verilator lint_off MULTIDRIVEN
  // In 1Kx18 mode both ports write the array, each on its own clock
  reg [17:0] memory [0:1023];
  // verilator lint_on MULTIDRIVEN

  task automatic load_row(input integer row, input [319:0] value);
    integer i;
    for (i = 0; i < 16; i = i + 1)
      memory[row * 16 + i] = value[20 * i +: 18];
  endtask

  initial begin
    load_row('h00, INITVAL_00); load_row('h01, INITVAL_01); load_row('h02, INITVAL_02);
    load_row('h03, INITVAL_03); load_row('h04, INITVAL_04); load_row('h05, INITVAL_05);
    load_row('h06, INITVAL_06); load_row('h07, INITVAL_07); load_row('h08, INITVAL_08);
    load_row('h09, INITVAL_09); load_row('h0A, INITVAL_0A); load_row('h0B, INITVAL_0B);
    load_row('h0C, INITVAL_0C); load_row('h0D, INITVAL_0D); load_row('h0E, INITVAL_0E);
    load_row('h0F, INITVAL_0F); load_row('h10, INITVAL_10); load_row('h11, INITVAL_11);
    load_row('h12, INITVAL_12); load_row('h13, INITVAL_13); load_row('h14, INITVAL_14);
    load_row('h15, INITVAL_15); load_row('h16, INITVAL_16); load_row('h17, INITVAL_17);
    load_row('h18, INITVAL_18); load_row('h19, INITVAL_19); load_row('h1A, INITVAL_1A);
    load_row('h1B, INITVAL_1B); load_row('h1C, INITVAL_1C); load_row('h1D, INITVAL_1D);
    load_row('h1E, INITVAL_1E); load_row('h1F, INITVAL_1F); load_row('h20, INITVAL_20);
    load_row('h21, INITVAL_21); load_row('h22, INITVAL_22); load_row('h23, INITVAL_23);
    load_row('h24, INITVAL_24); load_row('h25, INITVAL_25); load_row('h26, INITVAL_26);
    load_row('h27, INITVAL_27); load_row('h28, INITVAL_28); load_row('h29, INITVAL_29);
    load_row('h2A, INITVAL_2A); load_row('h2B, INITVAL_2B); load_row('h2C, INITVAL_2C);
    load_row('h2D, INITVAL_2D); load_row('h2E, INITVAL_2E); load_row('h2F, INITVAL_2F);
    load_row('h30, INITVAL_30); load_row('h31, INITVAL_31); load_row('h32, INITVAL_32);
    load_row('h33, INITVAL_33); load_row('h34, INITVAL_34); load_row('h35, INITVAL_35);
    load_row('h36, INITVAL_36); load_row('h37, INITVAL_37); load_row('h38, INITVAL_38);
    load_row('h39, INITVAL_39); load_row('h3A, INITVAL_3A); load_row('h3B, INITVAL_3B);
    load_row('h3C, INITVAL_3C); load_row('h3D, INITVAL_3D); load_row('h3E, INITVAL_3E);
    load_row('h3F, INITVAL_3F);
  end

  // Byte lanes: bits 8:0 and 17:9 of a location
  function automatic [17:0] merge(input [17:0] old_word, input [17:0] new_word, input [1:0] lanes);
    merge = {lanes[1] ? new_word[17:9] : old_word[17:9], lanes[0] ? new_word[8:0] : old_word[8:0]};
  endfunction

  reg [17:0] read_a;
  reg [17:0] read_b;

  always @* {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
             DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_a;
  always @* {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
             DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_b;

  initial begin
    read_a = 18'd0;
    read_b = 18'd0;
  end

  // Writes land as nonblocking updates, so a read on the other port at the
  // same clock edge sees the old word.
  generate
    if (TRUE_DUAL) begin : true_dual
      // 1Kx18: word address AD[13:4], byte write enables AD[1:0]
      wire [9:0]  word_a = address_a[13:4];
      wire [9:0]  word_b = address_b[13:4];
      wire [17:0] written_a = merge(memory[word_a], data_in_a, address_a[1:0]);
      wire [17:0] written_b = merge(memory[word_b], data_in_b, address_b[1:0]);

      always @(posedge clock_a)
        if (enable_a && WEA)
          memory[word_a] <= written_a;

      always @(posedge clock_b)
        if (enable_b && WEB)
          memory[word_b] <= written_b;

      always @(posedge clock_a or posedge async_reset_a) begin
        if (async_reset_a || RSTA)
          read_a <= 18'd0;
        else if (enable_a && !WEA)
          read_a <= memory[word_a];
        else if (enable_a && WRITEMODE_A == "WRITETHROUGH")
          read_a <= written_a;
        else if (enable_a && WRITEMODE_A == "READBEFOREWRITE")
          read_a <= memory[word_a];
      end

      always @(posedge clock_b or posedge async_reset_b) begin
        if (async_reset_b || RSTB)
          read_b <= 18'd0;
        else if (enable_b && !WEB)
          read_b <= memory[word_b];
        else if (enable_b && WRITEMODE_B == "WRITETHROUGH")
          read_b <= written_b;
        else if (enable_b && WRITEMODE_B == "READBEFOREWRITE")
          read_b <= memory[word_b];
      end
    end else if (PSEUDO_DUAL) begin : pseudo_dual
      // 512x36: word address AD[13:5], byte write enables ADA[3:0], port A
      // writes and port B reads all 36 bits
      wire [9:0] low_a  = {address_a[13:5], 1'b0};
      wire [9:0] high_a = {address_a[13:5], 1'b1};
      wire [9:0] low_b  = {address_b[13:5], 1'b0};
      wire [9:0] high_b = {address_b[13:5], 1'b1};

      always @(posedge clock_a)
        if (enable_a && WEA) begin
          memory[low_a]  <= merge(memory[low_a], data_in_a, address_a[1:0]);
          memory[high_a] <= merge(memory[high_a], data_in_b, address_a[3:2]);
        end

      always @(posedge clock_b or posedge async_reset_b) begin
        if (async_reset_b || RSTB) begin
          read_a <= 18'd0;
          read_b <= 18'd0;
        end else if (enable_b) begin
          read_a <= memory[low_b];
          read_b <= memory[high_b];
        end
      end

      // The B write enable and the A output have no use in this mode
      always @(posedge clock_b)
        if (enable_b && WEB)
          $error("DP16KD model %m: WEB asserted in 512x36 mode, which writes through port A only");
    end
  endgenerate

endmodule
