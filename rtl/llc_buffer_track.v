// Next row-buffer slot state of one queued line after this cycle's row-buffer events.
module llc_buffer_track #(
  parameter GROUPS = 16,
  parameter LINE_W = 10
) (
  input  [GROUPS-1:0] group,             // zero when the request uses no location
  input  [LINE_W-1:0] line,
  input               present,           // slot holds this line's tag
  input  [4:0]        slot,
  input               valid,             // slot data is valid for this line

  input               alloc,
  input  [GROUPS-1:0] alloc_group,
  input  [4:0]        alloc_slot,
  input  [LINE_W-1:0] alloc_line,
  input               alloc_new,
  input               clear,
  input  [GROUPS-1:0] clear_group,
  input  [4:0]        clear_slot,
  input               resolve,
  input  [GROUPS-1:0] resolve_group,
  input  [4:0]        resolve_slot,
  input               resolve_ok,

  output              present_next,
  output [4:0]        slot_next,
  output              valid_next
);

  wire alloc_here;
  wire alloc_mine;
  wire alloc_taken;
  wire clear_mine;
  wire resolve_mine;

  assign alloc_here = alloc & (|(group & alloc_group));
  assign alloc_mine = alloc_here & (line == alloc_line);
  assign alloc_taken = alloc_here & ~alloc_mine & present & (slot == alloc_slot);
  assign clear_mine = clear & (|(group & clear_group)) & present & (slot == clear_slot);
  assign resolve_mine = resolve & (|(group & resolve_group)) & present & (slot == resolve_slot) & ~alloc_taken & ~clear_mine;

  // A reused slot keeps its data, a new one starts empty
  assign present_next = alloc_mine | (present & ~alloc_taken);
  assign slot_next = alloc_mine ? alloc_slot : slot;
  assign valid_next = resolve_mine ? resolve_ok : (valid & ~alloc_taken & ~clear_mine & ~(alloc_mine & alloc_new));

endmodule
