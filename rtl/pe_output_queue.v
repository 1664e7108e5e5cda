// Two-entry output queue with its credit counter
//
// X2 enqueues at the end of the cycle, and the head is sent when the queue holds a token,
// the counter is above zero and the receiver is up. The valid bit is registered from the
// next occupancy and credit, and only the up bit joins it at the port, so a send never
// happens in a cycle in which the receiver is down. The counter is held at zero while the
// receiver is down.
module pe_output_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        enqueue,
    input  wire [65:0] enqueue_data,
    output wire [1:0]  count_next,

    output wire        out_valid,
    output wire [65:0] out_data,
    input  wire        out_credit,
    input  wire        out_up
);

    reg [1:0]  count;
    reg [1:0]  credit;
    reg        ready_q;
    reg [65:0] entry0;
    reg [65:0] entry1;

    wire send;

    assign send = ready_q & out_up;
    assign out_valid = send;
    assign out_data = entry0;

    // entry moves
    wire count_zero;
    wire count_one;
    wire count_two;
    wire entry0_load;
    wire entry1_load;
    wire [65:0] entry0_source;

    assign count_zero = count == 2'd0;
    assign count_one = count == 2'd1;
    assign count_two = count == 2'd2;
    assign entry0_load = (send & count_two) | (enqueue & (count_zero | (count_one & send)));
    assign entry1_load = enqueue & ((count_one & ~send) | (count_two & send));
    assign entry0_source = count_two ? entry1 : enqueue_data;
    assign count_next = rst_n ? (count + {1'b0, enqueue} - {1'b0, send}) : 2'd0;

    // entries
    wire entry0_clk;
    wire entry1_clk;

    clock_gate u_gate0 (
        .clk(clk),
        .enable(entry0_load),
        .test_enable(scan_en),
        .gated_clk(entry0_clk)
    );

    clock_gate u_gate1 (
        .clk(clk),
        .enable(entry1_load),
        .test_enable(scan_en),
        .gated_clk(entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0 <= entry0_source;
    end

    always @(posedge entry1_clk) begin
        entry1 <= enqueue_data;
    end

    // occupancy and credits
    wire [1:0] credit_next;

    assign credit_next = out_up ? (credit + {1'b0, out_credit} - {1'b0, send}) : 2'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
            credit <= 2'd0;
            ready_q <= 1'b0;
        end else begin
            count <= count_next;
            credit <= credit_next;
            ready_q <= (count_next != 2'd0) & (credit_next != 2'd0);
        end
    end

endmodule
