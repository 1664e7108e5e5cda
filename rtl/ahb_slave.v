// AHB-Lite slave on hclk
//
// A transfer is checked in its address phase: a wrong size or alignment, or a
// core in reset, gets the two-cycle ERROR response at once. Any other transfer
// holds its data phase in wait states while the request goes to the core side
// with its address and write data held in flops, and completes with the answer
// that comes back with the acknowledge. After an AHB reset the link handshake
// must complete before the first request is raised, so that an access left on
// the core side by the reset has been finished and dropped there.
module ahb_slave (
    input  wire        hclk,
    input  wire        hresetn,

    input  wire        hsel,
    input  wire [15:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire        hresp,
    output wire [31:0] hrdata,

    output wire        request,
    output wire [13:0] request_addr,
    output wire        request_write,
    output wire [31:0] request_wdata,
    input  wire        acknowledge,
    input  wire        answer_error,
    input  wire [31:0] answer_rdata,
    output wire        link_request,
    input  wire        link_acknowledge,
    input  wire        core_up
);

    // The synchronized reset releases two hclk edges after hresetn rises, so the first
    // transfer can be taken on the third edge. A master must keep htrans IDLE until then.
    wire rst_n;
    wire ack_sync;
    wire link_ack_sync;
    wire core_up_sync;

    sync_2ff u_reset_sync (
        .clk(hclk),
        .d(hresetn),
        .q(rst_n)
    );

    // handshake from clk
    sync_2ff u_ack_sync (
        .clk(hclk),
        .d(acknowledge),
        .q(ack_sync)
    );

    sync_2ff u_link_ack_sync (
        .clk(hclk),
        .d(link_acknowledge),
        .q(link_ack_sync)
    );

    sync_2ff u_core_up_sync (
        .clk(hclk),
        .d(core_up),
        .q(core_up_sync)
    );

    // link handshake after reset
    localparam LINK_REQUEST = 2'd0;
    localparam LINK_RELEASE = 2'd1;
    localparam LINK_READY = 2'd2;

    reg [1:0] link_state;
    reg       link_req_q;

    always @(posedge hclk) begin
        if (!rst_n) begin
            link_state <= LINK_REQUEST;
            link_req_q <= 1'b0;
        end else begin
            case (link_state)
                LINK_REQUEST: begin
                    if (link_req_q & link_ack_sync) begin
                        link_state <= LINK_RELEASE;
                        link_req_q <= 1'b0;
                    end else begin
                        link_req_q <= 1'b1;
                    end
                end
                LINK_RELEASE: begin
                    if (~link_ack_sync)
                        link_state <= LINK_READY;
                end
                default: begin
                end
            endcase
        end
    end

    // transfer phases
    localparam PHASE_OPEN = 2'd0;
    localparam PHASE_ERROR = 2'd1;
    localparam PHASE_CORE = 2'd2;

    reg [1:0]  phase;
    reg        readyout_q;
    reg        resp_q;
    reg [31:0] rdata_q;
    reg        req_q;
    reg        raised;

    wire take;
    wire misfit;
    wire raise;
    wire answered;

    assign take = hsel & hready & ((htrans == 2'b10) | (htrans == 2'b11));
    assign misfit = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
    assign raise = (phase == PHASE_CORE) & ~raised & (link_state == LINK_READY) & ~ack_sync;
    assign answered = (phase == PHASE_CORE) & raised & ack_sync;

    always @(posedge hclk) begin
        if (!rst_n) begin
            phase <= PHASE_OPEN;
            readyout_q <= 1'b1;
            resp_q <= 1'b0;
            rdata_q <= 32'd0;
            req_q <= 1'b0;
            raised <= 1'b0;
        end else begin
            case (phase)
                PHASE_OPEN: begin
                    if (take & (misfit | ~core_up_sync)) begin
                        phase <= PHASE_ERROR;
                        readyout_q <= 1'b0;
                        resp_q <= 1'b1;
                    end else if (take) begin
                        phase <= PHASE_CORE;
                        readyout_q <= 1'b0;
                        resp_q <= 1'b0;
                    end else begin
                        readyout_q <= 1'b1;
                        resp_q <= 1'b0;
                    end
                end
                PHASE_ERROR: begin
                    phase <= PHASE_OPEN;
                    readyout_q <= 1'b1;
                end
                default: begin
                    if (raise) begin
                        req_q <= 1'b1;
                        raised <= 1'b1;
                    end
                    if (answered) begin
                        req_q <= 1'b0;
                        raised <= 1'b0;
                        rdata_q <= answer_rdata;
                        resp_q <= answer_error;
                    end
                    if (answered & answer_error)
                        phase <= PHASE_ERROR;
                    if (answered & ~answer_error) begin
                        phase <= PHASE_OPEN;
                        readyout_q <= 1'b1;
                    end
                end
            endcase
        end
    end

    // address phase, and the copy held for the core side while the request is high
    reg [13:0] addr_q;
    reg        write_q;
    reg [13:0] hold_addr;
    reg        hold_write;
    reg [31:0] hold_wdata;

    always @(posedge hclk) begin
        if ((phase == PHASE_OPEN) & take) begin
            addr_q <= haddr[15:2];
            write_q <= hwrite;
        end
        if (raise) begin
            hold_addr <= addr_q;
            hold_write <= write_q;
            hold_wdata <= hwdata;
        end
    end

    assign hreadyout = readyout_q;
    assign hresp = resp_q;
    assign hrdata = rdata_q;

    assign request = req_q;
    assign request_addr = hold_addr;
    assign request_write = hold_write;
    assign request_wdata = hold_wdata;
    assign link_request = link_req_q;

endmodule
