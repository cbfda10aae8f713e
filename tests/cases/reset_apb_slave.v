// apb_slave with apb_pslverr left out of its reset, so it stays unknown until the first access:
// the four-state reset simulation must fail on it
module apb_slave (
    input  wire        pclk,
    input  wire        apb_rst_n,
    input  wire        apb_psel,
    input  wire        apb_pwrite,
    input  wire [11:2] apb_paddr,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    output wire        launch,
    output wire        finish,
    input  wire        ack,
    input  wire        core_busy,
    input  wire [31:0] done_rdata,
    input  wire        done_performed
);

    localparam [31:0] ID_VALUE = 32'h5053_0100;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] LAUNCH = 2'd1;
    localparam [1:0] WAIT = 2'd2;
    localparam [1:0] RESPOND = 2'd3;

    reg  [1:0]  state;
    reg  [31:0] local_rdata;

    wire [3:0]  page;
    wire [5:0]  word;
    wire        core_register;
    wire        start_core;
    wire        failed;

    // address map: ID and STATUS here, core registers across the crossing, the rest reads 0
    assign page = apb_paddr[11:8];
    assign word = apb_paddr[7:2];
    assign core_register = ((page == 4'd0) & ((word == 6'h04) | (word == 6'h05) | (word == 6'h08) | (word == 6'h09)
                                            | (word == 6'h0a) | (word == 6'h0c) | (word == 6'h0d) | (word == 6'h0e)))
                         | ((page >= 4'd1) & (page <= 4'd4) & (word <= 6'h0b));

    always @(*) begin
        if (apb_pwrite | (page != 4'd0)) begin
            local_rdata = 32'd0;
        end else if (word == 6'h00) begin
            local_rdata = ID_VALUE;
        end else if (word == 6'h01) begin
            local_rdata = {31'd0, core_busy};
        end else begin
            local_rdata = 32'd0;
        end
    end

    // a core access starts once the previous handshake has returned to zero
    assign start_core = ~core_busy & ~ack;
    assign launch = ((state == IDLE) & apb_psel & core_register & start_core) | ((state == LAUNCH) & start_core);
    assign finish = (state == WAIT) & ack;
    assign failed = ~done_performed;

    always @(posedge pclk) begin
        if (!apb_rst_n) begin
            state <= IDLE;
            apb_pready <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            // pready is registered and rises only in the cycle after psel is taken up, so penable needs no decode
            case (state)
                IDLE: begin
                    if (apb_psel & ~core_register) begin
                        state <= RESPOND;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b0;
                        apb_prdata <= local_rdata;
                    end else if (apb_psel & core_busy) begin
                        state <= RESPOND;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata <= 32'd0;
                    end else if (apb_psel) begin
                        state <= start_core ? WAIT : LAUNCH;
                    end
                end
                LAUNCH: begin
                    if (core_busy) begin
                        state <= RESPOND;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata <= 32'd0;
                    end else if (start_core) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (ack) begin
                        state <= RESPOND;
                        apb_pready <= 1'b1;
                        apb_pslverr <= failed;
                        apb_prdata <= (failed | apb_pwrite) ? 32'd0 : done_rdata;
                    end
                end
                RESPOND: begin
                    state <= IDLE;
                    apb_pready <= 1'b0;
                    apb_pslverr <= 1'b0;
                end
            endcase
        end
    end

endmodule
