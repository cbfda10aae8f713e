module psc_port #(
    parameter ONUS = 96
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,
    input  wire [7:0]  in_onu,
    input  wire        in_sof,
    input  wire        in_eof,
    input  wire [2:0]  in_bytes,

    output wire        xoff_valid,
    input  wire        xoff_ready,
    output wire [7:0]  xoff_onu,
    output wire        xoff_stop,

    input  wire        pli_valid,
    output wire        pli_ready,
    input  wire [31:0] pli_data,
    output wire        plo_valid,
    input  wire        plo_ready,
    output wire [31:0] plo_data,

    input  wire        cfg_valid,
    output wire        cfg_ready,
    input  wire        cfg_write,
    input  wire [5:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_rvalid,
    output wire [31:0] cfg_rdata,

    output wire [15:0] st_count,
    output wire [11:0] st_bytes_in,
    output wire [11:0] st_bytes_out,
    output wire        st_valid,
    input  wire        st_ready,
    output wire [7:0]  st_onu,
    output wire [3:0]  st_state,
    output wire [1:0]  st_cause,

    input  wire        frame_tick,
    input  wire [15:0] frame_count,

    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    output wire        fr_valid,
    input  wire        fr_ready,
    output wire [63:0] fr_data,
    output wire [7:0]  fr_onu,
    output wire        fr_sof,
    output wire        fr_eof,
    output wire [2:0]  fr_bytes,

    input  wire        dba_valid,
    output wire        dba_ready,
    input  wire [63:0] dba_grant,

    output wire        bwm_valid,
    input  wire        bwm_ready,
    output wire [63:0] bwm_grant
);

    // chains are stitched after synthesis
    assign scan_out = 8'd0;

    // sweep of the queue and timer tables after reset
    reg       init_active;
    reg [6:0] init_row;
    reg       run;

    always @(posedge clk) begin
        if (!rst_n) begin
            init_active <= 1'b1;
            init_row    <= 7'd0;
            run         <= 1'b0;
        end else if (init_active) begin
            init_row <= init_row + 7'd1;
            if (init_row == 7'd127) begin
                init_active <= 1'b0;
                run         <= 1'b1;
            end
        end
    end

    // frame tick input register
    reg        tick;
    reg [15:0] tick_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            tick       <= 1'b0;
            tick_count <= 16'd0;
        end else begin
            tick <= frame_tick && run;
            if (frame_tick) begin
                tick_count <= frame_count;
            end
        end
    end

    wire        pm_en;
    wire [15:0] interval_doze;
    wire [15:0] interval_sleep;
    wire [15:0] interval_watch;
    wire [15:0] interval_alerted;
    wire [15:0] wake_size;

    wire [ONUS-1:0] pass_next;
    wire [ONUS-1:0] low_power;
    wire [ONUS-1:0] holding;
    wire [ONUS-1:0] timed;
    wire [ONUS-1:0] alerted;
    wire [ONUS-1:0] mode_low;
    wire [ONUS-1:0] mode_high;
    wire [ONUS-1:0] sa_pending;
    wire [ONUS-1:0] sa_want;
    wire [ONUS-1:0] xo_pending;
    wire [ONUS-1:0] xo_want;
    wire [ONUS-1:0] arm_now;
    wire [ONUS-1:0] disarm_now;
    wire [ONUS-1:0] released;
    wire        release_t;
    wire        release_p;
    wire        release_f;
    wire [ONUS-1:0] due;
    wire [ONUS-1:0] chain_busy;

    wire        exp_valid;
    wire [7:0]  exp_onu;
    wire        pl_valid;
    wire [7:0]  pl_onu;
    wire [1:0]  pl_mode;
    wire        pl_awake;
    wire        fw_valid;
    wire [7:0]  fw_onu;
    wire        fw_logged;
    wire        hs_valid;
    wire        hs_start;
    wire [7:0]  hs_onu;
    wire        clear_valid;
    wire [7:0]  clear_onu;
    wire        sa_ack_valid;
    wire [7:0]  sa_ack_onu;
    wire        sa_ack_value;
    wire        xo_ack_valid;
    wire [7:0]  xo_ack_onu;
    wire        xo_ack_value;

    wire        log_t_valid;
    wire        log_p_valid;
    wire [3:0]  log_p_state;
    wire        log_f_valid;
    wire [3:0]  log_f_state;
    wire        log_q_valid;
    wire [3:0]  log_q_state;
    wire        pl_bad_state;
    wire        exp_applied;
    wire [1:0]  wakes;
    wire        log_room;

    // state read port: the timer engine first, then the registers
    wire        timer_state_read;
    wire [7:0]  timer_state_onu;
    wire [7:0]  regs_state_onu;
    wire [6:0]  state_value;
    wire [7:0]  state_onu = timer_state_read ? timer_state_onu : regs_state_onu;

    pm_state #(.ONUS(ONUS)) u_pm_state (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .pm_en        (pm_en),
        .exp_valid    (exp_valid),
        .exp_onu      (exp_onu),
        .due          (due),
        .pl_valid     (pl_valid),
        .pl_onu       (pl_onu),
        .pl_mode      (pl_mode),
        .pl_awake     (pl_awake),
        .fw_valid     (fw_valid),
        .fw_onu       (fw_onu),
        .hs_valid     (hs_valid),
        .hs_start     (hs_start),
        .hs_onu       (hs_onu),
        .hc_valid     (clear_valid),
        .hc_onu       (clear_onu),
        .sa_ack_valid (sa_ack_valid),
        .sa_ack_onu   (sa_ack_onu),
        .sa_ack_value (sa_ack_value),
        .xo_ack_valid (xo_ack_valid),
        .xo_ack_onu   (xo_ack_onu),
        .xo_ack_value (xo_ack_value),
        .rd_onu       (state_onu),
        .rd_data      (state_value),
        .pass_next    (pass_next),
        .low_power    (low_power),
        .holding      (holding),
        .timed        (timed),
        .alerted      (alerted),
        .mode_low     (mode_low),
        .mode_high    (mode_high),
        .sa_pending   (sa_pending),
        .sa_want      (sa_want),
        .xo_pending   (xo_pending),
        .xo_want      (xo_want),
        .arm_now      (arm_now),
        .disarm_now   (disarm_now),
        .released     (released),
        .release_t    (release_t),
        .release_p    (release_p),
        .release_f    (release_f),
        .log_t_valid  (log_t_valid),
        .log_p_valid  (log_p_valid),
        .log_p_state  (log_p_state),
        .log_f_valid  (log_f_valid),
        .log_f_state  (log_f_state),
        .log_q_valid  (log_q_valid),
        .log_q_state  (log_q_state),
        .pl_bad       (pl_bad_state),
        .exp_applied  (exp_applied),
        .wakes        (wakes)
    );

    wire        own_valid;
    wire        own_write;
    wire [7:0]  own_onu;
    wire [11:0] own_wdata;
    wire        own_done;
    wire [11:0] own_rdata;
    wire [8:0]  cells_free;
    wire [8:0]  cells_low_power;

    timer_scan #(.ONUS(ONUS)) u_timer_scan (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .init_active      (init_active),
        .init_row         (init_row),
        .tick             (tick),
        .tick_count       (tick_count),
        .state_request    (exp_valid || pl_valid || fw_valid || clear_valid),
        .arm_now          (arm_now),
        .disarm_now       (disarm_now),
        .timed            (timed),
        .alerted          (alerted),
        .mode_low         (mode_low),
        .mode_high        (mode_high),
        .holding          (holding),
        .state_read       (timer_state_read),
        .state_onu        (timer_state_onu),
        .state_value      (state_value[3:0]),
        .interval_doze    (interval_doze),
        .interval_sleep   (interval_sleep),
        .interval_watch   (interval_watch),
        .interval_alerted (interval_alerted),
        .own_valid        (own_valid),
        .own_write        (own_write),
        .own_onu          (own_onu),
        .own_wdata        (own_wdata),
        .own_done         (own_done),
        .own_rdata        (own_rdata),
        .log_room         (log_room),
        .exp_valid        (exp_valid),
        .exp_onu          (exp_onu),
        .due              (due)
    );

    wire count_grant_pass;
    wire count_grant_drop;
    wire count_wake_grant;

    grant_filter #(.ONUS(ONUS)) u_grant_filter (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .run          (run),
        .dba_valid    (dba_valid),
        .dba_ready    (dba_ready),
        .dba_grant    (dba_grant),
        .bwm_valid    (bwm_valid),
        .bwm_ready    (bwm_ready),
        .bwm_grant    (bwm_grant),
        .pass_next    (pass_next),
        .wake_t_valid (exp_applied),
        .wake_t_onu   (exp_onu),
        .wake_f_valid (log_f_valid),
        .wake_f_onu   (fw_onu),
        .wake_size    (wake_size),
        .count_pass   (count_grant_pass),
        .count_drop   (count_grant_drop),
        .count_wake   (count_wake_grant)
    );

    wire ploam_event_in;
    wire ploam_event_bad;

    ploam_rx #(.ONUS(ONUS)) u_ploam_rx (
        .clk         (clk),
        .rst_n       (rst_n),
        .run         (run),
        .pli_valid   (pli_valid),
        .pli_ready   (pli_ready),
        .pli_data    (pli_data),
        .pl_valid    (pl_valid),
        .pl_onu      (pl_onu),
        .pl_activity (pl_mode),
        .pl_awake    (pl_awake),
        .event_in    (ploam_event_in),
        .event_bad   (ploam_event_bad)
    );

    ploam_tx #(.ONUS(ONUS)) u_ploam_tx (
        .clk        (clk),
        .rst_n      (rst_n),
        .run        (run),
        .sa_pending (sa_pending),
        .sa_want    (sa_want),
        .plo_valid  (plo_valid),
        .plo_ready  (plo_ready),
        .plo_data   (plo_data),
        .ack_valid  (sa_ack_valid),
        .ack_onu    (sa_ack_onu),
        .ack_value  (sa_ack_value)
    );

    xoff_tx #(.ONUS(ONUS)) u_xoff_tx (
        .clk        (clk),
        .rst_n      (rst_n),
        .run        (run),
        .xo_pending (xo_pending),
        .xo_want    (xo_want),
        .xoff_valid (xoff_valid),
        .xoff_ready (xoff_ready),
        .xoff_onu   (xoff_onu),
        .xoff_stop  (xoff_stop),
        .ack_valid  (xo_ack_valid),
        .ack_onu    (xo_ack_onu),
        .ack_value  (xo_ack_value)
    );

    port_regs #(.ONUS(ONUS)) u_port_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .run              (run),
        .cfg_valid        (cfg_valid),
        .cfg_ready        (cfg_ready),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rvalid       (cfg_rvalid),
        .cfg_rdata        (cfg_rdata),
        .pm_en            (pm_en),
        .interval_doze    (interval_doze),
        .interval_sleep   (interval_sleep),
        .interval_watch   (interval_watch),
        .interval_alerted (interval_alerted),
        .wake_size        (wake_size),
        .fw_valid         (fw_valid),
        .fw_onu           (fw_onu),
        .fw_logged        (fw_logged),
        .state_onu        (regs_state_onu),
        .state_grant      (!timer_state_read),
        .state_value      (state_value),
        .own_valid        (own_valid),
        .own_write        (own_write),
        .own_onu          (own_onu),
        .own_wdata        (own_wdata),
        .own_done         (own_done),
        .own_rdata        (own_rdata),
        .cells_free       (cells_free),
        .cells_low_power  (cells_low_power)
    );

    // hold buffer
    wire        low_power_over;
    wire        cells_room;
    wire        ops_room;
    wire        dec_room;
    wire [7:0]  alloc_cell;
    wire        alloc_take;
    wire        alloc_held;
    wire        free_a_valid;
    wire [7:0]  free_a_cell;
    wire        free_a_held;
    wire        free_b_valid;
    wire [7:0]  free_b_cell;
    wire        free_b_held;
    wire        wr_valid;
    wire [1:0]  wr_bank;
    wire [7:0]  wr_row;
    wire [63:0] wr_data;
    wire        rd_valid;
    wire [1:0]  rd_bank;
    wire [7:0]  rd_row;
    wire [63:0] rd_data;
    wire [3:0]  bank_busy;
    wire [3:0]  pend_valid;
    wire [7:0]  pend_banks;
    wire [31:0] pend_rows;
    wire        lw_valid;
    wire [7:0]  lw_cell;
    wire [23:0] lw_entry;
    wire        lw2_valid;
    wire [7:0]  lw2_cell;
    wire [23:0] lw2_entry;
    wire        link_quiet;
    wire        lr_grant;
    wire        link_ahead;
    wire        lr_urgent;
    wire [7:0]  lr_first_cell;
    wire        link_room;
    wire        lr_valid;
    wire [7:0]  lr_cell;
    wire [23:0] lr_data;
    wire        chain_start;
    wire [7:0]  chain_start_onu;
    wire        chain_done;
    wire [7:0]  chain_done_onu;
    wire        ia_valid;
    wire [2:0]  ia_kind;
    wire [7:0]  ia_onu;
    wire [7:0]  ia_cell;
    wire [5:0]  ia_info;
    wire        ib_valid;
    wire [2:0]  ib_kind;
    wire [7:0]  ib_onu;
    wire [7:0]  ib_cell;
    wire [5:0]  ib_info;
    wire        ic_valid;
    wire [2:0]  ic_kind;
    wire [7:0]  ic_onu;
    wire [7:0]  ic_cell;
    wire [5:0]  ic_info;
    wire        tread_valid;
    wire [7:0]  tread_tail;
    wire [5:0]  tread_info;
    wire [7:0]  tread_onu;
    wire [7:0]  tread_first;
    wire        dec_valid;
    wire [7:0]  dec_onu;
    wire        rs_valid;
    wire        rs_read;
    wire [7:0]  rs_onu;
    wire [7:0]  rs_head;
    wire        rs_flag;
    wire        rs_room;
    wire        hr_valid;
    wire [7:0]  hr_onu;
    wire        hr_accept;
    wire        wake_read_valid;
    wire [7:0]  wake_read_onu;
    wire [7:0]  wake_read_head;
    wire [7:0]  wake_read_tail;
    wire        wake_read_flag;
    wire        drain_read_valid;
    wire [7:0]  drain_read_onu;
    wire [7:0]  drain_read_head;
    wire [7:0]  drain_read_tail;
    wire        drain_read_flag;

    hold_queue #(.ONUS(ONUS)) u_hold_queue (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .init_active      (init_active),
        .init_row         (init_row),
        .alloc_cell       (alloc_cell),
        .alloc_take       (alloc_take),
        .alloc_held       (alloc_held),
        .free_a_valid     (free_a_valid),
        .free_a_cell      (free_a_cell),
        .free_a_held      (free_a_held),
        .free_b_valid     (free_b_valid),
        .free_b_cell      (free_b_cell),
        .free_b_held      (free_b_held),
        .cells_free       (cells_free),
        .cells_low_power  (cells_low_power),
        .low_power_over   (low_power_over),
        .cells_room       (cells_room),
        .wr_valid         (wr_valid),
        .wr_bank          (wr_bank),
        .wr_row           (wr_row),
        .wr_data          (wr_data),
        .rd_valid         (rd_valid),
        .rd_bank          (rd_bank),
        .rd_row           (rd_row),
        .rd_data          (rd_data),
        .bank_busy        (bank_busy),
        .pend_valid       (pend_valid),
        .pend_banks       (pend_banks),
        .pend_rows        (pend_rows),
        .lw_valid         (lw_valid),
        .lw_cell          (lw_cell),
        .lw_entry         (lw_entry),
        .lw2_valid        (lw2_valid),
        .lw2_cell         (lw2_cell),
        .lw2_entry        (lw2_entry),
        .lr_grant         (lr_grant),
        .link_ahead       (link_ahead),
        .link_room        (link_room),
        .lr_valid         (lr_valid),
        .lr_urgent        (lr_urgent),
        .lr_first_cell    (lr_first_cell),
        .lr_cell          (lr_cell),
        .lr_data          (lr_data),
        .chain_start      (chain_start),
        .chain_start_onu  (chain_start_onu),
        .chain_done       (chain_done),
        .chain_done_onu   (chain_done_onu),
        .chain_busy       (chain_busy),
        .ia_valid         (ia_valid),
        .ia_kind          (ia_kind),
        .ia_onu           (ia_onu),
        .ia_cell          (ia_cell),
        .ia_info          (ia_info),
        .ib_valid         (ib_valid),
        .ib_kind          (ib_kind),
        .ib_onu           (ib_onu),
        .ib_cell          (ib_cell),
        .ib_info          (ib_info),
        .ic_valid         (ic_valid),
        .ic_kind          (ic_kind),
        .ic_onu           (ic_onu),
        .ic_cell          (ic_cell),
        .ic_info          (ic_info),
        .ops_room         (ops_room),
        .dec_room         (dec_room),
        .tread_valid      (tread_valid),
        .tread_tail       (tread_tail),
        .tread_info       (tread_info),
        .tread_onu        (tread_onu),
        .tread_first      (tread_first),
        .dec_valid        (dec_valid),
        .dec_onu          (dec_onu),
        .hs_valid         (hs_valid),
        .hs_onu           (hs_onu),
        .clear_valid      (clear_valid),
        .clear_onu        (clear_onu),
        .rs_valid         (rs_valid),
        .rs_read          (rs_read),
        .rs_onu           (rs_onu),
        .rs_head          (rs_head),
        .rs_flag          (rs_flag),
        .rs_room          (rs_room),
        .hr_valid         (hr_valid),
        .hr_onu           (hr_onu),
        .hr_accept        (hr_accept),
        .wake_read_valid  (wake_read_valid),
        .wake_read_onu    (wake_read_onu),
        .wake_read_head   (wake_read_head),
        .wake_read_tail   (wake_read_tail),
        .wake_read_flag   (wake_read_flag),
        .drain_read_valid (drain_read_valid),
        .drain_read_onu   (drain_read_onu),
        .drain_read_head  (drain_read_head),
        .drain_read_tail  (drain_read_tail),
        .drain_read_flag  (drain_read_flag)
    );

    wire        g_parked;
    wire        gstart_valid;
    wire [7:0]  gstart_cell;
    wire        ing_active;
    wire [7:0]  ing_cell;
    wire [2:0]  ing_count;
    wire [7:0]  ing_onu;
    wire        ing_held;
    wire [7:0]  ing_first;
    wire        ing_chain_first;
    wire        ing_ending;
    wire        count_frame_in;
    wire [11:0] count_bytes_in;
    wire        count_drop_tag;
    wire        count_drop_cap;
    wire        count_oversize;
    wire        count_frame_error;

    ingress_path #(.ONUS(ONUS)) u_ingress_path (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .run               (run),
        .in_valid          (in_valid),
        .in_ready          (in_ready),
        .in_data           (in_data),
        .in_onu            (in_onu),
        .in_sof            (in_sof),
        .in_eof            (in_eof),
        .in_bytes          (in_bytes),
        .low_power         (low_power),
        .chain_busy        (chain_busy),
        .low_power_over    (low_power_over),
        .cells_room        (cells_room),
        .ops_room          (ops_room),
        .link_room         (link_room),
        .alloc_cell        (alloc_cell),
        .alloc_take        (alloc_take),
        .alloc_held        (alloc_held),
        .wr_valid          (wr_valid),
        .wr_bank           (wr_bank),
        .wr_row            (wr_row),
        .wr_data           (wr_data),
        .lw_valid          (lw_valid),
        .lw_cell           (lw_cell),
        .lw_entry          (lw_entry),
        .lw2_valid         (lw2_valid),
        .lw2_cell          (lw2_cell),
        .lw2_entry         (lw2_entry),
        .link_quiet        (link_quiet),
        .ia_valid          (ia_valid),
        .ia_kind           (ia_kind),
        .ia_onu            (ia_onu),
        .ia_cell           (ia_cell),
        .ia_info           (ia_info),
        .ib_valid          (ib_valid),
        .ib_kind           (ib_kind),
        .ib_onu            (ib_onu),
        .ib_cell           (ib_cell),
        .ib_info           (ib_info),
        .ic_valid          (ic_valid),
        .ic_kind           (ic_kind),
        .ic_onu            (ic_onu),
        .ic_cell           (ic_cell),
        .ic_info           (ic_info),
        .tread_valid       (tread_valid),
        .tread_tail        (tread_tail),
        .tread_info        (tread_info),
        .tread_onu         (tread_onu),
        .tread_first       (tread_first),
        .chain_start       (chain_start),
        .chain_start_onu   (chain_start_onu),
        .hs_valid          (hs_valid),
        .hs_start          (hs_start),
        .hs_onu            (hs_onu),
        .g_parked          (g_parked),
        .gstart_valid      (gstart_valid),
        .gstart_cell       (gstart_cell),
        .ing_active        (ing_active),
        .ing_cell          (ing_cell),
        .ing_count         (ing_count),
        .ing_onu           (ing_onu),
        .ing_held          (ing_held),
        .ing_first         (ing_first),
        .ing_chain_first   (ing_chain_first),
        .ing_ending        (ing_ending),
        .count_frame       (count_frame_in),
        .count_bytes       (count_bytes_in),
        .count_drop_tag    (count_drop_tag),
        .count_drop_cap    (count_drop_cap),
        .count_oversize    (count_oversize),
        .count_frame_error (count_frame_error)
    );

    wire        first_idle;
    wire        drain_idle;
    wire        drain_loading;
    wire        writeback_valid;
    wire [7:0]  writeback_onu;
    wire [7:0]  writeback_head;
    wire        writeback_flag;
    wire        blocked_valid;
    wire [7:0]  blocked_onu;

    release_sched #(.ONUS(ONUS)) u_release_sched (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .run              (run),
        .released         (released),
        .release_events   (exp_valid || pl_valid || fw_valid),
        .chain_busy       (chain_busy),
        .chain_start      (chain_start),
        .chain_start_onu  (chain_start_onu),
        .release_t        (release_t),
        .release_t_onu    (exp_onu),
        .release_p        (release_p),
        .release_p_onu    (pl_onu),
        .release_f        (release_f),
        .release_f_onu    (fw_onu),
        .first_idle       (first_idle),
        .hr_valid         (hr_valid),
        .hr_onu           (hr_onu),
        .hr_accept        (hr_accept),
        .writeback_valid  (writeback_valid),
        .writeback_onu    (writeback_onu),
        .writeback_head   (writeback_head),
        .writeback_flag   (writeback_flag),
        .drain_idle       (drain_idle),
        .blocked_valid    (blocked_valid),
        .blocked_onu      (blocked_onu),
        .rs_valid         (rs_valid),
        .rs_read          (rs_read),
        .rs_onu           (rs_onu),
        .rs_head          (rs_head),
        .rs_flag          (rs_flag),
        .rs_room          (rs_room),
        .drain_loading    (drain_loading),
        .drain_read_valid (drain_read_valid)
    );

    wire        count_frame_out;
    wire [11:0] count_bytes_out;

    egress_path #(.ONUS(ONUS)) u_egress_path (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .fr_valid         (fr_valid),
        .fr_ready         (fr_ready),
        .fr_data          (fr_data),
        .fr_onu           (fr_onu),
        .fr_sof           (fr_sof),
        .fr_eof           (fr_eof),
        .fr_bytes         (fr_bytes),
        .ing_active       (ing_active),
        .ing_cell         (ing_cell),
        .ing_count        (ing_count),
        .ing_onu          (ing_onu),
        .ing_held         (ing_held),
        .ing_first        (ing_first),
        .ing_chain_first  (ing_chain_first),
        .ing_ending       (ing_ending),
        .gstart_valid     (gstart_valid),
        .gstart_cell      (gstart_cell),
        .g_parked         (g_parked),
        .lw_valid         (lw_valid),
        .lw_cell          (lw_cell),
        .lw_entry         (lw_entry),
        .lw2_valid        (lw2_valid),
        .lw2_cell         (lw2_cell),
        .lw2_entry        (lw2_entry),
        .lr_grant         (lr_grant),
        .link_ahead       (link_ahead),
        .link_quiet       (link_quiet),
        .lr_valid         (lr_valid),
        .lr_urgent        (lr_urgent),
        .lr_first_cell    (lr_first_cell),
        .lr_cell          (lr_cell),
        .lr_data          (lr_data),
        .rd_valid         (rd_valid),
        .rd_bank          (rd_bank),
        .rd_row           (rd_row),
        .rd_data          (rd_data),
        .bank_busy        (bank_busy),
        .dec_room         (dec_room),
        .pend_valid       (pend_valid),
        .pend_banks       (pend_banks),
        .pend_rows        (pend_rows),
        .chain_busy       (chain_busy),
        .hr_accept        (hr_accept),
        .wake_read_valid  (wake_read_valid),
        .wake_read_onu    (wake_read_onu),
        .wake_read_head   (wake_read_head),
        .wake_read_tail   (wake_read_tail),
        .wake_read_flag   (wake_read_flag),
        .first_idle       (first_idle),
        .drain_read_valid (drain_read_valid),
        .drain_read_onu   (drain_read_onu),
        .drain_read_head  (drain_read_head),
        .drain_read_tail  (drain_read_tail),
        .drain_read_flag  (drain_read_flag),
        .drain_loading    (drain_loading),
        .drain_idle       (drain_idle),
        .writeback_valid  (writeback_valid),
        .writeback_onu    (writeback_onu),
        .writeback_head   (writeback_head),
        .writeback_flag   (writeback_flag),
        .blocked_valid    (blocked_valid),
        .blocked_onu      (blocked_onu),
        .free_a_valid     (free_a_valid),
        .free_a_cell      (free_a_cell),
        .free_a_held      (free_a_held),
        .free_b_valid     (free_b_valid),
        .free_b_cell      (free_b_cell),
        .free_b_held      (free_b_held),
        .dec_valid        (dec_valid),
        .dec_onu          (dec_onu),
        .chain_done       (chain_done),
        .chain_done_onu   (chain_done_onu),
        .count_frame      (count_frame_out),
        .count_bytes      (count_bytes_out)
    );

    stats_tx u_stats_tx (
        .clk              (clk),
        .rst_n            (rst_n),
        .frame_in         (count_frame_in),
        .frame_in_bytes   (count_bytes_in),
        .frame_out        (count_frame_out),
        .frame_out_bytes  (count_bytes_out),
        .drop_cap         (count_drop_cap),
        .drop_tag         (count_drop_tag),
        .oversize         (count_oversize),
        .frame_error      (count_frame_error),
        .grant_pass       (count_grant_pass),
        .grant_drop       (count_grant_drop),
        .wake_grant       (count_wake_grant),
        .ploam_in         (ploam_event_in),
        .ploam_bad_format (ploam_event_bad),
        .ploam_bad_state  (pl_bad_state),
        .ploam_out        (plo_valid && plo_ready),
        .xoff_out         (xoff_valid && xoff_ready),
        .wakes            (wakes),
        .expiry           (exp_applied),
        .log_t_valid      (log_t_valid),
        .log_t_onu        (exp_onu),
        .log_p_valid      (log_p_valid),
        .log_p_onu        (pl_onu),
        .log_p_state      (log_p_state),
        .log_f_valid      (log_f_valid && fw_logged),
        .log_f_onu        (fw_onu),
        .log_f_state      (log_f_state),
        .log_q_valid      (log_q_valid),
        .log_q_onu        (clear_onu),
        .log_q_state      (log_q_state),
        .log_room         (log_room),
        .st_count         (st_count),
        .st_bytes_in      (st_bytes_in),
        .st_bytes_out     (st_bytes_out),
        .st_valid         (st_valid),
        .st_ready         (st_ready),
        .st_onu           (st_onu),
        .st_state         (st_state),
        .st_cause         (st_cause)
    );

endmodule
