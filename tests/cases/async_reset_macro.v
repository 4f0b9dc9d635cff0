// Bad input for scripts/check_reset_structure.py: a port B address register with an asynchronous reset
module pwlc (core_clk, rst_n, address_next);
  input core_clk;
  input rst_n;
  input address_next;
  wire address_q;
  wire address_buffered;
  wire high;
  wire low;
  sg13g2_tiehi tie_high (
    .L_HI(high)
  );
  sg13g2_tielo tie_low (
    .L_LO(low)
  );
  sg13g2_dfrbpq_1 \u_bank0.port_b_address[0]  (
    .Q(address_q),
    .CLK(core_clk),
    .D(address_next),
    .RESET_B(rst_n)
  );
  sg13g2_buf_2 buffer (
    .A(address_q),
    .X(address_buffered)
  );
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_bank0.u_even.u_macro  (
    .A_CLK(core_clk),
    .B_CLK(core_clk),
    .B_ADDR({ low, low, low, low, low, low, low, address_buffered }),
    .B_DLY(high)
  );
endmodule
