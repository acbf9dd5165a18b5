module ddc_offset_gain (
    input  wire        clk,
    input  wire [23:0] samples,
    input  wire [11:0] offset,
    input  wire [15:0] gain,
    output wire [31:0] corrected
);

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : lane_slot
            wire [11:0] sample = samples[12*slot +: 12];
            wire [12:0] difference;

            ddc_prefix_adder #(
                .WIDTH    (13)
            ) u_subtract (
                .a        ({sample[11], sample}),
                .b        (~{offset[11], offset}),
                .carry_in (1'b1),
                .sum      (difference)
            );

            reg [12:0] offset_removed;

            always @(posedge clk) begin
                offset_removed <= difference;
            end

            // x = sat16((o * gain + 2^11) >>> 12)
            ddc_multiplier #(
                .A_WIDTH   (16),
                .A_SIGNED  (0),
                .B_WIDTH   (13),
                .B_SIGNED  (1),
                .ADDEND    (2048),
                .SHIFT     (12),
                .OUT_WIDTH (16),
                .SATURATE  (1)
            ) u_gain (
                .clk     (clk),
                .a       (gain),
                .b       (offset_removed),
                .negate  (1'b0),
                .product (corrected[16*slot +: 16])
            );
        end
    endgenerate

endmodule
