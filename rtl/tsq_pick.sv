// Tag picker

module tsq_pick (
  input  logic         clk,
  input  logic         rst,
  input  logic         step,
  input  logic [255:0] pending,
  input  logic         take,
  output logic         valid,
  output logic [7:0]   tag,
  output logic         clear,
  output logic [15:0]  clear_group,
  output logic [15:0]  clear_lane
);

  logic        group_valid;
  logic [15:0] group_onehot;
  logic        pick_valid;
  logic [15:0] pick_group;
  logic [15:0] pick_lane;
  logic [7:0]  pick_tag;
  logic        fresh;

  function automatic logic [15:0] lowest(input logic [15:0] bits);
    logic [15:0] result;
    for (int i = 0; i < 16; i++)
      result[i] = bits[i] & ~|(bits & ((16'h1 << i) - 16'h1));
    return result;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] result;
    result = '0;
    for (int i = 0; i < 16; i++)
      if (onehot[i])
        result = result | 4'(i);
    return result;
  endfunction

  // hide the last pick until its owner clears the pending bit
  logic [255:0] masked;
  always_comb begin
    for (int g = 0; g < 16; g++)
      for (int l = 0; l < 16; l++)
        masked[16*g+l] = pending[16*g+l] & ~(fresh & pick_group[g] & pick_lane[l]);
  end

  // summarize groups
  logic [15:0] summary;
  always_comb begin
    for (int g = 0; g < 16; g++)
      summary[g] = |masked[16*g +: 16];
  end

  // Search the held group without the mask. A lane search never runs in
  // the cycle after a pick, so the bit of that pick has already been cleared.
  logic [15:0] lanes;
  always_comb begin
    lanes = '0;
    for (int g = 0; g < 16; g++)
      lanes = lanes | (pending[16*g +: 16] & {16{group_onehot[g]}});
  end

  logic [15:0] next_group;
  logic [15:0] next_lane;
  logic        load_pick;
  assign next_group = lowest(summary);
  assign next_lane = lowest(lanes);
  assign load_pick = group_valid & ~pick_valid;

  // alternate group search and lane search
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      pick_valid <= 1'b0;
      fresh <= 1'b0;
    end else if (step) begin
      fresh <= load_pick & |lanes;
      if (load_pick) begin
        group_valid <= 1'b0;
        pick_valid <= |lanes;
      end else begin
        if (take)
          pick_valid <= 1'b0;
        if (!group_valid)
          group_valid <= |summary;
      end
    end
  end

  // The pick registers load whenever they are empty, and the valid bit
  // tells whether a group was ready.
  always_ff @(posedge clk) begin
    if (step && !pick_valid) begin
      pick_group <= group_onehot;
      pick_lane <= next_lane;
      pick_tag <= {encode(group_onehot), encode(next_lane)};
    end
    if (step && !load_pick && !group_valid)
      group_onehot <= next_group;
  end

  assign valid = pick_valid;
  assign tag = pick_tag;
  assign clear = fresh;
  assign clear_group = pick_group;
  assign clear_lane = pick_lane;

endmodule
