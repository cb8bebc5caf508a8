// APB slave on the APB clock

module pbu_apb_slave (
  input  logic        pclk,
  input  logic        prst_sync_n,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // request to the core, held while apb_req is high
  output logic        apb_req,
  output logic        apb_write,
  output logic [11:0] apb_addr,
  output logic [31:0] apb_wdata,

  // answer from the core, on the core clock
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND
  } state_t;

  state_t state;
  logic   ack_synced;
  logic   busy_synced;
  logic   start;
  logic   finish;

  // synchronisers
  pbu_sync u_ack_sync (
    .clk      (pclk),
    .async_in (core_ack),
    .sync_out (ack_synced)
  );

  pbu_sync u_busy_sync (
    .clk      (pclk),
    .async_in (core_busy),
    .sync_out (busy_synced)
  );

  // Start a request in the access phase, and only when the core is idle with its acknowledge low.
  // After an APB reset alone the core may still finish an older command, and its acknowledge must not answer this one.
  assign start = (state == IDLE) & psel & penable & ~ack_synced & ~busy_synced;
  assign finish = (state == REQUEST) & ack_synced;

  // handshake state
  always_ff @(posedge pclk) begin
    if (!prst_sync_n) begin
      state <= IDLE;
      apb_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
            apb_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (finish) begin
            state <= RESPOND;
            apb_req <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold the transfer for the core
  always_ff @(posedge pclk) begin
    if (start) begin
      apb_write <= pwrite;
      apb_addr <= paddr;
      apb_wdata <= pwdata;
    end
  end

  // capture the answer
  always_ff @(posedge pclk) begin
    if (!prst_sync_n) begin
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else if (finish) begin
      prdata <= core_rdata;
      pslverr <= core_error;
    end
  end

  // The answer crosses with no synchroniser of its own, so a change in the pclk cycle that ends in its capture could
  // be taken as a mix of old and new bits.
  assert property (@(posedge pclk) disable iff (!prst_sync_n) finish |-> $stable(core_rdata) && $stable(core_error))
    else $error("APB answer changed in the cycle before its capture");

  // Clear pready asynchronously, so that no transfer completes at the edge where the slave enters reset.
  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      pready <= 1'b0;
    end else begin
      pready <= finish;
    end
  end

endmodule
