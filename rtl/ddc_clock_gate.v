module ddc_clock_gate (
    input  wire clk,
    input  wire rst,
    input  wire enable,
    input  wire test_mode,
    output wire clk_gated
);

    // held open during reset so that the flops behind the gate see the reset
    reg enable_q;

    always @(posedge clk) begin
        enable_q <= enable | rst;
    end

    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable_q),
        .SE   (test_mode),
        .GCLK (clk_gated)
    );

endmodule
