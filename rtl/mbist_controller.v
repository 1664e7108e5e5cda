// MBIST controller: March C- on every macro of the strip at once
//
// A rising edge of the TAP request sets the arm bit. The controller clears the
// last result as it takes the arm bit, then claims the configuration bus, waits until the halted flags of all eight PEs have had
// time to settle, and either refuses or runs
// {up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)} over 256
// addresses, one operation a cycle. The collars compare locally, and the fail
// flags come back on the read-data return of the configuration bus after a drain.
module mbist_controller (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        request,
    output wire        claim,
    input  wire        grant,
    input  wire        all_halted,
    input  wire [31:0] fail_flags,

    output wire        mbist_en,
    output wire        mbist_write,
    output wire [7:0]  mbist_addr,
    output wire        mbist_data,
    output wire        mbist_check,
    output wire        mbist_clear,

    output wire        busy,
    output wire        done,
    output wire        refused,
    output wire [31:0] fail
);

    // request from tck and the arm bit
    wire request_sync;
    reg  request_last;
    reg  arm;

    sync_2ff u_request_sync (
        .clk(clk),
        .d(request),
        .q(request_sync)
    );

    // request_last follows the request through reset, so a request left high starts nothing afterwards.
    always @(posedge clk) begin
        request_last <= request_sync;
    end

    // sequencer state
    localparam STATE_IDLE = 3'd0;
    localparam STATE_CLAIM = 3'd1;
    localparam STATE_SETTLE = 3'd2;
    localparam STATE_RUN = 3'd3;
    localparam STATE_DRAIN = 3'd4;
    localparam STATE_FINISH = 3'd5;

    // The halted flags cross eight north stages, so 16 cycles cover the last access and the PE's drain.
    localparam SETTLE_CYCLES = 5'd15;

    // Operations reach PE7 after nine stages and its flags return after eight more.
    localparam DRAIN_CYCLES = 5'd31;

    reg [2:0] state;
    reg [4:0] wait_count;
    reg [2:0] element;
    reg [7:0] address;
    reg       second;

    // current March operation
    wire two_ops;
    wire descending;
    wire op_write;
    wire op_data;
    wire last_address;
    wire address_done;
    wire next_descending;

    assign two_ops = (element != 3'd0) & (element != 3'd5);
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign op_write = two_ops ? second : (element == 3'd0);
    assign op_data = op_write ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
    assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
    assign address_done = ~two_ops | second;
    assign next_descending = (element == 3'd2) | (element == 3'd3);

    reg        claim_q;
    reg        en_q;
    reg        write_q;
    reg [7:0]  addr_q;
    reg        data_q;
    reg        check_q;
    reg        clear_q;
    reg        busy_q;
    reg        done_q;
    reg        refused_q;
    reg [31:0] fail_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            arm <= 1'b0;
            state <= STATE_IDLE;
            claim_q <= 1'b0;
            en_q <= 1'b0;
            check_q <= 1'b0;
            clear_q <= 1'b0;
            busy_q <= 1'b0;
            done_q <= 1'b0;
            refused_q <= 1'b0;
            fail_q <= 32'd0;
        end else begin
            if (request_sync & ~request_last)
                arm <= 1'b1;
            else if (state == STATE_IDLE)
                arm <= 1'b0;
            clear_q <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (arm) begin
                        state <= STATE_CLAIM;
                        claim_q <= 1'b1;
                        done_q <= 1'b0;
                        refused_q <= 1'b0;
                        fail_q <= 32'd0;
                    end
                end
                STATE_CLAIM: begin
                    wait_count <= 5'd0;
                    if (grant)
                        state <= STATE_SETTLE;
                end
                STATE_SETTLE: begin
                    wait_count <= wait_count + 5'd1;
                    if ((wait_count == SETTLE_CYCLES) & all_halted) begin
                        state <= STATE_RUN;
                        busy_q <= 1'b1;
                        en_q <= 1'b1;
                        clear_q <= 1'b1;
                        write_q <= 1'b0;
                        addr_q <= 8'd0;
                        data_q <= 1'b0;
                        element <= 3'd0;
                        address <= 8'd0;
                        second <= 1'b0;
                    end
                    if ((wait_count == SETTLE_CYCLES) & ~all_halted) begin
                        state <= STATE_IDLE;
                        claim_q <= 1'b0;
                        refused_q <= 1'b1;
                    end
                end
                STATE_RUN: begin
                    write_q <= op_write;
                    addr_q <= address;
                    data_q <= op_data;
                    check_q <= ~op_write;
                    wait_count <= 5'd0;
                    if (address_done & last_address) begin
                        element <= element + 3'd1;
                        address <= next_descending ? 8'd255 : 8'd0;
                    end else if (address_done) begin
                        address <= descending ? address - 8'd1 : address + 8'd1;
                    end
                    second <= ~address_done;
                    if (address_done & last_address & (element == 3'd5))
                        state <= STATE_DRAIN;
                end
                STATE_DRAIN: begin
                    write_q <= 1'b0;
                    check_q <= 1'b0;
                    wait_count <= wait_count + 5'd1;
                    if (wait_count == DRAIN_CYCLES) begin
                        fail_q <= fail_flags;
                        state <= STATE_FINISH;
                    end
                end
                default: begin
                    en_q <= 1'b0;
                    claim_q <= 1'b0;
                    busy_q <= 1'b0;
                    done_q <= 1'b1;
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign claim = claim_q;
    assign mbist_en = en_q;
    assign mbist_write = write_q;
    assign mbist_addr = addr_q;
    assign mbist_data = data_q;
    assign mbist_check = check_q;
    assign mbist_clear = clear_q;
    assign busy = busy_q;
    assign done = done_q;
    assign refused = refused_q;
    assign fail = fail_q;

endmodule
