module hold_queue #(
    parameter ONUS = 96
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,
    input  wire            init_active,
    input  wire [6:0]      init_row,

    output wire [7:0]      alloc_cell,
    input  wire            alloc_take,
    input  wire            alloc_held,

    input  wire            free_a_valid,
    input  wire [7:0]      free_a_cell,
    input  wire            free_a_held,
    input  wire            free_b_valid,
    input  wire [7:0]      free_b_cell,
    input  wire            free_b_held,

    output reg  [8:0]      cells_free,
    output reg  [8:0]      cells_low_power,
    output wire            low_power_over,
    output wire            cells_room,

    input  wire            wr_valid,
    input  wire [1:0]      wr_bank,
    input  wire [7:0]      wr_row,
    input  wire [63:0]     wr_data,

    input  wire            rd_valid,
    input  wire [1:0]      rd_bank,
    input  wire [7:0]      rd_row,
    output wire [63:0]     rd_data,
    output wire [3:0]      bank_busy,
    output wire [3:0]      pend_valid,
    output wire [7:0]      pend_banks,
    output wire [31:0]     pend_rows,

    input  wire            lw_valid,
    input  wire [7:0]      lw_cell,
    input  wire [23:0]     lw_entry,
    input  wire            lw2_valid,
    input  wire [7:0]      lw2_cell,
    input  wire [23:0]     lw2_entry,

    output wire            lr_grant,
    output wire            link_ahead,
    output wire            link_room,
    input  wire            lr_valid,
    input  wire            lr_urgent,
    input  wire [7:0]      lr_first_cell,
    input  wire [7:0]      lr_cell,
    output wire [23:0]     lr_data,

    input  wire            chain_start,
    input  wire [7:0]      chain_start_onu,
    input  wire            chain_done,
    input  wire [7:0]      chain_done_onu,
    output reg  [ONUS-1:0] chain_busy,

    input  wire            ia_valid,
    input  wire [2:0]      ia_kind,
    input  wire [7:0]      ia_onu,
    input  wire [7:0]      ia_cell,
    input  wire [5:0]      ia_info,
    input  wire            ib_valid,
    input  wire [2:0]      ib_kind,
    input  wire [7:0]      ib_onu,
    input  wire [7:0]      ib_cell,
    input  wire [5:0]      ib_info,
    input  wire            ic_valid,
    input  wire [2:0]      ic_kind,
    input  wire [7:0]      ic_onu,
    input  wire [7:0]      ic_cell,
    input  wire [5:0]      ic_info,
    output wire            ops_room,
    output wire            dec_room,
    output reg             tread_valid,
    output reg  [7:0]      tread_tail,
    output reg  [5:0]      tread_info,
    output reg  [7:0]      tread_onu,
    output reg  [7:0]      tread_first,

    input  wire            dec_valid,
    input  wire [7:0]      dec_onu,
    input  wire            hs_valid,
    input  wire [7:0]      hs_onu,
    output reg             clear_valid,
    output reg  [7:0]      clear_onu,

    input  wire            rs_valid,
    input  wire            rs_read,
    input  wire [7:0]      rs_onu,
    input  wire [7:0]      rs_head,
    input  wire            rs_flag,
    output wire            rs_room,

    input  wire            hr_valid,
    input  wire [7:0]      hr_onu,
    output wire            hr_accept,
    output wire            wake_read_valid,
    output wire [7:0]      wake_read_onu,
    output wire [7:0]      wake_read_head,
    output wire [7:0]      wake_read_tail,
    output wire            wake_read_flag,
    output wire            drain_read_valid,
    output wire [7:0]      drain_read_onu,
    output wire [7:0]      drain_read_head,
    output wire [7:0]      drain_read_tail,
    output wire            drain_read_flag
);

    localparam [2:0] OP_INC       = 3'd0;
    localparam [2:0] OP_INC_HEAD  = 3'd1;
    localparam [2:0] OP_INC_TAIL  = 3'd2;
    localparam [2:0] OP_SET_TAIL  = 3'd3;
    localparam [2:0] OP_DEC       = 3'd4;
    localparam [2:0] OP_SET_HEAD  = 3'd5;
    localparam [2:0] OP_READ      = 3'd6;

    // free cells: bitmap with one cell fetched ahead
    reg [255:0] free_map;
    reg         fetch_valid;
    reg [7:0]   fetch_cell;

    wire [7:0] first_free;
    wire       any_free;

    first_one #(.WIDTH(256)) u_first_free (
        .bits   (free_map),
        .values ({256{1'b0}}),
        .any    (any_free),
        .index  (first_free),
        .value  ()
    );
    wire refill   = (!fetch_valid || alloc_take) && any_free;

    assign alloc_cell = fetch_cell;

    wire [255:0] free_set;
    wire [255:0] free_clear;

    genvar c;

    generate
        for (c = 0; c < 256; c = c + 1) begin : cell_entry
            wire [7:0] index = c;
            assign free_set[c]   = (free_a_valid && free_a_cell == index) || (free_b_valid && free_b_cell == index);
            assign free_clear[c] = refill && (first_free == index);
        end
    endgenerate

    wire map_gated_clk;

    clock_gate u_cg_free (
        .clk       (clk),
        .enable    (refill || free_a_valid || free_b_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (map_gated_clk)
    );

    always @(posedge map_gated_clk) begin
        if (!rst_n) begin
            free_map <= {256{1'b1}};
        end else begin
            free_map <= (free_map & ~free_clear) | free_set;
        end
    end

    wire [1:0] frees      = {1'b0, free_a_valid} + {1'b0, free_b_valid};
    wire [1:0] held_frees = {1'b0, free_a_valid && free_a_held} + {1'b0, free_b_valid && free_b_held};
    wire [8:0] free_next  = cells_free + {7'd0, frees} - {8'd0, alloc_take};

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid     <= 1'b0;
            fetch_cell      <= 8'd0;
            cells_free      <= 9'd256;
            cells_low_power <= 9'd0;
        end else begin
            if (refill) begin
                fetch_valid <= 1'b1;
                fetch_cell  <= first_free;
            end else if (alloc_take) begin
                fetch_valid <= 1'b0;
            end
            cells_free      <= free_next;
            cells_low_power <= cells_low_power + {8'd0, alloc_take && alloc_held} - {7'd0, held_frees};
        end
    end

    // three words can be on their way to a cell before ready falls
    assign cells_room     = (free_next > 9'd3);
    assign low_power_over = (cells_low_power > 9'd129);

    // data banks behind a shared write buffer; reads go first, and a write that meets a
    // read of its bank waits in one of four slots, oldest first for each bank

    wire [63:0] bank_rdata [0:3];
    wire [3:0]  bank_ce;
    wire [3:0]  bank_we;
    wire [7:0]  bank_addr  [0:3];
    wire [63:0] bank_wdata [0:3];

    reg  [3:0]  slot_valid;
    wire [1:0]  slot_bank [0:3];
    wire [7:0]  slot_row  [0:3];
    wire [63:0] slot_data [0:3];
    reg  [3:0]  older [0:3];

    wire [3:0] slot_drain;
    wire [2:0] occupied = {2'd0, slot_valid[0]} + {2'd0, slot_valid[1]} + {2'd0, slot_valid[2]} + {2'd0, slot_valid[3]};
    wire [3:0] slot_for_bank [0:3];
    wire [3:0] bank_direct;
    wire [3:0] bank_read;

    genvar b;
    genvar t;

    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            wire [1:0] id = b;

            assign bank_read[b] = rd_valid && (rd_bank == id);

            wire [3:0] mine;
            wire [3:0] oldest;
            for (t = 0; t < 4; t = t + 1) begin : candidate
                assign mine[t] = slot_valid[t] && (slot_bank[t] == id);
            end
            for (t = 0; t < 4; t = t + 1) begin : pick
                assign oldest[t] = mine[t] && !(|(mine & older[t]));
            end

            wire any_waiting = |mine;
            wire drain       = !bank_read[b] && any_waiting;
            assign bank_direct[b] = !bank_read[b] && !any_waiting && wr_valid && (wr_bank == id);
            assign slot_for_bank[b] = drain ? oldest : 4'd0;

            wire [63:0] drain_data = ({64{oldest[0]}} & slot_data[0]) | ({64{oldest[1]}} & slot_data[1])
                                   | ({64{oldest[2]}} & slot_data[2]) | ({64{oldest[3]}} & slot_data[3]);
            wire [7:0]  drain_row  = ({8{oldest[0]}} & slot_row[0]) | ({8{oldest[1]}} & slot_row[1])
                                   | ({8{oldest[2]}} & slot_row[2]) | ({8{oldest[3]}} & slot_row[3]);

            assign bank_ce[b]    = bank_read[b] || drain || bank_direct[b];
            assign bank_we[b]    = !bank_read[b];
            assign bank_addr[b]  = bank_read[b] ? rd_row : drain ? drain_row : wr_row;
            assign bank_wdata[b] = drain ? drain_data : wr_data;

            // reads of a bank give way once it has two writes waiting or the buffer is nearly full
            wire [2:0] count = {2'd0, mine[0]} + {2'd0, mine[1]} + {2'd0, mine[2]} + {2'd0, mine[3]};
            assign bank_busy[b] = (count >= 3'd2) || (occupied >= 3'd3);
        end
    endgenerate

    sram_256x64 u_bank0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[0]),
        .wdata (bank_wdata[0]),
        .rdata (bank_rdata[0])
    );

    sram_256x64 u_bank1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[1]),
        .wdata (bank_wdata[1]),
        .rdata (bank_rdata[1])
    );

    sram_256x64 u_bank2 (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[2]),
        .wdata (bank_wdata[2]),
        .rdata (bank_rdata[2])
    );

    sram_256x64 u_bank3 (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[3]),
        .wdata (bank_wdata[3]),
        .rdata (bank_rdata[3])
    );

    assign slot_drain = slot_for_bank[0] | slot_for_bank[1] | slot_for_bank[2] | slot_for_bank[3];

    // a write that did not go straight to its bank takes the lowest free slot
    wire       buffer_write = wr_valid && !(|bank_direct);
    wire [3:0] free_slots   = ~slot_valid | slot_drain;
    wire [3:0] take_slot    = free_slots[0] ? 4'b0001 :
                              free_slots[1] ? 4'b0010 :
                              free_slots[2] ? 4'b0100 :
                              free_slots[3] ? 4'b1000 : 4'b0000;
    wire [3:0] load_slot    = buffer_write ? take_slot : 4'b0000;
    wire [3:0] kept         = slot_valid & ~slot_drain;

    generate
        for (t = 0; t < 4; t = t + 1) begin : slot
            wire       slot_gated_clk;
            reg [1:0]  bank_id;
            reg [7:0]  row;
            reg [63:0] data;

            clock_gate u_cg (
                .clk       (clk),
                .enable    (load_slot[t] || !rst_n),
                .scan_en   (scan_en),
                .gated_clk (slot_gated_clk)
            );

            always @(posedge slot_gated_clk) begin
                if (!rst_n) begin
                    bank_id <= 2'd0;
                    row     <= 8'd0;
                    data    <= 64'd0;
                end else begin
                    bank_id <= wr_bank;
                    row     <= wr_row;
                    data    <= wr_data;
                end
            end

            assign slot_bank[t] = bank_id;
            assign slot_row[t]  = row;
            assign slot_data[t] = data;

            // a new entry is younger than every entry that stays
            always @(posedge clk) begin
                if (!rst_n) begin
                    older[t] <= 4'd0;
                end else if (load_slot[t]) begin
                    older[t] <= kept;
                end else begin
                    older[t] <= older[t] & ~slot_drain;
                end
            end

            assign pend_rows[t * 8 +: 8]  = slot_row[t];
            assign pend_banks[t * 2 +: 2] = slot_bank[t];
            assign pend_valid[t]          = slot_valid[t];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 4'd0;
        end else begin
            slot_valid <= kept | load_slot;
        end
    end

    // the read mux takes a one-hot select, held in one copy for each 16 bits of the word,
    // because a single select register reaches the 64 mux cells between the four banks too late
    genvar m;

    generate
        for (m = 0; m < 4; m = m + 1) begin : read_mux
            reg [3:0] select;

            always @(posedge clk) begin
                if (!rst_n) begin
                    select <= 4'd0;
                end else begin
                    select <= bank_read;
                end
            end

            assign rd_data[m * 16 +: 16] = ({16{select[0]}} & bank_rdata[0][m * 16 +: 16])
                                         | ({16{select[1]}} & bank_rdata[1][m * 16 +: 16])
                                         | ({16{select[2]}} & bank_rdata[2][m * 16 +: 16])
                                         | ({16{select[3]}} & bank_rdata[3][m * 16 +: 16]);
        end
    endgenerate

    // link memory: writes queue and go first, so a granted read sees every earlier write. A read
    // is granted beside a single write of its own cycle while nothing is queued, and that write
    // waits a cycle in the queue. A read of the first-cell reader goes ahead of the writes while
    // at most LINK_LIMIT are queued and none is for its cell. Readers take the writes of a cycle
    // from the write ports as they are issued.
    localparam [3:0] LINK_LIMIT = 4'd6;

    reg [3:0]  link_depth;
    reg [31:0] link_queue [0:10];

    wire link_writes = lw_valid || lw2_valid;
    wire link_busy   = (link_depth != 4'd0);
    wire urgent      = lr_urgent && lr_valid;
    wire reading     = lr_valid && (lr_grant || urgent);
    wire link_drain  = link_busy && !reading;
    wire link_direct = !link_busy && link_writes && !reading;

    wire [31:0] push_first  = lw_valid ? {lw_cell, lw_entry} : {lw2_cell, lw2_entry};
    wire [31:0] push_second = {lw2_cell, lw2_entry};

    wire [3:0] link_after   = link_depth - {3'd0, link_drain};
    wire       queue_first  = (link_busy || reading) && link_writes;
    wire       queue_second = lw_valid && lw2_valid;

    integer q;

    always @(posedge clk) begin
        if (!rst_n) begin
            link_depth <= 4'd0;
            for (q = 0; q < 11; q = q + 1) begin
                link_queue[q] <= 32'd0;
            end
        end else begin
            link_depth <= link_after + {3'd0, queue_first} + {3'd0, queue_second};
            if (link_drain) begin
                for (q = 0; q < 10; q = q + 1) begin
                    link_queue[q] <= link_queue[q + 1];
                end
            end
            if (queue_first) begin
                link_queue[link_after] <= push_first;
            end
            if (queue_second && queue_first) begin
                link_queue[link_after + 4'd1] <= push_second;
            end
            if (queue_second && !queue_first) begin
                link_queue[link_after] <= push_second;
            end
        end
    end

    // queued writes for the cell a first-cell read wants
    wire [5:0] link_match;

    genvar lm;

    generate
        for (lm = 0; lm < 6; lm = lm + 1) begin : link_compare
            assign link_match[lm] = (link_depth > lm) && (link_queue[lm][31:24] == lr_first_cell);
        end
    endgenerate

    assign lr_grant   = !link_busy && !(lw_valid && lw2_valid);
    assign link_ahead = !link_busy || ((link_depth <= LINK_LIMIT) && (link_match == 6'd0));

    // frames of 64 bytes and more never queue more than six writes, so the room only fails for
    // shorter ones. Past the limit no read is granted and the queue drains a write a cycle: the
    // limit, two more from the cycle that crossed it and one from each of the three words still
    // arriving after ready falls fill at most the eleven entries
    assign link_room = (link_depth <= LINK_LIMIT);

    wire [31:0] link_write = link_drain ? link_queue[0] : push_first;
    wire        link_ce    = link_drain || link_direct || reading;
    wire        link_we    = link_drain || link_direct;
    wire [7:0]  link_addr  = link_we ? link_write[31:24] : lr_cell;
    wire [31:0] link_rdata;

    sram_256x32 u_link_ram (
        .clk   (clk),
        .ce    (link_ce),
        .we    (link_we),
        .addr  (link_addr),
        .wdata ({8'd0, link_write[23:0]}),
        .rdata (link_rdata)
    );

    assign lr_data = link_rdata[23:0];

    // chains of held frames
    wire [ONUS-1:0] busy_set;
    wire [ONUS-1:0] busy_clear;

    genvar o;

    generate
        for (o = 0; o < ONUS; o = o + 1) begin : onu
            wire [7:0] index = o;
            assign busy_set[o]   = chain_start && chain_start_onu == index;
            assign busy_clear[o] = chain_done && chain_done_onu == index;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            chain_busy <= {ONUS{1'b0}};
        end else if (chain_start || chain_done) begin
            chain_busy <= (chain_busy & ~busy_clear) | busy_set;
        end
    end

    // queue table operations: ingress, egress and release queues
    reg [24:0] in_queue [0:7];
    reg [3:0]  in_depth;
    reg [7:0]  dec_queue [0:7];
    reg [3:0]  dec_depth;
    reg [17:0] rs_queue [0:1];
    reg [1:0]  rs_depth;

    // the egress stops picking words while decrements back up; four more frames can still end
    assign dec_room = (dec_depth <= 4'd3);
    assign rs_room  = (rs_depth == 2'd0);

    // write buffer for a write that a wake-up read pushed back
    reg        wb_valid;
    reg [6:0]  wb_row;
    reg [63:0] wb_data;

    // operation in flight: issued last cycle, data this cycle
    reg        op_valid;
    reg [24:0] op_word;
    reg        hr_pending;
    reg [7:0]  hr_onu_q;

    wire [63:0] qt_rdata;

    wire start_hr = hr_valid && !init_active;
    wire wb_go    = wb_valid && !start_hr && !init_active;

    // normal operations start only when nothing waits to be written
    wire op_port_free = !init_active && !start_hr && !wb_valid;

    // release requests first, then decrements, then the ingress
    wire take_rs  = op_port_free && !op_valid && (rs_depth != 2'd0);
    wire take_dec = op_port_free && !op_valid && !take_rs && (dec_depth != 4'd0);
    wire take_in  = op_port_free && !op_valid && !take_rs && !take_dec && (in_depth != 4'd0);
    wire take_op  = take_rs || take_dec || take_in;

    wire [24:0] rs_word  = {rs_queue[0][17] ? OP_READ : OP_SET_HEAD, rs_queue[0][15:8], rs_queue[0][7:0], 5'd0, rs_queue[0][16]};
    wire [24:0] dec_word = {OP_DEC, dec_queue[0], 8'd0, 6'd0};
    wire [24:0] in_word  = in_queue[0];
    wire [24:0] take_word = take_rs ? rs_word : take_dec ? dec_word : in_word;

    assign hr_accept = start_hr;

    // the in-flight operation writes back in its data cycle unless a wake-up read takes the port
    wire [7:0]  op_onu   = op_word[21:14];
    wire [2:0]  op_kind  = op_word[24:22];
    wire [7:0]  op_cell  = op_word[13:6];
    wire [5:0]  op_info  = op_word[5:0];
    wire [31:0] op_entry = op_onu[0] ? qt_rdata[63:32] : qt_rdata[31:0];

    wire [8:0] frames_up   = op_entry[30:22] + 9'd1;
    wire [8:0] frames_down = op_entry[30:22] - 9'd1;

    reg [31:0] op_new;

    always @(*) begin
        op_new = op_entry;
        case (op_kind)
            OP_INC: begin
                op_new[30:22] = frames_up;
            end
            OP_INC_HEAD: begin
                op_new[30:22] = frames_up;
                op_new[7:0]   = op_cell;
                op_new[31]    = 1'b0;
            end
            OP_INC_TAIL: begin
                op_new[30:22] = frames_up;
            end
            OP_SET_TAIL: begin
                op_new[15:8]  = op_cell;
                op_new[21:16] = op_info;
            end
            OP_DEC: begin
                op_new[30:22] = frames_down;
            end
            OP_SET_HEAD: begin
                op_new[7:0] = op_cell;
                op_new[31]  = op_info[0];
            end
            default: begin
                op_new = op_entry;
            end
        endcase
    end

    wire        op_writes   = op_valid && (op_kind != OP_READ);
    wire [63:0] op_row      = op_onu[0] ? {op_new, qt_rdata[31:0]} : {qt_rdata[63:32], op_new};
    wire        op_write_now = op_writes && !start_hr && !init_active;
    wire        op_defer     = op_writes && (start_hr || init_active);

    wire        qt_ce    = init_active || start_hr || wb_go || op_write_now || take_op;
    wire        qt_we    = init_active || (!start_hr && (wb_go || op_write_now));
    wire [6:0]  qt_addr  = init_active  ? init_row :
                           start_hr     ? hr_onu[7:1] :
                           wb_go        ? wb_row :
                           op_write_now ? op_onu[7:1] :
                                          take_word[21:15];
    wire [63:0] qt_wdata = init_active ? 64'd0 : wb_go ? wb_data : op_row;

    sram_128x64 u_queue_table (
        .clk   (clk),
        .ce    (qt_ce),
        .we    (qt_we),
        .addr  (qt_addr),
        .wdata (qt_wdata),
        .rdata (qt_rdata)
    );

    // a write in flight and a new read never share the port: take_op waits for op_valid to clear
    wire [1:0] rs_after  = rs_depth - {1'b0, take_rs};

    // new operations land behind a queue as registered, and a take then shifts the whole
    // queue, so that the take, which the wake-up read makes late, only selects at the end
    wire [24:0] ia_word = {ia_kind, ia_onu, ia_cell, ia_info};
    wire [24:0] ib_word = {ib_kind, ib_onu, ib_cell, ib_info};
    wire [24:0] ic_word = {ic_kind, ic_onu, ic_cell, ic_info};
    wire [3:0]  ia_slot = in_depth;
    wire [3:0]  ib_slot = ia_slot + {3'd0, ia_valid};
    wire [3:0]  ic_slot = ib_slot + {3'd0, ib_valid};

    wire [3:0]  in_depth_next = ic_slot + {3'd0, ic_valid} - {3'd0, take_in};

    // three ingress words can be on their way behind the next depth when the ready falls. Each
    // starts at most one frame, and together they end at most four, so they carry at most seven
    // operations, which fit behind a depth of one
    assign ops_room = (in_depth_next <= 4'd1);

    reg [24:0] in_landed [0:8];
    reg [7:0]  dec_landed [0:8];

    integer e;

    always @(*) begin
        for (e = 0; e < 9; e = e + 1) begin
            dec_landed[e] = (e < 8) ? dec_queue[e] : 8'd0;
            if (dec_valid && dec_depth == e[3:0]) begin
                dec_landed[e] = dec_onu;
            end
        end
        for (e = 0; e < 9; e = e + 1) begin
            in_landed[e] = (e < 8) ? in_queue[e] : 25'd0;
            if (ia_valid && ia_slot == e[3:0]) begin
                in_landed[e] = ia_word;
            end
            if (ib_valid && ib_slot == e[3:0]) begin
                in_landed[e] = ib_word;
            end
            if (ic_valid && ic_slot == e[3:0]) begin
                in_landed[e] = ic_word;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_depth  <= 4'd0;
            dec_depth <= 4'd0;
            rs_depth  <= 2'd0;
            for (e = 0; e < 8; e = e + 1) begin
                in_queue[e] <= 25'd0;
            end
            for (e = 0; e < 8; e = e + 1) begin
                dec_queue[e] <= 8'd0;
            end
            rs_queue[0] <= 18'd0;
            rs_queue[1] <= 18'd0;
        end else begin
            for (e = 0; e < 8; e = e + 1) begin
                in_queue[e] <= take_in ? in_landed[e + 1] : in_landed[e];
            end
            in_depth <= in_depth_next;

            for (e = 0; e < 8; e = e + 1) begin
                dec_queue[e] <= take_dec ? dec_landed[e + 1] : dec_landed[e];
            end
            dec_depth <= dec_depth + {3'd0, dec_valid} - {3'd0, take_dec};

            if (take_rs) begin
                rs_queue[0] <= rs_queue[1];
            end
            if (rs_valid) begin
                rs_queue[rs_after[0]] <= {rs_read, rs_flag, rs_onu, rs_head};
            end
            rs_depth <= rs_after + {1'b0, rs_valid};
        end
    end

    // pending ingress updates of one ONU, newest last, for the chain reads, taken in the data
    // cycle of the read: [17] head valid, [16:9] head, [8] tail valid, [7:0] tail. A wake-up
    // read stops the queue in its issue cycle, so the queue as registered in its data cycle
    // holds every update that the table had not seen.
    reg [17:0] drain_update;
    reg [17:0] wake_update;
    integer r;

    always @(*) begin
        drain_update = 18'd0;
        wake_update  = 18'd0;
        for (r = 0; r < 8; r = r + 1) begin
            if (r < in_depth) begin
                if (in_queue[r][21:14] == op_onu && in_queue[r][24:22] == OP_INC_HEAD) begin
                    drain_update[17:9] = {1'b1, in_queue[r][13:6]};
                end
                if (in_queue[r][21:14] == op_onu && in_queue[r][24:22] == OP_SET_TAIL) begin
                    drain_update[8:0] = {1'b1, in_queue[r][13:6]};
                end
                if (in_queue[r][21:14] == hr_onu_q && in_queue[r][24:22] == OP_INC_HEAD) begin
                    wake_update[17:9] = {1'b1, in_queue[r][13:6]};
                end
                if (in_queue[r][21:14] == hr_onu_q && in_queue[r][24:22] == OP_SET_TAIL) begin
                    wake_update[8:0] = {1'b1, in_queue[r][13:6]};
                end
            end
        end

        // operations pushed in this cycle are newer than the queue
        if (ia_valid && ia_kind == OP_INC_HEAD) begin
            if (ia_onu == op_onu) begin
                drain_update[17:9] = {1'b1, ia_cell};
            end
            if (ia_onu == hr_onu_q) begin
                wake_update[17:9] = {1'b1, ia_cell};
            end
        end
        if (ia_valid && ia_kind == OP_SET_TAIL) begin
            if (ia_onu == op_onu) begin
                drain_update[8:0] = {1'b1, ia_cell};
            end
            if (ia_onu == hr_onu_q) begin
                wake_update[8:0] = {1'b1, ia_cell};
            end
        end
        if (ib_valid && ib_kind == OP_INC_HEAD) begin
            if (ib_onu == op_onu) begin
                drain_update[17:9] = {1'b1, ib_cell};
            end
            if (ib_onu == hr_onu_q) begin
                wake_update[17:9] = {1'b1, ib_cell};
            end
        end
        if (ib_valid && ib_kind == OP_SET_TAIL) begin
            if (ib_onu == op_onu) begin
                drain_update[8:0] = {1'b1, ib_cell};
            end
            if (ib_onu == hr_onu_q) begin
                wake_update[8:0] = {1'b1, ib_cell};
            end
        end
        if (ic_valid && ic_kind == OP_SET_TAIL) begin
            if (ic_onu == op_onu) begin
                drain_update[8:0] = {1'b1, ic_cell};
            end
            if (ic_onu == hr_onu_q) begin
                wake_update[8:0] = {1'b1, ic_cell};
            end
        end
    end

    // a decrement to zero clears holding unless a frame of that ONU waits to be counted
    reg inc_waiting;
    integer s;

    always @(*) begin
        inc_waiting = 1'b0;
        for (s = 0; s < 8; s = s + 1) begin
            if ((s < in_depth) && (in_queue[s][21:14] == op_onu) && (in_queue[s][24:22] <= OP_INC_TAIL)) begin
                inc_waiting = 1'b1;
            end
        end
        if (ia_valid && ia_onu == op_onu && ia_kind <= OP_INC_TAIL) begin
            inc_waiting = 1'b1;
        end
        if (ib_valid && ib_onu == op_onu && ib_kind <= OP_INC_TAIL) begin
            inc_waiting = 1'b1;
        end
        if (hs_valid && hs_onu == op_onu) begin
            inc_waiting = 1'b1;
        end
    end

    wire [63:0] hr_row   = (wb_valid && wb_row == hr_onu_q[7:1]) ? wb_data : qt_rdata;
    wire [31:0] hr_entry = hr_onu_q[0] ? hr_row[63:32] : hr_row[31:0];
    wire        op_read  = op_valid && (op_kind == OP_READ);

    // chain reads go straight to the readers, together with the ingress state of the same cycle
    assign drain_read_valid = op_read;
    assign drain_read_onu   = op_onu;
    assign drain_read_head  = drain_update[17] ? drain_update[16:9] : op_entry[7:0];
    assign drain_read_tail  = drain_update[8] ? drain_update[7:0] : op_entry[15:8];
    assign drain_read_flag  = drain_update[17] ? 1'b0 : op_entry[31];

    assign wake_read_valid = hr_pending;
    assign wake_read_onu   = hr_onu_q;
    assign wake_read_head  = wake_update[17] ? wake_update[16:9] : hr_entry[7:0];
    assign wake_read_tail  = wake_update[8] ? wake_update[7:0] : hr_entry[15:8];
    assign wake_read_flag  = wake_update[17] ? 1'b0 : hr_entry[31];

    always @(posedge clk) begin
        if (!rst_n) begin
            op_valid         <= 1'b0;
            op_word          <= 25'd0;
            hr_pending       <= 1'b0;
            hr_onu_q         <= 8'd0;
            wb_valid         <= 1'b0;
            wb_row           <= 7'd0;
            wb_data          <= 64'd0;
            tread_valid      <= 1'b0;
            tread_tail       <= 8'd0;
            tread_info       <= 6'd0;
            tread_onu        <= 8'd0;
            tread_first      <= 8'd0;
            clear_valid      <= 1'b0;
            clear_onu        <= 8'd0;
        end else begin
            hr_pending <= start_hr;
            if (start_hr) begin
                hr_onu_q <= hr_onu;
            end

            // an operation read this cycle has its data next cycle
            op_valid <= take_op;
            if (take_op) begin
                op_word   <= take_word;
            end

            if (op_defer) begin
                wb_valid <= 1'b1;
                wb_row   <= op_onu[7:1];
                wb_data  <= op_row;
            end else if (wb_go) begin
                wb_valid <= 1'b0;
            end

            tread_valid <= op_valid && (op_kind == OP_INC_TAIL);
            if (op_valid && op_kind == OP_INC_TAIL) begin
                tread_tail  <= op_entry[15:8];
                tread_info  <= op_entry[21:16];
                tread_onu   <= op_onu;
                tread_first <= op_cell;
            end

            // a frame can leave before its own increment is applied, so the count may go below
            // zero, and the queue is empty when either operation brings it back to zero
            clear_valid <= op_valid && (((op_kind == OP_DEC) && (frames_down == 9'd0))
                                     || ((op_kind <= OP_INC_TAIL) && (frames_up == 9'd0))) && !inc_waiting;
            if (op_valid && ((op_kind == OP_DEC) || (op_kind <= OP_INC_TAIL))) begin
                clear_onu <= op_onu;
            end

        end
    end

endmodule
