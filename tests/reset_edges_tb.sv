// The APB answer around the compute reset alone: a directed sweep of the block at its ports that
// moves the fall and the rise of rst_n over every phase of an APB transfer, with presetn high, and
// counts the rising edges of pclk from the change of rst_n.
//
// Fall: a write to HOT_THRESHOLD or a read of ID is started, and rst_n falls at one of many offsets
// from the edge that samples its setup phase, none on a clock edge. The bench notes the edge after
// the fall (1 for the first) at which the master samples apb_pready high, and apb_pslverr there.
// Interface, Resets gives: as answered at the first, second or third edge, and with apb_pslverr at
// the fourth and later (a fall within the setup time of the first edge, which a simulation without
// delays cannot show, may make the fourth an answer too). Every transfer whose setup phase is sampled
// after the fall ends with apb_pslverr.
//
// Rise: rst_n rises at one of several offsets within a pclk cycle, and a write to HOT_THRESHOLD has its
// setup phase sampled at the first to fifth edge after the rise; a read then shows whether it was
// carried out. Interface, Resets gives: refused with apb_pslverr at the first, either at the second,
// carried out at the third and later.
//
// It prints one line per edge count and kind, "RESET EDGES PASSED" where every outcome is one that
// Interface, Resets allows and each edge count named above was reached, and "RESET EDGES FAILED: ..."
// otherwise.
`timescale 1ns/1ps

module pda_reset_edges_tb;

    localparam real CLK_NS = 8.51;
    localparam real PCLK_NS = 20.0;
    localparam int MAX_EDGE = 12;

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

    // rising edges of pclk since the last change of rst_n
    int edges_since = 0;
    always @(posedge pclk) edges_since <= edges_since + 1;
    always @(rst_n) edges_since = 0;

    int fall_answered[2][MAX_EDGE + 1];
    int fall_error[2][MAX_EDGE + 1];
    int fall_before = 0;
    int fall_started_after = 0;
    int rise_done[6];
    int rise_refused[6];
    int rise_other[6];
    int failures = 0;

    realtime change_time = 0;
    always @(rst_n) change_time = $realtime;

    // one transfer: setup phase driven just after the next edge, access phase until pready; gives the
    // time of the edge that samples the setup phase and the edge count (since the last change of
    // rst_n) of the edge at which pready is sampled high
    task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output realtime setup_time,
                            output realtime answer_time, output int answer_edge);
        @(posedge pclk);
        #1;
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge pclk);
        setup_time = $realtime;
        #1;
        apb_penable = 1;
        do @(posedge pclk); while (apb_pready !== 1'b1);
        // edges_since takes this edge only after the edge's nonblocking updates
        answer_edge = edges_since + 1;
        answer_time = $realtime;
        rdata = apb_prdata;
        error = apb_pslverr;
        #1;
        apb_psel = 0;
        apb_penable = 0;
    endtask

    task automatic settle();
        repeat (12) @(posedge pclk);
    endtask

    initial begin
        logic [31:0] value;
        logic [31:0] written;
        bit error;
        bit read_error;
        int answer_edge;
        int setup_edge;
        int k;
        realtime setup_time;
        realtime answer_time;
        real offset;

        #(100);
        rst_n = 1;
        presetn = 1;
        settle();

        // fall of rst_n at offsets from 1.3 ns to 10 pclk cycles after the edge before the one that
        // samples the setup phase, in steps that fall on neither clock's edge
        for (int kind = 0; kind < 2; kind++) begin
            for (int step = 0; step < 96; step++) begin
                offset = 1.3 + step * 2.1;
                fork
                    begin
                        @(posedge pclk);
                        #(offset);
                        rst_n = 0;
                    end
                    begin
                        transfer(kind == 0, kind == 0 ? 12'h00C : 12'h000, 32'h0000_1234 + step, value, error,
                                 setup_time, answer_time, answer_edge);
                    end
                join
                if (answer_time < change_time) begin
                    // answered before the fall
                    fall_before++;
                end else if (setup_time > change_time) begin
                    fall_started_after++;
                    if (!error) begin
                        $display("RESET EDGES FAILED: fall offset %.1f ns: a transfer whose setup phase was sampled after the fall was answered without apb_pslverr",
                                 offset);
                        failures++;
                    end
                end else begin
                    k = answer_edge > MAX_EDGE ? MAX_EDGE : answer_edge;
                    if (error) fall_error[kind][k]++;
                    else fall_answered[kind][k]++;
                end
                #(7 * PCLK_NS);
                rst_n = 1;
                settle();
            end
        end

        // rise of rst_n at offsets within a pclk cycle, with the setup phase of a write sampled at
        // edges 1 to 5 after it
        for (int edge_index = 1; edge_index <= 5; edge_index++) begin
            for (int step = 0; step < 8; step++) begin
                offset = 1.3 + step * 2.35;
                written = 32'h0000_0100 + edge_index * 16 + step;
                @(posedge pclk);
                #1;
                rst_n = 0;
                #(8 * PCLK_NS);
                @(posedge pclk);
                #(offset);
                rst_n = 1;
                // the next edge is the first after the rise; drive the setup phase in the cycle before
                // edge edge_index
                repeat (edge_index - 1) @(posedge pclk);
                #1;
                apb_psel = 1;
                apb_penable = 0;
                apb_pwrite = 1;
                apb_paddr = 12'h00C;
                apb_pwdata = written;
                @(posedge pclk);
                setup_edge = edges_since + 1;
                #1;
                apb_penable = 1;
                do @(posedge pclk); while (apb_pready !== 1'b1);
                error = apb_pslverr;
                #1;
                apb_psel = 0;
                apb_penable = 0;
                settle();
                transfer(0, 12'h00C, 32'h0, value, read_error, setup_time, answer_time, answer_edge);
                if (setup_edge != edge_index) begin
                    $display("RESET EDGES FAILED: the setup phase meant for edge %0d after the rise was sampled at edge %0d",
                             edge_index, setup_edge);
                    failures++;
                end
                if (read_error) begin
                    $display("RESET EDGES FAILED: the read of HOT_THRESHOLD after the rise ended with apb_pslverr");
                    failures++;
                end
                if (error) rise_refused[edge_index]++;
                else if (value[14:0] == written[14:0]) rise_done[edge_index]++;
                else rise_other[edge_index]++;
            end
        end

        // report and judge
        for (int kind = 0; kind < 2; kind++)
            for (int e = 1; e <= MAX_EDGE; e++)
                if (fall_answered[kind][e] + fall_error[kind][e] > 0)
                    $display("fall, %s: apb_pready at edge %0d%s after the fall: %0d answered, %0d with apb_pslverr",
                             kind == 0 ? "write" : "read", e, e == MAX_EDGE ? " or later" : "",
                             fall_answered[kind][e], fall_error[kind][e]);
        $display("fall: %0d transfers answered before the fall, %0d with their setup phase sampled after it",
                 fall_before, fall_started_after);
        for (int e = 1; e <= 5; e++)
            $display("rise: setup phase at edge %0d after the rise: %0d carried out, %0d refused with apb_pslverr, %0d answered without effect",
                     e, rise_done[e], rise_refused[e], rise_other[e]);

        for (int kind = 0; kind < 2; kind++) begin
            for (int e = 1; e <= 3; e++) begin
                if (fall_error[kind][e] > 0) begin
                    $display("RESET EDGES FAILED: %0d transfers with apb_pready at edge %0d after the fall ended with apb_pslverr",
                             fall_error[kind][e], e);
                    failures++;
                end
                if (fall_answered[kind][e] == 0) begin
                    $display("RESET EDGES FAILED: no %s was answered at edge %0d after the fall",
                             kind == 0 ? "write" : "read", e);
                    failures++;
                end
            end
            for (int e = 4; e <= MAX_EDGE; e++)
                if (fall_answered[kind][e] > 0) begin
                    $display("RESET EDGES FAILED: %0d transfers with apb_pready at edge %0d after the fall were answered without apb_pslverr",
                             fall_answered[kind][e], e);
                    failures++;
                end
            if (fall_error[kind][4] == 0) begin
                $display("RESET EDGES FAILED: no %s ended with apb_pslverr at edge 4 after the fall",
                         kind == 0 ? "write" : "read");
                failures++;
            end
        end
        if (fall_started_after == 0) begin
            $display("RESET EDGES FAILED: no transfer had its setup phase sampled after the fall");
            failures++;
        end
        if (rise_done[1] + rise_other[1] > 0 || rise_refused[1] == 0) begin
            $display("RESET EDGES FAILED: a setup phase at the first edge after the rise was not refused every time");
            failures++;
        end
        for (int e = 1; e <= 5; e++)
            if (rise_other[e] > 0) begin
                $display("RESET EDGES FAILED: a write at edge %0d after the rise was answered and did not take effect", e);
                failures++;
            end
        for (int e = 3; e <= 5; e++)
            if (rise_refused[e] > 0 || rise_done[e] == 0) begin
                $display("RESET EDGES FAILED: a write at edge %0d after the rise was not carried out every time", e);
                failures++;
            end
        if (failures == 0)
            $display("RESET EDGES PASSED");
        $finish;
    end

endmodule
