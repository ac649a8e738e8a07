`timescale 1ns/1ps

module xc_frame_cut_tb;

localparam int SLOTS = 144;
localparam int GROUPS = 810;
localparam int MOVES = 5;
localparam int SESSIONS_USED = 4;
localparam int READ_GROUP = 30;           // per-frame register reads, after the page swap
localparam int LAST_FRAME = 24;
localparam logic [31:0] ID_VALUE = 32'h5843_0103;
localparam bit [6:0] CADENCE = 7'b1010101;
localparam bit [6:0] RUN_CADENCE = 7'b1111000;  // slot 1 in the clock right after slot 0

localparam logic [11:0] A_ID = 12'h000;
localparam logic [11:0] A_COMMIT = 12'h008;
localparam logic [11:0] A_TIMEOUT = 12'h00C;
localparam logic [11:0] A_STATUS = 12'h010;
localparam logic [11:0] A_LAST = 12'h018;

// CLOCKS AND RESETS

real         clk_period = 7.3486;
logic        clk = 1'b0;
logic        pclk = 1'b0;
logic        rst_n = 1'b0;
logic        presetn = 1'b0;

initial begin
  void'($value$plusargs("period_ns=%f", clk_period));
  forever #(clk_period / 2.0) clk = ~clk;
end

// Start pclk 3.3 ns late to keep its edges away from the core clock edges.
initial begin
  #3.3;
  forever #10.0 pclk = ~pclk;
end

// DUT

logic        sys_frame = 1'b0;
logic        sys_valid = 1'b0;
logic [31:0] ln_e_rx_data = '0;
logic [31:0] ln_w_rx_data = '0;
logic [31:0] ad_rx_data = '0;
logic        apb_sel = 1'b0;
logic        apb_enable = 1'b0;
logic        apb_write = 1'b0;
logic [11:0] apb_addr = '0;
logic [31:0] apb_wdata = '0;
logic [31:0] apb_rdata;
logic        apb_ready;
logic        apb_slverr;
logic        apb_irq;
logic [31:0] ln_e_tx_data;
logic [31:0] ln_w_tx_data;
logic [31:0] ad_tx_data;
logic        ln_tx_frame;
logic        ln_tx_valid;
logic        ad_tx_frame;
logic        ad_tx_valid;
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
  .scan_en      (1'b0),
  .test_mode    (1'b0),
  .scan_in      (12'h000),
  .scan_out     (scan_out)
);

// ERRORS

int          errors;
string       case_name = "interpreter";

function automatic void fail(string message);
  errors += 1;
  if (errors <= 40)
    $display("ERROR t=%0.1f ns case %s: %s", $realtime, case_name, message);
endfunction

// PATHS
// Every ingress slot carries a path of its own, except the copy B sources of the sessions,
// which carry the same path as their copy A sources. All pointers lie between 522 and 782, so
// J1 falls in rows 0 to 2 of the next frame, ahead of the session evaluation at group 270, and
// a cut late in a frame leaves the sessions' J1 captures whole.

int          path_of [SLOTS];
int          pointer_of [SLOTS];         // by path
int          copy_a [SESSIONS_USED] = '{10, 12, 14, 16};
int          copy_b [SESSIONS_USED] = '{11, 13, 15, 17};
int          session_egress [SESSIONS_USED] = '{36, 48, 60, 72};
localparam int NDF_EGRESS = 24;           // word 0, so the writing pass decides it first
localparam int NDF_OLD = 30;
localparam int NDF_NEW = 31;

int          provision [SLOTS];
int          move_slot [MOVES];
int          move_code [MOVES];

function automatic void plan_paths();
  for (int s = 0; s < SLOTS; s++) begin
    path_of[s] = s;
    pointer_of[s] = 530 + s;
    provision[s] = s;
  end
  for (int n = 0; n < SESSIONS_USED; n++) begin
    path_of[copy_b[n]] = copy_a[n];
    pointer_of[copy_a[n]] = 650 + 3 * n;
    provision[session_egress[n]] = copy_a[n];
    move_slot[n] = session_egress[n];
    move_code[n] = copy_b[n];
  end
  pointer_of[NDF_OLD] = 600;
  pointer_of[NDF_NEW] = 700;
  provision[NDF_EGRESS] = NDF_OLD;
  move_slot[SESSIONS_USED] = NDF_EGRESS;
  move_code[SESSIONS_USED] = NDF_NEW;
endfunction

// Case interpreter_stop sends an NDF with a new pointer on two slots that no move uses, in the
// cut frame only. The walk passes slot 2 about 160 clocks before the cut and would reach slot 143
// about 120 clocks after it.
localparam int PASSED_SLOT = 2;
localparam int UNREACHED_SLOT = 143;
localparam int PROBE_POINTER = 200;
int          probe_frame = -1;

function automatic logic [7:0] mix(int unsigned a, int unsigned b, int unsigned c);
  int unsigned h;
  h = (a * 32'h9E37_79B1) ^ (b * 32'h7FEB_352D) ^ (c * 32'h846C_A68B);
  h = h ^ (h >> 16);
  h = h * 32'h2C1B_3C6D;
  h = h ^ (h >> 13);
  return h[23:16];
endfunction

// POINTER PLAN
// One path may make a pointer increment in step_frame, and one may send no valid pointer before
// lop_until, which keeps it in LOP from the reset sweep on. Both frames are set once the
// provisioning swap is seen.

localparam int NO_FRAME = 1000;
int          step_path = -1;
int          step_frame = NO_FRAME;
int          lop_path = -1;
int          lop_until = NO_FRAME;

function automatic int pointer_at(int path, int f);
  if (path == step_path && f > step_frame)
    return (pointer_of[path] + 1) % 783;
  return pointer_of[path];
endfunction

// H1 and H2 carry normal NDF and the path's pointer in every frame, except on the probed slots
// and the paths of the pointer plan.
function automatic logic [7:0] ingress_byte(int s, int frame, int group);
  int path;
  logic [9:0] value;
  path = path_of[s];
  value = 10'(pointer_at(path, frame));
  if (frame == probe_frame && (s == PASSED_SLOT || s == UNREACHED_SLOT)) begin
    value = 10'(PROBE_POINTER);
    if (group == 270)
      return {4'b1001, 2'b00, value[9:8]};
    if (group == 271)
      return value[7:0];
  end
  if (path == lop_path && frame < lop_until && (group == 270 || group == 271))
    return 8'h00;                         // neither NDF pattern
  if (path == step_path && frame == step_frame)
    value ^= 10'h2AA;                     // increment: the five I bits inverted
  if (group == 270)
    return {4'b0110, 2'b00, value[9:8]};
  if (group == 271)
    return value[7:0];
  return mix(path + 1, frame + 7, group + 1);
endfunction

// CUT PLAN
// The cut is a sys_frame at cut_t of cut_group in the frame whose walk would take the commit.
// Each case names the position in the walks and the frame that must carry the page swap, counted
// from that frame.

int          cut_frame = -1;
int          cut_group;
int          cut_t;
bit          cut_back_to_back;            // the cut follows t = 0 in the next clock
int          swap_after_cut;              // frames from the cut frame to the swap
int          timeout_value = 16;
bit          cut_done;
bit          again;                       // a second commit moves the NDF slot right after the swap
bit          pointer_probe;               // POINTER of a passed and an unreached slot after the cut
bit [6:0]    cadence = CADENCE;
int          start_phase;                 // idle in the two drives that the core does not sample

// STANDBY AND INSERT CASES
// Every changed slot lies in word 0 of the generator walk (slot mod 12 = 0), so a cut at group
// 322 comes after the writing pass has passed it.

localparam int CHANGES_MAX = 3;
localparam int HELD_SOURCE = 50;          // pointer 580, against 653 on copy A of session 1
localparam int STEP_SOURCE = 90;          // pointer 620, then 621 after the increment
localparam int LOP_SOURCE = 100;
localparam int LOP_POINTER = 640;
localparam int WALK_START_GROUP = 272;
localparam int STANDBY_EARLY_GROUP = 200;  // after a walk that ran on across the cut
localparam int STANDBY_LATE_GROUP = 400;   // after the walk that takes the commit

bit          cut_case;
bit          insert_case;                 // cut in the NDF frame, at t = 0 of group 271 or 272
bit          session_case;                // request frame is the first with session 0 ready
bit          standby_reads;               // MAP_STANDBY of the changed slots around the commit
int          lead_frames;                 // provisioning swap to request frame, if fixed
int          step_lead;                   // request frame to step_frame
int          changes;
int          change_slot [CHANGES_MAX];
int          change_code [CHANGES_MAX];
int          change_session [CHANGES_MAX];  // armed on the slot, or -1
int          expected_active [SLOTS];
bit          expected_left_behind;        // STATUS[1] in the swap frame
int          expected_sessions;
int          expected_ndf;
int          expected_from = NO_FRAME;    // first egress frame that must carry expected_active

function automatic void start_cut_case(bit insert);
  cut_case = 1;
  insert_case = insert;
  timeout_value = insert ? 16 : 0;
  standby_reads = !insert;
  swap_after_cut = insert ? 0 : 2;
  lead_frames = insert ? 4 : 5;
  for (int s = 0; s < SLOTS; s++)
    expected_active[s] = provision[s];
endfunction

function automatic void add_change(int s, int code, bit moves, int session);
  change_slot[changes] = s;
  change_code[changes] = code;
  change_session[changes] = session;
  changes += 1;
  if (moves)
    expected_active[s] = code;
  if (moves && session >= 0)
    expected_sessions += 1;
endfunction

// Session 0 moves slot 36 from copy A to copy B and slot 24 moves onto a source with another
// pointer. Session 1 is armed on slot 48, whose copies have other pointers, so it is never ready
// and the commit is taken at the timeout with slot 48 left behind.
function automatic void plan_partial();
  start_cut_case(0);
  session_case = 1;
  add_change(session_egress[0], copy_b[0], 1, 0);
  add_change(NDF_EGRESS, NDF_NEW, 1, -1);
  add_change(session_egress[1], HELD_SOURCE, 0, 1);
  expected_left_behind = 1;
  expected_ndf = 1;
endfunction

task automatic choose_case();
  void'($value$plusargs("case=%s", case_name));
  cut_t = 0;
  cut_back_to_back = 0;
  swap_after_cut = 2;
  case (case_name)
    "interpreter": cut_group = 280;       // about slot 80 of the interpreter walk
    "interpreter_stop": begin
      cut_group = 280;
      pointer_probe = 1;
    end
    "interpreter_end": cut_group = 286;   // the last slots of the interpreter walk
    "decide": cut_group = 298;            // deciding pass of the generator
    "write": cut_group = 322;             // writing pass, after the NDF slot's word
    "write_timeout": begin
      cut_group = 322;
      timeout_value = 0;
    end
    "running": begin                      // the walk runs on into the new frame
      cut_group = 272;
      cut_t = 1;
      cut_back_to_back = 1;
    end
    "write_again": begin
      cut_group = 322;
      again = 1;
    end
    "running_again": begin
      cut_group = 272;
      cut_t = 1;
      cut_back_to_back = 1;
      again = 1;
    end
    "after": begin                        // both walks have ended
      cut_group = 400;
      swap_after_cut = 1;
    end

    // Cut in the writing pass of the request frame F, which has changed slots 36, 24 and 48
    // with COMMIT_TIMEOUT 0. The walk of F + 1 takes the commit at the timeout: 36 and 24 move,
    // 48 keeps its source and STATUS[1] is set.
    "standby_partial": begin
      plan_partial();
      cut_group = 322;
    end

    // As standby_partial, with four valid clocks in a row and the cut at t = 1 of group 272 of
    // F, so the walk of F runs on into F + 1. The walk of F + 1 decides again and takes the
    // commit at the timeout with slot 48 left behind.
    "standby_running": begin
      plan_partial();
      cadence = RUN_CADENCE;
      start_phase = 5;
      cut_group = 272;
      cut_t = 1;
    end

    // Slot 60 is changed onto source 90, whose increment is interpreted in the walk of F - 2
    // (event age 2 in the walk of F, 3 in the next). Cut in the writing pass of F. The walk of
    // F + 1 finds the slot eligible, so it moves with NDF and STATUS[1] stays clear.
    "standby_eligible": begin
      start_cut_case(0);
      add_change(session_egress[2], STEP_SOURCE, 1, -1);
      step_path = STEP_SOURCE;
      step_lead = -2;
      expected_ndf = 1;
      cut_group = 322;
    end

    // Slot 72 is changed onto source 100, which is in LOP with a candidate count of 1 before
    // the walk of F. Cut in the writing pass of F. The walk of F + 1 makes source 100 NORM with
    // a pointer event, so slot 72 is not eligible, keeps its source and STATUS[1] is set.
    "standby_lop": begin
      provision[LOP_SOURCE] = 0;          // a move onto a source in LOP would commit code 255
      start_cut_case(0);
      add_change(session_egress[3], LOP_SOURCE, 0, -1);
      lop_path = LOP_SOURCE;
      pointer_of[LOP_SOURCE] = LOP_POINTER;
      expected_left_behind = 1;
      cut_group = 322;
    end

    // Slot 24 moves onto source 31 (pointer 700) at the start of frame N, and a sys_frame comes
    // at t = 0 of group 271 of N. Egress group 270 of N still leaves, and slot 24 must carry
    // H1 with NDF enabled in it.
    "insert_h1_cut": begin
      start_cut_case(1);
      add_change(NDF_EGRESS, NDF_NEW, 1, -1);
      expected_ndf = 1;
      cut_group = 271;
    end

    // As insert_h1_cut, with source 31 making an increment in N itself and the sys_frame at
    // t = 0 of group 272 of N. Slot 24 must carry the inserted H1 and H2 of pointer 700 in egress
    // groups 270 and 271 of N, not the source's own H2.
    "insert_h2_cut": begin
      start_cut_case(1);
      add_change(NDF_EGRESS, NDF_NEW, 1, -1);
      step_path = NDF_NEW;
      step_lead = 1;
      expected_ndf = 1;
      cut_group = 272;
    end
    default: begin
      fail($sformatf("unknown case %s", case_name));
      cut_group = 280;
    end
  endcase
  void'($value$plusargs("cut_group=%d", cut_group));
endtask

// STIMULUS
// Inputs change at the falling clock edge. Frame 0 starts at group 760, so the block has time
// to sweep its RAMs before the first sys_frame.

int          frame = 0;
int          group = 760;
int          t = 0;
int          phase = 0;
bit          running = 0;
bit          extra_valid;                 // next clock is valid whatever the cadence
bit          aligned_drive;
int          held_frame = -1;             // last whole ingress group, in the hold bank
int          held_group = -1;
int          cycle;

localparam int RING = 16;
localparam int EGRESS_DELAY = 5;

typedef struct {
  bit valid;
  bit frame_pulse;
  bit loose;                              // group order not defined after a cut-short group
  int frame;                              // egress frame and group, from the hold bank
  int group;
  int t;
} drive_t;

drive_t      ring [RING];
bit          short_group;                 // the new frame follows a group cut short

function automatic void drive_cycle();
  bit valid;
  bit cut;
  logic [95:0] word;
  drive_t record;
  valid = cadence[6 - phase] | extra_valid;
  if (!extra_valid)
    phase = phase == 6 ? 0 : phase + 1;
  extra_valid = 0;
  sys_valid <= valid;
  sys_frame <= 1'b0;
  record = '{valid: valid, frame_pulse: 0, loose: 0, frame: held_frame, group: held_group, t: t};

  if (valid) begin
    cut = frame == cut_frame && group == cut_group && t == cut_t && !cut_done;
    if (cut && t == 1 && !(ring[(cycle - 1) % RING].valid && ring[(cycle - 1) % RING].t == 0))
      fail($sformatf("cut at t = 1 of frame %0d group %0d does not follow t = 0 in the clock before", frame, group));
    if (cut) begin
      short_group = t != 0;
      frame += 1;
      group = 0;
      t = 0;
      cut_done = 1;
    end
    if (group == 0 && t == 0 && frame >= 1) begin
      sys_frame <= 1'b1;
      aligned_drive = 1;
    end
    record.t = t;
    record.frame_pulse = aligned_drive && group == 1 && t == 0;
    record.loose = short_group && group == 0;
    for (int l = 0; l < 12; l++)
      word[95 - 8 * l -: 8] = ingress_byte(12 * l + t, frame, group);
    ln_e_rx_data <= word[95:64];
    ln_w_rx_data <= word[63:32];
    ad_rx_data <= word[31:0];
    if (cut_back_to_back && frame == cut_frame && group == cut_group && t == 0)
      extra_valid = 1;

    if (t == 11) begin
      held_frame = frame;
      held_group = group;
      if (group == 0)
        short_group = 0;
    end
    t += 1;
    if (t == 12) begin
      t = 0;
      group += 1;
      if (group == GROUPS) begin
        group = 0;
        frame += 1;
      end
    end
  end
  ring[cycle % RING] = record;
  cycle += 1;
endfunction


task automatic wait_at(input int f, input int g);
  while (frame < f || (frame == f && group < g))
    @(negedge clk);
endtask

// EGRESS CHECK
// Each egress byte is compared with the byte of every candidate source of its slot: the entry of
// the previous frame, the standby entry written by the bench, path AIS and, in a cut case, the
// entry expected after the swap. At the end of an egress frame the entry read back from the
// active page must have matched every byte. H1 and H2 of a moved slot carry NDF in the first
// frame after the swap when the new source's pointer differs from the old one.

localparam int CANDIDATES = 4;

int          code_active [SLOTS];         // as read back after the last swap
int          code_standby [SLOTS];        // as written
bit          swap_into [LAST_FRAME + 8];  // frame whose group 0 carried a page swap
int          check_from = 1;

int          egress_frame = -1;
int          candidate [SLOTS][CANDIDATES];
int          mismatches [SLOTS][CANDIDATES];
int          first_group [SLOTS][CANDIDATES];
int          bytes_checked;
int          egress_frames_checked;
int          insert_frame = -1;           // NDF frame of an insert case
logic [7:0]  insert_seen [2];             // H1 and H2 of the NDF slot in that frame
bit          insert_left [2];
int          ndf_seen [LAST_FRAME + 8];   // NDF insertions by egress frame

function automatic bit ndf_expected(int s, int k, int f);
  int old_code;
  int new_code;
  old_code = candidate[s][0];
  new_code = candidate[s][k];
  if (k == 0 || !swap_into[f] || new_code == old_code || new_code >= SLOTS)
    return 0;
  return old_code >= SLOTS || pointer_at(path_of[old_code], f - 1) != pointer_at(path_of[new_code], f - 1);
endfunction

function automatic logic [7:0] egress_byte(int s, int k, int f, int g);
  int code;
  logic [9:0] value;
  code = candidate[s][k];
  if (code >= SLOTS)
    return 8'hFF;
  value = 10'(pointer_at(path_of[code], f - 1));
  if (ndf_expected(s, k, f) && g == 270)
    return {4'b1001, 2'b00, value[9:8]};
  if (ndf_expected(s, k, f) && g == 271)
    return value[7:0];
  return ingress_byte(code, f, g);
endfunction

function automatic string source_name(int code);
  return code >= SLOTS ? $sformatf("path AIS (code %0d)", code) : $sformatf("source %0d", code);
endfunction

// From the swap on, the egress of a cut case must carry the expected entry, whatever the
// active page reads back.
function automatic bit check_expected_source(int s);
  int k;
  int seen;
  k = -1;
  seen = -1;
  for (int j = CANDIDATES - 1; j >= 0; j--) begin
    if (candidate[s][j] == expected_active[s])
      k = j;
    if (mismatches[s][j] == 0)
      seen = j;
  end
  if (k < 0)
    fail($sformatf("egress frame %0d: slot %0d is expected on %s, which the bench never wrote", egress_frame, s,
                   source_name(expected_active[s])));
  else if (mismatches[s][k] != 0 && seen >= 0)
    fail($sformatf("egress frame %0d: slot %0d carries %s, expected %s", egress_frame, s,
                   source_name(candidate[s][seen]), source_name(expected_active[s])));
  else if (mismatches[s][k] != 0)
    fail($sformatf("egress frame %0d: slot %0d differs from expected %s in %0d bytes, first in group %0d",
                   egress_frame, s, source_name(expected_active[s]), mismatches[s][k], first_group[s][k]));
  return k >= 0 && expected_active[s] == code_active[s];
endfunction

function automatic void close_egress_frame();
  int k;
  bit checked;
  if (egress_frame < check_from)
    return;
  egress_frames_checked += 1;
  for (int s = 0; s < SLOTS; s++) begin
    checked = 0;
    if (egress_frame >= expected_from)
      checked = check_expected_source(s);
    k = -1;
    for (int j = CANDIDATES - 1; j >= 0; j--)
      if (candidate[s][j] == code_active[s])
        k = j;
    if (checked) begin
      if (mismatches[s][k] == 0 && ndf_expected(s, k, egress_frame))
        ndf_seen[egress_frame] += 1;
    end else if (k < 0)
      fail($sformatf("egress frame %0d: slot %0d reads active entry %0d, which the bench never wrote",
                     egress_frame, s, code_active[s]));
    else if (mismatches[s][k] != 0)
      fail($sformatf("egress frame %0d: slot %0d differs from source %0d in %0d bytes, first in group %0d",
                     egress_frame, s, code_active[s], mismatches[s][k], first_group[s][k]));
    else if (ndf_expected(s, k, egress_frame))
      ndf_seen[egress_frame] += 1;
  end
endfunction

function automatic void open_egress_frame(int f);
  egress_frame = f;
  for (int s = 0; s < SLOTS; s++) begin
    candidate[s][0] = code_active[s];
    candidate[s][1] = code_standby[s];
    candidate[s][2] = 255;
    candidate[s][3] = cut_case ? expected_active[s] : 255;
    for (int k = 0; k < CANDIDATES; k++) begin
      mismatches[s][k] = 0;
      first_group[s][k] = -1;
    end
  end
endfunction

function automatic void check_byte(int l, drive_t record, logic [7:0] seen);
  int s;
  bit any;
  s = 12 * l + record.t;
  if (record.loose) begin
    // Any byte that the lane's slots select from the held group, with any candidate entry.
    any = 0;
    for (int u = 0; u < 12; u++)
      for (int k = 0; k < CANDIDATES; k++)
        any |= egress_byte(12 * l + u, k, record.frame, record.group) === seen;
    if (!any)
      fail($sformatf("egress frame %0d group %0d lane %0d after a cut-short group: %h is none of the lane's bytes",
                     record.frame, record.group, l, seen));
    return;
  end
  for (int k = 0; k < CANDIDATES; k++)
    if (egress_byte(s, k, record.frame, record.group) !== seen) begin
      if (mismatches[s][k] == 0)
        first_group[s][k] = record.group;
      mismatches[s][k] += 1;
    end
endfunction

// The outputs are sampled before the next drive, so drive d is seen at the falling edge that
// would make drive d + EGRESS_DELAY.
function automatic void check_egress();
  drive_t record;
  logic [95:0] word;
  if (cycle > EGRESS_DELAY) begin
    record = ring[(cycle - EGRESS_DELAY) % RING];
    if (rst_n && (ln_tx_valid !== record.valid || ad_tx_valid !== record.valid))
      fail($sformatf("egress valid %b %b, expected sys_valid of five clocks before (%b)", ln_tx_valid, ad_tx_valid,
                     record.valid));
    if (record.valid && record.frame >= check_from) begin
      if (ln_tx_frame !== record.frame_pulse || ad_tx_frame !== record.frame_pulse)
        fail($sformatf("egress frame pulse %b %b at egress frame %0d group %0d t %0d, expected %b", ln_tx_frame,
                       ad_tx_frame, record.frame, record.group, record.t, record.frame_pulse));
      if (record.frame != egress_frame) begin
        close_egress_frame();
        open_egress_frame(record.frame);
      end
      word = {ln_e_tx_data, ln_w_tx_data, ad_tx_data};
      for (int l = 0; l < 12; l++)
        check_byte(l, record, word[95 - 8 * l -: 8]);
      bytes_checked += 12;
      if (record.frame == insert_frame && (record.group == 270 || record.group == 271) && !record.loose &&
          record.t == NDF_EGRESS % 12) begin
        insert_seen[record.group - 270] = word[95 - 8 * (NDF_EGRESS / 12) -: 8];
        insert_left[record.group - 270] = 1;
      end
    end
  end
endfunction

always @(negedge clk)
  if (running) begin
    check_egress();
    drive_cycle();
  end

// APB MASTER

task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output bit error);
  int waited;
  @(negedge pclk);
  apb_sel = 1'b1;
  apb_enable = 1'b0;
  apb_write = write;
  apb_addr = addr;
  apb_wdata = write ? data : 32'h0;
  @(negedge pclk);
  apb_enable = 1'b1;
  waited = 0;
  do begin
    @(negedge pclk);
    waited += 1;
  end while (apb_ready !== 1'b1 && waited < 3000);
  rdata = apb_rdata;
  error = apb_slverr;
  if (apb_ready !== 1'b1) begin
    fail($sformatf("APB %s of %03h never completed", write ? "write" : "read", addr));
    error = 1;
  end

  // ready seen here completes the transfer at the next rising edge
  @(negedge pclk);
  apb_sel = 1'b0;
  apb_enable = 1'b0;
  apb_write = 1'b0;
endtask

task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
  logic [31:0] rdata;
  bit error;
  apb_access(1'b1, addr, data, rdata, error);
  if (error)
    fail($sformatf("write %03h = %h ended with slverr", addr, data));
endtask

task automatic read_register(input logic [11:0] addr, output logic [31:0] rdata);
  bit error;
  apb_access(1'b0, addr, 32'h0, rdata, error);
  if (error)
    fail($sformatf("read %03h ended with slverr", addr));
endtask

function automatic logic [11:0] session_register(int n);
  return 12'h100 + 12'(4 * n);
endfunction

function automatic logic [11:0] standby_register(int s);
  return 12'h400 + 12'(4 * s);
endfunction

function automatic logic [11:0] active_register(int s);
  return 12'h800 + 12'(4 * s);
endfunction

function automatic logic [11:0] pointer_register(int s);
  return 12'hC00 + 12'(4 * s);
endfunction

// FRAME READS
// STATUS[0] read after group 0 tells whether the page swapped at the start of the frame. The
// active entries are then read back, and the egress check takes them for the whole frame.

int          provision_frame = -1;
int          commit_frame = -1;           // swap of the commit under test
int          expected_frame = -1;
bit          request_made;

task automatic read_active(input int count_from, input int count_to);
  logic [31:0] word;
  for (int s = count_from; s < count_to; s++) begin
    read_register(active_register(s), word);
    code_active[s] = word[7:0];
  end
endtask

logic [31:0] swap_status;                 // STATUS as read in the frame of the last swap

task automatic frame_reads(input int f, output bit swapped);
  logic [31:0] status;
  read_register(A_STATUS, status);
  swapped = status[0];
  if (status[1] === 1'b1 && !(cut_case && swapped))
    fail($sformatf("frame %0d: STATUS[1] set, a commit was taken at the timeout with slots left behind", f));
  if (swapped) begin
    swap_status = status;
    swap_into[f] = 1;
    write_register(A_STATUS, 32'h3);
  end
endtask

task automatic check_commit_result();
  logic [31:0] word;
  read_register(A_LAST, word);
  if (word[7:0] != SESSIONS_USED || word[15:8] != MOVES || word[23:16] != 1)
    fail($sformatf("LAST_COMMIT %h: %0d sessions moved, %0d slots changed, %0d NDF, expected %0d, %0d and 1",
                   word, word[7:0], word[15:8], word[23:16], SESSIONS_USED, MOVES));
  for (int k = 0; k < MOVES; k++) begin
    read_register(active_register(move_slot[k]), word);
    code_active[move_slot[k]] = word[7:0];
    if (word[7:0] != move_code[k])
      fail($sformatf("egress slot %0d kept source %0d, the commit was to move it to %0d", move_slot[k], word[7:0],
                     move_code[k]));
  end
  for (int n = 0; n < SESSIONS_USED; n++) begin
    read_register(session_register(n), word);
    if (word[12] !== 1'b1 || word[8] !== 1'b0)
      fail($sformatf("session %0d reads %h after the commit: moved %b armed %b, expected moved and disarmed", n, word,
                     word[12], word[8]));
  end
endtask

// RUN

task automatic bring_up();
  logic [31:0] word;
  repeat (20) @(negedge clk);
  @(posedge clk);
  #1;
  rst_n = 1'b1;
  phase = start_phase;
  running = 1;
  @(negedge pclk);
  presetn = 1'b1;
  repeat (30) @(negedge clk);
  read_register(A_ID, word);
  if (word !== ID_VALUE)
    fail($sformatf("ID reads %h", word));
  for (int s = 0; s < SLOTS; s++) begin
    code_active[s] = 255;
    code_standby[s] = 255;
  end
endtask

// Every egress slot is connected once the sources have locked and been quiet for three frames.
task automatic provision_page();
  bit swapped;
  for (int s = 0; s < SLOTS; s++) begin
    write_register(standby_register(s), provision[s]);
    code_standby[s] = provision[s];
  end
  write_register(A_COMMIT, 32'h1);
  for (int f = 2; f < 12 && provision_frame < 0; f++) begin
    wait_at(f, READ_GROUP);
    frame_reads(f, swapped);
    if (swapped)
      provision_frame = f;
  end
  if (provision_frame < 0) begin
    fail("the provisioning commit was never taken");
    finish_run();
  end
  read_active(0, SLOTS);
  for (int s = 0; s < SLOTS; s++)
    if (code_active[s] != provision[s])
      fail($sformatf("provisioning: active entry of slot %0d reads %0d, expected %0d", s, code_active[s], provision[s]));
endtask

task automatic arm_sessions();
  for (int k = 0; k < MOVES; k++) begin
    write_register(standby_register(move_slot[k]), move_code[k]);
    code_standby[move_slot[k]] = move_code[k];
  end
  for (int n = 0; n < SESSIONS_USED; n++)
    write_register(session_register(n), 32'h100 | session_egress[n]);
endtask

// The first frame whose reads find every armed session ready is the cut frame: its walk would
// take the commit.
task automatic wait_ready();
  logic [31:0] status;
  bit swapped;
  for (int f = provision_frame + 1; f < provision_frame + 8; f++) begin
    wait_at(f, READ_GROUP);
    frame_reads(f, swapped);
    if (swapped)
      fail($sformatf("frame %0d: a page swap with no commit requested", f));
    read_register(A_STATUS, status);
    if (status[3] === 1'b1) begin
      cut_frame = f;
      if (pointer_probe) begin
        probe_frame = f;
        check_pointer(PASSED_SLOT, pointer_of[path_of[PASSED_SLOT]], 3, "before the cut", "its steady pointer");
        check_pointer(UNREACHED_SLOT, pointer_of[path_of[UNREACHED_SLOT]], 3, "before the cut", "its steady pointer");
      end
      return;
    end
  end
  fail("the sessions never became ready");
  finish_run();
endtask

task automatic run_commit();
  bit swapped;
  write_register(A_TIMEOUT, timeout_value);
  write_register(A_COMMIT, 32'h1);
  expected_frame = cut_frame + swap_after_cut;
  $display("case %s: cut at frame %0d group %0d t %0d, commit expected to swap into frame %0d", case_name, cut_frame,
           cut_group, cut_t, expected_frame);
  for (int f = cut_frame + 1; f <= expected_frame + 5 && commit_frame < 0; f++) begin
    wait_at(f, READ_GROUP);
    frame_reads(f, swapped);
    if (swapped) begin
      commit_frame = f;
      check_commit_result();
    end
    if (pointer_probe && f == cut_frame + 1) begin
      check_pointer(PASSED_SLOT, PROBE_POINTER, 0, "after the cut", "the stopped walk passed the slot");
      check_pointer(UNREACHED_SLOT, pointer_of[path_of[UNREACHED_SLOT]], 3, "after the cut",
                    "the walk was to stop before the slot");
    end
  end
  if (commit_frame != expected_frame)
    fail($sformatf("commit swapped into frame %0d, expected %0d: the first walk after the cut to run to its end saw the request with every changed slot eligible",
                   commit_frame, expected_frame));
  if (commit_frame < 0)
    finish_run();
  if (again)
    run_second_commit();

  // the NDF frame and one more
  wait_at(commit_frame + 2, 5);
  if (ndf_seen[commit_frame] != 1)
    fail($sformatf("egress frame %0d carried %0d NDF insertions, expected 1 (slot %0d)", commit_frame,
                   ndf_seen[commit_frame], NDF_EGRESS));
  finish_run();
endtask

// POINTER READS
// Both reads of a slot end before group 272, so the first shows the state that the last whole
// walk left and the second the state that the stopped walk left.

task automatic check_pointer(input int s, input int pointer, input int age, input string when, input string reason);
  logic [31:0] word;
  int          read_frame;
  read_frame = frame;
  read_register(pointer_register(s), word);
  $display("case %s: POINTER[%0d] read %s in frame %0d group %0d: %h", case_name, s, when, frame, group, word);
  if (frame != read_frame || group >= 272)
    fail($sformatf("POINTER[%0d] read %s ended in frame %0d group %0d, after the walk of frame %0d started", s, when,
                   frame, group, read_frame));
  if (word !== {18'd0, 2'(age), 10'(pointer), 2'd0})
    fail($sformatf("POINTER[%0d] read %s: %h, state %0d, pointer %0d, age %0d, expected state 0, pointer %0d, age %0d (%s)",
                   s, when, word, word[1:0], word[11:2], word[13:12], pointer, age, reason));
endtask

// SECOND COMMIT
// The NDF slot moves back to its first source, whose pointer differs, so the move carries NDF
// again. The walk before the first swap leaves the slot's NDF age at 0, the walks of the swap
// frame and the two frames after it raise it to 3, and the walk of the next frame takes the commit.

localparam int NDF_SPACING = 4;           // an NDF in frame f allows the next one in frame f + 4
int          second_frame = -1;
int          second_expected = -1;

task automatic check_second_result();
  logic [31:0] word;
  read_register(A_LAST, word);
  if (word[7:0] != 0 || word[15:8] != 1 || word[23:16] != 1)
    fail($sformatf("second commit: LAST_COMMIT %h: %0d sessions moved, %0d slots changed, %0d NDF, expected 0, 1 and 1",
                   word, word[7:0], word[15:8], word[23:16]));
  read_register(active_register(NDF_EGRESS), word);
  code_active[NDF_EGRESS] = word[7:0];
  if (word[7:0] != NDF_OLD)
    fail($sformatf("second commit: egress slot %0d reads source %0d, expected %0d", NDF_EGRESS, word[7:0], NDF_OLD));
endtask

task automatic run_second_commit();
  bit swapped;
  write_register(standby_register(NDF_EGRESS), NDF_OLD);
  code_standby[NDF_EGRESS] = NDF_OLD;
  write_register(A_TIMEOUT, 16);
  write_register(A_COMMIT, 32'h1);
  second_expected = commit_frame + NDF_SPACING;
  $display("case %s: second commit requested in frame %0d, expected to swap into frame %0d", case_name, frame,
           second_expected);
  for (int f = commit_frame + 1; f <= second_expected + 3 && f <= LAST_FRAME && second_frame < 0; f++) begin
    wait_at(f, READ_GROUP);
    frame_reads(f, swapped);
    if (swapped) begin
      second_frame = f;
      check_second_result();
    end
  end
  if (second_frame != second_expected)
    fail($sformatf("second commit swapped into frame %0d, expected %0d: slot %0d carried NDF in frame %0d, and the next NDF may come in frame %0d at the earliest",
                   second_frame, second_expected, NDF_EGRESS, commit_frame, second_expected));
  if (second_frame < 0)
    return;

  wait_at(second_frame + 2, 5);
  if (ndf_seen[second_frame] != 1)
    fail($sformatf("egress frame %0d carried %0d NDF insertions after the second commit, expected 1 (slot %0d)",
                   second_frame, ndf_seen[second_frame], NDF_EGRESS));
endtask

// CUT CASES
// The request frame F is fixed from the provisioning swap, or for the session cases it is the
// first frame whose reads find session 0 ready.

task automatic arm_changes();
  for (int k = 0; k < changes; k++) begin
    write_register(standby_register(change_slot[k]), change_code[k]);
    code_standby[change_slot[k]] = change_code[k];
  end
  for (int k = 0; k < changes; k++)
    if (change_session[k] >= 0)
      write_register(session_register(change_session[k]), 32'h100 | change_slot[k]);
endtask

task automatic check_request_frame(input int f);
  logic [31:0] word;
  for (int k = 0; k < changes; k++)
    if (change_session[k] >= 0 && expected_active[change_slot[k]] != change_code[k]) begin
      read_register(session_register(change_session[k]), word);
      if (word[8] !== 1'b1 || word[13] !== 1'b1 || word[9] !== 1'b0)
        fail($sformatf("frame %0d: session %0d reads %h: armed %b, copies valid %b, ready %b, expected armed with valid copies and not ready",
                       f, change_session[k], word, word[8], word[13], word[9]));
    end
  if (step_path >= 0 && !insert_case)
    check_pointer(step_path, pointer_at(step_path, f), 1, "in the request frame",
                  "the increment was interpreted two walks before");
  if (lop_path >= 0) begin
    read_register(pointer_register(lop_path), word);
    $display("case %s: POINTER[%0d] read in the request frame %0d: %h", case_name, lop_path, f, word);
    if (word[1:0] !== 2'd2)
      fail($sformatf("POINTER[%0d] read in the request frame: %h, state %0d, expected 2 (LOP)", lop_path, word,
                     word[1:0]));
  end
endtask

task automatic check_active(input int f, input int s);
  logic [31:0] word;
  string       reason;
  read_register(active_register(s), word);
  code_active[s] = word[7:0];
  if (code_standby[s] == provision[s])
    reason = "slot not changed";
  else if (expected_active[s] == code_standby[s])
    reason = "changed slot, eligible";
  else
    reason = "changed slot, not eligible, keeps its source";
  if (word[7:0] != expected_active[s])
    fail($sformatf("frame %0d: MAP_ACTIVE[%0d] reads %0d after the page swap, expected %0d (%s)", f, s, word[7:0],
                   expected_active[s], reason));
endtask

task automatic check_cut_result(input int f);
  logic [31:0] word;
  bit          changed;
  int          moved;
  $display("case %s: STATUS reads %h in frame %0d, after the page swap", case_name, swap_status, f);
  if (swap_status[1] !== expected_left_behind)
    fail($sformatf("frame %0d: STATUS reads %h, STATUS[1] %b, expected %b (%s)", f, swap_status, swap_status[1],
                   expected_left_behind, expected_left_behind ? "commit taken at the timeout with a changed slot left behind" :
                   "no changed slot left behind"));

  // Changed slots first, because an insert case cuts this frame at group 271 or 272.
  moved = 0;
  for (int k = 0; k < changes; k++) begin
    check_active(f, change_slot[k]);
    if (expected_active[change_slot[k]] != provision[change_slot[k]])
      moved += 1;
  end
  read_register(A_LAST, word);
  if (word[7:0] != expected_sessions || word[15:8] != moved || word[23:16] != expected_ndf)
    fail($sformatf("LAST_COMMIT %h: %0d sessions moved, %0d slots changed, %0d NDF, expected %0d, %0d and %0d", word,
                   word[7:0], word[15:8], word[23:16], expected_sessions, moved, expected_ndf));
  for (int k = 0; k < changes; k++)
    if (change_session[k] >= 0) begin
      read_register(session_register(change_session[k]), word);
      if (word[12] !== (expected_active[change_slot[k]] != provision[change_slot[k]]) || word[8] !== 1'b0)
        fail($sformatf("session %0d reads %h after the commit: moved %b armed %b, expected moved %b and disarmed",
                       change_session[k], word, word[12], word[8],
                       expected_active[change_slot[k]] != provision[change_slot[k]]));
    end

  if (standby_reads)
    for (int k = 0; k < changes; k++)
      check_standby(change_slot[k], code_active[change_slot[k]], "after the page swap", "its MAP_ACTIVE entry");

  if (lop_path >= 0)
    check_pointer(lop_path, LOP_POINTER, 0, "after the page swap", "the walk that took the commit made it NORM");

  if (!insert_case)
    for (int s = 0; s < SLOTS; s++) begin
      changed = 0;
      for (int k = 0; k < changes; k++)
        changed |= change_slot[k] == s;
      if (!changed)
        check_active(f, s);
    end
endtask

// The NDF slot of an insert case: H1 in egress group 270 of the NDF frame and, after a cut at
// group 272, H2 in group 271, both with the pointer that the walk before the swap prepared.
task automatic check_insert();
  logic [9:0] value;
  logic [7:0] h1;
  logic [7:0] h2;
  logic [7:0] own;
  value = 10'(pointer_at(NDF_NEW, insert_frame - 1));
  h1 = {4'b1001, 2'b00, value[9:8]};
  h2 = value[7:0];
  own = ingress_byte(NDF_NEW, insert_frame, 271);
  $display("case %s: egress frame %0d slot %0d: H1 %h (left %b), H2 %h (left %b)", case_name, insert_frame,
           NDF_EGRESS, insert_seen[0], insert_left[0], insert_seen[1], insert_left[1]);
  if (!insert_left[0])
    fail($sformatf("egress frame %0d: group 270 of slot %0d never left", insert_frame, NDF_EGRESS));
  else if (insert_seen[0] !== h1)
    fail($sformatf("egress frame %0d group 270 slot %0d: H1 %h, expected %h (NDF enabled, pointer %0d)", insert_frame,
                   NDF_EGRESS, insert_seen[0], h1, value));
  if (cut_group == 271) begin
    if (insert_left[1])
      fail($sformatf("egress frame %0d: group 271 of slot %0d left after a cut at t = 0 of ingress group 271",
                     insert_frame, NDF_EGRESS));
  end else if (!insert_left[1])
    fail($sformatf("egress frame %0d: group 271 of slot %0d never left", insert_frame, NDF_EGRESS));
  else if (insert_seen[1] !== h2)
    fail($sformatf("egress frame %0d group 271 slot %0d: H2 %h, expected %h (pointer %0d prepared a frame earlier), the source's own H2 is %h",
                   insert_frame, NDF_EGRESS, insert_seen[1], h2, value, own));
endtask

// STANDBY READS
// Up to the page swap the standby page must hold the entries as written, whatever a stopped or a
// taken walk decided for them. A walk that runs on across a cut at t = 1 of group 272 ends long
// before STANDBY_EARLY_GROUP, and the next walk starts at group 272.

task automatic check_standby(input int s, input int code, input string when, input string reason);
  logic [31:0] word;
  read_register(standby_register(s), word);
  if (word[7:0] !== 8'(code))
    fail($sformatf("MAP_STANDBY[%0d] read %s in frame %0d group %0d: %0d, expected %0d (%s)", s, when, frame, group,
                   word[7:0], code, reason));
endtask

task automatic check_standby_written(input int f, input int start_group, input int end_group, input string when);
  wait_at(f, start_group);
  for (int k = 0; k < changes; k++)
    check_standby(change_slot[k], change_code[k], when, "as written");
  if (frame != f || group >= end_group)
    fail($sformatf("MAP_STANDBY reads %s ended in frame %0d group %0d, expected before group %0d of frame %0d", when,
                   frame, group, end_group, f));
endtask

task automatic run_cut_case();
  logic [31:0] word;
  bit          swapped;
  bit          requested;
  int          request_frame;
  arm_changes();
  request_frame = session_case ? -1 : provision_frame + lead_frames;
  if (step_path >= 0)
    step_frame = request_frame + step_lead;
  if (lop_path >= 0)
    lop_until = request_frame - 1;

  for (int f = provision_frame + 1; f < provision_frame + 9 && !requested; f++) begin
    wait_at(f, READ_GROUP);
    frame_reads(f, swapped);
    if (swapped)
      fail($sformatf("frame %0d: a page swap with no commit requested", f));
    if (session_case && f >= provision_frame + 3) begin
      read_register(session_register(0), word);
      if (word[9] === 1'b1)
        request_frame = f;
    end
    if (f == request_frame) begin
      check_request_frame(f);
      write_register(A_TIMEOUT, timeout_value);
      write_register(A_COMMIT, 32'h1);
      if (frame != f || group < 20 || group > 200)
        fail($sformatf("commit request written by frame %0d group %0d, outside groups 20 to 200 of frame %0d", frame,
                       group, f));
      requested = 1;
    end
  end
  if (!requested) begin
    fail("session 0 never became ready");
    finish_run();
  end

  cut_frame = insert_case ? request_frame + 1 : request_frame;
  expected_frame = cut_frame + swap_after_cut;
  if (insert_case)
    insert_frame = expected_frame;
  $display("case %s: commit requested in frame %0d, cut at frame %0d group %0d t %0d, commit expected to swap into frame %0d",
           case_name, request_frame, cut_frame, cut_group, cut_t, expected_frame);
  for (int f = request_frame + 1; f <= expected_frame + 3 && commit_frame < 0; f++) begin
    wait_at(f, READ_GROUP);
    frame_reads(f, swapped);
    if (swapped) begin
      commit_frame = f;
      expected_from = f;
      check_cut_result(f);
    end
    if (standby_reads && commit_frame < 0 && f == cut_frame + 1)
      check_standby_written(f, STANDBY_EARLY_GROUP, WALK_START_GROUP, "after the cut");
    if (standby_reads && commit_frame < 0 && f == expected_frame - 1)
      check_standby_written(f, STANDBY_LATE_GROUP, GROUPS, "before the page swap");
  end
  if (commit_frame != expected_frame)
    fail($sformatf("commit swapped into frame %0d, expected %0d", commit_frame, expected_frame));
  if (commit_frame < 0)
    finish_run();

  wait_at(commit_frame + 2, 5);
  if (ndf_seen[commit_frame] != expected_ndf)
    fail($sformatf("egress frame %0d carried %0d NDF insertions, expected %0d", commit_frame, ndf_seen[commit_frame],
                   expected_ndf));
  if (insert_case)
    check_insert();
  finish_run();
endtask

initial begin : run
  plan_paths();
  choose_case();
  bring_up();
  provision_page();
  if (cut_case)
    run_cut_case();
  else begin
    arm_sessions();
    wait_ready();
    run_commit();
  end
end

// WATCHDOG AND VERDICT

always @(negedge clk)
  if (frame > LAST_FRAME) begin
    fail($sformatf("watchdog: still running in frame %0d", frame));
    finish_run();
  end

function automatic void finish_run();
  $display("case %s: provisioning swap into frame %0d, cut frame %0d, commit swapped into frame %0d (expected %0d)",
           case_name, provision_frame, cut_frame, commit_frame, expected_frame);
  if (again)
    $display("case %s: second commit swapped into frame %0d (expected %0d)", case_name, second_frame, second_expected);
  $display("case %s: %0d egress bytes checked in %0d egress frames", case_name, bytes_checked, egress_frames_checked);
  if (errors == 0) begin
    $display("BENCH PASS");
    $finish;
  end else begin
    $display("BENCH FAIL: %0d errors", errors);
    $fatal(1, "frame cut checks failed");
  end
endfunction

endmodule
