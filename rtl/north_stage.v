// Bus stage in the north channel above one PE
//
// Every stage registers the configuration request and the MBIST bus on their way
// east and hands them to its own PE, so that no top-level wire runs further than
// one PE along the strip. Answers travel back west the same way: each stage ORs
// its PE's answer into the registered answer of the stage east of it. While the
// MBIST bus is enabled no configuration answer can come, so the stage places its
// PE's fail flags in read-data bits 4*INDEX+3:4*INDEX instead.
module north_stage #(
    parameter INDEX = 0
) (
    input  wire        clk,
    input  wire        tree_rst_n,
    output wire        local_rst_n,

    input  wire        cfg_req_in,
    input  wire [2:0]  cfg_sel_in,
    input  wire        cfg_write_in,
    input  wire [10:0] cfg_addr_in,
    input  wire [31:0] cfg_wdata_in,
    output wire        cfg_req_out,
    output wire [2:0]  cfg_sel_out,
    output wire        cfg_write_out,
    output wire [10:0] cfg_addr_out,
    output wire [31:0] cfg_wdata_out,

    input  wire        answer_ack_in,
    input  wire        answer_error_in,
    input  wire [31:0] answer_rdata_in,
    input  wire        halted_in,
    output wire        answer_ack_out,
    output wire        answer_error_out,
    output wire [31:0] answer_rdata_out,
    output wire        halted_out,

    input  wire        mbist_en_in,
    input  wire        mbist_write_in,
    input  wire [7:0]  mbist_addr_in,
    input  wire        mbist_data_in,
    input  wire        mbist_check_in,
    input  wire        mbist_clear_in,
    output wire        mbist_en_out,
    output wire        mbist_write_out,
    output wire [7:0]  mbist_addr_out,
    output wire        mbist_data_out,
    output wire        mbist_check_out,
    output wire        mbist_clear_out,

    output wire        pe_cfg_req,
    input  wire        pe_cfg_ack,
    input  wire        pe_cfg_error,
    input  wire [31:0] pe_cfg_rdata,
    input  wire        pe_cfg_halted,
    input  wire [3:0]  pe_mbist_fail
);

    // reset flop of this PE and its gap
    reg rst_q;

    always @(posedge clk) begin
        rst_q <= tree_rst_n;
    end

    assign local_rst_n = rst_q;

    // request east
    reg        req_q;
    reg        pe_req_q;
    reg [2:0]  sel_q;
    reg        write_q;
    reg [10:0] addr_q;
    reg [31:0] wdata_q;

    always @(posedge clk) begin
        if (!rst_q) begin
            req_q <= 1'b0;
            pe_req_q <= 1'b0;
        end else begin
            req_q <= cfg_req_in;
            pe_req_q <= cfg_req_in & (cfg_sel_in == INDEX);
        end
    end

    always @(posedge clk) begin
        sel_q <= cfg_sel_in;
        write_q <= cfg_write_in;
        addr_q <= cfg_addr_in;
        wdata_q <= cfg_wdata_in;
    end

    assign cfg_req_out = req_q;
    assign cfg_sel_out = sel_q;
    assign cfg_write_out = write_q;
    assign cfg_addr_out = addr_q;
    assign cfg_wdata_out = wdata_q;
    assign pe_cfg_req = pe_req_q;

    // MBIST bus east
    reg       mbist_en_q;
    reg       mbist_write_q;
    reg [7:0] mbist_addr_q;
    reg       mbist_data_q;
    reg       mbist_check_q;
    reg       mbist_clear_q;

    always @(posedge clk) begin
        if (!rst_q) begin
            mbist_en_q <= 1'b0;
            mbist_check_q <= 1'b0;
            mbist_clear_q <= 1'b0;
        end else begin
            mbist_en_q <= mbist_en_in;
            mbist_check_q <= mbist_check_in;
            mbist_clear_q <= mbist_clear_in;
        end
    end

    always @(posedge clk) begin
        mbist_write_q <= mbist_write_in;
        mbist_addr_q <= mbist_addr_in;
        mbist_data_q <= mbist_data_in;
    end

    assign mbist_en_out = mbist_en_q;
    assign mbist_write_out = mbist_write_q;
    assign mbist_addr_out = mbist_addr_q;
    assign mbist_data_out = mbist_data_q;
    assign mbist_check_out = mbist_check_q;
    assign mbist_clear_out = mbist_clear_q;

    // answers west
    wire [31:0] fail_field;
    reg         ack_q;
    reg         error_q;
    reg  [31:0] rdata_q;
    reg         halted_q;

    assign fail_field = mbist_en_q ? ({28'd0, pe_mbist_fail} << (4 * INDEX)) : 32'd0;

    always @(posedge clk) begin
        if (!rst_q)
            ack_q <= 1'b0;
        else
            ack_q <= answer_ack_in | pe_cfg_ack;
    end

    always @(posedge clk) begin
        error_q <= answer_error_in | (pe_cfg_error & pe_cfg_ack);
        rdata_q <= answer_rdata_in | pe_cfg_rdata | fail_field;
        halted_q <= halted_in & pe_cfg_halted;
    end

    assign answer_ack_out = ack_q;
    assign answer_error_out = error_q;
    assign answer_rdata_out = rdata_q;
    assign halted_out = halted_q;

endmodule
