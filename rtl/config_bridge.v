// Core side of the AHB bridge
//
// A request from the AHB side is seen through a synchronizer, its held address
// and data are taken into the configuration bus flops, and the PE's answer is
// held with the acknowledge until the request falls (four-phase handshake).
// After our reset we serve no request until we have acknowledged a link
// handshake, which we do only while idle and seeing the request low, so a
// request left high across the reset is never taken. The MBIST controller
// claims the bus here and gets it between accesses, and a request that comes
// while it holds the bus is answered with ERROR at once. The two MBIST status
// words in the window of PE 0 are answered here from the controller's
// registers, with no cycle on the configuration bus, also while MBIST runs.
module config_bridge (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        request,
    input  wire [13:0] request_addr,
    input  wire        request_write,
    input  wire [31:0] request_wdata,
    output wire        acknowledge,
    output wire        answer_error,
    output wire [31:0] answer_rdata,
    input  wire        link_request,
    output wire        link_acknowledge,
    output wire        core_up,

    output wire        cfg_req,
    output wire [2:0]  cfg_sel,
    output wire        cfg_write,
    output wire [10:0] cfg_addr,
    output wire [31:0] cfg_wdata,
    input  wire        cfg_ack,
    input  wire        cfg_error,
    input  wire [31:0] cfg_rdata,

    input  wire        mbist_claim,
    output wire        mbist_grant,
    input  wire        mbist_busy,
    input  wire        mbist_done,
    input  wire        mbist_refused,
    input  wire [31:0] mbist_fail
);

    // MBIST_STATUS at 0x1820 and MBIST_FAIL at 0x1824 of PE 0's window, as word addresses
    localparam [13:0] ADDR_MBIST_STATUS = 14'h0608;
    localparam [13:0] ADDR_MBIST_FAIL = 14'h0609;

    // synchronizers from hclk
    wire request_sync;
    wire link_request_sync;

    sync_2ff u_request_sync (
        .clk(clk),
        .d(request),
        .q(request_sync)
    );

    sync_2ff u_link_request_sync (
        .clk(clk),
        .d(link_request),
        .q(link_request_sync)
    );

    // access control
    reg ack_q;
    reg waiting;
    reg linked;
    reg grant_q;
    reg link_ack_q;
    reg up_q;
    reg req_q;

    wire fresh;
    wire status_word;
    wire fail_word;
    wire local_word;
    wire local_answer;
    wire take;
    wire reject;
    wire issue;
    wire finish;
    wire quiet;

    assign fresh = request_sync & ~ack_q & ~waiting & linked;
    assign status_word = request_addr == ADDR_MBIST_STATUS;
    assign fail_word = request_addr == ADDR_MBIST_FAIL;
    assign local_word = status_word | fail_word;
    assign local_answer = fresh & local_word;
    assign take = fresh & ~grant_q;
    assign reject = fresh & grant_q & ~local_word;
    assign issue = take & ~local_word;
    assign finish = waiting & cfg_ack;
    assign quiet = ~waiting & ~request_sync;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
            waiting <= 1'b0;
            linked <= 1'b0;
            grant_q <= 1'b0;
            link_ack_q <= 1'b0;
            up_q <= 1'b0;
            req_q <= 1'b0;
        end else begin
            if (reject | finish | local_answer)
                ack_q <= 1'b1;
            else if (~request_sync)
                ack_q <= 1'b0;
            if (issue)
                waiting <= 1'b1;
            else if (cfg_ack)
                waiting <= 1'b0;
            linked <= linked | (link_request_sync & quiet);
            grant_q <= mbist_claim & (grant_q | (~waiting & ~take));
            link_ack_q <= link_request_sync & (link_ack_q | quiet);
            up_q <= 1'b1;
            req_q <= issue;
        end
    end

    // The AHB side holds address and data while its request is high, so they are taken here without a synchronizer.
    // They are also taken for a status word, which starts no bus cycle.
    reg [2:0]  sel_q;
    reg        write_q;
    reg [10:0] addr_q;
    reg [31:0] wdata_q;

    always @(posedge clk) begin
        if (take) begin
            sel_q <= request_addr[13:11];
            addr_q <= request_addr[10:0];
            write_q <= request_write;
            wdata_q <= request_wdata;
        end
    end

    // The answer has no reset and keeps its value through a reset, because the
    // AHB side may be taking it for an acknowledge that it saw just before.
    reg        error_q;
    reg [31:0] rdata_q;

    // A write to a status word gets ERROR and changes nothing.
    always @(posedge clk) begin
        if (rst_n & local_answer) begin
            error_q <= request_write;
            if (request_write)
                rdata_q <= 32'd0;
            else if (fail_word)
                rdata_q <= mbist_fail;
            else
                rdata_q <= {29'd0, mbist_refused, mbist_done, mbist_busy};
        end else if (rst_n & reject) begin
            error_q <= 1'b1;
            rdata_q <= 32'd0;
        end else if (rst_n & finish) begin
            error_q <= cfg_error;
            rdata_q <= cfg_rdata;
        end
    end

    assign acknowledge = ack_q;
    assign answer_error = error_q;
    assign answer_rdata = rdata_q;
    assign link_acknowledge = link_ack_q;
    assign core_up = up_q;
    assign mbist_grant = grant_q;

    assign cfg_req = req_q;
    assign cfg_sel = sel_q;
    assign cfg_write = write_q;
    assign cfg_addr = addr_q;
    assign cfg_wdata = wdata_q;

endmodule
