// Pointer interpreter rule for one ingress slot, pipelined over a decode and an update stage.
module xc_ptr_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,                 // both stages load
  input  logic        flush,                   // clears both valid bits
  input  logic        in_valid,
  input  logic [7:0]  in_slot,
  input  logic [7:0]  in_h1,
  input  logic [7:0]  in_h2,
  input  logic [30:0] in_state,
  output logic        out_valid,
  output logic [7:0]  out_slot,
  output logic [30:0] out_state
);

  localparam logic [1:0]  NORM      = 2'd0;
  localparam logic [1:0]  AIS       = 2'd1;
  localparam logic [1:0]  LOP       = 2'd2;
  localparam logic [9:0]  MAX_PTR   = 10'd782;

  // DECODE
  logic [9:0] received;
  logic [9:0] flipped;
  logic [4:0] i_flipped;
  logic [4:0] d_flipped;
  logic [3:0] match_enabled;
  logic [3:0] match_normal;
  logic       rx_ais;
  logic       rx_ndf_enabled;
  logic       rx_ndf_normal;
  logic       rx_in_range;
  logic       rx_equal;
  logic       rx_increment;
  logic       rx_decrement;
  logic       rx_candidate;

  function automatic logic at_least_three_of_four(input logic [3:0] bits);
    at_least_three_of_four = (bits[0] & bits[1] & (bits[2] | bits[3])) |
                             (bits[2] & bits[3] & (bits[0] | bits[1]));
  endfunction

  function automatic logic at_least_three_of_five(input logic [4:0] bits);
    logic [2:0] count;
    count = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]) + 3'(bits[4]);
    at_least_three_of_five = count >= 3'd3;
  endfunction

  always_comb begin
    received       = {in_h1[1:0], in_h2};
    flipped        = received ^ in_state[11:2];
    i_flipped      = {flipped[9], flipped[7], flipped[5], flipped[3], flipped[1]};
    d_flipped      = {flipped[8], flipped[6], flipped[4], flipped[2], flipped[0]};
    match_enabled  = in_h1[7:4] ~^ 4'b1001;
    match_normal   = in_h1[7:4] ~^ 4'b0110;
    rx_ais         = (in_h1 == 8'hFF) & (in_h2 == 8'hFF);
    rx_ndf_enabled = at_least_three_of_four(match_enabled);
    rx_ndf_normal  = at_least_three_of_four(match_normal);
    rx_in_range    = received <= MAX_PTR;
    rx_equal       = flipped == 10'd0;
    rx_increment   = rx_ndf_normal & at_least_three_of_five(i_flipped) & ~at_least_three_of_five(d_flipped);
    rx_decrement   = rx_ndf_normal & at_least_three_of_five(d_flipped) & ~at_least_three_of_five(i_flipped);
    rx_candidate   = (received == in_state[21:12]) & (in_state[23:22] != 2'd0);
  end

  logic        d_valid;
  logic [7:0]  d_slot;
  logic [9:0]  d_received;
  logic        d_ais;
  logic        d_ndf_enabled;
  logic        d_ndf_normal;
  logic        d_in_range;
  logic        d_equal;
  logic        d_increment;
  logic        d_decrement;
  logic        d_candidate;
  logic [30:0] d_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid       <= 1'b0;
      d_slot        <= '0;
      d_received    <= '0;
      d_ais         <= 1'b0;
      d_ndf_enabled <= 1'b0;
      d_ndf_normal  <= 1'b0;
      d_in_range    <= 1'b0;
      d_equal       <= 1'b0;
      d_increment   <= 1'b0;
      d_decrement   <= 1'b0;
      d_candidate   <= 1'b0;
      d_state       <= '0;
    end else if (flush) begin
      d_valid <= 1'b0;
    end else if (advance) begin
      d_valid       <= in_valid;
      d_slot        <= in_slot;
      d_received    <= received;
      d_ais         <= rx_ais;
      d_ndf_enabled <= rx_ndf_enabled;
      d_ndf_normal  <= rx_ndf_normal;
      d_in_range    <= rx_in_range;
      d_equal       <= rx_equal;
      d_increment   <= rx_increment;
      d_decrement   <= rx_decrement;
      d_candidate   <= rx_candidate;
      d_state       <= in_state;
    end
  end

  // UPDATE
  logic [1:0] state;
  logic [9:0] pointer;
  logic [9:0] candidate;
  logic [1:0] candidate_count;
  logic [2:0] invalid_count;
  logic [1:0] ais_count;
  logic [1:0] age;
  logic [9:0] pointer_up;
  logic [9:0] pointer_down;
  logic       event_seen;
  logic       clear_counts;
  logic       candidate_rule;

  always_comb begin
    pointer_up   = (d_state[11:2] == MAX_PTR) ? 10'd0 : d_state[11:2] + 10'd1;
    pointer_down = (d_state[11:2] == 10'd0) ? MAX_PTR : d_state[11:2] - 10'd1;

    state           = d_state[1:0];
    pointer         = d_state[11:2];
    candidate       = d_state[21:12];
    candidate_count = 2'd0;
    invalid_count   = d_state[26:24];
    ais_count       = 2'd0;
    event_seen      = 1'b0;
    clear_counts    = 1'b0;

    // The candidate rule runs for an in-range value that is not otherwise accepted in NORM, and
    // for any in-range value in AIS or LOP.
    candidate_rule = d_in_range & ((d_state[1:0] == NORM) ? d_ndf_normal : (d_ndf_enabled | d_ndf_normal));

    if (d_ais) begin
      ais_count     = (d_state[28:27] == 2'd3) ? 2'd3 : d_state[28:27] + 2'd1;
      invalid_count = 3'd0;
      if (ais_count == 2'd3 && d_state[1:0] != AIS) begin
        state        = AIS;
        clear_counts = 1'b1;
      end
    end else if (d_state[1:0] == NORM && d_ndf_normal && d_equal) begin
      clear_counts = 1'b1;
    end else if (d_state[1:0] == NORM && d_ndf_enabled && d_in_range) begin
      pointer      = d_received;
      event_seen   = 1'b1;
      clear_counts = 1'b1;
    end else if (d_state[1:0] == NORM && (d_increment || d_decrement)) begin
      pointer      = d_increment ? pointer_up : pointer_down;
      event_seen   = 1'b1;
      clear_counts = 1'b1;
    end else if (candidate_rule) begin
      candidate       = d_received;
      candidate_count = d_candidate ? d_state[23:22] + 2'd1 : 2'd1;
      if (d_state[1:0] == NORM) begin
        invalid_count = d_state[26:24] + 3'd1;
      end
      if (candidate_count == 2'd3) begin
        state        = NORM;
        pointer      = d_received;
        event_seen   = 1'b1;
        clear_counts = 1'b1;
      end else if (d_state[1:0] == NORM && d_state[26:24] == 3'd7) begin
        state        = LOP;
        clear_counts = 1'b1;
      end
    end else if (d_state[1:0] != LOP) begin
      invalid_count = d_state[26:24] + 3'd1;
      if (d_state[26:24] == 3'd7) begin
        state        = LOP;
        clear_counts = 1'b1;
      end
    end

    if (clear_counts) begin
      candidate_count = 2'd0;
      invalid_count   = 3'd0;
      ais_count       = 2'd0;
    end

    age = event_seen ? 2'd0 : (d_state[30:29] == 2'd3) ? 2'd3 : d_state[30:29] + 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_slot  <= '0;
      out_state <= '0;
    end else if (flush) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= d_valid;
      out_slot  <= d_slot;
      out_state <= {age, ais_count, invalid_count, candidate_count, candidate, pointer, state};
    end
  end

endmodule
