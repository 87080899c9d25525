// Read-return buffer, line sender and the rs_rd output register.
module llc_return_buffer #(
  parameter SLOTS = 7
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  // an array READ bound for rs_rd picked
  input          alloc,
  input  [11:0]  alloc_id,
  input  [45:0]  alloc_completion,     // {status, state, addr}
  output [2:0]   alloc_slot,

  // a row-buffer READ issued beside the pick
  input          buffer_alloc,
  input          buffer_soon,          // a row-buffer READ with no queue ahead may issue now
  input  [11:0]  buffer_id,
  input  [45:0]  buffer_completion,
  output [2:0]   buffer_slot,

  output [3:0]   free_base,            // slots free next cycle before this cycle's issues

  // same-line order of the request in stage 4 against the lines held here
  input  [39:0]  order_line,
  input  [39:0]  order_victim,
  input          order_has_victim,
  output [SLOTS-1:0] order_match,
  output [SLOTS-1:0] release_now,

  // array quarters
  input  [3:0]   quarter_valid,
  input  [11:0]  quarter_slot,
  input  [511:0] quarter_data,
  input  [7:0]   quarter_double,

  // row-buffer words
  input          word_valid,
  input          word,
  input  [2:0]   word_slot,
  input  [255:0] word_data,

  // completions that wait for the line's words
  input          cpl_room,
  output         cpl_push,
  output [57:0]  cpl_data,

  output         rs_rd_valid,
  input          rs_rd_ready,
  output [255:0] rs_rd_data,
  output [11:0]  rs_rd_id,
  output         rs_rd_last
);

  localparam [2:0] STATUS_ERROR = 3'd4;

  // SLOT STATE
  reg  [SLOTS-1:0] held;
  wire [SLOTS-1:0] from_buffer;
  reg  [SLOTS-1:0] started;
  reg  [SLOTS-1:0] sent;                // last beat taken by the ring
  reg  [SLOTS-1:0] cpl_done;
  reg  [3:0]       written [0:SLOTS-1];
  reg  [7:0]       double  [0:SLOTS-1];
  wire [127:0]     data    [0:SLOTS*4-1];
  wire [57:0]      info    [0:SLOTS-1];   // {id, status, state, addr}
  reg  [2:0]       alloc_q;
  reg  [2:0]       buffer_q;
  wire [SLOTS-1:0] alloc_hit;
  wire [SLOTS-1:0] buffer_hit;
  wire [SLOTS-1:0] take_hit;
  wire [SLOTS-1:0] held_next;
  wire [SLOTS-1:0] early;               // last beat on rs_rd, completion pushed
  wire [SLOTS-1:0] free_next;
  wire [SLOTS-1:0] start_now;
  wire [SLOTS-1:0] left_now;
  wire [SLOTS-1:0] push_now;
  reg  [SLOTS-1:0] write_now [0:3];
  integer          slot;
  integer          quarter;

  always @(*) begin
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
      for (slot = 0; slot < SLOTS; slot = slot + 1) begin
        write_now[quarter][slot] = (quarter_valid[quarter] & (quarter_slot[quarter*3 +: 3] == slot[2:0]))
                                 | (word_valid & (word == quarter[1]) & (word_slot == slot[2:0]));
      end
    end
  end

  genvar index;
  generate
    for (index = 0; index < SLOTS; index = index + 1) begin : g_slot
      assign alloc_hit[index] = alloc & (alloc_q == index);
      assign buffer_hit[index] = buffer_alloc & (buffer_q == index);
      assign take_hit[index] = alloc_hit[index] | buffer_hit[index];
      assign release_now[index] = held[index] & cpl_done[index] & sent[index];
    end
  endgenerate

  // A slot freed early is taken again in the cycle that releases its old line
  assign held_next = (held & ~release_now) | take_hit;
  assign free_next = ~take_hit & (~held | release_now | early);

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= {SLOTS{1'b0}};
      started <= {SLOTS{1'b0}};
      sent <= {SLOTS{1'b0}};
      cpl_done <= {SLOTS{1'b0}};
      for (slot = 0; slot < SLOTS; slot = slot + 1) begin
        written[slot] <= 4'd0;
        double[slot] <= 8'd0;
      end
    end else begin
      held <= held_next;
      started <= (started | start_now) & ~take_hit;
      sent <= (sent | left_now) & ~take_hit;
      cpl_done <= (cpl_done | push_now) & ~take_hit;
      for (slot = 0; slot < SLOTS; slot = slot + 1) begin
        if (take_hit[slot]) begin
          written[slot] <= 4'd0;
          double[slot] <= 8'd0;
        end else begin
          for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
            if (write_now[quarter][slot])
              written[slot][quarter] <= 1'b1;
            if (quarter_valid[quarter] & (quarter_slot[quarter*3 +: 3] == slot[2:0]))
              double[slot][quarter*2 +: 2] <= quarter_double[quarter*2 +: 2];
          end
        end
      end
    end
  end

  // NEXT FREE SLOTS
  // The pick takes the lowest free slot and the row-buffer port the
  // highest, so the two never meet while two are free.
  reg [2:0] lowest_free;
  reg [2:0] highest_free;

  always @(*) begin
    lowest_free = 3'd0;
    highest_free = 3'd0;
    for (slot = SLOTS - 1; slot >= 0; slot = slot - 1) begin
      if (free_next[slot])
        lowest_free = slot[2:0];
    end
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      if (free_next[slot])
        highest_free = slot[2:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= 3'd0;
      buffer_q <= 3'd0;
    end else begin
      alloc_q <= lowest_free;
      buffer_q <= highest_free;
    end
  end

  reg [3:0] free_count;

  always @(*) begin
    free_count = 4'd0;
    for (slot = 0; slot < SLOTS; slot = slot + 1)
      free_count = free_count + {3'd0, ~held[slot] | (cpl_done[slot] & sent[slot]) | early[slot]};
  end

  // SENDER STATE
  reg          out_valid;
  reg  [255:0] out_data;
  reg  [11:0]  out_id;
  reg  [39:0]  out_line;
  reg          out_last;
  reg          middle;
  reg  [2:0]   current;
  reg  [SLOTS-1:0] last_out;          // slot whose last beat is in the output register
  reg          handed;                // last beat still out after its slot was taken again
  wire         tail_match;

  // SLOT FIELDS
  generate
    for (index = 0; index < SLOTS; index = index + 1) begin : g_fields
      wire        field_clk;
      reg         from_q;
      reg  [57:0] info_q;
      genvar      part;

      llc_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (take_hit[index]),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always @(posedge field_clk) begin
        from_q <= buffer_hit[index];
        info_q <= buffer_hit[index] ? {buffer_id, buffer_completion} : {alloc_id, alloc_completion};
      end

      assign from_buffer[index] = from_q;
      assign info[index] = info_q;

      // The slot's line is the completion address: the line read, or the
      // victim of a FILL.
      assign order_match[index] = (held[index]
                                   & ((order_line == info_q[39:0]) | (order_has_victim & (order_victim == info_q[39:0]))))
                                | (tail_match & (current == index));

      for (part = 0; part < 4; part = part + 1) begin : g_quarter
        wire         data_clk;
        wire         from_array;
        reg  [127:0] data_q;

        assign from_array = quarter_valid[part] & (quarter_slot[part*3 +: 3] == index);

        llc_clock_gate u_data_gate (
          .clk         (clk),
          .enable      (write_now[part][index]),
          .test_enable (scan_en),
          .gated_clk   (data_clk)
        );

        always @(posedge data_clk) begin
          data_q <= from_array ? quarter_data[part*128 +: 128] : word_data[(part%2)*128 +: 128];
        end

        assign data[index*4+part] = data_q;
      end
    end
  endgenerate

  // COMPLETIONS
  // A line is complete as its last quarter is written. That quarter's
  // error flags join the stored ones on the way to the completion.
  reg  [2:0] push_slot;
  reg        push_any;
  wire       last_double;

  always @(*) begin
    push_slot = 3'd0;
    push_any = 1'b0;
    for (slot = SLOTS - 1; slot >= 0; slot = slot - 1) begin
      if (held[slot] & ~cpl_done[slot] & (written[slot][3] | write_now[3][slot])) begin
        push_slot = slot[2:0];
        push_any = 1'b1;
      end
    end
  end

  assign push_now = {{(SLOTS-1){1'b0}}, push_any & cpl_room} << push_slot;
  assign cpl_push = push_any & cpl_room;
  assign last_double = quarter_valid[3] & (quarter_slot[11:9] == push_slot) & (|quarter_double[7:6]);
  assign cpl_data = {info[push_slot][57:46], ((|double[push_slot]) | last_double) ? STATUS_ERROR : info[push_slot][45:43], info[push_slot][42:0]};

  // SENDER
  // A row-buffer word that arrives while the sender is free goes straight
  // to the output register. An array line starts as its third quarter is
  // written, and its fourth quarter goes straight into the second beat
  // when that beat loads as the quarter arrives.
  wire         load;
  wire         bypass_start;
  reg  [2:0]   ready_slot;
  reg          ready_any;
  wire         start;
  wire [2:0]   start_slot;
  wire         second_bypass;
  wire         quarter_bypass;
  wire [255:0] first_data;
  wire [255:0] second_data;

  always @(*) begin
    ready_slot = 3'd0;
    ready_any = 1'b0;
    for (slot = SLOTS - 1; slot >= 0; slot = slot - 1) begin
      if (held[slot] & ~started[slot] & written[slot][1] & (from_buffer[slot] | written[slot][2] | write_now[2][slot])) begin
        ready_slot = slot[2:0];
        ready_any = 1'b1;
      end
    end
  end

  assign load = ~out_valid | rs_rd_ready;
  assign bypass_start = word_valid & ~word;
  // An array line does not start while a row-buffer READ that met no
  // queue may issue, so that its word finds the sender free in the next
  // cycle and keeps the seventh-cycle beat. Queued row-buffer READs do not
  // hold the sender, which would cost line rate under load.
  assign start = load & ~middle & (bypass_start | (ready_any & ~buffer_soon));
  assign start_slot = bypass_start ? word_slot : ready_slot;
  assign start_now = {{(SLOTS-1){1'b0}}, start} << start_slot;
  assign left_now = last_out & {SLOTS{rs_rd_ready}};
  assign second_bypass = word_valid & word & (word_slot == current);
  assign quarter_bypass = quarter_valid[3] & (quarter_slot[11:9] == current);
  assign first_data = bypass_start ? word_data : {data[start_slot*4+1], data[start_slot*4]};
  assign second_data = second_bypass ? word_data
                     : {quarter_bypass ? quarter_data[511:384] : data[current*4+3], data[current*4+2]};

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      middle <= 1'b0;
      current <= 3'd0;
    end else if (load) begin
      out_valid <= middle | start;
      middle <= start;
      if (start)
        current <= start_slot;
    end
  end

  // EARLY FREE
  // A slot counts as free once its line's last beat is in the output
  // register and its completion has been pushed, so that a pick can take
  // it in the next cycle while rs_rd_ready stays out of the pick. If the
  // ring still holds the beat when the slot is taken again, the beat keeps
  // its line's order under the slot's index until it leaves, and the
  // slot's next release frees the dependants of both lines.
  assign early = last_out & cpl_done;
  assign tail_match = handed & ((order_line == out_line) | (order_has_victim & (order_victim == out_line)));

  always @(posedge clk) begin
    if (!rst_n) begin
      last_out <= {SLOTS{1'b0}};
      handed <= 1'b0;
    end else begin
      last_out <= load ? ({{(SLOTS-1){1'b0}}, middle} << current) : (last_out & ~take_hit);
      handed <= (handed | (|(last_out & take_hit))) & ~(out_valid & rs_rd_ready);
    end
  end

  wire out_clk;

  llc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load & (middle | start)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_data <= middle ? second_data : first_data;
    out_id <= middle ? info[current][57:46] : info[start_slot][57:46];
    out_line <= middle ? info[current][39:0] : info[start_slot][39:0];
    out_last <= middle;
  end

  assign alloc_slot = alloc_q;
  assign buffer_slot = buffer_q;
  assign free_base = free_count;
  assign rs_rd_valid = out_valid;
  assign rs_rd_data = out_data;
  assign rs_rd_id = out_id;
  assign rs_rd_last = out_last;

endmodule
