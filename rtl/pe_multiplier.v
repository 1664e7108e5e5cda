// First half of the 16x16 multiply: partial products reduced to a carry-save pair
//
// The 16 partial-product rows are reduced by 3:2 carry-save adders in six levels
// (16, 11, 8, 6, 4, 3, 2 rows), so that sum + carry is the product modulo 2^32.
// Signed operands use the modified Baugh-Wooley form, which inverts the partial
// products that hold exactly one sign bit and adds 2^16 + 2^31.
module pe_multiplier (
    input  wire [15:0] multiplicand,
    input  wire [15:0] multiplier,
    input  wire        signed_mode,
    output wire [31:0] sum,
    output wire [31:0] carry
);

    // partial-product rows
    wire [31:0] row [0:15];

    genvar index;

    generate
        for (index = 1; index < 15; index = index + 1) begin : g_row
            wire [15:0] bits;

            assign bits[14:0] = multiplicand[14:0] & {15{multiplier[index]}};
            assign bits[15] = (multiplicand[15] & multiplier[index]) ^ signed_mode;
            assign row[index] = {16'b0, bits} << index;
        end
    endgenerate

    // the Baugh-Wooley constant takes the free bit 16 of row 0 and bit 31 of row 15
    wire [14:0] first_low;
    wire        first_sign;
    wire [14:0] last_low;
    wire        last_sign;

    assign first_low = multiplicand[14:0] & {15{multiplier[0]}};
    assign first_sign = (multiplicand[15] & multiplier[0]) ^ signed_mode;
    assign row[0] = {15'b0, signed_mode, first_sign, first_low};

    assign last_low = (multiplicand[14:0] & {15{multiplier[15]}}) ^ {15{signed_mode}};
    assign last_sign = multiplicand[15] & multiplier[15];
    assign row[15] = {signed_mode, last_sign, last_low, 15'b0};

    // carry-save tree
    wire [31:0] sum_1_0;
    wire [31:0] carry_1_0;
    wire [31:0] sum_1_1;
    wire [31:0] carry_1_1;
    wire [31:0] sum_1_2;
    wire [31:0] carry_1_2;
    wire [31:0] sum_1_3;
    wire [31:0] carry_1_3;
    wire [31:0] sum_1_4;
    wire [31:0] carry_1_4;
    wire [31:0] sum_2_0;
    wire [31:0] carry_2_0;
    wire [31:0] sum_2_1;
    wire [31:0] carry_2_1;
    wire [31:0] sum_2_2;
    wire [31:0] carry_2_2;
    wire [31:0] sum_3_0;
    wire [31:0] carry_3_0;
    wire [31:0] sum_3_1;
    wire [31:0] carry_3_1;
    wire [31:0] sum_4_0;
    wire [31:0] carry_4_0;
    wire [31:0] sum_4_1;
    wire [31:0] carry_4_1;
    wire [31:0] sum_5_0;
    wire [31:0] carry_5_0;

    // level 1
    pe_carry_save u_level_1_0 (
        .in_a(row[0]),
        .in_b(row[1]),
        .in_c(row[2]),
        .sum(sum_1_0),
        .carry(carry_1_0)
    );

    pe_carry_save u_level_1_1 (
        .in_a(row[3]),
        .in_b(row[4]),
        .in_c(row[5]),
        .sum(sum_1_1),
        .carry(carry_1_1)
    );

    pe_carry_save u_level_1_2 (
        .in_a(row[6]),
        .in_b(row[7]),
        .in_c(row[8]),
        .sum(sum_1_2),
        .carry(carry_1_2)
    );

    pe_carry_save u_level_1_3 (
        .in_a(row[9]),
        .in_b(row[10]),
        .in_c(row[11]),
        .sum(sum_1_3),
        .carry(carry_1_3)
    );

    pe_carry_save u_level_1_4 (
        .in_a(row[12]),
        .in_b(row[13]),
        .in_c(row[14]),
        .sum(sum_1_4),
        .carry(carry_1_4)
    );

    // level 2
    pe_carry_save u_level_2_0 (
        .in_a(sum_1_0),
        .in_b(carry_1_0),
        .in_c(sum_1_1),
        .sum(sum_2_0),
        .carry(carry_2_0)
    );

    pe_carry_save u_level_2_1 (
        .in_a(carry_1_1),
        .in_b(sum_1_2),
        .in_c(carry_1_2),
        .sum(sum_2_1),
        .carry(carry_2_1)
    );

    pe_carry_save u_level_2_2 (
        .in_a(sum_1_3),
        .in_b(carry_1_3),
        .in_c(sum_1_4),
        .sum(sum_2_2),
        .carry(carry_2_2)
    );

    // level 3
    pe_carry_save u_level_3_0 (
        .in_a(sum_2_0),
        .in_b(carry_2_0),
        .in_c(sum_2_1),
        .sum(sum_3_0),
        .carry(carry_3_0)
    );

    pe_carry_save u_level_3_1 (
        .in_a(carry_2_1),
        .in_b(sum_2_2),
        .in_c(carry_2_2),
        .sum(sum_3_1),
        .carry(carry_3_1)
    );

    // level 4
    pe_carry_save u_level_4_0 (
        .in_a(sum_3_0),
        .in_b(carry_3_0),
        .in_c(sum_3_1),
        .sum(sum_4_0),
        .carry(carry_4_0)
    );

    pe_carry_save u_level_4_1 (
        .in_a(carry_3_1),
        .in_b(carry_1_4),
        .in_c(row[15]),
        .sum(sum_4_1),
        .carry(carry_4_1)
    );

    // level 5
    pe_carry_save u_level_5_0 (
        .in_a(sum_4_0),
        .in_b(carry_4_0),
        .in_c(sum_4_1),
        .sum(sum_5_0),
        .carry(carry_5_0)
    );

    // level 6
    pe_carry_save u_level_6_0 (
        .in_a(sum_5_0),
        .in_b(carry_5_0),
        .in_c(carry_4_1),
        .sum(sum),
        .carry(carry)
    );

endmodule
