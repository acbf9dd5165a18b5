module ddc_csa_tree #(
    parameter WIDTH = 32,
    parameter ROWS = 9,
    parameter OUT_ROWS = 2
) (
    input  wire [ROWS*WIDTH-1:0]     rows_in,
    output wire [OUT_ROWS*WIDTH-1:0] rows_out
);

    function integer groups_for;
        input integer count;
        begin
            if (count <= OUT_ROWS)
                groups_for = 0;
            else if (count / 3 < count - OUT_ROWS)
                groups_for = count / 3;
            else
                groups_for = count - OUT_ROWS;
        end
    endfunction

    function integer rows_at;
        input integer level;
        integer step;
        begin
            rows_at = ROWS;
            for (step = 0; step < level; step = step + 1)
                rows_at = rows_at - groups_for(rows_at);
        end
    endfunction

    function integer level_count;
        input integer limit;
        integer step;
        begin
            level_count = 0;
            for (step = 0; step < 64; step = step + 1)
                if (rows_at(step) > limit)
                    level_count = step + 1;
        end
    endfunction

    localparam LEVELS = level_count(OUT_ROWS);
    localparam FINAL_ROWS = rows_at(LEVELS);

    // 3:2 levels, rows that do not fill a group pass to the next level
    genvar level;
    genvar group;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : reduce
            localparam COUNT = rows_at(level);

            wire [COUNT*WIDTH-1:0] rows;

            if (level == 0) begin : inputs
                assign rows = rows_in;
            end else begin : compress
                localparam ABOVE = rows_at(level - 1);
                localparam GROUPS = groups_for(ABOVE);

                for (group = 0; group < GROUPS; group = group + 1) begin : row
                    ddc_csa #(
                        .WIDTH (WIDTH)
                    ) u_csa (
                        .a     (reduce[level-1].rows[(3*group)*WIDTH +: WIDTH]),
                        .b     (reduce[level-1].rows[(3*group+1)*WIDTH +: WIDTH]),
                        .c     (reduce[level-1].rows[(3*group+2)*WIDTH +: WIDTH]),
                        .sum   (rows[(2*group)*WIDTH +: WIDTH]),
                        .carry (rows[(2*group+1)*WIDTH +: WIDTH])
                    );
                end

                if (ABOVE > 3 * GROUPS) begin : bypass
                    assign rows[COUNT*WIDTH-1:2*GROUPS*WIDTH] = reduce[level-1].rows[ABOVE*WIDTH-1:3*GROUPS*WIDTH];
                end
            end
        end

        if (FINAL_ROWS < OUT_ROWS) begin : pad
            assign rows_out[OUT_ROWS*WIDTH-1:FINAL_ROWS*WIDTH] = {((OUT_ROWS-FINAL_ROWS)*WIDTH){1'b0}};
        end
    endgenerate

    assign rows_out[FINAL_ROWS*WIDTH-1:0] = reduce[LEVELS].rows;

endmodule
