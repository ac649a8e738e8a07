`timescale 1ns/1ps

module xc_status_clear_tb;

localparam int SLOTS = 144;
localparam int GROUPS = 810;
localparam int READY_SESSIONS = 5;
localparam int INVALID_SESSION = 15;
localparam int INVALID_SLOT = 100;        // copy A is code 255, copy B code 200
localparam int READ_GROUP = 30;
localparam int LAST_FRAME = 40;
localparam real PCLK_PERIOD = 20.0;
// The no-pulse outcome needs the request edge within about 1.2 ns before a clk edge, so the
// margin from every edge that matters is small. The RTL runs with no delays, so it only has to
// keep the edges from meeting.
localparam real MARGIN = 0.25;
localparam logic [31:0] ID_VALUE = 32'h5843_0103;
localparam bit [6:0] CADENCE = 7'b1010101;

localparam logic [11:0] A_ID = 12'h000;
localparam logic [11:0] A_COMMIT = 12'h008;
localparam logic [11:0] A_TIMEOUT = 12'h00C;
localparam logic [11:0] A_STATUS = 12'h010;
localparam logic [11:0] A_IRQ_ENABLE = 12'h014;

// Clock of the ready event after the edge that samples group 270, t = 0 (interface note,
// section Register map).
localparam int READY_EVENT_EDGE = 2;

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
  forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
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
  if (errors <= 40)
    $display("ERROR t=%0.1f ns: %s", $realtime, message);
endfunction

// PATHS
// Each ready session has two sources on one path. Pointers from 522 up put J1 in rows 0 to 2 of
// the next frame.

int          path_of [SLOTS];
int          copy_a [READY_SESSIONS] = '{10, 12, 14, 16, 18};
int          copy_b [READY_SESSIONS] = '{11, 13, 15, 17, 19};
int          session_egress [READY_SESSIONS] = '{36, 48, 60, 72, 84};

function automatic void plan_paths();
  for (int s = 0; s < SLOTS; s++)
    path_of[s] = s;
  for (int n = 0; n < READY_SESSIONS; n++)
    path_of[copy_b[n]] = copy_a[n];
endfunction

function automatic logic [7:0] mix(int unsigned a, int unsigned b, int unsigned c);
  int unsigned h;
  h = (a * 32'h9E37_79B1) ^ (b * 32'h7FEB_352D) ^ (c * 32'h846C_A68B);
  h = h ^ (h >> 16);
  h = h * 32'h2C1B_3C6D;
  h = h ^ (h >> 13);
  return h[23:16];
endfunction

function automatic logic [7:0] ingress_byte(int s, int frame, int group);
  logic [9:0] value;
  value = 10'(600 + path_of[s]);
  if (group == 270)
    return {4'b0110, 2'b00, value[9:8]};
  if (group == 271)
    return value[7:0];
  return mix(path_of[s] + 1, frame + 3, group + 1);
endfunction

// STIMULUS
// Inputs change at the falling clock edge. A held drive waits, with sys_valid low, until the
// drive count reaches hold_until, which places the event that it starts at a chosen clock.

int          frame = 0;
int          group = 760;
int          t = 0;
int          phase = 0;
bit          running = 0;
int          cycle;                       // drives made
int          hold_frame = -1;
int          hold_group;
int          hold_t;
bit          hold_active;
int          hold_until = -1;
int          trigger_drive = -1;          // index of the drive that was held
realtime     trigger_sample;              // the clk edge that sampled it

function automatic void drive_cycle();
  bit valid;
  logic [95:0] word;
  valid = CADENCE[6 - phase];
  sys_frame <= 1'b0;
  if (valid && frame == hold_frame && group == hold_group && t == hold_t) begin
    hold_active = 1;
    if (hold_until < 0 || cycle < hold_until) begin
      sys_valid <= 1'b0;
      cycle += 1;
      return;
    end
    if (cycle > hold_until)
      $fatal(1, "held drive released late, at %0d for %0d", cycle, hold_until);
    trigger_drive = cycle;
    hold_frame = -1;
    hold_active = 0;
  end
  phase = phase == 6 ? 0 : phase + 1;
  sys_valid <= valid;
  cycle += 1;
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

// CLOCK EDGES
// The last rising clk edge, the count of drives that it has sampled, and the period as
// simulated, which the time step rounds.

realtime     clk_rise;
int          rise_drives;
real         clk_step = 7.3486;

always @(posedge clk) begin
  if (clk_rise > 0)
    clk_step = $realtime - clk_rise;
  clk_rise = $realtime;
  rise_drives = cycle;
  if (cycle == trigger_drive + 1)
    trigger_sample = $realtime;
end

task automatic wait_at(input int f, input int g);
  while (frame < f || (frame == f && group < g))
    @(negedge clk);
endtask

// INTERRUPT MONITOR

realtime     irq_rises [$];
realtime     irq_falls [$];

always @(apb_irq)
  if (apb_irq === 1'b1)
    irq_rises.push_back($realtime);
  else if (apb_irq === 1'b0)
    irq_falls.push_back($realtime);

// APB MASTER

task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
  int waited;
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
  @(negedge pclk);
  apb_transfer(1'b1, addr, data, rdata, error);
  if (error)
    fail($sformatf("write %03h = %h ended with slverr", addr, data));
endtask

task automatic read_register(input logic [11:0] addr, output logic [31:0] rdata);
  bit error;
  @(negedge pclk);
  apb_transfer(1'b0, addr, 32'h0, rdata, error);
  if (error)
    fail($sformatf("read %03h ended with slverr", addr));
endtask

function automatic logic [11:0] session_register(int n);
  return 12'h100 + 12'(4 * n);
endfunction

function automatic logic [11:0] standby_register(int s);
  return 12'h400 + 12'(4 * s);
endfunction

// PLACED TRANSFERS
// A STATUS transfer starts its setup phase at a falling pclk edge, takes the access phase at the
// next one, and its request rises at the second rising pclk edge of the access phase. The core
// takes the transfer a fixed number of clocks after the first rising clk edge after that request
// edge (R). The offset of a transfer is the number of clk edges from the edge that samples the
// held drive (S) to R. Reads at increasing offsets find the last one that still reads the bit
// clear, which is the offset of a transfer taken in the clock of the event, because a read
// returns STATUS as it was before the edge of that clock. A clear at that offset plus k is then
// taken k clocks after the event.
//
// The ready event's clock is stated (READY_EVENT_EDGE after S), so its offset gives the clocks
// from R to the take, and that gives the clock of the commit events from their own offset. The
// interrupt register follows the event by one clock, so it is high for k clocks after a clear k
// clocks late, and apb_irq pulses only if a rising pclk edge falls in those clocks.

localparam int OUTCOME_ANY = 0;
localparam int OUTCOME_PULSE = 1;
localparam int OUTCOME_NONE = 2;

int          take_after_request = -1000;  // clk edges from R to the take
int          event_edge [3] = '{-1000, -1000, READY_EVENT_EDGE};

typedef struct {
  realtime start;                         // setup phase
  realtime request;                       // rising pclk edge of the request
  int      drive;                         // held drive to release
  realtime sample;                        // its sampling edge
  realtime register_edge;                 // interrupt register takes the event
  bit      pulse;                         // a rising pclk edge inside the register's high clocks
  real     margin;
} placement_t;

function automatic bit near(realtime a, realtime b);
  return a - b < 0.01 && b - a < 0.01;
endfunction

// Distance from the nearest rising pclk edge to a time.
function automatic real pclk_distance(realtime request, realtime at);
  real offset;
  offset = at - request;
  offset = offset - PCLK_PERIOD * $floor(offset / PCLK_PERIOD);
  return offset < PCLK_PERIOD - offset ? offset : PCLK_PERIOD - offset;
endfunction

function automatic bit pclk_inside(realtime request, realtime from, realtime to);
  for (int j = -4; j <= 8; j++)
    if (request + j * PCLK_PERIOD > from && request + j * PCLK_PERIOD < to)
      return 1;
  return 0;
endfunction

function automatic placement_t place(input realtime start, input int offset, input int bit_index,
                                     input int clocks_high);
  placement_t p;
  realtime rise;
  int edges;
  p.start = start;
  p.request = start + 2.5 * PCLK_PERIOD;
  edges = int'($ceil((p.request - clk_rise) / clk_step));
  rise = clk_rise + edges * clk_step;
  p.drive = rise_drives - 1 + edges - offset;
  p.sample = rise - offset * clk_step;
  p.margin = rise - p.request < p.request - rise + clk_step ? rise - p.request : p.request - rise + clk_step;
  p.register_edge = 0;
  p.pulse = 0;
  if (event_edge[bit_index] > -1000) begin
    p.register_edge = p.sample + (event_edge[bit_index] + 1) * clk_step;
    for (int k = 0; k <= clocks_high; k++)
      if (pclk_distance(p.request, p.register_edge + k * clk_step) < p.margin)
        p.margin = pclk_distance(p.request, p.register_edge + k * clk_step);
    p.pulse = pclk_inside(p.request, p.register_edge, p.register_edge + clocks_high * clk_step);
  end
  return p;
endfunction

// Hold the event's drive, then start the transfer at the first falling pclk edge that places
// it with margin and the wanted outcome.
task automatic placed_transfer(input int f, input int g, input int tt, input bit write, input int bit_index,
                               input int offset, input int clocks_high, input int outcome,
                               output logic [31:0] rdata, output placement_t p);
  bit error;
  hold_until = -1;
  hold_frame = f;
  hold_group = g;
  hold_t = tt;
  wait (hold_active);
  for (int tries = 0; tries < 200; tries++) begin
    @(negedge pclk);
    p = place($realtime, offset, bit_index, clocks_high);
    if (p.drive > cycle + 1 && p.margin >= MARGIN &&
        (outcome == OUTCOME_ANY || p.pulse == (outcome == OUTCOME_PULSE)))
      break;
  end
  if (p.margin < MARGIN || (outcome != OUTCOME_ANY && p.pulse != (outcome == OUTCOME_PULSE)))
    fail($sformatf("no pclk phase places the %s at offset %0d with the outcome wanted", write ? "clear" : "read", offset));
  hold_until = p.drive;
  apb_transfer(write, A_STATUS, 32'(1) << bit_index, rdata, error);
  if (error)
    fail($sformatf("STATUS %s at offset %0d ended with slverr", write ? "clear" : "read", offset));
  while (cycle <= p.drive + 1)
    @(negedge clk);
  if (trigger_drive != p.drive || !near(trigger_sample, p.sample))
    fail($sformatf("held drive released at %0d (%0.3f ns), placed at %0d (%0.3f ns)", trigger_drive,
                   trigger_sample, p.drive, p.sample));
endtask

// apb_irq after the event: with the bit left set it rises at the second rising pclk edge after
// the register edge; after a clear k clocks late it pulses for one pclk cycle from that edge, or
// stays low, as the placement says.
function automatic realtime second_pclk_edge(realtime request, realtime after);
  realtime edge_time;
  edge_time = request + PCLK_PERIOD * $floor((after - request) / PCLK_PERIOD);
  while (edge_time <= after)
    edge_time += PCLK_PERIOD;
  return edge_time + PCLK_PERIOD;
endfunction

function automatic int rises_between(realtime from, realtime to, output realtime first);
  int count;
  count = 0;
  first = 0;
  foreach (irq_rises[i])
    if (irq_rises[i] > from && irq_rises[i] <= to) begin
      if (count == 0)
        first = irq_rises[i];
      count += 1;
    end
  return count;
endfunction

function automatic realtime fall_after(realtime from);
  foreach (irq_falls[i])
    if (irq_falls[i] > from)
      return irq_falls[i];
  return 0;
endfunction

task automatic check_irq(input placement_t p, input int clocks_high, input string label);
  realtime expected;
  realtime first;
  int rises;
  expected = second_pclk_edge(p.request, p.register_edge);
  while ($realtime < expected + 3.0 * PCLK_PERIOD)
    @(negedge pclk);
  rises = rises_between(p.register_edge, expected + 2.5 * PCLK_PERIOD, first);
  if (clocks_high == 0) begin
    if (rises != 1 || !near(first, expected))
      fail($sformatf("%s: apb_irq rose %0d times, first %0.2f ns after the register edge, expected once at %0.2f ns",
                     label, rises, first - p.register_edge, expected - p.register_edge));
    return;
  end
  if (!p.pulse) begin
    if (rises != 0)
      fail($sformatf("%s: apb_irq pulsed with no rising pclk edge in the register's %0d clocks", label, clocks_high));
    else
      $display("%s: apb_irq stayed low, no rising pclk edge in the register's %0d clocks", label, clocks_high);
  end else if (rises != 1 || !near(first, expected))
    fail($sformatf("%s: apb_irq rose %0d times, first %0.2f ns after the register edge, expected one pulse from %0.2f ns",
                   label, rises, first - p.register_edge, expected - p.register_edge));
  else if (fall_after(first) - first < PCLK_PERIOD - 0.01 || fall_after(first) - first > PCLK_PERIOD + 0.01)
    fail($sformatf("%s: apb_irq pulse of %0.2f ns, expected one pclk cycle", label, fall_after(first) - first));
  else
    $display("%s: apb_irq high for one pclk cycle, from the second rising pclk edge after the register edge", label);
  if (apb_irq !== 1'b0)
    fail($sformatf("%s: apb_irq high after the pulse", label));
endtask

// CALIBRATION
// One read per event, until a read that sees the bit clear and one at the next offset that sees
// it set.

int          offset_low [3] = '{-1000, -1000, -1000};
int          offset_high [3] = '{1000, 1000, 1000};
int          offset_next [3] = '{-4, -4, -4};
string       bit_name [3] = '{"STATUS[0] commit taken", "STATUS[1] taken at the timeout", "STATUS[2] session ready"};

function automatic bit calibrated(int b);
  return offset_high[b] == offset_low[b] + 1;
endfunction

task automatic calibration_read(input int f, input int g, input int tt, input int b);
  logic [31:0] word;
  placement_t p;
  int offset;
  offset = offset_next[b];
  if (offset_low[b] == -1000 && offset < -20 || offset_high[b] == 1000 && offset > 20) begin
    fail($sformatf("%s: no read from offset -20 to 20 finds the clock of the event", bit_name[b]));
    finish_run();
  end
  placed_transfer(f, g, tt, 0, b, offset, 0, OUTCOME_ANY, word, p);
  if (word[b] === 1'b1) begin
    if (offset <= offset_low[b])
      fail($sformatf("%s: read at offset %0d sees the bit, one at %0d did not", bit_name[b], offset, offset_low[b]));
    offset_high[b] = offset;
    offset_next[b] = offset - 1;
  end else begin
    if (offset >= offset_high[b])
      fail($sformatf("%s: read at offset %0d misses the bit, one at %0d saw it", bit_name[b], offset, offset_high[b]));
    offset_low[b] = offset;
    offset_next[b] = offset + 1;
  end
  $display("%s: read at offset %0d reads %b", bit_name[b], offset, word[b]);
  if (p.register_edge > 0)
    check_irq(p, 0, $sformatf("%s, read at offset %0d", bit_name[b], offset));
endtask

// Clears k clocks after the event, then STATUS must read the bit as 0.
task automatic clear_case(input int f, input int g, input int tt, input int b, input int clocks_high,
                          input int outcome, input logic [31:0] still_set);
  logic [31:0] word;
  placement_t p;
  string label;
  label = $sformatf("%s cleared %0d clock%s after the event", bit_name[b], clocks_high, clocks_high == 1 ? "" : "s");
  placed_transfer(f, g, tt, 1, b, offset_low[b] + clocks_high, clocks_high, outcome, word, p);
  check_irq(p, clocks_high, label);
  read_register(A_STATUS, word);
  if (word[b] !== 1'b0)
    fail($sformatf("%s: STATUS reads %h afterwards, the bit is still set", label, word));
  if ((word & still_set) !== still_set)
    fail($sformatf("%s: STATUS reads %h afterwards, expected bits %h still set", label, word, still_set));
  cases_run += 1;
endtask

int          cases_run;

// RUN

int          provision_frame = -1;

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
  read_register(A_ID, word);
  if (word !== ID_VALUE)
    fail($sformatf("ID reads %h", word));
endtask

task automatic provision();
  logic [31:0] word;
  for (int n = 0; n < READY_SESSIONS; n++)
    write_register(standby_register(session_egress[n]), copy_a[n]);
  write_register(A_COMMIT, 32'h1);
  for (int f = 2; f < 12 && provision_frame < 0; f++) begin
    wait_at(f, READ_GROUP);
    read_register(A_STATUS, word);
    if (word[0] === 1'b1)
      provision_frame = f;
  end
  if (provision_frame < 0) begin
    fail("the provisioning commit was never taken");
    finish_run();
  end
  write_register(A_STATUS, 32'h7);
endtask

// Sessions are armed a frame apart, so each becomes ready alone. A session read with a count of
// 2 becomes ready at group 270 of that frame.
task automatic ready_events();
  logic [31:0] word;
  int armed;
  int done;
  armed = 0;
  done = 0;
  write_register(A_IRQ_ENABLE, 32'h4);
  for (int f = provision_frame; !(calibrated(2) && cases_run > 0) && f < provision_frame + 12; f++) begin
    wait_at(f, READ_GROUP);
    if (armed < READY_SESSIONS) begin
      write_register(standby_register(session_egress[armed]), copy_b[armed]);
      write_register(session_register(armed), 32'h100 | session_egress[armed]);
      armed += 1;
    end
    read_register(session_register(done), word);
    if (word[11:10] != 2'd2)
      continue;
    if (!calibrated(2))
      calibration_read(f, 270, 0, 2);
    else if (cases_run == 0)
      clear_case(f, 270, 0, 2, 2, OUTCOME_ANY, 32'h0);
    write_register(A_STATUS, 32'h4);
    done += 1;
  end
  if (cases_run == 0)
    fail($sformatf("%0d ready events were not enough for the STATUS[2] cases", done));
  take_after_request = READY_EVENT_EDGE - offset_low[2];
  write_register(A_IRQ_ENABLE, 32'h0);
  write_register(A_STATUS, 32'h7);
endtask

// A commit with no changed slot sets STATUS[0] alone. With the timeout at 0, a commit with an
// armed session on invalid copies is taken with that slot left behind, which sets STATUS[0]
// and STATUS[1] together. The swap comes at slot 11 of group 0 of the next frame.
task automatic commit_event(input int f, input int b, input int clocks_high, input int outcome);
  logic [31:0] word;
  wait_at(f - 1, READ_GROUP);
  write_register(A_STATUS, 32'h7);
  read_register(A_STATUS, word);
  if (word[2:0] !== 3'b000)
    fail($sformatf("frame %0d: STATUS reads %h after a clear of bits 0 to 2 far from any event", f - 1, word));
  write_register(A_IRQ_ENABLE, 32'(1) << b);
  if (b == 1) begin
    write_register(standby_register(INVALID_SLOT), 200);
    write_register(session_register(INVALID_SESSION), 32'h100 | INVALID_SLOT);
  end
  write_register(A_COMMIT, 32'h1);
  wait_at(f - 1, 700);
  if (!calibrated(b)) begin
    calibration_read(f, 0, 11, b);
    if (calibrated(b)) begin
      event_edge[b] = offset_low[b] + take_after_request;
      $display("%s: set %0d clocks after the edge that samples slot 11 of group 0", bit_name[b], event_edge[b]);
    end
  end else
    clear_case(f, 0, 11, b, clocks_high, outcome, b == 1 ? 32'h1 : 32'h0);
  read_register(A_COMMIT, word);
  if (word[0] !== 1'b0)
    fail($sformatf("frame %0d: the commit is still pending", f));
endtask

typedef struct {
  int b;
  int clocks_high;
  int outcome;
} clear_plan_t;

localparam int CLEARS = 6;
clear_plan_t clear_plan [CLEARS] = '{
  '{0, 1, OUTCOME_PULSE}, '{0, 1, OUTCOME_NONE}, '{0, 2, OUTCOME_NONE},
  '{1, 1, OUTCOME_PULSE}, '{1, 1, OUTCOME_NONE}, '{1, 2, OUTCOME_PULSE}
};

initial begin : run
  int f;
  int k;
  plan_paths();
  bring_up();
  provision();
  ready_events();
  write_register(A_TIMEOUT, 32'h0);
  f = frame + 2;
  for (int b = 0; b < 2; b++)
    while (!calibrated(b) && errors == 0) begin
      commit_event(f, b, 0, OUTCOME_ANY);
      f += 1;
    end
  for (k = 0; k < CLEARS && errors == 0; k++) begin
    commit_event(f, clear_plan[k].b, clear_plan[k].clocks_high, clear_plan[k].outcome);
    f += 1;
  end
  finish_run();
end

// WATCHDOG AND VERDICT

always @(negedge clk)
  if (frame > LAST_FRAME) begin
    fail($sformatf("watchdog: still running in frame %0d", frame));
    finish_run();
  end

function automatic void finish_run();
  for (int b = 0; b < 3; b++)
    $display("%s: last offset that reads it clear %0d, event %0d clocks after the sampling edge", bit_name[b],
             offset_low[b], event_edge[b]);
  $display("%0d clears run", cases_run);
  if (errors == 0 && cases_run == CLEARS + 1) begin
    $display("BENCH PASS");
    $finish;
  end else begin
    $display("BENCH FAIL: %0d errors", errors);
    $fatal(1, "status clear checks failed");
  end
endfunction

endmodule
