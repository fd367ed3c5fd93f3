// Request builder

module tsq_builder #(
  parameter int NUM_SELECTORS = tsq_pkg::NUM_SELECTORS
) (
  input  logic                 clk_core,
  input  logic                 clk_req,
  input  logic                 rst,
  input  logic [1:0]           phase,
  input  logic                 phase_valid,
  input  logic                 test_enable,
  output logic                 busy,

  // descriptor head and flow control
  input  logic                 head_valid,
  input  logic [511:0]         head_fields,
  input  logic [23:0]          head_id,
  input  logic [5:0]           head_profile,
  output logic                 head_take,
  output logic                 accept_ok,
  input  logic                 accept_enable,
  input  logic                 drain_active,

  // tag and reorder-buffer allocation
  input  logic                 alloc_valid,
  input  logic [7:0]           alloc_tag,
  output logic                 alloc_take,
  output logic [9:0]           rob_tail,
  input  logic [9:0]           rob_head,

  // profile tables
  output logic [1:0]           profile_ce,
  output logic                 profile_we,
  output logic [5:0]           profile_addr,
  output logic [255:0]         profile_wdata,
  input  logic [255:0]         profile_rdata0,
  input  logic [255:0]         profile_rdata1,

  // configuration access to the profile tables
  input  logic                 prof_req,
  input  logic                 prof_we,
  input  logic                 prof_table,
  input  logic [5:0]           prof_addr,
  input  logic [255:0]         prof_wdata,
  output logic                 prof_done,
  output logic [255:0]         prof_rdata,

  // tag context, retained keys and request log writes
  output logic                 ctx_ce,
  output logic [7:0]           ctx_addr,
  output logic [63:0]          ctx_wdata,
  output logic                 retained_ce,
  output logic [7:0]           retained_addr,
  output logic [255:0]         retained_wdata,
  output logic                 log_ce,
  output logic [7:0]           log_addr,
  output logic [383:0]         log_wdata,

  // new-request queue
  output logic                 push_valid,
  output logic [7:0]           push_tag
);

  localparam int ITEMS = NUM_SELECTORS + tsq_pkg::NUM_RETAINED;
  localparam int LANES = (ITEMS + 2) / 3;
  localparam int SLOTS = 3 * LANES;

  // Take the head in phase 0 only with a tag picked and an entry free.
  // Otherwise the head waits, the input buffer fills behind it and
  // pkt_desc_ready falls, so every tag and entry can be used.
  logic       rob_full;
  logic       rob_space;
  logic       take;

  assign rob_full = ((rob_tail ^ rob_head) == 10'h200);
  assign take = phase_valid & (phase == 2'd0) & head_valid & alloc_valid & rob_space & ~drain_active & ~rst;
  assign alloc_take = take;

  logic [511:0] fields;
  logic [23:0]  packet_id;
  logic [5:0]   profile;
  logic         clk_desc;

  tsq_clock_gate u_desc_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (test_enable),
    .gclk        (clk_desc)
  );

  always_ff @(posedge clk_desc) begin
    fields <= head_fields;
    packet_id <= head_id;
    profile <= head_profile;
  end

  // track the stages, one per core cycle after the take
  logic [6:1] stage_valid;
  logic [7:0] tag;
  logic [9:0] rob_index;

  // The tail moves only at a take, so a flag from the cycle before is exact.
  always_ff @(posedge clk_req) begin
    if (rst) begin
      head_take <= 1'b0;
      stage_valid <= '0;
      rob_tail <= '0;
      rob_space <= 1'b0;
    end else if (phase_valid) begin
      rob_space <= ~rob_full;
      if (phase == 2'd0)
        head_take <= take;
      stage_valid <= {stage_valid[5:1], take};
      if (stage_valid[1])
        rob_tail <= rob_tail + 1'b1;
    end
  end

  always_ff @(posedge clk_req) begin
    if (take) begin
      tag <= alloc_tag;
      rob_index <= rob_tail;
    end
  end

  // accept while enabled and out of the drain
  always_ff @(posedge clk_core) begin
    if (rst)
      accept_ok <= 1'b0;
    else if (phase_valid && phase == 2'd2)
      accept_ok <= accept_enable & ~drain_active;
  end

  // read the profile tables in phase 0, serve the configuration in phase 2
  logic         config_slot;
  logic         config_served;
  logic         config_read;
  logic         config_table;
  logic         config_reply;
  logic         config_done;

  assign config_slot = phase_valid & (phase == 2'd2) & prof_req & ~config_served;

  always_comb begin
    profile_ce = '0;
    profile_we = 1'b0;
    profile_addr = head_profile;
    profile_wdata = prof_wdata;
    if (phase_valid && phase == 2'd0 && head_valid && !drain_active) begin
      profile_ce = 2'b11;
    end else if (config_slot) begin
      profile_ce[prof_table] = 1'b1;
      profile_we = prof_we;
      profile_addr = prof_addr;
    end
  end

  always_ff @(posedge clk_req) begin
    if (rst) begin
      config_served <= 1'b0;
      config_reply <= 1'b0;
      config_done <= 1'b0;
    end else if (phase_valid) begin
      if (config_slot)
        config_served <= 1'b1;
      else if (!prof_req)
        config_served <= 1'b0;
      if (config_slot)
        config_reply <= 1'b1;
      else if (phase == 2'd3)
        config_reply <= 1'b0;
      config_done <= config_reply & (phase == 2'd3);
    end
  end

  always_ff @(posedge clk_req) begin
    if (config_slot) begin
      config_read <= ~prof_we;
      config_table <= prof_table;
    end
    if (phase_valid && config_reply && config_read && phase == 2'd3)
      prof_rdata <= config_table ? profile_rdata1 : profile_rdata0;
  end

  // load the recipe from the table outputs in phase 1
  logic                    clk_recipe;
  logic [SLOTS-1:0][4:0]   selector;
  logic [4:0]              first_length;
  logic [3:0]              first_table;
  logic                    dependent;
  logic [3:0]              second_table;
  logic [4:0]              second_length;

  tsq_clock_gate u_recipe_gate (
    .clk         (clk_core),
    .enable      (phase_valid & stage_valid[1]),
    .test_enable (test_enable),
    .gclk        (clk_recipe)
  );

  always_ff @(posedge clk_recipe) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (i < NUM_SELECTORS)
        selector[i] <= profile_rdata0[5*i +: 5];
      else if (i < ITEMS)
        selector[i] <= profile_rdata1[5*(i-NUM_SELECTORS) +: 5];
      else
        selector[i] <= '0;
    end
    first_length <= profile_rdata0[104:100];
    first_table <= profile_rdata0[108:105];
    dependent <= profile_rdata1[80];
    second_table <= profile_rdata1[84:81];
    second_length <= profile_rdata1[89:85];
  end

  // write the tag context in phase 2
  assign ctx_ce = phase_valid & stage_valid[2];
  assign ctx_addr = tag;
  assign ctx_wdata = {14'b0, second_length, second_table, dependent, profile, rob_index, packet_id};

  // select fields in three passes, phases 2, 3 and 0
  logic [2:0]               pass;
  logic [LANES-1:0][15:0]   lane_field;
  logic [ITEMS-1:0][15:0]   item;
  logic [4:0]               key_units;

  assign pass = stage_valid[4:2];
  assign key_units = (first_length > 5'(NUM_SELECTORS)) ? 5'(NUM_SELECTORS) : first_length;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [4:0] select;
      select = ({5{pass[0]}} & selector[k])
             | ({5{pass[1]}} & selector[LANES+k])
             | ({5{pass[2]}} & selector[2*LANES+k]);
      lane_field[k] = fields[16*select +: 16];
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_pass
    logic clk_pass;

    tsq_clock_gate u_pass_gate (
      .clk         (clk_core),
      .enable      (phase_valid & pass[j]),
      .test_enable (test_enable),
      .gclk        (clk_pass)
    );

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      localparam int I = j * LANES + k;
      if (I < NUM_SELECTORS) begin : g_key
        logic [15:0] value;
        always_ff @(posedge clk_pass)
          value <= (5'(I) < key_units) ? lane_field[k] : 16'b0;
        assign item[I] = value;
      end else if (I < ITEMS) begin : g_retained
        logic [15:0] value;
        always_ff @(posedge clk_pass)
          value <= lane_field[k];
        assign item[I] = value;
      end
    end
  end

  // write the log and the retained key in phase 2 of the next packet cycle
  logic [7:0]  write_tag;
  logic [5:0]  write_profile;
  logic [3:0]  write_table;
  logic [4:0]  write_length;

  always_ff @(posedge clk_req) begin
    if (phase_valid && stage_valid[4]) begin
      write_tag <= tag;
      write_profile <= profile;
      write_table <= first_table;
      write_length <= first_length;
    end
  end

  logic [tsq_pkg::KEY_W-1:0] first_key;
  always_comb begin
    first_key = '0;
    for (int i = 0; i < NUM_SELECTORS; i++)
      first_key[tsq_pkg::KEY_W-1-16*i -: 16] = item[i];
  end

  logic [255:0] retained_key;
  always_comb begin
    for (int j = 0; j < tsq_pkg::NUM_RETAINED; j++)
      retained_key[255-16*j -: 16] = item[NUM_SELECTORS+j];
  end

  assign log_ce = phase_valid & stage_valid[6];
  assign log_addr = write_tag;
  assign log_wdata = {tsq_pkg::REQ_FIRST, write_tag, 4'h0, write_profile, write_table, write_length, 1'b0, first_key, 32'h0};
  assign retained_ce = phase_valid & stage_valid[6];
  assign retained_addr = write_tag;
  assign retained_wdata = retained_key;
  assign push_valid = phase_valid & stage_valid[6];
  assign push_tag = write_tag;

  assign prof_done = config_done & phase_valid;
  assign busy = (head_valid & (phase == 2'd0)) | head_take | (|stage_valid) | prof_req | config_served | config_reply | config_done;

endmodule
