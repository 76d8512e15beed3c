// ---------------------------------------------------------------------------
// frm_top.v    Unit size bad case: unparsed line, unknown cell
// ---------------------------------------------------------------------------

module frm_top (clk_core, rx_valid, fab_valid);
  input clk_core;
  input rx_valid;
  output fab_valid;
  wire _000001_;
  wire _000002_;
  DFFHQNx1_ASAP7_75t_R \u_decode.in_valid$_DFF_P_  (
    .QN(_000001_),
    .CLK(clk_core),
    .D(rx_valid)
  );
  INVx1_ASAP7_75t_R _000003_ (
    .A(_000001_),
    .Y(_000002_)
  );
  assign fab_valid = _000002_;
  DFFHQNx9_ASAP7_75t_R \u_gearbox.offer_valid$_DFF_P_  (
    .QN(fab_valid),
    .CLK(clk_core),
    .D(_000002_)
  );
endmodule
