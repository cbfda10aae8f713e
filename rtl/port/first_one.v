module first_one #(
    parameter WIDTH = 128
) (
    input  wire [WIDTH-1:0] bits,
    input  wire [WIDTH-1:0] values,
    output wire             any,
    output wire [7:0]       index,
    output wire             value
);

    // balanced tree over 256 leaves, lowest index wins; the winner's value bit travels with it
    wire [255:0] padded;
    wire [255:0] padded_values;

    generate
        if (WIDTH < 256) begin : fill
            assign padded        = {{(256 - WIDTH){1'b0}}, bits};
            assign padded_values = {{(256 - WIDTH){1'b0}}, values};
        end else begin : full
            assign padded        = bits;
            assign padded_values = values;
        end
    endgenerate

    genvar l;
    genvar n;

    generate
        for (l = 1; l <= 8; l = l + 1) begin : level
            wire [(256 >> l) - 1:0]     found;
            wire [(256 >> l) - 1:0]     chosen;
            wire [(256 >> l) * 8 - 1:0] place;

            for (n = 0; n < (256 >> l); n = n + 1) begin : node
                wire       low_found;
                wire       high_found;
                wire       low_value;
                wire       high_value;
                wire [7:0] low_place;
                wire [7:0] high_place;

                if (l == 1) begin : leaf
                    assign low_found  = padded[2 * n];
                    assign high_found = padded[2 * n + 1];
                    assign low_value  = padded_values[2 * n];
                    assign high_value = padded_values[2 * n + 1];
                    assign low_place  = 8'd0;
                    assign high_place = 8'd0;
                end else begin : inner
                    assign low_found  = level[l - 1].found[2 * n];
                    assign high_found = level[l - 1].found[2 * n + 1];
                    assign low_value  = level[l - 1].chosen[2 * n];
                    assign high_value = level[l - 1].chosen[2 * n + 1];
                    assign low_place  = level[l - 1].place[(2 * n) * 8 +: 8];
                    assign high_place = level[l - 1].place[(2 * n + 1) * 8 +: 8];
                end

                assign found[n]         = low_found || high_found;
                assign chosen[n]        = low_found ? low_value : high_value;
                assign place[n * 8 +: 8] = low_found ? low_place : (high_place | (8'd1 << (l - 1)));
            end
        end
    endgenerate

    assign any   = level[8].found[0];
    assign index = level[8].place[7:0];
    assign value = level[8].chosen[0];

endmodule
