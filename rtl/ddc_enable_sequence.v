module ddc_enable_sequence #(
    parameter FLUSH_CYCLES = 24
) (
    input  wire clk,
    input  wire rst,
    input  wire enable,
    output reg  enabled,
    output wire gate_enable
);

    reg       enabled_previous;
    reg [4:0] flush_count;

    wire change = enabled ^ enabled_previous;

    always @(posedge clk) begin
        if (rst) begin
            enabled <= 1'b0;
            enabled_previous <= 1'b0;
            flush_count <= 5'd0;
        end else begin
            enabled <= enable;
            enabled_previous <= enabled;
            if (change)
                flush_count <= FLUSH_CYCLES - 1;
            else if (flush_count != 5'd0)
                flush_count <= flush_count - 5'd1;
        end
    end

    // opens at once, and closes only after the last enabled word has left the pipeline
    assign gate_enable = enabled | change | (flush_count != 5'd0);

endmodule
