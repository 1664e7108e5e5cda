// Behavioural flop with asynchronous reset and set and an inverted output
module DFFASRHQNx1_ASAP7_75t_R (
    output wire QN,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    input  wire CLK
);

    reg state;

    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!RESETN)
            state <= 1'b0;
        else if (!SETN)
            state <= 1'b1;
        else
            state <= D;

    assign QN = ~state;

endmodule
