module ddc_saturate #(
    parameter IN_WIDTH = 17,
    parameter OUT_WIDTH = 16
) (
    input  wire [IN_WIDTH-1:0]  value,
    output wire [OUT_WIDTH-1:0] result
);

    localparam [OUT_WIDTH-1:0] POSITIVE_LIMIT = {1'b0, {(OUT_WIDTH-1){1'b1}}};
    localparam [OUT_WIDTH-1:0] NEGATIVE_LIMIT = {1'b1, {(OUT_WIDTH-2){1'b0}}, 1'b1};

    wire                    negative = value[IN_WIDTH-1];
    wire [IN_WIDTH-OUT_WIDTH:0] upper = value[IN_WIDTH-1:OUT_WIDTH-1];
    wire                    low_zero = ~|value[OUT_WIDTH-2:0];
    wire                    over_positive = ~negative & |upper;
    wire                    over_negative = negative & (~&upper | low_zero);

    // symmetric clamp to +-(2^(OUT_WIDTH-1) - 1)
    assign result = over_positive ? POSITIVE_LIMIT : over_negative ? NEGATIVE_LIMIT : value[OUT_WIDTH-1:0];

endmodule
