// Configuration ring stage and the node's register map.
module ring_if (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // RING
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // CROSSING
  output logic         command_apply,
  output logic         command_prj,
  output logic         command_clear,
  output logic [4:0]   shadow_placement,
  output logic [24:0]  shadow_frame,
  output logic [13:0]  shadow_rs_mask,
  output logic [7:0]   command_slot,
  output logic [7:0]   shadow_prj_address,
  output logic [127:0] command_prj_word,
  input  logic         crossing_busy,
  input  logic [92:0]  ring_status
);

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDRESS_PLACEMENT = 8'h00;
  localparam logic [7:0] ADDRESS_FRAME = 8'h01;
  localparam logic [7:0] ADDRESS_RS_MASK = 8'h02;
  localparam logic [7:0] ADDRESS_APPLY = 8'h03;
  localparam logic [7:0] ADDRESS_PRJ_ADDR = 8'h04;
  localparam logic [7:0] ADDRESS_PRJ_DATA0 = 8'h05;
  localparam logic [7:0] ADDRESS_PRJ_DATA1 = 8'h06;
  localparam logic [7:0] ADDRESS_PRJ_DATA2 = 8'h07;
  localparam logic [7:0] ADDRESS_PRJ_DATA3 = 8'h08;
  localparam logic [7:0] ADDRESS_CLEAR = 8'h09;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_FLAGS = 8'h11;
  localparam logic [7:0] ADDRESS_COUNT_DROP = 8'h12;
  localparam logic [7:0] ADDRESS_COUNT_MISS = 8'h13;
  localparam logic [7:0] ADDRESS_COUNT_STRAY = 8'h14;
  localparam logic [7:0] ADDRESS_COUNT_DISCARD = 8'h15;

  // COMMANDS
  localparam logic [7:0] COMMAND_WRITE = 8'd1;
  localparam logic [7:0] COMMAND_READ = 8'd2;

  // INPUT STAGE
  logic       port_closed;        // first cycle out of reset
  logic       hunting;            // no idle cycle seen since reset
  logic       byte_valid;
  logic [7:0] byte_data;
  logic [2:0] position;           // byte number in the packet, 7 for any later byte

  // The port gate opens a cycle after this unit leaves reset, so the low valid of that first cycle
  // says nothing about the ring and must not end the hunt.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_closed <= 1'b1;
      hunting <= 1'b1;
      byte_valid <= 1'b0;
    end else begin
      port_closed <= 1'b0;
      hunting <= hunting & (ring_in_valid | port_closed);
      byte_valid <= ring_in_valid & !hunting;
    end
  end

  always_ff @(posedge clk) begin
    byte_data <= ring_in_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= '0;
    end else if (!byte_valid) begin
      position <= '0;
    end else if (position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  // PACKET HEADER
  logic       hop_zero;
  logic       addressed;
  logic       write_command;
  logic       read_command;
  logic [7:0] address;

  assign hop_zero = byte_data[6:0] == 7'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      addressed <= 1'b0;
      write_command <= 1'b0;
      read_command <= 1'b0;
    end else if (byte_valid && position == 3'd0) begin
      addressed <= !byte_data[7] && hop_zero;
    end else if (byte_valid && position == 3'd1) begin
      write_command <= byte_data == COMMAND_WRITE;
      read_command <= byte_data == COMMAND_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_valid && position == 3'd2) begin
      address <= byte_data;
    end
  end

  // SHADOW AND SNAPSHOT VIEWS
  logic [4:0]  placement;
  logic [21:0] frame_fields;      // FRAME bits 24:12 and 8:0
  logic [13:0] rs_mask;
  logic [7:0]  prj_address;
  logic [31:0] prj_data0;
  logic [31:0] prj_data1;
  logic [31:0] prj_data2;
  logic [31:0] prj_data3;
  logic        busy_flag;
  logic [31:0] read_value;

  assign shadow_placement = placement;
  assign shadow_frame = {frame_fields[21:9], 3'b000, frame_fields[8:0]};
  assign shadow_rs_mask = rs_mask;
  assign shadow_prj_address = prj_address;

  // READ DATA
  always_comb begin
    read_value = '0;
    case (byte_data)
      ADDRESS_PLACEMENT:     read_value[4:0] = placement;
      ADDRESS_FRAME:         read_value[24:0] = shadow_frame;
      ADDRESS_RS_MASK:       read_value[13:0] = rs_mask;
      ADDRESS_PRJ_ADDR:      read_value[7:0] = prj_address;
      ADDRESS_PRJ_DATA0:     read_value = prj_data0;
      ADDRESS_PRJ_DATA1:     read_value = prj_data1;
      ADDRESS_PRJ_DATA2:     read_value = prj_data2;
      ADDRESS_PRJ_DATA3:     read_value = prj_data3;
      ADDRESS_STATUS:        read_value[20:0] = {crossing_busy, ring_status[19:0]};
      ADDRESS_FLAGS:         read_value[9:0] = {busy_flag, ring_status[28:20]};
      ADDRESS_COUNT_DROP:    read_value[15:0] = ring_status[44:29];
      ADDRESS_COUNT_MISS:    read_value[15:0] = ring_status[60:45];
      ADDRESS_COUNT_STRAY:   read_value[15:0] = ring_status[76:61];
      ADDRESS_COUNT_DISCARD: read_value[15:0] = ring_status[92:77];
      default:               read_value = '0;
    endcase
  end

  // DATA BYTES
  // Read data is taken whole while the address byte passes, so the four data bytes come from one
  // snapshot. On a write the same register gathers bytes 3 to 5.
  logic        shift_load;
  logic        shift_step;
  logic [31:0] data_shift;

  assign shift_load = addressed && read_command && byte_valid && position == 3'd2;
  assign shift_step = addressed && byte_valid && position >= 3'd3 && position <= 3'd5;

  gated_register #(
    .WIDTH      (32),
    .RESETTABLE (1'b0)
  ) u_data_shift (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (shift_load | shift_step),
    .d       (shift_load ? read_value : {byte_data, data_shift[31:8]}),
    .q       (data_shift)
  );

  // FORWARDING
  logic       read_active;
  logic [7:0] forward_data;

  assign read_active = addressed && read_command && position >= 3'd3 && position <= 3'd6;

  always_comb begin
    forward_data = byte_data;
    if (position == 3'd0 && !byte_data[7]) begin
      forward_data = hop_zero ? 8'h80 : {1'b0, byte_data[6:0] - 7'd1};
    end else if (read_active) begin
      forward_data = data_shift[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= byte_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= forward_data;
  end

  // REGISTER WRITES
  logic        write_strobe;
  logic [31:0] write_value;
  logic        crossing_write;
  logic        refused;

  assign write_strobe = addressed && write_command && byte_valid && position == 3'd6;
  assign write_value = {byte_data, data_shift[31:8]};

  assign crossing_write = write_strobe &&
                          (address == ADDRESS_APPLY || address == ADDRESS_PRJ_DATA3 || address == ADDRESS_CLEAR);
  assign refused = crossing_write && crossing_busy;

  assign command_apply = write_strobe && address == ADDRESS_APPLY && !crossing_busy;
  assign command_prj = write_strobe && address == ADDRESS_PRJ_DATA3 && !crossing_busy;
  assign command_clear = write_strobe && address == ADDRESS_CLEAR && !crossing_busy;
  assign command_slot = write_value[7:0];
  assign command_prj_word = {write_value, prj_data2, prj_data1, prj_data0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_flag <= 1'b0;
    end else if (refused) begin
      busy_flag <= 1'b1;
    end else if (command_clear) begin
      busy_flag <= 1'b0;
    end
  end

  // SHADOW REGISTERS
  gated_register #(
    .WIDTH (5)
  ) u_placement (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (write_strobe && address == ADDRESS_PLACEMENT),
    .d       (write_value[4:0]),
    .q       (placement)
  );

  gated_register #(
    .WIDTH (22)
  ) u_frame (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (write_strobe && address == ADDRESS_FRAME),
    .d       ({write_value[24:12], write_value[8:0]}),
    .q       (frame_fields)
  );

  gated_register #(
    .WIDTH (14)
  ) u_rs_mask (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (write_strobe && address == ADDRESS_RS_MASK),
    .d       (write_value[13:0]),
    .q       (rs_mask)
  );

  gated_register #(
    .WIDTH (8)
  ) u_prj_address (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (write_strobe && address == ADDRESS_PRJ_ADDR),
    .d       (write_value[7:0]),
    .q       (prj_address)
  );

  gated_register #(
    .WIDTH (32)
  ) u_prj_data0 (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (write_strobe && address == ADDRESS_PRJ_DATA0),
    .d       (write_value),
    .q       (prj_data0)
  );

  gated_register #(
    .WIDTH (32)
  ) u_prj_data1 (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (write_strobe && address == ADDRESS_PRJ_DATA1),
    .d       (write_value),
    .q       (prj_data1)
  );

  gated_register #(
    .WIDTH (32)
  ) u_prj_data2 (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (write_strobe && address == ADDRESS_PRJ_DATA2),
    .d       (write_value),
    .q       (prj_data2)
  );

  // A refused PRJ_DATA3 write leaves the shadow as it was
  gated_register #(
    .WIDTH (32)
  ) u_prj_data3 (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .load    (command_prj),
    .d       (write_value),
    .q       (prj_data3)
  );

endmodule
