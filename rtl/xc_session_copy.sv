// Latched pointer and captured J1 byte of one copy of a session's path.
module xc_session_copy (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             released,       // clock after reset seen
  input  logic [7:0]       source,         // ingress slot of the copy
  input  logic             restart,        // copy (re)loaded, forget what was latched
  input  logic             walk_valid,
  input  logic [7:0]       walk_slot,
  input  logic [1:0]       walk_state,
  input  logic [9:0]       walk_ptr,
  input  logic [9:0]       walk_j1_group,
  input  logic             i2_valid,
  input  logic [3:0]       i2_t,
  input  logic [9:0]       i2_group,
  input  logic [11:0][7:0] i2_data,
  output logic [9:0]       pointer,
  output logic [7:0]       j1,
  output logic             confirmed       // in NORM, J1 taken with the latched pointer
);

  localparam logic [1:0] NORM       = 2'd0;
  localparam logic [9:0] NO_POINTER = 10'h3FF;  // above every valid pointer

  logic       normal;
  logic [9:0] j1_group;
  logic [9:0] used_pointer;
  logic [5:0] quad;
  logic [3:0] lane;
  logic [3:0] t;
  logic       walk_hit;
  logic       j1_hit;
  logic [7:0] lane_byte;
  logic       copy_clk;

  // SOURCE POSITION
  // source = 12*lane + t, so source/4 = 3*lane + t/4.
  always_comb begin
    quad = source[7:2];
    lane = 4'(quad / 6'd3);
    t    = {2'(quad % 6'd3), source[1:0]};
  end

  // J1 SELECTOR
  always_comb begin
    case (lane)
      4'd0:    lane_byte = i2_data[0];
      4'd1:    lane_byte = i2_data[1];
      4'd2:    lane_byte = i2_data[2];
      4'd3:    lane_byte = i2_data[3];
      4'd4:    lane_byte = i2_data[4];
      4'd5:    lane_byte = i2_data[5];
      4'd6:    lane_byte = i2_data[6];
      4'd7:    lane_byte = i2_data[7];
      4'd8:    lane_byte = i2_data[8];
      4'd9:    lane_byte = i2_data[9];
      4'd10:   lane_byte = i2_data[10];
      4'd11:   lane_byte = i2_data[11];
      default: lane_byte = 8'h00;
    endcase
  end

  always_comb begin
    walk_hit  = walk_valid & (walk_slot == source);
    j1_hit    = i2_valid & (i2_group == j1_group) & (i2_t == t);
    confirmed = normal & (used_pointer == pointer);
  end

  // CLOCK GATE
  xc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (restart | walk_hit | j1_hit | ~released),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // WALK LATCH AND J1 CAPTURE
  // A restart clears the state and the pointer used, so a frame counts only after a walk and a
  // capture that both came after the copy was loaded.
  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      normal       <= 1'b0;
      pointer      <= '0;
      j1_group     <= '0;
      j1           <= '0;
      used_pointer <= NO_POINTER;
    end else if (restart) begin
      normal       <= 1'b0;
      used_pointer <= NO_POINTER;
    end else begin
      if (walk_hit) begin
        normal   <= walk_state == NORM;
        pointer  <= walk_ptr;
        j1_group <= walk_j1_group;
      end
      if (j1_hit) begin
        j1           <= lane_byte;
        used_pointer <= pointer;
      end
    end
  end

endmodule
