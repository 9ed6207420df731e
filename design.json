{
 "top": "vbc_top",
 "files": [
  "rtl/vbc_pkg.sv",
  "rtl/vbc_sync.sv",
  "rtl/vbc_clock_gate.sv",
  "rtl/vbc_sram_256x32.sv",
  "rtl/vbc_sram_256x34.sv",
  "rtl/vbc_mbist.sv",
  "rtl/vbc_slice_mem.sv",
  "rtl/vbc_slice_input.sv",
  "rtl/vbc_bin_match.sv",
  "rtl/vbc_bin_tail.sv",
  "rtl/vbc_slice_write.sv",
  "rtl/vbc_link_table.sv",
  "rtl/vbc_emitter.sv",
  "rtl/vbc_slice.sv",
  "rtl/vbc_reset_sync.sv",
  "rtl/vbc_ahb_regs.sv",
  "rtl/vbc_core_regs.sv",
  "rtl/vbc_tile_dist.sv",
  "rtl/vbc_dt_bcast.sv",
  "rtl/vbc_pix_skid.sv",
  "rtl/vbc_xbar_input.sv",
  "rtl/vbc_xbar_output.sv",
  "rtl/vbc_xbar.sv",
  "rtl/vbc_warp_port.sv",
  "rtl/vbc_tap_fsm.sv",
  "rtl/vbc_tap_regs.sv",
  "rtl/vbc_bist_ctrl.sv",
  "rtl/vbc_test_ctrl.sv",
  "rtl/vbc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  },
  {
   "port": "tck",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "vbc_tb",
  "files": [
   "model/vbc_model.sv",
   "tb/vbc_tb_ahb.sv",
   "tb/vbc_tb_tap.sv",
   "tb/vbc_tb_se.sv",
   "tb/vbc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=random",
   "+test=flush",
   "+test=conflict",
   "+test=credit",
   "+test=dtwrite",
   "+test=ahb",
   "+test=bist +stuck_macro=gen_slice[0].u_slice.u_mem.g_list[5] +stuck_address=150 +stuck_bit=33 +stuck_value=0 +stuck_from_ns=36000",
   "+test=reset_core",
   "+test=reset_ahb",
   "+test=reset_tap",
   "+test=reset_all"
  ]
 },
 "flow": {
  "config": "flow/vbc_top.tcl",
  "sdc": [
   "constraints/vbc_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "tile_cycles",
  "claimed": null
 },
 "spec": "doc/specification.rst",
 "model": "model/vbc_model.sv",
 "macros": [
  "fakeram7_256x32",
  "fakeram7_256x34",
  "vbc_slice"
 ],
 "platform": "asap7",
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
