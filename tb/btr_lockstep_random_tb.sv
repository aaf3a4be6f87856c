// ======================================================================
// btr_lockstep_random_tb.sv : random stimulus with resets for lock-step
// ======================================================================

`timescale 1ns/1ps

module btr_lockstep_random_tb;

  logic        core_clk;
  logic        core_rst_n;
  logic        chn_valid;
  logic        chn_ready;
  logic [31:0] chn_data;
  logic [5:0]  chn_tag;
  logic        chn_sob;
  logic        chn_eob;
  logic [23:0] sfc_count;
  logic        dmd_valid;
  logic        dmd_ready;
  logic [31:0] dmd_data;
  logic        dmd_sob;
  logic        dmd_eob;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_wr;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  btr dut (.*);

  // ====================================================================
  // Register map and table sizes
  // ====================================================================
  localparam bit [7:0] R_ID       = 8'h00;
  localparam bit [7:0] R_CTRL     = 8'h01;
  localparam bit [7:0] R_STATUS   = 8'h02;
  localparam bit [7:0] R_THRESH0  = 8'h04;
  localparam bit [7:0] R_EMIN     = 8'h08;
  localparam bit [7:0] R_DROPS    = 8'h0C;
  localparam bit [7:0] R_BURSTS   = 8'h0D;
  localparam bit [7:0] R_TADDR    = 8'h10;
  localparam bit [7:0] R_TDATA    = 8'h11;
  localparam bit [7:0] R_TSTAGE   = 8'h12;
  localparam bit [7:0] R_TDATA_HI = 8'h13;

  localparam int CARRIERS  = 4;
  localparam int ENTRIES   = 8;
  localparam int UW_SELECT = 8;

  // ====================================================================
  // Run control and random numbers
  // ====================================================================
  int      seed;
  real     core_period;
  real     cfg_period;
  real     cfg_phase;
  real     run_ns;
  bit      stopping;
  int      failures;

  longint unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(int lo, int hi);
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= 10) $display("[%t] RANDOM ERROR %s", $realtime, text);
  endfunction

  // ====================================================================
  // Clocks
  // ====================================================================
  initial begin
    core_clk = 1'b0;
    cfg_clk  = 1'b0;
  end

  task automatic run_clocks();
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(cfg_phase);
        forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  endtask

  // ====================================================================
  // Core side: reset port, channelizer beats, demodulator ready
  // ====================================================================
  typedef struct {
    bit        valid;
    bit [31:0] data;
    bit [5:0]  tag;
    bit        sob;
    bit        eob;
    bit [23:0] sfc;
  } beat_t;

  beat_t   chn_q [$];
  beat_t   chn_cur;
  bit      chn_taken;

  bit      core_drive;
  longint  core_cycle;
  longint  core_release;
  int      core_epoch;
  int      ready_pct;
  bit      ready_forced;

  longint  beats_taken;
  longint  descriptors;
  longint  detected;
  longint  samples_out;
  event    core_tick;

  always @(negedge core_clk) begin
    core_cycle++;
    core_rst_n = core_drive;

    // Beat for the coming edge; chn_ready holds until that edge
    if (chn_taken || !chn_cur.valid) begin
      if (chn_q.size() > 0) chn_cur = chn_q.pop_front();
      else                  chn_cur = '{default: '0};
    end
    chn_valid = chn_cur.valid;
    chn_data  = chn_cur.valid ? chn_cur.data : rand32();
    chn_tag   = chn_cur.valid ? chn_cur.tag  : 6'(rand32());
    chn_sob   = chn_cur.valid ? chn_cur.sob  : rand32() % 8 == 0;
    chn_eob   = chn_cur.valid ? chn_cur.eob  : rand32() % 8 == 0;
    sfc_count = chn_cur.valid ? chn_cur.sfc  : 24'(rand32());
    chn_taken = chn_cur.valid && chn_ready === 1'b1;
    if (chn_taken) beats_taken++;

    dmd_ready = ready_forced || rand_range(0, 99) < ready_pct;
    if (dmd_valid === 1'b1 && dmd_ready) begin
      if (dmd_sob) begin
        descriptors++;
        if (!dmd_eob) detected++;
      end else begin
        samples_out++;
      end
    end

    scan_in = 9'(rand32());
    ->core_tick;
  end

  task automatic core_cycles(int n);
    repeat (n) @(core_tick);
  endtask

  // ====================================================================
  // Register port master, four-phase
  // ====================================================================
  typedef enum {M_IDLE, M_WAIT_ACK, M_WAIT_LOW} master_e;

  typedef struct {
    int        id;
    bit        wr;
    bit [7:0]  addr;
    bit [31:0] data;
  } access_t;

  access_t     pending [$];
  access_t     active;
  master_e     m_state;
  realtime     m_deadline;
  int          m_gap;
  int          access_id;
  bit          access_ok [int];
  bit [31:0]   access_rdata [int];

  bit          cfg_drive;
  longint      cfg_cycle;
  longint      reads_done;
  longint      writes_done;
  longint      accesses_cut;
  event        cfg_tick;

  function automatic realtime ack_budget();
    return 13.0 * cfg_period + 16.0 * core_period;
  endfunction

  always @(negedge cfg_clk) begin
    cfg_cycle++;
    cfg_rst_n = cfg_drive;
    if (m_gap > 0) m_gap--;

    if (!cfg_drive) begin
      // A cfg reset ends the transfer without a result
      if (m_state != M_IDLE) begin
        access_ok[active.id] = 1'b0;
        accesses_cut++;
        m_state = M_IDLE;
      end
      reg_req   = 1'b0;
      reg_wr    = rand32();
      reg_addr  = rand32();
      reg_wdata = rand32();
    end else begin
      case (m_state)
        M_IDLE: begin
          if (pending.size() > 0 && reg_ack === 1'b0 && m_gap == 0) begin
            active     = pending.pop_front();
            reg_req    = 1'b1;
            reg_wr     = active.wr;
            reg_addr   = active.addr;
            reg_wdata  = active.wr ? active.data : rand32();
            m_deadline = $realtime + ack_budget();
            m_state    = M_WAIT_ACK;
          end else begin
            reg_req   = 1'b0;
            reg_wr    = rand32();
            reg_addr  = rand32();
            reg_wdata = rand32();
          end
        end
        M_WAIT_ACK: begin
          if (!core_drive || core_cycle < core_release + 4) m_deadline = $realtime + ack_budget();
          if (reg_ack === 1'b1) begin
            access_rdata[active.id] = reg_rdata;
            reg_req = 1'b0;
            m_state = M_WAIT_LOW;
            m_deadline = $realtime + 13.0 * cfg_period;
          end else if ($realtime > m_deadline) begin
            fail($sformatf("no reg_ack within %0.1f ns (%s %h)", ack_budget(), active.wr ? "write" : "read", active.addr));
            m_deadline = $realtime + 1.0e6;
          end
        end
        M_WAIT_LOW: begin
          if (reg_ack === 1'b0) begin
            access_ok[active.id] = 1'b1;
            if (active.wr) writes_done++;
            else           reads_done++;
            m_state = M_IDLE;
            m_gap   = rand_range(0, 3);
          end else if ($realtime > m_deadline) begin
            fail("reg_ack did not fall after reg_req fell");
            m_deadline = $realtime + 1.0e6;
          end
        end
      endcase
    end
    ->cfg_tick;
  end

  function automatic int post(bit wr, bit [7:0] addr, bit [31:0] data, bit urgent = 1'b0);
    access_t a;
    a.id   = ++access_id;
    a.wr   = wr;
    a.addr = addr;
    a.data = data;
    if (urgent) pending.push_front(a);
    else        pending.push_back(a);
    return a.id;
  endfunction

  task automatic access(bit wr, bit [7:0] addr, bit [31:0] data, output bit ok, output bit [31:0] rdata);
    int id = post(wr, addr, data);
    while (!access_ok.exists(id)) @(cfg_tick);
    ok    = access_ok[id];
    rdata = access_rdata.exists(id) ? access_rdata[id] : 32'd0;
    access_ok.delete(id);
    access_rdata.delete(id);
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] data, output bit ok);
    bit [31:0] rdata;
    access(1'b1, addr, data, ok, rdata);
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] data, output bit ok);
    access(1'b0, addr, 32'd0, ok, data);
  endtask

  // Table word through TADDR and TDATA; nothing is written when the
  // address write was cut by a cfg reset
  task automatic table_write(int table_sel, int addr, bit [63:0] data);
    bit ok;
    if (table_sel == 2) begin
      reg_write(R_TSTAGE, data[63:32], ok);
      if (!ok) return;
    end
    reg_write(R_TADDR, {21'd0, 2'(table_sel), 9'(addr)}, ok);
    if (!ok) return;
    reg_write(R_TDATA, data[31:0], ok);
  endtask

  // ====================================================================
  // Time plan, unique words and configuration
  // ====================================================================
  typedef struct {
    int start;
    int lags;
    int words;
    int blen;
    int uwsel;
    int uwlen;
  } entry_t;

  entry_t plan [CARRIERS][ENTRIES];
  int     plan_entries [CARRIERS];
  int     plan_sfc0 [CARRIERS];
  int     plan_samples [CARRIERS];
  int     uw_syms [UW_SELECT][16];

  bit [7:0]  thresh [CARRIERS];
  bit [23:0] emin;
  bit        enable_wanted;

  function automatic bit [31:0] entry_word0(entry_t e);
    return {8'(e.lags - 1), 24'(e.start)};
  endfunction

  function automatic bit [31:0] entry_word1(entry_t e, bit valid);
    return {valid, 2'b00, 6'(e.uwlen - 1), 5'(e.uwsel), 9'(e.blen - 1), 9'(e.words - 1)};
  endfunction

  // Window sizes as the random bench case derives them, kept short
  function automatic void plan_build();
    for (int c = 0; c < CARRIERS; c++) begin
      int at = rand_range(16, 200);
      plan_entries[c] = rand_range(3, ENTRIES - 1);
      plan_sfc0[c]    = (rand_range(0, 3) == 0) ? int'(rand32() & 24'h7F_FFFF) : 0;
      for (int e = 0; e < plan_entries[c]; e++) begin
        entry_t x;
        int need;
        x.uwlen = (rand_range(0, 5) == 0) ? 1 : rand_range(2, 16);
        x.lags  = (rand_range(0, 4) == 0) ? rand_range(65, 128) : rand_range(1, 64);
        x.blen  = rand_range(1, 40);
        x.uwsel = rand_range(0, UW_SELECT - 1);
        need    = (16 + x.lags + 2 * ((x.uwlen > x.blen) ? x.uwlen : x.blen) + 1) / 2;
        x.words = need + rand_range(0, 16);
        x.start = plan_sfc0[c] + at;
        plan[c][e] = x;
        at += 2 * x.words + rand_range(20, 240);
      end
      plan_samples[c] = at + 64;
    end
  endfunction

  task automatic plan_load();
    for (int c = 0; c < CARRIERS; c++) begin
      for (int e = 0; e <= plan_entries[c]; e++) begin
        entry_t x = plan[c][e];
        bit     valid = e < plan_entries[c];
        table_write(0, 128 * c + 2 * e,     {32'd0, valid ? entry_word0(x) : rand32() & 32'h00FF_FFFF});
        table_write(0, 128 * c + 2 * e + 1, {32'd0, valid ? entry_word1(x, 1'b1) : rand32() & 32'h7FFF_FFFF});
      end
    end
  endtask

  task automatic uw_load(int u);
    for (int word = 0; word < 2; word++) begin
      bit [15:0] bits;
      for (int j = 0; j < 8; j++) begin
        uw_syms[u][8 * word + j] = rand_range(0, 3);
        bits[2 * j +: 2] = 2'(uw_syms[u][8 * word + j]);
      end
      table_write(1, 8 * u + word, {48'd0, bits});
    end
  endtask

  task automatic coef_load(int phase);
    table_write(2, phase, {rand32(), rand32()});
  endtask

  task automatic config_write();
    bit ok;
    for (int c = 0; c < CARRIERS; c++) reg_write(8'(R_THRESH0 + c), {24'd0, thresh[c]}, ok);
    reg_write(R_EMIN, {8'd0, emin}, ok);
    reg_write(R_CTRL, {31'd0, enable_wanted}, ok);
  endtask

  // ====================================================================
  // Channelizer superframes
  // ====================================================================
  int superframes;

  function automatic bit [7:0] clip(int v);
    if (v > 127) v = 127;
    if (v < -128) v = -128;
    return 8'(v);
  endfunction

  // One superframe on every carrier, with a unique word placed at a
  // random lag in most windows, and the carriers' beats interleaved
  function automatic void superframe_build();
    beat_t lane [CARRIERS][$];
    int    tag = superframes & 15;
    int    idle_pct = rand_range(0, 30);
    int    left;

    for (int c = 0; c < CARRIERS; c++) begin
      int si [$];
      int sq [$];
      int noise = rand_range(2, 24);
      for (int n = 0; n < plan_samples[c]; n++) begin
        si.push_back(rand_range(-noise, noise));
        sq.push_back(rand_range(-noise, noise));
      end
      for (int e = 0; e < plan_entries[c]; e++) begin
        entry_t x = plan[c][e];
        if (rand_range(0, 9) < 7) begin
          int first = x.start - plan_sfc0[c] + 4 + rand_range(0, x.lags - 1);
          int amp   = rand_range(30, 110);
          int total = (x.uwlen > x.blen) ? x.uwlen : x.blen;
          for (int j = 0; j < total; j++) begin
            int sym = (j < x.uwlen) ? uw_syms[x.uwsel][j] : rand_range(0, 3);
            for (int h = 0; h < 2; h++) begin
              int n = first + 2 * j + h;
              if (n < plan_samples[c]) begin
                si[n] = sym[1] ? -amp : amp;
                sq[n] = sym[0] ? -amp : amp;
              end
            end
          end
        end
      end
      for (int b = 0; b < plan_samples[c] / 2; b++) begin
        beat_t x;
        x.valid = 1'b1;
        x.data  = {clip(si[2 * b]), clip(sq[2 * b]), clip(si[2 * b + 1]), clip(sq[2 * b + 1])};
        x.tag   = {2'(c), 4'(tag)};
        x.sob   = (b == 0);
        x.eob   = (b == plan_samples[c] / 2 - 1);
        x.sfc   = 24'(plan_sfc0[c] + 2 * b);
        lane[c].push_back(x);
      end
    end

    // Round robin over the carriers, with idle cycles between beats
    left = 1;
    while (left > 0) begin
      left = 0;
      for (int c = 0; c < CARRIERS; c++) begin
        beat_t idle = '{default: '0};
        if (lane[c].size() > 0) chn_q.push_back(lane[c].pop_front());
        else                    chn_q.push_back(idle);
        if (rand_range(0, 99) < idle_pct) chn_q.push_back(idle);
        left += lane[c].size();
      end
    end
    superframes++;
  endfunction

  task automatic stream_run();
    while (!stopping) begin
      superframe_build();
      ready_pct = (rand_range(0, 3) == 0) ? rand_range(0, 60) : rand_range(60, 100);
      while (chn_q.size() > 0 && !stopping) @(core_tick);
      core_cycles(rand_range(0, 400));
    end
  endtask

  // ====================================================================
  // Resets at random cycles
  // ====================================================================
  int      core_min;
  int      cfg_min;
  int      resets_core;
  int      resets_cfg;
  int      resets_both;

  // Beats queued ahead so that one is offered in the first cycle after
  // the core leaves reset
  function automatic void beats_at_release();
    repeat (rand_range(1, 6)) begin
      beat_t x;
      x.valid = 1'b1;
      x.data  = rand32();
      x.tag   = 6'(rand32());
      x.sob   = 1'b0;
      x.eob   = 1'b0;
      x.sfc   = 24'(rand32());
      chn_q.push_front(x);
    end
  endfunction

  task automatic core_reset(int cycles);
    @(core_tick);
    core_drive = 1'b0;
    core_epoch++;
    repeat (cycles - 1) @(core_tick);
    if (rand_range(0, 1) == 0) void'(post(1'b0, 8'(rand_range(0, 20)), 32'd0, 1'b1));
    beats_at_release();
    @(core_tick);
    core_drive   = 1'b1;
    core_release = core_cycle;
  endtask

  task automatic cfg_reset(int cycles);
    @(cfg_tick);
    cfg_drive = 1'b0;
    repeat (cycles - 1) @(cfg_tick);
    if (pending.size() == 0) void'(post(1'b0, 8'(rand_range(0, 20)), 32'd0, 1'b1));
    @(cfg_tick);
    cfg_drive = 1'b1;

    // Request raised with the release or one cycle after it
    m_gap = rand_range(0, 2);
  endtask

  function automatic int core_length();
    return (rand_range(0, 2) == 0) ? core_min : core_min + rand_range(1, 40);
  endfunction

  function automatic int cfg_length();
    return (rand_range(0, 2) == 0) ? cfg_min : cfg_min + rand_range(1, 10);
  endfunction

  task automatic reset_run();
    int kind = rand_range(0, 2);
    while (!stopping) begin
      core_cycles(rand_range(3000, 15000));
      if (stopping) break;
      if (focus && focus_resets && rand_range(0, 1) == 0) focus_ack_wait();
      case (kind)
        0: begin
          core_reset(core_length());
          resets_core++;
        end
        1: begin
          cfg_reset(cfg_length());
          resets_cfg++;
        end
        default: begin
          int core_cycles_held = core_length();
          int cfg_cycles_held  = cfg_length();
          fork
            core_reset(core_cycles_held);
            begin
              core_cycles(rand_range(0, 6));
              cfg_reset(cfg_cycles_held);
            end
          join
          resets_both++;
        end
      endcase
      kind = (kind + 1) % 3;
    end
  endtask

  // ====================================================================
  // Register traffic
  // ====================================================================
  int restored_epoch;

  // Bursts are queued or in flight while STATUS is not 0; unique words
  // and coefficients in use are rewritten only once the block is idle.
  task automatic rewrite_idle();
    bit        ok;
    bit [31:0] status;
    int        polls = 0;
    reg_write(R_CTRL, 32'd0, ok);
    ready_forced = 1'b1;
    status = 32'hFFFF_FFFF;
    while (status != 0 && polls < 100) begin
      reg_read(R_STATUS, status, ok);
      if (!ok) status = 32'hFFFF_FFFF;
      polls++;
    end
    if (status == 0 && restored_epoch == core_epoch) begin
      repeat (rand_range(1, 3)) uw_load(rand_range(0, UW_SELECT - 1));
      repeat (rand_range(2, 8)) coef_load(rand_range(0, 63));
    end
    ready_forced = 1'b0;
    reg_write(R_CTRL, {31'd0, enable_wanted}, ok);
  endtask

  // The addresses named by +focus_addr (0E, or a list such as 0D,03) take
  // a fifth of the accesses, reads and writes in equal parts. Picking one
  // of several draws a random number, which a single address skips to keep
  // its stimulus. Without the plusarg the stimulus is unchanged.
  bit        focus;
  bit [7:0]  focus_addr [];
  longint    focus_reads [];
  longint    focus_writes [];

  function automatic bit focus_list(string text);
    bit [7:0] addrs [$];
    int       digits = 0;
    bit [7:0] value  = '0;
    for (int i = 0; i <= text.len(); i++) begin
      byte c = (i < text.len()) ? text.getc(i) : ",";
      if (c == ",") begin
        if (digits == 0) return 1'b0;
        addrs.push_back(value);
        digits = 0;
        value  = '0;
      end else begin
        if (++digits > 2) return 1'b0;
        if      (c >= "0" && c <= "9") value = {value[3:0], 4'(c - "0")};
        else if (c >= "a" && c <= "f") value = {value[3:0], 4'(c - "a" + 10)};
        else if (c >= "A" && c <= "F") value = {value[3:0], 4'(c - "A" + 10)};
        else return 1'b0;
      end
    end
    focus_addr   = new[addrs.size()];
    focus_reads  = new[addrs.size()];
    focus_writes = new[addrs.size()];
    foreach (addrs[i]) focus_addr[i] = addrs[i];
    return 1'b1;
  endfunction

  // With +focus_resets, half of the resets wait for the acknowledge of a
  // read of a focus address, so they land while its read data are on the
  // port.
  bit        focus_resets;
  longint    focus_reset_acks;

  task automatic focus_ack_wait();
    for (int i = 0; i < 20000 && !stopping; i++) begin
      bit focus_read = 1'b0;
      foreach (focus_addr[a]) if (focus_addr[a] == active.addr) focus_read = 1'b1;
      if (m_state != M_IDLE && !active.wr && focus_read && reg_ack === 1'b1) begin
        focus_reset_acks++;
        return;
      end
      @(core_tick);
    end
  endtask

  task automatic focus_step();
    bit        ok;
    bit [31:0] rdata;
    int        pick = 0;
    if (focus_addr.size() > 1) pick = rand_range(0, focus_addr.size() - 1);
    if (rand_range(0, 1) == 0) begin
      reg_read(focus_addr[pick], rdata, ok);
      if (ok) focus_reads[pick]++;
    end else begin
      reg_write(focus_addr[pick], (rand_range(0, 3) == 0) ? 32'd0 : rand32(), ok);
      if (ok) focus_writes[pick]++;
    end
  endtask

  task automatic traffic_step();
    bit        ok;
    bit [31:0] rdata;
    int        pick;
    if (focus && rand_range(0, 4) == 0) begin
      focus_step();
      return;
    end
    pick = rand_range(0, 999);
    if (pick < 300) begin
      // Any register or address
      reg_read((rand_range(0, 3) == 0) ? 8'(rand32()) : 8'(rand_range(0, 20)), rdata, ok);
    end else if (pick < 450) begin
      // Table read while the functional readers work
      reg_write(R_TADDR, rand32() & 32'h7FF, ok);
      reg_read(R_TDATA, rdata, ok);
      if (rand_range(0, 1) == 0) reg_read(R_TDATA_HI, rdata, ok);
    end else if (pick < 550) begin
      int c = rand_range(0, CARRIERS - 1);
      thresh[c] = 8'(rand_range(24, 220));
      reg_write(8'(R_THRESH0 + c), (rand32() & 32'hFFFF_FF00) | thresh[c], ok);
    end else if (pick < 600) begin
      emin = 24'(rand_range(0, 3000));
      reg_write(R_EMIN, {8'(rand32()), emin}, ok);
    end else if (pick < 660) begin
      reg_write((rand_range(0, 1) == 0) ? R_DROPS : R_BURSTS, rand32(), ok);
    end else if (pick < 720) begin
      reg_write(R_TSTAGE, rand32(), ok);
    end else if (pick < 800) begin
      // Table words that no window uses: spare unique words, time plan
      // entries past every carrier's end, and table 3
      case (rand_range(0, 2))
        0: table_write(1, rand_range(128, 255), {48'd0, 16'(rand32())});
        1: table_write(0, 128 * rand_range(0, 3) + rand_range(64, 127), {32'd0, rand32()});
        default: table_write(3, rand_range(0, 511), {rand32(), rand32()});
      endcase
    end else if (pick < 850) begin
      // Read-only and unlisted addresses ignore writes
      case (rand_range(0, 3))
        0: reg_write(R_ID, rand32(), ok);
        1: reg_write(R_STATUS, rand32(), ok);
        2: reg_write(R_TDATA_HI, rand32(), ok);
        default: reg_write(8'(rand_range(21, 255)), rand32(), ok);
      endcase
    end else if (pick < 854) begin
      // Trackers stopped for a while
      reg_write(R_CTRL, 32'd0, ok);
      core_cycles(rand_range(50, 800));
      reg_write(R_CTRL, {rand32() & 32'hFFFF_FFFE, enable_wanted}, ok);
    end else if (pick < 858) begin
      rewrite_idle();
    end else begin
      repeat (rand_range(1, 40)) @(cfg_tick);
    end
  endtask

  task automatic traffic_run();
    while (!stopping) begin
      // Registers that a core reset cleared
      if (restored_epoch != core_epoch) begin
        restored_epoch = core_epoch;
        config_write();
      end
      traffic_step();
    end
  endtask

  // ====================================================================
  // Run
  // ====================================================================
  initial begin
    bit        ok;
    bit [31:0] rdata;
    real       limit_ns;
    string     focus_text;

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.70;
    if (!$value$plusargs("run_us=%f", run_ns)) run_ns = 300.0;
    focus = $value$plusargs("focus_addr=%s", focus_text);
    focus_resets = $test$plusargs("focus_resets");
    run_ns     = run_ns * 1000.0;
    cfg_period = 20.0;
    rng_state  = 64'hC2B2_AE3D_27D4_EB4F ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    repeat (4) void'(rand32());
    cfg_phase  = 1.0 + 17.0 * real'(rand32() % 1000) / 1000.0;
    core_min   = int'($ceil(80.0 / core_period));
    cfg_min    = int'($ceil(80.0 / cfg_period));

    failures     = 0;
    if (focus && !focus_list(focus_text)) begin
      fail($sformatf("+focus_addr=%s is not a list of addresses in hex", focus_text));
      focus = 1'b0;
    end
    stopping     = 1'b0;
    core_cycle   = 0;
    cfg_cycle    = 0;
    chn_cur      = '{default: '0};
    chn_taken    = 1'b0;
    ready_pct    = 100;
    ready_forced = 1'b0;
    m_state      = M_IDLE;
    m_gap        = 0;
    access_id    = 0;
    core_epoch   = 0;
    restored_epoch = 0;
    core_release = 0;
    superframes  = 0;

    // Both resets asserted from the start
    core_drive = 1'b0;
    cfg_drive  = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    chn_valid  = 1'b0;
    chn_data   = '0;
    chn_tag    = '0;
    chn_sob    = 1'b0;
    chn_eob    = 1'b0;
    sfc_count  = '0;
    dmd_ready  = 1'b0;
    reg_req    = 1'b0;
    reg_wr     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;

    $display("RUN lockstep random seed=%0d core_period=%0.3f cfg_period=%0.3f cfg_phase=%0.3f", seed, core_period,
             cfg_period, cfg_phase);
    run_clocks();
    limit_ns = run_ns + 400000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("still running after %0.0f ns", limit_ns));
        finish_run();
      end
    join_none

    // Power-up: both resets, released in either order
    fork
      begin
        core_cycles(core_min + rand_range(0, 20));
        core_drive   = 1'b1;
        core_release = core_cycle;
      end
      begin
        repeat (cfg_min + rand_range(0, 8)) @(cfg_tick);
        cfg_drive = 1'b1;
      end
    join

    // Tables, then thresholds and enable
    for (int c = 0; c < CARRIERS; c++) thresh[c] = 8'(rand_range(24, 220));
    emin          = 24'(rand_range(0, 3000));
    enable_wanted = 1'b1;
    reg_read(R_ID, rdata, ok);
    plan_build();
    plan_load();
    for (int u = 0; u < UW_SELECT; u++) uw_load(u);
    for (int p = 0; p < 64; p++) coef_load(p);
    restored_epoch = core_epoch;
    config_write();

    fork
      stream_run();
      traffic_run();
      reset_run();
    join_none

    while ($realtime < run_ns) core_cycles(1000);
    stopping = 1'b1;

    // Drain: every burst leaves with the demodulator ready
    ready_forced = 1'b1;
    while (m_state != M_IDLE || pending.size() > 0) @(cfg_tick);
    chn_q.delete();
    core_cycles(3000);
    finish_run();
  end

  function automatic void finish_run();
    $display("RANDOM SUMMARY seed=%0d cycles=%0d superframes=%0d beats=%0d descriptors=%0d detected=%0d samples=%0d reads=%0d writes=%0d cut=%0d resets core=%0d cfg=%0d both=%0d errors=%0d",
             seed, core_cycle, superframes, beats_taken, descriptors, detected, samples_out, reads_done, writes_done,
             accesses_cut, resets_core, resets_cfg, resets_both, failures);
    if (focus) begin
      foreach (focus_addr[i])
        $display("RANDOM FOCUS address=%h reads=%0d writes=%0d", focus_addr[i], focus_reads[i], focus_writes[i]);
      if (focus_resets) $display("RANDOM FOCUS resets in acknowledges=%0d", focus_reset_acks);
    end
    if (detected == 0 || samples_out == 0) fail("no burst was detected and resampled");
    if (focus) begin
      foreach (focus_addr[i])
        if (focus_reads[i] == 0 || focus_writes[i] == 0)
          fail($sformatf("the focus address %h was not both read and written", focus_addr[i]));
      if (focus_resets && focus_reset_acks == 0) fail("no reset landed in the acknowledge of a focus read");
    end
    if (resets_core == 0 || resets_cfg == 0 || resets_both == 0) fail("a kind of reset was never applied");
    if (failures == 0) $display("RANDOM PASS");
    else               $display("RANDOM FAIL");
    $finish;
  endfunction

endmodule
