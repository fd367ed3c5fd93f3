// Tag allocator and per-tag state

module tsq_tag_alloc
  import tsq_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_tag,
  input  logic                 clk_free,
  input  logic                 rst,
  input  logic                 phase_valid,
  input  logic                 link_down,
  input  logic [7:0]           timeout_ticks,
  input  logic [7:0]           drain_limit_ticks,
  output logic                 drain_active,
  output logic                 tag_busy,
  output logic                 free_busy,

  // allocation
  output logic                 alloc_valid,
  output logic [7:0]           alloc_tag,
  input  logic                 alloc_take,

  // sends and deferred second requests
  input  logic                 send_valid,
  input  logic [7:0]           send_tag,
  input  logic                 defer_valid,
  input  logic [7:0]           defer_tag,

  // matcher update
  input  logic                 update_valid,
  input  logic [15:0]          update_group,
  input  logic [15:0]          update_lane,
  input  logic                 update_busy_clear,
  input  logic                 update_stage_set,
  input  logic                 update_gen_advance,
  input  logic                 update_attempt_clear,
  input  logic                 update_attempt_inc,
  input  logic                 update_wait_clear,
  input  logic                 update_resend_set,
  input  logic                 update_free_set,

  // queued resends and timed-out sends
  output logic                 resend_valid,
  output logic [7:0]           resend_tag,
  input  logic                 resend_take,
  output logic                 expired_valid,
  output logic [7:0]           expired_tag,
  input  logic                 expired_take,
  input  logic                 matcher_resend,
  output logic                 retry_inc,

  // sweep results one cycle before they are applied
  output logic                 sweep_valid,
  output logic [15:0]          sweep_group,
  output logic [15:0]          sweep_expire,

  // per-tag state
  output logic [255:0]         busy,
  output logic [255:0]         stage,
  output logic [255:0]         waiting,
  output logic [255:0]         quarantine,
  output logic [255:0][3:0]    gen,
  output logic [255:0][1:0]    attempts
);

  localparam int DRAIN_CYCLES = RESET_DRAIN_TICKS * TICK_CYCLES;

  function automatic logic [15:0] decode(input logic [3:0] value);
    return 16'h1 << value;
  endfunction

  function automatic logic [15:0] lowest(input logic [15:0] bits);
    logic [15:0] result;
    for (int i = 0; i < 16; i++)
      result[i] = bits[i] & ~|(bits & ((16'h1 << i) - 16'h1));
    return result;
  endfunction

  // count the drain after reset
  logic [$clog2(DRAIN_CYCLES)-1:0] drain_count;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      drain_active <= 1'b1;
      drain_count <= '0;
    end else if (phase_valid && drain_active) begin
      drain_count <= drain_count + 1'b1;
      if (&drain_count)
        drain_active <= 1'b0;
    end
  end

  // keep the free list
  logic [255:0] free;
  logic         free_clear;
  logic [15:0]  free_clear_group;
  logic [15:0]  free_clear_lane;
  logic         alloc_pending;
  logic [15:0]  alloc_group;
  logic [15:0]  alloc_lane;
  logic         release_any;
  logic [255:0] release_tag;
  logic [255:0] complete_free;

  tsq_pick u_free_pick (
    .clk         (clk_free),
    .rst         (rst),
    .step        (phase_valid),
    .pending     (free),
    .take        (alloc_take),
    .valid       (alloc_valid),
    .tag         (alloc_tag),
    .clear       (free_clear),
    .clear_group (free_clear_group),
    .clear_lane  (free_clear_lane)
  );

  // register the allocation for the per-tag update
  always_ff @(posedge clk_free) begin
    if (rst) begin
      alloc_pending <= 1'b0;
    end else if (phase_valid) begin
      alloc_pending <= alloc_take;
    end
  end

  always_ff @(posedge clk_free) begin
    if (phase_valid) begin
      alloc_group <= decode(alloc_tag[7:4]);
      alloc_lane <= decode(alloc_tag[3:0]);
    end
  end

  // Count free and prefetched tags for the clock gate. An allocation is
  // counted one cycle late, while alloc_pending keeps the gate open.
  logic [8:0] free_count;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      free_count <= 9'(NUM_TAGS);
    end else if (phase_valid) begin
      free_count <= free_count + 9'(update_valid & update_free_set) + 9'(release_any) - 9'(alloc_pending);
    end
  end

  for (genvar t = 0; t < 256; t++) begin : g_free
    logic clear_hit;
    assign clear_hit = free_clear & free_clear_group[t/16] & free_clear_lane[t%16];
    always_ff @(posedge clk_free) begin
      if (rst)
        free[t] <= 1'b1;
      else if (phase_valid) begin
        if (complete_free[t] || release_tag[t])
          free[t] <= 1'b1;
        else if (clear_hit)
          free[t] <= 1'b0;
      end
    end
  end

  assign free_busy = alloc_take | alloc_pending | ~alloc_valid | free_clear | (update_valid & update_free_set)
                   | release_any;

  // count cycles and ticks
  logic [3:0]  position;
  logic [15:0] position_onehot;
  logic [7:0]  now;

  // Ages are held while the link is in reset by stopping the tick count.
  always_ff @(posedge clk_tag) begin
    if (rst) begin
      position <= '0;
      position_onehot <= 16'h1;
      now <= '0;
    end else if (phase_valid) begin
      position <= position + 1'b1;
      position_onehot <= {position_onehot[14:0], position_onehot[15]};
      if (&position && !link_down)
        now <= now + 1'b1;
    end
  end

  // register send and deferral events
  logic        send_pending;
  logic [15:0] send_group;
  logic [15:0] send_lane;
  logic [7:0]  send_stamp;
  logic        defer_pending;
  logic [15:0] defer_group;
  logic [15:0] defer_lane;

  // Stamp each send with the tick of the first sweep of its group that
  // will see it, so a timeout fires after TIMEOUT full ticks and within one more.
  logic [3:0] seen_position;
  logic [7:0] seen_now;
  assign seen_position = position + 4'd2;
  assign seen_now = now + {7'h0, (position >= 4'd14) & ~link_down};

  always_ff @(posedge clk_tag) begin
    if (rst) begin
      send_pending <= 1'b0;
      defer_pending <= 1'b0;
    end else if (phase_valid) begin
      send_pending <= send_valid;
      defer_pending <= defer_valid;
    end
  end

  always_ff @(posedge clk_tag) begin
    if (phase_valid) begin
      send_group <= decode(send_tag[7:4]);
      send_lane <= decode(send_tag[3:0]);
      send_stamp <= seen_now + {7'h0, send_tag[7:4] < seen_position};
      defer_group <= decode(defer_tag[7:4]);
      defer_lane <= decode(defer_tag[3:0]);
    end
  end

  // sweep one group of 16 tags per cycle for timeouts and drain limits
  logic [255:0]       expired;
  logic [255:0]       resend;
  logic [255:0][7:0]  stamp;

  logic               scan_valid;
  logic [15:0]        scan_group;
  logic [7:0]         scan_now;
  logic [15:0]        scan_waiting;
  logic [15:0]        scan_busy;
  logic [15:0]        scan_quarantine;
  logic [15:0][7:0]   scan_stamp;
  logic [15:0]        sweep_release;
  logic [15:0]        release_first;
  logic [15:0]        expire_lane;
  logic [15:0]        release_lane;

  // snapshot the group under the sweep position
  always_ff @(posedge clk_tag) begin
    if (rst)
      scan_valid <= 1'b0;
    else if (phase_valid)
      scan_valid <= 1'b1;
  end

  always_ff @(posedge clk_tag) begin
    if (phase_valid) begin
      scan_group <= position_onehot;
      scan_now <= now;
      for (int l = 0; l < 16; l++) begin
        scan_waiting[l] <= waiting[{position, 4'(l)}];
        scan_busy[l] <= busy[{position, 4'(l)}];
        scan_quarantine[l] <= quarantine[{position, 4'(l)}];
        scan_stamp[l] <= stamp[{position, 4'(l)}];
      end
    end
  end

  // compare ages
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      logic [7:0] age;
      age = scan_now - scan_stamp[l];
      expire_lane[l] = scan_valid & scan_waiting[l] & ~link_down & (age >= timeout_ticks);
      release_lane[l] = scan_valid & ~scan_busy[l] & scan_quarantine[l] & (age >= drain_limit_ticks);
    end
  end

  always_ff @(posedge clk_tag) begin
    if (rst) begin
      sweep_valid <= 1'b0;
      release_any <= 1'b0;
    end else if (phase_valid) begin
      sweep_valid <= scan_valid;
      release_any <= |release_lane;
    end
  end

  always_ff @(posedge clk_tag) begin
    if (phase_valid) begin
      sweep_group <= scan_group;
      sweep_expire <= expire_lane;
      sweep_release <= release_lane;
    end
  end


  // Release at most one held tag per sweep step, so the free count moves by
  // one at a time.
  assign release_first = lowest(sweep_release);

  // update the per-tag state
  logic [255:0] retry_tag;
  logic        expired_clear;
  logic [15:0] expired_clear_group;
  logic [15:0] expired_clear_lane;
  logic        resend_clear;
  logic [15:0] resend_clear_group;
  logic [15:0] resend_clear_lane;

  for (genvar t = 0; t < 256; t++) begin : g_tag
    localparam int G = t / 16;
    localparam int L = t % 16;
    logic alloc_hit;
    logic send_hit;
    logic defer_hit;
    logic update_hit;
    logic expire_hit;
    logic retry_hit;
    logic last_hit;
    logic expired_clear_hit;
    logic resend_clear_hit;

    assign alloc_hit = alloc_pending & alloc_group[G] & alloc_lane[L];
    assign send_hit = send_pending & send_group[G] & send_lane[L];
    assign defer_hit = defer_pending & defer_group[G] & defer_lane[L];
    assign update_hit = update_valid & update_group[G] & update_lane[L];
    assign expired_clear_hit = expired_clear & expired_clear_group[G] & expired_clear_lane[L];
    assign resend_clear_hit = resend_clear & resend_clear_group[G] & resend_clear_lane[L];

    // A response taken in the same cycle wins over the timeout.
    assign expire_hit = sweep_valid & sweep_group[G] & sweep_expire[L] & waiting[t] & ~update_hit;
    assign retry_hit = expire_hit & (attempts[t] != 2'd3);
    assign last_hit = expire_hit & (attempts[t] == 2'd3);
    assign retry_tag[t] = retry_hit;
    assign release_tag[t] = sweep_valid & sweep_group[G] & release_first[L];
    assign complete_free[t] = update_hit & update_free_set;

    always_ff @(posedge clk_tag) begin
      if (rst) begin
        busy[t] <= 1'b0;
        stage[t] <= 1'b0;
        waiting[t] <= 1'b0;
        quarantine[t] <= 1'b0;
        expired[t] <= 1'b0;
        resend[t] <= 1'b0;
        attempts[t] <= '0;
      end else if (phase_valid) begin
        if (alloc_hit)
          busy[t] <= 1'b1;
        else if (update_hit && update_busy_clear)
          busy[t] <= 1'b0;

        if (alloc_hit)
          stage[t] <= 1'b0;
        else if (update_hit && update_stage_set)
          stage[t] <= 1'b1;

        if (send_hit)
          waiting[t] <= 1'b1;
        else if (alloc_hit || (update_hit && update_wait_clear) || expire_hit)
          waiting[t] <= 1'b0;

        if (expire_hit)
          quarantine[t] <= 1'b1;
        else if (release_tag[t])
          quarantine[t] <= 1'b0;

        if (last_hit)
          expired[t] <= 1'b1;
        else if (expired_clear_hit)
          expired[t] <= 1'b0;

        if ((update_hit && update_resend_set) || defer_hit || retry_hit)
          resend[t] <= 1'b1;
        else if (resend_clear_hit)
          resend[t] <= 1'b0;

        if (alloc_hit || (update_hit && update_attempt_clear))
          attempts[t] <= '0;
        else if ((update_hit && update_attempt_inc) || retry_hit)
          attempts[t] <= attempts[t] + 1'b1;
      end
    end

    // Keep the generation through the free list, so that a late answer
    // cannot match the next use of the tag. The drain after rst_n outlasts
    // every answer, so the reset may clear it.
    always_ff @(posedge clk_tag) begin
      if (rst)
        gen[t] <= '0;
      else if (phase_valid && (alloc_hit || (update_hit && update_gen_advance) || retry_hit))
        gen[t] <= gen[t] + 1'b1;
    end

    always_ff @(posedge clk_tag) begin
      if (phase_valid && send_hit)
        stamp[t] <= send_stamp;
    end
  end

  // Count the resends queued by the sweep. They are reported one per cycle
  // in cycles where the matcher reports none, so a burst is counted a little
  // late but never lost.
  logic [15:0]  retry_lane;
  logic [15:0]  retry_seen;
  logic [8:0]   retry_owed;
  logic [4:0]   retry_new;

  always_comb begin
    retry_lane = '0;
    for (int g = 0; g < 16; g++)
      retry_lane = retry_lane | retry_tag[16*g +: 16];
    retry_new = '0;
    for (int l = 0; l < 16; l++)
      retry_new = retry_new + 5'(retry_seen[l]);
  end

  assign retry_inc = phase_valid & (retry_owed != 9'd0) & ~matcher_resend;

  always_ff @(posedge clk_tag) begin
    if (rst) begin
      retry_seen <= '0;
      retry_owed <= '0;
    end else if (phase_valid) begin
      retry_seen <= retry_lane;
      retry_owed <= retry_owed + 9'(retry_new) - 9'(retry_inc);
    end
  end

  // pick sends that timed out for the fourth time, and queued resends
  tsq_pick u_expired_pick (
    .clk         (clk_tag),
    .rst         (rst),
    .step        (phase_valid),
    .pending     (expired),
    .take        (expired_take),
    .valid       (expired_valid),
    .tag         (expired_tag),
    .clear       (expired_clear),
    .clear_group (expired_clear_group),
    .clear_lane  (expired_clear_lane)
  );

  tsq_pick u_resend_pick (
    .clk         (clk_tag),
    .rst         (rst),
    .step        (phase_valid),
    .pending     (resend),
    .take        (resend_take),
    .valid       (resend_valid),
    .tag         (resend_tag),
    .clear       (resend_clear),
    .clear_group (resend_clear_group),
    .clear_lane  (resend_clear_lane)
  );

  assign tag_busy = (free_count != 9'(NUM_TAGS)) | alloc_pending | (retry_owed != 9'd0);

endmodule
