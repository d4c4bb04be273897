module pda (clk, rst_n, s_axis_tvalid, s_axis_tdata, m_axis_tdata);
 input clk;
 input rst_n;
 input s_axis_tvalid;
 input [3:0] s_axis_tdata;
 output [3:0] m_axis_tdata;

 wire gated_clk;
 wire low;

 sg13g2_tielo tie (.L_LO(low));

 // one flop of four behind a gate
 sg13g2_slgcp_1 gate (.CLK(clk), .GATE(s_axis_tvalid), .SCE(low), .GCLK(gated_clk));
 sg13g2_dfrbpq_1 data0 (.CLK(gated_clk), .D(s_axis_tdata[0]), .RESET_B(rst_n), .Q(m_axis_tdata[0]));
 sg13g2_dfrbpq_1 data1 (.CLK(clk), .D(s_axis_tdata[1]), .RESET_B(rst_n), .Q(m_axis_tdata[1]));
 sg13g2_dfrbpq_1 data2 (.CLK(clk), .D(s_axis_tdata[2]), .RESET_B(rst_n), .Q(m_axis_tdata[2]));
 sg13g2_dfrbpq_1 data3 (.CLK(clk), .D(s_axis_tdata[3]), .RESET_B(rst_n), .Q(m_axis_tdata[3]));
endmodule
