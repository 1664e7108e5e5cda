// PE output queue onto a memory stream
//
// Tokens from the PE land in a two-entry skid buffer whose head drives the
// stream port from flops. The adapter is the receiver of the credit link, so it
// owes the PE one credit for every free entry, two after reset, and returns at
// most one a cycle from a flop.
module stream_tx_adapter (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        link_valid,
    input  wire [65:0] link_data,
    output wire        link_credit,

    output wire        stream_valid,
    input  wire        stream_ready,
    output wire [65:0] stream_data
);

    reg        head_valid;
    reg [65:0] head_data;
    reg        skid_valid;
    reg [65:0] skid_data;
    reg [1:0]  owed;
    reg        credit_q;

    wire       taken;
    wire       head_free;
    wire [1:0] owed_total;
    wire       return_credit;

    assign taken = head_valid & stream_ready;
    assign head_free = ~head_valid | taken;
    assign owed_total = owed + {1'b0, taken};
    assign return_credit = owed_total != 2'd0;

    // entry state and credits
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            owed <= 2'd2;
            credit_q <= 1'b0;
        end else begin
            if (head_free)
                head_valid <= skid_valid | link_valid;
            if (head_free)
                skid_valid <= skid_valid & link_valid;
            else
                skid_valid <= skid_valid | link_valid;
            owed <= owed_total - {1'b0, return_credit};
            credit_q <= return_credit;
        end
    end

    // entry data
    always @(posedge clk) begin
        if (head_free & skid_valid)
            head_data <= skid_data;
        else if (head_free & link_valid)
            head_data <= link_data;
        if (link_valid & (skid_valid | ~head_free))
            skid_data <= link_data;
    end

    assign stream_valid = head_valid;
    assign stream_data = head_data;
    assign link_credit = credit_q;

endmodule
