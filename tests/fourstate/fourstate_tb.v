// Four-state reset test of esf
`timescale 1ns/1fs

module fourstate_tb;

  // Clocks, from the specification
  localparam real CLK_HALF_NS = 0.46875;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real SHIFT_HALF_NS = 5.0;

  // Minimum reset length, given by the run script from the specification
  real reset_ns = 0.0;

  // Every flop is cleared within 45.6 ns of the reset pin, inside the 80 ns minimum, so every checked
  // output must be known from the release of the pin on. The window of 400 clk cycles (375 ns) covers the
  // release of both synchronisers, the 30 ns by which the pclk half leaves a core reset later, and the
  // counter cache's tag sweep of 256 cycles.
  localparam integer WINDOW_CYCLES = 400;

  // Control outputs
  localparam integer OUTPUTS = 20;
  localparam [OUTPUTS-1:0] CORE_OUTPUTS = 20'h1ffff;
  localparam [OUTPUTS-1:0] APB_OUTPUTS = 20'h60000;
  localparam [OUTPUTS-1:0] IRQ_OUTPUT = 20'h80000;
  localparam [OUTPUTS-1:0] ALL_OUTPUTS = 20'hfffff;

  // Idle inputs
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b1;
  reg apb_presetn = 1'b1;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'd0;
  reg shift_mode = 1'b0;

  // The memory controller and the compute endpoints share rst_n, so their readies are low in a core reset.
  // The AES engine is not reset with the block.
  wire peer_ready = rst_n;

  wire         m_axi_awvalid;
  wire [3:0]   m_axi_awid;
  wire [39:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire [2:0]   m_axi_awsize;
  wire [1:0]   m_axi_awburst;
  wire         m_axi_wvalid;
  wire [127:0] m_axi_wdata;
  wire [15:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_bready;
  wire         m_axi_arvalid;
  wire [3:0]   m_axi_arid;
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_rready;
  wire         spill_desc_ready;
  wire         spill_ready;
  wire         spill_done_valid;
  wire [24:0]  spill_done_seg;
  wire [1:0]   spill_done_err;
  wire         refill_desc_ready;
  wire         refill_valid;
  wire [127:0] refill_data;
  wire         refill_last;
  wire [24:0]  refill_seg;
  wire         refill_poison;
  wire         aes_req_valid;
  wire [127:0] aes_req_data;
  wire [3:0]   aes_req_id;
  wire         aes_rsp_ready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire [15:0]  scan_out;

  esf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .apb_presetn(apb_presetn),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(peer_ready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(peer_ready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(4'd0),
    .m_axi_bresp(2'd0),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(peer_ready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(4'd0),
    .m_axi_rdata(128'd0),
    .m_axi_rresp(2'd0),
    .m_axi_rlast(1'b0),
    .spill_desc_valid(1'b0),
    .spill_desc_ready(spill_desc_ready),
    .spill_desc_seg(25'd0),
    .spill_valid(1'b0),
    .spill_ready(spill_ready),
    .spill_data(128'd0),
    .spill_first(1'b0),
    .spill_last(1'b0),
    .spill_done_valid(spill_done_valid),
    .spill_done_ready(peer_ready),
    .spill_done_seg(spill_done_seg),
    .spill_done_err(spill_done_err),
    .refill_desc_valid(1'b0),
    .refill_desc_ready(refill_desc_ready),
    .refill_desc_seg(25'd0),
    .refill_valid(refill_valid),
    .refill_ready(peer_ready),
    .refill_data(refill_data),
    .refill_last(refill_last),
    .refill_seg(refill_seg),
    .refill_poison(refill_poison),
    .aes_req_valid(aes_req_valid),
    .aes_req_ready(1'b1),
    .aes_req_data(aes_req_data),
    .aes_req_id(aes_req_id),
    .aes_rsp_valid(1'b0),
    .aes_rsp_ready(aes_rsp_ready),
    .aes_rsp_data(128'd0),
    .aes_rsp_id(4'd0),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire [OUTPUTS-1:0] outputs = {
    irq, apb_pslverr, apb_pready,
    aes_rsp_ready, aes_req_valid,
    refill_poison, refill_last, refill_valid, refill_desc_ready,
    spill_done_err, spill_done_valid, spill_ready, spill_desc_ready,
    m_axi_rready, m_axi_arvalid, m_axi_bready, m_axi_wlast, m_axi_wvalid, m_axi_awvalid
  };

  string output_name [0:OUTPUTS-1];

  initial begin
    output_name[0] = "m_axi_awvalid";
    output_name[1] = "m_axi_wvalid";
    output_name[2] = "m_axi_wlast";
    output_name[3] = "m_axi_bready";
    output_name[4] = "m_axi_arvalid";
    output_name[5] = "m_axi_rready";
    output_name[6] = "spill_desc_ready";
    output_name[7] = "spill_ready";
    output_name[8] = "spill_done_valid";
    output_name[9] = "spill_done_err[0]";
    output_name[10] = "spill_done_err[1]";
    output_name[11] = "refill_desc_ready";
    output_name[12] = "refill_valid";
    output_name[13] = "refill_last";
    output_name[14] = "refill_poison";
    output_name[15] = "aes_req_valid";
    output_name[16] = "aes_rsp_ready";
    output_name[17] = "apb_pready";
    output_name[18] = "apb_pslverr";
    output_name[19] = "irq";
  end

  // Clocks
  // In shift mode the tester drives clk and pclk from one 10 ns clock.
  reg running = 1'b0;

  always begin
    wait (running);
    #(shift_mode ? SHIFT_HALF_NS : CLK_HALF_NS);
    clk = ~clk;
    if (shift_mode) begin
      pclk = clk;
    end
  end

  always begin
    wait (running && !shift_mode);
    #(PCLK_HALF_NS);
    pclk = ~pclk;
  end

  // Sampling at the falling edges of both clocks
  // Each output's first unknown sample in a phase is printed, and all are counted.
  reg [OUTPUTS-1:0] checked = {OUTPUTS{1'b0}};
  reg [OUTPUTS-1:0] reported = {OUTPUTS{1'b0}};
  integer phase_errors = 0;
  integer total_errors = 0;
  integer cycle = 0;
  integer samples = 0;
  integer index;

  task sample;
    input string edge_name;
    begin
      samples = samples + 1;
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (checked[index] && outputs[index] !== 1'b0 && outputs[index] !== 1'b1) begin
          if (!reported[index]) begin
            $display("fourstate: X on %0s (%b) at %.3f ns, %0s falling edge, clk cycle %0d after release",
                     output_name[index], outputs[index], $realtime, edge_name, cycle);
          end
          reported[index] = 1'b1;
          phase_errors = phase_errors + 1;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (|checked) begin
      sample("clk");
    end
  end

  always @(negedge pclk) begin
    if (|checked && !shift_mode) begin
      sample("pclk");
    end
  end

  // Print the outputs of one group
  task list_outputs;
    input [OUTPUTS-1:0] group;
    input string label;
    string names;
    begin
      names = "";
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (group[index]) begin
          names = {names, " ", output_name[index]};
        end
      end
      $display("fourstate:   %0s:%0s", label, names);
    end
  endtask

  // Apply one reset at its minimum length, then check the outputs
  integer phase = 0;

  task reset_and_check;
    input core;
    input apb;
    input [OUTPUTS-1:0] group;
    input string reason;
    begin
      phase = phase + 1;

      // Assert off the clock edges
      repeat (20) @(posedge clk);
      #(0.3 + 0.07 * phase);
      $display("fourstate: phase %0d: %0s%0s%0s asserted at %.3f ns for %.1f ns", phase,
               core ? "rst_n" : "", (core && apb) ? " and " : "", apb ? "apb_presetn" : "", $realtime, reset_ns);
      if (core) begin
        rst_n = 1'b0;
      end
      if (apb) begin
        apb_presetn = 1'b0;
      end
      #(reset_ns);
      rst_n = 1'b1;
      apb_presetn = 1'b1;

      // Check from the release on
      $display("fourstate: phase %0d: released at %.3f ns; checking at every clk and pclk falling edge for %0d clk cycles",
               phase, $realtime, WINDOW_CYCLES);
      list_outputs(group, "checked");
      if (group != ALL_OUTPUTS) begin
        list_outputs(ALL_OUTPUTS & ~group, "not checked");
        $display("fourstate:   reason: %0s", reason);
      end
      phase_errors = 0;
      reported = {OUTPUTS{1'b0}};
      samples = 0;
      cycle = 0;
      checked = group;
      while (cycle < WINDOW_CYCLES) begin
        @(posedge clk);
        cycle = cycle + 1;
        if (cycle % 100 == 0) begin
          $display("fourstate: phase %0d: clk cycle %0d of %0d, %0d samples, %0d unknown", phase, cycle,
                   WINDOW_CYCLES, samples, phase_errors);
        end
      end
      @(negedge clk);
      checked = {OUTPUTS{1'b0}};
      $display("fourstate: phase %0d: %0s, %0d unknown output samples", phase,
               phase_errors == 0 ? "pass" : "FAIL", phase_errors);
      if (reported != {OUTPUTS{1'b0}}) begin
        list_outputs(reported, "unknown");
      end
      total_errors = total_errors + phase_errors;
    end
  endtask

  // Shift mode: the chains load from scan_in, then every scan_out must be known
  integer shift_cycles = 0;
  integer check_cycles = 64;
  integer shift_errors = 0;
  integer chain;
  integer known;
  integer seed = 7;

  task shift_and_check;
    begin
      shift_mode = 1'b1;
      scan_en = 1'b1;
      $display("fourstate: shift mode, scan_en = 1, clk and pclk at %.1f ns, %0d shift cycles, then %0d checked",
               2.0 * SHIFT_HALF_NS, shift_cycles, check_cycles);
      for (cycle = 1; cycle <= shift_cycles + check_cycles; cycle = cycle + 1) begin
        @(negedge clk);
        scan_in = $random(seed);
        if (cycle > shift_cycles) begin
          for (chain = 0; chain < 16; chain = chain + 1) begin
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
              if (shift_errors < 10) begin
                $display("fourstate: X on scan_out[%0d] at shift cycle %0d", chain, cycle);
              end
              shift_errors = shift_errors + 1;
            end
          end
        end
        if (cycle % 200 == 0) begin
          known = 0;
          for (chain = 0; chain < 16; chain = chain + 1) begin
            if (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1) begin
              known = known + 1;
            end
          end
          $display("fourstate: shift cycle %0d, %0d of 16 scan outputs known", cycle, known);
        end
      end
      $display("fourstate: shift: %0s, %0d unknown scan_out samples in %0d cycles",
               shift_errors == 0 ? "pass" : "FAIL", shift_errors, check_cycles);
      total_errors = total_errors + shift_errors;
    end
  endtask

  // Sequences, each from an unknown start
  string sequence_name;
  string view;

  initial begin
    if (!$value$plusargs("sequence=%s", sequence_name)) begin
      sequence_name = "together";
    end
    if (!$value$plusargs("view=%s", view)) begin
      view = "rtl";
    end
    if ($value$plusargs("shift_cycles=%d", shift_cycles)) begin
    end
    if (!$value$plusargs("reset_ns=%f", reset_ns) || reset_ns <= 0.0) begin
      $display("fourstate: no reset length given (+reset_ns)");
      $display("FOURSTATE FAIL");
      $finish;
    end
    $display("fourstate: %0s, sequence %0s, every register and memory starts unknown", view, sequence_name);
    shift_mode = sequence_name == "shift";
    running = 1'b1;

    if (sequence_name == "together") begin
      reset_and_check(1'b1, 1'b1, ALL_OUTPUTS, "");
      reset_and_check(1'b1, 1'b0, ALL_OUTPUTS, "");
      reset_and_check(1'b0, 1'b1, ALL_OUTPUTS, "");
    end else if (sequence_name == "core_first") begin
      // The unreset pclk half may hold an access, which is performed on the registers once the core reset
      // ends, and the APB reset keeps the clk registers. ERR_STATUS.CMD, and irq with it, is then known only
      // after the next core reset.
      reset_and_check(1'b1, 1'b0, CORE_OUTPUTS,
                      "the pclk half of the APB bridge and the irq flop are reset by apb_presetn alone");
      reset_and_check(1'b0, 1'b1, ALL_OUTPUTS & ~IRQ_OUTPUT,
                      "an access left in the pclk half before its first reset may have set ERR_STATUS");
      reset_and_check(1'b1, 1'b0, ALL_OUTPUTS, "");
    end else if (sequence_name == "apb_first") begin
      reset_and_check(1'b0, 1'b1, APB_OUTPUTS,
                      "the clk domain, and ERR_STATUS behind irq, keep their state over an APB reset");
      reset_and_check(1'b1, 1'b0, ALL_OUTPUTS, "");
    end else if (sequence_name == "shift") begin
      if (shift_cycles <= 0) begin
        $display("fourstate: shift mode needs +shift_cycles, the length of the longest chain");
        total_errors = total_errors + 1;
      end else begin
        shift_and_check;
      end
    end else begin
      $display("fourstate: unknown sequence %0s", sequence_name);
      total_errors = total_errors + 1;
    end

    if (total_errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL (%0d unknown samples)", total_errors);
    end
    $finish;
  end

endmodule
