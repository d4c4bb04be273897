module pda_sram_2p (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        a_read,
    input  logic [8:0]  a_address,
    output logic [31:0] a_rdata,
    input  logic        b_read,
    input  logic        b_write,
    input  logic [8:0]  b_address,
    input  logic [31:0] b_wdata,
    output logic [31:0] b_rdata
);

    logic b_enable;
    logic a_clk;
    logic b_clk;

    assign b_enable = b_read || b_write;

    // port clocks
    // Each port has a gate of its own, because at half rate a lane reads on
    // port a and writes on port b in alternate cycles. The read data flops sit
    // behind a gate too, so both arrive at the same depth of the lane tree.
    pda_clock_gate u_gate_a (
        .clk(clk),
        .enable(a_read),
        .test_enable(scan_en),
        .gated_clk(a_clk)
    );

    pda_clock_gate u_gate_b (
        .clk(clk),
        .enable(b_enable),
        .test_enable(scan_en),
        .gated_clk(b_clk)
    );

    // port a only reads, port b reads in analysis and writes in capture
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK(a_clk),
        .A_MEN(a_read),
        .A_WEN(1'b0),
        .A_REN(a_read),
        .A_ADDR(a_address),
        .A_DIN(32'd0),
        .A_DLY(1'b1),
        .A_DOUT(a_rdata),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_CLK(b_clk),
        .B_MEN(b_enable),
        .B_WEN(b_write),
        .B_REN(b_read),
        .B_ADDR(b_address),
        .B_DIN(b_wdata),
        .B_DLY(1'b1),
        .B_DOUT(b_rdata),
        .B_BM({32{1'b1}}),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(9'd0),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );

endmodule
