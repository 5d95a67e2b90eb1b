// Compute-side stream model

module esf_tb_compute (
  input  logic         clk,
  input  logic         rst_n,

  output logic         spill_desc_valid,
  input  logic         spill_desc_ready,
  output logic [24:0]  spill_desc_seg,

  output logic         spill_valid,
  input  logic         spill_ready,
  output logic [127:0] spill_data,
  output logic         spill_first,
  output logic         spill_last,

  input  logic         spill_done_valid,
  output logic         spill_done_ready,

  output logic         refill_desc_valid,
  input  logic         refill_desc_ready,
  output logic [24:0]  refill_desc_seg,

  input  logic         refill_valid,
  output logic         refill_ready
);
  import esf_tb_pkg::*;

  // A packet on the spill data stream
  typedef struct {
    int unsigned serial;
    int unsigned length;
    int          inner_first;
    bit          loose;
    bit          remnant;
  } packet_t;

  // Settings written by the test
  int unsigned descriptor_gap_percent = 0;
  int unsigned data_gap_percent = 0;
  int unsigned done_ready_percent = 100;
  int unsigned refill_ready_percent = 100;
  bit          refill_hold = 1'b0;

  logic [24:0] spill_descriptors [$];
  logic [24:0] refill_descriptors [$];
  packet_t     packets [$];
  int unsigned beat_index = 0;
  bit          consumed [int unsigned];
  bit          in_reset = 1'b0;

  initial begin
    spill_desc_valid = 1'b0;
    spill_desc_seg = 25'h0;
    spill_valid = 1'b0;
    spill_data = 128'h0;
    spill_first = 1'b0;
    spill_last = 1'b0;
    spill_done_ready = 1'b0;
    refill_desc_valid = 1'b0;
    refill_desc_seg = 25'h0;
    refill_ready = 1'b0;
  end

  function automatic bit chance(input int unsigned percent);
    return $urandom_range(99) < percent;
  endfunction

  // Queue a spill packet
  function automatic void add_packet(input int unsigned serial, input int unsigned length, input int inner_first, input bit loose);
    packets.push_back('{serial, length, inner_first, loose, 1'b0});
  endfunction

  function automatic bit packet_consumed(input int unsigned serial);
    return consumed.exists(serial);
  endfunction

  always @(posedge clk) begin
    // Spill data: the source is not reset and keeps its beat while the port is in reset
    if (spill_valid && spill_ready === 1'b1 && packets.size() > 0) begin
      beat_index++;
      if (beat_index == packets[0].length) begin
        consumed[packets[0].serial] = 1'b1;
        void'(packets.pop_front());
        beat_index = 0;
      end
    end

    if (!rst_n) begin
      // Endpoint reset: descriptors are dropped, and the unreset data source finishes the packet it has begun
      if (!in_reset) begin
        spill_descriptors.delete();
        refill_descriptors.delete();
        if (packets.size() > 0 && beat_index > 0) begin
          packet_t open_packet;
          open_packet = packets[0];
          open_packet.remnant = 1'b1;
          packets.delete();
          packets.push_back(open_packet);
        end
        else begin
          packets.delete();
          beat_index = 0;
          spill_valid <= 1'b0;
        end
      end
      in_reset <= 1'b1;
      spill_desc_valid <= 1'b0;
      refill_desc_valid <= 1'b0;
      spill_done_ready <= 1'b0;
      refill_ready <= 1'b0;
    end
    else begin
      in_reset <= 1'b0;

      // Spill descriptors
      if (spill_desc_valid && spill_desc_ready === 1'b1) void'(spill_descriptors.pop_front());
      if (!(spill_desc_valid && spill_desc_ready !== 1'b1)) begin
        if (spill_descriptors.size() > 0 && !chance(descriptor_gap_percent)) begin
          spill_desc_valid <= 1'b1;
          spill_desc_seg <= spill_descriptors[0];
        end
        else begin
          spill_desc_valid <= 1'b0;
        end
      end

      // Refill descriptors
      if (refill_desc_valid && refill_desc_ready === 1'b1) void'(refill_descriptors.pop_front());
      if (!(refill_desc_valid && refill_desc_ready !== 1'b1)) begin
        if (refill_descriptors.size() > 0 && !chance(descriptor_gap_percent)) begin
          refill_desc_valid <= 1'b1;
          refill_desc_seg <= refill_descriptors[0];
        end
        else begin
          refill_desc_valid <= 1'b0;
        end
      end

      spill_done_ready <= chance(done_ready_percent);
      refill_ready <= !refill_hold && chance(refill_ready_percent);
    end


    // Present the next spill beat
    if (!(spill_valid && spill_ready !== 1'b1)) begin
      if (packets.size() > 0 && !chance(data_gap_percent)) begin
        spill_valid <= 1'b1;
        spill_data <= spill_beat(packets[0].serial, beat_index);
        spill_first <= beat_index == 0 && !packets[0].loose && !packets[0].remnant ||
                       packets[0].inner_first == int'(beat_index);
        spill_last <= beat_index + 1 == packets[0].length && !(packets[0].loose && packets[0].length > 1);
      end
      else begin
        spill_valid <= 1'b0;
      end
    end
  end
endmodule
