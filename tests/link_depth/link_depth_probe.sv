module link_depth_probe (
  input wire       clk,
  input wire       rst_n,
  input wire [3:0] depth
);

  int bound;
  int most;
  realtime most_at;

  initial begin
    bound = 6;
    void'($value$plusargs("link_bound=%d", bound));
    most = 0;
    most_at = 0;
  end

  always @(posedge clk) begin
    if (rst_n && depth > most) begin
      most = depth;
      most_at = $realtime;
    end
  end

  final begin
    if (most > bound) $display("link_depth %m: most %0d queued writes at %0.1f ns, over the bound of %0d", most, most_at, bound);
    else $display("link_depth %m: most %0d queued writes at %0.1f ns, bound %0d", most, most_at, bound);
  end

endmodule

bind hold_queue link_depth_probe u_link_depth_probe (
  .clk   (clk),
  .rst_n (rst_n),
  .depth (link_depth)
);
