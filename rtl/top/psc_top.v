module psc_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pclk,
    input  wire        presetn,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        tm_valid,
    output wire        tm_ready,
    input  wire [63:0] tm_data,
    input  wire [1:0]  tm_port,
    input  wire [7:0]  tm_onu,
    input  wire        tm_sof,
    input  wire        tm_eof,
    input  wire [2:0]  tm_bytes,

    output wire        tm_xoff_valid,
    input  wire        tm_xoff_ready,
    output wire [1:0]  tm_xoff_port,
    output wire [7:0]  tm_xoff_onu,
    output wire        tm_xoff_stop,

    input  wire        ploam_in_valid,
    output wire        ploam_in_ready,
    input  wire [31:0] ploam_in_data,
    output wire        ploam_out_valid,
    input  wire        ploam_out_ready,
    output wire [31:0] ploam_out_data,

    output wire        fr0_valid,
    input  wire        fr0_ready,
    output wire [63:0] fr0_data,
    output wire [7:0]  fr0_onu,
    output wire        fr0_sof,
    output wire        fr0_eof,
    output wire [2:0]  fr0_bytes,
    input  wire        dba0_valid,
    output wire        dba0_ready,
    input  wire [63:0] dba0_grant,
    output wire        bwm0_valid,
    input  wire        bwm0_ready,
    output wire [63:0] bwm0_grant,

    output wire        fr1_valid,
    input  wire        fr1_ready,
    output wire [63:0] fr1_data,
    output wire [7:0]  fr1_onu,
    output wire        fr1_sof,
    output wire        fr1_eof,
    output wire [2:0]  fr1_bytes,
    input  wire        dba1_valid,
    output wire        dba1_ready,
    input  wire [63:0] dba1_grant,
    output wire        bwm1_valid,
    input  wire        bwm1_ready,
    output wire [63:0] bwm1_grant,

    output wire        fr2_valid,
    input  wire        fr2_ready,
    output wire [63:0] fr2_data,
    output wire [7:0]  fr2_onu,
    output wire        fr2_sof,
    output wire        fr2_eof,
    output wire [2:0]  fr2_bytes,
    input  wire        dba2_valid,
    output wire        dba2_ready,
    input  wire [63:0] dba2_grant,
    output wire        bwm2_valid,
    input  wire        bwm2_ready,
    output wire [63:0] bwm2_grant,

    output wire        fr3_valid,
    input  wire        fr3_ready,
    output wire [63:0] fr3_data,
    output wire [7:0]  fr3_onu,
    output wire        fr3_sof,
    output wire        fr3_eof,
    output wire [2:0]  fr3_bytes,
    input  wire        dba3_valid,
    output wire        dba3_ready,
    input  wire [63:0] dba3_grant,
    output wire        bwm3_valid,
    input  wire        bwm3_ready,
    output wire [63:0] bwm3_grant,

    input  wire        scan_en,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    wire         core_reset_sync_n;
    reg          core_rst_n;
    reg  [3:0]   port_reset_n;
    wire         apb_rst_n;
    wire         core_ready;

    wire [3:0]   in_valid;
    wire [3:0]   in_ready;
    wire [255:0] in_data;
    wire [31:0]  in_onu;
    wire [3:0]   in_sof;
    wire [3:0]   in_eof;
    wire [11:0]  in_bytes;
    wire [3:0]   xoff_valid;
    wire [3:0]   xoff_ready;
    wire [31:0]  xoff_onu;
    wire [3:0]   xoff_stop;
    wire [3:0]   pli_valid;
    wire [3:0]   pli_ready;
    wire [31:0]  pli_data;
    wire [3:0]   plo_valid;
    wire [3:0]   plo_ready;
    wire [127:0] plo_data;
    wire [3:0]   cfg_valid;
    wire [3:0]   cfg_ready;
    wire [3:0]   cfg_rvalid;
    wire [127:0] cfg_rdata;
    wire [63:0]  st_count;
    wire [47:0]  st_bytes_in;
    wire [47:0]  st_bytes_out;
    wire [3:0]   st_valid;
    wire [3:0]   st_ready;
    wire [31:0]  st_onu;
    wire [15:0]  st_state;
    wire [7:0]   st_cause;
    wire [3:0]   port_tick;
    wire [63:0]  port_count;
    wire [23:0]  port_scan;
    wire [3:0]   dba_ready;

    wire         launch;
    wire         finish;
    wire         apb_ack;
    wire         apb_core_busy;
    wire [31:0]  done_rdata;
    wire         done_performed;
    wire         core_request;
    wire [9:0]   core_addr;
    wire         core_write;
    wire [31:0]  core_wdata;
    wire         core_response;
    wire [31:0]  core_response_rdata;

    wire         period_write;
    wire [16:0]  frame_period;
    wire [15:0]  frame_count;
    wire         stat_read;
    wire [8:0]   stat_addr;
    wire         stat_rvalid;
    wire [63:0]  stat_rdata;
    wire         log_read;
    wire [7:0]   log_addr;
    wire         log_rvalid;
    wire [31:0]  log_rdata;
    wire [31:0]  log_count;
    wire         sweep_done;

    wire         frames_ce;
    wire         frames_we;
    wire [7:0]   frames_addr;
    wire [63:0]  frames_wdata;
    wire [63:0]  frames_rdata;
    wire         bytes_ce;
    wire         bytes_we;
    wire [7:0]   bytes_addr;
    wire [63:0]  bytes_wdata;
    wire [63:0]  bytes_rdata;
    wire         log_ce;
    wire         log_we;
    wire [7:0]   log_ram_addr;
    wire [31:0]  log_wdata;
    wire [31:0]  log_ram_rdata;

    // resets
    reset_sync u_core_reset_sync (
        .clk         (clk),
        .rst_n_async (rst_n),
        .rst_n_sync  (core_reset_sync_n)
    );

    reset_sync u_apb_reset_sync (
        .clk         (pclk),
        .rst_n_async (presetn),
        .rst_n_sync  (apb_rst_n)
    );

    // two stages to each partition, the first of which also resets the top
    always @(posedge clk) begin
        core_rst_n <= core_reset_sync_n;
        port_reset_n <= {4{core_rst_n}};
    end

    // registers and their crossing
    apb_slave u_apb_slave (
        .pclk           (pclk),
        .apb_rst_n      (apb_rst_n),
        .apb_psel       (apb_psel),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr[11:2]),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .launch         (launch),
        .finish         (finish),
        .ack            (apb_ack),
        .core_busy      (apb_core_busy),
        .done_rdata     (done_rdata),
        .done_performed (done_performed)
    );

    apb_cdc u_apb_cdc (
        .pclk                (pclk),
        .apb_rst_n           (apb_rst_n),
        .launch              (launch),
        .finish              (finish),
        .launch_addr         (apb_paddr[11:2]),
        .launch_write        (apb_pwrite),
        .launch_wdata        (apb_pwdata),
        .apb_ack             (apb_ack),
        .apb_core_busy       (apb_core_busy),
        .done_rdata          (done_rdata),
        .done_performed      (done_performed),
        .clk                 (clk),
        .core_rst_n          (core_rst_n),
        .scan_en             (scan_en),
        .core_ready          (core_ready),
        .core_request        (core_request),
        .core_addr           (core_addr),
        .core_write          (core_write),
        .core_wdata          (core_wdata),
        .core_response       (core_response),
        .core_response_rdata (core_response_rdata)
    );

    reg_file u_reg_file (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .request        (core_request),
        .request_addr   (core_addr),
        .request_write  (core_write),
        .request_wdata  (core_wdata[8:0]),
        .response       (core_response),
        .response_rdata (core_response_rdata),
        .period_write   (period_write),
        .frame_period   (frame_period),
        .frame_count    (frame_count),
        .stat_read      (stat_read),
        .stat_addr      (stat_addr),
        .stat_rvalid    (stat_rvalid),
        .stat_rdata     (stat_rdata),
        .log_read       (log_read),
        .log_addr       (log_addr),
        .log_rvalid     (log_rvalid),
        .log_rdata      (log_rdata),
        .log_count      (log_count),
        .cfg_valid      (cfg_valid),
        .cfg_ready      (cfg_ready),
        .cfg_rvalid     (cfg_rvalid),
        .cfg_rdata      (cfg_rdata),
        .sweep_done     (sweep_done),
        .port_in_ready  (in_ready),
        .core_ready     (core_ready)
    );

    // frame timing
    frame_timer u_frame_timer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .run          (core_ready),
        .period_write (period_write),
        .period_wdata (core_wdata[16:0]),
        .frame_period (frame_period),
        .frame_count  (frame_count),
        .port_tick    (port_tick),
        .port_count   (port_count)
    );

    // traffic manager, xon and xoff, PLOAM
    ingress_demux u_ingress_demux (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .enable   (core_ready),
        .tm_valid (tm_valid),
        .tm_ready (tm_ready),
        .tm_data  (tm_data),
        .tm_port  (tm_port),
        .tm_onu   (tm_onu),
        .tm_sof   (tm_sof),
        .tm_eof   (tm_eof),
        .tm_bytes (tm_bytes),
        .in_valid (in_valid),
        .in_ready (in_ready),
        .in_data  (in_data),
        .in_onu   (in_onu),
        .in_sof   (in_sof),
        .in_eof   (in_eof),
        .in_bytes (in_bytes)
    );

    xoff_merge u_xoff_merge (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .enable        (core_ready),
        .xoff_valid    (xoff_valid),
        .xoff_ready    (xoff_ready),
        .xoff_onu      (xoff_onu),
        .xoff_stop     (xoff_stop),
        .tm_xoff_valid (tm_xoff_valid),
        .tm_xoff_ready (tm_xoff_ready),
        .tm_xoff_port  (tm_xoff_port),
        .tm_xoff_onu   (tm_xoff_onu),
        .tm_xoff_stop  (tm_xoff_stop)
    );

    ploam_route u_ploam_route (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .enable          (core_ready),
        .ploam_in_valid  (ploam_in_valid),
        .ploam_in_ready  (ploam_in_ready),
        .ploam_in_data   (ploam_in_data),
        .ploam_out_valid (ploam_out_valid),
        .ploam_out_ready (ploam_out_ready),
        .ploam_out_data  (ploam_out_data),
        .pli_valid       (pli_valid),
        .pli_ready       (pli_ready),
        .pli_data        (pli_data),
        .plo_valid       (plo_valid),
        .plo_ready       (plo_ready),
        .plo_data        (plo_data)
    );

    // statistics and event log
    stats_pipe u_stats_pipe (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .enable        (core_ready),
        .st_count      (st_count),
        .st_bytes_in   (st_bytes_in),
        .st_bytes_out  (st_bytes_out),
        .st_valid      (st_valid),
        .st_ready      (st_ready),
        .st_onu        (st_onu),
        .st_state      (st_state),
        .st_cause      (st_cause),
        .frame_count   (port_count[15:0]),
        .stat_read     (stat_read),
        .stat_addr     (stat_addr),
        .stat_rvalid   (stat_rvalid),
        .stat_rdata    (stat_rdata),
        .log_read      (log_read),
        .log_addr      (log_addr),
        .log_rvalid    (log_rvalid),
        .log_rdata     (log_rdata),
        .log_count     (log_count),
        .sweep_done    (sweep_done),
        .frames_ce     (frames_ce),
        .frames_we     (frames_we),
        .frames_addr   (frames_addr),
        .frames_wdata  (frames_wdata),
        .frames_rdata  (frames_rdata),
        .bytes_ce      (bytes_ce),
        .bytes_we      (bytes_we),
        .bytes_addr    (bytes_addr),
        .bytes_wdata   (bytes_wdata),
        .bytes_rdata   (bytes_rdata),
        .log_ce        (log_ce),
        .log_we        (log_we),
        .log_ram_addr  (log_ram_addr),
        .log_wdata     (log_wdata),
        .log_ram_rdata (log_ram_rdata)
    );

    sram_256x64 u_counter_ram0 (
        .clk   (clk),
        .ce    (frames_ce),
        .we    (frames_we),
        .addr  (frames_addr),
        .wdata (frames_wdata),
        .rdata (frames_rdata)
    );

    sram_256x64 u_counter_ram1 (
        .clk   (clk),
        .ce    (bytes_ce),
        .we    (bytes_we),
        .addr  (bytes_addr),
        .wdata (bytes_wdata),
        .rdata (bytes_rdata)
    );

    sram_256x32 u_event_log (
        .clk   (clk),
        .ce    (log_ce),
        .we    (log_we),
        .addr  (log_ram_addr),
        .wdata (log_wdata),
        .rdata (log_ram_rdata)
    );

    // the partitions end their sweep before the counter RAMs are clear, so the DBA handshake waits for core ready
    assign dba0_ready = dba_ready[0] & core_ready;
    assign dba1_ready = dba_ready[1] & core_ready;
    assign dba2_ready = dba_ready[2] & core_ready;
    assign dba3_ready = dba_ready[3] & core_ready;

    // scan: chain 8 and the top segments are stitched after synthesis
    assign scan_out[8] = 1'b0;

    // partitions
    psc_port u_port0 (
        .clk          (clk),
        .rst_n        (port_reset_n[0]),
        .in_valid     (in_valid[0]),
        .in_ready     (in_ready[0]),
        .in_data      (in_data[63:0]),
        .in_onu       (in_onu[7:0]),
        .in_sof       (in_sof[0]),
        .in_eof       (in_eof[0]),
        .in_bytes     (in_bytes[2:0]),
        .xoff_valid   (xoff_valid[0]),
        .xoff_ready   (xoff_ready[0]),
        .xoff_onu     (xoff_onu[7:0]),
        .xoff_stop    (xoff_stop[0]),
        .pli_valid    (pli_valid[0]),
        .pli_ready    (pli_ready[0]),
        .pli_data     (pli_data),
        .plo_valid    (plo_valid[0]),
        .plo_ready    (plo_ready[0]),
        .plo_data     (plo_data[31:0]),
        .cfg_valid    (cfg_valid[0]),
        .cfg_ready    (cfg_ready[0]),
        .cfg_write    (core_write),
        .cfg_addr     (core_addr[5:0]),
        .cfg_wdata    (core_wdata),
        .cfg_rvalid   (cfg_rvalid[0]),
        .cfg_rdata    (cfg_rdata[31:0]),
        .st_count     (st_count[15:0]),
        .st_bytes_in  (st_bytes_in[11:0]),
        .st_bytes_out (st_bytes_out[11:0]),
        .st_valid     (st_valid[0]),
        .st_ready     (st_ready[0]),
        .st_onu       (st_onu[7:0]),
        .st_state     (st_state[3:0]),
        .st_cause     (st_cause[1:0]),
        .frame_tick   (port_tick[0]),
        .frame_count  (port_count[15:0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:0]),
        .scan_out     (port_scan[7:0]),
        .fr_valid     (fr0_valid),
        .fr_ready     (fr0_ready),
        .fr_data      (fr0_data),
        .fr_onu       (fr0_onu),
        .fr_sof       (fr0_sof),
        .fr_eof       (fr0_eof),
        .fr_bytes     (fr0_bytes),
        .dba_valid    (dba0_valid & core_ready),
        .dba_ready    (dba_ready[0]),
        .dba_grant    (dba0_grant),
        .bwm_valid    (bwm0_valid),
        .bwm_ready    (bwm0_ready),
        .bwm_grant    (bwm0_grant)
    );

    psc_port u_port1 (
        .clk          (clk),
        .rst_n        (port_reset_n[1]),
        .in_valid     (in_valid[1]),
        .in_ready     (in_ready[1]),
        .in_data      (in_data[127:64]),
        .in_onu       (in_onu[15:8]),
        .in_sof       (in_sof[1]),
        .in_eof       (in_eof[1]),
        .in_bytes     (in_bytes[5:3]),
        .xoff_valid   (xoff_valid[1]),
        .xoff_ready   (xoff_ready[1]),
        .xoff_onu     (xoff_onu[15:8]),
        .xoff_stop    (xoff_stop[1]),
        .pli_valid    (pli_valid[1]),
        .pli_ready    (pli_ready[1]),
        .pli_data     (pli_data),
        .plo_valid    (plo_valid[1]),
        .plo_ready    (plo_ready[1]),
        .plo_data     (plo_data[63:32]),
        .cfg_valid    (cfg_valid[1]),
        .cfg_ready    (cfg_ready[1]),
        .cfg_write    (core_write),
        .cfg_addr     (core_addr[5:0]),
        .cfg_wdata    (core_wdata),
        .cfg_rvalid   (cfg_rvalid[1]),
        .cfg_rdata    (cfg_rdata[63:32]),
        .st_count     (st_count[31:16]),
        .st_bytes_in  (st_bytes_in[23:12]),
        .st_bytes_out (st_bytes_out[23:12]),
        .st_valid     (st_valid[1]),
        .st_ready     (st_ready[1]),
        .st_onu       (st_onu[15:8]),
        .st_state     (st_state[7:4]),
        .st_cause     (st_cause[3:2]),
        .frame_tick   (port_tick[1]),
        .frame_count  (port_count[31:16]),
        .scan_en      (scan_en),
        .scan_in      (port_scan[7:0]),
        .scan_out     (port_scan[15:8]),
        .fr_valid     (fr1_valid),
        .fr_ready     (fr1_ready),
        .fr_data      (fr1_data),
        .fr_onu       (fr1_onu),
        .fr_sof       (fr1_sof),
        .fr_eof       (fr1_eof),
        .fr_bytes     (fr1_bytes),
        .dba_valid    (dba1_valid & core_ready),
        .dba_ready    (dba_ready[1]),
        .dba_grant    (dba1_grant),
        .bwm_valid    (bwm1_valid),
        .bwm_ready    (bwm1_ready),
        .bwm_grant    (bwm1_grant)
    );

    psc_port u_port2 (
        .clk          (clk),
        .rst_n        (port_reset_n[2]),
        .in_valid     (in_valid[2]),
        .in_ready     (in_ready[2]),
        .in_data      (in_data[191:128]),
        .in_onu       (in_onu[23:16]),
        .in_sof       (in_sof[2]),
        .in_eof       (in_eof[2]),
        .in_bytes     (in_bytes[8:6]),
        .xoff_valid   (xoff_valid[2]),
        .xoff_ready   (xoff_ready[2]),
        .xoff_onu     (xoff_onu[23:16]),
        .xoff_stop    (xoff_stop[2]),
        .pli_valid    (pli_valid[2]),
        .pli_ready    (pli_ready[2]),
        .pli_data     (pli_data),
        .plo_valid    (plo_valid[2]),
        .plo_ready    (plo_ready[2]),
        .plo_data     (plo_data[95:64]),
        .cfg_valid    (cfg_valid[2]),
        .cfg_ready    (cfg_ready[2]),
        .cfg_write    (core_write),
        .cfg_addr     (core_addr[5:0]),
        .cfg_wdata    (core_wdata),
        .cfg_rvalid   (cfg_rvalid[2]),
        .cfg_rdata    (cfg_rdata[95:64]),
        .st_count     (st_count[47:32]),
        .st_bytes_in  (st_bytes_in[35:24]),
        .st_bytes_out (st_bytes_out[35:24]),
        .st_valid     (st_valid[2]),
        .st_ready     (st_ready[2]),
        .st_onu       (st_onu[23:16]),
        .st_state     (st_state[11:8]),
        .st_cause     (st_cause[5:4]),
        .frame_tick   (port_tick[2]),
        .frame_count  (port_count[47:32]),
        .scan_en      (scan_en),
        .scan_in      (port_scan[15:8]),
        .scan_out     (port_scan[23:16]),
        .fr_valid     (fr2_valid),
        .fr_ready     (fr2_ready),
        .fr_data      (fr2_data),
        .fr_onu       (fr2_onu),
        .fr_sof       (fr2_sof),
        .fr_eof       (fr2_eof),
        .fr_bytes     (fr2_bytes),
        .dba_valid    (dba2_valid & core_ready),
        .dba_ready    (dba_ready[2]),
        .dba_grant    (dba2_grant),
        .bwm_valid    (bwm2_valid),
        .bwm_ready    (bwm2_ready),
        .bwm_grant    (bwm2_grant)
    );

    psc_port u_port3 (
        .clk          (clk),
        .rst_n        (port_reset_n[3]),
        .in_valid     (in_valid[3]),
        .in_ready     (in_ready[3]),
        .in_data      (in_data[255:192]),
        .in_onu       (in_onu[31:24]),
        .in_sof       (in_sof[3]),
        .in_eof       (in_eof[3]),
        .in_bytes     (in_bytes[11:9]),
        .xoff_valid   (xoff_valid[3]),
        .xoff_ready   (xoff_ready[3]),
        .xoff_onu     (xoff_onu[31:24]),
        .xoff_stop    (xoff_stop[3]),
        .pli_valid    (pli_valid[3]),
        .pli_ready    (pli_ready[3]),
        .pli_data     (pli_data),
        .plo_valid    (plo_valid[3]),
        .plo_ready    (plo_ready[3]),
        .plo_data     (plo_data[127:96]),
        .cfg_valid    (cfg_valid[3]),
        .cfg_ready    (cfg_ready[3]),
        .cfg_write    (core_write),
        .cfg_addr     (core_addr[5:0]),
        .cfg_wdata    (core_wdata),
        .cfg_rvalid   (cfg_rvalid[3]),
        .cfg_rdata    (cfg_rdata[127:96]),
        .st_count     (st_count[63:48]),
        .st_bytes_in  (st_bytes_in[47:36]),
        .st_bytes_out (st_bytes_out[47:36]),
        .st_valid     (st_valid[3]),
        .st_ready     (st_ready[3]),
        .st_onu       (st_onu[31:24]),
        .st_state     (st_state[15:12]),
        .st_cause     (st_cause[7:6]),
        .frame_tick   (port_tick[3]),
        .frame_count  (port_count[63:48]),
        .scan_en      (scan_en),
        .scan_in      (port_scan[23:16]),
        .scan_out     (scan_out[7:0]),
        .fr_valid     (fr3_valid),
        .fr_ready     (fr3_ready),
        .fr_data      (fr3_data),
        .fr_onu       (fr3_onu),
        .fr_sof       (fr3_sof),
        .fr_eof       (fr3_eof),
        .fr_bytes     (fr3_bytes),
        .dba_valid    (dba3_valid & core_ready),
        .dba_ready    (dba_ready[3]),
        .dba_grant    (dba3_grant),
        .bwm_valid    (bwm3_valid),
        .bwm_ready    (bwm3_ready),
        .bwm_grant    (bwm3_grant)
    );

endmodule
