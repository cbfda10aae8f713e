module stats_pipe (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         enable,

    input  wire [63:0]  st_count,
    input  wire [47:0]  st_bytes_in,
    input  wire [47:0]  st_bytes_out,
    input  wire [3:0]   st_valid,
    output wire [3:0]   st_ready,
    input  wire [31:0]  st_onu,
    input  wire [15:0]  st_state,
    input  wire [7:0]   st_cause,
    input  wire [15:0]  frame_count,

    input  wire         stat_read,
    input  wire [8:0]   stat_addr,
    output wire         stat_rvalid,
    output wire [63:0]  stat_rdata,
    input  wire         log_read,
    input  wire [7:0]   log_addr,
    output wire         log_rvalid,
    output wire [31:0]  log_rdata,
    output reg  [31:0]  log_count,
    output wire         sweep_done,

    output wire         frames_ce,
    output wire         frames_we,
    output wire [7:0]   frames_addr,
    output wire [63:0]  frames_wdata,
    input  wire [63:0]  frames_rdata,
    output wire         bytes_ce,
    output wire         bytes_we,
    output wire [7:0]   bytes_addr,
    output wire [63:0]  bytes_wdata,
    input  wire [63:0]  bytes_rdata,
    output wire         log_ce,
    output wire         log_we,
    output wire [7:0]   log_ram_addr,
    output wire [31:0]  log_wdata,
    input  wire [31:0]  log_ram_rdata
);

    reg         sweeping;
    reg  [7:0]  sweep_row;
    reg  [1:0]  phase;
    reg  [5:0]  slot;
    reg         stat_pending;
    reg         near_stat;
    reg         near_frames;
    reg         near_bytes;
    reg  [5:0]  near_slot;
    reg  [7:0]  near_frames_delta;
    reg  [11:0] near_bytes_delta;
    reg         far_stat;
    reg         far_frames;
    reg         far_bytes;
    reg  [5:0]  far_slot;
    reg  [15:0] frames_low;
    reg         frames_carry;
    reg  [47:0] frames_high;
    reg  [47:0] frames_high_up;
    reg  [1:0]  frames_full;
    reg  [15:0] bytes_low;
    reg         bytes_carry;
    reg  [47:0] bytes_high;
    reg  [47:0] bytes_high_up;
    reg  [1:0]  bytes_full;
    reg         log_pending;
    reg         log_inflight;

    wire         read_cycle;
    wire         write_cycle;
    wire         stat_slot;
    wire         drain_take;
    wire [511:0] frames_flat;
    wire [95:0]  bytes_flat;
    wire [7:0]   frames_selected;
    wire [11:0]  bytes_selected;
    reg  [5:0]   slot_after;
    wire [7:0]   frames_after;
    wire [11:0]  bytes_after;
    reg          frames_waiting;
    reg          bytes_waiting;
    wire         frames_write;
    wire         bytes_write;
    wire [7:0]   read_row;
    wire [7:0]   write_row;
    wire         near_clk;
    wire         far_clk;
    wire         frames_data_clk;
    wire         bytes_data_clk;
    wire         log_valid;
    wire [1:0]   log_port;
    wire [13:0]  log_entry;
    wire         log_read_now;

    // the strobes and byte counts of each partition are registered in the strip beside it
    reg [63:0] count_strobe;
    reg [47:0] bytes_in;
    reg [47:0] bytes_out;

    always @(posedge clk) begin
        if (!rst_n) begin
            count_strobe <= 64'd0;
            bytes_in     <= 48'd0;
            bytes_out    <= 48'd0;
        end else begin
            count_strobe <= st_count;
            bytes_in     <= st_bytes_in;
            bytes_out    <= st_bytes_out;
        end
    end

    // initialization sweep of all three RAMs
    always @(posedge clk) begin
        if (!rst_n) begin
            sweeping <= 1'b1;
            sweep_row <= 8'd0;
        end else if (sweeping) begin
            sweep_row <= sweep_row + 8'd1;
            sweeping <= (sweep_row != 8'hff);
        end
    end

    assign sweep_done = ~sweeping;

    // schedule in groups of four cycles: two reads, then the two write backs, so that the sum starts from a register
    assign read_cycle = ~sweeping & ~phase[1];
    assign write_cycle = ~sweeping & phase[1];
    assign stat_slot = read_cycle & stat_pending;
    assign drain_take = read_cycle & ~stat_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 2'd0;
            slot <= 6'd0;
            slot_after <= 6'd1;
            stat_pending <= 1'b0;
            near_stat <= 1'b0;
            near_frames <= 1'b0;
            near_bytes <= 1'b0;
            far_stat <= 1'b0;
            far_frames <= 1'b0;
            far_bytes <= 1'b0;
        end else begin
            phase <= sweeping ? 2'd0 : phase + 2'd1;
            stat_pending <= (stat_pending | stat_read) & ~stat_slot;
            if (drain_take) begin
                slot <= slot_after;
                slot_after <= slot_after + 6'd1;
            end
            near_stat <= stat_slot;
            near_frames <= drain_take & frames_waiting;
            near_bytes <= drain_take & bytes_waiting;
            far_stat <= near_stat;
            far_frames <= near_frames;
            far_bytes <= near_bytes;
        end
    end

    // accumulators, one per counter of each port
    genvar index;
    generate
        for (index = 0; index < 64; index = index + 1) begin : g_frames
            localparam [5:0] SLOT = index;

            reg  [7:0] count;
            wire       strobe;
            wire       clear;
            wire       count_clk;

            assign strobe = count_strobe[index];
            assign clear = drain_take & (slot == SLOT) & frames_waiting;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (strobe | clear | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (count_clk)
            );

            always @(posedge count_clk) begin
                if (!rst_n) begin
                    count <= 8'd0;
                end else if (clear) begin
                    count <= {7'd0, strobe};
                end else begin
                    count <= count + 8'd1;
                end
            end

            assign frames_flat[8*index +: 8] = count;
        end

        for (index = 0; index < 8; index = index + 1) begin : g_bytes
            localparam [5:0] SLOT = 16 * (index / 2) + (index % 2);

            reg  [11:0] count;
            wire        strobe;
            wire [11:0] amount;
            wire        clear;
            wire        count_clk;

            assign strobe = count_strobe[SLOT];
            assign amount = (index % 2 == 1) ? bytes_out[12*(index/2) +: 12] : bytes_in[12*(index/2) +: 12];
            assign clear = drain_take & (slot == SLOT) & bytes_waiting;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (strobe | clear | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (count_clk)
            );

            always @(posedge count_clk) begin
                if (!rst_n) begin
                    count <= 12'd0;
                end else if (clear) begin
                    count <= strobe ? amount : 12'd0;
                end else begin
                    count <= count + amount;
                end
            end

            assign bytes_flat[12*index +: 12] = count;
        end
    endgenerate

    // drain of the selected counter
    assign frames_selected = frames_flat[8*slot +: 8];
    assign bytes_selected = (slot[3:1] == 3'b000) ? bytes_flat[12*{slot[5:4], slot[0]} +: 12] : 12'd0;
    // whether the slot about to be drained holds a count is registered a cycle ahead, so that
    // the RAM enables leave registers; a count that starts in that cycle waits for the next round
    assign frames_after = frames_flat[8*slot_after +: 8];
    assign bytes_after = (slot_after[3:1] == 3'b000) ? bytes_flat[12*{slot_after[5:4], slot_after[0]} +: 12] : 12'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            frames_waiting <= 1'b0;
            bytes_waiting <= 1'b0;
        end else begin
            frames_waiting <= drain_take ? |frames_after : |frames_selected;
            bytes_waiting <= drain_take ? |bytes_after : |bytes_selected;
        end
    end

    clock_gate u_near_gate (
        .clk       (clk),
        .enable    (drain_take),
        .scan_en   (scan_en),
        .gated_clk (near_clk)
    );

    always @(posedge near_clk) begin
        near_slot <= slot;
        near_frames_delta <= frames_selected;
        near_bytes_delta <= bytes_selected;
    end

    clock_gate u_far_gate (
        .clk       (clk),
        .enable    (near_frames | near_bytes),
        .scan_en   (scan_en),
        .gated_clk (far_clk)
    );

    always @(posedge far_clk) begin
        far_slot <= near_slot;
    end

    // read data, one cycle after each read
    clock_gate u_frames_data_gate (
        .clk       (clk),
        .enable    (near_frames | (near_stat & ~stat_addr[8])),
        .scan_en   (scan_en),
        .gated_clk (frames_data_clk)
    );

    clock_gate u_bytes_data_gate (
        .clk       (clk),
        .enable    (near_bytes | (near_stat & stat_addr[8])),
        .scan_en   (scan_en),
        .gated_clk (bytes_data_clk)
    );

    // the sum is split every 16 bits: the low part and each incremented upper part are formed
    // as the data is read, and the write only selects, so that no carry runs into the RAM's input
    wire [7:0]  frames_add = near_frames ? near_frames_delta : 8'd0;
    wire [11:0] bytes_add  = near_bytes ? near_bytes_delta : 12'd0;
    wire [16:0] frames_low_sum = {1'b0, frames_rdata[15:0]} + {9'd0, frames_add};
    wire [16:0] bytes_low_sum  = {1'b0, bytes_rdata[15:0]} + {5'd0, bytes_add};

    always @(posedge frames_data_clk) begin
        frames_low      <= frames_low_sum[15:0];
        frames_carry    <= frames_low_sum[16];
        frames_high     <= frames_rdata[63:16];
        frames_high_up  <= {frames_rdata[63:48] + 16'd1, frames_rdata[47:32] + 16'd1, frames_rdata[31:16] + 16'd1};
        frames_full     <= {&frames_rdata[47:32], &frames_rdata[31:16]};
    end

    always @(posedge bytes_data_clk) begin
        bytes_low      <= bytes_low_sum[15:0];
        bytes_carry    <= bytes_low_sum[16];
        bytes_high     <= bytes_rdata[63:16];
        bytes_high_up  <= {bytes_rdata[63:48] + 16'd1, bytes_rdata[47:32] + 16'd1, bytes_rdata[31:16] + 16'd1};
        bytes_full     <= {&bytes_rdata[47:32], &bytes_rdata[31:16]};
    end

    wire [2:0]  frames_up  = {frames_carry & (&frames_full), frames_carry & frames_full[0], frames_carry};
    wire [2:0]  bytes_up   = {bytes_carry & (&bytes_full), bytes_carry & bytes_full[0], bytes_carry};
    wire [63:0] frames_sum = {frames_up[2] ? frames_high_up[47:32] : frames_high[47:32],
                              frames_up[1] ? frames_high_up[31:16] : frames_high[31:16],
                              frames_up[0] ? frames_high_up[15:0] : frames_high[15:0], frames_low};
    wire [63:0] bytes_sum  = {bytes_up[2] ? bytes_high_up[47:32] : bytes_high[47:32],
                              bytes_up[1] ? bytes_high_up[31:16] : bytes_high[31:16],
                              bytes_up[0] ? bytes_high_up[15:0] : bytes_high[15:0], bytes_low};

    // counter RAM ports
    assign read_row = stat_slot ? stat_addr[7:0] : {slot[5:4], 2'b00, slot[3:0]};
    assign write_row = {far_slot[5:4], 2'b00, far_slot[3:0]};
    assign frames_write = write_cycle & far_frames;
    assign bytes_write = write_cycle & far_bytes;
    assign frames_ce = sweeping | frames_write | (stat_slot & ~stat_addr[8]) | (drain_take & frames_waiting);
    assign bytes_ce = sweeping | bytes_write | (stat_slot & stat_addr[8]) | (drain_take & bytes_waiting);
    assign frames_we = sweeping | frames_write;
    assign bytes_we = sweeping | bytes_write;
    assign frames_addr = sweeping ? sweep_row : (write_cycle ? write_row : read_row);
    assign bytes_addr = frames_addr;
    assign frames_wdata = sweeping ? 64'd0 : frames_sum;
    assign bytes_wdata = sweeping ? 64'd0 : bytes_sum;

    assign stat_rvalid = far_stat;
    assign stat_rdata = stat_addr[8] ? bytes_sum : frames_sum;

    // event log channel
    port_merge #(
        .WIDTH (14),
        .AT_EXIT (0)
    ) u_log_merge (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .enable    (enable & ~log_pending),
        .in_valid  (st_valid),
        .in_data   ({st_onu[31:24], st_state[15:12], st_cause[7:6],
                     st_onu[23:16], st_state[11:8],  st_cause[5:4],
                     st_onu[15:8],  st_state[7:4],   st_cause[3:2],
                     st_onu[7:0],   st_state[3:0],   st_cause[1:0]}),
        .in_ready  (st_ready),
        .out_valid (log_valid),
        .out_port  (log_port),
        .out_data  (log_entry),
        .out_ready (1'b0)
    );

    // a write goes ahead of a waiting read, which new entries then wait for
    assign log_read_now = ~sweeping & ~log_valid & log_pending;
    assign log_ce = sweeping | log_valid | log_read_now;
    assign log_we = sweeping | log_valid;
    assign log_ram_addr = sweeping ? sweep_row : (log_valid ? log_count[7:0] : log_addr);
    assign log_wdata = sweeping ? 32'd0 : {log_port, log_entry, frame_count};

    always @(posedge clk) begin
        if (!rst_n) begin
            log_count <= 32'd0;
            log_pending <= 1'b0;
            log_inflight <= 1'b0;
        end else begin
            if (log_valid) begin
                log_count <= log_count + 32'd1;
            end
            log_pending <= (log_pending | log_read) & ~log_read_now;
            log_inflight <= log_read_now;
        end
    end

    assign log_rvalid = log_inflight;
    assign log_rdata = log_ram_rdata;

endmodule
