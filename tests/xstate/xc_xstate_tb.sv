// Four-state run of xc: traffic, APB accesses, each reset alone and two commits, with every
// control and egress output checked for X and Z on every clock once the resets have acted.
`timescale 1ns/1ps
module xc_xstate_tb;

  localparam realtime CLK_PERIOD = 7.3486;
  localparam realtime PCLK_PERIOD = 20.0;
  localparam int RUN_CLOCKS = 112000;  // into egress frame 6, past the second commit's NDF
  localparam logic [31:0] ID_VALUE = 32'h5843_0103;
  localparam int SLOTS = 144;
  localparam int FRAME_CYCLES = 9720;  // valid cycles
  localparam int H1_GROUP = 270;
  localparam int H2_GROUP = 271;

  // The first commit is taken at the timeout in the fourth walk, the first with the interpreter
  // warm, and swaps at egress frame 4. Its moves onto NORM sources stay behind, because a source
  // that locked in walk 3 has three quiet frames only at walk 6, which takes the second commit.
  localparam int FIRST_SWAP_FRAME = 4;
  localparam int SECOND_SWAP_FRAME = 6;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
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
  wire  [31:0] ln_e_tx_data, ln_w_tx_data, ad_tx_data, apb_rdata;
  wire         ln_tx_valid, ln_tx_frame, ad_tx_valid, ad_tx_frame;
  wire         apb_ready, apb_slverr, apb_irq;
  wire  [11:0] scan_out;

  xc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .sys_frame    (sys_frame),
    .sys_valid    (sys_valid),
    .ln_e_rx_data (ln_e_rx_data),
    .ln_w_rx_data (ln_w_rx_data),
    .ad_rx_data   (ad_rx_data),
    .ln_e_tx_data (ln_e_tx_data),
    .ln_w_tx_data (ln_w_tx_data),
    .ad_tx_data   (ad_tx_data),
    .ln_tx_valid  (ln_tx_valid),
    .ln_tx_frame  (ln_tx_frame),
    .ad_tx_valid  (ad_tx_valid),
    .ad_tx_frame  (ad_tx_frame),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .apb_irq      (apb_irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (12'd0),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // FAILURES
  int failures;
  int clk_checks;
  int pclk_checks;
  int clocks;

  function automatic void fail(string text);
    if (failures < 20) $display("XSTATE FAIL at %0.1f ns: %s", $realtime, text);
    failures++;
  endfunction

  int unknowns;

  function automatic void unknown(string text);
    unknowns++;
    fail(text);
  endfunction

  // SOURCES
  // Ingress slots 0 and 1 modulo 4 carry a fixed pointer each, slots 2 modulo 4 carry AIS and
  // slots 3 modulo 4 random H1 and H2, which keep them in LOP.
  typedef enum int {NORM_SOURCE, AIS_SOURCE, LOP_SOURCE} source_t;

  function automatic source_t source_kind(int slot);
    case (slot % 4)
      2: return AIS_SOURCE;
      3: return LOP_SOURCE;
      default: return NORM_SOURCE;
    endcase
  endfunction

  function automatic logic [9:0] source_pointer(int slot);
    return 10'((37 * slot + 5) % 783);
  endfunction

  function automatic logic [7:0] h_byte(int slot, bit second, logic [7:0] payload);
    logic [9:0] pointer;
    pointer = source_pointer(slot);
    case (source_kind(slot))
      NORM_SOURCE: return second ? pointer[7:0] : {4'b0110, 2'b00, pointer[9:8]};
      AIS_SOURCE: return 8'hFF;
      default: return payload;
    endcase
  endfunction

  // INGRESS
  // Four valid cycles in every seven clocks and random bytes, with H1 and H2 from the sources
  // above. A frame pulse is sent once after each core reset, and the block then counts frames by
  // itself. The last four groups are kept for the egress check.
  int cadence;
  bit frame_due;
  int ingress_position = -1;           // valid cycles since the last frame pulse
  int ingress_frame;
  logic [7:0] ingress_bytes [4][SLOTS];

  // Egress slot 11 of a group leaves after the first slots of the group two on have come in, so
  // the groups are kept four deep, counted across frames.
  function automatic int group_entry(int frame, int group);
    return (810 * frame + group) % 4;
  endfunction

  always @(negedge clk) begin
    logic [2:0][31:0] port_data;
    logic [7:0] lane_byte;
    bit valid;
    int group;
    int slot;

    clocks++;
    cadence = (cadence + 1) % 7;
    valid = cadence inside {0, 2, 4, 5};
    sys_valid <= valid;
    sys_frame <= cadence == 0 && frame_due;
    port_data[0] = $urandom;
    port_data[1] = $urandom;
    port_data[2] = $urandom;

    if (cadence == 0 && frame_due) begin
      ingress_position = 0;
      ingress_frame = 0;
    end else if (valid && ingress_position >= 0) begin
      ingress_position = (ingress_position + 1) % FRAME_CYCLES;
      if (ingress_position == 0) ingress_frame++;
    end
    if (cadence == 0) frame_due = 1'b0;

    if (valid && ingress_position >= 0) begin
      group = ingress_position / 12;
      for (int lane = 0; lane < 12; lane++) begin
        slot = 12 * lane + ingress_position % 12;
        lane_byte = port_data[lane / 4][8 * (3 - lane % 4) +: 8];
        if (group == H1_GROUP || group == H2_GROUP) lane_byte = h_byte(slot, group == H2_GROUP, lane_byte);
        port_data[lane / 4][8 * (3 - lane % 4) +: 8] = lane_byte;
        ingress_bytes[group_entry(ingress_frame, group)][slot] = lane_byte;
      end
    end

    ln_e_rx_data <= port_data[0];
    ln_w_rx_data <= port_data[1];
    ad_rx_data <= port_data[2];
  end

  // CHECKS
  // A domain is checked from its fourth clock after its reset was first asserted.
  bit core_acted;
  bit apb_acted;
  int core_reset_clocks;
  int apb_reset_clocks;

  int frame_pulses;

  // SIGNATURES
  // Every output but scan_out folds into one word a domain, so that a run of the netlist can be
  // held to the RTL's cycle by cycle. The RTL ties scan_out low, and the netlist's shows a flop.
  logic [31:0] clk_signature = '0;
  logic [31:0] pclk_signature = '0;

  function automatic logic [31:0] fold(logic [31:0] signature, logic [31:0] word);
    return ({signature[26:0], signature[31:27]} ^ word) * 32'h0100_0193;
  endfunction

  always @(negedge clk) begin
    if (ln_tx_frame === 1'b1 && ln_tx_valid === 1'b1) frame_pulses++;
    if (!rst_n && core_reset_clocks < 4) core_reset_clocks++;
    core_acted = core_reset_clocks >= 4;
    if (core_acted) begin
      clk_checks++;
      if ($isunknown({ln_tx_valid, ln_tx_frame, ad_tx_valid, ad_tx_frame}))
        unknown($sformatf("egress valid and frame %b", {ln_tx_valid, ln_tx_frame, ad_tx_valid, ad_tx_frame}));
      if ($isunknown(ln_e_tx_data)) unknown($sformatf("ln_e_tx_data %h", ln_e_tx_data));
      if ($isunknown(ln_w_tx_data)) unknown($sformatf("ln_w_tx_data %h", ln_w_tx_data));
      if ($isunknown(ad_tx_data)) unknown($sformatf("ad_tx_data %h", ad_tx_data));
      if ($isunknown(scan_out)) unknown($sformatf("scan_out %b", scan_out));
      clk_signature = fold(clk_signature, {28'd0, ln_tx_valid, ln_tx_frame, ad_tx_valid, ad_tx_frame});
      clk_signature = fold(clk_signature, ln_e_tx_data);
      clk_signature = fold(clk_signature, ln_w_tx_data);
      clk_signature = fold(clk_signature, ad_tx_data);
    end
  end

  always @(negedge pclk) begin
    if (!presetn && apb_reset_clocks < 4) apb_reset_clocks++;
    apb_acted = apb_reset_clocks >= 4;
    if (apb_acted && core_acted) begin
      pclk_checks++;
      if ($isunknown({apb_ready, apb_slverr, apb_irq}))
        unknown($sformatf("apb_ready %b apb_slverr %b apb_irq %b", apb_ready, apb_slverr, apb_irq));
      if (apb_ready === 1'b1 && $isunknown(apb_rdata)) unknown($sformatf("apb_rdata %h with apb_ready", apb_rdata));
      pclk_signature = fold(pclk_signature, {29'd0, apb_ready, apb_slverr, apb_irq});
      if (apb_ready === 1'b1) pclk_signature = fold(pclk_signature, apb_rdata);
    end
  end

  // CONNECTION PLAN
  // Standby writes of the two commits as egress slot and source code. The first also holds slot 5
  // from 17, which the accesses write with a session armed on it. The bench works out the active
  // page and the NDF slots that each commit must give.
  int first_slots[] = '{0, 13, 30, 47, 60, 71, 100, 120, 143, 7};
  int first_codes[] = '{62, 110, 110, 200, 144, 2, 254, 48, 97, 131};
  int second_slots[] = '{120, 143, 90, 0, 30, 13, 5};
  int second_codes[] = '{48, 97, 48, 85, 140, 255, 17};

  int first_page [SLOTS];
  int second_page [SLOTS];
  bit second_ndf [SLOTS];
  int first_changes;
  int second_changes;
  int second_ndfs;

  function automatic int committed_code(int active, int code, bit norm_quiet);
    if (code >= SLOTS) return code;
    if (source_kind(code) == LOP_SOURCE) return 255;
    if (source_kind(code) == NORM_SOURCE && !norm_quiet) return active;
    return code;
  endfunction

  function automatic bit sends_ndf(int active, int code);
    if (code >= SLOTS || source_kind(code) != NORM_SOURCE) return 1'b0;
    return !(active < SLOTS && source_kind(active) == NORM_SOURCE && source_pointer(active) == source_pointer(code));
  endfunction

  initial begin
    int standby [SLOTS];

    for (int s = 0; s < SLOTS; s++) standby[s] = 255;
    standby[5] = 17;
    foreach (first_slots[i]) standby[first_slots[i]] = first_codes[i];
    for (int s = 0; s < SLOTS; s++) begin
      first_page[s] = committed_code(255, standby[s], 1'b0);
      if (first_page[s] != 255) first_changes++;
    end

    for (int s = 0; s < SLOTS; s++) standby[s] = first_page[s];
    foreach (second_slots[i]) standby[second_slots[i]] = second_codes[i];
    for (int s = 0; s < SLOTS; s++) begin
      second_page[s] = committed_code(first_page[s], standby[s], 1'b1);
      second_ndf[s] = second_page[s] != first_page[s] && sends_ndf(first_page[s], second_page[s]);
      if (second_page[s] != first_page[s]) second_changes++;
      if (second_ndf[s]) second_ndfs++;
    end
  end

  // EGRESS DATA
  // Once the egress frame pulse has been seen after a core reset, every egress byte is held to
  // the ingress byte that the bench's copy of the active page selects. The copy changes at the
  // egress frames where the commits must swap the pages.
  int egress_position = -1;
  int egress_frame;
  int active_map [SLOTS];
  int egress_bytes;
  int ndf_insertions;

  function automatic logic [7:0] expected_byte(int slot, int group);
    int code;
    logic [9:0] pointer;
    code = active_map[slot];
    if (code >= SLOTS) return 8'hFF;
    pointer = source_pointer(code);
    if (egress_frame == SECOND_SWAP_FRAME && second_ndf[slot] && group == H1_GROUP) return {4'b1001, 2'b00, pointer[9:8]};
    if (egress_frame == SECOND_SWAP_FRAME && second_ndf[slot] && group == H2_GROUP) return pointer[7:0];
    return ingress_bytes[group_entry(egress_frame, group)][code];
  endfunction

  always @(negedge clk) begin
    logic [2:0][31:0] port_data;
    logic [7:0] seen;
    logic [7:0] expected;
    int group;
    int slot;

    if (!rst_n) begin
      egress_position = -1;
      for (int s = 0; s < SLOTS; s++) active_map[s] = 255;
    end else if (ln_tx_valid === 1'b1) begin
      if (ln_tx_frame === 1'b1) begin
        egress_frame = egress_position < 0 ? 0 : egress_frame + 1;
        egress_position = 0;
        if (egress_frame == FIRST_SWAP_FRAME) active_map = first_page;
        if (egress_frame == SECOND_SWAP_FRAME) active_map = second_page;
      end else if (egress_position >= 0) begin
        egress_position++;
        if (egress_position == FRAME_CYCLES) begin
          fail($sformatf("no egress frame pulse after egress frame %0d", egress_frame));
          egress_position = -1;
        end
      end

      if (egress_position >= 0) begin
        port_data[0] = ln_e_tx_data;
        port_data[1] = ln_w_tx_data;
        port_data[2] = ad_tx_data;
        group = egress_position / 12;
        for (int lane = 0; lane < 12; lane++) begin
          slot = 12 * lane + egress_position % 12;
          seen = port_data[lane / 4][8 * (3 - lane % 4) +: 8];
          expected = expected_byte(slot, group);
          if (!$isunknown(seen) && seen !== expected)
            fail($sformatf("egress frame %0d group %0d slot %0d from %0d: %02h, %02h expected",
                           egress_frame, group, slot, active_map[slot], seen, expected));
          if (egress_frame == SECOND_SWAP_FRAME && second_ndf[slot] && group == H1_GROUP && seen === expected)
            ndf_insertions++;
          egress_bytes++;
        end
      end
    end
  end

  // APB
  int transfers;
  int errors;
  logic [31:0] read_data;
  logic slave_error;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'd0;
    @(negedge pclk);
    apb_enable = 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        slave_error = 1'bx;
        break;
      end
      if (apb_ready === 1'b1) begin
        read_data = apb_rdata;
        slave_error = apb_slverr;
        @(negedge pclk);
        break;
      end
      if (++waited > 3000) begin
        fail($sformatf("transfer to %03h never completed", address));
        break;
      end
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    transfers++;
    if (slave_error === 1'b1) errors++;
    $display("APB %s %03h %s: %s", write ? "write" : "read ", address,
             write ? $sformatf("%08h", data) : $sformatf("-> %08h", read_data),
             slave_error === 1'b1 ? "error" : slave_error === 1'b0 ? "ok" : "cut by presetn");
  endtask

  task automatic accesses();
    transfer(1'b0, 12'h000, 32'd0);
    if (read_data !== ID_VALUE || slave_error !== 1'b0) fail($sformatf("ID read %08h", read_data));
    transfer(1'b1, 12'h014, 32'h3);
    transfer(1'b0, 12'h010, 32'd0);
    transfer(1'b1, 12'h414, 32'd17);
    transfer(1'b0, 12'h414, 32'd0);
    transfer(1'b0, 12'h814, 32'd0);
    transfer(1'b1, 12'h100, 32'h105);
    transfer(1'b0, 12'h100, 32'd0);
    transfer(1'b0, 12'h020, 32'd0);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    transfer(1'b1, address, data);
    if (slave_error !== 1'b0) fail($sformatf("write of %08h to %03h refused", data, address));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                input string name, output bit matched);
    transfer(1'b0, address, 32'd0);
    matched = slave_error === 1'b0 && (read_data & mask) === value;
    if (!matched) fail($sformatf("%s %08h, %08h expected under mask %08h", name, read_data, value, mask));
  endtask

  task automatic wait_egress(input int frame, input int group);
    while (egress_position < 0 || egress_frame < frame || (egress_frame == frame && egress_position < 12 * group))
      @(negedge clk);
  endtask

  task automatic write_moves(input int slots[], input int codes[]);
    foreach (slots[i]) write_register(12'h400 + 12'(4 * slots[i]), 32'(codes[i]));
  endtask

  // SEQUENCE
  // Both resets from the start, then traffic with accesses, a core reset alone during a
  // transfer, an APB reset alone during a transfer, and accesses after each. The first commit is
  // then requested with a short timeout and the second once the first has swapped the pages.
  int commits;

  initial begin
    bit matched;
    bit page_matched;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (300) @(negedge clk);
    frame_due = 1'b1;
    accesses();

    fork
      transfer(1'b1, 12'h418, 32'd40);
      begin
        repeat (6) @(negedge clk);
        rst_n = 1'b0;
        repeat (30) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (400) @(negedge clk);
    frame_due = 1'b1;
    accesses();

    fork
      transfer(1'b1, 12'h41c, 32'd41);
      begin
        repeat (2) @(negedge pclk);
        presetn = 1'b0;
        repeat (5) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    accesses();

    // First commit
    write_register(12'h00c, 32'd2);
    write_moves(first_slots, first_codes);
    write_register(12'h008, 32'h1);
    check_register(12'h008, 32'h3, 32'h1, "COMMIT after the request", matched);

    // After the walks of the first frame the block must be aligned with its sweep done, and a
    // pointer read must be served.
    while (clocks < 12000) @(negedge clk);
    transfer(1'b0, 12'h010, 32'd0);
    if (read_data[9:8] !== 2'b11) fail($sformatf("STATUS %08h, aligned and sweep done expected", read_data));
    transfer(1'b0, 12'hc00, 32'd0);

    // First commit taken
    wait_egress(FIRST_SWAP_FRAME, 20);
    check_register(12'h010, 32'h7FF, 32'h703, "STATUS after the first commit", matched);
    check_register(12'h008, 32'h3, 32'h2, "COMMIT after the first commit", page_matched);
    if (matched && page_matched) commits++;
    check_register(12'h018, 32'hFF_FFFF, 32'(first_changes << 8), "LAST_COMMIT after the first commit", matched);
    check_register(12'h800, 32'hFF, 32'(first_page[0]), "MAP_ACTIVE[0]", matched);
    check_register(12'h800 + 12'(4 * 120), 32'hFF, 32'(first_page[120]), "MAP_ACTIVE[120]", matched);
    check_register(12'h400 + 12'(4 * 120), 32'hFF, 32'(first_page[120]), "MAP_STANDBY[120]", matched);
    check_register(12'hc00 + 12'(4 * 48), 32'hFFF, {20'd0, source_pointer(48), 2'd0}, "POINTER[48]", matched);
    check_register(12'hc00 + 12'(4 * 62), 32'h3, 32'd1, "POINTER[62]", matched);
    check_register(12'hc00 + 12'(4 * 131), 32'h3, 32'd2, "POINTER[131]", matched);
    if (apb_irq !== 1'b1) fail($sformatf("apb_irq %b after the first commit", apb_irq));
    write_register(12'h010, 32'h3);

    // Second commit
    write_register(12'h00c, 32'd16);
    write_moves(second_slots, second_codes);
    write_register(12'h008, 32'h1);
    wait_egress(SECOND_SWAP_FRAME, H2_GROUP + 2);
    check_register(12'h010, 32'h3, 32'h1, "STATUS after the second commit", matched);
    check_register(12'h008, 32'h3, 32'h0, "COMMIT after the second commit", page_matched);
    if (matched && page_matched) commits++;
    check_register(12'h018, 32'hFF_FFFF, 32'(second_ndfs << 16 | second_changes << 8), "LAST_COMMIT after the second commit", matched);
    check_register(12'h800 + 12'(4 * 120), 32'hFF, 32'(second_page[120]), "MAP_ACTIVE[120]", matched);

    while (clocks < RUN_CLOCKS) @(negedge clk);
    if (clk_checks < RUN_CLOCKS - 100 || pclk_checks < 100) fail("too few checks");
    if (frame_pulses < 2) fail($sformatf("%0d egress frame pulses, at least 2 expected", frame_pulses));
    if (commits != 2) fail($sformatf("%0d commits taken, 2 expected", commits));
    if (ndf_insertions != second_ndfs) fail($sformatf("%0d NDF pointers sent, %0d expected", ndf_insertions, second_ndfs));
    $display("XSTATE SIGNATURE clk %08h pclk %08h", clk_signature, pclk_signature);
    $display("XSTATE %s: %0d clk and %0d pclk checks, %0d APB transfers (%0d with slave error), %0d egress frame pulses, %0d commits taken, %0d NDF pointers sent, %0d egress bytes checked, %0d unknown outputs",
             failures == 0 ? "PASS" : "FAIL", clk_checks, pclk_checks, transfers, errors, frame_pulses,
             commits, ndf_insertions, egress_bytes, unknowns);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(RUN_CLOCKS * CLK_PERIOD * 3);
    $display("XSTATE FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
