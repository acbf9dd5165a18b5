module ddc_exchange #(
    parameter NEIGHBOURS_ONLY = 0,
    parameter IN_WIDTH = (NEIGHBOURS_ONLY != 0) ? 64 : 96
) (
    input  wire                  clk,
    input  wire [127:0]          lane_out,
    output wire [4*IN_WIDTH-1:0] lane_in,
    output wire [127:0]          sent
);

    // the corrected-vector network carries relative lanes 1 and 3 only
    localparam [2:0] RELATIVE_MASK = (NEIGHBOURS_ONLY != 0) ? 3'b101 : 3'b111;

    function integer position;
        input integer relative;
        integer index;
        begin
            position = 0;
            for (index = 1; index < relative; index = index + 1)
                if (RELATIVE_MASK[index-1])
                    position = position + 1;
        end
    endfunction

    // first hop, placed below the sending lane, kept apart from the wrapped copies
    // that take the same slot straight from the lane
    reg [127:0] send_q;

    (* keep *)
    always @(posedge clk) begin
        send_q <= lane_out;
    end

    assign sent = send_q;

    // second hop, placed below the receiving lane
    genvar lane;
    genvar relative;
    genvar slot;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : to_lane
            for (relative = 1; relative < 4; relative = relative + 1) begin : from_relative
                if (RELATIVE_MASK[relative-1]) begin : used
                    localparam SOURCE = (lane + relative) % 4;
                    localparam WRAPS = (lane + relative) >= 4;
                    localparam BASE = IN_WIDTH*lane + 32*position(relative);

                    for (slot = 0; slot < 2; slot = slot + 1) begin : to_slot
                        wire [15:0] source_value;
                        reg  [15:0] hold_q;

                        // a wrapping source holds the next stream samples in the opposite
                        // slot, and its next-cycle slot 0 skips the first hop to catch up.
                        if (!WRAPS) begin : direct
                            assign source_value = send_q[32*SOURCE + 16*slot +: 16];
                        end else if (slot == 0) begin : swapped
                            assign source_value = send_q[32*SOURCE + 16 +: 16];
                        end else begin : next_cycle
                            assign source_value = lane_out[32*SOURCE +: 16];
                        end

                        // keep each copy apart, or synthesis merges the copies of one source
                        (* keep *)
                        always @(posedge clk) begin
                            hold_q <= source_value;
                        end

                        assign lane_in[BASE + 16*slot +: 16] = hold_q;
                    end
                end
            end
        end
    endgenerate

endmodule
