// Select with one banned five-input gate

module select_bad (a, b, c, d, e, sel, y);
  input a;
  input b;
  input c;
  input d;
  input e;
  input sel;
  output y;
  wire low;
  wire high;
  wire mixed;

  NAND2x1_ASAP7_75t_R low_gate (.A(a), .B(b), .Y(low));
  NOR2x1_ASAP7_75t_L high_gate (.A(c), .B(d), .Y(high));
  AOI221x1_ASAP7_75t_R mix_gate (.A1(low), .A2(sel), .B1(high), .B2(e), .C(a), .Y(mixed));
  INVx2_ASAP7_75t_SL out_driver (.A(mixed), .Y(y));
endmodule
