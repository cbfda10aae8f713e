module chain_queue_probe (
  input wire clk,
  input wire rst_n,
  input wire push,
  input wire pop,
  input wire writeback
);

  int bound;
  int places;
  int most;
  int written_back;
  realtime most_at;

  initial begin
    bound = 40;
    void'($value$plusargs("chain_bound=%d", bound));
    places = 0;
    most = 0;
    written_back = 0;
    most_at = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      places = 0;
    end else begin
      places = places + push - pop;
      if (places > most) begin
        most = places;
        most_at = $realtime;
      end
      if (writeback) written_back++;
    end
  end

  final begin
    if (most > bound || written_back > 0)
      $display("chain_queue %m: most %0d places at %0.1f ns, %0d written back, over the bound of %0d", most, most_at, written_back, bound);
    else
      $display("chain_queue %m: most %0d places at %0.1f ns, %0d written back, bound %0d", most, most_at, written_back, bound);
  end

endmodule

bind egress_path chain_queue_probe u_chain_queue_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .push      (queue_push),
  .pop       (queue_pop),
  .writeback (writeback_valid)
);
