// AHB-Lite slave on hclk
//
// A transfer is checked in its address phase: a wrong size or alignment, or a
// core side that we see down, gets the two-cycle ERROR response at once. Any
// other transfer holds its data phase in wait states while a four-phase
// handshake passes it to the core side, with address and write data held in
// flops, and completes with the answer that comes back with the acknowledge.
// After our own reset, and whenever the core side goes down, a link handshake
// must complete before the next request is raised, so that no answer of an
// older request can reach a new transfer.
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
    // transfer can be taken on the third edge. A transfer before that is ignored.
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

    // Handshake with the core side, one flop per state but idle. The request
    // and the link request are state flops, so both leave for clk from a flop.
    localparam BRIDGE_IDLE = 4'b0000;
    localparam BRIDGE_REQUEST = 4'b0001;
    localparam BRIDGE_LINK = 4'b0010;
    localparam BRIDGE_RELEASE = 4'b0100;
    localparam BRIDGE_LINK_RELEASE = 4'b1000;

    // transfer phases
    localparam PHASE_OPEN = 2'd0;
    localparam PHASE_ERROR = 2'd1;
    localparam PHASE_CORE = 2'd2;

    reg [3:0]  bridge_state;
    reg [1:0]  phase;
    reg        readyout_q;
    reg        resp_q;
    reg [31:0] rdata_q;

    wire take;
    wire misfit;
    wire raise;
    wire answered;
    wire dropped;

    assign take = hsel & hready & ((htrans == 2'b10) | (htrans == 2'b11));
    assign misfit = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
    assign raise = (bridge_state == BRIDGE_IDLE) & core_up_sync & (phase == PHASE_CORE);
    assign answered = (bridge_state == BRIDGE_REQUEST) & core_up_sync & ack_sync;
    assign dropped = (phase == PHASE_CORE) & ~core_up_sync;

    always @(posedge hclk) begin
        if (!rst_n) begin
            bridge_state <= BRIDGE_LINK;
        end else begin
            case (bridge_state)
                BRIDGE_IDLE: begin
                    if (~core_up_sync)
                        bridge_state <= BRIDGE_LINK;
                    else if (raise)
                        bridge_state <= BRIDGE_REQUEST;
                end
                BRIDGE_REQUEST: begin
                    if (~core_up_sync)
                        bridge_state <= BRIDGE_LINK;
                    else if (ack_sync)
                        bridge_state <= BRIDGE_RELEASE;
                end
                BRIDGE_RELEASE: begin
                    if (~core_up_sync)
                        bridge_state <= BRIDGE_LINK;
                    else if (~ack_sync)
                        bridge_state <= BRIDGE_IDLE;
                end
                BRIDGE_LINK: begin
                    if (link_ack_sync)
                        bridge_state <= BRIDGE_LINK_RELEASE;
                end
                default: begin
                    if (~core_up_sync)
                        bridge_state <= BRIDGE_LINK;
                    else if (~link_ack_sync)
                        bridge_state <= BRIDGE_IDLE;
                end
            endcase
        end
    end

    always @(posedge hclk) begin
        if (!rst_n) begin
            phase <= PHASE_OPEN;
            readyout_q <= 1'b1;
            resp_q <= 1'b0;
            rdata_q <= 32'd0;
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
                    if (dropped) begin
                        phase <= PHASE_ERROR;
                        resp_q <= 1'b1;
                    end
                    if (answered) begin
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

    // The held copy has no reset. After our reset the core side may still
    // sample it for a request that it saw before, so it must stay as it is.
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
        if (rst_n & raise) begin
            hold_addr <= addr_q;
            hold_write <= write_q;
            hold_wdata <= hwdata;
        end
    end

    assign hreadyout = readyout_q;
    assign hresp = resp_q;
    assign hrdata = rdata_q;

    assign request = bridge_state[0];
    assign request_addr = hold_addr;
    assign request_write = hold_write;
    assign request_wdata = hold_wdata;
    assign link_request = bridge_state[1];

endmodule
