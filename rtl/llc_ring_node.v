// Register ring node: frame handling and the configuration registers on ring_clk.
module llc_ring_node (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         rr_in_valid,
  input  [7:0]  rr_in_data,
  output        rr_out_valid,
  output [7:0]  rr_out_data,
  input  [63:0] counter_copy,          // {tag_unc, tag_corr, data_unc, data_corr}
  output [1:0]  ctrl,
  output [7:0]  interval,
  output [7:0]  threshold,
  output        config_written,        // CTRL, REF_INTERVAL or REF_THRESHOLD written
  output [1:0]  inject_written         // TAG_INJECT bits written
);

  localparam [7:0] ADDRESS_CTRL = 8'h00;
  localparam [7:0] ADDRESS_INTERVAL = 8'h01;
  localparam [7:0] ADDRESS_THRESHOLD = 8'h02;
  localparam [7:0] ADDRESS_INJECT = 8'h03;

  localparam [7:0] INTERVAL_MIN = 8'd16;
  localparam [7:0] INTERVAL_MAX = 8'd86;
  localparam [7:0] THRESHOLD_MIN = 8'd1;
  localparam [7:0] THRESHOLD_MAX = 8'd32;

  // INPUT STAGE
  reg       in_valid;
  reg [7:0] in_data;
  reg [1:0] in_position;
  reg [1:0] byte_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= 8'd0;
      in_position <= 2'd0;
      byte_count <= 2'd0;
    end else begin
      in_valid <= rr_in_valid;
      in_data <= rr_in_data;
      in_position <= byte_count;
      if (rr_in_valid)
        byte_count <= byte_count + 2'd1;
    end
  end

  wire hop_byte;
  wire command_byte;
  wire address_byte;
  wire data_byte;

  assign hop_byte = in_valid & (in_position == 2'd0);
  assign command_byte = in_valid & (in_position == 2'd1);
  assign address_byte = in_valid & (in_position == 2'd2);
  assign data_byte = in_valid & (in_position == 2'd3);

  // FRAME STATE
  reg hop_zero;
  reg frame_local;                     // request addressed to this node
  reg frame_write;
  reg frame_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      hop_zero <= 1'b0;
      frame_local <= 1'b0;
      frame_write <= 1'b0;
      frame_read <= 1'b0;
    end else begin
      if (hop_byte)
        hop_zero <= (in_data == 8'd0);
      if (command_byte) begin
        frame_local <= hop_zero & ~in_data[7];
        frame_write <= hop_zero & (in_data == 8'h01);
        frame_read <= hop_zero & (in_data == 8'h02);
      end
    end
  end

  wire       address_clk;
  reg  [7:0] frame_address;

  llc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_byte | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always @(posedge address_clk) begin
    if (!rst_n)
      frame_address <= 8'd0;
    else
      frame_address <= in_data;
  end

  // REGISTER WRITE
  wire       write_strobe;
  wire [7:0] interval_clamped;
  wire [7:0] threshold_clamped;
  wire       write_ctrl;
  wire       write_interval;
  wire       write_threshold;
  wire       write_inject;

  assign write_strobe = data_byte & frame_write;
  assign write_ctrl = write_strobe & (frame_address == ADDRESS_CTRL);
  assign write_interval = write_strobe & (frame_address == ADDRESS_INTERVAL);
  assign write_threshold = write_strobe & (frame_address == ADDRESS_THRESHOLD);
  assign write_inject = write_strobe & (frame_address == ADDRESS_INJECT);

  assign interval_clamped = (in_data < INTERVAL_MIN) ? INTERVAL_MIN :
                            (in_data > INTERVAL_MAX) ? INTERVAL_MAX : in_data;
  assign threshold_clamped = (in_data < THRESHOLD_MIN) ? THRESHOLD_MIN :
                             (in_data > THRESHOLD_MAX) ? THRESHOLD_MAX : in_data;

  reg  [1:0] ctrl_q;
  reg  [7:0] interval_q;
  reg  [7:0] threshold_q;
  wire       interval_clk;
  wire       threshold_clk;

  always @(posedge clk) begin
    if (!rst_n)
      ctrl_q <= 2'b11;
    else if (write_ctrl)
      ctrl_q <= in_data[1:0];
  end

  llc_clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (write_interval | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  always @(posedge interval_clk) begin
    if (!rst_n)
      interval_q <= 8'd80;
    else
      interval_q <= interval_clamped;
  end

  llc_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (write_threshold | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always @(posedge threshold_clk) begin
    if (!rst_n)
      threshold_q <= 8'd16;
    else
      threshold_q <= threshold_clamped;
  end

  assign ctrl = ctrl_q;
  assign interval = interval_q;
  assign threshold = threshold_q;
  assign config_written = write_ctrl | write_interval | write_threshold;
  assign inject_written = in_data[1:0] & {2{write_inject}};

  // RESPONSE DATA
  reg  [7:0] read_value;
  reg  [7:0] written_value;
  wire [7:0] response_data;

  always @(*) begin
    case (frame_address)
      8'h00:   read_value = {6'd0, ctrl_q};
      8'h01:   read_value = interval_q;
      8'h02:   read_value = threshold_q;
      8'h10:   read_value = counter_copy[7:0];
      8'h11:   read_value = counter_copy[15:8];
      8'h12:   read_value = counter_copy[23:16];
      8'h13:   read_value = counter_copy[31:24];
      8'h14:   read_value = counter_copy[39:32];
      8'h15:   read_value = counter_copy[47:40];
      8'h16:   read_value = counter_copy[55:48];
      8'h17:   read_value = counter_copy[63:56];
      default: read_value = 8'd0;
    endcase
  end

  // A write answers with what the register holds after it, and TAG_INJECT
  // and the read-only addresses hold nothing that reads back.
  always @(*) begin
    case (frame_address)
      8'h00:   written_value = {6'd0, in_data[1:0]};
      8'h01:   written_value = interval_clamped;
      8'h02:   written_value = threshold_clamped;
      default: written_value = 8'd0;
    endcase
  end

  assign response_data = frame_write ? written_value :
                         frame_read ? read_value : 8'd0;

  // MIDDLE STAGE
  reg       mid_valid;
  reg       mid_hop;
  reg [7:0] mid_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      mid_hop <= 1'b0;
      mid_data <= 8'd0;
    end else begin
      mid_valid <= in_valid;
      mid_hop <= hop_byte;
      if (command_byte & hop_zero & ~in_data[7])
        mid_data <= in_data | 8'h80;
      else if (data_byte & frame_local)
        mid_data <= response_data;
      else
        mid_data <= in_data;
    end
  end

  // OUTPUT STAGE
  // The hop count leaves before its frame is fully seen. It is decremented
  // unless the command byte, already in the input stage, marks a response.
  // A command byte that arrives later is too late, and the frame is then
  // taken as a request.
  wire      next_is_response;
  wire      decrement;
  reg       out_valid;
  reg [7:0] out_data;

  assign next_is_response = command_byte & in_data[7];
  assign decrement = mid_hop & (mid_data != 8'd0) & ~next_is_response;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else begin
      out_valid <= mid_valid;
      out_data <= decrement ? mid_data - 8'd1 : mid_data;
    end
  end

  assign rr_out_valid = out_valid;
  assign rr_out_data = out_data;

endmodule
