module cwd_tb_peer #(
  parameter int NUM_CORES = 32
) (
  input  logic         clk_link,
  input  logic         clk_core,
  input  logic         dut_tx_valid,
  input  logic [127:0] dut_tx_flit,
  output logic         dut_tx_credit,
  output logic         dut_rx_valid,
  output logic [127:0] dut_rx_flit,
  input  logic         dut_rx_credit,
  output logic         dut_link_up,
  input  logic         dut_link_ready
);

  import cwd_pkg::*;
  import cwd_ref_pkg::*;
  import cwd_tb_pkg::*;

  // MESSAGE TYPES
  localparam logic [2:0] TYPE_BATCH = 3'd1;
  localparam logic [2:0] TYPE_FEEDBACK = 3'd2;
  localparam logic [2:0] TYPE_LINK_INIT = 3'd3;
  localparam logic [2:0] TYPE_PARK = 3'd4;
  localparam logic [2:0] TYPE_PARK_ACK = 3'd5;

  // The adapter takes 25 seam cycles each way by default, so the seam round trip is 40 core cycles.
  // A test may set another latency while the adapter's link is down.
  localparam int MAX_LINK_DELAY = 64;

  int unsigned link_delay;

  function automatic real round_trip();
    return 2.0 * link_delay;
  endfunction

  // KNOBS
  bit          adapter_on;              // adapter trained and the peer powered
  bit          peer_seam_on;            // peer seam out of reset and not isolated
  bit          peer_park;               // the peer's pwr_seam_park
  bit          own_work;                // the peer launches blocks of its own
  int unsigned own_warps;
  int unsigned own_run;
  int unsigned incoming_run;
  bit          return_share;            // send back as many blocks as were received
  int unsigned extra_blocks;            // blocks to send whatever was received
  int unsigned receive_hold;            // seam cycles the receive buffer is not drained
  bit          check_feedback_age;
  int unsigned grant_delay;             // seam cycles from our link rise to the initial credits
  bit          hold_sending;            // nothing leaves, for a credit audit
  bit          core_in_reset;           // the peer's core domain and GPCs are held in reset
  bit          short_feedback;          // the next feedback message reports one block too few, then nothing leaves
  bit          dut_park_pin;            // the block's pwr_seam_park, kept by the testbench
  realtime     feedback_grace_until;    // a core reset of the DUT stops its feedback until link init
  bit          trace;
  desc_t       peer_grid_desc;
  desc_t       peer_grid_descs[$];      // when set, the peer's grids take these shapes in turn

  // STATUS FOR THE TESTS
  bit              peer_idle;
  bit              dut_parked;          // park of the DUT taken, not yet cleared by a re-base
  bit              dut_park_acked;      // our park acknowledge for it was sent
  bit              park_ack_seen;       // the DUT acknowledged our park
  bit              waiting;
  longint unsigned batches_received;
  longint unsigned blocks_received;     // blocks taken from DUT batches, never re-based
  longint unsigned received_base;       // blocks_received at the peer's last core reset
  longint unsigned blocks_dropped;
  longint unsigned link_inits_received;
  longint unsigned link_inits_sent;
  longint unsigned feedback_received;
  longint unsigned flits_received;
  longint unsigned max_dut_outstanding;
  int              dut_credits;         // credits the DUT holds, from the pulses and flits at its pins
  longint unsigned dut_credit_empty_cycles;
  bit              dut_credits_granted;
  realtime         last_batch_sent_time;
  realtime         last_batch_taken_time;
  realtime         first_batch_after_init;
  realtime         last_init_time;
  realtime         last_batch_time;
  int unsigned     dut_fit[NUM_CLASSES];
  bit              dut_fit_valid;
  logic [15:0]     dut_recv_count;

  // DELAY LINES
  typedef struct packed {
    logic         valid;
    logic [127:0] flit;
    logic         credit;
    logic         level;
  } wire_t;

  wire_t to_peer[MAX_LINK_DELAY];
  wire_t to_dut[MAX_LINK_DELAY];
  int    wire_index;
  bit    adapter_link_was;
  bit    dead_link;                     // the adapter dropped the link and the DUT has not yet seen it

  // RECEIVE SIDE
  logic [127:0] rx_buffer[$];
  int unsigned  receive_hold_left;
  bit           header_pending;
  logic [127:0] batch_header;
  int unsigned  outstanding;            // flits of the DUT in our buffer or not yet credited back
  int unsigned  credit_pulses_due;
  bit           granted;
  int unsigned  grant_wait;

  // SEND SIDE
  typedef struct {
    logic [127:0] flit;
    bit           pair;                 // a batch header, whose descriptor follows
    bit           feedback;             // fill the feedback fields when it leaves
    bit           new_sequence;
  } outgoing_t;

  outgoing_t    send_queue[$];
  int unsigned  credits;
  bit           descriptor_next;
  logic [127:0] descriptor_flit;
  bit           link_up_seen;
  bit           sent_init_since_reset;
  longint unsigned seam_cycle;
  longint unsigned last_feedback_cycle;
  int unsigned  last_sent_fit[NUM_CLASSES];
  longint unsigned last_dut_feedback_cycle;
  longint unsigned dut_park_low_cycle;   // first seam cycle of the DUT's pwr_seam_park low

  // LINK SEQUENCE
  logic [3:0]   seq;
  logic [3:0]   dut_seq_taken;
  bit           dut_seq_valid;
  bit           core_reset_flag;
  bit           park_sent;
  bit           park_ack_pending;
  logic [15:0]  last_feedback_count;
  bit           peer_seam_was_on;
  bit           peer_park_was;
  realtime      park_ack_sent_time;
  realtime      last_credit_pulse_time;
  realtime      last_feedback_time;
  realtime      final_count_time;       // first header that carried the current received count
  bit           age_reported;
  logic         link_up_level_traced;

  // FORWARDING TO THE DUT
  typedef struct {
    int              grid;
    longint unsigned first;
    int unsigned     count;
    int unsigned     size_class;
    logic [15:0]     end_count;
  } range_entry_t;

  range_entry_t retained[$];
  logic [15:0]  fwd_count;
  longint unsigned owed;
  int unsigned  peer_grid_count;
  bit           feedback_since_init;

  // CAPACITY CHECK
  // A batch of the DUT may use any feedback that it could have seen, so the check keeps, per
  // class, the best of fit plus the charge already received when that feedback left.
  typedef struct {
    realtime         visible;
    int unsigned     fit[NUM_CLASSES];
    longint unsigned charge[NUM_CLASSES];
  } feedback_record_t;

  feedback_record_t feedback_log[$];
  longint          best_allowance[NUM_CLASSES];
  longint unsigned received_charge[NUM_CLASSES];

  // A class counts as in flight at the DUT while a block of it was taken after the last count that
  // we sent, or while that count cannot yet have reached the DUT's planning.
  bit              class_uncovered[NUM_CLASSES];
  realtime         class_covered_time[NUM_CLASSES];

  // PEER CORE RESET
  typedef struct {
    int              grid;
    longint unsigned first;
    int unsigned     count;
    longint unsigned end_total;         // blocks_received once the range was taken
  } taken_t;

  taken_t          taken_ranges[$];     // own-grid ranges taken since the last count that left
  longint unsigned count_sent;          // blocks_received as of the last count that left
  bit              ignore_messages;     // from a core reset until the peer's starting link init leaves
  bit              rebased_since_reset;
  int unsigned     last_taken_count;

  // SEQUENCE CHECK
  // A starting link init of the DUT makes it wait for a link init that acknowledges its seq, so
  // none of its batches may leave before such an acknowledge has reached its pins.
  logic [3:0]      dut_last_seq;
  bit              dut_last_seq_valid;
  logic [3:0]      dut_start_seq;
  bit              dut_start_open;
  longint unsigned dut_start_left;      // seam cycle in which the starting link init left the DUT
  typedef struct {
    longint unsigned cycle;
    logic [3:0]      ack;
  } ack_record_t;

  ack_record_t     acks_sent[$];        // recent link inits sent with ack_valid
  longint unsigned early_batches;
  logic [15:0]     dut_init_count;      // received count in the DUT's last link init

  initial begin
    count_sent = 0;
    ignore_messages = 1'b0;
    rebased_since_reset = 1'b0;
    last_taken_count = 0;
    dut_last_seq = '0;
    dut_last_seq_valid = 1'b0;
    dut_start_seq = '0;
    dut_start_open = 1'b0;
    dut_start_left = 0;
    early_batches = 0;
    dut_init_count = '0;
  end

  // PEER CORES
  typedef struct {
    shape_t shape;
    bit     counted;
  } pending_t;

  typedef struct {
    longint unsigned due;
    int unsigned     core;
    int unsigned     slot;
  } peer_job_t;

  cores_model      cores;
  pending_t        pending[$];
  longint unsigned pending_charge[NUM_CLASSES];
  peer_job_t       jobs[$];
  longint unsigned peer_core_cycle;

  initial begin
    cores = new(NUM_CORES);
    adapter_on = 1'b0;
    peer_seam_on = 1'b0;
    peer_park = 1'b0;
    own_work = 1'b0;
    own_warps = 2;
    own_run = 80;
    incoming_run = 80;
    return_share = 1'b1;
    extra_blocks = 0;
    receive_hold = 0;
    check_feedback_age = 1'b1;
    grant_delay = 0;
    void'($value$plusargs("grant_delay=%d", grant_delay));
    hold_sending = 1'b0;
    core_in_reset = 1'b0;
    short_feedback = 1'b0;
    dut_park_pin = 1'b0;
    feedback_grace_until = 0;
    trace = $test$plusargs("trace");
    peer_grid_desc = make_desc(0, 0, 16, 16, 1, 2, 16, 8, 0);
    peer_idle = 1'b0;
    dut_parked = 1'b0;
    dut_park_acked = 1'b0;
    park_ack_seen = 1'b0;
    waiting = 1'b0;
    batches_received = 0;
    blocks_received = 0;
    received_base = 0;
    blocks_dropped = 0;
    link_inits_received = 0;
    link_inits_sent = 0;
    feedback_received = 0;
    flits_received = 0;
    max_dut_outstanding = 0;
    dut_credits = 0;
    dut_credit_empty_cycles = 0;
    dut_credits_granted = 1'b0;
    last_batch_sent_time = 0;
    last_batch_taken_time = 0;
    first_batch_after_init = 0;
    last_init_time = 0;
    last_batch_time = 0;
    dut_fit_valid = 1'b0;
    dut_recv_count = '0;
    link_delay = 25;
    wire_index = 0;
    adapter_link_was = 1'b0;
    dead_link = 1'b0;
    for (int stage = 0; stage < MAX_LINK_DELAY; stage++) begin
      to_peer[stage] = '0;
      to_dut[stage] = '0;
    end
    receive_hold_left = 0;
    header_pending = 1'b0;
    batch_header = '0;
    outstanding = 0;
    credit_pulses_due = 0;
    granted = 1'b0;
    grant_wait = 0;
    credits = 0;
    descriptor_next = 1'b0;
    descriptor_flit = '0;
    link_up_seen = 1'b0;
    sent_init_since_reset = 1'b0;
    seam_cycle = 0;
    last_feedback_cycle = 0;
    last_dut_feedback_cycle = 0;
    dut_park_low_cycle = 0;
    seq = '0;
    dut_seq_taken = '0;
    dut_seq_valid = 1'b0;
    core_reset_flag = 1'b1;
    park_sent = 1'b0;
    park_ack_pending = 1'b0;
    last_feedback_count = '0;
    peer_seam_was_on = 1'b0;
    peer_park_was = 1'b0;
    park_ack_sent_time = 0;
    last_credit_pulse_time = 0;
    last_feedback_time = 0;
    final_count_time = 0;
    age_reported = 1'b0;
    link_up_level_traced = 1'b0;
    fwd_count = '0;
    owed = 0;
    peer_grid_count = 0;
    feedback_since_init = 1'b0;
    peer_core_cycle = 0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      dut_fit[class_index] = 0;
      last_sent_fit[class_index] = 0;
      best_allowance[class_index] = -1;
      received_charge[class_index] = 0;
      class_uncovered[class_index] = 1'b0;
      class_covered_time[class_index] = -1.0e9;
      pending_charge[class_index] = 0;
    end
    dut_tx_credit = 1'b0;
    dut_rx_valid = 1'b0;
    dut_rx_flit = '0;
    dut_link_up = 1'b0;
  end

  // The lines must hold nothing of the old link when the latency changes.
  function automatic void set_link_delay(int unsigned delay);
    link_delay = delay;
    wire_index = 0;
    for (int stage = 0; stage < MAX_LINK_DELAY; stage++) begin
      to_peer[stage] = '0;
      to_dut[stage] = '0;
    end
  endfunction

  // The received count as the peer's core domain sends it, restarted by its core reset
  function automatic logic [15:0] received_count();
    return 16'(blocks_received - received_base);
  endfunction

  // FLIT FIELDS
  function automatic logic [2:0] flit_type(logic [127:0] flit);
    return flit[127:125];
  endfunction

  function automatic logic [127:0] header(logic [2:0] kind);
    logic [127:0] flit;
    flit = '0;
    flit[127:125] = kind;
    return flit;
  endfunction

  function automatic logic [127:0] add_feedback(logic [127:0] head);
    logic [127:0] flit;
    int unsigned  fit[NUM_CLASSES];
    flit = head;
    peer_fit(fit);
    flit[124] = 1'b1;
    flit[119:110] = 10'(fit[3]);
    flit[109:100] = 10'(fit[2]);
    flit[99:90] = 10'(fit[1]);
    flit[89:80] = 10'(fit[0]);
    flit[79:64] = received_count();
    log_feedback(fit);
    note_count_sent();
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      last_sent_fit[class_index] = fit[class_index];
    end
    last_feedback_cycle = seam_cycle;
    if (received_count() != last_feedback_count || last_feedback_time == 0) begin
      final_count_time = $realtime;
    end
    last_feedback_count = received_count();
    last_feedback_time = $realtime;
    note_total_sent();
    return flit;
  endfunction

  // What the peer reports: blocks of each class's largest shape that fit, less the pending charge.
  function automatic void peer_fit(output int unsigned fit[NUM_CLASSES]);
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      longint value;
      value = longint'(cores.fit_count(class_index)) - longint'(pending_charge[class_index]);
      if (value < 0 || peer_park) begin
        value = 0;
      end
      if (value > 1023) begin
        value = 1023;
      end
      fit[class_index] = int'(value);
    end
  endfunction

  function automatic void log_feedback(int unsigned fit[NUM_CLASSES]);
    feedback_record_t record;
    record.visible = $realtime + round_trip();
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      record.fit[class_index] = fit[class_index];
      record.charge[class_index] = received_charge[class_index];
    end
    feedback_log.push_back(record);
  endfunction

  function automatic void note_count_sent();
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (class_uncovered[class_index]) begin
        class_uncovered[class_index] = 1'b0;
        class_covered_time[class_index] = $realtime;
      end
    end
  endfunction

  function automatic bit class_in_flight_at_dut(int unsigned class_index);
    return class_uncovered[class_index] || class_covered_time[class_index] + round_trip() > $realtime;
  endfunction

  function automatic void forget_feedback();
    feedback_log.delete();
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      best_allowance[class_index] = -1;
    end
  endfunction

  function automatic void settle_feedback_log();
    while (feedback_log.size() > 0 && feedback_log[0].visible <= $realtime) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        longint allowance;
        allowance = longint'(feedback_log[0].fit[class_index]) + longint'(feedback_log[0].charge[class_index]);
        if (allowance > best_allowance[class_index]) begin
          best_allowance[class_index] = allowance;
        end
      end
      void'(feedback_log.pop_front());
    end
  endfunction

  function automatic logic [127:0] link_init_flit(bit answer);
    logic [127:0] flit;
    flit = '0;
    flit[127:125] = TYPE_LINK_INIT;
    flit[79:64] = received_count();
    flit[63:60] = seq;
    flit[59:56] = dut_seq_taken;
    flit[55] = dut_seq_valid;
    flit[54] = core_reset_flag && !answer;
    return flit;
  endfunction

  // SEND QUEUE
  function automatic void queue_flit(logic [127:0] flit, bit pair, bit feedback, bit new_sequence = 1'b0);
    send_queue.push_back('{flit: flit, pair: pair, feedback: feedback, new_sequence: new_sequence});
  endfunction

  function automatic bit starting_init_queued();
    foreach (send_queue[entry]) begin
      if (send_queue[entry].new_sequence) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void start_sequence();
    seq = seq + 4'd1;
    waiting = 1'b1;
    park_sent = 1'b0;
    queue_flit(link_init_flit(1'b0), 1'b0, 1'b0, 1'b1);
    core_reset_flag = 1'b0;
    link_inits_sent++;
  endfunction

  // RETENTION
  // Ranges are kept in order, so the count covers a prefix of them and must end on a range boundary.
  function automatic void retire_covered(logic [15:0] count, string source);
    logic [15:0] behind;
    behind = fwd_count - count;
    while (retained.size() > 0 && 16'(fwd_count - retained[0].end_count) >= behind) begin
      if (dut_core_reset_pending) begin
        cut_range(retained[0]);
      end
      void'(retained.pop_front());
    end
    if (retained.size() > 0) begin
      logic [15:0] end_distance;
      end_distance = fwd_count - retained[0].end_count;
      if (behind != end_distance + 16'(retained[0].count)) begin
        fail($sformatf("%s count %0d does not end on a retained range (sent %0d)", source, count, fwd_count));
      end
    end else if (behind != 0) begin
      fail($sformatf("%s count %0d does not match the %0d blocks sent", source, count, fwd_count));
    end
  endfunction

  // A core reset of the DUT clears its incoming walker, so blocks that it took and counted but
  // had not launched are gone with the GPCs; the peer has retired them and never sees them again.
  // A feedback that left the DUT before the reset can still retire ranges until its link init.
  bit              dut_core_reset_pending;
  longint unsigned blocks_cut;

  initial begin
    dut_core_reset_pending = 1'b0;
    blocks_cut = 0;
  end

  function automatic void cut_range(range_entry_t entry);
    grid_record grid;
    grid = peer_grids[entry.grid];
    for (int unsigned offset = 0; offset < entry.count; offset++) begin
      if (grid.state[entry.first + offset] == BLOCK_SENT) begin
        grid.state[entry.first + offset] = BLOCK_CUT;
        blocks_cut++;
      end
    end
  endfunction

  function automatic void dut_core_reset();
    bit kept[int][longint unsigned];
    foreach (retained[entry]) begin
      for (int unsigned offset = 0; offset < retained[entry].count; offset++) begin
        kept[retained[entry].grid][retained[entry].first + offset] = 1'b1;
      end
    end
    foreach (peer_grids[key]) begin
      for (longint unsigned index = 0; index < peer_grids[key].size; index++) begin
        if (peer_grids[key].state[index] == BLOCK_SENT && !(kept.exists(key) && kept[key].exists(index))) begin
          peer_grids[key].state[index] = BLOCK_CUT;
          blocks_cut++;
        end
      end
    end
    dut_core_reset_pending = 1'b1;
  endfunction

  function automatic void return_retained(bit after_core_reset);
    foreach (retained[entry]) begin
      grid_record grid;
      grid = peer_grids[retained[entry].grid];
      for (int unsigned offset = 0; offset < retained[entry].count; offset++) begin
        longint unsigned index;
        index = retained[entry].first + offset;
        if (grid.state[index] == BLOCK_LOCAL && !after_core_reset) begin
          fail($sformatf("peer grid %0d block %0d returned to the peer after this die launched it",
                         grid.desc.grid_id, index));
        end
        if (grid.state[index] == BLOCK_LOCAL) begin
          grid.local_count--;
        end
        grid.state[index] = BLOCK_BACK;
        grid.peer_count++;
        pending_push(desc_shape(grid.desc), 1'b1);
      end
    end
    retained.delete();
  endfunction

  // A link init of the DUT re-bases when it is new or answers our waiting sequence.
  function automatic void take_link_init(logic [127:0] flit);
    logic [15:0] count;
    logic [3:0]  their_seq;
    bit          is_new;
    bit          answers;
    bit          core_reset;

    link_inits_received++;
    count = flit[79:64];
    their_seq = flit[63:60];
    core_reset = flit[54];
    is_new = core_reset || !dut_seq_valid || their_seq != dut_seq_taken;
    answers = waiting && flit[55] && flit[59:56] == seq;
    if (!is_new && !answers) begin
      return;
    end

    if (core_reset) begin
      dut_core_reset_pending = 1'b0;
    end else if (rebased_since_reset) begin
      retire_covered(count, "link init");
    end
    rebased_since_reset = 1'b1;
    return_retained(core_reset);
    fwd_count = count;
    dut_recv_count = count;
    park_sent = 1'b0;
    park_ack_seen = 1'b0;
    dut_parked = 1'b0;
    dut_park_acked = 1'b0;
    dut_fit_valid = 1'b0;
    feedback_since_init = 1'b0;
    if (answers) begin
      waiting = 1'b0;
    end
    if (is_new) begin
      dut_seq_taken = their_seq;
      dut_seq_valid = 1'b1;
      queue_flit(link_init_flit(1'b1), 1'b0, 1'b0);
    end
    first_batch_after_init = 0;
  endfunction

  function automatic void take_feedback(logic [127:0] flit);
    logic [15:0] count;
    if (!flit[124] || ignore_messages || !rebased_since_reset) begin
      return;
    end
    feedback_received++;
    last_dut_feedback_cycle = seam_cycle;
    count = flit[79:64];
    dut_fit[0] = flit[89:80];
    dut_fit[1] = flit[99:90];
    dut_fit[2] = flit[109:100];
    dut_fit[3] = flit[119:110];
    if (dut_fit_valid && 16'(count - dut_recv_count) > 16'(fwd_count - dut_recv_count)) begin
      fail($sformatf("received count of the DUT moved from %0d to %0d, past the %0d sent", dut_recv_count, count, fwd_count));
    end
    if (dut_parked && dut_park_pin && (flit[119:80] != 0)) begin
      fail($sformatf("feedback %h reports room after the DUT parked", flit));
    end
    dut_recv_count = count;
    dut_fit_valid = 1'b1;
    feedback_since_init = 1'b1;
    retire_covered(count, "feedback");
  endfunction

  // A batch from the DUT is checked against the capacity that we fed back.
  function automatic void take_batch(logic [127:0] head, logic [127:0] body);
    desc_t       desc;
    block_t      first;
    int unsigned count;
    int          key;
    grid_record  grid;
    longint unsigned first_index;
    int unsigned size_class;
    longint unsigned excess_blocks;

    batches_received++;
    desc = desc_t'(body);
    first.x = head[55:44];
    first.y = head[43:32];
    first.z = head[31:24];
    count = head[23:19];
    if (head[63:62] != 0 || head[18:0] != 0 || head[123:120] != 0) begin
      fail($sformatf("batch header %h has reserved bits set", head));
    end
    if (count == 0 || count > MAX_RANGE) begin
      fail($sformatf("batch of %0d blocks", count));
      return;
    end
    key = grid_key(1'b0, desc.grid_id);
    if (!own_grids.exists(key)) begin
      fail($sformatf("batch names unknown grid %0d", desc.grid_id));
      return;
    end
    grid = own_grids[key];
    if (desc.dim_x_m1 != grid.desc.dim_x_m1 || desc.dim_y_m1 != grid.desc.dim_y_m1 || desc.dim_z_m1 != grid.desc.dim_z_m1
        || desc.warps_m1 != grid.desc.warps_m1 || desc.regs != grid.desc.regs || desc.smem != grid.desc.smem
        || desc.kernel != grid.desc.kernel) begin
      fail($sformatf("batch descriptor of grid %0d differs from the one sent", desc.grid_id));
    end
    if (!block_inside(grid.desc, first) || block_index(grid.desc, first) + count > grid.size) begin
      fail($sformatf("batch of grid %0d runs past the grid", desc.grid_id));
      return;
    end
    first_index = block_index(grid.desc, first);

    if (park_ack_seen) begin
      fail($sformatf("batch of grid %0d arrived after the DUT acknowledged our park", desc.grid_id));
    end
    check_batch_after_ack(desc.grid_id);

    // The reset core domain takes nothing, so the DUT's next re-base returns the range.
    if (ignore_messages) begin
      blocks_dropped += count;
      return;
    end

    // A waiting die drops the batch, and the DUT returns it to local launch.
    if (waiting) begin
      blocks_dropped += count;
      return;
    end

    if (first_batch_after_init == 0) begin
      first_batch_after_init = $realtime;
    end
    last_batch_time = $realtime;
    last_batch_taken_time = $realtime;

    size_class = shape_class(desc_shape(grid.desc));
    settle_feedback_log();
    excess_blocks = 0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      longint unsigned charge;
      bit              checked;
      checked = class_checked(size_class, class_index, class_in_flight_at_dut(class_index));
      charge = longint'(count) * class_charge(size_class, class_index);
      received_charge[class_index] += charge;
      if (checked && longint'(received_charge[class_index]) > best_allowance[class_index]) begin
        longint unsigned over;
        longint unsigned blocks;
        over = best_allowance[class_index] < 0 ? charge
               : longint'(received_charge[class_index]) - best_allowance[class_index];
        if (over > charge) begin
          over = charge;
        end
        blocks = (over + class_charge(size_class, class_index) - 1) / class_charge(size_class, class_index);
        if (blocks > excess_blocks) begin
          excess_blocks = blocks;
        end
      end
    end
    class_uncovered[size_class] = 1'b1;
    if (excess_blocks > 0) begin
      overcommit_blocks += excess_blocks;
      fail($sformatf("batch of grid %0d (%0d blocks of class %0d) exceeds the fed-back capacity by %0d blocks",
                     desc.grid_id, count, size_class, excess_blocks));
    end

    for (int unsigned offset = 0; offset < count; offset++) begin
      longint unsigned index;
      index = first_index + offset;
      if (grid.state[index] != BLOCK_WAITING) begin
        fail($sformatf("grid %0d block %0d forwarded in state %0d", desc.grid_id, index, grid.state[index]));
        continue;
      end
      grid.state[index] = BLOCK_PEER;
      grid.peer_count++;
      pending_push(desc_shape(grid.desc), 1'b1);
    end
    blocks_received += count;
    forwarded_blocks += count;
    last_taken_count = count;
    taken_ranges.push_back('{grid: key, first: first_index, count: count, end_total: blocks_received});
    if (return_share) begin
      owed += count;
    end
  endfunction

  function automatic void take_message(logic [127:0] flit);
    if (flit[123:120] != 0 || (flit_type(flit) != TYPE_FEEDBACK && flit[124])
        || (flit_type(flit) == TYPE_FEEDBACK && flit[63:0] != 0)
        || (flit_type(flit) == TYPE_LINK_INIT && (flit[119:80] != 0 || flit[53:0] != 0))
        || ((flit_type(flit) == TYPE_PARK || flit_type(flit) == TYPE_PARK_ACK) && flit[124:0] != 0)) begin
      fail($sformatf("flit %h sets a field that its type does not use", flit));
    end
    if (flit_type(flit) == TYPE_LINK_INIT) begin
      note_dut_sequence(flit);
    end
    if (ignore_messages) begin
      return;
    end
    case (flit_type(flit))
      TYPE_FEEDBACK: begin
        if (!flit[124]) begin
          fail("feedback message without fb_valid");
        end
        take_feedback(flit);
      end
      TYPE_LINK_INIT: take_link_init(flit);
      TYPE_PARK: begin
        if (waiting) begin
          return;
        end
        dut_parked = 1'b1;
        park_ack_pending = 1'b1;
      end
      TYPE_PARK_ACK: begin
        if (park_sent) begin
          park_ack_seen = 1'b1;
        end
      end
      default: fail($sformatf("flit of unknown type %0d: %h", flit_type(flit), flit));
    endcase
  endfunction

  function automatic void flush_queued_batches();
    int batches;
    batches = 0;
    foreach (send_queue[entry]) begin
      batches += int'(send_queue[entry].pair);
    end
    send_queue.delete();
    descriptor_next = 1'b0;
    for (int index = 0; index < batches && retained.size() > 0; index++) begin
      range_entry_t entry;
      grid_record   grid;
      entry = retained.pop_back();
      grid = peer_grids[entry.grid];
      for (int unsigned offset = 0; offset < entry.count; offset++) begin
        grid.state[entry.first + offset] = BLOCK_BACK;
        grid.peer_count++;
        pending_push(desc_shape(grid.desc), 1'b1);
      end
      fwd_count = fwd_count - 16'(entry.count);
    end
  endfunction

  // PEER CORE RESET
  // The peer's core domain resets with its GPCs, so the blocks on its cores and in its walker are
  // gone, and the DUT's re-base on the peer's next link init returns every range that the last
  // count sent did not cover. The seam keeps returning credits and sends nothing until the reset ends.
  function automatic void core_reset_begin();
    bit descriptor_owed;
    descriptor_owed = descriptor_next;
    flush_queued_batches();
    descriptor_next = descriptor_owed;
    foreach (taken_ranges[entry]) begin
      grid_record grid;
      grid = own_grids[taken_ranges[entry].grid];
      for (int unsigned offset = 0; offset < taken_ranges[entry].count; offset++) begin
        if (grid.state[taken_ranges[entry].first + offset] == BLOCK_PEER) begin
          grid.state[taken_ranges[entry].first + offset] = BLOCK_WAITING;
          grid.peer_count--;
        end
      end
    end
    taken_ranges.delete();
    pending.delete();
    jobs.delete();
    cores.clear();
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      pending_charge[class_index] = 0;
    end
    retained.delete();
    fwd_count = '0;
    dut_recv_count = '0;
    owed = 0;
    received_base = blocks_received;
    count_sent = blocks_received;
    last_feedback_count = '0;
    send_queue.delete();
    core_in_reset = 1'b1;
    ignore_messages = 1'b1;
    rebased_since_reset = 1'b0;
    core_reset_flag = 1'b1;
    dut_seq_valid = 1'b0;
    waiting = 1'b0;
    park_sent = 1'b0;
    park_ack_pending = 1'b0;
    park_ack_seen = 1'b0;
    dut_parked = 1'b0;
    dut_park_acked = 1'b0;
    dut_fit_valid = 1'b0;
    feedback_since_init = 1'b0;
    sent_init_since_reset = 1'b0;
    forget_feedback();
  endfunction

  function automatic void core_reset_end();
    core_in_reset = 1'b0;
    if (link_up_seen) begin
      start_sequence();
    end
  endfunction

  function automatic void note_total_sent();
    count_sent = blocks_received;
    while (taken_ranges.size() > 0 && taken_ranges[0].end_total <= count_sent) begin
      void'(taken_ranges.pop_front());
    end
  endfunction

  function automatic bit range_unreported();
    return last_taken_count >= 2 && blocks_received - count_sent >= last_taken_count;
  endfunction

  // A header of a reserved type, or a batch whose count lies outside 1 to 16, which the DUT must drop.
  function automatic void queue_bad_header(logic [2:0] kind, int unsigned count);
    logic [127:0] head;
    head = header(kind);
    if (kind == TYPE_BATCH) begin
      head[23:19] = 5'(count);
      queue_flit(head, 1'b1, 1'b0);
      queue_flit(128'(peer_grid_desc), 1'b0, 1'b0);
    end else begin
      queue_flit(head, 1'b0, 1'b0);
    end
  endfunction

  // Grids with blocks left are closed, so the next range starts a grid of the current shape.
  function automatic void close_peer_grids();
    foreach (peer_grids[key]) begin
      peer_grids[key].next_walk = peer_grids[key].size;
    end
  endfunction

  // SEQUENCE CHECK
  // Any link init of the peer whose ack equals the new seq and that the DUT takes after it queued
  // its starting link init ends the waiting, including one sent before the peer saw that init. The
  // DUT's own queue and crossings lie between its pins and that order, hence the allowance.
  localparam int ACK_ALLOWANCE = 40;

  function automatic void note_dut_sequence(logic [127:0] flit);
    if (flit[54] || !dut_last_seq_valid || flit[63:60] != dut_last_seq) begin
      dut_start_seq = flit[63:60];
      dut_start_open = 1'b1;
      dut_start_left = seam_cycle - link_delay;
    end
    dut_last_seq = flit[63:60];
    dut_last_seq_valid = 1'b1;
    dut_init_count = flit[79:64];
  endfunction

  function automatic void note_ack_sent(logic [127:0] flit);
    if (flit[55]) begin
      acks_sent.push_back('{cycle: seam_cycle, ack: flit[59:56]});
    end
    while (acks_sent.size() > 64) begin
      void'(acks_sent.pop_front());
    end
  endfunction

  // Seam cycle in which the first link init that may end the DUT's waiting reaches it, 0 for none
  function automatic longint unsigned start_ack_arrival();
    foreach (acks_sent[entry]) begin
      if (acks_sent[entry].ack == dut_start_seq
          && acks_sent[entry].cycle + link_delay + ACK_ALLOWANCE >= dut_start_left) begin
        return acks_sent[entry].cycle + link_delay;
      end
    end
    return 0;
  endfunction

  // Called as the descriptor arrives, so the header left the DUT one seam cycle earlier.
  function automatic void check_batch_after_ack(int unsigned grid_id);
    longint unsigned left;
    longint unsigned arrival;
    if (!dut_start_open) begin
      return;
    end
    left = seam_cycle - link_delay - 1;
    arrival = start_ack_arrival();
    if (arrival != 0 && left > arrival) begin
      dut_start_open = 1'b0;
      return;
    end
    early_batches++;
    if (arrival == 0) begin
      fail($sformatf("batch before the acknowledge of a new sequence: grid %0d left the block after its link init of seq %0d, and no link init acknowledging it was sent",
                     grid_id, dut_start_seq));
    end else begin
      fail($sformatf("batch before the acknowledge of a new sequence: grid %0d left the block %0d seam cycles before the acknowledge of its seq %0d reached it",
                     grid_id, arrival - left, dut_start_seq));
    end
  endfunction

  // PENDING BLOCKS ON THE PEER
  function automatic void pending_push(shape_t shape, bit counted);
    pending.push_back('{shape: shape, counted: counted});
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      pending_charge[class_index] += class_charge(shape_class(shape), class_index);
    end
  endfunction

  function automatic void pending_pop();
    shape_t shape;
    shape = pending[0].shape;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      pending_charge[class_index] -= class_charge(shape_class(shape), class_index);
    end
    void'(pending.pop_front());
  endfunction

  // FORWARDING TO THE DUT
  function automatic void add_peer_grid(desc_t desc);
    grid_record grid;
    grid = new(desc, 1'b1);
    peer_grids[grid_key(1'b1, desc.grid_id)] = grid;
    peer_grid_count++;
  endfunction

  function automatic grid_record next_peer_grid();
    foreach (peer_grids[key]) begin
      if (peer_grids[key].next_walk < peer_grids[key].size) begin
        return peer_grids[key];
      end
    end
    return null;
  endfunction

  // Ranges not yet covered by the DUT's received count, as charge per class and the classes present
  function automatic void in_flight(output longint unsigned charge[NUM_CLASSES], output bit present[NUM_CLASSES]);
    logic [15:0] uncovered;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      charge[class_index] = 0;
      present[class_index] = 1'b0;
    end
    uncovered = fwd_count - dut_recv_count;
    for (int entry = retained.size() - 1; entry >= 0; entry--) begin
      if (16'(fwd_count - retained[entry].end_count) >= uncovered) begin
        break;
      end
      present[retained[entry].size_class] = 1'b1;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        charge[class_index] += retained[entry].count * class_charge(retained[entry].size_class, class_index);
      end
    end
  endfunction

  function automatic void plan_range();
    grid_record  grid;
    int unsigned count;
    int unsigned size_class;
    logic [127:0] head;
    block_t      first;
    longint unsigned charge[NUM_CLASSES];
    bit          present[NUM_CLASSES];
    longint      capacity[NUM_CLASSES];

    if (owed == 0 && extra_blocks == 0) begin
      return;
    end
    if (waiting || !dut_fit_valid || !feedback_since_init || dut_parked || peer_park || send_queue.size() > 4) begin
      return;
    end
    grid = next_peer_grid();
    if (grid == null && peer_grid_count < 255) begin
      desc_t desc;
      desc = peer_grid_descs.size() > 0 ? peer_grid_descs[peer_grid_count % peer_grid_descs.size()] : peer_grid_desc;
      desc.grid_id = 8'(peer_grid_count + 1);
      desc.kernel = kernel_of(1'b1, peer_grid_count + 1);
      add_peer_grid(desc);
      grid = next_peer_grid();
    end
    if (grid == null) begin
      return;
    end

    size_class = shape_class(desc_shape(grid.desc));
    count = MAX_RANGE;
    if (owed + extra_blocks < count) begin
      count = owed + extra_blocks;
    end
    if (grid.size - grid.next_walk < count) begin
      count = grid.size - grid.next_walk;
    end
    in_flight(charge, present);
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      capacity[class_index] = longint'(dut_fit[class_index]) - longint'(charge[class_index]);
    end
    count = range_fit(count, size_class, capacity, present);
    if (count == 0) begin
      return;
    end

    first = block_at(grid.desc, grid.next_walk);
    head = header(TYPE_BATCH);
    head[55:44] = first.x;
    head[43:32] = first.y;
    head[31:24] = first.z;
    head[23:19] = 5'(count);
    queue_flit(head, 1'b1, 1'b1);
    queue_flit(128'(grid.desc), 1'b0, 1'b0);

    fwd_count = fwd_count + 16'(count);
    retained.push_back('{grid: grid_key(1'b1, grid.desc.grid_id), first: grid.next_walk, count: count,
                         size_class: size_class, end_count: fwd_count});
    for (int unsigned offset = 0; offset < count; offset++) begin
      grid.state[grid.next_walk + offset] = BLOCK_SENT;
    end
    grid.next_walk += count;
    peer_sent_blocks += count;
    if (owed >= count) begin
      owed -= count;
    end else begin
      extra_blocks -= count - int'(owed);
      owed = 0;
    end
  endfunction

  // PEER CORE CYCLE
  always @(negedge clk_core) begin
    peer_core_cycle++;

    for (int entry = jobs.size() - 1; entry >= 0; entry--) begin
      if (jobs[entry].due <= peer_core_cycle) begin
        void'(cores.free_slot(jobs[entry].core, jobs[entry].slot));
        jobs.delete(entry);
      end
    end

    // Incoming blocks go first, and own work takes the cycles that they leave. Serving incoming
    // blocks only on every other cycle held the peer below half of the DUT's launch rate.
    if (pending.size() > 0) begin
      int core;
      core = cores.pick(pending[0].shape);
      if (core >= 0) begin
        launch_on_peer(core, pending[0].shape, incoming_run);
        pending_pop();
      end
    end else if (own_work) begin
      shape_t shape;
      int     core;
      shape = '0;
      shape.warps_m1 = 6'(own_warps - 1);
      shape.regs = 9'(own_warps * 4);
      shape.smem = 8'(own_warps * 2);
      core = cores.pick(shape);
      if (core >= 0) begin
        launch_on_peer(core, shape, own_run);
      end
    end
  end

  // Every block running on the peer's cores finishes in the next peer cycle.
  function automatic void finish_running_jobs();
    foreach (jobs[entry]) begin
      jobs[entry].due = peer_core_cycle;
    end
  endfunction

  function automatic void launch_on_peer(int core, shape_t shape, int unsigned run);
    int    slot;
    string problem;
    slot = cores.first_free_slot(core);
    problem = cores.reserve(core, slot, shape);
    if (problem != "") begin
      fail($sformatf("peer model: %s", problem));
      return;
    end
    jobs.push_back('{due: peer_core_cycle + run, core: core, slot: slot});
  endfunction

  // SEAM CYCLE
  always @(negedge clk_link) begin
    wire_t   arriving;
    wire_t   leaving;
    bit      link_up;
    bit      sending;
    bit      shorten;
    logic [127:0] out_flit;

    seam_cycle++;

    // A drop of the adapter's link loses every flit and credit on the wire in both directions,
    // and what the DUT sends before it sees the drop, so nothing of the old link arrives later.
    if (adapter_link_was && !(adapter_on && peer_seam_on)) begin
      for (int stage = 0; stage < MAX_LINK_DELAY; stage++) begin
        to_peer[stage].valid = 1'b0;
        to_peer[stage].credit = 1'b0;
        to_dut[stage].valid = 1'b0;
        to_dut[stage].credit = 1'b0;
      end
      dead_link = 1'b1;
    end
    adapter_link_was = adapter_on && peer_seam_on;
    if (!dut_link_up) begin
      dead_link = 1'b0;
    end

    // DUT outputs enter the line, and the oldest entry arrives at the peer.
    arriving = to_peer[wire_index];
    // The adapter also discards what the DUT sends while the link is down, so none of it arrives after the next rise.
    if (checking) begin
      to_peer[wire_index] = '{valid: dut_tx_valid && !dead_link && adapter_link_was,
                              flit: dut_tx_flit,
                              credit: dut_rx_credit && !dead_link && adapter_link_was,
                              level: dut_link_ready};
    end else begin
      to_peer[wire_index] = '0;
    end

    link_up = adapter_on && peer_seam_on && arriving.level;

    // A seam reset of the peer clears its queues, buffer and feedback state but keeps retention.
    if (!peer_seam_on && peer_seam_was_on) begin
      rx_buffer.delete();
      send_queue.delete();
      header_pending = 1'b0;
      descriptor_next = 1'b0;
      sent_init_since_reset = 1'b0;
      dut_fit_valid = 1'b0;
      park_ack_pending = 1'b0;
    end
    peer_seam_was_on = peer_seam_on;

    // link rise and fall
    if (link_up && !link_up_seen) begin
      credit_pulses_due = 0;
      grant_wait = grant_delay + 1;
      granted = 1'b1;
      outstanding = 0;
      last_dut_feedback_cycle = seam_cycle;
      age_reported = 1'b0;
      if (!core_in_reset) begin
        start_sequence();
      end
    end
    if (!link_up) begin
      credits = 0;
      credit_pulses_due = 0;
      grant_wait = 0;
      granted = 1'b0;
      descriptor_next = 1'b0;
      rx_buffer.delete();
      outstanding = 0;
    end
    link_up_seen = link_up;
    if (link_up && grant_wait > 0) begin
      grant_wait--;
      if (grant_wait == 0) begin
        credit_pulses_due += CREDITS;
      end
    end

    // credits from the DUT
    if (arriving.credit && link_up) begin
      credits++;
      if (credits > CREDITS) begin
        fail($sformatf("DUT returned a credit above the %0d held", CREDITS));
        credits = CREDITS;
      end
    end

    // flits from the DUT, taken as they arrive; the buffer only paces the credits
    if (header_pending && !(arriving.valid && link_up)) begin
      if (link_up) begin
        fail("batch header not followed by its descriptor in the next cycle");
      end
      header_pending = 1'b0;
    end
    if (trace && (arriving.valid || arriving.credit || arriving.level != link_up_level_traced)) begin
      $display("TRACE %0.2f peer gets valid %0d flit %h credit %0d level %0d", $realtime, arriving.valid, arriving.flit,
               arriving.credit, arriving.level);
      link_up_level_traced = arriving.level;
    end
    if (arriving.valid && link_up) begin
      flits_received++;
      outstanding++;
      if (outstanding > max_dut_outstanding) begin
        max_dut_outstanding = outstanding;
      end
      if (outstanding > CREDITS) begin
        fail("DUT sent a flit into a full receive buffer");
      end
      rx_buffer.push_back(arriving.flit);
      if (header_pending) begin
        take_batch(batch_header, arriving.flit);
        header_pending = 1'b0;
      end else if (flit_type(arriving.flit) == TYPE_BATCH) begin
        batch_header = arriving.flit;
        header_pending = 1'b1;
        take_feedback(arriving.flit);
      end else begin
        take_message(arriving.flit);
      end
    end

    // free buffer entries and return their credits
    if (receive_hold_left > 0) begin
      receive_hold_left--;
    end else if (rx_buffer.size() > 0) begin
      void'(rx_buffer.pop_front());
      if (link_up && granted) begin
        credit_pulses_due++;
        outstanding--;
      end
      if (rx_buffer.size() == 0 && receive_hold > 0) begin
        receive_hold_left = receive_hold;
      end
    end

    // park exchange
    if (park_ack_pending && link_up) begin
      queue_flit(header(TYPE_PARK_ACK), 1'b0, 1'b0);
      park_ack_pending = 1'b0;
      dut_park_acked = 1'b1;
    end

    // a park without the link flushes the queued batches back to the peer's own launch
    if (peer_park && !link_up && !peer_idle) begin
      flush_queued_batches();
    end
    // Only a park that went out leaves a parked state at the block, which a new sequence must clear.
    if (!peer_park && peer_park_was && park_sent && link_up && !core_in_reset) begin
      start_sequence();
    end
    if (peer_park && link_up && !waiting && !park_sent && !core_in_reset) begin
      queue_flit(header(TYPE_PARK), 1'b0, 1'b0);
      park_sent = 1'b1;
    end
    peer_park_was = peer_park;
    if (link_up) begin
      peer_idle = peer_park && park_sent && park_ack_seen && rx_buffer.size() == 0 && send_queue.size() == 0
                  && !descriptor_next && credits == CREDITS && retained.size() == 0
                  && last_feedback_count == received_count();
    end else begin
      peer_idle = peer_park && rx_buffer.size() == 0;
    end

    // feedback of the DUT must keep coming while it has credits and its pwr_seam_park is low
    if (dut_park_pin) begin
      dut_park_low_cycle = seam_cycle + 1;
    end
    if (link_up && dut_fit_valid && !dut_parked && !dut_park_pin && !waiting && !ignore_messages && check_feedback_age && !age_reported
        && $realtime > feedback_grace_until
        && seam_cycle - last_dut_feedback_cycle > 32 + 2 * link_delay + 16 + receive_hold
        && seam_cycle - dut_park_low_cycle > 32 + 2 * link_delay + 16 + receive_hold) begin
      fail($sformatf("no feedback from the DUT for %0d seam cycles", seam_cycle - last_dut_feedback_cycle));
      age_reported = 1'b1;
    end

    // forwarding and feedback
    if (link_up && !peer_idle && !core_in_reset) begin
      plan_range();
      if (sent_init_since_reset && send_queue.size() == 0 && !descriptor_next && credits > 0) begin
        int unsigned fit[NUM_CLASSES];
        bit          changed;
        peer_fit(fit);
        changed = 1'b0;
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
          changed |= fit[class_index] != last_sent_fit[class_index];
        end
        changed |= last_feedback_count != received_count();
        // A parking die repeats no unchanged feedback, so that all of its credits can come back.
        if ((changed && seam_cycle - last_feedback_cycle >= 8) || (seam_cycle - last_feedback_cycle >= 32 && !peer_park)
            || (short_feedback && range_unreported())) begin
          queue_flit(header(TYPE_FEEDBACK), 1'b0, 1'b1);
        end
      end
    end

    // send one flit
    sending = 1'b0;
    out_flit = '0;
    if (link_up && !hold_sending) begin
      if (descriptor_next) begin
        sending = 1'b1;
        out_flit = descriptor_flit;
        descriptor_next = 1'b0;
      end else if (send_queue.size() > 0 && credits >= (send_queue[0].pair ? 2 : 1) && !core_in_reset) begin
        outgoing_t message;
        message = send_queue.pop_front();
        sending = 1'b1;
        out_flit = message.flit;
        shorten = short_feedback && flit_type(out_flit) == TYPE_FEEDBACK && range_unreported();
        if (message.feedback && sent_init_since_reset) begin
          out_flit = add_feedback(out_flit);
        end

        // The count ends inside the range just taken, which the DUT must flag as a protocol error.
        if (shorten) begin
          out_flit[79:64] = out_flit[79:64] - 16'd1;
          short_feedback = 1'b0;
          hold_sending = 1'b1;
        end
        // Only a new sequence surely re-bases the block; it may ignore an answer, and then it
        // keeps using the feedback sent before it, so the log is kept across answers.
        if (flit_type(out_flit) == TYPE_LINK_INIT) begin
          out_flit[79:64] = received_count();
          note_count_sent();
          note_total_sent();
          note_ack_sent(out_flit);
          sent_init_since_reset = 1'b1;
          if (message.new_sequence) begin
            forget_feedback();
            ignore_messages = 1'b0;
          end
          last_init_time = $realtime;
        end
        if (message.pair) begin
          descriptor_flit = send_queue.pop_front().flit;
          descriptor_next = 1'b1;
          credits--;
        end
        credits--;
      end
    end

    if (trace && sending) begin
      $display("TRACE %0.2f peer sends flit %h", $realtime, out_flit);
    end
    leaving.valid = sending;
    leaving.flit = out_flit;
    leaving.credit = link_up && credit_pulses_due > 0;
    if (leaving.credit) begin
      credit_pulses_due--;
      last_credit_pulse_time = $realtime;
    end
    if (sending && flit_type(out_flit) == TYPE_BATCH) begin
      last_batch_sent_time = $realtime;
    end
    if (sending && flit_type(out_flit) == TYPE_PARK_ACK) begin
      park_ack_sent_time = $realtime;
    end

    // A park queued before a starting link init leaves ahead of it, so only a park that follows the
    // init out while its answer is awaited breaks the rule.
    if (sending && flit_type(out_flit) == TYPE_PARK && waiting && !starting_init_queued()) begin
      fail("peer model: park sent while waiting for the answer to its own link init");
    end
    leaving.level = peer_seam_on;

    // DUT credits as seen at its pins: a pulse driven now is sampled at the next edge
    if (!dut_link_up) begin
      dut_credits = 0;
      dut_credits_granted = 1'b0;
    end else begin
      dut_credits += int'(dut_tx_credit) - int'(dut_tx_valid && checking);
      if (dut_credits == CREDITS) begin
        dut_credits_granted = 1'b1;
      end
      if (dut_credits <= 0 && dut_credits_granted && link_up) begin
        dut_credit_empty_cycles++;
      end
    end
    dut_rx_valid = to_dut[wire_index].valid;
    dut_rx_flit = to_dut[wire_index].flit;
    dut_tx_credit = to_dut[wire_index].credit;
    dut_link_up = to_dut[wire_index].level && adapter_on;
    to_dut[wire_index] = leaving;

    wire_index = (wire_index + 1) % link_delay;
  end

endmodule
