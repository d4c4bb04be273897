module pda_capture #(
    parameter int COLUMNS = 64
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0]     s_axis_tdata,
    // verilator lint_on UNUSEDSIGNAL
    input  logic            s_axis_tvalid,
    input  logic            s_axis_tuser,
    input  logic            s_axis_tlast,
    output logic            s_axis_tready,
    input  logic            capture_accept,
    output logic            beat_start,
    output logic            beat_in_frame,
    output logic            beat_last,
    output logic            fault_runt,
    output logic            fault_beat,
    output logic [8:0]      beat_address,
    output logic [3:0][11:0] beat_pixels,
    output logic            count_dropped,
    output logic            count_malformed,
    output logic            count_malformed_double,
    output logic            count_stray
);

    localparam int BEATS_PER_ROW = COLUMNS / 4;
    localparam int ROW_BEAT_BITS = $clog2(BEATS_PER_ROW);

    logic            transfer;
    logic            beat;
    logic            ready_clk;
    logic            port_clk;
    logic            port_user;
    logic            port_last;
    logic            frame_clk;
    logic            in_frame;
    logic            frame_bad;
    logic [8:0]      beat_count;
    logic            row_end;
    logic            last_mismatch;
    logic            malformed_event;
    logic            malformed_double;

    // port registers
    assign transfer = s_axis_tvalid && s_axis_tready;

    // The ready register sits at its pin and loads once after reset, so its
    // clock is gated and its branch of the tree rests after that edge.
    pda_clock_gate u_gate_ready (
        .clk(clk),
        .enable(!s_axis_tready),
        .test_enable(scan_en),
        .gated_clk(ready_clk)
    );

    always_ff @(posedge ready_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat <= 1'b0;
        end else begin
            beat <= transfer;
        end
    end

    pda_clock_gate u_gate_port (
        .clk(clk),
        .enable(transfer),
        .test_enable(scan_en),
        .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            port_user <= 1'b0;
            port_last <= 1'b0;
            beat_pixels <= '0;
        end else begin
            port_user <= s_axis_tuser;
            port_last <= s_axis_tlast;
            for (int k = 0; k < 4; k++) begin
                beat_pixels[k] <= s_axis_tdata[16*k +: 12];
            end
        end
    end

    // framing of the registered beat
    assign beat_start = beat && port_user;
    assign beat_in_frame = beat && (port_user || in_frame);
    assign beat_address = port_user ? 9'd0 : beat_count;
    assign beat_last = beat && !port_user && in_frame && (beat_count == 9'd511);
    assign row_end = &beat_address[ROW_BEAT_BITS-1:0];
    assign last_mismatch = port_last != row_end;
    assign fault_runt = beat_start && in_frame && !frame_bad;
    assign fault_beat = beat_in_frame && (port_user || !frame_bad) && last_mismatch;

    pda_clock_gate u_gate_frame (
        .clk(clk),
        .enable(beat),
        .test_enable(scan_en),
        .gated_clk(frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            frame_bad <= 1'b0;
            beat_count <= '0;
        end else begin
            in_frame <= port_user || (in_frame && (beat_count != 9'd511));
            frame_bad <= fault_beat || (frame_bad && !port_user);
            beat_count <= beat_address + 9'd1;
        end
    end

    // event pulses
    // A start of frame can cut a clean runt and carry a wrong tlast itself, which
    // makes two malformed frames in one beat. Both are counted in the same cycle,
    // so a clear or a read of the counter sees both of them or neither; no other
    // event can come twice at one beat.
    assign malformed_event = fault_runt || fault_beat;
    assign malformed_double = fault_runt && fault_beat;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_dropped <= 1'b0;
            count_malformed <= 1'b0;
            count_malformed_double <= 1'b0;
            count_stray <= 1'b0;
        end else begin
            count_dropped <= beat_last && !frame_bad && !last_mismatch && !capture_accept;
            count_malformed <= malformed_event;
            count_malformed_double <= malformed_double;
            count_stray <= beat && !beat_in_frame;
        end
    end

endmodule
