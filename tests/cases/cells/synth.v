module dpd_tile (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R \u_input/_0001_  (.A(a), .Y(y));
endmodule
