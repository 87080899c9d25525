// Line tags and valid bits of every group's row buffer, with the stage 3 lookup.
module llc_row_tags #(
  parameter GROUPS = 16,
  parameter LINE_W = 10
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,

  // lookup of the request in stage 3
  input  [GROUPS-1:0]     lookup_group,
  input  [LINE_W-1:0]     lookup_line,
  output                  lookup_present,
  output [4:0]            lookup_slot,
  output                  lookup_valid,

  // array READ of a READ request picked last cycle
  input                   alloc,
  input  [GROUPS-1:0]     alloc_group,
  input                   alloc_new,         // take the FIFO slot, else reuse the line's slot
  input  [4:0]            alloc_slot,
  input  [GROUPS*LINE_W-1:0] command_line,   // each group's command port register
  output [4:0]            next_slot,         // FIFO slot of alloc_group

  // WRITE picked to a line held in a row buffer
  input                   clear,
  input  [GROUPS-1:0]     clear_group,
  input  [4:0]            clear_slot,

  // last word of a fill written, or the fill lost
  input                   resolve,
  input  [GROUPS-1:0]     resolve_group,
  input  [4:0]            resolve_slot,
  input                   resolve_ok
);

  // Tags sit together in the spine, so the lookup selects the group's 32
  // tags first and compares only those.
  wire [32*LINE_W-1:0] group_tags  [0:GROUPS-1];
  wire                 group_wrapped [0:GROUPS-1];
  wire [31:0]          group_valid [0:GROUPS-1];
  wire [4:0]           group_next  [0:GROUPS-1];

  genvar group;
  genvar slot;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      reg  [31:0] valid;
      reg  [4:0]  pointer;
      reg         wrapped;
      wire        alloc_here;

      assign alloc_here = alloc & alloc_group[group];

      // Slots are taken in FIFO order from 0, so a slot is in use once the
      // pointer has passed it.
      always @(posedge clk) begin
        if (!rst_n) begin
          valid <= 32'd0;
          pointer <= 5'd0;
          wrapped <= 1'b0;
        end else begin
          // A slot taken by a new line or written in this cycle stays
          // invalid, whatever an older fill of it resolves to.
          if (resolve & resolve_group[group])
            valid[resolve_slot] <= resolve_ok;
          if (alloc_here & alloc_new) begin
            valid[alloc_slot] <= 1'b0;
            pointer <= pointer + 5'd1;
            wrapped <= wrapped | (&pointer);
          end
          if (clear & clear_group[group])
            valid[clear_slot] <= 1'b0;
        end
      end

      for (slot = 0; slot < 32; slot = slot + 1) begin : g_slot
        wire              tag_clk;
        reg  [LINE_W-1:0] tag_q;

        llc_clock_gate u_gate (
          .clk         (clk),
          .enable      (alloc_here & alloc_new & (alloc_slot == slot)),
          .test_enable (scan_en),
          .gated_clk   (tag_clk)
        );

        // The group's command register holds the READ's line in the cycle
        // after the pick, which is when its row-buffer events apply.
        always @(posedge tag_clk) begin
          tag_q <= command_line[group*LINE_W +: LINE_W];
        end

        assign group_tags[group][slot*LINE_W +: LINE_W] = tag_q;
      end

      assign group_valid[group] = valid;
      assign group_next[group] = pointer;
      assign group_wrapped[group] = wrapped;
    end
  endgenerate

  // LOOKUP
  reg  [32*LINE_W-1:0] tags;
  reg  [31:0]          valid_bits;
  reg  [4:0]           pointer_or;
  reg                  wrapped_or;
  reg  [4:0]           next_or;
  reg  [4:0]           match_slot;
  wire [31:0]          match;
  integer              index;

  always @(*) begin
    tags = {(32*LINE_W){1'b0}};
    valid_bits = 32'd0;
    pointer_or = 5'd0;
    wrapped_or = 1'b0;
    next_or = 5'd0;
    for (index = 0; index < GROUPS; index = index + 1) begin
      if (lookup_group[index]) begin
        tags = tags | group_tags[index];
        valid_bits = valid_bits | group_valid[index];
        pointer_or = pointer_or | group_next[index];
        wrapped_or = wrapped_or | group_wrapped[index];
      end
      if (alloc_group[index])
        next_or = next_or | group_next[index];
    end
  end

  generate
    for (slot = 0; slot < 32; slot = slot + 1) begin : g_match
      assign match[slot] = (wrapped_or | (pointer_or > slot)) & (tags[slot*LINE_W +: LINE_W] == lookup_line);
    end
  endgenerate

  always @(*) begin
    match_slot = 5'd0;
    for (index = 0; index < 32; index = index + 1) begin
      if (match[index])
        match_slot = match_slot | index[4:0];
    end
  end

  assign lookup_present = |match;
  assign lookup_slot = match_slot;
  assign lookup_valid = |(match & valid_bits);
  assign next_slot = next_or;

endmodule
