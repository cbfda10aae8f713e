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

    // messages out, tagged with the port; a partition sends only Sleep_Allow, so the merge
    // carries the ONU and the value, and the type and zero fields are formed here
    wire [7:0] message_onu;
    wire       message_value;

    port_merge #(
        .WIDTH (9)
    ) u_message_out (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .enable    (enable),
        .in_valid  (plo_valid),
        .in_data   ({plo_data[125:118], plo_data[96], plo_data[93:86], plo_data[64],
                     plo_data[61:54], plo_data[32], plo_data[29:22], plo_data[0]}),
        .in_ready  (plo_ready),
        .out_valid (ploam_out_valid),
        .out_port  (ploam_out_data[31:30]),
        .out_data  ({message_onu, message_value}),
        .out_ready (ploam_out_ready)
    );

    assign ploam_out_data[29:0] = {message_onu, 4'd2, 17'd0, message_value};

endmodule
