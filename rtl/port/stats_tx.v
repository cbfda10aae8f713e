module stats_tx (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        frame_in,
    input  wire [11:0] frame_in_bytes,
    input  wire        frame_out,
    input  wire [11:0] frame_out_bytes,
    input  wire        drop_cap,
    input  wire        drop_tag,
    input  wire        oversize,
    input  wire        frame_error,
    input  wire        grant_pass,
    input  wire        grant_drop,
    input  wire        wake_grant,
    input  wire        ploam_in,
    input  wire        ploam_bad_format,
    input  wire        ploam_bad_state,
    input  wire        ploam_out,
    input  wire        xoff_out,
    input  wire [1:0]  wakes,
    input  wire        expiry,

    input  wire        log_t_valid,
    input  wire [7:0]  log_t_onu,
    input  wire        log_p_valid,
    input  wire [7:0]  log_p_onu,
    input  wire [3:0]  log_p_state,
    input  wire        log_f_valid,
    input  wire [7:0]  log_f_onu,
    input  wire [3:0]  log_f_state,
    input  wire        log_q_valid,
    input  wire [7:0]  log_q_onu,
    input  wire [3:0]  log_q_state,
    output reg         log_room,

    output reg  [15:0] st_count,
    output reg  [11:0] st_bytes_in,
    output reg  [11:0] st_bytes_out,
    output wire        st_valid,
    input  wire        st_ready,
    output wire [7:0]  st_onu,
    output wire [3:0]  st_state,
    output wire [1:0]  st_cause
);

    // events that can come several to a cycle are counted out one a cycle
    reg [3:0] wake_backlog;
    reg [1:0] wakes_q;
    reg [3:0] lost_backlog;

    // log queue: an expiry is applied only when it has room
    reg [13:0] log_queue [0:3];
    reg [2:0]  log_depth;
    reg [1:0]  log_read;
    reg [1:0]  log_write;

    // state changes wait one cycle in a stage before they enter the queue
    reg        stage_t;
    reg        stage_p;
    reg        stage_f;
    reg        stage_q;
    reg [7:0]  stage_t_onu;
    reg [11:0] stage_p_entry;
    reg [11:0] stage_f_entry;
    reg [11:0] stage_q_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_t       <= 1'b0;
            stage_p       <= 1'b0;
            stage_f       <= 1'b0;
            stage_q       <= 1'b0;
            stage_t_onu   <= 8'd0;
            stage_p_entry <= 12'd0;
            stage_f_entry <= 12'd0;
            stage_q_entry <= 12'd0;
        end else begin
            stage_t       <= log_t_valid;
            stage_p       <= log_p_valid;
            stage_f       <= log_f_valid;
            stage_q       <= log_q_valid;
            stage_t_onu   <= log_t_onu;
            stage_p_entry <= {log_p_onu, log_p_state};
            stage_f_entry <= {log_f_onu, log_f_state};
            stage_q_entry <= {log_q_onu, log_q_state};
        end
    end

    // an expiry enters first, so it needs only the room left after what waits in the stage;
    // the flag is formed a cycle ahead so that it leaves a register
    wire [2:0] arriving = {2'd0, log_t_valid} + {2'd0, log_p_valid} + {2'd0, log_f_valid} + {2'd0, log_q_valid};

    wire pop = st_valid && st_ready;

    wire [2:0] room0 = 3'd4 - log_depth;
    wire       put_t = stage_t && (room0 != 3'd0);
    wire [2:0] room1 = room0 - {2'd0, put_t};
    wire       put_p = stage_p && (room1 != 3'd0);
    wire [2:0] room2 = room1 - {2'd0, put_p};
    wire       put_f = stage_f && (room2 != 3'd0);
    wire [2:0] room3 = room2 - {2'd0, put_f};
    wire       put_q = stage_q && (room3 != 3'd0);

    wire [1:0] slot_t = log_write;
    wire [1:0] slot_p = slot_t + {1'b0, put_t};
    wire [1:0] slot_f = slot_p + {1'b0, put_p};
    wire [1:0] slot_q = slot_f + {1'b0, put_f};

    wire [2:0] puts = {2'd0, put_t} + {2'd0, put_p} + {2'd0, put_f} + {2'd0, put_q};
    wire [2:0] depth_next = log_depth + puts - {2'd0, pop};
    wire [2:0] lost = {2'd0, stage_t && !put_t} + {2'd0, stage_p && !put_p}
                    + {2'd0, stage_f && !put_f} + {2'd0, stage_q && !put_q};

    integer e;

    always @(posedge clk) begin
        if (!rst_n) begin
            log_depth <= 3'd0;
            log_read  <= 2'd0;
            log_write <= 2'd0;
            for (e = 0; e < 4; e = e + 1) begin
                log_queue[e] <= 14'd0;
            end
        end else begin
            if (put_t) begin
                log_queue[slot_t] <= {stage_t_onu, 4'd0, 2'd1};
            end
            if (put_p) begin
                log_queue[slot_p] <= {stage_p_entry, 2'd0};
            end
            if (put_f) begin
                log_queue[slot_f] <= {stage_f_entry, 2'd2};
            end
            if (put_q) begin
                log_queue[slot_q] <= {stage_q_entry, 2'd3};
            end
            log_write <= log_write + puts[1:0];
            if (pop) begin
                log_read <= log_read + 2'd1;
            end
            log_depth <= depth_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            log_room <= 1'b0;
        end else begin
            log_room <= ({1'b0, depth_next} + {1'b0, arriving}) < 4'd4;
        end
    end

    wire [13:0] head = log_queue[log_read];

    assign st_valid = (log_depth != 3'd0);
    assign st_onu   = head[13:6];
    assign st_state = head[5:2];
    assign st_cause = head[1:0];

    // strobes, one register stage
    always @(posedge clk) begin
        if (!rst_n) begin
            st_count     <= 16'd0;
            st_bytes_in  <= 12'd0;
            st_bytes_out <= 12'd0;
            wake_backlog <= 4'd0;
            wakes_q      <= 2'd0;
            lost_backlog <= 4'd0;
        end else begin
            wakes_q      <= wakes;
            wake_backlog <= wake_backlog + {2'd0, wakes_q} - {3'd0, wake_backlog != 4'd0};
            lost_backlog <= lost_backlog + {1'b0, lost} - {3'd0, lost_backlog != 4'd0};
            st_count <= {
                lost_backlog != 4'd0,
                expiry,
                wake_backlog != 4'd0,
                xoff_out,
                ploam_out,
                ploam_bad_format || ploam_bad_state,
                ploam_in,
                wake_grant,
                grant_drop,
                grant_pass,
                frame_error,
                oversize,
                drop_tag,
                drop_cap,
                frame_out,
                frame_in
            };
            st_bytes_in  <= frame_in ? frame_in_bytes : 12'd0;
            st_bytes_out <= frame_out ? frame_out_bytes : 12'd0;
        end
    end

endmodule
