`timescale 1ns / 1ps
// Cell models of the scan flow against the Liberty behaviour of the cells
module scan_cells_tb;

  reg clk;
  reg d;
  reg se;
  reg si;
  reg set_n;
  reg reset_n;
  reg enable;
  reg test_enable;
  integer errors;

  wire [3:0] sdfh_qn;
  wire [2:0] dff_qn;
  wire       asr_qn;
  wire       tie_hi;
  wire       tie_lo;
  wire [1:0] gclk;
  wire [3:0] pass;

  // The cells carry RVT names. scan_shift.py renames them for each other Vt in use.
  SDFHx1_ASAP7_75t_R u_sdfh1 (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(sdfh_qn[0]));
  SDFHx2_ASAP7_75t_R u_sdfh2 (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(sdfh_qn[1]));
  SDFHx3_ASAP7_75t_R u_sdfh3 (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(sdfh_qn[2]));
  SDFHx4_ASAP7_75t_R u_sdfh4 (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(sdfh_qn[3]));
  DFFHQNx1_ASAP7_75t_R u_dff1 (.CLK(clk), .D(d), .QN(dff_qn[0]));
  DFFHQNx2_ASAP7_75t_R u_dff2 (.CLK(clk), .D(d), .QN(dff_qn[1]));
  DFFHQNx3_ASAP7_75t_R u_dff3 (.CLK(clk), .D(d), .QN(dff_qn[2]));
  DFFASRHQNx1_ASAP7_75t_R u_asr (.CLK(clk), .D(d), .SETN(set_n), .RESETN(reset_n), .QN(asr_qn));
  TIEHIx1_ASAP7_75t_R u_tie_hi (.H(tie_hi));
  TIELOx1_ASAP7_75t_R u_tie_lo (.L(tie_lo));
  ICGx1_ASAP7_75t_R u_icg1 (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk[0]));
  ICGx8DC_ASAP7_75t_R u_icg8 (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk[1]));
  BUFx2_ASAP7_75t_R u_buf (.A(si), .Y(pass[0]));
  HB1xp67_ASAP7_75t_R u_hold (.A(si), .Y(pass[1]));
  INVx1_ASAP7_75t_R u_inv (.A(si), .Y(pass[2]));
  CKINVDCx5p33_ASAP7_75t_R u_ckinv (.A(si), .Y(pass[3]));

  task expect_bits;
    input [31:0]  value;
    input [31:0]  wanted;
    input [255:0] label;
    begin
      if (value !== wanted) begin
        $display("CELLS MISS %0s: %b, not %b", label, value, wanted);
        errors = errors + 1;
      end
    end
  endtask

  task pulse;
    begin
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      #1;
    end
  endtask

  initial begin
    errors = 0;
    clk = 1'b0;
    d = 1'b0;
    se = 1'b0;
    si = 1'b0;
    set_n = 1'b1;
    reset_n = 1'b1;
    enable = 1'b0;
    test_enable = 1'b0;
    #1;

    // buffers and inverters on the scan path
    si = 1'b1;
    #1 expect_bits(pass, 4'b0011, "buffers and inverters, A = 1");
    si = 1'b0;
    #1 expect_bits(pass, 4'b1100, "buffers and inverters, A = 0");

    // tie cells
    expect_bits(tie_hi, 1'b1, "TIEHI");
    expect_bits(tie_lo, 1'b0, "TIELO");

    // functional capture: QN is the inverse of D
    d = 1'b1;
    si = 1'b0;
    pulse;
    expect_bits(sdfh_qn, 4'b0000, "SDFH, SE = 0, D = 1");
    expect_bits(dff_qn, 3'b000, "DFFHQN, D = 1");
    d = 1'b0;
    si = 1'b1;
    pulse;
    expect_bits(sdfh_qn, 4'b1111, "SDFH, SE = 0, D = 0");
    expect_bits(dff_qn, 3'b111, "DFFHQN, D = 0");

    // shift capture: QN is the inverse of SI
    se = 1'b1;
    d = 1'b0;
    si = 1'b1;
    pulse;
    expect_bits(sdfh_qn, 4'b0000, "SDFH, SE = 1, SI = 1");
    d = 1'b1;
    si = 1'b0;
    pulse;
    expect_bits(sdfh_qn, 4'b1111, "SDFH, SE = 1, SI = 0");

    // no capture without a rising edge
    si = 1'b1;
    d = 1'b0;
    #1 expect_bits({sdfh_qn, dff_qn}, 7'b1111000, "flops without an edge");
    clk = 1'b1;
    #1 expect_bits(sdfh_qn, 4'b0000, "SDFH at the rising edge");
    si = 1'b0;
    #1 clk = 1'b0;
    #1 expect_bits(sdfh_qn, 4'b0000, "SDFH at the falling edge");

    // asynchronous set and reset of the synchronizer flop: RESETN low gives QN = 1
    d = 1'b1;
    pulse;
    expect_bits(asr_qn, 1'b0, "DFFASRHQN, D = 1");
    reset_n = 1'b0;
    #1 expect_bits(asr_qn, 1'b1, "DFFASRHQN, RESETN = 0");
    pulse;
    expect_bits(asr_qn, 1'b1, "DFFASRHQN held in reset");
    reset_n = 1'b1;
    set_n = 1'b0;
    d = 1'b0;
    #1 expect_bits(asr_qn, 1'b0, "DFFASRHQN, SETN = 0");
    set_n = 1'b1;
    #1 expect_bits(asr_qn, 1'b0, "DFFASRHQN after SETN");
    pulse;
    expect_bits(asr_qn, 1'b1, "DFFASRHQN, D = 0");

    // clock gates: off with both enables low, open with either
    enable = 1'b0;
    test_enable = 1'b0;
    #1 clk = 1'b1;
    #1 expect_bits(gclk, 2'b00, "ICG, both enables low");
    clk = 1'b0;
    enable = 1'b1;
    #1 clk = 1'b1;
    #1 expect_bits(gclk, 2'b11, "ICG, ENA = 1");
    enable = 1'b0;
    #1 expect_bits(gclk, 2'b11, "ICG, ENA falls while CLK is high");
    clk = 1'b0;
    #1 expect_bits(gclk, 2'b00, "ICG, CLK low");
    clk = 1'b1;
    #1 expect_bits(gclk, 2'b00, "ICG, after ENA fell");
    enable = 1'b1;
    #1 expect_bits(gclk, 2'b00, "ICG, ENA rises while CLK is high");
    clk = 1'b0;
    enable = 1'b0;
    test_enable = 1'b1;
    #1 clk = 1'b1;
    #1 expect_bits(gclk, 2'b11, "ICG, SE = 1");
    clk = 1'b0;
    #1;

    if (errors == 0)
      $display("CELLS PASS");
    else
      $display("CELLS FAIL %0d misses", errors);
    $finish;
  end

endmodule
