// Register file with the sequencing of map, session and pointer accesses.
module xc_regs #(
  parameter int SESSIONS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // REQUEST FROM THE CROSSING
  input  logic                     core_req,
  input  logic                     core_write,
  input  logic [11:0]              core_addr,   // held until core_done
  input  logic [8:0]               core_wdata,  // held until core_done
  output logic                     core_done,
  output logic [31:0]              core_rdata,  // held until the next core_done
  output logic                     core_error,
  output logic                     regs_busy,

  // MAP PORT
  output logic                     acc_req,
  output logic                     acc_write,
  output logic                     acc_active,
  output logic [7:0]               acc_slot,
  output logic [7:0]               acc_wdata,
  input  logic                     acc_done,
  input  logic                     acc_error,
  input  logic [7:0]               acc_rdata,

  // POINTER PORT
  output logic                     ptr_req,
  output logic [7:0]               ptr_slot,
  input  logic                     ptr_done,
  input  logic [13:0]              ptr_rdata,

  // COMMIT
  output logic                     commit_request,
  output logic [7:0]               commit_timeout,
  input  logic                     commit_pending,
  input  logic                     active_page,
  input  logic [7:0]               frames_waited,
  input  logic                     commit_done,
  input  logic                     commit_partial,
  input  logic [7:0]               last_sessions_moved,
  input  logic [7:0]               last_slots_changed,
  input  logic [7:0]               last_ndf_count,

  // STATUS
  input  logic                     aligned,
  input  logic                     map_sweep_done,
  input  logic                     ptr_sweep_done,
  input  logic                     warm,
  output logic                     irq,

  // SESSIONS
  output logic [SESSIONS-1:0]      arm_write,
  output logic                     arm_value,
  output logic [7:0]               arm_slot,
  output logic [7:0]               arm_copy_a,
  output logic [7:0]               arm_copy_b,
  output logic                     sb_write,
  output logic [7:0]               sb_slot,
  output logic [7:0]               sb_value,
  input  logic [SESSIONS-1:0][7:0] session_slot,
  input  logic [SESSIONS-1:0]      session_armed,
  input  logic [SESSIONS-1:0]      session_ready,
  input  logic [SESSIONS-1:0]      session_ready_event,
  input  logic [SESSIONS-1:0][1:0] session_count,
  input  logic [SESSIONS-1:0]      session_moved,
  input  logic [SESSIONS-1:0]      session_copies_valid,
  input  logic [SESSIONS-1:0][7:0] session_copy_a,
  input  logic [SESSIONS-1:0][7:0] session_copy_b
);

  localparam logic [15:0] BLOCK_ID      = 16'h5843;
  localparam logic [15:0] VERSION       = 16'h0103;
  localparam logic [7:0]  SLOTS         = 8'd144;
  localparam logic [7:0]  TIMEOUT_RESET = 8'd16;

  // Control register word offsets
  localparam logic [5:0] REG_ID          = 6'd0;
  localparam logic [5:0] REG_CONFIG      = 6'd1;
  localparam logic [5:0] REG_COMMIT      = 6'd2;
  localparam logic [5:0] REG_TIMEOUT     = 6'd3;
  localparam logic [5:0] REG_STATUS      = 6'd4;
  localparam logic [5:0] REG_IRQ_ENABLE  = 6'd5;
  localparam logic [5:0] REG_LAST_COMMIT = 6'd6;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    MAP,
    ARM_ACTIVE,
    ARM_GAP,
    ARM_STANDBY,
    ARM_SET,
    POINTER
  } state_t;

  state_t      state;
  state_t      decode_next;
  logic [7:0]  timeout_q;
  logic [2:0]  irq_enable;
  logic [2:0]  status_sticky;
  logic        any_ready;
  logic        armed_waiting;
  logic        all_ready;
  logic [7:0]  copy_a_q;
  logic [7:0]  copy_b_q;

  logic        word_aligned;
  logic [5:0]  word_index;
  logic [7:0]  slot_index;
  logic        slot_valid;
  logic        control_hit;
  logic        control_writable;
  logic [31:0] control_rdata;
  logic        session_hit;
  logic [31:0] session_rdata;
  logic        arm_request;

  logic        decode_error;
  logic [31:0] decode_rdata;
  logic        write_commit;
  logic        write_timeout;
  logic        write_status;
  logic        write_irq_enable;

  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;

  // ADDRESS DECODE
  always_comb begin
    word_aligned = core_addr[1:0] == 2'b00;
    word_index   = core_addr[7:2];
    slot_index   = core_addr[9:2];
    slot_valid   = slot_index < SLOTS;
    control_hit  = word_aligned & (core_addr[11:8] == 4'h0) & (word_index <= REG_LAST_COMMIT);
    session_hit  = word_aligned & (core_addr[11:8] == 4'h1) & (word_index < 6'(SESSIONS));
    arm_request  = core_wdata[8];
  end

  // VERSION
  logic [15:0] version;

  for (genvar b = 0; b < 16; b++) begin : g_version
    xc_revision_bit u_bit (
      .level (VERSION[b]),
      .value (version[b])
    );
  end

  // READY SUMMARY
  // A session is ready only while it is armed, so a ready session also stands for an armed one.
  always_comb begin
    any_ready     = |session_ready;
    armed_waiting = |(session_armed & ~session_ready);
    all_ready     = any_ready & ~armed_waiting;
  end

  // CONTROL REGISTER READ
  always_comb begin
    control_writable = 1'b0;
    control_rdata    = '0;
    case (word_index)
      REG_ID: begin
        control_rdata = {BLOCK_ID, version};
      end
      REG_CONFIG: begin
        control_rdata[7:0] = 8'(SESSIONS);
      end
      REG_COMMIT: begin
        control_writable    = 1'b1;
        control_rdata[0]    = commit_pending;
        control_rdata[1]    = active_page;
        control_rdata[15:8] = frames_waited;
      end
      REG_TIMEOUT: begin
        control_writable   = 1'b1;
        control_rdata[7:0] = timeout_q;
      end
      REG_STATUS: begin
        control_writable   = 1'b1;
        control_rdata[2:0] = status_sticky;
        control_rdata[3]   = all_ready;
        control_rdata[8]   = aligned;
        control_rdata[9]   = map_sweep_done & ptr_sweep_done;
        control_rdata[10]  = warm;
      end
      REG_IRQ_ENABLE: begin
        control_writable   = 1'b1;
        control_rdata[2:0] = irq_enable;
      end
      default: begin
        control_rdata[7:0]   = last_sessions_moved;
        control_rdata[15:8]  = last_slots_changed;
        control_rdata[23:16] = last_ndf_count;
      end
    endcase
  end

  // SESSION READ
  always_comb begin
    session_rdata = '0;
    for (int n = 0; n < SESSIONS; n++) begin
      if (word_index == 6'(n)) begin
        session_rdata[7:0]   = session_slot[n];
        session_rdata[8]     = session_armed[n];
        session_rdata[9]     = session_ready[n];
        session_rdata[11:10] = session_count[n];
        session_rdata[12]    = session_moved[n];
        session_rdata[13]    = session_copies_valid[n];
        session_rdata[23:16] = session_copy_a[n];
        session_rdata[31:24] = session_copy_b[n];
      end
    end
  end

  // ACCESS DECISION
  // Taken in DECODE. Accesses that finish there go back to IDLE, the others to their sequence.
  always_comb begin
    decode_next      = IDLE;
    decode_error     = 1'b0;
    decode_rdata     = '0;
    write_commit     = 1'b0;
    write_timeout    = 1'b0;
    write_status     = 1'b0;
    write_irq_enable = 1'b0;
    if (control_hit) begin
      if (!core_write) begin
        decode_rdata = control_rdata;
      end else if (!control_writable) begin
        decode_error = 1'b1;
      end else begin
        case (word_index)
          REG_COMMIT: begin
            decode_error = core_wdata[0] & commit_pending;
            write_commit = core_wdata[0] & ~commit_pending;
          end
          REG_TIMEOUT: begin
            write_timeout = 1'b1;
          end
          REG_STATUS: begin
            write_status = 1'b1;
          end
          default: begin
            write_irq_enable = 1'b1;
          end
        endcase
      end
    end else if (session_hit) begin
      if (!core_write) begin
        decode_rdata = session_rdata;
      end else if (commit_pending || (arm_request && core_wdata[7:0] >= SLOTS)) begin
        decode_error = 1'b1;
      end else begin
        decode_next = arm_request ? ARM_ACTIVE : ARM_SET;
      end
    end else if (word_aligned && slot_valid && core_addr[11:10] == 2'b01) begin
      // MAP_STANDBY
      if (core_write && commit_pending) begin
        decode_error = 1'b1;
      end else begin
        decode_next = MAP;
      end
    end else if (word_aligned && slot_valid && core_addr[11:10] == 2'b10 && !core_write) begin
      decode_next = MAP;
    end else if (word_aligned && slot_valid && core_addr[11:10] == 2'b11 && !core_write) begin
      decode_next = POINTER;
    end else begin
      decode_error = 1'b1;
    end
  end

  // COMPLETION
  always_comb begin
    finish       = 1'b0;
    finish_error = 1'b0;
    finish_rdata = '0;
    case (state)
      DECODE: begin
        finish       = decode_next == IDLE;
        finish_error = decode_error;
        finish_rdata = decode_rdata;
      end
      MAP: begin
        finish       = acc_done;
        finish_error = acc_error;
        if (!core_write && !acc_error) begin
          finish_rdata[7:0] = acc_rdata;
        end
      end
      ARM_ACTIVE, ARM_STANDBY: begin
        finish       = acc_done & acc_error;
        finish_error = 1'b1;
      end
      ARM_SET: begin
        finish = 1'b1;
      end
      POINTER: begin
        finish             = ptr_done;
        finish_rdata[13:0] = ptr_rdata;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (core_req) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= decode_next;
        end
        ARM_ACTIVE: begin
          if (acc_done) begin
            state <= acc_error ? IDLE : ARM_GAP;
          end
        end
        // One clock with the request low, so the map port sees two separate reads.
        ARM_GAP: begin
          state <= ARM_STANDBY;
        end
        ARM_STANDBY: begin
          if (acc_done) begin
            state <= acc_error ? IDLE : ARM_SET;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign regs_busy = state != IDLE;

  // The error flag resets to 1. A response that pclk takes across a core reset, while its
  // synchronized acknowledge is still high, then reads as an error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_done  <= 1'b0;
      core_error <= 1'b1;
      core_rdata <= '0;
    end else begin
      core_done <= finish;
      if (finish) begin
        core_error <= finish_error;
        core_rdata <= finish_error ? '0 : finish_rdata;
      end
    end
  end

  // MAP AND POINTER PORTS
  always_comb begin
    acc_req    = (state == MAP) | (state == ARM_ACTIVE) | (state == ARM_STANDBY);
    acc_write  = (state == MAP) & core_write;
    acc_active = (state == MAP) ? core_addr[11] : (state == ARM_ACTIVE);
    acc_slot   = (state == MAP) ? slot_index : core_wdata[7:0];
    acc_wdata  = core_wdata[7:0];
    ptr_req    = state == POINTER;
    ptr_slot   = slot_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_a_q <= '0;
      copy_b_q <= '0;
    end else begin
      if (state == ARM_ACTIVE && acc_done) begin
        copy_a_q <= acc_rdata;
      end
      if (state == ARM_STANDBY && acc_done) begin
        copy_b_q <= acc_rdata;
      end
    end
  end

  // SESSION WRITES AND STANDBY SNOOP
  always_comb begin
    for (int n = 0; n < SESSIONS; n++) begin
      arm_write[n] = (state == ARM_SET) & (word_index == 6'(n));
    end
    arm_value  = arm_request;
    arm_slot   = core_wdata[7:0];
    arm_copy_a = copy_a_q;
    arm_copy_b = copy_b_q;
    sb_slot    = slot_index;
    sb_value   = core_wdata[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_write <= 1'b0;
    end else begin
      sb_write <= (state == MAP) & acc_done & ~acc_error & core_write;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_q  <= TIMEOUT_RESET;
      irq_enable <= '0;
    end else if (state == DECODE) begin
      if (write_timeout) begin
        timeout_q <= core_wdata[7:0];
      end
      if (write_irq_enable) begin
        irq_enable <= core_wdata[2:0];
      end
    end
  end

  assign commit_timeout = timeout_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
    end else begin
      commit_request <= (state == DECODE) & write_commit;
    end
  end

  // A commit event in the same clock as a write-one-to-clear keeps its bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (state == DECODE && write_status && core_wdata[b]) begin
          status_sticky[b] <= 1'b0;
        end
      end
      if (commit_done) begin
        status_sticky[0] <= 1'b1;
      end
      if (commit_partial) begin
        status_sticky[1] <= 1'b1;
      end
      if (|session_ready_event) begin
        status_sticky[2] <= 1'b1;
      end
    end
  end

  // The interrupt level is a flop because it crosses into pclk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status_sticky & irq_enable);
    end
  end

endmodule
