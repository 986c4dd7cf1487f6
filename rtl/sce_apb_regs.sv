// Control and status registers in the core clock domain.
module sce_apb_regs #(
  parameter int NUM_MUL = 4,
  parameter logic [7:0] REVISION = 8'h01   // ID[15:8], counts revisions of function
) (
  input  logic        clk,
  input  logic        rst,

  // ACCESS FROM THE BRIDGE
  input  logic        access,               // one clock per access
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_strb,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // PASS CONTROL
  output logic        commit,
  output logic [2:0]  commit_table,
  output logic [3:0]  commit_phases_m1,
  output logic [10:0] commit_records,
  input  logic        slot_full,

  // STATUS AND EVENTS
  input  logic        status_ingest,
  input  logic        status_build,
  input  logic        status_rounds,
  input  logic        status_wait_challenge,
  input  logic        weight_noncanonical,
  input  logic        chal_noncanonical,
  input  logic        chal_unexpected,
  input  logic        claim_taken
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_COMMAND = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_ERROR = 10'h004;
  localparam logic [9:0] ADDR_PASS_COUNT = 10'h005;

  // ID, with the revision byte from kept tie cells
  logic [7:0]  revision;
  logic [31:0] id_value;

  sce_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  assign id_value = {16'h5CE5, revision, 8'(NUM_MUL)};

  // REGISTERS
  logic [2:0]  config_table;
  logic [3:0]  config_phases_m1;
  logic [10:0] config_records;
  logic [2:0]  error_bits;
  logic [31:0] pass_count;
  logic [31:0] config_value;

  assign config_value = {5'd0, config_records, 8'd0, config_phases_m1, 1'b0, config_table};
  assign commit_table = config_table;
  assign commit_phases_m1 = config_phases_m1;
  assign commit_records = config_records;

  // DECODE
  logic [9:0]  word;
  logic        aligned;
  logic        write_config;
  logic        write_command;
  logic        write_error;
  logic        start;
  logic        config_ok;

  assign word = access_addr[11:2];
  assign aligned = access_addr[1:0] == 2'b00;
  assign write_config = access && access_write && aligned && word == ADDR_CONFIG;
  assign write_command = access && access_write && aligned && word == ADDR_COMMAND;
  assign write_error = access && access_write && aligned && word == ADDR_ERROR;
  assign start = write_command && access_strb[0] && access_wdata[0];
  assign config_ok = (config_table <= 3'd4) && (config_records != 11'd0) && (config_records <= 11'd1024);
  assign commit = start && !slot_full && config_ok;

  always_comb begin
    access_rdata = '0;
    access_error = 1'b0;
    if (!aligned) begin
      access_error = 1'b1;
    end else begin
      case (word)
        ADDR_ID: begin
          access_rdata = id_value;
          access_error = access_write;
        end
        ADDR_CONFIG: begin
          access_rdata = config_value;
        end
        ADDR_COMMAND: begin
          access_error = start && !commit;
        end
        ADDR_STATUS: begin
          access_rdata = {27'd0, status_wait_challenge, status_rounds, status_build, status_ingest, slot_full};
          access_error = access_write;
        end
        ADDR_ERROR: begin
          access_rdata = {29'd0, error_bits};
        end
        ADDR_PASS_COUNT: begin
          access_rdata = pass_count;
          access_error = access_write;
        end
        default: begin
          access_error = 1'b1;
        end
      endcase
    end
    if (access_error) begin
      access_rdata = '0;
    end
  end

  // CONFIG, written byte by byte
  always_ff @(posedge clk) begin
    if (rst) begin
      config_table <= 3'd0;
      config_phases_m1 <= 4'd15;
      config_records <= 11'd1024;
    end else if (write_config) begin
      if (access_strb[0]) begin
        config_table <= access_wdata[2:0];
        config_phases_m1 <= access_wdata[7:4];
      end
      if (access_strb[2]) begin
        config_records[7:0] <= access_wdata[23:16];
      end
      if (access_strb[3]) begin
        config_records[10:8] <= access_wdata[26:24];
      end
    end
  end

  // ERROR, where a set wins over a clear
  logic [2:0] error_set;
  logic [2:0] error_clear;

  assign error_set = {chal_unexpected, chal_noncanonical, weight_noncanonical};
  assign error_clear = (write_error && access_strb[0]) ? access_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // PASS_COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_count <= '0;
    end else if (claim_taken) begin
      pass_count <= pass_count + 32'd1;
    end
  end

endmodule
