`timescale 1ns/1ps

module xc_session_state_tb;

localparam int SESSIONS = 16;
localparam int SLOTS = 144;
localparam int GROUPS = 810;
localparam int READ_GROUP = 340;          // after both walks, before the next evaluation
localparam logic [31:0] ID_VALUE = 32'h5843_0103;
localparam bit [6:0] CADENCE = 7'b1010101;

localparam logic [11:0] A_ID = 12'h000;
localparam logic [11:0] A_CONFIG = 12'h004;
localparam logic [11:0] A_COMMIT = 12'h008;
localparam logic [11:0] A_STATUS = 12'h010;
localparam logic [11:0] A_LAST = 12'h018;

localparam int ST_NORM = 0;
localparam int ST_AIS = 1;
localparam int ST_LOP = 2;

// SCHEDULE
// A copy in NORM takes AIS at the third all-ones frame and falls to LOP at the eighth invalid
// frame. The count is evaluated at group 270 on the walk of the frame before, so a frame counts
// after an arm only from the second evaluation on.

localparam int FIRST_COMMIT_FRAME = 7;
localparam int WINDOW = 4;                // evaluations with the copy under test out of NORM

localparam int INTO_AIS_FROM = 5;         // copy A source: AIS at walk 7
localparam int INTO_LOP_FROM = 4;         // copy A source: LOP at walk 11
localparam int HOLD_AIS_FROM = 4;         // copy B source: AIS at walk 6
localparam int HOLD_INVALID_FROM = 14;    // then LOP at walk 21

localparam int ARM_AIS_FRAME = 7;         // copy A in AIS, evaluations 8 to 11
localparam int ARM_LOP_FRAME = 11;        // copy A in LOP, evaluations 13 to 16
localparam int ARM_B_FRAME = 16;          // copy B in AIS 18 to 21, then in LOP 22 to 25
localparam int RELOAD_FRAME = 25;         // copy B in NORM, ready at 29
localparam int LAST_FRAME = 29;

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

function automatic void fail(string message);
  errors += 1;
  if (errors <= 60)
    $display("ERROR t=%0.1f ns: %s", $realtime, message);
endfunction

// PATHS
// Every session has five sources on one pointer and one J1 byte. Two stay in NORM, and the
// others leave it for AIS, for LOP, or for AIS and then LOP.

localparam int ROLE_NONE = 0;
localparam int ROLE_STEADY = 1;
localparam int ROLE_INTO_AIS = 2;
localparam int ROLE_INTO_LOP = 3;
localparam int ROLE_AIS_THEN_LOP = 4;

localparam int H_IDLE = 0;
localparam int H_NORMAL = 1;
localparam int H_INVALID = 2;
localparam int H_AIS = 3;

int          steady [SESSIONS];
int          spare [SESSIONS];
int          into_ais [SESSIONS];
int          into_lop [SESSIONS];
int          ais_then_lop [SESSIONS];
int          egress_ais [SESSIONS];   // active: into_ais
int          egress_lop [SESSIONS];   // active: into_lop
int          egress_b [SESSIONS];     // active: steady
int          pointer [SESSIONS];

int          slot_role [SLOTS];
int          slot_session [SLOTS];
int          slot_pointer [SLOTS];
int          slot_j1 [SLOTS];

function automatic int j1_group(int value);
  return 90 * (3 + value / 87) + 3 + value % 87;
endfunction

function automatic void place(int s, int role, int n);
  slot_role[s] = role;
  slot_session[s] = n;
  slot_pointer[s] = pointer[n];
  slot_j1[s] = j1_group(pointer[n]);
endfunction

// Pointers 100 to 475 keep J1 in rows 4 to 8 of its own frame, after the walk.
function automatic void plan_paths();
  for (int s = 0; s < SLOTS; s++) begin
    slot_role[s] = ROLE_NONE;
    slot_session[s] = 0;
    slot_pointer[s] = 0;
    slot_j1[s] = -1;
  end
  for (int n = 0; n < SESSIONS; n++) begin
    pointer[n] = 100 + 25 * n;
    steady[n] = 9 * n;
    spare[n] = 9 * n + 2;
    into_ais[n] = 9 * n + 4;
    into_lop[n] = 9 * n + 6;
    ais_then_lop[n] = 9 * n + 8;
    egress_ais[n] = 9 * n + 1;
    egress_lop[n] = 9 * n + 3;
    egress_b[n] = 9 * n + 5;
    place(steady[n], ROLE_STEADY, n);
    place(spare[n], ROLE_STEADY, n);
    place(into_ais[n], ROLE_INTO_AIS, n);
    place(into_lop[n], ROLE_INTO_LOP, n);
    place(ais_then_lop[n], ROLE_AIS_THEN_LOP, n);
  end
endfunction

function automatic int header_kind(int role, int frame);
  case (role)
    ROLE_STEADY: return H_NORMAL;
    ROLE_INTO_AIS: return frame < INTO_AIS_FROM ? H_NORMAL : H_AIS;
    ROLE_INTO_LOP: return frame < INTO_LOP_FROM ? H_NORMAL : H_INVALID;
    ROLE_AIS_THEN_LOP: return frame < HOLD_AIS_FROM ? H_NORMAL : frame < HOLD_INVALID_FROM ? H_AIS : H_INVALID;
    default: return H_IDLE;
  endcase
endfunction

function automatic logic [7:0] mix(int unsigned a, int unsigned b, int unsigned c);
  int unsigned h;
  h = (a * 32'h9E37_79B1) ^ (b * 32'h7FEB_352D) ^ (c * 32'h846C_A68B);
  h = h ^ (h >> 16);
  h = h * 32'h2C1B_3C6D;
  h = h ^ (h >> 13);
  return h[23:16];
endfunction

// Only H1 and H2 say AIS or LOP; the payload keeps its J1 byte, so both copies always agree
// on pointer and J1.
function automatic logic [7:0] ingress_byte(int s, int frame, int group);
  logic [9:0] value;
  logic [3:0] flag;
  if (group == 270 || group == 271) begin
    value = 10'(slot_pointer[s]);
    case (header_kind(slot_role[s], frame))
      H_NORMAL: flag = 4'b0110;
      H_INVALID: flag = 4'b0000;
      H_AIS: return 8'hFF;
      default: return 8'h00;
    endcase
    return group == 270 ? {flag, 2'b00, value[9:8]} : value[7:0];
  end
  if (group == slot_j1[s])
    return mix(32'h4A31 + slot_session[s], frame, 0);
  return mix(s, frame, group + 1);
endfunction

// STIMULUS
// Inputs change at the falling clock edge. Frame 0 starts at group 760, so the block has time
// to sweep its RAMs before the first sys_frame.

int          frame = 0;
int          group = 760;
int          t = 0;
int          phase = 0;
bit          running = 0;

function automatic void drive_cycle();
  bit valid;
  logic [95:0] word;
  valid = CADENCE[6 - phase];
  phase = phase == 6 ? 0 : phase + 1;
  sys_valid <= valid;
  sys_frame <= 1'b0;
  if (!valid)
    return;
  sys_frame <= frame >= 1 && group == 0 && t == 0;
  for (int l = 0; l < 12; l++)
    word[95 - 8 * l -: 8] = ingress_byte(12 * l + t, frame, group);
  ln_e_rx_data <= word[95:64];
  ln_w_rx_data <= word[63:32];
  ad_rx_data <= word[31:0];
  t += 1;
  if (t == 12) begin
    t = 0;
    group += 1;
    if (group == GROUPS) begin
      group = 0;
      frame += 1;
    end
  end
endfunction

always @(negedge clk)
  if (running)
    drive_cycle();

task automatic wait_at(input int f, input int g);
  while (frame < f || (frame == f && group < g))
    @(negedge clk);
endtask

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

task automatic expect_register(input logic [11:0] addr, input logic [31:0] mask,
                               input logic [31:0] expected, input string what);
  logic [31:0] rdata;
  read_register(addr, rdata);
  if ((rdata & mask) !== (expected & mask))
    fail($sformatf("%s: %03h reads %h, expected %h under mask %h", what, addr, rdata, expected, mask));
endtask

function automatic logic [11:0] session_register(int n);
  return 12'h100 + 12'(4 * n);
endfunction

function automatic logic [11:0] standby_register(int s);
  return 12'h400 + 12'(4 * s);
endfunction

function automatic logic [11:0] pointer_register(int s);
  return 12'hC00 + 12'(4 * s);
endfunction

// SESSION CHECKS

string       state_name [3] = '{"NORM", "AIS", "LOP"};
int          ready_count;             // sessions read as ready by the last check
int          control_ready;           // sessions ready at the end of the control
int          out_frames [2];          // evaluations with the copy under test out of NORM
int          out_ready [2];           // sessions read as ready in those evaluations

function automatic logic [31:0] session_word(int slot, int copy_a, int copy_b, int count);
  logic [31:0] word;
  word = 32'h0;
  word[7:0] = 8'(slot);
  word[8] = 1'b1;
  word[9] = count == 3;
  word[11:10] = 2'(count);
  word[13] = 1'b1;
  word[23:16] = 8'(copy_a);
  word[31:24] = 8'(copy_b);
  return word;
endfunction

task automatic check_sessions(input int f, input int slot [SESSIONS], input int copy_a [SESSIONS],
                              input int copy_b [SESSIONS], input int count, input string label);
  logic [31:0] word;
  logic [31:0] expected;
  ready_count = 0;
  for (int n = 0; n < SESSIONS; n++) begin
    read_register(session_register(n), word);
    expected = session_word(slot[n], copy_a[n], copy_b[n], count);
    ready_count += int'(word[9] === 1'b1);
    if (word !== expected)
      fail($sformatf("frame %0d, %s: session %0d reads %h (ready %b, count %0d), expected %h (ready %b, count %0d)",
                     f, label, n, word, word[9], word[11:10], expected, expected[9], count));
  end
endtask

task automatic check_pointers(input int slots [SESSIONS], input int state, input string label);
  logic [31:0] word;
  for (int n = 0; n < SESSIONS; n++) begin
    read_register(pointer_register(slots[n]), word);
    if (word[11:0] !== {10'(pointer[n]), 2'(state)})
      fail($sformatf("frame %0d, %s: source %0d of session %0d has state %0d pointer %0d, expected %s pointer %0d",
                     frame, label, slots[n], n, word[1:0], word[11:2], state_name[state], pointer[n]));
  end
endtask

// RUN

task automatic bring_up();
  logic [31:0] word;
  repeat (20) @(negedge clk);
  @(posedge clk);
  #1;
  rst_n = 1'b1;
  running = 1;
  @(negedge pclk);
  presetn = 1'b1;
  repeat (30) @(negedge clk);
  expect_register(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
  read_register(A_CONFIG, word);
  if (word[7:0] != SESSIONS)
    fail($sformatf("CONFIG reports %0d sessions, this bench covers %0d", word[7:0], SESSIONS));
endtask

// Sources lock in walk 3 and have three quiet frames at walk 6, which takes the commit.
task automatic first_commit();
  wait_at(1, 20);
  for (int n = 0; n < SESSIONS; n++) begin
    write_register(standby_register(egress_ais[n]), into_ais[n]);
    write_register(standby_register(egress_lop[n]), into_lop[n]);
    write_register(standby_register(egress_b[n]), steady[n]);
  end
  write_register(A_COMMIT, 32'h1);

  wait_at(FIRST_COMMIT_FRAME, 10);
  expect_register(A_COMMIT, 32'h3, 32'h2, "commit taken");
  expect_register(A_STATUS, 32'h703, 32'h701, "commit taken, aligned, swept, warm");
  expect_register(A_LAST, 32'hFF00, 32'h3000, "slots changed by the first commit");
endtask

task automatic arm_sessions(input int slot [SESSIONS], input int copy_b [SESSIONS]);
  for (int n = 0; n < SESSIONS; n++)
    write_register(standby_register(slot[n]), copy_b[n]);
  for (int n = 0; n < SESSIONS; n++)
    write_register(session_register(n), 32'h100 | slot[n]);
endtask

// The first evaluation after an arm or a reload still has the walk from before it.
task automatic out_of_norm(input int first, input int slot [SESSIONS], input int copy_a [SESSIONS],
                           input int copy_b [SESSIONS], input int copy, input string label);
  for (int f = first; f < first + WINDOW; f++) begin
    wait_at(f, READ_GROUP);
    check_sessions(f, slot, copy_a, copy_b, 0, label);
    out_frames[copy] += 1;
    out_ready[copy] += ready_count;
  end
endtask

initial begin : run
  plan_paths();
  bring_up();
  first_commit();
  check_pointers(steady, ST_NORM, "copy in NORM");

  // COPY A IN AIS
  wait_at(ARM_AIS_FRAME, 20);
  arm_sessions(egress_ais, steady);
  check_sessions(ARM_AIS_FRAME, egress_ais, into_ais, steady, 0, "armed with copy A in AIS");
  wait_at(ARM_AIS_FRAME, READ_GROUP);
  check_pointers(into_ais, ST_AIS, "copy A");
  out_of_norm(ARM_AIS_FRAME + 1, egress_ais, into_ais, steady, 0, "copy A in AIS");

  // COPY A IN LOP
  wait_at(ARM_LOP_FRAME, READ_GROUP);
  check_pointers(into_lop, ST_LOP, "copy A");
  arm_sessions(egress_lop, steady);
  check_sessions(ARM_LOP_FRAME, egress_lop, into_lop, steady, 0, "armed with copy A in LOP");
  wait_at(ARM_LOP_FRAME + 1, READ_GROUP);
  check_sessions(ARM_LOP_FRAME + 1, egress_lop, into_lop, steady, 0, "copy A in LOP");
  out_of_norm(ARM_LOP_FRAME + 2, egress_lop, into_lop, steady, 0, "copy A in LOP");

  // COPY B IN AIS, THEN LOP
  wait_at(ARM_B_FRAME, READ_GROUP);
  check_pointers(ais_then_lop, ST_AIS, "copy B");
  arm_sessions(egress_b, ais_then_lop);
  check_sessions(ARM_B_FRAME, egress_b, steady, ais_then_lop, 0, "armed with copy B in AIS");
  wait_at(ARM_B_FRAME + 1, READ_GROUP);
  check_sessions(ARM_B_FRAME + 1, egress_b, steady, ais_then_lop, 0, "copy B in AIS");
  out_of_norm(ARM_B_FRAME + 2, egress_b, steady, ais_then_lop, 1, "copy B in AIS");
  check_pointers(ais_then_lop, ST_LOP, "copy B");
  out_of_norm(ARM_B_FRAME + 2 + WINDOW, egress_b, steady, ais_then_lop, 1, "copy B in LOP");

  // CONTROL: COPY B RELOADED IN NORM
  wait_at(RELOAD_FRAME, READ_GROUP);
  for (int n = 0; n < SESSIONS; n++)
    write_register(standby_register(egress_b[n]), spare[n]);
  check_sessions(RELOAD_FRAME, egress_b, steady, spare, 0, "copy B reloaded in NORM");
  for (int f = RELOAD_FRAME + 1; f <= LAST_FRAME; f++) begin
    wait_at(f, READ_GROUP);
    check_sessions(f, egress_b, steady, spare, f - RELOAD_FRAME - 1, "both copies in NORM");
  end
  control_ready = ready_count;
  check_pointers(spare, ST_NORM, "copy in NORM");
  finish_run();
end

// WATCHDOG AND VERDICT

always @(negedge clk)
  if (frame > LAST_FRAME + 1) begin
    fail($sformatf("watchdog: still running in frame %0d", frame));
    finish_run();
  end

function automatic void finish_run();
  $display("copy A: %0d sessions ready in %0d evaluations with copy A in AIS or LOP", out_ready[0], out_frames[0]);
  $display("copy B: %0d sessions ready in %0d evaluations with copy B in AIS or LOP", out_ready[1], out_frames[1]);
  $display("control: %0d of %0d sessions ready after three frames with both copies in NORM", control_ready, SESSIONS);
  if (errors == 0) begin
    $display("BENCH PASS");
    $finish;
  end else begin
    $display("BENCH FAIL: %0d errors", errors);
    $fatal(1, "session state checks failed");
  end
endfunction

endmodule
