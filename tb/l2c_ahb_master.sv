// AHB-Lite master

module l2c_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import l2c_tb_pkg::*;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam int TIMEOUT_CYCLES = 400;

  bit busy;
  bit data_phase;

  // Take the slave's outputs at the falling edge. They change only at the
  // rising edge, so these are the values that the next rising edge sees,
  // whatever order Verilator runs the processes of that edge in.
  logic ready_seen;
  logic resp_seen;
  logic [31:0] rdata_seen;

  initial begin
    busy = 1'b0;
    data_phase = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    ready_seen = 1'b1;
    resp_seen = 1'b0;
    rdata_seen = '0;
  end

  always @(negedge clk) begin
    ready_seen <= hreadyout;
    resp_seen <= hresp;
    rdata_seen <= hrdata;
  end

  // Check the slave at every rising edge: a zero-wait OKAY outside data
  // phases, OKAY during wait states, and ERROR as exactly two cycles.
  bit monitor_data_phase;
  bit monitor_error_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      monitor_data_phase = 0;
      monitor_error_first = 0;
    end else if (sb != null && !sb.done) begin
      if (!monitor_data_phase) begin
        if (!ready_seen || resp_seen) begin
          sb.fail($sformatf("AHB slave drives HREADYOUT %0d HRESP %0d with no transfer in its data phase", ready_seen, resp_seen));
        end
      end else if (monitor_error_first) begin
        if (!ready_seen || !resp_seen) sb.fail("AHB ERROR response not completed in its second cycle with HREADYOUT and HRESP high");
        monitor_error_first = 0;
      end else if (resp_seen && ready_seen) begin
        sb.fail("AHB ERROR response ended in one cycle, without HRESP high and HREADYOUT low first");
      end else if (resp_seen) begin
        monitor_error_first = 1;
      end

      // follow the bus phases
      if (ready_seen) monitor_data_phase = hsel && htrans[1];
    end
  end

  // Drive the bus idle
  task automatic idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    haddr = '0;
  endtask

  // Drive an address phase with its write data and leave it on the bus,
  // for a transfer that the slave must not take
  task automatic offer(input bit write, input logic [11:0] address, input logic [31:0] write_data);
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = 3'd2;
    hwdata = write_data;
  endtask

  // One transfer; aborted is set when rst_fab_n cut it short
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data,
                          output bit error, output int waits, output bit aborted);
    busy = 1;
    run(write, address, size, write_data, read_data, error, waits, aborted);
    busy = 0;
    data_phase = 0;
  endtask

  task automatic run(input bit write, input logic [11:0] address, input logic [2:0] size,
                     input logic [31:0] write_data, output logic [31:0] read_data,
                     output bit error, output int waits, output bit aborted);
    bit error_first;
    int cycles;
    read_data = '0;
    error = 0;
    waits = 0;
    aborted = 0;
    error_first = 0;

    // Drive the address phase between rising edges, because callers run on clk_l2.
    @(negedge clk);
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = size;

    // hold it until a rising edge with HREADY high takes it
    cycles = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        @(negedge clk);
        idle();
        aborted = 1;
        return;
      end
      if (ready_seen) break;
      if (++cycles > TIMEOUT_CYCLES) begin
        sb.fail($sformatf("AHB address phase at 0x%03h never taken", address));
        @(negedge clk);
        idle();
        aborted = 1;
        return;
      end
    end

    // data phase
    @(negedge clk);
    idle();
    hwdata = write_data;
    data_phase = 1;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        aborted = 1;
        return;
      end
      if (ready_seen) break;
      if (resp_seen) error_first = 1;
      if (++waits > TIMEOUT_CYCLES) begin
        sb.fail($sformatf("AHB transfer at 0x%03h never ended", address));
        aborted = 1;
        return;
      end
    end
    read_data = rdata_seen;
    error = resp_seen;

    // check the two-cycle ERROR
    if (error && !error_first) begin
      sb.fail($sformatf("AHB ERROR at 0x%03h was not a two-cycle response", address));
    end
    if (!error && error_first) begin
      sb.fail($sformatf("AHB transfer at 0x%03h raised HRESP and then ended OKAY", address));
    end
  endtask

endmodule
