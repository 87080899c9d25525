// Refresh row counters, owed counts and deadline state for every group.
module llc_refresh #(
  parameter GROUPS = 16
) (
  input                 clk,
  input                 rst_n,
  input                 enable,            // sweep and configuration copy done
  input                 cfg_refresh_en,
  input  [7:0]          cfg_interval,
  input  [7:0]          cfg_threshold,
  input  [GROUPS-1:0]   refresh_issue,     // REFRESH commands leaving this cycle
  output [GROUPS-1:0]   refresh_want,      // rows owed and refresh allowed
  output [GROUPS-1:0]   refresh_forced,    // deadline reached, ignore the stage mask
  output [GROUPS-1:0]   block_next,        // no access may be picked next cycle
  output [GROUPS*9-1:0] refresh_row
);

  // INTERVAL COUNTER
  reg  [7:0] interval_count;
  reg        tick;
  wire       interval_end;

  assign interval_end = (interval_count + 8'd1) >= cfg_interval;

  // Rows fall due from the end of the sweep, when the bank takes requests
  always @(posedge clk) begin
    if (!rst_n || !enable) begin
      interval_count <= 8'd0;
      tick <= 1'b0;
    end else begin
      interval_count <= interval_end ? 8'd0 : interval_count + 8'd1;
      tick <= interval_end;
    end
  end

  // PER GROUP STATE
  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      reg  [5:0] owed;
      reg        forced;
      reg  [8:0] row;
      wire [5:0] owed_ticked;
      wire [5:0] owed_next;

      // Owed rows stay below 64 because a forced group refreshes every four
      // cycles while rows fall due at most every sixteen.
      assign owed_ticked = owed + {5'd0, tick};
      assign owed_next = owed_ticked - {5'd0, refresh_issue[group]};

      always @(posedge clk) begin
        if (!rst_n) begin
          owed <= 6'd0;
          forced <= 1'b0;
          row <= 9'd0;
        end else begin
          owed <= owed_next;
          forced <= forced ? (owed_next != 6'd0) : ({2'd0, owed_next} >= cfg_threshold);
          if (refresh_issue[group])
            row <= row + 9'd1;
        end
      end

      // A refresh issued this cycle is left out on purpose: it keeps the
      // group busy for the next three cycles anyway.
      assign block_next[group] = forced ? (owed_ticked != 6'd0) : ({2'd0, owed_ticked} >= cfg_threshold);
      assign refresh_want[group] = (owed != 6'd0) & (forced | cfg_refresh_en);
      assign refresh_forced[group] = forced;
      assign refresh_row[group*9 +: 9] = row;
    end
  endgenerate

endmodule
