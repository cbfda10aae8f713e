module timer_scan #(
    parameter ONUS = 128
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

    localparam [1:0] ENG_IDLE  = 2'd0;
    localparam [1:0] ENG_READ  = 2'd1;
    localparam [1:0] ENG_DATA  = 2'd2;
    localparam [1:0] ENG_WRITE = 2'd3;

    reg  [15:0] frame_now;
    reg  [ONUS-1:0] due_now;
    reg  [ONUS-1:0] due_next;
    reg  [ONUS-1:0] arm_pending;
    reg  [ONUS-1:0] arm_old;

    // expiry candidate
    reg       cand_valid;
    reg [7:0] cand_onu;

    assign exp_valid = cand_valid && log_room;
    assign exp_onu   = cand_onu;
    assign due       = due_now;

    // engine registers
    reg  [1:0]  eng_state;
    reg         eng_arm;
    reg         eng_write;
    reg  [7:0]  eng_onu;
    reg  [15:0] eng_base;
    reg  [11:0] eng_own;
    reg  [1:0]  eng_kind;
    reg  [63:0] eng_row;
    reg  [15:0] eng_deadline;

    // scan registers
    reg        scan_active;
    reg  [6:0] scan_row;
    reg        scan_data;
    reg  [6:0] scan_data_row;
    reg        eng_data;

    wire [63:0] rdata;

    // memory port: sweep, then scan, then engine
    wire scan_issue  = !init_active && scan_active;
    wire eng_issue   = !init_active && !scan_issue && (eng_state == ENG_READ);
    wire eng_commit  = !init_active && !scan_issue && (eng_state == ENG_WRITE) && !tick;

    wire        ram_ce    = init_active || scan_issue || eng_issue || eng_commit;
    wire        ram_we    = init_active || eng_commit;
    wire [6:0]  ram_addr  = init_active ? init_row :
                            scan_issue  ? scan_row :
                                          eng_onu[7:1];
    wire [63:0] ram_wdata = init_active ? 64'd0 : eng_row;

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
            scan_active   <= 1'b0;
            scan_row      <= 7'd0;
            scan_data     <= 1'b0;
            scan_data_row <= 7'd0;
            eng_data      <= 1'b0;
        end else begin
            if (tick) begin
                frame_now <= tick_count;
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

    // scan compare for both ONUs of the row
    wire [15:0] deadline_even = rdata[31:16];
    wire [15:0] deadline_odd  = rdata[63:48];

    wire [ONUS-1:0] scan_set;
    wire [ONUS-1:0] direct_next;
    wire [ONUS-1:0] direct_now;
    wire [ONUS-1:0] taken_exp;
    wire [ONUS-1:0] taken_arm;

    wire eng_busy = (eng_state != ENG_IDLE);

    // engine due decision at the write
    wire eng_due_next = eng_commit && eng_arm && (eng_deadline == frame_after);
    wire eng_due_now  = eng_commit && eng_arm && (eng_deadline == frame_now);

    // arm selection
    wire [7:0] first_arm;
    wire       start_arm;

    first_one #(.WIDTH(ONUS)) u_first_arm (
        .bits  (arm_pending),
        .any   (start_arm),
        .index (first_arm)
    );

    wire [256:0] pending_padded = {{(257 - ONUS){1'b0}}, arm_pending};
    wire [256:0] old_padded     = {{(257 - ONUS){1'b0}}, arm_old};

    wire own_arm_pending = pending_padded[{1'b0, own_onu}];
    wire own_old         = old_padded[{1'b0, own_onu}];
    wire select_old      = old_padded[{1'b0, first_arm}];

    wire own_range = (own_onu < ONUS);

    // an interval write waits for an arm of its own ONU, which uses the old interval
    wire start_own_arm = own_valid && !own_done && own_range && own_arm_pending;
    wire start_own     = own_valid && !own_done && !own_arm_pending;

    // the next operation is chosen a cycle ahead from registered state; an interval write gives
    // way if an arming of its ONU arrived meanwhile
    reg        next_valid;
    reg        next_arm;
    reg [7:0]  next_onu;
    reg [15:0] next_base;

    wire choose     = !next_valid && !init_active && (start_own_arm || start_own || start_arm);
    wire own_raced  = next_valid && !next_arm && own_arm_pending;
    wire eng_select = (eng_state == ENG_IDLE) && next_valid && !init_active && !own_raced;

    wire [7:0] select_onu = next_onu;
    wire       select_arm = next_arm;

    always @(posedge clk) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            next_arm   <= 1'b0;
            next_onu   <= 8'd0;
            next_base  <= 16'd0;
        end else if (choose) begin
            next_valid <= 1'b1;
            next_arm   <= start_own_arm || !start_own;
            next_onu   <= (start_own_arm || start_own) ? own_onu : first_arm;
            next_base  <= frame_now - {15'd0, start_own_arm ? own_old : select_old};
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
                assign direct_now[i]  = eng_due_now && (eng_onu == index) && !arm_pending[i] && timed[i];
                assign taken_exp[i]   = exp_valid && (cand_onu == index);
                assign taken_arm[i]   = eng_select && select_arm && (select_onu == index);
            end
        end
    endgenerate

    wire [ONUS-1:0] clear_due = arm_now | disarm_now;

    wire [ONUS-1:0] due_now_kept = (due_now & ~taken_exp) | (tick ? due_next : {ONUS{1'b0}});

    wire [ONUS-1:0] due_now_n  = (due_now_kept | direct_now) & ~clear_due;
    wire [ONUS-1:0] due_next_n = ((tick ? {ONUS{1'b0}} : due_next) | scan_set | direct_next) & ~clear_due;
    wire [ONUS-1:0] pending_n  = ((arm_pending & ~taken_arm) | arm_now) & ~disarm_now;
    wire [ONUS-1:0] old_n      = tick ? pending_n : (arm_old & ~arm_now);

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
        end else begin
            due_now     <= due_now_n;
            due_next    <= due_next_n;
            arm_pending <= pending_n;
            arm_old     <= old_n;
        end
    end

    // holders of cells expire first, then in increasing index
    wire [ONUS-1:0] held_due = due_now_kept & holding;

    wire [7:0] first_held;
    wire [7:0] first_any;
    wire       any_held;
    wire       any_due;

    first_one #(.WIDTH(ONUS)) u_first_held (
        .bits  (held_due),
        .any   (any_held),
        .index (first_held)
    );

    first_one #(.WIDTH(ONUS)) u_first_any (
        .bits  (due_now_kept),
        .any   (any_due),
        .index (first_any)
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

    wire [31:0] entry     = eng_onu[0] ? rdata[63:32] : rdata[31:0];
    wire [11:0] entry_own = entry[11:0];

    reg [15:0] interval;

    always @(*) begin
        case (eng_kind)
            2'd0:    interval = (entry_own != 12'd0) ? {4'd0, entry_own} : interval_doze;
            2'd1:    interval = (entry_own != 12'd0) ? {4'd0, entry_own} : interval_sleep;
            2'd2:    interval = (entry_own != 12'd0) ? {4'd0, entry_own} : interval_watch;
            default: interval = interval_alerted;
        endcase
    end

    wire [15:0] interval_used = (interval == 16'd0) ? 16'd1 : interval;
    wire [15:0] deadline      = eng_base + interval_used;

    wire [31:0] new_entry = eng_arm   ? {deadline, entry[15:0]} :
                            eng_write ? {entry[31:16], 4'd0, eng_own} :
                                        entry;

    wire [63:0] new_row = eng_onu[0] ? {new_entry, rdata[31:0]} : {rdata[63:32], new_entry};

    always @(posedge clk) begin
        if (!rst_n) begin
            eng_state    <= ENG_IDLE;
            eng_arm      <= 1'b0;
            eng_write    <= 1'b0;
            eng_onu      <= 8'd0;
            eng_base     <= 16'd0;
            eng_own      <= 12'd0;
            eng_kind     <= 2'd0;
            eng_row      <= 64'd0;
            eng_deadline <= 16'd0;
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
                        eng_onu   <= select_onu;
                        eng_own   <= own_wdata;
                        eng_base  <= next_base;
                        if (!select_arm && !own_range) begin
                            eng_state <= ENG_IDLE;
                            own_done  <= 1'b1;
                            own_rdata <= 12'd0;
                        end
                    end
                end
                ENG_READ: begin
                    if (eng_issue) begin
                        eng_state <= ENG_DATA;
                        case (state_value)
                            4'd2, 4'd8:  eng_kind <= 2'd0;
                            4'd3, 4'd9:  eng_kind <= 2'd1;
                            4'd4, 4'd10: eng_kind <= 2'd2;
                            default:     eng_kind <= 2'd3;
                        endcase
                    end
                end
                ENG_DATA: begin
                    if (eng_data) begin
                        eng_row      <= new_row;
                        eng_deadline <= deadline;
                        if (eng_arm || eng_write) begin
                            eng_state <= ENG_WRITE;
                        end else begin
                            eng_state <= ENG_IDLE;
                        end
                        if (!eng_arm) begin
                            own_done  <= !eng_write;
                            own_rdata <= entry_own;
                        end
                    end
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
        end
    end

endmodule
