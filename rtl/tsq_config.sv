// Kumasi-TSQ configuration registers
module tsq_config
  import tsq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [1:0] phase,
  input  logic phase_valid,
  input  logic test_enable,
  input  logic cmd_req,
  input  logic [3:0] cmd_opcode,
  input  logic [15:0] cmd_addr,
  input  logic [63:0] cmd_wdata,
  output logic cmd_ack,
  output logic [3:0] cmd_status,
  output logic [63:0] cmd_rdata,
  input  logic drain_active,
  output logic accept_enable,
  output logic [7:0] timeout_ticks,
  output logic [7:0] drain_limit_ticks,
  input  logic sync_slip,
  input  logic link_down,
  input  logic stale_inc,
  input  logic bad_crc_inc,
  input  logic resend_inc,
  input  logic abandon_inc,
  output logic prof_req,
  output logic prof_we,
  output logic prof_table,
  output logic [5:0] prof_addr,
  output logic [255:0] prof_wdata,
  input  logic prof_done,
  input  logic [255:0] prof_rdata,
  output logic cnt_req,
  output logic cnt_clear,
  output logic [5:0] cnt_profile,
  output logic [1:0] cnt_index,
  input  logic cnt_done,
  input  logic [63:0] cnt_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    MEMORY,
    ACK
  } command_state_t;

  command_state_t state;
  logic gclk;
  logic req_synced;
  logic req_dropped;
  logic [3:0] op_q;
  logic [15:0] addr_q;
  logic [63:0] wdata_q;
  logic [63:0] stage [3];
  logic slip_seen;
  logic [31:0] stale_count;
  logic [31:0] bad_crc_count;
  logic [31:0] resend_count;
  logic [31:0] abandon_count;
  logic is_write;
  logic is_read;
  logic in_regs;
  logic in_profile;
  logic in_counter;
  logic legal;
  logic execute;
  logic reg_write;
  logic memory_done;
  logic [63:0] memory_rdata;
  logic [63:0] reg_rdata;

  // The request crosses from the ring clock. Its synchronizer runs on the
  // free clock so that a request can open the gate.
  tsq_sync2 u_req_sync (
    .clk(clk),
    .d(cmd_req),
    .q(req_synced)
  );

  tsq_clock_gate u_gate (
    .clk(clk),
    .enable(phase_valid & (rst | req_synced | (state != IDLE) | stale_inc | bad_crc_inc | resend_inc | abandon_inc | sync_slip)),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  // decode the held command
  assign is_write = op_q == RING_WRITE;
  assign is_read = op_q == RING_READ;
  assign in_regs = addr_q[15:4] == 12'd0 && addr_q[3:0] <= REG_ABANDONED[3:0];
  assign in_profile = addr_q[15:9] == REG_PROFILE_BASE[15:9];
  assign in_counter = addr_q[15:8] == REG_COUNTER_BASE[15:8];
  assign legal = (is_write | is_read) & (in_regs | in_profile | in_counter) & ~(is_write & addr_q == REG_ID);

  assign execute = state == WAIT && !drain_active;
  assign reg_write = execute & legal & in_regs & is_write;

  // register read data
  always_comb begin
    case (addr_q[3:0])
      REG_ID[3:0]: reg_rdata = ID_VALUE;
      REG_CONTROL[3:0]: reg_rdata = {63'd0, accept_enable};
      REG_TIMEOUT[3:0]: reg_rdata = {56'd0, timeout_ticks};
      REG_DRAIN_LIMIT[3:0]: reg_rdata = {56'd0, drain_limit_ticks};
      REG_STATUS[3:0]: reg_rdata = {61'd0, link_down, drain_active, slip_seen};
      REG_STALE[3:0]: reg_rdata = {32'd0, stale_count};
      REG_BAD_CRC[3:0]: reg_rdata = {32'd0, bad_crc_count};
      REG_RESENDS[3:0]: reg_rdata = {32'd0, resend_count};
      default: reg_rdata = {32'd0, abandon_count};
    endcase
  end

  // profile and counter completions
  assign memory_done = (prof_req & prof_done) | (cnt_req & cnt_done);

  always_comb begin
    if (!is_read)
      memory_rdata = 64'd0;
    else if (cnt_req)
      memory_rdata = cnt_rdata;
    else
      memory_rdata = prof_rdata[64 * addr_q[1:0] +: 64];
  end

  // command sequence
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      req_dropped <= 1'b0;
      cmd_ack <= 1'b0;
      cmd_status <= RS_DONE;
      cmd_rdata <= 64'd0;
      prof_req <= 1'b0;
      cnt_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_synced) begin
            state <= WAIT;
            req_dropped <= 1'b0;
          end
        end
        WAIT: begin
          if (!req_synced)
            req_dropped <= 1'b1;
          if (execute) begin
            if (legal && in_profile && !(is_write && addr_q[1:0] != 2'd3)) begin
              state <= MEMORY;
              prof_req <= 1'b1;
            end else if (legal && in_counter) begin
              state <= MEMORY;
              cnt_req <= 1'b1;
            end else begin
              // a request that fell while waiting gets no acknowledge
              if (req_dropped || !req_synced) begin
                state <= IDLE;
              end else begin
                state <= ACK;
                cmd_ack <= 1'b1;
              end
              cmd_status <= legal ? RS_DONE : RS_ERROR;
              cmd_rdata <= (legal && is_read) ? reg_rdata : 64'd0;
            end
          end
        end
        MEMORY: begin
          if (!req_synced)
            req_dropped <= 1'b1;
          if (memory_done) begin
            if (req_dropped || !req_synced) begin
              state <= IDLE;
            end else begin
              state <= ACK;
              cmd_ack <= 1'b1;
            end
            cmd_status <= RS_DONE;
            cmd_rdata <= memory_rdata;
            prof_req <= 1'b0;
            cnt_req <= 1'b0;
          end
        end
        default: begin
          if (!req_synced) begin
            state <= IDLE;
            cmd_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the command words when the request is first seen. The ring node
  // keeps them stable while its request is high.
  always_ff @(posedge gclk) begin
    if (state == IDLE && req_synced) begin
      op_q <= cmd_opcode;
      addr_q <= cmd_addr;
      wdata_q <= cmd_wdata;
    end
  end

  // profile row staging
  always_ff @(posedge gclk) begin
    if (execute && legal && in_profile && is_write && addr_q[1:0] != 2'd3)
      stage[addr_q[1:0]] <= wdata_q;
  end

  assign prof_we = is_write;
  assign prof_table = addr_q[8];
  assign prof_addr = addr_q[7:2];
  assign prof_wdata = {wdata_q, stage[2], stage[1], stage[0]};

  assign cnt_clear = is_write;
  assign cnt_profile = addr_q[7:2];
  assign cnt_index = addr_q[1:0];

  // control registers
  always_ff @(posedge gclk) begin
    if (rst) begin
      accept_enable <= 1'b1;
      timeout_ticks <= TIMEOUT_DEFAULT;
      drain_limit_ticks <= DRAIN_LIMIT_DEFAULT;
    end else if (reg_write) begin
      if (addr_q == REG_CONTROL)
        accept_enable <= wdata_q[0];
      if (addr_q == REG_TIMEOUT)
        timeout_ticks <= wdata_q[7:0];
      if (addr_q == REG_DRAIN_LIMIT)
        drain_limit_ticks <= wdata_q[7:0];
    end
  end

  // sticky slip, write 1 to clear
  always_ff @(posedge gclk) begin
    if (rst)
      slip_seen <= 1'b0;
    else if (sync_slip)
      slip_seen <= 1'b1;
    else if (reg_write && addr_q == REG_STATUS && wdata_q[0])
      slip_seen <= 1'b0;
  end

  // error counters, saturating, cleared by any write
  function automatic logic [31:0] count_next(input logic [31:0] count, input logic inc, input logic clear);
    if (clear)
      return {31'd0, inc};
    else if (inc && count != 32'hffff_ffff)
      return count + 32'd1;
    else
      return count;
  endfunction

  always_ff @(posedge gclk) begin
    if (rst) begin
      stale_count <= 32'd0;
      bad_crc_count <= 32'd0;
      resend_count <= 32'd0;
      abandon_count <= 32'd0;
    end else begin
      stale_count <= count_next(stale_count, stale_inc, reg_write && addr_q == REG_STALE);
      bad_crc_count <= count_next(bad_crc_count, bad_crc_inc, reg_write && addr_q == REG_BAD_CRC);
      resend_count <= count_next(resend_count, resend_inc, reg_write && addr_q == REG_RESENDS);
      abandon_count <= count_next(abandon_count, abandon_inc, reg_write && addr_q == REG_ABANDONED);
    end
  end

endmodule
