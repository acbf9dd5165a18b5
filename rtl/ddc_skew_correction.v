module ddc_skew_correction (
    input  wire        clk,
    input  wire        word_on,
    input  wire [31:0] centre,
    input  wire [31:0] derivative,
    input  wire [15:0] skew,
    output reg  [31:0] corrected
);

    // own x from stage 9 to stage 14
    reg [31:0] delay_10;
    reg [31:0] delay_11;
    reg [31:0] delay_12;
    reg [31:0] delay_13;
    reg [31:0] delay_14;

    always @(posedge clk) begin
        delay_10 <= centre;
        delay_11 <= delay_10;
        delay_12 <= delay_11;
        delay_13 <= delay_12;
        delay_14 <= delay_13;
    end

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : lane_slot
            wire [15:0] x = delay_14[16*slot +: 16];
            wire [17:0] product;

            // p = (skew * d + 2^12) >>> 13, since d is a quarter of the derivative
            ddc_multiplier #(
                .A_WIDTH   (16),
                .A_SIGNED  (1),
                .B_WIDTH   (16),
                .B_SIGNED  (1),
                .ADDEND    (4096),
                .SHIFT     (13),
                .OUT_WIDTH (18),
                .SATURATE  (0)
            ) u_skew (
                .clk     (clk),
                .a       (derivative[16*slot +: 16]),
                .b       (skew),
                .negate  (1'b0),
                .product (product)
            );

            // y = sat16(x - p)
            wire [18:0] difference;
            wire [15:0] limited;

            ddc_prefix_adder #(
                .WIDTH    (19)
            ) u_subtract (
                .a        ({{3{x[15]}}, x}),
                .b        (~{product[17], product}),
                .carry_in (1'b1),
                .sum      (difference)
            );

            ddc_saturate #(
                .IN_WIDTH  (19),
                .OUT_WIDTH (16)
            ) u_saturate (
                .value  (difference),
                .result (limited)
            );

            always @(posedge clk) begin
                corrected[16*slot +: 16] <= word_on ? limited : 16'd0;
            end
        end
    endgenerate

endmodule
