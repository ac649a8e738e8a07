`timescale 1ns/1ps

module xc_tb;

`include "xc_tb_model.svh"

// CLOCKS AND RESETS

real         clk_period;
real         pclk_period;
logic        clk;
logic        pclk;
logic        rst_n;
logic        presetn;

initial begin
  clk_period = 7.3486;
  pclk_period = 20.0;
  void'($value$plusargs("period_ns=%f", clk_period));
  verbose = $test$plusargs("verbose");
  clk = 1'b0;
  forever #(clk_period / 2.0) clk = ~clk;
end

// APB clock with an offset that keeps its edges away from the core clock edges
initial begin
  pclk = 1'b0;
  #3.3;
  forever #(pclk_period / 2.0) pclk = ~pclk;
end

// DUT

logic        sys_frame;
logic        sys_valid;
logic        apb_sel;
logic        apb_enable;
logic        apb_write;
logic [11:0] apb_addr;
logic [31:0] apb_wdata;
logic [31:0] apb_rdata;
logic        apb_ready;
logic        apb_slverr;
logic        apb_irq;
logic [31:0] ln_e_rx_data;
logic [31:0] ln_w_rx_data;
logic [31:0] ad_rx_data;
logic [31:0] ln_e_tx_data;
logic [31:0] ln_w_tx_data;
logic [31:0] ad_tx_data;
logic        ln_tx_frame;
logic        ln_tx_valid;
logic        ad_tx_frame;
logic        ad_tx_valid;
logic        scan_en;
logic        test_mode;
logic [11:0] scan_in;
logic [11:0] scan_out;

xc dut (
  .clk          (clk),
  .rst_n        (rst_n),
  .pclk         (pclk),
  .presetn      (presetn),
  .sys_frame    (sys_frame),
  .sys_valid    (sys_valid),
  .apb_sel      (apb_sel),
  .apb_enable   (apb_enable),
  .apb_write    (apb_write),
  .apb_addr     (apb_addr),
  .apb_wdata    (apb_wdata),
  .apb_rdata    (apb_rdata),
  .apb_ready    (apb_ready),
  .apb_slverr   (apb_slverr),
  .apb_irq      (apb_irq),
  .ln_e_rx_data (ln_e_rx_data),
  .ln_w_rx_data (ln_w_rx_data),
  .ln_e_tx_data (ln_e_tx_data),
  .ln_w_tx_data (ln_w_tx_data),
  .ln_tx_frame  (ln_tx_frame),
  .ln_tx_valid  (ln_tx_valid),
  .ad_rx_data   (ad_rx_data),
  .ad_tx_data   (ad_tx_data),
  .ad_tx_frame  (ad_tx_frame),
  .ad_tx_valid  (ad_tx_valid),
  .scan_en      (scan_en),
  .test_mode    (test_mode),
  .scan_in      (scan_in),
  .scan_out     (scan_out)
);

// STIMULUS POSITION

int          cyc;                     // negative clock edges seen
int          st_frame;                // next valid cycle to drive
int          st_group;
int          st_t;
int          cadence;
bit          force_valid;
bit          core_up;                 // rst_n high as driven
int          release_cyc;             // drive sampled by the first edge after the release, less one
int          sample_from = 3;         // first drive that the core samples, counted from release_cyc
bit          release_exact;
int          assert_cyc;
int          drop_frame = -1;         // frame whose sys_frame is left out
int          restart_frame = -1;      // frame cut short by an early sys_frame in group 272
int          restart_t;               // valid cycle of group 272 that carries it
bit          restart_cut;             // ingress group 0 of a frame that cut a group short
bit          last_valid;
realtime     clk_edge_time;
realtime     clk_fall_time;
logic [7:0]  fill [SLOTS];
logic [7:0]  hold [SLOTS];

localparam bit [6:0] CADENCE = 7'b1010101;

int          pcyc;
int          irq_quiet_until;
bit          irq_hold;
bit          apb_busy;
int          apb_start_pcyc;
int          apb_core_reset_seen;
realtime     apb_start_time;          // setup phase of the last transfer

// READY EVENT TIMING

bit          hold_request;            // hold back the next group 270 drive
bit          hold_active;
int          hold_until;              // drive cycle that ends the hold, -1 while open
realtime     clk_rise_time;
realtime     clk_step;                // clock period as simulated
int          clk_rise_cyc;            // posedge n samples the drive of negedge n
realtime     irq_change_time;
bit          irq_rise_pending;
realtime     irq_rise_from;           // edge that sampled the group 270 drive
realtime     ready_sample_time;       // the same edge for every evaluation frame
realtime     pclk_rise_time;
int          irq_rises;
realtime     irq_rise_time;
realtime     irq_fall_time;
int          irq_delay_count;
realtime     irq_delay_min;
realtime     irq_delay_max;

// ERROR REPORTING

int          errors;
string       test_name;
int          frames_limit = 40;
bit          verbose;

function automatic void fail(string message);
  errors += 1;
  if (errors <= 40)
    $display("ERROR t=%0.1f ns frame %0d group %0d: %s", $realtime, st_frame, st_group, message);
endfunction

// EXPECTED EGRESS (indexed by the drive cycle)

localparam int RING = 16;
bit          exp_valid [RING];
bit          exp_frame [RING];
logic [95:0] exp_data [RING];
int          exp_eframe [RING];
int          exp_egroup [RING];
int          exp_t [RING];
int          exp_stamp [RING];
logic [7:0]  exp_ref [RING][12];
bit          exp_loose [RING];        // any byte that the lane's slots select from the held group
logic [255:0] exp_allowed [RING][12];
logic [95:0] last_tx;
bit          rst_low_seen;

// MEASUREMENTS

longint      valid_cycles;
longint      connected_bytes;
bit          measure_on;
int          latency_min;
int          latency_max;
int          latency_samples;

// DOWNSTREAM VIEW OF WATCHED EGRESS SLOTS

bit          watch_on [SLOTS];
int          watch_ref [SLOTS];
int          watch_from [SLOTS];
int          errored_bytes;
int          slot_errors [SLOTS];
logic [7:0]  ds_h1 [SLOTS];
int          ds_ptr [SLOTS][64];
int          ds_state [SLOTS][64];
bit          ds_event [SLOTS][64];
logic [7:0]  tx_toh [SLOTS][64];      // egress byte at group 0 of each frame

int          ds_state_i [SLOTS];
int          ds_ptr_i [SLOTS];
int          ds_cand_i [SLOTS];
int          ds_ccount_i [SLOTS];
int          ds_icount_i [SLOTS];
int          ds_acount_i [SLOTS];
int          ds_age_i [SLOTS];

// Downstream interpreter: the same rules, run on the egress H1 and H2 in the spare entry.
function automatic bit ds_walk(int s, logic [7:0] h1, logic [7:0] h2);
  bit seen;
  ist_state[SLOTS] = ds_state_i[s];
  ist_ptr[SLOTS] = ds_ptr_i[s];
  ist_cand[SLOTS] = ds_cand_i[s];
  ist_ccount[SLOTS] = ds_ccount_i[s];
  ist_icount[SLOTS] = ds_icount_i[s];
  ist_acount[SLOTS] = ds_acount_i[s];
  ist_age[SLOTS] = ds_age_i[s];
  seen = ist_walk(SLOTS, h1, h2);
  ds_state_i[s] = ist_state[SLOTS];
  ds_ptr_i[s] = ist_ptr[SLOTS];
  ds_cand_i[s] = ist_cand[SLOTS];
  ds_ccount_i[s] = ist_ccount[SLOTS];
  ds_icount_i[s] = ist_icount[SLOTS];
  ds_acount_i[s] = ist_acount[SLOTS];
  ds_age_i[s] = ist_age[SLOTS];
  return seen;
endfunction

function automatic void watch(int s, int reference, int from_frame);
  watch_on[s] = 1;
  watch_ref[s] = reference;
  watch_from[s] = from_frame;
  ds_state_i[s] = ST_LOP;
  ds_ptr_i[s] = 0;
  ds_cand_i[s] = 0;
  ds_ccount_i[s] = 0;
  ds_icount_i[s] = 0;
  ds_acount_i[s] = 0;
  ds_age_i[s] = 0;
endfunction

// SIGNATURES OF SELECTED EGRESS SLOTS

localparam int SIG_SLOTS = 8;
localparam int SIG_FIRST = 6;
localparam int SIG_FRAMES = 6;
int          sig_slot [SIG_SLOTS] = '{0, 5, 9, 12, 100, 103, 110, 111};
bit          sig_on;
int unsigned sig_model [SIG_FRAMES][SIG_SLOTS];
int unsigned sig_dut [SIG_FRAMES][SIG_SLOTS];
logic [15:0] sig_hmodel [SIG_FRAMES][SIG_SLOTS];
logic [15:0] sig_hdut [SIG_FRAMES][SIG_SLOTS];

// CORE CLOCK PROCESS
// Outputs are sampled and inputs driven at the falling edge, so the DUT sees stable inputs.

function automatic logic [95:0] tx_word();
  return {ln_e_tx_data, ln_w_tx_data, ad_tx_data};
endfunction

function automatic void egress_slot_byte(int index, int l, logic [7:0] seen, logic [7:0] expected, bit seen_valid);
  int s;
  int frame;
  int group;
  s = 12 * l + exp_t[index];
  frame = exp_eframe[index];
  group = exp_egroup[index];
  if (sig_on && frame >= SIG_FIRST && frame < SIG_FIRST + SIG_FRAMES)
    for (int k = 0; k < SIG_SLOTS; k++)
      if (sig_slot[k] == s) begin
        sig_model[frame - SIG_FIRST][k] = sig_model[frame - SIG_FIRST][k] * 31 + expected;
        if (group == 270)
          sig_hmodel[frame - SIG_FIRST][k][15:8] = expected;
        if (group == 271)
          sig_hmodel[frame - SIG_FIRST][k][7:0] = expected;
        if (seen_valid) begin
          sig_dut[frame - SIG_FIRST][k] = sig_dut[frame - SIG_FIRST][k] * 31 + seen;
          if (group == 270)
            sig_hdut[frame - SIG_FIRST][k][15:8] = seen;
          if (group == 271)
            sig_hdut[frame - SIG_FIRST][k][7:0] = seen;
        end
      end
  if (!seen_valid)
    return;
  if (group == 0)
    tx_toh[s][frame % 64] = seen;
  if (!watch_on[s] || frame < watch_from[s])
    return;
  if (group == 270)
    ds_h1[s] = seen;
  if (group == 271) begin
    ds_event[s][frame % 64] = ds_walk(s, ds_h1[s], seen);
    ds_ptr[s][frame % 64] = ds_ptr_i[s];
    ds_state[s][frame % 64] = ds_state_i[s];
  end
  if (group % 90 >= 3 && seen != exp_ref[index][l]) begin
    errored_bytes += 1;
    slot_errors[s] += 1;
  end
endfunction

function automatic void check_outputs();
  int index;
  logic [95:0] seen;
  seen = tx_word();
  index = (cyc - 5) % RING;
  if (ln_tx_valid !== ad_tx_valid || ln_tx_frame !== ad_tx_frame)
    fail($sformatf("line and add/drop egress timing differ: valid %b/%b frame %b/%b",
                   ln_tx_valid, ad_tx_valid, ln_tx_frame, ad_tx_frame));
  if (cyc < 3)
    return;
  if (!rst_n || rst_low_seen) begin
    if (ln_tx_valid !== 1'b0 || ln_tx_frame !== 1'b0 || seen !== 96'h0)
      fail($sformatf("egress not idle in core reset: valid %b frame %b data %h", ln_tx_valid, ln_tx_frame, seen));
    last_tx = seen;
    return;
  end
  if (cyc < release_cyc + 12) begin
    if (release_exact && exp_stamp[index] == cyc - 5 && ln_tx_valid !== exp_valid[index])
      fail($sformatf("egress valid %b at %0d clocks after the core reset release, expected %b (test_mode %b)",
                     ln_tx_valid, cyc - release_cyc, exp_valid[index], test_mode));
    if (ln_tx_valid === 1'b1 && seen !== {12{8'hFF}})
      fail($sformatf("egress after core reset is not path AIS: %h", seen));
    if (ln_tx_frame !== 1'b0)
      fail("egress frame pulse right after core reset");
    if (ln_tx_valid !== 1'b1 && seen !== last_tx)
      fail("egress data changed while egress valid is low");
    last_tx = seen;
    return;
  end
  if (exp_stamp[index] != cyc - 5) begin
    last_tx = seen;
    return;
  end
  if (ln_tx_valid !== exp_valid[index])
    fail($sformatf("egress valid %b, expected %b", ln_tx_valid, exp_valid[index]));
  if (ln_tx_frame !== exp_frame[index])
    fail($sformatf("egress frame pulse %b, expected %b (egress frame %0d group %0d t %0d)",
                   ln_tx_frame, exp_frame[index], exp_eframe[index], exp_egroup[index], exp_t[index]));
  if (exp_loose[index]) begin
    if (exp_valid[index] && ln_tx_valid === 1'b1)
      for (int l = 0; l < 12; l++)
        if ($isunknown(seen[95 - 8 * l -: 8]) || !exp_allowed[index][l][seen[95 - 8 * l -: 8]])
          fail($sformatf("egress lane %0d after an early sys_frame: %02h is not selected by any slot of the lane",
                         l, seen[95 - 8 * l -: 8]));
    if (ln_tx_valid !== 1'b1 && seen !== last_tx)
      fail("egress data changed while egress valid is low");
    last_tx = seen;
    return;
  end
  if (exp_valid[index])
    for (int l = 0; l < 12; l++)
      egress_slot_byte(index, l, seen[95 - 8 * l -: 8], exp_data[index][95 - 8 * l -: 8], ln_tx_valid === 1'b1);
  if (exp_valid[index] && ln_tx_valid === 1'b1) begin
    if (seen !== exp_data[index]) begin
      for (int l = 0; l < 12; l++)
        if (seen[95 - 8 * l -: 8] !== exp_data[index][95 - 8 * l -: 8])
          fail($sformatf("egress slot %0d frame %0d group %0d: %02h, expected %02h (source %0d)",
                         12 * l + exp_t[index], exp_eframe[index], exp_egroup[index],
                         seen[95 - 8 * l -: 8], exp_data[index][95 - 8 * l -: 8],
                         sb_active[12 * l + exp_t[index]]));
    end
    if (measure_on) begin
      valid_cycles += 1;
      for (int l = 0; l < 12; l++)
        if (sb_active[12 * l + exp_t[index]] < SLOTS && seen[95 - 8 * l -: 8] === exp_data[index][95 - 8 * l -: 8])
          connected_bytes += 1;
    end
  end
  if (ln_tx_valid !== 1'b1 && seen !== last_tx)
    fail("egress data changed while egress valid is low");
  measure_latency(seen);
  last_tx = seen;
endfunction

// Latency: the drive cycle of the one expected word that equals the egress word.
function automatic void measure_latency(logic [95:0] seen);
  int found;
  int delay;
  if (ln_tx_valid !== 1'b1 || seen === {12{8'hFF}})
    return;
  found = 0;
  for (int back = 3; back <= 9; back++) begin
    int index;
    index = (cyc - back) % RING;
    if (exp_stamp[index] == cyc - back && exp_valid[index] && !exp_loose[index] && exp_data[index] === seen) begin
      found += 1;
      delay = back;
    end
  end
  if (found != 1)
    return;
  latency_samples += 1;
  if (delay < latency_min)
    latency_min = delay;
  if (delay > latency_max)
    latency_max = delay;
endfunction

function automatic void drive_inputs();
  bit valid;
  bit follows;
  int index;
  int frame;
  int group;
  int t;
  logic [95:0] word;
  bit irq_before;
  index = cyc % RING;
  exp_stamp[index] = cyc;
  exp_valid[index] = 0;
  exp_frame[index] = 0;

  // held at group 270 t 0 with the cadence stopped, so the group resumes on the same pattern
  if (hold_request && !force_valid && st_group == 270 && st_t == 0 && CADENCE[6 - cadence % 7]) begin
    if (hold_until < 0 || cyc < hold_until) begin
      hold_active = 1;
      sys_valid <= 1'b0;
      sys_frame <= 1'b0;
      last_valid = 0;
      exp_loose[index] = 0;
      return;
    end
    hold_request = 0;
    hold_active = 0;
  end

  valid = force_valid || CADENCE[6 - cadence % 7];
  cadence += 1;
  sys_valid <= valid;
  sys_frame <= 1'b0;
  follows = last_valid;
  last_valid = valid;
  exp_loose[index] = 0;
  if (!valid)
    return;

  // early sys_frame
  if (st_frame == restart_frame && st_group == 272 && st_t == restart_t) begin
    if (restart_t == 1 && !follows)
      fail("early sys_frame at group 272 t 1 is not in the clock after t 0");
    restart_cut = restart_t != 0;
    st_frame += 1;
    st_group = 0;
    st_t = 0;
  end
  if (st_group != 0)
    restart_cut = 0;

  frame = st_frame;
  group = st_group;
  t = st_t;
  if (group == 0 && t == 0) begin
    path_frame_start(frame);
    sys_frame <= frame != drop_frame;
    if (core_up && cyc > release_cyc + 4 && frame != drop_frame)
      sb_aligned = 1;
  end
  if (t == 0) begin
    // The hold bank loads only at t = 11, so a group cut short leaves the last whole group held.
    if (!restart_cut)
      hold = fill;
    if (group == 1 && sb_aligned) begin
      int taken_before;
      taken_before = commits_taken;
      sb_frame_start(frame);
      if (commits_taken != taken_before) begin
        irq_hold = 0;
        irq_quiet_until = pcyc + 8;
      end
    end
    irq_before = sb_irq_level();
    if (group == 270 && sb_aligned) begin
      ready_sample_time = $realtime + clk_step / 2.0;
      sb_session_count();
    end
    if (group == 270 && sb_aligned && sb_irq_level() && !irq_before) begin
      irq_rise_pending = 1;
      irq_rise_from = $realtime + clk_step / 2.0;
      irq_quiet_until = pcyc + 12;
    end
  end

  // egress of the previous group, slot t
  exp_valid[index] = core_up && cyc >= release_cyc + sample_from;
  exp_eframe[index] = group == 0 ? frame - 1 : frame;
  exp_egroup[index] = group == 0 ? GROUPS - 1 : group - 1;
  exp_t[index] = t;
  exp_frame[index] = core_up && sb_aligned && group == 1 && t == 0;
  exp_data[index] = sb_egress(exp_egroup[index], t, hold);
  for (int l = 0; l < 12; l++)
    exp_ref[index][l] = watch_on[12 * l + t] ? hold[watch_ref[12 * l + t]] : 8'h00;
  exp_loose[index] = restart_cut;
  if (restart_cut)
    for (int k = 0; k < 12; k++) begin
      logic [95:0] other;
      other = sb_egress(exp_egroup[index], k, hold);
      for (int l = 0; l < 12; l++) begin
        if (k == 0)
          exp_allowed[index][l] = '0;
        exp_allowed[index][l][other[95 - 8 * l -: 8]] = 1'b1;
      end
    end

  for (int l = 0; l < 12; l++) begin
    fill[12 * l + t] = ingress_byte(12 * l + t, frame, group);
    word[95 - 8 * l -: 8] = fill[12 * l + t];
  end
  ln_e_rx_data <= word[95:64];
  ln_w_rx_data <= word[63:32];
  ad_rx_data <= word[31:0];

  if (t == 11 && sb_aligned) begin
    sb_session_capture(group, fill);
    if (group == 270)
      for (int s = 0; s < SLOTS; s++)
        sb_h1[s] = fill[s];
    if (group == 271) begin
      for (int s = 0; s < SLOTS; s++)
        sb_h2[s] = fill[s];
      // An early sys_frame in group 272 stops the walks, unless it comes before the walk starts.
      if (frame != restart_frame || restart_t == 1)
        if (sb_walk(frame))
          irq_hold = 1;
    end
  end

  st_t = t + 1;
  if (st_t == 12) begin
    st_t = 0;
    st_group = group + 1;
    if (st_group == GROUPS) begin
      st_group = 0;
      st_frame = frame + 1;
    end
  end
endfunction

always @(posedge clk)
  clk_edge_time = $realtime;

always @(posedge clk) begin
  if (clk_rise_cyc > 0)
    clk_step = $realtime - clk_rise_time;
  clk_rise_time = $realtime;
  clk_rise_cyc = cyc;
end

always @(posedge pclk)
  pclk_rise_time = $realtime;

// A ready event sets STATUS[2] at the second clk edge after the edge that samples the group 270
// drive, the interrupt register follows at the third, and apb_irq rises at the second pclk edge
// after that. A pclk edge within EDGE_TOLERANCE of the register's edge may take either value.
localparam real IRQ_MIN_NS = 27.0;
localparam real IRQ_MAX_NS = 48.0;
localparam real EDGE_TOLERANCE = 0.05;

function automatic bit near(realtime a, realtime b);
  return a - b < EDGE_TOLERANCE && b - a < EDGE_TOLERANCE;
endfunction

// first rising pclk edge strictly after a time
function automatic realtime pclk_edge_after(realtime from);
  realtime rise;
  rise = pclk_rise_time;
  while (rise > from)
    rise -= pclk_period;
  while (rise <= from)
    rise += pclk_period;
  return rise;
endfunction

function automatic bit irq_rise_expected(realtime register_edge, realtime rise);
  realtime first;
  first = pclk_edge_after(register_edge);
  if (near(first, register_edge) || near(first - pclk_period, register_edge))
    return near(rise, first) || near(rise, first + pclk_period);
  return near(rise, first + pclk_period);
endfunction

always @(apb_irq) begin
  irq_change_time = $realtime;
  if (apb_irq === 1'b1) begin
    irq_rises += 1;
    irq_rise_time = $realtime;
  end else if (apb_irq === 1'b0)
    irq_fall_time = $realtime;
  if (apb_irq === 1'b1 && irq_rise_pending) begin
    realtime delay;
    realtime register_edge;
    irq_rise_pending = 0;
    delay = $realtime - irq_rise_from;
    register_edge = irq_rise_from + 3.0 * clk_step;
    if (!irq_rise_expected(register_edge, $realtime))
      fail($sformatf("apb_irq rose %0.2f ns after the group 270 sample of a ready event, expected at the second pclk edge after %0.2f ns",
                     delay, register_edge - irq_rise_from));
    if (irq_delay_count == 0 || delay < irq_delay_min)
      irq_delay_min = delay;
    if (irq_delay_count == 0 || delay > irq_delay_max)
      irq_delay_max = delay;
    irq_delay_count += 1;
  end
end

always @(negedge clk) begin
  clk_edge_time = $realtime;
  clk_fall_time = $realtime;
  if ($time > 0) begin
    cyc += 1;
    check_outputs();
    rst_low_seen = !rst_n;
    drive_inputs();
  end
end

// Core reset control, applied just after a rising clock edge.
// A release is placed where a one-clock error in the synchronizer would change the first
// egress valid cycle: the drive sampled one edge early (or, in test mode, the first one) is valid.
task automatic core_reset(input bit level);
  @(posedge clk);
  if (level)
    while (!CADENCE[6 - (cadence + (test_mode ? 0 : 1)) % 7])
      @(posedge clk);
  #1;
  rst_n = level;
  if (!level) begin
    core_up = 0;
    assert_cyc = cyc;
    sb_reset();
    irq_hold = 0;
  end else
    mark_release();
endtask

// Release time of rst_n against the clock: drive release_cyc + 1 is sampled by the first
// rising edge after the release. A release close to a clock edge is not judged exactly.
function automatic void mark_release();
  realtime since;
  core_up = 1;
  since = $realtime - clk_edge_time;
  release_cyc = clk ? cyc : cyc - 1;
  release_exact = since > 0.3 && since < clk_period / 2.0 - 0.3;
endfunction

// APB MASTER

always @(negedge pclk) begin
  pcyc += 1;
  if (!core_up)
    apb_core_reset_seen = 1;
  if (presetn === 1'b0) begin
    if (pcyc > 2 && (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_irq !== 1'b0))
      fail($sformatf("APB outputs not low in APB reset: ready %b slverr %b irq %b", apb_ready, apb_slverr, apb_irq));
  end else if (!irq_hold && pcyc > irq_quiet_until && core_up && cyc > release_cyc + 40) begin
    if (apb_irq !== sb_irq_level())
      fail($sformatf("apb_irq %b, expected %b (STATUS %b, IRQ_ENABLE %b)", apb_irq, sb_irq_level(), sb_status, sb_irq_enable));
  end
end

// The transfers run in one process, so the call sites stay small.
localparam int K_RAW = 0;
localparam int K_WRITE = 1;
localparam int K_READ = 2;
localparam int K_EXPECT_WRITE = 3;
localparam int K_EXPECT_READ = 4;
localparam int K_PAIR = 5;

int          req_count;
int          done_count;
int          req_kind;
logic [11:0] req_addr;
logic [31:0] req_data;
logic [31:0] req_mask;
bit          req_now;
bit          req_chain;
bit          req_write;
bit          pair_write [2];
logic [11:0] pair_addr [2];
logic [31:0] pair_data [2];
bit          req_expect;
bit          req_moved;
bit          moved_write;
logic [11:0] moved_addr;
logic [31:0] moved_data;
logic [31:0] res_rdata;
bit          res_err;
bit          res_aborted;
realtime     ready_time;              // falling pclk edge that saw the last apb_ready

task automatic apb_call(input int kind, input bit write, input logic [11:0] addr, input logic [31:0] data,
                        input logic [31:0] mask, input bit now);
  req_kind = kind;
  req_write = write;
  req_addr = addr;
  req_data = data;
  req_mask = mask;
  req_now = now;
  req_count += 1;
  wait (done_count == req_count);
endtask

// One APB transfer. With now set it starts at the current falling pclk edge.
task automatic apb_transfer();
  int waited;
  if (!req_now)
    @(negedge pclk);
  apb_busy = 1;
  apb_start_pcyc = pcyc;
  apb_start_time = $realtime;
  apb_core_reset_seen = !core_up;
  apb_sel = 1'b1;
  apb_enable = 1'b0;
  apb_write = req_write;
  apb_addr = req_addr;
  apb_wdata = req_write ? req_data : 32'h0;
  res_aborted = 0;
  res_rdata = 32'h0;
  res_err = 0;
  @(negedge pclk);
  apb_enable = 1'b1;
  waited = 0;
  forever begin
    @(negedge pclk);
    // A moved transfer changes address, data and direction once the access phase has begun.
    if (req_moved && waited == 0) begin
      apb_write = moved_write;
      apb_addr = moved_addr;
      apb_wdata = moved_data;
    end
    if (presetn !== 1'b1) begin
      res_aborted = 1;
      break;
    end
    if (apb_ready === 1'b1) begin
      ready_time = $realtime;
      res_rdata = apb_rdata;
      res_err = apb_slverr;
      @(negedge pclk);
      break;
    end
    waited += 1;
    if (waited > 3000) begin
      fail($sformatf("APB transfer to %03h never completed", req_addr));
      res_aborted = 1;
      break;
    end
  end
  // A chained transfer goes from its access phase straight into the next setup phase.
  if (!req_chain || res_aborted) begin
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  end
  apb_busy = 0;
endtask

// Writes are predicted by the model at completion, reads compared with it under a mask.
task automatic apb_check();
  bit expected_err;
  bit status_write;
  logic [32:0] expected;
  case (req_kind)
    K_WRITE: begin
      status_write = req_addr == 12'h010 || req_addr == 12'h014;
      if (status_write)
        irq_hold = 1;
      apb_transfer();
      if (res_aborted)
        fail($sformatf("APB write %03h aborted", req_addr));
      else if (apb_core_reset_seen) begin
        if (!res_err)
          fail($sformatf("APB write %03h in core reset completed without slverr", req_addr));
      end else begin
        expected_err = sb_write(req_addr, req_data);
        if (res_err !== expected_err)
          fail($sformatf("APB write %03h = %h: slverr %b, expected %b", req_addr, req_data, res_err, expected_err));
      end
      if (status_write) begin
        irq_quiet_until = pcyc + 6;
        irq_hold = swap_frame >= 0;
      end
    end
    K_READ: begin
      apb_transfer();
      if (res_aborted)
        fail($sformatf("APB read %03h aborted", req_addr));
      else if (apb_core_reset_seen) begin
        if (!res_err || res_rdata !== 32'h0)
          fail($sformatf("APB read %03h in core reset: slverr %b data %h", req_addr, res_err, res_rdata));
      end else begin
        expected = sb_read(req_addr);
        if (verbose)
          $display("read %03h = %h (model %h) frame %0d group %0d", req_addr, res_rdata, expected[31:0], st_frame, st_group);
        // The wait count is only defined while the commit is pending.
        if (req_addr == 12'h008 && !expected[0])
          req_mask[15:8] = 8'h00;
        if (res_err !== expected[32] || (res_rdata & req_mask) !== (expected[31:0] & req_mask))
          fail($sformatf("APB read %03h: %h slverr %b, expected %h slverr %b (mask %h)",
                         req_addr, res_rdata, res_err, expected[31:0], expected[32], req_mask));
      end
    end
    K_PAIR: begin
      for (int k = 0; k < 2; k++) begin
        logic [32:0] expected;
        req_write = pair_write[k];
        req_addr = pair_addr[k];
        req_data = pair_data[k];
        req_now = k == 1;
        req_chain = k == 0;
        apb_transfer();
        req_chain = 0;
        if (res_aborted) begin
          fail($sformatf("back-to-back transfer %0d to %03h aborted", k, req_addr));
          break;
        end
        if (pair_write[k]) begin
          if (res_err !== sb_write(req_addr, req_data))
            fail($sformatf("back-to-back write %03h = %h: slverr %b", req_addr, req_data, res_err));
        end else begin
          expected = sb_read(req_addr);
          if (res_err !== expected[32] || res_rdata !== expected[31:0])
            fail($sformatf("back-to-back read %03h: %h slverr %b, expected %h slverr %b",
                           req_addr, res_rdata, res_err, expected[31:0], expected[32]));
        end
      end
    end
    K_EXPECT_WRITE, K_EXPECT_READ: begin
      apb_transfer();
      if (res_aborted || res_err !== req_mask[0] || (req_mask[0] && res_rdata !== 32'h0))
        fail($sformatf("APB %s %03h: slverr %b data %h, expected slverr %b",
                       req_write ? "write" : "read", req_addr, res_err, res_rdata, req_mask[0]));
    end
    default: apb_transfer();
  endcase
endtask

initial begin : apb_server
  forever begin
    wait (req_count != done_count);
    apb_check();
    done_count = req_count;
  end
end

task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        input bit now, output logic [31:0] rdata, output bit err, output bit aborted);
  apb_call(K_RAW, write, addr, wdata, 32'h0, now);
  rdata = res_rdata;
  err = res_err;
  aborted = res_aborted;
endtask

task automatic wr(input logic [11:0] addr, input logic [31:0] data);
  apb_call(K_WRITE, 1, addr, data, 32'h0, 0);
endtask

task automatic rd_mask(input logic [11:0] addr, input logic [31:0] mask, output logic [31:0] rdata);
  apb_call(K_READ, 0, addr, 32'h0, mask, 0);
  rdata = res_rdata;
endtask

task automatic rd(input logic [11:0] addr);
  apb_call(K_READ, 0, addr, 32'h0, 32'hFFFF_FFFF, 0);
endtask

task automatic rd_value(input logic [11:0] addr, output logic [31:0] rdata);
  apb_call(K_READ, 0, addr, 32'h0, 32'hFFFF_FFFF, 0);
  rdata = res_rdata;
endtask

// Two transfers with apb_sel held high between them.
task automatic apb_pair(input bit write0, input logic [11:0] addr0, input logic [31:0] data0,
                        input bit write1, input logic [11:0] addr1, input logic [31:0] data1);
  pair_write = '{write0, write1};
  pair_addr = '{addr0, addr1};
  pair_data = '{data0, data1};
  apb_call(K_PAIR, 0, 12'h0, 32'h0, 32'h0, 0);
endtask

// Transfer checked against its setup phase, with other values driven during its wait states.
task automatic apb_moved(input bit write, input logic [11:0] addr, input logic [31:0] data,
                         input bit late_write, input logic [11:0] late_addr,
                         input logic [31:0] late_data);
  moved_write = late_write;
  moved_addr = late_addr;
  moved_data = late_data;

  // The slave takes the values at the first access-phase edge once the previous handshake has
  // ended, which is at most three clk and four pclk periods after apb_ready rose (half a pclk
  // period before ready_time). The bus idles until the first access-phase edge, two and a half
  // pclk periods after a start at a falling edge, is one clk and one pclk period past that bound.
  while ($realtime + 2.5 * pclk_period < ready_time + 4.0 * clk_period + 4.5 * pclk_period)
    @(negedge pclk);
  req_moved = 1;
  apb_call(write ? K_WRITE : K_READ, write, addr, data, 32'hFFFF_FFFF, 0);
  req_moved = 0;
endtask

// Transfer whose slverr is given by the test; an expected slverr also needs zero read data.
task automatic xfer_expect(input bit write, input logic [11:0] addr, input logic [31:0] data,
                           input bit expected_err);
  apb_call(write ? K_EXPECT_WRITE : K_EXPECT_READ, write, addr, data, {31'h0, expected_err}, 0);
endtask

// WAITING

task automatic wait_at(input int frame, input int group);
  while (st_frame < frame || (st_frame == frame && st_group < group))
    @(negedge clk);
endtask

task automatic wait_clocks(input int count);
  repeat (count) @(negedge clk);
endtask

// TESTS

`include "xc_tb_tests.svh"

// WATCHDOG AND VERDICT

initial begin
  wait (st_frame >= frames_limit);
  fail($sformatf("watchdog: test %s did not finish by frame %0d", test_name, frames_limit));
  finish_run();
end

function automatic void finish_run();
  if (latency_samples > 0) begin
    if (latency_min != latency_max)
      fail($sformatf("egress latency differs between slots: %0d to %0d clocks", latency_min, latency_max));
    if (latency_max > 6)
      fail($sformatf("egress latency %0d clocks beyond one group exceeds 6", latency_max));
    $display("FIGURE latency_extra_cycles %0d", latency_max);
  end else
    fail("no egress word was matched to its ingress, latency not measured");
  $display("errors %0d, egress slots checked in %0d frames", errors, st_frame);
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL");
  $finish;
endfunction

endmodule
