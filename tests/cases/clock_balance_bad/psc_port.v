module psc_port (clk, d, q);
    input clk;
    input d;
    output q;

    SDFHx1_ASAP7_75t_R state (.CLK(clk), .D(d), .SE(d), .SI(d), .QN(q));
endmodule
