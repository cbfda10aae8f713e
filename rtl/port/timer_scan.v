module timer_scan #(
    parameter ONUS = 96
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,
    input  wire            init_active,
    input  wire [6:0]      init_row,

    input  wire            tick,
    input  wire [15:0]     tick_count,

    input  wire            state_request,
    input  wire [ONUS-1:0] arm_now,
    input  wire [ONUS-1:0] disarm_now,
    input  wire [ONUS-1:0] timed,
    input  wire [ONUS-1:0] alerted,
    input  wire [ONUS-1:0] mode_low,
    input  wire [ONUS-1:0] mode_high,
    input  wire [ONUS-1:0] holding,

    output wire            state_read,
    output wire [7:0]      state_onu,
    input  wire [3:0]      state_value,

    input  wire [15:0]     interval_doze,
    input  wire [15:0]     interval_sleep,
    input  wire [15:0]     interval_watch,
    input  wire [15:0]     interval_alerted,

    input  wire            own_valid,
    input  wire            own_write,
    input  wire [7:0]      own_onu,
    input  wire [11:0]     own_wdata,
    output reg             own_done,
    output reg  [11:0]     own_rdata,

    input  wire            log_room,
    output wire            exp_valid,
    output wire [7:0]      exp_onu,
    output wire [ONUS-1:0] due
);

    localparam ROWS = (ONUS + 1) / 2;

    localparam [6:0] LAST_ROW = ROWS[6:0] - 7'd1;

    localparam [2:0] ENG_IDLE  = 3'd0;
    localparam [2:0] ENG_READ  = 3'd1;
    localparam [2:0] ENG_DATA  = 3'd2;
    localparam [2:0] ENG_CALC  = 3'd3;
    localparam [2:0] ENG_WRITE = 3'd4;

    reg  [15:0] frame_now;
    reg  [15:0] frame_before;
    reg  [ONUS-1:0] due_now;
    reg  [ONUS-1:0] due_next;
    reg  [ONUS-1:0] arm_pending;
    reg  [ONUS-1:0] arm_old;
    reg  [ONUS-1:0] arm_due;
    reg  [ONUS-1:0] own_set;
    reg  [ONUS-1:0] own_one;

    // expiry candidate
    reg       cand_valid;
    reg [7:0] cand_onu;

    assign exp_valid = cand_valid && log_room;
    assign exp_onu   = cand_onu;
    assign due       = due_now;

    // engine registers
    reg  [2:0]  eng_state;
    reg         eng_arm;
    reg         eng_write;
    reg         eng_taken;
    reg         eng_old;
    reg  [7:0]  eng_onu;
    reg  [15:0] eng_base;
    reg  [11:0] eng_own;
    reg  [1:0]  eng_kind;
    reg  [63:0] eng_row;
    reg  [15:0] eng_deadline;
    reg  [15:0] eng_port_deadline;
    reg  [15:0] eng_port_used;
    reg  [11:0] eng_own_interval;

    // scan registers
    reg        scan_active;
    reg  [6:0] scan_row;
    reg        scan_data;
    reg  [6:0] scan_data_row;
    reg        eng_data;

    wire [63:0] rdata;

    reg next_valid;

    // memory port: sweep, then engine, then scan; the engine takes at most two cycles in five,
    // so a register access or an arming made before the tick never waits for a whole pass, and
    // the pass still ends far inside its frame
    wire eng_busy    = (eng_state != ENG_IDLE);
    wire eng_issue   = !init_active && (eng_state == ENG_READ);
    wire eng_commit  = !init_active && (eng_state == ENG_WRITE) && !tick;
    wire scan_issue  = !init_active && scan_active && !eng_issue && !eng_commit;

    wire        ram_ce    = init_active || scan_issue || eng_issue || eng_commit;
    wire        ram_we    = init_active || eng_commit;
    wire [6:0]  ram_addr  = init_active ? init_row :
                            scan_issue  ? scan_row :
                                          eng_onu[7:1];
    // an arming that its tick has already made due gets the deadline of that tick
    wire [63:0] taken_row = eng_onu[0] ? {frame_now, eng_row[47:0]} : {eng_row[63:32], frame_now, eng_row[15:0]};
    wire [63:0] ram_wdata = init_active ? 64'd0 :
                            eng_taken   ? taken_row :
                                          eng_row;

    sram_128x64 u_timer_table (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (rdata)
    );

    // frame count and scan pointer
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_now     <= 16'd0;
            frame_before  <= 16'hffff;
            scan_active   <= 1'b0;
            scan_row      <= 7'd0;
            scan_data     <= 1'b0;
            scan_data_row <= 7'd0;
            eng_data      <= 1'b0;
        end else begin
            if (tick) begin
                frame_now    <= tick_count;
                frame_before <= frame_now;
            end
            if (tick) begin
                scan_active <= 1'b1;
                scan_row    <= 7'd0;
            end else if (scan_issue) begin
                if (scan_row == LAST_ROW) begin
                    scan_active <= 1'b0;
                end
                scan_row <= scan_row + 7'd1;
            end
            scan_data     <= scan_issue;
            scan_data_row <= scan_row;
            eng_data      <= eng_issue;
        end
    end

    wire [15:0] frame_after = frame_now + 16'd1;

    // port intervals of one frame, zero counting as one
    wire doze_short    = (interval_doze[15:1] == 15'd0);
    wire sleep_short   = (interval_sleep[15:1] == 15'd0);
    wire watch_short   = (interval_watch[15:1] == 15'd0);
    wire alerted_short = (interval_alerted[15:1] == 15'd0);

    // scan compare for both ONUs of the row
    wire [15:0] deadline_even = rdata[31:16];
    wire [15:0] deadline_odd  = rdata[63:48];

    wire [ONUS-1:0] scan_set;
    wire [ONUS-1:0] direct_next;
    wire [ONUS-1:0] taken_exp;
    wire [ONUS-1:0] taken_arm;
    wire [ONUS-1:0] in_flight;
    wire [ONUS-1:0] short;
    wire [ONUS-1:0] own_set_n;
    wire [ONUS-1:0] own_one_n;

    // engine due decision at the write, none for an arming that its tick took
    // a deadline already reached waits for the next tick, so that no ONU expires between ticks
    wire eng_due_next = eng_commit && eng_arm && !eng_taken && ((eng_deadline == frame_after) || (eng_deadline == frame_now));

    // arm selection
    wire [7:0] first_arm;
    wire       start_arm;

    first_one #(.WIDTH(ONUS)) u_first_arm (
        .bits   (arm_pending),
        .values ({ONUS{1'b0}}),
        .any    (start_arm),
        .index  (first_arm),
        .value  ()
    );

    wire [256:0] pending_padded = {{(257 - ONUS){1'b0}}, arm_pending};
    wire [256:0] old_padded     = {{(257 - ONUS){1'b0}}, arm_old};
    wire [256:0] due_padded     = {{(257 - ONUS){1'b0}}, arm_due};

    wire own_arm_pending = pending_padded[{1'b0, own_onu}];

    wire own_range = (own_onu < ONUS);

    // an interval write waits for an arm of its own ONU, which uses the old interval
    wire start_own_arm = own_valid && !own_done && own_range && own_arm_pending;
    wire start_own     = own_valid && !own_done && !own_arm_pending;

    // the next operation is chosen a cycle ahead from registered state; an interval write gives
    // way if an arming of its ONU arrived meanwhile
    reg        next_arm;
    reg [7:0]  next_onu;

    wire choose     = !next_valid && !init_active && (start_own_arm || start_own || start_arm);
    wire own_raced  = next_valid && !next_arm && own_arm_pending;
    // no arming starts in the cycle of a tick, so that the tick finds each one pending or in flight
    wire eng_select = (eng_state == ENG_IDLE) && next_valid && !init_active && !own_raced && !(tick && next_arm);

    wire [7:0] select_onu = next_onu;
    wire       select_arm = next_arm;

    // an arming pending at the tick is of the frame before, and its deadline counts from it
    wire select_old = old_padded[{1'b0, next_onu}];
    wire select_due = due_padded[{1'b0, next_onu}];

    wire own_update  = eng_select && !select_arm && own_write && own_range;
    wire own_nonzero = (own_wdata != 12'd0);
    wire own_unit    = (own_wdata == 12'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            next_arm   <= 1'b0;
            next_onu   <= 8'd0;
        end else if (choose) begin
            next_valid <= 1'b1;
            next_arm   <= start_own_arm || !start_own;
            next_onu   <= (start_own_arm || start_own) ? own_onu : first_arm;
        end else if (eng_select || own_raced) begin
            next_valid <= 1'b0;
        end
    end

    genvar i;

    generate
        for (i = 0; i < ROWS * 2; i = i + 1) begin : onu
            if (i < ONUS) begin : live
                localparam [7:0] INDEX = i;
                wire [7:0] index = INDEX;
                wire [6:0] row   = INDEX[7:1];
                wire       odd   = INDEX[0];
                wire       match = (odd ? deadline_odd : deadline_even) == frame_after;
                wire       eng_on = eng_busy && eng_arm && (eng_onu == index);

                assign scan_set[i]    = scan_data && (scan_data_row == row) && match
                                     && timed[i] && !arm_pending[i] && !eng_on;
                assign direct_next[i] = eng_due_next && (eng_onu == index) && !arm_pending[i] && timed[i];
                assign taken_exp[i]   = exp_valid && (cand_onu == index);
                assign taken_arm[i]   = eng_select && select_arm && (select_onu == index);
                assign in_flight[i]   = eng_on;

                // one-frame interval, as the engine would find it in the table
                wire mode_short = mode_high[i] ? watch_short : mode_low[i] ? sleep_short : doze_short;
                wire own_short  = own_set[i] ? own_one[i] : mode_short;

                assign short[i] = alerted[i] ? alerted_short : own_short;

                // copy of the own interval's class, written with the table
                wire own_hit = own_update && (select_onu == index);

                assign own_set_n[i] = own_hit ? own_nonzero : own_set[i];
                assign own_one_n[i] = own_hit ? own_unit : own_one[i];
            end
        end
    endgenerate

    wire [ONUS-1:0] clear_due = arm_now | disarm_now;

    // armings of the frame before that the engine has not yet written, with a one-frame
    // interval, are due at the tick as if the scan had found them
    wire [ONUS-1:0] tick_set = short & timed & (arm_pending | in_flight);

    // an arming still in flight at the tick goes back to pending and starts again as one of the
    // frame before, because the engine may have read an interval that the tick no longer holds
    wire [ONUS-1:0] restart = tick ? in_flight : {ONUS{1'b0}};

    wire [ONUS-1:0] due_now_kept = (due_now & ~taken_exp) | (tick ? (due_next | tick_set) : {ONUS{1'b0}});

    wire [ONUS-1:0] due_now_n  = due_now_kept & ~clear_due;
    wire [ONUS-1:0] due_next_n = ((tick ? {ONUS{1'b0}} : due_next) | scan_set | direct_next) & ~clear_due;
    wire [ONUS-1:0] pending_n  = ((arm_pending & ~taken_arm) | restart | arm_now) & ~disarm_now;
    // an arming made in the cycle of the tick belongs to the frame that the tick starts
    wire [ONUS-1:0] old_n      = tick ? (pending_n & ~arm_now) : (arm_old & ~arm_now);
    wire [ONUS-1:0] taken_n    = (tick ? tick_set : arm_due) & ~clear_due;

    wire bitmap_gated_clk;

    clock_gate u_cg_bitmaps (
        .clk       (clk),
        .enable    (tick || scan_data || eng_commit || exp_valid || eng_select || state_request || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (bitmap_gated_clk)
    );

    always @(posedge bitmap_gated_clk) begin
        if (!rst_n) begin
            due_now     <= {ONUS{1'b0}};
            due_next    <= {ONUS{1'b0}};
            arm_pending <= {ONUS{1'b0}};
            arm_old     <= {ONUS{1'b0}};
            arm_due     <= {ONUS{1'b0}};
            own_set     <= {ONUS{1'b0}};
            own_one     <= {ONUS{1'b0}};
        end else begin
            due_now     <= due_now_n;
            due_next    <= due_next_n;
            arm_pending <= pending_n;
            arm_old     <= old_n;
            arm_due     <= taken_n;
            own_set     <= own_set_n;
            own_one     <= own_one_n;
        end
    end

    // holders of cells expire first, then in increasing index
    wire [ONUS-1:0] held_due = due_now_kept & holding;

    wire [7:0] first_held;
    wire [7:0] first_any;
    wire       any_held;
    wire       any_due;

    first_one #(.WIDTH(ONUS)) u_first_held (
        .bits   (held_due),
        .values ({ONUS{1'b0}}),
        .any    (any_held),
        .index  (first_held),
        .value  ()
    );

    first_one #(.WIDTH(ONUS)) u_first_any (
        .bits   (due_now_kept),
        .values ({ONUS{1'b0}}),
        .any    (any_due),
        .index  (first_any),
        .value  ()
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            cand_valid <= 1'b0;
            cand_onu   <= 8'd0;
        end else begin
            cand_valid <= any_due;
            cand_onu   <= any_held ? first_held : first_any;
        end
    end

    // engine
    assign state_read = (eng_state == ENG_READ);
    assign state_onu  = eng_onu;

    // the row is registered as read, and the new entry is formed from the register in the next
    // cycle, because the macro's read leaves too little of the cycle for the deadline sum
    wire [11:0] read_own   = eng_onu[0] ? rdata[43:32] : rdata[11:0];
    wire [15:0] entry_low  = eng_onu[0] ? eng_row[47:32] : eng_row[15:0];

    // the deadline from the port's interval is summed while the row is read, and the one from
    // the ONU's own interval beside the choice between them; both sums select their upper byte
    // by the carry of the lower, because synthesis builds sums as ripple chains
    function [15:0] carry_select;
        input [15:0] a;
        input [15:0] b;
        reg   [8:0]  low;
        reg   [7:0]  high;
        reg   [7:0]  high_up;
        begin
            low          = {1'b0, a[7:0]} + {1'b0, b[7:0]};
            high         = a[15:8] + b[15:8];
            high_up      = a[15:8] + b[15:8] + 8'd1;
            carry_select = {low[8] ? high_up : high, low[7:0]};
        end
    endfunction

    // port intervals in force at the last tick
    reg  [15:0] held_doze;
    reg  [15:0] held_sleep;
    reg  [15:0] held_watch;
    reg  [15:0] held_alerted;

    wire held_gated_clk;

    clock_gate u_cg_held (
        .clk       (clk),
        .enable    (tick || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (held_gated_clk)
    );

    always @(posedge held_gated_clk) begin
        held_doze    <= interval_doze;
        held_sleep   <= interval_sleep;
        held_watch   <= interval_watch;
        held_alerted <= interval_alerted;
    end

    // an arming of the frame before takes the intervals of the tick that ended its frame, so a
    // write after that tick never shortens it
    wire [15:0] doze_interval    = eng_old ? held_doze : interval_doze;
    wire [15:0] sleep_interval   = eng_old ? held_sleep : interval_sleep;
    wire [15:0] watch_interval   = eng_old ? held_watch : interval_watch;
    wire [15:0] alerted_interval = eng_old ? held_alerted : interval_alerted;

    reg [1:0]  read_kind;
    reg [15:0] port_interval;

    always @(*) begin
        case (state_value)
            4'd2, 4'd8:  read_kind = 2'd0;
            4'd3, 4'd9:  read_kind = 2'd1;
            4'd4, 4'd10: read_kind = 2'd2;
            default:     read_kind = 2'd3;
        endcase
        case (read_kind)
            2'd0:    port_interval = doze_interval;
            2'd1:    port_interval = sleep_interval;
            2'd2:    port_interval = watch_interval;
            default: port_interval = alerted_interval;
        endcase
    end

    wire [15:0] port_used     = (port_interval == 16'd0) ? 16'd1 : port_interval;
    wire [15:0] port_deadline = carry_select(eng_base, eng_port_used);
    wire [15:0] own_deadline  = carry_select(eng_base, {4'd0, eng_own_interval});
    wire        own_chosen    = (eng_kind != 2'd3) && (eng_own_interval != 12'd0);
    wire [15:0] deadline      = own_chosen ? own_deadline : eng_port_deadline;

    wire [31:0] new_entry = {deadline, entry_low};

    wire [63:0] new_row = eng_onu[0] ? {new_entry, eng_row[31:0]} : {eng_row[63:32], new_entry};

    // an interval write needs no sum, so its row is formed as read and written a cycle earlier
    wire [63:0] write_row = eng_onu[0] ? {rdata[63:48], 4'd0, eng_own, rdata[31:0]} : {rdata[63:16], 4'd0, eng_own};

    always @(posedge clk) begin
        if (!rst_n) begin
            eng_state    <= ENG_IDLE;
            eng_arm      <= 1'b0;
            eng_write    <= 1'b0;
            eng_taken    <= 1'b0;
            eng_old      <= 1'b0;
            eng_onu      <= 8'd0;
            eng_base     <= 16'd0;
            eng_own      <= 12'd0;
            eng_kind     <= 2'd0;
            eng_row      <= 64'd0;
            eng_deadline <= 16'd0;
            eng_port_deadline <= 16'd0;
            eng_port_used     <= 16'd0;
            eng_own_interval  <= 12'd0;
            own_done     <= 1'b0;
            own_rdata    <= 12'd0;
        end else begin
            own_done <= 1'b0;
            case (eng_state)
                ENG_IDLE: begin
                    if (eng_select) begin
                        eng_state <= ENG_READ;
                        eng_arm   <= select_arm;
                        eng_write <= own_write;
                        eng_taken <= select_arm && select_due;
                        eng_old   <= select_arm && select_old;
                        eng_onu   <= select_onu;
                        eng_own   <= own_wdata;
                        eng_base  <= select_old ? frame_before : frame_now;
                        if (!select_arm && !own_range) begin
                            eng_state <= ENG_IDLE;
                            own_done  <= 1'b1;
                            own_rdata <= 12'd0;
                        end
                    end
                end
                ENG_READ: begin
                    if (eng_issue) begin
                        eng_state     <= ENG_DATA;
                        eng_kind      <= read_kind;
                        eng_port_used <= port_used;
                    end
                end
                ENG_DATA: begin
                    if (eng_data) begin
                        eng_row           <= eng_arm ? rdata : write_row;
                        eng_port_deadline <= port_deadline;
                        eng_own_interval  <= read_own;
                        if (eng_arm) begin
                            eng_state <= ENG_CALC;
                        end else if (eng_write) begin
                            eng_state <= ENG_WRITE;
                        end else begin
                            eng_state <= ENG_IDLE;
                        end
                        if (!eng_arm) begin
                            own_done  <= !eng_write;
                            own_rdata <= read_own;
                        end
                    end
                end
                ENG_CALC: begin
                    eng_row      <= new_row;
                    eng_deadline <= deadline;
                    eng_state    <= ENG_WRITE;
                end
                default: begin
                    if (eng_commit) begin
                        eng_state <= ENG_IDLE;
                        if (!eng_arm) begin
                            own_done <= 1'b1;
                        end
                    end
                end
            endcase
            if (tick && eng_busy && eng_arm) begin
                eng_state <= ENG_IDLE;
            end
        end
    end

endmodule
