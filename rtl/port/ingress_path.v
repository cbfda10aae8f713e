module ingress_path #(
    parameter ONUS = 96
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,
    input  wire            run,

    input  wire            in_valid,
    output reg             in_ready,
    input  wire [63:0]     in_data,
    input  wire [7:0]      in_onu,
    input  wire            in_sof,
    input  wire            in_eof,
    input  wire [2:0]      in_bytes,

    input  wire [ONUS-1:0] low_power,
    input  wire [ONUS-1:0] chain_busy,
    input  wire            low_power_over,
    input  wire            cells_room,
    input  wire            ops_room,
    input  wire            link_room,

    input  wire [7:0]      alloc_cell,
    output wire            alloc_take,
    output wire            alloc_held,

    output wire            wr_valid,
    output wire [1:0]      wr_bank,
    output wire [7:0]      wr_row,
    output wire [63:0]     wr_data,

    output wire            lw_valid,
    output wire [7:0]      lw_cell,
    output wire [23:0]     lw_entry,
    output wire            lw2_valid,
    output wire [7:0]      lw2_cell,
    output wire [23:0]     lw2_entry,
    output wire            link_quiet,

    output wire            ia_valid,
    output wire [2:0]      ia_kind,
    output wire [7:0]      ia_onu,
    output wire [7:0]      ia_cell,
    output wire [5:0]      ia_info,
    output wire            ib_valid,
    output wire [2:0]      ib_kind,
    output wire [7:0]      ib_onu,
    output wire [7:0]      ib_cell,
    output wire [5:0]      ib_info,
    output wire            ic_valid,
    output wire [2:0]      ic_kind,
    output wire [7:0]      ic_onu,
    output wire [7:0]      ic_cell,
    output wire [5:0]      ic_info,

    input  wire            tread_valid,
    input  wire [7:0]      tread_tail,
    input  wire [5:0]      tread_info,
    input  wire [7:0]      tread_onu,
    input  wire [7:0]      tread_first,

    output wire            chain_start,
    output wire [7:0]      chain_start_onu,
    output wire            hs_valid,
    output wire            hs_start,
    output wire [7:0]      hs_onu,

    input  wire            g_parked,
    output wire            gstart_valid,
    output wire [7:0]      gstart_cell,

    output reg             ing_active,
    output reg  [7:0]      ing_cell,
    output reg  [2:0]      ing_count,
    output reg  [7:0]      ing_onu,
    output reg             ing_held,
    output reg  [7:0]      ing_first,
    output reg             ing_chain_first,
    output wire            ing_ending,

    output reg             count_frame,
    output reg  [11:0]     count_bytes,
    output reg             count_drop_tag,
    output reg             count_drop_cap,
    output reg             count_oversize,
    output reg             count_frame_error
);

    localparam [2:0] OP_INC      = 3'd0;
    localparam [2:0] OP_INC_HEAD = 3'd1;
    localparam [2:0] OP_INC_TAIL = 3'd2;
    localparam [2:0] OP_SET_TAIL = 3'd3;

    // link entry: [23] next valid, [22:15] next, [14] eof, [13:12] words less one,
    // [11:9] bytes less one, [8] first cell of frame, [7:0] ONU
    function [23:0] link_entry;
        input       next_valid;
        input [7:0] next;
        input       eof;
        input [1:0] words;
        input [2:0] bytes;
        input       first;
        input [7:0] onu;
        begin
            link_entry = {next_valid, next, eof, words, bytes, first, onu};
        end
    endfunction

    // input register
    reg        q_valid;
    reg [63:0] q_data;
    reg [7:0]  q_onu;
    reg        q_sof;
    reg        q_eof;
    reg [2:0]  q_bytes;

    wire take_word = in_valid && in_ready;

    wire q_gated_clk;

    clock_gate u_cg_input (
        .clk       (clk),
        .enable    (take_word || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (q_gated_clk)
    );

    always @(posedge q_gated_clk) begin
        if (!rst_n) begin
            q_data  <= 64'd0;
            q_onu   <= 8'd0;
            q_sof   <= 1'b0;
            q_eof   <= 1'b0;
            q_bytes <= 3'd0;
        end else begin
            q_data  <= in_data;
            q_onu   <= in_onu;
            q_sof   <= in_sof;
            q_eof   <= in_eof;
            q_bytes <= in_bytes;
        end
    end

    reg [2:0] defer_depth;

    always @(posedge clk) begin
        if (!rst_n) begin
            q_valid  <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            q_valid  <= take_word;
            in_ready <= run && cells_room && ops_room && link_room && (defer_depth <= 3'd1);
        end
    end

    // classification against the state from before this cycle's update
    wire [256:0] hold_padded = {{(257 - ONUS){1'b0}}, low_power};
    wire         held_lookup = hold_padded[{1'b0, q_onu}];

    reg       frame_open;
    reg       frame_drop;
    reg [7:0] frame_words;
    reg [7:0] frame_onu;
    reg       frame_held;

    wire tag_ok   = (q_onu < ONUS);
    wire cap_drop = held_lookup && low_power_over;

    wire start     = q_valid && q_sof;
    wire admit     = start && tag_ok && !cap_drop;
    wire continues = q_valid && !q_sof && frame_open;
    wire cut       = continues && (frame_words == 8'd249) && !q_eof;

    wire [7:0] word_index = q_sof ? 8'd0 : frame_words;

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_open        <= 1'b0;
            frame_drop        <= 1'b0;
            frame_words       <= 8'd0;
            frame_onu         <= 8'd0;
            frame_held        <= 1'b0;
            count_drop_tag    <= 1'b0;
            count_drop_cap    <= 1'b0;
            count_oversize    <= 1'b0;
            count_frame_error <= 1'b0;
        end else begin
            count_drop_tag    <= start && !tag_ok;
            count_drop_cap    <= start && tag_ok && cap_drop;
            count_oversize    <= cut;
            count_frame_error <= (start && (frame_open || frame_drop)) || (q_valid && !q_sof && !frame_open && !frame_drop);
            if (start) begin
                frame_open  <= admit && !q_eof;
                frame_drop  <= !admit && !q_eof;
                frame_words <= 8'd1;
                frame_onu   <= q_onu;
                frame_held  <= held_lookup;
            end else if (continues) begin
                frame_words <= frame_words + 8'd1;
                if (q_eof || cut) begin
                    frame_open <= 1'b0;
                end
                if (cut) begin
                    frame_drop <= 1'b1;
                end
            end else if (q_valid && frame_drop && q_eof) begin
                frame_drop <= 1'b0;
            end
        end
    end

    // store stage command
    reg        s_valid;
    reg        s_sof;
    reg        s_close_prev;
    reg        s_last;
    reg [2:0]  s_bytes;
    reg [1:0]  s_k;
    reg [7:0]  s_words;
    reg [7:0]  s_onu;
    reg        s_held;
    reg [63:0] s_data;

    wire s_gated_clk;

    clock_gate u_cg_store (
        .clk       (clk),
        .enable    (q_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (s_gated_clk)
    );

    always @(posedge s_gated_clk) begin
        if (!rst_n) begin
            s_data  <= 64'd0;
            s_bytes <= 3'd0;
            s_k     <= 2'd0;
            s_words <= 8'd0;
            s_onu   <= 8'd0;
            s_held  <= 1'b0;
        end else begin
            s_data  <= q_data;
            s_bytes <= cut ? 3'd7 : q_bytes;
            s_k     <= word_index[1:0];
            s_words <= word_index + 8'd1;
            s_onu   <= q_sof ? q_onu : frame_onu;
            s_held  <= q_sof ? held_lookup : frame_held;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            s_valid      <= 1'b0;
            s_sof        <= 1'b0;
            s_close_prev <= 1'b0;
            s_last       <= 1'b0;
        end else begin
            s_valid      <= admit || continues;
            s_sof        <= admit;
            s_close_prev <= start && frame_open;
            s_last       <= (admit && q_eof) || (continues && (q_eof || cut));
        end
    end

    // cell context of the frame being stored
    reg       c_active;
    reg [7:0] c_cell;
    reg [2:0] c_count;
    reg       c_first;
    reg [7:0] c_onu;
    reg       c_held;
    reg [7:0] c_words;

    reg        gtail_valid;
    reg [7:0]  gtail_cell;
    reg [23:0] gtail_entry;

    wire close_prev = s_close_prev && c_active;
    wire new_cell   = s_valid && (s_sof || s_k == 2'd0);

    assign alloc_take = new_cell;
    assign alloc_held = s_held;

    wire [7:0] cell_now  = new_cell ? alloc_cell : c_cell;
    wire       first_now = s_sof ? 1'b1 : (new_cell ? 1'b0 : c_first);

    wire [256:0] chain_padded = {{(257 - ONUS){1'b0}}, chain_busy};
    wire         chain_lookup = chain_padded[{1'b0, s_onu}];

    wire new_global = s_valid && s_sof && !s_held;
    wire new_held   = s_valid && s_sof && s_held;

    // closing the previous frame early merges the global link when both frames are global
    wire prev_global = close_prev && !c_held;
    wire merge_link  = prev_global && new_global;
    wire [2:0] prev_last_word = c_count - 3'd1;

    wire [23:0] prev_entry = link_entry(merge_link, alloc_cell, 1'b1, prev_last_word[1:0], 3'd7, c_first, c_onu);

    wire rewrite_global = new_global && !merge_link && !g_parked && gtail_valid;
    wire [23:0] rewrite_entry = {1'b1, alloc_cell, gtail_entry[14:0]};

    // word-boundary close of the previous cell of this frame
    wire close_inner = s_valid && !s_sof && (s_k == 2'd0);
    wire [23:0] inner_entry = link_entry(1'b1, alloc_cell, 1'b0, 2'd3, 3'd7, c_first, c_onu);

    // close at the end of the frame
    wire        close_last = s_valid && s_last;
    wire [23:0] last_entry = link_entry(1'b0, 8'd0, 1'b1, s_k, s_bytes, first_now, s_onu);

    // chain append link, once the old tail is known
    wire [23:0] chain_entry = {1'b1, tread_first, 1'b1, tread_info[4:0], tread_info[5], tread_onu};

    // primary port: global rewrite, else a cell close; the rest waits in a short queue
    wire primary_rewrite = rewrite_global;
    wire primary_close   = !rewrite_global && (close_prev || close_inner);
    wire defer_close     = rewrite_global && close_prev;

    wire [7:0]  close_cell  = c_cell;
    wire [23:0] close_entry = close_prev ? prev_entry : inner_entry;

    reg [31:0] defer_queue [0:3];

    wire defer_push_a = defer_close;
    wire defer_push_b = tread_valid;
    wire defer_pop    = (defer_depth != 3'd0) && !close_last;

    wire [2:0] defer_after = defer_depth - {2'd0, defer_pop};
    wire [2:0] slot_b      = defer_after + {2'd0, defer_push_a};

    integer d;

    always @(posedge clk) begin
        if (!rst_n) begin
            defer_depth <= 3'd0;
            for (d = 0; d < 4; d = d + 1) begin
                defer_queue[d] <= 32'd0;
            end
        end else begin
            if (defer_pop) begin
                defer_queue[0] <= defer_queue[1];
                defer_queue[1] <= defer_queue[2];
                defer_queue[2] <= defer_queue[3];
            end
            if (defer_push_a) begin
                defer_queue[defer_after[1:0]] <= {c_cell, prev_entry};
            end
            if (defer_push_b) begin
                defer_queue[slot_b[1:0]] <= {tread_tail, chain_entry};
            end
            defer_depth <= slot_b + {2'd0, defer_push_b};
        end
    end

    assign lw_valid  = primary_rewrite || primary_close;
    assign lw_cell   = primary_rewrite ? gtail_cell : close_cell;
    assign lw_entry  = primary_rewrite ? rewrite_entry : close_entry;
    assign lw2_valid = close_last || defer_pop;
    assign lw2_cell  = close_last ? cell_now : defer_queue[0][31:24];
    assign lw2_entry = close_last ? last_entry : defer_queue[0][23:0];

    assign link_quiet = (defer_depth == 3'd0) && !defer_push_a && !defer_push_b;

    assign gstart_valid = new_global && !merge_link && g_parked;

    // the frame being stored ends in this cycle
    assign ing_ending = close_last || close_prev;
    assign gstart_cell  = alloc_cell;

    // bank write
    assign wr_valid = s_valid;
    assign wr_bank  = s_k;
    assign wr_row   = cell_now;
    assign wr_data  = s_data;

    // queue table operations, in order: previous frame, new frame, its end
    wire [5:0] prev_info = {c_first, prev_last_word[1:0], 3'd7};
    wire [5:0] last_info = {first_now, s_k, s_bytes};

    assign ia_valid = close_prev && c_held;
    assign ia_kind  = OP_SET_TAIL;
    assign ia_onu   = c_onu;
    assign ia_cell  = c_cell;
    assign ia_info  = prev_info;

    assign ib_valid = s_valid && s_sof;
    assign ib_kind  = !s_held ? OP_INC : chain_lookup ? OP_INC_TAIL : OP_INC_HEAD;
    assign ib_onu   = s_onu;
    assign ib_cell  = alloc_cell;
    assign ib_info  = 6'd0;

    assign ic_valid = close_last && s_held;
    assign ic_kind  = OP_SET_TAIL;
    assign ic_onu   = s_onu;
    assign ic_cell  = cell_now;
    assign ic_info  = last_info;

    assign chain_start     = new_held && !chain_lookup;
    assign chain_start_onu = s_onu;

    // the frame counts as held cells of its ONU from its classification
    assign hs_valid        = admit;
    assign hs_start        = start && tag_ok;
    assign hs_onu          = q_onu;

    // frame byte count: full words, then the last word's bytes
    wire [11:0] prev_bytes = {1'b0, c_words, 3'b000};
    wire [11:0] last_bytes = {s_words - 8'd1, 3'b000} + {9'd0, s_bytes} + 12'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            c_active        <= 1'b0;
            c_cell          <= 8'd0;
            c_count         <= 3'd0;
            c_first         <= 1'b0;
            c_onu           <= 8'd0;
            c_held          <= 1'b0;
            c_words         <= 8'd0;
            gtail_valid     <= 1'b0;
            gtail_cell      <= 8'd0;
            gtail_entry     <= 24'd0;
            ing_active      <= 1'b0;
            ing_cell        <= 8'd0;
            ing_count       <= 3'd0;
            ing_onu         <= 8'd0;
            ing_held        <= 1'b0;
            ing_first       <= 8'd0;
            ing_chain_first <= 1'b0;
            count_frame     <= 1'b0;
            count_bytes     <= 12'd0;
        end else begin
            count_frame <= close_prev || close_last;
            if (close_last) begin
                count_bytes <= last_bytes;
            end else if (close_prev) begin
                count_bytes <= prev_bytes;
            end

            if (close_prev && !c_held) begin
                gtail_valid <= 1'b1;
                gtail_cell  <= c_cell;
                gtail_entry <= prev_entry;
            end
            if (close_prev && !s_valid) begin
                c_active <= 1'b0;
            end

            if (s_valid) begin
                c_active <= !s_last;
                c_cell   <= cell_now;
                c_count  <= new_cell ? 3'd1 : c_count + 3'd1;
                c_first  <= first_now;
                c_onu    <= s_onu;
                c_held   <= s_held;
                c_words  <= s_words;
                if (close_last && !s_held) begin
                    gtail_valid <= 1'b1;
                    gtail_cell  <= cell_now;
                    gtail_entry <= last_entry;
                end
            end

            ing_active <= s_valid ? !s_last : (close_prev ? 1'b0 : ing_active);
            if (s_valid) begin
                ing_cell  <= cell_now;
                ing_count <= new_cell ? 3'd1 : ing_count + 3'd1;
                ing_onu   <= s_onu;
                ing_held  <= s_held;
                if (s_sof) begin
                    ing_first       <= alloc_cell;
                    ing_chain_first <= s_held && !chain_lookup;
                end
            end
        end
    end

endmodule
