// Per-tag state read port

module tsq_tag_read #(
  parameter int WIDTH = 4
) (
  input  logic                      clk,
  input  logic                      enable,
  input  logic [7:0]                tag,
  input  logic [255:0][WIDTH-1:0]   state,
  output logic [WIDTH-1:0]          data
);

  logic [15:0][WIDTH-1:0] lanes;
  logic [3:0]             lane;

  // select the group first, the lane one cycle later
  always_ff @(posedge clk) begin
    if (enable) begin
      for (int l = 0; l < 16; l++)
        lanes[l] <= state[{tag[7:4], 4'(l)}];
      lane <= tag[3:0];
    end
  end

  assign data = lanes[lane];

endmodule
