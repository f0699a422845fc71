// ----------------------------------------------------------------------------
// hazard_control.sv : read sequencing, pending-write scoreboard and stall
// ----------------------------------------------------------------------------

module hazard_control
  import alcester_tables_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [3:0] budget,

  input  logic       next_write_valid,
  input  logic       next_write_half,
  input  logic       write_valid,
  input  logic       write_half,
  input  logic [7:0] write_address,

  output logic [1:0] read_issue,
  output logic       read_half,
  output logic [7:0] read_address,
  output logic [2:0] read_coef,
  output logic [1:0] read_slot,
  output logic [1:0] read_rotation,
  output logic [4:0] read_position,
  output logic       read_first_iteration,

  output logic       stall,
  output logic       freeze_gate,
  output logic [3:0] freeze_lane
);

  // ==========================================================================
  // First four edges of a decode
  // ==========================================================================

  // Constant in synthesis. For group 0 the word is the shift remainder and
  // the rotation is the shift quarter.
  logic [5:0] first_column    [4];
  logic [5:0] first_shift     [4];
  logic [1:0] first_quarter   [4];
  logic [3:0] first_remainder [4];
  logic [7:0] first_base      [4];
  logic       first_flip      [4];
  logic [2:0] first_coef      [4];
  logic [1:0] first_slot      [4];
  logic [1:0] first_rotation  [4];
  logic       first_half      [4];
  logic [7:0] first_address   [4];

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      first_column[position]    = SCHEDULE_COLUMN[0][position];
      first_shift[position]     = SCHEDULE_SHIFT[0][position];
      first_quarter[position]   = 2'(first_shift[position] / 6'd12);
      first_remainder[position] = 4'(first_shift[position] % 6'd12);
      first_base[position]      = 8'(first_column[position]) * 8'd6;
      first_flip[position]      = HALF_FLIP[first_column[position]];
      first_coef[position]      = SCHEDULE_COEF[0][position];
      first_slot[position]      = SCHEDULE_SLOT[0][position];
      first_rotation[position]  = first_quarter[position];
      first_half[position]      = first_remainder[position][0] ^ first_flip[position];
      first_address[position]   = first_base[position] + 8'(first_remainder[position][3:1]);
    end
  end

  // ==========================================================================
  // Registered issue and freeze
  // ==========================================================================

  // The banks of each half take their own issue register, which also moves
  // the half compare off the enable path. Each lane takes its own freeze
  // copy. Synthesis merges identical flops unless their cells carry keep.
  logic issue;
  (* keep *) logic freeze_copy0;
  (* keep *) logic freeze_copy1;
  (* keep *) logic freeze_copy2;
  (* keep *) logic freeze_copy3;
  (* keep *) logic freeze_copy4;

  assign freeze_gate = freeze_copy4;
  assign freeze_lane = {freeze_copy3, freeze_copy2, freeze_copy1, freeze_copy0};

  // ==========================================================================
  // Edge pointers
  // ==========================================================================

  // Five edges are held in schedule order: the pointer, looked up in the
  // table, the ahead edge, placed in its word, then the placed, next and read
  // edges, which are complete. Every stage moves on an issue.
  logic [3:0] pointer_iteration;
  logic [1:0] pointer_layer;
  logic [3:0] pointer_group;
  logic [4:0] pointer_position;
  logic [3:0] following_iteration;
  logic [1:0] following_layer;
  logic [3:0] following_group;
  logic [4:0] following_position;

  always_comb begin
    following_iteration = pointer_iteration;
    following_layer     = pointer_layer;
    following_group     = pointer_group;
    following_position  = pointer_position + 5'd1;
    if (pointer_position == 5'd26) begin
      following_position = 5'd0;
      following_group    = pointer_group + 4'd1;
      if (pointer_group == 4'd11) begin
        following_group = 4'd0;
        following_layer = pointer_layer + 2'd1;
        if (pointer_layer == 2'd3) begin
          following_iteration = pointer_iteration + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pointer_iteration <= 4'd0;
      pointer_layer     <= 2'd0;
      pointer_group     <= 4'd0;
      pointer_position  <= 5'd4;
    end
    else if (issue) begin
      pointer_iteration <= following_iteration;
      pointer_layer     <= following_layer;
      pointer_group     <= following_group;
      pointer_position  <= following_position;
    end
  end

  logic [1:0] lookup_quarter;
  logic [3:0] lookup_remainder;
  logic [7:0] lookup_base;
  logic       lookup_flip;
  logic [2:0] lookup_coef;
  logic [1:0] lookup_slot;

  logic [3:0] ahead_iteration;
  logic [3:0] ahead_group;
  logic [4:0] ahead_position;
  logic [1:0] ahead_quarter;
  logic [3:0] ahead_remainder;
  logic [7:0] ahead_base;
  logic       ahead_flip;
  logic [2:0] ahead_coef;
  logic [1:0] ahead_slot;
  logic [1:0] ahead_rotation;
  logic       ahead_half;
  logic [7:0] ahead_address;

  schedule_rom schedule (
    .lookup_layer     (pointer_layer),
    .lookup_position  (pointer_position),
    .lookup_quarter   (lookup_quarter),
    .lookup_remainder (lookup_remainder),
    .lookup_base      (lookup_base),
    .lookup_flip      (lookup_flip),
    .lookup_coef      (lookup_coef),
    .lookup_slot      (lookup_slot),
    .place_group      (ahead_group),
    .place_quarter    (ahead_quarter),
    .place_remainder  (ahead_remainder),
    .place_base       (ahead_base),
    .place_flip       (ahead_flip),
    .place_rotation   (ahead_rotation),
    .place_half       (ahead_half),
    .place_address    (ahead_address)
  );

  always_ff @(posedge clk) begin
    if (rst || start) begin
      ahead_iteration <= 4'd0;
      ahead_group     <= 4'd0;
      ahead_position  <= 5'd3;
      ahead_quarter   <= first_quarter[3];
      ahead_remainder <= first_remainder[3];
      ahead_base      <= first_base[3];
      ahead_flip      <= first_flip[3];
      ahead_coef      <= first_coef[3];
      ahead_slot      <= first_slot[3];
    end
    else if (issue) begin
      ahead_iteration <= pointer_iteration;
      ahead_group     <= pointer_group;
      ahead_position  <= pointer_position;
      ahead_quarter   <= lookup_quarter;
      ahead_remainder <= lookup_remainder;
      ahead_base      <= lookup_base;
      ahead_flip      <= lookup_flip;
      ahead_coef      <= lookup_coef;
      ahead_slot      <= lookup_slot;
    end
  end

  logic       placed_remaining;
  logic       placed_first_iteration;
  logic [2:0] placed_coef;
  logic [1:0] placed_slot;
  logic [1:0] placed_rotation;
  logic [4:0] placed_position;
  logic       placed_half;
  logic [7:0] placed_address;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      placed_remaining       <= 1'b1;
      placed_first_iteration <= 1'b1;
      placed_coef            <= first_coef[2];
      placed_slot            <= first_slot[2];
      placed_rotation        <= first_rotation[2];
      placed_position        <= 5'd2;
      placed_half            <= first_half[2];
      placed_address         <= first_address[2];
    end
    else if (issue) begin
      placed_remaining       <= ahead_iteration < budget;
      placed_first_iteration <= ahead_iteration == 4'd0;
      placed_coef            <= ahead_coef;
      placed_slot            <= ahead_slot;
      placed_rotation        <= ahead_rotation;
      placed_position        <= ahead_position;
      placed_half            <= ahead_half;
      placed_address         <= ahead_address;
    end
  end

  logic       next_remaining;
  logic       next_first_iteration;
  logic [2:0] next_coef;
  logic [1:0] next_slot;
  logic [1:0] next_rotation;
  logic [4:0] next_position;
  logic       next_half;
  logic [7:0] next_address;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      next_remaining       <= 1'b1;
      next_first_iteration <= 1'b1;
      next_coef            <= first_coef[1];
      next_slot            <= first_slot[1];
      next_rotation        <= first_rotation[1];
      next_position        <= 5'd1;
      next_half            <= first_half[1];
      next_address         <= first_address[1];
    end
    else if (issue) begin
      next_remaining       <= placed_remaining;
      next_first_iteration <= placed_first_iteration;
      next_coef            <= placed_coef;
      next_slot            <= placed_slot;
      next_rotation        <= placed_rotation;
      next_position        <= placed_position;
      next_half            <= placed_half;
      next_address         <= placed_address;
    end
  end

  logic read_remaining;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_remaining       <= 1'b1;
      read_first_iteration <= 1'b1;
      read_coef            <= first_coef[0];
      read_slot            <= first_slot[0];
      read_rotation        <= first_rotation[0];
      read_position        <= 5'd0;
      read_half            <= first_half[0];
      read_address         <= first_address[0];
    end
    else if (issue) begin
      read_remaining       <= next_remaining;
      read_first_iteration <= next_first_iteration;
      read_coef            <= next_coef;
      read_slot            <= next_slot;
      read_rotation        <= next_rotation;
      read_position        <= next_position;
      read_half            <= next_half;
      read_address         <= next_address;
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [215:0] pending [2];

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int address = 0; address < 216; address++) begin
        if (rst || start) begin
          pending[half][address] <= 1'b0;
        end
        else if (issue && read_half == 1'(half) && read_address == 8'(address)) begin
          pending[half][address] <= 1'b1;
        end
        else if (write_valid && write_half == 1'(half) && write_address == 8'(address)) begin
          pending[half][address] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Early lookup
  // ==========================================================================

  // The scoreboard is read one cycle ahead for the two edges that can be
  // candidates in the next cycle, to keep the wide multiplexer out of the
  // issue loop. The set and clear of the cycle in between are applied
  // afterwards from the registered events.
  logic       read_pending_early;
  logic       next_pending_early;
  logic       event_issue;
  logic       event_read_half;
  logic [7:0] event_read_address;
  logic       event_write;
  logic       event_write_half;
  logic [7:0] event_write_address;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_pending_early <= 1'b0;
      next_pending_early <= 1'b0;
      event_issue        <= 1'b0;
      event_write        <= 1'b0;
    end
    else begin
      if (issue) begin
        read_pending_early <= pending[next_half][next_address];
        next_pending_early <= pending[placed_half][placed_address];
      end
      else begin
        read_pending_early <= pending[read_half][read_address];
        next_pending_early <= pending[next_half][next_address];
      end
      event_issue <= issue;
      event_write <= write_valid;
    end
    event_read_half     <= read_half;
    event_read_address  <= read_address;
    event_write_half    <= write_half;
    event_write_address <= write_address;
  end

  // ==========================================================================
  // Stall decision for the next cycle
  // ==========================================================================

  // A word stays pending through its write cycle. The decision made in that
  // cycle already treats it as free, through the retiring compare.
  logic read_set;
  logic read_cleared;
  logic read_retiring;
  logic read_pending;
  logic next_set;
  logic next_cleared;
  logic next_retiring;
  logic next_pending;
  logic candidate_remaining;
  logic candidate_pending;
  logic candidate_half;
  logic candidate_issue;
  logic candidate_stall;

  always_comb begin
    read_set      = event_issue && event_read_half == read_half && event_read_address == read_address;
    read_cleared  = event_write && event_write_half == read_half && event_write_address == read_address;
    read_retiring = write_valid && write_half == read_half && write_address == read_address;
    read_pending  = ((read_pending_early && !read_cleared) || read_set) && !read_retiring;

    next_set      = event_issue && event_read_half == next_half && event_read_address == next_address;
    next_cleared  = event_write && event_write_half == next_half && event_write_address == next_address;
    next_retiring = write_valid && write_half == next_half && write_address == next_address;
    next_pending  = ((next_pending_early && !next_cleared) || next_set) && !next_retiring;

    if (issue) begin
      candidate_remaining = next_remaining;
      candidate_pending   = next_pending;
      candidate_half      = next_half;
    end
    else begin
      candidate_remaining = read_remaining;
      candidate_pending   = read_pending;
      candidate_half      = read_half;
    end

    candidate_issue = candidate_remaining && !candidate_pending;
    if (next_write_valid && next_write_half == candidate_half) begin
      candidate_issue = 1'b0;
    end
    candidate_stall = candidate_remaining && !candidate_issue;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue        <= 1'b0;
      read_issue   <= 2'b00;
      stall        <= 1'b0;
      freeze_copy0 <= 1'b0;
      freeze_copy1 <= 1'b0;
      freeze_copy2 <= 1'b0;
      freeze_copy3 <= 1'b0;
      freeze_copy4 <= 1'b0;
    end
    else if (start) begin
      issue        <= budget != 4'd0;
      read_issue   <= {first_half[0], !first_half[0]} & {2{budget != 4'd0}};
      stall        <= 1'b0;
      freeze_copy0 <= 1'b0;
      freeze_copy1 <= 1'b0;
      freeze_copy2 <= 1'b0;
      freeze_copy3 <= 1'b0;
      freeze_copy4 <= 1'b0;
    end
    else begin
      issue        <= candidate_issue;
      read_issue   <= {candidate_half, !candidate_half} & {2{candidate_issue}};
      stall        <= candidate_stall;
      freeze_copy0 <= stall;
      freeze_copy1 <= stall;
      freeze_copy2 <= stall;
      freeze_copy3 <= stall;
      freeze_copy4 <= stall;
    end
  end

endmodule
