module ddc_exchange #(
    parameter NEIGHBOURS_ONLY = 0,
    parameter IN_WIDTH = (NEIGHBOURS_ONLY != 0) ? 64 : 96
) (
    input  wire                  clk,
    input  wire [127:0]          lane_out,
    // lane 3 is never a wrapping source
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]           lane_next,
    /* verilator lint_on UNUSEDSIGNAL */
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

    // first hop, placed below the sending lane
    reg [127:0] send_q;

    (* keep *)
    always @(posedge clk) begin
        send_q <= lane_out;
    end

    assign sent = send_q;

    // wrapped slot, first hop below the sending lane
    // The lane sends its next slot 0 a cycle early on lane_next, so that no path runs
    // from a lane pin to a register below another lane. Only lanes 0 to 2 wrap.
    wire [47:0] next_q;

    genvar lane;
    genvar relative;
    genvar slot;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : from_lane
            reg [15:0] early_q;

            (* keep *)
            always @(posedge clk) begin
                early_q <= lane_next[16*lane +: 16];
            end

            assign next_q[16*lane +: 16] = early_q;
        end
    endgenerate

    // second hop, placed below the receiving lane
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
                        // slot, and its next-cycle slot 0 comes from lane_next
                        if (!WRAPS) begin : direct
                            assign source_value = send_q[32*SOURCE + 16*slot +: 16];
                        end else if (slot == 0) begin : swapped
                            assign source_value = send_q[32*SOURCE + 16 +: 16];
                        end else begin : next_cycle
                            assign source_value = next_q[16*SOURCE +: 16];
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
