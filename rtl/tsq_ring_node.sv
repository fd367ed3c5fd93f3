// Kumasi-TSQ register ring node
module tsq_ring_node
  import tsq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic cmd_req,
  output logic [3:0] cmd_opcode,
  output logic [15:0] cmd_addr,
  output logic [63:0] cmd_wdata,
  input  logic cmd_ack,
  input  logic [3:0] cmd_status,
  input  logic [63:0] cmd_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK_LOW,
    REQUEST
  } hold_state_t;

  logic gclk;
  logic ack_synced;
  logic [2:0] word_index;
  logic first_word;
  logic [3:0] in_opcode;
  logic [3:0] in_hop;
  logic for_node;
  logic frame_reply;
  logic [3:0] frame_opcode;
  logic frame_take;
  logic frame_data;
  logic command;
  logic held;
  logic [3:0] reply_status;
  logic take_now;
  logic frame_complete;
  logic data_now;
  logic [15:0] result_word;
  logic [15:0] out_word;
  hold_state_t state;
  logic result_valid;
  logic [3:0] result_status;
  logic [63:0] result_data;

  tsq_sync2 u_ack_sync (
    .clk(clk),
    .d(cmd_ack),
    .q(ack_synced)
  );

  // Only the output register runs on the free clock.
  tsq_clock_gate u_gate (
    .clk(clk),
    .enable(rst | ring_in_valid | (word_index != 3'd0) | (state != IDLE)),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  // frame position
  always_ff @(posedge gclk) begin
    if (rst)
      word_index <= 3'd0;
    else if (!ring_in_valid || word_index == 3'd5)
      word_index <= 3'd0;
    else
      word_index <= word_index + 3'd1;
  end

  // decode the first word
  assign first_word = word_index == 3'd0;
  assign in_opcode = ring_in_data[15:12];
  assign in_hop = ring_in_data[11:8];
  assign for_node = in_opcode != RING_REPLY && in_hop == 4'd0;

  // reply status, decided on the second word
  assign held = state != IDLE;
  assign command = frame_opcode == RING_WRITE || frame_opcode == RING_READ;

  always_comb begin
    reply_status = RS_ERROR;
    take_now = 1'b0;
    data_now = 1'b0;
    if (command) begin
      reply_status = held ? RS_BUSY : RS_ACCEPTED;
      take_now = ~held;
    end else if (frame_opcode == RING_POLL) begin
      if (held) begin
        reply_status = RS_PENDING;
      end else if (result_valid) begin
        reply_status = result_status;
        data_now = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      frame_reply <= 1'b0;
      frame_opcode <= 4'd0;
      frame_take <= 1'b0;
      frame_data <= 1'b0;
    end else if (ring_in_valid && first_word) begin
      frame_reply <= for_node;
      frame_opcode <= in_opcode;
      frame_take <= 1'b0;
      frame_data <= 1'b0;
    end else if (ring_in_valid && word_index == 3'd1 && frame_reply) begin
      frame_take <= take_now;
      frame_data <= data_now;
    end
  end

  // outgoing word
  always_comb begin
    case (word_index)
      3'd2: result_word = result_data[63:48];
      3'd3: result_word = result_data[47:32];
      3'd4: result_word = result_data[31:16];
      default: result_word = result_data[15:0];
    endcase
  end

  always_comb begin
    out_word = ring_in_data;
    if (first_word) begin
      if (for_node)
        out_word = {RING_REPLY, 4'hf, ring_in_data[7:0]};
      else if (in_opcode != RING_REPLY && in_hop != 4'hf)
        out_word = {in_opcode, in_hop - 4'd1, ring_in_data[7:0]};
    end else if (frame_reply) begin
      if (word_index == 3'd1)
        out_word = {12'd0, reply_status};
      else if (frame_data)
        out_word = result_word;
      else
        out_word = 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= ring_in_valid ? out_word : 16'd0;
    end
  end

  // Load the command words only while no command is held, so that they stay
  // stable for the core from the request until the next command. A ring
  // reset leaves them alone for the same reason.
  always_ff @(posedge gclk) begin
    if (ring_in_valid && frame_reply && !held) begin
      if (word_index == 3'd1 && command) begin
        cmd_opcode <= frame_opcode;
        cmd_addr <= ring_in_data;
      end
      if (frame_take) begin
        case (word_index)
          3'd2: cmd_wdata[63:48] <= ring_in_data;
          3'd3: cmd_wdata[47:32] <= ring_in_data;
          3'd4: cmd_wdata[31:16] <= ring_in_data;
          3'd5: cmd_wdata[15:0] <= ring_in_data;
          default: ;
        endcase
      end
    end
  end

  // held command and four-phase handshake
  assign frame_complete = ring_in_valid & frame_take & (word_index == 3'd5);

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      cmd_req <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_complete) begin
            state <= WAIT_ACK_LOW;
            result_valid <= 1'b0;
          end
        end
        WAIT_ACK_LOW: begin
          if (!ack_synced) begin
            state <= REQUEST;
            cmd_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_synced) begin
            state <= IDLE;
            cmd_req <= 1'b0;
            result_valid <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // completion from the core
  always_ff @(posedge gclk) begin
    if (state == REQUEST && ack_synced) begin
      result_status <= cmd_status;
      result_data <= cmd_rdata;
    end
  end

endmodule
