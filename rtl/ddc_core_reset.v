module ddc_core_reset #(
    parameter UNITS = 6
) (
    input  wire             clk,
    input  wire             rst_n,
    output wire             early,
    output wire             lane_source,
    output wire [UNITS-1:0] unit_reset,
    output wire             in_reset
);

    wire synchronized;

    ddc_reset_sync u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (synchronized)
    );

    // the lanes register ctl_rst once more inside, so the top's own copies sit one
    // stage deeper than ctl_rst and every level leaves reset on the same edge.
    reg pipe_q;
    reg middle_q;
    reg state_q;

    always @(posedge clk) begin
        pipe_q <= synchronized;
        middle_q <= pipe_q;
        state_q <= synchronized | pipe_q | middle_q;
    end

    assign early = synchronized;
    assign lane_source = pipe_q;
    assign in_reset = state_q;

    genvar unit;
    generate
        for (unit = 0; unit < UNITS; unit = unit + 1) begin : copy
            reg reset_q;

            // one copy for each region of the south band and the west block
            (* keep *)
            always @(posedge clk) begin
                reset_q <= middle_q;
            end

            assign unit_reset[unit] = reset_q;
        end
    endgenerate

endmodule
