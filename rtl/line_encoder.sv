module line_encoder
  import bse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic start,
  input  logic [1:0] line_code,
  input  logic line_stuff,
  input  logic [1:0] line_width,

  // field register
  input  logic field_valid,
  input  logic field_drive,
  input  logic [7:0] field_bits,
  input  logic [3:0] field_count,
  input  logic [7:0] field_raw,
  input  logic field_control,
  input  logic [7:0] field_idle,
  output logic field_ready,

  output logic idle,
  output logic [7:0] lane_data,
  output logic [7:0] lane_enable
);

  localparam int DEPTH = 32;

  logic [3:0] lanes;
  logic [2:0] lane_limit;
  logic coded;
  logic stuffing;

  logic [7:0] drive_enable;
  logic [7:0] drive_idle;
  logic [7:0] idle_level;
  logic drive_accept;
  logic data_ready;
  logic drained;
  logic sending_any;
  logic lane_busy;

  logic [17:0] gear_bits;
  logic [4:0] gear_count;
  logic disparity;
  logic [9:0] code_group;
  logic disparity_after;
  logic gear_append;
  logic [17:0] gear_merged;
  logic [4:0] gear_total;
  logic [3:0] gear_emit;

  logic [7:0] chunk_bits;
  logic [3:0] chunk_count;
  logic [7:0] chunk_raw;
  logic [2:0] position;
  logic [2:0] dealt;
  logic [3:0] rest;
  logic split;

  logic [7:0][DEPTH-1:0] queue_bit;
  logic [7:0][4:0] queue_read;
  logic [7:0][4:0] queue_write;
  logic [7:0][5:0] queue_count;
  logic [7:0] half_pending;
  logic [7:0] half_bit;
  logic [7:0][2:0] ones;
  logic [7:0] level;

  logic [7:0] in_valid;
  logic [7:0] in_bit;
  logic [7:0] in_raw;
  logic [7:0] take;
  logic [7:0] stuff_after;
  logic [7:0] from_queue;
  logic [7:0] bypass;
  logic [7:0] send;
  logic [7:0] line_bit;
  logic [7:0] pop;
  logic [7:0][1:0] push;
  logic [7:0] out;
  logic [7:0] room;
  logic [7:0] empty;
  logic [7:0] queue_over;

  assign lanes = 4'd1 << line_width;
  assign lane_limit = 3'(lanes - 4'd1);
  assign coded = line_code == LINE_8B10B;
  assign stuffing = line_stuff && !coded;

  // acceptance of the field register
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      room[i] = queue_count[i] <= 6'(DEPTH - 2);
      empty[i] = queue_count[i] == 6'd0;
    end
  end

  assign drained = &empty && half_pending == 8'd0 && gear_count == 5'd0;
  assign data_ready = coded ? gear_count < 5'(lanes) : &room;
  assign field_ready = field_drive ? drained : data_ready && !split;
  assign drive_accept = field_valid && field_drive && drained;
  assign idle_level = drive_accept ? field_idle : drive_idle;

  // 8b/10b gearbox: code groups queue here and leave W bits a cycle
  encoder_8b10b u_encoder (
    .data(field_bits),
    .control(field_control),
    .disparity(disparity),
    .code(code_group),
    .disparity_next(disparity_after)
  );

  assign gear_append = coded && field_valid && !field_drive && gear_count < 5'(lanes);
  assign gear_merged = gear_append ? gear_bits | ({code_group, 8'd0} >> gear_count) : gear_bits;
  assign gear_total = gear_count + (gear_append ? 5'd10 : 5'd0);
  assign gear_emit = gear_total < 5'(lanes) ? gear_total[3:0] : lanes;

  // bits below the queued ones stay zero, so a new code group can be ORed in
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      gear_count <= 5'd0;
      gear_bits <= 18'd0;
    end else begin
      gear_count <= gear_total - 5'(gear_emit);
      gear_bits <= gear_merged << lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      disparity <= 1'b0;
    end else if (run && gear_append) begin
      disparity <= disparity_after;
    end
  end

  // stream bits dealt over lanes 0 to W-1, bit k of the stream to lane k mod W
  // A chunk formed before LINE.width was lowered can hold more bits than there are lanes. It is
  // then dealt W bits a cycle from the field register, which stays full until its last bits go.
  assign rest = field_count - 4'(dealt);
  assign split = !coded && field_valid && !field_drive && rest > lanes;

  always_comb begin
    if (coded) begin
      chunk_bits = gear_merged[17:10];
      chunk_count = gear_emit;
      chunk_raw = 8'hFF;
    end else begin
      chunk_bits = field_bits;
      chunk_count = (field_valid && !field_drive && data_ready) ? (split ? lanes : rest) : 4'd0;
      chunk_raw = field_raw;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      dealt <= 3'd0;
    end else if (data_ready) begin
      dealt <= split ? dealt + 3'(lanes) : 3'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] offset;
      logic [2:0] index;
      offset = (3'(i) - position) & lane_limit;
      index = offset + dealt;
      in_valid[i] = 4'(i) < lanes && 4'(offset) < chunk_count;
      in_bit[i] = chunk_bits[3'd7 - index];
      in_raw[i] = chunk_raw[3'd7 - index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      position <= 3'd0;
    end else begin
      position <= (position + chunk_count[2:0]) & lane_limit;
    end
  end

  // per-lane bit queue, stuffing and coding
  // A lane stuffs as its bits arrive and queues up to DEPTH line bits, the stuffed 0s among
  // them, so that a lane held back by its stuffed bits does not stop the chunks for the others
  // until its queue is nearly full. A chunk needs room for two bits on every lane.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      take[i] = !half_pending[i];
      stuff_after[i] = stuffing && in_valid[i] && !in_raw[i] && in_bit[i] && ones[i] == 3'd4;
      from_queue[i] = !empty[i];
      bypass[i] = take[i] && !from_queue[i] && in_valid[i];
      send[i] = take[i] && (from_queue[i] || in_valid[i]);
      line_bit[i] = from_queue[i] ? queue_bit[i][queue_read[i]] : in_bit[i];
      pop[i] = take[i] && from_queue[i];
      push[i] = in_valid[i] ? 2'(!bypass[i]) + 2'(stuff_after[i]) : 2'd0;
      case (line_code)
        LINE_MANCHESTER: out[i] = half_pending[i] ? half_bit[i] : (send[i] ? !line_bit[i] : idle_level[i]);
        LINE_NRZI: out[i] = send[i] ? (line_bit[i] ? level[i] : !level[i]) : idle_level[i];
        LINE_NRZ: out[i] = send[i] ? line_bit[i] : idle_level[i];
        LINE_8B10B: out[i] = send[i] ? line_bit[i] : idle_level[i];
      endcase
    end
  end

  assign sending_any = (send | half_pending) != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
      half_pending <= 8'd0;
      ones <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        queue_count[i] <= queue_count[i] + 6'(push[i]) - 6'(pop[i]);
        queue_read[i] <= queue_read[i] + 5'(pop[i]);
        queue_write[i] <= queue_write[i] + 5'(push[i]);
        half_pending[i] <= line_code == LINE_MANCHESTER && !half_pending[i] && send[i];
        if (in_valid[i] && !in_raw[i] && stuffing) begin
          ones[i] <= (!in_bit[i] || ones[i] == 3'd4) ? 3'd0 : ones[i] + 3'd1;
        end
      end
    end
  end

  // the data bit goes first unless it leaves at once, and a stuffed 0 after it
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      half_bit[i] <= line_bit[i];
      if (push[i] != 2'd0) begin
        queue_bit[i][queue_write[i]] <= !bypass[i] && in_bit[i];
      end
      if (push[i] == 2'd2) begin
        queue_bit[i][queue_write[i] + 5'd1] <= 1'b0;
      end
    end
  end

  // encoder register, drive state and NRZI levels
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      drive_enable <= 8'd0;
      drive_idle <= 8'd0;
      lane_data <= 8'd0;
      level <= 8'd0;
      lane_busy <= 1'b0;
    end else if (!run) begin
      lane_data <= drive_idle;
      level <= drive_idle;
      lane_busy <= 1'b0;
    end else begin
      if (drive_accept) begin
        drive_enable <= field_bits;
        drive_idle <= field_idle;
      end
      lane_data <= out;
      for (int i = 0; i < 8; i++) begin
        level[i] <= send[i] ? out[i] : idle_level[i];
      end
      lane_busy <= sending_any;
    end
  end

  assign lane_enable = drive_enable;

  // nothing queued and no data bit left in the encoder register
  assign idle = drained && !lane_busy;

  // assertions are held off until the synchronized reset has a known value
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      queue_over[i] = 7'(queue_count[i]) + 7'(push[i]) > 7'(DEPTH) + 7'(pop[i]);
    end
  end

  queue_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) queue_over == 8'd0);
  chunk_fully_dealt: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) 4'($countones(in_valid)) == chunk_count);

endmodule
