module galah_chip (core_clk,
    data_in,
    data_out);
 input core_clk;
 input data_in;
 output data_out;

 wire clock_leaf;
 wire dpll_q;
 wire regs_d;
 wire regs_q;
 wire tie_high;
 wire tie_low;

 sg13g2_buf_8 clkbuf_0_core_clk (.A(core_clk),
    .X(clock_leaf));
 sg13g2_sdfrbpq_1 \u_core.u_dpll.phase[0]$_DFF_PN0_  (.CLK(clock_leaf),
    .D(data_in),
    .Q(dpll_q),
    .RESET_B(tie_high),
    .SCD(data_in),
    .SCE(tie_low));
 sg13g2_inv_1 _1_ (.A(dpll_q),
    .Y(regs_d));
 sg13g2_sdfrbpq_1 \u_core.u_regs.flags[0]$_DFF_PN0_  (.CLK(clock_leaf),
    .D(regs_d),
    .Q(regs_q),
    .RESET_B(tie_high),
    .SCD(regs_d),
    .SCE(net7));
 sg13g2_tiehi _2_ (.L_HI(tie_high));
 sg13g2_tielo _3_ (.L_LO(tie_low));
 sg13g2_tielo _4_ (.L_LO(net7));
 sg13g2_buf_1 output5 (.A(regs_q),
    .X(data_out));
endmodule
