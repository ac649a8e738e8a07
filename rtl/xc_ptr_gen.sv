// Generator decision for one egress slot: eligibility, move, write-back and NDF insertion.
module xc_ptr_gen (
  input  logic       commit_taken,             // the walk writes for a taken commit
  input  logic [7:0] active_code,
  input  logic [7:0] standby_code,
  input  logic [1:0] new_state,
  input  logic [9:0] new_pointer,
  input  logic [1:0] new_age,
  input  logic [1:0] old_state,
  input  logic [9:0] old_pointer,
  input  logic [1:0] old_age,
  input  logic [1:0] ndf_age,
  input  logic       session_armed,
  input  logic       session_ready,
  output logic       changed,
  output logic       eligible,
  output logic       moves,
  output logic       insert_ndf,
  output logic       write_back,
  output logic [7:0] next_code,
  output logic [1:0] next_ndf_age
);

  localparam logic [1:0] NORM = 2'd0;
  localparam logic [1:0] LOP  = 2'd2;
  localparam logic [7:0] SLOTS = 8'd144;

  logic new_valid;
  logic old_valid;
  logic quiet;
  logic new_lop;
  logic move;
  logic same_pointer;

  always_comb begin
    new_valid    = standby_code < SLOTS;
    old_valid    = active_code < SLOTS;
    changed      = active_code != standby_code;

    // Ages of 3 mean three frames without a pointer event, or without an NDF sent on this slot.
    quiet        = ~new_valid | ((new_age == 2'd3) & (~old_valid | (old_age == 2'd3)) & (ndf_age == 2'd3));
    eligible     = changed & quiet & (~session_armed | session_ready);

    new_lop      = new_valid & (new_state == LOP);
    move         = commit_taken & eligible;
    next_code    = move ? (new_lop ? 8'd255 : standby_code) : active_code;
    moves        = next_code != active_code;
    write_back   = commit_taken & changed & (next_code != standby_code);

    same_pointer = old_valid & (old_state == NORM) & (old_pointer == new_pointer);
    insert_ndf   = move & new_valid & (new_state == NORM) & ~same_pointer;
    next_ndf_age = insert_ndf ? 2'd0 : (ndf_age == 2'd3) ? 2'd3 : ndf_age + 2'd1;
  end

endmodule
