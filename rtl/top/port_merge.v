module port_merge #(
    parameter WIDTH   = 8,
    parameter AT_EXIT = 1
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               enable,
    input  wire [3:0]         in_valid,
    input  wire [4*WIDTH-1:0] in_data,
    output wire [3:0]         in_ready,
    output wire               out_valid,
    output wire [1:0]         out_port,
    output wire [WIDTH-1:0]   out_data,
    input  wire               out_ready
);

    // round robin from the port after the last one served
    function [3:0] round_robin;
        input [3:0] valid;
        input [1:0] last;
        reg   [1:0] start;
        reg   [7:0] twice;
        reg   [3:0] rotated;
        reg   [3:0] first;
        reg   [7:0] spread;
        begin
            start       = last + 2'd1;
            twice       = {valid, valid};
            rotated     = twice[{1'b0, start} +: 4];
            first       = rotated & ~(rotated - 4'd1);
            spread      = {4'b0000, first} << start;
            round_robin = spread[3:0] | spread[7:4];
        end
    endfunction

    function [1:0] port_of;
        input [3:0] one_hot;
        begin
            port_of = {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
        end
    endfunction

    function [WIDTH-1:0] select;
        input [3:0]         one_hot;
        input [4*WIDTH-1:0] words;
        begin
            select = ({WIDTH{one_hot[0]}} & words[0*WIDTH +: WIDTH])
                   | ({WIDTH{one_hot[1]}} & words[1*WIDTH +: WIDTH])
                   | ({WIDTH{one_hot[2]}} & words[2*WIDTH +: WIDTH])
                   | ({WIDTH{one_hot[3]}} & words[3*WIDTH +: WIDTH]);
        end
    endfunction

    reg [1:0] last_port;

    genvar port;

    generate
        if (AT_EXIT) begin : g_exit
            // a partition's message is accepted only in the cycle after it leaves the block, so
            // that the partition counts it as sent once it is at the pins; a copy in the strip
            // beside the partition feeds the round robin, and since the message stays on the
            // partition's pins until it is accepted, it is copied once
            reg  [3:0]         held;
            reg  [3:0]         owned;
            reg  [3:0]         released;
            reg                word_valid;
            reg  [1:0]         word_port;
            reg  [WIDTH-1:0]   word_data;
            wire [4*WIDTH-1:0] copies;
            wire               word_clk;

            // the chosen port does not depend on out_ready, which only gates the load
            wire [3:0] chosen = round_robin(held, last_port);
            wire       room   = enable & (~word_valid | out_ready);
            wire [3:0] take   = chosen & {4{room}};
            wire       taken  = |take;

            for (port = 0; port < 4; port = port + 1) begin : g_copy
                wire             copy_clk;
                wire             copy_load = enable & in_valid[port] & ~owned[port];
                reg  [WIDTH-1:0] copy;

                clock_gate u_copy_gate (
                    .clk       (clk),
                    .enable    (copy_load),
                    .scan_en   (scan_en),
                    .gated_clk (copy_clk)
                );

                always @(posedge copy_clk) begin
                    copy <= in_data[port*WIDTH +: WIDTH];
                end

                always @(posedge clk) begin
                    if (!rst_n) begin
                        held[port] <= 1'b0;
                        owned[port] <= 1'b0;
                        released[port] <= 1'b0;
                    end else begin
                        if (copy_load) begin
                            held[port] <= 1'b1;
                            owned[port] <= 1'b1;
                        end else begin
                            if (take[port]) begin
                                held[port] <= 1'b0;
                            end
                            if (released[port]) begin
                                owned[port] <= 1'b0;
                            end
                        end
                        released[port] <= word_valid & out_ready & (word_port == port);
                    end
                end

                assign copies[port*WIDTH +: WIDTH] = copy;
            end

            assign in_ready = released;

            always @(posedge clk) begin
                if (!rst_n) begin
                    last_port <= 2'd0;
                    word_valid <= 1'b0;
                end else begin
                    if (taken) begin
                        last_port <= port_of(chosen);
                    end
                    if (room) begin
                        word_valid <= taken;
                    end
                end
            end

            // the word is cleared in reset too, so that no payload pin is unknown after it
            clock_gate u_word_gate (
                .clk       (clk),
                .enable    (taken | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always @(posedge word_clk) begin
                if (!rst_n) begin
                    word_port <= 2'd0;
                    word_data <= {WIDTH{1'b0}};
                end else begin
                    word_port <= port_of(chosen);
                    word_data <= select(chosen, copies);
                end
            end

            assign out_valid = word_valid;
            assign {out_port, out_data} = {word_port, word_data};
        end else begin : g_every
            // the output is taken in every cycle in which it is valid, and out_ready is not read;
            // one register stage for each partition, placed in the strip beside it, so that the
            // wire from the partition ends at a register and the round robin starts from registers
            reg  [3:0]         near_ready;
            wire [3:0]         near_valid;
            wire [4*WIDTH-1:0] near_data;
            reg                valid_q;
            reg  [WIDTH+1:0]   word_q;
            wire               word_clk;

            for (port = 0; port < 4; port = port + 1) begin : g_near
                skid_buffer #(
                    .WIDTH (WIDTH)
                ) u_near (
                    .clk           (clk),
                    .rst_n         (rst_n),
                    .scan_en       (scan_en),
                    .enable        (enable),
                    .up_valid      (in_valid[port]),
                    .up_data       (in_data[port*WIDTH +: WIDTH]),
                    .up_ready      (in_ready[port]),
                    .up_ready_next (),
                    .down_valid    (near_valid[port]),
                    .down_data     (near_data[port*WIDTH +: WIDTH]),
                    .down_ready    (near_ready[port])
                );
            end

            wire [3:0] accept      = near_valid & near_ready;
            wire       accepted    = |accept;
            wire [1:0] search_base = accepted ? port_of(accept) : last_port;

            // ready is registered, so the next port is chosen a cycle ahead
            always @(posedge clk) begin
                if (!rst_n) begin
                    near_ready <= 4'b0000;
                    last_port <= 2'd0;
                    valid_q <= 1'b0;
                end else begin
                    near_ready <= round_robin(near_valid, search_base) & {4{enable}};
                    last_port <= search_base;
                    valid_q <= accepted;
                end
            end

            clock_gate u_word_gate (
                .clk       (clk),
                .enable    (accepted | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always @(posedge word_clk) begin
                if (!rst_n) begin
                    word_q <= {(WIDTH + 2){1'b0}};
                end else begin
                    word_q <= {port_of(accept), select(accept, near_data)};
                end
            end

            assign out_valid = valid_q;
            assign {out_port, out_data} = word_q;
        end
    endgenerate

endmodule
