// Balingen-ESF top-level testbench

module esf_tb;
  import esf_tb_pkg::*;

  // Clocks and resets
  real  clk_period_ns = 0.9375;
  real  pclk_period_ns = 10.0;
  real  reset_min_ns = 80.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.9375;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at an odd phase and drifts against clk
  initial begin : apb_clock
    #3.3;
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Design ports
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         spill_desc_valid;
  logic         spill_desc_ready;
  logic [24:0]  spill_desc_seg;
  logic         spill_valid;
  logic         spill_ready;
  logic [127:0] spill_data;
  logic         spill_first;
  logic         spill_last;
  logic         spill_done_valid;
  logic         spill_done_ready;
  logic [24:0]  spill_done_seg;
  logic [1:0]   spill_done_err;
  logic         refill_desc_valid;
  logic         refill_desc_ready;
  logic [24:0]  refill_desc_seg;
  logic         refill_valid;
  logic         refill_ready;
  logic [127:0] refill_data;
  logic         refill_last;
  logic [24:0]  refill_seg;
  logic         refill_poison;
  logic         aes_req_valid;
  logic         aes_req_ready;
  logic [127:0] aes_req_data;
  logic [3:0]   aes_req_id;
  logic         aes_rsp_valid;
  logic         aes_rsp_ready;
  logic [127:0] aes_rsp_data;
  logic [3:0]   aes_rsp_id;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [15:0]  scan_out;

  esf dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .apb_presetn      (apb_presetn),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_awid       (m_axi_awid),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awsize     (m_axi_awsize),
    .m_axi_awburst    (m_axi_awburst),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_bid        (m_axi_bid),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .spill_desc_valid (spill_desc_valid),
    .spill_desc_ready (spill_desc_ready),
    .spill_desc_seg   (spill_desc_seg),
    .spill_valid      (spill_valid),
    .spill_ready      (spill_ready),
    .spill_data       (spill_data),
    .spill_first      (spill_first),
    .spill_last       (spill_last),
    .spill_done_valid (spill_done_valid),
    .spill_done_ready (spill_done_ready),
    .spill_done_seg   (spill_done_seg),
    .spill_done_err   (spill_done_err),
    .refill_desc_valid(refill_desc_valid),
    .refill_desc_ready(refill_desc_ready),
    .refill_desc_seg  (refill_desc_seg),
    .refill_valid     (refill_valid),
    .refill_ready     (refill_ready),
    .refill_data      (refill_data),
    .refill_last      (refill_last),
    .refill_seg       (refill_seg),
    .refill_poison    (refill_poison),
    .aes_req_valid    (aes_req_valid),
    .aes_req_ready    (aes_req_ready),
    .aes_req_data     (aes_req_data),
    .aes_req_id       (aes_req_id),
    .aes_rsp_valid    (aes_rsp_valid),
    .aes_rsp_ready    (aes_rsp_ready),
    .aes_rsp_data     (aes_rsp_data),
    .aes_rsp_id       (aes_rsp_id),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  // Peers
  esf_tb_aes_engine u_aes (
    .clk      (clk),
    .rst_n    (rst_n),
    .req_valid(aes_req_valid),
    .req_ready(aes_req_ready),
    .req_data (aes_req_data),
    .req_id   (aes_req_id),
    .rsp_valid(aes_rsp_valid),
    .rsp_ready(aes_rsp_ready),
    .rsp_data (aes_rsp_data),
    .rsp_id   (aes_rsp_id)
  );

  esf_tb_axi_memory u_mem (
    .clk    (clk),
    .rst_n  (rst_n),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awid   (m_axi_awid),
    .awaddr (m_axi_awaddr),
    .awlen  (m_axi_awlen),
    .awsize (m_axi_awsize),
    .awburst(m_axi_awburst),
    .wvalid (m_axi_wvalid),
    .wready (m_axi_wready),
    .wdata  (m_axi_wdata),
    .wstrb  (m_axi_wstrb),
    .wlast  (m_axi_wlast),
    .bvalid (m_axi_bvalid),
    .bready (m_axi_bready),
    .bid    (m_axi_bid),
    .bresp  (m_axi_bresp),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .arid   (m_axi_arid),
    .araddr (m_axi_araddr),
    .arlen  (m_axi_arlen),
    .arsize (m_axi_arsize),
    .arburst(m_axi_arburst),
    .rvalid (m_axi_rvalid),
    .rready (m_axi_rready),
    .rid    (m_axi_rid),
    .rdata  (m_axi_rdata),
    .rresp  (m_axi_rresp),
    .rlast  (m_axi_rlast)
  );

  esf_tb_compute u_compute (
    .clk              (clk),
    .rst_n            (rst_n),
    .spill_desc_valid (spill_desc_valid),
    .spill_desc_ready (spill_desc_ready),
    .spill_desc_seg   (spill_desc_seg),
    .spill_valid      (spill_valid),
    .spill_ready      (spill_ready),
    .spill_data       (spill_data),
    .spill_first      (spill_first),
    .spill_last       (spill_last),
    .spill_done_valid (spill_done_valid),
    .spill_done_ready (spill_done_ready),
    .refill_desc_valid(refill_desc_valid),
    .refill_desc_ready(refill_desc_ready),
    .refill_desc_seg  (refill_desc_seg),
    .refill_valid     (refill_valid),
    .refill_ready     (refill_ready)
  );

  esf_tb_apb_master u_apb (
    .pclk   (pclk),
    .presetn(apb_presetn),
    .paddr  (apb_paddr),
    .psel   (apb_psel),
    .penable(apb_penable),
    .pwrite (apb_pwrite),
    .pwdata (apb_pwdata),
    .pstrb  (apb_pstrb),
    .prdata (apb_prdata),
    .pready (apb_pready),
    .pslverr(apb_pslverr)
  );

  // Cycles from the KEY response to the rise of the descriptor readies
  localparam int unsigned KEY_READY_CYCLES = 396;

  // Spill beats taken while AW and W are held not ready
  localparam int unsigned STALL_SPILL_BEATS = 385;

  localparam int READS_UNKNOWN = -1;
  localparam int READS_PREDICT = -2;

  typedef struct {
    int unsigned   serial;
    logic [24:0]   seg;
    int unsigned   length;
    spill_expect_t force_expect;
  } spill_item_t;

  typedef struct {
    int unsigned   serial;
    logic [24:0]   seg;
    int unsigned   length;
    spill_expect_t outcome;
    int unsigned   version;
    int unsigned   accept_cycle;
    int unsigned   data_bursts;
    int unsigned   tag_writes;
  } spill_record_t;

  typedef struct {
    logic [24:0]    seg;
    refill_expect_t force_expect;
    int             force_reads;
  } refill_item_t;

  typedef struct {
    logic [24:0]    seg;
    refill_expect_t outcome;
    bit             forced;
    int unsigned    serial;
    int unsigned    version;
    bit             version_known;
    int             reads;
    int unsigned    beat;
    int unsigned    accept_cycle;
    bit             reported;
  } refill_record_t;

  // Last spill of a segment that wrote its data
  typedef struct {
    int unsigned serial;
    int unsigned version;
    int unsigned generation;
  } stored_t;

  // Work offered and in flight
  int unsigned    next_serial = 1;
  spill_item_t    spill_waiting [$];
  spill_record_t  spill_flight [$];
  refill_item_t   refill_waiting [$];
  refill_record_t refill_flight [$];

  // Working copies in the datapath, and what software wrote to the shadows
  logic [127:0]  work_key = 128'h0;
  logic [1407:0] work_round_keys;
  logic [127:0]  work_hash_key = 128'h0;
  logic [31:0]   work_epoch = 32'h0;
  logic [2:0]    work_channel = 3'h0;
  logic [39:0]   work_seg_base = 40'h0;
  logic [39:0]   work_tag_base = 40'h0;
  logic [39:0]   work_ctr_base = 40'h0;
  logic [31:0]   shadow_epoch = 32'h0;
  logic [2:0]    shadow_channel = 3'h0;
  logic [39:0]   shadow_seg_base = 40'h0;
  logic [39:0]   shadow_tag_base = 40'h0;
  logic [39:0]   shadow_ctr_base = 40'h0;
  int unsigned   replay_max = 3;
  int unsigned   generation = 0;

  // Counters: value after the accepted spills, and after the completed ones
  int unsigned ctr_pred [int unsigned];
  int unsigned ctr_done [int unsigned];
  bit          ctr_uncertain [int unsigned];
  stored_t     stored [int unsigned];
  bit          stored_uncertain [int unsigned];
  bit          write_fault_seg [int unsigned];

  // Reads of each segment, counted in whole reads (eight bursts and the tag)
  int unsigned expected_reads [int unsigned];
  int unsigned tag_reads [int unsigned];
  int unsigned data_reads [int unsigned];
  int unsigned read_step [int unsigned];
  bit          reads_unknown [int unsigned];

  // IVs whose ciphertext reached memory under the current engine key
  bit iv_written [logic [95:0]];

  // Error and command state
  int unsigned blocked_state = 0;
  logic [6:0]  err_model = 7'h0;
  logic [6:0]  err_loose = 7'h0;
  logic [24:0] err_seg_model = 25'h0;
  bit          fence_required = 1'b1;
  bit          key_loading = 1'b0;
  bit          descriptors_refused = 1'b1;

  // Measurements
  int unsigned completion_cycle [$];
  bit          completion_spill [$];
  int unsigned spill_done_count = 0;
  int unsigned refill_done_count = 0;
  int unsigned counter_outstanding = 0;
  int unsigned counter_outstanding_max = 0;
  int unsigned w_beats_open = 0;
  int unsigned aes_key_requests = 0;
  int unsigned key_request_cycle = 0;
  int unsigned key_end_cycle = 0;
  bit          key_end_seen = 1'b0;
  int unsigned fill_count [logic [39:0]];
  int unsigned spill_beats_taken = 0;
  int unsigned spill_aes_requests = 0;
  int unsigned key_response_cycle = 0;
  int unsigned key_ready_cycle = 0;
  bit          key_ready_armed = 1'b0;
  bit          key_ready_seen = 1'b0;
  logic [39:0] eviction_expected = 40'h0;
  bit          eviction_armed = 1'b0;

  // Completions and counter-line traffic as seen at the ports
  typedef struct {
    logic [24:0] seg;
    logic [1:0]  code;
    int unsigned cycle;
  } done_entry_t;
  done_entry_t done_log [$];
  logic [39:0] fill_order [$];
  int unsigned fill_request_cycle [logic [39:0]];
  int unsigned fill_answer_cycle [logic [39:0]];
  int unsigned fill_answers = 0;

  // Segments whose counter line failed its write-back while a spill of theirs was in flight
  bit          commit_lost [int unsigned];

  // Addresses of a segment under the working copies
  function automatic logic [39:0] seg_address(input logic [24:0] seg, input int unsigned block);
    return work_seg_base + {4'h0, seg, 11'h0} + 40'(16 * block);
  endfunction

  function automatic logic [39:0] tag_address(input logic [24:0] seg);
    return work_tag_base + {11'h0, seg, 4'h0};
  endfunction

  function automatic logic [39:0] ctr_address(input logic [24:0] seg);
    return work_ctr_base + {13'h0, seg[24:2], 4'h0};
  endfunction

  // Stored counter of a segment, read from memory at first use after an invalidation
  function automatic int unsigned counter_now(input logic [24:0] seg);
    if (!ctr_pred.exists(seg)) begin
      logic [127:0] line;
      line = u_mem.peek(ctr_address(seg));
      ctr_pred[seg] = line[32 * seg[1:0] +: 32];
      ctr_done[seg] = line[32 * seg[1:0] +: 32];
    end
    return ctr_pred[seg];
  endfunction

  function automatic void invalidate_counters();
    ctr_pred.delete();
    ctr_done.delete();
    ctr_uncertain.delete();
    stored_uncertain.delete();
    commit_lost.delete();
  endfunction

  // Load the working copies as KEY_LOAD does
  function automatic void load_working_copies();
    work_key = u_aes.key;
    work_round_keys = aes_expand(work_key);
    work_hash_key = aes_encrypt(work_round_keys, 128'h0);
    work_epoch = shadow_epoch;
    work_channel = shadow_channel;
    work_seg_base = shadow_seg_base;
    work_tag_base = shadow_tag_base;
    work_ctr_base = shadow_ctr_base;
    generation++;
    invalidate_counters();
    blocked_state = 0;
  endfunction

  // Keystream block of a segment under the working copies
  function automatic logic [127:0] keystream(input logic [24:0] seg, input logic [31:0] version, input int unsigned block);
    return aes_encrypt(work_round_keys, iv_block(work_epoch, work_channel, seg, version, 32'(block + 2)));
  endfunction

  // Compare a spilled segment in memory with the reference
  function automatic void check_spill_memory(input spill_record_t record);
    logic [127:0] cipher [128];
    logic [127:0] tag;
    logic [127:0] ghash;
    logic [127:0] seen;
    int unsigned  wrong = 0;
    for (int i = 0; i < 128; i++) begin
      cipher[i] = spill_beat(record.serial, i) ^ keystream(record.seg, record.version, i);
      seen = u_mem.peek(seg_address(record.seg, i));
      if (seen !== cipher[i]) begin
        if (wrong == 0)
          fail($sformatf("seg %h version %h block %0d at %h: memory %h, expected %h", record.seg, record.version, i,
                         seg_address(record.seg, i), seen, cipher[i]));
        wrong++;
      end
    end
    if (wrong > 1) fail($sformatf("seg %h: %0d of 128 ciphertext blocks wrong in memory", record.seg, wrong));
    tag = segment_tag(work_round_keys, work_hash_key, work_epoch, work_channel, record.seg, record.version, cipher, ghash);
    seen = u_mem.peek(tag_address(record.seg));
    if (seen !== tag)
      fail($sformatf("seg %h version %h tag at %h: memory %h, expected %h", record.seg, record.version,
                     tag_address(record.seg), seen, tag));
  endfunction

  // Write a segment into memory as a spill of the given version would, and its counter
  function automatic void preload_segment(input logic [24:0] seg, input logic [31:0] version, input int unsigned serial);
    logic [127:0] cipher [128];
    logic [127:0] ghash;
    logic [127:0] line;
    for (int i = 0; i < 128; i++) begin
      cipher[i] = spill_beat(serial, i) ^ keystream(seg, version, i);
      u_mem.poke(seg_address(seg, i), cipher[i]);
    end
    u_mem.poke(tag_address(seg), segment_tag(work_round_keys, work_hash_key, work_epoch, work_channel, seg, version, cipher, ghash));
    preload_counter(seg, version);
    stored[seg] = '{serial, version, generation};
  endfunction

  // Set one counter in memory; its line must not be cached
  function automatic void preload_counter(input logic [24:0] seg, input logic [31:0] version);
    logic [127:0] line;
    line = u_mem.peek(ctr_address(seg));
    line[32 * seg[1:0] +: 32] = version;
    u_mem.poke(ctr_address(seg), line);
    for (int w = 0; w < 4; w++) begin
      ctr_pred.delete({seg[24:2], w[1:0]});
      ctr_done.delete({seg[24:2], w[1:0]});
    end
  endfunction

  // Check the bench's AES and GHASH against typed-in and generated vectors
  logic [127:0] aes_vectors [0:23];
  logic [127:0] gfmul_vectors [0:47];
  logic [127:0] gcm_vectors [0:63];
  logic [127:0] segment_vectors [0:1055];

  function automatic bit vectors_read(input string name, input logic [127:0] last_word);
    if (last_word === 128'h5EE5_5EE5_5EE5_5EE5_5EE5_5EE5_5EE5_5EE5) begin
      fail($sformatf("test vectors %s not read", name));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void self_test();
    logic [1407:0] round_keys;
    logic [127:0]  hash_key;
    logic [127:0]  value;
    logic [127:0]  mask;
    logic [127:0]  cipher [128];
    logic [127:0]  ghash;
    int unsigned   checks = 0;

    // FIPS-197 appendix C.1
    round_keys = aes_expand(be(128'h000102030405060708090a0b0c0d0e0f));
    if (aes_encrypt(round_keys, be(128'h00112233445566778899aabbccddeeff)) !== be(128'h69c4e0d86a7b0430d8cdb78070b4c55a))
      fail("bench AES fails FIPS-197 appendix C.1");

    // GCM test case 2 (The Galois/Counter Mode of Operation, appendix B)
    round_keys = aes_expand(128'h0);
    hash_key = aes_encrypt(round_keys, 128'h0);
    if (hash_key !== be(128'h66e94bd4ef8a2c3b884cfa59ca342b2e)) fail("bench AES: H of GCM test case 2");
    mask = aes_encrypt(round_keys, be(128'h00000000000000000000000000000001));
    if (mask !== be(128'h58e2fccefa7e3061367f1d57a4e7455a)) fail("bench AES: E(K,Y0) of GCM test case 2");
    value = aes_encrypt(round_keys, be(128'h00000000000000000000000000000002));
    if (value !== be(128'h0388dace60b6a392f328c2b971b2fe78)) fail("bench AES: C of GCM test case 2");
    value = gf_mult(value, hash_key);
    if (value !== be(128'h5e2ec746917062882c85b0685353deb7)) fail("bench GHASH: X1 of GCM test case 2");
    value = gf_mult(value ^ be(128'h00000000000000000000000000000080), hash_key);
    if (value !== be(128'hf38cbb1ad69223dcc3457ae5b6b0f885)) fail("bench GHASH: GHASH(H,A,C) of GCM test case 2");
    if ((value ^ mask) !== be(128'hab6e47d42cec13bdf53a67b21257bddf)) fail("bench GCM: T of GCM test case 2");

    // Generated vectors in tests/cases
    foreach (aes_vectors[i]) aes_vectors[i] = 128'h5EE5_5EE5_5EE5_5EE5_5EE5_5EE5_5EE5_5EE5;
    foreach (gfmul_vectors[i]) gfmul_vectors[i] = 128'h5EE5_5EE5_5EE5_5EE5_5EE5_5EE5_5EE5_5EE5;
    foreach (gcm_vectors[i]) gcm_vectors[i] = 128'h5EE5_5EE5_5EE5_5EE5_5EE5_5EE5_5EE5_5EE5;
    foreach (segment_vectors[i]) segment_vectors[i] = 128'h5EE5_5EE5_5EE5_5EE5_5EE5_5EE5_5EE5_5EE5;
    $readmemh("tests/cases/aes128_kat.hex", aes_vectors);
    $readmemh("tests/cases/gfmul_kat.hex", gfmul_vectors);
    $readmemh("tests/cases/gcm_kat.hex", gcm_vectors);
    $readmemh("tests/cases/segments.hex", segment_vectors);

    if (vectors_read("aes128_kat.hex", aes_vectors[23])) begin
      for (int r = 0; r < 8; r++) begin
        checks++;
        if (aes_encrypt(aes_expand(aes_vectors[3 * r]), aes_vectors[3 * r + 1]) !== aes_vectors[3 * r + 2])
          fail($sformatf("bench AES fails aes128_kat.hex record %0d", r));
      end
    end

    if (vectors_read("gfmul_kat.hex", gfmul_vectors[47])) begin
      for (int r = 0; r < 16; r++) begin
        checks++;
        if (gf_mult(gfmul_vectors[3 * r], gfmul_vectors[3 * r + 1]) !== gfmul_vectors[3 * r + 2])
          fail($sformatf("bench GF multiply fails gfmul_kat.hex record %0d", r));
      end
    end

    if (vectors_read("gcm_kat.hex", gcm_vectors[63])) begin
      for (int r = 0; r < 4; r++) begin
        int unsigned base;
        base = 16 * r;
        checks++;
        round_keys = aes_expand(gcm_vectors[base]);
        hash_key = aes_encrypt(round_keys, 128'h0);
        if (hash_key !== gcm_vectors[base + 1]) fail($sformatf("bench AES: H of gcm_kat.hex record %0d", r));
        mask = aes_encrypt(round_keys, gcm_vectors[base + 2]);
        if (mask !== gcm_vectors[base + 3]) fail($sformatf("bench AES: E_K(J0) of gcm_kat.hex record %0d", r));
        value = 128'h0;
        for (int j = 0; j < int'(gcm_vectors[base + 4]); j++) value = gf_mult(value ^ gcm_vectors[base + 5 + j], hash_key);
        if (value !== gcm_vectors[base + 13]) fail($sformatf("bench GHASH fails gcm_kat.hex record %0d", r));
        if ((value ^ mask) !== gcm_vectors[base + 14]) fail($sformatf("bench tag fails gcm_kat.hex record %0d", r));
      end
    end

    if (vectors_read("segments.hex", segment_vectors[1055])) begin
      for (int r = 0; r < 4; r++) begin
        int unsigned  base;
        logic [127:0] params;
        logic [31:0]  epoch;
        logic [31:0]  version;
        logic [24:0]  seg;
        logic [2:0]   channel;
        base = 264 * r;
        params = segment_vectors[base + 2];
        epoch = params[31:0];
        version = params[63:32];
        seg = params[88:64];
        channel = params[98:96];
        checks++;
        round_keys = aes_expand(segment_vectors[base]);
        hash_key = aes_encrypt(round_keys, 128'h0);
        if (hash_key !== segment_vectors[base + 1]) fail($sformatf("bench AES: H of segments.hex record %0d", r));
        if (iv_block(epoch, channel, seg, version, 32'h0) !== segment_vectors[base + 260])
          fail($sformatf("bench A block differs in segments.hex record %0d", r));
        if (length_block() !== segment_vectors[base + 261]) fail($sformatf("bench L block differs in segments.hex record %0d", r));
        for (int i = 0; i < 128; i++) begin
          cipher[i] = segment_vectors[base + 3 + i] ^ aes_encrypt(round_keys, iv_block(epoch, channel, seg, version, 32'(i + 2)));
          if (cipher[i] !== segment_vectors[base + 131 + i])
            fail($sformatf("bench ciphertext block %0d differs in segments.hex record %0d", i, r));
        end
        value = segment_tag(round_keys, hash_key, epoch, channel, seg, version, cipher, ghash);
        if (ghash !== segment_vectors[base + 263]) fail($sformatf("bench GHASH differs in segments.hex record %0d", r));
        if (value !== segment_vectors[base + 259]) fail($sformatf("bench tag differs in segments.hex record %0d", r));
      end
    end
    note($sformatf("bench AES and GHASH agree with FIPS-197 C.1, GCM test case 2 and %0d generated records", checks));
  endfunction

  // Bench state after a core reset: everything in flight is lost
  function automatic void core_reset_state();
    spill_waiting.delete();
    spill_flight.delete();
    refill_waiting.delete();
    refill_flight.delete();
    generation++;
    invalidate_counters();
    blocked_state = 0;
    err_model = 7'h0;
    err_loose = 7'h0;
    err_seg_model = 25'h0;
    replay_max = 3;
    shadow_epoch = 32'h0;
    shadow_channel = 3'h0;
    shadow_seg_base = 40'h0;
    shadow_tag_base = 40'h0;
    shadow_ctr_base = 40'h0;
    key_loading = 1'b0;
    fence_required = 1'b1;
    descriptors_refused = 1'b1;
    expected_reads.delete();
    tag_reads.delete();
    data_reads.delete();
    read_step.delete();
    reads_unknown.delete();
    counter_outstanding = 0;
    fill_order.delete();
    w_beats_open = 0;
    key_ready_armed = 1'b0;
    key_ready_seen = 1'b0;
    u_mem.quiet = 1'b0;
  endfunction

  // A spill whose commit fails may or may not have written its data when it learns of the failure
  function automatic bit writes_memory(input spill_expect_t outcome);
    return outcome == SPILL_OK || outcome == SPILL_WRITE_ERROR || outcome == SPILL_OK_OR_REFUSED || outcome == SPILL_COMMIT_ERROR;
  endfunction

  // A descriptor taken after KEY_LOAD shows that the key load has ended
  function automatic void key_load_over();
    if (key_loading) begin
      key_loading = 1'b0;
      u_mem.quiet = 1'b0;
    end
  endfunction

  // Descriptor accepted: predict its outcome from the state left by every older descriptor
  function automatic void accept_spill();
    spill_item_t   item;
    spill_record_t record;
    int unsigned   stored_value;
    if (spill_waiting.size() == 0) begin
      fail("spill descriptor accepted while the bench offers none");
      return;
    end
    item = spill_waiting.pop_front();
    if (spill_desc_seg !== item.seg) fail($sformatf("spill descriptor seg %h accepted, offered %h", spill_desc_seg, item.seg));
    if (descriptors_refused) fail($sformatf("spill descriptor seg %h accepted while descriptors must be refused", item.seg));
    key_load_over();
    stored_value = counter_now(item.seg);
    record = '{item.serial, item.seg, item.length, SPILL_OK, stored_value + 1, cycle, 0, 0};
    if (item.force_expect != SPILL_PREDICT) record.outcome = item.force_expect;
    else if (blocked_state == 2) record.outcome = SPILL_REFUSED;
    else if (stored_value == 32'hFFFF_FFFF) record.outcome = SPILL_WRAP;
    else if (item.length != 128) record.outcome = SPILL_FRAME;
    else if (write_fault_seg.exists(item.seg)) record.outcome = SPILL_WRITE_ERROR;
    else if (blocked_state == 1) record.outcome = SPILL_OK_OR_REFUSED;
    case (record.outcome)
      SPILL_OK: begin
        ctr_pred[item.seg] = stored_value + 1;
        stored[item.seg] = '{item.serial, stored_value + 1, generation};
      end
      SPILL_WRITE_ERROR: begin
        ctr_pred[item.seg] = stored_value + 1;
        stored.delete(item.seg);
      end
      SPILL_COMMIT_ERROR: begin
        ctr_pred[item.seg] = stored_value + 1;
        ctr_uncertain[item.seg] = 1'b1;
        stored.delete(item.seg);
      end
      SPILL_OK_OR_REFUSED: begin
        ctr_pred[item.seg] = stored_value + 1;
        ctr_uncertain[item.seg] = 1'b1;
        stored[item.seg] = '{item.serial, stored_value + 1, generation};
        stored_uncertain[item.seg] = 1'b1;
      end
      default: ;
    endcase
    spill_flight.push_back(record);
  endfunction

  function automatic void accept_refill();
    refill_item_t   item;
    refill_record_t record;
    int unsigned    stored_value;
    if (refill_waiting.size() == 0) begin
      fail("refill descriptor accepted while the bench offers none");
      return;
    end
    item = refill_waiting.pop_front();
    if (refill_desc_seg !== item.seg) fail($sformatf("refill descriptor seg %h accepted, offered %h", refill_desc_seg, item.seg));
    if (descriptors_refused) fail($sformatf("refill descriptor seg %h accepted while descriptors must be refused", item.seg));
    key_load_over();
    stored_value = counter_now(item.seg);
    record = '{item.seg, REFILL_POISON, 1'b0, 0, stored_value, 1'b1, 1 + replay_max, 0, cycle, 1'b0};
    if (stored.exists(item.seg)) record.serial = stored[item.seg].serial;
    if (ctr_uncertain.exists(item.seg) || stored_uncertain.exists(item.seg)) begin
      record.outcome = REFILL_EITHER;
      record.version_known = 1'b0;
      record.reads = READS_UNKNOWN;
    end
    else if (stored.exists(item.seg) && stored[item.seg].generation == generation && stored[item.seg].version == stored_value) begin
      record.outcome = REFILL_DATA;
      record.reads = 1;
    end
    if (item.force_expect != REFILL_PREDICT) begin
      record.outcome = item.force_expect;
      record.forced = 1'b1;
    end
    if (item.force_reads != READS_PREDICT) record.reads = item.force_reads;
    if (record.reads == READS_UNKNOWN) reads_unknown[item.seg] = 1'b1;
    else begin
      if (!expected_reads.exists(item.seg)) expected_reads[item.seg] = 0;
      expected_reads[item.seg] += record.reads;
    end
    refill_flight.push_back(record);
  endfunction

  // AES request: IV fields, counter, and reuse
  function automatic void check_aes_request();
    logic [127:0] block;
    logic [31:0]  epoch;
    logic [3:0]   pad;
    logic [2:0]   channel;
    logic [24:0]  seg;
    logic [31:0]  version;
    logic [31:0]  counter;
    bit           found;
    block = swap16(aes_req_data);
    {epoch, pad, channel, seg, version, counter} = block;
    if (fence_required && aes_req_id != AES_FENCE)
      fail($sformatf("AES request id %0d before the FENCE response after a core reset", aes_req_id));
    case (aes_req_id)
      AES_FENCE: begin
        if (aes_req_data !== 128'h0) fail("FENCE request data is not 0");
      end
      AES_KEY: begin
        if (aes_req_data !== 128'h0) fail("KEY request data is not 0");
        if (!key_loading) fail("KEY request outside a key load");
        aes_key_requests++;
        key_request_cycle = cycle;
        key_end_seen = 1'b0;
      end
      AES_SPILL_KS, AES_SPILL_MASK, AES_REFILL_KS, AES_REFILL_MASK: begin
        if (epoch !== work_epoch || channel !== work_channel || pad !== 4'h0)
          fail($sformatf("AES request id %0d IV epoch %h channel %0d pad %h, expected epoch %h channel %0d",
                         aes_req_id, epoch, channel, pad, work_epoch, work_channel));
        if ((aes_req_id == AES_SPILL_MASK || aes_req_id == AES_REFILL_MASK) && counter !== 32'd1)
          fail($sformatf("tag mask request id %0d with counter %0d, expected 1", aes_req_id, counter));
        if ((aes_req_id == AES_SPILL_KS || aes_req_id == AES_REFILL_KS) && (counter < 2 || counter > 129))
          fail($sformatf("keystream request id %0d with counter %0d, expected 2 to 129", aes_req_id, counter));
        found = 1'b0;
        if (aes_req_id == AES_SPILL_KS || aes_req_id == AES_SPILL_MASK) begin
          foreach (spill_flight[i]) begin
            if (spill_flight[i].seg == seg && (spill_flight[i].version == version || ctr_uncertain.exists(seg)) &&
                spill_flight[i].outcome != SPILL_WRAP && spill_flight[i].outcome != SPILL_REFUSED) found = 1'b1;
          end
          if (!found) fail($sformatf("spill AES request id %0d for seg %h version %h, which no spill in flight uses",
                                     aes_req_id, seg, version));
          if (aes_req_id == AES_SPILL_MASK && iv_written.exists(block[127:32]))
            fail($sformatf("IV reused under one engine key: epoch %h channel %0d seg %h version %h", epoch, channel, seg, version));
        end
        else begin
          foreach (refill_flight[i]) begin
            if (refill_flight[i].seg == seg && (refill_flight[i].version == version || !refill_flight[i].version_known)) found = 1'b1;
          end
          if (!found) fail($sformatf("refill AES request id %0d for seg %h version %h, which no refill in flight uses",
                                     aes_req_id, seg, version));
        end
      end
      default: fail($sformatf("AES request with unassigned id %0d", aes_req_id));
    endcase
  endfunction

  // Oldest spill in flight of a segment
  function automatic int oldest_spill(input logic [24:0] seg);
    foreach (spill_flight[i]) if (spill_flight[i].seg == seg) return i;
    return -1;
  endfunction

  function automatic int oldest_refill(input logic [24:0] seg);
    foreach (refill_flight[i]) if (refill_flight[i].seg == seg) return i;
    return -1;
  endfunction

  // Write address: segment bursts in address order, then the tag
  function automatic void check_write_address();
    logic [39:0] offset;
    logic [24:0] seg;
    int          index;
    if (m_axi_awid == 4'd1) begin
      offset = m_axi_awaddr - work_ctr_base;
      if (offset[39:27] != 0 || m_axi_awlen != 8'd0)
        fail($sformatf("eviction at %h length %0d outside the counter lines", m_axi_awaddr, m_axi_awlen + 1));
      if (eviction_armed && m_axi_awaddr !== eviction_expected)
        fail($sformatf("eviction of the line at %h, expected the least recently used line at %h", m_axi_awaddr, eviction_expected));
      eviction_armed = 1'b0;
      counter_outstanding++;
      if (counter_outstanding > counter_outstanding_max) counter_outstanding_max = counter_outstanding;
      return;
    end
    if (m_axi_awid != 4'd0) return;
    if (m_axi_awlen == 8'd15) begin
      offset = m_axi_awaddr - work_seg_base;
      seg = offset[35:11];
      if (offset[39:36] != 0 || offset[7:0] != 0) begin
        fail($sformatf("data burst at %h outside the segments", m_axi_awaddr));
        return;
      end
      index = oldest_spill(seg);
      if (index < 0 || !writes_memory(spill_flight[index].outcome)) begin
        fail($sformatf("data burst at %h for seg %h, which no spill in flight writes", m_axi_awaddr, seg));
        return;
      end
      if (spill_flight[index].data_bursts != offset[10:8] || spill_flight[index].tag_writes != 0)
        fail($sformatf("seg %h wrote burst %0d after %0d bursts and %0d tags", seg, offset[10:8],
                       spill_flight[index].data_bursts, spill_flight[index].tag_writes));
      spill_flight[index].data_bursts++;
    end
    else if (m_axi_awlen == 8'd0) begin
      offset = m_axi_awaddr - work_tag_base;
      seg = offset[28:4];
      if (offset[39:29] != 0) begin
        fail($sformatf("tag write at %h outside the tags", m_axi_awaddr));
        return;
      end
      index = oldest_spill(seg);
      if (index < 0 || !writes_memory(spill_flight[index].outcome)) begin
        fail($sformatf("tag write at %h for seg %h, which no spill in flight writes", m_axi_awaddr, seg));
        return;
      end
      if (spill_flight[index].data_bursts != 8 || spill_flight[index].tag_writes != 0)
        fail($sformatf("seg %h wrote its tag after %0d bursts", seg, spill_flight[index].data_bursts));
      spill_flight[index].tag_writes++;
    end
  endfunction

  // Read address: refill bursts in address order, then the tag
  function automatic void check_read_address();
    logic [39:0] offset;
    logic [24:0] seg;
    int unsigned step;
    if (m_axi_arid == 4'd1) begin
      offset = m_axi_araddr - work_ctr_base;
      if (offset[39:27] != 0 || m_axi_arlen != 8'd0)
        fail($sformatf("fill at %h length %0d outside the counter lines", m_axi_araddr, m_axi_arlen + 1));
      fill_count[m_axi_araddr] = (fill_count.exists(m_axi_araddr) ? fill_count[m_axi_araddr] : 0) + 1;
      fill_request_cycle[m_axi_araddr] = cycle;
      fill_order.push_back(m_axi_araddr);
      counter_outstanding++;
      if (counter_outstanding > counter_outstanding_max) counter_outstanding_max = counter_outstanding;
      return;
    end
    if (m_axi_arid != 4'd0) return;
    if (m_axi_arlen == 8'd15) begin
      offset = m_axi_araddr - work_seg_base;
      seg = offset[35:11];
      if (offset[39:36] != 0 || offset[7:0] != 0) begin
        fail($sformatf("data read at %h outside the segments", m_axi_araddr));
        return;
      end
    end
    else begin
      offset = m_axi_araddr - work_tag_base;
      seg = offset[28:4];
      if (offset[39:29] != 0) begin
        fail($sformatf("tag read at %h outside the tags", m_axi_araddr));
        return;
      end
    end
    if (oldest_refill(seg) < 0) begin
      fail($sformatf("read at %h of seg %h, which no refill in flight reads", m_axi_araddr, seg));
      return;
    end
    step = read_step.exists(seg) ? read_step[seg] : 0;
    if (m_axi_arlen == 8'd15) begin
      if (offset[10:8] != step) fail($sformatf("seg %h read burst %0d where burst %0d was due", seg, offset[10:8], step));
      read_step[seg] = step + 1;
      data_reads[seg] = (data_reads.exists(seg) ? data_reads[seg] : 0) + 1;
    end
    else begin
      if (step != 8) fail($sformatf("seg %h read its tag after %0d bursts", seg, step));
      read_step[seg] = 0;
      tag_reads[seg] = (tag_reads.exists(seg) ? tag_reads[seg] : 0) + 1;
    end
  endfunction

  // A counter error: spills may now be refused, and a refill that waited on a fill may be poisoned
  function automatic void counter_error(input bit fill);
    if (blocked_state == 0) blocked_state = 1;
    err_loose[ERR_SPILL_AXI] = 1'b1;
    foreach (spill_flight[i]) begin
      if (spill_flight[i].outcome == SPILL_OK) begin
        spill_flight[i].outcome = SPILL_OK_OR_REFUSED;
        ctr_uncertain[spill_flight[i].seg] = 1'b1;
        stored_uncertain[spill_flight[i].seg] = 1'b1;
      end
    end
    if (fill) begin
      foreach (refill_flight[i]) begin
        if (!refill_flight[i].forced && refill_flight[i].beat == 0) begin
          refill_flight[i].outcome = REFILL_EITHER;
          if (refill_flight[i].reads != READS_UNKNOWN) expected_reads[refill_flight[i].seg] -= refill_flight[i].reads;
          refill_flight[i].reads = READS_UNKNOWN;
          reads_unknown[refill_flight[i].seg] = 1'b1;
        end
      end
    end
  endfunction

  // Eviction data: each counter is the value after the completed spills, or one more while a spill commits
  function automatic void check_write_record(input write_record_t record);
    logic [39:0] offset;
    logic [22:0] line;
    logic [24:0] seg;
    logic [31:0] seen;
    logic [31:0] old_value;
    int          index;
    if (record.id != 4'd1) return;
    offset = record.address - work_ctr_base;
    line = offset[26:4];
    for (int w = 0; w < 4; w++) begin
      seg = {line, w[1:0]};
      seen = record.new_first[32 * w +: 32];
      old_value = record.old_first[32 * w +: 32];
      if (ctr_uncertain.exists(seg)) continue;
      if (!ctr_done.exists(seg)) begin
        if (seen !== old_value)
          fail($sformatf("eviction of line %h changes counter of untouched seg %h from %h to %h", line, seg, old_value, seen));
        continue;
      end
      index = oldest_spill(seg);
      if (seen !== ctr_done[seg] &&
          !(index >= 0 && (spill_flight[index].outcome == SPILL_OK || spill_flight[index].outcome == SPILL_WRITE_ERROR) &&
            seen == ctr_done[seg] + 1))
        fail($sformatf("eviction of line %h: counter of seg %h is %h, expected %h", line, seg, seen, ctr_done[seg]));
    end

    // A failed eviction leaves the old line in memory, and the cache has dropped it.
    // A spill in flight may have had its commit answered already, so its OK no longer proves its version.
    if (record.response != 2'b00) begin
      for (int w = 0; w < 4; w++) begin
        seg = {line, w[1:0]};
        if (oldest_spill(seg) >= 0) begin
          ctr_uncertain[seg] = 1'b1;
          commit_lost[seg] = 1'b1;
        end
        ctr_pred[seg] = record.old_first[32 * w +: 32];
        ctr_done[seg] = record.old_first[32 * w +: 32];
      end
    end
  endfunction

  // Spill completion, in acceptance order
  function automatic void spill_completion();
    spill_record_t record;
    logic [1:0]    expected_code;
    bit            code_ok;
    bit            written;
    if (spill_flight.size() == 0) begin
      fail($sformatf("spill_done for seg %h with no spill in flight", spill_done_seg));
      return;
    end
    record = spill_flight.pop_front();
    if (spill_done_seg !== record.seg) fail($sformatf("spill_done_seg %h, expected %h", spill_done_seg, record.seg));
    if (!u_compute.packet_consumed(record.serial)) fail($sformatf("spill_done for seg %h before its packet was taken", record.seg));
    case (record.outcome)
      SPILL_OK: code_ok = spill_done_err == DONE_OK;
      SPILL_WRAP: code_ok = spill_done_err == DONE_WRAP;
      SPILL_FRAME: code_ok = spill_done_err == DONE_FRAME;
      SPILL_OK_OR_REFUSED: code_ok = spill_done_err == DONE_OK || spill_done_err == DONE_AXI;
      default: code_ok = spill_done_err == DONE_AXI;
    endcase
    if (!code_ok && record.outcome != SPILL_COMMIT_ERROR)
      fail($sformatf("spill_done_err %0d for seg %h, expected %s", spill_done_err, record.seg, spill_expect_name(record.outcome)));
    written = record.outcome == SPILL_OK || record.outcome == SPILL_WRITE_ERROR ||
              (record.outcome == SPILL_OK_OR_REFUSED && spill_done_err == DONE_OK) ||
              (record.outcome == SPILL_COMMIT_ERROR && record.data_bursts + record.tag_writes > 0);
    if (record.outcome == SPILL_COMMIT_ERROR) begin
      if (!code_ok)
        fail($sformatf("seg %h: its counter commit missed and the refetch fill failed, and it ended with spill_done_err %0d, expected 3 (AXI)",
                       record.seg, spill_done_err));
      err_model[ERR_SPILL_AXI] = 1'b1;
      err_seg_model = record.seg;
    end
    if (written && record.outcome == SPILL_COMMIT_ERROR) begin
      if (record.data_bursts != 8 || record.tag_writes != 1)
        fail($sformatf("seg %h completed after %0d bursts and %0d tags", record.seg, record.data_bursts, record.tag_writes));
      iv_written[{work_epoch, 4'h0, work_channel, record.seg, record.version}] = 1'b1;
    end
    else if (written) begin
      if (record.data_bursts != 8 || record.tag_writes != 1)
        fail($sformatf("seg %h completed after %0d bursts and %0d tags", record.seg, record.data_bursts, record.tag_writes));
      ctr_done[record.seg] = record.version;
      if (iv_written.exists({work_epoch, 4'h0, work_channel, record.seg, record.version}))
        fail($sformatf("IV of seg %h version %h written twice under one engine key", record.seg, record.version));
      iv_written[{work_epoch, 4'h0, work_channel, record.seg, record.version}] = 1'b1;
    end
    else if (record.outcome != SPILL_OK_OR_REFUSED && (record.data_bursts != 0 || record.tag_writes != 0)) begin
      fail($sformatf("seg %h ended %s after writing %0d bursts and %0d tags", record.seg, spill_expect_name(record.outcome),
                     record.data_bursts, record.tag_writes));
    end
    if (record.outcome == SPILL_OK || (record.outcome == SPILL_OK_OR_REFUSED && spill_done_err == DONE_OK)) begin
      check_spill_memory(record);
      if (record.outcome == SPILL_OK_OR_REFUSED && oldest_spill(record.seg) < 0 && !commit_lost.exists(record.seg)) begin
        ctr_uncertain.delete(record.seg);
        stored_uncertain.delete(record.seg);
      end
    end
    case (spill_done_err)
      DONE_WRAP: begin
        err_model[ERR_WRAP] = 1'b1;
        err_seg_model = record.seg;
      end
      DONE_FRAME: begin
        err_model[ERR_FRAME] = 1'b1;
        err_seg_model = record.seg;
      end
      DONE_AXI: begin
        if (record.outcome == SPILL_WRITE_ERROR) begin
          err_model[ERR_SPILL_AXI] = 1'b1;
          err_seg_model = record.seg;
        end
        else if (record.outcome != SPILL_COMMIT_ERROR) err_loose[ERR_SPILL_AXI] = 1'b1;
      end
      default: ;
    endcase
    done_log.push_back('{record.seg, spill_done_err, cycle});
    completion_cycle.push_back(cycle);
    completion_spill.push_back(1'b1);
    spill_done_count++;
  endfunction

  // Refill beat, in descriptor order
  function automatic void refill_beat();
    logic [127:0] expected;
    if (refill_flight.size() == 0) begin
      fail($sformatf("refill beat for seg %h with no refill in flight", refill_seg));
      return;
    end
    if (refill_seg !== refill_flight[0].seg)
      fail($sformatf("refill_seg %h on beat %0d, expected %h", refill_seg, refill_flight[0].beat, refill_flight[0].seg));
    if (refill_last !== (refill_flight[0].beat == 127))
      fail($sformatf("refill_last = %0d on beat %0d of seg %h", refill_last, refill_flight[0].beat + 1, refill_flight[0].seg));
    if (refill_flight[0].beat == 0 && refill_flight[0].outcome == REFILL_EITHER)
      refill_flight[0].outcome = refill_poison ? REFILL_POISON : REFILL_DATA;
    if (refill_flight[0].outcome == REFILL_POISON) begin
      if ((refill_poison !== 1'b1 || refill_data !== 128'h0) && !refill_flight[0].reported) begin
        fail($sformatf("seg %h beat %0d: refill_poison %0d data %h, expected poison and zeros", refill_flight[0].seg,
                       refill_flight[0].beat, refill_poison, refill_data));
        refill_flight[0].reported = 1'b1;
      end
    end
    else begin
      expected = spill_beat(refill_flight[0].serial, refill_flight[0].beat);
      if ((refill_poison !== 1'b0 || refill_data !== expected) && !refill_flight[0].reported) begin
        fail($sformatf("seg %h beat %0d: refill_poison %0d data %h, expected plaintext %h", refill_flight[0].seg,
                       refill_flight[0].beat, refill_poison, refill_data, expected));
        refill_flight[0].reported = 1'b1;
      end
    end
    refill_flight[0].beat++;
    if (refill_flight[0].beat == 128) begin
      if (refill_flight[0].outcome == REFILL_POISON) begin
        err_model[ERR_POISON] = 1'b1;
        err_seg_model = refill_flight[0].seg;
      end
      void'(refill_flight.pop_front());
      completion_cycle.push_back(cycle);
      completion_spill.push_back(1'b0);
      refill_done_count++;
    end
  endfunction

  // Time and number of the latest clk edge, and the first rise of spill_desc_ready after a KEY request
  realtime      clk_edge_time = 0.0;
  realtime      clk_edge_period = 0.0;
  int unsigned  clk_edge_cycle = 0;
  bit           last_desc_ready = 1'b0;

  always @(posedge clk) begin
    clk_edge_period = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
    clk_edge_cycle = cycle;
    if (spill_desc_ready === 1'b1 && !last_desc_ready && !key_end_seen) begin
      key_end_cycle = cycle;
      key_end_seen = 1'b1;
    end
    if (rst_n && key_ready_armed && spill_desc_ready === 1'b1) begin
      key_ready_cycle = cycle;
      key_ready_armed = 1'b0;
      key_ready_seen = 1'b1;
      if (refill_desc_ready !== 1'b1) fail("end of a key load: spill_desc_ready rose without refill_desc_ready");
    end
    last_desc_ready = spill_desc_ready === 1'b1;
  end

  // Clock-domain port monitor
  int unsigned  core_reset_edges = 0;
  int unsigned  core_run_edges = 0;
  bit           reset_handled = 1'b0;
  logic         last_done_valid = 1'b0;
  logic         last_done_ready = 1'b0;
  logic [26:0]  last_done_payload = '0;
  logic         last_refill_valid = 1'b0;
  logic         last_refill_ready = 1'b0;
  logic [154:0] last_refill_payload = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!reset_handled) begin
        core_reset_state();
        note("core reset asserted");
      end
      reset_handled = 1'b1;

      // No valid or ready while the reset is in force
      if (core_reset_edges >= 5) begin
        if (spill_desc_ready !== 1'b0 || spill_ready !== 1'b0 || refill_desc_ready !== 1'b0 || refill_valid !== 1'b0 ||
            spill_done_valid !== 1'b0 || aes_req_valid !== 1'b0 || aes_rsp_ready !== 1'b0 ||
            m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0 ||
            m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0)
          fail_once("core reset outputs",
                    $sformatf("valid or ready high during core reset: desc %b%b data %b refill %b done %b aes %b%b axi %b%b%b%b%b",
                         spill_desc_ready, refill_desc_ready, spill_ready, refill_valid, spill_done_valid, aes_req_valid,
                         aes_rsp_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready));
      end
      core_reset_edges <= core_reset_edges + 1;
      core_run_edges <= 0;
    end
    else begin
      reset_handled = 1'b0;
      core_reset_edges <= 0;
      core_run_edges <= core_run_edges + 1;

      // Known control outputs once reset has acted
      if (core_run_edges >= 4 &&
          $isunknown({spill_desc_ready, spill_ready, refill_desc_ready, refill_valid, spill_done_valid, aes_req_valid,
                      aes_rsp_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready, scan_out}))
        fail_once("unknown control", "unknown control output after reset");
      if (core_run_edges >= 8) begin
        if (aes_rsp_ready !== 1'b1) fail_once("aes_rsp_ready", "aes_rsp_ready low out of reset");
        if (m_axi_bready !== 1'b1) fail_once("m_axi_bready", "m_axi_bready low out of reset");
      end

      // Outputs held while valid and not ready
      if (core_run_edges >= 2 && last_done_valid && !last_done_ready &&
          (spill_done_valid !== 1'b1 || {spill_done_seg, spill_done_err} !== last_done_payload))
        fail("spill_done changed or dropped before spill_done_ready");
      if (core_run_edges >= 2 && last_refill_valid && !last_refill_ready &&
          (refill_valid !== 1'b1 || {refill_data, refill_last, refill_seg, refill_poison} !== last_refill_payload))
        fail("refill beat changed or dropped before refill_ready");
      if (spill_done_valid === 1'b1 && $isunknown({spill_done_seg, spill_done_err})) fail("unknown spill_done payload");
      if (refill_valid === 1'b1 && $isunknown({refill_data, refill_last, refill_seg, refill_poison})) fail("unknown refill payload");
      if (aes_req_valid === 1'b1 && $isunknown({aes_req_data, aes_req_id})) fail("unknown aes_req payload");

      // Descriptors; the spill is older when both are taken at one edge
      if (spill_desc_valid && spill_desc_ready === 1'b1) accept_spill();
      if (refill_desc_valid && refill_desc_ready === 1'b1) accept_refill();

      // AES
      if (aes_req_valid === 1'b1 && aes_req_ready) check_aes_request();
      if (aes_rsp_valid && aes_rsp_ready === 1'b1 && aes_rsp_id == AES_FENCE) fence_required = 1'b0;
      if (aes_rsp_valid && aes_rsp_ready === 1'b1 && aes_rsp_id == AES_KEY) begin
        key_response_cycle = cycle;
        key_ready_armed = 1'b1;
        key_ready_seen = 1'b0;
      end
      if (aes_req_valid === 1'b1 && aes_req_ready && (aes_req_id == AES_SPILL_KS || aes_req_id == AES_SPILL_MASK))
        spill_aes_requests++;
      if (spill_valid && spill_ready === 1'b1) spill_beats_taken++;

      // AXI
      if (m_axi_awvalid === 1'b1 && m_axi_awready) check_write_address();
      if (m_axi_wvalid === 1'b1 && m_axi_wready) w_beats_open = m_axi_wlast ? 0 : w_beats_open + 1;
      if (m_axi_arvalid === 1'b1 && m_axi_arready) check_read_address();
      if (m_axi_bvalid && m_axi_bready === 1'b1 && m_axi_bid == 4'd1) begin
        if (counter_outstanding > 0) counter_outstanding--;
        if (m_axi_bresp != 2'b00) begin
          err_model[ERR_CTR_WB] = 1'b1;
          counter_error(1'b0);
        end
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1 && m_axi_rid == 4'd1) begin
        if (counter_outstanding > 0) counter_outstanding--;
        fill_answers++;
        if (fill_order.size() > 0) fill_answer_cycle[fill_order.pop_front()] = cycle;
        if (m_axi_rresp != 2'b00) begin
          err_model[ERR_CTR_FILL] = 1'b1;
          counter_error(1'b1);
        end
      end
      while (u_mem.write_log.size() > 0) check_write_record(u_mem.write_log.pop_front());

      // Completions
      if (spill_done_valid === 1'b1 && spill_done_ready) spill_completion();
      if (refill_valid === 1'b1 && refill_ready) refill_beat();
    end
    last_done_valid <= spill_done_valid;
    last_done_ready <= spill_done_ready;
    last_done_payload <= {spill_done_seg, spill_done_err};
    last_refill_valid <= refill_valid;
    last_refill_ready <= refill_ready;
    last_refill_payload <= {refill_data, refill_last, refill_seg, refill_poison};
  end

  // APB-domain port monitor
  int unsigned apb_reset_edges = 0;
  int unsigned apb_run_edges = 0;
  int unsigned core_reset_pclk_edges = 0;
  int unsigned core_run_pclk_edges = 0;
  bit          access_in_core_reset = 1'b0;
  int unsigned apb_wait_states = 0;
  bit          apb_wait_low_bound = 1'b0;
  bit          apb_wait_high_bound = 1'b0;

  always @(posedge pclk) begin
    if (!apb_presetn && apb_reset_edges >= 4) begin
      if (apb_pready !== 1'b0) fail_once("apb_pready reset", "apb_pready high during APB reset");
      if (irq !== 1'b0) fail_once("irq reset", "irq high during APB reset");
    end
    if (apb_presetn && apb_run_edges >= 4 && $isunknown({apb_pready, apb_pslverr, irq})) fail_once("unknown APB", "unknown APB output or irq");

    // An access that starts during a core reset waits for its end
    if (apb_psel && !apb_penable && !rst_n && core_reset_pclk_edges >= 1) access_in_core_reset = 1'b1;
    if (!rst_n && core_reset_pclk_edges >= 5 && access_in_core_reset && apb_psel && apb_penable && apb_pready === 1'b1)
      fail("APB access that started during core reset completed before it ended");
    if (apb_psel && apb_penable && apb_pready === 1'b1) access_in_core_reset = 1'b0;

    // Count wait states: 4 or 5 for every access, more only when a core reset holds the access
    if (apb_psel && !apb_penable) begin
      apb_wait_states = 0;
      apb_wait_low_bound = apb_presetn;
      apb_wait_high_bound = apb_presetn && apb_run_edges >= 4 && rst_n && core_run_pclk_edges >= 6;
    end
    else if (apb_psel && apb_penable) begin
      if (!apb_presetn) apb_wait_low_bound = 1'b0;
      if (!apb_presetn || !rst_n) apb_wait_high_bound = 1'b0;
      if (apb_pready === 1'b1) begin
        if (apb_wait_low_bound && apb_wait_states < 4)
          fail($sformatf("APB access to %h completed after %0d wait states, expected 4 or 5", apb_paddr, apb_wait_states));
        if (apb_wait_high_bound && apb_wait_states > 5)
          fail($sformatf("APB access to %h completed after %0d wait states, expected 4 or 5", apb_paddr, apb_wait_states));
        apb_wait_low_bound = 1'b0;
        apb_wait_high_bound = 1'b0;
      end
      else apb_wait_states++;
    end

    apb_reset_edges <= apb_presetn ? 0 : apb_reset_edges + 1;
    apb_run_edges <= apb_presetn ? apb_run_edges + 1 : 0;
    core_reset_pclk_edges <= rst_n ? 0 : core_reset_pclk_edges + 1;
    core_run_pclk_edges <= rst_n ? core_run_pclk_edges + 1 : 0;
  end

  // Register access
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [31:0] read_data, output bit error);
    bit aborted;
    u_apb.call(write, address, data, strobe, 1'b0, read_data, error, aborted);
    if (aborted) fail($sformatf("APB access to %h aborted", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, 4'hF, unused, error);
    if (error) fail($sformatf("apb_pslverr on write to %h", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, 4'h0, data, error);
    if (error) fail($sformatf("apb_pslverr on read of %h", address));
  endtask

  task automatic do_reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  // Poll STATUS until one bit has a value
  task automatic wait_status(input int bit_index, input bit value, input int unsigned timeout_cycles, output logic [31:0] status);
    int unsigned start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] == value) break;
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("STATUS %h: bit %0d not %0d after %0d cycles", status, bit_index, value, timeout_cycles));
        break;
      end
    end
  endtask

  // Shadows for the next key load
  task automatic do_shadows(input logic [31:0] epoch, input logic [2:0] channel, input logic [39:0] seg_base,
                            input logic [39:0] tag_base, input logic [39:0] ctr_base);
    reg_write(REG_KEY_EPOCH, epoch);
    reg_write(REG_CHANNEL, {29'h0, channel});
    reg_write(REG_SEG_BASE_LO, seg_base[31:0]);
    reg_write(REG_SEG_BASE_HI, {24'h0, seg_base[39:32]});
    reg_write(REG_TAG_BASE_LO, tag_base[31:0]);
    reg_write(REG_TAG_BASE_HI, {24'h0, tag_base[39:32]});
    reg_write(REG_CTR_BASE_LO, ctr_base[31:0]);
    reg_write(REG_CTR_BASE_HI, {24'h0, ctr_base[39:32]});
    shadow_epoch = epoch;
    shadow_channel = channel;
    shadow_seg_base = {seg_base[39:11], 11'h0};
    shadow_tag_base = {tag_base[39:4], 4'h0};
    shadow_ctr_base = {ctr_base[39:4], 4'h0};
  endtask

  // Stop taking descriptors and wait until nothing is in flight
  task automatic do_drain();
    logic [31:0] status;
    reg_write(REG_CTRL, CMD_DRAIN);
    wait_status(ST_IDLE, 1'b1, 60000, status);
    if (!status[ST_DRAINING]) fail($sformatf("STATUS %h: IDLE without DRAINING", status));
    descriptors_refused = 1'b1;
  endtask

  task automatic sw_resume();
    reg_write(REG_CTRL, CMD_RESUME);
    descriptors_refused = 1'b0;
  endtask

  // Descriptor readies at the end of a key load, a fixed number of cycles after the KEY response
  function automatic void check_key_end(input string where);
    if (!key_ready_seen) begin
      fail($sformatf("%s: no rise of the descriptor readies after the KEY response", where));
      return;
    end
    key_ready_seen = 1'b0;
    note($sformatf("%s: descriptor readies rose %0d cycles after the KEY response", where, key_ready_cycle - key_response_cycle));
    if (key_ready_cycle - key_response_cycle != KEY_READY_CYCLES)
      fail($sformatf("%s: descriptor readies rose %0d cycles after the KEY response, expected %0d", where,
                     key_ready_cycle - key_response_cycle, KEY_READY_CYCLES));
  endfunction

  // Key load; the block must be idle
  task automatic do_key_load();
    logic [31:0] status;
    load_working_copies();
    key_loading = 1'b1;
    u_mem.quiet = 1'b1;
    aes_key_requests = 0;
    reg_write(REG_CTRL, CMD_KEY_LOAD);
    descriptors_refused = 1'b0;
    wait_status(ST_KEY_VALID, 1'b1, 20000, status);
    key_loading = 1'b0;
    u_mem.quiet = 1'b0;
    if (status[ST_DRAINING] || status[ST_KEY_LOADING] || status[ST_SPILL_BLOCKED] || status[ST_FLUSHING])
      fail($sformatf("STATUS %h after key load", status));
    if (aes_key_requests != 1) fail($sformatf("%0d KEY requests in one key load", aes_key_requests));
    check_key_end("key load");
  endtask

  // Read STATUS in seven consecutive cycles around the end of a key load, one key load a read.
  // The KEY request is held on aes_req_ready and taken a set number of cycles before the read samples STATUS.
  // The length of a key load comes from the previous one, from its KEY request to the rise of spill_desc_ready.
  task automatic do_key_load_sweep();
    logic [31:0] status;
    logic [31:0] sample;
    bit          error;
    bit          aborted;
    int unsigned key_cycles;
    int unsigned wait_edges;
    int unsigned sample_edge;
    int unsigned release_edge;
    int unsigned loading_reads;
    int unsigned valid_reads;
    realtime     send_time;
    if (!key_end_seen) fail("key load sweep: no spill_desc_ready after the last key load");
    key_cycles = key_end_cycle - key_request_cycle;
    wait_edges = int'($ceil(real'(key_cycles) * clk_period_ns / pclk_period_ns)) + 4;
    loading_reads = 0;
    valid_reads = 0;
    note($sformatf("key load sweep: %0d cycles from the KEY request to spill_desc_ready", key_cycles));
    for (int shift = -3; shift <= 3; shift++) begin
      do_drain();
      load_working_copies();
      key_loading = 1'b1;
      u_mem.quiet = 1'b1;
      aes_key_requests = 0;
      u_aes.ready_cycle = 32'hFFFF_FFFF;
      reg_write(REG_CTRL, CMD_KEY_LOAD);
      descriptors_refused = 1'b0;

      // Plan the read: setup after the pclk edge wait_edges from now, the request sent one edge later.
      // The read returns STATUS as it stands after the third clk edge past that send edge.
      @(posedge pclk);
      #1;
      send_time = $realtime - 1.0 + real'(wait_edges + 2) * pclk_period_ns;
      sample_edge = clk_edge_cycle + int'($ceil((send_time - clk_edge_time) / clk_edge_period)) + 2;
      release_edge = sample_edge + 3 + shift - key_cycles;
      u_aes.ready_cycle = release_edge;
      repeat (wait_edges) @(posedge pclk);
      #1;
      u_apb.call(1'b0, REG_STATUS, 32'h0, 4'h0, 1'b1, sample, error, aborted);
      if (error || aborted) fail("key load sweep: STATUS read failed");
      wait_status(ST_KEY_VALID, 1'b1, 20000, status);
      key_loading = 1'b0;
      u_mem.quiet = 1'b0;
      u_aes.ready_cycle = 0;
      if (status[ST_DRAINING] || status[ST_KEY_LOADING] || status[ST_SPILL_BLOCKED] || status[ST_FLUSHING])
        fail($sformatf("STATUS %h after key load", status));
      if (aes_key_requests != 1) fail($sformatf("%0d KEY requests in one key load", aes_key_requests));
      if (key_request_cycle != release_edge)
        fail($sformatf("key load sweep: KEY request taken in cycle %0d, planned for %0d", key_request_cycle, release_edge));
      check_key_end("key load sweep");
      note($sformatf("key load sweep: STATUS %h, KEY request %0d cycles before the read", sample, sample_edge - key_request_cycle));

      // KEY_VALID, KEY_LOADING and DRAINING change together at the end of the key load, and never back.
      // The reads go from the latest sample to the earliest.
      if (sample[ST_KEY_LOADING] && !sample[ST_KEY_VALID] && sample[ST_DRAINING] && !sample[ST_IDLE]) begin
        loading_reads++;
      end
      else if (sample[ST_KEY_VALID] && !sample[ST_KEY_LOADING] && !sample[ST_DRAINING]) begin
        valid_reads++;
        if (loading_reads > 0) fail("key load sweep: STATUS read after the key load earlier than a read during it");
      end
      else fail($sformatf("STATUS %h at the end of a key load: KEY_VALID, KEY_LOADING and DRAINING not changed together", sample));
    end
    if (loading_reads == 0 || valid_reads == 0)
      fail($sformatf("key load sweep: %0d reads during and %0d after the key load, expected both", loading_reads, valid_reads));
  endtask

  // Change the engine key; only while idle
  function automatic void set_engine_key(input logic [127:0] key);
    if (key !== u_aes.key) iv_written.delete();
    u_aes.set_key(key);
  endfunction

  // Start the block as software does after a reset or for a new key
  task automatic do_start(input logic [127:0] key, input logic [31:0] epoch, input logic [2:0] channel,
                          input logic [39:0] seg_base, input logic [39:0] tag_base, input logic [39:0] ctr_base);
    do_shadows(epoch, channel, seg_base, tag_base, ctr_base);
    do_drain();
    set_engine_key(key);
    do_key_load();
  endtask

  // Write back every dirty line, then compare every counter the bench knows
  task automatic do_flush(input string where);
    logic [31:0] status;
    logic [127:0] line;
    int unsigned checked = 0;
    int unsigned start;
    reg_write(REG_CTRL, CMD_FLUSH);
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[ST_FLUSHING] && status[ST_IDLE]) break;
      if (cycle - start > 20000) begin
        fail($sformatf("%s: FLUSH not done after 20000 cycles, STATUS %h", where, status));
        break;
      end
    end
    foreach (ctr_done[seg]) begin
      if (ctr_uncertain.exists(seg)) continue;
      line = u_mem.peek(ctr_address(seg[24:0]));
      checked++;
      if (line[32 * seg[1:0] +: 32] !== ctr_done[seg])
        fail($sformatf("%s: after FLUSH the counter of seg %h in memory is %h, expected %h", where, seg[24:0],
                       line[32 * seg[1:0] +: 32], ctr_done[seg]));
    end
    note($sformatf("%s: FLUSH done, %0d counters compared", where, checked));
  endtask

  // ERR_STATUS against the bench's model, and irq with it
  task automatic do_check_errors(input string where);
    logic [31:0] value;
    logic [6:0]  mask;
    reg_read(REG_ERR_STATUS, value);
    mask = ~err_loose;
    if ((value[6:0] & mask) !== (err_model & mask) || value[31:7] != 0)
      fail($sformatf("%s: ERR_STATUS %h, expected %h (bits %h free)", where, value, err_model, err_loose));
    repeat (6) @(posedge pclk);
    if (irq !== (value[6:0] != 0)) fail($sformatf("%s: irq %0d with ERR_STATUS %h", where, irq, value));
  endtask

  task automatic do_check_err_seg(input string where);
    do_reg_expect(REG_ERR_SEG, {7'h0, err_seg_model}, 32'hFFFF_FFFF, where);
  endtask

  task automatic do_clear_errors(input logic [6:0] bits);
    reg_write(REG_ERR_STATUS, {25'h0, bits});
    err_model &= ~bits;
    err_loose &= ~bits;
  endtask

  // Work for the compute side
  function automatic void spill(input logic [24:0] seg, input int unsigned length = 128, input int inner_first = -1,
                                input spill_expect_t force_expect = SPILL_PREDICT);
    int unsigned serial;
    serial = next_serial++;
    u_compute.spill_descriptors.push_back(seg);
    u_compute.add_packet(serial, length, inner_first, 1'b0);
    spill_waiting.push_back('{serial, seg, length, force_expect});
  endfunction

  // Spill with given plaintext
  function automatic void spill_given(input logic [24:0] seg, input logic [127:0] plain [128]);
    for (int i = 0; i < 128; i++) given_beats[{next_serial, 32'(i)}] = plain[i];
    spill(seg);
  endfunction

  function automatic void loose_beats(input int unsigned count);
    u_compute.add_packet(next_serial++, count, -1, 1'b1);
  endfunction

  function automatic void refill(input logic [24:0] seg, input refill_expect_t force_expect = REFILL_PREDICT,
                                 input int force_reads = READS_PREDICT);
    u_compute.refill_descriptors.push_back(seg);
    refill_waiting.push_back('{seg, force_expect, force_reads});
  endfunction

  function automatic bit traffic_done();
    return spill_waiting.size() == 0 && spill_flight.size() == 0 && refill_waiting.size() == 0 &&
           refill_flight.size() == 0 && u_compute.packets.size() == 0;
  endfunction

  task automatic do_wait_quiet(input string what, input int unsigned timeout_cycles = 40000);
    int unsigned start;
    start = cycle;
    while (!traffic_done()) begin
      @(posedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s: not done after %0d cycles: spills %0d offered %0d in flight, refills %0d offered %0d in flight, %0d packets",
                       what, timeout_cycles, spill_waiting.size(), spill_flight.size(), refill_waiting.size(),
                       refill_flight.size(), u_compute.packets.size()));
        if (spill_flight.size() > 0)
          fail($sformatf("%s: oldest spill seg %h expects %s, %0d bursts written", what, spill_flight[0].seg,
                         spill_expect_name(spill_flight[0].outcome), spill_flight[0].data_bursts));
        if (refill_flight.size() > 0)
          fail($sformatf("%s: oldest refill seg %h at beat %0d", what, refill_flight[0].seg, refill_flight[0].beat));
        break;
      end
    end
  endtask

  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  // Reads of every segment against the refills' expectations
  function automatic void check_read_counts(input string where);
    int unsigned expected;
    int unsigned seen_tags;
    int unsigned seen_bursts;
    bit          segs [int unsigned];
    foreach (expected_reads[seg]) segs[seg] = 1'b1;
    foreach (tag_reads[seg]) segs[seg] = 1'b1;
    foreach (data_reads[seg]) segs[seg] = 1'b1;
    foreach (segs[seg]) begin
      if (reads_unknown.exists(seg)) continue;
      expected = expected_reads.exists(seg) ? expected_reads[seg] : 0;
      seen_tags = tag_reads.exists(seg) ? tag_reads[seg] : 0;
      seen_bursts = data_reads.exists(seg) ? data_reads[seg] : 0;
      if (seen_tags != expected || seen_bursts != 8 * expected)
        fail($sformatf("%s: seg %h read %0d tags and %0d bursts, expected %0d reads", where, seg[24:0], seen_tags, seen_bursts, expected));
    end
  endfunction

  // End of a run: quiet, drained, flushed twice, reads and errors as expected
  task automatic do_finish_checks();
    do_wait_quiet("end of run");
    do_drain();
    do_flush("end of run");
    u_mem.quiet = 1'b1;
    do_flush("second flush, no write-back expected");
    u_mem.quiet = 1'b0;
    check_read_counts("end of run");
    do_check_errors("end of run");
  endtask

  // Mean cycles per completed segment over the completions after the first few
  function automatic real mean_segment_cycles(input int unsigned first, input int unsigned skip);
    int unsigned start;
    int unsigned last;
    start = first + skip;
    last = completion_cycle.size() - 1;
    if (last <= start) return 0.0;
    return real'(completion_cycle[last] - completion_cycle[start]) / real'(last - start);
  endfunction

  // Cycles per segment of both directions together: the completion rates of the two directions add up.
  // Each rate is taken without the first completions and the last one, while the other direction still runs.
  function automatic real mixed_segment_cycles(input int unsigned first, input int unsigned skip);
    int unsigned times [2][$];
    real         rate;
    int unsigned count;
    rate = 0.0;
    for (int i = first; i < completion_cycle.size(); i++) times[completion_spill[i]].push_back(completion_cycle[i]);
    for (int d = 0; d < 2; d++) begin
      count = times[d].size();
      if (count < skip + 3) return 0.0;
      rate += real'(count - skip - 2) / real'(times[d][count - 2] - times[d][skip]);
    end
    return 1.0 / rate;
  endfunction

  // Peers at full rate
  function automatic void peers_fast();
    u_mem.aw_ready_percent = 100;
    u_mem.w_ready_percent = 100;
    u_mem.ar_ready_percent = 100;
    u_mem.b_valid_percent = 100;
    u_mem.r_valid_percent = 100;
    u_mem.b_latency = 3;
    u_mem.r_latency[0] = 8;
    u_mem.r_latency[1] = 8;
    u_mem.r_latency_spread = 0;
    u_mem.r_interleave = 1'b0;
    u_mem.w_after_aw = 1'b0;
    u_aes.latency = 16;
    u_aes.stall_percent = 0;
    u_compute.descriptor_gap_percent = 0;
    u_compute.data_gap_percent = 0;
    u_compute.done_ready_percent = 100;
    u_compute.refill_ready_percent = 100;
    u_compute.refill_hold = 1'b0;
  endfunction

  // Peers with random stalls on every channel
  function automatic void peers_stalling(input int unsigned percent);
    u_mem.aw_ready_percent = 100 - percent;
    u_mem.w_ready_percent = 100 - percent;
    u_mem.ar_ready_percent = 100 - percent;
    u_mem.b_valid_percent = 100 - percent;
    u_mem.r_valid_percent = 100 - percent;
    u_mem.b_latency = 5;
    u_mem.r_latency[0] = 10;
    u_mem.r_latency[1] = 12;
    u_mem.r_latency_spread = 20;
    u_mem.r_interleave = 1'b1;
    u_mem.w_after_aw = $urandom_range(1);
    u_aes.stall_percent = percent;
    u_compute.descriptor_gap_percent = percent;
    u_compute.data_gap_percent = percent;
    u_compute.done_ready_percent = 100 - percent;
    u_compute.refill_ready_percent = 100 - percent;
  endfunction

  // Hold a reset pin low for the minimum length, or longer
  task automatic pulse_core_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real length_ns);
    apb_presetn = 1'b0;
    #(length_ns);
    apb_presetn = 1'b1;
  endtask

  // Base addresses: three regions that do not overlap
  localparam logic [39:0] SEG_BASE = 40'h20_0000_0800;
  localparam logic [39:0] TAG_BASE = 40'h31_0000_0130;
  localparam logic [39:0] CTR_BASE = 40'h32_0000_0A40;

  int unsigned watchdog_cycles = 100000;
  bit          key_load_written = 1'b0;

  initial begin : watchdog
    forever begin
      #1000;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Common start of every run
  task automatic start_run(input string name, input logic [127:0] key, input int unsigned limit);
    watchdog_cycles = limit;
    note($sformatf("run %s", name));
    set_engine_key(key);
    peers_fast();
  endtask

  // Power-on: both resets for exactly the minimum length
  task automatic power_on_reset();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(reset_min_ns);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (2) @(posedge pclk);
  endtask

  // Register values after a core reset
  task automatic do_check_reset_values(input string where);
    do_reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, where);
    do_reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, where);
    do_reg_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF_FFFF, where);
    do_reg_expect(REG_ERR_SEG, 32'h0, 32'hFFFF_FFFF, where);
    do_reg_expect(REG_REPLAY_MAX, 32'h3, 32'hFFFF_FFFF, where);
    do_reg_expect(REG_KEY_EPOCH, 32'h0, 32'hFFFF_FFFF, where);
    do_reg_expect(REG_CHANNEL, 32'h0, 32'hFFFF_FFFF, where);
    do_reg_expect(REG_SEG_BASE_LO, 32'h0, 32'hFFFF_FFFF, where);
    do_reg_expect(REG_CTR_BASE_HI, 32'h0, 32'hFFFF_FFFF, where);
  endtask

  // Measure the verify decision of one uncontended refill
  task automatic measure_verify(input logic [24:0] seg, input int unsigned corrupt_reads, inout int unsigned worst);
    int unsigned beats;
    int unsigned last_edge;
    int unsigned start;
    bit          armed;
    bit          released;
    beats = 0;
    last_edge = 0;
    armed = 1'b0;
    released = 1'b0;
    start = cycle;
    u_mem.corrupt_read(seg_address(seg, 127), corrupt_reads);
    if (corrupt_reads > replay_max) refill(seg, REFILL_POISON, 1 + replay_max);
    else refill(seg, REFILL_DATA, 1 + corrupt_reads);
    while (!released) begin
      @(posedge clk);
      if (armed && (refill_valid === 1'b1 || (m_axi_arvalid === 1'b1 && m_axi_arid == 4'd0))) begin
        note($sformatf("seg %h: %s %0d cycles after the last R beat", seg,
                       refill_valid ? (refill_poison ? "poison" : "release") : "replay", cycle - last_edge));
        if (cycle - last_edge > worst) worst = cycle - last_edge;
        armed = 1'b0;
        if (refill_valid === 1'b1) released = 1'b1;
      end
      if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && m_axi_rid == 4'd0) begin
        beats++;
        if (beats % 129 == 0) begin
          armed = 1'b1;
          last_edge = cycle;
        end
      end
      if (cycle - start > 5000) begin
        fail($sformatf("seg %h: no verify decision in 5000 cycles", seg));
        break;
      end
    end
    wait_quiet("verify");
  endtask

  // Report a throughput figure; over 130 cycles a segment fails the run
  function automatic void segment_figure(input string name, input real mean);
    int unsigned whole;
    whole = int'($ceil(mean));
    note($sformatf("%s: %.2f cycles a segment", name, mean));
    $display("FIGURE %s %0d", name, whole);
    if (mean <= 0.0 || mean > 130.0) fail($sformatf("%s %.2f cycles a segment, target at most 130", name, mean));
  endfunction

  // Run 1: sustained spill and refill with counter hits
  task automatic test_workload();
    logic [127:0] key;
    logic [24:0]  base;
    int unsigned  mark;
    int unsigned  verify_worst;
    key = be(128'h2b7e151628aed2a6abf7158809cf4f3c);
    start_run("workload", key, 60000);
    sw_start(key, 32'h0000_1001, 3'd2, SEG_BASE, TAG_BASE, CTR_BASE);
    base = 25'h0A5_0000;

    // Warm the counter lines of 32 segments
    for (int i = 0; i < 32; i++) spill(base + i);
    wait_quiet("warm-up");

    // Spill alone
    mark = completion_cycle.size();
    for (int i = 0; i < 16; i++) spill(base + i);
    wait_quiet("spill only");
    segment_figure("spill_seg_cycles", mean_segment_cycles(mark, 3));

    // Refill alone
    mark = completion_cycle.size();
    for (int i = 16; i < 32; i++) refill(base + i);
    wait_quiet("refill only");
    segment_figure("refill_seg_cycles", mean_segment_cycles(mark, 3));

    // Both directions mixed
    mark = completion_cycle.size();
    for (int i = 0; i < 16; i++) begin
      spill(base + 16 + i);
      refill(base + i);
    end
    wait_quiet("mixed");
    segment_figure("seg_cycles", mixed_segment_cycles(mark, 2));

    // Verify decision without contention: release, replay, and poison after the last replay
    verify_worst = 0;
    measure_verify(base + 16, 0, verify_worst);
    measure_verify(base + 17, 1, verify_worst);
    reg_write(REG_REPLAY_MAX, 32'h0);
    replay_max = 0;
    measure_verify(base + 18, 1, verify_worst);

    // Poison once more: attempts alternate between the two verify contexts
    measure_verify(base + 19, 1, verify_worst);
    reg_write(REG_REPLAY_MAX, 32'h3);
    replay_max = 3;
    clear_errors(7'h7F);
    $display("FIGURE verify_cycles %0d", verify_worst);
    if (verify_worst == 0 || verify_worst > 8) fail($sformatf("verify_cycles %0d, target at most 8", verify_worst));

    finish_checks();
  endtask

  // Run 2: counter misses, evictions, same-line and same-set cases, FLUSH
  // A commit misses while all eight MSHRs wait for slow fills. It is looked up, waits until a fill is installed
  // and frees an MSHR, and only then issues its own fill.
  task automatic commit_mshrs_full();
    logic [24:0] target;
    logic [24:0] first_other;
    logic [24:0] second_other;
    logic [24:0] slow [8];
    int unsigned first_answer;
    int unsigned answers;
    int unsigned start;
    int          log_start;
    int          index;
    target = seg_of(20, 60, 0);
    first_other = seg_of(21, 60, 1);
    second_other = seg_of(22, 60, 2);
    preload_segment(first_other, 32'd3, next_serial++);
    preload_segment(second_other, 32'd4, next_serial++);
    for (int i = 0; i < 8; i++) begin
      slow[i] = seg_of(23, 61 + i, 0);
      preload_segment(slow[i], 32'd5, next_serial++);
    end
    fill_count.delete();
    log_start = done_log.size();

    // Evict the held spill's line, then start eight slow fills in eight other sets
    u_compute.data_gap_percent = 100;
    spill(target);
    evict_before_commit(target, first_other, second_other, target, "MSHRs full");
    u_mem.r_latency[1] = 500;
    for (int i = 0; i < 8; i++) refill(slow[i]);
    start = cycle;
    while (counter_outstanding < 8 && cycle - start < 2000) @(posedge clk);
    if (counter_outstanding != 8) fail($sformatf("MSHRs full: %0d fills outstanding, expected 8", counter_outstanding));
    u_mem.r_latency[1] = 8;
    answers = fill_answers;

    // Release the packet; its commit misses while no MSHR is free
    u_compute.data_gap_percent = 0;
    start = cycle;
    while (u_compute.packets.size() > 0 && cycle - start < 2000) @(posedge clk);
    if (fill_answers != answers || counter_outstanding != 8)
      fail("MSHRs full: a slow fill was answered before the commit was issued");
    while (fill_answers == answers && cycle - start < 4000) @(posedge clk);
    first_answer = cycle;
    wait_quiet("commit with every MSHR busy");
    if (fill_count[ctr_address(target)] != 2)
      fail($sformatf("MSHRs full: line of the spill filled %0d times, expected 2", fill_count[ctr_address(target)]));
    else if (fill_request_cycle[ctr_address(target)] < first_answer)
      fail("MSHRs full: the commit's fill was issued before an MSHR was freed");
    else note($sformatf("MSHRs full: first slow fill answered at cycle %0d, commit fill issued at cycle %0d", first_answer,
                        fill_request_cycle[ctr_address(target)]));
    index = done_index(target, log_start);
    if (index < 0 || done_log[index].code != DONE_OK) fail("MSHRs full: the spill did not end with OK");
    refill(target);
    wait_quiet("refill after the commit");
  endtask

  task automatic test_misses();
    logic [127:0] key;
    logic [24:0]  line_x;
    key = be(128'h000102030405060708090a0b0c0d0e0f);
    start_run("misses", key, 90000);
    sw_start(key, 32'h0000_2002, 3'd1, SEG_BASE, TAG_BASE, CTR_BASE);
    reg_write(REG_REPLAY_MAX, 32'h0);
    replay_max = 0;

    // Every MSHR busy: sixteen misses that evict dirty lines, whose write responses come late
    for (int set = 0; set < 8; set++) begin
      spill(seg_of(1, 16 + set, 0));
      spill(seg_of(2, 16 + set, 0));
    end
    wait_quiet("two dirty lines in each of eight sets");
    counter_outstanding_max = 0;
    u_mem.b_latency_counter = 900;
    u_mem.r_latency[1] = 40;
    for (int set = 0; set < 8; set++) begin
      spill(seg_of(3, 16 + set, 1));
      refill(seg_of(4, 16 + set, 2));
    end
    wait_quiet("sixteen evictions", 60000);
    note($sformatf("at most %0d counter fills and evictions outstanding", counter_outstanding_max));
    $display("FIGURE counter_misses_max %0d", counter_outstanding_max);
    u_mem.b_latency_counter = 3;
    u_mem.r_latency[1] = 8;
    for (int set = 0; set < 8; set++) begin
      refill(seg_of(1, 16 + set, 0));
      refill(seg_of(2, 16 + set, 0));
    end
    wait_quiet("refills of the evicted lines");

    // A commit misses with every MSHR busy
    commit_mshrs_full();

    // Four lines in one set of two ways: every allocation after the second evicts a dirty line
    peers_stalling(10);
    for (int t = 1; t <= 4; t++) begin
      spill(seg_of(t, 40, 0));
      spill(seg_of(t, 40, 3));
    end
    wait_quiet("one set, four lines");
    for (int t = 1; t <= 4; t++) begin
      refill(seg_of(t, 40, 0));
      refill(seg_of(t, 40, 3));
    end
    wait_quiet("refill of evicted lines");

    // Spill and refill of two segments of one evicted line, one cycle apart
    spill(seg_of(5, 41, 1));
    wait_quiet("line 5/41");
    for (int t = 6; t <= 8; t++) spill(seg_of(t, 41, 0));
    wait_quiet("evict line 5/41");
    spill(seg_of(5, 41, 0));
    @(posedge clk);
    refill(seg_of(5, 41, 1));
    wait_quiet("same line, both directions");
    refill(seg_of(5, 41, 0));

    // Increments to one line back to back, and a repeat of one segment
    spill(seg_of(5, 41, 0));
    spill(seg_of(5, 41, 2));
    spill(seg_of(5, 41, 0));
    spill(seg_of(5, 41, 3));
    wait_quiet("increments to one line");
    for (int w = 0; w < 4; w++) refill(seg_of(5, 41, w));
    wait_quiet("refill of one line");

    // A hit makes a line dirty while a fill of the other way is pending
    line_x = seg_of(9, 42, 0);
    spill(line_x);
    wait_quiet("line 9/42");
    sw_drain();
    sw_flush("clean line 9/42");
    sw_resume();
    u_mem.r_latency[1] = 60;
    refill(seg_of(10, 42, 0));
    @(posedge clk);
    spill(line_x);
    wait_quiet("hit under a fill of one set");
    u_mem.r_latency[1] = 8;
    spill(seg_of(11, 42, 0));
    wait_quiet("evict in set 42");
    spill(seg_of(12, 42, 0));
    wait_quiet("evict again in set 42");
    refill(line_x);
    wait_quiet("refill of line 9/42");

    // The least recently used way is evicted; spill and refill lookups both count as use
    peers_fast();
    spill(seg_of(1, 44, 0));
    wait_quiet("LRU: first line");
    spill(seg_of(2, 44, 0));
    wait_quiet("LRU: second line");
    spill(seg_of(1, 44, 1));
    wait_quiet("LRU: first line again");
    eviction_expected = ctr_address(seg_of(2, 44, 0));
    eviction_armed = 1'b1;
    spill(seg_of(3, 44, 0));
    wait_quiet("LRU: third line");
    if (eviction_armed) fail("LRU: no eviction for the third line of set 44");
    refill(seg_of(1, 44, 0));
    wait_quiet("LRU: refill of the first line");
    eviction_expected = ctr_address(seg_of(3, 44, 0));
    eviction_armed = 1'b1;
    spill(seg_of(4, 44, 0));
    wait_quiet("LRU: fourth line");
    if (eviction_armed) fail("LRU: no eviction for the fourth line of set 44");
    eviction_armed = 1'b0;

    // Two refill lookups in a row after a spill: the second refill's miss evicts the spilled line
    spill(seg_of(1, 45, 0));
    wait_quiet("LRU: spilled line of set 45");
    eviction_expected = ctr_address(seg_of(1, 45, 0));
    eviction_armed = 1'b1;
    refill(seg_of(2, 45, 0));
    refill(seg_of(3, 45, 0));
    wait_quiet("LRU: two refill lookups in set 45");
    if (eviction_armed) fail("LRU: no eviction for the third line of set 45");
    eviction_armed = 1'b0;

    // FLUSH and KEY_LOAD need IDLE
    peers_fast();
    spill(seg_of(13, 43, 0));
    reg_write(REG_CTRL, CMD_FLUSH);
    err_model[ERR_CMD] = 1'b1;
    reg_write(REG_CTRL, CMD_KEY_LOAD);
    wait_quiet("commands while busy");
    check_errors("FLUSH and KEY_LOAD while busy");
    clear_errors(7'h7F);
    check_errors("cleared");

    // A flush in the middle of the run
    sw_drain();
    sw_flush("mid-run flush");
    sw_resume();
    for (int t = 1; t <= 4; t++) refill(seg_of(t, 40, 3));
    finish_checks();
  endtask

  // Run 3: replay then release, poison after REPLAY_MAX, R error responses
  task automatic test_replay();
    logic [127:0] key;
    logic [24:0]  segs [10];
    key = be(128'hfeffe9928665731c6d6a8f9467308308);
    start_run("replay", key, 90000);
    sw_start(key, 32'h0000_3003, 3'd6, SEG_BASE, TAG_BASE, CTR_BASE);
    for (int i = 0; i < 10; i++) begin
      segs[i] = seg_of(20 + i, 60 + i, i % 4);
      spill(segs[i]);
    end
    wait_quiet("spills");

    // Corrupt the first read only
    u_mem.corrupt_read(seg_address(segs[0], 5), 1);
    refill(segs[0], REFILL_DATA, 2);
    wait_quiet("replay then release");

    // Corrupt every read of the tag
    u_mem.corrupt_read(tag_address(segs[1]), 1000);
    refill(segs[1], REFILL_POISON, 1 + replay_max);
    wait_quiet("poison");
    check_errors("poison");
    check_err_seg("poison");
    clear_errors(7'h7F);

    // R error on the first read, and on every read
    u_mem.fail_read(seg_address(segs[2], 64), 2'b10, 1);
    refill(segs[2], REFILL_DATA, 2);
    u_mem.fail_read(tag_address(segs[3]), 2'b11, 1000);
    refill(segs[3], REFILL_POISON, 1 + replay_max);
    wait_quiet("R errors");

    // The last allowed replay passes; a good refill follows a poisoned one
    u_mem.corrupt_read(seg_address(segs[4], 127), replay_max);
    refill(segs[4], REFILL_DATA, 1 + replay_max);
    u_mem.corrupt_read(seg_address(segs[5], 0), 1000);
    refill(segs[5], REFILL_POISON, 1 + replay_max);
    refill(segs[6]);
    wait_quiet("last replay, then poison and release");
    u_mem.clear_faults();
    check_errors("replays");
    clear_errors(7'h7F);

    // Replays of queued refills, with the read address channel and the AES engine stalling
    u_mem.ar_ready_percent = 50;
    u_aes.stall_percent = 60;
    u_mem.corrupt_read(seg_address(segs[0], 17), 1);
    u_mem.corrupt_read(tag_address(segs[2]), 2);
    u_mem.corrupt_read(seg_address(segs[4], 120), 1);
    u_mem.corrupt_read(seg_address(segs[6], 64), 1);
    u_mem.corrupt_read(tag_address(segs[8]), 1);
    refill(segs[0], REFILL_DATA, 2);
    refill(segs[2], REFILL_DATA, 3);
    refill(segs[4], REFILL_DATA, 2);
    refill(segs[6], REFILL_DATA, 2);
    refill(segs[8], REFILL_DATA, 2);
    refill(segs[0]);
    wait_quiet("replays of queued refills");
    u_mem.ar_ready_percent = 100;
    u_aes.stall_percent = 0;
    u_mem.clear_faults();

    // A replay decided while the next refill's reads are issued
    for (int early = 0; early < 30; early++) begin
      refill_near_decision(segs[1 + early % 2], segs[5], early);
    end
    u_mem.clear_faults();

    // No replay
    reg_write(REG_REPLAY_MAX, 32'h0);
    replay_max = 0;
    reg_expect(REG_REPLAY_MAX, 32'h0, 32'hFFFF_FFFF, "REPLAY_MAX 0");
    u_mem.corrupt_read(seg_address(segs[7], 10), 1);
    refill(segs[7], REFILL_POISON, 1);
    refill(segs[8]);
    wait_quiet("REPLAY_MAX 0");

    // One replay
    reg_write(REG_REPLAY_MAX, 32'h1);
    replay_max = 1;
    u_mem.corrupt_read(seg_address(segs[8], 99), 1);
    refill(segs[8], REFILL_DATA, 2);
    u_mem.corrupt_read(tag_address(segs[9]), 2);
    refill(segs[9], REFILL_POISON, 2);
    wait_quiet("REPLAY_MAX 1");

    // Fifteen replays, the last one passes
    reg_write(REG_REPLAY_MAX, 32'hF);
    replay_max = 15;
    reg_expect(REG_REPLAY_MAX, 32'hF, 32'hFFFF_FFFF, "REPLAY_MAX 15");
    u_mem.corrupt_read(tag_address(segs[6]), 15);
    refill(segs[6], REFILL_DATA, 16);
    wait_quiet("REPLAY_MAX 15");
    u_mem.clear_faults();
    reg_write(REG_REPLAY_MAX, 32'h3);
    replay_max = 3;
    check_errors("replay counts");
    clear_errors(7'h7F);
    finish_checks();
  endtask

  // Refill one segment with a replay, and offer the next refill a given number of beats before its last R beat
  task automatic refill_near_decision(input logic [24:0] replayed, input logic [24:0] next, input int unsigned early_beats);
    int unsigned beats;
    int unsigned start;
    u_mem.corrupt_read(seg_address(replayed, 127), 1);
    refill(replayed, REFILL_DATA, 2);
    beats = 0;
    start = cycle;
    while (beats + early_beats < 129 && cycle - start < 5000) begin
      @(posedge clk);
      if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && m_axi_rid == 4'd0) beats++;
    end
    refill(next);
    wait_quiet("refill offered near a replay decision");
  endtask

  // Recover from SPILL_BLOCKED with a new epoch
  task automatic recover(input logic [31:0] epoch);
    sw_shadows(epoch, shadow_channel, shadow_seg_base, shadow_tag_base, shadow_ctr_base);
    sw_drain();
    sw_key_load();
  endtask

  // A spill's counter line is evicted by two other lines of its set before its commit, and the refetch fill fails
  task automatic commit_failure(input logic [31:0] recovery_epoch);
    logic [24:0] target;
    logic [24:0] first_other;
    logic [24:0] second_other;
    logic [31:0] status;
    int unsigned start;
    int unsigned fills;
    target = seg_of(8, 130, 1);
    first_other = seg_of(9, 130, 0);
    second_other = seg_of(10, 130, 2);
    preload_segment(first_other, 32'd5, next_serial++);
    preload_segment(second_other, 32'd9, next_serial++);
    fill_count.delete();

    // Hold the packet, so that the spill has read its counter and waits for its data
    u_compute.data_gap_percent = 100;
    spill(target, 128, -1, SPILL_COMMIT_ERROR);
    start = cycle;
    while (!(fill_count.exists(ctr_address(target)) && counter_outstanding == 0) && cycle - start < 3000) @(posedge clk);
    if (!fill_count.exists(ctr_address(target))) fail("commit failure: no counter fill for the waiting spill");

    // Two refills allocate the other tags of the set; the second evicts the spill's line, now least recently used
    refill(first_other);
    refill(second_other);
    start = cycle;
    while ((refill_waiting.size() > 0 || refill_flight.size() > 0) && cycle - start < 5000) @(posedge clk);
    if (refill_flight.size() > 0) fail("commit failure: refills of the set not done");
    if (u_compute.beat_index != 0 || spill_flight.size() != 1) fail("commit failure: the held packet moved");

    // Release the packet: the commit misses, and the fill that refetches the line is answered with SLVERR
    u_mem.fail_read(ctr_address(target), 2'b10, 1);
    u_compute.data_gap_percent = 0;
    wait_quiet("commit whose refetch fill fails");
    fills = fill_count.exists(ctr_address(target)) ? fill_count[ctr_address(target)] : 0;
    note($sformatf("commit failure: line of seg %h filled %0d times", target, fills));
    if (fills != 2)
      fail($sformatf("commit failure: line of seg %h filled %0d times, expected 2 (lookup, then refetch for the commit)", target, fills));
    wait_status(ST_SPILL_BLOCKED, 1'b1, 5000, status);
    blocked_state = 2;

    // No other spill was in flight, so SPILL_AXI comes from this spill alone
    err_loose[ERR_SPILL_AXI] = 1'b0;
    check_errors("commit failure");
    check_err_seg("commit failure");
    u_mem.clear_faults();
    recover(recovery_epoch);
    check_errors("commit failure, after KEY_LOAD");
    clear_errors(7'h7F);
    check_errors("commit failure, cleared");
  endtask

  // Hold a spill's packet after its counter read, and evict the spill's clean counter line with refills of two
  // other lines of its set, so that the spill's commit misses
  task automatic evict_before_commit(input logic [24:0] target, input logic [24:0] first_other, input logic [24:0] second_other,
                                     input logic [24:0] also_read, input string where);
    int unsigned start;
    start = cycle;
    while (!(fill_count.exists(ctr_address(target)) && (also_read === target || fill_count.exists(ctr_address(also_read))) &&
             counter_outstanding == 0) && cycle - start < 3000) @(posedge clk);
    if (!fill_count.exists(ctr_address(target))) fail($sformatf("%s: no counter fill for the held spill", where));
    if (!fill_count.exists(ctr_address(also_read))) fail($sformatf("%s: no counter fill for seg %h", where, also_read));
    refill(first_other);
    refill(second_other);
    start = cycle;
    while ((refill_waiting.size() > 0 || refill_flight.size() > 0) && cycle - start < 5000) @(posedge clk);
    if (refill_flight.size() > 0) fail($sformatf("%s: refills of the set not done", where));
    if (u_compute.beat_index != 0) fail($sformatf("%s: the held packet moved", where));
  endtask

  // Find the completion of a segment in the log
  function automatic int done_index(input logic [24:0] seg, input int from);
    for (int i = from; i < done_log.size(); i++) if (done_log[i].seg == seg) return i;
    return -1;
  endfunction

  // The commit of S1 misses and its fill is slow; the commit of S2 hits and is answered first; then S1's fill fails.
  // Each answer carries its spill's in-flight entry, so S1 ends with AXI and S2 with OK, in acceptance order.
  task automatic commit_answer_order(input logic [31:0] recovery_epoch);
    logic [24:0] first;
    logic [24:0] second;
    logic [24:0] first_other;
    logic [24:0] second_other;
    logic [31:0] status;
    int unsigned second_serial;
    int unsigned second_end;
    int unsigned start;
    int          log_start;
    int          first_done;
    int          second_done;
    first = seg_of(11, 140, 1);
    second = seg_of(11, 150, 2);
    first_other = seg_of(12, 140, 0);
    second_other = seg_of(13, 140, 3);
    preload_segment(first_other, 32'd5, next_serial++);
    preload_segment(second_other, 32'd7, next_serial++);
    fill_count.delete();
    log_start = done_log.size();

    // Hold both packets until both counters are read, then evict the line of S1
    u_compute.data_gap_percent = 100;
    spill(first, 128, -1, SPILL_COMMIT_ERROR);
    second_serial = next_serial;
    spill(second);
    evict_before_commit(first, first_other, second_other, second, "answer order");

    // Slow fills from here on, and the refetch of S1's line fails
    u_mem.r_latency[1] = 400;
    u_mem.fail_read(ctr_address(first), 2'b10, 1);
    u_compute.data_gap_percent = 0;
    start = cycle;
    second_end = 0;
    while (!traffic_done() && cycle - start < 8000) begin
      @(posedge clk);
      if (second_end == 0 && u_compute.packet_consumed(second_serial)) second_end = cycle;
    end
    wait_quiet("answer order");
    u_mem.r_latency[1] = 8;

    // S2's commit was taken and answered while S1's refetch was still out
    if (!fill_answer_cycle.exists(ctr_address(first)) || second_end == 0)
      fail("answer order: no refetch answer for S1, or S2's packet never ended");
    else begin
      note($sformatf("answer order: S2's packet ended at cycle %0d, S1's refetch answered at cycle %0d", second_end,
                     fill_answer_cycle[ctr_address(first)]));
      if (fill_answer_cycle[ctr_address(first)] < second_end + 100)
        fail("answer order: S1's refetch was answered too early to come after S2's commit");
    end
    if (fill_count[ctr_address(first)] != 2)
      fail($sformatf("answer order: line of S1 filled %0d times, expected 2", fill_count[ctr_address(first)]));
    if (fill_count[ctr_address(second)] != 1)
      fail($sformatf("answer order: line of S2 filled %0d times, expected 1 (its commit hits)", fill_count[ctr_address(second)]));

    // S1 ends with AXI, S2 with OK, and in acceptance order
    first_done = done_index(first, log_start);
    second_done = done_index(second, log_start);
    if (first_done < 0 || second_done < 0) fail("answer order: a spill_done is missing");
    else begin
      if (done_log[first_done].code != DONE_AXI)
        fail($sformatf("answer order: S1 ended with %0d, expected 3 (AXI)", done_log[first_done].code));
      if (done_log[second_done].code != DONE_OK)
        fail($sformatf("answer order: S2 ended with %0d, expected 0 (OK)", done_log[second_done].code));
      if (second_done != first_done + 1)
        fail("answer order: spill_done order is not acceptance order");
    end
    wait_status(ST_SPILL_BLOCKED, 1'b1, 5000, status);
    blocked_state = 2;
    err_loose[ERR_SPILL_AXI] = 1'b0;
    check_errors("answer order");
    check_err_seg("answer order");

    // S2's version is in the counter, S1's is not
    refill(second, REFILL_DATA, 1);
    refill(first, REFILL_POISON, 1 + replay_max);
    wait_quiet("refills after the answer order");
    u_mem.clear_faults();
    recover(recovery_epoch);
    clear_errors(7'h7F);
  endtask

  // A commit answered on a hit does not survive a later failed write-back of its line. The spill ends with OK,
  // CTR_WB is set without ERR_SEG, spills are refused, and a refill of the segment reads the old counter and is
  // poisoned after every read.
  task automatic writeback_after_ok(input logic [31:0] recovery_epoch);
    logic [24:0] target;
    logic [24:0] first_other;
    logic [24:0] second_other;
    logic [127:0] line;
    logic [31:0] status;
    int unsigned start;
    int          index;
    int          log_start;
    target = seg_of(14, 160, 0);
    first_other = seg_of(15, 160, 1);
    second_other = seg_of(16, 160, 2);
    preload_counter(target, 32'd6);
    preload_segment(first_other, 32'd3, next_serial++);
    preload_segment(second_other, 32'd4, next_serial++);
    log_start = done_log.size();

    // The spill's write responses come late; its commit hits at the packet end
    u_mem.b_latency = 600;
    u_mem.fail_write(ctr_address(target), 2'b10, 1);
    spill(target);
    start = cycle;
    while (spill_waiting.size() > 0 && cycle - start < 5000) @(posedge clk);
    start = cycle;
    index = 0;
    while (cycle - start < 3000) begin
      @(posedge clk);
      index = oldest_spill(target);
      if (index < 0 || spill_flight[index].tag_writes == 1) break;
    end
    if (index < 0 || spill_flight[index].tag_writes != 1) fail("write-back after OK: no tag write of the spill");

    // Two refills of the set evict the dirty line, and its write-back fails while the spill waits for its B
    refill(first_other);
    refill(second_other);
    start = cycle;
    while (!err_model[ERR_CTR_WB] && cycle - start < 3000) @(posedge clk);
    if (!err_model[ERR_CTR_WB]) fail("write-back after OK: no eviction error");
    if (oldest_spill(target) < 0) fail("write-back after OK: the spill completed before the eviction error");
    u_mem.b_latency = 3;
    wait_quiet("write-back error after a commit answer");
    index = done_index(target, log_start);
    if (index < 0) fail("write-back after OK: no spill_done");
    else if (done_log[index].code != DONE_OK)
      fail($sformatf("write-back after OK: spill ended with %0d, expected 0 (OK)", done_log[index].code));
    line = u_mem.peek(ctr_address(target));
    if (line[31:0] != 32'd6) fail($sformatf("write-back after OK: memory counter %0d, expected 6", line[31:0]));

    // CTR_WB and irq, SPILL_BLOCKED, and ERR_SEG left as it was
    wait_status(ST_SPILL_BLOCKED, 1'b1, 5000, status);
    blocked_state = 2;
    err_loose[ERR_SPILL_AXI] = 1'b0;
    check_errors("write-back after OK");
    check_err_seg("write-back after OK");

    // The segment falls back to version 6 and is poisoned after 1 + REPLAY_MAX reads; spills are refused
    ctr_pred[target] = 6;
    ctr_done[target] = 6;
    ctr_uncertain.delete(target);
    stored_uncertain.delete(target);
    commit_lost.delete(target);
    stored.delete(target);
    refill(target, REFILL_POISON, 1 + replay_max);
    wait_quiet("refill after a lost commit");
    check_errors("refill after a lost commit");
    check_err_seg("refill after a lost commit");
    spill(seg_of(14, 161, 0));
    wait_quiet("spill while blocked");
    err_model[ERR_SPILL_AXI] = 1'b1;
    err_loose[ERR_SPILL_AXI] = 1'b0;
    err_seg_model = seg_of(14, 161, 0);
    check_errors("spill while blocked");
    check_err_seg("spill while blocked");

    // Recovery: a key load with a new epoch, then the segment is spilled again
    u_mem.clear_faults();
    recover(recovery_epoch);
    clear_errors(7'h7F);
    spill(target);
    wait_quiet("spill after recovery");
    refill(target);
    wait_quiet("refill after recovery");
  endtask

  // Run 4: AXI error responses on segment writes, evictions and fills
  task automatic test_axi_errors();
    logic [127:0] key;
    logic [31:0]  status;
    logic [24:0]  first;
    logic [24:0]  second;
    logic [24:0]  kept;
    key = be(128'h7c5a3e1f0b2d4c6e8f9a1b2c3d4e5f60);
    start_run("axi_errors", key, 90000);
    sw_start(key, 32'h0000_4004, 3'd3, SEG_BASE, TAG_BASE, CTR_BASE);
    kept = seg_of(4, 72, 0);
    spill(kept);
    wait_quiet("first spill");

    // B error on a data burst, then on the tag
    first = seg_of(4, 70, 0);
    second = seg_of(4, 71, 1);
    u_mem.fail_write(seg_address(first, 32), 2'b10, 1);
    write_fault_seg[first] = 1'b1;
    spill(first);
    wait_quiet("B error on a burst");
    check_errors("B error on a burst");
    check_err_seg("B error on a burst");
    write_fault_seg.delete(first);
    u_mem.fail_write(tag_address(second), 2'b11, 1);
    write_fault_seg[second] = 1'b1;
    spill(second);
    wait_quiet("B error on a tag");
    write_fault_seg.delete(second);
    refill(first);
    refill(second);
    wait_quiet("refills after write errors");
    check_errors("write errors");
    clear_errors(7'h7F);

    // Eviction error: the dirty line is lost, spills are refused until KEY_LOAD
    spill(seg_of(1, 80, 0));
    spill(seg_of(2, 80, 0));
    wait_quiet("two dirty lines in set 80");
    u_mem.fail_write(ctr_address(seg_of(1, 80, 0)), 2'b10, 1);
    u_mem.fail_write(ctr_address(seg_of(2, 80, 0)), 2'b10, 1);
    spill(seg_of(3, 80, 0));
    wait_quiet("eviction with an error");
    wait_status(ST_SPILL_BLOCKED, 1'b1, 5000, status);
    blocked_state = 2;
    u_mem.clear_faults();
    spill(seg_of(5, 90, 0));
    spill(seg_of(5, 91, 0));
    refill(kept);
    wait_quiet("spills while blocked");
    check_errors("eviction error");
    recover(32'h0000_4005);
    clear_errors(7'h7F);
    spill(seg_of(1, 80, 0));
    wait_quiet("spill after recovery");
    refill(seg_of(1, 80, 0));
    wait_quiet("refill after recovery");

    // Fill error: the waiting refill is poisoned without a read
    u_mem.fail_read(ctr_address(seg_of(6, 100, 0)), 2'b10, 1);
    refill(seg_of(6, 100, 0), REFILL_POISON, 0);
    wait_quiet("fill error");
    wait_status(ST_SPILL_BLOCKED, 1'b1, 5000, status);
    blocked_state = 2;
    check_errors("fill error");
    check_err_seg("fill error");
    refill(seg_of(6, 100, 0));
    spill(seg_of(6, 100, 1));
    wait_quiet("after a fill error");
    recover(32'h0000_4006);
    clear_errors(7'h7F);

    // A spill that waits on a failed fill is refused
    u_mem.fail_read(ctr_address(seg_of(7, 110, 0)), 2'b11, 1);
    spill(seg_of(7, 110, 0), 128, -1, SPILL_REFUSED);
    wait_quiet("spill on a failed fill");
    wait_status(ST_SPILL_BLOCKED, 1'b1, 5000, status);
    blocked_state = 2;
    check_errors("spill on a failed fill");
    u_mem.clear_faults();
    recover(32'h0000_4007);
    clear_errors(7'h7F);

    // Commit-failure rule: the spill ends with AXI
    commit_failure(32'h0000_4008);

    // Answers matched to their spills, and a failed write-back after an OK
    commit_answer_order(32'h0000_4009);
    writeback_after_ok(32'h0000_400A);
    spill(seg_of(7, 110, 0));
    refill(kept);
    finish_checks();
  endtask

  // Run 5: counter wrap, FRAME, refused spills still take their packets
  task automatic test_wrap_frame();
    logic [127:0] key;
    logic [24:0]  wrap_first;
    logic [24:0]  wrap_second;
    logic [24:0]  framed;
    logic [24:0]  inner;
    logic [24:0]  follower;
    key = be(128'h3243f6a8885a308d313198a2e0370734);
    start_run("wrap_frame", key, 90000);
    sw_start(key, 32'h0000_5005, 3'd5, SEG_BASE, TAG_BASE, CTR_BASE);
    wrap_first = seg_of(7, 120, 1);
    wrap_second = seg_of(7, 121, 2);
    framed = seg_of(7, 122, 3);
    inner = seg_of(7, 123, 0);
    follower = seg_of(7, 124, 0);

    // A counter at 0xFFFF_FFFF: WRAP, and the packet is taken
    preload_segment(wrap_first, 32'hFFFF_FFFF, next_serial++);
    preload_counter(wrap_second, 32'hFFFF_FFFE);
    spill(wrap_first);
    spill(follower);
    wait_quiet("WRAP");
    check_errors("WRAP");
    refill(wrap_first);
    spill(wrap_second);
    spill(wrap_second);
    refill(wrap_second);
    wait_quiet("last version, then WRAP");
    check_errors("WRAP twice");
    clear_errors(7'h7F);

    // Short, long and one-beat packets: FRAME, and the counter stays
    spill(framed, 5);
    spill(framed, 130);
    spill(framed, 1);
    spill(framed, 127);
    wait_quiet("FRAME");
    check_errors("FRAME");
    check_err_seg("FRAME");
    spill(framed);
    refill(framed);
    wait_quiet("spill after FRAME");
    clear_errors(7'h7F);

    // Beats outside a packet are dropped; spill_first inside a packet is data
    loose_beats(3);
    spill(inner, 128, 50);
    loose_beats(1);
    spill(follower);
    refill(inner);
    refill(follower);
    wait_quiet("loose beats");

    // FRAME, then the same segment again
    spill(follower, 64);
    refill(follower);
    spill(follower);
    refill(follower);
    wait_quiet("FRAME then a good packet");
    check_errors("FRAME again");
    clear_errors(7'h7F);
    finish_checks();
  endtask

  // Key load with a spill and a refill of one segment waiting: both are taken at the first edge that the readies allow
  task automatic key_load_with_waiting(input logic [24:0] seg, input logic [31:0] epoch, input logic [2:0] channel);
    logic [31:0] status;
    sw_shadows(epoch, channel, SEG_BASE, TAG_BASE, CTR_BASE);
    sw_drain();
    load_working_copies();
    key_loading = 1'b1;
    u_mem.quiet = 1'b1;
    aes_key_requests = 0;
    reg_write(REG_CTRL, CMD_KEY_LOAD);
    descriptors_refused = 1'b0;
    spill(seg);
    refill(seg);
    wait_status(ST_KEY_VALID, 1'b1, 20000, status);
    key_loading = 1'b0;
    u_mem.quiet = 1'b0;
    if (aes_key_requests != 1) fail($sformatf("%0d KEY requests in one key load", aes_key_requests));
    check_key_end("key load with descriptors waiting");
    if (spill_flight.size() != 1 || refill_flight.size() != 1) begin
      fail($sformatf("end of a key load: %0d spills and %0d refills taken, expected one each", spill_flight.size(), refill_flight.size()));
    end
    else begin
      note($sformatf("end of a key load: spill taken %0d and refill %0d cycles after the KEY response",
                     spill_flight[0].accept_cycle - key_response_cycle, refill_flight[0].accept_cycle - key_response_cycle));
      if (spill_flight[0].accept_cycle != key_ready_cycle || refill_flight[0].accept_cycle != key_ready_cycle)
        fail($sformatf("end of a key load: descriptors taken %0d and %0d cycles after the KEY response, expected %0d",
                       spill_flight[0].accept_cycle - key_response_cycle, refill_flight[0].accept_cycle - key_response_cycle,
                       KEY_READY_CYCLES));
    end
    wait_quiet("first spill and refill after a key load");
  endtask

  // Run 6: key change with a held refill, DRAIN, RESUME, FLUSH before a key load
  task automatic test_key_change();
    logic [127:0] key_1;
    logic [127:0] key_2;
    logic [127:0] key_3;
    logic [31:0]  status;
    logic [24:0]  segs [5];
    int unsigned  start;
    key_1 = be(128'h0f1e2d3c4b5a69788796a5b4c3d2e1f0);
    key_2 = be(128'h8899aabbccddeeff0011223344556677);
    key_3 = be(128'h13579bdf02468ace13579bdf02468ace);
    start_run("key_change", key_1, 90000);
    sw_start(key_1, 32'h0000_6001, 3'd4, SEG_BASE, TAG_BASE, CTR_BASE);
    for (int i = 0; i < 5; i++) segs[i] = seg_of(30 + i, 150 + i, i % 4);
    for (int i = 0; i < 4; i++) spill(segs[i]);
    wait_quiet("spills under the first key");

    // A verified refill held by refill_ready keeps the block from IDLE
    u_compute.refill_hold = 1'b1;
    refill(segs[0]);
    start = cycle;
    while (refill_valid !== 1'b1 && cycle - start < 5000) @(posedge clk);
    if (refill_valid !== 1'b1) fail("held refill: no refill_valid");
    reg_write(REG_CTRL, CMD_DRAIN);
    for (int i = 0; i < 3; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[ST_DRAINING] || status[ST_IDLE]) fail($sformatf("STATUS %h with a held refill while draining", status));
      descriptors_refused = 1'b1;
      wait_cycles(100);
    end
    spill(segs[4]);
    wait_cycles(200);
    if (spill_waiting.size() != 1) fail("spill descriptor taken while draining");
    u_compute.refill_hold = 1'b0;
    start = cycle;
    while (refill_flight.size() > 0 && cycle - start < 5000) @(posedge clk);
    wait_status(ST_IDLE, 1'b1, 5000, status);

    // New engine key and epoch; a shadow write and commands during the key load
    set_engine_key(key_2);
    reg_write(REG_KEY_EPOCH, 32'h0000_6002);
    shadow_epoch = 32'h0000_6002;
    load_working_copies();
    key_loading = 1'b1;
    u_mem.quiet = 1'b1;
    reg_write(REG_CTRL, CMD_KEY_LOAD);
    descriptors_refused = 1'b0;
    reg_read(REG_STATUS, status);
    if (!status[ST_KEY_VALID] && (!status[ST_KEY_LOADING] || status[ST_IDLE])) fail($sformatf("STATUS %h during key load", status));
    reg_write(REG_KEY_EPOCH, 32'h0000_6003);
    shadow_epoch = 32'h0000_6003;
    reg_write(REG_CTRL, CMD_KEY_LOAD);
    reg_write(REG_CTRL, CMD_FLUSH);
    err_model[ERR_CMD] = 1'b1;
    wait_status(ST_KEY_VALID, 1'b1, 20000, status);
    key_loading = 1'b0;
    u_mem.quiet = 1'b0;

    // Old segments are poisoned; new ones work
    refill(segs[1]);
    spill(segs[1]);
    refill(segs[1]);
    refill(segs[4]);
    wait_quiet("after the key change");
    check_errors("key change");
    clear_errors(7'h7F);

    // DRAIN and RESUME keep the key
    sw_drain();
    sw_resume();
    spill(segs[2]);
    refill(segs[2]);
    wait_quiet("after RESUME");

    // FLUSH before a key load keeps the counters
    sw_drain();
    sw_flush("before the third key");
    sw_shadows(32'h0000_6004, 3'd4, SEG_BASE, TAG_BASE, CTR_BASE);
    set_engine_key(key_3);
    sw_key_load();
    spill(segs[1]);
    spill(segs[2]);
    refill(segs[1]);
    refill(segs[3]);
    wait_quiet("after the third key");
    clear_errors(7'h7F);

    // STATUS read in each cycle around the end of a key load
    key_load_sweep();
    spill(segs[3]);
    refill(segs[3]);
    wait_quiet("after the key load sweep");

    // The first spill after a key load uses the new working copies and key powers
    key_load_with_waiting(segs[4], 32'h0000_6005, 3'd6);
    finish_checks();
  endtask

  // Release a core reset and use every port in the first cycle after it
  task automatic core_reset_now(input string where, input logic [127:0] key, input logic [31:0] epoch, input logic [24:0] first_seg);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    note($sformatf("core reset %s", where));
    #0.13;
    rst_n = 1'b0;
    #(reset_min_ns);
    rst_n = 1'b1;
    spill(first_seg);
    u_apb.call(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, data, error, aborted);
    if (aborted || error || data !== ID_VALUE) fail($sformatf("%s: first APB access after core reset read %h", where, data));
    check_reset_values(where);
    if (spill_waiting.size() != 1) fail($sformatf("%s: descriptor taken before the key load", where));
    sw_start(key, epoch, 3'd1, SEG_BASE, TAG_BASE, CTR_BASE);
  endtask

  // Run 7: core reset alone in mid-traffic, mid-burst, mid-segment, during a key load and an APB access
  task automatic test_core_reset();
    logic [127:0] key;
    logic [127:0] key_2;
    logic [24:0]  segs [8];
    int unsigned  start;
    logic [31:0]  data;
    bit           error;
    bit           aborted;
    key = be(128'h4a6f1c2e3b5d7f9081a3c5e7092b4d6f);
    key_2 = be(128'h5b7c9d1e3f5a7b9c1d3e5f7a9b1c3d5e);
    start_run("core_reset", key, 120000);
    sw_start(key, 32'h0000_7001, 3'd1, SEG_BASE, TAG_BASE, CTR_BASE);
    for (int i = 0; i < 8; i++) segs[i] = seg_of(40 + i, 160 + i, i % 4);
    for (int i = 0; i < 4; i++) spill(segs[i]);
    wait_quiet("spills before reset");

    // Mid-traffic
    peers_stalling(10);
    for (int i = 4; i < 8; i++) spill(segs[i]);
    for (int i = 0; i < 4; i++) refill(segs[i]);
    wait_cycles($urandom_range(300, 900));
    #0.3;
    core_reset_now("in mid-traffic", key, 32'h0000_7002, segs[4]);
    refill(segs[0]);
    refill(segs[4]);
    spill(segs[5]);
    refill(segs[5]);
    wait_quiet("after reset in mid-traffic");

    // Mid-burst: after the fifth W beat of a data burst
    for (int i = 0; i < 3; i++) spill(segs[i]);
    start = cycle;
    while (w_beats_open != 5 && cycle - start < 5000) @(posedge clk);
    if (w_beats_open != 5) fail("no data burst reached its fifth beat");
    core_reset_now("in mid-burst", key, 32'h0000_7003, segs[6]);
    refill(segs[6]);
    spill(segs[0]);
    refill(segs[0]);
    wait_quiet("after reset in mid-burst");

    // Mid-segment: after 60 of 128 beats; the source goes on with the packet
    peers_fast();
    spill(segs[7]);
    start = cycle;
    while (u_compute.beat_index != 60 && cycle - start < 5000) @(posedge clk);
    if (u_compute.beat_index != 60) fail("no spill packet reached beat 60");
    #0.2;
    core_reset_now("in mid-segment", key, 32'h0000_7004, segs[7]);
    refill(segs[7]);
    wait_quiet("after reset in mid-segment");

    // During a key load; the engine key changes while the block is in reset
    sw_shadows(32'h0000_7005, 3'd1, SEG_BASE, TAG_BASE, CTR_BASE);
    sw_drain();
    load_working_copies();
    key_loading = 1'b1;
    aes_key_requests = 0;
    key_load_written = 1'b0;
    fork
      begin
        reg_write(REG_CTRL, CMD_KEY_LOAD);
        key_load_written = 1'b1;
      end
    join_none
    start = cycle;
    while (aes_key_requests == 0 && cycle - start < 5000) @(posedge clk);
    if (aes_key_requests == 0) fail("no KEY request after KEY_LOAD");
    #0.4;
    rst_n = 1'b0;
    set_engine_key(key_2);
    #(reset_min_ns);
    rst_n = 1'b1;
    wait (key_load_written);

    // The cut KEY_LOAD write may be carried out after the reset, where it is refused with CMD
    reg_read(REG_ERR_STATUS, data);
    if ((data & ~(32'h1 << ERR_CMD)) != 0) fail($sformatf("ERR_STATUS %h after a reset during a key load", data));
    reg_write(REG_ERR_STATUS, 32'h7F);
    check_reset_values("after reset during a key load");
    sw_start(key_2, 32'h0000_7006, 3'd1, SEG_BASE, TAG_BASE, CTR_BASE);
    spill(segs[1]);
    refill(segs[1]);
    wait_quiet("after reset during a key load");

    // Across an APB access, in steps of a quarter pclk cycle
    for (int step = 0; step < 24; step++) begin
      @(posedge pclk);
      #1.1;
      fork
        begin
          u_apb.call(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, data, error, aborted);
          if (aborted || error || data !== ID_VALUE)
            fail($sformatf("APB read of ID across a core reset at %0.1f ns: aborted %0d error %0d data %h", 2.5 * step, aborted, error, data));
        end
        begin
          #(2.5 * step);
          rst_n = 1'b0;
          #(reset_min_ns);
          rst_n = 1'b1;
        end
      join
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "APB read after a core reset across an access");
    end
    sw_start(key_2, 32'h0000_7007, 3'd1, SEG_BASE, TAG_BASE, CTR_BASE);
    for (int i = 0; i < 4; i++) begin
      spill(segs[i]);
      refill(segs[i]);
    end
    finish_checks();
  endtask

  // Run 8: APB reset alone across each cycle of an access; both resets together
  task automatic test_apb_reset();
    logic [127:0] key;
    logic [31:0]  data;
    logic [31:0]  old_epoch;
    logic [31:0]  new_epoch;
    logic [24:0]  segs [8];
    bit           error;
    bit           aborted;
    realtime      start_time;
    realtime      reset_time;
    real          access_ns;
    int unsigned  steps;
    key = be(128'h6b1d3f5a7c9e0b2d4f6a8c1e3b5d7f90);
    start_run("apb_reset", key, 120000);
    sw_start(key, 32'h0000_8001, 3'd7, SEG_BASE, TAG_BASE, CTR_BASE);
    for (int i = 0; i < 8; i++) segs[i] = seg_of(50 + i, 170 + i, i % 4);
    for (int i = 0; i < 8; i++) spill(segs[i]);
    wait_quiet("spills");

    // Traffic that goes on through the APB resets
    peers_stalling(10);
    for (int i = 0; i < 8; i++) begin
      refill(segs[i]);
      spill(segs[i]);
    end
    for (int i = 0; i < 8; i++) refill(segs[i]);

    // Length of one access
    start_time = $realtime;
    reg_read(REG_ID, data);
    access_ns = $realtime - start_time;
    steps = int'(access_ns / 2.5) + 4;
    note($sformatf("APB access takes %.1f ns; %0d reset start points", access_ns, steps));
    old_epoch = shadow_epoch;

    // Writes, then reads, each cut by an APB reset at every start point
    for (int write = 1; write >= 0; write--) begin
      for (int step = 0; step < int'(steps); step++) begin
        new_epoch = $urandom;
        @(posedge pclk);
        #1.1;
        fork
          u_apb.call(write[0], write ? REG_KEY_EPOCH : REG_REPLAY_MAX, new_epoch, 4'hF, 1'b1, data, error, aborted);
          begin
            #(2.5 * step);
            apb_presetn = 1'b0;
            reset_time = $realtime;
          end
        join
        if (!write && !aborted && data !== 32'(replay_max)) fail($sformatf("REPLAY_MAX read %h across an APB reset", data));
        #(reset_time + reset_min_ns - $realtime);
        apb_presetn = 1'b1;
        u_apb.call(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, data, error, aborted);
        if (aborted || error || data !== ID_VALUE)
          fail($sformatf("first APB access after an APB reset at %.1f ns read %h error %0d", 2.5 * step, data, error));
        if (write) begin
          reg_read(REG_KEY_EPOCH, data);
          if (data !== old_epoch && data !== new_epoch)
            fail($sformatf("KEY_EPOCH %h after a write cut by an APB reset, expected %h or %h", data, old_epoch, new_epoch));
          old_epoch = data;
          shadow_epoch = data;
        end
        else reg_expect(REG_REPLAY_MAX, 32'(replay_max), 32'hFFFF_FFFF, "REPLAY_MAX after an APB reset");
      end
    end

    // irq is 0 during an APB reset and follows ERR_STATUS after it
    reg_write(REG_CTRL, CMD_KEY_LOAD);
    err_model[ERR_CMD] = 1'b1;
    repeat (8) @(posedge pclk);
    if (irq !== 1'b1) fail("irq low with ERR_STATUS.CMD set");
    #0.7;
    pulse_apb_reset(reset_min_ns);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b1) fail("irq did not return after an APB reset");
    check_errors("after an APB reset");
    clear_errors(7'h7F);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0) fail("irq high after ERR_STATUS was cleared");
    wait_quiet("traffic through APB resets");

    // An error set after the last access survives an APB reset, after an odd and an even number of accesses
    wait_quiet("traffic through APB resets");
    for (int parity = 0; parity < 2; parity++) begin
      if (parity == 1) reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "extra access");
      clear_errors(7'h7F);
      spill(segs[0], 3);
      wait_quiet("FRAME before an APB reset");
      #1.3;
      pulse_apb_reset(reset_min_ns);
      repeat (2) @(posedge pclk);
      check_errors("error set before an APB reset");
    end
    clear_errors(7'h7F);

    // Both resets together from a random point of the traffic
    for (int i = 0; i < 4; i++) begin
      refill(segs[i]);
      spill(segs[i + 4]);
    end
    wait_cycles($urandom_range(200, 1200));
    #0.35;
    fork
      pulse_core_reset(reset_min_ns + $urandom_range(20));
      begin
        #($urandom_range(10));
        pulse_apb_reset(reset_min_ns + $urandom_range(20));
      end
    join
    u_apb.call(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, data, error, aborted);
    if (aborted || error || data !== ID_VALUE) fail($sformatf("first APB access after both resets read %h", data));
    check_reset_values("after both resets");
    sw_start(key, 32'h0000_8002, 3'd7, SEG_BASE, TAG_BASE, CTR_BASE);
    for (int i = 0; i < 4; i++) begin
      refill(segs[i]);
      spill(segs[i]);
      refill(segs[i]);
    end

    // Both resets together at exactly the minimum length, at a random clk phase in mid-traffic
    wait_cycles($urandom_range(100, 900));
    #(real'($urandom_range(900)) / 1000.0);
    note("both resets at the minimum length in mid-traffic");
    fork
      pulse_core_reset(reset_min_ns);
      pulse_apb_reset(reset_min_ns);
    join
    u_apb.call(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, data, error, aborted);
    if (aborted || error || data !== ID_VALUE) fail($sformatf("first APB access after both minimum resets read %h", data));
    check_reset_values("after both minimum resets");

    // Both resets together at the minimum length, from each quarter pclk cycle of an APB access
    for (int step = 0; step < int'(steps); step++) begin
      @(posedge pclk);
      #1.1;
      fork
        begin
          u_apb.call(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, data, error, aborted);
          if (!aborted && (error || data !== ID_VALUE))
            fail($sformatf("APB read of ID across both resets at %.1f ns: error %0d data %h", 2.5 * step, error, data));
        end
        begin
          #(2.5 * step);
          rst_n = 1'b0;
          apb_presetn = 1'b0;
          #(reset_min_ns);
          rst_n = 1'b1;
          apb_presetn = 1'b1;
        end
      join
      u_apb.call(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, data, error, aborted);
      if (aborted || error || data !== ID_VALUE)
        fail($sformatf("first APB access after both resets from %.1f ns into an access read %h error %0d", 2.5 * step, data, error));
      reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after both resets across an access");
      reg_expect(REG_REPLAY_MAX, 32'h3, 32'hFFFF_FFFF, "REPLAY_MAX after both resets across an access");
    end
    check_reset_values("after both resets across an access");
    sw_start(key, 32'h0000_8003, 3'd7, SEG_BASE, TAG_BASE, CTR_BASE);
    for (int i = 0; i < 4; i++) begin
      spill(segs[i + 4]);
      refill(segs[i + 4]);
    end
    finish_checks();
  endtask

  // Run 9: ordering of one segment across directions
  task automatic test_ordering();
    logic [127:0] key;
    logic [24:0]  first;
    logic [24:0]  second;
    logic [24:0]  target;
    logic [24:0]  others [3];
    logic [24:0]  pool [4];
    key = be(128'h9a8b7c6d5e4f30211203f4e5d6c7b8a9);
    start_run("ordering", key, 90000);
    sw_start(key, 32'h0000_9009, 3'd0, SEG_BASE, TAG_BASE, CTR_BASE);
    first = seg_of(60, 180, 0);
    second = seg_of(60, 181, 1);
    target = seg_of(60, 182, 2);
    for (int i = 0; i < 3; i++) others[i] = seg_of(61, 183 + i, i);
    spill(first);
    spill(second);
    spill(target);
    for (int i = 0; i < 3; i++) spill(others[i]);
    wait_quiet("first spills");

    // Spill, refill, spill of one segment in consecutive cycles
    spill(target);
    @(posedge clk);
    refill(target);
    @(posedge clk);
    spill(target);
    wait_quiet("spill, refill, spill");
    refill(target);
    wait_quiet("refill after two spills");

    // Two segments crossed: spill T, refill S, spill S, refill T
    spill(second);
    @(posedge clk);
    refill(first);
    @(posedge clk);
    spill(first);
    @(posedge clk);
    refill(second);
    wait_quiet("crossed segments");
    refill(first);
    refill(second);
    wait_quiet("refills after the crossed case");

    // A refill behind queued spills of its segment
    for (int i = 0; i < 3; i++) spill(others[i]);
    spill(target);
    @(posedge clk);
    refill(target);
    wait_quiet("refill behind queued spills");

    // A spill behind queued refills of its segment
    for (int i = 0; i < 3; i++) refill(others[i]);
    refill(target);
    @(posedge clk);
    spill(target);
    wait_quiet("spill behind queued refills");
    refill(target);

    // Repeats in one direction
    spill(first);
    spill(first);
    refill(first);
    refill(first);
    wait_quiet("repeats");

    // Random order over four segments, with stalls
    peers_stalling(25);
    pool[0] = first;
    pool[1] = second;
    pool[2] = target;
    pool[3] = others[0];
    for (int i = 0; i < 48; i++) begin
      if ($urandom_range(1)) spill(pool[$urandom_range(3)]);
      else refill(pool[$urandom_range(3)]);
      if ($urandom_range(3) == 0) @(posedge clk);
    end
    wait_quiet("random order", 80000);
    finish_checks();
  endtask

  // Offer spills with AW and W held not ready, and count what the spill path takes before they are released
  task automatic staging_under_write_stall(input int unsigned set_first);
    int unsigned beats_before;
    int unsigned requests_before;
    int unsigned beats;
    int unsigned requests;
    int unsigned last_change;
    int unsigned start;
    int unsigned whole;
    int unsigned dones;
    u_mem.aw_ready_percent = 0;
    u_mem.w_ready_percent = 0;
    beats_before = spill_beats_taken;
    requests_before = spill_aes_requests;
    dones = spill_done_count;
    for (int i = 0; i < 6; i++) spill(seg_of(76, set_first + i, i % 4));

    // Wait until the spill port has taken nothing for 1000 cycles
    start = cycle;
    last_change = cycle;
    beats = 0;
    while (cycle - last_change < 1000 && cycle - start < 10000) begin
      @(posedge clk);
      if (spill_beats_taken - beats_before != beats) begin
        beats = spill_beats_taken - beats_before;
        last_change = cycle;
      end
    end
    requests = spill_aes_requests - requests_before;
    whole = 0;
    for (int i = 0; i < 6; i++) if (u_compute.packet_consumed(next_serial - 6 + i)) whole++;
    note($sformatf("write channel stalled: %0d spill beats taken (%0d packets whole), %0d spill AES requests, %0d m_axi_awvalid",
                   beats, whole, requests, m_axi_awvalid));
    if (beats != STALL_SPILL_BEATS)
      fail($sformatf("write channel stalled: spill port took %0d beats, expected %0d (%0d packets and %0d beats of the next)",
                     beats, STALL_SPILL_BEATS, STALL_SPILL_BEATS / 128, STALL_SPILL_BEATS % 128));
    if (spill_done_count != dones || spill_done_valid === 1'b1) fail("write channel stalled: spill_done before any write was taken");
    u_mem.aw_ready_percent = 100;
    u_mem.w_ready_percent = 100;
    wait_quiet("spills after the write stall");
  endtask

  // Run 10: stream backpressure in both directions
  // Four refills hold every hold slot while refill_ready stays low until a spill completes. That spill's commit
  // misses and is filled through R. A fifth refill issues no read before a slot is released.
  task automatic commit_fill_slots_held();
    logic [24:0] target;
    logic [24:0] holders [4];
    logic [24:0] fifth;
    int unsigned start;
    int unsigned dones;
    bit          all_read;
    target = seg_of(80, 210, 0);
    holders[0] = seg_of(81, 210, 1);
    holders[1] = seg_of(82, 210, 2);
    holders[2] = seg_of(83, 211, 0);
    holders[3] = seg_of(84, 212, 0);
    fifth = seg_of(85, 213, 0);
    for (int i = 0; i < 4; i++) preload_segment(holders[i], 32'd2 + i, next_serial++);
    preload_segment(fifth, 32'd9, next_serial++);
    fill_count.delete();

    // The spill reads its counter and waits for its packet
    u_compute.data_gap_percent = 100;
    spill(target);
    start = cycle;
    while (!(fill_count.exists(ctr_address(target)) && counter_outstanding == 0) && cycle - start < 3000) @(posedge clk);
    if (!fill_count.exists(ctr_address(target))) fail("slots held: no counter fill for the held spill");

    // Four refills verify and stay in the hold slots; the first two evict the spill's line
    u_compute.refill_hold = 1'b1;
    for (int i = 0; i < 4; i++) refill(holders[i]);
    start = cycle;
    all_read = 1'b0;
    while (!all_read && cycle - start < 5000) begin
      @(posedge clk);
      all_read = 1'b1;
      for (int i = 0; i < 4; i++) if (!tag_reads.exists(holders[i])) all_read = 1'b0;
    end
    if (!all_read) fail("slots held: four refills not read");
    wait_cycles(100);
    refill(fifth);
    wait_cycles(300);
    if (data_reads.exists(fifth)) fail("slots held: the fifth refill read while four slots were held");

    // Release the packet; the compute side takes refill beats only after the spill_done
    dones = spill_done_count;
    u_compute.data_gap_percent = 0;
    start = cycle;
    while (spill_done_count == dones && cycle - start < 4000) @(posedge clk);
    if (spill_done_count == dones) fail("slots held: the spill did not complete while the hold slots were held");
    else note($sformatf("slots held: spill done %0d cycles after its packet was released", cycle - start));
    if (fill_count[ctr_address(target)] != 2)
      fail($sformatf("slots held: line of the spill filled %0d times, expected 2 (lookup, then the commit)",
                     fill_count[ctr_address(target)]));
    if (data_reads.exists(fifth)) fail("slots held: the fifth refill read before a slot was released");
    u_compute.refill_hold = 1'b0;
    wait_quiet("refills after the spill");
    refill(target);
    wait_quiet("refill of the spilled segment");
  endtask

  task automatic test_backpressure();
    logic [127:0] key;
    logic [24:0]  segs [8];
    int unsigned  start;
    int unsigned  dones;
    key = be(128'hc0ffee00deadbeef0123456789abcdef);
    start_run("backpressure", key, 90000);
    sw_start(key, 32'h0000_A00A, 3'd2, SEG_BASE, TAG_BASE, CTR_BASE);
    for (int i = 0; i < 8; i++) segs[i] = seg_of(70 + i, 190 + i, i % 4);
    for (int i = 0; i < 4; i++) spill(segs[i]);
    wait_quiet("spills");

    // Write channel stalled: what the staging banks hold
    staging_under_write_stall(200);

    // Refill output held for 300 cycles while spills run and complete
    refill(segs[0]);
    refill(segs[1]);
    start = cycle;
    while (refill_valid !== 1'b1 && cycle - start < 5000) @(posedge clk);
    u_compute.refill_hold = 1'b1;
    start = cycle;
    dones = spill_done_count;
    for (int i = 4; i < 7; i++) spill(segs[i]);
    while ((spill_done_count < dones + 3 || cycle - start < 300) && cycle - start < 4000) @(posedge clk);
    note($sformatf("%0d spills completed in %0d cycles with refill output held", spill_done_count - dones, cycle - start));
    if (spill_done_count < dones + 3) fail("spills did not complete while refill output was held");
    u_compute.refill_hold = 1'b0;
    wait_quiet("release after the hold");

    // Commit filled through R while every hold slot waits for refill_ready
    commit_fill_slots_held();

    // Stalls on every channel, both directions
    peers_stalling(30);
    for (int i = 0; i < 8; i++) begin
      spill(segs[i]);
      refill(segs[(i + 4) % 8]);
    end
    wait_quiet("stalls everywhere", 80000);

    // Short AES round trip, then a stalling engine
    peers_fast();
    u_aes.latency = 3;
    for (int i = 0; i < 4; i++) begin
      spill(segs[i]);
      refill(segs[i + 4]);
    end
    wait_quiet("short AES round trip");
    u_aes.latency = 16;
    u_aes.stall_percent = 50;
    u_compute.refill_ready_percent = 40;
    for (int i = 0; i < 4; i++) begin
      spill(segs[i + 4]);
      refill(segs[i]);
    end
    wait_quiet("stalling AES engine", 80000);
    peers_fast();
    finish_checks();
  endtask

  // Registers: reset values, fields, strobes, unlisted offsets
  task automatic register_checks();
    logic [31:0] data;
    bit          error;
    logic [11:0] unlisted [4];
    unlisted[0] = 12'h038;
    unlisted[1] = 12'h03C;
    unlisted[2] = 12'h100;
    unlisted[3] = 12'hFFC;
    check_reset_values("after power-on");
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reads 0");

    // Field widths
    reg_write(REG_REPLAY_MAX, 32'hFFFF_FFFF);
    reg_expect(REG_REPLAY_MAX, 32'hF, 32'hFFFF_FFFF, "REPLAY_MAX field");
    reg_write(REG_KEY_EPOCH, 32'hFFFF_FFFF);
    reg_expect(REG_KEY_EPOCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "KEY_EPOCH field");
    reg_write(REG_CHANNEL, 32'hFFFF_FFFF);
    reg_expect(REG_CHANNEL, 32'h7, 32'hFFFF_FFFF, "CHANNEL field");
    reg_write(REG_SEG_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_SEG_BASE_LO, 32'hFFFF_F800, 32'hFFFF_FFFF, "SEG_BASE_LO field");
    reg_write(REG_SEG_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_SEG_BASE_HI, 32'hFF, 32'hFFFF_FFFF, "SEG_BASE_HI field");
    reg_write(REG_TAG_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_TAG_BASE_LO, 32'hFFFF_FFF0, 32'hFFFF_FFFF, "TAG_BASE_LO field");
    reg_write(REG_TAG_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_TAG_BASE_HI, 32'hFF, 32'hFFFF_FFFF, "TAG_BASE_HI field");
    reg_write(REG_CTR_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_CTR_BASE_LO, 32'hFFFF_FFF0, 32'hFFFF_FFFF, "CTR_BASE_LO field");
    reg_write(REG_CTR_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_CTR_BASE_HI, 32'hFF, 32'hFFFF_FFFF, "CTR_BASE_HI field");

    // Byte strobes
    apb_access(1'b1, REG_KEY_EPOCH, 32'h1122_3344, 4'b0101, data, error);
    if (error) fail("apb_pslverr on a strobed write");
    reg_expect(REG_KEY_EPOCH, 32'hFF22_FF44, 32'hFFFF_FFFF, "KEY_EPOCH after a write with strobes 0101");
    apb_access(1'b1, REG_REPLAY_MAX, 32'h0000_0005, 4'b1110, data, error);
    reg_expect(REG_REPLAY_MAX, 32'hF, 32'hFFFF_FFFF, "REPLAY_MAX after a write without its byte strobe");

    // Read-only registers ignore writes without error
    apb_access(1'b1, REG_ID, 32'h0, 4'hF, data, error);
    if (error) fail("apb_pslverr on a write to ID");
    apb_access(1'b1, REG_STATUS, 32'hFFFF_FFFF, 4'hF, data, error);
    if (error) fail("apb_pslverr on a write to STATUS");
    apb_access(1'b1, REG_ERR_SEG, 32'hFFFF_FFFF, 4'hF, data, error);
    if (error) fail("apb_pslverr on a write to ERR_SEG");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
    reg_expect(REG_ERR_SEG, 32'h0, 32'hFFFF_FFFF, "ERR_SEG after a write");

    // Unlisted offsets: PSLVERR, read data 0, no effect
    foreach (unlisted[i]) begin
      apb_access(1'b0, unlisted[i], 32'h0, 4'h0, data, error);
      if (!error || data !== 32'h0) fail($sformatf("read of unlisted offset %h: pslverr %0d data %h", unlisted[i], error, data));
      apb_access(1'b1, unlisted[i], 32'h0, 4'hF, data, error);
      if (!error) fail($sformatf("write to unlisted offset %h without pslverr", unlisted[i]));
    end
    reg_expect(REG_KEY_EPOCH, 32'hFF22_FF44, 32'hFFFF_FFFF, "KEY_EPOCH after writes to unlisted offsets");
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writes to unlisted offsets");
    reg_write(REG_REPLAY_MAX, 32'h3);
  endtask

  // Spill a generated segment record through the block and compare memory with it
  task automatic replay_record(input int unsigned record);
    int unsigned  base;
    logic [127:0] params;
    logic [127:0] plain [128];
    logic [31:0]  version;
    logic [24:0]  seg;
    base = 264 * record;
    params = segment_vectors[base + 2];
    version = params[63:32];
    seg = params[88:64];
    sw_shadows(params[31:0], params[98:96], SEG_BASE, TAG_BASE, CTR_BASE);
    sw_drain();
    set_engine_key(segment_vectors[base]);
    sw_key_load();
    preload_counter(seg, version - 1);
    for (int i = 0; i < 128; i++) plain[i] = segment_vectors[base + 3 + i];
    spill_given(seg, plain);
    wait_quiet("generated record");
    for (int i = 0; i < 128; i++) begin
      if (u_mem.peek(seg_address(seg, i)) !== segment_vectors[base + 131 + i]) begin
        fail($sformatf("segments.hex record %0d: block %0d in memory %h, generated %h", record, i,
                       u_mem.peek(seg_address(seg, i)), segment_vectors[base + 131 + i]));
        break;
      end
    end
    if (u_mem.peek(tag_address(seg)) !== segment_vectors[base + 259])
      fail($sformatf("segments.hex record %0d: tag in memory %h, generated %h", record, u_mem.peek(tag_address(seg)),
                     segment_vectors[base + 259]));
    refill(seg);
    if (version == 32'hFFFF_FFFF) spill(seg);
    wait_quiet("generated record refill");
  endtask

  // Run 11: CHANNEL in the IV, KEY_LOAD invalidates counter lines, address wrap, generated records
  task automatic test_channel();
    logic [127:0] key;
    logic [127:0] first_block;
    logic [24:0]  common_seg;
    logic [24:0]  repeated;
    key = be(128'h1f2e3d4c5b6a79880123456789abcdef);
    start_run("channel", key, 90000);
    register_checks();
    sw_start(key, 32'h0000_B00B, 3'd5, SEG_BASE, TAG_BASE, CTR_BASE);

    // One segment and version under channels 5 and 2
    common_seg = seg_of(80, 200, 0);
    spill(common_seg);
    wait_quiet("channel 5");
    first_block = u_mem.peek(seg_address(common_seg, 0));
    sw_shadows(32'h0000_B00B, 3'd2, SEG_BASE, TAG_BASE, CTR_BASE);
    sw_drain();
    sw_key_load();
    spill(common_seg);
    wait_quiet("channel 2");
    if (stored[common_seg].version != 1) fail("channel case: version is not the same under both channels");
    if (u_mem.peek(seg_address(common_seg, 0)) === first_block) fail("channel 2 gives the ciphertext of channel 5");

    // KEY_LOAD drops dirty counter lines: the next spill counts from memory
    repeated = seg_of(80, 201, 1);
    spill(repeated);
    spill(repeated);
    wait_quiet("two spills");
    sw_shadows(32'h0000_B00C, 3'd2, SEG_BASE, TAG_BASE, CTR_BASE);
    sw_drain();
    sw_key_load();
    spill(repeated);
    wait_quiet("spill after KEY_LOAD");
    if (stored[repeated].version != 1) fail("counter not taken from memory after KEY_LOAD");
    refill(repeated);
    wait_quiet("refill after KEY_LOAD");

    // Addresses wrap modulo 2^40
    sw_shadows(32'h0000_B00D, 3'd2, 40'hFF_FFFF_F800, 40'hFF_FFFF_FF00, 40'hFF_FFFF_FFF0);
    sw_drain();
    sw_key_load();
    spill(25'h1);
    spill(25'h400);
    spill(25'h401);
    refill(25'h1);
    refill(25'h400);
    refill(25'h401);
    wait_quiet("wrapped addresses");

    // Generated records through the block
    for (int r = 0; r < 4; r++) replay_record(r);
    check_errors("generated records");
    clear_errors(7'h7F);
    finish_checks();
  endtask

  // High-level steps run in one process, so that each body is compiled once
  typedef enum int {
    STEP_SHADOWS,
    STEP_DRAIN,
    STEP_KEY_LOAD,
    STEP_START,
    STEP_FLUSH,
    STEP_CHECK_ERRORS,
    STEP_CHECK_ERR_SEG,
    STEP_CLEAR_ERRORS,
    STEP_WAIT_QUIET,
    STEP_CHECK_RESET_VALUES,
    STEP_FINISH,
    STEP_REG_EXPECT,
    STEP_KEY_LOAD_SWEEP
  } step_t;

  step_t        step_kind;
  logic [127:0] step_key;
  logic [31:0]  step_epoch;
  logic [2:0]   step_channel;
  logic [39:0]  step_seg_base;
  logic [39:0]  step_tag_base;
  logic [39:0]  step_ctr_base;
  logic [11:0]  step_address;
  logic [31:0]  step_value;
  logic [31:0]  step_mask;
  logic [6:0]   step_bits;
  string        step_where;
  int unsigned  step_timeout;
  int unsigned  steps_issued = 0;
  int unsigned  steps_served = 0;

  task automatic run_step(input step_t kind);
    int unsigned ticket;
    step_kind = kind;
    steps_issued++;
    ticket = steps_issued;
    wait (steps_served >= ticket);
  endtask

  initial begin : step_server
    forever begin
      wait (steps_issued != steps_served);
      case (step_kind)
        STEP_SHADOWS: do_shadows(step_epoch, step_channel, step_seg_base, step_tag_base, step_ctr_base);
        STEP_DRAIN: do_drain();
        STEP_KEY_LOAD: do_key_load();
        STEP_START: do_start(step_key, step_epoch, step_channel, step_seg_base, step_tag_base, step_ctr_base);
        STEP_FLUSH: do_flush(step_where);
        STEP_CHECK_ERRORS: do_check_errors(step_where);
        STEP_CHECK_ERR_SEG: do_check_err_seg(step_where);
        STEP_CLEAR_ERRORS: do_clear_errors(step_bits);
        STEP_WAIT_QUIET: do_wait_quiet(step_where, step_timeout);
        STEP_CHECK_RESET_VALUES: do_check_reset_values(step_where);
        STEP_FINISH: do_finish_checks();
        STEP_REG_EXPECT: do_reg_expect(step_address, step_value, step_mask, step_where);
        STEP_KEY_LOAD_SWEEP: do_key_load_sweep();
        default: ;
      endcase
      steps_served++;
    end
  end

  task automatic sw_shadows(input logic [31:0] epoch, input logic [2:0] channel, input logic [39:0] seg_base,
                            input logic [39:0] tag_base, input logic [39:0] ctr_base);
    step_epoch = epoch;
    step_channel = channel;
    step_seg_base = seg_base;
    step_tag_base = tag_base;
    step_ctr_base = ctr_base;
    run_step(STEP_SHADOWS);
  endtask

  task automatic sw_start(input logic [127:0] key, input logic [31:0] epoch, input logic [2:0] channel,
                          input logic [39:0] seg_base, input logic [39:0] tag_base, input logic [39:0] ctr_base);
    step_key = key;
    step_epoch = epoch;
    step_channel = channel;
    step_seg_base = seg_base;
    step_tag_base = tag_base;
    step_ctr_base = ctr_base;
    run_step(STEP_START);
  endtask

  task automatic sw_drain();
    run_step(STEP_DRAIN);
  endtask

  task automatic sw_key_load();
    run_step(STEP_KEY_LOAD);
  endtask

  task automatic sw_flush(input string where);
    step_where = where;
    run_step(STEP_FLUSH);
  endtask

  task automatic check_errors(input string where);
    step_where = where;
    run_step(STEP_CHECK_ERRORS);
  endtask

  task automatic check_err_seg(input string where);
    step_where = where;
    run_step(STEP_CHECK_ERR_SEG);
  endtask

  task automatic clear_errors(input logic [6:0] bits);
    step_bits = bits;
    run_step(STEP_CLEAR_ERRORS);
  endtask

  task automatic wait_quiet(input string what, input int unsigned timeout_cycles = 40000);
    step_where = what;
    step_timeout = timeout_cycles;
    run_step(STEP_WAIT_QUIET);
  endtask

  task automatic check_reset_values(input string where);
    step_where = where;
    run_step(STEP_CHECK_RESET_VALUES);
  endtask

  task automatic finish_checks();
    run_step(STEP_FINISH);
  endtask

  task automatic key_load_sweep();
    run_step(STEP_KEY_LOAD_SWEEP);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    step_address = address;
    step_value = expected;
    step_mask = mask;
    step_where = what;
    run_step(STEP_REG_EXPECT);
  endtask

  // Run 12: LRU replacement in every set, with refused spills whose counter lookups allocate clean lines
  task automatic test_lru();
    logic [127:0] key;
    logic [24:0]  line_seg [4];
    int unsigned  order [10];
    int unsigned  expected_fills [4];
    int unsigned  start;
    key = be(128'h2718281828459045235360287471352f);
    start_run("lru", key, 90000);
    sw_start(key, 32'h0000_C00C, 3'd3, SEG_BASE, TAG_BASE, CTR_BASE);

    // Lines A, B, C, D of each set hold 0xFFFF_FFFF, so each spill is refused with WRAP after its lookup
    for (int set = 0; set < 256; set++) begin
      for (int line = 0; line < 4; line++) begin
        for (int word = 0; word < 4; word++) preload_counter(seg_of(90 + line, set, word), 32'hFFFF_FFFF);
      end
    end

    // Access order per set: A B A C A B B D B A; the least recently used way is the victim each time.
    // The sets take turns, so that an LRU bit written for another set shows.
    order = '{0, 1, 0, 2, 0, 1, 1, 3, 1, 0};
    expected_fills = '{2, 2, 1, 1};
    fill_count.delete();
    start = cycle;
    for (int step = 0; step < 10; step++) begin
      for (int set = 0; set < 256; set++) spill(seg_of(90 + order[step], set, step % 4), 1);
    end
    wait_quiet("lookups in every set", 80000);
    note($sformatf("2560 lookups in %0d cycles", cycle - start));
    for (int set = 0; set < 256; set++) begin
      for (int line = 0; line < 4; line++) begin
        logic [39:0] address;
        address = ctr_address(seg_of(90 + line, set, 0));
        if ((fill_count.exists(address) ? fill_count[address] : 0) != expected_fills[line])
          fail($sformatf("set %0d line %0d filled %0d times, expected %0d with LRU replacement", set, line,
                         fill_count.exists(address) ? fill_count[address] : 0, expected_fills[line]));
      end
    end
    clear_errors(7'h7F);
    finish_checks();
  endtask

  initial begin : main
    string test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    self_test();
    power_on_reset();
    case (test)
      "workload": test_workload();
      "misses": test_misses();
      "replay": test_replay();
      "axi_errors": test_axi_errors();
      "wrap_frame": test_wrap_frame();
      "key_change": test_key_change();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "ordering": test_ordering();
      "backpressure": test_backpressure();
      "channel": test_channel();
      "lru": test_lru();
      default: fail($sformatf("unknown test %s", test));
    endcase
    note($sformatf("run %s: %0d spills and %0d refills completed, %0d errors", test, spill_done_count, refill_done_count, error_count));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
