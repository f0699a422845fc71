// ----------------------------------------------------------------------------
// schedule_rom.sv : edge schedule and posterior word placement
// ----------------------------------------------------------------------------

module schedule_rom
  import alcester_tables_pkg::*;
(
  input  logic [1:0] lookup_layer,
  input  logic [4:0] lookup_position,
  output logic [1:0] lookup_quarter,
  output logic [3:0] lookup_remainder,
  output logic [7:0] lookup_base,
  output logic       lookup_flip,
  output logic [2:0] lookup_coef,
  output logic [1:0] lookup_slot,

  input  logic [3:0] place_group,
  input  logic [1:0] place_quarter,
  input  logic [3:0] place_remainder,
  input  logic [7:0] place_base,
  input  logic       place_flip,
  output logic [1:0] place_rotation,
  output logic       place_half,
  output logic [7:0] place_address
);

  // ==========================================================================
  // Lookup
  // ==========================================================================

  // The shift is kept as 12 q + r, so the placement needs no modulo 48.
  logic [5:0] column;
  logic [5:0] shift;

  always_comb begin
    column           = SCHEDULE_COLUMN[lookup_layer][lookup_position];
    shift            = SCHEDULE_SHIFT[lookup_layer][lookup_position];
    lookup_quarter   = 2'(shift / 6'd12);
    lookup_remainder = 4'(shift % 6'd12);
    lookup_base      = 8'(column) * 8'd6;
    lookup_flip      = HALF_FLIP[column];
    lookup_coef      = SCHEDULE_COEF[lookup_layer][lookup_position];
    lookup_slot      = SCHEDULE_SLOT[lookup_layer][lookup_position];
  end

  // ==========================================================================
  // Placement of group g
  // ==========================================================================

  // Word (g + s) mod 12 of the column, rotated by ((g + s) mod 48) / 12.
  logic [4:0] offset;
  logic [3:0] word;

  always_comb begin
    offset = 5'(place_group) + 5'(place_remainder);
    if (offset >= 5'd12) begin
      word           = 4'(offset - 5'd12);
      place_rotation = place_quarter + 2'd1;
    end
    else begin
      word           = 4'(offset);
      place_rotation = place_quarter;
    end
    place_half    = word[0] ^ place_flip;
    place_address = place_base + 8'(word[3:1]);
  end

endmodule
