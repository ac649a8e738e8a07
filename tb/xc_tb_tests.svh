// COMMON STEPS

localparam logic [11:0] A_ID = 12'h000;
localparam logic [11:0] A_CONFIG = 12'h004;
localparam logic [11:0] A_COMMIT = 12'h008;
localparam logic [11:0] A_TIMEOUT = 12'h00C;
localparam logic [11:0] A_STATUS = 12'h010;
localparam logic [11:0] A_IRQ = 12'h014;
localparam logic [11:0] A_LAST = 12'h018;

function automatic logic [11:0] a_session(int n);
  return 12'h100 + 12'(4 * n);
endfunction

function automatic logic [11:0] a_standby(int s);
  return 12'h400 + 12'(4 * s);
endfunction

function automatic logic [11:0] a_active(int s);
  return 12'h800 + 12'(4 * s);
endfunction

function automatic logic [11:0] a_pointer(int s);
  return 12'hC00 + 12'(4 * s);
endfunction

int plan [SLOTS];
bit test_mode_start;                  // bring-up goes through test mode first
int zero;                             // run-time bound offset: keeps the APB loops from being unrolled

function automatic int default_pointer(int s);
  return (s * 53 + 17) % 760;
endfunction

function automatic void paths_default();
  for (int s = 0; s < SLOTS + zero; s++)
    path_set(s, MODE_NORM, 100 + s, default_pointer(s));
endfunction

function automatic void plan_default();
  for (int e = 0; e < SLOTS + zero; e++)
    plan[e] = (e * 7 + 3) % SLOTS;
endfunction

// Base maps of the runs. Together with their own entries and the model run's map, every lane
// selects a code from every group of four source codes in some run, so every first-level
// selector of the crossbar is used, and a code above 143.
function automatic void plan_base(int variant, int offset);
  for (int l = 0; l < 12 + zero; l++)
    for (int t = 0; t < 12; t++)
      plan[12 * l + t] = 4 * ((12 * ((variant + l) % 3) + t + offset) % 36) + (l + t + variant) % 4;
endfunction

// One egress slot of every lane left at code 255 and one written with a code above 143.
function automatic void plan_disconnects(int shift);
  for (int l = 0; l < 12 + zero; l++) begin
    plan[12 * l + (5 * l + shift) % 12] = -1;
    plan[12 * l + (5 * l + shift + 6) % 12] = 144 + 9 * l + shift;
  end
endfunction

function automatic void plan_clear();
  for (int e = 0; e < SLOTS + zero; e++)
    plan[e] = -1;
endfunction

function automatic logic [7:0] toh_byte(int slot, int frame);
  int unsigned hashed;
  hashed = mix32(32'h5000 + slot, frame, 0);
  return hashed[23:16];
endfunction

task automatic write_plan();
  for (int e = 0; e < SLOTS + zero; e++)
    if (plan[e] >= 0)
      wr(a_standby(e), plan[e]);
endtask

// NDF DECODING CASES
// Sources that no egress slot uses get H1 and H2 with bit errors in the NDF field from frame
// first on. The POINTER read-back is compared with the interpreter model.

localparam int NDF_CASES = 20;
int          ndf_slot [NDF_CASES];
int          ndf_count;

function automatic void ndf_cases(int first);
  bit used [SLOTS];
  int k;
  logic [3:0] normal_one [4] = '{4'b1110, 4'b0010, 4'b0100, 4'b0111};
  logic [3:0] enabled_one [4] = '{4'b0001, 4'b1101, 4'b1011, 4'b1000};
  logic [3:0] two_bits [6] = '{4'b0000, 4'b1111, 4'b0101, 4'b1010, 4'b0011, 4'b1100};
  for (int s = 0; s < SLOTS + zero; s++)
    used[s] = 0;
  for (int e = 0; e < SLOTS + zero; e++)
    if (plan[e] >= 0 && plan[e] < SLOTS)
      used[plan[e]] = 1;
  ndf_count = 0;
  for (int s = 0; s < SLOTS + zero && ndf_count < NDF_CASES; s++)
    if (!used[s] && path_mode[s] == MODE_NORM && act_frame[s] < 0 && hov_from[s] < 0
        && path_key[s] == 100 + s) begin
      ndf_slot[ndf_count] = s;
      ndf_count += 1;
    end
  for (k = 0; k < ndf_count; k++) begin
    int s;
    int pointer;
    s = ndf_slot[k];
    pointer = path_ptr[s];
    if (k < 4)
      // one bit in error, still normal: an increment
      path_h_override(s, first, first, h1_of(normal_one[k], pointer ^ 'h2AA), h2_of(pointer ^ 'h2AA));
    else if (k < 8)
      // one bit in error, still enabled: a new pointer at once
      path_h_override(s, first, first, h1_of(enabled_one[k - 4], (pointer + 300) % 783),
                      h2_of((pointer + 300) % 783));
    else if (k < 14)
      // two bits in error: invalid for eight frames, then LOP
      path_h_override(s, first, first + 7, h1_of(two_bits[k - 8], pointer ^ 'h2AA), h2_of(pointer ^ 'h2AA));
    else if (k < 16)
      // one bit in error, normal: a decrement
      path_h_override(s, first, first, h1_of(normal_one[k - 12], pointer ^ 'h155), h2_of(pointer ^ 'h155));
    else begin
      // from LOP: normal NDF with one bit in error, three frames to NORM
      path_mode[s] = MODE_GARBAGE;
      path_mode_at(s, first, MODE_NORM);
      path_h_override(s, first, first + 2, h1_of(normal_one[k - 16], pointer), h2_of(pointer));
    end
  end
endfunction

task automatic ndf_read();
  for (int k = 0; k < ndf_count + zero; k++)
    rd(a_pointer(ndf_slot[k]));
endtask

task automatic init_bench();
  rst_n = 1'b0;
  presetn = 1'b0;
  sys_valid = 1'b0;
  sys_frame = 1'b0;
  ln_e_rx_data = 32'h0;
  ln_w_rx_data = 32'h0;
  ad_rx_data = 32'h0;
  apb_sel = 1'b0;
  apb_enable = 1'b0;
  apb_write = 1'b0;
  apb_addr = 12'h0;
  apb_wdata = 32'h0;
  scan_en = 1'b0;
  test_mode = 1'b0;
  scan_in = 12'h0;
  st_frame = 0;
  st_group = 700;
  st_t = 0;
  latency_min = 1000;
  latency_max = 0;
  sb_sessions = MAX_SESSIONS;
  sb_reset();
  for (int s = 0; s < SLOTS + zero; s++) begin
    path_set(s, MODE_GARBAGE, 1000 + s, 0);
    fill[s] = 8'h00;
    hold[s] = 8'h00;
  end
  for (int i = 0; i < RING + zero; i++)
    exp_stamp[i] = -100;
  last_tx = 96'h0;
endtask

// Release both resets, check ID and read CONFIG.
task automatic bring_up();
  logic [31:0] rdata;
  bit err;
  bit aborted;
  wait_clocks(20);
  if (test_mode_start)
    test_mode_steps();
  else begin
    core_reset(1);
    @(negedge pclk);
    presetn = 1'b1;
  end
  wait_clocks(30);
  apb_xfer(0, A_ID, 32'h0, 0, rdata, err, aborted);
  if (err || rdata !== ID_VALUE)
    fail($sformatf("ID read %h slverr %b", rdata, err));
  apb_xfer(0, A_CONFIG, 32'h0, 0, rdata, err, aborted);
  if (err || rdata[31:8] !== 24'h0 || rdata[7:0] < 8 || rdata[7:0] > 32)
    fail($sformatf("CONFIG read %h slverr %b", rdata, err));
  sb_sessions = rdata[7:0] > 32 ? 32 : rdata[7:0];
  $display("SESSIONS %0d", sb_sessions);
endtask

// Test mode: each reset passes its synchronizers straight through, so each domain enters and
// leaves reset with its pin. Then back to functional mode before the first frame.
task automatic test_mode_steps();
  logic [31:0] rdata;
  bit err;
  bit aborted;
  test_mode = 1'b1;
  sample_from = 1;
  core_reset(1);
  @(negedge pclk);
  presetn = 1'b1;
  apb_xfer(0, A_ID, 32'h0, 1, rdata, err, aborted);
  if (aborted || err || rdata !== ID_VALUE)
    fail($sformatf("test mode: read in the first pclk cycle after the resets: %h slverr %b", rdata, err));
  wait_clocks(40);
  core_reset(0);
  wait_clocks(12);
  core_reset(1);
  apb_reset_then_read(3);
  wait_clocks(300);
  apb_xfer(0, A_STATUS, 32'h0, 0, rdata, err, aborted);
  if (aborted || err || rdata[9] !== 1'b1)
    fail($sformatf("test mode: STATUS %h slverr %b after the resets", rdata, err));
  test_mode = 1'b0;
  sample_from = 3;
endtask

// First connections: written in frame 1, taken at the boundary of frame 7.
task automatic first_commit();
  wait_at(1, 20);
  write_plan();
  wr(A_COMMIT, 1);
  wait_at(3, 20);
  rd(A_COMMIT);
  rd(A_STATUS);
  wait_at(7, 20);
  if (last_taken_frame != 7)
    fail($sformatf("model took the first commit at frame %0d, not 7", last_taken_frame));
  rd(A_COMMIT);
  rd(A_STATUS);
  rd(A_LAST);
endtask

function automatic void check_downstream(int s, int from_frame, int to_frame, int reference);
  for (int f = from_frame; f <= to_frame + zero; f++)
    if (ds_state[s][f % 64] != ST_NORM || ds_event[s][f % 64])
      fail($sformatf("downstream of egress slot %0d in frame %0d: state %0d event %b pointer %0d",
                     s, f, ds_state[s][f % 64], ds_event[s][f % 64], ds_ptr[s][f % 64]));
endfunction

// WORKLOAD: full map with multicast, throughput and activity

task automatic test_workload();
  real ratio;
  real from_ns;
  paths_default();
  plan_base(1, 0);
  for (int e = 140; e < SLOTS + zero; e++)
    plan[e] = 10;
  bring_up();
  wait_at(1, 10);
  wr(A_IRQ, 1);
  first_commit();
  wr(A_STATUS, 1);
  wait_at(8, 0);
  measure_on = 1;
  from_ns = $realtime;
  wait_at(8, 20);
  for (int s = 0; s < SLOTS + zero; s += 11)
    rd(a_pointer(s));
  wait_at(8, 300);
  for (int s = 0; s < SLOTS + zero; s++)
    rd(a_active(s));
  wait_at(9, 400);
  measure_on = 0;
  ratio = valid_cycles > 0 ? real'(connected_bytes) / real'(valid_cycles) : 0.0;
  if (connected_bytes == 12 * valid_cycles)
    $display("FIGURE bytes_per_valid_cycle %0d", 12);
  else
    $display("FIGURE bytes_per_valid_cycle %0.3f", ratio);
  if (ratio < 12.0)
    fail($sformatf("throughput %0.3f bytes per valid cycle", ratio));
  $display("FIGURE workload_from_ns %0.1f", from_ns);
  $display("FIGURE workload_to_ns %0.1f", $realtime);
  $display("FIGURE cycles %0d", cyc);

  // core reset with the full map in traffic
  core_reset_steps(9);
endtask

// REGROOM: 16 sessions committed at one boundary
// Every session first meets two frames that must not count (a copy out of NORM, a pointer
// mismatch or a J1 mismatch), then counts 1, 2 and 3. Half the sessions have true copies and
// move without an errored byte; the other half have copies that agree only at J1. The commit is
// requested, with plain moves, before the sessions are ready.

localparam int F_J1_B = 0;             // copy B J1 inverted in SPE frames 7 and 8
localparam int F_J1_A = 1;
localparam int F_AIS_B = 2;            // copy B H1 and H2 all ones in frames 4 to 6
localparam int F_AIS_A = 3;
localparam int F_POINTER_B = 4;        // copy B on another pointer until an NDF in frame 9

int copy_a [MAX_SESSIONS];
int copy_b [MAX_SESSIONS];
int egress_of [MAX_SESSIONS];
int ss_pointer [16] = '{4, 0, 86, 87, 173, 174, 521, 522, 522, 608, 86, 87, 173, 174, 521, 608};
bit ss_j1_only [16] = '{0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 1, 1, 1, 1};
int ss_fault [16] = '{F_J1_B, F_J1_A, F_J1_B, F_J1_A, F_J1_B, F_J1_A, F_J1_B, F_AIS_B,
                      F_AIS_B, F_J1_A, F_AIS_A, F_POINTER_B, F_AIS_B, F_J1_B, F_POINTER_B, F_AIS_A};
localparam int REARM = 7;              // armed again during the walk of frame 9

// Copies sit on slots with t = 3, 7 or 11, whose valid cycle is followed by another valid cycle
// with the regular cadence, so a J1 capture in the wrong cycle takes another byte. The re-armed
// session has the first slot and nearly the last, so the walk passes copy A well before copy B,
// and copy B is not the slot that the walk ends on.
function automatic int copy_slot(int i, bit high);
  int rank;
  rank = i == REARM ? 0 : i < REARM ? i + 1 : i;
  return high ? 143 - 4 * ((rank + 1) % 16) : 3 + 4 * rank;
endfunction

task automatic read_sessions(input int count);
  for (int i = 0; i < count + zero; i++)
    rd(a_session(i));
endtask

task automatic test_regroom();
  int switched;
  logic [31:0] word;
  int moved_bits;
  int hitless;
  paths_default();
  plan_base(2, 0);
  for (int i = 0; i < 16 + zero; i++) begin
    int pointer;
    copy_a[i] = copy_slot(i, 0);
    copy_b[i] = copy_slot(i, 1);
    egress_of[i] = 16 + 7 * i;
    pointer = ss_pointer[i];
    path_set(copy_a[i], MODE_NORM, 300 + i, pointer);
    if (ss_j1_only[i]) begin
      path_set(copy_b[i], MODE_NORM, 400 + i, pointer);
      path_j1key[copy_b[i]] = path_key[copy_a[i]];
    end else
      path_copy(copy_b[i], copy_a[i]);
    case (ss_fault[i])
      F_J1_B: begin
        j1_bad_from[copy_b[i]] = 7;
        j1_bad_to[copy_b[i]] = 8;
      end
      F_J1_A: begin
        j1_bad_from[copy_a[i]] = 7;
        j1_bad_to[copy_a[i]] = 8;
      end
      F_AIS_B: path_h_override(copy_b[i], 4, 6, 8'hFF, 8'hFF);
      F_AIS_A: path_h_override(copy_a[i], 4, 6, 8'hFF, 8'hFF);
      default: begin
        path_set(copy_b[i], MODE_NORM, path_key[copy_b[i]], (pointer + 40) % 783);
        path_j1key[copy_b[i]] = path_key[copy_a[i]];
        path_action(copy_b[i], 9, ACT_NDF, pointer);
      end
    endcase
    plan[egress_of[i]] = copy_a[i];
  end
  for (int e = 132; e < 140 + zero; e++)
    plan[e] = plan[e - 8];
  // plain moves in the same commit: equal pointers, unequal pointers, a disconnect
  path_set(60, MODE_NORM, 560, path_ptr[plan[125]]);
  path_set(61, MODE_NORM, 561, (path_ptr[plan[126]] + 100) % 783);
  ndf_cases(4);
  bring_up();
  if (sb_sessions < 16)
    fail("fewer than 16 sessions");

  wait_at(1, 20);
  write_plan();
  wr(A_COMMIT, 1);
  wait_at(3, 20);
  rd(A_COMMIT);
  rd(A_STATUS);
  wait_at(5, 20);
  ndf_read();
  wait_at(6, 20);
  ndf_read();
  wait_at(7, 20);
  if (last_taken_frame != 7)
    fail($sformatf("model took the first commit at frame %0d, not 7", last_taken_frame));
  rd(A_COMMIT);
  rd(A_STATUS);
  rd(A_LAST);

  for (int i = 0; i < 16 + zero; i++)
    wr(a_standby(egress_of[i]), copy_b[i]);
  wr(a_standby(125), 60);
  wr(a_standby(126), 61);
  wr(a_standby(127), 200);
  for (int i = 0; i < 16 + zero; i++)
    wr(a_session(i), 32'h100 | egress_of[i]);
  read_sessions(16);
  hitless = 0;
  for (int i = 0; i < 16 + zero; i++)
    if (!ss_j1_only[i]) begin
      watch(egress_of[i], copy_a[i], 8);
      ds_state_i[egress_of[i]] = ST_NORM;
      ds_ptr_i[egress_of[i]] = ss_pointer[i];
      ds_age_i[egress_of[i]] = 3;
      hitless += 1;
    end

  // counts 0 in frames 8 and 9, then 1, 2 and 3; the re-armed session one frame later
  wait_at(8, 400);
  read_sessions(16);
  wait_at(9, 275);
  wr(a_session(REARM), 32'h100 | egress_of[REARM]);
  wait_at(9, 400);
  wr(A_COMMIT, 1);
  read_sessions(16);
  for (int f = 10; f <= 13 + zero; f++) begin
    wait_at(f, 20);
    if (f == 11 || f == 12)
      ndf_read();
    wait_at(f, 400);
    read_sessions(16);
    rd(A_COMMIT);
  end

  wait_at(14, 20);
  if (last_taken_frame != 14)
    fail($sformatf("model took the session commit at frame %0d, not 14", last_taken_frame));
  rd(A_COMMIT);
  rd(A_STATUS);
  rd_value(A_LAST, word);
  moved_bits = 0;
  for (int i = 0; i < 16 + zero; i++) begin
    logic [31:0] session;
    rd_value(a_session(i), session);
    moved_bits += int'(session[12]);
    rd(a_active(egress_of[i]));
  end
  for (int e = 125; e < 128 + zero; e++)
    rd(a_active(e));

  // armed again on moved slots, whose two entries are now equal, so no session has valid copies
  for (int i = 0; i < 16 + zero; i++)
    wr(a_session(i), 32'h100 | egress_of[(i + 5) % 16]);
  read_sessions(16);
  wait_at(15, 10);

  // a session counts as moved when its egress slot leaves copy A for copy B at that boundary
  switched = 0;
  for (int i = 0; i < 16 + zero; i++)
    if (tx_toh[egress_of[i]][13] == toh_byte(copy_a[i], 13) && tx_toh[egress_of[i]][14] == toh_byte(copy_b[i], 14)
        && tx_toh[egress_of[i]][15] == toh_byte(copy_b[i], 15))
      switched += 1;
    else
      fail($sformatf("session %0d egress slot %0d did not switch at frame 14", i, egress_of[i]));
  if (switched != int'(word[7:0]) || switched != moved_bits)
    fail($sformatf("sessions moved: egress %0d, LAST_COMMIT %0d, moved bits %0d", switched, word[7:0], moved_bits));
  $display("FIGURE sessions_per_commit %0d", switched);
  for (int i = 0; i < 16 + zero; i++)
    if (!ss_j1_only[i])
      check_downstream(egress_of[i], 8, 14, copy_a[i]);
  if (errored_bytes != 0)
    fail($sformatf("%0d errored bytes on moved paths", errored_bytes));
  else
    $display("no errored byte on %0d moved paths with true copies", hitless);
endtask

// COMMIT RULES

task automatic test_commit_rules();
  paths_default();
  path_set(50, MODE_AIS, 150, 0);
  path_set(51, MODE_GARBAGE, 151, 0);
  path_set(60, MODE_NORM, 160, 100);
  path_set(61, MODE_NORM, 161, 430);
  path_set(64, MODE_NORM, 164, 222);
  path_copy(65, 64);
  path_set(63, MODE_NORM, 163, 333);
  path_action(63, 10, ACT_INC, 0);
  plan_base(0, 24);
  plan_disconnects(2);
  plan[84] = 75;
  plan[20] = 60;
  plan[21] = -1;
  plan[22] = -1;
  plan[25] = 64;
  test_mode_start = 1;
  drop_frame = 10;
  // increments in the frames of the early sys_frame cases
  path_action(plan[0], 14, ACT_INC, 0);
  path_action(plan[1], 15, ACT_INC, 0);
  ndf_cases(4);
  bring_up();
  wait_at(1, 10);
  wr(A_IRQ, 1);
  rd(A_IRQ);
  // address, data and direction changed in the wait states
  apb_moved(1, A_TIMEOUT, 32'd41, 1, A_IRQ, 32'h2);
  apb_moved(0, A_CONFIG, 32'h0, 1, A_TIMEOUT, 32'h7);
  rd(A_TIMEOUT);
  rd(A_IRQ);
  apb_pair(1, A_TIMEOUT, 32'd40, 0, A_TIMEOUT, 32'h0);
  apb_pair(0, A_ID, 32'h0, 0, A_CONFIG, 32'h0);
  apb_pair(0, A_STATUS, 32'h0, 1, A_IRQ, 32'h1);
  wait_at(1, 20);
  write_plan();
  wr(A_COMMIT, 1);

  // refused and unlisted accesses while the first commit is pending
  wait_at(2, 20);
  rd(A_COMMIT);
  wr(a_standby(30), 5);
  wr(a_session(0), 32'h100 | 30);
  wr(A_COMMIT, 1);
  rd(a_standby(30));
  xfer_expect(0, 12'h01C, 32'h0, 1);
  xfer_expect(0, 12'h0FC, 32'h0, 1);
  xfer_expect(1, A_ID, 32'h1234, 1);
  xfer_expect(1, A_LAST, 32'h1, 1);
  xfer_expect(1, a_active(3), 32'h1, 1);
  xfer_expect(1, a_pointer(3), 32'h1, 1);
  xfer_expect(0, a_session(sb_sessions), 32'h0, 1);
  xfer_expect(0, 12'h640, 32'h0, 1);
  xfer_expect(0, 12'hE40, 32'h0, 1);
  rd(A_ID);
  rd(A_CONFIG);
  rd(A_LAST);
  wait_at(5, 20);
  ndf_read();
  wait_at(6, 20);
  rd(A_STATUS);
  ndf_read();
  wait_at(7, 20);
  if (last_taken_frame != 7)
    fail("model did not take the first commit at frame 7");
  rd(A_COMMIT);
  rd(A_STATUS);
  rd(A_LAST);
  wr(A_STATUS, 1);
  rd(A_STATUS);
  for (int s = 18; s < 28 + zero; s++)
    rd(a_standby(s));
  wr(a_session(0), 32'h100 | 144);
  wr(a_session(0), 32'h0FF);
  rd(a_session(0));

  // AIS source, LOP source and a disconnect, taken at frame 8
  wait_at(7, 60);
  wr(a_standby(21), 50);
  wr(a_standby(22), 51);
  wr(a_standby(23), 200);
  wr(A_COMMIT, 1);
  wr(a_standby(30), 5);
  wr(a_session(1), 32'h100 | 31);
  wr(A_COMMIT, 1);
  rd(A_COMMIT);
  rd(a_standby(30));
  wait_at(8, 20);
  if (last_taken_frame != 8)
    fail("model did not take the second commit at frame 8");
  rd(A_COMMIT);
  rd(A_STATUS);
  rd(A_LAST);
  for (int s = 20; s < 24 + zero; s++) begin
    rd(a_active(s));
    rd(a_standby(s));
  end
  wr(A_STATUS, 1);

  // late request after the walk: not taken at frame 10, taken at frame 11
  wait_at(9, 650);
  wr(a_standby(20), 61);
  wr(a_standby(25), 65);
  wr(A_COMMIT, 1);
  wait_at(10, 20);
  rd(A_COMMIT);
  rd(a_active(20));
  wait_at(11, 20);
  if (last_taken_frame != 11)
    fail("model did not take the late commit at frame 11");
  rd(A_COMMIT);
  rd(A_LAST);
  rd(a_active(20));
  rd(a_active(25));
  rd(a_standby(24));
  wr(A_STATUS, 1);
  for (int s = 60; s < 66 + zero; s++)
    rd(a_pointer(s));

  // new source justified in frame 10: taken three frames after the event
  wait_at(11, 40);
  wr(a_standby(24), 63);
  wr(A_COMMIT, 1);
  ndf_read();
  wait_at(12, 20);
  rd(a_pointer(63));
  ndf_read();
  wait_at(13, 20);
  rd(A_COMMIT);
  rd(a_active(24));
  wait_at(14, 20);
  if (last_taken_frame != 14)
    fail($sformatf("model took the commit after the justification at frame %0d, not 14", last_taken_frame));
  rd(A_COMMIT);
  rd(A_LAST);
  rd(a_active(24));

  arm_across_range();
  early_frames(14, plan[0], plan[1]);
endtask

// Copies on either side of code 144 for every session. Codes 128 to 143 and 144 to 159 differ
// only in bit 4, so each copy's range compare is tried on that bit both ways.
task automatic arm_across_range();
  int upper;
  int above;
  int lower;
  int slot [3];
  upper = -1;
  above = -1;
  lower = -1;
  for (int e = 0; e < SLOTS + zero; e++) begin
    if (sb_active[e] >= 128 && sb_active[e] < 144 && upper < 0)
      upper = e;
    if (sb_active[e] >= 144 && sb_active[e] < 160 && above < 0)
      above = e;
    if (sb_active[e] < 128 && lower < 0)
      lower = e;
  end
  if (upper < 0 || above < 0 || lower < 0) begin
    fail("active page has no entries for the session range cases");
    return;
  end

  // copies 128 to 143, copy A above 143, copy B above 143
  wr(a_standby(upper), sb_active[upper] ^ 8'd1);
  wr(a_standby(above), 8'd5);
  wr(a_standby(lower), 8'd150);
  slot = '{upper, above, lower};
  for (int k = 0; k < 3 + zero; k++)
    for (int n = 0; n < sb_sessions + zero; n++) begin
      wr(a_session(n), 32'h100 | slot[k]);
      rd(a_session(n));
    end
  for (int n = 0; n < sb_sessions + zero; n++)
    wr(a_session(n), 32'h0);
endtask

// EARLY FRAME PULSE
// A sys_frame at t = 3 of group 272 stops the walks of its frame. Frames of this run start on the
// first valid cycle of the cadence, so the next one starts on the last, where t = 1 comes in the
// clock right after t = 0. A sys_frame there does not stop the walk, which runs on into the new
// frame. Each of the two frames carries an increment on its own source, and the POINTER reads
// show which walks ran.
task automatic early_frames(input int frame, input int stopped_source, input int running_source);
  if (st_frame != frame || st_group > 260)
    fail("early sys_frame cases start too late in the frame");
  restart_frame = frame;
  restart_t = 3;
  wait_at(frame + 1, 100);
  rd(a_pointer(stopped_source));
  rd(a_pointer(running_source));
  rd(A_STATUS);
  restart_frame = frame + 1;
  restart_t = 1;
  wait_at(frame + 2, 100);
  rd(a_pointer(stopped_source));
  rd(a_pointer(running_source));
  rd(A_STATUS);
  rd(A_COMMIT);
endtask

// SESSIONS: re-arm by a standby write, and the commit timeout with sessions left behind: one
// with a copy in AIS, one with invalid copies on a disconnect, and a late session on a slot
// whose eleven other sessions are ready. The late session has the lowest number, so it comes
// first in the generator's query of that slot.

localparam int LATE_SESSION = 0;
localparam int MOVE_SESSION = 12;
localparam int AIS_SESSION = 13;
localparam int REARM_SESSION = 14;
localparam int INVALID_SESSION = 15;

task automatic test_sessions();
  logic [31:0] word;
  paths_default();
  path_set(80, MODE_NORM, 180, 250);
  path_copy(81, 80);
  path_set(82, MODE_NORM, 182, 400);
  path_copy(83, 82);
  path_set(84, MODE_NORM, 184, 650);
  path_copy(85, 84);
  path_set(86, MODE_NORM, 186, 300);
  path_set(87, MODE_AIS, 187, 300);
  path_set(90, MODE_NORM, 190, 350);
  path_copy(91, 90);
  path_copy(92, 90);
  // Copies of the timeout moves share their overhead bytes, so the egress does not depend on
  // the frame that the timeout picks. Copy 92 also shares them, so a move to 91 would show.
  path_toh[81] = path_toh[80];
  path_toh[83] = path_toh[82];
  path_toh[85] = path_toh[84];
  path_toh[92] = path_toh[90];
  plan_base(0, 0);
  plan[48] = 40;
  plan[72] = 34;
  plan[74] = 42;
  plan[80] = 80;
  plan[82] = 82;
  plan[84] = 84;
  plan[86] = 86;
  plan[90] = 90;
  test_mode_start = 1;
  bring_up();
  if (sb_sessions < 16)
    fail("fewer than 16 sessions");
  first_commit();

  wait_at(7, 40);
  wr(a_standby(80), 81);
  wr(a_standby(82), 83);
  wr(a_standby(84), 85);
  wr(a_standby(86), 87);
  wr(a_standby(90), 91);
  wr(a_standby(88), 200);
  for (int n = 1; n < MOVE_SESSION + zero; n++)
    wr(a_session(n), 32'h100 | 82);
  wr(a_session(MOVE_SESSION), 32'h100 | 80);
  wr(a_session(AIS_SESSION), 32'h100 | 86);
  wr(a_session(REARM_SESSION), 32'h100 | 90);
  wr(a_session(INVALID_SESSION), 32'h100 | 88);
  read_sessions(16);
  watch(80, 80, 8);
  watch(82, 82, 8);
  watch(84, 84, 8);
  watch(90, 90, 8);

  // re-arm: copy B reloaded after one counted frame
  wait_at(9, 40);
  rd(a_session(REARM_SESSION));
  wr(a_standby(90), 92);
  rd(a_session(REARM_SESSION));
  wr(A_TIMEOUT, 2);
  wait_at(9, 400);
  wr(a_session(LATE_SESSION), 32'h100 | 82);
  wr(A_COMMIT, 1);
  wait_at(9, 600);
  rd(a_session(REARM_SESSION));
  for (int f = 10; f <= 12 + zero; f++) begin
    wait_at(f, 20);
    rd(A_COMMIT);
    wait_at(f, 600);
    read_sessions(16);
  end

  // timeout: the ready sessions moved, the others left behind
  wait_at(13, 20);
  rd(A_COMMIT);
  rd(A_STATUS);
  rd(A_LAST);
  read_sessions(16);
  for (int s = 80; s < 92 + zero; s += 2) begin
    rd(a_active(s));
    rd(a_standby(s));
  end
  wr(A_IRQ, 2);
  wait_clocks(100);
  if (apb_irq !== 1'b1)
    fail("no interrupt for the commit taken at the timeout");
  wr(A_STATUS, 2);
  rd(A_STATUS);
  wait_at(13, 150);
  if (errored_bytes != 0)
    fail($sformatf("%0d errored bytes on moved paths", errored_bytes));
endtask

// CORE RESET

// Core reset in frame base, aligned again in base + 1, four walks done in base + 4.
task automatic core_reset_steps(input int base);
  logic [31:0] rdata;
  bit err;
  bit aborted;
  // reset in mid-traffic while a map write is in flight
  wait_at(base, 300);
  fork
    begin
      apb_xfer(1, a_standby(5), 32'd77, 0, rdata, err, aborted);
      if (aborted || !err)
        fail($sformatf("write cut by the core reset: slverr %b", err));
    end
    begin
      repeat (3) @(negedge pclk);
      core_reset(0);
      path_set(120, MODE_AIS, 220, 0);
    end
  join
  wait_clocks(60);
  apb_xfer(0, A_ID, 32'h0, 0, rdata, err, aborted);
  if (!err || rdata !== 32'h0)
    fail($sformatf("read during core reset: slverr %b data %h", err, rdata));
  wait_clocks(60);

  // access in the first pclk cycle after the release
  @(negedge pclk);
  rst_n = 1'b1;
  mark_release();
  apb_xfer(1, A_IRQ, 32'h3, 1, rdata, err, aborted);
  if (!err)
    void'(sb_write(A_IRQ, 32'h3));
  $display("write in the first pclk cycle after the core reset: slverr %b", err);
  irq_quiet_until = pcyc + 6;
  rd(A_IRQ);
  wr(A_IRQ, 0);
  wait_clocks(300);
  rd(a_standby(5));
  rd(a_active(5));
  rd(a_pointer(5));
  rd(A_STATUS);
  rd(A_COMMIT);
  rd(A_TIMEOUT);

  // commit right after the reset: AIS source and a disconnect, taken after four walks
  wr(a_standby(40), 120);
  wr(a_standby(41), 200);
  wr(A_COMMIT, 1);
  wait_at(base + 2, 20);
  rd(A_STATUS);
  rd(A_COMMIT);
  wait_at(base + 4, 20);
  rd(A_STATUS);
  rd(A_COMMIT);
  rd(a_active(40));
  wait_at(base + 5, 20);
  if (last_taken_frame != base + 5)
    fail("model did not take the commit after the reset in time");
  rd(A_STATUS);
  rd(A_COMMIT);
  rd(a_active(40));
  rd(a_active(41));
  rd(A_LAST);

  // partial provisioning: six slots, the rest stays path AIS
  wait_at(base + 5, 40);
  for (int e = 0; e < 6 + zero; e++)
    wr(a_standby(e), (e * 7 + 3) % SLOTS);
  wr(A_COMMIT, 1);
  wait_at(base + 7, 20);
  if (last_taken_frame != base + 7)
    fail("model did not take the provisioning commit in time");
  rd(A_LAST);
  for (int e = 0; e < 8 + zero; e++)
    rd(a_active(e));
  wait_at(base + 7, 300);
endtask

// APB RESET

task automatic apb_reset_pulse(input int cycles);
  @(negedge pclk);
  presetn = 1'b0;
  repeat (cycles) @(negedge pclk);
  presetn = 1'b1;
  irq_quiet_until = pcyc + 6;
endtask

// A write cut by presetn three pclk cycles into its access phase, 30 ns after its request rose.
// The core takes a request only three clocks after it first sees it through the synchronizer,
// so this write must not be made. The bus is idle for ten cycles before, so that the handshake
// of the last transfer has ended and the request rises at the second edge of the access phase.
task automatic apb_reset_cut_write(input logic [11:0] addr, input logic [31:0] data);
  logic [31:0] rdata;
  bit err;
  bit aborted;
  repeat (10) @(negedge pclk);
  fork
    begin
      apb_xfer(1, addr, data, 0, rdata, err, aborted);
      if (!aborted)
        fail($sformatf("write to %03h completed although presetn cut it", addr));
    end
    begin
      wait (apb_enable === 1'b1);
      #1;
      repeat (3) @(negedge pclk);
      presetn = 1'b0;
      repeat (3) @(negedge pclk);
      presetn = 1'b1;
      irq_quiet_until = pcyc + 6;
    end
  join
endtask

// Read ID in the first pclk cycle after the APB reset ends.
task automatic apb_reset_then_read(input int cycles);
  logic [31:0] rdata;
  bit err;
  bit aborted;
  @(negedge pclk);
  presetn = 1'b0;
  repeat (cycles) @(negedge pclk);
  presetn = 1'b1;
  irq_quiet_until = pcyc + 6;
  apb_xfer(0, A_ID, 32'h0, 1, rdata, err, aborted);
  if (aborted || err || rdata !== ID_VALUE)
    fail($sformatf("read in the first cycle after the APB reset: %h slverr %b", rdata, err));
endtask

// MODEL AGREEMENT: egress signatures against the file that the Python model wrote

logic [31:0] sig_file [2 * SIG_FRAMES * SIG_SLOTS + 1];

task automatic test_model();
  int mismatches;
  logic [31:0] rdata;
  bit err;
  bit aborted;
  logic [31:0] old_entry;
  paths_default();
  path_set(140, MODE_GARBAGE, 240, 0);
  path_set(141, MODE_AIS, 241, 0);
  path_copy(21, 20);
  path_set(31, MODE_NORM, 131, 300);
  path_action(31, 11, ACT_INC, 0);
  // new sources that justify in the NDF frame 11
  path_set(70, MODE_NORM, 170, 100);
  path_set(71, MODE_NORM, 171, 200);
  path_set(72, MODE_NORM, 172, 300);
  path_copy(73, 72);
  path_set(74, MODE_NORM, 174, 50);
  path_set(75, MODE_NORM, 175, 700);
  path_action(71, 11, ACT_INC, 0);
  path_action(72, 11, ACT_DEC, 0);
  path_action(73, 11, ACT_DEC, 0);
  path_action(75, 11, ACT_DEC, 0);
  plan_default();
  for (int e = 100; e < 104 + zero; e++)
    plan[e] = 10;
  plan[110] = 140;
  plan[111] = 141;
  plan[12] = 20;
  plan[5] = 30;
  plan[30] = 70;
  plan[31] = 72;
  plan[32] = 74;
  plan[10] = -1;
  drop_frame = 13;
  for (int i = 0; i < 2 * SIG_FRAMES * SIG_SLOTS + 1 + zero; i++)
    sig_file[i] = 32'hDEAD_BEEF;
  $readmemh("tests/cases/xc_signature.hex", sig_file);
  if (sig_file[0] !== 32'(2 * SIG_FRAMES * SIG_SLOTS))
    fail($sformatf("signature file header %h", sig_file[0]));
  sig_on = 1;
  bring_up();
  if (sb_sessions != 16)
    $display("note: the signature file was made for 16 sessions, the block has %0d", sb_sessions);
  first_commit();
  rd(a_active(110));
  watch(30, 70, 8);
  watch(31, 72, 8);
  watch(32, 74, 8);
  ds_state_i[30] = ST_NORM;
  ds_ptr_i[30] = 100;
  ds_state_i[31] = ST_NORM;
  ds_ptr_i[31] = 300;
  ds_state_i[32] = ST_NORM;
  ds_ptr_i[32] = 50;

  wait_at(7, 40);
  wr(a_standby(5), 31);
  wr(a_standby(9), 200);
  wr(a_standby(12), 21);
  wr(a_standby(10), 99);
  wr(a_standby(30), 71);
  wr(a_standby(31), 73);
  wr(a_standby(32), 75);
  wr(a_session(0), 32'h100 | 12);
  wr(A_COMMIT, 1);

  // APB reset with the commit pending: the commit is still taken
  wait_at(8, 80);
  apb_reset_then_read(8);
  rd(A_COMMIT);
  apb_reset_cut_write(A_TIMEOUT, 32'h5);
  rd(A_TIMEOUT);
  wait_at(11, 20);
  if (last_taken_frame != 11)
    fail("model did not take the commit at frame 11");
  rd(A_LAST);
  rd(a_active(5));
  rd(a_active(12));
  rd(a_active(10));
  for (int s = 70; s < 76 + zero; s++)
    rd(a_pointer(s));

  // APB reset while a map write waits for an idle cycle
  wait_at(11, 600);
  rd_value(a_standby(53), old_entry);
  force_valid = 1;
  fork
    begin
      apb_xfer(1, a_standby(53), 32'h5A, 0, rdata, err, aborted);
      if (!aborted)
        fail("map write completed although the APB reset cut it");
    end
    begin
      repeat (14) @(negedge pclk);
      apb_reset_then_read(6);
    end
  join
  wait_clocks(400);
  force_valid = 0;
  wait_clocks(100);
  rd_mask(a_standby(53), 32'h0, rdata);
  if (rdata !== old_entry && rdata !== 32'h5A)
    fail($sformatf("map write cut by the APB reset left %h (before %h, written 5A)", rdata, old_entry));
  if (rdata === 32'h5A)
    void'(sb_write(a_standby(53), 32'h5A));
  $display("map write cut by the APB reset: %s", rdata === 32'h5A ? "made" : "not made");

  wait_at(SIG_FIRST + SIG_FRAMES, 5);
  mismatches = 0;
  for (int f = 0; f < SIG_FRAMES + zero; f++)
    for (int k = 0; k < SIG_SLOTS + zero; k++) begin
      logic [31:0] file_sig;
      logic [31:0] file_h;
      file_sig = sig_file[1 + 2 * (f * SIG_SLOTS + k)];
      file_h = sig_file[2 + 2 * (f * SIG_SLOTS + k)];
      if (sig_model[f][k] !== file_sig || {16'h0, sig_hmodel[f][k]} !== file_h) begin
        mismatches += 1;
        fail($sformatf("bench model and Python model differ: frame %0d slot %0d: %h %h, file %h %h",
                       SIG_FIRST + f, sig_slot[k], sig_model[f][k], sig_hmodel[f][k], file_sig, file_h));
      end
      if (sig_dut[f][k] !== file_sig || {16'h0, sig_hdut[f][k]} !== file_h)
        fail($sformatf("egress and Python model differ: frame %0d slot %0d: %h %h, file %h %h",
                       SIG_FIRST + f, sig_slot[k], sig_dut[f][k], sig_hdut[f][k], file_sig, file_h));
    end
  $display("signatures compared: %0d frames of %0d egress slots, %0d model mismatches",
           SIG_FRAMES, SIG_SLOTS, mismatches);
  wait_at(12, 20);
  for (int s = 70; s < 76 + zero; s++)
    rd(a_pointer(s));
  for (int s = 0; s < SLOTS + zero; s++)
    rd(a_standby(s));

  // no idle cycle for more than 1024 clocks: the write ends with slverr and no effect
  wait_at(12, 560);
  force_valid = 1;
  xfer_expect(1, a_standby(54), 32'h33, 1);
  force_valid = 0;
  wait_clocks(50);
  rd(a_standby(54));
  rd(A_STATUS);
  wait_at(14, 300);

  // unequal moves: NDF with the prepared pointer, then the justified pointer after three frames
  for (int f = 11; f <= 14 + zero; f++) begin
    int expected_30;
    int expected_32;
    expected_30 = f < 14 ? 200 : 201;
    expected_32 = f < 14 ? 700 : 699;
    if (ds_ptr[30][f] != expected_30 || ds_state[30][f] != ST_NORM)
      fail($sformatf("downstream of slot 30 in frame %0d: pointer %0d, expected %0d", f, ds_ptr[30][f], expected_30));
    if (ds_ptr[32][f] != expected_32 || ds_state[32][f] != ST_NORM)
      fail($sformatf("downstream of slot 32 in frame %0d: pointer %0d, expected %0d", f, ds_ptr[32][f], expected_32));
  end

  // equal move: the justification passes through
  for (int f = 9; f <= 14 + zero; f++)
    if (ds_state[31][f] != ST_NORM || ds_ptr[31][f] != (f < 11 ? 300 : 299) || ds_event[31][f] != (f == 11))
      fail($sformatf("downstream of slot 31 in frame %0d: state %0d pointer %0d event %b",
                     f, ds_state[31][f], ds_ptr[31][f], ds_event[31][f]));
  if (slot_errors[31] != 0)
    fail($sformatf("%0d errored bytes on the equal move", slot_errors[31]));
  else
    $display("no errored byte on the equal move with a justification in the swap frame");
endtask

// GATES: a short run of ordinary traffic for the bench that binds the clock gate check in

task automatic test_gates();
  paths_default();
  plan_default();
  bring_up();
  first_commit();
  rd(a_standby(0));
  wait_at(7, 300);
endtask

// READY STATUS: STATUS[2], STATUS[3], IRQ_ENABLE[2] and ID
// Sessions 0 to 2 become ready together in frame 10, session 15 alone in frame 11 and session 9
// in frame 13. Session 0 is armed again after the walk of frame 10 and the copy B J1 byte of
// session 1 is inverted in frame 10, so both are ready again in frame 14. Session 4 is disarmed
// a frame before it would be ready, which leaves frame 12 without an event. The commit at frame
// 16 moves the ready sessions, and session 12, armed after it, is ready in frame 19. The other
// thirteen sessions are then ready alone, one a frame, in frames 20 to 32, and the reset cases
// follow.

localparam int READY_SESSIONS = 7;
int ready_number [READY_SESSIONS] = '{0, 1, 2, 15, 4, 9, 12};
int ready_egress [READY_SESSIONS] = '{30, 42, 54, 66, 78, 90, 102};
int ready_copy_a [READY_SESSIONS];
int ready_copy_b [READY_SESSIONS];

// READY EVENT PROBES
// A STATUS transfer meets a ready event at a chosen offset: the core clocks from the edge that
// samples the group 270 drive to the first edge after the second access-phase pclk edge of the
// transfer, where its request rises. The drive is held back to place it. Reads find the last
// offset whose read still sees STATUS[2] clear. A transfer at that offset is taken in the clock
// of the event, because a read returns STATUS as it was before the edge of the clock that takes
// it, and reads and clears of STATUS are both taken in the decode stage.
// The number of clock edges between two pclk edges depends on the phase of the clocks. Every
// probe therefore starts in one phase window, away from the phases at which that number changes
// for the two pclk edges either side of the request's, so the offsets of all probes stay
// comparable even if the request rises an edge earlier or later.

int probe_low = -1000;                // largest offset whose read saw STATUS[2] clear
int probe_high = 1000;                // smallest offset whose read saw it set
int probe_step = 1;
bit probe_same;                       // clear placed in the event clock
bit probe_after;                      // one clock after it
bit probe_before;                     // one clock before it
localparam int PROBE_FIRST = -5;
localparam real PROBE_PHASE_SLACK = 0.4;

// middle of the widest phase interval in which no count to a pclk edge up to two away changes
function automatic real probe_phase_target();
  real cut [$];
  real widest;
  real target;
  cut.push_back(0.0);
  cut.push_back(clk_step);
  for (int j = -2; j <= 2; j++)
    if (j != 0)
      cut.push_back(j * pclk_period - clk_step * $floor(j * pclk_period / clk_step));
  cut.sort();
  widest = 0.0;
  target = 0.0;
  for (int k = 1; k < cut.size(); k++)
    if (cut[k] - cut[k - 1] > widest) begin
      widest = cut[k] - cut[k - 1];
      target = (cut[k] + cut[k - 1]) / 2.0;
    end
  return target;
endfunction

task automatic ready_probe(input bit write, input int offset, input real target, output logic [31:0] rdata);
  realtime access;
  real edges;
  real phase;
  int access_cyc;
  int drive_cyc;
  int events;
  bit err;
  bit aborted;
  events = sb_ready_events;
  hold_until = -1;
  hold_request = 1;
  wait (hold_active);

  // first pclk edge in the phase window whose transfer can still be met by the held drive
  forever begin
    @(negedge pclk);
    access = $realtime + 2.5 * pclk_period;
    edges = $ceil((access - clk_rise_time) / clk_step);
    phase = clk_rise_time + edges * clk_step - access;
    access_cyc = clk_rise_cyc + int'(edges);
    drive_cyc = access_cyc - offset;
    if (drive_cyc > cyc && phase >= target - PROBE_PHASE_SLACK && phase <= target + PROBE_PHASE_SLACK)
      break;
  end
  hold_until = drive_cyc;
  apb_xfer(write, A_STATUS, 32'h4, 1, rdata, err, aborted);
  if (aborted || err)
    fail($sformatf("STATUS %s at offset %0d: slverr %b aborted %b", write ? "clear" : "read", offset, err, aborted));
  if (sb_ready_events != events + 1)
    fail($sformatf("model: no ready event met the STATUS %s at offset %0d", write ? "clear" : "read", offset));
  if (verbose)
    $display("STATUS %s at offset %0d: %h, frame %0d", write ? "clear" : "read", offset, rdata, st_frame);
endtask

task automatic ready_probe_read(input int offset);
  logic [31:0] rdata;
  logic [32:0] expected;
  bit all_before;
  all_before = sb_all_ready();
  ready_probe(0, offset, probe_phase_target(), rdata);
  expected = sb_read(A_STATUS);
  if ((rdata & ~32'hC) !== (expected[31:0] & ~32'hC))
    fail($sformatf("STATUS read at the ready event: %h, expected %h outside bits 2 and 3", rdata, expected[31:0]));
  if (rdata[3] !== (rdata[2] ? expected[3] : all_before))
    fail($sformatf("STATUS[3] %b and STATUS[2] %b seen at the ready event do not belong to one clock", rdata[3], rdata[2]));
  if (rdata[2] === 1'b1) begin
    if (offset <= probe_low)
      fail($sformatf("STATUS[2] seen at offset %0d but not at %0d", offset, probe_low));
    if (offset < probe_high)
      probe_high = offset;
  end else begin
    if (offset >= probe_high)
      fail($sformatf("STATUS[2] clear at offset %0d but seen at %0d", offset, probe_high));
    if (offset > probe_low)
      probe_low = offset;
  end
endtask

// A clear in the clock of the event or before it leaves the bit set; one after it clears it.
task automatic ready_probe_clear(input int offset, input bit expected, input string when, input real target);
  logic [31:0] rdata;
  int rises_before;
  irq_hold = 1;
  rises_before = irq_rises;
  ready_probe(1, offset, target, rdata);
  irq_rise_pending = 0;
  sb_status[2] = expected;
  rd_mask(A_STATUS, ~32'h4, rdata);
  if (rdata[2] !== expected)
    fail($sformatf("STATUS[2] %b after a clear %s the ready event, expected %b", rdata[2], when, expected));
  else
    $display("STATUS[2] %b after a clear %s the ready event", rdata[2], when);
  if (!expected)
    check_clear_pulse(rises_before);
  irq_quiet_until = pcyc + 6;
  irq_hold = 0;
endtask

// CLEAR ONE CLOCK AFTER THE EVENT
// STATUS[2] is then set for one clock, and so is the interrupt register one clock later. With
// IRQ_ENABLE[2] set, apb_irq is high for exactly one pclk cycle from the second pclk edge after
// the register rose if a rising pclk edge falls within that clock, and stays low otherwise.

// Probe phase, near the middle of a stable window, that gives a pulse or none with some margin.
function automatic real probe_phase_pulse(input int offset, input bit pulse);
  real cut [$];
  real best;
  real best_margin;
  best = probe_phase_target();
  best_margin = -1000.0;
  for (int j = -2; j <= 2; j++)
    cut.push_back(j * pclk_period - clk_step * $floor(j * pclk_period / clk_step));
  cut.push_back(clk_step);
  for (int i = 1; i < 400; i++) begin
    real phase;
    real in_clock;
    real outside;
    real margin;
    phase = i * clk_step / 400.0;
    in_clock = -1.0;
    outside = 1000.0;
    for (int k = 0; k < 8; k++) begin
      real x;
      x = k * pclk_period - phase - (3 - offset) * clk_step;
      if (x > 0.0 && x < clk_step) begin
        if ((x < clk_step - x ? x : clk_step - x) > in_clock)
          in_clock = x < clk_step - x ? x : clk_step - x;
      end else if ((x <= 0.0 ? -x : x - clk_step) < outside)
        outside = x <= 0.0 ? -x : x - clk_step;
    end
    margin = pulse ? in_clock : (in_clock < 0.0 ? outside : -1.0);
    foreach (cut[c])
      if ((phase > cut[c] ? phase - cut[c] : cut[c] - phase) < margin)
        margin = phase > cut[c] ? phase - cut[c] : cut[c] - phase;
    if (margin > best_margin) begin
      best_margin = margin;
      best = phase;
    end
  end
  return best;
endfunction

task automatic check_clear_pulse(input int rises_before);
  realtime register_edge;
  realtime first;
  bit in_clock;
  bit unsure;
  register_edge = ready_sample_time + 3.0 * clk_step;
  first = pclk_edge_after(register_edge);
  in_clock = first < register_edge + clk_step;
  unsure = near(first, register_edge) || near(first - pclk_period, register_edge)
           || near(first, register_edge + clk_step);
  while ($realtime < first + 2.5 * pclk_period)
    @(negedge pclk);
  if (apb_irq !== 1'b0)
    fail("apb_irq high after a clear one clock after the ready event");
  if (irq_rises == rises_before) begin
    if (in_clock && !unsure)
      fail($sformatf("no apb_irq pulse after a clear one clock after the ready event, with a pclk edge %0.2f ns into the clock",
                     first - register_edge));
    else
      $display("apb_irq stayed low after a clear one clock after the ready event, the next pclk edge %0.2f ns after the clock",
               first - register_edge - clk_step);
  end else if (irq_rises == rises_before + 1) begin
    if (!in_clock && !unsure)
      fail($sformatf("apb_irq pulse after a clear one clock after the ready event, with no pclk edge in the clock (next %0.2f ns after it)",
                     first - register_edge - clk_step));
    else if (!near(irq_fall_time - irq_rise_time, pclk_period))
      fail($sformatf("apb_irq pulse of %0.2f ns after a clear one clock after the ready event", irq_fall_time - irq_rise_time));
    else if (!irq_rise_expected(register_edge, irq_rise_time))
      fail($sformatf("apb_irq pulse at %0.2f ns after the interrupt register's edge, expected at the second pclk edge",
                     irq_rise_time - register_edge));
    else
      $display("apb_irq high for one pclk cycle after a clear one clock after the ready event, from the pclk edge %0.2f ns into the clock",
               first - register_edge);
  end else
    fail($sformatf("apb_irq rose %0d times after a clear one clock after the ready event", irq_rises - rises_before));
endtask

// With keep set, only clears that leave STATUS[2] set are placed, so the frame still shows it.
task automatic ready_event_probe(input bit keep);
  int offset;
  if (probe_high - probe_low > 1) begin
    if (probe_low == -1000 && probe_high == 1000)
      offset = PROBE_FIRST;
    else if (probe_high == 1000 || probe_low == -1000) begin
      offset = probe_high == 1000 ? probe_low + probe_step : probe_high - probe_step;
      probe_step *= 2;
    end else
      offset = probe_low + (probe_high - probe_low) / 2;
    ready_probe_read(offset);
    return;
  end
  if (!keep && !probe_after) begin
    ready_probe_clear(probe_low + 1, 0, "one clock after", probe_phase_pulse(probe_low + 1, 0));
    probe_after = 1;
  end else if (!probe_same) begin
    ready_probe_clear(probe_low, 1, "in the clock of", probe_phase_target());
    probe_same = 1;
  end else if (!probe_before) begin
    ready_probe_clear(probe_low - 1, 1, "one clock before", probe_phase_target());
    probe_before = 1;
  end else
    ready_probe_read(probe_low + 1);
endtask

task automatic ready_frame(input int frame, input bit keep);
  wait_at(frame, 200);
  ready_event_probe(keep);
endtask

task automatic expect_status(input int index, input bit expected, input string what);
  logic [31:0] word;
  rd_value(A_STATUS, word);
  if (word[index] !== expected)
    fail($sformatf("STATUS[%0d] %b %s, expected %b", index, word[index], what, expected));
endtask

// apb_irq after a STATUS or IRQ_ENABLE write: the level, and the change between the access
// phase and the completion, each plus one clock and two pclk edges
task automatic check_irq_write(input logic expected, input bit changes, input string what);
  while ($realtime < ready_time + IRQ_MAX_NS)
    @(negedge pclk);
  if (apb_irq !== expected)
    fail($sformatf("apb_irq %b after %s, expected %b", apb_irq, what, expected));
  else if (changes && (irq_change_time < apb_start_time + 1.5 * pclk_period + IRQ_MIN_NS
                       || irq_change_time > ready_time + IRQ_MAX_NS))
    fail($sformatf("apb_irq changed %0.1f ns after the start of the transfer for %s, which completed after %0.1f ns",
                   irq_change_time - apb_start_time, what, ready_time - apb_start_time));
endtask

// APB reset with apb_irq high: low at once, then high again two pclk edges after the APB domain
// leaves reset, which is itself two pclk edges after presetn rises. Both edges of presetn are
// set just after a falling pclk edge, away from the samples of the APB monitor.
task automatic apb_reset_irq();
  int edges;
  if (apb_irq !== 1'b1)
    fail("apb_irq low before the APB reset case");
  @(negedge pclk);
  #1;
  presetn = 1'b0;
  #1;
  if (apb_irq !== 1'b0)
    fail("apb_irq not low at once in APB reset");
  repeat (4) @(negedge pclk);
  irq_quiet_until = pcyc + 8;
  #1;
  presetn = 1'b1;
  for (edges = 1; edges < 8; edges++) begin
    @(posedge pclk);
    #1;
    if (apb_irq === 1'b1)
      break;
  end
  if (edges != 4)
    fail($sformatf("apb_irq high again at pclk edge %0d after presetn rose, expected 4", edges));
endtask

// Core reset with apb_irq high: low at the second pclk edge after rst_n falls
task automatic core_reset_irq();
  int edges;
  if (apb_irq !== 1'b1)
    fail("apb_irq low before the core reset case");
  core_reset(0);
  edges = apb_irq === 1'b0 ? 0 : 6;
  for (int k = 1; k < 6 && edges == 6; k++) begin
    @(posedge pclk);
    #1;
    if (apb_irq === 1'b0)
      edges = k;
  end
  if (edges != 2)
    fail($sformatf("apb_irq low at pclk edge %0d after rst_n fell, expected 2", edges));
endtask

// SESSIONS READY ALONE
// Each of the thirteen sessions is armed three frames before its event on two copies of one
// path. Sessions 9 and 15 stay armed meanwhile on invalid copies (equal entries, and copy B at
// code 200), so STATUS[3] stays low until they are disarmed after the last event. The group 270
// drive of each event is held so that a rising pclk edge comes half a clock after the edge at
// which the interrupt register takes the event, or half a clock before it in every other frame,
// so one clk register more or less in the interrupt path moves apb_irq by a pclk cycle. The
// event of frame 24 is met by a clear one clock after it, at a phase that gives an apb_irq pulse.

localparam int ALONE_SESSIONS = 13;
localparam int ALONE_FIRST = 20;       // frame of the first event
localparam int ALONE_PULSE = 4;        // event met by the clear
int alone_number [ALONE_SESSIONS] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 11, 13, 14};
int alone_egress [ALONE_SESSIONS];
int alone_copy_a [ALONE_SESSIONS];
int alone_copy_b [ALONE_SESSIONS];
int invalid_number [2] = '{9, 15};
int invalid_egress [2] = '{55, 59};

task automatic alone_arm(input int k);
  wait_at(ALONE_FIRST - 3 + k, 40);
  wr(a_standby(alone_egress[k]), alone_copy_b[k]);
  wr(a_session(alone_number[k]), 32'h100 | alone_egress[k]);
endtask

// Hold the group 270 drive until a rising pclk edge comes within a fifth of a clock of
// edge_offset after the interrupt register's edge, three clk edges after the sample.
task automatic ready_place(input real edge_offset);
  int drive_cyc;
  hold_until = -1;
  hold_request = 1;
  wait (hold_active);
  @(negedge pclk);
  for (drive_cyc = cyc + 2; drive_cyc < cyc + 200; drive_cyc++) begin
    realtime target;
    realtime rise;
    target = clk_rise_time + (drive_cyc - clk_rise_cyc + 3) * clk_step + edge_offset;
    rise = pclk_edge_after(target - pclk_period / 2.0);
    if (rise - target < 0.2 * clk_step && target - rise < 0.2 * clk_step)
      break;
  end
  hold_until = drive_cyc;
endtask

task automatic alone_frame(input int k);
  int frame;
  int n;
  int events;
  frame = ALONE_FIRST + k;
  n = alone_number[k];
  if (k + 3 < ALONE_SESSIONS)
    alone_arm(k + 3);
  events = sb_ready_events;
  wait_at(frame, 200);
  if (k == ALONE_PULSE)
    ready_probe_clear(probe_low + 1, 0, "one clock after", probe_phase_pulse(probe_low + 1, 1));
  else
    ready_place(k % 2 == 0 ? 0.5 * clk_step : -0.5 * clk_step);
  wait_at(frame, 300);
  if (sb_ready_events != events + 1 || sb_event_sessions != MAX_SESSIONS'(1) << n)
    fail($sformatf("stimulus: session %0d not ready alone in frame %0d (model events %0d, sessions %h)",
                   n, frame, sb_ready_events - events, sb_event_sessions));
  read_sessions(sb_sessions);
  rd(A_STATUS);
  if (k != ALONE_PULSE) begin
    expect_status(2, 1, $sformatf("with session %0d ready alone", n));
    if (apb_irq !== 1'b1)
      fail($sformatf("no interrupt for session %0d ready alone", n));
    if (k + 1 < ALONE_SESSIONS) begin
      wr(A_STATUS, 32'h4);
      check_irq_write(0, 1, "STATUS[2] cleared");
    end
  end
endtask

task automatic test_ready_status();
  logic [31:0] word;
  paths_default();
  plan_default();
  for (int k = 0; k < READY_SESSIONS + zero; k++) begin
    ready_copy_a[k] = plan[ready_egress[k]];
    ready_copy_b[k] = (ready_copy_a[k] + 1) % SLOTS;
    path_copy(ready_copy_b[k], ready_copy_a[k]);
  end
  for (int k = 0; k < ALONE_SESSIONS + zero; k++) begin
    alone_egress[k] = 3 + 4 * k;
    alone_copy_a[k] = plan[alone_egress[k]];
    alone_copy_b[k] = (alone_copy_a[k] + 1) % SLOTS;
    path_copy(alone_copy_b[k], alone_copy_a[k]);
  end
  j1_bad_from[ready_copy_b[1]] = 10;
  j1_bad_to[ready_copy_b[1]] = 10;
  bring_up();
  if (sb_sessions < 16)
    fail("fewer than 16 sessions");

  // no session armed
  rd_value(A_ID, word);
  if (word !== 32'h5843_0103)
    fail($sformatf("ID %h, expected 58430103", word));
  wait_at(1, 10);
  expect_status(3, 0, "with no session armed");
  wr(A_IRQ, 32'hFFFF_FFFF);
  rd(A_IRQ);
  wr(A_IRQ, 32'h4);
  wr(A_STATUS, 32'hFFFF_FFF8);
  rd(A_STATUS);
  first_commit();
  if (apb_irq !== 1'b0)
    fail("apb_irq high for a commit with only IRQ_ENABLE[2] set");

  // sessions 0 to 2 armed in frame 7, session 15 in frame 8, session 4 in frame 9
  wait_at(7, 40);
  wr(A_STATUS, 32'h1);
  for (int k = 0; k < 6 + zero; k++)
    wr(a_standby(ready_egress[k]), ready_copy_b[k]);
  for (int k = 0; k < 3 + zero; k++)
    wr(a_session(ready_number[k]), 32'h100 | ready_egress[k]);
  read_sessions(sb_sessions);
  expect_status(3, 0, "with sessions armed and none ready");
  wr(A_IRQ, 32'h3);
  wait_at(8, 40);
  wr(a_session(ready_number[3]), 32'h100 | ready_egress[3]);
  wait_at(9, 40);
  wr(a_session(ready_number[4]), 32'h100 | ready_egress[4]);
  read_sessions(sb_sessions);
  expect_status(2, 0, "before the first ready event");

  // frame 10: three sessions ready in one clock, with IRQ_ENABLE[2] clear
  wait_at(10, 40);
  wr(a_session(ready_number[5]), 32'h100 | ready_egress[5]);
  ready_frame(10, 0);
  wait_at(10, 300);
  read_sessions(sb_sessions);
  expect_status(2, 1, "with three sessions ready");
  expect_status(3, 0, "with sessions 4, 9 and 15 armed and not ready");
  if (apb_irq !== 1'b0)
    fail("apb_irq high with STATUS[2] set and IRQ_ENABLE[2] clear");
  wr(A_IRQ, 32'h7);
  check_irq_write(1, 1, "IRQ_ENABLE[2] set with STATUS[2] set");
  wr(A_IRQ, 32'h4);
  check_irq_write(1, 0, "IRQ_ENABLE[1:0] cleared");
  wr(A_STATUS, 32'h4);
  check_irq_write(0, 1, "STATUS[2] cleared");
  expect_status(2, 0, "after its clear");
  wr(a_session(ready_number[0]), 32'h100 | ready_egress[0]);
  expect_status(2, 0, "after a ready session was armed again");

  // frame 11: session 15 ready alone with the interrupt enabled, session 1 back to zero
  ready_frame(11, 0);
  wait_at(11, 300);
  if (apb_irq !== 1'b1)
    fail("no interrupt for session 15 ready");
  read_sessions(sb_sessions);
  expect_status(2, 1, "with session 15 ready");
  wr(A_STATUS, 32'h4);
  check_irq_write(0, 1, "STATUS[2] cleared");

  // disarm a ready session and one at count 2
  wr(a_session(ready_number[3]), ready_egress[3]);
  wr(a_session(ready_number[4]), ready_egress[4]);
  read_sessions(sb_sessions);
  expect_status(2, 0, "after two disarms");

  // frame 12: no session becomes ready, session 2 stays ready
  wait_at(12, 300);
  read_sessions(sb_sessions);
  expect_status(2, 0, "in a frame without a ready event");
  if (apb_irq !== 1'b0)
    fail("apb_irq high in a frame without a ready event");

  // frame 13: session 9 ready alone
  ready_frame(13, 0);
  wait_at(13, 300);
  read_sessions(sb_sessions);
  rd(A_STATUS);
  wr(A_STATUS, 32'h4);

  // frame 14: session 0 ready again after its new arm, session 1 after its count returned to
  // zero, and every armed session ready
  ready_frame(14, 1);
  wait_at(14, 300);
  read_sessions(sb_sessions);
  expect_status(2, 1, "with sessions 0 and 1 ready again");
  expect_status(3, 1, "with every armed session ready");
  wr(A_IRQ, 32'h3);
  check_irq_write(0, 1, "IRQ_ENABLE[2] cleared with STATUS[2] set");
  wr(A_IRQ, 32'h4);
  check_irq_write(1, 1, "IRQ_ENABLE[2] set again");
  wr(A_STATUS, 32'h708);
  rd(A_STATUS);
  expect_status(3, 1, "after a write of 1 to it");
  wr(A_STATUS, 32'h4);
  check_irq_write(0, 1, "STATUS[2] cleared");
  for (int n = 4; n < 16 + zero; n += 9) begin
    wr(a_session(n), 32'h100 | ready_egress[4]);
    expect_status(3, 0, $sformatf("with session %0d armed and not ready", n));
    wr(a_session(n), ready_egress[4]);
    expect_status(3, 1, $sformatf("after session %0d was disarmed", n));
  end
  expect_status(2, 0, "after a disarm that leaves every armed session ready");

  // commit of the ready sessions, taken at frame 16
  wait_at(14, 650);
  wr(A_COMMIT, 1);
  wait_at(15, 300);
  rd(A_COMMIT);
  read_sessions(sb_sessions);
  expect_status(2, 0, "with the ready sessions counted again");
  expect_status(3, 1, "with the commit pending");

  wait_at(16, 20);
  if (last_taken_frame != 16)
    fail($sformatf("model took the commit of the ready sessions at frame %0d, not 16", last_taken_frame));
  rd(A_COMMIT);
  rd(A_LAST);
  expect_status(0, 1, "after the commit");
  expect_status(2, 0, "after a commit that moved ready sessions");
  expect_status(3, 0, "after the commit disarmed the sessions");
  read_sessions(sb_sessions);
  for (int k = 0; k < 6 + zero; k++)
    rd(a_active(ready_egress[k]));

  // session 12 for the reset cases
  wait_at(16, 40);
  wr(a_standby(ready_egress[6]), ready_copy_b[6]);
  wr(a_session(ready_number[6]), 32'h100 | ready_egress[6]);
  expect_status(3, 0, "with session 12 armed and not ready");

  // sessions 9 and 15 on invalid copies, and the first arms of the sessions ready alone
  wr(a_standby(invalid_egress[1]), 200);
  for (int i = 0; i < 2 + zero; i++) begin
    wr(a_session(invalid_number[i]), 32'h100 | invalid_egress[i]);
    rd(a_session(invalid_number[i]));
  end
  for (int k = 0; k < 3 + zero; k++)
    alone_arm(k);

  // frame 19: session 12 ready
  ready_frame(19, 1);
  wait_at(19, 300);
  read_sessions(sb_sessions);
  expect_status(2, 1, "with session 12 ready");
  if (apb_irq !== 1'b1)
    fail("no interrupt for session 12 ready");

  // frames 20 to 32: one session ready alone in each
  wr(A_STATUS, 32'h4);
  check_irq_write(0, 1, "STATUS[2] cleared");
  for (int k = 0; k < ALONE_SESSIONS + zero; k++)
    alone_frame(k);

  // every armed session with valid copies ready, the two on invalid copies not
  expect_status(3, 0, "with sessions 9 and 15 armed on invalid copies");
  wr(a_session(invalid_number[0]), invalid_egress[0]);
  expect_status(3, 0, "with session 15 armed on copy B at code 200");
  wr(a_session(invalid_number[1]), invalid_egress[1]);
  expect_status(3, 1, "after the sessions on invalid copies were disarmed");
  read_sessions(sb_sessions);

  // APB reset and core reset with session 14's event pending in STATUS[2]
  apb_reset_irq();
  rd(A_STATUS);
  rd(A_IRQ);
  core_reset_irq();
  wait_clocks(60);
  core_reset(1);
  wait_clocks(300);
  expect_status(2, 0, "after the core reset");
  expect_status(3, 0, "after the core reset");
  rd(A_IRQ);
  rd(A_ID);
  read_sessions(sb_sessions);

  // probes and interrupt delays
  if (!probe_same || !probe_after)
    fail($sformatf("the ready event clock was not found in time: offsets %0d to %0d", probe_low, probe_high));
  if (irq_delay_count == 0)
    fail("no interrupt delay measured for a ready event");
  else if (irq_delay_max - irq_delay_min >= pclk_period)
    fail($sformatf("interrupt delays after the ready events differ: %0.2f to %0.2f ns", irq_delay_min, irq_delay_max));
  $display("ready events %0d, event clock at offset %0d, interrupt %0.2f to %0.2f ns after the group 270 drive in %0d events",
           sb_ready_events, probe_low, irq_delay_min, irq_delay_max, irq_delay_count);
endtask

// RUN SELECTION

initial begin : run
  init_bench();
  if (!$value$plusargs("test=%s", test_name))
    test_name = "workload";
  $display("test %s, clk period %0.4f ns", test_name, clk_period);
  case (test_name)
    "model": frames_limit = 16;
    "workload": frames_limit = 19;
    "regroom": frames_limit = 17;
    "commit_rules": frames_limit = 17;
    "gates": frames_limit = 9;
    "ready_status": frames_limit = 35;
    default: frames_limit = 16;
  endcase
  void'($value$plusargs("frames=%d", frames_limit));
  case (test_name)
    "workload": test_workload();
    "regroom": test_regroom();
    "commit_rules": test_commit_rules();
    "sessions": test_sessions();
    "model": test_model();
    "gates": test_gates();
    "ready_status": test_ready_status();
    default: fail($sformatf("unknown test %s", test_name));
  endcase
  finish_run();
end
