module egress_path #(
    parameter ONUS = 96
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,

    output wire            fr_valid,
    input  wire            fr_ready,
    output wire [63:0]     fr_data,
    output wire [7:0]      fr_onu,
    output wire            fr_sof,
    output wire            fr_eof,
    output wire [2:0]      fr_bytes,

    input  wire            ing_active,
    input  wire [7:0]      ing_cell,
    input  wire [2:0]      ing_count,
    input  wire [7:0]      ing_onu,
    input  wire            ing_held,
    input  wire [7:0]      ing_first,
    input  wire            ing_chain_first,
    input  wire            ing_ending,

    input  wire            gstart_valid,
    input  wire [7:0]      gstart_cell,
    output wire            g_parked,

    input  wire            lw_valid,
    input  wire [7:0]      lw_cell,
    input  wire [23:0]     lw_entry,
    input  wire            lw2_valid,
    input  wire [7:0]      lw2_cell,
    input  wire [23:0]     lw2_entry,

    input  wire            lr_grant,
    input  wire            link_ahead,
    input  wire            link_quiet,
    output wire            lr_valid,
    output wire            lr_urgent,
    output wire [7:0]      lr_first_cell,
    output wire [7:0]      lr_cell,
    input  wire [23:0]     lr_data,

    output reg             rd_valid,
    output reg  [1:0]      rd_bank,
    output reg  [7:0]      rd_row,
    input  wire [63:0]     rd_data,
    input  wire [3:0]      bank_busy,
    input  wire            dec_room,
    input  wire [3:0]      pend_valid,
    input  wire [7:0]      pend_banks,
    input  wire [31:0]     pend_rows,

    input  wire [ONUS-1:0] chain_busy,

    input  wire            hr_accept,
    input  wire            wake_read_valid,
    input  wire [7:0]      wake_read_onu,
    input  wire [7:0]      wake_read_head,
    input  wire [7:0]      wake_read_tail,
    input  wire            wake_read_flag,
    output wire            first_idle,

    input  wire            drain_read_valid,
    input  wire [7:0]      drain_read_onu,
    input  wire [7:0]      drain_read_head,
    input  wire [7:0]      drain_read_tail,
    input  wire            drain_read_flag,
    input  wire            drain_loading,
    output wire            drain_idle,

    output wire            writeback_valid,
    output wire [7:0]      writeback_onu,
    output wire [7:0]      writeback_head,
    output wire            writeback_flag,

    output reg             blocked_valid,
    output reg  [7:0]      blocked_onu,

    output reg             free_a_valid,
    output reg  [7:0]      free_a_cell,
    output reg             free_a_held,
    output reg             free_b_valid,
    output reg  [7:0]      free_b_cell,
    output reg             free_b_held,

    output wire            dec_valid,
    output wire [7:0]      dec_onu,
    output reg             chain_done,
    output reg  [7:0]      chain_done_onu,

    output reg             count_frame,
    output reg  [11:0]     count_bytes
);

    localparam GLOBAL  = 0;
    localparam FIRST   = 1;
    localparam DRAIN   = 2;
    localparam DRAINS  = 3;
    localparam READERS = DRAIN + DRAINS;
    localparam INDEX   = (READERS > 4) ? 3 : 2;

    // readers: the global stream, the first cell of a woken ONU, and the drains of chains
    wire       avail      [0:READERS-1];
    wire [1:0] word_bank  [0:READERS-1];
    wire [7:0] word_row   [0:READERS-1];
    wire [7:0] word_onu   [0:READERS-1];
    wire       word_sof   [0:READERS-1];
    wire       word_eof   [0:READERS-1];
    wire [2:0] word_bytes [0:READERS-1];
    wire [7:0] word_total [0:READERS-1];
    wire       link_req   [0:READERS-1];
    wire [7:0] link_target [0:READERS-1];
    wire       leaves_take [0:READERS-1];
    wire       leaves_wait [0:READERS-1];
    wire [7:0] leave_cell [0:READERS-1];
    wire       finishes   [0:READERS-1];
    wire       reader_busy [0:READERS-1];

    wire take [0:READERS-1];
    wire wake_head_live;
    wire link_take [0:READERS-1];
    wire want_exit [0:READERS-1];
    wire exit_ok [0:READERS-1];

    // one reader a cycle leaves a cell without a word, the lowest first
    assign exit_ok[GLOBAL] = 1'b1;

    genvar e;

    generate
        for (e = 1; e < READERS; e = e + 1) begin : exit_order
            assign exit_ok[e] = exit_ok[e - 1] && !want_exit[e - 1];
        end
    endgenerate

    // hand-over from the first-cell reader
    wire        hand_valid;
    wire        hand_fs;
    wire [7:0]  hand_cell;
    wire [7:0]  hand_onu;
    wire [7:0]  hand_tail;
    wire        hand_open;
    wire        hand_phase;
    wire [7:0]  hand_jump;
    wire        hand_info_valid;
    wire [23:0] hand_info;

    reg  f_loading;

    // a chain read from the queue table goes to the lowest free drain reader, and a hand-over
    // to the lowest free one that no chain read is waiting for
    reg [DRAINS-1:0] read_pick;
    reg [DRAINS-1:0] spare_pick;
    reg              read_found;
    reg              spare_found;
    integer d;

    always @(*) begin
        read_pick   = {DRAINS{1'b0}};
        spare_pick  = {DRAINS{1'b0}};
        read_found  = 1'b0;
        spare_found = 1'b0;
        for (d = 0; d < DRAINS; d = d + 1) begin
            if (!reader_busy[DRAIN + d] && read_found && !spare_found) begin
                spare_pick[d] = 1'b1;
                spare_found   = 1'b1;
            end
            if (!reader_busy[DRAIN + d] && !read_found) begin
                read_pick[d] = 1'b1;
                read_found   = 1'b1;
            end
        end
    end

    wire [DRAINS-1:0] hand_pick  = drain_loading ? spare_pick : read_pick;
    wire              drain_free = drain_loading ? spare_found : read_found;

    // link writes of the hand-over cycle to the cell handed on
    wire        hand_hit_a    = lw_valid && (lw_cell == hand_cell);
    wire        hand_hit_b    = lw2_valid && (lw2_cell == hand_cell);
    wire        hand_iv_now   = hand_info_valid || hand_hit_a || hand_hit_b;
    wire [23:0] hand_info_now = hand_hit_a ? lw_entry : hand_hit_b ? lw2_entry : hand_info;

    // the place the first-cell reader leaves goes straight to a free drain reader; otherwise it
    // waits a cycle in a register, then goes to the drain reader or back to the queue table
    wire hand_direct = hand_valid && drain_free;
    reg        held_valid;
    reg        held_fs;
    reg [7:0]  held_cell;
    reg [7:0]  held_onu;
    reg [7:0]  held_tail;
    reg        held_open;
    reg        held_phase;
    reg [7:0]  held_jump;
    reg        held_info_valid;
    reg [23:0] held_info;

    wire held_snoop_a = lw_valid && (lw_cell == held_cell);
    wire held_snoop_b = lw2_valid && (lw2_cell == held_cell);

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid      <= 1'b0;
            held_fs         <= 1'b0;
            held_cell       <= 8'd0;
            held_onu        <= 8'd0;
            held_tail       <= 8'd0;
            held_open       <= 1'b0;
            held_phase      <= 1'b0;
            held_jump       <= 8'd0;
            held_info_valid <= 1'b0;
            held_info       <= 24'd0;
        end else begin
            held_valid <= hand_valid && !drain_free;
            if (hand_valid) begin
                held_fs         <= hand_fs;
                held_cell       <= hand_cell;
                held_onu        <= hand_onu;
                held_tail       <= hand_tail;
                held_open       <= hand_open;
                held_phase      <= hand_phase;
                held_jump       <= hand_jump;
                held_info_valid <= hand_iv_now;
                held_info       <= hand_info_now;
            end
        end
    end

    // output pipeline: command, memory, queue
    reg        e1_valid;
    reg [7:0]  e1_words;
    reg [10:0] e2_total;
    reg [7:0]  e1_onu;
    reg        e1_sof;
    reg        e1_eof;
    reg [2:0]  e1_bytes;
    reg        e2_valid;
    reg [7:0]  e2_onu;
    reg        e2_sof;
    reg        e2_eof;
    reg [2:0]  e2_bytes;

    reg [2:0]  fifo_count;
    wire credit = (({1'b0, fifo_count} + {3'd0, e1_valid} + {3'd0, e2_valid}) <= 4'd3) && dec_room;

    // a newer link update wins over a read that was issued before it
    function snoop_hit;
        input       valid;
        input [7:0] event_cell;
        input [7:0] at_cell;
        begin
            snoop_hit = valid && (event_cell == at_cell);
        end
    endfunction

    // a chain no longer holds back its ONU's next frame from the cycle after its last word, a
    // cycle before its busy bit clears
    wire [ONUS-1:0] chain_view;

    generate
        for (e = 0; e < ONUS; e = e + 1) begin : chain_seen
            wire [7:0] index = e;
            assign chain_view[e] = chain_busy[e] && !(chain_done && chain_done_onu == index);
        end
    endgenerate

    genvar c;

    generate
        for (c = 0; c < READERS; c = c + 1) begin : reader
            reg        v;
            reg [7:0]  at_cell;
            reg [1:0]  k;
            reg        iv;
            reg [23:0] info;
            reg        pv;
            reg [23:0] pre;
            reg        lrw;
            reg        lrs;
            reg [7:0]  lrt;
            reg        wt;
            reg [7:0]  onu;
            reg [7:0]  tail;
            reg        open;
            reg        phase;
            reg [7:0]  jump;
            reg [7:0]  words;
            reg        fs;
            reg        fk;

            wire live        = ing_active && (at_cell == ing_cell);
            wire arrive_info = lrw && !lrs && !iv && (lrt == at_cell);
            wire iv_now      = iv || arrive_info;
            wire [23:0] info_now = iv ? info : lr_data;

            wire       nv     = info_now[23];
            wire [7:0] next   = info_now[22:15];
            wire       eof_c  = info_now[14];
            wire [1:0] nw     = info_now[13:12];
            wire [2:0] ibytes = info_now[11:9];
            wire       isof   = info_now[8];
            wire [7:0] ionu   = info_now[7:0];

            // the cell visited next, which at the tail of a chain whose last frame is still being
            // stored is the first cell of that frame
            wire       do_jump     = (c != GLOBAL) && eof_c && open && !phase && (at_cell == tail);
            wire       ahead_valid = nv || do_jump;
            wire [7:0] ahead       = do_jump ? jump : next;

            wire arrive_pre = lrw && !lrs && iv && !pv && ahead_valid && (lrt == ahead);

            // a cell that is still being written is read one word behind the ingress; whether it
            // starts a frame is known from how the reader got there, since cell numbers are reused
            // the head read of a woken ONU can go ahead of link writes issued in the cycle in
            // which the reader is loaded; those writes are taken a cycle later, and the word
            // waits for them
            wire        late_hit;
            wire [23:0] late_entry;

            if (c == FIRST) begin : late
                reg        a_valid;
                reg [7:0]  a_cell;
                reg [23:0] a_entry;
                reg        b_valid;
                reg [7:0]  b_cell;
                reg [23:0] b_entry;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        a_valid <= 1'b0;
                        a_cell  <= 8'd0;
                        a_entry <= 24'd0;
                        b_valid <= 1'b0;
                        b_cell  <= 8'd0;
                        b_entry <= 24'd0;
                    end else begin
                        a_valid <= wake_read_valid && lw_valid;
                        a_cell  <= lw_cell;
                        a_entry <= lw_entry;
                        b_valid <= wake_read_valid && lw2_valid;
                        b_cell  <= lw2_cell;
                        b_entry <= lw2_entry;
                    end
                end

                wire a_hit = a_valid && (a_cell == at_cell);
                wire b_hit = b_valid && (b_cell == at_cell);

                assign late_hit   = a_hit || b_hit;
                assign late_entry = a_hit ? a_entry : b_entry;
            end else begin : no_late
                assign late_hit   = 1'b0;
                assign late_entry = 24'd0;
            end

            wire exists = !wt && !late_hit && (iv_now ? (k <= nw) : (live && ({1'b0, k} + 3'd2 <= ing_count) && (fk || k != 2'd0)));
            wire [7:0] onu_w = (c == GLOBAL) ? (iv_now ? ionu : ing_onu) : onu;
            wire last_w  = iv_now && (k == nw);
            wire eof_w   = last_w && eof_c;
            wire sof_w   = (k == 2'd0) && (iv_now ? isof : fs);
            wire [7:0] words_plus = words + 8'd1;

            // the word may still wait in the write buffer
            wire pending = (pend_valid[0] && pend_banks[1:0] == k && pend_rows[7:0] == at_cell)
                        || (pend_valid[1] && pend_banks[3:2] == k && pend_rows[15:8] == at_cell)
                        || (pend_valid[2] && pend_banks[5:4] == k && pend_rows[23:16] == at_cell)
                        || (pend_valid[3] && pend_banks[7:6] == k && pend_rows[31:24] == at_cell);

            // the chain lookup is made for each source of the ONU at once, and the late choice
            // between them comes last
            wire [256:0] busy_padded = {{(257 - ONUS){1'b0}}, chain_view};
            wire         busy_info   = busy_padded[{1'b0, info[7:0]}];
            wire         busy_read   = busy_padded[{1'b0, lr_data[7:0]}];
            reg          busy_live;

            // the ingress ONU is in place a cycle before a live frame's first word can be read,
            // so its lookup is registered; a chain that ends meanwhile only waits a cycle longer
            always @(posedge clk) begin
                if (!rst_n) begin
                    busy_live <= 1'b0;
                end else begin
                    busy_live <= busy_padded[{1'b0, ing_onu}];
                end
            end
            wire         busy_bit    = iv ? busy_info : arrive_info ? busy_read : busy_live;

            // frames of an ONU wait while its released chain drains
            wire blocked = (c == GLOBAL) && sof_w && busy_bit;

            assign avail[c]      = v && exists && !pending && !bank_busy[k] && !blocked;
            assign word_bank[c]  = k;
            assign word_row[c]   = at_cell;
            assign word_onu[c]   = onu_w;
            assign word_sof[c]   = sof_w;
            assign word_eof[c]   = eof_w;
            assign word_bytes[c] = eof_w ? ibytes : 3'd7;
            assign word_total[c] = sof_w ? 8'd0 : words;
            assign reader_busy[c] = v;

            if (c == GLOBAL) begin : global_block
                always @(posedge clk) begin
                    if (!rst_n) begin
                        blocked_valid <= 1'b0;
                        blocked_onu   <= 8'd0;
                    end else begin
                        blocked_valid <= v && blocked;
                        blocked_onu   <= onu_w;
                    end
                end
            end

            // where the reader goes once this cell is done
            wire end_chain = (c != GLOBAL) && eof_c && ((!open && at_cell == tail) || (open && phase));
            wire known     = !eof_c || nv;
            wire [7:0] target = ahead;

            wire snooped = snoop_hit(lw_valid, lw_cell, at_cell) || snoop_hit(lw2_valid, lw2_cell, at_cell);
            wire park    = (c == GLOBAL) && eof_c && !nv && !snooped;

            wire done_cell   = take[c] && last_w;
            assign want_exit[c] = v && wt && iv && nv;
            wire wait_exit   = want_exit[c] && exit_ok[c];
            wire proceed     = (done_cell && !end_chain && !park && (known || do_jump)) || wait_exit;
            wire start_wait  = done_cell && !end_chain && !park && !known && !do_jump;
            wire finish      = done_cell && (end_chain || park);


            assign leaves_take[c] = done_cell && !start_wait;
            assign leaves_wait[c] = wait_exit;
            assign leave_cell[c]  = at_cell;
            assign finishes[c]    = done_cell && end_chain;

            if (c == FIRST) begin : hand
                // the first-cell reader stops after one cell and hands its place on
                assign hand_valid      = proceed;
                assign hand_fs         = eof_c || do_jump;
                assign hand_cell       = wait_exit ? next : target;
                assign hand_onu        = onu;
                assign hand_tail       = tail;
                assign hand_open       = open;
                assign hand_phase      = phase || do_jump;
                assign hand_jump       = jump;
                assign hand_info_valid = pv || arrive_pre;
                assign hand_info       = pv ? pre : lr_data;
            end

            // link reads: this cell's entry, then the next one ahead of time
            wire ahead_live = ing_active && (ahead == ing_cell);
            wire need_info  = v && !iv_now && !live;
            // the next cell is fetched ahead at a frame's last cell too, so that the next frame
            // follows without a gap
            wire need_pre   = v && iv_now && ahead_valid && !pv && !arrive_pre && !ahead_live;
            assign link_req[c]    = need_info || need_pre;
            assign link_target[c] = need_info ? at_cell : ahead;

            // loads
            wire load_global = (c == GLOBAL) && gstart_valid;

            // a frame that ends this cycle is already counted in the tail that was read
            wire wake_open   = ing_active && !ing_ending && ing_held && (ing_onu == wake_read_onu);
            wire wake_inside = wake_open && (ing_chain_first || wake_read_flag);
            wire load_first  = (c == FIRST) && wake_read_valid;
            wire [7:0] first_cell = wake_inside ? ing_first : wake_read_head;

            wire drain_open   = ing_active && !ing_ending && ing_held && (ing_onu == drain_read_onu);
            wire drain_inside = drain_open && (ing_chain_first || drain_read_flag);
            wire read_here;
            wire hand_here;

            if (c >= DRAIN) begin : pick_slot
                assign read_here = read_pick[c - DRAIN];
                assign hand_here = hand_pick[c - DRAIN];
            end else begin : no_pick_slot
                assign read_here = 1'b0;
                assign hand_here = 1'b0;
            end

            wire load_drain   = read_here && drain_read_valid;
            wire load_hand    = hand_here && held_valid;
            wire load_direct  = hand_here && hand_direct;

            always @(posedge clk) begin
                if (!rst_n) begin
                    v      <= 1'b0;
                    at_cell   <= 8'd0;
                    k      <= 2'd0;
                    iv     <= 1'b0;
                    info   <= 24'd0;
                    pv     <= 1'b0;
                    pre    <= 24'd0;
                    lrw    <= 1'b0;
                    lrs    <= 1'b0;
                    lrt    <= 8'd0;
                    wt     <= 1'b0;
                    onu    <= 8'd0;
                    tail   <= 8'd0;
                    open   <= 1'b0;
                    phase  <= 1'b0;
                    jump   <= 8'd0;
                    words  <= 8'd0;
                    fs     <= 1'b0;
                    fk     <= 1'b0;
                end else begin
                    lrw <= link_take[c];
                    lrs <= (c == FIRST) && load_first && wake_head_live;
                    if (link_take[c]) begin
                        lrt <= (c == FIRST && load_first) ? (wake_inside ? ing_first : wake_read_head) : link_target[c];
                    end

                    // entry arrivals and snooped link writes
                    if (arrive_info) begin
                        iv   <= 1'b1;
                        info <= lr_data;
                    end
                    if (arrive_pre) begin
                        pv  <= 1'b1;
                        pre <= lr_data;
                    end
                    if (late_hit) begin
                        iv   <= 1'b1;
                        info <= late_entry;
                    end
                    if (lw2_valid && lw2_cell == at_cell) begin
                        iv   <= 1'b1;
                        info <= lw2_entry;
                    end
                    if (lw_valid && lw_cell == at_cell) begin
                        iv   <= 1'b1;
                        info <= lw_entry;
                    end
                    if (iv_now && ahead_valid && lw2_valid && lw2_cell == ahead) begin
                        pv  <= 1'b1;
                        pre <= lw2_entry;
                    end
                    if (iv_now && ahead_valid && lw_valid && lw_cell == ahead) begin
                        pv  <= 1'b1;
                        pre <= lw_entry;
                    end

                    if (take[c]) begin
                        words <= sof_w ? 8'd1 : words_plus;
                        if (!last_w) begin
                            k <= k + 2'd1;
                        end
                    end

                    if (start_wait) begin
                        wt <= 1'b1;
                    end

                    if (proceed) begin
                        wt    <= 1'b0;
                        fs    <= eof_c || do_jump;
                        fk    <= 1'b1;
                        k     <= 2'd0;
                        at_cell  <= wait_exit ? next : target;
                        iv    <= pv || arrive_pre;
                        info  <= pv ? pre : lr_data;
                        pv    <= 1'b0;
                        if (do_jump) begin
                            phase <= 1'b1;
                        end
                        if (lw2_valid && lw2_cell == (wait_exit ? next : target)) begin
                            iv   <= 1'b1;
                            info <= lw2_entry;
                        end
                        if (lw_valid && lw_cell == (wait_exit ? next : target)) begin
                            iv   <= 1'b1;
                            info <= lw_entry;
                        end
                        if (c == FIRST) begin
                            v <= 1'b0;
                        end
                    end

                    if (finish) begin
                        v  <= 1'b0;
                        iv <= 1'b0;
                        pv <= 1'b0;
                        wt <= 1'b0;
                    end

                    if (load_global) begin
                        v      <= 1'b1;
                        fs     <= 1'b1;
                        fk     <= 1'b1;
                        at_cell   <= gstart_cell;
                        k      <= 2'd0;
                        iv     <= 1'b0;
                        pv     <= 1'b0;
                        wt     <= 1'b0;
                    end

                    if (load_first) begin
                        v     <= 1'b1;
                        fs    <= 1'b1;
                        fk    <= 1'b1;
                        at_cell  <= first_cell;
                        k     <= 2'd0;
                        iv    <= 1'b0;
                        pv    <= 1'b0;
                        wt    <= 1'b0;
                        onu   <= wake_read_onu;
                        tail  <= wake_read_tail;
                        open  <= wake_open;
                        phase <= wake_inside;
                        jump  <= ing_first;

                    end

                    // a chain resumed inside a frame resumes after the one cell that the
                    // first-cell reader sent, so four words of the frame have left
                    if (load_drain) begin
                        v     <= 1'b1;
                        fs    <= 1'b0;
                        fk    <= 1'b0;
                        at_cell  <= drain_read_head;
                        k     <= 2'd0;
                        words <= 8'd4;
                        iv    <= 1'b0;
                        pv    <= 1'b0;
                        wt    <= 1'b0;
                        onu   <= drain_read_onu;
                        tail  <= drain_read_tail;
                        open  <= drain_open;
                        phase <= drain_inside;
                        jump  <= ing_first;
                    end

                    if (load_hand) begin
                        v     <= 1'b1;
                        fs    <= held_fs;
                        fk    <= 1'b1;
                        at_cell  <= held_cell;
                        k     <= 2'd0;
                        words <= 8'd4;
                        iv    <= held_info_valid || held_snoop_a || held_snoop_b;
                        info  <= held_snoop_a ? lw_entry : held_snoop_b ? lw2_entry : held_info;
                        pv    <= 1'b0;
                        wt    <= 1'b0;
                        onu   <= held_onu;
                        tail  <= held_tail;
                        open  <= held_open;
                        phase <= held_phase;
                        jump  <= held_jump;
                    end

                    if (load_direct) begin
                        v     <= 1'b1;
                        fs    <= hand_fs;
                        fk    <= 1'b1;
                        at_cell  <= hand_cell;
                        k     <= 2'd0;
                        words <= 8'd4;
                        iv    <= hand_iv_now;
                        info  <= hand_info_now;
                        pv    <= 1'b0;
                        wt    <= 1'b0;
                        onu   <= hand_onu;
                        tail  <= hand_tail;
                        open  <= hand_open;
                        phase <= hand_phase;
                        jump  <= hand_jump;
                    end
                end
            end

            // the global stream parks when it has read the last frame stored so far
            if (c == GLOBAL) begin : parked_out
                reg parked;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        parked <= 1'b1;
                    end else if (load_global) begin
                        parked <= 1'b0;
                    end else if (finish && park) begin
                        parked <= 1'b1;
                    end
                end

                assign g_parked = parked;
            end
        end
    endgenerate

    // word arbiter: a woken ONU first, then the frame in progress, else the other stream
    // the drain readers go lowest first, and their words may interleave since each has its own ONU
    reg current;

    wire [DRAINS-1:0] drain_avail;
    wire [INDEX-1:0]  lowest_index [0:DRAINS];

    assign lowest_index[DRAINS] = DRAIN;

    generate
        for (e = 0; e < DRAINS; e = e + 1) begin : drain_word
            wire [INDEX-1:0] id = DRAIN + e;
            assign drain_avail[e]  = avail[DRAIN + e];
            assign lowest_index[e] = drain_avail[e] ? id : lowest_index[e + 1];
        end
    endgenerate

    wire [DRAINS-1:0] drain_lowest = drain_avail & (~drain_avail + 1'b1);
    wire              any_drain    = |drain_avail;
    wire [INDEX-1:0]  drain_index  = lowest_index[0];

    wire pick_first  = avail[FIRST];
    wire pick_global = !pick_first && avail[GLOBAL] && (!current || !any_drain);
    wire pick_drain  = !pick_first && any_drain && (current || !avail[GLOBAL]);

    assign take[GLOBAL] = credit && pick_global;
    assign take[FIRST]  = credit && pick_first;

    generate
        for (e = 0; e < DRAINS; e = e + 1) begin : drain_take
            assign take[DRAIN + e] = credit && pick_drain && drain_lowest[e];
        end
    endgenerate

    wire any_take = credit && (pick_first || pick_global || pick_drain);
    wire [INDEX-1:0] taken = pick_first ? FIRST : pick_drain ? drain_index : GLOBAL;

    always @(posedge clk) begin
        if (!rst_n) begin
            current <= 1'b0;
        end else if (take[GLOBAL] && word_eof[GLOBAL]) begin
            current <= 1'b1;
        end else if (credit && pick_drain && word_eof[drain_index]) begin
            current <= 1'b0;
        end
    end

    // link read port: the wake path first
    // the wake-up read of the head cell is issued at once; if that cell is still being written,
    // its entry is not yet valid and the answer is dropped
    assign wake_head_live = ing_active && ((wake_read_head == ing_cell) || (ing_held && ing_onu == wake_read_onu && ing_chain_first));
    wire   wake_req       = wake_read_valid;
    wire link_open      = lr_grant && link_quiet;

    // the first-cell reader's reads go ahead of queued link writes, which keeps the wake latency
    assign lr_first_cell     = wake_req ? wake_read_head : link_target[FIRST];
    assign link_take[FIRST]  = (link_open || link_ahead) && (wake_req || (!wake_read_valid && link_req[FIRST]));

    // then the global stream, then the drain readers, lowest first
    wire shared_open = link_open && !wake_req && !(link_req[FIRST] && !wake_read_valid);

    wire [DRAINS-1:0] drain_link;
    wire [7:0]        link_chain [0:DRAINS];

    assign link_chain[DRAINS] = link_target[READERS - 1];

    generate
        for (e = 0; e < DRAINS; e = e + 1) begin : drain_link_request
            assign drain_link[e] = link_req[DRAIN + e];
            assign link_chain[e] = drain_link[e] ? link_target[DRAIN + e] : link_chain[e + 1];
        end
    endgenerate

    wire [DRAINS-1:0] drain_link_lowest = drain_link & (~drain_link + 1'b1);
    wire [7:0]        drain_link_target = link_chain[0];

    assign link_take[GLOBAL] = shared_open && link_req[GLOBAL];

    generate
        for (e = 0; e < DRAINS; e = e + 1) begin : drain_link_take
            assign link_take[DRAIN + e] = shared_open && !link_req[GLOBAL] && drain_link_lowest[e];
        end
    endgenerate

    assign lr_valid  = link_take[FIRST] || (shared_open && (link_req[GLOBAL] || (|drain_link)));
    assign lr_urgent = link_take[FIRST];
    assign lr_cell  = wake_req ? wake_read_head :
                      link_take[FIRST] ? link_target[FIRST] :
                      link_req[GLOBAL] ? link_target[GLOBAL] :
                                         drain_link_target;

    always @(posedge clk) begin
        if (!rst_n) begin
            f_loading <= 1'b0;
        end else if (hr_accept) begin
            f_loading <= 1'b1;
        end else if (wake_read_valid) begin
            f_loading <= 1'b0;
        end
    end

    assign first_idle = !reader_busy[FIRST] && !f_loading;

    // a chain read waits while the first-cell reader may hand over to the last free drain reader
    assign drain_idle = read_found && (spare_found || (!reader_busy[FIRST] && !f_loading && !held_valid));

    assign writeback_valid = held_valid && !drain_free;
    assign writeback_onu   = held_onu;
    assign writeback_head  = held_cell;
    assign writeback_flag  = held_phase;

    // cells go back to the free list a cycle after readers leave them; their reads are issued by then
    wire       wait_chain [0:READERS];
    wire [7:0] wait_cells [0:READERS];

    assign wait_chain[READERS] = 1'b0;
    assign wait_cells[READERS] = leave_cell[READERS - 1];

    generate
        for (e = 0; e < READERS; e = e + 1) begin : wait_exit_cell
            assign wait_chain[e] = leaves_wait[e] || wait_chain[e + 1];
            assign wait_cells[e] = leaves_wait[e] ? leave_cell[e] : wait_cells[e + 1];
        end
    endgenerate

    wire       wait_leaves = wait_chain[0];
    wire [7:0] wait_cell   = wait_cells[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            free_a_valid   <= 1'b0;
            free_a_cell    <= 8'd0;
            free_a_held    <= 1'b0;
            free_b_valid   <= 1'b0;
            free_b_cell    <= 8'd0;
            free_b_held    <= 1'b0;
            chain_done     <= 1'b0;
            chain_done_onu <= 8'd0;
        end else begin
            free_a_valid   <= leaves_take[taken] && any_take;
            free_a_cell    <= leave_cell[taken];
            free_a_held    <= (taken != GLOBAL);
            free_b_valid   <= wait_leaves;
            free_b_cell    <= wait_cell;
            free_b_held    <= !leaves_wait[GLOBAL];
            chain_done     <= any_take && finishes[taken] && (taken != GLOBAL);
            chain_done_onu <= word_onu[taken];
        end
    end


    // command and memory stages
    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid    <= 1'b0;
            rd_bank     <= 2'd0;
            rd_row      <= 8'd0;
            e1_valid    <= 1'b0;
            e1_onu      <= 8'd0;
            e1_sof      <= 1'b0;
            e1_eof      <= 1'b0;
            e1_bytes    <= 3'd0;
            e2_valid    <= 1'b0;
            e2_onu      <= 8'd0;
            e2_sof      <= 1'b0;
            e2_eof      <= 1'b0;
            e2_bytes    <= 3'd0;
            e1_words    <= 8'd0;
            e2_total    <= 11'd0;
        end else begin
            rd_valid <= any_take;
            e1_valid <= any_take;
            if (any_take) begin
                rd_bank  <= word_bank[taken];
                rd_row   <= word_row[taken];
                e1_onu   <= word_onu[taken];
                e1_sof   <= word_sof[taken];
                e1_eof   <= word_eof[taken];
                e1_bytes <= word_bytes[taken];
                e1_words <= word_total[taken];
            end
            e2_valid <= e1_valid;
            e2_onu   <= e1_onu;
            e2_sof   <= e1_sof;
            e2_eof   <= e1_eof;
            e2_bytes <= e1_bytes;
            e2_total <= {e1_words, 3'b000} + {8'd0, e1_bytes} + 11'd1;
        end
    end

    // output queue
    wire [87:0] fifo [0:3];
    reg  [1:0]  fifo_read;
    reg [1:0]  fifo_write;

    wire fifo_pop  = fr_valid && fr_ready;
    wire fifo_push = e2_valid;

    genvar s;

    // the words and byte totals carry no reset, which keeps the reset out of their data logic;
    // the marks are reset so that no control output is unknown
    generate
        for (s = 0; s < 4; s = s + 1) begin : slot
            wire [1:0] id = s;
            wire       slot_gated_clk;
            wire       load = fifo_push && fifo_write == id;
            reg [82:0] entry;
            reg [4:0]  marks;

            clock_gate u_cg (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .gated_clk (slot_gated_clk)
            );

            always @(posedge slot_gated_clk) begin
                entry <= {e2_total, rd_data, e2_onu};
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    marks <= 5'd0;
                end else if (load) begin
                    marks <= {e2_sof, e2_eof, e2_bytes};
                end
            end

            assign fifo[s] = {entry, marks};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_read  <= 2'd0;
            fifo_write <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (fifo_pop) begin
                fifo_read <= fifo_read + 2'd1;
            end
            if (fifo_push) begin
                fifo_write <= fifo_write + 2'd1;
            end
            fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
        end
    end

    wire [87:0] head = fifo[fifo_read];

    assign fr_valid = (fifo_count != 3'd0);
    assign fr_data  = head[76:13];
    assign fr_onu   = head[12:5];
    assign fr_sof   = head[4];
    assign fr_eof   = head[3];
    assign fr_bytes = head[2:0];

    // a frame leaves the queue count when its last word is taken by the framer, so an ONU in a
    // deferred state sleeps only once nothing of its own is left in the output stages
    assign dec_valid = fifo_pop && fr_eof;
    assign dec_onu   = fr_onu;

    // frames delivered
    always @(posedge clk) begin
        if (!rst_n) begin
            count_frame <= 1'b0;
            count_bytes <= 12'd0;
        end else begin
            count_frame <= fifo_pop && fr_eof;
            if (fifo_pop && fr_eof) begin
                count_bytes <= {1'b0, head[87:77]};
            end
        end
    end

endmodule
