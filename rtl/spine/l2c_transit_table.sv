// Transit table

module l2c_transit_table
  import l2c_pkg::*;
#(
  parameter int BANKS = 8,
  parameter int PORTS = 5
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // lookups
  input  logic [LINE_BITS-1:0]                  slot_line,
  input  logic [CORE_BITS-1:0]                  slot_core,
  input  logic [PORTS-1:0][LINE_BITS-1:0]       head_line,
  output logic [PORTS-1:0]                      head_match_any,
  output logic [PORTS-1:0]                      head_match_wait,
  output logic [ENTRIES-1:0]                    slot_match_fill,

  // entry state
  output logic [ENTRIES-1:0]                    free,
  output logic [ENTRIES-1:0]                    free_after_done,
  output logic [ENTRIES-1:0]                    epoch,
  output logic [ENTRIES-1:0][2:0]               bank,
  output logic [ENTRIES-1:0][CORE_BITS-1:0]     core,
  output logic [BANKS-1:0]                      bank_busy,

  // allocation
  input  logic [ENTRIES-1:0]                    primary_select,
  input  logic                                  primary_migration,
  input  logic [2:0]                            primary_bank,
  input  logic [2:0]                            primary_source,
  input  logic [ENTRIES-1:0]                    victim_select,
  input  logic [LINE_BITS-1:0]                  victim_line,

  // completions
  input  logic                                  done_apply,
  input  logic [BANKS-1:0]                      done_valid,
  input  logic [BANKS-1:0][INDEX_BITS-1:0]      done_index
);

  logic [ENTRIES-1:0]                 destination_pending;
  logic [ENTRIES-1:0]                 source_pending;
  logic [ENTRIES-1:0]                 migration;
  logic [ENTRIES-1:0]                 victim;
  logic [ENTRIES-1:0][2:0]            source;
  logic [ENTRIES-1:0][LINE_BITS-1:0]  line;
  logic [ENTRIES-1:0]                 live;
  logic [ENTRIES-1:0]                 done_destination;
  logic [ENTRIES-1:0]                 done_source;

  assign live = destination_pending | source_pending;
  assign free = ~live;

  // Match completions to entries by index and bank
  always_comb begin
    done_destination = '0;
    done_source = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int unit = 0; unit < BANKS; unit++) begin
        if (done_apply && done_valid[unit] && done_index[unit] == INDEX_BITS'(entry)) begin
          if (bank[entry] == 3'(unit)) begin
            done_destination[entry] = 1'b1;
          end
          if (source[entry] == 3'(unit)) begin
            done_source[entry] = 1'b1;
          end
        end
      end
    end
  end

  // Count entries that this slot's completions free
  assign free_after_done = ~((destination_pending & ~done_destination)
    | (source_pending & ~(done_source & migration)));

  // Update entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      destination_pending <= '0;
      source_pending <= '0;
      migration <= '0;
      victim <= '0;
      epoch <= '0;
      bank <= '0;
      source <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (primary_select[entry]) begin
          destination_pending[entry] <= 1'b1;
          source_pending[entry] <= primary_migration;
          migration[entry] <= primary_migration;
          victim[entry] <= 1'b0;
          epoch[entry] <= ~epoch[entry];
          bank[entry] <= primary_bank;
          source[entry] <= primary_source;
        end else if (victim_select[entry]) begin
          destination_pending[entry] <= 1'b1;
          source_pending[entry] <= 1'b0;
          migration[entry] <= 1'b0;
          victim[entry] <= 1'b1;
          epoch[entry] <= ~epoch[entry];
          bank[entry] <= primary_bank;
        end else begin
          if (done_destination[entry]) begin
            destination_pending[entry] <= 1'b0;
          end
          if (done_source[entry] && migration[entry]) begin
            source_pending[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // Mark the banks that still wait for an incoming packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= '0;
    end else begin
      for (int unit = 0; unit < BANKS; unit++) begin
        bank_busy[unit] <= 1'b0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (destination_pending[entry] && bank[entry] == 3'(unit)) begin
            bank_busy[unit] <= 1'b1;
          end
        end
      end
    end
  end

  // Write each line address and requesting core on its own gated clock
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_line
    logic line_clk;

    l2c_clock_gate u_gate (
      .clk(clk),
      .enable(primary_select[entry] || victim_select[entry]),
      .test_enable(scan_en),
      .gated_clk(line_clk)
    );

    logic [LINE_BITS-1:0] stored;
    logic [CORE_BITS-1:0] stored_core;

    always_ff @(posedge line_clk) begin
      stored <= primary_select[entry] ? slot_line : victim_line;
      stored_core <= slot_core;
    end

    assign line[entry] = stored;
    assign core[entry] = stored_core;
  end

  // Compare the next request of every port
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      head_match_any[port] = 1'b0;
      head_match_wait[port] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (live[entry] && line[entry] == head_line[port]) begin
          head_match_any[port] = 1'b1;
          head_match_wait[port] = head_match_wait[port] || migration[entry] || victim[entry];
        end
      end
    end
  end

  // Register the comparison with the slot in flight. An INVAL is granted
  // only while no migration or victim entry holds its line, and the set rule
  // keeps new entries of its set out until it is combined, so every live
  // entry that it meets is a fill.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      slot_match_fill[entry] <= live[entry] && line[entry] == slot_line;
    end
  end

endmodule
