// APB master model

module esf_tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import esf_tb_pkg::*;

  int unsigned timeout_cycles = 2000;

  // Requests are served one at a time by one process, in order
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          start_now;
  } request_t;

  request_t    requests [$];
  int unsigned issued = 0;
  int unsigned served = 0;
  logic [31:0] result_data [int unsigned];
  bit          result_error [int unsigned];
  bit          result_aborted [int unsigned];

  initial begin
    paddr = 12'h0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = 32'h0;
    pstrb = 4'h0;
  end

  // One access; with start_now the setup phase begins at once, else after the next pclk edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        input logic [3:0] strobe, input bit start_now,
                        output logic [31:0] read_data, output bit error, output bit aborted);
    int unsigned waited;
    read_data = 32'h0;
    error = 1'b0;
    aborted = 1'b0;

    // Setup phase; signals change 1 ns after an edge
    if (!start_now) begin
      @(posedge pclk);
      #1;
    end
    psel = 1'b1;
    penable = 1'b0;
    paddr = address;
    pwrite = write;
    pwdata = write ? write_data : 32'h0;
    pstrb = write ? strobe : 4'h0;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end
    else begin
      // Access phase until pready
      #1;
      penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (pready === 1'b1) begin
          read_data = prdata;
          error = pslverr;
          if ($isunknown(prdata) || $isunknown(pslverr)) fail("unknown apb_prdata or apb_pslverr at pready");
          break;
        end
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("APB access to %h: no apb_pready in %0d pclk cycles", address, timeout_cycles));
          aborted = 1'b1;
          break;
        end
      end
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin : server
    request_t    request;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    forever begin
      wait (issued != served);
      request = requests.pop_front();
      access(request.write, request.address, request.data, request.strobe, request.start_now, data, error, aborted);
      result_data[served + 1] = data;
      result_error[served + 1] = error;
      result_aborted[served + 1] = aborted;
      served++;
    end
  end

  // Queue one access and wait for it; with start_now an idle master begins the setup phase at once
  task automatic call(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                      input logic [3:0] strobe, input bit start_now,
                      output logic [31:0] read_data, output bit error, output bit aborted);
    int unsigned ticket;
    requests.push_back('{write, address, write_data, strobe, start_now});
    issued++;
    ticket = issued;
    wait (served >= ticket);
    read_data = result_data[ticket];
    error = result_error[ticket];
    aborted = result_aborted[ticket];
    result_data.delete(ticket);
    result_error.delete(ticket);
    result_aborted.delete(ticket);
  endtask
endmodule
