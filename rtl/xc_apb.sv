// APB3 slave in pclk and the pclk side of the request and acknowledge handshake to the core.
module xc_apb (
  input  logic        pclk,
  input  logic        presetn_sync,     // APB reset, released in pclk
  input  logic        core_rst_n_pclk,  // core reset, released in pclk
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,
  output logic        req,
  output logic [11:0] req_addr,
  output logic [8:0]  req_wdata,        // no register has a writable bit above 8
  output logic        req_write,
  input  logic        ack,              // clk domain
  input  logic [31:0] ack_rdata,        // clk domain, held while ack is high
  input  logic        ack_error,        // clk domain, held while ack is high
  input  logic        irq_level         // clk domain
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    WAIT,
    DRAIN
  } state_t;

  state_t state;
  logic   handshake_rst_n;
  logic   ack_sync;
  logic   lost;
  logic   complete;

  // Either reset holds the request low.
  assign handshake_rst_n = presetn_sync & core_rst_n_pclk;

  // SYNCHRONIZERS
  // The acknowledge synchronizer is reset by presetn alone, so a core reset reaches the state
  // machine only through this synchronizer and the lost flag below.
  xc_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (presetn_sync),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  xc_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk      (pclk),
    .rst_n    (presetn_sync),
    .async_in (irq_level),
    .sync_out (apb_irq)
  );

  // HELD REQUEST
  // The held fields are reset by presetn alone. With the core reset on them as well, a core
  // reset released on the capture edge would leave them cleared under a request that rises
  // one clock later.
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      req_addr  <= '0;
      req_wdata <= '0;
      req_write <= 1'b0;
    end else if (state == IDLE && apb_sel && apb_enable) begin
      req_addr  <= apb_addr;
      req_wdata <= apb_wdata[8:0];
      req_write <= apb_write;
    end
  end

  // The request rises one pclk after the held fields, and only on the way into WAIT, so a core
  // reset that clears it leaves it low until the transfer ends.
  always_ff @(posedge pclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      req <= 1'b0;
    end else if (state == LOAD) begin
      req <= 1'b1;
    end else if (complete) begin
      req <= 1'b0;
    end
  end

  // TRANSFER CONTROL
  // A request found low in WAIT was cleared by a core reset. The flag is the only flop that
  // samples it, so it takes that asynchronous edge alone and has a cycle to settle.
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      lost <= 1'b0;
    end else begin
      lost <= (state == WAIT) & ~req;
    end
  end

  assign complete = (state == WAIT) & (lost | ack_sync);

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (apb_sel && apb_enable) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= WAIT;
        end
        WAIT: begin
          if (complete) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // RESPONSE
  // Ready is high for exactly one cycle, the last of the access phase.
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
    end else begin
      apb_ready  <= complete;
      apb_slverr <= complete & (lost | ack_error);
      apb_rdata  <= (complete & ~lost) ? ack_rdata : '0;
    end
  end

endmodule
