// Code-stream source
`timescale 1ns/1ps

module jbd_tb_stream_source #(
  parameter int DEPTH = 1 << 17
) (
  input  logic clk,
  output logic tvalid,
  input  logic tready,
  output logic [63:0] tdata,
  output logic [7:0] tkeep,
  output logic tlast
);

  logic [63:0] beats [DEPTH];
  int load_position;

  // queued packets
  int packet_first [$];
  int packet_count [$];
  int packet_keep [$];

  // packet being sent
  logic sending;
  int position;
  int remaining;
  logic [7:0] last_keep;

  // gaps and counters
  int gap_mode = 0;
  int gap_count;
  logic hold_last = 1'b0;
  longint beats_accepted;
  longint packets_accepted;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    sending = 1'b0;
    position = 0;
    remaining = 0;
    last_keep = '0;
    gap_count = 0;
    load_position = 0;
    beats_accepted = 0;
    packets_accepted = 0;
  end

  // Load the stream image
  task automatic load(input string path);
    for (int i = 0; i < DEPTH; i++) begin
      beats[i] = '0;
    end
    $readmemh(path, beats);
    rewind();
  endtask

  // Restart from the first beat
  task automatic rewind();
    load_position = 0;
  endtask

  // Queue the next beats as one packet
  task automatic send(input int count, input logic [7:0] keep);
    if (count > 0) begin
      packet_first.push_back(load_position);
      packet_count.push_back(count);
      packet_keep.push_back(int'(keep));
      load_position += count;
    end
  endtask

  // Put one beat into the image
  task automatic place(input int index, input logic [63:0] value);
    beats[index % DEPTH] = value;
  endtask

  // Drop the packets not yet started
  task automatic drop_queued();
    packet_first.delete();
    packet_count.delete();
    packet_keep.delete();
  endtask

  // Count the beats not yet taken
  function automatic int pending_beats();
    int total;
    total = sending ? remaining : 0;
    foreach (packet_count[i]) total += packet_count[i];
    return total;
  endfunction

  // Report whether every queued beat went out
  function automatic logic idle();
    return !sending && packet_first.size() == 0;
  endfunction

  // Draw the next gap length
  function automatic int next_gap(input int mode);
    int length;
    length = 0;
    case (mode)
      1: begin
        if ($urandom_range(5, 0) == 0) length = $urandom_range(3, 1);
      end
      2: begin
        if ($urandom_range(49, 0) == 0) length = $urandom_range(300, 60);
        else if ($urandom_range(3, 0) == 0) length = $urandom_range(8, 1);
      end
      default: length = 0;
    endcase
    return length;
  endfunction

  // Drive the stream
  always @(posedge clk) begin
    logic next_valid;

    // retire the accepted beat
    if (tvalid && tready) begin
      beats_accepted++;
      position++;
      remaining--;
      if (remaining == 0) begin
        sending = 1'b0;
        packets_accepted++;
      end
    end

    // open the next packet
    if (!sending && packet_first.size() > 0) begin
      position = packet_first.pop_front();
      remaining = packet_count.pop_front();
      last_keep = 8'(packet_keep.pop_front());
      sending = 1'b1;
    end

    // A presented beat stays until it is taken.
    if (!(tvalid && !tready)) begin
      next_valid = sending;
      if (gap_count > 0) begin
        gap_count--;
        next_valid = 1'b0;
      end else if (sending) begin
        gap_count = next_gap(gap_mode);
      end
      if (hold_last && remaining == 1) next_valid = 1'b0;
      tvalid <= next_valid;
      if (next_valid) begin
        tdata <= beats[position % DEPTH];
        tlast <= (remaining == 1);
        tkeep <= (remaining == 1) ? last_keep : 8'hFF;
      end
    end
  end

endmodule
