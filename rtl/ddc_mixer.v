module ddc_mixer (
    input  wire        clk,
    input  wire        word_on,
    input  wire [31:0] corrected,
    input  wire [15:0] sine_index,
    input  wire [15:0] cosine_index,
    input  wire [1:0]  sine_negative,
    input  wire [1:0]  cosine_negative,
    output reg  [31:0] corrected_16,
    output reg  [63:0] baseband
);

    `include "ddc_sine_table.vh"

    function [256*15-1:0] sine_table;
        input integer entries;
        integer index;
        /* verilator lint_off UNUSEDSIGNAL */
        reg [31:0] value;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            sine_table = {(256*15){1'b0}};
            for (index = 0; index < entries; index = index + 1) begin
                value = quarter_sine(index);
                sine_table = sine_table | ({{(256*15-15){1'b0}}, value[14:0]} << (15*index));
            end
        end
    endfunction

    localparam [256*15-1:0] SINE = sine_table(256);

    always @(posedge clk) begin
        corrected_16 <= corrected;
    end

    wire [63:0] mixed;

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : lane_slot
            // stage 16: table magnitudes, the signs go to the negate inputs (Q is -(y*sin))
            reg [14:0] sine_magnitude;
            reg [14:0] cosine_magnitude;
            reg        sine_flip;
            reg        cosine_flip;

            always @(posedge clk) begin
                sine_magnitude <= SINE[15*sine_index[8*slot +: 8] +: 15];
                cosine_magnitude <= SINE[15*cosine_index[8*slot +: 8] +: 15];
                sine_flip <= ~sine_negative[slot];
                cosine_flip <= cosine_negative[slot];
            end

            // stages 17 and 18: I = y*cos and Q = -(y*sin), rounded and shifted by 15
            wire [16:0] in_phase;
            wire [16:0] quadrature;

            ddc_multiplier #(
                .A_WIDTH   (15),
                .A_SIGNED  (0),
                .B_WIDTH   (16),
                .B_SIGNED  (1),
                .ADDEND    (16384),
                .SHIFT     (15),
                .OUT_WIDTH (17),
                .SATURATE  (0)
            ) u_in_phase (
                .clk     (clk),
                .a       (cosine_magnitude),
                .b       (corrected_16[16*slot +: 16]),
                .negate  (cosine_flip),
                .product (in_phase)
            );

            ddc_multiplier #(
                .A_WIDTH   (15),
                .A_SIGNED  (0),
                .B_WIDTH   (16),
                .B_SIGNED  (1),
                .ADDEND    (16384),
                .SHIFT     (15),
                .OUT_WIDTH (17),
                .SATURATE  (0)
            ) u_quadrature (
                .clk     (clk),
                .a       (sine_magnitude),
                .b       (corrected_16[16*slot +: 16]),
                .negate  (sine_flip),
                .product (quadrature)
            );

            // stage 19: saturate
            wire [15:0] in_phase_limited;
            wire [15:0] quadrature_limited;

            ddc_saturate #(
                .IN_WIDTH  (17),
                .OUT_WIDTH (16)
            ) u_in_phase_saturate (
                .value  (in_phase),
                .result (in_phase_limited)
            );

            ddc_saturate #(
                .IN_WIDTH  (17),
                .OUT_WIDTH (16)
            ) u_quadrature_saturate (
                .value  (quadrature),
                .result (quadrature_limited)
            );

            reg [31:0] pair;

            always @(posedge clk) begin
                pair <= word_on ? {quadrature_limited, in_phase_limited} : 32'd0;
            end

            assign mixed[32*slot +: 32] = pair;
        end
    endgenerate

    // stage 20: {Q1, I1, Q0, I0}
    always @(posedge clk) begin
        baseband <= mixed;
    end

endmodule
