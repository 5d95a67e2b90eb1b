// AXI4 memory model

module esf_tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);
  import esf_tb_pkg::*;

  // Settings written by the test
  int unsigned aw_ready_percent = 100;
  int unsigned w_ready_percent = 100;
  int unsigned ar_ready_percent = 100;
  int unsigned b_valid_percent = 100;
  int unsigned r_valid_percent = 100;
  int unsigned b_latency = 3;
  int unsigned b_latency_counter = 3;
  int unsigned r_latency [2] = '{6, 6};
  int unsigned r_latency_spread = 0;
  bit          r_interleave = 1'b0;
  bit          w_after_aw = 1'b0;
  bit          quiet = 1'b0;

  // Sparse contents, one 16-byte word per key (address bits 39:4)
  logic [127:0] contents [logic [35:0]];

  // Injected faults: response codes with a use count, by address
  typedef struct {
    int unsigned count;
    logic [1:0]  response;
  } fault_t;
  fault_t write_fault [logic [39:0]];
  fault_t read_fault [logic [35:0]];
  int unsigned corrupt_count [logic [35:0]];

  typedef struct {
    logic [3:0]  id;
    logic [39:0] address;
    int unsigned length;
    int unsigned beat;
    int unsigned due;
    logic [1:0]  response;
    int unsigned serial;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic         last;
    logic [15:0]  strobe;
  } write_beat_t;

  // Completed write bursts, read by the bench top
  write_record_t write_log [$];

  burst_t write_address_queue [$];
  write_beat_t write_data_queue [$];
  burst_t write_response_queue [2][$];
  burst_t read_queue [2][$];

  logic awready_q = 1'b0;
  logic wready_q = 1'b0;
  logic arready_q = 1'b0;
  logic bvalid_q = 1'b0;
  logic rvalid_q = 1'b0;
  int unsigned read_slot = 0;
  int unsigned burst_serial = 0;

  // Write data waits for its write response: a read may see old data until then
  logic [127:0] pending_beats [logic [63:0]];
  int unsigned reset_edges = 0;

  // Ports go quiet as soon as the shared reset falls
  assign awready = awready_q & rst_n;
  assign wready = wready_q & rst_n;
  assign arready = arready_q & rst_n;
  assign bvalid = bvalid_q & rst_n;
  assign rvalid = rvalid_q & rst_n;

  initial begin
    bid = 4'h0;
    bresp = 2'b00;
    rid = 4'h0;
    rdata = 128'h0;
    rresp = 2'b00;
    rlast = 1'b0;
  end

  // Backdoor access
  function automatic logic [127:0] peek(input logic [39:0] address);
    if (contents.exists(address[39:4])) return contents[address[39:4]];
    return 128'h0;
  endfunction

  function automatic void poke(input logic [39:0] address, input logic [127:0] data);
    contents[address[39:4]] = data;
  endfunction

  // Fault injection
  function automatic void fail_write(input logic [39:0] address, input logic [1:0] response, input int unsigned count);
    write_fault[address] = '{count, response};
  endfunction

  function automatic void fail_read(input logic [39:0] address, input logic [1:0] response, input int unsigned count);
    read_fault[address[39:4]] = '{count, response};
  endfunction

  function automatic void corrupt_read(input logic [39:0] address, input int unsigned count);
    corrupt_count[address[39:4]] = count;
  endfunction

  function automatic void clear_faults();
    write_fault.delete();
    read_fault.delete();
    corrupt_count.delete();
  endfunction

  function automatic bit chance(input int unsigned percent);
    return $urandom_range(99) < percent;
  endfunction

  // Check the fixed burst attributes of one address handshake
  function automatic void check_burst(input string channel, input logic [3:0] id, input logic [39:0] address,
                                      input logic [7:0] length, input logic [2:0] size, input logic [1:0] burst);
    if (id > 4'd1) fail($sformatf("%s id %0d is neither 0 nor 1", channel, id));
    if (size !== 3'd4) fail($sformatf("%s size %0d, expected 4", channel, size));
    if (burst !== 2'b01) fail($sformatf("%s burst %0d, expected INCR", channel, burst));
    if (address[3:0] !== 4'h0) fail($sformatf("%s address %h is not 16-byte aligned", channel, address));
    if ({1'b0, address[11:0]} + 13'd16 * ({5'd0, length} + 13'd1) > 13'd4096)
      fail($sformatf("%s burst at %h length %0d crosses a 4 KiB boundary", channel, address, length + 1));
    if (length !== 8'd0 && length !== 8'd15) fail($sformatf("%s length %0d beats", channel, length + 1));
    if (quiet) fail($sformatf("%s at %h while the bench expects no AXI traffic", channel, address));
  endfunction

  // Stability of a payload held while valid is high and ready is low
  logic        held_aw = 1'b0;
  logic [52:0] held_aw_payload = '0;
  logic        held_w = 1'b0;
  logic [144:0] held_w_payload = '0;
  logic        held_ar = 1'b0;
  logic [52:0] held_ar_payload = '0;

  always @(posedge clk) begin
    logic [52:0] aw_payload;
    logic [144:0] w_payload;
    logic [52:0] ar_payload;
    aw_payload = {awid, awaddr, awlen, awsize, awburst};
    w_payload = {wdata, wstrb, wlast};
    ar_payload = {arid, araddr, arlen, arsize, arburst};

    if (!rst_n) begin
      // Reset of the port: outstanding transactions are dropped, contents stay
      write_address_queue.delete();
      write_data_queue.delete();
      pending_beats.delete();
      for (int i = 0; i < 2; i++) begin
        write_response_queue[i].delete();
        read_queue[i].delete();
      end
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      held_aw <= 1'b0;
      held_w <= 1'b0;
      held_ar <= 1'b0;
      reset_edges <= 0;
    end
    else begin
      reset_edges <= reset_edges + 1;

      // Valid held with a stable payload until ready
      if (held_aw && (awvalid !== 1'b1 || aw_payload !== held_aw_payload))
        fail("m_axi_aw changed or dropped before m_axi_awready");
      if (held_w && (wvalid !== 1'b1 || w_payload !== held_w_payload))
        fail("m_axi_w changed or dropped before m_axi_wready");
      if (held_ar && (arvalid !== 1'b1 || ar_payload !== held_ar_payload))
        fail("m_axi_ar changed or dropped before m_axi_arready");
      if (reset_edges > 2 && ($isunknown(awvalid) || $isunknown(wvalid) || $isunknown(arvalid) ||
                              $isunknown(bready) || $isunknown(rready)))
        fail("unknown AXI control output");
      held_aw <= awvalid === 1'b1 && !awready;
      held_aw_payload <= aw_payload;
      held_w <= wvalid === 1'b1 && !wready;
      held_w_payload <= w_payload;
      held_ar <= arvalid === 1'b1 && !arready;
      held_ar_payload <= ar_payload;

      // Write address
      if (awvalid === 1'b1 && awready) begin
        burst_t burst;
        check_burst("AW", awid, awaddr, awlen, awsize, awburst);
        burst = '{awid[0:0], awaddr, awlen + 1, 0, 0, 2'b00, burst_serial};
        burst_serial++;
        if (write_fault.exists(awaddr) && write_fault[awaddr].count > 0) begin
          burst.response = write_fault[awaddr].response;
          write_fault[awaddr].count--;
        end
        write_address_queue.push_back(burst);
      end

      // Write data, in address order
      if (wvalid === 1'b1 && wready) begin
        if (wstrb !== 16'hFFFF) fail($sformatf("m_axi_wstrb %h is not all ones", wstrb));
        write_data_queue.push_back('{wdata, wlast, wstrb});
      end

      // Pair data beats with their bursts
      while (write_address_queue.size() > 0 && write_data_queue.size() > 0) begin
        write_beat_t beat;
        logic [39:0] beat_address;
        logic [127:0] old_word;
        beat = write_data_queue.pop_front();
        beat_address = write_address_queue[0].address + 40'd16 * write_address_queue[0].beat;
        old_word = peek(beat_address);
        if (beat.last !== (write_address_queue[0].beat + 1 == write_address_queue[0].length))
          fail($sformatf("m_axi_wlast = %0d on beat %0d of a %0d-beat burst at %h", beat.last,
                         write_address_queue[0].beat + 1, write_address_queue[0].length, write_address_queue[0].address));
        pending_beats[{write_address_queue[0].serial, write_address_queue[0].beat}] = beat.data;
        if (write_address_queue[0].beat == 0) begin
          write_log.push_back('{cycle, write_address_queue[0].id, write_address_queue[0].address,
                                write_address_queue[0].length, write_address_queue[0].response, old_word, beat.data});
        end
        write_address_queue[0].beat++;
        if (write_address_queue[0].beat == write_address_queue[0].length) begin
          burst_t done;
          done = write_address_queue.pop_front();
          done.due = cycle + (done.id[0] ? b_latency_counter : b_latency);
          write_response_queue[done.id[0]].push_back(done);
        end
      end

      // Write response, per ID in order; IDs may pass each other
      if (bvalid_q && bready === 1'b1) begin
        burst_t done;
        done = write_response_queue[bid[0]].pop_front();
        for (int unsigned b = 0; b < done.length; b++) begin
          if (done.response == 2'b00) poke(done.address + 40'(16 * b), pending_beats[{done.serial, b}]);
          pending_beats.delete({done.serial, b});
        end
      end
      if (!(bvalid_q && bready !== 1'b1)) begin
        int choice;
        choice = -1;
        for (int i = 0; i < 2; i++) begin
          if (write_response_queue[i].size() > 0 && write_response_queue[i][0].due <= cycle + 1) begin
            if (choice < 0 || chance(50)) choice = i;
          end
        end
        if (choice >= 0 && chance(b_valid_percent)) begin
          bvalid_q <= 1'b1;
          bid <= choice[3:0];
          bresp <= write_response_queue[choice][0].response;
        end
        else begin
          bvalid_q <= 1'b0;
        end
      end

      // Read address
      if (arvalid === 1'b1 && arready) begin
        check_burst("AR", arid, araddr, arlen, arsize, arburst);
        read_queue[arid[0]].push_back('{arid[0:0], araddr, arlen + 1, 0,
                                        cycle + r_latency[arid[0]] + $urandom_range(r_latency_spread), 2'b00, 0});
      end

      // Read data: retire the beat that was accepted
      if (rvalid_q && rready === 1'b1) begin
        logic [35:0] key;
        key = read_queue[read_slot][0].address[39:4] + 36'(read_queue[read_slot][0].beat);
        if (corrupt_count.exists(key) && corrupt_count[key] > 0) corrupt_count[key]--;
        if (read_fault.exists(key) && read_fault[key].count > 0) read_fault[key].count--;
        read_queue[read_slot][0].beat++;
        if (read_queue[read_slot][0].beat == read_queue[read_slot][0].length) void'(read_queue[read_slot].pop_front());
      end

      // Read data: next beat, per ID in order; bursts of different IDs interleave only when allowed
      if (!(rvalid_q && rready !== 1'b1)) begin
        int choice;
        choice = -1;
        for (int i = 0; i < 2; i++) begin
          if (read_queue[i].size() > 0 && read_queue[i][0].due <= cycle + 1) begin
            if (choice < 0 || chance(50)) choice = i;
          end
        end
        if (!r_interleave) begin
          for (int i = 0; i < 2; i++) begin
            if (read_queue[i].size() > 0 && read_queue[i][0].beat > 0) choice = i;
          end
        end
        if (choice >= 0 && chance(r_valid_percent)) begin
          logic [35:0] key;
          logic [127:0] data;
          logic [1:0] response;
          key = read_queue[choice][0].address[39:4] + 36'(read_queue[choice][0].beat);
          data = peek({key, 4'h0});
          response = 2'b00;
          if (corrupt_count.exists(key) && corrupt_count[key] > 0) data[0] = ~data[0];
          if (read_fault.exists(key) && read_fault[key].count > 0) response = read_fault[key].response;
          read_slot <= choice;
          rvalid_q <= 1'b1;
          rid <= choice[3:0];
          rdata <= data;
          rresp <= response;
          rlast <= (read_queue[choice][0].beat + 1 == read_queue[choice][0].length);
        end
        else begin
          rvalid_q <= 1'b0;
        end
      end

      // Address and data readiness
      awready_q <= chance(aw_ready_percent);
      arready_q <= chance(ar_ready_percent);
      begin
        int unsigned open_beats;
        open_beats = 0;
        foreach (write_address_queue[i]) open_beats += write_address_queue[i].length - write_address_queue[i].beat;
        if (w_after_aw) wready_q <= chance(w_ready_percent) && (open_beats > write_data_queue.size());
        else wready_q <= chance(w_ready_percent) && (write_data_queue.size() < 64);
      end
    end
  end
endmodule
