// Hanau-XC STS-1 time-slot interchange of three STS-48 ports.
module xc #(
  parameter int SESSIONS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        sys_frame,
  input  logic        sys_valid,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,
  input  logic [31:0] ln_e_rx_data,
  input  logic [31:0] ln_w_rx_data,
  output logic [31:0] ln_e_tx_data,
  output logic [31:0] ln_w_tx_data,
  output logic        ln_tx_frame,
  output logic        ln_tx_valid,
  input  logic [31:0] ad_rx_data,
  output logic [31:0] ad_tx_data,
  output logic        ad_tx_frame,
  output logic        ad_tx_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // RESETS
  logic core_rst_n;        // core reset, released in clk
  logic apb_rst_n;         // APB reset, released in pclk
  logic core_rst_n_pclk;   // core reset, released in pclk
  logic apb_rst_n_clk;     // APB reset, released in clk

  xc_reset_sync u_rst_core (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  xc_reset_sync u_rst_apb (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_rst_n)
  );

  xc_reset_sync u_rst_core_pclk (
    .clk         (pclk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n_pclk)
  );

  xc_reset_sync u_rst_apb_clk (
    .clk         (clk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_rst_n_clk)
  );

  // TIMING
  logic       i1_valid;
  logic       i1_frame;
  logic [3:0] i1_t;
  logic [9:0] i1_group;
  logic       i1_parity;
  logic       aligned;
  logic       i2_valid;
  logic [3:0] i2_t;
  logic [9:0] i2_group;
  logic       i2_parity;
  logic       x_valid;
  logic       e1_valid;

  xc_timing u_timing (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sys_frame   (sys_frame),
    .sys_valid   (sys_valid),
    .i1_valid    (i1_valid),
    .i1_frame    (i1_frame),
    .i1_t        (i1_t),
    .i1_group    (i1_group),
    .i1_parity   (i1_parity),
    .aligned     (aligned),
    .i2_valid    (i2_valid),
    .i2_t        (i2_t),
    .i2_group    (i2_group),
    .i2_parity   (i2_parity),
    .x_valid     (x_valid),
    .e1_valid    (e1_valid),
    .ln_tx_valid (ln_tx_valid),
    .ad_tx_valid (ad_tx_valid),
    .ln_tx_frame (ln_tx_frame),
    .ad_tx_frame (ad_tx_frame)
  );

  // INGRESS
  logic [11:0][7:0] i2_data;

  xc_port_rx u_rx_e (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .rx_data (ln_e_rx_data),
    .i2_data (i2_data[3:0])
  );

  xc_port_rx u_rx_w (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .rx_data (ln_w_rx_data),
    .i2_data (i2_data[7:4])
  );

  xc_port_rx u_rx_ad (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .rx_data (ad_rx_data),
    .i2_data (i2_data[11:8])
  );

  // STORE AND CROSSBAR
  logic [143:0][7:0] hold;
  logic [11:0][7:0]  sel;
  logic [11:0][7:0]  x_data;

  xc_slot_store u_slot_store (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .i2_valid (i2_valid),
    .i2_t     (i2_t),
    .i2_data  (i2_data),
    .hold     (hold)
  );

  xc_crossbar u_crossbar (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .i2_valid (i2_valid),
    .sel      (sel),
    .hold     (hold),
    .x_data   (x_data)
  );

  // EGRESS
  logic [11:0]      ins_en;
  logic [11:0][7:0] ins_byte;

  xc_port_tx u_tx_e (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .x_valid  (x_valid),
    .e1_valid (e1_valid),
    .x_data   (x_data[3:0]),
    .ins_en   (ins_en[3:0]),
    .ins_byte (ins_byte[3:0]),
    .tx_data  (ln_e_tx_data)
  );

  xc_port_tx u_tx_w (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .x_valid  (x_valid),
    .e1_valid (e1_valid),
    .x_data   (x_data[7:4]),
    .ins_en   (ins_en[7:4]),
    .ins_byte (ins_byte[7:4]),
    .tx_data  (ln_w_tx_data)
  );

  xc_port_tx u_tx_ad (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .x_valid  (x_valid),
    .e1_valid (e1_valid),
    .x_data   (x_data[11:8]),
    .ins_en   (ins_en[11:8]),
    .ins_byte (ins_byte[11:8]),
    .tx_data  (ad_tx_data)
  );

  // MAP CONTROL
  logic             commit_take;
  logic             active_page;
  logic             page_swapped;
  logic             copy_busy;
  logic             map_sweep_done;
  logic             gen_req;
  logic             gen_write;
  logic             gen_active;
  logic [3:0]       gen_t;
  logic [11:0][7:0] gen_wdata;
  logic             gen_done;
  logic [11:0][7:0] gen_rdata;
  logic             acc_req;
  logic             acc_write;
  logic             acc_active;
  logic [7:0]       acc_slot;
  logic [7:0]       acc_wdata;
  logic             acc_done;
  logic             acc_error;
  logic [7:0]       acc_rdata;

  xc_map_ctrl u_map_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .i1_valid       (i1_valid),
    .i1_t           (i1_t),
    .i1_group       (i1_group),
    .aligned        (aligned),
    .i2_valid       (i2_valid),
    .commit_take    (commit_take),
    .sel            (sel),
    .active_page    (active_page),
    .page_swapped   (page_swapped),
    .copy_busy      (copy_busy),
    .map_sweep_done (map_sweep_done),
    .gen_req        (gen_req),
    .gen_write      (gen_write),
    .gen_active     (gen_active),
    .gen_t          (gen_t),
    .gen_wdata      (gen_wdata),
    .gen_done       (gen_done),
    .gen_rdata      (gen_rdata),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_active     (acc_active),
    .acc_slot       (acc_slot),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_error      (acc_error),
    .acc_rdata      (acc_rdata)
  );

  // POINTER ENGINE
  logic        walk_valid;
  logic [7:0]  walk_slot;
  logic [1:0]  walk_state;
  logic [9:0]  walk_ptr;
  logic [9:0]  walk_j1_group;
  logic        gen_slot_valid;
  logic [7:0]  gen_slot;
  logic        gen_moves;
  logic [7:0]  query_slot;
  logic        query_armed;
  logic        query_ready;
  logic        commit_request;
  logic [7:0]  commit_timeout;
  logic        commit_pending;
  logic [7:0]  frames_waited;
  logic        warm;
  logic        ptr_sweep_done;
  logic        commit_done;
  logic        commit_partial;
  logic [7:0]  last_sessions_moved;
  logic [7:0]  last_slots_changed;
  logic [7:0]  last_ndf_count;
  logic        ptr_req;
  logic [7:0]  ptr_slot;
  logic        ptr_done;
  logic [13:0] ptr_rdata;

  xc_ptr_engine u_ptr_engine (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .i1_valid            (i1_valid),
    .i1_frame            (i1_frame),
    .i1_t                (i1_t),
    .i1_group            (i1_group),
    .i1_parity           (i1_parity),
    .aligned             (aligned),
    .i2_valid            (i2_valid),
    .i2_t                (i2_t),
    .i2_group            (i2_group),
    .i2_parity           (i2_parity),
    .i2_data             (i2_data),
    .page_swapped        (page_swapped),
    .copy_busy           (copy_busy),
    .commit_take         (commit_take),
    .gen_req             (gen_req),
    .gen_write           (gen_write),
    .gen_active          (gen_active),
    .gen_t               (gen_t),
    .gen_wdata           (gen_wdata),
    .gen_done            (gen_done),
    .gen_rdata           (gen_rdata),
    .walk_valid          (walk_valid),
    .walk_slot           (walk_slot),
    .walk_state          (walk_state),
    .walk_ptr            (walk_ptr),
    .walk_j1_group       (walk_j1_group),
    .gen_slot_valid      (gen_slot_valid),
    .gen_slot            (gen_slot),
    .gen_moves           (gen_moves),
    .query_slot          (query_slot),
    .query_armed         (query_armed),
    .query_ready         (query_ready),
    .commit_request      (commit_request),
    .commit_timeout      (commit_timeout),
    .commit_pending      (commit_pending),
    .frames_waited       (frames_waited),
    .warm                (warm),
    .ptr_sweep_done      (ptr_sweep_done),
    .commit_done         (commit_done),
    .commit_partial      (commit_partial),
    .last_sessions_moved (last_sessions_moved),
    .last_slots_changed  (last_slots_changed),
    .last_ndf_count      (last_ndf_count),
    .ptr_req             (ptr_req),
    .ptr_slot            (ptr_slot),
    .ptr_done            (ptr_done),
    .ptr_rdata           (ptr_rdata),
    .ins_en              (ins_en),
    .ins_byte            (ins_byte)
  );

  // SESSIONS
  logic [SESSIONS-1:0]      arm_write;
  logic                     arm_value;
  logic [7:0]               arm_slot;
  logic [7:0]               arm_copy_a;
  logic [7:0]               arm_copy_b;
  logic                     sb_write;
  logic [7:0]               sb_slot;
  logic [7:0]               sb_value;
  logic [SESSIONS-1:0][7:0] session_slot;
  logic [SESSIONS-1:0]      session_armed;
  logic [SESSIONS-1:0]      session_ready;
  logic [SESSIONS-1:0]      session_ready_event;
  logic [SESSIONS-1:0][1:0] session_count;
  logic [SESSIONS-1:0]      session_moved;
  logic [SESSIONS-1:0]      session_copies_valid;
  logic [SESSIONS-1:0][7:0] session_copy_a;
  logic [SESSIONS-1:0][7:0] session_copy_b;

  for (genvar n = 0; n < SESSIONS; n++) begin : u_session
    xc_session u_unit (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .arm_write      (arm_write[n]),
      .arm_value      (arm_value),
      .arm_slot       (arm_slot),
      .arm_copy_a     (arm_copy_a),
      .arm_copy_b     (arm_copy_b),
      .sb_write       (sb_write),
      .sb_slot        (sb_slot),
      .sb_value       (sb_value),
      .walk_valid     (walk_valid),
      .walk_slot      (walk_slot),
      .walk_state     (walk_state),
      .walk_ptr       (walk_ptr),
      .walk_j1_group  (walk_j1_group),
      .i2_valid       (i2_valid),
      .i2_t           (i2_t),
      .i2_group       (i2_group),
      .i2_data        (i2_data),
      .gen_slot_valid (gen_slot_valid),
      .gen_slot       (gen_slot),
      .gen_moves      (gen_moves),
      .commit_done    (commit_done),
      .slot           (session_slot[n]),
      .armed          (session_armed[n]),
      .ready          (session_ready[n]),
      .ready_event    (session_ready_event[n]),
      .count          (session_count[n]),
      .moved          (session_moved[n]),
      .copies_valid   (session_copies_valid[n]),
      .copy_a         (session_copy_a[n]),
      .copy_b         (session_copy_b[n])
    );
  end

  // SESSION QUERY
  // The generator asks whether any armed session names its egress slot, and whether every such
  // session is ready.
  always_comb begin
    query_armed = 1'b0;
    query_ready = 1'b1;
    for (int n = 0; n < SESSIONS; n++) begin
      if (session_armed[n] && session_slot[n] == query_slot) begin
        query_armed = 1'b1;
        query_ready = query_ready & session_ready[n];
      end
    end
  end

  // REGISTERS
  logic        core_req;
  logic        core_write;
  logic [11:0] core_addr;
  logic [8:0]  core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        regs_busy;
  logic        irq;

  xc_regs #(
    .SESSIONS (SESSIONS)
  ) u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .core_req             (core_req),
    .core_write           (core_write),
    .core_addr            (core_addr),
    .core_wdata           (core_wdata),
    .core_done            (core_done),
    .core_rdata           (core_rdata),
    .core_error           (core_error),
    .regs_busy            (regs_busy),
    .acc_req              (acc_req),
    .acc_write            (acc_write),
    .acc_active           (acc_active),
    .acc_slot             (acc_slot),
    .acc_wdata            (acc_wdata),
    .acc_done             (acc_done),
    .acc_error            (acc_error),
    .acc_rdata            (acc_rdata),
    .ptr_req              (ptr_req),
    .ptr_slot             (ptr_slot),
    .ptr_done             (ptr_done),
    .ptr_rdata            (ptr_rdata),
    .commit_request       (commit_request),
    .commit_timeout       (commit_timeout),
    .commit_pending       (commit_pending),
    .active_page          (active_page),
    .frames_waited        (frames_waited),
    .commit_done          (commit_done),
    .commit_partial       (commit_partial),
    .last_sessions_moved  (last_sessions_moved),
    .last_slots_changed   (last_slots_changed),
    .last_ndf_count       (last_ndf_count),
    .aligned              (aligned),
    .map_sweep_done       (map_sweep_done),
    .ptr_sweep_done       (ptr_sweep_done),
    .warm                 (warm),
    .irq                  (irq),
    .arm_write            (arm_write),
    .arm_value            (arm_value),
    .arm_slot             (arm_slot),
    .arm_copy_a           (arm_copy_a),
    .arm_copy_b           (arm_copy_b),
    .sb_write             (sb_write),
    .sb_slot              (sb_slot),
    .sb_value             (sb_value),
    .session_slot         (session_slot),
    .session_armed        (session_armed),
    .session_ready        (session_ready),
    .session_ready_event  (session_ready_event),
    .session_count        (session_count),
    .session_moved        (session_moved),
    .session_copies_valid (session_copies_valid),
    .session_copy_a       (session_copy_a),
    .session_copy_b       (session_copy_b)
  );

  // APB CROSSING
  logic        req;
  logic [11:0] req_addr;
  logic [8:0]  req_wdata;
  logic        req_write;
  logic        ack;

  xc_apb u_apb (
    .pclk            (pclk),
    .presetn_sync    (apb_rst_n),
    .core_rst_n_pclk (core_rst_n_pclk),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .apb_irq         (apb_irq),
    .req             (req),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_write       (req_write),
    .ack             (ack),
    .ack_rdata       (core_rdata),
    .ack_error       (core_error),
    .irq_level       (irq)
  );

  xc_cdc_core u_cdc_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .apb_rst_n_clk (apb_rst_n_clk),
    .req           (req),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_write     (req_write),
    .ack           (ack),
    .regs_busy     (regs_busy),
    .core_done     (core_done),
    .core_req      (core_req),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_write    (core_write)
  );

  // SCAN
  // The chains are stitched in the layout, so the outputs are tied low here.
  assign scan_out = '0;

endmodule
