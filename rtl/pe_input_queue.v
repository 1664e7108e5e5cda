// Two-entry input queue with its credit return
//
// A token is written in every cycle in which in_valid is high, and the instruction in D
// dequeues the head at the end of D. The credit for a dequeue leaves on the credit flop in
// the cycle in which the dequeuer is in D, and credits that can't leave yet are counted as
// owed. While the sender is down no credit leaves and the owed count follows the free
// entries, so that the sender gets one credit for each free entry once it is up again.
module pe_input_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        in_valid,
    input  wire [65:0] in_data,
    output wire        in_credit,
    input  wire        in_up,

    input  wire        issue_dequeue,
    input  wire        dequeue,
    output wire [63:0] head_data,

    output wire        nonempty_next,
    output wire        two_next,
    output wire [1:0]  head_tag_next,
    output wire [1:0]  second_tag_next
);

    reg [1:0]  count;
    reg [65:0] entry0;
    reg [65:0] entry1;

    // entry moves
    wire count_zero;
    wire count_one;
    wire count_two;
    wire entry0_load;
    wire entry1_load;
    wire [65:0] entry0_source;
    wire [1:0] count_next;

    assign count_zero = count == 2'd0;
    assign count_one = count == 2'd1;
    assign count_two = count == 2'd2;
    assign entry0_load = (dequeue & count_two) | (in_valid & (count_zero | (count_one & dequeue)));
    assign entry1_load = in_valid & ((count_one & ~dequeue) | (count_two & dequeue));
    assign entry0_source = count_two ? entry1 : in_data;
    assign count_next = count + {1'b0, in_valid} - {1'b0, dequeue};

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else begin
            count <= count_next;
        end
    end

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
        entry1 <= in_data;
    end

    assign head_data = entry0[63:0];

    // state seen by the scheduler in the next cycle
    assign nonempty_next = rst_n & (count_next != 2'd0);
    assign two_next = rst_n & count_next[1];
    assign head_tag_next = entry0_load ? entry0_source[65:64] : entry0[65:64];
    assign second_tag_next = entry1_load ? in_data[65:64] : entry1[65:64];

    // credits
    reg        credit_q;
    reg [1:0]  owed;
    wire [1:0] owed_total;
    wire [1:0] free_next;
    wire       credit_next;

    assign owed_total = owed + {1'b0, issue_dequeue};
    assign credit_next = in_up & (owed_total != 2'd0);
    assign free_next = 2'd2 - count_next + {1'b0, issue_dequeue};

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
            owed <= 2'd2;
        end else if (in_up) begin
            credit_q <= credit_next;
            owed <= owed_total - {1'b0, credit_next};
        end else begin
            credit_q <= 1'b0;
            owed <= free_next;
        end
    end

    assign in_credit = credit_q;

endmodule
