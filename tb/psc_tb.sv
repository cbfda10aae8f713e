`timescale 1ns / 1ps

module psc_tb;

  import psc_model_pkg::*;

  typedef struct {
    int port;
    int onu;
    logic [63:0] data;
    bit sof;
    bit eof;
    int bytes;
  } tm_word_t;

  // run selection
  string test_name;
  int seed;
  real clk_period;
  real pclk_offset;
  int onus_arg;

  psc_model model;
  rng_c rng;

  // clocks
  logic clk;
  logic pclk;

  initial begin
    clk = 1'b0;
    clk_period = 1.2987;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  realtime pclk_base;
  bit pclk_restart;

  initial begin
    pclk = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    pclk_offset = 0.37 + 0.731 * (seed % 13);
    pclk_restart = 1'b0;
    #(pclk_offset);
    forever begin
      #5.0 pclk = ~pclk;
      // a restart holds pclk low from the next falling edge to its new offset from pclk_base
      if (pclk_restart && !pclk) begin
        pclk_restart = 1'b0;
        #(pclk_base + pclk_offset - $realtime);
      end
    end
  end

  // DUT inputs
  logic rst_n;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic tm_valid;
  wire tm_ready;
  logic [63:0] tm_data;
  logic [1:0] tm_port;
  logic [7:0] tm_onu;
  logic tm_sof;
  logic tm_eof;
  logic [2:0] tm_bytes;

  wire tm_xoff_valid;
  logic tm_xoff_ready;
  wire [1:0] tm_xoff_port;
  wire [7:0] tm_xoff_onu;
  wire tm_xoff_stop;

  logic ploam_in_valid;
  wire ploam_in_ready;
  logic [31:0] ploam_in_data;
  wire ploam_out_valid;
  logic ploam_out_ready;
  wire [31:0] ploam_out_data;

  wire fr_valid[4];
  logic fr_ready[4];
  wire [63:0] fr_data[4];
  wire [7:0] fr_onu[4];
  wire fr_sof[4];
  wire fr_eof[4];
  wire [2:0] fr_bytes[4];

  logic dba_valid[4];
  wire dba_ready[4];
  logic [63:0] dba_grant[4];

  wire bwm_valid[4];
  logic bwm_ready[4];
  wire [63:0] bwm_grant[4];

  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  psc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .tm_valid        (tm_valid),
    .tm_ready        (tm_ready),
    .tm_data         (tm_data),
    .tm_port         (tm_port),
    .tm_onu          (tm_onu),
    .tm_sof          (tm_sof),
    .tm_eof          (tm_eof),
    .tm_bytes        (tm_bytes),
    .tm_xoff_valid   (tm_xoff_valid),
    .tm_xoff_ready   (tm_xoff_ready),
    .tm_xoff_port    (tm_xoff_port),
    .tm_xoff_onu     (tm_xoff_onu),
    .tm_xoff_stop    (tm_xoff_stop),
    .ploam_in_valid  (ploam_in_valid),
    .ploam_in_ready  (ploam_in_ready),
    .ploam_in_data   (ploam_in_data),
    .ploam_out_valid (ploam_out_valid),
    .ploam_out_ready (ploam_out_ready),
    .ploam_out_data  (ploam_out_data),
    .fr0_valid       (fr_valid[0]),
    .fr0_ready       (fr_ready[0]),
    .fr0_data        (fr_data[0]),
    .fr0_onu         (fr_onu[0]),
    .fr0_sof         (fr_sof[0]),
    .fr0_eof         (fr_eof[0]),
    .fr0_bytes       (fr_bytes[0]),
    .fr1_valid       (fr_valid[1]),
    .fr1_ready       (fr_ready[1]),
    .fr1_data        (fr_data[1]),
    .fr1_onu         (fr_onu[1]),
    .fr1_sof         (fr_sof[1]),
    .fr1_eof         (fr_eof[1]),
    .fr1_bytes       (fr_bytes[1]),
    .fr2_valid       (fr_valid[2]),
    .fr2_ready       (fr_ready[2]),
    .fr2_data        (fr_data[2]),
    .fr2_onu         (fr_onu[2]),
    .fr2_sof         (fr_sof[2]),
    .fr2_eof         (fr_eof[2]),
    .fr2_bytes       (fr_bytes[2]),
    .fr3_valid       (fr_valid[3]),
    .fr3_ready       (fr_ready[3]),
    .fr3_data        (fr_data[3]),
    .fr3_onu         (fr_onu[3]),
    .fr3_sof         (fr_sof[3]),
    .fr3_eof         (fr_eof[3]),
    .fr3_bytes       (fr_bytes[3]),
    .dba0_valid      (dba_valid[0]),
    .dba0_ready      (dba_ready[0]),
    .dba0_grant      (dba_grant[0]),
    .dba1_valid      (dba_valid[1]),
    .dba1_ready      (dba_ready[1]),
    .dba1_grant      (dba_grant[1]),
    .dba2_valid      (dba_valid[2]),
    .dba2_ready      (dba_ready[2]),
    .dba2_grant      (dba_grant[2]),
    .dba3_valid      (dba_valid[3]),
    .dba3_ready      (dba_ready[3]),
    .dba3_grant      (dba_grant[3]),
    .bwm0_valid      (bwm_valid[0]),
    .bwm0_ready      (bwm_ready[0]),
    .bwm0_grant      (bwm_grant[0]),
    .bwm1_valid      (bwm_valid[1]),
    .bwm1_ready      (bwm_ready[1]),
    .bwm1_grant      (bwm_grant[1]),
    .bwm2_valid      (bwm_valid[2]),
    .bwm2_ready      (bwm_ready[2]),
    .bwm2_grant      (bwm_grant[2]),
    .bwm3_valid      (bwm_valid[3]),
    .bwm3_ready      (bwm_ready[3]),
    .bwm3_grant      (bwm_grant[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // bench state
  longint cyc;
  int onus;
  int frame_serial[4];
  int grant_serial;
  tm_word_t port_words[4][$];
  logic [63:0] dba_q[4][$];
  logic [31:0] ploam_q[$];

  int tm_rate;
  int tm_prefer;
  int dba_rate[4];
  bit dba_auto[4];
  int grant_pool[4][$];
  int grant_out_of_range_pct;
  int fr_ready_pct[4];
  int bwm_ready_pct[4];
  int ploam_out_ready_pct;
  int xoff_ready_pct;
  longint fr_stall_until[4];
  longint bwm_stall_until[4];
  longint ploam_out_stall_until;
  longint xoff_stall_until;

  bit tm_busy;
  bit dba_busy[4];
  bit ploam_busy;

  // reset tracking
  bit core_down;
  bit core_live;
  longint t_rst_fall;
  longint t_rst_rise;
  longint t_live;
  bit live_checked;
  bit dba_live[4];
  bit bwm_ready_prev[4];
  longint last_activity;
  longint ploam_taken_t[4][256];
  int xon_seen[4][256];
  int xon_count[4];
  int resets_seen;

  // output stability
  bit bwm_wait[4];
  logic [63:0] bwm_held[4];
  longint bwm_first[4];
  bit fr_wait[4];
  logic [79:0] fr_held[4];
  bit xoff_wait;
  logic [10:0] xoff_held;
  bit plo_wait;
  logic [31:0] plo_held;

  // APB
  bit apb_busy;
  longint apb_t_start;
  longint apb_t_end;
  longint apb_t_setup_end;
  bit apb_expect_reset;
  realtime apb_end_time;

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    inputs_idle();
  end

  task automatic inputs_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    tm_valid = 1'b0;
    tm_data = '0;
    tm_port = '0;
    tm_onu = '0;
    tm_sof = 1'b0;
    tm_eof = 1'b0;
    tm_bytes = '0;
    tm_xoff_ready = 1'b1;
    ploam_in_valid = 1'b0;
    ploam_in_data = '0;
    ploam_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    for (int p = 0; p < 4; p++) begin
      fr_ready[p] = 1'b1;
      dba_valid[p] = 1'b0;
      dba_grant[p] = '0;
      bwm_ready[p] = 1'b1;
    end
  endtask

  // drivers

  function automatic bit any_port_words();
    for (int p = 0; p < 4; p++) if (port_words[p].size() > 0) return 1;
    return 0;
  endfunction

  always @(posedge clk) begin : tm_driver
    if (tm_busy && tm_ready) tm_busy = 1'b0;
    if (!tm_busy) begin
      automatic int start = rng.range(0, 3);
      automatic int pick = -1;
      if (rng.chance(tm_rate)) begin
        if (tm_prefer >= 0 && port_words[tm_prefer].size() > 0) pick = tm_prefer;
        for (int i = 0; i < 4; i++) begin
          automatic int p = (start + i) % 4;
          if (pick < 0 && port_words[p].size() > 0) pick = p;
        end
      end
      if (pick >= 0) begin
        automatic tm_word_t w = port_words[pick].pop_front();
        tm_busy = 1'b1;
        tm_valid <= 1'b1;
        tm_data <= w.data;
        tm_port <= 2'(w.port);
        tm_onu <= w.sof ? 8'(w.onu) : 8'(rng.range(0, 255));
        tm_sof <= w.sof;
        tm_eof <= w.eof;
        tm_bytes <= w.eof ? 3'(w.bytes) : 3'(rng.range(0, 7));
      end else begin
        tm_valid <= 1'b0;
      end
    end
  end

  function automatic logic [63:0] make_grant(int p, int o);
    logic [63:0] g;
    g[31:0] = 32'(rng.next64());
    g[63:32] = 32'(rng.next64());
    g[63:56] = 8'(o);
    g[39:16] = 24'(grant_serial);
    g[7] = 1'b0;
    grant_serial++;
    return g;
  endfunction

  function automatic int pick_grant_onu(int p);
    if (rng.chance(grant_out_of_range_pct)) return rng.range(onus, 255);
    if (grant_pool[p].size() == 0) return rng.range(0, onus - 1);
    return grant_pool[p][rng.range(0, grant_pool[p].size() - 1)];
  endfunction

  always @(posedge clk) begin : dba_driver
    for (int p = 0; p < 4; p++) begin
      if (dba_busy[p] && dba_ready[p]) dba_busy[p] = 1'b0;
      if (!dba_busy[p]) begin
        if (dba_q[p].size() > 0) begin
          dba_busy[p] = 1'b1;
          dba_valid[p] <= 1'b1;
          dba_grant[p] <= dba_q[p].pop_front();
        end else if (dba_auto[p] && rng.chance(dba_rate[p])) begin
          dba_busy[p] = 1'b1;
          dba_valid[p] <= 1'b1;
          dba_grant[p] <= make_grant(p, pick_grant_onu(p));
        end else begin
          dba_valid[p] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin : ploam_driver
    if (ploam_busy && ploam_in_ready) ploam_busy = 1'b0;
    if (!ploam_busy) begin
      if (ploam_q.size() > 0) begin
        ploam_busy = 1'b1;
        ploam_in_valid <= 1'b1;
        ploam_in_data <= ploam_q.pop_front();
      end else begin
        ploam_in_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin : ready_driver
    for (int p = 0; p < 4; p++) begin
      fr_ready[p] <= cyc < fr_stall_until[p] ? 1'b0 : rng.chance(fr_ready_pct[p]);
      bwm_ready[p] <= cyc < bwm_stall_until[p] ? 1'b0 : rng.chance(bwm_ready_pct[p]);
    end
    ploam_out_ready <= cyc < ploam_out_stall_until ? 1'b0 : rng.chance(ploam_out_ready_pct);
    tm_xoff_ready <= cyc < xoff_stall_until ? 1'b0 : rng.chance(xoff_ready_pct);
  end

  // monitor

  function automatic bit core_outputs_quiet();
    bit q = !tm_ready && !tm_xoff_valid && !ploam_in_ready && !ploam_out_valid;
    for (int p = 0; p < 4; p++) q = q && !dba_ready[p] && !bwm_valid[p] && !fr_valid[p];
    return q;
  endfunction

  always @(posedge clk) begin : monitor
    bit judge;
    cyc++;
    model.now = cyc;

    // core reset
    if (!rst_n) begin
      if (!core_down) begin
        core_down = 1'b1;
        core_live = 1'b0;
        live_checked = 1'b0;
        t_rst_fall = cyc;
        resets_seen++;
        model.core_reset();
        for (int p = 0; p < 4; p++) begin
          dba_live[p] = 1'b0;
          bwm_wait[p] = 1'b0;
          fr_wait[p] = 1'b0;
          xon_count[p] = 0;
          for (int o = 0; o < 256; o++) xon_seen[p][o] = 0;
        end
        xoff_wait = 1'b0;
        plo_wait = 1'b0;
      end
    end else if (core_down) begin
      core_down = 1'b0;
      t_rst_rise = cyc;
    end

    if (core_down && cyc >= t_rst_fall + 4 && (tm_valid && tm_ready || ploam_in_valid && ploam_in_ready || tm_xoff_valid && tm_xoff_ready || ploam_out_valid && ploam_out_ready))
      model.fail($sformatf("a transfer taken in the %0dth clk edge after rst_n fell", cyc - t_rst_fall + 1));
    for (int p = 0; p < 4; p++) begin
      if (core_down && cyc >= t_rst_fall + 4 && (dba_valid[p] && dba_ready[p] || bwm_valid[p] && bwm_ready[p] || fr_valid[p] && fr_ready[p]))
        model.fail($sformatf("port %0d: a transfer taken in the %0dth clk edge after rst_n fell", p, cyc - t_rst_fall + 1));
    end
    if (cyc > t_rst_fall + 8 && !core_live) begin
      if (!core_outputs_quiet()) begin
        if (core_down || cyc < t_rst_rise + 2) model.fail("a port accepts or offers a transfer while the core is in reset");
        else begin
          core_live = 1'b1;
          t_live = cyc;
          $display("cycle %0d: core ports live %0d cycles after reset release", cyc, cyc - t_rst_rise);
        end
      end
    end
    if (!core_down && !live_checked && cyc == t_rst_rise + 321 && resets_seen > 0) begin
      live_checked = 1'b1;
      if (!tm_ready || !ploam_in_ready) model.fail($sformatf("tm_ready %0d ploam_in_ready %0d 320 cycles after reset release", tm_ready, ploam_in_ready));
      for (int p = 0; p < 4; p++) if (!dba_ready[p] && bwm_ready_prev[p]) model.fail($sformatf("dba%0d_ready low 320 cycles after reset release", p));
    end
    judge = core_live && !core_down;

    if (judge) begin
      // ticks first, then what came in, then what went out
      for (int p = 0; p < 4; p++) if (model.tick_known[p] && cyc == model.next_tick[p]) model.tick(p);

      if (tm_valid && tm_ready) begin
        model.ingress(tm_port, tm_onu, tm_data, tm_sof, tm_eof, tm_bytes);
        last_activity = cyc;
      end
      if (ploam_in_valid && ploam_in_ready) begin
        model.ploam_in(ploam_in_data);
        ploam_taken_t[ploam_in_data[31:30]][ploam_in_data[29:22]] = cyc;
        last_activity = cyc;
      end
      for (int p = 0; p < 4; p++) begin
        if (dba_valid[p] && dba_ready[p]) begin
          model.dba_in(p, dba_grant[p]);
          last_activity = cyc;
        end
      end

      for (int p = 0; p < 4; p++) begin
        if (bwm_wait[p] && (!bwm_valid[p] || bwm_grant[p] !== bwm_held[p]))
          model.fail($sformatf("bwm%0d: grant %h withdrawn or changed before it was taken", p, bwm_held[p]));
        if (bwm_valid[p]) begin
          if (!bwm_wait[p]) bwm_first[p] = cyc;
          if (bwm_ready[p]) begin
            model.bwm_out(p, bwm_grant[p], bwm_first[p]);
            bwm_wait[p] = 1'b0;
            last_activity = cyc;
          end else begin
            bwm_wait[p] = 1'b1;
            bwm_held[p] = bwm_grant[p];
          end
        end else begin
          bwm_wait[p] = 1'b0;
        end

        if (fr_wait[p] && (!fr_valid[p] || {fr_data[p], fr_onu[p], fr_sof[p], fr_eof[p], fr_bytes[p]} !== fr_held[p][76:0]))
          model.fail($sformatf("fr%0d: word withdrawn or changed before it was taken", p));
        if (fr_valid[p] && fr_ready[p]) begin
          model.egress(p, fr_onu[p], fr_data[p], fr_sof[p], fr_eof[p], fr_bytes[p], 1'b1);
          fr_wait[p] = 1'b0;
          last_activity = cyc;
        end else if (fr_valid[p]) begin
          fr_wait[p] = 1'b1;
          fr_held[p] = {3'b0, fr_data[p], fr_onu[p], fr_sof[p], fr_eof[p], fr_bytes[p]};
        end else begin
          fr_wait[p] = 1'b0;
        end

        if (dba_live[p] && bwm_ready_prev[p] && !dba_ready[p])
          model.fail($sformatf("dba%0d_ready low after a cycle with bwm%0d_ready high", p, p));
        if (dba_ready[p]) dba_live[p] = 1'b1;
      end

      if (xoff_wait && (!tm_xoff_valid || {tm_xoff_port, tm_xoff_onu, tm_xoff_stop} !== xoff_held))
        model.fail("tm_xoff: message withdrawn or changed before it was taken");
      if (tm_xoff_valid && tm_xoff_ready) begin
        if (!tm_xoff_stop && xon_seen[tm_xoff_port][tm_xoff_onu] == 0) begin
          xon_seen[tm_xoff_port][tm_xoff_onu] = 1;
          xon_count[tm_xoff_port]++;
        end
        model.xoff_out(tm_xoff_port, tm_xoff_onu, tm_xoff_stop);
        xoff_wait = 1'b0;
        last_activity = cyc;
      end else begin
        xoff_wait = tm_xoff_valid;
        xoff_held = {tm_xoff_port, tm_xoff_onu, tm_xoff_stop};
      end

      if (plo_wait && (!ploam_out_valid || ploam_out_data !== plo_held))
        model.fail("ploam_out: message withdrawn or changed before it was taken");
      if (ploam_out_valid && ploam_out_ready) begin
        model.ploam_out(ploam_out_data);
        plo_wait = 1'b0;
        last_activity = cyc;
      end else begin
        plo_wait = ploam_out_valid;
        plo_held = ploam_out_data;
      end

      model.ploam_out_ready(ploam_out_ready);
      for (int p = 0; p < 4; p++) begin
        model.tick_check(p, 1'b1);
        model.cycle(p, fr_ready[p], fr_valid[p] && fr_ready[p], tm_valid && tm_port == p, tm_valid && tm_ready && tm_port == p,
                    dba_valid[p], dba_valid[p] && dba_ready[p], bwm_ready[p]);
      end
    end

    for (int p = 0; p < 4; p++) bwm_ready_prev[p] = bwm_ready[p];
  end

  // APB master

  // defined core registers; ID, STATUS and undefined addresses are answered in the pclk domain
  function automatic bit core_register(int addr);
    int a = addr & 12'hffc;
    if (a == 12'h010 || a == 12'h014 || a == 12'h020 || a == 12'h024 || a == 12'h028) return 1;
    if (a == 12'h030 || a == 12'h034 || a == 12'h038) return 1;
    return a >= 12'h100 && a < 12'h500 && (a & 12'h0ff) <= 12'h02c;
  endfunction

  // one access; returns 0 if presetn cut it off
  task automatic apb_access(input bit write, input int addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    int waits;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    done = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    // back to back with the access that has just ended, as APB allows
    if ($realtime != apb_end_time) @(posedge pclk);
    while (!presetn) @(posedge pclk);
    #1.0;
    apb_t_start = cyc;
    model.now = cyc;
    if (write && core_live) model.reg_write_begin(addr, wdata);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = 12'(addr);
    apb_pwdata = write ? wdata : 32'(rng.next64());
    @(posedge pclk);
    apb_t_setup_end = cyc;
    #1.0;
    waits = 0;
    if (presetn) begin
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) break;
        if (apb_pready) begin
          done = 1'b1;
          break;
        end
        waits++;
        if (waits > 200) begin
          model.fail($sformatf("APB access to %h: no pready after 200 pclk cycles", addr));
          break;
        end
      end
    end
    if (done) begin
      rdata = apb_prdata;
      slverr = apb_pslverr;
    end
    apb_t_end = cyc;
    model.now = cyc;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (done) check_slverr(addr, slverr, waits);
    if (write && done && !slverr) model.reg_write_end(addr, wdata, apb_t_setup_end, apb_t_end);
    apb_end_time = $realtime;
    apb_busy = 1'b0;
  endtask

  // pslverr only where the core was in reset or sweeping during the access, never for pclk registers
  function automatic void check_slverr(int addr, bit slverr, int waits);
    bit down_all = core_down || (!core_live && t_rst_fall <= apb_t_start);
    bit up_all = core_live && t_live < apb_t_start - 40 && t_rst_fall < t_live;
    if (!core_register(addr)) begin
      if (slverr) model.fail($sformatf("APB access to %h (pclk domain) ended with pslverr", addr));
      if (waits != 0) model.fail($sformatf("APB access to %h (pclk domain) took %0d wait states, expected none", addr, waits));
      return;
    end
    if (!slverr && up_all && (waits < 3 || waits > 5)) model.fail($sformatf("APB access to core register %h took %0d wait states, expected 3 to 5", addr, waits));
    if (slverr && up_all) model.fail($sformatf("APB access to %h ended with pslverr while the core was running", addr));
    if (!slverr && down_all && apb_t_start > t_rst_fall + 40) model.fail($sformatf("APB access to %h during core reset ended without pslverr", addr));
    if (slverr && waits > 4 && down_all && apb_t_start > t_rst_fall + 40) model.fail($sformatf("APB access to %h during core reset waited %0d pclk cycles", addr, waits));
  endfunction

  task automatic reg_write(int addr, logic [31:0] d);
    logic [31:0] r;
    bit e;
    bit ok;
    apb_access(1'b1, addr, d, r, e, ok);
    if (!ok) model.fail($sformatf("APB write to %h cut off", addr));
    else if (e && !apb_expect_reset) model.fail($sformatf("APB write to %h ended with pslverr", addr));
  endtask

  task automatic reg_read(int addr, output logic [31:0] d);
    bit e;
    bit ok;
    apb_access(1'b0, addr, 32'h0, d, e, ok);
    if (!ok) model.fail($sformatf("APB read of %h cut off", addr));
    else if (e && !apb_expect_reset) model.fail($sformatf("APB read of %h ended with pslverr", addr));
  endtask

  task automatic reg_check(int addr);
    logic [31:0] d;
    reg_read(addr, d);
    model.check_read(addr, d, apb_t_start, apb_t_end);
  endtask

  function automatic int port_reg(int p, int off);
    return 12'h100 * (p + 1) + off;
  endfunction

  // helpers

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_phase(int p, int lo, int hi);
    int guard = 0;
    while (!(model.tick_known[p] && cyc - model.last_tick[p] >= lo && cyc - model.last_tick[p] <= hi)) begin
      @(posedge clk);
      guard++;
      if (guard > 4 * model.period_now + 1000) begin
        model.fail($sformatf("port %0d: frame phase %0d to %0d never reached", p, lo, hi));
        return;
      end
    end
  endtask

  task automatic wait_quiet(int n, int limit);
    longint t0 = cyc;
    while (cyc - last_activity < n) begin
      @(posedge clk);
      if (cyc - t0 > limit) begin
        model.fail($sformatf("interfaces still busy %0d cycles after the sources stopped", limit));
        return;
      end
    end
  endtask

  function automatic logic [31:0] ploam_word(int p, int o, int typ, int arg);
    logic [31:0] d;
    d[31:30] = 2'(p);
    d[29:22] = 8'(o);
    d[21:18] = 4'(typ);
    d[17:0] = 18'(arg);
    return d;
  endfunction

  task automatic ploam_send(int p, int o, int activity);
    ploam_q.push_back(ploam_word(p, o, 1, activity));
  endtask

  task automatic ploam_drain();
    while (ploam_q.size() > 0 || ploam_busy) @(posedge clk);
  endtask

  // words of one frame into the port's source queue
  function automatic int queue_frame(int p, int o, int nbytes);
    int nwords = (nbytes + 7) / 8;
    int serial = frame_serial[p];
    frame_serial[p]++;
    for (int k = 0; k < nwords; k++) begin
      tm_word_t w;
      w.port = p;
      w.onu = o;
      w.data = {32'(rng.next64()), 32'(rng.next64())};
      if (k == 0) w.data[63:32] = {2'(p), 8'(o), 22'(serial)};
      w.sof = k == 0;
      w.eof = k == nwords - 1;
      w.bytes = (nbytes - 1) % 8;
      port_words[p].push_back(w);
    end
    return serial;
  endfunction

  function automatic void queue_word(int p, int o, bit sof, bit eof, int bytes);
    tm_word_t w;
    w.port = p;
    w.onu = o;
    w.data = {32'(rng.next64()), 32'(rng.next64())};
    if (sof) begin
      w.data[63:32] = {2'(p), 8'(o), 22'(frame_serial[p])};
      frame_serial[p]++;
    end
    w.sof = sof;
    w.eof = eof;
    w.bytes = bytes;
    port_words[p].push_back(w);
  endfunction

  task automatic tm_drain();
    while (any_port_words() || tm_busy) @(posedge clk);
  endtask

  task automatic stop_sources();
    for (int p = 0; p < 4; p++) dba_auto[p] = 1'b0;
    tm_drain();
    ploam_drain();
    for (int p = 0; p < 4; p++) while (dba_q[p].size() > 0 || dba_busy[p]) @(posedge clk);
  endtask

  task automatic all_ready();
    for (int p = 0; p < 4; p++) begin
      fr_ready_pct[p] = 100;
      bwm_ready_pct[p] = 100;
      fr_stall_until[p] = 0;
      bwm_stall_until[p] = 0;
    end
    ploam_out_ready_pct = 100;
    xoff_ready_pct = 100;
    ploam_out_stall_until = 0;
    xoff_stall_until = 0;
  endtask

  // every ONU that is not awake is woken by a Sleep_Request(Awake), so that no timer runs on
  task automatic wake_all();
    int left;
    int guard = 0;
    do begin
      left = 0;
      for (int p = 0; p < 4; p++) begin
        for (int o = 0; o < onus; o++) begin
          onu_c x = model.u[p][o];
          if (x.lost || x.st == ST_AWAKE_FREE || x.st == ST_AWAKE_FORCED) continue;
          left++;
          if (model.ploam_safe(p, o, 0)) begin
            ploam_send(p, o, 0);
            ploam_drain();
          end
        end
      end
      wait_cycles(16);
      guard++;
    end while (left > 0 && guard < 400);
    if (left > 0) begin
      for (int p = 0; p < 4; p++) for (int o = 0; o < onus; o++) begin
        onu_c x = model.u[p][o];
        if (!x.lost && x.st != ST_AWAKE_FREE && x.st != ST_AWAKE_FORCED) $display("not woken: port %0d ONU %0d in %s", p, o, state_name(x.st));
      end
      model.fail($sformatf("%0d ONUs could not be woken", left));
    end
  endtask

  // sources stopped, outputs drained, then the model's end-of-phase checks
  task automatic settle(string where);
    int guard = 0;
    stop_sources();
    all_ready();
    wake_all();
    wait_quiet(300, 20000);
    while (!model.messages_settled() && guard < 4000) begin
      @(posedge clk);
      guard++;
    end
    wait_quiet(300, 20000);
    model.quiet_check(where);
  endtask

  // resets

  task automatic core_reset_pulse(int clk_cycles);
    rst_n = 1'b0;
    wait_cycles(clk_cycles);
    #(clk_period * 0.37);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_live();
    int guard = 0;
    while (!core_live) begin
      @(posedge clk);
      guard++;
      if (guard > 2000) begin
        model.fail("core never came out of reset");
        return;
      end
    end
  endtask

  task automatic wait_status_clear();
    logic [31:0] d;
    int guard = 0;
    forever begin
      reg_read(12'h004, d);
      if (d[31:1] != 0) model.fail($sformatf("STATUS read %h", d));
      if (d[0] == 1'b0) break;
      guard++;
      if (guard > 100) begin
        model.fail("STATUS never showed the core out of reset");
        break;
      end
    end
  endtask

  // every ONU of every port gets an xon after a core reset; the count gives ONUS
  task automatic wait_xon_flood();
    int guard = 0;
    int n;
    while (1) begin
      @(posedge clk);
      guard++;
      if (xon_count[0] >= 96 && xon_count[1] >= 96 && xon_count[2] >= 96 && xon_count[3] >= 96 && cyc - last_activity > 64) break;
      if (guard > 6000) break;
    end
    for (int p = 0; p < 4; p++) begin
      n = 0;
      while (n < 256 && xon_seen[p][n] != 0) n++;
      for (int o = n; o < 256; o++) if (xon_seen[p][o] != 0) model.fail($sformatf("port %0d: xon after reset for ONU %0d but not for ONU %0d", p, o, n));
      if (onus == 0) begin
        onus = n;
        if (n < 96 || n > 256) begin
          model.fail($sformatf("port %0d: xon after reset for %0d ONUs, expected ONUS of 96 to 256", p, n));
          onus = 128;
        end
        if (onus_arg != 0 && onus != onus_arg) model.fail($sformatf("ONUS %0d from the xon messages, %0d given", onus, onus_arg));
        model.onus = onus;
        $display("cycle %0d: ONUS = %0d", cyc, onus);
      end else if (n != onus) begin
        model.fail($sformatf("port %0d: xon after reset for ONUs 0 to %0d, expected 0 to %0d", p, n - 1, onus - 1));
      end
    end
  endtask

  task automatic power_up(int rst_clk_cycles, int preset_pclk_cycles);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(rng.range(100, 3000) * 0.001);
    fork
      begin
        repeat (preset_pclk_cycles) @(posedge pclk);
        #(1.3 + rng.range(0, 2000) * 0.001);
        presetn = 1'b1;
      end
      begin
        wait_cycles(rst_clk_cycles);
        #(clk_period * 0.29);
        rst_n = 1'b1;
      end
    join
  endtask

  // start of every run

  task automatic configure(int period, bit pm_on);
    wait_status_clear();
    reg_check(12'h000);
    reg_write(12'h010, period);
    model.period_change(period);
    for (int p = 0; p < 4; p++) if (pm_on) reg_write(port_reg(p, 12'h00), 32'h1);
  endtask

  task automatic wait_sleep_allow();
    int guard = 0;
    while (!(model.all_sleep_allow_on(0) && model.all_sleep_allow_on(1) && model.all_sleep_allow_on(2) && model.all_sleep_allow_on(3))) begin
      @(posedge clk);
      guard++;
      if (guard > 8000) begin
        model.fail("Sleep_Allow messages never all sent");
        return;
      end
    end
  endtask

  // each port's tick is placed by the wake-up grant of a lone expiry, 5 cycles after it
  task automatic calibrate(int calib_onu);
    int guard = 0;
    bit all;
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, 12'h1c), calib_onu);
      reg_write(port_reg(p, 12'h24), 1);
    end
    for (int p = 0; p < 4; p++) begin
      dba_auto[p] = 1'b0;
      model.calib_port_pending[p] = 1;
      ploam_send(p, calib_onu, 1);
    end
    ploam_drain();
    while (1) begin
      @(posedge clk);
      all = 1'b1;
      for (int p = 0; p < 4; p++) all = all && model.tick_known[p];
      if (all) break;
      guard++;
      if (guard > 3 * model.period_now + 200) begin
        model.fail("no wake-up grant from the calibration expiry within three frames");
        return;
      end
    end
    wait_cycles(20);
    wait_phase(0, model.period_now / 4, model.period_now / 2);
    begin
      logic [31:0] d;
      reg_read(12'h014, d);
      model.align_frame_count(d[15:0], apb_t_start);
    end
    // a second expiry, now predicted, checks the tick spacing
    wait_phase(0, 40, model.period_now / 2);
    for (int p = 0; p < 4; p++) ploam_send(p, calib_onu, 1);
    ploam_drain();
    wait_cycles(model.period_now + 40);
    for (int p = 0; p < 4; p++) begin
      if (model.u[p][calib_onu].st != ST_AWAKE_FREE) model.fail($sformatf("port %0d: calibration ONU %0d still %s a frame after its one-frame deadline", p, calib_onu, state_name(model.u[p][calib_onu].st)));
      reg_write(port_reg(p, 12'h24), 0);
    end
  endtask

  task automatic start_run(int period, bit pm_on);
    all_ready();
    tm_rate = 100;
    for (int p = 0; p < 4; p++) begin
      dba_rate[p] = 100;
      dba_auto[p] = 1'b0;
    end
    grant_out_of_range_pct = 0;
    power_up(64 + rng.range(0, 40), 5 + rng.range(0, 3));
    wait_core_live();
    wait_xon_flood();
    configure(period, pm_on);
    if (pm_on) wait_sleep_allow();
  endtask

  // statistics read-back

  task automatic stat_read(int ram, int row, bit with_high, output longint v);
    logic [31:0] lo;
    logic [31:0] hi;
    reg_write(12'h020, {ram[0], row[7:0]});
    reg_read(12'h024, lo);
    hi = 0;
    if (with_high) reg_read(12'h028, hi);
    v = {hi, lo};
  endtask

  task automatic check_counters(string where, bit with_high);
    longint v;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 16; k++) begin
        stat_read(0, 64 * p + k, with_high || k == 0, v);
        model.counter_check(p, k, 0, v, where);
      end
      for (int k = 0; k < 2; k++) begin
        stat_read(1, 64 * p + k, 1'b1, v);
        model.counter_check(p, k, 1, v, where);
      end
    end
  endtask

  task automatic read_log(int most, output logic [31:0] rows[$], output longint count);
    logic [31:0] d;
    longint n;
    rows.delete();
    reg_read(12'h030, d);
    count = d;
    n = count < most ? count : most;
    for (longint i = 0; i < n; i++) begin
      reg_write(12'h034, 32'((count - n + i) % 256));
      reg_read(12'h038, d);
      rows.push_back(d);
    end
  endtask


  // test helpers

  task automatic ploam_safe_send(int p, int o, int activity);
    int guard = 0;
    while (!model.ploam_safe(p, o, activity) || ploam_busy || ploam_q.size() > 0) begin
      @(posedge clk);
      guard++;
      if (guard > 3 * model.period_now) begin
        model.fail($sformatf("bench: no cycle found for a decidable Sleep_Request(%0d) to port %0d ONU %0d (state %s)", activity, p, o, state_name(model.u[p][o].st)));
        return;
      end
    end
    ploam_send(p, o, activity);
    ploam_drain();
  endtask

  // several events back to back; each must be decidable when it is queued
  task automatic ploam_burst(int ports[$], int onu_list[$], int activity);
    foreach (ports[i]) begin
      foreach (onu_list[k]) begin
        if (!model.ploam_safe(ports[i], onu_list[k], activity))
          model.fail($sformatf("bench: burst event for port %0d ONU %0d not decidable", ports[i], onu_list[k]));
        ploam_send(ports[i], onu_list[k], activity);
      end
    end
    ploam_drain();
  endtask

  task automatic wait_settled(int p, int o);
    int guard = 0;
    while (!model.settled(p, o, cyc - 1)) begin
      @(posedge clk);
      guard++;
      if (guard > 2000) begin
        model.fail($sformatf("bench: port %0d ONU %0d never settled", p, o));
        return;
      end
    end
  endtask

  task automatic expect_model_state(int p, int o, int st, string where);
    wait_settled(p, o);
    if (model.u[p][o].st != st)
      model.fail($sformatf("%s: port %0d ONU %0d in %s, the test expected %s", where, p, o, state_name(model.u[p][o].st), state_name(st)));
  endtask

  task automatic onu_state_check(int p, int o);
    reg_write(port_reg(p, 12'h1c), o);
    reg_check(port_reg(p, 12'h20));
  endtask

  task automatic port_drain(int p);
    int guard = 0;
    while (port_words[p].size() > 0 || (tm_busy && tm_port == p)) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) begin
        model.fail($sformatf("port %0d source never drained", p));
        return;
      end
    end
  endtask

  task automatic send_frame(int p, int o, int nbytes);
    void'(queue_frame(p, o, nbytes));
    port_drain(p);
  endtask

  task automatic wait_frames_out(int p, int o, int limit);
    int guard = 0;
    while (model.u[p][o].q.size() > 0 || model.u[p][o].eg_cur != null) begin
      @(posedge clk);
      guard++;
      if (guard > limit) begin
        model.fail($sformatf("port %0d ONU %0d frames still queued after %0d cycles (state %s)", p, o, limit, state_name(model.u[p][o].st)));
        return;
      end
    end
  endtask

  // tm_ready may fall only while a port has fewer than four cells free, where the port is the
  // word's on tm_ or that of a word still in the pin or demux registers; those hold at most the
  // last four words taken, since each is two entries deep. Frames shorter than 64 bytes, which
  // may also lower the ready, are never sent while the check is armed.
  bit ingress_watch;
  int ingress_stalls;
  bit ingress_stalled;
  int recent_ports[$];
  always @(posedge clk) begin
    if (ingress_watch && core_live && tm_valid && !tm_ready) begin
      int full_port;
      int in_use;
      string held;
      in_use = model.cells_in_use(tm_port);
      full_port = in_use >= CELLS - 3 ? int'(tm_port) : -1;
      held = "";
      foreach (recent_ports[i]) begin
        if (full_port < 0 && model.cells_in_use(recent_ports[i]) >= CELLS - 3) full_port = recent_ports[i];
        held = {held, $sformatf(" %0d (%0d in use)", recent_ports[i], model.cells_in_use(recent_ports[i]))};
      end
      ingress_stalls++;
      if (full_port < 0 && !ingress_stalled)
        model.fail($sformatf("tm_ready low for port %0d with %0d of its cells in use; ports of the last words taken:%s", tm_port, in_use, held));
      ingress_stalled = 1'b1;
    end else if (tm_ready) begin
      ingress_stalled = 1'b0;
    end
    if (tm_valid && tm_ready) begin
      recent_ports.push_back(tm_port);
      if (recent_ports.size() > 4) void'(recent_ports.pop_front());
    end
    if (!core_live) recent_ports.delete();
  end

  task automatic set_port_intervals(int p, int doze, int sleep, int watch, int alerted);
    reg_write(port_reg(p, 12'h04), doze);
    reg_write(port_reg(p, 12'h08), sleep);
    reg_write(port_reg(p, 12'h0c), watch);
    reg_write(port_reg(p, 12'h10), alerted);
  endtask

  task automatic check_counter_rows(string where, int p, int rows[$]);
    longint v;
    foreach (rows[i]) begin
      stat_read(0, 64 * p + rows[i], 1'b0, v);
      model.counter_check(p, rows[i], 0, v, where);
    end
  endtask

  // tests


  int sleepy_lo;
  int sleepy_hi;
  longint reserve_until[4][256];
  bit traffic_on;
  bit ploam_pause;
  int traffic_sleepy_pct;
  int run_cycles;

  function automatic bit onu_queued(int p, int o);
    foreach (port_words[p][i]) if (port_words[p][i].sof && port_words[p][i].onu == o) return 1;
    if (tm_busy && tm_port == p && tm_sof && tm_onu == o) return 1;
    return 0;
  endfunction

  // a frame of the ONU is coming in with enough words left that its queue cannot empty soon
  function automatic bit onu_mid_frame(int p, int o);
    int left = 0;
    frame_c f = model.in_cur[p];
    if (f == null) return 0;
    if (f.onu != o || f.drop != 0 || f.t_word.size() == 0) return 0;
    if (cyc - f.t_word[0] < W_INGRESS + 4) return 0;
    foreach (port_words[p][i]) begin
      if (port_words[p][i].sof) break;
      left++;
    end
    return left >= 10;
  endfunction

  // frame lengths: 0 the standard mix, 1 minimum frames only, 2 mostly long frames
  int length_mix;

  function automatic int pick_length();
    int r = rng.range(0, 99);
    if (length_mix == 1) return 64;
    if (length_mix == 2) begin
      if (r < 20) return 64;
      if (r < 35) return rng.range(65, 1518);
      return rng.range(1519, 2000);
    end
    if (r < 55) return 64;
    if (r < 75) return rng.range(65, 256);
    if (r < 95) return rng.range(257, 1518);
    return rng.range(1519, 2000);
  endfunction

  function automatic int pick_awake_onu();
    int o;
    do o = rng.range(0, onus - 1);
    while (o >= sleepy_lo && o <= sleepy_hi);
    return o;
  endfunction

  task automatic traffic_port(int p);
    while (traffic_on) begin
      if (port_words[p].size() < 12) begin
        int o;
        if (rng.chance(traffic_sleepy_pct)) o = rng.range(sleepy_lo, sleepy_hi);
        else o = pick_awake_onu();
        if (cyc >= reserve_until[p][o]) void'(queue_frame(p, o, pick_length()));
      end
      @(posedge clk);
    end
  endtask

  task automatic sleep_traffic(int gap_lo, int gap_hi);
    while (traffic_on) begin
      int p;
      int o;
      onu_c x;
      wait_cycles(rng.range(gap_lo, gap_hi));
      if (ploam_pause || ploam_q.size() > 0 || ploam_busy) continue;
      p = rng.range(0, 3);
      o = rng.range(sleepy_lo, sleepy_hi);
      x = model.u[p][o];
      if (x.st == ST_AWAKE_FREE) begin
        if (!onu_queued(p, o) && (x.q.size() == 0 || onu_mid_frame(p, o)) && model.ploam_safe(p, o, 1)) begin
          reserve_until[p][o] = cyc + 30;
          ploam_send(p, o, rng.range(1, 3));
        end
      end else if (is_low_power(x.st)) begin
        if (rng.chance(45) && model.ploam_safe(p, o, 0)) ploam_send(p, o, 0);
        else if (rng.chance(15) && model.ploam_safe(p, o, 1)) ploam_send(p, o, rng.range(1, 3));
      end else if (is_defer(x.st) || is_alerted(x.st)) begin
        if (rng.chance(40) && model.ploam_safe(p, o, 0)) ploam_send(p, o, 0);
      end
    end
  endtask

  // FORCE_WAKE early in a frame, so that the alerted deadline cannot straddle a tick
  task automatic force_wake_one(int p, int o);
    ploam_pause = 1'b1;
    ploam_drain();
    wait_phase(p, 40, model.period_now / 3);
    if (model.settled(p, o, cyc - 1) && (is_low_power(model.u[p][o].st) || is_defer(model.u[p][o].st)) && !model.u[p][o].lost)
      reg_write(port_reg(p, 12'h18), o);
    ploam_pause = 1'b0;
  endtask

  task automatic set_intervals(int doze, int sleep, int watch, int alerted);
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, 12'h04), doze);
      reg_write(port_reg(p, 12'h08), sleep);
      reg_write(port_reg(p, 12'h0c), watch);
      reg_write(port_reg(p, 12'h10), alerted);
    end
  endtask

  function automatic string rate_text(longint taken, longint offered);
    if (offered == 0) return "nan";
    return $sformatf("%0.6f", real'(taken) / real'(offered));
  endfunction

  // workload mixes
  typedef struct {
    int seed;
    string name;
    int cycles;
  } phase_t;

  int stall_gap_lo;
  int stall_gap_hi;
  int stall_len_lo;
  int stall_len_hi;
  int wake_gap_lo;
  int wake_gap_hi;
  int request_gap_lo;
  int request_gap_hi;

  task automatic set_mix(string name);
    length_mix = 0;
    traffic_sleepy_pct = 20;
    fr_ready_pct[0] = 100;
    fr_ready_pct[1] = 100;
    fr_ready_pct[2] = 95;
    fr_ready_pct[3] = 90;
    stall_gap_lo = 0;
    stall_gap_hi = 0;
    stall_len_lo = 0;
    stall_len_hi = 0;
    wake_gap_lo = 1500;
    wake_gap_hi = 3000;
    request_gap_lo = 8;
    request_gap_hi = 40;
    case (name)
      "standard": ;
      "minimum": begin
        length_mix = 1;
        traffic_sleepy_pct = 10;
        fr_ready_pct[2] = 100;
        fr_ready_pct[3] = 100;
        stall_gap_lo = 600;
        stall_gap_hi = 1200;
        stall_len_lo = 100;
        stall_len_hi = 300;
        wake_gap_lo = 900;
        wake_gap_hi = 1800;
      end
      "long": begin
        length_mix = 2;
        traffic_sleepy_pct = 35;
        fr_ready_pct[0] = 90;
        fr_ready_pct[1] = 100;
        fr_ready_pct[2] = 100;
        fr_ready_pct[3] = 95;
        stall_gap_lo = 800;
        stall_gap_hi = 1600;
        stall_len_lo = 50;
        stall_len_hi = 200;
        wake_gap_lo = 500;
        wake_gap_hi = 1000;
        request_gap_lo = 4;
        request_gap_hi = 20;
      end
      default: model.fail($sformatf("bench: unknown workload mix %s", name));
    endcase
  endtask

  // framer stalls short enough that the ingress never fills a port's cells
  task automatic framer_stalls();
    while (traffic_on) begin
      int p;
      wait_cycles(rng.range(stall_gap_lo, stall_gap_hi));
      p = rng.range(0, 3);
      if (traffic_on) fr_stall_until[p] = cyc + rng.range(stall_len_lo, stall_len_hi);
    end
  endtask

  // a later phase starts as a run of its own seed would from time 0: both resets low, clk just
  // past a falling edge, pclk at that seed's offset, and the bench, rng and model fresh
  task automatic restart_as(int phase_seed);
    realtime t_fall;
    realtime step;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(80);
    @(negedge clk);
    t_fall = $realtime;
    @(negedge clk);
    step = $realtime - t_fall;
    pclk_base = $realtime + 20 * step;
    pclk_offset = 0.37 + 0.731 * (phase_seed % 13);
    pclk_restart = 1'b1;
    repeat (20) @(negedge clk);
    if ($realtime - pclk_base > 0.0005 || pclk_base - $realtime > 0.0005) model.fail("bench: workload phase started off the clk edge");
    carry_results();
    seed = phase_seed;
    inputs_idle();
    bench_init();
  endtask

  task automatic workload_phase(phase_t phase, output real ing, output real gr, output real eg);
    real r;
    longint t_end;
    start_run(1024, 1'b1);
    calibrate(0);
    set_intervals(2, 3, 4, 2);
    sleepy_lo = 8;
    sleepy_hi = 39;
    set_mix(phase.name);
    ploam_out_ready_pct = 90;
    xoff_ready_pct = 90;
    grant_out_of_range_pct = 1;
    for (int p = 0; p < 4; p++) begin
      dba_rate[p] = 100;
      dba_auto[p] = 1'b1;
      grant_pool[p].delete();
    end
    traffic_on = 1'b1;
    for (int p = 0; p < 4; p++) begin
      automatic int pp = p;
      fork
        traffic_port(pp);
      join_none
    end
    fork
      sleep_traffic(request_gap_lo, request_gap_hi);
    join_none
    if (stall_gap_hi > 0) begin
      fork
        framer_stalls();
      join_none
    end
    wait_cycles(200);
    $display("cycle %0d: workload phase seed %0d, %s mix, for %0d cycles", cyc, phase.seed, phase.name, phase.cycles);
    ingress_watch = 1'b1;
    model.measure_reset();
    model.measure = 1'b1;
    t_end = cyc + phase.cycles;
    while (cyc < t_end) begin
      int p = rng.range(0, 3);
      int o = rng.range(sleepy_lo, sleepy_hi);
      wait_cycles(rng.range(wake_gap_lo, wake_gap_hi));
      for (int k = 0; k < 32 && !is_low_power(model.u[p][o].st); k++) o = rng.range(sleepy_lo, sleepy_hi);
      if (is_low_power(model.u[p][o].st) && cyc < t_end - 500) force_wake_one(p, o);
    end
    model.measure = 1'b0;
    traffic_on = 1'b0;
    settle("workload");
    ingress_watch = 1'b0;
    ing = 2.0;
    gr = 2.0;
    eg = 2.0;
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: ingress %0d/%0d grants %0d/%0d egress %0d/%0d", p, model.in_taken[p], model.in_offered[p],
               model.gr_taken[p], model.gr_offered[p], model.eg_taken[p], model.eg_offered[p]);
      r = model.in_offered[p] == 0 ? 0.0 : real'(model.in_taken[p]) / real'(model.in_offered[p]);
      if (r < ing) ing = r;
      r = model.gr_offered[p] == 0 ? 0.0 : real'(model.gr_taken[p]) / real'(model.gr_offered[p]);
      if (r < gr) gr = r;
      r = model.eg_offered[p] == 0 ? 1.0 : real'(model.eg_taken[p]) / real'(model.eg_offered[p]);
      if (r < eg) eg = r;
    end
    $display("phase seed %0d %s: ingress_rate %0.6f grant_rate %0.6f egress_rate %0.6f", phase.seed, phase.name, ing, gr, eg);
  endtask

  // the run's own seed first, from time 0; the others each from a fresh reset
  task automatic test_workload();
    phase_t phases[$];
    real ing;
    real gr;
    real eg;
    real least_ing = 2.0;
    real least_gr = 2.0;
    real least_eg = 2.0;
    int wakes = 0;
    int rows[$] = '{C_FRAME_IN, C_FRAME_OUT, C_DROP_CAP, C_WAKES};
    string first_mix = "long";
    int first_cycles = 5000;
    void'($value$plusargs("mix=%s", first_mix));
    void'($value$plusargs("cycles=%d", first_cycles));
    phases.push_back('{seed, first_mix, first_cycles});
    phases.push_back('{4, "standard", 12000});
    phases.push_back('{21, "minimum", 4000});
    foreach (phases[i]) begin
      if (i > 0) restart_as(phases[i].seed);
      workload_phase(phases[i], ing, gr, eg);
      // the whole counter map once, the main rows in later phases
      if (i == 0) check_counters("workload", 1'b0);
      else for (int p = 0; p < 4; p++) check_counter_rows("workload", p, rows);
      wakes += model.wake_latency_samples;
      if (ing < least_ing) least_ing = ing;
      if (gr < least_gr) least_gr = gr;
      if (eg < least_eg) least_eg = eg;
    end
    if (wakes == 0) model.fail("workload: no wake latency was measured");
    $display("FIGURE ingress_rate %0.6f", least_ing);
    $display("FIGURE grant_rate %0.6f", least_gr);
    $display("FIGURE egress_rate %0.6f", least_eg);
  endtask



  task automatic wait_messages_settled();
    int guard = 0;
    while (!model.messages_settled() && guard < 6000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 6000) model.fail("bench: Sleep_Allow and xoff messages still pending after 6000 cycles");
  endtask

  task automatic wait_wake_grant(int p, int o, longint after, int limit);
    int guard = 0;
    while (model.u[p][o].wg_first_valid_t < after) begin
      @(posedge clk);
      guard++;
      if (guard > limit) begin
        model.fail($sformatf("port %0d ONU %0d: no wake-up grant within %0d cycles", p, o, limit));
        return;
      end
    end
  endtask

  task automatic read_onu_state(int p, int o, output logic [31:0] d);
    reg_write(port_reg(p, 12'h1c), o);
    reg_read(port_reg(p, 12'h20), d);
    model.check_read(port_reg(p, 12'h20), d, apb_t_start, apb_t_end);
  endtask

  // counts words leaving each port, for tests that time an event against the egress
  int fr_words[4];
  always @(posedge clk) for (int p = 0; p < 4; p++) if (fr_valid[p] && fr_ready[p]) fr_words[p]++;

  // timer wakes of the last ONU behind same-tick expiries, wakes during long cut-through
  // frames, forced wakes by register and by PM_EN
  task automatic test_wake();
    int ports[$];
    int first[$];
    int others[$];
    start_run(600, 1'b1);
    calibrate(0);
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, 12'h04), 2);
      reg_write(port_reg(p, 12'h08), 40);
    end
    for (int p = 0; p < 4; p++) begin
      grant_pool[p] = '{onus - 1, 1, 2, 3, 20, 21, 22, 60};
      dba_rate[p] = 30;
      dba_auto[p] = 1'b1;
    end

    // same-tick expiries: the last ONU holds cells and must expire first
    ports = '{0, 1, 2, 3};
    first = '{1, 2, 3, 4, 5, 6, onus - 1};
    wait_phase(0, 40, 120);
    ploam_burst(ports, first, 1);
    wait_cycles(30);
    for (int p = 0; p < 4; p++) begin
      void'(queue_frame(p, onus - 1, 64));
      void'(queue_frame(p, onus - 1, 1518));
    end
    tm_drain();
    wait_cycles(2 * model.period_now + 100);
    for (int p = 0; p < 4; p++) begin
      wait_frames_out(p, onus - 1, 2000);
      expect_model_state(p, onus - 1, ST_AWAKE_FREE, "timer wake of the last ONU");
    end

    // a wake while a 1518-byte frame of another ONU is cut through, at several offsets
    for (int c = 0; c < 8; c++) begin
      int p = c % 4;
      int o = 10 + c;
      int offsets[8] = '{-3, -1, 0, 1, 2, 5, 30, 120};
      int start;
      ploam_safe_send(p, o, 2);
      wait_cycles(20);
      void'(queue_frame(p, o, 64 + 8 * c));
      port_drain(p);
      wait_cycles(20);
      if (offsets[c] <= 2) begin
        // the long frame's first word is taken offsets[c] cycles after the wake
        while (!model.ploam_safe(p, o, 0)) @(posedge clk);
        if (offsets[c] < 0) begin
          void'(queue_frame(p, 30 + c, 1518));
          wait_cycles(-offsets[c]);
          ploam_send(p, o, 0);
        end else begin
          ploam_send(p, o, 0);
          wait_cycles(offsets[c]);
          void'(queue_frame(p, 30 + c, 1518));
        end
      end else begin
        start = fr_words[p];
        void'(queue_frame(p, 30 + c, 1518));
        while (fr_words[p] - start < offsets[c]) @(posedge clk);
        ploam_safe_send(p, o, 0);
      end
      port_drain(p);
      wait_frames_out(p, o, 1000);
      wait_frames_out(p, 30 + c, 1000);
    end

    // a wake while the dozing ONU's held frame is still coming in, with gaps between its words:
    // the words already stored leave at once and the rest follow as they arrive
    for (int p = 0; p < 4; p++) begin
      int o = 50 + p;
      int guard = 0;
      ploam_safe_send(p, o, 1);
      wait_cycles(20);
      tm_rate = 50;
      void'(queue_frame(p, o, 1518));
      while (!(model.in_cur[p] != null && model.in_cur[p].onu == o && model.in_cur[p].words.size() >= 30 + 20 * p) && guard < 2000) begin
        @(posedge clk);
        guard++;
      end
      while (!model.ploam_safe(p, o, 0)) @(posedge clk);
      ploam_send(p, o, 0);
      port_drain(p);
      tm_rate = 100;
      wait_frames_out(p, o, 1000);
    end

    // forced wake by FORCE_WAKE, then by clearing PM_EN
    for (int p = 0; p < 4; p++) begin
      ploam_safe_send(p, 40, 2);
      ploam_safe_send(p, 41, 3);
    end
    wait_cycles(20);
    for (int p = 0; p < 4; p++) begin
      void'(queue_frame(p, 40, 200));
      void'(queue_frame(p, 41, 72));
    end
    tm_drain();
    wait_cycles(30);
    for (int p = 0; p < 2; p++) force_wake_one(p, 40);
    wait_phase(2, 40, 150);
    reg_write(port_reg(2, 12'h00), 0);
    wait_phase(3, 40, 150);
    reg_write(port_reg(3, 12'h00), 0);
    wait_cycles(200);
    for (int p = 0; p < 2; p++) wait_frames_out(p, 40, 1000);
    for (int p = 2; p < 4; p++) begin
      wait_frames_out(p, 40, 1000);
      wait_frames_out(p, 41, 1000);
      reg_write(port_reg(p, 12'h00), 1);
    end
    for (int p = 0; p < 4; p++) begin
      onu_state_check(p, 40);
      onu_state_check(p, 41);
    end
    settle("wake");
    log_check("wake", 16);
    if (model.forced_latency_max > 0) $display("forced wakes: first held word at most %0d cycles after the access ended", model.forced_latency_max);
    first = '{C_WAKES, C_EXPIRIES, C_WAKE_GRANT, C_PLOAM_BAD, C_FRAME_OUT};
    for (int p = 0; p < 4; p++) begin
      longint v;
      check_counter_rows("wake", p, first);
      stat_read(1, 64 * p + C_FRAME_OUT, 1'b1, v);
      model.counter_check(p, C_FRAME_OUT, 1, v, "wake");
    end
    for (int p = 0; p < 2; p++) wake_before_new_frame(p);
    settle("new frame of a woken ONU");
  endtask

  // eight dozing ONUs with held frames are woken back to back and get their first held cells in
  // index order; a frame of the last of them starts after its wake, so it is not held, and it is
  // still coming in when that ONU's held frames are read: it must leave once, after them
  task automatic wake_before_new_frame(int p);
    int onu_list[$] = '{20, 21, 22, 23, 24, 25, 26, 27};
    int last = onu_list[onu_list.size() - 1];
    foreach (onu_list[i]) ploam_safe_send(p, onu_list[i], 1);
    wait_cycles(30);
    foreach (onu_list[i]) begin
      void'(queue_frame(p, onu_list[i], 100));
      void'(queue_frame(p, onu_list[i], 72));
    end
    port_drain(p);
    wait_cycles(30);
    foreach (onu_list[i]) begin
      int guard = 0;
      while (!model.ploam_safe(p, onu_list[i], 0)) begin
        @(posedge clk);
        guard++;
        if (guard > 3 * model.period_now) begin
          model.fail($sformatf("bench: port %0d ONU %0d never ready for its wake", p, onu_list[i]));
          return;
        end
      end
    end
    foreach (onu_list[i]) ploam_send(p, onu_list[i], 0);
    ploam_drain();
    wait_cycles(4);
    tm_rate = 25;
    void'(queue_frame(p, last, 600));
    port_drain(p);
    tm_rate = 100;
    foreach (onu_list[i]) wait_frames_out(p, onu_list[i], 2000);
  endtask


  // background frames of awake ONUs on the listed ports, 64 to 1518 bytes
  bit bg_on;
  task automatic background(int ports[$], int lo_onu, int hi_onu);
    while (bg_on) begin
      foreach (ports[i]) begin
        int p = ports[i];
        if (port_words[p].size() < 8) void'(queue_frame(p, rng.range(lo_onu, hi_onu), rng.chance(70) ? 64 : rng.range(65, 1518)));
      end
      @(posedge clk);
    end
  endtask

  task automatic read_cells(int p, output int free_cells, output int low_power);
    logic [31:0] d;
    reg_read(port_reg(p, 12'h28), d);
    model.check_read(port_reg(p, 12'h28), d, apb_t_start, apb_t_end);
    free_cells = d;
    reg_read(port_reg(p, 12'h2c), d);
    model.check_read(port_reg(p, 12'h2c), d, apb_t_start, apb_t_end);
    low_power = d;
  endtask

  // cells for dozing ONUs up to the cap, with the other ports at full rate; a deferred sleep
  // behind a stalled framer; framer stalls under full-rate traffic
  task automatic test_fill();
    int others[$];
    int free_cells;
    int low_power;
    int exp_lp;
    int rows[$];
    start_run(600, 1'b1);
    calibrate(0);
    $display("cycle %0d: start of the test proper", cyc);
    for (int p = 0; p < 4; p++) set_port_intervals(p, 60, 60, 60, 8);

    // cap: 64 frames of 2 cells, one of 1 cell, then one of 63 cells at 129, then drops
    for (int o = 10; o < 18; o++) ploam_safe_send(0, o, 1);
    wait_cycles(30);
    ingress_watch = 1'b1;
    ingress_stalls = 0;
    bg_on = 1'b1;
    others = '{1, 2, 3};
    fork
      background(others, 60, 90);
    join_none
    tm_prefer = 0;
    for (int k = 0; k < 64; k++) begin
      void'(queue_frame(0, 10 + k % 8, 64));
      port_drain(0);
      wait_cycles(13);
    end
    send_frame(0, 10, 32);
    wait_cycles(14);
    read_cells(0, free_cells, low_power);
    if (low_power != 129) model.fail($sformatf("CELLS_LOW_POWER %0d after 129 cells for dozing ONUs", low_power));
    send_frame(0, 11, 2000);
    wait_cycles(14);
    for (int k = 0; k < 3; k++) begin
      send_frame(0, 12 + k % 4, 64 + 400 * k);
      wait_cycles(14);
    end
    // frames for awake ONUs of the same port still go through
    for (int k = 0; k < 3; k++) void'(queue_frame(0, 70 + k, 1518));
    port_drain(0);
    read_cells(0, free_cells, low_power);
    exp_lp = model.lp_cells_certain(0);
    if (low_power != exp_lp) model.fail($sformatf("CELLS_LOW_POWER %0d, expected %0d", low_power, exp_lp));
    bg_on = 1'b0;
    tm_prefer = -1;
    tm_drain();
    if (ingress_stalls > 0) model.fail($sformatf("tm_ready low in %0d cycles while the cap held dozing frames", ingress_stalls));
    for (int o = 10; o < 18; o++) ploam_safe_send(0, o, 0);
    for (int o = 10; o < 18; o++) wait_frames_out(0, o, 4000);

    // deferred sleep: port 1 framer stalled, its ONU asks to sleep with a full queue
    fr_stall_until[1] = cyc + 100000;
    ingress_stalls = 0;
    for (int k = 0; k < 4; k++) void'(queue_frame(1, 20, 1518));
    port_drain(1);
    wait_cycles(20);
    ploam_safe_send(1, 20, 2);
    wait_cycles(20);
    onu_state_check(1, 20);
    bg_on = 1'b1;
    others = '{0, 2, 3};
    fork
      background(others, 60, 90);
    join_none
    wait_cycles(600);
    bg_on = 1'b0;
    tm_drain();
    if (ingress_stalls > 0) model.fail($sformatf("tm_ready low in %0d cycles while port 1 held a deferred queue", ingress_stalls));
    wait_phase(1, 60, 200);
    fr_stall_until[1] = 0;
    wait_frames_out(1, 20, 2000);
    wait_cycles(40);
    onu_state_check(1, 20);
    void'(queue_frame(1, 20, 300));
    port_drain(1);
    wait_cycles(100);
    ploam_safe_send(1, 20, 0);
    wait_frames_out(1, 20, 1000);

    // framer stall of 200 cycles at full rate on one port, then one long enough to fill it
    for (int k = 0; k < 12; k++) void'(queue_frame(2, 30 + k % 16, 1518));
    wait_cycles(300);
    fr_stall_until[2] = cyc + 200;
    wait_cycles(400);
    fr_stall_until[2] = cyc + 1300;
    port_drain(2);
    fr_stall_until[2] = 0;
    ingress_watch = 1'b0;
    settle("fill");
    rows = '{C_FRAME_IN, C_FRAME_OUT, C_DROP_CAP};
    for (int p = 0; p < 3; p++) check_counter_rows("fill", p, rows);
    read_cells(0, free_cells, low_power);
    if (free_cells != CELLS || low_power != 0) model.fail($sformatf("port 0 idle with CELLS_FREE %0d CELLS_LOW_POWER %0d", free_cells, low_power));
    held_burst(0);
    settle("operations backed up");
    read_cells(0, free_cells, low_power);
    if (free_cells != CELLS || low_power != 0) model.fail($sformatf("port 0 idle with CELLS_FREE %0d CELLS_LOW_POWER %0d", free_cells, low_power));
  endtask

  // one-word frames of a dozing ONU back to back, each with two queue-table operations, which
  // fill the port's queue of ingress operations to its depth before the ready falls
  task automatic held_burst(int p);
    ploam_safe_send(p, 20, 1);
    wait_cycles(30);
    for (int k = 0; k < 96; k++) void'(queue_frame(p, 20, 8));
    port_drain(p);
    wait_cycles(100);
    ploam_safe_send(p, 20, 0);
    wait_frames_out(p, 20, 4000);
  endtask

  // the same burst while frames of awake ONUs end at the egress and woken ONUs' held frames are
  // released, so that decrements, release requests and wake-up reads take the queue-table port
  task automatic held_burst_contended(int p, int release_at);
    int woken[$] = '{21, 22, 23};
    ploam_safe_send(p, 20, 1);
    foreach (woken[i]) ploam_safe_send(p, woken[i], 1 + i);
    wait_cycles(30);
    fr_stall_until[p] = cyc + 100000;
    for (int k = 0; k < 24; k++) void'(queue_frame(p, 60 + k % 8, 64));
    foreach (woken[i]) for (int k = 0; k < 3; k++) void'(queue_frame(p, woken[i], 72 + 64 * k));
    port_drain(p);
    wait_cycles(20);
    for (int k = 0; k < 96; k++) void'(queue_frame(p, 20, 8));
    while (port_words[p].size() > release_at) @(posedge clk);
    fr_stall_until[p] = 0;
    foreach (woken[i]) begin
      while (!model.ploam_safe(p, woken[i], 0)) @(posedge clk);
      ploam_send(p, woken[i], 0);
    end
    port_drain(p);
    wait_cycles(100);
    ploam_safe_send(p, 20, 0);
    wait_frames_out(p, 20, 4000);
    foreach (woken[i]) wait_frames_out(p, woken[i], 2000);
  endtask


  task automatic log_check(string where, int most);
    logic [31:0] rows[$];
    longint count;
    longint v;
    int lost[4];
    for (int p = 0; p < 4; p++) begin
      stat_read(0, 64 * p + C_LOG_LOST, 1'b0, v);
      lost[p] = v;
    end
    read_log(most, rows, count);
    model.log_check(rows, count, lost, where);
  endtask

  task automatic set_own_interval(int p, int o, int frames);
    reg_write(port_reg(p, 12'h1c), o);
    reg_write(port_reg(p, 12'h24), frames);
  endtask

  // deadlines against the tick: mid-frame and late arming, re-arm after the scan, a new
  // FRAME_PERIOD, expiry order, alerted expiries, own intervals, appends at the expiry
  task automatic test_timers();
    int ports[$];
    int onu_list[$];
    int rows[$];
    longint t;
    start_run(600, 1'b1);
    calibrate(0);
    $display("cycle %0d: start of the test proper", cyc);
    for (int p = 0; p < 4; p++) begin
      set_own_interval(p, 3, 1);
      set_own_interval(p, 4, 1);
    end
    reg_write(port_reg(1, 12'h04), 1);
    reg_write(port_reg(1, 12'h08), 3);
    reg_write(port_reg(2, 12'h04), 2);
    reg_write(port_reg(3, 12'h0c), 5);
    reg_write(port_reg(3, 12'h10), 2);

    // a one-frame deadline armed at cycle 300 of the frame, after the scan has passed its row,
    // and one armed late in the frame, on every port
    wait_phase(0, 300, 300);
    for (int p = 0; p < 4; p++) ploam_send(p, 3, 1);
    wait_phase(0, 571, 573);
    for (int p = 0; p < 4; p++) ploam_send(p, 4, 1);
    wait_phase(0, 60, 100);
    for (int p = 0; p < 4; p++) begin
      expect_model_state(p, 3, ST_AWAKE_FREE, "one-frame deadline");
      expect_model_state(p, 4, ST_AWAKE_FREE, "one-frame deadline armed late");
      onu_state_check(p, 3);
      onu_state_check(p, 4);
    end
    for (int p = 1; p < 4; p++) begin
      set_own_interval(p, 3, 0);
      set_own_interval(p, 4, 0);
    end

    // re-arm after the scan has passed: the old deadline must not end the new period
    grant_pool[1] = '{5};
    dba_rate[1] = 20;
    dba_auto[1] = 1'b1;
    wait_phase(1, 40, 60);
    ploam_send(1, 5, 1);
    wait_phase(1, 300, 320);
    ploam_send(1, 5, 2);
    wait_cycles(model.period_now + 100);
    onu_state_check(1, 5);
    wait_cycles(2 * model.period_now);
    dba_auto[1] = 1'b0;
    expect_model_state(1, 5, ST_AWAKE_FREE, "re-armed deadline");

    // FRAME_PERIOD written early in a frame takes effect in that frame
    set_own_interval(0, 6, 1);
    wait_phase(0, 50, 100);
    reg_write(12'h010, 800);
    model.period_change(800);
    reg_check(12'h010);
    wait_phase(0, 200, 220);
    ploam_send(0, 6, 1);
    wait_cycles(model.period_now + 20);
    t = model.tobs_checked;
    wait_phase(0, 50, 100);
    reg_write(12'h010, 600);
    model.period_change(600);
    wait_phase(0, 200, 220);
    ploam_send(0, 6, 1);
    wait_cycles(model.period_now + 20);
    if (model.tobs_checked < t + 1) model.fail("bench: no tick-observable expiry after the FRAME_PERIOD changes");

    // expiry order at one tick: ONUs holding cells first, then by index
    ports = '{2};
    onu_list = '{20, 21, 22, 25, 30};
    wait_phase(2, 40, 100);
    ploam_burst(ports, onu_list, 1);
    wait_cycles(30);
    void'(queue_frame(2, 30, 100));
    void'(queue_frame(2, 25, 64));
    port_drain(2);
    wait_cycles(2 * model.period_now);
    foreach (onu_list[i]) wait_frames_out(2, onu_list[i], 1000);
    log_check("expiry order", 12);

    // alerted expiries resend Sleep_Allow OFF and a wake-up grant every alerted interval
    ploam_safe_send(3, 40, 3);
    wait_cycles(30);
    force_wake_one(3, 40);
    wait_cycles(5 * model.period_now);
    onu_state_check(3, 40);
    ploam_safe_send(3, 40, 0);

    // the ONU's own interval overrides the port's
    set_own_interval(3, 41, 2);
    ploam_safe_send(3, 41, 3);
    wait_cycles(2 * model.period_now + 100);
    expect_model_state(3, 41, ST_AWAKE_FREE, "own interval");
    onu_state_check(3, 41);

    // armings at every phase of the first 220 cycles of a frame, ONUs ascending on two ports and
    // descending on the others, so that some land on the row the timer scan is reading and the
    // rest after it has passed
    for (int p = 0; p < 4; p++) reg_write(port_reg(p, 12'h04), 1);
    onu_list.delete();
    for (int o = 40; o < onus; o++) onu_list.push_back(o);
    wait_phase(1, model.period_now - 40, model.period_now - 30);
    t = model.next_tick[1];
    while (cyc < t + 1) @(posedge clk);
    foreach (onu_list[i]) begin
      ploam_send(0, onu_list[onu_list.size() - 1 - i], 1);
      ploam_send(1, onu_list[onu_list.size() - 1 - i], 1);
      ploam_send(2, onu_list[i], 1);
      ploam_send(3, onu_list[i], 1);
    end
    ploam_drain();
    // armings beyond the 64th of a frame may expire a frame later
    wait_cycles(2 * model.period_now + 300);
    foreach (onu_list[i]) begin
      for (int p = 0; p < 4; p++) if (is_low_power(model.u[p][onu_list[i]].st)) model.fail($sformatf("bench: port %0d ONU %0d in %s after the scan sweep", p, onu_list[i], state_name(model.u[p][onu_list[i]].st)));
    end
    wait_quiet(100, 3000);

    // forty one-frame armings, one a cycle, ending 32 cycles before the tick, so that many are
    // still queued for the timer table at the tick, and a frame held for the last: each counts
    // from the frame it was made in and expires at the tick, the holder first
    onu_list.delete();
    for (int o = 10; o < 50; o++) onu_list.push_back(o);
    wait_messages_settled();
    wait_phase(0, 40, 100);
    t = model.next_tick[0];
    while (cyc < t - 72) @(posedge clk);
    foreach (onu_list[i]) ploam_send(0, onu_list[i], 1);
    ploam_drain();
    while (cyc < t - 15) @(posedge clk);
    void'(queue_frame(0, 49, 64));
    wait_cycles(model.period_now + 200);
    foreach (onu_list[i]) if (is_low_power(model.u[0][onu_list[i]].st)) model.fail($sformatf("bench: port 0 ONU %0d in %s a frame after its one-frame arming", onu_list[i], state_name(model.u[0][onu_list[i]].st)));
    wait_messages_settled();
    reg_write(port_reg(0, 12'h04), 16);
    for (int p = 1; p < 3; p++) reg_write(port_reg(p, 12'h04), 2);
    reg_write(port_reg(3, 12'h04), 16);


    // counterexample C6: an alerted ONU with a one-frame alerted interval expires once a frame
    wait_messages_settled();
    reg_write(port_reg(0, 12'h10), 1);
    ploam_safe_send(0, 2, 1);
    wait_cycles(20);
    force_wake_one(0, 2);
    wait_cycles(4 * model.period_now + 100);
    ploam_safe_send(0, 2, 0);
    reg_write(port_reg(0, 12'h10), 8);

    // counterexample C6: an arming in one of the first 16 cycles after a tick that is applying
    // 31 expiries expires at the next tick, never at that one
    wait_messages_settled();
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, 12'h04), 1);
      set_own_interval(p, 6, 1);
    end
    ports = '{0, 1, 2, 3};
    onu_list.delete();
    for (int o = 10; o <= 40; o++) onu_list.push_back(o);
    for (int round = 0; round < 2; round++) begin
      wait_messages_settled();
      wait_phase(0, 40, 100);
      ploam_burst(ports, onu_list, 1);
      t = model.next_tick[0];
      while (cyc < t) @(posedge clk);
      for (int k = 0; k < 16; k++) begin
        if (k % 2 == 0 && (k / 2) % 2 == round) ploam_send((k / 4) % 4, 6, 1);
        @(posedge clk);
      end
      ploam_drain();
      wait_cycles(model.period_now + 100);
    end
    wait_messages_settled();
    for (int p = 0; p < 4; p++) set_own_interval(p, 6, 0);

    // counterexample C8: ONUs due at the next tick re-armed for that same tick in every cycle
    // from the tick on, over the rows the timer scan reads first
    reg_write(port_reg(1, 12'h04), 2);
    reg_write(port_reg(1, 12'h08), 1);
    onu_list.delete();
    for (int o = 55; o < 55 + 41 && o < onus; o++) onu_list.push_back(o);
    ports = '{1};
    wait_messages_settled();
    wait_phase(1, 40, 100);
    ploam_burst(ports, onu_list, 1);
    t = model.next_tick[1];
    while (cyc < t - 1) @(posedge clk);
    foreach (onu_list[i]) ploam_send(1, onu_list[i], 2);
    ploam_drain();
    wait_cycles(model.period_now + 100);
    foreach (onu_list[i]) if (is_low_power(model.u[1][onu_list[i]].st)) model.fail($sformatf("bench: port 1 ONU %0d still asleep after C8", onu_list[i]));

    // counterexample C7: Sleep_Request(Awake) of ONUs due at one tick, one a cycle from 40
    // cycles before the tick to 4 after it: each ONU is woken by the timer, with a wake-up
    // grant and a log entry of cause timer, or by the request, with neither. The requests go
    // in decreasing ONU index, against the increasing order of the expiries, so that both
    // outcomes must occur; in increasing order each request lands just ahead of its expiry.
    reg_write(port_reg(0, 12'h04), 2);
    onu_list.delete();
    for (int o = 50; o < 95 && o < onus; o++) onu_list.push_back(o);
    ports = '{0};
    wait_messages_settled();
    wait_phase(0, 40, 100);
    ploam_burst(ports, onu_list, 1);
    begin
      longint expiries_before;
      longint expiries_after;
      int first_grant = model.wg_order[0].size();
      int grants[256];
      logic [31:0] rows[$];
      longint count;
      int timer_wakes = 0;
      int cause_of[256];
      int asked_first = onu_list[onu_list.size() - 1];
      int asked_last = onu_list[0];
      foreach (cause_of[o]) cause_of[o] = -1;
      stat_read(0, C_EXPIRIES, 1'b0, expiries_before);
      t = model.next_tick[0] + model.period_now;
      while (cyc < t - 41) @(posedge clk);
      foreach (onu_list[i]) begin
        model.lose(0, onu_list[i]);
        model.u[0][onu_list[i]].armed = 1'b0;
      end
      for (int i = onu_list.size() - 1; i >= 0; i--) ploam_send(0, onu_list[i], 0);
      ploam_drain();
      wait_cycles(400);
      wait_quiet(100, 3000);
      foreach (grants[o]) grants[o] = 0;
      for (int i = first_grant; i < model.wg_order[0].size(); i++) grants[model.wg_order[0][i]]++;
      read_log(onu_list.size(), rows, count);
      foreach (rows[i]) begin
        int o = rows[i][29:22];
        int cause = rows[i][17:16];
        if (rows[i][31:30] != 0 || o < 50 || o > 94) begin
          model.fail($sformatf("C7: log row %h is not one of the test's wakes", rows[i]));
          continue;
        end
        if (rows[i][21:18] != ST_AWAKE_FORCED) model.fail($sformatf("C7: port 0 ONU %0d logged state %s, expected AwakeForced", o, state_name(rows[i][21:18])));
        cause_of[o] = cause;
        if (cause == CAUSE_TIMER) timer_wakes++;
        if (cause == CAUSE_TIMER && grants[o] != 1) model.fail($sformatf("C7: port 0 ONU %0d woken by its timer with %0d wake-up grants", o, grants[o]));
        if (cause == CAUSE_PLOAM && grants[o] != 0) model.fail($sformatf("C7: port 0 ONU %0d woken by its request with %0d wake-up grants", o, grants[o]));
      end
      stat_read(0, C_EXPIRIES, 1'b0, expiries_after);
      if (expiries_after - expiries_before != timer_wakes)
        model.fail($sformatf("C7: EXPIRIES rose by %0d with %0d wakes of cause timer", expiries_after - expiries_before, timer_wakes));
      $display("C7: %0d of %0d ONUs woken by their timer", timer_wakes, onu_list.size());

      // the last request comes after the tick, for the lowest ONU still due, whose expiry is the
      // tick's first and is applied in the cycle after it; the first is applied long before it
      if (timer_wakes == 0 || timer_wakes == onu_list.size())
        model.fail($sformatf("C7: %0d of %0d ONUs woken by their timer, expected some of each kind", timer_wakes, onu_list.size()));
      if (ploam_taken_t[0][asked_last] <= t || ploam_taken_t[0][asked_first] >= t - W_PLOAM - 2)
        model.fail($sformatf("bench: C7 requests taken from cycle %0d to %0d around the tick at %0d", ploam_taken_t[0][asked_first], ploam_taken_t[0][asked_last], t));
      if (cause_of[asked_last] != CAUSE_TIMER)
        model.fail($sformatf("C7: port 0 ONU %0d, asked to wake %0d cycles after the tick of its expiry, logged with cause %0d, expected timer", asked_last, ploam_taken_t[0][asked_last] - t, cause_of[asked_last]));
      if (cause_of[asked_first] != CAUSE_PLOAM)
        model.fail($sformatf("C7: port 0 ONU %0d, asked to wake %0d cycles before the tick of its expiry, logged with cause %0d, expected PLOAM", asked_first, t - ploam_taken_t[0][asked_first], cause_of[asked_first]));
    end
    wait_messages_settled();
    foreach (onu_list[i]) if (model.u[0][onu_list[i]].sa_sent == 1 && model.u[0][onu_list[i]].xoff_sent == 0) model.relearn(0, onu_list[i], ST_AWAKE_FREE);

    // frames whose first word lands around the expiry of their own ONU
    for (int p = 0; p < 4; p++) reg_write(port_reg(p, 12'h04), 1);
    ports = '{0, 1, 2, 3};
    onu_list = '{50, 51, 52, 53, 54, 55, 56, 57};
    wait_phase(0, 40, 100);
    ploam_burst(ports, onu_list, 1);
    t = model.next_tick[0];
    while (cyc < t - 10) @(posedge clk);
    for (int k = 0; k < 32; k++) begin
      queue_word(k % 4, onu_list[k / 4], 1'b1, 1'b1, 7);
      @(posedge clk);
    end
    tm_drain();
    wait_cycles(200);
    foreach (ports[i]) foreach (onu_list[k]) wait_frames_out(ports[i], onu_list[k], 1000);
    wait_phase(0, 40, 100);
    ploam_burst(ports, onu_list, 1);
    wait_cycles(20);
    foreach (onu_list[k]) if (k < 3) onu_state_check(k, onu_list[k]);
    wait_cycles(model.period_now + 100);
    settle("timers");
    rows = '{C_EXPIRIES, C_WAKES, C_WAKE_GRANT, C_PLOAM_OUT, C_GRANT_DROP};
    for (int p = 0; p < 4; p++) check_counter_rows("timers", p, rows);
    own_interval_queued(0);
    interval_after_tick(0);
    settle("queued armings");
  endtask

  // armings of ONUs 0 to last in consecutive cycles, the last taken at about end_t, on a port
  // whose sources are idle; each must be decidable when it is queued
  task automatic arm_run(int p, int last, longint end_t);
    while (cyc < end_t - last - 2) @(posedge clk);
    for (int o = 0; o <= last; o++)
      if (!model.ploam_safe(p, o, 1)) model.fail($sformatf("bench: Sleep_Request for port %0d ONU %0d not decidable", p, o));
    for (int o = 0; o <= last; o++) ploam_send(p, o, 1);
    ploam_drain();
  endtask

  // own intervals of one and of two frames on ONUs whose armings are still queued for the timer
  // table at the tick: the one-frame arming expires at that tick, with its wake-up grant 5 cycles
  // after it since it is the tick's only expiry, and the two-frame one a frame later
  task automatic own_interval_queued(int p);
    longint t;
    reg_write(port_reg(p, 12'h04), 3);
    for (int o = 0; o <= 40; o++) if (model.u[p][o].own_interval != 0) set_own_interval(p, o, 0);
    set_own_interval(p, 40, 2);
    set_own_interval(p, 18, 1);
    // a one in the last request's data, which no ONU's own-interval flag may take up
    reg_write(port_reg(p, 12'h00), 1);
    wait_messages_settled();
    wait_phase(p, 40, 100);
    t = model.next_tick[p];
    arm_run(p, 40, t - 30);
    wait_cycles(3 * model.period_now + 100);
    for (int o = 0; o <= 40; o++) if (is_low_power(model.u[p][o].st)) model.fail($sformatf("bench: port %0d ONU %0d still in %s after its queued arming", p, o, state_name(model.u[p][o].st)));
    wait_messages_settled();
    set_own_interval(p, 40, 0);
    set_own_interval(p, 18, 0);
  endtask

  // armings still queued for the timer table at the tick, with the port's interval written from
  // two frames to one just after the tick: each arming keeps the two frames in force when it was
  // made, so every ONU expires at the tick two frames on, and none between ticks
  task automatic interval_after_tick(int p);
    longint t;
    int guard = 0;
    bit all;
    reg_write(port_reg(p, 12'h04), 2);
    wait_messages_settled();
    wait_phase(p, 40, 100);
    t = model.next_tick[p];
    arm_run(p, 30, t - 15);
    while (cyc < t + 1) @(posedge clk);
    reg_write(port_reg(p, 12'h04), 1);
    while (cyc < t + 2 * model.period_now + 200) @(posedge clk);
    do begin
      @(posedge clk);
      all = 1'b1;
      for (int o = 0; o <= 30; o++) all = all && model.u[p][o].xoff_sent == 0 && model.u[p][o].sa_sent == 1;
      guard++;
    end while (!all && guard < 2000);
    for (int o = 0; o <= 30; o++) if (model.u[p][o].xoff_sent != 0) model.fail($sformatf("port %0d ONU %0d still asleep two frames after the tick that found its arming queued", p, o));
    reg_write(port_reg(p, 12'h04), 16);
  endtask


  int xoff_msgs[4][256];
  always @(posedge clk) if (core_live && tm_xoff_valid && tm_xoff_ready) xoff_msgs[tm_xoff_port][tm_xoff_onu]++;

  task automatic reg_check_value(int addr, logic [31:0] expected);
    logic [31:0] d;
    reg_read(addr, d);
    if (d !== expected) model.fail($sformatf("register %h read %h, expected %h", addr, d, expected));
  endtask

  // register map, every row of the power-management table, the grant filter in each state,
  // wake-up grant format and merging, newest-pending-wins for xoff
  task automatic test_pm();
    int rows[$];
    int undefined[$];
    logic [31:0] d;
    start_run(600, 1'b1);
    calibrate(0);
    $display("cycle %0d: start of the test proper", cyc);

    // register map
    for (int off = 12'h00; off <= 12'h2c; off += 4) if (off != 12'h18) reg_check(port_reg(3, off));
    reg_check(12'h010);
    reg_check(12'h020);
    reg_check(12'h034);
    undefined = '{12'h008, 12'h00c, 12'h018, 12'h03c, 12'h0fc, 12'h130, 12'h1fc, 12'h230, 12'h500, 12'h7fc, 12'hffc};
    foreach (undefined[i]) begin
      reg_write(undefined[i], 32'hffff_ffff);
      reg_check_value(undefined[i], 32'h0);
    end
    reg_write(port_reg(3, 12'h04), 32'hffff_ffff);
    reg_write(port_reg(3, 12'h1c), 32'hffff_ff05);
    reg_write(port_reg(3, 12'h24), 32'hffff_ffff);
    reg_write(port_reg(3, 12'h14), 32'hffff_0040);
    reg_check(port_reg(3, 12'h04));
    reg_check(port_reg(3, 12'h1c));
    reg_check(port_reg(3, 12'h24));
    reg_check(port_reg(3, 12'h14));
    reg_write(port_reg(3, 12'h24), 0);
    reg_write(port_reg(0, 12'h0a), 32'd7);
    reg_check(port_reg(0, 12'h08));
    reg_check_value(port_reg(0, 12'h09), 32'd7);
    for (int p = 0; p < 4; p++) set_port_intervals(p, 3, 3, 3, 1);
    reg_write(12'h010, 600);
    reg_check(12'h010);
    for (int p = 0; p < 4; p++) begin
      grant_pool[p] = '{1, 2, 3, 4, 5, 9, 10, 11};
      dba_rate[p] = 40;
      dba_auto[p] = 1'b1;
    end

    // awake requests in awake states, low-power mode changes
    ploam_safe_send(0, 1, 0);
    ploam_safe_send(0, 1, 1);
    ploam_safe_send(0, 1, 2);
    ploam_safe_send(0, 1, 2);
    onu_state_check(0, 1);
    ploam_safe_send(0, 1, 0);
    onu_state_check(0, 1);

    // deferred sleep, a bad request while deferred, the queue emptying, forced wake, alerted
    fr_stall_until[0] = cyc + 100000;
    void'(queue_frame(0, 2, 1518));
    void'(queue_frame(0, 2, 64));
    port_drain(0);
    wait_cycles(30);
    ploam_safe_send(0, 2, 3);
    ploam_safe_send(0, 2, 1);
    onu_state_check(0, 2);
    ploam_safe_send(0, 2, 0);
    ploam_safe_send(0, 2, 3);
    wait_phase(0, 100, 200);
    fr_stall_until[0] = 0;
    wait_frames_out(0, 2, 1000);
    wait_settled(0, 2);
    onu_state_check(0, 2);
    force_wake_one(0, 2);
    ploam_safe_send(0, 2, 1);
    force_wake_one(0, 2);
    reg_write(port_reg(0, 12'h18), 2);
    onu_state_check(0, 2);
    ploam_safe_send(0, 2, 0);
    onu_state_check(0, 2);

    // a Sleep_Request on the cycle after Alerted is left, before Sleep_Allow ON can be sent
    ploam_safe_send(0, 3, 1);
    wait_cycles(20);
    force_wake_one(0, 3);
    wait_settled(0, 3);
    while (!model.ploam_safe(0, 3, 0)) @(posedge clk);
    ploam_send(0, 3, 0);
    ploam_send(0, 3, 1);
    ploam_drain();
    wait_cycles(40);
    onu_state_check(0, 3);
    reg_write(port_reg(0, 12'h18), 4);
    reg_write(port_reg(0, 12'h18), onus);

    // PM_EN cleared with low-power, deferred and awake ONUs, then set again
    ploam_safe_send(3, 1, 1);
    fr_stall_until[3] = cyc + 100000;
    void'(queue_frame(3, 2, 1000));
    port_drain(3);
    wait_cycles(30);
    ploam_safe_send(3, 2, 2);
    wait_phase(3, 40, 120);
    reg_write(port_reg(3, 12'h00), 0);
    fr_stall_until[3] = 0;
    wait_cycles(400);
    ploam_safe_send(3, 5, 1);
    ploam_safe_send(3, 1, 0);
    onu_state_check(3, 1);
    onu_state_check(3, 2);
    onu_state_check(3, 5);
    wait_phase(3, 40, 120);
    reg_write(port_reg(3, 12'h00), 1);
    wait_cycles(400);
    ploam_safe_send(3, 2, 0);
    onu_state_check(3, 2);

    // wake-up grant size from WAKE_GRANT; requests merged while every cycle passes a grant
    reg_write(port_reg(1, 12'h14), 16'h1234);
    ploam_safe_send(1, 9, 1);
    wait_cycles(20);
    force_wake_one(1, 9);
    wait_cycles(50);
    ploam_safe_send(1, 10, 1);
    wait_cycles(20);
    grant_pool[1] = '{20, 21, 22};
    dba_rate[1] = 100;
    wait_cycles(20);
    force_wake_one(1, 10);
    wait_cycles(2 * model.period_now + 100);
    grant_pool[1] = '{1, 2, 3, 4, 5, 9, 10, 11};
    dba_rate[1] = 40;
    wait_cycles(100);
    ploam_safe_send(1, 10, 0);
    ploam_safe_send(1, 9, 0);
    bwm_stall_until[1] = cyc + 300;
    wait_cycles(400);

    // twenty changes of one ONU while the traffic manager takes no message: the newest wins, so
    // only the few messages already past the pending set and the newest may follow, where a
    // queue of changes would send all twenty
    for (int o = 0; o < 256; o++) xoff_msgs[2][o] = 0;
    xoff_stall_until = cyc + 100000;
    for (int k = 0; k < 10; k++) begin
      ploam_safe_send(2, 11, 1 + k % 3);
      wait_cycles(12);
      ploam_safe_send(2, 11, 0);
      wait_cycles(12);
    end
    xoff_stall_until = 0;
    wait_cycles(100);
    if (xoff_msgs[2][11] > 8) model.fail($sformatf("port 2 ONU 11: %0d xoff/xon messages after twenty changes held back, expected at most 8", xoff_msgs[2][11]));

    // counterexample C4: grants in the cycles around a Sleep_Request, decided exactly by it
    dba_auto[0] = 1'b0;
    while (dba_busy[0]) @(posedge clk);
    for (int k = 0; k < 2; k++) begin
      int act = k == 0 ? 1 : 0;
      wait_settled(0, 12);
      while (!model.ploam_safe(0, 12, act)) @(posedge clk);
      for (int g = 0; g < 9; g++) dba_q[0].push_back(make_grant(0, 12));
      wait_cycles(4);
      ploam_send(0, 12, act);
      ploam_drain();
      while (dba_q[0].size() > 0 || dba_busy[0]) @(posedge clk);
      wait_cycles(40);
    end
    wait_messages_settled();

    // counterexample C1: PM_EN cleared and set again while the Sleep_Allow OFF is held back,
    // with a Sleep_Request in between; the OFF must still leave, then the ON
    ploam_out_stall_until = cyc + 100000;
    wait_phase(0, 40, 120);
    reg_write(port_reg(0, 12'h00), 0);
    wait_settled(0, 5);
    ploam_send(0, 5, 1);
    ploam_drain();
    wait_cycles(20);
    reg_write(port_reg(0, 12'h00), 1);
    onu_state_check(0, 5);
    ploam_out_stall_until = 0;
    wait_messages_settled();
    onu_state_check(0, 5);

    // counterexample C2: the ONU answers its timer wake, or a PLOAM wake from LowPowerDoze or
    // DeferDoze, with Sleep_Request(Awake) while the Sleep_Allow OFF is held back
    reg_write(port_reg(0, 12'h04), 1);
    ploam_safe_send(0, 7, 1);
    ploam_out_stall_until = cyc + 100000;
    begin
      longint t0 = cyc;
      wait_wake_grant(0, 7, t0, 3 * model.period_now);
    end
    ploam_send(0, 7, 0);
    ploam_drain();
    wait_cycles(20);
    onu_state_check(0, 7);
    ploam_out_stall_until = 0;
    wait_messages_settled();
    onu_state_check(0, 7);
    reg_write(port_reg(0, 12'h04), 3);
    ploam_safe_send(0, 8, 1);
    fr_stall_until[0] = cyc + 100000;
    void'(queue_frame(0, 10, 1518));
    port_drain(0);
    wait_cycles(30);
    ploam_safe_send(0, 10, 1);
    ploam_out_stall_until = cyc + 100000;
    ploam_safe_send(0, 8, 0);
    ploam_safe_send(0, 10, 0);
    wait_cycles(20);
    onu_state_check(0, 8);
    onu_state_check(0, 10);
    ploam_out_stall_until = 0;
    fr_stall_until[0] = 0;
    wait_messages_settled();
    onu_state_check(0, 8);

    // counterexample C5: a frame whose first word comes from 6 cycles before to 6 after a
    // Sleep_Request(Doze) of its ONU: it leaves at once, or it is held and counted in
    // CELLS_LOW_POWER until the ONU wakes; on ports 1 and 0, with other ONUs of each
    for (int k = 0; k < 2; k++) begin
      int cp = 1 - k;
      int base = k == 0 ? 60 : 82;
      for (int d = -6; d <= 6; d++) begin
        int o = base + d + 6;
        logic [31:0] st;
        logic [31:0] lp;
        logic [31:0] logged_before;
        logic [31:0] logged_after;
        wait_settled(cp, o);
        reg_read(12'h030, logged_before);
        while (!model.ploam_safe(cp, o, 1)) @(posedge clk);
        model.lose(cp, o);
        if (d < 0) begin
          void'(queue_frame(cp, o, 64));
          wait_cycles(-d);
          ploam_send(cp, o, 1);
        end else begin
          ploam_send(cp, o, 1);
          wait_cycles(d);
          void'(queue_frame(cp, o, 64));
        end
        port_drain(cp);
        ploam_drain();
        wait_cycles(60);
        read_onu_state(cp, o, st);
        reg_read(port_reg(cp, 12'h2c), lp);
        if (st[3:0] == ST_LOW_POWER && st[4] && lp != 2)
          model.fail($sformatf("C5 offset %0d: port %0d ONU %0d in LowPowerDoze holding cells with CELLS_LOW_POWER %0d, expected 2", d, cp, o, lp));
        if (!(st[3:0] == ST_LOW_POWER || is_defer(st[3:0])))
          model.fail($sformatf("C5 offset %0d: port %0d ONU %0d in %s after Sleep_Request(Doze)", d, cp, o, state_name(st[3:0])));
        if (st[3:0] == ST_LOW_POWER && !st[4] && model.u[cp][o].q.size() > 0)
          model.fail($sformatf("C5 offset %0d: port %0d ONU %0d holds no cells while its frame has not left", d, cp, o));
        // a frame that left before the wake was not held, so the ONU went through a Defer state,
        // which logs the deferral and the low power that follows it
        reg_read(12'h030, logged_after);
        if (st[3:0] == ST_LOW_POWER && !st[4] && model.u[cp][o].q.size() == 0 && model.u[cp][o].eg_cur == null && logged_after - logged_before != 2)
          model.fail($sformatf("C5 offset %0d: port %0d ONU %0d in LowPowerDoze after its frame left, with %0d log entries, expected 2", d, cp, o, logged_after - logged_before));
        ploam_send(cp, o, 0);
        ploam_drain();
        wait_frames_out(cp, o, 1000);
      end
      wait_messages_settled();
      for (int o = base; o <= base + 12; o++) if (model.u[cp][o].sa_sent == 1 && model.u[cp][o].xoff_sent == 0) model.relearn(cp, o, ST_AWAKE_FREE);
    end

    settle("pm");
    rows = '{C_GRANT_PASS, C_GRANT_DROP, C_WAKE_GRANT, C_PLOAM_IN, C_PLOAM_BAD, C_PLOAM_OUT, C_XOFF_OUT, C_WAKES, C_EXPIRIES};
    for (int p = 0; p < 4; p++) check_counter_rows("pm", p, rows);
    log_check("pm", 48);
    sleep_at_frame_start(0);
    settle("sleep at frame start");
  endtask

  // the next edge's drivers take what is queued here, a quarter cycle after this edge
  task automatic next_slot();
    @(posedge clk);
    #(clk_period * 0.25);
  endtask

  // an idle ONU that the model has lost is taken up again once ONU_STATE shows it awake, free
  // and with Sleep_Allow ON sent
  task automatic take_up(int p, int o);
    logic [31:0] d;
    if (!model.u[p][o].lost) return;
    reg_write(port_reg(p, 12'h1c), o);
    reg_read(port_reg(p, 12'h20), d);
    if (d[3:0] == ST_AWAKE_FREE && d[6:4] == 3'b100) model.relearn(p, o, ST_AWAKE_FREE);
  endtask

  // every ONU of a port asks to sleep in the cycle in which the first word of its own frame is
  // classified; the frame then counts as held cells, so the ONU defers, the frame leaves, and
  // the log shows the deferral and the low power that follows the empty queue, while a frame
  // that is held until the wake comes with the low power alone
  task automatic sleep_at_frame_start(int p);
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint lost_before;
    longint lost_after;
    int expected = 0;
    int deferred = 0;
    stat_read(0, 64 * p + C_LOG_LOST, 1'b0, lost_before);
    reg_read(12'h030, count_before);
    for (int o = 0; o < onus; o++) begin
      int guard = 0;
      take_up(p, o);
      while (!model.ploam_safe(p, o, 1) || port_words[p].size() > 0 || tm_busy || ploam_busy || ploam_q.size() > 0) begin
        @(posedge clk);
        guard++;
        if (guard > 3 * model.period_now) begin
          model.fail($sformatf("bench: port %0d ONU %0d never ready for a Sleep_Request (state %s)", p, o, state_name(model.u[p][o].st)));
          return;
        end
      end
      // a word takes one register more from the pins to its classification than a request
      // to the update stage, so the request follows the frame's first word by one cycle
      model.lose(p, o);
      next_slot();
      void'(queue_frame(p, o, 64));
      next_slot();
      ploam_send(p, o, 1 + o % 3);
      wait_cycles(60);
      if (model.u[p][o].q.size() == 0 && model.u[p][o].eg_cur == null) begin
        expected += 2;
        deferred++;
      end else begin
        expected += 1;
      end
      ploam_send(p, o, 0);
      expected += 1;
    end
    ploam_drain();
    for (int o = 0; o < onus; o++) wait_frames_out(p, o, 2000);
    wait_messages_settled();
    wait_cycles(300);
    reg_read(12'h030, count_after);
    stat_read(0, 64 * p + C_LOG_LOST, 1'b0, lost_after);
    $display("sleep at frame start: port %0d, %0d of %0d ONUs deferred, %0d log entries, %0d lost", p, deferred, onus,
             count_after - count_before, lost_after - lost_before);
    if (longint'(count_after - count_before) + lost_after - lost_before != expected)
      model.fail($sformatf("sleep at frame start: port %0d logged %0d entries (%0d lost), expected %0d for %0d deferred ONUs of %0d",
                           p, count_after - count_before, lost_after - lost_before, expected, deferred, onus));
    if (deferred == 0) model.fail("sleep at frame start: no ONU deferred, so no request met its frame's classification");
    for (int o = 0; o < onus; o++) if (model.u[p][o].sa_sent == 1 && model.u[p][o].xoff_sent == 0) model.relearn(p, o, ST_AWAKE_FREE);
  endtask


  function automatic void queue_words(int p, int o, int n, int last_bytes, bit with_eof);
    for (int k = 0; k < n; k++) queue_word(p, o, k == 0, with_eof && k == n - 1, last_bytes);
  endfunction

  // out-of-range ONU tags on frames, grants, PLOAM events and registers; frame errors,
  // oversize and short frames; every counter read back
  task automatic test_tags();
    int bad_tags[$];
    longint v;
    start_run(600, 1'b0);
    $display("cycle %0d: start of the test proper", cyc);
    // a frame period below the least is raised to it
    reg_write(12'h010, 100);
    reg_check(12'h010);
    reg_write(12'h010, 600);
    model.period_change(600);
    bad_tags = '{onus, onus + 1, 200, 255};
    for (int p = 0; p < 4; p++) begin
      foreach (bad_tags[i]) begin
        void'(queue_frame(p, bad_tags[i], 64 + 100 * i));
        void'(queue_frame(p, i + 1, 72));
        dba_q[p].push_back(make_grant(p, bad_tags[i]));
        dba_q[p].push_back(make_grant(p, i + 1));
        ploam_q.push_back(ploam_word(p, bad_tags[i], 1, 1));
        ploam_q.push_back(ploam_word(p, bad_tags[i], 1, 0));
      end
      ploam_q.push_back(ploam_word(p, 5, 0, 1));
      ploam_q.push_back(ploam_word(p, 5, 2, 1));
      ploam_q.push_back(ploam_word(p, 5, 3, 0));
      ploam_q.push_back(ploam_word(p, 5, 15, 2));
      ploam_q.push_back(ploam_word(p, 6, 1, 2));
      ploam_q.push_back(ploam_word(p, 6, 1, 0));
    end
    tm_drain();
    ploam_drain();
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, 12'h18), onus + 3);
      reg_write(port_reg(p, 12'h1c), onus + 1);
      reg_write(port_reg(p, 12'h24), 7);
      reg_write(port_reg(p, 12'h1c), 5);
      reg_check(port_reg(p, 12'h24));
    end

    // frame errors: stray words, a start inside a frame, oversize, short frames
    queue_word(0, 9, 1'b0, 1'b0, 0);
    queue_word(0, 9, 1'b0, 1'b1, 3);
    queue_word(0, 9, 1'b0, 1'b0, 0);
    void'(queue_frame(0, 9, 64));
    queue_words(1, 10, 5, 0, 1'b0);
    void'(queue_frame(1, 11, 100));
    queue_words(1, 12, 3, 0, 1'b0);
    queue_words(1, 12, 9, 2, 1'b1);
    queue_words(2, 13, 251, 4, 1'b1);
    queue_words(2, 14, 300, 1, 1'b1);
    queue_words(2, 15, 250, 3, 1'b1);
    void'(queue_frame(2, 15, 2000));
    void'(queue_frame(3, 16, 8));
    void'(queue_frame(3, 16, 1));
    void'(queue_frame(3, 17, 40));
    void'(queue_frame(3, 17, 63));
    void'(queue_frame(3, 18, 2001));
    tm_drain();
    // one-word frames back to back, which fill the queue-table operations of the port
    for (int k = 0; k < 120; k++) void'(queue_frame(0, 20 + k % 12, 8));
    tm_drain();
    settle("tags");
    check_counters("tags", 1'b1);
    for (int k = 16; k < 64; k += 23) begin
      stat_read(0, 64 * 3 + k, 1'b1, v);
      if (v != 0) model.fail($sformatf("counter RAM 0 row %0d read %0d, expected 0", 64 * 3 + k, v));
      stat_read(1, 64 * 0 + k - 14, 1'b1, v);
      if (v != 0) model.fail($sformatf("counter RAM 1 row %0d read %0d, expected 0", k - 14, v));
    end
  endtask


  task automatic rate_check(string where, int p);
    if (model.in_taken[p] != model.in_offered[p])
      model.fail($sformatf("%s: port %0d ingress took %0d of %0d offered words (rate %s)", where, p, model.in_taken[p], model.in_offered[p], rate_text(model.in_taken[p], model.in_offered[p])));
    if (model.eg_taken[p] != model.eg_offered[p])
      model.fail($sformatf("%s: port %0d egress sent in %0d of %0d cycles with a sendable word (rate %s)", where, p, model.eg_taken[p], model.eg_offered[p], rate_text(model.eg_taken[p], model.eg_offered[p])));
    $display("%s: port %0d ingress %0d/%0d egress %0d/%0d", where, p, model.in_taken[p], model.in_offered[p], model.eg_taken[p], model.eg_offered[p]);
  endtask

  // full rate on one port with frames that do not end on a cell boundary; cell reuse after
  // more than a hold buffer of traffic; two ONUs of one table row rewritten in turn
  task automatic test_rate();
    int sizes[3] = '{72, 80, 88};
    int k;
    int rows[$];
    logic [31:0] d;
    start_run(600, 1'b0);
    $display("cycle %0d: start of the test proper", cyc);

    model.measure_reset();
    model.measure = 1'b1;
    k = 0;
    while (model.in_taken[0] < 2400) begin
      if (port_words[0].size() < 24) begin
        void'(queue_frame(0, rng.range(0, onus - 1), sizes[k % 3]));
        k++;
      end
      @(posedge clk);
    end
    model.measure = 1'b0;
    port_drain(0);
    rate_check("back-to-back 72, 80 and 88 bytes", 0);

    // 12 KB a port of random data, so that every cell is written again
    model.measure_reset();
    model.measure = 1'b1;
    bg_on = 1'b1;
    fork
      begin
        int ports[$] = '{0, 1, 2, 3};
        background(ports, 0, onus - 1);
      end
    join_none
    while (model.in_taken[0] < 1536 || model.in_taken[1] < 1536 || model.in_taken[2] < 1536 || model.in_taken[3] < 1536) @(posedge clk);
    bg_on = 1'b0;
    tm_drain();
    model.measure = 1'b0;

    // own intervals of neighbouring ONUs, which share a timer-table row
    for (int o = 0; o < 8; o++) set_own_interval(1, o, 100 + o);
    for (int o = 0; o < 8; o++) begin
      reg_write(port_reg(1, 12'h1c), o);
      reg_check(port_reg(1, 12'h24));
    end
    for (int o = 1; o < 8; o += 2) set_own_interval(1, o, 200 + o);
    for (int o = 0; o < 8; o++) begin
      reg_write(port_reg(1, 12'h1c), o);
      reg_check(port_reg(1, 12'h24));
    end
    for (int o = 0; o < 8; o++) set_own_interval(1, o, 0);
    settle("rate");
    rows = '{C_FRAME_IN, C_FRAME_OUT};
    for (int p = 0; p < 4; p++) begin
      check_counter_rows("rate", p, rows);
      stat_read(1, 64 * p + 1, 1'b1, d);
      model.counter_check(p, 1, 1, d, "rate");
    end
  endtask


  // every ONU of every port expires at one tick; the log, the wake-up grants and the counters
  // must show each expiry once, in order
  task automatic test_expire_all();
    int ports[$];
    int all_onus[$];
    int holders[$];
    int rows[$];
    int start_order[4];
    start_run(1024, 1'b1);
    calibrate(0);
    $display("cycle %0d: start of the test proper", cyc);
    // no more than 64 armings a frame and port, so that none may slip to the next frame:
    // half the ONUs doze for three frames, the other half sleep for two from the next frame
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, 12'h04), 3);
      reg_write(port_reg(p, 12'h08), 2);
    end
    ports = '{0, 1, 2, 3};
    holders = '{7, 64, onus - 1};
    for (int o = 0; o < onus / 2; o++) all_onus.push_back(o);
    wait_phase(0, 30, 60);
    ploam_burst(ports, all_onus, 1);
    all_onus.delete();
    for (int o = onus / 2; o < onus; o++) all_onus.push_back(o);
    wait_phase(0, 30, 60);
    ploam_burst(ports, all_onus, 2);
    for (int o = 0; o < onus / 2; o++) all_onus.push_back(o);
    wait_cycles(40);
    for (int p = 0; p < 4; p++) foreach (holders[i]) void'(queue_frame(p, holders[i], 64 + 64 * i));
    tm_drain();
    for (int p = 0; p < 4; p++) start_order[p] = model.wg_order[p].size();

    // port 0's builder stalls over the tick, so that the two wake-up grants chosen first wait
    // while the tick's other expiries ask for theirs
    bwm_stall_until[0] = cyc + 2 * model.period_now;
    wait_cycles(2 * model.period_now);
    wait_quiet(200, 5000);
    for (int p = 0; p < 4; p++) begin
      int got = model.wg_order[p].size() - start_order[p];
      if (model.last_expiry_order[p].size() != onus) model.fail($sformatf("bench: port %0d model expected %0d expiries at the tick", p, model.last_expiry_order[p].size()));
      if (got != onus) model.fail($sformatf("port %0d: %0d wake-up grants after the tick, expected %0d", p, got, onus));
      // every ONU once; the order is held to the rule of two grants chosen ahead by the model
      begin
        int seen[256];
        foreach (seen[o]) seen[o] = 0;
        for (int i = start_order[p]; i < model.wg_order[p].size(); i++) seen[model.wg_order[p][i]]++;
        for (int o = 0; o < onus; o++) if (seen[o] != 1) model.fail($sformatf("port %0d: %0d wake-up grants for ONU %0d after the tick, expected 1", p, seen[o], o));
      end
    end
    log_check("expire_all", 64);
    settle("expire_all");
    rows = '{C_EXPIRIES, C_WAKES, C_WAKE_GRANT, C_LOG_LOST, C_XOFF_OUT};
    for (int p = 0; p < 4; p++) check_counter_rows("expire_all", p, rows);

    // every ONU of every port holds a frame behind a stalled framer: a request to stay awake
    // changes nothing, a sleep request defers, and the empty queue brings low power; then each
    // ONU gets a held frame and the whole port is woken by clearing PM_EN
    for (int p = 0; p < 4; p++) set_port_intervals(p, 8, 8, 8, 8);
    all_onus.delete();
    for (int o = 0; o < onus; o++) all_onus.push_back(o);

    // first a sleep request of every ONU in AwakeForced, PM_EN cleared while the Sleep_Allow OFF
    // is held back, so that the ONU still holds Sleep_Allow ON: each is refused
    wait_messages_settled();
    ploam_out_stall_until = cyc + 100000;
    for (int p = 0; p < 4; p++) begin
      wait_phase(p, 40, 120);
      reg_write(port_reg(p, 12'h00), 0);
    end
    wait_cycles(onus + 40);
    ploam_burst(ports, all_onus, 1);
    ploam_out_stall_until = 0;
    wait_messages_settled();
    for (int p = 0; p < 4; p++) reg_write(port_reg(p, 12'h00), 1);
    wait_sleep_allow();
    wait_cycles(40);

    for (int p = 0; p < 4; p++) fr_stall_until[p] = cyc + 100000;
    foreach (all_onus[k]) for (int p = 0; p < 4; p++) void'(queue_frame(p, all_onus[k], 64));
    tm_drain();
    wait_cycles(30);
    wait_phase(0, 30, 60);
    ploam_burst(ports, all_onus, 0);
    wait_phase(0, 30, 60);
    foreach (ports[i]) foreach (all_onus[k]) begin
      if (!model.ploam_safe(ports[i], all_onus[k], 1))
        model.fail($sformatf("bench: sleep request for port %0d ONU %0d not decidable", ports[i], all_onus[k]));
      ploam_send(ports[i], all_onus[k], 1 + all_onus[k] % 3);
    end
    ploam_drain();
    wait_cycles(30);
    for (int p = 0; p < 4; p++) onu_state_check(p, 5 + 30 * p);
    for (int p = 0; p < 4; p++) fr_stall_until[p] = 0;
    foreach (all_onus[k]) for (int p = 0; p < 4; p++) wait_frames_out(p, all_onus[k], 3000);
    wait_cycles(40);
    foreach (all_onus[k]) for (int p = 0; p < 4; p++) void'(queue_frame(p, all_onus[k], 32));
    tm_drain();
    wait_cycles(30);
    for (int p = 0; p < 4; p++) begin
      wait_phase(p, 40, 120);
      reg_write(port_reg(p, 12'h00), 0);
    end
    wait_cycles(onus + 100);
    foreach (all_onus[k]) for (int p = 0; p < 4; p++) wait_frames_out(p, all_onus[k], 3000);
    for (int p = 0; p < 4; p++) reg_write(port_reg(p, 12'h00), 1);
    settle("every ONU");
    rows = '{C_FRAME_IN, C_FRAME_OUT, C_DROP_CAP, C_PLOAM_BAD, C_WAKES, C_WAKE_GRANT, C_XOFF_OUT};
    for (int p = 0; p < 4; p++) check_counter_rows("every ONU", p, rows);
    log_check("every ONU", 0);
  endtask


  // first transfers after the core comes back, reported for the record
  longint first_tm_t;
  longint first_dba_t;
  longint first_ploam_t;
  always @(posedge clk) begin
    if (!rst_n) begin
      first_tm_t = -1;
      first_dba_t = -1;
      first_ploam_t = -1;
    end
    if (core_live && !core_down) begin
      if (first_tm_t < 0 && tm_valid && tm_ready) first_tm_t = cyc;
      if (first_dba_t < 0 && dba_valid[0] && dba_ready[0]) first_dba_t = cyc;
      if (first_ploam_t < 0 && ploam_in_valid && ploam_in_ready) first_ploam_t = cyc;
    end
  end

  // reads of one core register, back to back, through resets of either domain
  bit hammer_on;
  int hammer_ok;
  int hammer_err;
  task automatic apb_hammer(int addr);
    logic [31:0] d;
    bit e;
    bit ok;
    while (hammer_on) begin
      apb_access(1'b0, addr, 32'h0, d, e, ok);
      if (ok && !e) begin
        hammer_ok++;
        // an access that the reset overtook may still return the old value
        if (!(apb_t_start <= t_rst_fall + 4 && apb_t_end >= t_rst_fall)) model.check_read(addr, d, apb_t_start, apb_t_end);
      end else if (ok) begin
        hammer_err++;
      end
    end
  endtask

  task automatic bring_up(int period, bit pm_on, string where);
    wait_core_live();
    wait_xon_flood();
    $display("%s: core live at %0d, %0d cycles after release; first transfers tm %0d dba %0d ploam %0d", where, t_live, t_live - t_rst_rise, first_tm_t, first_dba_t, first_ploam_t);
    configure(period, pm_on);
    if (pm_on) wait_sleep_allow();
  endtask

  // core resets in mid-traffic with sleeping ONUs and held frames, at the minimum length and
  // longer, with transfers waiting on every input and APB reads running through them
  task automatic test_reset_core();
    int ports[$];
    logic [31:0] d;
    int rows[$];
    start_run(600, 1'b1);
    calibrate(0);
    $display("cycle %0d: start of the test proper", cyc);
    for (int p = 0; p < 4; p++) reg_write(port_reg(p, 12'h04), 3);
    sleepy_lo = 8;
    sleepy_hi = 23;
    traffic_sleepy_pct = 25;
    for (int p = 0; p < 4; p++) begin
      grant_pool[p].delete();
      dba_rate[p] = 60;
      dba_auto[p] = 1'b1;
    end
    traffic_on = 1'b1;
    for (int p = 0; p < 4; p++) begin
      automatic int pp = p;
      fork
        traffic_port(pp);
      join_none
    end
    fork
      sleep_traffic(10, 30);
    join_none
    fr_ready_pct[1] = 60;
    wait_cycles(1000);

    // minimum length, in mid-traffic, reads running; ONU 9 of every port sleeps through it
    // and the Sleep_Allow OFF after the reset is held back (counterexample C3)
    for (int p = 0; p < 4; p++) ploam_safe_send(p, 9, 2);
    hammer_on = 1'b1;
    apb_expect_reset = 1'b1;
    fork
      apb_hammer(port_reg(1, 12'h04));
    join_none
    wait_cycles(100);
    fork
      begin
        wait_cycles(10);
        ploam_send(2, 3, 1);
      end
    join_none
    ploam_out_stall_until = cyc + 100000;
    core_reset_pulse(64);
    wait_core_live();
    wait_cycles(60);
    hammer_on = 1'b0;
    while (apb_busy) @(posedge clk);
    apb_expect_reset = 1'b0;
    $display("reads through the core reset: %0d answered, %0d with pslverr", hammer_ok, hammer_err);
    if (hammer_err == 0) model.fail("no APB access during the core reset ended with pslverr");
    wait_xon_flood();
    configure(600, 1'b1);
    for (int p = 0; p < 4; p++) onu_state_check(p, 9);
    ploam_out_stall_until = 0;
    bring_up(600, 1'b1, "core reset 1");
    reg_check_value(12'h030, 32'h0);
    calibrate(0);
    for (int p = 0; p < 4; p++) reg_write(port_reg(p, 12'h04), 2);
    wait_cycles(1200);

    // longer, with the framers stalled and a status read during the reset
    for (int p = 0; p < 4; p++) fr_stall_until[p] = cyc + 300;
    wait_cycles(150);
    rst_n = 1'b0;
    wait_cycles(20);
    reg_check_value(12'h004, 32'h1);
    reg_check(12'h000);
    fork
      begin
        wait_cycles(30);
        ploam_send(1, 3, 0);
      end
    join_none
    wait_cycles(200);
    #(clk_period * 0.61);
    rst_n = 1'b1;
    bring_up(600, 1'b1, "core reset 2");
    reg_check_value(12'h004, 32'h0);
    wait_cycles(800);
    traffic_on = 1'b0;
    settle("reset_core");
    rows = '{C_FRAME_IN, C_FRAME_OUT, C_FRAME_ERROR, C_PLOAM_IN, C_XOFF_OUT, C_PLOAM_OUT, C_WAKES};
    for (int p = 0; p < 4; p++) check_counter_rows("reset_core", p, rows);
    log_check("reset_core", 32);
    reset_full_buffer(0);
  endtask

  // fills a port behind a stalled framer with frames of awake ONUs until it holds back the
  // ingress, and returns CELLS_FREE; a frame sized from CELLS_FREE leaves four cells, so that
  // one-word frames, each of which takes a cell, are still on their way when the ready falls
  task automatic fill_port(int p, output int free_cells);
    int low_power;
    int guard = 0;
    int stalled = 0;
    fr_stall_until[p] = cyc + 100000;
    for (int k = 0; k < 5; k++) void'(queue_frame(p, 40 + k, 1518));
    port_drain(p);
    wait_cycles(20);
    read_cells(p, free_cells, low_power);
    if (free_cells > 5) void'(queue_frame(p, 45, 32 * (free_cells - 4)));
    for (int k = 0; k < 12; k++) void'(queue_frame(p, 50 + k % 8, 8));
    while (stalled < 60 && guard < 4000) begin
      @(posedge clk);
      guard++;
      if (tm_valid && !tm_ready && tm_port == p) stalled++;
      else stalled = 0;
    end
    read_cells(p, free_cells, low_power);
    if (free_cells > 3) model.fail($sformatf("port %0d holds back the ingress with %0d cells free", p, free_cells));
  endtask

  // a core reset while a port's hold buffer is full: every cell must be free again after it,
  // which a second fill to the full buffer and the frames that then leave show
  task automatic reset_full_buffer(int p);
    int free_cells;
    int low_power;
    fill_port(p, free_cells);
    $display("full hold buffer: port %0d with %0d cells free before the core reset", p, free_cells);
    core_reset_pulse(64);
    port_words[p].delete();
    fr_stall_until[p] = 0;
    bring_up(600, 1'b1, "core reset 3");
    read_cells(p, free_cells, low_power);
    if (free_cells != CELLS || low_power != 0) model.fail($sformatf("port %0d after the core reset: CELLS_FREE %0d CELLS_LOW_POWER %0d", p, free_cells, low_power));
    fill_port(p, free_cells);
    fr_stall_until[p] = 0;
    settle("full buffer reset");
    read_cells(p, free_cells, low_power);
    if (free_cells != CELLS || low_power != 0) model.fail($sformatf("port %0d idle with CELLS_FREE %0d CELLS_LOW_POWER %0d", p, free_cells, low_power));
  endtask

  // an APB write cut by one reset at a given delay after its setup phase
  task automatic cut_write(bit core, int addr, logic [31:0] value, real delay_ns, output bit done, output bit slverr);
    logic [31:0] r;
    fork
      apb_access(1'b1, addr, value, r, slverr, done);
      begin
        wait (apb_psel);
        #(delay_ns);
        if (core) begin
          rst_n = 1'b0;
          wait_cycles(64);
          #(clk_period * 0.43);
          rst_n = 1'b1;
        end else begin
          presetn = 1'b0;
          repeat (5) @(posedge pclk);
          #(0.7 + rng.range(0, 8000) * 0.001);
          presetn = 1'b1;
        end
      end
    join
  endtask

  // each reset alone in each cycle of a register transfer, both together at their minimum
  // lengths, and the APB reset in mid-traffic
  task automatic test_reset_apb();
    logic [31:0] d;
    logic [31:0] prior;
    bit done;
    bit slverr;
    int ports[$];
    all_ready();
    tm_rate = 100;
    power_up(64, 5);
    wait_core_live();
    wait_xon_flood();
    configure(600, 1'b0);
    $display("cycle %0d: start of the test proper", cyc);

    // the APB reset at 24 points of a write to a core register
    for (int k = 0; k < 24; k++) begin
      logic [31:0] v = 32'h3000 + k;
      prior = model.interval_doze[0];
      apb_expect_reset = 1'b1;
      cut_write(1'b0, port_reg(0, 12'h04), v, 0.4 + k * 2.6 + rng.range(0, 900) * 0.001, done, slverr);
      repeat (4) @(posedge pclk);
      reg_read(port_reg(0, 12'h04), d);
      if (d != prior && d != v) model.fail($sformatf("presetn at step %0d of a write: INTERVAL_DOZE %h, neither %h nor %h", k, d, prior, v));
      model.interval_doze[0] = d;
      reg_write(port_reg(0, 12'h04), 32'h2000 + k);
      repeat (10) @(posedge pclk);
      reg_check(port_reg(0, 12'h04));
      reg_check(port_reg(0, 12'h08));
      reg_check(12'h010);
    end
    apb_expect_reset = 1'b0;

    // the core reset at 12 points of a write to a core register
    for (int k = 0; k < 12; k++) begin
      logic [31:0] v = 32'h4000 + k;
      apb_expect_reset = 1'b1;
      cut_write(1'b1, port_reg(1, 12'h04), v, 0.4 + k * 5.1 + rng.range(0, 900) * 0.001, done, slverr);
      if (!done) model.fail($sformatf("core reset at step %0d of a write: the access never ended", k));
      wait_core_live();
      wait_status_clear();
      apb_expect_reset = 1'b0;
      reg_read(port_reg(1, 12'h04), d);
      if (d != 16) model.fail($sformatf("core reset at step %0d of a write of %h: INTERVAL_DOZE reads %h after the reset, expected 16", k, v, d));
      reg_check(12'h010);
    end
    wait_xon_flood();
    configure(600, 1'b1);
    wait_sleep_allow();

    // both resets together at their minimum lengths, in mid-traffic
    bg_on = 1'b1;
    ports = '{0, 1, 2, 3};
    fork
      background(ports, 0, onus - 1);
    join_none
    for (int p = 0; p < 4; p++) begin
      dba_rate[p] = 50;
      dba_auto[p] = 1'b1;
    end
    wait_cycles(600);
    fork
      begin
        presetn = 1'b0;
        repeat (5) @(posedge pclk);
        #(1.1);
        presetn = 1'b1;
      end
      core_reset_pulse(64);
    join
    bring_up(600, 1'b1, "both resets");
    reg_check(12'h000);
    wait_cycles(800);

    // the APB reset alone in mid-traffic, then an access in the first cycle it is taken
    for (int k = 0; k < 3; k++) begin
      wait_cycles(300 + rng.range(0, 200));
      #(rng.range(0, 9000) * 0.001);
      presetn = 1'b0;
      repeat (5 + k) @(posedge pclk);
      #(rng.range(100, 9000) * 0.001);
      presetn = 1'b1;
      repeat (4) @(posedge pclk);
      reg_check(port_reg(2, 12'h04));
      reg_check(12'h000);
    end
    bg_on = 1'b0;
    settle("reset_apb");
  endtask


  // mixed frames, including out-of-range tags, oversize frames and stray words
  bit mixed_frames;
  task automatic stress_port(int p);
    while (traffic_on) begin
      if (port_words[p].size() < 12) begin
        int r = rng.range(0, 99);
        int o;
        if (rng.chance(traffic_sleepy_pct)) o = rng.range(sleepy_lo, sleepy_hi);
        else o = pick_awake_onu();
        if (mixed_frames && r < 1) void'(queue_frame(p, rng.range(onus, 255), rng.range(64, 600)));
        else if (mixed_frames && r < 3) begin
          if (cyc >= reserve_until[p][o]) void'(queue_frame(p, o, rng.range(2001, 2400)));
        end else if (mixed_frames && r < 4) queue_word(p, o, 1'b0, rng.chance(50), rng.range(0, 7));
        else if (cyc >= reserve_until[p][o]) void'(queue_frame(p, o, pick_length()));
      end
      @(posedge clk);
    end
  endtask

  // everything at once at the shortest frame period, with stalls on every output, a port's
  // PM_EN toggled, FRAME_PERIOD rewritten and a core reset in the middle
  task automatic test_stress();
    longint t_end;
    int rows[$];
    start_run(512, 1'b1);
    calibrate(0);
    $display("cycle %0d: start of the test proper", cyc);
    set_intervals(1, 2, 3, 1);
    sleepy_lo = 8;
    sleepy_hi = 47;
    traffic_sleepy_pct = 25;
    mixed_frames = 1'b1;
    for (int p = 0; p < 4; p++) begin
      fr_ready_pct[p] = 80 + 5 * p;
      bwm_ready_pct[p] = 85;
      grant_pool[p].delete();
      dba_rate[p] = 80;
      dba_auto[p] = 1'b1;
    end
    grant_out_of_range_pct = 2;
    ploam_out_ready_pct = 70;
    xoff_ready_pct = 70;
    traffic_on = 1'b1;
    for (int p = 0; p < 4; p++) begin
      automatic int pp = p;
      fork
        stress_port(pp);
      join_none
    end
    fork
      sleep_traffic(6, 24);
    join_none

    for (int round = 0; round < 2; round++) begin
      t_end = cyc + run_cycles / 4;
      while (cyc < t_end) begin
        int p = rng.range(0, 3);
        int o = rng.range(sleepy_lo, sleepy_hi);
        wait_cycles(rng.range(400, 900));
        case (rng.range(0, 3))
          0: begin
            for (int k = 0; k < 32 && !is_low_power(model.u[p][o].st); k++) o = rng.range(sleepy_lo, sleepy_hi);
            if (is_low_power(model.u[p][o].st)) force_wake_one(p, o);
          end
          1: begin
            ploam_pause = 1'b1;
            ploam_drain();
            wait_phase(3, 40, 120);
            reg_write(port_reg(3, 12'h00), 0);
            wait_cycles(300);
            wait_phase(3, 40, 120);
            reg_write(port_reg(3, 12'h00), 1);
            ploam_pause = 1'b0;
          end
          2: begin
            xoff_stall_until = cyc + rng.range(50, 400);
            ploam_out_stall_until = cyc + rng.range(50, 400);
          end
          default: begin
            for (int q = 0; q < 4; q++) fr_stall_until[q] = cyc + rng.range(20, 300);
          end
        endcase
      end
      if (round == 0) begin
        ploam_pause = 1'b1;
        ploam_drain();
        wait_phase(0, 40, 100);
        reg_write(12'h010, 700);
        model.period_change(700);
        ploam_pause = 1'b0;
        wait_cycles(1000);
        core_reset_pulse(64 + rng.range(0, 30));
        bring_up(512, 1'b1, "stress");
        ploam_pause = 1'b1;
        ploam_drain();
        calibrate(0);
        set_intervals(1, 2, 3, 1);
        ploam_pause = 1'b0;
      end
    end
    traffic_on = 1'b0;
    settle("stress");
    rows = '{C_FRAME_IN, C_FRAME_OUT, C_DROP_TAG, C_OVERSIZE, C_FRAME_ERROR, C_GRANT_PASS, C_GRANT_DROP, C_WAKE_GRANT, C_WAKES, C_EXPIRIES};
    for (int p = 0; p < 4; p++) check_counter_rows("stress", p, rows);
    log_check("stress", 24);
  endtask

  // the contended held burst
  task automatic test_op_race();
    int free_cells;
    int low_power;
    start_run(600, 1'b1);
    calibrate(0);
    for (int k = 0; k < 8; k++) held_burst_contended(0, 90 - 5 * k);
    settle("operations with decrements");
    read_cells(0, free_cells, low_power);
    if (free_cells != CELLS || low_power != 0) model.fail($sformatf("port 0 idle with CELLS_FREE %0d CELLS_LOW_POWER %0d", free_cells, low_power));
  endtask

  task automatic run_test(string name);
    run_cycles = name == "workload" ? 30000 : 20000;
    void'($value$plusargs("cycles=%d", run_cycles));
    case (name)
      "workload": test_workload();
      "wake": test_wake();
      "fill": test_fill();
      "timers": test_timers();
      "pm": test_pm();
      "tags": test_tags();
      "rate": test_rate();
      "expire_all": test_expire_all();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "stress": test_stress();
      "op_race": test_op_race();
      default: begin
        model.fail($sformatf("unknown test %s", name));
      end
    endcase
  endtask

  // run control

  // results of the model of an earlier workload phase, which a restart replaces
  int earlier_errors;
  int earlier_notes;
  int earlier_grant_latencies;
  int earlier_grant_latency_max;
  int earlier_wake_latencies;
  int earlier_wake_latency_max;
  int earlier_tick_checks;
  longint earlier_cycles;

  // bench, rng and model as at the start of a run of the current seed
  task automatic bench_init();
    rng = new(longint'(seed) * 7919 + 17);
    model = new();
    model.measure = 1'b0;
    model.verbose = $test$plusargs("verbose");
    onus = 0;
    cyc = 0;
    last_activity = 0;
    resets_seen = 0;
    t_rst_fall = 0;
    t_rst_rise = 0;
    t_live = 0;
    core_down = 1'b0;
    core_live = 1'b0;
    tm_busy = 1'b0;
    ploam_busy = 1'b0;
    apb_busy = 1'b0;
    apb_expect_reset = 1'b0;
    grant_serial = 0;
    apb_end_time = -1.0;
    ingress_watch = 1'b0;
    ingress_stalls = 0;
    ingress_stalled = 1'b0;
    bg_on = 1'b0;
    traffic_on = 1'b0;
    ploam_pause = 1'b0;
    mixed_frames = 1'b0;
    hammer_on = 1'b0;
    hammer_ok = 0;
    hammer_err = 0;
    sleepy_lo = 8;
    sleepy_hi = 39;
    traffic_sleepy_pct = 0;
    first_tm_t = -1;
    first_dba_t = -1;
    first_ploam_t = -1;
    for (int p = 0; p < 4; p++) begin
      frame_serial[p] = 0;
      dba_busy[p] = 1'b0;
      dba_live[p] = 1'b0;
      bwm_wait[p] = 1'b0;
      fr_wait[p] = 1'b0;
      fr_words[p] = 0;
      dba_auto[p] = 1'b0;
      dba_rate[p] = 0;
      for (int o = 0; o < 256; o++) begin
        reserve_until[p][o] = 0;
        xoff_msgs[p][o] = 0;
        xon_seen[p][o] = 0;
      end
      xon_count[p] = 0;
    end
    xoff_wait = 1'b0;
    plo_wait = 1'b0;
    all_ready();
    tm_rate = 100;
    tm_prefer = -1;
    for (int p = 0; p < 4; p++) begin
      port_words[p].delete();
      dba_q[p].delete();
      grant_pool[p].delete();
      bwm_ready_prev[p] = 1'b0;
    end
    ploam_q.delete();
    length_mix = 0;
    live_checked = 1'b0;
  endtask

  initial begin : main
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    onus_arg = 0;
    void'($value$plusargs("onus=%d", onus_arg));
    earlier_errors = 0;
    earlier_notes = 0;
    earlier_grant_latencies = 0;
    earlier_grant_latency_max = 0;
    earlier_wake_latencies = 0;
    earlier_wake_latency_max = 0;
    earlier_tick_checks = 0;
    earlier_cycles = 0;
    bench_init();
    $display("test %s seed %0d clk %0.4f ns pclk 10 ns offset %0.3f ns", test_name, seed, clk_period, pclk_offset);
    run_test(test_name);
    finish_run();
  end

  task automatic carry_results();
    model.error_summary();
    earlier_errors += model.errors;
    earlier_notes += model.notes;
    earlier_grant_latencies += model.grant_latency_samples;
    if (model.grant_latency_max > earlier_grant_latency_max) earlier_grant_latency_max = model.grant_latency_max;
    earlier_wake_latencies += model.wake_latency_samples;
    if (model.wake_latency_max > earlier_wake_latency_max) earlier_wake_latency_max = model.wake_latency_max;
    earlier_tick_checks += model.tobs_checked;
    earlier_cycles += cyc;
  endtask

  task automatic finish_run();
    int errors;
    int grant_latency_max;
    int wake_latency_max;
    errors = earlier_errors + model.errors;
    grant_latency_max = model.grant_latency_max > earlier_grant_latency_max ? model.grant_latency_max : earlier_grant_latency_max;
    wake_latency_max = model.wake_latency_max > earlier_wake_latency_max ? model.wake_latency_max : earlier_wake_latency_max;
    if (model.grant_latency_samples + earlier_grant_latencies > 0) $display("FIGURE grant_latency %0d", grant_latency_max);
    if (model.wake_latency_samples + earlier_wake_latencies > 0) $display("FIGURE wake_latency %0d", wake_latency_max);
    model.error_summary();
    $display("ONUs no longer checked: %0d %0d %0d %0d", model.lost_onus[0], model.lost_onus[1], model.lost_onus[2], model.lost_onus[3]);
    $display("summary: %0d errors, %0d notes, %0d grant latencies (max %0d), %0d wake latencies (max %0d), %0d tick checks, %0d cycles",
             errors, earlier_notes + model.notes, earlier_grant_latencies + model.grant_latency_samples, grant_latency_max,
             earlier_wake_latencies + model.wake_latency_samples, wake_latency_max, earlier_tick_checks + model.tobs_checked,
             earlier_cycles + cyc);
    if (errors > 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endtask

  // watchdog
  initial begin
    longint limit = 400000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cyc > limit);
    model.fail($sformatf("watchdog: run still going after %0d cycles", limit));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
