// Netlist of the antenna test layouts bad.def and good.def, written by hand
module antenna_test (a, y);
  input a;
  output y;
  wire n1;
  sky130_fd_sc_hd__buf_16 driver (.A(a), .X(n1));
  sky130_fd_sc_hd__diode_2 diode (.DIODE(n1));
  sky130_fd_sc_hd__inv_1 sink (.A(n1), .Y(y));
endmodule
