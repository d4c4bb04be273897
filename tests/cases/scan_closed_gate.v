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
 wire gated_clk;
 wire [7:0] first;

 sg13g2_tielo tie (.L_LO(low));

 // chain 3 ends on a flop behind a clock gate that scan_en does not open
 sg13g2_slgcp_1 gate (.CLK(clk), .GATE(low), .SCE(low), .GCLK(gated_clk));

 sg13g2_sdfrbpq_1 chain0_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(first[0]));
 sg13g2_sdfrbpq_1 chain0_1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(first[0]), .SCE(scan_en), .Q(scan_out[0]));
 sg13g2_sdfrbpq_1 chain1_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(first[1]));
 sg13g2_sdfrbpq_1 chain1_1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(first[1]), .SCE(scan_en), .Q(scan_out[1]));
 sg13g2_sdfrbpq_1 chain2_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(first[2]));
 sg13g2_sdfrbpq_1 chain2_1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(first[2]), .SCE(scan_en), .Q(scan_out[2]));
 sg13g2_sdfrbpq_1 chain3_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(first[3]));
 sg13g2_sdfrbpq_1 chain3_1 (.CLK(gated_clk), .D(low), .RESET_B(rst_n), .SCD(first[3]), .SCE(scan_en), .Q(scan_out[3]));
 sg13g2_sdfrbpq_1 chain4_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(first[4]));
 sg13g2_sdfrbpq_1 chain4_1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(first[4]), .SCE(scan_en), .Q(scan_out[4]));
 sg13g2_sdfrbpq_1 chain5_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(first[5]));
 sg13g2_sdfrbpq_1 chain5_1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(first[5]), .SCE(scan_en), .Q(scan_out[5]));
 sg13g2_sdfrbpq_1 chain6_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(first[6]));
 sg13g2_sdfrbpq_1 chain6_1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(first[6]), .SCE(scan_en), .Q(scan_out[6]));
 sg13g2_sdfrbpq_1 chain7_0 (.CLK(pclk), .D(low), .RESET_B(presetn), .SCD(scan_in[7]), .SCE(scan_en), .Q(first[7]));
 sg13g2_sdfrbpq_1 chain7_1 (.CLK(pclk), .D(low), .RESET_B(presetn), .SCD(first[7]), .SCE(scan_en), .Q(scan_out[7]));
endmodule
