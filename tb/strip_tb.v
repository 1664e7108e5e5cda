// Self-checking testbench of the strip
`timescale 1ns/1ps

module strip_tb;

    localparam MAX_TOKENS = 1024;
    localparam SCRIPT_SIZE = 16384;
    // hclk and tck run 0.4% and 0.5% fast, so that their phase against clk drifts
    // through every value during a run, as it does between asynchronous clocks
    localparam HCLK_HALF = 1.245;
    localparam TCK_HALF = 9.95;
    localparam IDCODE = 32'h10008001;
    localparam ANY_STAMP = 32'hFFFFFFFF;

    localparam OP_END = 8'h00;
    localparam OP_WRITE = 8'h01;
    localparam OP_READ = 8'h02;
    localparam OP_WAIT = 8'h03;
    localparam OP_CORE_RESET = 8'h04;
    localparam OP_RX = 8'h05;
    localparam OP_TX = 8'h06;
    localparam OP_DELAY = 8'h07;
    localparam OP_SCENARIO = 8'h08;
    localparam OP_KEEP = 8'h09;
    localparam OP_SAME = 8'h0A;
    localparam OP_CASE = 8'h0B;
    localparam OP_CLEAR = 8'h0C;
    localparam OP_TRANS = 8'h0D;
    localparam OP_HREADY_LOW = 8'h0E;
    localparam OP_RETURN = 8'h0F;
    localparam OP_SENT = 8'h10;
    localparam OP_PIPELINE = 8'h11;

    localparam RESP_OKAY = 2'd0;
    localparam RESP_ERROR = 2'd1;
    localparam RESP_EITHER = 2'd2;

    localparam IR_IDCODE = 4'b0001;
    localparam IR_BYPASS = 4'b1111;
    localparam IR_MBIST_CTRL = 4'b1000;
    localparam IR_MBIST_STATUS = 4'b1001;

    // Clocks and resets
    real period_ns;
    reg clk;
    reg hclk;
    reg tck;
    reg rst_n;
    reg hresetn;
    reg trst_n;
    reg [63:0] cycle;

    // Stream and link ports, by index:
    // 0 mem 0, 1 mem 1, 2 east 0, 3 east 1, 4 to 7 south 0 to 3
    reg  [7:0]     rx_valid;
    reg  [8*66-1:0] rx_data;
    wire [7:0]     rx_flow;
    wire [7:0]     rx_up;
    reg  [7:0]     rx_sender_up;
    wire [7:0]     tx_valid;
    wire [8*66-1:0] tx_data;
    reg  [7:0]     tx_flow;
    reg  [7:0]     tx_up;
    wire [7:0]     tx_sender_up;

    // AHB
    reg         ahb_hsel;
    reg  [15:0] ahb_haddr;
    reg  [1:0]  ahb_htrans;
    reg         ahb_hwrite;
    reg  [2:0]  ahb_hsize;
    reg  [2:0]  ahb_hburst;
    reg  [3:0]  ahb_hprot;
    reg  [31:0] ahb_hwdata;
    reg         hready_low;
    wire        ahb_hready;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [31:0] ahb_hrdata;

    // JTAG and scan
    reg  tms;
    reg  tdi;
    wire tdo;
    reg  tdo_pin;
    reg  scan_en;
    reg  test_mode;
    reg  [3:0] scan_in;
    wire [3:0] scan_out;

    assign ahb_hready = hready_low ? 1'b0 : ahb_hreadyout;
    assign rx_up[1:0] = 2'b11;
    assign tx_sender_up[1:0] = 2'b11;

    strip dut (
        .clk(clk),
        .rst_n(rst_n),
        .hclk(hclk),
        .hresetn(hresetn),
        .mem_rx0_valid(rx_valid[0]),
        .mem_rx0_ready(rx_flow[0]),
        .mem_rx0_data(rx_data[0*66 +: 66]),
        .mem_rx1_valid(rx_valid[1]),
        .mem_rx1_ready(rx_flow[1]),
        .mem_rx1_data(rx_data[1*66 +: 66]),
        .mem_tx0_valid(tx_valid[0]),
        .mem_tx0_ready(tx_flow[0]),
        .mem_tx0_data(tx_data[0*66 +: 66]),
        .mem_tx1_valid(tx_valid[1]),
        .mem_tx1_ready(tx_flow[1]),
        .mem_tx1_data(tx_data[1*66 +: 66]),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hburst(ahb_hburst),
        .ahb_hprot(ahb_hprot),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hready),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .ahb_hrdata(ahb_hrdata),
        .south_rx0_valid(rx_valid[4]),
        .south_rx0_data(rx_data[4*66 +: 66]),
        .south_rx0_credit(rx_flow[4]),
        .south_rx0_up(rx_up[4]),
        .south_rx0_sender_up(rx_sender_up[4]),
        .south_rx1_valid(rx_valid[5]),
        .south_rx1_data(rx_data[5*66 +: 66]),
        .south_rx1_credit(rx_flow[5]),
        .south_rx1_up(rx_up[5]),
        .south_rx1_sender_up(rx_sender_up[5]),
        .south_rx2_valid(rx_valid[6]),
        .south_rx2_data(rx_data[6*66 +: 66]),
        .south_rx2_credit(rx_flow[6]),
        .south_rx2_up(rx_up[6]),
        .south_rx2_sender_up(rx_sender_up[6]),
        .south_rx3_valid(rx_valid[7]),
        .south_rx3_data(rx_data[7*66 +: 66]),
        .south_rx3_credit(rx_flow[7]),
        .south_rx3_up(rx_up[7]),
        .south_rx3_sender_up(rx_sender_up[7]),
        .south_tx0_valid(tx_valid[4]),
        .south_tx0_data(tx_data[4*66 +: 66]),
        .south_tx0_credit(tx_flow[4]),
        .south_tx0_up(tx_up[4]),
        .south_tx0_sender_up(tx_sender_up[4]),
        .south_tx1_valid(tx_valid[5]),
        .south_tx1_data(tx_data[5*66 +: 66]),
        .south_tx1_credit(tx_flow[5]),
        .south_tx1_up(tx_up[5]),
        .south_tx1_sender_up(tx_sender_up[5]),
        .south_tx2_valid(tx_valid[6]),
        .south_tx2_data(tx_data[6*66 +: 66]),
        .south_tx2_credit(tx_flow[6]),
        .south_tx2_up(tx_up[6]),
        .south_tx2_sender_up(tx_sender_up[6]),
        .south_tx3_valid(tx_valid[7]),
        .south_tx3_data(tx_data[7*66 +: 66]),
        .south_tx3_credit(tx_flow[7]),
        .south_tx3_up(tx_up[7]),
        .south_tx3_sender_up(tx_sender_up[7]),
        .east_rx0_valid(rx_valid[2]),
        .east_rx0_data(rx_data[2*66 +: 66]),
        .east_rx0_credit(rx_flow[2]),
        .east_rx0_up(rx_up[2]),
        .east_rx0_sender_up(rx_sender_up[2]),
        .east_rx1_valid(rx_valid[3]),
        .east_rx1_data(rx_data[3*66 +: 66]),
        .east_rx1_credit(rx_flow[3]),
        .east_rx1_up(rx_up[3]),
        .east_rx1_sender_up(rx_sender_up[3]),
        .east_tx0_valid(tx_valid[2]),
        .east_tx0_data(tx_data[2*66 +: 66]),
        .east_tx0_credit(tx_flow[2]),
        .east_tx0_up(tx_up[2]),
        .east_tx0_sender_up(tx_sender_up[2]),
        .east_tx1_valid(tx_valid[3]),
        .east_tx1_data(tx_data[3*66 +: 66]),
        .east_tx1_credit(tx_flow[3]),
        .east_tx1_up(tx_up[3]),
        .east_tx1_sender_up(tx_sender_up[3]),
        .tck(tck),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .trst_n(trst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Test selection and failure reporting
    reg [8*16-1:0] test_name;
    integer seed;
    integer case_number;
    reg [8*64-1:0] file_name;

    integer failures;
    reg stopping;

    task finish_fail;
        begin
            if (!stopping)
                $display("BENCH FAIL in %0s, case %0d, core cycle %0d", test_name, case_number, cycle);
            stopping = 1'b1;
            $finish(0);
        end
    endtask

    // A mismatch that leaves the run able to go on is counted, and the run ends in BENCH FAIL
    task note_fail;
        begin
            $display("  (in %0s, case %0d, core cycle %0d)", test_name, case_number, cycle);
            failures = failures + 1;
        end
    endtask

    // Clocks
    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.25;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        hclk = 1'b0;
        #0.4;
        forever #(HCLK_HALF) hclk = ~hclk;
    end

    always @(posedge clk)
        cycle <= cycle + 64'd1;

    // The chip's TDO pin retimes tdo on the falling edge of tck
    always @(negedge tck)
        tdo_pin <= tdo;

    // Token lists of the agents
    reg [63:0] rx_list_data [0:8*MAX_TOKENS-1];
    reg [1:0]  rx_list_tag [0:8*MAX_TOKENS-1];
    reg [31:0] rx_list_time [0:8*MAX_TOKENS-1];
    reg [63:0] tx_list_data [0:8*MAX_TOKENS-1];
    reg [1:0]  tx_list_tag [0:8*MAX_TOKENS-1];
    reg [31:0] tx_list_stamp [0:8*MAX_TOKENS-1];
    reg [31:0] tx_list_delay [0:8*MAX_TOKENS-1];
    integer rx_count [0:7];
    integer rx_position [0:7];
    integer rx_sent_expected [0:7];
    integer tx_count [0:7];
    integer tx_position [0:7];
    integer tx_received [0:7];
    integer tx_lost [0:7];
    integer tx_delay_count [0:7];

    // Agent controls
    reg [7:0] rx_enable;
    reg [7:0] tx_check;
    reg [7:0] tx_lossy;
    reg [7:0] sender_reset;
    reg [7:0] receiver_reset;
    reg [7:0] receiver_hold;
    integer source_pattern [0:1];
    integer sink_pattern [0:1];
    integer receiver_delay [0:7];
    integer receiver_random [0:7];
    reg [63:0] t0;
    reg [31:0] lfsr;
    // Outputs are judged only once the power-up reset has reached every flop
    reg agents_live;

    // Agent state
    integer sender_credits [0:7];
    integer receiver_owed [0:7];
    integer receiver_occupancy [0:7];
    reg [63:0] receiver_ready_at [0:15];
    reg [63:0] receiver_last_dequeue [0:7];
    reg [7:0] pattern_phase;

    integer p;
    integer k;
    integer ap;
    integer ak;
    integer ck;
    integer found;
    reg [63:0] relative;
    reg [31:0] wait_cycles;

    function [31:0] next_lfsr;
        input [31:0] value;
        begin
            next_lfsr = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
        end
    endfunction

    task check_token;
        input integer port;
        input [65:0] value;
        if (!stopping) begin
            relative = cycle - t0;
            found = 0;
            while (!found && !stopping && tx_position[port] < tx_count[port]) begin
                ck = port * MAX_TOKENS + tx_position[port];
                if (tx_list_data[ck] == value[63:0] && tx_list_tag[ck] == value[65:64]) begin
                    found = 1;
                    if (tx_list_stamp[ck] != ANY_STAMP && tx_list_stamp[ck] != relative[31:0]) begin
                        $display("BENCH FAIL port %0d token %0d %h tag %0d at cycle %0d of the scenario, model says cycle %0d",
                                 port, tx_position[port], value[63:0], value[65:64], relative, tx_list_stamp[ck]);
                        finish_fail;
                    end
                end else if (tx_lossy[port]) begin
                    tx_lost[port] = tx_lost[port] + 1;
                end else begin
                    $display("BENCH FAIL port %0d token %0d is %h tag %0d at cycle %0d, model says %h tag %0d at %0d",
                             port, tx_position[port], value[63:0], value[65:64], relative,
                             tx_list_data[ck], tx_list_tag[ck], tx_list_stamp[ck]);
                    finish_fail;
                end
                tx_position[port] = tx_position[port] + 1;
            end
            if (!found && !stopping) begin
                $display("BENCH FAIL port %0d sends %h tag %0d, which the model does not expect",
                         port, value[63:0], value[65:64]);
                finish_fail;
            end
            tx_received[port] = tx_received[port] + 1;
        end
    endtask

    // Agents act at the falling edge: they read the strip's outputs for this cycle and
    // drive its inputs for this cycle.
    always @(negedge clk) if (!agents_live || stopping) begin
        rx_valid = 8'h00;
        rx_sender_up = 8'h00;
        tx_flow = 8'h00;
        tx_up = 8'h00;
    end else begin
        lfsr = next_lfsr(lfsr);
        pattern_phase = pattern_phase + 8'd1;
        relative = cycle - t0;

        // Memory stream sources
        for (ap = 0; ap < 2; ap = ap + 1) begin
            ak = ap * MAX_TOKENS + rx_position[ap];
            if (rx_enable[ap] && rx_position[ap] < rx_count[ap]
                && (source_pattern[ap] == 0
                    || (source_pattern[ap] == 1 && pattern_phase[1])
                    || (source_pattern[ap] == 2 && lfsr[ap * 3 + 2]))) begin
                rx_valid[ap] = 1'b1;
                rx_data[ap*66 +: 66] = {rx_list_tag[ak], rx_list_data[ak]};
                if (rx_flow[ap])
                    rx_position[ap] = rx_position[ap] + 1;
            end else begin
                rx_valid[ap] = 1'b0;
                rx_data[ap*66 +: 66] = {2'b00, lfsr, lfsr};
            end
        end

        // Far-strip senders
        for (ap = 2; ap < 8; ap = ap + 1) begin
            rx_valid[ap] = 1'b0;
            if (sender_reset[ap]) begin
                rx_sender_up[ap] = 1'b0;
                sender_credits[ap] = 0;
            end else begin
                rx_sender_up[ap] = 1'b1;
                if (!rx_up[ap]) begin
                    sender_credits[ap] = 0;
                end else begin
                    ak = ap * MAX_TOKENS + rx_position[ap];
                    if (rx_enable[ap] && rx_position[ap] < rx_count[ap] && sender_credits[ap] > 0
                        && relative[63] == 1'b0 && relative >= rx_list_time[ak]) begin
                        rx_valid[ap] = 1'b1;
                        rx_data[ap*66 +: 66] = {rx_list_tag[ak], rx_list_data[ak]};
                        rx_position[ap] = rx_position[ap] + 1;
                        sender_credits[ap] = sender_credits[ap] - 1;
                    end
                    if (rx_flow[ap])
                        sender_credits[ap] = sender_credits[ap] + 1;
                    if (sender_credits[ap] > 2) begin
                        $display("BENCH FAIL rx port %0d: the strip returned a third credit", ap);
                        finish_fail;
                    end
                end
            end
            if (!rx_valid[ap])
                rx_data[ap*66 +: 66] = {lfsr[1:0], lfsr, ~lfsr};
        end

        // Memory stream sinks
        for (ap = 0; ap < 2; ap = ap + 1) begin
            tx_flow[ap] = (sink_pattern[ap] == 0) || (sink_pattern[ap] == 1 && !pattern_phase[0])
                         || (sink_pattern[ap] == 2 && lfsr[ap * 5 + 7])
                         || (sink_pattern[ap] == 3 && lfsr[ap * 5 + 7] && lfsr[ap * 5 + 10]);
            if (tx_valid[ap] && tx_flow[ap] && tx_check[ap])
                check_token(ap, tx_data[ap*66 +: 66]);
        end

        // Far-strip receivers
        for (ap = 2; ap < 8; ap = ap + 1) begin
            tx_flow[ap] = 1'b0;
            if (receiver_reset[ap]) begin
                tx_up[ap] = 1'b0;
                receiver_owed[ap] = 2;
                receiver_occupancy[ap] = 0;
            end else begin
                tx_up[ap] = 1'b1;
                if (tx_sender_up[ap] && receiver_owed[ap] > 0) begin
                    tx_flow[ap] = 1'b1;
                    receiver_owed[ap] = receiver_owed[ap] - 1;
                end
                if (receiver_occupancy[ap] > 0 && !receiver_hold[ap]
                    && receiver_ready_at[ap * 2] <= cycle && receiver_last_dequeue[ap] < cycle) begin
                    receiver_ready_at[ap * 2] = receiver_ready_at[ap * 2 + 1];
                    receiver_occupancy[ap] = receiver_occupancy[ap] - 1;
                    receiver_owed[ap] = receiver_owed[ap] + 1;
                    receiver_last_dequeue[ap] = cycle;
                end
                if (tx_valid[ap]) begin
                    if (receiver_occupancy[ap] >= 2) begin
                        $display("BENCH FAIL tx port %0d: a token arrives at a full far queue", ap);
                        finish_fail;
                    end
                    if (tx_check[ap])
                        check_token(ap, tx_data[ap*66 +: 66]);
                    else
                        tx_received[ap] = tx_received[ap] + 1;
                    if (tx_received[ap] - 1 < tx_delay_count[ap])
                        wait_cycles = tx_list_delay[ap * MAX_TOKENS + tx_received[ap] - 1];
                    else if (receiver_random[ap])
                        wait_cycles = 1 + (lfsr[11:8] ^ lfsr[3:0]);
                    else
                        wait_cycles = receiver_delay[ap];
                    receiver_ready_at[ap * 2 + receiver_occupancy[ap]] = cycle + wait_cycles;
                    receiver_occupancy[ap] = receiver_occupancy[ap] + 1;
                end
                if (!tx_sender_up[ap])
                    receiver_owed[ap] = 2 - receiver_occupancy[ap];
            end
        end
    end

    task clear_lists;
        begin
            for (p = 0; p < 8; p = p + 1) begin
                rx_count[p] = 0;
                rx_position[p] = 0;
                rx_sent_expected[p] = -1;
                tx_count[p] = 0;
                tx_position[p] = 0;
                tx_received[p] = 0;
                tx_lost[p] = 0;
                tx_delay_count[p] = 0;
            end
        end
    endtask

    // AHB master: one transfer at a time, with the protocol checks of the data phase
    reg ahb_last_error_first;
    // Set to present the next address phase at once, in the current hclk low phase
    reg ahb_now;
    // With ahb_pipeline set, a transfer that follows another at once puts its address
    // phase in the last cycle of the other's data phase
    reg ahb_pipeline;
    real ahb_end_time;

    task ahb_transfer;
        input write;
        input [15:0] addr;
        input [31:0] wdata;
        input [2:0] size;
        output response;
        output [31:0] rdata;
        integer waits;
        begin
            if (ahb_now)
                ahb_now = 1'b0;
            else if (!(ahb_pipeline && $realtime == ahb_end_time))
                @(negedge hclk);
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = addr;
            ahb_hwrite = write;
            ahb_hsize = size;
            ahb_hburst = 3'b000;
            ahb_hprot = 4'b0011;
            while (!ahb_hready)
                @(negedge hclk);
            @(negedge hclk);
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwdata = write ? wdata : 32'h0;
            waits = 0;
            ahb_last_error_first = 1'b0;
            while (!ahb_hreadyout) begin
                ahb_last_error_first = ahb_hresp;
                waits = waits + 1;
                if (waits > 4000) begin
                    $display("BENCH FAIL AHB transfer to %h hangs", addr);
                    finish_fail;
                end
                @(negedge hclk);
                if (ahb_last_error_first && !(ahb_hreadyout && ahb_hresp)) begin
                    $display("BENCH FAIL AHB ERROR to %h is not two cycles long", addr);
                    finish_fail;
                end
            end
            response = ahb_hresp;
            rdata = ahb_hrdata;
            ahb_end_time = $realtime;
            if (ahb_hresp && !ahb_last_error_first) begin
                $display("BENCH FAIL AHB ERROR to %h has no first cycle with hreadyout low", addr);
                finish_fail;
            end
        end
    endtask

    task ahb_check;
        input write;
        input [15:0] addr;
        input [31:0] wdata;
        input [2:0] size;
        input [1:0] expect_response;
        input [31:0] expected;
        input [31:0] mask;
        reg response;
        reg [31:0] rdata;
        begin
            ahb_transfer(write, addr, wdata, size, response, rdata);
            if (expect_response != RESP_EITHER && response != expect_response[0]) begin
                $display("BENCH FAIL AHB %0s %h size %0d: response %0s, model says %0s",
                         write ? "write" : "read", addr, size, response ? "ERROR" : "OKAY",
                         expect_response[0] ? "ERROR" : "OKAY");
                note_fail;
            end
            if (!write && !response && ((rdata ^ expected) & mask) != 32'h0) begin
                $display("BENCH FAIL AHB read %h gives %h, model says %h (mask %h)",
                         addr, rdata, expected, mask);
                note_fail;
            end
        end
    endtask

    task ahb_read_value;
        input [15:0] addr;
        output [31:0] rdata;
        reg response;
        begin
            ahb_transfer(1'b0, addr, 32'h0, 3'd2, response, rdata);
            if (response) begin
                $display("BENCH FAIL AHB read %h gives ERROR", addr);
                finish_fail;
            end
        end
    endtask

    task ahb_write_okay;
        input [15:0] addr;
        input [31:0] wdata;
        begin
            ahb_check(1'b1, addr, wdata, 3'd2, RESP_OKAY, 32'h0, 32'h0);
        end
    endtask

    task ahb_other_trans;
        input [1:0] htrans;
        input [15:0] addr;
        begin
            @(negedge hclk);
            ahb_hsel = 1'b1;
            ahb_htrans = htrans;
            ahb_haddr = addr;
            ahb_hwrite = 1'b1;
            ahb_hsize = 3'd2;
            @(negedge hclk);
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwdata = 32'hFFFFFFFF;
            if (!ahb_hreadyout || ahb_hresp) begin
                $display("BENCH FAIL AHB %0s transfer does not get a zero-wait OKAY",
                         htrans == 2'b01 ? "BUSY" : "IDLE");
                finish_fail;
            end
        end
    endtask

    task ahb_offer_with_hready_low;
        input [15:0] addr;
        input [31:0] wdata;
        input integer cycles;
        integer n;
        begin
            @(negedge hclk);
            hready_low = 1'b1;
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = addr;
            ahb_hwrite = 1'b1;
            ahb_hsize = 3'd2;
            for (n = 0; n < cycles; n = n + 1)
                @(negedge hclk);
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwdata = wdata;
            hready_low = 1'b0;
            for (n = 0; n < 4; n = n + 1) begin
                @(negedge hclk);
                if (!ahb_hreadyout) begin
                    $display("BENCH FAIL AHB slave takes a transfer offered while hready is low");
                    finish_fail;
                end
            end
        end
    endtask

    task core_reset;
        input integer cycles;
        begin
            @(negedge clk);
            rst_n = 1'b0;
            repeat (cycles) @(negedge clk);
            rst_n = 1'b1;
            repeat (24) @(negedge clk);
        end
    endtask

    // Command scripts written by the model
    reg [127:0] script [0:SCRIPT_SIZE-1];
    integer script_pc;
    reg [31:0] kept [0:15];

    task script_load;
        input [8*64-1:0] name;
        begin
            for (k = 0; k < SCRIPT_SIZE; k = k + 1)
                script[k] = 128'h0;
            $readmemh(name, script);
            script_pc = 0;
            if (script[0][127:120] == OP_END) begin
                $display("BENCH FAIL script %0s is empty or missing", name);
                finish_fail;
            end
        end
    endtask

    task scenario_run;
        input [31:0] last;
        integer port;
        begin
            @(negedge clk);
            t0 = cycle + 64'd1;
            for (port = 0; port < 8; port = port + 1)
                rx_enable[port] = rx_count[port] != 0;
            tx_check = 8'hFF;
            tx_lossy = 8'h00;
            repeat (last + 48) @(negedge clk);
            for (port = 0; port < 8; port = port + 1) begin
                if (tx_position[port] != tx_count[port] || tx_received[port] != tx_count[port]) begin
                    $display("BENCH FAIL port %0d sent %0d tokens, model says %0d",
                             port, tx_received[port], tx_count[port]);
                    finish_fail;
                end
                if (rx_sent_expected[port] >= 0 && rx_position[port] != rx_sent_expected[port]) begin
                    $display("BENCH FAIL rx port %0d took %0d tokens, model says %0d",
                             port, rx_position[port], rx_sent_expected[port]);
                    finish_fail;
                end
            end
            rx_enable = 8'h00;
        end
    endtask

    task script_run;
        reg [127:0] word;
        reg [7:0] op;
        reg [7:0] a;
        reg [15:0] addr;
        reg [31:0] d0;
        reg [63:0] d1;
        reg [31:0] value;
        reg done;
        integer index;
        begin
            done = 1'b0;
            while (!done) begin
                word = script[script_pc];
                script_pc = script_pc + 1;
                op = word[127:120];
                a = word[119:112];
                addr = word[111:96];
                d0 = word[95:64];
                d1 = word[63:0];
                case (op)
                    OP_END, OP_RETURN: done = 1'b1;
                    OP_WRITE: ahb_check(1'b1, addr, d0, a[2:0], a[5:4], 32'h0, 32'h0);
                    OP_READ: ahb_check(1'b0, addr, 32'h0, a[2:0], a[5:4], d1[63:32], d1[31:0]);
                    OP_WAIT: repeat (d0) @(negedge clk);
                    OP_CORE_RESET: core_reset(d0);
                    OP_RX: begin
                        index = a * MAX_TOKENS + rx_count[a];
                        rx_list_data[index] = d1;
                        rx_list_tag[index] = addr[1:0];
                        rx_list_time[index] = d0;
                        rx_count[a] = rx_count[a] + 1;
                    end
                    OP_TX: begin
                        index = a * MAX_TOKENS + tx_count[a];
                        tx_list_data[index] = d1;
                        tx_list_tag[index] = addr[1:0];
                        tx_list_stamp[index] = d0;
                        tx_count[a] = tx_count[a] + 1;
                    end
                    OP_DELAY: begin
                        tx_list_delay[a * MAX_TOKENS + tx_delay_count[a]] = d0;
                        tx_delay_count[a] = tx_delay_count[a] + 1;
                    end
                    OP_SENT: rx_sent_expected[a] = d0;
                    OP_PIPELINE: ahb_pipeline = a[0];
                    OP_SCENARIO: scenario_run(d0);
                    OP_KEEP: begin
                        ahb_read_value(addr, value);
                        kept[a[3:0]] = value;
                    end
                    OP_SAME: begin
                        if (kept[a[3:0]] != kept[addr[3:0]]) begin
                            $display("BENCH FAIL kept values %0d (%h) and %0d (%h) differ",
                                     a, kept[a[3:0]], addr, kept[addr[3:0]]);
                            finish_fail;
                        end
                    end
                    OP_CASE: begin
                        case_number = d0;
                        $display("%0s case %0d at core cycle %0d", test_name, d0, cycle);
                    end
                    OP_CLEAR: clear_lists;
                    OP_TRANS: ahb_other_trans(a[1:0], addr);
                    OP_HREADY_LOW: ahb_offer_with_hready_low(addr, d0, a);
                    default: begin
                        $display("BENCH FAIL unknown script operation %h at %0d", op, script_pc - 1);
                        finish_fail;
                    end
                endcase
            end
        end
    endtask

    task script_file;
        input [8*64-1:0] name;
        begin
            script_load(name);
            script_run;
        end
    endtask

    // JTAG host
    reg [63:0] tck_rise_cycle;

    task tap_step;
        input tms_value;
        input tdi_value;
        output tdo_value;
        begin
            tms = tms_value;
            tdi = tdi_value;
            #(TCK_HALF / 2.0);
            tdo_value = tdo_pin;
            #(TCK_HALF / 2.0);
            tck = 1'b1;
            tck_rise_cycle = cycle;
            #(TCK_HALF);
            tck = 1'b0;
        end
    endtask

    task tap_reset_by_tms;
        reg bit_out;
        integer n;
        begin
            for (n = 0; n < 5; n = n + 1)
                tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
        end
    endtask

    // From Run-Test/Idle through Shift-IR and back to Run-Test/Idle
    task tap_shift_ir;
        input [3:0] instruction;
        output [3:0] captured;
        reg bit_out;
        integer n;
        begin
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            for (n = 0; n < 4; n = n + 1) begin
                tap_step(n == 3, instruction[n], bit_out);
                captured[n] = bit_out;
            end
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
        end
    endtask

    // From Run-Test/Idle through Shift-DR and back; capture_cycle marks Capture-DR
    reg [63:0] capture_cycle;
    reg [63:0] update_cycle;

    task tap_shift_dr;
        input [63:0] data_in;
        input integer length;
        output [63:0] data_out;
        reg bit_out;
        integer n;
        begin
            data_out = 64'h0;
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            capture_cycle = tck_rise_cycle;
            for (n = 0; n < length; n = n + 1) begin
                tap_step(n == length - 1, data_in[n], bit_out);
                data_out[n] = bit_out;
            end
            tap_step(1'b1, 1'b0, bit_out);
            update_cycle = tck_rise_cycle;
            tap_step(1'b0, 1'b0, bit_out);
        end
    endtask

    task check_idcode;
        reg [63:0] value;
        begin
            tap_shift_dr(64'h0, 32, value);
            if (value[31:0] !== IDCODE) begin
                $display("BENCH FAIL IDCODE reads %h, expected %h", value[31:0], IDCODE);
                finish_fail;
            end
        end
    endtask

    // Agents and checks shared by the stream runs
    task agents_idle;
        begin
            rx_enable = 8'h00;
            tx_check = 8'h00;
            tx_lossy = 8'h00;
            sender_reset = 8'h00;
            receiver_reset = 8'h00;
            receiver_hold = 8'h00;
            for (p = 0; p < 8; p = p + 1) begin
                receiver_delay[p] = 1;
                receiver_random[p] = 0;
            end
            source_pattern[0] = 0;
            source_pattern[1] = 0;
            sink_pattern[0] = 0;
            sink_pattern[1] = 0;
        end
    endtask

    task start_streams;
        begin
            @(negedge clk);
            t0 = cycle;
            tx_check = 8'hFF;
            rx_enable = 8'hFF;
        end
    endtask

    task set_run_all;
        input [31:0] value;
        integer pe;
        begin
            for (pe = 0; pe < 8; pe = pe + 1)
                ahb_write_okay(16'h2000 * pe + 16'h1800, value);
        end
    endtask

    task wait_streams_done;
        input integer limit;
        integer n;
        integer port;
        integer busy;
        begin
            busy = 1;
            n = 0;
            while (busy) begin
                busy = 0;
                for (port = 0; port < 8; port = port + 1) begin
                    if (rx_position[port] < rx_count[port])
                        busy = 1;
                    if (tx_position[port] < tx_count[port])
                        busy = 1;
                end
                if (busy) begin
                    n = n + 1;
                    if (n > limit) begin
                        for (port = 0; port < 8; port = port + 1)
                            $display("port %0d: sent %0d of %0d, received %0d, expected %0d, lost %0d",
                                     port, rx_position[port], rx_count[port], tx_received[port],
                                     tx_count[port], tx_lost[port]);
                        $display("BENCH FAIL streams do not drain in %0d cycles", limit);
                        finish_fail;
                    end
                    @(negedge clk);
                end
            end
        end
    endtask

    // The reset cases must meet traffic on every lane
    task check_mid_traffic;
        integer port;
        begin
            for (port = 0; port < 8; port = port + 1) begin
                if (rx_position[port] >= rx_count[port] || tx_received[port] == 0) begin
                    $display("BENCH FAIL the testbench has no traffic on port %0d for this reset case (%0d of %0d sent)",
                             port, rx_position[port], rx_count[port]);
                    finish_fail;
                end
            end
        end
    endtask

    // Every credit of a far sender comes home once the strip has drained
    task census_senders;
        integer port;
        begin
            repeat (64) @(negedge clk);
            for (port = 2; port < 8; port = port + 1) begin
                if (sender_credits[port] != 2) begin
                    $display("BENCH FAIL rx port %0d holds %0d credits after draining, expected 2",
                             port, sender_credits[port]);
                    finish_fail;
                end
            end
        end
    endtask

    // A held far queue must fill to exactly two tokens
    task census_receiver;
        input integer port;
        begin
            receiver_hold[port] = 1'b1;
            repeat (80) @(negedge clk);
            if (receiver_occupancy[port] != 2) begin
                $display("BENCH FAIL tx port %0d fills a held far queue with %0d tokens, expected 2",
                         port, receiver_occupancy[port]);
                finish_fail;
            end
            receiver_hold[port] = 1'b0;
        end
    endtask

    // Runs
    integer pe;
    reg [31:0] cycles_read;
    reg [31:0] issued_read;
    integer rate;
    integer lowest_rate;
    reg [3:0] ir_captured;
    reg [63:0] dr_value;
    reg [63:0] start_cycle;
    reg response;
    reg [31:0] rdata;
    integer polls;
    reg access_done;

    task run_workload;
        begin
            script_load("tests/cases/workload.hex");
            script_run;
            script_run;
            set_run_all(1);
            start_streams;
            repeat (300) @(negedge clk);
            set_run_all(3);
            $display("FIGURE window_start_ns %0d", $rtoi($realtime));
            // a counter read while counting gives the value of some cycle of the access
            ahb_read_value(16'h1808, cycles_read);
            ahb_read_value(16'h1808, issued_read);
            if (issued_read <= cycles_read || issued_read - cycles_read > 200) begin
                $display("BENCH FAIL PE0 CYCLES reads %0d and then %0d while counting", cycles_read, issued_read);
                note_fail;
            end
            repeat (560) @(negedge clk);
            $display("FIGURE window_end_ns %0d", $rtoi($realtime));
            set_run_all(1);
            lowest_rate = 100000;
            for (pe = 0; pe < 8; pe = pe + 1) begin
                ahb_read_value(16'h2000 * pe + 16'h1808, cycles_read);
                ahb_read_value(16'h2000 * pe + 16'h180C, issued_read);
                if (cycles_read < 600 || issued_read > cycles_read) begin
                    $display("BENCH FAIL PE%0d counts %0d issues in %0d cycles", pe, issued_read, cycles_read);
                    finish_fail;
                end
                rate = (issued_read * 64'd10000) / cycles_read;
                $display("PE%0d issued %0d instructions in %0d cycles", pe, issued_read, cycles_read);
                if (rate < lowest_rate)
                    lowest_rate = rate;
            end
            $display("FIGURE issue_rate %0d.%04d", lowest_rate / 10000, lowest_rate % 10000);
            wait_streams_done(20000);
            repeat (100) @(negedge clk);
            script_run;
        end
    endtask

    task run_links;
        integer n;
        begin
            script_load("tests/cases/links.hex");
            script_run;
            // Slow sinks on lanes A and B back every queue up to its end, so that
            // queues send while full
            source_pattern[0] = 2;
            source_pattern[1] = 1;
            sink_pattern[0] = 3;
            sink_pattern[1] = 2;
            receiver_delay[2] = 6;
            receiver_delay[3] = 9;
            receiver_random[4] = 1;
            receiver_delay[5] = 2;
            receiver_random[6] = 1;
            receiver_delay[7] = 4;
            set_run_all(1);
            start_streams;
            repeat (250) @(negedge clk);

            // Census of two strip senders mid-stream
            case_number = 1;
            census_receiver(2);
            census_receiver(6);

            // Far receiver reset on south_tx1 with two tokens held, then a census of that link
            // The two held tokens have left the strip, so the strip itself loses nothing.
            case_number = 2;
            receiver_hold[5] = 1'b1;
            repeat (60) @(negedge clk);
            if (receiver_occupancy[5] != 2) begin
                $display("BENCH FAIL south_tx1 holds %0d tokens before the far reset, expected 2", receiver_occupancy[5]);
                note_fail;
            end
            receiver_reset[5] = 1'b1;
            receiver_hold[5] = 1'b0;
            repeat (12) @(negedge clk);
            receiver_reset[5] = 1'b0;
            census_receiver(5);

            // Far receiver reset in mid-stream on east_tx1
            receiver_reset[3] = 1'b1;
            repeat (12) @(negedge clk);
            receiver_reset[3] = 1'b0;
            census_receiver(3);

            // Far sender reset on east_rx0 while it holds both credits, so the strip's queue
            // is empty; the strip must return both once the sender is back
            case_number = 3;
            rx_enable[2] = 1'b0;
            n = 0;
            while (sender_credits[2] != 2 && n < 400) begin
                @(negedge clk);
                n = n + 1;
            end
            sender_reset[2] = 1'b1;
            repeat (12) @(negedge clk);
            sender_reset[2] = 1'b0;
            repeat (30) @(negedge clk);
            if (sender_credits[2] != 2) begin
                $display("BENCH FAIL east_rx0 gets %0d credits back after a far sender reset with an empty queue, expected 2",
                         sender_credits[2]);
                note_fail;
            end
            rx_enable[2] = 1'b1;

            // Far sender reset in mid-stream on south_rx2
            sender_reset[6] = 1'b1;
            repeat (12) @(negedge clk);
            sender_reset[6] = 1'b0;

            case_number = 4;
            wait_streams_done(30000);
            census_senders;
            for (p = 0; p < 8; p = p + 1) begin
                if (tx_lost[p] != 0) begin
                    $display("BENCH FAIL port %0d lost %0d tokens", p, tx_lost[p]);
                    note_fail;
                end
            end
        end
    endtask

    task run_resets;
        integer n;
        reg [31:0] first_write_response;
        begin
            script_load("tests/cases/resets.hex");
            script_run;
            source_pattern[0] = 1;
            source_pattern[1] = 1;
            sink_pattern[0] = 1;
            sink_pattern[1] = 1;
            for (p = 2; p < 8; p = p + 1)
                receiver_delay[p] = 12;
            set_run_all(1);
            ahb_write_okay(16'hE000 + 16'h1800, 3);
            start_streams;
            repeat (150) @(negedge clk);

            // AHB reset while a read of PE7 waits on the core side
            case_number = 1;
            check_mid_traffic;
            @(negedge hclk);
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = 16'hE000 + 16'h1800;
            ahb_hwrite = 1'b0;
            ahb_hsize = 3'd2;
            @(negedge hclk);
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            @(negedge hclk);
            @(negedge hclk);
            if (ahb_hreadyout) begin
                $display("BENCH FAIL the PE7 read does not wait long enough for the AHB reset case");
                finish_fail;
            end
            hresetn = 1'b0;
            for (n = 0; n < 6; n = n + 1) begin
                // a write offered during the reset must not be taken
                ahb_hsel = n == 2;
                ahb_htrans = n == 2 ? 2'b10 : 2'b00;
                ahb_haddr = 16'h6000 + 16'h1800;
                ahb_hwrite = 1'b1;
                ahb_hwdata = 32'h0;
                @(negedge hclk);
                if (n >= 3 && (!ahb_hreadyout || ahb_hresp)) begin
                    $display("BENCH FAIL hreadyout %b hresp %b during the AHB reset", ahb_hreadyout, ahb_hresp);
                    finish_fail;
                end
            end
            // The slave leaves reset on the second rising edge after hresetn rises, so a
            // write offered at the first two edges is ignored and the read at the third is
            // the first access. PE0's CTRL differs from PE7's.
            hresetn = 1'b1;
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = 16'h6000 + 16'h1800;
            ahb_hwrite = 1'b1;
            ahb_hwdata = 32'h0;
            for (n = 1; n <= 2; n = n + 1) begin
                @(negedge hclk);
                if (!ahb_hreadyout || ahb_hresp) begin
                    $display("BENCH FAIL hreadyout %b hresp %b after rising edge %0d of hclk after hresetn rises, expected a transfer there to be ignored",
                             ahb_hreadyout, ahb_hresp, n);
                    note_fail;
                end
            end
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_now = 1'b1;
            ahb_transfer(1'b0, 16'h0000 + 16'h1800, 32'h0, 3'd2, response, rdata);
            if (response || rdata != 32'h1) begin
                $display("BENCH FAIL a read of PE0 CTRL at the third rising edge of hclk after hresetn rises gives %0s %h, expected OKAY 00000001",
                         response ? "ERROR" : "OKAY", rdata);
                note_fail;
            end
            ahb_check(1'b0, 16'h0000 + 16'h1800, 32'h0, 3'd2, RESP_OKAY, 32'h1, 32'hFFFFFFFF);
            ahb_check(1'b0, 16'hE000 + 16'h1800, 32'h0, 3'd2, RESP_OKAY, 32'h3, 32'hFFFFFFFF);
            ahb_check(1'b0, 16'h6000 + 16'h1800, 32'h0, 3'd2, RESP_OKAY, 32'h1, 32'hFFFFFFFF);

            // TAP reset with tck stopped in the middle of a scan
            case_number = 2;
            check_mid_traffic;
            tap_reset_by_tms;
            tap_step(1'b1, 1'b0, response);
            tap_step(1'b0, 1'b0, response);
            tap_step(1'b0, 1'b0, response);
            for (n = 0; n < 16; n = n + 1)
                tap_step(1'b0, 1'b1, response);
            #(TCK_HALF * 3.0);
            trst_n = 1'b0;
            #(TCK_HALF * 2.0);
            trst_n = 1'b1;
            #(TCK_HALF);
            // The TAP stays in Test-Logic-Reset for the first two edges whatever tms is, so
            // this sequence reaches Run-Test/Idle only if it ignores them.
            tap_step(1'b0, 1'b0, response);
            tap_step(1'b0, 1'b0, response);
            tap_step(1'b1, 1'b0, response);
            tap_step(1'b0, 1'b0, response);
            check_idcode;
            tap_shift_ir(IR_BYPASS, ir_captured);
            if (ir_captured != 4'b0101) begin
                $display("BENCH FAIL instruction register captures %b after the TAP reset", ir_captured);
                finish_fail;
            end
            ahb_check(1'b0, 16'hE000 + 16'h1800, 32'h0, 3'd2, RESP_OKAY, 32'h3, 32'hFFFFFFFF);
            repeat (100) @(negedge clk);

            // Core reset alone in mid-traffic, while a read of PE7 waits on the core side
            case_number = 3;
            tx_lossy = 8'hFF;
            check_mid_traffic;
            access_done = 1'b0;
            fork
                begin
                    ahb_transfer(1'b0, 16'hE000 + 16'h1808, 32'h0, 3'd2, response, rdata);
                    access_done = 1'b1;
                end
                begin
                    repeat (3) @(negedge hclk);
                    @(negedge clk);
                    rst_n = 1'b0;
                    n = 0;
                    while (!access_done && n < 200) begin
                        @(negedge clk);
                        n = n + 1;
                    end
                    if (!access_done) begin
                        $display("BENCH FAIL an AHB access waiting when rst_n falls is not answered in 200 core cycles of reset");
                        note_fail;
                        rst_n = 1'b1;
                        while (!access_done)
                            @(negedge clk);
                        $display("  it is answered %0s at core cycle %0d, after rst_n rises", response ? "ERROR" : "OKAY", cycle);
                        rst_n = 1'b0;
                    end else if (!response) begin
                        $display("BENCH FAIL an AHB access waiting when rst_n falls gets OKAY");
                        note_fail;
                    end
                end
            join
            repeat (6) @(negedge clk);
            for (n = 0; n < 40; n = n + 1) begin
                if (rx_flow[1:0] != 2'b00 || tx_valid[1:0] != 2'b00) begin
                    $display("BENCH FAIL stream ports ready %b valid %b during the core reset",
                             rx_flow[1:0], tx_valid[1:0]);
                    finish_fail;
                end
                if (rx_up[7:2] != 6'h0 || tx_sender_up[7:2] != 6'h0 || tx_valid[7:2] != 6'h0) begin
                    $display("BENCH FAIL link ports up %b sender up %b valid %b during the core reset",
                             rx_up[7:2], tx_sender_up[7:2], tx_valid[7:2]);
                    finish_fail;
                end
                @(negedge clk);
            end
            ahb_check(1'b0, 16'h2000 + 16'h1800, 32'h0, 3'd2, RESP_ERROR, 32'h0, 32'h0);
            ahb_check(1'b1, 16'h2000 + 16'h1800, 32'h1, 3'd2, RESP_ERROR, 32'h0, 32'h0);
            @(negedge hclk);
            rst_n = 1'b1;
            // first access after the reset: ERROR while the core is still in reset, else taken
            ahb_now = 1'b1;
            ahb_transfer(1'b1, 16'h2000 + 16'h1800, 32'h1, 3'd2, response, rdata);
            first_write_response = response;
            response = 1'b1;
            n = 0;
            while (response) begin
                ahb_transfer(1'b0, 16'h2000 + 16'h1800, 32'h0, 3'd2, response, rdata);
                n = n + 1;
                if (n > 50) begin
                    $display("BENCH FAIL AHB gives ERROR long after the core reset");
                    finish_fail;
                end
            end
            if (rdata != (first_write_response ? 32'h0 : 32'h1)) begin
                $display("BENCH FAIL CTRL of PE1 reads %h after a first write answered %0s",
                         rdata, first_write_response ? "ERROR" : "OKAY");
                finish_fail;
            end
            ahb_write_okay(16'h2000 + 16'h1800, 0);
            for (pe = 0; pe < 8; pe = pe + 1) begin
                ahb_check(1'b0, 16'h2000 * pe + 16'h1800, 32'h0, 3'd2, RESP_OKAY, 32'h0, 32'hFFFFFFFF);
                ahb_check(1'b0, 16'h2000 * pe + 16'h1804, 32'h0, 3'd2, RESP_OKAY, 32'h1, 32'hFFFFFFFF);
                ahb_check(1'b0, 16'h2000 * pe + 16'h180C, 32'h0, 3'd2, RESP_OKAY, 32'h0, 32'hFFFFFFFF);
                ahb_check(1'b0, 16'h2000 * pe + 16'h1810, 32'h0, 3'd2, RESP_OKAY, 32'h0, 32'hFFFFFFFF);
            end
            ahb_check(1'b0, 16'h0028, 32'h0, 3'd2, RESP_OKAY, 32'h00001111, 32'hFFFFFFFF);
            ahb_check(1'b0, 16'h002C, 32'h0, 3'd2, RESP_OKAY, 32'h00002222, 32'hFFFFFFFF);
            ahb_check(1'b0, 16'hE028, 32'h0, 3'd2, RESP_OKAY, 32'h77770000, 32'hFFFFFFFF);
            set_run_all(1);
            repeat (60) @(negedge clk);
            census_receiver(2);
            census_receiver(4);

            case_number = 4;
            wait_streams_done(30000);
            census_senders;
        end
    endtask

    task mbist_status;
        input integer length;
        begin
            tap_shift_dr(64'h0, length, dr_value);
        end
    endtask

    task run_mbist;
        begin
            // IDCODE after the power-up reset, then the IR capture and BYPASS
            case_number = 1;
            tap_step(1'b1, 1'b0, response);
            tap_step(1'b1, 1'b0, response);
            tap_step(1'b0, 1'b0, response);
            check_idcode;
            tap_shift_ir(IR_BYPASS, ir_captured);
            if (ir_captured != 4'b0101) begin
                $display("BENCH FAIL instruction register captures %b, expected 0101", ir_captured);
                finish_fail;
            end
            tap_shift_dr(64'h00000000_00C3_96E1, 24, dr_value);
            if (dr_value[23:0] != 24'h872DC2) begin
                $display("BENCH FAIL BYPASS gives %h for %h", dr_value[23:0], 24'hC396E1);
                finish_fail;
            end
            tap_shift_ir(4'b0000, ir_captured);
            tap_shift_dr(64'h0000_0000_0000_F00D, 16, dr_value);
            if (dr_value[15:0] != 16'hE01A) begin
                $display("BENCH FAIL code 0000 does not select BYPASS: %h", dr_value[15:0]);
                finish_fail;
            end
            tap_shift_ir(IR_IDCODE, ir_captured);
            check_idcode;

            // Refused while a PE runs
            case_number = 2;
            script_load("tests/cases/mbist.hex");
            script_run;
            ahb_write_okay(16'h6000 + 16'h1800, 1);
            tap_shift_ir(IR_MBIST_CTRL, ir_captured);
            tap_shift_dr(64'h1, 1, dr_value);
            repeat (64) @(negedge clk);
            tap_shift_ir(IR_MBIST_STATUS, ir_captured);
            mbist_status(35);
            if (dr_value[2:0] != 3'b100) begin
                $display("BENCH FAIL MBIST status %b after a request with PE3 running, expected refused", dr_value[2:0]);
                finish_fail;
            end
            ahb_check(1'b0, 16'h6000 + 16'h1800, 32'h0, 3'd2, RESP_OKAY, 32'h1, 32'hFFFFFFFF);
            tap_shift_ir(IR_MBIST_CTRL, ir_captured);
            tap_shift_dr(64'h0, 1, dr_value);
            if (dr_value[0] != 1'b1) begin
                $display("BENCH FAIL MBIST_CTRL captures %b, expected the request 1", dr_value[0]);
                finish_fail;
            end
            ahb_write_okay(16'h6000 + 16'h1800, 0);

            // A clean run for the figure, with AHB ERROR while it runs
            case_number = 3;
            tap_shift_dr(64'h1, 1, dr_value);
            start_cycle = update_cycle;
            tap_shift_ir(IR_MBIST_STATUS, ir_captured);
            fork
                begin
                    repeat (200) @(negedge hclk);
                    ahb_check(1'b0, 16'hA000 + 16'h1800, 32'h0, 3'd2, RESP_ERROR, 32'h0, 32'h0);
                    ahb_check(1'b1, 16'h2000 + 16'h1800, 32'h1, 3'd2, RESP_ERROR, 32'h0, 32'h0);
                    ahb_check(1'b0, 16'h6088, 32'h0, 3'd2, RESP_ERROR, 32'h0, 32'h0);
                end
                begin
                    dr_value = 64'h1;
                    polls = 0;
                    while (dr_value[1] == 1'b0) begin
                        mbist_status(3);
                        if (polls == 0 && dr_value[0] != 1'b1) begin
                            $display("BENCH FAIL MBIST is not busy after the request: status %b", dr_value[2:0]);
                            finish_fail;
                        end
                        polls = polls + 1;
                        if (polls > 400) begin
                            $display("BENCH FAIL MBIST does not finish");
                            finish_fail;
                        end
                    end
                end
            join
            $display("FIGURE mbist_cycles %0d", capture_cycle - start_cycle);
            mbist_status(35);
            if (dr_value[34:0] != 35'b010) begin
                $display("BENCH FAIL MBIST status %h after the test, expected done and no fail flags", dr_value[34:0]);
                finish_fail;
            end
            script_run;

            // TAP reset while the test runs: the test runs on
            case_number = 4;
            tap_shift_ir(IR_MBIST_CTRL, ir_captured);
            tap_shift_dr(64'h0, 1, dr_value);
            tap_shift_dr(64'h1, 1, dr_value);
            repeat (300) @(negedge clk);
            trst_n = 1'b0;
            #(TCK_HALF * 2.0);
            trst_n = 1'b1;
            #(TCK_HALF);
            tap_step(1'b1, 1'b0, response);
            tap_step(1'b1, 1'b0, response);
            tap_step(1'b0, 1'b0, response);
            tap_shift_ir(IR_MBIST_STATUS, ir_captured);
            mbist_status(3);
            if (dr_value[1:0] != 2'b01) begin
                $display("BENCH FAIL MBIST status %b after a TAP reset in the test, expected busy", dr_value[2:0]);
                finish_fail;
            end
            ahb_check(1'b0, 16'h2000 + 16'h1804, 32'h0, 3'd2, RESP_ERROR, 32'h0, 32'h0);
            polls = 0;
            while (dr_value[1] == 1'b0) begin
                mbist_status(3);
                polls = polls + 1;
                if (polls > 400) begin
                    $display("BENCH FAIL MBIST does not finish after the TAP reset");
                    finish_fail;
                end
            end
            mbist_status(35);
            if (dr_value[34:0] != 35'b010) begin
                $display("BENCH FAIL MBIST status %h after the second test", dr_value[34:0]);
                finish_fail;
            end
            ahb_check(1'b0, 16'h2000 + 16'h1804, 32'h0, 3'd2, RESP_OKAY, 32'h1, 32'hFFFFFFFF);

            // A request left high starts nothing after a core reset
            case_number = 5;
            tap_shift_ir(IR_MBIST_CTRL, ir_captured);
            tap_shift_dr(64'h0, 1, dr_value);
            tap_shift_dr(64'h1, 1, dr_value);
            @(negedge clk);
            rst_n = 1'b0;
            repeat (12) @(negedge clk);
            rst_n = 1'b1;
            repeat (400) @(negedge clk);
            tap_shift_ir(IR_MBIST_STATUS, ir_captured);
            mbist_status(3);
            if (dr_value[0] != 1'b0) begin
                $display("BENCH FAIL MBIST runs after a core reset with the request left high");
                finish_fail;
            end
            ahb_check(1'b0, 16'h2000 + 16'h1804, 32'h0, 3'd2, RESP_OKAY, 32'h1, 32'hFFFFFFFF);

            // A request that meets an AHB access on the core side waits for its answer.
            // The Update-DR edge comes 90 ns into the scan, so the read is offered at 84 ns.
            case_number = 6;
            tap_shift_ir(IR_MBIST_CTRL, ir_captured);
            tap_shift_dr(64'h0, 1, dr_value);
            fork
                tap_shift_dr(64'h1, 1, dr_value);
                begin
                    #(84.0);
                    start_cycle = cycle;
                    ahb_transfer(1'b0, 16'hE000 + 16'h1804, 32'h0, 3'd2, response, rdata);
                    $display("the read runs from core cycle %0d to %0d", start_cycle, cycle);
                    if (!response && rdata != 32'h1) begin
                        $display("BENCH FAIL a read that meets the MBIST request gives OKAY %h, expected 00000001", rdata);
                        note_fail;
                    end
                    $display("the read that meets the MBIST request gets %0s", response ? "ERROR" : "OKAY");
                end
            join
            $display("Update-DR of the request at core cycle %0d", update_cycle);
            tap_shift_ir(IR_MBIST_STATUS, ir_captured);
            mbist_status(3);
            if (dr_value[1:0] != 2'b01) begin
                $display("BENCH FAIL MBIST status %b after a request that met an AHB access, expected busy", dr_value[2:0]);
                note_fail;
            end
            ahb_check(1'b0, 16'hE000 + 16'h1804, 32'h0, 3'd2, RESP_ERROR, 32'h0, 32'h0);
            polls = 0;
            while (dr_value[1] == 1'b0 && polls < 400) begin
                mbist_status(3);
                polls = polls + 1;
            end
            mbist_status(35);
            if (dr_value[34:0] != 35'b010) begin
                $display("BENCH FAIL MBIST status %h after the third test", dr_value[34:0]);
                note_fail;
            end

            // test_mode holds the TAP reset inactive, so BYPASS stays selected
            case_number = 7;
            tap_shift_ir(IR_BYPASS, ir_captured);
            test_mode = 1'b1;
            #(TCK_HALF);
            trst_n = 1'b0;
            #(TCK_HALF * 2.0);
            trst_n = 1'b1;
            #(TCK_HALF);
            test_mode = 1'b0;
            #(TCK_HALF);
            tap_shift_dr(64'h0000_0000_0000_F00D, 16, dr_value);
            if (dr_value[15:0] != 16'hE01A) begin
                $display("BENCH FAIL trst_n resets the TAP while test_mode is high: a BYPASS scan gives %h", dr_value[15:0]);
                note_fail;
            end
        end
    endtask

    // Macros named by +mbist_fault, by the rule of the memory models: the name
    // ends in the levels of the pattern, compared without escapes and without
    // the u_ prefixes of the levels
    function automatic string plain_name;
        input string name;
        integer position;
        reg level_start;
        begin
            plain_name = "";
            level_start = 1'b1;
            position = 0;
            while (position < name.len()) begin
                if (name[position] == "\\" || name[position] == " ") begin
                    position = position + 1;
                end else if (level_start && position + 1 < name.len() && name[position] == "u" && name[position + 1] == "_") begin
                    position = position + 2;
                end else begin
                    plain_name = {plain_name, name.substr(position, position)};
                    level_start = name[position] == ".";
                    position = position + 1;
                end
            end
        end
    endfunction

    function automatic name_ends_with;
        input string whole;
        input string tail;
        string plain_whole;
        string plain_tail;
        begin
            plain_whole = plain_name(whole);
            plain_tail = plain_name(tail);
            name_ends_with = plain_tail.len() > 0
                && (plain_whole == plain_tail
                    || (plain_whole.len() > plain_tail.len()
                        && plain_whole.substr(plain_whole.len() - plain_tail.len() - 1, plain_whole.len() - 1)
                           == {".", plain_tail}));
        end
    endfunction

    function automatic string macro_path;
        input integer macro;
        begin
            case (macro)
                0: macro_path = "u_lsu.u_bank0.u_macro";
                1: macro_path = "u_lsu.u_bank1.u_macro";
                2: macro_path = "u_field0.u_macro";
                default: macro_path = "u_field1.u_macro";
            endcase
        end
    endfunction

    string fault_text;
    string fault_name;
    string macro_name;
    integer macro;
    reg [34:0] expected_status;

    task run_mbist_fault;
        begin
            // Expected fail flags from the stuck bit that the models were given
            if (!$value$plusargs("mbist_fault=%s", fault_text)) begin
                $display("BENCH FAIL test mbist_fault needs +mbist_fault=NAME,ADDRESS,BIT");
                finish_fail;
            end
            fault_name = fault_text;
            for (k = fault_text.len() - 1; k >= 0; k = k - 1)
                if (fault_text[k] == ",")
                    fault_name = fault_text.substr(0, k - 1);
            expected_status = 35'b010;
            for (pe = 0; pe < 8; pe = pe + 1) begin
                for (macro = 0; macro < 4; macro = macro + 1) begin
                    $sformat(macro_name, "strip_tb.dut.u_pe%0d.%0s", pe, macro_path(macro));
                    if (name_ends_with(macro_name, fault_name)) begin
                        expected_status[3 + 4 * pe + macro] = 1'b1;
                        $display("expected to fail: PE%0d macro %0d (%0s)", pe, macro, macro_name);
                    end
                end
            end
            if (expected_status[34:3] == 32'h0) begin
                $display("BENCH FAIL +mbist_fault=%0s names no macro of the strip", fault_text);
                finish_fail;
            end

            // One test through the TAP, as the mbist run starts it
            case_number = 1;
            tap_step(1'b1, 1'b0, response);
            tap_step(1'b1, 1'b0, response);
            tap_step(1'b0, 1'b0, response);
            tap_shift_ir(IR_MBIST_CTRL, ir_captured);
            tap_shift_dr(64'h1, 1, dr_value);
            start_cycle = update_cycle;
            tap_shift_ir(IR_MBIST_STATUS, ir_captured);
            dr_value = 64'h1;
            polls = 0;
            while (dr_value[1] == 1'b0) begin
                mbist_status(3);
                if (polls == 0 && dr_value[0] != 1'b1) begin
                    $display("BENCH FAIL MBIST is not busy after the request: status %b", dr_value[2:0]);
                    finish_fail;
                end
                polls = polls + 1;
                if (polls > 400) begin
                    $display("BENCH FAIL MBIST does not finish");
                    finish_fail;
                end
            end
            $display("MBIST done after %0d core cycles", capture_cycle - start_cycle);

            // Exactly the faulty macros flagged
            mbist_status(35);
            $display("MBIST status %h, expected %h", dr_value[34:0], expected_status);
            if (dr_value[2:0] != 3'b010) begin
                $display("BENCH FAIL MBIST status bits %b after the test, expected done", dr_value[2:0]);
                note_fail;
            end
            for (pe = 0; pe < 8; pe = pe + 1) begin
                for (macro = 0; macro < 4; macro = macro + 1) begin
                    if (dr_value[3 + 4 * pe + macro] != expected_status[3 + 4 * pe + macro]) begin
                        $display("BENCH FAIL MBIST flags PE%0d macro %0d as %0s, expected %0s", pe, macro,
                                 dr_value[3 + 4 * pe + macro] ? "failing" : "passing",
                                 expected_status[3 + 4 * pe + macro] ? "failing" : "passing");
                        note_fail;
                    end
                end
            end
        end
    endtask

    task run_ahb;
        begin
            script_file("tests/cases/ahb.hex");
        end
    endtask

    task run_hazards;
        begin
            script_file("tests/cases/hazards.hex");
        end
    endtask

    task run_random;
        begin
            $sformat(file_name, "tests/cases/random_%0d.hex", seed);
            script_file(file_name);
        end
    endtask

    // Watchdog
    initial begin
        #(2000000.0);
        $display("BENCH FAIL watchdog: the run takes longer than 2 ms of simulated time");
        $finish(0);
    end

    initial begin
        test_name = "workload";
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        seed = 1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        case_number = 0;
        failures = 0;
        stopping = 1'b0;

        cycle = 64'd0;
        t0 = 64'd0;
        lfsr = 32'h1234_5678 ^ seed;
        pattern_phase = 8'd0;
        rst_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        tck = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        tdo_pin = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 4'h0;
        rx_valid = 8'h00;
        rx_data = {8*66{1'b0}};
        rx_sender_up = 8'h00;
        tx_flow = 8'h00;
        tx_up = 8'h00;
        ahb_hsel = 1'b0;
        ahb_haddr = 16'h0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hburst = 3'd0;
        ahb_hprot = 4'h0;
        ahb_hwdata = 32'h0;
        hready_low = 1'b0;
        ahb_now = 1'b0;
        ahb_pipeline = 1'b0;
        ahb_end_time = -1.0;
        tck_rise_cycle = 64'd0;
        capture_cycle = 64'd0;
        update_cycle = 64'd0;
        for (p = 0; p < 8; p = p + 1) begin
            sender_credits[p] = 0;
            receiver_owed[p] = 2;
            receiver_occupancy[p] = 0;
            receiver_last_dequeue[p] = 64'd0;
            receiver_ready_at[2 * p] = 64'd0;
            receiver_ready_at[2 * p + 1] = 64'd0;
        end
        for (p = 0; p < 16; p = p + 1)
            kept[p] = 32'h0;
        clear_lists;
        agents_idle;

        // Power-up: every reset low, tck stopped
        agents_live = 1'b0;
        repeat (16) @(negedge clk);
        agents_live = 1'b1;
        repeat (4) @(negedge clk);
        trst_n = 1'b1;
        hresetn = 1'b1;
        rst_n = 1'b1;
        repeat (40) @(negedge clk);

        $display("%0s starts", test_name);
        if (test_name == "workload")
            run_workload;
        else if (test_name == "links")
            run_links;
        else if (test_name == "resets")
            run_resets;
        else if (test_name == "mbist")
            run_mbist;
        else if (test_name == "mbist_fault")
            run_mbist_fault;
        else if (test_name == "ahb")
            run_ahb;
        else if (test_name == "hazards")
            run_hazards;
        else if (test_name == "random")
            run_random;
        else begin
            $display("BENCH FAIL unknown test %0s", test_name);
            $finish(0);
        end
        repeat (10) @(negedge clk);
        if (failures != 0)
            $display("BENCH FAIL: %0d checks failed in %0s", failures, test_name);
        else
            $display("BENCH PASS");
        $finish(0);
    end

endmodule
