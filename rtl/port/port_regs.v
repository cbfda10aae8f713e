module port_regs #(
    parameter ONUS = 96
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,

    input  wire        cfg_valid,
    output reg         cfg_ready,
    input  wire        cfg_write,
    input  wire [5:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_rvalid,
    output reg  [31:0] cfg_rdata,

    output reg         pm_en,
    output reg  [15:0] interval_doze,
    output reg  [15:0] interval_sleep,
    output reg  [15:0] interval_watch,
    output reg  [15:0] interval_alerted,
    output reg  [15:0] wake_size,

    output wire        fw_valid,
    output wire [7:0]  fw_onu,
    output wire        fw_logged,

    output wire [7:0]  state_onu,
    input  wire        state_grant,
    input  wire [6:0]  state_value,

    output wire        own_valid,
    output wire        own_write,
    output wire [7:0]  own_onu,
    output wire [11:0] own_wdata,
    input  wire        own_done,
    input  wire [11:0] own_rdata,

    input  wire [8:0]  cells_free,
    input  wire [8:0]  cells_low_power
);

    localparam [5:0] A_CTRL          = 6'h00;
    localparam [5:0] A_DOZE          = 6'h01;
    localparam [5:0] A_SLEEP         = 6'h02;
    localparam [5:0] A_WATCH         = 6'h03;
    localparam [5:0] A_ALERTED       = 6'h04;
    localparam [5:0] A_WAKE_GRANT    = 6'h05;
    localparam [5:0] A_FORCE_WAKE    = 6'h06;
    localparam [5:0] A_ONU_SELECT    = 6'h07;
    localparam [5:0] A_ONU_STATE     = 6'h08;
    localparam [5:0] A_ONU_INTERVAL  = 6'h09;
    localparam [5:0] A_CELLS_FREE    = 6'h0A;
    localparam [5:0] A_CELLS_LOW     = 6'h0B;

    reg        busy;
    reg        req_write;
    reg [5:0]  req_addr;
    reg [15:0] req_wdata;
    reg [7:0]  onu_select;

    reg        force_valid;
    reg [7:0]  force_onu;

    // clearing PM_EN wakes every low-power or deferred ONU, one a cycle
    reg        sweep_active;
    reg [7:0]  sweep_onu;

    wire accept = cfg_valid && cfg_ready;

    wire state_access = busy && !req_write && (req_addr == A_ONU_STATE);
    wire own_access   = busy && (req_addr == A_ONU_INTERVAL);
    wire plain_access = busy && !state_access && !own_access;

    wire select_range = (onu_select < ONUS);

    assign state_onu = onu_select;

    assign own_valid = own_access;
    assign own_write = req_write;
    assign own_onu   = onu_select;
    assign own_wdata = req_wdata[11:0];

    wire finish = plain_access || (state_access && state_grant) || (own_access && own_done);

    // the address is decoded as it is taken, so that the read mux selects from registers
    reg [11:0] req_hit;

    wire [31:0] read_value = ({32{req_hit[A_CTRL[3:0]]}}         & {31'd0, pm_en})
                           | ({32{req_hit[A_DOZE[3:0]]}}         & {16'd0, interval_doze})
                           | ({32{req_hit[A_SLEEP[3:0]]}}        & {16'd0, interval_sleep})
                           | ({32{req_hit[A_WATCH[3:0]]}}        & {16'd0, interval_watch})
                           | ({32{req_hit[A_ALERTED[3:0]]}}      & {16'd0, interval_alerted})
                           | ({32{req_hit[A_WAKE_GRANT[3:0]]}}   & {16'd0, wake_size})
                           | ({32{req_hit[A_ONU_SELECT[3:0]]}}   & {24'd0, onu_select})
                           | ({32{req_hit[A_ONU_STATE[3:0]]}}    & {25'd0, select_range ? state_value : 7'd0})
                           | ({32{req_hit[A_ONU_INTERVAL[3:0]]}} & {20'd0, own_rdata})
                           | ({32{req_hit[A_CELLS_FREE[3:0]]}}   & {23'd0, cells_free})
                           | ({32{req_hit[A_CELLS_LOW[3:0]]}}    & {23'd0, cells_low_power});

    wire write_now = plain_access && req_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_ready        <= 1'b0;
            cfg_rvalid       <= 1'b0;
            cfg_rdata        <= 32'd0;
            busy             <= 1'b0;
            req_write        <= 1'b0;
            req_addr         <= 6'd0;
            req_wdata        <= 16'd0;
            req_hit          <= 12'd0;
            pm_en            <= 1'b0;
            interval_doze    <= 16'd16;
            interval_sleep   <= 16'd64;
            interval_watch   <= 16'd64;
            interval_alerted <= 16'd8;
            wake_size        <= 16'd64;
            onu_select       <= 8'd0;
            force_valid      <= 1'b0;
            force_onu        <= 8'd0;
            sweep_active     <= 1'b0;
            sweep_onu        <= 8'd0;
        end else begin
            cfg_ready  <= run && !busy && !accept;
            cfg_rvalid <= finish;
            if (finish) begin
                cfg_rdata <= req_write ? 32'd0 : read_value;
                busy      <= 1'b0;
            end
            if (accept) begin
                busy      <= 1'b1;
                req_write <= cfg_write;
                req_addr  <= cfg_addr;
                req_wdata <= cfg_wdata[15:0];
                req_hit   <= 12'd1 << cfg_addr;
            end

            force_valid <= write_now && (req_addr == A_FORCE_WAKE) && (req_wdata[7:0] < ONUS);
            if (write_now && req_addr == A_FORCE_WAKE) begin
                force_onu <= req_wdata[7:0];
            end

            if (write_now) begin
                case (req_addr)
                    A_CTRL:       pm_en            <= req_wdata[0];
                    A_DOZE:       interval_doze    <= req_wdata[15:0];
                    A_SLEEP:      interval_sleep   <= req_wdata[15:0];
                    A_WATCH:      interval_watch   <= req_wdata[15:0];
                    A_ALERTED:    interval_alerted <= req_wdata[15:0];
                    A_WAKE_GRANT: wake_size        <= req_wdata[15:0];
                    A_ONU_SELECT: onu_select       <= req_wdata[7:0];
                    default:      onu_select       <= onu_select;
                endcase
            end

            if (write_now && req_addr == A_CTRL && pm_en && !req_wdata[0]) begin
                sweep_active <= 1'b1;
                sweep_onu    <= 8'd0;
            end else if (write_now && req_addr == A_CTRL && req_wdata[0]) begin
                sweep_active <= 1'b0;
            end else if (sweep_active && !force_valid) begin
                sweep_onu <= sweep_onu + 8'd1;
                if (sweep_onu == ONUS - 1) begin
                    sweep_active <= 1'b0;
                end
            end
        end
    end

    // a register write has priority over the sweep
    assign fw_valid  = force_valid || sweep_active;
    assign fw_onu    = force_valid ? force_onu : sweep_onu;
    assign fw_logged = force_valid;

endmodule
