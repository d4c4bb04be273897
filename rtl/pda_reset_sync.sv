module pda_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic d,
    input  logic test_mode,
    output logic rst_n_out
);

    // rst_n_in clears both stages at once, and its release passes through
    // them. A low level on d (another domain's reset, where one is given)
    // passes through them too, so that the reset that it asserts here falls
    // only just after a rising edge of clk, the second or third after d falls.
    logic stage_1;
    logic stage_2;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= d;
            stage_2 <= stage_1;
        end
    end

    // scan drives every reset straight from its ports
    assign rst_n_out = test_mode ? (rst_n_in && d) : stage_2;

endmodule
