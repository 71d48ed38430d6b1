// Reset synchronizers and tree

module l2c_reset_tree #(
  parameter int BANKS = 8,
  localparam int COLUMNS = BANKS / 2
) (
  input  logic               clk_l2,
  input  logic               clk_fab,
  input  logic               rst_l2_n,
  input  logic               rst_fab_n,
  input  logic               test_mode,
  output logic               hub_rst_n,
  output logic [COLUMNS-1:0] column_rst_n,
  output logic [BANKS-1:0]   tile_rst_n,
  output logic               link_rst_n,
  output logic               register_rst_n,
  output logic               handshake_l2_rst_n,
  output logic               ahb_rst_n,
  output logic               ahb_sync_rst_n,
  output logic               handshake_fab_rst_n
);

  logic l2_sync_n;
  logic fab_sync_n;
  logic l2_in_fab_n;
  logic fab_in_l2_n;

  // Synchronize each reset into its own domain
  l2c_reset_sync u_l2_sync (
    .clk(clk_l2),
    .rst_async_n(rst_l2_n),
    .test_mode(test_mode),
    .rst_sync_n(l2_sync_n)
  );

  l2c_reset_sync u_fab_sync (
    .clk(clk_fab),
    .rst_async_n(rst_fab_n),
    .test_mode(test_mode),
    .rst_sync_n(fab_sync_n)
  );

  // Synchronize each reset into the other domain for the handshake
  l2c_reset_sync u_l2_in_fab_sync (
    .clk(clk_fab),
    .rst_async_n(rst_l2_n),
    .test_mode(test_mode),
    .rst_sync_n(l2_in_fab_n)
  );

  l2c_reset_sync u_fab_in_l2_sync (
    .clk(clk_l2),
    .rst_async_n(rst_fab_n),
    .test_mode(test_mode),
    .rst_sync_n(fab_in_l2_n)
  );

  // Register one stage per branch. Keep every branch register, because
  // merging them would leave one flop driving the whole spine.
  (* keep *)
  always_ff @(posedge clk_l2) begin
    hub_rst_n <= l2_sync_n;
    link_rst_n <= l2_sync_n;
    register_rst_n <= l2_sync_n;
    handshake_l2_rst_n <= l2_sync_n && fab_in_l2_n;
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    (* keep *)
    always_ff @(posedge clk_l2) begin
      column_rst_n[column] <= l2_sync_n;
    end
  end

  for (genvar unit = 0; unit < BANKS; unit++) begin : g_tile
    (* keep *)
    always_ff @(posedge clk_l2) begin
      tile_rst_n[unit] <= l2_sync_n;
    end
  end

  // Pass the synchronizer output to the AHB port unregistered, because it
  // falls with rst_fab_n and must raise ahb_hreadyout at the first edge
  assign ahb_sync_rst_n = fab_sync_n;

  (* keep *)
  always_ff @(posedge clk_fab) begin
    ahb_rst_n <= fab_sync_n;
    handshake_fab_rst_n <= fab_sync_n && l2_in_fab_n;
  end

endmodule
