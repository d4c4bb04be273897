module pda (clk, rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tuser, s_axis_tlast, s_axis_tready,
    m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready, pclk, presetn, apb_psel, apb_penable,
    apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr, test_mode, scan_en,
    scan_in, scan_out);
 input clk;
 input rst_n;
 input [63:0] s_axis_tdata;
 input s_axis_tvalid;
 input s_axis_tuser;
 input s_axis_tlast;
 output s_axis_tready;
 output [63:0] m_axis_tdata;
 output m_axis_tvalid;
 output m_axis_tlast;
 input m_axis_tready;
 input pclk;
 input presetn;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire low;
 wire high;
 wire ready_next;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));

 sg13g2_sdfrbpq_1 s_axis_tready_reg (.CLK(clk), .D(high), .RESET_B(rst_n), .SCD(low), .SCE(scan_en), .Q(s_axis_tready));
 sg13g2_sdfrbpq_1 m_axis_tvalid_reg (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(low), .SCE(scan_en), .Q(m_axis_tvalid));
 sg13g2_sdfrbpq_1 m_axis_tlast_reg (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(low), .SCE(scan_en), .Q(m_axis_tlast));
 sg13g2_sdfrbpq_1 apb_pslverr_reg (.CLK(pclk), .D(low), .RESET_B(presetn), .SCD(low), .SCE(scan_en), .Q(apb_pslverr));

 // the ready flop holds itself and misses its reset, so it stays unknown from the start
 sg13g2_sdfrbpq_1 apb_pready_reg (.CLK(pclk), .D(apb_pready), .RESET_B(high), .SCD(low), .SCE(scan_en), .Q(apb_pready));
endmodule
