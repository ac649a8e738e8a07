// BEHAVIOURAL MODEL OF THE BLOCK

localparam int GROUPS = 810;
localparam int SLOTS = 144;
localparam int MAX_SESSIONS = 32;
localparam int MAX_POINTER = 782;
localparam int ST_NORM = 0;
localparam int ST_AIS = 1;
localparam int ST_LOP = 2;
localparam int MODE_NORM = 0;
localparam int MODE_AIS = 1;
localparam int MODE_GARBAGE = 2;
localparam int ACT_NONE = 0;
localparam int ACT_INC = 1;
localparam int ACT_DEC = 2;
localparam int ACT_NDF = 3;
localparam logic [31:0] ID_VALUE = 32'h5843_0103;

function automatic int unsigned mix32(int unsigned a, int unsigned b, int unsigned c);
  int unsigned h;
  h = (a * 32'h9E37_79B1) ^ (b * 32'h85EB_CA77) ^ (c * 32'hC2B2_AE3D);
  h = h ^ (h >> 15);
  h = h * 32'h2C1B_3C6D;
  h = h ^ (h >> 12);
  h = h * 32'h297A_2D39;
  h = h ^ (h >> 15);
  return h;
endfunction

function automatic int popcount(int unsigned value);
  int count;
  count = 0;
  for (int i = 0; i < 32; i++)
    count += int'(value[i]);
  return count;
endfunction

function automatic int j1_group(int pointer);
  return 90 * (3 + pointer / 87) + 3 + pointer % 87;
endfunction

// PATH STIMULUS
// Each ingress slot carries one path. Copies of a path share the key and the pointer schedule.

int unsigned path_key [SLOTS];
int unsigned path_toh [SLOTS];
int          path_mode [SLOTS];
int          path_ptr [SLOTS];        // pointer placed by this frame's H1 and H2
int          path_prev [SLOTS];       // pointer of the previous frame
int          path_kind [SLOTS];       // action carried in this frame
int          path_j1 [SLOTS];         // J1 group of this frame's SPE
int          path_carry [SLOTS];      // J1 group of the previous SPE in this frame, or -1
int          act_frame [SLOTS];
int          act_kind [SLOTS];
int          act_value [SLOTS];
int          mode_frame [SLOTS];
int          mode_next [SLOTS];
int unsigned path_j1key [SLOTS];      // key of the J1 bytes, the content key unless set apart
int          j1_bad_from [SLOTS];     // SPE frames whose J1 byte is inverted
int          j1_bad_to [SLOTS];
int          hov_from [SLOTS];        // frames whose H1 and H2 are replaced
int          hov_to [SLOTS];
logic [7:0]  hov_h1 [SLOTS];
logic [7:0]  hov_h2 [SLOTS];

function automatic void path_set(int slot, int mode, int unsigned key, int pointer);
  path_mode[slot] = mode;
  path_key[slot] = key;
  path_toh[slot] = 32'h5000 + slot;
  path_ptr[slot] = pointer;
  path_prev[slot] = pointer;
  path_kind[slot] = ACT_NONE;
  path_j1[slot] = j1_group(pointer);
  path_carry[slot] = -1;
  act_frame[slot] = -1;
  mode_frame[slot] = -1;
  path_j1key[slot] = key;
  j1_bad_from[slot] = -1;
  j1_bad_to[slot] = -2;
  hov_from[slot] = -1;
  hov_to[slot] = -2;
endfunction

function automatic void path_copy(int slot, int from);
  path_set(slot, path_mode[from], path_key[from], path_ptr[from]);
endfunction

function automatic void path_mode_at(int slot, int frame, int mode);
  mode_frame[slot] = frame;
  mode_next[slot] = mode;
endfunction

// H1 and H2 of a slot replaced in frames first to last; the payload keeps its pointer.
function automatic void path_h_override(int slot, int first, int last, logic [7:0] h1, logic [7:0] h2);
  hov_from[slot] = first;
  hov_to[slot] = last;
  hov_h1[slot] = h1;
  hov_h2[slot] = h2;
endfunction

function automatic logic [7:0] h1_of(logic [3:0] flag, int value);
  logic [9:0] bits;
  bits = 10'(value);
  return {flag, 2'b00, bits[9:8]};
endfunction

function automatic logic [7:0] h2_of(int value);
  logic [9:0] bits;
  bits = 10'(value);
  return bits[7:0];
endfunction

function automatic void path_action(int slot, int frame, int kind, int value);
  act_frame[slot] = frame;
  act_kind[slot] = kind;
  act_value[slot] = value;
endfunction

function automatic void path_frame_start(int frame);
  for (int s = 0; s < SLOTS; s++) begin
    int previous_j1;
    previous_j1 = j1_group(path_ptr[s]);
    path_prev[s] = path_ptr[s];
    path_kind[s] = ACT_NONE;
    if (mode_frame[s] == frame)
      path_mode[s] = mode_next[s];
    if (act_frame[s] == frame) begin
      path_kind[s] = act_kind[s];
      case (act_kind[s])
        ACT_INC: path_ptr[s] = (path_ptr[s] + 1) % (MAX_POINTER + 1);
        ACT_DEC: path_ptr[s] = (path_ptr[s] + MAX_POINTER) % (MAX_POINTER + 1);
        default: path_ptr[s] = act_value[s];
      endcase
    end
    path_j1[s] = j1_group(path_ptr[s]);
    path_carry[s] = previous_j1 >= GROUPS ? previous_j1 - GROUPS : -1;
  end
endfunction

function automatic logic [7:0] j1_byte(int unsigned key, int frame);
  int unsigned hashed;
  hashed = mix32(key, frame, 32'hFFF);
  return hashed[7:0];
endfunction

function automatic logic [7:0] path_j1_byte(int slot, int frame);
  logic [7:0] value;
  value = j1_byte(path_j1key[slot], frame);
  if (frame >= j1_bad_from[slot] && frame <= j1_bad_to[slot])
    value = ~value;
  return value;
endfunction

function automatic logic [3:0] garbage_flag(logic [2:0] index);
  case (index)
    3'd1, 3'd6: return 4'h3;
    3'd2, 3'd7: return 4'hC;
    3'd3: return 4'h5;
    3'd4: return 4'hA;
    default: return 4'h0;
  endcase
endfunction

function automatic logic [7:0] ingress_byte(int slot, int frame, int group);
  int unsigned hashed;
  int column;
  logic [9:0] value;
  logic [3:0] flag;
  if (path_mode[slot] == MODE_AIS)
    return 8'hFF;
  column = group % 90;
  if (column < 3 && group != 270 && group != 271 && group != 272)
    hashed = mix32(path_toh[slot], frame, group);
  else
    hashed = mix32(path_key[slot], frame, group);
  if ((group == 270 || group == 271) && frame >= hov_from[slot] && frame <= hov_to[slot])
    return group == 270 ? hov_h1[slot] : hov_h2[slot];
  if (path_mode[slot] == MODE_GARBAGE) begin
    if (group == 270)
      return {garbage_flag(hashed[2:0]), hashed[11:8]};
    return hashed[23:16];
  end
  if (group == 270 || group == 271) begin
    flag = 4'b0110;
    value = path_prev[slot];
    case (path_kind[slot])
      ACT_INC: value = value ^ 10'h2AA;
      ACT_DEC: value = value ^ 10'h155;
      ACT_NDF: begin
        value = path_ptr[slot];
        flag = 4'b1001;
      end
      default: ;
    endcase
    return group == 270 ? {flag, 2'b00, value[9:8]} : value[7:0];
  end
  if (group == 272)
    return path_kind[slot] == ACT_DEC ? hashed[23:16] : 8'h00;
  if (group == 273 && path_kind[slot] == ACT_INC)
    return 8'h00;
  if (group == path_j1[slot])
    return path_j1_byte(slot, frame);
  if (group == path_carry[slot])
    return path_j1_byte(slot, frame - 1);
  return hashed[23:16];
endfunction

// INTERPRETER STATE

int ist_state [SLOTS + 1];
int ist_ptr [SLOTS + 1];
int ist_cand [SLOTS + 1];
int ist_ccount [SLOTS + 1];
int ist_icount [SLOTS + 1];
int ist_acount [SLOTS + 1];
int ist_age [SLOTS + 1];

function automatic void ist_clear_counts(int s);
  ist_ccount[s] = 0;
  ist_icount[s] = 0;
  ist_acount[s] = 0;
endfunction

function automatic bit ist_candidate(int s, int value);
  if (ist_ccount[s] > 0 && value == ist_cand[s])
    ist_ccount[s] += 1;
  else begin
    ist_cand[s] = value;
    ist_ccount[s] = 1;
  end
  if (ist_ccount[s] >= 3) begin
    ist_state[s] = ST_NORM;
    ist_ptr[s] = value;
    ist_clear_counts(s);
    return 1;
  end
  return 0;
endfunction

function automatic void ist_invalid(int s);
  ist_icount[s] += 1;
  if (ist_icount[s] >= 8) begin
    ist_state[s] = ST_LOP;
    ist_clear_counts(s);
  end
endfunction

function automatic bit ist_walk(int s, logic [7:0] h1, logic [7:0] h2);
  bit event_seen;
  int value;
  int flag;
  bit enabled;
  bit normal;
  bit in_range;
  int i_diff;
  int d_diff;
  event_seen = 0;
  if (h1 == 8'hFF && h2 == 8'hFF) begin
    ist_acount[s] = ist_acount[s] < 3 ? ist_acount[s] + 1 : 3;
    ist_ccount[s] = 0;
    ist_icount[s] = 0;
    if (ist_acount[s] >= 3 && ist_state[s] != ST_AIS) begin
      ist_state[s] = ST_AIS;
      ist_clear_counts(s);
    end
  end else begin
    flag = int'(h1[7:4]);
    value = int'({h1[1:0], h2});
    enabled = 4 - popcount(flag ^ 4'b1001) >= 3;
    normal = 4 - popcount(flag ^ 4'b0110) >= 3;
    in_range = value <= MAX_POINTER;
    if (ist_state[s] == ST_NORM) begin
      i_diff = popcount((value ^ ist_ptr[s]) & 10'h2AA);
      d_diff = popcount((value ^ ist_ptr[s]) & 10'h155);
      if (normal && value == ist_ptr[s])
        ist_clear_counts(s);
      else if (enabled && in_range) begin
        ist_ptr[s] = value;
        event_seen = 1;
      end else if (normal && i_diff >= 3 && d_diff < 3) begin
        ist_ptr[s] = (ist_ptr[s] + 1) % (MAX_POINTER + 1);
        event_seen = 1;
      end else if (normal && d_diff >= 3 && i_diff < 3) begin
        ist_ptr[s] = (ist_ptr[s] + MAX_POINTER) % (MAX_POINTER + 1);
        event_seen = 1;
      end else if (normal && in_range) begin
        event_seen = ist_candidate(s, value);
        if (!event_seen)
          ist_invalid(s);
      end else
        ist_invalid(s);
    end else if ((enabled || normal) && in_range)
      event_seen = ist_candidate(s, value);
    else if (ist_state[s] == ST_AIS)
      ist_invalid(s);
  end
  ist_age[s] = event_seen ? 0 : (ist_age[s] < 3 ? ist_age[s] + 1 : 3);
  return event_seen;
endfunction

// BLOCK STATE

logic [7:0]  sb_active [SLOTS];
logic [7:0]  sb_standby [SLOTS];
int          sb_ndf_age [SLOTS];
bit          sb_page;
int          sb_walks;
bit          sb_aligned;
bit          sb_pending;
int          sb_waited;
logic [7:0]  sb_timeout;
logic [2:0]  sb_status;
logic [2:0]  sb_irq_enable;
logic [31:0] sb_last_commit;
int          sb_sessions;             // from CONFIG
int          sb_ready_events;         // clocks that set STATUS[2]
logic [MAX_SESSIONS-1:0] sb_event_sessions;  // sessions of the last ready event

logic [7:0]  sb_h1 [SLOTS];
logic [7:0]  sb_h2 [SLOTS];
bit          ins_on [SLOTS];
logic [7:0]  ins_h1 [SLOTS];
logic [7:0]  ins_h2 [SLOTS];

int          swap_frame;
bit          swap_on [SLOTS];
logic [7:0]  swap_h1 [SLOTS];
logic [7:0]  swap_h2 [SLOTS];
bit          swap_moved [SLOTS];
logic [1:0]  swap_status;
logic [31:0] swap_last;
int          commits_taken;
int          last_taken_frame;

int          ss_slot [MAX_SESSIONS];
bit          ss_armed [MAX_SESSIONS];
int          ss_copy [MAX_SESSIONS][2];
int          ss_count [MAX_SESSIONS];
bit          ss_moved [MAX_SESSIONS];
bit          ss_latch_on [MAX_SESSIONS][2];
int          ss_latch_state [MAX_SESSIONS][2];
int          ss_latch_ptr [MAX_SESSIONS][2];
bit          ss_cap_on [MAX_SESSIONS][2];
logic [7:0]  ss_cap_byte [MAX_SESSIONS][2];
int          ss_cap_ptr [MAX_SESSIONS][2];

function automatic void session_clear(int n);
  ss_count[n] = 0;
  for (int c = 0; c < 2; c++) begin
    ss_latch_on[n][c] = 0;
    ss_cap_on[n][c] = 0;
  end
endfunction

function automatic void sb_reset();
  for (int s = 0; s < SLOTS; s++) begin
    sb_active[s] = 8'hFF;
    sb_standby[s] = 8'hFF;
    sb_ndf_age[s] = 0;
    ins_on[s] = 0;
    swap_on[s] = 0;
    swap_moved[s] = 0;
    sb_h1[s] = 8'h00;
    sb_h2[s] = 8'h00;
    ist_state[s] = ST_LOP;
    ist_ptr[s] = 0;
    ist_cand[s] = 0;
    ist_age[s] = 0;
    ist_clear_counts(s);
  end
  for (int n = 0; n < MAX_SESSIONS; n++) begin
    ss_slot[n] = 0;
    ss_armed[n] = 0;
    ss_copy[n][0] = 0;
    ss_copy[n][1] = 0;
    ss_moved[n] = 0;
    session_clear(n);
  end
  sb_page = 0;
  sb_walks = 0;
  sb_aligned = 0;
  sb_pending = 0;
  sb_waited = 0;
  sb_timeout = 8'd16;
  sb_status = 3'b000;
  sb_irq_enable = 3'b000;
  sb_last_commit = 32'h0;
  swap_frame = -1;
endfunction

function automatic bit copies_valid(int n);
  return ss_copy[n][0] != ss_copy[n][1] && ss_copy[n][0] < SLOTS && ss_copy[n][1] < SLOTS;
endfunction

function automatic bit session_ready(int n);
  return ss_armed[n] && ss_count[n] == 3;
endfunction

function automatic logic [31:0] session_word(int n);
  logic [31:0] word;
  word = 32'h0;
  word[7:0] = ss_slot[n][7:0];
  word[8] = ss_armed[n];
  word[9] = session_ready(n);
  word[11:10] = ss_count[n][1:0];
  word[12] = ss_moved[n];
  word[13] = copies_valid(n);
  word[23:16] = ss_copy[n][0][7:0];
  word[31:24] = ss_copy[n][1][7:0];
  return word;
endfunction

function automatic bit sb_all_ready();
  bit armed;
  armed = 0;
  for (int n = 0; n < sb_sessions; n++)
    if (ss_armed[n]) begin
      if (!session_ready(n))
        return 0;
      armed = 1;
    end
  return armed;
endfunction

// APB REGISTER ACCESS (core side)

function automatic bit sb_write(logic [11:0] addr, logic [31:0] data);
  int index;
  if (addr == 12'h008) begin
    if (data[0]) begin
      if (sb_pending)
        return 1;
      sb_pending = 1;
      sb_waited = 0;
    end
    return 0;
  end
  if (addr == 12'h00C) begin
    sb_timeout = data[7:0];
    return 0;
  end
  if (addr == 12'h010) begin
    sb_status = sb_status & ~data[2:0];
    return 0;
  end
  if (addr == 12'h014) begin
    sb_irq_enable = data[2:0];
    return 0;
  end
  if (addr >= 12'h100 && addr < 12'h100 + 4 * sb_sessions && addr[1:0] == 2'b00) begin
    if (sb_pending)
      return 1;
    if (data[8] && data[7:0] >= SLOTS)
      return 1;
    index = (int'(addr) - 'h100) / 4;
    ss_slot[index] = data[7:0];
    ss_armed[index] = data[8];
    session_clear(index);
    if (data[8]) begin
      ss_copy[index][0] = sb_active[data[7:0]];
      ss_copy[index][1] = sb_standby[data[7:0]];
    end
    return 0;
  end
  if (addr >= 12'h400 && addr < 12'h400 + 4 * SLOTS && addr[1:0] == 2'b00) begin
    if (sb_pending)
      return 1;
    index = (int'(addr) - 'h400) / 4;
    sb_standby[index] = data[7:0];
    for (int n = 0; n < sb_sessions; n++)
      if (ss_armed[n] && ss_slot[n] == index) begin
        ss_copy[n][1] = data[7:0];
        ss_count[n] = 0;
        ss_latch_on[n][1] = 0;
        ss_cap_on[n][1] = 0;
      end
    return 0;
  end
  return 1;
endfunction

function automatic logic [32:0] sb_read(logic [11:0] addr);
  logic [31:0] word;
  int index;
  word = 32'h0;
  if (addr == 12'h000)
    return {1'b0, ID_VALUE};
  if (addr == 12'h004)
    return {1'b0, 32'(sb_sessions)};
  if (addr == 12'h008) begin
    word[0] = sb_pending;
    word[1] = sb_page;
    word[15:8] = sb_waited > 255 ? 8'd255 : sb_waited[7:0];
    return {1'b0, word};
  end
  if (addr == 12'h00C)
    return {1'b0, 24'h0, sb_timeout};
  if (addr == 12'h010) begin
    word[2:0] = sb_status;
    word[3] = sb_all_ready();
    word[8] = sb_aligned;
    word[9] = 1'b1;
    word[10] = sb_walks >= 4;
    return {1'b0, word};
  end
  if (addr == 12'h014)
    return {1'b0, 29'h0, sb_irq_enable};
  if (addr == 12'h018)
    return {1'b0, sb_last_commit};
  if (addr >= 12'h100 && addr < 12'h100 + 4 * sb_sessions && addr[1:0] == 2'b00)
    return {1'b0, session_word((int'(addr) - 'h100) / 4)};
  if (addr >= 12'h400 && addr < 12'h400 + 4 * SLOTS && addr[1:0] == 2'b00)
    return {1'b0, 24'h0, sb_standby[(int'(addr) - 'h400) / 4]};
  if (addr >= 12'h800 && addr < 12'h800 + 4 * SLOTS && addr[1:0] == 2'b00)
    return {1'b0, 24'h0, sb_active[(int'(addr) - 'h800) / 4]};
  if (addr >= 12'hC00 && addr < 12'hC00 + 4 * SLOTS && addr[1:0] == 2'b00) begin
    index = (int'(addr) - 'hC00) / 4;
    word[1:0] = ist_state[index][1:0];
    word[11:2] = ist_ptr[index][9:0];
    word[13:12] = ist_age[index][1:0];
    return {1'b0, word};
  end
  return {1'b1, 32'h0};
endfunction

function automatic bit sb_irq_level();
  return (sb_status & sb_irq_enable) != 3'b000;
endfunction

// FRAME EVENTS

function automatic void sb_frame_start(int frame);
  for (int s = 0; s < SLOTS; s++)
    ins_on[s] = 0;
  if (swap_frame == frame) begin
    for (int s = 0; s < SLOTS; s++) begin
      sb_active[s] = sb_standby[s];
      ins_on[s] = swap_on[s];
      ins_h1[s] = swap_h1[s];
      ins_h2[s] = swap_h2[s];
    end
    sb_page = !sb_page;
    sb_pending = 0;
    for (int n = 0; n < MAX_SESSIONS; n++) begin
      ss_moved[n] = ss_armed[n] && swap_moved[ss_slot[n]];
      ss_armed[n] = 0;
      session_clear(n);
    end
    sb_status = sb_status | swap_status;
    sb_last_commit = swap_last;
    swap_frame = -1;
    commits_taken += 1;
    last_taken_frame = frame;
  end
endfunction

function automatic void sb_session_count();
  logic [MAX_SESSIONS-1:0] event_seen;
  event_seen = '0;
  for (int n = 0; n < sb_sessions; n++) begin
    bit counted;
    if (!ss_armed[n])
      continue;
    counted = copies_valid(n) && ss_latch_on[n][0] && ss_latch_on[n][1]
              && ss_latch_state[n][0] == ST_NORM && ss_latch_state[n][1] == ST_NORM
              && ss_latch_ptr[n][0] == ss_latch_ptr[n][1]
              && ss_cap_on[n][0] && ss_cap_on[n][1]
              && ss_cap_ptr[n][0] == ss_latch_ptr[n][0] && ss_cap_ptr[n][1] == ss_latch_ptr[n][1]
              && ss_cap_byte[n][0] == ss_cap_byte[n][1];
    if (counted && ss_count[n] == 2)
      event_seen[n] = 1'b1;
    ss_count[n] = counted ? (ss_count[n] < 3 ? ss_count[n] + 1 : 3) : 0;
  end

  // ready event: a count taken from 2 to 3
  if (event_seen != '0) begin
    sb_status[2] = 1'b1;
    sb_ready_events += 1;
    sb_event_sessions = event_seen;
  end
endfunction

// Called once all 144 bytes of the group are in the fill bank.
function automatic void sb_session_capture(int group, const ref logic [7:0] bank [SLOTS]);
  for (int n = 0; n < sb_sessions; n++) begin
    if (!ss_armed[n] || !copies_valid(n))
      continue;
    for (int c = 0; c < 2; c++)
      if (ss_latch_on[n][c] && j1_group(ss_latch_ptr[n][c]) % GROUPS == group) begin
        ss_cap_on[n][c] = 1;
        ss_cap_byte[n][c] = bank[ss_copy[n][c]];
        ss_cap_ptr[n][c] = ss_latch_ptr[n][c];
      end
  end
endfunction

function automatic bit slot_eligible(int s);
  int new_code;
  int old_code;
  new_code = sb_standby[s];
  old_code = sb_active[s];
  if (new_code < SLOTS) begin
    if (ist_age[new_code] < 3)
      return 0;
    if (old_code < SLOTS && ist_age[old_code] < 3)
      return 0;
    if (sb_ndf_age[s] < 3)
      return 0;
  end
  for (int n = 0; n < sb_sessions; n++)
    if (ss_armed[n] && ss_slot[n] == s && !session_ready(n))
      return 0;
  return 1;
endfunction

// Interpreter walk, session latch and generator walk; returns 1 when a commit is taken.
function automatic bit sb_walk(int frame);
  bit warm;
  bit all_eligible;
  bit eligible [SLOTS];
  bit changed [SLOTS];
  bit ndf [SLOTS];
  int moved_count;
  int ndf_count;
  int sessions_moved;
  bit taken;
  for (int s = 0; s < SLOTS; s++)
    void'(ist_walk(s, sb_h1[s], sb_h2[s]));
  sb_walks += 1;

  for (int n = 0; n < sb_sessions; n++)
    if (ss_armed[n] && copies_valid(n))
      for (int c = 0; c < 2; c++) begin
        ss_latch_on[n][c] = 1;
        ss_latch_state[n][c] = ist_state[ss_copy[n][c]];
        ss_latch_ptr[n][c] = ist_ptr[ss_copy[n][c]];
      end

  taken = 0;
  for (int s = 0; s < SLOTS; s++)
    ndf[s] = 0;
  if (sb_pending) begin
    warm = sb_walks >= 4;
    all_eligible = 1;
    for (int s = 0; s < SLOTS; s++) begin
      changed[s] = sb_standby[s] != sb_active[s];
      eligible[s] = changed[s] && slot_eligible(s);
      if (changed[s] && !eligible[s])
        all_eligible = 0;
    end
    taken = warm && (all_eligible || sb_waited >= sb_timeout);
    if (taken) begin
      moved_count = 0;
      ndf_count = 0;
      sessions_moved = 0;
      for (int s = 0; s < SLOTS; s++) begin
        int new_code;
        int old_code;
        swap_on[s] = 0;
        swap_moved[s] = 0;
        if (!changed[s])
          continue;
        if (!eligible[s]) begin
          sb_standby[s] = sb_active[s];
          continue;
        end
        new_code = sb_standby[s];
        old_code = sb_active[s];
        if (new_code < SLOTS && ist_state[new_code] == ST_LOP) begin
          sb_standby[s] = 8'hFF;
          new_code = 255;
        end
        if (new_code == old_code)
          continue;
        swap_moved[s] = 1;
        moved_count += 1;
        if (new_code < SLOTS && ist_state[new_code] == ST_NORM) begin
          if (!(old_code < SLOTS && ist_state[old_code] == ST_NORM
                && ist_ptr[old_code] == ist_ptr[new_code])) begin
            logic [9:0] pointer;
            pointer = ist_ptr[new_code][9:0];
            swap_on[s] = 1;
            swap_h1[s] = {6'b1001_00, pointer[9:8]};
            swap_h2[s] = pointer[7:0];
            ndf[s] = 1;
            ndf_count += 1;
          end
        end
      end
      for (int n = 0; n < sb_sessions; n++)
        if (ss_armed[n] && swap_moved[ss_slot[n]])
          sessions_moved += 1;
      swap_status = all_eligible ? 2'b01 : 2'b11;
      swap_last = {8'h0, 8'(ndf_count), 8'(moved_count), 8'(sessions_moved)};
      swap_frame = frame + 1;
    end
  end
  // a walk that leaves the commit pending counts one frame waited
  if (sb_pending && !taken)
    sb_waited = sb_waited < 255 ? sb_waited + 1 : 255;
  for (int s = 0; s < SLOTS; s++)
    sb_ndf_age[s] = ndf[s] ? 0 : (sb_ndf_age[s] < 3 ? sb_ndf_age[s] + 1 : 3);
  return taken;
endfunction

// Expected egress word of valid cycle t, from the hold bank of the group.
function automatic logic [95:0] sb_egress(int group, int t, const ref logic [7:0] bank [SLOTS]);
  logic [95:0] word;
  for (int l = 0; l < 12; l++) begin
    int s;
    logic [7:0] value;
    s = 12 * l + t;
    if (group == 270 && ins_on[s])
      value = ins_h1[s];
    else if (group == 271 && ins_on[s])
      value = ins_h2[s];
    else if (sb_active[s] >= SLOTS)
      value = 8'hFF;
    else
      value = bank[sb_active[s]];
    word[95 - 8 * l -: 8] = value;
  end
  return word;
endfunction
