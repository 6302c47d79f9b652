// Reset synchronizer

module roa_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic d,
    input  logic test_mode,
    output logic rst_out_n
);

    logic released;

    if (STAGES == 1) begin : g_stage
        logic released_q;

        // Assert at once, release one edge after d rises
        always_ff @(posedge clk or negedge rst_in_n) begin
            if (!rst_in_n) begin
                released_q <= 1'b0;
            end else begin
                released_q <= d;
            end
        end

        assign released = released_q;
    end else begin : g_sync
        // Assert at once, release two edges after d rises
        roa_sync u_sync (
            .clk  (clk),
            .rst_n(rst_in_n),
            .d    (d),
            .q    (released)
        );
    end

    // Bypass in test mode so that scan controls the reset
    assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
