// Test-mode selection between a synchronized reset and the reset pin, built from fixed cells.
module reset_mux (
  input  logic test_mode,
  input  logic pin_rst_n,
  input  logic sync_rst_n,
  output logic rst_n
);

  logic functional;

  // The select is written as cells because synthesis builds a plain mux with a redundant term
  // (pin AND synchronized reset) that passes the pin even with test_mode low.
  INVx1_ASAP7_75t_L u_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1 (test_mode),
    .A2 (pin_rst_n),
    .B1 (functional),
    .B2 (sync_rst_n),
    .Y  (rst_n)
  );

endmodule
