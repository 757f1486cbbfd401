// Cells of the bad layout, for its starting utilization
module ganga_eq ();
  sg13g2_sdfrbpq_1 f0 ();
  sg13g2_sdfrbpq_1 f1 ();
  sg13g2_sdfrbpq_1 f2 ();
  sg13g2_sdfrbpq_1 f3 ();
  sg13g2_sdfrbpq_1 f4 ();
  sg13g2_buf_1 b0 ();
endmodule
