// IEEE 1149.1 TAP with IDCODE, BYPASS and the two MBIST registers
//
// The controller, the instruction register, the MBIST request and tdo are reset
// asynchronously by tap_rst_n. All data registers share one 35-bit shift register
// whose length follows the instruction. tdo is a rising-edge flop loaded with the
// next bit 0 of the register being captured or shifted, so the pin retiming flop
// on the falling edge shows each bit half a cycle before the host samples it.
module jtag_tap (
    input  wire        tck,
    input  wire        tap_rst_n,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,

    output wire        mbist_request,
    input  wire        mbist_busy,
    input  wire        mbist_done,
    input  wire        mbist_refused,
    input  wire [31:0] mbist_fail
);

    localparam [31:0] IDCODE_VALUE = 32'h20008001;

    localparam [3:0] CODE_IDCODE = 4'b0001;
    localparam [3:0] CODE_MBIST_CTRL = 4'b1000;
    localparam [3:0] CODE_MBIST_STATUS = 4'b1001;

    localparam [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam [3:0] RUN_TEST_IDLE = 4'd1;
    localparam [3:0] SELECT_DR = 4'd2;
    localparam [3:0] CAPTURE_DR = 4'd3;
    localparam [3:0] SHIFT_DR = 4'd4;
    localparam [3:0] EXIT1_DR = 4'd5;
    localparam [3:0] PAUSE_DR = 4'd6;
    localparam [3:0] EXIT2_DR = 4'd7;
    localparam [3:0] UPDATE_DR = 4'd8;
    localparam [3:0] SELECT_IR = 4'd9;
    localparam [3:0] CAPTURE_IR = 4'd10;
    localparam [3:0] SHIFT_IR = 4'd11;
    localparam [3:0] EXIT1_IR = 4'd12;
    localparam [3:0] PAUSE_IR = 4'd13;
    localparam [3:0] EXIT2_IR = 4'd14;
    localparam [3:0] UPDATE_IR = 4'd15;

    // MBIST status from clk
    wire [34:0] status;
    wire [34:0] status_sync;

    assign status = {mbist_fail, mbist_refused, mbist_done, mbist_busy};

    genvar i;
    generate
        for (i = 0; i < 35; i = i + 1) begin : status_bit
            sync_2ff u_sync (
                .clk(tck),
                .d(status[i]),
                .q(status_sync[i])
            );
        end
    endgenerate

    // controller
    reg [3:0] state;
    reg [3:0] state_next;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
            default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    // instruction decode
    reg [3:0] ir;
    wire      select_idcode;
    wire      select_ctrl;
    wire      select_status;

    assign select_idcode = ir == CODE_IDCODE;
    assign select_ctrl = ir == CODE_MBIST_CTRL;
    assign select_status = ir == CODE_MBIST_STATUS;

    // shift registers
    reg  [3:0]  ir_shift;
    reg  [34:0] dr_shift;
    reg         request_q;
    wire [3:0]  ir_shift_next;
    wire [34:0] dr_capture;
    wire [34:0] dr_shifted;
    wire [34:0] dr_shift_next;

    assign ir_shift_next = (state == CAPTURE_IR) ? 4'b0101 : ((state == SHIFT_IR) ? {tdi, ir_shift[3:1]} : ir_shift);

    assign dr_capture = select_status ? status_sync : (select_idcode ? {3'd0, IDCODE_VALUE} : {34'd0, select_ctrl & request_q});

    assign dr_shifted = select_status ? {tdi, dr_shift[34:1]} : (select_idcode ? {dr_shift[34:32], tdi, dr_shift[31:1]} : {dr_shift[34:1], tdi});

    assign dr_shift_next = (state == CAPTURE_DR) ? dr_capture : ((state == SHIFT_DR) ? dr_shifted : dr_shift);

    always @(posedge tck) begin
        ir_shift <= ir_shift_next;
        dr_shift <= dr_shift_next;
    end

    // state, instruction, MBIST request and tdo
    reg tdo_q;

    always @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            state <= TEST_LOGIC_RESET;
            ir <= CODE_IDCODE;
            request_q <= 1'b0;
            tdo_q <= 1'b0;
        end else begin
            state <= state_next;
            if (state == TEST_LOGIC_RESET)
                ir <= CODE_IDCODE;
            else if (state == UPDATE_IR)
                ir <= ir_shift;
            if (state == TEST_LOGIC_RESET)
                request_q <= 1'b0;
            else if ((state == UPDATE_DR) & select_ctrl)
                request_q <= dr_shift[0];
            if ((state == CAPTURE_IR) | (state == SHIFT_IR))
                tdo_q <= ir_shift_next[0];
            else if ((state == CAPTURE_DR) | (state == SHIFT_DR))
                tdo_q <= dr_shift_next[0];
        end
    end

    assign tdo = tdo_q;
    assign mbist_request = request_q;

endmodule
