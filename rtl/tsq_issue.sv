// Issue arbiter and new-request queue

module tsq_issue
  import tsq_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_req,
  input  logic                 rst,
  input  logic [1:0]           phase,
  input  logic                 phase_valid,
  input  logic                 test_enable,
  input  logic                 link_down,
  input  logic                 link_rst,
  output logic                 busy,

  // new requests from the builder
  input  logic                 push_valid,
  input  logic [7:0]           push_tag,

  // queued resends
  input  logic                 resend_valid,
  input  logic [7:0]           resend_tag,
  output logic                 resend_take,

  // second requests from the chainer
  input  logic                 chain_valid,
  input  logic [7:0]           chain_tag,
  input  logic [351:0]         chain_word,

  // generations
  input  logic [255:0][3:0]    gen,

  // request log port, phases 1 and 3
  output logic                 log_ce,
  output logic                 log_we,
  output logic [7:0]           log_addr,
  output logic [383:0]         log_wdata,
  input  logic [383:0]         log_rdata,

  // send events
  output logic                 send_valid,
  output logic [7:0]           send_tag,
  output logic                 defer_valid,
  output logic [7:0]           defer_tag,

  // issue register, loaded in phases 0 and 2
  output logic                 issue_valid,
  output logic [351:0]         issue_word
);

  // queue new requests
  logic [255:0][7:0] queue;
  logic [7:0]        write_pointer;
  logic [255:0]      read_row;
  logic [8:0]        queue_count;
  logic              queue_valid;
  logic [7:0]        queue_tag;
  logic [7:0]        row_tag;
  logic              fresh_push;
  logic [7:0]        fresh_tag;
  logic              queue_pop;
  logic              clk_queue;

  tsq_clock_gate u_queue_gate (
    .clk         (clk_core),
    .enable      (push_valid),
    .test_enable (test_enable),
    .gclk        (clk_queue)
  );

  always_ff @(posedge clk_queue) begin
    queue[write_pointer] <= push_tag;
  end

  always_ff @(posedge clk_req) begin
    if (rst) begin
      write_pointer <= '0;
      read_row <= 256'h1;
      queue_count <= '0;
      fresh_push <= 1'b0;
    end else if (phase_valid) begin
      if (push_valid)
        write_pointer <= write_pointer + 1'b1;
      if (queue_pop)
        read_row <= {read_row[254:0], read_row[255]};
      queue_count <= queue_pop ? queue_count + 9'(push_valid) - 9'd1 : queue_count + 9'(push_valid);
      fresh_push <= push_valid & (queue_count == 9'd0);
    end
  end

  assign queue_valid = (queue_count != 9'd0);

  // Read the head through a one-hot row pointer. It is refreshed every
  // cycle, and pops come two cycles apart, so it is never stale at a pop.
  logic [7:0] queue_head;
  always_comb begin
    queue_head = '0;
    for (int t = 0; t < 256; t++)
      queue_head = queue_head | (queue[t] & {8{read_row[t]}});
  end

  always_ff @(posedge clk_req) begin
    if (phase_valid) begin
      row_tag <= queue_head;
      fresh_tag <= push_tag;
    end
  end

  // Take a tag pushed into an empty queue in the cycle before straight from
  // the push, so that the next link slot does not idle.
  assign queue_tag = fresh_push ? fresh_tag : row_tag;

  // Hold sends from the first sign of a link reset until both views of it end.
  logic link_hold;
  assign link_hold = link_down | link_rst;

  // choose the send for each log access in phases 1 and 3
  logic access;
  logic use_chain;
  logic use_resend;
  logic use_queue;

  assign access = phase_valid & phase[0];
  assign use_chain = access & chain_valid;
  assign use_resend = access & ~chain_valid & ~link_hold & resend_valid;
  assign use_queue = access & ~chain_valid & ~link_hold & ~resend_valid & queue_valid;
  assign resend_take = use_resend;
  assign queue_pop = use_queue;

  assign log_ce = use_chain | use_resend | use_queue;
  assign log_we = use_chain;
  assign log_addr = use_chain ? chain_tag : (use_resend ? resend_tag : queue_tag);
  assign log_wdata = {chain_word, 32'h0};

  // A second request made while the link is in reset is left in the log
  // and queued as a resend, so it leaves after the release.
  assign defer_valid = use_chain & link_hold;
  assign defer_tag = chain_tag;

  logic       selected_chain;
  logic       selected_log;
  logic [7:0] selected_tag;
  logic [3:0] selected_gen;

  always_ff @(posedge clk_req) begin
    if (rst) begin
      selected_chain <= 1'b0;
      selected_log <= 1'b0;
    end else if (phase_valid) begin
      selected_chain <= use_chain & ~link_hold;
      selected_log <= use_resend | use_queue;
    end
  end

  always_ff @(posedge clk_req) begin
    if (access)
      selected_tag <= log_addr;
  end

  // A second request carries its own generation, so the read only needs
  // to choose between a resend and a new request.
  tsq_tag_read #(.WIDTH(4)) u_gen_read (
    .clk    (clk_req),
    .enable (phase_valid),
    .tag    (resend_valid ? resend_tag : queue_tag),
    .state  (gen),
    .data   (selected_gen)
  );

  // load the issue register in phases 0 and 2
  logic load;
  logic clk_issue;

  assign load = phase_valid & ~phase[0] & (selected_chain | selected_log);

  tsq_clock_gate u_issue_gate (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (test_enable),
    .gclk        (clk_issue)
  );

  always_ff @(posedge clk_issue) begin
    if (selected_chain)
      issue_word <= chain_word;
    else
      issue_word <= {log_rdata[383:372], selected_gen, log_rdata[367:32]};
  end

  always_ff @(posedge clk_req) begin
    if (rst)
      issue_valid <= 1'b0;
    else if (phase_valid && !phase[0])
      issue_valid <= selected_chain | selected_log;
  end

  assign send_valid = load;
  assign send_tag = selected_tag;

  assign busy = queue_valid | fresh_push | resend_valid | chain_valid | selected_chain | selected_log
              | issue_valid;

endmodule
