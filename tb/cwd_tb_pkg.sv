package cwd_tb_pkg;

  import cwd_pkg::*;
  import cwd_ref_pkg::*;

  // RUN STATUS
  int unsigned error_count;
  bit          checking;
  bit          in_core_reset;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  at %0.3f ns: %s", $realtime, message);
  endfunction

  // BLOCK STATES
  localparam byte BLOCK_WAITING = 0;
  localparam byte BLOCK_LOCAL = 1;   // launched on this die
  localparam byte BLOCK_PEER = 2;    // taken by the peer model, which launches it there
  localparam byte BLOCK_SENT = 3;    // peer grid block sent to this die, not yet launched
  localparam byte BLOCK_BACK = 4;    // peer grid block returned to the peer after a re-base
  localparam byte BLOCK_CUT = 5;     // peer grid block taken by this die and lost to its core reset

  // GRIDS
  // Own grids are keyed by grid_id, peer grids by grid_id with the remote bit set.
  class grid_record;
    desc_t           desc;
    bit              peer_origin;
    bit              abandoned;
    longint unsigned size;
    byte             state[];
    longint unsigned local_count;
    longint unsigned peer_count;
    longint unsigned next_walk;
    realtime         taken_time;
    realtime         first_launch_time;
    realtime         last_launch_time;
    longint          last_local_index;
    int unsigned     cores[$];         // core of each local launch, in launch order

    function new(desc_t grid_desc, bit from_peer);
      desc = grid_desc;
      peer_origin = from_peer;
      abandoned = 1'b0;
      size = grid_blocks(grid_desc);
      state = new[size];
      local_count = 0;
      peer_count = 0;
      next_walk = 0;
      taken_time = 0;
      first_launch_time = 0;
      last_launch_time = 0;
      last_local_index = -1;
    endfunction

    function bit complete();
      return local_count + peer_count == size;
    endfunction
  endclass

  grid_record own_grids[int];
  grid_record peer_grids[int];

  function automatic int grid_key(bit remote, int unsigned grid_id);
    return (int'(remote) << 8) | int'(grid_id);
  endfunction

  // Kernel handles carry their grid, so that a launch can be traced back to its descriptor.
  function automatic int unsigned kernel_of(bit remote, int unsigned grid_id);
    return 32'hC0DE_0000 | (int'(remote) << 12) | grid_id;
  endfunction

  // LAUNCH PINS, ONE CORE CYCLE
  typedef struct {
    longint unsigned cycle;
    bit              ready;
    bit              transfer;
    launch_t         launch;
  } cycle_entry_t;

  // LAUNCH AND CAPACITY STATISTICS
  longint unsigned local_launches;
  longint unsigned remote_launches;
  longint unsigned forwarded_blocks;
  longint unsigned peer_sent_blocks;
  longint unsigned overcommit_blocks;

  function automatic void clear_statistics();
    local_launches = 0;
    remote_launches = 0;
    forwarded_blocks = 0;
    peer_sent_blocks = 0;
    overcommit_blocks = 0;
  endfunction

  // Every block of every live grid was launched exactly once, here or on the peer.
  function automatic void check_grids_complete();
    foreach (own_grids[key]) begin
      grid_record grid;
      grid = own_grids[key];
      if (!grid.abandoned && shape_possible(desc_shape(grid.desc)) && !grid.complete()) begin
        fail($sformatf("grid %0d: %0d of %0d blocks launched (%0d here, %0d on the peer)", grid.desc.grid_id,
                       grid.local_count + grid.peer_count, grid.size, grid.local_count, grid.peer_count));
      end
      if (!shape_possible(desc_shape(grid.desc)) && grid.local_count + grid.peer_count != 0) begin
        fail($sformatf("grid %0d has impossible resources but %0d blocks were launched", grid.desc.grid_id,
                       grid.local_count + grid.peer_count));
      end
    end
    foreach (peer_grids[key]) begin
      grid_record grid;
      grid = peer_grids[key];
      for (longint unsigned index = 0; index < grid.size; index++) begin
        if (grid.state[index] == BLOCK_SENT && !grid.abandoned) begin
          fail($sformatf("peer grid %0d block %0d was sent to this die and never launched", grid.desc.grid_id, index));
          break;
        end
      end
    end
  endfunction

  function automatic longint unsigned own_blocks_left();
    longint unsigned left;
    left = 0;
    foreach (own_grids[key]) begin
      if (!own_grids[key].abandoned && shape_possible(desc_shape(own_grids[key].desc))) begin
        left += own_grids[key].size - own_grids[key].local_count - own_grids[key].peer_count;
      end
    end
    return left;
  endfunction

  function automatic void abandon_own_grids();
    foreach (own_grids[key]) begin
      own_grids[key].abandoned = 1'b1;
    end
  endfunction

endpackage
