// Seam flit transmitter: credits, the discard gate, feedback and the outgoing pin registers.
module cwd_seam_tx
  import cwd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_live,      // core domain out of reset, as seen here

  // EAST EDGE
  output logic                       d2d_tx_valid,
  output logic [FLIT_W-1:0]          d2d_tx_flit,
  input  logic                       d2d_tx_credit,
  input  logic                       link_up,        // registered pin level, aligned with the credit register
  input  logic                       link_ready,     // our own d2d_link_ready
  input  logic                       link_live,

  // OUTGOING QUEUE
  input  logic                       queue_valid,
  input  logic                       queue_pair,
  input  logic [FLIT_W-1:0]          queue_data,
  input  logic [FLIT_W-1:0]          queue_next,
  output logic                       queue_pop,

  // DISCARDED BATCHES BACK TO THE CORE
  output logic                       return_valid,
  output logic [FLIT_W-1:0]          return_data,
  input  logic                       return_ready,

  // LOCAL FEEDBACK
  input  logic                       local_valid,
  input  logic                       local_arrived,   // pulse: a new snapshot in local_feedback
  input  logic [4*FIT_W+COUNT_W:0]   local_feedback,  // quiet flag, fits, received count

  // STATUS
  output logic                       idle,           // no flit half sent or half discarded
  output logic                       credits_full,
  output logic                       gate_open,
  output logic                       sent_valid,
  output logic [COUNT_W-1:0]         sent_recv,
  output logic                       error
);

  localparam int FB_W = 4 * FIT_W + COUNT_W;

  // CREDITS
  logic       credit_q;
  logic [3:0] credits_q;
  logic       send;
  logic       send_two;
  logic       credit_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= d2d_tx_credit;
    end
  end

  assign credit_overflow = credit_q && (credits_q == 4'd8);

  // Credits follow the registered pin level, not link_live, because the peer's initial credits can arrive
  // together with the rise of d2d_link_up, long before the 16-cycle hold lets link_live rise.
  // Pulses that arrive while our own d2d_link_ready is low were sent before our seam reset, so they are not counted.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || !link_ready) begin
      credits_q <= '0;
    end else begin
      credits_q <= credits_q + {3'b000, credit_q && !credit_overflow} - {3'b000, send};
    end
  end

  assign credits_full = (credits_q == 4'd8);

  // DISCARD GATE
  logic       gate_q;
  logic       link_live_q;
  logic       drop_desc_q;
  logic       desc_pending_q;
  logic [FLIT_W-1:0] desc_q;
  logic [2:0] head_type;
  logic       head_start;

  assign head_type = queue_data[127:125];
  assign head_start = (head_type == 3'd3) && queue_data[53];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_live_q <= 1'b0;
    end else begin
      link_live_q <= link_live;
    end
  end

  // FEEDBACK TIMING
  logic            fb_open_q;
  logic            fb_due_q;
  logic [5:0]      since_fb_q;
  logic [FB_W-1:0] last_fb_q;
  logic [FB_W-1:0] fb_now;
  logic            fb_quiet;
  logic            fb_changed;
  logic            fb_ready;
  logic            fb_urgent;
  logic            fb_eager;
  logic [COUNT_W-1:0] init_recv_q;
  logic [COUNT_W-1:0] fb_lead;
  logic            fb_behind;
  logic            fb_caught_q;
  logic [1:0]      park_hold_q;
  logic            fb_no_room;

  // The park message and the local snapshot cross by different paths, so the snapshot can still show
  // room sampled before the park. The fits read 0 from the park message until two more snapshots have
  // arrived, because the second of them was sampled after the message had reached this side.
  assign fb_quiet = local_feedback[FB_W];
  assign fb_no_room = fb_quiet || (park_hold_q != 2'd0);
  assign fb_now = {fb_no_room ? {(4 * FIT_W){1'b0}} : local_feedback[FB_W-1:COUNT_W], local_feedback[COUNT_W-1:0]};

  // A parking die repeats no unchanged feedback, so that its credits can all come home.
  assign fb_changed = !sent_valid || (last_fb_q != fb_now);

  // The local snapshot lags the received count in our last link init. Feedback waits until it has caught up,
  // so that the peer never sees the count go back. The sign of the lead is read only until then, because it
  // turns over once 0x8000 more blocks have been received in the sequence.
  assign fb_lead = fb_now[COUNT_W-1:0] - init_recv_q;
  assign fb_behind = !fb_caught_q && fb_lead[COUNT_W-1];

  assign fb_ready = fb_open_q && local_valid && !fb_behind && link_live && (credits_q != 4'd0);
  assign fb_urgent = fb_ready && (fb_due_q || (since_fb_q[5] && !fb_quiet));
  assign fb_eager = fb_ready && fb_changed && (since_fb_q >= 6'd8);

  // FLIT CHOICE
  logic              send_desc;
  logic              send_feedback;
  logic              send_head;
  logic              discard_head;
  logic              carry_fb;
  logic [FLIT_W-1:0] flit;

  always_comb begin
    send_desc = 1'b0;
    send_feedback = 1'b0;
    send_head = 1'b0;
    discard_head = 1'b0;
    return_valid = 1'b0;
    if (desc_pending_q) begin
      send_desc = 1'b1;
    end else if (drop_desc_q) begin
      discard_head = queue_valid;
    end else if (!gate_q) begin
      if (queue_valid && !head_start) begin
        if (head_type == 3'd1) begin
          return_valid = 1'b1;
          discard_head = return_ready;
        end else begin
          discard_head = 1'b1;
        end
      end
    end else if (fb_urgent) begin
      send_feedback = 1'b1;
    end else if (queue_valid && link_live) begin
      if (head_type == 3'd1) begin
        send_head = queue_pair && (credits_q >= 4'd2);
      end else if (head_type >= 3'd3 && head_type <= 3'd5) begin
        send_head = (credits_q != 4'd0);
      end else begin
        discard_head = 1'b1;
      end
    end
    if (gate_q && !desc_pending_q && !fb_urgent && !send_head && fb_eager) begin
      send_feedback = 1'b1;
    end
  end

  assign send = send_desc || send_feedback || send_head;
  assign send_two = send_head && (head_type == 3'd1);
  assign queue_pop = send_desc || send_head || discard_head;
  assign return_data = {3'd6, queue_data[124:0]};
  assign carry_fb = fb_open_q && local_valid && !fb_behind;

  always_comb begin
    flit = queue_data;
    if (send_desc) begin
      flit = desc_q;
    end else if (send_feedback) begin
      flit = {3'd2, 1'b1, 4'd0, fb_now, 64'd0};
    end else if (send_head && head_type == 3'd1) begin
      flit = {3'd1, carry_fb, 4'd0, carry_fb ? fb_now : {FB_W{1'b0}}, queue_data[63:0]};
    end else if (send_head && head_type == 3'd3) begin
      // the start marker only opens the gate and is reserved on the wire
      flit = {queue_data[127:54], 1'b0, queue_data[52:0]};
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n || !core_live) begin
      gate_q <= 1'b0;
      fb_open_q <= 1'b0;
      fb_due_q <= 1'b0;
      since_fb_q <= '0;
      last_fb_q <= '0;
      sent_valid <= 1'b0;
      init_recv_q <= '0;
      fb_caught_q <= 1'b0;
      park_hold_q <= '0;
    end else begin
      if (link_live_q && !link_live) begin
        gate_q <= 1'b0;
      end else if (!gate_q && queue_valid && head_start && !drop_desc_q) begin
        gate_q <= 1'b1;
      end

      if (send_head && head_type == 3'd3) begin
        fb_open_q <= 1'b1;
        fb_due_q <= 1'b1;
        init_recv_q <= queue_data[79:64];
      end else if (send_feedback) begin
        fb_due_q <= 1'b0;
      end

      if (send_head && head_type == 3'd4) begin
        park_hold_q <= 2'd2;
      end else if (local_arrived && park_hold_q != 2'd0) begin
        park_hold_q <= park_hold_q - 2'd1;
      end

      if (send_head && head_type == 3'd3) begin
        fb_caught_q <= 1'b0;
      end else if (local_valid && !fb_lead[COUNT_W-1]) begin
        fb_caught_q <= 1'b1;
      end

      if (send_feedback || (send_two && carry_fb)) begin
        since_fb_q <= '0;
        last_fb_q <= fb_now;
        sent_valid <= 1'b1;
      end else if (!since_fb_q[5]) begin
        since_fb_q <= since_fb_q + 6'd1;
      end
    end
  end

  assign sent_recv = last_fb_q[COUNT_W-1:0];
  assign gate_open = gate_q;
  assign idle = !drop_desc_q && !desc_pending_q;

  // DESCRIPTOR AFTER ITS HEADER
  // The descriptor is copied when its header leaves and always goes out in the next cycle from that copy, so neither
  // a queue flush from a core reset nor a link drop can split the pair. A header leaves at most two cycles after
  // d2d_link_up falls, so its descriptor stays within the four cycles that the interface allows.
  always_ff @(posedge clk) begin
    if (send_two) begin
      desc_q <= queue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_pending_q <= 1'b0;
      drop_desc_q <= 1'b0;
    end else begin
      desc_pending_q <= send_two;

      // the descriptor of a discarded header is dropped from the queue
      if (!core_live) begin
        drop_desc_q <= 1'b0;
      end else if (discard_head && !drop_desc_q && head_type == 3'd1) begin
        drop_desc_q <= 1'b1;
      end else if (drop_desc_q && queue_valid) begin
        drop_desc_q <= 1'b0;
      end
    end
  end

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2d_tx_valid <= 1'b0;
      d2d_tx_flit <= '0;
    end else begin
      d2d_tx_valid <= send;
      d2d_tx_flit <= send ? flit : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !core_live) begin
      error <= 1'b0;
    end else if (credit_overflow) begin
      error <= 1'b1;
    end
  end

endmodule
