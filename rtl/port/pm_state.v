module pm_state #(
    parameter ONUS = 96
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,
    input  wire            pm_en,

    input  wire            exp_valid,
    input  wire [7:0]      exp_onu,
    input  wire [ONUS-1:0] due,
    input  wire            pl_valid,
    input  wire [7:0]      pl_onu,
    input  wire [1:0]      pl_mode,
    input  wire            pl_awake,
    input  wire            fw_valid,
    input  wire [7:0]      fw_onu,
    input  wire            hs_valid,
    input  wire            hs_start,
    input  wire [7:0]      hs_onu,
    input  wire            hc_valid,
    input  wire [7:0]      hc_onu,
    input  wire            sa_ack_valid,
    input  wire [7:0]      sa_ack_onu,
    input  wire            sa_ack_value,
    input  wire            xo_ack_valid,
    input  wire [7:0]      xo_ack_onu,
    input  wire            xo_ack_value,

    input  wire [7:0]      rd_onu,
    output wire [6:0]      rd_data,

    output wire [ONUS-1:0] pass_next,
    output wire [ONUS-1:0] low_power,
    output wire [ONUS-1:0] holding,
    output wire [ONUS-1:0] timed,
    output wire [ONUS-1:0] alerted,
    output wire [ONUS-1:0] mode_low,
    output wire [ONUS-1:0] mode_high,
    output wire [ONUS-1:0] sa_pending,
    output wire [ONUS-1:0] sa_want,
    output wire [ONUS-1:0] xo_pending,
    output wire [ONUS-1:0] xo_want,
    output wire [ONUS-1:0] arm_now,
    output wire [ONUS-1:0] disarm_now,
    output wire [ONUS-1:0] released,
    output wire            release_t,
    output wire            release_p,
    output wire            release_f,

    output wire            log_t_valid,
    output wire            log_p_valid,
    output wire [3:0]      log_p_state,
    output wire            log_f_valid,
    output wire [3:0]      log_f_state,
    output wire            log_q_valid,
    output wire [3:0]      log_q_state,
    output wire            pl_bad,
    output wire            exp_applied,
    output wire [1:0]      wakes
);

    // per ONU the state is held as a class and a mode; the interface code is formed on the way out
    localparam [1:0] AWAKE   = 2'd0;
    localparam [1:0] LOW     = 2'd1;
    localparam [1:0] ALERTED = 2'd2;
    localparam [1:0] DEFER   = 2'd3;

    localparam GROUPS = (ONUS + 7) / 8;

    function [3:0] code_of;
        input [1:0] class_bits;
        input [1:0] mode_bits;
        begin
            case (class_bits)
                AWAKE:   code_of = {2'b00, mode_bits};
                LOW:     code_of = 4'd2 + {2'b00, mode_bits};
                ALERTED: code_of = 4'd5 + {2'b00, mode_bits};
                default: code_of = 4'd8 + {2'b00, mode_bits};
            endcase
        end
    endfunction

    // request decode, shared by all ONUs
    function [15:0] nibble;
        input       valid;
        input [3:0] value;
        begin
            nibble        = 16'd0;
            nibble[value] = valid;
        end
    endfunction

    wire [15:0] t_high  = nibble(exp_valid, exp_onu[7:4]);
    wire [15:0] t_low   = nibble(1'b1, exp_onu[3:0]);
    wire [15:0] p_high  = nibble(pl_valid, pl_onu[7:4]);
    wire [15:0] p_low   = nibble(1'b1, pl_onu[3:0]);
    wire [15:0] f_high  = nibble(fw_valid, fw_onu[7:4]);
    wire [15:0] f_low   = nibble(1'b1, fw_onu[3:0]);
    wire [15:0] hs_high = nibble(hs_start, hs_onu[7:4]);
    wire [15:0] hs_low  = nibble(1'b1, hs_onu[3:0]);
    wire [15:0] hc_high = nibble(hc_valid, hc_onu[7:4]);
    wire [15:0] hc_low  = nibble(1'b1, hc_onu[3:0]);
    wire [15:0] sa_high = nibble(sa_ack_valid, sa_ack_onu[7:4]);
    wire [15:0] sa_low  = nibble(1'b1, sa_ack_onu[3:0]);
    wire [15:0] xo_high = nibble(xo_ack_valid, xo_ack_onu[7:4]);
    wire [15:0] xo_low  = nibble(1'b1, xo_ack_onu[3:0]);

    wire       awake_request = pl_awake;
    wire [1:0] request_mode  = pl_mode;

    wire [GROUPS-1:0] group_hit;

    wire [ONUS-1:0] p_change;
    wire [ONUS-1:0] p_class0;
    wire [ONUS-1:0] p_class1;
    wire [ONUS-1:0] p_bad;
    wire [ONUS-1:0] t_wake;
    wire [ONUS-1:0] t_any;
    wire [ONUS-1:0] p_wake;
    wire [ONUS-1:0] f_wake;
    wire [ONUS-1:0] f_mode0;
    wire [ONUS-1:0] f_mode1;
    wire [ONUS-1:0] q_change;
    wire [ONUS-1:0] level_rule;
    wire [ONUS-1:0] rel_t;
    wire [ONUS-1:0] rel_p;
    wire [ONUS-1:0] rel_f;

    wire [6:0] read_word [0:ONUS-1];

    genvar g;
    genvar i;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            wire gated_clk;
            wire any_request = (t_high[g / 2] || p_high[g / 2] || f_high[g / 2] || hs_high[g / 2]
                                || hc_high[g / 2] || sa_high[g / 2] || xo_high[g / 2]);

            assign group_hit[g] = any_request
                               || (|level_rule[((g * 8 + 7) < ONUS ? (g * 8 + 7) : (ONUS - 1)):g * 8])
                               || !rst_n;

            clock_gate u_cg (
                .clk       (clk),
                .enable    (group_hit[g]),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            for (i = g * 8; i < ((g * 8 + 8) < ONUS ? (g * 8 + 8) : ONUS); i = i + 1) begin : onu
                reg [1:0] kind;
                reg [1:0] mode;
                reg       sa_sent;
                reg       sa_resend;
                reg       xo_sent;
                reg       hold;

                wire hit_t  = t_high[i / 16] && t_low[i % 16] && due[i];
                wire hit_p  = p_high[i / 16] && p_low[i % 16];
                wire hit_f  = f_high[i / 16] && f_low[i % 16];
                // the low-power cap drops frames only for LowPower, where no rule below reads the
                // frame, so the rules take the frame start early and only holding waits for admission
                wire hit_hs = hs_high[i / 16] && hs_low[i % 16];
                wire hit_hc = hc_high[i / 16] && hc_low[i % 16];
                wire hit_sa = sa_high[i / 16] && sa_low[i % 16];
                wire hit_xo = xo_high[i / 16] && xo_low[i % 16];

                // timer expiry; a stale candidate whose due flag was cleared does nothing
                wire       t_lp  = hit_t && (kind == LOW);
                wire       t_al  = hit_t && (kind == ALERTED);
                wire [1:0] kind1 = t_lp ? AWAKE : kind;
                wire [1:0] mode1 = t_lp ? 2'd0 : mode;

                // sleep request; an admitted frame counts as held cells
                wire holding_seen = hold || hit_hs;
                wire free1        = (kind1 == AWAKE) && mode1[0];
                wire forced1      = (kind1 == AWAKE) && !mode1[0];

                // every wake, and a Sleep_Request(Awake) in an alerted state, enters AwakeForced
                wire to_forced = hit_p && awake_request && (kind1 != AWAKE);
                wire to_lp     = hit_p && !awake_request && ((kind1 == LOW) || (free1 && sa_sent && !holding_seen));
                wire to_df     = hit_p && !awake_request && free1 && sa_sent && holding_seen;

                wire [1:0] kind2 = to_forced ? AWAKE : to_lp ? LOW : to_df ? DEFER : kind1;
                wire [1:0] mode2 = to_forced ? 2'd0 : (to_lp || to_df) ? request_mode : mode1;

                assign p_bad[i]    = hit_p && !awake_request && (forced1 || (free1 && !sa_sent) || kind1[1]);
                assign p_change[i] = to_forced || to_df || (to_lp && !((kind1 == LOW) && (mode1 == request_mode)));
                assign p_class0[i] = to_forced || to_df;
                assign p_class1[i] = to_lp || to_df;
                assign p_wake[i]   = to_forced && kind1[0];

                // forced wake keeps the mode
                wire       f_hit = hit_f && kind2[0];
                wire [1:0] kind3 = f_hit ? ALERTED : kind2;

                assign f_wake[i]  = f_hit;
                assign f_mode0[i] = f_hit && mode2[0];
                assign f_mode1[i] = f_hit && mode2[1];

                // queue became empty; a frame admitted in the same cycle keeps it held
                wire       q_hit = hit_hc && !hit_hs && (kind3 == DEFER);
                wire [1:0] kind4 = q_hit ? LOW : kind3;

                assign q_change[i] = q_hit;
                assign mode_low[i]   = mode[0];
                assign mode_high[i]  = mode[1];

                // PM_EN level rule, only on a state that no request moved this cycle
                // AwakeForced leaves only once its Sleep_Allow(OFF) has been sent
                wire moved     = t_lp || to_forced || to_lp || to_df || f_hit || q_hit;
                wire rule_up   = (kind == AWAKE) && !mode[0] && pm_en && !sa_sent;
                wire rule_down = (kind == AWAKE) && mode[0] && !pm_en;
                assign level_rule[i] = rule_up || rule_down;

                wire [1:0] mode5 = moved ? mode2 : rule_up ? 2'd1 : rule_down ? 2'd0 : mode;
                wire       timed_next = kind4[0] ^ kind4[1];

                always @(posedge gated_clk) begin
                    if (!rst_n) begin
                        kind      <= AWAKE;
                        mode      <= 2'd0;
                        sa_sent   <= 1'b1;
                        sa_resend <= 1'b0;
                        xo_sent   <= 1'b1;
                        hold      <= 1'b0;
                    end else begin
                        kind <= kind4;
                        mode <= mode5;
                        if (hit_sa) begin
                            sa_sent <= sa_ack_value;
                        end
                        if (t_al) begin
                            sa_resend <= 1'b1;
                        end else if (hit_sa) begin
                            sa_resend <= 1'b0;
                        end
                        if (hit_xo) begin
                            xo_sent <= xo_ack_value;
                        end
                        hold <= (hit_hs && hs_valid) || (hold && !hit_hc);
                    end
                end

                wire want_on   = ((kind == AWAKE) && mode[0]) || kind[0];
                wire want_stop = kind[0];

                assign pass_next[i]  = !kind4[0];
                assign low_power[i]  = (kind == LOW);
                assign holding[i]    = hold;
                assign timed[i]      = kind[0] ^ kind[1];
                assign alerted[i]    = (kind == ALERTED);
                assign sa_want[i]    = want_on;
                assign sa_pending[i] = (want_on != sa_sent) || sa_resend;
                assign xo_want[i]    = want_stop;
                assign xo_pending[i] = (want_stop != xo_sent);
                assign arm_now[i]    = (t_al || to_lp || f_hit || q_hit) && timed_next;
                assign disarm_now[i] = !timed_next;
                assign released[i]   = (kind == LOW) && (kind4 != LOW);
                assign rel_t[i]      = t_lp;
                assign rel_p[i]      = to_forced && (kind1 == LOW);
                assign rel_f[i]      = f_hit && (kind2 == LOW);
                assign t_wake[i]     = t_lp;
                assign t_any[i]      = t_lp || t_al;

                assign read_word[i] = {sa_sent, xo_sent, hold, code_of(kind, mode)};
            end
        end
    endgenerate

    // register read port
    genvar b;

    generate
        for (b = 0; b < 7; b = b + 1) begin : read_bit
            wire [ONUS-1:0] column;
            for (i = 0; i < ONUS; i = i + 1) begin : onu
                assign column[i] = read_word[i][b];
            end
            wire [256:0] padded = {{(257 - ONUS){1'b0}}, column};
            assign rd_data[b] = padded[{1'b0, rd_onu}];
        end
    endgenerate

    // log entries and event flags
    wire [1:0] p_class = {|p_class1, |p_class0};

    assign log_t_valid = |t_wake;
    assign log_p_valid = |p_change;
    assign log_p_state = (p_class == 2'd2) ? code_of(LOW, request_mode) :
                         (p_class == 2'd3) ? code_of(DEFER, request_mode) :
                                             4'd0;
    assign log_f_valid = |f_wake;
    assign log_f_state = code_of(ALERTED, {|f_mode1, |f_mode0});
    assign log_q_valid = |q_change;
    // a deferred ONU keeps its mode through the timer and PLOAM requests that precede the queue
    // change, so the new state's mode is read from the registers
    wire [256:0] low_padded  = {{(257 - ONUS){1'b0}}, mode_low};
    wire [256:0] high_padded = {{(257 - ONUS){1'b0}}, mode_high};

    assign log_q_state = code_of(LOW, {high_padded[{1'b0, hc_onu}], low_padded[{1'b0, hc_onu}]});
    assign pl_bad      = |p_bad;
    assign exp_applied = |t_any;
    assign release_t   = |rel_t;
    assign release_p   = |rel_p;
    assign release_f   = |rel_f;

    wire wake_t = |t_wake;
    wire wake_p = |p_wake;
    wire wake_f = |f_wake;

    assign wakes = {1'b0, wake_t} + {1'b0, wake_p} + {1'b0, wake_f};

endmodule
