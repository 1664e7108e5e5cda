// Configuration port of the PE
//
// A request is registered on entry and checked and carried out in the next cycle (stage A).
// Read data is gathered in stage B, when the macros return it, and the answer leaves from
// flops three cycles after cfg_req. Pool and scratchpad accesses are taken only while the PE
// is halted and drained. A low beat of a scratchpad or field word is held in the
// write-assembly register, and the matching high beat commits both halves in one macro write.
module pe_config #(
    parameter POOL_DEPTH = 32
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [10:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire        cfg_error,
    output wire [31:0] cfg_rdata,
    output wire        cfg_halted,

    input  wire        d_valid,
    input  wire        x1_valid,
    input  wire        x2_valid,
    output wire        run,

    output wire        guard_write,
    output wire [4:0]  guard_write_index,
    output wire [1:0]  guard_write_word,
    output wire [31:0] guard_write_data,
    output wire [4:0]  guard_read_index,
    output wire [1:0]  guard_read_word,
    input  wire [31:0] guard_read_data,
    input  wire [7:0]  predicates,

    output wire [1:0]  field_enable,
    output wire        field_write,
    output wire [4:0]  field_index,
    output wire [45:0] field_wdata,
    input  wire [45:0] field0_rdata,
    input  wire [45:0] field1_rdata,

    output wire        spad_req,
    output wire        spad_write,
    output wire [8:0]  spad_word,
    output wire [63:0] spad_wdata,
    input  wire [63:0] spad_rdata,

    output wire [2:0]  register_select,
    input  wire [63:0] register_data
);

    // request register
    reg        req_a;
    reg        write_a;
    reg [10:0] addr_a;
    reg [31:0] wdata_a;

    always @(posedge clk) begin
        if (!rst_n) begin
            req_a <= 1'b0;
        end else begin
            req_a <= cfg_req;
        end
    end

    always @(posedge clk) begin
        if (cfg_req) begin
            write_a <= cfg_write;
            addr_a <= cfg_addr;
            wdata_a <= cfg_wdata;
        end
    end

    // control state
    reg run_q;
    reg count_q;
    reg halted_q;

    wire halted;

    assign halted = ~run_q & ~d_valid & ~x1_valid & ~x2_valid;

    // address decode
    wire is_spad;
    wire is_field;
    wire is_guard;
    wire is_ctrl;
    wire is_status;
    wire is_cycles;
    wire is_issued;
    wire is_pred;
    wire is_register;
    wire is_macro;
    wire is_read_only;

    assign is_spad = ~addr_a[10];
    assign is_field = addr_a[10:7] == 4'b1000;
    assign is_guard = addr_a[10:7] == 4'b1010;
    assign is_ctrl = addr_a == 11'h600;
    assign is_status = addr_a == 11'h601;
    assign is_cycles = addr_a == 11'h602;
    assign is_issued = addr_a == 11'h603;
    assign is_pred = addr_a == 11'h604;
    assign is_register = addr_a[10:4] == 7'b1110000;
    assign is_macro = is_spad | is_field;
    assign is_read_only = is_status | is_cycles | is_issued | is_pred | is_register;

    // errors, in order of precedence
    reg        assembly_valid;
    reg [9:0]  assembly_address;
    reg [31:0] assembly_data;

    wire mapped;
    wire guard_bad;
    wire error_map;
    wire error_running;
    wire high_beat;
    wire error_sequence;
    wire error;
    wire accept;

    assign mapped = is_spad | is_field | is_guard | is_ctrl | is_read_only;
    assign guard_bad = is_guard & ((addr_a[1:0] == 2'd3) | ({27'd0, addr_a[6:2]} >= POOL_DEPTH));
    assign error_map = ~mapped | guard_bad | (write_a & is_read_only);
    assign error_running = (is_macro | is_guard) & ~halted;
    assign high_beat = is_macro & write_a & addr_a[0];
    assign error_sequence = high_beat & ~(assembly_valid & (assembly_address == addr_a[10:1]));
    assign error = error_map | error_running | error_sequence;
    assign accept = req_a & ~error;

    // actions
    wire low_write;
    wire commit;
    wire macro_read;
    wire ctrl_write;
    wire field_access;
    wire spad_access;

    assign low_write = accept & is_macro & write_a & ~addr_a[0];
    assign commit = accept & high_beat;
    assign macro_read = accept & is_macro & ~write_a;
    assign ctrl_write = accept & is_ctrl & write_a;
    assign field_access = (commit | macro_read) & is_field;
    assign spad_access = (commit | macro_read) & is_spad;

    always @(posedge clk) begin
        if (!rst_n) begin
            assembly_valid <= 1'b0;
        end else if (low_write) begin
            assembly_valid <= 1'b1;
        end else if (commit) begin
            assembly_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (low_write) begin
            assembly_address <= addr_a[10:1];
            assembly_data <= wdata_a;
        end
    end

    assign guard_write = accept & is_guard & write_a;
    assign guard_write_index = addr_a[6:2];
    assign guard_write_word = addr_a[1:0];
    assign guard_write_data = wdata_a;

    // The field index is zero unless this port uses the macro, because it is ORed with the
    // issue index in front of the macro.
    assign field_enable[0] = field_access & ~addr_a[1];
    assign field_enable[1] = field_access & addr_a[1];
    assign field_write = commit;
    assign field_index = addr_a[6:2] & {5{field_access}};
    assign field_wdata = {wdata_a[13:0], assembly_data};

    assign spad_req = spad_access;
    assign spad_write = commit;
    assign spad_word = addr_a[9:1];
    assign spad_wdata = {wdata_a, assembly_data};

    // CTRL and counters
    reg        count_delayed;
    reg        clear_delayed;
    reg [31:0] cycles;
    reg [31:0] issued;

    wire clear;

    assign clear = ctrl_write & wdata_a[2];

    always @(posedge clk) begin
        if (!rst_n) begin
            run_q <= 1'b0;
            count_q <= 1'b0;
            halted_q <= 1'b1;
            count_delayed <= 1'b0;
            clear_delayed <= 1'b0;
        end else begin
            if (ctrl_write) begin
                run_q <= wdata_a[0];
                count_q <= wdata_a[1];
            end
            halted_q <= halted;
            count_delayed <= count_q;
            clear_delayed <= clear;
        end
    end

    // An issue is counted one cycle late, from the instruction in D, with the count bit and
    // the clear of the cycle in which it issued.
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            cycles <= 32'd0;
            issued <= 32'd0;
        end else begin
            if (count_q) begin
                cycles <= cycles + 32'd1;
            end
            if (d_valid & count_delayed & ~clear_delayed) begin
                issued <= issued + 32'd1;
            end
        end
    end

    assign run = run_q;
    assign cfg_halted = halted_q;

    // stage B
    reg        req_b;
    reg        error_b;
    reg        read_b;
    reg [10:0] addr_b;
    reg        spad_b;
    reg        field_b;
    reg        guard_b;
    reg        register_b;

    always @(posedge clk) begin
        if (!rst_n) begin
            req_b <= 1'b0;
            read_b <= 1'b0;
        end else begin
            req_b <= req_a;
            read_b <= accept & ~write_a;
        end
    end

    always @(posedge clk) begin
        if (req_a) begin
            error_b <= error;
            addr_b <= addr_a;
            spad_b <= is_spad;
            field_b <= is_field;
            guard_b <= is_guard;
            register_b <= is_register;
        end
    end

    assign guard_read_index = addr_b[6:2];
    assign guard_read_word = addr_b[1:0];
    assign register_select = addr_b[3:1];

    // read data
    wire [45:0] field_word;
    wire [31:0] spad_beat;
    wire [31:0] field_beat;
    wire [31:0] register_beat;
    wire [31:0] local_data;
    wire [31:0] read_data;

    assign field_word = addr_b[1] ? field1_rdata : field0_rdata;
    assign spad_beat = addr_b[0] ? spad_rdata[63:32] : spad_rdata[31:0];
    assign field_beat = addr_b[0] ? {18'd0, field_word[45:32]} : field_word[31:0];
    assign register_beat = addr_b[0] ? register_data[63:32] : register_data[31:0];

    assign local_data = ({32{addr_b == 11'h600}} & {30'd0, count_q, run_q})
                      | ({32{addr_b == 11'h601}} & {31'd0, halted})
                      | ({32{addr_b == 11'h602}} & cycles)
                      | ({32{addr_b == 11'h603}} & issued)
                      | ({32{addr_b == 11'h604}} & {24'd0, predicates});

    assign read_data = ({32{spad_b}} & spad_beat)
                     | ({32{field_b}} & field_beat)
                     | ({32{guard_b}} & guard_read_data)
                     | ({32{register_b}} & register_beat)
                     | local_data;

    // answer
    reg        ack_q;
    reg        error_q;
    reg [31:0] rdata_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
            error_q <= 1'b0;
            rdata_q <= 32'd0;
        end else begin
            ack_q <= req_b;
            error_q <= req_b & error_b;
            rdata_q <= read_b ? read_data : 32'd0;
        end
    end

    assign cfg_ack = ack_q;
    assign cfg_error = error_q;
    assign cfg_rdata = rdata_q;

endmodule
