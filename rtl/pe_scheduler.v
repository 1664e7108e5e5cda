// Guard store and trigger scheduler of the PE (stage T)
//
// Every guard is evaluated in every cycle. Terms that do not depend on the last pick are
// registered per guard a cycle early, so the single-cycle T loop sees only the instruction in
// D and the predicates. The lowest-index candidate wins through a two-level priority tree and
// issues unless it waits for a pending predicate or a late result, and its fields are taken by
// an AND-OR with the one-hot issue vector.
module pe_scheduler #(
    parameter POOL_DEPTH = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        run,

    input  wire        guard_write,
    input  wire [4:0]  guard_write_index,
    input  wire [1:0]  guard_write_word,
    input  wire [31:0] guard_write_data,
    input  wire [4:0]  guard_read_index,
    input  wire [1:0]  guard_read_word,
    output wire [31:0] guard_read_data,

    input  wire [3:0]  in_nonempty_next,
    input  wire [3:0]  in_two_next,
    input  wire [7:0]  in_head_tag_next,
    input  wire [7:0]  in_second_tag_next,
    input  wire [7:0]  out_count_next,

    input  wire        x2_predicate_write,
    input  wire [2:0]  x2_predicate_index,
    input  wire        x2_predicate_value,

    output wire        issue,
    output wire [4:0]  issue_index,
    output wire [3:0]  issue_dequeue,

    output reg         d_valid,
    output reg  [4:0]  d_src0,
    output reg  [4:0]  d_src1,
    output reg  [4:0]  d_dst,
    output reg  [3:0]  d_dequeue,

    output wire [7:0]  predicates
);

    localparam SLOTS = 32;
    localparam GROUPS = 4;
    localparam PAYLOAD = 60;

    // in-flight state
    //
    // The predicate register is kept once for every group of eight guards, to cut the fanout
    // at the start of the T loop. Each copy feeds back on itself, so synthesis does not merge them.
    reg [8*GROUPS-1:0] predicate_group_q;
    reg  [3:0] d_out;
    reg  [7:0] d_predicate;
    reg  [7:0] d_late_register;
    reg  [3:0] x1_out;
    reg  [7:0] x1_predicate;

    // output space of the next cycle, without the instruction that will then be in D
    //
    // The sum never exceeds two, because an instruction issues only while the effective
    // occupancy of its output queue is below two.
    wire [1:0] out_base [0:3];
    wire [3:0] out_base_one;
    wire [3:0] out_base_two;

    genvar queue;

    generate
        for (queue = 0; queue < 4; queue = queue + 1) begin : g_out_base
            assign out_base[queue] = out_count_next[2*queue+1:2*queue] + {1'b0, d_out[queue]} + {1'b0, x1_out[queue]};
            assign out_base_one[queue] = out_base[queue] != 2'd0;
            assign out_base_two[queue] = out_base[queue][1];
        end
    endgenerate

    wire [7:0] far_predicate;

    assign far_predicate = d_predicate | x1_predicate;

    // guard rows
    wire [SLOTS-1:0]         candidate;
    wire [SLOTS-1:0]         allowed;
    wire [PAYLOAD*SLOTS-1:0] payload;
    wire [32*SLOTS-1:0]      row_word0;
    wire [32*SLOTS-1:0]      row_word1;
    wire [SLOTS-1:0]         row_valid;

    genvar row;

    generate
        for (row = 0; row < SLOTS; row = row + 1) begin : g_row
            if (row < POOL_DEPTH) begin : g_used
                localparam [4:0] INDEX = row;

                // storage, one clock gate per word
                wire       write_row;
                wire       word0_clk;
                wire       word1_clk;
                reg [31:0] word0_q;
                reg [31:0] word1_q;
                reg        valid_q;

                assign write_row = guard_write & (guard_write_index == INDEX);

                clock_gate u_gate0 (
                    .clk(clk),
                    .enable(write_row & (guard_write_word == 2'd0)),
                    .test_enable(scan_en),
                    .gated_clk(word0_clk)
                );

                clock_gate u_gate1 (
                    .clk(clk),
                    .enable(write_row & (guard_write_word == 2'd1)),
                    .test_enable(scan_en),
                    .gated_clk(word1_clk)
                );

                always @(posedge word0_clk) begin
                    word0_q <= guard_write_data;
                end

                always @(posedge word1_clk) begin
                    word1_q <= guard_write_data;
                end

                always @(posedge clk) begin
                    if (write_row & (guard_write_word == 2'd2)) begin
                        valid_q <= guard_write_data[0];
                    end
                end

                assign row_word0[32*row+31:32*row] = word0_q;
                assign row_word1[32*row+31:32*row] = word1_q;
                assign row_valid[row] = valid_q;

                // fields
                wire [7:0] care;
                wire [7:0] value;
                wire [7:0] set;
                wire [7:0] clear;
                wire [3:0] check;
                wire [7:0] tag;
                wire [3:0] dequeue;
                wire [4:0] src0;
                wire [4:0] src1;
                wire [4:0] dst;
                wire       late;

                assign care = word0_q[7:0];
                assign value = word0_q[15:8];
                assign set = word0_q[23:16];
                assign clear = word0_q[31:24];
                assign check = word1_q[3:0];
                assign tag = word1_q[11:4];
                assign dequeue = word1_q[15:12];
                assign src0 = word1_q[20:16];
                assign src1 = word1_q[25:21];
                assign dst = word1_q[30:26];
                assign late = word1_q[31];

                // static decode
                wire [3:0] src0_queue;
                wire [3:0] src1_queue;
                wire [7:0] src0_register;
                wire [7:0] src1_register;
                wire [3:0] in_need;
                wire [3:0] out_need;
                wire [7:0] dst_predicate;
                wire [7:0] late_register;
                wire [7:0] touch;
                wire [7:0] source_register;

                assign src0_queue = (src0[4:3] == 2'd1) ? (4'b0001 << src0[1:0]) : 4'b0000;
                assign src1_queue = (src1[4:3] == 2'd1) ? (4'b0001 << src1[1:0]) : 4'b0000;
                assign src0_register = (src0[4:3] == 2'd0) ? (8'b00000001 << src0[2:0]) : 8'b00000000;
                assign src1_register = (src1[4:3] == 2'd0) ? (8'b00000001 << src1[2:0]) : 8'b00000000;
                assign in_need = check | dequeue | src0_queue | src1_queue;
                assign out_need = (dst[4:3] == 2'd2) ? (4'b0001 << dst[1:0]) : 4'b0000;
                assign dst_predicate = (dst[4:3] == 2'd3) ? (8'b00000001 << dst[2:0]) : 8'b00000000;
                assign late_register = (late & (dst[4:3] == 2'd1)) ? (8'b00000001 << dst[2:0]) : 8'b00000000;
                assign touch = care | set | clear | dst_predicate;
                assign source_register = src0_register | src1_register;

                // terms for the next cycle
                //
                // These flops load in every cycle. After a guard write they hold terms of the old
                // guard for one cycle, which is harmless because guards are written only while the
                // PE is halted.
                wire [3:0] tag_miss_head;
                wire [3:0] tag_miss_second;
                wire [3:0] in_fail_idle_next;
                wire [3:0] in_fail_busy_next;

                genvar bit_index;

                for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_queue
                    assign tag_miss_head[bit_index] = in_head_tag_next[2*bit_index+1:2*bit_index] != tag[2*bit_index+1:2*bit_index];
                    assign tag_miss_second[bit_index] = in_second_tag_next[2*bit_index+1:2*bit_index] != tag[2*bit_index+1:2*bit_index];
                end

                assign in_fail_idle_next = in_need & (~in_nonempty_next | (check & tag_miss_head));
                assign in_fail_busy_next = in_need & (~in_two_next | (check & tag_miss_second));

                reg [3:0] in_fail_idle_q;
                reg [3:0] in_fail_busy_q;
                reg       out_full_q;
                reg [3:0] out_busy_q;
                reg       pending_far_q;
                reg [7:0] touch_q;

                always @(posedge clk) begin
                    in_fail_idle_q <= in_fail_idle_next;
                    in_fail_busy_q <= in_fail_busy_next;
                    out_full_q <= |(out_need & out_base_two);
                    out_busy_q <= out_need & out_base_one;
                    pending_far_q <= |(touch & far_predicate);
                    touch_q <= touch;
                end

                // readiness against the instruction in D and the predicates
                wire in_bad;
                wire out_bad;
                wire pending;
                wire mismatch;
                wire hazard;

                assign in_bad = |(in_fail_idle_q & ~d_dequeue) | |(in_fail_busy_q & d_dequeue);
                assign out_bad = out_full_q | |(out_busy_q & d_out);
                assign pending = pending_far_q | |(touch_q & d_predicate);
                assign mismatch = |(care & (predicate_group_q[8*(row/8)+7:8*(row/8)] ^ value));
                assign hazard = |(source_register & d_late_register);

                assign candidate[row] = valid_q & ~in_bad & ~out_bad & (~mismatch | pending);
                assign allowed[row] = ~pending & ~hazard;
                assign payload[PAYLOAD*row+PAYLOAD-1:PAYLOAD*row] = {set, clear, dequeue, out_need, dst_predicate, late_register, src0, src1, dst, INDEX};
            end else begin : g_unused
                assign row_word0[32*row+31:32*row] = 32'd0;
                assign row_word1[32*row+31:32*row] = 32'd0;
                assign row_valid[row] = 1'b0;
                assign candidate[row] = 1'b0;
                assign allowed[row] = 1'b0;
                assign payload[PAYLOAD*row+PAYLOAD-1:PAYLOAD*row] = {PAYLOAD{1'b0}};
            end
        end
    endgenerate

    // priority within each group of eight
    wire [SLOTS-1:0]  local_issue;
    wire [GROUPS-1:0] group_any;

    genvar group;
    genvar member;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            assign group_any[group] = |candidate[8*group+7:8*group];

            for (member = 0; member < 8; member = member + 1) begin : g_member
                if (member == 0) begin : g_first
                    assign local_issue[8*group] = candidate[8*group] & allowed[8*group];
                end else begin : g_next
                    assign local_issue[8*group+member] = candidate[8*group+member] & ~|candidate[8*group+member-1:8*group] & allowed[8*group+member];
                end
            end
        end
    endgenerate

    // priority across groups
    wire [GROUPS-1:0] group_select;

    assign group_select[0] = run & group_any[0];
    assign group_select[1] = run & group_any[1] & ~group_any[0];
    assign group_select[2] = run & group_any[2] & ~|group_any[1:0];
    assign group_select[3] = run & group_any[3] & ~|group_any[2:0];

    // winner fields
    reg [PAYLOAD*GROUPS-1:0] group_payload;
    reg [GROUPS-1:0]  group_issue;
    reg [PAYLOAD-1:0] winner;

    integer group_number;
    integer member_number;

    always @* begin
        for (group_number = 0; group_number < GROUPS; group_number = group_number + 1) begin
            group_payload[PAYLOAD*group_number +: PAYLOAD] = {PAYLOAD{1'b0}};
            group_issue[group_number] = 1'b0;
            for (member_number = 0; member_number < 8; member_number = member_number + 1) begin
                group_payload[PAYLOAD*group_number +: PAYLOAD] = group_payload[PAYLOAD*group_number +: PAYLOAD] | ({PAYLOAD{local_issue[8*group_number+member_number]}} & payload[PAYLOAD*(8*group_number+member_number) +: PAYLOAD]);
                group_issue[group_number] = group_issue[group_number] | local_issue[8*group_number+member_number];
            end
        end
    end

    always @* begin
        winner = {PAYLOAD{1'b0}};
        for (group_number = 0; group_number < GROUPS; group_number = group_number + 1) begin
            winner = winner | ({PAYLOAD{group_select[group_number]}} & group_payload[PAYLOAD*group_number +: PAYLOAD]);
        end
    end

    wire [7:0] winner_set;
    wire [7:0] winner_clear;
    wire [3:0] winner_dequeue;
    wire [3:0] winner_out;
    wire [7:0] winner_predicate;
    wire [7:0] winner_late_register;
    wire [4:0] winner_src0;
    wire [4:0] winner_src1;
    wire [4:0] winner_dst;
    wire [4:0] winner_index;

    assign winner_set = winner[59:52];
    assign winner_clear = winner[51:44];
    assign winner_dequeue = winner[43:40];
    assign winner_out = winner[39:36];
    assign winner_predicate = winner[35:28];
    assign winner_late_register = winner[27:20];
    assign winner_src0 = winner[19:15];
    assign winner_src1 = winner[14:10];
    assign winner_dst = winner[9:5];
    assign winner_index = winner[4:0];

    assign issue = |(group_select & group_issue);
    assign issue_index = winner_index;
    assign issue_dequeue = winner_dequeue;

    // predicates
    //
    // The reset acts on the hold term only, to keep it off the T loop. While rst_n is low,
    // run and the X2 valid bit are cleared, so the set, clear and X2 terms are zero from the
    // second reset cycle on and the predicates clear then.
    wire [7:0] x2_predicate_mask;
    wire [7:0] x2_predicate_bits;

    assign x2_predicate_mask = x2_predicate_write ? (8'b00000001 << x2_predicate_index) : 8'b00000000;
    assign x2_predicate_bits = x2_predicate_mask & {8{x2_predicate_value}};

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_predicate
            wire [7:0] hold;

            assign hold = predicate_group_q[8*group+7:8*group] & {8{rst_n}} & ~x2_predicate_mask;

            always @(posedge clk) begin
                predicate_group_q[8*group+7:8*group] <= x2_predicate_bits | (hold & ~winner_clear) | winner_set;
            end
        end
    endgenerate

    assign predicates = predicate_group_q[7:0];

    // stage D and the scoreboards behind it
    //
    // These flops have no reset because they load only the issue vector, which is zero while
    // run is clear, and run resets to zero.
    always @(posedge clk) begin
        d_valid <= issue;
        d_dequeue <= winner_dequeue;
        d_out <= winner_out;
        d_predicate <= winner_predicate;
        d_late_register <= winner_late_register;
        x1_out <= d_out;
        x1_predicate <= d_predicate;
        d_src0 <= winner_src0;
        d_src1 <= winner_src1;
        d_dst <= winner_dst;
    end

    // guard read port
    reg [31:0] guard_read_mux;

    integer read_row;

    always @* begin
        guard_read_mux = 32'd0;
        for (read_row = 0; read_row < SLOTS; read_row = read_row + 1) begin
            if (guard_read_index == read_row[4:0]) begin
                guard_read_mux = guard_read_mux | ((guard_read_word == 2'd1) ? row_word1[32*read_row +: 32] : 32'd0);
                guard_read_mux = guard_read_mux | ((guard_read_word == 2'd0) ? row_word0[32*read_row +: 32] : 32'd0);
                guard_read_mux = guard_read_mux | ((guard_read_word == 2'd2) ? {31'd0, row_valid[read_row]} : 32'd0);
            end
        end
    end

    assign guard_read_data = guard_read_mux;

endmodule
