module ddc_multiplier #(
    parameter A_WIDTH = 16,
    parameter A_SIGNED = 1,
    parameter B_WIDTH = 16,
    parameter B_SIGNED = 1,
    parameter ADDEND = 0,
    parameter SHIFT = 0,
    parameter OUT_WIDTH = 32,
    parameter SATURATE = 0
) (
    input  wire                 clk,
    input  wire [A_WIDTH-1:0]   a,
    input  wire [B_WIDTH-1:0]   b,
    input  wire                 negate,
    output reg  [OUT_WIDTH-1:0] product
);

    localparam A_EXT = A_WIDTH + (A_SIGNED ? 0 : 1);
    localparam B_EXT = B_WIDTH + (B_SIGNED ? 0 : 1);
    localparam DIGITS = (B_EXT + 1) / 2;
    localparam MULTIPLE = A_EXT + 1;
    localparam P_WIDTH = A_EXT + B_EXT;
    localparam ROWS = DIGITS + 1;
    localparam RESULT_WIDTH = P_WIDTH - SHIFT;
    localparam LAST_COLUMN = 2 * (DIGITS - 1);

    // sign-extension constant of every booth row plus the addend
    function [P_WIDTH-1:0] base_constant;
        input integer digits;
        reg [63:0] total;
        integer digit;
        begin
            total = ADDEND;
            for (digit = 0; digit < digits; digit = digit + 1)
                total = total - (64'd1 << (MULTIPLE - 1 + 2 * digit));
            base_constant = total[P_WIDTH-1:0];
        end
    endfunction

    localparam [P_WIDTH-1:0] CONSTANT_LOW = base_constant(DIGITS);
    localparam [P_WIDTH-1:0] CONSTANT_HIGH = CONSTANT_LOW + ({{(P_WIDTH-1){1'b0}}, 1'b1} << LAST_COLUMN);

    wire [A_EXT-1:0]    a_ext;
    wire [2*DIGITS:0]   b_ext;
    wire [MULTIPLE-1:0] a_once = {a_ext[A_EXT-1], a_ext};
    wire [MULTIPLE-1:0] a_twice = {a_ext, 1'b0};
    wire [DIGITS-1:0]   digit_negative;
    wire [ROWS*P_WIDTH-1:0] rows;

    // operands as signed numbers, b sign-extended to whole digits
    generate
        if (A_SIGNED) begin : a_signed
            assign a_ext = a;
        end else begin : a_unsigned
            assign a_ext = {1'b0, a};
        end

        if (2 * DIGITS == B_WIDTH) begin : b_even
            assign b_ext = {b, 1'b0};
        end else if (B_SIGNED) begin : b_signed
            assign b_ext = {{(2*DIGITS-B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};
        end else begin : b_unsigned
            assign b_ext = {{(2*DIGITS-B_WIDTH){1'b0}}, b, 1'b0};
        end
    endgenerate

    // radix-4 booth rows. A row holds its multiple with the sign bit inverted and the
    // constant row subtracts the offset this adds, so no row is sign-extended. The +1
    // of a negative digit sits in a free column of the next row.
    genvar digit;
    genvar column;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
            wire [2:0]          window = b_ext[2*digit+2:2*digit];
            wire                select_once = window[1] ^ window[0];
            wire                select_twice = (window[2] ^ window[1]) & ~select_once;
            wire [MULTIPLE-1:0] multiple = ({MULTIPLE{select_once}} & a_once) | ({MULTIPLE{select_twice}} & a_twice);
            wire [MULTIPLE-1:0] signed_multiple = multiple ^ {MULTIPLE{digit_negative[digit]}};
            wire [MULTIPLE-1:0] row_bits = {~signed_multiple[MULTIPLE-1], signed_multiple[MULTIPLE-2:0]};

            assign digit_negative[digit] = window[2] ^ negate;

            for (column = 0; column < P_WIDTH; column = column + 1) begin : place
                if (column >= 2 * digit && column < 2 * digit + MULTIPLE) begin : data
                    assign rows[digit*P_WIDTH + column] = row_bits[column - 2*digit];
                end else if (digit > 0 && column == 2 * digit - 2) begin : increment
                    assign rows[digit*P_WIDTH + column] = digit_negative[digit-1];
                end else begin : empty
                    assign rows[digit*P_WIDTH + column] = 1'b0;
                end
            end
        end

        // constant row, with the last digit's +1 folded in
        for (column = 0; column < P_WIDTH; column = column + 1) begin : constant_row
            if (CONSTANT_LOW[column] == CONSTANT_HIGH[column]) begin : fixed
                assign rows[DIGITS*P_WIDTH + column] = CONSTANT_LOW[column];
            end else if (CONSTANT_HIGH[column]) begin : follow
                assign rows[DIGITS*P_WIDTH + column] = digit_negative[DIGITS-1];
            end else begin : invert
                assign rows[DIGITS*P_WIDTH + column] = ~digit_negative[DIGITS-1];
            end
        end
    endgenerate

    wire [2*P_WIDTH-1:0] reduced;

    ddc_csa_tree #(
        .WIDTH    (P_WIDTH),
        .ROWS     (ROWS),
        .OUT_ROWS (2)
    ) u_tree (
        .rows_in  (rows),
        .rows_out (reduced)
    );

    reg [P_WIDTH-1:0] sum_row;
    reg [P_WIDTH-1:0] carry_row;

    always @(posedge clk) begin
        sum_row <= reduced[P_WIDTH-1:0];
        carry_row <= reduced[2*P_WIDTH-1:P_WIDTH];
    end

    // final carry-propagate add, the bits below SHIFT only carry into the result
    /* verilator lint_off UNUSEDSIGNAL */
    wire [P_WIDTH-1:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    ddc_prefix_adder #(
        .WIDTH    (P_WIDTH)
    ) u_adder (
        .a        (sum_row),
        .b        (carry_row),
        .carry_in (1'b0),
        .sum      (total)
    );

    wire [OUT_WIDTH-1:0] result;

    generate
        if (SATURATE) begin : clamp
            ddc_saturate #(
                .IN_WIDTH  (RESULT_WIDTH),
                .OUT_WIDTH (OUT_WIDTH)
            ) u_saturate (
                .value  (total[P_WIDTH-1:SHIFT]),
                .result (result)
            );
        end else if (RESULT_WIDTH >= OUT_WIDTH) begin : truncate
            assign result = total[SHIFT+OUT_WIDTH-1:SHIFT];
        end else begin : extend
            assign result = {{(OUT_WIDTH-RESULT_WIDTH){total[P_WIDTH-1]}}, total[P_WIDTH-1:SHIFT]};
        end
    endgenerate

    always @(posedge clk) begin
        product <= result;
    end

endmodule
