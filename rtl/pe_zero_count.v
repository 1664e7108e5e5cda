// Leading-zero count of a 32-bit word, 32 for zero, as a five-level tree
module pe_zero_count (
    input  wire [31:0] value,
    output wire [5:0]  count
);

    // pairs of bits
    wire [15:0] zero_2;
    wire [15:0] count_2;

    genvar group;

    generate
        for (group = 0; group < 16; group = group + 1) begin : g_pair
            assign zero_2[group] = ~(value[2 * group + 1] | value[2 * group]);
            assign count_2[group] = ~value[2 * group + 1];
        end
    endgenerate

    // merge upper and lower halves at each level
    wire [7:0]  zero_4;
    wire [15:0] count_4;

    generate
        for (group = 0; group < 8; group = group + 1) begin : g_quad
            assign zero_4[group] = zero_2[2 * group + 1] & zero_2[2 * group];
            assign count_4[2 * group + 1] = zero_2[2 * group + 1];
            assign count_4[2 * group] = zero_2[2 * group + 1] ? count_2[2 * group] : count_2[2 * group + 1];
        end
    endgenerate

    wire [3:0]  zero_8;
    wire [11:0] count_8;

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_byte
            assign zero_8[group] = zero_4[2 * group + 1] & zero_4[2 * group];
            assign count_8[3 * group + 2] = zero_4[2 * group + 1];
            assign count_8[3 * group + 1 -: 2] = zero_4[2 * group + 1] ? count_4[4 * group + 1 -: 2] : count_4[4 * group + 3 -: 2];
        end
    endgenerate

    wire [1:0] zero_16;
    wire [7:0] count_16;

    generate
        for (group = 0; group < 2; group = group + 1) begin : g_half
            assign zero_16[group] = zero_8[2 * group + 1] & zero_8[2 * group];
            assign count_16[4 * group + 3] = zero_8[2 * group + 1];
            assign count_16[4 * group + 2 -: 3] = zero_8[2 * group + 1] ? count_8[6 * group + 2 -: 3] : count_8[6 * group + 5 -: 3];
        end
    endgenerate

    wire       zero_32;
    wire [4:0] count_32;

    assign zero_32 = zero_16[1] & zero_16[0];
    assign count_32[4] = zero_16[1];
    assign count_32[3:0] = zero_16[1] ? count_16[3:0] : count_16[7:4];

    // an all-zero word leaves 31 in the tree, so force 32
    assign count = {zero_32, count_32 & {5{~zero_32}}};

endmodule
