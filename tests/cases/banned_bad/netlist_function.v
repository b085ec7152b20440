// Select with one banned gate that is named neither AOI nor OAI

module select_function_bad (a, b, c, d, e, y);
  input a;
  input b;
  input c;
  input d;
  input e;
  output y;
  wire mixed;

  A2O1A1O1Ixp25_ASAP7_75t_L mix_gate (.A1(a), .A2(b), .B(c), .C(d), .D(e), .Y(mixed));
  INVx2_ASAP7_75t_SL out_driver (.A(mixed), .Y(y));
endmodule
