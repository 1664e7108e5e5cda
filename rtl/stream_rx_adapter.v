// Memory stream into a PE input queue
//
// A two-entry skid buffer takes the valid/ready stream, and ready comes from a
// flop that is set whenever the buffer can take one more token in the next cycle.
// The head of the buffer is sent on the credit link through the output flops,
// which are this link's only stage, whenever a credit is held.
module stream_rx_adapter (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        stream_valid,
    output wire        stream_ready,
    input  wire [65:0] stream_data,

    output wire        link_valid,
    output wire [65:0] link_data,
    input  wire        link_credit
);

    reg [65:0] entry0;
    reg [65:0] entry1;
    reg        write_select;
    reg        read_select;
    reg [1:0]  count;
    reg        ready_q;
    reg [1:0]  credits;
    reg        valid_q;
    reg [65:0] data_q;

    wire        accept;
    wire        send;
    wire [1:0]  count_next;
    wire [65:0] head;

    assign accept = stream_valid & ready_q;
    assign send = (count != 2'd0) & (credits != 2'd0);
    assign count_next = count + {1'b0, accept} - {1'b0, send};
    assign head = read_select ? entry1 : entry0;

    // buffer control and credits
    always @(posedge clk) begin
        if (!rst_n) begin
            write_select <= 1'b0;
            read_select <= 1'b0;
            count <= 2'd0;
            ready_q <= 1'b0;
            credits <= 2'd0;
            valid_q <= 1'b0;
        end else begin
            write_select <= write_select ^ accept;
            read_select <= read_select ^ send;
            count <= count_next;
            ready_q <= ~count_next[1];
            credits <= credits + {1'b0, link_credit} - {1'b0, send};
            valid_q <= send;
        end
    end

    // entries
    always @(posedge clk) begin
        if (accept & ~write_select)
            entry0 <= stream_data;
        if (accept & write_select)
            entry1 <= stream_data;
    end

    always @(posedge clk) begin
        data_q <= head;
    end

    assign stream_ready = ready_q;
    assign link_valid = valid_q;
    assign link_data = data_q;

endmodule
