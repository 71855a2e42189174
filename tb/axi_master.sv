`timescale 1ns/1ps

module axi_master (
  input  logic         axi_clk,
  input  logic         axi_aresetn,
  input  longint       clk_cycle,
  output logic         awvalid,
  input  logic         awready,
  output logic [15:0]  awaddr,
  output logic         wvalid,
  input  logic         wready,
  output logic [31:0]  wdata,
  output logic [3:0]   wstrb,
  input  logic         bvalid,
  output logic         bready,
  input  logic [1:0]   bresp,
  output logic         arvalid,
  input  logic         arready,
  output logic [15:0]  araddr,
  input  logic         rvalid,
  output logic         rready,
  input  logic [31:0]  rdata,
  input  logic [1:0]   rresp
);
  import bench_pkg::*;

  int response_wait = 0;          // highest random delay of bready and rready
  int timeout = 4000;             // axi_clk cycles per phase
  longint accept_cycle;           // clk cycle of the last request handshake
  longint response_valid_cycle;   // clk cycle at which the last response was first offered
  longint response_cycle;         // clk cycle of the last response handshake
  int errors = 0;
  int unexpected_responses = 0;
  event accepted;

  // An access to FREQ is answered within freq_limit axi_clk cycles of its
  // address and data, counted from the edge that first sees both to the edge
  // that first sees the response.
  int freq_limit = 64;
  longint request_cycle;          // clk cycle of the first edge that sees the whole request
  bit [15:0] request_address;
  int freq_accesses = 0;
  int freq_longest = 0;           // axi_clk cycles
  bit overdue_reported = 0;

  // Outputs change one nanosecond after the edge that decides them. A
  // nonblocking write from a task can reach the always blocks of the same
  // edge in Verilator, so a write at the edge itself would race them.
  localparam real DRIVE_DELAY = 1.0;
  logic write_pending = 0;
  logic read_pending = 0;

  initial begin
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 1;
    rready = 1;
    awaddr = 0;
    wdata = 0;
    wstrb = 0;
    araddr = 0;
  end

  function void report(string message);
    errors++;
    $display("ERROR cycle %0d: axi: %s", clk_cycle, message);
  endfunction

  // WRITE
  task automatic write_start(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                             output int status);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 0;
    data_done = 0;
    waited = 0;
    status = OKAY;
    #(DRIVE_DELAY);
    write_pending = 1;
    request_address = address;
    request_cycle = -1;
    overdue_reported = 0;
    awaddr = address;
    awvalid = 1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      waited++;
      if (request_cycle < 0 && (address_done || awvalid) && (data_done || wvalid)) request_cycle = clk_cycle;
      if (!axi_aresetn || waited > timeout) begin
        status = axi_aresetn ? NO_RESPONSE : ABORTED;
        #(DRIVE_DELAY);
        awvalid = 0;
        wvalid = 0;
        write_pending = 0;
        return;
      end
      if (awvalid && awready) address_done = 1;
      if (wvalid && wready) data_done = 1;
      if (address_done || data_done) begin
        if (address_done && data_done) begin
          accept_cycle = clk_cycle;
          -> accepted;
        end
        #(DRIVE_DELAY);
        if (address_done) awvalid = 0;
        if (data_done) wvalid = 0;
      end
    end
  endtask

  task automatic write_finish(output int resp);
    int waited;
    int delay;
    bit offered;
    waited = 0;
    offered = 0;
    delay = response_wait > 0 ? $urandom_range(0, response_wait) : 0;
    if (delay > 0) begin
      #(DRIVE_DELAY);
      bready = 0;
    end
    forever begin
      @(posedge axi_clk);
      waited++;
      if (!axi_aresetn || waited > timeout) begin
        resp = axi_aresetn ? NO_RESPONSE : ABORTED;
        #(DRIVE_DELAY);
        write_pending = 0;
        bready = 1;
        return;
      end
      if (bvalid && !offered) begin
        offered = 1;
        response_valid_cycle = clk_cycle;
        answer_time();
      end
      if (!offered) answer_overdue();
      if (bvalid && bready) begin
        resp = bresp;
        response_cycle = clk_cycle;
        #(DRIVE_DELAY);
        write_pending = 0;
        bready = 1;
        return;
      end
      if (offered && delay > 0) begin
        delay--;
        if (delay == 0) begin
          #(DRIVE_DELAY);
          bready = 1;
        end
      end
    end
  endtask

  task automatic write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                       output int resp);
    write_start(address, data, strobe, resp);
    if (resp == OKAY) write_finish(resp);
  endtask

  // FREQ ANSWER TIME
  function automatic bit freq_request();
    return is_freq_address(request_address) && request_cycle >= 0;
  endfunction

  function void answer_time();
    int span;
    if (!freq_request()) return;
    span = int'(response_valid_cycle - request_cycle) / 2;
    freq_accesses++;
    if (span > freq_longest) freq_longest = span;
    if (span > freq_limit && !overdue_reported)
      report($sformatf("FREQ access 0x%04h answered %0d axi_clk cycles after its request, limit %0d",
                       request_address, span, freq_limit));
    overdue_reported = 0;
  endfunction

  function void answer_overdue();
    if (!freq_request() || overdue_reported) return;
    if (int'(clk_cycle - request_cycle) / 2 > freq_limit) begin
      overdue_reported = 1;
      report($sformatf("FREQ access 0x%04h not answered %0d axi_clk cycles after its request", request_address,
                       freq_limit));
    end
  endfunction

  // READ
  task automatic read_start(input bit [15:0] address, output int status);
    int waited;
    waited = 0;
    status = OKAY;
    #(DRIVE_DELAY);
    read_pending = 1;
    request_address = address;
    request_cycle = -1;
    overdue_reported = 0;
    araddr = address;
    arvalid = 1;
    forever begin
      @(posedge axi_clk);
      waited++;
      if (request_cycle < 0) request_cycle = clk_cycle;
      if (!axi_aresetn || waited > timeout) begin
        status = axi_aresetn ? NO_RESPONSE : ABORTED;
        #(DRIVE_DELAY);
        arvalid = 0;
        read_pending = 0;
        return;
      end
      if (arvalid && arready) begin
        accept_cycle = clk_cycle;
        -> accepted;
        #(DRIVE_DELAY);
        arvalid = 0;
        return;
      end
    end
  endtask

  task automatic read_finish(output bit [31:0] data, output int resp);
    int waited;
    int delay;
    bit offered;
    waited = 0;
    offered = 0;
    data = 0;
    delay = response_wait > 0 ? $urandom_range(0, response_wait) : 0;
    if (delay > 0) begin
      #(DRIVE_DELAY);
      rready = 0;
    end
    forever begin
      @(posedge axi_clk);
      waited++;
      if (!axi_aresetn || waited > timeout) begin
        resp = axi_aresetn ? NO_RESPONSE : ABORTED;
        #(DRIVE_DELAY);
        read_pending = 0;
        rready = 1;
        return;
      end
      if (rvalid && !offered) begin
        offered = 1;
        response_valid_cycle = clk_cycle;
        answer_time();
      end
      if (!offered) answer_overdue();
      if (rvalid && rready) begin
        data = rdata;
        resp = rresp;
        response_cycle = clk_cycle;
        #(DRIVE_DELAY);
        read_pending = 0;
        rready = 1;
        return;
      end
      if (offered && delay > 0) begin
        delay--;
        if (delay == 0) begin
          #(DRIVE_DELAY);
          rready = 1;
        end
      end
    end
  endtask

  task automatic read(input bit [15:0] address, output bit [31:0] data, output int resp);
    read_start(address, resp);
    data = 0;
    if (resp == OKAY) read_finish(data, resp);
  endtask

  // RESPONSE MONITOR
  logic held_write = 0;
  logic held_read = 0;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;

  bit trace = $test$plusargs("axi_trace");

  always @(posedge axi_clk) begin
    if (trace) begin
      if (awvalid && awready) $display("cycle %0d: axi aw 0x%04h", clk_cycle, awaddr);
      if (wvalid && wready) $display("cycle %0d: axi w 0x%08h strobe %b", clk_cycle, wdata, wstrb);
      if (bvalid && bready) $display("cycle %0d: axi b %s", clk_cycle, response_name(bresp));
      if (arvalid && arready) $display("cycle %0d: axi ar 0x%04h", clk_cycle, araddr);
      if (rvalid && rready) $display("cycle %0d: axi r 0x%08h %s", clk_cycle, rdata, response_name(rresp));
    end
    if (axi_aresetn) begin
      if (bvalid && bready && !write_pending) begin
        unexpected_responses++;
        report($sformatf("write response %s with no write outstanding", response_name(bresp)));
      end
      if (rvalid && rready && !read_pending) begin
        unexpected_responses++;
        report($sformatf("read response %s with no read outstanding", response_name(rresp)));
      end
      if (held_write && !(bvalid && bresp == held_bresp))
        report("bvalid or bresp changed before bready");
      if (held_read && !(rvalid && rresp == held_rresp && rdata == held_rdata))
        report("rvalid, rresp or rdata changed before rready");
    end
    held_write <= axi_aresetn && bvalid && !bready;
    held_read <= axi_aresetn && rvalid && !rready;
    held_bresp <= bresp;
    held_rresp <= rresp;
    held_rdata <= rdata;
  end
endmodule
