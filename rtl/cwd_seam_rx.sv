// Seam flit receiver: pin registers, receive buffer, credit return and message sorting.
module cwd_seam_rx
  import cwd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,          // incoming queue flushed by a core reset

  // EAST EDGE
  input  logic                  d2d_rx_valid,
  input  logic [FLIT_W-1:0]     d2d_rx_flit,
  input  logic                  d2d_link_up,
  output logic                  d2d_rx_credit,
  output logic                  d2d_link_ready,

  // LINK STATE
  output logic                  link_up,        // registered pin level
  output logic                  link_live,

  // INCOMING QUEUE
  output logic                  queue_valid,
  output logic [FLIT_W-1:0]     queue_data,
  input  logic                  queue_ready,

  // FEEDBACK TO THE MIRROR
  output logic                  feedback_valid,
  output logic [4*FIT_W+COUNT_W-1:0] feedback,
  output logic                  init_seen,
  output logic [EPOCH_W-1:0]    epoch,

  // STATUS
  output logic                  empty,
  output logic                  error
);

  // PIN REGISTERS
  logic              rx_valid_q;
  logic [FLIT_W-1:0] rx_flit_q;
  logic              link_up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      rx_flit_q <= '0;
      link_up_q <= 1'b0;
    end else begin
      rx_valid_q <= d2d_rx_valid;
      rx_flit_q <= d2d_rx_flit;
      link_up_q <= d2d_link_up;
    end
  end

  // LINK STATE
  // The link stays down for 16 cycles after every drop, so that clk_core always sees the drop.
  // d2d_link_ready stays low for 64 cycles after reset. Our own reset does not drop d2d_link_up, so flits and
  // credit pulses that the peer sent before it saw d2d_link_ready fall still arrive after the reset. Those are
  // dropped while d2d_link_ready is low. The 64 cycles and the 40 ns reset cover twice the seam round trip.
  logic [3:0] hold_q;
  logic [5:0] settle_q;
  logic       link_live_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 4'hf;
      settle_q <= '0;
      link_live_q <= 1'b0;
      d2d_link_ready <= 1'b0;
    end else begin
      if (!link_up_q) begin
        hold_q <= 4'hf;
      end else if (hold_q != 4'h0) begin
        hold_q <= hold_q - 4'h1;
      end
      if (settle_q != '1) begin
        settle_q <= settle_q + 6'd1;
      end
      link_live_q <= link_up_q && (hold_q == 4'h0) && d2d_link_ready;
      if (empty && settle_q == '1) begin
        d2d_link_ready <= 1'b1;
      end
    end
  end

  assign link_up = link_up_q;
  assign link_live = link_live_q;

  // RECEIVE BUFFER
  logic [FLIT_W-1:0] buffer_q [CREDITS];
  logic [3:0]        write_ptr_q;
  logic [3:0]        read_ptr_q;
  logic [3:0]        occupancy;
  logic              arrive;
  logic              overflow;
  logic              head_valid;
  logic [FLIT_W-1:0] head;
  logic              head_pop;

  assign occupancy = write_ptr_q - read_ptr_q;
  assign arrive = rx_valid_q && link_up_q && d2d_link_ready;
  assign overflow = arrive && occupancy[3];
  assign head_valid = (occupancy != 4'd0);
  assign head = buffer_q[read_ptr_q[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
    end else begin
      if (arrive && !overflow) begin
        write_ptr_q <= write_ptr_q + 4'd1;
      end
      if (head_pop) begin
        read_ptr_q <= read_ptr_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive && !overflow) begin
      buffer_q[write_ptr_q[2:0]] <= rx_flit_q;
    end
  end

  // CREDIT RETURN
  // outstanding counts the credits that the peer holds; it is 0 whenever the link is down.
  logic [3:0] outstanding_q;
  logic       grant;
  logic       credit_error;

  assign grant = link_live_q && ({1'b0, occupancy} + {1'b0, outstanding_q} < 5'd8);
  assign credit_error = arrive && (outstanding_q == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_live_q) begin
      outstanding_q <= '0;
      d2d_rx_credit <= 1'b0;
    end else begin
      outstanding_q <= outstanding_q + {3'b000, grant} - {3'b000, arrive && !credit_error};
      d2d_rx_credit <= grant;
    end
  end

  // MESSAGE SORTING
  logic [2:0]  head_type;
  logic [4:0]  head_count;
  logic        head_bad_count;
  logic        batch_held_q;          // batch header waiting for its descriptor
  logic        batch_bad_q;
  logic        header_written_q;
  logic [FLIT_W-1:0] header_q;
  logic [EPOCH_W-1:0] epoch_q;

  assign head_type = head[127:125];
  assign head_count = head[23:19];
  assign head_bad_count = (head_count == 5'd0) || (head_count > 5'd16);

  always_comb begin
    head_pop = 1'b0;
    queue_valid = 1'b0;
    queue_data = head;
    feedback_valid = 1'b0;
    init_seen = 1'b0;
    if (batch_held_q) begin
      if (head_valid && batch_bad_q) begin
        head_pop = 1'b1;
      end else if (head_valid && !header_written_q) begin
        queue_valid = 1'b1;
        queue_data = header_q;
      end else if (head_valid) begin
        queue_valid = 1'b1;
        head_pop = queue_ready;
      end
    end else if (head_valid) begin
      unique case (head_type)
        3'd1: begin
          head_pop = 1'b1;
          feedback_valid = head[124];
        end
        3'd2: begin
          head_pop = 1'b1;
          feedback_valid = head[124];
        end
        3'd3: begin
          queue_valid = 1'b1;
          queue_data[51 -: EPOCH_W] = epoch_q + 1'b1;
          head_pop = queue_ready;
          init_seen = queue_ready;
        end
        3'd4,
        3'd5: begin
          queue_valid = 1'b1;
          head_pop = queue_ready;
        end
        default: begin
          head_pop = 1'b1;
        end
      endcase
    end
  end

  assign feedback = head[119:64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_held_q <= 1'b0;
      batch_bad_q <= 1'b0;
      header_written_q <= 1'b0;
      header_q <= '0;
      epoch_q <= '0;
    end else begin
      if (batch_held_q && flush) begin
        // the header went with the flushed queue, so the descriptor must not follow it
        batch_bad_q <= 1'b1;
      end
      if (!batch_held_q && head_valid && head_type == 3'd1) begin
        batch_held_q <= 1'b1;
        batch_bad_q <= head_bad_count;
        header_written_q <= 1'b0;
        header_q <= {head[127:125], 1'b0, head[123:120], 56'd0, head[63:0]};
      end else if (batch_held_q && head_pop) begin
        batch_held_q <= 1'b0;
      end else if (batch_held_q && !header_written_q && head_valid && queue_ready) begin
        header_written_q <= 1'b1;
      end else if (batch_held_q && !head_valid && !link_up_q) begin
        // the descriptor was lost with the link
        batch_held_q <= 1'b0;
      end
      if (init_seen) begin
        epoch_q <= epoch_q + 1'b1;
      end
    end
  end

  assign epoch = epoch_q;
  assign empty = !head_valid && !batch_held_q;

  // PROTOCOL ERRORS
  // Kept until the core domain is reset, because LINK_ERROR holds until then.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      error <= 1'b0;
    end else if (overflow || credit_error) begin
      error <= 1'b1;
    end else if (!batch_held_q && head_valid && (head_type == 3'd0 || head_type > 3'd5)) begin
      error <= 1'b1;
    end else if (!batch_held_q && head_valid && head_type == 3'd1 && head_bad_count) begin
      error <= 1'b1;
    end
  end

endmodule
