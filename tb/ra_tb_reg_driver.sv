// Testbench register-port driver

module ra_tb_reg_driver
  import ra_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam int ACK_CYCLES = 16;

  bit          active = 0;
  bit          aborted = 0;
  int          accesses = 0;
  longint      last_ack_ps = 0;
  bit          ack_before = 0;
  bit          req_before = 0;
  logic [31:0] rdata_before = '0;

  initial begin
    reg_req   = 0;
    reg_write = 0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // One four-phase access. The driver works on the falling edge of cfg_clk,
  // so it never samples the port in the time step of the edge that moves it.
  // A cfg reset during the access ends it, since the controller that drives
  // the port is reset with it.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    int cycles;
    value   = '0;
    aborted = 0;
    active  = 1;
    @(negedge clk);
    while (!rst_n)
      @(negedge clk);
    reg_req   = 1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!reg_ack && rst_n && cycles < 4 * ACK_CYCLES);
    if (!rst_n) begin
      reg_req = 0;
      aborted = 1;
      active  = 0;
      return;
    end
    if (counted(!reg_ack)) begin
      fail($sformatf("register access to 0x%02h got no reg_ack in %0d cfg_clk cycles", address, cycles));
      reg_req = 0;
      active  = 0;
      return;
    end
    if (counted(cycles > ACK_CYCLES))
      fail($sformatf("register access to 0x%02h took %0d cfg_clk cycles to reg_ack, over %0d", address, cycles, ACK_CYCLES));
    value = reg_rdata;
    last_ack_ps = now_ps();
    note($sformatf("register  %s 0x%02h = 0x%08h after %0d cfg_clk cycles", choose(write, "write", "read"), address, write ? data : value, cycles));
    reg_req = 0;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (reg_ack && rst_n && cycles < 4 * ACK_CYCLES);
    if (counted(reg_ack && rst_n))
      fail($sformatf("reg_ack stayed high %0d cfg_clk cycles after reg_req fell", cycles));
    accesses++;
    active = 0;
  endtask

  // Acknowledge only what was asked, and hold the read data while acknowledged
  always @(posedge clk) begin
    if (counted(rst_n && reg_ack && !ack_before && !req_before))
      fail("reg_ack rose with no access requested");
    if (counted(rst_n && reg_ack && ack_before && !reg_write && reg_rdata != rdata_before))
      fail("reg_rdata changed while reg_ack was high");
    ack_before   = reg_ack && rst_n;
    req_before   = reg_req;
    rdata_before = reg_rdata;
  end

endmodule
