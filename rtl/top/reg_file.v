module reg_file (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         request,
    input  wire [9:0]   request_addr,
    input  wire         request_write,
    input  wire [8:0]   request_wdata,
    output wire         response,
    output wire [31:0]  response_rdata,

    output wire         period_write,
    input  wire [16:0]  frame_period,
    input  wire [15:0]  frame_count,

    output wire         stat_read,
    output reg  [8:0]   stat_addr,
    input  wire         stat_rvalid,
    input  wire [63:0]  stat_rdata,
    output wire         log_read,
    output reg  [7:0]   log_addr,
    input  wire         log_rvalid,
    input  wire [31:0]  log_rdata,
    input  wire [31:0]  log_count,

    output reg  [3:0]   cfg_valid,
    input  wire [3:0]   cfg_ready,
    input  wire [3:0]   cfg_rvalid,
    input  wire [127:0] cfg_rdata,

    input  wire         sweep_done,
    input  wire [3:0]   port_in_ready,
    output reg          core_ready
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] STAT_WAIT = 3'd1;
    localparam [2:0] LOG_WAIT = 3'd2;
    localparam [2:0] CFG_SEND = 3'd3;
    localparam [2:0] CFG_WAIT = 3'd4;

    localparam [5:0] FRAME_PERIOD = 6'h04;
    localparam [5:0] FRAME_COUNT = 6'h05;
    localparam [5:0] STAT_ADDR = 6'h08;
    localparam [5:0] STAT_LO = 6'h09;
    localparam [5:0] STAT_HI = 6'h0a;
    localparam [5:0] LOG_COUNT = 6'h0c;
    localparam [5:0] LOG_ADDR = 6'h0d;
    localparam [5:0] LOG_DATA = 6'h0e;

    reg  [2:0]  state;
    reg  [1:0]  target;
    reg  [31:0] stat_high;
    reg  [3:0]  port_seen;
    reg  [31:0] local_rdata;

    wire [3:0]  page;
    wire [5:0]  word;
    wire        local_page;
    wire        port_page;
    wire [1:0]  port_index;
    wire        local_write;
    wire        immediate;
    wire        target_ready;
    wire        target_rvalid;
    wire [31:0] target_rdata;
    wire        cfg_done;

    // decode
    assign page = request_addr[9:6];
    assign word = request_addr[5:0];
    assign local_page = (page == 4'd0);
    assign port_page = (page >= 4'd1) & (page <= 4'd4);
    assign port_index = page[1:0] - 2'd1;
    assign local_write = request & request_write & local_page;
    assign stat_read = request & ~request_write & local_page & (word == STAT_LO);
    assign log_read = request & ~request_write & local_page & (word == LOG_DATA);
    assign period_write = local_write & (word == FRAME_PERIOD);
    assign immediate = request & ~stat_read & ~log_read & ~port_page;

    always @(*) begin
        case (word)
            FRAME_PERIOD: local_rdata = {15'd0, frame_period};
            FRAME_COUNT:  local_rdata = {16'd0, frame_count};
            STAT_ADDR:    local_rdata = {23'd0, stat_addr};
            STAT_HI:      local_rdata = stat_high;
            LOG_COUNT:    local_rdata = log_count;
            LOG_ADDR:     local_rdata = {24'd0, log_addr};
            default:      local_rdata = 32'd0;
        endcase
    end

    // partition register bus
    assign target_ready = cfg_ready[target];
    assign target_rvalid = cfg_rvalid[target];
    assign target_rdata = cfg_rdata[32*target +: 32];
    assign cfg_done = ((state == CFG_SEND) & target_ready & target_rvalid) | ((state == CFG_WAIT) & target_rvalid);

    // response
    assign response = immediate | ((state == STAT_WAIT) & stat_rvalid) | ((state == LOG_WAIT) & log_rvalid) | cfg_done;
    assign response_rdata = (state == STAT_WAIT) ? stat_rdata[31:0]
                          : (state == LOG_WAIT) ? log_rdata
                          : ((state == CFG_SEND) | (state == CFG_WAIT)) ? target_rdata
                          : (local_page & ~request_write) ? local_rdata
                          : 32'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            target <= 2'd0;
            cfg_valid <= 4'b0000;
        end else begin
            case (state)
                IDLE: begin
                    if (stat_read) begin
                        state <= STAT_WAIT;
                    end else if (log_read) begin
                        state <= LOG_WAIT;
                    end else if (request & port_page) begin
                        state <= CFG_SEND;
                        target <= port_index;
                        cfg_valid <= 4'b0001 << port_index;
                    end
                end
                STAT_WAIT: begin
                    if (stat_rvalid) begin
                        state <= IDLE;
                    end
                end
                LOG_WAIT: begin
                    if (log_rvalid) begin
                        state <= IDLE;
                    end
                end
                CFG_SEND: begin
                    if (target_ready) begin
                        cfg_valid <= 4'b0000;
                        state <= target_rvalid ? IDLE : CFG_WAIT;
                    end
                end
                default: begin
                    if (target_rvalid) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // core registers of the top
    always @(posedge clk) begin
        if (!rst_n) begin
            stat_addr <= 9'd0;
            log_addr <= 8'd0;
        end else if (local_write) begin
            if (word == STAT_ADDR) begin
                stat_addr <= request_wdata[8:0];
            end
            if (word == LOG_ADDR) begin
                log_addr <= request_wdata[7:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stat_high <= 32'd0;
        end else if ((state == STAT_WAIT) & stat_rvalid) begin
            stat_high <= stat_rdata[63:32];
        end
    end

    // core status: ready once the sweep has ended and every partition has raised in_ready
    always @(posedge clk) begin
        if (!rst_n) begin
            port_seen <= 4'b0000;
            core_ready <= 1'b0;
        end else begin
            port_seen <= port_seen | port_in_ready;
            core_ready <= sweep_done & (&port_seen);
        end
    end

endmodule
