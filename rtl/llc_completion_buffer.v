// Completion FIFO with two push ports and the rs_cpl output register.
module llc_completion_buffer #(
  parameter DEPTH = 8
) (
  input         clk,
  input         rst_n,
  input         scan_en,

  // push at the issue pick
  input         pick_push,
  input  [57:0] pick_data,             // {id, status, state, addr}
  // push from the return buffer once a line's words are known
  input         line_push,
  input  [57:0] line_data,
  // a WRITE picked now will push from its write lane later, into room kept for it
  input         reserve,
  input         lane_push,
  input  [57:0] lane_data,

  output        room,                  // a line push fits this cycle beside a pick push
  output        room_next,             // a pick push or reservation fits next cycle, whatever the pick does now

  // same-line order against the completions not yet sent
  input  [39:0] order_line,
  input  [39:0] order_victim,
  input         order_has_victim,
  output        order_match,
  output [3:0]  pushed,                // completions pushed, modulo 16
  output [3:0]  sent,                  // completions taken by the ring, modulo 16

  output        rs_cpl_valid,
  input         rs_cpl_ready,
  output [11:0] rs_cpl_id,
  output [2:0]  rs_cpl_status,
  output [2:0]  rs_cpl_state,
  output [39:0] rs_cpl_addr
);

  localparam PTR_W = 3;

  reg  [PTR_W-1:0] write_ptr;
  reg  [PTR_W-1:0] read_ptr;
  reg  [PTR_W:0]   count;
  reg  [PTR_W:0]   reserved;
  reg              room_q;
  reg              out_valid;
  reg  [57:0]      out_data;
  wire             out_load;
  wire             pop;
  wire [1:0]       pushes;
  wire [PTR_W:0]   count_next;
  wire [PTR_W:0]   reserved_next;
  wire [PTR_W:0]   held_worst;
  wire [PTR_W-1:0] second_ptr;
  wire [PTR_W-1:0] third_ptr;

  assign out_load = ~out_valid | rs_cpl_ready;
  assign pop = out_load & (count != {(PTR_W+1){1'b0}});
  assign pushes = {1'b0, pick_push} + {1'b0, line_push} + {1'b0, lane_push};
  assign count_next = count + {{(PTR_W-1){1'b0}}, pushes} - {{PTR_W{1'b0}}, pop};
  assign reserved_next = reserved + {{PTR_W{1'b0}}, reserve} - {{PTR_W{1'b0}}, lane_push};
  assign second_ptr = write_ptr + {{(PTR_W-1){1'b0}}, 1'b1};
  assign third_ptr = write_ptr + {{(PTR_W-2){1'b0}}, 2'd2};

  // The pick of this cycle is not known here, so one push or reservation
  // from it is always assumed, and a pop now is left out. Neither the pick
  // nor rs_cpl_ready therefore reaches room or room_next.
  assign held_worst = count + reserved + {{PTR_W{1'b0}}, line_push} + {{PTR_W{1'b0}}, 1'b1};

  // ORDER COUNTS
  // At most DEPTH + 1 completions are in the bank at once, so counts
  // modulo 16 tell exactly when a given push has been sent.
  reg  [3:0] pushed_q;
  reg  [3:0] sent_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      pushed_q <= 4'd0;
      sent_q <= 4'd0;
    end else begin
      pushed_q <= pushed_q + {2'd0, pushes};
      sent_q <= sent_q + {3'd0, out_valid & rs_cpl_ready};
    end
  end

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {PTR_W{1'b0}};
      read_ptr <= {PTR_W{1'b0}};
      count <= {(PTR_W+1){1'b0}};
      reserved <= {(PTR_W+1){1'b0}};
      room_q <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {{(PTR_W-2){1'b0}}, pushes};
      read_ptr <= read_ptr + {{(PTR_W-1){1'b0}}, pop};
      count <= count_next;
      reserved <= reserved_next;
      room_q <= held_worst <= DEPTH - 2;
    end
  end

  // STORAGE
  wire [57:0]      entry [0:DEPTH-1];
  reg  [DEPTH-1:0] live;               // pushed and not yet popped
  wire [DEPTH-1:0] push_hit;
  wire [DEPTH-1:0] pop_hit;
  wire [DEPTH-1:0] live_match;

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
      wire        first_hit;
      wire        second_hit;
      wire        third_hit;
      wire        entry_clk;
      reg  [57:0] entry_q;

      // Pushes of one cycle take consecutive places in the order pick, line, lane
      assign first_hit = (pick_push | line_push | lane_push) & (write_ptr == slot);
      assign second_hit = (pushes >= 2'd2) & (second_ptr == slot);
      assign third_hit = (pushes == 2'd3) & (third_ptr == slot);

      llc_clock_gate u_gate (
        .clk         (clk),
        .enable      (first_hit | second_hit | third_hit),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (first_hit)
          entry_q <= pick_push ? pick_data : (line_push ? line_data : lane_data);
        else if (second_hit)
          entry_q <= (pick_push & line_push) ? line_data : lane_data;
        else
          entry_q <= lane_data;
      end

      assign entry[slot] = entry_q;
      assign push_hit[slot] = first_hit | second_hit | third_hit;
      assign pop_hit[slot] = pop & (read_ptr == slot);
      assign live_match[slot] = live[slot]
                              & ((order_line == entry_q[39:0]) | (order_has_victim & (order_victim == entry_q[39:0])));
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      live <= {DEPTH{1'b0}};
    else
      live <= (live & ~pop_hit) | push_hit;
  end

  // OUTPUT REGISTER
  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (out_load)
      out_valid <= pop;
  end

  wire out_clk;

  llc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_data <= entry[read_ptr];
  end

  wire out_match;

  assign out_match = out_valid & ((order_line == out_data[39:0]) | (order_has_victim & (order_victim == out_data[39:0])));

  assign order_match = (|live_match) | out_match;
  assign pushed = pushed_q;
  assign sent = sent_q;
  assign room = room_q;
  assign room_next = held_worst <= DEPTH - 1;
  assign rs_cpl_valid = out_valid;
  assign rs_cpl_id = out_data[57:46];
  assign rs_cpl_status = out_data[45:43];
  assign rs_cpl_state = out_data[42:40];
  assign rs_cpl_addr = out_data[39:0];

endmodule
