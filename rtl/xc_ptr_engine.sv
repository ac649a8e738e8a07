// Pointer engine with H1/H2 capture, interpreter and generator walks, commit decision and insertion.
module xc_ptr_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             i1_valid,
  input  logic             i1_frame,
  input  logic [3:0]       i1_t,
  input  logic [9:0]       i1_group,
  input  logic             i1_parity,
  input  logic             aligned,
  input  logic             i2_valid,
  input  logic [3:0]       i2_t,
  input  logic [9:0]       i2_group,
  input  logic             i2_parity,
  input  logic [11:0][7:0] i2_data,

  input  logic             page_swapped,
  input  logic             copy_busy,
  output logic             commit_take,
  output logic             gen_req,
  output logic             gen_write,
  output logic             gen_active,
  output logic [3:0]       gen_t,
  output logic [11:0][7:0] gen_wdata,
  input  logic             gen_done,
  input  logic [11:0][7:0] gen_rdata,

  output logic             walk_valid,
  output logic [7:0]       walk_slot,
  output logic [1:0]       walk_state,
  output logic [9:0]       walk_ptr,
  output logic [9:0]       walk_j1_group,
  output logic             gen_slot_valid,
  output logic [7:0]       gen_slot,
  output logic             gen_moves,
  output logic [7:0]       query_slot,
  input  logic             query_armed,
  input  logic             query_ready,

  input  logic             commit_request,
  input  logic [7:0]       commit_timeout,
  output logic             commit_pending,
  output logic [7:0]       frames_waited,
  output logic             warm,
  output logic             ptr_sweep_done,
  output logic             commit_done,
  output logic             commit_partial,
  output logic [7:0]       last_sessions_moved,
  output logic [7:0]       last_slots_changed,
  output logic [7:0]       last_ndf_count,
  input  logic             ptr_req,
  input  logic [7:0]       ptr_slot,
  output logic             ptr_done,
  output logic [13:0]      ptr_rdata,

  output logic [11:0]      ins_en,
  output logic [11:0][7:0] ins_byte
);

  localparam logic [9:0]  H1_GROUP         = 10'd270;
  localparam logic [9:0]  H2_GROUP         = 10'd271;
  localparam logic [9:0]  WALK_GROUP       = 10'd272;
  localparam logic [7:0]  INTERP_LAST_BEAT = 8'd146;   // 144 slots and two stages to drain
  localparam logic [7:0]  GEN_LAST_BEAT    = 8'd13;    // 12 lanes and two stages to drain
  localparam logic [31:0] ISTATE_RESET     = 32'h0000_0002;   // LOP, pointer 0, age 0
  localparam logic [31:0] GSTATE_RESET     = 32'h000C_0000;   // NDF age 3

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    INTERP,
    GEN_START,
    READ_ACTIVE,
    READ_STANDBY,
    GEN_SLOTS,
    WRITE_WORD
  } step_t;

  step_t            step;
  logic             phase;                     // first or second clock of a beat
  logic [7:0]       beat;
  logic [7:0]       sweep_address;
  logic [3:0]       issue_t;
  logic [3:0]       issue_lane;
  logic [7:0]       issue_slot;
  logic             pass_write;                // second generator pass
  logic [2:0]       walks_done;

  logic             walk_start;
  logic             abort;
  logic             advance;
  logic             interp_issue;
  logic             gen_issue;
  logic             ptr_issue;
  logic             ptr_read;
  logic             request_step;
  logic             slots_done;
  logic             word_done;
  logic             decide_end;
  logic             write_end;
  logic             write_start;
  logic             write_word;

  logic [11:0][7:0] entry_active;
  logic [11:0][7:0] entry_standby;
  logic [15:0][7:0] active_lanes;            // entries padded to 16 so that no lane index leaves the array
  logic [15:0][7:0] standby_lanes;
  logic             pass_end;
  logic             timeout;
  logic             seen;                      // request seen by this frame's deciding pass
  logic             all_ok;                    // every changed slot eligible so far
  logic             taken;
  logic             partial;
  logic             pending;
  logic             swap_parity;               // parity of the page swaps made since reset

  // RAM output registers
  logic [11:0][7:0] cap_q;
  logic [15:0][7:0] cap_lanes;
  logic [30:0]      istate_q;
  logic [1:0]       ndf_age_q;
  logic [1:0]       ndf_hold_q;
  logic [1:0]       ndf_age_read;              // the NDF age as a walk reads it
  logic [11:0][7:0] ins_q_byte;
  logic [11:0]      ins_q_en;

  // RAM ports
  logic             cap_enable;
  logic             cap_write;
  logic [5:0]       cap_address;
  logic [1:0][63:0] cap_write_data;
  logic [1:0][63:0] cap_read_data;
  logic [1:0]       ins_enable;
  logic             ins_write;
  logic [5:0]       ins_address;
  logic [63:0]      ins_write_data;
  logic [1:0][7:0]  ins_byte_enable;
  logic [1:0][63:0] ins_read_data;
  logic             istate_enable;
  logic             istate_write;
  logic [7:0]       istate_address;
  logic [31:0]      istate_write_data;
  logic [31:0]      istate_read_data;
  logic             gstate_enable;
  logic             gstate_write;
  logic [7:0]       gstate_address;
  logic [31:0]      gstate_write_data;
  logic [31:0]      gstate_read_data;

  // SEQUENCE CONTROL
  always_comb begin
    walk_start   = aligned & i2_valid & (i2_group == WALK_GROUP) & (i2_t == 4'd0) & ~gen_req;
    abort        = i1_frame & (step != SWEEP) & (step != IDLE);
    advance      = phase & ((step == INTERP) | (step == GEN_SLOTS));
    interp_issue = (step == INTERP) & (beat < 8'd144);
    gen_issue    = (step == GEN_SLOTS) & (beat < 8'd12);
    ptr_issue    = (step == IDLE) & ~walk_start & ptr_req & ~ptr_read & ~ptr_done;
    request_step = (step == READ_ACTIVE) | (step == READ_STANDBY) | (step == WRITE_WORD);
    slots_done   = advance & (step == GEN_SLOTS) & (beat == GEN_LAST_BEAT);
    write_word   = pass_write & taken;
    word_done    = (slots_done & ~write_word) | ((step == WRITE_WORD) & gen_done);
    decide_end   = word_done & pass_end & ~pass_write & ~abort;
    write_end    = word_done & pass_end & pass_write & ~abort;
    write_start  = (step == GEN_START) & ~copy_busy & pass_write & ~abort;
  end

  assign pass_end = issue_t == 4'd11;
  assign timeout  = frames_waited >= commit_timeout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step          <= SWEEP;
      phase         <= 1'b0;
      beat          <= '0;
      sweep_address <= '0;
      issue_t       <= '0;
      issue_lane    <= '0;
      issue_slot    <= '0;
      pass_write    <= 1'b0;
      walks_done    <= '0;
    end else if (abort) begin
      step <= IDLE;
    end else begin
      phase <= (step == INTERP || step == GEN_SLOTS) ? ~phase : 1'b0;
      if (advance) begin
        beat <= beat + 8'd1;
      end

      case (step)
        SWEEP: begin
          sweep_address <= sweep_address + 8'd1;
          if (sweep_address == 8'd255) begin
            step <= IDLE;
          end
        end

        IDLE: begin
          if (walk_start) begin
            step       <= INTERP;
            beat       <= '0;
            issue_t    <= '0;
            issue_lane <= '0;
            issue_slot <= '0;
          end
        end

        INTERP: begin
          if (advance) begin
            issue_slot <= issue_slot + 8'd1;
            issue_t    <= (issue_t == 4'd11) ? 4'd0 : issue_t + 4'd1;
            if (issue_t == 4'd11) begin
              issue_lane <= issue_lane + 4'd1;
            end
            if (beat == INTERP_LAST_BEAT) begin
              step       <= GEN_START;
              pass_write <= 1'b0;
              if (!walks_done[2]) begin
                walks_done <= walks_done + 3'd1;
              end
            end
          end
        end

        // The standby page is read only after the copy that follows a swap has ended.
        GEN_START: begin
          if (!copy_busy) begin
            step    <= READ_ACTIVE;
            issue_t <= '0;
          end
        end

        READ_ACTIVE: begin
          if (gen_done) begin
            step <= READ_STANDBY;
          end
        end

        READ_STANDBY: begin
          if (gen_done) begin
            step       <= GEN_SLOTS;
            beat       <= '0;
            issue_lane <= '0;
            issue_slot <= {4'd0, issue_t};
          end
        end

        GEN_SLOTS: begin
          if (advance) begin
            issue_lane <= issue_lane + 4'd1;
            issue_slot <= issue_slot + 8'd12;
          end
          if (slots_done && write_word) begin
            step <= WRITE_WORD;
          end
        end

        default: begin
        end
      endcase

      // NEXT WORD OR NEXT PASS
      if (word_done) begin
        if (!pass_end) begin
          step    <= READ_ACTIVE;
          issue_t <= issue_t + 4'd1;
        end else if (!pass_write) begin
          step       <= GEN_START;
          pass_write <= 1'b1;
        end else begin
          step <= IDLE;
        end
      end
    end
  end

  assign warm           = walks_done[2];
  assign ptr_sweep_done = step != SWEEP;

  // LANE READS
  assign active_lanes  = {32'd0, entry_active};
  assign standby_lanes = {32'd0, entry_standby};
  assign cap_lanes     = {32'd0, cap_q};

  // MAP PORT
  // A request stays up until its done pulse, and the next one follows a clock later. A taken
  // writing pass writes each decided word whole into the page that the swap will make active.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_req    <= 1'b0;
      gen_write  <= 1'b0;
      gen_active <= 1'b0;
      gen_t      <= '0;
    end else if (gen_done) begin
      gen_req <= 1'b0;
    end else if (request_step && !gen_req && !abort) begin
      gen_req    <= 1'b1;
      gen_write  <= step == WRITE_WORD;
      gen_active <= step == READ_ACTIVE;
      gen_t      <= issue_t;
    end
  end

  assign gen_wdata = entry_standby;

  // WALK TAILS AND RESET RELEASE
  // Each walk gate stays open for one clock after its step, because that clock still clears the
  // walk's valid bits. Every gate of the engine also stays open until the clock after reset, so
  // that a simulation that starts in reset, with no falling edge of rst_n, still loads the reset
  // values. A flop rather than rst_n itself keeps the reset tree off the gates' enables.
  logic interpreter_tail;
  logic generator_tail;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interpreter_tail <= 1'b0;
      generator_tail   <= 1'b0;
      released         <= 1'b0;
    end else begin
      interpreter_tail <= step == INTERP;
      generator_tail   <= step == GEN_SLOTS;
      released         <= 1'b1;
    end
  end

  // INTERPRETER PIPELINE
  logic       ip_valid;
  logic [7:0] ip_slot;
  logic [3:0] ip_lane;
  logic [7:0] h1_byte;
  logic       interp_valid;
  logic [7:0] interp_slot;
  logic [30:0] interp_state;
  logic       interpreter_clk;

  xc_clock_gate u_interpreter_gate (
    .clk         (clk),
    .enable      ((step == INTERP) | interpreter_tail | ~released),
    .test_enable (scan_en),
    .gated_clk   (interpreter_clk)
  );

  always_ff @(posedge interpreter_clk or negedge rst_n) begin
    if (!rst_n) begin
      ip_valid <= 1'b0;
      ip_slot  <= '0;
      ip_lane  <= '0;
      h1_byte  <= '0;
    end else begin
      if (step != INTERP) begin
        ip_valid <= 1'b0;
      end else if (advance) begin
        ip_valid <= interp_issue;
        ip_slot  <= issue_slot;
        ip_lane  <= issue_lane;
      end
      // H1 is in the capture register in the first clock of the beat, H2 in the second.
      if (step == INTERP && !phase) begin
        h1_byte <= cap_lanes[ip_lane];
      end
    end
  end

  xc_ptr_interp u_interp (
    .clk       (interpreter_clk),
    .rst_n     (rst_n),
    .advance   (advance & (step == INTERP)),
    .flush     (step != INTERP),
    .in_valid  (ip_valid),
    .in_slot   (ip_slot),
    .in_h1     (h1_byte),
    .in_h2     (cap_lanes[ip_lane]),
    .in_state  (istate_q),
    .out_valid (interp_valid),
    .out_slot  (interp_slot),
    .out_state (interp_state)
  );

  // WALK BROADCAST
  logic [9:0] j1_group;

  xc_j1_position u_j1 (
    .pointer (interp_state[11:2]),
    .group   (j1_group)
  );

  always_ff @(posedge interpreter_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid    <= 1'b0;
      walk_slot     <= '0;
      walk_state    <= '0;
      walk_ptr      <= '0;
      walk_j1_group <= '0;
    end else begin
      walk_valid <= advance & (step == INTERP) & interp_valid;
      if (advance && step == INTERP && interp_valid) begin
        walk_slot     <= interp_slot;
        walk_state    <= interp_state[1:0];
        walk_ptr      <= interp_state[11:2];
        walk_j1_group <= j1_group;
      end
    end
  end

  // GENERATOR PIPELINE
  // A beat reads the new source's state, then the old source's state and the slot's NDF age.
  logic       g1_valid;
  logic [3:0] g1_lane;
  logic [7:0] g1_slot;
  logic [7:0] g1_active;
  logic [7:0] g1_standby;
  logic       g1_armed;
  logic       g1_ready;
  logic [1:0] new_state;
  logic [9:0] new_pointer;
  logic [1:0] new_age;
  logic       generator_clk;

  assign query_slot = issue_slot;

  xc_clock_gate u_generator_gate (
    .clk         (clk),
    .enable      ((step == GEN_SLOTS) | generator_tail | ~released),
    .test_enable (scan_en),
    .gated_clk   (generator_clk)
  );

  always_ff @(posedge generator_clk or negedge rst_n) begin
    if (!rst_n) begin
      g1_valid    <= 1'b0;
      g1_lane     <= '0;
      g1_slot     <= '0;
      g1_active   <= '0;
      g1_standby  <= '0;
      g1_armed    <= 1'b0;
      g1_ready    <= 1'b0;
      new_state   <= '0;
      new_pointer <= '0;
      new_age     <= '0;
    end else begin
      if (step != GEN_SLOTS) begin
        g1_valid <= 1'b0;
      end else if (advance) begin
        g1_valid   <= gen_issue;
        g1_lane    <= issue_lane;
        g1_slot    <= issue_slot;
        g1_active  <= active_lanes[issue_lane];
        g1_standby <= standby_lanes[issue_lane];
        g1_armed   <= query_armed;
        g1_ready   <= query_ready;
      end
      if (step == GEN_SLOTS && !phase) begin
        new_state   <= istate_q[1:0];
        new_pointer <= istate_q[11:2];
        new_age     <= istate_q[30:29];
      end
    end
  end

  logic       changed;
  logic       eligible;
  logic       moves;
  logic       insert_ndf;
  logic       write_back;
  logic [7:0] next_code;
  logic [1:0] next_ndf_age;

  xc_ptr_gen u_gen (
    .commit_taken  (pass_write & taken),
    .active_code   (g1_active),
    .standby_code  (g1_standby),
    .new_state     (new_state),
    .new_pointer   (new_pointer),
    .new_age       (new_age),
    .old_state     (istate_q[1:0]),
    .old_pointer   (istate_q[11:2]),
    .old_age       (istate_q[30:29]),
    .ndf_age       (ndf_age_read),
    .session_armed (g1_armed),
    .session_ready (g1_ready),
    .changed       (changed),
    .eligible      (eligible),
    .moves         (moves),
    .insert_ndf    (insert_ndf),
    .write_back    (write_back),
    .next_code     (next_code),
    .next_ndf_age  (next_ndf_age)
  );

  logic        decide;
  logic        gd_valid;
  logic [3:0]  gd_lane;
  logic [7:0]  gd_slot;
  logic        gd_ndf;
  logic [9:0]  gd_pointer;
  logic [1:0]  gd_ndf_age;
  logic [4:0]  enable_acc;                     // enables of the RAM's lanes 0 to 4
  logic        lane_ram;
  logic [2:0]  lane_byte;
  logic [7:0]  lane_enable;
  logic        insert_read;
  logic        insert_write;
  logic [7:0]  h_byte;

  assign decide = advance & (step == GEN_SLOTS) & g1_valid;

  always_ff @(posedge generator_clk or negedge rst_n) begin
    if (!rst_n) begin
      gd_valid   <= 1'b0;
      gd_lane    <= '0;
      gd_slot    <= '0;
      gd_ndf     <= 1'b0;
      gd_pointer <= '0;
      gd_ndf_age <= '0;
      enable_acc <= '0;
    end else begin
      if (step != GEN_SLOTS) begin
        gd_valid <= 1'b0;
      end else if (advance) begin
        gd_valid   <= g1_valid;
        gd_lane    <= g1_lane;
        gd_slot    <= g1_slot;
        gd_ndf     <= insert_ndf;
        gd_pointer <= new_pointer;
        gd_ndf_age <= next_ndf_age;
      end
      if (advance && gd_valid && gd_lane != 4'd5 && gd_lane != 4'd11) begin
        enable_acc[lane_byte] <= gd_ndf;
      end
    end
  end

  // ENTRY BUFFER
  // In a taken writing pass a slot that stays behind gets its active entry, and a move onto a LOP
  // source gets code 255. The standby page itself keeps the entries that software wrote.
  logic active_clk;
  logic standby_clk;

  xc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (((step == READ_ACTIVE) & gen_done) | ~released),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_active <= '0;
    end else if (step == READ_ACTIVE && gen_done) begin
      entry_active <= gen_rdata;
    end
  end

  xc_clock_gate u_standby_gate (
    .clk         (clk),
    .enable      (((step == READ_STANDBY) & gen_done) | decide | ~released),
    .test_enable (scan_en),
    .gated_clk   (standby_clk)
  );

  always_ff @(posedge standby_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_standby <= '0;
    end else begin
      if (step == READ_STANDBY && gen_done) begin
        entry_standby <= gen_rdata;
      end
      if (decide && write_back) begin
        entry_standby[g1_lane] <= next_code;
      end
    end
  end

  // COMMIT DECISION
  // The request is sampled when the deciding pass starts. The writing pass repeats the same reads
  // and acts on the decision. A writing pass overwrites the page, insert words and counts of any
  // commit taken earlier for the same boundary, so that commit is dropped when the pass starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      seen          <= 1'b0;
      all_ok        <= 1'b0;
      taken         <= 1'b0;
      partial       <= 1'b0;
      commit_take   <= 1'b0;
      frames_waited <= '0;
      swap_parity   <= 1'b0;
    end else begin
      if (page_swapped) begin
        swap_parity <= ~swap_parity;
        pending     <= 1'b0;
        seen        <= 1'b0;
        commit_take <= 1'b0;
      end else if (commit_request) begin
        pending       <= 1'b1;
        frames_waited <= '0;
      end

      if (step == GEN_START && !copy_busy && !pass_write && !abort) begin
        seen   <= pending;
        all_ok <= 1'b1;
      end

      if (decide && !pass_write && changed && !eligible) begin
        all_ok <= 1'b0;
      end

      if (decide_end) begin
        taken   <= seen & warm & (all_ok | timeout);
        partial <= ~all_ok;
      end

      if (write_start) begin
        commit_take <= 1'b0;
      end

      if (write_end) begin
        commit_take <= taken;
        if (seen && !taken && frames_waited != 8'd255) begin
          frames_waited <= frames_waited + 8'd1;
        end
      end
    end
  end

  assign commit_pending = pending;

  // COMMIT COUNTERS
  logic [7:0] count_sessions;
  logic [7:0] count_slots;
  logic [7:0] count_ndf;
  logic       counter_clk;

  xc_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      ((step == GEN_START) | (step == GEN_SLOTS) | page_swapped | commit_done |
                  commit_partial | ~released),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_sessions      <= '0;
      count_slots         <= '0;
      count_ndf           <= '0;
      last_sessions_moved <= '0;
      last_slots_changed  <= '0;
      last_ndf_count      <= '0;
      commit_done         <= 1'b0;
      commit_partial      <= 1'b0;
    end else begin
      if (step == GEN_START && pass_write) begin
        count_sessions <= '0;
        count_slots    <= '0;
        count_ndf      <= '0;
      end else if (decide) begin
        count_sessions <= count_sessions + 8'(moves & g1_armed);
        count_slots    <= count_slots + 8'(moves);
        count_ndf      <= count_ndf + 8'(insert_ndf);
      end

      commit_done    <= page_swapped & commit_take;
      commit_partial <= page_swapped & commit_take & partial;
      if (page_swapped && commit_take) begin
        last_sessions_moved <= count_sessions;
        last_slots_changed  <= count_slots;
        last_ndf_count      <= count_ndf;
      end
    end
  end

  // SESSION BROADCAST
  always_ff @(posedge generator_clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_slot_valid <= 1'b0;
      gen_slot       <= '0;
      gen_moves      <= 1'b0;
    end else begin
      gen_slot_valid <= decide & pass_write & taken;
      if (decide) begin
        gen_slot  <= g1_slot;
        gen_moves <= moves;
      end
    end
  end

  // POINTER READ PORT
  // Served between walks only. The read data are taken from the state RAM's output register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptr_read <= 1'b0;
      ptr_done <= 1'b0;
    end else begin
      ptr_read <= ptr_issue;
      ptr_done <= ptr_read;
    end
  end

  assign ptr_rdata = {istate_q[30:29], istate_q[11:2], istate_q[1:0]};

  // CAPTURE RAMS
  // Written in ingress groups 270 and 271 straight from I2, read by the interpreter walk.
  logic capture_write;

  always_comb begin
    capture_write = aligned & i2_valid & ((i2_group == H1_GROUP) | (i2_group == H2_GROUP));
    cap_enable    = capture_write | interp_issue;
    cap_write     = capture_write;
    cap_address   = capture_write ? {1'b0, i2_group[0], i2_t} : {1'b0, phase, issue_t};
    for (int r = 0; r < 2; r++) begin
      cap_write_data[r] = {16'd0, i2_data[6*r +: 6]};
    end
  end

  xc_ram_64x64 u_cap0 (
    .clk         (clk),
    .enable      (cap_enable),
    .write       (cap_write),
    .address     (cap_address),
    .write_data  (cap_write_data[0]),
    .byte_enable (8'h3F),
    .read_data   (cap_read_data[0])
  );

  xc_ram_64x64 u_cap1 (
    .clk         (clk),
    .enable      (cap_enable),
    .write       (cap_write),
    .address     (cap_address),
    .write_data  (cap_write_data[1]),
    .byte_enable (8'h3F),
    .read_data   (cap_read_data[1])
  );

  // EGRESS H GROUPS
  // The egress group in X is the last whole ingress group, which the hold bank holds. Its number
  // and frame are taken when I1 holds slot 11 of a group, so a sys_frame at t = 0 of the next
  // group does not move them.
  logic egress_h1;
  logic egress_h2;
  logic egress_parity;
  logic insert_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_h1     <= 1'b0;
      egress_h2     <= 1'b0;
      egress_parity <= 1'b0;
    end else if (i1_valid && i1_t == 4'd11) begin
      egress_h1     <= insert_frame & (i1_group == H1_GROUP);
      egress_h2     <= insert_frame & (i1_group == H2_GROUP);
      egress_parity <= i1_parity;
    end
  end

  // INSERT RAMS
  // Read one clock ahead of the X register in egress groups 270 and 271 of the frame after a
  // taken commit. The generator writes the half of the next frame's parity.
  always_comb begin
    insert_read  = i1_valid & (egress_h1 | egress_h2);
    insert_write = (step == GEN_SLOTS) & pass_write & gd_valid;
    h_byte       = phase ? gd_pointer[7:0] : {4'b1001, 2'b00, gd_pointer[9:8]};
    lane_ram     = gd_lane >= 4'd6;
    lane_byte    = 3'(lane_ram ? gd_lane - 4'd6 : gd_lane);
    lane_enable  = 8'd1 << lane_byte;
    if (lane_byte == 3'd5) begin
      lane_enable[6] = 1'b1;
    end

    ins_enable      = '0;
    ins_write       = 1'b0;
    ins_address     = '0;
    ins_write_data  = '0;
    ins_byte_enable = '0;
    if (step == SWEEP) begin
      ins_enable      = 2'b11;
      ins_write       = 1'b1;
      ins_address     = sweep_address[5:0];
      ins_byte_enable = {8'hFF, 8'hFF};
    end else if (insert_read) begin
      ins_enable  = 2'b11;
      ins_address = {egress_parity, egress_h2, i1_t};
    end else if (insert_write) begin
      ins_enable[lane_ram] = 1'b1;
      ins_write            = 1'b1;
      ins_address          = {~i2_parity, phase, issue_t};
      ins_write_data       = {8'd0, 2'b00, gd_ndf, enable_acc, {6{h_byte}}};
      ins_byte_enable[lane_ram] = lane_enable;
    end
  end

  xc_ram_64x64 u_ins0 (
    .clk         (clk),
    .enable      (ins_enable[0]),
    .write       (ins_write),
    .address     (ins_address),
    .write_data  (ins_write_data),
    .byte_enable (ins_byte_enable[0]),
    .read_data   (ins_read_data[0])
  );

  xc_ram_64x64 u_ins1 (
    .clk         (clk),
    .enable      (ins_enable[1]),
    .write       (ins_write),
    .address     (ins_address),
    .write_data  (ins_write_data),
    .byte_enable (ins_byte_enable[1]),
    .read_data   (ins_read_data[1])
  );

  // STATE RAMS
  // Every read is used within a clock of its output register loading, so nothing depends on the
  // RAM holding its read data. Reads and writes take alternate clocks of a beat.
  //
  // A generator state word holds the NDF age in [19:18], a hold flag in [20] and in [21] the swap
  // parity after its commit. The NDF is sent only after the page swap, so an age of 0 that a
  // taken commit writes is held, and read as 3 until that swap is made: a slot that takes an NDF
  // was eligible, with an age of 3. A walk after a cut that stopped the commit, or a second walk
  // before the same boundary, then decides as if no NDF had been prepared. Every writing pass
  // that runs to its end writes all 144 words, so no held word waits across a later swap.
  always_comb begin
    istate_enable     = 1'b0;
    istate_write      = 1'b0;
    istate_address    = '0;
    istate_write_data = '0;
    case (step)
      SWEEP: begin
        istate_enable     = 1'b1;
        istate_write      = 1'b1;
        istate_address    = sweep_address;
        istate_write_data = ISTATE_RESET;
      end
      IDLE: begin
        istate_enable  = ptr_issue;
        istate_address = ptr_slot;
      end
      INTERP: begin
        if (phase) begin
          istate_enable  = interp_issue;
          istate_address = issue_slot;
        end else begin
          istate_enable     = interp_valid;
          istate_write      = 1'b1;
          istate_address    = interp_slot;
          istate_write_data = {1'b0, interp_state};
        end
      end
      GEN_SLOTS: begin
        istate_enable  = gen_issue;
        istate_address = phase ? active_lanes[issue_lane] : standby_lanes[issue_lane];
      end
      default: begin
      end
    endcase

    gstate_enable     = 1'b0;
    gstate_write      = 1'b0;
    gstate_address    = '0;
    gstate_write_data = '0;
    if (step == SWEEP) begin
      gstate_enable     = 1'b1;
      gstate_write      = 1'b1;
      gstate_address    = sweep_address;
      gstate_write_data = GSTATE_RESET;
    end else if (step == GEN_SLOTS && phase) begin
      gstate_enable  = gen_issue;
      gstate_address = issue_slot;
    end else if (step == GEN_SLOTS) begin
      gstate_enable     = pass_write & gd_valid;
      gstate_write      = 1'b1;
      gstate_address    = gd_slot;
      gstate_write_data = {10'd0, ~swap_parity, gd_ndf, gd_ndf_age, 18'd0};
    end
  end

  xc_ram_256x32 u_istate (
    .clk         (clk),
    .enable      (istate_enable),
    .write       (istate_write),
    .address     (istate_address),
    .write_data  (istate_write_data),
    .byte_enable (4'hF),
    .read_data   (istate_read_data)
  );

  xc_ram_256x32 u_gstate (
    .clk         (clk),
    .enable      (gstate_enable),
    .write       (gstate_write),
    .address     (gstate_address),
    .write_data  (gstate_write_data),
    .byte_enable (4'hF),
    .read_data   (gstate_read_data)
  );

  assign ndf_age_read = (ndf_hold_q[0] && ndf_hold_q[1] != swap_parity) ? 2'd3 : ndf_age_q;

  // RAM OUTPUT REGISTERS
  // Loaded straight from the pins, and valid in the clock after a read. A RAM's outputs change
  // only after a clock in which it was enabled, so its register loads only in the clock after
  // one, from a registered copy of the enable.
  logic       capture_access;
  logic       istate_access;
  logic [1:0] insert_access;
  logic       capture_clk;
  logic       istate_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_access <= 1'b0;
      istate_access  <= 1'b0;
      insert_access  <= '0;
      ndf_age_q      <= '0;
      ndf_hold_q     <= '0;
    end else begin
      capture_access <= cap_enable;
      istate_access  <= istate_enable;
      insert_access  <= ins_enable;
      ndf_age_q      <= gstate_read_data[19:18];
      ndf_hold_q     <= gstate_read_data[21:20];
    end
  end

  xc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_access | ~released),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_q <= '0;
    end else begin
      cap_q <= {cap_read_data[1][47:0], cap_read_data[0][47:0]};
    end
  end

  xc_clock_gate u_istate_gate (
    .clk         (clk),
    .enable      (istate_access | ~released),
    .test_enable (scan_en),
    .gated_clk   (istate_clk)
  );

  always_ff @(posedge istate_clk or negedge rst_n) begin
    if (!rst_n) begin
      istate_q <= '0;
    end else begin
      istate_q <= istate_read_data[30:0];
    end
  end

  // One gate per insert RAM, as the generator writes one RAM at a time.
  for (genvar r = 0; r < 2; r++) begin : g_insert_output
    logic            insert_clk;
    logic [5:0][7:0] q_byte;
    logic [5:0]      q_en;

    xc_clock_gate u_insert_gate (
      .clk         (clk),
      .enable      (insert_access[r] | ~released),
      .test_enable (scan_en),
      .gated_clk   (insert_clk)
    );

    always_ff @(posedge insert_clk or negedge rst_n) begin
      if (!rst_n) begin
        q_byte <= '0;
        q_en   <= '0;
      end else begin
        q_byte <= ins_read_data[r][47:0];
        q_en   <= ins_read_data[r][53:48];
      end
    end

    assign ins_q_byte[6*r +: 6] = q_byte;
    assign ins_q_en[6*r +: 6]   = q_en;
  end

  // INSERTION
  // Enabled for the egress frame that follows a taken commit. The flag for the byte in X is loaded
  // with X from the read of the clock before, and the insert register keeps the word that was read
  // for it.
  logic insert_issued;
  logic insert_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_frame  <= 1'b0;
      insert_issued <= 1'b0;
      insert_active <= 1'b0;
    end else begin
      if (page_swapped) begin
        insert_frame <= 1'b1;
      end else if (i1_frame) begin
        insert_frame <= 1'b0;
      end
      insert_issued <= insert_read;
      if (i2_valid) begin
        insert_active <= insert_issued;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 12; l++) begin
      ins_en[l]   = insert_active & ins_q_en[l];
      ins_byte[l] = ins_en[l] ? ins_q_byte[l] : 8'd0;
    end
  end

endmodule
