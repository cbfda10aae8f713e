package psc_model_pkg;

  localparam int PORTS = 4;
  localparam int MAX_ONUS = 256;
  localparam int CELLS = 256;
  localparam int LP_ADMIT_LIMIT = 129;
  localparam int MAX_FRAME_WORDS = 250;
  localparam int MAX_FRAME_CELLS = 63;
  localparam longint FAR = 64'sd1 << 60;

  // state codes
  localparam int ST_AWAKE_FORCED = 0;
  localparam int ST_AWAKE_FREE = 1;
  localparam int ST_LOW_POWER = 2;
  localparam int ST_ALERTED = 5;
  localparam int ST_DEFER = 8;

  // counter rows
  localparam int C_FRAME_IN = 0;
  localparam int C_FRAME_OUT = 1;
  localparam int C_DROP_CAP = 2;
  localparam int C_DROP_TAG = 3;
  localparam int C_OVERSIZE = 4;
  localparam int C_FRAME_ERROR = 5;
  localparam int C_GRANT_PASS = 6;
  localparam int C_GRANT_DROP = 7;
  localparam int C_WAKE_GRANT = 8;
  localparam int C_PLOAM_IN = 9;
  localparam int C_PLOAM_BAD = 10;
  localparam int C_PLOAM_OUT = 11;
  localparam int C_XOFF_OUT = 12;
  localparam int C_WAKES = 13;
  localparam int C_EXPIRIES = 14;
  localparam int C_LOG_LOST = 15;

  // log causes
  localparam int CAUSE_PLOAM = 0;
  localparam int CAUSE_TIMER = 1;
  localparam int CAUSE_FORCED = 2;
  localparam int CAUSE_QUEUE = 3;

  // pin-to-update windows in cycles: only end-to-end latencies are bounded, so every rule that
  // depends on the internal cycle of an update is judged over a window
  localparam int W_PLOAM = 8;
  localparam int W_GRANT = 6;
  localparam int W_INGRESS = 8;
  localparam int W_EMPTY = 10;
  localparam int W_APB_AFTER = 2;
  localparam int W_APB_PENDING = 400;
  localparam int W_MESSAGE = 16;
  localparam int W_MERGE = 10;
  localparam int ARM_GUARD = 10;

  function automatic bit is_low_power(int s);
    return s >= 2 && s <= 4;
  endfunction

  function automatic bit is_alerted(int s);
    return s >= 5 && s <= 7;
  endfunction

  function automatic bit is_defer(int s);
    return s >= 8 && s <= 10;
  endfunction

  function automatic int mode_of(int s);
    return (s - 2) % 3;
  endfunction

  function automatic bit passes_grants(int s);
    return !(is_low_power(s) || is_defer(s));
  endfunction

  function automatic bit wants_xoff(int s);
    return is_low_power(s) || is_defer(s);
  endfunction

  function automatic bit wants_sleep_allow(int s);
    return !(s == ST_AWAKE_FORCED || is_alerted(s));
  endfunction

  // string literals of unequal length in a conditional come out padded, so pick them here
  function automatic string text_if(bit c, string a, string b);
    if (c) return a;
    return b;
  endfunction

  function automatic string state_name(int s);
    case (s)
      0: return "AwakeForced";
      1: return "AwakeFree";
      2: return "LowPowerDoze";
      3: return "LowPowerSleep";
      4: return "LowPowerWatch";
      5: return "AlertedDoze";
      6: return "AlertedSleep";
      7: return "AlertedWatch";
      8: return "DeferDoze";
      9: return "DeferSleep";
      10: return "DeferWatch";
      default: return $sformatf("state%0d", s);
    endcase
  endfunction

  function automatic logic [63:0] wake_grant_word(int onu, int size);
    logic [63:0] w;
    w = '0;
    w[63:56] = onu[7:0];
    w[55:42] = 14'(onu);
    w[41] = 1'b0;
    w[40] = 1'b1;
    w[39:24] = 16'h0;
    w[23:8] = size[15:0];
    w[7] = 1'b1;
    w[6:5] = 2'b00;
    w[4:0] = 5'b0;
    return w;
  endfunction

  typedef struct {
    longint lo;
    longint hi;
    int st;
    bit ploam;
  } change_t;

  typedef struct {
    longint lo;
    longint hi;
    int val;
  } level_t;

  typedef struct {
    int off;
    int onu;
    int old_value;
    longint start;
    longint end_t;
  } interval_write_t;

  class rng_c;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0) state = 1;
      void'(next64());
    endfunction

    function longint unsigned next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(next64() % longint'(hi - lo + 1));
    endfunction

    function bit chance(int pct);
      return range(0, 99) < pct;
    endfunction
  endclass

  class frame_c;
    int port;
    int onu;
    int serial;
    logic [63:0] words[$];
    longint t_word[$];
    bit ended;
    longint t_end;
    int final_bytes;
    bit cut;
    bit oversize;
    int hold;
    int drop;
    int held_epoch;
    bit released;
    longint release_t;
    int sent;
    int matured;

    function int cells();
      return (words.size() + 3) / 4;
    endfunction

    function int length_bytes();
      if (cut) return words.size() * 8;
      return (words.size() - 1) * 8 + final_bytes + 1;
    endfunction

    function bit sendable_class();
      return drop == 0 && (hold == 0 || released);
    endfunction
  endclass

  typedef struct {
    longint t;
    frame_c f;
    int idx;
  } mature_t;

  typedef struct {
    int onu;
    int states;
    int cause;
    int stamp_lo;
    int stamp_hi;
    bit optional;
  } log_entry_t;

  typedef struct {
    logic [63:0] grant;
    longint t_in;
    bit maybe;
  } grant_exp_t;

  typedef struct {
    int onu;
    longint t_wake;
    bit measurable;
    longint limit;
    longint deadline;
    bit ready_ok;
    bit first_in_line;
    string kind;
  } wake_t;

  class onu_c;
    int st;
    int base;
    change_t hist[$];
    int sa_sent;
    longint sa_t;
    longint sa_off_t;
    bit sa_clean;
    longint sa_commit_t;
    longint xo_commit_t;
    longint sleep_decided_t;
    bit sa_force;
    bit sa_extra;
    int xoff_sent;
    bit wg_pending;
    int wg_overtaken;
    longint wg_req_lo;
    longint wg_req_hi;
    longint wg_merge_t;
    bit wg_extra;
    longint wg_last_t;
    longint wg_first_valid_t;
    bit armed;
    int dl_lo;
    int dl_hi;
    longint arm_lo;
    longint arm_hi;
    int arm_off;
    int own_interval;
    frame_c q[$];
    frame_c eg_cur;
    int eg_idx;
    int hold_base;
    level_t hold_hist[$];
    int maybe_frames;
    int wakes;
    bit lost;
    bit calibrating;
    longint busy_until;
    int grant_faults;
    bit was_lost;

    function new();
      reset();
    endfunction

    function void reset();
      st = ST_AWAKE_FORCED;
      base = ST_AWAKE_FORCED;
      hist.delete();
      sa_sent = 1;
      sa_t = -FAR;
      sa_off_t = -FAR;
      sa_clean = 0;
      sa_commit_t = -FAR;
      xo_commit_t = -FAR;
      sleep_decided_t = -FAR;
      sa_force = 0;
      sa_extra = 0;
      xoff_sent = 1;
      wg_pending = 0;
      wg_overtaken = 0;
      wg_req_lo = 0;
      wg_req_hi = 0;
      wg_merge_t = -FAR;
      wg_extra = 0;
      wg_last_t = -FAR;
      wg_first_valid_t = -FAR;
      armed = 0;
      dl_lo = 0;
      dl_hi = 0;
      arm_lo = -FAR;
      arm_hi = -FAR;
      arm_off = 0;
      own_interval = 0;
      q.delete();
      eg_cur = null;
      eg_idx = 0;
      hold_base = 0;
      hold_hist.delete();
      maybe_frames = 0;
      wakes = 0;
      lost = 0;
      calibrating = 0;
      busy_until = -FAR;
      grant_faults = 0;
      was_lost = 0;
    endfunction

    function longint last_hi();
      if (hist.size() == 0) return -FAR;
      return hist[hist.size() - 1].hi;
    endfunction

    function int certain_frames();
      int n = 0;
      foreach (q[i]) if (q[i].drop == 0) n++;
      return n;
    endfunction
  endclass

  class psc_model;
    int onus;
    bit verbose;
    longint now;
    int errors;
    int printed;
    int error_kinds[string];
    int notes;
    int max_print;
    onu_c u[PORTS][MAX_ONUS];

    // registers
    int frame_period;
    int stat_addr;
    int log_addr;
    int pm_en[PORTS];
    int interval_doze[PORTS];
    int interval_sleep[PORTS];
    int interval_watch[PORTS];
    int interval_alerted[PORTS];
    int wake_grant_size[PORTS];
    int wake_grant_prev[PORTS];
    longint wake_grant_change_hi[PORTS];
    int onu_select[PORTS];

    // frame timing
    bit tick_known[PORTS];
    longint last_tick[PORTS];
    longint prev_tick[PORTS];
    longint next_tick[PORTS];
    int fc[PORTS];
    bit fc_aligned;
    int period_now;
    int calib_port_pending[PORTS];

    // ingress
    bit in_prog[PORTS];
    longint last_close_t[PORTS];
    frame_c in_cur[PORTS];
    int serial_seen[PORTS];

    // statistics
    longint cnt_lo[PORTS][16];
    longint cnt_hi[PORTS][16];
    longint bytes_lo[PORTS][2];
    longint bytes_hi[PORTS][2];
    log_entry_t log_q[PORTS][$];
    longint log_required;
    int log_lossable[PORTS];
    longint log_optional;

    // grants
    grant_exp_t gq[PORTS][$];
    longint last_dba_t[PORTS];
    longint bwm_low_t[PORTS];
    longint fr_high_t[PORTS];
    longint plo_stall_t;
    int grant_latency_max;
    int grant_latency_samples;

    // egress and wakes
    mature_t mq[PORTS][$];
    int mat_unsent[PORTS];
    longint eg_offered[PORTS];
    longint eg_taken[PORTS];
    longint in_offered[PORTS];
    longint in_taken[PORTS];
    longint gr_offered[PORTS];
    longint gr_taken[PORTS];
    bit measure;
    wake_t wq[PORTS][$];
    int wake_latency_max;
    int wake_latency_samples;
    int forced_latency_max;

    // tick-observable checks
    int tobs_onu[PORTS];
    longint tobs_t[PORTS];
    int tobs_checked;

    // observed wake-up grant order, per port, for ordering checks
    int wg_order[PORTS][$];

    int lost_onus[PORTS];
    int ever_lost[PORTS];
    interval_write_t interval_writes[PORTS][$];
    int arms_frame[PORTS];
    int arms_count[PORTS];
    int load_frame;
    int tick_load;
    int last_expiry_order[PORTS][$];

    // ONUs that the register write in progress has changed
    int pend_touched[$];
    longint pend_t;

    function new();
      foreach (u[p, o]) u[p][o] = new();
      onus = MAX_ONUS;
      max_print = 200;
      errors = 0;
      printed = 0;
      notes = 0;
      grant_latency_max = 0;
      grant_latency_samples = 0;
      wake_latency_max = 0;
      wake_latency_samples = 0;
      forced_latency_max = 0;
      tobs_checked = 0;
      now = 0;
      core_reset();
    endfunction

    function void lose(int p, int o);
      if (!u[p][o].lost) begin
        lost_onus[p]++;
        ever_lost[p]++;
      end
      u[p][o].lost = 1;
      u[p][o].was_lost = 1;
    endfunction

    // once the test has read an ONU's state back, the model takes it up again from there
    function void relearn(int p, int o, int st);
      onu_c x = u[p][o];
      if (x.lost) lost_onus[p]--;
      x.lost = 0;
      x.hist.delete();
      x.base = st;
      x.st = st;
      x.armed = is_low_power(st) || is_alerted(st);
      x.wg_pending = 0;
      x.wg_extra = 0;
      x.busy_until = now;
      x.sa_commit_t = now;
      x.xo_commit_t = now;
    endfunction

    // the text of an error without its numbers, so that one fault on many ONUs prints a few times
    function string error_kind(string s);
      string k = "";
      int i = 0;
      while (i < s.len()) begin
        int run = 0;
        while (i + run < s.len() && ((s[i + run] >= "0" && s[i + run] <= "9") || (s[i + run] >= "a" && s[i + run] <= "f"))) run++;
        if (run >= 8 || (run > 0 && s[i] >= "0" && s[i] <= "9")) i += run;
        else begin
          k = {k, s.substr(i, i)};
          i++;
        end
      end
      return k;
    endfunction

    function void fail(string s);
      string k = error_kind(s);
      errors++;
      if (!error_kinds.exists(k)) error_kinds[k] = 0;
      error_kinds[k]++;
      if (error_kinds[k] <= 4 && printed < max_print) begin
        $display("ERROR cycle %0d: %s", now, s);
        printed++;
      end else if (error_kinds[k] == 5) begin
        $display("ERROR cycle %0d: (further errors like the one above not printed)", now);
      end
    endfunction

    function void error_summary();
      foreach (error_kinds[k]) if (error_kinds[k] > 4) $display("errors of one kind: %0d x \"%s\"", error_kinds[k], k);
    endfunction

    function void note(string s);
      notes++;
      if (notes <= 40) $display("note cycle %0d: %s", now, s);
    endfunction

    // reset of the core domain
    function void core_reset();
      foreach (u[p, o]) u[p][o].reset();
      frame_period = 96250;
      period_now = 96250;
      stat_addr = 0;
      log_addr = 0;
      for (int p = 0; p < PORTS; p++) begin
        pm_en[p] = 0;
        interval_doze[p] = 16;
        interval_sleep[p] = 64;
        interval_watch[p] = 64;
        interval_alerted[p] = 8;
        wake_grant_size[p] = 64;
        wake_grant_prev[p] = 64;
        wake_grant_change_hi[p] = -FAR;
        onu_select[p] = 0;
        tick_known[p] = 0;
        last_tick[p] = -FAR;
        prev_tick[p] = -FAR;
        next_tick[p] = FAR;
        fc[p] = 0;
        calib_port_pending[p] = 0;
        in_prog[p] = 0;
        in_cur[p] = null;
        last_close_t[p] = -FAR;
        for (int k = 0; k < 16; k++) begin
          cnt_lo[p][k] = 0;
          cnt_hi[p][k] = 0;
        end
        bytes_lo[p][0] = 0;
        bytes_lo[p][1] = 0;
        bytes_hi[p][0] = 0;
        bytes_hi[p][1] = 0;
        log_q[p].delete();
        gq[p].delete();
        last_dba_t[p] = -FAR;
        bwm_low_t[p] = now;
        fr_high_t[p] = now;
        plo_stall_t = now;
        mq[p].delete();
        mat_unsent[p] = 0;
        wq[p].delete();
        tobs_onu[p] = -1;
        tobs_t[p] = 0;
        wg_order[p].delete();
        last_expiry_order[p].delete();
        lost_onus[p] = 0;
        ever_lost[p] = 0;
        interval_writes[p].delete();
        arms_frame[p] = -1;
        arms_count[p] = 0;
        log_lossable[p] = 0;
      end
      fc_aligned = 0;
      load_frame = -1;
      tick_load = 0;
      log_required = 0;
      log_optional = 0;
    endfunction

    function void cnt_add(int p, int k, int lo, int hi);
      cnt_lo[p][k] += lo;
      cnt_hi[p][k] += hi;
    endfunction

    // state history

    function void add_change(int p, int o, longint lo, longint hi, int st, bit from_ploam = 0);
      onu_c x = u[p][o];
      change_t c;
      if (st == x.st && x.hist.size() > 0 && x.hist[x.hist.size() - 1].st == st) return;
      if (x.hist.size() > 0) begin
        if (lo < x.hist[x.hist.size() - 1].lo) lo = x.hist[x.hist.size() - 1].lo;
        if (hi < x.hist[x.hist.size() - 1].hi) hi = x.hist[x.hist.size() - 1].hi;
      end
      if (hi < lo) hi = lo;
      c.lo = lo;
      c.hi = hi;
      c.st = st;
      c.ploam = from_ploam;
      x.hist.push_back(c);
      x.st = st;
      while (x.hist.size() > 1 && x.hist[1].hi < now - 400) begin
        x.base = x.hist[0].st;
        void'(x.hist.pop_front());
      end
    endfunction

    function int possible(int p, int o, longint a, longint b);
      onu_c x = u[p][o];
      int s;
      int mask;
      int first;
      s = x.base;
      first = 0;
      for (int i = 0; i < x.hist.size(); i++) begin
        if (x.hist[i].hi < a) begin
          s = x.hist[i].st;
          first = i + 1;
        end
      end
      mask = 1 << s;
      for (int i = first; i < x.hist.size(); i++) begin
        if (x.hist[i].lo <= b) mask |= 1 << x.hist[i].st;
      end
      return mask;
    endfunction

    function bit settled(int p, int o, longint t);
      return u[p][o].last_hi() < t && u[p][o].busy_until < t;
    endfunction

    // the egress may free an ONU's last cell before its last word is seen on the pins, so a
    // queue counts as surely not empty only while a frame of it is still coming in, or while
    // the framer has been stalled long enough that a long frame cannot have been read out
    function bit holding_sure(int p, int o);
      onu_c x = u[p][o];
      foreach (x.q[i]) begin
        if (x.q[i].drop == 0 && !x.q[i].ended) return 1;
        if (x.q[i].drop == 0 && now - fr_high_t[p] > 20 && x.q[i].words.size() - x.q[i].sent >= 8) return 1;
      end
      return 0;
    endfunction

    // PLOAM events of one ONU are applied in the order they came, so only changes of other
    // sources make a new event's outcome depend on the cycle
    function bit settled_for_ploam(int p, int o, longint t);
      onu_c x = u[p][o];
      for (int i = x.hist.size() - 1; i >= 0; i--) begin
        if (x.hist[i].hi < t) return 1;
        if (!x.hist[i].ploam) return 0;
      end
      return 1;
    endfunction

    // messages leave in the order they were taken from the pending set, each with the value
    // wanted when it was taken; the earliest such cycle after the previous message's shows a
    // message that no order of taking explains, however long messages are held back
    function longint earliest_wanted(int p, int o, int kind, int v, longint from);
      onu_c x = u[p][o];
      int m = possible(p, o, from, from);
      for (int s = 0; s < 11; s++) if (m[s] && (kind == 2 ? wants_xoff(s) : wants_sleep_allow(s)) == v) return from;
      foreach (x.hist[i]) begin
        if (x.hist[i].hi >= from && (kind == 2 ? wants_xoff(x.hist[i].st) : wants_sleep_allow(x.hist[i].st)) == v)
          return x.hist[i].lo > from ? x.hist[i].lo : from;
      end
      return FAR;
    endfunction

    // Sleep_Allow ON sent for certain: the last message was ON, and the last change that
    // wanted OFF was answered by an OFF seen before that ON, or came long before it
    function bit sa_on_certain(int p, int o);
      onu_c x = u[p][o];
      int j = -1;
      if (x.sa_sent != 1 || x.sa_force || !wants_sleep_allow(x.st)) return 0;
      foreach (x.hist[i]) if (!wants_sleep_allow(x.hist[i].st)) j = i;
      if (j < 0) return 1;
      if (x.sa_off_t >= x.hist[j].lo && x.sa_off_t < x.sa_t) return 1;
      // no ON could be pending before that change if the state before it wanted OFF too
      if (!wants_sleep_allow(j > 0 ? x.hist[j - 1].st : x.base) && x.sa_off_t < x.hist[j].lo && x.sa_t > x.hist[j].lo) return 1;
      if (x.sa_clean && x.hist[j].hi < x.sa_t - 8) return 1;
      return x.hist[j].hi < x.sa_t - W_MESSAGE;
    endfunction

    // a grant taken in cycle t sees every PLOAM event taken before t and none after, while
    // changes of other sources are judged over the grant's lookup window
    function int possible_for_grant(int p, int o, longint t);
      onu_c x = u[p][o];
      int s = x.base;
      int mask;
      int first = 0;
      for (int i = 0; i < x.hist.size(); i++) begin
        if ((x.hist[i].ploam ? x.hist[i].lo : x.hist[i].hi) < t + 1 - (x.hist[i].ploam ? 0 : 1)) begin
          s = x.hist[i].st;
          first = i + 1;
        end
      end
      mask = 1 << s;
      for (int i = first; i < x.hist.size(); i++) begin
        if (x.hist[i].ploam ? x.hist[i].lo <= t : x.hist[i].lo <= t + W_GRANT) mask |= 1 << x.hist[i].st;
        if (x.hist[i].ploam && x.hist[i].lo > t) break;
      end
      return mask;
    endfunction

    function int mask_all(int mask, int kind);
      int yes = 0;
      int no = 0;
      for (int s = 0; s < 11; s++) begin
        if (mask[s]) begin
          bit v = kind == 0 ? passes_grants(s) : is_low_power(s);
          if (v) yes++;
          else no++;
        end
      end
      if (yes > 0 && no == 0) return 1;
      if (no > 0 && yes == 0) return 0;
      return 2;
    endfunction

    // holding (queue not empty)

    function void add_hold(int p, int o, longint lo, longint hi, int v);
      onu_c x = u[p][o];
      level_t l;
      l.lo = lo;
      l.hi = hi;
      l.val = v;
      x.hold_hist.push_back(l);
      while (x.hold_hist.size() > 1 && x.hold_hist[1].hi < now - 400) begin
        x.hold_base = x.hold_hist[0].val;
        void'(x.hold_hist.pop_front());
      end
    endfunction

    function int holding(int p, int o, longint a, longint b);
      onu_c x = u[p][o];
      int v;
      int mask;
      int first;
      v = x.hold_base;
      first = 0;
      for (int i = 0; i < x.hold_hist.size(); i++) begin
        if (x.hold_hist[i].hi < a) begin
          v = x.hold_hist[i].val;
          first = i + 1;
        end
      end
      mask = 1 << v;
      for (int i = first; i < x.hold_hist.size(); i++) begin
        if (x.hold_hist[i].lo <= b) mask |= 1 << x.hold_hist[i].val;
      end
      if (x.maybe_frames > 0) mask = 3;
      if (mask == 1) return 0;
      if (mask == 2) return 1;
      return 2;
    endfunction

    // frame timing

    function int frame_at(int p, longint t);
      if (t >= next_tick[p]) return fc[p] + 1 + int'((t - next_tick[p]) / period_now);
      if (t >= last_tick[p]) return fc[p];
      return fc[p] - 1;
    endfunction

    function longint tick_after(int p, longint t);
      longint n = next_tick[p];
      if (t < last_tick[p]) return last_tick[p];
      while (n <= t) n += period_now;
      return n;
    endfunction

    function longint tick_at_or_before(int p, longint t);
      if (t >= next_tick[p]) return next_tick[p] + ((t - next_tick[p]) / period_now) * period_now;
      if (t >= last_tick[p]) return last_tick[p];
      return prev_tick[p];
    endfunction

    // the value an arming made while a write of its interval was under way may have taken
    // instead of the one in force; -1 where there is none
    function int interval_before(int p, int o, int reg_off, longint lo, longint hi, interval_write_t w);
      if (w.start > hi || lo > w.end_t) return -1;
      return interval_taken(p, o, reg_off, w.off, w.onu, w.old_value);
    endfunction

    // the interval that an arming for register reg_off takes when register off holds value, or
    // -1 where that register does not set it
    function int interval_taken(int p, int o, int reg_off, int off, int onu, int value);
      if (off == reg_off && (reg_off == 12'h10 || u[p][o].own_interval == 0)) return value;
      if (off == 12'h24 && onu == o && reg_off != 12'h10) begin
        if (value != 0) return value;
        case (reg_off)
          12'h04: return interval_doze[p];
          12'h08: return interval_sleep[p];
          default: return interval_watch[p];
        endcase
      end
      return -1;
    endfunction

    // the frames that an arming made somewhere in [lo, hi] with this interval can end in
    function void deadline_range(int p, int interval, longint lo, longint hi, inout int dmin, inout int dmax);
      int n = interval < 1 ? 1 : interval;
      for (longint t = lo; t <= hi; t++) begin
        int d = frame_at(p, t) + n;
        if (d < dmin) dmin = d;
        if (d > dmax) dmax = d;
        if (tick_after(p, t) - t <= ARM_GUARD && d + 1 > dmax) dmax = d + 1;
      end
    endfunction

    // an arming made earlier in the frame of an interval write may take the written value
    function void widen_arming(int p, int o, int interval);
      onu_c x = u[p][o];
      int dmin = x.dl_lo;
      int dmax = x.dl_hi;
      deadline_range(p, interval, x.arm_lo, x.arm_hi, dmin, dmax);
      if (dmin == x.dl_lo && dmax == x.dl_hi) return;
      x.dl_lo = dmin;
      x.dl_hi = dmax;
      begin
        longint busy_end = tick_after(p, now) + longint'(dmax - fc[p]) * period_now + 64;
        if (busy_end > x.busy_until) x.busy_until = busy_end;
      end
      if (verbose) $display("model %0d: port %0d ONU %0d armed earlier in the frame of an interval write, frame %0d..%0d", now, p, o, dmin, dmax);
    endfunction

    // deadlines that an arming made somewhere in [lo, hi] can have
    function void arm(int p, int o, int interval, int reg_off, longint lo, longint hi);
      onu_c x = u[p][o];
      int dmin = 1 << 30;
      int dmax = -1;
      int intervals[$];
      intervals.push_back(interval);
      foreach (interval_writes[p][i]) begin
        int v = interval_before(p, o, reg_off, lo, hi, interval_writes[p][i]);
        if (v >= 0) intervals.push_back(v);
      end
      x.armed = 1;
      x.arm_lo = lo;
      x.arm_hi = hi;
      x.arm_off = reg_off;
      if (!tick_known[p]) begin
        x.calibrating = 1;
        x.dl_lo = -1;
        x.dl_hi = -1;
        return;
      end
      foreach (intervals[i]) deadline_range(p, intervals[i], lo, hi, dmin, dmax);
      if (intervals.size() > 1 && verbose) $display("model %0d: port %0d ONU %0d armed while a write of its interval was under way", now, p, o);
      begin
        int f = frame_at(p, lo);
        if (f != arms_frame[p]) begin
          arms_frame[p] = f;
          arms_count[p] = 0;
        end
        arms_count[p]++;
        if (arms_count[p] > 64) dmax++;
      end
      x.dl_lo = dmin;
      x.dl_hi = dmax;
      if (dmax != dmin) begin
        longint busy_end = tick_after(p, hi) + longint'(dmax - fc[p]) * period_now + 64;
        if (busy_end > x.busy_until) x.busy_until = busy_end;
      end
      if (verbose) $display("model %0d: port %0d ONU %0d armed for frame %0d..%0d (interval %0d, window %0d..%0d, frame now %0d)", now, p, o, dmin, dmax, interval, lo, hi, fc[p]);
    endfunction

    function int low_power_interval(int p, int o, int s);
      if (u[p][o].own_interval != 0) return u[p][o].own_interval;
      case (mode_of(s))
        0: return interval_doze[p];
        1: return interval_sleep[p];
        default: return interval_watch[p];
      endcase
    endfunction

    // a deadline whose tick may fall inside [lo, hi] of some pending change is ambiguous
    function bit arm_safe(int p, longint t);
      longint nt;
      if (!tick_known[p]) return 0;
      nt = tick_after(p, t);
      if (nt - t <= ARM_GUARD + W_PLOAM + 4) return 0;
      if (t - tick_at_or_before(p, t) < 4) return 0;
      return 1;
    endfunction

    // event log

    function void log_add(int p, int o, int states, int cause, longint lo, longint hi, bit optional);
      log_entry_t e;
      e.onu = o;
      e.states = states;
      e.cause = cause;
      if (tick_known[p]) begin
        e.stamp_lo = frame_at(p, lo) & 16'hffff;
        e.stamp_hi = frame_at(p, hi + 64) & 16'hffff;
        if (!fc_aligned) begin
          e.stamp_lo = e.stamp_lo + 32'h10000;
          e.stamp_hi = e.stamp_hi + 32'h10000;
        end
      end else begin
        e.stamp_lo = -1;
        e.stamp_hi = -1;
      end
      e.optional = optional;
      if (cause != CAUSE_TIMER) log_lossable[p]++;
      log_q[p].push_back(e);
      if (log_q[p].size() > 600) void'(log_q[p].pop_front());
      if (optional) log_optional++;
      else log_required++;
    endfunction

    // wake-up grants

    function void wg_request(int p, int o, longint lo, longint hi);
      onu_c x = u[p][o];
      if (verbose) $display("model %0d: port %0d ONU %0d wake-up grant wanted (%0d..%0d), pending %0d", now, p, o, lo, hi, x.wg_pending);
      if (x.wg_pending) begin
        x.wg_merge_t = hi;
        return;
      end
      if (x.wg_last_t >= lo - W_MERGE) x.wg_extra = 1;
      x.wg_pending = 1;
      x.wg_overtaken = 0;
      x.wg_req_lo = lo;
      x.wg_req_hi = hi;
    endfunction

    // wakes

    function void wake(int p, int o, longint t_wake, bit exact, string kind, longint limit);
      onu_c x = u[p][o];
      int held = 0;
      int maybe = 0;
      wake_t w;
      foreach (x.q[i]) begin
        if (x.q[i].hold != 0 && !x.q[i].released) begin
          if (x.q[i].hold == 1 && x.q[i].drop == 0) held++;
          else maybe++;
          x.q[i].released = 1;
          x.q[i].release_t = t_wake;
          release_frame(p, x.q[i], t_wake + 9);
        end
      end
      x.wakes++;
      if (held == 0 && maybe == 0) return;
      w.onu = o;
      w.t_wake = t_wake;
      w.kind = kind;
      w.limit = limit;
      w.measurable = exact && held > 0 && maybe == 0 && wq[p].size() == 0 && !x.lost;
      w.first_in_line = wq[p].size() == 0 && held > 0;
      // a wake waits one cell for every woken ONU ahead of it
      w.deadline = t_wake + 400 + 8 * wq[p].size();
      w.ready_ok = 1;
      wq[p].push_back(w);
    endfunction

    function void release_frame(int p, frame_c f, longint t);
      for (int k = f.matured; k < f.words.size(); k++) begin
        bit known = (k + 1 < f.words.size()) || f.ended;
        if (known) begin
          longint tk;
          if (k + 1 < f.t_word.size()) tk = f.t_word[k + 1] + 12;
          else tk = f.t_end + 12;
          if (tk < t) tk = t;
          mature_push(p, f, k, tk);
        end
      end
    endfunction

    function void mature_push(int p, frame_c f, int k, longint t);
      mature_t m;
      int i;
      m.t = t;
      m.f = f;
      m.idx = k;
      i = mq[p].size();
      while (i > 0 && mq[p][i - 1].t > t) i--;
      mq[p].insert(i, m);
    endfunction

    // the next word of a frame, or its end, makes a word known and so sendable later
    function void word_known(int p, frame_c f, int k);
      if (!f.sendable_class()) return;
      mature_push(p, f, k, now + 12);
    endfunction

    // ingress

    // cells of frames admitted for an ONU in LowPower, until they are read out
    function int lp_cells_certain(int p);
      int n = 0;
      for (int o = 0; o < onus; o++) begin
        foreach (u[p][o].q[i]) begin
          frame_c f = u[p][o].q[i];
          if (f.hold == 1 && f.drop == 0) n += f.cells() - (f.sent + 3) / 4;
        end
      end
      return n;
    endfunction

    function int lp_cells_extra(int p);
      int n = 0;
      for (int o = 0; o < onus; o++) begin
        foreach (u[p][o].q[i]) begin
          frame_c f = u[p][o].q[i];
          if (f.hold == 2 || f.drop == 2) n += f.cells();
          else if (f.hold == 1 && f.sent > 0) n += 1;
        end
      end
      return n;
    endfunction

    // written out because the simulator may evaluate both sides of a logical and
    function bit open_frame(frame_c f);
      if (f == null) return 0;
      return !f.ended;
    endfunction

    function void close_frame(int p, frame_c f, bit cut, int bytes);
      int lo;
      int hi;
      last_close_t[p] = now;
      f.ended = 1;
      f.t_end = now;
      f.cut = cut;
      f.final_bytes = cut ? 7 : bytes;
      word_known(p, f, f.words.size() - 1);
      lo = f.drop == 0 ? 1 : 0;
      cnt_add(p, C_FRAME_IN, lo, 1);
      bytes_lo[p][0] += lo * f.length_bytes();
      bytes_hi[p][0] += f.length_bytes();
    endfunction

    function void ingress(int p, int tag, logic [63:0] d, bit sof, bit eof, int bytes);
      frame_c f;
      if (verbose) $display("model %0d: port %0d ingress ONU %0d sof %0d eof %0d bytes %0d data %h", now, p, tag, sof, eof, bytes, d);
      if (sof) begin
        if (in_prog[p]) begin
          cnt_add(p, C_FRAME_ERROR, 1, 1);
          if (open_frame(in_cur[p])) close_frame(p, in_cur[p], 1, 7);
        end
        in_prog[p] = 1;
        in_cur[p] = null;
        if (tag >= onus) begin
          cnt_add(p, C_DROP_TAG, 1, 1);
        end else begin
          onu_c x = u[p][tag];
          int m = possible(p, tag, now, now + W_INGRESS);
          int lp = mask_all(m, 1);
          if (now - x.sleep_decided_t <= W_PLOAM + W_INGRESS && !x.lost) begin
            note($sformatf("port %0d ONU %0d: frame start %0d cycles after a Sleep_Request; ONU no longer checked", p, tag, now - x.sleep_decided_t));
            lose(p, tag);
          end
          if (is_defer(x.st) && !x.lost && !holding_sure(p, tag)) begin
            note($sformatf("port %0d ONU %0d: frame start while its deferred queue may be emptying; ONU no longer checked", p, tag));
            lose(p, tag);
          end
          f = new();
          f.port = p;
          f.onu = tag;
          f.serial = d[53:32];
          f.hold = lp;
          f.drop = 0;
          f.held_epoch = x.wakes;
          f.released = 0;
          f.sent = 0;
          f.matured = 0;
          if (x.lost) f.hold = 2;
          // the ONU's wake is already counted but may not have reached the update stage yet
          if (f.hold != 0 && !is_low_power(x.st)) begin
            f.hold = 2;
            f.released = 1;
            f.release_t = now;
          end
          if (lp != 0) begin
            int lo = lp_cells_certain(p) - (now - last_close_t[p] < 12 ? 1 : 0);
            int hi = lp_cells_certain(p) + lp_cells_extra(p);
            if (lp == 1 && lo > LP_ADMIT_LIMIT) begin
              cnt_add(p, C_DROP_CAP, 1, 1);
              f = null;
            end else if (hi > LP_ADMIT_LIMIT) begin
              f.drop = 2;
              cnt_add(p, C_DROP_CAP, 0, 1);
            end
          end
          if (f != null) begin
            if (f.drop == 0) begin
              if (x.certain_frames() == 0) add_hold(p, tag, now + 1, now + W_INGRESS, 1);
            end else begin
              x.maybe_frames++;
            end
            x.q.push_back(f);
            in_cur[p] = f;
          end
        end
      end else if (!in_prog[p]) begin
        cnt_add(p, C_FRAME_ERROR, 1, 1);
        return;
      end
      f = in_cur[p];
      if (open_frame(f)) begin
        if (f.words.size() < MAX_FRAME_WORDS) begin
          f.words.push_back(d);
          f.t_word.push_back(now);
          if (f.words.size() >= 2) word_known(p, f, f.words.size() - 2);
          // a 250th word without eof already tells that the frame is cut
          if (f.words.size() == MAX_FRAME_WORDS && !eof) begin
            f.oversize = 1;
            cnt_add(p, C_OVERSIZE, 1, 1);
            close_frame(p, f, 1, 7);
          end
        end
      end
      if (eof) begin
        if (open_frame(f)) close_frame(p, f, 0, bytes);
        in_prog[p] = 0;
        in_cur[p] = null;
      end
    endfunction

    // egress

    function void resolve_dropped(int p, int o, int i);
      onu_c x = u[p][o];
      frame_c f = x.q[i];
      x.maybe_frames--;
      cnt_add(p, C_DROP_CAP, 1, 0);
      if (f.ended) begin
        cnt_add(p, C_FRAME_IN, 0, -1);
        bytes_hi[p][0] -= f.length_bytes();
      end
      x.q.delete(i);
    endfunction

    function void resolve_stored(int p, int o, frame_c f);
      onu_c x = u[p][o];
      f.drop = 0;
      x.maybe_frames--;
      cnt_add(p, C_DROP_CAP, 0, -1);
      if (f.ended) begin
        cnt_add(p, C_FRAME_IN, 1, 0);
        bytes_lo[p][0] += f.length_bytes();
      end
      if (x.certain_frames() == 1) add_hold(p, o, now, now, 1);
    endfunction

    function void egress(int p, int o, logic [63:0] d, bit sof, bit eof, int bytes, bit fr_ready_ok);
      onu_c x;
      frame_c f;
      if (o >= onus) begin
        fail($sformatf("port %0d egress word for ONU %0d, out of range", p, o));
        return;
      end
      x = u[p][o];
      if (verbose) $display("model %0d: port %0d egress ONU %0d sof %0d eof %0d bytes %0d data %h", now, p, o, sof, eof, bytes, d);
      if (sof) begin
        if (x.eg_cur != null) begin
          fail($sformatf("port %0d ONU %0d: frame start inside a frame (word %0d of serial %0d)", p, o, x.eg_idx, x.eg_cur.serial));
          finish_frame(p, o, x.eg_cur, 0);
          x.eg_cur = null;
        end
        f = null;
        while (x.q.size() > 0) begin
          frame_c h = x.q[0];
          if (h.words.size() > 0 && h.words[0] === d) begin
            f = h;
            break;
          end
          if (h.drop == 2) begin
            resolve_dropped(p, o, 0);
            continue;
          end
          break;
        end
        if (f == null) begin
          int found = -1;
          foreach (x.q[i]) if (x.q[i].words.size() > 0 && x.q[i].words[0] === d) found = i;
          if (found > 0) begin
            fail($sformatf("port %0d ONU %0d: frame serial %0d sent ahead of %0d earlier frame(s) (first missing serial %0d)", p, o, x.q[found].serial, found, x.q[0].serial));
            for (int i = 0; i < found; i++) begin
              if (x.q[0].drop == 2) resolve_dropped(p, o, 0);
              else void'(x.q.pop_front());
            end
            f = x.q[0];
          end else begin
            fail($sformatf("port %0d ONU %0d: unexpected frame, first word %h", p, o, d));
            return;
          end
        end
        if (f.drop == 2) resolve_stored(p, o, f);
        if (f.hold == 1 && !f.released) fail($sformatf("port %0d ONU %0d: held frame serial %0d sent while the ONU is in %s", p, o, f.serial, state_name(x.st)));
        x.eg_cur = f;
        x.eg_idx = 0;
      end else begin
        if (x.eg_cur == null) begin
          fail($sformatf("port %0d ONU %0d: word %h outside a frame", p, o, d));
          return;
        end
      end
      f = x.eg_cur;
      first_word_of_onu(p, o, fr_ready_ok);
      if (x.eg_idx >= f.words.size()) begin
        fail($sformatf("port %0d ONU %0d frame serial %0d: word %0d sent but only %0d taken", p, o, f.serial, x.eg_idx, f.words.size()));
        finish_frame(p, o, f, 0);
        return;
      end
      if (!((x.eg_idx + 1 < f.t_word.size() && f.t_word[x.eg_idx + 1] < now) || (f.ended && x.eg_idx == f.words.size() - 1 && f.t_end < now)))
        fail($sformatf("port %0d ONU %0d frame serial %0d: word %0d sent before the next word or the end was taken", p, o, f.serial, x.eg_idx));
      if (d !== f.words[x.eg_idx])
        fail($sformatf("port %0d ONU %0d frame serial %0d word %0d: data %h, expected %h", p, o, f.serial, x.eg_idx, d, f.words[x.eg_idx]));
      begin
        bit last = f.ended && x.eg_idx == f.words.size() - 1;
        if (eof != last)
          fail($sformatf("port %0d ONU %0d frame serial %0d word %0d: eof %0d, expected %0d (frame of %0d words%s)", p, o, f.serial, x.eg_idx, eof, last, f.words.size(), text_if(f.ended, "", " so far")));
        else if (eof && bytes != f.final_bytes)
          fail($sformatf("port %0d ONU %0d frame serial %0d: last word bytes %0d, expected %0d", p, o, f.serial, bytes, f.final_bytes));
      end
      if (x.eg_idx < f.matured) mat_unsent[p]--;
      x.eg_idx++;
      f.sent = x.eg_idx;
      if (eof) finish_frame(p, o, f, 1);
    endfunction

    function void finish_frame(int p, int o, frame_c f, bit whole);
      onu_c x = u[p][o];
      int idx = -1;
      foreach (x.q[i]) if (x.q[i] == f) idx = i;
      if (idx >= 0) x.q.delete(idx);
      for (int k = f.sent; k < f.matured; k++) mat_unsent[p]--;
      f.sent = f.words.size();
      f.matured = f.words.size();
      x.eg_cur = null;
      if (whole) begin
        cnt_add(p, C_FRAME_OUT, 1, 1);
        bytes_lo[p][1] += f.length_bytes();
        bytes_hi[p][1] += f.length_bytes();
      end
      if (x.certain_frames() == 0) begin
        add_hold(p, o, now, now + W_EMPTY, 0);
        if (is_defer(x.st) && x.maybe_frames == 0) begin
          int s = ST_LOW_POWER + mode_of(x.st);
          add_change(p, o, now, now + W_EMPTY, s);
          log_add(p, o, 1 << s, CAUSE_QUEUE, now, now + W_EMPTY, 0);
          arm(p, o, low_power_interval(p, o, s), 12'h04 + 4 * mode_of(s), now, now + W_EMPTY);
          if (x.dl_lo != x.dl_hi) note($sformatf("port %0d ONU %0d: deferred sleep armed near a tick", p, o));
        end
      end
    endfunction

    function void first_word_of_onu(int p, int o, bit ready_ok);
      for (int i = 0; i < wq[p].size(); i++) begin
        if (wq[p][i].onu == o) begin
          wake_t w = wq[p][i];
          int lat = int'(now - w.t_wake);
          if (w.kind == "forced" && w.first_in_line && w.ready_ok && ready_ok) begin
            if (lat > forced_latency_max) forced_latency_max = lat;
            if (lat > w.limit) fail($sformatf("port %0d ONU %0d: first held word %0d cycles after the latest cycle the forced wake may take effect, limit %0d", p, o, lat, w.limit));
          end else if (w.measurable && w.ready_ok && ready_ok) begin
            wake_latency_samples++;
            if (lat > wake_latency_max) wake_latency_max = lat;
            if (lat > w.limit) fail($sformatf("port %0d ONU %0d: wake latency %0d cycles (%s wake), limit %0d", p, o, lat, w.kind, w.limit));
          end
          wq[p].delete(i);
          return;
        end
      end
    endfunction

    // per-cycle bookkeeping for rates, maturing words and wake timeouts
    function void cycle(int p, bit fr_ready, bit fr_transfer, bit tm_offer, bit tm_transfer, bit dba_offer, bit dba_transfer, bit bwm_ready);
      while (mq[p].size() > 0 && mq[p][0].t <= now) begin
        mature_t m = mq[p].pop_front();
        if (m.idx >= m.f.matured) begin
          m.f.matured = m.idx + 1;
          if (m.idx >= m.f.sent) mat_unsent[p]++;
        end
      end
      if (fr_ready) fr_high_t[p] = now;
      if (!fr_ready) begin
        foreach (wq[p][i]) wq[p][i].ready_ok = 0;
      end
      if (!bwm_ready) bwm_low_t[p] = now;
      if (measure) begin
        if (fr_ready && mat_unsent[p] > 0) begin
          eg_offered[p]++;
          if (fr_transfer) eg_taken[p]++;
          else if (verbose) $display("model %0d: port %0d egress idle with %0d sendable words", now, p, mat_unsent[p]);
        end
        if (tm_offer) begin
          in_offered[p]++;
          if (tm_transfer) in_taken[p]++;
        end
        if (dba_offer) begin
          gr_offered[p]++;
          if (dba_transfer) gr_taken[p]++;
        end
      end
      for (int i = 0; i < wq[p].size(); i++) begin
        if (wq[p][i].deadline < now) begin
          if (wq[p][i].measurable || wq[p][i].kind == "forced")
            fail($sformatf("port %0d ONU %0d: no held word %0d cycles after the %s wake at cycle %0d", p, wq[p][i].onu, wq[p][i].deadline - wq[p][i].t_wake, wq[p][i].kind, wq[p][i].t_wake));
          wq[p].delete(i);
          break;
        end
      end
    endfunction

    function void ploam_out_ready(bit r);
      if (!r) plo_stall_t = now;
    endfunction

    function void measure_reset();
      for (int p = 0; p < PORTS; p++) begin
        eg_offered[p] = 0;
        eg_taken[p] = 0;
        in_offered[p] = 0;
        in_taken[p] = 0;
        gr_offered[p] = 0;
        gr_taken[p] = 0;
      end
    endfunction

    // grants

    function void dba_in(int p, logic [63:0] g);
      int o = g[63:56];
      last_dba_t[p] = now;
      if (o >= onus) begin
        cnt_add(p, C_GRANT_DROP, 1, 1);
        return;
      end
      begin
        int m = possible_for_grant(p, o, now);
        int pass = mask_all(m, 0);
        grant_exp_t e;
        if (u[p][o].lost) pass = 2;
        if (pass == 0) begin
          cnt_add(p, C_GRANT_DROP, 1, 1);
          return;
        end
        e.grant = g;
        e.t_in = now;
        e.maybe = pass == 2;
        gq[p].push_back(e);
        if (pass == 1) cnt_add(p, C_GRANT_PASS, 1, 1);
        else begin
          cnt_add(p, C_GRANT_PASS, 0, 1);
          cnt_add(p, C_GRANT_DROP, 0, 1);
        end
      end
    endfunction

    function void bwm_out(int p, logic [63:0] g, longint t_first);
      if (g[7] == 1'b1) begin
        wake_grant_out(p, g, t_first);
        return;
      end
      while (gq[p].size() > 0) begin
        grant_exp_t e = gq[p][0];
        if (e.grant === g) begin
          int lat = int'(t_first - e.t_in);
          void'(gq[p].pop_front());
          if (e.maybe) begin
            cnt_add(p, C_GRANT_PASS, 1, 0);
            cnt_add(p, C_GRANT_DROP, 0, -1);
          end
          if (bwm_low_t[p] < e.t_in) begin
            grant_latency_samples++;
            if (lat > grant_latency_max) grant_latency_max = lat;
            if (lat > 6) fail($sformatf("port %0d: grant %h out %0d cycles after it was taken, limit 6", p, g, lat));
          end
          return;
        end
        if (e.maybe) begin
          void'(gq[p].pop_front());
          cnt_add(p, C_GRANT_PASS, 0, -1);
          cnt_add(p, C_GRANT_DROP, 1, 0);
          continue;
        end
        break;
      end
      // resynchronize on a later expected grant, so that one fault is reported once
      begin
        int found = -1;
        foreach (gq[p][i]) if (found < 0 && gq[p][i].grant === g) found = i;
        if (found > 0) begin
          fail($sformatf("port %0d: grant %h out, %0d expected grant(s) before it missing, the first %h taken at cycle %0d", p, g, found, gq[p][0].grant, gq[p][0].t_in));
          for (int i = 0; i < found; i++) grant_fault(p, gq[p][i].grant[63:56]);
          for (int i = 0; i <= found; i++) void'(gq[p].pop_front());
        end else if (gq[p].size() > 0) begin
          fail($sformatf("port %0d: grant %h out, expected %h (taken at cycle %0d)", p, g, gq[p][0].grant, gq[p][0].t_in));
        end else begin
          fail($sformatf("port %0d: grant %h out, none expected", p, g));
        end
        if (found < 0 && g[63:56] < onus) grant_fault(p, g[63:56]);
      end
    endfunction

    // after a few faults on one ONU its state is no longer trusted, which stops a cascade
    function void grant_fault(int p, int o);
      u[p][o].grant_faults++;
      if (u[p][o].grant_faults == 3) begin
        note($sformatf("port %0d ONU %0d: three grant faults, ONU no longer checked", p, o));
        lose(p, o);
      end
    endfunction

    function void wake_grant_out(int p, logic [63:0] g, longint t_first);
      int o = g[63:56];
      onu_c x;
      logic [63:0] want;
      logic [63:0] want_prev;
      if (o >= onus) begin
        fail($sformatf("port %0d: wake-up grant %h for ONU %0d, out of range", p, g, o));
        return;
      end
      x = u[p][o];
      if (verbose) $display("model %0d: port %0d ONU %0d wake-up grant out, pending %0d", now, p, o, x.wg_pending);
      want = wake_grant_word(o, wake_grant_size[p]);
      want_prev = wake_grant_word(o, wake_grant_prev[p]);
      if (g !== want && !(g === want_prev && now <= wake_grant_change_hi[p]))
        fail($sformatf("port %0d: wake-up grant %h, expected %h", p, g, want));
      cnt_add(p, C_WAKE_GRANT, 1, 1);
      x.wg_first_valid_t = t_first;
      wg_order[p].push_back(o);
      if (x.hist.size() > 0 && !x.hist[x.hist.size() - 1].ploam && x.hist[x.hist.size() - 1].hi >= t_first - 2 && x.hist[x.hist.size() - 1].lo < t_first - 2) begin
        x.hist[x.hist.size() - 1].hi = t_first - 3;
        if (x.busy_until > t_first - 3) x.busy_until = t_first - 3;
      end
      if (x.calibrating && calib_port_pending[p] != 0) begin
        calibrated(p, o, t_first - 5);
        return;
      end
      if (x.wg_pending) begin
        x.wg_pending = 0;
        x.wg_last_t = now;
        if (x.wg_merge_t >= now - W_MERGE) x.wg_extra = 1;
        x.wg_merge_t = -FAR;
        for (int y = 0; y < o; y++) begin
          if (u[p][y].wg_pending && u[p][y].wg_req_hi < now - 6 && !u[p][y].lost) begin
            u[p][y].wg_overtaken++;
            if (u[p][y].wg_overtaken == 3)
              fail($sformatf("port %0d: wake-up grant of ONU %0d is the third of a higher index since ONU %0d's became pending (cycle %0d)", p, o, y, u[p][y].wg_req_hi));
          end
        end
      end else if (x.wg_extra) begin
        x.wg_extra = 0;
        x.wg_last_t = now;
      end else if (!x.lost) begin
        fail($sformatf("port %0d: wake-up grant for ONU %0d, none pending", p, o));
      end
    endfunction

    // PLOAM

    // returns 1 when the event's outcome does not depend on cycles the pins do not show
    function bit ploam_safe(int p, int o, int activity);
      onu_c x = u[p][o];
      if (o >= onus) return 1;
      if (x.lost || x.calibrating) return 0;
      // waking an alerted ONU ends the same way whether or not an expiry comes first
      if (is_alerted(x.st) && activity == 0 && x.last_hi() < now - 1) return 1;
      if (!settled(p, o, now - 1)) return 0;
      if (x.armed && tick_known[p]) begin
        longint nt = tick_after(p, now);
        if (x.dl_lo <= frame_at(p, nt) && nt - now < W_PLOAM + 8) return 0;
      end
      if (x.st == ST_AWAKE_FREE && activity != 0) begin
        int h = holding(p, o, now - 2, now + W_PLOAM + 2);
        if (h == 2) return 0;
        if (h == 1 && !holding_sure(p, o)) return 0;
        if (h == 0 && x.q.size() > 0) return 0;
        if (!sa_on_certain(p, o)) return 0;
        if (!arm_safe(p, now)) return 0;
      end
      if (is_low_power(x.st) && activity != 0 && !arm_safe(p, now)) return 0;
      return 1;
    endfunction

    function void ploam_in(logic [31:0] d);
      int p = d[31:30];
      int o = d[29:22];
      int typ = d[21:18];
      int act = d[1:0];
      onu_c x;
      longint lo = now + 1;
      longint hi = now + W_PLOAM;
      cnt_add(p, C_PLOAM_IN, 1, 1);
      if (typ != 1 || o >= onus) begin
        cnt_add(p, C_PLOAM_BAD, 1, 1);
        return;
      end
      x = u[p][o];
      if (x.lost) begin
        cnt_add(p, C_PLOAM_BAD, 0, 1);
        return;
      end
      if (!settled_for_ploam(p, o, now)) begin
        note($sformatf("port %0d ONU %0d: PLOAM event while an earlier change may still be applied; ONU no longer checked", p, o));
        lose(p, o);
        cnt_add(p, C_PLOAM_BAD, 0, 1);
        return;
      end
      case (1)
        x.st == ST_AWAKE_FORCED: begin
          if (act != 0) cnt_add(p, C_PLOAM_BAD, 1, 1);
        end
        x.st == ST_AWAKE_FREE: begin
          if (act != 0) begin
            int h = holding(p, o, now, now + W_PLOAM);
            bit sa_ok = x.sa_sent == 1;
            bit sa_unsure = !sa_on_certain(p, o) && !recent_free(p, o);
            if (sa_unsure || h == 2 || (h == 1 && !holding_sure(p, o))) begin
              note($sformatf("port %0d ONU %0d: Sleep_Request whose outcome the pins do not decide; ONU no longer checked", p, o));
              lose(p, o);
              cnt_add(p, C_PLOAM_BAD, 0, 1);
              return;
            end
            if (!sa_ok) begin
              cnt_add(p, C_PLOAM_BAD, 1, 1);
            end else if (h == 1) begin
              int s = ST_DEFER + act - 1;
              add_change(p, o, lo, hi, s, 1);
              log_add(p, o, 1 << s, CAUSE_PLOAM, lo, hi, 0);
              x.sleep_decided_t = now;
            end else begin
              int s = ST_LOW_POWER + act - 1;
              add_change(p, o, lo, hi, s, 1);
              log_add(p, o, 1 << s, CAUSE_PLOAM, lo, hi, 0);
              arm(p, o, low_power_interval(p, o, s), 12'h04 + 4 * mode_of(s), lo, hi);
              x.sleep_decided_t = now;
            end
          end
        end
        is_low_power(x.st): begin
          if (act != 0) begin
            int s = ST_LOW_POWER + act - 1;
            bit same = s == x.st;
            add_change(p, o, lo, hi, s, 1);
            if (!same) log_add(p, o, 1 << s, CAUSE_PLOAM, lo, hi, 0);
            arm(p, o, low_power_interval(p, o, s), 12'h04 + 4 * mode_of(s), lo, hi);
          end else begin
            add_change(p, o, lo, hi, ST_AWAKE_FORCED, 1);
            log_add(p, o, 1 << ST_AWAKE_FORCED, CAUSE_PLOAM, lo, hi, 0);
            x.armed = 0;
            cnt_add(p, C_WAKES, 1, 1);
            wake(p, o, now, 1, "ploam", 9);
            forced_to_free(p, o, lo, hi, 1);
          end
        end
        is_defer(x.st): begin
          if (act != 0) cnt_add(p, C_PLOAM_BAD, 1, 1);
          else begin
            add_change(p, o, lo, hi, ST_AWAKE_FORCED, 1);
            log_add(p, o, 1 << ST_AWAKE_FORCED, CAUSE_PLOAM, lo, hi, 0);
            cnt_add(p, C_WAKES, 1, 1);
            wake(p, o, now, 1, "ploam", 9);
            forced_to_free(p, o, lo, hi, 1);
          end
        end
        is_alerted(x.st): begin
          if (act != 0) cnt_add(p, C_PLOAM_BAD, 1, 1);
          else begin
            // an expiry racing the request may or may not be applied first: allow its
            // wake-up grant, its Sleep_Allow OFF and its count, without requiring them
            if (x.armed && (x.busy_until >= now - W_PLOAM || (tick_known[p] && (tick_after(p, now) - now < 2 * W_PLOAM || now - tick_at_or_before(p, now) < 64)))) begin
              x.wg_pending = 0;
              x.wg_extra = 1;
              x.sa_extra = x.sa_extra | x.sa_force | 1'b1;
              x.sa_force = 0;
              cnt_lo[p][C_EXPIRIES]--;
              cnt_hi[p][C_EXPIRIES]++;
            end
            x.armed = 0;
            add_change(p, o, lo, hi, ST_AWAKE_FORCED, 1);
            log_add(p, o, 1 << ST_AWAKE_FORCED, CAUSE_PLOAM, lo, hi, 0);
            forced_to_free(p, o, lo, hi, 1);
          end
        end
        default: ;
      endcase
    endfunction

    // AwakeForced goes on to AwakeFree once PM_EN is set and the last Sleep_Allow sent is OFF;
    // an ONU that still owes the OFF moves when that message is seen
    function void forced_to_free(int p, int o, longint lo, longint hi, bit from_ploam);
      if (pm_en[p] && u[p][o].sa_sent == 0 && !u[p][o].sa_force) add_change(p, o, lo + 1, hi + 2, ST_AWAKE_FREE, from_ploam);
    endfunction

    // AwakeFree entered so recently that Sleep_Allow ON cannot have been sent yet
    function bit recent_free(int p, int o);
      onu_c x = u[p][o];
      if (x.hist.size() == 0) return 0;
      if (x.sa_sent == 1) return 0;
      return x.hist[x.hist.size() - 1].lo >= now - 2;
    endfunction

    function void ploam_out(logic [31:0] d);
      int p = d[31:30];
      int o = d[29:22];
      int typ = d[21:18];
      int v = d[0];
      onu_c x;
      if (typ != 2 || d[17:1] != 0) begin
        fail($sformatf("PLOAM message %h: type %0d, expected a Sleep_Allow", d, typ));
        return;
      end
      if (o >= onus) begin
        fail($sformatf("PLOAM message %h for ONU %0d, out of range", d, o));
        return;
      end
      cnt_add(p, C_PLOAM_OUT, 1, 1);
      x = u[p][o];
      if (x.lost) begin
        x.sa_sent = v;
        x.sa_t = now;
        return;
      end
      if (v == x.sa_sent) begin
        if (v == 0 && x.sa_force) x.sa_force = 0;
        else if (x.sa_extra) x.sa_extra = 0;
        else fail($sformatf("port %0d ONU %0d: Sleep_Allow %s sent again", p, o, text_if(v, "ON", "OFF")));
      end else begin
        longint c = earliest_wanted(p, o, 3, v, x.sa_commit_t + 1);
        if (c > now) fail($sformatf("port %0d ONU %0d: Sleep_Allow %s sent, not wanted since the previous message was taken (state %s)", p, o, text_if(v, "ON", "OFF"), state_name(x.st)));
        else x.sa_commit_t = c;
      end
      if (v == 0 && x.sa_force) x.sa_force = 0;
      x.sa_sent = v;
      x.sa_t = now;
      if (v == 0) x.sa_off_t = now;
      x.sa_clean = plo_stall_t < now - 8;
      if (v == 0 && x.st == ST_AWAKE_FORCED && pm_en[p]) begin
        // the message was acknowledged inside before it reached the pins
        longint lo = plo_stall_t < now - 8 ? now - 6 : x.hist.size() > 0 ? x.hist[x.hist.size() - 1].lo + 1 : now - 400;
        add_change(p, o, lo, now + 2, ST_AWAKE_FREE);
      end
    endfunction

    function void xoff_out(int p, int o, int stop);
      onu_c x;
      if (o >= onus) begin
        fail($sformatf("port %0d: xoff message for ONU %0d, out of range", p, o));
        return;
      end
      cnt_add(p, C_XOFF_OUT, 1, 1);
      x = u[p][o];
      if (x.lost || x.calibrating) begin
        x.xoff_sent = stop;
        return;
      end
      if (stop == x.xoff_sent) fail($sformatf("port %0d ONU %0d: %s sent twice", p, o, text_if(stop, "xoff", "xon")));
      else begin
        longint c = earliest_wanted(p, o, 2, stop, x.xo_commit_t + 1);
        if (c > now) fail($sformatf("port %0d ONU %0d: %s sent, not wanted since the previous message was taken (state %s)", p, o, text_if(stop, "xoff", "xon"), state_name(x.st)));
        else x.xo_commit_t = c;
      end
      x.xoff_sent = stop;
    endfunction

    // frame tick at a port, at the cycle the pins place it
    function void tick(int p);
      int order[$];
      int holders[$];
      int others[$];
      int total;
      int k;
      prev_tick[p] = last_tick[p];
      last_tick[p] = now;
      next_tick[p] = now + period_now;
      fc[p]++;
      for (int o = 0; o < onus; o++) begin
        onu_c x = u[p][o];
        if (x.armed && !x.calibrating && x.dl_lo == fc[p]) begin
          if (x.dl_hi != x.dl_lo || x.lost) begin
            others.push_back(o);
          end else if (holding(p, o, now, now + 1) == 1) begin
            holders.push_back(o);
          end else begin
            order.push_back(o);
          end
        end
      end
      total = holders.size() + order.size() + others.size();
      if (load_frame != fc[p]) begin
        load_frame = fc[p];
        tick_load = 0;
        for (int q = 0; q < PORTS; q++) begin
          for (int o = 0; o < onus; o++) if (u[q][o].armed && !u[q][o].calibrating && u[q][o].dl_lo == fc[p]) tick_load++;
        end
        tick_load += total;
      end
      k = 0;
      tobs_onu[p] = -1;
      if (holders.size() == 0 && order.size() > 0 && others.size() == 0 && is_low_power(u[p][order[0]].st)
          && holding(p, order[0], now - 4, now + 4) == 0 && !any_wg_pending(p) && gq[p].size() == 0
          && last_dba_t[p] < now - 8 && settled(p, order[0], now - 8)) begin
        tobs_onu[p] = order[0];
        tobs_t[p] = now;
        if (verbose) $display("model %0d: port %0d tick observable through ONU %0d (last grant in %0d)", now, p, order[0], last_dba_t[p]);
      end
      foreach (holders[i]) begin
        expire(p, holders[i], now + 1 + k, now + 1 + k + tick_load + 16, 1);
        k++;
      end
      foreach (order[i]) begin
        expire(p, order[i], now + 1 + k, now + 1 + k + tick_load + 16, 1);
        k++;
      end
      foreach (others[i]) begin
        onu_c x = u[p][others[i]];
        longint span = longint'(x.dl_hi - x.dl_lo) * period_now;
        expire(p, others[i], now + 1, now + 1 + span + tick_load + 16, 0);
      end
      if (holders.size() + order.size() > 0) begin
        last_expiry_order[p] = holders;
        foreach (order[i]) last_expiry_order[p].push_back(order[i]);
      end
    endfunction

    function bit any_wg_pending(int p);
      for (int o = 0; o < onus; o++) if (u[p][o].wg_pending || u[p][o].wg_extra) return 1;
      return 0;
    endfunction

    function void expire(int p, int o, longint lo, longint hi, bit exact);
      onu_c x = u[p][o];
      if (hi > x.busy_until) x.busy_until = hi;
      if (verbose) $display("model %0d: port %0d ONU %0d expires in %s at frame %0d", now, p, o, state_name(x.st), fc[p]);
      cnt_add(p, C_EXPIRIES, 1, 1);
      if (is_low_power(x.st)) begin
        add_change(p, o, lo, hi, ST_AWAKE_FORCED);
        log_add(p, o, 1 << ST_AWAKE_FORCED, CAUSE_TIMER, lo, hi, 0);
        x.armed = 0;
        cnt_add(p, C_WAKES, 1, 1);
        wg_request(p, o, lo, hi);
        wake(p, o, now, exact, "timer", 9);
        forced_to_free(p, o, lo, hi, 0);
      end else if (is_alerted(x.st)) begin
        x.sa_force = 1;
        wg_request(p, o, lo, hi);
        arm(p, o, interval_alerted[p], 12'h10, lo, hi);
      end else begin
        fail($sformatf("model: port %0d ONU %0d armed in %s", p, o, state_name(x.st)));
        x.armed = 0;
      end
    endfunction

    // forced wake by FORCE_WAKE or PM_EN clear, applied when the access starts
    function void forced_wake(int p, int o, longint lo, longint hi, bit logged, int limit = 21);
      onu_c x = u[p][o];
      if (!(is_low_power(x.st) || is_defer(x.st))) return;
      begin
        int s = ST_ALERTED + mode_of(x.st);
        add_change(p, o, lo, hi, s);
        if (logged) log_add(p, o, 1 << s, CAUSE_FORCED, lo, hi, 0);
        cnt_add(p, C_WAKES, 1, 1);
        wg_request(p, o, lo, hi);
        arm(p, o, interval_alerted[p], 12'h10, lo, hi);
        wake(p, o, hi, 0, "forced", limit);
        pend_touched.push_back(p * MAX_ONUS + o);
      end
    endfunction

    function void pm_enable(int p, int v, longint lo, longint hi);
      if (v == pm_en[p]) return;
      pm_en[p] = v;
      for (int o = 0; o < onus; o++) begin
        onu_c x = u[p][o];
        if (v) begin
          if (x.st == ST_AWAKE_FORCED && x.sa_sent == 0) begin
            add_change(p, o, lo, hi, ST_AWAKE_FREE);
            pend_touched.push_back(p * MAX_ONUS + o);
          end
        end else begin
          if (x.st == ST_AWAKE_FREE) begin
            add_change(p, o, lo, hi, ST_AWAKE_FORCED);
            pend_touched.push_back(p * MAX_ONUS + o);
          end else if (is_low_power(x.st) || is_defer(x.st)) begin
            forced_wake(p, o, lo, hi, 0, 21 + onus);
          end
        end
      end
    endfunction

    // calibration of a port's tick from the first wake-up grant of an expiry
    function void calibrated(int p, int o, longint t);
      onu_c x = u[p][o];
      int ref_port = -1;
      calib_port_pending[p] = 0;
      x.calibrating = 0;
      x.armed = 0;
      for (int q = 0; q < PORTS; q++) if (tick_known[q] && ref_port < 0) ref_port = q;
      if (ref_port >= 0) fc[p] = frame_at(ref_port, t + 16);
      else fc[p] = 0;
      tick_known[p] = 1;
      prev_tick[p] = t - period_now;
      last_tick[p] = t;
      next_tick[p] = t + period_now;
      add_change(p, o, t + 1, t + 1, ST_AWAKE_FORCED);
      wake(p, o, t, 0, "timer", 9);
      forced_to_free(p, o, t + 1, t + 1, 0);
      x.wg_pending = 0;
      x.wg_last_t = now;
      cnt_add(p, C_EXPIRIES, 1, 1);
      cnt_add(p, C_WAKES, 1, 1);
      log_add(p, o, 1 << ST_AWAKE_FORCED, CAUSE_TIMER, t + 1, t + 1, 0);
      $display("cycle %0d: port %0d tick placed at cycle %0d", now, p, t);
    endfunction

    // FRAME_COUNT read at a cycle far from any tick gives the frame numbers their base
    function void align_frame_count(int value, longint t);
      int delta = value - frame_at(0, t);
      if (fc_aligned) begin
        if (delta != 0) fail($sformatf("FRAME_COUNT read %0d, expected %0d", value, frame_at(0, t)));
        return;
      end
      for (int p = 0; p < PORTS; p++) begin
        fc[p] += delta;
        for (int o = 0; o < onus; o++) begin
          if (u[p][o].armed && !u[p][o].calibrating) begin
            u[p][o].dl_lo += delta;
            u[p][o].dl_hi += delta;
          end
        end
        foreach (log_q[p][i]) begin
          if (log_q[p][i].stamp_lo >= 32'h10000) begin
            log_q[p][i].stamp_lo = (log_q[p][i].stamp_lo - 32'h10000 + delta) & 16'hffff;
            log_q[p][i].stamp_hi = (log_q[p][i].stamp_hi - 32'h10000 + delta) & 16'hffff;
          end
        end
      end
      fc_aligned = 1;
    endfunction

    function int lost_onus_all();
      return lost_onus[0] + lost_onus[1] + lost_onus[2] + lost_onus[3];
    endfunction

    // entries the model logged for ONUs it later lost track of
    function int lost_expected();
      int n = 0;
      for (int p = 0; p < PORTS; p++) foreach (log_q[p][i]) if (u[p][log_q[p][i].onu].was_lost && !log_q[p][i].optional) n++;
      return n;
    endfunction

    function bit log_match(logic [31:0] d, log_entry_t e);
      if (d[29:22] != e.onu[7:0]) return 0;
      if (!e.states[d[21:18]]) return 0;
      if (d[17:16] != e.cause[1:0]) return 0;
      if (e.stamp_lo >= 0 && e.stamp_lo < 32'h10000) begin
        if (d[15:0] != e.stamp_lo[15:0] && d[15:0] != e.stamp_hi[15:0]) return 0;
      end
      return 1;
    endfunction

    // an optional entry that repeats the one before it is matched as that one
    function bit same_entry(log_entry_t a, log_entry_t b);
      return a.onu == b.onu && a.states == b.states && a.cause == b.cause;
    endfunction

    function string log_text(log_entry_t e);
      return $sformatf("ONU %0d state mask %h cause %0d frame %0d..%0d%s", e.onu, e.states, e.cause, e.stamp_lo, e.stamp_hi, text_if(e.optional, " (optional)", ""));
    endfunction

    // rows: the entries read back, oldest first; count: LOG_COUNT
    function void log_check(logic [31:0] rows[$], longint count, int lost[PORTS], string where);
      logic [31:0] by_port[PORTS][$];
      int lost_all = lost[0] + lost[1] + lost[2] + lost[3];
      for (int p = 0; p < PORTS; p++) if (lost[p] > log_lossable[p]) fail($sformatf("%s: port %0d LOG_LOST %0d, but only %0d changes could have been lost", where, p, lost[p], log_lossable[p]));
      if (count < log_required - lost_all - lost_expected() || (count > log_required + log_optional && ever_lost[0] + ever_lost[1] + ever_lost[2] + ever_lost[3] == 0))
        fail($sformatf("%s: LOG_COUNT %0d, expected %0d to %0d", where, count, log_required - lost_all, log_required + log_optional));
      foreach (rows[i]) if (!u[rows[i][31:30]][rows[i][29:22]].was_lost) by_port[rows[i][31:30]].push_back(rows[i]);
      if (verbose) begin
        foreach (rows[i]) $display("log row %0d: port %0d ONU %0d state %s cause %0d frame %0d", i, rows[i][31:30], rows[i][29:22], state_name(rows[i][21:18]), rows[i][17:16], rows[i][15:0]);
        for (int p = 0; p < PORTS; p++) foreach (log_q[p][i]) if (i + 40 >= log_q[p].size()) $display("log expected port %0d: %s", p, log_text(log_q[p][i]));
      end
      for (int p = 0; p < PORTS; p++) begin
        log_entry_t wanted_log[$];
        int j;
        int bad = 0;
        int may_skip = lost[p];
        foreach (log_q[p][i]) if (!u[p][log_q[p][i].onu].was_lost) wanted_log.push_back(log_q[p][i]);
        j = wanted_log.size() - 1;
        for (int i = by_port[p].size() - 1; i >= 0 && bad == 0; i--) begin
          while (j >= 0 && (!log_match(by_port[p][i], wanted_log[j]) || (wanted_log[j].optional && j > 0 && same_entry(wanted_log[j], wanted_log[j - 1])))
                 && (wanted_log[j].optional || (may_skip > 0 && wanted_log[j].cause != CAUSE_TIMER))) begin
            if (!wanted_log[j].optional) may_skip--;
            j--;
          end
          if (j < 0) begin
            fail($sformatf("%s: port %0d log entry %h (%0d from the newest) has no state change to match", where, p, by_port[p][i], by_port[p].size() - 1 - i));
            bad = 1;
          end else if (!log_match(by_port[p][i], wanted_log[j])) begin
            fail($sformatf("%s: port %0d log entry %h (%0d from the newest): expected %s", where, p, by_port[p][i], by_port[p].size() - 1 - i, log_text(wanted_log[j])));
            bad = 1;
          end
          j--;
        end
        if (bad == 0 && rows.size() == count) begin
          while (j >= 0 && (wanted_log[j].optional || (may_skip > 0 && wanted_log[j].cause != CAUSE_TIMER))) begin
            if (!wanted_log[j].optional) may_skip--;
            j--;
          end
          if (j >= 0) fail($sformatf("%s: port %0d state change not logged: %s", where, p, log_text(wanted_log[j])));
        end
      end
    endfunction

    function void period_change(int per);
      period_now = per;
      for (int p = 0; p < PORTS; p++) if (tick_known[p]) next_tick[p] = last_tick[p] + per;
    endfunction

    function bit all_sleep_allow_on(int p);
      for (int o = 0; o < onus; o++) if (!u[p][o].lost && u[p][o].sa_sent != wants_sleep_allow(u[p][o].st)) return 0;
      return 1;
    endfunction

    function bit messages_settled();
      for (int p = 0; p < PORTS; p++) begin
        for (int o = 0; o < onus; o++) begin
          onu_c x = u[p][o];
          if (x.lost) continue;
          if (x.xoff_sent != wants_xoff(x.st) || x.sa_sent != wants_sleep_allow(x.st) || x.wg_pending) return 0;
          if (x.sa_force && is_alerted(x.st)) return 0;
        end
      end
      return 1;
    endfunction

    // the check that a tick-observable wake-up grant came exactly 5 cycles after the tick
    function void tick_check(int p, bit bwm_ready_steady);
      int o = tobs_onu[p];
      if (o < 0) return;
      if (now != tobs_t[p] + 7) return;
      tobs_onu[p] = -1;
      if (!bwm_ready_steady || bwm_low_t[p] >= tobs_t[p] - 1) return;
      if (last_dba_t[p] >= tobs_t[p] - 8) return;
      tobs_checked++;
      if (u[p][o].wg_first_valid_t != tobs_t[p] + 5)
        fail($sformatf("port %0d: wake-up grant of ONU %0d, first expiry of the tick at cycle %0d, valid at cycle %0d, expected %0d", p, o, tobs_t[p], u[p][o].wg_first_valid_t, tobs_t[p] + 5));
    endfunction

    // end-of-phase checks once every source has been idle long enough
    function void quiet_check(string where);
      int left_frames = 0;
      for (int p = 0; p < PORTS; p++) begin
        while (gq[p].size() > 0) begin
          grant_exp_t e = gq[p].pop_front();
          if (e.maybe) begin
            cnt_add(p, C_GRANT_PASS, 0, -1);
            cnt_add(p, C_GRANT_DROP, 1, 0);
          end else begin
            fail($sformatf("%s: port %0d grant %h taken at cycle %0d never left", where, p, e.grant, e.t_in));
          end
        end
        for (int o = 0; o < onus; o++) begin
          onu_c x = u[p][o];
          if (x.lost) continue;
          if (x.eg_cur != null) fail($sformatf("%s: port %0d ONU %0d frame serial %0d left unfinished at word %0d", where, p, o, x.eg_cur.serial, x.eg_idx));
          for (int i = 0; i < x.q.size(); i++) begin
            frame_c f = x.q[i];
            if (f.drop == 2) begin
              resolve_dropped(p, o, i);
              i--;
              continue;
            end
            if (f.hold == 1 && !f.released) continue;
            if (f.hold == 2 && !f.released && is_low_power(x.st)) continue;
            left_frames++;
            if (left_frames <= 8) fail($sformatf("%s: port %0d ONU %0d frame serial %0d (%0d words) never left (state %s)", where, p, o, f.serial, f.words.size(), state_name(x.st)));
          end
          if (x.wg_pending) fail($sformatf("%s: port %0d ONU %0d wake-up grant still pending", where, p, o));
          x.wg_extra = 0;
          if (x.xoff_sent != wants_xoff(x.st)) fail($sformatf("%s: port %0d ONU %0d %s never sent (state %s)", where, p, o, text_if(wants_xoff(x.st), "xoff", "xon"), state_name(x.st)));
          if (x.sa_sent != wants_sleep_allow(x.st)) fail($sformatf("%s: port %0d ONU %0d Sleep_Allow %s never sent (state %s)", where, p, o, text_if(wants_sleep_allow(x.st), "ON", "OFF"), state_name(x.st)));
          if (x.sa_force && is_alerted(x.st)) fail($sformatf("%s: port %0d ONU %0d Sleep_Allow OFF not sent again after the alerted expiry", where, p, o));
          x.sa_force = 0;
          x.sa_extra = 0;
        end
        if (left_frames > 8) fail($sformatf("%s: %0d frames in all never left", where, left_frames));
      end
    endfunction

    function int cells_in_use(int p);
      int n = 0;
      for (int o = 0; o < onus; o++) foreach (u[p][o].q[i]) if (u[p][o].q[i].drop == 0) n += u[p][o].q[i].cells();
      return n;
    endfunction

    // register read expectations; returns 1 if checked
    function void check_read(int addr, logic [31:0] d, longint lo, longint hi);
      int a = addr & 12'hffc;
      int p;
      int off;
      if (a == 12'h000) begin
        if (d !== 32'h5053_0100) fail($sformatf("ID read %h", d));
        return;
      end
      if (a == 12'h004) return;
      if (a == 12'h010) begin
        if (d !== 32'(frame_period)) fail($sformatf("FRAME_PERIOD read %0d, expected %0d", d, frame_period));
        return;
      end
      if (a == 12'h014) begin
        if (fc_aligned && tick_known[0]) begin
          int f0 = frame_at(0, lo - 4) & 16'hffff;
          int f1 = frame_at(0, hi + 4) & 16'hffff;
          if (d[31:16] != 0 || (d[15:0] != f0 && d[15:0] != f1)) fail($sformatf("FRAME_COUNT read %0d, expected %0d or %0d", d, f0, f1));
        end
        return;
      end
      if (a == 12'h020) begin
        if (d !== 32'(stat_addr & 9'h1ff)) fail($sformatf("STAT_ADDR read %h, expected %h", d, stat_addr));
        return;
      end
      if (a == 12'h024 || a == 12'h028 || a == 12'h030 || a == 12'h038) return;
      if (a == 12'h034) begin
        if (d !== 32'(log_addr & 8'hff)) fail($sformatf("LOG_ADDR read %h, expected %h", d, log_addr));
        return;
      end
      if (a < 12'h100 || a >= 12'h500 || (a & 12'h0ff) > 12'h02c) begin
        if (d !== 32'h0) fail($sformatf("read of undefined address %h gave %h", a, d));
        return;
      end
      p = a / 12'h100 - 1;
      off = a & 12'h0ff;
      case (off)
        12'h00: if (d !== 32'(pm_en[p])) fail($sformatf("port %0d CTRL read %h, expected %h", p, d, pm_en[p]));
        12'h04: if (d !== 32'(interval_doze[p])) fail($sformatf("port %0d INTERVAL_DOZE read %h, expected %h", p, d, interval_doze[p]));
        12'h08: if (d !== 32'(interval_sleep[p])) fail($sformatf("port %0d INTERVAL_SLEEP read %h, expected %h", p, d, interval_sleep[p]));
        12'h0c: if (d !== 32'(interval_watch[p])) fail($sformatf("port %0d INTERVAL_WATCH read %h, expected %h", p, d, interval_watch[p]));
        12'h10: if (d !== 32'(interval_alerted[p])) fail($sformatf("port %0d INTERVAL_ALERTED read %h, expected %h", p, d, interval_alerted[p]));
        12'h14: if (d !== 32'(wake_grant_size[p])) fail($sformatf("port %0d WAKE_GRANT read %h, expected %h", p, d, wake_grant_size[p]));
        12'h1c: if (d !== 32'(onu_select[p])) fail($sformatf("port %0d ONU_SELECT read %h, expected %h", p, d, onu_select[p]));
        12'h20: check_onu_state(p, onu_select[p], d, lo, hi);
        12'h24: begin
          if (onu_select[p] < onus && d !== 32'(u[p][onu_select[p]].own_interval))
            fail($sformatf("port %0d ONU %0d ONU_INTERVAL read %h, expected %h", p, onu_select[p], d, u[p][onu_select[p]].own_interval));
        end
        12'h28: begin
          if (d[31:9] != 0 || d[8:0] > 256) fail($sformatf("port %0d CELLS_FREE read %0d", p, d));
        end
        12'h2c: begin
          if (d[31:9] != 0 || d[8:0] > LP_ADMIT_LIMIT + MAX_FRAME_CELLS) fail($sformatf("port %0d CELLS_LOW_POWER read %0d, above %0d", p, d, LP_ADMIT_LIMIT + MAX_FRAME_CELLS));
        end
        default: ;
      endcase
    endfunction

    function void check_onu_state(int p, int o, logic [31:0] d, longint lo, longint hi);
      onu_c x;
      int m;
      int h;
      if (o >= onus) return;
      x = u[p][o];
      if (x.lost) return;
      m = possible(p, o, lo - 4, hi + 2);
      if (d[31:7] != 0) fail($sformatf("port %0d ONU_STATE read %h, bits above 6 set", p, d));
      if (!m[d[3:0]]) fail($sformatf("port %0d ONU %0d ONU_STATE state %s, expected %s", p, o, state_name(d[3:0]), state_name(x.st)));
      h = holding(p, o, lo - 4, hi + 2);
      if (h != 2 && d[4] != h) fail($sformatf("port %0d ONU %0d ONU_STATE holds cells %0d, expected %0d", p, o, d[4], h));
      if (settled(p, o, lo - 40) && d[5] != x.xoff_sent) fail($sformatf("port %0d ONU %0d ONU_STATE xoff sent %0d, expected %0d", p, o, d[5], x.xoff_sent));
      if (settled(p, o, lo - 40) && !x.sa_force && d[6] != x.sa_sent) fail($sformatf("port %0d ONU %0d ONU_STATE Sleep_Allow ON sent %0d, expected %0d", p, o, d[6], x.sa_sent));
    endfunction

    // a register write is applied when its access starts, with a window that reaches past the
    // longest access, and the window is narrowed once the access has ended
    function void reg_write_begin(int addr, logic [31:0] d);
      int a = addr & 12'hffc;
      longint lo = now;
      longint hi = now + W_APB_PENDING;
      int p;
      int off;
      pend_touched.delete();
      pend_t = now;
      if (verbose) $display("model %0d: register write %h <= %h", now, addr, d);
      case (a)
        12'h010: begin
          frame_period = d[16:0] < 512 ? 512 : d[16:0];
          return;
        end
        12'h020: begin
          stat_addr = d[8:0];
          return;
        end
        12'h034: begin
          log_addr = d[7:0];
          return;
        end
        default: ;
      endcase
      if (a < 12'h100 || a >= 12'h500 || (a & 12'h0ff) > 12'h02c) return;
      p = a / 12'h100 - 1;
      off = a & 12'h0ff;
      if ((off >= 12'h04 && off <= 12'h10) || off == 12'h24) begin
        interval_write_t w;
        w.off = off;
        w.onu = onu_select[p];
        w.start = lo;
        w.end_t = hi;
        case (off)
          12'h04: w.old_value = interval_doze[p];
          12'h08: w.old_value = interval_sleep[p];
          12'h0c: w.old_value = interval_watch[p];
          12'h10: w.old_value = interval_alerted[p];
          default: w.old_value = onu_select[p] < onus ? u[p][onu_select[p]].own_interval : 0;
        endcase
        interval_writes[p].push_back(w);
        if (interval_writes[p].size() > 8) void'(interval_writes[p].pop_front());
        if (tick_known[p]) begin
          int value = off == 12'h24 ? int'(d[11:0]) : int'(d[15:0]);
          for (int o = 0; o < onus; o++) begin
            onu_c x = u[p][o];
            int v;
            if (!x.armed || x.calibrating || x.arm_hi < last_tick[p]) continue;
            v = interval_taken(p, o, x.arm_off, off, onu_select[p], value);
            if (v >= 0) widen_arming(p, o, v);
          end
        end
      end
      case (off)
        12'h00: pm_enable(p, d[0], lo, hi + onus + 4);
        12'h04: interval_doze[p] = d[15:0];
        12'h08: interval_sleep[p] = d[15:0];
        12'h0c: interval_watch[p] = d[15:0];
        12'h10: interval_alerted[p] = d[15:0];
        12'h14: begin
          wake_grant_prev[p] = wake_grant_size[p];
          wake_grant_size[p] = d[15:0];
          wake_grant_change_hi[p] = hi + 8;
        end
        12'h18: if (d[7:0] < onus) forced_wake(p, d[7:0], lo, hi, 1);
        12'h1c: onu_select[p] = d[7:0];
        12'h24: if (onu_select[p] < onus) u[p][onu_select[p]].own_interval = d[11:0];
        default: ;
      endcase
    endfunction

    // core writes take effect before the access phase ends; FORCE_WAKE at most 9 cycles
    // after the edge that ends the setup phase, and a PM_EN clear reaches every ONU within
    // ONUS cycles
    function void reg_write_end(int addr, logic [31:0] d, longint t_setup_end, longint t_end);
      int a = addr & 12'hffc;
      longint hi = t_end + W_APB_AFTER;
      int off = a & 12'h0ff;
      longint t_wake = t_end;
      int limit = 9;
      if (a >= 12'h100 && a < 12'h500) begin
        int p = a / 12'h100 - 1;
        if (off == 12'h14) wake_grant_change_hi[p] = hi + 8;
        if ((off >= 12'h04 && off <= 12'h10) || off == 12'h24) begin
          int n = interval_writes[p].size();
          if (n > 0 && interval_writes[p][n - 1].start == pend_t) interval_writes[p][n - 1].end_t = hi;
        end
        if (off == 12'h00) begin
          hi = hi + onus + 4;
          limit = 9 + onus;
        end
        if (off == 12'h18) begin
          if (t_setup_end + 9 < hi) hi = t_setup_end + 9;
          t_wake = hi;
        end
      end
      foreach (pend_touched[i]) begin
        int p = pend_touched[i] / MAX_ONUS;
        int o = pend_touched[i] % MAX_ONUS;
        onu_c x = u[p][o];
        int n = x.hist.size();
        if (n > 0 && x.hist[n - 1].lo == pend_t && x.hist[n - 1].hi > hi) begin
          x.hist[n - 1].hi = hi;
        end
        if (x.armed && is_alerted(x.st) && x.last_hi() == hi) arm(p, o, interval_alerted[p], 12'h10, pend_t, hi);
        if (x.wg_pending && x.wg_req_lo == pend_t) x.wg_req_hi = hi;
        foreach (wq[p][k]) begin
          if (wq[p][k].onu == o && wq[p][k].kind == "forced") begin
            wq[p][k].t_wake = t_wake;
            wq[p][k].limit = limit;
            wq[p][k].deadline = t_wake + 400 + 8 * k;
          end
        end
      end
      pend_touched.delete();
    endfunction

    function void counter_check(int p, int k, int ram, longint v, string where);
      longint lo = ram == 0 ? cnt_lo[p][k] : (k < 2 ? bytes_lo[p][k] : 0);
      longint hi = ram == 0 ? cnt_hi[p][k] : (k < 2 ? bytes_hi[p][k] : 0);
      string names[16] = '{"FRAME_IN", "FRAME_OUT", "DROP_CAP", "DROP_TAG", "OVERSIZE", "FRAME_ERROR", "GRANT_PASS", "GRANT_DROP",
                           "WAKE_GRANT", "PLOAM_IN", "PLOAM_BAD", "PLOAM_OUT", "XOFF_OUT", "WAKES", "EXPIRIES", "LOG_LOST"};
      // only changes that cannot wait for the log channel may be lost
      if (ram == 0 && k == C_LOG_LOST) hi = log_lossable[p];
      if (ever_lost[p] > 0 && ram == 0 && (k == C_GRANT_PASS || k == C_GRANT_DROP || k == C_PLOAM_BAD || k == C_WAKES || k == C_EXPIRIES || k == C_DROP_CAP)) begin
        lo = 0;
        hi = FAR;
      end
      if (v < lo || v > hi) begin
        if (lo == hi) fail($sformatf("%s: port %0d %s %s counter %0d, expected %0d", where, p, names[k], text_if(ram, "byte", "frame"), v, lo));
        else fail($sformatf("%s: port %0d %s %s counter %0d, expected %0d to %0d", where, p, names[k], text_if(ram, "byte", "frame"), v, lo, hi));
      end
    endfunction

  endclass

endpackage
