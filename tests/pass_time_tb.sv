// Pass time of one defect pattern at 64 columns, with the result stream always ready: a directed run
// of the block that counts the clk edges from the one that transfers the last beat to the one that
// transfers the summary record, and reads ANALYSIS_CYCLES, which must give the same count.
//
// Every pixel has the mean 1000 over N = 2 frames. A defect takes 900 and 1100, which makes it noisy
// (variance 10,000 > 4,096) and leaves every mean, and so the hot and dead flags, unchanged. The
// pattern, from plusargs:
//   +run_row=R +run_start=C +run_len=L      L defects in one run in row R from column C
//   +single_row=R +single_first=C +single_count=K   K single defects in row R at C, C+2, ...
//   +extra_row=R +extra_col=C                one more single defect (none with extra_row=0)
// It prints "PASS TIME cycles=N register=M defects=D clusters=K" and "PASS TIME DONE", or "PASS TIME
// FAILED: ..." when the run does not end, the defect count is not the pattern's, or the two counts
// of cycles differ.
`timescale 1ns/1ps

module pda_pass_time_tb;

    localparam real CLK_NS = 8.51;
    localparam real PCLK_NS = 20.0;

    logic        clk = 0;
    logic        rst_n = 0;
    logic [63:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 0;
    logic        s_axis_tuser = 0;
    logic        s_axis_tlast = 0;
    logic        s_axis_tready;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        m_axis_tready = 1;
    logic        pclk = 0;
    logic        presetn = 0;
    logic        apb_psel = 0;
    logic        apb_penable = 0;
    logic [11:0] apb_paddr = '0;
    logic        apb_pwrite = 0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    pda dut (
        .clk(clk), .rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tuser(s_axis_tuser),
        .s_axis_tlast(s_axis_tlast), .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast),
        .m_axis_tready(m_axis_tready),
        .pclk(pclk), .presetn(presetn),
        .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_paddr(apb_paddr), .apb_pwrite(apb_pwrite),
        .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(scan_in), .scan_out(scan_out)
    );

    always #(CLK_NS / 2) clk = !clk;
    always #(PCLK_NS / 2) pclk = !pclk;

    int run_row = 28, run_start = 1, run_len = 31;
    int single_row = 30, single_first = 1, single_count = 31;
    int extra_row = 1, extra_col = 1;
    bit defect[32][64];
    int expected = 0;

    task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                       output logic [31:0] rdata);
        @(posedge pclk);
        #1;
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge pclk);
        #1;
        apb_penable = 1;
        do @(posedge pclk); while (apb_pready !== 1'b1);
        rdata = apb_prdata;
        if (apb_pslverr)
            $fatal(1, "PASS TIME FAILED: APB access to %h ended with apb_pslverr", address);
        #1;
        apb_psel = 0;
        apb_penable = 0;
    endtask

    function automatic logic [11:0] pixel(int frame, int row, int column);
        if (!defect[row][column])
            return 12'd1000;
        return frame == 0 ? 12'd900 : 12'd1100;
    endfunction

    longint cycle = 0;
    longint last_beat_cycle = -1;
    longint summary_cycle = -1;
    int defects_seen = 0;
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (m_axis_tvalid && m_axis_tready) begin
            if (m_axis_tdata[63:60] == 4'd1)
                defects_seen <= defects_seen + 1;
            if (m_axis_tlast)
                summary_cycle <= cycle;
        end
    end

    initial begin
        logic [31:0] value;
        int frame_beats;
        void'($value$plusargs("run_row=%d", run_row));
        void'($value$plusargs("run_start=%d", run_start));
        void'($value$plusargs("run_len=%d", run_len));
        void'($value$plusargs("single_row=%d", single_row));
        void'($value$plusargs("single_first=%d", single_first));
        void'($value$plusargs("single_count=%d", single_count));
        void'($value$plusargs("extra_row=%d", extra_row));
        void'($value$plusargs("extra_col=%d", extra_col));
        for (int c = run_start; c < run_start + run_len; c++)
            defect[run_row][c] = 1;
        for (int k = 0; k < single_count; k++)
            defect[single_row][single_first + 2 * k] = 1;
        if (extra_row != 0)
            defect[extra_row][extra_col] = 1;
        foreach (defect[r, c])
            if (defect[r][c]) begin
                if (r < 1 || r > 30 || c < 1 || c > 62)
                    $fatal(1, "PASS TIME FAILED: defect at row %0d, column %0d is on the border", r, c);
                expected++;
            end

        #(100);
        rst_n = 1;
        presetn = 1;
        repeat (10) @(posedge pclk);
        apb(1, 12'h008, 32'd1, value);   // LOG2_FRAMES = 1, N = 2
        apb(1, 12'h004, 32'd1, value);   // ARM
        repeat (4) @(posedge pclk);

        for (int frame = 0; frame < 2; frame++) begin
            for (int b = 0; b < 512; b++) begin
                @(posedge clk);
                #1;
                s_axis_tvalid = 1;
                s_axis_tuser = b == 0;
                s_axis_tlast = b % 16 == 15;
                for (int k = 0; k < 4; k++)
                    s_axis_tdata[16 * k +: 16] = {4'd0, pixel(frame, b / 16, 4 * (b % 16) + k)};
            end
            // the edge that transfers beat 511; cycle still holds its count before this edge
            @(posedge clk);
            last_beat_cycle = cycle;
            #1;
            s_axis_tvalid = 0;
            s_axis_tuser = 0;
            s_axis_tlast = 0;
        end

        fork
            wait (summary_cycle >= 0);
            begin
                repeat (5000) @(posedge clk);
                $fatal(1, "PASS TIME FAILED: no summary record within 5000 cycles");
            end
        join_any
        disable fork;
        repeat (20) @(posedge pclk);
        apb(0, 12'h034, 0, value);
        begin
            logic [31:0] defects, clusters;
            apb(0, 12'h028, 0, defects);
            apb(0, 12'h02C, 0, clusters);
            $display("PASS TIME cycles=%0d register=%0d defects=%0d clusters=%0d records=%0d",
                     summary_cycle - last_beat_cycle, value, defects, clusters, defects_seen);
            if (defects != expected || defects_seen != expected)
                $fatal(1, "PASS TIME FAILED: %0d defects read and %0d sent, the pattern has %0d",
                       defects, defects_seen, expected);
            if (value != summary_cycle - last_beat_cycle)
                $fatal(1, "PASS TIME FAILED: ANALYSIS_CYCLES reads %0d, the ports give %0d", value,
                       summary_cycle - last_beat_cycle);
        end
        $display("PASS TIME DONE");
        $finish;
    end

endmodule
