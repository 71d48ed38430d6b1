{
 "top": "l2c_tile",
 "files": [
  "rtl/common/l2c_pkg.sv",
  "rtl/tile/l2c_tile_pkg.sv",
  "rtl/common/l2c_clock_gate.sv",
  "rtl/common/l2c_sram_256x128.sv",
  "rtl/common/l2c_sram_256x64.sv",
  "rtl/common/l2c_sram_64x256.sv",
  "rtl/tile/l2c_secded_decode.sv",
  "rtl/tile/l2c_secded_encode.sv",
  "rtl/tile/l2c_tile.sv",
  "rtl/tile/l2c_tile_ctrl.sv",
  "rtl/tile/l2c_tile_data.sv",
  "rtl/tile/l2c_tile_dir.sv",
  "rtl/tile/l2c_tile_fill.sv",
  "rtl/tile/l2c_tile_queue.sv",
  "rtl/tile/l2c_tile_tag.sv",
  "rtl/tile/l2c_tile_tx.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_l2",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_l2_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "l2c_cluster_tb",
  "instance": "dut.g_tile[0].u_tile",
  "files": [
   "rtl/common/l2c_reset_sync.sv",
   "rtl/common/l2c_sync.sv",
   "rtl/spine/l2c_ahb_port.sv",
   "rtl/spine/l2c_ahb_slave.sv",
   "rtl/spine/l2c_column_slice.sv",
   "rtl/spine/l2c_core_port.sv",
   "rtl/spine/l2c_event_counter.sv",
   "rtl/spine/l2c_fifo.sv",
   "rtl/spine/l2c_home_port.sv",
   "rtl/spine/l2c_link_end.sv",
   "rtl/spine/l2c_link_port.sv",
   "rtl/spine/l2c_link_receive.sv",
   "rtl/spine/l2c_mesh_stop.sv",
   "rtl/spine/l2c_register_block.sv",
   "rtl/spine/l2c_register_file.sv",
   "rtl/spine/l2c_reset_tree.sv",
   "rtl/spine/l2c_search_hub.sv",
   "rtl/spine/l2c_transit_table.sv",
   "rtl/l2c_cluster.sv",
   "tb/sram/fakeram_256x128.sv",
   "tb/sram/fakeram_256x64.sv",
   "tb/sram/fakeram7_64x256.sv",
   "model/ref/l2c_ref_pkg.sv",
   "tb/l2c_tb_pkg.sv",
   "tb/l2c_core_agent.sv",
   "tb/l2c_link_agent.sv",
   "tb/l2c_ahb_master.sv",
   "tb/l2c_cluster_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset_l2",
   "+test=reset_fab",
   "+test=ecc",
   "+test=backpressure",
   "+test=dirty_evict",
   "+test=inval_race",
   "+test=same_set",
   "+test=migrate",
   "+test=ahb",
   "+test=workload +seed=2"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/ref/l2c_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/l2c_tile.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": [
   "BENoC: A Bus-Enhanced Network on-Chip for a Power Efficient CMP"
  ]
 }
}