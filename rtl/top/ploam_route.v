module ploam_route (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         enable,

    input  wire         ploam_in_valid,
    output wire         ploam_in_ready,
    input  wire [31:0]  ploam_in_data,
    output wire         ploam_out_valid,
    input  wire         ploam_out_ready,
    output wire [31:0]  ploam_out_data,

    output wire [3:0]   pli_valid,
    input  wire [3:0]   pli_ready,
    output wire [31:0]  pli_data,
    input  wire [3:0]   plo_valid,
    output wire [3:0]   plo_ready,
    input  wire [127:0] plo_data
);

    wire event_valid;
    wire event_ready;

    // events in, one register to the addressed partition
    skid_buffer #(
        .WIDTH (32)
    ) u_event_in (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .enable        (enable),
        .up_valid      (ploam_in_valid),
        .up_data       (ploam_in_data),
        .up_ready      (ploam_in_ready),
        .up_ready_next (),
        .down_valid    (event_valid),
        .down_data     (pli_data),
        .down_ready    (event_ready)
    );

    assign pli_valid[0] = event_valid & (pli_data[31:30] == 2'd0);
    assign pli_valid[1] = event_valid & (pli_data[31:30] == 2'd1);
    assign pli_valid[2] = event_valid & (pli_data[31:30] == 2'd2);
    assign pli_valid[3] = event_valid & (pli_data[31:30] == 2'd3);
    assign event_ready = pli_ready[pli_data[31:30]];

    // messages out, tagged with the port
    port_merge #(
        .WIDTH (30)
    ) u_message_out (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .enable    (enable),
        .in_valid  (plo_valid),
        .in_data   ({plo_data[125:96], plo_data[93:64], plo_data[61:32], plo_data[29:0]}),
        .in_ready  (plo_ready),
        .out_valid (ploam_out_valid),
        .out_port  (ploam_out_data[31:30]),
        .out_data  (ploam_out_data[29:0]),
        .out_ready (ploam_out_ready)
    );

endmodule
