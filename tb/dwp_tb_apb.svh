// ============================================================================
// dwp_tb_apb.svh       APB master tasks and register names
// ============================================================================

localparam logic [11:0] REG_ID          = 12'h000;
localparam logic [11:0] REG_CTRL        = 12'h004;
localparam logic [11:0] REG_STATUS      = 12'h008;
localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
localparam logic [11:0] REG_REFUSED     = 12'h014;
localparam logic [11:0] REG_WINDOW      = 12'h018;
localparam logic [11:0] REG_SRC_BASE_LO = 12'h020;
localparam logic [11:0] REG_SRC_BASE_HI = 12'h024;
localparam logic [11:0] REG_SRC_SIZE    = 12'h028;
localparam logic [11:0] REG_SRC_STRIDE  = 12'h02C;
localparam logic [11:0] REG_OUT_SIZE    = 12'h030;
localparam logic [11:0] REG_BORDER      = 12'h034;
localparam logic [11:0] REG_AXI_ATTR    = 12'h038;
localparam logic [11:0] REG_H00         = 12'h040;

localparam logic [31:0] ID_VALUE        = 32'h4457_5031;

localparam int STATUS_BUSY       = 1;
localparam int STATUS_CORE_RESET = 2;
localparam int STATUS_ABORTED    = 4;
localparam int STATUS_AXI_ERROR  = 8;
localparam int IRQ_DONE          = 1;
localparam int IRQ_ERROR         = 2;

typedef struct {
  bit          write;
  logic [11:0] address;
  logic [31:0] data;
  logic [3:0]  strobe;
  int          retries;
} apb_request_t;

apb_request_t apb_requests [$];
int           apb_issued;
int           apb_completed;
int           apb_attempts;
event         apb_posted;
event         apb_done;
logic [31:0]  apb_read_data;
bit           apb_error;
longint       apb_complete_cycle;

// ----------------------------------------------------------------------------
// Transfers
// ----------------------------------------------------------------------------

// One process drives the bus. A request starts at the first pclk edge after
// it is queued, and a request with retries is repeated back to back while it
// ends in pslverr, which lets a run start a job in the first cycle allowed.
always begin : apb_driver
  apb_request_t request;
  int           waits;
  begin
    if (apb_requests.size() == 0)
      @(apb_posted);
    @(posedge pclk);
    while (apb_requests.size() != 0) begin
      request      = apb_requests.pop_front();
      apb_attempts = 0;
      do begin
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= request.write;
        apb_paddr   <= request.address;
        apb_pwdata  <= request.write ? request.data : $urandom;
        apb_pstrb   <= request.write ? request.strobe : 4'b0000;
        apb_pprot   <= 3'($urandom);
        @(posedge pclk);
        apb_penable <= 1'b1;
        waits = 0;
        do begin
          @(posedge pclk);
          waits++;
          if (waits > 2000)
            fail($sformatf("APB %s of %h never completed", request.write ? "write" : "read", request.address));
        end while (apb_pready !== 1'b1);
        apb_attempts++;
        if (verbose)
          note($sformatf("APB %s %h data %h pslverr %b", request.write ? "write" : "read", request.address,
                         request.write ? request.data : apb_prdata, apb_pslverr));
        apb_read_data      = apb_prdata;
        apb_error          = apb_pslverr;
        apb_complete_cycle = clk_cycle;
        if (apb_error === 1'bx || ^apb_read_data === 1'bx)
          fail($sformatf("APB response unknown at %h", request.address));
        if ((request.write || apb_error) && apb_read_data !== 0)
          fail($sformatf("APB prdata %h not zero on a %s", apb_read_data, request.write ? "write" : "error"));
      end while (apb_error && apb_attempts <= request.retries);
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_completed++;
      -> apb_done;
    end
  end
end

task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input int retries = 0);
  apb_request_t request;
  int           ticket;
  request.write   = write;
  request.address = address;
  request.data    = data;
  request.strobe  = strobe;
  request.retries = retries;
  apb_requests.push_back(request);
  apb_issued++;
  ticket = apb_issued;
  -> apb_posted;
  while (apb_completed < ticket)
    @(apb_done);
endtask

task automatic apb_write_strobe(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, bit expect_error = 0);
  apb_transfer(1, address, data, strobe);
  if (apb_error !== expect_error)
    fail($sformatf("APB write %h of %h: pslverr %b, expected %b", address, data, apb_error, expect_error));
endtask

task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
  apb_write_strobe(address, data, 4'hF, expect_error);
endtask

task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
  apb_transfer(0, address, 0, 0);
  if (apb_error !== expect_error)
    fail($sformatf("APB read %h: pslverr %b, expected %b", address, apb_error, expect_error));
  data = apb_read_data;
endtask

task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
  logic [31:0] data;
  apb_read(address, data);
  if ((data & mask) !== (expected & mask))
    fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
endtask

// ----------------------------------------------------------------------------
// Idle checks on the APB side
// ----------------------------------------------------------------------------

always @(posedge pclk) begin
  if (!presetn && presetn_held > 1 && test_mode !== 1'b1) begin
    if (apb_pready !== 1'b0)
      fail("apb_pready high while presetn is low");
    if (irq !== 1'b0)
      fail("irq high while presetn is low");
  end
end
