module first_one #(
    parameter WIDTH = 128
) (
    input  wire [WIDTH-1:0] bits,
    output wire             any,
    output wire [7:0]       index
);

    // balanced tree over 256 leaves, lowest index wins
    wire [255:0] padded;

    generate
        if (WIDTH < 256) begin : fill
            assign padded = {{(256 - WIDTH){1'b0}}, bits};
        end else begin : full
            assign padded = bits;
        end
    endgenerate

    genvar l;
    genvar n;

    generate
        for (l = 1; l <= 8; l = l + 1) begin : level
            wire [(256 >> l) - 1:0]     found;
            wire [(256 >> l) * 8 - 1:0] place;

            for (n = 0; n < (256 >> l); n = n + 1) begin : node
                wire       low_found;
                wire       high_found;
                wire [7:0] low_place;
                wire [7:0] high_place;

                if (l == 1) begin : leaf
                    assign low_found  = padded[2 * n];
                    assign high_found = padded[2 * n + 1];
                    assign low_place  = 8'd0;
                    assign high_place = 8'd0;
                end else begin : inner
                    assign low_found  = level[l - 1].found[2 * n];
                    assign high_found = level[l - 1].found[2 * n + 1];
                    assign low_place  = level[l - 1].place[(2 * n) * 8 +: 8];
                    assign high_place = level[l - 1].place[(2 * n + 1) * 8 +: 8];
                end

                assign found[n]         = low_found || high_found;
                assign place[n * 8 +: 8] = low_found ? low_place : (high_place | (8'd1 << (l - 1)));
            end
        end
    endgenerate

    assign any   = level[8].found[0];
    assign index = level[8].place[7:0];

endmodule
