// Core reset synchronizer and the root of the reset tree
//
// rst_n is synchronized into clk and registered once more at the root, which
// drives one reset flop next to every PE (north channel) and one for the west
// column. Every PE, link stage and west-column block therefore sees the reset
// four clk cycles after rst_n, and the whole strip leaves reset in one cycle.
module reset_pipeline (
    input  wire clk,
    input  wire rst_n,
    output wire tree_rst_n,
    output wire west_rst_n
);

    wire synced_rst_n;
    reg  root_q;
    reg  west_q;

    sync_2ff u_sync (
        .clk(clk),
        .d(rst_n),
        .q(synced_rst_n)
    );

    always @(posedge clk) begin
        root_q <= synced_rst_n;
        west_q <= root_q;
    end

    assign tree_rst_n = root_q;
    assign west_rst_n = west_q;

endmodule
