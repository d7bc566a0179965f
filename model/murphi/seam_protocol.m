-- SIZES
const
  NUM_DIES: 2;
  SCENARIO: 0;            -- which disturbances may happen, see the startstate
  NUM_BLOCKS: 2;          -- blocks in the grid of die 0, one in scenario 10
  PEER_BLOCKS: 0;         -- blocks in the grid of die 1
  RET_DEPTH: 2;           -- retention table entries
  CREDITS: 2;             -- receive buffer entries
  FIT: (SCENARIO = 0 | SCENARIO = 10 ? 1 : 2);  -- fit of each class on an empty die, one block in scenarios 0 and 10
  COUNT_MOD: 4;
  SEQ_MOD: 4;
  OUT_DEPTH: 3;
  IN_DEPTH: 3;
  EPOCH_MOD: 4;           -- above the link inits that the incoming queue can hold untaken
  TAKEN_DEPTH: 2;         -- peer ranges taken and not yet counted

type
  die_t: 0..NUM_DIES-1;
  block_t: 0..NUM_BLOCKS-1;
  walk_t: 0..NUM_BLOCKS;
  range_count_t: 1..2;
  count_t: 0..COUNT_MOD-1;
  seq_t: 0..SEQ_MOD-1;
  epoch_t: 0..EPOCH_MOD-1;
  class_t: 0..1;
  fit_t: 0..FIT;
  credit_t: 0..CREDITS;
  ret_index_t: 0..RET_DEPTH-1;
  ret_fill_t: 0..RET_DEPTH;
  out_index_t: 0..OUT_DEPTH-1;
  out_fill_t: 0..OUT_DEPTH;
  in_index_t: 0..IN_DEPTH-1;
  in_fill_t: 0..IN_DEPTH;
  rx_index_t: 0..CREDITS-1;
  rx_fill_t: 0..CREDITS;
  taken_index_t: 0..TAKEN_DEPTH-1;
  taken_fill_t: 0..TAKEN_DEPTH;
  budget_t: 0..2;

  -- M_RETURN: a batch that the seam discarded, handed back to its own core
  kind_t: enum { M_BATCH, M_FEEDBACK, M_INIT, M_PARK, M_ACK, M_RETURN };

  fit_vec_t: array [class_t] of fit_t;

  msg_t: record
    kind: kind_t;
    first: block_t;
    count: range_count_t;
    fb_valid: boolean;
    fit: fit_vec_t;
    recv: count_t;
    seq: seq_t;
    ack: seq_t;
    ack_valid: boolean;
    core_reset: boolean;
    start: boolean;             -- link init that starts a sequence
    epoch: epoch_t;             -- link init only, added by the receiving seam
  end;

  entry_t: record
    first: block_t;
    count: range_count_t;
  end;

  -- B_PENDING: taken by the peer, not launched yet
  -- B_LOST: taken by the peer and dropped by its core reset before launch
  -- B_RETURNED: back from the retention table, waiting for local launch
  -- B_DONE: launched; a launch that the core reset of its die cuts short becomes B_KILLED
  status_t: enum { B_HOME, B_INFLIGHT, B_PENDING, B_LOST, B_RETURNED, B_DONE, B_KILLED };

  block_state_t: record
    status: status_t;
    at: die_t;
    launches: 0..2;
    killed: boolean;
  end;

  core_t: record
    fresh: boolean;             -- core reset, own link init not sent yet
    aligned: boolean;           -- a re-base happened since the core reset
    link_view: boolean;
    waiting: boolean;
    start_pending: boolean;     -- a starting link init waits to be queued
    answer_pending: boolean;
    answer_ack: seq_t;
    ack_pending: boolean;       -- a park acknowledge waits to be queued
    seq: seq_t;
    peer_seen: seq_t;
    peer_seen_valid: boolean;
    core_reset_flag: boolean;
    recv: count_t;
    taken: array [taken_index_t] of entry_t;
    taken_fill: taken_fill_t;
    taken_launched: 0..1;       -- blocks of the head taken range already launched
    fwd: count_t;
    retired: count_t;
    ret: array [ret_index_t] of entry_t;
    ret_fill: ret_fill_t;
    fb_valid: boolean;
    fb_fit: fit_vec_t;
    fb_recv: count_t;
    epoch_valid: boolean;
    epoch: epoch_t;
    park_pin: boolean;
    park_sent: boolean;
    ack_seen: boolean;
    peer_parked: boolean;
    idle: boolean;
    woke: boolean;
    wake_hold: boolean;         -- woke, and no link seen since: no park without a link
    walk: walk_t;
    abandoned: boolean;
  end;

  seam_t: record
    on: boolean;
    out_q: array [out_index_t] of msg_t;
    out_fill: out_fill_t;
    in_q: array [in_index_t] of msg_t;
    in_fill: in_fill_t;
    fb_open: boolean;
    gate_open: boolean;         -- closed from a link drop or reset until a starting link init
    sent_recv_valid: boolean;
    sent_recv: count_t;
    sent_fit: fit_vec_t;
    fb_due: boolean;            -- a link init went out, so the peer needs fresh feedback
    rx_epoch: epoch_t;
    mirror_valid: boolean;
    mirror_fit: fit_vec_t;
    mirror_recv: count_t;
    mirror_epoch: epoch_t;
    tx_credit: credit_t;
  end;

  -- flits on the wire and in the receive buffer of one die
  rx_t: record
    q: array [rx_index_t] of msg_t;
    fill: rx_fill_t;
  end;

var
  core: array [die_t] of core_t;
  seam: array [die_t] of seam_t;
  rx: array [die_t] of rx_t;
  blocks: array [die_t] of array [block_t] of block_state_t;
  link: boolean;
  absent: boolean;
  core_resets: array [die_t] of budget_t;
  seam_resets: array [die_t] of budget_t;
  park_aborts: array [die_t] of budget_t;
  parks: array [die_t] of budget_t;
  power_cycles: array [die_t] of budget_t;
  link_drops: budget_t;
  absences: budget_t;

-- HELPERS

function peer(d: die_t): die_t;
begin
  return 1 - d;
end;

function grid_class(d: die_t): class_t;
begin
  return d;
end;

function grid_blocks(d: die_t): walk_t;
begin
  if d = 1 then
    return PEER_BLOCKS;
  elsif SCENARIO = 10 then
    return 1;
  else
    return NUM_BLOCKS;
  end;
end;

-- charge of one block of class g to class c
function charge(g: class_t; c: class_t): 0..2;
begin
  if g > c then return 2; else return 1; end;
end;

function flits(m: msg_t): 1..2;
begin
  if m.kind = M_BATCH then return 2; else return 1; end;
end;

function rx_flits(d: die_t): 0..CREDITS;
var total: 0..CREDITS;
begin
  total := 0;
  for i: rx_index_t do
    if i < rx[d].fill then
      total := total + flits(rx[d].q[i]);
    end;
  end;
  return total;
end;

function count_sub(a: count_t; b: count_t): count_t;
begin
  return (a + COUNT_MOD - b) % COUNT_MOD;
end;

function count_add(a: count_t; b: 0..COUNT_MOD): count_t;
begin
  return (a + b) % COUNT_MOD;
end;

-- every block of both grids has launched
function grids_done(): boolean;
begin
  for d: die_t do
    for b: block_t do
      if blocks[d][b].status != B_DONE then
        return false;
      end;
    end;
  end;
  return true;
end;

-- blocks held by the retention table
function retained_blocks(d: die_t): 0..COUNT_MOD;
var total: 0..COUNT_MOD;
begin
  total := 0;
  for i: ret_index_t do
    if i < core[d].ret_fill then
      total := total + core[d].ret[i].count;
    end;
  end;
  return total;
end;

-- charge to class c of the retention table, as the balancer holds it
function retained_charge(d: die_t; c: class_t): 0..8;
var total: 0..8;
begin
  total := 0;
  for i: ret_index_t do
    if i < core[d].ret_fill then
      total := total + core[d].ret[i].count * charge(grid_class(d), c);
    end;
  end;
  return total;
end;

-- charge to class c of blocks of die d truly travelling to the peer
function true_inflight_charge(d: die_t; c: class_t): 0..8;
var total: 0..8;
begin
  total := 0;
  for b: block_t do
    if blocks[d][b].status = B_INFLIGHT then
      total := total + charge(grid_class(d), c);
    end;
  end;
  return total;
end;

-- class c holds a range in the retention table of die d
function class_retained(d: die_t; c: class_t): boolean;
begin
  for i: ret_index_t do
    if i < core[d].ret_fill & grid_class(d) = c then
      return true;
    end;
  end;
  return false;
end;

-- class c has a block of die d truly travelling to the peer
function class_inflight(d: die_t; c: class_t): boolean;
begin
  for b: block_t do
    if blocks[d][b].status = B_INFLIGHT & grid_class(d) = c then
      return true;
    end;
  end;
  return false;
end;

-- a range is sized against its own class and every class with a retained range
function class_checked(d: die_t; c: class_t): boolean;
begin
  return c = grid_class(d) | class_retained(d, c);
end;

-- local feedback: fit less the charge of blocks taken or returned and not launched
function local_fit(d: die_t; c: class_t): fit_t;
var pending: 0..8;
begin
  if core[d].park_pin then return 0; end;
  pending := 0;
  for o: die_t do
    for b: block_t do
      if (blocks[o][b].status = B_PENDING & blocks[o][b].at = d & o != d) |
         (blocks[o][b].status = B_RETURNED & o = d) then
        pending := pending + charge(grid_class(o), c);
      end;
    end;
  end;
  if pending >= FIT then return 0; else return FIT - pending; end;
end;

procedure clear_msg(var m: msg_t);
begin
  undefine m;
  m.fb_valid := false;
  m.ack_valid := false;
  m.core_reset := false;
  m.start := false;
end;

procedure push_out(d: die_t; m: msg_t);
begin
  assert seam[d].out_fill < OUT_DEPTH "outgoing queue overflow";
  seam[d].out_q[seam[d].out_fill] := m;
  seam[d].out_fill := seam[d].out_fill + 1;
end;

procedure pop_out(d: die_t);
begin
  for i: out_index_t do
    if i + 1 < seam[d].out_fill then
      seam[d].out_q[i] := seam[d].out_q[i + 1];
    end;
  end;
  seam[d].out_fill := seam[d].out_fill - 1;
  undefine seam[d].out_q[seam[d].out_fill];
end;

procedure push_in(d: die_t; m: msg_t);
begin
  assert seam[d].in_fill < IN_DEPTH "incoming queue overflow";
  seam[d].in_q[seam[d].in_fill] := m;
  seam[d].in_fill := seam[d].in_fill + 1;
end;

procedure pop_in(d: die_t);
begin
  for i: in_index_t do
    if i + 1 < seam[d].in_fill then
      seam[d].in_q[i] := seam[d].in_q[i + 1];
    end;
  end;
  seam[d].in_fill := seam[d].in_fill - 1;
  undefine seam[d].in_q[seam[d].in_fill];
end;

procedure pop_rx(d: die_t);
begin
  for i: rx_index_t do
    if i + 1 < rx[d].fill then
      rx[d].q[i] := rx[d].q[i + 1];
    end;
  end;
  rx[d].fill := rx[d].fill - 1;
  undefine rx[d].q[rx[d].fill];
end;

procedure pop_ret(d: die_t);
begin
  for i: ret_index_t do
    if i + 1 < core[d].ret_fill then
      core[d].ret[i] := core[d].ret[i + 1];
    end;
  end;
  core[d].ret_fill := core[d].ret_fill - 1;
  undefine core[d].ret[core[d].ret_fill];
end;

-- a range goes back to local launch
procedure return_entry(d: die_t; e: entry_t);
begin
  for k: 0..1 do
    if k < e.count then
      if !core[d].abandoned then
        assert blocks[d][e.first + k].status = B_INFLIGHT |
               blocks[d][e.first + k].status = B_LOST |
               blocks[d][e.first + k].status = B_KILLED
               "returned range already taken by the peer";
        blocks[d][e.first + k].status := B_RETURNED;
        blocks[d][e.first + k].at := d;
      end;
    end;
  end;
end;

-- a range covered by the peer's count
procedure retire_entry(d: die_t; e: entry_t);
begin
  for k: 0..1 do
    if k < e.count then
      if !core[d].abandoned then
        assert blocks[d][e.first + k].status = B_DONE |
               blocks[d][e.first + k].status = B_KILLED
               "retired range never launched by the peer";
      end;
    end;
  end;
end;

procedure retire_covered(d: die_t; recv: count_t);
var delta: count_t;
begin
  delta := count_sub(recv, core[d].retired);
  assert delta <= count_sub(core[d].fwd, core[d].retired) "peer count ahead of forwarded count";
  while core[d].ret_fill > 0 & core[d].ret[0].count <= delta do
    retire_entry(d, core[d].ret[0]);
    delta := delta - core[d].ret[0].count;
    core[d].retired := count_add(core[d].retired, core[d].ret[0].count);
    pop_ret(d);
  end;
  assert delta = 0 "peer count ends inside a retained range";
end;

procedure send_init(d: die_t; answer: boolean; ack: seq_t);
var m: msg_t;
begin
  clear_msg(m);
  m.kind := M_INIT;
  m.seq := core[d].seq;
  m.recv := core[d].recv;
  m.core_reset := !answer & core[d].core_reset_flag;
  m.start := !answer;
  if answer then
    m.ack := ack;
    m.ack_valid := true;
  else
    m.ack_valid := core[d].peer_seen_valid;
    if core[d].peer_seen_valid then
      m.ack := core[d].peer_seen;
    end;
  end;
  push_out(d, m);
end;


procedure rebase(d: die_t; m: msg_t; acked: boolean);
begin
  if !m.core_reset & core[d].aligned then
    retire_covered(d, m.recv);
  end;
  -- a link init taken while the die waits may predate the peer's view of the die's own sequence
  if !core[d].waiting | acked then
    core[d].aligned := true;
  end;
  while core[d].ret_fill > 0 do
    return_entry(d, core[d].ret[0]);
    pop_ret(d);
  end;
  core[d].fwd := m.recv;
  core[d].retired := m.recv;
  core[d].fb_valid := false;
  undefine core[d].fb_fit;
  undefine core[d].fb_recv;
  core[d].park_sent := false;
  core[d].ack_seen := false;
  core[d].peer_parked := false;
end;

-- flits still on the wire may be lost, so each receive buffer keeps only its first keep[d] messages
procedure link_fall(keep0: rx_fill_t; keep1: rx_fill_t);
var keep: rx_fill_t;
begin
  link := false;
  for d: die_t do
    seam[d].tx_credit := 0;
    seam[d].gate_open := false;
    if d = 0 then keep := keep0; else keep := keep1; end;
    while rx[d].fill > keep do
      rx[d].fill := rx[d].fill - 1;
      undefine rx[d].q[rx[d].fill];
    end;
  end;
end;

procedure seam_clear(d: die_t);
begin
  seam[d].out_fill := 0;
  undefine seam[d].out_q;
  seam[d].in_fill := 0;
  undefine seam[d].in_q;
  seam[d].fb_open := false;
  seam[d].gate_open := false;
  seam[d].sent_recv_valid := false;
  undefine seam[d].sent_recv;
  undefine seam[d].sent_fit;
  seam[d].fb_due := false;
  seam[d].rx_epoch := 0;
  seam[d].mirror_valid := false;
  undefine seam[d].mirror_fit;
  undefine seam[d].mirror_recv;
  undefine seam[d].mirror_epoch;
  seam[d].tx_credit := 0;
  rx[d].fill := 0;
  undefine rx[d].q;
end;

-- the core halves of the seam crossings are flushed while the seam is in reset or isolated
-- the reset outlasts the core's synchronizers, so the core always sees it
procedure core_sees_seam_reset(d: die_t);
begin
  core[d].link_view := false;
  core[d].start_pending := false;
  core[d].answer_pending := false;
  undefine core[d].answer_ack;
  core[d].ack_pending := false;
  core[d].epoch_valid := false;
  undefine core[d].epoch;
end;

-- STARTING STATE

startstate "both dies out of reset, link down"
begin
  link := false;
  absent := false;
  link_drops := 0;
  absences := 0;
  for d: die_t do
    core_resets[d] := 0;
    seam_resets[d] := 0;
    park_aborts[d] := 0;
    parks[d] := 0;
    power_cycles[d] := 0;
  end;
  switch SCENARIO
  case 0:
    -- the link drops once
    link_drops := 1;
  case 1:
    -- the receiving die parks, powers down and wakes
    parks[1] := 1;
    power_cycles[1] := 1;
  case 2:
    -- the forwarding die parks, powers down and wakes
    parks[0] := 1;
    power_cycles[0] := 1;
  case 3:
    -- both dies park
    parks[0] := 1;
    parks[1] := 1;
  case 4:
    -- the forwarding die parks and withdraws the request before idle
    parks[0] := 1;
    park_aborts[0] := 1;
  case 5:
    -- the peer goes away, then the forwarding die parks
    parks[0] := 1;
    absences := 1;
  case 6:
    -- seam reset of the forwarding die
    seam_resets[0] := 1;
  case 7:
    -- seam reset of the receiving die
    seam_resets[1] := 1;
  case 8:
    -- core reset of the forwarding die
    core_resets[0] := 1;
  case 9:
    -- core reset of the receiving die
    core_resets[1] := 1;
  case 10:
    -- the link drops once the grid is done, the receiving die parks, then the forwarding die parks once the
    -- receiving die is idle and the link is back; neither withdraws its park
    link_drops := 1;
    parks[0] := 1;
    parks[1] := 1;
  else
    error "unknown scenario";
  end;
  for d: die_t do
    undefine core[d];
    core[d].fresh := false;
    core[d].aligned := true;
    core[d].link_view := false;
    core[d].waiting := false;
    core[d].start_pending := false;
    core[d].answer_pending := false;
    core[d].ack_pending := false;
    core[d].seq := 0;
    core[d].peer_seen_valid := false;
    core[d].core_reset_flag := false;
    core[d].recv := 0;
    core[d].taken_fill := 0;
    core[d].taken_launched := 0;
    core[d].fwd := 0;
    core[d].retired := 0;
    core[d].ret_fill := 0;
    core[d].fb_valid := false;
    core[d].epoch_valid := false;
    core[d].park_pin := false;
    core[d].park_sent := false;
    core[d].ack_seen := false;
    core[d].peer_parked := false;
    core[d].idle := false;
    core[d].woke := false;
    core[d].wake_hold := false;
    core[d].walk := 0;
    core[d].abandoned := false;
    undefine seam[d];
    undefine rx[d];
    seam[d].on := true;
    seam_clear(d);
    for b: block_t do
      if b < grid_blocks(d) then
        blocks[d][b].status := B_HOME;
      else
        blocks[d][b].status := B_DONE;
      end;
      blocks[d][b].at := d;
      blocks[d][b].launches := 0;
      blocks[d][b].killed := false;
    end;
  end;
end;

-- ENVIRONMENT

rule "adapter brings the link up"
  !link & !absent & seam[0].on & seam[1].on & !core[0].link_view & !core[1].link_view
==>
begin
  link := true;
  for d: die_t do
    seam[peer(d)].tx_credit := CREDITS - rx_flits(d);
  end;
end;

-- The link drops only after both dies have ended their first sequence. With the fit of one block, this keeps
-- scenario 0 under five minutes. In scenario 10 it drops only once every block has launched.
ruleset keep0: rx_fill_t; keep1: rx_fill_t do
  rule "adapter drops the link"
    link & link_drops > 0 & !core[0].waiting & !core[1].waiting & keep0 <= rx[0].fill & keep1 <= rx[1].fill &
    (SCENARIO != 10 | grids_done())
  ==>
  begin
    link_drops := link_drops - 1;
    link_fall(keep0, keep1);
  end;
end;

rule "peer die goes absent for good"
  !link & !absent & absences > 0
==>
begin
  absences := absences - 1;
  absent := true;
end;

ruleset d: die_t do

  rule "power controller raises park"
    !core[d].park_pin & seam[d].on & parks[d] > 0 &
    (SCENARIO != 10 | grids_done() & (d = 1 | core[1].idle & link & link_drops = 0))
  ==>
  begin
    parks[d] := parks[d] - 1;
    core[d].park_pin := true;
    core[d].woke := false;
  end;

  rule "power controller drops park"
    core[d].park_pin & seam[d].on & (core[d].idle | core[d].woke | park_aborts[d] > 0) & SCENARIO != 10
  ==>
  begin
    if !core[d].idle & !core[d].woke then
      park_aborts[d] := park_aborts[d] - 1;
    end;
    core[d].park_pin := false;
    core[d].idle := false;
    core[d].woke := false;
    core[d].wake_hold := false;
    -- the park exchange, and the peer's parked state, end only at a re-base
    if core[d].park_sent & core[d].link_view & !core[d].waiting & !core[d].fresh then
      core[d].start_pending := true;
    end;
  end;

  rule "isolate and cut VDD_SEAM"
    core[d].idle & seam[d].on & power_cycles[d] > 0
  ==>
  begin
    power_cycles[d] := power_cycles[d] - 1;
    seam[d].on := false;
    seam_clear(d);
    if link then link_fall(rx[0].fill, rx[1].fill); end;
    core_sees_seam_reset(d);
  end;

  rule "wake: supply up, seam reset released, isolation off"
    !seam[d].on
  ==>
  begin
    seam[d].on := true;
    core[d].idle := false;
    core[d].woke := true;
    core[d].wake_hold := true;
  end;

  rule "seam reset alone"
    seam[d].on & seam_resets[d] > 0
  ==>
  begin
    seam_resets[d] := seam_resets[d] - 1;
    seam_clear(d);
    if link then link_fall(rx[0].fill, rx[1].fill); end;
    core_sees_seam_reset(d);
  end;

  rule "core reset alone, with the cores it launches to"
    core_resets[d] > 0
  ==>
  begin
    core_resets[d] := core_resets[d] - 1;
    for o: die_t do
      for b: block_t do
        if blocks[o][b].at = d &
           (blocks[o][b].status = B_PENDING | blocks[o][b].status = B_DONE |
            blocks[o][b].status = B_RETURNED) then
          if o != d & blocks[o][b].status = B_DONE then
            blocks[o][b].status := B_KILLED;
            blocks[o][b].killed := true;
          elsif o != d then
            -- taken but never launched or counted, so the peer must return it
            blocks[o][b].status := B_LOST;
          end;
        end;
      end;
    end;
    core[d].abandoned := true;
    core[d].walk := grid_blocks(d);
    core[d].fresh := true;
    core[d].aligned := false;
    core[d].link_view := false;
    core[d].waiting := true;
    core[d].peer_seen_valid := false;
    undefine core[d].peer_seen;
    core[d].core_reset_flag := true;
    core[d].recv := 0;
    core[d].taken_fill := 0;
    undefine core[d].taken;
    core[d].taken_launched := 0;
    core[d].fwd := 0;
    core[d].retired := 0;
    core[d].ret_fill := 0;
    undefine core[d].ret;
    core[d].fb_valid := false;
    undefine core[d].fb_fit;
    undefine core[d].fb_recv;
    core_sees_seam_reset(d);
    core[d].park_sent := false;
    core[d].ack_seen := false;
    core[d].peer_parked := false;
    core[d].idle := false;
    -- park_pin and wake_hold are kept
    -- the seam flushes both queues and its copy of the local feedback
    seam[d].out_fill := 0;
    undefine seam[d].out_q;
    seam[d].in_fill := 0;
    undefine seam[d].in_q;
    seam[d].fb_open := false;
    seam[d].fb_due := false;
    seam[d].gate_open := false;
  end;

-- SEAM

  rule "discard queued message while the gate is closed"
    seam[d].on & !seam[d].gate_open & seam[d].out_fill > 0 &
    !(seam[d].out_q[0].kind = M_INIT & seam[d].out_q[0].start) &
    seam[d].in_fill < IN_DEPTH
  ==>
  var m: msg_t;
  begin
    m := seam[d].out_q[0];
    pop_out(d);
    if m.kind = M_BATCH then
      m.kind := M_RETURN;
      push_in(d, m);
    end;
  end;

  rule "starting link init opens the gate"
    seam[d].on & !seam[d].gate_open & seam[d].out_fill > 0 &
    seam[d].out_q[0].kind = M_INIT & seam[d].out_q[0].start
  ==>
  begin
    seam[d].gate_open := true;
  end;

  rule "transmit queued message"
    link & seam[d].on & seam[d].gate_open & seam[d].out_fill > 0 &
    seam[d].tx_credit >= flits(seam[d].out_q[0])
  ==>
  var m: msg_t;
  begin
    m := seam[d].out_q[0];
    pop_out(d);
    if m.kind = M_BATCH & seam[d].fb_open then
      m.fb_valid := true;
      m.fit[0] := local_fit(d, 0);
      m.fit[1] := local_fit(d, 1);
      m.recv := core[d].recv;
      seam[d].sent_recv_valid := true;
      seam[d].sent_recv := core[d].recv;
      seam[d].sent_fit := m.fit;
      seam[d].fb_due := false;
    elsif m.kind = M_BATCH then
      m.fb_valid := false;
    end;
    if m.kind = M_INIT then
      seam[d].fb_open := true;
      seam[d].fb_due := true;
    end;
    seam[d].tx_credit := seam[d].tx_credit - flits(m);
    assert rx_flits(peer(d)) + flits(m) <= CREDITS "flit sent beyond the receive buffer";
    rx[peer(d)].q[rx[peer(d)].fill] := m;
    rx[peer(d)].fill := rx[peer(d)].fill + 1;
  end;

  rule "transmit feedback"
    link & seam[d].on & seam[d].fb_open & seam[d].tx_credit >= 1 &
    (seam[d].fb_due | !seam[d].sent_recv_valid | seam[d].sent_recv != core[d].recv |
     seam[d].sent_fit[0] != local_fit(d, 0) | seam[d].sent_fit[1] != local_fit(d, 1))
  ==>
  var m: msg_t;
  begin
    clear_msg(m);
    m.kind := M_FEEDBACK;
    m.fb_valid := true;
    m.fit[0] := local_fit(d, 0);
    m.fit[1] := local_fit(d, 1);
    m.recv := core[d].recv;
    seam[d].sent_recv_valid := true;
    seam[d].sent_recv := core[d].recv;
    seam[d].sent_fit := m.fit;
    seam[d].fb_due := false;
    seam[d].tx_credit := seam[d].tx_credit - 1;
    assert rx_flits(peer(d)) + 1 <= CREDITS "flit sent beyond the receive buffer";
    rx[peer(d)].q[rx[peer(d)].fill] := m;
    rx[peer(d)].fill := rx[peer(d)].fill + 1;
  end;

  rule "receive flit from buffer"
    seam[d].on & rx[d].fill > 0 &
    (rx[d].q[0].kind = M_FEEDBACK | seam[d].in_fill < IN_DEPTH)
  ==>
  var m: msg_t;
  begin
    m := rx[d].q[0];
    pop_rx(d);
    if m.fb_valid then
      seam[d].mirror_valid := true;
      seam[d].mirror_fit := m.fit;
      seam[d].mirror_recv := m.recv;
      seam[d].mirror_epoch := seam[d].rx_epoch;
    end;
    if m.kind = M_INIT then
      seam[d].rx_epoch := (seam[d].rx_epoch + 1) % EPOCH_MOD;
      seam[d].mirror_valid := false;
      undefine seam[d].mirror_fit;
      undefine seam[d].mirror_recv;
      undefine seam[d].mirror_epoch;
      m.epoch := seam[d].rx_epoch;
    end;
    if m.kind != M_FEEDBACK then
      m.fb_valid := false;
      undefine m.fit;
      if m.kind != M_INIT then undefine m.recv; end;
      push_in(d, m);
    end;
    -- the freed entries go back as credits at once
    if link then
      assert seam[peer(d)].tx_credit + flits(m) <= CREDITS "credits above the receive buffer";
      seam[peer(d)].tx_credit := seam[peer(d)].tx_credit + flits(m);
    end;
  end;

-- BALANCER

  -- an idle die starts its sequence too, so that it answers the peer and acknowledges a later park
  rule "core sees the link up"
    link & seam[d].on & !core[d].link_view
  ==>
  begin
    core[d].link_view := true;
    core[d].wake_hold := false;
    core[d].start_pending := true;
  end;

  -- a link init carries the received count, so it waits until every taken peer range is counted
  rule "queue starting link init"
    core[d].start_pending & seam[d].on & core[d].taken_fill = 0 & seam[d].out_fill < OUT_DEPTH
  ==>
  begin
    core[d].start_pending := false;
    core[d].seq := (core[d].seq + 1) % SEQ_MOD;
    send_init(d, false, 0);
    core[d].waiting := true;
    core[d].fresh := false;
  end;

  rule "queue link init answer"
    core[d].answer_pending & !core[d].start_pending & seam[d].on & core[d].taken_fill = 0 &
    seam[d].out_fill < OUT_DEPTH
  ==>
  begin
    core[d].answer_pending := false;
    send_init(d, true, core[d].answer_ack);
    undefine core[d].answer_ack;
  end;

  -- link inits go out ahead of a park acknowledge
  rule "queue park acknowledge"
    core[d].ack_pending & !core[d].start_pending & !core[d].answer_pending & seam[d].on &
    seam[d].out_fill < OUT_DEPTH
  ==>
  var m: msg_t;
  begin
    core[d].ack_pending := false;
    clear_msg(m);
    m.kind := M_ACK;
    push_out(d, m);
  end;

  rule "core sees the link down"
    !(link & seam[d].on) & core[d].link_view
  ==>
  begin
    core[d].link_view := false;
  end;

  -- An idle die takes no batch, and takes the other messages only while it sees the link up.
  -- A batch that is to be taken waits while a link init waits to be queued, and a park while the
  -- acknowledge of the previous one does.
  rule "take incoming message"
    seam[d].in_fill > 0 &
    (!core[d].idle | (core[d].link_view & seam[d].in_q[0].kind != M_BATCH)) &
    !(seam[d].in_q[0].kind = M_BATCH & !core[d].waiting & !core[d].fresh &
      (core[d].start_pending | core[d].answer_pending | core[d].taken_fill = TAKEN_DEPTH)) &
    !(seam[d].in_q[0].kind = M_PARK & !core[d].waiting & !core[d].fresh & core[d].ack_pending)
  ==>
  var m: msg_t; new: boolean; acked: boolean;
  begin
    m := seam[d].in_q[0];
    pop_in(d);
    if core[d].fresh then
      -- sent before the peer knew of this reset
    elsif m.kind = M_RETURN then
      for i: ret_index_t do
        if i < core[d].ret_fill then
          if core[d].ret[i].first = m.first & core[d].ret[i].count = m.count then
            return_entry(d, core[d].ret[i]);
            core[d].fwd := count_sub(core[d].fwd, m.count);
            for j: ret_index_t do
              if j >= i & j + 1 < core[d].ret_fill then
                core[d].ret[j] := core[d].ret[j + 1];
              end;
            end;
            core[d].ret_fill := core[d].ret_fill - 1;
            undefine core[d].ret[core[d].ret_fill];
          end;
        end;
      end;
    elsif m.kind = M_BATCH then
      if !core[d].waiting then
        for k: 0..1 do
          if k < m.count then
            if !core[peer(d)].abandoned then
              assert blocks[peer(d)][m.first + k].status = B_INFLIGHT "block taken twice";
              blocks[peer(d)][m.first + k].status := B_PENDING;
              blocks[peer(d)][m.first + k].at := d;
            end;
          end;
        end;
        core[d].taken[core[d].taken_fill].first := m.first;
        core[d].taken[core[d].taken_fill].count := m.count;
        core[d].taken_fill := core[d].taken_fill + 1;
      end;
    elsif m.kind = M_INIT then
      new := m.core_reset | !core[d].peer_seen_valid | m.seq != core[d].peer_seen;
      acked := core[d].waiting & m.ack_valid & m.ack = core[d].seq;
      -- feedback sent before any link init of the peer is not used after it
      core[d].epoch_valid := true;
      core[d].epoch := m.epoch;
      if new | acked then
        rebase(d, m, acked);
      end;
      if acked then
        core[d].waiting := false;
        core[d].core_reset_flag := false;
      end;
      if new then
        core[d].peer_seen := m.seq;
        core[d].peer_seen_valid := true;
        core[d].answer_pending := true;
        core[d].answer_ack := m.seq;
      end;
    elsif m.kind = M_PARK then
      if !core[d].waiting then
        core[d].peer_parked := true;
        core[d].ack_pending := true;
      end;
    elsif m.kind = M_ACK then
      -- an acknowledge with no park outstanding is stale and dropped
      if core[d].park_sent then
        core[d].ack_seen := true;
      end;
    else
      error "feedback in the incoming queue";
    end;
  end;

  -- The feedback snapshot crossing is taken as instantaneous, and older snapshots are older messages.
  -- A waiting die neither uses nor checks feedback, because the peer may still count from before its link init.
  rule "accept feedback"
    seam[d].on & seam[d].mirror_valid & core[d].epoch_valid & !core[d].waiting &
    seam[d].mirror_epoch = core[d].epoch &
    (!core[d].fb_valid | core[d].fb_recv != seam[d].mirror_recv |
     core[d].fb_fit[0] != seam[d].mirror_fit[0] | core[d].fb_fit[1] != seam[d].mirror_fit[1])
  ==>
  begin
    retire_covered(d, seam[d].mirror_recv);
    core[d].fb_valid := true;
    core[d].fb_fit := seam[d].mirror_fit;
    core[d].fb_recv := seam[d].mirror_recv;
  end;

  ruleset n: range_count_t do
    rule "forward a range"
      core[d].link_view & !core[d].waiting & !core[d].fresh & core[d].fb_valid &
      !core[d].start_pending & !core[d].answer_pending & !core[d].ack_pending &
      !core[d].peer_parked & !core[d].park_pin & !core[d].park_sent & !core[d].idle &
      core[d].ret_fill < RET_DEPTH & core[d].walk + n <= grid_blocks(d) &
      seam[d].out_fill < OUT_DEPTH &
      (!class_checked(d, 0) | retained_charge(d, 0) + n * charge(grid_class(d), 0) <= core[d].fb_fit[0]) &
      (!class_checked(d, 1) | retained_charge(d, 1) + n * charge(grid_class(d), 1) <= core[d].fb_fit[1])
    ==>
    var m: msg_t;
    begin
      -- every block in flight, and the range, must fit the classes that they can be placed by
      for c: class_t do
        if c = grid_class(d) | class_inflight(d, c) then
          assert true_inflight_charge(d, c) + n * charge(grid_class(d), c) <= core[d].fb_fit[c]
            "forwarded work above the peer's capacity";
        end;
      end;
      clear_msg(m);
      m.kind := M_BATCH;
      m.first := core[d].walk;
      m.count := n;
      m.fb_valid := false;
      push_out(d, m);
      core[d].ret[core[d].ret_fill].first := core[d].walk;
      core[d].ret[core[d].ret_fill].count := n;
      core[d].ret_fill := core[d].ret_fill + 1;
      core[d].fwd := count_add(core[d].fwd, n);
      for k: 0..1 do
        if k < n then
          blocks[d][core[d].walk + k].status := B_INFLIGHT;
        end;
      end;
      core[d].walk := core[d].walk + n;
    end;
  end;

  rule "launch own block locally"
    !core[d].abandoned & core[d].walk < grid_blocks(d)
  ==>
  begin
    blocks[d][core[d].walk].status := B_DONE;
    blocks[d][core[d].walk].launches := 1;
    core[d].walk := core[d].walk + 1;
  end;

  -- The incoming walker launches a peer range in order, and the range is counted with its last block.
  -- The range launches whole unless a core reset can still cut it short.
  rule "launch taken block"
    core[d].taken_fill > 0
  ==>
  var b: block_t;
  begin
    if core_resets[d] = 0 then
      core[d].taken_launched := core[d].taken[0].count - 1;
    end;
    for k: 0..1 do
      if !core[peer(d)].abandoned & k <= core[d].taken_launched then
        b := core[d].taken[0].first + k;
        if blocks[peer(d)][b].status = B_PENDING then
          assert blocks[peer(d)][b].at = d "taken block launched elsewhere";
          assert blocks[peer(d)][b].launches < 1 | (blocks[peer(d)][b].killed & blocks[peer(d)][b].launches < 2)
            "block launched twice";
          blocks[peer(d)][b].status := B_DONE;
          blocks[peer(d)][b].launches := blocks[peer(d)][b].launches + 1;
        end;
      end;
    end;
    if core[d].taken_launched + 1 = core[d].taken[0].count then
      core[d].recv := count_add(core[d].recv, core[d].taken[0].count);
      core[d].taken_launched := 0;
      for i: taken_index_t do
        if i + 1 < core[d].taken_fill then
          core[d].taken[i] := core[d].taken[i + 1];
        end;
      end;
      core[d].taken_fill := core[d].taken_fill - 1;
      undefine core[d].taken[core[d].taken_fill];
    else
      core[d].taken_launched := core[d].taken_launched + 1;
    end;
  end;

  ruleset b: block_t do
    rule "launch returned block"
      !core[d].abandoned & blocks[d][b].status = B_RETURNED
    ==>
    begin
      assert blocks[d][b].launches < 1 | (blocks[d][b].killed & blocks[d][b].launches < 2)
        "block launched twice";
      blocks[d][b].status := B_DONE;
      blocks[d][b].at := d;
      blocks[d][b].launches := blocks[d][b].launches + 1;
    end;
  end;

  rule "send park"
    core[d].park_pin & core[d].link_view & !core[d].waiting & !core[d].fresh &
    !core[d].start_pending & !core[d].answer_pending & !core[d].ack_pending &
    !core[d].park_sent & !core[d].idle & seam[d].out_fill < OUT_DEPTH
  ==>
  var m: msg_t;
  begin
    clear_msg(m);
    m.kind := M_PARK;
    push_out(d, m);
    core[d].park_sent := true;
  end;

  rule "raise pwr_seam_idle, link up"
    core[d].park_pin & !core[d].idle & core[d].link_view & seam[d].on &
    core[d].park_sent & core[d].ack_seen & !core[d].waiting &
    !core[d].start_pending & !core[d].answer_pending & !core[d].ack_pending & core[d].taken_fill = 0 &
    seam[d].in_fill = 0 & rx[d].fill = 0 & seam[d].out_fill = 0 &
    seam[d].tx_credit = CREDITS & core[d].ret_fill = 0 &
    seam[d].sent_recv_valid & seam[d].sent_recv = core[d].recv
  ==>
  begin
    core[d].idle := true;
  end;

  rule "raise pwr_seam_idle, link down"
    core[d].park_pin & !core[d].idle & !core[d].link_view & !seam[d].gate_open & !core[d].wake_hold &
    !core[d].start_pending & !core[d].answer_pending & !core[d].ack_pending &
    seam[d].in_fill = 0 & rx[d].fill = 0 & seam[d].out_fill = 0
  ==>
  begin
    core[d].idle := true;
  end;

end;

-- PROPERTIES

invariant "credits never exceed the receive buffer"
  forall d: die_t do
    rx_flits(d) <= CREDITS &
    (link -> seam[peer(d)].tx_credit + rx_flits(d) <= CREDITS)
  end;

invariant "retention table holds what was forwarded"
  forall d: die_t do
    core[d].abandoned | retained_blocks(d) = count_sub(core[d].fwd, core[d].retired)
  end;

liveness "every block launched or lost with its cores, nothing retained"
  absent |
  forall d: die_t do
    core[d].abandoned |
    (core[d].ret_fill = 0 &
     forall b: block_t do
       blocks[d][b].status = B_DONE | blocks[d][b].status = B_KILLED
     end)
  end;

liveness "park completes"
  forall d: die_t do
    !core[d].park_pin | core[d].idle | !seam[d].on
  end;
