// Regrooming session: checks the two copies of one egress slot's path for a hitless move.
module xc_session (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // SESSION WRITE AND STANDBY SNOOP
  input  logic             arm_write,
  input  logic             arm_value,
  input  logic [7:0]       arm_slot,
  input  logic [7:0]       arm_copy_a,
  input  logic [7:0]       arm_copy_b,
  input  logic             sb_write,
  input  logic [7:0]       sb_slot,
  input  logic [7:0]       sb_value,

  // INTERPRETER WALK
  input  logic             walk_valid,
  input  logic [7:0]       walk_slot,
  input  logic [1:0]       walk_state,
  input  logic [9:0]       walk_ptr,
  input  logic [9:0]       walk_j1_group,

  // INGRESS
  input  logic             i2_valid,
  input  logic [3:0]       i2_t,
  input  logic [9:0]       i2_group,
  input  logic [11:0][7:0] i2_data,

  // GENERATOR AND COMMIT
  input  logic             gen_slot_valid,
  input  logic [7:0]       gen_slot,
  input  logic             gen_moves,
  input  logic             commit_done,

  output logic [7:0]       slot,
  output logic             armed,
  output logic             ready,
  output logic             ready_event,  // count goes from 2 to 3
  output logic [1:0]       count,
  output logic             moved,
  output logic             copies_valid,
  output logic [7:0]       copy_a,
  output logic [7:0]       copy_b
);

  localparam logic [7:0] SLOTS      = 8'd144;
  localparam logic [9:0] EVAL_GROUP = 10'd270;

  logic       restart_a;
  logic       restart_b;
  logic       reload_b;
  logic       evaluate;
  logic       frame_good;
  logic       move_decided;
  logic [9:0] pointer_a;
  logic [9:0] pointer_b;
  logic [7:0] j1_a;
  logic [7:0] j1_b;
  logic       confirmed_a;
  logic       confirmed_b;
  logic       control_enable;
  logic       control_clk;

  always_comb begin
    copies_valid = (copy_a != copy_b) & (copy_a < SLOTS) & (copy_b < SLOTS);
    restart_a    = arm_write & arm_value;
    reload_b     = sb_write & armed & (sb_slot == slot);
    restart_b    = restart_a | reload_b;
    evaluate     = i2_valid & (i2_group == EVAL_GROUP) & (i2_t == 4'd0);
    frame_good   = armed & copies_valid & confirmed_a & confirmed_b
                   & (pointer_a == pointer_b) & (j1_a == j1_b);
    ready        = count == 2'd3;
    ready_event  = evaluate & frame_good & (count == 2'd2) & ~arm_write & ~commit_done & ~reload_b;
  end

  // RESET RELEASE
  // The gates stay open until the clock after reset, so that a simulation that starts in reset,
  // with no falling edge of rst_n, still loads the reset values. A flop rather than rst_n itself
  // keeps the reset tree off the gates' enables.
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // CONTROL CLOCK GATE
  assign control_enable = arm_write | commit_done | reload_b | evaluate
                          | (gen_slot_valid & (gen_slot == slot));

  xc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // COPIES
  xc_session_copy u_copy_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .released      (released),
    .source        (copy_a),
    .restart       (restart_a),
    .walk_valid    (walk_valid),
    .walk_slot     (walk_slot),
    .walk_state    (walk_state),
    .walk_ptr      (walk_ptr),
    .walk_j1_group (walk_j1_group),
    .i2_valid      (i2_valid),
    .i2_t          (i2_t),
    .i2_group      (i2_group),
    .i2_data       (i2_data),
    .pointer       (pointer_a),
    .j1            (j1_a),
    .confirmed     (confirmed_a)
  );

  xc_session_copy u_copy_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .released      (released),
    .source        (copy_b),
    .restart       (restart_b),
    .walk_valid    (walk_valid),
    .walk_slot     (walk_slot),
    .walk_state    (walk_state),
    .walk_ptr      (walk_ptr),
    .walk_j1_group (walk_j1_group),
    .i2_valid      (i2_valid),
    .i2_t          (i2_t),
    .i2_group      (i2_group),
    .i2_data       (i2_data),
    .pointer       (pointer_b),
    .j1            (j1_b),
    .confirmed     (confirmed_b)
  );

  // ARM, COUNT AND DISARM
  // Session writes are refused while a commit is pending, so an arm never meets commit_done.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot   <= '0;
      armed  <= 1'b0;
      count  <= '0;
      moved  <= 1'b0;
      copy_a <= '0;
      copy_b <= '0;
    end else if (arm_write) begin
      slot  <= arm_slot;
      armed <= arm_value;
      count <= '0;
      if (arm_value) begin
        copy_a <= arm_copy_a;
        copy_b <= arm_copy_b;
      end
    end else if (commit_done) begin
      armed <= 1'b0;
      count <= '0;
      moved <= move_decided;
    end else if (reload_b) begin
      copy_b <= sb_value;
      count  <= '0;
    end else if (evaluate) begin
      if (!frame_good) begin
        count <= '0;
      end else if (count != 2'd3) begin
        count <= count + 2'd1;
      end
    end
  end

  // The generator names every egress slot once in the walk of a taken commit.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      move_decided <= 1'b0;
    end else if (gen_slot_valid && gen_slot == slot) begin
      move_decided <= armed & gen_moves;
    end
  end

endmodule
