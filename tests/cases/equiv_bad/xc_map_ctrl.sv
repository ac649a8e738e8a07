// Connection map RAMs with the crossbar select read, page swap and idle-cycle accesses.
module xc_map_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             i1_valid,
  input  logic [3:0]       i1_t,
  input  logic [9:0]       i1_group,
  input  logic             aligned,
  input  logic             i2_valid,
  input  logic             commit_take,
  output logic [11:0][7:0] sel,
  output logic             active_page,
  output logic             page_swapped,
  output logic             copy_busy,
  output logic             map_sweep_done,
  input  logic             gen_req,
  input  logic             gen_write,
  input  logic             gen_active,
  input  logic [3:0]       gen_t,
  input  logic [11:0][7:0] gen_wdata,
  output logic             gen_done,
  output logic [11:0][7:0] gen_rdata,
  input  logic             acc_req,
  input  logic             acc_write,
  input  logic             acc_active,
  input  logic [7:0]       acc_slot,
  input  logic [7:0]       acc_wdata,
  output logic             acc_done,
  output logic             acc_error,
  output logic [7:0]       acc_rdata
);

  localparam logic [9:0] ACCESS_TIMEOUT = 10'd1023;

  logic             idle;
  logic             swap_now;
  logic [3:0]       read_t;
  logic             sweep_go;
  logic             copy_go;
  logic             gen_go;
  logic             acc_go;
  logic             acc_accept;
  logic             acc_timeout;
  logic             gen_busy;
  logic             acc_busy;
  logic             client_write;
  logic             client_active;
  logic [3:0]       client_t;
  logic             acc_ram;
  logic [7:0]       acc_byte;
  logic [5:0]       client_address;

  logic [4:0]       sweep_word;              // page and slot
  logic [3:0]       copy_t;
  logic             copy_write_phase;
  logic             copy_wait;
  logic             acc_pending;
  logic [9:0]       acc_wait;
  logic [3:0]       acc_lane;
  logic [3:0]       acc_t;
  logic             acc_write_held;
  logic             acc_active_held;
  logic [7:0]       acc_wdata_held;
  logic             read_issued;
  logic             sel_load;
  logic             sel_clk;
  logic             capture_clk;
  logic             port_clk;
  logic             gen_issued;
  logic             acc_issued;
  logic [11:0][7:0] capture;
  logic [11:0][7:0] sel_stored;

  logic [1:0]       ram_enable;
  logic             ram_write;
  logic [5:0]       ram_address;
  logic [1:0][63:0] ram_write_data;
  logic [1:0][7:0]  ram_byte_enable;
  logic [1:0][63:0] ram_read_data;

  // SLOT ARBITRATION
  // The crossbar reads in every valid cycle. Idle cycles go to the sweep, the copy, the generator
  // and the register port, in that order.
  always_comb begin
    idle        = ~i1_valid;
    swap_now    = i1_valid & aligned & commit_take & (i1_t == 4'd11) & (i1_group == 10'd0);
    read_t      = (i1_t == 4'd11) ? 4'd0 : i1_t + 4'd1;
    gen_busy    = gen_issued | gen_done;
    acc_busy    = acc_issued | acc_done;
    sweep_go    = idle & ~map_sweep_done;
    copy_go     = idle & map_sweep_done & copy_busy & ~copy_wait;
    gen_go      = idle & map_sweep_done & ~copy_busy & gen_req & ~gen_busy;
    acc_go      = idle & map_sweep_done & ~copy_busy & ~gen_go & acc_pending;
    acc_accept  = acc_req & ~acc_pending & ~acc_busy;
    acc_timeout = acc_pending & ~acc_go & (acc_wait == ACCESS_TIMEOUT);
  end

  // GENERATOR OR REGISTER PORT
  // The generator writes whole words into the page that the next swap makes active. Every other
  // access to the standby page goes to the words that software writes, which no walk changes.
  always_comb begin
    client_write  = gen_go ? gen_write : acc_write_held;
    client_active = gen_go ? gen_active : acc_active_held;
    client_t      = gen_go ? gen_t : acc_t;
    acc_ram       = acc_lane >= 4'd6;
    acc_byte      = 8'(1 << (acc_ram ? acc_lane - 4'd6 : acc_lane));
    if (gen_go && gen_write) begin
      client_address = {1'b0, ~active_page, client_t};
    end else if (client_active) begin
      client_address = {1'b0, active_page, client_t};
    end else begin
      client_address = {2'b10, client_t};
    end
  end

  // RAM PORTS
  // Both RAMs share the word address. Byte i of RAM r holds the entry of lane 6r + i, inverted. The
  // kit has no flop with a set, so a register that resets to code 255 would need an inverter
  // behind the RAM output. Stored inverted, code 255 is the all-zero word, and the select and
  // capture registers take the RAM outputs directly and reset to zero.
  //
  // Words 0 to 11 and 16 to 27 hold the two pages, and words 32 to 43 the standby entries as
  // software wrote them.
  always_comb begin
    ram_enable      = '0;
    ram_write       = 1'b0;
    ram_address     = '0;
    ram_write_data  = '0;
    ram_byte_enable = '0;
    if (i1_valid) begin
      ram_enable  = 2'b11;
      ram_address = {1'b0, active_page ^ swap_now, read_t};
    end else if (sweep_go) begin
      ram_enable      = 2'b11;
      ram_write       = 1'b1;
      ram_address     = {sweep_word[4], 1'b0, sweep_word[3:0]};
      ram_write_data  = '0;
      ram_byte_enable = '1;
    end else if (copy_go) begin
      ram_enable  = 2'b11;
      ram_write   = copy_write_phase;
      ram_address = copy_write_phase ? {2'b10, copy_t} : {1'b0, active_page, copy_t};
      for (int r = 0; r < 2; r++) begin
        ram_write_data[r]  = {16'd0, capture[6*r +: 6]};
        ram_byte_enable[r] = 8'h3F;
      end
    end else if (gen_go) begin
      ram_enable  = 2'b11;
      ram_write   = gen_write;
      ram_address = client_address;
      for (int r = 0; r < 2; r++) begin
        ram_write_data[r]  = {16'd0, ~gen_wdata[6*r +: 6]};
        ram_byte_enable[r] = 8'h3F;
      end
    end else if (acc_go) begin
      ram_write   = acc_write_held;
      ram_address = client_address;
      for (int r = 0; r < 2; r++) begin
        ram_enable[r]      = ~acc_write_held | (acc_ram == r[0]);
        ram_write_data[r]  = {8{~acc_wdata_held}};
        ram_byte_enable[r] = (acc_ram == r[0]) ? acc_byte : 8'd0;
      end
    end
  end

  xc_ram_64x64 u_map0 (
    .clk         (clk),
    .enable      (ram_enable[0]),
    .write       (ram_write),
    .address     (ram_address),
    .write_data  (ram_write_data[0]),
    .byte_enable (ram_byte_enable[0]),
    .read_data   (ram_read_data[0])
  );

  xc_ram_64x64 u_map1 (
    .clk         (clk),
    .enable      (ram_enable[1]),
    .write       (ram_write),
    .address     (ram_address),
    .write_data  (ram_write_data[1]),
    .byte_enable (ram_byte_enable[1]),
    .read_data   (ram_read_data[1])
  );

  // SELECT REGISTER
  // Loads the crossbar read of the cycle before, once the sweep has made every word valid. It sits
  // at the RAM pins, and the clock gate keeps any logic off the RAM outputs. The gate also opens in
  // reset, so that a simulation that starts in reset, and sees no falling edge of rst_n, still
  // loads the reset value (code 255) on the clock.
  assign sel_load = (i2_valid & map_sweep_done) | ~rst_n;

  xc_clock_gate u_sel_gate (
    .clk         (clk),
    .enable      (sel_load),
    .test_enable (scan_en),
    .gated_clk   (sel_clk)
  );

  always_ff @(posedge sel_clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_stored <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < 6; i++) begin
          sel_stored[6*r + i] <= ram_read_data[r][8*i +: 8];
        end
      end
    end
  end

  assign sel = ~sel_stored;

  // CAPTURE REGISTER
  // Idle-cycle reads land here one clock after their access.
  xc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < 6; i++) begin
          capture[6*r + i] <= ram_read_data[r][8*i +: 8];
        end
      end
    end
  end

  assign gen_rdata = ~capture;
  assign acc_rdata = ~capture[acc_lane];

  // ACCESS PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      gen_issued  <= 1'b0;
      acc_issued  <= 1'b0;
      gen_done    <= 1'b0;
      acc_done    <= 1'b0;
      acc_error   <= 1'b0;
    end else begin
      read_issued <= (copy_go & ~copy_write_phase) | ((gen_go | acc_go) & ~client_write);
      gen_issued  <= gen_go;
      acc_issued  <= acc_go;
      gen_done    <= gen_issued;
      acc_done    <= acc_issued | acc_timeout;
      acc_error   <= acc_timeout;
    end
  end

  // PAGE SWAP
  // The read for egress slot 0 of egress group 0 already uses the new page.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_page  <= 1'b0;
      page_swapped <= 1'b0;
    end else begin
      active_page  <= active_page ^ swap_now;
      page_swapped <= swap_now;
    end
  end

  // RESET SWEEP
  // Writes code 255 (stored as zero) into words 0 to 11 and 32 to 43 of both RAMs, the first
  // active page and the standby entries. The other page is written whole before it is swapped in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_word     <= '0;
      map_sweep_done <= 1'b0;
    end else if (sweep_go) begin
      if (sweep_word == 5'd27) begin
        map_sweep_done <= 1'b1;
      end else if (sweep_word[3:0] == 4'd11) begin
        sweep_word <= 5'd16;
      end else begin
        sweep_word <= sweep_word + 5'd1;
      end
    end
  end

  // STANDBY COPY
  // Each word is read from the active page, then written to the standby entries from the capture
  // register two clocks later at the earliest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_busy        <= 1'b0;
      copy_t           <= '0;
      copy_write_phase <= 1'b0;
      copy_wait        <= 1'b0;
    end else if (swap_now) begin
      copy_busy        <= 1'b1;
      copy_t           <= '0;
      copy_write_phase <= 1'b0;
      copy_wait        <= 1'b0;
    end else if (copy_wait) begin
      copy_wait        <= 1'b0;
      copy_write_phase <= 1'b1;
    end else if (copy_go) begin
      if (!copy_write_phase) begin
        copy_wait <= 1'b1;
      end else if (copy_t == 4'd11) begin
        copy_busy <= 1'b0;
      end else begin
        copy_t           <= copy_t + 4'd1;
        copy_write_phase <= 1'b0;
      end
    end
  end

  // REGISTER PORT
  // The request is decoded into lane and slot when taken, and waits at most 1024 clocks for an
  // idle cycle before it ends with an error. The gate stays open until the clock after reset, as
  // the select gate opens in reset, from a flop that keeps the reset tree off its enable.
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  xc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (acc_accept | acc_pending | ~released),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_pending     <= 1'b0;
      acc_wait        <= '0;
      acc_lane        <= '0;
      acc_t           <= '0;
      acc_write_held  <= 1'b0;
      acc_active_held <= 1'b0;
      acc_wdata_held  <= '0;
    end else if (acc_accept) begin
      acc_pending     <= 1'b1;
      acc_wait        <= '0;
      acc_lane        <= 4'(acc_slot / 8'd12);
      acc_t           <= 4'(acc_slot % 8'd12);
      acc_write_held  <= acc_write;
      acc_active_held <= acc_active;
      acc_wdata_held  <= acc_wdata;
    end else if (acc_go | acc_timeout) begin
      acc_pending <= 1'b0;
    end else if (acc_pending) begin
      acc_wait <= acc_wait + 10'd1;
    end
  end

endmodule
