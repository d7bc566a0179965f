// Balancer: forward range sizing, retention of forwarded ranges, link init and park sequencing.
module cwd_balancer
  import cwd_pkg::*;
#(
  parameter int FB_W = 4 * FIT_W + COUNT_W + 1,
  parameter int STATUS_W = 4 * FIT_W + 2 * COUNT_W + EPOCH_W + 7,
  parameter int RET_DEPTH = 16
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // POWER CONTROL PINS
  input  logic                                  pwr_seam_park,
  input  logic                                  pwr_iso_en,
  input  logic                                  rst_seam_n,         // pin, asynchronous
  output logic                                  pwr_seam_idle,
  output logic                                  seam_iso,           // registered clamp enable
  output logic                                  iso_held,

  // RASTERIZER
  input  logic [NUM_GRIDS-1:0]                  slot_active,
  input  logic [NUM_GRIDS-1:0][1:0]             slot_class,
  input  logic [NUM_GRIDS-1:0][4:0]             slot_left,
  input  logic [NUM_GRIDS-1:0]                  slot_stale,
  output logic                                  fwd_plan_valid,
  output logic [GRID_SLOT_W-1:0]                fwd_plan_slot,
  output logic [4:0]                            fwd_plan_count,
  output logic                                  fwd_plan_offer,
  input  logic                                  fwd_valid,
  input  range_t                                fwd_range,
  input  desc_t                                 fwd_desc,
  output logic                                  ret_valid,
  output range_t                                ret_range,
  output desc_t                                 ret_desc,
  output logic [1:0]                            ret_class,
  input  logic                                  ret_take,
  output logic [NUM_GRIDS-1:0]                  slot_hold,
  output logic [NUM_GRIDS-1:0]                  offer_hold,
  output logic                                  in_valid,
  output desc_t                                 in_desc,
  output range_t                                in_range,
  input  logic                                  in_take,
  input  logic [4:0]                            peer_launched,      // a peer range of this many blocks has launched
  input  logic [NUM_CLASSES-1:0][FIT_W-1:0]     pending_charge,

  // TRACKER
  input  logic [NUM_CLASSES-1:0][FIT_W-1:0]     fit_count,

  // CONFIGURATION AND STATUS
  input  logic                                  fwd_enable,
  output logic [31:0]                           fwd_count,
  output logic [31:0]                           recv_count,
  output logic [7:0]                            seam_status,
  output logic                                  seam_error,

  // SEAM DOMAIN STATE
  output logic                                  core_active,
  input  logic                                  seam_active,        // clamped
  input  logic                                  seam_link_up,       // clamped

  // OUTGOING CROSSING, WRITE HALF
  output logic [2:0]                            out_write_gray,
  output logic [FLIT_W-1:0]                     out_read_data,
  input  logic [2:0]                            out_read_gray,      // clamped
  input  logic [1:0]                            out_read_addr,      // clamped

  // INCOMING CROSSING, READ HALF
  input  logic [2:0]                            in_write_gray,      // clamped
  input  logic [FLIT_W-1:0]                     in_read_data,       // clamped
  output logic [2:0]                            in_read_gray,
  output logic [1:0]                            in_read_addr,

  // FEEDBACK SNAPSHOTS
  output logic [FB_W-1:0]                       local_held,
  output logic                                  local_request,
  input  logic                                  local_acknowledge,  // clamped
  input  logic [STATUS_W-1:0]                   status_held,        // clamped
  input  logic                                  status_request,     // clamped
  output logic                                  status_acknowledge
);

  localparam int RES_W = 12;                    // reserve per class, up to 16 ranges of 16 blocks at charge 8
  localparam int IDX_W = $clog2(RET_DEPTH);

  localparam logic [2:0] T_BATCH = 3'd1;
  localparam logic [2:0] T_INIT = 3'd3;
  localparam logic [2:0] T_PARK = 3'd4;
  localparam logic [2:0] T_ACK = 3'd5;
  localparam logic [2:0] T_RETURN = 3'd6;

  // charge of a range of count blocks of class g, to class c
  function automatic logic [RES_W-1:0] charge(logic [4:0] count, logic [1:0] g, logic [1:0] c);
    logic [RES_W-1:0] wide;
    wide = {{(RES_W-5){1'b0}}, count};
    if (g > c) begin
      return wide << (g - c);
    end
    return wide;
  endfunction

  // PIN REGISTERS
  // The park registers have no reset, so that a core reset does not read as a fall of pwr_seam_park.
  logic park_q;
  logic park_prev_q;
  logic iso_q;

  always_ff @(posedge clk) begin
    park_q <= pwr_seam_park;
    park_prev_q <= park_q;
  end

  // ISOLATION HOLD
  // The seam reset pin has a synchronizer of its own without reset, so neither a core reset nor the clamps hide a
  // seam reset from the hold. A seam reset qualifies after 30 samples (40 ns always does at 800 MHz), or at once
  // when the core domain is in reset with it, which also settles these registers at power-up.
  localparam logic [4:0] HOLD_RESET_LAST = 5'd29;

  logic [1:0] seam_reset_pin_q;
  logic       seam_in_reset;
  logic [4:0] seam_reset_cycles_q;
  logic       seam_reset_seen_q;
  logic       iso_held_q;

  always_ff @(posedge clk) begin
    seam_reset_pin_q <= {seam_reset_pin_q[0], !rst_seam_n};
  end

  assign seam_in_reset = seam_reset_pin_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n || !seam_in_reset) begin
      seam_reset_cycles_q <= '0;
    end else if (seam_reset_cycles_q != HOLD_RESET_LAST) begin
      seam_reset_cycles_q <= seam_reset_cycles_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    seam_reset_seen_q <= (seam_in_reset && (seam_reset_cycles_q == HOLD_RESET_LAST || !rst_n))
                         || (seam_reset_seen_q && iso_q);
  end

  // The isolation register has no reset, so a core reset neither opens nor closes the clamps. Once closed, they
  // open only after a qualifying seam reset has been released, so that a hold never ends onto a seam whose supply
  // is cut under its reset. In a core reset the release needs no wait, which settles the clamps at power-up.
  logic hold_release;

  assign hold_release = seam_reset_seen_q && (!seam_in_reset || !rst_n);

  always_ff @(posedge clk) begin
    iso_q <= pwr_iso_en || (iso_q && !hold_release);
    iso_held_q <= !pwr_iso_en && iso_q && !hold_release;
  end

  assign iso_held = iso_held_q;

  assign seam_iso = iso_q;
  assign core_active = rst_n;

  // SEAM DOMAIN VIEW
  logic seam_active_sync;
  logic link_sync;
  logic seam_live;

  cwd_sync u_seam_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (seam_active),
    .q     (seam_active_sync)
  );

  cwd_sync u_link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (seam_link_up),
    .q     (link_sync)
  );

  assign seam_live = seam_active_sync && !iso_q;

  // OUTGOING CROSSING
  logic              out_push;
  logic [FLIT_W-1:0] out_flit;
  logic              out_full;
  logic              out_empty;
  logic [2:0]        out_used;

  cwd_async_fifo_write #(
    .WIDTH  (FLIT_W),
    .ADDR_W (2)
  ) u_out_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (!seam_live),
    .push       (out_push),
    .push_data  (out_flit),
    .full       (out_full),
    .empty      (out_empty),
    .used       (out_used),
    .write_gray (out_write_gray),
    .read_gray  (out_read_gray),
    .read_addr  (out_read_addr),
    .read_data  (out_read_data)
  );

  // INCOMING CROSSING
  logic              in_fifo_valid;
  logic [FLIT_W-1:0] in_fifo_data;
  logic              in_fifo_pop;

  cwd_async_fifo_read #(
    .WIDTH  (FLIT_W),
    .ADDR_W (2)
  ) u_in_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (!seam_live),
    .valid      (in_fifo_valid),
    .data       (in_fifo_data),
    .pop        (in_fifo_pop),
    .write_gray (in_write_gray),
    .read_gray  (in_read_gray),
    .read_addr  (in_read_addr),
    .read_data  (in_read_data)
  );

  // SEAM STATUS SNAPSHOT
  logic                status_arrived;
  logic                status_valid;
  logic [STATUS_W-1:0] status;
  logic                st_error;
  logic                st_out_empty;
  logic                st_in_empty;
  logic                st_credits_full;
  logic                st_gate_open;
  logic                st_sent_valid;
  logic [COUNT_W-1:0]  st_sent_recv;
  logic                st_mirror_valid;
  logic [EPOCH_W-1:0]  st_mirror_epoch;
  logic [FB_W-2:0]     st_mirror;

  cwd_snapshot_receive #(
    .WIDTH (STATUS_W)
  ) u_status_receive (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (!seam_live),
    .held        (status_held),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .arrived     (status_arrived),
    .valid       (status_valid),
    .data        (status)
  );

  assign {st_error, st_out_empty, st_in_empty, st_credits_full, st_gate_open, st_sent_valid, st_sent_recv,
          st_mirror_valid, st_mirror_epoch, st_mirror} = status;

  // LOCAL FEEDBACK
  // The pending charge is held at its largest over four cycles, because a launch reaches fit_count a few
  // cycles after it leaves pending_charge. The received count is sent three cycles late for the same reason.
  logic [FIT_W-1:0]   pending_history_q [NUM_CLASSES][3];
  logic [FIT_W-1:0]   pending_max [NUM_CLASSES];
  logic [FIT_W-1:0]   local_fit_q [NUM_CLASSES];
  logic [COUNT_W-1:0] recv_late_q [3];
  logic [15:0]        recv_q;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      pending_max[c] = pending_charge[c];
      for (int age = 0; age < 3; age++) begin
        if (pending_history_q[c][age] > pending_max[c]) begin
          pending_max[c] = pending_history_q[c][age];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        for (int age = 0; age < 3; age++) begin
          pending_history_q[c][age] <= '0;
        end
        local_fit_q[c] <= '0;
      end
      for (int age = 0; age < 3; age++) begin
        recv_late_q[age] <= '0;
      end
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        pending_history_q[c][0] <= pending_charge[c];
        pending_history_q[c][1] <= pending_history_q[c][0];
        pending_history_q[c][2] <= pending_history_q[c][1];
        if (park_q || fit_count[c] <= pending_max[c]) begin
          local_fit_q[c] <= '0;
        end else begin
          local_fit_q[c] <= fit_count[c] - pending_max[c];
        end
      end
      recv_late_q[0] <= recv_q;
      recv_late_q[1] <= recv_late_q[0];
      recv_late_q[2] <= recv_late_q[1];
    end
  end

  cwd_snapshot_send #(
    .WIDTH (FB_W)
  ) u_local_send (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (!seam_live),
    .sample      ({park_q, local_fit_q[3], local_fit_q[2], local_fit_q[1], local_fit_q[0], recv_late_q[2]}),
    .held        (local_held),
    .request     (local_request),
    .acknowledge (local_acknowledge)
  );

  // RETENTION TABLE
  // An entry keeps what a returned range needs of its descriptor, so that its grid slot can be reused meanwhile.
  typedef struct packed {
    logic [7:0]  grid_id;
    logic [11:0] dim_x_m1;
    logic [11:0] dim_y_m1;
    shape_t      shape;
    logic [31:0] kernel;
  } grid_fields_t;

  logic                   ent_valid_q [RET_DEPTH];
  logic [GRID_SLOT_W-1:0] ent_slot_q [RET_DEPTH];
  block_t                 ent_first_q [RET_DEPTH];
  logic [4:0]             ent_count_q [RET_DEPTH];
  logic [1:0]             ent_class_q [RET_DEPTH];
  grid_fields_t           ent_grid_q [RET_DEPTH];
  logic [IDX_W:0]         head_q;
  logic [IDX_W:0]         tail_q;
  logic [IDX_W:0]         table_used;
  logic                   table_empty;
  logic [IDX_W-1:0]       head_index;

  assign table_used = tail_q - head_q;
  assign table_empty = (table_used == '0);
  assign head_index = head_q[IDX_W-1:0];

  // ENGINE STATES
  typedef enum logic [2:0] {
    E_IDLE,
    E_DRAIN,      // re-base waits for ranges still being pushed
    E_RETIRE,     // re-base retires what the link init covers
    E_RETURN,     // re-base returns the rest
    E_SCAN,       // look for the entry of a discarded batch
    E_GIVE        // hand that entry back
  } engine_t;

  engine_t            engine_q;
  logic [IDX_W-1:0]   scan_index_q;
  logic [IDX_W:0]     scan_left_q;
  logic [COUNT_W-1:0] target_q;
  logic               rebase_new_q;
  logic               rebase_acked_q;
  logic               rebase_retire_q;
  logic [3:0]         rebase_seq_q;

  // LINK AND PARK STATE
  logic        link_view_q;
  logic        waiting_q;
  logic        fresh_q;
  logic        aligned_q;
  logic [3:0]  seq_q;
  logic [3:0]  peer_seen_q;
  logic        peer_seen_valid_q;
  logic        core_reset_flag_q;
  logic        epoch_valid_q;
  logic [EPOCH_W-1:0] epoch_q;
  logic        park_sent_q;
  logic        ack_seen_q;
  logic        peer_parked_q;
  logic        idle_q;
  logic        iso_seen_q;
  logic        start_pending_q;
  logic        answer_pending_q;
  logic [3:0]  answer_ack_q;
  logic        ack_pending_q;
  logic        error_q;

  // FEEDBACK IN USE
  logic                 fb_valid_q;
  logic [FIT_W-1:0]     fb_fit_q [NUM_CLASSES];
  logic [COUNT_W-1:0]   fb_recv_q;
  logic [COUNT_W-1:0]   fwd_base_q;                   // forwarded count, link init base
  logic [COUNT_W-1:0]   retired_q;
  logic [RES_W-1:0]     reserve_q [NUM_CLASSES];

  // FORWARD PIPELINE
  logic                   notice_q;           // a withdrawal plan waits a cycle for a take already decided
  logic                   plan_valid_q;
  logic                   plan_offer_q;
  logic [GRID_SLOT_W-1:0] plan_slot_q;
  logic [4:0]             plan_count_q;
  logic [1:0]             plan_class_q;
  logic                   stage_valid_q;
  range_t                 stage_range_q;
  logic [4:0]             stage_plan_count_q;
  logic [1:0]             stage_class_q;
  desc_t                  stage_desc_q;
  logic                   desc_pending_q;
  logic                   pipeline_empty;

  assign pipeline_empty = !notice_q && !plan_valid_q && !stage_valid_q && !desc_pending_q;

  logic next_engine_idle;
  logic rebase_finish;
  logic scan_finish;

  // INCOMING MESSAGES
  logic              msg_valid_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FLIT_W-1:0] msg_q;                   // feedback and reserved fields are not read here
  /* verilator lint_on UNUSEDSIGNAL */
  logic              msg_desc_valid_q;
  desc_t             msg_desc_q;
  logic [2:0]        msg_type;
  logic              msg_ready;
  logic              msg_open;
  logic              dropping;
  logic              msg_done;
  logic              push_start;

  assign msg_type = msg_q[127:125];
  assign msg_ready = msg_valid_q && (msg_type != T_BATCH || msg_desc_valid_q);
  assign dropping = waiting_q || fresh_q;
  assign in_fifo_pop = in_fifo_valid && (!msg_valid_q || (msg_type == T_BATCH && !msg_desc_valid_q));

  // A batch is offered only when no link init waits to be queued, so the count in a link init stays frozen.
  assign in_valid = msg_ready && msg_type == T_BATCH && !dropping && !idle_q && !start_pending_q && !answer_pending_q;
  assign in_desc = msg_desc_q;
  assign in_range.grid_slot = '0;
  assign in_range.first = msg_q[55:24];
  assign in_range.count = msg_q[23:19];

  // INIT FIELDS
  logic [COUNT_W-1:0] init_recv;
  logic [3:0]         init_seq;
  logic [3:0]         init_ack;
  logic               init_ack_valid;
  logic               init_core_reset;
  logic [EPOCH_W-1:0] init_epoch;
  logic               init_new;
  logic               init_acked;

  assign init_recv = msg_q[79:64];
  assign init_seq = msg_q[63:60];
  assign init_ack = msg_q[59:56];
  assign init_ack_valid = msg_q[55];
  assign init_core_reset = msg_q[54];
  assign init_epoch = msg_q[51 -: EPOCH_W];
  assign init_new = init_core_reset || !peer_seen_valid_q || (init_seq != peer_seen_q);
  assign init_acked = waiting_q && init_ack_valid && (init_ack == seq_q);

  // MESSAGE HANDLING
  // An idle die still takes control messages while its link is up, so that it acknowledges a late park of the
  // peer. No message is taken in the cycle that queues a starting link init, because an acknowledge of the
  // sequence being replaced would end the waiting of the new one.
  logic msg_start_rebase;
  logic msg_start_scan;

  assign msg_open = msg_ready && engine_q == E_IDLE && !push_start && (!idle_q || (link_view_q && msg_type != T_BATCH));

  always_comb begin
    msg_done = 1'b0;
    msg_start_rebase = 1'b0;
    msg_start_scan = 1'b0;
    if (msg_open) begin
      if (fresh_q) begin
        msg_done = 1'b1;
      end else begin
        case (msg_type)
          T_BATCH: msg_done = dropping || (in_valid && in_take);
          T_INIT: begin
            msg_start_rebase = init_new || init_acked;
            msg_done = !msg_start_rebase;
          end
          T_PARK: msg_done = dropping || !ack_pending_q;
          T_RETURN: begin
            msg_start_scan = !table_empty;
            msg_done = table_empty;
          end
          default: msg_done = 1'b1;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid_q <= 1'b0;
      msg_q <= '0;
      msg_desc_valid_q <= 1'b0;
      msg_desc_q <= '0;
    end else begin
      if (msg_done || rebase_finish || scan_finish) begin
        msg_valid_q <= 1'b0;
        msg_desc_valid_q <= 1'b0;
      end else if (msg_valid_q && msg_type == T_BATCH && !msg_desc_valid_q && !seam_live) begin
        // the descriptor went with the seam
        msg_valid_q <= 1'b0;
      end else if (in_fifo_pop && !msg_valid_q) begin
        msg_valid_q <= 1'b1;
        msg_q <= in_fifo_data;
      end else if (in_fifo_pop) begin
        msg_desc_valid_q <= 1'b1;
        msg_desc_q <= in_fifo_data;
      end
    end
  end

  // FEEDBACK ACCEPTANCE
  logic               fb_offered;
  logic [COUNT_W-1:0] fb_delta;
  logic [COUNT_W-1:0] fb_outstanding;
  logic               fb_accept;

  // While the die waits for the acknowledge of its own link init, the peer may still report counts from before it,
  // so feedback is neither used nor checked then.
  assign fb_offered = status_arrived && st_mirror_valid && epoch_valid_q && (st_mirror_epoch == epoch_q) && !waiting_q;
  assign fb_delta = st_mirror[COUNT_W-1:0] - retired_q;
  assign fb_outstanding = fwd_base_q - retired_q;
  assign fb_accept = fb_offered && (fb_delta <= fb_outstanding) && engine_q == E_IDLE && !msg_start_rebase;

  // RETIRE AND RETURN ENGINE
  logic                   head_covered;
  logic [COUNT_W-1:0]     retire_delta;
  logic                   retire_pop;
  logic                   head_skip;
  logic                   release_valid;
  logic [4:0]             release_count;
  logic [1:0]             release_class;
  logic                   remove_valid;       // a discarded batch leaves the middle of the table
  logic                   ret_valid_q;

  assign retire_delta = (engine_q == E_RETIRE ? target_q : fb_recv_q) - retired_q;
  assign head_covered = ent_valid_q[head_index] && ({11'd0, ent_count_q[head_index]} <= retire_delta);
  assign head_skip = !table_empty && !ent_valid_q[head_index] &&
                     (engine_q == E_IDLE || engine_q == E_RETIRE || engine_q == E_RETURN);
  assign retire_pop = !table_empty && head_covered &&
                      ((engine_q == E_IDLE && fb_valid_q) || engine_q == E_RETIRE);

  always_comb begin
    release_valid = 1'b0;
    release_count = ent_count_q[head_index];
    release_class = ent_class_q[head_index];
    remove_valid = 1'b0;
    if (retire_pop) begin
      release_valid = 1'b1;
    end else if (engine_q == E_RETURN && ret_valid_q && ret_take) begin
      release_valid = 1'b1;
    end else if (engine_q == E_GIVE && ret_valid_q && ret_take) begin
      release_valid = 1'b1;
      remove_valid = 1'b1;
      release_count = ent_count_q[scan_index_q];
      release_class = ent_class_q[scan_index_q];
    end
  end

  // scan match for a discarded batch, whose header carries its entry
  logic scan_match;

  assign scan_match = ent_valid_q[scan_index_q] &&
                      msg_q[61:58] == scan_index_q &&
                      ent_slot_q[scan_index_q] == msg_q[57:56] &&
                      ent_first_q[scan_index_q] == msg_q[55:24] &&
                      ent_count_q[scan_index_q] == msg_q[23:19];

  always_comb begin
    next_engine_idle = 1'b0;
    case (engine_q)
      E_RETURN: next_engine_idle = (table_used == {{IDX_W{1'b0}}, 1'b1}) && (head_skip || (ret_valid_q && ret_take));
      E_SCAN: next_engine_idle = !scan_match && (scan_left_q == {{IDX_W{1'b0}}, 1'b1});
      E_GIVE: next_engine_idle = ret_valid_q && ret_take;
      default: next_engine_idle = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_q <= E_IDLE;
      scan_index_q <= '0;
      scan_left_q <= '0;
      target_q <= '0;
      rebase_new_q <= 1'b0;
      rebase_acked_q <= 1'b0;
      rebase_retire_q <= 1'b0;
      rebase_seq_q <= '0;
      ret_valid_q <= 1'b0;
      ret_range <= '0;
    end else begin
      case (engine_q)
        E_IDLE: begin
          if (msg_start_rebase) begin
            engine_q <= E_DRAIN;
            target_q <= init_recv;
            rebase_new_q <= init_new;
            rebase_acked_q <= init_acked;
            rebase_retire_q <= !init_core_reset && aligned_q;
            rebase_seq_q <= init_seq;
          end else if (msg_start_scan) begin
            engine_q <= E_SCAN;
            scan_index_q <= head_index;
            scan_left_q <= table_used;
          end
        end
        E_DRAIN: begin
          if (pipeline_empty) begin
            engine_q <= rebase_retire_q ? E_RETIRE : E_RETURN;
          end
        end
        E_RETIRE: begin
          if (table_empty || (!head_skip && !head_covered)) begin
            engine_q <= E_RETURN;
          end
        end
        E_RETURN: begin
          if (table_empty) begin
            engine_q <= E_IDLE;
          end else if (!ret_valid_q && ent_valid_q[head_index]) begin
            ret_valid_q <= 1'b1;
            ret_range.grid_slot <= ent_slot_q[head_index];
            ret_range.first <= ent_first_q[head_index];
            ret_range.count <= ent_count_q[head_index];
          end else if (ret_valid_q && ret_take) begin
            ret_valid_q <= 1'b0;
            if (next_engine_idle) begin
              engine_q <= E_IDLE;
            end
          end else if (head_skip && next_engine_idle) begin
            engine_q <= E_IDLE;
          end
        end
        E_SCAN: begin
          if (scan_match) begin
            engine_q <= E_GIVE;
            ret_valid_q <= 1'b1;
            ret_range.grid_slot <= ent_slot_q[scan_index_q];
            ret_range.first <= ent_first_q[scan_index_q];
            ret_range.count <= ent_count_q[scan_index_q];
          end else if (next_engine_idle) begin
            engine_q <= E_IDLE;
          end else begin
            scan_index_q <= scan_index_q + 1'b1;
            scan_left_q <= scan_left_q - 1'b1;
          end
        end
        E_GIVE: begin
          if (ret_valid_q && ret_take) begin
            ret_valid_q <= 1'b0;
            engine_q <= E_IDLE;
          end
        end
        default: engine_q <= E_IDLE;
      endcase
    end
  end

  assign ret_valid = ret_valid_q;

  // RETURNED DESCRIPTOR
  // Follows the entry that the engine would return next, and stands still while a return is offered.
  logic [IDX_W-1:0] ret_index;
  logic             ret_clk;
  grid_fields_t     ret_grid_q;
  logic [1:0]       ret_class_q;

  assign ret_index = (engine_q == E_SCAN) ? scan_index_q : head_index;

  cwd_clock_gate u_ret_gate (
    .clk       (clk),
    .enable    (!ret_valid_q && (engine_q == E_RETURN || engine_q == E_SCAN)),
    .scan_en   (scan_en),
    .gated_clk (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_grid_q <= ent_grid_q[ret_index];
    ret_class_q <= ent_class_q[ret_index];
  end

  always_comb begin
    ret_desc = '0;
    ret_desc.grid_id = ret_grid_q.grid_id;
    ret_desc.dim_x_m1 = ret_grid_q.dim_x_m1;
    ret_desc.dim_y_m1 = ret_grid_q.dim_y_m1;
    ret_desc.warps_m1 = ret_grid_q.shape.warps_m1;
    ret_desc.regs = ret_grid_q.shape.regs;
    ret_desc.smem = ret_grid_q.shape.smem;
    ret_desc.kernel = ret_grid_q.kernel;
  end

  assign ret_class = ret_class_q;

  // Re-base settles the counts in the cycle that the engine goes back to idle.
  assign rebase_finish = (engine_q == E_RETURN) && (table_empty || next_engine_idle);
  assign scan_finish = (engine_q == E_SCAN && next_engine_idle) || (engine_q == E_GIVE && ret_valid_q && ret_take);

  // TABLE UPDATE
  logic table_push;

  assign table_push = stage_valid_q && stage_range_q.count != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      for (int entry = 0; entry < RET_DEPTH; entry++) begin
        ent_valid_q[entry] <= 1'b0;
      end
    end else begin
      if (table_push) begin
        ent_valid_q[tail_q[IDX_W-1:0]] <= 1'b1;
        tail_q <= tail_q + 1'b1;
      end
      if (retire_pop || head_skip || (engine_q == E_RETURN && ret_valid_q && ret_take)) begin
        ent_valid_q[head_index] <= 1'b0;
        head_q <= head_q + 1'b1;
      end
      if (remove_valid) begin
        ent_valid_q[scan_index_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_push) begin
      ent_slot_q[tail_q[IDX_W-1:0]] <= stage_range_q.grid_slot;
      ent_first_q[tail_q[IDX_W-1:0]] <= stage_range_q.first;
      ent_count_q[tail_q[IDX_W-1:0]] <= stage_range_q.count;
      ent_class_q[tail_q[IDX_W-1:0]] <= stage_class_q;
    end
  end

  for (genvar entry = 0; entry < RET_DEPTH; entry++) begin : gen_grid
    logic         grid_clk;
    grid_fields_t grid_q;

    cwd_clock_gate u_grid_gate (
      .clk       (clk),
      .enable    (table_push && tail_q[IDX_W-1:0] == IDX_W'(entry)),
      .scan_en   (scan_en),
      .gated_clk (grid_clk)
    );

    always_ff @(posedge grid_clk) begin
      grid_q.grid_id <= stage_desc_q.grid_id;
      grid_q.dim_x_m1 <= stage_desc_q.dim_x_m1;
      grid_q.dim_y_m1 <= stage_desc_q.dim_y_m1;
      grid_q.shape <= {stage_desc_q.warps_m1, stage_desc_q.regs, stage_desc_q.smem};
      grid_q.kernel <= stage_desc_q.kernel;
    end

    assign ent_grid_q[entry] = grid_q;
  end

  // SLOT HOLD
  always_comb begin
    for (int slot = 0; slot < NUM_GRIDS; slot++) begin
      slot_hold[slot] = ((notice_q || plan_valid_q) && plan_slot_q == slot[GRID_SLOT_W-1:0]) ||
                        (stage_valid_q && stage_range_q.grid_slot == slot[GRID_SLOT_W-1:0]);
    end
  end

  // RESERVE
  // Each class holds the charge of every range from its plan until feedback, a re-base or a return settles it.
  logic       plan_fire;
  logic [4:0] plan_count;
  logic [1:0] plan_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        reserve_q[c] <= '0;
      end
    end else if (rebase_finish) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        reserve_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        reserve_q[c] <= reserve_q[c]
                        + (plan_fire ? charge(plan_count, plan_class, c[1:0]) : '0)
                        - (stage_valid_q ? charge(stage_plan_count_q - stage_range_q.count, stage_class_q, c[1:0]) : '0)
                        - (release_valid ? charge(release_count, release_class, c[1:0]) : '0);
      end
    end
  end

  // RANGES HELD PER CLASS
  // Counts the ranges of each class from plan until release, so that the planner knows which classes
  // still have forwarded blocks in flight.
  logic [4:0] held_ranges_q [NUM_CLASSES];

  always_ff @(posedge clk) begin
    if (!rst_n || rebase_finish) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        held_ranges_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        held_ranges_q[c] <= held_ranges_q[c]
                            + {4'd0, plan_fire && plan_class == c[1:0]}
                            - {4'd0, stage_valid_q && stage_range_q.count == 5'd0 && stage_class_q == c[1:0]}
                            - {4'd0, release_valid && release_class == c[1:0]};
      end
    end
  end

  // PLANNER, FIRST STAGE: CAPACITY
  // A range of class g is sized against class g and every class that still has a range in flight.
  // The other classes hold no forwarded block, so their capacity does not matter.
  logic [RES_W-1:0] capacity [NUM_CLASSES];
  logic [4:0]       limit [NUM_CLASSES];
  logic [4:0]       limit_q [NUM_CLASSES];
  logic             wanted_q [NUM_CLASSES];

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!fb_valid_q || {2'b00, fb_fit_q[c]} <= reserve_q[c]) begin
        capacity[c] = '0;
      end else begin
        capacity[c] = {2'b00, fb_fit_q[c]} - reserve_q[c];
      end
    end
    for (int g = 0; g < NUM_CLASSES; g++) begin
      limit[g] = 5'd16;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        logic [RES_W-1:0] scaled;
        scaled = (g > c) ? (capacity[c] >> (g - c)) : capacity[c];
        if ((c == g || held_ranges_q[c] != 5'd0) && scaled < {{(RES_W-5){1'b0}}, limit[g]}) begin
          limit[g] = scaled[4:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        limit_q[c] <= '0;
        wanted_q[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        limit_q[c] <= limit[c];
        wanted_q[c] <= capacity[c] > {2'b00, local_fit_q[c]};
      end
    end
  end

  // PLANNER, SECOND STAGE: RANGE
  // A plan is followed by a free cycle, so the next one sees its charge in limit_q.
  // No plan is made in the two cycles after new feedback, so that every plan is sized on the latest one.
  logic [1:0] fb_settle_q;

  always_ff @(posedge clk) begin
    if (!rst_n || fb_accept) begin
      fb_settle_q <= 2'd2;
    end else if (fb_settle_q != 2'd0) begin
      fb_settle_q <= fb_settle_q - 2'd1;
    end
  end

  logic [NUM_GRIDS-1:0]   eligible;
  logic                   forward_open;
  logic [GRID_SLOT_W-1:0] rotate_q;
  logic                   pick_valid;
  logic [GRID_SLOT_W-1:0] pick_slot;
  logic                   pick_offer;

  assign forward_open = link_view_q && !waiting_q && !fresh_q && fb_valid_q && !peer_parked_q && !park_q && !park_sent_q &&
                        fwd_enable && !idle_q && engine_q == E_IDLE && !msg_start_rebase &&
                        !start_pending_q && !answer_pending_q && !ack_pending_q &&
                        !notice_q && !plan_valid_q && !stage_valid_q && fb_settle_q == 2'd0 &&
                        !table_used[IDX_W] && out_used <= 3'd1 && seam_live;

  // A stale slot has no walk position, so slot_active and slot_stale are never both set.
  always_comb begin
    for (int slot = 0; slot < NUM_GRIDS; slot++) begin
      eligible[slot] = ((slot_active[slot] && slot_left[slot] != 5'd0) || slot_stale[slot]) &&
                       wanted_q[slot_class[slot]] && limit_q[slot_class[slot]] != 5'd0;
    end
    pick_valid = 1'b0;
    pick_slot = rotate_q;
    for (int step = NUM_GRIDS - 1; step >= 0; step--) begin
      logic [GRID_SLOT_W-1:0] candidate;
      candidate = rotate_q + step[GRID_SLOT_W-1:0];
      if (eligible[candidate]) begin
        pick_valid = 1'b1;
        pick_slot = candidate;
      end
    end
    pick_offer = slot_stale[pick_slot];
    plan_class = slot_class[pick_slot];
    if (pick_offer) begin
      plan_count = 5'd1;
    end else if (slot_left[pick_slot] < limit_q[plan_class]) begin
      plan_count = slot_left[pick_slot];
    end else begin
      plan_count = limit_q[plan_class];
    end
  end

  assign plan_fire = forward_open && pick_valid;

  // A plan for a stale slot's offered block first raises offer_hold, which stops new tracker commits of that
  // block from the next cycle on. The plan reaches the rasterizer one cycle later, after the last commit that
  // the tracker may already have decided, and the slot forwards the block only if it is still untaken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_q <= 1'b0;
      plan_valid_q <= 1'b0;
      plan_offer_q <= 1'b0;
      offer_hold <= '0;
      plan_slot_q <= '0;
      plan_count_q <= '0;
      plan_class_q <= '0;
      rotate_q <= '0;
    end else begin
      notice_q <= plan_fire && pick_offer;
      plan_valid_q <= (plan_fire && !pick_offer) || notice_q;
      plan_offer_q <= notice_q;
      for (int slot = 0; slot < NUM_GRIDS; slot++) begin
        offer_hold[slot] <= (plan_fire && pick_offer && pick_slot == slot[GRID_SLOT_W-1:0]) ||
                            (notice_q && plan_slot_q == slot[GRID_SLOT_W-1:0]);
      end
      if (plan_fire) begin
        plan_slot_q <= pick_slot;
        plan_count_q <= plan_count;
        plan_class_q <= plan_class;
        rotate_q <= pick_slot + 1'b1;
      end
    end
  end

  assign fwd_plan_valid = plan_valid_q;
  assign fwd_plan_slot = plan_slot_q;
  assign fwd_plan_count = plan_count_q;
  assign fwd_plan_offer = plan_offer_q;

  // EMITTED RANGE
  // A range that was not planned, or is larger than its plan, is dropped and flagged.
  logic fwd_legal;

  assign fwd_legal = fwd_valid && plan_valid_q && fwd_range.grid_slot == plan_slot_q &&
                     fwd_range.count != 5'd0 && fwd_range.count <= plan_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_range_q <= '0;
      stage_plan_count_q <= '0;
      stage_class_q <= '0;
      stage_desc_q <= '0;
    end else begin
      stage_valid_q <= plan_valid_q;
      stage_plan_count_q <= plan_count_q;
      stage_class_q <= plan_class_q;
      stage_range_q <= fwd_range;
      if (!fwd_legal) begin
        stage_range_q.count <= '0;
      end
      if (fwd_legal) begin
        stage_desc_q <= fwd_desc;
      end
    end
  end

  // PEER RANGES NOT YET COUNTED
  // A peer range is counted only once its last block has left on launch_data, so that a core reset, which
  // clears the incoming walker, never loses a range that the peer has retired. A link init is queued only when
  // every range taken is counted, so that its count is final.
  logic [6:0] uncounted_q;                      // up to two ranges in the walker and two in the launch buffer
  logic       peer_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncounted_q <= '0;
    end else begin
      uncounted_q <= uncounted_q + ((in_valid && in_take) ? {2'd0, in_range.count} : 7'd0) - {2'd0, peer_launched};
    end
  end

  assign peer_settled = (uncounted_q == 7'd0);

  // OUTGOING PUSHES
  // Batch flits go first. Link init, acknowledge and park wait until every planned range is queued.
  logic [FLIT_W-1:0] init_flit;
  logic              push_answer;
  logic              push_ack;
  logic              push_park;

  always_comb begin
    init_flit = '0;
    init_flit[127:125] = T_INIT;
    init_flit[79:64] = recv_q;
    init_flit[63:60] = push_start ? seq_q + 4'd1 : seq_q;
    init_flit[59:56] = push_start ? peer_seen_q : answer_ack_q;
    init_flit[55] = push_start ? peer_seen_valid_q : 1'b1;
    init_flit[54] = push_start && core_reset_flag_q;
    init_flit[53] = push_start;
  end

  always_comb begin
    push_start = 1'b0;
    push_answer = 1'b0;
    push_ack = 1'b0;
    push_park = 1'b0;
    out_push = 1'b0;
    out_flit = '0;
    if (table_push) begin
      out_push = 1'b1;
      out_flit[127:125] = T_BATCH;
      out_flit[61:58] = tail_q[IDX_W-1:0];
      out_flit[57:56] = stage_range_q.grid_slot;
      out_flit[55:24] = stage_range_q.first;
      out_flit[23:19] = stage_range_q.count;
    end else if (desc_pending_q) begin
      out_push = 1'b1;
      out_flit = stage_desc_q;
    end else if (pipeline_empty && seam_live && !out_full && engine_q == E_IDLE) begin
      if (start_pending_q) begin
        push_start = peer_settled;
      end else if (answer_pending_q) begin
        push_answer = peer_settled;
      end else if (ack_pending_q) begin
        push_ack = 1'b1;
      end else if (park_q && link_view_q && !dropping && !park_sent_q && !idle_q) begin
        push_park = 1'b1;
      end
      out_push = push_start || push_answer || push_ack || push_park;
      if (push_start || push_answer) begin
        out_flit = init_flit;
      end else if (push_ack) begin
        out_flit[127:125] = T_ACK;
      end else begin
        out_flit[127:125] = T_PARK;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_pending_q <= 1'b0;
    end else begin
      desc_pending_q <= table_push;
    end
  end

  // LINK, SEQUENCE AND PARK
  logic start_now;
  logic park_fell;
  logic idle_candidate;
  logic [1:0] idle_arrivals_q;

  assign park_fell = park_prev_q && !park_q;

  // A link that comes up during idle starts a sequence too, so that the die answers the peer and acknowledges
  // its later park while pwr_seam_idle stays high.
  assign start_now = (seam_live && link_sync && !link_view_q) ||
                     (park_fell && park_sent_q && link_view_q && !dropping);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_view_q <= 1'b0;
      waiting_q <= 1'b1;
      fresh_q <= 1'b1;
      aligned_q <= 1'b0;
      seq_q <= '0;
      peer_seen_q <= '0;
      peer_seen_valid_q <= 1'b0;
      core_reset_flag_q <= 1'b1;
      epoch_valid_q <= 1'b0;
      epoch_q <= '0;
      park_sent_q <= 1'b0;
      ack_seen_q <= 1'b0;
      peer_parked_q <= 1'b0;
      start_pending_q <= 1'b0;
      answer_pending_q <= 1'b0;
      answer_ack_q <= '0;
      ack_pending_q <= 1'b0;
      fb_valid_q <= 1'b0;
      fb_recv_q <= '0;
      fwd_base_q <= '0;
      retired_q <= '0;
      error_q <= 1'b0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        fb_fit_q[c] <= '0;
      end
    end else begin
      // link view
      if (!seam_live) begin
        link_view_q <= 1'b0;
        epoch_valid_q <= 1'b0;
        fb_valid_q <= 1'b0;
        start_pending_q <= 1'b0;
        answer_pending_q <= 1'b0;
        ack_pending_q <= 1'b0;
      end else if (link_view_q && !link_sync) begin
        link_view_q <= 1'b0;
      end else if (start_now) begin
        link_view_q <= 1'b1;
        start_pending_q <= 1'b1;
      end

      // sequence start: the count is frozen from here until the peer acknowledges
      if (push_start && !out_full) begin
        start_pending_q <= 1'b0;
        seq_q <= seq_q + 4'd1;
        waiting_q <= 1'b1;
        fresh_q <= 1'b0;
      end
      if (push_answer) begin
        answer_pending_q <= 1'b0;
      end
      if (push_ack) begin
        ack_pending_q <= 1'b0;
      end

      // incoming control messages
      if (msg_open && !fresh_q) begin
        if (msg_type == T_INIT) begin
          epoch_valid_q <= 1'b1;
          epoch_q <= init_epoch;
        end
        if (msg_type == T_PARK && !dropping && !ack_pending_q) begin
          peer_parked_q <= 1'b1;
          ack_pending_q <= 1'b1;
        end
        // An acknowledge with no park of the current sequence outstanding is stale, and is dropped.
        if (msg_type == T_ACK && park_sent_q) begin
          ack_seen_q <= 1'b1;
        end
        if (msg_type != T_BATCH && msg_type != T_INIT && msg_type != T_PARK && msg_type != T_ACK &&
            msg_type != T_RETURN) begin
          error_q <= 1'b1;
        end
      end

      // park, whose exchange ends only at the next re-base
      if (push_park) begin
        park_sent_q <= 1'b1;
      end

      // feedback
      if (fb_accept) begin
        fb_valid_q <= 1'b1;
        fb_recv_q <= st_mirror[COUNT_W-1:0];
        for (int c = 0; c < NUM_CLASSES; c++) begin
          fb_fit_q[c] <= st_mirror[COUNT_W + FIT_W*c +: FIT_W];
        end
      end
      // Feedback that arrives during a re-base is dropped unchecked, because the counts are not settled yet.
      if (fb_offered && engine_q == E_IDLE && !msg_start_rebase && fb_delta > fb_outstanding) begin
        error_q <= 1'b1;
      end
      if (st_error && status_valid) begin
        error_q <= 1'b1;
      end
      if (fwd_valid && !fwd_legal) begin
        error_q <= 1'b1;
      end

      // forwarded and retired counts
      if (table_push) begin
        fwd_base_q <= fwd_base_q + {11'd0, stage_range_q.count};
      end
      if (remove_valid) begin
        fwd_base_q <= fwd_base_q - {11'd0, release_count};
      end
      if (retire_pop) begin
        retired_q <= retired_q + {11'd0, ent_count_q[head_index]};
      end
      if (engine_q == E_RETIRE && (table_empty || (!head_skip && !head_covered)) && retire_delta != '0) begin
        error_q <= 1'b1;
      end
      if (engine_q == E_IDLE && fb_valid_q && !table_empty && ent_valid_q[head_index] && !head_covered &&
          retire_delta != '0) begin
        error_q <= 1'b1;
      end

      // re-base
      if (rebase_finish) begin
        fwd_base_q <= target_q;
        retired_q <= target_q;
        fb_valid_q <= 1'b0;
        park_sent_q <= 1'b0;
        ack_seen_q <= 1'b0;
        peer_parked_q <= 1'b0;
        // A link init taken while waiting may predate the peer's view of this die's sequence, so its count
        // aligns the die only when it ends the waiting.
        if (!waiting_q || rebase_acked_q) begin
          aligned_q <= 1'b1;
        end
        if (rebase_acked_q) begin
          waiting_q <= 1'b0;
          core_reset_flag_q <= 1'b0;
        end
        if (rebase_new_q) begin
          peer_seen_q <= rebase_seq_q;
          peer_seen_valid_q <= 1'b1;
          answer_pending_q <= 1'b1;
          answer_ack_q <= rebase_seq_q;
        end
      end
    end
  end

  // IDLE
  // Idle needs the conditions to hold while two status snapshots arrive, so that the second was sampled
  // after every flit counted here had left the crossings.
  // After a wake the die may not park again without a link, so that the link can come up under park.
  logic woke_q;

  logic in_path_empty;
  logic out_path_empty;

  assign in_path_empty = !msg_valid_q && !in_fifo_valid && st_in_empty;
  assign out_path_empty = out_empty && pipeline_empty && st_out_empty &&
                          !start_pending_q && !answer_pending_q && !ack_pending_q;
  assign idle_candidate = park_q && !idle_q && seam_live && status_valid && engine_q == E_IDLE &&
                          in_path_empty && out_path_empty &&
                          ((link_view_q && !dropping && park_sent_q && ack_seen_q && table_empty && peer_settled &&
                            st_credits_full && st_sent_valid && st_sent_recv == recv_q) ||
                           (!link_view_q && !st_gate_open && !woke_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
      idle_arrivals_q <= '0;
    end else begin
      if (!idle_candidate) begin
        idle_arrivals_q <= '0;
      end else if (status_arrived && idle_arrivals_q != 2'd2) begin
        idle_arrivals_q <= idle_arrivals_q + 2'd1;
      end
      if (!park_q || (iso_seen_q && !iso_q)) begin
        idle_q <= 1'b0;
      end else if (idle_candidate && idle_arrivals_q == 2'd2) begin
        idle_q <= 1'b1;
      end
    end
  end

  // WAKE
  // These registers have no reset, so that a core reset under isolation or in the isolation hold keeps the wake.
  // Such a core reset counts as isolation seen while idle. A core reset that overlaps a seam reset, as at
  // power-up, clears a wake that has not yet reached the link.
  always_ff @(posedge clk) begin
    iso_seen_q <= park_q && iso_q && (iso_seen_q || idle_q || !rst_n);
    woke_q <= park_q && !link_view_q && (woke_q || (iso_seen_q && !iso_q)) && (rst_n || !seam_in_reset);
  end

  assign pwr_seam_idle = idle_q;

  // STATUS COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recv_count <= '0;
      fwd_count <= '0;
    end else begin
      recv_count <= recv_count + {27'd0, peer_launched};
      if (iso_q) begin
        fwd_count <= '0;
      end else if (rebase_finish) begin
        fwd_count <= {16'd0, target_q};
      end else begin
        fwd_count <= fwd_count + {27'd0, table_push ? stage_range_q.count : 5'd0}
                               - {27'd0, remove_valid ? release_count : 5'd0};
      end
    end
  end

  assign recv_q = recv_count[COUNT_W-1:0];

  assign seam_status[0] = link_view_q && !dropping;
  assign seam_status[1] = idle_q;
  assign seam_status[2] = !seam_live || (in_path_empty && out_empty && st_out_empty);
  assign seam_status[3] = park_q;
  assign seam_status[4] = iso_q;
  assign seam_status[5] = !seam_active_sync;
  assign seam_status[6] = table_empty;
  assign seam_status[7] = peer_parked_q;
  assign seam_error = error_q;

  // ASSERTIONS
  // The received count stays frozen while the die waits, and no range follows the park message.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      count_frozen: assert (!(waiting_q && peer_launched != 5'd0));
      no_range_after_park: assert (!(table_push && park_sent_q));
      walker_count_kept: assert ({2'd0, peer_launched} <= uncounted_q);
    end
  end

endmodule
