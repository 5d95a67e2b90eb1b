// Shared AES engine model

module esf_tb_aes_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  input  logic [3:0]   req_id,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  output logic [3:0]   rsp_id
);
  import esf_tb_pkg::*;

  // Settings written by the test
  int unsigned latency = 16;
  int unsigned stall_percent = 0;
  // First clk cycle in which a request can be taken; all ones holds aes_req_ready low
  int unsigned ready_cycle = 0;
  logic [127:0] key = 128'h0;
  logic [1407:0] round_keys;

  typedef struct {
    logic [127:0] data;
    logic [3:0]   id;
    int unsigned  due;
  } response_t;

  response_t pending [$];

  // Request side seen at the previous edge, for the hold check
  logic         last_valid = 1'b0;
  logic         last_ready = 1'b0;
  logic [127:0] last_data = 128'h0;
  logic [3:0]   last_id = 4'h0;
  int unsigned  reset_edges = 0;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = 128'h0;
    rsp_id = 4'h0;
  end

  // Change the engine key; only between IDLE and KEY_LOAD, as software does
  function automatic void set_key(input logic [127:0] new_key);
    key = new_key;
    round_keys = aes_expand(new_key);
  endfunction

  always @(posedge clk) begin
    // Hold request payload until taken
    if (rst_n && reset_edges >= 4 && last_valid && !last_ready) begin
      if (req_valid !== 1'b1) fail("aes_req_valid dropped before aes_req_ready");
      else if (req_data !== last_data || req_id !== last_id) fail("aes_req payload changed while waiting for aes_req_ready");
    end
    last_valid <= req_valid;
    last_ready <= req_ready;
    last_data <= req_data;
    last_id <= req_id;
    reset_edges <= rst_n ? reset_edges + 1 : 0;

    // Take a request; the engine has no reset
    if (req_valid === 1'b1 && req_ready) begin
      pending.push_back('{aes_encrypt(round_keys, req_data), req_id, cycle + latency});
    end

    // Retire the response taken at this edge
    if (rsp_valid && rsp_ready === 1'b1) begin
      void'(pending.pop_front());
    end

    // Present the oldest response once due
    if (pending.size() > 0 && pending[0].due <= cycle + 1) begin
      rsp_valid <= 1'b1;
      rsp_data <= pending[0].data;
      rsp_id <= pending[0].id;
    end
    else begin
      rsp_valid <= 1'b0;
    end

    req_ready <= ($urandom_range(99) >= stall_percent) && (cycle + 1 >= ready_cycle);
  end
endmodule
