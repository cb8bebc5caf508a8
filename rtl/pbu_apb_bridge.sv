// APB bridge, core side

module pbu_apb_bridge (
  input  logic        clk,
  input  logic        rst_sync_n,

  // request from the APB clock, held while apb_req is high
  input  logic        apb_req,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,

  // answer, held while core_ack is high
  output logic        core_ack,
  output logic        core_busy,
  output logic [31:0] core_rdata,
  output logic        core_error,

  // register bus
  output logic        bus_valid,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   req_synced;
  logic   start;
  logic   finish;

  // synchroniser
  pbu_sync u_req_sync (
    .clk      (clk),
    .async_in (apb_req),
    .sync_out (req_synced)
  );

  // Start nothing for 40 cycles after the core reset (32 ns at 800 ps). The slave can still capture an acknowledge
  // that reached its synchroniser before the reset up to two pclk periods after the acknowledge fell, and the held
  // answer must not change before then.
  localparam logic [5:0] HOLD_OFF_CYCLES = 6'd40;

  logic [5:0] hold_off_count;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hold_off_count <= HOLD_OFF_CYCLES;
    end else if (hold_off_count != 6'd0) begin
      hold_off_count <= hold_off_count - 6'd1;
    end
  end

  assign start = (state == IDLE) & req_synced & (hold_off_count == 6'd0);
  assign finish = (state == ACCESS) & bus_done;

  // handshake state
  // core_busy stays high from the request to the fall of the acknowledge, so the APB side never pairs an old answer with a new request.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= IDLE;
      bus_valid <= 1'b0;
      core_ack <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      bus_valid <= start;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ACCESS;
            core_busy <= 1'b1;
          end
        end
        ACCESS: begin
          if (finish) begin
            state <= ACKNOWLEDGE;
            core_ack <= 1'b1;
          end
        end
        default: begin
          if (!req_synced) begin
            state <= IDLE;
            core_ack <= 1'b0;
            core_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // take the held transfer
  always_ff @(posedge clk) begin
    if (start) begin
      bus_write <= apb_write;
      bus_addr <= apb_addr;
      bus_wdata <= apb_wdata;
    end
  end

  // hold the answer
  always_ff @(posedge clk) begin
    if (finish) begin
      core_rdata <= bus_rdata;
      core_error <= bus_error;
    end
  end

endmodule
