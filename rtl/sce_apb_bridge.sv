// APB4 slave on pclk, with a four-phase request and acknowledge into the core clock domain.
module sce_apb_bridge (
  // APB SIDE
  input  logic        pclk,
  input  logic        prst,
  input  logic        prst_early,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // APB SIDE
  typedef enum logic [1:0] {
    P_IDLE,
    P_REQUEST,
    P_DRAIN
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_reset;
  logic        core_reset_seen;
  logic        start;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [3:0]  hold_strb;
  logic [31:0] response_rdata;
  logic        response_error;

  sce_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sce_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  assign start = apb_psel && apb_penable && !apb_pready && apb_state == P_IDLE;

  // The held access has no reset, so a request that the core sees after an APB reset is whole.
  always_ff @(posedge pclk) begin
    if (start && !core_reset_seen && !acknowledge_seen) begin
      hold_write <= apb_pwrite;
      hold_addr <= apb_paddr;
      hold_wdata <= apb_pwdata;
      hold_strb <= apb_pstrb;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_state <= P_DRAIN;
      request <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      case (apb_state)
        P_IDLE: begin
          if (start && core_reset_seen) begin
            apb_prdata <= '0;
            apb_pslverr <= 1'b1;
          end else if (start && !acknowledge_seen) begin
            request <= 1'b1;
            apb_state <= P_REQUEST;
          end
        end
        P_REQUEST: begin
          if (acknowledge_seen) begin
            apb_prdata <= response_error ? 32'd0 : response_rdata;
            apb_pslverr <= response_error;
            request <= 1'b0;
            apb_state <= P_DRAIN;
          end else if (core_reset_seen) begin
            apb_prdata <= '0;
            apb_pslverr <= 1'b1;
            request <= 1'b0;
            apb_state <= P_DRAIN;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            apb_state <= P_IDLE;
          end
        end
      endcase
    end
  end

  // PREADY, dropped one edge ahead of the APB reset
  always_ff @(posedge pclk) begin
    if (prst_early) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= (start && core_reset_seen)
          || (apb_state == P_REQUEST && (acknowledge_seen || core_reset_seen));
    end
  end

  // CORE SIDE
  // A request still high when the core leaves reset is never served. The core waits to see it low.
  logic        request_seen;
  logic        armed;

  sce_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign access = armed && request_seen && !acknowledge;
  assign access_write = hold_write;
  assign access_addr = hold_addr;
  assign access_wdata = hold_wdata;
  assign access_strb = hold_strb;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      core_reset <= 1'b1;
    end else begin
      core_reset <= 1'b0;
      if (!request_seen) begin
        armed <= 1'b1;
        acknowledge <= 1'b0;
      end else if (access) begin
        acknowledge <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      response_rdata <= access_rdata;
      response_error <= access_error;
    end
  end

endmodule
