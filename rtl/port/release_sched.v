module release_sched #(
    parameter ONUS = 96
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,
    input  wire            run,

    input  wire [ONUS-1:0] released,
    input  wire            release_events,
    input  wire [ONUS-1:0] chain_busy,
    input  wire            chain_start,
    input  wire [7:0]      chain_start_onu,
    input  wire            release_t,
    input  wire [7:0]      release_t_onu,
    input  wire            release_p,
    input  wire [7:0]      release_p_onu,
    input  wire            release_f,
    input  wire [7:0]      release_f_onu,

    input  wire            first_idle,
    output wire            hr_valid,
    output wire [7:0]      hr_onu,
    input  wire            hr_accept,

    input  wire            writeback_valid,
    input  wire [7:0]      writeback_onu,
    input  wire [7:0]      writeback_head,
    input  wire            writeback_flag,

    input  wire            drain_idle,
    input  wire            blocked_valid,
    input  wire [7:0]      blocked_onu,
    output wire            rs_valid,
    output wire            rs_read,
    output wire [7:0]      rs_onu,
    output wire [7:0]      rs_head,
    output wire            rs_flag,
    input  wire            rs_room,
    output reg             drain_loading,
    input  wire            drain_read_valid
);

    reg [ONUS-1:0] woken;
    reg [ONUS-1:0] drain_pending;

    // a wake releases a chain, also one that starts in the same cycle or in the next, whose
    // first frame was classified on the state from before the wake
    wire [ONUS-1:0] start_vector;
    wire [ONUS-1:0] wake_taken;
    wire [ONUS-1:0] drain_set;
    wire [ONUS-1:0] drain_taken;

    wire [7:0] first_woken;
    wire       any_woken;
    wire [7:0] first_drain;
    wire       any_drain;

    first_one #(.WIDTH(ONUS)) u_first_woken (
        .bits   (woken),
        .values ({ONUS{1'b0}}),
        .any    (any_woken),
        .index  (first_woken),
        .value  ()
    );

    first_one #(.WIDTH(ONUS)) u_first_drain (
        .bits   (drain_pending),
        .values ({ONUS{1'b0}}),
        .any    (any_drain),
        .index  (first_drain),
        .value  ()
    );

    wire [256:0] drain_padded    = {{(257 - ONUS){1'b0}}, drain_pending};
    wire         blocked_pending = drain_padded[{1'b0, blocked_onu}];

    // the request and its ONU come from the woken set as registered
    assign hr_valid = run && first_idle && any_woken;
    assign hr_onu   = first_woken;

    // the drain unit takes the ONU that the global stream waits for, else the lowest
    wire       drain_pick = run && drain_idle && !drain_loading && !writeback_valid && rs_room && any_drain;
    wire [7:0] drain_onu  = (blocked_valid && blocked_pending) ? blocked_onu : first_drain;

    genvar i;

    generate
        for (i = 0; i < ONUS; i = i + 1) begin : onu
            wire [7:0] index = i;
            assign start_vector[i] = chain_start && chain_start_onu == index;
            assign wake_taken[i]   = hr_accept && first_woken == index;
            assign drain_set[i]    = writeback_valid && writeback_onu == index;
            assign drain_taken[i]  = drain_pick && drain_onu == index;
        end
    endgenerate

    reg       last_t;
    reg [7:0] last_t_onu;
    reg       last_p;
    reg [7:0] last_p_onu;
    reg       last_f;
    reg [7:0] last_f_onu;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_t     <= 1'b0;
            last_t_onu <= 8'd0;
            last_p     <= 1'b0;
            last_p_onu <= 8'd0;
            last_f     <= 1'b0;
            last_f_onu <= 8'd0;
        end else begin
            last_t     <= release_t;
            last_t_onu <= release_t_onu;
            last_p     <= release_p;
            last_p_onu <= release_p_onu;
            last_f     <= release_f;
            last_f_onu <= release_f_onu;
        end
    end

    wire late_start = chain_start && ((last_t && last_t_onu == chain_start_onu)
                                   || (last_p && last_p_onu == chain_start_onu)
                                   || (last_f && last_f_onu == chain_start_onu));

    wire [ONUS-1:0] wake_set = (released & (chain_busy | start_vector)) | (start_vector & {ONUS{late_start}});

    wire bitmap_gated_clk;

    clock_gate u_cg_bitmaps (
        .clk       (clk),
        .enable    (release_events || chain_start || hr_accept || writeback_valid || drain_pick || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (bitmap_gated_clk)
    );

    wire [ONUS-1:0] woken_next = (woken & ~wake_taken) | wake_set;

    always @(posedge bitmap_gated_clk) begin
        if (!rst_n) begin
            woken         <= {ONUS{1'b0}};
            drain_pending <= {ONUS{1'b0}};
        end else begin
            woken         <= woken_next;
            drain_pending <= (drain_pending & ~drain_taken) | drain_set;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_loading <= 1'b0;
        end else if (drain_pick) begin
            drain_loading <= 1'b1;
        end else if (drain_read_valid) begin
            drain_loading <= 1'b0;
        end
    end

    assign rs_valid = writeback_valid || drain_pick;
    assign rs_read  = !writeback_valid;
    assign rs_onu   = writeback_valid ? writeback_onu : drain_onu;
    assign rs_head  = writeback_head;
    assign rs_flag  = writeback_flag;

endmodule
