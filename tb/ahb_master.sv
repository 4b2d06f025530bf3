`timescale 1ns/1ps

module ahb_master
  import creq_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] BUSY   = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ    = 2'd3;

  localparam int WAIT_LIMIT = 4000;

  int unsigned accesses = 0;
  int unsigned protocol_errors = 0;
  string       protocol_message = "";
  int          last_wait_cycles = 0;
  real         address_ns = 0.0;
  logic [31:0] side_data = 32'h5a5a_0f0f;
  logic [2:0]  burst_value = 3'd0;
  logic [3:0]  prot_value = 4'b0011;

  // A reset of the bus aborts the access in flight, as it would in the fabric, even when the
  // pulse falls between two sampling edges.
  int unsigned reset_events = 0;

  always @(negedge hresetn) reset_events++;

  initial begin
    hsel = 1'b0;
    haddr = 16'h0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = 32'h0;
  end

  function automatic void protocol_fault(input string message);
    protocol_errors++;
    if (protocol_message == "") protocol_message = message;
  endfunction

  task automatic go_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  task automatic drive_address(input logic write, input logic [15:0] addr, input logic [2:0] size,
                               input logic [1:0] trans);
    hsel = 1'b1;
    haddr = addr;
    htrans = trans;
    hwrite = write;
    hsize = size;
    hburst = burst_value;
    hprot = prot_value;
  endtask

  // Every step happens at the falling edge: outputs of the slave are stable there, and what
  // is driven there is sampled at the next rising edge.
  task automatic wait_data_phase(input int unsigned resets, output logic [31:0] rdata, output outcome_t outcome);
    logic error_first;
    int waits;
    error_first = 1'b0;
    waits = 0;
    forever begin
      if (!hresetn || reset_events != resets) begin
        outcome = ABORTED;
        rdata = 32'h0;
        go_idle();
        return;
      end
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1) begin
          if (!error_first) protocol_fault($sformatf("%0.3f ns: ERROR completed without its first cycle", $realtime));
          outcome = ERROR_DONE;
        end else begin
          if (error_first) protocol_fault($sformatf("%0.3f ns: ERROR first cycle followed by OKAY", $realtime));
          outcome = OKAY_DONE;
        end
        rdata = hrdata;
        last_wait_cycles = waits;
        return;
      end
      if (hreadyout !== 1'b0) protocol_fault($sformatf("%0.3f ns: hreadyout unknown in a data phase", $realtime));
      if (hresp === 1'b1) begin
        if (error_first) protocol_fault($sformatf("%0.3f ns: ERROR first cycle repeated", $realtime));
        error_first = 1'b1;
      end else if (error_first) begin
        protocol_fault($sformatf("%0.3f ns: ERROR first cycle not followed by the second", $realtime));
        error_first = 1'b0;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        protocol_fault($sformatf("%0.3f ns: access to 0x%04h never completed", $realtime, haddr));
        outcome = ABORTED;
        rdata = 32'h0;
        return;
      end
      @(negedge hclk);
    end
  endtask

  // The transfers run in one server thread, and the tasks below only hand requests to it, so
  // the simulator does not copy the protocol into every call site.
  typedef enum int {REQUEST_ACCESS, REQUEST_PAIR, REQUEST_IDLE} request_t;

  logic        pending = 1'b0;
  request_t    kind;
  logic        write0;
  logic        write1;
  logic [15:0] addr0;
  logic [15:0] addr1;
  logic [31:0] wdata0;
  logic [31:0] wdata1;
  logic [2:0]  size0;
  logic        sequential;
  logic        select;
  logic [1:0]  trans;
  int          cycles;
  logic [31:0] rdata0;
  logic [31:0] rdata1;
  outcome_t    outcome0;
  outcome_t    outcome1;
  logic        all_okay;

  task automatic serve_access();
    int unsigned resets;
    @(negedge hclk);
    while (hresetn && hreadyout !== 1'b1) @(negedge hclk);
    if (!hresetn) begin
      outcome0 = ABORTED;
      rdata0 = 32'h0;
      return;
    end
    resets = reset_events;
    drive_address(write0, addr0, size0, NONSEQ);
    address_ns = $realtime;
    @(negedge hclk);
    go_idle();
    hwdata = write0 ? wdata0 : side_data;
    accesses++;
    wait_data_phase(resets, rdata0, outcome0);
  endtask

  // the second address phase in the first data phase, as SEQ when sequential is set
  task automatic serve_pair();
    int unsigned resets;
    @(negedge hclk);
    while (hresetn && hreadyout !== 1'b1) @(negedge hclk);
    resets = reset_events;
    drive_address(write0, addr0, 3'd2, NONSEQ);
    @(negedge hclk);
    drive_address(write1, addr1, 3'd2, sequential ? SEQ : NONSEQ);
    hwdata = write0 ? wdata0 : side_data;
    accesses++;
    wait_data_phase(resets, rdata0, outcome0);
    if (outcome0 == ABORTED) begin
      outcome1 = ABORTED;
      rdata1 = 32'h0;
      return;
    end
    @(negedge hclk);
    go_idle();
    hwdata = write1 ? wdata1 : side_data;
    accesses++;
    wait_data_phase(resets, rdata1, outcome1);
  endtask

  // one cycle of the given transfer type, then the reply over the following cycles
  task automatic serve_idle();
    @(negedge hclk);
    while (hresetn && hreadyout !== 1'b1) @(negedge hclk);
    hsel = select;
    haddr = addr0;
    htrans = trans;
    hwrite = write0;
    hsize = 3'd2;
    hwdata = 32'hffff_ffff;
    all_okay = 1'b1;
    repeat (cycles) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) all_okay = 1'b0;
    end
    go_idle();
  endtask

  initial begin
    forever begin
      wait (pending);
      case (kind)
        REQUEST_ACCESS: serve_access();
        REQUEST_PAIR:   serve_pair();
        default:        serve_idle();
      endcase
      pending = 1'b0;
    end
  end

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output outcome_t outcome);
    wait (!pending);
    kind = REQUEST_ACCESS;
    write0 = write;
    addr0 = addr;
    wdata0 = wdata;
    size0 = size;
    pending = 1'b1;
    wait (!pending);
    rdata = rdata0;
    outcome = outcome0;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata, output outcome_t outcome);
    logic [31:0] unused;
    access(1'b1, addr, wdata, 3'd2, unused, outcome);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata, output outcome_t outcome);
    access(1'b0, addr, 32'h0, 3'd2, rdata, outcome);
  endtask

  task automatic pair(input logic first_write, input logic [15:0] first_addr, input logic [31:0] first_wdata,
                      input logic second_write, input logic [15:0] second_addr, input logic [31:0] second_wdata,
                      input logic as_seq,
                      output logic [31:0] first_rdata, output outcome_t first_outcome,
                      output logic [31:0] second_rdata, output outcome_t second_outcome);
    wait (!pending);
    kind = REQUEST_PAIR;
    write0 = first_write;
    addr0 = first_addr;
    wdata0 = first_wdata;
    write1 = second_write;
    addr1 = second_addr;
    wdata1 = second_wdata;
    sequential = as_seq;
    pending = 1'b1;
    wait (!pending);
    first_rdata = rdata0;
    first_outcome = outcome0;
    second_rdata = rdata1;
    second_outcome = outcome1;
  endtask

  task automatic idle_transfer(input logic selected, input logic [1:0] type_code, input logic [15:0] addr,
                               input logic write, input int count, output logic okay);
    wait (!pending);
    kind = REQUEST_IDLE;
    select = selected;
    trans = type_code;
    addr0 = addr;
    write0 = write;
    cycles = count;
    pending = 1'b1;
    wait (!pending);
    okay = all_okay;
  endtask

endmodule
