// Kumasi-TSQ per-profile counters
module tsq_counters
  import tsq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [1:0] phase,
  input  logic phase_valid,
  input  logic test_enable,
  input  logic drain_active,
  input  logic inc_valid,
  input  logic [PROFILE_W-1:0] inc_profile,
  input  logic inc_good,
  input  logic inc_abandoned,
  input  logic inc_nohit,
  input  logic inc_chained,
  input  logic cnt_req,
  input  logic cnt_clear,
  input  logic [PROFILE_W-1:0] cnt_profile,
  input  logic [1:0] cnt_index,
  output logic cnt_done,
  output logic [63:0] cnt_rdata
);

  localparam logic [1:0] RMW_IDLE = 2'd0;
  localparam logic [1:0] RMW_READ = 2'd1;
  localparam logic [1:0] RMW_WRITE = 2'd2;

  logic gclk;
  logic step;
  logic [1:0] rmw_state [2];
  logic [6:0] rmw_addr [2];
  logic [63:0] rmw_data [2];
  logic [1:0] rmw_read;
  logic [1:0] rmw_write;
  logic [1:0] rmw_read_last;
  logic [1:0] inc_hit;
  logic [6:0] inc_addr [2];
  logic ring_busy;
  logic ring_take;
  logic ring_stage;
  logic ring_macro;
  logic ring_read_last;
  logic [1:0] ring_access;
  logic sweep_done;
  logic sweep_write;
  logic [6:0] sweep_addr;
  logic [1:0] macro_ce;
  logic [1:0] macro_we;
  logic [6:0] macro_addr [2];
  logic [63:0] macro_wdata [2];
  logic [63:0] macro_rdata [2];

  // Held cycles change nothing, but the cycle after a read still captures
  // the macro output, which is valid in that cycle only. The gate therefore
  // also opens for a pending capture.
  assign step = phase_valid & ~rst;

  tsq_clock_gate u_gate (
    .clk(clk),
    .enable((phase_valid & (rst | inc_valid | (rmw_state[0] != RMW_IDLE) | (rmw_state[1] != RMW_IDLE)
             | cnt_req | ring_busy | ring_stage | cnt_done | (drain_active & ~sweep_done)))
            | (|rmw_read_last) | ring_read_last),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  // increment requests, one per macro
  assign inc_hit[0] = inc_good | inc_abandoned;
  assign inc_hit[1] = inc_nohit | inc_chained;
  assign inc_addr[0] = {inc_profile, inc_abandoned};
  assign inc_addr[1] = {inc_profile, inc_chained};

  // Slots of a packet cycle: increment read in phase 0, write in phase 2,
  // clear sweep in phase 1, ring read or clear in phase 3. A write lands
  // before the next read of any counter, so no bypass is needed.
  for (genvar m = 0; m < 2; m++) begin : g_rmw
    assign rmw_read[m] = step & (phase == 2'd0) & (rmw_state[m] == RMW_READ);
    assign rmw_write[m] = step & (phase == 2'd2) & (rmw_state[m] == RMW_WRITE);

    always_ff @(posedge gclk) begin
      if (rst)
        rmw_state[m] <= RMW_IDLE;
      else if (step && inc_valid && inc_hit[m])
        rmw_state[m] <= RMW_READ;
      else if (rmw_read[m])
        rmw_state[m] <= RMW_WRITE;
      else if (rmw_write[m])
        rmw_state[m] <= RMW_IDLE;
    end

    always_ff @(posedge gclk) begin
      if (step && inc_valid && inc_hit[m])
        rmw_addr[m] <= inc_addr[m];
    end

    // register the macro output ahead of the adder
    always_ff @(posedge gclk) begin
      if (rmw_read_last[m])
        rmw_data[m] <= macro_rdata[m];
    end
  end

  // ring read or clear
  assign ring_take = step & (phase == 2'd3) & cnt_req & ~ring_busy;
  assign ring_access[0] = ring_take & ~cnt_index[1];
  assign ring_access[1] = ring_take & cnt_index[1];

  always_ff @(posedge gclk) begin
    if (rst) begin
      ring_busy <= 1'b0;
      ring_stage <= 1'b0;
      cnt_done <= 1'b0;
    end else if (step) begin
      if (ring_take)
        ring_busy <= 1'b1;
      else if (!cnt_req)
        ring_busy <= 1'b0;
      ring_stage <= ring_take;
      cnt_done <= ring_stage;
    end
  end

  always_ff @(posedge gclk) begin
    if (ring_take)
      ring_macro <= cnt_index[1];
  end

  always_ff @(posedge gclk) begin
    if (ring_read_last)
      cnt_rdata <= macro_rdata[ring_macro];
  end

  // clear sweep while draining
  assign sweep_write = step & (phase == 2'd1) & drain_active & ~sweep_done;

  always_ff @(posedge gclk) begin
    if (rst) begin
      sweep_addr <= 7'd0;
      sweep_done <= 1'b0;
    end else if (sweep_write) begin
      sweep_addr <= sweep_addr + 7'd1;
      sweep_done <= sweep_addr == 7'd127;
    end
  end

  // read flags, one cycle behind each read
  always_ff @(posedge gclk) begin
    if (rst) begin
      rmw_read_last <= 2'd0;
      ring_read_last <= 1'b0;
    end else begin
      rmw_read_last <= rmw_read;
      ring_read_last <= ring_take & ~cnt_clear;
    end
  end

  // counter macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_ce[m] = rmw_read[m] | rmw_write[m] | ring_access[m] | sweep_write;
    assign macro_we[m] = rmw_write[m] | (ring_access[m] & cnt_clear) | sweep_write;

    always_comb begin
      if (ring_access[m])
        macro_addr[m] = {cnt_profile, cnt_index[0]};
      else if (sweep_write)
        macro_addr[m] = sweep_addr;
      else
        macro_addr[m] = rmw_addr[m];
    end

    assign macro_wdata[m] = rmw_write[m] ? rmw_data[m] + 64'd1 : 64'd0;
  end

  tsq_sram_128x64 u_counter0 (
    .clk(gclk),
    .ce(macro_ce[0]),
    .we(macro_we[0]),
    .addr(macro_addr[0]),
    .wdata(macro_wdata[0]),
    .rdata(macro_rdata[0])
  );

  tsq_sram_128x64 u_counter1 (
    .clk(gclk),
    .ce(macro_ce[1]),
    .we(macro_we[1]),
    .addr(macro_addr[1]),
    .wdata(macro_wdata[1]),
    .rdata(macro_rdata[1])
  );

endmodule
