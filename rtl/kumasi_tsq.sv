// Kumasi-TSQ top level

module kumasi_tsq #(
  parameter int NUM_SELECTORS = tsq_pkg::NUM_SELECTORS
) (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 rst_link_n,
  input  logic                 div_sync,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,

  input  logic                 pkt_desc_valid,
  output logic                 pkt_desc_ready,
  input  logic [511:0]         pkt_desc_fields,
  input  logic [23:0]          pkt_desc_id,
  input  logic [5:0]           pkt_desc_profile,
  output logic                 pkt_res_valid,
  input  logic                 pkt_res_ready,
  output logic [223:0]         pkt_res_data,

  output logic                 clk_link_out,
  output logic                 lnk_tx_valid,
  output logic [383:0]         lnk_tx_word,
  input  logic                 lnk_rx_valid,
  input  logic [127:0]         lnk_rx_word,

  input  logic                 clk_ring,
  input  logic                 rst_ring_n,
  input  logic                 ring_in_valid,
  input  logic [15:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [15:0]          ring_out_data
);

  // Hold the scan outputs low outside scan shift. The chain ends are stitched to these gates after
  // placement, so in functional mode the ports stay quiet instead of following the last flop.
  for (genvar chain = 0; chain < 8; chain++) begin : g_scan_out
    tsq_scan_out u_gate (
      .chain_end (1'b0),
      .scan_en   (scan_en),
      .scan_out  (scan_out[chain])
    );
  end

  // make clocks, phase and resets
  logic       core_clk;
  logic       link_clk;
  logic       pkt_clk;
  logic       ring_clk;
  logic [1:0] phase;
  logic       phase_valid;
  logic       core_rst;
  logic       pkt_rst;
  logic       link_rst;
  logic       link_down;
  logic       ring_rst;
  logic       sync_slip;

  tsq_clocks u_clocks (
    .clk_core    (clk_core),
    .clk_ring    (clk_ring),
    .rst_n       (rst_n),
    .rst_link_n  (rst_link_n),
    .rst_ring_n  (rst_ring_n),
    .div_sync    (div_sync),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .link_clk    (link_clk),
    .pkt_clk     (pkt_clk),
    .ring_clk    (ring_clk),
    .phase       (phase),
    .phase_valid (phase_valid),
    .core_rst    (core_rst),
    .pkt_rst     (pkt_rst),
    .link_rst    (link_rst),
    .link_down   (link_down),
    .ring_rst    (ring_rst),
    .sync_slip   (sync_slip)
  );

  tsq_clock_out u_link_out (
    .clk_in  (link_clk),
    .clk_out (clk_link_out)
  );

  // gate the core clock branches
  logic builder_busy;
  logic issue_busy;
  logic matcher_busy;
  logic chainer_busy;
  logic rob_busy;
  logic tag_busy;
  logic free_busy;
  logic clk_req;
  logic clk_rsp;
  logic clk_out;
  logic clk_tag;
  logic clk_free;

  tsq_clock_gate u_req_gate (
    .clk         (core_clk),
    .enable      (phase_valid & (core_rst | builder_busy | issue_busy)),
    .test_enable (scan_en),
    .gclk        (clk_req)
  );

  tsq_clock_gate u_rsp_gate (
    .clk         (core_clk),
    .enable      (phase_valid & (core_rst | matcher_busy | chainer_busy)),
    .test_enable (scan_en),
    .gclk        (clk_rsp)
  );

  tsq_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (phase_valid & (core_rst | rob_busy)),
    .test_enable (scan_en),
    .gclk        (clk_out)
  );

  tsq_clock_gate u_tag_gate (
    .clk         (core_clk),
    .enable      (phase_valid & (core_rst | tag_busy)),
    .test_enable (scan_en),
    .gclk        (clk_tag)
  );

  tsq_clock_gate u_free_gate (
    .clk         (core_clk),
    .enable      (phase_valid & (core_rst | free_busy)),
    .test_enable (scan_en),
    .gclk        (clk_free)
  );

  // connect the packet ports
  logic         accept_ok;
  logic         head_valid;
  logic [511:0] head_fields;
  logic [23:0]  head_id;
  logic [5:0]   head_profile;
  logic         head_take;
  logic         push;
  logic [223:0] push_data;
  logic         space;

  tsq_pkt_in u_pkt_in (
    .clk              (pkt_clk),
    .rst              (pkt_rst),
    .test_enable      (scan_en),
    .pkt_desc_valid   (pkt_desc_valid),
    .pkt_desc_ready   (pkt_desc_ready),
    .pkt_desc_fields  (pkt_desc_fields),
    .pkt_desc_id      (pkt_desc_id),
    .pkt_desc_profile (pkt_desc_profile),
    .accept_ok        (accept_ok),
    .head_valid       (head_valid),
    .head_fields      (head_fields),
    .head_id          (head_id),
    .head_profile     (head_profile),
    .head_take        (head_take)
  );

  tsq_pkt_out u_pkt_out (
    .clk           (pkt_clk),
    .rst           (pkt_rst),
    .test_enable   (scan_en),
    .pkt_res_valid (pkt_res_valid),
    .pkt_res_data  (pkt_res_data),
    .pkt_res_ready (pkt_res_ready),
    .push          (push),
    .push_data     (push_data),
    .space         (space)
  );

  // connect the ring node and configuration
  logic         cmd_req;
  logic [3:0]   cmd_opcode;
  logic [15:0]  cmd_addr;
  logic [63:0]  cmd_wdata;
  logic         cmd_ack;
  logic [3:0]   cmd_status;
  logic [63:0]  cmd_rdata;
  logic         drain_active;
  logic         accept_enable;
  logic [7:0]   timeout_ticks;
  logic [7:0]   drain_limit_ticks;
  logic         stale_inc;
  logic         bad_crc_inc;
  logic         resend_inc;
  logic         matcher_resend_inc;
  logic         retry_inc;
  logic         abandon_inc;
  logic         prof_req;
  logic         prof_we;
  logic         prof_table;
  logic [5:0]   prof_addr;
  logic [255:0] prof_wdata;
  logic         prof_done;
  logic [255:0] prof_rdata;
  logic         cnt_req;
  logic         cnt_clear;
  logic [5:0]   cnt_profile;
  logic [1:0]   cnt_index;
  logic         cnt_done;
  logic [63:0]  cnt_rdata;

  tsq_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .test_enable    (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cmd_req        (cmd_req),
    .cmd_opcode     (cmd_opcode),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_ack        (cmd_ack),
    .cmd_status     (cmd_status),
    .cmd_rdata      (cmd_rdata)
  );

  tsq_config u_config (
    .clk               (core_clk),
    .rst               (core_rst),
    .phase             (phase),
    .phase_valid       (phase_valid),
    .test_enable       (scan_en),
    .cmd_req           (cmd_req),
    .cmd_opcode        (cmd_opcode),
    .cmd_addr          (cmd_addr),
    .cmd_wdata         (cmd_wdata),
    .cmd_ack           (cmd_ack),
    .cmd_status        (cmd_status),
    .cmd_rdata         (cmd_rdata),
    .drain_active      (drain_active),
    .accept_enable     (accept_enable),
    .timeout_ticks     (timeout_ticks),
    .drain_limit_ticks (drain_limit_ticks),
    .sync_slip         (sync_slip),
    .link_down         (link_down),
    .stale_inc         (stale_inc),
    .bad_crc_inc       (bad_crc_inc),
    .resend_inc        (resend_inc),
    .abandon_inc       (abandon_inc),
    .prof_req          (prof_req),
    .prof_we           (prof_we),
    .prof_table        (prof_table),
    .prof_addr         (prof_addr),
    .prof_wdata        (prof_wdata),
    .prof_done         (prof_done),
    .prof_rdata        (prof_rdata),
    .cnt_req           (cnt_req),
    .cnt_clear         (cnt_clear),
    .cnt_profile       (cnt_profile),
    .cnt_index         (cnt_index),
    .cnt_done          (cnt_done),
    .cnt_rdata         (cnt_rdata)
  );

  // allocate tags
  logic               alloc_valid;
  logic [7:0]         alloc_tag;
  logic               alloc_take;
  logic               send_valid;
  logic [7:0]         send_tag;
  logic               defer_valid;
  logic [7:0]         defer_tag;
  logic               update_valid;
  logic [15:0]        update_group;
  logic [15:0]        update_lane;
  logic               update_busy_clear;
  logic               update_stage_set;
  logic               update_gen_advance;
  logic               update_attempt_clear;
  logic               update_attempt_inc;
  logic               update_wait_clear;
  logic               update_resend_set;
  logic               update_free_set;
  logic               resend_valid;
  logic [7:0]         resend_tag;
  logic               resend_take;
  logic               expired_valid;
  logic [7:0]         expired_tag;
  logic               expired_take;
  logic               sweep_valid;
  logic [15:0]        sweep_group;
  logic [15:0]        sweep_expire;
  logic [255:0]       tag_busy_state;
  logic [255:0]       tag_stage;
  logic [255:0]       tag_waiting;
  logic [255:0]       tag_quarantine;
  logic [255:0][3:0]  tag_gen;
  logic [255:0][1:0]  tag_attempts;

  tsq_tag_alloc u_tag_alloc (
    .clk_core             (core_clk),
    .clk_tag              (clk_tag),
    .clk_free             (clk_free),
    .rst                  (core_rst),
    .phase_valid          (phase_valid),
    .link_down            (link_down),
    .timeout_ticks        (timeout_ticks),
    .drain_limit_ticks    (drain_limit_ticks),
    .drain_active         (drain_active),
    .tag_busy             (tag_busy),
    .free_busy            (free_busy),
    .alloc_valid          (alloc_valid),
    .alloc_tag            (alloc_tag),
    .alloc_take           (alloc_take),
    .send_valid           (send_valid),
    .send_tag             (send_tag),
    .defer_valid          (defer_valid),
    .defer_tag            (defer_tag),
    .update_valid         (update_valid),
    .update_group         (update_group),
    .update_lane          (update_lane),
    .update_busy_clear    (update_busy_clear),
    .update_stage_set     (update_stage_set),
    .update_gen_advance   (update_gen_advance),
    .update_attempt_clear (update_attempt_clear),
    .update_attempt_inc   (update_attempt_inc),
    .update_wait_clear    (update_wait_clear),
    .update_resend_set    (update_resend_set),
    .update_free_set      (update_free_set),
    .resend_valid         (resend_valid),
    .resend_tag           (resend_tag),
    .resend_take          (resend_take),
    .expired_valid        (expired_valid),
    .expired_tag          (expired_tag),
    .expired_take         (expired_take),
    .matcher_resend       (matcher_resend_inc),
    .retry_inc            (retry_inc),
    .sweep_valid          (sweep_valid),
    .sweep_group          (sweep_group),
    .sweep_expire         (sweep_expire),
    .busy                 (tag_busy_state),
    .stage                (tag_stage),
    .waiting              (tag_waiting),
    .quarantine           (tag_quarantine),
    .gen                  (tag_gen),
    .attempts             (tag_attempts)
  );

  // build and issue requests
  logic [9:0]   rob_tail;
  logic [9:0]   rob_head;
  logic [1:0]   profile_ce;
  logic         profile_we;
  logic [5:0]   profile_addr;
  logic [255:0] profile_wdata;
  logic [255:0] profile_rdata0;
  logic [255:0] profile_rdata1;
  logic         build_ctx_ce;
  logic [7:0]   build_ctx_addr;
  logic [63:0]  build_ctx_wdata;
  logic         build_retained_ce;
  logic [7:0]   build_retained_addr;
  logic [255:0] build_retained_wdata;
  logic         build_log_ce;
  logic [7:0]   build_log_addr;
  logic [383:0] build_log_wdata;
  logic         push_valid;
  logic [7:0]   push_tag;

  tsq_builder #(.NUM_SELECTORS(NUM_SELECTORS)) u_builder (
    .clk_core       (core_clk),
    .clk_req        (clk_req),
    .rst            (core_rst),
    .phase          (phase),
    .phase_valid    (phase_valid),
    .test_enable    (scan_en),
    .busy           (builder_busy),
    .head_valid     (head_valid),
    .head_fields    (head_fields),
    .head_id        (head_id),
    .head_profile   (head_profile),
    .head_take      (head_take),
    .accept_ok      (accept_ok),
    .accept_enable  (accept_enable),
    .drain_active   (drain_active),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_take     (alloc_take),
    .rob_tail       (rob_tail),
    .rob_head       (rob_head),
    .profile_ce     (profile_ce),
    .profile_we     (profile_we),
    .profile_addr   (profile_addr),
    .profile_wdata  (profile_wdata),
    .profile_rdata0 (profile_rdata0),
    .profile_rdata1 (profile_rdata1),
    .prof_req       (prof_req),
    .prof_we        (prof_we),
    .prof_table     (prof_table),
    .prof_addr      (prof_addr),
    .prof_wdata     (prof_wdata),
    .prof_done      (prof_done),
    .prof_rdata     (prof_rdata),
    .ctx_ce         (build_ctx_ce),
    .ctx_addr       (build_ctx_addr),
    .ctx_wdata      (build_ctx_wdata),
    .retained_ce    (build_retained_ce),
    .retained_addr  (build_retained_addr),
    .retained_wdata (build_retained_wdata),
    .log_ce         (build_log_ce),
    .log_addr       (build_log_addr),
    .log_wdata      (build_log_wdata),
    .push_valid     (push_valid),
    .push_tag       (push_tag)
  );

  logic         chain_valid;
  logic [7:0]   chain_tag;
  logic [351:0] chain_word;
  logic         issue_log_ce;
  logic         issue_log_we;
  logic [7:0]   issue_log_addr;
  logic [383:0] issue_log_wdata;
  logic [383:0] log_rdata;
  logic         issue_valid;
  logic [351:0] issue_word;

  tsq_issue u_issue (
    .clk_core     (core_clk),
    .clk_req      (clk_req),
    .rst          (core_rst),
    .phase        (phase),
    .phase_valid  (phase_valid),
    .test_enable  (scan_en),
    .link_down    (link_down),
    .link_rst     (link_rst),
    .busy         (issue_busy),
    .push_valid   (push_valid),
    .push_tag     (push_tag),
    .resend_valid (resend_valid),
    .resend_tag   (resend_tag),
    .resend_take  (resend_take),
    .chain_valid  (chain_valid),
    .chain_tag    (chain_tag),
    .chain_word   (chain_word),
    .gen          (tag_gen),
    .log_ce       (issue_log_ce),
    .log_we       (issue_log_we),
    .log_addr     (issue_log_addr),
    .log_wdata    (issue_log_wdata),
    .log_rdata    (log_rdata),
    .send_valid   (send_valid),
    .send_tag     (send_tag),
    .defer_valid  (defer_valid),
    .defer_tag    (defer_tag),
    .issue_valid  (issue_valid),
    .issue_word   (issue_word)
  );

  tsq_framer u_framer (
    .clk_link     (link_clk),
    .rst          (link_rst),
    .test_enable  (scan_en),
    .issue_valid  (issue_valid),
    .issue_word   (issue_word),
    .lnk_tx_valid (lnk_tx_valid),
    .lnk_tx_word  (lnk_tx_word)
  );

  // receive and match responses
  logic         rx_valid;
  logic [127:0] rx_word;
  logic [15:0]  rx_syndrome;
  logic         match_ctx_ce;
  logic [7:0]   match_ctx_addr;
  logic [63:0]  ctx_rdata;
  logic         match_retained_ce;
  logic [7:0]   match_retained_addr;
  logic [255:0] retained_rdata;
  logic         rob_write;
  logic [9:0]   rob_index;
  logic         rob_first;
  logic         rob_second;
  logic [127:0] rob_first_data;
  logic [127:0] rob_second_data;
  logic         chain_request;
  logic [7:0]   request_tag;
  logic [3:0]   request_gen;
  logic [5:0]   request_profile;
  logic [3:0]   request_table;
  logic [4:0]   request_length;
  logic [22:0]  request_index;

  tsq_receiver u_receiver (
    .clk_link     (link_clk),
    .clk_core     (core_clk),
    .rst          (core_rst),
    .phase        (phase),
    .phase_valid  (phase_valid),
    .link_down    (link_down),
    .lnk_rx_valid (lnk_rx_valid),
    .lnk_rx_word  (lnk_rx_word),
    .rx_valid     (rx_valid),
    .rx_word      (rx_word),
    .rx_syndrome  (rx_syndrome)
  );

  tsq_matcher u_matcher (
    .clk                  (clk_rsp),
    .rst                  (core_rst),
    .phase                (phase),
    .phase_valid          (phase_valid),
    .drain_active         (drain_active),
    .busy                 (matcher_busy),
    .rx_valid             (rx_valid),
    .rx_word              (rx_word),
    .rx_syndrome          (rx_syndrome),
    .expired_valid        (expired_valid),
    .expired_tag          (expired_tag),
    .expired_take         (expired_take),
    .tag_busy             (tag_busy_state),
    .tag_stage            (tag_stage),
    .tag_waiting          (tag_waiting),
    .tag_quarantine       (tag_quarantine),
    .tag_gen              (tag_gen),
    .tag_attempts         (tag_attempts),
    .sweep_valid          (sweep_valid),
    .sweep_group          (sweep_group),
    .sweep_expire         (sweep_expire),
    .ctx_ce               (match_ctx_ce),
    .ctx_addr             (match_ctx_addr),
    .ctx_rdata            (ctx_rdata),
    .retained_ce          (match_retained_ce),
    .retained_addr        (match_retained_addr),
    .update_valid         (update_valid),
    .update_group         (update_group),
    .update_lane          (update_lane),
    .update_busy_clear    (update_busy_clear),
    .update_stage_set     (update_stage_set),
    .update_gen_advance   (update_gen_advance),
    .update_attempt_clear (update_attempt_clear),
    .update_attempt_inc   (update_attempt_inc),
    .update_wait_clear    (update_wait_clear),
    .update_resend_set    (update_resend_set),
    .update_free_set      (update_free_set),
    .rob_write            (rob_write),
    .rob_index            (rob_index),
    .rob_first            (rob_first),
    .rob_second           (rob_second),
    .rob_first_data       (rob_first_data),
    .rob_second_data      (rob_second_data),
    .chain_request        (chain_request),
    .chain_tag            (request_tag),
    .chain_gen            (request_gen),
    .chain_profile        (request_profile),
    .chain_table          (request_table),
    .chain_length         (request_length),
    .chain_index          (request_index),
    .stale_inc            (stale_inc),
    .bad_crc_inc          (bad_crc_inc),
    .resend_inc           (matcher_resend_inc),
    .abandon_inc          (abandon_inc)
  );

  assign resend_inc = matcher_resend_inc | retry_inc;

  tsq_chainer u_chainer (
    .clk_core       (core_clk),
    .clk_rsp        (clk_rsp),
    .rst            (core_rst),
    .phase          (phase),
    .phase_valid    (phase_valid),
    .test_enable    (scan_en),
    .busy           (chainer_busy),
    .request        (chain_request),
    .tag            (request_tag),
    .gen            (request_gen),
    .profile        (request_profile),
    .search_table   (request_table),
    .key_length     (request_length),
    .index          (request_index),
    .retained_rdata (retained_rdata),
    .chain_valid    (chain_valid),
    .chain_tag      (chain_tag),
    .chain_word     (chain_word)
  );

  // reorder results
  logic [3:0]   rob_ce;
  logic [3:0]   rob_we;
  logic [7:0]   rob_addr;
  logic [127:0] rob_wdata_first;
  logic [127:0] rob_wdata_second;
  logic [127:0] rob_rdata0;
  logic [127:0] rob_rdata1;
  logic [127:0] rob_rdata2;
  logic [127:0] rob_rdata3;
  logic         inc_valid;
  logic [5:0]   inc_profile;
  logic         inc_good;
  logic         inc_abandoned;
  logic         inc_nohit;
  logic         inc_chained;

  tsq_rob u_rob (
    .clk              (clk_out),
    .rst              (core_rst),
    .phase            (phase),
    .phase_valid      (phase_valid),
    .drain_active     (drain_active),
    .busy             (rob_busy),
    .write_valid      (rob_write),
    .write_index      (rob_index),
    .write_first      (rob_first),
    .write_second     (rob_second),
    .first_data       (rob_first_data),
    .second_data      (rob_second_data),
    .tail             (rob_tail),
    .head             (rob_head),
    .rob_ce           (rob_ce),
    .rob_we           (rob_we),
    .rob_addr         (rob_addr),
    .rob_wdata_first  (rob_wdata_first),
    .rob_wdata_second (rob_wdata_second),
    .rob_rdata0       (rob_rdata0),
    .rob_rdata1       (rob_rdata1),
    .rob_rdata2       (rob_rdata2),
    .rob_rdata3       (rob_rdata3),
    .space            (space),
    .push             (push),
    .push_data        (push_data),
    .inc_valid        (inc_valid),
    .inc_profile      (inc_profile),
    .inc_good         (inc_good),
    .inc_abandoned    (inc_abandoned),
    .inc_nohit        (inc_nohit),
    .inc_chained      (inc_chained)
  );

  tsq_counters u_counters (
    .clk           (core_clk),
    .rst           (core_rst),
    .phase         (phase),
    .phase_valid   (phase_valid),
    .test_enable   (scan_en),
    .drain_active  (drain_active),
    .inc_valid     (inc_valid),
    .inc_profile   (inc_profile),
    .inc_good      (inc_good),
    .inc_abandoned (inc_abandoned),
    .inc_nohit     (inc_nohit),
    .inc_chained   (inc_chained),
    .cnt_req       (cnt_req),
    .cnt_clear     (cnt_clear),
    .cnt_profile   (cnt_profile),
    .cnt_index     (cnt_index),
    .cnt_done      (cnt_done),
    .cnt_rdata     (cnt_rdata)
  );

  // Merge the macro ports by chip enable. Each macro is shared by phase,
  // so at most one user drives it in a cycle.
  logic         ctx_ce;
  logic         ctx_we;
  logic [7:0]   ctx_addr;
  logic         retained_ce;
  logic         retained_we;
  logic [7:0]   retained_addr;
  logic         log_ce;
  logic         log_we;
  logic [7:0]   log_addr;
  logic [383:0] log_wdata;

  assign ctx_ce = build_ctx_ce | match_ctx_ce;
  assign ctx_we = build_ctx_ce;
  assign ctx_addr = build_ctx_ce ? build_ctx_addr : match_ctx_addr;
  assign retained_ce = build_retained_ce | match_retained_ce;
  assign retained_we = build_retained_ce;
  assign retained_addr = build_retained_ce ? build_retained_addr : match_retained_addr;
  assign log_ce = build_log_ce | issue_log_ce;
  assign log_we = build_log_ce | issue_log_we;
  assign log_addr = build_log_ce ? build_log_addr : issue_log_addr;
  assign log_wdata = build_log_ce ? build_log_wdata : issue_log_wdata;

  // Repeat the last read through held cycles. Read data is valid only in
  // the cycle after a read, and that cycle can be a held one, so the macro
  // reads the same word again until the pipeline moves on. Writes are never
  // repeated.
  logic         ctx_repeat;
  logic [7:0]   ctx_repeat_addr;
  logic         retained_repeat;
  logic [7:0]   retained_repeat_addr;
  logic         log_repeat;
  logic [7:0]   log_repeat_addr;
  logic [3:0]   rob_repeat;
  logic [7:0]   rob_repeat_addr;
  logic [1:0]   profile_repeat;
  logic [5:0]   profile_repeat_addr;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ctx_repeat <= 1'b0;
      retained_repeat <= 1'b0;
      log_repeat <= 1'b0;
      rob_repeat <= '0;
      profile_repeat <= '0;
    end else if (phase_valid) begin
      ctx_repeat <= ctx_ce & ~ctx_we;
      retained_repeat <= retained_ce & ~retained_we;
      log_repeat <= log_ce & ~log_we;
      rob_repeat <= rob_ce & ~rob_we;
      profile_repeat <= profile_ce & {2{~profile_we}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase_valid) begin
      ctx_repeat_addr <= ctx_addr;
      retained_repeat_addr <= retained_addr;
      log_repeat_addr <= log_addr;
      rob_repeat_addr <= rob_addr;
      profile_repeat_addr <= profile_addr;
    end
  end

  logic         ctx_port_ce;
  logic [7:0]   ctx_port_addr;
  logic         retained_port_ce;
  logic [7:0]   retained_port_addr;
  logic         log_port_ce;
  logic [7:0]   log_port_addr;
  logic [3:0]   rob_port_ce;
  logic [7:0]   rob_port_addr;
  logic [1:0]   profile_port_ce;
  logic [5:0]   profile_port_addr;

  assign ctx_port_ce = phase_valid ? ctx_ce : ctx_repeat;
  assign ctx_port_addr = phase_valid ? ctx_addr : ctx_repeat_addr;
  assign retained_port_ce = phase_valid ? retained_ce : retained_repeat;
  assign retained_port_addr = phase_valid ? retained_addr : retained_repeat_addr;
  assign log_port_ce = phase_valid ? log_ce : log_repeat;
  assign log_port_addr = phase_valid ? log_addr : log_repeat_addr;
  assign rob_port_ce = phase_valid ? rob_ce : rob_repeat;
  assign rob_port_addr = phase_valid ? rob_addr : rob_repeat_addr;
  assign profile_port_ce = phase_valid ? profile_ce : profile_repeat;
  assign profile_port_addr = phase_valid ? profile_addr : profile_repeat_addr;

  tsq_sram_256x64 u_tag_ctx (
    .clk   (core_clk),
    .ce    (ctx_port_ce),
    .we    (ctx_we & phase_valid),
    .addr  (ctx_port_addr),
    .wdata (build_ctx_wdata),
    .rdata (ctx_rdata)
  );

  tsq_sram_256x128 u_retained0 (
    .clk   (core_clk),
    .ce    (retained_port_ce),
    .we    (retained_we & phase_valid),
    .addr  (retained_port_addr),
    .wdata (build_retained_wdata[255:128]),
    .rdata (retained_rdata[255:128])
  );

  tsq_sram_256x128 u_retained1 (
    .clk   (core_clk),
    .ce    (retained_port_ce),
    .we    (retained_we & phase_valid),
    .addr  (retained_port_addr),
    .wdata (build_retained_wdata[127:0]),
    .rdata (retained_rdata[127:0])
  );

  tsq_sram_256x128 u_log0 (
    .clk   (core_clk),
    .ce    (log_port_ce),
    .we    (log_we & phase_valid),
    .addr  (log_port_addr),
    .wdata (log_wdata[383:256]),
    .rdata (log_rdata[383:256])
  );

  tsq_sram_256x128 u_log1 (
    .clk   (core_clk),
    .ce    (log_port_ce),
    .we    (log_we & phase_valid),
    .addr  (log_port_addr),
    .wdata (log_wdata[255:128]),
    .rdata (log_rdata[255:128])
  );

  tsq_sram_256x128 u_log2 (
    .clk   (core_clk),
    .ce    (log_port_ce),
    .we    (log_we & phase_valid),
    .addr  (log_port_addr),
    .wdata (log_wdata[127:0]),
    .rdata (log_rdata[127:0])
  );

  tsq_sram_256x128 u_rob0 (
    .clk   (core_clk),
    .ce    (rob_port_ce[0]),
    .we    (rob_we[0]),
    .addr  (rob_port_addr),
    .wdata (rob_wdata_first),
    .rdata (rob_rdata0)
  );

  tsq_sram_256x128 u_rob1 (
    .clk   (core_clk),
    .ce    (rob_port_ce[1]),
    .we    (rob_we[1]),
    .addr  (rob_port_addr),
    .wdata (rob_wdata_second),
    .rdata (rob_rdata1)
  );

  tsq_sram_256x128 u_rob2 (
    .clk   (core_clk),
    .ce    (rob_port_ce[2]),
    .we    (rob_we[2]),
    .addr  (rob_port_addr),
    .wdata (rob_wdata_first),
    .rdata (rob_rdata2)
  );

  tsq_sram_256x128 u_rob3 (
    .clk   (core_clk),
    .ce    (rob_port_ce[3]),
    .we    (rob_we[3]),
    .addr  (rob_port_addr),
    .wdata (rob_wdata_second),
    .rdata (rob_rdata3)
  );

  tsq_sram_64x256 u_profile0 (
    .clk   (core_clk),
    .ce    (profile_port_ce[0]),
    .we    (profile_we & phase_valid),
    .addr  (profile_port_addr),
    .wdata (profile_wdata),
    .rdata (profile_rdata0)
  );

  tsq_sram_64x256 u_profile1 (
    .clk   (core_clk),
    .ce    (profile_port_ce[1]),
    .we    (profile_we & phase_valid),
    .addr  (profile_port_addr),
    .wdata (profile_wdata),
    .rdata (profile_rdata1)
  );

  // check the slot plan: no macro has two users in one cycle
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) !(build_ctx_ce && match_ctx_ce));
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) !(build_retained_ce && match_retained_ce));
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) !(build_log_ce && issue_log_ce));
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) !(phase_valid && rob_write && phase == 2'd1));

  // check that no unit uses a macro in a held cycle
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) !phase_valid |-> !(log_ce || ctx_ce || retained_ce || |rob_ce || |profile_ce));

endmodule
