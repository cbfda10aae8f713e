module grant_filter #(
    parameter ONUS = 96
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,
    input  wire            run,

    input  wire            dba_valid,
    output reg             dba_ready,
    input  wire [63:0]     dba_grant,
    output wire            bwm_valid,
    input  wire            bwm_ready,
    output wire [63:0]     bwm_grant,

    input  wire [ONUS-1:0] pass_next,
    input  wire            wake_t_valid,
    input  wire [7:0]      wake_t_onu,
    input  wire            wake_f_valid,
    input  wire [7:0]      wake_f_onu,
    input  wire [15:0]     wake_size,

    output reg             count_pass,
    output reg             count_drop,
    output reg             count_wake
);

    // input register
    reg        in_valid;
    reg [63:0] in_grant;

    wire accept = dba_valid && dba_ready;

    wire in_gated_clk;

    clock_gate u_cg_in (
        .clk       (clk),
        .enable    (accept || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (in_gated_clk)
    );

    always @(posedge in_gated_clk) begin
        if (!rst_n) begin
            in_grant <= 64'd0;
        end else begin
            in_grant <= dba_grant;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid  <= 1'b0;
            dba_ready <= 1'b0;
        end else begin
            in_valid  <= accept;
            dba_ready <= run && bwm_ready;
        end
    end

    // lookup against the state as updated this cycle
    wire [7:0] in_onu   = in_grant[63:56];
    wire       in_range = (in_onu < ONUS);

    wire [256:0] pass_padded = {{(257 - ONUS){1'b0}}, pass_next};
    wire         pass_bit    = pass_padded[{1'b0, in_onu}];

    reg        look_valid;
    reg        look_pass;
    reg [63:0] look_grant;

    wire look_gated_clk;

    clock_gate u_cg_look (
        .clk       (clk),
        .enable    (in_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (look_gated_clk)
    );

    always @(posedge look_gated_clk) begin
        if (!rst_n) begin
            look_grant <= 64'd0;
        end else begin
            look_grant <= in_grant;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            look_valid <= 1'b0;
            look_pass  <= 1'b0;
        end else begin
            look_valid <= in_valid;
            look_pass  <= in_valid && in_range && pass_bit;
        end
    end

    // wake-up requests of the timer and of a forced wake, one register stage
    reg       request_t_valid;
    reg [7:0] request_t_onu;
    reg       request_f_valid;
    reg [7:0] request_f_onu;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_t_valid <= 1'b0;
            request_t_onu   <= 8'd0;
            request_f_valid <= 1'b0;
            request_f_onu   <= 8'd0;
        end else begin
            request_t_valid <= wake_t_valid;
            request_f_valid <= wake_f_valid;
            if (wake_t_valid) begin
                request_t_onu <= wake_t_onu;
            end
            if (wake_f_valid) begin
                request_f_onu <= wake_f_onu;
            end
        end
    end

    // pending set and the two ONUs chosen ahead; the word is sent straight from the older one
    reg  [ONUS-1:0] pending;
    reg  [1:0]      sel_count;
    reg             sel_read;
    reg             sel_write;
    reg  [7:0]      sel_slot0;
    reg  [7:0]      sel_slot1;

    wire [7:0] sel_first  = sel_read ? sel_slot1 : sel_slot0;
    wire [7:0] sel_second = sel_read ? sel_slot0 : sel_slot1;

    wire [7:0] first_pending;
    wire       any_pending;

    first_one #(.WIDTH(ONUS)) u_first_pending (
        .bits   (pending),
        .values ({ONUS{1'b0}}),
        .any    (any_pending),
        .index  (first_pending),
        .value  ()
    );

    // output queue: head is the output, three skid entries behind it
    wire [63:0] queue [0:3];
    reg  [1:0]  read_pointer;
    reg [1:0]  write_pointer;
    reg [2:0]  count;

    wire pop = bwm_valid && bwm_ready;

    // room must cover one grant accepted while the builder stalls; both cases are formed ahead of
    // the late builder ready
    wire [3:0] in_flight_count = {1'b0, count} + {3'b000, in_valid} + {3'b000, dba_ready};
    wire       room_popped     = (in_flight_count <= 4'd3);
    wire       room_held       = (in_flight_count <= 4'd2);
    wire       room            = pop ? room_popped : room_held;

    wire push_pass = look_valid && look_pass;
    wire insert    = !push_pass && (sel_count != 2'd0) && room;
    wire push      = push_pass || insert;

    wire [63:0] wake_word = {sel_first, 6'd0, sel_first, 2'b01, 16'd0, wake_size, 1'b1, 2'b00, 5'd0};
    wire [63:0] push_word = push_pass ? look_grant : wake_word;

    // a pick waits for a free slot as registered, so the late builder ready reaches only the
    // slot pointers and count
    wire pick = (sel_count != 2'd2) && any_pending && run;

    // a request merges with one already pending, being picked or chosen
    wire [ONUS-1:0] requested;
    wire [ONUS-1:0] in_flight;
    wire [ONUS-1:0] picked;

    genvar i;

    generate
        for (i = 0; i < ONUS; i = i + 1) begin : onu
            wire [7:0] index = i;
            assign picked[i]    = pick && (first_pending == index);
            assign requested[i] = (request_t_valid && request_t_onu == index)
                               || (request_f_valid && request_f_onu == index);
            assign in_flight[i] = ((sel_count != 2'd0) && sel_first == index)
                               || ((sel_count == 2'd2) && sel_second == index)
                               || picked[i];
        end
    endgenerate

    wire pending_gated_clk;

    clock_gate u_cg_pending (
        .clk       (clk),
        .enable    (request_t_valid || request_f_valid || pick || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (pending_gated_clk)
    );

    always @(posedge pending_gated_clk) begin
        if (!rst_n) begin
            pending <= {ONUS{1'b0}};
        end else begin
            pending <= (pending & ~picked) | (requested & ~in_flight);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sel_count  <= 2'd0;
            sel_read   <= 1'b0;
            sel_write  <= 1'b0;
            sel_slot0  <= 8'd0;
            sel_slot1  <= 8'd0;
        end else begin
            sel_count <= sel_count - {1'b0, insert} + {1'b0, pick};
            if (insert) begin
                sel_read <= !sel_read;
            end
            if (pick) begin
                sel_write <= !sel_write;
            end
            if (pick && !sel_write) begin
                sel_slot0 <= first_pending;
            end
            if (pick && sel_write) begin
                sel_slot1 <= first_pending;
            end
        end
    end

    genvar e;

    generate
        for (e = 0; e < 4; e = e + 1) begin : entry
            wire [1:0] slot = e;
            wire       entry_gated_clk;
            reg [63:0] word;

            clock_gate u_cg (
                .clk       (clk),
                .enable    ((push && write_pointer == slot) || !rst_n),
                .scan_en   (scan_en),
                .gated_clk (entry_gated_clk)
            );

            always @(posedge entry_gated_clk) begin
                if (!rst_n) begin
                    word <= 64'd0;
                end else begin
                    word <= push_word;
                end
            end

            assign queue[e] = word;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer  <= 2'd0;
            write_pointer <= 2'd0;
            count         <= 3'd0;
        end else begin
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            count <= count + {2'b00, push} - {2'b00, pop};
        end
    end

    assign bwm_valid = (count != 3'd0);
    assign bwm_grant = queue[read_pointer];

    // statistics strobes
    always @(posedge clk) begin
        if (!rst_n) begin
            count_pass <= 1'b0;
            count_drop <= 1'b0;
            count_wake <= 1'b0;
        end else begin
            count_pass <= push_pass;
            count_drop <= look_valid && !look_pass;
            count_wake <= insert;
        end
    end

endmodule
