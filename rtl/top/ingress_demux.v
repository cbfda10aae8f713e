module ingress_demux (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         enable,

    input  wire         tm_valid,
    output wire         tm_ready,
    input  wire [63:0]  tm_data,
    input  wire [1:0]   tm_port,
    input  wire [7:0]   tm_onu,
    input  wire         tm_sof,
    input  wire         tm_eof,
    input  wire [2:0]   tm_bytes,

    output wire [3:0]   in_valid,
    input  wire [3:0]   in_ready,
    output wire [255:0] in_data,
    output wire [31:0]  in_onu,
    output wire [3:0]   in_sof,
    output wire [3:0]   in_eof,
    output wire [11:0]  in_bytes
);

    localparam WORD = 77;

    wire            bus_valid;
    wire [1:0]      bus_port;
    wire [WORD-1:0] bus_word;
    wire [3:0]      demux_ready;
    wire            bus_ready;

    // pin register
    skid_buffer #(
        .WIDTH (WORD + 2)
    ) u_pin (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .enable        (enable),
        .up_valid      (tm_valid),
        .up_data       ({tm_port, tm_onu, tm_sof, tm_eof, tm_bytes, tm_data}),
        .up_ready      (tm_ready),
        .up_ready_next (),
        .down_valid    (bus_valid),
        .down_data     ({bus_port, bus_word}),
        .down_ready    (bus_ready)
    );

    assign bus_ready = demux_ready[bus_port];

    // demux register above each partition
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_demux
            localparam [1:0] INDEX = port;

            skid_buffer #(
                .WIDTH (WORD)
            ) u_demux (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .enable        (1'b1),
                .up_valid      (bus_valid & (bus_port == INDEX)),
                .up_data       (bus_word),
                .up_ready      (demux_ready[port]),
                .up_ready_next (),
                .down_valid    (in_valid[port]),
                .down_data     ({in_onu[8*port +: 8], in_sof[port], in_eof[port], in_bytes[3*port +: 3], in_data[64*port +: 64]}),
                .down_ready    (in_ready[port])
            );
        end
    endgenerate

endmodule
