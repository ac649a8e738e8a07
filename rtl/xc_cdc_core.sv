// Core side of the APB request and acknowledge handshake.
module xc_cdc_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_rst_n_clk,  // APB reset, released in clk
  input  logic        req,            // pclk domain
  input  logic [11:0] req_addr,       // pclk domain, held while req is high
  input  logic [8:0]  req_wdata,
  input  logic        req_write,
  output logic        ack,
  input  logic        regs_busy,
  input  logic        core_done,
  output logic        core_req,
  output logic [11:0] core_addr,
  output logic [8:0]  core_wdata,
  output logic        core_write
);

  typedef enum logic [1:0] {
    IDLE,
    CONFIRM,
    WAIT,
    ACK
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic       handshake_rst_n;
  logic       req_sync;
  logic       capture;
  logic       confirm;

  // Either reset holds this side of the handshake.
  assign handshake_rst_n = rst_n & apb_rst_n_clk;

  xc_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .async_in (req),
    .sync_out (req_sync)
  );

  // A map access left running by an APB reset must end before the next request is captured.
  assign capture = (state == IDLE) & req_sync & ~regs_busy;
  assign confirm = (state == CONFIRM) & (wait_count == 2'd2);

  // HANDSHAKE
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      ack        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          wait_count <= '0;
          if (capture) begin
            state <= CONFIRM;
          end
        end
        CONFIRM: begin
          wait_count <= wait_count + 2'd1;
          if (confirm) begin
            state <= req_sync ? WAIT : IDLE;
          end
        end
        WAIT: begin
          if (core_done) begin
            state <= ACK;
            ack   <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // CAPTURED REQUEST
  // These registers are reset by the core reset alone. An APB reset during a map access must
  // not clear the address or data that the access is still using. They are taken at the first
  // clock that sees the request and used only if the request is still high three clocks later,
  // so a request cut short by presetn is either made as issued or not made.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_addr  <= '0;
      core_wdata <= '0;
      core_write <= 1'b0;
    end else if (capture) begin
      core_addr  <= req_addr;
      core_wdata <= req_wdata;
      core_write <= req_write;
    end
  end

  // The pulse is reset by the core reset alone, so an APB reset never cuts it short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_req <= 1'b0;
    end else begin
      core_req <= confirm & req_sync;
    end
  end

endmodule
