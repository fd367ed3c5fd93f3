// Reorder buffer

module tsq_rob
  import tsq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           phase,
  input  logic                 phase_valid,
  input  logic                 drain_active,
  output logic                 busy,

  // writes from the matcher, phases 0, 2 and 3
  input  logic                 write_valid,
  input  logic [9:0]           write_index,
  input  logic                 write_first,
  input  logic                 write_second,
  input  logic [127:0]         first_data,
  input  logic [127:0]         second_data,

  // entry pointers
  input  logic [9:0]           tail,
  output logic [9:0]           head,

  // macros: 0 and 1 hold even entries, 2 and 3 odd entries
  output logic [3:0]           rob_ce,
  output logic [3:0]           rob_we,
  output logic [7:0]           rob_addr,
  output logic [127:0]         rob_wdata_first,
  output logic [127:0]         rob_wdata_second,
  input  logic [127:0]         rob_rdata0,
  input  logic [127:0]         rob_rdata1,
  input  logic [127:0]         rob_rdata2,
  input  logic [127:0]         rob_rdata3,

  // result output
  input  logic                 space,
  output logic                 push,
  output logic [RES_W-1:0]     push_data,

  // per-profile counters
  output logic                 inc_valid,
  output logic [5:0]           inc_profile,
  output logic                 inc_good,
  output logic                 inc_abandoned,
  output logic                 inc_nohit,
  output logic                 inc_chained
);

  logic         count_valid;
  logic         pop;
  logic         popped;
  logic         popped_bank;
  logic         popped_lap;
  logic         space_seen;
  logic         pending;
  logic         finish;
  logic [8:0]   clear_count;
  logic         clearing;

  // The second half of an entry carries the lap bit of its sequence
  // number, so a read of the head shows whether that entry is complete.
  // The drain after reset writes every second half with lap 1 first.
  assign clearing = drain_active & ~clear_count[8];
  assign pop = phase_valid & (phase == 2'd1) & space_seen & pending;

  // read in phase 1, write in the other phases
  logic write_odd;
  assign write_odd = write_index[0];

  always_comb begin
    rob_ce = '0;
    rob_we = '0;
    rob_addr = (phase == 2'd1) ? head[8:1] : write_index[8:1];
    rob_wdata_second = second_data;
    if (pop) begin
      rob_ce = head[0] ? 4'b1100 : 4'b0011;
    end else if (phase_valid && write_valid) begin
      rob_ce = {write_odd & write_second, write_odd & write_first, ~write_odd & write_second, ~write_odd & write_first};
      rob_we = rob_ce;
    end else if (phase_valid && clearing) begin
      rob_ce = 4'b1010;
      rob_we = 4'b1010;
      rob_addr = clear_count[7:0];
      rob_wdata_second = 128'h40;
    end
  end

  assign rob_wdata_first = first_data;

  // sweep the second halves during the drain
  always_ff @(posedge clk) begin
    if (rst)
      clear_count <= '0;
    else if (phase_valid && clearing && !pop && !write_valid)
      clear_count <= clear_count + 1'b1;
  end

  // read out in order
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      popped <= 1'b0;
      push <= 1'b0;
      count_valid <= 1'b0;
      space_seen <= 1'b0;
      pending <= 1'b0;
    end else if (phase_valid) begin
      pending <= (head != tail) & ~pop & ~finish;
      if (phase == 2'd0)
        space_seen <= space;
      if (finish)
        head <= head + 1'b1;
      popped <= pop;
      if (phase == 2'd2)
        push <= finish;
      count_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      popped_bank <= head[0];
      popped_lap <= head[9];
    end
  end

  // assemble the result from both halves
  logic [127:0] first_half;
  logic [127:0] second_half;
  logic [7:0]   status;

  assign first_half = popped_bank ? rob_rdata2 : rob_rdata0;
  assign second_half = popped_bank ? rob_rdata3 : rob_rdata1;
  assign status = first_half[103:96] | second_half[31:24];
  assign finish = phase_valid & popped & (second_half[6] == popped_lap);

  always_ff @(posedge clk) begin
    if (finish) begin
      push_data <= {first_half[127:104], status, first_half[95:0], second_half[127:32]};
      inc_profile <= second_half[5:0];
      inc_good <= ~status[ST_FIRST_ABANDONED] & ~status[ST_SECOND_ABANDONED];
      inc_abandoned <= status[ST_FIRST_ABANDONED] | status[ST_SECOND_ABANDONED];
      inc_nohit <= ~status[ST_FIRST_ABANDONED] & ~(first_half[95] | first_half[71] | first_half[47] | first_half[23]);
      inc_chained <= status[ST_CHAINED];
    end
  end

  assign inc_valid = count_valid & phase_valid;
  assign busy = (head != tail) | popped | push | count_valid | clearing;

endmodule
