// Completion status and MESIF state change of one looked-up request.
module llc_tag_outcome (
  input      [2:0] op,
  input            tag_error,      // a way of the set is uncorrectable
  input            hit,
  input      [2:0] state_old,      // state of the hit way
  input            any_free,       // the set has an invalid way
  input      [2:0] victim_state,   // state of the way a missing FILL replaces
  output reg [2:0] status,
  output reg [2:0] state_new,
  output reg [2:0] cpl_state,
  output reg       hit_used,       // the request uses its hit way
  output reg       install,        // a missing FILL takes a free or victim way
  output reg       evict,          // that way held a valid line
  output reg       update,         // the set must be written back
  output reg       touch           // the pseudo-LRU tree moves away from the way
);

  localparam [2:0] OP_READ = 3'd0;
  localparam [2:0] OP_WRITE = 3'd1;
  localparam [2:0] OP_INVAL = 3'd2;
  localparam [2:0] OP_FILL_E = 3'd3;
  localparam [2:0] OP_FILL_S = 3'd4;
  localparam [2:0] OP_FILL_F = 3'd5;
  localparam [2:0] OP_FILL_M = 3'd6;

  localparam [2:0] STATE_I = 3'd0;
  localparam [2:0] STATE_S = 3'd1;
  localparam [2:0] STATE_E = 3'd2;
  localparam [2:0] STATE_F = 3'd3;
  localparam [2:0] STATE_M = 3'd4;

  localparam [2:0] STATUS_HIT = 3'd0;
  localparam [2:0] STATUS_MISS = 3'd1;
  localparam [2:0] STATUS_EVICT_CLEAN = 3'd2;
  localparam [2:0] STATUS_EVICT_DIRTY = 3'd3;
  localparam [2:0] STATUS_ERROR = 3'd4;

  reg [2:0] fill_state;
  reg       keep_modified;

  always @(*) begin
    case (op)
      OP_FILL_E: fill_state = STATE_E;
      OP_FILL_S: fill_state = STATE_S;
      OP_FILL_F: fill_state = STATE_F;
      default:   fill_state = STATE_M;
    endcase
  end

  // A FILL that finds the line modified keeps it, unless it is FILL_M
  always @(*) begin
    keep_modified = (state_old == STATE_M) && (op != OP_FILL_M);
  end

  always @(*) begin
    status = STATUS_MISS;
    state_new = STATE_I;
    cpl_state = STATE_I;
    hit_used = 1'b0;
    install = 1'b0;
    evict = 1'b0;
    update = 1'b0;
    touch = 1'b0;

    if (tag_error) begin
      status = STATUS_ERROR;
    end else begin
      case (op)
        OP_READ: begin
          if (hit) begin
            status = STATUS_HIT;
            state_new = state_old;
            cpl_state = state_old;
            hit_used = 1'b1;
            touch = 1'b1;
          end
        end

        OP_WRITE: begin
          if (hit) begin
            status = STATUS_HIT;
            state_new = STATE_M;
            cpl_state = STATE_M;
            hit_used = 1'b1;
            update = (state_old != STATE_M);
            touch = 1'b1;
          end
        end

        OP_INVAL: begin
          if (hit) begin
            status = (state_old == STATE_M) ? STATUS_EVICT_DIRTY : STATUS_EVICT_CLEAN;
            cpl_state = state_old;
            hit_used = 1'b1;
            update = 1'b1;
          end
        end

        OP_FILL_E, OP_FILL_S, OP_FILL_F, OP_FILL_M: begin
          touch = 1'b1;
          if (hit) begin
            status = STATUS_HIT;
            state_new = keep_modified ? STATE_M : fill_state;
            cpl_state = keep_modified ? STATE_M : fill_state;
            hit_used = 1'b1;
            update = !keep_modified && (fill_state != state_old);
          end else begin
            state_new = fill_state;
            install = 1'b1;
            update = 1'b1;
            if (any_free) begin
              cpl_state = fill_state;
            end else begin
              status = (victim_state == STATE_M) ? STATUS_EVICT_DIRTY : STATUS_EVICT_CLEAN;
              cpl_state = victim_state;
              evict = 1'b1;
            end
          end
        end

        default: begin
          status = STATUS_ERROR;
        end
      endcase
    end
  end

endmodule
