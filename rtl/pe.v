// Triggered-instruction processing element
//
// The scheduler picks one guarded instruction a cycle in T and addresses the field SRAMs.
// D reads the field words, registers and queue heads, X1 runs the lanes and the scratchpad
// access, and X2 writes the register, output queue or predicate. Results that are not late
// are forwarded from X2 to X1, and every result from the register write port into D.
module pe #(
    parameter POOL_DEPTH = 17
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in0_valid,
    input  wire [65:0] in0_data,
    output wire        in0_credit,
    input  wire        in0_up,

    input  wire        in1_valid,
    input  wire [65:0] in1_data,
    output wire        in1_credit,
    input  wire        in1_up,

    input  wire        in2_valid,
    input  wire [65:0] in2_data,
    output wire        in2_credit,
    input  wire        in2_up,

    input  wire        in3_valid,
    input  wire [65:0] in3_data,
    output wire        in3_credit,
    input  wire        in3_up,

    output wire        out0_valid,
    output wire [65:0] out0_data,
    input  wire        out0_credit,
    input  wire        out0_up,

    output wire        out1_valid,
    output wire [65:0] out1_data,
    input  wire        out1_credit,
    input  wire        out1_up,

    output wire        out2_valid,
    output wire [65:0] out2_data,
    input  wire        out2_credit,
    input  wire        out2_up,

    output wire        out3_valid,
    output wire [65:0] out3_data,
    input  wire        out3_credit,
    input  wire        out3_up,

    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [10:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire        cfg_error,
    output wire [31:0] cfg_rdata,
    output wire        cfg_halted,

    input  wire        mbist_en,
    input  wire        mbist_write,
    input  wire [7:0]  mbist_addr,
    input  wire        mbist_data,
    input  wire        mbist_check,
    input  wire        mbist_clear,
    output wire [3:0]  mbist_fail,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // configuration
    wire        run;
    wire        guard_write;
    wire [4:0]  guard_write_index;
    wire [1:0]  guard_write_word;
    wire [31:0] guard_write_data;
    wire [4:0]  guard_read_index;
    wire [1:0]  guard_read_word;
    wire [31:0] guard_read_data;
    wire [7:0]  predicates;
    wire [1:0]  field_enable;
    wire        field_write;
    wire [4:0]  field_index;
    wire [45:0] field_wdata;
    wire [45:0] field0_rdata;
    wire [45:0] field1_rdata;
    wire        spad_req;
    wire        spad_write;
    wire [8:0]  spad_word;
    wire [63:0] spad_wdata;
    wire [63:0] spad_rdata;
    wire [2:0]  register_select;
    wire [63:0] register_data;

    // scheduler
    wire        issue;
    wire [4:0]  issue_index;
    wire [3:0]  issue_dequeue;
    wire        d_valid;
    wire [4:0]  d_src0;
    wire [4:0]  d_src1;
    wire [4:0]  d_dst;
    wire [3:0]  d_dequeue;

    // queues
    wire [3:0]  in_nonempty_next;
    wire [3:0]  in_two_next;
    wire [7:0]  in_head_tag_next;
    wire [7:0]  in_second_tag_next;
    wire [63:0] in_head0;
    wire [63:0] in_head1;
    wire [63:0] in_head2;
    wire [63:0] in_head3;
    wire [7:0]  out_count_next;
    wire [3:0]  out_enqueue;
    wire [65:0] out_enqueue_data;

    // pipeline
    reg         x1_valid;
    reg         x2_valid;
    wire        x2_predicate_write;
    wire [2:0]  x2_predicate_index;
    wire        x2_predicate_value;

    pe_config #(
        .POOL_DEPTH(POOL_DEPTH)
    ) u_config (
        .clk(clk),
        .rst_n(rst_n),
        .cfg_req(cfg_req),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_error(cfg_error),
        .cfg_rdata(cfg_rdata),
        .cfg_halted(cfg_halted),
        .d_valid(d_valid),
        .x1_valid(x1_valid),
        .x2_valid(x2_valid),
        .run(run),
        .guard_write(guard_write),
        .guard_write_index(guard_write_index),
        .guard_write_word(guard_write_word),
        .guard_write_data(guard_write_data),
        .guard_read_index(guard_read_index),
        .guard_read_word(guard_read_word),
        .guard_read_data(guard_read_data),
        .predicates(predicates),
        .field_enable(field_enable),
        .field_write(field_write),
        .field_index(field_index),
        .field_wdata(field_wdata),
        .field0_rdata(field0_rdata),
        .field1_rdata(field1_rdata),
        .spad_req(spad_req),
        .spad_write(spad_write),
        .spad_word(spad_word),
        .spad_wdata(spad_wdata),
        .spad_rdata(spad_rdata),
        .register_select(register_select),
        .register_data(register_data)
    );

    pe_scheduler #(
        .POOL_DEPTH(POOL_DEPTH)
    ) u_scheduler (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .run(run),
        .guard_write(guard_write),
        .guard_write_index(guard_write_index),
        .guard_write_word(guard_write_word),
        .guard_write_data(guard_write_data),
        .guard_read_index(guard_read_index),
        .guard_read_word(guard_read_word),
        .guard_read_data(guard_read_data),
        .in_nonempty_next(in_nonempty_next),
        .in_two_next(in_two_next),
        .in_head_tag_next(in_head_tag_next),
        .in_second_tag_next(in_second_tag_next),
        .out_count_next(out_count_next),
        .x2_predicate_write(x2_predicate_write),
        .x2_predicate_index(x2_predicate_index),
        .x2_predicate_value(x2_predicate_value),
        .issue(issue),
        .issue_index(issue_index),
        .issue_dequeue(issue_dequeue),
        .d_valid(d_valid),
        .d_src0(d_src0),
        .d_src1(d_src1),
        .d_dst(d_dst),
        .d_dequeue(d_dequeue),
        .predicates(predicates)
    );

    // input queues
    pe_input_queue u_in0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(in0_valid),
        .in_data(in0_data),
        .in_credit(in0_credit),
        .in_up(in0_up),
        .issue_dequeue(issue_dequeue[0]),
        .dequeue(d_dequeue[0]),
        .head_data(in_head0),
        .nonempty_next(in_nonempty_next[0]),
        .two_next(in_two_next[0]),
        .head_tag_next(in_head_tag_next[1:0]),
        .second_tag_next(in_second_tag_next[1:0])
    );

    pe_input_queue u_in1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(in1_valid),
        .in_data(in1_data),
        .in_credit(in1_credit),
        .in_up(in1_up),
        .issue_dequeue(issue_dequeue[1]),
        .dequeue(d_dequeue[1]),
        .head_data(in_head1),
        .nonempty_next(in_nonempty_next[1]),
        .two_next(in_two_next[1]),
        .head_tag_next(in_head_tag_next[3:2]),
        .second_tag_next(in_second_tag_next[3:2])
    );

    pe_input_queue u_in2 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(in2_valid),
        .in_data(in2_data),
        .in_credit(in2_credit),
        .in_up(in2_up),
        .issue_dequeue(issue_dequeue[2]),
        .dequeue(d_dequeue[2]),
        .head_data(in_head2),
        .nonempty_next(in_nonempty_next[2]),
        .two_next(in_two_next[2]),
        .head_tag_next(in_head_tag_next[5:4]),
        .second_tag_next(in_second_tag_next[5:4])
    );

    pe_input_queue u_in3 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(in3_valid),
        .in_data(in3_data),
        .in_credit(in3_credit),
        .in_up(in3_up),
        .issue_dequeue(issue_dequeue[3]),
        .dequeue(d_dequeue[3]),
        .head_data(in_head3),
        .nonempty_next(in_nonempty_next[3]),
        .two_next(in_two_next[3]),
        .head_tag_next(in_head_tag_next[7:6]),
        .second_tag_next(in_second_tag_next[7:6])
    );

    // field SRAMs, addressed in T
    wire [4:0]  field_address;
    wire        field0_fail;
    wire        field1_fail;

    assign field_address = issue_index | field_index;

    sram_32x46 u_field0 (
        .clk(clk),
        .rst_n(rst_n),
        .ce(issue | field_enable[0]),
        .we(field_write),
        .addr(field_address),
        .wdata(field_wdata),
        .rdata(field0_rdata),
        .mbist_en(mbist_en),
        .mbist_write(mbist_write),
        .mbist_addr(mbist_addr),
        .mbist_data(mbist_data),
        .mbist_check(mbist_check),
        .mbist_clear(mbist_clear),
        .mbist_fail(field0_fail)
    );

    sram_32x46 u_field1 (
        .clk(clk),
        .rst_n(rst_n),
        .ce(issue | field_enable[1]),
        .we(field_write),
        .addr(field_address),
        .wdata(field_wdata),
        .rdata(field1_rdata),
        .mbist_en(mbist_en),
        .mbist_write(mbist_write),
        .mbist_addr(mbist_addr),
        .mbist_data(mbist_data),
        .mbist_check(mbist_check),
        .mbist_clear(mbist_clear),
        .mbist_fail(field1_fail)
    );

    // stage D: operands
    wire [63:0] register0_data;
    wire [63:0] register1_data;
    wire [63:0] immediate;
    wire [63:0] queue0_data;
    wire [63:0] queue1_data;
    wire [63:0] operand_a;
    wire [63:0] operand_b;

    assign immediate = {field1_rdata[37:6], field0_rdata[37:6]};

    assign queue0_data = ({64{d_src0[1:0] == 2'd0}} & in_head0)
                       | ({64{d_src0[1:0] == 2'd1}} & in_head1)
                       | ({64{d_src0[1:0] == 2'd2}} & in_head2)
                       | ({64{d_src0[1:0] == 2'd3}} & in_head3);

    assign queue1_data = ({64{d_src1[1:0] == 2'd0}} & in_head0)
                       | ({64{d_src1[1:0] == 2'd1}} & in_head1)
                       | ({64{d_src1[1:0] == 2'd2}} & in_head2)
                       | ({64{d_src1[1:0] == 2'd3}} & in_head3);

    assign operand_a = ({64{d_src0[4:3] == 2'd0}} & register0_data)
                     | ({64{d_src0[4:3] == 2'd1}} & queue0_data)
                     | ({64{d_src0[4:3] == 2'd2}} & immediate);

    assign operand_b = ({64{d_src1[4:3] == 2'd0}} & register1_data)
                     | ({64{d_src1[4:3] == 2'd1}} & queue1_data)
                     | ({64{d_src1[4:3] == 2'd2}} & immediate);

    // X2 to X1 bypass decision, made in D
    reg  [4:0]  x1_dst;
    reg  [5:0]  x1_opcode0;
    wire        x1_is_load;
    wire        x1_is_store;
    wire        x1_writes_register;
    wire        bypass_a;
    wire        bypass_b;

    assign x1_is_load = x1_opcode0 == 6'h20;
    assign x1_is_store = x1_opcode0 == 6'h21;
    assign x1_writes_register = x1_valid & ~x1_is_store & (x1_dst[4:3] == 2'd1);
    assign bypass_a = x1_writes_register & (d_src0[4:3] == 2'd0) & (x1_dst[2:0] == d_src0[2:0]);
    assign bypass_b = x1_writes_register & (d_src1[4:3] == 2'd0) & (x1_dst[2:0] == d_src1[2:0]);

    // D to X1
    reg  [63:0] x1_a;
    reg  [63:0] x1_b;
    reg  [5:0]  x1_opcode1;
    reg  [8:0]  x1_offset;
    reg  [1:0]  x1_tag;
    reg         x1_bypass_a;
    reg         x1_bypass_b;
    wire        x1_clk;

    clock_gate u_x1_gate (
        .clk(clk),
        .enable(d_valid),
        .test_enable(scan_en),
        .gated_clk(x1_clk)
    );

    always @(posedge x1_clk) begin
        x1_a <= operand_a;
        x1_b <= operand_b;
        x1_opcode0 <= field0_rdata[5:0];
        x1_opcode1 <= field1_rdata[5:0];
        x1_offset <= field0_rdata[14:6];
        x1_tag <= field0_rdata[39:38];
        x1_dst <= d_dst;
        x1_bypass_a <= bypass_a;
        x1_bypass_b <= bypass_b;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            x1_valid <= 1'b0;
            x2_valid <= 1'b0;
        end else begin
            x1_valid <= d_valid;
            x2_valid <= x1_valid;
        end
    end

    // stage X1
    wire [63:0] x2_early;
    wire [63:0] x1_operand_a;
    wire [63:0] x1_operand_b;
    wire [8:0]  x1_word;

    assign x1_operand_a = x1_bypass_a ? x2_early : x1_a;
    assign x1_operand_b = x1_bypass_b ? x2_early : x1_b;
    assign x1_word = x1_operand_a[8:0] + x1_offset;

    wire [31:0] lane0_result;
    wire [31:0] lane1_result;

    pe_lane u_lane0 (
        .clk(clk),
        .scan_en(scan_en),
        .x1_valid(x1_valid),
        .x1_opcode(x1_opcode0),
        .x1_a(x1_operand_a[31:0]),
        .x1_b(x1_operand_b[31:0]),
        .x2_early(x2_early[31:0]),
        .x2_result(lane0_result)
    );

    pe_lane u_lane1 (
        .clk(clk),
        .scan_en(scan_en),
        .x1_valid(x1_valid),
        .x1_opcode(x1_opcode1),
        .x1_a(x1_operand_a[63:32]),
        .x1_b(x1_operand_b[63:32]),
        .x2_early(x2_early[63:32]),
        .x2_result(lane1_result)
    );

    wire [63:0] load_data;
    wire [1:0]  lsu_fail;

    pe_lsu u_lsu (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .x1_load(x1_valid & x1_is_load),
        .x1_store(x1_valid & x1_is_store),
        .x1_word(x1_word),
        .x1_store_data(x1_operand_b),
        .x2_load_data(load_data),
        .cfg_req(spad_req),
        .cfg_write(spad_write),
        .cfg_word(spad_word),
        .cfg_wdata(spad_wdata),
        .cfg_rdata(spad_rdata),
        .mbist_en(mbist_en),
        .mbist_write(mbist_write),
        .mbist_addr(mbist_addr),
        .mbist_data(mbist_data),
        .mbist_check(mbist_check),
        .mbist_clear(mbist_clear),
        .mbist_fail(lsu_fail)
    );

    // X1 to X2
    reg [4:0] x2_dst;
    reg [1:0] x2_tag;
    reg       x2_is_load;
    reg       x2_is_store;

    always @(posedge clk) begin
        x2_dst <= x1_dst;
        x2_tag <= x1_tag;
        x2_is_load <= x1_is_load;
        x2_is_store <= x1_is_store;
    end

    // stage X2: write back
    wire [63:0] x2_result;
    wire        x2_writes;
    wire        register_write;

    assign x2_result = x2_is_load ? load_data : {lane1_result, lane0_result};
    assign x2_writes = x2_valid & ~x2_is_store;
    assign register_write = x2_writes & (x2_dst[4:3] == 2'd1);
    assign x2_predicate_write = x2_writes & (x2_dst[4:3] == 2'd3);
    assign x2_predicate_index = x2_dst[2:0];
    assign x2_predicate_value = x2_result[0];
    assign out_enqueue = (x2_writes & (x2_dst[4:3] == 2'd2)) ? (4'b0001 << x2_dst[1:0]) : 4'b0000;
    assign out_enqueue_data = {x2_tag, x2_result};

    pe_regfile u_regfile (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .read0_sel(d_src0[2:0]),
        .read0_data(register0_data),
        .read1_sel(d_src1[2:0]),
        .read1_data(register1_data),
        .debug_sel(register_select),
        .debug_data(register_data),
        .write_enable(register_write),
        .write_sel(x2_dst[2:0]),
        .write_data(x2_result)
    );

    // output queues
    pe_output_queue u_out0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enqueue(out_enqueue[0]),
        .enqueue_data(out_enqueue_data),
        .count_next(out_count_next[1:0]),
        .out_valid(out0_valid),
        .out_data(out0_data),
        .out_credit(out0_credit),
        .out_up(out0_up)
    );

    pe_output_queue u_out1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enqueue(out_enqueue[1]),
        .enqueue_data(out_enqueue_data),
        .count_next(out_count_next[3:2]),
        .out_valid(out1_valid),
        .out_data(out1_data),
        .out_credit(out1_credit),
        .out_up(out1_up)
    );

    pe_output_queue u_out2 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enqueue(out_enqueue[2]),
        .enqueue_data(out_enqueue_data),
        .count_next(out_count_next[5:4]),
        .out_valid(out2_valid),
        .out_data(out2_data),
        .out_credit(out2_credit),
        .out_up(out2_up)
    );

    pe_output_queue u_out3 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enqueue(out_enqueue[3]),
        .enqueue_data(out_enqueue_data),
        .count_next(out_count_next[7:6]),
        .out_valid(out3_valid),
        .out_data(out3_data),
        .out_credit(out3_credit),
        .out_up(out3_up)
    );

    // test
    assign mbist_fail = {field1_fail, field0_fail, lsu_fail};

    // Chains are stitched after placement, so the RTL leaves scan_in and test_mode unused.
    assign scan_out = 8'd0;

endmodule
