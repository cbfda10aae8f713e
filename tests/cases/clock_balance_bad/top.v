// the top's registers sit behind eight buffers and the partitions take the clock straight from the
// pin, while the partition's own register is on its clock pin, so the partitions are clocked about
// 200 ps ahead of the top's registers: check_clock_balance must fail on it
module psc_top (clk, d, q);
    input clk;
    input d;
    output q;
    wire [8:0] tree;
    wire stage;

    assign tree[0] = clk;
    BUFx2_ASAP7_75t_R level1 (.A(tree[0]), .Y(tree[1]));
    BUFx2_ASAP7_75t_R level2 (.A(tree[1]), .Y(tree[2]));
    BUFx2_ASAP7_75t_R level3 (.A(tree[2]), .Y(tree[3]));
    BUFx2_ASAP7_75t_R level4 (.A(tree[3]), .Y(tree[4]));
    BUFx2_ASAP7_75t_R level5 (.A(tree[4]), .Y(tree[5]));
    BUFx2_ASAP7_75t_R level6 (.A(tree[5]), .Y(tree[6]));
    BUFx2_ASAP7_75t_R level7 (.A(tree[6]), .Y(tree[7]));
    BUFx2_ASAP7_75t_R level8 (.A(tree[7]), .Y(tree[8]));
    SDFHx1_ASAP7_75t_R first (.CLK(tree[8]), .D(d), .SE(d), .SI(d), .QN(stage));
    SDFHx1_ASAP7_75t_R second (.CLK(tree[8]), .D(stage), .SE(d), .SI(d), .QN(q));
    psc_port u_port0 (.clk(clk));
    psc_port u_port1 (.clk(clk));
    psc_port u_port2 (.clk(clk));
    psc_port u_port3 (.clk(clk));
endmodule
