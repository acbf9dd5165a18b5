`timescale 1ns/1ps

// behaviour of the two kit cells that the RTL instantiates, for the project's own simulations

module ICGx2_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] mem [0:255];

    // a write replaces the word; the kit's own model ORs it into the old contents
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

endmodule
