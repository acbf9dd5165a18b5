module ddc_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst
);

    // the only flops of the design with an asynchronous reset
    reg stage1_reg;
    reg stage2_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_reg <= 1'b1;
            stage2_reg <= 1'b1;
        end else begin
            stage1_reg <= 1'b0;
            stage2_reg <= stage1_reg;
        end
    end

    assign rst = stage2_reg;

endmodule
