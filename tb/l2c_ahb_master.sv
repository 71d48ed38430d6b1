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

  initial begin
    busy = 1'b0;
    data_phase = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Drive the bus idle
  task automatic idle();
    hsel <= 1'b0;
    htrans <= TRANS_IDLE;
    hwrite <= 1'b0;
    haddr <= '0;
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

    // address phase, held until the bus is ready
    hsel <= 1'b1;
    haddr <= address;
    htrans <= TRANS_NONSEQ;
    hwrite <= write;
    hsize <= size;
    cycles = 0;
    do begin
      @(posedge clk);
      if (!rst_n) begin
        idle();
        aborted = 1;
        return;
      end
      if (++cycles > TIMEOUT_CYCLES) begin
        sb.fail($sformatf("AHB address phase at 0x%03h never taken", address));
        idle();
        aborted = 1;
        return;
      end
    end while (!hreadyout);

    // data phase
    idle();
    hwdata <= write_data;
    data_phase = 1;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        aborted = 1;
        return;
      end
      if (hreadyout) break;
      if (hresp) error_first = 1;
      if (++waits > TIMEOUT_CYCLES) begin
        sb.fail($sformatf("AHB transfer at 0x%03h never ended", address));
        aborted = 1;
        return;
      end
    end
    read_data = hrdata;
    error = hresp;

    // check the two-cycle ERROR
    if (error && !error_first) begin
      sb.fail($sformatf("AHB ERROR at 0x%03h was not a two-cycle response", address));
    end
    if (!error && error_first) begin
      sb.fail($sformatf("AHB transfer at 0x%03h raised HRESP and then ended OKAY", address));
    end
  endtask

endmodule
