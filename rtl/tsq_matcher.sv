// Response matcher

module tsq_matcher
  import tsq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           phase,
  input  logic                 phase_valid,
  input  logic                 drain_active,
  output logic                 busy,

  // responses from the receiver
  input  logic                 rx_valid,
  input  logic [RSP_W-1:0]     rx_word,
  input  logic [15:0]          rx_syndrome,

  // timed-out sends
  input  logic                 expired_valid,
  input  logic [7:0]           expired_tag,
  output logic                 expired_take,

  // per-tag state
  input  logic [255:0]         tag_busy,
  input  logic [255:0]         tag_stage,
  input  logic [255:0]         tag_waiting,
  input  logic [255:0]         tag_quarantine,
  input  logic [255:0][3:0]    tag_gen,
  input  logic [255:0][1:0]    tag_attempts,

  // sweep results about to be applied
  input  logic                 sweep_valid,
  input  logic [15:0]          sweep_group,
  input  logic [15:0]          sweep_expire,

  // tag context and retained-key reads
  output logic                 ctx_ce,
  output logic [7:0]           ctx_addr,
  input  logic [63:0]          ctx_rdata,
  output logic                 retained_ce,
  output logic [7:0]           retained_addr,

  // per-tag update
  output logic                 update_valid,
  output logic [15:0]          update_group,
  output logic [15:0]          update_lane,
  output logic                 update_busy_clear,
  output logic                 update_stage_set,
  output logic                 update_gen_advance,
  output logic                 update_attempt_clear,
  output logic                 update_attempt_inc,
  output logic                 update_wait_clear,
  output logic                 update_resend_set,
  output logic                 update_free_set,

  // reorder-buffer write
  output logic                 rob_write,
  output logic [9:0]           rob_index,
  output logic                 rob_first,
  output logic                 rob_second,
  output logic [127:0]         rob_first_data,
  output logic [127:0]         rob_second_data,

  // second request
  output logic                 chain_request,
  output logic [7:0]           chain_tag,
  output logic [3:0]           chain_gen,
  output logic [5:0]           chain_profile,
  output logic [3:0]           chain_table,
  output logic [4:0]           chain_length,
  output logic [22:0]          chain_index,

  // error counters
  output logic                 stale_inc,
  output logic                 bad_crc_inc,
  output logic                 resend_inc,
  output logic                 abandon_inc
);

  function automatic logic [15:0] decode(input logic [3:0] value);
    return 16'h1 << value;
  endfunction

  function automatic logic snoop(input logic [7:0] tag, input logic valid, input logic [15:0] group,
                                 input logic [15:0] expire);
    return valid & group[tag[7:4]] & expire[tag[3:0]];
  endfunction

  // start responses in phases 1 and 3 and final timeouts in phase 0
  logic       start_response;
  logic       start_expiry;
  logic       start;
  logic [7:0] start_tag;

  assign start_response = phase_valid & phase[0] & rx_valid;
  assign start_expiry = phase_valid & (phase == 2'd0) & expired_valid;
  assign start = start_response | start_expiry;
  assign start_tag = phase[0] ? rx_word[123:116] : expired_tag;
  assign expired_take = start_expiry;

  assign ctx_ce = start;
  assign ctx_addr = start_tag;

  logic [255:0][9:0] tag_state;
  logic [9:0]        state_read;

  always_comb begin
    for (int t = 0; t < 256; t++)
      tag_state[t] = {tag_busy[t], tag_stage[t], tag_waiting[t], tag_quarantine[t], tag_attempts[t], tag_gen[t]};
  end

  tsq_tag_read #(.WIDTH(10)) u_state_read (
    .clk    (clk),
    .enable (phase_valid),
    .tag    (start_tag),
    .state  (tag_state),
    .data   (state_read)
  );

  logic        s2_valid;
  logic        s2_response;
  logic [7:0]  s2_tag;
  logic        s2_lost;

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else if (phase_valid)
      s2_valid <= start;
  end

  always_ff @(posedge clk) begin
    if (phase_valid) begin
      s2_response <= phase[0];
      s2_tag <= start_tag;
      s2_lost <= snoop(start_tag, sweep_valid, sweep_group, sweep_expire);
    end
  end

  // Capture the tag context and the tag state. The receive register
  // holds the response word for one more cycle, so its fields and CRC
  // check are taken here.
  logic        s3_valid;
  logic        s3_response;
  logic [7:0]  s3_tag;
  logic [3:0]  s3_type;
  logic [3:0]  s3_gen;
  logic [3:0]  s3_mask;
  logic [91:0] s3_index;
  logic        s3_crc_good;
  logic        s3_lost;
  logic [9:0]  s3_state;
  logic [49:0] s3_context;

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else if (phase_valid)
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    if (phase_valid && s2_valid) begin
      s3_response <= s2_response;
      s3_tag <= s2_tag;
      s3_type <= rx_word[127:124];
      s3_gen <= rx_word[115:112];
      s3_mask <= rx_word[111:108];
      s3_index <= rx_word[107:16];
      s3_crc_good <= (rx_syndrome == 16'h0);
      s3_lost <= s2_lost | snoop(s2_tag, sweep_valid, sweep_group, sweep_expire);
      s3_state <= state_read;
      s3_context <= ctx_rdata[49:0];
    end
  end

  // decide
  logic        state_busy;
  logic        state_stage;
  logic        state_waiting;
  logic        state_quarantine;
  logic [1:0]  state_attempts;
  logic [3:0]  state_gen;
  logic [23:0] packet_id;
  logic [9:0]  entry;
  logic [5:0]  profile;
  logic        dependent;
  logic [3:0]  second_table;
  logic [4:0]  second_length;

  assign {state_busy, state_stage, state_waiting, state_quarantine, state_attempts, state_gen} = s3_state;
  assign {second_length, second_table, dependent, profile, entry, packet_id} = s3_context;

  // Any accepted operation on the same tag in the last three cycles makes
  // this one stale, because its state read came before that update.
  logic       s4_valid;
  logic       s4_effect;
  logic [7:0] s4_tag;
  logic [1:0] history_effect;
  logic [1:0][7:0] history_tag;
  logic       forward;

  assign forward = (s4_effect & (s4_tag == s3_tag))
                 | (history_effect[0] & (history_tag[0] == s3_tag))
                 | (history_effect[1] & (history_tag[1] == s3_tag));

  logic lost;
  logic response;
  logic expiry;
  logic checked;
  logic type_known;
  logic current;
  logic accept;
  logic retry;
  logic resend;
  logic abandon;
  logic result;
  logic chain;
  logic finish;
  logic complete;
  logic effect;

  assign lost = s3_lost | snoop(s3_tag, sweep_valid, sweep_group, sweep_expire) | forward;
  assign response = s3_valid & s3_response & ~drain_active;
  assign expiry = s3_valid & ~s3_response & state_busy;
  assign checked = response & s3_crc_good;
  assign type_known = (s3_type == RSP_RESULT) | (s3_type == RSP_REQ_CRC_ERROR);
  assign current = state_busy & state_waiting & (state_gen == s3_gen) & ~lost;
  assign accept = checked & type_known & current;

  assign retry = (accept & (s3_type == RSP_REQ_CRC_ERROR)) | expiry;
  assign resend = retry & (state_attempts != 2'd3);
  assign abandon = retry & (state_attempts == 2'd3);
  assign result = accept & (s3_type == RSP_RESULT);
  assign chain = result & ~state_stage & dependent & |s3_mask;
  assign finish = result & ~chain;
  assign complete = finish | abandon;
  assign effect = resend | abandon | result;

  // find the lowest valid hit
  logic [22:0] first_index;
  always_comb begin
    first_index = '0;
    for (int i = 3; i >= 0; i--)
      if (s3_mask[i])
        first_index = s3_index[91-23*i -: 23];
  end

  // register the update, the buffer write and the counts
  logic        stale_count;
  logic        bad_crc_count;
  logic        resend_count;
  logic        abandon_count;
  logic [7:0]  s4_status;
  logic [3:0]  s4_mask;
  logic [91:0] s4_index;
  logic [23:0] s4_id;
  logic [5:0]  s4_profile;
  logic        s4_stage;
  logic        s4_hits;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_effect <= 1'b0;
      history_effect <= '0;
      update_valid <= 1'b0;
      rob_write <= 1'b0;
      chain_request <= 1'b0;
      stale_count <= 1'b0;
      bad_crc_count <= 1'b0;
      resend_count <= 1'b0;
      abandon_count <= 1'b0;
    end else if (phase_valid) begin
      s4_valid <= s3_valid;
      s4_effect <= effect;
      history_effect <= {history_effect[0], s4_effect};
      update_valid <= effect;
      rob_write <= (~state_stage & (result | abandon)) | complete;
      chain_request <= chain;
      stale_count <= checked & ~(type_known & current);
      bad_crc_count <= response & ~s3_crc_good;
      resend_count <= resend;
      abandon_count <= abandon;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_valid) begin
      history_tag <= {history_tag[0], s4_tag};
    end
    if (phase_valid && s3_valid) begin
      s4_tag <= s3_tag;
      update_group <= decode(s3_tag[7:4]);
      update_lane <= decode(s3_tag[3:0]);
      update_busy_clear <= complete;
      update_stage_set <= chain;
      update_gen_advance <= resend | chain;
      update_attempt_clear <= chain;
      update_attempt_inc <= resend;
      update_wait_clear <= effect;
      update_resend_set <= resend;
      update_free_set <= complete & ~state_quarantine;
      rob_index <= entry;
      rob_first <= ~state_stage & (result | abandon);
      rob_second <= complete;
      s4_status <= {5'b0, chain | (state_stage & complete), abandon & state_stage, abandon & ~state_stage};
      s4_mask <= s3_mask;
      s4_index <= s3_index;
      s4_id <= packet_id;
      s4_profile <= profile;
      s4_stage <= state_stage;
      s4_hits <= result;
      chain_tag <= s3_tag;
      chain_gen <= state_gen + 1'b1;
      chain_profile <= profile;
      chain_table <= second_table;
      chain_length <= second_length;
      chain_index <= first_index;
    end
  end

  // format hits, invalid hits all zero
  logic [95:0] hits;
  always_comb begin
    for (int i = 0; i < 4; i++)
      hits[95-24*i -: 24] = (s4_hits & s4_mask[i]) ? {1'b1, s4_index[91-23*i -: 23]} : 24'h0;
  end

  assign rob_first_data = {s4_id, s4_status, s4_stage ? 96'h0 : hits};
  assign rob_second_data = {s4_stage ? hits : 96'h0, s4_status, 17'h0, rob_index[9], s4_profile};

  // read the retained key for a possible second request
  assign retained_ce = phase_valid & response & s3_crc_good & (s3_type == RSP_RESULT) & ~state_stage & dependent;
  assign retained_addr = s3_tag;

  assign stale_inc = stale_count & phase_valid;
  assign bad_crc_inc = bad_crc_count & phase_valid;
  assign resend_inc = resend_count & phase_valid;
  assign abandon_inc = abandon_count & phase_valid;

  assign busy = rx_valid | expired_valid | s2_valid | s3_valid | s4_valid | s4_effect | (|history_effect);

endmodule
