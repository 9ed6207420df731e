{
 "top": "vbc_slice",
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
  "rtl/vbc_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "vbc_tb",
  "files": [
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
   "rtl/vbc_top.sv",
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
  "instance": "dut.gen_slice[0].u_slice",
  "plusargs": [
   "+test=workload",
   "+test=random",
   "+test=flush",
   "+test=conflict",
   "+test=credit",
   "+test=dtwrite",
   "+test=bist +stuck_macro=gen_slice[0].u_slice.u_mem.g_list[5] +stuck_address=150 +stuck_bit=33 +stuck_value=0 +stuck_from_ns=36000",
   "+test=bist_faults +stuck_cell0=0,31,1,gen_slice[5].u_slice.u_mem.g_draw_table[0] +stuck_cell1=201,6,1,gen_slice[5].u_slice.u_mem.g_draw_table[1] +stuck_cell2=77,19,0,gen_slice[5].u_slice.u_mem.g_draw_table[2] +stuck_cell3=255,0,0,gen_slice[5].u_slice.u_mem.g_draw_table[3] +stuck_cell4=18,33,1,gen_slice[5].u_slice.u_mem.g_list[0] +stuck_cell5=140,32,0,gen_slice[5].u_slice.u_mem.g_list[1] +stuck_cell6=1,12,0,gen_slice[5].u_slice.u_mem.g_list[2] +stuck_cell7=254,27,1,gen_slice[5].u_slice.u_mem.g_list[3] +stuck_cell8=99,3,1,gen_slice[5].u_slice.u_mem.g_list[4] +stuck_cell9=163,24,0,gen_slice[5].u_slice.u_mem.g_list[5] +stuck_cell10=42,9,1,gen_slice[5].u_slice.u_mem.g_list[6] +stuck_cell11=128,15,0,gen_slice[5].u_slice.u_mem.g_list[7]",
   "+test=reset_all"
  ]
 },
 "flow": {
  "config": "flow/vbc_slice.tcl",
  "sdc": [
   "constraints/vbc_slice_func.sdc"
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
  "fakeram7_256x34"
 ],
 "platform": "asap7",
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
