// TAP reset: asserted at once by trst_n, released on tck
module tap_reset_sync (
    input  wire tck,
    input  wire trst_n,
    input  wire test_mode,
    output wire tap_rst_n
);

    // In test mode the asynchronous reset is held off so that scan alone controls these flops.
    wire clear_n;
    reg  first_stage;
    reg  second_stage;

    assign clear_n = trst_n | test_mode;

    always @(posedge tck or negedge clear_n) begin
        if (!clear_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign tap_rst_n = second_stage | test_mode;

endmodule
